Power analysis of pucch_det
===========================

``pucch_det`` spends most of its standard-cell power in the datapath units
while PUCCH traffic flows and little once it stops. Every unit has a clock
gate near the clock root, fine-grained gates below it follow the load enables
of wide register groups, and the multiplier lanes hold their operands in
registers when they do not issue. The ten SRAMs are counted apart, because
their views charge the same energy on every clock edge whatever the load.

The figures below are those of run r12 (the routed netlist ``final.v`` and the
parasitics ``final.spef`` of the flow's final stage), at the typical corner
(0.7 V, 25 C) unless a table names the slow one. The specification's two
limits, idle standard-cell power at most 15% and partial-load power at most
25% of full load, are checked by ``make power`` (Specification of pucch_det,
Power, Vt mix and utilization). The analysis repeats that check on its own
reports.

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
   the SPEF are copied into the work folder first.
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
   if more than 0.5% of the pins have no activity, or if a unit's registers,
   gates, SRAM pins or multiplier operand registers are not found.
#. ``scripts/power/ratios.py`` checks the two ratios on the typical reports
   and its table is added to the report. The script exits with the ratio
   check's status.

Each timer session uses four threads. On run r12 the whole analysis took
59 minutes (3,545 s). The testbench runs took 8 minutes, the typical session
with its five loads 32 minutes and the slow one 17 minutes. The memory was
not measured on run r12 (a timer session peaked at 2.2 GB on run r09). After
``make power`` you can skip the testbench runs with ``--activity build/power``.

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
     - the clock tree stage, one per SRAM clock pin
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
tree, the SRAM clock buffers and the 484 clock gates. The internal power of a
register's clock pin is counted with the register, in the sequential group.

Results
-------

The activity windows are 30,154 core cycles at full load, 31,014 at partial
load and 12,000 at idle (run r12, as in the ratio check).

.. list-table:: Standard-cell power by group, run r12, typical corner (mW)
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
     - 1.755
     - 3.063
     - 0.016
     - 4.834
   * -
     - sequential
     - 6.853
     - 0.894
     - 0.143
     - 7.890
   * -
     - combinational
     - 2.892
     - 4.301
     - 0.253
     - 7.446
   * -
     - all cells
     - 11.500
     - 8.258
     - 0.411
     - 20.169
   * - partial
     - clock network
     - 0.551
     - 0.892
     - 0.016
     - 1.459
   * -
     - sequential
     - 1.252
     - 0.138
     - 0.144
     - 1.535
   * -
     - combinational
     - 0.428
     - 0.636
     - 0.262
     - 1.326
   * -
     - all cells
     - 2.231
     - 1.667
     - 0.423
     - 4.320 (21.4%)
   * - idle
     - clock network
     - 0.337
     - 0.510
     - 0.016
     - 0.864
   * -
     - sequential
     - 0.215
     - 0.000
     - 0.141
     - 0.356
   * -
     - combinational
     - 0.000
     - 0.000
     - 0.408
     - 0.408
   * -
     - all cells
     - 0.552
     - 0.510
     - 0.565
     - 1.627 (8.1%)

At idle no data net toggles. The 1.627 mW are the clock network up to the
closed gates, the clock pins of the registers that no gate stops (the
synchronizers and part of the register port) and leakage, which is a third of
the total. Leakage depends on the logic state, and with the registers at 0,
where the testbench starts them, the combinational cells leak 0.408 mW
against 0.253 mW at full load.

Power by unit
~~~~~~~~~~~~~

.. list-table:: Standard-cell power by unit, run r12, typical corner (mW)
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
     - 1,912
     - 4.143
     - 1.164
     - 0.637
     - 15.4%
     - 20.5%
   * - ``u_mac_array``
     - 9,789
     - 3.046
     - 0.462
     - 0.033
     - 1.1%
     - 15.1%
   * - ``u_whiten``
     - 9,069
     - 2.482
     - 0.405
     - 0.055
     - 2.2%
     - 12.3%
   * - ``u_sdft``
     - 12,912
     - 2.094
     - 0.450
     - 0.126
     - 6.0%
     - 10.4%
   * - ``u_cov_acc``
     - 19,541
     - 1.922
     - 0.352
     - 0.084
     - 4.4%
     - 9.5%
   * - ``u_cs_xform``
     - 17,320
     - 1.440
     - 0.253
     - 0.081
     - 5.6%
     - 7.1%
   * - ``u_chol``
     - 21,159
     - 1.422
     - 0.269
     - 0.124
     - 8.7%
     - 7.0%
   * - repair and port buffers
     - 6,716
     - 1.389
     - 0.235
     - 0.043
     - 3.1%
     - 6.9%
   * - ``u_glrt``
     - 2,614
     - 0.571
     - 0.101
     - 0.015
     - 2.6%
     - 2.8%
   * - ``u_smp_port``
     - 1,189
     - 0.480
     - 0.100
     - 0.013
     - 2.8%
     - 2.4%
   * - hold buffers
     - 22,947
     - 0.231
     - 0.044
     - 0.012
     - 5.1%
     - 1.1%
   * - SRAM clock buffers
     - 12
     - 0.191
     - 0.191
     - 0.191
     - 100.0%
     - 0.9%
   * - ``u_rb_seq``
     - 4,030
     - 0.184
     - 0.033
     - 0.013
     - 7.1%
     - 0.9%
   * - ``u_grid_buf``
     - 2,379
     - 0.168
     - 0.049
     - 0.027
     - 15.9%
     - 0.8%
   * - ``u_grid_wr``
     - 7,304
     - 0.126
     - 0.044
     - 0.026
     - 20.9%
     - 0.6%
   * - ``u_beam_sel``
     - 1,006
     - 0.109
     - 0.023
     - 0.004
     - 3.7%
     - 0.5%
   * - ``u_cfg_regs``
     - 909
     - 0.046
     - 0.043
     - 0.042
     - 92.8%
     - 0.2%
   * - ``u_res_port``
     - 2,312
     - 0.031
     - 0.021
     - 0.019
     - 61.9%
     - 0.2%
   * - scan buffers
     - 177
     - 0.012
     - 0.002
     - 0.000
     - 1.9%
     - 0.1%
   * - ``u_alloc_tab``
     - 186
     - 0.006
     - 0.004
     - 0.004
     - 65.7%
     - 0.0%
   * - synchronizers and resets
     - 286
     - 0.077
     - 0.077
     - 0.077
     - 100.0%
     - 0.4%
   * - all
     - 143,769
     - 20.169
     - 4.320
     - 1.628
     - 8.1%
     - 100.0%

The datapath units draw 1% to 9% of their full-load power at idle, which is
their leakage and the clock pins of their gates and of the enable registers
ahead of them. The grid writer and the grid buffer keep 16% to 21%, because
they draw little at full load. The clock tree is the
largest single row at every load. Its idle power is that of the trunk, which
runs to every unit gate and every ungated register in every cycle, and it
takes 0.637 mW of the 1.627 mW at idle. The rows that keep their power at
idle are the ones without a gate: the synchronizers (``g_event``,
``u_*_sync``, ``u_*_rst``), the register port on ``cfg_clk`` and the SRAM
clock buffers. The per-unit split by group and by internal, switching and
leakage power at each load is in the report.

SRAMs
~~~~~

The SRAM views are the kit's example memories (``fakeram_256x128`` for the
eight grid SRAMs, ``fakeregfile_128x64`` for the two allocation tables). They
exist at the typical corner only, and they have no lower energy for a clock
edge while the macro is disabled. Every SRAM figure here is therefore an
estimate from these views.

