Power analysis of pucch_det
===========================

``pucch_det`` spends most of its standard-cell power in the datapath units
while PUCCH traffic flows and little once it stops. Every unit has a clock
gate near the clock root, fine-grained gates below it follow the load enables
of wide register groups, and the multiplier lanes hold their operands in
registers when they do not issue. Every SRAM clock pin has a clock gate in its
memory wrapper, enabled by the term that enables the macro in that cycle, so
a macro is clocked only when it is read or written. The ten SRAMs are counted
apart from the standard cells, and their figures are estimates, because their
views are typical only.

The figures below are those of release 1.2, run r17, measured on the
routed netlist ``final.v`` and the parasitics ``final.spef`` of the ECO's
final stage (``build/functional_eco/flow``). The figures are at the typical
corner (0.7 V, 25 C) unless a table names the slow one. Release 1.2 is a
functional ECO laid onto the routed database of release 1.1 (run r15). It
adds the sample exponent, which is 1,008 new cells, 22 of them flops, and
12 inverters in ``u_cov_acc``, ``u_mac_array`` and ``u_glrt``, and it
removes 360 cells of the store's old read multiplexer. The ECO's timing
repair adds 3,990 hold buffers, 1,600 repair buffers and 30 hold buffers on
the scan enables, and changes 38 cells to the other threshold voltage. These
counts come from comparing the instances of the two routed netlists, fill
left out. No other cell is added, removed or resized, so the clock tree and
the clock gates keep the cells of run r15. Where the ECO moved a figure, run
r15's is given beside it.

