r15: scan_en buffered at its port, release 1.1
==============================================

This run keeps the RTL, clock tree and routing of run r14. Its ECO stage
buffers ``scan_en`` at its port before the repairs and repairs the
``scan_en`` paths only at the ends that miss the 10 ps hold margin. It is the
layout of release 1.1, built by the flow of commit 3200220 from the RTL of
commit 4eda16e.

Fix and its effect
------------------

The new buffer (``scan_enable_input``) takes every cell off the ``scan_en``
port net. Hold repair then put one delay cell between the pin and the
buffer, so the pin drives a single ``HB3xp67``. The second hold repair found
1,358 ends under 10 ps behind ``scan_en`` and took 126 hold buffers. Sign-off's
timing checks on this layout, before the whole run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 749 s
   PASS  slack        36 of 36 items passed, 754 s

Sign-off
--------

``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran the whole
sign-off on this layout in both modes at every corner (73 minutes, beside
two DRC draws and the power analysis). It failed one item:

.. code-block:: text

   FAIL  faults       12 of 13 items passed, 142 s
           fail sram_gate_open: the command exited with 2 and did not print
           'SRAM clock u_alloc_tab\\.g_table\\[0\\]\\.u_sram\\.u_macro/wclk: edge with its enable low'
   SIGNOFF FAIL pucch_det (not signed off): 29 passed; failed: faults

The gating test had failed on the open SRAM gate in all twelve runs and
printed the line, but the fault's expected line was written as a pattern
with escapes, and the check looks for it as text. Written as text, the
faults check passed alone (``--only faults``, 13 of 13, commit
``a7b6c05``). The figures of the first run are in ``runs/signoff.csv``; the
later whole runs on this layout are under Release runs at the end of this
record.

.. list-table:: Sign-off figures, r12 against r15
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12 (release 1.0)
     - r15
   * - setup WNS, SS, func / shift
     - +28.8 ps / +6.45 ns
     - +21.8 ps / +5.48 ns
   * - hold WNS, FF, both modes
     - +5.7 ps
     - +2.9 ps
   * - hold WNS, SS
     - +15.7 ps
     - +15.6 ps
   * - static drop, VSS / VDD
     - 2.10% / 1.92%
     - 0.96% / 0.96%
   * - worst drop at
     - ``sram_clock_buffer_2`` in the table channel
     - grid SRAM pair 3, half 0
   * - sign-off's power figure, its own workload
     - 84.2 mW
     - 53.0 mW
   * - clock skew, port skew
     - 45.0 ps, 24.8 ps
     - 51.5 ps, 27.5 ps
   * - timed endpoints
     - 125,898
     - 156,922
   * - cells in the final layout
     - 143,769
     - 144,163
   * - cell area
     - 22,985 um2
     - 23,008 um2
   * - wire length
     - 1.012 m
     - 1.022 m
   * - coverage, lines / branches
     - 99.2% / 98.5%
     - 99.2% / 98.5%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20

The timed endpoints grew by the shift mode's ``scan_en`` paths. The drop
halved because the SRAM clocks no longer toggle in sign-off's workload.
The five surviving mutants are those of release 1.0, each caught by the
clock gating test.

Clock report
------------

``make clock-report`` and ``make clock-report-shift`` time every port
register and SRAM clock pin against its clock's mean register latency on
the extracted final layout, one report for each mode with both corners
loaded. The two modes give the same arrivals, and in shift every SRAM pin
is clocked (R13).

.. list-table:: SRAM clock pins from the mean register latency, ps, both modes
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pin
     - SS
     - FF
     - limit
   * - table 0 and 1 ``wclk`` (``cfg_clk``)
     - +4.8, +4.9
     - -4.3, -4.1
     - 250
   * - table 0 and 1 ``rclk``
     - +11.5, +11.7
     - +3.3, +3.5
     - 44.5
   * - grid pair 0, halves 0 and 1
     - -19.5, -18.5
     - -13.7, -13.2
     - 44.5
   * - grid pair 1, halves 0 and 1
     - -15.5, -21.3
     - -9.3, -15.7
     - 44.5
   * - grid pair 2, halves 0 and 1
     - +10.8, -21.5
     - -4.8, -16.1
     - 44.5
   * - grid pair 3, halves 0 and 1
     - -16.9, -18.6
     - -14.5, -15.4
     - 44.5

The registers' mean latency is 325.2 ps at SS and 191.8 ps at FF for
``core_clk``, 142.8 and 82.9 ps for ``cfg_clk``. The port registers lie
-17.0 to +17.2 ps from the mean at SS. At placement the branch step had every
SRAM pin within 8.3 ps of the mean. The seven grid SRAMs on taps of 120 um
and more came out 15.5 to 21.5 ps early after routing and the table read
clocks 11.5 ps late, so the step's 12 ps tolerance does not hold on the
routed wires, though the 44.5 ps limit does with 23 ps to spare. The early
grid SRAMs gain hold at their inputs and lose setup, which the SRAM inputs
have in hand (below).

