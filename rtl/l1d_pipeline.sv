module l1d_pipeline #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  input  logic                        request_accept,
  input  logic                        request_store,
  input  logic [13:0]                 request_address,
  input  logic [1:0]                  request_size,
  input  logic                        request_signed,
  input  logic [63:0]                 request_data,
  input  logic [3:0]                  request_id,

  input  logic [31:0]                 tlb_ppn,
  input  logic                        tlb_hit,
  input  logic                        tlb_fault,
  input  logic [3:0]                  hit_way,
  input  logic                        hit_clean,
  input  logic [135:0]                tag_read_data,

  input  logic                        slot_data_busy,
  output logic                        read_valid,
  output logic [7:0]                  read_index,
  output logic [1:0]                  read_bank,
  output logic                        store_write,
  output logic [7:0]                  store_index,
  output logic [1:0]                  store_bank,
  output logic [1:0]                  store_way,
  output logic [127:0]                store_data,
  output logic [15:0]                 store_mask,
  output logic [1:0]                  select_way,
  output logic [1:0]                  select_bank,
  output logic                        select_high,

  output logic                        delay_next,
  output logic                        dirty_next,
  output logic                        store_in_a,
  output logic                        served_store,
  output logic                        idle,
  output logic                        dirty_valid,
  output logic [7:0]                  dirty_set,
  output logic [1:0]                  dirty_way,
  output logic [31:0]                 dirty_tag,

  output logic [37:0]                 lookup_line,
  output logic [7:0]                  lookup_index,
  input  logic [2*LINE_BUFFERS-1:0]   lookup_match,
  output logic                        rev_read_request,
  output logic [7:0]                  rev_read_set,
  input  logic                        rev_read_grant,

  output logic                        decide_valid,
  output logic [37:0]                 decide_line,
  output logic [7:0]                  decide_index,
  output logic                        decide_store,
  output logic                        decide_half,
  output logic [3:0]                  decide_tag_valid,
  output logic [127:0]                decide_tag,
  output logic [2*LINE_BUFFERS-1:0]   decide_match,
  output logic                        decide_rev_done,
  input  logic                        decide_wait,
  input  logic [3:0]                  decide_buffer,
  input  logic                        decide_restart,

  output logic                        restart_enter,
  output logic [3:0]                  restart_enter_id,
  output logic [5:0]                  restart_enter_offset,
  output logic                        response_free,
  input  logic                        restart_valid,
  input  logic [3:0]                  restart_id,

  output logic                        hit_update,
  output logic [7:0]                  hit_set,
  output logic [1:0]                  hit_update_way,

  output logic                        load_capture,
  output logic [2:0]                  load_offset,
  output logic [1:0]                  load_size,
  output logic                        load_signed,
  output logic                        load_respond,

  output logic                        lsu_resp_valid,
  output logic [3:0]                  lsu_resp_id,
  output logic [1:0]                  lsu_resp_status,
  output logic [3:0]                  lsu_resp_buffer,
  output logic                        lsu_resp_forward
);

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RETRY = 2'd2;
  localparam logic [1:0] FAULT = 2'd3;

  typedef struct packed {
    logic         store;
    logic         sign;
    logic [1:0]   size;
    logic [13:0]  address;
    logic [3:0]   id;
    logic [127:0] store_data;
    logic [15:0]  store_mask;
    logic         fault;
    logic         retry;
    logic         hit;
    logic         miss;
    logic [1:0]   way;
    logic [31:0]  page;
    logic [3:0]   tag_valid;
    logic [127:0] tag;
  } stage_t;

  typedef struct packed {
    logic         store;
    logic         sign;
    logic [1:0]   size;
    logic [13:0]  address;
    logic [3:0]   id;
    logic         fault;
    logic         retry;
    logic         hit;
    logic         miss;
    logic [31:0]  page;
    logic [3:0]   tag_valid;
    logic [127:0] tag;
  } response_t;

  // stage A: request registers
  logic        a_valid;
  logic        a_store;
  logic        a_signed;
  logic [1:0]  a_size;
  logic [13:0] a_address;
  logic [63:0] a_data;
  logic [3:0]  a_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= request_accept;
    end
  end

  // the request registers load in every cycle, so that the request reaches only their inputs and the tag macros
  always_ff @(posedge clk) begin
    a_store <= request_store;
    a_signed <= request_signed;
    a_size <= request_size;
    a_address <= request_address;
    a_data <= request_data;
    a_id <= request_id;
  end

  // stage A: translation and tag compare
  stage_t     a_result;
  logic       misaligned;
  logic       a_ok;
  logic [1:0] hit_index;
  logic [15:0] size_mask;

  always_comb begin
    case (a_size)
      2'd0: misaligned = 1'b0;
      2'd1: misaligned = a_address[0];
      2'd2: misaligned = |a_address[1:0];
      default: misaligned = |a_address[2:0];
    endcase
    case (a_size)
      2'd0: size_mask = 16'h0001;
      2'd1: size_mask = 16'h0003;
      2'd2: size_mask = 16'h000f;
      default: size_mask = 16'h00ff;
    endcase
    hit_index = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_way[way]) begin
        hit_index = 2'(way);
      end
    end
  end

  assign a_ok = tlb_hit & ~tlb_fault & ~misaligned;

  always_comb begin
    a_result.store = a_store;
    a_result.sign = a_signed;
    a_result.size = a_size;
    a_result.address = a_address;
    a_result.id = a_id;
    a_result.store_data = {64'd0, a_data} << {a_address[3:0], 3'b000};
    a_result.store_mask = size_mask << a_address[3:0];
    a_result.fault = misaligned | tlb_fault;
    a_result.retry = ~misaligned & ~tlb_fault & ~tlb_hit;
    a_result.hit = a_ok & (|hit_way);
    a_result.miss = a_ok & ~(|hit_way);
    a_result.way = hit_index;
    a_result.page = tlb_ppn;
    for (int way = 0; way < 4; way++) begin
      a_result.tag_valid[way] = tag_read_data[way*34 + 33];
      a_result.tag[way*32 +: 32] = tag_read_data[way*34 +: 32];
    end
  end

  // dirty bit of a store to a clean line, written in the next cycle
  assign dirty_next = a_valid & a_store & a_ok & hit_clean;
  assign store_in_a = a_valid & a_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_valid <= 1'b0;
    end else begin
      dirty_valid <= dirty_next;
    end
  end

  // the address registers load with every request, so that only the valid bit waits for the compare
  always_ff @(posedge clk) begin
    if (a_valid) begin
      dirty_set <= a_address[13:6];
      dirty_way <= hit_index;
      dirty_tag <= tlb_ppn;
    end
  end

  // data read: the delayed request goes first, then the one in A
  logic       d_valid;
  stage_t     d_stage;
  logic       b_valid;
  stage_t     b_stage;
  logic       candidate_valid;
  logic [1:0] candidate_bank;
  logic       blocked;
  logic       serve;

  assign store_write = b_valid & b_stage.store & b_stage.hit;
  assign candidate_valid = d_valid | a_valid;
  assign candidate_bank = d_valid ? d_stage.address[5:4] : a_address[5:4];
  assign blocked = slot_data_busy | (store_write & (b_stage.address[5:4] == candidate_bank));
  assign serve = candidate_valid & ~blocked;

  assign read_valid = serve;
  assign read_index = d_valid ? d_stage.address[13:6] : a_address[13:6];
  assign read_bank = candidate_bank;
  assign served_store = serve & (d_valid ? d_stage.store : a_store);

  logic   d_valid_next;
  assign d_valid_next = d_valid ? (blocked | a_valid) : (a_valid & blocked);
  assign delay_next = d_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      d_valid <= d_valid_next;
      b_valid <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      b_stage <= d_valid ? d_stage : a_result;
    end
    if (a_valid & (d_valid | blocked)) begin
      d_stage <= a_result;
    end
  end

  // stage B: way select, store merge, miss lookup
  assign store_index = b_stage.address[13:6];
  assign store_bank = b_stage.address[5:4];
  assign store_way = b_stage.way;
  assign store_data = b_stage.store_data;
  assign store_mask = b_stage.store_mask;
  assign select_way = b_stage.way;
  assign select_bank = b_stage.address[5:4];
  assign select_high = b_stage.address[3];

  assign hit_update = b_valid & b_stage.hit;
  assign hit_set = b_stage.address[13:6];
  assign hit_update_way = b_stage.way;

  logic lookup_valid;
  assign lookup_valid = b_valid & b_stage.miss;
  assign lookup_line = {b_stage.page, b_stage.address[11:6]};
  assign lookup_index = b_stage.address[13:6];
  assign rev_read_request = lookup_valid & ~(|lookup_match);
  assign rev_read_set = {b_stage.page[1:0], b_stage.address[11:6]};
  assign load_capture = b_valid;

  // stage F: decision and response
  logic                      f_valid;
  response_t                    f_stage;
  logic [2*LINE_BUFFERS-1:0] f_match;
  logic                      f_rev_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      f_stage.store <= b_stage.store;
      f_stage.sign <= b_stage.sign;
      f_stage.size <= b_stage.size;
      f_stage.address <= b_stage.address;
      f_stage.id <= b_stage.id;
      f_stage.fault <= b_stage.fault;
      f_stage.retry <= b_stage.retry;
      f_stage.hit <= b_stage.hit;
      f_stage.miss <= b_stage.miss;
      f_stage.page <= b_stage.page;
      f_stage.tag_valid <= b_stage.tag_valid;
      f_stage.tag <= b_stage.tag;
      f_match <= lookup_valid ? lookup_match : '0;
      f_rev_done <= rev_read_grant;
    end
  end

  assign decide_valid = f_valid & f_stage.miss;
  assign decide_line = {f_stage.page, f_stage.address[11:6]};
  assign decide_index = f_stage.address[13:6];
  assign decide_store = f_stage.store;
  assign decide_half = f_stage.address[5];
  assign decide_tag_valid = f_stage.tag_valid;
  assign decide_tag = f_stage.tag;
  assign decide_match = f_match;
  assign decide_rev_done = f_rev_done;

  assign load_offset = f_stage.address[2:0];
  assign load_size = f_stage.size;
  assign load_signed = f_stage.sign;
  assign load_respond = f_valid & f_stage.hit & ~f_stage.store;

  // a load answered WAIT on a fill buffer that has no beat yet may take its word from the fill
  assign restart_enter = decide_valid & ~f_stage.store & decide_wait & decide_restart;
  assign restart_enter_id = f_stage.id;
  assign restart_enter_offset = f_stage.address[5:0];
  assign response_free = ~f_valid;

  logic [1:0] status;

  always_comb begin
    if (f_stage.fault) begin
      status = FAULT;
    end else if (f_stage.retry) begin
      status = RETRY;
    end else if (f_stage.hit) begin
      status = DONE;
    end else if (decide_wait) begin
      status = WAIT;
    end else begin
      status = RETRY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lsu_resp_valid <= 1'b0;
      lsu_resp_id <= '0;
      lsu_resp_status <= '0;
      lsu_resp_buffer <= '0;
      lsu_resp_forward <= 1'b0;
    end else begin
      lsu_resp_valid <= f_valid | restart_valid;
      lsu_resp_id <= f_valid ? f_stage.id : restart_id;
      lsu_resp_status <= f_valid ? status : DONE;
      lsu_resp_buffer <= (decide_valid & decide_wait) ? decide_buffer : 4'd0;
      lsu_resp_forward <= ~f_valid & restart_valid;
    end
  end

  assign idle = ~a_valid & ~d_valid & ~b_valid & ~f_valid & ~dirty_valid;

endmodule