The power check (``make functional-eco-power`` for release 1.2, ``make
power`` for the flow's own layout) checks the specification's limits
(Specification of pucch_det, section Power). Standard-cell power must be at
most 15% of full load at idle and at most 25% at partial load. The block's
power with the SRAMs counted must be at idle at most 15% of the same at full
load, and no SRAM clock pin may see an edge in the idle window. The analysis
repeats the ratio check on its own reports.

Running the analysis
--------------------

You run the analysis of release 1.2 on the ECO's layout from the top of the
repository::

   make functional-eco-power-analysis

The target calls the script below with the ECO's ``final.v`` and
``final.spef`` and the activity of ``make functional-eco-power``
(``--activity build/functional_eco/power``). It writes the report to
``build/functional_eco/flow/reports/power_analysis.txt`` and keeps its work
folder in ``build/functional_eco/power_analysis``. ``make power-analysis``
runs the script on the flow's own layout without ``--activity``, so it runs
the testbench itself, and writes ``build/flow/reports/power_analysis.txt``::

   scripts/power/analysis.sh [--netlist FILE] [--spef FILE] [--work DIR] [--report FILE]
                             [--activity DIR] [--label TEXT]

.. list-table:: Options
   :header-rows: 1
   :widths: 22 78

   * - Option
     - Meaning
   * - ``--netlist``, ``--spef``
     - Routed netlist and its extracted parasitics, by default
       ``build/flow/final.v`` and ``build/flow/final.spef``
   * - ``--work``
     - Folder for the inputs, the activity and the timer's reports, by
       default ``build/power_analysis``
   * - ``--report``
     - The report, by default ``power_analysis.txt`` in the work folder
   * - ``--activity``
     - Folder of an earlier ``make power`` run (``build/power``) whose
       activity is taken instead of running the testbench again. The script
       fails unless that run measured a netlist identical to ``--netlist``.
   * - ``--label``
     - First line of the report, which should name the run

The script goes through the following steps and stops at the first failure.

#. The testbench runs the ``workload``, ``partial`` and ``idle`` tests on the
   netlist and records the activity of their windows, exactly as the ratio
   check does (``scripts/power/measure.sh --activity-only``). The netlist and
   the SPEF are copied into the work folder first. With ``--activity`` the
   activity of that run is copied instead.
#. ``scripts/power/open_gates.py`` writes a copy of the partial-load and the
   idle activity in which every clock gate is open. Each pin behind a gate,
   through the buffers, inverters and further gates below it, takes the
   toggles of its clock port, and each gate enable is held at 1. The script
   fails unless it finds every such pin in the activity.
#. OpenROAD runs ``scripts/power/analysis.tcl`` once with the typical
   libraries and the SPEF. It reads the five activity files in turn and for
   each writes the power report by group and the power of every cell with
   its class (clock network, sequential, combinational or SRAM).
#. A second OpenROAD session does the same with the slow (SS) libraries for
   the three loads. It reads no SPEF, and only its leakage is used.
#. ``scripts/power/analysis.py`` reads the netlist, the cell reports and the
   activity, and writes the report. It fails if the cells of a run do not
   add up to that run's group totals within 0.1%, if a cell has no power,
   if more than 0.5% of the pins have no activity, if the cell reports hold
   no SRAM power, or if a unit's registers, gates, SRAM pins or multiplier
   operand registers are not found.
#. ``scripts/power/ratios.py`` checks the two standard-cell ratios and the
   idle ratio with the SRAMs counted on the typical reports, and its table is
   added to the report. The script exits with the ratio check's status.

Each timer session uses four threads. On run r17 the analysis reused the
activity of ``make functional-eco-power`` and ran no testbench. By the times
of the files in its work folder it took 1,230 s (about 21 minutes) from the
copy of its inputs to the report. By their logs the typical session with its
five loads took 745 s and the slow one 412 s. The analysis of run r15 ran the
same way (``--activity build/power``) in 38 minutes (2,269 s), and its
``make power`` run took 12 minutes 17 s. On run r12, whose analysis ran the
testbench itself, the whole analysis took 59 minutes (3,545 s). The memory
was measured on neither run r15 nor run r17 (a timer session peaked at
2.2 GB on run r09).

.. list-table:: Files in the work folder
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LOAD.saif``, ``LOAD_open.saif``
     - Pin activity of each run, and of the partial load and idle with the
       gates open
   * - ``CORNER.LOAD.txt``, ``.json``, ``.macros``
     - Power by group and of each SRAM, in W
   * - ``CORNER.LOAD.cells``
     - Master, class and internal, switching and leakage power of every cell
   * - ``CORNER.LOAD.annotation``
     - Pins with and without activity
   * - ``CORNER.power.log``
     - The OpenROAD session of the corner
   * - ``ratios.txt``
     - The ratio check's table

How the power is divided
------------------------

Synthesis flattens the design, so only the registers, the clock gates and
the SRAMs keep the instance name of their unit (``u_cov_acc``,
``u_chol`` and so on). The logic cells that synthesis and timing repair name
by number (``_123456_``, ``remap1234``) are counted in the unit whose cells
they drive. A cell takes the unit that most of its loads belong to, working
back from the registers, gates and SRAM pins, and a cell that drives only
ports takes the unit of its drivers. The buffers that the flow adds are
rows of their own, as the table below lists. The report also lists which
unit each group of hold, repair and scan buffers drives.

.. list-table:: Rows without a unit
   :header-rows: 1
   :widths: 28 30 42

   * - Row
     - Cells
     - Added by
   * - clock tree
     - ``clkbuf_*``
     - clock tree synthesis, both clocks
   * - SRAM clock buffers
     - ``sram_clock_buffer_*``
     - the clock tree stage, one per SRAM clock gate, which it alone drives
   * - hold buffers
     - ``hold*``
     - hold repair
   * - repair and port buffers
     - ``rebuffer*``, ``load_slew*``, ``input*``, ``output*``
     - design and timing repair, port buffering
   * - scan buffers
     - ``scan_hop_*``, ``scan_enable_buffer``
     - scan stitching
   * - top level
     - ``eco_cell_*``, ``eco_net_*_inverter``, ``scan_enable_hold*``
     - the ECO of release 1.2, its logic and the hold buffers on the scan
       enables

The ECO names its logic neither by unit nor by number, so the analysis
counts those cells and the ECO's 30 hold buffers on the scan enables in the
row ``top level``, together with the one cell of run r15 that belongs to no
unit. The ECO's 22 flops keep the instance names of their units and are
counted there. Its hold and repair buffers are named like those of the flow
and fall into the rows of hold buffers and of repair and port buffers.

The groups are those of OpenROAD's power report. A cell is in the clock
network when every output it drives is a clock net, which takes in the clock
tree, the SRAM clock buffers and the 496 clock gates (the 12 SRAM clock gates
included). The internal power of a register's clock pin is counted with the
register, in the sequential group.

Results
-------

The activity windows are 30,154 core cycles at full load, 31,014 at partial
load and 12,000 at idle, as in the ratio check. They are the windows of run
r15 to the cycle, and the SRAM pins toggle exactly as in run r15. The
figures of this table are those of the power check's reports
(``build/functional_eco/power``, ``LOAD.json``), and the typical session of
the analysis gives the same reports to the last digit.

.. list-table:: Standard-cell power by group, run r17, typical corner (mW)
   :header-rows: 1
   :widths: 16 18 14 14 14 14

   * - Load
     - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - full
     - clock network
     - 1.563
     - 2.978
     - 0.015
     - 4.557
   * -
     - sequential
     - 6.788
     - 0.886
     - 0.137
     - 7.812
   * -
     - combinational
     - 2.889
     - 4.314
     - 0.275
     - 7.478
   * -
     - all cells
     - 11.240
     - 8.178
     - 0.428
     - 19.846
   * - partial
     - clock network
     - 0.481
     - 0.781
     - 0.015
     - 1.277
   * -
     - sequential
     - 1.243
     - 0.138
     - 0.139
     - 1.521
   * -
     - combinational
     - 0.428
     - 0.638
     - 0.283
     - 1.349
   * -
     - all cells
     - 2.152
     - 1.557
     - 0.438
     - 4.147 (20.9%)
   * - idle
     - clock network
     - 0.291
     - 0.394
     - 0.015
     - 0.701
   * -
     - sequential
     - 0.216
     - 0.000
     - 0.137
     - 0.353
   * -
     - combinational
     - 0.000
     - 0.000
     - 0.423
     - 0.423
   * -
     - all cells
     - 0.507
     - 0.394
     - 0.575
     - 1.477 (7.4%)

At idle no data net toggles. The 1.477 mW are the clock network up to the
closed gates, the clock pins of the registers that no gate stops (the
synchronizers and part of the register port) and leakage, which is more than a
third of the total. Leakage depends on the logic state, and with the registers
at 0, where the testbench starts them, the combinational cells leak 0.423 mW
against 0.275 mW at full load.

.. list-table:: Standard-cell power and the ratios, runs r17 and r15, typical corner (mW)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Load
     - r15
     - r17
     - Change
     - r15 share
     - r17 share
     - Limit
   * - full
     - 19.594
     - 19.846
     - +0.252
     - 100.0%
     - 100.0%
     -
   * - partial
     - 4.068
     - 4.147
     - +0.079
     - 20.8%
     - 20.9%
     - 25%
   * - idle
     - 1.419
     - 1.477
     - +0.057
     - 7.2%
     - 7.4%
     - 15%

The changes are taken from the reports before rounding. The ECO adds
0.252 mW at full load, 1.3% of run r15, and 0.057 mW at idle.
The combinational group takes 0.220 mW of the increase at full load and
0.057 mW at idle, where no data net toggles and the increase is leakage
alone. Standard-cell leakage rises from 0.382 to 0.428 mW at full load and
from 0.518 to 0.575 mW at idle. The clock network and the sequential group
change by less than 0.03 mW at every load. Both ratios rise by at most
0.2 points and stay well inside their limits.

Power by unit
~~~~~~~~~~~~~

.. list-table:: Standard-cell power by unit, run r17, typical corner (mW)
   :header-rows: 1
   :widths: 26 12 12 12 12 13 13

   * - Unit or row
     - Cells
     - Full
     - Partial
     - Idle
     - Idle / full
     - Share of full
   * - clock tree
     - 1,772
     - 3.969
     - 1.119
     - 0.618
     - 15.6%
     - 20.0%
   * - ``u_mac_array``
     - 9,466
     - 2.957
     - 0.448
     - 0.031
     - 1.1%
     - 14.9%
   * - ``u_whiten``
     - 8,940
     - 2.399
     - 0.389
     - 0.048
     - 2.0%
     - 12.1%
   * - ``u_sdft``
     - 12,961
     - 2.049
     - 0.435
     - 0.113
     - 5.5%
     - 10.3%
   * - ``u_cov_acc``
     - 19,592
     - 1.936
     - 0.349
     - 0.074
     - 3.8%
     - 9.8%
   * - repair and port buffers
     - 8,234
     - 1.504
     - 0.281
     - 0.084
     - 5.6%
     - 7.6%
   * - ``u_chol``
     - 21,334
     - 1.428
     - 0.267
     - 0.119
     - 8.4%
     - 7.2%
   * - ``u_cs_xform``
     - 17,186
     - 1.417
     - 0.249
     - 0.079
     - 5.6%
     - 7.1%
   * - ``u_glrt``
     - 2,584
     - 0.569
     - 0.101
     - 0.015
     - 2.6%
     - 2.9%
   * - ``u_smp_port``
     - 1,185
     - 0.498
     - 0.104
     - 0.014
     - 2.7%
     - 2.5%
   * - hold buffers
     - 28,244
     - 0.248
     - 0.048
     - 0.014
     - 5.7%
     - 1.2%
   * - ``u_grid_buf``
     - 2,420
     - 0.192
     - 0.057
     - 0.031
     - 16.1%
     - 1.0%
   * - ``u_rb_seq``
     - 3,945
     - 0.192
     - 0.034
     - 0.013
     - 6.8%
     - 1.0%
   * - ``u_grid_wr``
     - 6,715
     - 0.132
     - 0.044
     - 0.026
     - 19.5%
     - 0.7%
   * - ``u_beam_sel``
     - 1,010
     - 0.106
     - 0.023
     - 0.004
     - 3.7%
     - 0.5%
   * - ``u_cfg_regs``
     - 904
     - 0.046
     - 0.043
     - 0.042
     - 93.3%
     - 0.2%
   * - SRAM clock buffers
     - 12
     - 0.042
     - 0.042
     - 0.042
     - 100.0%
     - 0.2%
   * - top level
     - 1,029
     - 0.038
     - 0.010
     - 0.007
     - 19.3%
     - 0.2%
   * - ``u_res_port``
     - 2,296
     - 0.030
     - 0.020
     - 0.019
     - 62.2%
     - 0.2%
   * - ``u_alloc_tab``
     - 191
     - 0.008
     - 0.005
     - 0.005
     - 65.4%
     - 0.0%
   * - scan buffers
     - 138
     - 0.007
     - 0.001
     - 0.000
     - 2.5%
     - 0.0%
   * - synchronizers and resets
     - 285
     - 0.079
     - 0.079
     - 0.079
     - 100.0%
     - 0.4%
   * - all
     - 150,443
     - 19.846
     - 4.147
     - 1.477
     - 7.4%
     - 100.0%

The report lists the synchronizers and resets (``g_event``, ``u_*_sync``,
``u_*_rst``) one by one, and the table gives their sum. The datapath units
draw 1% to 8% of their full-load power at idle, which is their leakage and
the clock pins of their gates and of the enable registers ahead of them. The
grid writer and the grid buffer keep 16% to 20%, because they draw little
at full load. The clock tree is the largest single row at every load. Its
idle power is that of the trunk, which runs to every unit gate and every
ungated register in every cycle, and it takes 0.618 mW of the 1.477 mW at
idle. The rows that keep their power at idle are the ones without a gate:
the synchronizers, the register port on ``cfg_clk`` and the SRAM clock
buffers. The SRAM clock buffers sit ahead of the SRAM clock gates, so they
see every edge, but each drives only the clock pin of its gate and they draw
0.042 mW in all (0.191 mW in run r12, when they drove the macro pins). The
per-unit split by group and by internal, switching and leakage power at each
load is in the report.

The table below sets the rows that the ECO changed against run r15. The
row ``other rows`` is the total less the rows above it, so it carries their
rounding.

.. list-table:: Standard-cell power of the rows that the ECO changed, runs r15 and r17, typical corner (mW)
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 10

   * - Row
     - Full, r15
     - Full, r17
     - Change
     - Partial, r15
     - Partial, r17
     - Idle, r15
     - Idle, r17
   * - ``u_cov_acc``
     - 1.905
     - 1.936
     - +0.031
     - 0.344
     - 0.349
     - 0.074
     - 0.074
   * - ``u_mac_array``
     - 2.980
     - 2.957
     - -0.023
     - 0.451
     - 0.448
     - 0.031
     - 0.031
   * - ``u_glrt``
     - 0.570
     - 0.569
     - -0.001
     - 0.101
     - 0.101
     - 0.015
     - 0.015
   * - top level (the ECO's logic)
     - 0.000
     - 0.038
     - +0.038
     - 0.000
     - 0.010
     - 0.000
     - 0.007
   * - repair and port buffers
     - 1.314
     - 1.504
     - +0.190
     - 0.219
     - 0.281
     - 0.036
     - 0.084
   * - hold buffers
     - 0.217
     - 0.248
     - +0.031
     - 0.042
     - 0.048
     - 0.012
     - 0.014
   * - clock tree
     - 3.944
     - 3.969
     - +0.025
     - 1.114
     - 1.119
     - 0.618
     - 0.618
   * - other rows
     - 8.664
     - 8.625
     - -0.039
     - 1.797
     - 1.791
     - 0.634
     - 0.634
   * - all
     - 19.594
     - 19.846
     - +0.252
     - 4.068
     - 4.147
     - 1.420
     - 1.477

The repair buffers take 0.190 mW of the 0.252 mW that the ECO adds at full
load, and 0.048 mW of the 0.057 mW at idle. Of the ECO's 1,600 repair
buffers, 1,503 are SLVT cells and 1,198 are ``BUFx3`` or larger, and they
leak 0.047 mW at idle (summed from the cell reports of the analysis). The
row's idle power is therefore 5.6% of its full-load power, against 2.8% in
run r15. ``u_cov_acc`` gains its 19 new flops and 29 cells in all, and
draws 0.031 mW more at full load. ``u_mac_array`` gains 3 flops but has
338 cells fewer, because the ECO swept the 360 cells of its store's old
read multiplexer, and it draws 0.023 mW less. ``u_glrt`` has 19 cells
fewer and is unchanged in power. The ECO's logic, which the analysis counts
in ``top level`` rather than in these three units, draws 0.038 mW at full
load and 0.007 mW at idle. The hold buffers grow by 0.031 mW with the 3,990
new ones. The clock tree draws 0.025 mW more at full load and nothing more
at idle. The other rows lose 0.039 mW at full load, most of it in
``u_whiten`` (0.033 mW, with 10 cells fewer), and are unchanged at idle.

SRAMs
~~~~~

The SRAM views are the kit's example memories (``fakeram_256x128`` for the
eight grid SRAMs, ``fakeregfile_128x64`` for the two allocation tables). They
exist at the typical corner only, and they have no lower energy for a clock
edge while the macro is disabled. Every SRAM figure here is therefore an
estimate from these views.

.. list-table:: SRAM power, run r17, typical views (mW)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - SRAMs
     - Full
     - Partial
     - Idle
     - Of which leakage
   * - 8 x ``fakeram_256x128`` (grid)
     - 1.676
     - 1.135
     - 1.031
     - 1.031
   * - 2 x ``fakeregfile_128x64`` (tables)
     - 0.320
     - 0.268
     - 0.258
     - 0.258
   * - all ten
     - 1.995
     - 1.403
     - 1.289
     - 1.289

The ECO changes no macro input, and every SRAM figure of run r17 equals that
of run r15. The SRAMs draw no switching power. Their internal power comes
almost entirely from the clock edges that reach a macro, and it is 0.706 mW at
full load, 0.114 mW at partial load and none at idle. Leakage is 1.289 mW at
every load, so at idle the SRAMs draw their leakage alone. In each grid pair
the second half draws more (0.103 against 0.059 mW of internal power at full
load), because its chip enable is high for 3.3% of the time against 1.9%.

Each SRAM clock pin sees edges only in the cycles in which its macro is
enabled, as the table below shows. Toggles are counted per core cycle for every
pin, ``wclk`` on ``cfg_clk`` (5 ns) included.

.. list-table:: SRAM pins, run r17
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - SRAMs
     - Pin
     - Full
     - Partial
     - Idle
   * - grid
     - ``clk`` toggles a cycle
     - 0.04 to 0.07
     - 0.01
     - 0.00
   * -
     - ``ce_in`` high
     - 1.9% to 3.3%
     - 0.4% to 0.5%
     - 0
   * - table
     - ``rclk`` toggles a cycle
     - 0.01
     - 0.00
     - 0.00
   * -
     - ``wclk`` toggles a cycle
     - 0.01
     - 0.00
     - 0.00
   * -
     - ``ren_in``, ``wen_in`` high
     - 0.4% to 3.1%
     - 0.1% to 0.6%
     - 0

In the idle window of run r17 none of the twelve SRAM clock pins toggles
(``clk`` of the eight grid SRAMs and ``rclk`` of the two tables on
``core_clk``, and ``wclk`` of the tables on ``cfg_clk``), and no chip, read or
write enable is high at any time. The window holds 24,000 toggles of
``core_clk`` and 4,268 of ``cfg_clk`` in 10,668 ns, as in run r15. The power
check tests the same window with ``scripts/power/sram_clocks.py``, which
fails if any of the twelve pins toggles. Its output on run r17 was not kept
with the power check's reports, so the lines below are those of run r15,
whose idle activity at these pins is the same::

   sram_clocks: core_clk 24000 toggles, cfg_clk 4268 toggles in 10,668 ns
   sram_clocks: PASS, none of the 12 SRAM clock pins toggles

The block's power with the SRAMs counted is the standard cells and the SRAMs
together. On this basis idle is 12.7% of full load in run r17 (12.5% in run
r15), against the limit of 15%, and partial load is 25.4% (25.3%), which has
no limit and is given for information. Both ratios rest on the typical-only
SRAM views, so they are estimates. The partial ratio lies above the
standard-cell 20.9%, because the SRAMs, mostly leakage, fall only from 1.995
to 1.403 mW.

.. list-table:: Power with the SRAMs counted, runs r17, r15 and r12, typical corner (mW)
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Run
     - Row
     - Full
     - Partial
     - Idle
   * - r17
     - standard cells
     - 19.846
     - 4.147
     - 1.477
   * -
     - SRAMs
     - 1.995
     - 1.403
     - 1.289
   * -
     - block
     - 21.842
     - 5.550
     - 2.766
   * -
     - block, share of full
     - 100.0%
     - 25.4%
     - 12.7%
   * - r15
     - standard cells
     - 19.594
     - 4.068
     - 1.419
   * -
     - SRAMs
     - 1.995
     - 1.403
     - 1.289
   * -
     - block
     - 21.590
     - 5.471
     - 2.708
   * -
     - block, share of full
     - 100.0%
     - 25.3%
     - 12.5%
   * - r12
     - standard cells
     - 20.169
     - 4.320
     - 1.627
   * -
     - SRAMs
     - 32.633
     - 32.625
     - 32.624
   * -
     - block
     - 52.802
     - 36.945
     - 34.251
   * -
     - block, share of full
     - 100.0%
     - 70.0%
     - 64.9%

Run r12 (release 1.0) is the comparison that motivated the SRAM clock gates
of release 1.1. Its SRAM clocks had no gate, and all twelve SRAM clock pins
saw every edge of their clock at every load, idle included (2.00 toggles a
core cycle at ``clk`` and ``rclk``, 0.36 at ``wclk``), while no enable was
high at idle. The views charge 1.345 pJ on each clock edge, so the ten
SRAMs drew 32.6 mW at every load, about 20 times the idle power of all
standard cells in that run, and the block's idle power with the SRAMs counted
was 64.9% of full load. In runs r15 and r17 the SRAMs draw 1.289 mW at idle.
A real memory's leakage and energy per access may differ from these views.

Leakage at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell leakage, runs r17 and r15 (mW)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Load
     - Typical, r17
     - Slow, r17
     - Slow / typical, r17
     - Typical, r15
     - Slow, r15
     - Slow / typical, r15
   * - full
     - 0.428
     - 3.185
     - 7.44
     - 0.382
     - 2.920
     - 7.65
   * - partial
     - 0.438
     - 3.249
     - 7.42
     - 0.391
     - 2.977
     - 7.62
   * - idle
     - 0.575
     - 4.253
     - 7.39
     - 0.518
     - 3.915
     - 7.55

The typical corner is 0.7 V and 25 C, the slow one 0.63 V and 100 C. The slow
corner is read with the SS libraries and the same activity. Its dynamic power
is not used, because that session reads no parasitics. The ECO raises the
slow-corner leakage at idle by 0.338 mW, or 9%. The slow-to-typical ratio
falls a little, because the leakage that the ECO adds is in the combinational
group, whose ratio is the lowest of the three (7.10 at idle, against 8.12 for
the sequential group and 8.96 for the clock network). The SRAM views exist at
the typical corner only, so the SRAM leakage (1.289 mW) is the same at both
corners and no slow-corner figure can be given for it.

Clock gating
~~~~~~~~~~~~

The table counts, for the registers and gates of each unit, the share of
their clock's edges that reach them (``cfg_clk`` for the register port,
``core_clk`` elsewhere). A register behind a closed gate counts no edge.

