--- a/tb/vsc_tb.sv
+++ b/tb/vsc_tb.sv
@@ -27,9 +27,16 @@
   localparam logic [15:0] AddrBricksIn = 16'h000C;
   localparam logic [15:0] AddrBricksDone = 16'h0010;
   localparam logic [15:0] AddrVoxelsOut = 16'h0014;
-  localparam logic [31:0] IdValue = 32'h5653_4301;
+  localparam logic [31:0] IdValue = 32'h5653_4302;
   localparam logic [31:0] StatusIdle = 32'h00FF_0000;
 
+  // counters, indexed as their registers
+  localparam int Counters = 3;
+  localparam int CountIn = 0;
+  localparam int CountDone = 1;
+  localparam int CountVoxels = 2;
+  localparam int SettleCycles = 8;
+
   // brick states
   localparam int Unsent = 0;
   localparam int Pending = 1;
@@ -231,12 +238,16 @@
   int cases_failed = 0;
 
   function automatic void case_end(input string label, input int errors_before, input string checked);
-    if (error_count == errors_before) begin
+    case_errors(label, error_count - errors_before, checked);
+  endfunction
+
+  function automatic void case_errors(input string label, input int errors, input string checked);
+    if (errors == 0) begin
       cases_passed = cases_passed + 1;
       $display("BENCH CASE %s: passed, %s", label, checked);
     end else begin
       cases_failed = cases_failed + 1;
-      $display("BENCH CASE %s: FAILED with %0d errors, %s", label, error_count - errors_before, checked);
+      $display("BENCH CASE %s: FAILED with %0d errors, %s", label, errors, checked);
     end
   endfunction
 
@@ -452,6 +463,20 @@
   int voxels_epoch = 0;
   int voxels_total = 0;
   int cumulative_voxels [MaxCycles];
+
+  // By clk edge, for the counter windows: the edge's time, the running totals of the port
+  // events, and the beats taken at the east ports
+  realtime edge_time [MaxCycles];
+  int cumulative_frames [MaxCycles];
+  int cumulative_bricks [MaxCycles];
+  byte edge_beats [MaxCycles];
+  int frames_total = 0;
+  int bricks_done_total = 0;
+
+  always @(posedge clk)
+    if (cycle < MaxCycles)
+      edge_time[cycle] = $realtime;
+
   logic [7:0] lane_mask = 8'hFF;
   bit lane_mask_unsure = 1'b0;
   logic [7:0] lane_mask_either = 8'h00;
@@ -606,6 +631,7 @@
       brick_last_beat[f] = -1;
       brick_last_sample[f] = -1;
       frames_epoch = frames_epoch + 1;
+      frames_total = frames_total + 1;
       if (brick_voxels[f] == 0) begin
         brick_state[f] = Done;
         if (brick_at_release[f])
