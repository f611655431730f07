Physical design
---------------

``pucch_det`` is laid out as one flat block on ASAP7. The ten SRAMs stand in
one row along the north edge, and the standard cells fill the band below them,
the channels between the SRAM pairs and the north centre. Samples enter and
results leave on the south edge in the order that the front-end neighbor
uses. The register port, the clocks, the resets and the scan pins enter in
the middle of the north edge. Signals route on M2 to M7 above the cells' own
M1, and M8 and M9 carry only the supply.

Running the flow
~~~~~~~~~~~~~~~~

Each stage is one Tcl script in ``flow/`` that reads the database of the stage
before and saves its own under ``build/flow``. A stage reruns only when the
content of its scripts, settings, constraints or the stage before changes, so
a fresh checkout with new file dates rebuilds nothing. The tools that run the
stages are listed in ``tools/README.rst``, and all settings are in
``flow/config.mk``, grouped by stage.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What you get
   * - ``make synth``
     - Netlist at the slow corner, LVT with SLVT where timing needs it, and
       its cell count in ``build/flow/reports/synth_count.txt``
   * - ``make floorplan``
     - Outline, SRAM row, keep-outs, taps and pins
   * - ``make pdn``
     - Power grid from the rails to the M8 and M9 straps
   * - ``make scan_swap``
     - Every flop replaced by its scan twin, ``SE`` on ``scan_en``
   * - ``make place``
     - Timing-driven global placement with port buffers and design repair.
       ``make place-ci`` is the same stage.
   * - ``make stitch``
     - Nine scan chains ordered by placement
   * - ``make detail_place``
     - Legal placement, timing at placement in
       ``build/flow/reports/7_detail_place_timing.txt`` and the worst path
       of each unit in ``build/flow/reports/7_timing_by_unit.txt``
   * - ``make cts``
     - Clock trees of both clocks, SRAM clock gates on the register tree
   * - ``make cts_repair``
     - SRAM clock branches set to the mean register latency, port budgets
       against the built tree, setup and hold repair at the slow and fast
       corners
   * - ``make global_route``
     - Global routes, repair on them, antenna check
   * - ``make detail_route``
     - Detailed routes, violations in
       ``build/flow/reports/11_route_drc.rpt``, timing on extracted wires
   * - ``make eco``
     - Last hold and slew fixes on the routed design, their nets routed again
   * - ``make final``
     - Fillers and decaps, ``final.def``, ``final.v`` and ``final.spef``,
       timing in ``build/flow/reports/13_final_timing.txt``
   * - ``make gds``
     - ``build/flow/final.gds``
   * - ``make views``
     - The GDS, and in ``build/flow/views`` the LEF abstract, the Liberty
       views at the slow and fast corners, the SDC of each mode and the
       south and north pin tables. ``make views-commit`` copies them into
       ``views/``, and ``make view-timing`` holds the Liberty views to the
       flat timing at the ports
   * - ``make worst-paths``, ``make timing-gap``
     - The worst paths of the final layout for the run records, and their
       gap to a sign-off run (``SIGNOFF_OUT``)
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed DEF (see below)
   * - ``make equivalence``
     - Equivalence of the placed netlist with the RTL, ``make equivalence-final``
       of the final one
   * - ``make early``
     - Sign-off's early run on the placed DEF
   * - ``make image``, ``make unit-image``, ``make routed-image``
     - ``build/flow/placed.png``, ``placed_units.png`` and ``routed.png``,
       pictures of the placed layout, of the placed layout coloured by
       unit, and of the routed layout
   * - ``make power-analysis``
     - Power by unit and group at idle, partial and full load (see the power
       analysis document)
   * - ``make clock-report``, ``clock-report-shift``, ``four-state``, ``scan-shift``
     - The project's own checks on the final layout (see Checks)
   * - ``make signoff-run``
     - The whole sign-off run on the final layout, into
       ``build/signoff_run``
   * - ``make signoff``
     - Everything from the sources to GDS and the views, then the sign-off
       run and every check of the project on the final layout
   * - ``make ci``
     - What CI runs: sign-off's lock, design, bench and mutant checks, the
       flow through global placement, the equivalence check, the early run
       and the floorplan check

The flow stops on a constraint that matches nothing, an endpoint that no
constraint times, a macro outside the core, overlapping another or turned
other than R0 or MY, and a supply pin without a net or a break in the grid.
Up to detailed placement the stages time the slow corner alone. From the
clock tree on they load the slow and the fast corner and repair both.

Because the stages restart from the saved database of the stage before, you
can change one stage's script or settings and rerun only from there. Note
that the netlists, DEF, GDS, SPEF and views under ``build/`` are never
committed.

Floorplan
~~~~~~~~~

