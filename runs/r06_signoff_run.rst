r06: clock fixes and the sign-off run
=====================================

This run is on commit 7ca765b, whose core reset synchronizer has a third
stage for the south ports. It takes the flow of run r05 with four changes:

- Each SRAM clock pin hangs on a copy of the buffer one level above the
  nearest leaf buffer, rather than on a copy of the leaf buffer.
- The flops' scan enables hang on a buffer of their own behind ``scan_en``,
  so that design repair gives them a tree apart from the clock gates and the
  SRAM controls.
- A chain whose strip holds no flop with a reset trades a flop with the
  nearest chain that has two or more (chain 2 took
  ``u_res_port.slot_count[9]`` from chain 3).
- Setup is repaired to 5 ps from the tree on.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r05
     - r06
   * - SRAM clock pins from the mean, slow (ps)
     - +32.4 to +54.1
     - -12.5 to +11.9
   * - clock report
     - 5 misses
     - PASS, 1,072 pins
   * - flops' scan enables on a tree of their own
     - no, shared with the clock gates and SRAM controls
     - yes
   * - final setup WNS, slow (ps)
     - +3.8
     - +14.5
   * - final hold WNS, fast (ps)
     - +6.3
     - +4.8

The SRAM figures of r05 are those of its final layout; with setup repaired
to 0 ps, a layout of the r06 flow kept only +0.3 ps, and +8.4 ps with 5 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup WNS, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - detailed placement, ideal clocks
     - +14.9
     - -3.5
     - not timed
   * - clock tree, before repair
     - -24.9
     - -61.3
     - -41.1
   * - clock tree, repaired
     - +5.3
     - +5.3
     - +0.4
   * - global route, before repair
     - -1.4
     - -7.3
     - -9.1
   * - global route, repaired
     - +14.5
     - +6.8
     - +2.9
   * - detailed route, extracted
     - +14.5
     - +4.4
     - -0.2
   * - ECO and final layout
     - +14.5
     - +13.1
     - +4.8

The outline at 53% starting utilization is a core of 301.536 x 200.880 um in
a die of 305.856 x 205.200 um. Global routing kept within the real capacity,
with 24 gcell edges in the 25% reserve, and detailed routing and the ECO
route left no violation. The final layout holds 135,882 cells besides taps,
fillers and SRAMs (117,537 at placement), of which 1,987 are clock buffers
and 16,392 hold cells, 34,468 um2 at 57% of the core.

.. code-block:: text

   [INFO CTS-0901]  Latency 341.3 - 367.8 ps, skew 26.4 ps, largest slew at a register 60.0 ps, wire 93361 um
   clock_report: 1072 pins checked, 0 outside the limit, details in build/flow/reports/clock_report.txt

The project's checks on the final layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make clock-report``
     - PASS, registers at ports and SRAM clock pins within 44.5 ps of the
       mean at both corners
   * - ``make equivalence-final``
     - PASS, equivalent with ``scan_en`` held at 0
   * - ``make four-state``
     - PASS, ``scan_out`` known from reset on
   * - ``make scan-shift``
     - PASS, nine chains
   * - ``make vt-share``
     - PASS, 16.3% SLVT
   * - ``make utilization``
     - PASS, 56.9% of the core
   * - ``scripts/power/measure.sh``
     - PASS, idle 7.8% and partial load 21.2% of full load (20.1 mW of
       cells at full load, 32.6 mW of SRAMs)

Sign-off
--------

The whole sign-off run on this layout (four cores, into
``build/signoff_run``) did not finish either. It was stopped after 34
minutes, at the end of the timebox, with 9 of the 131 DRC windows checked.
Its verdicts up to then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 1774 s
   FAIL  lvs          7 of 8 items passed, 821 s
           fail pending/*: nothing fails under the pending row pucch_det:lvs: remove the row
   FAIL  slack        36 of 37 items passed, 2001 s
           fail pending/*: nothing fails under the pending row pucch_det:slack: remove the row
   OPEN  crossings    7 of 9 items passed, 329 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_rst.g_early.stage3_n (core_clk) to u_core_reset_sync.stage1 (cfg_clk)

Size, design, bench, placement, structure, grid, equivalence, LVS,
electrical, parasitics, slack and corners judged the layout clean, and the
antenna check had nothing to judge, since the kit has no antenna rules. Their
FAIL lines are the old pending rows, which ``signoff/pending`` no longer
holds. Sign-off's worst hold slack at the fast corner is +5.6 ps, against the
flow's +4.8 ps.

The crossing miss comes from commit 7ca765b, which moved the core reset state
for the status register to the new third stage. The ``[[crossing]]`` entry now
names ``u_core_rst.g_early.stage3_n*``, and the entry of the shift mode,
which that mode never searches, is gone. A run of the crossings check alone
on this layout then passed every item but the old pending row.

Not reached before the stop: coverage, mutants, gatesim, rtl, macros,
routing, power, ir, drc, clocks, sdc, constrained, exceptions and goals. The
DRC windows checked so far show the kinds of finding of run r05. Coverage,
mutants and macros passed in earlier runs on the same flow, and the others
stand in ``signoff/pending`` as not judged.

Open
----

- DRC: the grid's single cuts on wide straps, the router's via shapes, the
  findings inside cells and the apparent deck fault on ``V5.M6.AUX.2``.
- A whole sign-off run that ends, which needs the DRC to take far less than
  the several hours that its 131 windows take on four cores.
- ``make ci`` was not run whole after these changes. Its flow steps were run
  apart: the floorplan check and the equivalence check passed on the netlist
  of global placement, and the early sign-off run there passed all five of
  its checks.
- ``make signoff`` was not run as one target. Its parts were run one by one
  as listed above.
