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

These notes describe release 1.2, the layout of run r17. Release 1.2 is a
functional ECO that adds a sample exponent, laid onto the routed database of
release 1.1 (run r15). The notes of release 1.1 are kept in its release commit,
``78ba4ec`` (``git show 78ba4ec:doc/integration.rst``). The ECO moved no pin,
strap or outline, so the abstract and the pin tables of release 1.2 are byte
for byte those of release 1.1. The timing views, the SDC of each mode and the
netlist are new.

The ports, registers and word formats are the same in both releases. Release
1.2 shifts the samples of each RB up by its sample exponent ``h`` before the
whitening and takes 2h back out of the metric, so the metric keeps its units
and a DTX threshold means the same in both releases. The low bits of the
metric can differ from release 1.1, and so can the hypothesis or the
decision of a UE whose statistics lie close together or near its DTX limit.
Expected words must therefore come from the model of release 1.2
(Interface of pucch_det, section Results, and Specification of pucch_det,
section Arithmetic). The change removes the back-end unit test's listed miss
of release 1.1. With the samples doubled and the noise floor times 4, all 266
decision words are now equal (Verification of pucch_det, section Release 1.2).

This page gives what you need to place, route, time, power and test the two
instances. Each figure names the run that made it. Where a figure of run r15
is kept, it is one that the ECO did not change or one that was not measured
again on run r17, and the text says which.

Outline and orientation
-----------------------

.. list-table:: Outline (run r17; die, core and layers unchanged from run r15)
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
     - 150,443 cells and ten SRAMs, 57.5% of the core (run r15: 144,163
       cells, 56.6%)
   * - signal routing inside
     - M2 to M7
   * - supply pins
     - straps on M8 and M9
   * - obstructions in the abstract
     - M1 to M7, over the whole die

The abstract among the hand-off views (``pucch_det.lef``) obstructs M1 to M7
over the whole die. M8 and M9 carry nothing of the block but its supply
straps, which are its supply pins, so your grid lands on them and your
signals may cross the block on M8 and M9 between them. The ECO's final
stage also leaves the router's raw abstract
(``build/functional_eco/flow/final.lef``), which obstructs M8, M9 and the
implant layers as well. It is not a hand-off view, so use
``views/pucch_det.lef``.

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

.. list-table:: Pin rows (run r17; unchanged from run r15)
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
from the final DEF of run r17 and checked against the two order files, and
they equal those of release 1.1 (``views/release_1.1/``) byte for byte.

Power grid
----------

The block's own grid runs from the M1 and M2 rails through M5, M6 and M7 to
straps on M8 and M9 at 40 um, the pitch that the chip grid is assumed to
have. These straps are the block's supply pins. Your M8 and M9 straps must lie
exactly over them. The chip's grid pitch is not fixed yet, and a pitch other
than 40 um needs a new block grid.

.. list-table:: Supply straps, R0 (run r17; unchanged from run r15)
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
the table SRAMs in the north centre, where the drop is worst.

The static drop analysis fed each net as your grid will, with an ideal supply
at every point where an M8 strap of the net crosses an M9 strap of the same
net. That is 40 points per net, eight columns by five rows, at the VSS
crossings (12.16 + 40i, 22.16 + 40j) and the VDD crossings
(15.76 + 40i, 25.76 + 40j) in um. The points are listed under ``[power]``
in ``signoff/pucch_det_eco.toml``, the same as in ``signoff/pucch_det.toml``
of release 1.1. The figures below hold only if your grid feeds every one of
them.

.. list-table:: Static drop at the typical corner, 0.7 V (run r17)
   :header-rows: 1
   :widths: 16 20 20 44

   * - Net
     - Worst drop
     - Share of the supply
     - Left to the chip of the 3% limit
   * - VSS
     - 6.72 mV
     - 0.96%
     - 2.04% (14.3 mV)
   * - VDD
     - 6.73 mV
     - 0.96%
     - 2.04% (14.3 mV)

The limit of 3% per rail holds from the chip's supply to each cell, and the
drop in the chip grid adds to the drop inside the block. The block used the
share above, so the chip grid may lose at most the rest between its supply and
the block's feed points. The worst point of both nets is at grid SRAM pair 3,
half 0, in the east of the north row. Run r15 gave the same drops at the
same point. The analysis counted 4 mW for each active grid SRAM and 1 mW for
each table SRAM on top of the SRAMs' Liberty power, and sign-off's own
workload. On that workload the block draws 53.2 mW with its SRAM clocks
gated (run r17, 53.0 mW in run r15), against 84.2 mW in release 1.0 (run
r12, 2.10% on VSS).

Clocks
------

Both clock pins are in the north centre, and both trees have their roots
there. The two clocks are asynchronous to each other.