The outline is a 3:2 rectangle with its long edge south. Its core holds the
cells and the SRAMs at 53% utilization. The grid SRAM (``fakeram_256x128``)
is 16.72 x 84.0 um and the table SRAM (``fakeregfile_128x64``) 8.36 x
33.6 um, so the ten macros take 8 x 1,404.5 + 2 x 280.9 = 11,798 um2.
The floorplan stage measures the synthesized cells and adds 0.0729 um2 for
each flop, the area that the scan twin adds later. It then sizes the core as

.. math::

   A_{core} = \frac{A_{cells} + A_{scan} + A_{macros}}{0.53}, \qquad
   W = \sqrt{1.5\,A_{core}}, \qquad H = W / 1.5

and rounds H up to 2.16 um and W to 0.432 um, the common steps of sites,
rows and the M4 and M5 tracks. The core sits 2.16 um inside the die on every
side.

.. list-table:: Outline fixed at RTL freeze (run r07)
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - synthesized cells
     - 18,086 um2
   * - scan swap, 30,492 flops
     - 2,223 um2
   * - macros
     - 11,798 um2
   * - core at 53%, before rounding
     - 301.4 x 200.9 um
   * - core
     - 304.560 x 203.040 um
   * - die
     - 308.880 x 207.360 um
   * - north centre
     - 304.560 - 181.76 = 122.80 um wide
   * - south band below the SRAM keep-outs
     - 203.04 - 84.0 - 2.16 = 116.88 um tall

The height of 200.9 um rounds up to 94 rows of 2.16 um, so the core holds
the cells and macros at 51.8% rather than 53%. The outline is fixed from
the RTL freeze on. ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk``
hold it, and the floorplan stage then skips the sizing above.

The plan expected 7,000 to 8,900 um2 of cells and a core near 242 x 161 um.
The RTL has about twice the planned registers, so the outline grew with it.

The north row is four facing pairs of grid SRAMs and the north centre between
them. Pair p holds SRAM p of half 0 on the west, mirrored (MY), and SRAM p of
half 1 on the east (R0). Both have their pins on the edge that faces the
12 um channel between them, where ``grid_buf`` keeps the pair's write and read
registers. Pairs 0 and 1 are flush with the west edge of the core, pairs 2
and 3 with the east edge, and all eight SRAMs are flush with its north edge.
A pair is 2 x 16.72 + 12 = 45.44 um wide, so the four take 181.76 um. The
centre needs at least 40 um for the 100 north pins, more than the table pair
(2 x 8.36 + 12 + 2 x 2.16 = 33.04 um), so the row needs a core at least
221.76 um wide. The two table SRAMs stand in the north centre as one more
facing pair, table 0 mirrored on the west, flush with the north edge. Their
pin edges stand half-way between two M5 tracks, which widens their channel
to 12.024 um. With the pins of the mirrored table right on the tracks, the
router could not reach them without 476 spacing violations on M4.

The table pair is not centred on the core. Its channel is centred between
two pairs of M5 straps of the core grid instead, 2 um east of the core's
centre, so that the short rows in the channel meet a strap pair about 1 um
from each end. Centred on the core, those rows met one pair, 3 and 4.6 um
from their ends, and sign-off found a static drop of 3.3% on VSS at the SRAM
clock buffers there (run r07). The north pins stay centred on the core.

.. list-table:: Regions
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - north row, west and east
     - the eight grid SRAMs as four facing pairs
   * - channels
     - the write and read registers of each pair, right at its pins
   * - north centre
     - clock and register pins, ``cfg_regs``, the table SRAMs, ``rb_seq``
       and the clock root
   * - south band, west and centre
     - ``smp_port`` under the sample pins, ``sdft``, ``beam_sel``,
       ``grid_wr``
   * - south band, centre and east
     - ``cs_xform``, ``mac_array``, ``cov_acc``, ``chol``, ``whiten``,
       ``glrt`` and ``res_port`` under the result pins

The placer puts the units where their connections pull them. The regions
above are what the pins and SRAMs lead to, and no fence holds a unit. The
placed layout differs from them in three places. ``grid_wr`` sits in the
north centre between the table SRAMs and the east grid SRAMs, and ``glrt`` and
``res_port`` sit north of the centre rather than under the result pins,
because their wires to the SRAMs and to ``cfg_regs`` outweigh the few
result pins. The south band holds ``cs_xform``, ``cov_acc`` and ``chol``
from west to east, with ``whiten`` at the east end, and ``smp_port`` is
spread along the sample pins. Every port is registered at the edge and the
port budgets are met with over 60 ps to spare (see Timing budget), so
no unit was fenced.

.. figure:: placed_units.png
   :width: 100%

   Placed layout of run r22 coloured by unit, SRAMs at the top, south edge
   at the bottom. ``scripts/unit_image.py`` counts a logic cell in the unit
   whose registers it drives, because synthesis keeps unit names on
   registers, clock gates and SRAMs only.

