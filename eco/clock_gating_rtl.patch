diff -ru a/rtl/crc_cfg_sync.sv b/rtl/crc_cfg_sync.sv
--- a/rtl/crc_cfg_sync.sv	2026-12-26 20:04:42.360124231 +0000
+++ b/rtl/crc_cfg_sync.sv	2026-12-26 20:04:50.055910122 +0000
@@ -12,6 +12,7 @@
 
   input  logic        clk,
   input  logic        clk_reset_n,
+  input  logic        test_enable,
   output logic [15:0] chan_enable,
   output logic [15:0] chan_fcs32,
   output logic [15:0] len_min,
@@ -114,13 +115,25 @@
   end
 
   // APPLIED COPY
-  always_ff @(posedge clk) begin
+  logic copy_load;
+  logic copy_clk;
+
+  assign copy_load = ~clk_reset_n | (request_sync & ~ack_q);
+
+  crc_clock_gate u_copy_clock_gate (
+    .clk         (clk),
+    .enable      (copy_load),
+    .test_enable (test_enable),
+    .gclk        (copy_clk)
+  );
+
+  always_ff @(posedge copy_clk) begin
     if (!clk_reset_n) begin
       chan_enable <= 16'h0000;
       chan_fcs32 <= 16'hFFFF;
       len_min <= 16'h0004;
       len_max <= 16'h2580;
-    end else if (request_sync & ~ack_q) begin
+    end else begin
       chan_enable <= hold_q[15:0];
       chan_fcs32 <= hold_q[31:16];
       len_min <= hold_q[47:32];
diff -ru a/rtl/crc_channel_state.sv b/rtl/crc_channel_state.sv
--- a/rtl/crc_channel_state.sv	2026-12-26 20:04:42.360199873 +0000
+++ b/rtl/crc_channel_state.sv	2026-12-26 20:06:13.064194805 +0000
@@ -3,6 +3,7 @@
   import crc_pkg::*;
 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        reset_request,
   input  logic        stop,
   input  logic [15:0] chan_enable,
@@ -57,12 +58,12 @@
   end
 
   // CHANNEL STATE
-  // The per-channel words are packed arrays, so that synthesis names every bit as the RTL
-  // does. As unpacked arrays they were mapped as memories, whose flops carry one flat index.
-  logic [15:0][31:0] residue_q;
-  logic [15:0][15:0] length_q;
-  logic [15:0] error_q;
-  logic [15:0] fcs32_q;
+  // The frame flags are packed arrays, so that synthesis names every bit as the RTL does. As
+  // unpacked arrays they were mapped as memories, whose flops carry one flat index.
+  logic [15:0][31:0] chan_residue;
+  logic [15:0][15:0] chan_length;
+  logic [15:0] chan_error;
+  logic [15:0] chan_fcs32;
   logic [15:0] in_frame_q;
   logic [15:0] flush_q;
 
@@ -78,13 +79,13 @@
     read_residue = '0;
     read_length = '0;
     for (int chan = 0; chan < 16; chan++) begin
-      read_residue = read_residue | (residue_q[chan] & {32{prefix_chan_select[chan]}});
-      read_length = read_length | (length_q[chan] & {16{prefix_chan_select[chan]}});
+      read_residue = read_residue | (chan_residue[chan] & {32{prefix_chan_select[chan]}});
+      read_length = read_length | (chan_length[chan] & {16{prefix_chan_select[chan]}});
     end
   end
 
-  assign read_error = |(error_q & prefix_chan_select);
-  assign read_fcs32 = |(fcs32_q & prefix_chan_select);
+  assign read_error = |(chan_error & prefix_chan_select);
+  assign read_fcs32 = |(chan_fcs32 & prefix_chan_select);
   assign read_in_frame = |(in_frame_q & prefix_chan_select);
   assign read_flush = |(flush_q & prefix_chan_select);
 
@@ -162,15 +163,37 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int chan = 0; chan < 16; chan++) begin
-      if (prefix_accept & prefix_chan_select[chan]) begin
-        residue_q[chan] <= next_residue;
-        length_q[chan] <= next_length;
-        error_q[chan] <= next_error;
-        fcs32_q[chan] <= next_fcs32;
-      end
+  // A channel's residue, length and flags change only when its word is accepted, so each
+  // channel's group is clocked through a gate of its own.
+  logic [15:0] chan_write;
+  logic [15:0] chan_clk;
+
+  assign chan_write = {16{prefix_accept}} & prefix_chan_select;
+
+  for (genvar chan = 0; chan < 16; chan++) begin : g_chan
+    crc_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (chan_write[chan]),
+      .test_enable (test_enable),
+      .gclk        (chan_clk[chan])
+    );
+
+    logic [31:0] residue_q;
+    logic [15:0] length_q;
+    logic        error_q;
+    logic        fcs32_q;
+
+    always_ff @(posedge chan_clk[chan]) begin
+      residue_q <= next_residue;
+      length_q <= next_length;
+      error_q <= next_error;
+      fcs32_q <= next_fcs32;
     end
