Release 2.1 of Crewel-DQC: the padding entry of an odd P or K left unwritten in the lane's tables, apb_irq cleared
with apb_pready by the APB side's synchronized reset, and the result count's own bound at 1.067 GHz. Applied after release 1.4's patch.

diff -ruN a/constraints/dqc_top.interface.sdc b/constraints/dqc_top.interface.sdc
--- a/constraints/dqc_top.interface.sdc
+++ b/constraints/dqc_top.interface.sdc
@@ -41,17 +41,23 @@
 # Core to APB crossings
 # clk and pclk are asynchronous. Each crossing ends at the first stage of a
 # two-flop synchronizer, so it is bounded to one core clock period without
-# the clock latencies and its hold check is dropped. The bound also keeps the
-# Gray-coded result count and the status bits within one pclk period of each
-# other.
+# the clock latencies and its hold check is dropped.
 # The core's reset level reaches the APB side by the same bound, so it
 # arrives before the count that it clears two clk cycles later.
 set apb_sync_inputs [get_pins {u_apb.u_apply_status_sync.stage1*/D u_apb.u_status_sync.stage1*/D
-                               u_apb.u_error_request_sync.stage1*/D u_apb.u_results_sync.stage1*/D
+                               u_apb.u_error_request_sync.stage1*/D
                                u_apb.u_results_event.u_core_running_sync.stage1*/D}]
 set_max_delay -ignore_clock_latency 937 -from [get_clocks clk] -to $apb_sync_inputs
 set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs
 
+# The Gray-coded count's bits must land within one core period of each
+# other at the synchronizer, clock skew at both ends included. Their bound
+# leaves 100 ps of the period for the core tree's skew between the count's
+# registers and 33 ps for the APB tree's between the synchronizer's flops.
+set count_sync_inputs [get_pins {u_apb.u_results_sync.stage1*/D}]
+set_max_delay -ignore_clock_latency 804 -from [get_clocks clk] -to $count_sync_inputs
+set_false_path -hold -from [get_clocks clk] -to $count_sync_inputs
+
 # APB to core crossings
 # The apply request and the error acknowledges are synchronized in the core,
 # bounded and without hold check as above.
