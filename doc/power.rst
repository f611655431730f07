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

The figures below are those of release 2.0, run r19, measured on the
routed netlist ``final.v`` and the parasitics ``final.spef`` of the flow's
final stage (``build/flow``). The figures are at the typical corner (0.7 V,
25 C) unless a table names the slow one. Release 2.0 has the function of
release 1.2, sample exponent included, built again from the RTL with the
flow of release 1.1. It adds 71 spare-cell islands of 22 cells each (1,562
cells, 284 of them flops) and a repair round on sign-off's parasitics
(Specification of pucch_det, section Spare cells). Release 1.2 (run r17)
laid the sample exponent as a functional ECO onto the routed database of
release 1.1. Where the document compares releases, run r17's figures are
given beside those of run r19.

Spare gates have their inputs tied and their outputs open, so they only
leak. Spare flops have D tied low and are in the scan chains. Flop 0 of
every island runs on the ungated ``core_clk`` (71 flops) and flop 1 of the
15 north-centre islands on the ungated ``cfg_clk`` (15 flops). The other 198
sit behind unit clock gates that open in reset. The 86 ungated flops and the
clock tree that reaches them run at idle, which is the main reason why idle
power is higher than in release 1.2 (see Spare cells below).

The power check (``make power``) checks the specification's limits
(Specification of pucch_det, section Power). Standard-cell power must be at
most 15% of full load at idle and at most 25% at partial load. The block's
power with the SRAMs counted must be at idle at most 15% of the same at full
load, and no SRAM clock pin may see an edge in the idle window. The analysis
repeats the ratio check on its own reports.

Running the analysis
--------------------

The power check runs the testbench on the final netlist and writes its
activity and reports to ``build/power``. You then run the analysis on the same
layout with that activity, from the top of the repository::

   make power
   scripts/power/analysis.sh --netlist build/flow/final.v --spef build/flow/final.spef \
     --work build/power_analysis --report build/flow/reports/power_analysis.txt \
     --activity build/power

``make power-analysis`` runs the same, and runs ``make power`` first where
its activity is missing. Without ``--activity`` the script runs the testbench
itself on the ``eco_`` cases of the current function, or on the cases that
``--case-prefix`` names. The functional ECO
tools keep ``make functional-eco-power`` and ``make
functional-eco-power-analysis`` for the layout of a future all-layer ECO. They
need the ECO's settings on make's command line (Physical design of pucch_det,
section Functional ECO tools).

::

   scripts/power/analysis.sh [--netlist FILE] [--spef FILE] [--work DIR] [--report FILE]
                             [--activity DIR] [--label TEXT] [--case-prefix PREFIX]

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
   * - ``--case-prefix``
     - Prefix of the case folders that the testbench runs without
       ``--activity``, by default ``eco_``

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

Each timer session asks for four threads. On run r19 the analysis reused the
activity of ``make power`` (``--activity build/power``) and ran no
testbench. It was held to three cores, because a sign-off run was using six
at the same time. By its progress lines it took 1,583 s (about 26 minutes)
from the copy of its inputs to the report. The typical session with its five
loads took 979 s and the slow one 546 s. On run r17 the same steps took
1,230 s. On run r12, whose analysis ran the
testbench itself, the whole analysis took 59 minutes (3,545 s). Memory was
not measured on run r19 or run r17 (a timer session peaked at 2.2 GB on run
r09). Of the 589,987 pins in the activity, 1,149 (0.19%) have none.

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
     - ``spare_*``, ``round1_skew_*``, ``scan_enable_hold*``,
       ``scan_enable_input*``, ``max_cap*``
     - the spares stage, the repair round on sign-off's parasitics (clock
       delay buffers and hold buffers on the scan enables), the ECO stage's
       buffer on ``scan_en``, design repair

The analysis counts every cell that has neither a unit prefix nor a name of
the table's other rows in ``top level``. In run r19 that row holds 1,637
cells: the 1,562 spare cells, the repair round's 41 clock delay buffers and
25 hold buffers on the scan enables, 8 buffers of design repair and the
buffer on ``scan_en``. The tables of this document split the row into
``spare cells`` and ``top level`` (the other 75), summed over the instances
named ``spare_*`` in the cell reports of the analysis
(``typical.LOAD.cells``). In run r17 the row held the ECO's logic and its
hold buffers on the scan enables instead. Release 2.0 synthesizes the sample
exponent with the rest of the RTL, so that logic now falls into
``u_cov_acc``, ``u_mac_array`` and ``u_glrt``.

