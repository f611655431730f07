Specification of pucch_det
==========================

``pucch_det`` detects PUCCH format 0 HARQ-ACK for one 100 MHz carrier of a
64T64R massive-MIMO radio unit. The front end combines the array to 16
antenna ports. The block forms 16 spatial beams with a DFT across the ports,
keeps four of them, buffers one slot, and for each PUCCH resource block
whitens the used cyclic shifts against the interference measured on the
unused ones before a GLRT decision per UE. The chip carries two instances, one
per carrier, so the DU receives decisions instead of raw streams.

The block is one flat level on ASAP7. Its core clock runs at 1.125 GHz
(889 ps) at the slow corner (SS, 0.63 V, 100 C). Everything that you see at
the ports and registers is in the interface description, which a testbench can
be built from alone. This document covers how the block is built and why its
sizes are what they are. It describes release 3.0. Where release 1.1
differs, the section says so.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Function
   * - Sample port
     - ``smp_port``
     - Edge registers, beat pairing, framing and routing of each RB-symbol
       to a half
   * - Spatial DFT
     - ``sdft``
     - 16-point DFT across the ports, folded over two cycles on 8 lanes
   * - Beam reduction
     - ``beam_sel``
     - Keeps 4 of the 16 beams, chosen per half, as one 128-bit word
   * - Grid writer
     - ``grid_wr``
     - Core side of arming, half state, rows and tag directory of each half
   * - Grid buffer
     - ``grid_buf``
     - Eight 256x128 SRAMs, four per half, 1,024 rows each
   * - Allocation tables
     - ``alloc_tab``
     - Two 128x64 two-clock SRAMs, one per half
   * - RB sequencer
     - ``rb_seq``
     - Walks the table of a closed half, finds the rows of each RB, issues
       jobs and grid reads, and ends each half with a marker
   * - Cyclic-shift transform
     - ``cs_xform``
     - Base-sequence derotation and 12-point DFT per beam and symbol
   * - Multiplier array
     - ``mac_array``
     - ``NUM_MULT`` shared real multipliers
   * - Covariance
     - ``cov_acc``
     - Interference covariance from the unused shifts, loading, block
       exponent and sample exponent
   * - Factorization
     - ``chol``
     - Cholesky factor and its inverse, two RBs interleaved
   * - Whitening
     - ``whiten``
     - Whitened energy of every used shift
   * - Decision
     - ``glrt``
     - Strongest hypothesis per UE, DTX test, decision and end-of-slot words
   * - Result port
     - ``res_port``
     - 16-word FIFO and output register
   * - Register port
     - ``cfg_regs``
     - Software registers, table window, arming, status

All of the datapath runs on ``core_clk``. Only ``cfg_regs`` and the write side
of the allocation tables run on ``cfg_clk``.

A resource element arrives as two beats of eight ports. The sample port pairs
them and the DFT turns them into 16 beams over two cycles. Four beams, chosen
by the half's ``BEAMS`` register, are written as one row of the filling half.
Twelve rows make an RB-symbol, and the grid writer records its tag in the
half's directory. When the half closes, the sequencer walks its table in entry
order. For each RB it reads one or two entries, matches their tags against
the directory, and streams the 12 or 24 rows into the cyclic-shift transform.
That gives one 4-beam vector per cyclic shift and symbol. Vectors on unused
shifts build the covariance, the factorization turns it into the inverse
factor, and the array whitens the vectors on used shifts. The decision unit
sums the whitened energy of each hypothesis over the RB's symbols, picks the
strongest per UE and writes one word per UE into the result FIFO.

Slot halves
-----------

Half ``h`` holds one slot: rows in SRAMs ``4h`` to ``4h + 3``, a directory of
up to 85 tags and table ``h``. Row ``r`` of a half is word ``r[9:2]`` of SRAM
``r[1:0]`` of that half, so consecutive reads rotate over the half's four
SRAMs. The filling half and the processing half are different SRAMs, so writes
and reads never meet on one macro.

