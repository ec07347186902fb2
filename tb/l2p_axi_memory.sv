module automatic l2p_axi_memory
  import l2p_pkg::*;
  import l2p_ref_pkg::*;
(
  input  logic clk_mem,
  input  logic rst_mem_n,

  input  logic m_axi_awvalid,
  output logic m_axi_awready,
  input  logic [AXI_ID_W-1:0] m_axi_awid,
  input  logic [ADDR_W-1:0] m_axi_awaddr,
  input  logic [7:0] m_axi_awlen,
  input  logic [2:0] m_axi_awsize,
  input  logic [1:0] m_axi_awburst,
  input  logic m_axi_wvalid,
  output logic m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0] m_axi_wstrb,
  input  logic m_axi_wlast,
  output logic m_axi_bvalid,
  input  logic m_axi_bready,
  output logic [AXI_ID_W-1:0] m_axi_bid,
  output logic [1:0] m_axi_bresp,
  input  logic m_axi_arvalid,
  output logic m_axi_arready,
  input  logic [AXI_ID_W-1:0] m_axi_arid,
  input  logic [ADDR_W-1:0] m_axi_araddr,
  input  logic [7:0] m_axi_arlen,
  input  logic [2:0] m_axi_arsize,
  input  logic [1:0] m_axi_arburst,
  output logic m_axi_rvalid,
  input  logic m_axi_rready,
  output logic [AXI_ID_W-1:0] m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0] m_axi_rresp,
  output logic m_axi_rlast
);

  l2p_memory_image image;
  l2p_random random;

  // behaviour, set by the bench
  int read_latency = 190;
  int read_jitter = 0;
  int write_latency = 24;
  int write_jitter = 16;
  int ready_percent = 100;
  bit scramble = 0;
  bit checking = 0;
  bit held = 0;
  bit [34:0] state_block = '1;

  // statistics
  int errors = 0;
  longint cycle = 0;
  longint reads = 0;
  longint writes = 0;
  longint read_cycles = 0;
  longint read_cycles_max = 0;
  longint dropped_reads = 0;
  longint dropped_writes = 0;
  int resets = 0;
  longint source_reads[8];
  longint source_writes[8];

  typedef struct {
    bit [AXI_ID_W-1:0] id;
    bit [34:0] block;
    longint issued;
    longint due;
  } read_t;

  typedef struct {
    bit [AXI_ID_W-1:0] id;
    bit [34:0] block;
    longint due;
    bit [3:0] lanes;
    int serial;
  } write_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] strobe;
  } beat_t;

  read_t read_queue[$];
  write_t address_queue[$];
  beat_t data_queue[$];
  write_t response_queue[$];
  // writes without response, by source and block
  int outstanding[bit [37:0]];

  // lanes of every write, and the writes of the same block still open when each AW was transferred
  class l2p_write_list;
    int serials[$];
  endclass

  int write_serial = 0;
  bit [3:0] lanes_of[int];
  l2p_write_list open_writes[bit [34:0]];
  l2p_write_list earlier_writes[int];
  bit read_busy;
  read_t read_current;
  bit response_busy;
  write_t response_current;

  // previous cycle, for the stability rules
  bit aw_waiting;
  bit w_waiting;
  bit ar_waiting;
  bit [AXI_ID_W+ADDR_W+12:0] aw_last;
  bit [288:0] w_last;
  bit [AXI_ID_W+ADDR_W+12:0] ar_last;

  function void error(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR axi: %s", text);
  endfunction

  function void check_burst(string channel, bit [ADDR_W-1:0] address, bit [7:0] length, bit [2:0] size,
                            bit [1:0] burst);
    if (address[4:0] != 0 || length != 0 || size != 3'd5 || burst != 2'b01)
      error($sformatf("%s address %010h len %0d size %0d burst %0d is not one aligned 32-byte beat", channel,
                      address, length, size, burst));
  endfunction

  function bit strobe_legal(bit [31:0] strobe);
    if (strobe == 32'hffff_ffff)
      return 1;
    for (int lane = 0; lane < 4; lane++)
      if (strobe == 32'hff << (8 * lane))
        return 1;
    return 0;
  endfunction

  function void drop_all();
    int open_reads = read_queue.size() + (read_busy ? 1 : 0);
    int open_write_count = response_queue.size() + (response_busy ? 1 : 0) + address_queue.size();
    dropped_reads += longint'(open_reads);
    dropped_writes += longint'(open_write_count);
    read_queue.delete();
    address_queue.delete();
    data_queue.delete();
    response_queue.delete();
    outstanding.delete();
    open_writes.delete();
    earlier_writes.delete();
    read_busy = 0;
    response_busy = 0;
  endfunction

  function longint jitter(int span);
    if (span <= 0)
      return 0;
    return longint'(random.below(span + 1));
  endfunction

  // pick any due read whose ID has no older read waiting
  function int pick_read();
    int candidates[$];
    foreach (read_queue[i]) begin
      bit older = 0;
      if (read_queue[i].due > cycle + 1)
        continue;
      for (int j = 0; j < i; j++)
        if (read_queue[j].id == read_queue[i].id)
          older = 1;
      if (!older)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random.below(candidates.size())];
  endfunction

  function int pick_response();
    int candidates[$];
    foreach (response_queue[i]) begin
      bit older = 0;
      if (response_queue[i].due > cycle + 1)
        continue;
      for (int j = 0; j < i; j++)
        if (response_queue[j].id == response_queue[i].id)
          older = 1;
      if (!older)
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[random.below(candidates.size())];
  endfunction

  always @(posedge clk_mem) begin
    cycle <= cycle + 1;

    if (scramble) begin
      m_axi_awready <= random.next()[0];
      m_axi_wready <= random.next()[0];
      m_axi_arready <= random.next()[0];
      m_axi_bvalid <= random.next()[0];
      m_axi_bid <= random.next()[AXI_ID_W-1:0];
      m_axi_bresp <= random.next()[1:0];
      m_axi_rvalid <= random.next()[0];
      m_axi_rid <= random.next()[AXI_ID_W-1:0];
      m_axi_rdata <= {random.next(), random.next(), random.next(), random.next()};
      m_axi_rresp <= random.next()[1:0];
      m_axi_rlast <= random.next()[0];
    end else if (!rst_mem_n) begin
      // no valid or ready while in reset, from the edge at which it is seen
      if (checking && (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready))
        error($sformatf("valid or ready at 1 in reset: aw %0b w %0b ar %0b b %0b r %0b", m_axi_awvalid,
                        m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
      if (read_busy || response_busy || read_queue.size() != 0 || address_queue.size() != 0 ||
          data_queue.size() != 0 || response_queue.size() != 0)
        resets++;
      drop_all();
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
      m_axi_awready <= 0;
      m_axi_wready <= 0;
      m_axi_arready <= 0;
      m_axi_bvalid <= 0;
      m_axi_rvalid <= 0;
      m_axi_bid <= '0;
      m_axi_bresp <= '0;
      m_axi_rid <= '0;
      m_axi_rdata <= '0;
      m_axi_rresp <= '0;
      m_axi_rlast <= 0;
    end else begin
      // stability of the master's valid channels
      if (checking && aw_waiting && (!m_axi_awvalid ||
          aw_last != {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}))
        error("AW changed before its transfer");
      if (checking && w_waiting && (!m_axi_wvalid || w_last != {m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
        error("W changed before its transfer");
      if (checking && ar_waiting && (!m_axi_arvalid ||
          ar_last != {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        error("AR changed before its transfer");
      aw_waiting = m_axi_awvalid && !m_axi_awready;
      w_waiting = m_axi_wvalid && !m_axi_wready;
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      aw_last = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
      w_last = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      ar_last = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};

      // address and data transfers
      if (m_axi_arvalid && m_axi_arready) begin
        automatic read_t read;
        check_burst("AR", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
        read.id = m_axi_arid;
        read.block = m_axi_araddr[ADDR_W-1:5];
        read.issued = cycle;
        read.due = cycle + longint'(read_latency) + jitter(read_jitter);
        if (checking && outstanding.exists({m_axi_arid[14:12], read.block}))
          error($sformatf("source %0d reads block %010h while its own write of it is outstanding",
                          m_axi_arid[14:12], m_axi_araddr));
        if (checking && read.block == state_block)
          error($sformatf("read of the free stack state block %010h", m_axi_araddr));
        if (checking && held && m_axi_arid[14:12] == 3'd4)
          error($sformatf("free stack read of block %010h while the engine is held", m_axi_araddr));
        read_queue.push_back(read);
        source_reads[m_axi_arid[14:12]]++;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        automatic write_t write;
        check_burst("AW", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
        if (checking && held && m_axi_awid[14:12] != 3'd4)
          error($sformatf("bank %0d writes block %010h while the engine is held", m_axi_awid[14:12],
                          m_axi_awaddr));
        write.id = m_axi_awid;
        write.block = m_axi_awaddr[ADDR_W-1:5];
        write.due = 0;
        write.serial = write_serial++;
        if (!open_writes.exists(write.block))
          open_writes[write.block] = new;
        if (open_writes[write.block].serials.size() > 0) begin
          earlier_writes[write.serial] = new;
          earlier_writes[write.serial].serials = open_writes[write.block].serials;
        end
        open_writes[write.block].serials.push_back(write.serial);
        address_queue.push_back(write);
        outstanding[{m_axi_awid[14:12], write.block}]++;
        source_writes[m_axi_awid[14:12]]++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        automatic beat_t beat;
        if (!m_axi_wlast)
          error("W beat without WLAST");
        if (!strobe_legal(m_axi_wstrb))
          error($sformatf("WSTRB %08h is neither a whole block nor one 8-byte lane", m_axi_wstrb));
        beat.data = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        data_queue.push_back(beat);
      end
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        automatic write_t write = address_queue.pop_front();
        automatic beat_t beat = data_queue.pop_front();
        for (int lane = 0; lane < 4; lane++)
          write.lanes[lane] = beat.strobe[8*lane];
        lanes_of[write.serial] = write.lanes;
        if (earlier_writes.exists(write.serial)) begin
          automatic l2p_write_list earlier = earlier_writes[write.serial];
          foreach (earlier.serials[i])
            if (checking && (lanes_of[earlier.serials[i]] & write.lanes) != 0)
              error($sformatf("write of lanes %04b of block %010h issued before an earlier write of them had its response",
                              write.lanes, {write.block, 5'd0}));
          earlier_writes.delete(write.serial);
        end
        image.write(write.block, beat.data, beat.strobe, 1);
        write.due = cycle + longint'(write_latency) + jitter(write_jitter);
        response_queue.push_back(write);
        writes++;
      end

      // responses
      if (m_axi_rvalid && m_axi_rready) begin
        read_busy = 0;
        reads++;
        read_cycles += cycle - read_current.issued;
        if (cycle - read_current.issued > read_cycles_max)
          read_cycles_max = cycle - read_current.issued;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        response_busy = 0;
        outstanding[{response_current.id[14:12], response_current.block}]--;
        if (outstanding[{response_current.id[14:12], response_current.block}] == 0)
          outstanding.delete({response_current.id[14:12], response_current.block});
        begin
          automatic l2p_write_list still_open = open_writes[response_current.block];
          foreach (still_open.serials[i])
            if (still_open.serials[i] == response_current.serial) begin
              still_open.serials.delete(i);
              break;
            end
          if (still_open.serials.size() == 0)
            open_writes.delete(response_current.block);
        end
      end
      if (!read_busy) begin
        automatic int pick = pick_read();
        if (pick >= 0) begin
          read_current = read_queue[pick];
          read_queue.delete(pick);
          read_busy = 1;
          m_axi_rid <= read_current.id;
          m_axi_rdata <= image.read(read_current.block);
          m_axi_rresp <= 2'b00;
          m_axi_rlast <= 1;
        end
      end
      m_axi_rvalid <= read_busy;
      if (!response_busy) begin
        automatic int pick = pick_response();
        if (pick >= 0) begin
          response_current = response_queue[pick];
          response_queue.delete(pick);
          response_busy = 1;
          m_axi_bid <= response_current.id;
          m_axi_bresp <= 2'b00;
        end
      end
      m_axi_bvalid <= response_busy;

      m_axi_arready <= random.percent(ready_percent);
      m_axi_awready <= random.percent(ready_percent);
      m_axi_wready <= random.percent(ready_percent);
    end
  end

  function int open_reads_of(int source);
    int total = (read_busy && read_current.id[14:12] == 3'(source)) ? 1 : 0;
    foreach (read_queue[i])
      if (read_queue[i].id[14:12] == 3'(source))
        total++;
    return total;
  endfunction

  function int in_flight();
    return read_queue.size() + address_queue.size() + data_queue.size() + response_queue.size() +
           (read_busy ? 1 : 0) + (response_busy ? 1 : 0);
  endfunction

endmodule