The groups are those of OpenROAD's power report. A cell is in the clock
network when every output it drives is a clock net, which takes in the clock
tree, the SRAM clock buffers, the 41 clock delay buffers and the 496 clock
gates (the 12 SRAM clock gates included). The internal power of a register's
clock pin is counted with the register, in the sequential group, and the
spare flops are counted there too.

Results
-------

The activity windows are 30,154 core cycles at full load, 31,014 at partial
load and 12,000 at idle, as in the ratio check. They are the windows of run
r17 to the cycle, and the SRAM pins toggle exactly as in run r17. The
figures of this table are those of the power check's reports
(``build/power``, ``LOAD.json``), and the typical session of the analysis
gives the same reports to the last digit.

.. list-table:: Standard-cell power by group, run r19, typical corner (mW)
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
     - 1.877
     - 3.288
     - 0.017
     - 5.181
   * -
     - sequential
     - 7.082
     - 0.909
     - 0.138
     - 8.128
   * -
     - combinational
     - 2.859
     - 4.235
     - 0.251
     - 7.344
   * -
     - all cells
     - 11.817
     - 8.431
     - 0.405
     - 20.654
   * - partial
     - clock network
     - 0.606
     - 0.989
     - 0.017
     - 1.612
   * -
     - sequential
     - 1.378
     - 0.141
     - 0.139
     - 1.658
   * -
     - combinational
     - 0.427
     - 0.630
     - 0.257
     - 1.313
   * -
     - all cells
     - 2.411
     - 1.759
     - 0.413
     - 4.583 (22.2%)
   * - idle
     - clock network
     - 0.387
     - 0.586
     - 0.017
     - 0.989
   * -
     - sequential
     - 0.323
     - 0.000
     - 0.137
     - 0.460
   * -
     - combinational
     - 0.000
     - 0.000
     - 0.401
     - 0.401
   * -
     - all cells
     - 0.710
     - 0.586
     - 0.555
     - 1.850 (9.0%)

At idle no data net toggles. The 1.850 mW are the clock network up to the
closed gates, the clock pins of the registers that no gate stops (the
synchronizers, part of the register port and the 86 ungated spare flops) and
leakage, which is 30% of the total. Leakage depends on the logic state, and
with the registers at 0, where the testbench starts them, the combinational
cells leak 0.401 mW against 0.251 mW at full load.

.. list-table:: Standard-cell power and the ratios, runs r17 and r19, typical corner (mW)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Load
     - r17
     - r19
     - Change
     - r17 share
     - r19 share
     - Limit
   * - full
     - 19.846
     - 20.654
     - +0.808
     - 100.0%
     - 100.0%
     -
   * - partial
     - 4.147
     - 4.583
     - +0.436
     - 20.9%
     - 22.2%
     - 25%
   * - idle
     - 1.477
     - 1.850
     - +0.373
     - 7.4%
     - 9.0%
     - 15%

Release 2.0 draws 0.808 mW more at full load, 4.1% of run r17, and
0.373 mW more at idle. By group, the clock network takes 0.624 mW of the
increase at full load and 0.288 mW at idle, and the sequential group
0.316 mW and 0.107 mW. The combinational group falls by 0.134 mW at full
load and 0.022 mW at idle. Standard-cell leakage falls from 0.428 to
0.405 mW at full load and from 0.575 to 0.555 mW at idle. Both ratios stay
inside their limits, but idle rises by 1.6 points and partial load by
1.3 points. The rows behind these changes are given in Power by unit, and
the part of the spare cells in Spare cells.

Power by unit
~~~~~~~~~~~~~

