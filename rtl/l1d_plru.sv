module l1d_plru (
  input  logic       clk,
  input  logic [7:0] read_set,
  output logic [1:0] victim_way,
  input  logic       update_valid,
  input  logic [7:0] update_set,
  input  logic [1:0] update_way,
  input  logic       clear_valid,
  input  logic [7:0] clear_set
);

  // bit 0 is set when the lower pair was used last, bit 1 when way 0 was, bit 2 when way 2 was
  logic [2:0] state [256];
  logic [2:0] current;

  assign current = state[read_set];
  assign victim_way = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      state[clear_set] <= 3'b000;
    end else if (update_valid) begin
      if (update_way[1]) begin
        state[update_set][0] <= 1'b0;
        state[update_set][2] <= ~update_way[0];
      end else begin
        state[update_set][0] <= 1'b1;
        state[update_set][1] <= ~update_way[0];
      end
    end
  end

endmodule