.. list-table:: Colours of the units
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Colour
     - Function
   * - ``u_smp_port``
     - red
     - Edge registers, beat pairing and framing of the samples
   * - ``u_sdft``
     - orange
     - 16-point spatial DFT across the ports
   * - ``u_beam_sel``
     - ochre
     - Keeps 4 of the 16 beams per half
   * - ``u_grid_wr``
     - brown
     - Arming, half state, rows and tag directory of each half
   * - ``u_cs_xform``
     - green
     - Base-sequence derotation and 12-point DFT
   * - ``u_mac_array``
     - olive
     - Shared real multipliers
   * - ``u_cov_acc``
     - blue
     - Interference covariance from the unused shifts
   * - ``u_chol``
     - purple
     - Cholesky factor and its inverse
   * - ``u_whiten``
     - cyan
     - Whitened energy of every used shift
   * - ``u_glrt``
     - magenta
     - Hypothesis test and decision per UE
   * - ``u_res_port``
     - maroon
     - Result FIFO and output register
   * - ``u_grid_buf``
     - teal, SRAMs pale teal
     - Eight 256x128 grid SRAMs and their channel registers
   * - ``u_alloc_tab``
     - navy, SRAMs pale navy
     - Two 128x64 allocation table SRAMs
   * - ``u_cfg_regs``
     - yellow-green
     - Software registers, table window, arming and status
   * - ``u_rb_seq``
     - salmon
     - RB sequencer, issues jobs and grid reads
   * - top level
     - dark grey
     - Reset and clock-domain synchronizers
   * - no unit
     - light grey
     - Tap cells, repair, port and scan buffers

Every macro has a keep-out of 2.16 um (eight rows) on all sides. It has no
rows and a placement blockage over it, so legalized cells stay out of it,
although global placement may still put a few cells there. That leaves
7.68 um of each 12 um channel for cells. Tap cells (``TAPCELL_ASAP7_75t_L``)
end every row and repeat along it, close enough for sign-off's 30 um tap
rule. Signals route on M2 to M7. M8 and M9 carry only the power grid.

Pins
~~~~

All signal pins are on M5 at the die edge, a whole number of tracks apart:
0.864 um (18 tracks) on the south edge and 0.384 um (8 tracks) on
the north edge.
The 340 south pins follow ``flow/south_pins.txt``, the order of the
front-end neighbor, evenly over the width of the core from west to east:
``smp_valid``, ``smp_ready``, ``smp_tag[0]`` to ``smp_tag[15]``, then the
sample lanes 0 to 7 with I before Q and each LSB first (that is
``smp_data[0]`` to ``smp_data[255]``), then ``res_valid``, ``res_ready`` and
``res_data[0]`` to ``res_data[63]``. The 100 north pins follow
``flow/north_pins.txt`` over 40 um in the middle of the north edge: the scan
inputs, ``scan_en``, the resets and clocks, the register port and the scan
outputs. The east and west edges have no pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - along rows
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the core and over each SRAM, tied to the SRAMs' M4 pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over everything
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - horizontal, vertical
     - 1.6
     - 40
     - straps at the chip grid's pitch, which are the block's supply pins

The M8 pairs start 20 um above the core's bottom edge and the M9 pairs
10 um from its west edge. With M8 a quarter pitch up, the top pair lay
31 um below the north centre, whose table SRAMs draw 4.7 mW each in the
drop analysis, and the drop on VSS there was 2.9% (run r08). Half a pitch up,
the top pair crosses the table SRAMs.

The vias above M6 are spaced 0.078 um apart (0.114 um between M8 and M9),
because the default arrays break the cut spacing of the DRC deck. The grid
pitch of the chip is not fixed yet, and the block assumes 40 um on M8 and M9.
The static drop must stay within 3% of the supply on each rail, counting
4 mW for each active grid SRAM and 1 mW for each table SRAM. Sign-off feeds
each net where its M8 and M9 straps cross, as the chip grid above them will,
from the points that ``scripts/power_sources.py`` writes from the placed DEF
into ``signoff/pucch_det.toml``. Write them again whenever the outline moves.

Clock tree
~~~~~~~~~~

``core_clk`` (889 ps) and ``cfg_clk`` (5 ns) enter in the north centre, and
the roots of both trees stay there. The tree is built after detailed
placement as follows:

#. Each SRAM clock pin sits behind a clock gate in its memory wrapper, and
   the gate and its macro are treated as one sink. The gates' clock pins are
   taken off the clock nets, so that the tree builder neither balances a gate
   as a register, which puts the macro pin one gate delay late, nor gives the
   SRAMs a macro tree of their own, which clocks them well before their
   channel registers. The stage stops if a macro clock pin has no gate in
   front of it.
