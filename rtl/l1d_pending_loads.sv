module l1d_pending_loads (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enter,
  input  logic [3:0]   enter_id,
  input  logic [2:0]   enter_buffer,
  input  logic [5:0]   enter_offset,
  input  logic [1:0]   enter_size,
  input  logic         enter_signed,

  input  logic         beat_valid,
  input  logic [2:0]   beat_buffer,
  input  logic         beat_half,
  input  logic [255:0] beat_data,

  input  logic         wake,
  input  logic [3:0]   wake_buffer,

  input  logic         response_free,
  output logic         restart_valid,
  output logic [3:0]   restart_id,
  output logic [63:0]  restart_data
);

  localparam int ENTRIES = 4;

  logic        waiting [ENTRIES];
  logic        ready [ENTRIES];
  logic [3:0]  id [ENTRIES];
  logic [2:0]  buffer [ENTRIES];
  logic [5:0]  offset [ENTRIES];
  logic [1:0]  size [ENTRIES];
  logic        sign [ENTRIES];
  logic [63:0] data [ENTRIES];

  // free entry for a load answered WAIT on a fill buffer
  logic       free_any;
  logic [1:0] free_index;
  logic       take;

  always_comb begin
    free_any = 1'b0;
    free_index = 2'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!waiting[entry] & !ready[entry]) begin
        free_any = 1'b1;
        free_index = 2'(entry);
      end
    end
  end

  // a load decided in the cycle of the beat that holds its word would wait for a beat that has passed, so it
  // takes no entry and is woken as in the base revision
  assign take = enter & free_any & ~(beat_valid & (beat_buffer == enter_buffer) & (beat_half == enter_offset[5]));

  // the word of each waiting load in the beat that arrives, aligned as a hit would be
  logic [ENTRIES-1:0] hit;
  logic [63:0]        aligned [ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [63:0] doubleword;
      logic [63:0] shifted;
      hit[entry] = waiting[entry] & beat_valid & (beat_buffer == buffer[entry]) & (beat_half == offset[entry][5]);
      doubleword = beat_data[offset[entry][4:3]*64 +: 64];
      shifted = doubleword >> {offset[entry][2:0], 3'b000};
      case (size[entry])
        2'd0: aligned[entry] = {{56{sign[entry] & shifted[7]}}, shifted[7:0]};
        2'd1: aligned[entry] = {{48{sign[entry] & shifted[15]}}, shifted[15:0]};
        2'd2: aligned[entry] = {{32{sign[entry] & shifted[31]}}, shifted[31:0]};
        default: aligned[entry] = shifted;
      endcase
    end
  end

  // one restart a cycle, in a cycle without a pipeline response, and never with or after the buffer's wake-up
  logic [ENTRIES-1:0] dropped;
  logic [ENTRIES-1:0] sent;

  always_comb begin
    restart_valid = 1'b0;
    restart_id = 4'd0;
    restart_data = 64'd0;
    sent = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      dropped[entry] = wake & (wake_buffer == {1'b0, buffer[entry]});
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (ready[entry] & ~dropped[entry] & response_free) begin
        restart_valid = 1'b1;
        restart_id = id[entry];
        restart_data = data[entry];
        sent = '0;
        sent[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        waiting[entry] <= 1'b0;
        ready[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (dropped[entry] | sent[entry]) begin
          waiting[entry] <= 1'b0;
          ready[entry] <= 1'b0;
        end else if (hit[entry]) begin
          waiting[entry] <= 1'b0;
          ready[entry] <= 1'b1;
        end
      end
      if (take) begin
        waiting[free_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (hit[entry]) begin
        data[entry] <= aligned[entry];
      end
    end
    if (free_any) begin
      id[free_index] <= enter_id;
      buffer[free_index] <= enter_buffer;
      offset[free_index] <= enter_offset;
      size[free_index] <= enter_size;
      sign[free_index] <= enter_signed;
    end
  end

endmodule