diff -ruN a/designs/dqc_lane.json b/designs/dqc_lane.json
--- a/designs/dqc_lane.json
+++ b/designs/dqc_lane.json
@@ -35,6 +35,8 @@
     "top": "dqc_tb",
     "files": [
       "rtl/top/dqc_event_sender.sv",
+      "rtl/top/dqc_results_event.sv",
+      "rtl/top/dqc_revision.sv",
       "rtl/top/dqc_apb_regs.sv",
       "rtl/top/dqc_core_control.sv",
       "rtl/top/dqc_load_port.sv",
@@ -58,7 +60,8 @@
     "timescale": "1ns/1ps",
     "instance": "dut.u_lane0",
     "plusargs": [
-      "+test=workload"
+      "+test=workload",
+      "+test=padding"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/rtl/lane/dqc_lane.sv b/rtl/lane/dqc_lane.sv
--- a/rtl/lane/dqc_lane.sv
+++ b/rtl/lane/dqc_lane.sv
@@ -126,8 +126,8 @@
     .rst_n             (rst_n),
     .flush             (flush),
     .last_column       (last_column),
-    .last_weight_beat  (last_pair[7:1]),
-    .last_constant_beat(last_offset[1]),
+    .last_weight       (last_pair),
+    .last_constant     (last_offset),
     .load_valid        (load_valid),
     .load_ready        (load_ready),
     .load_data         (load_data),
diff -ruN a/rtl/lane/dqc_lane_load.sv b/rtl/lane/dqc_lane_load.sv
--- a/rtl/lane/dqc_lane_load.sv
+++ b/rtl/lane/dqc_lane_load.sv
@@ -5,14 +5,15 @@
 // row pair are dropped. The column pointer counts whole beats and wraps at the end of the
 // row pair, so the lane needs no marker for the half of a beat. The weight and constant
 // pointers stop at the end of their table, and later entries of the same setup run are
-// dropped, until a flush restarts them.
+// dropped, until a flush restarts them. The padding entry of an odd P or K is stepped
+// over but not written.
 module dqc_lane_load (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         flush,
   input  logic [7:0]   last_column,
-  input  logic [6:0]   last_weight_beat,
-  input  logic         last_constant_beat,
+  input  logic [7:0]   last_weight,
+  input  logic [1:0]   last_constant,
 
   input  logic         load_valid,
   output logic         load_ready,
@@ -63,6 +64,7 @@
   logic         column_done;
 
   logic         weight_step;
+  logic         weight_used;
   logic         weights_done;
   logic         constant_step;
   logic         constants_done;
@@ -119,13 +121,14 @@
 
   // table entries
   assign weight_step = head_valid & (head_target == TARGET_WEIGHTS);
-  assign weight_write = weight_step & ~weights_done;
+  assign weight_used = (weight_address <= last_weight);
+  assign weight_write = weight_step & ~weights_done & weight_used;
   assign inverse_write = head_valid & (head_target == TARGET_INVERSES) & ~inverse_busy;
   assign constant_step = head_valid & (head_target == TARGET_CONSTANTS);
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      constant_write[k] = constant_step & ~constants_done & (constant_pointer == 2'(k));
+      constant_write[k] = constant_step & ~constants_done & (constant_pointer == 2'(k)) & (2'(k) <= last_constant);
     end
   end
 
@@ -152,8 +155,8 @@
         end
       end
 
-      if (weight_write) begin
-        if (weight_address == {last_weight_beat, 1'b1}) begin
+      if (weight_step && !weights_done) begin
+        if (weight_address == {last_weight[7:1], 1'b1}) begin
           weights_done <= 1'b1;
         end else begin
           weight_address <= weight_address + 8'd1;
@@ -161,7 +164,7 @@
       end
 
       if (constant_step && !constants_done) begin
-        if (constant_pointer == {last_constant_beat, 1'b1}) begin
+        if (constant_pointer == {last_constant[1], 1'b1}) begin
           constants_done <= 1'b1;
         end else begin
           constant_pointer <= constant_pointer + 2'd1;
diff -ruN a/rtl/top/dqc_apb_regs.sv b/rtl/top/dqc_apb_regs.sv
--- a/rtl/top/dqc_apb_regs.sv
+++ b/rtl/top/dqc_apb_regs.sv
@@ -1,9 +1,10 @@
 // APB registers and the APB side of the crossings
 // The response is decided at the end of the setup cycle and registered, so an
 // access completes in its first access cycle, and the write itself happens at
-// completion. apb_pready and the apply request are cleared by the synchronized
-// reset itself, one cycle before the registers behind them reset, so the shadow
-// copy in the core never sees CONFIG change under a raised request.
+// completion. apb_pready, apb_irq and the apply request are cleared by the
+// synchronized reset itself, one cycle before the registers behind them reset,
+// so the shadow copy in the core never sees CONFIG change under a raised request,
+// and every APB output holds its reset value before a shortest presetn ends.
 module dqc_apb_regs (
   input  logic        pclk,
   input  logic        reset_sync_n,
@@ -246,10 +247,16 @@
     if (!rst_n) begin
       error <= 10'd0;
       irq_enable <= 11'd0;
-      apb_irq <= 1'b0;
     end else begin
       error <= error_next;
       irq_enable <= irq_enable_next;
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (!reset_sync_n) begin
+      apb_irq <= 1'b0;
+    end else begin
       apb_irq <= |(error_next & irq_enable_next[9:0]) | ((reached_next | overrun_next) & irq_enable_next[10]);
     end
   end
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,11 +26,12 @@
      - port rules checked in all runs: no transfer while its reset is
        asserted, ready low within the reset latency and ``load_ready`` low
        after the release, a stalled result held stable, no unknown control
-       output after reset, APB accesses completed in their first access cycle
+       output after reset, the APB outputs at 0 from the last pclk edge of a
+       shortest APB reset, APB accesses completed in their first access cycle
    * - ``dqc_tb.sv``
      - clocks and resets, load and result drivers, the APB master (single and
        back-to-back accesses), register and apply checks, the results-reached
-       reference, and the twelve runs
+       reference, and the runs
 
 Operation
 ---------
@@ -148,7 +149,7 @@
        running, against ``RESULTS`` = 0.
    * - ``presetn`` falls
      - REACHED, OVERRUN, the arming, ``RESULTS_TARGET`` and ``IRQ_ENABLE``
-       are 0 after the 4th pclk edge, and ``apb_irq`` after the 5th.
+       are 0 after the 4th pclk edge, and so is ``apb_irq``.
    * - ``presetn`` rises
      - a cycle that begins at the 5th pclk edge after it may see the core
        running, and one that begins at the 6th does.
@@ -219,6 +220,9 @@
      - ``core_reset``, ``apb_reset``
    * - two targets of one job both reached, which can set OVERRUN
      - ``random``
+   * - ``apb_irq`` at 1 before a shortest APB reset that falls just after a
+       pclk edge
+     - ``apb_reset``
 
 Runs
 ----
@@ -235,8 +239,9 @@
        row time exceeds 453 cycles at two multipliers (scaled by 2/M). It is
        also the power workload, and ``FIGURE workload_from_ns`` and
        ``FIGURE workload_to_ns`` bound its sustained job. A short job at
-       K = 4 (P = 24, C = 9) follows, because the lane's own sign-off runs
-       only this test and needs the tables of all four offsets used.
+       K = 4 (P = 24, C = 9) follows, so that the lane's own sign-off, which
+       runs this test and ``padding``, uses the tables of all four offsets
+       in both.
    * - ``+test=limits_max``
      - P = C = 256 and K = 4 with every input at 2^31 - 1, then random
        values, then 256 pairs on five columns all at offset 0
@@ -244,7 +249,16 @@
      - P = C = K = 1 on one lane and on eight, then odd C, P and K with
        result back-pressure and gaps in the load stream, a setup run that
        holds two tables (the second is ignored) and setup runs that are cut
-       short (the older entries stay)
+       short (the older entries stay). Last come the padding entries on all
+       eight lanes: full tables W0..W7 and C0..C3 at P = C = 8 and K = 4,
+       then P = C = 5 and K = 3 with well-formed padding entries X (weight 5)
+       and Y (constant 3), then P = C = 8 and K = 4 again with one constant
+       beat, which must compute with V0..V4, W5..W7, E0, E1, D2 and C3. A
+       K = 1 run with a padding entry follows, and K = 4 must then still
+       find the old constant 1
+   * - ``+test=padding``
+     - the padding entries of ``limits_min`` on lane 0 alone, for the lane's
+       own sign-off
    * - ``+test=random +seed=1``
      - fourteen random jobs, random configurations and lane enables, uneven
        rows per lane, random beat order, gaps and result back-pressure with
@@ -310,7 +324,10 @@
        bits 1:0 at 0, 1, 2 and 3 (OVERRUN is 1 before for 2 and 3), or a far
        target. One of the three edges is that of the reach, where the first
        read tells it for the values 1 to 3, and the run fails if no trial of
-       a value meets the reach
+       a value meets the reach. The run ends with a job at P = C = K = 1 on
+       all lanes whose results are held at the port once the low byte of
+       ``RESULTS`` is 255, a minimum-length core reset, and a job whose
+       results ``RESULTS`` must count from 0 (`Faults outside the draw`_)
    * - ``+test=apb_reset``
      - an APB reset in mid-traffic with a read in progress, an error raised
        during the reset, an access in the first cycle after it, a reset in
@@ -324,9 +341,11 @@
        reached target is written in the first cycle and ``EVENT`` read back
        to back: reads whose setup cycle begins at the 5th pclk edge after
        ``presetn`` rises or earlier give 0, and from the 7th on give 1.
-       OVERRUN, 1 before that reset, must read 0 throughout
+       OVERRUN, 1 before that reset, must read 0 throughout. Before that,
+       a shortest APB reset falls 0.5 ns after a pclk edge while REACHED and
+       ``IRQ_ENABLE[10]`` hold ``apb_irq`` at 1
    * - ``+test=both_resets +seed=3``
-     - a power-up with both resets at their shortest, ``presetn`` for 2 pclk
+     - a power-up with both resets at their shortest, ``presetn`` for 4 pclk
        cycles and ``rst_n`` until 4 pclk cycles after ``presetn`` fell (40 ns,
        which is longer than its own 40 clk cycles). The same pair then starts
        together at a random point of traffic with a register read in flight,
@@ -354,9 +373,20 @@
 commands are in tools/.
 
 The bench also runs in four-state simulation, where it reports any control
-output that is still unknown once the reset has acted. For ``apb_irq`` that
-is from the fifth pclk edge after ``presetn`` is first sampled low, as the
-interface gives, whether or not ``presetn`` has risen by then.
+output that is still unknown once the reset has acted.
+
+An APB reset must be held for 4 pclk cycles. From the fourth pclk edge that
+samples ``presetn`` low, ``apb_pready``, ``apb_pslverr`` and ``apb_irq`` must
+be known and 0 for as long as ``presetn`` stays low. This is the last edge of
+a shortest reset, and one that falls just before an edge that misses it and
+rises just before the fourth edge after that one gives the block the same
+four low samples, so the outputs must hold their reset values there already.
+After ``presetn`` rises they stay 0 until something can set them. The first
+access completes at the 4th pclk edge after the rise, so ``apb_pready`` and
+``apb_pslverr`` are 0 at the first three, and ``IRQ_ENABLE`` reads 0 until
+that access writes it, so ``apb_irq`` is 0 at the first four. A block that
+clears ``apb_irq`` one edge after ``apb_pready`` fails this whenever the
+reset falls just after a pclk edge and ``apb_irq`` was 1 before it.
 
 Readings of the interface
 -------------------------
@@ -421,13 +451,23 @@
        pairs, and they are read only at row ends, so no read falls in that
        half cycle.
 
-One fault from outside the draw passes every run of this bench: the reset
-of ``results_ones`` in ``dqc_core_control`` left out
-(tests/cases/mutants/results_ones_reset.patch). It shows only when a core
-reset falls while the low byte of ``RESULTS`` is 255, since the first result
-after that reset then counts 257. Release 1.0's bench is locked and the
-benches of releases 1.1 to 1.4 are kept as released, so the fault stays a
-listed miss of each of them. The benches of releases 1.4.2 and 2.1 end
-their ``core_reset`` run with a step that catches it (their tb/README.rst,
-section Faults outside the draw), and ``make ci-mutant-bench`` shows them
-failing on it.
+Faults outside the draw
+-----------------------
+
+One fault from outside the sign-off draw is caught only by the last step of
+``core_reset``: the reset of ``results_ones`` in ``dqc_core_control`` left
+out (tests/cases/mutants/results_ones_reset.patch).
+Each of those three flags stands for one byte of the result count below the
+top byte, is set when that byte reaches 255, and lets the next result carry
+into the byte above. Without the reset a flag that is 1 at a core reset
+survives it, and the first result after the reset counts 257. That needs a
+core reset while the low byte of ``RESULTS`` is 255, which no other step
+makes. ``make ci-mutant-bench`` (in CI) runs this bench on a copy of the RTL
+with the fault: ``core_reset`` must fail, on ``RESULTS`` alone, and every
+other run must pass.
+
+Listed weakness: the flags of the second and third bytes are set only from
+65,280 and 16,711,680 results on, which no run reaches in the bench's time,
+so a fault that left only one of those two flags without its reset would
+pass every run. Release 1.0's bench and those of releases 1.1 to 1.4, kept
+as released, miss the fault above as well.
diff -ruN a/tb/dqc_tb.sv b/tb/dqc_tb.sv
--- a/tb/dqc_tb.sv
+++ b/tb/dqc_tb.sv
@@ -6,7 +6,7 @@
 
   localparam real PCLK_PERIOD = 10.0;
   localparam int CORE_RESET_CYCLES = 40;
-  localparam int APB_RESET_CYCLES = 2;
+  localparam int APB_RESET_CYCLES = 4;
   localparam int JOINT_RESET_PCLK_CYCLES = 4;
   localparam int STATUS_LAG_CYCLES = 5;
   localparam int ERROR_LAG_CYCLES = 10;
@@ -936,7 +936,7 @@
     if (clearing) begin
       next_target = '0;
       next_enable = '0;
-      next_enable_known = apb_fall_index >= 5;
+      next_enable_known = apb_fall_index >= 4;
     end else begin
       next_target = write_target ? apb_pwdata : target_now;
       next_enable = write_enable ? apb_pwdata[10:0] : enable_now;
@@ -1724,6 +1724,103 @@
     stream.add_rows(rows, ORDER_ROUND_ROBIN);
     send();
     check_quiet();
+
+    padding_entries(8'hFF);
+  endtask
+
+  // Weight entry of a pair that is the last of its column
+  function automatic logic [127:0] column_weight(input int offset);
+    logic [127:0] entry;
+    entry = '0;
+    for (int c = 0; c < 4; c++) begin
+      entry[31 * c +: 31] = stream.value();
+    end
+    entry[125:124] = 2'(offset);
+    entry[126] = 1'b1;
+    return entry;
+  endfunction
+
+  function automatic void broadcast_entries(input logic [1:0] target, input logic [127:0] first, input logic [127:0] second);
+    int lane;
+    lane = stream_rng.below(LANES);
+    stream.beats.push_back(stream.make_beat(lane, 1'b1, target, {second, first}));
+  endfunction
+
+  task automatic padding_job(input logic [7:0] enables);
+    int rows[LANES];
+    all_lanes(rows, 1, enables);
+    stream.add_rows(rows, ORDER_ROUND_ROBIN);
+    send();
+    check_quiet();
+  endtask
+
+  // The padding entry of an odd P or K must not be written, or it replaces
+  // the entry that an older, larger table left for a later short setup run.
+  // The padding entries X and Y are well-formed, so a lane that stores them
+  // gives wrong results rather than unspecified ones.
+  task automatic padding_entries(input logic [7:0] enables);
+    logic [127:0] weights[8];
+    logic [127:0] constants[4];
+
+    // W0..W7 and C0..C3 at P = C = 8, K = 4
+    apply_config(8, 8, 4, enables);
+    for (int i = 0; i < 8; i++) begin
+      weights[i] = column_weight(i % 4);
+    end
+    for (int k = 0; k < 4; k++) begin
+      constants[k] = stream.ext_entry();
+    end
+    for (int b = 0; b < 4; b++) begin
+      broadcast_entries(TARGET_WEIGHTS, weights[2 * b], weights[2 * b + 1]);
+    end
+    broadcast_entries(TARGET_CONSTANTS, constants[0], constants[1]);
+    broadcast_entries(TARGET_CONSTANTS, constants[2], constants[3]);
+    padding_job(enables);
+
+    // V0..V4 with X, D0..D2 with Y, at P = C = 5, K = 3
+    apply_config(5, 5, 3, enables);
+    for (int i = 0; i < 6; i++) begin
+      weights[i] = column_weight(i % 3);
+    end
+    for (int k = 0; k < 4; k++) begin
+      constants[k] = stream.ext_entry();
+    end
+    for (int b = 0; b < 3; b++) begin
+      broadcast_entries(TARGET_WEIGHTS, weights[2 * b], weights[2 * b + 1]);
+    end
+    broadcast_entries(TARGET_CONSTANTS, constants[0], constants[1]);
+    broadcast_entries(TARGET_CONSTANTS, constants[2], constants[3]);
+    padding_job(enables);
+
+    // E0, E1 alone at P = C = 8, K = 4, which then computes with V0..V4,
+    // W5..W7, E0, E1, D2 and C3
+    apply_config(8, 8, 4, enables);
+    constants[0] = stream.ext_entry();
+    constants[1] = stream.ext_entry();
+    broadcast_entries(TARGET_CONSTANTS, constants[0], constants[1]);
+    padding_job(enables);
+
+    // K = 1, whose padding entry must leave constant 1 for K = 4
+    apply_config(8, 8, 1, enables);
+    for (int i = 0; i < 8; i++) begin
+      weights[i] = column_weight(i % 2);
+    end
+    for (int b = 0; b < 4; b++) begin
+      broadcast_entries(TARGET_WEIGHTS, weights[2 * b], weights[2 * b + 1]);
+    end
+    constants[0] = stream.ext_entry();
+    constants[1] = stream.ext_entry();
+    broadcast_entries(TARGET_CONSTANTS, constants[0], constants[1]);
+    padding_job(enables);
+    apply_config(8, 8, 4, enables);
+    weights[0] = column_weight(2);
+    weights[1] = column_weight(3);
+    broadcast_entries(TARGET_WEIGHTS, weights[0], weights[1]);
+    padding_job(enables);
+  endtask
+
+  task automatic test_padding();
+    padding_entries(8'h01);
   endtask
 
   task automatic test_random();
@@ -2618,6 +2715,19 @@
     end
     wait_apply_done(1'b0);
 
+    // Shortest APB reset with apb_irq high, falling just after a pclk edge.
+    // The port checks want every APB output at its reset value from the
+    // reset's last low sample.
+    reg_write(REG_IRQ_ENABLE, 32'h400);
+    write_reached_target(32'd0);
+    pclk_wait(1);
+    if (apb_irq !== 1'b1) begin
+      fail("apb_irq low before the shortest APB reset");
+    end
+    apb_reset(0.05, APB_RESET_CYCLES);
+    wait_apply_done(1'b0);
+    check_reset_values(1'b0);
+
     // A reached target written in the first cycle after the APB reset. REACHED
     // rises at the 6th or 7th edge after presetn, so a read whose setup cycle
     // starts at edge 5 or earlier gives 0, and one from edge 7 on gives 1.
@@ -2977,6 +3087,48 @@
     $display("known answers: %0d beats, %0d results, ERROR %h", counts[0], counts[1], model.errors);
   endtask
 
+  // A core reset while the low byte of RESULTS is 255. The count carries
+  // into its next byte through a registered flag that is set when the low
+  // byte reaches 255, so the flag is 1 at this reset, and the first result
+  // after it must count 1 and not 257.
+  task automatic test_count_reset();
+    logic [31:0] data;
+    int cycles;
+    apply_config(1, 1, 1, 8'hFF);
+    result_ready_percent = 100;
+    job(20, ORDER_ROUND_ROBIN);
+
+    // Hold the result port from the cycle in which the count's low byte
+    // reaches 255; core_drive has set result_ready for the next edge by now.
+    cycles = 0;
+    forever begin
+      @(posedge clk);
+      #0.15;
+      if (results_since_reset % 256 == 255) begin
+        result_hold = 1'b1;
+        result_ready = 1'b0;
+        break;
+      end
+      cycles++;
+      if (cycles > 8 * STALL_LIMIT) begin
+        fail($sformatf("the result count never reached a low byte of 255 (%0d results)", results_since_reset));
+        break;
+      end
+    end
+    pclk_wait(STATUS_LAG_CYCLES + 2);
+    reg_read(REG_RESULTS, data);
+    if (data[7:0] !== 8'hFF || data !== 32'(results_since_reset)) begin
+      fail($sformatf("RESULTS reads %0d before the reset, %0d results taken", data, results_since_reset));
+    end
+
+    core_reset(0.4, CORE_RESET_CYCLES);
+    result_hold = 1'b0;
+    check_quiet();
+    apply_config(1, 1, 1, 8'hFF);
+    job(1, ORDER_ROUND_ROBIN);
+    check_quiet();
+  endtask
+
   // Run
   initial begin : main
     test_name = "workload";
@@ -3053,12 +3205,16 @@
       "workload": test_workload();
       "limits_max": test_limits_max();
       "limits_min": test_limits_min();
+      "padding": test_padding();
       "random": test_random();
       "noninterleaved": test_noninterleaved();
       "setup_in_flight": test_setup_in_flight();
       "errors": test_errors();
       "apply": test_apply();
-      "core_reset": test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_count_reset();
+      end
       "apb_reset": test_apb_reset();
       "both_resets": test_both_resets();
       "kat": test_kat();
diff -ruN a/tb/dqc_tb_checks.sv b/tb/dqc_tb_checks.sv
--- a/tb/dqc_tb_checks.sv
+++ b/tb/dqc_tb_checks.sv
@@ -23,9 +23,10 @@
   // Reset latencies of the interface
   localparam int READY_FALL_EDGES = 4;
   localparam int LOAD_READY_HOLD_EDGES = 13;
-  localparam int PREADY_FALL_EDGES = 4;
+  localparam int APB_RESET_CYCLES = 4;
   localparam int APB_RECOVERY_EDGES = 5;
-  localparam int IRQ_FALL_EDGES = 4;
+  localparam int PREADY_HOLD_EDGES = 3;
+  localparam int IRQ_HOLD_EDGES = 4;
 
   int core_low_edges;
   int core_high_edges;
@@ -36,7 +37,7 @@
   int apb_low_edges;
   int apb_high_edges;
   bit apb_reset_seen;
-  int apb_fall_edges;
+  bit apb_reset_full;
   int access_cycles;
 
   initial begin
@@ -49,7 +50,7 @@
     apb_low_edges = 0;
     apb_high_edges = 0;
     apb_reset_seen = 1'b0;
-    apb_fall_edges = 0;
+    apb_reset_full = 1'b0;
     access_cycles = 0;
   end
 
@@ -60,6 +61,17 @@
     end
   endfunction
 
+  function automatic void expect_reset_value(input string name, input logic value);
+    if (value === 1'b0) begin
+      return;
+    end
+    if (presetn !== 1'b1) begin
+      violation($sformatf("%s is %b at pclk edge %0d with presetn low", name, value, apb_low_edges));
+    end else begin
+      violation($sformatf("%s is %b at pclk edge %0d after presetn rose", name, value, apb_high_edges));
+    end
+  endfunction
+
   // Core side
   // The strobes rise 1 ps before each clock edge, when the ports hold the
   // values that the edge samples, whatever order the simulator runs in.
@@ -111,33 +123,38 @@
 
   // APB side
   always @(posedge pclk_strobe) begin
-    // Edges since presetn was first sampled low, which the interrupt's
-    // reset follows whether or not presetn is still low
-    if (presetn !== 1'b1 && apb_low_edges == 0) begin
-      apb_fall_edges = 0;
-    end
-    if (apb_fall_edges < IRQ_FALL_EDGES + 1) begin
-      apb_fall_edges++;
-    end
-
     if (presetn !== 1'b1) begin
       apb_low_edges++;
       apb_high_edges = 0;
       apb_reset_seen = 1'b1;
+      apb_reset_full = apb_low_edges >= APB_RESET_CYCLES;
     end else begin
       apb_high_edges++;
       apb_low_edges = 0;
     end
 
-    if (apb_low_edges > PREADY_FALL_EDGES && apb_pready !== 1'b0) begin
-      violation("apb_pready not low while presetn is asserted");
+    // Reset values from the last edge of a shortest reset
+    // A shortest presetn that falls just before an edge that misses it, and
+    // rises just before the fourth edge after that one, gives the block the
+    // same four low samples as a reset seen low at four strobes here. The
+    // outputs must hold their reset values when it rises, so they are checked
+    // from that sample on. After the rise, the first access completes at the
+    // 4th pclk edge, so apb_pready and apb_pslverr stay 0 through the 3rd.
+    // IRQ_ENABLE reads 0 until that access writes it, so apb_irq stays 0
+    // through the 4th.
+    if (apb_reset_full && (presetn !== 1'b1 || apb_high_edges <= PREADY_HOLD_EDGES)) begin
+      expect_reset_value("apb_pready", apb_pready);
+      expect_reset_value("apb_pslverr", apb_pslverr);
+    end
+    if (apb_reset_full && (presetn !== 1'b1 || apb_high_edges <= IRQ_HOLD_EDGES)) begin
+      expect_reset_value("apb_irq", apb_irq);
     end
 
-    if (apb_reset_seen && (apb_low_edges > PREADY_FALL_EDGES || presetn === 1'b1)) begin
+    if (apb_reset_seen && (apb_reset_full || presetn === 1'b1)) begin
       if ($isunknown(apb_pready)) begin
         violation("apb_pready unknown after reset");
       end
-      if (apb_fall_edges > IRQ_FALL_EDGES && $isunknown(apb_irq)) begin
+      if ($isunknown(apb_irq)) begin
         violation("apb_irq unknown after reset");
       end
       if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