.. list-table:: Clocks (run r17, final layout, extracted)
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
   * - registers
     - 30,147
     - 377
   * - mean insertion delay, SS and FF
     - 328.4 ps and 193.7 ps
     - 142.8 ps and 82.9 ps
   * - insertion delay, all registers, SS
     - 299.9 to 355.3 ps
     - 134.4 to 149.2 ps
   * - port registers from the mean, SS
     - -19.7 to +14.5 ps (431 registers)
     - -8.3 to +1.8 ps (93 registers)
   * - port registers from the mean, FF
     - -14.1 to +12.1 ps
     - -5.3 to +0.1 ps
   * - allowed spread at the port registers
     - 44.5 ps
     - 250 ps
   * - SRAM clock pins from the mean, SS
     - -24.3 to +8.9 ps
     - +4.8 and +4.9 ps
   * - pin capacitance in the timing views, SS and FF
     - 9.13 fF and 9.59 fF
     - 5.29 fF and 5.75 fF
   * - expected driver
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx4_ASAP7_75t_L``

The insertion and spread figures come from the clock reports of run r17,
``build/functional_eco/flow/reports/clock_report.txt`` and
``clock_report_shift.txt``, which give the same arrivals in both modes and
hold every port register and SRAM clock pin against its clock's mean. The
22 flops that the ECO added are among the ``core_clk`` registers, which were
30,125 in run r15. The mean insertion delay of ``core_clk`` is 3.2 ps longer
at SS than in run r15 (325.2 ps), and that of ``cfg_clk`` is unchanged. The
pin capacitances are read from ``pucch_det_slow.lib`` and
``pucch_det_fast.lib`` of run r17. The constraints drive every input,
the clock pins included, from a ``BUFx4_ASAP7_75t_L`` (``set_driving_cell``)
and load every output with 5 fF. Drive the clock pins at least as strongly,
because the trees were built and timed with that slew at the pin. Cells and
wires carry 5% on-chip variation and the SRAMs 10%.

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. Balance your tree to the block's registers
by giving each clock pin the insertion delay above as a pin delay in your
tree builder, so that the neighbor's flops are clocked together with the
block's port registers at both corners.

The sample edge registers' clock gate takes ``smp_valid`` in its own cycle.
The gate is clocked 118.2 ps ahead of the mean register at SS (run r17), and
the clock report lists it without holding it to the spread. Its timing is in
the views and is met within the budget below.

Port budgets and timing views
-----------------------------

.. list-table:: Port budgets, functional mode (``constraints/func.sdc``)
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
The layout meets every budget at both corners in both modes. In sign-off of
run r17, setup is +26.6 ps at SS in the functional mode and +5.49 ns in
shift. Hold is +10.0 ps at FF in the functional mode and +8.8 ps in shift,
at a ``scan_en`` end. Release 1.1 had setup +21.8 ps at SS and hold +2.9 ps
at FF in both modes (sign-off, run r15). On the worst paths of run r17 (the
flow's timer on sign-off's parasitics, Release notes of pucch_det, section
Release 1.2, Figures against the specification), every south input keeps at
least 128.9 ps of its budget at SS (``res_ready``) and every south output at
least 126.7 ps (``res_data``). The register port on ``cfg_clk`` keeps
+1.98 ns of setup and +10.6 ps of hold.

The hand-off views of run r17 (``make functional-eco-views``) hold a
timing view at SS, ``pucch_det_slow.lib``, and one at FF,
``pucch_det_fast.lib``, each written in a session with only its corner
loaded. They do not carry the budgets as numbers. They carry what the
layout does at each pin: setup and hold arcs from every input to its clock
pin, clock-to-output arcs, pin capacitances, the limits on transition and
load, and the minimum period and pulse width of each clock pin, all measured
from the clock pin with the block's insertion delay inside. They were
written from a copy of the functional constraints without
``set_driving_cell``, so that no driver is counted into the arcs and your
own drivers apply through the input transition of each table. A path that
keeps within the budget above meets the views when your tree is balanced as
described under Clocks.

``make view-timing`` times every port from its clock's edge at the port,
on the flat layout and on the view alone. On run r15 the views lay within
0.8 ps of the block's flat timing at SS and 0.7 ps at FF. Their delay arcs
carry no derate, so apply your own 5% on-chip variation to the block as to
your cells. Without it the clock-to-output arcs were up to 32 ps (SS) and
18 ps (FF) optimistic against the block's sign-off on run r09. Neither
comparison was repeated on the views of run r17. With an ideal clock at the
block, the timer takes the view's clock-tree delay off the arcs, so time the
chip with propagated clocks.

