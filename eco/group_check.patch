diff -ruN a/doc/design_review.rst b/doc/design_review.rst
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -376,3 +376,63 @@
        all-layer with the functional ECO tools.
      - the physical design document, section Spare cells, and the spare
        check's count of islands within 30 um of each cell
+
+Review of release 2.1
+---------------------
+
+Release 2.1 adds ``ERROR`` bit 9, ``GROUP`` (see the specification, section
+Sequence group check), made metal-only with the spare cells on the masks of
+release 2.0. The review found five cases, which the table gives as they
+stood for the ECO.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 33 8 34 20
+
+   * - Id
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - R21
+     - The ECO is compared with a rebuilt release 2.0, not with the masks
+       that were made, so a rebuild that differs from them goes unseen.
+     - high
+     - Digests of each GDS layer and of the final DEF's components from the
+       release run of 2.0. The ECO stage stops unless the rebuilt start
+       equals them.
+     - the ECO stage's digest check, and the ``[frozen]`` base layers of the
+       ECO's sign-off configuration
+   * - R22
+     - A fallback to the incremental router moves other nets and clock
+       trunks, which the frozen ``clock_tree`` check does not see.
+     - medium
+     - Every other net is held as special wiring in the ECO's route, with
+       no fallback.
+     - the ECO's route, and the ``nets_rerouted`` goal and ``[frozen]``
+       items of its sign-off configuration
+   * - R23
+     - One island has 8 logic gates, so the change draws on two or three
+       islands, and the bound is not stated per cell type.
+     - medium
+     - A count of free spares by type near the error register before the
+       change list, and the bound restated per type.
+     - the ECO's spare count ahead of its change list
+   * - R24
+     - The listed cases pass an RTL that drops the word select, compares
+       only bits [18:16], or clears the bit on a core reset.
+     - medium
+     - Cases for groups 29 and 28 on word 0, all ones in bits [18:14] of
+       word 1, and a core reset alone with the bit set followed by an
+       ``ERROR`` read.
+     - ``grp_errors``, which fails on each of the three hand mutants in
+       ``eco/mutants/``
+   * - R25
+     - Sign-off has no entry that pairs the spare flop with the RTL's
+       register.
+     - low
+     - The reference synthesis would name that register after the spare
+       instance if the proof could not pair them. Not needed: sign-off's
+       proof pairs the spare flop with ``u_cfg_regs.error[9]`` by function.
+     - sign-off's equivalence check against the reference synthesis, run
+       r20
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -359,6 +359,8 @@
 decision of a UE whose statistics lie close together or near its DTX limit.
 You must therefore take the expected words from the model of the release
 under test. The ports and the word formats are those of release 1.1.
+Release 2.1 adds ``ERROR`` bit 9, ``GROUP``, and reads ``ID`` as
+0x50430002. Its result words are those of release 2.0.
 
 Register port
 -------------
@@ -387,7 +389,7 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x50430001
+     - 0x50430002 (0x50430001 before release 2.1)
    * - 0x001
      - ``STATUS``
      - RO
@@ -467,6 +469,11 @@
    * - 8
      - ``MISSING``
      - A table entry found no samples
+   * - 9
+     - ``GROUP``
+     - A table write was taken to word 0 of an entry (address bit 0 clear)
+       whose group field, bits [18:14] of the write data, holds 30 or 31.
+       The entry is written and used as given. Since release 2.1.
 
 Allocation table
 ~~~~~~~~~~~~~~~~
@@ -496,7 +503,8 @@
      - The next entry is the second symbol of the same RB
    * - [18:14]
      - group
-     - Sequence group u, 0 to 29
+     - Sequence group u, 0 to 29. 30 and 31 are taken as 0 and 1, and
+       their write sets ``GROUP``.
    * - [26:19]
      - threshold
      - DTX threshold, unsigned with four fraction bits
@@ -549,6 +557,13 @@
        An RB-symbol with that slot number that starts within ten cycles after
        the last beat of the RB-symbol with the last flag is dropped. One that
        starts later goes to half 1.
+   * - Table write with group 30 or 31, then arm of the same half
+     - The write lands before the arm, is used and sets ``GROUP``.
+   * - Arm, then table write with group 30 or 31 to the same half
+     - The write is ignored and sets ``TABLE_OWNED`` alone.
+   * - Table write with group 30 or 31, then read of ``ERROR``
+     - The read returns ``GROUP`` set. The bit is set at the edge that
+       takes the write, so a write of 1 to it in a later access clears it.
    * - Read of ``ERROR`` in the cycle an event arrives
      - The read returns the value before the event. The bit is set after it.
    * - Write of 1 to an ``ERROR`` bit in the cycle an event sets it
