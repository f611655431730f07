deliberate test bug: mutant 94 of the release 2.1 draw (survivor of the draws
of releases 1.2 and 2.0 too), the enable u_cov_acc.g_term[8].term_enable of the
fine clock gate of covariance term 8 stuck at 1
(build/functional_eco/src/rtl/cov_acc.sv line 490), so that the term is clocked
in every cycle of the unit clock.

diff --git a/build/functional_eco/src/rtl/cov_acc.sv b/build/functional_eco/src/rtl/cov_acc.sv
--- a/build/functional_eco/src/rtl/cov_acc.sv
+++ b/build/functional_eco/src/rtl/cov_acc.sv
@@ -498,7 +498,7 @@
 
     clk_gate u_term_gate (
       .clk      (unit_clk),
-      .en       (term_enable),
+      .en       ((term == 8) ? 1'b1 : term_enable),
       .test_en  (scan_en),
       .gclk     (term_clk)
     );
