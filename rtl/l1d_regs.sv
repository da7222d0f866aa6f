module l1d_regs #(
  parameter int LINE_BUFFERS = 4,
  parameter bit EARLY_RESTART = 1'b0
) (
  input  logic        clk_axi,
  input  logic        axi_aresetn,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // commands to the clk domain
  output logic [3:0]  way_disable_request,
  output logic        flush_request,

  // clk registers, read directly
  input  logic [3:0]  way_disable_applied,
  input  logic        flush_busy,
  input  logic        flush_queued,
  input  logic        init_busy,
  input  logic [31:0] alias_moves,
  input  logic [31:0] paired_evicts,
  input  logic [31:0] same_set_stalls
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] INFO = 6'h00;
  localparam logic [5:0] WAY_DISABLE = 6'h01;
  localparam logic [5:0] FLUSH = 6'h02;
  localparam logic [5:0] ALIAS_MOVES = 6'h04;
  localparam logic [5:0] PAIRED_EVICTS = 6'h05;
  localparam logic [5:0] SAME_SET_STALLS = 6'h06;

  localparam logic [3:0] LINE_BUFFER_COUNT = 4'(LINE_BUFFERS);
  localparam logic [31:0] INFO_VALUE = {23'd0, EARLY_RESTART, 4'd0, LINE_BUFFER_COUNT};

  // write decode
  logic       write_accept;
  logic       write_pending;
  logic [5:0] write_register;
  logic [3:0] mask_written;
  logic       mask_write;
  logic       mask_refused;
  logic       flush_write;
  logic [1:0] write_response;
  logic       mask_in_force;

  assign write_accept = axi_awready & axi_awvalid & axi_wvalid;
  assign write_register = axi_awaddr[7:2];
  assign mask_written = axi_wstrb[0] ? axi_wdata[3:0] : way_disable_request;
  assign mask_refused = mask_written == 4'b1111;
  assign mask_write = write_accept & (write_register == WAY_DISABLE) & ~mask_refused;
  assign flush_write = write_accept & (write_register == FLUSH) & axi_wstrb[0] & axi_wdata[0];
  assign mask_in_force = (way_disable_applied == way_disable_request) & ~init_busy;

  always_comb begin
    case (write_register)
      WAY_DISABLE: write_response = mask_refused ? SLVERR : OKAY;
      FLUSH: write_response = OKAY;
      default: write_response = SLVERR;
    endcase
  end

  // write channel
  // The readies rise only once both valids have been seen, so an address is
  // never taken without its data.
  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      write_pending <= 1'b0;
    end else if (write_accept) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bresp <= write_response;
      axi_bvalid <= ~mask_write;
      write_pending <= mask_write;
    end else if (write_pending) begin
      axi_bvalid <= mask_in_force;
      write_pending <= ~mask_in_force;
    end else if (axi_bvalid) begin
      axi_bvalid <= ~axi_bready;
    end else begin
      axi_awready <= axi_awvalid & axi_wvalid;
      axi_wready <= axi_awvalid & axi_wvalid;
    end
  end

  // commands
  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      way_disable_request <= 4'b0000;
    end else if (mask_write) begin
      way_disable_request <= mask_written;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      flush_request <= 1'b0;
    end else if (flush_busy | init_busy) begin
      flush_request <= 1'b0;
    end else if (flush_write) begin
      flush_request <= 1'b1;
    end
  end

  // read decode
  logic        read_accept;
  logic [5:0]  read_register;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic        flush_status;

  assign read_accept = axi_arready & axi_arvalid;
  assign read_register = axi_araddr[7:2];

  // a flush reads busy from its accepted write on, also while the command
  // waits for clk or for a way-disable walk to end
  assign flush_status = flush_busy | (flush_request & ~init_busy) | flush_queued;

  always_comb begin
    read_response = OKAY;
    case (read_register)
      INFO: read_value = INFO_VALUE;
      WAY_DISABLE: read_value = {28'd0, way_disable_applied};
      FLUSH: read_value = {30'd0, init_busy, flush_status};
      ALIAS_MOVES: read_value = alias_moves;
      PAIRED_EVICTS: read_value = paired_evicts;
      SAME_SET_STALLS: read_value = same_set_stalls;
      default: begin
        read_value = 32'd0;
        read_response = SLVERR;
      end
    endcase
  end

  // read channel
  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= OKAY;
    end else if (read_accept) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_response;
    end else if (axi_rvalid) begin
      axi_rvalid <= ~axi_rready;
      axi_arready <= axi_rready;
    end else begin
      axi_arready <= 1'b1;
    end
  end

endmodule
