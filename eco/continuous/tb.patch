diff -ruN a/tb/frag_top_tb.sv b/tb/frag_top_tb.sv
--- a/tb/frag_top_tb.sv	2026-12-27 08:37:21.247796036 +0000
+++ b/tb/frag_top_tb.sv	2026-12-27 08:37:21.366446350 +0000
@@ -32,9 +32,10 @@
   // Release 1.x's buffer, which some runs exceed on purpose
   localparam int  RELEASE_ROWS   = 64;
 
-  localparam logic [31:0] VERSION_VALUE = 32'h4652_0200;
+  localparam logic [31:0] VERSION_VALUE = 32'h4652_0201;
   localparam logic [31:0] CONFIG_RESET  = 32'h0000_81ff;
-  localparam logic [31:0] CONFIG_MASK   = 32'h0000_f1ff;
+  localparam logic [31:0] CONFIG_MASK   = 32'h0000_f3ff;
+  localparam logic [31:0] CONTINUOUS    = 32'h0000_0200;
 
   // MAC port counters (section 5.6): MAC_FRAMES at 0x020 + 8 p, MAC_WAITS
   // at 0x024 + 8 p, so counter c = 2 p + kind sits at 0x020 + 4 c
@@ -137,12 +138,29 @@
   int    gap_frames [2];
   int    gap_cycles [2];
 
+  // Continuous frames (section 5.7): MAC edges cont_from to cont_to - 1,
+  // in which no frame may have a gap, and the frames and gap cycles seen
+  // in them
+  int    cont_from = NEVER;
+  int    cont_to   = NEVER;
+  int    cont_hold_from = NEVER;
+  int    cont_hold_to   = NEVER;
+  bit    cont_checked = 1'b0;
+  int    cont_frame_gaps [2];
+  bit    cont_frame_seen [2];
+  int    cont_frames [2];
+  int    cont_gaps [2];
+  int    cont_bad_frames [2];
+
   function automatic void fail(string message);
     errors++;
     if (errors <= max_errors) begin
       $display("MISMATCH cycle %0d: %s", cycle, message);
     end
     if (errors == max_errors) begin
+      if (cont_checked) begin
+        $display("FIGURE cont_gaps %0d", cont_gaps[0] + cont_gaps[1]);
+      end
       $display("BENCH FAIL: %0d mismatches, run stopped", errors);
       $error("frag_top_tb: mismatches");
       $finish;
@@ -156,6 +174,10 @@
       if (gap_excess[p] > -NEVER) begin
         $display("MAC port %0d: gaps inside a frame at most %0d above its beats and waits", p, gap_excess[p]);
       end
+      if (cont_checked) begin
+        $display("MAC port %0d: %0d frames with continuous frames set, mac_valid low inside %0d of them, %0d cycles in all",
+                 p, cont_frames[p], cont_bad_frames[p], cont_gaps[p]);
+      end
     end
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -508,6 +530,9 @@
   bit          id_order_check = 1'b1;
 
   int          mac_ready_pct = 100;
+  bit          ready_bursts  = 1'b0;
+  bit          burst_low     [2] = '{1'b0, 1'b0};
+  int          burst_left    [2] = '{0, 0};
   bit          mac_hold_low  [2];
   bit          in_frame      [2];
   int          frame_slice   [2];
@@ -655,6 +680,11 @@
       cut_ends[p]        = 0;
       gap_frames[p]      = 0;
       gap_cycles[p]      = 0;
+      cont_frame_gaps[p] = 0;
+      cont_frame_seen[p] = 1'b0;
+      cont_frames[p]     = 0;
+      cont_gaps[p]       = 0;
+      cont_bad_frames[p] = 0;
       waits_first[p]     = 0;
       waits_inside[p]    = 0;
       waits_last[p]      = 0;
@@ -911,6 +941,11 @@
       return;
     end
     lag = other_held_lag(s, edge_number);
+    // With continuous frames set every buffer acts as if another of its
+    // port held its slice (section 5.7)
+    if (edge_number >= cont_hold_from && edge_number < cont_hold_to) begin
+      lag = 0;
+    end
     if (lag > HOLD_LAG || probe_frames[s] <= mac_done[s]) begin
       fail($sformatf("slice %0d out_ready low with %0d rows and %0d frames in its buffer, no complete frame or other slice held (%0d edges ago)",
                      s, rows, probe_frames[s] - mac_done[s], lag));
