deliberate test bug: mutant 93 of the release 2.1 draw (survivor of the draws
of releases 1.2 and 2.0 too), the synchronized core reset inverted in 'ahead[0]
<= 7'd0' of chol (build/functional_eco/src/rtl/chol.sv line 509). The look-
ahead step counter of context 0 is no longer cleared in reset, and is cleared
instead in every cycle out of reset in which context 0 is neither started nor
live.

diff --git a/build/functional_eco/src/rtl/chol.sv b/build/functional_eco/src/rtl/chol.sv
--- a/build/functional_eco/src/rtl/chol.sv
+++ b/build/functional_eco/src/rtl/chol.sv
@@ -506,7 +506,6 @@
       live <= 2'b00;
       count[0] <= 7'd0;
       count[1] <= 7'd0;
-      ahead[0] <= 7'd0;
       ahead[1] <= 7'd0;
       arm <= 1'b0;
       head <= 1'b0;
@@ -514,6 +513,7 @@
     end else begin
       arm <= arm_next;
       run <= live;
+      ahead[0] <= 7'd0;
       for (int c = 0; c < 2; c++) begin
         count[c] <= ahead[c];
         if (arm_next && tail == 1'(c)) begin