@@ -574,13 +589,15 @@
 halves without end-of-slot words. ``smp_ready`` and ``res_valid`` stay low
 until it ends. The first beat offered in the first cycle after it ends is
 accepted and taken as beat 0 of an RB-symbol. Register accesses are still
-served while the core is in reset, ``STATUS[4]`` is set, and the counter
-registers hold their last value. After the reset the core's counters restart
+served while the core is in reset, ``STATUS[4]`` is set, the counter
+registers hold their last value, and ``ERROR`` keeps its bits, ``GROUP``
+included. After the reset the core's counters restart
 at 0, and an arm request still pending is taken again, so a half armed before
 the core reset is owned again afterwards with the fields that were armed.
 
 A register reset alone returns every register to its reset value, clears
-``ERROR`` and lowers both arm requests, and holds ``cfg_ack`` low as described
+``ERROR`` (``GROUP`` included, also when the last access before the reset
+set it) and lowers both arm requests, and holds ``cfg_ack`` low as described
 above. The core keeps the halves that it owns, finishes them and releases
 them. A request offered in the first cycle after the reset ends is served
 after the three mirror cycles. An error event that was crossing during the
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -13,8 +13,10 @@
 (889 ps) at the slow corner (SS, 0.63 V, 100 C). Everything that you see at
 the ports and registers is in the interface description, which a testbench can
 be built from alone. This document covers how the block is built and why its
-sizes are what they are. It describes release 2.0, whose function is that
-of release 1.2, and where release 1.1 differs, the section says so.
+sizes are what they are. It describes release 2.1, which is release 2.0
+with the sequence group check (section Sequence group check below), and
+release 2.0's function is that of release 1.2. Where release 1.1 differs,
+the section says so.
 
 Data flow
 ---------
@@ -246,6 +248,48 @@
 their release commits. A change after the tape-out of release 2.0 is made
 metal-only with the spare cells or, when it is too large for them, with the
 functional ECO tools (Specification of pucch_det, section Functional ECO tools).
+Release 2.1 adds the sequence group check below as a metal-only ECO on the
+masks of release 2.0. Its sources are those of release 2.0 with the change
+of ``cfg_regs`` and ``pucch_pkg``.
+
+Sequence group check
+--------------------
+
+The group field of a table entry, bits [18:14] of word 0, is 5 bits wide,
+and the standard defines groups 0 to 29. Up to release 2.0 a write of 30 or
+31 was taken silently, and the cyclic-shift transform folded it onto group 0
+or 1. A misprogrammed entry then gave decisions against the wrong base
+sequence with nothing showing at the ports or registers.
+
+Release 2.1 flags such a write. ``cfg_regs`` sets ``ERROR`` bit 9,
+``GROUP``, at the edge that takes a table write (the half is not owned) to
+word 0 of an entry (address bit 0 clear) whose write data bits [18:14] hold
+30 or 31. The entry is written and used as before, so the decisions of the
+RB are those of group 0 or 1. A write refused with ``TABLE_OWNED`` does not
+set the bit, and neither does a write to word 1. Like the other ``ERROR``
+bits, writing 1 clears it, a register reset clears it, a core reset alone
+leaves it, and the rules of *Interface of pucch_det*, section Requests that
+meet, hold for it. ``ID`` reads 0x50430002. Every other register, port and
+result word is that of release 2.0.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Item
+     - Release 2.1
+   * - ``ERROR``
+     - 10 bits, bit 9 ``GROUP`` (``ERR_GROUP``, ``NUM_ERR`` = 10)
+   * - Set term
+     - ``table_write && !cfg_addr[0] && cfg_wdata[18:14] >= 30``
+       (``NUM_GROUPS``), in the access's own cycle
+   * - ``ID``
+     - 0x50430002
+   * - Model
+     - ``pucch_model.Detector.write`` sets ``GROUP`` for the same writes
+   * - Cases
+     - ``tests/cases/grp_*``, written by the patched model (``grp_errors``
+       and ``grp_ports`` hold the group cases)
 
 Power
 -----
diff -ruN a/doc/units/control.rst b/doc/units/control.rst
--- a/doc/units/control.rst
+++ b/doc/units/control.rst
@@ -49,8 +49,11 @@
      - Bits [1:0] are the synchronized ``own``. Bits [3:2] are the ``owned``
        register described below.
    * - ``ERROR``
-     - 9 flops, free clock
-     - An event and a write of 1 in the same cycle leave the bit set.
+     - 10 flops, free clock
+     - An event and a write of 1 in the same cycle leave the bit set. Bit 9,
+       ``GROUP`` (release 2.1), is set by a taken write of group 30 or 31
+       to word 0 of a table entry, decoded from ``cfg_addr`` and
+       ``cfg_wdata`` at the access edge.
    * - ``DROP_COUNT``, ``SLOT_COUNT``
      - 16-bit binary copies
      - Loaded from the Gray inputs whenever the core is not in reset.
