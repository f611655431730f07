deliberate test bug: mutant 111 of the release 2.1 draw (survivor of the draws
of releases 1.2 and 2.0 too), u_cov_acc.store_ready stuck at 1 in 'job_valid &
store_ready' of u_cs_xform.unit_en (build/functional_eco/src/rtl/cs_xform.sv
line 176). The cs_xform unit clock also runs while a job waits for store_ready.

diff --git a/build/functional_eco/src/rtl/cs_xform.sv b/build/functional_eco/src/rtl/cs_xform.sv
--- a/build/functional_eco/src/rtl/cs_xform.sv
+++ b/build/functional_eco/src/rtl/cs_xform.sv
@@ -173,7 +173,7 @@
       unit_en <= 1'b1;
       job_ready_early <= 1'b0;
     end else begin
-      unit_en <= (job_valid & store_ready) | busy;
+      unit_en <= job_valid | busy;
       job_ready_early <= ((job_valid & store_ready) | busy)
                        & !rows_pending
                        & !first_pending
