r14: hold repaired on the scan_en paths
=======================================

This run keeps the RTL and clock tree of run r13, with the SRAM branch reach
set to 200 um, which makes the same choices as run r13's whole core. It
changes the ECO stage, which now repairs hold a second time with the case
analysis on ``scan_en`` released, so that the shift mode's hold checks from
``scan_en`` are met on the routed wires. Three versions of that repair were
tried on the same routed database.

The three repairs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Second hold repair
     - hold buffers added
     - setup WNS, SS, func (flow)
     - hold WNS, FF, shift (flow)
   * - 10 ps margin, every end
     - 3,778
     - +15.8 ps
     - +5.6 ps
   * - 20 ps margin, every end
     - 19,899
     - +2.8 ps
     - not reported
   * - 10 ps margin, only the ends that miss it
     - 210
     - +15.8 ps
     - +5.5 ps

The first repair found 1,814 ends under 10 ps, all of them behind
``scan_en``. With ``scan_en`` released the functional paths are timed as
well, so the 20 ps margin padded every end of the design between 10 and
20 ps and took 13 ps of setup; that layout was dropped. Repairing only the
ends that miss the margin shares the delay on the branches of the tree and
takes 210 buffers for the same result. The flow's own report of the shift
mode at FF then has no violation:

.. code-block:: text

   hold     5.5  scan_en -> u_grid_wr.g_half[1].g_entry[49].tag[4]$_DFF_P_/SE
   hold     5.8  scan_en -> u_alloc_tab.g_table[0].u_sram.u_macro/wen_in
   scan_en: 1178.6 ps from the port to the worst pin, 3000.0 ps of input
            budget and 5513.2 ps of slack

The repair aims at 10 ps, and the ``scan_en`` ends read about 5.5 ps once
the new cells' nets are routed.

Sign-off's timing
-----------------

``signoff run --only slack,electrical,clocks`` on the last of the three
layouts:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 599 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  slack        36 of 36 items passed, 603 s

Sign-off read hold in shift at FF as +4.9 ps (``scan_en`` to the write enable
of table 0), 0.9 ps under the flow, and in func at FF as +9.4 ps. The
electrical check wants a buffer between every port that switches and its
logic. In release 1.0 ``scan_en`` was constant in both modes and its port
drove an inverter directly. Now it switches in shift, and its port net
reaches the write gate of table 0, an inverter and the hold buffers that the
repair put at the port. The placement stage buffers the ports, but leaves
out ``scan_en`` because the functional constraints hold it by case
analysis.

Fix
---

The ECO stage buffers ``scan_en`` at its port before it repairs, keeps the
buffer from repair, and checks that it is the only cell on the port net
(run r15).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r13
     - r14, last repair
   * - setup WNS, SS, func (flow)
     - +15.8 ps
     - +15.8 ps
   * - hold WNS, FF, func (flow / sign-off)
     - +9.8 ps / not run
     - +10.0 ps / +9.4 ps
   * - hold WNS, FF, shift (flow / sign-off)
     - -105.1 ps, 1,443 endpoints / not run
     - +5.5 ps / +4.9 ps
   * - hold buffers of the ECO stage
     - 6,042
     - 6,042 and 210
   * - standard cells in the final layout
     - 144,036
     - 144,246
   * - utilization, routed
     - 56.6%
     - 56.7%

The SRAM clock pins are as in run r13.