+
+    assign chan_residue[chan] = residue_q;
+    assign chan_length[chan] = length_q;
+    assign chan_error[chan] = error_q;
+    assign chan_fcs32[chan] = fcs32_q;
   end
 
   // LANE STATUS
diff -ru a/rtl/crc_port_counters.sv b/rtl/crc_port_counters.sv
--- a/rtl/crc_port_counters.sv	2026-12-26 20:04:42.361426981 +0000
+++ b/rtl/crc_port_counters.sv	2026-12-26 20:05:00.604011943 +0000
@@ -4,6 +4,7 @@
   input  logic        rst_n,            // synchronized clk-domain reset
   input  logic        pclk,
   input  logic        presetn,          // synchronized pclk-domain reset
+  input  logic        test_enable,
 
   input  logic        pb_valid,
   input  logic [7:0]  pb_sof,
@@ -139,12 +140,23 @@
   logic [15:0] open_q;
   logic        chan_open;
 
+  logic        open_load;
+  logic        open_clk;
+
   assign chan_open = open_q[class_chan_q];
+  assign open_load = ~reset_n_q | class_valid_q;
 
-  always_ff @(posedge clk) begin
+  crc_clock_gate u_open_clock_gate (
+    .clk         (clk),
+    .enable      (open_load),
+    .test_enable (test_enable),
+    .gclk        (open_clk)
+  );
+
+  always_ff @(posedge open_clk) begin
     if (!reset_n_q) begin
       open_q <= 16'd0;
-    end else if (class_valid_q) begin
+    end else begin
       open_q[class_chan_q] <= class_opens_q | (chan_open & class_keeps_q);
     end
   end
@@ -171,24 +183,72 @@
   logic [31:0] frame_count_q;
   logic [31:0] abort_count_q;
 
-  always_ff @(posedge clk) begin
+  // A counter is clocked only when it adds, restarts or resets, since it holds its value
+  // otherwise.
+  logic [COUNTERS-1:0] count_load;
+  logic [COUNTERS-1:0] count_clk;
+
+  assign count_load[0] = ~reset_n_q | restart | |add_good_q;
+  assign count_load[1] = ~reset_n_q | restart | |add_fcs_q;
+  assign count_load[2] = ~reset_n_q | restart | |add_length_q;
+  assign count_load[3] = ~reset_n_q | restart | |add_frame_q;
+  assign count_load[4] = ~reset_n_q | restart | add_abort_q;
+
+  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_count_gate
+    crc_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (count_load[counter]),
+      .test_enable (test_enable),
+      .gclk        (count_clk[counter])
+    );
+  end
+
+  always_ff @(posedge count_clk[0]) begin
     if (!reset_n_q) begin
       good_count_q <= 32'd0;
