diff -ru a/tb/guntur_crc_tb.sv b/tb/guntur_crc_tb.sv
--- a/tb/guntur_crc_tb.sv	2026-12-28 00:15:38.171680571 +0000
+++ b/tb/guntur_crc_tb.sv	2026-12-28 00:15:41.719119933 +0000
@@ -19,6 +19,7 @@
   string part = "";
   string clear_part = "";         // +clear names the CLEAR phase that follows the test
   string gate_part = "";          // +gate names the clock gating phase that follows it
+  string grade_part = "";         // +grade names the speed grade phase that follows them
   int seed = 1;
   longint trace_from = NEVER;     // +trace_from, +trace_to, +trace_port print the scoreboard's choices
   longint trace_to = NEVER;
@@ -1715,6 +1716,7 @@
     void'($value$plusargs("part=%s", part));
     void'($value$plusargs("clear=%s", clear_part));
     void'($value$plusargs("gate=%s", gate_part));
+    void'($value$plusargs("grade=%s", grade_part));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("trace_from=%d", trace_from));
     void'($value$plusargs("trace_to=%d", trace_to));
diff -ru a/tb/guntur_crc_tb_tests.sv b/tb/guntur_crc_tb_tests.sv
--- a/tb/guntur_crc_tb_tests.sv	2026-12-28 00:15:38.171808259 +0000
+++ b/tb/guntur_crc_tb_tests.sv	2026-12-28 00:36:09.350099720 +0000
@@ -54,6 +54,13 @@
       "counters": gate_counters();
       default: fail($sformatf("bench: unknown clock gating phase %s", gate_part));
     endcase
+    case (grade_part)
+      "": ;
+      "traffic": grade_traffic();
+      "resets": grade_resets();
+      "apply": grade_apply();
+      default: fail($sformatf("bench: unknown speed grade phase %s", grade_part));
+    endcase
     finish();
   endtask
 
@@ -1571,3 +1578,328 @@
     ticks(300);
     check_totals("with the counters at rest");
   endtask
