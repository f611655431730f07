Grid writer, RB sequencer and result port
-----------------------------------------

These three units sit around the grid buffer and the allocation tables, all on
``core_clk``. The grid writer (``grid_wr``) owns the core side of arming,
writes each kept RB-symbol into 12 rows of its half and records the tag in the
half's directory. When a half closes, the RB sequencer (``rb_seq``) walks the
half's table in entry order, finds the rows of every RB by a tag match in the
directory and hands one job per RB to the cyclic-shift transform, followed by
the rows. The result port (``res_port``) buffers the decision words and drives
the result pins. Taking a half's end-of-slot word at the pins releases the
half, which closes the loop back to the grid writer. The timing below is what
you can rely on when you connect a neighbouring unit or write a test.

Grid writer
~~~~~~~~~~~

State of a half
^^^^^^^^^^^^^^^

Each half is in one of four states. ``own[h]`` is high in every state except
free.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or release with ``arm_req[h]`` low
     - ``arm_req[h]`` is seen high
   * - armed
     - the half is taken and its fields are captured
     - a kept RB-symbol of its slot starts (to filling), or it is missed (to
       closed)
   * - filling
     - its first RB-symbol starts
     - one of the closing rules below applies
   * - closed
     - any close, including a missed half
     - ``release_half[h]`` has pulsed and ``arm_req[h]`` is low

``half_armed[h]`` is high only in the armed state and ``half_filling[h]`` only
in the filling state. ``half_slot``, ``half_beams``, ``half_noise`` and
``half_count`` are the captured fields and are valid while ``own[h]`` is high.
``dir_tag[h][i]`` holds the tag ``{symbol, rb}`` of the RB-symbol in rows
``12i`` to ``12i + 11`` for ``i`` below ``dir_fill[h]``. Entries at or above
``dir_fill[h]`` are undefined. The directory, the fill count and the fields of
a closed half do not change until the half has been released and armed again,
so you can read them from the sequencer without any handshake.

Arming and release
^^^^^^^^^^^^^^^^^^

The synchronized ``arm_req[h]`` is sampled on the free clock. If it is high in
cycle C while ``own[h]`` is low, the half is taken in cycle C+1. At the end of
that cycle ``arm_fields[h]`` is captured and ``own[h]`` and ``half_armed[h]``
rise. The register side holds the fields stable while its request is high, so
capturing them one cycle after the request is seen is the whole crossing.

``release_half[h]`` is a one-cycle pulse from the result port. It is captured
on the free clock and acted on in the next cycle, so ``own[h]`` falls two
cycles after the pulse. If ``arm_req[h]`` is still high at that point, the
release is kept pending and ``own[h]`` falls only once the request is low.
Without this, a request that the register side has not yet lowered would take
the half a second time.

Rules at the start of an RB-symbol
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every word from the beam selector carries its sideband (``re_side_t``). When a
word with index 0 arrives, the grid writer applies these rules with slot
``s`` of the word:

#. A filling half whose slot is not ``s`` is closed, and ``ev_no_last`` pulses.
#. An armed half is closed as missed when ``s`` is one or two slots ahead of
   the half's slot (``s`` minus the half's slot is 1 or 2, modulo 4), and
   ``ev_missed`` pulses once for the word.
#. If ``keep`` is set and half ``half`` of the sideband is filling with slot
   ``s``, the word is checked against its directory. A tag already in the
   directory closes the half with ``ev_repeat``. A half that already holds 85
   RB-symbols is closed with ``ev_overflow``. Otherwise the RB-symbol is
   written.
#. If ``keep`` is set and half ``half`` is armed with slot ``s``, it starts
   filling and the RB-symbol is written.
#. Any other RB-symbol is not written.

Note that the writer does not route on its own. It only honours the half that
the sample port chose, because the beams were selected for that half. If that
half has closed in the meantime, the RB-symbol is not written. An RB-symbol
that closes a half by repeat or overflow is not written either.

Writing rows and committing tags
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Word ``i`` of a written RB-symbol goes to row ``12f + i`` of its half, where
``f`` is ``dir_fill`` of the half. The word with index 11 commits the tag to
directory entry ``f`` and increments ``dir_fill``. If that word carries the
last flag, the half closes after it. A partial RB-symbol never reaches index
11, so it is never committed, and the next RB-symbol overwrites its rows. An
RB-symbol that reaches index 11 without being written is counted once in the
drop counter (``drop_gray``, Gray code) and pulses ``ev_drop``.

