--- a/rtl/tile/axil_regs.sv
+++ b/rtl/tile/axil_regs.sv
@@ -49,6 +49,7 @@
   output logic        load_clear_toggle,
   input  logic        load_cmd_seen,
   input  logic        load_busy,
+  input  logic        load_busy_partition,
   input  logic        load_done,
   output logic [1:0]  load_target,
   output logic [1:0]  load_partition,
@@ -140,12 +141,14 @@
   assign write_status = write_listed && write_address[5:2] == ADDR_STATUS;
 
   logic layer_active;
+  logic load_pending;
   logic load_active;
   logic drain_active;
 
   // Count a pending command as busy
   assign layer_active = layer_busy || layer_cmd_toggle != layer_cmd_seen;
-  assign load_active = load_busy || load_cmd_toggle != load_cmd_seen;
+  assign load_pending = load_cmd_toggle != load_cmd_seen;
+  assign load_active = load_busy || load_pending;
   assign drain_active = drain_busy || drain_cmd_toggle != drain_cmd_seen;
 
   logic       load_to_partition;
@@ -159,8 +162,10 @@
   logic       drain_accepted;
 
   // Check the command rules
+  // A running load's target comes from the core, since a register reset clears load_to_partition mid-load.
   assign command = write_data[2:0];
-  assign layer_refused = core_in_reset || layer_active || (load_active && load_to_partition) || part_error != 4'd0;
+  assign layer_refused = core_in_reset || layer_active || (load_pending && load_to_partition) || load_busy_partition ||
+                         part_error != 4'd0;
   assign load_refused = core_in_reset || load_active || (load_target != 2'd0 && layer_active);
   assign drain_refused = core_in_reset || drain_active;
 
--- a/rtl/tile/npu_tile.sv
+++ b/rtl/tile/npu_tile.sv
@@ -95,6 +95,7 @@
   logic        load_clear_toggle;
   logic        load_cmd_seen;
   logic        load_busy;
+  logic        load_busy_partition;
   logic        load_done;
   logic [1:0]  load_target;
   logic [1:0]  load_partition;
@@ -150,6 +151,7 @@
     .load_clear_toggle  (load_clear_toggle),
     .load_cmd_seen      (load_cmd_seen),
     .load_busy          (load_busy),
+    .load_busy_partition (load_busy_partition),
     .load_done          (load_done),
     .load_target        (load_target),
     .load_partition     (load_partition),
@@ -259,6 +261,7 @@
     .cfg_in_reset        (cfg_in_reset),
     .cmd_seen            (load_cmd_seen),
     .busy                (load_busy),
+    .busy_partition      (load_busy_partition),
     .done                (load_done),
     .load_target         (load_target),
     .load_partition      (load_partition),
--- a/rtl/tile/stream_in.sv
+++ b/rtl/tile/stream_in.sv
@@ -10,6 +10,7 @@
   input  logic         cfg_in_reset,
   output logic         cmd_seen,
   output logic         busy,
+  output logic         busy_partition,
   output logic         done,
 
   // Load configuration
@@ -91,6 +92,10 @@
     end
   end
 
+  // Flag a running load into a partition
+  // The latched target survives a register reset, so the register block's command rule reads it here.
+  assign busy_partition = busy && target != 2'd0;
+
   logic         beat_valid;
   logic [127:0] beat_data;
   logic         beat_last;
