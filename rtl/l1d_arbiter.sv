module l1d_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         lsu_req_valid,
  input  logic [7:0]   lsu_req_index,
  output logic         lsu_req_ready,
  output logic         request_accept,

  input  logic         hold_next,
  input  logic         delay_next,
  input  logic         dirty_next,
  input  logic         store_in_a,
  input  logic         served_store,
  input  logic         dirty_valid,
  input  logic [7:0]   dirty_set,
  input  logic [1:0]   dirty_way,
  input  logic [31:0]  dirty_tag,

  input  logic         flush_slot_request,
  input  logic [2:0]   flush_slot_operation,
  input  logic [7:0]   flush_slot_set,
  input  logic [3:0]   flush_slot_mask,
  output logic         flush_slot_grant,
  input  logic         miss_slot_request,
  input  logic [2:0]   miss_slot_operation,
  input  logic [7:0]   miss_slot_set,
  input  logic [1:0]   miss_slot_way,
  input  logic [3:0]   miss_slot_owner,
  output logic         miss_slot_grant,

  output logic [3:0]   slot_owner,
  output logic         slot_data_busy,
  input  logic [33:0]  slot_tag_data,
  output logic         capture_valid,
  output logic [2:0]   capture_operation,
  output logic [3:0]   capture_owner,
  output logic         capture_flush,
  output logic [1:0]   capture_way,

  input  logic         read_valid,
  input  logic [7:0]   read_index,
  input  logic [1:0]   read_bank,
  input  logic         store_write,
  input  logic [7:0]   store_index,
  input  logic [1:0]   store_bank,
  input  logic [1:0]   store_way,

  output logic [3:0]   tag_enable,
  output logic [3:0]   tag_write,
  output logic [7:0]   tag_address,
  output logic [33:0]  tag_write_data,
  output logic [15:0]  data_enable,
  output logic [15:0]  data_write,
  output logic [31:0]  data_address,
  output logic         data_line_write
);

  localparam logic [2:0] TAG_READ = 3'd0;
  localparam logic [2:0] EVICT = 3'd1;
  localparam logic [2:0] MOVE_READ = 3'd2;
  localparam logic [2:0] LINE_WRITE = 3'd3;
  localparam logic [2:0] CLEAR = 3'd4;

  // a slot owns the tag macros, and the data macros too for line operations, so it is granted only in a
  // cycle that accepts no request and leaves no store behind in the pipeline
  logic grant_allowed;
  logic ready_next;

  assign grant_allowed = ~lsu_req_ready & ~delay_next & ~served_store & ~store_in_a;
  assign flush_slot_grant = flush_slot_request & grant_allowed;
  assign miss_slot_grant = miss_slot_request & grant_allowed & ~flush_slot_request;

  // ready drops once for a request newly delayed, and the delay stage empties while it is low
  assign ready_next = ~hold_next & ~flush_slot_request & ~miss_slot_request & ~(delay_next & lsu_req_ready) &
                      ~dirty_next;
  assign request_accept = lsu_req_valid & lsu_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lsu_req_ready <= 1'b0;
    end else begin
      lsu_req_ready <= ready_next;
    end
  end

  // slot registers
  logic       slot_valid;
  logic [2:0] slot_operation;
  logic [7:0] slot_set;
  logic [1:0] slot_way;
  logic [3:0] slot_mask;
  logic       slot_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      slot_valid <= flush_slot_grant | miss_slot_grant;
      capture_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_slot_grant) begin
      slot_operation <= flush_slot_operation;
      slot_set <= flush_slot_set;
      slot_way <= 2'd0;
      slot_mask <= flush_slot_mask;
      slot_owner <= 4'd0;
      slot_flush <= 1'b1;
    end else if (miss_slot_grant) begin
      slot_operation <= miss_slot_operation;
      slot_set <= miss_slot_set;
      slot_way <= miss_slot_way;
      slot_mask <= 4'd0;
      slot_owner <= miss_slot_owner;
      slot_flush <= 1'b0;
    end
    if (slot_valid) begin
      capture_operation <= slot_operation;
      capture_owner <= slot_owner;
      capture_flush <= slot_flush;
      capture_way <= slot_way;
    end
  end

  assign slot_data_busy = slot_valid & ((slot_operation == EVICT) | (slot_operation == MOVE_READ) |
                                        (slot_operation == LINE_WRITE));

  // tag macros
  logic [3:0]  internal_enable;
  logic [3:0]  slot_way_select;
  logic [7:0]  internal_address;

  assign slot_way_select = 4'b0001 << slot_way;

  always_comb begin
    internal_enable = 4'b0000;
    tag_write = 4'b0000;
    internal_address = dirty_set;
    tag_write_data = {2'b11, dirty_tag};
    if (slot_valid) begin
      internal_address = slot_set;
      tag_write_data = '0;
      case (slot_operation)
        TAG_READ: begin
          internal_enable = 4'b1111;
        end
        EVICT, MOVE_READ: begin
          internal_enable = slot_way_select;
          tag_write = slot_way_select;
        end
        LINE_WRITE: begin
          internal_enable = slot_way_select;
          tag_write = slot_way_select;
          tag_write_data = slot_tag_data;
        end
        CLEAR: begin
          internal_enable = slot_mask;
          tag_write = slot_mask;
        end
        default: begin
        end
      endcase
    end else if (dirty_valid) begin
      internal_enable = 4'b0001 << dirty_way;
      tag_write = internal_enable;
    end
  end

  assign tag_enable = lsu_req_ready ? {4{lsu_req_valid}} : internal_enable;
  assign tag_address = lsu_req_ready ? lsu_req_index : internal_address;

  // data macros
  always_comb begin
    data_enable = 16'd0;
    data_write = 16'd0;
    data_address = {4{read_index}};
    data_line_write = 1'b0;
    if (slot_data_busy) begin
      data_address = {4{slot_set}};
      data_line_write = slot_operation == LINE_WRITE;
      for (int bank = 0; bank < 4; bank++) begin
        data_enable[slot_way*4 + bank] = 1'b1;
        data_write[slot_way*4 + bank] = slot_operation == LINE_WRITE;
      end
    end else begin
      if (read_valid) begin
        for (int way = 0; way < 4; way++) begin
          data_enable[way*4 + int'(read_bank)] = 1'b1;
        end
      end
      if (store_write) begin
        data_enable[store_way*4 + store_bank] = 1'b1;
        data_write[store_way*4 + store_bank] = 1'b1;
        // constant selects, because synthesis writes a variable one back as a part-select at a negative
        // offset, which a two-state simulator reads wrongly
        for (int bank = 0; bank < 4; bank++) begin
          if (store_bank == 2'(bank)) begin
            data_address[bank*8 +: 8] = store_index;
          end
        end
      end
    end
  end

endmodule
