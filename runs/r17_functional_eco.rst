r17: functional ECO of release 1.2, the sample exponent
=======================================================

Run r17 lays the sample exponent of release 1.2 onto the routed database
of release 1.1 (run r15) before fill. The RTL, model and test changes are
``eco/sample_exponent.patch``, applied to a copy of the sources; the
layout steps are those of ``eco/functional_eco.mk`` (Specification of pucch_det,
section Functional ECO of release 1.2). The run was ``make
functional-eco-views`` on the build of release 1.1, then the own checks and
a whole sign-off run of ``signoff/pucch_det_eco.toml``.

The patch
---------

Synthesis of the patched RTL with the flow's script gives 111,844 cells
(release 1.1: 111,747). ``scripts/eco_patch.py`` simulates the routed
netlist before fill (144,173 cells) and the new netlist from the same
random states, 4,096 patterns with ``scan_en`` low. No clock gate enable,
macro input or output changes its function.

.. code-block:: text

   eco patch: 30294 registers keep their next state, 198 change it, 22 are new; 0 other pins change
   eco patch: 198 registers changed, 22 new, 1008 cells added, 12 inverters, 360 cells removed

.. list-table:: Registers of the patch and their cones (``scripts/eco_cones.py``;
   a cell shared by two groups counts in both)
   :header-rows: 1
   :widths: 52 12 16 20

   * - Registers
     - Count
     - Cone cells
     - Change
   * - ``u_mac_array.buffer[*]``
     - 192
     - 835
     - next state: samples shifted by the tag
   * - ``u_glrt.issue_item[*]`` (the shift field)
     - 6
     - 52
     - next state: 2h more in the shift
   * - ``u_mac_array.read_shift[*]``
     - 3
     - 40
     - new: the tag
   * - ``u_cov_acc.g_slot[*].held_sample_exponent[*]``
     - 12
     - 128
     - new: h of each slot
   * - ``u_cov_acc.rb_value_bits[*]``
     - 7
     - 86
     - new: running OR of the RB's sample bits

The buffers' cone holds the shifter and, because synthesis folded the last
levels of the store's read multiplexer into it, the last levels of that
multiplexer too. The old last levels, 360 cells, read nothing afterwards
and are swept.

Steps and timing
----------------

Placed at the mean of what they connect to, the new cells left the buffer
paths 348 ps late at SS on estimated wires. The first repair sized only
the new cells with every old cell held and reached -272.7 ps; allowed to
change old cells within their footprint, the next pass sized 29,256 old
cells, because on estimated wires every path of the block looked late, and
the legalization then found 726 overlaps. That pass was taken out: on
estimated wires the repair now sizes and buffers only the ECO's own cells,
and old cells change only in the rounds on sign-off's parasitics, and then
only to the other threshold voltage, which keeps their footprint.

The first stitching put each new flop ahead of its nearest scan flop of
the same clock port, which for ``rb_value_bits`` was a flop of ``u_sdft``
below another clock gate, 17 to 22 um away, and left shift paths 19.4 ps
under hold at FF. Each new flop now goes ahead of its nearest scan flop
behind its own clock gate, and hold after placement was +6.1 ps.

The patch and its repair, as the layout steps report them. Slack is the
flow's own timing, setup at SS and hold at FF, on estimated wires after
placement and on the flow's extraction after routing, except where the
line says sign-off.

.. code-block:: text

   functional_eco_start: slow setup 16.04, slow hold 16.24, fast setup 281.40, fast hold 10.02
   functional eco: swept 360 cells and 364 nets that nothing reads
   functional_eco_placed: slow setup -348.02, slow hold 10.15, fast setup 163.15, fast hold 6.13
   functional eco: 2663 cells added in all after the repair, 151523 old cells held
   functional eco: 4745 nets routed again
   functional eco: 0 routing violations
   functional_eco_routed: slow setup -9.35, slow hold 10.92, fast setup 281.36, fast hold -0.09

Sign-off's slack of that layout (``--only slack``) was +9.5 ps of setup and
-1.1 ps of hold at FF, at a scan input of the vector store. The repair round
read sign-off's parasitics, on which the flow's timing equalled sign-off's
(hold -1.15 ps at FF), repaired hold to a 10 ps margin with 3,943 hold
buffers, padded 30 scan enable pins that stood under that margin (the
three worst at +2.9 ps as in release 1.1), and swapped 39 cells to the
other threshold voltage for setup. 4,034 cells changed and 8,058 nets were
routed again, with no violation. Seven cells of release 1.1 that the
repair had moved were put back where they stood.

.. list-table:: Timing before and after, both modes (SS setup, FF hold)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Setup at SS
     - Hold at FF
     - Source
   * - Release 1.1 (r15)
     - +21.8 ps
     - +2.9 ps
     - sign-off
   * - Patch routed, before the round
     - +9.5 ps
     - -1.1 ps
     - sign-off ``--only slack``
   * - After the round
     - +26.6 ps
     - +8.8 ps
     - sign-off, whole run
   * - After the round, the flow's own extraction
     - +11.5 ps
     - +10.1 ps
     - final stage

