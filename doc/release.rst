Release notes of pucch_det
==========================

Release 3.0
-----------

Release 3.0 of ``pucch_det`` is the layout of run r22, built again from the
RTL. It mends three faults of the back end and carries the sequence group
check of release 2.1 in its sources. ``make signoff`` builds it from the RTL
to GDS, runs the own checks and signs it off at the release bars. The
release commit is the one that carries these notes. Releases 2.1
(``8f3653b``), 2.0 (``5425dad``), 1.2 (``9a12b19``), 1.1 (``78ba4ec``) and
1.0 (``1459509``) stay buildable from their release commits, and their
notes follow unchanged below.

Changes from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- **RBs without a valid UE.** An RB with samples and no valid UE in its
  first entry freed its back-end slot at its first vector, while its other
  vectors still went into the slot. The next RB in that slot could be
  whitened against the old vectors, and the slot count could stop the back
  end until a core reset. The slot is now freed once the RB's last vector
  is stored.
- **Prefetch stop.** At 12 multipliers the array could take a whitening
  task into its one-task prefetch while the task's factor still needed a
  covariance task of the same RB, and the array stopped. A whitening task
  now enters the prefetch only when the factor register holds its RB's
  factor. The implemented size, 4, was not seen to stop.
- **Latency of one-symbol RBs.** Slots of one-symbol RBs with unused shifts
  missed the latency bound: 14,951 cycles for 85 RBs of one one-bit UE at
  four multipliers, against 12,000. They now take 8,640. Above eight
  multipliers the back end holds eight RBs instead of four, which the
  implemented size does not use.
- **Sources.** The group check of release 2.1 (``ERROR`` bit 9, ``GROUP``)
  is in the RTL, the model and the cases, and ``ID`` reads 0x50430002 as
  before. The ECO tools of release 2.1 stay in ``eco/``, outside the build.
- **Flow.** The SRAM clock branches choose from nine buffer sizes, and the
  spare flops take dont_touch once the clock tree is built (run r21). Port
  registers behind a clock gate stay on their gated net when the port
  registers are brought near the clock's mean (run r21). The repair round on
  sign-off's parasitics gives every scan enable pin under 16 ps of hold a
  delay cell of its own, which lifts sign-off's hold from +7.2 to +9.4 ps
  (run r22).

The ports, registers, word formats and the words of every sequence that
release 2.1 decoded correctly are unchanged. The outline, pins and their
order, macro places and power grid are release 2.0's, and the LEF abstract
and both pin tables equal release 2.0's byte for byte. Every mask is new,
and the instance names of the synthesized logic differ from release 2.1's.

Views
~~~~~

``make views`` writes these files, and ``views/`` holds the copies of run
r22. Release 2.1's stay in ``views/release_2.1``.

.. list-table:: Committed views (run r22)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``0f3b21231866e05b60de433cd64a900c42b5232effa8fa2aab20ad286aa8ce96``
   * - ``pucch_det_slow.lib``
     - ``363cccfdbd81e51133f3a86633d9926db4890c9be46eec2e8a6eef1b513446be``
   * - ``pucch_det_fast.lib``
     - ``19181848c6985481f53609870ff13c13cecbac5a6bebcf3ca79e7900a28143ca``
   * - ``pucch_det_func.sdc``
     - ``894c317d080b034dbcfe6c856d76e128ff849201d283bf53cee1483f21b516ff``
   * - ``pucch_det_shift.sdc``
     - ``7802ed47505046e5519c565e9b6784c919c7c227da5e94506516cf4faa11a3d0``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

.. list-table:: Built files (run r22)
   :header-rows: 1
   :widths: 40 14 46

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/final.v``
     - 26,887,036
     - ``53ef88a5caf474f9470607e43f76b8a9f0e03d52c76022da274d2bd92a8887c3``
   * - ``build/flow/final.def``
     - 177,104,329
     - ``7018aeeeb00f12d0a00912edde66ebb40842b7969a60784fcb047ccc2a27d7d7``
   * - ``build/flow/final.spef``
     - 173,879,763
     - ``88a9d228956bb019badae37b4cdc6e1b22e4c32aa32d140a87ebdcbac56fc301``

The GDS carries the time at which it was written, so a rebuild gives
another checksum for it alone.

Sign-off
~~~~~~~~

The whole run ``make signoff-run SIGNOFF_FLAGS=--record`` on the layout of
run r22, on six jobs, ended in 56 minutes:

.. code-block:: text

   SIGNOFF PASS pucch_det: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=1.1202e+05 cell_area_um2=23539 power_mw=53.839 setup_slack_ns=0.028524 hold_slack_ns=0.009403

Its 19 figures are recorded in ``runs/signoff.csv``. Every goal passes,
setup and hold at least release 1.2's among them, and every fault of the
own checks fails its check. The static drop is 1.21% on VDD and 1.06% on
VSS. DRC ran on sign-off's draw of 131 of the die's 651 windows and found
no violation in the judged rules; other seeds were not run on this layout.
The equivalence check proves the final netlist equal to the synthesized
netlist at every register, and 29,421 of 30,647 register next states equal
to the RTL, the rest resting on 64 random runs with no difference. Before
it, the own checks passed on the same layout: power ratios and the idle
SRAM clock pins, clock report in both modes, equivalence with the RTL,
four-state, scan shift through all nine chains, spare check, SLVT share,
utilization and clock gating.

The release run is ``make signoff`` in a fresh clone of ``bfbd62f``
beside the locked copy, with an empty build folder, the flow on eight
threads and sign-off on six jobs. It ended in 84 minutes. It rebuilt the
final netlist, DEF, SPEF and the seven views byte for byte as run r22,
passed every own check and ended at the release bars:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

The commits after ``bfbd62f`` change documents only.

Release 2.1
-----------

Release 2.1 of ``pucch_det`` is the layout of run r20: release 2.0's masks
with a change in metal alone. It reports a sequence group outside 0 to 29
in a table write and raises the revision in ``ID``. ``make signoff``
rebuilds release 2.0 from the RTL, checks it against the digests of the
masks that release 2.0 made, makes the ECO on it with the spare cells and
signs off both at the release bars. The release commit is the one that
carries these notes. Release 2.0 (``5425dad``) and releases 1.2
(``9a12b19``), 1.1 (``78ba4ec``) and 1.0 (``1459509``) stay buildable from
their release commits, and their notes follow unchanged below.

Changes from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- **Sequence group check.** The allocation table's group field is 5 bits
  wide and the specification defines groups 0 to 29. Release 2.0 took a
  write of group 30 or 31 without a sign and folded it onto group 0 or 1,
  so a misprogrammed entry gave decisions against another base sequence.
  ``ERROR`` bit 9, ``GROUP``, is now set by a taken table write to word 0
  of an entry whose bits [18:14] hold 30 or 31. The entry is written and
  used as before. A write refused with ``TABLE_OWNED`` does not set it, a
  write of 1 and the register reset clear it, and a core reset leaves it
  (Interface of pucch_det, section Registers).
- **Revision.** ``ID`` reads 0x50430002. Every other register, port and
  result word is unchanged.
- **Metal only.** The change is 14 spare gates and one spare flop of
  islands n04r06 and n05r06, reconnected in place, and one input of an old
  gate moved to a tie. No cell was added, removed, moved or resized, and
  only the 33 touched nets were routed again. The mainline's sources stay
  those of release 2.0; the change stands as a patch in ``eco/`` with its
  own cases (``tests/cases/grp_*``), change list and sign-off
  configuration (``signoff/pucch_det_group.toml``).
- **Tools.** The metal-only ECO tools (``eco/metal_eco.mk``) check the
  start against the released masks, connect the spares of a change list,
  route the touched nets with every other net held and the clock ports and
  trunks kept clear, and list the changed masks (``eco/README.rst``).

Masks
~~~~~

The mask list compares the GDS of release 2.1 with the digests of release
2.0 (``eco/release_2.0_masks.txt``), written from a rebuild whose final DEF
had release 2.0's SHA-256. Every layer below M1 is equal, and nine masks
change:

.. list-table:: Changed masks
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - Change
   * - M1, V1
     - enclosures and vias of the new connections to the cells' pins
   * - M2, V2, M3, V3, M4, V4
     - the wires of the 33 touched nets
   * - M5
     - old wires of four touched nets removed
   * - V5 and above
     - unchanged

Spare cells
~~~~~~~~~~~

The change used these spares; every other spare stands as release 2.0
left it, and the integration notes mark the two islands.

.. list-table:: Spares used by release 2.1
   :header-rows: 1
   :widths: 20 40 40

   * - Island
     - Used
     - Left
   * - n04r06
     - 2 NAND2, 2 NOR2, AOI21, OAI22, 2 INVx1, flop 1, tie-high
     - 2 INVx2, 3 buffers, XOR2, XNOR2, delay cell, flops 0, 2 and 3
   * - n05r06
     - 2 NAND2, 2 NOR2, OAI22, 1 INVx1
     - AOI21, 1 INVx1, 2 INVx2, 3 buffers, XOR2, XNOR2, delay cell, 4 flops