#. Both trees are built with a ``BUFx16f`` root and ``BUFx4``, ``BUFx8`` and
   ``BUFx12`` buffers, which the builder sizes by load, with a skew target of
   40 ps and a slew target of 60 ps at the registers. Clock wires are
   estimated on M5 (``set_wire_rc -clock -layer M5``), because the platform's
   default for clocks is close to three times the resistance of M5.
#. The unit gates are sinks of the free tree near the root, and the fine
   gates are sinks of the unit gates' branches next to their register groups,
   so the gated branches are balanced against the free tree.
#. Each SRAM clock gate is hung back on the register tree by a buffer of its
   own, a copy of the buffer two levels above the nearest register leaf,
   placed at the macro pin with the gate beside it.
#. In the next stage, on placement parasitics with both corners loaded,
   ``flow/sram_clock.tcl`` takes the mean latency of each clock's
   registers, finds the macro pin behind each gate, and moves each SRAM
   buffer to the tree net within 200 um, and to the one of four buffer
   sizes, that brings the macro pin, gate included, nearest that mean at the
   worse corner. The stage stops if it finds no macro pin behind a gate, or
   if a pin stays more than 12 ps from the mean. The gate adds about 83 ps
   at SS and 40 ps at FF, so the tap lies higher in the tree than a
   register's. Within 80 um the grid SRAMs at the ends of the north row found
   no net early enough and stayed 19 to 35 ps late, and the taps that serve
   them lie 123 to 182 um away (run r13). Left where placement put the
   nearest leaf, the table SRAMs' ``rclk`` arrived 45.7 ps early in run r07,
   beyond the 44.5 ps that the clock report allows (run r10).
#. The same stage moves the clock pin of every port register that lies more
   than 30 ps from its clock's mean, at either corner, to the tree net
   within 60 um that brings it nearest the mean (``flow/port_clock.tcl``).
   The port budgets count from the mean, and on run r19 the tree left
   ``u_smp_port.smp_ready`` 54.8 ps late at SS, 50.4 ps after routing.
#. The constraints are read again with the tree in place, so that the port
   budgets count from the mean clock arrival at the registers, and setup and
   hold are repaired.

.. list-table:: Clock tree of run r22 (final layout, extracted)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``core_clk``
     - ``cfg_clk``
   * - registers, spare flops among them
     - 30,400 (253)
     - 409 (31)
   * - mean latency, slow / fast (ps)
     - 314.4 / 184.0
     - 160.1 / 92.4
   * - latency range, slow (ps)
     - 272.8 to 366.3
     - 151.1 to 171.9
   * - port registers from the mean, slow / fast (ps)
     - -36.4 to +36.5 / -18.6 to +22.3
     - -8.3 to -4.5 / -5.2 to -2.2
   * - SRAM clock pins from the mean, slow / fast (ps)
     - -24.0 to +18.6 / -16.5 to +6.3
     - +14.4 to +14.6 / +1.4 to +1.8

The branch step aims every SRAM pin within 12 ps of the mean on placement
parasitics. After routing, grid SRAM pair 3, half 0 arrives 24.0 ps early
at SS and pair 2, half 0 18.6 ps late, because the routed branches differ
from the M5 estimate, and the table read clocks arrive 19.3 ps early and
7.7 ps late (run r22). All stay inside the 44.5 ps that the clock
report allows, and the same pins are listed, all clocked, in the shift mode
(``make clock-report-shift``). The clock report also lists every spare flop
by clock at both corners.

Most hold repair falls on the scan inputs, where a chain joins flops of
different gated branches. The HB delay cells, which the platform bars with
the other weak cells, are freed for hold repair alone (``HOLD_CELLS``),
because one of them replaces several buffers. Hold is repaired to 0 ps at
the tree and at global routing and to 10 ps in the ECO stage. The flow's
extraction makes the long SRAM clock branches faster than sign-off's does,
so on run r09 sign-off timed fast-corner hold up to 7.9 ps worse than the
flow at endpoints under 30 ps, all of them SRAM data pins, and 10 ps covers
that gap (run r11). Setup is repaired to 5 ps from the tree on, because with
no margin the final layout kept only 0.3 ps. Sign-off timed every setup
endpoint near the limit 2.3 to 6.9 ps better than the flow.

Routing
~~~~~~~

Global routing uses M2 to M7 with a capacity reduction of 25% on every layer,
and clocks from M4 up. The result is judged there before detailed routing:
the global route must end without overflow, and setup and hold are repaired
on the global routes. The ASAP7 technology LEF has no antenna rules, so the
antenna check at global and detailed routing finds nothing to repair.
Detailed routing is limited to 64 iterations, and a run that does not
converge stops there with its violations in
``build/flow/reports/11_route_drc.rpt``. When faults are left, the nets
that the report names lose their wires and are routed again, up to three
rounds. The pins of the table SRAMs lie close to the SRAMs' own M4 supply
pins, and a few line-end faults there were left twice (runs r07 and r09),
each cleared by one such round.

