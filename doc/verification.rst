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

The bench runs on the cases in ``tests/cases/grp_NAME/``, which the model
writes for the sources with the sequence group check. ``make cases-check``
writes every run from the model into the build folder (``model/gen_cases.py
--cases DIR``, which names each folder with the ``grp_`` prefix) and
compares it with the committed folder, and CI runs it. Every run reads all
ten ``ERROR`` bits at each check, so ``GROUP`` must stay clear wherever the
tables hold groups 0 to 29. The locked cases of release 1.2 and 2.0
(``tests/cases/eco_NAME/``) and of release 1.1 (``tests/cases/NAME/``) stay
beside them and are not written again. Outside commands, this document
names the runs without their prefix.

Sign-off's bench check builds the bench and runs the twelve runs that
``design.json`` lists:

.. code-block:: sh

   signoff run signoff/pucch_det.toml --only lock,design,bench -j 3 --out build/verif/bench

``make bench`` runs the same twelve runs in the team's simulator,
four-state. A run passes only if its last line is ``BENCH PASS``. Any
mismatch prints ``BENCH FAIL`` with the expected and the seen value and
raises ``$error``. The locked Verilator script ``tb/run_verilator.sh``
lists the unprefixed runs of release 1.1. On the mainline's RTL those runs
fail at their first changed word (Design review of pucch_det, R14), so the
script serves only a clone of release 1.1.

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

   +test=grp_workload      +test=grp_one_symbol   +test=grp_partial
   +test=grp_idle          +test=grp_core_reset   +test=grp_cfg_reset
   +test=grp_backpressure  +test=grp_hopping      +test=grp_all_shifts
   +test=grp_errors        +test=grp_ports        +test=grp_random +seed=7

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
       different from the arrival order. Then two slots of RB 0 to 84 at
       symbol 0 with unused shifts, so that every RB needs a covariance: one
       one-bit UE each, and one to three UEs on distinct shifts each, sent
       back to back at one beat per cycle.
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
       the back end waits. A fourth slot of six one-bit UEs per RB is then
       sent with ``res_ready`` held low for 3,000 cycles. The result credits
       and the record queue run out, and a missing entry is reached with no
       credit left.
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
       hypothesis of a detected UE). A third slot holds three RBs built from
       noise-free tones, each on one kept beam and one shift: one whose
       largest diagonal rounds up to 2^19 at the noise floor chosen for it,
       one with a block exponent of 4 and a small positive Im R_32, and one
       whose strongest vector has its row 3 imaginary whitening sum 1 to 3
       above a rounding point. Six slots follow with RBs that have samples
       and no valid UE: a two-symbol one ahead of a decided one-symbol RB
       (twice, in both halves), one alone in a slot, and one- and
       two-symbol ones between decided RBs.
     - ``slot_latency_cycles``
   * - ``errors``
     - Register map and reset values, unused addresses, ``COUNT`` above 128,
       drops with no armed half, an empty table, a missing last flag, a
       repeated tag and a tag repeated in the 25th beat, an 86th RB-symbol,
       an arm in the middle of its slot, an arm after its slot passed
       (released as missed while the next slot uses its own table), both
       halves armed with one slot number, writes and a second arm to an
       owned half, and a table entry whose samples never arrive. Then one
       RB-symbol that closes two halves (filling half 0 and missed half 1,
       the reverse, and two missed halves), entries with no valid UE with and
       without samples, a noise floor of 0, and twelve trials in which
       ``DROP`` is cleared one or two register cycles after a drop. Since
       release 2.1 (``grp_errors``): groups 30 and 31 to word 0 of each half
       (``GROUP`` set, kept by a clear of the other bits, cleared by writing
       1), groups 29 and 28 to word 0 and all ones in bits [18:14] of word 1
       (clear), a refused write of group 30 to an owned half
       (``TABLE_OWNED`` alone), register resets with the bit set, the first
       access after each reading ``ERROR``, and a core reset alone with the
       bit set, ``ERROR`` read while the core is held and after.
     - 
   * - ``ports``
     - Four slots whose samples are impulses on single ports, full-scale
       random vectors, extreme values that saturate the spatial DFT and
       alternating signs, with ``BEAMS`` chosen so that all 16 beams are kept
       once. Since release 2.1 (``grp_ports``), a fifth slot of RBs with
       groups 30 and 31 (both symbols, mixed, and one-symbol), each beside a
       twin RB with the groups folded onto 0 and 1 and the same samples,
       whose words the generator requires to equal; the last table write
       before the arm has group 30, and a write after it is refused.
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
   * - R12
     - No bench run. It is covered on the routed layout by the clock report
       and the SRAM input hold.
   * - R13
     - No bench run. It is covered by the clock report in shift.

