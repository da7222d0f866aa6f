module l1d_data_array (
  input  logic         clk,
  input  logic [15:0]  macro_enable,
  input  logic [15:0]  macro_write,
  input  logic [31:0]  bank_address,
  input  logic         line_write,
  input  logic [511:0] line_write_data,
  input  logic [1:0]   select_way,
  input  logic [1:0]   select_bank,
  input  logic [127:0] store_data,
  input  logic [15:0]  store_mask,
  input  logic [1:0]   line_way,
  output logic [127:0] word,
  output logic [511:0] line_read_data
);

  logic [127:0] group_word [4];
  logic [127:0] byte_mask;

  for (genvar index = 0; index < 16; index++) begin : mask_bit
    assign byte_mask[index*8 +: 8] = {8{store_mask[index]}};
  end

  // one group per 16-byte bank, holding that bank of the four ways
  for (genvar bank = 0; bank < 4; bank++) begin : group
    logic [127:0] read_data [4];
    logic [127:0] merged;
    logic [127:0] write_data;

    for (genvar way = 0; way < 4; way++) begin : way_ram
      l1d_sram_256x128 ram (
        .clk(clk),
        .ce(macro_enable[way*4 + bank]),
        .we(macro_write[way*4 + bank]),
        .addr(bank_address[bank*8 +: 8]),
        .wdata(write_data),
        .rdata(read_data[way])
      );
    end

    assign group_word[bank] = read_data[select_way];

    // store merge
    assign merged = (group_word[bank] & ~byte_mask) | (store_data & byte_mask);
    assign write_data = line_write ? line_write_data[bank*128 +: 128] : merged;

    assign line_read_data[bank*128 +: 128] = read_data[line_way];
  end

  assign word = group_word[select_bank];

endmodule
