ECO tools
=========

The files in this folder are the ECO tools and the change of release 2.1
(the sequence group check, made in metal on the masks of release 2.0). The
mainline now carries that change in its sources and is laid out from them,
so the Makefile no longer includes these tools, and neither the build nor
CI runs them. They run as described below at commit ``d784c0a``, the last
commit of release 2.1, where the Makefile includes ``functional_eco.mk``,
``function.mk`` and ``metal_eco.mk`` and the sign-off configuration of the
change stands at ``signoff/pucch_det_group.toml`` (here
``pucch_det_group.toml``). At later commits the patch no longer applies,
because the mainline holds it.

A change after tape-out is made in one of two ways. A change that the
spare-cell islands can carry, at most about 40 gates and 4 flops within
30 um of one point and within each cell type's count (see the physical
design document, section Spare cells), is made in metal alone with the
metal-only ECO tools, on the masks of the release it changes. A larger
change goes all-layer with the functional ECO tools. Both start from a
patch of the sources, which the functional ECO tools apply to a copy.

Metal-only ECO tools
--------------------

``metal_eco.mk`` reconnects spare cells of the mainline's final layout, as
a change list says, and routes only the nets that it touches. The patched
copy of the sources, its cases and its reference synthesis come from the
targets below (``functional-eco-source``, ``functional-eco-cases`` and
``functional-eco-reference``), with the settings that the Makefile gives
for the current change. Release 2.1's are ``eco/group_check.patch``,
``eco/design.json``, ``signoff/pucch_det_group.toml`` and the case prefix
``grp_``.

The change list (``MECO_CHANGES``, ``eco/group_check.changes`` for release
2.1) has one statement a line, and ``#`` starts a comment:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Statement
     - Meaning
   * - ``near CELL ...``
     - The cells of the start that the change rewires. Every spare is taken
       nearest to their centre, and the spare count looks within 30 um of
       them.
   * - ``gate NAME ROLE PIN=NET ...``
     - One spare gate of a role of ``flow/spare_island.csv``, with every
       input pin given. Its output drives a new net named ``NAME``.
   * - ``flop NAME D=NET``
     - Flop 1 of a north-centre island, the one on ungated ``cfg_clk``. It
       keeps its clock, scan enable and scan chain, and its QN net is
       ``out:NAME``.
   * - ``move CELL/PIN NET``
     - An input pin of the start moved to another net.

A net is ``net:NAME`` for a net of the start, ``out:NAME`` for the output
of a gate or flop of the list, or ``tie:low`` and ``tie:high`` for the
island's own tie (for a pin of the start, the nearest island's). A spare
gate's input that the list gives as a tie keeps a tie, and logic that the
change no longer needs stays in place with an input moved to a tie.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - What you get
   * - ``metal-eco-digests``
     - ``eco/release_2.0_masks.txt``, the digests of the released layout's
       GDS layers and DEF components, from a rebuild whose final DEF has
       the release's SHA-256. Written once for a release and committed.
   * - ``metal-eco-spare-count``
     - The free spares of each role near the change, from the start
   * - ``metal-eco-connect``
     - The start checked against the digests (it stops on any difference),
       then ``eco_connected.def`` with the spares connected, and the lists
       of touched nets and used spares in ``build/metal_eco/flow``
   * - ``metal-eco-route``
     - The touched nets routed with every other net held, and spliced back
       into ``eco.def``
   * - ``metal-eco-final``
     - Extraction, timing reports (``13_eco_paths.txt`` for the change's
       paths) and the final files
   * - ``metal-eco-views``
     - The GDS and the hand-off views; ``metal-eco-views-commit`` copies
       the views into ``views/``
   * - ``metal-eco-checks``
     - The project's own checks on the ECO's layout, the mask list and the
       spare check with the used spares among them
   * - ``metal-eco-signoff-run``
     - Sign-off of ``FECO_CONFIG``; give ``MECO_SIGNOFF_FLAGS=--release``
       at the release bars
   * - ``metal-eco-paths``, ``metal-eco-image``
     - The worst paths in each mode and corner, and a picture with the used
       spares in red and the new wires in blue

The tools refuse nothing on size by themselves. A change list that asks for
a role that no island near it has left stops the connect step, and a held
route that fails stops the route step. Either means that the change is too
large for the islands there, and it goes all-layer.

Functional ECO tools
--------------------

These tools lay a change of the RTL onto the mainline's routed database
after tape-out, as an all-layer ECO. They are meant for a change that the
spare-cell islands cannot carry, that is more than about 40 gates and 4
flops within 30 um of one point. A smaller change is made metal-only with
the spare cells.

