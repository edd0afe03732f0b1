diff --git a/rtl/meq_status.sv b/rtl/meq_status.sv
index 47499b0..49e3482 100644
--- a/rtl/meq_status.sv
+++ b/rtl/meq_status.sv
@@ -8,6 +8,7 @@ module meq_status (
   input  logic       overflow,        // one-cycle pulse
   input  logic       config_valid,
   input  logic [1:0] live_spacing,
+  input  logic [2:0] clear,           // overflow, spacing_error, cadence_error; one-cycle pulse
   output logic [4:0] status,          // config_valid, overflow, spacing_error, cadence_error, acquired
   output logic [1:0] status_live_spacing
 );
@@ -18,12 +19,18 @@ module meq_status (
       status_live_spacing <= 2'd0;
     end else begin
       status[0] <= acquired;
-      status[1] <= status[1] || cadence_error;
-      status[2] <= status[2] || spacing_error;
-      status[3] <= status[3] || overflow;
+      status[1] <= (status[1] && !clear[0]) || cadence_error;
+      status[2] <= (status[2] && !clear[1]) || spacing_error;
+      status[3] <= (status[3] && !clear[2]) || overflow;
       status[4] <= config_valid;
       status_live_spacing <= live_spacing;
     end
   end
 
+  // ASSERTIONS
+  // An error event sets its bit even when a clear of that bit comes in the same cycle.
+  cadence_error_stands: assert property (@(posedge clk) disable iff (!rst_n) cadence_error |=> status[1]);
+  spacing_error_stands: assert property (@(posedge clk) disable iff (!rst_n) spacing_error |=> status[2]);
+  overflow_stands: assert property (@(posedge clk) disable iff (!rst_n) overflow |=> status[3]);
+
 endmodule
diff --git a/rtl/meq_top.sv b/rtl/meq_top.sv
index 593fc37..ee979f2 100644
--- a/rtl/meq_top.sv
+++ b/rtl/meq_top.sv
@@ -66,6 +66,10 @@ module meq_top (
   logic         transfer_acknowledge;
   logic [385:0] transfer_data;
   logic [4:0]   status;
+  logic         clear_request;
+  logic [2:0]   clear_data;
+  logic         clear_load;
+  logic         clear_acknowledge;
   logic [1:0]   status_live_spacing;
 
   // CLOCKS
@@ -325,6 +329,7 @@ module meq_top (
     .overflow           (overflow),
     .config_valid       (config_valid),
     .live_spacing       (live_spacing),
+    .clear              (clear_load ? clear_data : 3'd0),
     .status             (status),
     .status_live_spacing(status_live_spacing)
   );
@@ -342,7 +347,10 @@ module meq_top (
     .core_live_spacing   (status_live_spacing),
     .transfer_request    (transfer_request),
     .transfer_data       (transfer_data),
-    .transfer_acknowledge(transfer_acknowledge)
+    .transfer_acknowledge(transfer_acknowledge),
+    .clear_request       (clear_request),
+    .clear_data          (clear_data),
+    .clear_acknowledge   (clear_acknowledge)
   );
 
   meq_handshake_sink u_set_sink (
@@ -354,4 +362,13 @@ module meq_top (
     .acknowledge(transfer_acknowledge)
   );
 
+  meq_handshake_sink u_clear_sink (
+    .clk        (core_domain_clk),
+    .rst_n      (core_reset_n),
+    .request    (clear_request),
+    .allow      (1'b1),
+    .load       (clear_load),
+    .acknowledge(clear_acknowledge)
+  );
+
 endmodule
diff --git a/rtl/meq_top_ring_node.sv b/rtl/meq_top_ring_node.sv
index 929919e..bfe73d0 100644
--- a/rtl/meq_top_ring_node.sv
+++ b/rtl/meq_top_ring_node.sv
@@ -11,7 +11,10 @@ module meq_top_ring_node (
   input  logic [1:0]   core_live_spacing,      // core domain
   output logic         transfer_request,
   output logic [385:0] transfer_data,          // spacing in 385:384, C2, C1, C0 below
-  input  logic         transfer_acknowledge    // core domain
+  input  logic         transfer_acknowledge,   // core domain
+  output logic         clear_request,
+  output logic [2:0]   clear_data,             // overflow, spacing_error, cadence_error
+  input  logic         clear_acknowledge       // core domain
 );
 
   localparam logic [7:0] ADDRESS_SPACING = 8'h00;
@@ -41,6 +44,12 @@ module meq_top_ring_node (
   logic [5:0]           coefficient_index;
   logic                 commit_write;
 
+  logic       status_write;
+  logic [2:0] clear_pending;
+  logic       clear_start;
+  logic       clear_load;
+  logic       clear_busy;
+
   logic       commit_pending;
   logic       transfer_start;
   logic       transfer_load;
@@ -70,6 +79,7 @@ module meq_top_ring_node (
   assign coefficient_write = reg_write && coefficient_address;
   assign coefficient_index = reg_address[5:0] - 6'd16;
   assign commit_write = reg_write && (reg_address == ADDRESS_COMMIT) && reg_write_data[0];
+  assign status_write = reg_write && (reg_address == ADDRESS_STATUS);
 
   // STAGED SET
   meq_clock_gate u_staged_gate (
@@ -139,6 +149,34 @@ module meq_top_ring_node (
     .busy       (transfer_busy)
   );
 
+  // STATUS CLEAR
+  // Writes during a running clear collect in the pending bits and go as one more transfer.
+  // While the core holds no set it is in or just out of a core reset, and its error bits can
+  // only hold events from after that reset, so pending clears are dropped rather than sent late.
+  assign clear_start = rst_n && (clear_pending != 3'd0);
+  assign clear_load = clear_start && !clear_busy;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !core_config_valid) begin
+      clear_pending <= 3'd0;
+    end else begin
+      clear_pending <= (clear_load ? 3'd0 : clear_pending) | (status_write ? reg_write_data[3:1] : 3'd0);
+    end
+  end
+
+  meq_handshake_source #(
+    .WIDTH(3)
+  ) u_clear_source (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .start      (clear_start),
+    .data       (clear_pending),
+    .acknowledge(clear_acknowledge),
+    .request    (clear_request),
+    .held_data  (clear_data),
+    .busy       (clear_busy)
+  );
+
   // CORE STATUS
   meq_sync #(
     .WIDTH(5)
