// the restart revision is built with L1D_EARLY_RESTART defined as 1
`ifndef L1D_EARLY_RESTART
`define L1D_EARLY_RESTART 0
`endif

module wulfenite_l1d #(
  parameter int LINE_BUFFERS = 4,
  parameter bit EARLY_RESTART = 1'(`L1D_EARLY_RESTART)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_axi_en,

  // load-store unit
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic         lsu_req_store,
  input  logic [13:0]  lsu_req_vaddr,
  input  logic [1:0]   lsu_req_size,
  input  logic         lsu_req_signed,
  input  logic [63:0]  lsu_req_wdata,
  input  logic [3:0]   lsu_req_id,
  output logic         lsu_resp_valid,
  output logic [3:0]   lsu_resp_id,
  output logic [1:0]   lsu_resp_status,
  output logic [3:0]   lsu_resp_buffer,
  output logic         lsu_resp_forward,
  output logic [63:0]  lsu_resp_data,
  output logic         lsu_wake_valid,
  output logic [3:0]   lsu_wake_buffer,

  // data TLB, for the request accepted one cycle earlier
  input  logic [31:0]  tlb_ppn,
  input  logic         tlb_hit,
  input  logic         tlb_fault,

  // L2 miss, fill and eviction channels
  output logic         l2_miss_valid,
  input  logic         l2_miss_ready,
  output logic [37:0]  l2_miss_addr,
  output logic         l2_miss_half,
  output logic [2:0]   l2_miss_buffer,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [2:0]   l2_fill_buffer,
  input  logic         l2_fill_half,
  input  logic [255:0] l2_fill_data,
  output logic         l2_evict_valid,
  input  logic         l2_evict_ready,
  output logic [37:0]  l2_evict_addr,
  output logic         l2_evict_half,
  output logic [255:0] l2_evict_data,

  // AXI4-Lite slave on clk_axi
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LB = LINE_BUFFERS;

  // internal state takes the reset one cycle late from a register, to keep the load on the reset pin small,
  // and the port flops take the pin as well, so that every ready and valid is low from the first reset edge
  logic reset_delayed;

  always_ff @(posedge clk) begin
    reset_delayed <= rst_n;
  end

  // divided clock for the register block
  logic clk_axi;

  l1d_clock_gate axi_clock_gate (
    .clk(clk),
    .enable(clk_axi_en),
    .test_enable(scan_en),
    .gated_clk(clk_axi)
  );