.. list-table:: Timing of a word that arrives in cycle T
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What happens
   * - T
     - ``in_valid`` is high. The word, its sideband and the result of the
       repeat check against both directories are registered.
   * - T+1
     - The rules are applied. At the end of the cycle the directory entry
       and ``dir_fill`` are updated for index 11.
   * - T+2
     - ``gw_en``, ``gw_half``, ``gw_row`` and ``gw_data`` are valid. Close
       pulses and events are high.

Words must arrive at least two cycles apart. The writer relies on it twice:
``gw_data`` is the input register itself, which still holds the word in cycle
T+2, and a tag committed in cycle T+1 is visible to the repeat check of the
next word.

Closes
^^^^^^

``close_valid``, ``close_half`` and ``close_missed`` form a one-cycle pulse
per closed half. One word can close two halves (a filling half by rule 1 or 3
and an armed half by rule 2, or two armed halves by rule 2). The two pulses
are then sent in consecutive cycles, the filling half first, and two missed
halves in half order. Halves are processed in this order.

RB sequencer
~~~~~~~~~~~~

Walking a half
^^^^^^^^^^^^^^

Closed halves wait in a two-entry queue. For the half at its head the
sequencer captures the entry count, noise floor and slot, then walks entries
0 to ``count`` minus 1.

* An entry with ``join`` set is read together with the next entry as one
  two-symbol RB. A join on the last entry (``count`` minus 1) is ignored, and
  that RB has one symbol.
* Each entry's tag is matched against the half's directory. If every symbol
  of the RB is found, the job is followed by its rows. If any symbol is
  missing, the job has ``missing`` set, no rows are read, and ``ev_missing``
  pulses once for the RB.
* After the last entry a marker job closes the half, also when ``count`` is 0.
  A missed half gives only a marker job, with ``missed`` set.

The marker is offered only after the rows of the RB before it have been
delivered, so you always get every row of a job before the next job is
offered.

.. list-table:: Job fields (``job_t``)
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - ``marker``, ``missed``
     - Marker job, and marker of a missed half
   * - ``half``, ``slot``, ``noise``
     - The half in process and its captured fields, in every job
   * - ``missing``
     - A symbol of the RB was not found
   * - ``two_symbols``
     - The RB has two symbols
   * - ``rb``, ``symbol``, ``threshold``
     - From the first entry
   * - ``group[k]``, ``ue_valid[k]``, ``ue_two_bit[k]``, ``ue_shift[k]``
     - From the entry of symbol ``k``

In a marker job only ``marker``, ``missed``, ``half``, ``slot`` and ``noise``
are defined. When ``two_symbols`` is 0, the fields of symbol 1 keep old values,
and you must ignore them.

Lookup and read timing
^^^^^^^^^^^^^^^^^^^^^^

The table read and the tag match form a fixed pipeline. The directory of the
half is compared with the key by 85 comparators, and entries at or above
``dir_fill`` never match. A hit flag travels with the row number, so a miss
can never be read as row 0.

.. list-table:: Lookup of one entry issued in cycle C
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - What happens
   * - C+1
     - ``tr_en``, ``tr_half`` and ``tr_addr`` are high for one cycle.
   * - C+3
     - ``tr_data`` is valid. The entry and the lookup key are registered.
   * - C+4
     - The 85 comparators load the match vector.
   * - C+5
     - The match vector is encoded into the first row of the RB-symbol and a
       hit flag.
   * - C+6
     - The sequencer reads the second entry of a joined RB, or offers the job
       in the next cycle.

When a job is accepted in cycle A (``job_valid`` and ``job_ready`` high), the
grid reads follow back to back. ``gr_en`` is high from cycle A+2 for 12 or 24
cycles, and ``row_valid`` with ``row_index`` 0 to 23 is high from cycle A+4,
aligned with ``gr_data``, which arrives two cycles after ``gr_en``. Rows 0 to
11 are symbol 0 and rows 12 to 23 are symbol 1. The table and grid enables
are low in every other cycle.

With ``job_ready`` high, a one-symbol RB takes 20 cycles from one entry to the
next and a two-symbol RB takes 38, against the budget of 128 cycles per
two-symbol RB. A missing RB takes 8 cycles and a marker 2. The first entry of
a half is read five cycles after its close pulse.

Result port
~~~~~~~~~~~