Ownership of a half decides who may touch its table. Software writes the
table and the half's registers, then arms it. Arming is a level request per
half. ``cfg_regs`` raises ``arm_req[h]``, the core takes the half on the
synchronized request and raises ``own[h]``, ``cfg_regs`` lowers the request
once it sees ``own[h]``, and the core lowers ``own[h]`` after the half's
end-of-slot word has been taken at the result port and the request is low. A
reset of either side lowers only that side's level, which the other side reads
as no request or as a release, so no half is ever armed without a software
arm.

Each half is armed with a slot number, which the tag also carries (modulo 4).
A half fills only with RB-symbols of its own slot number, so a late arm loses
only its own slot, and the next slot is decoded with its own table. The rules
are listed in the interface description.

Clocks, resets and crossings
----------------------------

``core_clk`` (889 ps) and ``cfg_clk`` (5 ns) are unrelated. Every crossing
goes through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Wrapper
     - Why it is safe
   * - ``arm_req[1:0]`` into the core
     - ``cdc_sync``
     - Single-bit levels
   * - Armed fields (beams, noise, count, slot)
     - none, captured on the synchronized request
     - Held stable in ``cfg_clk`` while the request is high, because writes to
       an owned half are refused. The core captures them at most four
       ``core_clk`` cycles (3.6 ns) after the request rises, which is inside
       one ``cfg_clk`` period, so a register reset cannot change them during
       the capture.
   * - ``own[1:0]`` into ``cfg_clk``
     - ``cdc_sync``
     - Single-bit levels
   * - Error events
     - ``cdc_pulse``
     - Request and acknowledge per event, so a reset of either side gives no
       false event
   * - Drop and slot counters
     - ``cdc_sync``
     - Gray code, one step at a time
   * - Core reset state
     - ``cdc_sync``
     - Single-bit level that holds the counter copies
   * - Table write and read
     - the two-clock table SRAM
     - Ownership keeps the two sides apart in time

Each crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of one ``core_clk`` period with ``set_false_path
-hold``.

Each reset pin passes through ``rst_sync`` in its own domain, and all flops use
the synchronized reset synchronously. The interface description lists what a
reset of each domain does alone.

Throughput and latency
----------------------

The array is the shared resource. A used vector costs 32 products for its
whitening and 8 for its energy, an unused one 32 for its covariance terms, so
a two-symbol RB of 24 vectors with ``U`` used costs 768 + 8U products, at most
960. At eight multipliers that is 120 cycles, inside the 128-cycle target. A
one-symbol RB costs at most 480 products, 60 cycles at eight multipliers and
40 at twelve, so the factorization must start a new RB at least every 40
cycles to keep pace over the whole accepted range of ``NUM_MULT``.

The factorization's serial chain is longer than 40 cycles. Two RBs are
interleaved in its recurrence, and its interval is derived cycle by cycle in
its section below. The covariance of one RB, the factorization of the next
and the whitening of the one before overlap, because the array works RBs from
a queue. The back end holds four RBs at once, eight above eight
multipliers, where a one-symbol RB's time in the back end exceeds four of
its intervals.

``NUM_MULT`` is set to 4 in the package, the value that comes nearest the
planned cell count (see the run record of the first synthesis). The array
then takes 240 cycles for a two-symbol RB, inside the requirements' 256 at
that size.

A half is processed once its last RB-symbol is written. The first RB takes
about 340 cycles from its first vector to its last decision word at four
multipliers, and each later RB adds about its array time, or the
factorization's interval where that is longer. The back end's section gives
the slot cases that bound the latency (42 two-symbol RBs and one one-symbol
RB, and 85 one-symbol RBs with every shift used, with one one-bit UE each and
with one to three UEs each) at 4, 8 and 12 multipliers against the bound of
6,000 cycles, which scales with the array.

Arithmetic
----------