.. list-table:: SRAM power, run r12, typical views (mW)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - SRAMs
     - Full
     - Partial
     - Idle
     - Of which leakage
   * - 8 grid SRAMs
     - 25.247
     - 25.240
     - 25.238
     - 1.031
   * - 2 table SRAMs
     - 7.386
     - 7.386
     - 7.386
     - 0.258
   * - all ten
     - 32.633
     - 32.625
     - 32.624
     - 1.289

The SRAM clock pins toggle in every cycle at idle. In the idle window of run
r12 all twelve SRAM clock pins see every edge of their clock: ``clk`` of the
eight grid SRAMs and ``rclk`` of the two tables on ``core_clk``, and ``wclk``
of the tables on ``cfg_clk``. No chip, read or write enable is high at any
time in that window. The views charge 1.345 pJ on each clock edge, so the
SRAMs draw 32.624 mW at idle, 0.03% less than at full load and about 20
times the idle power of all standard cells. The SRAM clocks have no gate in
the design, and the twelve SRAM clock buffers that drive them draw another
0.191 mW at every load. How much of the 32.6 mW a real memory would draw
with its enables low depends on that memory, and it can't be told from these
views.

.. list-table:: SRAM pins, run r12
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - SRAMs
     - Pin
     - Full
     - Partial
     - Idle
   * - grid
     - ``clk`` toggles a cycle
     - 2.00
     - 2.00
     - 2.00
   * -
     - ``ce_in`` high
     - 1.9% to 3.3%
     - 0.4% to 0.5%
     - 0
   * - table
     - ``rclk`` toggles a cycle
     - 2.00
     - 2.00
     - 2.00
   * -
     - ``wclk`` toggles a cycle
     - 0.36
     - 0.36
     - 0.36
   * -
     - ``ren_in``, ``wen_in`` high
     - 0.4% to 3.1%
     - 0.1% to 0.6%
     - 0