`ifndef SYNTHESIS
  // enable never high in two cycles running
  axi_enable_alternates: assert property (@(posedge clk) disable iff (!rst_n) clk_axi_en |-> !$past(clk_axi_en))
    else $error("clk_axi_en high in two clk cycles running");
`endif

  assign scan_out = 8'd0;

  // control registers
  logic [3:0]  way_disable_request;
  logic [3:0]  way_disable_applied;
  logic        flush_request;
  logic        flush_busy;
  logic        flush_queued;
  logic        init_busy;
  logic [31:0] alias_moves;
  logic [31:0] paired_evicts;
  logic [31:0] same_set_stalls;

  l1d_regs #(
    .LINE_BUFFERS(LINE_BUFFERS),
    .EARLY_RESTART(EARLY_RESTART)
  ) regs (
    .clk_axi(clk_axi),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .way_disable_request(way_disable_request),
    .flush_request(flush_request),
    .way_disable_applied(way_disable_applied),
    .flush_busy(flush_busy),
    .flush_queued(flush_queued),
    .init_busy(init_busy),
    .alias_moves(alias_moves),
    .paired_evicts(paired_evicts),
    .same_set_stalls(same_set_stalls)
  );

  // arbitration and request pipeline
  logic         request_accept;
  logic         hold_next;
  logic         delay_next;
  logic         dirty_next;
  logic         store_in_a;
  logic         served_store;
  logic         pipeline_idle;
  logic         dirty_valid;
  logic [7:0]   dirty_set;
  logic [1:0]   dirty_way;
  logic [31:0]  dirty_tag;

  logic         flush_slot_request;
  logic [2:0]   flush_slot_operation;
  logic [7:0]   flush_slot_set;
  logic [3:0]   flush_slot_mask;
  logic         flush_slot_grant;
  logic         miss_slot_request;
  logic [2:0]   miss_slot_operation;
  logic [7:0]   miss_slot_set;
  logic [1:0]   miss_slot_way;
  logic [3:0]   miss_slot_owner;
  logic         miss_slot_grant;
  logic [3:0]   slot_owner;
  logic         slot_data_busy;
  logic [33:0]  slot_tag_data;
  logic [511:0] slot_line_data;
  logic         capture_valid;
  logic [2:0]   capture_operation;
  logic [3:0]   capture_owner;
  logic         capture_flush;
  logic [1:0]   capture_way;

  logic         read_valid;
  logic [7:0]   read_index;
  logic [1:0]   read_bank;
  logic         store_write;
  logic [7:0]   store_index;
  logic [1:0]   store_bank;
  logic [1:0]   store_way;
  logic [127:0] store_data;
  logic [15:0]  store_mask;
  logic [1:0]   select_way;
  logic [1:0]   select_bank;
  logic         select_high;

  logic [3:0]   tag_enable;
  logic [3:0]   tag_write;
  logic [7:0]   tag_address;
  logic [33:0]  tag_write_data;
  logic [135:0] tag_read_data;
  logic [3:0]   hit_way;
  logic         hit_clean;
  logic [15:0]  data_enable;
  logic [15:0]  data_write;
  logic [31:0]  data_address;
  logic         data_line_write;
  logic [127:0] word;
  logic [511:0] line_read_data;

  l1d_arbiter arbiter (
    .clk(clk),
    .rst_n(reset_delayed),
    .port_rst_n(rst_n),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_index(lsu_req_vaddr[13:6]),
    .lsu_req_ready(lsu_req_ready),
    .request_accept(request_accept),
    .hold_next(hold_next),
    .delay_next(delay_next),
    .dirty_next(dirty_next),
    .store_in_a(store_in_a),
    .served_store(served_store),
    .dirty_valid(dirty_valid),
    .dirty_set(dirty_set),
    .dirty_way(dirty_way),
    .dirty_tag(dirty_tag),
    .flush_slot_request(flush_slot_request),
    .flush_slot_operation(flush_slot_operation),
    .flush_slot_set(flush_slot_set),
    .flush_slot_mask(flush_slot_mask),
    .flush_slot_grant(flush_slot_grant),
    .miss_slot_request(miss_slot_request),
    .miss_slot_operation(miss_slot_operation),
    .miss_slot_set(miss_slot_set),
    .miss_slot_way(miss_slot_way),
    .miss_slot_owner(miss_slot_owner),
    .miss_slot_grant(miss_slot_grant),
    .slot_owner(slot_owner),
    .slot_data_busy(slot_data_busy),
    .slot_tag_data(slot_tag_data),
    .capture_valid(capture_valid),
    .capture_operation(capture_operation),
    .capture_owner(capture_owner),
    .capture_flush(capture_flush),
    .capture_way(capture_way),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_bank(read_bank),
    .store_write(store_write),
    .store_index(store_index),
    .store_bank(store_bank),
    .store_way(store_way),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_address(tag_address),
    .tag_write_data(tag_write_data),
    .data_enable(data_enable),
    .data_write(data_write),
    .data_address(data_address),
    .data_line_write(data_line_write)
  );

  l1d_tag_array tag_array (
    .clk(clk),
    .macro_enable(tag_enable),
    .macro_write(tag_write),
    .macro_address(tag_address),
    .macro_write_data(tag_write_data),
    .page(tlb_ppn),
    .way_enable(~way_disable_applied),
    .read_data(tag_read_data),
    .hit_way(hit_way),
    .hit_clean(hit_clean)
  );

  l1d_data_array data_array (
    .clk(clk),
    .macro_enable(data_enable),
    .macro_write(data_write),
    .bank_address(data_address),
    .line_write(data_line_write),
    .line_write_data(slot_line_data),
    .select_way(select_way),
    .select_bank(select_bank),
    .store_data(store_data),
    .store_mask(store_mask),
    .line_way(capture_way),
    .word(word),
    .line_read_data(line_read_data)
  );

  // miss lookup and decision
  logic [37:0]         lookup_line;
  logic [7:0]          lookup_index;
  logic [2*LB-1:0]     lookup_match;
  logic                rev_read_request;
  logic [7:0]          rev_read_set;
  logic                rev_read_grant;
  logic                decide_valid;
  logic [37:0]         decide_line;
  logic [7:0]          decide_index;
  logic                decide_store;
  logic                decide_half;
  logic [3:0]          decide_tag_valid;
  logic [127:0]        decide_tag;
  logic [2*LB-1:0]     decide_match;
  logic                decide_rev_done;
  logic                decide_allocate;
  logic                decide_wait;
  logic [3:0]          decide_buffer;
  logic                decide_restart;
  logic                restart_enter;
  logic [3:0]          restart_enter_id;
  logic [5:0]          restart_enter_offset;
  logic                response_free;
  logic                restart_valid;
  logic [3:0]          restart_id;
  logic [63:0]         restart_data;
  logic                hit_update;
  logic [7:0]          hit_set;
  logic [1:0]          hit_update_way;
  logic                load_capture;
  logic [2:0]          load_offset;
  logic [1:0]          load_size;
  logic                load_signed;
  logic                load_respond;

  l1d_pipeline #(
    .LINE_BUFFERS(LINE_BUFFERS)
  ) pipeline (
    .clk(clk),
    .rst_n(reset_delayed),
    .port_rst_n(rst_n),
    .request_accept(request_accept),
    .request_store(lsu_req_store),
    .request_address(lsu_req_vaddr),
    .request_size(lsu_req_size),
    .request_signed(lsu_req_signed),
    .request_data(lsu_req_wdata),
    .request_id(lsu_req_id),
    .tlb_ppn(tlb_ppn),
    .tlb_hit(tlb_hit),
    .tlb_fault(tlb_fault),
    .hit_way(hit_way),
    .hit_clean(hit_clean),
    .tag_read_data(tag_read_data),
    .slot_data_busy(slot_data_busy),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_bank(read_bank),
    .store_write(store_write),
    .store_index(store_index),
    .store_bank(store_bank),
    .store_way(store_way),
    .store_data(store_data),
    .store_mask(store_mask),
    .select_way(select_way),
    .select_bank(select_bank),
    .select_high(select_high),
    .delay_next(delay_next),
    .dirty_next(dirty_next),
    .store_in_a(store_in_a),
    .served_store(served_store),
    .idle(pipeline_idle),
    .dirty_valid(dirty_valid),
    .dirty_set(dirty_set),
    .dirty_way(dirty_way),
    .dirty_tag(dirty_tag),
    .lookup_line(lookup_line),
    .lookup_index(lookup_index),
    .lookup_match(lookup_match),
    .rev_read_request(rev_read_request),
    .rev_read_set(rev_read_set),
    .rev_read_grant(rev_read_grant),
    .decide_valid(decide_valid),
    .decide_line(decide_line),
    .decide_index(decide_index),
    .decide_store(decide_store),
    .decide_half(decide_half),
    .decide_tag_valid(decide_tag_valid),
    .decide_tag(decide_tag),
    .decide_match(decide_match),
    .decide_rev_done(decide_rev_done),
    .decide_wait(decide_wait),
    .decide_buffer(decide_buffer),
    .decide_restart(decide_restart),
    .restart_enter(restart_enter),
    .restart_enter_id(restart_enter_id),
    .restart_enter_offset(restart_enter_offset),
    .response_free(response_free),
    .restart_valid(restart_valid),
    .restart_id(restart_id),
    .hit_update(hit_update),
    .hit_set(hit_set),
    .hit_update_way(hit_update_way),
    .load_capture(load_capture),
    .load_offset(load_offset),
    .load_size(load_size),
    .load_signed(load_signed),
    .load_respond(load_respond),
    .lsu_resp_valid(lsu_resp_valid),
    .lsu_resp_id(lsu_resp_id),
    .lsu_resp_status(lsu_resp_status),
    .lsu_resp_buffer(lsu_resp_buffer),
    .lsu_resp_forward(lsu_resp_forward)
  );

  l1d_load_align load_align (
    .clk(clk),
    .rst_n(reset_delayed),
    .port_rst_n(rst_n),
    .capture(load_capture),
    .word(word),
    .word_high(select_high),
    .offset(load_offset),
    .size(load_size),
    .sign(load_signed),
    .respond(load_respond),
    .restart(restart_valid),
    .restart_data(restart_data),
    .load_data(lsu_resp_data)
  );

  // reverse index and the one-cycle alias loop
  logic         rev_clear_valid;
  logic [7:0]   rev_clear_set;
  logic [3:0]   rev_clear_mask;
  logic         rev_write_valid;
  logic [1:0]   rev_write_way;
  logic [7:0]   rev_write_set;
  logic [33:0]  rev_write_data;
  logic         rev_write_accept;
  logic         same_set_stall;
  logic [31:0]  line_set;
  logic [3:0]   entry_valid;
  logic [119:0] entry_address;
  logic [7:0]   entry_color;
  logic [3:0]   alias_way;

  for (genvar way = 0; way < 4; way++) begin : main_line
    assign line_set[way*8 +: 8] = {decide_tag[way*32 +: 2], decide_index[5:0]};
  end

  l1d_reverse_index reverse_index (
    .clk(clk),
    .clear_valid(rev_clear_valid),
    .clear_set(rev_clear_set),
    .clear_mask(rev_clear_mask),
    .write_valid(rev_write_valid),
    .write_way(rev_write_way),
    .write_set(rev_write_set),
    .write_data(rev_write_data),
    .write_accept(rev_write_accept),
    .read_request(rev_read_request),
    .read_set(rev_read_set),
    .read_grant(rev_read_grant),
    .same_set_stall(same_set_stall),
    .decide_allocate(decide_allocate),
    .decide_set(decide_line[7:0]),
    .line_valid(decide_tag_valid),
    .line_set(line_set),
    .compare_address(decide_line[37:8]),
    .entry_valid(entry_valid),
    .entry_address(entry_address),
    .entry_color(entry_color),
    .alias_way(alias_way)
  );

  // pseudo-LRU
  logic       plru_clear_valid;
  logic [7:0] plru_clear_set;
  logic [1:0] plru_way;
  logic       fill_touch_valid;
  logic [7:0] fill_touch_set;
  logic [1:0] fill_touch_way;

  l1d_plru plru (
    .clk(clk),
    .read_set(decide_index),
    .victim_way(plru_way),
    .update_valid(hit_update | fill_touch_valid),
    .update_set(fill_touch_valid ? fill_touch_set : hit_set),
    .update_way(fill_touch_valid ? fill_touch_way : hit_update_way),
    .clear_valid(plru_clear_valid),
    .clear_set(plru_clear_set)
  );

  // line buffers and L2 channels
  logic         buffers_idle;
  logic         flush_victim_valid;
  logic [7:0]   flush_victim_set;
  logic [1:0]   flush_victim_way;
  logic [37:0]  flush_victim_line;
  logic         flush_victim_dirty;
  logic         flush_victim_accept;
  logic         alias_move_event;
  logic         paired_evict_event;
  logic         wake_next;
  logic [3:0]   wake_next_buffer;
  logic         beat_valid;
  logic [2:0]   beat_buffer;
  logic         beat_half;
  logic [255:0] beat_data;

  l1d_miss_unit #(
    .LINE_BUFFERS(LINE_BUFFERS)
  ) miss_unit (
    .clk(clk),
    .rst_n(reset_delayed),
    .port_rst_n(rst_n),
    .way_enable(~way_disable_applied),
    .lookup_line(lookup_line),
    .lookup_index(lookup_index),
    .lookup_match(lookup_match),
    .decide_valid(decide_valid),
    .decide_line(decide_line),
    .decide_index(decide_index),
    .decide_store(decide_store),
    .decide_half(decide_half),
    .decide_tag_valid(decide_tag_valid),
    .decide_tag(decide_tag),
    .decide_match(decide_match),
    .decide_rev_done(decide_rev_done),
    .entry_valid(entry_valid),
    .entry_address(entry_address),
    .entry_color(entry_color),
    .alias_way(alias_way),
    .plru_way(plru_way),
    .decide_allocate(decide_allocate),
    .decide_wait(decide_wait),
    .decide_buffer(decide_buffer),
    .decide_restart(decide_restart),
    .rev_write_valid(rev_write_valid),
    .rev_write_way(rev_write_way),
    .rev_write_set(rev_write_set),
    .rev_write_data(rev_write_data),
    .rev_write_accept(rev_write_accept),
    .store_write(store_write),
    .store_index(store_index),
    .store_way(store_way),
    .slot_request(miss_slot_request),
    .slot_operation(miss_slot_operation),
    .slot_set(miss_slot_set),
    .slot_way(miss_slot_way),
    .slot_owner(miss_slot_owner),
    .slot_grant(miss_slot_grant),
    .slot_current_owner(slot_owner[2:0]),
    .slot_tag_data(slot_tag_data),
    .slot_line_data(slot_line_data),
    .capture_valid(capture_valid),
    .capture_flush(capture_flush),
    .capture_operation(capture_operation),
    .capture_owner(capture_owner),
    .tag_read_data(tag_read_data),
    .line_read_data(line_read_data),
    .flush_victim_valid(flush_victim_valid),
    .flush_victim_set(flush_victim_set),
    .flush_victim_way(flush_victim_way),
    .flush_victim_line(flush_victim_line),
    .flush_victim_dirty(flush_victim_dirty),
    .flush_victim_accept(flush_victim_accept),
    .idle(buffers_idle),
    .fill_touch_valid(fill_touch_valid),
    .fill_touch_set(fill_touch_set),
    .fill_touch_way(fill_touch_way),
    .l2_miss_valid(l2_miss_valid),
    .l2_miss_ready(l2_miss_ready),
    .l2_miss_addr(l2_miss_addr),
    .l2_miss_half(l2_miss_half),
    .l2_miss_buffer(l2_miss_buffer),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_buffer(l2_fill_buffer),
    .l2_fill_half(l2_fill_half),
    .l2_fill_data(l2_fill_data),
    .l2_evict_valid(l2_evict_valid),
    .l2_evict_ready(l2_evict_ready),
    .l2_evict_addr(l2_evict_addr),
    .l2_evict_half(l2_evict_half),
    .l2_evict_data(l2_evict_data),
    .lsu_wake_valid(lsu_wake_valid),
    .lsu_wake_buffer(lsu_wake_buffer),
    .wake_next(wake_next),
    .wake_next_buffer(wake_next_buffer),
    .beat_valid(beat_valid),
    .beat_buffer(beat_buffer),
    .beat_half(beat_half),
    .beat_data(beat_data),
    .alias_move_event(alias_move_event),
    .paired_evict_event(paired_evict_event)
  );

  // restart revision: the critical word of a fill answers a waiting load
  if (EARLY_RESTART) begin : restart
    l1d_pending_loads pending_loads (
      .clk(clk),
      .rst_n(reset_delayed),
      .enter(restart_enter),
      .enter_id(restart_enter_id),
      .enter_buffer(decide_buffer[2:0]),
      .enter_offset(restart_enter_offset),
      .enter_size(load_size),
      .enter_signed(load_signed),
      .beat_valid(beat_valid),
      .beat_buffer(beat_buffer),
      .beat_half(beat_half),
      .beat_data(beat_data),
      .wake(wake_next),
      .wake_buffer(wake_next_buffer),
      .response_free(response_free),
      .restart_valid(restart_valid),
      .restart_id(restart_id),
      .restart_data(restart_data)
    );
  end else begin : base
    assign restart_valid = 1'b0;
    assign restart_id = 4'd0;
    assign restart_data = 64'd0;
  end

  // sweep, flush and way disable
  l1d_flush flush (
    .clk(clk),
    .rst_n(reset_delayed),
    .port_rst_n(rst_n),
    .flush_request(flush_request),
    .way_disable_request(way_disable_request),
    .way_disable_applied(way_disable_applied),
    .flush_busy(flush_busy),
    .flush_queued(flush_queued),
    .init_busy(init_busy),
    .hold_next(hold_next),
    .pipeline_idle(pipeline_idle),
    .buffers_idle(buffers_idle),
    .slot_request(flush_slot_request),
    .slot_operation(flush_slot_operation),
    .slot_set(flush_slot_set),
    .slot_mask(flush_slot_mask),
    .slot_grant(flush_slot_grant),
    .tag_read_data(tag_read_data),
    .rev_clear_valid(rev_clear_valid),
    .rev_clear_set(rev_clear_set),
    .rev_clear_mask(rev_clear_mask),
    .plru_clear_valid(plru_clear_valid),
    .plru_clear_set(plru_clear_set),
    .victim_valid(flush_victim_valid),
    .victim_set(flush_victim_set),
    .victim_way(flush_victim_way),
    .victim_line(flush_victim_line),
    .victim_dirty(flush_victim_dirty),
    .victim_accept(flush_victim_accept)
  );

  l1d_event_counters counters (
    .clk(clk),
    .rst_n(reset_delayed),
    .alias_move(alias_move_event),
    .paired_evict(paired_evict_event),
    .same_set_stall(same_set_stall),
    .alias_moves(alias_moves),
    .paired_evicts(paired_evicts),
    .same_set_stalls(same_set_stalls)
  );

endmodule
