`timescale 1ns/1ps

module pigfish_vtu_tb;
  import vtu_ref_pkg::*;

  localparam int LANES = 4;
  localparam int ENTRIES = 16;
  localparam int SLOTS = 8;

  // CLOCKS AND RESETS
  real period_ns = 0.9;
  real pclk_phase_ns = 3.7;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // REQUEST LINK
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [7:0]  req_tag = '0;
  logic [47:0] req_vaddr = '0;
  logic [31:0] req_stride = '0;
  logic [6:0]  req_count = '0;
  logic [1:0]  req_esize = '0;
  logic        req_store = 1'b0;
  logic        req_user = 1'b0;

  // TRANSLATION LINK
  logic                 xlat_valid;
  logic                 xlat_ready = 1'b0;
  logic [LANES-1:0]     xlat_lane_valid;
  logic [8*LANES-1:0]   xlat_tag;
  logic [6*LANES-1:0]   xlat_page;
  logic [36*LANES-1:0]  xlat_ppn;
  logic [4*LANES-1:0]   xlat_attr;
  logic [2*LANES-1:0]   xlat_fault;
  logic [LANES-1:0]     xlat_last;

  // CONTEXT AND INVALIDATION LINKS
  logic        ctx_valid = 1'b0;
  logic        ctx_ready;
  logic [15:0] ctx_vmid = '0;
  logic [15:0] ctx_asid = '0;
  logic [35:0] ctx_groot = '0;
  logic [35:0] ctx_hroot = '0;
  logic        inv_valid = 1'b0;
  logic        inv_ready;
  logic [2:0]  inv_kind = '0;
  logic [15:0] inv_vmid = '0;
  logic [15:0] inv_asid = '0;
  logic [35:0] inv_vpn = '0;

  // CREDITS
  logic        disp_credit_valid;
  logic [2:0]  disp_credit_count;

  // L2 PORT
  logic        l2_req_valid;
  logic        l2_req_ready = 1'b0;
  logic [47:3] l2_req_addr;
  logic [2:0]  l2_req_id;
  logic        l2_rsp_valid = 1'b0;
  logic        l2_rsp_ready;
  logic [2:0]  l2_rsp_id = '0;
  logic [63:0] l2_rsp_data = '0;
  logic        l2_rsp_err = 1'b0;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // SCAN
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pigfish_vtu dut (.*);

  // TEST SELECTION
  string test_name = "random";
  int unsigned seed = 1;
  longint errors = 0;
  bit     dump_wanted = 0;
  longint cycle = 0;
  real watchdog_us = 60.0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %0s", $realtime, cycle, message);
  endfunction

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %0s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // =========================================================================
  // REFERENCE STATE
  // =========================================================================

  vtu_memory mem = new();
  context_t  ctx_current = '0;
  context_t  contexts[int];
  bit        stepping_b = 0;

  // Translations that the TLB may hold, by {vmid, asid, global, vpn}
  walk_t may_walk[logic [68:0]][$];
  bit    may_erratum[logic [68:0]][$];

  // Host pages that the walk cache may hold, by {vmid, gpa}
  logic [35:0] may_table[logic [51:0]][$];
  bit          stale_tables = 0;

  // Pages known to be in the TLB, for the latency bound
  longint resident[logic [68:0]];
  bit     set_keys[int][logic [68:0]];
  bit     fill_uncertain = 0;
  bit     fill_disable_maybe = 0;

  function automatic logic [68:0] tlb_key(logic [15:0] vmid, logic [15:0] asid, bit global_page, logic [35:0] vpn);
    return {vmid, global_page ? 16'h0 : asid, global_page, vpn};
  endfunction

  function automatic void tlb_may_add(logic [15:0] vmid, logic [15:0] asid, logic [35:0] vpn, walk_t walk, bit erratum);
    logic [68:0] key;
    if (walk.fault != FAULT_NONE)
      return;
    key = tlb_key(vmid, asid, walk.global_page, vpn);
    if (may_walk.exists(key)) begin
      walk_t held[$];
      held = may_walk[key];
      foreach (held[i])
        if (held[i] == walk) begin
          if (!erratum)
            may_erratum[key][i] = 0;
          return;
        end
    end
    may_walk[key].push_back(walk);
    may_erratum[key].push_back(erratum);
  endfunction

  function automatic void table_may_add(logic [15:0] vmid, logic [35:0] gpa, logic [35:0] hpa);
    logic [51:0] key;
    key = {vmid, gpa};
    if (may_table.exists(key)) begin
      logic [35:0] held[$];
      held = may_table[key];
      foreach (held[i])
        if (held[i] == hpa)
          return;
    end
    may_table[key].push_back(hpa);
  endfunction

  // =========================================================================
  // OP RECORDS
  // =========================================================================

  class op_record;
    op_t      op;
    context_t ctx;
    longint   serial;
    int       pages;
    bit       malformed;
    longint   accepted;
    longint   first_seen;
    longint   stalls_at_accept;
    bit       known_hit;
    int       received;
    bit       seen[64];
    xlat_t    wanted[64];
    xlat_t    got[64];
    walk_t    walks[64];
    logic [35:0] vpns[64];
    xlat_t    alt_xlat[$];
    int       alt_page[$];
    bit       alt_erratum[$];
    logic [35:0] table_gpa[$];
    logic [35:0] table_hpa[$];
    bit       keep;

    function new();
      first_seen = -1;
      received = 0;
      keep = 0;
      foreach (seen[i])
        seen[i] = 0;
    endfunction

    function void add_alternative(int page, xlat_t xlat, bit erratum);
      if (xlat == wanted[page])
        return;
      foreach (alt_xlat[i])
        if (alt_page[i] == page && alt_xlat[i] == xlat) begin
          if (!erratum)
            alt_erratum[i] = 0;
          return;
        end
      alt_xlat.push_back(xlat);
      alt_page.push_back(page);
      alt_erratum.push_back(erratum);
    endfunction
  endclass

  typedef struct {
    op_t    op;
    int     barrier;
    longint serial;
    bit     keep;
  } queued_op_t;

  op_record   outstanding[int];
  op_record   finished[longint];
  op_record   recent[$];
  queued_op_t dispatch_queue[$];
  longint     next_serial = 1;
  longint     done_serial[longint];
  logic [7:0] next_tag = 8'h00;

  // =========================================================================
  // LINK STATE
  // =========================================================================

  int     credits = 0;
  int     reset_credits_due = 0;
  int     credit_expected = 0;
  longint credit_free_cycle = -1;
  int     credit_loop_worst = 0;
  bit     presented = 0;
  queued_op_t presented_op;
  longint stall_count = 0;
  longint stall_count_before = 0;
  longint last_activity = 0;
  int     worst_hit_latency = 0;
  int     hit_ops_checked = 0;
  int     erratum_seen = 0;
  longint pages_translated = 0;
  longint faults_translated = 0;
  int     l2_outstanding_peak = 0;
  longint l2_reads = 0;
  longint l2_reads_poisoned = 0;
  longint spurious_sent = 0;
  int     inv_sweep_worst = 0;

  // Context and invalidation drivers
  context_t ctx_queue[$];
  inv_t     inv_queue[$];
  int       ctx_requested = 0;
  int       ctx_transferred = 0;
  int       inv_transferred = 0;
  longint   ctx_valid_since = -1;
  longint   inv_valid_since = -1;
  longint   inv_transfer_cycle = -1;
  bit       inv_sweep_open = 0;
  bit       sweep_unblocked = 0;
  bit       ctx_with_op = 0;
  bit       ctx_taken = 0;
  bit       inv_taken = 0;
  bit       rsp_taken = 0;

  // Knobs
  int  xlat_ready_pct = 100;
  int  l2_req_ready_pct = 100;
  int  l2_latency_min = 2;
  int  l2_latency_max = 12;
  int  l2_spurious_pct = 0;
  int  req_gap_pct = 0;
  bit  greedy = 0;
  bit  auto_traffic = 0;
  int  traffic_profile = 0;
  bit  xlat_plan[$];

  // L2 model
  typedef struct {
    bit          busy;
    logic [44:0] address;
    logic [63:0] data;
    bit          err;
    longint      due;
    longint      sent;
    int          log_index;
  } l2_read_t;
  l2_read_t l2_slot[SLOTS];
  logic [44:0] l2_log[$];
  longint      l2_log_cycle[$];
  int          l2_log_id[$];
  longint      l2_log_answered[$];
  bit          l2_logging = 0;
  longint      l2_last_response = -1;
  longint      l2_answered_by_id[SLOTS];
  int          l2_delay_worst = 0;
  bit          l2_held[logic [44:0]];     // reads of these addresses wait until released

  // Directed timing around invalidations
  queued_op_t after_inv[$];                  // presented in the cycle after the next transfer
  inv_t       inv_after_accept;              // sent as soon as op inv_after_serial is accepted
  longint     inv_after_serial = -1;
  inv_t       inv_at_offset;                 // sent a set number of cycles after op inv_at_serial is presented
  longint     inv_at_serial = -1;
  int         inv_offset = 0;
  longint     inv_due_cycle = -1;
  longint     ctx_transfer_cycle = -1;
  longint     inv_sweep_end = -1;

  // Reset tracking
  longint rst_low_ticks = 0;
  longint rst_rise_cycle = -1000;
  longint prst_rise_cycle = -1000;
  bit     core_open = 0;
  bit     awaiting_open = 0;
  bit     prev_presetn = 0;

  // Previous cycle, for the hold rules
  bit                  prev_xlat_held = 0;
  logic [LANES-1:0]    prev_lane_valid;
  logic [8*LANES-1:0]  prev_tag;
  logic [6*LANES-1:0]  prev_page;
  logic [36*LANES-1:0] prev_ppn;
  logic [4*LANES-1:0]  prev_attr;
  logic [2*LANES-1:0]  prev_fault;
  logic [LANES-1:0]    prev_last;
  bit                  prev_l2_held = 0;
  logic [47:3]         prev_l2_addr;
  logic [2:0]          prev_l2_id;

  // =========================================================================
  // ACCEPTANCE
  // =========================================================================

  function automatic bit page_known_resident(context_t ctx, logic [35:0] vpn, longint now);
    logic [68:0] keys[2];
    keys[0] = tlb_key(ctx.vmid, ctx.asid, 0, vpn);
    keys[1] = tlb_key(ctx.vmid, ctx.asid, 1, vpn);
    if (set_keys.exists(int'(vpn[8:0])) && set_keys[int'(vpn[8:0])].num() > 4)
      return 0;
    foreach (keys[i])
      if (resident.exists(keys[i]) && resident[keys[i]] + 24 <= now)
        return 1;
    return 0;
  endfunction

  function automatic void add_table_alternatives(op_record rec, int k, context_t ctx, logic [35:0] vpn);
    logic [35:0] gpas[$];
    logic [35:0] hpas[$];
    logic [51:0] key;
    walk_t other;
    void'(mem.walk(ctx, vpn));
    void'(mem.compute_walk(ctx, vpn));
    gpas = mem.table_gpas;
    hpas = mem.table_hpas;
    foreach (gpas[i]) begin
      key = {ctx.vmid, gpas[i]};
      if (may_table.exists(key)) begin
        logic [35:0] held[$];
        held = may_table[key];
        foreach (held[j])
          if (held[j] != hpas[i]) begin
            other = mem.walk_with_override(ctx, vpn, gpas[i], held[j]);
            rec.add_alternative(k, check_access(other, rec.op.store, rec.op.user), 0);
          end
      end
    end
  endfunction

  function automatic void note_tables(op_record rec, context_t ctx, logic [35:0] vpn);
    void'(mem.compute_walk(ctx, vpn));
    foreach (mem.table_gpas[i]) begin
      table_may_add(ctx.vmid, mem.table_gpas[i], mem.table_hpas[i]);
      rec.table_gpa.push_back(mem.table_gpas[i]);
      rec.table_hpa.push_back(mem.table_hpas[i]);
    end
  endfunction

  function automatic op_record accept_op(queued_op_t queued);
    op_record rec;
    logic [68:0] keys[2];
    rec = new();
    rec.op = queued.op;
    rec.serial = queued.serial;
    rec.keep = queued.keep;
    rec.ctx = ctx_current;
    rec.malformed = op_malformed(queued.op);
    rec.pages = op_pages(queued.op);
    rec.accepted = cycle;
    rec.stalls_at_accept = stall_count_before;
    if (rec.malformed) begin
      rec.wanted[0] = malformed_xlat();
      rec.known_hit = 1;
      return rec;
    end
    for (int k = 0; k < rec.pages; k++) begin
      rec.vpns[k] = op_page(rec.op, k);
      rec.walks[k] = mem.walk(rec.ctx, rec.vpns[k]);
      rec.wanted[k] = check_access(rec.walks[k], rec.op.store, rec.op.user);
      keys[0] = tlb_key(rec.ctx.vmid, rec.ctx.asid, 0, rec.vpns[k]);
      keys[1] = tlb_key(rec.ctx.vmid, rec.ctx.asid, 1, rec.vpns[k]);
      foreach (keys[i])
        if (may_walk.exists(keys[i])) begin
          walk_t held[$];
          bit held_erratum[$];
          held = may_walk[keys[i]];
          held_erratum = may_erratum[keys[i]];
          foreach (held[j])
            rec.add_alternative(k, check_access(held[j], rec.op.store, rec.op.user), held_erratum[j]);
        end
      if (stale_tables) begin
        add_table_alternatives(rec, k, rec.ctx, rec.vpns[k]);
        note_tables(rec, rec.ctx, rec.vpns[k]);
      end
      tlb_may_add(rec.ctx.vmid, rec.ctx.asid, rec.vpns[k], rec.walks[k], 0);
    end
    rec.known_hit = page_known_resident(rec.ctx, rec.vpns[0], cycle);
    return rec;
  endfunction

  // Tables changed under ops in flight: their pages may see either version
  function automatic void tables_changed();
    op_record rec;
    walk_t walk;
    stale_tables = 1;
    foreach (outstanding[tag]) begin
      rec = outstanding[tag];
      if (rec.malformed)
        continue;
      for (int k = 0; k < rec.pages; k++)
        if (!rec.seen[k]) begin
          walk = mem.walk(rec.ctx, rec.vpns[k]);
          rec.add_alternative(k, check_access(walk, rec.op.store, rec.op.user), 0);
          tlb_may_add(rec.ctx.vmid, rec.ctx.asid, rec.vpns[k], walk, 0);
          note_tables(rec, rec.ctx, rec.vpns[k]);
        end
    end
  endfunction

  // =========================================================================
  // INVALIDATION MODEL
  // =========================================================================

  function automatic void apply_invalidation(inv_t inv);
    logic [68:0] key;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
    logic [51:0] table_key;
    op_record in_flight[$];
    logic [68:0] doomed[$];
    logic [51:0] doomed_tables[$];

    // TLB entries removed
    foreach (may_walk[key_i]) begin
      key = key_i;
      vmid = key[68:53];
      asid = key[52:37];
      vpn = key[35:0];
      for (int i = may_walk[key].size() - 1; i >= 0; i--)
        if (inv_removes(inv, vmid, asid, key[36], may_walk[key][i].size, vpn)) begin
          may_walk[key].delete(i);
          may_erratum[key].delete(i);
        end
      if (may_walk[key].size() == 0)
        doomed.push_back(key);
    end
    foreach (doomed[i]) begin
      may_walk.delete(doomed[i]);
      may_erratum.delete(doomed[i]);
    end
    doomed.delete();
    foreach (resident[key_i]) begin
      key = key_i;
      if (inv_removes(inv, key[68:53], key[52:37], key[36], 2'd2, key[35:0]))
        doomed.push_back(key);
    end
    foreach (doomed[i])
      resident.delete(doomed[i]);
    if (inv.kind == 0 || inv.kind >= 5)
      set_keys.delete();

    // Walk cache entries removed
    foreach (may_table[key_i]) begin
      table_key = key_i;
      if (inv_sweeps_cache(inv, table_key[51:36]))
        doomed_tables.push_back(table_key);
    end
    foreach (doomed_tables[i])
      may_table.delete(doomed_tables[i]);

    // A stepping: walks begun before the transfer still fill after the sweep
    foreach (outstanding[tag])
      in_flight.push_back(outstanding[tag]);
    foreach (recent[i])
      if (recent[i].first_seen + 64 >= cycle)
        in_flight.push_back(recent[i]);
    if (in_flight.size() > 0)
      fill_uncertain = 1;
    if (!stepping_b)
      foreach (in_flight[i]) begin
        if (in_flight[i].malformed)
          continue;
        for (int k = 0; k < in_flight[i].pages; k++)
          tlb_may_add(in_flight[i].ctx.vmid, in_flight[i].ctx.asid, in_flight[i].vpns[k], in_flight[i].walks[k], 1);
        foreach (in_flight[i].table_gpa[j])
          table_may_add(in_flight[i].ctx.vmid, in_flight[i].table_gpa[j], in_flight[i].table_hpa[j]);
      end
  endfunction

  // =========================================================================
  // TRANSLATION CHECK
  // =========================================================================

  // The first translation of an op counts from its first cycle on the port
  function automatic void note_first(int lane);
    logic [7:0] tag;
    op_record rec;
    int latency;
    int stalls;
    tag = xlat_tag[8*lane +: 8];
    if (!outstanding.exists(int'(tag)))
      return;
    rec = outstanding[int'(tag)];
    if (rec.first_seen >= 0)
      return;
    rec.first_seen = cycle;
    latency = int'(cycle - rec.accepted);
    stalls = int'(stall_count - rec.stalls_at_accept);
    if (!rec.known_hit)
      return;
    hit_ops_checked++;
    if (latency - stalls > worst_hit_latency)
      worst_hit_latency = latency - stalls;
    if (latency > 6 + stalls)
      fail($sformatf("tag %02h: first translation %0d cycles after acceptance with %0d stall cycles, bound %0d (%0s)",
                     tag, latency, stalls, 6 + stalls, rec.malformed ? "malformed op" : "page 0 hits"));
  endfunction

  function automatic void check_lane(int lane, ref op_record closing[$]);
    logic [7:0]  tag;
    logic [5:0]  page;
    xlat_t       got;
    op_record    rec;
    bit          matched;
    bit          only_erratum;
    logic [68:0] key;

    tag = xlat_tag[8*lane +: 8];
    page = xlat_page[6*lane +: 6];
    got.fault = xlat_fault[2*lane +: 2];
    got.ppn = xlat_ppn[36*lane +: 36];
    got.attr = xlat_attr[4*lane +: 4];

    if (!outstanding.exists(int'(tag))) begin
      fail($sformatf("lane %0d: translation for tag %02h, which has no op outstanding", lane, tag));
      return;
    end
    rec = outstanding[int'(tag)];
    if (page >= rec.pages) begin
      fail($sformatf("tag %02h: page index %0d, but the op touches %0d pages", tag, page, rec.pages));
      return;
    end
    if (rec.seen[page]) begin
      fail($sformatf("tag %02h: page %0d translated twice", tag, page));
      return;
    end
    rec.seen[page] = 1;
    rec.got[page] = got;
    rec.received++;
    pages_translated++;
    if (got.fault != FAULT_NONE)
      faults_translated++;

    if (got.fault != FAULT_NONE && (got.ppn !== '0 || got.attr !== '0))
      fail($sformatf("tag %02h page %0d: fault %0d with ppn %h attr %h, both must be 0",
                     tag, page, got.fault, got.ppn, got.attr));

    // value
    matched = (got === rec.wanted[page]);
    only_erratum = 0;
    if (!matched) begin
      foreach (rec.alt_xlat[i])
        if (rec.alt_page[i] == page && got === rec.alt_xlat[i]) begin
          only_erratum = matched ? (only_erratum && rec.alt_erratum[i]) : rec.alt_erratum[i];
          matched = 1;
        end
    end
    if (!matched)
      fail($sformatf("tag %02h page %0d vpn %h (vmid %h asid %h %0s%0s): got fault %0d ppn %h attr %h, expected fault %0d ppn %h attr %h",
                     tag, page, rec.vpns[page], rec.ctx.vmid, rec.ctx.asid,
                     rec.op.store ? "store" : "load", rec.op.user ? " user" : "",
                     got.fault, got.ppn, got.attr, rec.wanted[page].fault, rec.wanted[page].ppn, rec.wanted[page].attr));
    else if (only_erratum) begin
      erratum_seen++;
      $display("erratum: tag %02h page %0d vpn %h got the translation of a walk begun before the last invalidation (ppn %h)",
               tag, page, rec.vpns[page], got.ppn);
      if (stepping_b)
        fail("B stepping: a walk begun before an invalidation filled the TLB");
    end

    // known residency
    if (!rec.malformed && rec.walks[page].fault == FAULT_NONE) begin
      key = tlb_key(rec.ctx.vmid, rec.ctx.asid, rec.walks[page].global_page, rec.vpns[page]);
      set_keys[int'(rec.vpns[page][8:0])][key] = 1;
      if (!fill_uncertain && !fill_disable_maybe && got === rec.wanted[page] && !resident.exists(key))
        resident[key] = cycle;
    end

    if (xlat_last[lane])
      closing.push_back(rec);
  endfunction

  function automatic void finish_op(op_record rec);
    outstanding.delete(int'(rec.op.tag));
    done_serial[rec.serial] = cycle;
    if (rec.keep)
      finished[rec.serial] = rec;
    recent.push_back(rec);
    while (recent.size() > 0 && recent[0].first_seen + 64 < cycle)
      void'(recent.pop_front());
    while (recent.size() > 64)
      void'(recent.pop_front());
  endfunction

  // =========================================================================
  // PARTNER RESET
  // =========================================================================

  function automatic void partner_reset();
    outstanding.delete();
    recent.delete();
    if (presented)
      presented = 0;
    dispatch_queue.delete();
    ctx_queue.delete();
    inv_queue.delete();
    ctx_requested = 0;
    ctx_transferred = 0;
    ctx_current = '0;
    credits = 0;
    credit_expected = 0;
    credit_free_cycle = -1;
    foreach (l2_slot[i])
      l2_slot[i].busy = 0;
    may_walk.delete();
    may_erratum.delete();
    may_table.delete();
    resident.delete();
    set_keys.delete();
    fill_uncertain = 0;
    inv_sweep_open = 0;
    inv_due_cycle = -1;
    inv_at_serial = -1;
    req_valid = 0;
    ctx_valid = 0;
    inv_valid = 0;
    xlat_ready = 0;
    l2_req_ready = 0;
    l2_rsp_valid = 0;
    ctx_valid_since = -1;
    inv_valid_since = -1;
    ctx_taken = 0;
    inv_taken = 0;
    rsp_taken = 0;
    prev_xlat_held = 0;
    prev_l2_held = 0;
    core_open = 0;
  endfunction

  // =========================================================================
  // CORE CYCLE
  // =========================================================================
  // Inputs change and outputs are sampled at the falling edge, so the bench
  // stays clear of the rising edge in netlists with zero-delay clock trees.

  always @(negedge clk)
    core_step();

  function automatic void core_step();
    int lanes_valid;
    bit req_fire;
    bit xlat_fire;
    bit ctx_fire;
    bit inv_fire;
    bit l2_req_fire;
    bit l2_rsp_fire;
    bit picked;
    int candidates[$];
    int id;
    op_record rec;
    op_record closing[$];

    cycle++;
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
    if (dump_wanted) begin
      dump_wanted = 0;
      dump_state();
    end

    // RESET
    if (!rst_n) begin
      if (rst_low_ticks == 0)
        partner_reset();
      rst_low_ticks++;
      if (rst_low_ticks >= 4) begin
        if (req_ready !== 1'b0 || ctx_ready !== 1'b0 || inv_ready !== 1'b0 || xlat_valid !== 1'b0 ||
            disp_credit_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0)
          fail($sformatf("reset in effect but req_ready %b ctx_ready %b inv_ready %b xlat_valid %b disp_credit_valid %b l2_req_valid %b l2_rsp_ready %b",
                         req_ready, ctx_ready, inv_ready, xlat_valid, disp_credit_valid, l2_req_valid, l2_rsp_ready));
      end
      return;
    end
    if (rst_low_ticks > 0) begin
      rst_rise_cycle = cycle;
      rst_low_ticks = 0;
      reset_credits_due = ENTRIES;
      awaiting_open = 1;
    end
    if (presetn && !prev_presetn)
      prst_rise_cycle = cycle;
    prev_presetn = presetn;

    // Outputs during the synchronizer release carry no meaning yet
    if (cycle <= rst_rise_cycle + 2) begin
      if (req_ready !== 1'b0 || ctx_ready !== 1'b0 || inv_ready !== 1'b0 || xlat_valid !== 1'b0 || l2_req_valid !== 1'b0)
        fail("a ready or valid rose while the reset was being released");
      return;
    end

    // OUTPUT RULES
    lanes_valid = $countones(xlat_lane_valid);
    if (xlat_valid !== (lanes_valid > 0))
      fail($sformatf("xlat_valid %b with lane valid %b", xlat_valid, xlat_lane_valid));
    if (prev_xlat_held) begin
      if (!xlat_valid || xlat_lane_valid !== prev_lane_valid)
        fail("a translation beat changed or left before its transfer");
      else
        for (int lane = 0; lane < LANES; lane++)
          if (xlat_lane_valid[lane] &&
              (xlat_tag[8*lane +: 8] !== prev_tag[8*lane +: 8] || xlat_page[6*lane +: 6] !== prev_page[6*lane +: 6] ||
               xlat_ppn[36*lane +: 36] !== prev_ppn[36*lane +: 36] || xlat_attr[4*lane +: 4] !== prev_attr[4*lane +: 4] ||
               xlat_fault[2*lane +: 2] !== prev_fault[2*lane +: 2] || xlat_last[lane] !== prev_last[lane]))
            fail($sformatf("lane %0d of a held translation beat changed", lane));
    end
    if (prev_l2_held && (l2_req_valid !== 1'b1 || l2_req_addr !== prev_l2_addr || l2_req_id !== prev_l2_id))
      fail("an L2 read request changed or left before its transfer");
    if (cycle >= rst_rise_cycle + 6 && l2_rsp_ready !== 1'b1)
      fail("l2_rsp_ready low outside reset");
    if (req_ready === 1'b1 && outstanding.num() >= ENTRIES)
      fail($sformatf("req_ready high with %0d ops holding every table entry", outstanding.num()));
    if (inv_ready === 1'b1 && req_ready !== 1'b0)
      fail("inv_ready and req_ready high in the same cycle");
    if (ctx_ready === 1'b1) begin
      if (req_ready !== 1'b0)
        fail("ctx_ready and req_ready high in the same cycle");
      if (outstanding.num() != 0)
        fail($sformatf("ctx_ready high with %0d ops outstanding", outstanding.num()));
      foreach (l2_slot[i])
        if (l2_slot[i].busy)
          fail($sformatf("ctx_ready high with an L2 read outstanding on id %0d", i));
    end
    if (ctx_valid && !ctx_taken && ctx_valid_since >= 0 && ctx_valid_since < cycle - 1 && req_ready !== 1'b0)
      fail("req_ready high in the second cycle of a pending context change");
    if (inv_valid && !inv_taken && inv_valid_since >= 0 && inv_valid_since < cycle - 1 && req_ready !== 1'b0)
      fail("req_ready high in the second cycle of a pending invalidation");

    // CREDITS
    if (disp_credit_valid === 1'b1) begin
      if (disp_credit_count == 0 || disp_credit_count > LANES)
        fail($sformatf("credit count %0d", disp_credit_count));
      if (credit_expected > 0) begin
        if (disp_credit_count != credit_expected)
          fail($sformatf("credit of %0d in the cycle after %0d entries were freed", disp_credit_count, credit_expected));
        if (credit_free_cycle >= 0 && cycle - credit_free_cycle > credit_loop_worst)
          credit_loop_worst = int'(cycle - credit_free_cycle);
      end else if (reset_credits_due > 0) begin
        if (disp_credit_count > reset_credits_due)
          fail($sformatf("credit of %0d with %0d reset credits left", disp_credit_count, reset_credits_due));
        reset_credits_due -= disp_credit_count;
      end else
        fail($sformatf("credit of %0d with no entry freed", disp_credit_count));
      credits += disp_credit_count;
    end else begin
      if (disp_credit_count !== 3'd0)
        fail($sformatf("disp_credit_count %0d while disp_credit_valid is low", disp_credit_count));
      if (credit_expected > 0)
        fail($sformatf("no credit in the cycle after %0d entries were freed", credit_expected));
    end
    credit_expected = 0;
    if (reset_credits_due > 0 && (req_ready === 1'b1 || ctx_ready === 1'b1 || inv_ready === 1'b1))
      fail($sformatf("a ready rose with %0d reset credits still to return", reset_credits_due));
    if (awaiting_open && (req_ready === 1'b1 || ctx_ready === 1'b1 || inv_ready === 1'b1)) begin
      awaiting_open = 0;
      core_open = 1;
    end
    if (awaiting_open && cycle > rst_rise_cycle + 400 && cycle > prst_rise_cycle + 440) begin
      fail("the unit did not open within 400 cycles of reset");
      awaiting_open = 0;
    end
    if (reset_credits_due == 0 && !awaiting_open && credits + outstanding.num() != ENTRIES)
      fail($sformatf("dispatch holds %0d credits with %0d ops outstanding", credits, outstanding.num()));

    // Links that transferred at the last edge let go now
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
    end

    // DRIVE: REQUEST
    if (!presented && dispatch_queue.size() > 0 && dispatch_queue[0].barrier <= ctx_transferred &&
        (greedy || credits > 0) && !(req_gap_pct > 0 && $urandom_range(0, 99) < req_gap_pct)) begin
      presented_op = dispatch_queue.pop_front();
      for (int i = 0; i < 256; i++)
        if (!outstanding.exists(int'(next_tag + 8'(i)))) begin
          presented_op.op.tag = next_tag + 8'(i);
          next_tag = next_tag + 8'(i) + 8'd1;
          break;
        end
      presented = 1;
      if (presented_op.serial == inv_at_serial) begin
        inv_due_cycle = cycle + inv_offset;
        inv_at_serial = -1;
      end
    end
    if (presented) begin
      req_tag = presented_op.op.tag;
      req_vaddr = presented_op.op.vaddr;
      req_stride = presented_op.op.stride;
      req_count = presented_op.op.count;
      req_esize = presented_op.op.esize;
      req_store = presented_op.op.store;
      req_user = presented_op.op.user;
    end
    req_valid = presented;

    // DRIVE: TRANSLATION READY
    if (xlat_plan.size() > 0)
      xlat_ready = xlat_plan.pop_front();
    else
      xlat_ready = ($urandom_range(0, 99) < xlat_ready_pct);
    // DRIVE: CONTEXT AND INVALIDATION
    if (inv_due_cycle == cycle) begin
      inv_queue.push_back(inv_at_offset);
      inv_due_cycle = -1;
    end
    if (!ctx_valid && ctx_queue.size() > 0 && (!ctx_with_op || presented)) begin
      ctx_valid = 1;
      ctx_vmid = ctx_queue[0].vmid;
      ctx_asid = ctx_queue[0].asid;
      ctx_groot = ctx_queue[0].groot;
      ctx_hroot = ctx_queue[0].hroot;
      ctx_valid_since = cycle;
    end
    if (!inv_valid && inv_queue.size() > 0) begin
      inv_valid = 1;
      inv_kind = inv_queue[0].kind;
      inv_vmid = inv_queue[0].vmid;
      inv_asid = inv_queue[0].asid;
      inv_vpn = inv_queue[0].vpn;
      inv_valid_since = cycle;
    end

    // DRIVE: L2
    l2_req_ready = ($urandom_range(0, 99) < l2_req_ready_pct);
    if (!l2_rsp_valid) begin
      candidates.delete();
      foreach (l2_slot[i])
        if (l2_slot[i].busy && l2_slot[i].due <= cycle && !l2_held.exists(l2_slot[i].address))
          candidates.push_back(i);
      if (candidates.size() > 0) begin
        id = candidates[$urandom_range(0, candidates.size() - 1)];
        l2_rsp_valid = 1;
        l2_rsp_id = 3'(id);
        l2_rsp_data = l2_slot[id].data;
        l2_rsp_err = l2_slot[id].err;
      end else if (l2_spurious_pct > 0 && $urandom_range(0, 99) < l2_spurious_pct) begin
        id = $urandom_range(0, SLOTS - 1);
        if (!l2_slot[id].busy && !(l2_req_valid === 1'b1 && l2_req_id == 3'(id))) begin
          l2_rsp_valid = 1;
          l2_rsp_id = 3'(id);
          l2_rsp_data = {$urandom, $urandom};
          l2_rsp_err = 1'($urandom);
          spurious_sent++;
        end
      end
    end

    // TRANSFERS
    req_fire = req_valid && req_ready === 1'b1;
    xlat_fire = xlat_valid === 1'b1 && xlat_ready;
    ctx_fire = ctx_valid && ctx_ready === 1'b1;
    inv_fire = inv_valid && inv_ready === 1'b1;
    l2_req_fire = l2_req_valid === 1'b1 && l2_req_ready;
    l2_rsp_fire = l2_rsp_valid && l2_rsp_ready === 1'b1;

    // first cycle of each op on the port, stalled or not
    if (xlat_valid === 1'b1) begin
      if (!prev_xlat_held)
        last_activity = cycle;
      for (int lane = 0; lane < LANES; lane++)
        if (xlat_lane_valid[lane])
          note_first(lane);
    end
    // A stall in the acceptance cycle counts, because req_ready was set a cycle before it
    stall_count_before = stall_count;
    if (xlat_valid === 1'b1 && !xlat_ready)
      stall_count++;
    if (xlat_fire) begin
      closing.delete();
      for (int lane = 0; lane < LANES; lane++)
        if (xlat_lane_valid[lane])
          check_lane(lane, closing);
      foreach (closing[i]) begin
        if (closing[i].received != closing[i].pages)
          fail($sformatf("tag %02h: last set with %0d of %0d pages translated",
                         closing[i].op.tag, closing[i].received, closing[i].pages));
        finish_op(closing[i]);
      end
      credit_expected = closing.size();
      credit_free_cycle = cycle;
    end

    if (req_fire) begin
      if (!core_open)
        fail("an op was accepted before the unit opened after reset");
      if (outstanding.exists(int'(presented_op.op.tag)))
        fail("bench reused a tag");
      rec = accept_op(presented_op);
      outstanding[int'(presented_op.op.tag)] = rec;
      credits--;
      presented = 0;
      last_activity = cycle;
      if (presented_op.serial == inv_after_serial) begin
        inv_queue.push_back(inv_after_accept);
        inv_after_serial = -1;
      end
    end

    if (ctx_fire) begin
      ctx_transfer_cycle = cycle;
      ctx_current = ctx_queue.pop_front();
      ctx_transferred++;
      ctx_taken = 1;
      ctx_valid_since = -1;
      ctx_with_op = 0;
    end

    if (inv_fire) begin
      apply_invalidation(inv_queue.pop_front());
      inv_transferred++;
      inv_taken = 1;
      inv_valid_since = -1;
      inv_transfer_cycle = cycle;
      inv_sweep_open = 1;
      sweep_unblocked = 1;
      inv_sweep_end = -1;
      if (after_inv.size() > 0)
        dispatch_queue.push_front(after_inv.pop_front());
    end
    if (inv_sweep_open) begin
      if (!xlat_ready || ctx_valid || inv_valid || outstanding.num() >= ENTRIES)
        sweep_unblocked = 0;
      if (req_ready === 1'b1 && cycle > inv_transfer_cycle) begin
        inv_sweep_open = 0;
        inv_sweep_end = cycle;
        if (cycle - inv_transfer_cycle > inv_sweep_worst)
          inv_sweep_worst = int'(cycle - inv_transfer_cycle);
      end else if (cycle - inv_transfer_cycle > 330 && sweep_unblocked) begin
        fail("req_ready still low 330 cycles after an invalidation transfer");
        inv_sweep_open = 0;
      end
    end

    if (l2_req_fire) begin
      id = int'(l2_req_id);
      l2_reads++;
      if (outstanding.num() == 0)
        fail($sformatf("L2 read of %h with no op outstanding", {l2_req_addr, 3'b000}));
      if (l2_slot[id].busy)
        fail($sformatf("second L2 read on id %0d while one is outstanding", id));
      if (!mem.may_read(l2_req_addr))
        fail($sformatf("L2 read of %h, which no reference walk reads", {l2_req_addr, 3'b000}));
      l2_slot[id].busy = 1;
      l2_slot[id].address = l2_req_addr;
      l2_slot[id].data = mem.read_word(l2_req_addr);
      l2_slot[id].err = mem.is_poisoned(l2_req_addr);
      if (l2_slot[id].err)
        l2_reads_poisoned++;
      l2_slot[id].due = cycle + $urandom_range(l2_latency_min, l2_latency_max);
      l2_slot[id].sent = cycle;
      l2_slot[id].log_index = -1;
      if (l2_logging) begin
        l2_slot[id].log_index = l2_log.size();
        l2_log.push_back(l2_req_addr);
        l2_log_cycle.push_back(cycle);
        l2_log_id.push_back(id);
        l2_log_answered.push_back(-1);
      end
    end
    if (l2_rsp_fire) begin
      id = int'(l2_rsp_id);
      if (l2_slot[id].busy) begin
        l2_slot[id].busy = 0;
        if (!l2_held.exists(l2_slot[id].address) && cycle - l2_slot[id].sent > l2_delay_worst)
          l2_delay_worst = int'(cycle - l2_slot[id].sent);
        if (l2_logging && l2_slot[id].log_index >= 0 && l2_slot[id].log_index < l2_log_answered.size())
          l2_log_answered[l2_slot[id].log_index] = cycle;
        l2_answered_by_id[id] = cycle;
      end
      rsp_taken = 1;
      l2_last_response = cycle;
    end
    begin
      int busy = 0;
      foreach (l2_slot[i])
        busy += l2_slot[i].busy;
      if (busy > l2_outstanding_peak)
        l2_outstanding_peak = busy;
    end

    if (fill_uncertain && outstanding.num() == 0 && !presented) begin
      bit idle = 1;
      foreach (l2_slot[i])
        if (l2_slot[i].busy)
          idle = 0;
      if (idle)
        fill_uncertain = 0;
    end

    if (outstanding.num() > 0 && cycle - last_activity > 20000) begin
      fail($sformatf("no progress for 20000 cycles with %0d ops outstanding", outstanding.num()));
      last_activity = cycle;
    end

    // HOLD RULES FOR THE NEXT CYCLE
    prev_xlat_held = xlat_valid === 1'b1 && !xlat_ready;
    prev_lane_valid = xlat_lane_valid;
    prev_tag = xlat_tag;
    prev_page = xlat_page;
    prev_ppn = xlat_ppn;
    prev_attr = xlat_attr;
    prev_fault = xlat_fault;
    prev_last = xlat_last;
    prev_l2_held = l2_req_valid === 1'b1 && !l2_req_ready;
    prev_l2_addr = l2_req_addr;
    prev_l2_id = l2_req_id;
  endfunction

  // =========================================================================
  // APB
  // =========================================================================

  logic [31:0] ctrl_model = '0;
  longint      pclk_cycles = 0;
  longint      apb_done_pclk = 0;
  int          prst_low_ticks = 0;
  bit          apb_reset_seen = 0;

  always @(posedge pclk)
    pclk_cycles++;

  always @(negedge pclk) begin
    if (!presetn) begin
      prst_low_ticks++;
      apb_reset_seen = 1;
      if (prst_low_ticks >= 3 && apb_pready !== 1'b0)
        fail("apb_pready high while presetn is in effect");
    end else
      prst_low_ticks = 0;
  end

  function automatic logic [31:0] ctrl_mask();
    return stepping_b ? 32'h83 : 32'h03;
  endfunction

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strb;
    bit          may_wait;
    bit          check_data;
    logic [31:0] expected;
    bit          expected_error;
  } apb_request_t;

  apb_request_t apb_requests[$];
  logic [31:0]  apb_result_data[int];
  bit           apb_result_error[int];
  int           apb_asked = 0;
  int           apb_served = 0;

  // Address, data and strobes carry no meaning while psel is low
  function automatic void apb_idle_bus();
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    apb_pstrb = 4'($urandom);
  endfunction

  // One process carries every transfer; a transfer that presetn cuts off is started again
  initial begin : apb_requester
    apb_request_t request;
    int access_cycles;
    bit done;
    bit dropped;
    bit reset_near;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests[0];
      done = 0;
      while (!done) begin
        @(negedge pclk);
        while (presetn !== 1'b1)
          @(negedge pclk);
        reset_near = apb_reset_seen;
        apb_reset_seen = 0;

        // SETUP
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.data;
        apb_pstrb = request.write ? request.strb : 4'h0;
        apb_pprot = 3'($urandom);

        // ACCESS
        @(negedge pclk);
        apb_penable = 1;
        access_cycles = 0;
        dropped = 0;
        forever begin
          access_cycles++;
          if (apb_pready === 1'b1)
            break;
          if (presetn !== 1'b1 || access_cycles > 400) begin
            dropped = 1;
            break;
          end
          @(negedge pclk);
        end
        if (dropped) begin
          apb_psel = 0;
          apb_penable = 0;
          apb_idle_bus();
          if (access_cycles > 400) begin
            fail($sformatf("APB transfer to %03h never completed", request.address));
            done = 1;
          end
          continue;
        end
        apb_result_data[apb_served + 1] = apb_prdata;
        apb_result_error[apb_served + 1] = apb_pslverr;
        done = 1;
        if (apb_pslverr !== request.expected_error || (request.check_data && apb_prdata !== request.expected))
          fail($sformatf("APB %0s of %03h gave %08h pslverr %b, expected %0s pslverr %b",
                         request.write ? "write" : "read", request.address, apb_prdata, apb_pslverr,
                         request.check_data ? $sformatf("%08h", request.expected) : "any data", request.expected_error));
        if (!request.may_wait && !reset_near && !apb_reset_seen && access_cycles != 2)
          fail($sformatf("APB %0s of %03h took %0d access cycles, expected 2",
                         request.write ? "write" : "read", request.address, access_cycles));
        if (access_cycles < 2)
          fail($sformatf("APB %0s of %03h completed without its wait state",
                         request.write ? "write" : "read", request.address));
        @(posedge pclk);
        #1;
        apb_psel = 0;
        apb_penable = 0;
        apb_idle_bus();
        apb_done_pclk = pclk_cycles;
      end
      void'(apb_requests.pop_front());
      apb_served++;
    end
  end

  // Queues one transfer for the APB process and waits for it
  task automatic apb_transfer(input apb_request_t request, output logic [31:0] rdata, output bit slverr);
    int ticket;
    apb_requests.push_back(request);
    apb_asked++;
    ticket = apb_asked;
    wait (apb_served >= ticket);
    rdata = apb_result_data.exists(ticket) ? apb_result_data[ticket] : '0;
    slverr = apb_result_error.exists(ticket) ? apb_result_error[ticket] : 1'b0;
    apb_result_data.delete(ticket);
    apb_result_error.delete(ticket);
  endtask

  function automatic apb_request_t apb_request(bit write, logic [11:0] address, logic [31:0] data = '0,
                                               logic [3:0] strb = 4'hF, bit expected_error = 0);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strb = write ? strb : 4'h0;
    request.may_wait = write && address[11:2] == REG_CTRL[11:2];
    request.check_data = 0;
    request.expected = '0;
    request.expected_error = expected_error;
    return request;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    apb_transfer(apb_request(0, address), data, slverr);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit expected_error = 0);
    logic [31:0] data;
    bit slverr;
    apb_request_t request;
    request = apb_request(0, address, '0, 4'h0, expected_error);
    request.check_data = 1;
    request.expected = expected;
    apb_transfer(request, data, slverr);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strb = 4'hF, input bit expected_error = 0);
    logic [31:0] unused;
    bit slverr;
    apb_transfer(apb_request(1, address, data, strb, expected_error), unused, slverr);
    if (address[11:2] == REG_CTRL[11:2] && !slverr)
      for (int b = 0; b < 4; b++)
        if (strb[b])
          ctrl_model[8*b +: 8] = data[8*b +: 8] & ctrl_mask()[8*b +: 8];
  endtask

  // Waits until CTRL has reached the core
  task automatic ctrl_settle();
    logic [31:0] status;
    longint start;
    start = apb_done_pclk;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[31:2] !== '0)
        fail($sformatf("STATUS %08h has bits set above bit 1", status));
      if (!status[0])
        break;
      if (pclk_cycles - start > 24) begin
        fail("CTRL_BUSY still set 24 pclk cycles after a CTRL write");
        break;
      end
    end
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    apb_write(REG_CTRL, value);
    ctrl_settle();
  endtask

  task automatic snapshot(output logic [31:0] values[4]);
    logic [31:0] status;
    longint start;
    apb_write(REG_SNAP, $urandom);
    start = apb_done_pclk;
    forever begin
      apb_read(REG_STATUS, status);
      if (!status[1])
        break;
      if (pclk_cycles - start > 16) begin
        fail("SNAP_BUSY still set 16 pclk cycles after a SNAP write");
        break;
      end
    end
    apb_read(REG_HITS, values[0]);
    apb_read(REG_MISSES, values[1]);
    apb_read(REG_WALKS, values[2]);
    apb_read(REG_FAULTS, values[3]);
  endtask

  // The run's plusarg names the stepping, and CTRL bit 7 must agree with it
  task automatic check_stepping();
    logic [31:0] value;
    write_ctrl(CTRL_PWC_MISS);
    apb_read(REG_CTRL, value);
    if (value !== (stepping_b ? CTRL_PWC_MISS : 32'h0))
      fail($sformatf("run for the %0s stepping, but CTRL reads %08h after a write of bit 7",
                     stepping_b ? "B" : "A", value));
    write_ctrl('0);
    $display("stepping %0s: CTRL bit 7 reads %b after a write of 1", stepping_b ? "B" : "A", value[7]);
  endtask

  // =========================================================================
  // RESETS
  // =========================================================================

  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    repeat (cycles)
      @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge pclk);
    #2.5;
    presetn = 0;
    repeat (cycles)
      @(posedge pclk);
    #2.5;
    presetn = 1;
    ctrl_model = '0;
  endtask

  task automatic wait_open();
    longint start;
    start = cycle;
    while (!core_open) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("the unit never opened after reset");
        return;
      end
    end
  endtask

  // Reset pulses run in processes of their own, so a test can work during one
  // without a fork. The coverage build of Verilator splits the long main process
  // and loses the join of a fork inside it.
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  int apb_reset_delay = 0;

  initial forever begin : core_reset_driver
    wait (core_reset_cycles != 0);
    pulse_core_reset(core_reset_cycles);
    core_reset_cycles = 0;
  end

  initial forever begin : apb_reset_driver
    wait (apb_reset_cycles != 0);
    repeat (apb_reset_delay)
      @(posedge pclk);
    pulse_apb_reset(apb_reset_cycles);
    apb_reset_delay = 0;
    apb_reset_cycles = 0;
  end

  function automatic void start_core_reset(int cycles);
    core_reset_cycles = cycles;
  endfunction

  function automatic void start_apb_reset(int cycles, int delay = 0);
    apb_reset_delay = delay;
    apb_reset_cycles = cycles;
  endfunction

  task automatic wait_resets();
    wait (core_reset_cycles == 0 && apb_reset_cycles == 0);
  endtask

  task automatic power_up();
    start_core_reset(8);
    start_apb_reset(4);
    wait_resets();
    wait_open();
  endtask

  // =========================================================================
  // TEST HELPERS
  // =========================================================================

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic longint send(op_t op, bit keep = 0);
    queued_op_t queued;
    queued.op = op;
    queued.barrier = ctx_requested;
    queued.serial = next_serial++;
    queued.keep = keep;
    dispatch_queue.push_back(queued);
    return queued.serial;
  endfunction

  task automatic wait_serial(longint serial, int limit = 100000);
    longint start;
    start = cycle;
    while (!done_serial.exists(serial)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("op %0d not complete after %0d cycles", serial, limit));
        return;
      end
    end
  endtask

  function automatic bit unit_idle();
    if (dispatch_queue.size() > 0 || presented || outstanding.num() > 0)
      return 0;
    if (ctx_queue.size() > 0 || inv_queue.size() > 0 || ctx_valid || inv_valid)
      return 0;
    foreach (l2_slot[i])
      if (l2_slot[i].busy)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 100000);
    longint start;
    start = cycle;
    while (!unit_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles", limit));
        dump_wanted = 1;
        return;
      end
    end
    cycles(30);
  endtask

  task automatic set_context(context_t ctx);
    int target;
    ctx_queue.push_back(ctx);
    ctx_requested++;
    target = ctx_requested;
    wait_link("context transfer", target, 0);
  endtask

  function automatic void dump_state();
    $display("  state: %0d queued, presented %b, %0d outstanding, credits %0d, req_ready %b ctx_valid %b ctx_ready %b inv_valid %b inv_ready %b",
             dispatch_queue.size(), presented, outstanding.num(), credits, req_ready, ctx_valid, ctx_ready, inv_valid, inv_ready);
    foreach (outstanding[tag])
      $display("  tag %02h: %0d of %0d pages, accepted in cycle %0d", tag,
               outstanding[tag].received, outstanding[tag].pages, outstanding[tag].accepted);
    foreach (l2_slot[i])
      if (l2_slot[i].busy)
        $display("  L2 id %0d busy, due in cycle %0d", i, l2_slot[i].due);
  endfunction

  task automatic wait_link(string what, int target, bit invalidation);
    longint start;
    start = cycle;
    while ((invalidation ? inv_transferred : ctx_transferred) < target && rst_n) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("%0s not done after 100000 cycles", what));
        dump_wanted = 1;
        return;
      end
    end
  endtask

  task automatic invalidate(logic [2:0] kind, logic [15:0] vmid, logic [15:0] asid, logic [35:0] vpn,
                            bit wait_transfer = 1);
    inv_t inv;
    int target;
    inv.kind = kind;
    inv.vmid = vmid;
    inv.asid = asid;
    inv.vpn = vpn;
    target = inv_transferred + inv_queue.size() + 1;
    inv_queue.push_back(inv);
    if (wait_transfer)
      wait_link("invalidation", target, 1);
  endtask

  function automatic op_t make_op(logic [47:0] vaddr, longint stride, int count, int esize,
                                  bit store = 0, bit user = 1);
    op_t op;
    op = '0;
    op.vaddr = vaddr;
    op.stride = 32'(stride);
    op.count = 7'(count);
    op.esize = 2'(esize);
    op.store = store;
    op.user = user;
    return op;
  endfunction

  function automatic op_t page_op(logic [35:0] vpn, bit store = 0, bit user = 1);
    return make_op({vpn, 12'(($urandom_range(0, 511)) * 8)}, 8, 1, 3, store, user);
  endfunction

  // The page rules of the reference against the elements themselves
  function automatic void check_decode(op_t op);
    logic [35:0] pages[$];
    int count;
    if (op_malformed(op))
      return;
    count = op_pages_by_elements(op, pages);
    if (count != op_pages(op))
      fail($sformatf("reference: %0d pages by elements, %0d by rule (vaddr %h stride %0d count %0d)",
                     count, op_pages(op), op.vaddr, stride_of(op), op.count));
    else
      foreach (pages[k])
        if (pages[k] != op_page(op, k))
          fail($sformatf("reference: page %0d is %h by elements, %h by rule", k, pages[k], op_page(op, k)));
  endfunction

  // =========================================================================
  // WORLD
  // =========================================================================

  localparam logic [35:0] REGION_A = 36'h0_0001_0000;   // 4 KiB pages, mixed rights and faults
  localparam logic [35:0] REGION_E = 36'h0_0002_0000;   // 4 KiB pages, all valid
  localparam logic [35:0] REGION_B = 36'h0_0004_0000;   // 2 MiB guest pages
  localparam logic [35:0] REGION_D = 36'h0_0007_0000;   // global pages
  localparam logic [35:0] REGION_C = 36'h0_0800_0000;   // one 1 GiB guest page
  localparam int REGION_A_PAGES = 256;
  localparam int REGION_E_PAGES = 512;

  context_t    ctx0;
  context_t    ctx1;
  context_t    ctx2;
  context_t    ctx3;
  int          region_a_kind[int][int];
  logic [35:0] next_data_gpa[logic [35:0]];
  logic [35:0] next_data_hpa = 36'h8_0000_0000;

  function automatic logic [35:0] alloc_gpa(logic [35:0] hroot);
    if (!next_data_gpa.exists(hroot))
      next_data_gpa[hroot] = 36'h0_0001_0000;
    next_data_gpa[hroot] = next_data_gpa[hroot] + 1;
    return next_data_gpa[hroot] - 1;
  endfunction

  function automatic logic [35:0] alloc_hpa();
    next_data_hpa = next_data_hpa + 36'h1 + 36'($urandom_range(0, 3));
    return next_data_hpa;
  endfunction

  function automatic void map_page(context_t ctx, logic [35:0] vpn, bit gr, bit gw, bit gu, bit hr, bit hw,
                                   bit global_page = 0);
    logic [35:0] gpa;
    gpa = alloc_gpa(ctx.hroot);
    mem.host_map(ctx.hroot, gpa, alloc_hpa(), 0, hr, hw, 4'($urandom));
    mem.guest_map(ctx, vpn, gpa, 0, gr, gw, gu, global_page, 4'($urandom));
  endfunction

  // Moves the leaf of vpn to a fresh guest and host page
  function automatic void remap_page(context_t ctx, logic [35:0] vpn, bit global_page = 0);
    map_page(ctx, vpn, 1, 1, 1, 1, 1, global_page);
  endfunction

  function automatic int pick_kind();
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < 60) return 0;
    if (roll < 66) return 1;
    if (roll < 72) return 2;
    if (roll < 76) return 3;
    if (roll < 80) return 4;
    if (roll < 85) return 5;
    if (roll < 88) return 6;
    if (roll < 91) return 7;
    if (roll < 95) return 8;
    return 9;
  endfunction

  function automatic void build_region_a(int index, context_t ctx);
    logic [35:0] vpn;
    logic [35:0] gpa;
    int kind;
    for (int i = 0; i < REGION_A_PAGES; i++) begin
      vpn = REGION_A + 36'(i);
      kind = pick_kind();
      region_a_kind[index][i] = kind;
      gpa = alloc_gpa(ctx.hroot);
      if (kind != 4)
        mem.host_map(ctx.hroot, gpa, alloc_hpa(), 0, kind != 6, kind != 5, 4'($urandom));
      if (kind != 3)
        mem.guest_map(ctx, vpn, gpa, 0, kind != 7, kind != 1, kind != 2, 0, 4'($urandom));
      if (kind == 8)
        mem.poison(mem.guest_entry_address(ctx, vpn, 0), 1);
      if (kind == 9)
        mem.poison(mem.host_leaf_address(ctx.hroot, gpa), 1);
    end
  endfunction

  function automatic void build_large_regions(context_t ctx, logic [35:0] gpa_base);
    logic [35:0] block;
    logic [35:0] gpa;

    // 2 MiB guest pages on 2 MiB, 1 GiB, partial 4 KiB and read-only 2 MiB host leaves
    block = gpa_base;
    mem.guest_map(ctx, REGION_B, block | 36'($urandom_range(0, 511)), 1, 1, 1, 1, 0, 4'($urandom));
    mem.host_map(ctx.hroot, block, alloc_hpa() | 36'($urandom_range(0, 511)), 1, 1, 1, 4'($urandom));
    block = gpa_base + 36'h4_0000;
    mem.guest_map(ctx, REGION_B + 36'd512, block | 36'($urandom_range(0, 511)), 1, 1, 1, 1, 0, 4'($urandom));
    mem.host_map(ctx.hroot, block, (36'h9_0000_0000 + (36'($urandom_range(0, 255)) << 18)) | 36'($urandom), 2, 1, 1,
                 4'($urandom));
    block = gpa_base + 36'h8_0000;
    mem.guest_map(ctx, REGION_B + 36'd1024, block, 1, 1, 1, 1, 0, 4'($urandom));
    for (int i = 0; i < 64; i++) begin
      gpa = block + 36'(i);
      mem.host_map(ctx.hroot, gpa, alloc_hpa(), 0, 1, i % 5 != 0, 4'($urandom));
    end
    block = gpa_base + 36'h8_0400;
    mem.guest_map(ctx, REGION_B + 36'd1536, block, 1, 1, 1, 0, 0, 4'($urandom));
    mem.host_map(ctx.hroot, block, alloc_hpa() & ~36'h1FF, 1, 1, 0, 4'($urandom));

    // 1 GiB guest page on a 1 GiB host leaf
    block = gpa_base + 36'hC_0000;
    mem.guest_map(ctx, REGION_C, block | 36'($urandom_range(0, 262143)), 2, 1, 1, 1, 0, 4'($urandom));
    mem.host_map(ctx.hroot, block, (36'hA_0000_0000 + (36'($urandom_range(0, 255)) << 18)), 2, 1, 1, 4'($urandom));
  endfunction

  function automatic context_t make_context(logic [15:0] vmid, logic [15:0] asid, logic [35:0] hroot);
    context_t ctx;
    ctx.vmid = vmid;
    ctx.asid = asid;
    ctx.hroot = hroot;
    ctx.groot = mem.new_guest_table(hroot);
    return ctx;
  endfunction

  function automatic void build_world();
    logic [35:0] host_vm1;
    logic [35:0] host_vm2;
    logic [35:0] gpa;

    // reset context: host root at host page 0, guest root at guest-physical page 0
    ctx0 = '0;
    mem.host_map(36'h0, 36'h0, mem.alloc_host_page(), 0, 1, 1, 4'h0);
    host_vm1 = mem.alloc_host_page();
    host_vm2 = mem.alloc_host_page();
    ctx1 = make_context(16'h0101, 16'h0001, host_vm1);
    ctx2 = make_context(16'h0101, 16'h0002, host_vm1);
    ctx3 = make_context(16'h0202, 16'h0001, host_vm2);
    contexts[0] = ctx0;
    contexts[1] = ctx1;
    contexts[2] = ctx2;
    contexts[3] = ctx3;

    foreach (contexts[i]) begin
      build_region_a(i, contexts[i]);
      for (int p = 0; p < REGION_E_PAGES; p++)
        map_page(contexts[i], REGION_E + 36'(p), 1, 1, 1, 1, 1);
      build_large_regions(contexts[i], 36'h10_0000 + 36'(i) * 36'h10_0000);
    end

    // global pages, one mapping shared by both address spaces of the first VM
    for (int p = 0; p < 16; p++) begin
      gpa = alloc_gpa(host_vm1);
      mem.host_map(host_vm1, gpa, alloc_hpa(), 0, 1, p % 4 != 3, 4'($urandom));
      mem.guest_map(ctx1, REGION_D + 36'(p), gpa, 0, 1, 1, p % 4 != 2, 1, 4'h5);
      mem.guest_map(ctx2, REGION_D + 36'(p), gpa, 0, 1, 1, p % 4 != 2, 1, 4'h5);
    end
  endfunction

  // =========================================================================
  // TRAFFIC
  // =========================================================================

  function automatic longint random_stride(int esize);
    longint bytes;
    longint stride;
    int roll;
    bytes = longint'(1) << esize;
    roll = $urandom_range(0, 99);
    if (roll < 10)
      stride = 0;
    else if (roll < 35)
      stride = bytes;
    else if (roll < 60)
      stride = bytes * $urandom_range(1, 4095 >> esize);
    else if (roll < 80) begin
      case ($urandom_range(0, 3))
        0: stride = 4096;
        1: stride = 8192;
        2: stride = 12288;
        default: stride = 16384;
      endcase
    end else
      stride = bytes * $urandom_range(1, 65536 >> esize);
    if ($urandom_range(0, 3) == 0)
      stride = -stride;
    return stride;
  endfunction

  function automatic int random_count();
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < 55)
      return $urandom_range(1, 8);
    if (roll < 85)
      return $urandom_range(9, 32);
    return $urandom_range(33, 64);
  endfunction

  // Cold regions get few pages an op, so that walks do not swamp the run
  function automatic op_t random_op(int profile);
    op_t op;
    int esize;
    int roll;
    bit cold;
    logic [35:0] vpn;
    logic [11:0] offset;
    esize = $urandom_range(0, 3);
    roll = $urandom_range(0, 99);
    if (profile == 1)
      roll = 95;
    cold = 0;
    if (roll < 30)
      vpn = REGION_A + 36'($urandom_range(0, REGION_A_PAGES - 1));
    else if (roll < 42) begin
      vpn = REGION_B + 36'($urandom_range(0, 2047));
      cold = 1;
    end else if (roll < 47) begin
      vpn = REGION_C + 36'($urandom_range(0, 262143));
      cold = 1;
    end else if (roll < 55)
      vpn = REGION_D + 36'($urandom_range(0, 15));
    else
      vpn = REGION_E + 36'($urandom_range(0, REGION_E_PAGES - 1));
    offset = 12'($urandom_range(0, 4095)) & ~12'((1 << esize) - 1);
    op = make_op({vpn, offset}, random_stride(esize), random_count(), esize,
                 $urandom_range(0, 3) == 0, $urandom_range(0, 3) != 0);
    if ((cold && op_pages(op) > 4) || (profile == 1 && op_pages(op) > 8))
      op.count = 7'($urandom_range(1, 2));
    if ($urandom_range(0, 99) < 3) begin
      case ($urandom_range(0, 3))
        0: op.count = 0;
        1: op.count = 7'($urandom_range(65, 127));
        2: if (esize > 0) op.vaddr[0] = 1;
        default: if (esize > 0) begin
          op.stride[0] = 1;
          op.count = 7'($urandom_range(2, 64));
        end
      endcase
    end
    return op;
  endfunction

  // Keeps the dispatch queue fed while auto_traffic is set
  always @(posedge clk)
    if (auto_traffic && rst_n && dispatch_queue.size() < 6)
      void'(send(random_op(traffic_profile)));

  task automatic warm_region_e(int pages = REGION_E_PAGES);
    for (int p = 0; p < pages; p += 4)
      void'(send(make_op({REGION_E + 36'(p), 12'h0}, 4096, 4, 3)));
    wait_idle();
  endtask

  function automatic op_t hit_op(int pages, bit store = 0);
    int base;
    base = $urandom_range(0, 256 - pages);
    return make_op({REGION_E + 36'(base), 12'h0}, 4096, pages, 3, store, 1);
  endfunction

  // =========================================================================
  // WORKLOAD
  // =========================================================================

  task automatic test_workload();
    logic [31:0] id;
    longint start_cycle;
    longint start_pages;
    longint window_pages;
    int window;
    int issued;
    op_t op;

    apb_read(REG_ID, id);
    set_context(ctx1);
    warm_region_e(256);
    worst_hit_latency = 0;
    hit_ops_checked = 0;

    // Mostly 4 and 8 contiguous pages, one single-page op in 32
    window = 4000;
    issued = 0;
    start_cycle = -1;
    start_pages = 0;
    while (start_cycle < 0 || cycle < start_cycle + window) begin
      @(posedge clk);
      if (start_cycle < 0 && issued >= 300) begin
        start_cycle = cycle;
        start_pages = pages_translated;
      end
      while (dispatch_queue.size() < 16) begin
        case (issued % 32 == 31 ? 4 : $urandom_range(0, 3))
          0: op = hit_op(4, $urandom_range(0, 3) == 0);
          1: op = hit_op(8, $urandom_range(0, 3) == 0);
          2: begin
            op = hit_op(4);
            op.stride = 1024;
            op.count = 16;
          end
          3: begin
            op = hit_op(8);
            op.stride = ($urandom_range(0, 1) == 0) ? 2048 : 512;
            op.count = (op.stride == 2048) ? 16 : 64;
          end
          default: op = page_op(REGION_E + 36'($urandom_range(0, 255)));
        endcase
        void'(send(op));
        issued++;
      end
    end
    window_pages = pages_translated - start_pages;
    dispatch_queue.delete();
    wait_idle();

    if (hit_ops_checked < issued - 16)
      fail($sformatf("only %0d of %0d workload ops were known hits", hit_ops_checked, issued));
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE hit_pages_per_kcycle %0d", (window_pages * 1000) / window);
    $display("FIGURE first_page_cycles %0d", worst_hit_latency);
    $display("FIGURE credit_loop_cycles %0d", credit_loop_worst);
  endtask

  // =========================================================================
  // PAGES OF AN OP
  // =========================================================================

  task automatic test_pages();
    longint strides[$];
    int counts[$];
    op_t op;
    logic [35:0] vpn;

    set_context(ctx1);
    warm_region_e();
    l2_latency_min = 2;
    l2_latency_max = 10;

    // Sizes, strides and counts, with element 0 anywhere in a page
    strides = '{0, 1, 2, 4, 8, 24, 100, 1000, 2040, 4088, 4095, 4096, 4104, 8192, 12288, 16384, 40960,
                -1, -8, -1000, -4088, -4096, -8192, -12288, -16384, 65536, 32'h4000_0000};
    counts = '{1, 2, 3, 4, 5, 7, 8, 9, 15, 16, 17, 31, 32, 33, 47, 63, 64};
    repeat (700) begin
      int esize;
      longint stride;
      esize = $urandom_range(0, 3);
      stride = strides[$urandom_range(0, strides.size() - 1)];
      if (stride != 0 && $urandom_range(0, 1) == 0)
        stride = stride - (stride % (longint'(1) << esize));
      if (stride < 0)
        vpn = REGION_E + 36'($urandom_range(300, 511));
      else
        vpn = REGION_E + 36'($urandom_range(0, 200));
      op = make_op({vpn, 12'($urandom_range(0, 4095)) & ~12'((1 << esize) - 1)}, stride,
                   counts[$urandom_range(0, counts.size() - 1)], esize,
                   $urandom_range(0, 2) == 0, $urandom_range(0, 1));
      check_decode(op);
      void'(send(op));
      if ($urandom_range(0, 7) == 0)
        cycles($urandom_range(1, 20));
    end
    wait_idle();

    // Page ends, sums that wrap at 2^48, and the largest strides
    op = make_op({REGION_E + 36'd10, 12'hFF8}, 8, 2, 3);
    check_decode(op);
    void'(send(op));
    op = make_op({REGION_E + 36'd10, 12'h000}, -8, 2, 3);
    check_decode(op);
    void'(send(op));
    op = make_op(48'hFFFF_FFFF_F800, 256, 20, 3);
    check_decode(op);
    void'(send(op));
    op = make_op(48'h0000_0000_0100, -512, 8, 3);
    check_decode(op);
    void'(send(op));
    op = make_op(48'hFFFF_FFFF_0000, 32'h0001_0000, 64, 2);
    check_decode(op);
    void'(send(op));
    op = make_op({REGION_E, 12'h0}, -32'sh8000_0000, 3, 3);
    op.stride = 32'h8000_0000;
    check_decode(op);
    void'(send(op));
    op = make_op({REGION_E, 12'h0}, 32'h7FFF_FFF8, 4, 3);
    check_decode(op);
    void'(send(op));
    wait_idle();

    // Malformed: counts, a misaligned first element, a misaligned stride
    void'(send(make_op({REGION_E, 12'h0}, 8, 0, 3)));
    void'(send(make_op({REGION_E, 12'h0}, 8, 65, 3)));
    void'(send(make_op({REGION_E, 12'h0}, 8, 127, 0)));
    void'(send(make_op({REGION_E, 12'h4}, 8, 1, 3)));
    void'(send(make_op({REGION_E, 12'h1}, 2, 4, 1)));
    void'(send(make_op({REGION_E, 12'h2}, 4, 4, 2)));
    void'(send(make_op({REGION_E, 12'h0}, 12, 2, 3)));
    void'(send(make_op({REGION_E, 12'h0}, -6, 2, 2)));
    void'(send(make_op({REGION_E, 12'h0}, 3, 2, 1)));
    void'(send(make_op({REGION_E, 12'h0}, 3, 1, 1)));
    void'(send(make_op({REGION_E, 12'h0}, 5, 64, 0)));
    wait_idle();

    // Multi-group ops followed at once by single-page hits
    foreach (strides[i]) begin
      if (strides[i] != 4096 && strides[i] != 16384 && strides[i] != 8192)
        continue;
      repeat (4) begin
        op = make_op({REGION_E + 36'($urandom_range(0, 3)), 12'h0}, strides[i], 64, 3);
        if (strides[i] == 4096)
          op.vaddr[47:12] = REGION_E + 36'($urandom_range(0, 200));
        void'(send(op));
        repeat ($urandom_range(1, 4))
          void'(send(page_op(REGION_E + 36'($urandom_range(0, 511)))));
        void'(send(make_op({REGION_E + 36'($urandom_range(0, 400)), 12'h0}, 4096, 8, 3)));
        void'(send(page_op(REGION_E + 36'($urandom_range(0, 511)))));
      end
    end
    wait_idle();

    // Bank-conflicting strides
    foreach (counts[i]) begin
      void'(send(make_op({REGION_E, 12'h0} + 48'h1000, 8192, counts[i] > 48 ? 48 : counts[i], 3)));
      void'(send(make_op({REGION_E + 36'd2, 12'h040}, 16384, counts[i] > 30 ? 30 : counts[i], 2)));
      void'(send(make_op({REGION_E + 36'd1, 12'h800}, 12288, counts[i] > 40 ? 40 : counts[i], 1)));
      void'(send(make_op({REGION_E + 36'd500, 12'h008}, -8192, counts[i] > 48 ? 48 : counts[i], 3)));
      void'(send(make_op({REGION_E + 36'd510, 12'h010}, -16384, counts[i] > 30 ? 30 : counts[i], 3)));
      void'(send(make_op({REGION_E + 36'd505, 12'h000}, -12288, counts[i] > 40 ? 40 : counts[i], 0)));
      void'(send(page_op(REGION_E + 36'($urandom_range(0, 511)))));
    end
    wait_idle();

    // User and supervisor ops on user and supervisor pages, loads and stores
    for (int i = 0; i < REGION_A_PAGES; i++)
      if (region_a_kind[1][i] == 0 || region_a_kind[1][i] == 2)
        for (int mode = 0; mode < 4; mode++)
          void'(send(page_op(REGION_A + 36'(i), mode[0], mode[1])));
    for (int p = 0; p < 16; p++)
      for (int mode = 0; mode < 4; mode++)
        void'(send(page_op(REGION_D + 36'(p), mode[0], mode[1])));
    wait_idle();
    for (int i = 0; i < REGION_A_PAGES; i += 3)
      for (int mode = 0; mode < 4; mode++)
        void'(send(page_op(REGION_A + 36'(i), mode[0], mode[1])));
    wait_idle();
  endtask

  // =========================================================================
  // WALKS
  // =========================================================================

  // Guest leaves of 4 KiB, 2 MiB and 1 GiB on host leaves of each size
  task automatic leaf_matrix();
    logic [35:0] vpn_base;
    logic [35:0] gpa_block;
    logic [35:0] vpn;
    logic [35:0] gpa;
    int offsets[$];
    int reads_first;
    int reads_later;
    offsets = '{0, 1, 2, 3, 511, 512, 700, 1023, 5000, 262143};
    for (int combo = 0; combo < 9; combo++) begin
      int guest_level;
      int host_level;
      guest_level = combo / 3;
      host_level = combo % 3;
      vpn_base = 36'h1_0000_0000 + (36'(combo) << 18);
      gpa_block = 36'h80_0000 + (36'(combo) << 18);
      if (guest_level > 0)
        mem.guest_map(ctx1, vpn_base, gpa_block | 36'($urandom_range(0, (1 << (9 * guest_level)) - 1)),
                      guest_level, 1, combo != 4, 1, 0, 4'($urandom));
      if (host_level == 2)
        mem.host_map(ctx1.hroot, gpa_block, 36'hB_0000_0000 + (36'(combo) << 18) + 36'($urandom_range(0, 262143)),
                     2, 1, 1, 4'($urandom));
      foreach (offsets[i]) begin
        if (offsets[i] >= (1 << (9 * guest_level)) && guest_level > 0)
          continue;
        vpn = vpn_base + 36'(offsets[i]);
        gpa = gpa_block + 36'(offsets[i]);
        if (guest_level == 0)
          mem.guest_map(ctx1, vpn, gpa, 0, 1, 1, offsets[i] != 2, 0, 4'($urandom));
        if (host_level == 1)
          mem.host_map(ctx1.hroot, gpa, alloc_hpa() | 36'($urandom_range(0, 511)), 1, 1, offsets[i] != 3, 4'($urandom));
        if (host_level == 0)
          mem.host_map(ctx1.hroot, gpa, alloc_hpa(), 0, 1, offsets[i] != 3, 4'($urandom));
      end
    end

    // cold, then again: walks with and without walk cache hits, then TLB hits
    for (int pass = 0; pass < 2; pass++) begin
      for (int combo = 0; combo < 9; combo++) begin
        vpn_base = 36'h1_0000_0000 + (36'(combo) << 18);
        foreach (offsets[i]) begin
          start_l2_log();
          void'(send(page_op(vpn_base + 36'(offsets[i]), $urandom_range(0, 1), $urandom_range(0, 1))));
          wait_idle();
          l2_logging = 0;
          if (pass == 0 && offsets[i] == 0)
            reads_first = l2_log.size();
          if (pass == 0 && offsets[i] == 1)
            reads_later = l2_log.size();
          if (l2_log.size() > 24)
            fail($sformatf("a walk made %0d reads", l2_log.size()));
        end
        if (pass == 0)
          $display("leaf sizes guest %0d host %0d: %0d reads for the first page, %0d for its neighbour",
                   combo / 3, combo % 3, reads_first, reads_later);
      end
    end
  endtask

  // Faults at every step of a walk
  task automatic fault_zoo(output logic [35:0] guest_faults[$]);
    logic [35:0] base;
    logic [35:0] vpn;
    logic [35:0] gpa;
    logic [44:0] address;
    logic [35:0] zoo[$];
    base = 36'h2_0000_0000;

    // guest entries missing at levels 2, 1 and 0 below a mapped page
    map_page(ctx1, base, 1, 1, 1, 1, 1);
    zoo.push_back(base + 36'h4_0000);
    zoo.push_back(base + 36'h200);
    for (int i = 1; i <= 8; i++)
      guest_faults.push_back(base + 36'(i * 3));
    zoo.push_back(36'hF_F000_0000);

    // guest leaf flag at level 3
    vpn = 36'hE_0000_0000;
    address = mem.guest_entry_address(ctx1, vpn, 3);
    mem.write_word(address, mem.make_entry(36'h123, 1, 1, 1, 1, 0, 1, 4'h0, 0));
    zoo.push_back(vpn);

    // guest table pages that the host leaves unmapped, unreadable, malformed or in error
    vpn = 36'hD_0000_0000;
    mem.write_word(mem.guest_entry_address(ctx1, vpn, 3), mem.make_entry(36'h6_0000_0000, 1, 0, 0, 0, 0, 0, 4'h0, 0));
    zoo.push_back(vpn);
    vpn = 36'hD_1000_0000;
    gpa = 36'h6_1000_0000;
    mem.host_map(ctx1.hroot, gpa, mem.alloc_host_page(), 0, 0, 1, 4'h0);
    mem.write_word(mem.guest_entry_address(ctx1, vpn, 3), mem.make_entry(gpa, 1, 0, 0, 0, 0, 0, 4'h0, 0));
    zoo.push_back(vpn);
    vpn = 36'hD_2000_0000;
    gpa = 36'hA_8000_0000;
    mem.write_word({ctx1.hroot, table_index(gpa, 3)}, mem.make_entry(36'h55, 1, 1, 1, 0, 0, 1, 4'h0, 1));
    mem.write_word(mem.guest_entry_address(ctx1, vpn, 3), mem.make_entry(gpa, 1, 0, 0, 0, 0, 0, 4'h0, 0));
    zoo.push_back(vpn);
    vpn = 36'hD_3000_0000;
    gpa = 36'h6_3000_0000;
    mem.host_map(ctx1.hroot, gpa, mem.alloc_host_page(), 0, 1, 1, 4'h0);
    mem.poison(mem.host_leaf_address(ctx1.hroot, gpa), 1);
    mem.write_word(mem.guest_entry_address(ctx1, vpn, 3), mem.make_entry(gpa, 1, 0, 0, 0, 0, 0, 4'h0, 0));
    zoo.push_back(vpn);

    // bus errors on guest entries at levels 2 and 0, and on a final host leaf
    vpn = base + 36'h10_0000;
    map_page(ctx1, vpn, 1, 1, 1, 1, 1);
    mem.poison(mem.guest_entry_address(ctx1, vpn, 2), 1);
    zoo.push_back(vpn);
    vpn = base + 36'h20;
    map_page(ctx1, vpn, 1, 1, 1, 1, 1);
    mem.poison(mem.guest_entry_address(ctx1, vpn, 0), 1);
    zoo.push_back(vpn);
    vpn = base + 36'h21;
    map_page(ctx1, vpn, 1, 1, 1, 1, 1);
    gpa = mem.read_word(mem.guest_entry_address(ctx1, vpn, 0)) >> 12;
    mem.poison(mem.host_leaf_address(ctx1.hroot, gpa), 1);
    zoo.push_back(vpn);

    // an invalid guest leaf that would also read an erroring final host leaf
    vpn = base + 36'h22;
    map_page(ctx1, vpn, 1, 1, 1, 1, 1);
    gpa = mem.read_word(mem.guest_entry_address(ctx1, vpn, 0)) >> 12;
    mem.poison(mem.host_leaf_address(ctx1.hroot, gpa), 1);
    mem.write_word(mem.guest_entry_address(ctx1, vpn, 0), mem.read_word(mem.guest_entry_address(ctx1, vpn, 0)) & ~64'h1);
    zoo.push_back(vpn);

    for (int pass = 0; pass < 2; pass++)
      foreach (zoo[i])
        for (int mode = 0; mode < 4; mode++)
          void'(send(page_op(zoo[i], mode[0], mode[1])));
    wait_idle();
  endtask

  task automatic test_walks();
    logic [35:0] guest_faults[$];
    logic [35:0] vpn;
    op_t op;

    set_context(ctx1);
    warm_region_e();
    l2_latency_min = 3;
    l2_latency_max = 40;
    l2_spurious_pct = 5;
    leaf_matrix();
    fault_zoo(guest_faults);

    // Eight concurrent guest faults, then ordinary traffic
    l2_latency_min = 30;
    l2_latency_max = 60;
    foreach (guest_faults[i])
      void'(send(page_op(guest_faults[i], 0, 1)));
    for (int i = 0; i < 16; i++)
      void'(send(page_op(REGION_B + 36'(i * 7 + 100), $urandom_range(0, 1))));
    wait_idle();
    op = make_op({REGION_A, 12'h0}, 4096, 64, 3);
    void'(send(op));
    foreach (guest_faults[i])
      void'(send(page_op(guest_faults[i], 1, 0)));
    void'(send(make_op({36'h2_0000_0000 + 36'd3, 12'h0}, 12288, 8, 3)));
    wait_idle();

    // A cold 64-page op holds every walk slot while hits go on
    l2_latency_min = 40;
    l2_latency_max = 80;
    l2_outstanding_peak = 0;
    void'(send(make_op({REGION_B + 36'd1100, 12'h0}, 4096, 64, 3)));
    void'(send(make_op({REGION_C + 36'd4000, 12'h0}, -16384, 64, 3, 1)));
    repeat (300) begin
      void'(send(hit_op($urandom_range(1, 8))));
      cycles($urandom_range(1, 3));
    end
    wait_idle();
    $display("walk slots in use at once: %0d of %0d", l2_outstanding_peak, SLOTS);

    // A load and a store share the walk of a page without write permission
    for (int i = 0; i < 6; i++) begin
      vpn = 36'h2_1000_0000 + 36'(i * 16);
      map_page(ctx1, vpn, 1, i % 3 == 2, i != 4, 1, i % 3 != 1);
      if (i == 5)
        map_page(ctx1, vpn, 1, 0, 0, 1, 1);
      void'(send(page_op(vpn, 0, i != 5)));
      void'(send(page_op(vpn, 1, 0)));
      void'(send(page_op(vpn, 0, 1)));
      void'(send(page_op(vpn, 1, 1)));
      wait_idle();
      void'(send(page_op(vpn, 0, 0)));
      void'(send(page_op(vpn, 1, 0)));
      wait_idle();
    end

    // Two ops miss on the same pages, joined and one after the other
    for (int i = 0; i < 4; i++) begin
      op = make_op({REGION_B + 36'd1200 + 36'(i * 40), 12'h0}, 4096, 16, 3);
      void'(send(op));
      if (i % 2 == 1)
        cycles(400);
      op.stride = -4096;
      op.vaddr[47:12] = op.vaddr[47:12] + 36'd15;
      void'(send(op));
    end
    wait_idle();

    // Mixed traffic over every region, reordered responses and stray ones
    l2_latency_min = 1;
    l2_latency_max = 30;
    l2_spurious_pct = 10;
    auto_traffic = 1;
    traffic_profile = 0;
    cycles(8000);
    auto_traffic = 0;
    wait_idle();
    $display("L2 reads %0d, %0d with errors, %0d stray responses", l2_reads, l2_reads_poisoned, spurious_sent);
    if (l2_reads_poisoned == 0 || spurious_sent == 0)
      fail("no error or stray response was exercised");
  endtask

  // =========================================================================
  // BACK-PRESSURE
  // =========================================================================

  // xlat_stall_parked_groups: multi-group hit ops back to back while the port is stalled.
  // The first beat is held at the port 5 cycles after acceptance and the next ones queue
  // behind it, so acceptance must stop within STALL_SETTLE cycles of the stall.
  localparam int STALL_SETTLE = 8;

  task automatic xlat_stall_parked_groups();
    longint stall_start;
    int ready_late;
    int accepted_late;

    set_context(ctx1);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 14; i++)
        void'(send(round % 2 == 0 ? hit_op(8) : make_op({REGION_E + 36'($urandom_range(0, 192)), 12'h0}, 4096, 16 + 16 * (i % 3), 3)));
      cycles(10 + round);
      repeat (300)
        xlat_plan.push_back(0);
      @(posedge clk);
      stall_start = cycle;
      ready_late = 0;
      accepted_late = 0;
      while (xlat_plan.size() > 0) begin
        @(posedge clk);
        if (cycle > stall_start + STALL_SETTLE && req_ready === 1'b1) begin
          ready_late++;
          if (presented)
            accepted_late++;
        end
      end
      wait_idle();
      if (ready_late != 0)
        fail($sformatf("xlat_stall_parked_groups: req_ready high in %0d cycles of a 300-cycle stall, %0d of them with an op presented",
                       ready_late, accepted_late));
    end
  endtask

  // parked_contexts_full: two ops of 16 groups are parked behind a stalled port, and a
  // third multi-group op may take GEN only after one of them has left it
  task automatic parked_contexts_full();
    longint serials[3];
    longint first_third;

    set_context(ctx1);
    for (int round = 0; round < 4; round++) begin
      repeat (40 + 20 * round)
        xlat_plan.push_back(0);
      serials[0] = send(make_op({REGION_E + 36'(64 * round), 12'h0}, 4096, 64, 3), 1);
      serials[1] = send(make_op({REGION_E + 36'(64 * round + 256), 12'h0}, 4096, 64, 3), 1);
      serials[2] = send(make_op({REGION_E + 36'(64 * round + 8), 12'h0}, 4096, 8, 3), 1);
      wait_idle();
      first_third = finished[serials[2]].first_seen;
      if (done_serial[serials[0]] > first_third && done_serial[serials[1]] > first_third)
        fail($sformatf("parked_contexts_full: the third op reached the port in cycle %0d, before either parked op had ended (%0d, %0d)",
                       first_third, done_serial[serials[0]], done_serial[serials[1]]));
      if (!finished[serials[2]].known_hit)
        fail("parked_contexts_full: the third op was not a known hit, so its latency went unchecked");
      foreach (serials[i])
        finished.delete(serials[i]);
    end
  endtask

  task automatic test_stalls();
    int lengths[$];
    int peak;

    set_context(ctx1);
    warm_region_e();
    xlat_stall_parked_groups();
    parked_contexts_full();

    // Random back-pressure on hits and misses
    xlat_ready_pct = 50;
    auto_traffic = 1;
    traffic_profile = 0;
    cycles(3000);
    traffic_profile = 1;
    xlat_ready_pct = 70;
    cycles(2000);
    auto_traffic = 0;
    wait_idle();
    xlat_ready_pct = 100;

    // One stall followed by a stream
    lengths = '{1, 1, 2, 3, 4, 6, 10, 40};
    foreach (lengths[i]) begin
      for (int n = 0; n < 120; n++) begin
        @(posedge clk);
        if (dispatch_queue.size() < 4)
          void'(send(hit_op($urandom_range(0, 1) ? 4 : 8)));
        if (n == 40)
          repeat (lengths[i])
            xlat_plan.push_back(0);
      end
      wait_idle();
    end

    // Stalls while a single-page stream runs
    for (int n = 0; n < 600; n++) begin
      @(posedge clk);
      if (dispatch_queue.size() < 4)
        void'(send(page_op(REGION_E + 36'($urandom_range(0, 255)))));
      if (n % 97 == 50)
        xlat_plan.push_back(0);
    end
    wait_idle();

    // A full table: ops wait on slow walks while dispatch presents more without credits
    greedy = 1;
    l2_latency_min = 150;
    l2_latency_max = 200;
    peak = 0;
    for (int n = 0; n < 24; n++)
      void'(send(page_op(REGION_B + 36'd1536 + 36'(n * 3))));
    for (int n = 0; n < 400; n++) begin
      @(posedge clk);
      if (outstanding.num() > peak)
        peak = outstanding.num();
    end
    greedy = 0;
    wait_idle();
    $display("table entries held while walks run: %0d of %0d", peak, ENTRIES);
    if (peak != ENTRIES)
      fail($sformatf("only %0d ops were taken while every earlier op waited on a walk", peak));

    // Long stalls under misses
    l2_latency_min = 5;
    l2_latency_max = 50;
    xlat_ready_pct = 20;
    greedy = 1;
    auto_traffic = 1;
    traffic_profile = 0;
    cycles(3000);
    auto_traffic = 0;
    greedy = 0;
    xlat_ready_pct = 100;
    wait_idle();
  endtask

  // =========================================================================
  // INVALIDATION
  // =========================================================================

  localparam logic [35:0] INV_BASE = 36'h3_0000_0000;

  typedef struct {
    context_t    ctx;
    logic [35:0] vpn;
    string       name;
  } probe_t;

  function automatic xlat_t current_xlat(context_t ctx, logic [35:0] vpn);
    return check_access(mem.walk(ctx, vpn), 0, 0);
  endfunction

  // Touches every probe in its own context and returns what each got
  task automatic touch_probes(probe_t probes[$], output xlat_t results[$]);
    longint serials[$];
    context_t ctx;
    results.delete();
    serials.delete();
    foreach (probes[i]) begin
      if (ctx_current != probes[i].ctx) begin
        wait_idle();
        set_context(probes[i].ctx);
      end
      serials.push_back(send(page_op(probes[i].vpn, 0, 0), 1));
    end
    wait_idle();
    foreach (serials[i]) begin
      if (finished.exists(serials[i])) begin
        results.push_back(finished[serials[i]].got[0]);
        finished.delete(serials[i]);
      end else
        results.push_back('0);
    end
  endtask

  task automatic invalidation_round(int round, logic [2:0] kind, int target, bit busy);
    logic [35:0] base;
    logic [35:0] offset;
    logic [35:0] large_page;
    logic [35:0] table_gpa;
    logic [35:0] old_table;
    logic [35:0] new_table;
    logic [63:0] word;
    probe_t probes[$];
    probe_t probe;
    xlat_t earlier[$];
    xlat_t later[$];
    inv_t inv;
    walk_t walk;
    bit removed;

    // Every probe of every round has a TLB set of its own, so nothing is evicted
    base = INV_BASE + (36'(round) << 12);
    offset = 36'(round * 8);
    large_page = base + 36'h800;

    // probes: 0 target, 1 same space, 2 and 3 global in both spaces, 4 other space,
    // 5 other VM, 6 and 7 splinters of a 2 MiB page, 8 page whose level-0 table moves
    probe.ctx = ctx1; probe.vpn = base + offset; probe.name = "target"; probes.push_back(probe);
    probe.ctx = ctx1; probe.vpn = base + offset + 36'd1; probe.name = "same space"; probes.push_back(probe);
    probe.ctx = ctx1; probe.vpn = base + offset + 36'd2; probe.name = "global"; probes.push_back(probe);
    probe.ctx = ctx2; probe.vpn = base + offset + 36'd2; probe.name = "global, other space"; probes.push_back(probe);
    probe.ctx = ctx2; probe.vpn = base + offset; probe.name = "other space"; probes.push_back(probe);
    probe.ctx = ctx3; probe.vpn = base + offset; probe.name = "other VM"; probes.push_back(probe);
    probe.ctx = ctx1; probe.vpn = large_page + offset + 36'd3; probe.name = "2 MiB splinter"; probes.push_back(probe);
    probe.ctx = ctx1; probe.vpn = large_page + offset + 36'd4; probe.name = "2 MiB splinter"; probes.push_back(probe);
    probe.ctx = ctx1; probe.vpn = base + 36'h200 + offset + 36'd5; probe.name = "moved table"; probes.push_back(probe);

    foreach (probes[i])
      if (i != 3 && i != 6 && i != 7)
        map_page(probes[i].ctx, probes[i].vpn, 1, 1, 1, 1, 1, i == 2);
    word = mem.read_word(mem.guest_entry_address(ctx1, probes[2].vpn, 0));
    mem.guest_map(ctx2, probes[2].vpn, word[47:12], 0, 1, 1, 1, 1, word[11:8]);
    mem.guest_map(ctx1, large_page, 36'hC0_0000 + (36'(round) << 9), 1, 1, 1, 1, 0, 4'h3);
    mem.host_map(ctx1.hroot, 36'hC0_0000 + (36'(round) << 9), alloc_hpa() & ~36'h1FF, 1, 1, 1, 4'h0);

    // warm, then change every probe's tables
    wait_idle();
    touch_probes(probes, earlier);
    foreach (probes[i])
      if (i == 2) begin
        remap_page(ctx1, probes[i].vpn, 1);
        word = mem.read_word(mem.guest_entry_address(ctx1, probes[i].vpn, 0));
        mem.guest_map(ctx2, probes[i].vpn, word[47:12], 0, 1, 1, 1, 1, word[11:8]);
      end else if (i == 6) begin
        mem.guest_map(ctx1, large_page, 36'hC1_0000 + (36'(round) << 9), 1, 1, 1, 1, 0, 4'h3);
        mem.host_map(ctx1.hroot, 36'hC1_0000 + (36'(round) << 9), alloc_hpa() & ~36'h1FF, 1, 1, 1, 4'h0);
      end else if (i == 8) begin
        table_gpa = mem.read_word(mem.guest_entry_address(ctx1, probes[i].vpn, 1)) >> 12;
        old_table = mem.host_lookup(ctx1.hroot, table_gpa);
        new_table = mem.alloc_host_page();
        for (int e = 0; e < 512; e++)
          if (mem.words.exists({old_table, 9'(e)}))
            mem.write_word({new_table, 9'(e)}, mem.words[{old_table, 9'(e)}]);
        mem.host_map(ctx1.hroot, table_gpa, new_table, 0, 1, 1, 4'h0);
        remap_page(ctx1, probes[i].vpn);
      end else if (i != 3 && i != 7)
        remap_page(probes[i].ctx, probes[i].vpn);
    tables_changed();

    // walks in flight on other pages when the invalidation transfers
    if (busy) begin
      set_context(ctx1);
      l2_latency_min = 60;
      l2_latency_max = 100;
      for (int i = 0; i < 6; i++) begin
        map_page(ctx1, base + 36'h500 + offset + 36'(i), 1, 1, 1, 1, 1);
        void'(send(page_op(base + 36'h500 + offset + 36'(i))));
      end
      void'(send(page_op(REGION_E + 36'($urandom_range(0, 255)))));
      cycles($urandom_range(5, 60));
    end

    inv.kind = kind;
    inv.vmid = (target == 5) ? ctx3.vmid : ctx1.vmid;
    inv.asid = (target == 4) ? ctx2.asid : ctx1.asid;
    inv.vpn = probes[target].vpn;
    invalidate(inv.kind, inv.vmid, inv.asid, inv.vpn);
    wait_idle();
    l2_latency_min = 2;
    l2_latency_max = 20;

    // Removed entries give the new tables, kept ones the old translation
    touch_probes(probes, later);
    foreach (probes[i]) begin
      walk = mem.walk(probes[i].ctx, probes[i].vpn);
      removed = inv_removes(inv, probes[i].ctx.vmid, probes[i].ctx.asid, walk.global_page, walk.size, probes[i].vpn);
      if (i == 8 && removed && !inv_sweeps_cache(inv, ctx1.vmid))
        continue;
      if (removed && later[i] !== current_xlat(probes[i].ctx, probes[i].vpn))
        fail($sformatf("kind %0d: %0s page %h kept a translation that the invalidation removes", kind,
                       probes[i].name, probes[i].vpn));
      if (!removed && later[i] !== earlier[i])
        fail($sformatf("kind %0d: %0s page %h lost a translation that the invalidation keeps (ppn %h, was %h)",
                       kind, probes[i].name, probes[i].vpn, later[i].ppn, earlier[i].ppn));
    end
  endtask

  // A walk in flight across an invalidation
  task automatic inv_during_walk();
    logic [35:0] slow;
    logic [35:0] resident_page;
    logic [44:0] leaf;
    xlat_t old_result;
    xlat_t new_result;
    longint serial;
    int seen_before;

    slow = INV_BASE + 36'h10_0000;
    resident_page = slow + 36'd5;
    map_page(ctx1, slow, 1, 1, 1, 1, 1);
    map_page(ctx1, resident_page, 1, 1, 1, 1, 1);
    set_context(ctx1);
    void'(send(page_op(resident_page)));
    wait_idle();
    leaf = mem.guest_entry_address(ctx1, slow, 0);
    old_result = current_xlat(ctx1, slow);

    // the walk reads the old guest leaf, then the table changes under it
    l2_latency_min = 80;
    l2_latency_max = 90;
    start_l2_log();
    void'(send(page_op(slow, 0, 0)));
    while (1) begin
      bit answered;
      @(posedge clk);
      answered = 0;
      foreach (l2_log[i])
        if (l2_log[i] == leaf)
          answered = 1;
      foreach (l2_slot[i])
        if (l2_slot[i].busy && l2_slot[i].address == leaf)
          answered = 0;
      if (answered)
        break;
    end
    l2_logging = 0;
    remap_page(ctx1, slow);
    remap_page(ctx1, resident_page);
    new_result = current_xlat(ctx1, slow);
    tables_changed();
    seen_before = erratum_seen;
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    wait_idle();
    l2_latency_min = 2;
    l2_latency_max = 20;
    cycles(50);

    // the next op on the page hits the stale fill in the A stepping
    start_l2_log();
    serial = send(page_op(slow, 0, 0), 1);
    wait_idle();
    l2_logging = 0;
    void'(send(page_op(resident_page, 0, 0)));
    wait_idle();
    if (stepping_b) begin
      if (finished[serial].got[0] !== new_result)
        fail("inv_during_walk_b: the op after the invalidation did not get the new translation");
      if (l2_log.size() == 0)
        fail("inv_during_walk_b: the op after the invalidation hit a fill of the walk in flight at the transfer");
    end else begin
      if (finished[serial].got[0] !== old_result || erratum_seen != seen_before + 1)
        fail($sformatf("inv_during_walk_a: expected exactly one stale fill of page %h after the invalidation, saw %0d",
                       slow, erratum_seen - seen_before));
    end

    // a second invalidation with no walk in flight removes it
    invalidate(3'd3, ctx1.vmid, 16'h0, slow);
    wait_idle();
    serial = send(page_op(slow, 0, 0), 1);
    wait_idle();
    if (finished[serial].got[0] !== new_result)
      fail("the stale translation survived a second invalidation");
    $display("inv_during_walk_%0s: %0d stale fill seen, the op after the invalidation made %0d L2 reads",
             stepping_b ? "b" : "a", erratum_seen - seen_before, l2_log.size());
  endtask

  // Cases that follow from the protocol model

  task automatic walk_reads_of(logic [44:0] address, output int count);
    count = 0;
    foreach (l2_log[i])
      if (l2_log[i] == address)
        count++;
  endtask

  task automatic protocol_cases();
    logic [35:0] base;
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] fresh;
    logic [35:0] others[3];
    logic [44:0] leaf;
    xlat_t old_first;
    xlat_t old_second;
    longint serial;
    bit hit;
    int reads;

    set_context(ctx1);
    base = INV_BASE + 36'h40_0000;

    // Two walks in flight at the transfer, one ending in the sweep and one after it
    first = base + 36'd1;
    second = base + 36'd2;
    fresh = base + 36'd3;
    map_page(ctx1, first, 1, 1, 1, 1, 1);
    map_page(ctx1, second, 1, 1, 1, 1, 1);
    map_page(ctx1, fresh, 1, 1, 1, 1, 1);
    old_first = current_xlat(ctx1, first);
    old_second = current_xlat(ctx1, second);
    // 8 reads of 40 cycles: the first walk ends in the sweep, the second after it
    l2_latency_min = 40;
    l2_latency_max = 40;
    void'(send(page_op(first, 0, 0)));
    cycles(150);
    void'(send(page_op(second, 0, 0)));
    cycles(20);
    remap_page(ctx1, first);
    remap_page(ctx1, second);
    tables_changed();
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    l2_latency_min = 2;
    l2_latency_max = 10;
    for (int i = 0; i < 2; i++) begin
      serial = send(page_op(i == 0 ? first : second, 0, 0), 1);
      wait_idle();
      if (stepping_b && finished[serial].got[0] !== current_xlat(ctx1, i == 0 ? first : second))
        fail("inv_during_walk_b: a walk in flight at the transfer filled the TLB in the B stepping");
      if (!stepping_b && finished[serial].got[0] !== (i == 0 ? old_first : old_second) &&
          finished[serial].got[0] !== current_xlat(ctx1, i == 0 ? first : second))
        fail("inv_during_walk: neither the old nor the new translation");
    end
    // the flag has cleared: a new walk fills again
    quiet_lookup(fresh, hit);
    quiet_lookup(fresh, hit);
    if (!hit)
      fail("inv_during_walk_b: fills stay blocked after every slot is free");

    // A walk that ends while the invalidation is in its window
    first = base + 36'd5;
    map_page(ctx1, first, 1, 1, 1, 1, 1);
    l2_latency_min = 12;
    l2_latency_max = 12;
    void'(send(page_op(first, 0, 0)));
    cycles(60);
    invalidate(3'd3, ctx1.vmid, 16'h0, base + 36'h100);
    wait_idle();
    l2_latency_min = 2;
    l2_latency_max = 10;
    quiet_lookup(first, hit);
    if (!stepping_b && !hit)
      fail("inv_fill_held: A stepping, the fill held through the sweep was not written after it");
    if (stepping_b && hit)
      fail("inv_fill_held: B stepping, the fill held through the sweep was written");

    // A miss after the sweep starts its own walk instead of joining the old one
    first = base + 36'd7;
    map_page(ctx1, first, 1, 1, 1, 1, 1);
    leaf = mem.guest_entry_address(ctx1, first, 0);
    l2_latency_min = 40;
    l2_latency_max = 40;
    start_l2_log();
    void'(send(page_op(first, 0, 0)));
    cycles(30);
    remap_page(ctx1, first);
    tables_changed();
    invalidate(3'd3, ctx1.vmid, 16'h0, first);
    serial = send(page_op(first, 0, 0), 1);
    wait_idle();
    l2_logging = 0;
    l2_latency_min = 2;
    l2_latency_max = 10;
    walk_reads_of(leaf, reads);
    if (reads < 2)
      fail($sformatf("inv_join_closed_walk: the guest leaf was read %0d times for two walks", reads));
    if (finished[serial].got[0] !== current_xlat(ctx1, first))
      fail("inv_join_closed_walk: the op after the invalidation got a translation from before it");

    // Two walks of one page around its fill; the TLB then holds it once
    for (int offset = 0; offset < 12; offset++) begin
      first = base + 36'h200 + (36'(offset) << 9);
      map_page(ctx1, first, 1, 1, 1, 1, 1);
      foreach (others[i]) begin
        others[i] = first + (36'(i + 1) << 12);
        map_page(ctx1, others[i], 1, 1, 1, 1, 1);
      end
      l2_latency_min = 3;
      l2_latency_max = 3;
      void'(send(page_op(first, 0, 0)));
      cycles(20 + offset * 2);
      void'(send(page_op(first, 1, 0)));
      wait_idle();
      foreach (others[i])
        quiet_lookup(others[i], hit);
      quiet_lookup(first, hit);
      foreach (others[i]) begin
        bit other_hit;
        quiet_lookup(others[i], other_hit);
        hit &= other_hit;
      end
      if (!hit)
        fail($sformatf("two_walks_one_page: a page walked twice took two ways (second op %0d cycles later)", 20 + offset * 2));
    end
    l2_latency_min = 2;
    l2_latency_max = 20;
  endtask

  task automatic test_invalidate();
    int round;
    int targets[$];
    set_context(ctx1);
    warm_region_e(256);
    l2_latency_min = 2;
    l2_latency_max = 20;

    // Every kind against idle and busy walkers
    round = 0;
    for (int kind = 0; kind < 8; kind++) begin
      targets.delete();
      case (kind)
        1: targets = '{0, 5};
        2: targets = '{0, 4};
        3, 4: targets = '{0, 2, 7};
        default: targets = '{0};
      endcase
      foreach (targets[t])
        for (int busy = 0; busy < 2; busy++) begin
          invalidation_round(round, 3'(kind), targets[t], busy);
          round++;
        end
    end

    inv_during_walk();
    protocol_cases();

    // Invalidations right behind hit ops, back to back and with traffic
    set_context(ctx1);
    for (int i = 0; i < 12; i++) begin
      void'(send(hit_op($urandom_range(1, 8))));
      if (i % 3 == 0)
        void'(send(hit_op(8)));
      invalidate(3'($urandom_range(2, 4)), ctx3.vmid, 16'h7, 36'h5, 0);
      if (i % 4 == 1)
        invalidate(3'd3, ctx3.vmid, 16'h7, 36'h6, 0);
      cycles($urandom_range(0, 3));
      void'(send(hit_op(4)));
      wait_idle();
    end
    auto_traffic = 1;
    traffic_profile = 0;
    l2_latency_max = 60;
    for (int i = 0; i < 12; i++) begin
      cycles($urandom_range(100, 600));
      invalidate(3'($urandom_range(0, 7)), $urandom_range(0, 1) ? ctx1.vmid : ctx3.vmid,
                 ctx1.asid, REGION_A + 36'($urandom_range(0, 255)));
    end
    auto_traffic = 0;
    wait_idle();
    $display("longest wait from an invalidation transfer to req_ready: %0d cycles", inv_sweep_worst);
  endtask

  // =========================================================================
  // CONTEXT
  // =========================================================================

  // ctx_change_first_cycles: ops on the link in the first two cycles of ctx_valid
  // while a walk runs. The context transfers only after the walk and its fill.
  task automatic ctx_change_first_cycles();
    logic [35:0] page;
    longint serials[3];
    int reads;
    int old_context;

    old_context = 0;
    for (int round = 0; round < 4; round++) begin
      page = REGION_E + 36'(400 + round);
      set_context(ctx1);
      invalidate(3'd0, 16'h0, 16'h0, 36'h0);
      wait_idle();
      warm_region_e(64);
      l2_latency_min = 40;
      l2_latency_max = 60;
      serials[0] = send(page_op(page, 0, 1), 1);
      cycles(30 + 7 * round);
      serials[1] = send(page_op(REGION_E + 36'(round), 0, 1), 1);
      serials[2] = send(page_op(REGION_E + 36'(round + 8), 1, 1), 1);
      ctx_with_op = 1;
      set_context(ctx3);
      wait_idle();
      l2_latency_min = 2;
      l2_latency_max = 12;
      for (int i = 1; i < 3; i++)
        if (finished[serials[i]].ctx == ctx1)
          old_context++;
      if (finished[serials[1]].ctx != ctx1)
        fail("ctx_change_first_cycles: the op on the link as ctx_valid rose was not taken in the old context");

      // the fill was written under the old context only
      walk_reads(page, reads);
      if (reads == 0)
        fail("ctx_change_first_cycles: the new context hit the old context's fill");
      set_context(ctx1);
      walk_reads(page, reads);
      if (reads != 0)
        fail("ctx_change_first_cycles: the walk in flight at the change was not filled before the transfer");
      foreach (serials[i])
        finished.delete(serials[i]);
    end
    $display("ctx_change_first_cycles: %0d of 8 ops on the link in the first two cycles taken in the old context",
             old_context);
  endtask

  task automatic test_context();
    int first_cycle;
    int after_transfer;
    context_t pick;

    // Ops in the reset context before any context transfer
    for (int i = 0; i < 8; i++)
      void'(send(page_op(REGION_E + 36'(i * 9))));
    void'(send(page_op(REGION_D)));
    wait_idle();

    // Context changes with work in flight
    l2_latency_min = 5;
    l2_latency_max = 60;
    auto_traffic = 1;
    traffic_profile = 0;
    for (int i = 0; i < 16; i++) begin
      cycles($urandom_range(50, 400));
      xlat_ready_pct = (i % 4 == 3) ? 40 : 100;
      pick = contexts[$urandom_range(0, 3)];
      set_context(pick);
    end
    auto_traffic = 0;
    xlat_ready_pct = 100;
    wait_idle();

    // An op on the request link in the first cycle of ctx_valid
    first_cycle = 0;
    after_transfer = 0;
    set_context(ctx1);
    warm_region_e(64);
    for (int i = 0; i < 24; i++) begin
      longint serial;
      serial = send(page_op(REGION_E + 36'($urandom_range(0, 63)), 0, 1), 1);
      if (i % 3 == 1)
        void'(send(hit_op(4)));
      ctx_with_op = 1;
      set_context((i % 2 == 0) ? ctx3 : ctx1);
      wait_idle();
      if (finished.exists(serial)) begin
        if (finished[serial].ctx == ctx_current)
          after_transfer++;
        else
          first_cycle++;
        finished.delete(serial);
      end
    end
    $display("ops on the link as ctx_valid rose: %0d taken in the old context, %0d in the new", first_cycle,
             after_transfer);

    // A context change and an invalidation pending together
    for (int i = 0; i < 8; i++) begin
      void'(send(hit_op(4)));
      invalidate(3'($urandom_range(0, 4)), ctx1.vmid, ctx1.asid, REGION_E + 36'($urandom_range(0, 63)), 0);
      ctx_queue.push_back((i % 2 == 0) ? ctx1 : ctx2);
      ctx_requested++;
      void'(send(page_op(REGION_D + 36'(i))));
      wait_idle();
    end

    // Context changes while the port is blocked and the walker is busy
    set_context(ctx2);
    xlat_plan.delete();
    repeat (200)
      xlat_plan.push_back(0);
    for (int i = 0; i < 10; i++)
      void'(send(random_op(0)));
    set_context(ctx3);
    for (int i = 0; i < 10; i++)
      void'(send(random_op(0)));
    set_context(ctx3);
    wait_idle();
    ctx_change_first_cycles();
  endtask

  // =========================================================================
  // REGISTERS
  // =========================================================================

  // Expected counter changes for ops sent one at a time on a quiet unit
  typedef struct {
    longint hits;
    longint misses;
    longint walks;
    longint faults;
  } counts_t;

  bit count_seen[logic [68:0]];

  task automatic counted_op(op_t op, bit fills, inout counts_t expected);
    walk_t walk;
    logic [68:0] key;
    longint serial;
    serial = send(op);
    if (op_malformed(op))
      expected.faults++;
    else
      for (int k = 0; k < op_pages(op); k++) begin
        walk = mem.walk(ctx_current, op_page(op, k));
        key = tlb_key(ctx_current.vmid, ctx_current.asid, walk.global_page, op_page(op, k));
        if (walk.fault == FAULT_NONE && count_seen.exists(key))
          expected.hits++;
        else begin
          expected.misses++;
          expected.walks++;
          if (walk.fault == FAULT_NONE && fills)
            count_seen[key] = 1;
        end
        if (check_access(walk, op.store, op.user).fault != FAULT_NONE)
          expected.faults++;
      end
    wait_serial(serial);
    cycles(30);
  endtask

  task automatic check_counts(logic [31:0] start[4], logic [31:0] now[4], counts_t expected, string label);
    longint delta[4];
    longint want[4];
    string names[4];
    names = '{"HITS", "MISSES", "WALKS", "FAULTS"};
    want = '{expected.hits, expected.misses, expected.walks, expected.faults};
    for (int i = 0; i < 4; i++) begin
      delta[i] = longint'(now[i] - start[i]);
      if (delta[i] != want[i])
        fail($sformatf("%0s: %0s rose by %0d, expected %0d", label, names[i], delta[i], want[i]));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] start[4];
    logic [31:0] now[4];
    counts_t expected;
    logic [11:0] bad[$];
    int waits;


    // ID, reset values, ignored address bits
    apb_expect(REG_ID, 32'h5654_0000 | 32'(LANES));
    apb_expect(12'h001, 32'h5654_0000 | 32'(LANES));
    apb_expect(12'h003, 32'h5654_0000 | 32'(LANES));
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_SNAP, 32'h0);
    apb_expect(REG_HITS, 32'h0);
    apb_expect(REG_MISSES, 32'h0);
    apb_expect(REG_WALKS, 32'h0);
    apb_expect(REG_FAULTS, 32'h0);

    // CTRL bits and byte strobes
    write_ctrl(32'hFFFF_FFFF);
    apb_expect(REG_CTRL, ctrl_mask());
    apb_write(REG_CTRL, 32'h0, 4'b1110);
    ctrl_settle();
    apb_expect(REG_CTRL, ctrl_mask());
    apb_write(12'h006, 32'hFFFF_FF01, 4'b0001);
    ctrl_settle();
    apb_expect(REG_CTRL, 32'h1);
    apb_expect(12'h007, 32'h1);
    write_ctrl(32'h0);

    // A CTRL write behind a busy one waits for it
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h2);
    apb_write(REG_CTRL, 32'h3);
    ctrl_settle();
    apb_expect(REG_CTRL, 32'h3);
    write_ctrl(32'h0);

    // Errors: read-only registers, holes, high addresses; nothing changes
    bad = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (bad[i]) begin
      apb_expect(bad[i], 32'h0, 1);
      apb_write(bad[i], 32'hFFFF_FFFF, 4'hF, 1);
    end
    bad = '{REG_ID, REG_STATUS, REG_HITS, REG_MISSES, REG_WALKS, REG_FAULTS};
    foreach (bad[i])
      apb_write(bad[i], 32'hFFFF_FFFF, 4'hF, 1);
    apb_expect(REG_ID, 32'h5654_0000 | 32'(LANES));
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_HITS, 32'h0);

    // Counters after quiet workloads
    set_context(ctx1);
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    count_seen.delete();
    write_ctrl(CTRL_COUNT_EN);
    snapshot(start);
    expected = '{0, 0, 0, 0};
    counted_op(make_op({REGION_E, 12'h0}, 4096, 8, 3), 1, expected);
    counted_op(make_op({REGION_E, 12'h0}, 4096, 8, 3), 1, expected);
    counted_op(make_op({REGION_E + 36'd4, 12'h0}, 4096, 8, 3, 1), 1, expected);
    counted_op(make_op({REGION_A, 12'h0}, 4096, 32, 3), 1, expected);
    counted_op(make_op({REGION_A, 12'h0}, 4096, 32, 3, 1, 1), 1, expected);
    counted_op(make_op({REGION_A + 36'd16, 12'h0}, 4096, 32, 3, 0, 0), 1, expected);
    counted_op(make_op({REGION_B + 36'd1020, 12'h0}, 4096, 16, 3), 1, expected);
    counted_op(make_op({REGION_B + 36'd1020, 12'h0}, 4096, 16, 3), 1, expected);
    counted_op(make_op({REGION_E, 12'h4}, 8, 4, 3), 1, expected);
    counted_op(make_op({REGION_E, 12'h0}, 8, 0, 3), 1, expected);
    counted_op(make_op({REGION_D, 12'h0}, 4096, 16, 3, 1, 1), 1, expected);
    counted_op(make_op({REGION_E + 36'd3, 12'h10}, 16, 64, 2), 1, expected);
    snapshot(now);
    check_counts(start, now, expected, "counting");
    $display("counted: %0d hits, %0d misses, %0d walks, %0d faults", expected.hits, expected.misses,
             expected.walks, expected.faults);

    // FILL_DIS: every lookup misses until it clears
    write_ctrl(CTRL_COUNT_EN | CTRL_FILL_DIS);
    fill_disable_maybe = 1;
    snapshot(start);
    expected = '{0, 0, 0, 0};
    counted_op(make_op({REGION_E + 36'd100, 12'h0}, 4096, 8, 3), 0, expected);
    counted_op(make_op({REGION_E + 36'd100, 12'h0}, 4096, 8, 3), 0, expected);
    counted_op(make_op({REGION_E, 12'h0}, 4096, 8, 3), 0, expected);
    snapshot(now);
    check_counts(start, now, expected, "FILL_DIS");
    write_ctrl(CTRL_COUNT_EN);
    snapshot(start);
    expected = '{0, 0, 0, 0};
    counted_op(make_op({REGION_E + 36'd100, 12'h0}, 4096, 8, 3), 1, expected);
    counted_op(make_op({REGION_E + 36'd100, 12'h0}, 4096, 8, 3), 1, expected);
    snapshot(now);
    check_counts(start, now, expected, "after FILL_DIS");
    fill_disable_maybe = 0;

    // COUNT_EN clear stops every counter
    write_ctrl(32'h0);
    snapshot(start);
    expected = '{0, 0, 0, 0};
    void'(send(make_op({REGION_A, 12'h0}, 4096, 40, 3)));
    void'(send(make_op({REGION_E + 36'd200, 12'h0}, 4096, 40, 3)));
    wait_idle();
    snapshot(now);
    check_counts(start, now, expected, "COUNT_EN clear");

    // Snapshots while traffic runs read a consistent set
    write_ctrl(CTRL_COUNT_EN);
    auto_traffic = 1;
    for (int i = 0; i < 6; i++) begin
      snapshot(now);
      if (now[2] > now[1] + 64)
        fail($sformatf("snapshot with %0d walks for %0d misses", now[2], now[1]));
    end
    auto_traffic = 0;
    wait_idle();

    // SNAP writes while a snapshot runs, and a write of SNAP with no strobes
    apb_write(REG_SNAP, 32'h0);
    apb_write(REG_SNAP, 32'h1);
    apb_write(REG_SNAP, 32'h0, 4'h0);
    snapshot(now);

    // B stepping: with PWC_MISS every walk reads all its table entries
    if (stepping_b) begin
      logic [35:0] vpn;
      write_ctrl(CTRL_PWC_MISS);
      for (int i = 0; i < 4; i++) begin
        vpn = REGION_A + 36'(100 + i * 37);
        invalidate(3'd3, ctx1.vmid, ctx1.asid, vpn);
        wait_idle();
        void'(mem.compute_walk(ctx1, vpn));
        waits = mem.reads.size();
        start_l2_log();
        void'(send(page_op(vpn)));
        wait_idle();
        l2_logging = 0;
        if (l2_log.size() != waits)
          fail($sformatf("PWC_MISS: %0d reads for a walk of %0d entries", l2_log.size(), waits));
      end
      write_ctrl(32'h0);
    end
  endtask

  // =========================================================================
  // RESETS
  // =========================================================================

  task automatic traffic_burst(int length);
    auto_traffic = 1;
    cycles(length);
    auto_traffic = 0;
  endtask

  // rst_n or presetn or both while CTRL crosses to the core, one offset a pclk cycle
  task automatic reset_during_ctrl(int which, int offset, logic [31:0] value);
    logic [31:0] readback;
    logic [31:0] start[4];
    logic [31:0] now[4];
    logic [31:0] expected_ctrl;
    longint pages;
    op_t op;

    if (value & CTRL_FILL_DIS)
      fill_disable_maybe = 1;
    apb_write(REG_CTRL, value);
    repeat (offset)
      @(posedge pclk);
    if (which != 1)
      start_core_reset(8);
    if (which != 0)
      start_apb_reset(4);
    wait_resets();
    expected_ctrl = (which == 0) ? (value & ctrl_mask()) : 32'h0;
    ctrl_model = expected_ctrl;
    if (which != 1)
      wait_open();
    repeat (14)
      @(posedge pclk);
    apb_expect(REG_CTRL, expected_ctrl);
    ctrl_settle();

    // the core acts on the same value
    snapshot(start);
    op = make_op({REGION_E + 36'($urandom_range(0, 100)), 12'h0}, 4096, 8, 3);
    void'(send(op));
    wait_idle();
    void'(send(op));
    wait_idle();
    snapshot(now);
    pages = longint'(now[0] - start[0]) + longint'(now[1] - start[1]);
    if (expected_ctrl[0] && pages != 16)
      fail($sformatf("reset %0d at offset %0d: %0d pages counted with COUNT_EN set in CTRL", which, offset, pages));
    if (!expected_ctrl[0] && pages != 0)
      fail($sformatf("reset %0d at offset %0d: %0d pages counted with COUNT_EN clear in CTRL", which, offset, pages));
    if (expected_ctrl[0] && expected_ctrl[1] && now[0] != start[0])
      fail($sformatf("reset %0d at offset %0d: hits with FILL_DIS set in CTRL", which, offset));
    if (expected_ctrl[0] && !expected_ctrl[1] && now[0] - start[0] != 8 && which == 0)
      fail($sformatf("reset %0d at offset %0d: %0d hits for a repeated op", which, offset, now[0] - start[0]));
  endtask

  // reset_during_walk: rst_n just after one walk's last answer, with another walk's read
  // outstanding. The reference drops both ops, and each page walks again afterwards.
  task automatic reset_during_walk();
    logic [35:0] pages[2];
    logic [44:0] last_read[2];
    int id;
    int reads;

    write_ctrl(32'h0);
    for (int round = 0; round < 4; round++) begin
      set_context(ctx1);
      l2_latency_min = 2;
      l2_latency_max = 6;
      pages[0] = fresh_pages(2);
      pages[1] = pages[0] + 36'd1;
      for (int i = 0; i < 2; i++)
        last_read[i] = final_leaf(ctx1, pages[i]);
      l2_held[last_read[1]] = 1;
      start_l2_log();
      void'(send(page_op(pages[1])));
      wait_read_outstanding(last_read[1], id);
      void'(send(page_op(pages[0])));
      wait_read_outstanding(last_read[0], id);
      while (l2_slot[id].busy)
        @(posedge clk);
      cycles(round);
      l2_logging = 0;
      pulse_core_reset(8);
      l2_held.delete();
      wait_open();
      set_context(ctx1);
      for (int i = 0; i < 2; i++) begin
        walk_reads(pages[i], reads);
        if (reads == 0)
          fail($sformatf("reset_during_walk: page %0d hit after rst_n", i));
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] earlier[4];
    logic [31:0] now[4];

    set_context(ctx1);
    l2_latency_min = 20;
    l2_latency_max = 120;
    traffic_profile = 0;

    // rst_n alone in mid-traffic, with reads outstanding and fills pending
    write_ctrl(CTRL_COUNT_EN);
    for (int i = 0; i < 6; i++) begin
      auto_traffic = 1;
      cycles($urandom_range(100, 900));
      snapshot(earlier);
      auto_traffic = 0;
      pulse_core_reset(8 + (i % 2) * $urandom_range(0, 30));
      wait_open();
      apb_expect(REG_CTRL, CTRL_COUNT_EN);
      apb_expect(REG_HITS, earlier[0]);
      apb_expect(REG_FAULTS, earlier[3]);
      void'(send(page_op(REGION_E + 36'd7)));
      set_context(ctx1);
      traffic_burst(300);
      wait_idle();
    end

    // An access in the first cycle after rst_n ends: op, context, invalidation
    for (int i = 0; i < 3; i++) begin
      start_core_reset(8);
      cycles(2);
      greedy = 1;
      case (i)
        0: void'(send(page_op(REGION_E)));
        1: begin
          ctx_queue.push_back(ctx1);
          ctx_requested++;
        end
        default: invalidate(3'd0, 16'h0, 16'h0, 36'h0, 0);
      endcase
      wait_resets();
      wait_open();
      wait_idle();
      greedy = 0;
      set_context(ctx1);
      void'(send(page_op(REGION_E + 36'd1)));
      wait_idle();
    end

    // A snapshot asked for during rst_n completes after it with zeros
    snapshot(earlier);
    start_core_reset(120);
    cycles(12);
    apb_write(REG_SNAP, 32'h1);
    wait_resets();
    wait_open();
    begin
      logic [31:0] status;
      repeat (20) begin
        apb_read(REG_STATUS, status);
        if (!status[1])
          break;
      end
      if (status[1])
        fail("a snapshot asked for during rst_n never completed");
    end
    apb_expect(REG_HITS, 32'h0);
    apb_expect(REG_MISSES, 32'h0);
    apb_expect(REG_WALKS, 32'h0);
    apb_expect(REG_FAULTS, 32'h0);
    set_context(ctx1);

    // presetn alone in mid-traffic, an APB read cut off by it, an access right after it
    write_ctrl(CTRL_COUNT_EN);
    snapshot(earlier);
    auto_traffic = 1;
    cycles(200);
    start_apb_reset(4 + $urandom_range(0, 3), 1);
    apb_expect(REG_ID, 32'h5654_0000 | 32'(LANES));
    wait_resets();
    apb_expect(REG_ID, 32'h5654_0000 | 32'(LANES));
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_HITS, 32'h0);
    apb_expect(REG_FAULTS, 32'h0);
    repeat (12)
      @(posedge pclk);
    auto_traffic = 0;
    wait_idle();
    snapshot(earlier);
    traffic_burst(400);
    wait_idle();
    snapshot(now);
    if (now != earlier)
      fail("counters moved after presetn returned CTRL to 0");

    // Both resets together at their minimum lengths, in mid-traffic
    for (int i = 0; i < 3; i++) begin
      write_ctrl(CTRL_COUNT_EN);
      auto_traffic = 1;
      cycles($urandom_range(50, 400));
      start_core_reset(8);
      start_apb_reset(4);
      wait_resets();
      auto_traffic = 0;
      wait_open();
      apb_expect(REG_CTRL, 32'h0);
      set_context(ctx1);
      traffic_burst(200);
      wait_idle();
    end

    // Each reset in each cycle of a CTRL transfer to the core
    l2_latency_min = 2;
    l2_latency_max = 10;
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 10; offset++) begin
        set_context(ctx1);
        reset_during_ctrl(which, offset, (offset % 2 == 0) ? CTRL_COUNT_EN : (CTRL_COUNT_EN | CTRL_FILL_DIS));
        if (!ctrl_model[1])
          fill_disable_maybe = 0;
      end
    fill_disable_maybe = 0;
    reset_during_walk();
  endtask

  // =========================================================================
  // REPLACEMENT
  // =========================================================================

  // TLB sets and walk cache sets as the specification orders their ways
  typedef struct {
    logic [68:0] key[4];
    bit          valid[4];
    logic [2:0]  tree;
  } way_set_t;

  way_set_t tlb_sets[int];
  way_set_t cache_sets[int];

  function automatic void touch_way(ref way_set_t set, input int way);
    if (way < 2) begin
      set.tree[0] = 1;
      set.tree[1] = (way == 0);
    end else begin
      set.tree[0] = 0;
      set.tree[2] = (way == 2);
    end
  endfunction

  // Returns whether the key hits, and fills it when it misses
  function automatic bit access_set(ref way_set_t set, input logic [68:0] key);
    int way;
    for (int w = 0; w < 4; w++)
      if (set.valid[w] && set.key[w] == key) begin
        touch_way(set, w);
        return 1;
      end
    way = -1;
    for (int w = 3; w >= 0; w--)
      if (!set.valid[w])
        way = w;
    if (way < 0)
      way = set.tree[0] ? (set.tree[2] ? 3 : 2) : (set.tree[1] ? 1 : 0);
    set.key[way] = key;
    set.valid[way] = 1;
    touch_way(set, way);
    return 0;
  endfunction

  function automatic way_set_t empty_set();
    way_set_t set;
    set.tree = '0;
    foreach (set.valid[w]) begin
      set.valid[w] = 0;
      set.key[w] = '0;
    end
    return set;
  endfunction

  // L2 reads of a quiet walk of vpn, with the walk cache model updated
  function automatic int expected_walk_reads(context_t ctx, logic [35:0] vpn);
    int count;
    int set;
    way_set_t way;
    void'(mem.compute_walk(ctx, vpn));
    count = mem.reads.size();
    foreach (mem.table_gpas[i]) begin
      set = int'(mem.table_gpas[i][5:0]);
      if (!cache_sets.exists(set))
        cache_sets[set] = empty_set();
      way = cache_sets[set];
      if (access_set(way, 69'({ctx.vmid, mem.table_gpas[i]})))
        count -= mem.table_reads[i];
      cache_sets[set] = way;
    end
    return count;
  endfunction

  // A single page op on a quiet unit; true when it made no L2 read
  task automatic quiet_lookup(logic [35:0] vpn, output bit hit);
    start_l2_log();
    void'(send(page_op(vpn, 0, 0)));
    wait_idle();
    l2_logging = 0;
    hit = l2_log.size() == 0;
  endtask

  // Every TLB set at once: six families of 512 contiguous pages, one family a step.
  // A page missed when the host leaf of its guest-physical page was read.
  task automatic all_tlb_sets();
    localparam logic [35:0] FAMILIES = 36'h6_0000_0000;
    logic [44:0] leaf[6][512];
    bit read[logic [44:0]];
    way_set_t model;
    bit predicted;
    bit missed;
    int family;
    int wrong;

    set_context(ctx1);
    for (int k = 0; k < 6; k++)
      for (int j = 0; j < 512; j++) begin
        logic [35:0] vpn;
        vpn = FAMILIES + (36'(k) << 9) + 36'(j);
        map_page(ctx1, vpn, 1, 1, 1, 1, 1);
        leaf[k][j] = mem.host_leaf_address(ctx1.hroot, mem.read_word(mem.guest_entry_address(ctx1, vpn, 0)) >> 12);
      end
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    model = empty_set();
    wrong = 0;
    for (int step = 0; step < 24; step++) begin
      family = (step < 4) ? step : $urandom_range(0, 5);
      predicted = access_set(model, 69'(family));
      start_l2_log();
      for (int chunk = 0; chunk < 8; chunk++)
        void'(send(make_op({FAMILIES + (36'(family) << 9) + 36'(chunk * 64), 12'h0}, 4096, 64, 3)));
      wait_idle();
      l2_logging = 0;
      read.delete();
      foreach (l2_log[i])
        read[l2_log[i]] = 1;
      for (int j = 0; j < 512; j++) begin
        missed = read.exists(leaf[family][j]);
        if (missed == predicted && wrong < 8) begin
          wrong++;
          fail($sformatf("replacement: bank %0d set %0d, step %0d, family %0d %0s, expected a %0s", j % 4, j / 4, step,
                         family, missed ? "missed" : "hit", predicted ? "hit" : "miss"));
        end
      end
    end
  endtask

  // Every walk cache set: six level-0 tables in each set, one table a set each step.
  // A table missed the cache when the host leaf of its guest-physical page was read.
  // Walks start 60 cycles apart at a fixed L2 latency, because the walker holds one
  // cache fill at a time and drops a second that ends while it waits.
  task automatic all_cache_sets();
    localparam logic [35:0] PAGES = 36'h6_4000_0000;
    logic [35:0] upper_page;
    logic [35:0] table_gpa;
    logic [35:0] vpn;
    logic [44:0] leaf[64][6];
    bit skip[64];
    bit read[logic [44:0]];
    way_set_t model;
    bit predicted;
    bit missed;
    int table_index;
    int wrong;

    set_context(ctx1);
    upper_page = PAGES + (36'd511 << 9);
    map_page(ctx1, upper_page, 1, 1, 1, 1, 1);
    void'(mem.compute_walk(ctx1, upper_page));
    foreach (skip[set])
      skip[set] = 0;
    foreach (mem.table_gpas[i])
      skip[int'(mem.table_gpas[i][5:0])] = 1;
    for (int set = 0; set < 64; set++)
      for (int k = 0; k < 6; k++) begin
        vpn = PAGES + (36'(k * 64 + set) << 9);
        table_gpa = 36'h7_C000_0000 + 36'(k * 64 + set);
        mem.host_map(ctx1.hroot, table_gpa, mem.alloc_host_page(), 0, 1, 1, 4'h0);
        mem.write_word(mem.guest_entry_address(ctx1, vpn, 1), mem.make_entry(table_gpa, 1, 0, 0, 0, 0, 0, 4'h0, 0));
        map_page(ctx1, vpn, 1, 1, 1, 1, 1);
        leaf[set][k] = mem.host_leaf_address(ctx1.hroot, table_gpa);
      end
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    l2_latency_min = 4;
    l2_latency_max = 4;
    model = empty_set();
    wrong = 0;
    for (int step = 0; step < 18; step++) begin
      table_index = (step < 4) ? step : $urandom_range(0, 5);
      predicted = access_set(model, 69'(table_index));
      invalidate(3'd2, ctx1.vmid, ctx1.asid, 36'h0);
      wait_idle();
      start_l2_log();
      for (int set = 0; set < 64; set++)
        if (!skip[set]) begin
          void'(send(page_op(PAGES + (36'(table_index * 64 + set) << 9))));
          cycles(60);
        end
      wait_idle();
      l2_logging = 0;
      read.delete();
      foreach (l2_log[i])
        read[l2_log[i]] = 1;
      for (int set = 0; set < 64; set++) begin
        missed = read.exists(leaf[set][table_index]);
        if (!skip[set] && missed == predicted && wrong < 8) begin
          wrong++;
          fail($sformatf("walk cache replacement: set %0d, step %0d, table %0d %0s, expected a %0s", set, step,
                         table_index, missed ? "missed" : "hit", predicted ? "hit" : "miss"));
        end
      end
    end
  endtask

  // A global fill of a page that another address space of the VM holds as a
  // private entry takes that entry's way, so the page is held once and hits
  // from the second address space afterwards. The private entry sits in way 0.
  task automatic global_fill_same_way();
    logic [35:0] vpn;
    bit hit;

    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    for (int bank = 0; bank < 4; bank++) begin
      vpn = 36'h4_8000_0000 + (36'(bank) << 2) + 36'(bank);
      map_page(ctx1, vpn, 1, 1, 1, 1, 1, 0);
      map_page(ctx2, vpn, 1, 1, 1, 1, 1, 1);
      set_context(ctx1);
      quiet_lookup(vpn, hit);
      set_context(ctx2);
      quiet_lookup(vpn, hit);
      quiet_lookup(vpn, hit);
      if (!hit)
        fail($sformatf("replacement: bank %0d, a global fill did not take the way of the private entry of its page", bank));
    end
    set_context(ctx1);
  endtask

  // A missed page starts its walk as soon as in any other table entry. Entries 0
  // to t+1 hold walks, so the pick pointer has passed entry t when it frees and a
  // 33-page op whose only miss is page 32 takes it.
  task automatic marked_page_every_entry();
    logic [35:0] base;
    logic [44:0] last_read[$];
    longint serials[$];
    longint serial;
    op_t op;
    int quiet;
    int start;
    int id;

    set_context(ctx1);
    for (int t = 0; t < 7; t++)
      invalidate(3'd3, ctx1.vmid, 16'h0, REGION_E + 36'(33 * t + 32));
    wait_idle();
    for (int t = 0; t < 7; t++) begin
      op = make_op({REGION_E + 36'(33 * t), 12'h0}, 4096, 33, 3);
      last_read.delete();
      serials.delete();
      if (t > 0) begin
        base = fresh_pages(t + 2);
        for (int k = 0; k < t + 2; k++) begin
          last_read.push_back(final_leaf(ctx1, base + 36'(k)));
          l2_held[last_read[k]] = 1;
          serials.push_back(send(page_op(base + 36'(k), 0, 0)));
          wait_read_outstanding(last_read[k], id);
        end
        l2_held.delete(last_read[t]);
        wait_serial(serials[t]);
      end
      start_l2_log();
      serial = send(op, 1);
      wait_serial(serial);
      l2_logging = 0;
      start = -1;
      foreach (l2_log_cycle[i])
        if (start < 0 && l2_log_cycle[i] >= finished[serial].accepted)
          start = int'(l2_log_cycle[i] - finished[serial].accepted);
      if (start < 0)
        fail($sformatf("the 33-page op in table entry %0d made no L2 read after its acceptance", t));
      else if (t == 0)
        quiet = start;
      else if (start != quiet)
        fail($sformatf("a page 32 marked in table entry %0d started its walk %0d cycles after acceptance, %0d in entry 0",
                       t, start, quiet));
      l2_held.delete();
      wait_idle();
      finished.delete(serial);
    end
  endtask

  task automatic test_replacement();
    int table_set;
    way_set_t tlb_set;
    logic [35:0] pages[$];
    logic [35:0] vpn;
    logic [68:0] key;
    bit hit;
    bit predicted;
    int pick;
    int misses;

    set_context(ctx1);
    l2_latency_min = 2;
    l2_latency_max = 10;
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();

    // Six pages of one TLB set in each bank, in random order, with single invalidations
    tlb_sets.delete();
    misses = 0;
    for (int bank = 0; bank < 4; bank++) begin
      pages.delete();
      for (int k = 0; k < 6; k++) begin
        pages.push_back(36'h4_0000_0014 + 36'(bank) + (36'(k) << 9));
        map_page(ctx1, pages[k], 1, 1, 1, 1, 1);
      end
      tlb_sets[bank] = empty_set();
      for (int step = 0; step < 40; step++) begin
        pick = (step < 4) ? step : $urandom_range(0, 5);
        key = tlb_key(ctx1.vmid, ctx1.asid, 0, pages[pick]);
        if (step >= 4 && $urandom_range(0, 9) == 0) begin
          invalidate(3'd3, ctx1.vmid, 16'h0, pages[pick]);
          wait_idle();
          for (int w = 0; w < 4; w++)
            if (tlb_sets[bank].valid[w] && tlb_sets[bank].key[w] == key)
              tlb_sets[bank].valid[w] = 0;
        end
        tlb_set = tlb_sets[bank];
        predicted = access_set(tlb_set, key);
        tlb_sets[bank] = tlb_set;
        quiet_lookup(pages[pick], hit);
        misses += !hit;
        if (hit != predicted)
          fail($sformatf("replacement: bank %0d step %0d, page %0d %0s, expected a %0s", bank, step, pick,
                         hit ? "hit" : "missed", predicted ? "hit" : "miss"));
      end
    end
    $display("replacement: %0d TLB misses in 160 lookups", misses);

    // Six level-0 tables in one walk cache set, walked in random order
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    cache_sets.delete();
    map_page(ctx1, 36'h4_4000_0000, 1, 1, 1, 1, 1);
    table_set = 0;
    void'(mem.compute_walk(ctx1, 36'h4_4000_0000));
    for (int s = 0; s < 64; s++) begin
      bit used = 0;
      foreach (mem.table_gpas[i])
        if (int'(mem.table_gpas[i][5:0]) == s)
          used = 1;
      if (!used) begin
        table_set = s;
        break;
      end
    end
    pages.delete();
    for (int k = 0; k < 6; k++) begin
      logic [35:0] table_gpa;
      vpn = 36'h4_4000_0000 + (36'(k + 1) << 9);
      table_gpa = 36'h7_8000_0000 + (36'(k) << 6) + 36'(table_set);
      mem.host_map(ctx1.hroot, table_gpa, mem.alloc_host_page(), 0, 1, 1, 4'h0);
      mem.write_word(mem.guest_entry_address(ctx1, vpn, 1), mem.make_entry(table_gpa, 1, 0, 0, 0, 0, 0, 4'h0, 0));
      map_page(ctx1, vpn, 1, 1, 1, 1, 1);
      pages.push_back(vpn);
    end
    misses = 0;
    for (int step = 0; step < 40; step++) begin
      int expected;
      pick = (step < 6) ? step : $urandom_range(0, 5);
      expected = expected_walk_reads(ctx1, pages[pick]);
      quiet_lookup(pages[pick], hit);
      if (l2_log.size() != expected)
        fail($sformatf("walk cache replacement: step %0d, page %0d made %0d reads, expected %0d", step, pick,
                       l2_log.size(), expected));
      misses += l2_log.size();
      invalidate(3'd3, ctx1.vmid, 16'h0, pages[pick]);
      wait_idle();
    end
    $display("walk cache replacement: %0d reads in 40 walks", misses);

    // One missed page at each place of a 64-page op
    set_context(ctx1);
    void'(send(make_op({REGION_E, 12'h0}, 4096, 64, 3)));
    wait_idle();
    for (int k = 0; k < 64; k += (k < 4 || k > 59 || (k >= 30 && k <= 34)) ? 1 : 7) begin
      invalidate(3'd3, ctx1.vmid, 16'h0, REGION_E + 36'(k));
      wait_idle();
      start_l2_log();
      void'(send(make_op({REGION_E, 12'h0}, 4096, 64, 3, k % 2, 1)));
      wait_idle();
      l2_logging = 0;
      if (l2_log.size() == 0)
        fail($sformatf("page %0d of a 64-page op was invalidated but not walked", k));
    end

    // Global and private pages walked together, then looked up from the other address space
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    set_context(ctx1);
    for (int p = 0; p < 16; p++) begin
      void'(send(page_op(REGION_D + 36'(p), 0, 0)));
      void'(send(page_op(REGION_A + 36'(p * 5), 0, 0)));
    end
    wait_idle();
    set_context(ctx2);
    for (int p = 0; p < 16; p++) begin
      quiet_lookup(REGION_D + 36'(p), hit);
      if (!hit)
        fail($sformatf("global page %h missed in the second address space", REGION_D + 36'(p)));
    end
    for (int p = 0; p < 16; p++)
      void'(send(page_op(REGION_A + 36'(p * 5), 0, 0)));
    wait_idle();

    // Sixteen ops held at once by slow walks, fifteen with page 32 as their only miss,
    // so that the missed-page mask of every table entry is used
    set_context(ctx1);
    for (int base = 0; base < 512; base += 64)
      void'(send(make_op({REGION_E + 36'(base), 12'h0}, 4096, 64, 3)));
    wait_idle();
    l2_latency_min = 150;
    l2_latency_max = 200;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 15; i++)
        invalidate(3'd3, ctx1.vmid, 16'h0, REGION_E + 36'(33 * i + 32));
      wait_idle();
      if (round == 0)
        void'(send(page_op(REGION_B + 36'd600)));
      for (int i = 0; i < 15; i++)
        void'(send(make_op({REGION_E + 36'(33 * i), 12'h0}, 4096, 33, 3)));
      if (round == 1)
        void'(send(page_op(REGION_B + 36'd601)));
      wait_idle(20000);
    end
    l2_latency_min = 2;
    l2_latency_max = 10;
    marked_page_every_entry();
    global_fill_same_way();

    all_tlb_sets();
    all_cache_sets();

    // Walk cache sets filled past their ways, then walked again from it
    set_context(ctx1);
    for (int k = 0; k < 300; k++)
      map_page(ctx1, 36'h5_0000_0000 + (36'(k) << 9) + 36'(k % 7), 1, 1, 1, 1, 1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 300; k++)
        void'(send(page_op(36'h5_0000_0000 + (36'(k) << 9) + 36'(k % 7), 0, 1)));
      wait_idle();
      invalidate(3'd2, ctx1.vmid, ctx1.asid, 36'h0);
      wait_idle();
    end
    for (int k = 299; k >= 0; k -= 3)
      void'(send(page_op(36'h5_0000_0000 + (36'(k) << 9) + 36'(k % 7), 1, 1)));
    wait_idle();
  endtask

  // =========================================================================
  // REVIEW CASES
  // =========================================================================

  task automatic start_l2_log();
    l2_log.delete();
    l2_log_cycle.delete();
    l2_log_id.delete();
    l2_log_answered.delete();
    l2_logging = 1;
  endtask

  function automatic void follow_invalidation(op_t op, longint serial);
    queued_op_t queued;
    queued.op = op;
    queued.barrier = ctx_requested;
    queued.serial = serial;
    queued.keep = 1;
    after_inv.push_back(queued);
  endfunction

  // An op presented in the cycle after an invalidation transfer waits for the sweep
  task automatic op_behind_invalidation();
    logic [35:0] page;
    xlat_t expected;
    longint serial;
    longint transfer;
    int earliest;

    set_context(ctx1);
    earliest = 1000;
    for (int kind = 0; kind < 8; kind++)
      for (int bank = 0; bank < 4; bank += 3) begin
        page = INV_BASE + 36'h20_0000 + 36'(kind * 16 + bank);
        map_page(ctx1, page, 1, 1, 1, 1, 1);
        void'(send(page_op(page)));
        wait_idle();
        remap_page(ctx1, page);
        tables_changed();
        expected = current_xlat(ctx1, page);
        serial = next_serial++;
        follow_invalidation(page_op(page), serial);
        invalidate(3'(kind), ctx1.vmid, ctx1.asid, page);
        transfer = inv_transfer_cycle;
        wait_serial(serial);
        wait_idle();
        if (!finished.exists(serial)) begin
          fail($sformatf("S1: op on page %h behind kind %0d never finished", page, kind));
          continue;
        end
        if (finished[serial].accepted <= transfer || finished[serial].accepted < inv_sweep_end)
          fail($sformatf("S1: op on page %h accepted in cycle %0d, invalidation of kind %0d in cycle %0d, req_ready back in cycle %0d",
                         page, finished[serial].accepted, kind, transfer, inv_sweep_end));
        if (finished[serial].got[0] !== expected)
          fail($sformatf("S1: op on page %h behind kind %0d got ppn %h, the new tables give %h", page, kind,
                         finished[serial].got[0].ppn, expected.ppn));
        if (finished[serial].accepted - transfer < earliest)
          earliest = int'(finished[serial].accepted - transfer);
      end
    $display("S1: ops presented after 16 invalidations were accepted %0d or more cycles after the transfer", earliest);
  endtask

  // A miss accepted just before an invalidation walks only after the sweep, through the new tables
  task automatic miss_before_invalidation();
    logic [35:0] page;
    logic [35:0] neighbour;
    logic [35:0] table_gpa;
    logic [35:0] old_table;
    logic [35:0] new_table;
    xlat_t expected;
    longint serial;
    int early;
    int first_read;

    set_context(ctx1);
    first_read = 1000;
    for (int round = 0; round < 6; round++) begin
      page = INV_BASE + 36'h30_0000 + (36'(round) << 9);
      neighbour = page + 36'd1;
      map_page(ctx1, page, 1, 1, 1, 1, 1);
      map_page(ctx1, neighbour, 1, 1, 1, 1, 1);

      // the walk cache learns where the level-0 table lies
      void'(send(page_op(neighbour)));
      wait_idle();

      // the table moves to another host page and the page is remapped in it
      table_gpa = mem.read_word(mem.guest_entry_address(ctx1, page, 1)) >> 12;
      old_table = mem.host_lookup(ctx1.hroot, table_gpa);
      new_table = mem.alloc_host_page();
      for (int e = 0; e < 512; e++)
        if (mem.words.exists({old_table, 9'(e)}))
          mem.write_word({new_table, 9'(e)}, mem.words[{old_table, 9'(e)}]);
      mem.host_map(ctx1.hroot, table_gpa, new_table, 0, 1, 1, 4'h0);
      remap_page(ctx1, page);
      tables_changed();
      expected = current_xlat(ctx1, page);

      if (round % 2 == 1)
        for (int i = 0; i < 3; i++)
          void'(send(hit_op(4)));
      serial = send(page_op(page), 1);
      inv_after_accept.kind = (round % 3 == 2) ? 3'd0 : 3'd1;
      inv_after_accept.vmid = ctx1.vmid;
      inv_after_accept.asid = ctx1.asid;
      inv_after_accept.vpn = page;
      inv_after_serial = serial;
      start_l2_log();
      wait_link("invalidation", inv_transferred + 1, 1);
      wait_serial(serial);
      wait_idle();
      l2_logging = 0;

      early = 0;
      foreach (l2_log_cycle[i])
        if (l2_log_cycle[i] >= inv_transfer_cycle && (inv_sweep_end < 0 || l2_log_cycle[i] < inv_sweep_end))
          early++;
      foreach (l2_log_cycle[i])
        if (l2_log_cycle[i] >= inv_sweep_end && l2_log_cycle[i] - inv_sweep_end < first_read)
          first_read = int'(l2_log_cycle[i] - inv_sweep_end);
      if (early > 0)
        fail($sformatf("S2: %0d L2 reads between the invalidation transfer (cycle %0d) and req_ready (cycle %0d)",
                       early, inv_transfer_cycle, inv_sweep_end));
      if (finished[serial].accepted >= inv_transfer_cycle)
        fail("S2: the op was meant to be accepted before the invalidation");
      if (finished[serial].got[0] !== expected)
        fail($sformatf("S2: page %h got ppn %h after the table moved, the new tables give %h", page,
                       finished[serial].got[0].ppn, expected.ppn));
    end
    $display("S2: walks of ops taken before 6 invalidations read L2 from %0d cycles after req_ready rose", first_read);
  endtask

  // Faulting walks finish while single-page hits arrive every cycle
  task automatic faults_under_hits();
    int kinds[$];
    int index;
    int worst;
    int delay;
    longint serial;

    set_context(ctx1);
    warm_region_e(256);
    l2_latency_min = 10;
    l2_latency_max = 40;
    kinds = '{3, 4, 8, 9, 0, 3, 4, 8};
    worst = 0;
    foreach (kinds[n]) begin
      index = -1;
      for (int i = n * 17; i < REGION_A_PAGES + n * 17; i++)
        if (region_a_kind[1][i % REGION_A_PAGES] == kinds[n]) begin
          index = i % REGION_A_PAGES;
          break;
        end
      if (index < 0)
        continue;
      invalidate(3'd3, ctx1.vmid, 16'h0, REGION_A + 36'(index));
      serial = -1;
      for (int t = 0; t < 400; t++) begin
        @(posedge clk);
        while (dispatch_queue.size() < 2)
          void'(send(page_op(REGION_E + 36'($urandom_range(0, 255)))));
        if (t == 20)
          serial = send(page_op(REGION_A + 36'(index)), 1);
      end
      wait_serial(serial);
      wait_idle();
      delay = int'(finished[serial].first_seen - l2_last_response);
      if (delay > worst)
        worst = delay;
      if (delay > 64)
        fail($sformatf("S3: page %h (kind %0d) translated %0d cycles after its last L2 response under a hit stream",
                       REGION_A + 36'(index), kinds[n], delay));
    end

    // 64-page ops whose only miss is one high page
    for (int n = 0; n < 6; n++) begin
      int missed;
      missed = (n < 3) ? 32 : 33 + 10 * (n - 3);
      invalidate(3'd3, ctx1.vmid, 16'h0, REGION_E + 36'(64 + missed));
      serial = -1;
      for (int t = 0; t < 300; t++) begin
        @(posedge clk);
        while (dispatch_queue.size() < 2)
          void'(send(page_op(REGION_E + 36'($urandom_range(128, 255)))));
        if (t == 20)
          serial = send(make_op({REGION_E + 36'd64, 12'h0}, 4096, 64, 3), 1);
      end
      wait_serial(serial);
      wait_idle();
      delay = int'(done_serial[serial] - l2_last_response);
      if (delay > worst)
        worst = delay;
      if (delay > 64)
        fail($sformatf("S3: a 64-page op missing only page %0d finished %0d cycles after its last L2 response",
                       missed, delay));
    end

    // The same ops ahead of a context change and an invalidation, with a slow L2
    l2_latency_min = 60;
    l2_latency_max = 120;
    for (int n = 0; n < 4; n++) begin
      invalidate(3'd3, ctx1.vmid, 16'h0, REGION_E + 36'(96));
      serial = send(make_op({REGION_E + 36'd64, 12'h0}, 4096, 64, 3), 1);
      cycles(12);
      if (n % 2 == 0)
        set_context(ctx1);
      else
        invalidate(3'd2, ctx3.vmid, ctx3.asid, 36'h0);
      wait_serial(serial);
      wait_idle();
    end
    l2_latency_min = 2;
    l2_latency_max = 12;
    $display("S3: walk results reached the port at most %0d cycles after their last L2 response", worst);
  endtask

  // Contiguous 8-page hit ops reach four pages a cycle
  task automatic eight_page_stream();
    longint start_cycle;
    longint start_pages;
    int rate;
    op_t op;

    set_context(ctx1);
    warm_region_e(256);
    for (int form = 0; form < 2; form++) begin
      start_cycle = -1;
      for (int issued = 0; start_cycle < 0 || cycle < start_cycle + 2000; ) begin
        @(posedge clk);
        if (start_cycle < 0 && issued >= 40) begin
          start_cycle = cycle;
          start_pages = pages_translated;
        end
        while (dispatch_queue.size() < 16) begin
          op = hit_op(8);
          if (form == 1) begin
            op.stride = 512;
            op.count = 64;
          end
          void'(send(op));
          issued++;
        end
      end
      rate = int'((pages_translated - start_pages) * 1000 / 2000);
      dispatch_queue.delete();
      wait_idle();
      $display("S4: 8-page hit ops with stride %0d: %0d pages per 1000 cycles", form ? 512 : 4096, rate);
      if (rate < 3800)
        fail($sformatf("S4: 8-page hit ops reached %0d pages per 1000 cycles, below 3800", rate));
    end
  endtask

  // CTRL over APB and the core agree after each reset alone
  task automatic two_pages(output int reads);
    op_t op;
    op = make_op({REGION_E + 36'd300, 12'h0}, 4096, 8, 3);
    start_l2_log();
    void'(send(op));
    wait_idle();
    start_l2_log();
    void'(send(op));
    wait_idle();
    l2_logging = 0;
    reads = l2_log.size();
  endtask

  task automatic reset_agreement();
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] earlier[4];
    logic [31:0] later[4];
    int reads;

    set_context(ctx1);
    for (int round = 0; round < 8; round++) begin
      value = (round % 4 == 0) ? 32'h0 : (round % 4 == 1) ? CTRL_COUNT_EN :
              (round % 4 == 2) ? CTRL_FILL_DIS : (CTRL_COUNT_EN | CTRL_FILL_DIS);
      write_ctrl(value);
      ctrl_settle();
      if (value & CTRL_FILL_DIS)
        fill_disable_maybe = 1;

      if (round < 4) begin
        // rst_n alone: the core acts on CTRL from the first op it takes
        pulse_core_reset(8);
        wait_open();
        two_pages(reads);
        snapshot(later);
        apb_read(REG_CTRL, readback);
        if (readback !== value)
          fail($sformatf("S5: CTRL reads %08h after rst_n alone, %08h was written", readback, value));
        if (readback[0] && (later[0] + later[1] != 16 || later[0] != (readback[1] ? 0 : 8)))
          fail($sformatf("S5: CTRL %08h after rst_n: %0d hits and %0d misses counted for two 8-page ops",
                         readback, later[0], later[1]));
        if (!readback[0] && (later[0] != 0 || later[1] != 0))
          fail($sformatf("S5: CTRL %08h after rst_n: counters moved", readback));
        if (reads == 0 && readback[1] || reads != 0 && !readback[1])
          fail($sformatf("S5: CTRL %08h after rst_n: the repeated op made %0d L2 reads", readback, reads));
      end else begin
        // presetn alone: the core is back at CTRL = 0 within 12 pclk cycles
        snapshot(earlier);
        pulse_apb_reset(4);
        repeat (12)
          @(posedge pclk);
        two_pages(reads);
        snapshot(later);
        apb_read(REG_CTRL, readback);
        if (readback !== 32'h0)
          fail($sformatf("S5: CTRL reads %08h after presetn alone", readback));
        if (later != earlier)
          fail("S5: counters moved after presetn although CTRL reads 0");
        if (reads != 0)
          fail($sformatf("S5: after presetn the repeated op made %0d L2 reads, so FILL_DIS was still in effect", reads));
        invalidate(3'd3, ctx1.vmid, 16'h0, REGION_E + 36'd300);
        wait_idle();
      end
      fill_disable_maybe = 0;
      set_context(ctx1);
      invalidate(3'd0, 16'h0, 16'h0, 36'h0);
      wait_idle();
    end
  endtask

  // One 3-cycle stall under a stream of single-page hits
  task automatic stall_then_hits();
    int late;
    int timed;

    set_context(ctx1);
    warm_region_e(256);
    late = 0;
    timed = hit_ops_checked;
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < 160; t++) begin
        @(posedge clk);
        while (dispatch_queue.size() < 2)
          void'(send(page_op(REGION_E + 36'($urandom_range(0, 255)))));
        if (t == 40 + round) begin
          repeat (3)
            xlat_plan.push_back(0);
        end
      end
      wait_idle();
    end
    if (hit_ops_checked - timed < 500)
      fail($sformatf("S6: only %0d hit ops were timed", hit_ops_checked - timed));
    $display("S6: %0d single-page hit ops timed around six 3-cycle stalls, worst first translation %0d cycles",
             hit_ops_checked - timed, worst_hit_latency);
  endtask

  task automatic test_review();
    l2_latency_min = 2;
    l2_latency_max = 12;
    worst_hit_latency = 0;
    stall_then_hits();
    if (worst_hit_latency > 6)
      fail($sformatf("S6: a hit op's first translation took %0d cycles", worst_hit_latency));
    eight_page_stream();
    op_behind_invalidation();
    miss_before_invalidation();
    faults_under_hits();
    reset_agreement();
  endtask

  // =========================================================================
  // FILL SUPPRESSION
  // =========================================================================

  localparam logic [35:0] FILL_BASE = 36'h3_8000_0000;
  localparam int FULL_WALK_READS = 4 * (4 + 1) + 4;   // guest levels times (host levels + 1), then the final host walk
  localparam int CACHED_WALK_READS = 4 + 4;           // guest entries and the final host walk

  int fill_group = 0;
  int drain_worst = 0;
  // A result is registered, sent as a fill-return beat, and its fill step ends
  // without a write: 8 cycles measured on a quiet unit with xlat_ready high
  localparam int DRAIN_BOUND = 12;

  // Pages in a level-0 guest table of their own, all mapped with full rights
  function automatic logic [35:0] fresh_pages(int count);
    logic [35:0] base;
    base = FILL_BASE + (36'(fill_group) << 9);
    fill_group++;
    for (int k = 0; k < count; k++)
      map_page(ctx1, base + 36'(k), 1, 1, 1, 1, 1);
    return base;
  endfunction

  // Host leaf read by the host walk of the guest table page at a level of the walk of vpn
  function automatic logic [44:0] table_leaf(context_t ctx, logic [35:0] vpn, int level);
    void'(mem.compute_walk(ctx, vpn));
    return mem.host_leaf_address(ctx.hroot, mem.table_gpas[3 - level]);
  endfunction

  function automatic logic [44:0] final_leaf(context_t ctx, logic [35:0] vpn);
    void'(mem.compute_walk(ctx, vpn));
    return mem.reads[mem.reads.size() - 1];
  endfunction

  function automatic bit was_read(logic [44:0] address);
    foreach (l2_log[i])
      if (l2_log[i] == address)
        return 1;
    return 0;
  endfunction

  task automatic wait_read_outstanding(logic [44:0] address, output int id);
    longint start;
    start = cycle;
    id = -1;
    forever begin
      foreach (l2_slot[i])
        if (l2_slot[i].busy && l2_slot[i].address == address)
          id = i;
      if (id >= 0)
        return;
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("no read of %h within 5000 cycles", {address, 3'b000}));
        return;
      end
    end
  endtask

  task automatic wait_sweep_end();
    longint start;
    start = cycle;
    while (inv_sweep_open) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("req_ready not back 2000 cycles after an invalidation");
        return;
      end
    end
  endtask

  // L2 reads of one single-page op on a quiet unit
  task automatic walk_reads(logic [35:0] vpn, output int reads);
    start_l2_log();
    void'(send(page_op(vpn, 0, 0)));
    wait_idle();
    l2_logging = 0;
    reads = l2_log.size();
  endtask

  // Releases a held read with a context change pending, which transfers only once
  // no walk is left. Gives the cycles from the last answer on the read's id.
  task automatic release_and_drain(logic [44:0] address, string label, output int drain);
    int id;
    int target;
    wait_read_outstanding(address, id);
    ctx_queue.push_back(ctx_current);
    ctx_requested++;
    target = ctx_requested;
    l2_held.delete(address);
    wait_link("context transfer", target, 0);
    drain = int'(ctx_transfer_cycle - l2_answered_by_id[id]);
    if (drain > drain_worst)
      drain_worst = drain;
    $display("%0s: no walk left %0d cycles after the last L2 answer", label, drain);
    if (drain > DRAIN_BOUND)
      fail($sformatf("%0s: a walk was still in flight %0d cycles after its last L2 answer, bound %0d", label, drain,
                     DRAIN_BOUND));
  endtask

  // Walks split by L2 id, each ending with the final host leaf read of its page
  typedef struct {
    logic [35:0] vpn;
    longint      start;
    longint      finish;
    int          reads;
  } walk_span_t;

  function automatic void split_walks(logic [35:0] final_page[logic [44:0]], ref walk_span_t spans[$]);
    longint start[SLOTS];
    int reads[SLOTS];
    walk_span_t span;
    spans.delete();
    foreach (start[i]) begin
      start[i] = -1;
      reads[i] = 0;
    end
    foreach (l2_log[i]) begin
      int id;
      id = l2_log_id[i];
      if (start[id] < 0)
        start[id] = l2_log_cycle[i];
      reads[id]++;
      if (final_page.exists(l2_log[i])) begin
        span.vpn = final_page[l2_log[i]];
        span.start = start[id];
        span.finish = l2_log_answered[i];
        span.reads = reads[id];
        spans.push_back(span);
        start[id] = -1;
        reads[id] = 0;
      end
    end
  endfunction

  function automatic int logged_delay_worst();
    int worst;
    worst = 0;
    foreach (l2_log[i])
      if (l2_log_answered[i] >= 0 && l2_log_answered[i] - l2_log_cycle[i] > worst)
        worst = int'(l2_log_answered[i] - l2_log_cycle[i]);
    return worst;
  endfunction

  // A walk in flight at the transfer whose table read is answered after the sweep
  task automatic fill_walk_in_flight();
    logic [35:0] page;
    logic [44:0] table_read;
    longint serial;
    int id;
    int drain;
    int reads;
    bit table_cached;

    page = fresh_pages(2);
    table_read = table_leaf(ctx1, page, 0);
    l2_held[table_read] = 1;
    serial = send(page_op(page, 0, 0), 1);
    wait_read_outstanding(table_read, id);
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    wait_sweep_end();
    cycles(20);
    release_and_drain(table_read, "walk in flight", drain);
    wait_idle();
    if (finished[serial].got[0] !== current_xlat(ctx1, page))
      fail("walk in flight: the op did not get the walk's translation");

    // the neighbour needs the same level-0 table, the page itself its TLB entry
    start_l2_log();
    void'(send(page_op(page + 36'd1, 0, 0)));
    wait_idle();
    l2_logging = 0;
    table_cached = !was_read(table_read);
    walk_reads(page, reads);
    $display("walk in flight: neighbour %0s the cache, the page made %0d reads", table_cached ? "hit" : "missed", reads);
    if (stepping_b && table_cached)
      fail("walk in flight: the cache fill of a walk in flight at the transfer was written");
    if (stepping_b && reads == 0)
      fail("walk in flight: the TLB fill of a walk in flight at the transfer was written");
    if (!stepping_b && (!table_cached || reads != 0))
      fail("walk in flight: the A stepping did not write the fills of a walk in flight at the transfer");

    // the second walk of the page fills as usual
    walk_reads(page, reads);
    if (reads != 0)
      fail("walk in flight: the walk after suppression did not fill the TLB");
  endtask

  // inv_during_walk_b: one walk ends in the sweep and one after it, and a third
  // page misses after the sweep while the second walk still runs
  task automatic fill_two_walks();
    logic [35:0] base;
    logic [35:0] pages[3];
    logic [44:0] last_read[2];
    xlat_t old_result[2];
    longint serials[3];
    longint released;
    int id;
    int reads;
    int early_reads;

    base = fresh_pages(3);
    foreach (pages[i])
      pages[i] = base + 36'(i);
    walk_reads(base + 36'd2, reads);
    invalidate(3'd4, ctx1.vmid, ctx1.asid, base + 36'd2);
    wait_idle();
    for (int i = 0; i < 2; i++) begin
      last_read[i] = final_leaf(ctx1, pages[i]);
      old_result[i] = current_xlat(ctx1, pages[i]);
      l2_held[last_read[i]] = 1;
      serials[i] = send(page_op(pages[i], 0, 0), 1);
      wait_read_outstanding(last_read[i], id);
    end

    // both pages move while their walks wait on the old final leaves
    remap_page(ctx1, pages[0]);
    remap_page(ctx1, pages[1]);
    tables_changed();
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    cycles(30);
    l2_held.delete(last_read[0]);
    wait_sweep_end();

    // a miss after the sweep starts no walk while the second walk is in flight
    start_l2_log();
    serials[2] = send(page_op(pages[2], 0, 0), 1);
    cycles(150);
    wait_read_outstanding(last_read[1], id);
    released = cycle;
    l2_held.delete(last_read[1]);
    wait_idle();
    l2_logging = 0;
    early_reads = 0;
    foreach (l2_log_cycle[i])
      if (l2_log_cycle[i] < released)
        early_reads++;
    $display("inv_during_walk: %0d reads of the third page before the second walk ended, its first read %0d cycles after that walk's last answer",
             early_reads, l2_log_cycle[early_reads] - l2_answered_by_id[id]);
    if (stepping_b && l2_log_cycle[early_reads] - l2_answered_by_id[id] > DRAIN_BOUND + 8)
      fail($sformatf("inv_during_walk_b: the next walk read %0d cycles after the last walk in flight at the transfer was answered",
                     l2_log_cycle[early_reads] - l2_answered_by_id[id]));
    if (stepping_b && early_reads != 0)
      fail($sformatf("inv_during_walk_b: a walk started while a walk of before the transfer was in flight (%0d reads)",
                     early_reads));
    if (!stepping_b && early_reads == 0)
      fail("inv_during_walk_a: no walk started after the sweep while another was in flight");
    for (int i = 0; i < 2; i++)
      if (finished[serials[i]].got[0] !== old_result[i])
        fail($sformatf("inv_during_walk: page %0d did not get the result of its walk", i));

    // both pages walk again with the new tables, the third page is in the TLB
    for (int i = 0; i < 2; i++) begin
      longint serial;
      start_l2_log();
      serial = send(page_op(pages[i], 0, 0), 1);
      wait_idle();
      l2_logging = 0;
      if (stepping_b && (l2_log.size() == 0 || finished[serial].got[0] !== current_xlat(ctx1, pages[i])))
        fail($sformatf("inv_during_walk_b: page %0d did not walk again to its new translation", i));
      if (!stepping_b && (l2_log.size() != 0 || finished[serial].got[0] !== old_result[i]))
        fail($sformatf("inv_during_walk_a: page %0d did not hit the fill of its walk from before the invalidation", i));
    end
    walk_reads(pages[2], reads);
    if (reads != 0)
      fail("inv_during_walk: the walk started after the suppression did not fill");
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    wait_idle();
  endtask

  // inv_held_cache_fill_b: a table read answered in the window of one
  // invalidation, the table moved, and a second invalidation right behind
  task automatic inv_held_cache_fill();
    logic [35:0] base;
    logic [35:0] neighbour;
    logic [35:0] table_gpa;
    logic [35:0] old_table;
    logic [35:0] new_table;
    logic [44:0] table_read;
    xlat_t expected;
    longint serial;
    int id;
    bit table_cached;

    base = fresh_pages(2);
    neighbour = base + 36'd1;
    table_read = table_leaf(ctx1, base, 0);
    void'(mem.compute_walk(ctx1, base));
    table_gpa = mem.table_gpas[3];
    stale_tables = 1;
    l2_held[table_read] = 1;
    void'(send(page_op(base, 0, 0)));
    wait_read_outstanding(table_read, id);
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    cycles(20);
    l2_held.delete(table_read);
    cycles(20);

    // the level-0 table moves to a new host page, and the neighbour is remapped in it
    old_table = mem.host_lookup(ctx1.hroot, table_gpa);
    new_table = mem.alloc_host_page();
    for (int e = 0; e < 512; e++)
      if (mem.words.exists({old_table, 9'(e)}))
        mem.write_word({new_table, 9'(e)}, mem.words[{old_table, 9'(e)}]);
    mem.host_map(ctx1.hroot, table_gpa, new_table, 0, 1, 1, 4'h0);
    remap_page(ctx1, neighbour);
    tables_changed();
    expected = current_xlat(ctx1, neighbour);
    if (!stepping_b)
      table_may_add(ctx1.vmid, table_gpa, old_table);
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0, 0);
    wait_idle();

    start_l2_log();
    serial = send(page_op(neighbour, 0, 0), 1);
    wait_idle();
    l2_logging = 0;
    table_cached = !was_read(table_read);
    $display("inv_held_cache_fill: the neighbour %0s the cache after the second invalidation (%0s stepping)",
             table_cached ? "hit" : "missed", stepping_b ? "B" : "A");
    if (stepping_b && (table_cached || finished[serial].got[0] !== expected))
      fail("inv_held_cache_fill_b: the cache fill held over the first sweep was written");
  endtask

  // A miss whose walk starts just before the transfer, or is held by it. The
  // invalidation follows the op by one more cycle each round. A walk begun
  // before the transfer waits at its cache lookup and reads first when the sweep
  // ends, a walk held by the transfer starts after the sweep and reads later, so
  // the first read after req_ready tells them apart. No walk starts in the
  // transfer's own cycle, so the earliest transfer that finds a walk in flight
  // follows its start by one cycle.
  task automatic fill_transfer_offsets();
    logic [35:0] base;
    longint serial;
    int reads;
    int gap[10];
    int first_read[10];
    bit written[10];
    bit cached[10];
    bit begun[10];
    logic [44:0] table_read;
    int soonest;
    int last_held;
    int first_begun;

    base = fresh_pages(21);
    walk_reads(base + 36'd20, reads);
    table_read = table_leaf(ctx1, base, 0);
    for (int offset = 0; offset < 10; offset++) begin
      inv_at_offset.kind = 3'd1;
      inv_at_offset.vmid = ctx1.vmid;
      inv_at_offset.asid = ctx1.asid;
      inv_at_offset.vpn = '0;
      inv_offset = offset;
      start_l2_log();
      serial = send(page_op(base + 36'(offset), 0, 0), 1);
      inv_at_serial = serial;
      wait_serial(serial);
      wait_idle();
      l2_logging = 0;
      gap[offset] = int'(inv_transfer_cycle - finished[serial].accepted);
      first_read[offset] = int'(l2_log_cycle[0] - inv_sweep_end);
      start_l2_log();
      void'(send(page_op(base + 36'(offset + 10), 0, 0)));
      wait_idle();
      l2_logging = 0;
      cached[offset] = !was_read(table_read);
      walk_reads(base + 36'(offset), reads);
      written[offset] = reads == 0;
      finished.delete(serial);
    end

    soonest = 1000;
    foreach (first_read[i])
      if (first_read[i] >= 0 && first_read[i] < soonest)
        soonest = first_read[i];
    last_held = -1;
    first_begun = 1000;
    foreach (gap[i]) begin
      begun[i] = first_read[i] <= soonest;
      if (begun[i] && gap[i] < first_begun)
        first_begun = gap[i];
      if (!begun[i] && gap[i] > last_held)
        last_held = gap[i];
      $display("transfer %0d cycles after acceptance: first read %0d cycles after req_ready, walk %0s, TLB fill %0s, cache fill %0s",
               gap[i], first_read[i], begun[i] ? "begun before the transfer" : "held by it",
               written[i] ? "written" : "suppressed", cached[i] ? "written" : "suppressed");
      if (stepping_b && (written[i] != !begun[i] || cached[i] != !begun[i]))
        fail($sformatf("transfer %0d cycles after acceptance: a walk %0s the transfer had its TLB fill %0s and its cache fill %0s",
                       gap[i], begun[i] ? "begun before" : "held by", written[i] ? "written" : "suppressed",
                       cached[i] ? "written" : "suppressed"));
      if (!stepping_b && (!written[i] || !cached[i]))
        fail($sformatf("transfer %0d cycles after acceptance: the A stepping suppressed a fill", gap[i]));
    end
    if (last_held < 0 || first_begun == 1000 || first_begun != last_held + 1)
      fail($sformatf("no pair of rounds a cycle apart around the start of the walk (last held %0d, first begun %0d)",
                     last_held, first_begun));
    else
      $display("FIGURE miss_walk_start_cycles %0d", last_held);
  endtask

  // A faulting walk in flight at the transfer: guest fault, then an L2 error
  task automatic fill_faulting_walk();
    logic [35:0] base;
    logic [44:0] address;
    logic [63:0] entry;
    longint serial;
    int id;
    int drain;
    int reads;

    base = fresh_pages(4);
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        address = mem.guest_entry_address(ctx1, base + 36'(kind), 0);
        entry = mem.read_word(address);
        mem.write_word(address, entry & ~64'h1);
      end else begin
        address = final_leaf(ctx1, base + 36'(kind));
        mem.poison(address, 1);
      end
      l2_held[address] = 1;
      serial = send(page_op(base + 36'(kind), 0, 0), 1);
      wait_read_outstanding(address, id);
      invalidate(3'd0, 16'h0, 16'h0, 36'h0);
      wait_sweep_end();
      cycles(10);
      release_and_drain(address, kind == 0 ? "guest fault under the flag" : "L2 error under the flag", drain);
      wait_idle();
      if (finished[serial].got[0].fault != (kind == 0 ? FAULT_GUEST : FAULT_ACCESS))
        fail($sformatf("faulting walk under the flag: fault %0d delivered", finished[serial].got[0].fault));

      // fills are written again once the faulting walk has ended
      walk_reads(base + 36'd2 + 36'(kind), reads);
      walk_reads(base + 36'd2 + 36'(kind), reads);
      if (reads != 0)
        fail("faulting walk under the flag: fills stayed suppressed after it ended");
    end
  endtask

  // rst_n alone while fills are suppressed: the reset ends the suppression
  task automatic fill_core_reset();
    logic [35:0] base;
    logic [44:0] last_read;
    int id;
    int reads;

    base = fresh_pages(3);
    last_read = final_leaf(ctx1, base);
    l2_held[last_read] = 1;
    void'(send(page_op(base, 0, 0)));
    wait_read_outstanding(last_read, id);
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_sweep_end();
    cycles(20);
    pulse_core_reset(8);
    l2_held.delete();
    wait_open();
    set_context(ctx1);
    for (int k = 0; k < 3; k++) begin
      walk_reads(base + 36'(k), reads);
      if (reads == 0)
        fail("rst_n with the flag set: a page was still in the TLB after the reset");
      walk_reads(base + 36'(k), reads);
      if (reads != 0)
        fail("rst_n with the flag set: fills stayed suppressed after the reset");
    end
  endtask

  // An invalidation of another VM, which leaves ctx1's entries alone, with
  // inv_valid rising in a set cycle
  task automatic foreign_invalidation(longint rise);
    inv_at_offset.kind = 3'd2;
    inv_at_offset.vmid = ctx3.vmid;
    inv_at_offset.asid = ctx3.asid;
    inv_at_offset.vpn = '0;
    inv_due_cycle = rise;
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Releases a held read and gives the cycle of its answer
  task automatic release_read(logic [44:0] address, int id, output longint answered);
    l2_held.delete(address);
    while (l2_slot[id].busy && l2_slot[id].address == address)
      @(posedge clk);
    answered = l2_answered_by_id[id];
  endtask

  // Cycles from inv_valid rising to the transfer, with one walk waiting on the L2
  task automatic transfer_delay(output int delay);
    logic [35:0] page;
    logic [44:0] address;
    longint rise;
    int id;
    int target;

    page = fresh_pages(1);
    address = final_leaf(ctx1, page);
    l2_held[address] = 1;
    void'(send(page_op(page, 0, 0)));
    wait_read_outstanding(address, id);
    target = inv_transferred + 1;
    rise = cycle + 20;
    foreign_invalidation(rise);
    wait_link("invalidation", target, 1);
    delay = int'(inv_transfer_cycle - rise);
    l2_held.delete(address);
    wait_idle();
  endtask

  // inv_waiting_cache_fill_b: the host leaf of a level-0 table is answered one
  // cycle later each round around the transfer. A cache fill written before the
  // window stays, and B writes none from the window on.
  task automatic inv_waiting_cache_fill();
    logic [35:0] page;
    logic [44:0] table_read;
    longint rise;
    longint answered;
    int delay;
    int id;
    int answer[9];
    bit cached[9];
    int last_written;
    int first_dropped;

    transfer_delay(delay);
    last_written = -1000;
    first_dropped = 1000;
    for (int round = 0; round < 9; round++) begin
      page = fresh_pages(2);
      table_read = table_leaf(ctx1, page, 0);
      l2_held[table_read] = 1;
      void'(send(page_op(page, 0, 0)));
      wait_read_outstanding(table_read, id);
      rise = cycle + 20;
      foreign_invalidation(rise);
      wait_cycle(rise + delay + round - 8);
      release_read(table_read, id, answered);
      wait_idle();
      answer[round] = int'(answered - inv_transfer_cycle);
      start_l2_log();
      void'(send(page_op(page + 36'd1, 0, 0)));
      wait_idle();
      l2_logging = 0;
      cached[round] = !was_read(table_read);
      $display("inv_waiting_cache_fill: table read answered %0d cycles after the transfer, cache fill %0s", answer[round],
               cached[round] ? "written" : "suppressed");
      if (cached[round] && answer[round] > last_written)
        last_written = answer[round];
      if (!cached[round] && answer[round] < first_dropped)
        first_dropped = answer[round];
    end
    if (!stepping_b && first_dropped != 1000)
      fail("inv_waiting_cache_fill: the A stepping dropped a cache fill");
    if (stepping_b && (last_written == -1000 || first_dropped == 1000 || first_dropped != last_written + 1))
      fail($sformatf("inv_waiting_cache_fill_b: cache fills written up to an answer %0d cycles after the transfer and dropped from %0d",
                     last_written, first_dropped));
  endtask

  // inv_walk_ends_at_transfer_b: the only walk faults with its answer one cycle
  // later each round around the transfer, and a miss presented right behind the
  // transfer walks as soon as the sweep ends and fills
  task automatic inv_walk_ends_at_transfer();
    logic [35:0] page;
    logic [35:0] miss;
    logic [44:0] address;
    logic [63:0] entry;
    longint rise;
    longint answered;
    longint serial;
    int delay;
    int quiet;
    int start;
    int id;
    int reads;

    transfer_delay(delay);
    miss = fresh_pages(1);
    start_l2_log();
    serial = send(page_op(miss, 0, 0), 1);
    wait_idle();
    l2_logging = 0;
    quiet = int'(l2_log_cycle[0] - finished[serial].accepted);
    finished.delete(serial);
    for (int round = 0; round < 8; round++) begin
      page = fresh_pages(1);
      miss = fresh_pages(1);
      address = mem.guest_entry_address(ctx1, page, 0);
      entry = mem.read_word(address);
      mem.write_word(address, entry & ~64'h1);
      l2_held[address] = 1;
      void'(send(page_op(page, 0, 0)));
      wait_read_outstanding(address, id);
      serial = next_serial++;
      follow_invalidation(page_op(miss, 0, 0), serial);
      start_l2_log();
      rise = cycle + 20;
      foreign_invalidation(rise);
      wait_cycle(rise + delay + round - 5);
      release_read(address, id, answered);
      wait_serial(serial);
      wait_idle();
      l2_logging = 0;
      start = -1;
      foreach (l2_log_cycle[i])
        if (start < 0 && l2_log_cycle[i] >= finished[serial].accepted)
          start = int'(l2_log_cycle[i] - finished[serial].accepted);
      $display("inv_walk_ends_at_transfer: fault answered %0d cycles after the transfer, the next miss read %0d cycles after acceptance (%0d on a quiet unit)",
               int'(answered - inv_transfer_cycle), start, quiet);
      if (start != quiet)
        fail($sformatf("inv_walk_ends_at_transfer: the miss behind the invalidation read %0d cycles after acceptance, %0d on a quiet unit",
                       start, quiet));
      walk_reads(miss, reads);
      if (reads != 0)
        fail("inv_walk_ends_at_transfer: the miss behind the invalidation was not filled");
      finished.delete(serial);
    end
  endtask

  // inv_second_while_suppressed_b: a second invalidation while a walk of before
  // the first is still in flight. No walk starts until that walk has ended.
  task automatic inv_second_while_suppressed();
    logic [35:0] base;
    logic [44:0] last_read;
    longint released;
    int id;
    int reads;
    int early;

    base = fresh_pages(2);
    last_read = final_leaf(ctx1, base);
    l2_held[last_read] = 1;
    void'(send(page_op(base, 0, 0)));
    wait_read_outstanding(last_read, id);
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    wait_sweep_end();
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    wait_sweep_end();
    start_l2_log();
    void'(send(page_op(base + 36'd1, 0, 0)));
    cycles(150);
    released = cycle;
    l2_held.delete(last_read);
    wait_idle();
    l2_logging = 0;
    early = 0;
    foreach (l2_log_cycle[i])
      if (l2_log_cycle[i] < released)
        early++;
    $display("inv_second_while_suppressed: %0d reads of a later miss before the walk of before both invalidations ended", early);
    if (stepping_b && early != 0)
      fail("inv_second_while_suppressed_b: a walk started after the second invalidation while a walk of before the first was in flight");
    if (!stepping_b && early == 0)
      fail("inv_second_while_suppressed: the A stepping held a walk after the sweep");
    walk_reads(base, reads);
    if (stepping_b == (reads == 0))
      fail($sformatf("inv_second_while_suppressed: the walk in flight at both transfers was %0s",
                     stepping_b ? "written" : "not written"));
    walk_reads(base + 36'd1, reads);
    if (reads != 0)
      fail("inv_second_while_suppressed: the walk after the suppression was not filled");
  endtask

  // No walk in flight: the invalidation leaves fills written
  task automatic fill_idle_walker();
    logic [35:0] base;
    int reads;

    base = fresh_pages(2);
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    walk_reads(base, reads);
    walk_reads(base, reads);
    if (reads != 0)
      fail("an invalidation with no walk in flight left fills suppressed");
  endtask

  // Eight walks held at a guest read across the transfer, with misses presented all the time.
  // They resume at the transfer, and no other walk may start until they have all ended.
  task automatic fill_eight_slots();
    logic [35:0] old_base;
    logic [35:0] new_base;
    logic [44:0] hold;
    logic [35:0] final_page[logic [44:0]];
    walk_span_t spans[$];
    longint transfer;
    longint sweep_end;
    longint old_end;
    longint new_start;
    int held;
    int next_page;
    int delay;
    int bound;
    int reads;
    int new_walks;
    int inv_target;
    logic [44:0] old_table;
    bit old_table_read;

    old_base = fresh_pages(8);
    new_base = fresh_pages(96);
    old_table = table_leaf(ctx1, old_base, 0);
    for (int k = 0; k < 8; k++)
      final_page[final_leaf(ctx1, old_base + 36'(k))] = old_base + 36'(k);
    for (int k = 0; k < 96; k++)
      final_page[final_leaf(ctx1, new_base + 36'(k))] = new_base + 36'(k);
    hold = mem.guest_entry_address(ctx1, old_base, 1);
    invalidate(3'd0, 16'h0, 16'h0, 36'h0);
    wait_idle();
    l2_latency_min = 12;
    l2_latency_max = 12;

    start_l2_log();
    l2_held[hold] = 1;
    for (int k = 0; k < 8; k++)
      void'(send(page_op(old_base + 36'(k), 0, 0)));
    held = 0;
    while (held < 8) begin
      @(posedge clk);
      held = 0;
      foreach (l2_slot[i])
        held += l2_slot[i].busy && l2_slot[i].address == hold;
    end

    // misses keep coming from here on
    next_page = 0;
    inv_target = inv_transferred + 1;
    invalidate(3'd0, 16'h0, 16'h0, 36'h0, 0);
    transfer = -1;
    sweep_end = -1;
    while (next_page < 96 && cycle < (transfer < 0 ? cycle + 1 : transfer + 3000)) begin
      @(posedge clk);
      if (dispatch_queue.size() < 2 && !presented)
        void'(send(page_op(new_base + 36'(next_page++), 0, 0)));
      if (transfer < 0 && inv_transferred >= inv_target) begin
        transfer = inv_transfer_cycle;
        l2_held.delete(hold);
      end
      if (transfer >= 0 && sweep_end < 0 && !inv_sweep_open) begin
        sweep_end = inv_sweep_end;
        for (int k = 0; k < 8; k++)
          void'(send(page_op(old_base + 36'(k), 0, 0)));
      end
    end
    wait_idle();
    l2_logging = 0;

    split_walks(final_page, spans);
    old_end = -1;
    new_start = -1;
    new_walks = 0;
    foreach (spans[i])
      if (spans[i].start < transfer) begin
        if (spans[i].finish > old_end)
          old_end = spans[i].finish;
      end else begin
        new_walks++;
        if (new_start < 0 || spans[i].start < new_start)
          new_start = spans[i].start;
      end
    delay = 0;
    foreach (l2_log[i])
      if (l2_log[i] != hold && l2_log_answered[i] - l2_log_cycle[i] > delay)
        delay = int'(l2_log_answered[i] - l2_log_cycle[i]);
    // one walk's time after the sweep, then the results taken one at a time
    bound = 24 * (delay + 10) + 128 + SLOTS * DRAIN_BOUND;
    $display("eight slots: transfer in cycle %0d, req_ready back in %0d, walks of before the transfer end in %0d, first later walk in %0d, %0d later walks, L2 answers within %0d cycles",
             transfer, sweep_end, old_end, new_start, new_walks, delay);
    $display("FIGURE fill_resume_cycles %0d", new_start - transfer);
    $display("FIGURE fill_resume_after_sweep_cycles %0d", new_start - sweep_end);
    if (new_walks < 72 || old_end < 0)
      fail($sformatf("eight slots: %0d later walks found, and %0s", new_walks,
                     old_end < 0 ? "no walk of before the transfer" : "walks of before the transfer"));
    if (stepping_b && new_start <= old_end)
      fail($sformatf("eight slots: a walk started in cycle %0d, before the walks in flight at the transfer ended in %0d",
                     new_start, old_end));
    if (stepping_b && new_start - sweep_end > bound)
      fail($sformatf("eight slots: walks started again %0d cycles after the sweep, bound %0d", new_start - sweep_end, bound));
    if (!stepping_b && new_start >= old_end)
      fail("eight slots: the A stepping started no walk before the walks in flight at the transfer had ended");

    // Each page walked across the transfer walks again when presented after the
    // sweep, since B wrote neither its TLB entry nor its table, nor let it join.
    if (stepping_b) begin
      for (int k = 0; k < 8; k++) begin
        bit again;
        again = 0;
        foreach (spans[i])
          if (spans[i].vpn == old_base + 36'(k) && spans[i].start > old_end)
            again = 1;
        if (!again)
          fail($sformatf("eight slots: page %0d of the walks across the transfer did not walk again", k));
      end
      old_table_read = 0;
      foreach (l2_log[i])
        if (l2_log[i] == old_table && l2_log_cycle[i] > old_end)
          old_table_read = 1;
      if (!old_table_read)
        fail("eight slots: the walks across the transfer wrote their level-0 table into the cache");
    end
    for (int k = 88; k < 96; k++) begin
      walk_reads(new_base + 36'(k), reads);
      if (reads != 0)
        fail("eight slots: a page walked after the suppression was not filled");
    end
  endtask

  task automatic test_fill_window();
    set_context(ctx1);
    l2_latency_min = 2;
    l2_latency_max = 10;
    fill_walk_in_flight();
    fill_two_walks();
    inv_held_cache_fill();
    fill_transfer_offsets();
    inv_waiting_cache_fill();
    inv_walk_ends_at_transfer();
    inv_second_while_suppressed();
    fill_faulting_walk();
    fill_idle_walker();
    fill_eight_slots();
    fill_core_reset();
    $display("FIGURE fill_drain_cycles %0d", drain_worst);
  endtask

  // =========================================================================
  // PWC_MISS
  // =========================================================================

  task automatic test_pwc_miss();
    logic [35:0] base;
    logic [35:0] final_page[logic [44:0]];
    walk_span_t spans[$];
    logic [31:0] value;
    longint settled;
    int reads;
    int expected;

    set_context(ctx1);
    l2_latency_min = 2;
    l2_latency_max = 10;

    // Bit 7 is written from byte 0 only
    write_ctrl(CTRL_PWC_MISS | CTRL_COUNT_EN);
    apb_expect(REG_CTRL, stepping_b ? 32'h81 : 32'h01);
    apb_write(REG_CTRL, 32'h0, 4'b1110);
    ctrl_settle();
    apb_expect(REG_CTRL, stepping_b ? 32'h81 : 32'h01);
    write_ctrl(32'hFFFF_FF7F);
    apb_expect(REG_CTRL, 32'h03);
    write_ctrl(32'h0);

    // Cold walk, then walks of the same tables with bit 7 set and clear
    expected = stepping_b ? FULL_WALK_READS : CACHED_WALK_READS;
    base = fresh_pages(8);
    invalidate(3'd1, ctx1.vmid, 16'h0, 36'h0);
    wait_idle();
    walk_reads(base, reads);
    if (reads != FULL_WALK_READS)
      fail($sformatf("pwc_miss: a cold walk made %0d reads, expected %0d", reads, FULL_WALK_READS));
    write_ctrl(CTRL_PWC_MISS);
    for (int k = 1; k < 4; k++) begin
      walk_reads(base + 36'(k), reads);
      if (reads != expected)
        fail($sformatf("pwc_miss: a walk with bit 7 set made %0d reads, expected %0d", reads, expected));
    end
    $display("FIGURE pwc_miss_walk_reads %0d", reads);
    write_ctrl(32'h0);
    walk_reads(base + 36'd4, reads);
    if (reads != CACHED_WALK_READS)
      fail($sformatf("pwc_miss: a walk with bit 7 clear again made %0d reads, expected %0d", reads, CACHED_WALK_READS));
    $display("FIGURE pwc_hit_walk_reads %0d", reads);

    // Bit 7 set while walks are in flight: those started after the write has reached the core miss
    base = fresh_pages(10);
    for (int k = 0; k < 10; k++)
      final_page[final_leaf(ctx1, base + 36'(k))] = base + 36'(k);
    walk_reads(base, reads);
    l2_latency_min = 30;
    l2_latency_max = 50;
    start_l2_log();
    for (int k = 1; k < 6; k++)
      void'(send(page_op(base + 36'(k), k % 2, 1)));
    cycles(40);
    write_ctrl(CTRL_PWC_MISS);
    settled = cycle;
    for (int k = 6; k < 10; k++)
      void'(send(page_op(base + 36'(k), k % 2, 1)));
    wait_idle();
    l2_logging = 0;
    split_walks(final_page, spans);
    foreach (spans[i]) begin
      if (spans[i].start > settled && spans[i].reads != expected)
        fail($sformatf("pwc_miss: a walk begun after the write made %0d reads, expected %0d", spans[i].reads, expected));
      if (spans[i].reads < CACHED_WALK_READS || spans[i].reads > FULL_WALK_READS)
        fail($sformatf("pwc_miss: a walk in flight at the write made %0d reads", spans[i].reads));
    end
    if (spans.size() != 9)
      fail($sformatf("pwc_miss: %0d walks found for 9 missed pages", spans.size()));
    write_ctrl(32'h0);
    l2_latency_min = 2;
    l2_latency_max = 10;

    // rst_n alone keeps bit 7, and the core acts on it from its first walk
    write_ctrl(CTRL_PWC_MISS | CTRL_COUNT_EN);
    pulse_core_reset(8);
    wait_open();
    set_context(ctx1);
    apb_expect(REG_CTRL, stepping_b ? 32'h81 : 32'h01);
    base = fresh_pages(3);
    walk_reads(base, reads);
    walk_reads(base + 36'd1, reads);
    if (reads != expected)
      fail($sformatf("pwc_miss: after rst_n alone a walk made %0d reads, expected %0d", reads, expected));

    // presetn alone clears it, and the core hits again within 12 pclk cycles
    pulse_apb_reset(4);
    repeat (12)
      @(posedge pclk);
    apb_expect(REG_CTRL, 32'h0);
    walk_reads(base + 36'd2, reads);
    if (reads != CACHED_WALK_READS)
      fail($sformatf("pwc_miss: after presetn alone a walk made %0d reads, expected %0d", reads, CACHED_WALK_READS));
  endtask


  // =========================================================================
  // RANDOM
  // =========================================================================

  // Register traffic beside the random workload
  int register_rounds = 0;

  initial forever begin : register_traffic
    logic [31:0] values[4];
    wait (register_rounds != 0);
    write_ctrl($urandom_range(0, 1) ? CTRL_COUNT_EN : 32'h0);
    snapshot(values);
    apb_expect(REG_ID, 32'h5654_0000 | 32'(LANES));
    repeat ($urandom_range(20, 200))
      @(posedge pclk);
    register_rounds--;
  end

  task automatic test_random();
    logic [35:0] vpn;
    int length;

    length = 30000;
    xlat_ready_pct = $urandom_range(60, 100);
    l2_latency_min = $urandom_range(1, 5);
    l2_latency_max = l2_latency_min + $urandom_range(0, 60);
    l2_req_ready_pct = $urandom_range(50, 100);
    l2_spurious_pct = $urandom_range(0, 5);
    req_gap_pct = $urandom_range(0, 30);
    set_context(ctx1);
    auto_traffic = 1;
    traffic_profile = 0;
    register_rounds = 8;
    repeat (length / 500) begin
      cycles($urandom_range(200, 800));
      case ($urandom_range(0, 5))
        0: set_context(contexts[$urandom_range(0, 3)]);
        1: invalidate(3'($urandom_range(0, 7)), contexts[$urandom_range(0, 3)].vmid,
                      contexts[$urandom_range(0, 3)].asid, REGION_A + 36'($urandom_range(0, 255)));
        2: begin
          vpn = REGION_A + 36'($urandom_range(0, 255));
          if (region_a_kind[1][int'(vpn - REGION_A)] == 0) begin
            remap_page(ctx1, vpn);
            tables_changed();
            invalidate(3'd4, ctx1.vmid, ctx1.asid, vpn, 0);
          end
        end
        3: xlat_ready_pct = $urandom_range(30, 100);
        4: repeat ($urandom_range(1, 30)) xlat_plan.push_back(0);
        default: l2_latency_max = l2_latency_min + $urandom_range(0, 120);
      endcase
    end
    wait (register_rounds == 0);
    auto_traffic = 0;
    wait_idle();
  endtask

  // =========================================================================
  // MAIN
  // =========================================================================

  task automatic finish_run();
    wait_idle();
    if (outstanding.num() != 0)
      fail($sformatf("%0d ops still outstanding at the end", outstanding.num()));
    $display("test %0s: %0d cycles, %0d pages translated, %0d with faults, %0d hit ops timed (worst %0d cycles), %0d L2 reads",
             test_name, cycle, pages_translated, faults_translated, hit_ops_checked, worst_hit_latency, l2_reads);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // A run may name several tests, separated by commas, each started from both resets
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic real test_watchdog_us(string name);
    case (name)
      "workload", "pages": return 40.0;
      "invalidate", "resets", "registers", "replacement", "fill_window": return 400.0;
      default: return 200.0;
    endcase
  endfunction

  // Knobs back to their defaults between the tests of one run
  task automatic restart_test();
    wait_idle();
    auto_traffic = 0;
    greedy = 0;
    xlat_ready_pct = 100;
    l2_req_ready_pct = 100;
    l2_latency_min = 2;
    l2_latency_max = 12;
    l2_spurious_pct = 0;
    req_gap_pct = 0;
    fill_disable_maybe = 0;
    l2_held.delete();
    power_up();
  endtask

  initial begin : main
    process self;
    string stepping;
    string names[$];
    void'($value$plusargs("test=%0s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stepping = "a";
    void'($value$plusargs("stepping=%0s", stepping));
    stepping_b = stepping == "b";
    self = process::self();
    self.srandom(seed);
    // The seed also goes to $urandom, which Verilator seeds where it ignores srandom
    void'($urandom(seed));
    split_tests(test_name, names);
    watchdog_us = 0.0;
    foreach (names[i])
      watchdog_us += test_watchdog_us(names[i]);
    build_world();
    power_up();
    if (stepping != "a" && stepping != "b")
      fail($sformatf("unknown stepping %0s", stepping));
    check_stepping();
    foreach (names[i]) begin
      if (i > 0)
        restart_test();
      case (names[i])
        "workload": test_workload();
        "pages": test_pages();
        "walks": test_walks();
        "stalls": test_stalls();
        "invalidate": test_invalidate();
        "context": test_context();
        "registers": test_registers();
        "resets": test_resets();
        "review": test_review();
        "random": test_random();
        "replacement": test_replacement();
        "fill_window": test_fill_window();
        "pwc_miss": test_pwc_miss();
        default: fail($sformatf("unknown test %0s", names[i]));
      endcase
    end
    finish_run();
  end

endmodule