The tie-high of n04r06 now also holds one input of ``_121019_``, where the
read of ``ID`` bit 0 used to enter. The new ``GROUP`` register is
``spare_n04r06_flop_1``, on the ungated ``cfg_clk``, in its old place in
the ``cfg_clk`` scan chain.

Views
~~~~~

The views in ``views/`` are those of run r20, rebuilt bit for bit by
``make metal-eco-views``; release 2.0's are kept in
``views/release_2.0/``. The pin tables are release 2.0's byte for byte,
and the LEF abstract has the same outline and pins (``scripts/lef_compare.py``),
with the supply pins listed first. The Liberty views and the SDC of each
mode are new.

.. list-table:: Committed views (run r20)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``ed43128a7d97e83bdd889fc119e613c6c1f3b9ac831a5613ac7bdac256df53a3``
   * - ``pucch_det_slow.lib``
     - ``84dc3a12d5a792ab73851f4ecca80ac557a79b965571cef38d791809a9b208eb``
   * - ``pucch_det_fast.lib``
     - ``f35996605327a59ac318fa35ad828a4311af859428aed04202cf92949a926d28``
   * - ``pucch_det_func.sdc``
     - ``0f1f5a9f5792ec906ae2742615b3f7418dfd47c3340e026ad7820c3608ffabcc``
   * - ``pucch_det_shift.sdc``
     - ``2443e24f0b06bb08aa39c1394373a94cacd51fd71a9693a278190f656d2d2edb``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

.. list-table:: Rebuilt files (run r20)
   :header-rows: 1
   :widths: 40 14 46

   * - File
     - Bytes
     - SHA-256
   * - ``build/metal_eco/flow/final.v``
     - 26,963,891
     - ``046fd2b0345ccb0bb5b3d9f7218863714d83fd45a836709a323d08c99afbfb65``
   * - ``build/metal_eco/flow/final.def``
     - 176,031,440
     - ``c9d5fe54eca71c2448be09c09654aa4c0549ac2dbe0227c697efb04c83bbac47``
   * - ``build/metal_eco/flow/final.spef``
     - 202,442,871
     - ``c45ab6a3f9bd4c57c73559691335e9af0ccba4b283da6adbbfebaced288fa4c1``
   * - ``build/functional_eco/reference/synth.v``
     - 15,746,001
     - ``b2c1a02c0d0f856a2a00975ec693b360b8776578fa0690e0271c6deb8d9af898``

The GDS carries the time at which it was written, so its mask digests,
not its checksum, are what the mask list compares.

Sign-off
~~~~~~~~

The whole run ``make metal-eco-signoff-run MECO_SIGNOFF_FLAGS=--record`` on
the layout of run r20, on eight jobs, ended in about 40 minutes:

.. code-block:: text

   SIGNOFF PASS pucch_det_group: 31 passed; not applicable: antenna, levels, record
   figures: synth_cells=1.1264e+05 cell_area_um2=23704 power_mw=53.972 setup_slack_ns=0.030189 hold_slack_ns=0.009605

Its 19 figures are recorded in ``runs/signoff.csv``. Every goal of the
configuration passes: cells added, removed, resized and moved all 0, nets
rerouted 33, the touched nets of the change list, and setup and hold at
least release 2.0's. Every fault of the own checks fails its check, the
start with a moved cell, the shape on the fin layer, the unlisted used
spare and the three hand mutants of the new lines among them. The
equivalence check proves the final netlist against the patched RTL
synthesized like release 2.0 with no point left open. Before it, the own
checks of ``make metal-eco-checks`` passed on the same layout: mask list,
spare check with the used spares, LEF compare, power ratios, clock report
in both modes, four-state, scan shift through all nine chains, SLVT share,
utilization and clock gating.

The release run is ``make signoff`` in a fresh clone of the release
commit, ``8f3653b``, beside the locked copy, with an empty build folder.
It rebuilt release 2.0 from the RTL byte for byte (final DEF
``c7597ee7…``), passed its own checks and signed it off, passed the digest
check, made the ECO with its final netlist, DEF, SPEF and seven views
equal byte for byte to run r20's, passed every own check of the ECO and
ended at the release bars (the flow on eight threads, sign-off on six
jobs):

.. code-block:: text

   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pucch_det_group: 32 passed; not applicable: antenna, levels

Both record checks found their figures equal to ``runs/signoff.csv``.
An earlier release run of ``648a2e7`` gave the same two verdicts but failed
the ECO's four-state check, whose target did not build the patched copy
first; ``8f3653b`` mends that. ``.ci/run`` passed on ``8f3653b`` in a clean
clone with an empty home folder in 11.5 minutes.

.. list-table:: Figures against the targets (run r20)
   :header-rows: 1
   :widths: 34 30 22 14

   * - Target
     - Bar
     - Release 2.1
     - Release 2.0
   * - Setup at SS, both modes
     - 0, and at least release 2.0's
     - +30.189 ps
     - +30.189 ps
   * - Hold at FF and SS, both modes
     - 0, and at least release 2.0's
     - +9.605 ps (shift)
     - +9.440 ps
   * - Cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
     - not applicable
   * - Nets routed again
     - the touched nets of the change list
     - 33 of 33
     - not applicable
   * - Layers below M1
     - equal to release 2.0's masks
     - equal
     - not applicable
   * - Routing
     - no violation, nothing above M7
     - 0 violations, 0 opens, 0 shorts
     - the same
   * - Static IR drop
     - at most 3% per rail
     - 1.03% VDD, 1.00% VSS
     - the same
   * - Port register clocks at SS
     - within 44.45 ps of the mean
     - both clock reports pass
     - 33.4 ps
   * - Synthesized cells
     - at most 150,000
     - 112,644 (reference)
     - 111,834
   * - Outline and pins
     - those of release 2.0
     - equal
     - those of release 1.2
   * - Idle, partial, idle with SRAMs
     - 15%, 25%, 15% of full load
     - 9.0%, 22.2%, 13.9%
     - the same
   * - SLVT share
     - at most 35%
     - 15.0%
     - 15.0%
   * - Utilization
     - 51% to 62%
     - 57.8%
     - 57.7%
   * - RB interval, slot latency
     - 256 and 12,000 cycles
     - 222 and 10,257
     - the same
   * - Coverage, lines and branches
     - 90%
     - 99.2%, 98.4%
     - the same
   * - Mutants, all and control
     - 85%, 70%
     - 28 of 30, 16 of 20
     - the same

The reference synthesis of the patched RTL has 810 cells more than
release 2.0's synthesis, a difference whose cause was not traced. It serves
only as the reference of the equivalence proof; the layout holds release
2.0's cells and its spares.

DRC with other windows
~~~~~~~~~~~~~~~~~~~~~~

The wires of the 33 touched nets lie in 12 windows of 10 um
(``scripts/eco_windows.py``). Besides the draw of the whole run (seed 0),
draws with seeds 1 to 4 ran on the same layout, each with ``signoff run
signoff/pucch_det_group.toml --only drc --seed N`` into its own folder.

.. list-table:: DRC draws on the layout of release 2.1 (run r20)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Draw
     - Windows
     - With the ECO's wires
     - Result
   * - seed 0 (whole run)
     - 131
     - 5
     - pass, 0 violations
   * - seed 1
     - 131
     - 3
     - pass, 0 violations
   * - seed 2
     - 131
     - 1
     - pass, 0 violations
   * - seed 3
     - 131
     - 2
     - pass, 0 violations
   * - seed 4
     - 131
     - 2
     - pass, 0 violations
   * - all five
     - 346 of 651
     - 8 of 12
     - pass

Each draw also reports 85,122 to 91,573 markers in 14 rules that stock
blocks break too, which sign-off does not judge. Four of the 12 windows
that hold the ECO's wires were in no draw; the router reported no
violation of a touched net in them.

Open items
~~~~~~~~~~

- The equivalence tool of the project's own check gives no answer on the
  ECO's netlist against the patched RTL in every set-up tried (run r20), so
  only sign-off's proof against the reference synthesis stands; it closes
  with no point open.
- No drawn mutant of the patched copy fell on the new lines. The three
  hand mutants of design review R24, each caught by ``grp_errors``, and
  the copy's ``cfg_regs`` unit test cover them.
- Islands n04r06 and n05r06 have no NAND2, NOR2 or OAI22 left, so a later
  fix near ``cfg_regs`` draws on n04r05, n05r05 and n03r06 or turns AOI21
  and XOR2 cells to those uses.