The ECO stage reads the routed design and its extracted parasitics and makes
the last hold, slew and capacitance fixes, with 10% in hand on slew and
capacitance. The timer leaves a net that case analysis holds untimed, so
``scan_en`` is released from it while the design is repaired. Otherwise its
tree stays at the slew that the placement repair left, which sign-off
found 2 ps over the limit at four pins in run r11. Before the repair the
stage buffers ``scan_en`` at its port, because the port switches in the
shift mode and the placement stage's port buffering leaves out a port that
case analysis holds. After the usual hold repair it repairs hold a second
time with ``scan_en`` released, only at the ends that miss the margin. The
functional constraints then time the ``scan_en`` paths as the shift mode
does, with the change allowed right at the clock edge, which the SRAM
enables and the short branches of its tree missed by up to 105 ps at FF
(run r13). It notes every cell before the
repair, takes the wires off every net of a cell that was added, resized or
moved, and routes these nets again.

The flow's own extraction reads setup about 15 ps worse and fast-corner
hold up to 7 ps better than sign-off's, so the last repair is made on
sign-off's own parasitics. The round (``flow/signoff_round.tcl``) has
sign-off extract and time the ECO stage's layout (``signoff run
signoff/pucch_det.toml --only slack -D layout=12_eco``), reads those
parasitics at both corners and repairs on them. It first delays the clock of
every register that misses the 30 ps setup margin where the paths ahead of
it have at least twice the shortfall in hand, with one buffer on the
register's clock net. After routing, the sdft rotation registers were
clocked about 105 ps before the difference registers that feed them, and
no repair of the logic moved those paths past +19 ps (run r19). It then
repairs hold to 10 ps, the ``scan_en`` ends in shift, and setup to 30 ps,
gives each scan enable pin under 16 ps of hold a delay cell of its own,
and routes what it changed as the ECO stage does. The pads need the wider
margin because each one takes its pin off a leaf net of the ``scan_en``
tree, and that net, routed again, reaches its other pins up to 4 ps sooner
(run r22). The final stage then
fills the rows with decap and filler cells of both thresholds, extracts the
parasitics again and writes the final layout.

.. figure:: routed.png
   :width: 100%

   Routed layout of run r22 with its signal wires on M2 to M7, supply left
   out.

GDS and views
~~~~~~~~~~~~~

``scripts/def_to_gds.py`` reads ``final.def`` with the platform's KLayout
technology and layer map where they lie, gives it the LEF paths in full and
copies in the cells' layouts from the platform's GDS. The platform has no
layout for either SRAM, so both stay empty cells, and any other cell without
a layout stops the script.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``build/flow/final.gds``
     - Layout
   * - ``build/flow/final.v``
     - Final netlist
   * - ``build/flow/final.spef``
     - Extracted parasitics
   * - ``views/pucch_det.lef``
     - LEF abstract: outline, pins, obstructions on M1 to M7, supply pins on
       the M8 and M9 straps
   * - ``views/pucch_det_slow.lib``, ``views/pucch_det_fast.lib``
     - Timing views at the slow and fast corners
   * - ``views/pucch_det_func.sdc``, ``views/pucch_det_shift.sdc``
     - Constraints of each mode as applied to the final layout
   * - ``views/south_pins.csv``, ``views/north_pins.csv``
     - Pin order of each edge with direction, layer and position

The files in ``views/`` are committed, and sign-off's rebuilt check holds
each to the one that ``make views`` builds. The views of earlier releases
are in their release commits. The abstract is written by
``flow/abstract.tcl``, which keeps the obstructions on the signal layers
only, so that the chip grid can reach the straps on M8 and M9. The netlist,
SPEF and GDS are rebuilt by make and not committed; the release notes give
their checksums.

Each Liberty view is written in a session of its own with only its corner
loaded, because with several corners loaded a view takes clock-to-output
times from the wrong corner. The views are written from a copy of
``constraints/func.sdc`` without ``set_driving_cell``, to avoid the driving
cell being counted into every arc from a port.

Functional ECO tools
~~~~~~~~~~~~~~~~~~~~

