`timescale 1ns / 1ps

module macro_clocks_tb;
  import vtu_ref_pkg::*;

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int CACHE_SETS = 64;
  localparam int MACROS = 34;
  localparam int DATA_BASE = 16;
  localparam int CACHE_BASE = 32;
  localparam realtime CLK_PERIOD = 0.9;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int OPEN_BOUND = 400;                  // clk cycles from rst_n rising to the last initial credit
  localparam int IDLE_CYCLES = 200;
  localparam int QUIET_CYCLES = 30;                 // quiet cycles that close every window
  localparam int SETTLE_BOUND = 3000;
  localparam int SWEEP_BOUND = 300;
  localparam int L2_LATENCY = 6;

  // Pages of the scenarios. The group page of bank 2 shares the set of the
  // missed page, so its fill takes way 1 of that set.
  localparam logic [35:0] MISS_PAGE = {27'h000_0123, 7'h15, 2'd2};
  localparam logic [35:0] GROUP_PAGE = {27'h000_0456, 7'h15, 2'd0};

  // DUT PORTS
  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;

  logic                req_valid = 1'b0;
  logic                req_ready;
  logic [7:0]          req_tag = '0;
  logic [47:0]         req_vaddr = '0;
  logic [31:0]         req_stride = '0;
  logic [6:0]          req_count = '0;
  logic [1:0]          req_esize = '0;
  logic                req_store = 1'b0;
  logic                req_user = 1'b0;

  logic                xlat_valid;
  logic                xlat_ready = 1'b1;
  logic [LANES-1:0]    xlat_lane_valid;
  logic [8*LANES-1:0]  xlat_tag;
  logic [6*LANES-1:0]  xlat_page;
  logic [36*LANES-1:0] xlat_ppn;
  logic [4*LANES-1:0]  xlat_attr;
  logic [2*LANES-1:0]  xlat_fault;
  logic [LANES-1:0]    xlat_last;

  logic                ctx_valid = 1'b0;
  logic                ctx_ready;
  logic [15:0]         ctx_vmid = '0;
  logic [15:0]         ctx_asid = '0;
  logic [35:0]         ctx_groot = '0;
  logic [35:0]         ctx_hroot = '0;

  logic                inv_valid = 1'b0;
  logic                inv_ready;
  logic [2:0]          inv_kind = '0;
  logic [15:0]         inv_vmid = '0;
  logic [15:0]         inv_asid = '0;
  logic [35:0]         inv_vpn = '0;

  logic                disp_credit_valid;
  logic [2:0]          disp_credit_count;

  logic                l2_req_valid;
  logic                l2_req_ready = 1'b1;
  logic [47:3]         l2_req_addr;
  logic [2:0]          l2_req_id;
  logic                l2_rsp_valid = 1'b0;
  logic                l2_rsp_ready;
  logic [2:0]          l2_rsp_id = '0;
  logic [63:0]         l2_rsp_data = '0;
  logic                l2_rsp_err = 1'b0;

  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [3:0]          apb_pstrb = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  logic [15:0]         scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  pigfish_vtu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_tag           (req_tag),
    .req_vaddr         (req_vaddr),
    .req_stride        (req_stride),
    .req_count         (req_count),
    .req_esize         (req_esize),
    .req_store         (req_store),
    .req_user          (req_user),
    .xlat_valid        (xlat_valid),
    .xlat_ready        (xlat_ready),
    .xlat_lane_valid   (xlat_lane_valid),
    .xlat_tag          (xlat_tag),
    .xlat_page         (xlat_page),
    .xlat_ppn          (xlat_ppn),
    .xlat_attr         (xlat_attr),
    .xlat_fault        (xlat_fault),
    .xlat_last         (xlat_last),
    .ctx_valid         (ctx_valid),
    .ctx_ready         (ctx_ready),
    .ctx_vmid          (ctx_vmid),
    .ctx_asid          (ctx_asid),
    .ctx_groot         (ctx_groot),
    .ctx_hroot         (ctx_hroot),
    .inv_valid         (inv_valid),
    .inv_ready         (inv_ready),
    .inv_kind          (inv_kind),
    .inv_vmid          (inv_vmid),
    .inv_asid          (inv_asid),
    .inv_vpn           (inv_vpn),
    .disp_credit_valid (disp_credit_valid),
    .disp_credit_count (disp_credit_count),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_addr       (l2_req_addr),
    .l2_req_id         (l2_req_id),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_ready      (l2_rsp_ready),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_err        (l2_rsp_err),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (3'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  // MACRO CLOCK EDGES
  // Macros 0 to 15 are the tag macros (4 * bank + way), 16 to 31 the data
  // macros in the same order, 32 and 33 the cache macros. A rise into X or Z
  // is kept apart from the edges, in the upper half of a snapshot.
  typedef int unsigned counts_t [2*MACROS];

  counts_t edges;

  initial
    foreach (edges[i])
      edges[i] = 0;

  function automatic void note_edge(int index, logic level);
    if (level === 1'b1)
      edges[index]++;
    else
      edges[MACROS + index]++;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_edges
    for (genvar w = 0; w < WAYS; w++) begin : g_way_edges
      always @(posedge dut.g_bank[b].u_bank.g_way[w].u_tag.u_ram.clk)
        note_edge(WAYS * b + w, dut.g_bank[b].u_bank.g_way[w].u_tag.u_ram.clk);
      always @(posedge dut.g_bank[b].u_bank.g_way[w].u_data.u_ram.clk)
        note_edge(DATA_BASE + WAYS * b + w, dut.g_bank[b].u_bank.g_way[w].u_data.u_ram.clk);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_cache_edges
    always @(posedge dut.u_pwc.g_sram[m].u_sram.u_ram.clk)
      note_edge(CACHE_BASE + m, dut.u_pwc.g_sram[m].u_sram.u_ram.clk);
  end

  function automatic string macro_name(int index);
    if (index < DATA_BASE)
      return $sformatf("g_bank[%0d].u_bank.g_way[%0d].u_tag", index / WAYS, index % WAYS);
    if (index < CACHE_BASE)
      return $sformatf("g_bank[%0d].u_bank.g_way[%0d].u_data", (index - DATA_BASE) / WAYS, (index - DATA_BASE) % WAYS);
    return $sformatf("u_pwc.g_sram[%0d].u_sram", index - CACHE_BASE);
  endfunction

  // EXPECTED EDGES
  // Counts follow the clocking rules of the low-power part, from the page's
  // bank and set and the way that the replacement rule gives. A macro at -1
  // is not checked.
  int expected [MACROS];

  function automatic void expect_none();
    foreach (expected[i])
      expected[i] = 0;
  endfunction

  function automatic void expect_lookup(logic [35:0] vpn, int hit_way);
    int bank;
    bank = int'(vpn[1:0]);
    for (int w = 0; w < WAYS; w++)
      expected[WAYS * bank + w] += 1;
    if (hit_way >= 0)
      expected[DATA_BASE + WAYS * bank + hit_way] += 1;
  endfunction

  // FILL_READ reads the four tags, FILL_WRITE clocks the four tags and all
  // four data macros, because the way is chosen in the cycle of the write.
  function automatic void expect_fill(logic [35:0] vpn);
    int bank;
    bank = int'(vpn[1:0]);
    for (int w = 0; w < WAYS; w++) begin
      expected[WAYS * bank + w] += 2;
      expected[DATA_BASE + WAYS * bank + w] += 1;
    end
  endfunction

  function automatic void expect_clear();
    for (int i = 0; i < DATA_BASE; i++)
      expected[i] += SETS;
    expected[CACHE_BASE] += CACHE_SETS;
    expected[CACHE_BASE + 1] += CACHE_SETS;
  endfunction

  // Every kind reads and writes the 128 sets of every bank. The cache reads
  // and rewrites its sets for a VMID, clears them for all, and is left alone
  // by the other kinds.
  function automatic void expect_sweep(logic [2:0] kind);
    int cache;
    for (int i = 0; i < DATA_BASE; i++)
      expected[i] += 2 * SETS;
    case (kind)
      3'd1: cache = 2 * CACHE_SETS;
      3'd2, 3'd3, 3'd4: cache = 0;
      default: cache = CACHE_SETS;
    endcase
    expected[CACHE_BASE] += cache;
    expected[CACHE_BASE + 1] += cache;
  endfunction

  function automatic void expect_cache(int lookups, int fills);
    expected[CACHE_BASE] += lookups + 3 * fills;
    expected[CACHE_BASE + 1] += lookups + 3 * fills;
  endfunction

  function automatic void skip_tlb();
    for (int i = 0; i < CACHE_BASE; i++)
      expected[i] = -1;
  endfunction

  function automatic void skip_cache();
    expected[CACHE_BASE] = -1;
    expected[CACHE_BASE + 1] = -1;
  endfunction

  // SCENARIO VERDICTS
  string stage = "rtl_lp";
  int    scenarios = 0;
  int    scenarios_passed = 0;
  string failed_names[$];

  function automatic void problem(string name, string text, inout int problems);
    $display("macro_clocks: FAIL %s: %s", name, text);
    problems++;
  endfunction

  function automatic void compare(string name, counts_t start, counts_t stop, inout int problems,
                                  input string when = "");
    int unsigned got;
    int unsigned unknown;
    for (int i = 0; i < MACROS; i++) begin
      got = stop[i] - start[i];
      unknown = stop[MACROS + i] - start[MACROS + i];
      if (expected[i] >= 0 && got != int'(expected[i]))
        problem(name, $sformatf("macro %s expected %0d got %0d%s", macro_name(i), expected[i], got, when), problems);
      if (unknown != 0)
        problem(name, $sformatf("macro %s clock rose to X %0d times%s", macro_name(i), unknown, when), problems);
    end
  endfunction

  function automatic void verdict(string name, int problems);
    scenarios++;
    if (problems == 0) begin
      scenarios_passed++;
      $display("macro_clocks: PASS %s", name);
    end else begin
      failed_names.push_back(name);
    end
  endfunction

  // REFERENCE TLB
  // Which page each way holds, kept by the replacement rule of the interface:
  // the way that holds the page, else the lowest invalid way.
  bit          held_valid [BANKS][SETS][WAYS];
  logic [35:0] held_page [BANKS][SETS][WAYS];

  function automatic void tlb_clear();
    foreach (held_valid[b, s, w]) begin
      held_valid[b][s][w] = 0;
      held_page[b][s][w] = '0;
    end
  endfunction

  function automatic int tlb_way(logic [35:0] vpn);
    for (int w = 0; w < WAYS; w++)
      if (held_valid[vpn[1:0]][vpn[8:2]][w] && held_page[vpn[1:0]][vpn[8:2]][w] == vpn)
        return w;
    return -1;
  endfunction

  // Returns -1 when the set is full, where the pseudo-LRU victim would be needed
  function automatic int tlb_fill(logic [35:0] vpn);
    int way;
    way = tlb_way(vpn);
    for (int w = 0; w < WAYS && way < 0; w++)
      if (!held_valid[vpn[1:0]][vpn[8:2]][w])
        way = w;
    if (way >= 0) begin
      held_valid[vpn[1:0]][vpn[8:2]][way] = 1;
      held_page[vpn[1:0]][vpn[8:2]][way] = vpn;
    end
    return way;
  endfunction

  // WORLD
  vtu_memory   mem = new();
  context_t    ctx;
  logic [35:0] next_data_gpa = 36'h0_0001_0000;
  logic [35:0] next_data_hpa = 36'h8_0000_0000;

  function automatic void map_page(logic [35:0] vpn);
    mem.host_map(ctx.hroot, next_data_gpa, next_data_hpa, 0, 1, 1, 4'h2);
    mem.guest_map(ctx, vpn, next_data_gpa, 0, 1, 1, 1, 0, 4'h1);
    next_data_gpa++;
    next_data_hpa++;
  endfunction

  function automatic void build_world();
    ctx.vmid = 16'h0101;
    ctx.asid = 16'h0001;
    ctx.hroot = mem.alloc_host_page();
    ctx.groot = mem.new_guest_table(ctx.hroot);
    map_page(MISS_PAGE);
    for (int k = 0; k < BANKS; k++)
      map_page(GROUP_PAGE + 36'(k));
  endfunction

  // LINK STATE
  typedef struct {
    logic [7:0]  tag;
    logic [5:0]  page;
    logic [35:0] ppn;
    logic [1:0]  fault;
    bit          last;
  } beat_t;

  typedef struct {
    logic [44:0] address;
    logic [2:0]  id;
    longint      due;
  } l2_read_t;

  longint      cycle = 0;
  int          credits = 0;
  op_t         req_queue[$];
  logic [7:0]  next_tag = 8'h10;
  bit          req_taken = 0;
  bit          outstanding[int];
  beat_t       beats[$];
  l2_read_t    l2_waiting[$];
  logic [44:0] l2_log[$];
  bit          rsp_taken = 0;
  counts_t     at_last_response;
  bit          ctx_request = 0;
  bit          ctx_taken = 0;
  int          ctx_done = 0;
  inv_t        inv_request_operands;
  bit          inv_request = 0;
  bit          inv_taken = 0;
  int          inv_done = 0;

  // CORE CYCLE
  // Inputs change and outputs are read at the falling edge. A transfer seen
  // here happens at the next rising edge, and its valid falls a cycle later.
  always @(negedge clk)
    core_step();

  function automatic void core_step();
    cycle++;
    if (!rst_n) begin
      credits = 0;
      req_valid = 0;
      req_taken = 0;
      outstanding.delete();
      l2_waiting.delete();
      l2_rsp_valid = 0;
      rsp_taken = 0;
      ctx_valid = 0;
      ctx_taken = 0;
      inv_valid = 0;
      inv_taken = 0;
      return;
    end

    if (req_taken) begin
      req_valid = 0;
      req_taken = 0;
    end
    if (ctx_taken) begin
      ctx_valid = 0;
      ctx_taken = 0;
    end
    if (inv_taken) begin
      inv_valid = 0;
      inv_taken = 0;
    end
    if (rsp_taken) begin
      l2_rsp_valid = 0;
      rsp_taken = 0;
      at_last_response = edges;
    end

    // CREDITS
    if (disp_credit_valid === 1'b1)
      credits += int'(disp_credit_count);

    // TRANSLATIONS
    if (xlat_valid === 1'b1)
      for (int lane = 0; lane < LANES; lane++)
        if (xlat_lane_valid[lane] === 1'b1) begin
          beat_t beat;
          beat.tag = xlat_tag[8*lane +: 8];
          beat.page = xlat_page[6*lane +: 6];
          beat.ppn = xlat_ppn[36*lane +: 36];
          beat.fault = xlat_fault[2*lane +: 2];
          beat.last = xlat_last[lane];
          beats.push_back(beat);
          if (beat.last)
            outstanding.delete(int'(beat.tag));
        end

    // L2
    if (l2_req_valid === 1'b1) begin
      l2_read_t read;
      read.address = l2_req_addr;
      read.id = l2_req_id;
      read.due = cycle + longint'(L2_LATENCY);
      l2_waiting.push_back(read);
      l2_log.push_back(l2_req_addr);
    end
    if (!l2_rsp_valid && l2_waiting.size() > 0 && l2_waiting[0].due <= cycle) begin
      l2_rsp_valid = 1;
      l2_rsp_id = l2_waiting[0].id;
      l2_rsp_data = mem.read_word(l2_waiting[0].address);
      l2_rsp_err = 0;
      void'(l2_waiting.pop_front());
    end
    if (l2_rsp_valid && l2_rsp_ready === 1'b1)
      rsp_taken = 1;

    // REQUESTS
    if (!req_valid && req_queue.size() > 0) begin
      op_t op;
      op = req_queue.pop_front();
      req_valid = 1;
      req_tag = next_tag;
      req_vaddr = op.vaddr;
      req_stride = op.stride;
      req_count = op.count;
      req_esize = op.esize;
      req_store = op.store;
      req_user = op.user;
      next_tag++;
    end
    if (req_valid && req_ready === 1'b1) begin
      req_taken = 1;
      outstanding[int'(req_tag)] = 1;
    end

    // CONTEXT AND INVALIDATION
    if (!ctx_valid && ctx_request) begin
      ctx_valid = 1;
      ctx_vmid = ctx.vmid;
      ctx_asid = ctx.asid;
      ctx_groot = ctx.groot;
      ctx_hroot = ctx.hroot;
      ctx_request = 0;
    end
    if (ctx_valid && !ctx_taken && ctx_ready === 1'b1) begin
      ctx_taken = 1;
      ctx_done++;
    end
    if (!inv_valid && inv_request) begin
      inv_valid = 1;
      inv_kind = inv_request_operands.kind;
      inv_vmid = inv_request_operands.vmid;
      inv_asid = inv_request_operands.asid;
      inv_vpn = inv_request_operands.vpn;
      inv_request = 0;
    end
    if (inv_valid && !inv_taken && inv_ready === 1'b1) begin
      inv_taken = 1;
      inv_done++;
    end
  endfunction

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int access_cycles;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1;
    access_cycles = 1;
    while (apb_pready !== 1'b1 && access_cycles < 100) begin
      @(negedge pclk);
      access_cycles++;
    end
    rdata = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, '0, data);
  endtask

  // HITS, MISSES, WALKS and FAULTS at one core cycle
  task automatic counters(output logic [31:0] values[4]);
    logic [31:0] status;
    apb_write(REG_SNAP, 32'h1);
    for (int poll = 0; poll < 16; poll++) begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
    end
    apb_read(REG_HITS, values[0]);
    apb_read(REG_MISSES, values[1]);
    apb_read(REG_WALKS, values[2]);
    apb_read(REG_FAULTS, values[3]);
  endtask

  function automatic void counters_rose(string name, logic [31:0] prior[4], logic [31:0] later[4],
                                        int hits, int misses, int walks, inout int problems);
    if (later[0] - prior[0] != 32'(hits) || later[1] - prior[1] != 32'(misses) || later[2] - prior[2] != 32'(walks))
      problem(name, $sformatf("HITS, MISSES and WALKS rose by %0d, %0d and %0d, expected %0d, %0d and %0d",
                              later[0] - prior[0], later[1] - prior[1], later[2] - prior[2], hits, misses, walks),
              problems);
  endfunction

  // TRAFFIC
  function automatic op_t page_op(logic [35:0] vpn, int pages);
    op_t op;
    op = '0;
    op.vaddr = {vpn, 12'h0};
    op.stride = 32'd4096;
    op.count = 7'(pages);
    op.esize = 2'd3;
    op.user = 1;
    return op;
  endfunction

  function automatic bit unit_quiet();
    return req_queue.size() == 0 && !req_valid && outstanding.num() == 0 && l2_waiting.size() == 0 && !l2_rsp_valid
           && !ctx_request && !ctx_valid && !inv_request && !inv_valid && req_ready === 1'b1;
  endfunction

  // Waits until nothing is left in flight and the unit takes ops, then for
  // QUIET_CYCLES more, so that a window closes on idle cycles.
  task automatic settle(string name, inout int problems);
    int waited;
    waited = 0;
    while (!unit_quiet() && waited < SETTLE_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (!unit_quiet())
      problem(name, $sformatf("the unit was still busy after %0d cycles", SETTLE_BOUND), problems);
    repeat (QUIET_CYCLES)
      @(negedge clk);
  endtask

  // Each page of an op must come back once, without a fault and with the
  // reference walk's host page.
  function automatic void check_translations(string name, int first_beat, logic [35:0] vpn, int pages,
                                             inout int problems);
    int seen;
    walk_t walk;
    for (int k = 0; k < pages; k++) begin
      seen = 0;
      walk = mem.walk(ctx, vpn + 36'(k));
      for (int i = first_beat; i < beats.size(); i++)
        if (beats[i].page == 6'(k)) begin
          seen++;
          if (beats[i].fault != FAULT_NONE || beats[i].ppn != walk.ppn)
            problem(name, $sformatf("page %h translated to %h fault %0d, expected %h", vpn + 36'(k), beats[i].ppn,
                                    beats[i].fault, walk.ppn), problems);
        end
      if (seen != 1)
        problem(name, $sformatf("page %h came back %0d times", vpn + 36'(k), seen), problems);
    end
  endfunction

  // SCENARIOS
  task automatic clearing_sweep();
    counts_t start;
    counts_t stop;
    int problems;
    int waited;
    problems = 0;

    // The synchronizer releases the reset at the second rising edge after
    // rst_n, and counting starts behind that edge.
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    start = edges;
    waited = 0;
    while (credits < 16 && waited < OPEN_BOUND) begin
      @(negedge clk);
      waited++;
    end
    stop = edges;
    if (credits != 16)
      problem("clear_sweep", $sformatf("%0d of 16 credits back after %0d cycles", credits, waited), problems);
    expect_none();
    expect_clear();
    compare("clear_sweep", start, stop, problems);
    verdict("clear_sweep", problems);
    tlb_clear();
  endtask

  task automatic idle(string name, int problems = 0);
    counts_t start;
    counts_t stop;
    @(negedge clk);
    start = edges;
    repeat (IDLE_CYCLES)
      @(negedge clk);
    stop = edges;
    expect_none();
    compare(name, start, stop, problems);
    verdict(name, problems);
  endtask

  // A cold miss: its lookup up to the walk's first read, then the walk with
  // the fill. The walk looks up the cache once for each guest table page, and
  // a page whose host walk is read from the L2 was missed and is filled. The
  // cache is cold after the clear, so all four miss.
  task automatic cold_miss();
    counts_t start;
    counts_t first_read;
    counts_t stop;
    logic [31:0] prior[4];
    logic [31:0] later[4];
    int lookup_problems;
    int fill_problems;
    int cache_problems;
    int first_beat;
    int first_log;
    int waited;
    int lookups;
    int fills;
    int way;
    int index;
    bit all_read;
    lookup_problems = 0;
    fill_problems = 0;
    cache_problems = 0;

    counters(prior);
    first_beat = beats.size();
    first_log = l2_log.size();
    @(negedge clk);
    start = edges;
    req_queue.push_back(page_op(MISS_PAGE, 1));
    waited = 0;
    while (l2_log.size() == first_log && waited < SETTLE_BOUND) begin
      @(negedge clk);
      waited++;
    end
    first_read = edges;
    if (l2_log.size() == first_log)
      problem("miss_lookup", "the miss made no L2 read", lookup_problems);
    settle("miss_fill", fill_problems);
    stop = edges;
    counters(later);

    expect_none();
    expect_lookup(MISS_PAGE, -1);
    skip_cache();
    compare("miss_lookup", start, first_read, lookup_problems);
    counters_rose("miss_lookup", prior, later, 0, 1, 1, lookup_problems);
    verdict("miss_lookup", lookup_problems);

    way = tlb_fill(MISS_PAGE);
    if (way < 0)
      problem("miss_fill", "the reference set has no invalid way", fill_problems);
    expect_none();
    expect_fill(MISS_PAGE);
    skip_cache();
    $display("miss: page %h in bank %0d set %0d, filled into way %0d, the lowest invalid way after the clear",
             MISS_PAGE, MISS_PAGE[1:0], MISS_PAGE[8:2], way);
    compare("miss_fill", first_read, stop, fill_problems);
    check_translations("miss_fill", first_beat, MISS_PAGE, 1, fill_problems);
    verdict("miss_fill", fill_problems);

    void'(mem.compute_walk(ctx, MISS_PAGE));
    lookups = mem.table_gpas.size();
    fills = 0;
    index = 0;
    foreach (mem.table_reads[t]) begin
      all_read = mem.table_reads[t] > 0;
      for (int r = 0; r < mem.table_reads[t]; r++) begin
        bit found;
        found = 0;
        for (int i = first_log; i < l2_log.size(); i++)
          if (l2_log[i] == mem.reads[index + r])
            found = 1;
        all_read &= found;
      end
      fills += all_read;
      index += mem.table_reads[t] + 1;
    end
    if (l2_log.size() - first_log != mem.reads.size())
      problem("miss_cache", $sformatf("the walk made %0d L2 reads, the reference walk %0d", l2_log.size() - first_log,
                                      mem.reads.size()), cache_problems);
    $display("miss: %0d guest table pages, %0d of them read from the host tables, so %0d cache lookups and %0d fills",
             lookups, fills, lookups, fills);
    expect_none();
    skip_tlb();
    expect_cache(lookups, fills);
    compare("miss_cache", start, at_last_response, cache_problems, " up to the walk's last read");
    expect_none();
    skip_tlb();
    compare("miss_cache", at_last_response, stop, cache_problems, " after the walk's last read");
    verdict("miss_cache", cache_problems);
  endtask

  // The page was filled into the lowest invalid way of its set after the
  // clear, and no other page of that set has been filled since, so the
  // reference TLB holds it in way 0.
  task automatic single_hit();
    counts_t start;
    counts_t stop;
    logic [31:0] prior[4];
    logic [31:0] later[4];
    int problems;
    int first_beat;
    int first_log;
    int way;
    problems = 0;

    way = tlb_way(MISS_PAGE);
    if (way < 0)
      problem("hit", "the page is not in the reference TLB", problems);
    $display("hit: page %h in bank %0d set %0d way %0d", MISS_PAGE, MISS_PAGE[1:0], MISS_PAGE[8:2], way);
    counters(prior);
    first_beat = beats.size();
    first_log = l2_log.size();
    @(negedge clk);
    start = edges;
    req_queue.push_back(page_op(MISS_PAGE, 1));
    settle("hit", problems);
    stop = edges;
    counters(later);

    expect_none();
    expect_lookup(MISS_PAGE, way);
    compare("hit", start, stop, problems);
    check_translations("hit", first_beat, MISS_PAGE, 1, problems);
    if (l2_log.size() != first_log)
      problem("hit", $sformatf("the hit made %0d L2 reads", l2_log.size() - first_log), problems);
    counters_rose("hit", prior, later, 1, 0, 0, problems);
    verdict("hit", problems);
  endtask

  // Four consecutive pages lie in the four banks and go in one group. Their
  // fills find every set empty but that of bank 2, whose way 0 holds the
  // missed page, so that page goes to way 1. Concurrent walks share table
  // pages and may drop cache fills, so the cache is not counted here.
  task automatic group();
    counts_t start;
    counts_t stop;
    logic [31:0] prior[4];
    logic [31:0] later[4];
    int problems;
    int first_beat;
    int first_log;
    int way;
    problems = 0;

    counters(prior);
    first_beat = beats.size();
    @(negedge clk);
    start = edges;
    req_queue.push_back(page_op(GROUP_PAGE, BANKS));
    settle("miss_group", problems);
    stop = edges;
    counters(later);
    expect_none();
    skip_cache();
    for (int k = 0; k < BANKS; k++) begin
      expect_lookup(GROUP_PAGE + 36'(k), -1);
      expect_fill(GROUP_PAGE + 36'(k));
      way = tlb_fill(GROUP_PAGE + 36'(k));
      if (way < 0)
        problem("miss_group", "the reference set has no invalid way", problems);
      $display("miss_group: page %h in bank %0d set %0d, filled into way %0d", GROUP_PAGE + 36'(k), k,
               GROUP_PAGE[8:2], way);
    end
    compare("miss_group", start, stop, problems);
    check_translations("miss_group", first_beat, GROUP_PAGE, BANKS, problems);
    counters_rose("miss_group", prior, later, 0, BANKS, BANKS, problems);
    verdict("miss_group", problems);

    problems = 0;
    counters(prior);
    first_beat = beats.size();
    first_log = l2_log.size();
    @(negedge clk);
    start = edges;
    req_queue.push_back(page_op(GROUP_PAGE, BANKS));
    settle("hit_group", problems);
    stop = edges;
    counters(later);
    expect_none();
    for (int k = 0; k < BANKS; k++)
      expect_lookup(GROUP_PAGE + 36'(k), tlb_way(GROUP_PAGE + 36'(k)));
    compare("hit_group", start, stop, problems);
    check_translations("hit_group", first_beat, GROUP_PAGE, BANKS, problems);
    if (l2_log.size() != first_log)
      problem("hit_group", $sformatf("the hits made %0d L2 reads", l2_log.size() - first_log), problems);
    counters_rose("hit_group", prior, later, BANKS, 0, 0, problems);
    verdict("hit_group", problems);
  endtask

  task automatic sweep(string name, logic [2:0] kind, logic [35:0] vpn);
    counts_t start;
    counts_t stop;
    int problems;
    int waited;
    int done;
    problems = 0;

    @(negedge clk);
    start = edges;
    done = inv_done;
    inv_request_operands.kind = kind;
    inv_request_operands.vmid = ctx.vmid;
    inv_request_operands.asid = ctx.asid;
    inv_request_operands.vpn = vpn;
    inv_request = 1;
    waited = 0;
    while (inv_done == done && waited < SETTLE_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (inv_done == done)
      problem(name, "the invalidation never transferred", problems);
    @(negedge clk);
    waited = 0;
    while (req_ready !== 1'b1 && waited < SWEEP_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (req_ready !== 1'b1)
      problem(name, $sformatf("the sweep had not ended %0d cycles after the transfer", SWEEP_BOUND), problems);
    settle(name, problems);
    stop = edges;

    expect_none();
    expect_sweep(kind);
    compare(name, start, stop, problems);
    verdict(name, problems);
    foreach (held_valid[b, s, w])
      if (held_valid[b][s][w] && inv_removes(inv_request_operands, ctx.vmid, ctx.asid, 0, 2'd0, held_page[b][s][w]))
        held_valid[b][s][w] = 0;
  endtask

  // MAIN
  initial begin
    repeat (PRESET_CYCLES)
      @(negedge pclk);
    presetn = 1;
  end

  initial begin
    logic [31:0] id;
    int problems;
    int waited;
    string failed;

    void'($value$plusargs("stage=%s", stage));
    $timeformat(-9, 1, " ns", 10);
    build_world();
    tlb_clear();

    clearing_sweep();

    // Context and counters, then a quiet unit
    problems = 0;
    ctx_request = 1;
    waited = 0;
    while (ctx_done == 0 && waited < SETTLE_BOUND) begin
      @(negedge clk);
      waited++;
    end
    if (ctx_done == 0)
      problem("idle_after_reset", "the context never transferred", problems);
    apb_read(REG_ID, id);
    if (id[31:16] != 16'h5654)
      problem("idle_after_reset", $sformatf("ID reads %h", id), problems);
    apb_write(REG_CTRL, CTRL_COUNT_EN);
    settle("idle_after_reset", problems);

    idle("idle_after_reset", problems);
    cold_miss();
    single_hit();
    group();
    idle("idle_after_hits");
    sweep("inv_addr", 3'd3, MISS_PAGE);
    sweep("inv_asid_addr", 3'd4, GROUP_PAGE);
    sweep("inv_asid", 3'd2, '0);
    sweep("inv_vmid", 3'd1, '0);
    sweep("inv_all", 3'd0, '0);

    failed = "";
    foreach (failed_names[i])
      failed = {failed, i > 0 ? ", " : "", failed_names[i]};
    $display("CHECK macro_clocks %s (%s) %0d/%0d", failed_names.size() == 0 ? "PASS" : "FAIL", stage,
             scenarios_passed, scenarios);
    if (failed_names.size() == 0) begin
      $display("CHECK macro_clocks PASS %0d of %0d scenarios with every macro clock edge as the rules give (%s)",
               scenarios_passed, scenarios, stage);
    end else begin
      $display("CHECK macro_clocks FAIL %0d of %0d scenarios with every macro clock edge as the rules give, failed: %s (%s)",
               scenarios_passed, scenarios, failed, stage);
      $error("macro_clocks: %0d scenarios failed", failed_names.size());
    end
    $finish;
  end

  initial begin
    #50us;
    $display("CHECK macro_clocks FAIL the simulation did not finish within 50 us (%s)", stage);
    $error("macro_clocks: watchdog");
    $finish;
  end

endmodule