.. list-table:: Clock edges at register clock pins and gate outputs, run r17
   :header-rows: 1
   :widths: 18 11 10 8 10 10 10 11 12

   * - Unit
     - Registers
     - Ungated
     - Gates
     - Full
     - Partial
     - Idle
     - Gates, full
     - Gates, idle
   * - ``u_cov_acc``
     - 11,637
     - 8
     - 119
     - 5.86%
     - 0.98%
     - 0.07%
     - 1.71%
     - 0.00%
   * - ``u_cs_xform``
     - 4,500
     - 2
     - 13
     - 5.09%
     - 0.74%
     - 0.04%
     - 6.61%
     - 0.00%
   * - ``u_chol``
     - 2,744
     - 1
     - 98
     - 11.90%
     - 1.45%
     - 0.04%
     - 3.15%
     - 0.00%
   * - ``u_grid_wr``
     - 2,535
     - 6
     - 174
     - 1.50%
     - 0.47%
     - 0.24%
     - 0.18%
     - 0.00%
   * - ``u_sdft``
     - 2,088
     - 16
     - 10
     - 17.63%
     - 3.88%
     - 0.77%
     - 16.05%
     - 0.00%
   * - ``u_whiten``
     - 1,776
     - 1
     - 16
     - 28.81%
     - 4.86%
     - 0.06%
     - 14.85%
     - 0.00%
   * - ``u_res_port``
     - 1,218
     - 1
     - 20
     - 0.35%
     - 0.12%
     - 0.08%
     - 0.36%
     - 0.00%
   * - ``u_grid_buf``
     - 1,077
     - 13
     - 17
     - 3.83%
     - 1.63%
     - 1.21%
     - 3.12%
     - 0.00%
   * - ``u_smp_port``
     - 813
     - 6
     - 2
     - 20.65%
     - 4.42%
     - 0.74%
     - 20.06%
     - 0.00%
   * - ``u_mac_array``
     - 769
     - 1
     - 11
     - 76.31%
     - 10.91%
     - 0.13%
     - 82.71%
     - 0.00%
   * - ``u_glrt``
     - 395
     - 6
     - 1
     - 99.90%
     - 17.10%
     - 1.52%
     - 99.90%
     - 0.00%
   * - ``u_rb_seq``
     - 334
     - 4
     - 5
     - 34.97%
     - 5.23%
     - 1.20%
     - 20.11%
     - 0.00%
   * - ``u_cfg_regs``
     - 284
     - 159
     - 4
     - 56.91%
     - 56.20%
     - 55.99%
     - 3.21%
     - 0.00%
   * - ``u_beam_sel``
     - 151
     - 1
     - 1
     - 20.59%
     - 4.32%
     - 0.66%
     - 20.06%
     - 0.00%
   * - ``u_alloc_tab``
     - 65
     - 2
     - 5
     - 3.96%
     - 3.20%
     - 3.08%
     - 0.87%
     - 0.00%
   * - synchronizers and resets
     - 128
     - 128
     - 0
     - 100%
     - 100%
     - 100%
     - -
     - -

