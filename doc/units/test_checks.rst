Scan shift and reset checks
---------------------------

Every flop of ``pucch_det`` is a scan flop after placement, stitched into
eight chains on ``core_clk`` and one on ``cfg_clk``, and every flop is reset
synchronously. Two short simulations check what the testbench can't see on
the RTL. The scan shift check runs a stitched netlist in shift mode and shows
that every chain shifts exactly as its chain report says. The four-state
check starts the design from an unknown state and shows that its control
outputs are known from the end of reset on. Both run the simulator in its
four-state mode through the scripts in ``tools/`` and keep their scratch
files in ``build/test_checks/``.

Scan shift check
~~~~~~~~~~~~~~~~

You give the check a netlist and the chain report that stitching writes
(``reports/scan_chains.txt``, one line per flop with the chain number and the
instance, from scan input to scan output). The check first follows every link
of the report in the netlist, through buffers and inverters, and counts the
inverters on the way. Each flop must take its scan input from the flop before
it in the report, or from ``scan_in[k]`` for the first one, and
``scan_out[k]`` must come from the last flop. The clock pin of each flop must
be driven from the chain's clock port (``core_clk`` for chains 0 to 7,
``cfg_clk`` for chain 8) through buffers and clock gates. The report must
list every scan flop of the netlist exactly once.

The netlist is then simulated with ``scan_en`` at 1, both clocks at 10 ns in
phase, both resets high and the other inputs at 0. Every clock gate is then
open, the SRAM clock gates included, and the SRAM enables are low. Every
chain gets three patterns, each as long as the longest chain:

#. a walking one, placed at shift 2 + k for chain k,
#. an alternating pattern,
#. random bits, different for each chain.

``scan_out[k]`` must show each bit exactly n shifts after it went in, where n
is the chain's flop count. The bit is inverted when n plus the number of
inverters on the chain is odd, because the SDFH flops drive QN only. The
walking one gives the measured length of each chain. During the random
pattern every flop is compared with the bit that it must hold, every 101
shifts, and the first flop that differs is reported as the place where the
chain breaks.

The kit has Verilog models of its RVT cells only. The check writes models of
the LVT and SLVT cells into ``build/test_checks/`` at run time by renaming the
RVT cells, uses ``tb/cells/ICGx2_ASAP7_75t_L.sv`` for every clock gate size,
and takes the SRAM models from ``tb/macros/``. The cells' own timing is off.
The generated flop models delay their output by 10 ps, so that a flop behind
more clock buffers than its neighbour can't capture the neighbour's new value
in the same edge.

Run it as follows::

   tests/scan_shift/run.sh [--netlist FILE] [--report FILE] [--break CHAIN]

Without options it takes ``$BUILD/7_detail_place.v`` and
``$BUILD/reports/scan_chains.txt``, with ``BUILD`` at ``build/flow`` unless
set. ``--break CHAIN`` writes a copy of the netlist in which the middle flop
of that chain takes its scan input from the flop two places ahead, and checks
the copy. A missing tool, file or port, a crash and a time-out fail the check.
The simulation is stopped after 900 s (``SCAN_SHIFT_SECONDS``).

.. list-table:: Failure lines
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Meaning
   * - ``chains: FAIL, chain k: flop i (NAME) is fed from ...``
     - The netlist differs from the report at this link, or the flop is on
       the wrong clock.
   * - ``scan shift: chain k FAILS, the walking one came out after m shifts``
     - The chain's measured length or inversion differs from the report.
   * - ``scan shift: chain k breaks at flop i``
     - Flop i is the first flop that holds a wrong value. The next line
       names the instance.

Four-state check
~~~~~~~~~~~~~~~~

The check simulates the RTL files of ``design.json``, and a netlist when you
give one, with every variable, memory and cell state unknown at the start.
Both resets are low from time 0 with the clocks running (``core_clk`` at
0.889 ns and ``cfg_clk`` at 5 ns) and every input at 0, ``scan_en``
included. ``core_rst_n`` rises after 20 ns and ``cfg_rst_n`` after four
``cfg_clk`` cycles, the minimum widths of the interface. A read of ``ID`` is
requested in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises and must
return 0x50430002 (0x50430001 before release 2.1) within 16 cycles. ``STATUS`` is read next and must be
known. The run then goes on for 400 ``cfg_clk`` cycles (about 2,250
``core_clk`` cycles).

The outputs are sampled at every edge of either clock.