@@ -427,7 +430,13 @@
      - One access every two cycles with ``cfg_req`` held high.
    * - table writes and reads
      - 48 random entries read back from the core side one per cycle, and
-       writes of single words.
+       writes of single words. ``GROUP`` is expected where a random word 0
+       holds group 30 or 31.
+   * - sequence group check
+     - Groups 28 to 31 in word 0 of each half with every other bit set, a
+       clear of the other bits and of ``GROUP``, and all ones in bits
+       [18:14] of word 1 (release 2.1). The refused table write of the
+       arming section holds group 30.
    * - error events
      - Each core event through its ``cdc_pulse`` to its bit, write-1-to-clear,
        a burst, a read and a clear in the cycle of an event.
@@ -448,10 +457,12 @@
        followed by an access in the first cycle after the reset ends and by a
        new arm. Every phase of the table above is hit for both sides.
 
-The script then builds three faulty copies of ``cfg_regs`` and requires the
+The script then builds five faulty copies of ``cfg_regs`` and requires the
 bench to fail on each. In the first a table write ignores ownership, in the
 second the port opens two cycles early after a register reset, and in the third
-the ownership check uses only the ``own`` mirror.
+the ownership check uses only the ``own`` mirror. The fourth and fifth
+(release 2.1) drop the word select of the ``GROUP`` term and compare only
+bits [18:16] of the group field.
 
 .. list-table:: Results, seed 1 unless noted
    :header-rows: 1
@@ -460,17 +471,22 @@
    * - Run
      - Result
    * - bench on ``cfg_regs``
-     - 11 of 11 sections passed, 146,417 checks, no failure
-   * - bench on ``cfg_regs``, seed 7
+     - 12 of 12 sections passed, 146,653 checks, no failure (release 2.0:
+       11 of 11, 146,417 checks)
+   * - bench on ``cfg_regs``, seed 7 (release 2.0)
      - 11 of 11 sections passed
-   * - bench in a four-state simulation, seeds 1 and 3
+   * - bench in a four-state simulation, seeds 1 and 3 (release 2.0)
      - 11 of 11 sections passed
    * - table write that ignores ownership
-     - caught, 4 sections failed (182 failed checks)
+     - caught, 4 sections failed (186 failed checks; 182 in release 2.0)
    * - port open two cycles early
      - caught, 4 sections failed (460 failed checks)
    * - ownership from the mirror only
-     - caught, 2 sections failed (70 failed checks)
+     - caught, 2 sections failed (69 failed checks; 70 in release 2.0)
+   * - ``GROUP`` without the word select
+     - caught, 2 sections failed (5 failed checks)
+   * - ``GROUP`` from bits [18:16] only
+     - caught, 1 section failed (8 failed checks)
 
 ``grid_buf`` has no unit test in the repository. Scan shift and the timing of
 the crossings are not covered by this bench, and the table read port is checked
diff -ruN a/doc/units/cs_xform.rst b/doc/units/cs_xform.rst
--- a/doc/units/cs_xform.rst
+++ b/doc/units/cs_xform.rst
@@ -233,7 +233,8 @@
 ~~~~~~~~~~~~~
 
 Groups 30 and 31 are not defined by the standard. The unit takes them as
-groups 0 and 1.
+groups 0 and 1. Since release 2.1 the register port flags their write with
+``ERROR`` bit 9, ``GROUP``.
 
 A reset drops every job, row and vector in flight. ``job_ready`` is low while
 ``rst_n`` is low, and a job offered in the first cycle after the reset is
diff -ruN a/doc/units/test_checks.rst b/doc/units/test_checks.rst
--- a/doc/units/test_checks.rst
+++ b/doc/units/test_checks.rst
@@ -86,7 +86,7 @@
 included. ``core_rst_n`` rises after 20 ns and ``cfg_rst_n`` after four
 ``cfg_clk`` cycles, the minimum widths of the interface. A read of ``ID`` is
 requested in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises and must
-return 0x50430001 within 16 cycles. ``STATUS`` is read next and must be
+return 0x50430002 (0x50430001 before release 2.1) within 16 cycles. ``STATUS`` is read next and must be
 known. The run then goes on for 400 ``cfg_clk`` cycles (about 2,250
 ``core_clk`` cycles).
 
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -28,6 +28,14 @@
 ``eco_`` prefix) and compares it with the committed folder, and CI runs it.
 Outside commands, this document names the runs without their prefix.
 
