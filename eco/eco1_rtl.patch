--- a/rtl/compare_stage.sv
+++ b/rtl/compare_stage.sv
@@ -37,9 +37,14 @@
   logic [3:0]  conf [2];
   logic        clk_stage2;
 
+  // Clear a camera depth of 65,535 on entry, so that it reads as no measurement (ECO 1)
+  function automatic logic [39:0] clear_far(input logic [39:0] pixel);
+    return {pixel[39:24] == 16'hFFFF ? 16'd0 : pixel[39:24], pixel[23:0]};
+  endfunction
+
   // Load the heads every cycle and let the take set the valid
   always_ff @(posedge clk) begin
-    cam1 <= cam_head_data;
+    cam1 <= {clear_far(cam_head_data[79:40]), clear_far(cam_head_data[39:0])};
     rnd1 <= rnd_head_data;
   end
 
