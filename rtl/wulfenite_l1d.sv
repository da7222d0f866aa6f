module wulfenite_l1d #(
  parameter int LINE_BUFFERS = 4,
  parameter bit EARLY_RESTART = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_axi_en,

  // load-store unit
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic         lsu_req_store,
  input  logic [13:0]  lsu_req_vaddr,
  input  logic [1:0]   lsu_req_size,
  input  logic         lsu_req_signed,
  input  logic [63:0]  lsu_req_wdata,
  input  logic [3:0]   lsu_req_id,
  output logic         lsu_resp_valid,
  output logic [3:0]   lsu_resp_id,
  output logic [1:0]   lsu_resp_status,
  output logic [3:0]   lsu_resp_buffer,
  output logic [63:0]  lsu_resp_data,
  output logic         lsu_wake_valid,
  output logic [3:0]   lsu_wake_buffer,

  // data TLB, for the request accepted one cycle earlier
  input  logic [31:0]  tlb_ppn,
  input  logic         tlb_hit,
  input  logic         tlb_fault,

  // L2 miss, fill and eviction channels
  output logic         l2_miss_valid,
  input  logic         l2_miss_ready,
  output logic [37:0]  l2_miss_addr,
  output logic         l2_miss_half,
  output logic [2:0]   l2_miss_buffer,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [2:0]   l2_fill_buffer,
  input  logic         l2_fill_half,
  input  logic [255:0] l2_fill_data,
  output logic         l2_evict_valid,
  input  logic         l2_evict_ready,
  output logic [37:0]  l2_evict_addr,
  output logic         l2_evict_half,
  output logic [255:0] l2_evict_data,

  // AXI4-Lite slave on clk_axi
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