-      fcs_count_q <= 32'd0;
-      length_count_q <= 32'd0;
-      frame_count_q <= 32'd0;
-      abort_count_q <= 32'd0;
     end else if (restart) begin
       good_count_q <= {28'd0, add_good_q};
-      fcs_count_q <= {28'd0, add_fcs_q};
-      length_count_q <= {28'd0, add_length_q};
-      frame_count_q <= {28'd0, add_frame_q};
-      abort_count_q <= {31'd0, add_abort_q};
     end else begin
       good_count_q <= good_count_q + {28'd0, add_good_q};
+    end
+  end
+
+  always_ff @(posedge count_clk[1]) begin
+    if (!reset_n_q) begin
+      fcs_count_q <= 32'd0;
+    end else if (restart) begin
+      fcs_count_q <= {28'd0, add_fcs_q};
+    end else begin
       fcs_count_q <= fcs_count_q + {28'd0, add_fcs_q};
+    end
+  end
+
+  always_ff @(posedge count_clk[2]) begin
+    if (!reset_n_q) begin
+      length_count_q <= 32'd0;
+    end else if (restart) begin
+      length_count_q <= {28'd0, add_length_q};
+    end else begin
       length_count_q <= length_count_q + {28'd0, add_length_q};
+    end
+  end
+
+  always_ff @(posedge count_clk[3]) begin
+    if (!reset_n_q) begin
+      frame_count_q <= 32'd0;
+    end else if (restart) begin
+      frame_count_q <= {28'd0, add_frame_q};
+    end else begin
       frame_count_q <= frame_count_q + {28'd0, add_frame_q};
+    end
+  end
+
+  always_ff @(posedge count_clk[4]) begin
+    if (!reset_n_q) begin
+      abort_count_q <= 32'd0;
+    end else if (restart) begin
+      abort_count_q <= {31'd0, add_abort_q};
+    end else begin
       abort_count_q <= abort_count_q + {31'd0, add_abort_q};
     end
   end
@@ -211,10 +271,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (capture) begin
-      hold_q <= {abort_count_q, frame_count_q, length_count_q, fcs_count_q, good_count_q};
-    end
+  logic                      hold_clk;
+
+  crc_clock_gate u_hold_clock_gate (
+    .clk         (clk),
+    .enable      (capture),
+    .test_enable (test_enable),
+    .gclk        (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_q <= {abort_count_q, frame_count_q, length_count_q, fcs_count_q, good_count_q};
   end
 
   // PCLK DOMAIN
@@ -341,11 +408,22 @@
 
   // Snapshot copy
   logic [COUNTERS*32-1:0] copy_q;
+  logic                   copy_load;
+  logic                   copy_clk;
 
-  always_ff @(posedge pclk) begin
+  assign copy_load = ~preset_n_q | (snapshot_done & ~snapshot_error);
+
+  crc_clock_gate u_copy_clock_gate (
+    .clk         (pclk),
+    .enable      (copy_load),
+    .test_enable (test_enable),
+    .gclk        (copy_clk)
+  );
+
+  always_ff @(posedge copy_clk) begin
     if (!preset_n_q) begin
       copy_q <= '0;
-    end else if (snapshot_done & ~snapshot_error) begin
+    end else begin
       copy_q <= hold_q;
     end
   end
diff -ru a/rtl/crc_tile.sv b/rtl/crc_tile.sv
--- a/rtl/crc_tile.sv	2026-12-26 20:04:42.361377207 +0000
+++ b/rtl/crc_tile.sv	2026-12-26 20:04:50.055552117 +0000
@@ -155,6 +155,7 @@
     .applied      (applied),
     .clk          (clk),
     .clk_reset_n  (clk_reset_n),
+    .test_enable  (scan_en),
     .chan_enable  (chan_enable),
     .chan_fcs32   (chan_fcs32),
     .len_min      (len_min),
@@ -305,6 +306,7 @@
 
   crc_channel_state u_channel_state (
     .clk                   (switched_clk),
+    .test_enable           (scan_en),
     .reset_request         (switched_reset),
     .stop                  (pwr_stop_q),
     .chan_enable           (chan_enable),
diff -ru a/rtl/guntur_crc.sv b/rtl/guntur_crc.sv
--- a/rtl/guntur_crc.sv	2026-12-26 20:04:42.360903393 +0000
+++ b/rtl/guntur_crc.sv	2026-12-26 20:05:00.604469937 +0000
@@ -520,6 +520,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[0]),
     .pb_sof            (pb_sof[7:0]),
     .pb_eof            (pb_eof[7:0]),
@@ -550,6 +551,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[1]),
     .pb_sof            (pb_sof[15:8]),
     .pb_eof            (pb_eof[15:8]),
@@ -580,6 +582,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[2]),
     .pb_sof            (pb_sof[23:16]),
     .pb_eof            (pb_eof[23:16]),
@@ -610,6 +613,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[3]),
     .pb_sof            (pb_sof[31:24]),
     .pb_eof            (pb_eof[31:24]),
@@ -640,6 +644,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[4]),
     .pb_sof            (pb_sof[39:32]),
     .pb_eof            (pb_eof[39:32]),
@@ -670,6 +675,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[5]),
     .pb_sof            (pb_sof[47:40]),
     .pb_eof            (pb_eof[47:40]),
@@ -700,6 +706,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[6]),
     .pb_sof            (pb_sof[55:48]),
     .pb_eof            (pb_eof[55:48]),
@@ -730,6 +737,7 @@
     .rst_n             (clk_rst_n),
     .pclk              (pclk),
     .presetn           (pclk_rst_n),
+    .test_enable       (scan_en),
     .pb_valid          (pb_valid[7]),
     .pb_sof            (pb_sof[63:56]),
     .pb_eof            (pb_eof[63:56]),
