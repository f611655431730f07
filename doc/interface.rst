Interface of pucch_det
======================

This page describes what you see at the ports and registers of ``pucch_det``.
It is written so that a testbench can be built from it alone. Numbers that a
test needs are given here once. The arithmetic behind the decision metric is in
the specification (Specification of pucch_det, section Arithmetic).

Ports
-----

All south pins are timed on ``core_clk``, all north register pins on
``cfg_clk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - Core clock, 889 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - Register clock, 5 ns
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north
     - Core reset, active low, synchronized inside
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - north
     - Register reset, active low, synchronized inside
   * - ``smp_valid``
     - in
     - 1
     - core_clk
     - south
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - core_clk
     - south
     - Sample port ready
   * - ``smp_data``
     - in
     - 256
     - core_clk
     - south
     - Eight antenna ports of one beat
   * - ``smp_tag``
     - in
     - 16
     - core_clk
     - south
     - RB-symbol tag of the beat
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - south
     - Result word valid
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - south
     - Result word taken
   * - ``res_data``
     - out
     - 64
     - core_clk
     - south
     - Result word
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - north
     - Register request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - north
     - Write when high, read when low
   * - ``cfg_addr``
     - in
     - 10
     - cfg_clk
     - north
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - Access done, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - Read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - north
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - north
     - Chain outputs

Sample input
------------

A beat is accepted on a rising edge of ``core_clk`` at which ``smp_valid`` and
``smp_ready`` are both high. ``smp_ready`` is low while the core is in reset
and high at every other time, also when the samples are dropped, so the front
end never waits on configuration. Gaps in ``smp_valid`` are allowed anywhere.

Each antenna port takes 32 bits of a beat, the 16-bit in-phase part at the low
end and the 16-bit quadrature part above it, both two's complement. Lane ``m``
of a beat is ``smp_data[32m+31:32m]``. The first beat of a resource element
carries ports 0 to 7 in lanes 0 to 7, and the second beat ports 8 to 15.
Twelve resource elements (24 beats) with one tag make an RB-symbol, sent in
subcarrier order 0 to 11.

.. list-table:: Tag fields
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - RB
     - Resource block index
   * - [12:9]
     - symbol
     - OFDM symbol in the slot, 0 to 13
   * - [13]
     - last
     - Last RB-symbol of the slot
   * - [15:14]
     - slot
     - Slot number modulo 4

The tag must stay the same for the 24 beats of an RB-symbol.

Framing
~~~~~~~

The sample port counts the beats that carry one tag. The rules are applied
in this order for every accepted beat.

1. A beat whose tag differs from the previous accepted beat's starts a new
   RB-symbol at beat 0. If fewer than 24 beats of the previous tag were taken,
   that partial RB-symbol is discarded and ``PARTIAL`` is set.
2. After 24 beats of one tag the RB-symbol is complete. A 25th beat with the
   same tag starts a new RB-symbol with that tag, which is then a repeated tag
   (see the grid rules below).
3. The first accepted beat after a core reset is beat 0 of an RB-symbol.

A stream that is cut by a core reset at an odd beat and then continues is
therefore realigned at the next tag change, and the cut RB-symbol is lost.

Routing to a half
~~~~~~~~~~~~~~~~~

The grid has two halves, each of which holds one slot of up to 85 RB-symbols
and has its own allocation table. At beat 0 of every RB-symbol its slot
number is compared with the halves that the core owns and that are open,
which means armed and not yet closed.

1. A half that is filling with the same slot number takes the RB-symbol.
2. Otherwise an armed half that has not started filling and whose armed slot
   number matches takes it and starts filling. If both match, half 0 does.
3. Otherwise the RB-symbol is dropped. When its last resource element
   reaches the grid writer, ``DROP`` is set and the drop counter is
   incremented once for the RB-symbol (see Arming and ownership for when a
   read shows them). The same holds for an RB-symbol that is refused as a
   repeat or as the 86th. A partial RB-symbol only sets ``PARTIAL``.

A filling half is closed, and its slot handed on for processing, when one of
these happens:

