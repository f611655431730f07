Front end
---------

The front end turns the sample stream into grid words. ``smp_port`` registers
each beat at the south edge, pairs the two beats of a resource element and
decides at the start of every RB-symbol which half, if any, takes it.
``sdft`` forms the 16 spatial beams of the resource element over two cycles,
and ``beam_sel`` keeps the four beams that the half's ``BEAMS`` register names
and packs them into one 128-bit word for the grid writer. A resource element
can leave the front end every two cycles, which matches one beat per cycle,
so the front end never stalls and has no back-pressure.

.. list-table:: Signals between the front-end units
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Bits
     - Meaning
   * - ``re_valid``
     - 1
     - One cycle per resource element, never in two cycles running
   * - ``re_beat0``, ``re_beat1``
     - 256 each
     - Ports 0 to 7 and 8 to 15 in the lane format of ``smp_data``, valid in
       the cycle of ``re_valid``
   * - ``re_side``
     - 22
     - ``re_side_t``: resource element index 0 to 11, RB, symbol, last flag
       and slot of the tag, and the half and ``keep`` bit chosen at beat 0
   * - ``beam_valid``, ``beam_phase``
     - 1, 1
     - Two cycles per resource element, phase 0 with the even beams first
   * - ``beam_data``
     - 256
     - Lane ``j`` holds beam ``2j + beam_phase``, I in the low 16 bits
   * - ``beam_side``
     - 22
     - Sideband of the resource element, held for both phases
   * - ``bs_valid``, ``bs_data``, ``bs_side``
     - 1, 128, 22
     - One grid word per resource element and its sideband

Sample port
~~~~~~~~~~~

``smp_data`` and ``smp_tag`` go straight into edge registers behind a clock
gate whose enable is ``smp_valid`` itself. It is the only gate in the block
that a pin enables within its own cycle, because a gate opened a cycle early
would miss the first beat after a gap. ``smp_valid`` also goes into a plain
flop on the free clock, so each south input has at most a buffer ahead of its
flop. ``smp_ready`` is a flop that loads the synchronized core reset, so it is
low in every cycle after a clock edge at which that reset was low, and high
otherwise.

In the cycle after a beat is accepted, the framing logic compares its tag
with the tag of the open RB-symbol and applies the framing rules of the
interface description. Every accepted beat shifts through ``re_beat1`` into
``re_beat0``. Beat 1 of a resource element always directly follows its beat 0,
so on beat 1 the two registers hold the pair, and ``re_valid`` rises for one
cycle with the sideband. The 512 beat flops therefore need no load enable.

``ev_partial`` is a one-cycle pulse for every partial RB-symbol that a new tag
cuts off. The resource elements of that RB-symbol have already left, and the
grid writer drops them because the RB-symbol never reaches index 11.

The routing choice is made at beat 0 of every RB-symbol from the grid
writer's ``half_armed``, ``half_filling`` and ``half_slot`` and the tag's
slot number. The first matching rule wins:

#. half 0 is filling with this slot number,
#. half 1 is filling with this slot number,
#. half 0 is armed with this slot number,
#. half 1 is armed with this slot number.

If none matches, ``keep`` is 0 and the grid writer counts the RB-symbol as
dropped. The choice is held in ``re_side`` for the whole RB-symbol.

A core reset clears the open RB-symbol and the pending pulses, and the first
beat accepted after it is beat 0. Note that ``smp_ready`` is still high in
the cycle in which the synchronized reset first goes low, because it is
registered. A beat accepted at the edge that ends that cycle is discarded,
since the same edge clears the framing state.

Spatial DFT
~~~~~~~~~~~

The DFT follows "A Mixed-Decimation MDF Architecture for Radix-2^k Parallel
FFT", Section II, equation (6), with P = 8 lanes and S = 2 beats. Port
``p = m + 8n`` sits in lane ``m`` of beat ``n``, and beam ``k = 2k1 + k2``
is

.. math::

   y_k = \frac{1}{4} \sum_{m=0}^{7} W_8^{m k_1} \, W_{16}^{m k_2}
         \left( x_m + (-1)^{k_2} x_{m+8} \right),
   \qquad W_N = e^{-j 2 \pi / N}.

Stage 1 is a 2-point butterfly across the two beats of each lane and gives a
sum vector (``k2 = 0``, even beams) and a difference vector (``k2 = 1``, odd
beams) in one cycle. Lane ``m`` of the difference vector is then multiplied
by the constant W16^m, and the sum vector bypasses that rotator. Stages 2 to 4
are an 8-point radix-2^2 DFT across lanes 4, 2 and 1 apart, which the sum
vector uses in the first cycle and the difference vector in the second.