+Release 2.1 (the sequence group check) is built as a patched copy of the
+sources (``eco/group_check.patch``). Its model writes the twelve runs again
+under the ``grp_`` prefix (``make functional-eco-cases``), ``eco/design.json``
+runs the unchanged bench on them with the patched RTL, and ``make
+functional-eco-cases-check`` compares the committed ``tests/cases/grp_*``
+with the patched model. Every run reads all ten ``ERROR`` bits at each
+check, so ``GROUP`` must stay clear wherever the tables hold groups 0 to 29.
+
 Sign-off's bench check builds the bench and runs the twelve runs that
 ``design.json`` lists:
 
@@ -167,13 +175,24 @@
        RB-symbol that closes two halves (filling half 0 and missed half 1,
        the reverse, and two missed halves), entries with no valid UE with and
        without samples, a noise floor of 0, and twelve trials in which
-       ``DROP`` is cleared one or two register cycles after a drop.
+       ``DROP`` is cleared one or two register cycles after a drop. Since
+       release 2.1 (``grp_errors``): groups 30 and 31 to word 0 of each half
+       (``GROUP`` set, kept by a clear of the other bits, cleared by writing
+       1), groups 29 and 28 to word 0 and all ones in bits [18:14] of word 1
+       (clear), a refused write of group 30 to an owned half
+       (``TABLE_OWNED`` alone), register resets with the bit set, the first
+       access after each reading ``ERROR``, and a core reset alone with the
+       bit set, ``ERROR`` read while the core is held and after.
      - 
    * - ``ports``
      - Four slots whose samples are impulses on single ports, full-scale
        random vectors, extreme values that saturate the spatial DFT and
        alternating signs, with ``BEAMS`` chosen so that all 16 beams are kept
-       once.
+       once. Since release 2.1 (``grp_ports``), a fifth slot of RBs with
+       groups 30 and 31 (both symbols, mixed, and one-symbol), each beside a
+       twin RB with the groups folded onto 0 and 1 and the same samples,
+       whose words the generator requires to equal; the last table write
+       before the arm has group 30, and a write after it is refused.
      - ``slot_latency_cycles``
    * - ``random``
      - Eight slots with random ``BEAMS``, ``NOISE`` and thresholds, one- and
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,8 +14,12 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
 
-# The unprefixed folders hold the locked cases of release 1.1's model.
-PREFIX = "eco_"
+# The unprefixed folders of the project hold the locked cases of release
+# 1.1's model and the eco_ folders those of release 2.0. This is the patched
+# copy of release 2.1, which writes its runs without a prefix into its own
+# tests/cases; make functional-eco-cases copies them to tests/cases/grp_* in
+# the project's root, and --prefix grp_ writes them under that name.
+PREFIX = ""
 
 # program operations, as decoded by tb/pucch_det_tb.sv
 OP_END = 0x00
@@ -48,7 +52,7 @@
 
 SAMPLE_BLOCKS = 640
 HYPOTHESIS_OFFSETS = {0: (0, 6), 1: (0, 3, 6, 9)}
-ALL_ERRORS = 0x1FF
+ALL_ERRORS = 0x3FF
 
 # DTX threshold of 3.0 per beam and symbol, which the noise-only metric of this traffic stays below
 THRESHOLD = 0x30
@@ -1347,6 +1351,10 @@
     entries = slot_j.entries[:2] + ghost + slot_j.entries[2:]
     case.configure(1, 3, entries)
     case.arm(2)
+    # A refused write of group 30 sets TABLE_OWNED alone. Taken, it would
+    # also move entry 1 to an RB without samples.
+    case.write(pm.table_address(1, 1, 0), with_group(entries[1], 30, rb=301))
+    case.read(pm.REG_ERROR, pm.TABLE_OWNED)
     case.write(pm.table_address(1, 0, 0), 0)
     case.write(pm.count_register(1), 1)
     case.write(pm.REG_ARM, 2)
@@ -1423,9 +1431,89 @@
 
     case.read(pm.REG_SLOT_COUNT)
     case.read(pm.REG_DROP_COUNT)
+    group_check(case, filler)
     case.finish()
 
 
