Flow runs
=========

Every run that decided something has a record beside this table, and the
choice of ``NUM_MULT`` from the first synthesis is in
``first_synthesis.rst``. For runs that end at detailed placement, timing is
at the slow corner with ideal clocks. For routed runs it is the flow's own
timing of the final layout on extracted wires, with propagated clocks, setup
at the slow corner and hold at the fast one. All runs count scan flops,
clock gates, 5% derates and 27 ps of setup uncertainty. Cell counts leave out
the SRAMs, the tap cells and the fillers, and the placed count of a routed
run is that of its final layout.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 12 9 9 8 8 8 8

   * - Run
     - RTL
     - Stage reached
     - Cells, synthesis
     - Cells, placed
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - r01_
     - ``NUM_MULT`` = 8, first complete RTL
     - detailed placement
     - 120,187
     - 128,025
     - 19,080
     - -43.5
     - -1,203
     - -9.6
     - not routed
     - not routed
   * - r02_
     - ``NUM_MULT`` = 4, first complete RTL
     - detailed placement
     - 113,809
     - 119,866
     - 18,257
     - +14.4
     - 0
     - -10.0
     - not routed
     - not routed
   * - r03_
     - commit 34fb368, ``NUM_MULT`` = 4
     - detailed placement
     - 112,273
     - 118,210
     - 18,134
     - +14.5
     - 0
     - -4.0
     - not routed
     - not routed

   * - r04_
     - commit 34fb368, ``NUM_MULT`` = 4
     - detailed placement
     - 112,273
     - 118,352
     - 18,134
     - +16.2
     - 0
     - -3.9
     - not routed
     - not routed
   * - r05_
     - commit 38ceac2, ``NUM_MULT`` = 4
     - final layout and GDS, sign-off stopped in DRC
     - 112,421
     - 140,541
     - 18,096
     - +3.8
     - 0
     - +6.3
     - 0
     - 0 by the router, sign-off's unfinished
   * - r06_
     - commit 7ca765b, ``NUM_MULT`` = 4
     - final layout, GDS and views; sign-off stopped in DRC
     - 111,402
     - 135,882
     - 18,040
     - +14.5
     - 0
     - +4.8
     - 0
     - 0 by the router, sign-off's unfinished
   * - r07_
     - RTL frozen at b2ba919, flow of 9168eeb
     - final layout, whole sign-off run ended (SIGNOFF FAIL)
     - 112,393
     - 135,933
     - 18,086
     - +10.9
     - 0
     - +6.1
     - 0
     - 0 by the router, 0 by sign-off
   * - r08_
     - RTL frozen, flow of 9a6af93
     - final layout, sign-off's ir check alone
     - 112,393
     - 139,921
     - 18,086
     - +15.9
     - 0
     - +6.1
     - 0
     - 0 by the router, not judged by sign-off
   * - r09_
     - RTL frozen, flow of 5bb1e79
     - final layout, whole sign-off run (see the record)
     - 112,393
     - 139,009
     - 18,086
     - +14.7
     - 0
     - +6.5
     - 0
     - 0 by the router, 0 by sign-off
   * - r10_
     - RTL frozen, flow of fd31200
     - final layout, no sign-off
     - 112,393
     - not counted
     - 18,086
     - +23.6
     - 0
     - +7.95
     - 0
     - 0 by the router
   * - r11_
     - RTL frozen, flow of cf33cc6
     - final layout, sign-off's slack, clocks and electrical checks
       (electrical failed)
     - 112,393
     - 143,768
     - 18,086
     - +23.6
     - 0
     - +9.6
     - 0
     - 0 by the router
   * - r12_
     - RTL frozen, flow of f3f455a
     - final layout, SIGNOFF PASS recorded and at the release bars
     - 112,393
     - 143,769
     - 18,086
     - +23.6
     - 0
     - +9.6
     - 0
     - 0 by the router, 0 by sign-off in five draws of windows
   * - r13_
     - SRAM clock gates, commit 4eda16e
     - final layout, shift hold missed at FF
     - 111,747
     - 144,036
     - 18,090
     - +15.8
     - 0
     - +9.8 (shift -105.1)
     - 0
     - 0 by the router
   * - r14_
     - commit 4eda16e
     - final layout, sign-off's timing checks
     - 111,747
     - 144,246
     - 18,090
     - +15.8
     - 0
     - +10.0 (shift +5.5)
     - 0
     - 0 by the router
   * - r15_
     - commit 4eda16e, flow of 3200220
     - final layout, SIGNOFF PASS recorded, release 1.1
     - 111,747
     - 144,163
     - 18,090
     - +15.8
     - 0
     - +10.0 (shift +7.4)
     - 0
     - 0 by the router, 0 by sign-off in the draws of the release notes
   * - r16_
     - commit 4eda16e, SRAM branches tuned on the routed wires (not released)
     - final layout, sign-off's hold missed by 1.6 ps in shift at FF
     - 111,747
     - 144,718
     - 18,090
     - +9.6
     - 0
     - +9.7 (func)
     - 0
     - 0 by the router
   * - r17_
     - functional ECO of release 1.2 (``eco/sample_exponent.patch``) on the
       layout of r15
     - final layout, SIGNOFF PASS recorded (second run), release 1.2
     - 111,844 (patched RTL)
     - 150,443
     - not measured (no floorplan stage)
     - +11.5
     - 0
     - +10.1
     - 0
     - 0 by the router, 0 by sign-off in the draws of the release notes
   * - r18_
     - the patch of r17 built from the synthesis like release 1.1 (not
       released)
     - repair round, 1,158 routing violations at a global-route overflow
     - 111,020 (patched RTL, built like release 1.1)
     - not finished
     - not measured (no floorplan stage)
     - -4.1 (sign-off, before the round)
     - not measured
     - +2.8 (sign-off, before the round)
     - 652 tracks on 599 edges
     - 1,158 by the router
   * - r19_
     - release 1.2's function in the sources, spare-cell islands, repair
       round on sign-off's parasitics
     - final layout, SIGNOFF PASS recorded, release 2.0
     - 111,834
     - 152,286
     - 18,088
     - +21.5 (sign-off +30.2)
     - 0
     - +11.7 (sign-off +9.4 in shift)
     - 0
     - 0 by the router, 0 by sign-off in the draws of the release notes
   * - r20_
     - release 2.0 and the patch of the sequence group check, as a
       metal-only ECO on 15 spare cells
     - final layout, SIGNOFF PASS recorded, release 2.1
     - 111,834 (reference 111,843)
     - 152,286
     - 18,088
     - +18.0 on the DEF (sign-off +30.2)
     - 0
     - +11.2 on the DEF (sign-off +9.6 in shift)
     - 33 nets routed again, no overflow
     - 0 by the router on the touched nets, 0 by sign-off in the draws of
       the release notes
   * - r21_
     - the group check in the sources, the back end's three faults mended
     - final layout, not signed off
     - 112,020
     - 150,125
     - 18,114
     - +21.3 (sign-off +28.5)
     - 0
     - +12.1 (sign-off +7.2, goal +8.8 missed)
     - 0
     - 0 by the router, sign-off DRC not run on the final layout
   * - r22_
     - as r21, scan enable pins padded up to 16 ps in the repair round
     - final layout, SIGNOFF PASS recorded, release 3.0
     - 112,020
     - 150,346
     - 18,114
     - +21.3 (sign-off +28.5)
     - 0
     - +12.1 (sign-off +9.4 in shift)
     - 0
     - 0 by the router, 0 by sign-off in its draw


.. _r01: r01_first_flow.rst
.. _r02: r02_setup_repair.rst
.. _r03: r03_committed_rtl.rst
.. _r04: r04_keepouts.rst
.. _r05: r05_first_route.rst
.. _r06: r06_signoff_run.rst
.. _r07: r07_frozen_signoff.rst
.. _r08: r08_table_channel.rst
.. _r09: r09_top_straps.rst
.. _r10: r10_sram_clock.rst
.. _r11: r11_hold_margin.rst
.. _r12: r12_release.rst
.. _r13: r13_sram_gates.rst
.. _r14: r14_scan_enable_hold.rst
.. _r15: r15_release.rst
.. _r16: r16_sram_branch_retune.rst
.. _r17: r17_functional_eco.rst
.. _r18: r18_like_patch.rst
.. _r19: r19_spare_cells.rst
.. _r20: r20_metal_eco.rst
.. _r21: r21_back_end.rst
.. _r22: r22_scan_enable_hold.rst

Std-cell area is what the floorplan stage measures on the synthesized netlist,
before the scan swap. Overflow is that of global routing beyond the real
capacity, and DRC counts are given by the router and, where it ran, by
sign-off (see the run records).
