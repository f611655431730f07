Power, Vt mix and utilization
-----------------------------

``pucch_det`` gates its clocks in two levels and holds multiplier operands in
their registers, so that its standard cells draw little power when there is
little PUCCH traffic. Every SRAM clock pin is gated too, so that an SRAM sees
a clock edge only when it is read or written. The specification limits
standard-cell power at idle (clocks running, no PUCCH) to 15% of full load,
and at partial load (one RB per 1,280 cycles) to 25% of full load, at the
typical corner with each testbench run's activity. It also limits the
block's power with the SRAMs counted at idle to 15% of the same at full load,
and allows no SRAM clock pin to toggle at idle. Sign-off measures the power of
its own workload but not these targets, so ``scripts/power/measure.sh``
measures them. Two short scripts hold the Vt mix and the utilization of the
placed core to their targets.

Measuring the three loads
~~~~~~~~~~~~~~~~~~~~~~~~~

You run the measurement from the top of the repository::

   scripts/power/measure.sh [--netlist FILE] [--def FILE] [--spef FILE] [--work DIR] [--activity-only]

``make power`` runs it on the routed netlist and its extracted parasitics
(``--netlist build/flow/final.v --spef build/flow/final.spef``), which is
the measurement that the specification asks for. With a SPEF the DEF is not
read. Without options the script takes the placed and stitched netlist
``build/flow/7_detail_place.v`` and its DEF, and estimates the parasitics
from the placement. Results go to ``build/power/`` unless ``--work`` names
another folder. The inputs are copied there first, so that
a flow run in the meantime can't mix two versions of the design. The script
uses at most three threads and exits non-zero on any failure below. With
``--activity-only`` it stops once the activity of the three runs is written,
which is how the power analysis takes it (Power analysis of pucch_det,
Running the analysis).

Three runs of the testbench give the activity. Each prints the start and end
of its window in ns, and only that window is measured.

.. list-table:: Windows
   :header-rows: 1
   :widths: 16 30 54

   * - Load
     - Run and window figures
     - Traffic in the window
   * - full
     - ``workload``, ``load_start_ns`` to ``load_end_ns``
     - four slots of 42 two-symbol RBs sent while the previous slot is
       processed, so that the array never waits
   * - partial
     - ``partial``, ``load_start_ns`` to ``load_end_ns``
     - six slots of four two-symbol RBs, one RB per 1,280 cycles on average
   * - idle
     - ``idle``, ``idle_start_ns`` to ``idle_end_ns``
     - 12,000 cycles with both clocks running and nothing armed or sent

For each run the script does the following.

#. The netlist runs the whole test in the simulator (``tools/activity.sh``).
   The run must end in ``BENCH PASS``, so the netlist gives the model's
   result words over the same traffic, and its log gives the window.
#. The test is run again. This time the simulator records the time at 0, the
   time at 1 and the toggle count of every net of the design instance
   (``pucch_det_tb/dut``) from the window's start, and the run stops at the
   window's end.
#. OpenROAD takes SAIF activity only on the pins of instances, while the
   simulator lists nets. ``scripts/power/saif_pins.py`` copies the figures of
   each net to every port and cell pin on it. It fails if more than 0.5% of
   the pins find no net in the activity, which is what happens when the
   activity and the netlist come from different flow runs.

OpenROAD then runs ``scripts/power/power.tcl`` for the three windows side by
side, one thread each. The script reads the LVT and SLVT libraries of the flow
at the typical corner (0.7 V, 25 C), the SRAMs' typical views and
``constraints/func.sdc``. It reads the SPEF when there is one, and otherwise
estimates the parasitics from the placement in the DEF, in which case every
figure is an estimate. It then reads the window's activity and writes the
reports. Each power run takes five to eight minutes for the present netlist,
almost all of it in the first ``report_power``.