.. list-table:: Rules of the four-state check
   :header-rows: 1
   :widths: 25 30 45

   * - Output
     - Checked from
     - Rule
   * - ``smp_ready``, ``res_valid``
     - ``core_rst_n`` rising
     - 0 or 1
   * - ``res_data``
     - ``core_rst_n`` rising
     - Known whenever ``res_valid`` is not 0
   * - ``cfg_ack``
     - ``cfg_rst_n`` rising
     - 0 or 1
   * - ``cfg_rdata``
     - ``cfg_rst_n`` rising
     - Known whenever ``cfg_ack`` is not 0
   * - ``scan_out``
     - both resets released
     - 0 or 1 in every bit. The RTL ties it to 0, and in a netlist it comes
       from the last flop of each chain.

Run it as follows::

   tests/four_state/run.sh [--netlist FILE] [--replace RTL_FILE=COPY] [--break RTL_FILE:REGISTER]

``--replace`` puts a copy in place of one file of ``design.json``, for
example a stand-in for a unit that is not written yet. A file of
``design.json`` that is missing fails the check. ``--break`` copies the file
into ``build/test_checks/four_state/broken/`` without the register's
assignment in its first reset branch, and runs on that copy. Pick a register
that nothing else clears. For example, ``out_valid`` in ``res_port`` is also
cleared through ``rst_next_n``, so taking out its reset does not make the
check fail. The simulation is stopped after 600 s (``FOUR_STATE_SECONDS``).

Results
~~~~~~~

When the checks were written, they were run on an early RTL with a stand-in
for ``rtl/chol.sv``, which was not yet written (a registered pass-through of the
covariance with a reset valid). The netlist was the placed and stitched
netlist of a flow run with a stand-in factorization unit: 108,938 cells, of
which 7,253 are tap cells, and 28,625 scan flops in eight chains of 3,531 on
``core_clk`` and one of 377 on ``cfg_clk``. No chain has an inverter, so
every chain inverts at its output.

.. list-table:: Runs
   :header-rows: 1
   :widths: 28 57 15

   * - Run
     - Result
     - Time
   * - Scan shift, netlist
     - Pass. Every chain shifts its report length over 10,609 shifts.
     - 15 to 25 s
   * - Scan shift, ``--break 3``
     - Fails as it should. The link check names flop 1765 of chain 3. In
       the simulation the walking one of chain 3 came out after 3,530
       shifts as a 1 instead of after 3,531 as a 0, and the chain breaks at
       flop 1765 (``u_cov_acc.g_store_slot[0].g_store_entry[0].entry_data[73]``).
     - 21 s
   * - Four-state, RTL
     - Pass, 5,399 samples known.
     - 1 s
   * - Four-state, RTL, ``--break rtl/res_port.sv:read_pointer``
     - Fails as it should. ``res_valid`` is unknown from 23.114 ns on, 3.1 ns
       after ``core_rst_n`` rises.
     - 1 s
   * - Four-state, netlist
     - Fails. ``scan_out`` bits 0, 1, 4, 6 and 7 stay unknown.
       ``smp_ready``, ``res_valid`` and ``cfg_ack`` are known from reset on,
       and both reads return the expected values.
     - 4 s

The netlist fails the four-state check because five chains end on data
registers that have no reset: the SRAM write data of ``grid_buf`` in chains
0, 1, 6 and 7, and ``u_grid_wr.g_half[1].captured[25]`` in chain 4. Their
``scan_out`` bits are unknown in functional mode until those registers are
loaded. Stitching must end every chain on a flop that has a reset, or gate
``scan_out`` with ``scan_en``, before the netlist passes.

These points are not checked:

- ``res_valid`` stays low with the inputs at 0, so the ``res_data`` rule only
  acts when ``res_valid`` is unknown.
- The simulations have no cell delays beyond the 10 ps on flop outputs, so
  timing in shift mode is left to the timing sign-off. The two clocks run in phase, so a chain that crosses
  domains is found only by the link check.
- The capture cycle between shifts is not simulated. The change of
  ``scan_en`` into and out of capture is timed instead, in the shift mode of
  the timing sign-off.
- The RTL of the factorization unit and a netlist after the clock tree were
  not yet available, so neither was run then (see the runs on the final
  netlist below).
- Gate models can give unknowns that the circuit does not have. Look at the
  reported flop before you change the design.

Runs on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

The results above are those of the early RTL. ``make signoff`` runs both
checks on every final netlist. In the fresh-clone ``make signoff`` of
release 1.1 (run r15), the scan shift passed on all nine chains of the
final netlist (eight of 3,764 or 3,765 flops on ``core_clk`` and one of 377
on ``cfg_clk``, 30,492 scan flops, 11,311 shifts at 10 ns, 22 s). The
four-state check passed on the RTL and on the final netlist, with 5,399
samples known from reset on in each; on the netlist ``scan_out`` reads
``111111101`` at the end, every bit known.