The gates of ``u_grid_buf`` and ``u_alloc_tab`` include the SRAM clock gates,
eight and four of them. At idle no clock gate opens at all, the SRAM clock
gates included, and the registers that still see edges are the ungated ones
(``Ungated`` above): synchronizers, reset and enable flops of the gates
themselves, and the ``cfg_clk`` registers of the register port. Their
outputs do not toggle, so the idle power of the datapath is its clock gates,
their clock pins and leakage.

The ECO adds no clock gate, and only the rows of ``u_cov_acc`` and
``u_mac_array`` differ from run r15 (11,618 registers at 5.70%, 0.95% and
0.07%, and 766 registers at 76.22%, 10.89% and 0.13%). Their 22 new flops
sit behind the units' gates and hold their value through a load enable.
Counted from the activity, they see 99.9% of the clock edges at full load,
15.8% at partial load and none at idle, while their outputs toggle in fewer
than 0.5% of the cycles. Summed from the cell reports of the analysis, they
draw 0.031 mW at full load, and the 19 in ``u_cov_acc`` draw 0.026 mW of
that unit's 0.031 mW growth.

To find what the gating saves, the partial-load and idle runs are measured a
second time with every gate open (step 2 of the analysis). The data activity
stays that of the run, and no recirculating multiplexer is added in front of
the registers, so the difference is the clock-pin power alone and a lower
bound of what an ungated design would draw.

