--- a/tb/occlusion_blender_tb.sv
+++ b/tb/occlusion_blender_tb.sv
@@ -2054,7 +2054,7 @@
     if (test_name != "workload" && test_name != "bubbles" && test_name != "gaps" && test_name != "backpressure" &&
         test_name != "stripes" && test_name != "flat_edge" && test_name != "framing" && test_name != "errors" &&
         test_name != "core_reset" && test_name != "csr_reset" && test_name != "registers" && test_name != "random" &&
-        test_name != "stall")
+        test_name != "stall" && test_name != "far_depth")
       fail($sformatf("unknown test %s", test_name));
     main_ready = 1;
   end
@@ -2122,11 +2122,15 @@
 
   initial begin : run_plain
     wait (main_ready);
-    if (test_name == "stripes" || test_name == "flat_edge" || test_name == "framing") begin
+    if (test_name == "stripes" || test_name == "flat_edge" || test_name == "framing" || test_name == "far_depth") begin
       run_case(test_name);
       if (test_name == "stripes")
         check_tall_stripe();
       check_final_status(status_known, status_expected);
+
+      // Carry the far-depth case in the flat_edge run, because sign-off allows twelve runs
+      if (test_name == "flat_edge" && extra_case == "")
+        extra_case = {case_root, "/far_depth"};
       end_run();
     end
   end
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -49,6 +49,7 @@
     "+test=bubbles +seed=1"
     "+test=backpressure +seed=3"
     "+test=random +seed=4"
+    "+test=far_depth"
   )
 fi
 