.. list-table:: Standard-cell power by unit, run r19, typical corner (mW)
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
     - 1,978
     - 4.572
     - 1.440
     - 0.894
     - 19.6%
     - 22.1%
   * - ``u_mac_array``
     - 10,234
     - 3.056
     - 0.462
     - 0.033
     - 1.1%
     - 14.8%
   * - ``u_whiten``
     - 8,852
     - 2.330
     - 0.380
     - 0.049
     - 2.1%
     - 11.3%
   * - ``u_sdft``
     - 13,418
     - 2.105
     - 0.453
     - 0.133
     - 6.3%
     - 10.2%
   * - ``u_cov_acc``
     - 19,627
     - 1.924
     - 0.348
     - 0.075
     - 3.9%
     - 9.3%
   * - ``u_chol``
     - 21,164
     - 1.428
     - 0.263
     - 0.114
     - 8.0%
     - 6.9%
   * - ``u_cs_xform``
     - 17,128
     - 1.418
     - 0.248
     - 0.078
     - 5.5%
     - 6.9%
   * - repair and port buffers
     - 6,235
     - 1.257
     - 0.218
     - 0.044
     - 3.5%
     - 6.1%
   * - ``u_glrt``
     - 2,671
     - 0.572
     - 0.101
     - 0.015
     - 2.6%
     - 2.8%
   * - ``u_smp_port``
     - 1,185
     - 0.506
     - 0.106
     - 0.014
     - 2.8%
     - 2.5%
   * - hold buffers
     - 30,209
     - 0.336
     - 0.065
     - 0.015
     - 4.5%
     - 1.6%
   * - spare cells
     - 1,562
     - 0.279
     - 0.134
     - 0.110
     - 39.4%
     - 1.3%
   * - ``u_rb_seq``
     - 3,946
     - 0.200
     - 0.035
     - 0.013
     - 6.7%
     - 1.0%
   * - ``u_grid_buf``
     - 2,422
     - 0.186
     - 0.056
     - 0.032
     - 17.0%
     - 0.9%
   * - ``u_grid_wr``
     - 6,742
     - 0.132
     - 0.044
     - 0.025
     - 19.2%
     - 0.6%
   * - ``u_beam_sel``
     - 1,024
     - 0.105
     - 0.022
     - 0.003
     - 3.3%
     - 0.5%
   * - synchronizers and resets
     - 286
     - 0.080
     - 0.080
     - 0.081
     - 100.2%
     - 0.4%
   * - SRAM clock buffers
     - 12
     - 0.054
     - 0.054
     - 0.054
     - 100.0%
     - 0.3%
   * - ``u_cfg_regs``
     - 902
     - 0.046
     - 0.043
     - 0.042
     - 93.0%
     - 0.2%
   * - ``u_res_port``
     - 2,289
     - 0.030
     - 0.021
     - 0.020
     - 64.4%
     - 0.1%
   * - top level
     - 75
     - 0.023
     - 0.004
     - 0.000
     - 0.6%
     - 0.1%
   * - ``u_alloc_tab``
     - 191
     - 0.008
     - 0.005
     - 0.005
     - 65.9%
     - 0.0%
   * - scan buffers
     - 134
     - 0.006
     - 0.001
     - 0.000
     - 3.5%
     - 0.0%
   * - all
     - 152,286
     - 20.653
     - 4.583
     - 1.850
     - 9.0%
     - 100.0%

The report lists the synchronizers and resets (``g_event``, ``u_*_sync``,
``u_*_rst``) one by one, and the table gives their sum. It counts the spare
cells in ``top level``, and the table splits them out as described above.
The rows add up to 20.653 mW at full load against the group total of
20.654 mW, because each cell's figure is rounded in the report. The datapath
units draw 1% to 8% of their full-load power at idle, which is their leakage
and the clock pins of their gates and of the enable registers ahead of them.
The grid writer and the grid buffer keep 17% to 19%, because they draw little
at full load. The clock tree is the largest single row at every load. Its
idle power is that of the trunk, which runs to every unit gate, every
ungated register and every ungated spare flop in every cycle, and it takes
0.894 mW of the 1.850 mW at idle. The rows that keep their power at idle are
the ones without a gate: the synchronizers, the register port on
``cfg_clk``, the SRAM clock buffers and the ungated spare flops. The SRAM
clock buffers sit ahead of the SRAM clock gates, so they see every edge, but
each drives only the clock pin of its gate and they draw 0.054 mW in all
(0.042 mW in run r17, 0.191 mW in run r12, when they drove the macro pins).
The per-unit split by group and by internal, switching and leakage power at
each load is in the report.

The table below sets the rows of run r19 against run r17. The row ``units
and the rest`` is the total less the rows above it, so it carries their
rounding. It holds the units, the synchronizers and the scan buffers.