Samples are 12 bits signed from the cyclic-shift transform on. The
covariance R is scaled by the block exponent ``b`` before the factorization,
which returns W = W_int 2^-wexp, and the array computes z = W y and rounds it
to 16 bits. The statistic of a hypothesis, sum y^H (R / nvec)^-1 y, does not
change when the samples and the noise floor are scaled together, and the
metric carries it with four fraction bits.

The LSB of z follows the sample LSB and not the level of the RB, so an RB
with small samples keeps few bits of z, and its metric moves by a few percent
with the rounding. Since release 1.2 the block therefore shifts the samples
of each RB up by its sample exponent ``h``, the sign bits that every sample
of the RB has to spare, at most 7. The array whitens y 2^h, which still
fits in 12 bits, so z keeps up to seven more bits of the RB's level, and
``glrt`` takes the 2h back out of the metric (see Decision in the back end's
section). The metric keeps its units, so the DTX thresholds, the decision
word and the ports are the same in both releases. Release 1.1 has no sample exponent, which is
h = 0 for every RB, and its metrics can differ from those of release 1.2 in
the low bits and, near a DTX limit, in the decision.

The shift sits at the store's read port, ahead of the array's vector
buffers, so no path through the multipliers gets longer. The model shifts y
ahead of the whitening, which gives the same sums. The shift must use the
``h`` of the RB whose vector is read, which is not always the RB of
``whiten``'s slot. ``whiten`` moves to the next RB's slot as soon as the last
task of an RB enters the array's prefetch, while that task is still being
loaded and the tasks before it are still in the array. At four multipliers
the last three tasks of an RB reach the rounding 5 to 20 cycles after the
move. The array therefore captures ``h`` as a 3-bit tag when it takes a
whitening task from the store, in the cycle that captures the store's read
slot, and the shift uses the tag (Design review of pucch_det, R15). Covariance reads share
the port and take a tag of 0, because the covariance is built from the
unshifted samples. Neither the shift nor the tag adds a cycle, so the
throughput and latency figures above hold for both releases.

RTL freeze
----------

The RTL was frozen for release 1.0 at the commit that keeps the back end's
last two array reads inside their arrays, with ``NUM_MULT`` at 4. Its
synthesis gives 112,393 cells in 18,086 um2, and the outline that 53%
starting utilization gives from it is fixed: a core of 304.560 x 203.040 um
in a die of 308.880 x 207.360 um (see Floorplan below).

Release 1.2 delivered the sample exponent, which changes ``cov_acc``,
``mac_array`` and ``glrt``, as a functional ECO on the routed database of
release 1.1, while the frozen sources still built release 1.1. Release 2.0
is a base-layer revision whose sources carry that change, and release 2.1
added the sequence group check below to it as a metal-only ECO. Release 3.0
is again a base-layer revision, built by the flow directly from its sources.
They carry the group check in ``cfg_regs`` and ``pucch_pkg``, and the back
end's slot and prefetch rules (section Throughput and latency above).
Earlier releases are built from their release commits. A later change is
made metal-only with the spare cells or, when it is too large for them, with
the functional ECO tools (Physical design of pucch_det, section Functional ECO
tools).

Sequence group check
--------------------

The group field of a table entry, bits [18:14] of word 0, is 5 bits wide,
and the standard defines groups 0 to 29. Up to release 2.0 a write of 30 or
31 was taken silently, and the cyclic-shift transform folded it onto group 0
or 1. A misprogrammed entry then gave decisions against the wrong base
sequence with nothing showing at the ports or registers.

