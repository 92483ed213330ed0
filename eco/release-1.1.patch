Release 1.1 of Crewel-DQC: the results-reached event (Crewel-DQC interface, section Results reached).
Applied by make to a copy of release 1.0's sources (flow/eco.mk).

diff -ruN a/rtl/top/dqc_apb_regs.sv b/rtl/top/dqc_apb_regs.sv
--- a/rtl/top/dqc_apb_regs.sv
+++ b/rtl/top/dqc_apb_regs.sv
@@ -12,7 +12,7 @@
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
-  input  logic [17:0] apb_pwdata,
+  input  logic [31:0] apb_pwdata,
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
@@ -33,10 +33,11 @@
   input  logic [9:0]  error_request,
   output logic [9:0]  error_acknowledge,
 
-  input  logic [31:0] results_gray
+  input  logic [31:0] results_gray,
+  input  logic        core_reset_n
 );
 
-  localparam logic [31:0] Identification = 32'h4451_4301;
+  localparam logic [31:0] Identification = 32'h4451_4302;
 
   localparam logic [9:0] AddressId = 10'd0;
   localparam logic [9:0] AddressCtrl = 10'd1;
@@ -45,6 +46,8 @@
   localparam logic [9:0] AddressError = 10'd4;
   localparam logic [9:0] AddressIrqEnable = 10'd5;
   localparam logic [9:0] AddressResults = 10'd6;
+  localparam logic [9:0] AddressResultsTarget = 10'd7;
+  localparam logic [9:0] AddressEvent = 10'd8;
 
   logic        rst_n;
   logic [1:0]  apply_state;
@@ -57,8 +60,11 @@
   logic [9:0]  error;
   logic [9:0]  error_next;
   logic [9:0]  error_set;
-  logic [9:0]  irq_enable;
-  logic [9:0]  irq_enable_next;
+  logic [10:0] irq_enable;
+  logic [10:0] irq_enable_next;
+  logic [31:0] results_target;
+  logic        reached;
+  logic        reached_next;
 
   logic        capture;
   logic        complete;
@@ -69,6 +75,8 @@
   logic        write_config;
   logic        write_error;
   logic        write_irq_enable;
+  logic        write_results_target;
+  logic        write_event;
 
   // Logic reset, one cycle behind the synchronized reset
   always_ff @(posedge pclk) begin
@@ -129,7 +137,7 @@
   // Access decode
   assign capture = apb_psel & !(apb_penable & apb_pready);
   assign complete = apb_psel & apb_penable & apb_pready;
-  assign mapped = word_address <= AddressResults;
+  assign mapped = word_address <= AddressEvent;
 
   always_comb begin
     case (word_address)
