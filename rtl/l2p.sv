module l2p
  import l2p_pkg::*;
#(
  parameter int WALK_CONTEXTS = 24,
  parameter int SCAN_CHAINS = 80
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // requests
  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data,

  // results
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [95:0] rsp_data,

  // map memory, AXI4 master
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [AXI_ID_W-1:0] m_axi_awid,
  output logic [ADDR_W-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0] m_axi_wstrb,
  output logic m_axi_wlast,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  input  logic [AXI_ID_W-1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [AXI_ID_W-1:0] m_axi_arid,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [AXI_ID_W-1:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast
);

endmodule