+
+  // SPEED GRADE PHASES
+  // pclk stays at 10 ns when clk changes, so every time that a handshake spends on pclk is
+  // converted here to clk cycles at the run's period.
+  localparam real PCLK_NS = 10.0;
+
+  function automatic int pclk_span(input real pclk_cycles);
+    return int'($ceil(pclk_cycles * PCLK_NS / period_ns - 1.0e-6));
+  endfunction
+
+  // A sweep that steps this far lands in every pclk cycle
+  function automatic int pclk_step();
+    return int'($floor(PCLK_NS / period_ns + 1.0e-6));
+  endfunction
+
+  // The interface's 16 pclk cycles after a reset ends, with the 2 of slack that the other
+  // phases allow
+  function automatic longint apply_deadline();
+    return tick + pclk_span(18);
+  endfunction
+
+  // ABORTS AT THE CLEAR CAPTURE EDGE
+  // The SOF that cuts a carried frame is timed from the first cycle of the access itself, since
+  // the number of clk cycles to the next pclk edge depends on the period.
+  task automatic abort_at_capture(input int p, input int offset);
+    fork
+      begin
+        longint drive_at;
+        int chan;
+        @(posedge psel);
+        drive_at = tick + capture_lo + 1 - LATENCY + offset;
+        while (tick < drive_at - 1) @(negedge clk);
+        chan = -1;
+        for (int c = 0; c < CHANNELS; c++) if (chan < 0 && ch_in[p][c]) chan = c;
+        if (chan >= 0) directed[p].push_back(dword(chan, 8'hFF, 8'h01, 8'h00));
+      end
+    join_none
+  endtask
+
+  task automatic grade_traffic();
+    cfg_t c [PORTS];
+    longint ends_from;
+    longint aborts_from;
+    quiesce();
+    for (int p = 0; p < PORTS; p++) begin
+      c[p] = cfg_make(16'hFFFF, 16'(rnd(-1, 65536)), 5, 9600);
+      cfg_program(p, c[p]);
+    end
+    cfg_confirm_all();
+    all_ports_channels(16, 16'hFFFF);
+    all_ports_profile(5, 5, 12, 0, 10, 0, 6);
+    resume_traffic();
+    ticks(LAG + 40);
+
+    // capture edge at this period
+    capture_lo = 1000;
+    capture_hi = -1;
+    for (int p = 0; p < PORTS; p++) clear_snapshot(p, 1'b1);
+    if (capture_hi < 0) fail("bench: no CLEAR capture edge was located");
+    $display("CASES grade traffic: capture %0d to %0d clk cycles into the access at %0.3f ns", capture_lo, capture_hi, period_ns);
+
+    // aborts from two cycles before to two after the capture edge, on every port
+    ends_from = edges_with_ends;
+    aborts_from = edges_with_aborts;
+    for (int round = 0; round < 5; round++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        abort_at_capture(p, (round + p) % 5 - 2);
+        clear_snapshot(p, 1'b1);
+      end
+    end
+    $display("CASES grade traffic: of %0d CLEAR snapshots, capture edges with ends %0d, with aborts %0d",
+             5 * PORTS, edges_with_ends - ends_from, edges_with_aborts - aborts_from);
+    if (edges_with_ends == ends_from) fail("bench: no CLEAR capture edge of the speed grade phase counted a frame end");
+    if (edges_with_aborts == aborts_from) fail("bench: no CLEAR capture edge of the speed grade phase counted an abort");
+    check_totals("with aborts at the capture edge");
+  endtask
+
+  // RESETS IN EACH STEP OF A CLEAR SNAPSHOT
+  // Each reset falls a given number of clk cycles after the access's first cycle. An rst_n that
+  // falls before the capture edge must end the access with pslverr, and an access that completes
+  // must hold the counts of an edge before the fall.
+  int grade_cut = 0;              // rst_n trials ended with pslverr
+  int grade_completed = 0;        // rst_n trials that fell inside the access and completed
+  int grade_zero_readings = 0;    // first readings after rst_n with nothing counted since
+
+  // Every cycle from 5 before the capture edge to 5 after it, else one in each pclk cycle
+  function automatic int grade_sweep_next(input int k);
+    if (k >= capture_lo - 5 && k < capture_hi + 6) return k + 1;
+    if (k < capture_lo - 5 && k + pclk_step() > capture_lo - 5) return capture_lo - 5;
+    return k + pclk_step();
+  endfunction
+
+  task automatic grade_reset_trial(input int p, input int kind, input int k);
+    logic a_err;
+    longint a_start;
+    longint a_end;
+    longint fell;
+    longint hi;
+    logic [31:0] v [5];
+    logic [31:0] zero [5];
+    logic err;
+    real rise_at;
+    logic late_bit;
+    for (int i = 0; i < 5; i++) zero[i] = '0;
+    late_bit = k % 4 == 2;
+
+    ticks(20 + int'(rnd(-1, 30)));
+    rise_at = 0.0;
+    fork
+      begin
+        longint at;
+        @(posedge psel);
+        at = tick + k;
+        while (tick < at) @(negedge clk);
+        #0.1;
+        if (kind == 0) begin
+          rst_n = 1'b0;
+          repeat (64) @(negedge clk);
+          #0.1;
+          rst_n = 1'b1;
+        end else begin
+          presetn = 1'b0;
+          #40.0;
+          presetn = 1'b1;
+        end
+        rise_at = $realtime;
+      end
+    join_none
+    apb_access(1'b1, COUNTER_BASE + 16'(p * 16'h100), snapshot_data(1'b1));
+    clear_count++;
+    a_err = apb_err;
+    a_start = apb_start;
+    a_end = apb_end;
+    while (tick <= a_start + k) @(negedge clk);
+
+    if (kind == 0) begin
+      fell = rst_fell_at - a_start;
+      if (!a_err && fell < capture_lo)
+        fail($sformatf("port %0d CLEAR snapshot completed although rst_n fell %0d cycles into it, before the capture edge at %0d (interface, Where requests meet: rst_n during a snapshot)",
+                       p, fell, capture_lo));
+      if (a_err) grade_cut++;
+      if (!a_err && rst_fell_at <= a_end) grade_completed++;
+      if (!a_err) begin
+        read_copies(p, v, err);
+        base_set[p].delete();
+        base_set[p].push_back(base_prior[p]);
+        hi = rst_fell_at < a_end ? rst_fell_at : a_end;
+        if (err || !reading_fits(p, counts_pack(v), a_start - 4, hi, 1'b1))
+          fail($sformatf("port %0d CLEAR snapshot %s, completed with rst_n falling %0d cycles into it, matches no clk edge of the access before the fall (interface, Where requests meet: rst_n during a snapshot)",
+                         p, counts_image(v), fell));
+        for (int i = 0; i < 5; i++) copy_view[p][i] = v[i];
+        base_set[p].delete();
+        base_set[p].push_back('0);
+      end else if (k % 4 == 1) begin
+        // a second write while the first handshake is still held by the reset
+        snapshot_clear_check(p, 1'b0, -1);
+        if (snap_ok && snap_read != '0)
+          fail($sformatf("port %0d SNAPSHOT after one cut by rst_n read %s, expected 0 (interface, Where requests meet: rst_n during a CLEAR snapshot)",
+                         p, counts_image_packed(snap_read)));
+      end
+      while (rise_at == 0.0) @(negedge clk);
+
+      // the first SNAPSHOT that the interface serves after rst_n, or a read of the copies there
+      start_access_at(rise_at + 5.0 * PCLK_NS);
+      if (k % 2 == 0) begin
+        snapshot_clear_check(p, late_bit, 1);
+        if (late_bit) clear_count++;
+        // with nothing counted since rst_n up to the access's end, every capture edge reads 0
+        if (snap_ok && counts_at(p, snap_end) == '0) begin
+          grade_zero_readings++;
+          if (snap_read != '0)
+            fail($sformatf("port %0d SNAPSHOT after rst_n read %s with nothing counted since the reset, expected 0 (interface, Where requests meet: rst_n during a CLEAR snapshot)",
+                           p, counts_image_packed(snap_read)));
+        end
+      end else begin
+        expect_copies(p, copy_view[p], "after rst_n met a CLEAR snapshot");
+      end
+      cfg_confirm_by(p, apply_deadline());
+      wait_active();
+    end else begin
+      while (rise_at == 0.0) @(negedge clk);
+      fell = preset_fell_at - a_start;
+      // the counter block enters reset up to 4 pclk edges after the fall
+      if (!a_err && fell >= 0 && preset_fell_at <= a_end - pclk_span(4))
+        fail($sformatf("port %0d CLEAR snapshot completed although presetn fell %0d cycles into it (interface, Where requests meet: presetn during a CLEAR snapshot)",
+                       p, fell));
+      // The request can still rise up to 4 pclk edges after an early fall, and the clk side
+      // then captures within 3 clk edges of seeing it.
+      if (!a_err) restart_within(p, a_start - 4, a_end, 1'b0);
+      else if (fell > capture_hi + 1) restart_within(p, a_start + capture_lo - 1, a_start + capture_hi + 1, 1'b0);
+      else restart_within(p, a_start, preset_fell_at + pclk_span(4) + 4, 1'b1);
+      sum_open[p] = 1'b1;
+
+      start_after_preset(rise_at);
+      if (k % 2 == 0) begin
+        expect_copies(p, zero, "in the first access after presetn cut a CLEAR snapshot");
+      end else begin
+        fit_hint = "Where requests meet: presetn during a CLEAR snapshot";
+        snapshot_clear_check(p, late_bit, 1);
+        fit_hint = "";
+        if (late_bit) clear_count++;
+      end
+      cfg_confirm_by(p, apply_deadline());
+      cfg_write(p, REG_CHAN_ENABLE, 32'h0000_FFFF);
+      cfg_confirm(p);
+    end
+
+    // counters restarted, and nothing counted since the reset lost
+    ticks(30 + int'(rnd(-1, 30)));
+    clear_snapshot(p, 1'b1);
+  endtask
+
+  task automatic grade_resets();
+    cfg_t c [PORTS];
+    int span;
+    quiesce();
+    for (int p = 0; p < PORTS; p++) begin
+      c[p] = CFG_DEFAULT;
+      c[p].enable = 16'hFFFF;
+      cfg_program(p, c[p]);
+    end
+    cfg_confirm_all();
+    all_ports_channels(16, 16'hFFFF);
+    all_ports_profile(4, 12, 10, 0, 10, 0, 10);
+    resume_traffic();
+    ticks(200);
+
+    // capture edge and length of an undisturbed CLEAR snapshot at this period
+    capture_lo = 1000;
+    capture_hi = -1;
+    span = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      clear_snapshot(p, 1'b1);
+      if (snap_end - snap_start + pclk_span(1) > span) span = int'(snap_end - snap_start) + pclk_span(1);
+    end
+    $display("CASES grade resets: CLEAR snapshot of %0d clk cycles at %0.3f ns, capture %0d to %0d cycles after its start",
+             snap_end - snap_start, period_ns, capture_lo, capture_hi);
+    if (capture_hi < 0) fail("bench: no CLEAR capture edge was located");
+
+    // one port carries the line during the sweeps
+    quiesce();
+    gen_on[2] = 1'b1;
+    clear_snapshot(2, 1'b1);
+    for (int k = 0; k < span; k = grade_sweep_next(k)) grade_reset_trial(2, 0, k);
+    quiesce();
+    for (int p = 0; p < PORTS; p++) cfg_confirm_by(p, apply_deadline());
+    gen_on[5] = 1'b1;
+    clear_snapshot(5, 1'b1);
+    for (int k = 0; k < span; k = grade_sweep_next(k)) grade_reset_trial(5, 1, k);
+    quiesce();
+    for (int p = 0; p < PORTS; p++) cfg_confirm_by(p, apply_deadline());
+
+    for (int p = 0; p < PORTS; p++) cfg_program(p, c[p]);
+    cfg_confirm_all();
+    resume_traffic();
+    ticks(200);
+    check_totals("since the last rst_n of the speed grade phase");
+    $display("CASES grade resets: rst_n in a CLEAR snapshot %0d times ended with pslverr, %0d completed, %0d first readings with nothing counted since",
+             grade_cut, grade_completed, grade_zero_readings);
+    if (grade_cut == 0) fail("bench: no rst_n of the speed grade phase ended a CLEAR snapshot with pslverr");
+    if (grade_completed == 0) fail("bench: no CLEAR snapshot of the speed grade phase completed with rst_n falling inside it");
+    if (grade_zero_readings == 0) fail("bench: no SNAPSHOT of the speed grade phase was taken after rst_n with nothing counted since");
+  endtask
+
+  // RESETS IN EACH CLK CYCLE OF A CONFIGURATION APPLY
+  task automatic grade_apply();
+    cfg_t c [PORTS];
+    logic [15:0] masks [2];
+    longint start;
+    longint took;
+    int span;
+    quiesce();
+    for (int p = 0; p < PORTS; p++) begin
+      c[p] = cfg_make(16'hFFFF, 16'(rnd(-1, 65536)), 6, 80);
+      cfg_program(p, c[p]);
+    end
+    cfg_confirm_all();
+    all_ports_channels(16, 16'hFFFF);
+    all_ports_profile(1, 100, 20, 2, 10, 0, 0);
+    masks[0] = random_mask(9);
+    masks[1] = ~masks[0];
+
+    // The apply runs on pclk and reads APPLIED about 5.5 pclk cycles after its write, so the
+    // sweeps span 6.5 pclk cycles.
+    span = pclk_span(6.5);
+    cfg_write(2, REG_CHAN_ENABLE, {16'h0, masks[1]});
+    start = apb_end;
+    do apb_access(1'b0, tile_addr(2, REG_CFG_STATUS), 32'h0); while (!apb_rdata[1] && apb_start < start + pclk_span(40));
+    took = apb_start - start;
+    $display("CASES grade apply: tile 2 read APPLIED %0d clk cycles after its write at %0.3f ns, sweeps of %0d cycles",
+             took, period_ns, span);
+    if (took > span) fail("bench: the apply outlasts the speed grade phase's reset sweep");
+    cfg_confirm(2);
+    verify_enables(2);
+
+    // rst_n started in each clk cycle of an apply
+    for (longint k = 0; k < span; k++) begin
+      cfg_write(2, REG_CHAN_ENABLE, {16'h0, masks[k % 2]});
+      start = apb_end;
+      while (tick < start + k) @(negedge clk);
+      rst_pulse(64);
+      cfg_confirm_by(2, apply_deadline());
+      expect_read(tile_addr(2, REG_CHAN_ENABLE), {16'h0, masks[k % 2]}, 1'b0, "CHAN_ENABLE after rst_n in an apply");
+      wait_active();
+      verify_enables(2);
+    end
+
+    // presetn started in each clk cycle of an apply
+    for (longint k = 0; k < span; k++) begin
+      cfg_write(2, REG_CHAN_ENABLE, {16'h0, masks[k % 2]});
+      start = apb_end;
+      while (tick < start + k) @(negedge clk);
+      preset_pulse(4);
+      cfg_confirm_by(2, apply_deadline());
+      expect_read(tile_addr(2, REG_CHAN_ENABLE), 32'h0, 1'b0, "CHAN_ENABLE after presetn in an apply");
+      verify_enables(2);
+    end
+
+    for (int p = 0; p < PORTS; p++) cfg_program(p, c[p]);
+    cfg_confirm_all();
+    for (int p = 0; p < PORTS; p++) cfg_readback(p);
+    resume_traffic();
+    ticks(400);
+    final_checks();
+  endtask
