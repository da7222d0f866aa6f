module l1d_load_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         capture,
  input  logic [127:0] word,
  input  logic         word_high,
  input  logic [2:0]   offset,
  input  logic [1:0]   size,
  input  logic         sign,
  input  logic         respond,
  input  logic         restart,
  input  logic [63:0]  restart_data,
  output logic [63:0]  load_data
);

  logic [63:0] doubleword;
  logic [63:0] shifted;
  logic [63:0] extended;

  always_ff @(posedge clk) begin
    if (capture) begin
      doubleword <= word_high ? word[127:64] : word[63:0];
    end
  end

  assign shifted = doubleword >> {offset, 3'b000};

  always_comb begin
    case (size)
      2'd0: extended = {{56{sign & shifted[7]}}, shifted[7:0]};
      2'd1: extended = {{48{sign & shifted[15]}}, shifted[15:0]};
      2'd2: extended = {{32{sign & shifted[31]}}, shifted[31:0]};
      default: extended = shifted;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      load_data <= '0;
    end else begin
      load_data <= respond ? extended : (restart ? restart_data : 64'd0);
    end
  end

endmodule
