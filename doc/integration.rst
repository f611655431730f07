Integration of pucch_det
========================

``pucch_det`` is a hard block that detects PUCCH format 0 HARQ-ACK for one
100 MHz carrier. The chip carries two instances, one per carrier. Each takes
the samples of its front-end neighbor on the south edge and returns decision
words there, and is configured over a 32-bit register port on the north edge.
It runs on ``core_clk`` at 1.125 GHz (889 ps at SS, 0.63 V, 100 C) and on an
unrelated ``cfg_clk`` of 5 ns. It is one flat level on ASAP7 with ten SRAMs
and full scan, and you integrate it from its abstract, its timing views and
its netlist.

These notes describe release 3.0, the layout of run r22. Release 3.0 mends
three faults of the back end: an RB with samples and no valid UE that freed
its slot too early (the back end could stop or give a later RB wrong
words), a stop of the array's prefetch at 12 multipliers, and slots of
one-symbol RBs with unused shifts that missed the latency bound (14,951
cycles at four multipliers against 12,000, now 8,640). Its function is
otherwise release 2.1's, ``ERROR`` bit 9 ``GROUP`` included, and ``ID``
still reads 0x50430002, so software can't tell release 3.0 from release 2.1
by the register. The result words of every legal sequence are those of the
model, and the ports, registers and word formats are unchanged.

Release 3.0 is laid out again from its RTL, so every mask is new. The
outline, the pins and their order, the macro places and the power grid are
release 2.0's, and ``views/pucch_det.lef``, ``views/south_pins.csv`` and
``views/north_pins.csv`` are byte for byte those of releases 2.0 and 2.1.
Your placement, pin routes and supply straps therefore stay as they are.
These views change:

.. list-table:: Views that change from release 2.1
   :header-rows: 1
   :widths: 34 66

   * - View
     - What changes for you
   * - ``pucch_det_slow.lib``, ``pucch_det_fast.lib``
     - written from the new layout
   * - ``pucch_det_func.sdc``, ``pucch_det_shift.sdc``
     - written from the new layout
   * - netlist, GDS, SPEF
     - new. Instance names of the synthesized logic differ from release
       2.1's, so flat timing exceptions, waivers and test patterns must be
       made again. The spare-cell islands are laid as in release 2.0 and
       all of their cells are free again.

The notes of releases 2.1, 2.0, 1.2, 1.1 and 1.0 are kept in their release
commits, ``8f3653b``, ``5425dad``, ``9a12b19``, ``78ba4ec`` and
``1459509`` (for example ``git show 8f3653b:doc/integration.rst``).

This page gives what you need to place, route, time, power and test the two
instances. Each figure names the run that made it. The outline, pins and
power grid are release 2.0's, so the figures of run r19 in those sections
hold for run r22.

Outline and orientation
-----------------------

.. list-table:: Outline (die, core and layers unchanged from release 1.2)
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - die, the abstract's ``SIZE``
     - 308.880 x 207.360 um (64,049 um2)
   * - core
     - 304.560 x 203.040 um, 2.16 um inside the die on every side
   * - origin
     - lower-left corner of the die
   * - contents
     - 150,346 cells, 1,562 of them spare cells, and ten SRAMs, 57.5% of
       the core (run r22)
   * - signal routing inside
     - M2 to M7
   * - supply pins
     - straps on M8 and M9
   * - obstructions in the abstract
     - M1 to M7, over the whole die

The abstract among the hand-off views (``views/pucch_det.lef``) obstructs
M1 to M7 over the whole die. M8 and M9 carry nothing of the block but its
supply straps, which are its supply pins, so your grid lands on them and
your signals may cross the block on M8 and M9 between them. The flow also
leaves the router's raw abstract (``build/flow/final.lef``), which
obstructs M8, M9 and the implant layers as well. It is not a hand-off
view, so use ``views/pucch_det.lef``.

Place the block R0 or MY. Both keep its SRAMs in R0 and MY, the only
orientations that the block's floorplan rules allow them, and both keep the
sample pins on the south edge. Use R0 for one carrier and MY for the other if
the two neighbors are mirror images of each other. MY reverses both edges,
so the south pins run from east to west in the neighbor's order
(``smp_valid`` at the east end, ``res_data[63]`` at the west end), and the
north pins run from ``scan_out[8]`` in the west to ``scan_in[0]`` in the east.
A pin at x in R0 lies at 308.880 - x from the instance's west edge in MY.

Flipping also moves the M9 straps, and this needs care. In R0 each M9 pair is
VSS on the west and VDD 3.6 um east of it. In MY each pair is VDD on the west
and VSS 3.6 um east of it. One uniform M9 grid of the chip can't meet both
instances, so your grid must follow the pair order over each instance (see
Power grid below). Placing both instances R0 avoids this.

