package vtu_ref_pkg;

  // FAULT CODES
  localparam logic [1:0] FAULT_NONE   = 2'd0;
  localparam logic [1:0] FAULT_GUEST  = 2'd1;
  localparam logic [1:0] FAULT_HOST   = 2'd2;
  localparam logic [1:0] FAULT_ACCESS = 2'd3;

  // TABLE ENTRY BITS
  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_U = 3;
  localparam int PTE_G = 4;
  localparam int PTE_L = 5;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_SNAP    = 12'h00C;
  localparam logic [11:0] REG_HITS    = 12'h010;
  localparam logic [11:0] REG_MISSES  = 12'h014;
  localparam logic [11:0] REG_WALKS   = 12'h018;
  localparam logic [11:0] REG_FAULTS  = 12'h01C;

  localparam logic [31:0] CTRL_COUNT_EN = 32'h01;
  localparam logic [31:0] CTRL_FILL_DIS = 32'h02;
  localparam logic [31:0] CTRL_PWC_MISS = 32'h80;

  // TYPES
  typedef struct packed {
    logic [7:0]  tag;
    logic [47:0] vaddr;
    logic [31:0] stride;
    logic [6:0]  count;
    logic [1:0]  esize;
    logic        store;
    logic        user;
  } op_t;

  typedef struct packed {
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] groot;
    logic [35:0] hroot;
  } context_t;

  // What the port carries for one page
  typedef struct packed {
    logic [1:0]  fault;
    logic [35:0] ppn;
    logic [3:0]  attr;
  } xlat_t;

  typedef struct packed {
    logic [1:0]  fault;                      // walk fault only
    logic [35:0] ppn;
    logic [3:0]  attr;
    logic        guest_read;
    logic        guest_write;
    logic        guest_user;
    logic        host_read;
    logic        host_write;
    logic        global_page;
    logic [1:0]  size;                       // guest leaf: 0 4 KiB, 1 2 MiB, 2 1 GiB
  } walk_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
  } inv_t;

  // OP DECODE
  function automatic longint unsigned element_bytes(op_t op);
    return longint'(1) << op.esize;
  endfunction

  function automatic bit op_malformed(op_t op);
    longint unsigned bytes;
    bytes = element_bytes(op);
    if (op.count == 0 || op.count > 64)
      return 1;
    if ((op.vaddr & (bytes - 1)) != 0)
      return 1;
    if (op.count > 1 && (longint'(op.stride) & longint'(bytes - 1)) != 0)
      return 1;
    return 0;
  endfunction

  function automatic longint stride_of(op_t op);
    return longint'(signed'(op.stride));
  endfunction

  function automatic logic [47:0] element_address(op_t op, int i);
    longint sum;
    sum = longint'(op.vaddr) + longint'(i) * stride_of(op);
    return sum[47:0];
  endfunction

  function automatic int op_pages(op_t op);
    longint magnitude;
    longint offset;
    if (op_malformed(op))
      return 1;
    magnitude = stride_of(op) < 0 ? -stride_of(op) : stride_of(op);
    if (magnitude >= 4096)
      return op.count;
    offset = op.vaddr[11:0];
    if (stride_of(op) < 0)
      offset = 4095 - offset;
    return int'(((offset + longint'(op.count - 1) * magnitude) >> 12) + 1);
  endfunction

  function automatic logic [35:0] op_page(op_t op, int k);
    longint magnitude;
    logic [35:0] first;
    magnitude = stride_of(op) < 0 ? -stride_of(op) : stride_of(op);
    if (magnitude >= 4096)
      return element_address(op, k) >> 12;
    first = op.vaddr[47:12];
    if (stride_of(op) < 0)
      return first - 36'(k);
    return first + 36'(k);
  endfunction

  // Brute force over the elements, used only to check the two rules above
  function automatic int op_pages_by_elements(op_t op, ref logic [35:0] pages[$]);
    logic [35:0] page;
    bit seen;
    pages.delete();
    for (int i = 0; i < op.count; i++) begin
      page = element_address(op, i) >> 12;
      seen = 0;
      foreach (pages[j])
        if (pages[j] == page)
          seen = 1;
      if (!seen)
        pages.push_back(page);
    end
    return pages.size();
  endfunction

  // PERMISSION CHECK
  function automatic xlat_t check_access(walk_t walk, bit store, bit user);
    xlat_t result;
    result = '0;
    if (walk.fault != FAULT_NONE) begin
      result.fault = walk.fault;
      return result;
    end
    if (user && !walk.guest_user)
      result.fault = FAULT_GUEST;
    else if (!store && !walk.guest_read)
      result.fault = FAULT_GUEST;
    else if (store && !walk.guest_write)
      result.fault = FAULT_GUEST;
    else if (!store && !walk.host_read)
      result.fault = FAULT_HOST;
    else if (store && !walk.host_write)
      result.fault = FAULT_HOST;
    if (result.fault == FAULT_NONE) begin
      result.ppn = walk.ppn;
      result.attr = walk.attr;
    end
    return result;
  endfunction

  function automatic xlat_t malformed_xlat();
    xlat_t result;
    result = '0;
    result.fault = FAULT_ACCESS;
    return result;
  endfunction

  // INVALIDATION MATCH
  // An entry of a large guest page matches when inv_vpn lies anywhere in
  // that page, because every splinter must go with one invalidation.
  function automatic bit same_mapping(logic [35:0] a, logic [35:0] b, logic [1:0] size);
    int shift;
    shift = 9 * int'(size);
    return (a >> shift) == (b >> shift);
  endfunction

  function automatic bit inv_removes(inv_t inv, logic [15:0] vmid, logic [15:0] asid,
                                     bit global_page, logic [1:0] size, logic [35:0] vpn);
    case (inv.kind)
      3'd1: return vmid == inv.vmid;
      3'd2: return vmid == inv.vmid && !global_page && asid == inv.asid;
      3'd3: return vmid == inv.vmid && same_mapping(vpn, inv.vpn, size);
      3'd4: return vmid == inv.vmid && !global_page && asid == inv.asid && same_mapping(vpn, inv.vpn, size);
      default: return 1;
    endcase
  endfunction

  function automatic bit inv_sweeps_cache(inv_t inv, logic [15:0] vmid);
    case (inv.kind)
      3'd1: return vmid == inv.vmid;
      3'd2, 3'd3, 3'd4: return 0;
      default: return 1;
    endcase
  endfunction

  // TABLE ENTRIES
  function automatic logic [8:0] table_index(logic [35:0] page, int level);
    return page[9 * level +: 9];
  endfunction

  function automatic logic [35:0] splinter(logic [35:0] leaf, logic [35:0] page, int level);
    case (level)
      2: return {leaf[35:18], page[17:0]};
      1: return {leaf[35:9], page[8:0]};
      default: return leaf;
    endcase
  endfunction

  // MEMORY, TABLES AND WALKS
  class vtu_memory;

    logic [63:0] words[logic [44:0]];       // 8-byte words by address bits 47:3
    bit          poisoned[logic [44:0]];    // reads answered with an error
    bit          readable[logic [44:0]];    // every address that a reference walk reads
    walk_t       walk_memo[logic [107:0]];
    logic [44:0] reads[$];                   // reads of the last walk computed
    logic [35:0] table_gpas[$];              // guest table pages of the last walk
    logic [35:0] table_hpas[$];
    int          table_reads[$];             // host reads behind each of those
    logic [35:0] next_host_page;
    logic [35:0] next_table_gpa[logic [35:0]];  // by host root
    bit          noise;                      // random ignored bits in new entries

    // A stale host translation of one guest table page, as the walk cache may hold it
    bit          override_valid;
    logic [35:0] override_gpa;
    logic [35:0] override_hpa;

    function new();
      next_host_page = 36'h0_0010_0000;
      noise = 1;
      override_valid = 0;
    endfunction

    function logic [63:0] read_word(logic [44:0] address);
      if (words.exists(address))
        return words[address];
      return '0;
    endfunction

    function void write_word(logic [44:0] address, logic [63:0] value);
      words[address] = value;
      walk_memo.delete();
    endfunction

    function void poison(logic [44:0] address, bit on);
      if (on)
        poisoned[address] = 1;
      else if (poisoned.exists(address))
        poisoned.delete(address);
      walk_memo.delete();
    endfunction

    function bit is_poisoned(logic [44:0] address);
      return poisoned.exists(address);
    endfunction

    function logic [44:0] entry_address(logic [35:0] table_page, logic [35:0] page, int level);
      return {table_page, table_index(page, level)};
    endfunction

    // Ignored bits: 7:6 and 63:48 always, U and G in host entries
    function logic [63:0] make_entry(logic [35:0] ppn, bit v, bit r, bit w, bit u, bit g, bit l,
                                     logic [3:0] attr, bit host);
      logic [63:0] entry;
      entry = '0;
      if (noise) begin
        entry[7:6] = 2'($urandom);
        entry[63:48] = 16'($urandom);
        if (host) begin
          entry[PTE_U] = 1'($urandom);
          entry[PTE_G] = 1'($urandom);
        end
      end
      entry[PTE_V] = v;
      entry[PTE_R] = r;
      entry[PTE_W] = w;
      if (!host) begin
        entry[PTE_U] = u;
        entry[PTE_G] = g;
      end
      entry[PTE_L] = l;
      entry[11:8] = attr;
      entry[47:12] = ppn;
      return entry;
    endfunction

    function logic [35:0] alloc_host_page();
      next_host_page++;
      return next_host_page - 1;
    endfunction

    // Host walk of guest-physical page gpa, the reads recorded
    function void host_walk(logic [35:0] hroot, logic [35:0] gpa, output logic [1:0] fault,
                            output logic [35:0] hpa, output logic [63:0] leaf, output int leaf_level);
      logic [35:0] table_page;
      logic [44:0] address;
      logic [63:0] entry;
      table_page = hroot;
      fault = FAULT_NONE;
      hpa = '0;
      leaf = '0;
      leaf_level = 0;
      for (int level = 3; level >= 0; level--) begin
        address = entry_address(table_page, gpa, level);
        reads.push_back(address);
        if (is_poisoned(address)) begin
          fault = FAULT_ACCESS;
          return;
        end
        entry = read_word(address);
        if (!entry[PTE_V] || (level == 3 && entry[PTE_L])) begin
          fault = FAULT_HOST;
          return;
        end
        if (level == 0 || entry[PTE_L]) begin
          hpa = splinter(entry[47:12], gpa, level);
          leaf = entry;
          leaf_level = level;
          return;
        end
        table_page = entry[47:12];
      end
    endfunction

    // Nested walk of guest page vpn in the order of the specification
    function walk_t compute_walk(context_t ctx, logic [35:0] vpn);
      walk_t result;
      logic [35:0] table_gpa;
      logic [35:0] table_hpa;
      logic [35:0] data_gpa;
      logic [1:0] fault;
      logic [63:0] host_leaf;
      logic [63:0] entry;
      logic [44:0] address;
      int host_level;
      int host_reads;
      result = '0;
      reads.delete();
      table_gpas.delete();
      table_hpas.delete();
      table_reads.delete();
      table_gpa = ctx.groot;
      for (int level = 3; level >= 0; level--) begin

        // guest table page to host page
        host_reads = reads.size();
        if (override_valid && table_gpa == override_gpa) begin
          table_hpa = override_hpa;
        end else begin
          host_walk(ctx.hroot, table_gpa, fault, table_hpa, host_leaf, host_level);
          if (fault != FAULT_NONE) begin
            result.fault = fault;
            return result;
          end
          if (!host_leaf[PTE_R]) begin
            result.fault = FAULT_HOST;
            return result;
          end
        end
        table_gpas.push_back(table_gpa);
        table_hpas.push_back(table_hpa);
        table_reads.push_back(reads.size() - host_reads);

        // guest entry
        address = entry_address(table_hpa, vpn, level);
        reads.push_back(address);
        if (is_poisoned(address)) begin
          result.fault = FAULT_ACCESS;
          return result;
        end
        entry = read_word(address);
        if (!entry[PTE_V] || (level == 3 && entry[PTE_L])) begin
          result.fault = FAULT_GUEST;
          return result;
        end
        if (level == 0 || entry[PTE_L]) begin
          data_gpa = splinter(entry[47:12], vpn, level);
          host_walk(ctx.hroot, data_gpa, fault, result.ppn, host_leaf, host_level);
          if (fault != FAULT_NONE) begin
            result = '0;
            result.fault = fault;
            return result;
          end
          result.attr = entry[11:8] | host_leaf[11:8];
          result.guest_read = entry[PTE_R];
          result.guest_write = entry[PTE_W];
          result.guest_user = entry[PTE_U];
          result.host_read = host_leaf[PTE_R];
          result.host_write = host_leaf[PTE_W];
          result.global_page = entry[PTE_G];
          result.size = 2'(level);
          return result;
        end
        table_gpa = entry[47:12];
      end
      return result;
    endfunction

    // Memoised walk that also records its reads as readable
    function walk_t walk(context_t ctx, logic [35:0] vpn);
      logic [107:0] key;
      walk_t result;
      key = {ctx.groot, ctx.hroot, vpn};
      if (!override_valid && walk_memo.exists(key))
        return walk_memo[key];
      result = compute_walk(ctx, vpn);
      foreach (reads[i])
        readable[reads[i]] = 1;
      if (!override_valid)
        walk_memo[key] = result;
      return result;
    endfunction

    function walk_t walk_with_override(context_t ctx, logic [35:0] vpn, logic [35:0] gpa, logic [35:0] hpa);
      walk_t result;
      override_valid = 1;
      override_gpa = gpa;
      override_hpa = hpa;
      result = walk(ctx, vpn);
      override_valid = 0;
      return result;
    endfunction

    function bit may_read(logic [44:0] address);
      return readable.exists(address);
    endfunction

    // TABLE BUILDING

    // Host page that a guest-physical page maps to, or all ones
    function logic [35:0] host_lookup(logic [35:0] hroot, logic [35:0] gpa);
      logic [1:0] fault;
      logic [35:0] hpa;
      logic [63:0] leaf;
      int level;
      logic [44:0] saved[$];
      saved = reads;
      host_walk(hroot, gpa, fault, hpa, leaf, level);
      reads = saved;
      return fault == FAULT_NONE ? hpa : '1;
    endfunction

    function void host_map(logic [35:0] hroot, logic [35:0] gpa, logic [35:0] hpa, int leaf_level,
                           bit r, bit w, logic [3:0] attr);
      logic [35:0] table_page;
      logic [44:0] address;
      logic [63:0] entry;
      table_page = hroot;
      for (int level = 3; level > leaf_level; level--) begin
        address = entry_address(table_page, gpa, level);
        entry = read_word(address);
        if (!entry[PTE_V] || entry[PTE_L]) begin
          entry = make_entry(alloc_host_page(), 1, 0, 0, 0, 0, 0, 4'h0, 1);
          write_word(address, entry);
        end
        table_page = entry[47:12];
      end
      address = entry_address(table_page, gpa, leaf_level);
      write_word(address, make_entry(hpa, 1, r, w, 0, 0, leaf_level > 0, attr, 1));
    endfunction

    function void host_unmap(logic [35:0] hroot, logic [35:0] gpa, int leaf_level);
      logic [35:0] table_page;
      logic [63:0] entry;
      table_page = hroot;
      for (int level = 3; level > leaf_level; level--) begin
        entry = read_word(entry_address(table_page, gpa, level));
        if (!entry[PTE_V])
          return;
        table_page = entry[47:12];
      end
      write_word(entry_address(table_page, gpa, leaf_level), '0);
    endfunction

    // Guest table page at a fresh guest-physical page, backed by a fresh host page
    function logic [35:0] new_guest_table(logic [35:0] hroot);
      logic [35:0] gpa;
      if (!next_table_gpa.exists(hroot))
        next_table_gpa[hroot] = 36'h7_0000_0000;
      gpa = next_table_gpa[hroot];
      next_table_gpa[hroot] = gpa + 1;
      host_map(hroot, gpa, alloc_host_page(), 0, 1, 1, 4'h0);
      return gpa;
    endfunction

    // Guest leaf for vpn at leaf_level, intermediate tables made as needed
    function void guest_map(context_t ctx, logic [35:0] vpn, logic [35:0] gpa, int leaf_level,
                            bit r, bit w, bit u, bit g, logic [3:0] attr);
      logic [35:0] table_gpa;
      logic [44:0] address;
      logic [63:0] entry;
      table_gpa = ctx.groot;
      for (int level = 3; level > leaf_level; level--) begin
        address = entry_address(host_lookup(ctx.hroot, table_gpa), vpn, level);
        entry = read_word(address);
        if (!entry[PTE_V] || entry[PTE_L]) begin
          entry = make_entry(new_guest_table(ctx.hroot), 1, 0, 0, 0, 0, 0, 4'h0, 0);
          write_word(address, entry);
        end
        table_gpa = entry[47:12];
      end
      address = entry_address(host_lookup(ctx.hroot, table_gpa), vpn, leaf_level);
      write_word(address, make_entry(gpa, 1, r, w, u, g, leaf_level > 0, attr, 0));
    endfunction

    // Address of the guest entry at a level of the walk of vpn, or all ones
    function logic [44:0] guest_entry_address(context_t ctx, logic [35:0] vpn, int at_level);
      logic [35:0] table_gpa;
      logic [35:0] table_hpa;
      logic [63:0] entry;
      table_gpa = ctx.groot;
      for (int level = 3; level >= at_level; level--) begin
        table_hpa = host_lookup(ctx.hroot, table_gpa);
        if (table_hpa == '1)
          return '1;
        if (level == at_level)
          return entry_address(table_hpa, vpn, level);
        entry = read_word(entry_address(table_hpa, vpn, level));
        if (!entry[PTE_V])
          return '1;
        table_gpa = entry[47:12];
      end
      return '1;
    endfunction

    // Address of the host leaf entry that maps gpa, or all ones
    function logic [44:0] host_leaf_address(logic [35:0] hroot, logic [35:0] gpa);
      logic [35:0] table_page;
      logic [44:0] address;
      logic [63:0] entry;
      table_page = hroot;
      for (int level = 3; level >= 0; level--) begin
        address = entry_address(table_page, gpa, level);
        entry = read_word(address);
        if (!entry[PTE_V])
          return '1;
        if (level == 0 || entry[PTE_L])
          return address;
        table_page = entry[47:12];
      end
      return '1;
    endfunction

  endclass

endpackage