.. list-table:: Twiddles of the 8-point DFT
   :header-rows: 1
   :widths: 30 30 40

   * - After
     - Lanes
     - Factor
   * - Stage 2
     - 6 and 7
     - -j, taken by stage 3 as swapped and negated operands
   * - Stage 3
     - 5 and 7
     - W8^1 and W8^3, in the W8 rotator stage
   * - Stage 3
     - 3
     - -j, taken by stage 4 as swapped and negated operands

Stage 4 leaves the beams in bit-reversed lane order, and the output register
stores them in natural order. In phase 0 lane ``j`` of ``beam_data`` holds
beam ``2j``, and in phase 1 it holds beam ``2j + 1``.

Each butterfly stage and each rotator is one register stage. The fold, for
vector ``n`` with ``in_valid`` in cycle 0 and vector ``n + 1`` at the full
rate in cycle 2, is shown below. ``S`` and ``D`` are the sum and difference
vectors, and ``D'`` is the difference vector after the W16 rotator.

.. list-table:: Register contents per cycle
   :header-rows: 1
   :widths: 8 16 15 15 15 15 16

   * - Cycle
     - Stage 1
     - W16 rotator
     - Stage 2
     - Stage 3
     - W8 rotator
     - Stage 4
   * - 1
     - S, D of n
     -
     -
     -
     -
     -
   * - 2
     - S, D of n
     - S of n
     -
     -
     -
     -
   * - 3
     - S, D of n+1
     - D' of n
     - S of n
     -
     -
     -
   * - 4
     - S, D of n+1
     - S of n+1
     - D' of n
     - S of n
     -
     -
   * - 5
     -
     - D' of n+1
     - S of n+1
     - D' of n
     - S of n
     -
   * - 6
     -
     -
     - D' of n+1
     - S of n+1
     - D' of n
     - even beams of n
   * - 7
     -
     -
     -
     - D' of n+1
     - S of n+1
     - odd beams of n
   * - 8
     -
     -
     -
     -
     - D' of n+1
     - even beams of n+1

``in_valid`` must not be high in two cycles running, which beat pairing
ensures, so stage 1 always holds its vector for the two cycles in which the
rotator reads it.

Widths and rounding
~~~~~~~~~~~~~~~~~~~

Every rounding point rounds to nearest with ties to even. A rotator multiplies
by (C - jS) / 2^14 with the integer constants below, forms each output part
as ``x_re C + x_im S`` or ``x_im C - x_re S`` exactly, and then rounds away
the 14 fraction bits. The halving after stages 2 and 4 rounds one bit.
Saturation to 16 bits happens only at the output.

.. list-table:: Rotator constants, C - jS = 2^14 W16^m rounded to nearest
   :header-rows: 1
   :widths: 20 20 20 40

   * - m
     - C
     - S
     - Use
   * - 0
     - 16384
     - 0
     - passes without a multiplier
   * - 1
     - 15137
     - 6270
     - W16 rotator
   * - 2
     - 11585
     - 11585
     - W16 rotator, and W8^1 on lane 5 of the W8 rotator
   * - 3
     - 6270
     - 15137
     - W16 rotator
   * - 4
     - 0
     - 16384
     - -j, swap and negate
   * - 5
     - -6270
     - 15137
     - W16 rotator
   * - 6
     - -11585
     - 11585
     - W16 rotator, and W8^3 on lane 7 of the W8 rotator
   * - 7
     - -15137
     - 6270
     - W16 rotator

.. list-table:: Widths of I and Q at each register stage
   :header-rows: 1
   :widths: 22 10 68

   * - Stage
     - Bits
     - Operation
   * - Input port
     - 16
     -
   * - Stage 1
     - 17
     - Sum and difference across beats, exact
   * - W16 rotator
     - 18
     - W16^m on the difference vector, rounded at 2^-14
   * - Stage 2
     - 18
     - Lanes 4 apart, halved and rounded
   * - Stage 3
     - 19
     - Lanes 2 apart, exact
   * - W8 rotator
     - 19
     - Lanes 5 and 7 rotated and rounded at 2^-14, other lanes pass
   * - Stage 4
     - 16
     - Lanes 1 apart, halved, rounded and saturated

The widths hold every value without wrapping. An input port has a magnitude
of at most 32768 times the square root of 2, which is 46,341, so stage 1
reaches 92,682. The rotator constants exceed unit magnitude by less than
2^-16, so with rounding the W16 rotator and stage 2 stay below 92,690 and
fit 18 bits. Stage 3 and the W8 rotator stay below 185,380 and fit 19 bits.
Stage 4 can reach 185,380, which saturation clips to 16 bits. Each part is
bounded by the magnitude, so the same limits hold for I and Q. The sums of
products before rounding take 32 bits in the W16 rotator and 33 bits in the
W8 rotator.

