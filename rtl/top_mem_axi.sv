module top_mem_axi
  import l2p_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic clear_request,
  input  logic drain_request,
  output logic mem_request,
  output logic clear_ack,
  output logic fifo_hold,
  output logic fifo_clear,
  output logic drain_busy,

  input  logic command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] command_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic command_pop,
  input  logic wdata_valid,
  input  logic [127:0] wdata_data,
  output logic wdata_pop,

  output logic response_write,
  output logic [63:0] response_data,
  input  logic [6:0] response_space,
  output logic read_data_write,
  output logic [LINE_W-1:0] read_data_data,
  input  logic [6:0] read_data_space,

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
  input  logic [1:0] m_axi_rresp
);

  // bridge clearing handshake
  // Never reset, like its partner on the core side. A reset of this side only stops the mem halves of the
  // FIFOs, and asks the core side to stop its halves before they are zeroed.
  typedef enum logic [1:0] {
    SIDE_RUN,
    SIDE_STOP,
    SIDE_ZERO
  } side_state_t;

  side_state_t side_state;
  side_state_t side_next;
  logic ack_ready;
  logic core_up;

  always_comb begin
    side_next = side_state;
    case (side_state)
      SIDE_RUN: begin
        if (clear_request) begin
          side_next = SIDE_ZERO;
        end else if (!port_enable) begin
          side_next = SIDE_STOP;
        end
      end
      SIDE_STOP: begin
        if (clear_request) begin
          side_next = SIDE_ZERO;
        end
      end
      SIDE_ZERO: begin
        if (port_enable && !clear_request) begin
          side_next = SIDE_RUN;
        end
      end
      default: begin
        side_next = SIDE_STOP;
      end
    endcase
  end

  // the acknowledge follows the zeroed pointers by a cycle
  always_ff @(posedge clk) begin
    side_state <= side_next;
    mem_request <= (side_next == SIDE_STOP);
    ack_ready <= (side_state == SIDE_ZERO) && clear_request;
    clear_ack <= ack_ready && (side_state == SIDE_ZERO) && clear_request;
  end

  assign fifo_hold = (side_state != SIDE_RUN);
  assign fifo_clear = (side_state == SIDE_ZERO);
  assign core_up = !drain_request;

  logic arvalid_q;
  logic awvalid_q;
  logic wvalid_q;
  logic rready_q;
  logic bready_q;
  logic draining;
  logic [8:0] outstanding;

  // every transaction is one beat of 32 bytes
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wlast = 1'b1;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;

  assign m_axi_arvalid = arvalid_q && port_enable;
  assign m_axi_awvalid = awvalid_q && port_enable;
  assign m_axi_wvalid = wvalid_q && port_enable;
  assign m_axi_rready = rready_q && port_enable;
  assign m_axi_bready = bready_q && port_enable;

  logic ar_done;
  logic aw_done;
  logic w_done;
  logic r_done;
  logic b_done;

  assign ar_done = m_axi_arvalid && m_axi_arready;
  assign aw_done = m_axi_awvalid && m_axi_awready;
  assign w_done = m_axi_wvalid && m_axi_wready;
  assign r_done = m_axi_rvalid && m_axi_rready;
  assign b_done = m_axi_bvalid && m_axi_bready;

  // command decode
  logic command_is_write;
  logic command_lane_only;
  logic [1:0] command_lane;
  logic [AXI_ID_W-1:0] command_id;
  logic [ADDR_W-1:0] command_addr;
  logic taking;
  logic write_half;
  logic [127:0] write_low;
  logic ar_free;
  logic write_free;
  logic issue_read;
  logic take_low;
  logic issue_write;

  assign command_is_write = command_data[63];
  assign command_lane_only = command_data[62];
  assign command_lane = command_data[61:60];
  assign command_id = command_data[59:45];
  assign command_addr = {command_data[34:0], 5'd0};

  assign taking = core_up && !draining && command_valid;
  // a new address waits a cycle after the last handshake, to keep the ready inputs off the FIFO read path
  assign ar_free = !arvalid_q;
  assign write_free = !awvalid_q && !wvalid_q;
  assign issue_read = taking && !command_is_write && ar_free;
  assign take_low = taking && command_is_write && !write_half && wdata_valid;
  assign issue_write = taking && command_is_write && write_half && wdata_valid && write_free;

  assign command_pop = issue_read || issue_write;
  assign wdata_pop = take_low || issue_write;

  // read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (issue_read) begin
      arvalid_q <= 1'b1;
    end else if (ar_done) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      m_axi_arid <= command_id;
      m_axi_araddr <= command_addr;
    end
  end

  // write assembly, lower half first
  logic low_clk;

  l2p_clock_gate u_low_gate (
    .clk(clk),
    .enable(take_low),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= wdata_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_hold) begin
      write_half <= 1'b0;
    end else if (take_low) begin
      write_half <= 1'b1;
    end else if (issue_write) begin
      write_half <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
    end else begin
      if (issue_write) begin
        awvalid_q <= 1'b1;
      end else if (aw_done) begin
        awvalid_q <= 1'b0;
      end
      if (issue_write) begin
        wvalid_q <= 1'b1;
      end else if (w_done) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  logic beat_clk;

  l2p_clock_gate u_beat_gate (
    .clk(clk),
    .enable(issue_write),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    m_axi_awid <= command_id;
    m_axi_awaddr <= command_addr;
    m_axi_wdata <= {wdata_data, write_low};
    m_axi_wstrb <= command_lane_only ? (32'h0000_00FF << {command_lane, 3'd0}) : 32'hFFFF_FFFF;
  end

  // responses, B and R take turns for the single response entry per cycle
  logic space_ok;

  assign space_ok = response_space >= 7'd2 && read_data_space >= 7'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
    end else begin
      bready_q <= (space_ok || draining) && m_axi_bvalid && !bready_q;
      rready_q <= (space_ok || draining) && !(m_axi_bvalid && !bready_q);
    end
  end

  assign response_write = (r_done || b_done) && !draining;
  assign response_data = r_done ? {46'd0, 1'b1, m_axi_rresp, m_axi_rid} : {46'd0, 1'b0, m_axi_bresp, m_axi_bid};
  assign read_data_write = r_done && !draining;
  assign read_data_data = m_axi_rdata;

  // after a core reset, finish what was issued and drop the responses
  logic [3:0] handshakes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshakes <= '0;
      outstanding <= '0;
      draining <= 1'b0;
    end else begin
      handshakes <= {ar_done, aw_done, r_done, b_done};
      outstanding <= outstanding + 9'(handshakes[3]) + 9'(handshakes[2]) - 9'(handshakes[1]) - 9'(handshakes[0]);
      if (!core_up) begin
        draining <= 1'b1;
      end else if (outstanding == '0 && handshakes == '0 && !arvalid_q && !awvalid_q && !wvalid_q) begin
        draining <= 1'b0;
      end
    end
  end

  assign drain_busy = draining;

endmodule
