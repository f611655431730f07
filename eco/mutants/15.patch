deliberate test bug: mutant 15 of the release 2.1 draw (survivor of the draws
of releases 1.2 and 2.0 too), the test enable (pin SE) of the cov_acc unit
clock gate u_cov_acc.u_unit_gate.u_icg stuck at 1, so that the unit clock
always runs. Sign-off plants it at build/functional_eco/src/rtl/clk_gate.sv
line 10 for this one instance, and the patch ties the instance's test_en
instead.

diff --git a/build/functional_eco/src/rtl/cov_acc.sv b/build/functional_eco/src/rtl/cov_acc.sv
--- a/build/functional_eco/src/rtl/cov_acc.sv
+++ b/build/functional_eco/src/rtl/cov_acc.sv
@@ -142,7 +142,7 @@
   clk_gate u_unit_gate (
     .clk      (clk),
     .en       (unit_enable),
-    .test_en  (scan_en),
+    .test_en  (1'b1),
     .gclk     (unit_clk)
   );
 