Case files
----------

Each run has a folder ``tests/cases/grp_NAME/`` with three files that
``model/gen_cases.py`` wrote. Their first line says so and names the run
without its prefix. Do not edit them by hand.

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

The unprefixed folders hold the cases of release 1.1, which its release
commit ``78ba4ec`` runs. Against them the sample exponent gives 1,286 of
the 1,480 decision words of the twelve runs another metric (``workload``
300 of 328, ``ports`` 18 of 66) and three DTX words another hypothesis
field, and it changes no ACK or DTX flag.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over the twelve runs and injects
mutants into the RTL. The figures below come from sign-off's function checks
on the RTL of release 3.0 (run r21). The same checks alone run as:

.. code-block:: sh

   signoff run signoff/pucch_det.toml --only lock,design,bench,coverage,mutants -j 3 --out build/verif/final

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Check
     - Result
     - Bar
   * - Lines
     - 99.24% (2,364 of 2,382)
     - 90%
   * - Branches
     - 98.44% (947 of 962)
     - 90%
   * - Mutants over all modules
     - 28 of 30 caught (93.3%)
     - 85%
   * - Mutants in control logic
     - 17 of 20 caught (85%)
     - 70%

No line or branch of the sample exponent is left uncovered. One mutant fell
in it, a bit of the shifter at the store's read port, and ``ports``
catches it. The twelve runs take about 6 s of simulation.

On the RTL of release 1.1 (run r15) the same checks reached 99.2% of lines
and 98.5% of branches and caught 29 of 30 mutants. Before the runs were
extended, the bench had reached 98.5% of lines and 97.4% of branches there,
and caught 26 of the 30 mutants drawn over all modules. The extensions of
``backpressure``, ``all_shifts`` and ``errors`` reach ten more branches and
catch three more mutants.

The points that stay uncovered are listed in ``coverage/uncovered.txt`` of
the run. One is excluded in ``signoff/pucch_det.toml``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Point
     - Why no run reaches it
   * - ``rb_seq`` default state (excluded)
     - ``state`` is only loaded with the six codes of ``state_t``.
   * - ``glrt`` default walk state
     - Same as above, for the three codes of ``walk_state_t``. It is not
       excluded because the other two ``default:`` lines of the module are
       reached and share its text.
   * - ``grid_buf`` read select without a pending read
     - The unit clock runs only in the cycle after a read, and otherwise
       only with ``scan_en`` high.
   * - ``mac_array`` energy cycle with no quad, ``whiten`` quad after a
       closing quad
     - At ``NUM_MULT`` = 4 the array has one lane group, so an energy cycle
       always takes one quad and a cycle never holds a second one.
   * - ``grid_wr`` release while the arm request is high
     - The request falls three to four ``cfg_clk`` cycles after the take,
       and no run closes and releases a half that quickly.
   * - ``glrt`` metric saturation, ``whiten`` z saturation
     - No run reaches them. Both need a nearly singular covariance together
       with full-scale vectors aligned to the factor.
   * - ``chol`` rounding carries and saturation (six points)
     - Numerical corners of the factorization that the covariances of the
       runs do not reach.

