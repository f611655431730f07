r05: first clock tree and route
===============================

This is the first run past detailed placement, on the RTL of commit 38ceac2.
It adds the clock tree, timing repair behind the tree, global and detailed
routing, the ECO stage, fillers, the GDS and the hand-off views, and runs the
whole sign-off on the result.

Table SRAM pins
---------------

A first route of the r04 placement left 476 violations, all on M4 at the
pins of the mirrored table SRAM (``u_alloc_tab.g_table[0]``), such as:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_030494_ inst:u_alloc_tab.g_table\[0\].u_sram.u_macro
       bbox = (148.3400, 171.9360) - (148.4050, 171.9600) on Layer M4

Its pin edge lay right on an M5 track, while that of the other table lay
half-way between two. The floorplan now places both tables with their pins
half-way between M5 tracks, which moved table 0 west by 0.024 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Table 0 at x
     - Violations after detailed routing
   * - 140.080 um (pins on an M5 track)
     - 476
   * - 140.056 um (pins between tracks)
     - 0

Hold repair
-----------

Hold repair behind the tree fell mostly on scan inputs, where a chain joins
flops of different gated branches. With buffers only and a margin of 5 ps it
added 21,951 buffers. Freeing the HB delay cells for hold repair and
repairing to 0 ps at the tree (2 ps in the ECO stage) brought that to 11,809
on the same database, with hold still met after routing.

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
     - +16.6
     - +1.6
     - not timed
   * - clock tree, before repair
     - -28.6
     - -72.3
     - -55.3
   * - clock tree, repaired
     - +6.4
     - +6.3
     - +4.0
   * - global route, repaired
     - +9.2
     - +9.8
     - +4.5
   * - detailed route, extracted
     - +3.9
     - +4.4
     - -0.5
   * - ECO and final layout
     - +3.8
     - +15.8
     - +6.3

Global routing kept within the real capacity. 55 gcell edges went into the
25% reserve, and no edge overflowed. Detailed routing and the ECO route ended
with no violation. The final layout holds 140,541 cells besides taps, fillers
and SRAMs (118,270 at placement), 34,810 um2 at 56% of the core.

The clock report failed:

.. code-block:: text

   sram   slow   core_clk     361.6      54.1  u_alloc_tab.g_table\[0\].u_sram.u_macro/rclk  MISS
   sram   slow   core_clk     360.8      53.4  u_grid_buf.g_pair\[0\].g_half\[0\].u_sram.u_macro/clk  MISS
   clock_report: 1072 pins checked, 5 outside the limit, details in build/flow/reports/clock_report.txt

The SRAM clock buffers were copies of the nearest leaf buffer, and the wire
from there to the pin made five SRAMs 50 to 54 ps later than the mean
register at the slow corner, against a limit of 44.5 ps. Run r06 hangs them
one level higher.

Sign-off
--------

The whole sign-off run (``make signoff-run``, four cores) did not finish. It
was stopped after 50 minutes, when its DRC had checked 23 of its 131 windows
at about four minutes each, and its timing audits of the slow corner had run
for 20 minutes. What it judged before then:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 1467 s
   FAIL  slack        36 of 37 items passed, 1568 s
           fail pending/*: nothing fails under the pending row pucch_det:slack: remove the row
   OPEN  crossings    8 of 10 items passed, 306 s
           fail reset/core_rst_n: core_rst_n to u_core_rst.stage1_n: stage 1 of 2 (u_core_rst.stage1_n) must feed one flip-flop of its own clock and nothing else, and feeds u_core_rst.stage2_n, u_res_port.out_valid, u_smp_port.smp_ready

Slack, corners, parasitics, electrical, equivalence, LVS, placement, grid,
macros, structure and bench passed, and failed only on the pending rows that
they left empty. The crossing miss was mended in the RTL (commit 7ca765b) and
is in run r06. The 23 DRC windows hold 22,617 findings of a few kinds:

.. code-block:: text

   V5.M6.AUX.2   7207   V4.M5.AUX.2   3608   V6.M7.AUX.2   2642   M4.S.5      1986
   V2.M3.AUX.2   1804   V7.M8.AUX.2   1470   LIG.S.4-5     1403   M5.S.5       444

``V5.M6.AUX.2`` marks V5 cuts of exactly the width of their horizontal M6
wire (0.032 um). The deck looks for vertical M6 edges there, as it does for
the vertical layers, while ``V3.M4.AUX.2`` looks for horizontal ones on M4,
so this looks like a fault of the deck. ``V4.M5.AUX.2``, ``V6.M7.AUX.2`` and
``V7.M8.AUX.2`` mark single cuts on the wider M5, M7 and M8 straps of the
grid. ``M4.S.5`` and ``V2.M3.AUX.2`` lie at the router's vias and
``LIG.S.4-5`` inside the cells. None was mended in this run.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - ``make clock-report``
     - the final database with the clock pin of ``u_smp_port.smp_ready``
       moved to the ``core_clk`` root net
     - 2 misses (-313.5 ps slow, -186.2 ps fast), exit 1
   * - ``make four-state``
     - the r04 netlist, whose chains end on flops without a reset
     - ``scan_out`` was ``1xxxxxxxx`` from reset on, FAIL
   * - ``scripts/def_to_gds.py``
     - the final DEF without ``--allow-empty``
     - ``FAIL, no layout for fakeram_256x128, fakeregfile_128x64``, exit 1

Open
----

The DRC findings above, the run time of the DRC, and the power and drop
checks, which the stopped run did not reach.