``model/sdft.py`` computes in the same order with the same constants and
widths, and raises an error if a stage would leave its width. As an example,
an impulse of 1003 on port 2 gives beam 1 as 177 - 177j.

Beam selection
~~~~~~~~~~~~~~

Kept beam ``k`` (k = 0 to 3) is beam ``b = BEAMS[h][4k+3:4k]`` of the half
``h`` in the sideband. Beam ``b`` arrives in lane ``b[3:1]`` of the phase
``b[0]``, so each 32-bit slot of the word loads in the phase that carries its
beam and holds in the other. The word and its sideband leave one cycle after
phase 1. A beam may be kept more than once.

.. list-table:: Grid word
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - [32k+15:32k]
     - I of kept beam ``k``
   * - [32k+31:32k+16]
     - Q of kept beam ``k``

Latency
~~~~~~~

If beat 1 of a resource element is accepted at the edge that ends cycle
``t``, its grid word is valid on ``bs_valid`` in cycle ``t + 10``.

.. list-table:: Latency in cycles after the cycle that accepts beat 1
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Beat 1 in the edge register
     - t + 1
   * - ``re_valid``
     - t + 2
   * - Even beams on ``beam_data``
     - t + 8
   * - Odd beams on ``beam_data``
     - t + 9
   * - Grid word on ``bs_data``
     - t + 10

Clock gating
~~~~~~~~~~~~

Each register group of the front end has its own gate, and the flops that
carry a reset (valid bits, phase bits, the open RB-symbol and the gate
enables) stay on the free clock so that a one-cycle reset always reaches them.
The data registers need no reset, because a valid bit always travels with
them.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 34 22 44

   * - Registers
     - Gate on
     - Enable
   * - Sample edge registers
     - free clock
     - ``smp_valid`` pin
   * - Beat pair and RB-symbol state
     - free clock
     - Registered ``smp_valid``
   * - DFT stage 1 and its sideband
     - free clock
     - ``re_valid``
   * - DFT unit gate
     - free clock
     - Registered when a vector arrives or is in flight
   * - DFT W16 rotator, stages 2 to 4, W8 rotator
     - DFT unit gate
     - Valid bit of the stage before
   * - DFT sideband copies
     - DFT unit gate
     - Phase 0 of the stage before
   * - Grid word and its sideband
     - free clock
     - ``beam_valid``

The gates of DFT stage 1 and of the grid word take the valid flop of the unit
before as their enable in its own cycle, since no earlier signal reaches these
units. Both flops must be placed next to the gates that they drive. When the front end
is idle, the clock runs only in the handshake flops and the few control
flops.

The operands of the rotators are held by the gated stage registers when no
vector is in flight, and the W16 rotator reads the difference vector from
stage 1 directly, so its inputs change once per resource element.

Verification
~~~~~~~~~~~~

The unit tests are in ``tests/unit/sdft``. You run them with
``python3 tests/unit/sdft/run.py``, which uses Verilator and takes
``--simulator icarus`` to add Icarus. It checks first that the committed
cases match what ``gen_cases.py`` writes from the model, then runs each
bench and finally runs each bench once more with one wrong expected value,
which must fail.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 20 50 30

   * - Bench
     - Cases
     - Checks
   * - ``tb_sdft``
     - Impulses of eight values on every port (1003 on port 2 among them),
       saturating inputs, full-scale tones on every beam, 360 random vectors,
       random gaps between vectors, random beam choices and sideband
     - All 16 beams and the grid word bit for bit against the model, the
       sideband, and the cycle of each output
   * - ``tb_front_end``
     - A cycle-by-cycle stream with gaps, partial RB-symbols of odd and even
       length, a 25th beat, every routing case, beam changes, and core resets
       in mid RB-symbol and with words in flight
     - Every grid word, its sideband and cycle, every ``ev_partial`` pulse
       and its cycle, ``smp_ready``, and no unknown control output after
       reset

Both benches pass in Verilator and Icarus. Scan shift, the netlist and the
clock-gating power were not simulated at unit level.

Synthesis of each unit alone at the slow corner, with the block's cell
choice and an estimate of wires and clock tree, gave the figures below. They
are estimates, not placed results. The DFT also closed at a 720 ps clock with
8% more area, so its stages fit the 700 ps budgeted for logic between flops.

.. list-table:: Unit synthesis at 889 ps, slow corner
   :header-rows: 1
   :widths: 25 25 25 25

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``smp_port``
     - 1,697
     - 813
     - 281
   * - ``sdft``
     - 12,423
     - 2,088
     - 1,757
   * - ``beam_sel``
     - 949
     - 151
     - 139