- its RB-symbol with the last flag is complete,
- an RB-symbol of another slot number starts (``NO_LAST`` is set),
- an RB-symbol repeats a tag that the half already holds, which is dropped
  (``REPEAT`` is set). A tag repeats when its RB and symbol equal those of
  an RB-symbol in the half, whatever its last flag,
- an 86th RB-symbol starts, which is dropped (``OVERFLOW`` is set).

An armed half that has not started filling is released without processing
when an RB-symbol arrives whose slot number is one or two ahead of its armed
slot number (modulo 4). ``MISSED`` is set, and the half returns one
end-of-slot word with its missed flag set.

The half is chosen at beat 0, but a half is closed, released as missed or
started only when the RB-symbol's first resource element reaches the grid
writer, ten ``core_clk`` cycles after the cycle that accepts beat 1. This
has three consequences.

- An RB-symbol of one beat has no resource element. It sets ``PARTIAL`` and
  closes, releases or starts no half.
- A half that the core takes after beat 0 but before then is judged by that
  RB-symbol for a missed release. For example, half 1 armed with slot 3 a few
  cycles after beat 0 of slot 1's last RB-symbol is released as missed by
  it.
- An RB-symbol whose beat 0 is accepted at most ten cycles after the beat
  that closes a half still sees that half as filling. It goes to that half
  if its slot number is that half's, and is then dropped (``DROP``, counted),
  even when the other half is armed for it. The closing beat is the last
  beat of the RB-symbol with the last flag, or beat 1 of a repeated or 86th
  RB-symbol.

Results
-------

A word is transferred on a rising edge of ``core_clk`` at which ``res_valid``
and ``res_ready`` are both high. ``res_data`` holds while ``res_valid`` is high
and ``res_ready`` is low. ``res_valid`` is low while the core is in reset.

Halves are processed in the order in which they were closed. When one
RB-symbol closes two halves, the filling half comes first, and two missed
halves come in half order. For every half you get one decision word for each
valid UE of each RB in table order, and then one end-of-slot word. Within an
RB the words follow the UE fields of its table entry in increasing field
order, valid fields only.

.. list-table:: Decision word (bit 31 clear)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - RB
     - RB of the entry
   * - [12:9]
     - symbol
     - Symbol of the RB's first entry
   * - [15:13]
     - UE
     - UE field index, 0 to 5
   * - [17:16]
     - slot
     - Slot number of the half
   * - [18]
     - half
     - Half that held the slot
   * - [19]
     - two_bit
     - The UE carries two HARQ-ACK bits
   * - [20]
     - ack0
     - First HARQ-ACK bit
   * - [21]
     - ack1
     - Second HARQ-ACK bit, 0 for a one-bit UE
   * - [22]
     - dtx
     - No transmission detected
   * - [23]
     - missing
     - A symbol of the RB had no samples in the half
   * - [25:24]
     - hypothesis
     - Index of the strongest hypothesis
   * - [30:26]
     -
     - 0
   * - [31]
     - type
     - 0
   * - [63:32]
     - metric
     - Decision metric of the strongest hypothesis

.. list-table:: End-of-slot word (bit 31 set)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - words
     - Number of decision words of the half
   * - [15:10]
     -
     - 0
   * - [17:16]
     - slot
     - Slot number of the half
   * - [18]
     - half
     - Half that is released
   * - [19]
     - missed
     - The half was released without its slot
   * - [30:20]
     -
     - 0
   * - [31]
     - type
     - 1
   * - [63:32]
     -
     - 0

Hypotheses follow 3GPP TS 38.213, Section 9.2.3. A one-bit UE has two
hypotheses at cyclic shifts ``s`` and ``s + 6``, a two-bit UE four at ``s``,
``s + 3``, ``s + 6`` and ``s + 9`` (modulo 12), where ``s`` is the UE's base
shift in the entry of that symbol. Hypothesis ``k`` gives these bits:

.. list-table::
   :header-rows: 1

   * - UE
     - k = 0
     - k = 1
     - k = 2
     - k = 3
   * - one bit (ack0)
     - 0
     - 1
     -
     -
   * - two bits (ack0, ack1)
     - 0, 0
     - 0, 1
     - 1, 1
     - 1, 0

