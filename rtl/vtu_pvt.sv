// Pending-vector table of ops waiting on walks.
module vtu_pvt
  import vtu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // ACCEPTANCE AND DECODE
  input  logic                         req_ready,
  input  logic                         dec_valid,
  input  logic [ENTRY_W-1:0]           dec_entry,
  input  op_t                          dec_op,
  input  logic [PCOUNT_W-1:0]          dec_pages,       // unused: the output queue counts pages
  input  logic                         dec_malformed,   // unused: a malformed op never misses
  output logic [ENTRY_W-1:0]           pvt_offer_entry,
  output logic                         pvt_offer_ok,
  output logic                         pvt_empty,

  // MISSES AND FREED ENTRIES
  input  logic                         miss_valid,
  input  logic [ENTRY_W-1:0]           miss_entry,
  input  logic [LANES-1:0]             miss_lane_valid,
  input  logic [LANES-1:0][PAGE_W-1:0] miss_page,
  input  logic [ENTRIES-1:0]           entry_free,

  // WALK ALLOCATION
  output logic                         alloc_valid,
  output logic [VPN_W-1:0]             alloc_vpn,
  output logic [ENTRY_W-1:0]           alloc_entry,
  output logic [PAGE_W-1:0]            alloc_page,
  input  logic                         alloc_grant,
  input  logic [SLOT_W-1:0]            alloc_slot,

  // WALK RESULTS
  input  logic                         done_valid,
  input  logic [SLOT_W-1:0]            done_slot,
  input  walk_result_t                 done_result,
  output logic                         done_ack,

  // FILL-RETURN BEATS
  output logic                         ret_valid,
  output logic [LANES-1:0]             ret_lane_valid,
  output lane_xlat_t [LANES-1:0]       ret_lane,
  input  logic                         ret_ready
);

  // ENTRIES
  logic [ENTRIES-1:0]                 valid_q;
  logic [7:0]                         tag_q        [ENTRIES];
  logic                               store_q      [ENTRIES];
  logic                               user_q       [ENTRIES];
  logic [47:0]                        vaddr_q      [ENTRIES];
  logic [31:0]                        stride_q     [ENTRIES];
  logic                               small_q      [ENTRIES];   // |stride| below 4096
  logic [MAX_PAGES-1:0]               marked_q     [ENTRIES];
  logic [SLOTS-1:0]                   waiting_q    [ENTRIES];
  logic [SLOTS-1:0][PAGE_W-1:0]       wait_page_q  [ENTRIES];

  // OFFER
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] free;
  logic               free_one;
  logic               free_two;

  always_comb begin
    taken = valid_q;
    if (dec_valid) begin
      taken[dec_entry] = 1'b1;
    end
    free = ~taken;

    pvt_offer_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        pvt_offer_entry = ENTRY_W'(e);
      end
    end

    free_one = |free;
    free_two = |(free & (free - 1'b1));
  end

  // An op taken this cycle is not seen until it reaches DEC, so a second
  // free entry is needed while req_ready is high.
  assign pvt_offer_ok = req_ready ? free_two : free_one;
  assign pvt_empty    = !(|valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~entry_free) | (dec_valid ? ENTRIES'(1) << dec_entry : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      tag_q[dec_entry]    <= dec_op.tag;
      store_q[dec_entry]  <= dec_op.store;
      user_q[dec_entry]   <= dec_op.user;
      vaddr_q[dec_entry]  <= dec_op.vaddr;
      stride_q[dec_entry] <= dec_op.stride;
      small_q[dec_entry]  <= dec_op.stride[31:12] == '0
                             || (dec_op.stride[31:12] == '1 && dec_op.stride[11:0] != '0);
    end
  end

  // PAGE PICK
  logic [ENTRIES-1:0] has_marks;
  logic [ENTRY_W-1:0] pick_entry;
  logic               pick_any;
  logic               pick_valid_q;
  logic [ENTRY_W-1:0] pick_entry_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      has_marks[e] = |marked_q[e];
    end
    pick_any = |has_marks;
  end

  // Round robin from the pointer
  logic [2*ENTRIES-1:0] pick_order;
  logic [ENTRY_W-1:0]   pick_base_q;

  always_comb begin
    pick_order = {has_marks, has_marks} >> pick_base_q;
    pick_entry = pick_base_q;
    for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
      if (pick_order[offset]) begin
        pick_entry = pick_base_q + ENTRY_W'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
      pick_base_q  <= '0;
    end else begin
      pick_valid_q <= pick_any;
      if (pick_any) begin
        pick_base_q <= pick_entry + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_entry_q <= pick_entry;
  end

  // PAGE SELECT
  logic [MAX_PAGES-1:0] pick_mask;
  logic [PAGE_W-1:0]    pick_page;
  logic                 page_found;
  logic                 page_valid_q;
  logic [ENTRY_W-1:0]   page_entry_q;
  logic [PAGE_W-1:0]    page_index_q;
  logic [47:0]          page_vaddr_q;
  logic [31:0]          page_stride_q;
  logic                 page_small_q;

  always_comb begin
    pick_mask = marked_q[pick_entry_q];
    page_found = pick_valid_q && |pick_mask;
    pick_page = '0;
    for (int page = MAX_PAGES - 1; page >= 0; page--) begin
      if (pick_mask[page]) begin
        pick_page = PAGE_W'(page);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_valid_q <= 1'b0;
    end else begin
      page_valid_q <= page_found;
    end
  end

  always_ff @(posedge clk) begin
    page_entry_q  <= pick_entry_q;
    page_index_q  <= pick_page;
    page_vaddr_q  <= vaddr_q[pick_entry_q];
    page_stride_q <= stride_q[pick_entry_q];
    page_small_q  <= small_q[pick_entry_q];
  end

  // PAGE ADDRESS
  // A small stride steps one page per index. A large one gives element k its
  // own page, so the offset is k times the stride.
  logic [47:0]        step_offset;
  logic               offset_valid_q;
  logic [ENTRY_W-1:0] offset_entry_q;
  logic [PAGE_W-1:0]  offset_index_q;
  logic [47:0]        offset_vaddr_q;
  logic [47:0]        offset_q;

  logic signed [38:0] stride_product;

  always_comb begin
    stride_product = $signed(page_stride_q) * $signed({1'b0, page_index_q});
    if (!page_small_q) begin
      step_offset = {{9{stride_product[38]}}, stride_product};
    end else if (page_stride_q[31]) begin
      step_offset = -{30'd0, page_index_q, 12'd0};
    end else begin
      step_offset = {30'd0, page_index_q, 12'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid_q <= 1'b0;
    end else begin
      offset_valid_q <= page_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    offset_entry_q <= page_entry_q;
    offset_index_q <= page_index_q;
    offset_vaddr_q <= page_vaddr_q;
    offset_q       <= step_offset;
  end

  // ALLOCATION OFFER
  logic               alloc_valid_q;
  logic [VPN_W-1:0]   alloc_vpn_q;
  logic [ENTRY_W-1:0] alloc_entry_q;
  logic [PAGE_W-1:0]  alloc_page_q;
  logic [47:0]        page_address;

  assign page_address = offset_vaddr_q + offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= offset_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    alloc_vpn_q   <= page_address[47:12];
    alloc_entry_q <= offset_entry_q;
    alloc_page_q  <= offset_index_q;
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_vpn   = alloc_vpn_q;
  assign alloc_entry = alloc_entry_q;
  assign alloc_page  = alloc_page_q;

  // FILL-RETURN BEATS
  // Lane l serves the entries whose number is l modulo LANES, so each lane
  // picks among a few entries and a beat needs no lane compaction.
  logic [ENTRIES-1:0]            waiters;
  logic [LANES-1:0][ENTRIES-1:0] lane_pick;
  logic [LANES-1:0]              lane_found;
  lane_xlat_t [LANES-1:0]        lane_next;
  logic                          beat_load;
  logic                          ret_valid_q;
  logic [LANES-1:0]              ret_lane_valid_q;
  lane_xlat_t [LANES-1:0]        ret_lane_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiters[e] = done_valid && waiting_q[e][done_slot];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic       store;
      logic       user;
      logic [1:0] fault;
      lane_pick[lane] = '0;
      lane_found[lane] = 1'b0;
      lane_next[lane] = '0;
      store = 1'b0;
      user = 1'b0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (e % LANES == lane && waiters[e]) begin
          lane_pick[lane] = '0;
          lane_pick[lane][e] = 1'b1;
          lane_found[lane] = 1'b1;
          lane_next[lane].entry = ENTRY_W'(e);
          lane_next[lane].tag = tag_q[e];
          lane_next[lane].page = wait_page_q[e][done_slot];
          store = store_q[e];
          user = user_q[e];
        end
      end
      if (done_result.fault != FAULT_NONE) begin
        fault = done_result.fault;
      end else begin
        fault = access_fault(done_result.data.perm, store, user);
      end
      lane_next[lane].fault = fault;
      if (fault == FAULT_NONE) begin
        lane_next[lane].ppn = done_result.data.ppn;
        lane_next[lane].attr = done_result.data.attr;
      end
    end
  end

  // The register holds beats of done_slot only, so the slot is acknowledged
  // as its last beat enters the fill-return queue.
  assign beat_load = |waiters && (!ret_valid_q || ret_ready);
  assign done_ack  = done_valid && !(|waiters) && (!ret_valid_q || ret_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= 1'b0;
    end else if (beat_load) begin
      ret_valid_q <= 1'b1;
    end else if (ret_ready) begin
      ret_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      ret_lane_valid_q <= lane_found;
      ret_lane_q       <= lane_next;
    end
  end

  assign ret_valid      = ret_valid_q;
  assign ret_lane_valid = ret_lane_valid_q;
  assign ret_lane       = ret_lane_q;

  // MARKS AND WAITS
  logic [MAX_PAGES-1:0] miss_marks;
  logic [ENTRIES-1:0]   beat_taken;
  logic [MAX_PAGES-1:0] mark_set   [ENTRIES];
  logic [MAX_PAGES-1:0] mark_clear [ENTRIES];
  logic [SLOTS-1:0]     wait_set   [ENTRIES];
  logic [SLOTS-1:0]     wait_clear [ENTRIES];

  always_comb begin
    miss_marks = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (miss_lane_valid[lane]) begin
        miss_marks[miss_page[lane]] = 1'b1;
      end
    end

    beat_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_taken = beat_taken | lane_pick[lane];
    end

    // A page offered to the walker and refused goes back to its mask.
    for (int e = 0; e < ENTRIES; e++) begin
      mark_set[e] = '0;
      mark_clear[e] = '0;
      wait_set[e] = '0;
      wait_clear[e] = '0;
      if (miss_valid && miss_entry == ENTRY_W'(e)) begin
        mark_set[e] = miss_marks;
      end
      if (alloc_valid_q && !alloc_grant && alloc_entry_q == ENTRY_W'(e)) begin
        mark_set[e][alloc_page_q] = 1'b1;
      end
      if (page_found && pick_entry_q == ENTRY_W'(e)) begin
        mark_clear[e][pick_page] = 1'b1;
      end
      if (alloc_valid_q && alloc_grant && alloc_entry_q == ENTRY_W'(e)) begin
        wait_set[e][alloc_slot] = 1'b1;
      end
      if (beat_load && beat_taken[e]) begin
        wait_clear[e][done_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst || (dec_valid && dec_entry == ENTRY_W'(e))) begin
        marked_q[e]  <= '0;
        waiting_q[e] <= '0;
      end else begin
        marked_q[e]  <= (marked_q[e] & ~mark_clear[e]) | mark_set[e];
        waiting_q[e] <= (waiting_q[e] & ~wait_clear[e]) | wait_set[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid_q && alloc_grant) begin
      wait_page_q[alloc_entry_q][alloc_slot] <= alloc_page_q;
    end
  end

endmodule