A change too large for the spare cells is laid onto the routed database
before fill as a functional ECO, with ``eco/functional_eco.mk``, as release
1.2 laid the sample exponent onto release 1.1 (release 1.2, commit
``9a12b19``). The tools start from the last repair round
(``FINAL_START``), take the patch, the design description of the patched
copy, its sign-off configuration and the prefix of its cases on make's
command line, and leave the spare cells as they are. Their steps and
targets are described in the guide in ``eco/``.

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it.
It reads the routed netlist before fill and the patched RTL's netlist, gives
every register, input and macro output the same random values in both
(4,096 patterns, ``scan_en`` held low), and compares the next state of every
register, every clock gate enable, every macro input and every output. The
registers whose next state changed and the new registers are the patch's
ends. From each end it walks back through the new netlist and stops at the
first net whose values an old net shares, in either polarity, so that the
patch reuses the routed logic and holds only what the change needs. Old
cells that nothing reads once the ends take their new nets are swept. A
match by simulation is not a proof, so sign-off's equivalence check proves
the final netlist against the patched RTL's synthesis.

``flow/functional_eco.tcl`` lays the patch onto the database before fill,
because after fill no row has a free site (Design review of pucch_det,
R16), and ``flow/functional_eco_repair.tcl`` repairs it in rounds on
sign-off's parasitics with every old cell held in its footprint.

Metal-only ECO tools
~~~~~~~~~~~~~~~~~~~~

A change that the spare cells can carry is made in metal alone on the final
layout with ``eco/metal_eco.mk``, as release 2.1 adds the sequence group
check to release 2.0. You write the change as a patch of the sources, which
the functional ECO tools apply to a copy and synthesize like the mainline
for the equivalence reference, and as a change list: a short file of the
spare gates and flops that the change needs, the nets of the start that
each input reads, and the old pins that move to another net. The guide in
``eco/`` describes its format and targets.

The start is the mainline's final DEF and GDS, rebuilt by make. The stage
stops unless both equal the digests of the released masks, one for each GDS
layer and one for the DEF's components (``scripts/mask_digest.py``), so a
rebuild that differs from the masks that were made is never edited.
``flow/metal_eco.tcl`` takes for each gate of the list the nearest free spare
of its role, clears its dont_touch, moves its inputs from the island's ties
to the listed nets and gives its output a new net, and takes the wires off
every net whose pins changed. ``flow/metal_eco_route.tcl`` then routes only
those nets, in a scratch session read from that DEF in which every other net
is held as special wiring with its own shapes. The router's incremental
mode cannot be used, because it also moves neighbours and clock trunks.
The routed nets are spliced back into the DEF (``scripts/def_splice.py``),
and ``flow/metal_eco_final.tcl`` extracts, times and writes the final files
with the fillers where release 2.0 placed them. The route keeps to M2 to
M5 (``MECO_TOP_LAYER``), so that V5 and every layer above stay as they were.
It also lays blockages around the clock ports, ``scan_en`` and the ungated
clock trunks, 0.3 um wide and up to two layers above and below their
wires, from M3 up, because a new wire beside, under or across a trunk adds
to its capacitance and moves the clock of every register below it, which
no added cell may repair (run r20). A held route that fails is not retried
with other nets free: you change the change list or its spares.

Before you write a change list, ``make metal-eco-spare-count`` counts the
free spares of each role within 30 um of the cells that its ``near`` line
names. A change fits when, for every role, it needs no more than the
islands within reach hold (see Spare cells). A change that needs more, or a
flop on a clock that no island near it carries, goes all-layer with the
functional ECO tools.

Sign-off
~~~~~~~~

The block is flat, so its sign-off timing is the flat timing of this
layout, and no partition views enter it. ``make signoff-run`` runs every check
of ``signoff/pucch_det.toml`` on ``final.def`` and ``final.gds``, in both
modes and at every corner. On six cores it takes up to about 31 GB and
about 90 minutes, on eight about 37 GB and an hour. Its DRC checks the GDS
in a draw of windows that ``--seed`` changes. ``make signoff`` builds the
layout from the RTL, runs the project's own checks on it and then sign-off
at the release bars, where nothing may stand in ``signoff/pending``.
Releases 1.0 to 1.2 are built from their release commits in the same way.

Timing budget
~~~~~~~~~~~~~

The slow corner leaves 889 - 27 = 862 ps after setup uncertainty. With a
scan flop's clock to QN of about 50 ps, a setup time of about 29 ps and the
5% late derate on cells and nets, logic between flops may take
(862 - 29) / 1.05 - 50 = 743 ps. Logic is planned at 700 ps at placement, which
leaves about 40 ps for the clock tree and for wires that grow in routing.
The target at placement is a worst slack no worse than -44 ps (5% of the
period), with scan flops, clock gates, derates and uncertainty in place and
ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Budget
     - Derivation
   * - south input to first flop
     - 480 ps
     - 889 - 355 input delay - 27 uncertainty - 29 setup
   * - last flop to south output
     - 460 ps
     - 889 - 400 output delay - 27 uncertainty
   * - register port
     - 2,470 ps
     - 5,000 - 2,500 - 27, each way
   * - crossing between the clocks
     - 889 ps
     - one ``core_clk`` period, clock latency not counted, no hold check
   * - SRAM read to channel flop
     - 240 ps plus wire
     - 218 ps clock to output (typical view) with 10% derate

