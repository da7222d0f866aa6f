module flush_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic       in_eviction,
  input logic [3:0] pending
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // a victim is pending only in the eviction state
  always_comb begin
    if (reset_seen) begin
      pending_only_in_eviction: assert (pending == 4'd0 || in_eviction);
    end
  end

endmodule

bind l1d_flush flush_invariants invariants (
  .clk(clk),
  .rst_n(rst_n),
  .in_eviction(state == EVICT),
  .pending(pending)
);
