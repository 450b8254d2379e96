// One bank of the combined TLB: four ways of tag and data macros behind a clock gate.
module vtu_tlb_bank
  import vtu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  bank_cmd_e         cmd,
  input  logic [SET_W-1:0]  set,
  input  logic [TAG_W-1:0]  tag,
  input  logic [VMID_W-1:0] vmid,
  input  logic [ASID_W-1:0] asid,
  input  logic              fill_global,
  input  logic [1:0]        fill_size,
  input  xlat_data_t        fill_data,
  input  inv_t              sweep,
  output logic              res_valid,
  output logic              res_hit,
  output xlat_data_t        res_data
);

  localparam int DATA_W = $bits(xlat_data_t);
  localparam int WORD_W = $bits(tag_word_t);

  // COMMAND DECODE
  logic lookup;
  logic fill_write;
  logic sweep_read;
  logic sweep_write;
  logic clear;
  logic tag_access;

  assign lookup = cmd == CMD_LOOKUP;
  assign fill_write = cmd == CMD_FILL_WRITE;
  assign sweep_read = cmd == CMD_SWEEP_READ;
  assign sweep_write = cmd == CMD_SWEEP_WRITE;
  assign clear = cmd == CMD_CLEAR;
  assign tag_access = cmd != CMD_IDLE;

  // CLOCK GATE
  // The gate opens for a command in GEN, for a busy CMP or MRG stage, and
  // during reset so that the gated registers see it.
  logic cmp_lookup;
  logic cmp_clear;
  logic plru_pending;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = tag_access | cmp_lookup | cmp_clear | res_valid | plru_pending | rst;

  vtu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // MACROS
  logic [WAYS-1:0] same_page;                // valid while FILL_WRITE is in GEN
  logic [WAYS-1:0] fill_way;                 // one-hot, valid while FILL_WRITE is in GEN
  logic [WAYS-1:0] sweep_match;              // valid while SWEEP_WRITE is in GEN
  tag_word_t       fill_word;
  tag_word_t       tag_write_word;
  tag_word_t       stored [WAYS];
  xlat_data_t      stored_data [WAYS];

  assign fill_word = '{
    valid:       1'b1,
    global_page: fill_global,
    size:        fill_size,
    vmid:        vmid,
    asid:        asid,
    tag:         tag
  };
  assign tag_write_word = fill_write ? fill_word : '0;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        tag_write;
    logic        data_enable;
    logic        data_write;
    logic        word_valid;

    // The stored words leave the top macro bits unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] tag_rdata;
    logic [63:0] data_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // Every command enables all four tag macros, and a way that is not
    // written reads instead, so only the write enables wait for the compare.
    // A global fill can match a non-global entry of each ASID. The other
    // matching ways are rewritten invalid, so that the page is held once.
    assign tag_write = fill_write & (fill_way[w] | same_page[w]) | sweep_write & sweep_match[w] | clear;
    assign data_write = fill_write & fill_way[w];
    assign data_enable = lookup | fill_write;
    assign word_valid = tag_write_word.valid & fill_way[w];

    vtu_sram_128x64 u_tag (
      .clk     (gated_clk),
      .scan_en (scan_en),
      .ce      (tag_access),
      .we      (tag_write),
      .addr    (set),
      .wdata   ({{(64 - WORD_W){1'b0}}, word_valid, tag_write_word[WORD_W-2:0]}),
      .rdata   (tag_rdata)
    );

    vtu_sram_128x64 u_data (
      .clk     (gated_clk),
      .scan_en (scan_en),
      .ce      (data_enable),
      .we      (data_write),
      .addr    (set),
      .wdata   ({{(64 - DATA_W){1'b0}}, fill_data}),
      .rdata   (data_rdata)
    );

    assign stored[w] = tag_rdata[WORD_W-1:0];
    assign stored_data[w] = data_rdata[DATA_W-1:0];
  end

  // CMP STAGE REGISTERS
  // A sweep compares against the invalidation operands, every other command
  // against the context, so both share one set of comparators.
  logic [SET_W-1:0]  cmp_set;
  logic [TAG_W-1:0]  ref_tag;
  logic [VMID_W-1:0] ref_vmid;
  logic [ASID_W-1:0] ref_asid;
  logic              ref_low_match;          // set and bank bits equal those of the invalidated page

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmp_lookup <= 1'b0;
      cmp_clear <= 1'b0;
    end else begin
      cmp_lookup <= lookup;
      cmp_clear <= clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    cmp_set <= set;
    ref_tag <= sweep_read ? sweep.vpn[VPN_W-1:9] : tag;
    ref_vmid <= sweep_read ? sweep.vmid : vmid;
    ref_asid <= sweep_read ? sweep.asid : asid;
    ref_low_match <= {set, BANK[1:0]} == sweep.vpn[8:0];
  end

  // WAY COMPARE
  logic [WAYS-1:0] tag_high_equal;           // page bits 35:18
  logic [WAYS-1:0] tag_low_equal;            // page bits 17:9
  logic [WAYS-1:0] vmid_equal;
  logic [WAYS-1:0] asid_equal;
  logic [WAYS-1:0] hit;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_high_equal[w] = stored[w].tag[TAG_W-1:9] == ref_tag[TAG_W-1:9];
      tag_low_equal[w] = stored[w].tag[8:0] == ref_tag[8:0];
      vmid_equal[w] = stored[w].vmid == ref_vmid;
      asid_equal[w] = stored[w].asid == ref_asid;
      hit[w] = cmp_lookup & stored[w].valid & tag_high_equal[w] & tag_low_equal[w] & vmid_equal[w]
             & (stored[w].global_page | asid_equal[w]);
    end
  end

  // WAY SELECT
  logic [DATA_W-1:0] hit_data;

  always_comb begin
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_data |= stored_data[w] & {DATA_W{hit[w]}};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
    end else begin
      res_valid <= cmp_lookup;
      res_hit <= |hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    res_data <= hit_data;
  end

  // PSEUDO-LRU STATE
  // Bit 0 points to the less recent pair (1 for ways 2 and 3), bit 1 to the
  // less recent of ways 0 and 1, bit 2 to the less recent of ways 2 and 3.
  // An update is written a cycle after its hit or fill to keep the compare
  // off the 384 flop inputs, so a pending update to the read set is merged.
  logic [2:0]       plru [SETS];
  logic [SET_W-1:0] pending_set;
  logic             pending_clear;
  logic [1:0]       pending_way;
  logic [2:0]       plru_stored;
  logic [2:0]       plru_read;
  logic [1:0]       victim;

  assign plru_stored = plru[cmp_set];

  function automatic logic [2:0] plru_touch(logic [2:0] bits, logic [1:0] way, logic reset_set);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    if (reset_set) begin
      result = '0;
    end
    return result;
  endfunction

  assign plru_read = (plru_pending && pending_set == cmp_set) ? plru_touch(plru_stored, pending_way, pending_clear) : plru_stored;
  assign victim = plru_read[0] ? {1'b1, plru_read[2]} : {1'b0, plru_read[1]};

  // FILL WAY CHOICE
  // The lowest way that holds the same page, else the lowest invalid way,
  // else the pseudo-LRU victim. FILL_WRITE is in GEN while the FILL_READ
  // data is in CMP, so this choice reaches the macro write enables in the
  // same cycle. It shares only the comparators with the hit path.
  logic [WAYS-1:0] invalid;
  logic [WAYS-1:0] lowest_same_page;
  logic [WAYS-1:0] lowest_invalid;
  logic [1:0]      fill_index;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      same_page[w] = stored[w].valid & tag_high_equal[w] & tag_low_equal[w] & vmid_equal[w]
                   & (asid_equal[w] | stored[w].global_page | fill_global);
      invalid[w] = ~stored[w].valid;
    end
    lowest_same_page = same_page & ~(same_page - 1'b1);
    lowest_invalid = invalid & ~(invalid - 1'b1);
    if (|same_page) begin
      fill_way = lowest_same_page;
    end else if (|invalid) begin
      fill_way = lowest_invalid;
    end else begin
      fill_way = WAYS'(1) << victim;
    end
  end

  assign fill_index = {fill_way[3] | fill_way[2], fill_way[3] | fill_way[1]};

  // PSEUDO-LRU UPDATE
  // A hit or a fill write makes its way the most recent, and a clear resets
  // the set.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      plru_pending <= 1'b0;
    end else begin
      plru_pending <= |hit | fill_write | cmp_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    pending_set <= cmp_set;
    pending_clear <= cmp_clear;
    pending_way <= fill_write ? fill_index : {hit[3] | hit[2], hit[3] | hit[1]};
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (plru_pending && pending_set == SET_W'(s)) begin
        plru[s] <= plru_touch(plru[s], pending_way, pending_clear);
      end
    end
  end

  // SWEEP MATCH
  // Address kinds compare the page above the stored guest mapping size.
  logic [WAYS-1:0] address_equal;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (stored[w].size[1]) begin
        address_equal[w] = tag_high_equal[w];
      end else if (stored[w].size[0]) begin
        address_equal[w] = tag_high_equal[w] & tag_low_equal[w];
      end else begin
        address_equal[w] = tag_high_equal[w] & tag_low_equal[w] & ref_low_match;
      end
      case (sweep.kind)
        INV_VMID: sweep_match[w] = vmid_equal[w];
        INV_ASID: sweep_match[w] = ~stored[w].global_page & vmid_equal[w] & asid_equal[w];
        INV_ADDR: sweep_match[w] = vmid_equal[w] & address_equal[w];
        INV_ASID_ADDR: sweep_match[w] = ~stored[w].global_page & vmid_equal[w] & asid_equal[w] & address_equal[w];
        default: sweep_match[w] = 1'b1;
      endcase
    end
  end

endmodule
