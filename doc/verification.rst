Verification of pucch_det
=========================

The testbench ``pucch_det_tb`` (``tb/pucch_det_tb.sv``) drives ``pucch_det``
only at its ports. It was written from the interface description and the
specification, without the RTL. Each run replays a program of register
accesses, sample beats, resets and waits, and compares every result word bit
for bit and in order with the words that the reference model expects.
Registers are read back against the model where the interface defines them.

The model has two parts. ``model/pucch_model.py`` covers the slot level:
the register side, framing, routing of RB-symbols to the halves, the tag
directories, the table walk, missing entries, result words and their order,
error bits and counters. The arithmetic comes from the unit models
(``sdft.py``, ``cs_xform.py``, ``detect.py`` and ``chol.py``), which are
bit-exact with their RTL. ``model/gen_cases.py`` builds the traffic of every
run, feeds it through the model and writes the case files.

Running the bench
-----------------

Regenerate the cases after any change to a model, then build and run.

.. code-block:: sh

   python3 model/gen_cases.py            # all runs, or name some
   tb/run_verilator.sh                   # all runs, or name some
   tools/simulator.sh                    # the same runs in the team's simulator

Each script builds under ``build/bench/``, prints one line per run with its
figures, and ends with a count of passed and failed runs. It exits non-zero if
any run fails or no run took place. A run passes only if its last line is
``BENCH PASS``. Any mismatch prints ``BENCH FAIL`` with the expected and the
seen value and raises ``$error``.

The bench takes these plusargs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - Run ``NAME``, reading ``tests/cases/NAME/``
   * - ``+seed=N``
     - Seed of the bench's own randomness (gaps in ``smp_valid`` and
       ``res_ready``). Results do not depend on it.
   * - ``+period_ns=P``
     - Period of ``core_clk``, 0.889 by default. ``cfg_clk`` runs at 5 ns
       from an offset of 1.37 ns, so its phase to ``core_clk`` drifts.
   * - ``+watchdog=N``
     - Core cycles before the run is stopped as failed, 300,000 by default

The runs for sign-off are listed below, and each is given with
``+period_ns=0.889`` last.

.. code-block:: text

   +test=workload      +test=one_symbol   +test=partial     +test=idle
   +test=core_reset    +test=cfg_reset    +test=backpressure
   +test=hopping       +test=all_shifts   +test=errors      +test=ports
   +test=random +seed=7

Runs
----

Every run starts with both resets applied. Unless its row says otherwise,
``res_ready`` is held high and beats are sent back to back.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it covers
     - Prints
   * - ``workload``
     - Four consecutive slots of 42 two-symbol RBs each, armed alternately on
       the two halves. Allocations are random (one to three UEs of one or two
       bits, a common cyclic-shift offset per symbol, interferers on other
       base sequences), and the decisions mix ACK, NACK and DTX. Each slot is
       sent while the previous one is being processed, timed from its result
       words so that the array is kept busy without a slot waiting behind
       another.
     - ``rb_interval_cycles``, ``slot_latency_cycles``, ``load_start_ns``,
       ``load_end_ns``
   * - ``one_symbol``
     - One full slot of 85 one-symbol RBs on several symbols, in table order
       different from the arrival order.
     - ``slot_latency_cycles``
   * - ``partial``
     - Six slots of four two-symbol RBs whose RB-symbols are spread over
       5,120 cycles, one RB per 1,280 cycles on average.
     - ``slot_latency_cycles``, ``load_start_ns``, ``load_end_ns``
   * - ``idle``
     - 12,000 cycles with both clocks running and nothing armed or sent, then
       three slots with random gaps in ``smp_valid`` (10% to 60% of cycles and
       idle stretches between RB-symbols). The first beat after the idle
       stretch and after every gap is covered.
     - ``idle_start_ns``, ``idle_end_ns``, ``slot_latency_cycles``
   * - ``core_reset``
     - A core reset alone at each phase of the arm handshake: arm request
       raised while the reset acts, reset on the acknowledge of the arm,
       half owned with the request low, during filling, during processing
       and right after an end-of-slot word. The filling case cuts the stream
       after beat 7 of an RB-symbol and continues it after the reset, while
       the other half is armed during the reset. After every reset a beat is
       offered and a register is read in the first cycle, ``STATUS`` must show
       no half that software did not arm, and the drop and slot counters
       restart.
     - 
   * - ``cfg_reset``
     - A register reset alone at the same phases, with the first access after
       it (a write to the owned table, an arm, a write to ``NOISE``, a read of
       ``STATUS``) checked to be acknowledged only after the mirror cycles and
       refused where the half is owned. Register reset values, an arm with
       reset values, and back-to-back requests that meet on one half
       (table write then arm, two arms, arm then table write, an arm of both
       halves with one owned).
     - 
   * - ``backpressure``
     - Three slots with many UEs per RB and ``res_ready`` high in 35% of
       cycles, with stalls of 60 cycles, so that the result FIFO fills and
       the back end waits.
     - 
   * - ``hopping``
     - Two slots of two-symbol RBs whose UE base shifts differ per UE between
       the symbols, and half of whose RBs change sequence group between the
       symbols.
     - ``slot_latency_cycles``
   * - ``all_shifts``
     - RBs with every shift used (three two-bit UEs, six one-bit UEs, and
       mixes), with two and with four unused vectors, including UEs whose
       hypotheses meet in one symbol. The slot is then repeated with the
       samples doubled and ``NOISE`` four times larger, at an amplitude that
       keeps the spatial DFT out of saturation. The generator stops if the
       model's decisions of the two differ (DTX, missing, ACK bits, and the
       hypothesis of a detected UE).
     - ``slot_latency_cycles``
   * - ``errors``
     - Register map and reset values, unused addresses, ``COUNT`` above 128,
       drops with no armed half, an empty table, a missing last flag, a
       repeated tag and a tag repeated in the 25th beat, an 86th RB-symbol,
       an arm in the middle of its slot, an arm after its slot passed
       (released as missed while the next slot uses its own table), both
       halves armed with one slot number, writes and a second arm to an
       owned half, and a table entry whose samples never arrive.
     - 
   * - ``ports``
     - Four slots whose samples are impulses on single ports, full-scale
       random vectors, extreme values that saturate the spatial DFT and
       alternating signs, with ``BEAMS`` chosen so that all 16 beams are kept
       once.
     - ``slot_latency_cycles``
   * - ``random``
     - Eight slots with random ``BEAMS``, ``NOISE`` and thresholds, one- and
       two-symbol RBs, every hopping kind, base shifts written above 11,
       entries with no samples, skipped RB-symbols, one slot with no armed
       half, gaps, and ``res_ready`` high in 80% of cycles.
     - 

