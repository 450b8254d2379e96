// Walk sequencer: eight nested two-dimensional walks on one L2 read port.
module vtu_walker
  import vtu_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // CONTEXT AND CONTROL
  input  logic [VMID_W-1:0]  ctx_vmid,          // unused: the cache and banks tag fills
  input  logic [ASID_W-1:0]  ctx_asid,          // unused
  input  logic [35:0]        ctx_groot,
  input  logic [35:0]        ctx_hroot,
  input  logic               walk_hold,
  input  logic               inv_accept,
  input  logic               ctrl_fill_dis,

  // ALLOCATION
  input  logic               alloc_valid,
  input  logic [VPN_W-1:0]   alloc_vpn,
  input  logic [ENTRY_W-1:0] alloc_entry,       // unused: waits are kept in the table
  input  logic [PAGE_W-1:0]  alloc_page,        // unused
  output logic               alloc_grant,
  output logic [SLOT_W-1:0]  alloc_slot,

  // RESULTS
  output logic               done_valid,
  output logic [SLOT_W-1:0]  done_slot,
  output walk_result_t       done_result,
  input  logic               done_ack,

  // L2 PORT
  output logic               l2_req_valid,
  input  logic               l2_req_ready,
  output logic [47:3]        l2_req_addr,
  output logic [2:0]         l2_req_id,
  input  logic               l2_rsp_valid,
  output logic               l2_rsp_ready,
  input  logic [2:0]         l2_rsp_id,
  input  logic [63:0]        l2_rsp_data,
  input  logic               l2_rsp_err,

  // PARTIAL-WALK CACHE
  output logic               pwc_lookup_valid,
  output logic [VPN_W-1:0]   pwc_lookup_gpa,
  input  logic               pwc_lookup_ready,
  input  logic               pwc_rsp_valid,
  input  logic               pwc_rsp_hit,
  input  logic [PPN_W-1:0]   pwc_rsp_hpa,
  output logic               pwc_fill_valid,
  output logic [VPN_W-1:0]   pwc_fill_gpa,
  output logic [PPN_W-1:0]   pwc_fill_hpa,
  input  logic               pwc_fill_ready,

  // TLB FILL
  output logic               fill_valid,
  output logic [VPN_W-1:0]   fill_vpn,
  output logic               fill_global,
  output logic [1:0]         fill_size,
  output xlat_data_t         fill_data,
  input  logic               fill_ack,

  // STATUS
  output logic               walk_idle,
  output logic               walk_done
);

  // SLOT STEPS
  typedef enum logic [2:0] {
    STEP_FREE        = 3'd0,
    STEP_TABLE_CACHE = 3'd1,                     // cache lookup of a guest table page
    STEP_TABLE_HOST  = 3'd2,                     // host walk of a guest table page
    STEP_GUEST       = 3'd3,                     // read of a guest entry
    STEP_FINAL_HOST  = 3'd4,                     // host walk of the mapped guest page
    STEP_DONE        = 3'd5,                     // result waits for the report register
    STEP_REPORT      = 3'd6                      // result in the report register
  } step_e;

  typedef enum logic [1:0] {
    CACHE_IDLE = 2'd0,
    CACHE_ASK  = 2'd1,
    CACHE_WAIT = 2'd2
  } cache_state_e;

  // SLOT STATE
  step_e            step_q          [SLOTS];
  logic             open_q          [SLOTS];     // joinable
  logic             queued_q        [SLOTS];     // read in the request register
  logic             outstanding_q   [SLOTS];     // read sent, no response yet
  logic [VPN_W-1:0] vpn_q           [SLOTS];
  logic [35:0]      table_q         [SLOTS];     // guest table page, then the mapped guest page
  logic [35:0]      host_q          [SLOTS];     // host table page, then the host page found
  logic [1:0]       guest_level_q   [SLOTS];
  logic [1:0]       host_level_q    [SLOTS];
  logic             global_q        [SLOTS];
  logic [1:0]       size_q          [SLOTS];
  perm_t            perm_q          [SLOTS];
  logic [3:0]       attr_q          [SLOTS];
  logic [1:0]       fault_q         [SLOTS];

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = step_q[s] != STEP_FREE;
      slot_free[s] = step_q[s] == STEP_FREE;
    end
  end

  // ALLOCATION
  logic [SLOTS-1:0]  join_match;
  logic              join_found;
  logic [SLOT_W-1:0] join_slot;
  logic [SLOT_W-1:0] free_slot;
  logic              alloc_new;

  always_comb begin
    join_slot = '0;
    free_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      join_match[s] = open_q[s] && vpn_q[s] == alloc_vpn;
      if (join_match[s]) begin
        join_slot = SLOT_W'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
    join_found = |join_match;
  end

  assign alloc_grant = alloc_valid && !walk_hold && (join_found || |slot_free);
  assign alloc_slot  = join_found ? join_slot : free_slot;
  assign alloc_new   = alloc_grant && !join_found;

  // L2 REQUESTS
  logic [SLOTS-1:0]  wants_read;
  logic [2*SLOTS-1:0] read_order;
  logic [SLOT_W-1:0] read_pointer_q;
  logic [SLOT_W-1:0] read_winner;
  logic              read_any;
  logic              request_load;
  logic              request_issue;
  logic [8:0]        read_index     [SLOTS];
  logic              l2_req_valid_q;
  logic [47:3]       l2_req_addr_q;
  logic [2:0]        l2_req_id_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      wants_read[s] = !queued_q[s] && !outstanding_q[s]
                      && (step_q[s] == STEP_TABLE_HOST || step_q[s] == STEP_GUEST || step_q[s] == STEP_FINAL_HOST);
      if (step_q[s] == STEP_GUEST) begin
        read_index[s] = vpn_q[s][9*guest_level_q[s] +: 9];
      end else begin
        read_index[s] = table_q[s][9*host_level_q[s] +: 9];
      end
    end
  end

  // Round robin from the pointer
  always_comb begin
    read_order = {wants_read, wants_read} >> read_pointer_q;
    read_winner = read_pointer_q;
    for (int offset = SLOTS - 1; offset >= 0; offset--) begin
      if (read_order[offset]) begin
        read_winner = read_pointer_q + SLOT_W'(offset);
      end
    end
    read_any = |wants_read;
  end

  // l2_req_ready reaches only this load enable and the slot flags, and the
  // winner is chosen from registers.
  logic request_sent;
  logic last_sent_q;
  logic [2:0] last_sent_id_q;

  assign request_load  = !l2_req_valid_q || l2_req_ready;
  assign request_issue = request_load && read_any;
  assign request_sent  = l2_req_valid_q && l2_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid_q <= 1'b0;
      read_pointer_q <= '0;
    end else if (request_load) begin
      l2_req_valid_q <= read_any;
      if (read_any) begin
        read_pointer_q <= read_winner + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      l2_req_addr_q <= {host_q[read_winner], read_index[read_winner]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_id_q <= '0;
    end else if (request_issue) begin
      l2_req_id_q <= read_winner;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sent_q <= 1'b0;
    end else begin
      last_sent_q <= request_sent;
    end
    last_sent_id_q <= l2_req_id_q;
  end

  assign l2_req_valid = l2_req_valid_q;
  assign l2_req_addr  = l2_req_addr_q;
  assign l2_req_id    = l2_req_id_q;

  // L2 RESPONSES
  logic        rsp_ready_stage_q;
  logic        l2_rsp_ready_q;
  logic        rsp_valid_q;
  logic [2:0]  rsp_id_q;
  logic [63:0] rsp_data_q;
  logic        rsp_err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_ready_stage_q <= 1'b0;
      l2_rsp_ready_q    <= 1'b0;
      rsp_valid_q       <= 1'b0;
    end else begin
      rsp_ready_stage_q <= 1'b1;
      l2_rsp_ready_q    <= rsp_ready_stage_q;
      rsp_valid_q       <= l2_rsp_valid && l2_rsp_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id_q   <= l2_rsp_id;
    rsp_data_q <= l2_rsp_data;
    rsp_err_q  <= l2_rsp_err;
  end

  assign l2_rsp_ready = l2_rsp_ready_q;

  // ENTRY DECODE
  logic              rsp_take;
  step_e             rsp_step;
  logic [1:0]        rsp_level;
  logic [35:0]       rsp_source;
  logic              entry_valid;
  logic              entry_leaf;
  logic              entry_malformed;
  logic [35:0]       entry_page;
  logic [35:0]       leaf_page;
  logic              rsp_fault;
  logic [1:0]        rsp_fault_code;
  logic              rsp_finish;
  logic              table_leaf;

  always_comb begin
    // A response registered in this cycle arrived a cycle ago, before the
    // read sent in that cycle was outstanding.
    rsp_take   = rsp_valid_q && outstanding_q[rsp_id_q] && !(last_sent_q && last_sent_id_q == rsp_id_q);
    rsp_step   = step_q[rsp_id_q];
    rsp_level  = (rsp_step == STEP_GUEST) ? guest_level_q[rsp_id_q] : host_level_q[rsp_id_q];
    rsp_source = (rsp_step == STEP_GUEST) ? vpn_q[rsp_id_q] : table_q[rsp_id_q];

    entry_valid     = rsp_data_q[PTE_V];
    entry_leaf      = rsp_data_q[PTE_L] || rsp_level == 2'd0;
    entry_malformed = rsp_data_q[PTE_L] && rsp_level == 2'd3;
    entry_page      = rsp_data_q[47:12];

    // Splintering of large pages
    unique case (rsp_level)
      2'd2:    leaf_page = {entry_page[35:18], rsp_source[17:0]};
      2'd1:    leaf_page = {entry_page[35:9], rsp_source[8:0]};
      default: leaf_page = entry_page;
    endcase

    // Table pages need host read permission
    table_leaf = rsp_step == STEP_TABLE_HOST && entry_leaf;

    rsp_fault = rsp_err_q || !entry_valid || entry_malformed || (table_leaf && !rsp_data_q[PTE_R]);
    if (rsp_err_q) begin
      rsp_fault_code = FAULT_ACCESS;
    end else if (rsp_step == STEP_GUEST) begin
      rsp_fault_code = FAULT_GUEST;
    end else begin
      rsp_fault_code = FAULT_HOST;
    end

    rsp_finish = rsp_fault || (rsp_step == STEP_FINAL_HOST && entry_leaf);
  end

  // CACHE LOOKUPS
  cache_state_e      cache_state_q;
  logic [SLOT_W-1:0] cache_slot_q;
  logic [VPN_W-1:0]  cache_gpa_q;
  logic [SLOTS-1:0]  wants_cache;
  logic [SLOT_W-1:0] cache_pick;
  logic              cache_update;

  always_comb begin
    cache_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      wants_cache[s] = step_q[s] == STEP_TABLE_CACHE;
      if (wants_cache[s]) begin
        cache_pick = SLOT_W'(s);
      end
    end
  end

  // No lookup is made while walks are held for an invalidation or a reset.
  assign pwc_lookup_valid = cache_state_q == CACHE_ASK && !walk_hold;
  assign pwc_lookup_gpa   = cache_gpa_q;
  assign cache_update     = cache_state_q == CACHE_WAIT && pwc_rsp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_state_q <= CACHE_IDLE;
    end else begin
      unique case (cache_state_q)
        CACHE_IDLE: begin
          if (|wants_cache) begin
            cache_state_q <= CACHE_ASK;
          end
        end
        CACHE_ASK: begin
          if (pwc_lookup_valid && pwc_lookup_ready) begin
            cache_state_q <= CACHE_WAIT;
          end
        end
        CACHE_WAIT: begin
          if (pwc_rsp_valid) begin
            cache_state_q <= CACHE_IDLE;
          end
        end
        default: begin
          cache_state_q <= CACHE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cache_state_q == CACHE_IDLE) begin
      cache_slot_q <= cache_pick;
      cache_gpa_q  <= table_q[cache_pick];
    end
  end

  // CACHE FILLS
  logic              pwc_fill_pending_q;
  logic [VPN_W-1:0]  pwc_fill_gpa_q;
  logic [PPN_W-1:0]  pwc_fill_hpa_q;
  logic              pwc_fill_load;
  logic              pwc_fill_end;

  // A new fill finds the register taken only if the previous one waits for
  // the cache, and it is dropped, because a missing entry changes no result.
  assign pwc_fill_load = rsp_take && table_leaf && !rsp_fault && !pwc_fill_pending_q;

  // REPORT AND TLB FILL
  logic              report_valid_q;
  logic              report_acked_q;
  logic [SLOT_W-1:0] report_slot_q;
  walk_result_t      report_result_q;
  logic [VPN_W-1:0]  report_vpn_q;
  logic              fill_pending_q;
  logic              fill_write_q;
  logic [SLOTS-1:0]  wants_report;
  logic [SLOT_W-1:0] report_pick;
  logic              report_load;
  logic              fill_end;
  logic              report_end;

  always_comb begin
    report_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      wants_report[s] = step_q[s] == STEP_DONE;
      if (wants_report[s]) begin
        report_pick = SLOT_W'(s);
      end
    end
  end

  assign report_load = !report_valid_q && |wants_report;

  // FILL WRITE ENABLES
  logic any_slot_busy;
  logic tlb_fill_write_enable;
  logic pwc_fill_write_enable;

  // A cache fill still in its register belongs to a walk, so it counts as a
  // busy slot. Each enable is tested until its fill is written, and one that
  // falls ends the fill step without a write, so a slot never waits on it.
  assign any_slot_busy         = |slot_busy || pwc_fill_pending_q;
  assign tlb_fill_write_enable = fill_pending_q && fill_write_q;
  assign pwc_fill_write_enable = pwc_fill_pending_q;

  assign fill_valid     = tlb_fill_write_enable;
  assign fill_end       = fill_pending_q && (fill_ack || !tlb_fill_write_enable);
  assign pwc_fill_valid = pwc_fill_write_enable && !walk_hold;
  assign pwc_fill_end   = pwc_fill_pending_q && ((pwc_fill_valid && pwc_fill_ready) || !pwc_fill_write_enable);

  always_ff @(posedge clk) begin
    if (rst) begin
      pwc_fill_pending_q <= 1'b0;
    end else if (pwc_fill_load) begin
      pwc_fill_pending_q <= 1'b1;
    end else if (pwc_fill_end) begin
      pwc_fill_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pwc_fill_load) begin
      pwc_fill_gpa_q <= table_q[rsp_id_q];
      pwc_fill_hpa_q <= leaf_page;
    end
  end

  assign pwc_fill_gpa = pwc_fill_gpa_q;
  assign pwc_fill_hpa = pwc_fill_hpa_q;

  assign report_end = report_valid_q && (report_acked_q || done_ack) && (!fill_pending_q || fill_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid_q <= 1'b0;
      report_acked_q <= 1'b0;
      fill_pending_q <= 1'b0;
    end else if (report_load) begin
      report_valid_q <= 1'b1;
      report_acked_q <= 1'b0;
      fill_pending_q <= fault_q[report_pick] == FAULT_NONE;
    end else begin
      if (report_end) begin
        report_valid_q <= 1'b0;
      end
      if (done_valid && done_ack) begin
        report_acked_q <= 1'b1;
      end
      if (fill_end) begin
        fill_pending_q <= 1'b0;
      end
    end
  end

  // FILL_DIS is tested once, when the result enters the report register, so
  // fill_valid never falls before its fill_ack.
  always_ff @(posedge clk) begin
    if (report_load) begin
      report_slot_q                <= report_pick;
      report_vpn_q                 <= vpn_q[report_pick];
      report_result_q.data.ppn     <= host_q[report_pick];
      report_result_q.data.perm    <= perm_q[report_pick];
      report_result_q.data.attr    <= attr_q[report_pick];
      report_result_q.global_page  <= global_q[report_pick];
      report_result_q.size         <= size_q[report_pick];
      report_result_q.fault        <= fault_q[report_pick];
      fill_write_q                 <= !ctrl_fill_dis;
    end
  end

  assign done_valid  = report_valid_q && !report_acked_q;
  assign done_slot   = report_slot_q;
  assign done_result = report_result_q;

  assign fill_vpn    = report_vpn_q;
  assign fill_global = report_result_q.global_page;
  assign fill_size   = report_result_q.size;
  assign fill_data   = report_result_q.data;

  // SLOT UPDATE
  logic walk_done_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        step_q[s]        <= STEP_FREE;
        open_q[s]        <= 1'b0;
        queued_q[s]      <= 1'b0;
        outstanding_q[s] <= 1'b0;
      end else begin
        if (inv_accept) begin
          open_q[s] <= 1'b0;
        end

        if (request_issue && read_winner == SLOT_W'(s)) begin
          queued_q[s] <= 1'b1;
        end

        if (request_sent && l2_req_id_q == SLOT_W'(s)) begin
          queued_q[s]      <= 1'b0;
          outstanding_q[s] <= 1'b1;
        end

        if (alloc_new && free_slot == SLOT_W'(s)) begin
          step_q[s]        <= STEP_TABLE_CACHE;
          open_q[s]        <= 1'b1;
          vpn_q[s]         <= alloc_vpn;
          table_q[s]       <= ctx_groot;
          guest_level_q[s] <= 2'd3;
        end

        if (cache_update && cache_slot_q == SLOT_W'(s)) begin
          if (pwc_rsp_hit) begin
            step_q[s] <= STEP_GUEST;
            host_q[s] <= pwc_rsp_hpa;
          end else begin
            step_q[s]       <= STEP_TABLE_HOST;
            host_q[s]       <= ctx_hroot;
            host_level_q[s] <= 2'd3;
          end
        end

        if (rsp_take && rsp_id_q == SLOT_W'(s)) begin
          outstanding_q[s] <= 1'b0;
          if (rsp_fault) begin
            step_q[s]  <= STEP_DONE;
            open_q[s]  <= 1'b0;
            fault_q[s] <= rsp_fault_code;
          end else if (!entry_leaf) begin
            if (rsp_step == STEP_GUEST) begin
              step_q[s]        <= STEP_TABLE_CACHE;
              table_q[s]       <= entry_page;
              guest_level_q[s] <= guest_level_q[s] - 1'b1;
            end else begin
              host_q[s]       <= entry_page;
              host_level_q[s] <= host_level_q[s] - 1'b1;
            end
          end else if (rsp_step == STEP_TABLE_HOST) begin
            step_q[s] <= STEP_GUEST;
            host_q[s] <= leaf_page;
          end else if (rsp_step == STEP_GUEST) begin
            step_q[s]                <= STEP_FINAL_HOST;
            table_q[s]               <= leaf_page;
            host_q[s]                <= ctx_hroot;
            host_level_q[s]          <= 2'd3;
            global_q[s]              <= rsp_data_q[PTE_G];
            size_q[s]                <= rsp_level;
            perm_q[s].guest_read     <= rsp_data_q[PTE_R];
            perm_q[s].guest_write    <= rsp_data_q[PTE_W];
            perm_q[s].guest_user     <= rsp_data_q[PTE_U];
            attr_q[s]                <= rsp_data_q[11:8];
          end else begin
            step_q[s]             <= STEP_DONE;
            open_q[s]             <= 1'b0;
            host_q[s]             <= leaf_page;
            perm_q[s].host_read   <= rsp_data_q[PTE_R];
            perm_q[s].host_write  <= rsp_data_q[PTE_W];
            attr_q[s]             <= attr_q[s] | rsp_data_q[11:8];
            fault_q[s]            <= FAULT_NONE;
          end
        end

        if (report_load && report_pick == SLOT_W'(s)) begin
          step_q[s] <= STEP_REPORT;
        end

        if (report_end && report_slot_q == SLOT_W'(s)) begin
          step_q[s] <= STEP_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_done_q <= 1'b0;
    end else begin
      walk_done_q <= rsp_take && rsp_finish;
    end
  end

  assign walk_done = walk_done_q;
  assign walk_idle = !any_slot_busy;

endmodule
