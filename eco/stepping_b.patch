--- a/rtl/pigfish_vtu.sv
+++ b/rtl/pigfish_vtu.sv
@@ -385,6 +385,7 @@
   // WALK SEQUENCER
   logic               ctrl_count_en;
   logic               ctrl_fill_dis;
+  logic               ctrl_pwc_miss;
   logic               walk_done;
   logic               pwc_lookup_valid;
   logic [VPN_W-1:0]   pwc_lookup_gpa;
@@ -407,6 +408,7 @@
     .walk_hold        (walk_hold),
     .inv_accept       (inv_accept),
     .ctrl_fill_dis    (ctrl_fill_dis),
+    .ctrl_pwc_miss    (ctrl_pwc_miss),
     .alloc_valid      (alloc_valid),
     .alloc_vpn        (alloc_vpn),
     .alloc_entry      (alloc_entry),
@@ -492,6 +494,7 @@
     .fault_count   (fault_count),
     .ctrl_count_en (ctrl_count_en),
     .ctrl_fill_dis (ctrl_fill_dis),
+    .ctrl_pwc_miss (ctrl_pwc_miss),
     .shadow_ready  (shadow_ready)
   );
 
--- a/rtl/vtu_apb_regs.sv
+++ b/rtl/vtu_apb_regs.sv
@@ -25,6 +25,7 @@
   input  logic [2:0]  fault_count,
   output logic        ctrl_count_en,
   output logic        ctrl_fill_dis,
+  output logic        ctrl_pwc_miss,
   output logic        shadow_ready
 );
 
@@ -102,6 +103,7 @@
   logic [31:0] read_data;
   logic        ctrl_count_en_q;
   logic        ctrl_fill_dis_q;
+  logic        ctrl_pwc_miss_q;
   logic [31:0] snap_hits_q;
   logic [31:0] snap_misses_q;
   logic [31:0] snap_walks_q;
@@ -111,7 +113,7 @@
     read_data = '0;
     case (register_index)
       REG_ID:     read_data = {16'h5654, 8'h00, 8'(LANES)};
-      REG_CTRL:   read_data[1:0] = {ctrl_fill_dis_q, ctrl_count_en_q};
+      REG_CTRL:   read_data[7:0] = {ctrl_pwc_miss_q, 5'd0, ctrl_fill_dis_q, ctrl_count_en_q};
       REG_STATUS: read_data[1:0] = {snap_busy, ctrl_busy};
       REG_HITS:   read_data = snap_hits_q;
       REG_MISSES: read_data = snap_misses_q;
@@ -147,16 +149,20 @@
   logic ctrl_request_q;
 
   // CTRL is cleared only once the request has been low for a cycle, so it
-  // never changes while the core may still load the shadow from it.
+  // never changes while the core may still load the shadow from it. Bit 7
+  // takes the write data straight from the port, which holds it through the
+  // access phase in which the write is served.
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
       if (!ctrl_request_q) begin
         ctrl_count_en_q <= 1'b0;
         ctrl_fill_dis_q <= 1'b0;
+        ctrl_pwc_miss_q <= 1'b0;
       end
     end else if (ctrl_write_enable & strobe_q) begin
       ctrl_count_en_q <= write_data_q[0];
       ctrl_fill_dis_q <= write_data_q[1];
+      ctrl_pwc_miss_q <= apb_pwdata[7];
     end
   end
 
@@ -262,6 +268,7 @@
   logic shadow_load_enable;
   logic shadow_count_en_q;
   logic shadow_fill_dis_q;
+  logic shadow_pwc_miss_q;
 
   assign shadow_load_enable = ctrl_request_sync & !ctrl_ack_q & !rst;
 
@@ -276,16 +283,19 @@
     if (rst) begin
       shadow_count_en_q <= 1'b0;
       shadow_fill_dis_q <= 1'b0;
+      shadow_pwc_miss_q <= 1'b0;
       shadow_stale_q    <= 1'b1;
     end else if (shadow_load_enable) begin
       shadow_count_en_q <= ctrl_count_en_q;
       shadow_fill_dis_q <= ctrl_fill_dis_q;
+      shadow_pwc_miss_q <= ctrl_pwc_miss_q;
       shadow_stale_q    <= 1'b0;
     end
   end
 
   assign ctrl_count_en = shadow_count_en_q;
   assign ctrl_fill_dis = shadow_fill_dis_q;
+  assign ctrl_pwc_miss = shadow_pwc_miss_q;
   assign shadow_ready  = !shadow_stale_q;
 
   // COUNTERS
--- a/rtl/vtu_walker.sv
+++ b/rtl/vtu_walker.sv
@@ -13,6 +13,7 @@
   input  logic               walk_hold,
   input  logic               inv_accept,
   input  logic               ctrl_fill_dis,
+  input  logic               ctrl_pwc_miss,
 
   // ALLOCATION
   input  logic               alloc_valid,
@@ -131,7 +132,11 @@
     join_found = |join_match;
   end
 
-  assign alloc_grant = alloc_valid && !walk_hold && (join_found || |slot_free);
+  // While fills are suppressed no walk starts, so the walks begun before the
+  // invalidation end and the suppression clears within one walk's time.
+  logic fill_block_q;
+
+  assign alloc_grant = alloc_valid && !walk_hold && !fill_block_q && (join_found || |slot_free);
   assign alloc_slot  = join_found ? join_slot : free_slot;
   assign alloc_new   = alloc_grant && !join_found;
 
@@ -322,6 +327,11 @@
   assign pwc_lookup_gpa   = cache_gpa_q;
   assign cache_update     = cache_state_q == CACHE_WAIT && pwc_rsp_valid;
 
+  // PWC_MISS turns every hit into a miss, so the walk reads the host tables.
+  logic pwc_hit;
+
+  assign pwc_hit = pwc_rsp_hit && !ctrl_pwc_miss;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       cache_state_q <= CACHE_IDLE;
@@ -402,8 +412,17 @@
   // busy slot. Each enable is tested until its fill is written, and one that
   // falls ends the fill step without a write, so a slot never waits on it.
   assign any_slot_busy         = |slot_busy || pwc_fill_pending_q;
-  assign tlb_fill_write_enable = fill_pending_q && fill_write_q;
-  assign pwc_fill_write_enable = pwc_fill_pending_q;
+  assign tlb_fill_write_enable = fill_pending_q && fill_write_q && !fill_block_q;
+  assign pwc_fill_write_enable = pwc_fill_pending_q && !fill_block_q;
+
+  // FILL SUPPRESSION
+  // Set by an invalidation while a walk is in flight, and clear in the first
+  // cycle with none. Its results are delivered but written nowhere, since
+  // they may have been read from tables that the invalidation retired. A
+  // reset frees every slot, so the flag clears in reset without a term.
+  always_ff @(posedge clk) begin
+    fill_block_q <= any_slot_busy && (inv_accept || fill_block_q);
+  end
 
   assign fill_valid     = tlb_fill_write_enable;
   assign fill_end       = fill_pending_q && (fill_ack || !tlb_fill_write_enable);
@@ -512,7 +531,7 @@
         end
 
         if (cache_update && cache_slot_q == SLOT_W'(s)) begin
-          if (pwc_rsp_hit) begin
+          if (pwc_hit) begin
             step_q[s] <= STEP_GUEST;
             host_q[s] <= pwc_rsp_hpa;
           end else begin
