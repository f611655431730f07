r13: SRAM clock gates in the clock tree, and scan_en timed in shift
===================================================================

This is the first run of release 1.1, on the RTL of commit 4eda16e, in which
every SRAM clock pin has a clock gate in its wrapper. The flow is that of
release 1.0 with the clock tree stage and the SRAM branch step changed so
that a gate and its macro form one sink, and with the shift constraints of
commit 1c85d4d, which time ``scan_en`` instead of holding it at 1.

Synthesis
---------

Synthesis gives 111,747 cells with 30,492 registers and 496 clock gates, the
484 of release 1.0 and the twelve SRAM gates. The 646 cells fewer than run r12
are synthesis noise around the changed wrappers; the outline of release 1.0
is kept, and placement starts at 51.8% as before.

SRAM clock branches
-------------------

The clock tree stage now takes each SRAM clock gate off its clock net, not
the macro pin, builds the trees, and hangs the gate on a copy of the buffer
two levels above the nearest register leaf, placed at the macro pin with the
gate beside it. The SRAM branch step finds the macro pin behind each gate and
measures its offset from the mean register latency there, gate included.

With the reach of release 1.0 (80 um) the step stopped, as it should:

.. code-block:: text

   sram_clock: u_grid_buf.g_pair\[0\].g_half\[0\].u_sram.u_macro/clk on clknet_2_1__f_core_clk
               (BUFx8_ASAP7_75t_L), 35.0 ps from the mean, was 35.0 ps, 4 nets tried
   ...
   sram_clock: u_grid_buf.g_pair\[2\].g_half\[0\].u_sram.u_macro/clk on clknet_2_3__f_core_clk
               (BUFx2_ASAP7_75t_L), 19.4 ps from the mean, was 27.3 ps, 10 nets tried
   Error: cts_repair.tcl, 13 sram_clock: 8 SRAM clock pins outside 12 ps of the mean

The four table pins found nets within 5 ps. The eight grid SRAMs, at the
ends of the north row, had no tree net within 80 um that was early enough
for the gate's delay (about 83 ps at SS), and stayed 19.4 to 35.5 ps late.
With the reach opened to the whole core every pin came within 12 ps
(-5.3 to +8.3 ps), on early register leaves 123 to 182 um away. The reach is
now 200 um, which keeps the same choice.

After routing the clock report passes, with every SRAM pin well inside the
44.5 ps limit, but the seven grid SRAMs on long taps moved 17 to 24 ps
earlier than the placement estimate, and the table read clocks 16 ps later:

.. list-table:: SRAM clock pins against the mean register latency, ps
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - branch step, placement, worse corner
     - routed, SS / FF
   * - table ``wclk`` (2)
     - -4.3, -4.6
     - +4.9 / -4.3, +4.9 / -4.1
   * - table ``rclk`` (2)
     - -4.8, +4.7
     - +11.5 / +3.3, +11.7 / +3.5
   * - grid ``clk``, seven on long taps
     - -5.3 to +4.8
     - -21.5 to -15.5 / -16.1 to -9.3
   * - grid ``clk``, pair 2 half 0
     - +8.3
     - +10.8 / -4.8

The branch step estimates clock wires on M5, and a tap of 150 um or more is
routed faster than that. The early grid SRAMs gain hold margin at their
inputs and lose setup margin, of which the worst SRAM input keeps 152 ps at
SS.

scan_en in shift
----------------

With ``scan_en`` timed in shift, the flow's own report of the shift mode at
FF shows 1,443 hold violations, every one of them from ``scan_en``:

.. code-block:: text

   hold  -105.1  scan_en -> u_grid_buf.g_pair[1].g_half[0].u_sram.u_macro/ce_in
   hold   -96.2  scan_en -> u_grid_buf.g_pair[0].g_half[1].u_sram.u_macro/ce_in
   hold   -93.9  scan_en -> u_alloc_tab.g_table[1].u_sram.u_macro/ren_in
   hold   -77.2  scan_en -> u_core_rst.stage1_n$_DFF_P_/SE
   hold   -65.8  scan_en -> u_alloc_tab.g_table[0].u_sram.u_read_gate.u_icg/SE
   hold   -59.7  scan_en -> u_grid_wr.g_half[1].g_entry[17].tag[7]$_DFF_P_/SE

They are 1,429 scan enables (``SE``) of flops and clock gates, the eight
grid SRAM chip enables, two table read enables and four SRAM gate enables.
The shift constraints let ``scan_en`` change right at the clock edge (0 ps
minimum input delay, as the specification's port limits ask). The SRAM
enables sit two gates behind the port and see the change 55 to 90 ps after
the edge at FF, and the scan enables on the shorter branches of its tree
137 to 223 ps after it, while hold at those registers needs 214 to 228 ps,
since their clock arrives about 190 ps after the edge. Release 1.0 held
``scan_en`` by case analysis in both modes, so these paths were never timed,
and a tester that changed ``scan_en`` at the clock edge would have corrupted
the first shift or capture cycle.

Fix
---

The ECO stage now repairs hold a second time with the case analysis on
``scan_en`` released. The functional constraints then give its paths the
same hold checks as the shift mode, and repair delays the short branches
(run r14).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - r13
   * - setup WNS, SS, func (flow)
     - +15.8 ps
   * - hold WNS, FF, func (flow)
     - +9.8 ps
   * - hold WNS, FF, shift (flow)
     - -105.1 ps, 1,443 endpoints
   * - standard cells in the final layout
     - 144,036
   * - utilization, routed
     - 56.6%
   * - routing
     - no overflow, 0 violations

Sign-off was not run on this layout.
