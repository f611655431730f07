r03: committed RTL and the CI path
==================================

This is the first run on the committed complete RTL (commit 34fb368,
``NUM_MULT`` = 4).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - synthesized cells, flops, clock gates
     - 112,273, 30,491, 484
   * - placed cells, utilization
     - 118,210, 53.5%
   * - core, die
     - 304.56 x 203.04 um, 308.88 x 207.36 um
   * - WNS, TNS after global placement
     - -58.4 ps, -563 ps
   * - WNS, TNS, hold after detailed placement
     - +14.5 ps, 0 ps, -4.0 ps
   * - SLVT share of the placed cells
     - 13.3%
   * - chains
     - 8 x 3,764 or 3,765 flops on ``core_clk``, 377 on ``cfg_clk``

Before setup repair, four units had failing endpoints, from
``build/flow/reports/5_timing_by_unit.txt``:

.. code-block:: text

   unit               worst ps    failing  worst endpoint
   u_chol                 -6.7          7  u_chol.g_lane[0].pp_low_high[18]$_DFF_P_/D
   u_cs_xform            -58.4         15  u_cs_xform.scale_diff_im[1][30]$_DFF_P_/D
   u_mac_array            -3.6          4  u_mac_array.g_lane[1].partial_high[23]$_DFF_P_/D
   u_sdft                -29.9         29  u_sdft.rot8_re[5][18]$_DFF_P_/D

The floorplan check passed all items. The equivalence check passed on the
placed netlist in 2 minutes 26 seconds. The early sign-off run passed all
five checks that it makes (lock, placement, constrained, exceptions, sdc) in
about 6.5 minutes.

CI path
-------

The first ``make ci`` failed in the equivalence check. CI proves the netlist
of global placement, whose scan inputs are still open, and the check refused
the 30,491 undriven pins. The copy of the netlist that the check reads now
ties the open scan inputs low, next to removing ``scan_out``. With
``scan_en`` held at 0 no flop reads them, so the claim is unchanged. The
check then passed on that netlist in 2 minutes 26 seconds.

The second ``make ci`` failed in the floorplan check:

.. code-block:: text

   check_floorplan: FAIL keep-outs: 555 cells within the halo, such as ['_120215_', '_120224_', '_120229_']

Global placement is not legal yet, so cells stood in the keep-outs. Run r04
adds placement blockages over the keep-outs and holds the rows, not the
cells, to them before legalization.

Open
----

No clock tree is built, so hold (-4.0 ps) and the port budgets against the
real clock arrival are not judged yet. The timing here is at the slow corner
only, without extracted parasitics.