.. list-table:: Standard-cell power by row, runs r17 and r19, typical corner (mW)
   :header-rows: 1
   :widths: 24 10 10 10 10 10 10 10

   * - Row
     - Full, r17
     - Full, r19
     - Change
     - Partial, r17
     - Partial, r19
     - Idle, r17
     - Idle, r19
   * - clock tree
     - 3.969
     - 4.572
     - +0.603
     - 1.119
     - 1.440
     - 0.618
     - 0.894
   * - spare cells
     - 0.000
     - 0.279
     - +0.279
     - 0.000
     - 0.134
     - 0.000
     - 0.110
   * - top level
     - 0.038
     - 0.023
     - -0.015
     - 0.010
     - 0.004
     - 0.007
     - 0.000
   * - repair and port buffers
     - 1.504
     - 1.257
     - -0.247
     - 0.281
     - 0.218
     - 0.084
     - 0.044
   * - hold buffers
     - 0.248
     - 0.336
     - +0.088
     - 0.048
     - 0.065
     - 0.014
     - 0.015
   * - SRAM clock buffers
     - 0.042
     - 0.054
     - +0.012
     - 0.042
     - 0.054
     - 0.042
     - 0.054
   * - units and the rest
     - 14.045
     - 14.133
     - +0.088
     - 2.647
     - 2.668
     - 0.712
     - 0.733
   * - all
     - 19.846
     - 20.654
     - +0.808
     - 4.147
     - 4.583
     - 1.477
     - 1.850

The clock tree grows most, by 0.603 mW at full load and 0.276 mW at idle.
It has 1,978 buffers against 1,772 in run r17, and summed over the net
totals of the two ``final.spef`` files its nets (``clknet_*``) carry
13.582 pF against 12.513 pF, 8.5% more. The spare cells add 0.279 mW at
full load, 0.169 mW of it in the 198 gated spare flops, which are clocked
whenever their unit gate is open. The repair and port buffers have 1,999
cells fewer than in run r17 and draw 0.247 mW less at full load and
0.040 mW less at idle. In run r17 the ECO's 1,600 repair buffers, mostly
SLVT, leaked 0.047 mW at idle, and release 2.0 has no functional ECO.
The hold buffers are 1,965 more and draw 0.088 mW more at full load. The
units and the rest change by less than 0.1 mW at full load and by 0.021 mW
at idle, where ``u_sdft`` gains 0.020 mW (0.113 mW in run r17).

Spare cells
~~~~~~~~~~~

The power of the 1,562 spare cells is summed from the cell reports of the
analysis over the instances named ``spare_*``. A spare flop counts as
ungated when no clock gate lies between its clock pin and the clock port.

.. list-table:: Power of the spare cells, run r19, typical corner (mW)
   :header-rows: 1
   :widths: 34 12 14 14 14

   * - Cells
     - Count
     - Full
     - Partial
     - Idle
   * - ungated flops on ``core_clk``
     - 71
     - 0.102
     - 0.102
     - 0.102
   * - ungated flops on ``cfg_clk``
     - 15
     - 0.004
     - 0.004
     - 0.004
   * - flops behind unit gates
     - 198
     - 0.169
     - 0.025
     - 0.001
   * - gates and ties
     - 1,278
     - 0.003
     - 0.003
     - 0.003
   * - all
     - 1,562
     - 0.279
     - 0.134
     - 0.110
   * - share of all standard cells
     -
     - 1.3%
     - 2.9%
     - 5.9%

The full-load rows add up to 0.278 mW, because each figure is rounded. No
spare flop output toggles at any load, so the flops draw only the internal
power of their clock pins and their leakage. The gates and ties draw leakage
alone, nearly half of it in the 142 SLVT inverters. At idle the 86 ungated
flops draw 0.106 mW, which is 5.7% of the idle standard-cell power and 0.51% of
full load. A flop on ``core_clk`` draws 1.44 uW and one on ``cfg_clk``
0.26 uW, because ``cfg_clk`` has 2,134 cycles in the idle window against
12,000 of ``core_clk``. The flops behind unit gates see no edge at idle. At
the slow corner the spare cells leak 0.027 mW at idle (0.004 mW at the
typical corner). With every gate open they would draw 0.381 mW.