+def with_group(entry, group, rb=None):
+    """Word 0 of an entry with its sequence group field, bits [18:14], set to group."""
+    word = (entry & 0xFFFFFFFF & ~(pm.GROUP_MASK << pm.GROUP_SHIFT)) | (group & pm.GROUP_MASK) << pm.GROUP_SHIFT
+    if rb is not None:
+        word = (word & ~0x1FF) | (rb & 0x1FF)
+    return word
+
+
+def group_check(case, filler):
+    """ERROR bit 9, GROUP: a taken write of group 30 or 31 to word 0 of an entry.
+
+    Each check reads ERROR over all its bits right after the write, because
+    the bit is set at the edge that takes the write.
+    """
+    case.say("group check")
+    case.wait_cfg(8)
+    case.read(pm.REG_ERROR, 0)
+    entry = pm.make_entry(17, 13, 0, 0, THRESHOLD, [(1, 1, 3), (1, 0, 8), (0, 0, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)])
+
+    # groups 30 and 31 to word 0 of each half: set, kept by a clear of the
+    # other bits, cleared by writing 1 to bit 9
+    for half in range(2):
+        for group in (30, 31):
+            case.write(pm.table_address(half, 4 + group, 0), with_group(entry, group))
+            case.read(pm.REG_ERROR, pm.GROUP)
+            case.write(pm.REG_ERROR, ALL_ERRORS & ~pm.GROUP)
+            case.read(pm.REG_ERROR, pm.GROUP)
+            case.write(pm.REG_ERROR, pm.GROUP)
+            case.read(pm.REG_ERROR, 0)
+
+    # groups 28 and 29 to word 0, and all ones in bits [18:14] of word 1,
+    # leave the bit clear
+    for half in range(2):
+        for group in (29, 28):
+            case.write(pm.table_address(half, 4 + group, 0), with_group(entry, group))
+            case.read(pm.REG_ERROR, 0)
+        case.write(pm.table_address(half, 29, 0), with_group(0xFFFFFFFF, 29))
+        case.write(pm.table_address(half, 30, 1), 0x0007C000)
+        case.read(pm.REG_ERROR, 0)
+        case.write(pm.table_address(half, 31, 1), 0x7FFFFFFF)
+        case.read(pm.REG_ERROR, 0)
+    case.write(pm.table_address(0, 127, 0), with_group(0, 30))
+    case.read(pm.REG_ERROR, pm.GROUP)
+    case.write(pm.REG_ERROR, ALL_ERRORS)
+    case.read(pm.REG_ERROR, 0)
+
+    # A register reset clears the bit, also the one set by the last access
+    # before the reset. The first access after the reset reads ERROR.
+    case.say("group, cfg reset")
+    case.write(pm.table_address(1, 3, 0), with_group(entry, 31))
+    case.read(pm.REG_ERROR, pm.GROUP)
+    case.write(pm.REG_ERROR, pm.GROUP)
+    case.write(pm.table_address(0, 3, 0), with_group(entry, 30))
+    case.op(OP_CFG_RESET_ON)
+    case.model.reset_cfg()
+    after_cfg_reset(case)
+    case.read(pm.REG_ERROR, 0)
+    case.read(pm.REG_ID)
+    case.write(pm.table_address(0, 3, 0), with_group(entry, 31))
+    case.op(OP_CFG_RESET_ON)
+    case.model.reset_cfg()
+    after_cfg_reset(case, 5)
+    case.read(pm.REG_ERROR, 0)
+
+    # A core reset alone leaves the bit: read while the core is held in
+    # reset and after it ends.
+    case.say("group, core reset")
+    case.write(pm.table_address(1, 3, 0), with_group(entry, 30))
+    case.read(pm.REG_ERROR, pm.GROUP)
+    core_reset(case)
+    case.read(pm.REG_ERROR, pm.GROUP)
+    case.model.reset_core()
+    after_core_reset(case, 2)
+    case.read(pm.REG_ERROR, pm.GROUP, pm.GROUP)
+    case.check_errors()
+    case.read(pm.REG_ERROR, 0)
+    case.read(pm.REG_DROP_COUNT)
+
+
 def port_vectors(rng, kind):
     real = np.zeros((12, 16), dtype=np.int64)
     imag = np.zeros((12, 16), dtype=np.int64)
@@ -1469,9 +1557,63 @@
     case.wait_released(0)
     case.wait_released(1)
     case.check_errors()
+    group_fold(case)
     case.finish()
 
 
