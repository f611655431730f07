Registers, tables and grid buffer
---------------------------------

All software-visible state of ``pucch_det`` lives in ``cfg_regs`` on
``cfg_clk``. The unit answers every register access itself, holds the half
registers that the core takes when a half is armed, and writes the two
allocation tables through the write port of ``alloc_tab``. The core reads the
tables and the grid buffer (``grid_buf``) on ``core_clk``. The SRAM macros are
reached only through ``sram_table`` and ``sram_grid``. The register map, the
error bits and the rules for requests that meet are given in *Interface of
pucch_det*. This page describes how they are built and what you can rely on
inside the block.

Register port
~~~~~~~~~~~~~

An access is taken at the edge at which ``cfg_req`` is high, ``cfg_ack`` is low
and the port is open. Reads are answered from a multiplexer that is decoded
straight from ``cfg_addr``, so the read value is the state before that edge.
Writes to the error, arm and ownership state act at the same edge. Writes to the
half registers and the table pass through a holding register (``addr_q``,
``wdata_q``) and land one edge later behind gated clocks.

.. list-table:: Timing of one access taken at edge E0
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - What happens
   * - E0
     - Access taken. ``cfg_ack`` rises and ``cfg_rdata`` is loaded (0 for a
       write). ``ERROR`` bits are set or cleared, ``arm_req`` rises for an
       accepted arm, and a refused write or arm sets its error bit.
   * - E1
     - ``cfg_ack`` falls. A half register takes its new value. A table write
       is loaded into the table write port (``tw_en`` is high until E2).
   * - E2
     - The table word is written into the macro. The next access can be taken.

.. list-table:: Register storage
   :header-rows: 1
   :widths: 22 28 50

   * - Register
     - Storage
     - Notes
   * - ``STATUS``
     - ``own`` mirror, ``owned``, core reset flag
     - Bits [1:0] are the synchronized ``own``. Bits [3:2] are the ``owned``
       register described below.
   * - ``ERROR``
     - 10 flops, free clock
     - An event and a write of 1 in the same cycle leave the bit set. Bit 9,
       ``GROUP`` (release 2.1), is set by a taken write of group 30 or 31
       to word 0 of a table entry, decoded from ``cfg_addr`` and
       ``cfg_wdata`` at the access edge.
   * - ``DROP_COUNT``, ``SLOT_COUNT``
     - 16-bit binary copies
     - Loaded from the Gray inputs whenever the core is not in reset.
   * - ``BEAMS``, ``NOISE``, ``COUNT``, ``SLOT``
     - ``arm_fields`` of each half, 42 bits, gated per half
     - Bits above the field are ignored. A ``COUNT`` write whose 32-bit value
       is above 128 stores 128 (``0x100`` stores 128, not 0).
   * - ``TABLE``
     - the table macros
     - Each word is written with its half of ``wmask``. The other word of the
       entry keeps its value.

Arm handshake
~~~~~~~~~~~~~

Each half has its own level handshake between ``arm_req`` (register side) and
``own`` (core side), and a register ``owned`` that the register side uses for
every ownership check. ``owned[h]`` is loaded every cycle with ``arm_req[h]``,
the synchronized ``own[h]`` and any arm accepted at that edge, so it rises at
the arm edge itself and falls one cycle after the synchronized ``own[h]``
falls. ``arm_req[h]`` falls at the first edge at which the synchronized
``own[h]`` is high.

While ``owned[h]`` is high, writes to the half registers or table of half
``h`` are dropped with ``TABLE_OWNED`` and an arm of half ``h`` is dropped with
``ARM_OWNED``. Because the check uses a register that is set at the arm edge, a
second arm or a table write in the very next access slot is refused.

The handshake of one half passes through six phases. The table gives what each
side shows in them and what a reset of either side does.

.. list-table:: Handshake phases
   :header-rows: 1
   :widths: 14 22 32 32

   * - Phase
     - State
     - Core reset
     - Register reset
   * - requested
     - ``arm_req`` high, ``own`` low
     - The request is still high after the reset, so the core takes the half
       with the armed fields.
     - The request falls. A core that has not yet seen it never takes the
       half.
   * - taken
     - ``arm_req`` and ``own`` high
     - ``own`` falls. If the register side has not yet seen it, the request is
       still high and the half is taken again with the same fields.
     - The request falls. The core keeps the half, finishes it and releases
       it.
   * - held
     - ``arm_req`` low, ``own`` high
     - The half is released without processing.
     - The mirror refills before the port opens, so the half still reads as
       owned.
   * - released
     - ``own`` low, mirror still high
     - No effect on the release.
     - The register side comes up with the half free.
   * - mirror low
     - mirror low, ``owned`` still high
     - No effect.
     - As above.
   * - free
     - all low
     - No effect.
     - No effect.

