module l1d_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        alias_move,
  input  logic        paired_evict,
  input  logic        same_set_stall,
  output logic [31:0] alias_moves,
  output logic [31:0] paired_evicts,
  output logic [31:0] same_set_stalls
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alias_moves <= '0;
      paired_evicts <= '0;
      same_set_stalls <= '0;
    end else begin
      if (alias_move) begin
        alias_moves <= alias_moves + 32'd1;
      end
      if (paired_evict) begin
        paired_evicts <= paired_evicts + 32'd1;
      end
      if (same_set_stall) begin
        same_set_stalls <= same_set_stalls + 32'd1;
      end
    end
  end

endmodule