+def group_fold(case):
+    """RBs programmed with groups 30 and 31 decide as their twins with groups 0 and 1.
+
+    Each RB with group 30 or 31 in an entry has a twin of another RB number
+    with the group folded and the same samples, so the model's words of the
+    two differ only in the RB. The first entry's word 0 is written again
+    right before the arm, which takes it (requests that meet), and a write
+    after the arm is refused and sets TABLE_OWNED alone.
+    """
+    case.say("groups 30, 31")
+    traffic = Traffic(case.rng)
+    rbs = distinct_rbs(case.rng, 10)
+    plan = [[30, 30], [31, 31], [30, 31], [31, 30], [30]]
+    specs = []
+    for index, groups in enumerate(plan):
+        symbols = [12, 13] if len(groups) == 2 else [13]
+        spec = traffic.rb(rbs[2 * index], symbols, hopping="each", groups=groups)
+        twin = dict(spec, rb=rbs[2 * index + 1], groups=[group % 30 for group in groups])
+        specs += [spec, twin]
+    slot = Slot(traffic, specs, order="rb")
+    beats = {(item["rb"], item["symbol"]): item["beats"] for item in slot.rbsyms}
+    for index in range(len(plan)):
+        spec, twin = specs[2 * index], specs[2 * index + 1]
+        for symbol in spec["symbols"]:
+            beats[(twin["rb"], symbol)] = beats[(spec["rb"], symbol)]
+    for item in slot.rbsyms:
+        item["beats"] = beats[(item["rb"], item["symbol"])]
+
+    entries = slot.entries
+    case.configure(0, 0, entries)
+    case.read(pm.REG_ERROR, pm.GROUP)
+    case.write(pm.REG_ERROR, pm.GROUP)
+    case.read(pm.REG_ERROR, 0)
+    case.write(pm.table_address(0, 0, 0), entries[0] & 0xFFFFFFFF)
+    case.arm(1)
+    case.read(pm.REG_ERROR, pm.GROUP)
+    case.write(pm.REG_ERROR, pm.GROUP)
+    case.write(pm.table_address(0, 2, 0), with_group(entries[2], 31, rb=rbs[1]))
+    case.read(pm.REG_ERROR, pm.TABLE_OWNED)
+    start = case.words_so_far()
+    case.send_slot(slot, 0)
+    record = case.model.closes[-1]
+    bounds = record["rb_first"] + [record["end"]]
+    for index in range(len(plan)):
+        first = [item["word"] & ~0x1FF for item in case.model.expected[bounds[2 * index]:bounds[2 * index + 1]]]
+        second = [item["word"] & ~0x1FF for item in case.model.expected[bounds[2 * index + 1]:bounds[2 * index + 2]]]
+        if not first or first != second:
+            raise AssertionError(f"ports: groups {plan[index]} decide otherwise than their folded twin")
+    check_mix(case, start, case.words_so_far(), "ports, groups 30 and 31")
+    case.wait_released(0)
+    case.check_errors()
+
+
 def run_random():
     case = Case("random", 22)
     rng = case.rng
@@ -1543,7 +1685,7 @@
     parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
     parser.add_argument("runs", nargs="*", help="runs to write, all by default")
     parser.add_argument("--cases", default=CASES, help="folder of the cases, tests/cases by default")
-    parser.add_argument("--prefix", default=PREFIX, help="prefix of each run's folder, eco_ by default")
+    parser.add_argument("--prefix", default=PREFIX, help="prefix of each run's folder, none by default")
     arguments = parser.parse_args()
     CASES, PREFIX = arguments.cases, arguments.prefix
     for name in arguments.runs or RUNS:
diff -ruN a/model/pucch_model.py b/model/pucch_model.py
--- a/model/pucch_model.py
+++ b/model/pucch_model.py
@@ -13,7 +13,7 @@
 REG_DROP_COUNT = 0x004
 REG_SLOT_COUNT = 0x005
 REG_TABLE = 0x200
-ID_VALUE = 0x50430001
+ID_VALUE = 0x50430002
 
 BEAMS_RESET = 0x3210
 NOISE_RESET = 1
@@ -32,6 +32,12 @@
 NO_LAST = 1 << 6
 MISSED = 1 << 7
 MISSING = 1 << 8
+GROUP = 1 << 9
+
+# sequence groups 0 to 29 are defined; a write of 30 or 31 sets GROUP
+NUM_GROUPS = 30
+GROUP_SHIFT = 14
+GROUP_MASK = 0x1F
 
 
 def half_register(half, field):
@@ -196,6 +202,10 @@
                 return
             entry = (address >> 1) & 0x7F
             shift = 32 * (address & 1)
+            # The write is taken and used as it is; the cyclic-shift
+            # transform folds groups 30 and 31 onto 0 and 1.
+            if not address & 1 and (data >> GROUP_SHIFT) & GROUP_MASK >= NUM_GROUPS:
+                self.error |= GROUP
             old = self.tables[half][entry]
             self.tables[half][entry] = (old & ~(0xFFFFFFFF << shift)) | data << shift
 
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -98,6 +98,11 @@
   assign arm_now = (write && hit_arm) ? cfg_wdata[1:0] & ~owned : 2'b00;
   assign arm_refused = write && hit_arm && |(cfg_wdata[1:0] & owned);
 
