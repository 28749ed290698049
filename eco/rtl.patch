--- a/rtl/cde_apb.v
+++ b/rtl/cde_apb.v
@@ -327,8 +327,10 @@
 
   // status and result
   wire done_rise;
+  wire done_clear;
 
   assign done_rise = acknowledge_sync[3] & ~done_ack & ~core_reset;
+  assign done_clear = local_write & (word == ADDRESS_STATUS) & apb_pwdata[1];
 
   always @(posedge pclk) begin
     if (prst | core_reset) begin
@@ -354,6 +356,9 @@
       if ((state == STATE_WAIT) & (kind == KIND_ABORT) & abort_req & kind_ack & ~core_reset) begin
         busy <= 1'b0;
       end
+      if (done_clear) begin
+        run_done <= 1'b0;
+      end
       if (done_rise) begin
         busy <= 1'b0;
         run_done <= 1'b1;
--- a/rtl/cde_search.v
+++ b/rtl/cde_search.v
@@ -25,6 +25,7 @@
   input      [39:0] fig_value,
   // estimate
   output            est_valid,
+  output            run_end,
   output     [15:0] est_index,
   output     [39:0] est_figure,
   // result for the pclk side
@@ -225,6 +226,20 @@
     end
   end
 
+  // port register of est_valid, low for a run whose best figure is 0
+  // it holds the complement of the port, as the scan flop that the layout gives it has an inverted output only, and it
+  // has no reset of its own: the reset reaches it through the next state
+  wire       estimate_next;
+  wire       estimate_zero;
+  reg        estimate_port_inverted;
+
+  assign estimate_next = ~rst & running & ~abort & block_finished & last_block;
+  assign estimate_zero = (best_figure == 40'd0);
+
+  always @(posedge clk) begin
+    estimate_port_inverted <= ~(estimate_next & ~estimate_zero);
+  end
+
   // result held for the pclk side
   // these have no reset, so that a clk reset while the end of a run crosses cannot hand zeros to the result registers
   reg [15:0] held_index;
@@ -244,7 +259,8 @@
   assign sweep_step = run_step;
   assign fig_done = window_done;
   assign fig_rdata = memory_read_data;
-  assign est_valid = estimate_valid;
+  assign est_valid = ~estimate_port_inverted;
+  assign run_end = estimate_valid;
   assign est_index = estimate_index;
   assign est_figure = estimate_figure;
   assign result_index = held_index;
--- a/rtl/pochard_cde.v
+++ b/rtl/pochard_cde.v
@@ -155,6 +155,7 @@
 
   wire [15:0] result_index;
   wire [39:0] result_figure;
+  wire        run_end;
 
   cde_search u_search (
     .clk         (clk),
@@ -178,6 +179,7 @@
     .fig_valid   (fig_valid),
     .fig_value   (fig_value),
     .est_valid   (est_valid),
+    .run_end     (run_end),
     .est_index   (est_index),
     .est_figure  (est_figure),
     .result_index (result_index),
@@ -205,7 +207,7 @@
     .cand_step   (cand_step),
     .cand_count  (cand_count),
     .block_count (block_count),
-    .est_valid   (est_valid),
+    .est_valid   (run_end),
     .run_index   (result_index),
     .run_figure  (result_figure),
     .fig_req     (fig_req),
