  bit [31:0] counter_last [3];

  function automatic void setup_pool(int pages, int lines);
    page_pool.delete();
    line_pool.delete();
    recent.delete();
    for (int i = 0; i < pages; i++) begin
      bit [31:0] ppn;
      ppn = page(1000 + i, 2'(i));
      // neighbours that differ in one tag bit share a reverse-index set
      if (i >= 4 && i % 2 == 1)
        ppn = page_pool[i - 4] ^ (32'h4 << random_range(0, 29));
      page_pool.push_back(ppn);
    end
    while (line_pool.size() < lines) begin
      int line;
      bit known;
      line = random_range(0, 63);
      known = 1'b0;
      foreach (line_pool[i])
        if (line_pool[i] == line)
          known = 1'b1;
      if (!known)
        line_pool.push_back(line);
    end
  endfunction

  task automatic do_load(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, output int index);
    index = load_op(ppn, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
    run_op(index);
  endtask

  task automatic do_store(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, output int index);
    index = store_op(ppn, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
    run_op(index);
  endtask

  task automatic probe(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, output bit [1:0] status);
    int index;
    index = load_op(ppn, color, line, aligned_offset(2'd2, 6'd0, 6'd63), 2'd2, 1'b0);
    run_op(index);
    status = ops[index].status;
  endtask

  task automatic read_counters_monotonic();
    bit [7:0] addresses [3];
    addresses = '{REG_ALIAS_MOVES, REG_PAIRED_EVICTS, REG_SAME_SET};
    for (int i = 0; i < 3; i++) begin
      bit [31:0] value;
      read_register(addresses[i], value);
      if (value < counter_last[i])
        fail($sformatf("counter %h went back from %0d to %0d", addresses[i], counter_last[i], value));
      counter_last[i] = value;
    end
  endtask

  // background register traffic beside random requests
  task automatic register_chatter(int rounds, bit masks);
    for (int r = 0; r < rounds; r++) begin
      bit [31:0] value;
      tick(random_range(200, 600));
      read_counters_monotonic();
      read_register(REG_FLUSH, value);
      if (value[31:1] != '0)
        fail($sformatf("FLUSH reads %h outside the sweep", value));
      if (masks && chance(50)) begin
        bit [3:0] mask;
        mask = 4'(random_range(1, 14));
        expect_write(REG_WAY_DISABLE, {28'(random32()), mask}, 4'hf, OKAY);
        expect_read(REG_WAY_DISABLE, {28'd0, mask}, OKAY);
        tick(random_range(100, 300));
        expect_write(REG_WAY_DISABLE, 32'h0, 4'hf, OKAY);
      end
    end
  endtask

  task automatic test_workload();
    bit [31:0] pages [128];
    bit        previous_store;
    int        previous_bank;
    realtime   start_ns;
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 2;
    fill_ready_max = 4;
    for (int i = 0; i < 128; i++)
      pages[i] = page(i, 2'(i));

    // warm-up: 128 lines in their own sets, half of them made dirty
    for (int i = 0; i < 128; i++)
      push_op(load_op(pages[i], 2'(i), 6'(i >> 2), 6'd0, 2'd3, 1'b1));
    wait_ops_done();
    for (int i = 0; i < 64; i++)
      push_op(store_op(pages[i], 2'(i), 6'(i >> 2), aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1));
    wait_ops_done();
    settle();

    // sustained hits; a request after a store avoids the bank it writes
    expect_no_misses = 1'b1;
    expect_no_evictions = 1'b1;
    strict_order = 1'b1;
    previous_store = 1'b0;
    previous_bank = -1;
    for (int n = 0; n < 4000; n++) begin
      bit       store;
      int       line;
      int       bank;
      bit [1:0] size;
      int       index;
      store = chance(45);
      line = store ? random_range(0, 63) : random_range(0, 127);
      do
        bank = random_range(0, 3);
      while (previous_store && bank == previous_bank);
      size = 2'(random32());
      if (store)
        index = store_op(pages[line], 2'(line), 6'(line >> 2), aligned_offset(size, 6'(bank * 16), 6'(bank * 16 + 15)),
                         size, 1'b1);
      else
        index = load_op(pages[line], 2'(line), 6'(line >> 2), aligned_offset(size, 6'(bank * 16), 6'(bank * 16 + 15)),
                        size, 1'b1);
      ops[index].measure = 1'b1;
      push_op(index);
      previous_store = store;
      previous_bank = bank;
    end
    start_ns = $realtime;
    wait_ops_done();
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    // stores to clean lines pay a tag write each
    previous_bank = -1;
    for (int i = 64; i < 128; i++) begin
      int bank;
      int index;
      do
        bank = random_range(0, 3);
      while (bank == previous_bank);
      index = store_op(pages[i], 2'(i), 6'(i >> 2), aligned_offset(2'd3, 6'(bank * 16), 6'(bank * 16 + 15)), 2'd3, 1'b1);
      ops[index].clean_store = 1'b1;
      push_op(index);
      previous_bank = bank;
    end
    wait_ops_done();
    settle();
    strict_order = 1'b0;
    expect_no_misses = 1'b0;
    expect_no_evictions = 1'b0;

    if (measure_offered == 0 || clean_offered == 0) begin
      fail("the workload offered no requests");
    end else begin
      $display("FIGURE throughput_pct %0d", measure_accepted * 100 / measure_offered);
      $display("FIGURE load_to_use_cycles %0d", load_to_use_max);
      $display("FIGURE clean_store_throughput_pct %0d", clean_accepted * 100 / clean_offered);
      if (load_to_use_max == 0)
        fail("the workload measured no load");
    end
    if (restart_revision)
      forward_load_to_use();
  endtask

  // loads to absent lines, one at a time in an idle cache, each forwarded from its fill. L2 accepts the miss
  // request at once and sends the critical half in the next cycle and the other half in the cycle after. The
  // figure counts from the load's request cycle to its forwarded response, as load_to_use_cycles counts a hit.
  task automatic forward_load_to_use();
    int longest;
    int miss_delay;
    int beat_delay;
    int response_delay;
    longest = 0;
    fill_ready_min = 0;
    fill_ready_max = 0;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] ppn;
      bit [5:0]  line;
      bit [1:0]  size;
      int        index;
      int        latency;
      ppn = page(3000 + i, 2'(i));
      line = 6'(40 + i);
      size = 2'(i);
      index = load_op(ppn, 2'(i), line, aligned_offset(size, 6'd0, 6'd63), size, 1'b1);
      run_op(index);
      if (!ops[index].forwarded || ops[index].tries != 1) begin
        fail($sformatf("forwarded load-to-use: the load of line %h was %s after %0d tries", {ppn, line},
                       ops[index].forwarded ? "forwarded" : "not forwarded", ops[index].tries));
      end else begin
        latency = int'(ops[index].forward_cycle - ops[index].accept_cycle) + 1;
        if (latency > longest) begin
          longest = latency;
          miss_delay = int'(last_miss[{ppn, line}] - ops[index].accept_cycle);
          beat_delay = int'(ops[index].beat_cycle - last_miss[{ppn, line}]);
          response_delay = int'(ops[index].forward_cycle - ops[index].beat_cycle);
        end
      end
      settle();
    end
    fill_ready_min = 2;
    fill_ready_max = 6;
    if (longest == 0) begin
      fail("no forwarded load was measured");
    end else begin
      $display("forwarded load: miss request accepted %0d cycles after the load, critical half %0d cycles after that, response %0d cycles after the beat",
               miss_delay, beat_delay, response_delay);
      $display("FIGURE forward_load_to_use_cycles %0d", longest);
    end
  endtask

  // random requests over all four colors: a mixed pool, a few physical lines
  // seen at many colors with fills at once, or more lines than the sets hold
  task automatic test_random(string variant);
    miss_ready_pct = 80;
    evict_ready_pct = 70;
    fill_ready_min = 2;
    fill_ready_max = 20;
    fill_start_pct = 80;
    axi_ready_pct = 70;
    case (variant)
      "aliases": begin
        setup_pool(8, 2);
        traffic.alias_pct = 60;
        traffic.reuse_pct = 70;
        fill_ready_min = 0;
        fill_ready_max = 3;
      end
      "capacity": begin
        setup_pool(24, 4);
        traffic.store_pct = 60;
        traffic.live = 12;
      end
      default: setup_pool(16, 3);
    endcase
    lsu_random = 1'b1;
    register_chatter(20, 1'b1);
    lsu_random = 1'b0;
  endtask

  task automatic test_backpressure();
    setup_pool(16, 3);
    traffic.live = 12;
    traffic.offer_pct = 80;
    miss_ready_pct = 30;
    evict_ready_pct = 25;
    fill_ready_min = 10;
    fill_ready_max = 80;
    fill_start_pct = 50;
    axi_ready_pct = 40;
    lsu_random = 1'b1;
    for (int r = 0; r < 16; r++) begin
      tick(random_range(300, 600));
      // every fill buffer taken, so misses must wait or be refused
      fill_hold = 1'b1;
      tick(random_range(100, 250));
      fill_hold = 1'b0;
      read_counters_monotonic();
    end
    lsu_random = 1'b0;
  endtask

  // one access sequence on one set; faults are put in only when test is set
  task automatic tlb_sequence(int round, bit test, ref int trace [$]);
    bit [31:0] role [5];
    bit [5:0]  line;
    int        target;
    int        order [4];
    int        victim;
    line = 6'(4 * round + (test ? 2 : 0));
    for (int r = 0; r < 5; r++)
      role[r] = page(100 * round + 10 * int'(test) + r, r == 4 ? 2'd0 : 2'(r));
    target = round % 4;
    order[0] = target;
    for (int k = 1; k < 4; k++)
      order[k] = (target + k) % 4;

    for (int step = 0; step < 14; step++) begin
      int index;
      int evicted;
      int fetched;
      evict_log.delete();
      miss_log.delete();
      case (step)
        0: index = store_op(role[0], 2'd0, line, 6'd8, 2'd3, 1'b1);
        1: index = store_op(role[1], 2'd0, line, 6'd16, 2'd3, 1'b1);
        2: index = load_op(role[2], 2'd0, line, 6'd24, 2'd3, 1'b1);
        3: index = load_op(role[3], 2'd0, line, 6'd32, 2'd3, 1'b1);
        4, 5, 6, 7: index = load_op(role[order[step - 4]], 2'd0, line, 6'd0, 2'd3, 1'b1);
        8: index = store_op(role[4], 2'd0, line, 6'd40, 2'd3, 1'b1);
        default: index = load_op(role[step - 9], 2'd0, line, 6'd48, 2'd3, 1'b1);
      endcase
      if (step == 8 && test)
        tlb_faults(round, role[target], role[4], line);
      run_op(index);
      settle();
      evicted = 0;
      fetched = 0;
      foreach (evict_log[i])
        for (int r = 0; r < 5; r++)
          if (evict_log[i] == {role[r], line})
            evicted |= 1 << r;
      foreach (miss_log[i])
        for (int r = 0; r < 5; r++)
          if (miss_log[i] == {role[r], line})
            fetched |= 1 << r;
      trace.push_back(int'(ops[index].first_status) | int'(ops[index].status) << 2 | evicted << 4 | fetched << 12);
    end

    // the first probe that misses names the victim of E; three bits of
    // tree pseudo-LRU never choose either of the two lines used last
    victim = -1;
    for (int step = 12; step >= 9; step--)
      if ((trace[trace.size() - 14 + step] & 3) != STATUS_DONE)
        victim = step - 9;
    if (victim < 0)
      fail($sformatf("round %0d: no line of the full set was evicted by a fifth", round));
    else if (victim == order[3] || victim == order[2])
      fail($sformatf("round %0d: the line used %s was chosen as victim", round,
                     victim == order[3] ? "last" : "second to last"));
  endtask

  // faulting and untranslated accesses that must leave no trace
  task automatic tlb_faults(int round, bit [31:0] present, bit [31:0] absent, bit [5:0] line);
    int kind;
    kind = round % 6;
    expect_no_misses = 1'b1;
    expect_no_evictions = 1'b1;
    for (int k = 0; k < 4; k++) begin
      bit [31:0] ppn;
      int        index;
      ppn = k == 3 ? absent : present;
      case (kind)
        0: index = new_op(1'b0, ppn, vaddr_of(2'd0, line, 6'd8), 2'd3, 1'b0, random64(), 1'b0, 1'b0, 1'b0);
        1: index = new_op(1'b0, ppn, vaddr_of(2'd0, line, 6'd8), 2'd3, 1'b0, random64(), 1'b1, 1'b1, 1'b0);
        2: index = new_op(1'b1, ppn, vaddr_of(2'd0, line, 6'd8), 2'd3, 1'b0, random64(), 1'b1, 1'b1, 1'b0);
        3: index = new_op(1'b0, ppn, vaddr_of(2'd0, line, 6'd10), 2'd2, 1'b0, random64(), 1'b1, 1'b0, 1'b0);
        4: index = new_op(1'b1, ppn, vaddr_of(2'd0, line, 6'd8), 2'd3, 1'b0, random64(), 1'b0, 1'b0, 1'b0);
        default: index = new_op(1'b1, ppn, vaddr_of(2'd0, line, 6'd12), 2'd3, 1'b0, random64(), 1'b1, 1'b0, 1'b0);
      endcase
      run_op(index);
      settle();
    end
    expect_no_misses = 1'b0;
    expect_no_evictions = 1'b0;
  endtask

  task automatic test_tlb();
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 3;
    fill_ready_max = 3;
    for (int round = 0; round < 6; round++) begin
      int control [$];
      int faulted [$];
      tlb_sequence(round, 1'b0, control);
      tlb_sequence(round, 1'b1, faulted);
      if (control.size() != faulted.size()) begin
        fail($sformatf("round %0d: trace lengths differ", round));
      end else begin
        foreach (control[i])
          if (control[i] != faulted[i])
            fail($sformatf("round %0d step %0d: %h with faulting accesses, %h without", round, i,
                           faulted[i], control[i]));
      end
    end

    // random traffic rich in faults and missing translations
    setup_pool(12, 3);
    traffic.tlb_miss_pct = 25;
    traffic.fault_pct = 15;
    traffic.misaligned_pct = 15;
    miss_ready_pct = 70;
    evict_ready_pct = 70;
    fill_ready_min = 2;
    fill_ready_max = 15;
    lsu_random = 1'b1;
    tick(3000);
    lsu_random = 1'b0;
  endtask

  // a flush written while requests flow and misses are outstanding
  task automatic flush_in_traffic(bit joined, bit with_mask);
    int        mask_txn;
    int        flush_txn;
    bit [31:0] status;
    longint    granted;
    longint    last_busy;
    longint    start;
    accept_log.delete();
    log_accepts = 1'b1;
    flush_txn = axi_start(1'b1, REG_FLUSH, 32'h1, 4'hf);
    axi_wait(flush_txn);
    if (axi_txns[flush_txn].resp != OKAY)
      fail("FLUSH write refused");
    granted = axi_txns[flush_txn].response_cycle;
    flush_watch = 1'b1;
    if (joined)
      expect_write(REG_FLUSH, 32'h1, 4'hf, OKAY);
    mask_txn = -1;
    if (with_mask)
      mask_txn = axi_start(1'b1, REG_WAY_DISABLE, 32'h2, 4'hf);
    last_busy = granted;
    start = cycle;
    do begin
      int txn;
      txn = axi_start(1'b0, REG_FLUSH, '0, '0);
      axi_wait(txn);
      status = axi_txns[txn].rdata;
      if (status[0])
        last_busy = axi_txns[txn].accept_cycle;
      if (cycle - start > 30000) begin
        fail("flush never ended");
        finish_bench();
      end
    end while (status[0]);
    if (last_busy == granted)
      fail("FLUSH never read busy after its write was answered");
    foreach (accept_log[i])
      if (accept_log[i] > granted && accept_log[i] < last_busy)
        fail($sformatf("request accepted at cycle %0d during the flush (%0d to %0d)", accept_log[i], granted, last_busy));
    log_accepts = 1'b0;

    // one command, one flush
    for (int k = 0; k < 4; k++) begin
      tick(12);
      read_register(REG_FLUSH, status);
      if (status[0])
        fail("a second flush started after a joined FLUSH write");
    end
    if (with_mask) begin
      axi_wait(mask_txn);
      if (axi_txns[mask_txn].resp != OKAY)
        fail("WAY_DISABLE write during a flush refused");
      if (axi_txns[mask_txn].response_cycle <= last_busy)
        fail("WAY_DISABLE written during a flush answered before the flush ended");
      expect_read(REG_WAY_DISABLE, 32'h2, OKAY);
      expect_write(REG_WAY_DISABLE, 32'h0, 4'hf, OKAY);
    end
  endtask

  task automatic test_flush();
    setup_pool(16, 3);
    traffic.store_pct = 60;
    traffic.live = 10;
    traffic.offer_pct = 90;
    miss_ready_pct = 90;
    evict_ready_pct = 60;
    fill_ready_min = 20;
    fill_ready_max = 60;
    lsu_random = 1'b1;
    tick(800);
    for (int r = 0; r < 3; r++) begin
      longint start;
      start = cycle;
      while (model.buffers_idle()) begin
        tick();
        if (cycle - start > 2000) begin
          fail("no miss outstanding to flush beside");
          break;
        end
      end
      flush_in_traffic(r == 1, r == 2);
      tick(random_range(300, 600));
    end
    lsu_random = 1'b0;
  endtask

  task automatic count_evictions_by_set(bit [5:0] lines [], int expected, string what);
    foreach (lines[k]) begin
      int count;
      count = 0;
      foreach (evict_log[i])
        if (evict_log[i][5:0] == lines[k])
          count++;
      if (count != expected)
        fail($sformatf("%s: %0d evictions from set %0d, expected %0d", what, count, lines[k], expected));
    end
  endtask

  task automatic test_way_disable();
    bit [31:0] member [6][4];
    bit [5:0]  sets [];
    bit [37:0] first_evicted [6];
    bit [37:0] second_evicted [6];
    bit [1:0]  status;
    int        index;
    sets = new[6];
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 2;
    fill_ready_max = 5;

    // six full sets of dirty lines, each line in a reverse-index set of its own
    expect_no_evictions = 1'b1;
    for (int k = 0; k < 6; k++) begin
      sets[k] = 6'(8 + k);
      for (int j = 0; j < 4; j++) begin
        member[k][j] = page(200 + 4 * k + j, 2'(j));
        do_store(member[k][j], 2'd0, sets[k], index);
      end
    end
    settle();
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < 4; j++) begin
        probe(member[k][j], 2'd0, sets[k], status);
        if (status != STATUS_DONE)
          fail($sformatf("line %0d of set %0d missed in a full set", j, sets[k]));
      end
    expect_no_evictions = 1'b0;

    // way 0 off: one dirty line of each set is written back
    evict_log.delete();
    expect_write(REG_WAY_DISABLE, 32'h1, 4'hf, OKAY);
    settle();
    count_evictions_by_set(sets, 1, "disabling way 0");
    expect_read(REG_WAY_DISABLE, 32'h1, OKAY);
    for (int k = 0; k < 6; k++) begin
      first_evicted[k] = '0;
      foreach (evict_log[i])
        if (evict_log[i][5:0] == sets[k])
          first_evicted[k] = evict_log[i];
    end
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < 4; j++)
        if ({member[k][j], sets[k]} != first_evicted[k]) begin
          probe(member[k][j], 2'd0, sets[k], status);
          if (status != STATUS_DONE)
            fail($sformatf("line %0d of set %0d lost when way 0 was disabled", j, sets[k]));
        end

    // refused and empty writes change nothing
    expect_no_evictions = 1'b1;
    expect_write(REG_WAY_DISABLE, 32'hf, 4'hf, SLVERR);
    expect_read(REG_WAY_DISABLE, 32'h1, OKAY);
    expect_write(REG_WAY_DISABLE, 32'h0, 4'h0, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h1, OKAY);
    expect_no_evictions = 1'b0;

    // with three ways left, bringing a line back must evict another
    evict_log.delete();
    for (int k = 0; k < 6; k++) begin
      do_store(first_evicted[k][37:6], 2'd0, sets[k], index);
      settle();
    end
    count_evictions_by_set(sets, 1, "refilling with way 0 disabled");
    for (int k = 0; k < 6; k++) begin
      second_evicted[k] = '0;
      foreach (evict_log[i])
        if (evict_log[i][5:0] == sets[k])
          second_evicted[k] = evict_log[i];
    end

    // way 0 back on: it is empty, so the next line needs no eviction
    expect_write(REG_WAY_DISABLE, 32'hffff_fff0, 4'hf, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h0, OKAY);
    expect_no_evictions = 1'b1;
    for (int k = 0; k < 6; k++)
      do_store(second_evicted[k][37:6], 2'd0, sets[k], index);
    settle();
    expect_no_evictions = 1'b0;

    // two ways with dirty lines off at once
    evict_log.delete();
    expect_write(REG_WAY_DISABLE, 32'h6, 4'hf, OKAY);
    settle();
    count_evictions_by_set(sets, 2, "disabling ways 1 and 2");
    expect_read(REG_WAY_DISABLE, 32'h6, OKAY);
    // lines still held first, since probing a written-back one refills the set
    for (int pass = 0; pass < 2; pass++)
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 4; j++) begin
          bit gone;
          gone = 1'b0;
          foreach (evict_log[i])
            if (evict_log[i] == {member[k][j], sets[k]})
              gone = 1'b1;
          if (gone != (pass == 1))
            continue;
          probe(member[k][j], 2'd0, sets[k], status);
          if (!gone && status != STATUS_DONE)
            fail($sformatf("line %0d of set %0d lost when ways 1 and 2 were disabled", j, sets[k]));
          if (gone && status == STATUS_DONE)
            fail($sformatf("line %0d of set %0d hit in a disabled way", j, sets[k]));
          settle();
        end
    expect_write(REG_WAY_DISABLE, 32'h0, 4'h1, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h0, OKAY);

    // masks changed under random traffic
    setup_pool(12, 3);
    miss_ready_pct = 80;
    evict_ready_pct = 80;
    fill_ready_min = 2;
    fill_ready_max = 20;
    lsu_random = 1'b1;
    for (int r = 0; r < 6; r++) begin
      bit [3:0] mask;
      tick(random_range(150, 400));
      mask = r == 3 ? 4'hf : 4'(random_range(1, 14));
      expect_write(REG_WAY_DISABLE, {28'd0, mask}, 4'hf, mask == 4'hf ? SLVERR : OKAY);
      if (mask != 4'hf)
        expect_read(REG_WAY_DISABLE, {28'd0, mask}, OKAY);
    end
    expect_write(REG_WAY_DISABLE, 32'h0, 4'hf, OKAY);
    lsu_random = 1'b0;
  endtask

  // two misses to one physical set through two colors, one cycle apart, with one way enabled. In the first
  // round a miss to another set goes one cycle ahead of them, so its reverse-index writes take the port when the
  // second miss of the pair would read it. That miss is refused by the alias loop and counted all the same.
  task automatic same_set_count();
    flush_and_compare();
    set_way_mask(4'b1011);
    strict_order = 1'b1;
    for (int round = 0; round < 2; round++) begin
      bit        leader;
      bit [5:0]  line;
      bit [31:0] earlier;
      bit [31:0] value;
      int        requests [$];
      string     what;
      leader = round == 0;
      line = 6'(12 + 4 * round);
      what = leader ? "same-set pair behind a miss to another set" : "same-set pair";
      requests.delete();
      if (leader)
        requests.push_back(load_op(page(3200 + 4 * round, 2'd0), 2'd0, 6'(line + 2), 6'd0, 2'd3, 1'b0));
      requests.push_back(load_op(page(3201 + 4 * round, 2'd1), 2'd1, line, 6'd0, 2'd3, 1'b0));
      requests.push_back(load_op(page(3202 + 4 * round, 2'd1), 2'd3, line, 6'd8, 2'd3, 1'b0));
      for (int i = 1; i < requests.size(); i++) begin
        ops[requests[i]].after = requests[i - 1];
        ops[requests[i]].gap = 1;
      end
      read_register(REG_SAME_SET, earlier);
      foreach (requests[i])
        push_op(requests[i]);
      wait_ops_done();
      settle();
      read_register(REG_SAME_SET, value);

      foreach (requests[i]) begin
        bit [1:0] expected;
        expected = i == requests.size() - 1 ? STATUS_RETRY : STATUS_WAIT;
        if (i > 0 && ops[requests[i]].first_accept_cycle != ops[requests[i - 1]].first_accept_cycle + 1)
          fail($sformatf("%s: miss %0d accepted %0d cycles after the one before, expected 1", what, i,
                         ops[requests[i]].first_accept_cycle - ops[requests[i - 1]].first_accept_cycle));
        if (ops[requests[i]].status != expected)
          fail($sformatf("%s: miss %0d to line %h answered %0d, expected %0d", what, i,
                         line_of(ops[requests[i]].ppn, ops[requests[i]].vaddr), ops[requests[i]].status, expected));
      end
      if (value - earlier != 1)
        fail($sformatf("%s: SAME_SET_STALLS rose by %0d for one refused miss, expected 1", what, value - earlier));
    end
    not_counted();
    strict_order = 1'b0;
    set_way_mask(4'b0000);
  endtask

  // two misses with nothing behind them for the one-cycle alias loop to refuse: one with no request a cycle
  // behind it, so stage B is empty while it is allocated, and one with a hit to its physical set a cycle behind
  // it. SAME_SET_STALLS counts refused misses only, so it must not move. Called with one way enabled.
  task automatic not_counted();
    bit [31:0] earlier;
    bit [31:0] value;
    int        resident_op;
    int        lone;
    int        miss;
    int        hit;
    // main set {0, 20}, physical set {2, 20}
    do_load(page(3210, 2'd2), 2'd0, 6'd20, resident_op);
    settle();

    read_register(REG_SAME_SET, earlier);
    do_load(page(3211, 2'd1), 2'd1, 6'd24, lone);
    settle();
    read_register(REG_SAME_SET, value);
    if (ops[lone].first_status != STATUS_WAIT)
      fail($sformatf("a miss with nothing behind it answered %0d first, expected WAIT", ops[lone].first_status));
    if (value != earlier)
      fail($sformatf("SAME_SET_STALLS rose by %0d for a miss with nothing behind it, expected 0", value - earlier));

    // main set {2, 20}, the same physical set {2, 20} as the resident line
    earlier = value;
    miss = load_op(page(3212, 2'd2), 2'd2, 6'd20, 6'd0, 2'd3, 1'b1);
    hit = load_op(page(3210, 2'd2), 2'd0, 6'd20, 6'd8, 2'd3, 1'b1);
    ops[hit].after = miss;
    ops[hit].gap = 1;
    push_op(miss);
    push_op(hit);
    wait_ops_done();
    settle();
    read_register(REG_SAME_SET, value);
    if (ops[hit].first_accept_cycle != ops[miss].first_accept_cycle + 1)
      fail($sformatf("the hit behind a miss to its physical set was accepted %0d cycles after it, expected 1",
                     ops[hit].first_accept_cycle - ops[miss].first_accept_cycle));
    if (ops[miss].first_status != STATUS_WAIT)
      fail($sformatf("the miss ahead of a hit to its physical set answered %0d first, expected WAIT",
                     ops[miss].first_status));
    if (ops[hit].first_status != STATUS_DONE)
      fail($sformatf("the hit behind a miss to its physical set answered %0d first, expected DONE",
                     ops[hit].first_status));
    if (value != earlier)
      fail($sformatf("SAME_SET_STALLS rose by %0d for a miss with a hit to its physical set behind it, expected 0",
                     value - earlier));
  endtask

  task automatic test_registers();
    bit [7:0]  unmapped [13];
    bit [31:0] value;
    bit [31:0] earlier;
    int        index;
    int        first;
    int        second;
    int        write_txn;
    int        read_txn;
    bit [31:0] pair [4];
    bit [1:0]  status;
    unmapped = '{8'h0c, 8'h1c, 8'h20, 8'h3c, 8'h80, 8'h84, 8'h88, 8'h90, 8'h94, 8'h98, 8'h48, 8'h28, 8'hfc};

    // map
    expect_read(8'h01, info_value, OKAY);
    expect_read(8'h03, info_value, OKAY);
    expect_write(REG_INFO, 32'hffff_ffff, 4'hf, SLVERR);
    expect_read(REG_INFO, info_value, OKAY);
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, SLVERR);
      expect_write(unmapped[i], 32'h1, 4'hf, SLVERR);
    end
    expect_write(REG_ALIAS_MOVES, 32'h5, 4'hf, SLVERR);
    expect_write(REG_PAIRED_EVICTS, 32'h5, 4'hf, SLVERR);
    expect_write(REG_SAME_SET, 32'h5, 4'hf, SLVERR);
    expect_read(REG_ALIAS_MOVES, 32'h0, OKAY);
    expect_read(REG_PAIRED_EVICTS, 32'h0, OKAY);
    expect_read(REG_SAME_SET, 32'h0, OKAY);

    // way-disable mask and byte strobes
    expect_write(REG_WAY_DISABLE, 32'h5, 4'hf, OKAY);
    expect_read(8'h06, 32'h5, OKAY);
    expect_write(REG_WAY_DISABLE, 32'hf, 4'hf, SLVERR);
    expect_read(REG_WAY_DISABLE, 32'h5, OKAY);
    expect_write(REG_WAY_DISABLE, 32'hffff_fff3, 4'h1, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h3, OKAY);
    expect_write(REG_WAY_DISABLE, 32'h0, 4'h0, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h3, OKAY);
    expect_write(REG_WAY_DISABLE, 32'h0, 4'he, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h3, OKAY);
    expect_write(REG_WAY_DISABLE, 32'h8, 4'hf, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h8, OKAY);
    expect_write(8'h07, 32'h0, 4'h1, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h0, OKAY);

    // a read beside a write of the same register returns the old value; the
    // read is offered later and later until both are taken at one edge
    first = 0;
    for (int attempt = 0; attempt < 6 && first == 0; attempt++) begin
      bit [31:0] mask;
      mask = attempt % 2 == 0 ? 32'h2 : 32'h0;
      tick(8);
      write_txn = axi_start(1'b1, REG_WAY_DISABLE, mask, 4'hf);
      tick(attempt);
      read_txn = axi_start(1'b0, REG_WAY_DISABLE, '0, '0);
      axi_wait(write_txn);
      axi_wait(read_txn);
      if (axi_txns[write_txn].accept_cycle == axi_txns[read_txn].accept_cycle) begin
        first = 1;
        if (axi_txns[read_txn].rdata != (mask ^ 32'h2))
          fail($sformatf("read beside a write of WAY_DISABLE returned %h, expected the old %h",
                         axi_txns[read_txn].rdata, mask ^ 32'h2));
      end
      expect_read(REG_WAY_DISABLE, mask, OKAY);
    end
    if (first == 0)
      fail("a read and a write of WAY_DISABLE were never accepted at one edge");
    expect_write(REG_WAY_DISABLE, 32'h0, 4'hf, OKAY);

    // FLUSH with its byte strobe low starts nothing
    do_store(page(50, 2'd0), 2'd0, 6'd3, index);
    do_store(page(51, 2'd1), 2'd1, 6'd4, index);
    settle();
    expect_no_evictions = 1'b1;
    expect_read(REG_FLUSH, 32'h0, OKAY);
    expect_write(REG_FLUSH, 32'h1, 4'he, OKAY);
    expect_write(REG_FLUSH, 32'h0, 4'hf, OKAY);
    tick(300);
    expect_read(REG_FLUSH, 32'h0, OKAY);
    probe(page(50, 2'd0), 2'd0, 6'd3, status);
    if (status != STATUS_DONE)
      fail("a line was lost by a FLUSH write without bit 0");
    expect_no_evictions = 1'b0;

    // alias moves: one, then two back to back
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 3;
    fill_ready_max = 3;
    do_store(page(60, 2'd0), 2'd0, 6'd20, index);
    do_store(page(61, 2'd2), 2'd2, 6'd21, index);
    do_load(page(62, 2'd3), 2'd3, 6'd22, index);
    settle();
    expect_no_misses = 1'b1;
    expect_no_evictions = 1'b1;
    do_load(page(60, 2'd0), 2'd1, 6'd20, index);
    settle();
    expect_read(REG_ALIAS_MOVES, 32'h1, OKAY);
    first = load_op(page(61, 2'd2), 2'd0, 6'd21, 6'd0, 2'd3, 1'b1);
    second = load_op(page(62, 2'd3), 2'd1, 6'd22, 6'd8, 2'd3, 1'b1);
    ops[second].after = first;
    ops[second].gap = 1;
    push_op(first);
    push_op(second);
    wait_ops_done();
    settle();
    expect_read(REG_ALIAS_MOVES, 32'h3, OKAY);
    expect_no_misses = 1'b0;
    expect_no_evictions = 1'b0;

    // paired evictions: a full reverse-index set and an empty main set
    evict_log.delete();
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < 4; j++) begin
        pair[j] = page(70 + 10 * s + j, 2'd0);
        do_store(pair[j], j < 2 ? 2'd0 : 2'd1, 6'(30 + s), index);
      end
    end
    settle();
    if (evict_log.size() != 0)
      fail("lines evicted while filling reverse-index sets that had room");
    evict_log.delete();
    do_load(page(79, 2'd0), 2'd2, 6'd30, index);
    settle();
    if (evict_log.size() != 1)
      fail($sformatf("%0d evictions for one paired eviction", evict_log.size()));
    expect_read(REG_PAIRED_EVICTS, 32'h1, OKAY);
    evict_log.delete();
    first = load_op(page(89, 2'd0), 2'd2, 6'd31, 6'd0, 2'd3, 1'b1);
    second = load_op(page(99, 2'd0), 2'd3, 6'd32, 6'd0, 2'd3, 1'b1);
    ops[second].after = first;
    ops[second].gap = 1;
    push_op(first);
    push_op(second);
    wait_ops_done();
    settle();
    if (evict_log.size() != 2)
      fail($sformatf("%0d evictions for two paired evictions", evict_log.size()));
    expect_read(REG_PAIRED_EVICTS, 32'h3, OKAY);

    // a miss in the cycle after a miss to the same physical set
    read_register(REG_SAME_SET, earlier);
    first = load_op(page(110, 2'd1), 2'd0, 6'd40, 6'd0, 2'd3, 1'b0);
    second = load_op(page(111, 2'd1), 2'd3, 6'd40, 6'd0, 2'd3, 1'b0);
    ops[second].after = first;
    ops[second].gap = 1;
    push_op(first);
    push_op(second);
    wait_ops_done();
    settle();
    read_register(REG_SAME_SET, value);
    if (ops[second].first_accept_cycle != ops[first].first_accept_cycle + 1) begin
      fail("the same-set pair was not accepted back to back");
    end else if (ops[first].status != STATUS_WAIT) begin
      fail($sformatf("the first miss of the same-set pair answered %0d", ops[first].status));
    end else if (ops[second].status == STATUS_WAIT) begin
      if (ops[second].response_cycle - ops[second].accept_cycle + 1 <= 5)
        fail("the second miss to one physical set was not held");
      if (value - earlier < 1 || value - earlier > ops[second].response_cycle - ops[second].accept_cycle)
        fail($sformatf("SAME_SET_STALLS rose by %0d for one held miss", value - earlier));
    end else if (ops[second].status == STATUS_RETRY) begin
      if (value - earlier != 1)
        fail($sformatf("SAME_SET_STALLS rose by %0d for one refused miss", value - earlier));
    end else begin
      fail($sformatf("the second miss to one physical set answered %0d", ops[second].status));
    end

    // counters stay read-only
    read_register(REG_ALIAS_MOVES, earlier);
    expect_write(REG_ALIAS_MOVES, 32'h0, 4'hf, SLVERR);
    expect_read(REG_ALIAS_MOVES, earlier, OKAY);

    same_set_count();
  endtask

  // kinds: 0 plain, 1 mask written in the reset, 2 FLUSH written in the sweep,
  // 3 reset during a flush, 4 reset during the walk of a way-disable
  task automatic core_reset_in_traffic(int kind);
    int        mask_txn;
    int        flush_txn;
    int        done;
    int        index;
    bit [31:0] status;
    mask_txn = -1;
    flush_txn = -1;
    if (kind == 3) begin
      expect_write(REG_FLUSH, 32'h1, 4'hf, OKAY);
      tick(random_range(5, 120));
    end else if (kind == 4) begin
      mask_txn = axi_start(1'b1, REG_WAY_DISABLE, 32'h1, 4'hf);
      tick(random_range(10, 200));
    end
    done = sweeps_done;
    core_reset_request = random_range(2, 6);
    while (!core_reset_prev)
      tick();
    if (kind == 1)
      mask_txn = axi_start(1'b1, REG_WAY_DISABLE, 32'h4, 4'hf);
    index = load_op(page_pool[0], 2'd1, 6'(line_pool[0]), 6'd0, 2'd3, 1'b1);
    ready_list.push_front(index);
    live_ops++;
    while (core_reset_prev)
      tick();
    tick(4);
    read_register(REG_FLUSH, status);
    if (sweep_active && status != 32'h2)
      fail($sformatf("FLUSH reads %h during the sweep, expected 2", status));
    expect_read(REG_ALIAS_MOVES, 32'h0, OKAY);
    expect_read(REG_PAIRED_EVICTS, 32'h0, OKAY);
    expect_read(REG_SAME_SET, 32'h0, OKAY);
    counter_last = '{0, 0, 0};
    if (kind == 2)
      flush_txn = axi_start(1'b1, REG_FLUSH, 32'h1, 4'hf);
    if (!sweep_active)
      fail("the sweep ended before the bench could check it");
    while (sweeps_done == done)
      tick();

    // the request offered from the first cycle after the reset
    if (ops[index].first_accept_cycle != sweep_end)
      fail($sformatf("the request offered through the sweep was accepted at cycle %0d, the sweep ended at %0d",
                     ops[index].first_accept_cycle, sweep_end));
    if (mask_txn >= 0) begin
      bit [31:0] mask;
      mask = kind == 1 ? 32'h4 : 32'h1;
      axi_wait(mask_txn);
      if (axi_txns[mask_txn].resp != OKAY || axi_txns[mask_txn].response_cycle < sweep_end - 2)
        fail($sformatf("WAY_DISABLE written across the reset answered %0d at cycle %0d, the sweep ended at %0d",
                       axi_txns[mask_txn].resp, axi_txns[mask_txn].response_cycle, sweep_end));
      expect_read(REG_WAY_DISABLE, mask, OKAY);
      expect_write(REG_WAY_DISABLE, 32'h0, 4'hf, OKAY);
    end
    if (flush_txn >= 0) begin
      axi_wait(flush_txn);
      tick(6);
      read_register(REG_FLUSH, status);
      if (status != 32'h0)
        fail($sformatf("FLUSH written during the sweep reads %h after it", status));
    end
  endtask

  task automatic axi_reset_in_traffic(bit during_flush);
    int          txn;
    int          read_txn;
    int unsigned served;
    bit [31:0]   status;
    longint      released;
    if (during_flush) begin
      expect_write(REG_FLUSH, 32'h1, 4'hf, OKAY);
      flush_watch = 1'b1;
      tick(20);
    end else begin
      txn = axi_start(1'b1, REG_WAY_DISABLE, 32'h3, 4'hf);
      tick(random_range(6, 14));
    end
    served = accepted_total;
    axi_reset_request = random_range(1, 3);
    while (!axi_reset_prev)
      tick();
    read_txn = axi_start(1'b0, during_flush ? REG_FLUSH : REG_WAY_DISABLE, '0, '0);
    while (axi_reset_prev)
      tick();
    axi_wait(read_txn);
    if (axi_txns[read_txn].accept_cycle > axi_release_cycle + 2)
      fail("the first AXI read after the reset was not accepted at once");
    if (!during_flush) begin
      if (!axi_txns[txn].done || (!axi_txns[txn].abandoned && axi_txns[txn].resp != OKAY))
        fail("WAY_DISABLE write across the AXI reset neither answered nor abandoned");
      if (axi_txns[read_txn].rdata != 32'h0)
        fail($sformatf("WAY_DISABLE reads %h after the AXI reset", axi_txns[read_txn].rdata));
    end else begin
      longint start;
      start = cycle;
      status = axi_txns[read_txn].rdata;
      while (status[0]) begin
        read_register(REG_FLUSH, status);
        if (cycle - start > 30000) begin
          fail("the flush never ended after the AXI reset");
          finish_bench();
        end
      end
    end
    // a way-disable walk goes on to its last set after the reset, with the LSU held off until then
    released = cycle;
    while (accepted_total == served && cycle - released < (during_flush ? 100 : 6000))
      tick();
    if (accepted_total == served)
      fail("no request served across the AXI reset");
  endtask

  // An AXI reset in the middle of a way-disable walk. The walk goes on to its last set, because the
  // reverse-index set cleared with the first main set also holds the entry of a dirty line of the walked way
  // in a main set that the walk reaches later. That line must be written back before it is fetched again
  // through another color, and never kept as a second copy.
  task automatic axi_reset_in_walk();
    bit [31:0] ppn;
    int        index;
    int        txn;
    ppn = page(1900, 2'd0);
    flush_and_compare();
    set_way_mask(4'b1110);
    do_store(ppn, 2'd3, 6'd0, index);
    set_way_mask(4'b0000);
    settle();
    evict_log.delete();
    txn = axi_start(1'b1, REG_WAY_DISABLE, 32'h1, 4'hf);
    tick(300);
    axi_reset_request = 2;
    while (!axi_reset_prev)
      tick();
    if (evictions_of({ppn, 6'd0}) != 0)
      fail("AXI reset in a walk: the walk reached the line before the reset");
    while (axi_reset_prev)
      tick();
    do_store(ppn, 2'd1, 6'd0, index);
    do_load(ppn, 2'd3, 6'd0, index);
    do_load(ppn, 2'd1, 6'd0, index);
    settle();
    if (evictions_of({ppn, 6'd0}) != 1)
      fail($sformatf("AXI reset in a walk: the line of the walked way was written back %0d times, expected once",
                     evictions_of({ppn, 6'd0})));
    expect_read(REG_WAY_DISABLE, 32'h0, OKAY);
  endtask

  // a reset of one domain alone starts no flush, whatever the number of flushes before it. Both domains are reset
  // first, so that the count starts at zero on both sides and a command kept as a toggle fails in one parity.
  task automatic lone_reset_after_flushes(int flushes, bit core_side);
    bit [31:0] dirty [4];
    bit [31:0] status;
    int        loads [$];
    int        index;
    int        read_txn;
    int        done;
    longint    start;
    string     what;
    what = core_side ? "rst_n" : "axi_aresetn";
    what = $sformatf("%s alone after %0d flush commands", what, flushes);
    case_reset();
    for (int f = 0; f < flushes; f++) begin
      do_store(page(1800 + 8 * flushes + f, 2'(f)), 2'(f), 6'(60 + f), index);
      flush_and_compare();
    end
    for (int k = 0; k < 4; k++) begin
      dirty[k] = page(1810 + 8 * flushes + k, 2'(k));
      do_store(dirty[k], 2'(k), 6'(56 + k), index);
    end
    settle();
    evict_log.delete();
    expect_no_evictions = 1'b1;
    ready_watch_what = what;

    if (!core_side) begin
      // hits on the dirty lines in every cycle, through the reset and after it
      expect_no_misses = 1'b1;
      strict_order = 1'b1;
      for (int n = 0; n < 400; n++) begin
        index = load_op(dirty[n % 4], 2'(n % 4), 6'(56 + n % 4), aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b0);
        if (n > 0) begin
          ops[index].after = loads[n - 1];
          ops[index].gap = 1;
        end
        loads.push_back(index);
        push_op(index);
      end
      while (ops[loads[0]].first_accept_cycle < 0)
        tick();
      ready_watch = 1'b1;
      tick(20);
      axi_reset_request = 3;
      while (!axi_reset_prev)
        tick();
      read_txn = axi_start(1'b0, REG_FLUSH, '0, '0);
      while (axi_reset_prev)
        tick();
      axi_wait(read_txn);
      if (axi_txns[read_txn].accept_cycle > axi_release_cycle + 2)
        fail($sformatf("%s: the first FLUSH read was accepted at cycle %0d, the reset ended at %0d", what,
                       axi_txns[read_txn].accept_cycle, axi_release_cycle));
      status = axi_txns[read_txn].rdata;
      while (live_ops > 0) begin
        if (status != 32'h0)
          fail($sformatf("%s: FLUSH reads %h", what, status));
        read_register(REG_FLUSH, status);
      end
      ready_watch = 1'b0;
      strict_order = 1'b0;
      expect_no_misses = 1'b0;
      foreach (loads[n]) begin
        if (ops[loads[n]].status != STATUS_DONE || ops[loads[n]].tries != 1)
          fail($sformatf("%s: load %0d of a dirty line answered %0d", what, n, ops[loads[n]].status));
        if (n > 0 && ops[loads[n]].first_accept_cycle != ops[loads[n - 1]].first_accept_cycle + 1)
          fail($sformatf("%s: load %0d accepted at cycle %0d, one cycle after the previous expected", what, n,
                         ops[loads[n]].first_accept_cycle));
      end
      if (ops[loads[0]].first_accept_cycle > axi_release_cycle
          || ops[loads[loads.size() - 1]].first_accept_cycle <= axi_release_cycle)
        fail($sformatf("%s: the loads did not span the reset", what));
      expect_no_evictions = 1'b0;
      if (evict_log.size() != 0)
        fail($sformatf("%s: %0d evictions", what, evict_log.size()));
      flush_and_compare();
    end else begin
      // a request offered from the first edge of the reset is accepted as the sweep ends
      done = sweeps_done;
      core_reset_request = 4;
      while (!core_reset_prev)
        tick();
      index = load_op(dirty[1], 2'd1, 6'd57, 6'd8, 2'd3, 1'b1);
      ready_list.push_front(index);
      live_ops++;
      while (sweeps_done == done) begin
        read_register(REG_FLUSH, status);
        if (status[0])
          fail($sformatf("%s: FLUSH reads %h before lsu_req_ready rose", what, status));
      end
      if (ops[index].first_accept_cycle != sweep_end)
        fail($sformatf("%s: the request offered through the sweep was accepted at cycle %0d, the sweep ended at %0d",
                       what, ops[index].first_accept_cycle, sweep_end));
      wait_op(index);
      settle();
      ready_watch = 1'b1;
      start = cycle;
      while (cycle - start < 300) begin
        read_register(REG_FLUSH, status);
        if (status != 32'h0)
          fail($sformatf("%s: FLUSH reads %h after the sweep", what, status));
      end
      ready_watch = 1'b0;
      expect_no_evictions = 1'b0;
      if (evict_log.size() != 0)
        fail($sformatf("%s: %0d evictions", what, evict_log.size()));
    end
  endtask

  // rst_n low at exactly one edge r, chosen so that a response is due from the last stage at r, a miss request
  // waits on the L2 channel and, in the restart revision, an entry holds a word that the hits ahead of it have
  // kept from being sent. Every other round also holds an eviction on its channel. Nothing of before the reset
  // may be answered, woken or sent to L2 after it, and the cache must then serve as after any reset.
  task automatic one_edge_reset();
    for (int round = 0; round < 4; round++) begin
      bit [31:0] hot [4];
      bit [31:0] wait_ppn;
      bit        wait_half;
      bit        with_eviction;
      bit        armed;
      bit        ready_entry;
      int        stream [$];
      int        held [$];
      int        waiting;
      int        index;
      int        done;
      longint    start;
      string     what;
      what = $sformatf("rst_n low at one edge, round %0d", round);
      with_eviction = round % 2 == 1;
      wait_half = round / 2 == 1;
      miss_ready_pct = 100;
      evict_ready_pct = 100;
      fill_ready_min = 2;
      fill_ready_max = 6;
      held.delete();
      for (int k = 0; k < 4; k++) begin
        hot[k] = page(2800 + 16 * round + k, 2'(k));
        do_load(hot[k], 2'(k), 6'(2 + k), index);
      end

      // a dirty line on its way out, held by L2
      if (with_eviction) begin
        for (int k = 0; k < 4; k++)
          do_store(page(2804 + 16 * round + k, 2'd1), 2'd1, 6'd9, index);
        settle();
      end
      park_fills();
      if (with_eviction) begin
        evict_release = cycle + 1000000;
        index = load_op(page(2808 + 16 * round, 2'd1), 2'd1, 6'd9, 6'd0, 2'd3, 1'b1);
        push_op(index);
        held.push_back(index);
        hold_until_wait(index, what);
      end

      // a load that will take an entry, and a miss request that L2 does not take
      wait_ppn = page(2812 + 16 * round, 2'd2);
      waiting = load_op(wait_ppn, 2'd2, 6'd12, aligned_offset(2'd3, 6'(32 * wait_half), 6'(32 * wait_half + 31)),
                        2'd3, 1'b1);
      push_op(waiting);
      held.push_back(waiting);
      hold_until_wait(waiting, what);
      wait_fill_job({wait_ppn, 6'd12});
      miss_ready_pct = 0;
      index = load_op(page(2813 + 16 * round, 2'd3), 2'd3, 6'd13, 6'd0, 2'd3, 1'b1);
      push_op(index);
      held.push_back(index);
      hold_until_wait(index, what);
      start = cycle;
      while (l2_miss_valid !== 1'b1 && cycle - start < 200)
        tick();
      if (l2_miss_valid !== 1'b1)
        fail($sformatf("%s: no miss request waits on the L2 channel", what));

      // and one more miss queued behind it, where a fill buffer is left
      if (model.line_buffers > held.size()) begin
        index = load_op(page(2816 + 16 * round, 2'd0), 2'd0, 6'd16, 6'd0, 2'd3, 1'b1);
        push_op(index);
        held.push_back(index);
        hold_until_wait(index, what);
      end

      // hits in every cycle, and the fill of the waiting load among them
      strict_order = 1'b1;
      stream.delete();
      for (int n = 0; n < 48; n++) begin
        index = load_op(hot[n % 4], 2'(n % 4), 6'(2 + n % 4), aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
        if (n > 0) begin
          ops[index].after = stream[n - 1];
          ops[index].gap = 1;
        end
        stream.push_back(index);
        push_op(index);
      end
      while (ops[stream[4]].first_accept_cycle < 0)
        tick();
      release_fill({wait_ppn, 6'd12});
      start = cycle;
      while (!beat_at.exists({wait_ppn, 6'd12, wait_half}) || beat_at[{wait_ppn, 6'd12, wait_half}] < start)
        tick();
      tick(round);

      // a request set now puts rst_n low at the edge after next, r
      armed = 1'b0;
      start = cycle;
      while (!armed && cycle - start < 40) begin
        bit due_at_reset;
        bit due_before;
        due_at_reset = 1'b0;
        due_before = 1'b0;
        foreach (in_flight[i]) begin
          if (in_flight[i].accept_cycle == cycle - 1)
            due_at_reset = 1'b1;
          if (in_flight[i].accept_cycle == cycle - 2)
            due_before = 1'b1;
        end
        if (due_at_reset && due_before && l2_miss_valid === 1'b1 && (!with_eviction || l2_evict_valid === 1'b1)
            && !ops[waiting].forwarded && !(lsu_resp_valid === 1'b1 && lsu_resp_forward === 1'b1)) begin
          core_reset_request = 1;
          armed = 1'b1;
        end else begin
          tick();
        end
      end
      if (!armed)
        fail($sformatf("%s: no edge met a due response, a waiting miss request%s and an unsent entry", what,
                       with_eviction ? ", a waiting eviction" : ""));
      while (!core_reset_prev)
        tick();

      // the reset edge has passed: the peers start afresh
      stale_watch = 1'b1;
      asked_lines.delete();
      accept_log.delete();
      log_accepts = 1'b1;
      strict_order = 1'b0;
      miss_ready_pct = 100;
      evict_release = 0;
      fill_ready_min = 2;
      fill_ready_max = 6;
      ready_entry = beat_at[{wait_ppn, 6'd12, wait_half}] <= reset_edge - 2 && !ops[waiting].forwarded
                    && !reset_forward_before;
      if (!reset_response_due || !reset_miss_waiting || (with_eviction && !reset_evict_waiting)
          || (restart_revision && !ready_entry))
        fail($sformatf("%s: the reset edge met response due %b, miss request waiting %b, eviction waiting %b, ready entry %b",
                       what, reset_response_due, reset_miss_waiting, reset_evict_waiting, ready_entry));
      $display("%s: rst_n low at edge %0d, the waiting load's beat at %0d, response due %b, miss request waiting %b, eviction waiting %b",
               what, reset_edge, beat_at[{wait_ppn, 6'd12, wait_half}], reset_response_due, reset_miss_waiting,
               reset_evict_waiting);
      if (core_reset_prev)
        tick();
      if (core_reset_prev)
        fail($sformatf("%s: rst_n was low at more than one edge", what));
      done = sweeps_done;
      while (sweeps_done == done)
        tick();

      // the requests of before the reset are offered again from its first cycle
      wait_ops_done();
      if (accept_log.size() == 0 || accept_log[0] != sweep_end)
        fail($sformatf("%s: the first request after the sweep was accepted at cycle %0d, the sweep ended at %0d", what,
                       accept_log.size() > 0 ? accept_log[0] : -1, sweep_end));
      foreach (held[i])
        if (ops[held[i]].status != STATUS_DONE)
          fail($sformatf("%s: the load at va %h, offered again after the reset, answered %0d", what,
                         ops[held[i]].vaddr, ops[held[i]].status));
      foreach (stream[n])
        if (ops[stream[n]].status != STATUS_DONE)
          fail($sformatf("%s: hit %0d, offered again after the reset, answered %0d", what, n, ops[stream[n]].status));
      log_accepts = 1'b0;

      // a store read back, and in the restart revision a miss forwarded, on the swept cache
      do_store(page(2814 + 16 * round, 2'd0), 2'd0, 6'd14, index);
      do_load(page(2814 + 16 * round, 2'd0), 2'd0, 6'd14, index);
      park_fills();
      index = load_op(page(2815 + 16 * round, 2'd1), 2'd1, 6'd15, 6'd16, 2'd3, 1'b1);
      push_op(index);
      hold_until_wait(index, what);
      release_all_fills();
      wait_op(index);
      if (restart_revision)
        expect_forward(index, 1'b1, $sformatf("%s, a miss after the sweep", what));
      settle();
      stale_watch = 1'b0;
    end
    miss_ready_pct = 100;
    evict_ready_pct = 100;
  endtask

  // a FLUSH write in the initialization sweep starts nothing, so bit 0 reads 0 in the sweep and after it
  task automatic flush_in_sweep();
    bit [31:0] status;
    int        flush_txn;
    int        read_txn;
    int        done;
    bit        written;
    longint    start;
    done = sweeps_done;
    core_reset_request = 2;
    while (!core_reset_prev)
      tick();
    while (core_reset_prev)
      tick();
    counter_last = '{0, 0, 0};
    evict_log.delete();
    expect_no_evictions = 1'b1;
    flush_txn = axi_start(1'b1, REG_FLUSH, 32'h1, 4'hf);
    start = cycle;
    while (sweeps_done == done) begin
      read_txn = axi_start(1'b0, REG_FLUSH, '0, '0);
      axi_wait(read_txn);
      written = axi_txns[flush_txn].accept_cycle >= 0
                && axi_txns[read_txn].accept_cycle > axi_txns[flush_txn].accept_cycle;
      if (written && axi_txns[read_txn].rdata[0])
        fail($sformatf("FLUSH written in the sweep reads %h at cycle %0d, before the sweep ended",
                       axi_txns[read_txn].rdata, axi_txns[read_txn].accept_cycle));
      if (cycle - start > 2000) begin
        fail("no sweep after the reset");
        finish_bench();
      end
    end
    axi_wait(flush_txn);
    if (axi_txns[flush_txn].resp != OKAY || axi_txns[flush_txn].accept_cycle >= sweep_end)
      fail($sformatf("FLUSH write answered %0d, accepted at cycle %0d, the sweep ended at %0d",
                     axi_txns[flush_txn].resp, axi_txns[flush_txn].accept_cycle, sweep_end));
    ready_watch_what = "FLUSH written in the sweep";
    ready_watch = 1'b1;
    start = cycle;
    while (cycle - start < 100) begin
      read_register(REG_FLUSH, status);
      if (status != 32'h0)
        fail($sformatf("FLUSH written in the sweep reads %h after it", status));
    end
    ready_watch = 1'b0;
    expect_no_evictions = 1'b0;
  endtask

  // a FLUSH write offered during a way-disable walk, then FLUSH read back to back. An AXI reset in the walk
  // abandons the WAY_DISABLE write, so the FLUSH write is accepted during the walk and its flush waits on the
  // clk side until the walk ends. Without the reset the FLUSH write is accepted once the mask applies. Bit 0
  // must read 1 from the accepted write until every dirty line is written back.
  task automatic flush_busy_after_walk(bit [3:0] walked, bit axi_reset);
    bit [31:0] dirty [8];
    bit [31:0] status;
    bit [5:0]  sets [2];
    int        index;
    int        mask_txn;
    int        flush_txn;
    int        read_txn;
    int        pending;
    int        early_reads;
    int        early_pending;
    longint    early_cycle;
    longint    accepted;
    longint    start;
    bit        checked;
    bit        ended;
    string     what;
    what = $sformatf("FLUSH written during the walk of ways %b%s", walked, axi_reset ? " and an AXI reset" : "");
    sets = '{6'd5, 6'd60};

    // two full sets of dirty lines, an early and a late one, each line in a reverse-index set of its own
    expect_no_evictions = 1'b1;
    for (int k = 0; k < 8; k++) begin
      dirty[k] = page(3300 + 16 * int'(axi_reset) + k, 2'(k));
      do_store(dirty[k], k < 4 ? 2'd0 : 2'd3, sets[k / 4], index);
    end
    settle();
    expect_no_evictions = 1'b0;
    evict_log.delete();

    mask_txn = axi_start(1'b1, REG_WAY_DISABLE, {28'd0, walked}, 4'hf);
    tick(200);
    if (axi_reset) begin
      axi_reset_request = 1;
      while (!axi_reset_prev)
        tick();
      while (axi_reset_prev)
        tick();
      if (!axi_txns[mask_txn].abandoned)
        fail($sformatf("%s: the WAY_DISABLE write was answered %0d at cycle %0d, before the AXI reset", what,
                       axi_txns[mask_txn].resp, axi_txns[mask_txn].response_cycle));
    end
    flush_txn = axi_start(1'b1, REG_FLUSH, 32'h1, 4'hf);
    if (axi_reset)
      expect_read(REG_WAY_DISABLE, 32'h0, OKAY);

    // reads from the accepted FLUSH write to the end of the flush
    checked = 1'b0;
    ended = 1'b0;
    early_reads = 0;
    start = cycle;
    while (!ended) begin
      if (cycle - start > 8000) begin
        fail($sformatf("%s: the flush never ended", what));
        finish_bench();
      end
      read_txn = axi_start(1'b0, REG_FLUSH, '0, '0);
      axi_wait(read_txn);
      status = axi_txns[read_txn].rdata;
      accepted = axi_txns[flush_txn].accept_cycle;
      if (accepted < 0 || axi_txns[read_txn].accept_cycle <= accepted)
        continue;
      pending = 0;
      foreach (dirty[k])
        if (evictions_of({dirty[k], sets[k / 4]}) == 0)
          pending++;
      if (axi_reset && !checked && pending <= 8 - 2 * $countones(walked))
        fail($sformatf("%s: the walk had ended when the FLUSH write was accepted", what));
      checked = 1'b1;
      if (status[0])
        continue;
      if (pending == 0) begin
        ended = 1'b1;
      end else begin
        if (early_reads == 0) begin
          early_cycle = axi_txns[read_txn].accept_cycle;
          early_pending = pending;
        end
        early_reads++;
      end
    end
    if (early_reads > 0)
      fail($sformatf("%s: FLUSH bit 0 read 0 in %0d reads before the flush ended, first at cycle %0d, %0d cycles after the FLUSH write was accepted, with %0d of 8 dirty lines not yet written back",
                     what, early_reads, early_cycle, early_cycle - accepted, early_pending));
    foreach (dirty[k])
      if (evictions_of({dirty[k], sets[k / 4]}) != 1)
        fail($sformatf("%s: dirty line %h written back %0d times, expected once", what, {dirty[k], sets[k / 4]},
                       evictions_of({dirty[k], sets[k / 4]})));
    axi_wait(flush_txn);
    if (axi_txns[flush_txn].resp != OKAY)
      fail($sformatf("%s: the FLUSH write answered %0d", what, axi_txns[flush_txn].resp));
    for (int k = 0; k < 3; k++) begin
      read_register(REG_FLUSH, status);
      if (status != 32'h0)
        fail($sformatf("%s: FLUSH reads %h after the flush ended", what, status));
    end
    settle();
    flush_point();
    if (!axi_reset) begin
      axi_wait(mask_txn);
      if (axi_txns[mask_txn].resp != OKAY)
        fail($sformatf("%s: the WAY_DISABLE write answered %0d", what, axi_txns[mask_txn].resp));
      expect_read(REG_WAY_DISABLE, {28'd0, walked}, OKAY);
      expect_write(REG_WAY_DISABLE, 32'h0, 4'hf, OKAY);
    end
  endtask

  task automatic test_resets();
    setup_pool(16, 3);
    miss_ready_pct = 85;
    evict_ready_pct = 75;
    fill_ready_min = 5;
    fill_ready_max = 30;
    lsu_random = 1'b1;
    for (int kind = 0; kind < 5; kind++) begin
      tick(random_range(150, 600));
      core_reset_in_traffic(kind);
    end
    tick(random_range(150, 600));
    core_reset_in_traffic(0);
    tick(random_range(400, 600));
    axi_reset_in_traffic(1'b0);
    tick(random_range(300, 500));
    axi_reset_in_traffic(1'b1);
    tick(random_range(300, 500));
    lsu_random = 1'b0;
    wait_ops_done();
    settle();
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 2;
    fill_ready_max = 6;
    axi_reset_in_walk();
    for (int flushes = 1; flushes <= 3; flushes++) begin
      lone_reset_after_flushes(flushes, 1'b0);
      lone_reset_after_flushes(flushes, 1'b1);
    end
    one_edge_reset();
    flush_in_sweep();
    flush_busy_after_walk(4'b0110, 1'b1);
    flush_busy_after_walk(4'b1001, 1'b0);
  endtask

  // O2: loads and stores to a line in every cycle around its fill
  task automatic hazard_fill_wakeup();
    int index;
    int previous;
    strict_order = 1'b1;
    for (int d = 2; d <= 11; d += 3) begin
      bit [31:0] ppn;
      bit [5:0]  line;
      fill_ready_min = d;
      fill_ready_max = d;
      ppn = page(300 + d, 2'(d));
      line = 6'(10 + d);
      previous = load_op(ppn, 2'd0, line, 6'd0, 2'd3, 1'b1);
      push_op(previous);
      for (int k = 0; k < 24; k++) begin
        bit [1:0] size;
        size = 2'(random32());
        if (k % 5 == 3)
          index = store_op(ppn, 2'd0, line, aligned_offset(size, 6'd0, 6'd63), size, 1'b1);
        else
          index = load_op(ppn, 2'd0, line, aligned_offset(size, 6'd0, 6'd63), size, 1'b1);
        ops[index].after = previous;
        ops[index].gap = 1;
        push_op(index);
        previous = index;
      end
      wait_ops_done();
      settle();
    end

    // the same around an eviction, for the victim buffers
    fill_ready_min = 3;
    fill_ready_max = 3;
    for (int j = 0; j < 4; j++)
      do_store(page(400 + j, 2'(j)), 2'd0, 6'd50, index);
    settle();
    evict_ready_pct = 30;
    previous = store_op(page(410, 2'd0), 2'd0, 6'd50, 6'd0, 2'd3, 1'b1);
    push_op(previous);
    for (int k = 0; k < 32; k++) begin
      index = load_op(page(400 + k % 4, 2'(k % 4)), 2'd0, 6'd50, aligned_offset(2'd2, 6'd0, 6'd63), 2'd2, 1'b1);
      ops[index].after = previous;
      ops[index].gap = 1;
      push_op(index);
      previous = index;
    end
    wait_ops_done();
    settle();
    evict_ready_pct = 100;
    strict_order = 1'b0;
  endtask

  // O3: a store to the line of an alias move, earlier, during and after its read
  task automatic hazard_move_store();
    int round;
    round = 0;
    strict_order = 1'b1;
    fill_ready_min = 3;
    fill_ready_max = 3;
    for (int variant = 0; variant < 2; variant++)
      for (int d = -3; d <= 6; d++) begin
        bit [31:0] ppn;
        bit [5:0]  line;
        int        move;
        int        store;
        int        index;
        if (d == 0)
          continue;
        ppn = page(500 + round, 2'd0);
        line = 6'(22 + round);
        round++;
        do_store(ppn, 2'd0, line, index);
        settle();
        move = load_op(ppn, 2'd1, line, 6'd0, 2'd3, 1'b1);
        store = store_op(ppn, variant == 0 ? 2'd0 : 2'd1, line, aligned_offset(2'd2, 6'd0, 6'd63), 2'd2, 1'b0);
        if (d > 0) begin
          ops[store].after = move;
          ops[store].gap = d;
          push_op(move);
          push_op(store);
        end else begin
          ops[move].after = store;
          ops[move].gap = -d;
          push_op(store);
          push_op(move);
        end
        wait_ops_done();
        settle();
        do_load(ppn, 2'd1, line, index);
        do_load(ppn, 2'd0, line, index);
        do_load(ppn, 2'd1, line, index);
        settle();
      end
    strict_order = 1'b0;
  endtask

  // O4: an alias move into a way that holds a dirty line
  task automatic hazard_move_victim();
    bit [31:0] members [4];
    bit [1:0]  colors [4];
    bit [31:0] moved;
    bit [31:0] earlier;
    bit [1:0]  status;
    int        index;
    colors = '{2'd1, 2'd2, 2'd3, 2'd1};
    for (int j = 0; j < 4; j++) begin
      members[j] = page(600 + j, colors[j]);
      do_store(members[j], 2'd1, 6'd60, index);
    end
    moved = page(610, 2'd0);
    do_store(moved, 2'd0, 6'd60, index);
    settle();
    read_register(REG_ALIAS_MOVES, earlier);
    evict_log.delete();
    expect_no_misses = 1'b1;
    do_load(moved, 2'd1, 6'd60, index);
    settle();
    expect_no_misses = 1'b0;
    expect_read(REG_ALIAS_MOVES, earlier + 1, OKAY);
    if (evict_log.size() != 1) begin
      fail($sformatf("alias move into a full set made %0d evictions, expected 1", evict_log.size()));
    end else begin
      probe(moved, 2'd1, 6'd60, status);
      if (status != STATUS_DONE)
        fail("the moved line missed at its new color");
      for (int j = 0; j < 4; j++)
        if ({members[j], 6'd60} != evict_log[0]) begin
          probe(members[j], 2'd1, 6'd60, status);
          if (status != STATUS_DONE)
            fail($sformatf("line %0d of the target set lost by the move", j));
        end
      probe(evict_log[0][37:6], 2'd1, 6'd60, status);
      if (status == STATUS_DONE)
        fail("the move's victim still hit");
    end
    settle();
  endtask

  // O5: a miss to the victim of the miss accepted one cycle earlier
  task automatic hazard_victim_miss();
    int reached [2];
    reached = '{0, 0};
    strict_order = 1'b1;
    fill_ready_min = 4;
    fill_ready_max = 4;
    for (int r = 0; r < 8; r++) begin
      bit [31:0] members [4];
      bit [5:0]  line;
      int        first;
      int        second;
      int        target;
      int        index;
      line = 6'(40 + r);
      target = r % 4;
      for (int j = 0; j < 4; j++) begin
        members[j] = page(700 + 8 * r + j, 2'(j));
        do_store(members[j], 2'd0, line, index);
      end
      settle();
      evict_log.delete();
      first = load_op(page(700 + 8 * r + 4, 2'(r + 1)), 2'd0, line, 6'd0, 2'd3, 1'b1);
      second = load_op(members[target], r < 4 ? 2'd1 : 2'd0, line, 6'd8, 2'd3, 1'b1);
      ops[second].after = first;
      ops[second].gap = 1;
      push_op(first);
      push_op(second);
      wait_ops_done();
      settle();
      if (evict_log.size() < 1)
        fail("a miss into a full set of dirty lines evicted nothing");
      else if (evict_log[0] == {members[target], line})
        reached[r / 4]++;
      for (int j = 0; j < 4; j++)
        do_load(members[j], 2'd1, line, index);
      settle();
    end
    if (reached[0] == 0 || reached[1] == 0)
      fail($sformatf("a miss to the victim of the previous miss was reached %0d and %0d times", reached[0], reached[1]));
    strict_order = 1'b0;
  endtask

  // a store to a clean line around the miss that takes that line as victim;
  // pseudo-LRU picks one of the two lines used first, so both are tried
  task automatic hazard_evict_store();
    int round;
    round = 0;
    strict_order = 1'b1;
    for (int target = 0; target < 2; target++)
      for (int d = -2; d <= 7; d++) begin
        bit [31:0] members [4];
        bit [5:0]  line;
        int        miss;
        int        store;
        int        index;
        if (d == 0)
          continue;
        fill_ready_min = round % 3;
        fill_ready_max = round % 3;
        line = 6'(48 + round % 16);
        for (int j = 0; j < 4; j++) begin
          members[j] = page(800 + 8 * round + j, 2'(j));
          do_load(members[j], 2'd0, line, index);
        end
        for (int j = 0; j < 4; j++)
          do_load(members[j], 2'd0, line, index);
        settle();
        miss = load_op(page(800 + 8 * round + 4, 2'(round)), 2'd0, line, 6'd0, 2'd3, 1'b1);
        store = store_op(members[target], 2'd0, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b0);
        if (d > 0) begin
          ops[store].after = miss;
          ops[store].gap = d;
          push_op(miss);
          push_op(store);
        end else begin
          ops[miss].after = store;
          ops[miss].gap = -d;
          push_op(store);
          push_op(miss);
        end
        wait_ops_done();
        settle();
        for (int j = 0; j < 4; j++)
          do_load(members[j], 2'd1, line, index);
        settle();
        round++;
      end
    strict_order = 1'b0;
  endtask

  function automatic int evictions_of(bit [37:0] line);
    int count;
    count = 0;
    foreach (evict_log[i])
      if (evict_log[i] == line)
        count++;
    return count;
  endfunction

  task automatic expect_counter(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s: counter %h reads %0d, expected %0d", what, address, value, expected));
  endtask

  // a load that must miss and bring the line back from L2, whose copy the model checks
  task automatic reload(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, string what);
    int index;
    // in the restart revision the load before can complete by a forwarded response ahead of its buffer's
    // wake-up, and the holds of that fill would then refuse a move with RETRY
    if (restart_revision)
      settle();
    do_load(ppn, color, line, index);
    if (ops[index].first_status != STATUS_WAIT)
      fail($sformatf("%s: line %h answered %0d after its eviction, expected WAIT", what, {ppn, line},
                     ops[index].first_status));
  endtask

  // a line made dirty in its only enabled way, by a store that hits it clean or by the store that fetches it
  task automatic dirty_line(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, int way, bit store_hit);
    int index;
    set_way_mask(4'b1111 & ~(4'b0001 << way));
    if (store_hit) begin
      do_load(ppn, color, line, index);
      do_store(ppn, color, line, index);
      if (ops[index].tries != 1 || ops[index].status != STATUS_DONE)
        fail($sformatf("store to the clean line %h did not hit", {ppn, line}));
    end else begin
      do_store(ppn, color, line, index);
    end
    settle();
  endtask

  // the dirty bit lives only in the tag macro, so a move must read it before the move read invalidates the tag,
  // and a paired victim, whose set the miss never read, needs a tag read of its own
  task automatic hazard_move_dirty();
    for (int k = 0; k < 4; k++) begin
      bit [31:0] moved;
      bit [31:0] other;
      bit [31:0] moves;
      bit [5:0]  line;
      bit [1:0]  status;
      int        index;
      string     what;
      line = 6'(36 + k);
      moved = page(1700 + 4 * k, 2'(k));
      other = page(1701 + 4 * k, 2'(k + 1));
      what = $sformatf("dirty line moved from way %0d", k);
      flush_and_compare();
      dirty_line(moved, 2'd1, line, k, k % 2 == 0);
      set_way_mask(4'b0000);
      read_register(REG_ALIAS_MOVES, moves);
      evict_log.delete();
      expect_no_misses = 1'b1;
      expect_no_evictions = 1'b1;
      do_load(moved, 2'd0, line, index);
      settle();
      expect_no_misses = 1'b0;
      expect_no_evictions = 1'b0;
      if (ops[index].first_status != STATUS_WAIT)
        fail($sformatf("%s: the load at color 0 answered %0d, expected WAIT on the move", what,
                       ops[index].first_status));
      expect_counter(REG_ALIAS_MOVES, moves + 1, what);
      probe(moved, 2'd0, line, status);
      if (status != STATUS_DONE)
        fail($sformatf("%s: no hit at its new color", what));

      // out by a miss into its way, or by a flush
      if (k < 2) begin
        set_way_mask(4'b1111 & ~(4'b0001 << k));
        probe(other, 2'd0, line, status);
        settle();
        set_way_mask(4'b0000);
      end else begin
        flush_and_compare();
      end
      if (evictions_of({moved, line}) != 1)
        fail($sformatf("%s: written back %0d times, expected once", what, evictions_of({moved, line})));
      reload(moved, 2'd0, line, what);
      reload(moved, 2'd2, line, what);
      settle();
    end

    for (int k = 0; k < 4; k++) begin
      bit [31:0] victim;
      bit [31:0] newer;
      bit [31:0] paired;
      bit [5:0]  line;
      bit [1:0]  color;
      int        index;
      string     what;
      line = 6'(40 + k);
      color = 2'(k + 1);
      victim = page(1720 + 2 * k, 2'(k));
      newer = page(1721 + 2 * k, 2'(k));
      what = $sformatf("dirty paired victim in way %0d", k);
      flush_and_compare();
      dirty_line(victim, color, line, k, k % 2 == 1);
      read_register(REG_PAIRED_EVICTS, paired);
      evict_log.delete();
      do_load(newer, 2'(color + 2), line, index);
      settle();
      expect_counter(REG_PAIRED_EVICTS, paired + 1, what);
      if (evict_log.size() != 1 || evict_log[0] != {victim, line})
        fail($sformatf("%s: %0d evictions (first %h), expected line %h", what, evict_log.size(),
                       evict_log.size() > 0 ? evict_log[0] : 38'd0, {victim, line}));
      set_way_mask(4'b0000);
      reload(victim, color, line, what);
      settle();
    end
  endtask

  // an alias move into way k waits while a pending fill holds that way, then takes the filled line as its victim.
  // The fill is for a store, so its line is written dirty and its eviction shows. The store is not issued again,
  // because it would race the move for the one enabled way.
  task automatic hazard_move_held();
    for (int k = 0; k < 4; k++) begin
      bit [31:0] moved;
      bit [31:0] pending;
      bit [31:0] moves;
      bit [5:0]  line;
      bit [1:0]  status;
      int        fill_op;
      int        move_op;
      string     what;
      line = 6'(44 + k);
      moved = page(1740 + 2 * k, 2'(k));
      pending = page(1741 + 2 * k, 2'(k + 1));
      what = $sformatf("alias move into way %0d held by a fill", k);
      flush_and_compare();
      dirty_line(moved, 2'd1, line, k, 1'b0);
      read_register(REG_ALIAS_MOVES, moves);
      evict_log.delete();
      park_fills();
      fill_op = store_op(pending, 2'd0, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b0);
      push_op(fill_op);
      wait_fill_job({pending, line});
      move_op = load_op(moved, 2'd0, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
      push_op(move_op);
      tick(60);
      if (ops[move_op].first_accept_cycle < 0 || ops[move_op].first_status != STATUS_RETRY
          || ops[move_op].state == OP_WAITING || ops[move_op].state == OP_COMPLETE)
        fail($sformatf("%s: the move was answered %0d while the fill was pending, expected RETRY", what,
                       ops[move_op].first_status));
      expect_counter(REG_ALIAS_MOVES, moves, what);
      release_all_fills();
      wait_ops_done();
      settle();
      expect_counter(REG_ALIAS_MOVES, moves + 1, what);
      if (evict_log.size() != 1 || evict_log[0] != {pending, line})
        fail($sformatf("%s: %0d evictions (first %h), expected the filled line %h", what, evict_log.size(),
                       evict_log.size() > 0 ? evict_log[0] : 38'd0, {pending, line}));

      // moved line at both colors, filled line from L2, both after a flush
      probe(moved, 2'd0, line, status);
      if (status != STATUS_DONE)
        fail($sformatf("%s: no hit at its new color", what));
      probe(moved, 2'd1, line, status);
      settle();
      expect_counter(REG_ALIAS_MOVES, moves + 2, what);
      reload(pending, 2'd0, line, what);
      settle();
      set_way_mask(4'b0000);
      flush_and_compare();
      reload(moved, 2'd0, line, what);
      reload(moved, 2'd1, line, what);
      reload(pending, 2'd2, line, what);
      settle();
    end
  endtask

  // a store to a clean line X, then one cycle later a miss that must evict X whatever the pseudo-LRU bits say,
  // because the new line takes X's reverse-index entry (one eviction) and every other way costs two. The miss
  // reads its tags before the store writes the dirty bit.
  task automatic hazard_store_then_miss();
    for (int round = 0; round < 8; round++) begin
      bit [31:0] stored;
      bit [31:0] missed;
      bit [31:0] others [4];
      bit [31:0] paired [4];
      bit [1:0]  physical;
      bit [1:0]  color;
      bit [1:0]  color_paired;
      bit [5:0]  line;
      int        way;
      int        store_bank;
      int        miss_bank;
      int        store;
      int        miss;
      int        index;
      string     what;
      way = round % 4;
      physical = 2'(round / 2);
      color = 2'(round + 1);
      color_paired = 2'(round + 2);
      line = 6'(50 + round);
      store_bank = round % 4;
      miss_bank = round < 4 ? (store_bank + 1) % 4 : store_bank;
      stored = page(1760 + 16 * round, physical);
      missed = page(1761 + 16 * round, physical);
      what = $sformatf("store to a clean line in way %0d one cycle ahead of the miss that evicts it", way);
      flush_and_compare();

      // X and the new line share a reverse-index set whose other entries hold lines of another color. Ways are
      // enabled one by one, so that each line goes to the one empty way.
      for (int j = 0; j < 4; j++) begin
        set_way_mask(4'b1110 << j);
        if (j == way) begin
          do_load(stored, color, line, index);
        end else begin
          paired[j] = page(1762 + 16 * round + j, physical);
          others[j] = page(1766 + 16 * round + j, 2'(physical + 1 + j % 3));
          do_load(paired[j], color_paired, line, index);
          do_load(others[j], color, line, index);
        end
      end
      set_way_mask(4'b0000);

      // pseudo-LRU away from X, which is used last
      for (int j = 0; j < 4; j++)
        if (j != way)
          do_load(others[j], color, line, index);
      do_load(stored, color, line, index);
      settle();

      evict_log.delete();
      strict_order = 1'b1;
      store = store_op(stored, color, line, aligned_offset(2'd3, 6'(16 * store_bank), 6'(16 * store_bank + 15)), 2'd3,
                       1'b0);
      miss = load_op(missed, color, line, aligned_offset(2'd3, 6'(16 * miss_bank), 6'(16 * miss_bank + 15)), 2'd3,
                     1'b1);
      ops[miss].after = store;
      ops[miss].gap = 1;
      push_op(store);
      push_op(miss);
      wait_ops_done();
      settle();
      strict_order = 1'b0;
      if (ops[store].status != STATUS_DONE)
        fail($sformatf("%s: the store answered %0d, expected a hit", what, ops[store].status));
      if (ops[miss].first_accept_cycle != ops[store].first_accept_cycle + 1)
        fail($sformatf("%s: the miss was accepted at cycle %0d, the store at %0d", what, ops[miss].first_accept_cycle,
                       ops[store].first_accept_cycle));
      if (ops[miss].first_status != STATUS_WAIT)
        fail($sformatf("%s: the miss answered %0d at once, expected WAIT", what, ops[miss].first_status));
      if (evict_log.size() != 1 || evict_log[0] != {stored, line})
        fail($sformatf("%s: %0d evictions (first %h), expected the stored line %h", what, evict_log.size(),
                       evict_log.size() > 0 ? evict_log[0] : 38'd0, {stored, line}));
      reload(stored, color, line, what);
      settle();
    end
  endtask

  // a store to bank 0 one cycle ahead of a load of bank 0 delays the load by its merge, and a load of bank 1
  // accepted next waits behind it. lsu_req_ready is low at the second edge after the delayed load only, and a
  // load offered through that cycle is taken at the edge after it. The last round has no load behind.
  task automatic bank_conflict_stall();
    bit [31:0] pages [4];
    string     names [4];
    int        index;
    names = '{"the store", "the delayed load", "the load behind it", "the load offered through the stall"};
    for (int k = 0; k < 4; k++) begin
      pages[k] = page(3100 + k, 2'(k));
      do_store(pages[k], 2'(k), 6'(24 + k), index);
    end
    settle();
    strict_order = 1'b1;
    for (int round = 0; round < 3; round++) begin
      bit     behind;
      bit     ready_at [longint];
      int     requests [4];
      int     latency;
      string  low;
      longint start;
      longint t;
      string  what;
      behind = round < 2;
      what = $sformatf("bank conflict, round %0d", round);
      requests[0] = store_op(pages[0], 2'd0, 6'd24, aligned_offset(2'd3, 6'd0, 6'd15), 2'd3, 1'b1);
      if (round == 0)
        requests[1] = load_op(pages[0], 2'd0, 6'd24, ops[requests[0]].vaddr[5:0], 2'd3, 1'b1);
      else
        requests[1] = load_op(pages[1], 2'd1, 6'd25, aligned_offset(2'd3, 6'd0, 6'd15), 2'd3, 1'b1);
      requests[2] = behind ? load_op(pages[2], 2'd2, 6'd26, aligned_offset(2'd3, 6'd16, 6'd31), 2'd3, 1'b1) : -1;
      requests[3] = load_op(pages[3], 2'd3, 6'd27, aligned_offset(2'd3, 6'd32, 6'd47), 2'd3, 1'b1);
      ops[requests[1]].after = requests[0];
      ops[requests[1]].gap = 1;
      if (behind) begin
        ops[requests[2]].after = requests[1];
        ops[requests[2]].gap = 1;
        ops[requests[3]].after = requests[2];
        ops[requests[3]].gap = 1;
      end else begin
        ops[requests[3]].after = requests[1];
        ops[requests[3]].gap = 2;
      end
      foreach (requests[i])
        if (requests[i] >= 0)
          push_op(requests[i]);

      // ready as the next edge samples it
      start = cycle;
      while (ops[requests[3]].response_cycle < 0 || cycle < ops[requests[3]].first_accept_cycle + 8) begin
        ready_at[cycle + 1] = lsu_req_ready === 1'b1;
        tick();
        if (cycle - start > 200) begin
          fail($sformatf("%s: the loads were never answered", what));
          break;
        end
      end
      wait_ops_done();
      settle();

      t = ops[requests[1]].first_accept_cycle;
      if (t != ops[requests[0]].first_accept_cycle + 1 || (behind && ops[requests[2]].first_accept_cycle != t + 1)) begin
        fail($sformatf("%s: the store, the delayed load and the load behind it were not accepted back to back", what));
        continue;
      end
      low = "";
      for (longint e = t + 1; e <= t + 6; e++)
        if (ready_at.exists(e) && !ready_at[e])
          low = {low, low == "" ? "" : ", ", $sformatf("t + %0d", e - t)};
      if (low != "t + 2")
        fail($sformatf("%s: lsu_req_ready low at edges %s, expected at t + 2 only (t the edge of the delayed load)",
                       what, low == "" ? "none" : low));
      if (ops[requests[3]].first_accept_cycle != t + 3)
        fail($sformatf("%s: the load offered through the stall was accepted at edge t + %0d, expected t + 3", what,
                       ops[requests[3]].first_accept_cycle - t));
      foreach (requests[i]) begin
        if (requests[i] < 0)
          continue;
        latency = int'(ops[requests[i]].response_cycle - ops[requests[i]].accept_cycle) + 1;
        if (ops[requests[i]].status != STATUS_DONE || ops[requests[i]].tries != 1)
          fail($sformatf("%s: %s answered %0d after %0d tries, expected a hit", what, names[i],
                         ops[requests[i]].status, ops[requests[i]].tries));
        else if (latency != (i == 1 || i == 2 ? 6 : 5))
          fail($sformatf("%s: %s answered %0d cycles after its request, expected %0d", what, names[i], latency,
                         i == 1 || i == 2 ? 6 : 5));
      end
    end
    strict_order = 1'b0;
  endtask

  task automatic test_hazards();
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    hazard_fill_wakeup();
    hazard_move_store();
    hazard_move_victim();
    hazard_victim_miss();
    hazard_evict_store();
    fill_ready_min = 2;
    fill_ready_max = 6;
    hazard_move_dirty();
    hazard_move_held();
    hazard_store_then_miss();
    bank_conflict_stall();
  endtask

  // line buffers and the victim order

  task automatic set_way_mask(bit [3:0] mask);
    expect_write(REG_WAY_DISABLE, {28'd0, mask}, 4'hf, OKAY);
    expect_read(REG_WAY_DISABLE, {28'd0, mask}, OKAY);
  endtask

  // L2 keeps new misses until the test releases them
  task automatic park_fills();
    fill_ready_min = 1000000;
    fill_ready_max = 1000000;
  endtask

  task automatic wait_fill_job(bit [37:0] line);
    longint start;
    bit     found;
    start = cycle;
    found = 1'b0;
    while (!found) begin
      foreach (fill_jobs[i])
        if (fill_jobs[i].line == line)
          found = 1'b1;
      if (fill_active && fill_current.line == line)
        found = 1'b1;
      if (!found) begin
        tick();
        if (cycle - start > 2000) begin
          fail($sformatf("no miss request for line %h", line));
          return;
        end
      end
    end
  endtask

  task automatic release_fill(bit [37:0] line);
    wait_fill_job(line);
    foreach (fill_jobs[i])
      if (fill_jobs[i].line == line)
        fill_jobs[i].ready_cycle = cycle;
  endtask

  task automatic release_all_fills();
    foreach (fill_jobs[i])
      fill_jobs[i].ready_cycle = cycle;
    fill_ready_min = 2;
    fill_ready_max = 6;
  endtask

  task automatic wait_response(int index);
    longint start;
    start = cycle;
    while (ops[index].response_cycle < 0) begin
      tick();
      if (cycle - start > 2000) begin
        fail($sformatf("request at va %h never answered", ops[index].vaddr));
        return;
      end
    end
  endtask

  // tree pseudo-LRU of one set: the root names the pair used last, each pair the way used last in it
  function automatic int plru_victim(bit [2:0] bits);
    if (bits[0])
      return bits[2] ? 3 : 2;
    return bits[1] ? 1 : 0;
  endfunction

  function automatic bit [2:0] plru_touch(bit [2:0] bits, int way);
    if (way < 2) begin
      bits[0] = 1'b1;
      bits[1] = way == 0;
    end else begin
      bits[0] = 1'b0;
      bits[2] = way == 2;
    end
    return bits;
  endfunction

  // four lines placed in ways 0 to 3 by the way-disable mask, then hits and misses in one set; each miss is a
  // store that is not issued again, so only its fill updates the pseudo-LRU bits, and every line of the set is
  // dirty, so each victim shows on the eviction channel
  task automatic victim_order();
    bit [31:0] held [4];
    bit [2:0]  bits;
    bit [5:0]  line;
    bit [1:0]  color;
    int        index;
    int        next_page;
    int        steps [$];
    line = 6'd20;
    color = 2'd1;
    bits = 3'b000;
    next_page = 1200;
    for (int way = 0; way < 4; way++) begin
      set_way_mask(4'b1110 << way);
      held[way] = page(next_page++, color);
      do_store(held[way], color, line, index);
      bits = plru_touch(bits, way);
    end
    settle();

    // 0 is a miss, 1 to 4 a hit on way 0 to 3; the first three steps need the fill's own update
    steps = '{0, 4, 0};
    for (int s = 0; s < 24; s++)
      steps.push_back(chance(50) ? 0 : random_range(1, 4));
    foreach (steps[s]) begin
      if (steps[s] == 0) begin
        int        victim;
        bit [37:0] expected;
        evict_log.delete();
        victim = plru_victim(bits);
        expected = {held[victim], line};
        held[victim] = page(next_page++, color);
        index = store_op(held[victim], color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b0);
        run_op(index);
        settle();
        if (ops[index].status != STATUS_WAIT)
          fail($sformatf("miss %0d of the victim-order set answered %0d", s, ops[index].status));
        if (evict_log.size() != 1 || evict_log[0] != expected)
          fail($sformatf("miss %0d of the victim-order set evicted %0d lines (first %h), expected line %h of way %0d",
                         s, evict_log.size(), evict_log.size() > 0 ? evict_log[0] : 38'd0, expected, victim));
        bits = plru_touch(bits, victim);
      end else begin
        int way;
        way = steps[s] - 1;
        expect_no_misses = 1'b1;
        do_load(held[way], color, line, index);
        expect_no_misses = 1'b0;
        if (ops[index].tries != 1 || ops[index].status != STATUS_DONE)
          fail($sformatf("way %0d of the victim-order set missed at step %0d", way, s));
        bits = plru_touch(bits, way);
      end
    end
    settle();
  endtask

  // one parked miss in every fill buffer, each placed by the buffer id of its miss request
  int        parked_op [8];
  bit [37:0] parked_line [8];

  function automatic int fill_job_buffer(bit [37:0] line);
    foreach (fill_jobs[i])
      if (fill_jobs[i].line == line)
        return int'(fill_jobs[i].buffer);
    if (fill_active && fill_current.line == line)
      return int'(fill_current.buffer);
    return -1;
  endfunction

  task automatic park_every_buffer(int first_page, bit [5:0] first_line, bit store, string what);
    park_fills();
    foreach (parked_op[b])
      parked_op[b] = -1;
    for (int g = 0; g < model.line_buffers; g++) begin
      bit [31:0] ppn;
      bit [5:0]  line;
      int        index;
      int        buffer;
      ppn = page(first_page + g, 2'(g));
      line = first_line + 6'(g);
      if (store)
        index = store_op(ppn, 2'(g), line, 6'd0, 2'd3, 1'b1);
      else
        index = load_op(ppn, 2'(g), line, 6'd0, 2'd3, 1'b1);
      push_op(index);
      wait_fill_job({ppn, line});
      buffer = fill_job_buffer({ppn, line});
      if (buffer < 0 || buffer >= model.line_buffers || parked_op[buffer] >= 0)
        fail($sformatf("%s: the miss request for line %h named fill buffer %0d, which is taken or absent", what,
                       {ppn, line}, buffer));
      else begin
        parked_op[buffer] = index;
        parked_line[buffer] = {ppn, line};
      end
    end
  endtask

  // the parked miss of one buffer completes and the buffer is woken, so the next miss can take only that one
  task automatic free_parked_buffer(int buffer);
    longint start;
    if (parked_op[buffer] < 0)
      return;
    release_fill(parked_line[buffer]);
    wait_op(parked_op[buffer]);
    start = cycle;
    while (model.fill_state[buffer] != FILL_FREE && cycle - start < 2000)
      tick();
    parked_op[buffer] = -1;
  endtask

  task automatic release_parked();
    foreach (parked_op[b])
      if (parked_op[b] >= 0) begin
        release_fill(parked_line[b]);
        wait_op(parked_op[b]);
        parked_op[b] = -1;
      end
  endtask

  // a pending fill holds its way for the paired choice of a miss from another color of the same physical set;
  // one way is enabled, and every color, way and fill buffer is tried for the pending fill, whose line must
  // keep its reverse-index entry so that a third color finds the stored data. The pending fill is placed in a
  // buffer by leaving only that one free.
  task automatic paired_hold();
    int round;
    round = 0;
    for (int way = 0; way < 4; way++) begin
      set_way_mask(4'b1111 & ~(4'b0001 << way));
      for (int color = 0; color < 4; color++)
        for (int buffer = 0; buffer < model.line_buffers; buffer++) begin
          bit [31:0] filled;
          bit [31:0] other;
          bit [1:0]  physical;
          bit [1:0]  color_other;
          bit [1:0]  color_probe;
          bit [5:0]  line;
          int        fill_op;
          int        other_op;
          int        index;
          string     what;
          physical = 2'(color + 2);
          color_other = 2'(color + 1);
          color_probe = 2'(color + 3);
          line = 6'((21 + round) % 64);
          filled = page(1300 + 2 * round, physical);
          other = page(1301 + 2 * round, physical);
          what = $sformatf("paired hold of fill buffer %0d", buffer);
          park_every_buffer(4000 + 8 * round, line + 6'd16, 1'b1, what);
          free_parked_buffer(buffer);
          fill_op = store_op(filled, 2'(color), line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
          push_op(fill_op);
          wait_fill_job({filled, line});
          if (fill_job_buffer({filled, line}) != buffer)
            fail($sformatf("%s: the miss request named fill buffer %0d, the only one free", what,
                           fill_job_buffer({filled, line})));
          release_parked();
          tick(8);
          other_op = load_op(other, color_other, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
          push_op(other_op);
          tick(30);
          release_all_fills();
          wait_ops_done();
          settle();
          do_load(filled, color_probe, line, index);
          do_load(other, color_other, line, index);
          settle();
          round++;
        end
    end
    set_way_mask(4'b0000);
  endtask

  // a miss to a line whose eviction L2 holds back waits on the victim buffer
  task automatic victim_waits();
    bit [31:0] members [3];
    int        loads [3];
    int        index;
    set_way_mask(4'b1110);
    for (int count = 1; count <= 3; count++) begin
      for (int k = 0; k < count; k++) begin
        members[k] = page(1400 + 4 * count + k, 2'd2);
        do_store(members[k], 2'd2, 6'(44 + k), index);
      end
      settle();
      evict_ready_pct = 0;
      for (int k = 0; k < count; k++) begin
        loads[k] = load_op(page(1420 + 4 * count + k, 2'd2), 2'd2, 6'(44 + k), 6'd0, 2'd3, 1'b1);
        push_op(loads[k]);
        wait_response(loads[k]);
      end
      tick(20);
      for (int k = count - 1; k >= 0; k--) begin
        index = load_op(members[k], 2'd2, 6'(44 + k), 6'd8, 2'd3, 1'b0);
        run_op(index);
        if (ops[index].status != STATUS_WAIT || ops[index].buffer < 8 || ops[index].buffer >= 8 + model.line_buffers)
          fail($sformatf("a miss to line %h, held back on the eviction channel, answered %0d on buffer %0d",
                         {members[k], 6'(44 + k)}, ops[index].status, ops[index].buffer));
      end
      evict_ready_pct = 100;
      wait_ops_done();
      settle();
      for (int k = 0; k < count; k++)
        do_load(members[k], 2'd2, 6'(44 + k), index);
      settle();
    end
    set_way_mask(4'b0000);
  endtask

  // a store to a clean line in every cycle around the miss that must evict it, with one way enabled
  task automatic evict_store_race();
    set_way_mask(4'b1101);
    strict_order = 1'b1;
    fill_ready_min = 3;
    fill_ready_max = 3;
    for (int d = -3; d <= 8; d++) begin
      bit [31:0] member;
      bit [5:0]  line;
      int        miss;
      int        store;
      int        index;
      if (d == 0)
        continue;
      member = page(1500 + d, 2'd3);
      line = 6'(52 + (d + 3) % 8);
      do_load(member, 2'd3, line, index);
      settle();
      miss = load_op(page(1520 + d, 2'd3), 2'd3, line, 6'd0, 2'd3, 1'b1);
      store = store_op(member, 2'd3, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b0);
      if (d > 0) begin
        ops[store].after = miss;
        ops[store].gap = d;
        push_op(miss);
        push_op(store);
      end else begin
        ops[miss].after = store;
        ops[miss].gap = -d;
        push_op(store);
        push_op(miss);
      end
      wait_ops_done();
      settle();
      do_load(member, 2'd3, line, index);
      settle();
    end
    strict_order = 1'b0;
    fill_ready_min = 2;
    fill_ready_max = 6;
    set_way_mask(4'b0000);
  endtask

  // a second miss to a line in a fill buffer waits on that buffer, whichever buffer holds it. The line address is
  // mostly zeros and then its complement, so that every bit of it is seen at both values in each buffer, and while
  // every fill buffer is taken each line one bit away from it must be refused. The target is placed in a buffer
  // by leaving only that one free.
  task automatic fill_buffer_match();
    int round;
    round = 0;
    for (int buffer = 0; buffer < model.line_buffers; buffer++)
      for (int ones = 0; ones < 2; ones++) begin
        bit [31:0] target;
        bit [5:0]  line;
        bit [1:0]  color;
        bit [37:0] address;
        int        first;
        int        second;
        int        index;
        string     what;
        color = 2'(round + 2);
        address = {24'h00_0000, 6'(buffer), 2'(buffer), 6'(9 + 5 * buffer)};
        if (ones)
          address = ~address;
        target = address[37:6];
        line = address[5:0];
        what = $sformatf("match of fill buffer %0d", buffer);
        park_every_buffer(1600 + 8 * round, 6'd48, 1'b0, what);
        free_parked_buffer(buffer);
        first = load_op(target, color, line, aligned_offset(2'd3, 6'd0, 6'd31), 2'd3, 1'b1);
        push_op(first);
        wait_fill_job(address);
        wait_response(first);
        if (fill_job_buffer(address) != buffer)
          fail($sformatf("%s: the miss request for line %h named fill buffer %0d, the only one free", what, address,
                         fill_job_buffer(address)));
        if (ops[first].status != STATUS_WAIT || ops[first].buffer != buffer) begin
          fail($sformatf("miss to line %h answered %0d on buffer %0d, expected WAIT on fill buffer %0d, the only one free",
                         address, ops[first].status, ops[first].buffer, buffer));
        end else begin
          // from the target's own color and from another one
          for (int shift = 0; shift < 2; shift++) begin
            second = load_op(target, 2'(color + shift), line, aligned_offset(2'd2, 6'd32, 6'd63), 2'd2, 1'b0);
            run_op(second);
            if (ops[second].status != STATUS_WAIT || ops[second].buffer != ops[first].buffer)
              fail($sformatf("second miss to line %h answered %0d on buffer %0d, expected WAIT on fill buffer %0d",
                             address, ops[second].status, ops[second].buffer, ops[first].buffer));
          end
          for (int bit_index = 0; bit_index < 38; bit_index++) begin
            bit [37:0] neighbour;
            neighbour = address ^ (38'd1 << bit_index);
            index = load_op(neighbour[37:6], color, neighbour[5:0], 6'd0, 2'd3, 1'b0);
            run_op(index);
            if (ops[index].status != STATUS_RETRY)
              fail($sformatf("miss to line %h, one bit from line %h in fill buffer %0d, answered %0d on buffer %0d with every fill buffer taken, expected RETRY",
                             neighbour, address, ops[first].buffer, ops[index].status, ops[index].buffer));
          end
        end
        release_all_fills();
        wait_ops_done();
        settle();
        round++;
      end
  endtask

  // two misses to one set from different physical sets in consecutive cycles, with each way enabled alone: the
  // second is decided before the first one's fill buffer is registered, and must still find the way held
  task automatic held_way_pairs();
    int round;
    round = 0;
    flush_and_compare();
    strict_order = 1'b1;
    for (int way = 0; way < 4; way++) begin
      set_way_mask(4'b1111 & ~(4'b0001 << way));
      for (int order = 0; order < 2; order++) begin
        bit [31:0] first_page;
        bit [31:0] second_page;
        bit [5:0]  line;
        bit [1:0]  color;
        int        first;
        int        second;
        int        index;
        color = 2'(way + order);
        line = 6'(30 + round);
        first_page = page(1700 + 2 * round, 2'(color + 1));
        second_page = page(1701 + 2 * round, 2'(color + 2));
        if (order == 0) begin
          first = store_op(first_page, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
          second = load_op(second_page, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
        end else begin
          first = load_op(first_page, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
          second = store_op(second_page, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
        end
        ops[second].after = first;
        ops[second].gap = 1;
        push_op(first);
        push_op(second);
        wait_response(second);
        if (ops[second].first_accept_cycle != ops[first].first_accept_cycle + 1)
          fail($sformatf("held way %0d: second miss accepted %0d cycles after the first, expected 1", way,
                         ops[second].first_accept_cycle - ops[first].first_accept_cycle));
        if (ops[first].first_status != STATUS_WAIT)
          fail($sformatf("held way %0d: first miss to line %h answered %0d, expected WAIT", way,
                         {first_page, line}, ops[first].first_status));
        if (ops[second].first_status != STATUS_RETRY)
          fail($sformatf("held way %0d: second miss to line %h answered %0d while the first miss's fill holds the only enabled way, expected RETRY",
                         way, {second_page, line}, ops[second].first_status));
        wait_ops_done();
        settle();
        do_load(first_page, color, line, index);
        do_load(second_page, color, line, index);
        settle();
        round++;
      end
    end
    strict_order = 1'b0;
    set_way_mask(4'b0000);
  endtask

  // a miss placed in one fill buffer by leaving only that one free, and kept there until released
  task automatic park_in_buffer(int index, int buffer, string what);
    bit [37:0] line;
    line = line_of(ops[index].ppn, ops[index].vaddr);
    free_parked_buffer(buffer);
    push_op(index);
    wait_fill_job(line);
    if (fill_job_buffer(line) != buffer)
      fail($sformatf("%s: the miss request for line %h named fill buffer %0d, the only one free", what, line,
                     fill_job_buffer(line)));
    parked_op[buffer] = index;
    parked_line[buffer] = line;
  endtask

  // A miss whose only usable way would take, as its paired victim, the location of a pending fill of color 3 in
  // way 1, which sits in the second-to-last fill buffer. Way 0 of the miss's set is held by a second pending fill,
  // either in the last buffer or in buffer 0 while the last buffer is free again after a fill into way 0. The miss
  // must be refused until the first fill is written, and the filled line must keep its reverse-index entry, so
  // that a load from another color moves it instead of fetching the stale copy from L2. Both orders of the two
  // allocations are tried.
  task automatic held_paired_location();
    int held;
    int spare;
    held = model.line_buffers - 2;
    spare = model.line_buffers - 1;
    for (int round = 0; round < 4; round++) begin
      bit [31:0] occupant;
      bit [31:0] partner;
      bit [31:0] pending;
      bit [31:0] missed;
      bit [31:0] blocker;
      bit [31:0] neighbour;
      bit [31:0] spare_fill;
      bit [31:0] paired_count;
      bit [31:0] moves;
      bit [1:0]  shared;
      bit [1:0]  color;
      bit [1:0]  color_other;
      bit [5:0]  line;
      bit        spare_blocks;
      bit        held_first;
      int        blocker_buffer;
      int        pending_op;
      int        blocker_op;
      int        spare_op;
      int        miss_op;
      int        misses_before;
      int        index;
      string     first;
      string     what;
      spare_blocks = round < 2 || model.line_buffers < 3;
      held_first = round % 2 == 0;
      blocker_buffer = spare_blocks ? spare : 0;
      color = 2'(round % 3);
      color_other = 2'((round + 1) % 3);
      line = 6'(8 + 2 * round);
      shared = 2'(round);
      occupant = page(5000 + 8 * round, shared);
      partner = page(5001 + 8 * round, shared);
      pending = page(5002 + 8 * round, shared + 2'd1);
      missed = page(5003 + 8 * round, shared + 2'd1);
      blocker = page(5004 + 8 * round, shared + 2'd2);
      neighbour = page(5005 + 8 * round, shared);
      spare_fill = page(5006 + 8 * round, shared + 2'd3);
      first = "way 0";
      if (held_first)
        first = "the paired location";
      what = $sformatf("paired location held by fill buffer %0d, way 0 held by buffer %0d, %s allocated first", held,
                       blocker_buffer, first);
      flush_and_compare();

      // The partner and the neighbour go to way 1, the only one enabled. The occupant then takes way 0 of color 3,
      // because way 1 of its set would also evict the partner, whose reverse-index entry it would take.
      set_way_mask(4'b1101);
      do_load(partner, color, line, index);
      do_load(neighbour, color_other, line + 6'd1, index);
      set_way_mask(4'b1100);
      read_register(REG_PAIRED_EVICTS, paired_count);
      do_load(occupant, 2'd3, line, index);
      settle();
      expect_counter(REG_PAIRED_EVICTS, paired_count, what);

      // the pending store fills way 1 of color 3, the blocker way 0 of the miss's set
      park_every_buffer(5200 + 8 * round, line + 6'd16, 1'b1, what);
      pending_op = store_op(pending, 2'd3, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
      blocker_op = store_op(blocker, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
      if (held_first) begin
        park_in_buffer(pending_op, held, what);
        park_in_buffer(blocker_op, blocker_buffer, what);
      end else begin
        park_in_buffer(blocker_op, blocker_buffer, what);
        park_in_buffer(pending_op, held, what);
      end
      if (!spare_blocks) begin
        spare_op = store_op(spare_fill, color_other, line + 6'd1, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
        park_in_buffer(spare_op, spare, what);
        free_parked_buffer(spare);
      end
      for (int b = 0; b < model.line_buffers; b++)
        if (b != held && b != blocker_buffer)
          free_parked_buffer(b);

      // way 0 is held by the blocker, and way 1's reverse-index entry by the pending fill
      if (round % 2 == 0)
        miss_op = load_op(missed, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
      else
        miss_op = store_op(missed, color, line, aligned_offset(2'd3, 6'd0, 6'd63), 2'd3, 1'b1);
      push_op(miss_op);
      tick(40);
      if (ops[miss_op].first_accept_cycle < 0)
        fail($sformatf("%s: the miss to line %h was never accepted", what, {missed, line}));
      else if (ops[miss_op].wait_cycle >= 0 || ops[miss_op].state == OP_COMPLETE)
        fail($sformatf("%s: the miss to line %h was answered %0d while both enabled ways were held, expected RETRY",
                       what, {missed, line}, ops[miss_op].status));

      // the blocker is released first, so that the miss takes way 0 and the pending line stays in way 1
      free_parked_buffer(blocker_buffer);
      free_parked_buffer(held);
      release_all_fills();
      wait_ops_done();
      settle();

      misses_before = miss_log.size();
      read_register(REG_ALIAS_MOVES, moves);
      do_load(pending, color_other, line, index);
      settle();
      if (ops[index].first_status != STATUS_WAIT)
        fail($sformatf("%s: the pending line %h, loaded from color %0d, answered %0d, expected WAIT on its move",
                       what, {pending, line}, color_other, ops[index].first_status));
      expect_counter(REG_ALIAS_MOVES, moves + 1, what);
      for (int i = misses_before; i < miss_log.size(); i++)
        if (miss_log[i] == {pending, line})
          fail($sformatf("%s: line %h was fetched from L2 again, so its reverse-index entry was lost", what,
                         {pending, line}));
      do_load(missed, color, line, index);
      do_load(occupant, 2'd3, line, index);
      do_load(partner, color, line, index);
      settle();
    end
    set_way_mask(4'b0000);
    flush_and_compare();
  endtask

  task automatic test_buffers();
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 2;
    fill_ready_max = 6;
    victim_order();
    paired_hold();
    victim_waits();
    evict_store_race();
    fill_buffer_match();
    held_way_pairs();
    held_paired_location();
  endtask

  // early restart

  task automatic hold_until_wait(int index, string what);
    longint start;
    start = cycle;
    while (ops[index].state != OP_WAITING) begin
      tick();
      if (ops[index].state == OP_COMPLETE || cycle - start > 2000) begin
        fail($sformatf("%s: the load at va %h was never answered WAIT (status %0d)", what, ops[index].vaddr,
                       ops[index].status));
        return;
      end
    end
  endtask

  function automatic void expect_forward(int index, bit expected, string what);
    if (ops[index].forwarded != expected)
      fail($sformatf("%s: the load at va %h %s", what, ops[index].vaddr,
                     expected ? "got no forwarded response" : "got a forwarded response"));
  endfunction

  // two loads to one absent line, to different words in one half, one word in each half, or one word, both
  // waiting before the first beat: each gets its own forwarded response three cycles after the beat of its
  // word, and the second load, in the higher entry, one cycle later where both words share a beat
  task automatic forward_two_words();
    for (int round = 0; round < 12; round++) begin
      bit [31:0] ppn;
      bit [5:0]  line;
      bit [1:0]  color;
      bit [1:0]  size;
      bit        half;
      bit        split;
      int        variant;
      int        first;
      int        second;
      int        gaps [2];
      string     what;
      ppn = page(2000 + round, 2'(round));
      line = 6'(4 + round);
      color = 2'(round + 1);
      size = 2'(round);
      half = round % 2;
      variant = round / 2 % 3;
      split = variant == 1;
      what = $sformatf("two loads to one line, %s", variant == 0 ? "two words in one half"
                                                    : variant == 1 ? "one word in each half" : "one word");
      park_fills();
      first = load_op(ppn, color, line, aligned_offset(size, 6'(32 * half), 6'(32 * half + 15)), size, 1'b1);
      case (variant)
        0: second = load_op(ppn, color, line, aligned_offset(size, 6'(32 * half + 16), 6'(32 * half + 31)), size, 1'b1);
        1: second = load_op(ppn, color, line, aligned_offset(size, 6'(32 * !half), 6'(32 * !half + 31)), size, 1'b1);
        default: second = new_op(1'b0, ppn, ops[first].vaddr, size, !ops[first].sign, '0, 1'b1, 1'b0, 1'b1);
      endcase
      ops[second].after = first;
      ops[second].gap = 1;
      push_op(first);
      push_op(second);
      hold_until_wait(first, what);
      hold_until_wait(second, what);
      release_fill({ppn, line});
      wait_ops_done();
      settle();
      expect_forward(first, 1'b1, what);
      expect_forward(second, 1'b1, what);
      if (ops[first].tries != 1)
        fail($sformatf("%s: the first load was issued %0d times", what, ops[first].tries));
      gaps[0] = int'(ops[first].forward_cycle - ops[first].beat_cycle);
      gaps[1] = int'(ops[second].forward_cycle - ops[second].beat_cycle);
      if (ops[first].forwarded && ops[second].forwarded && (gaps[0] != 3 || gaps[1] != (split ? 3 : 4)))
        fail($sformatf("%s: forwarded %0d and %0d cycles after the beats of their words, expected 3 and %0d", what,
                       gaps[0], gaps[1], split ? 3 : 4));
      if (ops[first].forwarded && ops[second].forwarded && split
          && ops[second].beat_cycle != ops[first].beat_cycle + 1)
        fail($sformatf("%s: the word of the second load came %0d cycles after the first beat, expected in the second",
                       what, ops[second].beat_cycle - ops[first].beat_cycle));
    end
  endtask

  // a second load to the line in every cycle around its first beat, to a word of either half. With w the edge of
  // its WAIT response, it takes an entry when the first beat comes at w or later, or at w - 1 with the other
  // half, and otherwise is issued again after the wake-up.
  task automatic forward_late_wait();
    int reached [4];
    reached = '{0, 0, 0, 0};
    strict_order = 1'b1;
    for (int other = 0; other < 2; other++)
      for (int d = 1; d <= 13; d++) begin
        bit [31:0] ppn;
        bit [5:0]  line;
        bit        half;
        int        first;
        int        second;
        longint    decided;
        string     what;
        ppn = page(2100 + 16 * other + d, 2'(d));
        line = 6'(16 + d);
        half = d % 2;
        what = $sformatf("a second load to the %s half %0d cycles after the first", other ? "other" : "same", d);
        fill_ready_min = 4;
        fill_ready_max = 4;
        first = load_op(ppn, 2'd0, line, aligned_offset(2'd3, 6'(32 * half), 6'(32 * half + 31)), 2'd3, 1'b1);
        second = load_op(ppn, 2'd0, line, aligned_offset(2'd2, 6'(32 * (half ^ other)), 6'(32 * (half ^ other) + 31)),
                         2'd2, 1'b1);
        ops[second].after = first;
        ops[second].gap = d;
        push_op(first);
        push_op(second);
        wait_ops_done();
        settle();
        expect_forward(first, 1'b1, what);
        if (ops[second].wait_cycle < 0)
          continue;
        // a response seen at cycle c was registered at edge c - 1
        decided = ops[second].wait_cycle - 1;
        if (decided <= ops[first].beat_cycle) begin
          reached[0]++;
          expect_forward(second, 1'b1, $sformatf("%s, answered WAIT at or before the first beat", what));
        end else if (decided == ops[first].beat_cycle + 1) begin
          reached[1 + other]++;
          expect_forward(second, other, $sformatf("%s, answered WAIT one edge after the first beat", what));
        end else begin
          reached[3]++;
          expect_forward(second, 1'b0, $sformatf("%s, answered WAIT after the first beat", what));
        end
        if (!ops[second].forwarded && ops[second].tries < 2)
          fail($sformatf("%s: the load was neither forwarded nor issued again", what));
      end
    strict_order = 1'b0;
    $display("early restart, late wait: WAIT at or before the first beat %0d times, one edge after it %0d and %0d times (same half, other half), later %0d",
             reached[0], reached[1], reached[2], reached[3]);
    foreach (reached[i])
      if (reached[i] == 0)
        fail("the second loads did not reach every timing around the first beat");
  endtask

  // five loads waiting at once on every fill buffer: the first four take the entries and the fifth, which
  // waits on the first load's buffer, gets none even after an entry is freed; then four more take the
  // entries again
  task automatic forward_full_table();
    int        lines;
    int        loads [5];
    bit [31:0] ppns [4];
    bit [5:0]  line_index [4];
    string     what;
    lines = model.line_buffers < 4 ? model.line_buffers : 4;
    for (int round = 0; round < 2; round++) begin
      what = $sformatf("full pending-load table, round %0d", round);
      park_fills();
      for (int k = 0; k < lines; k++) begin
        ppns[k] = page(2200 + 8 * round + k, 2'(k));
        line_index[k] = 6'(24 + 4 * round + k);
      end
      for (int k = 0; k < 5; k++) begin
        loads[k] = load_op(ppns[k % lines], 2'(k % lines), line_index[k % lines],
                           aligned_offset(2'd3, 6'(16 * (k / lines)), 6'(16 * (k / lines) + 15)), 2'd3, 1'b1);
        push_op(loads[k]);
        hold_until_wait(loads[k], what);
      end

      // the buffer of a later load first, so that an entry is free before the fifth load's fill
      if (lines > 1) begin
        release_fill({ppns[1], line_index[1]});
        while (ops[loads[1]].state != OP_COMPLETE)
          tick();
      end
      release_all_fills();
      wait_ops_done();
      settle();
      for (int k = 0; k < 4; k++)
        expect_forward(loads[k], 1'b1, what);
      expect_forward(loads[4], 1'b0, $sformatf("%s, fifth load", what));
      if (ops[loads[4]].tries < 2 || ops[loads[4]].status != STATUS_DONE)
        fail($sformatf("%s: the fifth load was issued %0d times and answered %0d, expected DONE after its wake-up",
                       what, ops[loads[4]].tries, ops[loads[4]].status));
    end
  endtask

  // a store to the forwarded word, or to the other half of its line, in every cycle around the fill; the
  // word is read back afterwards
  task automatic forward_store();
    strict_order = 1'b1;
    for (int variant = 0; variant < 2; variant++)
      for (int d = 1; d <= 12; d++) begin
        bit [31:0] ppn;
        bit [5:0]  line;
        bit [5:0]  offset;
        bit [5:0]  stored;
        int        load;
        int        store;
        int        index;
        string     what;
        ppn = page(2300 + 16 * variant + d, 2'(d));
        line = 6'(32 + d);
        offset = aligned_offset(2'd3, 6'd0, 6'd63);
        stored = variant == 0 ? offset : offset ^ 6'd32;
        what = $sformatf("a store to %s %0d cycles after a load that misses", variant == 0 ? "its word" : "its line", d);
        fill_ready_min = 3;
        fill_ready_max = 3;
        load = load_op(ppn, 2'd1, line, offset, 2'd3, 1'b1);
        store = store_op(ppn, 2'd1, line, stored, 2'd3, 1'b1);
        ops[store].after = load;
        ops[store].gap = d;
        push_op(load);
        push_op(store);
        wait_ops_done();
        settle();
        expect_forward(load, 1'b1, what);
        index = load_op(ppn, 2'd1, line, offset, 2'd3, 1'b0);
        run_op(index);
        if (ops[index].status != STATUS_DONE)
          fail($sformatf("%s: the word read back answered %0d", what, ops[index].status));
        settle();
      end
    strict_order = 1'b0;
  endtask

  // loads waiting in every entry across a reset of one domain alone. rst_n abandons them, so no forwarded
  // response may follow before new fills come, and four loads after it take the entries again. axi_aresetn
  // leaves them to be forwarded.
  task automatic forward_resets();
    int lines;
    lines = model.line_buffers < 4 ? model.line_buffers : 4;
    for (int round = 0; round < 3; round++) begin
      int          loads [4];
      int          first;
      int          done;
      int unsigned forwards;
      string       what;
      what = round == 0 ? "entries full across rst_n" : round == 1 ? "entries taken again after rst_n"
                                                                   : "entries full across axi_aresetn";
      park_fills();
      for (int k = 0; k < 4; k++) begin
        loads[k] = load_op(page(2400 + 8 * round + k % lines, 2'(k % lines)), 2'(k % lines), 6'(40 + k % lines),
                           aligned_offset(2'd3, 6'(16 * (k / lines)), 6'(16 * (k / lines) + 15)), 2'd3, 1'b1);
        push_op(loads[k]);
        hold_until_wait(loads[k], what);
      end
      if (round == 0) begin
        done = sweeps_done;
        core_reset_request = 3;
        while (!core_reset_prev)
          tick();
        first = load_op(page(2430, 2'd2), 2'd2, 6'd50, 6'd0, 2'd3, 1'b1);
        ready_list.push_front(first);
        live_ops++;
        while (sweeps_done == done)
          tick();
        if (ops[first].first_accept_cycle != sweep_end)
          fail($sformatf("%s: the load offered through the sweep was accepted at cycle %0d, the sweep ended at %0d",
                         what, ops[first].first_accept_cycle, sweep_end));
        forwards = model.forwards;
        tick(60);
        if (model.forwards != forwards)
          fail($sformatf("%s: %0d forwarded responses before any fill after the reset", what,
                         model.forwards - forwards));
        release_all_fills();
        wait_ops_done();
        settle();
        continue;
      end
      if (round == 2) begin
        axi_reset_request = 2;
        while (!axi_reset_prev)
          tick();
        while (axi_reset_prev)
          tick();
        tick(10);
        foreach (loads[k])
          if (ops[loads[k]].state != OP_WAITING)
            fail($sformatf("%s: load %0d left its wait, state %0d", what, k, ops[loads[k]].state));
      end
      release_all_fills();
      wait_ops_done();
      settle();
      foreach (loads[k])
        expect_forward(loads[k], 1'b1, what);
    end
  endtask

  // a stream of hits while a fill arrives: responses in order keep their five cycles, and the forwarded
  // response takes a cycle that none of them needs
  task automatic forward_behind_hits();
    bit [31:0] resident_ppn [4];
    int        stream [$];
    int        waiting;
    int        previous;
    int        index;
    string     what;
    for (int k = 0; k < 4; k++) begin
      resident_ppn[k] = page(2500 + k, 2'(k));
      do_load(resident_ppn[k], 2'(k), 6'(56 + k), index);
    end
    settle();
    for (int round = 0; round < 6; round++) begin
      what = $sformatf("a forward behind a stream of hits, round %0d", round);
      park_fills();
      waiting = load_op(page(2510 + round, 2'd3), 2'd3, 6'(60 + round % 4), aligned_offset(2'd3, 6'd0, 6'd63), 2'd3,
                        1'b1);
      push_op(waiting);
      hold_until_wait(waiting, what);
      strict_order = 1'b1;
      stream.delete();
      previous = -1;
      for (int n = 0; n < 40; n++) begin
        index = load_op(resident_ppn[n % 4], 2'(n % 4), 6'(56 + n % 4), aligned_offset(2'd3, 6'd0, 6'd63), 2'd3,
                        1'b1);
        if (previous >= 0) begin
          ops[index].after = previous;
          ops[index].gap = 1;
        end
        stream.push_back(index);
        push_op(index);
        previous = index;
      end
      while (ops[stream[0]].first_accept_cycle < 0)
        tick();
      tick(2 * round);
      release_all_fills();
      wait_ops_done();
      settle();
      strict_order = 1'b0;
      expect_forward(waiting, 1'b1, what);
      foreach (stream[n])
        if (ops[stream[n]].status != STATUS_DONE || ops[stream[n]].tries != 1
            || ops[stream[n]].response_cycle - ops[stream[n]].accept_cycle + 1 != 5)
          fail($sformatf("%s: hit %0d answered %0d after %0d cycles, expected DONE after 5", what, n,
                         ops[stream[n]].status, ops[stream[n]].response_cycle - ops[stream[n]].accept_cycle + 1));
    end
  endtask

  function automatic string beat_place(longint beat, longint decided);
    if (beat <= decided - 2)
      return "w-2 or earlier";
    if (beat >= decided + 2)
      return "w+2 or later";
    if (beat == decided - 1)
      return "w-1";
    if (beat == decided + 1)
      return "w+1";
    return "w";
  endfunction

  // A store miss holds a fill buffer, and a load to its line is answered WAIT on it at edge w, with the first
  // beat, which carries the store's half, at w + k and the second g cycles after it. The load takes an entry
  // unless a beat came at w - 2 or earlier or its own half came at w - 1, and with nothing else to answer it is
  // then forwarded at b + 2, b being its own half's beat. Otherwise it is woken and issued again.
  task automatic forward_around_first_beat();
    int    reached [string];
    string needed [$];
    int    round;
    round = 0;
    strict_order = 1'b1;
    for (int other = 0; other < 2; other++)
      for (int k = -3; k <= 2; k++)
        for (int g = 0; g <= (other == 1 ? 4 : 0); g++) begin
          bit [31:0] ppn;
          bit [5:0]  line;
          bit [1:0]  color;
          bit [1:0]  size;
          bit        first_half;
          bit        own_half;
          bit        entry;
          int        store;
          int        load;
          longint    offer;
          longint    decided;
          longint    first_beat;
          longint    own_beat;
          string     what;
          if (g == 3)
            continue;
          ppn = page(2600 + round, 2'(round));
          line = 6'(round);
          color = 2'(round);
          size = 2'(round);
          first_half = round % 2 == 1;
          own_half = first_half ^ (other == 1);
          round++;
          park_fills();
          store = store_op(ppn, color, line, aligned_offset(2'd3, 6'(32 * first_half), 6'(32 * first_half + 31)),
                           2'd3, 1'b1);
          push_op(store);
          hold_until_wait(store, "a store that holds the fill buffer");
          wait_fill_job({ppn, line});
          tick(4);

          // the load is offered from edge offer, so it is answered at w = offer + 3 if nothing stalls it
          offer = cycle + 4;
          load = load_op(ppn, color, line, aligned_offset(size, 6'(32 * own_half), 6'(32 * own_half + 31)), size,
                         1'b1);
          ops[load].earliest = offer;
          push_op(load);
          fill_gap = g;
          foreach (fill_jobs[i])
            if (fill_jobs[i].line == {ppn, line})
              fill_jobs[i].ready_cycle = offer + 2 + k;
          wait_ops_done();
          settle();
          fill_gap = 0;
          fill_ready_min = 2;
          fill_ready_max = 6;

          // a response seen at cycle c was registered at edge c - 1
          if (ops[load].first_status != STATUS_WAIT || ops[load].wait_cycle < 0) begin
            fail($sformatf("a load to a line being filled answered %0d, expected WAIT", ops[load].first_status));
            continue;
          end
          decided = ops[load].wait_cycle - 1;
          first_beat = beat_at[{ppn, line, first_half}];
          own_beat = beat_at[{ppn, line, own_half}];
          if (other == 1)
            what = $sformatf("other half at %s, own half at %s", beat_place(first_beat, decided),
                             beat_place(own_beat, decided));
          else
            what = $sformatf("own half first at %s", beat_place(own_beat, decided));
          if (reached.exists(what))
            reached[what]++;
          else
            reached[what] = 1;
          entry = first_beat >= decided - 1 && own_beat >= decided;
          what = $sformatf("%s (w %0d, beats %0d and %0d)", what, decided, first_beat, own_beat);
          expect_forward(load, entry, what);
          if (ops[load].forwarded && ops[load].forward_cycle - 1 != own_beat + 2)
            fail($sformatf("%s: forwarded at edge b + %0d, expected b + 2", what, ops[load].forward_cycle - 1 - own_beat));
          if (!ops[load].forwarded && (ops[load].tries < 2 || ops[load].status != STATUS_DONE))
            fail($sformatf("%s: without a forwarded response the load was issued %0d times and answered %0d", what,
                           ops[load].tries, ops[load].status));
        end
    strict_order = 1'b0;

    needed = '{"other half at w-1, own half at w", "other half at w-1, own half at w+1",
               "other half at w-1, own half at w+2 or later", "other half at w, own half at w+1",
               "other half at w-2 or earlier, own half at w-1", "other half at w-2 or earlier, own half at w",
               "own half first at w-2 or earlier", "own half first at w-1", "own half first at w",
               "own half first at w+1", "own half first at w+2 or later"};
    foreach (needed[i])
      if (!reached.exists(needed[i]))
        fail($sformatf("around the first beat: no load met the case %s", needed[i]));
    foreach (reached[what])
      $display("early restart, around the first beat: %s, %0d times", what, reached[what]);
  endtask

  // A load miss evicts a dirty line whose eviction L2 holds, so that the load waits in an entry of fill buffer n
  // while a load of the dirty line waits on victim buffer 8 + n. L2 then takes the eviction in a different cycle
  // each round, so that the victim buffer's wake-up falls while the entry waits for its beat, at the edge of
  // its forwarded response, and later. That wake-up must neither drop nor delay the entry.
  task automatic victim_wake_beside_entry();
    int reached [3];
    reached = '{0, 0, 0};
    set_way_mask(4'b1110);
    for (int round = 0; round < 14; round++) begin
      bit [31:0] dirty;
      bit [31:0] fresh;
      bit [5:0]  line;
      bit [1:0]  color;
      bit        half;
      int        load;
      int        victim;
      int        index;
      int        buffer;
      longint    fill_start;
      longint    beat;
      longint    woken;
      string     what;
      what = $sformatf("a victim buffer woken beside an entry, round %0d", round);
      color = 2'(round);
      line = 6'(40 + round);
      half = round % 2 == 1;
      dirty = page(2700 + 2 * round, color);
      fresh = page(2701 + 2 * round, color);
      fill_ready_min = 2;
      fill_ready_max = 6;
      do_store(dirty, color, line, index);
      settle();

      park_fills();
      evict_release = cycle + 1000000;
      load = load_op(fresh, color, line, aligned_offset(2'd3, 6'(32 * half), 6'(32 * half + 31)), 2'd3, 1'b1);
      push_op(load);
      hold_until_wait(load, what);
      wait_fill_job({fresh, line});
      victim = load_op(dirty, color, line, 6'd0, 2'd3, 1'b0);
      push_op(victim);
      wait_response(victim);
      buffer = ops[load].buffer;
      wake_at[8 + buffer] = -1;
      if (ops[victim].status != STATUS_WAIT || int'(ops[victim].buffer) != 8 + buffer) begin
        fail($sformatf("%s: the load of the evicted line answered %0d on buffer %0d, expected WAIT on %0d", what,
                       ops[victim].status, ops[victim].buffer, 8 + buffer));
        evict_release = 0;
        release_all_fills();
        wait_ops_done();
        settle();
        continue;
      end

      // the first beat at fill_start + 1, and L2 ready for the eviction from a round's own cycle
      fill_start = cycle + 8;
      foreach (fill_jobs[i])
        if (fill_jobs[i].line == {fresh, line})
          fill_jobs[i].ready_cycle = fill_start;
      evict_release = fill_start - 7 + round;
      wait_ops_done();
      settle();
      evict_release = 0;

      beat = beat_at[{fresh, line, half}];
      woken = wake_at[8 + buffer];
      what = $sformatf("%s (beat at %0d, victim buffer %0d woken at edge %0d)", what, beat, 8 + buffer, woken - 1);
      expect_forward(load, 1'b1, what);
      if (ops[load].forwarded && ops[load].forward_cycle - 1 != beat + 2)
        fail($sformatf("%s: forwarded at edge b + %0d, expected b + 2", what, ops[load].forward_cycle - 1 - beat));
      if (woken < 0)
        fail($sformatf("%s: victim buffer %0d was never woken", what, 8 + buffer));
      else if (woken - 1 <= beat + 1)
        reached[0]++;
      else if (woken - 1 == beat + 2)
        reached[1]++;
      else
        reached[2]++;
    end
    set_way_mask(4'b0000);
    fill_ready_min = 2;
    fill_ready_max = 6;
    $display("early restart, victim wake-up beside an entry: while it waits %0d times, at its forwarded response %0d, later %0d",
             reached[0], reached[1], reached[2]);
    if (reached[0] == 0 || reached[1] == 0)
      fail("the wake-ups of the victim buffer did not reach both the waiting entry and the edge of its forwarded response");
  endtask

  task automatic test_forward();
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_start_pct = 100;
    for (int part = 0; part < 8; part++) begin
      int          errors;
      int unsigned forwards;
      longint      start;
      string       name;
      errors = model.errors;
      forwards = model.forwards;
      start = cycle;
      case (part)
        0: begin
          name = "two words";
          forward_two_words();
        end
        1: begin
          name = "late wait";
          forward_late_wait();
        end
        2: begin
          name = "full table";
          forward_full_table();
        end
        3: begin
          name = "store";
          forward_store();
        end
        4: begin
          name = "resets";
          forward_resets();
        end
        5: begin
          name = "behind hits";
          forward_behind_hits();
        end
        6: begin
          name = "around the first beat";
          forward_around_first_beat();
        end
        default: begin
          name = "victim wake-up beside an entry";
          victim_wake_beside_entry();
        end
      endcase
      $display("early restart, %s: %s, %0d errors, %0d forwarded, cycles %0d to %0d", name,
               model.errors == errors ? "PASS" : "FAIL", model.errors - errors, model.forwards - forwards, start,
               cycle);
    end
    fill_ready_min = 2;
    fill_ready_max = 6;
  endtask

  // directed cases from the protocol models, read from tests/cases

  localparam int STEP_LOAD  = 0;
  localparam int STEP_STORE = 1;
  localparam int STEP_FILL  = 2;
  localparam int STEP_EVICT = 3;

  typedef struct {
    int        kind;
    string     at;
    string     page;
    bit [13:0] vaddr;
    int        source_line;
  } case_step_t;

  string      case_path;
  bit         case_valid;
  bit [3:0]   case_ways;
  bit [31:0]  case_pages [string];
  int         case_latency;
  bit         case_hold_evict;
  case_step_t case_holds [$];
  case_step_t case_steps [$];
  string      case_sweep;
  int         case_first;
  int         case_last;

  function automatic void case_error(int source_line, string text);
    fail($sformatf("%s line %0d: %s", case_path, source_line, text));
    case_valid = 1'b0;
  endfunction

  // split by the scanner, which both simulators read alike
  function automatic void split_words(string text, ref string words [$]);
    string found [8];
    words.delete();
    foreach (found[i])
      found[i] = "";
    // one simulator returns -1 when the line ends before the format, so the count is not used
    void'($sscanf(text, "%s %s %s %s %s %s %s %s", found[0], found[1], found[2], found[3], found[4], found[5],
                  found[6], found[7]));
    for (int i = 0; i < 8 && found[i].len() > 0; i++) begin
      int mark;
      mark = -1;
      for (int k = found[i].len() - 1; k >= 0; k--)
        if (found[i][k] == "#")
          mark = k;
      if (mark == 0)
        return;
      if (mark > 0) begin
        words.push_back(found[i].substr(0, mark - 1));
        return;
      end
      words.push_back(found[i]);
    end
  endfunction

  function automatic bit parse_number(string text, output longint value);
    bit hex;
    int first;
    value = 0;
    hex = text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X");
    first = hex ? 2 : 0;
    if (text.len() <= first)
      return 1'b0;
    for (int i = first; i < text.len(); i++) begin
      byte c;
      int  digit;
      c = text[i];
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (hex && c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else if (hex && c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else
        return 1'b0;
      value = value * (hex ? 16 : 10) + digit;
    end
    return 1'b1;
  endfunction

  // a cycle is a sum of numbers and the sweep's name
  function automatic bit eval_cycle(string text, int sweep_value, output int value);
    int start;
    value = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == "+") begin
        bit     digits;
        bit     named;
        longint number;
        if (i == start)
          return 1'b0;
        digits = 1'b1;
        number = 0;
        for (int k = start; k < i; k++)
          if (text[k] >= "0" && text[k] <= "9")
            number = number * 10 + (text[k] - "0");
          else
            digits = 1'b0;
        named = case_sweep.len() == i - start;
        for (int k = start; k < i && named; k++)
          if (text[k] != case_sweep[k - start])
            named = 1'b0;
        if (named)
          value += sweep_value;
        else if (digits)
          value += int'(number);
        else
          return 1'b0;
        start = i + 1;
      end
    return 1'b1;
  endfunction

  function automatic bit parse_place(string words [$], int first, int source_line, ref case_step_t step);
    longint number;
    if (words.size() != first + 2) begin
      case_error(source_line, "expected a page name and a virtual address");
      return 1'b0;
    end
    if (!case_pages.exists(words[first])) begin
      case_error(source_line, $sformatf("page %s is not named", words[first]));
      return 1'b0;
    end
    if (!parse_number(words[first + 1], number) || number >= 64'h4000 || number % 8 != 0) begin
      case_error(source_line, $sformatf("bad virtual address %s", words[first + 1]));
      return 1'b0;
    end
    step.page = words[first];
    step.vaddr = 14'(number);
    return 1'b1;
  endfunction

  function automatic void read_case(string path);
    int    file;
    int    source_line;
    string text;
    case_path = path;
    case_valid = 1'b1;
    case_ways = 4'b1111;
    case_pages.delete();
    case_latency = 0;
    case_hold_evict = 1'b0;
    case_holds.delete();
    case_steps.delete();
    case_sweep = "";
    case_first = 0;
    case_last = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      case_error(0, "cannot be opened");
      return;
    end
    source_line = 0;
    while ($fgets(text, file) != 0) begin
      string      words [$];
      case_step_t step;
      longint     number;
      source_line++;
      split_words(text, words);
      if (words.size() == 0)
        continue;
      step.kind = -1;
      step.at = "0";
      step.page = "";
      step.vaddr = '0;
      step.source_line = source_line;
      if (words[0] == "ways" && words.size() == 2 && words[1].len() == 4) begin
        for (int i = 0; i < 4; i++)
          if (words[1][i] == "1")
            case_ways[3 - i] = 1'b1;
          else if (words[1][i] == "0")
            case_ways[3 - i] = 1'b0;
          else
            case_error(source_line, $sformatf("bad way mask %s", words[1]));
      end else if (words[0] == "page" && words.size() == 3) begin
        if (!parse_number(words[2], number) || number >= 64'h1_0000_0000)
          case_error(source_line, $sformatf("bad page number %s", words[2]));
        else
          case_pages[words[1]] = 32'(number);
      end else if (words[0] == "l2" && words.size() == 3 && words[1] == "latency") begin
        if (!parse_number(words[2], number) || number > 1000)
          case_error(source_line, $sformatf("bad latency %s", words[2]));
        else
          case_latency = int'(number);
      end else if (words[0] == "l2" && words.size() == 3 && words[1] == "hold" && words[2] == "evict") begin
        case_hold_evict = 1'b1;
      end else if (words[0] == "l2" && words.size() >= 3 && words[1] == "hold" && words[2] == "fill") begin
        step.kind = STEP_FILL;
        if (parse_place(words, 3, source_line, step))
          case_holds.push_back(step);
      end else if (words[0] == "sweep" && words.size() == 4) begin
        longint last;
        longint unused;
        if (case_sweep.len() > 0 || !parse_number(words[2], number) || !parse_number(words[3], last)
            || last < number || parse_number(words[1], unused))
          case_error(source_line, "bad sweep");
        case_sweep = words[1];
        case_first = int'(number);
        case_last = int'(last);
      end else if (words[0] == "at" && words.size() >= 3) begin
        int value;
        step.at = words[1];
        if (!eval_cycle(step.at, case_first, value)) begin
          case_error(source_line, $sformatf("bad cycle %s", step.at));
        end else if (words[2] == "load" || words[2] == "store") begin
          step.kind = words[2] == "store" ? STEP_STORE : STEP_LOAD;
          if (parse_place(words, 3, source_line, step))
            case_steps.push_back(step);
        end else if (words[2] == "release" && words.size() == 4 && words[3] == "evict") begin
          step.kind = STEP_EVICT;
          case_steps.push_back(step);
        end else if (words[2] == "release" && words.size() >= 4 && words[3] == "fill") begin
          step.kind = STEP_FILL;
          if (parse_place(words, 4, source_line, step))
            case_steps.push_back(step);
        end else begin
          case_error(source_line, $sformatf("unknown action %s", words[2]));
        end
      end else begin
        case_error(source_line, $sformatf("unknown statement %s", words[0]));
      end
    end
    $fclose(file);

    // a hold that is never released would leave the case unfinished
    foreach (case_holds[h]) begin
      bit released;
      released = 1'b0;
      foreach (case_steps[s])
        if (case_steps[s].kind == STEP_FILL && case_steps[s].page == case_holds[h].page
            && case_steps[s].vaddr[13:6] == case_holds[h].vaddr[13:6])
          released = 1'b1;
      if (!released)
        case_error(case_holds[h].source_line, "fill held and never released");
    end
    if (case_hold_evict) begin
      bit released;
      released = 1'b0;
      foreach (case_steps[s])
        if (case_steps[s].kind == STEP_EVICT)
          released = 1'b1;
      if (!released)
        case_error(0, "evictions held and never released");
    end
    if (case_steps.size() == 0)
      case_error(0, "no requests");
  endfunction

  // both resets, then the sweep, so that each case starts from an empty cache
  task automatic case_reset();
    int     done;
    longint start;
    done = sweeps_done;
    core_reset_request = 4;
    axi_reset_request = 2;
    start = cycle;
    while (sweeps_done == done) begin
      tick();
      if (cycle - start > 2000) begin
        fail("no sweep after a reset between cases");
        finish_bench();
      end
    end
    counter_last = '{0, 0, 0};
    evict_log.delete();
    miss_log.delete();
    victim_lines.delete();
    fill_release.delete();
    evict_release = 0;
  endtask

  // requests still open at a timeout are dropped, so the next case can start
  function automatic void case_abandon(int indices [$]);
    foreach (indices[k]) begin
      int  index;
      bit  issued;
      int  kept [$];
      index = indices[k];
      if (ops[index].state == OP_COMPLETE)
        continue;
      issued = 1'b0;
      foreach (in_flight[i])
        if (in_flight[i].op == index)
          issued = 1'b1;
      ops[index].persist = 1'b0;
      if (issued)
        continue;
      kept.delete();
      foreach (ready_list[i])
        if (ready_list[i] != index)
          kept.push_back(ready_list[i]);
      ready_list = kept;
      kept.delete();
      foreach (waiting_list[i])
        if (waiting_list[i] != index)
          kept.push_back(waiting_list[i]);
      waiting_list = kept;
      if (offered == index)
        offered = -1;
      ops[index].status = STATUS_RETRY;
      complete_op(index);
    end
  endfunction

  // every line of a case ends answered DONE
  function automatic void case_outcomes(string name, int indices [$], case_step_t requests [$], string label);
    foreach (indices[k])
      if (ops[indices[k]].state != OP_COMPLETE || ops[indices[k]].status != STATUS_DONE)
        fail($sformatf("%s: request of line %0d never answered DONE", label, requests[k].source_line));
  endfunction

  task automatic run_case(string name, int sweep_value);
    string  label;
    int     errors;
    int     indices [$];
    case_step_t requests [$];
    int     previous;
    longint base;
    longint last;
    longint start;
    bit [1:0] resp;
    label = case_sweep.len() > 0 ? $sformatf("%s %s=%0d", name, case_sweep, sweep_value) : name;
    errors = model.errors;
    case_reset();
    evict_meetings = 0;
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = case_latency;
    fill_ready_max = case_latency;
    fill_start_pct = 100;
    axi_ready_pct = 100;
    axi_write(REG_WAY_DISABLE, {28'd0, ~case_ways}, 4'hf, resp);
    if (resp != (case_ways == 4'b0000 ? SLVERR : OKAY))
      fail($sformatf("%s: WAY_DISABLE write of %b answered %0d", label, ~case_ways, resp));
    base = cycle + 2;
    $display("case %s: cycle 0 at %0d", label, base);

    // cycle T is the first edge at which a request may be accepted or a release acts
    last = base;
    foreach (case_holds[h])
      fill_release[{case_pages[case_holds[h].page], case_holds[h].vaddr[11:6]}] = 64'h7fff_ffff_ffff_ffff;
    if (case_hold_evict)
      evict_release = 64'h7fff_ffff_ffff_ffff;
    previous = -1;
    foreach (case_steps[s]) begin
      int     at;
      longint when;
      void'(eval_cycle(case_steps[s].at, sweep_value, at));
      when = base + at;
      if (when > last)
        last = when;
      case (case_steps[s].kind)
        STEP_FILL: fill_release[{case_pages[case_steps[s].page], case_steps[s].vaddr[11:6]}] = when - 1;
        STEP_EVICT: evict_release = when;
        default: begin
          int index;
          index = new_op(case_steps[s].kind == STEP_STORE, case_pages[case_steps[s].page], case_steps[s].vaddr,
                         2'd3, random32() % 2, random64(), 1'b1, 1'b0, 1'b1);
          ops[index].earliest = when;
          ops[index].after = previous;
          previous = index;
          indices.push_back(index);
          requests.push_back(case_steps[s]);
          push_op(index);
        end
      endcase
    end

    start = cycle;
    while (live_ops > 0 && cycle < last + 4000)
      tick();
    if (live_ops > 0) begin
      fail($sformatf("%s: %0d requests unfinished %0d cycles after the last step", label, live_ops, cycle - last));
      case_abandon(indices);
    end else begin
      settle();
      flush_and_compare();
    end
    case_outcomes(name, indices, requests, label);
    $display("case %s: %s, %0d errors, cycles %0d to %0d, %0d requests met a line on the eviction channel", label,
             model.errors == errors ? "PASS" : "FAIL", model.errors - errors, base, cycle, evict_meetings);
  endtask

  task automatic test_cases();
    string files [14] = '{"tests/cases/entry_after_first_beat.case",
                          "tests/cases/forward_at_wakeup.case",
                          "tests/cases/load_held_across_refill.case",
                          "tests/cases/miss_to_evicted_line.case",
                          "tests/cases/move_into_dirty_way.case",
                          "tests/cases/reverse_entry_hold.case",
                          "tests/cases/same_set_miss.case",
                          "tests/cases/stale_tag_view.case",
                          "tests/cases/store_around_eviction.case",
                          "tests/cases/store_around_paired_clear.case",
                          "tests/cases/two_misses_one_way.case",
                          "tests/cases/victim_chosen_twice.case",
                          "tests/cases/wait_on_victim_buffer.case",
                          "tests/cases/wake_before_wait.case"};
    int failed;
    int played;
    model.error_limit = 200;
    model.wake_limit = 1000;
    cycle_limit = 1000000;
    victim_watch = 1'b1;
    failed = 0;
    played = 0;
    foreach (files[f]) begin
      string name;
      read_case(files[f]);
      name = files[f];
      for (int i = files[f].len() - 1; i >= 0; i--)
        if (files[f][i] == "/") begin
          name = files[f].substr(i + 1, files[f].len() - 1);
          break;
        end
      if (!case_valid) begin
        failed++;
        continue;
      end
      for (int v = case_first; v <= case_last; v++) begin
        int errors;
        errors = model.errors;
        run_case(name, v);
        played++;
        if (model.errors != errors)
          failed++;
      end
    end
    victim_watch = 1'b0;
    case_reset();
    $display("cases: %0d played, %0d failed", played, failed);
  endtask
