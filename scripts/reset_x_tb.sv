`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.869;
  localparam realtime MEM_PERIOD = 1.25;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  // Every input starts unknown. Only the clocks, resets, scan_en and the valid and ready
  // inputs become known, so that unknown data behind a low valid is tested too.
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_core_n;
  logic rst_mem_n;
  logic scan_en;
  logic [95:0] scan_in;
  logic req_valid;
  logic [127:0] req_data;
  logic rsp_ready;
  logic m_axi_awready;
  logic m_axi_wready;
  logic m_axi_bvalid;
  logic [14:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arready;
  logic m_axi_rvalid;
  logic [14:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  wire req_ready;
  wire rsp_valid;
  wire m_axi_awvalid;
  wire m_axi_wvalid;
  wire m_axi_bready;
  wire m_axi_arvalid;
  wire m_axi_rready;

  l2p dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_mem(clk_mem),
    .rst_mem_n(rst_mem_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(),
    .m_axi_awaddr(),
    .m_axi_awlen(),
    .m_axi_awsize(),
    .m_axi_awburst(),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(),
    .m_axi_wstrb(),
    .m_axi_wlast(),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(),
    .m_axi_araddr(),
    .m_axi_arlen(),
    .m_axi_arsize(),
    .m_axi_arburst(),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(MEM_PERIOD / 2) clk_mem = !clk_mem;

  // control outputs of each clock domain, the banks' own among the core's
  wire [25:0] core_controls = {
    req_ready, rsp_valid,
    dut.u_bank0.req_work_credit, dut.u_bank0.req_upd_credit, dut.u_bank0.rsp_host_valid,
    dut.u_bank0.rsp_cow_valid, dut.u_bank0.rsp_rep_valid, dut.u_bank0.mem_valid,
    dut.u_bank1.req_work_credit, dut.u_bank1.req_upd_credit, dut.u_bank1.rsp_host_valid,
    dut.u_bank1.rsp_cow_valid, dut.u_bank1.rsp_rep_valid, dut.u_bank1.mem_valid,
    dut.u_bank2.req_work_credit, dut.u_bank2.req_upd_credit, dut.u_bank2.rsp_host_valid,
    dut.u_bank2.rsp_cow_valid, dut.u_bank2.rsp_rep_valid, dut.u_bank2.mem_valid,
    dut.u_bank3.req_work_credit, dut.u_bank3.req_upd_credit, dut.u_bank3.rsp_host_valid,
    dut.u_bank3.rsp_cow_valid, dut.u_bank3.rsp_rep_valid, dut.u_bank3.mem_valid
  };
  wire [4:0] mem_controls = {m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};

  string core_names [26] = '{
    "req_ready", "rsp_valid",
    "u_bank0.req_work_credit", "u_bank0.req_upd_credit", "u_bank0.rsp_host_valid",
    "u_bank0.rsp_cow_valid", "u_bank0.rsp_rep_valid", "u_bank0.mem_valid",
    "u_bank1.req_work_credit", "u_bank1.req_upd_credit", "u_bank1.rsp_host_valid",
    "u_bank1.rsp_cow_valid", "u_bank1.rsp_rep_valid", "u_bank1.mem_valid",
    "u_bank2.req_work_credit", "u_bank2.req_upd_credit", "u_bank2.rsp_host_valid",
    "u_bank2.rsp_cow_valid", "u_bank2.rsp_rep_valid", "u_bank2.mem_valid",
    "u_bank3.req_work_credit", "u_bank3.req_upd_credit", "u_bank3.rsp_host_valid",
    "u_bank3.rsp_cow_valid", "u_bank3.rsp_rep_valid", "u_bank3.mem_valid"
  };
  string mem_names [5] = '{"m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready"};

  bit checking = 1'b0;
  int unknown = 0;
  int core_checked = 0;
  int mem_checked = 0;

  // Each output is reported once, at the first cycle in which it is unknown.
  bit [25:0] core_reported = '0;
  bit [4:0] mem_reported = '0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_checked++;
      for (int index = 0; index < 26; index++) begin
        if ($isunknown(core_controls[25 - index]) && !core_reported[index]) begin
          $error("%s is %b in clk_core cycle %0d after the reset", core_names[index],
                 core_controls[25 - index], core_checked);
          core_reported[index] = 1'b1;
          unknown++;
        end
      end
    end
  end

  always @(negedge clk_mem) begin
    if (checking) begin
      mem_checked++;
      for (int index = 0; index < 5; index++) begin
        if ($isunknown(mem_controls[4 - index]) && !mem_reported[index]) begin
          $error("%s is %b in clk_mem cycle %0d after the reset", mem_names[index],
                 mem_controls[4 - index], mem_checked);
          mem_reported[index] = 1'b1;
          unknown++;
        end
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk_core);

    // both resets at their minimum length, 32 cycles of each clock
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    scan_en = 1'b0;
    req_valid = 1'b0;
    rsp_ready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_mem);
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    $display("reset X check: %0d control outputs over %0d clk_core and %0d clk_mem cycles, %0d unknown",
             $bits(core_controls) + $bits(mem_controls), core_checked, mem_checked, unknown);
    $finish;
  end

endmodule
