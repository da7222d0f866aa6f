module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // A two-state simulator has no X, so a stale read gets random data there.
  logic probe;
  bit four_state;

  initial begin
    probe = 1'bx;
    four_state = $isunknown(probe);
  end

  function automatic logic [127:0] unknown_word();
    logic [127:0] word;
    word = 'x;
    if (!four_state) begin
      for (int i = 0; i <= 127; i += 32) begin
        word = {word, 32'($urandom)};
      end
    end
    return word;
  endfunction

  // Controls are decoded at the edge, because Verilator returned wrong read
  // data from a decode by continuous assignment.
  always @(posedge clk) begin
    automatic logic address_known = !$isunknown(addr_in);
    automatic logic selected = ce_in === 1'b1;
    automatic logic idle = ce_in === 1'b0;

    // read data lasts one cycle
    if (selected && we_in === 1'b0 && address_known) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= unknown_word();
    end

    // whole-word write, and corruption on unknown controls
    if (selected && we_in === 1'b1 && address_known) begin
      memory[addr_in] <= wd_in;
    end else if (!idle && we_in !== 1'b0) begin
      if (address_known) begin
        memory[addr_in] <= unknown_word();
      end else begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= unknown_word();
        end
      end
    end
  end

endmodule