- Release 2.0's open items stand: mutant 93, typical-only SRAM views, the
  grid SRAM clocks of pair 0 up to 35.8 ps early, the flow's extraction
  about 9 ps pessimistic on setup, idle power at 9.0% of full load, and
  DRC windows outside the draws.

Release 2.0
-----------

Release 2.0 of ``pucch_det`` is the layout of run r19: release 1.2's
function implemented again from the RTL, with spare-cell islands designed
into the floorplan and a repair round on sign-off's parasitics. ``make
signoff`` builds it from the RTL to GDS, runs the project's own checks and
signs it off at the release bars. The release commit is the one that
carries these notes. Releases 1.2 (``9a12b19``), 1.1 (``78ba4ec``) and 1.0
(``1459509``) stay buildable from their release commits, and their notes
follow unchanged below.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- **Function in the sources.** The sample exponent, a patch laid onto
  release 1.1's database in release 1.2, is now in ``rtl/``, the model, the
  gating test and the back-end unit test, text for text the patched copy
  that release 1.2 synthesized. The testbench is unchanged and runs on
  release 1.2's cases (``tests/cases/eco_*``), which are locked beside
  release 1.1's. Coverage and mutants are drawn on the mainline and give
  release 1.2's figures and survivors. ``eco/`` keeps the functional ECO
  scripts as tools for a later all-layer change, without a patch.
- **Base layers.** The block is placed and routed again from the RTL with
  the flow of release 1.1, so every cell and wire is new. The outline,
  pins, pin order, macro places and power grid are release 1.2's, and the
  LEF abstract and the pin tables are equal to release 1.2's byte for byte
  (``scripts/lef_compare.py``). The chip's floorplan takes 2.0 in place of
  1.2.
- **Spare cells.** 71 islands of 22 cells (1,562 cells, 212 um2, 0.34
  points of utilization) on a grid at most 30 um apart over the band and
  the north centre and in a column of three on each SRAM channel, sized for
  a metal-only change of about 40 gates and 4 flops within 30 um. Gates are
  tied, open and dont_touch; flops are stitched, with one on the ungated
  ``core_clk`` in every island, one on the ungated ``cfg_clk`` in each
  north-centre island, and the rest behind unit gates that open in reset
  (Specification of pucch_det, section Spare cells).
- **Repair round on sign-off's parasitics.** After the ECO stage sign-off
  extracts and times the routed layout, and the round repairs on those
  wires: it first delays the clock of registers that miss the 30 ps setup
  margin where the paths ahead have twice the shortfall in hand, then
  repairs hold to 10 ps and setup to 30 ps. A port register more than
  30 ps from its clock's mean latency moves to a nearer tree net at the
  tree stage.
- **Checks.** ``scripts/check_spares.py`` checks every island on the
  stitched placement in CI and on the final DEF in ``make signoff``, with a
  fault of sign-off's configuration that removes a spare buffer. The clock
  report lists the spare flops by clock in both modes. ``make cases-check``
  compares the committed cases with the model's in CI.

Islands
~~~~~~~

The spare check on the final DEF of run r19 (``make spares-check``)
passes: 71 islands, 44 in the band, 15 in the north centre and 12 on the
SRAM channels, each with the 22 cells of its table, inputs tied, outputs
open and flops clocked and stitched as planned. Every standard cell lies
within 20.5 um of an island. The physical design document lists every
island's place and the clocks of its flops.

.. list-table:: Spare cells by type (run r19)
   :header-rows: 1
   :widths: 50 20 30

   * - Cell
     - Count
     - Area (um2)
   * - ``AOI21x1_ASAP7_75t_SL``
     - 71
     - 8.28
   * - ``BUFx2_ASAP7_75t_L``
     - 142
     - 10.35
   * - ``BUFx4_ASAP7_75t_L``
     - 71
     - 7.25
   * - ``HB1xp67_ASAP7_75t_L``
     - 71
     - 4.14
   * - ``INVx1_ASAP7_75t_L``
     - 142
     - 6.21
   * - ``INVx2_ASAP7_75t_SL``
     - 142
     - 8.28
   * - ``NAND2x1_ASAP7_75t_L``
     - 142
     - 12.42
   * - ``NOR2x1_ASAP7_75t_L``
     - 142
     - 12.42
   * - ``OAI22x1_ASAP7_75t_L``
     - 71
     - 10.35
   * - ``SDFHx1_ASAP7_75t_L``
     - 284
     - 103.52
   * - ``TIEHIx1_ASAP7_75t_L``
     - 71
     - 3.11
   * - ``TIELOx1_ASAP7_75t_L``
     - 71
     - 3.11
   * - ``XNOR2x2_ASAP7_75t_L``
     - 71
     - 11.39
   * - ``XOR2x2_ASAP7_75t_L``
     - 71
     - 11.39
   * - all
     - 1,562
     - 212.21

Of the 284 spare flops, 71 run on the ungated ``core_clk`` and 15 on the
ungated ``cfg_clk``; 187 are behind ``core_clk`` unit gates and 11 behind
the ``cfg_regs`` unit gate, all of which open in reset.

Views
~~~~~

The views in ``views/`` are those of run r19, committed and rebuilt bit for
bit by ``make views``. The LEF abstract and the pin tables are those of
release 1.2; the Liberty views and the SDC of each mode are new.

.. list-table:: Committed views (run r19)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``0f3b21231866e05b60de433cd64a900c42b5232effa8fa2aab20ad286aa8ce96``
   * - ``pucch_det_slow.lib``
     - ``cb78d4758a876a2092ad5d1edb9e10c083f226b5eabd63b58b0569a020e89737``
   * - ``pucch_det_fast.lib``
     - ``cd8ba8dbd8e9843d176a9cf7093ca9578f44b9294d9773773e99e24f48669910``
   * - ``pucch_det_func.sdc``
     - ``56425e92e45941077aa5b27a32028eced9e21b5d357221026977d70050385061``
   * - ``pucch_det_shift.sdc``
     - ``2f1986345beb144f00b38fca05e1d3a81eb04fe274b3392511deaf018d65f66b``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

.. list-table:: Rebuilt files (run r19)
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/final.v``
     - 26,963,492
     - ``bae89f3b86ca4d7ad71c9107d8b6d835a6ac515026c6de7a96fc67907efca08b``
   * - ``build/flow/final.spef``
     - 175,076,302
     - ``5933d4f2eaadb01b52098b03a914676ab60826d8901e1c4b5440334420e9c991``
   * - ``build/flow/final.def``
     - 175,969,198
     - ``c7597ee7215d382ee9dd3e7e6e55f29e70e06d12d848563885f7b8f7eeeca3a5``
   * - ``build/flow/final.gds``
     - 192,772,552
     - ``018ff7cf00bcd9369f537c2ee10deeee7366c38f3b6526bca9d4760b7144ac90``
   * - ``build/flow/synth/synth.v``
     - 15,682,313
     - ``70538a44b4fa76498a1b134281c3a757ce7a9a74ec5890aad37f5b9da731db87``

The synthesized netlist is that of release 1.2's patch synthesis, since
the RTL and the script are the same. The GDS carries the time at which it
was written, so a rebuild gives another checksum for it alone.

Sign-off
~~~~~~~~

The whole run ``make signoff-run SIGNOFF_FLAGS=--record`` on the layout
of run r19, on six cores, ended in about 50 minutes:

.. code-block:: text

   SIGNOFF PASS pucch_det: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=1.1183e+05 cell_area_um2=23704 power_mw=53.971 setup_slack_ns=0.030189 hold_slack_ns=0.00944

Its 19 figures are recorded in ``runs/signoff.csv``. Every goal of the
configuration passes, the setup and hold goals of release 1.2's sign-off
among them, and every fault of the own checks fails its check, the removed
spare buffer included. The equivalence check proves the final netlist,
spare cells and all, against the RTL's synthesis with no point left open
and no waiver. Before it, the own checks of ``make signoff`` passed on the
same layout: power ratios, clock report in both modes, equivalence with the
RTL, four-state, scan shift through all nine chains with the 284 spare
flops, spare check, SLVT share, utilization and clock gating.

The release run is ``make signoff`` in a fresh clone of the release
commit, ``5425dad``, beside the locked copy, with an empty build folder.
It rebuilt release 2.0 from the RTL to GDS, ran every own check with a
pass and ended at the release bars in 66 minutes (the flow on eight
threads, sign-off on six jobs):

.. code-block:: text

   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

The record check passed with its 21 figures equal to ``runs/signoff.csv``.
The synthesized and final netlists, the SPEF and the DEF equal the
rebuilt files above byte for byte, and so do the seven views that it
rebuilt. On the way,
the repair round's ``--only slack`` run on the ECO stage's layout passed
its slack check (SIGNOFF PARTIAL, the other checks not run). ``.ci/run``
passed on the same commit, in a clean clone with an empty home folder, in
8.4 minutes.