Place the origin so that the pins fall on your M5 tracks. The pin centres lie
at 0.012 um plus a whole number of 0.048 um tracks from the die's west edge,
which puts them on the kit's M5 tracks when an R0 origin is on a multiple of
0.048 um. An MY origin must lie 0.024 um off that multiple. The M9 straps
repeat every 40 um, which is not a whole number of M5 tracks, so the track
grid and a 40 um strap grid meet only every 120 um.

The block needs no halo for its own sake, since its core already stands
2.16 um inside the die and no cell or row lies in that margin. Keep your cells
2.16 um (eight rows) clear of the die, the keep-out that the block keeps
around its own SRAMs, and keep the M5 tracks in front of the pins free.

Pins
----

All 440 signal pins are on M5 at the die edge, 0.024 um wide and 0.084 um
deep. The east and west edges have no pins. Positions below are those of R0,
from the die's west edge to the pin centre.

.. list-table:: Pin rows (run r19; unchanged since release 1.1)
   :header-rows: 1
   :widths: 14 10 18 20 38

   * - Edge
     - Pins
     - Pitch
     - Centres
     - Order, west to east
   * - south
     - 340
     - 0.864 um (18 tracks)
     - 7.980 to 300.876 um
     - ``flow/south_pins.txt``, the front-end neighbor's order
   * - north
     - 100
     - 0.384 um (8 tracks)
     - 135.420 to 173.436 um
     - ``flow/north_pins.txt``, centred on the core

.. list-table:: South edge, west to east in R0
   :header-rows: 1
   :widths: 14 46 10 30

   * - Position
     - Pins
     - Dir
     - Note
   * - 1, 2
     - ``smp_valid``, ``smp_ready``
     - in, out
     -
   * - 3 to 18
     - ``smp_tag[0]`` to ``smp_tag[15]``
     - in
     -
   * - 19 to 274
     - ``smp_data[0]`` to ``smp_data[255]``
     - in
     - lanes 0 to 7, I before Q, LSB first
   * - 275, 276
     - ``res_valid``, ``res_ready``
     - out, in
     -
   * - 277 to 340
     - ``res_data[0]`` to ``res_data[63]``
     - out
     -

.. list-table:: North edge, west to east in R0
   :header-rows: 1
   :widths: 14 56 30

   * - Position
     - Pins
     - Dir
   * - 1 to 9
     - ``scan_in[0]`` to ``scan_in[8]``
     - in
   * - 10 to 14
     - ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``, ``cfg_rst_n``
     - in
   * - 15, 16
     - ``cfg_req``, ``cfg_we``
     - in
   * - 17 to 26
     - ``cfg_addr[0]`` to ``cfg_addr[9]``
     - in
   * - 27 to 58
     - ``cfg_wdata[0]`` to ``cfg_wdata[31]``
     - in
   * - 59
     - ``cfg_ack``
     - out
   * - 60 to 91
     - ``cfg_rdata[0]`` to ``cfg_rdata[31]``
     - out
   * - 92 to 100
     - ``scan_out[0]`` to ``scan_out[8]``
     - out

``views/south_pins.csv`` and ``views/north_pins.csv`` list every pin of
each edge with its position, direction, layer and x in R0. They are written
from the final DEF of run r22 and checked against the two order files, and
they equal those of releases 2.1, 2.0, 1.2 and 1.1 byte for byte. To confirm that a
new abstract keeps the pins of release 1.2, compare it with
``scripts/lef_compare.py``, which holds the outline and every pin's name,
direction, use, layer and shape equal:

.. code-block:: sh

   python3 scripts/lef_compare.py <(git show 9a12b19:views/pucch_det.lef) views/pucch_det.lef

Power grid
----------

The block's own grid runs from the M1 and M2 rails through M5, M6 and M7 to
straps on M8 and M9 at 40 um, the pitch that the chip grid is assumed to
have. These straps are the block's supply pins. Your M8 and M9 straps must lie
exactly over them. The chip's grid pitch is not fixed yet, and a pitch other
than 40 um needs a new block grid.

.. list-table:: Supply straps, R0 (run r19; unchanged since release 1.1)
   :header-rows: 1
   :widths: 16 18 66

   * - Layer
     - Width, pitch
     - Strap centres from the die's lower-left corner
   * - M8, horizontal
     - 1.6 um, 40 um
     - five pairs, VSS at y = 22.16 + 40k and VDD at y = 25.76 + 40k
       (k = 0 to 4), from x = 2.16 to 306.72 um
   * - M9, vertical
     - 1.6 um, 40 um
     - eight pairs, VSS at x = 12.16 + 40k and VDD at x = 15.76 + 40k
       (k = 0 to 7), from y = 2.151 to 205.209 um
   * - M9 in MY
     - 1.6 um, 40 um
     - VDD at x = 13.12 + 40k and VSS at x = 16.72 + 40k from the instance's
       west edge