The block is flat, so its sign-off timing is the flat timing of this layout.
If you time the chip flat, read the block's constraints of each mode as they
were applied to the final layout (``pucch_det_func.sdc`` and
``pucch_det_shift.sdc`` among the views). They hold the crossing exceptions
(sign-off counts 29 exceptions on 540 endpoints in run r17, as in run r15),
which a flat run of the chip needs and the Liberty views do not show.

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
``scan_out`` is known after reset in functional mode.

.. list-table:: Scan chains (run r17)
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops
   * - 0, 2, 5
     - ``core_clk``
     - 3,765 each
   * - 1, 6, 7
     - ``core_clk``
     - 3,764 each
   * - 3
     - ``core_clk``
     - 3,770
   * - 4
     - ``core_clk``
     - 3,780
   * - 8
     - ``cfg_clk``
     - 377

The chain report of run r17
(``build/functional_eco/flow/reports/scan_chains.txt``) lists each chain in
shift order, 30,514 flops in all. The ECO's 22 new scan flops joined
existing chains, 6 on chain 3 and 16 on chain 4, each ahead of its nearest
scan flop behind the same clock gate. The other chains hold the flops of run
r15, whose report listed 30,492 flops with 3,764 on chains 3 and 4. Each
flop shifts its QN into the next, so a chain's output is the input inverted
once per flop and once per inverter on its links. Take the polarity from the
netlist of release 1.2, because the new flops changed chains 3 and 4.

Shift with ``scan_en`` at 1 and both clocks at 10 ns (100 MHz). A load of
the longest chain then takes 3,780 shifts, 37.80 us. ``scan_en`` at 1 opens
every clock gate, the SRAM clock gates included, and holds the enables of all
ten SRAMs low, so the SRAMs are clocked but not written or read during shift.
In functional mode ``scan_en`` must be 0.

``scan_en`` enters through a buffer at its pin (``scan_enable_input``) and
drives the ``SE`` pins of the flops through a buffer of its own
(``scan_enable_buffer``) and a tree apart from the clock gates' test enables
and the SRAM enables. The final netlist of run r17 has 815 buffers and
inverters behind ``scan_en``, up to 21 levels deep, that feed 30,514 flops,
496 clock gates and the twelve SRAM enable gates. Of these, 785 are those of
run r15, and 30 are the hold buffers that the ECO's repair round put on scan
enable pins.

The shift constraints time a change of ``scan_en`` at every pin that it
reaches, so both turns between shift and capture are checked, on the 10 ns
scan clock with 30% of it (3 ns) as the input budget. Change ``scan_en`` no
earlier than the mean clock arrival at the block's registers, as any other
input, and let it settle before the next edge. On run r17 the worst shift
path, from ``scan_en`` to the ``SE`` of ``u_cfg_regs.cfg_rdata[22]``, keeps
+5.49 ns of setup at SS over the 3 ns budget (sign-off). A change may
therefore reach the pin up to 8.4 ns after the mean clock arrival of one
edge and still be taken at the next. The slowest path from the pin to a
flop's ``SE`` took 1,236 ps at SS on run r15 (the flow's timer). Its delay
on run r17 was not measured, because only a timer run on the layout gives it.
Both clocks may keep running through the change. Capture with ``scan_en`` at
0 is timed by the functional constraints, where ``scan_en`` is held at 0.

Registers
---------

The register port decodes a 10-bit word address (1,024 words of 32 bits),
acknowledges every address with ``cfg_ack`` for one cycle, and reads unused
addresses as 0. ``ID`` at address 0 reads 0x50430001 in both instances, so
the chip's own decode tells them apart. The register map, the allocation
table window and the arming rules are in the interface description
(Interface of pucch_det, section Register port, with its sections Allocation
table and Arming and ownership).

Clock-domain crossings
----------------------

Every crossing between ``core_clk`` and ``cfg_clk`` goes through a wrapper
or is qualified by one. Sign-off's crossing check holds the block to the
schemes below (``signoff/pucch_det_eco.toml``, with the same schemes as
release 1.1) and passed all 11 of its items on run r17, as on run r15. It
does not see the crossing inside the two-clock table SRAM, which ownership
keeps safe.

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

.. list-table:: Power at the typical corner, one instance (run r17)
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Target
     - Measured
   * - standard cells, full load
     -
     - 19.846 mW
   * - standard cells, idle (clocks running, no PUCCH)
     - at most 15% of full load
     - 7.4%
   * - standard cells, one RB per 1,280 cycles
     - at most 25% of full load
     - 20.9%
   * - SRAMs, full load, partial load and idle
     -
     - 1.995, 1.403 and 1.289 mW, estimates
   * - block with the SRAMs, idle against full load
     - at most 15%
     - 12.7% (2.766 of 21.842 mW), an estimate
   * - SRAM clock edges in the idle window
     - none
     - none at any of the twelve pins
   * - sign-off's power figure, its own workload
     -
     - 53.2 mW, an estimate
   * - standard-cell leakage at SS, idle
     -
     - 4.25 mW (0.575 mW at the typical corner)
   * - static drop, VSS and VDD
     - at most 3% per rail
     - 0.96% and 0.96%