Last, ``scripts/power/ratios.py`` adds the sequential, combinational and
clock groups of each window into its standard-cell power, lists the SRAMs
(the macro group) apart, and adds both into the block's power. It checks the
two standard-cell ratios and the idle ratio of the block with the SRAMs
counted, and prints the partial ratio of the block without a limit. The SRAM
views are typical only, so the ratio with the SRAMs is an estimate. The
script fails when a ratio is above its limit, when more than 0.5% of the
pins in a window are left without activity, or when a report lacks a group
or shows no SRAM power.

``scripts/power/sram_clocks.py`` then reads the SRAMs of the netlist and the
idle window's pin activity. Each of the twelve SRAM clock pins (``clk`` of
the eight ``fakeram_256x128``, ``wclk`` and ``rclk`` of the two
``fakeregfile_128x64``) must be listed in the activity with no toggle. The
script also fails on an SRAM view whose clock pins it does not know, and
when ``core_clk`` or ``cfg_clk`` does not toggle in the window. Both scripts
run even if the first one fails, so a failed ratio still shows the SRAM
clock pins.

.. list-table:: Files in ``build/power/``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``summary.txt``
     - The table of the three windows, the two standard-cell ratios and the
       ratios with the SRAMs counted
   * - ``RUN.txt``, ``RUN.json``
     - Power of the window by group, in W
   * - ``RUN.macros``
     - Power of each SRAM
   * - ``RUN.annotation``
     - Pins with and without activity
   * - ``RUN.log``, ``RUN.window.log``
     - The whole run and the recording run in the simulator
   * - ``RUN.power.log``
     - The OpenROAD session

The netlist is simulated rather than the RTL with its registers matched by
name. The whole workload run takes about 15 s on the netlist and the
recording run about three minutes, and the netlist gives the activity of
every net that synthesis, placement and repair made, clock gate outputs
included. The cell models are those that the scan shift check writes
(``tests/scan_shift/cell_models.py``): the kit's RVT models renamed for LVT
and SLVT, the project's clock gate model and 10 ps on every flop output.
Registers, flop states and SRAM words start at 0, as in the Verilator runs
of the testbench. From an unknown start, a register that no run loads would
stay unknown and its fan-out would count no toggles. The cells have no
delay, so glitches are not counted.

Results
~~~~~~~

The figures below come from the routed netlist of the flow's final stage
(``build/flow/final.v``) with the parasitics that the final stage extracted
(``final.spef``), at ``NUM_MULT`` = 4, in run r05, before the SRAM clocks
were gated. The netlist has 140,541 standard cells
without the taps, fillers and decaps, 30,491 scan flops, 484 clock gates and
ten SRAMs. It passed the bench in all three runs. All but 35 of the 562,252
pins had activity in each window.

.. list-table:: Power of the routed netlist at the typical corner (mW)
   :header-rows: 1
   :widths: 12 12 12 14 10 12 12 16

   * - Load
     - Cycles
     - Sequential
     - Combinational
     - Clock
     - Standard cells
     - SRAMs
     - Share of full load
   * - full
     - 30,154
     - 7.793
     - 7.462
     - 4.958
     - 20.213
     - 32.633
     - 100%
   * - partial
     - 31,014
     - 1.509
     - 1.317
     - 1.536
     - 4.362
     - 32.625
     - 21.6% (limit 25%)
   * - idle
     - 12,000
     - 0.344
     - 0.383
     - 0.935
     - 1.663
     - 32.624
     - 8.2% (limit 15%)

Both ratios meet their limits. At idle only clock nets toggle. Of the
1.663 mW, the clock tree and clock gates take 0.935 mW, the leakage of the
other cells 0.515 mW and the clock pins of the flops that see a running clock
0.212 mW. The partial
load has 3.4 points of margin, which a further 0.9 mW drawn in every window
would use up.

With four multipliers the workload runs at one RB per about 220 cycles, so
the partial load keeps the datapath busy about 17% of the time. Added to the
idle floor, that gives the 21.6%. At eight multipliers full load is one RB per
128 cycles and the same partial load is a smaller share. This was not
measured.

