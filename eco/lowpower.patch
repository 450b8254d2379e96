--- a/rtl/vtu_pwc.sv
+++ b/rtl/vtu_pwc.sv
@@ -162,6 +162,20 @@
 
   assign macro_read = take_fill | take_lookup | (state == FILL_CHOOSE) | (state == SWEEP_READ);
 
+  // CLOCK GATE
+  // Both macros take an edge only when one of them is read or written.
+  logic macro_clock_enable;
+  logic macro_clk;
+
+  assign macro_clock_enable = macro_read | (state == FILL_WRITE) | (state == SWEEP_WRITE) | (state == CLEAR);
+
+  vtu_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (macro_clock_enable),
+    .test_enable (scan_en),
+    .gclk        (macro_clk)
+  );
+
   for (genvar m = 0; m < 2; m++) begin : g_sram
     logic                macro_write;
     logic [2*HALF_W-1:0] write_word;
@@ -186,7 +200,7 @@
     end
 
     vtu_sram_64x256 u_sram (
-      .clk     (clk),
+      .clk     (macro_clk),
       .scan_en (scan_en),
       .ce      (macro_read | macro_write),
       .we      (macro_write),
--- a/rtl/vtu_tlb_bank.sv
+++ b/rtl/vtu_tlb_bank.sv
@@ -1,4 +1,4 @@
-// One bank of the combined TLB: four ways of tag and data macros behind a clock gate.
+// One bank of the combined TLB: four ways of tag and data macros, each macro clocked only when it is used.
 module vtu_tlb_bank
   import vtu_pkg::*;
 #(
@@ -39,9 +39,9 @@
   assign clear = cmd == CMD_CLEAR;
   assign tag_access = cmd != CMD_IDLE;
 
-  // CLOCK GATE
+  // REGISTER CLOCK GATE
   // The gate opens for a command in GEN, for a busy CMP or MRG stage, and
-  // during reset so that the gated registers see it.
+  // during reset so that the gated registers see it. No macro is behind it.
   logic cmp_lookup;
   logic cmp_clear;
   logic plru_pending;
@@ -57,6 +57,17 @@
     .gclk        (gated_clk)
   );
 
+  // TAG CLOCK GATE
+  // The four tag macros take an edge only for a command in GEN.
+  logic tag_clk;
+
+  vtu_clock_gate u_tag_gate (
+    .clk         (clk),
+    .enable      (tag_access),
+    .test_enable (scan_en),
+    .gclk        (tag_clk)
+  );
+
   // MACROS
   logic [WAYS-1:0] same_page;                // valid while FILL_WRITE is in GEN
   logic [WAYS-1:0] fill_way;                 // one-hot, valid while FILL_WRITE is in GEN
@@ -65,6 +76,8 @@
   tag_word_t       tag_write_word;
   tag_word_t       stored [WAYS];
   xlat_data_t      stored_data [WAYS];
+  logic [WAYS-1:0] hit;
+  logic [SET_W-1:0] cmp_set;
 
   assign fill_word = '{
     valid:       1'b1,
@@ -77,10 +90,12 @@
   assign tag_write_word = fill_write ? fill_word : '0;
 
   for (genvar w = 0; w < WAYS; w++) begin : g_way
-    logic        tag_write;
-    logic        data_enable;
-    logic        data_write;
-    logic        word_valid;
+    logic             tag_write;
+    logic             data_enable;
+    logic             data_write;
+    logic             word_valid;
+    logic             data_clock_enable;
+    logic             data_clk;
 
     // The stored words leave the top macro bits unused.
     /* verilator lint_off UNUSEDSIGNAL */
@@ -93,12 +108,27 @@
     // A global fill can match a non-global entry of each ASID. The other
     // matching ways are rewritten invalid, so that the page is held once.
     assign tag_write = fill_write & (fill_way[w] | same_page[w]) | sweep_write & sweep_match[w] | clear;
-    assign data_write = fill_write & fill_way[w];
-    assign data_enable = lookup | fill_write;
     assign word_valid = tag_write_word.valid & fill_way[w];
 
+    // A lookup reads the data macro of its hit way at the MRG edge, one cycle
+    // after the tags. A fill writes in GEN, while its own read of the same set
+    // is in CMP, so the two never meet on one edge and the registered set
+    // addresses both. The written way is chosen in the cycle of the write, so
+    // a fill write opens all four data gates and keeps the way choice off the
+    // gate enables.
+    assign data_clock_enable = hit[w] | fill_write;
+    assign data_write = fill_write & fill_way[w];
+    assign data_enable = cmp_lookup | data_write;
+
+    vtu_clock_gate u_data_gate (
+      .clk         (clk),
+      .enable      (data_clock_enable),
+      .test_enable (scan_en),
+      .gclk        (data_clk)
+    );
+
     vtu_sram_128x64 u_tag (
-      .clk     (gated_clk),
+      .clk     (tag_clk),
       .scan_en (scan_en),
       .ce      (tag_access),
       .we      (tag_write),
@@ -108,11 +138,11 @@
     );
 
     vtu_sram_128x64 u_data (
-      .clk     (gated_clk),
+      .clk     (data_clk),
       .scan_en (scan_en),
       .ce      (data_enable),
       .we      (data_write),
-      .addr    (set),
+      .addr    (cmp_set),
       .wdata   ({{(64 - DATA_W){1'b0}}, fill_data}),
       .rdata   (data_rdata)
     );
@@ -124,7 +154,6 @@
   // CMP STAGE REGISTERS
   // A sweep compares against the invalidation operands, every other command
   // against the context, so both share one set of comparators.
-  logic [SET_W-1:0]  cmp_set;
   logic [TAG_W-1:0]  ref_tag;
   logic [VMID_W-1:0] ref_vmid;
   logic [ASID_W-1:0] ref_asid;
@@ -153,7 +182,6 @@
   logic [WAYS-1:0] tag_low_equal;            // page bits 17:9
   logic [WAYS-1:0] vmid_equal;
   logic [WAYS-1:0] asid_equal;
-  logic [WAYS-1:0] hit;
 
   always_comb begin
     for (int w = 0; w < WAYS; w++) begin
@@ -166,29 +194,31 @@
     end
   end
 
-  // WAY SELECT
-  logic [DATA_W-1:0] hit_data;
-
-  always_comb begin
-    hit_data = '0;
-    for (int w = 0; w < WAYS; w++) begin
-      hit_data |= stored_data[w] & {DATA_W{hit[w]}};
-    end
-  end
-
   // RESULT REGISTER
+  // The hit mask is registered, so the counts, flags and miss marks of MRG
+  // never wait for a data macro.
+  logic [WAYS-1:0] res_way;
+
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       res_valid <= 1'b0;
       res_hit <= 1'b0;
+      res_way <= '0;
     end else begin
       res_valid <= cmp_lookup;
       res_hit <= |hit;
+      res_way <= hit;
     end
   end
 
-  always_ff @(posedge gated_clk) begin
-    res_data <= hit_data;
+  // WAY SELECT
+  // Only the hit way's data macro was read, and the others keep older words
+  // on their outputs, so the registered hit mask picks the word.
+  always_comb begin
+    res_data = '0;
+    for (int w = 0; w < WAYS; w++) begin
+      res_data |= stored_data[w] & {DATA_W{res_way[w]}};
+    end
   end
 
   // PSEUDO-LRU STATE
