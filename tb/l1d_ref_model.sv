package l1d_ref_pkg;

  localparam bit [1:0] STATUS_DONE  = 2'd0;
  localparam bit [1:0] STATUS_WAIT  = 2'd1;
  localparam bit [1:0] STATUS_RETRY = 2'd2;
  localparam bit [1:0] STATUS_FAULT = 2'd3;

  localparam int FILL_FREE   = 0;
  localparam int FILL_MISSED = 1;
  localparam int FILL_FILLED = 2;

  localparam int CHECK_EVICTION = 0;
  localparam int CHECK_MISS     = 1;

  // a request as the cache accepted it, with the translation given one cycle later
  typedef struct {
    int          op;
    int unsigned position;
    bit          store;
    bit [13:0]   vaddr;
    bit [1:0]    size;
    bit          sign;
    bit [63:0]   wdata;
    bit [3:0]    id;
    bit [31:0]   ppn;
    bit          tlb_hit;
    bit          tlb_fault;
    bit          resident;
    longint      accept_cycle;
  } request_t;

  typedef struct {
    int          buffer;
    bit [37:0]   line;
    longint      cycle;
  } waiter_t;

  // a load answered WAIT on a fill buffer, until its forwarded response or the wake-up; eligible when no beat of
  // the fill came before the edge of its WAIT response, but for the other half at the edge before
  typedef struct {
    request_t    request;
    int          buffer;
    longint      cycle;
    bit          eligible;
  } pending_t;

  // a comparison that waits until every request accepted before it is answered
  typedef struct {
    int          kind;
    bit [37:0]   line;
    bit [511:0]  data;
    int unsigned target;
    longint      cycle;
  } deferred_t;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [43:0] physical_address(bit [31:0] ppn, bit [13:0] vaddr);
    return {ppn, vaddr[11:0]};
  endfunction

  function automatic bit misaligned(bit [13:0] vaddr, bit [1:0] size);
    case (size)
      2'd1: return vaddr[0];
      2'd2: return |vaddr[1:0];
      2'd3: return |vaddr[2:0];
      default: return 1'b0;
    endcase
  endfunction

  class l1d_ref_model;
    int          line_buffers;
    longint      cycle;
    int          errors;
    int          error_limit;

    // memory image by line address (physical address bits 43:6)
    bit [511:0]  memory [bit [37:0]];
    bit [511:0]  l2_memory [bit [37:0]];

    int unsigned accepted;
    int unsigned answered;
    int unsigned done_stores;
    int unsigned done_loads;
    int unsigned evictions;
    int unsigned misses;
    int unsigned wakes;
    int unsigned waits;
    int unsigned retries;
    int unsigned faults;
    int unsigned forwards;
    longint      forward_beat;

    // restart revision
    bit          restart;
    pending_t    pending [$];
    longint      beat_cycle [8][2];
    bit          load_waited [8];
    longint      quiet_cycle;

    // fill buffers, one tenure from allocation to wake-up
    int          fill_state [8];
    bit [37:0]   fill_line [8];
    bit          fill_line_known [8];
    bit          fill_half [8];
    bit          fill_missed [8];
    bit          fill_first_half [8];
    bit          fill_first_seen [8];
    int          fill_waits [8];

    // lines that left through a victim buffer, for the bench to forget
    waiter_t     departed [$];

    // a line may be dirty after a store to it is done, or once a store has
    // waited for its fill, since a line filled for a store is written dirty
    bit          maybe_dirty [bit [37:0]];

    waiter_t     waiters [$];
    deferred_t   deferred [$];
    int          wake_limit;

    function new();
      line_buffers = 4;
      error_limit = 10;
      wake_limit = 3000;
      errors = 0;
      cycle = 0;
      clear_run();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void clear_run();
      accepted = 0;
      answered = 0;
      waiters.delete();
      deferred.delete();
      departed.delete();
      for (int i = 0; i < 8; i++) begin
        fill_state[i] = FILL_FREE;
        fill_line[i] = '0;
        fill_line_known[i] = 1'b0;
        fill_half[i] = 1'b0;
        fill_missed[i] = 1'b0;
        fill_first_half[i] = 1'b0;
        fill_first_seen[i] = 1'b0;
        fill_waits[i] = 0;
        beat_cycle[i] = '{-1, -1};
        load_waited[i] = 1'b0;
      end
      pending.delete();
      quiet_cycle = -1;
    endfunction

    // memory image

    function bit [511:0] initial_line(bit [37:0] line);
      bit [511:0] data;
      for (int w = 0; w < 8; w++)
        data[w*64 +: 64] = mix64({23'd0, line, w[2:0]});
      return data;
    endfunction

    function bit [511:0] reference_line(bit [37:0] line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function bit [511:0] l2_line(bit [37:0] line);
      if (l2_memory.exists(line))
        return l2_memory[line];
      return initial_line(line);
    endfunction

    function bit [63:0] load_value(bit [43:0] pa, bit [1:0] size, bit sign);
      bit [511:0] data;
      bit [63:0]  raw;
      int         bytes;
      data = reference_line(pa[43:6]);
      bytes = 1 << size;
      raw = '0;
      for (int b = 0; b < bytes; b++)
        raw[b*8 +: 8] = data[(pa[5:0] + b)*8 +: 8];
      if (sign && size != 2'd3 && raw[bytes*8-1])
        for (int b = bytes; b < 8; b++)
          raw[b*8 +: 8] = 8'hff;
      return raw;
    endfunction

    function void store_value(bit [43:0] pa, bit [1:0] size, bit [63:0] wdata);
      bit [511:0] data;
      data = reference_line(pa[43:6]);
      for (int b = 0; b < (1 << size); b++)
        data[(pa[5:0] + b)*8 +: 8] = wdata[b*8 +: 8];
      memory[pa[43:6]] = data;
    endfunction

    // a core reset loses every dirty line, so the image falls back to L2's copy
    function void core_reset();
      memory.delete();
      maybe_dirty.delete();
      foreach (l2_memory[line])
        memory[line] = l2_memory[line];
      clear_run();
    endfunction

    // responses

    function void response(request_t request, bit [1:0] status, bit [3:0] buffer, bit [63:0] data);
      bit [43:0] pa;
      bit        bad;
      string     what;
      pa = physical_address(request.ppn, request.vaddr);
      bad = misaligned(request.vaddr, request.size);
      what = $sformatf("%s id %0d va %h pa %h size %0d hit %0d fault %0d",
                       request.store ? "store" : "load", request.id, request.vaddr, pa,
                       1 << request.size, request.tlb_hit, request.tlb_fault);
      answered++;

      if (bad || request.tlb_fault) begin
        if (status != STATUS_FAULT)
          fail($sformatf("%s answered %0d, expected FAULT", what, status));
      end else if (!request.tlb_hit) begin
        if (status != STATUS_RETRY)
          fail($sformatf("%s answered %0d, expected RETRY (no translation)", what, status));
      end else if (status == STATUS_FAULT) begin
        fail($sformatf("%s answered FAULT without a fault", what));
      end

      case (status)
        STATUS_DONE: begin
          if (request.store) begin
            if (restart)
              for (int b = 0; b < line_buffers; b++)
                if (load_waited[b] && fill_missed[b] && fill_line[b] == pa[43:6])
                  fail($sformatf("%s answered DONE before the wake-up of fill buffer %0d, which fetches the line for a waiting load",
                                 what, b));
            store_value(pa, request.size, request.wdata);
            maybe_dirty[pa[43:6]] = 1'b1;
            done_stores++;
          end else begin
            bit [63:0] expected;
            expected = load_value(pa, request.size, request.sign);
            done_loads++;
            if (data !== expected)
              fail($sformatf("%s returned %h, expected %h", what, data, expected));
          end
        end
        STATUS_WAIT: begin
          waits++;
          wait_response(request, pa, buffer, what);
        end
        STATUS_RETRY: retries++;
        default: faults++;
      endcase
      run_deferred();
    endfunction

    function void wait_response(request_t request, bit [43:0] pa, bit [3:0] buffer, string what);
      waiter_t waiter;
      if (buffer < line_buffers) begin
        if (fill_line_known[buffer] && fill_line[buffer] != pa[43:6])
          fail($sformatf("%s waits on fill buffer %0d, which holds line %h", what, buffer, fill_line[buffer]));
        if (!fill_first_seen[buffer]) begin
          fill_first_seen[buffer] = 1'b1;
          fill_first_half[buffer] = pa[5];
          if (fill_missed[buffer] && fill_half[buffer] != pa[5])
            fail($sformatf("fill buffer %0d asked for half %0d, its first request needs half %0d",
                           buffer, fill_half[buffer], pa[5]));
        end
        fill_line[buffer] = pa[43:6];
        fill_line_known[buffer] = 1'b1;
        fill_waits[buffer]++;
        if (request.store)
          maybe_dirty[pa[43:6]] = 1'b1;
        if (restart && !request.store) begin
          load_waited[buffer] = 1'b1;
          add_pending(request, buffer, pa[5]);
        end
      end else if (buffer >= 8 && buffer < 8 + line_buffers) begin
        // its line must be gone once the buffer is woken, which the bench tracks
      end else begin
        fail($sformatf("%s waits on buffer %0d, which does not exist", what, buffer));
        return;
      end
      waiter.buffer = buffer;
      waiter.line = pa[43:6];
      waiter.cycle = cycle;
      waiters.push_back(waiter);
    endfunction

    function void wake(bit [3:0] buffer);
      waiter_t kept [$];
      wakes++;
      if (buffer < line_buffers) begin
        if (fill_state[buffer] == FILL_MISSED)
          fail($sformatf("fill buffer %0d woken before both fill beats arrived", buffer));
        else if (restart && beat_cycle[buffer][0] >= 0 && beat_cycle[buffer][1] >= 0
                 && (cycle - beat_cycle[buffer][0] < 7 || cycle - beat_cycle[buffer][1] < 7))
          fail($sformatf("fill buffer %0d woken %0d cycles after its second beat, at least 7 expected", buffer,
                         cycle - (beat_cycle[buffer][0] > beat_cycle[buffer][1] ? beat_cycle[buffer][0]
                                                                                : beat_cycle[buffer][1])));
        else if (fill_state[buffer] == FILL_FREE && fill_waits[buffer] == 0)
          fail($sformatf("fill buffer %0d woken with no fill and no request waiting", buffer));
        fill_state[buffer] = FILL_FREE;
        fill_line_known[buffer] = 1'b0;
        fill_missed[buffer] = 1'b0;
        fill_first_seen[buffer] = 1'b0;
        fill_waits[buffer] = 0;
        beat_cycle[buffer] = '{-1, -1};
        load_waited[buffer] = 1'b0;
        drop_pending(buffer);
      end else if (buffer >= 8 && buffer < 8 + line_buffers) begin
        // a clean victim leaves without an eviction, so only its absence can be checked
        foreach (waiters[i])
          if (waiters[i].buffer == buffer)
            departed.push_back(waiters[i]);
      end else begin
        fail($sformatf("wake-up of buffer %0d, which does not exist", buffer));
      end
      foreach (waiters[i])
        if (waiters[i].buffer != buffer)
          kept.push_back(waiters[i]);
      waiters = kept;
    endfunction

    function void check_waiters();
      foreach (waiters[i])
        if (cycle - waiters[i].cycle > wake_limit) begin
          fail($sformatf("no wake-up of buffer %0d for %0d cycles after a WAIT (line %h)",
                         waiters[i].buffer, cycle - waiters[i].cycle, waiters[i].line));
          waiters.delete(i);
          return;
        end
    endfunction

    // forwarded responses

    // the LSU keeps the id of a waiting load for that load alone, so two waiting loads never share one
    function void add_pending(request_t request, int buffer, bit half);
      pending_t entry;
      foreach (pending[i])
        if (pending[i].request.id == request.id)
          fail($sformatf("id %0d answered WAIT while another load with that id waits", request.id));
      entry.request = request;
      entry.buffer = buffer;
      entry.cycle = cycle;
      // a response seen at cycle c was registered at edge c - 1, and beats are counted by the edge that takes them
      entry.eligible = !(beat_cycle[buffer][0] >= 0 && beat_cycle[buffer][0] <= cycle - 3)
                       && !(beat_cycle[buffer][1] >= 0 && beat_cycle[buffer][1] <= cycle - 3)
                       && beat_cycle[buffer][half] != cycle - 2;
      pending.push_back(entry);
    endfunction

    // the wake-up is the answer of every load still waiting on the buffer
    function void drop_pending(int buffer);
      pending_t kept [$];
      foreach (pending[i])
        if (pending[i].buffer != buffer)
          kept.push_back(pending[i]);
      pending = kept;
    endfunction

    function bit id_waiting(bit [3:0] id);
      foreach (pending[i])
        if (pending[i].request.id == id)
          return 1'b1;
      return 1'b0;
    endfunction

    function void fill_beat(bit [2:0] buffer, bit half);
      if (buffer < line_buffers)
        beat_cycle[buffer][half] = cycle;
    endfunction

    // a forwarded response answers one waiting load, after the beat that holds its word, in the first cycle
    // from then on left free by other responses, and before the buffer's wake-up, with the data that the line
    // holds when the response is seen. The load's request is returned, with op -1 where none waits.
    function request_t forward(bit [3:0] id, bit [1:0] status, bit [3:0] buffer, bit [63:0] data,
                               bit wake, bit [3:0] wake_buffer);
      request_t  request;
      pending_t  entry;
      int        found;
      bit [43:0] pa;
      bit [63:0] expected;
      string     what;
      request.op = -1;
      found = -1;
      foreach (pending[i])
        if (pending[i].request.id == id)
          found = i;
      if (found < 0) begin
        fail($sformatf("forwarded response with id %0d, which no load waiting on a fill buffer holds", id));
        return request;
      end
      entry = pending[found];
      pending.delete(found);
      request = entry.request;
      pa = physical_address(request.ppn, request.vaddr);
      what = $sformatf("forwarded response to the load id %0d va %h pa %h size %0d, waiting on fill buffer %0d",
                       id, request.vaddr, pa, 1 << request.size, entry.buffer);
      forwards++;
      done_loads++;
      if (status != STATUS_DONE)
        fail($sformatf("%s has status %0d, expected DONE", what, status));
      if (buffer != 4'd0)
        fail($sformatf("%s names buffer %0d", what, buffer));
      if (wake && int'(wake_buffer) == entry.buffer)
        fail($sformatf("%s comes in the cycle of the buffer's wake-up", what));
      if (!entry.eligible)
        fail($sformatf("%s, although a beat of the fill came before its WAIT response", what));
      forward_beat = beat_cycle[entry.buffer][pa[5]];
      if (forward_beat < 0)
        fail($sformatf("%s comes before the beat of half %0d", what, pa[5]));
      else if (cycle - forward_beat < 3)
        fail($sformatf("%s comes %0d cycles after the beat of its word, at least 3 expected", what,
                       cycle - forward_beat));
      else if (quiet_cycle >= forward_beat + 3)
        fail($sformatf("%s comes %0d cycles after the beat of its word, but no response was seen at cycle %0d",
                       what, cycle - forward_beat, quiet_cycle));
      expected = load_value(pa, request.size, request.sign);
      if (data !== expected)
        fail($sformatf("%s returned %h, expected %h", what, data, expected));
      return request;
    endfunction

    // L2 side

    function void miss_valid_rise(bit [37:0] line);
      defer(CHECK_MISS, line, l2_line(line));
    endfunction

    function void miss_accepted(bit [2:0] buffer, bit [37:0] line, bit half);
      misses++;
      if (buffer >= line_buffers) begin
        fail($sformatf("miss request on fill buffer %0d, which does not exist", buffer));
        return;
      end
      if (fill_state[buffer] != FILL_FREE)
        fail($sformatf("miss request on fill buffer %0d before its last fill was woken", buffer));
      if (fill_line_known[buffer] && fill_line[buffer] != line)
        fail($sformatf("miss request for line %h on fill buffer %0d, whose requests wait for line %h",
                       line, buffer, fill_line[buffer]));
      if (fill_first_seen[buffer] && fill_first_half[buffer] != half)
        fail($sformatf("miss request on fill buffer %0d names half %0d, its first request needs half %0d",
                       buffer, half, fill_first_half[buffer]));
      for (int b = 0; b < line_buffers; b++)
        if (b != buffer && fill_state[b] == FILL_MISSED && fill_line[b] == line)
          fail($sformatf("second miss request for line %h (buffers %0d and %0d)", line, b, buffer));
      fill_state[buffer] = FILL_MISSED;
      fill_line[buffer] = line;
      fill_line_known[buffer] = 1'b1;
      fill_half[buffer] = half;
      fill_missed[buffer] = 1'b1;
    endfunction

    function bit line_being_fetched(bit [37:0] line);
      for (int b = 0; b < line_buffers; b++)
        if (fill_state[b] == FILL_MISSED && fill_line[b] == line)
          return 1'b1;
      return 1'b0;
    endfunction

    function void fill_done(bit [2:0] buffer);
      fill_state[buffer] = FILL_FILLED;
    endfunction

    function void eviction_done(bit [37:0] line, bit [511:0] data);
      evictions++;
      l2_memory[line] = data;
      defer(CHECK_EVICTION, line, data);
    endfunction

    // deferred comparisons against the image

    function void defer(int kind, bit [37:0] line, bit [511:0] data);
      deferred_t entry;
      entry.kind = kind;
      entry.line = line;
      entry.data = data;
      entry.target = accepted;
      entry.cycle = cycle;
      deferred.push_back(entry);
      run_deferred();
    endfunction

    function void run_deferred();
      while (deferred.size() > 0 && deferred[0].target <= answered) begin
        deferred_t entry;
        bit [511:0] expected;
        entry = deferred.pop_front();
        expected = reference_line(entry.line);
        if (entry.kind == CHECK_EVICTION) begin
          if (!maybe_dirty.exists(entry.line))
            fail($sformatf("eviction at cycle %0d of line %h, which is clean", entry.cycle, entry.line));
          maybe_dirty.delete(entry.line);
        end
        if (entry.data !== expected) begin
          if (entry.kind == CHECK_EVICTION)
            fail($sformatf("eviction of line %h at cycle %0d differs from the reference in bytes %s",
                           entry.line, entry.cycle, byte_list(entry.data, expected)));
          else
            fail($sformatf("miss request for line %h at cycle %0d while L2's copy is stale in bytes %s",
                           entry.line, entry.cycle, byte_list(entry.data, expected)));
        end
      end
    endfunction

    function string byte_list(bit [511:0] seen, bit [511:0] expected);
      string text;
      int    shown;
      text = "";
      shown = 0;
      for (int b = 0; b < 64; b++)
        if (seen[b*8 +: 8] !== expected[b*8 +: 8] && shown < 4) begin
          text = {text, $sformatf("%0d:%h/%h ", b, seen[b*8 +: 8], expected[b*8 +: 8])};
          shown++;
        end
      return text;
    endfunction

    function bit quiet();
      return waiters.size() == 0 && deferred.size() == 0 && accepted == answered;
    endfunction

    function bit buffers_idle();
      for (int b = 0; b < line_buffers; b++)
        if (fill_state[b] != FILL_FREE)
          return 1'b0;
      return 1'b1;
    endfunction

    // after a flush every line in L2 must equal the image
    function int compare_all();
      int differ;
      differ = 0;
      foreach (memory[line])
        if (l2_line(line) !== memory[line]) begin
          differ++;
          if (differ <= 4)
            fail($sformatf("after the flush, L2 line %h differs from the reference in bytes %s",
                           line, byte_list(l2_line(line), memory[line])));
        end
      foreach (l2_memory[line])
        if (!memory.exists(line) && l2_memory[line] !== initial_line(line)) begin
          differ++;
          if (differ <= 4)
            fail($sformatf("after the flush, L2 line %h was written but never stored to", line));
        end
      return differ;
    endfunction
  endclass

endpackage
