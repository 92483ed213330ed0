Release 1.3 of Crewel-DQC: the revision byte of ID from eight pairs of tie cells, so that a change in
the metal layers alone can set it. Applied after release 1.1's patch, and after the grade's where there is one.

diff -ruN a/rtl/top/dqc_revision.sv b/rtl/top/dqc_revision.sv
--- a/rtl/top/dqc_revision.sv
+++ b/rtl/top/dqc_revision.sv
@@ -0,0 +1,22 @@
+// Revision byte of the ID register, from tie cells
+module dqc_revision #(
+  parameter logic [7:0] VALUE = 8'h02
+) (
+  (* keep *) output logic [7:0] revision
+);
+
+  // Every bit has a tie-high and a tie-low cell side by side, and only its
+  // wire to one of them sets the bit, so a later revision needs a change in
+  // the metal layers alone. Synthesis would drop the cell left open, so both
+  // carry keep, and so does the output, which holds the bit nets' names.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
+    (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));
+
+    assign revision[bit_index] = VALUE[bit_index] ? high : low;
+  end
+
+endmodule
diff -ruN a/rtl/top/dqc_apb_regs.sv b/rtl/top/dqc_apb_regs.sv
--- a/rtl/top/dqc_apb_regs.sv
+++ b/rtl/top/dqc_apb_regs.sv
@@ -34,10 +34,12 @@
   output logic [9:0]  error_acknowledge,
 
   input  logic [31:0] results_gray,
-  input  logic        core_reset_n
+  input  logic        core_reset_n,
+
+  input  logic [7:0]  revision
 );
 
-  localparam logic [31:0] Identification = 32'h4451_4302;
+  localparam logic [23:0] Identification = 24'h44_5143;
 
   localparam logic [9:0] AddressId = 10'd0;
   localparam logic [9:0] AddressCtrl = 10'd1;
@@ -141,7 +143,7 @@
 
   always_comb begin
     case (word_address)
-      AddressId: read_value = Identification;
+      AddressId: read_value = {Identification, revision};
       AddressCtrl: read_value = {23'd0, busy, config_lane_enable};
       AddressConfig: read_value = {14'd0, config_offsets, config_columns, config_pairs};
       AddressStatus: read_value = {16'd0, status_sync[9:2], 5'd0, busy, status_sync[0], status_sync[1] & !busy};
diff -ruN a/rtl/top/dqc_top.sv b/rtl/top/dqc_top.sv
--- a/rtl/top/dqc_top.sv
+++ b/rtl/top/dqc_top.sv
@@ -51,6 +51,9 @@
   logic [9:0]   error_acknowledge;
   logic [31:0]  results_gray;
 
+  // Revision byte of ID
+  logic [7:0]   revision;
+
   // West end
   logic         apply_flush;
   logic         head_valid;
@@ -152,7 +155,13 @@
     .error_request     (error_request),
     .error_acknowledge (error_acknowledge),
     .results_gray      (results_gray),
-    .core_reset_n      (core_reset_sync_n)
+    .core_reset_n      (core_reset_sync_n),
+    .revision          (revision)
+  );
+
+  // Revision of the ID register
+  dqc_revision u_revision (
+    .revision(revision)
   );
 
   // Core control
diff -ruN a/designs/dqc_top.json b/designs/dqc_top.json
--- a/designs/dqc_top.json
+++ b/designs/dqc_top.json
@@ -19,6 +19,7 @@
     "rtl/lane/dqc_lane.sv",
     "rtl/top/dqc_event_sender.sv",
     "rtl/top/dqc_results_event.sv",
+    "rtl/top/dqc_revision.sv",
     "rtl/top/dqc_apb_regs.sv",
     "rtl/top/dqc_core_control.sv",
     "rtl/top/dqc_load_port.sv",
