r01: first flow on the complete RTL
===================================

This run took the first complete RTL, at ``NUM_MULT`` = 8, through every stage
to detailed placement. The factorization unit was still being edited while
the run went on, so the figures below are those of the last synthesis of the
run (the stage keys reran everything after it).

Cell count
----------

Synthesis gave 120,187 cells, 30,853 of them flops and 414 clock gates, and
placement ended with 128,025 cells. The standard cells take about 19,080 um2
(estimated from the synthesis area with the LEF sizes), against 7,000 to
8,900 um2 in the plan, and the core came out at 306.3 x 205.2 um instead of
the planned 242 x 161 um. The planned 50,000 cells are out of reach by the
array size alone. On the committed RTL of run r03, synthesis gave 116,620
cells at ``NUM_MULT`` = 8 and 112,273 at 4, so each multiplier costs about
1,090 cells and 160 um2. (Runs r01 and r02 differ by more, because the
factorization unit changed between them.) Most of the excess is registers. ``cov_acc`` alone holds 11,618 flops, 9,216 of them its vector
store of 4 slots x 24 vectors x 96 bits, and ``cs_xform`` holds 4,500.

Timing
------

The worst setup slack at placement was -43.5 ps, just inside the -44 ps
target, with -1,203 ps of total slack over 110 endpoints. The worst path of
each failing unit, from ``build/flow/reports/7_timing_by_unit.txt``:

.. code-block:: text

   unit               worst ps  endpoints  worst endpoint
   u_chol                -43.5         11  u_chol.g_lane[0].product[34]$_DFF_P_/D
   u_cs_xform            -30.5         31  u_cs_xform.scale_diff_re[1][30]$_DFF_P_/D
   u_mac_array            -8.3         14  u_mac_array.g_lane[0].partial_low[28]$_DFF_P_/D
   u_sdft                -40.0         48  u_sdft.rot16_im[1][16]$_DFF_P_/D
   u_whiten              -13.0          6  u_whiten.quad_energy[32]$_DFF_P_/D

The ``sdft`` path runs from a butterfly output through the constant W16
rotator and its rounding and saturation in one stage, about 815 ps of logic.
The ``chol`` path is the second stage of one of its own multipliers, whose
final add runs through 12 full adders and 4 majority gates.

Outcome
-------

The flow had no setup repair between global and detailed placement, which
left these paths as the placer built them. Setup repair was added before
legalization (run r02). The paths above were reported to the RTL owners.
The equivalence check passed on the placed netlist (2 minutes 18 seconds).
The floorplan check passed. The early sign-off run was not made on this
netlist.