.. list-table:: Figures against the targets (run r19)
   :header-rows: 1
   :widths: 34 30 22 14

   * - Target
     - Bar
     - Release 2.0
     - Release 1.2
   * - Setup at SS, both modes
     - 0, and at least release 1.2's
     - +30.2 ps
     - +26.6 ps
   * - Hold at FF and SS, both modes
     - 0, and at least release 1.2's
     - +9.4 ps (shift), +11.9 ps (func)
     - +8.8 ps, +10.0 ps
   * - Routing
     - no violation, nothing above M7
     - 0 violations, 0 opens, 0 shorts
     - the same
   * - Static IR drop
     - at most 3% per rail
     - 1.03% VDD, 1.00% VSS
     - 0.96%
   * - Port register clocks at SS
     - within 44.45 ps of the mean
     - 33.4 ps
     - 19.7 ps (own check)
   * - Clock slew at registers
     - at most 60 ps
     - 52.6 ps
     - passed
   * - Synthesized cells
     - at most 150,000
     - 111,834
     - 111,020
   * - Outline and pins
     - those of release 1.2
     - equal
     - not applicable
   * - Spare cells
     - islands 30 um apart, 40 gates and 4 flops
     - 71 islands, 20.5 um at most to one
     - none
   * - Idle, partial, idle with SRAMs
     - 15%, 25%, 15% of full load
     - 9.0%, 22.2%, 13.9%
     - 7.4%, 20.9%, 12.7%
   * - SLVT share
     - at most 35%
     - 15.0%
     - 15.0%
   * - Utilization
     - 51% to 62%
     - 57.7%
     - 57.5%
   * - RB interval, slot latency
     - 256 and 12,000 cycles
     - 222 and 10,257
     - the same
   * - Coverage, lines and branches
     - 90%
     - 99.2%, 98.4%
     - the same
   * - Mutants, all and control
     - 85%, 70%
     - 28 of 30, 16 of 20
     - the same


DRC with other windows
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the kit's deck on a draw of 131 of the die's 651
windows, and ``--seed`` draws others. Besides the draw of the whole run
(seed 0), draws with seeds 1 to 4 ran on the layout of the release run
(byte for byte that of run r19), each with ``signoff run
signoff/pucch_det.toml --only drc --seed N`` into its own folder. The
spare cells lie in 103 windows of 10 um (``scripts/spare_windows.py``).

.. list-table:: DRC draws on the layout of release 2.0 (release run)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Draw
     - Windows
     - With spare cells
     - Result
   * - seed 0 (whole run)
     - 131
     - 23
     - pass, 0 violations
   * - seed 1
     - 131
     - 29
     - pass, 0 violations
   * - seed 2
     - 131
     - 21
     - pass, 0 violations
   * - seed 3
     - 131
     - 21
     - pass, 0 violations
   * - seed 4
     - 131
     - 27
     - pass, 0 violations
   * - all five
     - 345 of 651
     - 65 of 103
     - pass

Each draw also reports 85,122 to 91,559 markers in 14 rules that stock
blocks break too, which sign-off does not judge.

Open items
~~~~~~~~~~

- Mutant 93 is caught by an assertion of the clock gating test after a
  power-up at all ones, and the equivalence checker's proof of it ended
  with no answer, as in releases 1.1 and 1.2.
- The block is about three times the planned 50,000 cells.
- After routing the grid SRAMs of pair 0 arrive up to 35.8 ps early at SS
  (24.3 ps in release 1.2), inside the clock report's 44.5 ps but not the
  branch step's 12 ps.
- The SRAM views are typical only, so SRAM timing, the SRAM power, the
  idle ratio with the SRAMs counted and the drop analysis are estimates.
- Sign-off's DRC draws with seeds 0 to 4 reached 345 of the 651 windows
  and 65 of the 103 that hold spare cells; the other 38 were not checked
  by the deck.
- The flow's own extraction reads setup about 9 ps worse and hold about
  2 ps better than sign-off's on the final layout.
- Idle power is 9.0% of full load, against 7.4% in release 1.2 and the
  plan's estimate of about 7.9%, because the ungated spare flops and the
  tree that reaches every island run at idle (Power analysis of pucch_det).
- The islands hold three or more within 30 um for 86% of the cells. At the
  core's edges and the north ends of the SRAM channels a change of 40
  gates needs an island up to 51 um away.

Release 1.2
-----------

Release 1.2 of ``pucch_det`` is the layout of run r17: the functional ECO
of the sample exponent laid onto the routed database of release 1.1 (run
r15) before fill. The frozen RTL, model, tests and flow of release 1.1 are
unchanged and still build its database; the change is
``eco/sample_exponent.patch``, which make applies to a copy, and
``eco/functional_eco.mk`` builds the ECO from that database. Sign-off of
``signoff/pucch_det_eco.toml`` on it ends SIGNOFF PASS with its figures
recorded, and the project's own checks pass on the ECO's layout. The
release commit is the one that carries these notes. Release 1.1 stays
buildable from its release commit, ``78ba4ec``, and its notes follow
unchanged below, then those of release 1.0.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- **Sample exponent.** ``cov_acc`` finds, as an RB's vectors arrive, the
  sign bits ``h`` that every 12-bit sample of the RB has to spare (every
  beam, shift and symbol, at most 7) and keeps ``h`` with the RB's slot
  next to ``b``. The multiplier array captures ``h`` as a tag when it takes
  a whitening task from the store and loads its vector buffers with the
  samples shifted left by the tag; covariance reads take a tag of 0.
  ``glrt`` scales the metric by 2^(38 - 2 wexp - b - 2h). The metric keeps
  its units, and the ports, registers and word formats are unchanged. The
  reason is the back-end unit test's scale check, a listed miss since
  release 1.0: with the samples doubled and the noise floor times 4, one of
  266 decision words changed in release 1.1, because z was rounded at the
  sample LSB and not at the RB's level. In release 1.2 all 266 are equal
  bit for bit, and the 99th percentile of the metric against the float
  statistic falls from 3.41% to 1.14% (Specification of pucch_det, section
  Arithmetic).
- **Decisions.** Only the metrics and decisions of RBs with spare sample
  bits change. Over the twelve bench runs 1,286 of 1,480 decision words
  carry another metric than in release 1.1, three DTX words another
  hypothesis field, and no ACK or DTX flag changes. The cases of release
  1.2 are in ``tests/cases/eco_*``, written by the patched model.
- **Functional ECO.** The patch's 198 changed and 22 new registers and
  their fan-in cones, cut where a routed net carries the same function,
  give 1,008 cells and 12 inverters, and 360 old cells that read nothing
  afterwards are swept. New flops are scan flops stitched ahead of their
  nearest scan flop behind the same clock gate and clocked from that gate's
  nearest leaf net. One repair round on sign-off's own parasitics repairs
  hold and setup with every cell of release 1.1 held in its place (Specification of pucch_det, section Functional ECO of release 1.2).
- **Equivalence reference.** Sign-off proves the final netlist against the
  patched RTL synthesized following the choices of release 1.1's synthesis
  (``make functional-eco-reference``), so that the logic that the change
  leaves alone maps as in the database. Against the flow's own synthesis
  of the patched RTL, from which the patch comes, the proof left 195
  registers of the DFT and the transform undecided (run r17). A patch
  built from the reference itself did not route (run r18).
- **Checks.** The back-end unit test passes, its scale check included, and
  adds back-to-back RBs alternating h = 7 and h = 0 at 4, 8 and 12 lanes
  (Design review of pucch_det, R15), RBs at h = 7 without signal, and RBs whose
  whitening sums sit at a rounding point. The clock gating test runs the
  cases of release 1.2. The ECO's sign-off configuration has its own
  faults for the own checks on the ECO's build and for the six surviving
  mutants of its draw.

Frozen comparison
~~~~~~~~~~~~~~~~~

``signoff/pucch_det_eco.toml`` compares the ECO's final layout with the
DEF of release 1.1's database before fill (``start.def``), keeping the
ports, pins, pin order, outline, clock tree and placement. Its exceptions
are the 22 new flops, which join the clock tree as new sinks below their
units' clock gates, and the 360 swept cells, which the placement item
counts as removed; ``scripts/eco_frozen_except.py`` writes the list from
the patch. Sign-off's figures of the comparison:

.. list-table:: Frozen comparison, sign-off's figures (run r17)
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 6,640
     - at most 6,640
   * - ``cells_removed``
     - 360
     - at most 360
   * - ``cells_resized``
     - 38
     - at most 38
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 14,088
     - at most 14,088

All seven items pass: ports, pins, pin order, outline, the clock tree with
its 22 excepted new sinks, and placement with its 360 excepted swept cells.