The change is written as a patch of the sources. ``functional_eco.mk``
applies it to a copy of ``rtl``, ``model``, ``tests``, ``tb``, ``scripts``
and ``design.json`` in ``build/functional_eco/src`` and synthesizes the
copy with the flow's own script and settings. ``scripts/eco_patch.py``
compares that netlist with the mainline's routed netlist before fill
(stage ``12_round1``, where the fill stage starts) and keeps only the fan-in
cones of the registers whose next state changed, cut where a routed net
already carries the same function. ``flow/functional_eco.tcl`` lays the
patch onto that database with every old cell locked, stitches and clocks
the new flops, and routes the touched nets.
``flow/functional_eco_repair.tcl`` then repairs hold and setup on sign-off's parasitics with every old cell
held, and the flow's own fill, GDS and view steps finish the layout in
``build/functional_eco/flow``.

The spare cells (``spare_*``) stand in the layout only, so the patch
leaves them alone. The patch finder does not count the spare flops among
the registers, and the layout steps keep the spare cells in place like
every other cell of the start.

What a change needs
~~~~~~~~~~~~~~~~~~~

You give four settings on make's command line. The makefiles are read
beside the project's own:

.. code-block:: sh

   make -f Makefile -f eco/functional_eco.mk -f eco/function.mk TARGET \
     FECO_PATCH=eco/NAME.patch FECO_DESIGN_JSON=eco/design.json \
     FECO_CONFIG=signoff/pucch_det_NAME.toml FECO_CASE_PREFIX=NAME_

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Setting
     - Contents
   * - ``FECO_PATCH``
     - The change, for ``patch -p1`` at the project root. Besides the RTL,
       the model and the unit tests that the change touches, it renames
       the runs of the clock gating test to the new prefix
       (``tests/gating/run.sh`` and the idle-run check in
       ``tests/gating/gating_tb.sv``), because the copy's gating test must
       read the new cases.
   * - ``FECO_DESIGN_JSON``
     - The design description of the patched copy. Its files and model are
       those in ``build/functional_eco/src``, and its testbench runs name
       the new cases (``+test=NAME_workload`` and so on).
   * - ``FECO_CONFIG``
     - The sign-off configuration of the ECO's layout. It includes the
       locked limits and reads its DEF as
       ``build/functional_eco/flow/$layout.def`` (the repair rounds set
       ``layout``). Its ``[frozen]`` table starts from
       ``build/functional_eco/flow/start.def``, the mainline's database
       before fill, and keeps the ports, pins, pin order, outline, clock
       tree and placement. ``scripts/eco_frozen_except.py``
       writes its exceptions (the new flops and the swept cells) from
       ``build/functional_eco/flow/patch.tcl``. The reference of its
       equivalence check is ``build/functional_eco/reference/synth.v``.
   * - ``FECO_CASE_PREFIX``
     - The prefix of the new testbench cases. A prefix whose cases are
       committed is refused, and ``eco_`` belongs to release 1.2.

The testbench stays as it is and reads its cases from ``tests/cases/``
under the project root, where the cases of the mainline are locked. The new
cases therefore go beside them under the new prefix, written by the patched
model. You must not edit them by hand, and you commit them with the patch.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - What you get
   * - ``functional-eco-source``
     - The patched copy in ``build/functional_eco/src``
   * - ``functional-eco-cases``
     - The cases of the twelve runs from the patched model, in
       ``tests/cases/PREFIXRUN``
   * - ``functional-eco-synth``
     - The patched RTL synthesized with the flow's script and settings
   * - ``functional-eco-reference``
     - The patched RTL synthesized like the mainline, following the choices
       of the mainline's synthesis, which must first rebuild the mainline's
       netlist byte for byte. The logic that the change leaves alone then
       maps as in the database, so the equivalence proof can close.
   * - ``functional-eco-patch``
     - ``build/functional_eco/flow/patch.tcl`` and its counts in
       ``reports/patch.txt``
   * - ``functional-eco-layout``
     - The patch laid onto the database, as ``12_patch.odb``
   * - ``functional-eco-final``
     - The repair rounds (one by default, ``FECO_ROUNDS="round1 round2"``
       for two), then fill and the final files
   * - ``functional-eco-views``
     - The GDS and the hand-off views; ``functional-eco-views-commit``
       copies the views into ``views/``
   * - ``functional-eco-checks``
     - The project's own checks on the ECO's layout
   * - ``functional-eco-gating``, ``functional-eco-unit-back-end``
     - The copy's clock gating and back-end unit tests (``function.mk``)
   * - ``functional-eco-signoff-run``
     - Sign-off of ``FECO_CONFIG``; give ``FECO_SIGNOFF_FLAGS=--release``
       at the release bars

``functional-eco-paths``, ``functional-eco-power-analysis`` and
``functional-eco-image`` give the ECO's own paths, its power by unit and a
picture with the new cells in red.

Release 1.2 as an example
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added the sample exponent to the back end with these tools,
laid onto the routed database of release 1.1. Its patch, design
description, sign-off configuration and surviving mutants stand in its
release commit ``9a12b19``, and its cases are ``tests/cases/eco_*``. The
patch changed 198 registers, added 22 and gave 1,008 cells and 12
inverters, and 360 old cells were swept. One repair round met both margins at sign-off (setup +26.6 ps, hold
+8.8 ps), and sign-off ended SIGNOFF PASS. The sources of release 2.0 carry
that change, so its cases are now the mainline's.
