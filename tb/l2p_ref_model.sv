package l2p_ref_pkg;

  import l2p_pkg::*;

  // result fields
  function automatic bit [3:0] result_status(bit [95:0] result);
    return result[95:92];
  endfunction

  function automatic bit [3:0] result_opcode(bit [95:0] result);
    return result[91:88];
  endfunction

  function automatic bit [15:0] result_tag(bit [95:0] result);
    return result[87:72];
  endfunction

  function automatic bit [6:0] result_version(bit [95:0] result);
    return result[67:61];
  endfunction

  function automatic bit [25:0] result_pen(bit [95:0] result);
    return result[57:32];
  endfunction

  // request words
  function automatic bit [127:0] make_lookup(bit [3:0] ns, bit [15:0] tag, bit [31:0] lba);
    bit [127:0] word = '0;
    word[127:124] = OP_LOOKUP;
    word[123:120] = ns;
    word[111:96] = tag;
    word[31:0] = lba;
    return word;
  endfunction

  function automatic bit [127:0] make_cow(bit [3:0] ns, bit [15:0] tag, bit [31:0] lba);
    bit [127:0] word = make_lookup(ns, tag, lba);
    word[127:124] = OP_COW;
    return word;
  endfunction

  function automatic bit [127:0] make_set_ns(bit [3:0] ns, bit [15:0] tag, bit valid, bit [6:0] version);
    bit [127:0] word = '0;
    word[127:124] = OP_SET_NS;
    word[123:120] = ns;
    word[111:96] = tag;
    word[7] = valid;
    word[6:0] = version;
    return word;
  endfunction

  function automatic bit [127:0] make_set_ver(bit [15:0] tag, bit half, bit [6:0] version, bit [63:0] steps);
    bit [127:0] word = '0;
    word[127:124] = OP_SET_VER;
    word[111:96] = tag;
    word[95] = half;
    word[94:88] = version;
    word[63:0] = steps;
    return word;
  endfunction

  function automatic bit [127:0] make_set_base(bit [3:0] select, bit [15:0] tag, bit [39:0] value);
    bit [127:0] word = '0;
    word[127:124] = OP_SET_BASE;
    word[119:116] = select;
    word[111:96] = tag;
    word[39:0] = value;
    return word;
  endfunction

  function automatic bit [127:0] make_simple(bit [3:0] opcode, bit [15:0] tag, bit [25:0] pen);
    bit [127:0] word = '0;
    word[127:124] = opcode;
    word[111:96] = tag;
    word[25:0] = pen;
    return word;
  endfunction

  // path steps and node entries
  function automatic bit [15:0] make_step(bit [6:0] version, bit [3:0] root_bits);
    return {1'b1, version, root_bits, 4'h0};
  endfunction

  function automatic bit [63:0] direct_entry(bit [31:0] lba, bit [25:0] pen);
    return {1'b1, 1'b0, 2'b00, lba, 2'b00, pen};
  endfunction

  function automatic bit [63:0] child_entry(bit [31:0] lba, bit [27:0] node);
    return {1'b1, 1'b1, 2'b00, lba[31:2], 2'b00, node};
  endfunction

  function automatic bit [27:0] root_of(bit [15:0] step, bit [31:0] lba);
    return root_node(step[14:8], lba_bank(lba), step[7:4], lba);
  endfunction

  class l2p_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function bit [31:0] word();
      return next()[47:16];
    endfunction
  endclass

  // map memory as 32-byte blocks, shared by the AXI model and the host
  class l2p_memory_image;
    bit [255:0] blocks[bit [34:0]];
    bit written[bit [34:0]];

    function bit [255:0] read(bit [34:0] block);
      if (blocks.exists(block))
        return blocks[block];
      return '0;
    endfunction

    function void write(bit [34:0] block, bit [255:0] data, bit [31:0] strobe, bit by_engine);
      bit [255:0] line = read(block);
      for (int i = 0; i < 32; i++)
        if (strobe[i])
          line[8*i +: 8] = data[8*i +: 8];
      blocks[block] = line;
      if (by_engine)
        written[block] = 1;
    endfunction

    function bit [15:0] read16(bit [39:0] address);
      bit [255:0] line = read(address[39:5]);
      return line[8*address[4:0] +: 16];
    endfunction

    function void write16(bit [39:0] address, bit [15:0] value);
      bit [255:0] data = '0;
      bit [31:0] strobe = '0;
      data[8*address[4:0] +: 16] = value;
      strobe[address[4:0] +: 2] = 2'b11;
      write(address[39:5], data, strobe, 0);
    endfunction
  endclass

  class l2p_request;
    int unsigned serial;
    bit [127:0] word;
    bit [3:0] opcode;
    bit [15:0] tag;
    bit [3:0] ns;
    bit [31:0] lba;
    longint accept_cycle;

    // expected outcome known at acceptance
    bit [15:0] allowed;
    bit [6:0] newest;
    bit [127:0] path;
    int path_length;
    bit ordered;
    bit reserved;
    int available;
    int returning;
    bit unreserved;
    bit no_space_allowed;
    bit no_space_required;
    l2p_request wait_for[$];

    // lookup prediction for the extent-reuse rule
    bit predicted;
    bit [25:0] predicted_pen;

    bit arrived;
    bit processed;
    bit [95:0] result;
    longint result_cycle;
  endclass

  typedef struct {
    bit found;
    int step;
    bit [27:0] node;
    int index;
    bit [25:0] pen;
    bit [6:0] version;
    int probes;
  } walk_t;

  class l2p_lba_order;
    l2p_request pending[$];
  endclass

  class l2p_ref_model;
    l2p_memory_image image;

    // configuration registers
    bit ns_valid[16];
    bit [6:0] ns_newest[16];
    bit [127:0] version_entry[128];
    bit [1:0] version_written[128];
    bit [39:0] node_base;
    bit [39:0] count_base;
    bit [39:0] free_base;
    bit [31:0] free_depth;
    bit held;

    // map state
    bit [255:0] nodes[bit [27:0]];
    bit unordered_node[bit [27:0]];
    bit [15:0] counts[bit [25:0]];
    bit free_set[bit [25:0]];
    bit pushed_since_flush[bit [25:0]];
    bit pushed_in_flush[bit [25:0]];
    int flushes_open;
    bit parked[bit [25:0]];
    bit kept[bit [25:0]];
    int owed_pens[bit [25:0]];

    // requests in flight
    l2p_request by_tag[bit [15:0]];
    l2p_request unanswered[$];
    l2p_request cows[$];
    l2p_lba_order lba_orders[bit [31:0]];
    l2p_lba_order lookups_holding[bit [25:0]];
    int reservations;
    int unreserved;
    longint return_cycles[$];
    int unsigned serial;

    // statistics
    int errors;
    int notes;
    int unsigned accepted;
    int unsigned answered;
    int unsigned status_count[16];
    int unsigned cow_replaced;
    int unsigned cow_inserted;
    int unsigned cow_in_place;
    int unsigned decrement_to_zero;
    int max_errors_shown = 30;
    bit [25:0] traced_pen = '1;

    function new(l2p_memory_image memory);
      image = memory;
      reset_core();
      node_base = '0;
      count_base = '0;
      free_base = '0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_errors_shown)
        $display("BENCH ERROR %s", text);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= 20)
        $display("NOTE %s", text);
    endfunction

    function string describe(l2p_request request);
      return $sformatf("tag %04h op %0h ns %0d lba %08h accepted at %0d", request.tag, request.opcode,
                       request.ns, request.lba, request.accept_cycle);
    endfunction

    // a core reset drops everything on chip, and the map is whatever memory holds
    function void reset_core();
      for (int i = 0; i < 16; i++) begin
        ns_valid[i] = 0;
        ns_newest[i] = 0;
      end
      for (int i = 0; i < 128; i++)
        version_written[i] = 0;
      node_base = '0;
      count_base = '0;
      free_base = '0;
      free_depth = '0;
      held = 1;
      by_tag.delete();
      unanswered.delete();
      cows.delete();
      lba_orders.delete();
      lookups_holding.delete();
      pushed_since_flush.delete();
      pushed_in_flush.delete();
      flushes_open = 0;
      owed_pens.delete();
      free_set.delete();
      reservations = 0;
      unreserved = 0;
    endfunction

    // addresses
    function bit [34:0] node_block(bit [27:0] node);
      bit [39:0] address = node_base + {7'd0, node, 5'd0};
      return address[39:5];
    endfunction

    function bit [39:0] count_address(bit [25:0] pen);
      return count_base + {13'd0, pen, 1'b0};
    endfunction

    function bit [34:0] stack_block(int unsigned index);
      bit [39:0] address = free_base + 40'(index) * 40'd32;
      return address[39:5];
    endfunction

    function bit [34:0] state_block();
      bit [39:0] address = free_base - 40'd32;
      return address[39:5];
    endfunction

    // node access
    function bit [255:0] node_value(bit [27:0] node);
      if (nodes.exists(node))
        return nodes[node];
      return '0;
    endfunction

    function bit [63:0] node_entry(bit [27:0] node, int index);
      bit [255:0] value = node_value(node);
      return value[64*index +: 64];
    endfunction

    function void set_node_entry(bit [27:0] node, int index, bit [63:0] entry);
      bit [255:0] value = node_value(node);
      value[64*index +: 64] = entry;
      nodes[node] = value;
    endfunction

    function int free_entries(bit [27:0] node);
      int total = 0;
      for (int i = 0; i < 4; i++)
        if (!node_entry(node, i)[63])
          total++;
      return total;
    endfunction

    function int lowest_free(bit [27:0] node);
      for (int i = 0; i < 4; i++)
        if (!node_entry(node, i)[63])
          return i;
      return -1;
    endfunction

    // probe and walk
    function void probe(bit [27:0] node, bit [31:0] lba, output int direct, output int child);
      direct = -1;
      child = -1;
      for (int i = 0; i < 4; i++) begin
        bit [63:0] entry = node_entry(node, i);
        if (entry[63] && !entry[62] && entry[59:28] == lba && direct < 0)
          direct = i;
        if (entry[63] && entry[62] && entry[59:30] == lba[31:2] && child < 0)
          child = i;
      end
    endfunction

    function walk_t walk(bit [127:0] path, int path_length, bit [31:0] lba);
      walk_t outcome;
      outcome.found = 0;
      outcome.probes = 0;
      for (int step = 0; step < path_length; step++) begin
        bit [15:0] code = path[16*step +: 16];
        bit [27:0] root = root_of(code, lba);
        int direct;
        int child;
        probe(root, lba, direct, child);
        outcome.probes++;
        if (direct >= 0) begin
          outcome.found = 1;
          outcome.step = step;
          outcome.node = root;
          outcome.index = direct;
          outcome.pen = node_entry(root, direct)[25:0];
          outcome.version = code[14:8];
          return outcome;
        end
        if (child >= 0) begin
          bit [27:0] next_node = node_entry(root, child)[27:0];
          int inner_direct;
          int inner_child;
          probe(next_node, lba, inner_direct, inner_child);
          outcome.probes++;
          if (inner_direct >= 0) begin
            outcome.found = 1;
            outcome.step = step;
            outcome.node = next_node;
            outcome.index = inner_direct;
            outcome.pen = node_entry(next_node, inner_direct)[25:0];
            outcome.version = code[14:8];
            return outcome;
          end
        end
      end
      return outcome;
    endfunction

    // node that takes a new entry of the newest version
    function bit [27:0] insert_node(bit [127:0] path, bit [31:0] lba);
      bit [27:0] root = root_of(path[15:0], lba);
      int direct;
      int child;
      probe(root, lba, direct, child);
      if (child >= 0)
        return node_entry(root, child)[27:0];
      return root;
    endfunction

    function int path_length_of(bit [127:0] entry);
      for (int step = 0; step < 8; step++)
        if (!entry[16*step + 15])
          return step;
      return 8;
    endfunction

    // host view of counts and the free list
    function bit [15:0] count_of(bit [25:0] pen);
      if (counts.exists(pen))
        return counts[pen];
      return 0;
    endfunction

    function void trace(bit [25:0] pen, string text);
      if (pen == traced_pen)
        $display("trace PEN %07h: %s", pen, text);
    endfunction

    function void release_pen(bit [25:0] pen, longint cycle);
      trace(pen, $sformatf("freed by a decrement at %0d", cycle));
      if (free_set.exists(pen))
        error($sformatf("PEN %07h returned to the free list twice", pen));
      if (owed_pens.exists(pen)) begin
        owed_pens[pen]--;
        if (owed_pens[pen] == 0)
          owed_pens.delete(pen);
      end else begin
        free_set[pen] = 1;
      end
      note_return(cycle);
    endfunction

    // an extent given back in the last 200 cycles may not have reached the ring yet
    function void note_return(longint cycle);
      return_cycles.push_back(cycle);
    endfunction

    function int recent_returns(longint cycle);
      while (return_cycles.size() > 0 && cycle - return_cycles[0] >= 200)
        void'(return_cycles.pop_front());
      return return_cycles.size();
    endfunction

    function void take_pen(bit [25:0] pen, l2p_request request);
      trace(pen, $sformatf("taken by %s, free %0b", describe(request), free_set.exists(pen)));
      if (lookups_holding.exists(pen))
        error($sformatf("%s: PEN %07h handed out while an earlier lookup result holding it waits",
                        describe(request), pen));
      if (parked.exists(pen) || kept.exists(pen))
        error($sformatf("%s got PEN %07h, which a flush left in the state block", describe(request), pen));
      if (free_set.exists(pen)) begin
        free_set.delete(pen);
        if (count_of(pen) != 0)
          error($sformatf("%s: new PEN %07h has count %0d", describe(request), pen, count_of(pen)));
        return;
      end
      // an extent freed by a write whose result has not left yet can be handed out first
      if (cows.size() > 0) begin
        owed_pens[pen]++;
        return;
      end
      error($sformatf("%s got PEN %07h, which is not free", describe(request), pen));
    endfunction

    function int free_available();
      return free_set.size() - reservations;
    endfunction

    // acceptance
    function l2p_request accept(bit [127:0] word, longint cycle);
      l2p_request request = new;
      request.serial = serial++;
      request.word = word;
      request.opcode = word[127:124];
      request.tag = word[111:96];
      request.ns = word[123:120];
      request.lba = word[31:0];
      request.accept_cycle = cycle;
      accepted++;
      if (by_tag.exists(request.tag))
        error($sformatf("bench reused tag %04h while it was in flight", request.tag));
      by_tag[request.tag] = request;
      unanswered.push_back(request);

      case (request.opcode)
        OP_LOOKUP, OP_COW: accept_access(request, cycle);
        OP_SET_NS: begin
          bit valid = word[7];
          bit [6:0] version = word[6:0];
          request.allowed = 16'(1) << ST_DONE;
          if (valid && (!ns_valid[request.ns] || ns_newest[request.ns] != version))
            foreach (cows[i])
              if (cows[i].ns == request.ns)
                request.wait_for.push_back(cows[i]);
          ns_valid[request.ns] = valid;
          ns_newest[request.ns] = version;
        end
        OP_SET_VER: begin
          bit half = word[95];
          bit [6:0] version = word[94:88];
          request.allowed = 16'(1) << ST_DONE;
          version_entry[version][64*half +: 64] = word[63:0];
          version_written[version][half] = 1;
        end
        OP_SET_BASE: begin
          request.allowed = 16'(1) << ST_DONE;
          if (word[119:116] > BASE_FREE_DEPTH)
            request.allowed = 16'(1) << ST_BAD;
          else if (!held)
            error("bench sent SET_BASE while the engine was not held");
          case (word[119:116])
            BASE_NODE: node_base = word[39:0];
            BASE_COUNT: count_base = word[39:0];
            BASE_FREE: free_base = word[39:0];
            BASE_FREE_DEPTH: begin
              free_depth = word[31:0];
              load_free_stack();
            end
            default: ;
          endcase
        end
        OP_FREE_PUSH: begin
          bit [25:0] pen = word[25:0];
          request.allowed = 16'(1) << ST_DONE;
          if (free_set.exists(pen))
            error($sformatf("bench pushed PEN %07h twice", pen));
          parked.delete(pen);
          kept.delete(pen);
          free_set[pen] = 1;
          note_return(cycle);
          if (flushes_open > 0)
            pushed_in_flush[pen] = 1;
          else
            pushed_since_flush[pen] = 1;
          trace(pen, "pushed");
        end
        OP_FLUSH: begin
          request.allowed = 16'(1) << ST_DONE;
          held = 1;
          flushes_open++;
          foreach (unanswered[i])
            if (unanswered[i] != request)
              request.wait_for.push_back(unanswered[i]);
        end
        OP_RESUME: begin
          request.allowed = 16'(1) << ST_DONE;
          held = 0;
        end
        default: request.allowed = 16'(1) << ST_BAD;
      endcase
      return request;
    endfunction

    function void accept_access(l2p_request request, longint cycle);
      if (!ns_valid[request.ns]) begin
        request.allowed = 16'(1) << ST_BAD;
        return;
      end
      if (held) begin
        request.allowed = 16'(1) << ST_HELD;
        return;
      end
      request.newest = ns_newest[request.ns];
      if (version_written[request.newest] != 2'b11)
        error($sformatf("%s uses version %0d before its entry was written", describe(request), request.newest));
      request.path = version_entry[request.newest];
      request.path_length = path_length_of(request.path);
      if (request.path_length == 0 || request.path[14:8] != request.newest)
        error($sformatf("%s: version %0d has no valid step 0 naming itself", describe(request), request.newest));
      for (int step = 0; step < request.path_length; step++)
        if (version_written[request.path[16*step + 8 +: 7]] == 0)
          note($sformatf("path of version %0d names unwritten version", request.newest));

      if (!lba_orders.exists(request.lba))
        lba_orders[request.lba] = new;
      if (request.opcode == OP_LOOKUP) begin
        request.allowed = (16'(1) << ST_MAPPED) | (16'(1) << ST_UNMAPPED);
        predict_lookup(request);
      end else begin
        int available = free_available();
        request.available = available;
        // a COW that found nothing free here can still have found an extent that the engine got back earlier
        request.returning = recent_returns(cycle) + unreserved;
        request.allowed = (16'(1) << ST_MAPPED) | (16'(1) << ST_NODE_FULL) | (16'(1) << ST_NO_SPACE);
        // NO_SPACE only when ring and stack are both empty, allowing for extents still on their way back
        if (available > 0) begin
          request.reserved = 1;
          reservations++;
          request.no_space_allowed = available <= request.returning;
        end else begin
          request.no_space_allowed = 1;
          request.no_space_required = cows.size() == 0;
          request.unreserved = 1;
          unreserved++;
        end
        cows.push_back(request);
      end
      request.ordered = 1;
      lba_orders[request.lba].pending.push_back(request);
    endfunction

    function void predict_lookup(l2p_request request);
      walk_t outcome;
      l2p_lba_order order = lba_orders[request.lba];
      foreach (order.pending[i])
        if (order.pending[i].opcode == OP_COW)
          return;
      outcome = walk(request.path, request.path_length, request.lba);
      if (!outcome.found)
        return;
      request.predicted = 1;
      request.predicted_pen = outcome.pen;
      if (!lookups_holding.exists(outcome.pen))
        lookups_holding[outcome.pen] = new;
      lookups_holding[outcome.pen].pending.push_back(request);
    endfunction

    // host software may rewrite the free stack only while held after a flush or a reset
    function void load_free_stack();
      free_set.delete();
      foreach (pushed_since_flush[pen])
        free_set[pen] = 1;
      for (int unsigned block = 0; block < free_depth; block++) begin
        bit [255:0] data = image.read(stack_block(block));
        for (int j = 0; j < 8; j++) begin
          bit [25:0] pen = data[32*j +: 26];
          if (free_set.exists(pen))
            error($sformatf("free stack holds PEN %07h twice", pen));
          free_set[pen] = 1;
          trace(pen, $sformatf("loaded from stack block %0d", block));
        end
      end
    endfunction

    // results
    function void answer(bit [95:0] result, longint cycle);
      bit [15:0] tag = result_tag(result);
      l2p_request request;
      bit [3:0] status = result_status(result);
      answered++;
      status_count[status]++;
      if (!by_tag.exists(tag)) begin
        error($sformatf("result %024h carries tag %04h, which is not in flight", result, tag));
        return;
      end
      request = by_tag[tag];
      by_tag.delete(tag);
      foreach (unanswered[i])
        if (unanswered[i] == request) begin
          unanswered.delete(i);
          break;
        end
      request.arrived = 1;
      request.result = result;
      request.result_cycle = cycle;

      if (result_opcode(result) != request.opcode)
        error($sformatf("%s: result opcode %0h", describe(request), result_opcode(result)));
      if (result[59:58] != 0)
        error($sformatf("%s: result bits [59:58] are %0b", describe(request), result[59:58]));
      if (!request.allowed[status]) begin
        error($sformatf("%s: status %0h, allowed mask %04h, result %024h", describe(request), status,
                        request.allowed, result));
        drop_request(request);
        return;
      end
      foreach (request.wait_for[i])
        if (!request.wait_for[i].arrived)
          error($sformatf("%s: result left before that of %s", describe(request), describe(request.wait_for[i])));

      if (request.opcode == OP_LOOKUP || request.opcode == OP_COW) begin
        if (result[71:68] != request.ns || result[31:0] != request.lba)
          error($sformatf("%s: result names ns %0d lba %08h", describe(request), result[71:68], result[31:0]));
      end else begin
        if (result[71:68] != 0 || result[31:0] != 0 || result[60])
          error($sformatf("%s: result of a packet has ns, lba or in place set: %024h", describe(request), result));
      end

      // a push accepted between a flush and its DONE can be in the stack or still in the ring
      if (!request.ordered) begin
        request.processed = 1;
        if (request.opcode == OP_FLUSH) begin
          flushes_open--;
          pushed_since_flush = pushed_in_flush;
          pushed_in_flush.delete();
        end
        return;
      end

      if (request.opcode == OP_COW && status == ST_NO_SPACE) begin
        if (!request.no_space_allowed) begin
          string listed = "";
          if (free_set.size() <= 4)
            foreach (free_set[pen])
              listed = {listed, $sformatf(" %07h", pen)};
          error($sformatf("%s: NO_SPACE with %0d free extents at acceptance, %0d returned in the last 200 cycles or taken by COWs that found none; free now:%s",
                          describe(request), request.available, request.returning, listed));
        end
        drop_request(request);
        return;
      end
      if (request.opcode == OP_COW && request.no_space_required)
        error($sformatf("%s: executed with an empty free list", describe(request)));

      if (request.opcode == OP_COW) begin
        l2p_lba_order order = lba_orders[request.lba];
        foreach (order.pending[i]) begin
          if (order.pending[i] == request)
            break;
          if (!order.pending[i].arrived)
            error($sformatf("%s: COW result left before that of %s", describe(request),
                            describe(order.pending[i])));
        end
      end
      drain(request.lba);
    endfunction

    function void drop_request(l2p_request request);
      request.processed = 1;
      if (request.reserved) begin
        reservations--;
        request.reserved = 0;
      end
      if (request.unreserved) begin
        unreserved--;
        request.unreserved = 0;
      end
      if (request.predicted)
        release_prediction(request);
      foreach (cows[i])
        if (cows[i] == request) begin
          cows.delete(i);
          break;
        end
      if (request.ordered && lba_orders.exists(request.lba)) begin
        l2p_lba_order order = lba_orders[request.lba];
        foreach (order.pending[i])
          if (order.pending[i] == request) begin
            order.pending.delete(i);
            break;
          end
        drain(request.lba);
      end
    endfunction

    function void release_prediction(l2p_request request);
      l2p_lba_order holders = lookups_holding[request.predicted_pen];
      request.predicted = 0;
      foreach (holders.pending[i])
        if (holders.pending[i] == request) begin
          holders.pending.delete(i);
          break;
        end
      if (holders.pending.size() == 0)
        lookups_holding.delete(request.predicted_pen);
    endfunction

    // an earlier lookup of another LBA returning pen must leave before a result that lets pen be overwritten
    function void check_pen_released(l2p_request request, bit [25:0] pen);
      l2p_lba_order holders;
      if (!lookups_holding.exists(pen))
        return;
      holders = lookups_holding[pen];
      foreach (holders.pending[i])
        if (holders.pending[i].serial < request.serial && holders.pending[i].lba != request.lba)
          error($sformatf("%s: result on PEN %07h left before that of %s", describe(request), pen,
                          describe(holders.pending[i])));
    endfunction

    // answered requests of one LBA take effect in acceptance order
    function void drain(bit [31:0] lba);
      bit blocked = 0;
      int i = 0;
      l2p_lba_order order;
      if (!lba_orders.exists(lba))
        return;
      order = lba_orders[lba];
      while (i < order.pending.size()) begin
        l2p_request request = order.pending[i];
        if (request.arrived && !request.processed && !blocked) begin
          if (request.opcode == OP_LOOKUP)
            check_lookup(request);
          else
            check_cow(request);
          request.processed = 1;
        end
        if (request.opcode == OP_COW && !request.processed)
          blocked = 1;
        if (request.processed && i == 0)
          void'(order.pending.pop_front());
        else
          i++;
      end
      if (order.pending.size() == 0)
        lba_orders.delete(lba);
    endfunction

    function void check_lookup(l2p_request request);
      walk_t outcome = walk(request.path, request.path_length, request.lba);
      bit [95:0] result = request.result;
      if (request.predicted)
        release_prediction(request);
      if (result[60])
        error($sformatf("%s: lookup result has in place set", describe(request)));
      if (!outcome.found) begin
        if (result_status(result) != ST_UNMAPPED)
          error($sformatf("%s: expected UNMAPPED, got %024h", describe(request), result));
        return;
      end
      if (result_status(result) != ST_MAPPED || result_pen(result) != outcome.pen ||
          result_version(result) != outcome.version)
        error($sformatf("%s: expected MAPPED PEN %07h version %0d, got status %0h PEN %07h version %0d",
                        describe(request), outcome.pen, outcome.version, result_status(result),
                        result_pen(result), result_version(result)));
    endfunction

    // other writes in flight that may already have taken their lock on pen
    function int sharers_in_flight(l2p_request request, bit [25:0] pen);
      int total = 0;
      foreach (cows[i]) begin
        walk_t outcome;
        if (cows[i] == request || cows[i].lba == request.lba || cows[i].processed)
          continue;
        outcome = walk(cows[i].path, cows[i].path_length, cows[i].lba);
        if (outcome.found && outcome.step == 0 && outcome.pen == pen)
          total++;
      end
      return total;
    endfunction

    // other writes in flight that insert into the same node
    function int inserters_in_flight(l2p_request request, bit [27:0] node);
      int total = 0;
      foreach (cows[i]) begin
        walk_t outcome;
        if (cows[i] == request || cows[i].lba == request.lba || cows[i].processed)
          continue;
        outcome = walk(cows[i].path, cows[i].path_length, cows[i].lba);
        if (!(outcome.found && outcome.step == 0) && insert_node(cows[i].path, cows[i].lba) == node)
          total++;
      end
      return total;
    endfunction

    function void check_cow(l2p_request request);
      walk_t outcome = walk(request.path, request.path_length, request.lba);
      bit [95:0] result = request.result;
      bit [3:0] status = result_status(result);
      bit [25:0] pen = result_pen(result);
      bit in_place = result[60];

      foreach (cows[i])
        if (cows[i] == request) begin
          cows.delete(i);
          break;
        end
      if (request.reserved) begin
        reservations--;
        request.reserved = 0;
      end
      if (request.unreserved) begin
        unreserved--;
        request.unreserved = 0;
      end
      if (result_version(result) != request.newest)
        error($sformatf("%s: result version %0d, newest is %0d", describe(request), result_version(result),
                        request.newest));

      if (outcome.found && outcome.step == 0) begin
        bit [25:0] old_pen = outcome.pen;
        bit [15:0] count = count_of(old_pen);
        int sharers = sharers_in_flight(request, old_pen);
        if (status != ST_MAPPED) begin
          error($sformatf("%s: entry of the newest version exists, got status %0h", describe(request), status));
          return;
        end
        if (in_place) begin
          if (pen != old_pen)
            error($sformatf("%s: in place with PEN %07h, entry holds %07h", describe(request), pen, old_pen));
          if (!(count >= 1 && int'(count) - sharers <= 1))
            error($sformatf("%s: in place on PEN %07h of count %0d", describe(request), old_pen, count));
          check_pen_released(request, old_pen);
          note_return(request.result_cycle);
          cow_in_place++;
          return;
        end
        if (count < 2)
          error($sformatf("%s: replaced PEN %07h of count %0d", describe(request), old_pen, count));
        if (pen == old_pen)
          error($sformatf("%s: replaced PEN %07h by itself", describe(request), pen));
        take_pen(pen, request);
        set_node_entry(outcome.node, outcome.index, direct_entry(request.lba, pen));
        counts[pen] = 1;
        if (count > 0)
          counts[old_pen] = count - 1;
        if (count == 1) begin
          decrement_to_zero++;
          release_pen(old_pen, request.result_cycle);
        end
        cow_replaced++;
        return;
      end

      begin
        bit [27:0] node = insert_node(request.path, request.lba);
        int room = free_entries(node);
        int rivals = inserters_in_flight(request, node);
        if (in_place)
          error($sformatf("%s: in place without an entry in the newest version", describe(request)));
        if (status == ST_NODE_FULL) begin
          note_return(request.result_cycle);
          if (room > rivals)
            error($sformatf("%s: NODE_FULL with %0d free entries in node %07h and %0d other writes",
                            describe(request), room, node, rivals));
          return;
        end
        if (status != ST_MAPPED) begin
          error($sformatf("%s: status %0h", describe(request), status));
          return;
        end
        if (room == 0) begin
          error($sformatf("%s: inserted into full node %07h", describe(request), node));
          return;
        end
        take_pen(pen, request);
        if (rivals > 0)
          unordered_node[node] = 1;
        set_node_entry(node, lowest_free(node), direct_entry(request.lba, pen));
        counts[pen] = 1;
        cow_inserted++;
      end
    endfunction

    function bit idle();
      return unanswered.size() == 0;
    endfunction

    // flush state against map memory
    function void check_memory();
      int checked_nodes = 0;
      int checked_counts = 0;
      bit [31:0] depth;
      bit [255:0] state;
      bit stacked[bit [25:0]];
      int flushed;

      foreach (owed_pens[pen])
        error($sformatf("PEN %07h was handed out and never freed", pen));

      foreach (nodes[node]) begin
        bit [255:0] memory = image.read(node_block(node));
        bit [255:0] model = nodes[node];
        checked_nodes++;
        if (unordered_node.exists(node)) begin
          int matched = 0;
          int valid_model = 0;
          int valid_memory = 0;
          for (int i = 0; i < 4; i++) begin
            if (model[64*i + 63])
              valid_model++;
            if (memory[64*i + 63])
              valid_memory++;
            for (int j = 0; j < 4; j++)
              if (model[64*i + 63] && memory[64*j + 63] && model[64*i +: 64] == memory[64*j +: 64]) begin
                matched++;
                break;
              end
          end
          if (matched != valid_model || valid_memory != valid_model)
            error($sformatf("node %07h: memory %064h, expected the entries of %064h", node, memory, model));
          else
            nodes[node] = memory;
          continue;
        end
        for (int i = 0; i < 4; i++) begin
          bit [63:0] expected = model[64*i +: 64];
          bit [63:0] seen = memory[64*i +: 64];
          if (expected[63] != seen[63] || (expected[63] && expected != seen))
            error($sformatf("node %07h entry %0d: memory %016h, expected %016h", node, i, seen, expected));
        end
      end
      unordered_node.delete();

      foreach (image.written[block]) begin
        bit [39:0] address = {block, 5'd0};
        bit [39:0] offset = address - node_base;
        if (address >= node_base && offset < (40'd1 << 33)) begin
          bit [27:0] node = offset[32:5];
          bit [255:0] memory = image.read(block);
          if (!nodes.exists(node))
            for (int i = 0; i < 4; i++)
              if (memory[64*i + 63])
                error($sformatf("engine wrote entry %016h into node %07h, which holds no mapping",
                                memory[64*i +: 64], node));
        end
      end

      foreach (counts[pen]) begin
        bit [15:0] seen = image.read16(count_address(pen));
        checked_counts++;
        if (seen != counts[pen])
          error($sformatf("count of PEN %07h: memory %0d, expected %0d", pen, seen, counts[pen]));
      end

      // the engine never reads the state block, so extents of an earlier one stay with the host until pushed
      state = image.read(state_block());
      depth = state[31:0];
      foreach (parked[pen])
        kept[pen] = 1;
      if (depth > 32'(free_set.size() / 8 + 64)) begin
        error($sformatf("state block gives a free stack depth of %0d blocks for %0d free extents", depth,
                        free_set.size()));
        depth = 32'(free_set.size() / 8 + 64);
      end
      for (int unsigned block = 0; block < depth; block++) begin
        bit [255:0] data = image.read(stack_block(block));
        for (int j = 0; j < 8; j++) begin
          bit [25:0] pen = data[32*j +: 26];
          if (data[32*j + 26 +: 6] != 0)
            error($sformatf("free stack block %0d slot %0d has bits above the PEN: %08h", block, j,
                            data[32*j +: 32]));
          if (stacked.exists(pen))
            error($sformatf("free stack holds PEN %07h twice", pen));
          stacked[pen] = 1;
          if (!free_set.exists(pen))
            error($sformatf("free stack holds PEN %07h, which is not free", pen));
        end
      end

      // extents that did not fill a last block
      parked.delete();
      for (int word = 1; word < 8; word++) begin
        bit [31:0] value = state[32*word +: 32];
        bit [25:0] pen = value[25:0];
        if (value == 0)
          continue;
        if (!value[31] || value[30:26] != 0)
          error($sformatf("state block word %0d is %08h", word, value));
        if (stacked.exists(pen) || parked.exists(pen))
          error($sformatf("flush wrote PEN %07h twice", pen));
        if (!free_set.exists(pen))
          error($sformatf("state block holds PEN %07h, which is not free", pen));
        parked[pen] = 1;
      end
      foreach (free_set[pen])
        if (stacked.exists(pen) || parked.exists(pen))
          pushed_since_flush.delete(pen);
        else if (!pushed_since_flush.exists(pen))
          error($sformatf("free PEN %07h is missing from the free stack (depth %0d)", pen, depth));
      flushed = free_set.size() - pushed_since_flush.size();
      if (parked.size() != flushed % 8 && depth == flushed / 8)
        error($sformatf("state block holds %0d extents, %0d expected", parked.size(), flushed % 8));
      foreach (parked[pen])
        free_set.delete(pen);
      free_depth = depth;
      $display("memory check: %0d nodes, %0d counts, %0d free extents in %0d blocks and %0d in the state block",
               checked_nodes, checked_counts, free_set.size(), depth, parked.size());
    endfunction
  endclass

endpackage