The clock tree that runs at idle reaches, besides the unit gates and the
ungated registers of the units, the 86 ungated spare flops in 71 islands
spread over the whole core. The table compares it with run r17. It counts
the tree buffers and registers whose clock pin toggles in the idle activity
of each power check, and the capacitance is the sum of the SPEF net totals
of the buffers' output nets.

.. list-table:: Clock tree that runs at idle, runs r17 and r19
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r17
     - r19
   * - tree buffers on ``core_clk``
     - 67
     - 69
   * - their nets (pF)
     - 0.324
     - 0.618
   * - tree buffers on ``cfg_clk``
     - 28
     - 20
   * - their nets (pF)
     - 0.079
     - 0.130
   * - registers clocked at idle
     - 355
     - 441
   * - spare flops among them
     - 0
     - 86
   * - clock gates clocked at idle
     - 51
     - 51
   * - clock tree at idle (mW)
     - 0.618
     - 0.894

The ungated spare flops hang on 30 leaf nets, 22 of ``core_clk`` and 8 of
``cfg_clk``, and 63 tree buffers lie between them and the clock ports. Of
these, 11 (10 leaf buffers and 1 above them) drive nothing but ungated spare
flops. Their nets carry 0.112 pF, and they draw 0.108 mW at idle. The other
52 also feed ungated registers or unit gates and draw 0.597 mW at idle. The
26 tree buffers that run at idle and reach no spare flop draw 0.183 mW, and
the leakage of the buffers that stop at idle makes up the remaining
0.006 mW. The net capacitance of the tree that runs at idle nearly doubles,
while the number of its buffers and of its sinks other than the spare flops
stays about the same.

The table below divides the rise of idle power between the rows of the
table in Power by unit. The clock tree is split into the 11 buffers that
serve only ungated spare flops and the rest. The last column gives each
change as points of run r19's full load (20.654 mW).

.. list-table:: Rise of idle power from run r17 to run r19, typical corner (mW)
   :header-rows: 1
   :widths: 40 12 12 12 16

   * - Row
     - r17
     - r19
     - Change
     - Points
   * - spare cells
     - 0.000
     - 0.110
     - +0.110
     - +0.53
   * - clock tree, buffers that serve only spare flops
     - 0.000
     - 0.108
     - +0.108
     - +0.52
   * - clock tree, other buffers
     - 0.618
     - 0.786
     - +0.168
     - +0.81
   * - SRAM clock buffers
     - 0.042
     - 0.054
     - +0.012
     - +0.06
   * - repair and port buffers
     - 0.084
     - 0.044
     - -0.040
     - -0.19
   * - top level
     - 0.007
     - 0.000
     - -0.007
     - -0.03
   * - hold buffers, units and the rest
     - 0.726
     - 0.748
     - +0.022
     - +0.11
   * - all
     - 1.477
     - 1.850
     - +0.373
     - +1.81

Run r17's idle power is 7.44% of its own full load but would be 7.15% of
run r19's, so the larger full load lowers the ratio by 0.29 points, and the
rise of idle power raises it by 1.81 points to 8.96%.

When the islands were planned, the free-running spare flops were put at
about 1 uW each, about 0.1 mW in all, with idle near 7.9% of full load. The
flops draw 0.106 mW, as estimated. The estimate left out the clock tree that
drives them. The 11 buffers that serve only spare flops draw 0.108 mW, as
much again as the flops, so the spare flops and their own buffers account
for 1.05 points of the rise. The rest of the tree draws 0.168 mW more than
in run r17, another 0.81 points. Apart from the spare flops it feeds the
same 355 registers and 51 gates as in run r17, yet its ``core_clk`` nets
carry about 0.2 pF more, so this part most likely comes from the branches
that now run out to the islands. The tree was built anew on a new placement,
though, and these reports cannot tell the islands' share of it from other
differences between the two trees. This 0.168 mW is therefore attributed to
the islands by inference and not measured. The other rows together lower
the ratio by 0.05 points. The repair buffers save 0.040 mW (see Power by
unit), while the SRAM clock buffers gain 0.012 mW and ``u_sdft`` 0.020 mW.
These two gains were not examined further and remain unexplained.

SRAMs
~~~~~

