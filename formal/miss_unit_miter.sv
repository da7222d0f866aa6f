module miss_unit_miter #(
  parameter int LINE_BUFFERS = 4,
  parameter bit AFTER_RESET = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic [3:0]                  way_enable,
  input  logic [37:0]                 lookup_line,
  input  logic [7:0]                  lookup_index,
  input  logic                        decide_valid,
  input  logic [37:0]                 decide_line,
  input  logic [7:0]                  decide_index,
  input  logic                        decide_store,
  input  logic                        decide_half,
  input  logic [3:0]                  decide_tag_valid,
  input  logic [127:0]                decide_tag,
  input  logic [2*LINE_BUFFERS-1:0]   decide_match,
  input  logic                        decide_rev_done,
  input  logic [3:0]                  entry_valid,
  input  logic [119:0]                entry_address,
  input  logic [7:0]                  entry_color,
  input  logic [3:0]                  alias_way,
  input  logic [1:0]                  plru_way,
  input  logic                        rev_write_accept,
  input  logic                        store_write,
  input  logic [7:0]                  store_index,
  input  logic [1:0]                  store_way,
  input  logic                        slot_grant,
  input  logic [2:0]                  slot_current_owner,
  input  logic                        capture_valid,
  input  logic                        capture_flush,
  input  logic [2:0]                  capture_operation,
  input  logic [3:0]                  capture_owner,
  input  logic [135:0]                tag_read_data,
  input  logic [511:0]                line_read_data,
  input  logic                        flush_victim_valid,
  input  logic [7:0]                  flush_victim_set,
  input  logic [1:0]                  flush_victim_way,
  input  logic [37:0]                 flush_victim_line,
  input  logic                        flush_victim_dirty,
  input  logic                        l2_miss_ready,
  input  logic                        l2_fill_valid,
  input  logic [2:0]                  l2_fill_buffer,
  input  logic                        l2_fill_half,
  input  logic [255:0]                l2_fill_data,
  input  logic                        l2_evict_ready
);

  localparam int LB = LINE_BUFFERS;

  // outputs of the unit as written
  logic [2*LB-1:0] lookup_match;
  logic            decide_allocate;
  logic            decide_wait;
  logic [3:0]      decide_buffer;
  logic            decide_restart;
  logic            rev_write_valid;
  logic [1:0]      rev_write_way;
  logic [7:0]      rev_write_set;
  logic [33:0]     rev_write_data;
  logic            slot_request;
  logic [2:0]      slot_operation;
  logic [7:0]      slot_set;
  logic [1:0]      slot_way;
  logic [3:0]      slot_owner;
  logic [33:0]     slot_tag_data;
  logic [511:0]    slot_line_data;
  logic            flush_victim_accept;
  logic            idle;
  logic            fill_touch_valid;
  logic [7:0]      fill_touch_set;
  logic [1:0]      fill_touch_way;
  logic            l2_miss_valid;
  logic [37:0]     l2_miss_addr;
  logic            l2_miss_half;
  logic [2:0]      l2_miss_buffer;
  logic            l2_fill_ready;
  logic            l2_evict_valid;
  logic [37:0]     l2_evict_addr;
  logic            l2_evict_half;
  logic [255:0]    l2_evict_data;
  logic            lsu_wake_valid;
  logic [3:0]      lsu_wake_buffer;
  logic            wake_next;
  logic [3:0]      wake_next_buffer;
  logic            beat_valid;
  logic [2:0]      beat_buffer;
  logic            beat_half;
  logic [255:0]    beat_data;
  logic            alias_move_event;
  logic            paired_evict_event;

  l1d_miss_unit #(
    .LINE_BUFFERS(LB)
  ) original (
    .*
  );

  // the mutant's outputs are read through its instance
  l1d_miss_unit_mutant #(
    .LINE_BUFFERS(LB)
  ) mutant (
    .*,
    .lookup_match(),
    .decide_allocate(),
    .decide_wait(),
    .decide_buffer(),
    .decide_restart(),
    .rev_write_valid(),
    .rev_write_way(),
    .rev_write_set(),
    .rev_write_data(),
    .slot_request(),
    .slot_operation(),
    .slot_set(),
    .slot_way(),
    .slot_owner(),
    .slot_tag_data(),
    .slot_line_data(),
    .flush_victim_accept(),
    .idle(),
    .fill_touch_valid(),
    .fill_touch_set(),
    .fill_touch_way(),
    .l2_miss_valid(),
    .l2_miss_addr(),
    .l2_miss_half(),
    .l2_miss_buffer(),
    .l2_fill_ready(),
    .l2_evict_valid(),
    .l2_evict_addr(),
    .l2_evict_half(),
    .l2_evict_data(),
    .lsu_wake_valid(),
    .lsu_wake_buffer(),
    .wake_next(),
    .wake_next_buffer(),
    .beat_valid(),
    .beat_buffer(),
    .beat_half(),
    .beat_data(),
    .alias_move_event(),
    .paired_evict_event()
  );

  // reset history
  logic reset_seen = 1'b0;
  logic reset_last = 1'b0;
  logic reset_before_last = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    reset_last <= !rst_n;
    reset_before_last <= reset_last;
  end

  // registers that a decision writes into the buffers and queue entries that a reset leaves free
  logic rewritten_equal;

  always_comb begin
    rewritten_equal = original.last_way == mutant.last_way;
    rewritten_equal &= original.last_victim[1] == mutant.last_victim[1];
    rewritten_equal &= original.last_victim_set[1] == mutant.last_victim_set[1];
    rewritten_equal &= original.fill_way[0] == mutant.fill_way[0];
    rewritten_equal &= original.fill_depend[0] == mutant.fill_depend[0];
    for (int index = 0; index < 2; index++) begin
      rewritten_equal &= original.victim_line[index] == mutant.victim_line[index];
      rewritten_equal &= original.victim_set[index] == mutant.victim_set[index];
      rewritten_equal &= original.victim_way[index] == mutant.victim_way[index];
      rewritten_equal &= original.victim_paired[index] == mutant.victim_paired[index];
      rewritten_equal &= original.queue_way[index] == mutant.queue_way[index];
      rewritten_equal &= original.queue_set[index] == mutant.queue_set[index];
      rewritten_equal &= original.queue_data[index] == mutant.queue_data[index];
    end
  end

  // every other register, and the waiter flag of a valid fill buffer, since a free buffer's flag is not read
  logic kept_equal;

  always_comb begin
    kept_equal = 1'b1;
    for (int index = 0; index < LB; index++) begin
      if (index != 0) begin
        kept_equal &= original.fill_way[index] == mutant.fill_way[index];
        kept_equal &= original.fill_depend[index] == mutant.fill_depend[index];
      end
      if (index >= 2) begin
        kept_equal &= original.victim_line[index] == mutant.victim_line[index];
        kept_equal &= original.victim_set[index] == mutant.victim_set[index];
        kept_equal &= original.victim_way[index] == mutant.victim_way[index];
        kept_equal &= original.victim_paired[index] == mutant.victim_paired[index];
      end
      kept_equal &= original.fill_valid[index] == mutant.fill_valid[index];
      kept_equal &= original.fill_line[index] == mutant.fill_line[index];
      kept_equal &= original.fill_set[index] == mutant.fill_set[index];
      kept_equal &= original.fill_move[index] == mutant.fill_move[index];
      kept_equal &= original.fill_source[index] == mutant.fill_source[index];
      kept_equal &= original.fill_store[index] == mutant.fill_store[index];
      kept_equal &= original.fill_half[index] == mutant.fill_half[index];
      kept_equal &= original.fill_need_source_tag[index] == mutant.fill_need_source_tag[index];
      kept_equal &= original.fill_need_source_read[index] == mutant.fill_need_source_read[index];
      kept_equal &= original.fill_need_miss[index] == mutant.fill_need_miss[index];
      kept_equal &= original.fill_first_beat[index] == mutant.fill_first_beat[index];
      kept_equal &= original.fill_have_data[index] == mutant.fill_have_data[index];
      kept_equal &= original.fill_written[index] == mutant.fill_written[index];
      kept_equal &= original.fill_age[index] == mutant.fill_age[index];
      kept_equal &= !original.fill_valid[index] || original.fill_waited[index] == mutant.fill_waited[index];
      kept_equal &= original.fill_dirty[index] == mutant.fill_dirty[index];
      kept_equal &= original.fill_data[index] == mutant.fill_data[index];
      kept_equal &= original.victim_valid[index] == mutant.victim_valid[index];
      kept_equal &= original.victim_need_tag[index] == mutant.victim_need_tag[index];
      kept_equal &= original.victim_need_read[index] == mutant.victim_need_read[index];
      kept_equal &= original.victim_dirty[index] == mutant.victim_dirty[index];
      kept_equal &= original.victim_have_data[index] == mutant.victim_have_data[index];
      kept_equal &= original.victim_sending[index] == mutant.victim_sending[index];
      kept_equal &= original.victim_sent[index] == mutant.victim_sent[index];
      kept_equal &= original.victim_age[index] == mutant.victim_age[index];
      kept_equal &= original.victim_waited[index] == mutant.victim_waited[index];
      kept_equal &= original.victim_data[index] == mutant.victim_data[index];
    end
    for (int index = 0; index < 4; index++) begin
      if (index >= 2) begin
        kept_equal &= original.queue_way[index] == mutant.queue_way[index];
        kept_equal &= original.queue_set[index] == mutant.queue_set[index];
        kept_equal &= original.queue_data[index] == mutant.queue_data[index];
      end
      kept_equal &= original.held_color_early[index] == mutant.held_color_early[index];
    end
    kept_equal &= original.last_victim[0] == mutant.last_victim[0];
    kept_equal &= original.last_victim_set[0] == mutant.last_victim_set[0];
    kept_equal &= original.queue_head == mutant.queue_head;
    kept_equal &= original.queue_count == mutant.queue_count;
    kept_equal &= original.held_main_early == mutant.held_main_early;
    kept_equal &= original.last_fill == mutant.last_fill;
    kept_equal &= original.last_fill_set == mutant.last_fill_set;
    kept_equal &= original.last_fill_source == mutant.last_fill_source;
    kept_equal &= original.last_fill_move == mutant.last_fill_move;
    kept_equal &= original.lsu_wake_valid == mutant.lsu_wake_valid;
    kept_equal &= original.lsu_wake_buffer == mutant.lsu_wake_buffer;
    kept_equal &= original.l2_miss_valid == mutant.l2_miss_valid;
    kept_equal &= original.l2_miss_addr == mutant.l2_miss_addr;
    kept_equal &= original.l2_miss_half == mutant.l2_miss_half;
    kept_equal &= original.l2_miss_buffer == mutant.l2_miss_buffer;
    kept_equal &= original.l2_fill_ready == mutant.l2_fill_ready;
    kept_equal &= original.fill_in_valid == mutant.fill_in_valid;
    kept_equal &= original.fill_in_buffer == mutant.fill_in_buffer;
    kept_equal &= original.fill_in_half == mutant.fill_in_half;
    kept_equal &= original.fill_in_data == mutant.fill_in_data;
    kept_equal &= original.l2_evict_valid == mutant.l2_evict_valid;
    kept_equal &= original.l2_evict_half == mutant.l2_evict_half;
    kept_equal &= original.l2_evict_addr == mutant.l2_evict_addr;
    kept_equal &= original.l2_evict_data == mutant.l2_evict_data;
    kept_equal &= original.evict_owner == mutant.evict_owner;
    kept_equal &= original.evict_upper == mutant.evict_upper;
  end

  // both copies power up alike, and the first cycle is a reset cycle
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
      assume (kept_equal & rewritten_equal);
    end
  end

  // A mutant of the reset may leave the two copies apart until a decision writes these registers again. That
  // takes two cycles if the neighbours that share the reset keep their promises: the decision stage of the
  // pipeline and the slot and capture registers of the arbiter take the same reset, a capture follows its
  // grant by two cycles, and the reverse index accepts only a write that is offered.
  logic settled;

  if (AFTER_RESET) begin : promises
    assign settled = !reset_last & !reset_before_last;

    always_comb begin
      if (reset_last) begin
        assume (!decide_valid);
      end
      if (reset_last | reset_before_last) begin
        assume (!capture_valid);
      end
      assume (!rev_write_accept | rev_write_valid);
    end
  end else begin : always_settled
    assign settled = 1'b1;
  end

  always_comb begin
    if (reset_seen) begin
      registers_equal: assert (kept_equal && (rewritten_equal || !settled));

      // outputs that are read in every cycle
      controls_equal: assert (
        {lookup_match, decide_allocate, decide_wait, decide_buffer, decide_restart, rev_write_valid, slot_request,
         flush_victim_accept, idle, fill_touch_valid, l2_miss_valid, l2_fill_ready, l2_evict_valid, lsu_wake_valid,
         lsu_wake_buffer, wake_next, wake_next_buffer, beat_valid, alias_move_event, paired_evict_event} ==
        {mutant.lookup_match, mutant.decide_allocate, mutant.decide_wait, mutant.decide_buffer, mutant.decide_restart,
         mutant.rev_write_valid, mutant.slot_request, mutant.flush_victim_accept, mutant.idle, mutant.fill_touch_valid,
         mutant.l2_miss_valid, mutant.l2_fill_ready, mutant.l2_evict_valid, mutant.lsu_wake_valid,
         mutant.lsu_wake_buffer, mutant.wake_next, mutant.wake_next_buffer, mutant.beat_valid, mutant.alias_move_event,
         mutant.paired_evict_event});

      // outputs that are read with their valid, compared in every cycle once the copies have settled
      rev_write_equal: assert ((!rev_write_valid && !settled) ||
        {rev_write_way, rev_write_set, rev_write_data} ==
        {mutant.rev_write_way, mutant.rev_write_set, mutant.rev_write_data});
      slot_equal: assert ((!slot_request && !settled) ||
        {slot_operation, slot_set, slot_way, slot_owner} ==
        {mutant.slot_operation, mutant.slot_set, mutant.slot_way, mutant.slot_owner});
      fill_touch_equal: assert ((!fill_touch_valid && !settled) ||
        {fill_touch_set, fill_touch_way} == {mutant.fill_touch_set, mutant.fill_touch_way});

      // data outputs
      slot_data_equal: assert ({slot_tag_data, slot_line_data} == {mutant.slot_tag_data, mutant.slot_line_data});
      miss_equal: assert ({l2_miss_addr, l2_miss_half, l2_miss_buffer} ==
        {mutant.l2_miss_addr, mutant.l2_miss_half, mutant.l2_miss_buffer});
      evict_equal: assert ({l2_evict_addr, l2_evict_half, l2_evict_data} ==
        {mutant.l2_evict_addr, mutant.l2_evict_half, mutant.l2_evict_data});
      beat_equal: assert ({beat_buffer, beat_half, beat_data} == {mutant.beat_buffer, mutant.beat_half, mutant.beat_data});
    end
  end

endmodule