Worst paths
-----------

``make worst-paths`` times the final layout one corner and mode per
session with the flow's timer.

.. list-table:: Five worst setup paths, func, SS
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - Slack (ps)
     - Unit
     - Depth
     - Delay (ps)
     - Start and end
   * - 15.8
     - ``u_sdft``
     - 25
     - 801.9
     - ``stage3_im[5][4]`` to ``rot8_re[5][18]``
   * - 17.4
     - ``u_mac_array``
     - 24
     - 823.0
     - ``g_lane[1].operand_b[2]`` to ``g_lane[1].partial_low[27]``
   * - 17.4
     - ``u_mac_array`` to ``u_cov_acc``
     - 25
     - 796.5
     - ``product_cycle[1]`` to ``g_term[1].term_value[28]``
   * - 17.5
     - ``u_sdft``
     - 23
     - 806.1
     - ``stage3_im[5][4]`` to ``rot8_re[5][17]``
   * - 17.6
     - ``u_sdft``
     - 25
     - 800.1
     - ``stage3_im[5][4]`` to ``rot8_re[5][16]``

These are the carry chains of the spatial DFT's W8 rotators and of the
array's multipliers, one register stage each, with under 1% of wire delay,
as in release 1.0. The SRAM clock gates do not appear among them.

.. list-table:: Worst hold paths, FF
   :header-rows: 1
   :widths: 10 12 8 70

   * - Mode
     - Slack (ps)
     - Depth
     - Start and end
   * - func
     - 10.0
     - 0
     - scan hop in ``u_cov_acc``'s vector store (``entry_data[74]`` to
       ``entry_data[79]/SI``)
   * - func
     - 11.8
     - 1
     - ``u_grid_buf.g_pair[0].write_data[107]`` to grid SRAM pair 0, half 1,
       ``wd_in[107]``, the worst SRAM input
   * - shift
     - 7.4
     - 6
     - ``scan_en`` to ``u_grid_wr.g_half[1].g_entry[57].tag[2]/SE``
   * - shift
     - 10.2
     - 0
     - the worst ``cfg_clk`` end, a scan hop into ``u_cfg_regs.drop_gray_q[5]``

In shift every other end is as in func. The worst SRAM input keeps 11.8 ps
of hold at FF, and the worst SRAM input at SS keeps 152.1 ps of setup
(``gr_en`` to the address of grid SRAM pair 3, half 0).

.. list-table:: SRAM clock gate enables, worst of the twelve
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Slack (ps)
     - Path
   * - setup, SS
     - 137.5
     - ``u_rb_seq.gr_en`` to the gate of grid pair 3, half 0, six levels,
       547 ps
   * - setup, SS, tables
     - 565.5
     - ``u_rb_seq.tr_half`` to the read gate of table 1
   * - hold, FF
     - 74.8
     - ``u_rb_seq.tr_half`` to the read gate of table 0
   * - hold, FF, grid
     - 104.1
     - ``u_grid_buf.g_pair[1].write_en`` to the gate of pair 1, half 1

The gates are clocked about one gate delay ahead of the macro pins, so the
enables have less setup time than a register input would. The worst, the
read decode of grid pair 3, keeps 137.5 ps.

.. list-table:: South ports at SS, func, worst bit of each bus
   :header-rows: 1
   :widths: 16 10 14 14 14 32

   * - Port
     - Dir
     - Budget outside (ps)
     - Used inside (ps)
     - Slack (ps)
     - Path
   * - ``smp_valid``
     - in
     - 355
     - 75.1
     - 178.2
     - to the sample edge gate's enable
   * - ``smp_data``
     - in
     - 355
     - 151.1
     - 232.0
     - ``smp_data[251]`` to its edge register
   * - ``smp_tag``
     - in
     - 355
     - 144.2
     - 244.2
     - ``smp_tag[7]`` to its edge register
   * - ``res_ready``
     - in
     - 355
     - 313.2
     - 126.8
     - to ``u_res_port.read_pointer[4]``
   * - ``smp_ready``
     - out
     - 400
     - 289.5
     - 145.8
     - from ``u_smp_port.smp_ready``
   * - ``res_valid``
     - out
     - 400
     - 254.3
     - 151.1
     - from ``u_res_port.out_valid``
   * - ``res_data``
     - out
     - 400
     - 279.9
     - 129.4
     - ``res_data[18]`` from ``u_res_port.out_word[18]``

``scan_en`` in shift at SS: its slowest path takes 1,236.3 ps from the pin to
``u_cfg_regs.cfg_rdata[22]/SE``, with 3,000 ps of input budget and
5,469.8 ps of slack.

Flow against sign-off
---------------------

``make timing-gap`` compares the flow's endpoints, one corner per session,
with the first record run.

