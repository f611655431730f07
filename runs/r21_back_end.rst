r21: release 3.0, the back end mended and the layout built again
================================================================

Run r21 builds release 3.0 from its RTL: release 2.1's function (the
sequence group check) folded into the sources, and three faults of the back
end mended. The changes of ``glrt``, ``mac_array`` and the slot count can't
be carried by the spare cells, so the block is laid out again with the flow
of release 2.0 on the same outline, pins, macro places and power grid. The
run was ``make views`` in the working build, then ``make signoff`` from a
fresh clone of ``22f15fa`` with an empty build folder.

The faults
----------

An RB with rows and no valid UE was freed by ``glrt`` at its first vector.
Its other vectors went on into the freed slot, its last one set
``slot_filled`` after the free, and the next RB in that slot read as stored
from its first vector. On release 2.1's RTL the new slots of ``all_shifts``
stop the bench:

.. code-block:: text

   [186161.0 ns] BENCH FAIL timed out at result word 122 waiting for 124

The slot is now freed once its last vector is stored.

The array's prefetch took a whitening task in the cycle after a covariance
take, in which the covariance offer is low. When the task's factor still
needed a covariance task of its own RB, neither could move. The unit test's
``late_unused`` set stops release 2.1's RTL at 12 lanes with 80% and 90%
vector gaps (``FAIL timeout after 2000200 cycles with 175 of 200 words``).
A whitening task now enters the prefetch only when the factor register
holds its RB's factor.

One-symbol RBs with unused shifts were slow at every size. The whitening
task held in the prefetch also kept the next RB's covariance out, and at
12 lanes four slots of 171 to 192 cycles could not keep a 40-cycle RB going.
The prefetch rule removes the first cause, and the back end holds eight
slots above eight lanes for the second.

.. list-table:: 85 one-symbol RBs of one one-bit UE
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measure
     - Release 2.1
     - Prefetch rule, four slots
     - Release 3.0
   * - Bench, last resource element to last word, 4 lanes
     - 14,951
     - 8,640
     - 8,640
   * - Unit test, first vector to last word, 4 lanes, stand-in
     - 16,689
     - 8,600
     - 8,600
   * - Unit test, first vector to last word, 12 lanes, stand-in
     - 11,840
     - 4,183
     - 3,525
   * - Unit test, same, 12 lanes, ``rtl/chol.sv``
     - not run
     - 4,150
     - 3,504

Taking whitening tasks ahead of covariance tasks instead was tried in the
unit test and gave 8,907 cycles at 4 lanes and 3,890 at 12 with four slots,
so covariance keeps its priority. The bench with ``NUM_MULT`` set to 8 and
12 in a copy of the package gives a worst slot of 5,047 and 3,896 cycles
(``one_symbol``), against 6,000 and 4,031.

Tests
-----

The bench's runs stay twelve, sign-off's limit. ``one_symbol`` gains two
slots of RB 0 to 84 at symbol 0 (one one-bit UE each, then one to three
UEs on distinct shifts) and ``all_shifts`` six slots with RBs that have
rows and no valid UE, among them the entries of the fault's example. The
earlier parts of both runs are unchanged. The unit test gains the sets
``sparse``, ``sparse_mixed``, ``empty_rows``, ``four_unused`` and
``late_unused`` and runs every size from 4 to 12 lanes (153 runs of 5, 6,
7, 9, 10 and 11 lanes and 78 of 4, 8 and 12 pass). Sign-off's function
checks on the new RTL pass: lines 99.24%, branches 98.44%, mutants 28 of
30 and 17 of 20 in control, survivors 8, 15, 93, 95 and 111, each caught by
a fault patch.

Layout
------

Synthesis gives 112,020 cells, 30,515 registers and 496 clock gates. The
spares stage lays the same 71 islands as run r19. The clock tree repair
stopped on the first try:

.. code-block:: text

   sram_clock: u_alloc_tab.g_table\[0\].u_sram.u_macro/wclk on clknet_leaf_0_cfg_clk (BUFx2_ASAP7_75t_L), 15.5 ps from the mean, was -16.8 ps, 15 nets tried
   Error: cts_repair.tcl, 14 sram_clock: 2 SRAM clock pins outside 12 ps of the mean

The cfg_clk tree has few nets near the table SRAMs, one 16 ps early and
the next 16 ps late, and four buffer sizes could not bridge them. With nine
sizes the two pins end at +9.5 and +10.6 ps (BUFx6f) and the stage passes.

That layout then failed the spare check, because the clock tree repair had
widened a spare flop to drive its scan hop:

.. code-block:: text

   spares: spare_n04r06_flop_0 is a SDFHx2_ASAP7_75t_L, not a SDFHx1_ASAP7_75t_L
   spares: FAIL, 1 problem

The spare flops now take dont_touch once the tree is built, and the run
was made again from the clock tree repair.

The release run of that second pass (``make signoff`` in a fresh clone of
``8ee949c``) passed every own check but the equivalence check, which gave no
answer, and sign-off failed two checks:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 465 s
           fail registers: 142 of 30647 registers' next states differ from the synthesised netlist: u_res_port.out_word[0], ...
   FAIL  rtl          5 of 6 items passed, 1747 s

The step that brings port registers near the clock's mean latency had
moved 133 registers that sit behind clock gates (the result port's
``out_word`` and ``stage_word``, the sample port's ``edge_data``) onto nets
of the ungated tree, which dropped their gates. Such registers now stay on
their gated net, and the run was made a third time from the clock tree
repair. The figures below are those of the third pass. On it the spare
check passes (71 islands, 1,562 cells, largest distance 20.52 um), the own
equivalence check proves the final netlist equal to the RTL, and both clock
reports pass (1,074 pins, none outside 44.5 ps). The repair round on
sign-off's parasitics takes the hold slack from +4.3 ps to the figures
below.

.. list-table:: Flow timing of run r21 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup, SS
     - Hold, FF
     - Note
   * - Detailed placement
     - +15.6
     - -3.9
     - ideal clocks
   * - Global route
     - +14.3
     - +4.9
     - no overflow beyond the real capacity
   * - Detailed route
     - +10.7
     - +1.1
     - 0 violations
   * - Sign-off's slack of the routed layout
     - +17.8
     - +4.3
     - before the repair round
   * - Final
     - +21.3
     - +12.1
     - 0 routing and 0 antenna violations

The repair round delayed the clock of 86 registers on 30 clock nets,
padded 106 scan enable pins and changed 3,989 cells. The final layout holds
150,125 cells without fillers, taps and SRAMs, fills 57.5% of the core and
has 14.3% SLVT cells.

Sign-off of the third pass, ``--only equiv,rtl,slack``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 394 s
   PASS  slack        36 of 36 items passed, 731 s
   figures: period_ns=0.889 setup_slack_ns=0.028521 hold_slack_ns=0.007245

Hold is 1.6 ps under the goal of release 1.2's +8.8 ps and stands in
``signoff/pending``. The power ratios are 8.9% idle, 22.0% partial and
13.9% idle with the SRAMs. Not run on the third pass: the rest of sign-off
(DRC, IR, clocks, faults, goals, record) and the release run of the final
commit. On the second pass's layout DRC, IR, routing, power, gatesim and
LVS passed. The LEF abstract and both pin tables equal
release 2.0's byte for byte.
