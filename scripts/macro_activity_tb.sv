`timescale 1ns/1ps

module macro_activity_tb;

  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam real PULSE_ENERGY_PJ = 2.69;    // macro clock pin, 1.345 pJ on the rise and again on the fall

  // STATE ENCODING OF vtu_pwc
  localparam logic [2:0] CACHE_FILL_CHOOSE = 3'd1;
  localparam logic [2:0] CACHE_FILL_WRITE = 3'd2;
  localparam logic [2:0] CACHE_SWEEP_READ = 3'd3;
  localparam logic [2:0] CACHE_SWEEP_WRITE = 3'd4;
  localparam logic [2:0] CACHE_CLEAR = 3'd5;

  // BANK COMMANDS
  localparam logic [2:0] CMD_IDLE = 3'd0;
  localparam logic [2:0] CMD_LOOKUP = 3'd1;
  localparam logic [2:0] CMD_FILL_READ = 3'd2;
  localparam logic [2:0] CMD_FILL_WRITE = 3'd3;
  localparam logic [2:0] CMD_SWEEP_READ = 3'd4;
  localparam logic [2:0] CMD_SWEEP_WRITE = 3'd5;
  localparam logic [2:0] CMD_CLEAR = 3'd6;

  // EDGE CLASSES
  typedef enum int {
    LOOKUP_HIT,
    LOOKUP_MISS,
    FILL_READ,
    FILL_WRITE,
    CLEAR,
    SWEEP,
    HELD_CMP,
    HELD_MRG,
    HELD_LRU,
    HELD_RESET,
    NO_ACCESS,
    CLASSES
  } class_e;

  typedef enum int {
    CACHE_LOOKUP,
    CACHE_FILL,
    CACHE_CLEARING,
    CACHE_SWEEP,
    CACHE_IDLE,
    CACHE_CLASSES
  } cache_class_e;

  pigfish_vtu_tb bench ();

  // EDGE COUNTERS
  longint tag_edges [BANKS][WAYS];
  longint data_edges [BANKS][WAYS];
  longint cache_edges [2];
  longint unknown_edges = 0;
  longint cycles = 0;

  initial begin
    foreach (tag_edges[b, w]) begin
      tag_edges[b][w] = 0;
      data_edges[b][w] = 0;
    end
    cache_edges[0] = 0;
    cache_edges[1] = 0;
  end

  always @(posedge bench.clk)
    cycles++;

  // BANK STATE
  logic [2:0]      bank_cmd [BANKS];
  logic            bank_cmp [BANKS];
  logic [WAYS-1:0] bank_hit [BANKS];
  logic            bank_mrg [BANKS];
  logic            bank_lru [BANKS];
  logic            bank_rst [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_cmd[b] = bench.dut.bank_cmd[b];
    assign bank_cmp[b] = bench.dut.g_bank[b].u_bank.cmp_lookup;
    assign bank_hit[b] = bench.dut.g_bank[b].u_bank.hit;
    assign bank_mrg[b] = bench.dut.g_bank[b].u_bank.res_valid;
    assign bank_lru[b] = bench.dut.g_bank[b].u_bank.plru_pending;
    assign bank_rst[b] = bench.dut.g_bank[b].u_bank.rst;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      always @(posedge bench.dut.g_bank[b].u_bank.g_way[w].u_tag.u_ram.clk)
        if (bench.dut.g_bank[b].u_bank.g_way[w].u_tag.u_ram.clk === 1'b1)
          tag_edges[b][w]++;
        else
          unknown_edges++;

      always @(posedge bench.dut.g_bank[b].u_bank.g_way[w].u_data.u_ram.clk)
        if (bench.dut.g_bank[b].u_bank.g_way[w].u_data.u_ram.clk === 1'b1)
          data_edges[b][w]++;
        else
          unknown_edges++;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_cache
    always @(posedge bench.dut.u_pwc.g_sram[m].u_sram.u_ram.clk)
      if (bench.dut.u_pwc.g_sram[m].u_sram.u_ram.clk === 1'b1)
        cache_edges[m]++;
      else
        unknown_edges++;
  end

  // CLASSIFICATION
  // Edges are sorted at the falling edge after them, by the state of the
  // cycle that they ended. A lookup's hit or miss is known one cycle later, in
  // CMP. Where the data macros share the tag clock they read in GEN, and where
  // a data macro has a gate of its own it is opened by the hit of the lookup
  // in CMP, so the first edge of a data macro without its tag macro tells the
  // two gatings apart.
  longint tag_class [CLASSES];
  longint data_class [CLASSES];
  longint cache_class [CACHE_CLASSES];
  longint bank_lookups_hit = 0;
  longint bank_lookups_missed = 0;
  longint bank_fills = 0;
  longint data_reads_used = 0;
  bit     own_data_gates = 0;

  longint tag_seen [BANKS][WAYS];
  longint data_seen [BANKS][WAYS];
  longint cache_seen [2];
  logic [2:0]      last_cmd [BANKS];
  logic            last_cmp [BANKS];
  logic [WAYS-1:0] last_hit [BANKS];
  logic            last_mrg [BANKS];
  logic            last_lru [BANKS];
  logic            last_rst [BANKS];
  logic            last_cache_lookup;
  logic            last_cache_fill;
  logic [2:0]      last_cache_state;
  bit              cache_clear_after_reset = 1;

  initial begin
    foreach (tag_class[c]) begin
      tag_class[c] = 0;
      data_class[c] = 0;
    end
    foreach (cache_class[c])
      cache_class[c] = 0;
    foreach (tag_seen[b, w]) begin
      tag_seen[b][w] = 0;
      data_seen[b][w] = 0;
    end
    cache_seen[0] = 0;
    cache_seen[1] = 0;
    foreach (last_cmd[b]) begin
      last_cmd[b] = CMD_IDLE;
      last_cmp[b] = 1'b0;
      last_hit[b] = '0;
      last_mrg[b] = 1'b0;
      last_lru[b] = 1'b0;
      last_rst[b] = 1'b0;
    end
    last_cache_lookup = 1'b0;
    last_cache_fill = 1'b0;
    last_cache_state = '0;
  end

  function automatic class_e held_class(int b);
    if (last_cmp[b] === 1'b1) return HELD_CMP;
    if (last_mrg[b] === 1'b1) return HELD_MRG;
    if (last_lru[b] === 1'b1) return HELD_LRU;
    if (last_rst[b] === 1'b1) return HELD_RESET;
    return NO_ACCESS;
  endfunction

  // What the bank's GEN command made of the cycle, the outcome of a lookup
  // taken from the CMP stage that follows it
  function automatic class_e command_class(int b);
    case (last_cmd[b])
      CMD_LOOKUP: return (|bank_hit[b]) === 1'b1 ? LOOKUP_HIT : LOOKUP_MISS;
      CMD_FILL_READ: return FILL_READ;
      CMD_FILL_WRITE: return FILL_WRITE;
      CMD_SWEEP_READ, CMD_SWEEP_WRITE: return SWEEP;
      CMD_CLEAR: return CLEAR;
      default: return held_class(b);
    endcase
  endfunction

  function automatic cache_class_e cache_edge_class();
    if (last_cache_lookup === 1'b1) return CACHE_LOOKUP;
    if (last_cache_fill === 1'b1 || last_cache_state == CACHE_FILL_CHOOSE || last_cache_state == CACHE_FILL_WRITE)
      return CACHE_FILL;
    if (last_cache_state == CACHE_SWEEP_READ || last_cache_state == CACHE_SWEEP_WRITE)
      return CACHE_SWEEP;
    if (last_cache_state == CACHE_CLEAR)
      return cache_clear_after_reset ? CACHE_CLEARING : CACHE_SWEEP;
    return CACHE_IDLE;
  endfunction

  always @(negedge bench.clk) begin
    longint tag_new;
    longint data_new;
    class_e tag_as;
    class_e data_as;
    cache_class_e cache_as;

    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        if (tag_edges[b][w] - tag_seen[b][w] != data_edges[b][w] - data_seen[b][w])
          own_data_gates = 1;

    for (int b = 0; b < BANKS; b++) begin
      if (last_cmd[b] == CMD_LOOKUP) begin
        if ((|bank_hit[b]) === 1'b1)
          bank_lookups_hit++;
        else
          bank_lookups_missed++;
      end
      if (last_cmd[b] == CMD_FILL_WRITE)
        bank_fills++;
      tag_as = command_class(b);
      for (int w = 0; w < WAYS; w++) begin
        tag_new = tag_edges[b][w] - tag_seen[b][w];
        data_new = data_edges[b][w] - data_seen[b][w];
        tag_class[tag_as] += tag_new;
        if (!own_data_gates) begin
          data_as = tag_as;
          if (last_cmd[b] == CMD_LOOKUP && bank_hit[b][w] === 1'b1)
            data_reads_used += data_new;
        end else if (last_cmd[b] == CMD_FILL_WRITE) begin
          data_as = FILL_WRITE;
        end else if (last_cmp[b] === 1'b1 && last_hit[b][w] === 1'b1) begin
          data_as = LOOKUP_HIT;
          data_reads_used += data_new;
        end else begin
          data_as = last_cmd[b] == CMD_IDLE ? held_class(b) : command_class(b);
        end
        data_class[data_as] += data_new;
        tag_seen[b][w] = tag_edges[b][w];
        data_seen[b][w] = data_edges[b][w];
      end
    end

    cache_as = cache_edge_class();
    for (int m = 0; m < 2; m++) begin
      cache_class[cache_as] += cache_edges[m] - cache_seen[m];
      cache_seen[m] = cache_edges[m];
    end

    // State of this cycle, for the edges that end it
    for (int b = 0; b < BANKS; b++) begin
      last_cmd[b] = bank_cmd[b];
      last_cmp[b] = bank_cmp[b];
      last_hit[b] = bank_hit[b];
      last_mrg[b] = bank_mrg[b];
      last_lru[b] = bank_lru[b];
      last_rst[b] = bank_rst[b];
    end
    last_cache_lookup = bench.dut.u_pwc.take_lookup;
    last_cache_fill = bench.dut.u_pwc.take_fill;
    last_cache_state = bench.dut.u_pwc.state;
    if (bench.dut.pwc_clear_start === 1'b1)
      cache_clear_after_reset = 1;
    if (bench.dut.pwc_sweep_start === 1'b1)
      cache_clear_after_reset = 0;
  end

  // REPORT
  function automatic string class_name(class_e c);
    case (c)
      LOOKUP_HIT: return "lookup_hit";
      LOOKUP_MISS: return "lookup_miss";
      FILL_READ: return "fill_read";
      FILL_WRITE: return "fill_write";
      CLEAR: return "clearing_sweep";
      SWEEP: return "invalidation_sweep";
      HELD_CMP: return "held_cmp";
      HELD_MRG: return "held_mrg";
      HELD_LRU: return "held_lru";
      HELD_RESET: return "held_reset";
      default: return "no_access";
    endcase
  endfunction

  function automatic string cache_class_name(cache_class_e c);
    case (c)
      CACHE_LOOKUP: return "lookup";
      CACHE_FILL: return "fill";
      CACHE_CLEARING: return "clearing_sweep";
      CACHE_SWEEP: return "invalidation_sweep";
      default: return "no_access";
    endcase
  endfunction

  function automatic void table_row(string label, longint tag, longint data, longint cache, real period_ns);
    longint all;
    all = tag + data + cache;
    $display("  %-34s %9d %9d %9d %9d %8.3f %8.2f", label, tag, data, cache, all,
             real'(all) / real'(cycles), real'(all) * PULSE_ENERGY_PJ / (real'(cycles) * period_ns));
  endfunction

  final begin
    real period_ns;
    longint tag_all;
    longint data_all;
    longint cache_all;

    period_ns = 0.9;
    void'($value$plusargs("period_ns=%f", period_ns));
    tag_all = 0;
    data_all = 0;
    cache_all = 0;

    $display("ACTIVITY gating %s", own_data_gates ? "per macro" : "data macros on the tag clock");
    $display("ACTIVITY cycles %0d", cycles);
    $display("ACTIVITY bank_lookups hit %0d missed %0d", bank_lookups_hit, bank_lookups_missed);
    $display("ACTIVITY bank_fills %0d", bank_fills);
    for (int c = 0; c < CLASSES; c++) begin
      $display("ACTIVITY tag %s %0d", class_name(class_e'(c)), tag_class[c]);
      tag_all += tag_class[c];
    end
    for (int c = 0; c < CLASSES; c++) begin
      $display("ACTIVITY data %s %0d", class_name(class_e'(c)), data_class[c]);
      data_all += data_class[c];
    end
    for (int c = 0; c < CACHE_CLASSES; c++) begin
      $display("ACTIVITY cache %s %0d", cache_class_name(cache_class_e'(c)), cache_class[c]);
      cache_all += cache_class[c];
    end
    $display("ACTIVITY data reads_used %0d of %0d data edges", data_reads_used, data_all);
    $display("ACTIVITY unknown_edges %0d", unknown_edges);

    $display("");
    $display("Macro clock edges over %0d cycles of %0.3f ns (%0.2f pJ a pulse)", cycles, period_ns, PULSE_ENERGY_PJ);
    $display("  %-34s %9s %9s %9s %9s %8s %8s", "activity", "tag", "data", "cache", "all", "/cycle", "mW");
    table_row("lookups that hit", tag_class[LOOKUP_HIT], data_class[LOOKUP_HIT], 0, period_ns);
    table_row("lookups that missed", tag_class[LOOKUP_MISS], data_class[LOOKUP_MISS], 0, period_ns);
    table_row("TLB fills (read and write)", tag_class[FILL_READ] + tag_class[FILL_WRITE],
              data_class[FILL_READ] + data_class[FILL_WRITE], 0, period_ns);
    table_row("walks (cache lookups and fills)", 0, 0, cache_class[CACHE_LOOKUP] + cache_class[CACHE_FILL], period_ns);
    table_row("clearing sweep", tag_class[CLEAR], data_class[CLEAR], cache_class[CACHE_CLEARING], period_ns);
    table_row("invalidation sweeps", tag_class[SWEEP], data_class[SWEEP], cache_class[CACHE_SWEEP], period_ns);
    table_row("gate held for CMP, MRG, LRU, reset",
              tag_class[HELD_CMP] + tag_class[HELD_MRG] + tag_class[HELD_LRU] + tag_class[HELD_RESET],
              data_class[HELD_CMP] + data_class[HELD_MRG] + data_class[HELD_LRU] + data_class[HELD_RESET],
              0, period_ns);
    table_row("no access", tag_class[NO_ACCESS], data_class[NO_ACCESS], cache_class[CACHE_IDLE], period_ns);
    table_row("all", tag_all, data_all, cache_all, period_ns);
    $display("  data edges that read the hit way's word: %0d of %0d", data_reads_used, data_all);
  end

endmodule