@@ -668,6 +694,8 @@
     end
     if (rst_n === 1'b1 && edges_since_release < 1000)
       edges_since_release = edges_since_release + 1;
+    if (cycle < MaxCycles)
+      cumulative_frames[cycle] = frames_total;
   end
 
   // Sends one frame and holds each beat until it is taken. A core reset abandons the frame.
@@ -739,6 +767,7 @@
   // East ports
 
   int east_mode = ReadyHigh;
+  bit hold_brick_end [Ports] = '{1'b0, 1'b0, 1'b0, 1'b0};
   int port_last_tid [Ports] = '{-1, -1, -1, -1};
   bit east_stepping [Ports] = '{1'b0, 1'b0, 1'b0, 1'b0};
   int east_wait [Ports] = '{0, 0, 0, 0};
@@ -770,7 +799,7 @@
           east_ready[p] = 1'b1;
         end
       end else if (east_mode == ReadyHigh) begin
-        east_ready[p] = 1'b1;
+        east_ready[p] = !(hold_brick_end[p] && east_valid[p] === 1'b1 && east_last[p] === 1'b1);
       end else if (east_mode == ReadyLow) begin
         east_ready[p] = 1'b0;
       end else if (east_mode == ReadyRandom) begin
@@ -883,6 +912,7 @@
       lane_open[lane] = -1;
       lane_final_beat[lane] = cycle;
       bricks_done_epoch = bricks_done_epoch + 1;
+      bricks_done_total = bricks_done_total + 1;
       if (route >= 0 && route < MaxRoutes)
         route_end[route] = cycle;
     end
@@ -891,7 +921,9 @@
 
   always @(posedge clk) begin
     int voxels_now;
+    int beats_now;
     voxels_now = 0;
+    beats_now = 0;
     if (checks_on) begin
       for (int p = 0; p < Ports; p++) begin
         if (rst_n !== 1'b1) begin
@@ -913,6 +945,7 @@
             note_valid(p);
             if (east_ready[p]) begin
               voxels_now = voxels_now + east_beat(p);
+              beats_now = beats_now + 1;
               if (east_stepping[p])
                 east_wait[p] = pick(random_east, 16, 17);
             end
@@ -925,8 +958,11 @@
       end
     end
     voxels_total = voxels_total + voxels_now;
-    if (cycle < MaxCycles)
+    if (cycle < MaxCycles) begin
       cumulative_voxels[cycle] = voxels_total;
+      cumulative_bricks[cycle] = bricks_done_total;
+      edge_beats[cycle] = byte'(beats_now);
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -939,10 +975,13 @@
 
   // set where the bench releases reg_rst_n, ahead of any access that starts at the same time
   realtime reg_release_time = 0;
+  realtime core_release_time = 0;
 
   always @(negedge rst_n) begin
     core_resets = core_resets + 1;
     lose_bricks();
+    for (int c = 0; c < Counters; c++)
+      start_at(c, cycle, cycle);
     for (int p = 0; p < Ports; p++)
       east_hold[p] = 1'b0;
     #0.001;
@@ -957,6 +996,7 @@
 
   always @(posedge rst_n) begin
     edges_since_release = 0;
+    core_release_time = $realtime;
     release_pending = checks_on;
     release_cycle = cycle;
     if (epoch < 64)
@@ -1023,6 +1063,10 @@
 
   realtime reg_edge_time = 0;
 
+  // the reg_clk edge that took the last request in a running port, and whether no reset met it
+  realtime access_taken_time = 0;
+  bit access_clean = 1'b0;
+
   always @(posedge reg_clk)
     reg_edge_time = $realtime;
 
@@ -1048,6 +1092,166 @@
     reg_req_last = reg_req;
   end
 
+  // Counter windows
+  //
+  // A counter holds the port events at clk edges from its start on. A read taken at the reg_clk
+  // edge R returns the events at edges before F, the first clk edge at or after R, with or
+  // without those at F. A clear taken at R starts the count at F or at F + 1. Where a reset
+  // meets a clear, the start is only known to lie between two edges. A clear that reg_rst_n may
+  // have abandoned leaves a second start, the one from before it, until a read tells them apart.
+
+  int start_low [Counters] = '{0, 0, 0};
+  int start_high [Counters] = '{0, 0, 0};
+  bit start_either [Counters] = '{1'b0, 1'b0, 1'b0};
+  int other_low [Counters] = '{0, 0, 0};
+  int other_high [Counters] = '{0, 0, 0};
+  bit start_unknown [Counters] = '{1'b0, 1'b0, 1'b0};
+
+  function automatic logic [15:0] counter_address(input int c);
+    case (c)
+      CountIn: return AddrBricksIn;
+      CountDone: return AddrBricksDone;
+      default: return AddrVoxelsOut;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input int c);
+    case (c)
+      CountIn: return "BRICKS_IN";
+      CountDone: return "BRICKS_DONE";
+      default: return "VOXELS_OUT";
+    endcase
+  endfunction
+
+  function automatic int counter_of(input logic [15:0] address);
+    for (int c = 0; c < Counters; c++)
+      if (address == counter_address(c))
+        return c;
+    return -1;
+  endfunction
+
+  // The first clk edge at or after time t, which must not lie in the future
+  function automatic int edge_at_or_after(input realtime t);
+    int j;
+    j = (cycle < MaxCycles) ? cycle : MaxCycles - 1;
+    while (j > 0 && edge_time[j - 1] >= t)
+      j = j - 1;
+    return j;
+  endfunction
+
+  // Events of counter c at clk edges up to and including edge j
+  function automatic int events_to(input int c, input int j);
+    if (j < 0)
+      return 0;
+    if (j >= MaxCycles || j >= cycle) begin
+      fail($sformatf("the %s window reaches clk edge %0d, outside the bench's record", counter_name(c), j));
+      return 0;
+    end
+    case (c)
+      CountIn: return cumulative_frames[j];
+      CountDone: return cumulative_bricks[j];
+      default: return cumulative_voxels[j];
+    endcase
+  endfunction
+
+  function automatic void start_at(input int c, input int low, input int high);
+    start_low[c] = low;
+    start_high[c] = high;
+    start_either[c] = 1'b0;
+    start_unknown[c] = 1'b0;
+  endfunction
+
+  // What a read whose window opens at edge f may return from a count started between low and
+  // high: the events of whole clk edges from the start to f - 1 or to f
+  function automatic void read_bounds(input int c, input int f, input int low, input int high, output int least, output int most);
+    least = events_to(c, f - 1) - events_to(c, high - 1);
+    most = events_to(c, f) - events_to(c, low - 1);
+    if (least < 0)
+      least = 0;
+  endfunction
+
+  function automatic bit read_fits(input int c, input logic [31:0] value, input int f, input int low, input int high);
+    for (int start = low; start <= high; start++)
+      for (int last = f - 1; last <= f; last++)
+        if (int'(value) == ((last >= start) ? events_to(c, last) - events_to(c, start - 1) : 0))
+          return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Checks a read of counter c taken at the reg_clk edge at time taken. Returns 1 if the value fits
+  // the current start, 2 if only the start from before an abandoned clear, 0 if neither.
+  function automatic int counter_check(input int c, input logic [31:0] value, input realtime taken, input string label);
+    int f;
+    int least;
+    int most;
+    int other_least;
+    int other_most;
+    bit fits;
+    bit fits_other;
+    if (start_unknown[c]) begin
+      fail($sformatf("%s: the bench cannot tell where the count of %s starts", label, counter_name(c)));
+      return 0;
+    end
+    f = edge_at_or_after(taken);
+    read_bounds(c, f, start_low[c], start_high[c], least, most);
+    fits = read_fits(c, value, f, start_low[c], start_high[c]);
+    fits_other = 1'b0;
+    if (start_either[c]) begin
+      read_bounds(c, f, other_low[c], other_high[c], other_least, other_most);
+      fits_other = read_fits(c, value, f, other_low[c], other_high[c]);
+    end
+    if (!fits && !fits_other) begin
+      if (start_either[c])
+        fail($sformatf("%s: %s reads %0d, the window gives %0d to %0d if the clear took effect and %0d to %0d if not",
+                       label, counter_name(c), value, least, most, other_least, other_most));
+      else
+        fail($sformatf("%s: %s reads %0d, the window gives %0d to %0d (count from clk edge %0d to %0d, read at edge %0d)",
+                       label, counter_name(c), value, least, most, start_low[c], start_high[c], f));
+      return 0;
+    end
+    if (start_either[c] && !fits) begin
+      start_at(c, other_low[c], other_high[c]);
+      return 2;
+    end
+    if (start_either[c] && fits_other)
+      return 3;
+    start_either[c] = 1'b0;
+    return 1;
+  endfunction
+
+  // A write to a counter clears it. A clear that a core reset met, or that was taken within
+  // SettleCycles of the release of rst_n, starts the count somewhere from the reset to the clear's
+  // reg_ack. One taken at the release of reg_rst_n is taken from the second reg_clk edge after it.
+  function automatic void counter_written(input int c, input bit completed, input bit core_met, input bit after_release,
+                                          input realtime taken);
+    int f;
+    int answered;
+    if (c < 0)
+      return;
+    if (!completed && (core_met || after_release || start_either[c])) begin
+      start_unknown[c] = 1'b1;
+      return;
+    end
+    f = edge_at_or_after(after_release ? taken + reg_period_ns : taken);
+    if (!completed) begin
+      other_low[c] = start_low[c];
+      other_high[c] = start_high[c];
+      start_low[c] = f;
+      start_high[c] = f + 1;
+      start_either[c] = 1'b1;
+      return;
+    end
+    if (!core_met && !after_release) begin
+      start_at(c, f, f + 1);
+      return;
+    end
+    answered = edge_at_or_after(ack_time_last);
+    if (core_met)
+      start_at(c, start_low[c], (answered > start_low[c]) ? answered : start_low[c]);
+    else
+      start_at(c, f, (answered > f) ? answered : f);
+  endfunction
+
   // One access. With at_once the request rises now rather than after the next reg_clk edge.
   // A reg_rst_n during the access abandons it (completed stays 0).
   task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
@@ -1056,7 +1260,11 @@
     int core_resets_before;
     int waited;
     bit timed;
+    bit in_core_reset;
+    bit core_met;
+    bit after_release;
     realtime started;
+    realtime taken;
     completed = 1'b0;
     read_data = '0;
     if (!at_once) begin
@@ -1066,6 +1274,8 @@
     resets_before = reg_resets;
     core_resets_before = core_resets;
     started = $realtime;
+    taken = 0;
+    in_core_reset = (rst_n !== 1'b1);
     // the limit of 8 reg_clk cycles holds with clk at its functional period
     timed = (clk_period_ns < 0.75) && (rst_n === 1'b1) && (reg_rst_n === 1'b1) && (started - reg_release_time > 5.0 * reg_period_ns);
     reg_req = 1'b1;
@@ -1075,9 +1285,17 @@
     waited = 0;
     forever begin
       @(posedge reg_clk);
+      if (taken == 0)
+        taken = $realtime;
       #(reg_drive_delay_ns);
       if (reg_resets != resets_before) begin
         reg_req = 1'b0;
+        access_taken_time = taken;
+        access_clean = 1'b0;
+        if (write)
+          counter_written(counter_of(address), 1'b0, in_core_reset || core_resets != core_resets_before ||
+                          taken - core_release_time < SettleCycles * clk_period_ns,
+                          taken - reg_release_time < reg_period_ns, taken);
         return;
       end
       if (reg_ack_seen) begin
@@ -1116,6 +1334,14 @@
       end
     end
     completed = 1'b1;
+
+    // where the access meets a reset, the counter windows are wider
+    core_met = in_core_reset || core_resets != core_resets_before || taken - core_release_time < SettleCycles * clk_period_ns;
+    after_release = taken - reg_release_time < reg_period_ns;
+    access_taken_time = taken;
+    access_clean = !core_met && !after_release && reg_resets == resets_before;
+    if (write)
+      counter_written(counter_of(address), reg_resets == resets_before, core_met, after_release, taken);
   endtask
 
   task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
@@ -1149,6 +1375,23 @@
       fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, address, value, expected, mask));
   endtask
 
