// Output queue: translation port register, beat queues, page counters and credits.
module vtu_xlat_out
  import vtu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  // MRG STAGE
  input  logic                       mrg_valid,
  input  logic [LANES-1:0]           mrg_lane_valid,
  input  lane_xlat_t [LANES-1:0]     mrg_lane,

  // FILL RETURNS
  input  logic                       ret_valid,
  output logic                       ret_ready,
  input  logic [LANES-1:0]           ret_lane_valid,
  input  lane_xlat_t [LANES-1:0]     ret_lane,

  // DECODE
  input  logic                       dec_valid,
  input  logic [ENTRY_W-1:0]         dec_entry,
  input  logic [PCOUNT_W-1:0]        dec_pages,
  input  logic                       credit_init,

  // TRANSLATION LINK
  output logic                       xlat_valid,
  input  logic                       xlat_ready,
  output logic [LANES-1:0]           xlat_lane_valid,
  output logic [8*LANES-1:0]         xlat_tag,
  output logic [6*LANES-1:0]         xlat_page,
  output logic [36*LANES-1:0]        xlat_ppn,
  output logic [4*LANES-1:0]         xlat_attr,
  output logic [2*LANES-1:0]         xlat_fault,
  output logic [LANES-1:0]           xlat_last,

  // CREDITS
  output logic                       disp_credit_valid,
  output logic [2:0]                 disp_credit_count,

  // STATUS
  output logic [ENTRIES-1:0]         entry_free,
  output logic [3:0]                 outq_count,
  output logic                       hole_req,
  output logic                       credit_init_done,
  output logic [2:0]                 fault_count
);

  localparam int GROUP_DEPTH = 8;
  localparam int FILL_DEPTH = 2;
  localparam int HOLE_WAIT = 8;

  typedef struct packed {
    logic [LANES-1:0]       lane_valid;
    lane_xlat_t [LANES-1:0] lane;
  } beat_t;

  // QUEUES
  beat_t                   group_queue [GROUP_DEPTH];
  logic [2:0]              group_head;
  logic [2:0]              group_tail;
  logic [3:0]              group_count;
  beat_t                   fill_queue [FILL_DEPTH];
  logic                    fill_head;
  logic                    fill_tail;
  logic [1:0]              fill_count;
  logic [3:0]              fill_wait;

  // PORT REGISTER
  logic                    port_valid;
  beat_t                   port_beat;
  logic [LANES-1:0]        port_last;

  // NEXT BEAT
  // Queued group beats go first, then the beat in MRG, then fill returns.
  beat_t                   merge_beat;
  beat_t                   next_beat;
  logic                    next_valid;
  logic                    take_group;
  logic                    take_merge;
  logic                    take_fill;
  logic                    load;

  always_comb begin
    merge_beat.lane_valid = mrg_lane_valid;
    merge_beat.lane = mrg_lane;

    take_group = group_count != '0;
    take_merge = !take_group && mrg_valid;
    take_fill = !take_group && !mrg_valid && fill_count != '0;
    next_valid = take_group || take_merge || take_fill;

    if (take_group) begin
      next_beat = group_queue[group_head];
    end else if (take_merge) begin
      next_beat = merge_beat;
    end else begin
      next_beat = fill_queue[fill_head];
      if (!take_fill) begin
        next_beat.lane_valid = '0;
      end
    end

    load = !port_valid || xlat_ready;
  end

  // LAST TRANSLATION
  // A lane is last when its op has no other page left after this beat. Of
  // several such lanes of one op in a beat, the highest one is marked.
  logic [PCOUNT_W-1:0]                 remaining [ENTRIES];
  logic [LANES-1:0]                    next_last;
  logic [2:0]                          same_count;
  logic                                same_later;
  logic [ENTRIES-1:0][2:0]             entry_used;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      same_count = '0;
      same_later = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (next_beat.lane_valid[other] && next_beat.lane[other].entry == next_beat.lane[lane].entry) begin
          same_count = same_count + 3'd1;
          if (other > lane) begin
            same_later = 1'b1;
          end
        end
      end
      next_last[lane] = next_beat.lane_valid[lane] && !same_later
                        && remaining[next_beat.lane[lane].entry] == PCOUNT_W'(same_count);
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_used[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next_beat.lane_valid[lane] && next_beat.lane[lane].entry == ENTRY_W'(entry)) begin
          entry_used[entry] = entry_used[entry] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (dec_valid && dec_entry == ENTRY_W'(entry)) begin
        remaining[entry] <= dec_pages;
      end else if (load) begin
        remaining[entry] <= remaining[entry] - PCOUNT_W'(entry_used[entry]);
      end
    end
  end

  // PORT REGISTER LOAD
  always_ff @(posedge clk) begin
    if (load) begin
      port_beat.lane <= next_beat.lane;
    end
    if (rst) begin
      port_valid <= 1'b0;
      port_beat.lane_valid <= '0;
      port_last <= '0;
    end else if (load) begin
      port_valid <= next_valid;
      port_beat.lane_valid <= next_beat.lane_valid;
      port_last <= next_last;
    end
  end

  assign xlat_valid = port_valid;
  assign xlat_lane_valid = port_beat.lane_valid;
  assign xlat_last = port_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      xlat_tag[8*lane +: 8] = port_beat.lane[lane].tag;
      xlat_page[6*lane +: 6] = port_beat.lane[lane].page;
      xlat_ppn[36*lane +: 36] = port_beat.lane[lane].ppn;
      xlat_attr[4*lane +: 4] = port_beat.lane[lane].attr;
      xlat_fault[2*lane +: 2] = port_beat.lane[lane].fault;
    end
  end

  // GROUP QUEUE
  // The MRG beat is written at the tail in every cycle that has one, and the
  // tail moves only when it is kept, so xlat_ready reaches no data enable.
  logic group_push;
  logic group_pop;

  assign group_push = mrg_valid && !(take_merge && load);
  assign group_pop = take_group && load;
  assign outq_count = group_count;

  always_ff @(posedge clk) begin
    if (mrg_valid) begin
      group_queue[group_tail] <= merge_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
    end else begin
      group_head <= group_head + 3'(group_pop);
      group_tail <= group_tail + 3'(group_push);
      group_count <= group_count + 4'(group_push) - 4'(group_pop);
    end
  end

  // FILL-RETURN QUEUE
  logic fill_push;
  logic fill_pop;

  assign ret_ready = fill_count != 2'(FILL_DEPTH);
  assign fill_push = ret_valid && ret_ready;
  assign fill_pop = take_fill && load;
  assign hole_req = fill_wait == 4'(HOLE_WAIT);

  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_queue[fill_tail].lane_valid <= ret_lane_valid;
      fill_queue[fill_tail].lane <= ret_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= 1'b0;
      fill_tail <= 1'b0;
      fill_count <= '0;
      fill_wait <= '0;
    end else begin
      fill_head <= fill_head ^ fill_pop;
      fill_tail <= fill_tail ^ fill_push;
      fill_count <= fill_count + 2'(fill_push) - 2'(fill_pop);
      if (fill_pop || fill_count == '0) begin
        fill_wait <= '0;
      end else if (!hole_req) begin
        fill_wait <= fill_wait + 4'd1;
      end
    end
  end

  // FREED ENTRIES AND CREDITS
  logic [LANES-1:0]       port_freed;
  logic [2:0]             freed_count;
  logic [2:0]             faulted_count;
  logic [ENTRIES-1:0]     freed_entries;
  logic [4:0]             init_left;
  logic [2:0]             init_count;
  logic [2:0]             credit_count;

  always_comb begin
    freed_count = '0;
    faulted_count = '0;
    freed_entries = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      port_freed[lane] = port_valid && port_beat.lane_valid[lane] && port_last[lane];
      freed_count = freed_count + {2'd0, port_freed[lane]};
      if (port_valid && port_beat.lane_valid[lane] && port_beat.lane[lane].fault != FAULT_NONE) begin
        faulted_count = faulted_count + 3'd1;
      end
      if (port_freed[lane]) begin
        freed_entries[port_beat.lane[lane].entry] = 1'b1;
      end
    end

    entry_free = xlat_ready ? freed_entries : '0;

    init_count = init_left > 5'(LANES) ? 3'(LANES) : init_left[2:0];
    if (init_left != '0) begin
      credit_count = init_count;
    end else begin
      credit_count = xlat_ready ? freed_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_left <= '0;
      credit_init_done <= 1'b0;
      disp_credit_valid <= 1'b0;
      disp_credit_count <= '0;
      fault_count <= '0;
    end else begin
      if (credit_init) begin
        init_left <= 5'(ENTRIES);
      end else begin
        init_left <= init_left - 5'(init_count);
      end
      if (init_left != '0 && init_left <= 5'(LANES)) begin
        credit_init_done <= 1'b1;
      end
      disp_credit_valid <= credit_count != '0;
      disp_credit_count <= credit_count;
      fault_count <= xlat_ready ? faulted_count : 3'd0;
    end
  end

endmodule