Decision words enter a 16-word FIFO together with their marker bit. Behind it
are a stage register and the output register, which drives ``res_valid`` and
``res_data`` directly. Each cycle the next values of the stage, the output
register, the read pointer and the credit are prepared for both levels of
``res_ready``, and ``res_ready`` picks one of them with a 2:1 select. A word
is therefore moved exactly when it is taken, whatever the pattern of
``res_ready``, and a held word stays on ``res_data`` until it is taken.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Rule
   * - ``rw_valid``, ``rw_data``, ``rw_marker``
     - One word per cycle at most. The back end starts with 16 credits and
       pushes only while it holds one.
   * - ``rw_credit``
     - One-cycle pulse for every word that leaves the FIFO for the stage
       register. Up to 18 words can be held in the port.
   * - ``res_valid``, ``res_data``
     - Straight from the output register. ``res_valid`` is low in reset.
   * - ``release_half[h]``
     - One-cycle pulse in the cycle after a word with ``rw_marker`` set and
       ``half`` (bit 18) equal to ``h`` is taken at the pins.
   * - ``slot_gray``
     - Count of those words in Gray code, one cycle behind the pulse.

A word pushed in cycle P can be on ``res_data`` in cycle P+3 at the earliest.
With ``res_ready`` held high the port passes one word per cycle.

Clock gating
~~~~~~~~~~~~

Each unit has a unit gate whose enable is registered on the free clock from
what the unit has in flight or will see in the next cycle. Wide register
groups with a common load enable sit behind fine gates below it: the armed
fields of each half, every directory entry (13 bits), the table entries and
the match vector in the sequencer, and the stage and output words in the
result port. Their enables come from registers of the same unit.

Two groups take their enable within its own cycle, because the unit before
them gives no earlier notice. The grid writer's input register is gated by
``in_valid``, and the result FIFO's write pointer and entries by ``rw_valid``.
Both enables come from a register of the neighbouring unit in the south band,
so the path stays short. Words that are captured there on the free clock are
picked up by the gated logic one cycle later.

The unit gates are held open during a core reset, so the gated registers see
the synchronous reset from its second cycle on. A core reset must therefore
last at least two ``core_clk`` cycles, which the 20 ns minimum of the core
reset covers.

Unit test
~~~~~~~~~

``tests/unit/grid_seq`` runs the three units together with stand-ins for the
grid buffer and the tables, which have the read latency of two cycles given
above. The testbench plays the register side, the sample port's routing, the
cyclic-shift transform and the decision. A reference model of the halves
predicts every close with its directory, every job with its rows, every event
count, the drop counter and the slot counter. Words are sent with random gaps
of one to four cycles and the inputs are scrambled between words. You run it
with:

.. code-block:: sh

   make -C tests/unit/grid_seq
   make -C tests/unit/grid_seq bad

The second target pushes one result word without a credit, and passes only
when the testbench reports the lost word.

.. list-table:: Scenarios
   :header-rows: 1
   :widths: 32 68

   * - Scenario
     - What it covers
   * - slot with last flag
     - One- and two-symbol RBs with different maps per symbol, tags sent out
       of table order, a join on the last entry
   * - slot change without last
     - ``NO_LAST`` close when the next slot starts
   * - missed halves
     - A half armed one slot ahead waits, a half one slot behind is missed,
       two closes from one word in both orders, two missed halves at once
   * - repeated tag
     - A repeated tag later in the slot and the same tag straight after itself
   * - partial RB-symbol
     - Partial RB-symbols overwritten and never committed or counted
   * - missing symbols, empty table
     - Missing first or second symbol, a kept RB-symbol for a closed half, a
       half with no entries
   * - overflow at 86
     - 86th RB-symbol, a table of 90 entries with joins across the end of
       the grid
   * - release with request high
     - Pending release until the request falls, no second take
   * - result back-pressure
     - Stalls of up to 200 cycles, so that the credits run out
   * - core reset in traffic
     - Reset during an RB-symbol, a pending arm taken again, a word and a
       result push in the first cycle after the reset
   * - random slots
     - 24 random slots over both halves with three patterns of job and
       result back-pressure

Results
^^^^^^^

The unit test passes all 13 scenarios with Verilator at seeds 1 to 9, and at
seed 1 in a four-state simulation of the same testbench, in which no control
output of the three units is unknown after reset. The run with a push without
a credit fails as intended, on the first lost word. Eight faults were put into
copies of the RTL one at a time, and each made the test fail.

.. list-table:: Faults that the unit test catches
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Scenarios that fail
   * - ``res_ready`` used one cycle late
     - 13 of 13
   * - Missed window of one slot instead of two
     - 8 of 13
   * - A miss read as a hit on row 0
     - 9 of 13
   * - Release while the request is high
     - 3 of 13
   * - Two closes always in half order
     - 6 of 13
   * - Join on the last entry followed
     - 12 of 13
   * - Overflow at the 85th RB-symbol
     - 4 of 13
   * - Marker offered before the rows are delivered
     - 7 of 13

The test does not cover the real grid buffer, tables, sample port or
transform, scan shift, the netlist, or the stale routing of an RB-symbol that
the sample port routes to a half whose last RB-symbol is still in the front
end. These are left to the top-level testbench.
