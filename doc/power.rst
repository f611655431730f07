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

The figures below are those of run r15 (the routed netlist ``final.v`` and the
parasitics ``final.spef`` of the flow's final stage), at the typical corner
(0.7 V, 25 C) unless a table names the slow one. ``make power`` checks the
specification's limits (Specification of pucch_det, section Power).
Standard-cell power must be at most 15% of full load at idle and at most 25%
at partial load. The block's power with the SRAMs counted must be at idle at
most 15% of the same at full load, and no SRAM clock pin may see an edge in
the idle window. The analysis repeats the ratio check on its own reports.

Running the analysis
--------------------

You run the analysis on the routed layout from the top of the repository::

   make power-analysis

The target calls the script below with the flow's ``final.v`` and
``final.spef`` and writes the report to
``build/flow/reports/power_analysis.txt``::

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

Each timer session uses four threads. On run r15 the analysis was run with
``--activity build/power``, so it reused the activity of ``make power`` and
ran no testbench. It took 38 minutes (2,269 s), of which the typical session
with its five loads took 25 minutes and the slow one 12 minutes. The
``make power`` run that recorded the activity took 12 minutes 17 s. On run
r12, whose analysis ran the testbench itself, the whole analysis took
59 minutes (3,545 s). The memory was not measured on run r15 (a timer session
peaked at 2.2 GB on run r09).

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

The groups are those of OpenROAD's power report. A cell is in the clock
network when every output it drives is a clock net, which takes in the clock
tree, the SRAM clock buffers and the 496 clock gates (the 12 SRAM clock gates
included). The internal power of a register's clock pin is counted with the
register, in the sequential group.

Results
-------

The activity windows are 30,154 core cycles at full load, 31,014 at partial
load and 12,000 at idle (run r15, as in the ratio check).

.. list-table:: Standard-cell power by group, run r15, typical corner (mW)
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
     - 2.952
     - 0.015
     - 4.530
   * -
     - sequential
     - 6.770
     - 0.899
     - 0.137
     - 7.806
   * -
     - combinational
     - 2.802
     - 4.227
     - 0.229
     - 7.258
   * -
     - all cells
     - 11.134
     - 8.078
     - 0.382
     - 19.594
   * - partial
     - clock network
     - 0.481
     - 0.776
     - 0.015
     - 1.273
   * -
     - sequential
     - 1.240
     - 0.140
     - 0.139
     - 1.519
   * -
     - combinational
     - 0.415
     - 0.625
     - 0.237
     - 1.276
   * -
     - all cells
     - 2.136
     - 1.541
     - 0.391
     - 4.068 (20.8%)
   * - idle
     - clock network
     - 0.291
     - 0.394
     - 0.015
     - 0.700
   * -
     - sequential
     - 0.216
     - 0.000
     - 0.136
     - 0.352
   * -
     - combinational
     - 0.000
     - 0.000
     - 0.367
     - 0.367
   * -
     - all cells
     - 0.507
     - 0.394
     - 0.518
     - 1.419 (7.2%)

At idle no data net toggles. The 1.419 mW are the clock network up to the
closed gates, the clock pins of the registers that no gate stops (the
synchronizers and part of the register port) and leakage, which is more than a
third of the total. Leakage depends on the logic state, and with the registers
at 0, where the testbench starts them, the combinational cells leak 0.367 mW
against 0.229 mW at full load.

Power by unit
~~~~~~~~~~~~~

.. list-table:: Standard-cell power by unit, run r15, typical corner (mW)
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
     - 3.944
     - 1.114
     - 0.618
     - 15.7%
     - 20.1%
   * - ``u_mac_array``
     - 9,804
     - 2.980
     - 0.451
     - 0.031
     - 1.1%
     - 15.2%
   * - ``u_whiten``
     - 8,950
     - 2.432
     - 0.394
     - 0.048
     - 2.0%
     - 12.4%
   * - ``u_sdft``
     - 12,961
     - 2.052
     - 0.436
     - 0.113
     - 5.5%
     - 10.5%
   * - ``u_cov_acc``
     - 19,563
     - 1.905
     - 0.344
     - 0.074
     - 3.9%
     - 9.7%
   * - ``u_chol``
     - 21,334
     - 1.430
     - 0.267
     - 0.119
     - 8.3%
     - 7.3%
   * - ``u_cs_xform``
     - 17,186
     - 1.419
     - 0.249
     - 0.079
     - 5.5%
     - 7.2%
   * - repair and port buffers
     - 6,634
     - 1.314
     - 0.219
     - 0.036
     - 2.8%
     - 6.7%
   * - ``u_glrt``
     - 2,603
     - 0.570
     - 0.101
     - 0.015
     - 2.6%
     - 2.9%
   * - ``u_smp_port``
     - 1,185
     - 0.497
     - 0.104
     - 0.014
     - 2.7%
     - 2.5%
   * - hold buffers
     - 24,254
     - 0.217
     - 0.042
     - 0.012
     - 5.5%
     - 1.1%
   * - ``u_grid_buf``
     - 2,420
     - 0.194
     - 0.057
     - 0.031
     - 15.9%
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
   * - ``u_res_port``
     - 2,296
     - 0.030
     - 0.020
     - 0.019
     - 62.1%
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
   * - top level
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 100.0%
     - 0.0%
   * - all
     - 144,163
     - 19.594
     - 4.068
     - 1.420
     - 7.2%
     - 100.0%

The datapath units draw 1% to 8% of their full-load power at idle, which is
their leakage and the clock pins of their gates and of the enable registers
ahead of them. The grid writer and the grid buffer keep 16% to 20%, because
they draw little at full load. The clock tree is the largest single row at
every load. Its idle power is that of the trunk, which runs to every unit gate
and every ungated register in every cycle, and it takes 0.618 mW of the
1.419 mW at idle. The rows that keep their power at idle are the ones without
a gate: the synchronizers (``g_event``, ``u_*_sync``, ``u_*_rst``), the
register port on ``cfg_clk`` and the SRAM clock buffers. The SRAM clock
buffers sit ahead of the SRAM clock gates, so they see every edge, but each
drives only the clock pin of its gate and they draw 0.042 mW in all (0.191 mW
in run r12, when they drove the macro pins). The row ``top level`` is a single
cell that belongs to no unit, and its power rounds to 0.000 mW. The per-unit
split by group and by internal, switching and leakage power at each load is in
the report.

SRAMs
~~~~~

The SRAM views are the kit's example memories (``fakeram_256x128`` for the
eight grid SRAMs, ``fakeregfile_128x64`` for the two allocation tables). They
exist at the typical corner only, and they have no lower energy for a clock
edge while the macro is disabled. Every SRAM figure here is therefore an
estimate from these views.