A register reset in the *requested* phase lowers the request. If the core is
out of reset it has already taken the half, because it samples the request
within three ``core_clk`` cycles. If it is in reset, it will never see the
request. In neither case is a half taken without a software arm, and every
taken half is released once the core has finished it.

Resets
~~~~~~

Each reset pin passes through ``rst_sync``. The register reset starts at the
second rising edge after the pin falls and ends at the second rising edge
after the pin rises. The core's synchronizer has a third stage, so the core
reset starts and ends at the third edge, and the two south ports follow the
second stage to close at the edge at which the reset takes hold.

After a register reset the port stays closed for three cycles while the
``own`` mirror and ``owned`` refill. A request that is held from the moment the
pin rises is taken at the sixth rising edge of ``cfg_clk`` after the pin rises.
The half registers are cleared one cycle after the arm requests fall. This
keeps the armed fields stable while a core that has just left its own reset may
still sample a late request. The first access after the reset reads both
counters as 0, and later accesses read the core's counts. A request that is
taken in the two cycles between the pin falling and the reset taking effect is
acknowledged, but a table or half register write in it can be lost.

A core reset must hold ``core_rst_n`` low for at least 20 ns (four ``cfg_clk``
cycles). The register side then always sees the core reset flag, so the counter
copies hold their value, ``STATUS[4]`` is set, and a request that has been
answered with ``own`` is never taken a second time after the reset. During a
shorter core reset a counter copy can take one wrong value, and the register
side can show a half free for a cycle while the core takes it again.

Crossings
~~~~~~~~~

The synchronizers are instantiated in ``pucch_det``, and ``cfg_regs`` receives
the synchronized values. Each crossing needs a maximum delay of one
``core_clk`` period (889 ps) without clock latency and no hold check. The
argument for ``arm_fields`` below depends on that bound.

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 48

   * - Signal
     - Direction
     - Synchronizer
     - Why it is safe
   * - ``arm_req``
     - cfg to core
     - ``cdc_sync`` (``u_arm_sync``)
     - A level per half, held high until the core has answered.
   * - ``arm_fields``
     - cfg to core
     - none, qualified
     - The core captures them on its synchronized request. They are stable
       from one cycle before the request rises (writes are refused from the
       arm edge on) until at least one ``cfg_clk`` cycle after it falls,
       which is longer than the three ``core_clk`` cycles by which the
       synchronized request trails it.
   * - ``own``
     - core to cfg
     - ``cdc_sync`` (``u_own_sync``)
     - A level per half.
   * - core reset flag
     - core to cfg
     - ``cdc_sync`` (``u_core_reset_sync``)
     - A level, wider than two ``cfg_clk`` cycles by the rule above.
   * - error events
     - core to cfg
     - ``cdc_pulse``, one per event
     - Request and acknowledge. Events that arrive while one is in flight are
       merged and reported once.
   * - ``drop_gray``, ``slot_gray``
     - core to cfg
     - ``cdc_sync``, 16 bits
     - Gray code, at most one step per RB-symbol or slot. Inside ``cfg_regs``
       the copies are delayed one more cycle than the core reset flag, so the
       jump to 0 at a core reset is never loaded.
   * - table write port
     - cfg to macro
     - none
     - The table macro has its own write clock. Its read port is on
       ``core_clk``, and table ``h`` is only written while half ``h`` is free.

Clock gating
~~~~~~~~~~~~

Every gate enable is a flop on the clock above the gate, loaded one cycle
before the edge that it opens. The write gates of the grid SRAM pairs are one
exception, because they take ``gw_en`` of the same cycle (see the grid buffer
below), and the SRAM clock gates in the memory wrappers are the other.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - Unit
     - Gate
     - Enable
     - Registers
   * - ``cfg_regs``
     - ``u_unit_gate``
     - a half register or table write in its second stage, or reset
     - the two gates below
   * - ``cfg_regs``
     - ``g_half[h].u_gate``
     - ``half_write_q[h]``, or reset
     - ``arm_fields[h]``, 42 bits
   * - ``cfg_regs``
     - ``u_table_gate``
     - ``table_write_q``
     - table write port, 41 bits
   * - ``grid_buf``
     - ``u_unit_gate``
     - ``gr_en`` in the last cycle
     - the read gates and ``read_sel``
   * - ``grid_buf``
     - ``g_pair[p].u_read_gate``
     - ``read_pending``
     - read word, 128 bits
   * - ``grid_buf``
     - ``g_pair[p].u_write_gate``
     - ``gw_en`` for this pair, same cycle
     - write half, address and word, 137 bits
   * - ``alloc_tab``
     - ``u_read_gate``
     - ``read_next``
     - read entry, 64 bits

