deliberate test bug: hand mutant of release 2.1 (design review R24), ERROR
bit 9, GROUP, cleared while the register side sees the core in reset
(core_in_reset) in u_cfg_regs (rtl/cfg_regs.sv line 142). A core reset alone
must leave the bit.

diff --git a/build/functional_eco/src/rtl/cfg_regs.sv b/build/functional_eco/src/rtl/cfg_regs.sv
--- a/build/functional_eco/src/rtl/cfg_regs.sv
+++ b/build/functional_eco/src/rtl/cfg_regs.sv
@@ -139,7 +139,7 @@
     if (!rst_n) begin
       error <= '0;
     end else begin
-      error <= (error & ~error_clear) | error_set;
+      error <= ((error & ~error_clear) | error_set) & ~(NUM_ERR'(core_in_reset) << ERR_GROUP);
     end
   end
 