.. list-table:: SRAM power, run r15, typical views (mW)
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

The SRAMs draw no switching power. Their internal power comes almost entirely
from the clock edges that reach a macro, and it is 0.706 mW at full load,
0.114 mW at partial load and none at idle. Leakage is 1.289 mW at every load,
so at idle the SRAMs draw their leakage alone. In each grid pair the second
half draws more (0.103 against 0.059 mW of internal power at full load),
because its chip enable is high for 3.3% of the time against 1.9%.

Each SRAM clock pin sees edges only in the cycles in which its macro is
enabled, as the table below shows. Toggles are counted per core cycle for every
pin, ``wclk`` on ``cfg_clk`` (5 ns) included.

.. list-table:: SRAM pins, run r15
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

In the idle window of run r15 none of the twelve SRAM clock pins toggles
(``clk`` of the eight grid SRAMs and ``rclk`` of the two tables on
``core_clk``, and ``wclk`` of the tables on ``cfg_clk``), and no chip, read or
write enable is high at any time. ``make power`` checks the same window with
``scripts/power/sram_clocks.py``, which fails if any of the twelve pins
toggles. On run r15 it found none::

   sram_clocks: core_clk 24000 toggles, cfg_clk 4268 toggles in 10,668 ns
   sram_clocks: PASS, none of the 12 SRAM clock pins toggles