The flops that first see a request run on the free clock. These are
``cfg_ack``, ``cfg_rdata``, the error, handshake and counter flops in
``cfg_regs``, three per pair and ``unit_en`` in ``grid_buf``, and two in
``alloc_tab``. The half gates in ``cfg_regs`` are held open during reset so that
the half registers take their reset values.

Allocation tables
~~~~~~~~~~~~~~~~~

``alloc_tab`` holds one ``fakeregfile_128x64`` per half (``g_table[h]``). Entry
``e`` of half ``h`` is word ``e`` of table ``h``. A 32-bit table write is sent
to both halves of ``wdata`` and selected by ``wmask``.

The read port is on ``core_clk``. ``tr_data`` is valid in the second cycle
after the cycle in which ``tr_en`` is high, and it holds until the next read
arrives. You can read one entry every cycle.

.. list-table:: Table read taken in cycle T
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What happens
   * - T
     - ``tr_en``, ``tr_half`` and ``tr_addr`` drive the read enable and address
       of table ``tr_half``.
   * - T+1
     - The macro read data is out.
   * - T+2
     - ``tr_data`` holds the entry.

Grid buffer
~~~~~~~~~~~

``grid_buf`` holds the eight ``fakeram_256x128`` grid SRAMs as four pairs. Pair
``p`` (``g_pair[p]``) holds SRAM ``p`` of half 0 and SRAM ``p`` of half 1
(``g_pair[p].g_half[h].u_sram``, which is SRAM ``4h + p`` of the plan). Row
``r`` of half ``h`` is word ``r[9:2]`` of SRAM ``r[1:0]`` of that half, so
consecutive rows rotate over the four pairs. Each pair has its own write and
read registers, which the floorplan places in the channel between the two
SRAMs of the pair. A pair can read one SRAM and write the other in the same
cycle.

.. list-table:: Write taken in cycle T, read taken in cycle R
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What happens
   * - T
     - ``gw_en``, ``gw_half``, ``gw_row`` and ``gw_data`` are valid.
   * - T+1
     - The write registers of pair ``gw_row[1:0]`` hold the word, and the SRAM
       is enabled for the write.
   * - T+2
     - The row can be read (``gr_en`` in cycle T+2 or later).
   * - R
     - ``gr_en``, ``gr_half`` and ``gr_row`` drive the chip enable and address
       of the SRAM directly.
   * - R+1
     - The SRAM read data is out, and ``read_pending`` of the pair is set.
   * - R+2
     - ``gr_data`` holds row ``gr_row`` from the pair's read register.

``gr_data`` is valid in exactly cycle R+2 and holds until a later read lands.
You can read one row every cycle and write one row every cycle. The grid writer
and the sequencer must keep to two rules:

1. A write and a read never address the same half in one cycle.
2. A row is read no earlier than two cycles after the cycle of its write.

The SRAM read data is used only in the cycle after a read, as the sign-off SRAM
model requires.

The write gates take ``gw_en`` within its cycle, in the same way as the sample
edge gates take ``smp_valid``. ``gw_en`` and ``gw_row`` come straight from grid
writer flops, so the path to the gate enable is one wire from the south band to
the channel and a 2-bit decode. It must be timed like any other path into the
channel. A registered enable would need the grid writer to announce a write one
cycle early, which its port does not do.

Memory wrappers and models
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sram_grid`` and ``sram_table`` contain the macro and a clock gate for each
of its clock pins. They force the grid chip enable and the table read and
write enables low while ``scan_en`` is high. Addresses and data are held by the
registers that drive them, and an SRAM address changes only for its own read or
when its pair takes a new write.

Each SRAM clock pin is gated by the same term that drives the macro's enable
in that cycle, so a macro sees a clock edge exactly in the cycles in which it
is read or written. The macros charge their clock energy at every edge,
whatever the enable, and the power analysis of release 1.0 (Power analysis of
pucch_det, section SRAMs) found the ten SRAMs drawing 32.6 mW at every load
with their clocks free, against 20.2 mW for all standard cells at full load.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 30

   * - Macro pin
     - Clock
     - Gate enable
     - Gate
   * - ``clk`` of ``sram_grid``
     - ``core_clk``
     - ``ce && !scan_en``
     - ``u_clock_gate``
   * - ``rclk`` of ``sram_table``
     - ``core_clk``
     - ``ren && !scan_en``
     - ``u_read_gate``
   * - ``wclk`` of ``sram_table``
     - ``cfg_clk``
     - ``wen && !scan_en``
     - ``u_write_gate``

The test enable of these gates is ``scan_en``, as for every other gate, so in
shift the SRAM clocks run while the macro enables are held low. The macros
hold their read data between reads, so nothing changes at the wrappers'
outputs. The enable terms are one gate behind flops (``gr_en``, ``gr_half``
and ``gr_row`` from ``rb_seq``, the channel's ``write_en`` and
``write_half``, ``tr_en`` and ``tr_half``, and the table write request of
``cfg_regs``), so they are the second exception to the early-enable rule of
the clock gating above.