``wclk`` runs on ``cfg_clk`` (5 ns), which gives 0.36 toggles in a core
cycle.

Leakage at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Standard-cell leakage, run r12 (mW)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Load
     - Typical (0.7 V, 25 C)
     - Slow (0.63 V, 100 C)
     - Slow / typical
   * - full
     - 0.411
     - 3.095
     - 7.53
   * - partial
     - 0.423
     - 3.165
     - 7.49
   * - idle
     - 0.565
     - 4.190
     - 7.41

The slow corner is read with the SS libraries and the same activity. Its
dynamic power is not used, because that session reads no parasitics. The SRAM
views exist at the typical corner only, so the SRAM leakage (1.289 mW) is the
same at both corners and no slow-corner figure can be given for it.

Clock gating
~~~~~~~~~~~~

The table counts, for the registers and gates of each unit, the share of
their clock's edges that reach them (``cfg_clk`` for the register port,
``core_clk`` elsewhere). A register behind a closed gate counts no edge.

.. list-table:: Clock edges at register clock pins and gate outputs, run r12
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
     - 9
     - 3.83%
     - 1.63%
     - 1.21%
     - 3.55%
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
     - 1
     - 3.96%
     - 3.20%
     - 3.08%
     - 0.91%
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

At idle no clock gate opens at all, and the registers that still see edges
are the ungated ones (``Ungated`` above): synchronizers, reset and enable
flops of the gates themselves, and the ``cfg_clk`` registers of the register
port. Their outputs do not toggle, so the idle power of the datapath is its
clock gates, their clock pins and leakage.

To find what the gating saves, the partial-load and idle runs are measured a
second time with every gate open (step 2 of the analysis). The data activity
stays that of the run, and no recirculating multiplexer is added in front of
the registers, so the difference is the clock-pin power alone and a lower
bound of what an ungated design would draw.

.. list-table:: Standard-cell power with the gates as built and all open, run r12 (mW)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Load
     - Group
     - As built
     - Gates open
     - Saved
   * - partial
     - clock network
     - 1.459
     - 26.666
     - 25.207
   * -
     - sequential
     - 1.535
     - 40.584
     - 39.049
   * -
     - combinational
     - 1.326
     - 1.326
     - 0.000
   * -
     - all cells
     - 4.320
     - 68.576
     - 64.256
   * -
     - share of full load
     - 21.4%
     - 340.0%
     -
   * - idle
     - clock network
     - 0.864
     - 26.666
     - 25.802
   * -
     - sequential
     - 0.356
     - 39.958
     - 39.602
   * -
     - combinational
     - 0.408
     - 0.408
     - 0.000
   * -
     - all cells
     - 1.627
     - 67.032
     - 65.404
   * -
     - share of full load
     - 8.1%
     - 332.4%
     -

With every gate open the standard cells would draw 67.0 mW at idle and
68.6 mW at partial load, more than three times the full-load power as built.
Nearly all of it is the clock pins of the 30,137 registers behind the gates
(the sequential group) and the gated clock nets and their buffers (the clock
network). The gates bring idle down from 332% to 8.1% of full load. The
largest savings are in ``u_cov_acc`` (14.8 mW at idle), the gated part of the
clock tree (21.5 mW) and ``u_cs_xform`` (6.0 mW), the units with the most
registers. The per-unit figures are in the report.

Operand isolation
~~~~~~~~~~~~~~~~~

The four lanes of ``u_mac_array`` and the three lanes of ``u_chol``
register their multiplier operands on a gated clock that opens only when the
lane issues. The table gives the clock edges and output toggles of the
operand registers and the input toggles of the product registers behind the
multipliers, each per register and core cycle.

.. list-table:: Multiplier lanes, run r12 (per register and cycle)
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
  disabled state. It is an estimate and says nothing of a real memory's idle
  power.
- Slow-corner dynamic power is not computed, and the SRAMs have no slow-corner
  leakage.
- The cells have no delay in the simulation, so glitches are not counted.
- The saving of the operand isolation is shown as toggles, not as power.
- The gates-open runs leave out the multiplexers that an ungated design would
  need, so they understate what the gating saves.
- Scan shift is not measured.

Checks seen to fail
-------------------

Each new script was given a bad input once and failed as follows.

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
       in the idle report, and the script fails.