.. list-table:: Standard-cell power with the gates as built and all open, run r17 (mW)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Load
     - Group
     - As built
     - Gates open
     - Saved
   * - partial
     - clock network
     - 1.277
     - 26.436
     - 25.159
   * -
     - sequential
     - 1.521
     - 40.494
     - 38.973
   * -
     - combinational
     - 1.349
     - 1.349
     - 0.000
   * -
     - all cells
     - 4.147
     - 68.279
     - 64.132
   * -
     - share of full load
     - 20.9%
     - 344.0%
     -
   * - idle
     - clock network
     - 0.701
     - 26.436
     - 25.735
   * -
     - sequential
     - 0.353
     - 39.888
     - 39.535
   * -
     - combinational
     - 0.423
     - 0.423
     - 0.000
   * -
     - all cells
     - 1.477
     - 66.747
     - 65.271
   * -
     - share of full load
     - 7.4%
     - 336.3%
     -

With every gate open the standard cells would draw 66.7 mW at idle and
68.3 mW at partial load, more than three times the full-load power as built.
Nearly all of it is the clock pins of the 30,159 registers behind the gates
(the sequential group) and the gated clock nets and their buffers (the clock
network). The gates bring idle down from 336% to 7.4% of full load. The
largest savings are in the gated part of the clock tree (20.9 mW at idle),
``u_cov_acc`` (15.1 mW) and ``u_cs_xform`` (6.0 mW), the units with the most
registers. The per-unit figures are in the report. The SRAMs are left out of
this comparison.

