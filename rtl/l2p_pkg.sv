// not every unit uses every size, and the hash functions read only some bits
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
package l2p_pkg;

  // sizes
  localparam int BANKS = 4;
  localparam int NS_W = 4;
  localparam int VER_W = 7;
  localparam int LBA_W = 32;
  localparam int PEN_W = 26;
  localparam int NODE_W = 28;
  localparam int TAG_W = 16;
  localparam int PATH_STEPS = 8;
  localparam int ROOT_BITS_W = 4;
  localparam int ADDR_W = 40;
  localparam int LINE_W = 256;
  localparam int CTX_W = 5;
  localparam int MEM_TAG_W = 12;
  localparam int AXI_ID_W = 15;

  // channel depths behind the bank ports
  localparam int WORK_CREDITS = 16;
  localparam int UPD_CREDITS = 8;
  localparam int HOST_CREDITS = 8;
  localparam int COW_CREDITS = 4;
  localparam int REP_CREDITS = 4;
  localparam int MEM_CREDITS = 4;

  // host request opcodes, req_data[127:124]
  localparam logic [3:0] OP_LOOKUP = 4'h1;
  localparam logic [3:0] OP_COW = 4'h2;
  localparam logic [3:0] OP_SET_NS = 4'h8;
  localparam logic [3:0] OP_SET_VER = 4'h9;
  localparam logic [3:0] OP_SET_BASE = 4'hA;
  localparam logic [3:0] OP_FREE_PUSH = 4'hB;
  localparam logic [3:0] OP_FLUSH = 4'hC;
  localparam logic [3:0] OP_RESUME = 4'hD;

  // result status, rsp_data[95:92]
  localparam logic [3:0] ST_MAPPED = 4'h0;
  localparam logic [3:0] ST_UNMAPPED = 4'h1;
  localparam logic [3:0] ST_NO_SPACE = 4'h2;
  localparam logic [3:0] ST_NODE_FULL = 4'h3;
  localparam logic [3:0] ST_DONE = 4'h4;
  localparam logic [3:0] ST_HELD = 4'h5;
  localparam logic [3:0] ST_BAD = 4'h6;

  // base registers, selected by req_data[119:116] of OP_SET_BASE
  localparam logic [3:0] BASE_NODE = 4'h0;
  localparam logic [3:0] BASE_COUNT = 4'h1;
  localparam logic [3:0] BASE_FREE = 4'h2;
  localparam logic [3:0] BASE_FREE_DEPTH = 4'h3;

  typedef struct packed {
    logic valid;
    logic [VER_W-1:0] version;
    logic [ROOT_BITS_W-1:0] root_bits;
    logic [3:0] reserved;
  } path_step_t;

  // work item, dispatch to bank
  localparam logic [1:0] WORK_LOOKUP = 2'd0;
  localparam logic [1:0] WORK_COW = 2'd1;
  localparam logic [1:0] WORK_FLUSH = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic [TAG_W-1:0] tag;
    logic [NS_W-1:0] ns;
    logic [LBA_W-1:0] lba;
    path_step_t [PATH_STEPS-1:0] path;
    logic [PEN_W-1:0] new_pen;
  } work_t;

  // update operations, CoW unit to the owning bank
  localparam logic [1:0] UPD_LOCK = 2'd0;
  localparam logic [1:0] UPD_SET_ONE = 2'd1;
  localparam logic [1:0] UPD_DEC_RELEASE = 2'd2;
  localparam logic [1:0] UPD_FETCH = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] src_bank;
    logic [CTX_W-1:0] src_ctx;
    logic [PEN_W-1:0] pen;
  } upd_t;

  // replies to a waiting context
  localparam logic [1:0] REP_LOCKED = 2'd0;
  localparam logic [1:0] REP_IN_PLACE = 2'd1;
  localparam logic [1:0] REP_BUSY = 2'd2;
  localparam logic [1:0] REP_ZERO = 2'd3;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [1:0] code;
  } rep_in_t;

  // context requests, bank to CoW unit
  localparam logic [1:0] COW_LOCK = 2'd0;
  localparam logic [1:0] COW_SET_ONE = 2'd1;
  localparam logic [1:0] COW_DEC_RELEASE = 2'd2;
  localparam logic [1:0] COW_FREE = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [CTX_W-1:0] src_ctx;
    logic [PEN_W-1:0] pen;
  } cow_t;

  // replies leaving the owning bank
  typedef struct packed {
    logic [1:0] dst_bank;
    logic [CTX_W-1:0] dst_ctx;
    logic [1:0] code;
    logic [PEN_W-1:0] pen;
  } rep_out_t;

  // map memory request, bank to AXI bridge; a count line travels in its own
  // 64-bit lane of the write data
  typedef struct packed {
    logic write;
    logic lane_only;
    logic [1:0] lane;
    logic [MEM_TAG_W-1:0] tag;
    logic [ADDR_W-6:0] line;
  } mem_t;

  localparam int WORK_W = $bits(work_t);
  localparam int UPD_W = $bits(upd_t);
  localparam int REP_IN_W = $bits(rep_in_t);
  localparam int COW_W = $bits(cow_t);
  localparam int REP_OUT_W = $bits(rep_out_t);
  localparam int MEM_W = $bits(mem_t);

  // node entry
  typedef struct packed {
    logic valid;
    logic child;
    logic [1:0] reserved;
    logic [LBA_W-1:0] key;
    logic [NODE_W-1:0] value;
  } entry_t;

  // logical extent to bank
  function automatic logic [1:0] lba_bank(input logic [LBA_W-1:0] lba);
    lba_bank = lba[3:2] ^ lba[11:10] ^ lba[19:18] ^ lba[27:26];
  endfunction

  // physical extent to bank
  function automatic logic [1:0] pen_bank(input logic [PEN_W-1:0] pen);
    pen_bank = pen[3:2];
  endfunction

  // root slot of one version tree in one bank
  function automatic logic [NODE_W-1:0] root_node(input logic [VER_W-1:0] version,
                                                  input logic [1:0] bank,
                                                  input logic [ROOT_BITS_W-1:0] root_bits,
                                                  input logic [LBA_W-1:0] lba);
    logic [15:0] fold;
    logic [15:0] mask;
    fold = lba[17:2] ^ {2'b00, lba[31:18]};
    mask = (16'h0001 << root_bits) - 16'h0001;
    root_node = {1'b1, 2'b00, version, bank, fold & mask};
  endfunction

endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