The block's power with the SRAMs counted is the standard cells and the SRAMs
together. On this basis idle is 12.5% of full load in run r15, against the
limit of 15%, and partial load is 25.3%, which has no limit and is given for
information. Both ratios rest on the typical-only SRAM views, so they are
estimates. The partial ratio lies above the standard-cell 20.8%, because the
SRAMs, mostly leakage, fall only from 1.995 to 1.403 mW.

.. list-table:: Power with the SRAMs counted, runs r15 and r12, typical corner (mW)
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - Run
     - Row
     - Full
     - Partial
     - Idle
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
was 64.9% of full load. In run r15 the SRAMs draw 1.289 mW at idle. A real memory's
leakage and energy per access may differ from these views.

Leakage at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell leakage, run r15 (mW)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Load
     - Typical (0.7 V, 25 C)
     - Slow (0.63 V, 100 C)
     - Slow / typical
   * - full
     - 0.382
     - 2.920
     - 7.65
   * - partial
     - 0.391
     - 2.977
     - 7.62
   * - idle
     - 0.518
     - 3.915
     - 7.55

The slow corner is read with the SS libraries and the same activity. Its
dynamic power is not used, because that session reads no parasitics. The SRAM
views exist at the typical corner only, so the SRAM leakage (1.289 mW) is the
same at both corners and no slow-corner figure can be given for it.

Clock gating
~~~~~~~~~~~~

The table counts, for the registers and gates of each unit, the share of
their clock's edges that reach them (``cfg_clk`` for the register port,
``core_clk`` elsewhere). A register behind a closed gate counts no edge.

.. list-table:: Clock edges at register clock pins and gate outputs, run r15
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
     - 11,618
     - 8
     - 119
     - 5.70%
     - 0.95%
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
     - 766
     - 1
     - 11
     - 76.22%
     - 10.89%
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

To find what the gating saves, the partial-load and idle runs are measured a
second time with every gate open (step 2 of the analysis). The data activity
stays that of the run, and no recirculating multiplexer is added in front of
the registers, so the difference is the clock-pin power alone and a lower
bound of what an ungated design would draw.

.. list-table:: Standard-cell power with the gates as built and all open, run r15 (mW)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Load
     - Group
     - As built
     - Gates open
     - Saved
   * - partial
     - clock network
     - 1.273
     - 25.980
     - 24.707
   * -
     - sequential
     - 1.519
     - 40.470
     - 38.951
   * -
     - combinational
     - 1.276
     - 1.276
     - 0.000
   * -
     - all cells
     - 4.068
     - 67.726
     - 63.658
   * -
     - share of full load
     - 20.8%
     - 345.6%
     -
   * - idle
     - clock network
     - 0.700
     - 25.980
     - 25.280
   * -
     - sequential
     - 0.352
     - 39.855
     - 39.503
   * -
     - combinational
     - 0.367
     - 0.367
     - 0.000
   * -
     - all cells
     - 1.419
     - 66.202
     - 64.782
   * -
     - share of full load
     - 7.2%
     - 337.9%
     -

With every gate open the standard cells would draw 66.2 mW at idle and
67.7 mW at partial load, more than three times the full-load power as built.
Nearly all of it is the clock pins of the 30,137 registers behind the gates
(the sequential group) and the gated clock nets and their buffers (the clock
network). The gates bring idle down from 338% to 7.2% of full load. The
largest savings are in the gated part of the clock tree (20.5 mW at idle),
``u_cov_acc`` (15.0 mW) and ``u_cs_xform`` (6.0 mW), the units with the most
registers. The per-unit figures are in the report. The SRAMs are left out of
this comparison.

Operand isolation
~~~~~~~~~~~~~~~~~

The four lanes of ``u_mac_array`` and the three lanes of ``u_chol``
register their multiplier operands on a gated clock that opens only when the
lane issues. The table gives the clock edges and output toggles of the
operand registers and the input toggles of the product registers behind the
multipliers, each per register and core cycle.

.. list-table:: Multiplier lanes, run r15 (per register and cycle)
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
     - 0.4050
     - 0.0550
     - 0.0000
   * -
     - product inputs
     - 216
     - 0.3403
     - 0.0468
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