@@ -138,8 +146,10 @@
       AddressConfig: read_value = {14'd0, config_offsets, config_columns, config_pairs};
       AddressStatus: read_value = {16'd0, status_sync[9:2], 5'd0, busy, status_sync[0], status_sync[1] & !busy};
       AddressError: read_value = {22'd0, error};
-      AddressIrqEnable: read_value = {22'd0, irq_enable};
+      AddressIrqEnable: read_value = {21'd0, irq_enable};
       AddressResults: read_value = results;
+      AddressResultsTarget: read_value = results_target;
+      AddressEvent: read_value = {31'd0, reached};
       default: read_value = 32'd0;
     endcase
   end
@@ -150,6 +160,8 @@
       AddressConfig: refused = busy;
       AddressError: refused = 1'b0;
       AddressIrqEnable: refused = 1'b0;
+      AddressResultsTarget: refused = 1'b0;
+      AddressEvent: refused = 1'b0;
       default: refused = 1'b1;
     endcase
   end
@@ -163,6 +175,8 @@
       write_config <= 1'b0;
       write_error <= 1'b0;
       write_irq_enable <= 1'b0;
+      write_results_target <= 1'b0;
+      write_event <= 1'b0;
     end else begin
       apb_pready <= capture;
       apb_pslverr <= capture & (!mapped | (apb_pwrite & refused));
@@ -170,6 +184,8 @@
       write_config <= capture & apb_pwrite & (word_address == AddressConfig) & !busy;
       write_error <= capture & apb_pwrite & (word_address == AddressError);
       write_irq_enable <= capture & apb_pwrite & (word_address == AddressIrqEnable);
+      write_results_target <= capture & apb_pwrite & (word_address == AddressResultsTarget);
+      write_event <= capture & apb_pwrite & (word_address == AddressEvent);
     end
   end
 
@@ -220,18 +236,32 @@
 
   assign error_set = error_request_sync & ~error_acknowledge;
   assign error_next = (complete & write_error) ? ((error & ~apb_pwdata[9:0]) | error_set) : (error | error_set);
-  assign irq_enable_next = (complete & write_irq_enable) ? apb_pwdata[9:0] : irq_enable;
+  assign irq_enable_next = (complete & write_irq_enable) ? apb_pwdata[10:0] : irq_enable;
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       error <= 10'd0;
-      irq_enable <= 10'd0;
+      irq_enable <= 11'd0;
       apb_irq <= 1'b0;
     end else begin
       error <= error_next;
       irq_enable <= irq_enable_next;
-      apb_irq <= |(error_next & irq_enable_next);
+      apb_irq <= |(error_next & irq_enable_next[9:0]) | (reached_next & irq_enable_next[10]);
     end
   end
 
+  // Results reached
+  dqc_results_event u_results_event (
+    .pclk        (pclk),
+    .rst_n       (rst_n),
+    .core_reset_n(core_reset_n),
+    .results     (results),
+    .write_target(complete & write_results_target),
+    .write_event (complete & write_event),
+    .write_data  (apb_pwdata),
+    .target      (results_target),
+    .reached     (reached),
+    .reached_next(reached_next)
+  );
+
 endmodule
diff -ruN a/rtl/top/dqc_results_event.sv b/rtl/top/dqc_results_event.sv
--- a/rtl/top/dqc_results_event.sv
+++ b/rtl/top/dqc_results_event.sv
@@ -0,0 +1,72 @@
+// Results-reached event of the APB registers
+// A write of RESULTS_TARGET arms the target, and REACHED is set in the first
+// cycle in which the count has reached an armed target, modulo 2^32. The
+// cycle that completes the write compares the written value. The core's reset
+// is followed through a synchronizer of its own: while it is seen, the count
+// is not compared, and a target armed when it is first seen is dropped.
+module dqc_results_event (
+  input  logic        pclk,
+  input  logic        rst_n,
+
+  input  logic        core_reset_n,
+  input  logic [31:0] results,
+
+  input  logic        write_target,
+  input  logic        write_event,
+  input  logic [31:0] write_data,
+
+  output logic [31:0] target,
+  output logic        reached,
+  output logic        reached_next
+);
+
+  logic        core_running;
+  logic        core_running_seen;
+  logic        core_reset_begins;
+  logic        armed;
+  logic        armed_next;
+  logic [31:0] compare_target;
+  logic [31:0] distance;
+  logic        hit;
+
+  // Core reset, as seen from the APB side
+  dqc_sync u_core_running_sync (
+    .clk  (pclk),
+    .rst_n(rst_n),
+    .d    (core_reset_n),
+    .q    (core_running)
+  );
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      core_running_seen <= 1'b0;
+    end else begin
+      core_running_seen <= core_running;
+    end
+  end
+
+  assign core_reset_begins = core_running_seen & !core_running;
+
+  // Compare
+  assign compare_target = write_target ? write_data : target;
+  assign distance = results - compare_target;
+  assign hit = (armed | write_target) & core_running & !distance[31];
+
+  assign reached_next = hit | (reached & !(write_event & write_data[0]));
+  assign armed_next = write_target ? !hit : (armed & !hit & !core_reset_begins);
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      target <= 32'd0;
+      reached <= 1'b0;
+      armed <= 1'b0;
+    end else begin
+      if (write_target) begin
+        target <= write_data;
+      end
+      reached <= reached_next;
+      armed <= armed_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/dqc_top.sv b/rtl/top/dqc_top.sv
--- a/rtl/top/dqc_top.sv
+++ b/rtl/top/dqc_top.sv
@@ -134,7 +134,7 @@
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
     .apb_pwrite        (apb_pwrite),
-    .apb_pwdata        (apb_pwdata[17:0]),
+    .apb_pwdata        (apb_pwdata),
     .apb_prdata        (apb_prdata),
     .apb_pready        (apb_pready),
     .apb_pslverr       (apb_pslverr),
@@ -151,7 +151,8 @@
     .lane_idle         (return_idle),
     .error_request     (error_request),
     .error_acknowledge (error_acknowledge),
-    .results_gray      (results_gray)
+    .results_gray      (results_gray),
+    .core_reset_n      (core_reset_sync_n)
   );
 
   // Core control
@@ -661,7 +662,7 @@
 
   // The top's own chains (scan bits 34:32) are stitched in the layout, and the
   // APB bits that decode nothing have no load either.
-  assign unused_inputs = ^{scan_in[34:32], apb_paddr[1:0], apb_pwdata[31:18]};
+  assign unused_inputs = ^{scan_in[34:32], apb_paddr[1:0]};
   assign scan_out[34:32] = 3'd0;
 
 endmodule
diff -ruN a/constraints/dqc_top.interface.sdc b/constraints/dqc_top.interface.sdc
--- a/constraints/dqc_top.interface.sdc
+++ b/constraints/dqc_top.interface.sdc
@@ -44,8 +44,11 @@
 # the clock latencies and its hold check is dropped. The bound also keeps the
 # Gray-coded result count and the status bits within one pclk period of each
 # other.
+# The core's reset level reaches the APB side by the same bound, so it
+# arrives before the count that it clears two clk cycles later.
 set apb_sync_inputs [get_pins {u_apb.u_apply_status_sync.stage1*/D u_apb.u_status_sync.stage1*/D
-                               u_apb.u_error_request_sync.stage1*/D u_apb.u_results_sync.stage1*/D}]
+                               u_apb.u_error_request_sync.stage1*/D u_apb.u_results_sync.stage1*/D
+                               u_apb.u_results_event.u_core_running_sync.stage1*/D}]
 set_max_delay -ignore_clock_latency 937 -from [get_clocks clk] -to $apb_sync_inputs
 set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs
 
diff -ruN a/designs/dqc_top.json b/designs/dqc_top.json
--- a/designs/dqc_top.json
+++ b/designs/dqc_top.json
@@ -18,6 +18,7 @@
     "rtl/lane/dqc_lane_result_fifo.sv",
     "rtl/lane/dqc_lane.sv",
     "rtl/top/dqc_event_sender.sv",
+    "rtl/top/dqc_results_event.sv",
     "rtl/top/dqc_apb_regs.sv",
     "rtl/top/dqc_core_control.sv",
     "rtl/top/dqc_load_port.sv",