Five mutants survive the bench of release 3.0: 8, 15, 93, 95 and 111, of
which mutant 94 of earlier draws is no longer one. None of them changes a
result word of the twelve runs, so the bench cannot see them at the ports.
The clock gating test below catches 15, 93, 94, 95 and 111, and the
back-end unit test catches mutant 8. Each is kept as a patch
of the RTL that plants it in a copy for ``patch -p1``:
``tests/mutants/NUMBER.patch`` for the five and
``tests/mutants/back_end/8.patch`` for mutant 8. The three hand mutants of
the sequence group check (Design review of pucch_det, R24) stand in
``tests/mutants/group/``, and the ``errors`` run fails on each. Sign-off's
faults check plants every one of these patches and runs the test that
catches it.

.. list-table::
   :header-rows: 1
   :widths: 7 23 36 34

   * - Mutant
     - Change
     - Why the bench misses it
     - Caught by
   * - 15
     - Test enable of the ``cov_acc`` unit gate stuck at 1
     - The unit clock also runs in idle cycles. The registers behind it then
       load idle inputs that nothing reads, so no output changes.
     - Gating test, test enable and back-end unit gate rules, in 12 of 12
       runs: ``clock gate u_cov_acc.u_unit_gate has its test enable at 1
       while scan_en is low``
   * - 111
     - ``cs_xform`` unit gate also opened while a job waits for
       ``store_ready``
     - As above.
     - Gating test, transform unit gate rule, in 12 of 12 runs: ``cs_xform
       unit gate open with nothing in flight``
   * - 95
     - ``cs_xform`` busy term without the row enables
     - The unit clock stops for one cycle after the last row of a job when
       nothing else is in flight, so the job's vectors leave one cycle later.
       Words and their order do not change, and the interface gives no
       cycle-exact result timing.
     - Gating test, transform unit gate and vector timing rules, in 9 of 12
       runs: ``cs_xform: symbol 0 shift 0 left 6 edges after its last row,
       expected 5``. In ``partial``, ``workload`` and ``hopping`` the last
       row of every job arrives while an earlier symbol still drains.
   * - 93
     - Reset of the ``chol`` step counter ``ahead[0]`` inverted
     - The counter is no longer cleared in reset, and is cleared instead in
       every cycle in which context 0 is neither started nor live. Every use
       of it is qualified by ``live`` or ``run``, so no run shows it at the
       ports. The equivalence checker gives no answer (see below).
     - Gating test, ``chol`` reset rule, in 12 of 12 runs: ``chol control
       register ahead[0] is 2 after two reset edges, not 0``. The counter
       keeps the value that it had when the first reset came.
   * - 94
     - Gate enable of covariance term 8 stuck at 1
     - Term 8 then also adds the products of cycle 4 of other tasks. That
       shows only if a whitening task runs between two covariance tasks of
       one RB. At four multipliers the transform delivers an RB's vectors
       faster than the array takes them, and a whitening task fetched ahead
       of them holds them back until its factor is ready. A scan of 30 RB
       pairs, with the unused vectors moved over both symbols, never gave
       that order.
     - Gating test, covariance term rule, in 12 of 12 runs: ``cov_acc term
       8 gate open with no covariance product for it``
   * - 8
     - Bit 2 of the whitening sum of output 7 (imaginary z of beam 3)
       cleared ahead of its last product
     - The sum loses 4 LSB only when the products before it set that bit,
       and the rounding of z at bit 17 hides the loss unless the sum sits
       just above a rounding point.
     - Back-end unit test, ``rounding`` set, 5 of its 97 words wrong at 4
       lanes and 1 at 8 and 12 lanes: ``FAIL 4 lanes, rounding set``

You repeat the gating test's part with the command below. It runs the
gating test on the clean RTL, which must pass, and then on a patched copy of
the RTL for each patch in ``tests/mutants/``, which must fail. It does not
run ``tests/mutants/back_end/``. The line of each mutant gives the number of
runs that failed and the first failure, and a patch that the test does not
catch fails the command. It took about 4 minutes on three cores. Given a
patch that changes only a comment, it reported the patch as not caught and
failed.

.. code-block:: sh

   tests/mutants/run.sh                  # all patches, or name some: 93 95
   tests/mutants/run.sh --jobs 1         # build on one core

For mutant 8 you apply ``tests/mutants/back_end/8.patch`` with ``patch -p1``
in a scratch clone and run ``make unit-back-end`` there, which must print
``FAIL 4 lanes, rounding set``.