Figures are printed as ``FIGURE name value``. The locked goals are
``bench_max_rb_interval_cycles`` of 128 and ``bench_max_slot_latency_cycles``
of 6,000.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Measured as
   * - ``rb_interval_cycles``
     - First to last decision word of a full slot of two-symbol RBs, divided
       by the RB count less one and rounded up. Worst slot of the run.
   * - ``slot_latency_cycles``
     - Slot's last accepted beat to its end-of-slot word, with ``res_ready``
       high. Worst slot of the run. Only slots that close on their last flag
       with the back end free are measured.
   * - ``load_start_ns``, ``load_end_ns``
     - Window of steady traffic, for power from the run's activity
   * - ``idle_start_ns``, ``idle_end_ns``
     - Window with clocks running and no PUCCH

Checks
------

Besides the result words and register reads of each program, the bench
checks these rules in every cycle after the first reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Check
   * - Core reset
     - ``smp_ready`` and ``res_valid`` are low from the third edge after the
       pin falls. After the pin rises ``res_valid`` stays low for two more
       edges and ``smp_ready`` for one, because the pin is asynchronous and
       its rise may be seen a cycle early. ``smp_ready`` is high from the
       third edge on.
   * - Result hold
     - A word offered while ``res_ready`` is low stays, unchanged, until it is
       taken.
   * - Register port
     - ``cfg_ack`` is high for one cycle, only for a request, never during a
       register reset or the five edges after the pin rises, and ``cfg_rdata``
       is 0 on a write. A request raised in the first cycle after a register
       reset is acknowledged at the sixth or seventh edge after the pin rose.
   * - Core reset in the stream
     - The words of the slot cut by a core reset must be an in-order prefix of
       the expected ones, and every word after the reset is exact.
   * - Unknown values
     - ``smp_ready``, ``res_valid`` and ``cfg_ack`` are never X after reset.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Covered by
   * - R1
     - ``hopping``, and ``random`` and ``all_shifts`` where maps differ per
       symbol
   * - R2
     - ``backpressure``, ``random``
   * - R3
     - ``idle``, and the beat offered right after every core reset in
       ``core_reset``
   * - R4
     - ``ports``, and every run through the model's spatial DFT
   * - R5
     - ``one_symbol`` and ``workload`` through ``slot_latency_cycles``
   * - R6
     - ``all_shifts``
   * - R7
     - ``core_reset``, ``cfg_reset``
   * - R8
     - ``cfg_reset``
   * - R9
     - ``errors``
   * - R10
     - ``slot_latency_cycles`` of every run with ``res_ready`` held high
   * - R11
     - No bench run. It is a limit on size.

Case files
----------

Each run has a folder ``tests/cases/NAME/`` with three files that
``model/gen_cases.py`` writes. Their first line says so. Do not edit them by
hand.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``program.hex``
     - 128-bit commands: operation [127:120] and operands a [119:96],
       b [95:64], c [63:32], d [31:0]. The first is a header whose a is the
       number of expected words and markers.
   * - ``samples.hex``
     - 24 beats of 256 bits per RB-symbol block, in sending order
   * - ``expect.hex``
     - 96-bit entries: flags [95:88] (bit 0 marks where a core reset may cut
       the words before it, bits 1 to 3 mark the words that the figures are
       measured on), figure id [87:80], RB count [79:64] and the result word
       [63:0]

A ``SEND`` command names a tag, a block, idle cycles before the RB-symbol,
the share of cycles left as gaps, a beat count for a partial RB-symbol, and
an optional beat after which the bench cuts the stream with a core reset of
60 cycles.

Limits
------

These points are not checked, or only loosely.

- An RB-symbol refused for a repeated tag or as the 86th is taken as
  dropped, so it sets ``DROP`` and counts in ``DROP_COUNT``. The interface
  says "dropped" there without naming the counter, and the bench holds the
  design to this reading.
- After the stream is cut by a core reset, the continued RB-symbol may be
  dropped or taken by the half armed during the reset, depending on when the
  arm is seen. The drop counter may then be one higher than the model's, and
  ``DROP`` is not checked.
- A slot count that steps in the cycles just before a core reset may or may
  not reach ``SLOT_COUNT`` before the copy holds, so that read accepts
  either value.
- Which of two events that reach ``ERROR`` in one cycle wins, and error
  events that cross during a register reset, are not checked.
- A difference of one LSB in the spatial DFT is often rounded away in the
  12-bit cyclic-shift transform, so ``ports`` catches most but not all of
  them. The unit models are the reference there.
- Scan chains are not exercised, because they are stitched after placement.
