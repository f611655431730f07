r19: release 2.0, spare-cell islands from the RTL
=================================================

Run r19 builds release 2.0 from its RTL, which is release 1.2's function
folded into the sources, with the flow of release 1.1, the spares stage
after global placement and a repair round on sign-off's parasitics before
fill. The outline, pins, pin order, macro places and power grid are those
of release 1.2. The run was ``make views``, the own checks of ``make
signoff`` and a whole sign-off run with ``--record``. Its figures are in
``runs/signoff.csv``.

Synthesis and placement
-----------------------

Synthesis gives 111,834 cells, 30,514 registers and 496 clock gates
(release 1.2's reference, the same RTL built like release 1.1: 111,020).
Global placement ends at -6.3 ps with ideal clocks, as release 1.1 did.

The spares stage finds the band below the grid SRAMs up to 119.04 um and
the north centre from 95.20 to 213.68 um, and lays the islands:

.. code-block:: text

   spares: 22 cells an island in 4 rows of up to 3.5 um
   spares: grid of 11 by 7 at 27.69 by 29.01 um, 59 islands, dropped on keep-outs: none
   spares: channel 0 centre line at x 24.88 um, from 121.20 to 205.20 um
   spares: channel 1 centre line at x 70.32 um, from 121.20 to 205.20 um
   spares: channel 2 centre line at x 238.56 um, from 121.20 to 205.20 um
   spares: channel 3 centre line at x 284.00 um, from 121.20 to 205.20 um
   spares: 1562 cells in 71 islands, listed in build/flow/reports/spares.txt

The channel centres are those of the plan (22.72, 68.16, 236.40 and
281.84 um from the core's edge, 2.16 um inside the die). Stitching puts
the 284 spare flops into the chains of their clocks: eight ``core_clk``
chains of 3,799 or 3,800 flops and one ``cfg_clk`` chain of 403, with 498
hop buffers. The stitch stage's sweep left every spare cell in place, and
the equivalence proof of the spares stage's netlist against the RTL passed
(``make equivalence LAST_STAGE=5_spares``), with the spare cells among the
instances that drive nothing.

.. figure:: ../doc/spare_islands.png
   :width: 100%

   Final layout of run r19, standard cells in grey and each island in a
   red box. The grid covers the band and the north centre, and the
   channel columns stand between the grid SRAMs of each half.

Spare check
-----------

``scripts/check_spares.py`` on the final DEF (``make spares-check``):

.. code-block:: text

   islands                          71
   spare cells                      1562
   spare cell area                  212.21 um2
   largest distance to an island    20.50 um at hold33627
   fewest islands within 30 um      1 at _120425_
   largest distance to a third island 50.94 um at sram_clock_buffer_11
   cells with 1 islands within 30 um 940 (0.6%)
   cells with 2 islands within 30 um 20316 (13.5%)
   cells with 3 islands within 30 um 59058 (39.2%)
   cells with 4 or more islands within 30 um 70161 (46.6%)
   scan chains                      9 traced, 30798 flops
   spares: PASS, 71 islands, 1562 cells, largest distance 20.50 um

Every island holds the 22 cells of its table, every gate input is on its
own island's tie, every output is open, and every spare flop is clocked as
planned and found in one chain. The cells with only one or two islands
within 30 um lie at the core's edges and at the north ends of the SRAM
channels. The check failed as it should on a copy of the DEF with
``spare_c0k0_buffer_0`` removed (``tests/faults/remove_spare.py``):

.. code-block:: text

   spares: island c0k0 lacks buffer_0
   spares: FAIL, 1 problem

Timing closure
--------------

The first layouts kept the repair round of release 1.2's ECO, which sizes
and swaps threshold voltages only, and every change after it was judged by
sign-off on the final DEF (``--only slack,electrical``).

.. list-table:: Attempts on setup at SS (sign-off's worst slack)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Round
     - Setup (ps)
     - Hold at FF (ps)
     - Round's own aim reached (ps)
   * - sizing and threshold swaps
     - +24.5
     - +10.2
     - +19.1
   * - the same with the router's area trade at 20
     - not signed off
     - not signed off
     - +19.1
   * - every transform of the setup repair
     - +24.6
     - +10.2
     - +19.1
   * - useful skew ahead of the repair
     - +29.6
     - +10.1
     - +30.0
   * - the same with the port clock step (released)
     - +30.2
     - +9.4
     - +30.1

The round timed every path on sign-off's own parasitics, yet its setup
repair stopped at +19.1 ps against its 30 ps margin on the sdft rotation
registers, whatever it was allowed to do. The paths from the difference
registers to ``rot16_im`` are 25 cells deep, and their launch clock
arrived at 394 ps while the capture clock arrived at 284 ps after
routing, although the tree had balanced both within 30 ps on its M5
estimate. The registers behind the rotation stage had 45.7 ps in hand. The
round now delays the clock of every register that misses the margin where
the paths ahead of it have twice the shortfall in hand, with one buffer on
the register's clock net, before it repairs hold and setup. On the released
layout that delays 152 registers on 41 clock nets, and the worst setup at
sign-off moves from +24.5 to +30.2 ps.

The clock report then failed on ``u_smp_port.smp_ready``, a port register
that the tree left 50.4 ps late at SS after routing (54.8 ps on placement
parasitics, already at the tree), against the 44.5 ps allowed. The new
port clock step of the tree repair stage moved its clock pin to a tree net
9.8 ps from the mean.

.. list-table:: Timing of the released layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Timer
   * - global route
     - +8.7
     - +4.9
     - flow
   * - ECO stage (12_eco)
     - +11.0
     - +9.8
     - flow
   * - ECO stage (12_eco)
     - +13.6
     - +4.6
     - sign-off
   * - final
     - +21.5
     - +11.7
     - flow
   * - final
     - +30.2
     - +9.4 (shift, ``scan_en``)
     - sign-off

On the final layout sign-off reads setup 8.7 ps better than the flow's
own extraction and hold 2.3 ps worse, so the round on sign-off's
parasitics is what brings hold at FF above 8.8 ps. The worst paths at
sign-off:

.. code-block:: text

   setup/func/SS  0.030189 ns, u_sdft.difference_re[2][0]$_DFF_P_/QN to u_sdft.rot16_im[2][10]$_DFF_P_/D
   hold/func/FF   0.011943 ns, u_sdft.stage3_im[7][1]$_DFF_P_/QN to u_sdft.stage3_re[7][1]$_DFF_P_/SI
   hold/shift/FF  0.00944 ns, scan_en to u_mac_array.g_lane[3].operand_a[8]$_DFF_P_/SE

.. list-table:: Against release 1.2 (run r17)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r19 (release 2.0)
     - Run r17 (release 1.2)
   * - Setup at SS, worst of both modes
     - +30.2 ps
     - +26.6 ps
   * - Hold at FF, worst of both modes
     - +9.4 ps (shift)
     - +8.8 ps (shift)
   * - Hold at FF, func
     - +11.9 ps
     - +10.0 ps
   * - Placed cells
     - 152,286
     - 150,443
   * - Utilization
     - 57.7%
     - 57.5%
   * - SLVT share
     - 15.0%
     - 15.0%

Clocks
------

The clock report passes in both modes and lists the spare flops by clock:
258 on ``core_clk`` (71 without a gate and 187 behind unit gates) and 26
on ``cfg_clk`` (15 without a gate and 11 behind the ``cfg_regs`` unit
gate). The port registers lie from -32.5 to +23.2 ps of the mean at SS.
The grid SRAM clock pins of pair 0 arrive 35.8 and 34.8 ps early at SS,
inside the 44.5 ps limit but further from the mean than release 1.2's
24.3 ps and outside the branch step's 12 ps on placement parasitics, because
the router lays their long branches faster than the M5 estimate.

Unchecked or open
-----------------

- The DRC draws of sign-off cover part of the layout's windows. Draws with
  seeds 0 to 4 on the release run's layout (byte for byte this run's DEF)
  passed with no violation and covered 345 of the 651 windows and 65 of
  the 103 that hold islands; the other 38 island windows were not drawn.
- The SRAM views are typical only, so SRAM timing, SRAM power and the static
  drop are estimates.
- The grid SRAM clocks of pair 0 arrive up to 35.8 ps early after routing.
- Idle power rises from 7.4% of full load in release 1.2 to the figure in
  the power analysis, because the ungated spare flops and the tree that
  reaches them run in idle.

Release run
-----------

``make signoff`` in a fresh clone of the release commit ``5425dad``, with
an empty build folder, rebuilt this layout byte for byte (synthesized and
final netlists, SPEF, DEF and the seven views), passed every own check and
ended SIGNOFF PASS with 31 checks passed in 66 minutes, its recorded
figures equal to ``runs/signoff.csv``.