Mutant 93 was also given to the equivalence checker, on ``chol`` alone
(``chol`` is the same in releases 1.1 and 1.2):

.. code-block:: sh

   tools/mutant_proof.sh tests/mutants/93.patch chol

The script writes the unit from the RTL and from a patched copy, lowers both
to gate cells in the same way, and asks whether both give the same outputs in
every cycle after a common reset, with registers free to differ. It ended
undecided (exit 2) at its budget of 1,200 s on three cores. A second run
(``--budget 3600 --threads 2``, with a larger share of the budget for the
search) ended undecided in the same way after 2,100 s. The checker paired
``ahead[0]`` of the two designs by name, saw the pair differ and found no run
in which a port differs, but it found no relation between the registers that
proves the outputs equal. The mutant is therefore not shown to be
equivalent, and the reset rule of the gating test is what catches it. Given
the patch of mutant 95 and ``cs_xform``, the same script reports a
difference in 19 s.

Three mutants of release 1.1's earlier draw are caught since the runs were
extended. The ``DROP`` event that reaches ``ERROR`` for two cycles instead
of one fails the clear after a drop in ``errors``. A bit of Im R_32 stuck at
1 and a bit cleared in a whitening sum fail the crafted slot of
``all_shifts``. To repeat one mutant of a sign-off draw, run the command in
``mutants/runs/NUMBER.log.cmd`` of the sign-off output.

Clock gating test
-----------------

The specification makes clock gating part of the design (see its Power
section). Every unit has a unit gate that stops its clock when nothing is in
flight, and fine gates below it follow the load enables of wide register
groups. A gate that opens too often or a cycle late changes no result word,
so the bench cannot check it at the ports. The gating test runs the bench
unchanged inside a wrapper top, ``gating_tb`` in
``tests/gating/gating_tb.sv``, which reads the gate cells and the handshakes
of the units in ``dut`` by their hierarchical names and checks the rules
below in every ``core_clk`` cycle. A monitor is bound into every instance of
the clock gate cell model, and another into each SRAM wrapper for each clock
pin of its macro, twelve in all.

You run it from the top of the repository, or as ``make gating``:

.. code-block:: sh

   tests/gating/run.sh                   # all twelve runs, or name some: eco_idle eco_partial
   tests/gating/run.sh --rtl-dir DIR     # the RTL from another folder
   tests/gating/run.sh --root DIR        # the cases from another project's root
   tests/gating/run.sh --build DIR --jobs 3

The script builds the design, the bench and the wrapper in Verilator under
``build/gating/verilator/`` and replays the twelve runs of the bench with
their cases from ``tests/cases/eco_NAME/``. As in sign-off, every register
powers up at all ones. Each run prints one line with its counts, and each
failure is printed once as ``GATING FAIL`` with the time and the rule. A
run passes only if the bench ends in ``BENCH PASS`` and the wrapper in
``GATING PASS``. The script ends with the count of passed and failed runs
and ``gating: PASS`` or ``gating: FAIL``, and exits non-zero on any
failure, a failed build or no run.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Rule
     - Check
     - From the specification
   * - Test enable
     - The test enable of every gate, the SRAM clock gates included, is low
       at every edge of its clock, since the bench holds ``scan_en`` low.
     - Test
   * - Idle window
     - No gate passes a clock edge from the release of both resets to the
       first register access, beat or core reset. That is 12,002 cycles in
       ``idle`` and 6 in most other runs.
     - Power
   * - ``cs_xform`` unit gate
     - The gate passes the edge that ends a cycle exactly when, in the cycle
       before, a job was offered with ``store_ready`` high, a job was in
       flight (from its handshake to its last vector) or the unit was in
       reset.
     - Cyclic-shift transform, Clock gating
   * - ``cs_xform`` vector timing
     - Shift 0 of every symbol leaves at edge 5 and shift 11 at edge 16,
       counted from the edge that captures the symbol's last row.
     - Cyclic-shift transform, Cycle plan
   * - Back-end unit gates
     - The gates of ``cov_acc``, ``mac_array`` and ``whiten`` pass the edge
       that ends a cycle exactly when a slot is held in that cycle or the
       units were in reset in the cycle before. A job holds a slot from its
       handshake at the transform until ``glrt`` frees it. The ``glrt`` gate
       must pass these edges too, and may pass more for its word pipeline.
     - Back end, Vector store and slots, and Clock gating
   * - Covariance terms
     - The gate of term m passes exactly the edges that end a cycle in which
       product 2m or 2m + 1 of a covariance task arrives, for all 16 terms.
     - Back end, Covariance and Clock gating
   * - ``chol`` unit gate
     - The gate passes the edge that ends a cycle exactly when, in the cycle
       before, ``in_valid`` was high, a context was in use (from its transfer
       until its result is taken) or the unit was in reset.
     - Factorization, Clock gating
   * - ``chol`` reset
     - After two edges in reset, every control register of the unit
       (``busy``, ``run``, ``live``, ``count``, ``ahead``, ``arm``,
       ``head``, ``tail``) is 0.
     - Factorization, Clock gating
   * - SRAM clock pins
     - Edges are counted at the macro pin (``clk`` of the eight grid SRAMs,
       ``wclk`` and ``rclk`` of the two table SRAMs) in every cycle of the
       pin's own clock, against the macro's enable at that pin (``ce_in``,
       ``wen_in``, ``ren_in``). A cycle fails with an edge and the enable
       low, with the enable high and no edge, or with more than one edge. Any
       edge in the idle window fails. The run fails unless all twelve pins
       are watched.
     - Power, Memory wrappers and models