+  // flag a sequence group outside 0 to 29 in word 0 of a table entry
+  logic group_invalid;
+
+  assign group_invalid = table_write && !cfg_addr[0] && cfg_wdata[18:14] >= 5'(NUM_GROUPS);
+
   // raise the request on an arm, drop it once the core owns the half
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -125,6 +130,7 @@
     error_set[ERR_NO_LAST] = events[EV_NO_LAST];
     error_set[ERR_MISSED] = events[EV_MISSED];
     error_set[ERR_MISSING] = events[EV_MISSING];
+    error_set[ERR_GROUP] = group_invalid;
   end
 
   assign error_clear = (write && hit_error) ? cfg_wdata[NUM_ERR-1:0] : '0;
diff -ruN a/rtl/pucch_pkg.sv b/rtl/pucch_pkg.sv
--- a/rtl/pucch_pkg.sv
+++ b/rtl/pucch_pkg.sv
@@ -11,6 +11,7 @@
   parameter int ROWS_PER_HALF = 1024;
   parameter int ENTRIES = 128;
   parameter int NUM_UE = 6;
+  parameter int NUM_GROUPS = 30;
 
   // register map, word addresses
   parameter logic [9:0] REG_ID = 10'h000;
@@ -26,7 +27,7 @@
   parameter int HALF_COUNT = 2;
   parameter int HALF_SLOT = 3;
 
-  parameter logic [31:0] ID_VALUE = 32'h5043_0001;
+  parameter logic [31:0] ID_VALUE = 32'h5043_0002;
 
   // error register bits
   parameter int ERR_TABLE_OWNED = 0;
@@ -38,7 +39,8 @@
   parameter int ERR_NO_LAST = 6;
   parameter int ERR_MISSED = 7;
   parameter int ERR_MISSING = 8;
-  parameter int NUM_ERR = 9;
+  parameter int ERR_GROUP = 9;
+  parameter int NUM_ERR = 10;
 
   // core-side error events, one bit each
   parameter int EV_DROP = 0;
diff -ruN a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -9,7 +9,7 @@
   localparam real CORE_RESET_NS = 20.0;
   localparam int CFG_RESET_CYCLES = 4;
   localparam int RUN_CYCLES = 400;
-  localparam logic [31:0] ID_VALUE = 32'h5043_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5043_0002;
   localparam logic [9:0] ID_ADDR = 10'h000;
   localparam logic [9:0] STATUS_ADDR = 10'h001;
 
diff -ruN a/tests/gating/gating_tb.sv b/tests/gating/gating_tb.sv
--- a/tests/gating/gating_tb.sv
+++ b/tests/gating/gating_tb.sv
@@ -607,7 +607,7 @@
     if (!started) begin
       fail("the core reset was never seen");
     end
-    if (bench.test_name == "eco_idle" && window_cycles == 0) begin
+    if (bench.test_name == "grp_idle" && window_cycles == 0) begin
       fail("the idle run has no idle window");
     end
     if (failures == 0) begin
diff -ruN a/tests/gating/run.sh b/tests/gating/run.sh
--- a/tests/gating/run.sh
+++ b/tests/gating/run.sh
@@ -23,21 +23,21 @@
 done
 
 runs=(
-  "+test=eco_idle"
-  "+test=eco_partial"
-  "+test=eco_workload"
-  "+test=eco_one_symbol"
-  "+test=eco_core_reset"
-  "+test=eco_cfg_reset"
-  "+test=eco_backpressure"
-  "+test=eco_hopping"
-  "+test=eco_all_shifts"
-  "+test=eco_errors"
-  "+test=eco_ports"
-  "+test=eco_random +seed=7"
+  "+test=grp_idle"
+  "+test=grp_partial"
+  "+test=grp_workload"
+  "+test=grp_one_symbol"
+  "+test=grp_core_reset"
+  "+test=grp_cfg_reset"
+  "+test=grp_backpressure"
+  "+test=grp_hopping"
+  "+test=grp_all_shifts"
+  "+test=grp_errors"
+  "+test=grp_ports"
+  "+test=grp_random +seed=7"
 )
 
