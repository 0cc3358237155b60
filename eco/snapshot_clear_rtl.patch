diff -ru a/rtl/crc_port_counters.sv b/rtl/crc_port_counters.sv
--- a/rtl/crc_port_counters.sv	2026-12-26 06:37:54.805583186 +0000
+++ b/rtl/crc_port_counters.sv	2026-12-26 06:37:54.993894019 +0000
@@ -18,6 +18,7 @@
   input  logic        penable,
   input  logic        pwrite,
   input  logic [7:2]  paddr,
+  input  logic        pwdata_lsb,       // SNAPSHOT bit 0, CLEAR
 
   input  logic        tile_psel,
   input  logic [31:0] tile_prdata,
@@ -163,6 +164,7 @@
   end
 
   // Counters
+  logic        restart;
   logic [31:0] good_count_q;
   logic [31:0] fcs_count_q;
   logic [31:0] length_count_q;
@@ -176,6 +178,12 @@
       length_count_q <= 32'd0;
       frame_count_q <= 32'd0;
       abort_count_q <= 32'd0;
+    end else if (restart) begin
+      good_count_q <= {28'd0, add_good_q};
+      fcs_count_q <= {28'd0, add_fcs_q};
+      length_count_q <= {28'd0, add_length_q};
+      frame_count_q <= {28'd0, add_frame_q};
+      abort_count_q <= {31'd0, add_abort_q};
     end else begin
       good_count_q <= good_count_q + {28'd0, add_good_q};
       fcs_count_q <= fcs_count_q + {28'd0, add_fcs_q};
@@ -188,8 +196,13 @@
   // Snapshot, clk side
   logic                      request_sync;
   logic                      ack_q;
+  logic                      capture;
+  logic                      clear_q;
   logic [COUNTERS*32-1:0]    hold_q;
 
+  assign capture = reset_n_q & request_sync & ~ack_q;
+  assign restart = capture & clear_q;
+
   always_ff @(posedge clk) begin
     if (!reset_n_q) begin
       ack_q <= 1'b0;
@@ -199,7 +212,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (reset_n_q & request_sync & ~ack_q) begin
+    if (capture) begin
       hold_q <= {abort_count_q, frame_count_q, length_count_q, fcs_count_q, good_count_q};
     end
   end
@@ -297,6 +310,15 @@
     end
   end
 
+  // CLEAR follows the write data while the request is low and is held while it is high, so
+  // the clk side reads it at the capture edge after it has been stable for two synchronizer
+  // stages. It has no reset, so that presetn cannot change it under a capture in progress.
+  always_ff @(posedge pclk) begin
+    if (!request_q) begin
+      clear_q <= pwdata_lsb;
+    end
+  end
+
   // A clk-domain reset during the access ends it at once with an error. The
   // handshake still runs to its end, but its result is not copied.
   always_ff @(posedge pclk) begin
diff -ru a/rtl/guntur_crc.sv b/rtl/guntur_crc.sv
--- a/rtl/guntur_crc.sv	2026-12-26 06:37:54.805709446 +0000
+++ b/rtl/guntur_crc.sv	2026-12-26 06:37:54.994317333 +0000
@@ -532,6 +532,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[0]),
     .tile_prdata       (tile_prdata[0]),
     .tile_pready       (tile_pready[0]),
@@ -561,6 +562,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[1]),
     .tile_prdata       (tile_prdata[1]),
     .tile_pready       (tile_pready[1]),
@@ -590,6 +592,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[2]),
     .tile_prdata       (tile_prdata[2]),
     .tile_pready       (tile_pready[2]),
@@ -619,6 +622,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[3]),
     .tile_prdata       (tile_prdata[3]),
     .tile_pready       (tile_pready[3]),
@@ -648,6 +652,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[4]),
     .tile_prdata       (tile_prdata[4]),
     .tile_pready       (tile_pready[4]),
@@ -677,6 +682,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[5]),
     .tile_prdata       (tile_prdata[5]),
     .tile_pready       (tile_pready[5]),
@@ -706,6 +712,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[6]),
     .tile_prdata       (tile_prdata[6]),
     .tile_pready       (tile_pready[6]),
@@ -735,6 +742,7 @@
     .penable           (bus_penable),
     .pwrite            (bus_pwrite),
     .paddr             (bus_paddr[7:2]),
+    .pwdata_lsb        (bus_pwdata[0]),
     .tile_psel         (tile_psel[7]),
     .tile_prdata       (tile_prdata[7]),
     .tile_pready       (tile_pready[7]),