The block flags such a write. ``cfg_regs`` sets ``ERROR`` bit 9,
``GROUP``, at the edge that takes a table write (the half is not owned) to
word 0 of an entry (address bit 0 clear) whose write data bits [18:14] hold
30 or 31. The entry is written and used as before, so the decisions of the
RB are those of group 0 or 1. A write refused with ``TABLE_OWNED`` does not
set the bit, and neither does a write to word 1. Like the other ``ERROR``
bits, writing 1 clears it, a register reset clears it, a core reset alone
leaves it, and the rules of *Interface of pucch_det*, section Requests that
meet, hold for it. ``ID`` reads 0x50430002.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - ``ERROR``
     - 10 bits, bit 9 ``GROUP`` (``ERR_GROUP``, ``NUM_ERR`` = 10)
   * - Set term
     - ``table_write && !cfg_addr[0] && cfg_wdata[18:14] >= 30``
       (``NUM_GROUPS``), in the access's own cycle
   * - ``ID``
     - 0x50430002
   * - Model
     - ``pucch_model.Detector.write`` sets ``GROUP`` for the same writes
   * - Cases
     - ``tests/cases/grp_*``, written by the model (``grp_errors``
       and ``grp_ports`` hold the group cases)

Power
-----

Clock gating has two levels. Every unit has a unit gate near the clock root
that stops its subtree when it has nothing in flight. Below it, fine-grained
gates follow the load enables of wide register groups. Gate enables and
isolation selects are computed one cycle early and registered next to the
gates they drive, so that no enable crosses the block within the cycle in
which it is used. The sample edge registers are the stated exception, because
``smp_valid`` must enable them in its own cycle to capture the first beat
after a gap. A few gates take their enable in its own cycle from the valid
flop of the stage just before them, which is placed next to the gate:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gated registers
     - Enable in its own cycle
   * - Sample edge registers (``smp_port``)
     - the ``smp_valid`` pin
   * - First DFT stage (``sdft``)
     - ``re_valid`` from the sample port
   * - Grid word register (``beam_sel``)
     - the DFT's output valid
   * - Input register of the grid writer (``grid_wr``)
     - ``bs_valid`` from the beam reduction
   * - SRAM write registers in the channel (``grid_buf``)
     - ``gw_en`` from the grid writer
   * - Result FIFO write side (``res_port``)
     - ``rw_valid`` from the decision unit

The result output register is loaded by ``res_ready`` in its own cycle, with
the next word staged so that only a 2:1 select depends on the pin. Multiplier operands are held by their registers when a lane is
idle, which isolates the multipliers without AND gates in the data path.

Every SRAM clock pin has a gate in its memory wrapper, enabled by the term
that enables the macro in that cycle, so an SRAM is clocked only when it is
read or written. The macros' views charge their clock energy at every edge,
and with free clocks the ten SRAMs drew more than all standard cells together
at full load (Power analysis of pucch_det, section SRAMs, release 1.0).

With clocks running and no PUCCH, only the clock root, the unit gates, the
sample handshake and the ``cfg_clk`` logic toggle, and no SRAM clock pin sees
an edge. Standard-cell power at idle must be at most 15% of full load, and at
one RB per 1,280 cycles at most 25%. The block's power with the SRAMs counted
must be at idle at most 15% of the same at full load. That figure is an
estimate, because the SRAM views are typical only.

Test
----

The design is fully scanned with synchronous resets. Every flop is replaced
by a scan flop after the floorplan, and the chains are stitched by placement
after the first global placement: eight chains on ``core_clk`` and one on
``cfg_clk``, none crossing a domain and none ending on a synchronizer's first
stage. ``scan_en`` drives the test enable of every clock gate, the SRAM clock
gates included, and forces the grid SRAMs' chip enables low and the table
SRAMs' enables low. In the ``shift`` mode both clocks run at 10 ns, and
``scan_en`` is timed as an input with 30% of that period, so that its change
between shift and capture is checked at every pin that it reaches. In
``func`` it is held at 0.

.. include:: units/front_end.rst

.. include:: units/control.rst

.. include:: units/datapath_control.rst

.. include:: units/cs_xform.rst

.. include:: units/chol.rst

.. include:: units/back_end.rst

.. include:: units/test_checks.rst

.. include:: units/power.rst

.. include:: physical.rst