Every south input is registered at the edge with at most a buffer ahead of
its flop, and ``smp_ready``, ``res_valid`` and ``res_data`` come from flops.

Scan
~~~~

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same drive
and threshold. Both store the complement of their data on QN, so no
functional net changes. The flops' ``SE`` pins hang on a buffer of their own
behind ``scan_en`` (``scan_enable_buffer``, kept by dont-touch), so that
design repair gives them a tree apart from the clock gates' test enables and
the SRAM controls. After global placement the flops of each clock are
ordered by place: ``core_clk`` into eight chains of equal length, in strips
from west to east, each running south down the west half of its strip and
back north up the east half, and ``cfg_clk`` into one chain. A synchronizer's
first stage is always followed by its own second stage, so no chain ends on
one. Every chain ends on a flop with a reset, or ``scan_out`` would be unknown
after reset in functional mode. ``scripts/reset_flops.py`` lists the flops
whose RTL register is assigned in a reset branch, and the last of them in each
chain moves to its end. A chain without one trades a flop with the nearest
chain that has two or more, so the lengths stay equal. Where the next flop of a chain is more than 20 um away, a buffer next to
the flop drives the scan input, so that the functional output does not carry
the long wire. Because each flop drives QN into the next scan input, the
value shifted out of a chain is inverted once per flop.
``build/flow/reports/scan_chains.txt`` lists each chain in shift order. The
output nets of these buffers are named ``scan_link_N``, apart from the
instances ``scan_hop_N``, because a net and an instance of one name are not
legal Verilog.

Spare cells
~~~~~~~~~~~

The layout carries spare-cell islands, so that a late fix can be made in
metal alone. A fix of that kind rewires spare cells and changes no base
layer, so filler, taps and every cell stay where they are.

The islands are sized for the largest change that a metal-only ECO must
carry: about 40 gates and 4 flops within 30 um of any cell. An island
holds 16 gates and 4 flops, so three islands hold such a change. With the
islands at most 30 um apart, 85% of the standard cells have three or more
islands within 30 um, and the rest, along the core's edges and at the ends
of the SRAM channels, have one or two there and reach a third within
51 um (run r22, ``make spares-check``). A larger change, such as release 1.2's 1,020 cells and 22 flops in
about 4,900 um2, needs the islands of a whole region and goes all-layer
with the functional ECO tools (see Functional ECO tools).

The bound holds for each cell type, not only for the total. Three islands
within 30 um hold 6 NAND2, 6 NOR2, 3 AOI21, 3 OAI22, 3 XOR2 and 3 XNOR2
cells, 12 inverters, 9 buffers and 3 delay cells, and 12 flops, of which 3
are on the ungated ``core_clk`` and, in the north centre, 3 on the ungated
``cfg_clk``. An AOI21 or OAI22 with an input tied serves as a NAND2 or
NOR2, and an XOR2 with an input tied high as an inverter, so a change can
shift some of its gates between types. A change whose count of any type
exceeds what the islands in reach hold after such shifts goes all-layer,
whatever its total. Release 2.1 needed 4 NAND2, 4 NOR2, 1 AOI21, 2 OAI22,
3 inverters and one flop on ``cfg_clk`` from two islands (run r20).

Each island holds the cells of ``flow/spare_island.csv``, in the types and
threshold voltages that the synthesized netlist uses most in each group:

.. list-table:: Contents of one island
   :header-rows: 1
   :widths: 20 35 10 35

   * - Role
     - Cell
     - Count
     - Inputs tied
   * - tie-high
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     -
   * - tie-low
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     -
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 4
     - D low
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
     - low
   * - strong inverter
     - ``INVx2_ASAP7_75t_SL``
     - 2
     - low
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - low
   * - strong buffer
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - low
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - high
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - low
   * - AOI
     - ``AOI21x1_ASAP7_75t_SL``
     - 1
     - low
   * - OAI
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - high
   * - XOR2
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - low
   * - XNOR2
     - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - high
   * - delay
     - ``HB1xp67_ASAP7_75t_L``
     - 1
     - low

An island is 22 cells and 2.99 um2, laid as four rows of at most 3.5 um.
The spares stage (``flow/spares.tcl``) runs after global placement and
before scan stitching. It finds the core, the rows and the macros by
query, takes the band below the grid SRAMs and the north centre between
their west and east groups, and lays a regular grid over the core, 11
columns by 7 rows at 27.69 by 29.01 um. A point in the band or the north
centre gets an island, moved to the nearest free place within 10 um if it
falls on a macro keep-out. The grid misses SRAM channels 1 and 3, whose
write and read registers stand 40 um or more from any grid point, so every
channel between two grid SRAMs also gets a column of three islands on its
centre line. That gives 44 islands in the band, 15 in the north centre and
12 on the channels, 71 islands and 1,562 cells in all (212 um2). They are
1.0% of the placed cells and add 0.34 points of utilization (run r22).
Every standard cell of the final layout lies within 20.5 um of an island.

