// Page splitter with the request, context and invalidation links.
module vtu_splitter
  import vtu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // REQUEST LINK
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [7:0]                   req_tag,
  input  logic [47:0]                  req_vaddr,
  input  logic [31:0]                  req_stride,
  input  logic [6:0]                   req_count,
  input  logic [1:0]                   req_esize,
  input  logic                         req_store,
  input  logic                         req_user,

  // CONTEXT LINK
  input  logic                         ctx_valid,
  output logic                         ctx_ready,
  input  logic [VMID_W-1:0]            ctx_vmid,
  input  logic [ASID_W-1:0]            ctx_asid,
  input  logic [35:0]                  ctx_groot,
  input  logic [35:0]                  ctx_hroot,

  // INVALIDATION LINK
  input  logic                         inv_valid,
  output logic                         inv_ready,
  input  logic [2:0]                   inv_kind,
  input  logic [VMID_W-1:0]            inv_vmid,
  input  logic [ASID_W-1:0]            inv_asid,
  input  logic [VPN_W-1:0]             inv_vpn,

  // UNIT STATUS
  input  logic [ENTRY_W-1:0]           pvt_offer_entry,
  input  logic                         pvt_offer_ok,
  input  logic                         pvt_empty,
  input  logic                         walk_idle,
  input  logic                         pwc_busy,
  input  logic                         fill_valid,
  input  logic                         hole_req,
  input  logic [3:0]                   outq_count,
  input  logic                         shadow_ready,
  input  logic                         credit_init_done,

  // CONTEXT AND INVALIDATION REGISTERS
  output logic [VMID_W-1:0]            ctx_vmid_q,
  output logic [ASID_W-1:0]            ctx_asid_q,
  output logic [35:0]                  ctx_groot_q,
  output logic [35:0]                  ctx_hroot_q,
  output inv_t                         inv_q,
  output logic                         inv_accept,
  output logic                         walk_hold,
  output logic                         pwc_sweep_start,
  output logic                         pwc_clear_start,

  // DECODE
  output logic                         dec_valid,
  output logic [ENTRY_W-1:0]           dec_entry,
  output op_t                          dec_op,
  output logic [PCOUNT_W-1:0]          dec_pages,
  output logic                         dec_malformed,

  // GROUP
  output bank_cmd_e                    gen_cmd,
  output logic [LANES-1:0]             gen_lane_valid,
  output logic [LANES-1:0][VPN_W-1:0]  gen_vpn,
  output logic [LANES-1:0][PAGE_W-1:0] gen_page,
  output logic [ENTRY_W-1:0]           gen_entry,
  output logic [7:0]                   gen_tag,
  output logic                         gen_store,
  output logic                         gen_user,
  output logic                         gen_malformed,
  output logic [SET_W-1:0]             gen_set,
  output logic                         fill_ack,
  output logic                         credit_init
);

  // An op on its way through GEN, or parked between groups.
  typedef struct packed {
    logic [ENTRY_W-1:0]     entry;
    logic [7:0]             tag;
    logic                   store;
    logic                   user;
    logic                   may_conflict;           // pages of one group can share a bank
    logic [PCOUNT_W-1:0]    remaining;       // pages not yet issued
    logic [PAGE_W-1:0]      page;            // page index of lane 0
    logic [LANES-1:0][47:0] address;         // element address of each lane
    logic [47:0]            step;            // LANES strides
  } op_run_t;

  typedef enum logic [1:0] {
    INIT_CLEAR,
    INIT_WAIT,
    INIT_CREDIT,
    INIT_DONE
  } init_e;

  // Upper bound of the groups left is above the given number. A stride whose
  // pages can share a bank can lose lanes to conflicts, so its bound is the
  // page count.
  function automatic logic groups_above(logic [PCOUNT_W-1:0] pages, logic may_conflict, int groups);
    if (may_conflict) begin
      return pages > PCOUNT_W'(groups);
    end
    return pages > PCOUNT_W'(groups * LANES);
  endfunction

  // REQUEST REGISTER
  op_t                op_q;
  logic [ENTRY_W-1:0] entry_q;
  logic               dec_valid_q;

  always_ff @(posedge clk) begin
    op_q.tag    <= req_tag;
    op_q.vaddr  <= req_vaddr;
    op_q.stride <= req_stride;
    op_q.count  <= req_count;
    op_q.esize  <= req_esize;
    op_q.store  <= req_store;
    op_q.user   <= req_user;
    entry_q     <= pvt_offer_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= req_valid & req_ready;
    end
  end

  // DECODE
  logic [2:0]          size_mask;
  logic                misaligned;
  logic                malformed;
  logic                negative;
  logic                small_stride;
  logic                odd_page_stride;      // an odd number of whole pages
  logic [11:0]         magnitude;            // |stride| when below 4096
  logic [11:0]         offset;
  logic [17:0]         span;
  logic [6:0]          reach;                // last page of a small stride, from the first
  logic [PCOUNT_W-1:0] pages;
  logic [47:0]         base;
  logic [47:0]         lane_stride;
  logic                dec_above_one;
  op_run_t             first_run;

  always_comb begin
    unique case (op_q.esize)
      2'd0:    size_mask = 3'b000;
      2'd1:    size_mask = 3'b001;
      2'd2:    size_mask = 3'b011;
      default: size_mask = 3'b111;
    endcase

    misaligned = (|(op_q.vaddr[2:0] & size_mask)) || (op_q.count > 7'd1 && |(op_q.stride[2:0] & size_mask));
    malformed = op_q.count == 7'd0 || op_q.count > 7'd64 || misaligned;

    negative = op_q.stride[31];
    if (negative) begin
      small_stride = &op_q.stride[31:12] && |op_q.stride[11:0];
      magnitude = ~op_q.stride[11:0] + 12'd1;
    end else begin
      small_stride = ~|op_q.stride[31:12];
      magnitude = op_q.stride[11:0];
    end

    // Strides of an odd number of pages visit the four banks in turn, so
    // LANES pages in a row never conflict.
    odd_page_stride = op_q.stride[12] && ~|op_q.stride[11:0];

    // Page count from the offset and an 18-bit product, with no address adder.
    offset = op_q.vaddr[11:0] ^ {12{negative}};
    span = 6'(op_q.count - 7'd1) * magnitude;
    reach = 7'(({7'd0, offset} + {1'b0, span}) >> 12);
    if (malformed) begin
      pages = 7'd1;
    end else if (small_stride) begin
      pages = reach + 7'd1;
    end else begin
      pages = op_q.count;
    end
    dec_above_one = groups_above(pages, !small_stride && !odd_page_stride, 1);

    // Small strides step page by page, large ones element by element.
    if (small_stride) begin
      base = {op_q.vaddr[47:12], 12'd0};
      lane_stride = negative ? -48'd4096 : 48'd4096;
    end else begin
      base = op_q.vaddr;
      lane_stride = {{16{op_q.stride[31]}}, op_q.stride};
    end

    first_run.entry = entry_q;
    first_run.tag = op_q.tag;
    first_run.store = op_q.store;
    first_run.user = op_q.user;
    first_run.may_conflict = !small_stride && !odd_page_stride;
    first_run.remaining = pages;
    first_run.page = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_run.address[lane] = base + lane_stride * 48'(lane);
    end
    first_run.step = lane_stride * 48'(LANES);
  end

  assign dec_valid = dec_valid_q;
  assign dec_entry = entry_q;
  assign dec_op = op_q;
  assign dec_pages = pages;
  assign dec_malformed = malformed;

  // GEN REGISTERS
  bank_cmd_e  g_cmd;
  logic       g_malformed;
  logic       g_hole;                       // idle slot for a fill-return beat
  logic       g_first;                      // first group of its op
  logic       g_slot;                       // context of a parked op
  op_run_t    g_run;
  logic [SET_W-1:0] sweep_set;

  // GROUP CUT
  logic                   group_active;
  logic [LANES-1:0]       lane_valid;
  logic                   distinct;
  logic                   in_group;
  logic [2:0]             issued;

  always_comb begin
    group_active = g_cmd == CMD_LOOKUP || g_malformed;
    in_group = group_active;
    lane_valid = '0;
    lane_valid[0] = in_group;
    for (int lane = 1; lane < LANES; lane++) begin
      distinct = 1'b1;
      for (int other = 0; other < lane; other++) begin
        if (g_run.address[other][13:12] == g_run.address[lane][13:12]) begin
          distinct = 1'b0;
        end
      end
      in_group = in_group && distinct && g_run.remaining > PCOUNT_W'(lane);
      lane_valid[lane] = in_group;
    end

    issued = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      issued = issued + {2'd0, lane_valid[lane]};
    end
  end

  // ADVANCE
  // Lanes after the cut move down, and the freed lanes take the next LANES strides.
  logic [2*LANES-1:0][47:0] window;
  op_run_t                  advanced;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane] = g_run.address[lane];
      window[lane + LANES] = g_run.address[lane] + g_run.step;
    end

    advanced = g_run;
    advanced.remaining = g_run.remaining - PCOUNT_W'(issued);
    advanced.page = g_run.page + PAGE_W'(issued);
    for (int lane = 0; lane < LANES; lane++) begin
      advanced.address[lane] = window[lane + int'(issued)];
    end
  end

  // PARKED CONTEXTS
  logic [1:0]          park_valid;
  op_run_t [1:0]       park_run;
  logic                park_older;           // the older context when both are held
  logic                leftover;
  logic                free_slot;
  logic [1:0]          park_write;
  logic [1:0]          held;
  logic [1:0][PCOUNT_W-1:0] held_pages;
  logic [1:0]          held_conflict;
  logic                held_older;
  logic                oldest;
  logic [1:0]          held_count;
  logic                oldest_above_one;
  logic                oldest_above_two;

  always_comb begin
    leftover = group_active && advanced.remaining != '0;
    free_slot = park_valid[0];
    for (int slot = 0; slot < 2; slot++) begin
      if (g_first) begin
        park_write[slot] = leftover && free_slot == slot[0];
      end else begin
        park_write[slot] = group_active && g_slot == slot[0];
      end
      held[slot] = park_write[slot] ? leftover : park_valid[slot];
      held_pages[slot] = park_write[slot] ? advanced.remaining : park_run[slot].remaining;
      held_conflict[slot] = park_write[slot] ? g_run.may_conflict : park_run[slot].may_conflict;
    end

    held_older = (g_first && leftover) ? !free_slot : park_older;
    oldest = (held[0] && held[1]) ? held_older : held[1];
    held_count = {1'b0, held[0]} + {1'b0, held[1]};
    oldest_above_one = groups_above(held_pages[oldest], held_conflict[oldest], 1);
    oldest_above_two = groups_above(held_pages[oldest], held_conflict[oldest], 2);
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (park_write[slot]) begin
        park_run[slot] <= advanced;
      end
    end
    if (g_first && leftover) begin
      park_older <= !free_slot;
    end
    if (rst) begin
      park_run[0].remaining <= '0;
      park_run[1].remaining <= '0;
      park_run[0].may_conflict <= 1'b0;
      park_run[1].may_conflict <= 1'b0;
      park_older <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      park_valid <= '0;
    end else begin
      park_valid <= held;
    end
  end

  // LINK REGISTERS
  logic  inv_valid_q;
  logic  ctx_valid_q;
  logic  inv_active;
  logic  sweep_begun;
  init_e init_state;
  logic  running;

  assign running = init_state == INIT_DONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_valid_q <= 1'b0;
      ctx_valid_q <= 1'b0;
    end else begin
      inv_valid_q <= inv_valid;
      ctx_valid_q <= ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_vmid_q <= '0;
      ctx_asid_q <= '0;
      ctx_groot_q <= '0;
      ctx_hroot_q <= '0;
    end else if (ctx_valid && ctx_ready) begin
      ctx_vmid_q <= ctx_vmid;
      ctx_asid_q <= ctx_asid;
      ctx_groot_q <= ctx_groot;
      ctx_hroot_q <= ctx_hroot;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid && inv_ready) begin
      inv_q.kind <= inv_kind;
      inv_q.vmid <= inv_vmid;
      inv_q.asid <= inv_asid;
      inv_q.vpn <= inv_vpn;
    end
  end

  // ACCEPTANCE RULE
  // GEN slots t+1 and t+2 go to the op in DEC and to an op that may be taken
  // now, and t+3 to the op admitted here. Free slots among the first two serve
  // parked ops oldest first. Admit only if one other op at most still holds a
  // context after t+3. Held groups, fills and holes need req_ready low a cycle
  // ahead, so they never take those free slots.
  logic park_ok;
  logic fill_pending;
  logic hole_pending;
  logic hole_cmp;
  logic hole_mrg;
  logic group_cmp;
  logic group_mrg;
  logic req_ready_next;
  logic inv_ready_next;
  logic ctx_ready_next;

  always_comb begin
    unique case ({req_ready, dec_valid_q})
      2'b11:   park_ok = held_count == 2'd0 && !dec_above_one;
      2'b10:   park_ok = held_count == 2'd0 || (held_count == 2'd1 && !oldest_above_one);
      2'b01:   park_ok = held_count == 2'd0 || (held_count == 2'd1 && !(oldest_above_one && dec_above_one))
                         || (!oldest_above_one && !dec_above_one);
      default: park_ok = !(held_count == 2'd2 && oldest_above_two);
    endcase

    fill_pending = fill_valid && !walk_hold && g_cmd != CMD_FILL_READ && g_cmd != CMD_FILL_WRITE;
    hole_pending = hole_req && !g_hole && !hole_cmp && !hole_mrg;

    // A beat in MRG can join the queue if the port stalls now, and the new
    // op's first beat must find one beat at most ahead of it.
    req_ready_next = running && pvt_offer_ok && !inv_valid_q && !inv_active && !ctx_valid_q
                     && !fill_pending && g_cmd != CMD_FILL_READ && !hole_pending
                     && outq_count + 4'(group_mrg) <= 4'd1 && park_ok;

    // inv_ready is high for single cycles, so a second invalidation cannot
    // transfer before inv_active of the first is seen. A fill gap that has
    // begun ends first, so no fill is written once inv_ready is high.
    inv_ready_next = running && inv_valid_q && !inv_ready && !inv_active && !req_ready && !req_ready_next
                     && !fill_pending && g_cmd != CMD_FILL_READ;

    ctx_ready_next = running && ctx_valid_q && !req_ready && !req_ready_next && !dec_valid_q
                     && !group_active && park_valid == 2'b00 && pvt_empty && walk_idle && !inv_active;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      inv_ready <= 1'b0;
      ctx_ready <= 1'b0;
    end else begin
      req_ready <= req_ready_next;
      inv_ready <= inv_ready_next;
      ctx_ready <= ctx_ready_next;
    end
  end

  // GEN SLOT
  logic    park_hold;
  logic    room;
  logic    sweep_go;
  logic    sweeping;
  logic    last_set;
  bank_cmd_e next_cmd;
  logic    next_malformed;
  logic    next_hole;
  logic    next_first;
  logic    load_first;
  logic    load_parked;

  always_comb begin
    park_hold = outq_count > 4'd1 && !req_ready;
    room = 4'(outq_count) + 4'(group_active) + 4'(group_cmp) + 4'(group_mrg) <= 4'd7;
    sweeping = g_cmd == CMD_SWEEP_READ || g_cmd == CMD_SWEEP_WRITE;
    last_set = sweep_set == '1;

    next_cmd = CMD_IDLE;
    next_malformed = 1'b0;
    next_hole = 1'b0;
    next_first = 1'b0;
    load_first = 1'b0;
    load_parked = 1'b0;
    sweep_go = 1'b0;

    if (init_state == INIT_CLEAR) begin
      if (!(g_cmd == CMD_CLEAR && last_set)) begin
        next_cmd = CMD_CLEAR;
      end
    end else if (g_cmd == CMD_FILL_READ) begin
      next_cmd = CMD_FILL_WRITE;
    end else if (g_cmd == CMD_SWEEP_READ) begin
      next_cmd = CMD_SWEEP_WRITE;
    end else if (g_cmd == CMD_SWEEP_WRITE && !last_set) begin
      next_cmd = CMD_SWEEP_READ;
    end else if (dec_valid_q) begin
      next_cmd = malformed ? CMD_IDLE : CMD_LOOKUP;
      next_malformed = malformed;
      next_first = 1'b1;
      load_first = 1'b1;
    end else if (fill_pending && !req_ready) begin
      next_cmd = CMD_FILL_READ;
    end else if (hole_pending && !req_ready && running) begin
      next_hole = 1'b1;
    end else if (inv_active && !sweep_begun && !req_ready) begin
      next_cmd = CMD_SWEEP_READ;
      sweep_go = 1'b1;
    end else if ((held[0] || held[1]) && !inv_active && !park_hold && room) begin
      next_cmd = CMD_LOOKUP;
      load_parked = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      g_run <= first_run;
    end else if (load_parked) begin
      g_run <= (park_write[oldest] && leftover) ? advanced : park_run[oldest];
    end
    if (load_parked) begin
      g_slot <= oldest;
    end
    if (rst) begin
      g_run.remaining <= '0;
      g_run.may_conflict <= 1'b0;
      g_slot <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g_cmd <= CMD_IDLE;
      g_malformed <= 1'b0;
      g_hole <= 1'b0;
      g_first <= 1'b0;
      hole_cmp <= 1'b0;
      hole_mrg <= 1'b0;
      group_cmp <= 1'b0;
      group_mrg <= 1'b0;
    end else begin
      g_cmd <= next_cmd;
      g_malformed <= next_malformed;
      g_hole <= next_hole;
      g_first <= next_first;
      hole_cmp <= g_hole;
      hole_mrg <= hole_cmp;
      group_cmp <= group_active;
      group_mrg <= group_cmp;
    end
  end

  assign gen_cmd = g_cmd;
  assign gen_lane_valid = lane_valid;
  assign gen_entry = g_run.entry;
  assign gen_tag = g_run.tag;
  assign gen_store = g_run.store;
  assign gen_user = g_run.user;
  assign gen_malformed = g_malformed;
  assign gen_set = sweep_set;
  assign fill_ack = g_cmd == CMD_FILL_WRITE;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      gen_vpn[lane] = g_run.address[lane][47:12];
      gen_page[lane] = g_run.page + PAGE_W'(lane);
    end
  end

  // SWEEPS
  logic sweep_kind_pwc;
  logic inv_end;

  always_comb begin
    sweep_kind_pwc = inv_q.kind == INV_ALL || inv_q.kind == INV_VMID || inv_q.kind > INV_ASID_ADDR;
    inv_end = inv_active && sweep_begun && !sweeping && !pwc_busy;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_set <= '0;
    end else if (g_cmd == CMD_CLEAR || g_cmd == CMD_SWEEP_WRITE) begin
      sweep_set <= sweep_set + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_accept <= 1'b0;
      inv_active <= 1'b0;
      sweep_begun <= 1'b0;
      pwc_sweep_start <= 1'b0;
    end else begin
      inv_accept <= inv_valid && inv_ready;
      if (inv_valid && inv_ready) begin
        inv_active <= 1'b1;
      end else if (inv_end) begin
        inv_active <= 1'b0;
      end
      if (sweep_go) begin
        sweep_begun <= 1'b1;
      end else if (inv_end) begin
        sweep_begun <= 1'b0;
      end
      pwc_sweep_start <= sweep_go && sweep_kind_pwc;
    end
  end

  assign walk_hold = inv_ready || inv_active || !running;

  // RESET SEQUENCE
  // Clear every TLB set and the walk cache, wait for the control shadow,
  // then have the output queue return the initial credits.
  always_comb begin
    pwc_clear_start = !rst && init_state == INIT_CLEAR && g_cmd != CMD_CLEAR;
    credit_init = init_state == INIT_WAIT && !pwc_busy && shadow_ready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= INIT_CLEAR;
    end else begin
      unique case (init_state)
        INIT_CLEAR: begin
          if (g_cmd == CMD_CLEAR && last_set) begin
            init_state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          if (credit_init) begin
            init_state <= INIT_CREDIT;
          end
        end
        INIT_CREDIT: begin
          if (credit_init_done) begin
            init_state <= INIT_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