In run r15 the gates-open runs drew 67.726 mW at partial load and
66.202 mW at idle, with the clock network at 25.980 mW. The clock network
with every gate open draws 0.456 mW more in run r17, although the ECO adds
no clock buffer. Summed over the net totals of the two ``final.spef``
files, the 1,772 clock tree nets (``clknet_*``) carry 12.513 pF in run r17
against 11.807 pF in run r15, 6.0% more, and 1,108 of them gained more
than 0.1%. As built, the gated nets are clocked rarely, so the same change
adds only 0.027 mW to the clock network at full load and less than
0.001 mW at idle. The sequential group with the gates open grows by
0.024 mW at partial load and 0.033 mW at idle, about what the 22 new flops
draw when they are clocked in every cycle.

Operand isolation
~~~~~~~~~~~~~~~~~

The four lanes of ``u_mac_array`` and the three lanes of ``u_chol``
register their multiplier operands on a gated clock that opens only when the
lane issues. The table gives the clock edges and output toggles of the
operand registers and the input toggles of the product registers behind the
multipliers, each per register and core cycle.

.. list-table:: Multiplier lanes, run r17 (per register and cycle)
   :header-rows: 1
   :widths: 16 28 12 14 14 14

   * - Unit
     - Pins
     - Registers
     - Full
     - Partial
     - Idle
   * - ``u_mac_array``
     - operands clocked
     - 148
     - 0.9985
     - 0.1383
     - 0.0000
   * -
     - operand outputs
     - 148
     - 0.3964
     - 0.0540
     - 0.0000
   * -
     - product inputs
     - 216
     - 0.3391
     - 0.0470
     - 0.0000
   * - ``u_chol``
     - operands clocked
     - 120
     - 0.1287
     - 0.0181
     - 0.0000
   * -
     - operand outputs
     - 120
     - 0.0511
     - 0.0071
     - 0.0000
   * -
     - product inputs
     - 246
     - 0.0547
     - 0.0077
     - 0.0000

