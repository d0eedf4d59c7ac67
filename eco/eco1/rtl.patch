diff -ru a/rtl/dds_top.sv b/rtl/dds_top.sv
--- a/rtl/dds_top.sv
+++ b/rtl/dds_top.sv
@@ -68,6 +68,7 @@
   logic                  frame_error;
   logic [15:0]           bsn_expected;
   logic                  acc_enable_next;
+  logic                  error_mute;
 
   reg_if u_reg_if (
     .reg_clk           (reg_clk),
@@ -85,6 +86,7 @@
     .ctrl_enable       (ctrl_enable),
     .ctrl_mute         (ctrl_mute),
     .ctrl_sync_en      (ctrl_sync_en),
+    .error_mute        (error_mute),
     .commit            (reg_commit),
     .commit_profile    (reg_commit_profile),
     .commit_arm        (reg_commit_arm),
@@ -178,6 +180,7 @@
     .sync_in          (sync_in),
     .ctrl_enable      (ctrl_enable),
     .ctrl_mute        (ctrl_mute),
+    .error_mute       (error_mute),
     .ctrl_sync_en     (ctrl_sync_en),
     .armed            (armed),
     .armed_profile    (armed_profile),
diff -ru a/rtl/ramp_ctrl.sv b/rtl/ramp_ctrl.sv
--- a/rtl/ramp_ctrl.sv
+++ b/rtl/ramp_ctrl.sv
@@ -6,6 +6,7 @@
   input  logic                  sync_in,
   input  logic                  ctrl_enable,
   input  logic                  ctrl_mute,
+  input  logic                  error_mute,
   input  logic                  ctrl_sync_en,
   input  logic                  armed,
   input  logic [2:0]            armed_profile,
@@ -281,7 +282,7 @@
       enable_next <= 1'b1;
       drain_count <= '0;
     end else begin
-      mute_next <= ~(running | switch_now) | ctrl_mute | ~ctrl_enable;
+      mute_next <= ~(running | switch_now) | ctrl_mute | error_mute | ~ctrl_enable;
       if (ctrl_enable) begin
         enable_next <= 1'b1;
         drain_count <= '0;
diff -ru a/rtl/reg_if.sv b/rtl/reg_if.sv
--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -1,6 +1,6 @@
 // Register port: handshake and staging on reg_clk, core registers on clk.
 module reg_if #(
-  parameter logic [7:0] METAL = 8'h00      // metal revision of the tie cells
+  parameter logic [7:0] METAL = 8'h01      // metal revision of the tie cells
 ) (
   input  logic                  reg_clk,
   input  logic                  reg_rst_n,          // synchronized reg_rst_n
@@ -19,6 +19,7 @@
   output logic                  ctrl_enable,
   output logic                  ctrl_mute,
   output logic                  ctrl_sync_en,
+  output logic                  error_mute,         // mute on a command error
   output logic                  commit,
   output logic [2:0]            commit_profile,
   output logic                  commit_arm,
@@ -281,6 +282,21 @@
     end
   end
 
+  // MUTE_ON_ERROR is CTRL bit 8, which reaches the core as core_wdata[3].
+  // The error flags are registers, so the mute joins CTRL.MUTE's path into
+  // the ramp controller's mute register with the same latency.
+  logic ctrl_mute_on_error;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ctrl_mute_on_error <= 1'b0;
+    end else if (perform_write && core_addr == ADDR_CTRL) begin
+      ctrl_mute_on_error <= core_wdata[3];
+    end
+  end
+
+  assign error_mute = ctrl_mute_on_error & (bsn_error | frame_error);
+
   // CORE CLOCK: READ DATA
 
   logic [31:0] status;
@@ -290,7 +306,7 @@
 
   always_comb begin
     case (core_addr)
-      ADDR_CTRL:   core_read = {29'h00000000, ctrl_sync_en, ctrl_mute, ctrl_enable};
+      ADDR_CTRL:   core_read = {23'h000000, ctrl_mute_on_error, 5'b00000, ctrl_sync_en, ctrl_mute, ctrl_enable};
       ADDR_STATUS: core_read = status;
       ADDR_ARM:    core_read = {23'h000000, armed, 5'b00000, armed_profile};
       ADDR_BSN:    core_read = {16'h0000, bsn_expected};