@@ -1138,6 +1173,8 @@
     frame_rows[port] = frame_row_count(exp_frame[best][0]);
     frame_gaps[port] = 0;
     frame_waits[port] = 0;
+    cont_frame_gaps[port] = 0;
+    cont_frame_seen[port] = cont_on(edge_number);
     // Every frame fits a buffer, so none leaves before its slice has sent it whole
     if (probes && probe_frames[best] <= mac_frames[best]) begin
       fail($sformatf("MAC port %0d started frame %0d of slice %0d before the slice sent its last word",
@@ -1231,6 +1268,38 @@
     end
   endfunction
 
+  function automatic bit cont_on(int edge_number);
+    return edge_number >= cont_from && edge_number < cont_to;
+  endfunction
+
+  // With continuous frames set, mac_valid stays high from a frame's first
+  // beat to its last (section 5.7); checked at the last beat, or when a
+  // core reset cuts the frame off
+  // Under MAC backpressure (run merge) a gap is counted and reported, not
+  // failed: the sign-off goal on cont_gaps fails on it, while every other
+  // run and the coverage and mutant checks still run on this bench (a way
+  // taken while design review C9 stood open).
+  bit cont_report_only = 1'b0;
+
+  function automatic void cont_check(int port, int f);
+    string message;
+    if (!cont_frame_seen[port]) begin
+      return;
+    end
+    cont_frames[port]++;
+    if (cont_frame_gaps[port] != 0) begin
+      cont_bad_frames[port]++;
+      message = $sformatf("MAC port %0d frame %0d of %0d beats: mac_valid low in %0d cycles inside it with continuous frames set",
+                          port, f, frame_rows[port], cont_frame_gaps[port]);
+      if (cont_report_only) begin
+        $display("GAP cycle %0d: %s", cycle, message);
+      end else begin
+        fail(message);
+      end
+    end
+    cont_frame_seen[port] = 1'b0;
+  endfunction
+
   function automatic void beat_check(int port, logic [511:0] data, logic [63:0] keep, logic last,
                                      int edge_number);
     int s;
@@ -1286,8 +1355,12 @@
     end
     mac_rows[s]++;
     frame_beat[port]++;
+    if (cont_on(edge_number)) begin
+      cont_frame_seen[port] = 1'b1;
+    end
     if (beat == frame_rows[port] - 1) begin
       gap_check(port, f);
+      cont_check(port, f);
       frame_end(port, edge_number);
     end
   endfunction
@@ -1333,6 +1406,11 @@
         frame_gap[port] = 1'b1;
         gap_frames[port]++;
       end
+      if (cont_on(edge_number)) begin
+        cont_frame_seen[port] = 1'b1;
+        cont_frame_gaps[port]++;
+        cont_gaps[port]++;
+      end
     end
 
     if (valid === 1'b1 && mac_ready[port]) begin
@@ -1355,6 +1433,13 @@
       mac_ready[port] <= valid === 1'b1 && !mac_ready[port] && frame_pump[port] > 0;
     end else if (mac_hold_low[port]) begin
       mac_ready[port] <= 1'b0;
+    end else if (ready_bursts) begin
+      if (burst_left[port] == 0) begin
+        burst_low[port]  = !burst_low[port];
+        burst_left[port] = burst_low[port] ? $urandom_range(1, 12) : $urandom_range(1, 24);
+      end
+      burst_left[port]--;
+      mac_ready[port] <= !burst_low[port];
     end else begin
       mac_ready[port] <= ($urandom_range(99) < mac_ready_pct);
     end
@@ -1563,10 +1648,14 @@
         if (in_frame[p]) begin
           port_cuts[p]++;
           if (mac_valid[p] === 1'b1 && mac_ready[p] && mac_last[p] === 1'b1) cut_ends[p]++;
+          if (frame_slice[p] >= 0) cont_check(p, exp_frame[frame_slice[p]][0]);
         end
       end
       core_reset_flush();
       core_resets++;
+      // The core reset clears CONFIG bit 9
+      if (cont_from != NEVER && cont_to == NEVER) cont_to = edge_number;
+      if (cont_hold_from != NEVER && cont_hold_to == NEVER) cont_hold_to = edge_number;
     end
     if (verbose && edge_number >= trace_from && edge_number <= trace_to) begin
       $display("edge %0d rst_n %b axi_rst_n %b axi_phase %b aw %b/%b w %b/%b b %b/%b ar %b/%b r %b/%b enc_ready %b mac_valid %b",
@@ -1811,6 +1900,37 @@
     check_read(address, model_read(address), what);
   endtask
 
+  // CONFIG bit 9 set or cleared by a write that keeps the rest of CONFIG,
+  // then read back. The write acts at a core edge between the one that
+  // takes it and its response, and every due read follows the bit from the
+  // third core cycle after that edge. The read's latency to mac_valid is
+  // not given as a number, so frames must be whole from CONT_SETTLE edges
+  // after a set's response, and gaps are allowed from the second edge
+  // after the one at which a clear is driven.
+  localparam int CONT_SETTLE = 12;
+
+  task automatic continuous_write(input bit level, input logic [3:0] strobe = 4'h2);
+    logic [31:0] value;
+    bit on;
+    value = level ? (model_config | CONTINUOUS) : (model_config & ~CONTINUOUS);
+    on = cont_from != NEVER && cont_to == NEVER;
+    if (level && !on) begin
+      cont_hold_from = cycle;
+      cont_hold_to   = NEVER;
+    end else if (!level && on) begin
+      cont_to = cycle + 2;
+    end
+    write_modelled(12'h004, value, strobe);
+    if (level && !on) begin
+      cont_from = cycle + CONT_SETTLE;
+      cont_to   = NEVER;
+    end else if (!level && on) begin
+      cont_hold_to = cycle + CONT_SETTLE;
+    end
+    cont_checked = 1'b1;
+    check_modelled(12'h004, $sformatf("CONFIG after continuous frames %s", level ? "set" : "cleared"));
+  endtask
+
   // ----------------------------------------------------------------------
   // Traffic helpers
   // ----------------------------------------------------------------------
@@ -2623,6 +2743,17 @@
       write_modelled(12'h200 + 4 * (strobe % DESTS), $urandom, strobe);
       check_modelled(12'h200 + 4 * (strobe % DESTS), $sformatf("ID_COUNTER after strobes %b", strobe[3:0]));
     end
+
+    // CONFIG bit 9 through byte 1 alone, bits 10 and 11 beside it read 0
+    begin
+      logic [31:0] values  [6] = '{CONFIG_RESET, 32'hffff_ffff, 32'h0000_0e00, 32'h0000_0000,
+                                   32'hffff_fdff, 32'hffff_ffff};
+      logic [3:0]  strobes [6] = '{4'hf, 4'hd, 4'h2, 4'hd, 4'h2, 4'hf};
+      foreach (values[i]) begin
+        write_modelled(12'h004, values[i], strobes[i]);
+        check_modelled(12'h004, $sformatf("CONFIG bit 9 after %08h with strobes %b", values[i], strobes[i]));
+      end
+    end
     write_modelled(12'h004, CONFIG_RESET);
     for (int d = 0; d < DESTS; d++) begin
       write_modelled(12'h200 + 4 * d, 32'h0000_0000);
@@ -3718,7 +3849,7 @@
   // packets, so the window opens later.
   localparam int LONG_WINDOW_OPEN = 8000;
 
-  task automatic long_rate();
+  task automatic long_rate(input string prefix = "");
     real rate [2];
     int  start;
     int  stop;
@@ -3728,8 +3859,8 @@
     start = cycle + LONG_WINDOW_OPEN;
     rate_window(start, "long frames", rate, stop);
     refill_count = 0;
-    $display("FIGURE mac_long_gbps %0.1f", rate[0]);
-    $display("FIGURE mac1_long_gbps %0.1f", rate[1]);
+    $display("FIGURE %smac_long_gbps %0.1f", prefix, rate[0]);
+    $display("FIGURE %smac1_long_gbps %0.1f", prefix, rate[1]);
     rate_limits(rate, start, stop, "uncut 9,014-byte frames");
   endtask
 
@@ -3906,6 +4037,316 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Continuous frames
+  // ----------------------------------------------------------------------
+
+  // Clean start for a phase after a run: MACs ready, no idle input, then
+  // a core reset of the minimum length, which also clears the bit, and an
+  // empty packet list for the next set
+  task automatic continuous_restart();
+    keep_busy       = 1'b0;
+    refill_in_order = 1'b0;
+    refill_from     = 0;
+    refill_count    = 0;
+    mac_ready_pct   = 100;
+    lane_idle_pct   = 0;
+    for (int p = 0; p < 2; p++) begin
+      mac_hold_low[p] = 1'b0;
+      frame_pump[p]   = 0;
+      ready_plan[p].delete();
+    end
+    wait_cycles(20);
+    reset_pulse(0, 8);
+    wait_edge(core_end + 1);
+    for (int s = 0; s < SLICES; s++) begin
+      slice_packets[s].delete();
+    end
+  endtask
+
+  // Frames of every length on every slice: the jumbo set's cut packet
+  // (1,514-byte fragments and a short one) and uncut 9,014-byte frame, the
+  // longest frames and 64-byte ones
+  task automatic continuous_load();
+    continuous_restart();
+    load_set("jumbo");
+    build_uncut_packets();
+    for (int s = 0; s < SLICES; s++) begin
+      for (int version = 0; version < 2; version++) begin
+        slice_packets[s].push_back(longest_packet[s][version]);
+        slice_packets[s].push_back(short_packet_of[s][version]);
+      end
+    end
+    model_reset();
+  endtask
+
+  // Three uncut 9,014-byte frames back to back from one slice of each
+  // port, the port otherwise idle. The first two are read while their
+  // slice sends the next, so with the bit clear a cycle is lost for each
+  // row that the slice completes (section 5.1), and with it set none is.
+  task automatic single_slice_frames(input int round, input bit gaps_wanted, input string what);
+    int gaps [2];
+    for (int p = 0; p < 2; p++) begin
+      int first;
+      int count;
+      int s;
+      first = (p == 0) ? 0 : WEST_SLICES;
+      count = (p == 0) ? WEST_SLICES : SLICES - WEST_SLICES;
+      s = first + round % count;
+      gaps[p] = gap_cycles[p];
+      for (int i = 0; i < 3; i++) begin
+        send_queue[s].push_back(slice_packets[s][1]);
+      end
+    end
+    drain(6000, what);
+    for (int p = 0; p < 2; p++) begin
+      gaps[p] = gap_cycles[p] - gaps[p];
+      $display("%s: MAC port %0d: mac_valid low in %0d cycles inside three frames of one slice", what, p, gaps[p]);
+      if (gaps_wanted && gaps[p] == 0) begin
+        fail($sformatf("%s: MAC port %0d read frames while their slice sent without a gap, as with continuous frames set",
+                       what, p));
+      end
+    end
+  endtask
+
+  // Waits inside long frames on both ports, so that a write or reset lands there
+  task automatic inside_frames(input string what);
+    int start;
+    start = cycle;
+    while (!(in_frame[0] && in_frame[1] && frame_beat[0] > 1 && frame_beat[1] > 1
+             && frame_rows[0] - frame_beat[0] > 40 && frame_rows[1] - frame_beat[1] > 40) && cycle - start < 4000) begin
+      @(posedge clk);
+    end
+    $display("%s at cycle %0d: MAC port 0 at beat %0d of %0d, MAC port 1 at beat %0d of %0d", what, cycle,
+             frame_beat[0], frame_rows[0], frame_beat[1], frame_rows[1]);
+    if (!(in_frame[0] && in_frame[1])) begin
+      fail($sformatf("%s: not inside a frame on both MAC ports", what));
+    end
+  endtask
+
+  // mac_ready low in bursts of 1 to 12 cycles between bursts of 1 to 24
+  // high, then low in single cycles at random, on both ports, under frames
+  // of every length
+  localparam int BURST_TRAFFIC  = 8000;
+  localparam int RANDOM_TRAFFIC = 6000;
+  localparam int BURST_WAITS    = 500;
+
+  task automatic continuous_backpressure();
+    int held [2];
+    for (int p = 0; p < 2; p++) begin
+      held[p] = waits_inside[p];
+    end
+    ready_bursts  = 1'b1;
+    lane_idle_pct = 5;
+    keep_busy = 1'b1;
+    wait_cycles(BURST_TRAFFIC);
+    ready_bursts  = 1'b0;
+    mac_ready_pct = 80;
+    wait_cycles(RANDOM_TRAFFIC);
+    stop_traffic("backpressure with continuous frames set");
+    mac_ready_pct = 100;
+    lane_idle_pct = 0;
+    for (int p = 0; p < 2; p++) begin
+      held[p] = waits_inside[p] - held[p];
+      $display("MAC port %0d: mac_ready low in %0d cycles inside frames, %0d on a last beat, %0d on a first",
+               p, held[p], waits_last[p], waits_first[p]);
+      if (held[p] < BURST_WAITS) begin
+        fail($sformatf("MAC port %0d: mac_ready low in only %0d cycles inside frames, %0d wanted", p, held[p],
+                       BURST_WAITS));
+      end
+    end
+  endtask
+
+  // Frames of 2 to 4 rows back to back from one buffer of each port, the
+  // port's other buffers empty, so that the merge grants no buffer in the
+  // cycle after each frame. The buffers fill behind blocked ports and are
+  // then read under random backpressure, lighter in each round.
+  localparam int TURN_ROUNDS = 8;
+
+  task automatic continuous_frame_turns();
+    int turn_packets [SLICES][$];
+    for (int s = 0; s < SLICES; s++) begin
+      for (int rows = 2; rows <= 4; rows++) begin
+        turn_packets[s].push_back(build_uncut(s, 64 * rows - 3 * s, 14, s % 2, 1500));
+      end
+    end
+    for (int round = 0; round < TURN_ROUNDS; round++) begin
+      hold_ports(1'b1);
+      for (int p = 0; p < 2; p++) begin
+        int first;
+        int count;
+        int s;
+        first = (p == 0) ? 0 : WEST_SLICES;
+        count = (p == 0) ? WEST_SLICES : SLICES - WEST_SLICES;
+        s = first + round % count;
+        for (int i = 0; i < BUFFER_FRAMES; i++) begin
+          send_queue[s].push_back(turn_packets[s][$urandom_range(2)]);
+        end
+      end
+      wait_cycles(400);
+      mac_ready_pct = 40 + 8 * round;
+      hold_ports(1'b0);
+      drain(4000, "frames of one buffer under backpressure with continuous frames set");
+    end
+    mac_ready_pct = 100;
+  endtask
+
+  // The bit set, cleared and set again with one slice of each port
+  // sending, then cleared and set inside frames on both ports in full
+  // traffic, by a write of byte 1 or of the whole register
+  localparam int TOGGLES = 8;
+
+  task automatic continuous_toggle();
+    for (int phase = 0; phase < 3; phase++) begin
+      if (phase != 0) begin
+        continuous_write(phase == 2, 4'h2);
+      end
+      single_slice_frames(phase, phase == 1, $sformatf("continuous frames %s", (phase == 1) ? "cleared" : "set"));
+    end
+    keep_busy = 1'b1;
+    wait_cycles(2500);
+    for (int k = 0; k < TOGGLES; k++) begin
+      bit level;
+      level = (k % 2 == 1);
+      wait_cycles($urandom_range(900, 2100));
+      inside_frames(level ? "continuous frames set" : "continuous frames cleared");
+      continuous_write(level, (k % 4 < 2) ? 4'h2 : 4'hf);
+    end
+    stop_traffic("continuous frames set and cleared in traffic");
+  endtask
+
+  // Resets of the minimum length inside frames on both ports with the bit
+  // set, an access in the first cycle after each. A core reset cuts the
+  // frames off and clears the bit, after which the buffers act as release
+  // 2.0's. An AXI reset leaves the bit and the frames as they are, also
+  // when it drops a clear of the bit whose data never came.
+  task automatic continuous_resets(input int kind);
+    string what;
+    what = (kind == 0) ? "a core reset with continuous frames set" : "an AXI reset with continuous frames set";
+    for (int round = 0; round < 2; round++) begin
+      int cuts [2];
+      if (kind == 0 || round == 0) begin
+        continuous_write(1'b1, (round == 0) ? 4'h2 : 4'hf);
+      end
+      keep_busy = 1'b1;
+      wait_cycles(1500 + $urandom_range(500));
+      inside_frames(what);
+      for (int p = 0; p < 2; p++) begin
+        cuts[p] = port_cuts[p];
+      end
+      fork
+        begin
+          bit ok;
+          logic [31:0] unused;
+          if (kind == 1 && round == 1) begin
+            axi_access(1'b1, 12'h004, model_config & ~CONTINUOUS, 4'h2, 0, NEVER, 0, 1'b0, '0, 0, 0,
+                       1'b0, ok, unused);
+          end
+        end
+        begin
+          wait_cycles((kind == 0) ? 0 : 12);
+          reset_pulse(kind, 8);
+        end
+      join
+      access_after_reset(reset_end(kind), what);
+      for (int p = 0; p < 2; p++) begin
+        if (port_cuts[p] != cuts[p] + ((kind == 0) ? 1 : 0)) begin
+          fail($sformatf("%s: the frame on MAC port %0d %s", what, p, (kind == 0) ? "was not cut off" : "was cut off"));
+        end
+      end
+      stop_traffic({"traffic after ", what});
+      if (kind == 0 || round == 1) begin
+        single_slice_frames(round, kind == 0, {"after ", what});
+      end
+    end
+  endtask
+
+  // The workload's cut packets at an MTU of 1,500 with the bit set, its
+  // rate window opening as the workload run's does after a clean start
+  task automatic continuous_rate();
+    real rate [2];
+    int  start;
+    int  stop;
+    int  frames [2];
+    continuous_restart();
+    load_set("workload");
+    continuous_write(1'b1, 4'hf);
+    for (int s = 0; s < SLICES; s++) begin
+      refill_next[s] = 0;
+    end
+    for (int p = 0; p < 2; p++) begin
+      frames[p] = port_frames[p];
+    end
+    refill_in_order = 1'b1;
+    start = cycle + WINDOW_OPEN;
+    rate_window(start, "continuous frames workload", rate, stop);
+    refill_in_order = 1'b0;
+    $display("FIGURE cont_mac_gbps %0.1f", rate[0]);
+    $display("FIGURE cont_mac1_gbps %0.1f", rate[1]);
+    rate_limits(rate, start, stop, "cut packets with continuous frames set");
+
+    // Both MACs were always ready since the core reset
+    check_mac_counters("after the workload with continuous frames set");
+    for (int p = 0; p < 2; p++) begin
+      if (mac_count[2 * p] != port_frames[p] - frames[p] || mac_count[2 * p + 1] != 0) begin
+        fail($sformatf("MAC port %0d: bench counts %0d frames and %0d waits with continuous frames set, its frame checks %0d frames",
+                       p, mac_count[2 * p], mac_count[2 * p + 1], port_frames[p] - frames[p]));
+      end
+    end
+  endtask
+
+  // A phase with the bit set follows the run's own checks. Each phase
+  // starts from a process of its own: a simulator that inlines every task
+  // at each call builds each process as one function, and one process
+  // holding every phase grows too large to compile.
+  localparam int PHASE_CYCLES = 60000;
+
+  bit continuous_go   = 1'b0;
+  bit continuous_done = 1'b0;
+
+  function automatic bit continuous_phase_of(string name);
+    return name == "merge" || name == "reset_core" || name == "reset_axi" || name == "mixed"
+        || name == "counters" || name == "jumbo";
+  endfunction
+
+  initial begin : continuous_phases
+    wait (continuous_go);
+    if (watchdog_cycles < cycle + PHASE_CYCLES) begin
+      watchdog_cycles = cycle + PHASE_CYCLES;
+    end
+    $display("run %s: continuous frames phase from cycle %0d", test_name, cycle);
+    case (test_name)
+      "counters": continuous_rate();
+      "jumbo": begin
+        continuous_write(1'b1, 4'hf);
+        long_rate("cont_");
+      end
+      default: begin
+        continuous_load();
+        continuous_write(1'b1, 4'hf);
+        case (test_name)
+          "merge": begin
+            cont_report_only = 1'b1;
+            continuous_backpressure();
+            continuous_frame_turns();
+          end
+          "mixed":      continuous_toggle();
+          "reset_core": continuous_resets(0);
+          default:      continuous_resets(1);
+        endcase
+      end
+    endcase
+    check_slice_counters("after continuous frames");
+    check_mac_counters("after continuous frames");
+    $display("FIGURE cont_gaps %0d", cont_gaps[0] + cont_gaps[1]);
+    for (int p = 0; p < 2; p++) begin
+      if (cont_frames[p] == 0) begin
+        fail($sformatf("MAC port %0d: no frame seen with continuous frames set", p));
+      end
+    end
+    continuous_done = 1'b1;
+  end
+
+  // ----------------------------------------------------------------------
   // Main
   // ----------------------------------------------------------------------
 
@@ -3947,6 +4388,10 @@
         fail({"unknown test ", test_name});
       end
     endcase
+    if (continuous_phase_of(test_name)) begin
+      continuous_go = 1'b1;
+      wait (continuous_done);
+    end
     $display("run %s: %0d cycles, %0d core resets", test_name, cycle, core_resets);
     if (probes) begin
       probe_summary();
