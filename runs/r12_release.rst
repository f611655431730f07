r12: scan enable tree repaired, SIGNOFF PASS, release 1.0
=========================================================

This run is on the frozen RTL with the flow of commit f3f455a. It keeps
everything of run r11 and changes only the ECO stage, which now releases
``scan_en`` from case analysis while it repairs the design (see run r11).
It is the layout of release 1.0.

Fix and its effect
------------------

The design repair of the ECO stage upsized the driver of the scan enable
branch of the factorization's clock gates. With ``scan_en`` released, the
flow reads 184 ps at ``load_slew26605/A``, which sign-off had at 322 ps
against the 320 ps limit in run r11, and the flow finds no slew or
capacitance violation anywhere. Timing and hold buffers did not change
(13,483 nets routed again, 0 routing violations).

Sign-off
--------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran the whole
sign-off on this layout in both modes at every corner (80 minutes) and wrote
its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  electrical   13 of 13 items passed, 1479 s
   PASS  slack        36 of 36 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 3325 s
   PASS  drc          3 of 3 items passed, 4417 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 83691 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4542 s
   PASS  clocks       16 of 16 items passed, 4561 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 137 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pucch_det: 30 passed; not applicable: frozen, antenna, levels, record

Frozen, antenna and levels have nothing to judge: nothing is frozen, the
kit has no antenna rules, and no macro is a hardened block. The faults
check of this run held the six faults of the project's own checks. The five
mutant faults of the clock gating test were added after it and run in the
release run below.

``make signoff SIGNOFF_JOBS=7`` then ran the project's own checks and
sign-off at the release bars on the same layout (95 minutes). Every own
check passed, and sign-off ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  faults       11 of 11 items passed, 219 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

.. list-table:: Sign-off figures, r09 against r12
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r09
     - r12
   * - setup WNS, SS, func
     - +19.4 ps
     - +28.8 ps
   * - hold WNS, FF, both modes
     - +3.9 ps
     - +5.7 ps
   * - hold WNS, SS
     - +13.6 ps
     - +15.7 ps
   * - static drop, VSS / VDD
     - 2.03% / 1.92%
     - 2.10% / 1.92%
   * - worst VSS drop at
     - SRAM clock buffers of the table channel
     - ``sram_clock_buffer_2`` in the table channel, 14.7 mV
   * - cells in the final layout
     - 139,009
     - 143,769
   * - cell area
     - 22,719 um2
     - 22,985 um2
   * - wire length
     - 1.007 m
     - 1.012 m

Flow against sign-off
---------------------

``make timing-gap SIGNOFF_OUT=build/signoff_record`` compares the flow's
endpoints, one corner per session, with the record run.

.. code-block:: text

   mode   corner  check       eco    final  session sign-off  gap fin  gap ses
   func   slow SS setup      23.6     23.6     23.6     28.8     -5.3     -5.3
   func   slow SS hold       16.6     16.6     16.6     15.7      0.9      0.9
   func   fast FF setup     294.4    294.6    295.4    297.0     -2.4     -1.6
   func   fast FF hold        9.6      9.6      9.0      5.7      3.9      3.3
   mode   corner  check  found ports   mean   most  least   near   most    p99
   func   fast FF hold      50     1    2.7    4.8    0.2  34510    6.8    3.0

At the fast corner the flow is at most 6.8 ps optimistic on hold at any
endpoint that it puts within 30 ps, so the 10 ps hold margin of the ECO
stage keeps sign-off's hold at least 3.2 ps above zero on a rebuild. The
gap came down from 7.9 ps on run r09, because the SRAM clock branches now
sit at the mean. Setup at the slow corner is pessimistic in the flow at
every near endpoint.

Worst paths
-----------

``make worst-paths`` lists the worst paths of the final layout from the
flow's timer, one corner and mode per session. Sign-off's own slack on the
same endpoints is given where it differs.

.. list-table:: Five worst setup paths, func, slow corner
   :header-rows: 1
   :widths: 12 12 8 12 10 46

   * - Slack, flow / sign-off (ps)
     - Unit
     - Depth
     - Delay (ps)
     - Wire
     - Start and end
   * - 23.6 / 28.8
     - ``u_cs_xform``
     - 26
     - 786.7
     - 0.4%
     - ``combine_diff_im[1][2]`` to ``scale_diff_im[1][29]``
   * - 26.4 / 31.6
     - ``u_sdft``
     - 30
     - 790.6
     - 0.5%
     - ``stage3_re[7][1]`` to ``rot8_re[7][18]``
   * - 27.2 / 31.8
     - ``u_sdft``
     - 28
     - 795.4
     - 0.6%
     - ``stage3_im[7][0]`` to ``rot8_im[7][17]``
   * - 30.6 / 36.1
     - ``u_sdft``
     - 26
     - 788.0
     - 0.6%
     - ``stage3_im[7][0]`` to ``rot8_im[7][16]``
   * - 30.8
     - ``u_sdft``
     - 20
     - 786.2
     - 0.5%
     - ``difference_im[5][12]`` to ``rot16_re[5][15]``

Each is one register stage of carry logic: the transform's 30-bit scaling
sum and the spatial DFT's constant rotators (W8 after stage 3, W16 on the
second beat). Wire delay is under 1% of each, so placement does not bound
them. The transform's launch registers sit behind its unit clock gate, whose
branch arrives later than the capture registers' (by 24 ps on run r09),
which takes that much from the path. A faster adder structure from synthesis or a later clock at
the capture registers would move them. They keep 24 to 31 ps at the flow
and 29 to 36 ps at sign-off.

