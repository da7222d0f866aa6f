module l1d_tag_array (
  input  logic         clk,
  input  logic [3:0]   macro_enable,
  input  logic [3:0]   macro_write,
  input  logic [7:0]   macro_address,
  input  logic [33:0]  macro_write_data,
  input  logic [31:0]  page,
  input  logic [3:0]   way_enable,
  output logic [135:0] read_data,
  output logic [3:0]   hit_way,
  output logic         hit_clean
);

  logic [3:0] clean_way;

  for (genvar way = 0; way < 4; way++) begin : bank
    l1d_sram_256x34 ram (
      .clk(clk),
      .ce(macro_enable[way]),
      .we(macro_write[way]),
      .addr(macro_address),
      .wdata(macro_write_data),
      .rdata(read_data[way*34 +: 34])
    );

    // valid, dirty, physical address bits 43:12
    assign hit_way[way] = way_enable[way] & read_data[way*34 + 33] & (read_data[way*34 +: 32] == page);
    assign clean_way[way] = hit_way[way] & ~read_data[way*34 + 32];
  end

  assign hit_clean = |clean_way;

endmodule