The cells added are the patch's 1,008 cells and 12 inverters, 1,643 buffers
and sized cells of the repair on estimated wires, and the round's 3,943
hold buffers, 4 buffers on ``scan_en`` and 30 delay cells on scan enables;
the cells resized are old cells that the round swapped to the other
threshold voltage. The goals of ``signoff/pucch_det_eco.toml`` are these
figures, so a rebuild that needs more fails.

Views
~~~~~

The views in ``views/`` are those of run r17, committed and rebuilt bit for
bit by ``make functional-eco-views`` from the committed sources. The LEF
abstract and the pin tables equal those of release 1.1, since the ECO moved
no pin, strap or outline; the Liberty views and the SDC of each mode are
new. The views of release 1.1 are kept in ``views/release_1.1/``.

.. list-table:: Committed views (run r17)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``0f3b21231866e05b60de433cd64a900c42b5232effa8fa2aab20ad286aa8ce96``
   * - ``pucch_det_slow.lib``
     - ``d0c7bf27d4e269d6f32c6c221fbb1ca90d2fdeefc75c80e4bcdc68fac55c6a21``
   * - ``pucch_det_fast.lib``
     - ``b607ad055b74cf93713a97eac7955ad7a4368cab48da74e25b9e48042f342e97``
   * - ``pucch_det_func.sdc``
     - ``a2e665d3792b4fc94901ab305b48f6a6c49db286a1c66e73734a42e5e1258095``
   * - ``pucch_det_shift.sdc``
     - ``dac5583ea79bb7f6f303c37d60a094f538f26b77d82da7145a7f846e8505dd2b``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

.. list-table:: Rebuilt files (run r17)
   :header-rows: 1
   :widths: 36 14 50

   * - File
     - Bytes
     - SHA-256
   * - ``build/functional_eco/flow/final.v``
     - 26,799,376
     - ``23b93e274d30ff709ff3c2ee26ce599259a4ac52f117b2c206e6788ded7e9be7``
   * - ``build/functional_eco/flow/final.spef``
     - 181,351,414
     - ``613ecb7f218685ebf2814b12a8dec72c1bc0cdaae8d3cc5798bf7250a1de9bfc``
   * - ``build/functional_eco/flow/final.def``
     - 178,679,807
     - ``00ab7e70db9c75f17cfcf0b1506e3ea7e909de836d45484535fcd48225bdabc3``
   * - ``build/functional_eco/flow/final.gds``
     - 196,641,890
     - ``b958f3e226eb875c89596651b6ae8ca2cb18aca96377885c78912413f455afd7``
   * - ``build/functional_eco/synth/synth.v``
     - 15,682,313
     - ``70538a44b4fa76498a1b134281c3a757ce7a9a74ec5890aad37f5b9da731db87``
   * - ``build/functional_eco/reference/synth.v``
     - 15,555,887
     - ``e16c29cc9e23fd2e69372585142d60ef41330fa565074690e05f7a5747a153ef``

The GDS carries the time at which it was written, so a rebuild gives
another checksum for it alone.

Sign-off
~~~~~~~~

Whole runs of ``signoff run signoff/pucch_det_eco.toml`` were made on the
layout of run r17, in ``func`` and ``shift`` at the SS, TT and FF corners.

- The first ``make functional-eco-signoff-run FECO_SIGNOFF_FLAGS=--record``
  (45 minutes on eight jobs) passed 30 checks and failed the equivalence
  check: against the flow's synthesis of the patched RTL, the next states
  of 195 registers of the DFT and the transform stayed undecided, because
  that synthesis had built their operators otherwise than release 1.1's.
  The reference of the proof is now the patched RTL built following
  release 1.1's choices (commit ``29de469``, run r17's record).
- The second run, with that reference and the ECO's goals, ended SIGNOFF
  PASS in 38 minutes: 31 checks passed, and antenna, levels and record
  were not applicable. Its figures are in ``runs/signoff.csv``.
