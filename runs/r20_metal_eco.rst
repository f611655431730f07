r20: release 2.1, the sequence group check as a metal-only ECO
===============================================================

Run r20 makes release 2.1 from release 2.0's final layout with the spare
cells: ``ERROR`` bit 9, ``GROUP``, and the new ``ID``. The start was
release 2.0 rebuilt by make from the mainline, whose final DEF had the
release notes' SHA-256 (``c7597ee7…``), and the run was ``make
metal-eco-views``, the own checks of ``make metal-eco-checks`` and sign-off
of ``signoff/pucch_det_group.toml``.

Start
-----

``make metal-eco-digests`` wrote ``eco/release_2.0_masks.txt`` from that
rebuild: 43 GDS layers and the 334,447 components of the DEF. The ECO
stage checks its start against them before it edits anything:

.. code-block:: text

   mask digest: PASS, 43 layers and 334447 components equal to eco/release_2.0_masks.txt

On a copy of the DEF with one cell moved by a site
(``tests/faults/move_cell.py``) the check stops the stage, which is also
a fault of the ECO's sign-off configuration:

.. code-block:: text

   mask digest: components differ (334447 cells, 334447 in the digests)
   mask digest: FAIL, the start differs from eco/release_2.0_masks.txt in 1 items

Spares and change list
----------------------

Before the change list was written, ``make metal-eco-spare-count`` counted
the free spares within 30 um of the error register and the read data
registers (``error[0]``, ``error[8]``, ``cfg_rdata[0]``, ``[1]``, ``[9]``):

.. code-block:: text

   island   tie_high tie_low flop inverter inverter_strong buffer buffer_strong nand2 nor2 aoi oai xor2 xnor2 delay
   n04r05          1       1    4        2               2      2             1     2    2   1   1    1     1     0
   n04r06          1       1    4        2               2      2             1     2    2   1   1    1     1     1
   n05r06          1       1    4        2               2      2             1     2    2   1   1    1     1     1
   total           3       3   12        6               6      6             3     6    6   3   3    3     3     2

Island n04r05 lies only partly within reach, so the change was mapped onto
n04r06 and n05r06, whose 16 logic gates it almost fills. The change list
(``eco/group_check.changes``) was derived from the patched RTL's reference
synthesis and release 2.0's nets in ``cfg_regs``. The set term is a NAND2
pair and a NOR2 for bits [18:15] of the write data, and a NAND2 with the D
net of ``table_write_q``, which already holds the register reset and a
taken table write. An AOI21 keeps the bit unless a write to ``ERROR``
clears it, a NAND2 adds the register reset, and an OAI22 with one input
tied low forms the next state from both and address bit 0. The read of bit
9 and the ``ID`` change each add a NOR2 and inverters in front of the read
data register. ``ID`` bit 0's term is retied at an input of the old AND4
(``_121019_/C``) to the island's tie-high, and the old OR4 that drives it
stays in place.

.. list-table:: Spares used (``build/metal_eco/flow/eco_used_spares.txt``)
   :header-rows: 1
   :widths: 30 22 28 20

   * - Spare
     - Role
     - Change list gate
     - Distance (um)
   * - ``spare_n04r06_nand2_0``, ``_1``
     - NAND2
     - ``group_lower_low``, ``group_upper_low``
     - 12.3, 12.1
   * - ``spare_n04r06_nor2_0``, ``_1``
     - NOR2
     - ``group_read``, ``group_ones``
     - 11.6, 11.1
   * - ``spare_n04r06_aoi_0``
     - AOI21
     - ``group_hold``
     - 13.1
   * - ``spare_n04r06_oai_0``
     - OAI22
     - ``group_next``
     - 13.1
   * - ``spare_n04r06_inverter_0``, ``_1``
     - inverter
     - ``read9_old_low``, ``group_read_low``
     - 13.0, 12.5
   * - ``spare_n04r06_flop_1``
     - flop on ungated ``cfg_clk``
     - ``group_flag``
     - 12.3
   * - ``spare_n04r06_tie_high_0``
     - tie-high
     - ``_121019_/C`` retied
     - 10.4
   * - ``spare_n05r06_nand2_0``, ``_1``
     - NAND2
     - ``group_write_low``, ``group_hold_low``
     - 18.4, 19.1
   * - ``spare_n05r06_nor2_0``, ``_1``
     - NOR2
     - ``id_read``, ``read1_low``
     - 17.6, 19.3
   * - ``spare_n05r06_oai_0``
     - OAI22
     - ``read9_next``
     - 16.7
   * - ``spare_n05r06_inverter_0``
     - inverter
     - ``read1_next``
     - 16.7