At full load the array lanes issue in almost every cycle, so the isolation
saves nothing there. At partial load the operands load in 14% of the cycles
and the product inputs toggle in proportion. At idle neither the operands nor
the product inputs toggle once, so the multipliers draw only their leakage.
The power that the isolation saves at partial load is not measured, because
that would need the netlist without the operand gates.

The lanes issue exactly as in run r15. In ``u_mac_array`` the operands now
carry the samples shifted by the sample exponent and toggle slightly less
(0.3964 against 0.4050 at full load, 0.0540 against 0.0550 at partial
load). The product inputs change by less than 0.5% (0.3391 against 0.3403
at full load, 0.0470 against 0.0468 at partial load). The figures of
``u_chol`` are those of run r15.

Not measured
------------

- The SRAM power rests on the kit's typical-only example views, which have no
  disabled state. It is an estimate, and so are the block's power with the
  SRAMs counted and its two ratios. It says nothing of a real memory's leakage
  or energy per access.
- Slow-corner dynamic power is not computed, and the SRAMs have no slow-corner
  leakage.
- The cells have no delay in the simulation, so glitches are not counted.
- The saving of the operand isolation is shown as toggles, not as power.
- The gates-open runs leave out the multiplexers that an ungated design would
  need, so they understate what the gating saves.