A UE is DTX (``dtx`` set) when its metric is below ``threshold`` x 4 x the
number of symbols of the RB, with the threshold of the RB's first entry.
When ``dtx`` or ``missing`` is set, ``ack0`` and ``ack1`` are 0. A missing
RB reads no rows, gives ``dtx`` set, ``hypothesis`` 0 and ``metric`` 0 in
each of its words, and sets ``MISSING`` once for the RB.

The metric is the statistic of the strongest hypothesis in unsigned fixed
point with four fraction bits, saturating at 2^32 - 1. Since release 1.2
the samples of each RB are shifted up by the RB's sample exponent ``h``
before they are whitened. ``h`` is the number of sign bits that every sample
of the RB has to spare, 0 to 7. The metric is then scaled by
2^(38 - 2 wexp - b - 2h) in place of 2^(38 - 2 wexp - b), where ``b`` and
``wexp`` are the exponents of the RB's covariance and inverse factor. The
metric keeps its units, so a threshold means the same as in release 1.1. Its
low bits can differ from release 1.1, and so can the hypothesis or the
decision of a UE whose statistics lie close together or near its DTX limit.
You must therefore take the expected words from the model of the release
under test. The ports and the word formats are those of release 1.1.
Release 2.1 adds ``ERROR`` bit 9, ``GROUP``, and reads ``ID`` as
0x50430002. Release 3.0 keeps the ports, registers and formats of release
2.1 and gives the model's words for every sequence, also after an RB with
samples and no valid UE.

Register port
-------------

An access starts on a rising edge of ``cfg_clk`` at which ``cfg_req`` is high
and ``cfg_ack`` is low. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be
valid at that edge. ``cfg_ack`` is then high for exactly the next cycle, with
``cfg_rdata`` valid for a read and 0 for a write. At the edge that ends the
acknowledge cycle the request is not sampled, so you can keep ``cfg_req``
high and change the address after the acknowledge to issue back-to-back
accesses, one every two cycles. Every address is acknowledged. Unused
addresses read as 0 and ignore writes.

``cfg_ack`` stays low while the register side is in reset and for three
``cfg_clk`` cycles after its reset ends, while the ownership mirrors refill.
A request held high from the rise of ``cfg_rst_n`` is taken at the sixth
``cfg_clk`` edge after that rise.

.. list-table:: Registers (word addresses)
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x50430002 (0x50430001 before release 2.1)
   * - 0x001
     - ``STATUS``
     - RO
     - [1:0] ownership mirror of each half, [3:2] half owned as seen by the
       register side, [4] core in reset
   * - 0x002
     - ``ERROR``
     - RW1C
     - Sticky error bits, see below. Writing 1 clears a bit.
   * - 0x003
     - ``ARM``
     - WO
     - Writing 1 to bit ``h`` arms half ``h``. Both halves may be armed in
       one write. Reads return 0.
   * - 0x004
     - ``DROP_COUNT``
     - RO
     - [15:0] RB-symbols dropped, wrapping
   * - 0x005
     - ``SLOT_COUNT``
     - RO
     - [15:0] end-of-slot words taken at the result port, wrapping
   * - 0x010 + 8h
     - ``BEAMS[h]``
     - RW
     - Four beam indices, kept beam ``k`` in bits [4k+3:4k]. Reset value 0x3210.
   * - 0x011 + 8h
     - ``NOISE[h]``
     - RW
     - [15:0] noise floor, unsigned. 0 is taken as 1. Reset value 1.
   * - 0x012 + 8h
     - ``COUNT[h]``
     - RW
     - [7:0] number of table entries, 0 to 128. A written value above 128
       (all 32 bits taken as unsigned) is stored as 128. Reset value 0.
   * - 0x013 + 8h
     - ``SLOT[h]``
     - RW
     - [1:0] slot number that the half will take. Reset value 0.
   * - 0x200 to 0x3FF
     - ``TABLE``
     - WO
     - Allocation table entries, see below. Reads return 0.

