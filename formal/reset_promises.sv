module reset_history (
  input  logic clk,
  input  logic rst_n,
  output logic reset_last,
  output logic reset_before_last
);

  initial begin
    reset_last = 1'b0;
    reset_before_last = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_last <= !rst_n;
    reset_before_last <= reset_last;
  end

endmodule

module pipeline_promises (
  input logic clk,
  input logic rst_n,
  input logic decide_valid
);

  logic reset_last;
  logic reset_before_last;

  reset_history history (.*);

  always_comb begin
    if (reset_last) begin
      no_decision_after_reset: assert (!decide_valid);
    end
  end

endmodule

module arbiter_promises (
  input logic clk,
  input logic rst_n,
  input logic capture_valid
);

  logic reset_last;
  logic reset_before_last;

  reset_history history (.*);

  always_comb begin
    if (reset_last || reset_before_last) begin
      no_capture_after_reset: assert (!capture_valid);
    end
  end

endmodule

module reverse_index_promises (
  input logic clk,
  input logic write_valid,
  input logic write_accept
);

  always_comb begin
    if (write_accept) begin
      accepts_offered_write: assert (write_valid);
    end
  end

endmodule

bind l1d_pipeline pipeline_promises pipeline_checks (.*);
bind l1d_arbiter arbiter_promises arbiter_checks (.*);
bind l1d_reverse_index reverse_index_promises reverse_index_checks (.*);