The ECO's own paths on the final layout, from ``make functional-eco-paths``
(the flow's timer on sign-off's parasitics of the whole run, one session
for each corner and mode; ``build/functional_eco/flow/reports/eco_paths``):

.. code-block:: text

   eco paths: func mode, slow corner, setup
   from the new registers       worst setup slack 113.22 ps
   to the new registers         worst setup slack 161.42 ps
   to the changed registers     worst setup slack 26.53 ps
   through the patch's cells    worst setup slack 26.53 ps
   eco paths: func mode, fast corner, hold
   from the new registers       worst hold slack 15.60 ps
   to the new registers         worst hold slack 15.27 ps
   to the changed registers     worst hold slack 10.08 ps
   through the patch's cells    worst hold slack 33.61 ps

The shift mode gives the same hold figures and over 5.7 ns of setup. The
worst path of the block is the shift at the read port: from
``u_mac_array.read_index[2]`` through the store's read multiplexer and the
shifter to ``u_mac_array.buffer[52]``, 23 levels and 802.9 ps, +26.5 ps. The
tag (``read_shift``) leaves 113 ps.

Frozen comparison
-----------------

Sign-off's ``frozen`` check compares the final layout with ``start.def``,
the database of release 1.1 before fill (``signoff run
signoff/pucch_det_eco.toml --only frozen``, then the whole run). All seven
items pass, with the 22 new flops excepted from the clock tree and the 360
swept cells from placement.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 175 s
           note: clock_tree: frozen.except allows 22 changes
           note: placement: frozen.except allows 360 changes
   cells_added 6640, cells_removed 360, cells_resized 38, cells_moved 0, nets_rerouted 14088

The 6,640 added cells are the patch's 1,008 cells and 12 inverters, 1,643
cells of the repair on estimated wires, and the round's 3,943 hold buffers,
4 buffers on ``scan_en`` and 30 delay cells on scan enables. The 38 resized
cells are old cells swapped to the other threshold voltage. The DEF
comparison counts 14,088 nets rerouted, more than the 4,745 and 8,058 nets
whose wires the patch step and the round destroyed and routed again. The
detailed router also changes wires of nets that it was not given where it
needs room, but the difference was not broken down net by net.


Sign-off
--------

The whole run of ``signoff/pucch_det_eco.toml`` on this layout (``make
functional-eco-signoff-run FECO_SIGNOFF_FLAGS=--record``, 8 jobs, 45
minutes) passed 30 checks, its goals and its 13 faults included, and
failed one:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1830 s
           error registers: 195 of 30526 registers' next states are undecided: u_cs_xform.scale_diff_im[1][20], ...
   SIGNOFF FAIL pucch_det_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, record

The undecided registers all lie in logic that the patch does not touch:
139 bits of the DFT rotations ``u_sdft.rot16_*``, 20 of ``u_sdft.rot8_*``,
34 of the scale sums and differences of ``u_cs_xform`` and two of
``u_whiten.part``. Their logic in the final netlist is that of release
1.1's synthesis, while the patched RTL's synthesis had built the same
operators another way, because synthesis draws its cells anew after a
change of the text. The fan-in cone of ``u_sdft.rot16_im[1][10]`` has 287
cells in release 1.1's netlist and 273 in the patched one, with other
adder cells, and the proof left such cones open. The
project's own equivalence check of the final netlist against the patched
RTL passed.

The fix is a reference for the proof that is built like release 1.1: a
new stage builds the frozen RTL again, checks that it gives release 1.1's
netlist byte for byte and keeps the choices of that build, and ``make
functional-eco-reference`` builds the patched RTL following them (340 of
415 operators follow). ``[files] synth`` of the ECO's configuration names
that netlist, and the patch still comes from the flow's own synthesis.
Sign-off's ``--only equiv`` with it as the reference and this run's final
layout passed in 121 s with no point left open. Building the patch itself
from that synthesis was tried as run r18, whose repair round did not
route, so release 1.2 keeps this layout.

The second whole run, with the reference built like release 1.1 and the
ECO's goals in the configuration (``make functional-eco-signoff-run
FECO_SIGNOFF_FLAGS=--record``, 8 jobs beside three DRC draws, 38 minutes),
ended SIGNOFF PASS, and its figures are recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 408 s
   PASS  slack        36 of 36 items passed, 662 s
   PASS  equiv        6 of 6 items passed, 806 s
   PASS  ir           2 of 2 items passed, 1744 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       13 of 13 items passed, 108 s
   SIGNOFF PASS pucch_det_eco: 31 passed; not applicable: antenna, levels, record

Setup is +26.6 ps at SS (``func``) and hold +8.8 ps at FF (``shift``, from
``scan_en``), +10.0 ps at FF in ``func``. The static drop is 0.96% on both
rails.

What failed or went unchecked
-----------------------------

- Sign-off's equivalence check against the flow's synthesis of the
  patched RTL, as above. The proof now uses the reference built like
  release 1.1.
- The patch is found by simulation, not by proof. Sign-off's equivalence
  check and ``make functional-eco-equivalence-final`` prove the result.
- The SRAM views are typical only, so SRAM timing and power stay
  estimates, as in release 1.1.
