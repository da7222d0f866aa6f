module flush_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         flush_request,
  input  logic [3:0]   way_disable_request,
  input  logic         pipeline_idle,
  input  logic         buffers_idle,
  input  logic         slot_grant,
  input  logic [135:0] tag_read_data,
  input  logic         victim_accept
);

  // outputs of the unit as written
  logic [3:0]  way_disable_applied;
  logic        flush_busy;
  logic        init_busy;
  logic        hold_next;
  logic        slot_request;
  logic [2:0]  slot_operation;
  logic [7:0]  slot_set;
  logic [3:0]  slot_mask;
  logic        rev_clear_valid;
  logic [7:0]  rev_clear_set;
  logic [3:0]  rev_clear_mask;
  logic        plru_clear_valid;
  logic [7:0]  plru_clear_set;
  logic        victim_valid;
  logic [7:0]  victim_set;
  logic [1:0]  victim_way;
  logic [37:0] victim_line;
  logic        victim_dirty;

  l1d_flush original (
    .*
  );

  // the mutant's outputs are read through its instance
  l1d_flush_mutant mutant (
    .*,
    .way_disable_applied(),
    .flush_busy(),
    .init_busy(),
    .hold_next(),
    .slot_request(),
    .slot_operation(),
    .slot_set(),
    .slot_mask(),
    .rev_clear_valid(),
    .rev_clear_set(),
    .rev_clear_mask(),
    .plru_clear_valid(),
    .plru_clear_set(),
    .victim_valid(),
    .victim_set(),
    .victim_way(),
    .victim_line(),
    .victim_dirty()
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  // every register of the two copies
  logic state_equal;

  assign state_equal = (original.state == mutant.state) & (original.set == mutant.set) &
                       (original.walk_mask == mutant.walk_mask) & (original.disabling == mutant.disabling) &
                       (original.pending == mutant.pending) & (original.tags == mutant.tags) &
                       (original.flush_pending == mutant.flush_pending) & (original.flush_busy == mutant.flush_busy) &
                       (original.init_busy == mutant.init_busy) &
                       (original.way_disable_applied == mutant.way_disable_applied);

  // both copies power up alike, and the first cycle is a reset cycle
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
      assume (state_equal);
    end
  end

  always_comb begin
    if (reset_seen) begin
      registers_equal: assert (state_equal);
      outputs_equal: assert (
        {way_disable_applied, flush_busy, init_busy, hold_next, slot_request, slot_operation, slot_set, slot_mask,
         rev_clear_valid, rev_clear_set, rev_clear_mask, plru_clear_valid, plru_clear_set, victim_valid, victim_set,
         victim_way, victim_line, victim_dirty} ==
        {mutant.way_disable_applied, mutant.flush_busy, mutant.init_busy, mutant.hold_next, mutant.slot_request,
         mutant.slot_operation, mutant.slot_set, mutant.slot_mask, mutant.rev_clear_valid, mutant.rev_clear_set,
         mutant.rev_clear_mask, mutant.plru_clear_valid, mutant.plru_clear_set, mutant.victim_valid, mutant.victim_set,
         mutant.victim_way, mutant.victim_line, mutant.victim_dirty});
    end
  end

endmodule