The first straps stand 20 um (M8, ``M8_OFFSET``) and 10 um (M9,
``M9_OFFSET``) from the core's lower and west edges, and the two straps of a
pair are 2.0 um apart edge to edge. These offsets put the top M8 pair over
the table SRAMs in the north centre.

The static drop analysis fed each net as your grid will, with an ideal supply
at every point where an M8 strap of the net crosses an M9 strap of the same
net. That is 40 points per net, eight columns by five rows, at the VSS
crossings (12.16 + 40i, 22.16 + 40j) and the VDD crossings
(15.76 + 40i, 25.76 + 40j) in um. The points are listed under ``[power]``
in ``signoff/pucch_det.toml``, the same points as in releases 1.2 and 1.1.
The figures below hold only if your grid feeds every one of them.

.. list-table:: Static drop at the typical corner, 0.7 V (run r22)
   :header-rows: 1
   :widths: 16 20 20 44

   * - Net
     - Worst drop
     - Share of the supply
     - Left to the chip of the 3% limit
   * - VSS
     - 7.42 mV
     - 1.06%
     - 1.94% (13.6 mV)
   * - VDD
     - 8.50 mV
     - 1.21%
     - 1.79% (12.5 mV)

The limit of 3% per rail holds from the chip's supply to each cell, and the
drop in the chip grid adds to the drop inside the block. The block used the
share above, so the chip grid may lose at most the rest between its supply and
the block's feed points. The worst point of VDD is at
``clkbuf_leaf_14_core_clk`` (235.2, 179.6 um), in the SRAM channel between
the two grid SRAMs of pair 2, and that of VSS at ``sram_clock_buffer_5``
(28.2, 205.2 um), at the north edge beside grid SRAM pair 0. Release 2.0
dropped 7.23 mV on VDD and 7.00 mV on VSS (run r19). The analysis counted
4 mW for each active grid SRAM and 1 mW for each table SRAM on top of the
SRAMs' Liberty power, and sign-off's own workload. On that workload the
block draws 53.84 mW with its SRAM clocks gated (run r22), against
53.97 mW in release 2.0 (run r19).

Clocks
------

Both clock pins are in the north centre, and both trees have their roots
there. The two clocks are asynchronous to each other.

.. list-table:: Clocks (run r22, final layout, extracted)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``core_clk``
     - ``cfg_clk``
   * - period, functional mode
     - 889 ps
     - 5 ns
   * - period, scan shift
     - 10 ns
     - 10 ns
   * - uncertainty, setup and hold
     - 27 ps and 8 ps
     - 27 ps and 8 ps
   * - registers, spare flops included
     - 30,400 (253 spare)
     - 409 (31 spare)
   * - mean insertion delay, SS and FF
     - 314.4 ps and 184.0 ps
     - 160.1 ps and 92.4 ps
   * - insertion delay, all registers, SS
     - 272.8 to 366.3 ps
     - 151.1 to 171.9 ps
   * - port registers from the mean, SS
     - -36.4 to +36.5 ps (431 registers)
     - -8.3 to -4.5 ps (94 registers)
   * - port registers from the mean, FF
     - -18.6 to +22.3 ps
     - -5.2 to -2.2 ps
   * - allowed spread at the port registers
     - 44.5 ps
     - 250 ps
   * - SRAM clock pins from the mean, SS
     - -24.0 to +18.6 ps
     - +14.4 and +14.6 ps
   * - pin capacitance in the timing views, SS and FF
     - 14.60 fF and 15.06 fF
     - 6.84 fF and 7.29 fF
   * - expected driver
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx4_ASAP7_75t_L``

The insertion and spread figures come from the clock reports of run r22,
``build/flow/reports/clock_report.txt`` and ``clock_report_shift.txt``,
which give the same arrivals in both modes and hold every port register and
SRAM clock pin against its clock's mean. The means count the spare flops,
which the reports list apart and hold to no limit. Against release 2.0
(run r19) the mean insertion delay is longer by 15.6 ps (SS) and 7.7 ps
(FF) on ``core_clk`` and by 13.8 ps and 7.8 ps on ``cfg_clk``, and the
port registers of ``core_clk`` lie further from the mean (-32.5 to
+23.2 ps at SS in run r19), still inside the 44.5 ps. Sign-off's clock
check, on its own extraction of run r22, puts the mean arrival of
``core_clk`` at 318.3 ps (SS) and 187.1 ps (FF) and that of ``cfg_clk`` at
160.4 ps and 92.7 ps, and finds its worst port register 37.8 ps from the
mean (``u_res_port.stage_word[18]``, SS).

