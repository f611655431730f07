r10: SRAM clock branches set to the mean register latency
=========================================================

This run is on the frozen RTL with the flow of commit fd31200. It changes
how the twelve SRAM clock pins (eight grid ``clk``, two table ``rclk`` on
``core_clk`` and two table ``wclk`` on ``cfg_clk``) join the clock trees.

Why
---

The clock report holds each SRAM clock pin within 5% of the period
(44.5 ps) of its clock's mean register latency. Until r09 each SRAM pin hung
on a copy of the buffer one level above the nearest leaf of the register
tree. Its offset from the mean then followed where placement had left that
leaf: in r07 both table ``rclk`` pins arrived 45.7 and 45.9 ps early and
failed, and in r08 and r09 the same pins passed at -20.8 and -7.3 ps only
because the leaves had moved. Nothing in the flow aimed at the mean.

Fix
---

``flow/sram_clock.tcl`` runs in the stage behind the tree, on placement
parasitics with both corners loaded. It takes the mean latency of every
fourth register of each clock at each corner, then for each SRAM buffer
tries every net of that clock's buffer tree whose driver lies within 80 um
(``SRAM_CLOCK_REACH``), with each of four buffer sizes, and keeps the one
that brings the pin nearest the mean at the worse of the two corners. The
stage stops if a pin stays more than 12 ps (``SRAM_CLOCK_TOLERANCE``) from
the mean. Each trial is one incremental timing update, and the whole step
takes under two minutes. A first try with a reach of 40 um found no net at
all for the two east grid SRAMs and stopped the stage, as it should.

The routed repair of this run aims at 8 ps of hold at the fast corner,
from the 2.6 ps gap between the flow and sign-off on r09.

Results
-------

.. list-table:: SRAM clock pins against the mean register latency, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - r09, routed, SS
     - r10, placement estimate, worse corner
     - r10, routed, SS / FF
   * - table ``rclk`` (2)
     - -7.3, -7.3
     - -5.9, -3.4
     - -0.9 / -6.8, -1.8 / -4.8
   * - table ``wclk`` (2)
     - +10.8, +10.5
     - -2.5, +0.2
     - -2.0 / -2.6, -4.2 / -3.3
   * - grid ``clk``, pairs 0 and 1 (4)
     - -4.3 to -1.3
     - -0.8 to +6.9
     - -11.8 to -5.1 / -10.7 to -5.9
   * - grid ``clk``, pairs 2 and 3 (4)
     - +11.0 to +14.6
     - -6.9 to -3.7
     - -6.2 to -0.7 / -9.1 to -5.7

Every pin now lies within -11.8 to -0.7 ps of the mean after routing, at
both corners, against 44.5 ps. The router's extraction moves every branch
a few picoseconds earlier than the placement estimate, so the tolerance of
12 ps at placement leaves at least 20 ps after routing. On run r09 sign-off
timed these branches up to 6 ps later than the flow, which moves them
towards the mean.

The flow's own timing of the final layout: setup +23.6 ps at SS, hold
+7.95 ps at FF, 0 routing violations. The ECO stage added 3,527 hold
buffers. Sign-off was not run on this layout, because run r11 followed at
once with a larger hold margin.