The change takes 14 logic cells and one flop, well inside R20's bound of
40 gates and 4 flops, but all of both islands' NAND2, NOR2 and OAI22
cells. No delay cell was needed, because the new flop's hold at FF is
+23.9 ps on the flow's parasitics. The spare check on the final DEF
accepts the 16 used cells as connected, checks every other spare as tied
and open, and reports what the two islands have left:

.. code-block:: text

   island   tie_high tie_low flop inverter inverter_strong buffer buffer_strong nand2 nor2 aoi oai xor2 xnor2 delay  used
   n04r06          0       1    3        0               2      2             1     0    0   0   0    1     1     1  aoi_0, flop_1, ...
   n05r06          1       1    4        1               2      2             1     0    0   1   0    1     1     1  inverter_0, ...
   spares: PASS, 71 islands, 1562 cells, 16 used by a change, largest distance 20.50 um

Routing
-------

The change touches 33 nets: 14 new nets of the spares' outputs, the four
tie nets of the two islands, the 14 nets of release 2.0 that gain or lose a
pin, and the scan net of the used flop, whose QN now also feeds the logic.
Each is routed again in full in the held scratch session, on M2 to M5
(global routing under 1 s, detailed routing 10 s), and every other net
keeps its wires. The first attempts found
two causes of change outside the touched nets:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - ``[frozen]``
     - Setup SS (ps)
     - Hold FF (ps)
   * - release 2.0
     -
     - +30.189
     - +9.440
   * - ``ID`` bit 1 from ``_083663_``, no blockages
     - fails V5 and M6
     - +30.2
     - +9.0
   * - its own NOR2, blockages on M3 to M5, 0.1 um
     - passes
     - +30.188
     - +9.375
   * - routes on M2 to M4, blockages 0.2 um
     - fails V4 and M5
     - +30.187
     - +9.124
   * - blockages two layers deep, 0.3 um (released)
     - passes
     - +30.189
     - +9.605

The first change list read ``ID`` bit 1 from ``_083663_``, the net that
already carries a read of address 0, but that net had an M6 wire, which
its new route below M6 removed, so ``[frozen]`` failed on V5 and M6. The
change list now forms that term with a NOR2 of its own. Next, sign-off's
hold at FF fell from +9.44 to +9.0 ps on the same path (``scan_en`` to
``u_mac_array.g_lane[3].operand_a[8]``), because the ``core_clk`` port net
had gained 0.81 fF and the ``cfg_clk`` port net 0.17 fF from new wires
beside and under their M6 segments, which made the capture clock later.
The route stage now lays blockages around the clock ports, ``scan_en`` and
the ungated clock trunks, on their layers and up to two layers above and
below, 0.3 um wide, from M3 up (``MECO_GUARD_*`` in
``eco/metal_eco.mk``), and leaves the leaf nets open because the changed
registers' pins lie among them. Old wires on M5 of four touched nets are
removed by the new route, so M5 changes whichever top layer the route
takes.

The router reports the held wires that touch the blockages laid around
them, which the stage leaves out. It stops on any violation of a touched
net:

.. code-block:: text

   metal eco: 159440 nets held with 2907012 shapes, 33 nets to route
   metal eco: 3032 blockages around the clock ports and trunks
   metal eco: 0 routing violations of touched nets, 32228 between held wires and their blockages
   metal eco: 33 nets routed with no violation

With the blockages, sign-off's parasitics of the port nets change by
+0.0007 fF on ``core_clk`` and +0.0017 fF on ``cfg_clk``. Setup at SS is
+30.189 ps on the same path as release 2.0 (``u_sdft.difference_re[2][0]``
to ``u_sdft.rot16_im[2][10]``). Hold at FF is +9.605 ps, 0.165 ps better
than release 2.0's on the same path, because the ``scan_en`` port net and
the load of ``clkbuf_0_cfg_clk`` changed by a few aF, which moves its data
0.2 ps later. The flow's own timing of the ECO's layout equals that of
release 2.0's final DEF read the same way (setup +18.04 ps, hold +11.23 ps
at FF). It reads 3.5 ps less setup than the flow's final stage of release
2.0 (+21.50 ps), because that stage times its database and this one a DEF,
which the same DEF read into the final stage shows.

.. figure:: ../doc/eco_wires.png
   :width: 100%

   Run r20 in a window from (115, 180) to (165, 212) um: the 16 spare
   cells that the change used in red, in n04r06 west and n05r06 east of a
   table SRAM, the wires of the 33 touched nets in blue, every other cell
   in grey (``make metal-eco-image``).

``[frozen]``
------------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

The table keeps ports, clock tree, placement, base layers, pins, pin order
and outline, and holds V5 to M9. It names no exception.

Masks
-----

``make metal-eco-mask-list`` compares the ECO's GDS with release 2.0's
digests:

