--- a/design.json
+++ b/design.json
@@ -93,7 +93,7 @@
       "+test=dim",
       "+test=solver",
       "+test=format",
-      "+test=jtag"
+      "+test=jtag +then=pixblank"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/tcon_tb.sv
+++ b/tb/tcon_tb.sv
@@ -637,11 +637,13 @@
 
   // Latest first bit of a transfer after its cause, in clk cycles
   // The causes are the bench's VSYNC edge for a field, the falling TCK edge in Update-DR for
-  // MBIST start (TCK_UPDATE_NS before tap_dr returns) and the watchdog due time, counted from
-  // the VSYNC edge, for a video loss. The RTL takes 11 to 30, 12 to 20 and 19 to 22 cycles.
+  // MBIST start (TCK_UPDATE_NS before tap_dr returns), the watchdog due time, counted from
+  // the VSYNC edge, for a video loss, and the last rising SCLK edge of the CONTROL write for a
+  // rise of PIX_RESET. The RTL takes 11 to 30, 12 to 20, 19 to 22 and 10 to 18 cycles.
   localparam int FIELD_START_CYCLES = 64;
   localparam int MBIST_START_CYCLES = 32;
   localparam int WATCHDOG_START_CYCLES = 40;
+  localparam int PIX_BLANK_START_CYCLES = 40;
   localparam real TCK_UPDATE_NS = 50.0;
 
   event field_started;