- ``make signoff`` in a fresh clone of the release commit, ``9a12b19``,
  beside the locked copy, with an empty build folder, rebuilt release 1.1
  from synthesis, laid the ECO onto it, ran every own check with a pass
  and ended SIGNOFF PASS at the release bars in 98 minutes on six jobs: 32
  checks passed, the record among them (its 21 figures equal to
  ``runs/signoff.csv``), and antenna and levels were not applicable. This
  is the release run of 1.2. Its views, netlists, SPEF and DEF equal those
  above byte for byte, and ``.ci/run`` passed on the same commit in 10
  minutes. The ECO's repair round runs sign-off's ``--only slack`` on the
  routed patch before it repairs, and that run's SIGNOFF FAIL on slack
  (hold -1.1 ps at FF, as in run r17's record) stands in the log ahead of
  the round.

The excerpt is from the second run:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       13 of 13 items passed
   SIGNOFF PASS pucch_det_eco: 31 passed; not applicable: antenna, levels, record

The goals are the specification's four and the ECO's seven: the cells
added, removed, resized and moved and the nets rerouted as r17 gives them,
and setup and hold no worse than release 1.1's sign-off. At the release
bars nothing may stand in ``signoff/pending``, which is empty. The faults
check plants thirteen faults: seven in files of the ECO's build, each
caught by one of the project's own checks, and the six surviving mutants
of the draw, each caught by the clock gating test or the back-end unit
test.

Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 24 30 16

   * - Target
     - Specification
     - Release 1.2, run r17
     - Source
   * - ``core_clk`` at SS (0.63 V, 100 C)
     - 889 ps, setup uncertainty 27 ps; the ECO no worse than +21.8 ps
     - +26.6 ps at SS, ``u_mac_array.read_index[2]`` to ``u_mac_array.buffer[52]`` through the shifter; shift +5.49 ns
     - sign-off
   * - Hold at SS and FF
     - met with 8 ps uncertainty; the ECO no worse than +2.9 ps at FF
     - +10.0 ps at FF in ``func``, +8.8 ps at FF in ``shift`` (``scan_en`` to a scan enable); +17.7 ps at SS
     - sign-off
   * - ``cfg_clk``
     - 200 MHz, asynchronous
     - setup +1.98 ns, hold +10.6 ps
     - worst paths
   * - Scan shift mode
     - 100 MHz, both clocks, ``scan_en`` timed
     - setup +5.49 ns at SS (``scan_en`` to a scan enable)
     - worst paths
   * - South inputs
     - 355 ps outside
     - at least 128.9 ps of slack (``res_ready``)
     - worst paths
   * - South outputs
     - 400 ps outside
     - at least 126.7 ps of slack (``res_data``)
     - worst paths
   * - Layers
     - M1 to M7 for signals, M8 and M9 power
     - signals on M2 to M7, 0 router violations
     - sign-off
   * - Frozen design
     - ports, pins, pin order, outline, clock tree and placement kept
     - kept, with the 22 new flops and 360 swept cells excepted; 6,640 cells added, 360 removed, 38 resized, 0 moved, 14,088 nets rerouted
     - sign-off
   * - Outline
     - 3:2, long edge south, fixed at RTL freeze, die at most 64,050 um2
     - die 308.880 x 207.360 um, 64,049 um2, unchanged
     - sign-off
   * - Utilization
     - 53% at the start
     - 57.5% routed
     - own check
   * - Static IR drop, counting 4 mW per grid SRAM and 1 mW per table SRAM
     - 3% per rail
     - 0.96% VDD (6.73 mV), 0.96% VSS (6.72 mV), at a grid SRAM of the east pair
     - sign-off
   * - SLVT share
     - at most 35% of cells
     - 15.0% of 150,443
     - own check
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.4% of 19.846 mW
     - own check
   * - Partial-load standard-cell power
     - at most 25% of full load
     - 20.9%
     - own check
   * - Idle power with the SRAMs counted (estimate)
     - at most 15% of the same at full load
     - 12.7% (2.766 of 21.842 mW)
     - own check
   * - SRAM clock edges in the idle window
     - none
     - none at any of the twelve pins
     - own checks
   * - RB interval at 4 lanes
     - one RB every 256 cycles
     - 222 cycles
     - testbench
   * - Slot latency at 4 lanes
     - 12,000 cycles
     - 10,257 cycles, worst slot of any run
     - testbench
   * - Synthesized cells
     - at most 1.5 times the planned 100,000
     - 111,020 (the patched RTL built like release 1.1, the proof's
       reference); the patch's own synthesis has 111,844
     - sign-off
   * - Clock at port registers and SRAMs
     - within 44.5 ps of the mean register
     - port registers -19.7 to +14.5 ps, SRAMs -24.3 to +8.9 ps
     - own check
   * - Function
     - bit-exact with the patched reference model
     - twelve bench runs pass on the patched RTL and on the final netlist; the final netlist is proved equal to the reference built like release 1.1 (sign-off) and to the patched RTL (own check)
     - sign-off, own check
   * - Back-end unit test
     - every check, the scale check included
     - 36 of 36 at 4, 8 and 12 lanes; scale check 266 of 266 words equal
     - unit test
   * - Coverage
     - 90% of lines and branches
     - 99.2% and 98.4% of the patched RTL
     - sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, and 16 of 20 in control; the six survivors are caught by the clock gating test or the back-end unit test
     - sign-off, own check
   * - DRC
     - no class of error beyond a stock block's
     - no violation in the draws of seeds 0 to 4
     - sign-off
   * - LVS
     - every pin on its net
     - pass (metal traced to the cells' pins; the kit has no LVS deck)
     - sign-off

The worst paths are those of ``make functional-eco-paths``, the flow's
timer on the parasitics of sign-off's whole run.

DRC with other windows
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the kit's deck on a draw of 131 of the die's 651
windows, and ``--seed`` draws others. Besides the draw of the whole run
(seed 0), draws with seeds 1 to 4 ran on the layout of release 1.2, each
with ``signoff run signoff/pucch_det_eco.toml --only drc --seed N`` into
its own folder. The ECO's cells and wires lie in 454 of the 651 windows
(``scripts/eco_windows.py``): its new or changed cells in 392, its new or
rerouted nets in 454, because the hold buffers of the repair round spread
over the block.

.. list-table:: DRC draws on the layout of release 1.2 (run r17)
   :header-rows: 1
   :widths: 22 14 18 18 28

   * - Draw
     - Windows
     - With the ECO
     - With the patch's own cells
     - Result
   * - seed 0 (whole run)
     - 131
     - 125
     - 15
     - pass, 0 violations
   * - seed 1
     - 131
     - 125
     - 20
     - pass, 0 violations
   * - seed 2
     - 131
     - 127
     - 14
     - pass, 0 violations
   * - seed 3
     - 131
     - 128
     - 18
     - pass, 0 violations
   * - seed 4
     - 131
     - 124
     - 18
     - pass, 0 violations
   * - all five
     - 350 of 651
     - 331 of 454
     - 43 of 50
     - pass

The 1,020 cells of the patch itself lie in 50 windows, between the
covariance unit's vector store and the multiplier array. 123 windows of
the ECO, 7 of them with the patch's own cells, were in no draw, so the
deck did not run on them. Each draw
also reports 90,121 to 92,950 markers in 12 to 14 rules that stock blocks
break too, which sign-off does not judge.

Open items
~~~~~~~~~~

- Mutant 93 is caught by an assertion of the clock gating test after a
  power-up at all ones, and the equivalence checker's proof of it ended
  with no answer, as in release 1.1.
- The block is almost three times the planned 50,000 cells. The ECO adds
  6,640 cells, 3,943 of them hold buffers that its repair round put in to
  keep 10 ps of hold at FF on sign-off's parasitics.
- After routing the grid SRAMs arrive up to 24.3 ps early at SS (21.5 ps in
  release 1.1), inside the clock report's 44.5 ps but not the branch step's
  12 ps (run r16 shows a remedy that is not released).
- The SRAM views are typical only, so SRAM timing, the SRAM power, the
  idle ratio with the SRAMs counted and the drop analysis are estimates.
- Sign-off's DRC draws reached 331 of the 454 windows that hold the ECO's
  cells or wires; 123, 7 of them with the patch's own cells, were not
  checked.
- The flow's own extraction reads the ECO's worst setup about 15 ps worse
  than sign-off (+11.5 against +26.5 ps at SS), so the repair rounds read
  sign-off's parasitics.
- In release 1.1 the back-end unit test keeps its listed miss; release 1.2
  removes it.

Release 1.1
-----------

Release 1.1 of ``pucch_det`` is the routed layout of run r15: the RTL of
commit ``4eda16e``, laid out by the flow of commit ``3200220``. It gates
every SRAM clock pin and times ``scan_en`` in the shift mode. Sign-off's whole
run on it ends SIGNOFF PASS with its figures recorded, and the project's own
checks pass. The release commit is the one that carries these notes.
Release 1.0 stays buildable from its commit, ``1459509``, and its notes
follow unchanged below.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- **SRAM clock gates.** Each SRAM clock pin has a clock gate in its memory
  wrapper (``clk`` of ``sram_grid``, ``rclk`` and ``wclk`` of
  ``sram_table``), enabled by the term that enables the macro in that cycle
  (``ce``, ``ren`` or ``wen``, each with ``scan_en`` low), with ``scan_en``
  as its test enable. The power analysis of release 1.0 (run r12) found the
  ten SRAMs drawing 32.6 mW at every load, idle included, because every
  SRAM clock pin saw every edge and the typical views charge 1.345 pJ for
  each, against 20.2 mW for all standard cells at full load. They now draw
  2.0 mW at full load and 1.29 mW, their leakage, at idle. Nothing changes
  at the ports, and the testbench passes bit for bit in all twelve runs.
- **SRAM clock branches.** The clock tree stage and the SRAM branch step
  treat each gate and its macro as one sink. The gate hangs on a tree net
  tapped about one gate delay (83 ps at SS) ahead of the registers, and the
  macro pin, gate included, is tuned to its clock's mean register latency
  (review findings R12 and R13, Design review of pucch_det).
- **scan_en timed in shift.** Release 1.0 held ``scan_en`` by case analysis
  in both modes, so its tree was timed in neither, and the integration
  notes asked the chip to stop both clocks around every change of it. The
  shift constraints now leave it free with 30% of the 10 ns scan clock as
  its input budget. That showed hold at FF missed by up to 105 ps at the
  SRAM enables and at 1,429 scan enables on short branches of its tree
  (run r13). The ECO stage now buffers ``scan_en`` at its pin and repairs
  hold on those paths, and both turns between shift and capture are signed
  off. A change of ``scan_en`` may reach the pin up to 8.4 ns after the
  mean clock arrival of one edge and still be taken at the next
  (Integration of pucch_det, section Scan).
- **Checks.** The clock gating test holds the edges at every SRAM clock
  pin to the cycles in which that macro is enabled, and to none in the idle
  window. The power check adds the block's power with the SRAMs counted, at
  idle against full load, and the idle SRAM clock pins. The clock report
  runs in both modes. Sign-off's faults check plants two more faults: an
  open SRAM gate and idle SRAM power at its release 1.0 level.

Views
~~~~~

The views in ``views/`` are committed and are rebuilt bit for bit by
``make views`` from the committed sources. The abstract and the pin tables
are those of release 1.0, since the outline, the pins and the supply straps
did not move.

.. list-table:: Committed views (run r15)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``0f3b21231866e05b60de433cd64a900c42b5232effa8fa2aab20ad286aa8ce96``
   * - ``pucch_det_slow.lib``
     - ``03bf18126c0d8fef61f329e90a534585703980724503cc5c2389fb3a7a256e26``
   * - ``pucch_det_fast.lib``
     - ``83bdd3230cc34c360b48d6223a4343cde93ba95c3c91aac6578f1c54e0dedd5a``
   * - ``pucch_det_func.sdc``
     - ``43146e66d169028a7daa56638e09be533e4c354ba5ad2340817a420c12093a0f``
   * - ``pucch_det_shift.sdc``
     - ``fb2511777fd722e39a21dceb31d1b5b35f9130ffd86b38a10c6f89e5a8012535``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

``make view-timing`` puts the Liberty views within 0.8 ps of the flat timing
at SS and 0.7 ps at FF. The shift SDC no longer holds ``scan_en``.

.. list-table:: Rebuilt files (run r15)
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/final.v``
     - 26,257,885
     - ``676b15c2e40a5339acd6c609e5c1552afbd4ab3ea02adb83b33584d383782bd7``
   * - ``build/flow/final.spef``
     - 171,905,805
     - ``74c3243aa511888fefae29a7e2b9495e5f1d200a29794f2513480769b232435a``
   * - ``build/flow/final.def``
     - 171,623,450
     - ``d9662539430c4de18fc8d6191182a5c05d09a00c4269cd84a81b9161e6d4747e``
   * - ``build/flow/final.gds``
     - 187,844,374
     - ``e629d3fbbf227526f283d9272c2426d8eac7fd2752619740a6e76636f0b19b7d``
   * - ``build/flow/synth/synth.v``
     - 15,592,879
     - ``5c95aca6cc59457c8a5858b67e55a92c6961a3437470cee96d562bee479b6f98``

The GDS carries the time at which it was written, so a rebuild gives
another checksum for it alone. ``make views`` in a fresh clone of commit
``915d120`` with an empty build folder ran every stage from synthesis in 26
minutes on eight threads beside other runs, and gave the synthesized
netlist, the final netlist, the SPEF, the DEF and all seven views equal byte
for byte to those above.

Sign-off
~~~~~~~~

Whole runs of ``signoff run signoff/pucch_det.toml`` were made on this
layout, in ``func`` and ``shift`` at the SS, TT and FF corners.

- The first ``make signoff-run SIGNOFF_FLAGS=--record`` (73 minutes on six
  cores beside two DRC draws) passed 29 checks and failed one item: the
  faults check's ``sram_gate_open`` entry, whose expected line was written
  as a pattern while the check matches text. The gating test had failed on
  the fault as it should, in all twelve runs. With the line written as text
  the faults check passed 13 of 13 alone (commit ``a7b6c05``).
- ``make signoff`` in a fresh clone of commit ``4aac7e2`` under
  ``/var/cache``, with an empty build folder, rebuilt the block from
  synthesis, ran every own check with a pass, and ended sign-off with
  ``--release`` in SIGNOFF PASS: 30 checks passed, and lock, frozen,
  antenna and levels were not applicable (a clone there has no locked copy
  beside it). It took 96 minutes.
- A second ``make signoff-run SIGNOFF_FLAGS=--record``, on a build made by
  ``make views`` alone, failed the faults check's two power entries,
  because their clean runs read the power measurement's outputs, which that
  build did not have; every other check passed. ``make signoff-run`` now
  measures power first on such a build (commit ``bff9be0``).
- A third ``make signoff-run SIGNOFF_FLAGS=--record``, at commit
  ``bff9be0``, measured power and ended SIGNOFF PASS: 30 checks passed,
  lock and faults among them, and frozen, antenna, levels and record were
  not applicable. Its figures left ``runs/signoff.csv`` unchanged.
- ``make signoff`` in a fresh clone of commit ``78ba4ec``, beside the
  locked copy, with an empty build folder, ended SIGNOFF PASS at the
  release bars in 91 minutes, with every own check passing: 31
  checks passed, and frozen, antenna and levels were not applicable. This
  is the release run of 1.1. Its rebuilt files equal those above, and
  ``.ci/run`` passed on the same commit.

The excerpt is from the release run of commit ``78ba4ec``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

At the release bars nothing may stand in ``signoff/pending``, which is
empty. The faults check plants thirteen faults: one for each of the
project's own checks, the new power target and the open SRAM gate, and the
five mutants that the bench does not catch, each caught by the clock gating
test.


Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 26 30 12

   * - Target
     - Specification
     - Release 1.1
     - Source
   * - ``core_clk`` at SS (0.63 V, 100 C)
     - 889 ps, setup uncertainty 27 ps
     - setup WNS +21.8 ps, TNS 0
     - sign-off
   * - Hold at SS and FF
     - met with 8 ps uncertainty
     - +15.6 ps at SS, +2.9 ps at FF, both modes
     - sign-off
   * - ``cfg_clk``
     - 200 MHz, asynchronous
     - setup +1.97 ns, hold +10.2 ps (flow)
     - worst paths
   * - Scan shift mode
     - 100 MHz, both clocks, ``scan_en`` timed
     - setup +5.48 ns at SS (``scan_en`` to a scan enable), hold +2.9 ps
       at FF
     - sign-off
   * - South inputs
     - 355 ps outside
     - at least 126.8 ps of slack (``res_ready``)
     - worst paths
   * - South outputs
     - 400 ps outside
     - at least 129.4 ps of slack (``res_data``)
     - worst paths
   * - North register port
     - 2.5 ns outside
     - at least 1.97 ns of slack
     - worst paths
   * - Layers
     - M1 to M7 for signals, M8 and M9 power
     - signals on M2 to M7, 0 router violations
     - sign-off
   * - Outline
     - 3:2, long edge south, fixed at RTL freeze, die at most 64,050 um2
     - die 308.880 x 207.360 um, 64,049 um2
     - sign-off
   * - Utilization
     - 53% at the start
     - 51.8% at the start, 56.6% routed
     - own check
   * - Static IR drop, counting 4 mW per grid SRAM and 1 mW per table SRAM
     - 3% per rail
     - 0.96% VDD, 0.96% VSS
     - sign-off
   * - SLVT share
     - at most 35% of cells
     - 14.3% of 144,163
     - own check
   * - Idle standard-cell power
     - at most 15% of full load
     - 7.2% of 19.594 mW
     - own check
   * - Partial-load standard-cell power
     - at most 25% of full load
     - 20.8%
     - own check
   * - Idle power with the SRAMs counted (estimate)
     - at most 15% of the same at full load
     - 12.5% (2.708 of 21.590 mW)
     - own check
   * - SRAM clock edges in the idle window
     - none
     - none at any of the twelve pins, in the netlist's activity and in
       the RTL's
     - own checks
   * - RB interval at 4 lanes
     - one RB every 256 cycles
     - 222 cycles
     - testbench
   * - Slot latency at 4 lanes
     - 12,000 cycles
     - 10,257 cycles, worst slot of any run
     - testbench
   * - Synthesized cells
     - at most 1.5 times the planned 100,000
     - 111,747
     - sign-off
   * - Clock at port registers and SRAMs
     - within 44.5 ps of the mean register
     - port registers -17.0 to +17.2 ps, SRAMs -21.5 to +11.7 ps
     - own check
   * - Function
     - bit-exact with the reference model
     - 12 bench runs pass on the RTL and on the synthesized and the final
       netlist. The equivalence checker proves the final netlist equal to
       the RTL (own check). Sign-off's rtl check proves 91,786 of 92,991
       compare points and holds the other 1,205 over 20,000 random cycles
     - sign-off, own check
   * - Coverage
     - 90% of lines and branches
     - 99.2% and 98.5%
     - sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 16 of 20; the five left caught by the clock gating test
     - sign-off, own check
   * - DRC
     - no class of error beyond a stock block's
     - none, in five draws covering 350 of 651 windows
     - sign-off
   * - LVS
     - every pin on its net
     - pass (metal traced to the cells' pins; the kit has no LVS deck)
     - sign-off

The hold margin at FF is thinner than in release 1.0 (+5.7 ps). Its worst
end is again a grid SRAM's write data (``wd_in[41]`` of pair 0, half 0),
which the flow puts at +12.5 ps: the gap between the flow's extraction and
sign-off's on the SRAM clock branches grew with the longer taps (run r15).

DRC with other windows
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the kit's deck on a draw of 131 of the die's 651
windows, and ``--seed`` draws others. Besides the draw of the whole run
(seed 0), more draws ran on the layout of release 1.1, each with ``signoff
run signoff/pucch_det.toml --only drc --seed N`` into its own folder, and
``scripts/drc_windows.py`` counts the distinct windows from the window files
that each run leaves. The folders of draws 1 and 2 did not survive a change
of machine, so their windows were drawn again for the count (the same seeds
drew the same 85 and 61 new windows) and those runs were stopped once their
windows were written; their results are those of their first, whole runs.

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
     - 84,268 in 13 rules
   * - 1
     - pass
     - 85
     - 216
     - 85,239 in 12 rules
   * - 2
     - pass
     - 61
     - 277
     - 88,277 in 12 rules
   * - 3
     - pass
     - 38
     - 315
     - 87,453 in 13 rules
   * - 4
     - pass
     - 35
     - 350
     - 87,319 in 14 rules

No draw found a marker in a rule beyond those that stock blocks break, so
350 of the die's 651 windows are checked and 301 are not. Each extra draw
took 55 to 70 minutes on two cores beside other runs, and about 5 GB.

Open items
~~~~~~~~~~

- The back-end unit test keeps one listed miss (the scale check, 1 of 266
  decisions), as in release 1.0.
- Mutant 93 is caught by the clock gating test only after a power-up at all
  ones, as in release 1.0.
- The block is almost three times the planned 50,000 cells.
- After routing, seven grid SRAM clock pins on long taps arrive 15.5 to
  21.5 ps early at SS and the table read clocks 11.5 to 11.7 ps late. The
  branch step holds them within 12 ps on placement parasitics only, because
  it estimates clock wires on M5 and the router lays the long taps faster.
  All stay inside the clock report's 44.5 ps. Tuning the branches again on
  the routed wires, in the ECO stage (run r16, not released), brought all
  twelve within 10.5 ps, but cost 5 ps of sign-off setup and left three
  ``scan_en`` ends in shift 1.6 ps under sign-off's hold limit at FF, so
  the release keeps run r15 (``runs/r16_sram_branch_retune.rst``).
- SRAM timing, SRAM power, the idle ratio with the SRAMs counted and the
  drop analysis rest on typical-only SRAM views and are estimates. The SRAMs
  have no layout in the GDS.

Release 1.0
-----------

Release 1.0 of ``pucch_det`` is the routed layout of run r12: the RTL
frozen at commit ``b2ba919``, laid out by the flow of commit ``f3f455a``.
Sign-off's whole run on it ends SIGNOFF PASS, both when its figures were
recorded and at the release bars, where nothing may stand open, and the
project's own checks pass. The release commit is the one that carries these
notes.

Views
~~~~~

The views in ``views/`` are committed and are rebuilt bit for bit by
``make views`` from the committed sources. Sign-off's rebuilt check held
each of them to the rebuilt copy in the release run.

.. list-table:: Committed views (run r12)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``0f3b21231866e05b60de433cd64a900c42b5232effa8fa2aab20ad286aa8ce96``
   * - ``pucch_det_slow.lib``
     - ``b6140dea407168f7f157c2d96214a25bbf5337f39549af46a575a15fff89de48``
   * - ``pucch_det_fast.lib``
     - ``d816f67a625ef1d4d9d448ef12b0689fffcd12235ec67a01a067b1a0cd06b0a3``
   * - ``pucch_det_func.sdc``
     - ``950059650ebc1524f62e9904e4b65d53b0fad07fb312355751516b7a1dc109a4``
   * - ``pucch_det_shift.sdc``
     - ``698923c3520e050188f658b5f9b436865f7913ba93e8d4bac14c0a211d9dbee0``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

``make view-timing`` times every port on the flat layout and on each
Liberty view alone: the views lie within 0.8 ps of the flat timing at SS
and 0.6 ps at FF. Their arcs carry no derate (see the integration notes).

The netlist, the parasitics, the DEF and the GDS are not committed. ``make
views`` rebuilds them under ``build/flow`` from the committed sources. The
checksums below are those of run r12. The GDS carries the time at which it
was written, so a rebuild gives another checksum for it alone. ``make
views`` in a fresh clone of commit ``7ab43d6`` with an empty build folder
ran every stage from synthesis in 10 minutes on eight threads, and gave the
synthesized netlist, the final netlist, the SPEF, the DEF and all seven
views equal byte for byte to those below.

.. list-table:: Rebuilt files (run r12)
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/final.v``
     - 26,209,603
     - ``75ac1e25679d21aca463b6a6c86387cd024f4e9532a2ddafd4f45376b4f76dac``
   * - ``build/flow/final.spef``
     - 171,273,910
     - ``8d4cd6464f4a55eb9026812602f4de09d29860778a76985b9e0b54ca1e80a9dc``
   * - ``build/flow/final.def``
     - 170,744,284
     - ``396b5e669b8ec2400b046fc9974475d82a1ae562b75ab4981f4d8dcd8648f449``
   * - ``build/flow/final.gds``
     - 186,726,008
     - ``d5d5d0fc6fc8d0b5362ada7ade9f23f7e1d6e4fd6a2332e2c04824d6f355245b``
   * - ``build/flow/synth/synth.v``
     - 15,673,553
     - ``39302e53191175566fa0f3d6124e7876a38a8b5b5dbd929f10f0afb79c6a194c``

Sign-off
~~~~~~~~

Two whole runs of ``signoff run signoff/pucch_det.toml`` were made on this
layout, in ``func`` and ``shift`` at the SS, TT and FF corners.

- ``make signoff-run SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS: 30
  checks passed, and frozen, antenna, levels and record had nothing to
  judge. Its figures are in ``runs/signoff.csv``.
- ``make signoff`` ran the project's own checks, which all passed, and then
  sign-off with ``--release``, which ended SIGNOFF PASS (95 minutes on
  seven cores). The checkout was that of commit ``0fb3f88``, and later
  commits change documents only. Its build folder held the layout of run
  r12, built from the same sources, so the stage keys matched and no stage
  of the flow ran again.

.. code-block:: text

   signoff: power
   ratios: ok   idle is 8.1% of full load, allowed 15%
   ratios: ok   partial is 21.4% of full load, allowed 25%
   signoff: clock-report
   clock_report: PASS
   signoff: equivalence-final
   equivalence: PASS
   signoff: four-state
   four state: PASS
   signoff: scan-shift
   scan shift: PASS
   vt_share: PASS, SLVT is 15.6% of 143769 standard cells, allowed 35%
   utilization: PASS, 56.6% of the core, plan 53%, allowed 51 to 62%
   signoff: gating
   gating: PASS
   signoff: sign-off release run
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 902 s
   PASS  drc          3 of 3 items passed, 4134 s
   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 219 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

At the release bars nothing may stand in ``signoff/pending``, which is
empty. The faults check planted eleven faults: one for each of the
project's own checks and the five mutants that the bench does not catch,
each caught by the clock gating test. Frozen, antenna and levels have
nothing to judge: nothing is frozen, the kit has no antenna rules, and no
macro is a hardened block.

Figures against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 26 30 12

   * - Target
     - Specification
     - Release 1.0
     - Source
   * - ``core_clk`` at SS (0.63 V, 100 C)
     - 889 ps, setup uncertainty 27 ps
     - setup WNS +28.8 ps, TNS 0
     - sign-off
   * - Hold at SS and FF
     - met with 8 ps uncertainty
     - +15.7 ps at SS, +5.7 ps at FF
     - sign-off
   * - ``cfg_clk``
     - 200 MHz, asynchronous
     - setup +1.93 ns, hold +9.0 ps (flow)
     - worst paths
   * - Scan shift mode
     - 100 MHz, both clocks
     - setup +6.45 ns at SS, hold +5.7 ps at FF
     - sign-off
   * - South inputs
     - 355 ps outside
     - at least 139.5 ps of slack (``res_ready``)
     - worst paths
   * - South outputs
     - 400 ps outside
     - at least 165.9 ps of slack (``smp_ready``)
     - worst paths
   * - North register port
     - 2.5 ns outside
     - at least 1.93 ns of slack
     - worst paths
   * - Layers
     - M1 to M7 for signals, M8 and M9 power
     - signals on M2 to M7, 0 router violations
     - sign-off
   * - Outline
     - 3:2, long edge south, fixed at RTL freeze, die at most 64,050 um2
     - die 308.880 x 207.360 um, 64,049 um2
     - sign-off
   * - Utilization
     - 53% at the start
     - 51.8% at the start, 56.6% routed
     - own check
   * - Static IR drop, counting 4 mW per grid SRAM and 1 mW per table SRAM
     - 3% per rail
     - 2.10% VSS, 1.92% VDD
     - sign-off
   * - SLVT share
     - at most 35% of cells
     - 15.6% of 143,769
     - own check
   * - Idle standard-cell power
     - at most 15% of full load
     - 8.1% of 20.169 mW
     - own check
   * - Partial-load standard-cell power
     - at most 25% of full load
     - 21.4%
     - own check
   * - RB interval at 4 lanes
     - one RB every 256 cycles
     - 222 cycles
     - testbench
   * - Slot latency at 4 lanes
     - 12,000 cycles
     - 10,257 cycles, worst slot of any run
     - testbench
   * - Synthesized cells
     - at most 1.5 times the planned 100,000
     - 112,393
     - sign-off
   * - Clock at port registers and SRAMs
     - within 44.5 ps of the mean register
     - port registers -25.7 to +10.5 ps, SRAMs -11.8 to -0.6 ps
     - own check
   * - Function
     - bit-exact with the reference model
     - 12 bench runs pass on the RTL, and on the synthesized and the final
       netlist from three random starts and all ones. The equivalence
       checker proves the final netlist equal to the RTL (own check).
       Sign-off's rtl check proves 91,763 of 92,979 compare points and
       holds the other 1,216 over 20,000 random cycles
     - sign-off, own check
   * - Coverage
     - 90% of lines and branches
     - 99.2% and 98.5%
     - sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 16 of 20; the five left caught by the clock gating test
     - sign-off, own check
   * - DRC
     - no class of error beyond a stock block's
     - none, in five draws covering 354 of 651 windows
     - sign-off
   * - LVS
     - every pin on its net
     - pass (metal traced to the cells' pins; the kit has no LVS deck)
     - sign-off

DRC with other windows
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC runs the kit's deck on a draw of 131 of the die's 651
windows, and ``--seed`` draws others. Besides the draw of the whole runs
(seed 0), four more draws ran on the layout of release 1.0, each with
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

Open items
~~~~~~~~~~

- The back-end unit test keeps one listed miss (the scale check, 1 of 266
  decisions). The two scaled runs are equal through the factorization and
  part where z is rounded to 16 bits. A block exponent on the samples would
  remove it, but it changes the specified arithmetic and the frozen RTL
  (Verification of pucch_det, section Known misses).
- Mutant 93 is caught by the clock gating test only after a power-up at all
  ones. The equivalence checker's proof that it changes no output ended with
  no answer.
- The block is almost three times the planned 50,000 cells.
- The SRAM clock pins toggle in every cycle, idle included: 32.6 mW of SRAM
  power at the typical corner, from typical-only views.
- SRAM timing, SRAM power and the drop analysis rest on typical-only SRAM
  views and are estimates. The SRAMs have no layout in the GDS.
- A change of ``scan_en`` is timed in neither mode, because each mode holds
  it by case analysis.
