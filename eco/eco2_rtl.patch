--- a/rtl/cde_datapath.v
+++ b/rtl/cde_datapath.v
@@ -119,6 +119,7 @@
   // spectrum sets S0 (banks 0 to 3) and S1 (banks 4 to 7)
   cde_sram_256x64 u_spectrum_bank0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[0]),
     .write      (spectrum_write[0]),
     .address    (spectrum_address[7:0]),
@@ -128,6 +129,7 @@
 
   cde_sram_256x64 u_spectrum_bank1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[1]),
     .write      (spectrum_write[1]),
     .address    (spectrum_address[15:8]),
@@ -137,6 +139,7 @@
 
   cde_sram_256x64 u_spectrum_bank2 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[2]),
     .write      (spectrum_write[2]),
     .address    (spectrum_address[23:16]),
@@ -146,6 +149,7 @@
 
   cde_sram_256x64 u_spectrum_bank3 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[3]),
     .write      (spectrum_write[3]),
     .address    (spectrum_address[31:24]),
@@ -155,6 +159,7 @@
 
   cde_sram_256x64 u_spectrum_bank4 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[4]),
     .write      (spectrum_write[4]),
     .address    (spectrum_address[39:32]),
@@ -164,6 +169,7 @@
 
   cde_sram_256x64 u_spectrum_bank5 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[5]),
     .write      (spectrum_write[5]),
     .address    (spectrum_address[47:40]),
@@ -173,6 +179,7 @@
 
   cde_sram_256x64 u_spectrum_bank6 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[6]),
     .write      (spectrum_write[6]),
     .address    (spectrum_address[55:48]),
@@ -182,6 +189,7 @@
 
   cde_sram_256x64 u_spectrum_bank7 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (spectrum_enable[7]),
     .write      (spectrum_write[7]),
     .address    (spectrum_address[63:56]),
@@ -192,6 +200,7 @@
   // unit phases, mapped like S0
   cde_sram_256x32 u_phase_bank0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (phase_enable[0]),
     .write      (phase_write[0]),
     .address    (phase_address[7:0]),
@@ -201,6 +210,7 @@
 
   cde_sram_256x32 u_phase_bank1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (phase_enable[1]),
     .write      (phase_write[1]),
     .address    (phase_address[15:8]),
@@ -210,6 +220,7 @@
 
   cde_sram_256x32 u_phase_bank2 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (phase_enable[2]),
     .write      (phase_write[2]),
     .address    (phase_address[23:16]),
@@ -219,6 +230,7 @@
 
   cde_sram_256x32 u_phase_bank3 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (phase_enable[3]),
     .write      (phase_write[3]),
     .address    (phase_address[31:24]),
--- a/rtl/cde_rf_64x64.v
+++ b/rtl/cde_rf_64x64.v
@@ -1,5 +1,6 @@
 module cde_rf_64x64 (
   input         clk,
+  input         scan_en,
   input         read_enable,
   input  [5:0]  read_address,
   output [63:0] read_data,
@@ -8,12 +9,30 @@
   input  [63:0] write_data
 );
 
+  wire read_clk;
+  wire write_clk;
+
+  // each port's clock passes only the edges of its accesses, with no reset term
+  cde_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  cde_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_64x64 u_ram (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/cde_search.v
+++ b/rtl/cde_search.v
@@ -1,5 +1,6 @@
 module cde_search (
   input             clk,
+  input             scan_en,
   input             rst,
   input             abort,
   // run request
@@ -70,6 +71,7 @@
 
   cde_rf_64x64 u_figure_memory (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (memory_read),
     .read_address  (memory_read_address),
     .read_data     (memory_read_word),
--- a/rtl/cde_sram_256x32.v
+++ b/rtl/cde_sram_256x32.v
@@ -1,5 +1,6 @@
 module cde_sram_256x32 (
   input         clk,
+  input         scan_en,
   input         enable,
   input         write,
   input  [7:0]  address,
@@ -13,6 +14,7 @@
   reg [31:0] write_data_q;
   reg [31:0] read_data_q;
   wire [31:0] ram_data;
+  wire        ram_clk;
 
   // channel registers on both sides of the macro
   always @(posedge clk) begin
@@ -23,8 +25,17 @@
     read_data_q <= ram_data;
   end
 
+  // the macro sees only the edges of its accesses; no reset term, since a memory needs no edge in reset and
+  // its enable is low there
+  cde_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable_q),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_256x32 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable_q),
     .we_in   (write_q),
     .addr_in (address_q),
--- a/rtl/cde_sram_256x64.v
+++ b/rtl/cde_sram_256x64.v
@@ -1,5 +1,6 @@
 module cde_sram_256x64 (
   input         clk,
+  input         scan_en,
   input         enable,
   input         write,
   input  [7:0]  address,
@@ -13,6 +14,7 @@
   reg [63:0] write_data_q;
   reg [63:0] read_data_q;
   wire [63:0] ram_data;
+  wire        ram_clk;
 
   // channel registers on both sides of the macro
   always @(posedge clk) begin
@@ -23,8 +25,17 @@
     read_data_q <= ram_data;
   end
 
+  // the macro sees only the edges of its accesses; no reset term, since a memory needs no edge in reset and
+  // its enable is low there
+  cde_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (enable_q),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable_q),
     .we_in   (write_q),
     .addr_in (address_q),
--- a/rtl/pochard_cde.v
+++ b/rtl/pochard_cde.v
@@ -159,6 +159,7 @@
 
   cde_search u_search (
     .clk         (clk),
+    .scan_en     (scan_en),
     .rst         (rst),
     .abort       (abort),
     .start       (start),