@@ -1926,6 +1928,13 @@
     $display("mbist: status %07h after %0d polls (t=%0t)", out[26:0], polls, $realtime);
     $display("FIGURE window_end_ns %0d", longint'($realtime));
     if (!out[0]) fail("MBIST never set DONE");
+
+    // The end of the run raises PIX_RESET, which sends a blank transfer after the start's
+    led_checks_pending++;
+    fork
+      blank_check("blank transfer at the end of MBIST", t_start + (MBIST_START_CYCLES + 512 * 8 + 16) * clk_period,
+                  $realtime + MBIST_START_CYCLES * clk_period, lmon.link_epoch);
+    join_none
     if (out[1]) fail("MBIST RUNNING with DONE");
     if (out[26] || out[12:2] != 0) fail($sformatf("MBIST fails %03h, first at macro %0d address %0d",
                                                   out[12:2], out[25:22], out[21:13]));
@@ -2136,16 +2145,31 @@
 
   // Pixel-path reset through CONTROL in mid-field, after the solve
   task automatic pixel_reset_pulse(bit [31:0] control, real hold_ns);
+    realtime t_edge;
     @(field_started);
     wait_settled();
     pmon.suspend();
     close_field(1'b0);
     pix_held = 1;
     if (control[1]) solver_held = 1;
-    reg_write(REG_CONTROL, control);
+    t_edge = $realtime + 5700;
+    spi_write_at(REG_CONTROL, control, t_edge);
+    led_checks_pending++;
+    fork
+      blank_check("blank transfer after PIX_RESET rose", t_edge, t_edge + PIX_BLANK_START_CYCLES * clk_period,
+                  lmon.link_epoch);
+    join_none
     sched.reset_pixel_path();
     if (control[1]) sched.reset_solver($realtime);
+
+    // Hold the reset until the blank transfer is latched, because a field after the release
+    // would drop it. Then release it just after a VSYNC, which a release while VSYNC is high
+    // would take as a field start.
     #(hold_ns);
+    delay_until(t_edge + (PIX_BLANK_START_CYCLES + 512 * 8 + 16) * clk_period);
+    @(vsync_sent);
+    wait (vid_vsync == 0);
+    #(2000);
     reg_write(REG_CONTROL, 32'h0);
     // First access after the release: a pixel table read
     reg_expect("degamma read after the pixel-path reset", 16'(BASE_DEGAMMA + 2 * PALETTE[6]),
@@ -2224,6 +2248,27 @@
     sweep_led_from = -1;
   endtask
 
+  // A rise of PIX_RESET, written up to t_edge, drops the zero transfer in flight for a blank one
+  task automatic sweep_pix_blank(realtime t_edge);
+    close_sweep_led(t_edge, "cut by the blank transfer of PIX_RESET");
+    lmon.restart_link("PIX_RESET");
+    sweep_led_from = t_edge;
+    sweep_led_needed = 1;
+  endtask
+
+  // Set both reset bits from 0, with the blank transfer judged as a sweep field's
+  task automatic sweep_pix_reset();
+    realtime t_edge;
+    t_edge = $realtime + 5700;
+    fork
+      spi_write_at(REG_CONTROL, 32'h3, t_edge);
+      begin
+        delay_until(t_edge);
+        sweep_pix_blank(t_edge);
+      end
+    join
+  endtask
+
   // Status of a sweep field, and the flags too unless they wait for the end of the sweep, read
   // once the field has started
   task automatic sweep_status(string tag, bit with_flags);
@@ -2252,7 +2297,7 @@
   task automatic pixel_reset_now();
     #(40 * vid_period);
     pmon.suspend();
-    reg_write(REG_CONTROL, 32'h3);
+    sweep_pix_reset();
     pix_held = 1;
     cur_ctx = null;
     sched.reset_pixel_path();
@@ -2471,6 +2516,10 @@
       end
       if (what == 1) spi_write_at(REG_CONTROL, 32'h3, t_pixel + (k - PIX_RESET_CYCLES) * clk_period);
       if (what == 1) begin
+        delay_until(t_pixel + (k - PIX_RESET_CYCLES) * clk_period);
+        sweep_pix_blank(t_pixel + (k - PIX_RESET_CYCLES) * clk_period);
+      end
+      if (what == 1) begin
         delay_until(t_pixel - 4 * clk_period);
         pmon.suspend();
         delay_until(t_pixel + (k - 0.5) * clk_period);
@@ -2491,29 +2540,35 @@
   // ---- LED link
 
   // PIX_RESET in the k-th clk cycle after a VSYNC, against the first word of that field's LED
-  // transfer, which the pixel-path reset leaves running. The last field's transfer and the one
-  // before it run to their ends.
+  // transfer, which the blank transfer of PIX_RESET drops. The blank transfers of the last field
+  // and of the one before it run to their ends.
   task automatic led_pix_sweep_field(int k, bit last);
     realtime t_vsync;
+    realtime t_edge;
     if (last) begin
       #(4200 * clk_period);
       close_sweep_led($realtime, "run to its end", 512);
     end
     @(negedge vid_clk);
     t_vsync = $realtime + $ceil(5800 / vid_period) * vid_period;
-    close_sweep_led(t_vsync, "cut by the next field");
+    t_edge = t_vsync + (k - PIX_RESET_CYCLES) * clk_period;
+    close_sweep_led(t_edge < t_vsync ? t_edge : t_vsync, "cut by the next field");
     fork
-      spi_write_at(REG_CONTROL, 32'h3, t_vsync + (k - PIX_RESET_CYCLES) * clk_period);
+      spi_write_at(REG_CONTROL, 32'h3, t_edge);
+      begin
+        delay_until(t_edge);
+        if (cur_ctx != null) begin
+          sweep_led_from = t_vsync;
+          sweep_led_needed = k >= LED_SURE_CYCLES;
+        end
+        sweep_pix_blank(t_edge);
+      end
       begin
         delay_until(t_vsync + (k - 1.5) * clk_period);
         pmon.suspend();
         delay_until(t_vsync + (k - 0.5) * clk_period);
         pix_held = 1;
         sched.reset_pixel_path();
-        if (cur_ctx != null) begin
-          sweep_led_from = t_vsync;
-          sweep_led_needed = k >= LED_SURE_CYCLES;
-        end
         if (lmon.trace)
           $display("led: sweep field with PIX_RESET in cycle %0d, VSYNC at t=%0t %s", k, t_vsync,
                    cur_ctx != null ? "taken" : "not taken");
@@ -2758,7 +2813,7 @@
     close_field(1'b0);
     pix_held = 1;
     solver_held = 1;
-    reg_write(REG_CONTROL, 32'h3);
+    sweep_pix_reset();
     sched.reset_pixel_path();
     sched.reset_solver($realtime);
     fmt_h_total = 176;
@@ -2801,9 +2856,564 @@
   endtask
 
   // ------------------------------------------------------------------
+  // PIX_RESET during video
+
+  // Register change this many clk cycles after the VSYNC: past the field's transfer and latch,
+  // and within the transfer
+  localparam int PIX_IDLE_CYCLES = 4600;
+  localparam int PIX_CUT_CYCLES = 2000;
+
+  // Panel outputs judged low from this many clk cycles after the write
+  localparam int PANEL_DARK_CYCLES = 24;
+
+  // Register changes near the end of a field transfer, in clk cycles after led_latch falls, in
+  // pairs where the outcome on the link changes: the last bit (-18, -17), the rise of led_latch
+  // (-10, -9) and its fall (-2 to 1). The points after the fall come first, while the field
+  // transfers are still lit.
+  localparam int PIX_END_POINTS [8] = '{0, 1, -18, -17, -10, -9, -2, -1};
+
+  // LED drivers: a shift register on each lane, taken into the intensities at the rising latch
+  bit [511:0] driver_shift [4];
+  zone_vec_t driver_shown;
+  realtime driver_latch_time [$];
+
+  always @(posedge led_clk)
+    for (int lane = 0; lane < 4; lane++) driver_shift[lane] = {driver_shift[lane][510:0], led_data[lane]};
+
+  always @(posedge led_latch) begin
+    for (int z = 0; z < ZONES; z++) driver_shown[z] = driver_shift[z / 32][511 - 16 * (z % 32) -: 16];
+    driver_latch_time.push_back($realtime);
+  end
+
+  function automatic int lit_zones(zone_vec_t words);
+    int count;
+    count = 0;
+    foreach (words[z])
+      if (words[z] != 0) count++;
+    return count;
+  endfunction
+
+  function automatic void field_words(field_context ctx, output zone_vec_t words);
+    for (int z = 0; z < ZONES; z++) words[z] = ctx.use_solution ? ctx.solution[z] : 16'd0;
+  endfunction
+
+  // Rising led_clk edges in [lo, hi) and latch edges in (lo, hi]
+  function automatic int samples_between(realtime lo, realtime hi);
+    return lmon.index_at(hi) - lmon.index_at(lo);
+  endfunction
+
+  function automatic int latches_between(realtime lo, realtime hi);
+    int count;
+    count = 0;
+    for (int i = 0; i < lmon.latch_time.size(); i++)
+      if (lmon.latch_time[i] > lo && lmon.latch_time[i] <= hi) count++;
+    return count;
+  endfunction
+
+  // Panel outputs while PIX_RESET holds the pixel path
+  bit panel_dark_check = 0;
+  string panel_dark_tag = "";
+  int panel_dark_samples = 0;
+  int panel_dark_errors = 0;
+
+  always @(negedge vid_clk)
+    if (panel_dark_check) begin
+      panel_dark_samples++;
+      if ({pnl_data, pnl_field, pnl_de, pnl_hsync, pnl_vsync} !== 13'h0) begin
+        panel_dark_errors++;
+        if (panel_dark_errors <= 3)
+          fail($sformatf("%s: panel data %02h field %0d de/hsync/vsync %b%b%b while PIX_RESET is set",
+                         panel_dark_tag, pnl_data, pnl_field, pnl_de, pnl_hsync, pnl_vsync));
+        else errors++;
+      end
+    end
+
+  // A solve that PIX_RESET meets completes, and sets its FIELD_VALID bit only if the release came first
+  realtime pix_solve_from = -1;
+  int pix_solve_colour = 0;
+
+  // Write CONTROL = 1 with the last rising SCLK edge at t_edge and follow the pixel-path reset in
+  // the bench from the register change on. Returns the field in flight, unless close_field
+  // judges it (judge_field), and the time of the register change.
+  task automatic pix_reset_at(string tag, realtime t_edge, bit judge_field, output field_context ctx,
+                              output realtime t_reg);
+    field_context cut;
+    realtime t_change;
+    cut = null;
+    t_change = -1;
+    fork
+      spi_write_at(REG_CONTROL, 32'h1, t_edge);
+      begin
+        delay_until(t_edge - 4 * clk_period);
+        pmon.suspend();
+        delay_until(t_edge);
+        repeat (REG_WRITE_CYCLES) @(posedge clk);
+        t_change = $realtime;
+        pix_solve_from = -1;
+        if (cur_ctx != null && sched.busy_until > t_field_start) begin
+          pix_solve_from = t_field_start;
+          pix_solve_colour = (cur_ctx.colour + 2) % 3;
+        end
+        if (judge_field) close_field(1'b0);
+        else cut = cur_ctx;
+        cur_ctx = null;
+        pix_held = 1;
+        sched.reset_pixel_path();
+        delay_until(t_edge + PANEL_DARK_CYCLES * clk_period);
+        panel_dark_tag = tag;
+        panel_dark_check = 1;
+      end
+    join
+    ctx = cut;
+    t_reg = t_change;
+  endtask
+
+  // Clear CONTROL with the last rising SCLK edge at t_edge
+  task automatic pix_release_at(string tag, realtime t_edge);
+    realtime t_release;
+    spi_write_at(REG_CONTROL, 32'h0, t_edge);
+    panel_dark_check = 0;
+    if (panel_dark_samples == 0) fail($sformatf("%s: panel outputs never judged while PIX_RESET was set", tag));
+    $display("%s: panel outputs judged in %0d vid_clk cycles while PIX_RESET was set, %0d of them not low (t=%0t)",
+             tag, panel_dark_samples, panel_dark_errors, $realtime);
+    panel_dark_samples = 0;
+    panel_dark_errors = 0;
+    t_release = t_edge + REG_WRITE_CYCLES * clk_period;
+    pix_held = 0;
+    sched.reset_pixel_path();
+    panel_resume_pending = 1;
+    if (pix_solve_from >= 0) begin
+      if (t_release + 64 * clk_period < pix_solve_from + solve_least() * clk_period) begin
+        sched.field_valid[pix_solve_colour] = 1;
+        $display("%s: the solve of colour %0d ends after the release and sets its FIELD_VALID bit", tag,
+                 pix_solve_colour);
+      end else if (t_release < pix_solve_from + (solve_ceiling() + 300) * clk_period) begin
+        fail($sformatf("bench: %s: release too close to the end of the solve of colour %0d", tag, pix_solve_colour));
+      end
+    end
+    pix_solve_from = -1;
+  endtask
+
+  // Judge the link after PIX_RESET rose at t_reg with the write that ended at t_edge: a blank transfer
+  // of 512 zeros from at most PIX_BLANK_START_CYCLES after the edge, latched at once. A field transfer
+  // that began at t_vs (ctx, null if judged elsewhere) is dropped unlatched if it was still running,
+  // and with must_cut it must have been. Returns the bits that field sent, its latch and the blank's
+  // last bit and latch (-1 where there is none).
+  task automatic judge_pix_blank(string tag, realtime t_edge, realtime t_reg, field_context ctx, realtime t_vs,
+                                 bit must_cut, output int sent, output realtime t_field_latch,
+                                 output realtime t_last, output realtime t_latch);
+    zone_vec_t zeros;
+    zone_vec_t words;
+    int start;
+    int latch_index;
+    int first;
+    int stop;
+    int index;
+    bit [4:0] want;
+    realtime gap;
+    realtime t_stop;
+    string outcome;
+    sent = 0;
+    t_field_latch = -1;
+    t_last = -1;
+    t_latch = -1;
+    foreach (zeros[z]) zeros[z] = 0;
+    lmon.wait_until(t_edge + (PIX_BLANK_START_CYCLES + 512 * 8 + 16) * clk_period);
+
+    // Blank transfer
+    start = lmon.find_frame(t_edge, zeros, 1'b1, latch_index);
+    if (start < 0) begin
+      fail($sformatf("%s: no blank transfer of 512 zeros latched at once after the write of PIX_RESET that ended at t=%0t (%0d rising led_clk and %0d latches since)",
+                     tag, t_edge, samples_between(t_edge, $realtime), latches_between(t_edge, $realtime)));
+      stop = lmon.index_at($realtime);
+      t_stop = $realtime;
+    end else begin
+      if (lmon.sample_time[start] > t_edge + PIX_BLANK_START_CYCLES * clk_period)
+        fail($sformatf("%s: first bit of the blank transfer %0.1f clk cycles after the write, expected at most %0d",
+                       tag, (lmon.sample_time[start] - t_edge) / clk_period, PIX_BLANK_START_CYCLES));
+      lmon.claim_frame(start, latch_index);
+      t_last = lmon.sample_time[start + 511];
+      t_latch = lmon.latch_time[latch_index];
+      stop = start;
+      t_stop = lmon.sample_time[start];
+      $display("%s: blank transfer from %0.1f clk cycles after the write, latched %0.1f cycles after it (t=%0t)",
+               tag, (lmon.sample_time[start] - t_edge) / clk_period, (t_latch - t_edge) / clk_period, $realtime);
+    end
+
+    // Field transfer up to the blank one
+    if (ctx != null) begin
+      field_words(ctx, words);
+      first = lmon.index_at(t_vs);
+      sent = stop - first;
+      if (sent <= 0 || lmon.sample_time[first] > t_vs + FIELD_START_CYCLES * clk_period) begin
+        fail($sformatf("%s: no LED transfer of field %0d after its VSYNC at t=%0t", tag, ctx.index, t_vs));
+        sent = 0;
+      end
+      for (int i = 0; i < sent && i < 512; i++) begin
+        index = first + i;
+        want[4] = 1'b0;
+        for (int lane = 0; lane < 4; lane++) want[lane] = words[32 * lane + i / 16][15 - i % 16];
+        if (lmon.sample_bits[index] != want) begin
+          fail($sformatf("%s: bit %0d of the transfer of field %0d is %05b, expected %05b (t=%0t)", tag, i,
+                         ctx.index, lmon.sample_bits[index], want, lmon.sample_time[index]));
+          break;
+        end
+        if (i > 0) begin
+          gap = (lmon.sample_time[index] - lmon.sample_time[index - 1]) / clk_period;
+          if (gap < 7.5 || gap > 8.5) begin
+            fail($sformatf("%s: bit %0d of the transfer of field %0d %0.1f clk cycles after the one before", tag, i,
+                           ctx.index, gap));
+            break;
+          end
+        end
+        lmon.sample_claimed[index] = 1;
+      end
+      if (sent > 512) fail($sformatf("%s: %0d bits in the transfer of field %0d", tag, sent, ctx.index));
+      if (sent > 0) begin
+        index = lmon.latch_between(lmon.sample_time[first], t_stop);
+        if (index >= 0 && sent < 512) begin
+          fail($sformatf("%s: transfer of field %0d latched at t=%0t after %0d bits", tag, ctx.index,
+                         lmon.latch_time[index], sent));
+        end else if (index >= 0) begin
+          t_field_latch = lmon.latch_time[index];
+          if (t_field_latch > lmon.sample_time[first + 511] + 8.5 * clk_period)
+            fail($sformatf("%s: transfer of field %0d latched %0.1f clk cycles after its last bit", tag, ctx.index,
+                           (t_field_latch - lmon.sample_time[first + 511]) / clk_period));
+
+          // The blank request reaches the link one clk cycle after the register change, so a latch
+          // after that edge belongs to a transfer that should have been dropped
+          if (t_field_latch > t_reg + 1.5 * clk_period)
+            fail($sformatf("%s: transfer of field %0d latched %0.1f clk cycles after PIX_RESET rose, after the blank request",
+                           tag, ctx.index, (t_field_latch - t_reg) / clk_period));
+          lmon.latch_claimed[index] = 1;
+          lmon.latches_checked++;
+          lmon.frames_checked++;
+        end
+        if (must_cut && sent >= 512)
+          fail($sformatf("%s: transfer of field %0d ran to its end, although PIX_RESET rose during it", tag, ctx.index));
+        else if (must_cut && lmon.sample_time[first + sent - 1] < t_edge + (REG_WRITE_CYCLES - 9) * clk_period)
+          fail($sformatf("%s: transfer of field %0d stopped at t=%0t, before PIX_RESET rose", tag, ctx.index,
+                         lmon.sample_time[first + sent - 1]));
+      end
+      outcome = t_field_latch >= 0 ? "latched" : "not latched";
+      $display("%s: transfer of field %0d (colour %0d, %0d lit zones) sent %0d bits, %s (t=%0t)", tag, ctx.index,
+               ctx.colour, lit_zones(words), sent, outcome, $realtime);
+    end
+
+    // No other latch up to the blank one
+    for (int i = 0; i < lmon.latch_time.size(); i++)
+      if (lmon.latch_time[i] > t_edge && lmon.latch_time[i] != t_field_latch && lmon.latch_time[i] != t_latch
+          && (t_latch < 0 || lmon.latch_time[i] < t_latch))
+        fail($sformatf("%s: latch at t=%0t after the write of PIX_RESET", tag, lmon.latch_time[i]));
+  endtask
+
+  // After the blank transfer's latch at t_from nothing more is sent and the LEDs stay dark up to the
+  // first field after the release. With whole, that field's transfer must then show on the LEDs as
+  // the model says; without, the task returns at its VSYNC. Returns that VSYNC and the time from
+  // it to the latch.
+  task automatic judge_restart(string tag, realtime t_from, bit want_lit, bit whole, output realtime t_vs,
+                               output realtime lag);
+    field_context ctx;
+    zone_vec_t words;
+    int extra;
+    int latches;
+    int wrong;
+    int lit;
+    realtime t_seen;
+    lag = -1;
+    wait_fields(1);
+    ctx = cur_ctx;
+    t_vs = t_field_start;
+    extra = samples_between(t_from, t_vs);
+    latches = latches_between(t_from, t_vs);
+    if (extra > 0 || latches > 0)
+      fail($sformatf("%s: %0d rising led_clk and %0d latches after the blank transfer up to the first field after the release at t=%0t",
+                     tag, extra, latches, t_vs));
+    lit = lit_zones(driver_shown);
+    if (lit > 0)
+      fail($sformatf("%s: LEDs not dark at the first VSYNC after the release, %0d zones lit (t=%0t)", tag, lit, t_vs));
+    else
+      $display("%s: LEDs dark up to the first VSYNC after the release, nothing sent since the blank transfer (t=%0t)",
+               tag, t_vs);
+    if (!whole) return;
+
+    // The first field after the release
+    lmon.wait_until(t_vs + (FIELD_START_CYCLES + 512 * 8 + 64) * clk_period);
+    field_words(ctx, words);
+    latches = 0;
+    t_seen = -1;
+    foreach (driver_latch_time[i])
+      if (driver_latch_time[i] > t_vs) begin
+        latches++;
+        if (t_seen < 0) t_seen = driver_latch_time[i];
+      end
+    if (latches != 1) begin
+      fail($sformatf("pixblank e: %s: %0d latches in the first field after the release, expected 1 (t=%0t)", tag,
+                     latches, $realtime));
+      return;
+    end
+    lag = t_seen - t_vs;
+    wrong = 0;
+    foreach (words[z])
+      if (driver_shown[z] != words[z]) begin
+        if (wrong == 0)
+          fail($sformatf("pixblank e: %s: zone %0d shows %04h after the first field after the release, model %04h",
+                         tag, z, driver_shown[z], words[z]));
+        wrong++;
+      end
+    lit = lit_zones(words);
+    if (want_lit && lit == 0) fail($sformatf("bench: pixblank e: %s: the model leaves the first field after the release dark", tag));
+    if (wrong == 0)
+      $display("pixblank e: %s: the first field after the release (colour %0d) lights %0d zones as the model, latched %0.1f clk cycles after its VSYNC (t=%0t)",
+               tag, ctx.colour, lit, lag / clk_period, $realtime);
+  endtask
+
+  // Wait for a field whose transfer lights the LEDs, of one colour or of any (-1)
+  task automatic wait_lit_field(string tag, int colour);
+    zone_vec_t words;
+    for (int i = 0; i < 12; i++) begin
+      wait_fields(1);
+      field_words(cur_ctx, words);
+      if ((colour < 0 || cur_ctx.colour == colour) && lit_zones(words) > 0) return;
+    end
+    fail($sformatf("bench: %s: no lit field of colour %0d in 12 fields", tag, colour));
+  endtask
+
+  // PIX_RESET in mid-field with the link idle, in field G while the solve of R runs, so that the
+  // first field after the release is lit
+  task automatic pixblank_idle();
+    field_context ctx;
+    realtime t_vs;
+    realtime t_edge;
+    realtime t_reg;
+    realtime t_field_latch;
+    realtime t_last;
+    realtime t_latch;
+    realtime t_next;
+    realtime lag;
+    int sent;
+    wait_lit_field("pixblank a", 1);
+    t_vs = t_field_start;
+    t_edge = t_vs + (PIX_IDLE_CYCLES - REG_WRITE_CYCLES) * clk_period;
+    pix_reset_at("pixblank a", t_edge, 1'b1, ctx, t_reg);
+    if (lmon.latch_between(t_vs, t_edge) < 0 || samples_between(t_edge - 16 * clk_period, t_reg) > 0)
+      fail("bench: pixblank a: the field's LED transfer was not over at the write");
+    if (lit_zones(driver_shown) == 0) fail("bench: pixblank a: LEDs dark before PIX_RESET");
+    $display("pixblank a: PIX_RESET set %0.0f clk cycles after the VSYNC of field %0d, link idle, %0d zones lit (t=%0t)",
+             (t_reg - t_vs) / clk_period, field_index - 1, lit_zones(driver_shown), t_reg);
+    #(2000);
+    pix_release_at("pixblank a", $realtime + 5700);
+    judge_pix_blank("pixblank a", t_edge, t_reg, null, t_vs, 1'b0, sent, t_field_latch, t_last, t_latch);
+    if (lit_zones(driver_shown) > 0)
+      fail($sformatf("pixblank a: LEDs not dark one LED frame after PIX_RESET rose, %0d zones lit (t=%0t)",
+                     lit_zones(driver_shown), $realtime));
+    else if (t_latch >= 0)
+      $display("pixblank a: LEDs latched to zero %0.1f clk cycles after the write (t=%0t)", (t_latch - t_edge) / clk_period,
+               $realtime);
+    judge_restart("pixblank a", t_latch >= 0 ? t_latch : $realtime, 1'b1, 1'b1, t_next, lag);
+  endtask
+
+  // PIX_RESET while the field transfer is on the link
+  task automatic pixblank_transfer();
+    field_context ctx;
+    realtime t_vs;
+    realtime t_edge;
+    realtime t_reg;
+    realtime t_field_latch;
+    realtime t_last;
+    realtime t_latch;
+    realtime t_next;
+    realtime lag;
+    int sent;
+    wait_lit_field("pixblank b", -1);
+    t_vs = t_field_start;
+    t_edge = t_vs + (PIX_CUT_CYCLES - REG_WRITE_CYCLES) * clk_period;
+    pix_reset_at("pixblank b", t_edge, 1'b0, ctx, t_reg);
+    $display("pixblank b: PIX_RESET set %0.0f clk cycles after the VSYNC of field %0d, %0d bits of its transfer sent (t=%0t)",
+             (t_reg - t_vs) / clk_period, ctx.index, samples_between(t_vs, t_reg), t_reg);
+    #(2000);
+    pix_release_at("pixblank b", $realtime + 5700);
+    judge_pix_blank("pixblank b", t_edge, t_reg, ctx, t_vs, 1'b1, sent, t_field_latch, t_last, t_latch);
+    if (lit_zones(driver_shown) > 0)
+      fail($sformatf("pixblank b: LEDs not dark one LED frame after PIX_RESET rose, %0d zones lit (t=%0t)",
+                     lit_zones(driver_shown), $realtime));
+    judge_restart("pixblank b", t_latch >= 0 ? t_latch : $realtime, 1'b0, 1'b1, t_next, lag);
+  endtask
+
+  // CONTROL = 1 written again during the blank transfer and after its latch
+  task automatic pixblank_repeat();
+    field_context ctx;
+    realtime t_vs;
+    realtime t_edge;
+    realtime t_reg;
+    realtime t_field_latch;
+    realtime t_last;
+    realtime t_latch;
+    realtime t_next;
+    realtime lag;
+    int sent;
+    int latches;
+    wait_lit_field("pixblank d", -1);
+    t_vs = t_field_start;
+    t_edge = t_vs + (PIX_IDLE_CYCLES - REG_WRITE_CYCLES) * clk_period;
+    pix_reset_at("pixblank d", t_edge, 1'b1, ctx, t_reg);
+    spi_write_at(REG_CONTROL, 32'h1, t_edge + 6500);
+    $display("pixblank d: CONTROL = 1 written again %0.0f clk cycles after the first write (t=%0t)",
+             6500 / clk_period, $realtime);
+    spi_write_at(REG_CONTROL, 32'h1, t_edge + (PIX_BLANK_START_CYCLES + 512 * 8 + 200) * clk_period);
+    $display("pixblank d: CONTROL = 1 written again %0d clk cycles after the first write (t=%0t)",
+             PIX_BLANK_START_CYCLES + 512 * 8 + 200, $realtime);
+    #(2000);
+    pix_release_at("pixblank d", $realtime + 5700);
+    judge_pix_blank("pixblank d", t_edge, t_reg, null, t_vs, 1'b0, sent, t_field_latch, t_last, t_latch);
+    judge_restart("pixblank d", t_latch >= 0 ? t_latch : $realtime, 1'b0, 1'b1, t_next, lag);
+    sent = samples_between(t_edge, t_next);
+    latches = latches_between(t_edge, t_next);
+    if (sent != 512 || latches != 1)
+      fail($sformatf("pixblank d: %0d rising led_clk and %0d latches from the first write to the first field after the release, expected one blank transfer (512 and 1)",
+                     sent, latches));
+    else
+      $display("pixblank d: one blank transfer for three writes of PIX_RESET (t=%0t)", $realtime);
+  endtask
+
+  // PIX_RESET around the end of a field transfer. The first bit of the field's transfer is seen
+  // before the write starts, and the latch follows it after a fixed time, taken from the field
+  // before the sweep. The register change is then placed on the clk cycle of each point. Each
+  // point takes the first field after the release of the one before, so that field's transfer is
+  // judged against the model up to the cut or its latch, and on the LEDs only after the last point.
+  task automatic pixblank_transfer_end();
+    field_context ctx;
+    realtime t_vs;
+    realtime t_first;
+    realtime t_edge;
+    realtime t_reg;
+    realtime t_fall;
+    realtime t_field_latch;
+    realtime t_last;
+    realtime t_latch;
+    realtime t_next;
+    realtime tail;
+    realtime lag;
+    string tag;
+    string outcome;
+    int sent;
+    int offset;
+    int first;
+    int index;
+    int latched;
+    int cut;
+    int k;
+    bit reached [2];
+
+    // Time from the first bit of a field transfer to its latch
+    t_vs = t_field_start;
+    lmon.wait_until(t_vs + (FIELD_START_CYCLES + 512 * 8 + 64) * clk_period);
+    first = lmon.index_at(t_vs);
+    index = lmon.latch_between(t_vs, $realtime);
+    if (index < 0 || first >= lmon.sample_time.size()) begin
+      fail("bench: pixblank c: no latched field transfer to time the sweep");
+      return;
+    end
+    tail = lmon.latch_time[index] - lmon.sample_time[first];
+    $display("pixblank c: the latch of a field transfer follows its first bit after %0.1f clk cycles (t=%0t)",
+             tail / clk_period, $realtime);
+
+    latched = 0;
+    cut = 0;
+    reached = '{0, 0};
+    wait_fields(1);
+    foreach (PIX_END_POINTS[point]) begin
+      k = PIX_END_POINTS[point];
+      tag = $sformatf("pixblank c, cycle %0d", k);
+      t_vs = t_field_start;
+      lmon.wait_until(t_vs + FIELD_START_CYCLES * clk_period);
+      first = lmon.index_at(t_vs);
+      if (first >= lmon.sample_time.size()) begin
+        fail($sformatf("%s: no LED transfer after the VSYNC at t=%0t", tag, t_vs));
+        return;
+      end
+      t_first = lmon.sample_time[first];
+      t_fall = t_first + tail + 8 * clk_period;
+      t_edge = t_fall + (k - REG_WRITE_CYCLES + 0.5) * clk_period;
+      pix_reset_at(tag, t_edge, 1'b0, ctx, t_reg);
+      #(2000);
+      pix_release_at(tag, $realtime + 5700);
+      judge_pix_blank(tag, t_edge, t_reg, ctx, t_vs, t_reg < t_first + (511 * 8 - 16) * clk_period, sent,
+                      t_field_latch, t_last, t_latch);
+
+      // Expect the latch of a transfer whose latch was due by the cycle after the register change
+      if (t_field_latch >= 0) begin
+        t_fall = t_field_latch + 8 * clk_period;
+        latched++;
+        outcome = "fell";
+      end else begin
+        cut++;
+        outcome = "would have fallen";
+        if (t_reg > t_fall - 9.5 * clk_period)
+          fail($sformatf("%s: transfer of field %0d not latched, although its latch was due %0.1f clk cycles after PIX_RESET rose",
+                         tag, ctx.index, (t_fall - 8 * clk_period - t_reg) / clk_period));
+      end
+      offset = int'($floor((t_reg - t_fall) / clk_period + 0.5));
+      if (offset == 0 || offset == 1) reached[offset] = 1;
+      $display("%s: PIX_RESET set in clk cycle %0d after led_latch %s in field %0d, which sent %0d bits (t=%0t)",
+               tag, offset, outcome, ctx.index, sent, $realtime);
+      judge_restart(tag, t_latch >= 0 ? t_latch : $realtime, 1'b0, point == $size(PIX_END_POINTS) - 1, t_next,
+                    lag);
+    end
+    $display("pixblank c: %0d points, %0d with the field transfer latched and %0d with it dropped (t=%0t)",
+             $size(PIX_END_POINTS), latched, cut, $realtime);
+    if (!reached[0] || !reached[1])
+      fail($sformatf("bench: pixblank c: the sweep never set PIX_RESET in clk cycle %s after led_latch fell",
+                     !reached[0] ? "0" : "1"));
+  endtask
+
+  task automatic test_pixblank();
+    small_format();
+    with_settings(0, 16'hFFFF, 64, 1000);
+    pictures = '{110};
+    bring_up();
+    wait_fields(4);
+    read_solve_cycles();
+    check_status("pixblank, video running");
+    check_flags("pixblank, video running");
+    report_progress("pixblank, video running");
+    pixblank_idle();
+    report_progress("pixblank a and e");
+    pixblank_transfer();
+    report_progress("pixblank b");
+    pixblank_repeat();
+    report_progress("pixblank d");
+    pixblank_transfer_end();
+    report_progress("pixblank c");
+    wait_fields(3);
+    check_status("pixblank at the end");
+    check_flags("pixblank at the end");
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
 
   real watchdog_ms = 60.0;
+  string then_name = "";
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "fields": test_fields();
+      "fifo": test_fifo();
+      "overrun": test_overrun();
+      "startup": test_startup();
+      "dim": test_dim();
+      "solver": test_solver();
+      "format": test_format();
+      "spi": test_spi();
+      "mbist": test_mbist();
+      "resets": test_resets();
+      "jtag": test_jtag();
+      "pixblank": test_pixblank();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2827,21 +3437,13 @@
     fork
       video_loop();
     join_none
-    case (test_name)
-      "workload": test_workload();
-      "fields": test_fields();
-      "fifo": test_fifo();
-      "overrun": test_overrun();
-      "startup": test_startup();
-      "dim": test_dim();
-      "solver": test_solver();
-      "format": test_format();
-      "spi": test_spi();
-      "mbist": test_mbist();
-      "resets": test_resets();
-      "jtag": test_jtag();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // A second test in the same run, which starts with its own chip reset
+    if ($value$plusargs("then=%s", then_name)) begin
+      report_progress($sformatf("%s done, then test %s", test_name, then_name));
+      run_test(then_name);
+    end
     end_run();
     total = errors + pmon.errors + lmon.errors + model.errors;
     $display("bench: %0d fields, %0d panel lines (%0d pixels), %0d LED frames, %0d latches, %0d SPI table words",
--- a/tb/unit/video_tb.sv
+++ b/tb/unit/video_tb.sv
@@ -137,11 +137,14 @@
     .clk(clk), .pix_rst_n(pix_rst_n), .rd_valid(word_valid), .rd_data(word)
   );
 
+  // Hold pix_reset low here, because the LED receiver below clears its bits at each request and
+  // would count the last bit of a transfer that the blank cuts. The chip testbench judges that blank.
   frame_ctrl u_frame_ctrl (
     .clk(clk), .core_rst_n(core_rst_n), .pix_rst_n(pix_rst_n), .solver_rst_n(1'b1),
     .word_valid(word_valid), .word(word),
     .zone_w_cfg(zone_w_cfg), .zone_h_cfg(zone_h_cfg), .latch_line(latch_line),
-    .vsync_timeout(vsync_timeout), .field_resync(field_resync), .mbist_start_pulse(mbist_start_pulse),
+    .vsync_timeout(vsync_timeout), .field_resync(field_resync), .pix_reset(1'b0),
+    .mbist_start_pulse(mbist_start_pulse),
     .px_valid(px_valid), .px_code(px_code), .px_colour(px_colour), .px_parity(px_parity),
     .px_in_grid(px_in_grid), .px_zc(px_zc), .px_ux(px_ux), .px_zr(px_zr), .px_uy(px_uy),
     .px_line_first(px_line_first), .px_line_last(px_line_last), .field_start(field_start),
