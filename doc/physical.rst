Physical design
---------------

``pucch_det`` is laid out as one flat block on ASAP7. The ten SRAMs stand in
one row along the north edge, and the standard cells fill the band below them,
the channels between the SRAM pairs and the north centre. Samples enter and
results leave on the south edge in the order that the front-end neighbor
uses. The register port, the clocks, the resets and the scan pins enter in
the middle of the north edge.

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
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed DEF (see below)
   * - ``make eqcheck``
     - Equivalence of the last netlist with the RTL
   * - ``make early``
     - Sign-off's early run on the placed DEF
   * - ``make image``
     - ``build/flow/placed.png``, a picture of the placed layout
   * - ``make ci``
     - What CI runs: sign-off's lock, design and bench checks, the flow
       through global placement, the equivalence check, the early run and
       the floorplan check

The flow stops on a constraint that matches nothing, an endpoint that no
constraint times, a macro outside the core, overlapping another or turned
other than R0 or MY, and a supply pin without a net or a break in the grid.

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
side. Once the RTL is frozen, ``CORE_WIDTH`` and ``CORE_HEIGHT`` in
``flow/config.mk`` fix the outline.

.. list-table:: Outline of run r04
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - synthesized cells
     - 18,134 um2
   * - scan swap, 30,491 flops
     - 2,223 um2
   * - macros
     - 11,798 um2
   * - core at 53%
     - 304.56 x 203.04 um
   * - die
     - 308.88 x 207.36 um
   * - north centre
     - 304.56 - 181.76 = 122.8 um wide
   * - south band below the SRAM keep-outs
     - 203.04 - 84.0 - 2.16 = 116.9 um tall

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
facing pair, table 0 mirrored on the west, flush with the north edge.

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
above are what the pins and SRAMs lead to, and no fence holds a unit.

.. figure:: placed.png
   :width: 100%

   Placed layout of run r04, SRAMs at the top, south edge at the bottom.

Every macro has a keep-out of 2.16 um (eight rows) on all sides. It has no
rows and a placement blockage over it, so legalized cells stay out of it,
although global placement may still put a few cells there. That leaves
7.68 um of each 12 um channel for cells. Tap cells (``TAPCELL_ASAP7_75t_L``)
end every row and repeat along it, close enough for sign-off's 30 um tap
rule. Signals route on M2 to M7. M8 and M9 carry only the power grid.

Pins
~~~~

All signal pins are on M5 at the die edge, a whole number of tracks apart:
0.864 um (18 tracks) on the south edge of run r04 and 0.384 um (8 tracks) on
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

The vias above M6 are spaced 0.078 um apart (0.114 um between M8 and M9),
because the default arrays break the cut spacing of the DRC deck. The grid
pitch of the chip is not fixed yet, and the block assumes 40 um on M8 and M9.
The static drop must stay within 3% of the supply on each rail, counting
4 mW for each active grid SRAM and 1 mW for each table SRAM. Sign-off feeds
each net where its M8 and M9 straps cross, as the chip grid above them will,
from the points that ``scripts/power_sources.py`` writes from the placed DEF
into ``signoff/pucch_det.toml``. Write them again whenever the outline moves.
The drop needs the routed layout and has not been measured yet.

Clocks
~~~~~~

``core_clk`` (889 ps) and ``cfg_clk`` (5 ns) enter in the north centre, and
their roots stay there. The clock tree stage, which follows placement, builds
the trees to this plan:

- The ``core_clk`` tree fans out from the north centre to the unit gates.
  Each unit gate is a sink near the registers that it serves, and the fine
  gates sit next to their register groups, so the gated branches are short.
- The SRAMs' clock pins join the register tree rather than a macro tree of
  their own, so that the SRAMs are clocked with their channel registers.
- Clock wires are estimated on M5. The registers on port paths must stay
  near the mean clock arrival, since the port budgets count from it.
- The ``cfg_clk`` tree stays in the north centre with ``cfg_regs`` and the
  write side of the table SRAMs.
- The SRAM inputs need about 50 ps of hold at every corner (their views are
  typical only), and the hold buffers go in the channels.

Until then, timing uses ideal clocks.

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
functional net changes. After global placement the flops of each clock are
ordered by place: ``core_clk`` into eight chains of equal length, in strips
from west to east, each running south down the west half of its strip and
back north up the east half, and ``cfg_clk`` into one chain. A synchronizer's
first stage is always followed by its own second stage, so no chain ends on
one. Where the next flop of a chain is more than 20 um away, a buffer next to
the flop drives the scan input, so that the functional output does not carry
the long wire. Because each flop drives QN into the next scan input, the
value shifted out of a chain is inverted once per flop.
``build/flow/reports/scan_chains.txt`` lists each chain in shift order.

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
     - every flop a scan flop with ``SE`` driven from ``scan_en``
   * - chains
     - nine chains from ``scan_in[i]`` to ``scan_out[i]``, each on one clock,
       every scan flop in one chain, core chains within 1% of each other in
       length, none ending on a synchronizer's first stage (before stitching,
       no scan input may be connected)
   * - routing layers
     - signals on M2 to M7 as the limits allow, supply pins on M8 and M9
   * - Vt mix
     - at most 35% of the cells SLVT
