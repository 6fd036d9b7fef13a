// LED link monitor
`timescale 1ns/1ps

module tcon_led_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       led_clk,
  input logic [3:0] led_data,
  input logic       led_latch
);

  import tcon_model_pkg::*;

  localparam int MAX_OFFSET = 96;
  localparam int FRAME_BITS = 512;

  // First bit of the blank transfer at most this many clk cycles after core reset release
  localparam int RESET_START_CYCLES = 24;

  bit trace = 0;
  initial trace = $test$plusargs("led_trace");

  int errors = 0;
  int frames_checked = 0;
  int latches_checked = 0;
  int transfers_cut = 0;
  int bits_before_cut = 0;
  bit phase_check = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR led: %s (t=%0t)", text, $realtime);
  endfunction

  // Samples taken on rising led_clk
  realtime sample_time [$];
  bit [4:0] sample_bits [$];
  bit sample_claimed [$];

  always @(posedge led_clk) begin
    if (trace && (sample_time.size() == 0
                  || $realtime - sample_time[sample_time.size() - 1] > 9 * clk_period))
      $display("led: first rising led_clk of a transfer at t=%0t", $realtime);
    sample_time.push_back($realtime);
    sample_bits.push_back({led_latch, led_data});
    sample_claimed.push_back(1'b0);
  end

  // Rising edges of led_latch, which the receiver takes on its own edge
  realtime latch_time [$];
  bit latch_claimed [$];

  always @(posedge led_latch) begin
    if (trace) $display("led: latch at t=%0t", $realtime);
    latch_time.push_back($realtime);
    latch_claimed.push_back(1'b0);
  end

  // Period of clk, which the bench sets at time 0 and at each change of the clock
  realtime clk_period = 0;

  // Windows not judged, each with its reason
  realtime ignore_from [$];
  realtime ignore_to [$];
  string ignore_reason [$];

  function automatic void ignore(realtime t0, realtime t1, string reason);
    ignore_from.push_back(t0);
    ignore_to.push_back(t1);
    ignore_reason.push_back(reason);
  endfunction

  function automatic bit ignored(realtime t);
    foreach (ignore_from[k])
      if (t >= ignore_from[k] && t <= ignore_to[k]) return 1;
    return 0;
  endfunction

  // Transfers in flight end at each rst_n fall, each hold (scan) and each restart that the bench
  // calls out; the epoch counts these cuts
  int link_epoch = 0;
  realtime cut_time = 0;
  string cut_reason = "";
  bit hold = 0;
  realtime hold_from = 0;
  string hold_reason = "";
  int pending = 0;

  always @(negedge rst_n) begin
    link_epoch++;
    cut_time = $realtime;
    cut_reason = "rst_n";
  end

  function automatic void hold_link(string reason);
    hold = 1;
    link_epoch++;
    cut_time = $realtime;
    cut_reason = reason;
    hold_from = $realtime;
    hold_reason = reason;
  endfunction

  // A new request restarts the link and drops the transfer in flight
  function automatic void restart_link(string reason);
    link_epoch++;
    cut_time = $realtime;
    cut_reason = reason;
  endfunction

  function automatic void release_link();
    hold = 0;
    ignore(hold_from, $realtime, hold_reason);
  endfunction

  // Check the output phase: led_clk pulses high 4 clk cycles and low 4 while a transfer runs, and
  // stops low between transfers with led_data 0; data and latch never move within 4 clk cycles of
  // a rising edge; led_latch is high for 8 clk cycles
  int since_rise = -1;
  int since_change = 1000;
  int level_count = -1;
  int latch_count = -1;
  logic led_clk_q = 0;
  logic [4:0] out_q = 0;

  always @(negedge clk) begin
    if (!rst_n || !phase_check) begin
      since_rise = -1;
      since_change = 1000;
      level_count = -1;
      latch_count = -1;
    end else begin
      if (since_change < 1000) since_change++;
      if (led_clk !== led_clk_q) begin
        if (level_count >= 0 && led_clk_q && level_count != 4)
          fail($sformatf("led_clk high for %0d clk cycles", level_count));
        if (level_count >= 0 && !led_clk_q && level_count < 4)
          fail($sformatf("led_clk low for %0d clk cycles", level_count));
        level_count = 1;
        if (led_clk) begin
          if (since_change < 4)
            fail($sformatf("led_clk rose %0d clk cycles after led_data/led_latch moved", since_change));
          since_rise = 0;
        end else if (since_rise >= 0) begin
          since_rise++;
        end
      end else begin
        if (level_count >= 0) level_count++;
        if (since_rise >= 0) since_rise++;
        if (led_clk && level_count > 4) fail("led_clk stuck high");
      end
      if ({led_latch, led_data} !== out_q) begin
        if (since_rise >= 0 && since_rise < 4)
          fail($sformatf("led_data/led_latch changed %0d clk cycles after led_clk rose", since_rise));
        since_change = 0;
      end
      if (!led_clk && level_count > 4 && led_data !== 4'h0)
        fail($sformatf("led_data %h with led_clk stopped", led_data));
      if (led_latch && !out_q[4]) latch_count = 1;
      else if (led_latch && latch_count >= 0) latch_count++;
      else if (!led_latch && out_q[4] && latch_count >= 0) begin
        if (latch_count != 8) fail($sformatf("led_latch high for %0d clk cycles", latch_count));
        latch_count = -1;
      end
    end
    led_clk_q = led_clk;
    out_q = {led_latch, led_data};
  end

  function automatic int index_at(realtime t);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = sample_time.size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (sample_time[mid] < t) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  task automatic wait_until(realtime t);
    if ($realtime < t) #(t - $realtime);
    #1;
  endtask

  // Latch edge within a window, or -1
  function automatic int latch_between(realtime lo, realtime hi);
    for (int i = 0; i < latch_time.size(); i++)
      if (latch_time[i] > lo && latch_time[i] <= hi) return i;
    return -1;
  endfunction

  // Compare the transfer that starts at sample index start with words: 512 bits on consecutive
  // led_clk periods, latch low while shifting. latch_now asks for the latch within one led_clk
  // period after the last bit and before any later rising led_clk. Returns "" on a match.
  function automatic string frame_mismatch(int start, zone_vec_t words, bit latch_now,
                                           output int latch_index);
    bit [4:0] want;
    realtime t_first;
    realtime t_last;
    realtime t_next;
    realtime span;
    int early;
    latch_index = -1;
    if (start < 0 || start + FRAME_BITS > sample_time.size())
      return $sformatf("only %0d bits sent", (start < 0) ? 0 : sample_time.size() - start);
    for (int i = 0; i < FRAME_BITS; i++) begin
      want[4] = 1'b0;
      for (int lane = 0; lane < 4; lane++) want[lane] = words[32 * lane + i / 16][15 - i % 16];
      if (sample_bits[start + i] != want)
        return $sformatf("bit %0d is %05b, expected %05b (latch, lanes 3..0) at t=%0t",
                         i, sample_bits[start + i], want, sample_time[start + i]);
    end
    t_first = sample_time[start];
    t_last = sample_time[start + FRAME_BITS - 1];
    span = (t_last - t_first) / clk_period;
    if (span < (FRAME_BITS - 1) * 8 - 0.5 || span > (FRAME_BITS - 1) * 8 + 0.5)
      return $sformatf("512 bits span %0.1f clk cycles, expected %0d", span, (FRAME_BITS - 1) * 8);
    if (latch_now) begin
      early = latch_between(t_first, t_last);
      if (early >= 0) return $sformatf("latch at t=%0t before the last bit", latch_time[early]);
      t_next = (start + FRAME_BITS < sample_time.size()) ? sample_time[start + FRAME_BITS] : $realtime;
      latch_index = latch_between(t_last, t_last + 8.5 * clk_period);
      if (latch_index < 0 || latch_time[latch_index] >= t_next)
        return $sformatf("no latch within one led_clk period after the last bit at t=%0t", t_last);
    end
    return "";
  endfunction

  // First sample index at which the transfer of words starts, at most MAX_OFFSET
  // samples after t_event, or -1; latch_index as for frame_mismatch
  function automatic int find_frame(realtime t_event, zone_vec_t words, bit latch_now,
                                    output int latch_index);
    int first;
    first = index_at(t_event);
    latch_index = -1;
    for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
      if (first + offset + FRAME_BITS > sample_time.size()) return -1;
      if (frame_mismatch(first + offset, words, latch_now, latch_index) == "") return first + offset;
    end
    latch_index = -1;
    return -1;
  endfunction

  function automatic void claim_frame(int start, int latch_index);
    for (int i = 0; i < FRAME_BITS; i++) sample_claimed[start + i] = 1;
    frames_checked++;
    if (latch_index >= 0) begin
      latch_claimed[latch_index] = 1;
      latches_checked++;
    end
  endfunction

  // Latch edges in a window; each is claimed
  function automatic int claim_latches(realtime lo, realtime hi);
    int hits;
    hits = 0;
    for (int i = 0; i < latch_time.size(); i++)
      if (latch_time[i] >= lo && latch_time[i] <= hi) begin
        hits++;
        latch_claimed[i] = 1;
      end
    if (hits == 1) latches_checked++;
    return hits;
  endfunction

  // Judge a zero transfer cut at t_cut. Its first bit comes between t_lo and t_hi, then a bit
  // every 8 clk cycles until the cut, each 0, with no latch unless all 512 were sent. A transfer
  // that this one restarts may leave a few bits first, so a gap up to t_hi starts the count
  // again. Returns the bits sent, or -1 if none started.
  function automatic int zero_prefix(string tag, realtime t_lo, realtime t_hi, realtime t_cut, int least = 0);
    int first;
    int last;
    int count;
    realtime gap;
    first = index_at(t_lo);
    if (first >= sample_time.size() || sample_time[first] > t_hi || sample_time[first] >= t_cut) return -1;
    count = 0;
    for (int i = first; i < sample_time.size() && sample_time[i] < t_cut; i++) begin
      if (sample_bits[i] != 5'b00000)
        fail($sformatf("%s: bit %0d is %05b, expected 0 (t=%0t)", tag, count, sample_bits[i], sample_time[i]));
      if (count > 0) begin
        gap = (sample_time[i] - sample_time[i-1]) / clk_period;
        if (gap > 8.5 && sample_time[i] <= t_hi) begin
          count = 0;
        end else if (gap < 7.5 || gap > 8.5) begin
          fail($sformatf("%s: bit %0d %0.1f clk cycles after the one before (t=%0t)", tag, count, gap, sample_time[i]));
        end
      end
      sample_claimed[i] = 1;
      last = i;
      count++;
    end
    if (trace) $display("led: %s: %0d bits from t=%0t to the cut at t=%0t", tag, count, sample_time[first], t_cut);
    if (count < least)
      fail($sformatf("%s: %0d bits before the cut at t=%0t, expected at least %0d", tag, count, t_cut, least));
    if (count > FRAME_BITS + 4)
      fail($sformatf("%s: %0d bits in one run", tag, count));
    if (count >= FRAME_BITS) begin
      frames_checked++;
      void'(claim_latches(sample_time[last], t_cut));
    end else begin
      first = latch_between(t_lo, t_cut);
      if (first >= 0) fail($sformatf("%s: latch at t=%0t in a transfer cut at t=%0t", tag, latch_time[first], t_cut));
    end
    return count;
  endfunction

  // Blank transfer whose first bit is due between t_lo and t_hi: 512 zero bits and the latch
  // right after the last one. An rst_n fall or a hold before its latch is due cuts it, and then
  // only the bits sent before the cut are judged.
  task automatic check_blank(string tag, realtime t_lo, realtime t_hi, int epoch);
    zone_vec_t zeros;
    realtime t_done;
    int first;
    int latch_index;
    bit started;
    string why;
    int bits;
    foreach (zeros[z]) zeros[z] = 0;
    t_done = t_hi + ((FRAME_BITS - 1) * 8 + 9) * clk_period;
    while ($realtime < t_done && link_epoch == epoch) @(posedge clk);
    #1;
    first = index_at(t_lo);
    started = first < sample_time.size() && sample_time[first] <= t_hi;
    if (link_epoch != epoch
        && (!started || cut_time < sample_time[first] + ((FRAME_BITS - 1) * 8 + 8.5) * clk_period)) begin
      transfers_cut++;
      if (!started && cut_time > t_hi) begin
        fail($sformatf("%s: no rising led_clk between t=%0t and t=%0t", tag, t_lo, t_hi));
        return;
      end
      bits = zero_prefix(tag, t_lo, t_hi, cut_time, int'((cut_time - t_hi) / clk_period) / 8 - 1);
      if (bits > 0) bits_before_cut += bits;
      if (trace || bits <= 0)
        $display("led: %s due from t=%0t cut by %s at t=%0t after %0d bits", tag, t_lo, cut_reason, cut_time,
                 bits < 0 ? 0 : bits);
      return;
    end
    if (!started) begin
      fail($sformatf("%s: no rising led_clk between t=%0t and t=%0t", tag, t_lo, t_hi));
      return;
    end
    why = frame_mismatch(first, zeros, 1'b1, latch_index);
    if (why != "") begin
      fail($sformatf("%s from t=%0t: %s", tag, sample_time[first], why));
      return;
    end
    if (trace)
      $display("led: %s starts %0.1f clk cycles after t=%0t", tag, (sample_time[first] - t_lo) / clk_period, t_lo);
    claim_frame(first, latch_index);
  endtask

  // Expect a blank transfer after every core reset release, which is the second rising clk
  // edge after rst_n rises (two-flop synchronizer)
  task automatic reset_blank();
    int epoch;
    realtime t_core;
    epoch = link_epoch;
    pending++;
    repeat (2) @(posedge clk);
    t_core = $realtime;
    check_blank("blank transfer after rst_n", t_core, t_core + RESET_START_CYCLES * clk_period, epoch);
    pending--;
  endtask

  initial forever begin
    @(posedge rst_n);
    if (!hold) begin
      fork
        reset_blank();
      join_none
    end
  end

  // Every rising led_clk and latch belongs to a checked transfer or to a window not judged
  task automatic final_check(realtime t_from);
    int bad;
    bad = 0;
    foreach (ignore_from[k])
      $display("led: not judged from t=%0t to t=%0t: %s", ignore_from[k], ignore_to[k], ignore_reason[k]);
    for (int i = index_at(t_from); i < sample_time.size(); i++) begin
      if (sample_claimed[i] || ignored(sample_time[i])) continue;
      bad++;
      if (bad <= 5)
        fail($sformatf("unexpected rising led_clk with %05b at t=%0t", sample_bits[i], sample_time[i]));
    end
    for (int i = 0; i < latch_time.size(); i++) begin
      if (latch_time[i] < t_from || latch_claimed[i] || ignored(latch_time[i])) continue;
      bad++;
      if (bad <= 5) fail($sformatf("unexpected latch at t=%0t", latch_time[i]));
    end
    if (bad > 5) fail($sformatf("%0d unexpected link samples and latches in all", bad));
  endtask

endmodule
