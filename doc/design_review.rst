Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below has the case that fails,
its severity, the fix that the specification now carries and the testbench run
or flow run that covers it. Run names are the testbench's ``+test=`` names
(see the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One table entry per RB cannot follow cyclic-shift hopping. With
       hopping offsets 0 and 6 in symbols 12 and 13, each hypothesis adds one
       signal symbol to one noise symbol, and a UE that moves onto an unused
       shift is whitened away.
     - high
     - One entry per RB-symbol with its own UE map, and a join bit that ties
       the two entries of a two-symbol RB. The sequencer reads one or two
       entries per RB.
     - ``hopping``
   * - R2
     - A registered ``res_ready`` loads the next word on the edge at which the
       neighbor has just lowered ready, so one word is lost and another
       repeated at every back-pressure event.
     - high
     - ``res_ready`` drives the output register's load enable and the FIFO
       pop in its own cycle, with the next word staged behind a 2:1 select.
     - ``backpressure``
   * - R3
     - The sample edge registers sat behind a clock gate enabled one cycle
       early, but ``smp_valid`` arrives 355 ps into the cycle of the first beat
       after a gap, so that beat was never captured.
     - high
     - ``smp_valid`` drives the enable of those gates within its cycle, a
       stated exception to the early-enable rule.
     - ``idle``
   * - R4
     - Rotators between stages 2 and 3 of a radix-2^2 pipeline change
       coefficient on six lanes every beat and round differently. An impulse
       of 1003 on port 2 gives beam 1 as 178 - 178j one way and 177 - 177j the
       other.
     - high
     - The reference paper's factorization: a butterfly across the two
       beats, the constant W16^m on lane m of the second, then an 8-point
       radix-2^2 DFT shared by both. The model computes in the same order.
     - sdft unit test, ``workload``
   * - R5
     - A fixed factorization interval of 56 cycles paces a slot of 85
       one-symbol RBs at 10 to 12 multipliers and misses the scaled latency
       bound.
     - high
     - Two RBs interleaved in the recurrence, an interval of at most 40
       cycles derived cycle by cycle, and both slot cases listed at 4, 8 and
       12 multipliers.
     - chol unit test, ``one_symbol``, ``workload``
   * - R6
     - With every shift used the covariance has no samples, and one to three
       unused vectors give a rank below four.
     - medium
     - Below four unused vectors the covariance is the half's noise floor on
       the diagonal.
     - ``all_shifts``
   * - R7
     - Toggle-based arming fired a spurious arm after a reset of one domain,
       with the previous slot's table or with default fields.
     - high
     - A level request and ownership handshake per half, in which a reset
       only lowers its own side's level.
     - ``core_reset``, ``cfg_reset``
   * - R8
     - The ownership mirror lagged two ``cfg_clk`` cycles, so a table write
       just after a register reset passed the check while the core read that
       table, and a second arm right after the first was accepted.
     - medium
     - ``cfg_ack`` stays low until the mirrors refill, and a half counts as
       owned from its arm request until the core's ownership has fallen.
     - ``cfg_reset``, ``errors``
   * - R9
     - An empty half never produced a word and so was never released, and a
       lost last flag let the next slot wrap the row counter.
     - medium
     - A done marker follows the last job of every half, also an empty one,
       and the grid writer closes a half on a repeated tag or an 86th
       RB-symbol.
     - ``errors``
   * - R10
     - The latency goal read the workload run alone and left the worst slot
       of other runs unbound.
     - medium
     - The goals use the worst figure of any run, and only runs with
       ``res_ready`` held high print the latency.
     - sign-off bench figures
   * - R11
     - The cell ceiling allows three times the planned logic.
     - medium, kept
     - The ceiling stays as locked. The planned size is held by setting
       ``NUM_MULT`` at the first synthesis and by the cell count in every run
       record.
     - run records

Second review
-------------

A second reading of the plan found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing tied a slot's samples to its own table. A half armed just
       after its slot started lost that slot, and every later slot was then
       decoded with the table of the slot before it, with no way for software
       to recover. Which armed half fills first was also open.
     - high
     - The tag carries the slot number modulo 4 in bits [15:14], and each
       half is armed with one. A half fills only with its own slot number, is
       closed when the number changes, and an armed half whose slot has passed
       is released as missed with an end-of-slot word. With two matching
       halves, half 0 fills first.
     - ``errors``
   * - S2
     - The decision divided by the noise floor in whitening and multiplied the
       threshold by it again, so the same signal-to-noise ratio gave a
       detection at one input level and DTX at another.
     - high
     - The statistic is the whitened energy corrected only for the number of
       summed vectors and the block exponent, which is 1 for the noise-floor
       covariance. It does not change when samples and noise floor are scaled
       together.
     - ``all_shifts`` (scaled slot)
   * - S3
     - A core reset after beat 6 of an RB-symbol left the front end on beat
       7, which was taken as beat 0, so ports 8 to 15 were paired with the
       next resource element's ports 0 to 7 until the next reset.
     - high
     - A tag change before 24 beats discards the partial RB-symbol, flags it
       and restarts the count at that beat.
     - ``core_reset``
   * - S4
     - The result of a table entry whose samples never arrived was undefined,
       and a match encoder that returns row 0 on a miss reported a decision
       from another RB's samples.
     - medium
     - An RB with any listed symbol missing reads no rows and returns one DTX
       word per UE with the missing flag, in table order.
     - ``errors``

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Case
     - Severity
     - Change
     - Covered by
   * - C1
     - Forward substitution z = L^-1 y on the shared array makes each used
       vector a chain of seven dependent steps through two-stage multipliers,
       so the array idles on RBs with few used vectors and its schedule
       depends on the data.
     - medium
     - The factorization unit also forms the inverse factor W = L^-1 with its
       own multipliers, inside its 40-cycle interval. The array then computes
       z = W y, 32 independent products per used vector, which keeps the
       plan's array budget.
     - chol unit test, back-end unit test, ``workload``

Review of release 1.1
---------------------

Release 1.1 gates every SRAM clock pin in its memory wrapper (see the
specification, section Power). The change was reviewed in the same way as the
plan, by reading only, from the requirements, the plan and the released RTL,
constraints and clock tree scripts. It found two more cases. The figures that
cover them come from the routed layout of release 1.1, run r15.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The SRAM branch steps of the clock tree can't take a gate in front of
       the macro pin. The clock tree stage took every block pin named
       ``clk``, ``rclk`` or ``wclk`` off its net as a root of its own. With
       the gate, that net is the gate's output, which has no register
       leaves, and the stage stops. The SRAM branch step looked for the macro
       pin on the buffer's output net and found the gate instead. Without the
       branch step, the tree treats the gate's clock pin as an ordinary sink
       at the mean, so the macro pin lands one gate delay late. That is about
       83 ps at SS, beyond the clock report's 44.5 ps, and about 40 ps of
       hold lost at FF on the roughly 1,390 SRAM input pins, whose worst
       hold slack was +5.7 ps in release 1.0.
     - high
     - Gate and macro are one sink. The clock tree stage takes each SRAM
       clock gate off the tree, builds the tree and hangs the gate on a copy
       of a tree buffer. The branch step finds the macro pin behind the gate,
       and stops with a message if it can't. It picks the tap net, about one
       gate delay earlier than the registers', and the buffer size so that
       the macro pin, gate included, lies within 12 ps of its clock's mean
       register latency.
     - ``make clock-report`` with all twelve SRAM pins (-21.5 to +11.7 ps
       at SS against 44.5 ps), and the SRAM input hold in the worst paths
       report (+11.8 ps at FF), on the routed layout of run r15
   * - R13
     - A test enable tied low stops the SRAM clocks in shift, against the
       rule that every clock gate is open in shift. ``scan_en`` forces the
       gate enables low in shift, so static timing would find no clock at any
       of the twelve SRAM pins there, and no sign-off check would flag it.
     - low
     - The test enable of each SRAM clock gate is ``scan_en``. The macros'
       enables stay forced low in shift, as in release 1.0.
     - ``make clock-report-shift``, which lists the twelve SRAM pins as
       clocked (run r15)

Release 1.1 also closes an open point of release 1.0 (Release notes of
pucch_det 1.0, section Open items). Both modes held ``scan_en`` by case
analysis, so its tree of 671 buffers and inverters, 17 levels deep, to 30,492
scan-enable pins, 484 clock gate test enables and the SRAM enables was timed
in neither mode. The shift mode now times ``scan_en`` as an input, and the
functional mode still holds it at 0.

Review of release 1.2
---------------------

Release 1.2 added a sample exponent to the back end (see the specification,
section Arithmetic), made as a functional ECO on the routed database of
release 1.1. The sources of release 2.0 carry the change. It was reviewed in
the same way, by reading only, from the requirements, the plan and the
released RTL, model, back-end unit test, the flow's ECO stage and the run
record of release 1.1. The model's proposal was run, and no flow. The review
found three more cases, which the table gives as they stood for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The patched RTL fails every locked testbench run. The testbench reads
       its cases from ``tests/cases/`` under the project root, where sign-off
       runs it, so cases changed in a patched copy never reach it. The
       sample exponent changes the metric of 1,286 of the 1,480 decision
       words of the twelve runs (``workload`` 300 of 328, ``ports`` 18 of
       66) and the hypothesis of three DTX words, so all twelve runs fail at
       their first changed word, with the gate-level runs and mutants after
       them.
     - high
     - The patched model generates the ECO's cases into new folders
       ``tests/cases/eco_*`` beside the locked ones, and the ECO's design
       file runs the unchanged testbench on them with the patched RTL. The
       cases and testbench of release 1.1 stay locked. Release 2.0's design
       description runs the same ``eco_*`` runs on its sources.
     - the twelve ``eco_*`` runs of the unchanged testbench on the RTL of
       release 1.2 and of the mainline, and the release 1.1 runs at its
       release commit
   * - R15
     - ``h`` kept per slot is read after ``whiten`` has moved to the next RB.
       At ``NUM_MULT`` = 4 a task takes 8 cycles, and the last three tasks
       of an RB reach the rounding 5 to 20 cycles after the slot index has
       moved on. With an RB at h = 7 (largest sample 15) followed by one at
       h = 0, a one-bit UE's ACK hypothesis loses 7 bits and is reported as
       NACK or DTX. Keeping ``h`` beside the factor fails the same way.
     - medium
     - ``h`` is captured as a tag when a whitening task is taken from the
       store, as the store's read slot is, and the shift at the store's read
       port uses the tag. Covariance reads on the same port take a tag of 0
       and are never shifted.
     - back-end unit test, back-to-back RBs alternating h = 7 and h = 0
       under sustained load at 4, 8 and 12 multipliers
   * - R16
     - The final stage places filler and decap cells after the ECO stage, so
       every row site of the final database that logic does not use holds
       fill. With every unchanged cell locked, the new cells have nowhere to
       go, and removing fill makes the ``[frozen]`` placement check report
       each removed filler.
     - low
     - The ECO starts from the routed database before fill and places fill
       again after it. The ``[frozen]`` comparison starts from that same
       database. For release 1.2 that was the ECO stage's output, and on the
       mainline it is the output of the repair round ahead of fill.
     - the ECO's run from the database before fill, and the ``[frozen]``
       placement item of its sign-off configuration with only the swept
       cells named as exceptions

Review of release 2.0
---------------------

Release 2.0 implements release 1.2's function again from the RTL with
spare-cell islands. Its plan was reviewed by reading only, from the
requirements, the plan and the flow of release 1.1, before any run. The
review found four cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Spare flops are stitched into the chains, so the islands exist when
       the stitch stage runs, and its last loop removes every tie, buffer or
       delay cell whose output has no load, dont_touch or not. About three
       cells of each island would go without a message, and a later ECO
       would find no buffer or delay cell for a hold or slew fix.
     - high
     - The islands are made after global placement and before stitching,
       the stitch stage's sweep skips dont_touch and spare cells, and an
       own check counts each island's cells by type against the table of
       the physical design document.
     - ``make spares-check`` on the final DEF and on the stitched placement
       in CI, and sign-off's fault that removes a spare buffer (run r19)
   * - R18
     - A spare flop behind a unit clock gate can't capture while its unit
       is idle, so a fix that wakes the unit or holds its gate open can't
       use it. The register port's unit gate opens only after a write, and
       the gates of ``sdft`` and ``grid_buf`` stay closed in reset, so a
       flop behind them stays unknown until the unit's first job.
     - high
     - Every island has one flop on the ungated ``core_clk``, each
       north-centre island one more on the ungated ``cfg_clk``, and the
       others are behind unit gates that open in reset. The physical design
       document lists each island's clocks, and the idle power check counts
       the free-running flops.
     - the clock report, which lists the spare flops by clock in both
       modes, the spare check's clock trace, and the idle ratio of run r19
   * - R19
     - A regular 30 um grid through channel 0 falls on the SRAMs at the
       other channels, so channels 1 and 3 get no island and the SRAM
       write and read registers there lie 40 um or more from one.
     - low
     - A column of three islands stands on the centre line of every
       channel between two grid SRAMs, and the grid covers the rest.
     - the spare check's largest distance from a standard cell to an
       island, 20.5 um on run r19
   * - R20
     - "Sized for the metal-only ECO" had no sizing case behind it, while
       release 1.2's change needed 1,020 cells and 22 flops in about
       4,900 um2, which the islands of one region could never carry.
     - medium
     - The physical design document derives the island's contents from the
       largest metal-only change, about 40 gates and 4 flops within 30 um of
       any point, which three islands hold, and sends a larger change
       all-layer with the functional ECO tools.
     - the physical design document, section Spare cells, and the spare
       check's count of islands within 30 um of each cell

Review of release 2.1
---------------------

Release 2.1 adds ``ERROR`` bit 9, ``GROUP`` (see the specification, section
Sequence group check), made metal-only with the spare cells on the masks of
release 2.0. The review found five cases, which the table gives as they
stood for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The ECO is compared with a rebuilt release 2.0, not with the masks
       that were made, so a rebuild that differs from them goes unseen.
     - high
     - Digests of each GDS layer and of the final DEF's components from the
       release run of 2.0. The ECO stage stops unless the rebuilt start
       equals them.
     - the ECO stage's digest check, and the ``[frozen]`` base layers of the
       ECO's sign-off configuration
   * - R22
     - A fallback to the incremental router moves other nets and clock
       trunks, which the frozen ``clock_tree`` check does not see.
     - medium
     - Every other net is held as special wiring in the ECO's route, with
       no fallback.
     - the ECO's route, and the ``nets_rerouted`` goal and ``[frozen]``
       items of its sign-off configuration
   * - R23
     - One island has 8 logic gates, so the change draws on two or three
       islands, and the bound is not stated per cell type.
     - medium
     - A count of free spares by type near the error register before the
       change list, and the bound restated per type.
     - the ECO's spare count ahead of its change list
   * - R24
     - The listed cases pass an RTL that drops the word select, compares
       only bits [18:16], or clears the bit on a core reset.
     - medium
     - Cases for groups 29 and 28 on word 0, all ones in bits [18:14] of
       word 1, and a core reset alone with the bit set followed by an
       ``ERROR`` read.
     - ``grp_errors``, which fails on each of the three hand mutants in
       ``tests/mutants/group/``
   * - R25
     - Sign-off has no entry that pairs the spare flop with the RTL's
       register.
     - low
     - The reference synthesis would name that register after the spare
       instance if the proof could not pair them. Not needed: sign-off's
       proof pairs the spare flop with ``u_cfg_regs.error[9]`` by function.
     - sign-off's equivalence check against the reference synthesis, run
       r20

Review of release 3.0
---------------------

Release 3.0 changes the back end: an RB without a valid UE keeps its slot
until its last vector is stored, a whitening task enters the array's
prefetch only when the factor register holds its RB's factor, and the back
end holds eight RBs above eight lanes (Back end, sections Vector store and
slots, Multiplier array and Latency). The review of that plan found six
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - At 12 lanes with eight slots, covariance gains 10 cycles an RB on the
       factorization's 40-cycle interval. If a covariance task could enter
       the prefetch while the accumulators still hold the RB before, it
       would block the whitening that frees the factor register, and the
       chain would stop with seven RBs in flight.
     - medium
     - None in the RTL. ``cov_acc`` offers the next RB's covariance tasks
       only after the snapshot has taken the terms. The plan now says so,
       and gives the handshakes of ``cv_*`` and ``ch_*``.
     - unit test ``sparse`` and ``late_unused`` at 12 lanes with
       ``rtl/chol.sv``, and at every size with the stand-in, run r21
   * - R27
     - Read as 1024 / ``NUM_MULT`` cycles, the target interval is missed at
       5, 6, 7, 9, 10 and 11 lanes (216 against 205 at 5 lanes), and the
       42 + 1 slot misses its scaled bound at 6 and 7 lanes, because the
       energy uses whole lane groups.
     - medium
     - Not fixed in this release, which changes no array size. The
       requirements name the interval at 4, 8 and 12 lanes (256 to 86), and
       the implemented size is 4. The per-size intervals stand in the back
       end's section Throughput and the miss is listed in the README.
     - open
   * - R28
     - The slot time of about 170 cycles divided by four slots gives 42.5
       cycles an RB, which meets the bound at 12 lanes, so the plan's
       numbers did not support eight slots.
     - low
     - The plan gives the measured four-slot run: 48 cycles an RB, 4,150
       cycles from the first vector with ``rtl/chol.sv``, and slots held 171
       to 192 cycles.
     - unit test ``sparse`` at 12 lanes, run r21
   * - R29
     - The parity of a whitening task was not defined. If it followed the
       slot, an RB without a valid UE between two RBs would let the second
       RB's task pass against the first RB's factor.
     - low
     - The plan defines both parities: each toggles once for every RB that
       is whitened, and RBs without whitening change neither.
     - unit test ``empty_rows`` and ``mix``, run r21
   * - R30
     - A missing job with valid UEs could carry rows and be freed before its
       last vector, as an RB without a valid UE was.
     - low
     - Not a case: jobs with ``missing``, ``marker`` or ``missed`` have no
       rows and give one beat. The plan now says so where the slot is
       freed.
     - unit test ``mix``, whose missing jobs have one beat
   * - R31
     - Tags, gate counts and the store size were written for four slots.
     - low
     - Given for both slot counts.
     - this document set