.. list-table:: Error bits
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``TABLE_OWNED``
     - A write to a half's table or half registers was ignored because the
       half is owned
   * - 1
     - ``ARM_OWNED``
     - An arm of an owned half was ignored
   * - 2
     - ``DROP``
     - An RB-symbol that no half took, or that was refused as a repeat or
       as the 86th, was dropped
   * - 3
     - ``PARTIAL``
     - A partial RB-symbol was discarded
   * - 4
     - ``REPEAT``
     - A repeated tag closed a half
   * - 5
     - ``OVERFLOW``
     - An 86th RB-symbol closed a half
   * - 6
     - ``NO_LAST``
     - A half was closed by a new slot number without a last flag
   * - 7
     - ``MISSED``
     - An armed half was released because its slot had passed
   * - 8
     - ``MISSING``
     - A table entry found no samples
   * - 9
     - ``GROUP``
     - A table write was taken to word 0 of an entry (address bit 0 clear)
       whose group field, bits [18:14] of the write data, holds 30 or 31.
       The entry is written and used as given. Since release 2.1.

Allocation table
~~~~~~~~~~~~~~~~

Address bit 8 selects the half, bits [7:1] the entry and bit 0 the 32-bit
word of the 64-bit entry (0 for bits [31:0], 1 for bits [63:32]). Each word is
written on its own. Entries are processed from 0 to ``COUNT[h]`` - 1. A
two-symbol RB uses two consecutive entries, the first with ``join`` set. Both
must name the same RB and the same valid UE fields with the same ``two_bit``
bits. The decision uses the threshold of the first entry.

.. list-table:: Entry
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - RB
     - RB of this RB-symbol
   * - [12:9]
     - symbol
     - Symbol of this RB-symbol
   * - [13]
     - join
     - The next entry is the second symbol of the same RB
   * - [18:14]
     - group
     - Sequence group u, 0 to 29. 30 and 31 are taken as 0 and 1, and
       their write sets ``GROUP``.
   * - [26:19]
     - threshold
     - DTX threshold, unsigned with four fraction bits
   * - [32+6k:27+6k]
     - UE ``k``
     - [0] valid, [1] two-bit, [5:2] base shift 0 to 11, for k = 0 to 5
   * - [63]
     -
     - 0

A shift that no valid UE's hypothesis uses is an unused shift, and its
vectors estimate the interference of the RB. A base shift above 11 is taken
modulo 16 and then as that value modulo 12.

The valid UEs of one entry must not share a hypothesis shift, as a scheduler
assigns them (3GPP TS 38.213, Section 9.2). Entries whose UEs share a shift
are still decided, because every hypothesis of every valid UE is whitened,
but they take more array time, and the throughput and latency figures of the
specification do not hold for them.

Arming and ownership
~~~~~~~~~~~~~~~~~~~~

You write a half's table and its ``BEAMS``, ``NOISE``, ``COUNT`` and ``SLOT``
registers, then arm it. From the arm the half is owned: its table and
registers ignore writes and set ``TABLE_OWNED``, and a second arm is ignored
and sets ``ARM_OWNED``. The core takes the half, fills it with the armed
slot, processes it and returns its decision words and end-of-slot word. The
half is released once that end-of-slot word has been taken at the result
port. ``STATUS[1:0]`` then falls within three ``cfg_clk`` cycles and the
register side shows the half free (``STATUS[3:2]``) one cycle later. Only then
can you write and arm the half again.

The core lowers a half's ownership only once the arm request for it is low,
and the register side lowers that request at the ``cfg_clk`` edge after
``STATUS[1:0]`` shows the half owned. If the end-of-slot word is taken before
then, ``STATUS[1:0]`` still rises, and it falls within five ``cfg_clk``
cycles after it rose.

An arm can't be cancelled. A half armed for a slot that never comes, or
filling a slot whose last RB-symbol never comes, stays owned until a later
RB-symbol closes or releases it (see Routing to a half) or a core reset
releases it.