The clock pin capacitances are read from ``pucch_det_slow.lib`` and
``pucch_det_fast.lib`` of run r22. They are larger than in release 2.0
(13.32 and 13.78 fF on ``core_clk``, 5.78 and 6.24 fF on ``cfg_clk``), so
check the slew of your drivers again. The constraints drive every input,
the clock pins included, from a ``BUFx4_ASAP7_75t_L`` (``set_driving_cell``)
and load every output with 5 fF. Drive the clock pins at least as strongly,
because the trees were built and timed with that slew at the pin. Cells and
wires carry 5% on-chip variation and the SRAMs 10%.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. Balance your tree to the block's registers
by giving each clock pin the insertion delay above as a pin delay in your
tree builder, so that the neighbor's flops are clocked together with the
block's port registers at both corners. The pin delays of release 2.0 are
too short for release 3.0 by the differences above, so update them.

The sample edge registers' clock gate takes ``smp_valid`` in its own cycle.
The gate is clocked 152.5 ps ahead of the mean register at SS (run r22), and
the clock report lists it without holding it to the spread. Its timing is in
the views and is met within the budget below.

Port budgets and timing views
-----------------------------

.. list-table:: Port budgets, functional mode (``constraints/func.sdc``, unchanged from release 1.2)
   :header-rows: 1
   :widths: 40 14 16 30

   * - Ports
     - Clock
     - Delay outside, max and min
     - Left inside at SS
   * - ``smp_valid``, ``smp_tag``, ``smp_data``, ``res_ready`` (in)
     - ``core_clk``
     - 355 ps, 0
     - 480 ps to the first flop
   * - ``smp_ready``, ``res_valid``, ``res_data`` (out)
     - ``core_clk``
     - 400 ps, 0
     - 460 ps from the last flop
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` (in)
     - ``cfg_clk``
     - 2.5 ns, 0
     - 2,470 ps
   * - ``cfg_ack``, ``cfg_rdata`` (out)
     - ``cfg_clk``
     - 2.5 ns, 0
     - 2,470 ps
   * - ``core_rst_n``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - ``core_clk``
     - 267 ps (30%), 0
     -
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 2.5 ns, 0
     -
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 1.5 ns (30%), 0
     -
   * - ``scan_en``
     - both
     - 267 ps and 1.5 ns, 0
     - held at 0, see Scan

In scan shift (``constraints/shift.sdc``) every port is timed to 3 ns, 30%
of the 10 ns period, on the clock of its port or chain. A minimum delay of 0
means that the block's hold checks expect a signal to change no earlier than
the mean clock arrival at the block's registers. A neighbor whose flops are
clocked with the block's registers meets that with any clock-to-output delay.
The layout meets every budget at both corners in both modes.

.. list-table:: Worst slack in sign-off (run r22, against run r19)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Functional mode
     - Scan shift
     - Run r19, worst mode
   * - setup at SS
     - +28.5 ps
     - +5.63 ns
     - +30.2 ps
   * - hold at FF
     - +12.0 ps
     - +9.4 ps, at a ``scan_en`` end
     - +9.4 ps

On sign-off's worst paths of run r22 at SS, the south inputs keep at least
+60.4 ps of setup (``res_ready``) and the south outputs at least +155.9 ps
(``res_valid``), against +129.0 and +216.9 ps in run r19. The register
port keeps at least +1.85 ns of setup at SS on its inputs and +2.30 ns on
its outputs, and +12.6 ps of hold at FF (``cfg_wdata``). At FF the south
inputs keep at least +16.8 ps of hold (``smp_tag``).

The hand-off views of run r22 (``make views``) hold a timing view at SS,
``pucch_det_slow.lib``, and one at FF, ``pucch_det_fast.lib``, each written
in a session with only its corner loaded. They do not carry the budgets as
numbers. They carry what the layout does at each pin: setup and hold arcs
from every input to its clock pin, clock-to-output arcs, pin capacitances,
the limits on transition and load, and the minimum period and pulse width
of each clock pin, all measured from the clock pin with the block's
insertion delay inside. They were written from a copy of the functional
constraints without ``set_driving_cell``, so that no driver is counted into
the arcs and your own drivers apply through the input transition of each
table. A path that keeps within the budget above meets the views when your
tree is balanced as described under Clocks.

``make view-timing`` times every port from its clock's edge at the port,
on the flat layout and on the view alone. On run r22 the views lay within
0.9 ps of the block's flat timing at SS and 0.5 ps at FF, never on the
optimistic side. Their delay arcs
carry no derate, so apply your own 5% on-chip variation to the block as to
your cells. Without it the clock-to-output arcs were up to 32 ps (SS) and
18 ps (FF) optimistic against the block's sign-off on run r09, a
comparison not repeated since. With an ideal
clock at the block, the timer takes the view's clock-tree delay off the
arcs, so time the chip with propagated clocks.

The block is flat, so its sign-off timing is the flat timing of this layout.
If you time the chip flat, read the block's constraints of each mode as they
were applied to the final layout (``pucch_det_func.sdc`` and
``pucch_det_shift.sdc`` among the views). They hold the crossing
exceptions, which a flat run of the chip needs and the Liberty views do not
show (sign-off counts 29 exceptions on 540 endpoints in run r22, as in runs
r19 and r17). The input and output delays in them refer to a register near
the mean clock arrival of each clock (``-reference_pin``). On run r22 the
register of ``cfg_clk`` is a spare flop, ``spare_n03r06_flop_1``, so the
reference must move before a later fix takes that flop (see Spare cells
for a later ECO).

Resets
------

Both reset pins are active low and may be driven asynchronously. Each passes
``rst_sync`` in its own domain, and every flop uses the synchronized reset
synchronously. Both clocks must therefore run while a reset is low.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 40 30

   * - Pin
     - Domain
     - Takes hold and ends
     - Hold low for at least
   * - ``core_rst_n``
     - ``core_clk``
     - third ``core_clk`` edge after the pin falls or rises
     - 20 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - second ``cfg_clk`` edge after the pin falls or rises
     - four ``cfg_clk`` cycles (20 ns)

The minimum widths make sure that the other domain sees the reset. No order
between the two is required. Each reset lowers only its own domain's side of
the arm handshake, so a reset of either one alone never arms a half without a
software arm. A core reset alone clears the datapath and the result FIFO and
releases both halves without end-of-slot words, while the register port goes
on serving accesses. A register reset alone returns every register to its
reset value, and the core finishes and releases the halves that it owns.
``cfg_ack`` stays low for three ``cfg_clk`` cycles after a register reset
ends. The interface description (Interface of pucch_det, section Resets)
gives the exact behaviour.

Scan
----

Every flop is a scan flop, and the flops are stitched into nine chains by
placement. Each chain stays on one clock and ends on a flop with a reset, so
``scan_out`` is known after reset in functional mode. The spare flops are
stitched into the chains of their clocks like any other flop.

.. list-table:: Scan chains (run r22)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chain
     - Clock
     - Flops
     - Spare flops
     - Output
   * - 0
     - ``core_clk``
     - 3,799
     - 44
     - inverted
   * - 1
     - ``core_clk``
     - 3,799
     - 22
     - inverted
   * - 2
     - ``core_clk``
     - 3,799
     - 21
     - inverted
   * - 3
     - ``core_clk``
     - 3,798
     - 21
     - not inverted
   * - 4
     - ``core_clk``
     - 3,799
     - 23
     - inverted
   * - 5
     - ``core_clk``
     - 3,799
     - 25
     - inverted
   * - 6
     - ``core_clk``
     - 3,799
     - 25
     - inverted
   * - 7
     - ``core_clk``
     - 3,798
     - 72
     - not inverted
   * - 8
     - ``cfg_clk``
     - 409
     - 31
     - inverted

The chain report of run r22 (``build/flow/reports/scan_chains.txt``) lists
each chain in shift order, 30,799 flops in all, of which 284 are spare
flops. Release 2.0 shifted 30,798 flops with 403 on the ``cfg_clk`` chain,
and release 3.0's netlist and chain order are new, so your test patterns
must be generated again from the netlist of release 3.0. Each flop shifts
its QN into the next, so a chain's output is the input inverted once per
flop and once per inverter on its links. The last column gives the
polarity that the scan shift check (``tests/scan_shift``) found on the
final netlist of run r22.

Shift with ``scan_en`` at 1 and both clocks at 10 ns (100 MHz). A load of
the longest chain then takes 3,799 shifts, 37.99 us. ``scan_en`` at 1 opens
every clock gate, the SRAM clock gates included, and holds the enables of all
ten SRAMs low, so the SRAMs are clocked but not written or read during shift.
In functional mode ``scan_en`` must be 0.

``scan_en`` enters through a buffer at its pin (``scan_enable_input``) and
drives the ``SE`` pins of the flops through a buffer of its own
(``scan_enable_buffer``) and a tree apart from the clock gates' test enables
and the SRAM enable gates. The final netlist of run r22 has 1,037 buffers
and inverters behind ``scan_en``, up to 23 levels deep, that feed 30,799
flops, 496 clock gates and the twelve SRAM enable gates. Of these, 327 are
the delay cells that the repair round on sign-off's parasitics put on scan
enable pins under 16 ps of hold. Run r19 had 725 of them, 25 of them such
delay cells.

The shift constraints time a change of ``scan_en`` at every pin that it
reaches, so both turns between shift and capture are checked, on the 10 ns
scan clock with 30% of it (3 ns) as the input budget. Change ``scan_en`` no
earlier than the mean clock arrival at the block's registers, as any other
input, and let it settle before the next edge. On run r22 the worst shift
path, from ``scan_en`` to the ``SE`` of ``u_chol.arm``, keeps +5.63 ns of
setup at SS over the 3 ns budget (sign-off) and takes 1,245 ps from the
pin to the ``SE``. A change may therefore reach the pin up to 8.6 ns after
the mean clock arrival of one edge and still be taken at the next. Both clocks may keep running
through the change. Capture with ``scan_en`` at 0 is timed by the
functional constraints, where ``scan_en`` is held at 0.

Registers
---------

The register port decodes a 10-bit word address (1,024 words of 32 bits),
acknowledges every address with ``cfg_ack`` for one cycle, and reads unused
addresses as 0. ``ID`` at address 0 reads 0x50430002 in both instances, so
the chip's own decode tells them apart. The register map, the allocation
table window and the arming rules are in the interface description
(Interface of pucch_det, section Register port, with its sections Allocation
table and Arming and ownership).

Clock-domain crossings
----------------------

Every crossing between ``core_clk`` and ``cfg_clk`` goes through a wrapper
or is qualified by one. Sign-off's crossing check holds the block to the
schemes below (``signoff/pucch_det.toml``, with the same schemes as
releases 1.2 and 1.1). On run r22 it found 137 crossings and passed all 11
of its items, as it did on runs r19 and r17. It does not see the crossing
inside the two-clock table SRAM, which ownership keeps safe.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Scheme
     - Why it is safe
   * - ``core_rst_n``, ``cfg_rst_n``
     - reset
     - Asynchronous pins, each through ``rst_sync`` in its own domain
   * - ``arm_req[1:0]`` into ``core_clk``
     - synchronizer
     - Levels held until the core answers with ownership
   * - ``own[1:0]`` into ``cfg_clk``
     - synchronizer
     - Ownership levels, read back by the register side
   * - core reset state into ``cfg_clk``
     - synchronizer
     - Level from the last stage of the core reset synchronizer
   * - error events
     - synchronizer
     - Four-phase request and acknowledge per event (``cdc_pulse``)
   * - drop and slot counters
     - synchronizer
     - Gray code, one bit changing at a time
   * - armed fields (``BEAMS``, ``NOISE``, ``COUNT``, ``SLOT``)
     - qualified
     - Held in ``cfg_clk`` while the arm request is high, captured behind a
       clock gate enabled from the synchronized request
   * - allocation tables
     - two-clock SRAM
     - Written on ``cfg_clk`` and read on ``core_clk``, kept apart in time
       by ownership

Each crossing is bounded to one ``core_clk`` period (889 ps) without clock
latency and has no hold check. The reasons are given in the specification
(Specification of pucch_det, section Clocks, resets and crossings).

Power
-----

.. list-table:: Power at the typical corner, one instance (run r22)
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Target
     - Measured
   * - standard cells, full load
     -
     - 20.497 mW
   * - standard cells, idle (clocks running, no PUCCH)
     - at most 15% of full load
     - 8.9%
   * - standard cells, one RB per 1,280 cycles
     - at most 25% of full load
     - 22.0%
   * - SRAMs, full load, partial load and idle
     -
     - 1.995, 1.403 and 1.289 mW, estimates
   * - block with the SRAMs, idle against full load
     - at most 15%
     - 13.9% (3.122 of 22.492 mW), an estimate
   * - SRAM clock edges in the idle window
     - none
     - none at any of the twelve pins
   * - sign-off's power figure, its own workload
     -
     - 53.84 mW, an estimate
   * - standard-cell leakage, idle
     -
     - 0.542 mW (4.06 mW at SS)
   * - static drop, VSS and VDD
     - at most 3% per rail
     - 1.06% and 1.21%

The two instances draw twice these figures. Sign-off's power figure and the
static drop come from sign-off's run on run r22, and the rest from the power
check (``make power``, ``build/power/summary.txt``) and the power analysis
(``make power-analysis``) on the final netlist and parasitics of run r22.
Release 2.0 drew 20.654 mW in its standard cells at full load, with 9.0% at
idle and 22.2% at partial load (run r19). At idle the standard cells of run
r22 draw 1.833 mW, most of it in the clock network (0.985 mW), because the
86 spare flops on ungated clocks and the tree branches that reach every
island keep running when the units are idle. The power analysis document
(Power analysis of pucch_det) gives the figures of release 2.0 by unit and
group, the leakage at the slow corner and what the clock gates save, and
how they were measured. The static drop and the share of it left to the
chip are under Power grid above.

Spare cells for a later ECO
---------------------------

The layout carries 71 islands of spare cells, so that a later fix can be
made in metal alone. Release 3.0 lays them as release 2.0 did, and every
spare is free: the cells that release 2.1 used are spares again. Every
island holds the same 22 cells, 1,562 cells and 212 um2 in all:

.. list-table:: Contents of one island (``flow/spare_island.csv``)
   :header-rows: 1
   :widths: 22 38 10 30

   * - Role
     - Cell
     - Count
     - Inputs tied
   * - tie-high, tie-low
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     -
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 4
     - D low
   * - inverter
     - ``INVx1_ASAP7_75t_L``, ``INVx2_ASAP7_75t_SL``
     - 2 each
     - low
   * - buffer
     - ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 2 and 1
     - low
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - high, low
   * - AOI, OAI
     - ``AOI21x1_ASAP7_75t_SL``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - low, high
   * - XOR2, XNOR2
     - ``XOR2x2_ASAP7_75t_L``, ``XNOR2x2_ASAP7_75t_L``
     - 1 each
     - low, high
   * - delay
     - ``HB1xp67_ASAP7_75t_L``
     - 1
     - low

The instances are named ``spare_ISLAND_ROLE_INDEX`` (for example
``spare_c0k0_buffer_0`` or ``spare_n05r06_flop_1``), and each island's tie
nets are ``spare_ISLAND_low`` and ``spare_ISLAND_high``. Every input of a
spare gate is tied to its own island's tie cell, and every output is open.
The spare flops have D tied low and ``SE`` on the scan enable of the other
flops, and they are in the scan chains (see Scan). The physical design
document (Physical design of pucch_det, section Spare cells) explains how
the islands were sized and laid.

The islands stand on a grid about 28 by 29 um over the band below the grid
SRAMs (44 islands, named ``g``) and over the north centre between the grid
SRAMs (15, named ``n``), and three stand on the centre line of each SRAM
channel (12, named ``c``). The table below gives the centre of every island
in R0, from the die's lower-left corner, and the clock of each of its four
flops, from the final DEF of run r22. In MY an island at x lies at
308.880 - x from the instance's west edge.

The spare flops are clocked so that a fix can capture whether or not its
unit is running:

.. list-table:: Spare flop clocks (run r22)
   :header-rows: 1
   :widths: 30 46 24

   * - Flop
     - Clock
     - Flops
   * - flop 0 of every island
     - ``core_clk``, ungated
     - 71
   * - flop 1 of every north-centre island
     - ``cfg_clk``, ungated
     - 15
   * - the others
     - behind the unit gate of the island's region, a gate that opens in
       reset, on ``core_clk`` (182) or ``cfg_clk`` (16)
     - 198

The clock reports list the spare flops without a limit, because they time
only their scan paths. At SS they lie from -41.5 to +34.3 ps of the mean on
``core_clk`` and from -8.3 to +2.8 ps on ``cfg_clk`` (run r22). A fix
that takes a spare flop into a functional path must be timed with the
arrival of that flop, which can lie outside the 44.5 ps that the port
registers keep.

.. include:: spare_islands.rst

The spare check on the final DEF of run r22
(``build/flow/reports/spares_check.txt``) finds every island complete,
tied, open and clocked as above:

.. list-table:: Reach of the islands (run r22)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - largest distance from a standard cell to an island
     - 20.5 um
   * - cells with three or more islands within 30 um
     - 85.3%
   * - cells with only one island within 30 um
     - 916 (0.6%)
   * - largest distance from a cell to its third island
     - 50.6 um

The cells with one or two islands within 30 um lie along the core's edges
and at the north ends of the SRAM channels.

A metal-only fix fits the islands when it needs no more than about 40
gates and 4 flops within 30 um of the logic that it changes, which three
islands hold. A larger change goes all-layer with the functional ECO tools
of the project (Physical design of pucch_det, section Functional ECO
tools), as release 1.2 did.

Your flow must keep every spare cell. The spare gates and ties drive
nothing, and the netlist does not carry their dont_touch, so a flow that
reads the block's netlist (for flat timing, test or a chip-level netlist)
would remove or resize them. In such a flow you must:

- set dont_touch on every ``spare_*`` instance other than the flops, and on
  the ``spare_*_low`` and ``spare_*_high`` nets,
- turn off every sweep of unloaded cells and nets for the block's
  instances,
- keep the spare flops in their chains.

The spare flops take dont_touch only after the clock tree is built,
because a dont_touch flop stops the tree builder. Note also that the
timing views of both modes refer the ``cfg_clk`` port budgets to
``spare_n03r06_flop_1`` (run r22). Before a fix rewires it, move the
``-reference_pin`` of those budgets to another ``cfg_clk`` register near the
mean, because the budgets would otherwise follow the flop's new clock.

Known limitations and open items
--------------------------------

Release 3.0 is the layout of run r22 and is signed off (Release notes of
pucch_det, section Release 3.0). These points are open or limited, each with
its reason.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State and reason
   * - Sizes other than 4, 8 and 12
     - At 5, 6, 7, 9, 10 and 11 multipliers the worst two-symbol RB takes
       more than 1,024 / ``NUM_MULT`` cycles, and at 6 and 7 the slot of 42
       two-symbol RBs and one one-symbol RB misses its scaled bound (Design
       review of pucch_det, R27). The block is built at 4.
   * - ``ID``
     - Reads 0x50430002 as in release 2.1.
   * - Equivalence with the RTL
     - Sign-off proves every output, register, clock, reset and SRAM input
       of the final netlist equal to the synthesized netlist. Against the
       RTL it proves 29,421 of 30,647 register next states, and the other
       1,226 (diagonal values of ``u_chol``) rest on 64 random runs of
       20,000 cycles with no difference (run r22). The project's own
       equivalence check proves the final netlist equal to the RTL with
       ``scan_en`` held at 0.
   * - Mutant 93
     - In sign-off's run on run r22, the bench catches 28 of the 30
       mutants of the draw and 17 of the 20 in control logic. The five
       that survive (8, 15, 93, 95 and 111) are caught by the clock gating
       test or the back-end unit test, and sign-off's faults check confirms
       each (Verification of pucch_det, section Coverage and mutants). Mutant
       93, the look-ahead counter reset of the factorization, is caught
       only after a power-up at all ones, and the equivalence checker's
       proof that it changes no output ended with no answer.
   * - SRAM clock branches
     - The SRAM branch step holds every SRAM clock pin within 12 ps of its
       clock's mean register latency on placement parasitics. After
       routing, eight ``core_clk`` SRAM clock pins and both table write
       clocks lie outside that at SS (run r22). Grid SRAM pair 3, half 0
       arrives 24.0 ps early and pair 0, half 1 20.8 ps early, and pair 2,
       half 0 18.6 ps late, because the routed branches differ from the
       placement estimate. All lie inside the 44.5 ps of the clock
       report.
   * - Spare flops
     - The clock reports hold the spare flops to no limit, and the
       ``cfg_clk`` port budgets refer to one of them (see Spare cells for a
       later ECO). The ungated spare flops raise idle power (see Power).
   * - Typical-only SRAM views
     - The kit has SRAM views at the typical corner only. SRAM timing at SS
       and FF uses them with a 10% derate, and SRAM power and the drop
       analysis rest on them, so all three are estimates.
   * - SRAM layout
     - The kit has no layout for either SRAM, so both are empty cells in
       the block's GDS. Your merge, DRC and LVS must supply them.
   * - Cell count
     - 150,346 cells in the final layout of run r22, 1,562 of them spare
       cells, against about 50,000 planned, about three times the plan.
       Most of the registers are in the covariance unit's vector store and
       the transform's accumulators, and the outline grew with them.
       Synthesis gives 112,020 cells. Utilization is 57.5%.
   * - Hold margin
     - The worst hold in sign-off, at a ``scan_en`` end in shift at FF
       (see Port budgets and timing views), counts after the 8 ps hold
       uncertainty. Release 1.0 kept +5.7 ps (run r12). The repair round
       of run r22 repaired hold to 10 ps on sign-off's parasitics of the
       layout before it and gave 327 scan enable pins under 16 ps a delay
       cell each. The final layout keeps the worst ``scan_en`` end at
       +9.4 ps, 0.6 ps under the round's 10 ps.
   * - DRC
     - Sign-off's DRC judges a draw of 131 of the die's 651 windows, and
       markers in the 14 rules that stock blocks also break are not
       judged. On the layout of release 2.0 five draws (seeds 0 to 4)
       passed with no violation, covering 345 of the windows and 65 of
       the 103 that hold the islands (Release notes of pucch_det, section
       Release 2.0, DRC with other windows). On run r22 sign-off's own draw
       passed with no violation, and other seeds were not run. The kit has
       no LVS deck and no antenna rules, so the abstract has no antenna
       data.
   * - Power corners
     - Power is measured at the typical corner only, without glitches, and
       scan shift power is not measured. The slow corner gives leakage
       alone.
   * - Timing views
     - The views carry no derate. They lie within 0.9 ps of the flat
       timing of run r22, and their comparison with sign-off's timing was
       last made on run r09 (see Port budgets and timing views).