The simulation models in ``tb/macros`` are written from the macros' pin lists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - ``fakeram_256x128``
     - With ``ce_in`` and ``we_in`` high the word ``wd_in`` is stored. With
       ``ce_in`` high and ``we_in`` low ``rd_out`` takes the word at that edge.
       ``rd_out`` holds in every other cycle.
   * - ``fakeregfile_128x64``
     - With ``wen_in`` high the bits of ``wdata_in`` whose ``wmask_in`` bit is
       1 are stored at ``wclk``. With ``ren_in`` high ``rdata_out`` takes the
       word at ``rclk``. ``rdata_out`` holds otherwise.

Unit test
~~~~~~~~~

``tests/unit/cfg_regs/run.sh`` builds a simulator bench of ``cfg_regs`` with
the reset synchronizers, all crossings of ``pucch_det``, ``alloc_tab`` and a
stand-in core side (``core_stub.sv``), then runs it. It needs Verilator and
uses two build threads. ``SEED`` picks the random seed (default 1), and
``--no-mutants`` leaves out the faulty copies described below.

The bench checks every access against a timing model taken from the reset pin,
so ``cfg_ack`` is compared in every cycle. Monitors check in every cycle that a
table or half register is never written while the core owns the half, that the
armed fields never change while the request is high, that each take follows a
request within four ``core_clk`` cycles and captures the armed fields, and that
``arm_req`` rises only after an accepted arm.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Section
     - What it covers
   * - reset and first access
     - A request held from the pin rising is taken at the sixth edge.
   * - reset values
     - Every register and a sample of unused and write-only addresses.
   * - half registers and ignored writes
     - Random values in both halves, ten ``COUNT`` clamp cases, writes to
       read-only and unused addresses.
   * - back-to-back accesses
     - One access every two cycles with ``cfg_req`` held high.
   * - table writes and reads
     - 48 random entries read back from the core side one per cycle, and
       writes of single words. ``GROUP`` is expected where a random word 0
       holds group 30 or 31.
   * - sequence group check
     - Groups 28 to 31 in word 0 of each half with every other bit set, a
       clear of the other bits and of ``GROUP``, and all ones in bits
       [18:14] of word 1 (release 2.1). The refused table write of the
       arming section holds group 30.
   * - error events
     - Each core event through its ``cdc_pulse`` to its bit, write-1-to-clear,
       a burst, a read and a clear in the cycle of an event.
   * - arming and release
     - Refusals with ``TABLE_OWNED`` and ``ARM_OWNED``, the free half beside an
       owned one, ``STATUS[3:2]`` falling one cycle after ``STATUS[1:0]``.
   * - back-to-back arms
     - Two arms in consecutive slots, arms of both halves, and the
       table-write-then-arm and arm-then-table-write cases.
   * - counters and a core reset
     - Exact counts, the hold during a core reset, the restart at 0 and the
       wrap at 16 bits.
   * - register reset with a half owned
     - The first access after the reset sees the half owned.
   * - reset at every phase
     - 216 trials for each side, with the reset placed every ``core_clk``
       cycle after an arm, after a delayed take and around a release, each
       followed by an access in the first cycle after the reset ends and by a
       new arm. Every phase of the table above is hit for both sides.

The script then builds five faulty copies of ``cfg_regs`` and requires the
bench to fail on each. In the first a table write ignores ownership, in the
second the port opens two cycles early after a register reset, and in the third
the ownership check uses only the ``own`` mirror. The fourth and fifth
(release 2.1) drop the word select of the ``GROUP`` term and compare only
bits [18:16] of the group field.

.. list-table:: Results, seed 1 unless noted
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - bench on ``cfg_regs``
     - 12 of 12 sections passed, 146,653 checks, no failure (release 2.0:
       11 of 11, 146,417 checks)
   * - bench on ``cfg_regs``, seed 7 (release 2.0)
     - 11 of 11 sections passed
   * - bench in a four-state simulation, seeds 1 and 3 (release 2.0)
     - 11 of 11 sections passed
   * - table write that ignores ownership
     - caught, 4 sections failed (186 failed checks; 182 in release 2.0)
   * - port open two cycles early
     - caught, 4 sections failed (460 failed checks)
   * - ownership from the mirror only
     - caught, 2 sections failed (69 failed checks; 70 in release 2.0)
   * - ``GROUP`` without the word select
     - caught, 2 sections failed (5 failed checks)
   * - ``GROUP`` from bits [18:16] only
     - caught, 1 section failed (8 failed checks)

``grid_buf`` has no unit test in the repository. Scan shift and the timing of
the crossings are not covered by this bench, and the table read port is checked
only for the latency and data given above.
