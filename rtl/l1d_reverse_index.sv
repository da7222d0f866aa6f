module l1d_reverse_index (
  input  logic         clk,

  input  logic         clear_valid,
  input  logic [7:0]   clear_set,
  input  logic [3:0]   clear_mask,

  input  logic         write_valid,
  input  logic [1:0]   write_way,
  input  logic [7:0]   write_set,
  input  logic [33:0]  write_data,
  output logic         write_accept,

  input  logic         read_request,
  input  logic [7:0]   read_set,
  output logic         read_grant,
  output logic         same_set_stall,

  input  logic         decide_allocate,
  input  logic [7:0]   decide_set,
  input  logic [3:0]   line_valid,
  input  logic [31:0]  line_set,
  input  logic [29:0]  compare_address,
  output logic [3:0]   entry_valid,
  output logic [119:0] entry_address,
  output logic [7:0]   entry_color,
  output logic [3:0]   alias_way
);

  logic [3:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [33:0]  macro_write_data;
  logic [135:0] read_data;
  logic [3:0]   line_conflict;
  logic         conflict;
  logic         port_free;

  // a miss deciding now may clear entries in its own set and in the sets of the four lines it can evict
  for (genvar way = 0; way < 4; way++) begin : line_check
    assign line_conflict[way] = line_valid[way] & (line_set[way*8 +: 8] == read_set);
  end

  assign conflict = decide_allocate & ((decide_set == read_set) | (|line_conflict));
  assign port_free = ~clear_valid & ~write_valid;
  assign read_grant = read_request & port_free & ~conflict;
  assign same_set_stall = read_request & conflict;
  assign write_accept = write_valid & ~clear_valid;

  always_comb begin
    macro_enable = 4'b0000;
    macro_write = 1'b0;
    macro_address = read_set;
    macro_write_data = write_data;
    if (clear_valid) begin
      macro_enable = clear_mask;
      macro_write = 1'b1;
      macro_address = clear_set;
      macro_write_data = '0;
    end else if (write_valid) begin
      macro_enable[write_way] = 1'b1;
      macro_write = 1'b1;
      macro_address = write_set;
    end else if (read_grant) begin
      macro_enable = 4'b1111;
    end
  end

  // valid, physical address bits 43:14, color, spare
  for (genvar way = 0; way < 4; way++) begin : bank
    l1d_sram_256x34 ram (
      .clk(clk),
      .ce(macro_enable[way]),
      .we(macro_write),
      .addr(macro_address),
      .wdata(macro_write_data),
      .rdata(read_data[way*34 +: 34])
    );

    assign entry_valid[way] = read_data[way*34 + 33];
    assign entry_address[way*30 +: 30] = read_data[way*34 + 3 +: 30];
    assign entry_color[way*2 +: 2] = read_data[way*34 + 1 +: 2];
    assign alias_way[way] = entry_valid[way] & (entry_address[way*30 +: 30] == compare_address);
  end

endmodule
