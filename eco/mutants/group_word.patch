deliberate test bug: hand mutant of release 2.1 (design review R24), the word
select dropped from u_cfg_regs.group_invalid (rtl/cfg_regs.sv line 104). A
taken write to word 1 of a table entry with all ones in its bits [18:14]
sets ERROR bit 9, GROUP, as one to word 0 does.

diff --git a/build/functional_eco/src/rtl/cfg_regs.sv b/build/functional_eco/src/rtl/cfg_regs.sv
--- a/build/functional_eco/src/rtl/cfg_regs.sv
+++ b/build/functional_eco/src/rtl/cfg_regs.sv
@@ -101,7 +101,7 @@
   // flag a sequence group outside 0 to 29 in word 0 of a table entry
   logic group_invalid;
 
-  assign group_invalid = table_write && !cfg_addr[0] && cfg_wdata[18:14] >= 5'(NUM_GROUPS);
+  assign group_invalid = table_write && cfg_wdata[18:14] >= 5'(NUM_GROUPS);
 
   // raise the request on an arm, drop it once the core owns the half
   always_ff @(posedge clk) begin