Every input of a spare gate is tied to its own island's tie-low or tie-high
cell, and every output is open. Spare gates, their ties and the tie nets are
dont_touch, so that repair, buffering and sizing leave them. The stitch
stage's last loop, which removes ties and buffers that drive nothing, skips
every dont_touch cell and every ``spare_*`` instance, because otherwise
each island would lose its buffers and delay cell without a message.

Spare flops take dont_touch only once the clock tree is built, because a
dont_touch flop stops the tree builder, and from then on no repair may
resize them (a repair widened one to drive its scan hop in run r21). Their
D is tied low and their ``SE`` hangs on the scan enable of
the other flops. They are stitched into the chain of their region like any
scan flop, so that scan tests them. Their clocks follow what a fix may
need. Flop 0 of every island is on the ungated ``core_clk``, because a fix
that wakes a unit or holds its gate open must capture while the unit is
idle. Flop 1 of every north-centre island is on the ungated ``cfg_clk``,
because the register port's unit gate opens only after a write. The other
flops are behind the unit gate of the island's region, the unit with the
most cells within 15 um, where that gate opens in reset
(``SPARE_GATED_UNITS``). The gates of ``sdft`` and ``grid_buf`` stay closed
until their first job, so an island in their region takes the unit gate of
the nearest unit whose gate opens in reset. Of the 284 spare flops, 71 run
on ``core_clk`` and 15 on ``cfg_clk`` without a gate, and 198 are behind
unit gates. Every free-running spare flop is counted in the power check's
idle window (see the power analysis).

.. include:: spare_islands.rst

``make spare-table`` writes the table above from the final DEF, with the
clock of each island's flops as the spare check traces it.

Checks
~~~~~~

``scripts/check_floorplan.py`` holds the placed DEF to the floorplan and scan
targets. Every item must pass.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - outline
     - core width over height within 1% of 1.5, width larger
   * - utilization
     - cells, taps and macros between 51% and 62% of the core
   * - macro orientation
     - ten macros, all R0 or MY and fixed
   * - macro arrangement
     - grid SRAMs in facing pairs, MY then R0, 12 um apart, flush with the
       north edge, in name order from west to east
   * - keep-outs
     - no row within 2.16 um of a macro, and after legalization no cell
   * - pin sides
     - south and north pins in the order of their files on M5, no other pins
   * - scan flops
     - every flop a scan flop with ``SE`` driven from ``scan_en`` through
       buffers and inverter pairs
   * - chains
     - nine chains from ``scan_in[i]`` to ``scan_out[i]``, each on one clock,
       every scan flop in one chain, core chains within 1% of each other in
       length, none ending on a synchronizer's first stage (before stitching,
       no scan input may be connected)
   * - routing layers
     - signals on M2 to M7 as the limits allow, supply pins on M8 and M9
   * - Vt mix
     - at most 35% of the cells SLVT

The final layout is also held to the checks below, which ``make signoff``
runs after the sign-off run. Each was seen to fail once on a bad input (see
the run records).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Rule
   * - ``clock-report``
     - ``scripts/clock_report.tcl`` gives the latency of every register at
       a port and every SRAM clock pin at both corners, against the mean
       latency of all registers of its clock, in
       ``build/flow/reports/clock_report.txt``. Each must lie within the
       larger of 5% of the period and 30 ps of the mean (44.5 ps for
       ``core_clk``). Clock gates enabled from a port are listed but not
       held to it, because they stand ahead of their registers. Every
       spare flop is listed with its clock, and one without a clock fails.
   * - ``spares-check``
     - ``scripts/check_spares.py`` on the final DEF: every island holds the
       cells of ``flow/spare_island.csv``, every spare gate's inputs are on
       its own island's ties and its outputs open, every spare flop has D
       tied low, its clock as planned and its place in one chain; the
       report gives the largest distance from a standard cell to an island.
       CI runs it on the stitched placement.
   * - ``equivalence-final``
     - the final netlist equals the RTL
   * - ``four-state``
     - ``tests/four_state/run.sh`` on the final netlist, every output and
       ``scan_out`` known from reset on
   * - ``scan-shift``
     - ``tests/scan_shift/run.sh`` on the final netlist, every chain shifts
   * - ``vt-share``, ``utilization``, ``power``
     - ``scripts/vt_share.py``, ``scripts/utilization.py`` and
       ``scripts/power/measure.sh`` on the final netlist, DEF and SPEF