The two instances draw twice these figures. Sign-off's power figure and the
static drop come from sign-off's run on run r17, the leakage from the power
analysis, and the rest from the power check
(``build/functional_eco/power/summary.txt``). Release 1.1 drew 19.594 mW in
its standard cells at full load, with 7.2% at idle, 20.8% at partial load
and 12.5% with the SRAMs at idle (run r15). The ECO adds 0.252 mW at full
load, most of it in the repair buffers of its timing repair. The power
analysis document (Power analysis of pucch_det) gives the figures by unit
and group, the leakage at the slow corner and what the clock gates save, and
how they were measured. The static drop and the share of it left to the chip
are under Power grid above.

Known limitations and open items
--------------------------------

The project's own checks pass on run r17, the equivalence of the final
netlist with the patched RTL included, and sign-off's whole run on it
(``signoff/pucch_det_eco.toml``) ends SIGNOFF PASS with 31 checks passed (second whole run of r17).
These points are open or limited, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State and reason
   * - Equivalence reference
     - Sign-off proves the final netlist against the patched RTL
       synthesized like release 1.1, whose unchanged logic maps as in the
       database. Against the flow's own synthesis of the patched RTL, from
       which the patch comes, the proof left the next states of 195 of
       30,526 registers of the DFT and the transform undecided (run r17,
       first sign-off run). The project's own equivalence check proves the
       final netlist equal to the patched RTL.
   * - Mutant 93
     - In sign-off's run on release 1.2, the bench catches 28 of the 30
       mutants of the draw and 16 of the 20 in control logic. The six that
       it does not catch, five of them survivors of release 1.1's draw, are
       caught by the clock gating test or the back-end unit test
       (Verification of pucch_det, section Release 1.2). Mutant 93, the
       look-ahead counter reset of the factorization, is caught only after
       a power-up at all ones, and the equivalence checker's proof that it
       changes no output ended with no answer.
   * - SRAM clock branches
     - The SRAM branch step holds every SRAM clock pin within 12 ps of its
       clock's mean register latency on placement parasitics. After routing,
       seven grid SRAMs on long taps arrive 18.3 to 24.3 ps early at SS
       (run r17, against 15.5 to 21.5 ps in run r15), inside the 44.5 ps of
       the clock report but outside the step's 12 ps. The eighth grid SRAM
       and the table read clocks arrive 8.1 to 8.9 ps late (run r17), and
       the table read clocks were 11.5 to 11.7 ps late in run r15.
   * - Typical-only SRAM views
     - The kit has SRAM views at the typical corner only. SRAM timing at SS
       and FF uses them with a 10% derate, and SRAM power and the drop
       analysis rest on them, so all three are estimates.
   * - SRAM layout
     - The kit has no layout for either SRAM, so both are empty cells in
       the block's GDS. Your merge, DRC and LVS must supply them.
   * - Cell count
     - 150,443 cells in the final layout of run r17 against about 50,000
       planned, about three times the plan. Most of the registers are in the
       covariance unit's vector store and the transform's accumulators, and
       the outline grew with them. Run r15 had 144,163 cells. The ECO
       added 6,640 cells and removed 360 (sign-off's frozen comparison, run
       r17), and most of the added cells are hold and repair buffers of its
       timing repair (Power analysis of pucch_det). Utilization is 57.5% in
       run r17 against 56.6% in run r15.
   * - Hold margin
     - Hold is +8.8 ps at FF in sign-off, after the 8 ps hold uncertainty,
       at a ``scan_en`` end in shift, and +10.0 ps in the functional mode
       (run r17). Release 1.1 kept +2.9 ps (run r15) and release 1.0
       +5.7 ps (run r12). The flow of release 1.1 repaired hold to 10 ps on
       its own extraction, which at FF was up to 11.4 ps optimistic against
       sign-off at the grid SRAMs' write-data pins (run r15). The ECO's
       repair round read sign-off's parasitics instead and repaired hold to
       10 ps on them, padding 30 scan enable pins that stood under that
       margin.
   * - DRC
     - Sign-off's DRC judges a draw of 131 of the die's 651 windows, and
       markers in the 12 to 14 rules that stock blocks also break are not
       judged. On run r17 five draws (seeds 0 to 4) passed with no
       violation, covering 350 of the windows and 331 of the 454 that hold
       the ECO's cells or wires (Release notes of pucch_det, section
       Release 1.2, DRC with other windows). The kit has no LVS deck and no
       antenna rules, so the abstract has no antenna data.
   * - Power corners
     - Power is measured at the typical corner only, without glitches, and
       scan shift power is not measured.
