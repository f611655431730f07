deliberate test bug: mutant 95 of the release 2.1 draw (survivor of the draws
of releases 1.2 and 2.0 too), '|row_enable' stuck at 0 in u_cs_xform.busy
(build/functional_eco/src/rtl/cs_xform.sv line 161). The unit clock stops for a
cycle after the last row of a job when nothing else is in flight, and the job's
vectors leave one cycle later.

diff --git a/build/functional_eco/src/rtl/cs_xform.sv b/build/functional_eco/src/rtl/cs_xform.sv
--- a/build/functional_eco/src/rtl/cs_xform.sv
+++ b/build/functional_eco/src/rtl/cs_xform.sv
@@ -158,7 +158,6 @@
   assign busy = rows_pending
               | empty_pending
               | capture_valid
-              | (|row_enable)
               | drain_active
               | combine_read
               | combine_empty