Core events reach the register side through synchronizers. An event sets its
``ERROR`` bit within four ``cfg_clk`` cycles when no event of the same kind
is still crossing, and within twelve otherwise. A drop becomes an event about
ten ``core_clk`` cycles after the 24th beat of its RB-symbol, so ``DROP`` is
set within six ``cfg_clk`` cycles of that beat when no drop is still
crossing, and within fourteen otherwise. ``DROP_COUNT`` shows a drop in every
read taken eight or more ``cfg_clk`` edges after its 24th beat, and
``SLOT_COUNT`` shows an end-of-slot word in every read taken six or more
edges after its transfer at the result port. A core reset taking hold or
ending shows in ``STATUS[4]`` in every read taken four or more ``cfg_clk``
edges later.

Requests that meet
~~~~~~~~~~~~~~~~~~

Register accesses are served one at a time, in the order they are issued.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Table write, then arm of the same half
     - The write lands before the arm and is used.
   * - Arm, then table write to the same half
     - The write is ignored and sets ``TABLE_OWNED``.
   * - Arm of a half that is being released
     - Ignored with ``ARM_OWNED`` until ``STATUS[3:2]`` shows it free.
   * - Arm of one half while the other is processed
     - Independent. Each half has its own table, registers and handshake.
   * - Arm of both halves with one slot number
     - Half 0 takes the slot. Half 1 waits for a later slot with that number
       and is released as missed when one or two later slots have passed.
       An RB-symbol with that slot number whose beat 0 is accepted at most
       ten cycles after the last beat of the RB-symbol with the last flag is
       dropped. One accepted later goes to half 1.
   * - Table write with group 30 or 31, then arm of the same half
     - The write lands before the arm, is used and sets ``GROUP``.
   * - Arm, then table write with group 30 or 31 to the same half
     - The write is ignored and sets ``TABLE_OWNED`` alone.
   * - Table write with group 30 or 31, then read of ``ERROR``
     - The read returns ``GROUP`` set. The bit is set at the edge that
       takes the write, so a write of 1 to it in a later access clears it.
   * - Read of ``ERROR`` in the cycle an event arrives
     - The read returns the value before the event. The bit is set after it.
   * - Write of 1 to an ``ERROR`` bit in the cycle an event sets it
     - The bit stays set.
   * - Done of a half while the other half fills
     - Independent.

Resets
------

Each reset acts on its own domain and is synchronized there. A core reset
takes hold three ``core_clk`` edges after the pin falls and ends three edges
after it rises, and ``smp_ready`` and ``res_valid`` fall and rise at those
same edges. A register reset takes hold at the second ``cfg_clk`` edge after
the pin falls. An access taken at that edge or earlier is acknowledged, and
the reset then returns its register to the reset value, but a table write
taken at that second edge may not be written. After the pin rises, a held
request is taken at the sixth edge (see Register port). Hold ``core_rst_n``
low for at least 20 ns and ``cfg_rst_n`` for at least four ``cfg_clk``
cycles, so that the other domain sees the reset.

A core reset alone clears the sample port, the pipeline, the grid writer and
its tag directories, the sequencer and the result FIFO, and releases both
halves without end-of-slot words. ``smp_ready`` and ``res_valid`` stay low
until it ends. The first beat offered in the first cycle after it ends is
accepted and taken as beat 0 of an RB-symbol. Register accesses are still
served while the core is in reset, ``STATUS[4]`` is set, the counter
registers hold their last value, and ``ERROR`` keeps its bits, ``GROUP``
included. After the reset the core's counters restart at 0, and an arm
request still pending is taken again, so a half armed before the core reset
is owned again afterwards with the fields that were armed.

A register reset alone returns every register to its reset value, clears
``ERROR`` (``GROUP`` included, also when the last access before the reset
set it) and lowers both arm requests, and holds ``cfg_ack`` low as described
above. The core keeps the halves that it owns, finishes them and releases
them. A core out of reset takes an arm within four ``core_clk`` cycles of
the arm's write, so a register reset after an arm leaves the half taken with
the armed fields. An arm that a core in reset has not taken is lost with the
request. A request offered in the first cycle after the reset ends is served
after the three mirror cycles. An error event that was crossing during the
reset may be reported once after it.
