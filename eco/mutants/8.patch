deliberate test bug: mutant 8 of the release 2.1 draw (survivor of the draws of
releases 1.2 and 2.0 too), bit 2 of the partial sum ahead of the last product
of output 7 stuck at 0 in u_whiten.g_out[7].cycle_sum
(build/functional_eco/src/rtl/whiten.sv line 416). In the last cycle of a task,
imaginary z of beam 3 loses 4 LSB of its sum whenever the three products before
it set that bit.

diff --git a/build/functional_eco/src/rtl/whiten.sv b/build/functional_eco/src/rtl/whiten.sv
--- a/build/functional_eco/src/rtl/whiten.sv
+++ b/build/functional_eco/src/rtl/whiten.sv
@@ -410,6 +410,7 @@
       cycle_sum = '0;
       for (int position = 0; position < 32; position++) begin
         if (product_output(position) == out && product_cycle == 3'(position / LANES)) begin
+          if (out == 7 && position == 31) cycle_sum[2] = 1'b0;
           if (product_subtract(position)) begin
             cycle_sum = cycle_sum - SUM_W'($signed(product[position % LANES]));
           end else begin