.. code-block:: text

   mask list: 43 layers, 9 changed: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0)
   mask list: PASS, every layer below M1 equal to eco/release_2.0_masks.txt

M1 changes because the new vias to the cells' pins carry M1 enclosures. The
list failed as it should on a copy of the GDS with one box added on the
fin layer (``tests/faults/add_base_shape.py``):

.. code-block:: text

   mask list: 43 layers, 10 changed: fin drawing (2/0), M1 drawing (19/0), ...
   mask list: FAIL, layers below M1 changed: fin drawing

Equivalence
-----------

Sign-off's equivalence check proves the final netlist against the patched
RTL synthesized like release 2.0, with no point left open and no rename:
its proof pairs ``spare_n04r06_flop_1`` with ``u_cfg_regs.error[9]`` by
function, so the reference synthesis keeps the register's own name (R25).

The project's own check with the equivalence tool gave no answer (exit 2)
on the ECO's netlist against the patched RTL. Its diagnosis first pointed
at the read data registers. The kit's Liberty gives ``TIEHIx1`` no
function, so the tool may read the retied input of ``_121019_`` as
undriven; the functional copy now drives every tie net from a constant, and
release 2.0's netlist still proves equal to its RTL with it. The tool still
gave no answer with the hints of the reference synthesis, of release 2.0's
synthesis and of the flow's synthesis of the patched RTL, with the used
flop renamed after the RTL's register, with the reference netlist as the
golden design, and with the resets named (that run ran out of its search
budget after 1,252 s). Each run reported registers without a partner
rather than a difference at a port. The check is therefore left out of the
ECO's own checks and stands as an open item.

Sign-off
--------

The whole run ``make metal-eco-signoff-run MECO_SIGNOFF_FLAGS=--record``
passed on eight jobs in about 40 minutes, its figures recorded in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pucch_det_group: 31 passed; not applicable: antenna, levels, record
   figures: synth_cells=1.1264e+05 cell_area_um2=23704 power_mw=53.972 setup_slack_ns=0.030189 hold_slack_ns=0.009605

Static drop is 1.03% on VDD and 1.00% on VSS, as release 2.0's, and every
fault of the own checks failed its check. The own checks of ``make
metal-eco-checks`` passed before it: mask list, spare check, LEF compare
(outline and 442 pins equal; the file lists the supply pins first), power
ratios 9.0%, 22.2% and 13.9% of full load (20.66 mW of standard cells),
both clock reports, four-state, scan shift through nine chains, SLVT 15.0%,
utilization 57.8% and clock gating.

DRC draws with seeds 0 to 4, each into its own folder, passed with no
violation. They drew 346 of the 651 windows and 8 of the 12 that hold the
wires of the touched nets (``scripts/eco_windows.py``); the other 4 were
in no draw.

Unchecked or open
-----------------

- The equivalence tool gives no answer on the ECO's netlist (see above);
  only sign-off's proof stands.
- The reference synthesis has 810 cells more than release 2.0's synthesis
  (112,644 against 111,834); the cause was not traced.
- No drawn mutant of the patched copy fell on the new lines. The three hand
  mutants of R24 and the copy's ``cfg_regs`` unit test cover them.
- Four of the 12 windows that hold the ECO's wires were in no DRC draw.
- The SRAM views are typical only.

Release runs
------------

``make signoff`` in a fresh clone of the release commit ``648a2e7``,
beside the locked copy and with an empty build folder, rebuilt release 2.0
byte for byte (its final DEF has SHA-256 ``c7597ee7…``), passed its own
checks and ended ``SIGNOFF PASS pucch_det: 31 passed`` with its record
check equal to ``runs/signoff.csv``. The ECO stage's digest check passed on
the rebuilt start, and the ECO rebuilt this run's final netlist, DEF, SPEF
and the seven views byte for byte. Of the ECO's own checks, the mask list,
spare check, LEF compare, power ratios, both clock reports, scan shift,
SLVT share, utilization and clock gating passed, and the four-state check
failed: in a fresh build folder the patched copy that it reads had not been
built yet, because its target named no prerequisite for it. The ECO's sign-off release run ended ``SIGNOFF PASS pucch_det_group: 32
passed; not applicable: antenna, levels``, its record check equal to
``runs/signoff.csv`` and every fault failing its check, and ``make
signoff`` ended with exit 2 for the four-state check alone, after 146
minutes. Commit
``8f3653b`` adds the prerequisite.

The second release run, ``make signoff`` in a fresh clone of ``8f3653b``
with an empty build folder, rebuilt the same files byte for byte, passed
every own check of both releases, the ECO's four-state check among them,
and ended ``SIGNOFF PASS pucch_det: 31 passed`` and ``SIGNOFF PASS
pucch_det_group: 32 passed``, both record checks equal, in 144
minutes.

