module wulfenite_l1d_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import l1d_ref_pkg::*;

  localparam bit [7:0] REG_INFO          = 8'h00;
  localparam bit [7:0] REG_WAY_DISABLE   = 8'h04;
  localparam bit [7:0] REG_FLUSH         = 8'h08;
  localparam bit [7:0] REG_ALIAS_MOVES   = 8'h10;
  localparam bit [7:0] REG_PAIRED_EVICTS = 8'h14;
  localparam bit [7:0] REG_SAME_SET      = 8'h18;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  localparam int OP_READY    = 0;
  localparam int OP_ISSUED   = 1;
  localparam int OP_WAITING  = 2;
  localparam int OP_COMPLETE = 3;

  localparam int RESPONSE_LIMIT = 2000;
  localparam int PROGRESS_LIMIT = 8000;

  // ports
  logic         clk;
  logic         rst_n;
  logic         clk_axi_en;
  logic         lsu_req_valid;
  logic         lsu_req_ready;
  logic         lsu_req_store;
  logic [13:0]  lsu_req_vaddr;
  logic [1:0]   lsu_req_size;
  logic         lsu_req_signed;
  logic [63:0]  lsu_req_wdata;
  logic [3:0]   lsu_req_id;
  logic         lsu_resp_valid;
  logic [3:0]   lsu_resp_id;
  logic [1:0]   lsu_resp_status;
  logic [3:0]   lsu_resp_buffer;
  logic         lsu_resp_forward;
  logic [63:0]  lsu_resp_data;
  logic         lsu_wake_valid;
  logic [3:0]   lsu_wake_buffer;
  logic [31:0]  tlb_ppn;
  logic         tlb_hit;
  logic         tlb_fault;
  logic         l2_miss_valid;
  logic         l2_miss_ready;
  logic [37:0]  l2_miss_addr;
  logic         l2_miss_half;
  logic [2:0]   l2_miss_buffer;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [2:0]   l2_fill_buffer;
  logic         l2_fill_half;
  logic [255:0] l2_fill_data;
  logic         l2_evict_valid;
  logic         l2_evict_ready;
  logic [37:0]  l2_evict_addr;
  logic         l2_evict_half;
  logic [255:0] l2_evict_data;
  logic         axi_aresetn;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // inputs staged at the rising edge and applied at the falling edge
  logic lsu_req_valid_next;
  logic lsu_req_store_next;
  logic [13:0] lsu_req_vaddr_next;
  logic [1:0] lsu_req_size_next;
  logic lsu_req_signed_next;
  logic [63:0] lsu_req_wdata_next;
  logic [3:0] lsu_req_id_next;
  logic [31:0] tlb_ppn_next;
  logic tlb_hit_next;
  logic tlb_fault_next;
  logic l2_miss_ready_next;
  logic l2_fill_valid_next;
  logic [2:0] l2_fill_buffer_next;
  logic l2_fill_half_next;
  logic [255:0] l2_fill_data_next;
  logic l2_evict_ready_next;
  logic axi_awvalid_next;
  logic [7:0] axi_awaddr_next;
  logic axi_wvalid_next;
  logic [31:0] axi_wdata_next;
  logic [3:0] axi_wstrb_next;
  logic axi_bready_next;
  logic axi_arvalid_next;
  logic [7:0] axi_araddr_next;
  logic axi_rready_next;
  logic [4:0]   ready_sample;

  wulfenite_l1d dut (.*);

  // bench types
  typedef struct {
    bit          store;
    bit [13:0]   vaddr;
    bit [1:0]    size;
    bit          sign;
    bit [63:0]   wdata;
    bit [31:0]   ppn;
    bit          tlb_hit;
    bit          tlb_fault;
    bit          persist;
    bit          measure;
    bit          clean_store;
    int          after;
    int          gap;
    longint      earliest;
    int          state;
    int          buffer;
    int          tries;
    bit [1:0]    first_status;
    bit [1:0]    status;
    bit [63:0]   data;
    longint      first_accept_cycle;
    longint      accept_cycle;
    longint      response_cycle;
    bit          forwarded;
    longint      forward_cycle;
    longint      beat_cycle;
    longint      wait_cycle;
  } op_t;

  typedef struct {
    bit [2:0]    buffer;
    bit [37:0]   line;
    bit          half;
    bit [511:0]  data;
    longint      ready_cycle;
  } fill_job_t;

  typedef struct {
    bit          write;
    bit [7:0]    addr;
    bit [31:0]   data;
    bit [3:0]    strb;
    bit [1:0]    resp;
    bit [31:0]   rdata;
    bit          done;
    bit          abandoned;
    longint      accept_cycle;
    longint      response_cycle;
  } axi_txn_t;

  typedef struct {
    int          store_pct;
    int          misaligned_pct;
    int          tlb_miss_pct;
    int          fault_pct;
    int          offer_pct;
    int          withdraw_pct;
    int          live;
    int          reuse_pct;
    int          alias_pct;
  } traffic_t;

  typedef struct {
    bit [31:0]   ppn;
    bit [5:0]    line;
    bit [1:0]    color;
  } place_t;

  // run control
  l1d_ref_model model;
  string        test_name;
  int           seed;
  longint       cycle;
  longint       cycle_limit;
  bit           finished;
  bit           trace;
  bit [63:0]    rng;
  real          period_ns;
  real          high_ns;
  real          low_ns;

  // revision, from INFO
  bit           info_read;
  bit [31:0]    info_value;
  bit           restart_revision;
  longint       forward_before_info;

  // resets
  int           core_reset_request;
  int           axi_reset_request;
  bit           core_reset_prev;
  bit           core_reset_acted;
  bit           axi_reset_prev;
  bit           axi_reset_acted;
  bit           sweep_active;
  bit           ready_watch;
  string        ready_watch_what;
  longint       sweep_start;
  longint       sweep_end;
  int           sweeps_done;
  longint       axi_release_cycle;
  longint       reset_edge;
  bit           reset_response_due;
  bit           reset_miss_waiting;
  bit           reset_evict_waiting;
  bit           reset_forward_before;
  bit           stale_watch;
  bit           reset_tail;
  bit           asked_lines [bit [37:0]];

  // load-store unit
  op_t          ops [int];
  int           op_count;
  int           ready_list [$];
  int           waiting_list [$];
  int           live_ops;
  int           offered;
  bit           lsu_random;
  bit           strict_order;
  traffic_t     traffic;
  bit [31:0]    page_pool [$];
  int           line_pool [$];
  place_t       recent [$];
  request_t     in_flight [$];
  bit [3:0]     next_id;
  longint       last_completion;
  bit           resident [bit [37:0]];
  bit           fetched_lines [bit [37:0]];
  longint       last_miss [bit [37:0]];

  // figures
  int unsigned  measure_offered;
  int unsigned  measure_accepted;
  int unsigned  clean_offered;
  int unsigned  clean_accepted;
  int           load_to_use_max;
  int unsigned  accepted_total;
  bit           log_accepts;
  longint       accept_log [$];

  // L2 peer
  fill_job_t    fill_jobs [$];
  bit           fill_active;
  fill_job_t    fill_current;
  bit           fill_beat;
  bit           fill_hold;
  int           fill_gap;
  longint       fill_second_from;
  longint       beat_at [bit [38:0]];
  longint       wake_at [16];
  int           miss_ready_pct;
  int           evict_ready_pct;
  int           fill_ready_min;
  int           fill_ready_max;
  int           fill_start_pct;
  bit           miss_pending;
  bit [37:0]    miss_hold_addr;
  bit           miss_hold_half;
  bit [2:0]     miss_hold_buffer;
  bit           evict_pending;
  bit [37:0]    evict_hold_addr;
  bit           evict_hold_half;
  bit [255:0]   evict_hold_data;
  bit           evict_partial;
  bit [37:0]    evict_line;
  bit [255:0]   evict_low;
  bit           expect_no_evictions;
  bit           expect_no_misses;
  bit [37:0]    evict_log [$];
  bit [37:0]    miss_log [$];
  bit           flush_watch;
  longint       fill_release [bit [37:0]];
  longint       evict_release;
  bit           victim_watch;
  int           victim_lines [bit [37:0]];
  longint       evict_start [bit [37:0]];
  int           evict_meetings;

  // AXI4-Lite master
  axi_txn_t     axi_txns [int];
  int           axi_txn_count;
  int           axi_write_queue [$];
  int           axi_read_queue [$];
  int           aw_txn;
  int           b_txn;
  int           ar_txn;
  int           r_txn;
  bit           b_hold;
  bit [1:0]     b_hold_resp;
  bit           r_hold;
  bit [31:0]    r_hold_data;
  bit [1:0]     r_hold_resp;
  int           axi_ready_pct;

  // random numbers

  function automatic bit [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic bit [63:0] random64();
    bit [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [255:0] random256();
    bit [255:0] value;
    for (int i = 0; i < 4; i++)
      value[i*64 +: 64] = random64();
    return value;
  endfunction

  // clock, divided-clock enable

  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reporting

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  // addresses

  function automatic bit [13:0] vaddr_of(bit [1:0] color, bit [5:0] line, bit [5:0] offset);
    return {color, line, offset};
  endfunction

  function automatic bit [37:0] line_of(bit [31:0] ppn, bit [13:0] vaddr);
    return {ppn, vaddr[11:6]};
  endfunction

  function automatic bit [31:0] page(int index, bit [1:0] color);
    bit [63:0] hash;
    hash = mix64(64'(index) ^ 64'(seed) << 20);
    return {hash[29:0], color};
  endfunction

  function automatic bit [5:0] aligned_offset(bit [1:0] size, bit [5:0] low, bit [5:0] high);
    bit [5:0] offset;
    offset = 6'(random_range(int'(low), int'(high)));
    offset = offset & ~6'((1 << size) - 1);
    return offset;
  endfunction

  // operations of the load-store unit

  function automatic int new_op(bit store, bit [31:0] ppn, bit [13:0] vaddr, bit [1:0] size, bit sign,
                                bit [63:0] wdata, bit tlb_hit, bit tlb_fault, bit persist);
    op_t op;
    op.store = store;
    op.vaddr = vaddr;
    op.size = size;
    op.sign = sign;
    op.wdata = wdata;
    op.ppn = ppn;
    op.tlb_hit = tlb_hit;
    op.tlb_fault = tlb_fault;
    op.persist = persist;
    op.measure = 1'b0;
    op.clean_store = 1'b0;
    op.after = -1;
    op.gap = 0;
    op.earliest = 0;
    op.state = OP_READY;
    op.buffer = 0;
    op.tries = 0;
    op.first_status = 2'd0;
    op.status = 2'd0;
    op.data = '0;
    op.first_accept_cycle = -1;
    op.accept_cycle = -1;
    op.response_cycle = -1;
    op.forwarded = 1'b0;
    op.forward_cycle = -1;
    op.beat_cycle = -1;
    op.wait_cycle = -1;
    ops[op_count] = op;
    op_count++;
    return op_count - 1;
  endfunction

  function automatic int load_op(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, bit [5:0] offset,
                                 bit [1:0] size, bit persist);
    bit        sign;
    bit [63:0] data;
    sign = random32() % 2;
    data = random64();
    return new_op(1'b0, ppn, vaddr_of(color, line, offset), size, sign, data, 1'b1, 1'b0, persist);
  endfunction

  function automatic int store_op(bit [31:0] ppn, bit [1:0] color, bit [5:0] line, bit [5:0] offset,
                                  bit [1:0] size, bit persist);
    bit        sign;
    bit [63:0] data;
    sign = random32() % 2;
    data = random64();
    return new_op(1'b1, ppn, vaddr_of(color, line, offset), size, sign, data, 1'b1, 1'b0, persist);
  endfunction

  function automatic void push_op(int index);
    ready_list.push_back(index);
    live_ops++;
  endfunction

  function automatic void complete_op(int index);
    ops[index].state = OP_COMPLETE;
    live_ops--;
    last_completion = cycle;
  endfunction

  function automatic int random_op();
    bit [31:0] ppn;
    bit [5:0]  line;
    bit [1:0]  color;
    bit [1:0]  size;
    bit [5:0]  offset;
    bit        store;
    bit        bad;
    bit        hit;
    bit        fault;
    bit        sign;
    bit [63:0] data;
    place_t    place;
    if (recent.size() > 0 && chance(traffic.reuse_pct)) begin
      place = recent[random_range(0, recent.size() - 1)];
      if (chance(traffic.alias_pct))
        place.color = 2'(random32());
    end else begin
      place.ppn = page_pool[random_range(0, page_pool.size() - 1)];
      place.line = 6'(line_pool[random_range(0, line_pool.size() - 1)]);
      place.color = 2'(random32());
      recent.push_back(place);
      if (recent.size() > 8)
        void'(recent.pop_front());
    end
    size = 2'(random32());
    offset = aligned_offset(size, 6'd0, 6'd63);
    bad = size != 2'd0 && chance(traffic.misaligned_pct);
    if (bad)
      offset = offset | 6'(random_range(1, (1 << size) - 1));
    store = chance(traffic.store_pct);
    fault = chance(traffic.fault_pct);
    hit = !chance(traffic.tlb_miss_pct);
    sign = random32() % 2;
    data = random64();
    return new_op(store, place.ppn, vaddr_of(place.color, place.line, offset), size, sign, data, hit, fault,
                  hit && !fault && !bad);
  endfunction

  function automatic bit op_eligible(int index);
    int after;
    if (cycle + 1 < ops[index].earliest)
      return 1'b0;
    after = ops[index].after;
    if (after < 0)
      return 1'b1;
    if (ops[after].first_accept_cycle < 0)
      return 1'b0;
    return cycle + 1 >= ops[after].first_accept_cycle + ops[index].gap;
  endfunction

  function automatic int lsu_pick();
    for (int i = 0; i < ready_list.size(); i++) begin
      int index;
      index = ready_list[i];
      if (op_eligible(index)) begin
        ready_list.delete(i);
        return index;
      end
      if (strict_order)
        return -1;
    end
    return -1;
  endfunction

  // a core reset abandons every request, response and wake-up in progress
  function automatic void lsu_reset();
    foreach (in_flight[i]) begin
      int index;
      index = in_flight[i].op;
      if (ops[index].persist) begin
        ops[index].state = OP_READY;
        ready_list.push_back(index);
      end else begin
        ops[index].status = STATUS_RETRY;
        complete_op(index);
      end
    end
    in_flight.delete();
    foreach (waiting_list[i]) begin
      ops[waiting_list[i]].state = OP_READY;
      ready_list.push_back(waiting_list[i]);
    end
    waiting_list.delete();
    if (offered >= 0) begin
      ops[offered].state = OP_READY;
      ready_list.push_front(offered);
      offered = -1;
    end
    resident.delete();
  endfunction

  function automatic void l2_reset();
    fill_jobs.delete();
    evict_start.delete();
    fill_active = 1'b0;
    fill_beat = 1'b0;
    miss_pending = 1'b0;
    evict_pending = 1'b0;
    evict_partial = 1'b0;
  endfunction

  function automatic bit l2_idle();
    return fill_jobs.size() == 0 && !fill_active && !miss_pending && !evict_partial
           && l2_miss_valid !== 1'b1 && l2_evict_valid !== 1'b1;
  endfunction

  // checks made at every clk edge

  function automatic void check_reset_outputs();
    if (lsu_req_ready !== 1'b0 || l2_fill_ready !== 1'b0 || lsu_resp_valid !== 1'b0
        || lsu_wake_valid !== 1'b0 || l2_miss_valid !== 1'b0 || l2_evict_valid !== 1'b0)
      fail($sformatf("outputs not low after a reset edge: req_ready %b fill_ready %b resp %b wake %b miss %b evict %b",
                     lsu_req_ready, l2_fill_ready, lsu_resp_valid, lsu_wake_valid, l2_miss_valid, l2_evict_valid));
  endfunction

  // the readies are still low at the edge after the last reset edge
  function automatic void check_reset_tail();
    if (lsu_req_ready !== 1'b0 || l2_fill_ready !== 1'b0)
      fail($sformatf("ready at the edge after the last reset edge: req_ready %b fill_ready %b", lsu_req_ready,
                     l2_fill_ready));
  endfunction

  // no request is accepted during the sweep, so nothing may be answered, woken or sent to L2
  function automatic void check_sweep_outputs();
    if (lsu_resp_valid !== 1'b0 || lsu_wake_valid !== 1'b0 || l2_miss_valid !== 1'b0 || l2_evict_valid !== 1'b0)
      fail($sformatf("output valid during the sweep, %0d cycles after the reset: resp %b wake %b miss %b evict %b",
                     cycle - reset_edge, lsu_resp_valid, lsu_wake_valid, l2_miss_valid, l2_evict_valid));
  endfunction

  function automatic void check_controls();
    if ($isunknown({lsu_req_ready, lsu_resp_valid, lsu_wake_valid, l2_miss_valid, l2_fill_ready, l2_evict_valid}))
      fail($sformatf("unknown control output: req_ready %b resp %b wake %b miss %b fill_ready %b evict %b",
                     lsu_req_ready, lsu_resp_valid, lsu_wake_valid, l2_miss_valid, l2_fill_ready, l2_evict_valid));
  endfunction

  // the base revision never forwards a fill's word, so the flag stays 0 in every cycle. A flag seen before INFO
  // is read is judged once INFO names the revision.
  function automatic void forward_step();
    if (lsu_resp_forward === 1'b0)
      return;
    if (!info_read) begin
      if (forward_before_info < 0)
        forward_before_info = cycle;
    end else if (!restart_revision) begin
      fail($sformatf("lsu_resp_forward is %b while INFO bit 8 reads 0 (response valid %b, id %0d)",
                     lsu_resp_forward, lsu_resp_valid, lsu_resp_id));
    end
  endfunction

  // a forwarded response completes a load answered WAIT, outside the order of the other responses
  function automatic void forwarded_response();
    request_t request;
    int       index;
    int       kept [$];
    if ($isunknown({lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_data})) begin
      fail($sformatf("unknown forwarded response field: id %h status %h buffer %h data %h",
                     lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_data));
      return;
    end
    request = model.forward(lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_data, lsu_wake_valid === 1'b1,
                            lsu_wake_buffer);
    if (request.op < 0)
      return;
    index = request.op;
    if (trace)
      $display("%0d forward id %0d line %h va %h", cycle, lsu_resp_id, line_of(request.ppn, request.vaddr),
               request.vaddr);
    if (!resident.exists(line_of(request.ppn, request.vaddr)))
      fail($sformatf("forwarded response for line %h, which was never fetched since the last reset, flush or eviction",
                     line_of(request.ppn, request.vaddr)));
    ops[index].forwarded = 1'b1;
    ops[index].forward_cycle = cycle;
    ops[index].beat_cycle = model.forward_beat;
    if (ops[index].state != OP_WAITING)
      return;
    foreach (waiting_list[i])
      if (waiting_list[i] != index)
        kept.push_back(waiting_list[i]);
    waiting_list = kept;
    ops[index].status = STATUS_DONE;
    ops[index].buffer = 0;
    ops[index].data = lsu_resp_data;
    complete_op(index);
  endfunction

  function automatic void response_step();
    request_t request;
    int       index;
    bit [1:0] status;
    int       latency;
    if (lsu_resp_valid === 1'b1 && lsu_resp_forward === 1'b1 && restart_revision) begin
      forwarded_response();
      return;
    end
    if (lsu_resp_valid !== 1'b1) begin
      model.quiet_cycle = cycle;
      if ({lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_forward, lsu_resp_data} !== '0)
        fail($sformatf("response fields not zero without a response: id %h status %h buffer %h forward %b data %h",
                       lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_forward, lsu_resp_data));
      return;
    end
    if ($isunknown({lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_data})) begin
      fail($sformatf("unknown response field: id %h status %h buffer %h data %h",
                     lsu_resp_id, lsu_resp_status, lsu_resp_buffer, lsu_resp_data));
      return;
    end
    if (in_flight.size() == 0) begin
      fail("response with no request outstanding");
      return;
    end
    request = in_flight.pop_front();
    index = request.op;
    status = lsu_resp_status;
    if (trace)
      $display("%0d response id %0d status %0d buffer %0d %s line %h va %h", cycle, lsu_resp_id, status,
               lsu_resp_buffer, request.store ? "store" : "load", line_of(request.ppn, request.vaddr), request.vaddr);
    latency = int'(cycle - request.accept_cycle) + 1;
    if (lsu_resp_id != request.id)
      fail($sformatf("response id %0d, expected %0d (requests answered out of order)", lsu_resp_id, request.id));
    if (status != STATUS_WAIT && lsu_resp_buffer != 4'd0)
      fail($sformatf("response buffer %0d with status %0d", lsu_resp_buffer, status));
    if (!(status == STATUS_DONE && !request.store) && lsu_resp_data != '0)
      fail($sformatf("response data %h with status %0d of a %s", lsu_resp_data, status,
                     request.store ? "store" : "load"));
    if (status == STATUS_DONE && !request.resident && !resident.exists(line_of(request.ppn, request.vaddr)))
      fail($sformatf("DONE for line %h, which was never fetched since the last reset, flush or eviction",
                     line_of(request.ppn, request.vaddr)));
    model.response(request, status, lsu_resp_buffer, lsu_resp_data);

    if (ops[index].measure || ops[index].clean_store) begin
      if (status != STATUS_DONE)
        fail($sformatf("workload request at va %h answered %0d, expected a hit", request.vaddr, status));
      else if (ops[index].measure && latency != 5)
        fail($sformatf("workload hit answered %0d cycles after its request, expected 5", latency));
      if (ops[index].measure && !request.store && status == STATUS_DONE && latency > load_to_use_max)
        load_to_use_max = latency;
    end

    ops[index].status = status;
    ops[index].buffer = lsu_resp_buffer;
    ops[index].data = lsu_resp_data;
    ops[index].response_cycle = cycle;
    if (ops[index].tries == 1) begin
      ops[index].first_status = status;
    end
    if (status == STATUS_WAIT)
      ops[index].wait_cycle = cycle;
    // a line whose eviction is on the channel is only in its victim buffer
    if (victim_watch && evict_start.exists(line_of(request.ppn, request.vaddr))
        && evict_start[line_of(request.ppn, request.vaddr)] <= request.accept_cycle) begin
      evict_meetings++;
      if (status != STATUS_WAIT || lsu_resp_buffer < 4'd8 || lsu_resp_buffer >= 4'(8 + model.line_buffers))
        fail($sformatf("%s of line %h, accepted at cycle %0d while its eviction was offered, answered %0d on buffer %0d, expected WAIT on a victim buffer",
                       request.store ? "store" : "load", line_of(request.ppn, request.vaddr), request.accept_cycle,
                       status, lsu_resp_buffer));
    end
    if (victim_watch && status == STATUS_WAIT && lsu_resp_buffer >= 4'd8
        && model.maybe_dirty.exists(line_of(request.ppn, request.vaddr)))
      victim_lines[line_of(request.ppn, request.vaddr)] = int'(lsu_resp_buffer);
    if (status == STATUS_DONE || status == STATUS_FAULT || !ops[index].persist) begin
      complete_op(index);
    end else if (status == STATUS_RETRY) begin
      ops[index].state = OP_READY;
      ready_list.push_back(index);
    end else begin
      ops[index].state = OP_WAITING;
      ops[index].buffer = lsu_resp_buffer;
      waiting_list.push_back(index);
    end
  endfunction

  function automatic void wake_step();
    int kept [$];
    if (lsu_wake_valid !== 1'b1)
      return;
    if ($isunknown(lsu_wake_buffer)) begin
      fail("unknown wake-up buffer");
      return;
    end
    if (trace)
      $display("%0d wake %0d", cycle, lsu_wake_buffer);
    wake_at[lsu_wake_buffer] = cycle;
    model.wake(lsu_wake_buffer);
    foreach (victim_lines[line])
      if (victim_lines[line] == int'(lsu_wake_buffer))
        victim_lines.delete(line);
    while (model.departed.size() > 0) begin
      waiter_t waiter;
      waiter = model.departed.pop_front();
      if (!last_miss.exists(waiter.line) || last_miss[waiter.line] < waiter.cycle)
        resident.delete(waiter.line);
    end
    foreach (waiting_list[i]) begin
      int index;
      index = waiting_list[i];
      if (ops[index].buffer == int'(lsu_wake_buffer)) begin
        ops[index].state = OP_READY;
        ready_list.push_back(index);
      end else begin
        kept.push_back(index);
      end
    end
    waiting_list = kept;
  endfunction

  function automatic void miss_step();
    fill_job_t job;
    if (miss_pending && (l2_miss_valid !== 1'b1 || l2_miss_addr !== miss_hold_addr
                         || l2_miss_half !== miss_hold_half || l2_miss_buffer !== miss_hold_buffer)) begin
      fail("miss request changed or withdrawn before it was accepted");
      miss_pending = 1'b0;
    end
    if (l2_miss_valid !== 1'b1)
      return;
    if ($isunknown({l2_miss_addr, l2_miss_half, l2_miss_buffer})) begin
      fail("unknown miss request field");
      return;
    end
    if (!miss_pending) begin
      if (expect_no_misses)
        fail($sformatf("miss request for line %h where none may be made", l2_miss_addr));
      if (evict_partial && evict_line == l2_miss_addr)
        fail($sformatf("miss request for line %h while its eviction is between beats", l2_miss_addr));
      if (l2_evict_valid === 1'b1 && l2_evict_addr === l2_miss_addr)
        fail($sformatf("miss request for line %h while its eviction is still offered", l2_miss_addr));
      if (victim_lines.exists(l2_miss_addr))
        fail($sformatf("miss request for line %h while it waits in victim buffer %0d for its eviction",
                       l2_miss_addr, victim_lines[l2_miss_addr]));
      if (stale_watch && !asked_lines.exists(l2_miss_addr))
        fail($sformatf("miss request for line %h, which no request since the last core reset asked for",
                       l2_miss_addr));
      model.miss_valid_rise(l2_miss_addr);
      miss_log.push_back(l2_miss_addr);
      fetched_lines[l2_miss_addr] = 1'b1;
    end
    if (l2_miss_ready) begin
      if (trace)
        $display("%0d miss buffer %0d line %h half %0d", cycle, l2_miss_buffer, l2_miss_addr, l2_miss_half);
      model.miss_accepted(l2_miss_buffer, l2_miss_addr, l2_miss_half);
      resident[l2_miss_addr] = 1'b1;
      last_miss[l2_miss_addr] = cycle;
      job.buffer = l2_miss_buffer;
      job.line = l2_miss_addr;
      job.half = l2_miss_half;
      job.data = model.l2_line(l2_miss_addr);
      job.ready_cycle = cycle + random_range(fill_ready_min, fill_ready_max);
      fill_jobs.push_back(job);
      miss_pending = 1'b0;
    end else begin
      miss_pending = 1'b1;
      miss_hold_addr = l2_miss_addr;
      miss_hold_half = l2_miss_half;
      miss_hold_buffer = l2_miss_buffer;
    end
  endfunction

  function automatic void eviction_step();
    if (evict_pending && (l2_evict_valid !== 1'b1 || l2_evict_addr !== evict_hold_addr
                          || l2_evict_half !== evict_hold_half || l2_evict_data !== evict_hold_data)) begin
      fail("eviction beat changed or withdrawn before it was accepted");
      evict_pending = 1'b0;
    end
    if (l2_evict_valid !== 1'b1)
      return;
    if ($isunknown({l2_evict_addr, l2_evict_half, l2_evict_data})) begin
      fail($sformatf("unknown eviction field at line %h", l2_evict_addr));
      return;
    end
    if (!evict_start.exists(l2_evict_addr))
      evict_start[l2_evict_addr] = cycle;
    if (stale_watch && !evict_pending && !asked_lines.exists(l2_evict_addr))
      fail($sformatf("eviction of line %h, which no request since the last core reset asked for", l2_evict_addr));
    if (expect_no_evictions && !evict_pending)
      fail($sformatf("eviction of line %h where none may happen", l2_evict_addr));
    if (!l2_evict_ready) begin
      evict_pending = 1'b1;
      evict_hold_addr = l2_evict_addr;
      evict_hold_half = l2_evict_half;
      evict_hold_data = l2_evict_data;
      return;
    end
    evict_pending = 1'b0;
    if (!l2_evict_half) begin
      if (evict_partial)
        fail($sformatf("eviction of line %h started before line %h sent its second beat", l2_evict_addr, evict_line));
      if (model.line_being_fetched(l2_evict_addr))
        fail($sformatf("eviction of line %h while its miss request is outstanding", l2_evict_addr));
      evict_partial = 1'b1;
      evict_line = l2_evict_addr;
      evict_low = l2_evict_data;
    end else begin
      if (!evict_partial) begin
        fail($sformatf("eviction of line %h sent half 1 first", l2_evict_addr));
      end else if (evict_line != l2_evict_addr) begin
        fail($sformatf("eviction address changed from %h to %h between beats", evict_line, l2_evict_addr));
      end else begin
        if (trace)
          $display("%0d eviction line %h", cycle, l2_evict_addr);
        model.eviction_done(l2_evict_addr, {l2_evict_data, evict_low});
        victim_lines.delete(l2_evict_addr);
        evict_start.delete(l2_evict_addr);
        resident.delete(l2_evict_addr);
        evict_log.push_back(l2_evict_addr);
      end
      evict_partial = 1'b0;
    end
  endfunction

  function automatic void fill_step();
    if (fill_active && l2_fill_valid && l2_fill_ready === 1'b1) begin
      model.fill_beat(fill_current.buffer, fill_beat ? !fill_current.half : fill_current.half);
      beat_at[{fill_current.line, fill_beat ? !fill_current.half : fill_current.half}] = cycle;
      if (!fill_beat) begin
        fill_beat = 1'b1;
        fill_second_from = cycle + fill_gap;
      end else begin
        if (trace)
          $display("%0d fill buffer %0d line %h", cycle, fill_current.buffer, fill_current.line);
        model.fill_done(fill_current.buffer);
        fill_active = 1'b0;
        fill_beat = 1'b0;
      end
    end
    if (!fill_active && !fill_hold && fill_jobs.size() > 0 && chance(fill_start_pct)) begin
      int ready [$];
      int pick;
      foreach (fill_jobs[i])
        if (fill_jobs[i].ready_cycle <= cycle
            && !(fill_release.exists(fill_jobs[i].line) && fill_release[fill_jobs[i].line] > cycle))
          ready.push_back(i);
      if (ready.size() > 0) begin
        pick = ready[random_range(0, ready.size() - 1)];
        fill_current = fill_jobs[pick];
        fill_jobs.delete(pick);
        fill_active = 1'b1;
        fill_beat = 1'b0;
      end
    end
  endfunction

  task automatic accept_step();
    request_t request;
    int       index;
    if (!(lsu_req_valid && lsu_req_ready === 1'b1 && offered >= 0)) begin
      tlb_ppn_next <= random32();
      tlb_hit_next <= random32() % 2;
      tlb_fault_next <= random32() % 2;
      return;
    end
    index = offered;
    offered = -1;
    if (flush_watch) begin
      flush_watch = 1'b0;
      flush_point();
    end
    request.op = index;
    request.position = model.accepted;
    request.store = lsu_req_store;
    request.vaddr = lsu_req_vaddr;
    request.size = lsu_req_size;
    request.sign = lsu_req_signed;
    request.wdata = lsu_req_wdata;
    request.id = lsu_req_id;
    next_id = lsu_req_id + 4'd1;
    request.ppn = ops[index].ppn;
    request.tlb_hit = ops[index].tlb_hit;
    request.tlb_fault = ops[index].tlb_fault;
    request.resident = resident.exists(line_of(ops[index].ppn, lsu_req_vaddr));
    request.accept_cycle = cycle;
    if (stale_watch)
      asked_lines[line_of(ops[index].ppn, lsu_req_vaddr)] = 1'b1;
    model.accepted++;
    accepted_total++;
    if (trace)
      $display("%0d accept id %0d %s line %h va %h hit %0d fault %0d", cycle, request.id,
               request.store ? "store" : "load", line_of(request.ppn, request.vaddr), request.vaddr,
               request.tlb_hit, request.tlb_fault);
    in_flight.push_back(request);
    ops[index].state = OP_ISSUED;
    ops[index].tries++;
    ops[index].accept_cycle = cycle;
    if (ops[index].first_accept_cycle < 0)
      ops[index].first_accept_cycle = cycle;
    if (log_accepts)
      accept_log.push_back(cycle);
    tlb_ppn_next <= ops[index].ppn;
    tlb_hit_next <= ops[index].tlb_hit;
    tlb_fault_next <= ops[index].tlb_fault;
  endtask

  // the flush has ended: every line is invalid and L2 holds every dirty line
  function automatic void flush_point();
    if (in_flight.size() != 0)
      fail($sformatf("%0d requests still unanswered when the flush ended", in_flight.size()));
    void'(model.compare_all());
    resident.delete();
  endfunction

  function automatic void count_offer();
    if (!lsu_req_valid || offered < 0)
      return;
    if (ops[offered].measure) begin
      measure_offered++;
      if (lsu_req_ready === 1'b1)
        measure_accepted++;
      else
        fail("workload request not accepted at once");
    end
    if (ops[offered].clean_store) begin
      clean_offered++;
      if (lsu_req_ready === 1'b1)
        clean_accepted++;
    end
  endfunction

  task automatic lsu_drive();
    bit idle;
    idle = 1'b0;
    if (lsu_random && !sweep_active && offered >= 0 && chance(traffic.withdraw_pct)) begin
      ops[offered].state = OP_READY;
      ready_list.push_front(offered);
      offered = -1;
      idle = 1'b1;
    end
    if (lsu_random && live_ops < traffic.live && chance(traffic.offer_pct))
      push_op(random_op());
    if (offered < 0 && !idle)
      offered = lsu_pick();
    if (offered >= 0 && restart_revision && !free_id())
      lsu_idle_drive();
    else if (offered >= 0) begin
      lsu_req_valid_next <= 1'b1;
      lsu_req_store_next <= ops[offered].store;
      lsu_req_vaddr_next <= ops[offered].vaddr;
      lsu_req_size_next <= ops[offered].size;
      lsu_req_signed_next <= ops[offered].sign;
      lsu_req_wdata_next <= ops[offered].wdata;
      lsu_req_id_next <= next_id;
    end else begin
      lsu_idle_drive();
    end
  endtask

  // in the restart revision the id of a load answered WAIT names that load until its forwarded response or
  // the wake-up, so ids still in flight or waiting are skipped
  function automatic bit free_id();
    for (int k = 0; k < 16; k++) begin
      bit [3:0] id;
      bit       used;
      id = next_id + 4'(k);
      used = model.id_waiting(id);
      foreach (in_flight[i])
        if (in_flight[i].id == id)
          used = 1'b1;
      if (!used) begin
        next_id = id;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic lsu_idle_drive();
    lsu_req_valid_next <= 1'b0;
    lsu_req_store_next <= random32() % 2;
    lsu_req_vaddr_next <= 14'(random32());
    lsu_req_size_next <= 2'(random32());
    lsu_req_signed_next <= random32() % 2;
    lsu_req_wdata_next <= random64();
    lsu_req_id_next <= 4'(random32());
  endtask

  task automatic l2_drive();
    l2_miss_ready_next <= chance(miss_ready_pct);
    l2_evict_ready_next <= cycle + 1 >= evict_release && chance(evict_ready_pct);
    if (fill_active && (!fill_beat || cycle >= fill_second_from)) begin
      bit half;
      half = fill_beat ? !fill_current.half : fill_current.half;
      l2_fill_valid_next <= 1'b1;
      l2_fill_buffer_next <= fill_current.buffer;
      l2_fill_half_next <= half;
      l2_fill_data_next <= half ? fill_current.data[511:256] : fill_current.data[255:0];
    end else begin
      l2_fill_valid_next <= 1'b0;
      l2_fill_buffer_next <= 3'(random32());
      l2_fill_half_next <= random32() % 2;
      l2_fill_data_next <= random256();
    end
  endtask

  task automatic core_edge();
    if (reset_tail)
      check_reset_tail();
    reset_tail = core_reset_prev;
    if (core_reset_prev) begin
      check_reset_outputs();
      core_reset_prev = 1'b0;
      sweep_active = 1'b1;
      sweep_start = cycle;
    end
    check_controls();
    if (sweep_active)
      check_sweep_outputs();
    if (ready_watch && lsu_req_ready !== 1'b1)
      fail($sformatf("%s: lsu_req_ready low", ready_watch_what));
    if (sweep_active) begin
      if (lsu_req_ready === 1'b1) begin
        sweep_active = 1'b0;
        sweep_end = cycle;
        sweeps_done++;
        if (cycle - sweep_start < 250 || cycle - sweep_start > 320)
          fail($sformatf("initialization sweep took %0d cycles", cycle - sweep_start));
      end else if (cycle - sweep_start > 1000) begin
        fail("lsu_req_ready never rose after the reset");
        sweep_active = 1'b0;
      end
    end
    response_step();
    wake_step();
    miss_step();
    eviction_step();
    fill_step();
    count_offer();
    accept_step();
    lsu_drive();
    l2_drive();
  endtask

  task automatic core_reset_edge();
    if (core_reset_prev)
      check_reset_outputs();
    if (!core_reset_prev) begin
      reset_edge = cycle;
      reset_response_due = 1'b0;
      foreach (in_flight[i])
        if (in_flight[i].accept_cycle == cycle - 3)
          reset_response_due = 1'b1;
      reset_miss_waiting = l2_miss_valid === 1'b1 && l2_miss_ready === 1'b0;
      reset_evict_waiting = l2_evict_valid === 1'b1 && l2_evict_ready === 1'b0;
      reset_forward_before = lsu_resp_valid === 1'b1 && lsu_resp_forward === 1'b1;
      lsu_reset();
      l2_reset();
      model.core_reset();
      flush_watch = 1'b0;
    end
    core_reset_prev = 1'b1;
    core_reset_acted = 1'b1;
    reset_tail = 1'b0;
    sweep_active = 1'b0;
    tlb_ppn_next <= random32();
    tlb_hit_next <= random32() % 2;
    tlb_fault_next <= random32() % 2;
    lsu_idle_drive();
    l2_miss_ready_next <= random32() % 2;
    l2_evict_ready_next <= random32() % 2;
    l2_fill_valid_next <= 1'b0;
    l2_fill_buffer_next <= 3'(random32());
    l2_fill_half_next <= random32() % 2;
    l2_fill_data_next <= random256();
  endtask

  // AXI4-Lite master, on the edges of the divided clock

  function automatic void check_axi_reset_outputs();
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
        || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("AXI outputs not low after a reset edge: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endfunction

  function automatic void axi_abandon();
    foreach (axi_txns[t])
      if (!axi_txns[t].done && (t == aw_txn || t == b_txn || t == ar_txn || t == r_txn)) begin
        axi_txns[t].done = 1'b1;
        axi_txns[t].abandoned = 1'b1;
        axi_txns[t].response_cycle = cycle;
      end
    aw_txn = -1;
    b_txn = -1;
    ar_txn = -1;
    r_txn = -1;
    b_hold = 1'b0;
    r_hold = 1'b0;
  endfunction

  task automatic axi_idle_write_drive();
    axi_awvalid_next <= 1'b0;
    axi_wvalid_next <= 1'b0;
    axi_awaddr_next <= 8'(random32());
    axi_wdata_next <= random32();
    axi_wstrb_next <= 4'(random32());
  endtask

  task automatic axi_idle_read_drive();
    axi_arvalid_next <= 1'b0;
    axi_araddr_next <= 8'(random32());
  endtask

  task automatic axi_step();
    if (axi_aresetn === 1'b0) begin
      if (axi_reset_prev)
        check_axi_reset_outputs();
      else
        axi_abandon();
      axi_reset_prev = 1'b1;
      axi_reset_acted = 1'b1;
      axi_idle_write_drive();
      axi_idle_read_drive();
      axi_bready_next <= random32() % 2;
      axi_rready_next <= random32() % 2;
      return;
    end
    if (axi_reset_prev) begin
      check_axi_reset_outputs();
      axi_reset_prev = 1'b0;
      axi_release_cycle = cycle;
    end
    if (!axi_reset_acted)
      return;
    if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (axi_awready !== axi_wready)
      fail("axi_awready and axi_wready differ");

    // write response
    if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_hold_resp))
      fail("B response changed or withdrawn before it was accepted");
    b_hold = 1'b0;
    if (axi_bvalid === 1'b1) begin
      if (b_txn < 0) begin
        fail("B response with no write in progress");
      end else if ($isunknown(axi_bresp)) begin
        fail("unknown axi_bresp");
      end else if (axi_bready) begin
        if (trace)
          $display("%0d axi write %h data %h strb %h response %0d", cycle, axi_txns[b_txn].addr,
                   axi_txns[b_txn].data, axi_txns[b_txn].strb, axi_bresp);
        axi_txns[b_txn].resp = axi_bresp;
        axi_txns[b_txn].done = 1'b1;
        axi_txns[b_txn].response_cycle = cycle;
        b_txn = -1;
      end else begin
        b_hold = 1'b1;
        b_hold_resp = axi_bresp;
      end
    end

    // write address and data
    if (aw_txn >= 0 && axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
      axi_txns[aw_txn].accept_cycle = cycle;
      b_txn = aw_txn;
      aw_txn = -1;
    end

    // read data
    if (r_hold && (axi_rvalid !== 1'b1 || axi_rdata !== r_hold_data || axi_rresp !== r_hold_resp))
      fail("R response changed or withdrawn before it was accepted");
    r_hold = 1'b0;
    if (axi_rvalid === 1'b1) begin
      if (r_txn < 0) begin
        fail("R response with no read in progress");
      end else if ($isunknown({axi_rdata, axi_rresp})) begin
        fail("unknown axi_rdata or axi_rresp");
      end else if (axi_rready) begin
        if (trace)
          $display("%0d axi read %h data %h response %0d", cycle, axi_txns[r_txn].addr, axi_rdata, axi_rresp);
        axi_txns[r_txn].resp = axi_rresp;
        axi_txns[r_txn].rdata = axi_rdata;
        axi_txns[r_txn].done = 1'b1;
        axi_txns[r_txn].response_cycle = cycle;
        r_txn = -1;
      end else begin
        r_hold = 1'b1;
        r_hold_data = axi_rdata;
        r_hold_resp = axi_rresp;
      end
    end

    // read address
    if (ar_txn >= 0 && axi_arvalid && axi_arready === 1'b1) begin
      axi_txns[ar_txn].accept_cycle = cycle;
      r_txn = ar_txn;
      ar_txn = -1;
    end

    if (aw_txn < 0 && b_txn < 0 && axi_write_queue.size() > 0)
      aw_txn = axi_write_queue.pop_front();
    if (aw_txn >= 0) begin
      axi_awvalid_next <= 1'b1;
      axi_wvalid_next <= 1'b1;
      axi_awaddr_next <= axi_txns[aw_txn].addr;
      axi_wdata_next <= axi_txns[aw_txn].data;
      axi_wstrb_next <= axi_txns[aw_txn].strb;
    end else begin
      axi_idle_write_drive();
    end
    if (ar_txn < 0 && r_txn < 0 && axi_read_queue.size() > 0)
      ar_txn = axi_read_queue.pop_front();
    if (ar_txn >= 0) begin
      axi_arvalid_next <= 1'b1;
      axi_araddr_next <= axi_txns[ar_txn].addr;
    end else begin
      axi_idle_read_drive();
    end
    axi_bready_next <= chance(axi_ready_pct);
    axi_rready_next <= chance(axi_ready_pct);
  endtask

  // watchdogs

  function automatic void watchdogs();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
    if (in_flight.size() > 0 && cycle - in_flight[0].accept_cycle > RESPONSE_LIMIT) begin
      fail($sformatf("no response for %0d cycles to the request at va %h", RESPONSE_LIMIT, in_flight[0].vaddr));
      void'(in_flight.pop_front());
    end
    if (live_ops > 0 && cycle - last_completion > PROGRESS_LIMIT) begin
      fail($sformatf("no request completed for %0d cycles with %0d in progress", PROGRESS_LIMIT, live_ops));
      last_completion = cycle;
    end
    model.check_waiters();
    if (model.errors >= model.error_limit)
      finish_bench();
  endfunction

  always @(posedge clk) begin
    bit axi_edge;
    cycle++;
    model.cycle = cycle;
    axi_edge = clk_axi_en === 1'b1;

    if (core_reset_acted && axi_reset_acted
        && {lsu_req_ready, l2_fill_ready, axi_awready, axi_wready, axi_arready} !== ready_sample)
      fail($sformatf("a ready changed between clock edges: %b, then %b (lsu, fill, aw, w, ar)", ready_sample,
                     {lsu_req_ready, l2_fill_ready, axi_awready, axi_wready, axi_arready}));
    if (core_reset_acted)
      forward_step();
    if (rst_n === 1'b0)
      core_reset_edge();
    else
      core_edge();
    if (axi_edge)
      axi_step();

    // resets are driven from the edge so that each is sampled by whole cycles
    if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      core_reset_request--;
    end else begin
      rst_n <= 1'b1;
    end
    if (axi_edge) begin
      if (axi_reset_request > 0) begin
        axi_aresetn <= 1'b0;
        axi_reset_request--;
      end else begin
        axi_aresetn <= 1'b1;
      end
    end
    clk_axi_en <= !clk_axi_en;
    watchdogs();
  end

  // the readies are sampled before the inputs change, so a ready that
  // follows an input within the cycle shows at the next rising edge
  always @(negedge clk) begin
    ready_sample = {lsu_req_ready, l2_fill_ready, axi_awready, axi_wready, axi_arready};
    lsu_req_valid = lsu_req_valid_next;
    lsu_req_store = lsu_req_store_next;
    lsu_req_vaddr = lsu_req_vaddr_next;
    lsu_req_size = lsu_req_size_next;
    lsu_req_signed = lsu_req_signed_next;
    lsu_req_wdata = lsu_req_wdata_next;
    lsu_req_id = lsu_req_id_next;
    tlb_ppn = tlb_ppn_next;
    tlb_hit = tlb_hit_next;
    tlb_fault = tlb_fault_next;
    l2_miss_ready = l2_miss_ready_next;
    l2_fill_valid = l2_fill_valid_next;
    l2_fill_buffer = l2_fill_buffer_next;
    l2_fill_half = l2_fill_half_next;
    l2_fill_data = l2_fill_data_next;
    l2_evict_ready = l2_evict_ready_next;
    axi_awvalid = axi_awvalid_next;
    axi_awaddr = axi_awaddr_next;
    axi_wvalid = axi_wvalid_next;
    axi_wdata = axi_wdata_next;
    axi_wstrb = axi_wstrb_next;
    axi_bready = axi_bready_next;
    axi_arvalid = axi_arvalid_next;
    axi_araddr = axi_araddr_next;
    axi_rready = axi_rready_next;
  end

  // program steps, run on the falling edge

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_op(int index);
    longint start;
    start = cycle;
    while (ops[index].state != OP_COMPLETE) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("request at va %h never completed", ops[index].vaddr));
        finish_bench();
      end
    end
  endtask

  task automatic run_op(int index);
    push_op(index);
    wait_op(index);
  endtask

  task automatic wait_ops_done();
    longint start;
    start = cycle;
    while (live_ops > 0) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("%0d requests never completed", live_ops));
        finish_bench();
      end
    end
  endtask

  // wait until nothing moves on any channel
  task automatic settle();
    int     quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 24) begin
      @(negedge clk);
      if (live_ops == 0 && in_flight.size() == 0 && model.quiet() && model.buffers_idle() && l2_idle()
          && lsu_wake_valid !== 1'b1 && lsu_resp_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > 40000) begin
        fail("the cache never became idle");
        finish_bench();
      end
    end
  endtask

  function automatic int axi_start(bit write, bit [7:0] addr, bit [31:0] data, bit [3:0] strb);
    axi_txn_t txn;
    txn.write = write;
    txn.addr = addr;
    txn.data = data;
    txn.strb = strb;
    txn.resp = 2'd0;
    txn.rdata = '0;
    txn.done = 1'b0;
    txn.abandoned = 1'b0;
    txn.accept_cycle = -1;
    txn.response_cycle = -1;
    axi_txns[axi_txn_count] = txn;
    if (write)
      axi_write_queue.push_back(axi_txn_count);
    else
      axi_read_queue.push_back(axi_txn_count);
    axi_txn_count++;
    return axi_txn_count - 1;
  endfunction

  task automatic axi_wait(int txn);
    longint start;
    start = cycle;
    while (!axi_txns[txn].done) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("AXI %s of address %h never answered", axi_txns[txn].write ? "write" : "read",
                       axi_txns[txn].addr));
        finish_bench();
      end
    end
  endtask

  task automatic axi_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb, output bit [1:0] resp);
    int txn;
    txn = axi_start(1'b1, addr, data, strb);
    axi_wait(txn);
    resp = axi_txns[txn].resp;
  endtask

  task automatic axi_read(bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int txn;
    txn = axi_start(1'b0, addr, '0, '0);
    axi_wait(txn);
    data = axi_txns[txn].rdata;
    resp = axi_txns[txn].resp;
  endtask

  task automatic expect_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb, bit [1:0] expected);
    bit [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != expected)
      fail($sformatf("AXI write of %h to %h answered %0d, expected %0d", data, addr, resp, expected));
  endtask

  task automatic expect_read(bit [7:0] addr, bit [31:0] expected, bit [1:0] expected_resp);
    bit [31:0] data;
    bit [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp != expected_resp || data != expected)
      fail($sformatf("AXI read of %h returned %h with response %0d, expected %h with %0d",
                     addr, data, resp, expected, expected_resp));
  endtask

  task automatic read_register(bit [7:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != OKAY)
      fail($sformatf("AXI read of register %h answered %0d", addr, resp));
  endtask

  // flush with nothing offered, then compare L2 with the image
  task automatic flush_and_compare();
    bit [31:0] status;
    longint    start;
    settle();
    expect_write(REG_FLUSH, 32'h1, 4'hf, OKAY);
    start = cycle;
    do begin
      read_register(REG_FLUSH, status);
      if (cycle - start > 30000) begin
        fail("flush never ended");
        finish_bench();
      end
    end while (status[0]);
    settle();
    flush_point();
  endtask

  // the first access to any line after a flush must miss
  task automatic check_lines_empty(int count);
    int shown;
    shown = 0;
    foreach (fetched_lines[line]) begin
      int index;
      if (shown >= count)
        break;
      index = load_op(line[37:6], line[7:6], line[5:0], 6'd0, 2'd3, 1'b0);
      run_op(index);
      if (ops[index].status == STATUS_DONE)
        fail($sformatf("line %h hit after the flush", line));
      shown++;
    end
    settle();
  endtask

  task automatic start_run();
    bit [31:0] info;
    bit [31:0] status;
    core_reset_request = 6;
    axi_reset_request = 3;
    while (!axi_reset_acted || axi_reset_prev || axi_reset_request > 0 || !sweep_active)
      tick();
    read_register(REG_FLUSH, status);
    if (sweep_active && status != 32'h2)
      fail($sformatf("FLUSH reads %h during the initialization sweep, expected 2", status));
    // an unmapped address that differs from FLUSH in bit 7, while FLUSH reads nonzero
    expect_read(8'h88, 32'h0, SLVERR);
    // INFO holds LINE_BUFFERS (2 to 6) and, in bit 8, EARLY_RESTART
    read_register(REG_INFO, info);
    if (info[3:0] < 4'd2 || info[3:0] > 4'd6 || (info & ~32'h0000_010f) != 32'h0)
      fail($sformatf("INFO reads %h, expected LINE_BUFFERS of 2 to 6 in bits 3:0 and nothing above bit 8", info));
    info_value = info;
    expect_read(REG_INFO, info_value, OKAY);
    model.line_buffers = int'(info[3:0]);
    info_read = 1'b1;
    restart_revision = info[8];
    model.restart = info[8];
    if (!restart_revision && forward_before_info >= 0)
      fail($sformatf("lsu_resp_forward was set at cycle %0d, and INFO bit 8 reads 0", forward_before_info));
    expect_read(REG_ALIAS_MOVES, 32'h0, OKAY);
    expect_read(REG_PAIRED_EVICTS, 32'h0, OKAY);
    expect_read(REG_SAME_SET, 32'h0, OKAY);
    expect_read(REG_WAY_DISABLE, 32'h0, OKAY);
    while (sweeps_done == 0)
      tick();
  endtask

  task automatic end_run();
    lsu_random = 1'b0;
    strict_order = 1'b0;
    fill_hold = 1'b0;
    expect_no_evictions = 1'b0;
    expect_no_misses = 1'b0;
    wait_ops_done();
    settle();
    flush_and_compare();
    check_lines_empty(6);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d requests, %0d loads and %0d stores done, %0d waits, %0d retries, %0d faults, %0d misses, %0d evictions, %0d forwarded",
             test_name, accepted_total, model.done_loads, model.done_stores, model.waits, model.retries,
             model.faults, model.misses, model.evictions, model.forwards);
  endtask

  `include "l1d_tb_tests.svh"

  initial begin
    finished = 1'b0;
    cycle = 0;
    info_read = 1'b0;
    restart_revision = 1'b0;
    forward_before_info = -1;
    seed = 1;
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = mix64(64'(seed) ^ 64'h5eed_0000_0000_0000);
    if (rng == 0)
      rng = 64'h1;
    model = new();
    cycle_limit = 200000;

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    clk_axi_en = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    lsu_req_valid = 1'b0;
    lsu_req_store = 1'b0;
    lsu_req_vaddr = '0;
    lsu_req_size = '0;
    lsu_req_signed = 1'b0;
    lsu_req_wdata = '0;
    lsu_req_id = '0;
    tlb_ppn = '0;
    tlb_hit = 1'b0;
    tlb_fault = 1'b0;
    l2_miss_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_buffer = '0;
    l2_fill_half = 1'b0;
    l2_fill_data = '0;
    l2_evict_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    lsu_req_valid_next = lsu_req_valid;
    lsu_req_store_next = lsu_req_store;
    lsu_req_vaddr_next = lsu_req_vaddr;
    lsu_req_size_next = lsu_req_size;
    lsu_req_signed_next = lsu_req_signed;
    lsu_req_wdata_next = lsu_req_wdata;
    lsu_req_id_next = lsu_req_id;
    tlb_ppn_next = tlb_ppn;
    tlb_hit_next = tlb_hit;
    tlb_fault_next = tlb_fault;
    l2_miss_ready_next = l2_miss_ready;
    l2_fill_valid_next = l2_fill_valid;
    l2_fill_buffer_next = l2_fill_buffer;
    l2_fill_half_next = l2_fill_half;
    l2_fill_data_next = l2_fill_data;
    l2_evict_ready_next = l2_evict_ready;
    axi_awvalid_next = axi_awvalid;
    axi_awaddr_next = axi_awaddr;
    axi_wvalid_next = axi_wvalid;
    axi_wdata_next = axi_wdata;
    axi_wstrb_next = axi_wstrb;
    axi_bready_next = axi_bready;
    axi_arvalid_next = axi_arvalid;
    axi_araddr_next = axi_araddr;
    axi_rready_next = axi_rready;
    ready_sample = '0;
    core_reset_request = 0;
    axi_reset_request = 0;
    core_reset_prev = 1'b0;
    core_reset_acted = 1'b0;
    axi_reset_prev = 1'b0;
    axi_reset_acted = 1'b0;
    sweep_active = 1'b0;
    ready_watch = 1'b0;
    ready_watch_what = "";
    sweep_start = 0;
    sweep_end = 0;
    sweeps_done = 0;
    axi_release_cycle = 0;
    op_count = 0;
    live_ops = 0;
    offered = -1;
    lsu_random = 1'b0;
    strict_order = 1'b0;
    next_id = 4'(seed);
    last_completion = 0;
    measure_offered = 0;
    measure_accepted = 0;
    clean_offered = 0;
    clean_accepted = 0;
    load_to_use_max = 0;
    accepted_total = 0;
    log_accepts = 1'b0;
    fill_active = 1'b0;
    fill_beat = 1'b0;
    fill_hold = 1'b0;
    fill_gap = 0;
    fill_second_from = 0;
    foreach (wake_at[b])
      wake_at[b] = -1;
    reset_edge = 0;
    reset_response_due = 1'b0;
    reset_miss_waiting = 1'b0;
    reset_evict_waiting = 1'b0;
    reset_forward_before = 1'b0;
    stale_watch = 1'b0;
    reset_tail = 1'b0;
    miss_ready_pct = 100;
    evict_ready_pct = 100;
    fill_ready_min = 2;
    fill_ready_max = 6;
    fill_start_pct = 100;
    miss_pending = 1'b0;
    evict_pending = 1'b0;
    evict_partial = 1'b0;
    expect_no_evictions = 1'b0;
    expect_no_misses = 1'b0;
    flush_watch = 1'b0;
    evict_release = 0;
    victim_watch = 1'b0;
    evict_meetings = 0;
    axi_txn_count = 0;
    aw_txn = -1;
    b_txn = -1;
    ar_txn = -1;
    r_txn = -1;
    b_hold = 1'b0;
    r_hold = 1'b0;
    axi_ready_pct = 100;
    traffic = '{store_pct: 40, misaligned_pct: 2, tlb_miss_pct: 3, fault_pct: 2,
                offer_pct: 60, withdraw_pct: 3, live: 8, reuse_pct: 50, alias_pct: 20};

    counter_last = '{0, 0, 0};
    start_run();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random("mixed");
      "aliases":      test_random("aliases");
      "capacity":     test_random("capacity");
      "backpressure": test_backpressure();
      "tlb":          test_tlb();
      "flush":        test_flush();
      "waydisable":   test_way_disable();
      "registers":    test_registers();
      "resets":       test_resets();
      "hazards": begin
        test_hazards();
        test_buffers();
        if (restart_revision)
          test_forward();
      end
      "forward":      test_forward();
      "cases":        test_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
    finish_bench();
  end

endmodule
