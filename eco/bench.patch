diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -10,6 +10,7 @@
 rtl=${BENCH_RTL:-rtl}
 sync=${BENCH_SYNC:-model}
 seed=${BENCH_SEED:-0}
+args=${BENCH_ARGS:-}
 runs=(directed random stalls thrash hits reuse rebase mainreset fabricreset idle regs workload)
 if [ $# -gt 0 ]; then
   runs=("$@")
@@ -75,7 +76,7 @@
 for test in "${runs[@]}"; do
   log=$build/run.$test.log
   start=$(date +%s.%N)
-  "$build/obj/bench" +verilator+seed+1 "+test=$test" "+seed=$seed" +period_ns=0.889 > "$log" 2>&1
+  "$build/obj/bench" +verilator+seed+1 "+test=$test" "+seed=$seed" $args +period_ns=0.889 > "$log" 2>&1
   code=$?
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
   total=$(echo "$total + $seconds" | bc)
diff -ruN a/tb/trv_tile_tb.sv b/tb/trv_tile_tb.sv
--- a/tb/trv_tile_tb.sv
+++ b/tb/trv_tile_tb.sv
@@ -75,6 +75,9 @@
   int  clk_high_ps;
   int  clk_low_ps;
 
+  // A test can lengthen one clk cycle by clk_hold, as it can an hclk cycle by hclk_hold below.
+  realtime clk_hold = 0.0;
+
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
     clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
@@ -82,17 +85,46 @@
     forever begin
       #(clk_low_ps / 1000.0) clk = 1'b1;
       #(clk_high_ps / 1000.0) clk = 1'b0;
+      if (clk_hold > 0.0) begin
+        #(clk_hold);
+        clk_hold = 0.0;
+      end
     end
   end
 
+  // The SDC bounds every crossing path by one clk period.
+  localparam realtime CrossingDelay = 0.889;
+
   // hclk starts at an odd offset so that its edges drift across those of clk
-  initial begin
-    #0.317;
+  real         hclk_phase_ns  = 0.317;
+  real         hclk_jitter_ns = 0.0;
+  realtime     hclk_hold      = 0.0;
+  logic [31:0] rng_jitter     = 32'h2545_F491;
+
+  // A cycle can be lengthened, at random by up to +hclk_jitter_ns and once by hclk_hold at a
+  // test's request. The period never falls below 2.5 ns, so every path still meets its timing.
+  initial begin : hclk_source
+    int jitter_seed;
+    jitter_seed = 0;
+    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
+    void'($value$plusargs("hclk_jitter_ns=%f", hclk_jitter_ns));
+    void'($value$plusargs("seed=%d", jitter_seed));
+    rng_jitter = rng_jitter ^ (32'(jitter_seed) * 32'h9E37_79B9);
+    if (rng_jitter == 0) rng_jitter = 32'h1;
+    #(hclk_phase_ns);
     forever begin
       hclk = 1'b1;
       #1.25;
       hclk = 1'b0;
       #1.25;
+      if (hclk_jitter_ns > 0.0) begin
+        rng_jitter = xorshift(rng_jitter);
+        #(hclk_jitter_ns * real'(rng_jitter % 32'd1001) / 1000.0);
+      end
+      if (hclk_hold > 0.0) begin
+        #(hclk_hold);
+        hclk_hold = 0.0;
+      end
     end
   end
 
@@ -2935,8 +2967,18 @@
       note($sformatf("CTRL write with rst_n low 8 cycles from %0d to 36 clk cycles after it is queued, %0d writes before: %s",
                      -14, writes, outcomes));
     end
+
+    // request at the last hclk edge before the slave sees a reset at the minimum width
+    outcomes = "";
+    for (int stretch = 2; stretch <= 3; stretch++) race_round(stretch * CrossingDelay, 0.3, outcomes);
+    note($sformatf("CTRL write with its request at the last hclk edge before the slave sees rst, cycle after it 2 and 3 D longer: %s",
+                   outcomes));
     ctrl_racing = 1'b0;
     set_enable(1'b0);
+
+    // a second rst_n pulse that comes while the confirmation of the first is still seen, so that
+    // its handshake is owed; ID reads through it must get ERROR once the slave sees the reset
+    owed_pair_rounds();
     tile_setup(moved);
     schedule_case(0, 0, 64, 0);
     wait_quiet(100000);
@@ -3234,6 +3276,565 @@
     reg_check(RegBase, base_value);
   endtask
 
+  // ==========================================================================
+  // Main reset against the register handshake
+  // ==========================================================================
+
+  // Inside a cast the simulator reads $realtime as a whole number of ns, so it is read into a
+  // variable first.
+  function automatic longint now_ps();
+    realtime now = $realtime;
+    return longint'($rtoi(now * 1000.0 + 0.5));
+  endfunction
+
+  // A CTRL write whose request rises at the last hclk edge before the slave sees a reset, with
+  // rst_n at its 8-cycle minimum. rst rises lag after an hclk edge, so the slave takes it at the
+  // next edge, and the cycle after that one is longer by stretch. With ideal synchronizers a
+  // stretch of 2 D brings the request to the clk side at the edge where it arms after the
+  // reset, as late captures of rst_n and of the request do. From 3 D this holds for every
+  // capture of the late-capture model. A write that got ERROR must leave CTRL at 0.
+  task automatic race_round(input realtime stretch, input realtime lag, inout string outcomes);
+    longint      period = longint'(clk_low_ps + clk_high_ps);
+    longint      now, fall, rst_edge, lag_ps;
+    real         jitter = hclk_jitter_ns;
+    logic [31:0] value;
+    int          index;
+    string       what = $sformatf("resetrace: hclk cycle %0.3f ns longer", stretch);
+    reg_write(RegCtrl, 32'h0);
+    hclk_wait(6);
+    hclk_jitter_ns = 0.0;
+
+    // rst_n falls at a falling clk edge, and rst rises at the second rising edge after it
+    @(negedge hclk);
+    now      = now_ps();
+    lag_ps   = longint'($rtoi(lag * 1000.0 + 0.5));
+    fall     = now + 1250 + lag_ps - period - longint'(clk_low_ps);
+    fall     = ((fall > now ? fall : now) / period + 1) * period;
+    rst_edge = fall + period + longint'(clk_low_ps);
+    hclk_hold = real'(rst_edge - lag_ps - now - 1250) / 1000.0;
+
+    // address driven at the held edge and sampled at the next, request raised one edge later
+    ahb_push(1'b1, RegCtrl, 32'h1, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
+    fork
+      begin
+        #(real'(fall - now) / 1000.0);
+        rst_n = 1'b0;
+        pulse_fall = $realtime;
+        repeat (8) @(posedge clk);
+        @(negedge clk) rst_n = 1'b1;
+        pulse_rise = $realtime;
+      end
+      begin
+        while (cmd_status[index] < CmdData) @(negedge hclk);
+        hclk_hold = stretch;
+      end
+    join
+    ahb_wait_bounded(index, what);
+    hclk_jitter_ns = jitter;
+    settled_ctrl(what, value);
+
+    case (cmd_status[index])
+      CmdError: begin
+        if (value != 32'h0) fail($sformatf("%s: CTRL reads %08h after a write that got ERROR", what, value));
+        outcomes = {outcomes, "E"};
+      end
+      CmdOkay: begin
+        if (cmd_end[index] < pulse_rise && value != 32'h0)
+          fail($sformatf("%s: CTRL reads %08h after a write that got OKAY before rst_n rose", what, value));
+        outcomes = {outcomes, value[0] ? "O" : "o"};
+      end
+      default: fail($sformatf("%s: the CTRL write ended with status %0d", what, cmd_status[index]));
+    endcase
+    enable_known = 2;
+  endtask
+
+  task automatic test_resetrace();
+    string   outcomes = "";
+    realtime lag      = 0.3;
+    void'($value$plusargs("race_lag_ns=%f", lag));
+    power_on();
+    defaults();
+    ctrl_racing  = 1'b1;
+    enable_known = 2;
+    for (int stretch = 0; stretch <= 3; stretch++) race_round(stretch * CrossingDelay, lag, outcomes);
+    note($sformatf("CTRL write with its request at the last hclk edge before the slave sees rst, cycle after it 0 to 3 D longer: %s",
+                   outcomes));
+    ctrl_racing  = 1'b0;
+    enable_known = 0;
+    reg_check(RegCtrl, 32'h0);
+    finish_pass();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Reset pairs
+  // --------------------------------------------------------------------------
+
+  localparam int PairMain         = 0;
+  localparam int PairLong         = 1;
+  localparam int PairTwice        = 2;
+  localparam int PairTwiceLong    = 3;
+  localparam int PairMainFirst    = 4;
+  localparam int PairFabricFirst  = 5;
+  localparam int PairFabricInside = 6;
+  localparam int PairMainInside   = 7;
+
+  realtime pair_fall [2];
+  realtime pair_rise [2];
+  int      pair_mains  = 0;
+  realtime pair_hfall  = 0.0;
+  realtime pair_hrise  = 0.0;
+  logic    pair_fabric = 1'b0;
+  logic    pair_gap    = 1'b0;
+  logic    pair_done   = 1'b0;
+  int      pair_refused;
+  string   pair_run = "resetpairs";
+  int      pair_after;
+  realtime pair_last_error;
+  realtime pair_margin;
+
+  function automatic string pair_name(input int kind, input int gap);
+    case (kind)
+      PairMain:         return "one rst_n pulse";
+      PairLong:         return "one 24-cycle rst_n pulse";
+      PairTwice:        return $sformatf("two rst_n pulses %0d cycles apart", gap);
+      PairTwiceLong:    return $sformatf("two rst_n pulses %0d cycles apart, the second of 24 cycles", gap);
+      PairMainFirst:    return "rst_n, then hresetn until after it";
+      PairFabricFirst:  return "hresetn, then rst_n until after it";
+      PairFabricInside: return "hresetn inside a 32-cycle rst_n";
+      default:          return "rst_n inside an 8-cycle hresetn";
+    endcase
+  endfunction
+
+  task automatic pair_main_pulse(input int cycles);
+    @(negedge clk) rst_n = 1'b0;
+    pair_fall[pair_mains] = $realtime;
+    repeat (cycles) @(posedge clk);
+    @(negedge clk) rst_n = 1'b1;
+    pair_rise[pair_mains] = $realtime;
+    pair_mains++;
+  endtask
+
+  task automatic pair_fabric_pulse(input int edges);
+    @(negedge hclk) hresetn = 1'b0;
+    pair_hfall  = $realtime;
+    pair_fabric = 1'b1;
+    repeat (edges) @(posedge hclk);
+    @(negedge hclk) hresetn = 1'b1;
+    pair_hrise = $realtime;
+  endtask
+
+  task automatic pair_pattern(input int kind, input int gap);
+    case (kind)
+      PairMain: pair_main_pulse(8);
+      PairLong: pair_main_pulse(24);
+      PairTwice, PairTwiceLong: begin
+        pair_main_pulse(8);
+        pair_gap = 1'b1;
+        repeat (gap - 1) @(posedge clk);
+        pair_main_pulse(kind == PairTwice ? 8 : 24);
+      end
+      PairMainFirst: fork
+        pair_main_pulse(8);
+        begin
+          clk_wait(4);
+          pair_fabric_pulse(6);
+        end
+      join
+      PairFabricFirst: fork
+        pair_fabric_pulse(4);
+        begin
+          hclk_wait(2);
+          pair_main_pulse(8);
+        end
+      join
+      PairFabricInside: fork
+        pair_main_pulse(32);
+        begin
+          clk_wait(2);
+          pair_fabric_pulse(4);
+        end
+      join
+      default: fork
+        pair_fabric_pulse(8);
+        begin
+          hclk_wait(2);
+          pair_main_pulse(8);
+        end
+      join
+    endcase
+  endtask
+
+  function automatic string access_kind(input logic write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  // an access that ends with OKAY, ERROR or abandoned within 120 clk cycles
+  task automatic pair_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
+                             input string what, output int index);
+    longint start = cycle;
+    ahb_push(write, addr, data, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
+    while (cmd_status[index] < CmdOkay) begin
+      @(posedge hclk);
+      if (cycle - start > 120)
+        fail($sformatf("%s: %s of %s lost, status %0d after %0d clk cycles", what, access_kind(write),
+                       reg_name(addr), cmd_status[index], cycle - start));
+    end
+  endtask
+
+  // Latest time at which the slave may still answer ERROR for the resets of the round. rst
+  // rises at most 2 Tc + D after rst_n falls, so 6 Tc - D or more before an 8-cycle rst_n
+  // rises, and the slave answers ERROR for at most 5 Tc + 6 Th + 3 D after rst rises. A reset
+  // that comes while the confirmation of the last one is still seen is owed, and its handshake
+  // starts only when the clk side sees that confirmation fall. The last crossing_reset fell at
+  // the latest where rst rose, so the slave answers ERROR for at most 7 Tc + 9 Th + 5 D after
+  // rst rises. After a fabric reset the slave needs its own release and one confirmation.
+  function automatic realtime pair_window_end(input realtime hclk_max);
+    realtime tc = real'(clk_low_ps + clk_high_ps) / 1000.0;
+    realtime d  = CrossingDelay;
+    realtime latest = 0.0;
+    for (int p = 0; p < pair_mains; p++)
+      if (pair_rise[p] - tc + 6 * hclk_max + 4 * d > latest) latest = pair_rise[p] - tc + 6 * hclk_max + 4 * d;
+    if (pair_mains > 1 && pair_rise[1] + tc + 9 * hclk_max + 6 * d > latest)
+      latest = pair_rise[1] + tc + 9 * hclk_max + 6 * d;
+    if (pair_fabric && pair_hrise + 3 * tc + 5 * hclk_max + 3 * d > latest)
+      latest = pair_hrise + 3 * tc + 5 * hclk_max + 3 * d;
+    return latest;
+  endfunction
+
+  // One round: BASE written, an access in flight when the resets begin, ID reads through them,
+  // a write of BASE as soon as they end, and BASE read until the main side answers and again
+  // later. Each write carries its own value, so a read shows which write was applied.
+  task automatic pair_round(input int kind, input int gap, input logic write_first, input int offset, input int round,
+                            inout string outcomes);
+    logic [31:0] base_before = 32'h0040_0000 | 32'(round << 4);
+    logic [31:0] first_value = base_before | 32'h1;
+    logic [31:0] gap_value   = base_before | 32'h2;
+    logic [31:0] last_value  = base_before | 32'h3;
+    string       what = $sformatf("%s: %s, %s %0d clk cycles ahead", pair_run, pair_name(kind, gap),
+                                  access_kind(write_first), offset);
+    realtime     hclk_max = 2.5 + hclk_jitter_ns;
+    realtime     tc = real'(clk_low_ps + clk_high_ps) / 1000.0;
+    realtime     seen_lag, window_end, at;
+    logic [31:0] latest, allowed_after;
+    realtime     latest_at, latest_end;
+    logic        may_be_zero, must_be_zero, gap_sent;
+    int          first, index, last_write, final_read;
+    longint      start;
+
+    reg_write(RegBase, base_before);
+    hclk_wait(4);
+    pair_mains  = 0;
+    pair_fabric = 1'b0;
+    pair_gap    = 1'b0;
+    pair_done   = 1'b0;
+    gap_sent    = 1'b0;
+    first       = cmd_count;
+
+    fork
+      begin
+        clk_wait(offset);
+        pair_pattern(kind, gap);
+        pair_done = 1'b1;
+      end
+      begin
+        pair_access(write_first, RegBase, first_value, what, index);
+        while (!pair_done) begin
+          if (pair_gap && !gap_sent) begin
+            pair_access(!write_first, RegBase, gap_value, what, index);
+            gap_sent = 1'b1;
+          end else begin
+            pair_access(1'b0, RegId, '0, what, index);
+          end
+        end
+      end
+    join
+
+    // first access after the last reset, then BASE once the main side answers
+    pair_access(1'b1, RegBase, last_value, what, last_write);
+    start = cycle;
+    do begin
+      pair_access(1'b0, RegBase, '0, what, final_read);
+      if (cycle - start > 400) fail($sformatf("%s: BASE still refused 400 clk cycles after the resets", what));
+    end while (cmd_status[final_read] != CmdOkay);
+    clk_wait(40);
+    pair_access(1'b0, RegBase, '0, what, index);
+    if (cmd_status[index] != CmdOkay) fail($sformatf("%s: BASE read got ERROR 40 clk cycles after another got OKAY", what));
+
+    // ERROR from the time the slave must see each main reset to its end, and none after the
+    // window. The slave may see a reset at the minimum width only after rst_n has risen, so
+    // the longer pulses are the ones that test the first rule.
+    seen_lag   = 3 * tc + 2 * hclk_max + 2 * CrossingDelay;
+    window_end = pair_window_end(hclk_max);
+    for (int i = first; i < cmd_count; i++) begin
+      if (!cmd_made[i] || (cmd_status[i] != CmdOkay && cmd_status[i] != CmdError)) continue;
+      at = cmd_start[i];
+      for (int p = 0; p < pair_mains; p++) begin
+        if (at > pair_fall[p] + seen_lag && at < pair_rise[p]) pair_refused++;
+        if (cmd_status[i] == CmdOkay && at > pair_fall[p] + seen_lag && at < pair_rise[p])
+          fail($sformatf("%s: %s of %s sampled %0.3f ns after rst_n fell got OKAY, the slave sees the reset within %0.3f ns",
+                         what, access_kind(cmd_write[i]), reg_name(cmd_addr[i]), at - pair_fall[p], seen_lag));
+      end
+      if (at > window_end) pair_after++;
+      if (cmd_status[i] == CmdError && at - pair_rise[pair_mains - 1] > pair_last_error) begin
+        pair_last_error = at - pair_rise[pair_mains - 1];
+        pair_margin     = window_end - at;
+      end
+      if (cmd_status[i] == CmdError && at > window_end)
+        fail($sformatf("%s: %s of %s sampled %0.3f ns after the resets got ERROR, %0.3f ns after the last window",
+                       what, access_kind(cmd_write[i]), reg_name(cmd_addr[i]), at - pair_rise[pair_mains - 1],
+                       at - window_end));
+    end
+
+    // Reads give the value of the last write applied, or 0 after a main reset. A write that
+    // got ERROR, or that a main reset overtook, never shows.
+    latest     = base_before;
+    latest_at  = 0.0;
+    latest_end = 0.0;
+    allowed_after = 32'h0;
+    for (int i = first; i < cmd_count; i++) begin
+      if (cmd_addr[i] != RegBase) continue;
+      if (cmd_write[i]) begin
+        if (cmd_status[i] == CmdOkay || (cmd_status[i] == CmdAbandoned && cmd_made[i])) begin
+          if (cmd_status[i] == CmdOkay) begin
+            latest     = cmd_wdata[i];
+            latest_at  = cmd_start[i];
+            latest_end = cmd_end[i];
+          end
+          if (cmd_start[i] > pair_rise[pair_mains - 1]) allowed_after = cmd_wdata[i];
+        end
+        continue;
+      end
+      if (cmd_status[i] != CmdOkay) continue;
+      may_be_zero  = 1'b0;
+      must_be_zero = 1'b0;
+      for (int p = 0; p < pair_mains; p++) begin
+        if (pair_fall[p] < cmd_start[i] && pair_rise[p] > latest_at) may_be_zero = 1'b1;
+        if (pair_fall[p] > latest_end && pair_rise[p] < cmd_start[i]) must_be_zero = 1'b1;
+      end
+      if (!(cmd_rdata[i] == latest && !must_be_zero) && !(may_be_zero && cmd_rdata[i] == 32'h0)
+          && !(i >= final_read && cmd_rdata[i] == allowed_after))
+        fail($sformatf("%s: BASE reads %08h %0.3f ns after the first rst_n fell, expected %s", what, cmd_rdata[i],
+                       cmd_start[i] - pair_fall[0], must_be_zero ? "0" : may_be_zero ? $sformatf("%08h or 0", latest)
+                                                                                     : $sformatf("%08h", latest)));
+    end
+    if (cmd_status[last_write] == CmdOkay && cmd_rdata[final_read] != last_value)
+      fail($sformatf("%s: BASE reads %08h after the first write after the resets got OKAY", what, cmd_rdata[final_read]));
+
+    outcomes = {outcomes, cmd_status[last_write] == CmdOkay ? "O" : "E"};
+  endtask
+
+  task automatic test_resetpairs();
+    int    round = 0;
+    int    gaps [3] = '{1, 4, 12};
+    int    gap;
+    string outcomes;
+    power_on();
+    defaults();
+    for (int kind = PairMain; kind <= PairMainInside; kind++) begin
+      for (int variant = 0; variant < (kind == PairTwice ? 3 : 1); variant++) begin
+        gap             = kind == PairTwiceLong ? 4 : gaps[variant];
+        outcomes        = "";
+        pair_refused    = 0;
+        pair_after      = 0;
+        pair_last_error = 0.0;
+        pair_margin     = 0.0;
+        for (int write_first = 1; write_first >= 0; write_first--)
+          for (int offset = 0; offset <= 12; offset += 3) begin
+            pair_round(kind, gap, 1'(write_first), offset, round, outcomes);
+            round++;
+          end
+        note($sformatf("%s, write and read from 0 to 12 clk cycles ahead, first write after: %s", pair_name(kind, gap), outcomes));
+        note($sformatf("%0d accesses inside a reset got ERROR, %0d after the window OKAY, the last ERROR %0.3f ns after rst_n rose",
+                       pair_refused, pair_after, pair_last_error));
+        note($sformatf("and %0.3f ns before the window ends", pair_margin));
+      end
+    end
+    reg_check(RegCtrl, 32'h0);
+    finish_pass();
+  endtask
+
+  // A second rst_n pulse of 24 cycles, 4 to 6 cycles after the first rises, so that it comes
+  // while the first one's confirmation is still seen and its handshake is owed. A write or a read
+  // of BASE is in flight when the first begins, and ID reads run through both. For the mainreset
+  // run.
+  task automatic owed_pair_rounds();
+    string outcomes;
+    int    round = 0;
+    pair_run     = "mainreset";
+    pair_refused = 0;
+    for (int gap = 4; gap <= 6; gap++) begin
+      outcomes = "";
+      for (int write_first = 1; write_first >= 0; write_first--)
+        for (int offset = 0; offset <= 12; offset += 3) begin
+          pair_round(PairTwiceLong, gap, 1'(write_first), offset, round, outcomes);
+          round++;
+        end
+      note($sformatf("%s, write and read from 0 to 12 clk cycles ahead, first write after: %s",
+                     pair_name(PairTwiceLong, gap), outcomes));
+    end
+    note($sformatf("%0d accesses inside a reset got ERROR", pair_refused));
+    if (pair_refused == 0) fail("mainreset: no access came inside the second reset");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Owed resets
+  // --------------------------------------------------------------------------
+
+  // Holds the next hclk edge until phase after a clk edge, less than one clk period later.
+  task automatic owed_align(input realtime phase);
+    longint period = longint'(clk_low_ps + clk_high_ps);
+    longint clk_edge, now, target;
+    @(posedge clk);
+    clk_edge = now_ps();
+    @(negedge hclk);
+    now    = now_ps();
+    target = clk_edge + longint'($rtoi(phase * 1000.0 + 0.5));
+    while (target < now + 1250) target += period;
+    hclk_hold = real'(target - now - 1250) / 1000.0;
+  endtask
+
+  // rst_n low for 24 cycles and, gap cycles after it rises, for the minimum of 8, with a BASE
+  // write whose address phase is sampled at hclk edge write_at. Edges are counted from the hclk
+  // edge that owed_align places: clk edges for rst_n and for the lengthened clk cycle, hclk edges
+  // for hresetn, the hclk hold and the write. BASE is then written and read until six accesses
+  // get OKAY, each write with its own value, so that a write applied after ERROR or an access
+  // that ends on another's acknowledge shows in a read.
+  task automatic owed_round(input string what, input realtime phase, input int gap, input int fabric_at,
+                            input int stretch_at, input realtime stretch, input int hold_at, input realtime hold,
+                            input int write_at, input int round, inout string outcomes);
+    logic [31:0] base_before = 32'h00D0_0000 | 32'(round << 8);
+    logic [31:0] write_value = base_before | 32'h11;
+    logic [31:0] expected;
+    logic        waited = 1'b0;
+    realtime     sampled_at, released;
+    real         jitter = hclk_jitter_ns;
+    int          index, okay;
+
+    reg_write(RegBase, base_before);
+    hclk_wait(6);
+    hclk_jitter_ns = 0.0;
+    owed_align(phase);
+
+    fork
+      begin : main_resets
+        @(posedge hclk);
+        repeat (3) @(posedge clk);
+        @(negedge clk) rst_n = 1'b0;
+        repeat (24) @(posedge clk);
+        @(negedge clk) rst_n = 1'b1;
+        repeat (gap) @(negedge clk);
+        rst_n = 1'b0;
+        repeat (8) @(posedge clk);
+        @(negedge clk) rst_n = 1'b1;
+        released = $realtime;
+      end
+      begin : clk_stretch
+        @(posedge hclk);
+        if (stretch > 0.0) begin
+          repeat (stretch_at - 1) @(posedge clk);
+          clk_hold = stretch;
+        end
+      end
+      begin : fabric_reset
+        @(posedge hclk);
+        if (fabric_at >= 0) begin
+          repeat (fabric_at) @(posedge hclk);
+          @(negedge hclk) hresetn = 1'b0;
+          repeat (4) @(posedge hclk);
+          @(negedge hclk) hresetn = 1'b1;
+        end
+      end
+      begin : hclk_edges
+        @(posedge hclk);
+        repeat (hold_at - 1) @(posedge hclk);
+        hclk_hold = hold;
+        repeat (write_at - hold_at + 1) @(posedge hclk);
+        sampled_at = $realtime;
+      end
+
+      // accepted when the slave answers the address phase with a wait state
+      begin : write
+        @(posedge hclk);
+        repeat (write_at - 2) @(posedge hclk);
+        @(negedge hclk);
+        ahb_push(1'b1, RegBase, write_value, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
+        do begin
+          @(negedge hclk);
+          if (cmd_status[index] == CmdData && !ahb_hreadyout && !ahb_hresp) waited = 1'b1;
+        end while (cmd_status[index] < CmdOkay);
+      end
+    join
+    hclk_jitter_ns = jitter;
+    if (cmd_status[index] != CmdOkay && cmd_status[index] != CmdError)
+      fail($sformatf("%s: the BASE write ended with status %0d", what, cmd_status[index]));
+    if (cmd_start[index] != sampled_at)
+      fail($sformatf("%s: the address phase of the BASE write came at %0.3f ns, not at hclk edge %0d",
+                     what, cmd_start[index], write_at));
+    if (cmd_start[index] < released)
+      fail($sformatf("%s: the address phase of the BASE write came %0.3f ns before rst_n rose", what,
+                     released - cmd_start[index]));
+
+    // the resets cleared BASE
+    expected = 32'h0;
+    if (cmd_status[index] == CmdOkay) expected = write_value;
+    okay = 0;
+    for (int count = 0; okay < 6; count++) begin
+      if (count > 60) fail($sformatf("%s: BASE refused 60 accesses after the resets", what));
+      owed_access(count % 3 == 2, base_before | 32'(count + 32), what, write_value, expected, okay);
+    end
+    clk_wait(40);
+    owed_access(1'b0, 32'h0, what, write_value, expected, okay);
+    if (okay != 7) fail($sformatf("%s: BASE read got ERROR 40 clk cycles after others got OKAY", what));
+    outcomes = {outcomes, cmd_status[index] == CmdOkay ? "O" : waited ? "E" : "e"};
+  endtask
+
+  task automatic owed_access(input logic write, input logic [31:0] data, input string what, input logic [31:0] refused,
+                             inout logic [31:0] expected, inout int okay);
+    int index;
+    ahb_push(write, RegBase, data, 3'd2, TransNonseq, 1'b1, 1'b0, 0, index);
+    ahb_wait_bounded(index, what);
+    if (cmd_status[index] != CmdOkay) return;
+    okay++;
+    if (write) expected = data;
+    else if (cmd_rdata[index] != expected)
+      fail($sformatf("%s: BASE reads %08h, expected %08h%s", what, cmd_rdata[index], expected,
+                     cmd_rdata[index] == refused ? ", the value of the write that got ERROR" : ""));
+  endtask
+
+  task automatic test_resetowed();
+    string outcomes = "";
+    power_on();
+    defaults();
+
+    // The second rst_n falls two cycles after the first rises, so the slave sees the gap at one
+    // hclk edge and the second crossing reset is owed. The hclk edge after the next one is held
+    // by 4 D, which stands for late captures, so that the slave also sees rst fall before the
+    // owed crossing_reset rises. The write is accepted in that second gap. It must get ERROR and
+    // not be applied, since a confirmation of rst alone does not confirm crossing_reset.
+    for (int round = 0; round < 3; round++)
+      owed_round(.what($sformatf("resetowed: rst_n again 2 cycles after it rose, phase %0.2f ns", 0.2 + 0.25 * round)),
+                 .phase(0.2 + 0.25 * round), .gap(2), .fabric_at(-1), .stretch_at(0), .stretch(0.0), .hold_at(13),
+                 .hold(4 * CrossingDelay), .write_at(15), .round(round), .outcomes(outcomes));
+
+    // hresetn is low for its minimum of 4 cycles as rst falls. A slave whose reset_confirm is
+    // cleared by hresetn confirms again after it on a view of crossing_reset that predates the
+    // fall, and the clk cycle after rst falls is lengthened by 4.5 ns, a late capture of the
+    // cleared confirmation, so that crossing_reset falls before that view changes. The cleared
+    // confirmation then lets the owed crossing_reset of the second rst_n rise and the stale one
+    // end it, while the write is accepted in the gap. The 5 ns hold keeps the stale confirmation
+    // up until the second rst falls. At the nominal clk period the clear is seen within 2 Tc,
+    // too early for the case.
+    for (int round = 0; round < 3; round++)
+      owed_round(.what($sformatf("resetowed: hresetn as rst falls, rst_n again 6 cycles later, phase %0.2f ns",
+                                 0.1 + 0.3 * round)),
+                 .phase(0.1 + 0.3 * round), .gap(6), .fabric_at(7), .stretch_at(30), .stretch(4.5), .hold_at(15),
+                 .hold(5.0), .write_at(15), .round(3 + round), .outcomes(outcomes));
+    note($sformatf("BASE write between two rst_n pulses, three phases alone and three with hresetn as the first ends: %s",
+                   outcomes));
+    finish_pass();
+  endtask
+
   task automatic test_idle();
     logic [31:0] passes_before, passes_after, fills_before;
     logic [23:0] base_copy = 24'h7F0000;
@@ -3639,6 +4240,9 @@
       "idle":        test_idle();
       "regs":        test_regs();
       "workload":    test_workload();
+      "resetrace":   test_resetrace();
+      "resetpairs":  test_resetpairs();
+      "resetowed":   test_resetowed();
       default:       fail({"unknown test ", test_name});
     endcase
   end