The SRAM views are the kit's example memories (``fakeram_256x128`` for the
eight grid SRAMs, ``fakeregfile_128x64`` for the two allocation tables). They
exist at the typical corner only, and they have no lower energy for a clock
edge while the macro is disabled. Every SRAM figure here is therefore an
estimate from these views.

.. list-table:: SRAM power, run r19, typical views (mW)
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

The macro pins see the same activity as in run r17, and every SRAM figure of
run r19 equals that of run r17. The SRAMs draw no switching power. Their
internal power comes almost entirely from the clock edges that reach a macro,
and it is 0.706 mW at full load, 0.114 mW at partial load and none at idle.
Leakage is 1.289 mW at every load, so at idle the SRAMs draw their leakage
alone. In each grid pair the second half draws more (0.103 against 0.059 mW
of internal power at full load), because its chip enable is high for 3.3% of
the time against 1.9%.

Each SRAM clock pin sees edges only in the cycles in which its macro is
enabled, as the table below shows. Toggles are counted per core cycle for every
pin, ``wclk`` on ``cfg_clk`` (5 ns) included.

.. list-table:: SRAM pins, run r19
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

In the idle window of run r19 none of the twelve SRAM clock pins toggles
(``clk`` of the eight grid SRAMs and ``rclk`` of the two tables on
``core_clk``, and ``wclk`` of the tables on ``cfg_clk``), and no chip, read or
write enable is high at any time. The window holds 24,000 toggles of
``core_clk`` and 4,268 of ``cfg_clk`` in 10,668 ns, as in run r17. The power
check tests the same window with ``scripts/power/sram_clocks.py``, which
fails if any of the twelve pins toggles. Run again on the power check's idle
activity of run r19, it ends::

   sram_clocks: core_clk 24000 toggles, cfg_clk 4268 toggles in 10,668 ns
   sram_clocks: PASS, none of the 12 SRAM clock pins toggles

The block's power with the SRAMs counted is the standard cells and the SRAMs
together. On this basis idle is 13.9% of full load in run r19 (12.7% in run
r17), against the limit of 15%, and partial load is 26.4% (25.4%), which has
no limit and is given for information. Both ratios rest on the typical-only
SRAM views, so they are estimates. The partial ratio lies above the
standard-cell 22.2%, because the SRAMs, mostly leakage, fall only from 1.995
to 1.403 mW. The idle ratio rises by 1.2 points, because the SRAMs are the
same and only the standard cells change. It keeps 1.1 points to its limit.

.. list-table:: Power with the SRAMs counted, runs r19, r17 and r12, typical corner (mW)
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Run
     - Row
     - Full
     - Partial
     - Idle
   * - r19
     - standard cells
     - 20.654
     - 4.583
     - 1.850
   * -
     - SRAMs
     - 1.995
     - 1.403
     - 1.289
   * -
     - block
     - 22.649
     - 5.986
     - 3.139
   * -
     - block, share of full
     - 100.0%
     - 26.4%
     - 13.9%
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
was 64.9% of full load. Since release 1.1 the SRAMs draw 1.289 mW at idle.
A real memory's leakage and energy per access may differ from these views.

Leakage at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell leakage, runs r19 and r17 (mW)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Load
     - Typical, r19
     - Slow, r19
     - Slow / typical, r19
     - Typical, r17
     - Slow, r17
     - Slow / typical, r17
   * - full
     - 0.405
     - 3.061
     - 7.55
     - 0.428
     - 3.185
     - 7.44
   * - partial
     - 0.413
     - 3.107
     - 7.53
     - 0.438
     - 3.249
     - 7.42
   * - idle
     - 0.555
     - 4.139
     - 7.46
     - 0.575
     - 4.253
     - 7.39

The typical corner is 0.7 V and 25 C, the slow one 0.63 V and 100 C. The slow
corner is read with the SS libraries and the same activity. Its dynamic power
is not used, because that session reads no parasitics. The slow-corner
leakage at idle is 0.114 mW, or 2.7%, lower than in run r17. The fall is in
the combinational group, which holds the repair buffers, and their leakage at
idle falls from 0.084 to 0.044 mW at the typical corner. The slow-to-typical
ratio rises a little, because the combinational group has the lowest ratio of
the three (7.17 at idle, against 8.13 for the sequential group and 9.03 for
the clock network) and now a smaller share of the leakage. The SRAM views
exist at the typical corner only, so the SRAM leakage (1.289 mW) is the same
at both corners and no slow-corner figure can be given for it.