On the current RTL all twelve runs pass, with 6.86 million checks and 1,030
symbols timed (``tests/gating/run.sh``). Each run also prints the edges seen
at the twelve SRAM clock pins, and a run without that line fails. The build
takes about 50 s on three cores and the twelve runs about 15 s. Each of the
five patches in ``tests/mutants/`` makes the test fail, as the table of
surviving mutants shows.

The patch ``tests/faults/sram_gate_open.patch`` ties the enable of the write
clock gate in ``sram_table`` to 1, so the write clocks of both tables run in
every ``cfg_clk`` cycle. The macros still write only with their enable high,
so the bench passes in all twelve runs. The gating test fails in all twelve,
each with this line and the same for table 1:

.. code-block:: text

   GATING FAIL SRAM clock u_alloc_tab.g_table[0].u_sram.u_macro/wclk: edge with its enable low

The eleven runs that have an idle window also report edges in it, at the
SRAM pins and at both write gates.

The test has these limits.

- Outside the idle window, only the unit gates of ``cs_xform``, the back end
  and ``chol``, the gates of the covariance terms and the twelve SRAM clock
  pins are checked. The gates of the front end, the control units and the
  result port, and the other fine gates, are checked only in the idle window
  and for their test enable.
- The rules name units, ports, gate instances, the ``chol`` control
  registers, the SRAM wrappers and the macro pins of the RTL. A renamed one
  stops the build or leaves a pin unwatched, and the test fails.
- ``core_reset`` has no idle window, because it offers beats as soon as
  the resets are released.

Back-end unit test
------------------

The back-end unit test (``make unit-back-end``) runs the four units of the
back end at 4, 8 and 12 lanes against the model (Specification of
pucch_det, section Model and unit test). On the mainline it passes all 36
of its checks, the scale check included: with the samples doubled and the
noise floor times 4, all 266 decision words are equal bit for bit. Its
``alternate`` set of back-to-back two-symbol RBs at h = 7 and h = 0 under
full load checks that each whitening task carries the exponent of its own
RB (Design review of pucch_det, R15). With the exponent read from the slot
at the buffer write in place of the tag, that set fails 22 of its 181 words
at each lane count. Its ``rounding`` set of 48 one-symbol RBs at h = 0,
whose whitening sums sit just above a rounding point one output at a time,
catches mutant 8.

In release 1.1, which has no sample exponent, the scale check was a listed
miss. One of the 266 decision words differed, and the metrics were up to
4.89% apart against the check's 2% bar, because z is rounded at the sample
LSB and not at the level of the RB (Specification of pucch_det, section
Scale check). The bench's ``all_shifts`` run, whose scaled slot must give
the same decisions, passed in release 1.1 and passes on the mainline.

