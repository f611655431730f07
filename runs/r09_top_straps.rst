r09: M8 straps over the table SRAMs, and the sign-off run
=========================================================

This run is on the frozen RTL with the flow of commit 5bb1e79 and the
sign-off configuration of commit 87ccbeb. It keeps the table channel of run
r08 and starts the M8 straps 20 um rather than 10 um above the core's bottom
edge, so that the top VSS and VDD pair (182.16 and 185.76 um) crosses the
table SRAMs.

Why
---

In run r08 the worst drop on both rails was still in the north centre. The
table SRAMs themselves sat at 20 mV on VSS, and the whole region was fed
over M7 from the last M8 pair, 31 um south of its top row. Each table SRAM
draws 4.7 mW in the drop analysis, its power from the workload and the 1 mW
that the specification adds, in an SRAM 8.36 um wide. The south edge, which
the move takes 10 um further from its first pair, had a worst drop of
2.9 mV. The feed points of the drop analysis were written again from the
placed DEF, since they lie where the M8 and M9 straps cross.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r07
     - r08
     - r09
   * - static drop, VSS (sign-off)
     - 3.33%
     - 2.94%
     - 2.03% (14.2 mV)
   * - static drop, VDD (sign-off)
     - 2.88%
     - 2.41%
     - 1.92%
   * - setup WNS, SS (sign-off)
     - +17.1 ps
     - not run
     - +19.4 ps
   * - hold WNS, FF (sign-off)
     - +2.3 ps
     - not run
     - +3.9 ps
   * - cells in the final layout
     - 135,933
     - 139,921
     - 139,009
   * - utilization of the core
     - 55.9%
     - 56.2%
     - 56.2%

The flow's own figures: setup +14.7 ps at SS and hold +6.5 ps at FF on the
final layout. One detailed-routing fault was left at the pins of table SRAM
1, and one round of ripping up and routing that net again cleared it. The
worst drop on VSS is still at the SRAM clock buffers in the table channel,
now 14.2 mV.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off on six cores
(95 minutes) and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1760 s
   PASS  power        4 of 4 items passed, 2690 s
   FAIL  ir           2 of 3 items passed, 3325 s
           fail pending/*: nothing fails under the pending row pucch_det:ir: remove the row
   PASS  gatesim      24 of 24 items passed, 4442 s
   PASS  clocks       16 of 16 items passed, 4529 s
   PASS  routing      6 of 6 items passed, 4720 s
   PASS  drc          3 of 3 items passed, 5506 s
           note: 85751 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5661 s
   OPEN  goals        1 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pucch_det (not signed off): 26 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The one failure is the pending row of the static
drop, which this run's drop of 2.03% left with nothing under it, and which
was then removed. The goals that stay open are the throughput and latency
goals, locked at 8 multiplier lanes while the block has 4 (see
``signoff/pending``).

A second whole run on the same layout, after that row was removed
(``make signoff-run`` on eight cores, about an hour, 36.7 GB at most with the
project's checks beside it), held the figures to ``runs/signoff.csv`` and
ended open:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2622 s
   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_max_rb_interval_cycles: 222 (at most 128) [open: ...]
           fail bench_max_slot_latency_cycles: 10257 (at most 6000) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN pucch_det (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on this layout (``make signoff``, after the
sign-off run):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make clock-report``
     - PASS, 1,068 pins; SRAM clock pins -7.3 to +14.6 ps from the mean
       register at the slow corner, against 44.5 ps
   * - ``make equivalence-final``
     - PASS
   * - ``make four-state``
     - PASS, 5,399 samples known from reset on
   * - ``make scan-shift``
     - PASS, nine chains
   * - ``make vt-share``
     - PASS, 15.0% SLVT of 139,009 cells
   * - ``make utilization``
     - PASS, 56.2% of the core
   * - ``make power``
     - PASS, idle 7.8% and partial load 21.3% of full load (20.0 mW of
       cells at full load, 32.6 mW of SRAMs, typical corner)

``make signoff`` took 112 minutes and failed only on the sign-off run's
stale pending row.