- Scan shift is not measured.
- The analysis counts the ECO's logic in the row ``top level`` and not in
  ``u_cov_acc``, ``u_mac_array`` and ``u_glrt``, so those three rows hold
  the units' old logic and their new flops only.
- The report of run r15's analysis was not kept, so the r15 figures here are
  those given for that run and cannot be split further, for example the
  repair buffers by the unit they drive. The output of
  ``scripts/power/sram_clocks.py`` on run r17 was not kept either.

Checks seen to fail
-------------------

Each new script was given a bad input once and failed as follows. The two
checks of ``make power`` that concern the SRAMs were run on the activity of
run r12, whose SRAM clocks had no gate.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Script
     - Bad input
     - Result
   * - ``analysis.sh``
     - ``--activity`` naming the activity of run r09 with the netlist of
       run r12
     - The netlists differ, and the script fails before any run.
   * - ``open_gates.py``
     - The simulator's net activity in place of the pin activity
     - 929 of the 34,694 pins behind the gates have activity, and the
       script fails.
   * - ``analysis.py``
     - The cell report of the partial load given as that of idle
     - The clock-network cells add up to 1.4594e-03 W against 8.6360e-04 W
       in the idle report of run r12, and the script fails.
   * - ``ratios.py``
     - The power reports of run r12
     - ``FAIL idle with SRAMs is 64.9% of full load with SRAMs, allowed
       15%``, while both standard-cell ratios pass.
   * - ``sram_clocks.py``
     - The netlist and idle activity of run r12
     - ``FAIL, 12 of the 12 SRAM clock pins toggle or have no activity``
       (each grid ``clk`` toggles 24,000 times in the window).
