module l2p_bank
  import l2p_pkg::*;
#(
  parameter int WALK_CONTEXTS = 24,
  parameter int SCAN_CHAINS = 16
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // new work from dispatch
  input  logic req_work_valid,
  input  logic [WORK_W-1:0] req_work_data,
  output logic req_work_credit,

  // update operations from the CoW unit
  input  logic req_upd_valid,
  input  logic [UPD_W-1:0] req_upd_data,
  output logic req_upd_credit,

  // replies to this bank's contexts
  input  logic req_rep_valid,
  input  logic [REP_IN_W-1:0] req_rep_data,

  // refill data and write responses
  input  logic fill_restart,
  input  logic fill_valid,
  input  logic fill_write_ack,
  input  logic [MEM_TAG_W-1:0] fill_tag,
  input  logic [LINE_W-1:0] fill_data,

  // host results
  output logic rsp_host_valid,
  output logic [95:0] rsp_host_data,
  input  logic rsp_host_credit,

  // context requests to the CoW unit
  output logic rsp_cow_valid,
  output logic [COW_W-1:0] rsp_cow_data,
  input  logic rsp_cow_credit,

  // replies from update operations
  output logic rsp_rep_valid,
  output logic [REP_OUT_W-1:0] rsp_rep_data,
  input  logic rsp_rep_credit,

  // refill reads and writebacks
  output logic mem_valid,
  output logic [MEM_W-1:0] mem_data,
  output logic [LINE_W-1:0] mem_wdata,
  input  logic mem_credit,

  // base registers, static while work is in flight
  input  logic [ADDR_W-1:0] base_node,
  input  logic [ADDR_W-1:0] base_count
);

endmodule