.. code-block:: text

   mode   corner  check       eco    final  session sign-off  gap fin  gap ses
   func   slow SS setup      16.0     15.8     15.8     21.8     -6.1     -6.1
   func   fast FF hold       10.0     10.0     10.0      2.9      7.1      7.1
   shift  slow SS setup         -        -   5469.8   5480.0        -    -10.1
   shift  fast FF hold          -        -      7.4      2.9        -      4.5
   mode   corner  check  found ports   mean   most  least   near   most    p99
   func   fast FF hold      50     0    4.7    9.6    1.0  35379   11.4    5.1
   shift  fast FF hold      50    27    5.7    9.6    1.4  35520   11.4    5.1

At FF the flow is up to 11.4 ps optimistic on hold at the ends that it
puts within 30 ps, against 6.8 ps on run r12, more than the ECO stage's
10 ps margin. The worst are the grid SRAMs' write-data pins (sign-off
+2.9 ps where the flow has +12.5 ps), behind the SRAM clock branches that
the flow lays faster than sign-off, now that their taps run 120 to 180 um.
The ``scan_en`` ends read 4.2 ps worse at sign-off than in the flow. Hold
holds at sign-off with +2.9 ps, but a larger margin at the SRAM inputs, or
SRAM branches tuned on the routed wires, would restore the margin of release
1.0. Setup at SS is pessimistic in the flow at every near endpoint.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r12 (release 1.0)
     - r14
     - r15
   * - setup WNS, SS, func (flow)
     - +23.6 ps
     - +15.8 ps
     - +15.8 ps
   * - hold WNS, FF, func (flow)
     - +9.6 ps
     - +10.0 ps
     - +10.0 ps
   * - hold WNS, FF, shift (flow)
     - not timed
     - +5.5 ps
     - +7.4 ps
   * - standard cells in the final layout
     - 143,769
     - 144,246
     - 144,163
   * - utilization, routed
     - 56.6%
     - 56.7%
     - 56.6%
   * - routing
     - 0 violations
     - 0 violations
     - 0 violations

Release runs
------------

These runs were made on a new machine of the same kind, whose build folder
started empty.

- ``make views`` in the working checkout (commit ``4aac7e2``) rebuilt the
  block from synthesis in 16 minutes beside a fresh-clone run, and its
  netlists, SPEF, DEF and views were equal byte for byte to those of the
  fresh clone below and to the release notes.
- ``make signoff`` in a fresh clone of commit ``4aac7e2`` under
  ``/var/cache``, with an empty build folder, ran in 96 minutes: the flow,
  every own check passing (power with the new SRAM target, both clock
  reports, equivalence, four-state, scan shift, SLVT share, utilization,
  clock gating), then sign-off with ``--release``, which ended ``SIGNOFF
  PASS pucch_det: 30 passed; not applicable: lock, frozen, antenna,
  levels``. The lock was not applicable because a clone there has no
  locked copy beside it to compare with; the record check compared all 21
  recorded items and passed. The synthesized and final netlists, the SPEF,
  the DEF and the seven views were equal byte for byte to the release
  notes (the GDS carries its write time).
- ``.ci/run`` in a fresh clone of commit ``4aac7e2``, with an empty HOME,
  passed in 12 minutes.
- DRC draws 3 and 4 on this layout passed (release notes, DRC with other
  windows).
- A second ``make signoff-run SIGNOFF_FLAGS=--record``, on a build made by
  ``make views`` alone, ran every check and passed all but faults, which
  stopped on two entries: ``idle_at_full_load`` and ``idle_srams_clocked``
  run the power ratio script on the power measurement's outputs, and that
  build had none, so their clean runs failed (``ERROR faults 11 of 13
  items passed``; ``SIGNOFF FAIL``, 29 passed). Its 19 figures were equal to
  those in ``runs/signoff.csv``. ``make signoff-run`` now measures power
  first when the build has no power results (commit ``bff9be0``).
- A third ``make signoff-run SIGNOFF_FLAGS=--record``, at commit
  ``bff9be0`` on the same build, measured power first and then ran the
  whole sign-off, in 71 minutes together: ``SIGNOFF PASS pucch_det: 30
  passed; not applicable: frozen, antenna, levels, record``, with lock 3 of
  3 and faults 13 of 13 among the passes. The 19 figures that it wrote
  left ``runs/signoff.csv`` unchanged.
- ``.ci/run`` in a fresh clone of commit ``78ba4ec``, with an empty HOME,
  passed in 8 minutes.
- ``make signoff`` in a fresh clone of commit ``78ba4ec`` beside the locked
  copy, with an empty build folder, ran in 91 minutes: the flow, every
  own check passing, and sign-off with ``--release``, which ended
  ``SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna,
  levels``. Its rebuilt netlists, SPEF, DEF and seven views were equal byte
  for byte to the release notes. This is the release run of 1.1.