-# Pick runs by name, for example: tests/gating/run.sh eco_idle eco_partial
+# Pick runs by name, for example: tests/gating/run.sh grp_idle grp_partial
 if [ ${#names[@]} -gt 0 ]; then
   selected=()
   for name in "${names[@]}"; do
@@ -68,7 +68,7 @@
 echo "gating: RTL from $rtl_dir/"
 
 # The bench reads its cases from tests/cases under the folder it runs in.
-# The cases of release 1.2 sit beside the locked ones in the project root,
+# The cases of release 2.1 sit beside the locked ones in the project root,
 # not in this copy, so --root names that folder.
 for run in "${runs[@]}"; do
   test=${run%% *}
diff -ruN a/tests/unit/cfg_regs/run.sh b/tests/unit/cfg_regs/run.sh
--- a/tests/unit/cfg_regs/run.sh
+++ b/tests/unit/cfg_regs/run.sh
@@ -88,6 +88,8 @@
   "owned_table@assign table_write = write && hit_table && !owned[table_half];@assign table_write = write && hit_table;"
   "short_settle@assign port_open = settle_count == 2'd3;@assign port_open = settle_count == 2'd1;"
   "mirror_only@owned <= arm_now | arm_req | own;@owned <= own;"
+  "group_word@table_write && !cfg_addr[0] && cfg_wdata@table_write && cfg_wdata"
+  "group_bits@cfg_wdata[18:14] >= 5'(NUM_GROUPS)@cfg_wdata[18:16] >= 3'(NUM_GROUPS / 4)"
 )
 if [ "$mutants_wanted" -eq 0 ]; then
   echo "faulty copies not run"
diff -ruN a/tests/unit/cfg_regs/tb_cfg_regs.sv b/tests/unit/cfg_regs/tb_cfg_regs.sv
--- a/tests/unit/cfg_regs/tb_cfg_regs.sv
+++ b/tests/unit/cfg_regs/tb_cfg_regs.sv
@@ -765,7 +765,9 @@
       logic [63:0] expected [];
       logic [63:0] image [2][128];
       int          count;
+      logic        group_seen;
       count = 48;
+      group_seen = 1'b0;
       halves = new[count];
       entries = new[count];
       expected = new[count];
@@ -779,6 +781,10 @@
         write_reg(table_addr(int'(halves[i]), entries[i], 0), expected[i][31:0]);
         write_reg(table_addr(int'(halves[i]), entries[i], 1), expected[i][63:32]);
         image[halves[i]][entries[i]] = expected[i];
+        // a random group field of 30 or 31 in word 0 sets GROUP (release 2.1)
+        if (expected[i][18:14] >= 5'(NUM_GROUPS)) begin
+          group_seen = 1'b1;
+        end
       end
       for (int i = 0; i < count; i++) begin
         expected[i] = image[halves[i]][entries[i]];
@@ -795,8 +801,28 @@
       write_reg(table_addr(1, 5, 1), 32'h7777_8888);
       cfg_cycles(2);
       table_read_burst('{1'b1}, '{5}, '{64'h7777_8888_5555_6666});
+      expect_reg(REG_ERROR, group_seen ? 32'(1 << ERR_GROUP) : 32'd0, "ERROR after table writes");
+      write_reg(REG_ERROR, 32'(1 << ERR_GROUP));
+    end
+    expect_reg(REG_ERROR, 32'd0, "ERROR after table writes and a clear of GROUP");
+    end_section();
+
+    begin_section("sequence group check");
+    for (int h = 0; h < 2; h++) begin
+      for (int g = 28; g < 32; g++) begin
+        write_reg(table_addr(h, 9, 0), 32'hFFF8_3FFF | (32'(g) << 14));
+        expect_reg(REG_ERROR, (g >= NUM_GROUPS) ? 32'(1 << ERR_GROUP) : 32'd0,
+                   $sformatf("ERROR after group %0d in word 0 of half %0d", g, h));
+        write_reg(REG_ERROR, ~32'(1 << ERR_GROUP));
+        expect_reg(REG_ERROR, (g >= NUM_GROUPS) ? 32'(1 << ERR_GROUP) : 32'd0,
+                   "ERROR after clearing the other bits");
+        write_reg(REG_ERROR, 32'(1 << ERR_GROUP));
+        expect_reg(REG_ERROR, 32'd0, "ERROR after clearing GROUP");
+      end
+      write_reg(table_addr(h, 9, 1), 32'h0007_C000);
+      write_reg(table_addr(h, 10, 1), 32'h7FFF_FFFF);
+      expect_reg(REG_ERROR, 32'd0, "ERROR after all ones in bits [18:14] of word 1");
     end
-    expect_reg(REG_ERROR, 32'd0, "ERROR after table writes");
     end_section();
 
     begin_section("error events and write-1-to-clear");
@@ -886,7 +912,7 @@
         write_reg(REG_ERROR, '1);
       end
       expect_fields_read(0, armed, "owned half registers");
-      write_reg(table_addr(0, 9, 0), 32'hbad0_bad0);
+      write_reg(table_addr(0, 9, 0), 32'hbad7_bad0);  // group 30: TABLE_OWNED alone
       write_reg(table_addr(0, 9, 1), 32'hbad1_bad1);
       expect_reg(REG_ERROR, 32'(1 << ERR_TABLE_OWNED), "refused table write");
       table_read_burst('{1'b0}, '{9}, '{64'hcafe_0002_cafe_0001});
