--- a/tb/cde_memory_enables.sv
+++ b/tb/cde_memory_enables.sv
@@ -31,20 +31,130 @@
 
 endmodule
 
+module cde_clock_pin_monitor #(
+  parameter string PIN = "clk"
+) (
+  input clk,
+  input enable,
+  input pin
+);
+
+  localparam int SHOWN_ERRORS = 10;
+
+  string name;
+  realtime rises [$];
+  realtime edge_time;
+  bit edge_known = 0;
+  bit edge_enabled;
+  bit enable_seen = 0;
+  longint edges_judged = 0;
+  int errors = 0;
+
+  initial begin
+    name = $sformatf("%m");
+    for (int i = name.len() - 1; i > 0; i--) begin
+      if (name[i] == ".") begin
+        name = name.substr(0, i - 1);
+        break;
+      end
+    end
+    name = {name, ".", PIN};
+  end
+
+  function automatic void error(string message);
+    errors++;
+    if (errors <= SHOWN_ERRORS)
+      $display("BENCH ERROR at %0.3f ns: memory clock pin %s: %s", $realtime, name, message);
+  endfunction
+
+  always @(posedge pin)
+    rises.push_back($realtime);
+
+  // an edge is judged at the next one from the times of the pin's rises, so the order of events within a time step
+  // does not matter. The memory gates have no reset term, so no reset pauses the check once the enable is known.
+  always @(posedge clk) begin
+    int on_edge;
+    int elsewhere;
+    on_edge = 0;
+    elsewhere = 0;
+    while (rises.size() > 0 && rises[0] < $realtime) begin
+      if (edge_known && rises[0] == edge_time)
+        on_edge++;
+      else if (edge_known)
+        elsewhere++;
+      void'(rises.pop_front());
+    end
+
+    if (edge_known) begin
+      edges_judged++;
+      if (on_edge != int'(edge_enabled))
+        error($sformatf("%0d rising edges at the clk edge of %0.3f ns, whose enable is %b", on_edge, edge_time,
+                        edge_enabled));
+      if (elsewhere != 0)
+        error($sformatf("%0d rising edges after the clk edge of %0.3f ns and before the next", elsewhere, edge_time));
+    end
+
+    if ($isunknown(enable)) begin
+      if (enable_seen)
+        error("unknown enable");
+      edge_known = 0;
+    end else begin
+      enable_seen = 1;
+      edge_known = 1;
+      edge_enabled = enable;
+      edge_time = $realtime;
+    end
+  end
+
+  final begin
+    if (edges_judged == 0)
+      error("no clk edge judged");
+    if (errors > 0)
+      $display("BENCH FAIL: %0d errors at memory clock pin %s", errors, name);
+  end
+
+endmodule
+
+// the ungated clk of the block, since each macro's own clock pin is gated
 bind fakeram_256x64 cde_enable_monitor enable_monitor (
-  .clk          (clk),
+  .clk          (pochard_cde.clk),
   .read_enable  (ce_in & ~we_in),
   .write_enable (ce_in & we_in)
 );
 
 bind fakeram7_256x32 cde_enable_monitor enable_monitor (
-  .clk          (clk),
+  .clk          (pochard_cde.clk),
   .read_enable  (ce_in & ~we_in),
   .write_enable (ce_in & we_in)
 );
 
 bind fakeregfile_64x64 cde_enable_monitor enable_monitor (
-  .clk          (rclk),
+  .clk          (pochard_cde.clk),
   .read_enable  (ren_in),
   .write_enable (wen_in)
 );
+
+// edges at each macro clock pin
+bind fakeram_256x64 cde_clock_pin_monitor #(.PIN("clk")) clock_pin_monitor (
+  .clk    (pochard_cde.clk),
+  .enable (ce_in),
+  .pin    (clk)
+);
+
+bind fakeram7_256x32 cde_clock_pin_monitor #(.PIN("clk")) clock_pin_monitor (
+  .clk    (pochard_cde.clk),
+  .enable (ce_in),
+  .pin    (clk)
+);
+
+bind fakeregfile_64x64 cde_clock_pin_monitor #(.PIN("rclk")) read_clock_pin_monitor (
+  .clk    (pochard_cde.clk),
+  .enable (ren_in),
+  .pin    (rclk)
+);
+
+bind fakeregfile_64x64 cde_clock_pin_monitor #(.PIN("wclk")) write_clock_pin_monitor (
+  .clk    (pochard_cde.clk),
+  .enable (wen_in),
+  .pin    (wclk)
+);