+  // A read of counter c, checked against its window. fit is counter_check's answer.
+  task automatic counter_read(input int c, input bit at_once, input string label, output logic [31:0] value, output int fit);
+    bit completed;
+    fit = 0;
+    reg_access(1'b0, counter_address(c), 32'h0, at_once, value, completed);
+    if (!completed || !access_clean)
+      fail($sformatf("%s: the read of %s met a reset, so its window is not known", label, counter_name(c)));
+    else
+      fit = counter_check(c, value, access_taken_time, label);
+  endtask
+
+  task automatic counter_expect(input int c, input string label);
+    logic [31:0] value;
+    int fit;
+    counter_read(c, 1'b0, label, value, fit);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Common steps
 
@@ -1229,11 +1472,10 @@
     cycles(4);
   endtask
 
-  // Counters and status against the traffic seen since the last core reset
+  // Counters against the traffic seen since the last core reset or clear, status and control
   task automatic check_counters(input logic [1:0] status_bits, input string label);
-    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, frames_epoch, {label, " BRICKS_IN"});
-    reg_expect(AddrBricksDone, 32'hFFFF_FFFF, bricks_done_epoch, {label, " BRICKS_DONE"});
-    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, voxels_epoch, {label, " VOXELS_OUT"});
+    for (int c = 0; c < Counters; c++)
+      counter_expect(c, label);
     reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle | {30'h0, status_bits}, {label, " STATUS"});
     reg_expect(AddrCtrl, 32'hFFFF_FFFF, {24'h0, lane_mask}, {label, " CTRL"});
   endtask