.. list-table:: Worst hold paths, fast corner (both modes give the same)
   :header-rows: 1
   :widths: 14 16 8 62

   * - Slack (ps)
     - Timer
     - Depth
     - Start and end
   * - 5.7
     - sign-off
     - 0
     - ``u_grid_buf.g_pair[3].write_data[78]`` to grid SRAM pair 3, half 0,
       ``wd_in[78]``
   * - 6.0
     - sign-off
     - 0
     - ``write_data[92]`` to the same SRAM's ``wd_in[92]``
   * - 9.0
     - flow
     - 3
     - ``cfg_wdata[24]`` (port, 0 ps minimum input delay) to
       ``u_cfg_regs.wdata_q[24]``
   * - 9.6
     - flow
     - 0
     - scan hop in ``u_cov_acc``'s vector store (``entry_data[84]`` to
       ``entry_data[65]/SI``)

The SRAM write-data pins bound hold at sign-off, because the channel
registers launch from the register tree and the SRAM's clock arrives up to
12 ps earlier than the mean, and the SRAM's typical view asks 50 ps of
hold. The flow repaired them to 10 ps. A smaller offset of the SRAM clock
branches or a larger ECO margin would move them. The flow's own worst are
register-port inputs and scan hops, which its repair brought to the 10 ps
margin.

.. list-table:: Worst ``cfg_clk`` paths
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Slack (ps)
     - Path
   * - setup, SS
     - 1,934.8
     - ``cfg_addr[0]`` to ``u_cfg_regs.cfg_rdata[2]``, 483 ps of logic
       after the 2.5 ns input budget
   * - hold, FF
     - 9.0
     - ``cfg_wdata[24]`` to ``u_cfg_regs.wdata_q[24]``

The register port's read multiplexer bounds ``cfg_clk`` setup, inside a
5 ns period, and needs nothing.

.. list-table:: South port paths against their budgets, func
   :header-rows: 1
   :widths: 14 8 16 16 16 30

   * - Port (worst bit)
     - Dir
     - Budget outside
     - Used inside, SS (ps)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - ``smp_valid``
     - in
     - 355 ps
     - 73.6
     - 190.4 (clock gate enable)
     - 43.8
   * - ``smp_data[118]``
     - in
     - 355 ps
     - 176.5
     - 244.1
     - 21.0 (``smp_data[255]``)
   * - ``smp_tag[15]``
     - in
     - 355 ps
     - 133.2
     - 266.8
     - 27.4
   * - ``res_ready``
     - in
     - 355 ps
     - 260.0
     - 139.5
     - 46.1
   * - ``smp_ready``
     - out
     - 400 ps
     - 260.3
     - 165.9
     - 85.8
   * - ``res_valid``
     - out
     - 400 ps
     - 264.2
     - 183.3
     - 78.3
   * - ``res_data[18]``
     - out
     - 400 ps
     - 267.1
     - 168.6
     - 41.4

``res_ready`` is the tightest south input, because it drives the result
FIFO's read pointer and the output register's load within its cycle (design
review finding R2). Moving the read-pointer logic nearer the pin would move
it. The outputs come from flops through the output buffers; the flow times
them about 35 ps more pessimistically than sign-off (measured on run r09),
because it derates the reference clock pin as well. Every south port keeps
over 139 ps of its budget.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on run r12
   * - clock report
     - PASS, 1,068 pins, SRAM clock pins -11.8 to -0.6 ps of the mean at
       SS and -10.8 to -4.8 ps at FF, port registers -25.7 to +10.5 ps,
       limit 44.5 ps
   * - equivalence of the final netlist
     - PASS, no difference found
   * - four-state
     - PASS, 5,399 samples known from reset on
   * - scan shift
     - PASS, 9 chains
   * - SLVT share
     - PASS, 15.6% of 143,769 cells
   * - utilization
     - PASS, 56.6% of the core
   * - power ratios (power analysis)
     - idle 8.1%, partial 21.4% of 20.169 mW full load
   * - Liberty views against flat timing
     - within 0.8 ps at SS and 0.6 ps at FF

DRC with other windows
----------------------

Sign-off's DRC runs the kit's deck on a draw of 131 of the die's 651
windows, and ``--seed`` draws others. Besides the draw of the whole runs
(seed 0), four more draws ran on this layout, each with
``signoff run signoff/pucch_det.toml --only drc --seed N`` into its own
folder. ``scripts/drc_windows.py`` counts the distinct windows from the
window files that each run leaves.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Seed
     - Result
     - New windows
     - Windows so far
     - Markers in stock rules, not judged
   * - 0
     - pass
     - 131
     - 131
     - 83,691 in 13 rules
   * - 1
     - pass
     - 84
     - 215
     - 84,507 in 12 rules
   * - 2
     - pass
     - 64
     - 279
     - 88,458 in 13 rules
   * - 3
     - pass
     - 41
     - 320
     - 84,781 in 12 rules
   * - 4
     - pass
     - 34
     - 354
     - 85,037 in 12 rules

No draw found a marker in a rule beyond those that stock blocks break, so
354 of the 651 windows (54%) are clean, and nothing needed a fix. The other
297 windows were not checked. Each extra draw took 60 to 85 minutes on two
or three cores beside other runs, and about 5 GB.
