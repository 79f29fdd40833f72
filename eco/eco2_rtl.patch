--- a/rtl/csr_regfile.sv
+++ b/rtl/csr_regfile.sv
@@ -28,7 +28,8 @@
   // Status levels from the core and their clear requests
   input  logic         busy,
   input  logic [2:0]   error_flags,
-  output logic [2:0]   clear_request,
+  input  logic         stripe_done,
+  output logic [3:0]   clear_request,
 
   // Settings
   output logic         enable,
@@ -258,11 +259,11 @@
   // Raise a clear request for one cycle per flag written with 1
   always_ff @(posedge csr_clk) begin
     if (csr_rst) begin
-      clear_request <= 3'b000;
+      clear_request <= 4'b0000;
     end else if (perform_write && write_address == STATUS && write_strobe[0]) begin
-      clear_request <= write_data[3:1];
+      clear_request <= write_data[4:1];
     end else begin
-      clear_request <= 3'b000;
+      clear_request <= 4'b0000;
     end
   end
 
@@ -277,7 +278,7 @@
         read_mapped = 1'b1;
       end
       STATUS: begin
-        read_value = {28'd0, error_flags, busy};
+        read_value = {27'd0, stripe_done, error_flags, busy};
         read_mapped = 1'b1;
       end
       GEOMETRY: begin
--- a/rtl/stripe_control.sv
+++ b/rtl/stripe_control.sv
@@ -38,9 +38,10 @@
   output logic [1:0]  tag1,
 
   // Status levels and their clear requests
-  input  logic [2:0]  clear_request,
+  input  logic [3:0]  clear_request,
   output logic        busy,
-  output logic [2:0]  error_flags
+  output logic [2:0]  error_flags,
+  output logic        stripe_done
 );
 
   logic        draining;
@@ -65,8 +66,8 @@
   logic       pair_error;
   logic       geometry_error;
   logic       dropped;
-  logic [2:0] clear_request_q;
-  logic [2:0] clear_pulse;
+  logic [3:0] clear_request_q;
+  logic [3:0] clear_pulse;
 
   // Decide the take and the idle discards
   assign idle_ready = !busy && settled && enable;
@@ -175,16 +176,19 @@
   assign geometry_error = take && (cam_head_tlast != row_end || cam_head_tuser != (row == 12'd0 && beat == 8'd0));
   assign dropped = cam_discard || rnd_discard;
 
-  // Clear a flag in the first cycle of its request, unless a new error arrives in that cycle
+  // Clear a flag in the first cycle of its request, unless a new error or a stripe end arrives in that
+  // cycle. The stripe-done flag sets at the edge at which busy falls at the end of a stripe.
   assign clear_pulse = clear_request & ~clear_request_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      clear_request_q <= 3'b000;
+      clear_request_q <= 4'b0000;
       error_flags <= 3'b000;
+      stripe_done <= 1'b0;
     end else begin
       clear_request_q <= clear_request;
-      error_flags <= {dropped, geometry_error, pair_error} | (error_flags & ~clear_pulse);
+      error_flags <= {dropped, geometry_error, pair_error} | (error_flags & ~clear_pulse[2:0]);
+      stripe_done <= stripe_end | (stripe_done & ~clear_pulse[3]);
     end
   end
 
--- a/rtl/occlusion_blender.sv
+++ b/rtl/occlusion_blender.sv
@@ -103,9 +103,10 @@
   logic [3:0]   csr_bg_threshold;
   logic [199:0] csr_spatial;
   logic [127:0] csr_range_weight;
-  logic [2:0]   clear_request;
+  logic [3:0]   clear_request;
   logic         busy;
   logic [2:0]   error_flags;
+  logic         stripe_done;
 
   csr_regfile u_csr_regfile (
     .csr_clk       (csr_clk),
@@ -129,6 +130,7 @@
     .csr_rresp     (csr_rresp),
     .busy          (busy),
     .error_flags   (error_flags),
+    .stripe_done   (stripe_done),
     .clear_request (clear_request),
     .enable        (csr_enable),
     .row_beats     (csr_row_beats),
@@ -262,7 +264,8 @@
     .tag1             (tag1),
     .clear_request    (clear_request),
     .busy             (busy),
-    .error_flags      (error_flags)
+    .error_flags      (error_flags),
+    .stripe_done      (stripe_done)
   );
 
   // Compare the depths