Faults planted by sign-off
--------------------------

Sign-off's faults check damages a copy of the design or of the last flow
run's outputs, runs one of the project's own checks on it, and requires the
check to fail with the given line. Checks on the flow's outputs run through
Makefile targets that rebuild no stage.

.. list-table::
   :header-rows: 1
   :widths: 20 36 18 26

   * - Fault
     - Damage
     - Check
     - Must print
   * - ``scan_link_skips_flop``
     - Chain 3 of the routed netlist skips a flop
     - scan shift
     - ``scan shift: chain 3 FAILS``
   * - ``slow_sram_clock``
     - A slow wire in the SPEF to ``clk`` of
       ``u_grid_buf.g_pair[0].g_half[0].u_sram.u_macro``
     - clock report
     - that pin with ``MISS``
   * - ``res_valid_flop_held``
     - The output flop of ``res_valid`` never leaves its start state
     - four-state
     - ``four state: res_valid is x``
   * - ``cells_placed_twice``
     - Every standard cell of the routed DEF listed twice
     - utilization
     - ``utilization: FAIL,``
   * - ``all_cells_slvt``
     - Every LVT cell of the routed netlist renamed to SLVT
     - Vt mix
     - ``vt_share: FAIL, SLVT is 100.0%``
   * - ``idle_at_full_load``
     - The full-load power reports given as the idle ones
     - power ratios
     - ``ratios: FAIL idle is 100.0% of full load``
   * - ``idle_srams_clocked``
     - The SRAM power of the idle report raised to 32.624 mW, what the ten
       SRAMs drew at idle in release 1.0 with their clocks free
     - power ratios
     - ``ratios: FAIL idle with SRAMs is``
   * - ``spare_buffer_removed``
     - A spare buffer taken out of its island in the routed DEF
     - spare check
     - ``spares: FAIL``
   * - ``mutant_8``
     - ``tests/mutants/back_end/8.patch``
     - back-end unit test
     - ``FAIL 4 lanes, rounding set``
   * - ``mutant_15``, ``mutant_93``, ``mutant_94``, ``mutant_95``,
       ``mutant_111``
     - The patches in ``tests/mutants/``
     - clock gating test
     - The lines in the table of surviving mutants
   * - ``sram_gate_open``
     - ``tests/faults/sram_gate_open.patch``, both table write clocks free
     - clock gating test
     - ``SRAM clock u_alloc_tab.g_table[0].u_sram.u_macro/wclk: edge with
       its enable low``

The spare check holds the spare-cell islands of the layout to their table
(Specification of pucch_det, section Physical design).

The power measurement checks two things about the SRAMs besides the
standard-cell ratios (see the specification, section Power). The block's
power with the SRAMs counted must be at idle at most 15% of the same at full
load, and no SRAM clock pin may toggle in the idle window. On the activity
of release 1.0, whose SRAM clocks were free, the ratio with the SRAMs read
64.9% and all twelve SRAM clock pins toggled, so both checks failed while
the two standard-cell ratios passed.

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
- Scan chains are not exercised by the bench, because they are stitched
  after placement. The scan shift check in ``tests/scan_shift/`` shifts
  patterns through every chain of the stitched netlist (see the section on
  test checks in the specification). The change of ``scan_en`` between
  shift and capture is not simulated. Sign-off's timing checks it in the
  shift mode, where ``scan_en`` is an input with 3 ns of the 10 ns scan
  clock (30%) to every pin that it reaches: the scan flops' ``SE`` pins,
  the test enables of the clock gates and the SRAM enables. In the
  functional mode ``scan_en`` is held at 0.
- The clear of ``DROP`` in ``errors`` relies on two drops that leave the pins
  45 core cycles (40.005 ns) apart reaching ``ERROR`` eight ``cfg_clk``
  cycles apart. A drop that reached the register side within 5 ps of a
  ``cfg_clk`` edge would break this, and the run could then fail without a
  design fault.