@@ -1357,8 +1599,16 @@
 
     // The case is sent three times over, so that the lanes fill up and stay full. A brick's
     // earlier copy is long complete when its tag comes round again.
-    for (int pass = 0; pass < WorkloadPasses; pass++)
-      send_frames(0, case_bricks);
+    fork
+      for (int pass = 0; pass < WorkloadPasses; pass++)
+        send_frames(0, case_bricks);
+      begin
+        // counter clears once every lane holds two bricks and the east ports run at the full rate
+        wait (first_stall >= 0);
+        wait (cycle >= first_stall + 200);
+        full_rate_clears(first_stall + 20000);
+      end
+    join
     wait_bricks(4000);
 
     // The window opens 64 cycles after the input first has to wait, which with tready high
@@ -1829,6 +2079,7 @@
         else if (value !== 32'hFE && value !== 32'hFF)
           fail($sformatf("the CTRL read that met the core reset returned 0x%08h, CTRL is 0xFE before and 0xFF after", value));
         case_end("rst_n alone during a register read", mark, $sformatf("the read completed once with CTRL from before or after the reset (0x%02h)", value[7:0]));
+        clears_meeting_core_reset();
         sending = 1'b0;
       end
     join
@@ -1944,6 +2195,16 @@
       fail("no reg_rst_n met reg_ack high, so its drop was not tested");
     check_counters(2'b00, "after the register resets");
     case_end("core traffic across reg_rst_n", mark, "every brick sent came out whole, no s_axis_tready drop inside a frame, counters against the traffic");
+
+    fork
+      send_continuously();
+      begin
+        clears_meeting_register_reset();
+        sending = 1'b0;
+      end
+    join
+    wait_bricks(4000);
+    check_counters(2'b00, "after the clears that reg_rst_n met");
   endtask
 
   bit random_registers = 1'b0;
@@ -2191,6 +2452,454 @@
         end
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Counter clears
+
+  localparam int PhaseSteps = 16;
+
+  // Called at a reg_clk edge: the next reg_clk edge, the first clk edge at or after it, and how
+  // far that clk edge lies after it. Rising clk edge j comes at (2j + 1) half periods, to the ps.
+  function automatic longint edge_ps(input int j);
+    return longint'($floor(real'(2 * j + 1) * clk_period_ns * 500.0 + 0.5));
+  endfunction
+
+  function automatic void next_request_edge(output realtime request_edge, output int f, output realtime lead);
+    longint request_ps;
+    request_edge = $realtime + reg_period_ns;
+    request_ps = longint'($floor(request_edge * 1000.0 + 0.5));
+    f = int'($floor(request_edge / clk_period_ns - 0.5)) - 1;
+    if (f < 0)
+      f = 0;
+    while (edge_ps(f) < request_ps)
+      f = f + 1;
+    lead = real'(edge_ps(f) - request_ps) / 1000.0;
+  endfunction
+
+  // A clear of counter c while the block is idle, the read in the first reg_clk cycle after it
+  task automatic clear_idle(input int c, input logic [31:0] data);
+    logic [31:0] held [Counters];
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit completed;
+    int fit;
+    int mark;
+    mark = error_count;
+    for (int k = 0; k < Counters; k++)
+      counter_read(k, 1'b0, {counter_name(k), " before the idle clear"}, held[k], fit);
+    if (held[c] == 0)
+      fail($sformatf("%s holds 0 before its clear, so the clear would show nothing", counter_name(c)));
+    reg_access(1'b1, counter_address(c), data, 1'b0, unused, completed);
+    if (!completed)
+      fail($sformatf("the clear of %s did not complete", counter_name(c)));
+    counter_read(c, 1'b1, {counter_name(c), " after its idle clear"}, value, fit);
+    if (value !== 32'h0)
+      fail($sformatf("%s reads %0d in the first reg_clk cycle after its clear, expected 0", counter_name(c), value));
+    for (int k = 0; k < Counters; k++) begin
+      if (k == c)
+        continue;
+      counter_read(k, 1'b0, {counter_name(k), " after another counter's clear"}, value, fit);
+      if (value !== held[k])
+        fail($sformatf("the clear of %s changed %s from %0d to %0d", counter_name(c), counter_name(k), held[k], value));
+    end
+    case_end($sformatf("a clear of %s while idle", counter_name(c)), mark,
+             $sformatf("%0d before, a write of 0x%08h, 0 in a read raised in the first reg_clk cycle after the clear, the other two counters unchanged",
+                       held[c], data));
+  endtask
+
+  // A clear of counter c whose window opens at clk edge F, against one event at edge F + offset:
+  // the first header beat of frame copy, or the last beat of brick copy held at m0 until then.
+  // With on_edge, the request waits for a reg_clk edge that falls on a clk edge, where F is that
+  // clk edge. Returns the event's edge against the window's actual F, and the read after the clear.
+  task automatic clear_against(input int c, input int offset, input int copy, input bit on_edge, output int shift, output logic [31:0] value);
+    realtime request_edge;
+    realtime lead;
+    logic [31:0] unused;
+    bit completed;
+    bit abandoned;
+    int target;
+    int f;
+    int fit;
+    int at;
+    do begin
+      @(posedge reg_clk);
+      next_request_edge(request_edge, f, lead);
+    end while (on_edge && lead != 0);
+    target = f + offset;
+    fork
+      begin
+        #(reg_drive_delay_ns);
+        reg_access(1'b1, counter_address(c), 32'h0, 1'b1, unused, completed);
+        if (!completed || !access_clean)
+          fail($sformatf("the clear of %s against an event did not complete cleanly", counter_name(c)));
+        f = edge_at_or_after(access_taken_time);
+        if (on_edge && edge_time[f] != access_taken_time)
+          fail($sformatf("the clear of %s meant for a reg_clk edge on a clk edge came %0.0f ps before one", counter_name(c),
+                         1000.0 * (edge_time[f] - access_taken_time)));
+        counter_read(c, 1'b1, $sformatf("%s cleared against an event %0d clk edges from its window", counter_name(c), offset), value, fit);
+      end
+      begin
+        wait (cycle >= target);
+        if (c == CountIn) begin
+          #(drive_delay_ns);
+          send_frame(copy, abandoned);
+        end else begin
+          hold_brick_end[0] = 1'b0;
+        end
+      end
+    join
+    at = (c == CountIn) ? ((brick_route[copy] >= 0) ? route_cycle[brick_route[copy]] : -1) : brick_last_beat[copy];
+    if (at != target && !(on_edge && at == f + offset))
+      fail($sformatf("the %s event was meant for clk edge %0d and came at %0d", counter_name(c), target, at));
+    shift = at - f;
+  endtask
+
+  // Clears against single port events at each clk edge from two before F to two after it, each
+  // brick alone on lane 0: BRICKS_IN against the brick's first header beat, then BRICKS_DONE or
+  // VOXELS_OUT against its last beat, held at m0 until its edge. Three more steps put the event
+  // at F + 1 with the reg_clk edge on a clk edge, the one phase at which the simulation's
+  // synchronizer takes the request at F + 1.
+  task automatic clears_at_events(input int b);
+    int cleared [Counters][5];
+    int counted [Counters][5];
+    int errors [Counters];
+    int edge_steps [Counters];
+    bit on_edge;
+    int mark;
+    int copy;
+    int offset;
+    int c;
+    int shift;
+    int weight;
+    logic [31:0] value;
+    string outcome;
+    for (int k = 0; k < Counters; k++) begin
+      errors[k] = 0;
+      edge_steps[k] = 0;
+      for (int j = 0; j < 5; j++) begin
+        cleared[k][j] = 0;
+        counted[k][j] = 0;
+      end
+    end
+    reg_write(AddrCtrl, 32'h01);
+    for (int step = 0; step < 13; step++) begin
+      offset = (step < 10) ? step % 5 - 2 : 1;
+      copy = make_twin(b);
+      hold_brick_end[0] = 1'b1;
+      for (int pass = 0; pass < 2; pass++) begin
+        if (step < 10)
+          c = (pass == 0) ? CountIn : (step % 2 == 0) ? CountDone : CountVoxels;
+        else
+          c = (pass == 0) ? CountIn : (step == 12) ? CountVoxels : CountDone;
+        on_edge = (step == 10 && pass == 0) || (step > 10 && pass == 1);
+        edge_steps[c] += on_edge ? 1 : 0;
+        if (pass == 1)
+          wait (brick_state[copy] == Pending && brick_next[copy] == brick_beats[copy] - 1 && east_valid[0] === 1'b1 &&
+                east_last[0] === 1'b1 && east_ready[0] === 1'b0);
+        weight = (c == CountVoxels) ? brick_voxels[copy] - 2 * (brick_beats[copy] - 1) : 1;
+        mark = error_count;
+        clear_against(c, offset, copy, on_edge, shift, value);
+        if (shift < -2 || shift > 2) begin
+          fail($sformatf("the %s event came %0d clk edges from the window, outside the sweep", counter_name(c), shift));
+        end else if (value == 0) begin
+          cleared[c][shift + 2] += 1;
+          if (shift > 0)
+            fail($sformatf("%s reads 0 after its clear, the event %0d clk edges after the window's first edge was lost", counter_name(c), shift));
+        end else begin
+          counted[c][shift + 2] += 1;
+          if (shift < 0)
+            fail($sformatf("%s reads %0d after its clear, the event %0d clk edges before the window's first edge was kept", counter_name(c), value, -shift));
+          if (value != weight)
+            fail($sformatf("%s reads %0d after its clear, the one event counts %0d", counter_name(c), value, weight));
+        end
+        errors[c] += error_count - mark;
+      end
+      wait_brick(copy, 2000);
+    end
+    hold_brick_end[0] = 1'b0;
+    reg_write(AddrCtrl, 32'hFF);
+    for (int k = 0; k < Counters; k++) begin
+      outcome = "";
+      for (int j = 0; j < 5; j++)
+        outcome = {outcome, (j == 0) ? "" : "; ", $sformatf("%0d: %0d cleared, %0d counted", j - 2, cleared[k][j], counted[k][j])};
+      case_errors($sformatf("a clear of %s against %s at each clk edge around its window", counter_name(k),
+                            choose(k == CountIn, "a first header beat", choose(k == CountDone, "a brick's last beat", "a beat's voxels"))),
+                  errors[k], $sformatf("the event at edges F - 2 to F + 2, F the first clk edge at or after the reg_clk edge that took the request, %0d of the steps with that reg_clk edge on F, each read in the first reg_clk cycle after the clear (edge %s)",
+                                  edge_steps[k], outcome));
+    end
+  endtask
+
+  // Clears of each counter while all four east ports move a beat every cycle and frames wait at
+  // the west port for a lane. The reg_clk edge that takes each request is stepped through a clk
+  // period by choosing the edge, once for VOXELS_OUT on a clk edge, and a read follows in the
+  // first reg_clk cycle after each clear.
+  task automatic full_rate_clears(input int give_up);
+    bit stepped [Counters][PhaseSteps];
+    int clears [Counters];
+    int errors [Counters];
+    int near [Counters];
+    int on_edge [Counters];
+    int least [Counters];
+    int most [Counters];
+    int remaining;
+    int mark;
+    int step;
+    int c;
+    int f;
+    int f_read;
+    int fit;
+    realtime request_edge;
+    realtime lead;
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit completed;
+    bit full;
+    for (int k = 0; k < Counters; k++) begin
+      clears[k] = 0;
+      errors[k] = 0;
+      near[k] = 0;
+      on_edge[k] = 0;
+      least[k] = -1;
+      most[k] = -1;
+      for (int j = 0; j < PhaseSteps; j++)
+        stepped[k][j] = 1'b0;
+    end
+    remaining = Counters * PhaseSteps;
+    while ((remaining > 0 || on_edge[CountVoxels] == 0) && cycle < give_up) begin
+      @(posedge reg_clk);
+      next_request_edge(request_edge, f, lead);
+      step = int'($floor(lead / clk_period_ns * PhaseSteps));
+      if (step >= PhaseSteps)
+        step = PhaseSteps - 1;
+      c = -1;
+      if (lead == 0 && on_edge[CountVoxels] == 0)
+        c = CountVoxels;
+      for (int k = 0; k < Counters; k++)
+        if (c < 0 && !stepped[(clears[0] + clears[1] + clears[2] + k) % Counters][step])
+          c = (clears[0] + clears[1] + clears[2] + k) % Counters;
+      if (c < 0)
+        continue;
+      #(reg_drive_delay_ns);
+      mark = error_count;
+      reg_access(1'b1, counter_address(c), 32'hFFFF_0000 | 32'(16 * step + c), 1'b1, unused, completed);
+      if (!completed || !access_clean) begin
+        fail($sformatf("the clear of %s at the full rate did not complete cleanly", counter_name(c)));
+        errors[c] += error_count - mark;
+        continue;
+      end
+      f = edge_at_or_after(access_taken_time);
+      lead = edge_time[f] - access_taken_time;
+      step = int'($floor(lead / clk_period_ns * PhaseSteps));
+      if (step >= PhaseSteps)
+        step = PhaseSteps - 1;
+      counter_read(c, 1'b1, $sformatf("%s read after a clear at the full rate, %0.0f ps ahead of the clk edge", counter_name(c), 1000.0 * lead), value, fit);
+      f_read = edge_at_or_after(access_taken_time);
+
+      // every east port moved a beat at each edge from two before the clear's window to the read's
+      full = 1'b1;
+      for (int j = f - 2; j <= f_read + 1; j++)
+        if (edge_beats[j] != 8'(Ports))
+          full = 1'b0;
+      if (!full)
+        fail($sformatf("the clear of %s at %0.0f ps did not meet the full rate, some east port idled between clk edges %0d and %0d",
+                       counter_name(c), 1000.0 * lead, f - 2, f_read + 1));
+      if (events_to(c, f + 1) != events_to(c, f - 2))
+        near[c] += 1;
+      if (lead == 0)
+        on_edge[c] += 1;
+      errors[c] += error_count - mark;
+      if (least[c] < 0 || int'(value) < least[c])
+        least[c] = int'(value);
+      if (int'(value) > most[c])
+        most[c] = int'(value);
+      clears[c] += 1;
+      if (!stepped[c][step]) begin
+        stepped[c][step] = 1'b1;
+        remaining = remaining - 1;
+      end
+    end
+    for (int k = 0; k < Counters; k++) begin
+      int missing;
+      missing = 0;
+      for (int j = 0; j < PhaseSteps; j++)
+        if (!stepped[k][j])
+          missing += 1;
+      if (missing > 0) begin
+        fail($sformatf("the full-rate clears of %s missed %0d of %0d steps of the clk period before the traffic ended", counter_name(k), missing, PhaseSteps));
+        errors[k] += 1;
+      end
+      if (k == CountVoxels && on_edge[k] == 0) begin
+        fail("no full-rate clear of VOXELS_OUT had its reg_clk edge on a clk edge");
+        errors[k] += 1;
+      end
+      case_errors($sformatf("a clear of %s at the full rate, the request stepped through a clk period", counter_name(k)), errors[k],
+                  $sformatf("%0d clears, the reg_clk edge that took the request in each of %0d steps of %0.1f ps before the next clk edge (%0d on a clk edge), every east port moving a beat each cycle, %0d with an event within one clk edge of F, each read in the first reg_clk cycle after the clear within the window (%0d to %0d)",
+                            clears[k], PhaseSteps, 1000.0 * clk_period_ns / PhaseSteps, on_edge[k], near[k], least[k], most[k]));
+    end
+  endtask
+
+  // The length of one register transfer in clk cycles, from before the request to after reg_ack falls
+  task automatic transfer_cycles(output int span);
+    logic [31:0] value;
+    realtime started;
+    @(posedge reg_clk);
+    started = $realtime;
+    reg_read(AddrId, value);
+    span = int'(($realtime - started) / clk_period_ns) + 2;
+  endtask
+
+  // A clear raised in the first cycle after a reset ends. After reg_rst_n the port takes it two
+  // reg_clk cycles later than a running port.
+  task automatic clear_after_release(input int c, input string label);
+    logic [31:0] unused;
+    bit completed;
+    bit after_register_reset;
+    after_register_reset = (reg_rst_n === 1'b1) && ($realtime - reg_release_time < 0.5 * reg_period_ns);
+    reg_access(1'b1, counter_address(c), 32'h0, 1'b1, unused, completed);
+    if (!completed)
+      fail({label, ": the clear did not complete"});
+    if (completed && after_register_reset && port_ack_wait >= 0 && ack_wait_last < port_ack_wait + 2)
+      fail($sformatf("%s: reg_ack seen %0d reg_clk edges after a clear raised at the release of reg_rst_n, a running port takes %0d",
+                     label, ack_wait_last + 1, port_ack_wait + 1));
+  endtask
+
+  // A clear met by rst_n at the minimum length in every third clk cycle of its transfer, with
+  // frames flowing, then a clear raised in the first cycle after a reset
+  task automatic clears_meeting_core_reset();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit completed;
+    int span;
+    int mark;
+    int positions;
+    int c;
+    int fit;
+    mark = error_count;
+    transfer_cycles(span);
+    positions = 0;
+    for (int k = -2; k < span; k += 3) begin
+      c = positions % Counters;
+      fork
+        begin
+          reg_access(1'b1, counter_address(c), 32'h0, 1'b0, unused, completed);
+          if (!completed)
+            fail($sformatf("the clear of %s that rst_n met %0d clk cycles after its request did not complete", counter_name(c), k));
+        end
+        begin
+          @(posedge reg_clk);
+          #(reg_drive_delay_ns + real'(k) * clk_period_ns);
+          @(posedge clk);
+          #(0.3 * clk_period_ns);
+          core_reset_now(CoreResetCycles);
+        end
+      join
+      cycles(pick(random_main, 40, 120));
+      counter_read(c, 1'b0, $sformatf("%s after a clear that rst_n met %0d clk cycles after its request", counter_name(c), k), value, fit);
+      positions = positions + 1;
+    end
+    case_end("a counter clear met by rst_n", mark,
+             $sformatf("%0d positions every third clk cycle of a %0d-cycle transfer, each clear completed once, each counter then within the events from the reset and those after reg_ack",
+                       positions, span));
+
+    mark = error_count;
+    for (int k = 0; k < Counters; k++) begin
+      cycles(pick(random_main, 20, 200));
+      core_reset(CoreResetCycles);
+      clear_after_release(k, $sformatf("clear of %s after a core reset", counter_name(k)));
+      cycles(pick(random_main, 40, 120));
+      counter_read(k, 1'b0, $sformatf("%s after a clear raised at the release of rst_n", counter_name(k)), value, fit);
+    end
+    case_end("a counter clear in the first clk cycle after rst_n", mark,
+             "each counter cleared by a request raised at the release, then within the events from the reset and those after reg_ack");
+  endtask
+
+  // A clear met by reg_rst_n at the minimum length in every third clk cycle of its transfer, with
+  // frames flowing. After each reset either an ID read or a clear of another counter is raised in
+  // the first reg_clk cycle.
+  task automatic clears_meeting_register_reset();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit completed;
+    int span;
+    int mark;
+    int errors_meeting;
+    int errors_release;
+    int positions;
+    int releases;
+    int c;
+    int next;
+    int fit;
+    int took;
+    int skipped;
+    int unclear;
+    errors_meeting = 0;
+    errors_release = 0;
+    transfer_cycles(span);
+    positions = 0;
+    releases = 0;
+    took = 0;
+    skipped = 0;
+    unclear = 0;
+    for (int k = -2; k < span; k += 3) begin
+      c = positions % Counters;
+      next = (c + 1) % Counters;
+      mark = error_count;
+      fork
+        reg_access(1'b1, counter_address(c), 32'h0, 1'b0, unused, completed);
+        begin
+          @(posedge reg_clk);
+          #(reg_drive_delay_ns + real'(k) * clk_period_ns);
+          @(posedge clk);
+          #(0.3 * clk_period_ns);
+          if ($realtime - reg_edge_time < 0.1 || $realtime - reg_edge_time > reg_period_ns - 0.1)
+            #0.2;
+          register_reset_now(RegResetCycles);
+        end
+      join
+      errors_meeting += error_count - mark;
+
+      // in the first reg_clk cycle after the release, an ID read or a clear of the next counter
+      mark = error_count;
+      if (positions % 2 == 0) begin
+        access_after_release(AddrId, IdValue, $sformatf("ID read at the release of reg_rst_n that met a clear %0d clk cycles after its request", k));
+      end else begin
+        clear_after_release(next, $sformatf("clear of %s at the release of reg_rst_n", counter_name(next)));
+        cycles(pick(random_main, 20, 60));
+        counter_read(next, 1'b0, $sformatf("%s after a clear raised at the release of reg_rst_n", counter_name(next)), value, fit);
+        releases = releases + 1;
+      end
+      errors_release += error_count - mark;
+
+      mark = error_count;
+      cycles(pick(random_main, 20, 60));
+      counter_read(c, 1'b0, $sformatf("%s after a clear that reg_rst_n met %0d clk cycles after its request", counter_name(c), k), value, fit);
+      case (fit)
+        1: took = took + 1;
+        2: skipped = skipped + 1;
+        3: unclear = unclear + 1;
+        default: ;
+      endcase
+      // a read that fits both leaves the bench two starts, which a clear settles
+      if (start_either[c])
+        reg_write(counter_address(c), 32'h0);
+      errors_meeting += error_count - mark;
+      positions = positions + 1;
+    end
+    if (took == 0 || skipped == 0) begin
+      fail($sformatf("the sweep did not cross the clear: %0d clears took effect and %0d did not", took, skipped));
+      errors_meeting += 1;
+    end
+    if (releases == 0) begin
+      fail("no clear was raised at the release of reg_rst_n");
+      errors_release += 1;
+    end
+    case_errors("a counter clear met by reg_rst_n", errors_meeting,
+                $sformatf("%0d positions every third clk cycle of a %0d-cycle transfer: %0d clears took effect with their window, %0d did not, %0d reads fitted both; each counter read against the window of the clear or of the count before it",
+                          positions, span, took, skipped, unclear));
+    case_errors("a counter clear in the first reg_clk cycle after reg_rst_n", errors_release,
+                $sformatf("%0d clears raised at the release, each answered at least two reg_clk cycles later than in a running port, the counter then within the events from the second reg_clk edge after the release and those after reg_ack",
+                          releases));
+  endtask
+
   // Registers against the traffic
   task automatic run_registers();
     int order [MaxBricks];
@@ -2209,32 +2918,35 @@
     int new_picks;
     int brick_small;
     load_case("backpressure");
-    watchdog_cycles = 60000;
+    watchdog_cycles = 90000;
     route_margin = 160;
     route_check_on = 1'b1;
     power_up(CoreResetCycles + 4, RegResetCycles + 1);
 
-    // reset values
+    // reset values, and the ID of release 1.1, which ignores writes
+    mark = error_count;
     reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID");
+    reg_write(AddrId, 32'h0);
+    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID after a write of 0");
+    case_end("ID of release 1.1", mark, $sformatf("ID reads 0x%08h after reset and after a write of 0", IdValue));
     reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'hFF, "CTRL after reset");
     reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle, "STATUS after reset");
     reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after reset");
     reg_expect(AddrBricksDone, 32'hFFFF_FFFF, 32'h0, "BRICKS_DONE after reset");
     reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after reset");
 
-    // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
+    // unmapped addresses read 0 and ignore writes, ID and the read-only bits of STATUS ignore
+    // writes, and a write clears a counter (all three hold 0 here)
     unmapped = '{16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h8004, 16'hFFFC, 16'h0006};
     for (int i = 0; i < 8; i++) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address 0x%04h", unmapped[i]));
     end
-    reg_write(AddrId, 32'h0);
     reg_write(AddrBricksIn, 32'h1234);
     reg_write(AddrVoxelsOut, 32'h1234);
     reg_write(AddrStatus, 32'hFFFF_FFFF);
-    reg_expect(AddrId, 32'hFFFF_FFFF, IdValue, "ID after a write");
-    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after a write");
-    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after a write");
+    reg_expect(AddrBricksIn, 32'hFFFF_FFFF, 32'h0, "BRICKS_IN after a clear");
+    reg_expect(AddrVoxelsOut, 32'hFFFF_FFFF, 32'h0, "VOXELS_OUT after a clear");
     reg_expect(AddrStatus, 32'hFFFF_FFFF, StatusIdle, "STATUS after writing ones");
     reg_expect(AddrCtrl, 32'hFFFF_FFFF, 32'hFF, "CTRL after the writes elsewhere");
     reg_write(AddrCtrl, 32'hFFFF_FF5A);
@@ -2308,6 +3020,13 @@
       fail($sformatf("%s went to lane %0d, lane 0 was the enabled one that could take it", brick_name(brick_c), route_lane[brick_route[brick_c]]));
     check_counters(2'b00, "after the register traffic");
 
+    // a clear of each counter while the block is idle, then clears against single events
+    clear_idle(CountIn, 32'h0000_0000);
+    clear_idle(CountDone, 32'hFFFF_FFFF);
+    clear_idle(CountVoxels, 32'h1234_5678);
+    clears_at_events(brick_small);
+    check_counters(2'b00, "after the clears");
+
     // no lane enabled: a frame waits at its first header beat until one is
     mark = error_count;
     reg_write(AddrCtrl, 32'h00);
