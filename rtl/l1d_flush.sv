module l1d_flush (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  input  logic         flush_request,
  input  logic [3:0]   way_disable_request,
  output logic [3:0]   way_disable_applied,
  output logic         flush_busy,
  output logic         flush_queued,
  output logic         init_busy,
  output logic         hold_next,
  input  logic         pipeline_idle,
  input  logic         buffers_idle,

  output logic         slot_request,
  output logic [2:0]   slot_operation,
  output logic [7:0]   slot_set,
  output logic [3:0]   slot_mask,
  input  logic         slot_grant,
  input  logic [135:0] tag_read_data,

  output logic         rev_clear_valid,
  output logic [7:0]   rev_clear_set,
  output logic [3:0]   rev_clear_mask,
  output logic         plru_clear_valid,
  output logic [7:0]   plru_clear_set,

  output logic         victim_valid,
  output logic [7:0]   victim_set,
  output logic [1:0]   victim_way,
  output logic [37:0]  victim_line,
  output logic         victim_dirty,
  input  logic         victim_accept
);

  localparam logic [2:0] TAG_READ = 3'd0;
  localparam logic [2:0] CLEAR = 3'd4;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DRAIN,
    READ,
    SLOT,
    CAPTURE,
    EVICT,
    FINISH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] set;
  logic [3:0] walk_mask;
  logic       disabling;
  logic [3:0] pending;
  logic [135:0] tags;
  logic [3:0] newly_disabled;
  logic [1:0] pending_way;
  logic       flush_pending;
  logic       flush_wanted;

  // A walk runs to its last set even when a register reset withdraws the mask it walks. Each reverse-index set
  // that it has cleared also describes lines in main sets that it has not reached yet, and those lines must
  // be evicted too, or a miss through another color would fetch a second copy.
  assign newly_disabled = way_disable_request & ~way_disable_applied;
  assign flush_wanted = flush_request | flush_pending;

  always_comb begin
    pending_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (pending[way]) begin
        pending_way = 2'(way);
      end
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (slot_grant & (set == 8'd255)) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (flush_wanted | (|newly_disabled)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_idle & buffers_idle) begin
          state_next = READ;
        end
      end
      READ: begin
        if (slot_grant) begin
          state_next = SLOT;
        end
      end
      SLOT: begin
        state_next = CAPTURE;
      end
      CAPTURE: begin
        state_next = EVICT;
      end
      EVICT: begin
        if ((pending == 4'd0) | (victim_accept & (pending == (4'b0001 << pending_way)))) begin
          state_next = (set == 8'd255) ? FINISH : READ;
        end
      end
      default: begin
        if (buffers_idle) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign hold_next = state_next != IDLE;
  assign flush_queued = flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      set <= 8'd0;
      flush_busy <= 1'b0;
      way_disable_applied <= 4'd0;
      disabling <= 1'b0;
      walk_mask <= 4'd0;
      pending <= 4'd0;
      flush_pending <= 1'b0;
    end else begin
      state <= state_next;
      case (state)
        SWEEP: begin
          if (slot_grant) begin
            set <= set + 8'd1;
          end
          if (state_next == IDLE) begin
            way_disable_applied <= way_disable_request;
          end
        end
        IDLE: begin
          set <= 8'd0;
          if (flush_wanted) begin
            flush_busy <= 1'b1;
            disabling <= 1'b0;
            walk_mask <= 4'b1111;
          end else if (|newly_disabled) begin
            disabling <= 1'b1;
            walk_mask <= newly_disabled;
          end else begin
            way_disable_applied <= way_disable_request;
          end
        end
        CAPTURE: begin
          tags <= tag_read_data;
          for (int way = 0; way < 4; way++) begin
            pending[way] <= walk_mask[way] & tag_read_data[way*34 + 33];
          end
        end
        EVICT: begin
          if (victim_accept) begin
            pending[pending_way] <= 1'b0;
          end
          if (state_next != EVICT) begin
            set <= set + 8'd1;
          end
        end
        FINISH: begin
          if (state_next == IDLE) begin
            flush_busy <= 1'b0;
            if (disabling) begin
              way_disable_applied <= way_disable_request;
            end
          end
        end
        default: begin
        end
      endcase

      // a flush command seen during a way-disable walk is kept here, so that a register reset cannot lose it
      if ((state == IDLE) & flush_wanted) begin
        flush_pending <= 1'b0;
      end else if ((state != SWEEP) & ~flush_busy & flush_request) begin
        flush_pending <= 1'b1;
      end

      // ways that are only enabled again apply at once
      if ((state != SWEEP) & (state != IDLE) & ~((state == FINISH) & (state_next == IDLE))) begin
        way_disable_applied <= way_disable_applied & way_disable_request;
      end
    end
  end

  // the sweep status read by the register block follows the reset pin at once
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      init_busy <= 1'b1;
    end else if ((state == SWEEP) & (state_next == IDLE)) begin
      init_busy <= 1'b0;
    end
  end

  // slot requests: clear every set after reset, read the tags of each set in a walk
  assign slot_request = (state == SWEEP) | (state == READ);
  assign slot_operation = (state == SWEEP) ? CLEAR : TAG_READ;
  assign slot_set = set;
  assign slot_mask = 4'b1111;

  assign rev_clear_valid = ((state == SWEEP) & slot_grant) | ((state == EVICT) & (state_next != EVICT));
  assign rev_clear_set = set;
  assign rev_clear_mask = (state == SWEEP) ? 4'b1111 : walk_mask;
  assign plru_clear_valid = (state == SWEEP) & slot_grant;
  assign plru_clear_set = set;

  assign victim_valid = (state == EVICT) & (pending != 4'd0);
  assign victim_set = set;
  assign victim_way = pending_way;
  assign victim_line = {tags[int'(pending_way)*34 +: 32], set[5:0]};
  assign victim_dirty = tags[int'(pending_way)*34 + 32];

endmodule