The SRAMs took about 32.6 mW in every window. Their clock pins toggled in
every cycle, also at idle, and the kit's typical views charge the same energy
for each clock edge whatever the chip enable. Release 1.0 (run r12) had the
same SRAM power. Its activity fails both SRAM checks: the ratio with the
SRAMs counted is 64.9% at idle against 15%, and all twelve SRAM clock pins
toggle in the idle window. The gates on the SRAM clock pins were added for
this.

The placed netlist before the clock tree, measured with parasitics estimated
from placement, shows what the tree costs. Its ideal clock nets carry no
wire, and the nets of the two clock ports count no switching power because a
port drives them.

.. list-table:: Standard-cell power before and after the clock tree (mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Netlist
     - Full
     - Partial
     - Idle
     - Clock group at idle
   * - placed (118,352 cells)
     - 15.010
     - 2.930 (19.5%)
     - 0.652 (4.3%)
     - 0.018
   * - routed (140,541 cells)
     - 20.213
     - 4.362 (21.6%)
     - 1.663 (8.2%)
     - 0.935

Not measured
~~~~~~~~~~~~

- Only the typical corner is measured, and scan shift is not.
- The cells have no delay in the simulation, so glitches are not counted.
- The SRAM figures rest on the kit's typical-only views and are estimates.

Vt mix
~~~~~~

The specification allows at most 35% of the cells to be SLVT. You check a
netlist or a DEF with::

   python3 scripts/vt_share.py FILE [--max-pct PCT]

The script counts the instances of every ``*_ASAP7_75t_*`` master by the
flavour in its name (``_L``, ``_SL``, ``_R``, ``_SRAM``), leaving out the
SRAMs and the tap, filler and decap cells. The limit is ``SLVT_MAX_PCT`` of
``flow/config.mk`` unless you give one. The routed netlist above has 21,791
SLVT cells of 140,541 (15.5%) and passes. The placed one had 12.6%.

Utilization
~~~~~~~~~~~

The floorplan sizes the core for 53% utilization. You check a placed DEF
with::

   python3 scripts/utilization.py FILE.def [--target PCT] [--below POINTS] [--max PCT]

The script adds the areas of the standard cells, tap cells and SRAMs from
their LEF sizes, without fillers and decaps, and divides by the core. The
core is the box around all rows and SRAMs. The result must lie between 2
points below ``CORE_UTILIZATION`` and ``UTILIZATION_MAX``, which is 51% to
62% with the present settings. Below that band the outline is larger than the
cells need, and above it the placement density that the flow allows is
exceeded. The routed DEF above has 22,787 um2 of cells, 225 um2 of taps and
11,798 um2 of SRAMs in a core of 304.56 x 203.04 um, which is 56.3%. The
placed DEF before the clock tree was at 53.5%.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each script was given a bad input once and failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Script
     - Bad input
     - Result
   * - ``measure.sh``
     - A copy of the netlist in which the output buffer of ``res_valid``
       takes ``smp_valid``
     - The whole workload run fails the bench (result word 0 is all ones)
       and the script stops.
   * - ``tools/activity.sh``
     - A window that ends after the run's last event
     - The run finishes before the window's end, and the script fails.
   * - ``saif_pins.py``
     - The idle activity of an earlier flow run with the present netlist
     - 3.19% of the pins have no net in the activity, and the script fails.
   * - ``ratios.py``
     - The full-load reports given as the idle ones
     - Idle is 100% of full load, and the script fails.
   * - ``ratios.py``
     - The reports of release 1.0 (run r12), whose SRAM clocks were free
     - Idle with the SRAMs counted is 64.9% of full load against 15%, and
       the script fails. Both standard-cell ratios pass.
   * - ``sram_clocks.py``
     - The idle activity of release 1.0 (run r12)
     - All twelve SRAM clock pins toggle, and the script fails.
   * - ``vt_share.py``
     - A copy of the netlist with every LVT cell renamed to SLVT
     - 100% SLVT against 35%, and the script fails.
   * - ``utilization.py``
     - A copy of the placed DEF without the SRAMs
     - 34.4% of the core against 51% to 62%, and the script fails.

A missing input file fails every script, and so does a simulator or an
OpenROAD run that stops early or writes no report.
