Release 1.4.2 of Crewel-DQC: the padding entry of an odd P or K left unwritten in the lane's tables, in the first
floorplan at both grades. Applied after release 1.4's patch.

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
+// dropped, until a flush restarts them. The second entry of the last beat of an odd P or K is
+// padding: the pointer steps over it, but it is not written.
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
@@ -63,8 +64,12 @@
   logic         column_done;
 
   logic         weight_step;
+  logic         weight_last;
+  logic         weight_padding;
   logic         weights_done;
   logic         constant_step;
+  logic         constant_last;
+  logic         constant_padding;
   logic         constants_done;
   logic [1:0]   constant_pointer;
   logic         partial;
@@ -118,14 +123,20 @@
   assign column_data = second_word ? entry[0][127:64] : entry[0][63:0];
 
   // table entries
+  // The last entry of a table is the second of its last beat, and is padding when the
+  // table's count is odd.
   assign weight_step = head_valid & (head_target == TARGET_WEIGHTS);
-  assign weight_write = weight_step & ~weights_done;
+  assign weight_last = (weight_address == {last_weight[7:1], 1'b1});
+  assign weight_padding = weight_last & ~last_weight[0];
+  assign weight_write = weight_step & ~weights_done & ~weight_padding;
   assign inverse_write = head_valid & (head_target == TARGET_INVERSES) & ~inverse_busy;
   assign constant_step = head_valid & (head_target == TARGET_CONSTANTS);
+  assign constant_last = (constant_pointer == {last_constant[1], 1'b1});
+  assign constant_padding = constant_last & ~last_constant[0];
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      constant_write[k] = constant_step & ~constants_done & (constant_pointer == 2'(k));
+      constant_write[k] = constant_step & ~constants_done & ~constant_padding & (constant_pointer == 2'(k));
     end
   end
 
@@ -152,8 +163,8 @@
         end
       end
 
-      if (weight_write) begin
-        if (weight_address == {last_weight_beat, 1'b1}) begin
+      if (weight_step && !weights_done) begin
+        if (weight_last) begin
           weights_done <= 1'b1;
         end else begin
           weight_address <= weight_address + 8'd1;
@@ -161,7 +172,7 @@
       end
 
       if (constant_step && !constants_done) begin
-        if (constant_pointer == {last_constant_beat, 1'b1}) begin
+        if (constant_last) begin
           constants_done <= 1'b1;
         end else begin
           constant_pointer <= constant_pointer + 2'd1;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -30,7 +30,7 @@
    * - ``dqc_tb.sv``
      - clocks and resets, load and result drivers, the APB master (single and
        back-to-back accesses), register and apply checks, the results-reached
-       reference, and the twelve runs
+       reference, and the runs
 
 Operation
 ---------
@@ -235,8 +235,9 @@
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
@@ -244,7 +245,11 @@
      - P = C = K = 1 on one lane and on eight, then odd C, P and K with
        result back-pressure and gaps in the load stream, a setup run that
        holds two tables (the second is ignored) and setup runs that are cut
-       short (the older entries stay)
+       short (the older entries stay). Last come the three padding steps on
+       all eight lanes (see `Padding entries`_)
+   * - ``+test=padding``
+     - the padding steps of ``limits_min`` on lane 0 alone, for the lane's
+       own sign-off (``designs/dqc_lane.json``)
    * - ``+test=random +seed=1``
      - fourteen random jobs, random configurations and lane enables, uneven
        rows per lane, random beat order, gaps and result back-pressure with
@@ -310,7 +315,10 @@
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
@@ -342,6 +350,48 @@
      - the known-answer stream in tests/cases, checked against the Python
        model's results and against the bench's model
 
+Padding entries
+---------------
+
+When P or K is odd, the second entry of the last weight or constant beat is
+padding. The lane must step over it without writing it, or it lands in entry
+P or K and replaces what an older, larger table left there for a later short
+setup run. The padding entries X, Y and Z below are well-formed entries, so
+a lane that stores one gives wrong results rather than unspecified ones.
+Edge values are left out of these jobs, because a column value or inverse of
+0 could hide a stored padding entry.
+
+Each job of the sequence has one row pair a lane. A job with wrong results
+prints ``padding STEP: N wrong results`` after the result messages, also
+when the messages have reached their cap of 30, so each fault is named by its
+own step:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Step
+     - Tables written
+     - Checked job, and what it must read
+   * - ``odd P``
+     - full tables, then P = C = 5 and K = 3 with V0..V4 and X at weight 5,
+       D0..D2 and Y at constant 3, then P = C = 8 and K = 4 with the single
+       constant beat E0, E1
+     - V0..V4, W5..W7, E0, E1, D2 and C3, with the inverses of offset 3 at
+       0, so that constant 3 is not read
+   * - ``K = 3``
+     - the tables of ``odd P``, unchanged
+     - the same tables, with column 5 at 0, so that weight 5 is not read
+   * - ``K = 1``
+     - full tables, then P = C = 8 and K = 1 with the single constant beat
+       D0, Z, then K = 4 with one weight beat
+     - D0, C1, C2 and C3
+
+The first two steps share one table write, in which both padding
+entries are stored at once, so each of them hides the other's entry. With
+the inverses and column left as drawn, a lane that stores only X also fails
+``K = 3``, and one that stores only Y also fails ``odd P``. The other jobs
+print ``padding tables at ...`` instead of a step.
+
 Running
 -------
 
@@ -421,13 +471,23 @@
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
@@ -127,6 +127,7 @@
   longint       core_cycle;
   longint       last_progress_cycle;
   int           results_since_reset;
+  int           wrong_results;
   result_t      received[$];
   bit           core_low_seen;
   bit           apb_low_seen;
@@ -1012,6 +1013,13 @@
     end
   endfunction
 
+  // A step's verdict names the fault behind the result messages before it,
+  // so it is printed past the cap of fail.
+  function automatic void fail_step(input string message);
+    failures++;
+    $display("%0t ERROR [%s] %s", $time, test_name, message);
+  endfunction
+
   task automatic finish_bench();
     $display("%0t REACHED set %0d times (%0d at an EVENT clear) and OVERRUN %0d times, RESULTS read %0d times and at most %0.1f ns behind the port, at most %0d results in a pclk cycle",
              $time, reached_sets, sets_on_clear, overrun_sets, results_reads, longest_lag_ns, most_per_pclk);
@@ -1104,10 +1112,12 @@
       last_progress_cycle = core_cycle;
       results_since_reset++;
       if (model.expected.size() == 0) begin
+        wrong_results++;
         fail($sformatf("result %h with none expected", result_data));
       end else begin
         want = model.expected.pop_front();
         if (result_data !== want.data) begin
+          wrong_results++;
           fail($sformatf("lane %0d result %h, expected %h", want.lane, result_data, want.data));
         end
         want.data = result_data;
@@ -1664,8 +1674,8 @@
     end
     check_quiet();
 
-    // The lane's own sign-off runs only this test, and the workload has K = 2,
-    // so a short job at K = 4 follows to use the tables of offsets 2 and 3.
+    // The workload has K = 2, so a short job at K = 4 follows, for the lane's
+    // own sign-off to use the tables of offsets 2 and 3 in this run too.
     stream.trace_layout = 1'b0;
     apply_config(24, 9, 4, 8'hFF);
     job(2, ORDER_ROUND_ROBIN);
@@ -1724,6 +1734,127 @@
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
+  // One row pair a lane behind the setup beats queued so far
+  task automatic padding_job(input logic [7:0] enables, input string step);
+    int rows[LANES];
+    int wrong;
+    wrong = wrong_results;
+    all_lanes(rows, 1, enables);
+    stream.add_rows(rows, ORDER_ROUND_ROBIN);
+    send();
+    check_quiet();
+    if (wrong_results != wrong) begin
+      fail_step($sformatf("padding %s: %0d wrong results", step, wrong_results - wrong));
+    end
+  endtask
+
+  // W0..W7 and C0..C3 at P = C = 8, K = 4
+  task automatic padding_tables(input logic [7:0] enables);
+    logic [127:0] weights[8];
+    logic [127:0] constants[4];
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
+    padding_job(enables, "tables at P = 8, K = 4");
+  endtask
+
+  // The padding entry of an odd P or K must not be written, or it replaces
+  // the entry that an older, larger table left for a later short setup run.
+  // The padding entries X, Y and Z are well-formed, so a lane that stores
+  // them gives wrong results rather than unspecified ones. The sequence
+  // writes full tables before each fault, and a checked job prints its
+  // step's verdict.
+  task automatic padding_entries(input logic [7:0] enables);
+    logic [127:0] weights[8];
+    logic [127:0] constants[4];
+    int extreme_percent;
+
+    // Without edge values no input is 0 in the field, so every result of a
+    // step shows its fault.
+    extreme_percent = stream.extreme_percent;
+    stream.extreme_percent = 0;
+
+    // V0..V4 with X, D0..D2 with Y, at P = C = 5, K = 3
+    padding_tables(enables);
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
+    padding_job(enables, "tables at P = 5, K = 3");
+
+    // E0, E1 alone at P = C = 8, K = 4, which then computes with V0..V4,
+    // W5..W7, E0, E1, D2 and C3.
+    // X and Y can both be stored here, so each step hides the other's entry.
+    // With the inverses of offset 3 at 0 the rows do not read constant 3, and
+    // with column 5 at 0 they do not read weight 5.
+    apply_config(8, 8, 4, enables);
+    constants[0] = stream.ext_entry();
+    constants[1] = stream.ext_entry();
+    broadcast_entries(TARGET_CONSTANTS, constants[0], constants[1]);
+    stream.silent_offset = 3;
+    padding_job(enables, "step odd P");
+    stream.silent_offset = -1;
+    stream.silent_column = 5;
+    padding_job(enables, "step K = 3");
+    stream.silent_column = -1;
+
+    // K = 1 with D0 and Z, then K = 4 with one weight beat, which computes
+    // with D0, C1, C2 and C3
+    padding_tables(enables);
+    apply_config(8, 8, 1, enables);
+    constants[0] = stream.ext_entry();
+    constants[1] = stream.ext_entry();
+    broadcast_entries(TARGET_CONSTANTS, constants[0], constants[1]);
+    padding_job(enables, "tables at K = 1");
+    apply_config(8, 8, 4, enables);
+    weights[0] = column_weight(2);
+    weights[1] = column_weight(3);
+    broadcast_entries(TARGET_WEIGHTS, weights[0], weights[1]);
+    padding_job(enables, "step K = 1");
+    stream.extreme_percent = extreme_percent;
+  endtask
+
+  task automatic test_padding();
+    padding_entries(8'h01);
   endtask
 
   task automatic test_random();
@@ -2977,6 +3108,48 @@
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
@@ -3003,6 +3176,7 @@
     core_cycle = 0;
     last_progress_cycle = 0;
     results_since_reset = 0;
+    wrong_results = 0;
     core_low_seen = 1'b0;
     apb_low_seen = 1'b0;
     edges_since_release = 16;
@@ -3053,12 +3227,16 @@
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
diff -ruN a/tb/dqc_tb_pkg.sv b/tb/dqc_tb_pkg.sv
--- a/tb/dqc_tb_pkg.sv
+++ b/tb/dqc_tb_pkg.sv
@@ -214,6 +214,8 @@
     bit offsets_in_range;
     bit trace_layout;
     int fixed_offset;
+    int silent_offset;
+    int silent_column;
     beat_t beats[$];
     beat_t lane_beats[LANES][$];
     logic [127:0] table_entries[256];
@@ -229,6 +231,8 @@
       offsets_in_range = 1'b0;
       trace_layout = 1'b0;
       fixed_offset = -1;
+      silent_offset = -1;
+      silent_column = -1;
     endfunction
 
     function void configure(input int p, input int c, input int k, input logic [7:0] lane_enables);
@@ -393,6 +397,9 @@
       logic [255:0] data;
       for (int e = 0; e < 2 * offsets; e++) begin
         inverse_entries[e] = ext_entry();
+        if (e % offsets == silent_offset) begin
+          inverse_entries[e] = '0;
+        end
       end
       for (int b = 0; b < offsets; b++) begin
         lane_beats[lane].push_back(make_beat(lane, 1'b0, TARGET_INVERSES,
@@ -405,6 +412,9 @@
         if (w >= columns) begin
           words[w] = noise;
         end
+        if (w == silent_column) begin
+          words[w] = '0;
+        end
       end
       for (int b = 0; b < ceil_div(columns, 4); b++) begin
         data = {words[4 * b + 3], words[4 * b + 2], words[4 * b + 1], words[4 * b]};