Clock gating
~~~~~~~~~~~~

The table counts, for the registers and gates of each unit, the share of
their clock's edges that reach them (``cfg_clk`` for the register port,
``core_clk`` elsewhere). A register behind a closed gate counts no edge.

.. list-table:: Clock edges at register clock pins and gate outputs, run r19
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
their clock pins and leakage. The table counts the registers of the units
only. Of the 284 spare flops, the 86 ungated ones see every edge of their
clock at every load, and the 198 behind unit gates see none at idle.

Every figure of the table equals that of run r17. The sources of release 2.0
carry the same function as release 1.2, and the testbench drives the same
cases, so every unit register and gate is clocked in exactly the same
cycles.

To find what the gating saves, the partial-load and idle runs are measured a
second time with every gate open (step 2 of the analysis). The data activity
stays that of the run, and no recirculating multiplexer is added in front of
the registers, so the difference is the clock-pin power alone and a lower
bound of what an ungated design would draw.

.. list-table:: Standard-cell power with the gates as built and all open, run r19 (mW)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Load
     - Group
     - As built
     - Gates open
     - Saved
   * - partial
     - clock network
     - 1.612
     - 27.989
     - 26.377
   * -
     - sequential
     - 1.658
     - 40.902
     - 39.244
   * -
     - combinational
     - 1.313
     - 1.313
     - 0.000
   * -
     - all cells
     - 4.583
     - 70.204
     - 65.621
   * -
     - share of full load
     - 22.2%
     - 339.9%
     -
   * - idle
     - clock network
     - 0.989
     - 27.989
     - 27.000
   * -
     - sequential
     - 0.460
     - 40.286
     - 39.826
   * -
     - combinational
     - 0.401
     - 0.401
     - 0.000
   * -
     - all cells
     - 1.850
     - 68.676
     - 66.826
   * -
     - share of full load
     - 9.0%
     - 332.5%
     -

With every gate open the standard cells would draw 68.7 mW at idle and
70.2 mW at partial load, more than three times the full-load power as built.
Nearly all of it is the clock pins of the 30,357 registers behind the gates
(the sequential group), 198 spare flops among them, and the gated clock nets
and their buffers (the clock network). The gates bring idle down from 333%
to 9.0% of full load. The largest savings are in the gated part of the clock
tree (22.2 mW at idle), ``u_cov_acc`` (15.0 mW) and ``u_cs_xform``
(6.1 mW), the units with the most registers. The per-unit figures are in the
report. The SRAMs are left out of this comparison.

In run r17 the gates-open runs drew 68.279 mW at partial load and
66.747 mW at idle, with the clock network at 26.436 mW. The clock network
with every gate open draws 1.553 mW (5.9%) more in run r19. Its tree has 206
buffers more, and their nets carry 8.5% more capacitance (see Power by unit).
The sequential
group with the gates open grows by 0.398 mW at idle, of which the spare
flops draw 0.378 mW.

Operand isolation
~~~~~~~~~~~~~~~~~

The four lanes of ``u_mac_array`` and the three lanes of ``u_chol``
register their multiplier operands on a gated clock that opens only when the
lane issues. The table gives the clock edges and output toggles of the
operand registers and the input toggles of the product registers behind the
multipliers, each per register and core cycle.

.. list-table:: Multiplier lanes, run r19 (per register and cycle)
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
that would need the netlist without the operand gates. The lanes issue and
toggle exactly as in run r17.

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
- Scan shift is not measured, the spare flops' share of it included.
- The analysis's own report counts the spare cells in ``top level``. Their
  split here, and the tree buffers that serve the ungated spare flops, come
  from the cell reports, the final netlist, its SPEF and the idle activity,
  traced outside the analysis scripts.
- Of the clock tree's rise at idle, 0.168 mW lies in buffers shared with
  other sinks. It is put down to the islands by inference, because the tree
  was built anew and no layout without islands exists to compare with.
- The SRAM clock buffers' rise of 0.012 mW and ``u_sdft``'s 0.020 mW at idle
  were not examined.
- ``make power-analysis`` without ``--activity`` was not run on release 2.0,
  and as written it runs release 1.1's cases (see Running the analysis).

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
