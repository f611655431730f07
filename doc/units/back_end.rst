Back end
--------

The back end turns the 4-beam vectors of the cyclic-shift transform into
decision words. ``cov_acc`` stores every RB that arrives and builds the
interference covariance from its unused shifts, ``chol`` factors it, and
``whiten`` whitens the vectors of every hypothesis and sums their energy.
``glrt`` picks the strongest hypothesis of each UE, applies the DTX test and
sends the words to the result port. All of the products of covariance,
whitening and energy run on the ``NUM_MULT`` lanes of ``mac_array``.

The back end holds four RBs at once, or eight at more than eight lanes
(``back_end_slots`` in the package, see Latency below). Each RB takes one slot
from its first vector to its last word, and every unit works the slots in
arrival order, so the covariance of one RB, the factorization of the next and
the whitening of the one before overlap. Jobs that end a half (``marker`` or
``missed``), missing jobs and RBs without a valid UE in their first entry also
take a slot, so that their words keep table order, but they skip the
covariance, the factorization and the whitening. An RB without a valid UE
still sends all of its vectors, so ``glrt`` frees its slot only once its last
vector is stored. A slot freed earlier would take the RB's later vectors and
read as stored to the next RB in it.

.. list-table:: Interfaces of the back end
   :header-rows: 1
   :widths: 24 12 64

   * - Signal
     - Bits
     - Meaning
   * - ``job_taken``
     - 1
     - Job handshake at the transform, ``job_valid & job_ready``
   * - ``store_ready``
     - 1
     - A flop. High when a whole RB and its job fit in addition to every
       job already taken
   * - ``vec_valid``, ``vec_first``, ``vec_last``
     - 1 each
     - One vector per beat, no back-pressure. A job without rows gives one
       beat with ``vec_first`` and ``vec_last`` set
   * - ``vec_symbol``, ``vec_shift``, ``vec_data``, ``vec_job``
     - 1, 4, 96, 126
     - Store position ``12 vec_symbol + vec_shift``, beam ``b`` in
       ``vec_data[24b+23:24b]`` with I below Q, and the job, read at
       ``vec_first``
   * - ``cv_*``
     - 20 each, 2 or 3
     - Scaled covariance R' to the factorization, tag = slot (3 bits above
       eight lanes), with ``cv_valid`` and ``cv_ready``
   * - ``ch_*``
     - 20 each, 5, 2 or 3
     - Inverse factor W of the next RB in slot order, with ``wexp`` and tag,
       with ``ch_valid`` and ``ch_ready``
   * - ``rw_valid``, ``rw_data``, ``rw_marker``
     - 1, 64, 1
     - One word per cycle at most, from flops, ``rw_marker`` on end-of-slot
       words
   * - ``rw_credit``
     - 1
     - One pulse for every word that leaves the result FIFO

Vector store and slots
~~~~~~~~~~~~~~~~~~~~~~

The store sits in ``cov_acc``, where the vectors arrive and where the
covariance reads them first. It holds four slots of 24 vectors of 96 bits
(9,216 flops at ``NUM_MULT`` 4), one clock gate per vector, and eight slots
above eight lanes. Symbol 0 fills positions 0 to 11
and symbol 1 positions 12 to 23. The array reads it through one port, one
vector per task, for covariance and whitening alike.

A job counts against the slots from its handshake at the transform until
``glrt`` frees its slot, after its last word or, for an RB without a valid
UE, once its last vector is stored. ``store_ready`` therefore never promises
one slot twice, whatever the transform's latency. Jobs with ``marker``,
``missed`` or ``missing`` have no rows and give a single beat, so their slot
is stored with its first vector. The slot is captured at the job's
first vector, with the job, its used-shift mask and its count ``N_u`` of
unused vectors. Each unit keeps its own slot position counted modulo twice
the number of slots against the count of captured slots, so that a unit that
has gone round the slots waits for the next capture instead of finding an old
one.

Each slot also keeps the RB's sample exponent ``h`` (3 bits) next to ``b``.
``cov_acc`` finds it as the vectors arrive. For every 12-bit sample v of the
RB (every beam, I and Q, every shift and symbol, used or unused) it ORs
v[10:0] ^ {11{v[11]}} into a running 11-bit value, restarted at the RB's
first vector, and h = min(7, leading zeros of that value). ``h`` is written
into the slot with the RB's last vector, so it is in place before ``whiten``
starts the RB. Release 1.1 has no ``h``.

Covariance
~~~~~~~~~~

A shift of a symbol is used when a valid UE of that symbol's entry has a
hypothesis on it. The other shifts are unused, and their vectors from all of
the RB's symbols are accumulated as A = sum y y^H in 16 terms of 32 bits:
term ``i`` (0 to 3) is the diagonal I_i^2 + Q_i^2, term 4 + 2k the real part
I_i I_j + Q_i Q_j of pair k, and term 5 + 2k its imaginary part
Q_i I_j - I_i Q_j. Pair k runs over (1,0), (2,0), (2,1), (3,0), (3,1), (3,2).
Products 2m and 2m + 1 of a vector task feed term m, so each term takes its
inputs from fixed lanes.

Because every hypothesis set is closed under a shift by 6, the number of
unused vectors is always even. When ``N_u`` is below four the covariance is
the noise floor alone and the unused vectors are not multiplied at all.

Once the last products of an RB have been added, the 16 terms move into a
snapshot, and the accumulators are free for the next RB. The snapshot waits
for the converter, and ``cov_acc`` offers the next RB's covariance tasks
only once the snapshot has taken the terms, so a covariance task never waits
in the array for the accumulators. A converter then
produces R' in ten cycles, four values per cycle in the last four.

.. list-table:: Loading and block exponent
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - ``nf``
     - ``job.noise``, with 0 taken as 1
   * - R, ``N_u`` of 4 or more
     - A + ``N_u`` nf I, with ``nvec`` = ``N_u``
   * - R, ``N_u`` below 4
     - nf I, with ``nvec`` = 1
   * - ``b``
     - ``msb(max R_ii) - 18``, plus one if the largest diagonal would round
       to 2^19, so ``b`` lies in -18 to 10
   * - R'
     - R 2^-b, rounded half to even, largest diagonal in [2^18, 2^19).
       Off-diagonal terms stay below the largest diagonal in magnitude and
       need no saturation

Multiplier array
~~~~~~~~~~~~~~~~

Each lane multiplies a 21-bit signed operand by a 16-bit signed one. The
first stage forms the products of the low byte (as unsigned) and the high
byte of the 16-bit operand, the second adds them, and the 32-bit result is
exact for every product that the back end makes. Operand registers load only
when the lane has a product, so an idle lane's multiplier does not toggle.

Work comes as vector tasks of 32 products and as energy quads of four
squares. A task always starts on lane 0 and takes ``C`` = ceil(32 / N)
cycles, product ``p`` on lane ``p mod N`` in cycle ``p div N``, so every
lane multiplexes only ``C`` operand choices. Energy quads go to whole groups
of four lanes that no task uses: all of them in an energy cycle, and the free
groups in a task's last cycle.

The array decides each cycle one cycle ahead, in this order:

#. continue the current task,
#. an energy cycle, if quads fill every lane group,
#. start the prefetched task, once its vector is in the buffer and, for
   whitening, the factor register holds its RB's factor,
#. an energy cycle with the quads there are,
#. nothing.

Quads are taken in order, and one cycle closes at most one hypothesis, which
needs a free record entry in ``whiten``. The next task is prefetched into one
of two vector buffers while the current one runs, covariance tasks before
whitening tasks, so that the factorization gets its input as early as
possible. A whitening task enters the prefetch only once the factor register
holds its RB's factor (its parity equals ``factor_parity_next``). The
covariance task offer drops for one cycle after each take, and a whitening
task taken in that cycle would otherwise hold the prefetch while its factor
still waits for a covariance task of its own RB, which stops the array.

Since release 1.2 the array shifts the samples of whitening tasks at the
store's read port. When it takes a task from the store and captures the
store's read slot, it also captures a 3-bit tag: the slot's ``h`` for a
whitening task and 0 for a covariance task. The vector buffer then loads
the store's read data with each 12-bit sample shifted left by the tag. The tag comes from a flop
and the shifter sits ahead of the buffer, so the multipliers' operand paths
and the task timing are as in release 1.1. Why the shift uses the tag and
not the slot's ``h`` is given in the section Arithmetic.

.. list-table:: Task shape by array size
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - ``NUM_MULT``
     - ``C``
     - Products in last cycle
     - Free lane groups in last cycle
     - Energy quads per energy cycle
   * - 4
     - 8
     - 4
     - 0
     - 1
   * - 8
     - 4
     - 8
     - 0
     - 2
   * - 12
     - 3
     - 8
     - 1
     - 3

Whitening and energy
~~~~~~~~~~~~~~~~~~~~

``whiten`` starts an RB once all of its vectors are stored. It walks the
valid UEs of the first entry in field order, then their hypotheses, then the
RB's symbols, and gives one whitening task for each. Hypothesis ``k`` of a UE
sits on shift ``(s + 3k) mod 12`` for two bits or ``(s + 6k) mod 12`` for one
bit, with ``s`` the base shift of that symbol's entry (a field of 12 to 15
counts as 0 to 3). The UEs of a consistent table are disjoint, so every used
vector is whitened exactly once.

A task computes z = W y with W = W_int 2^-wexp lower triangular: row ``i``
takes ``2i + 1`` products for its real part (the diagonal term, then
Re W_ij I_j and -Im W_ij Q_j for each j below i) and as many for its
imaginary part. The 35-bit sums are rounded half to even by 2^17 and
saturated to +/-32767. With the largest W_int term near 2^19, as the
factorization delivers it, z keeps about 2.5 bits below the sample LSB, which
adds less noise than the 12-bit samples carry. Because the array whitens
y 2^h, which is still a 12-bit sample, z keeps ``h`` more bits of an RB's
level with the same sums and formats.

The four z vectors in flight each hold two quads. The factor register loads
the next RB's factor as soon as the last task of the RB before has issued.
Every whitening task carries a parity bit that toggles with each RB that
``whiten`` walks, and the factor register's parity toggles with each factor
that it loads. RBs without whitening change neither, so the two agree
exactly when the register holds the task's RB. ``factor_parity_next`` is the
register's parity including a load in the current cycle, and the array
takes and issues a whitening task only when the two agree. The energy of each hypothesis, summed over its
quads, goes into a four-entry record queue towards ``glrt``.

Decision
~~~~~~~~

For each valid UE, ``glrt`` keeps the hypothesis with the largest energy E,
the lowest ``k`` on a tie. Its statistic is
T = ``nvec`` 2^-(b + 2h) sum ``|z|^2`` in true scale, which is
sum y^H (R / nvec)^-1 y and does not change when the samples and the noise
floor are scaled together. The metric field is T in unsigned fixed point with
four fraction bits:

  metric = min(2^32 - 1, round(``nvec`` E 2^(38 - 2 wexp - b - 2h)))

with rounding half to even when bits drop. ``glrt`` reads ``h`` of the RB's
slot next to ``b``. The 2h only undoes the shift of the samples, so the
metric keeps its units. Release 1.1 scales by 2^(38 - 2 wexp - b).

The UE is DTX when the metric is below ``threshold`` x 4 x (number of
symbols), so the entry's threshold (four fraction bits) is a whitened energy
per beam and per symbol. A DTX or missing
word has both ACK bits at 0. A missing job gives one word per valid UE of its
first entry with ``missing`` and ``dtx`` set, hypothesis 0 and metric 0. A
job with ``marker`` or ``missed`` gives the end-of-slot word with the count of
decision words since the previous one.

Each word needs one of 16 credits, taken when the word enters the four-stage
word pipeline and given back by ``rw_credit``. Without a credit, ``glrt``
holds its records, the records hold the energy quads and the whitening tasks
wait, so back-pressure at the result pins stops the array without losing
work.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 34 14 52

   * - Quantity
     - Bits
     - Format
   * - Sample I, Q
     - 12
     - signed
   * - Covariance term
     - 32
     - signed, magnitude below 2^28 for 24 vectors
   * - R' diagonal, off-diagonal
     - 20, 20
     - unsigned, signed
   * - ``b``
     - 6
     - signed
   * - ``h``
     - 3
     - unsigned, 0 to 7
   * - Operands
     - 21, 16
     - signed (W_int, sample or z), (sample or z)
   * - Product
     - 32
     - signed
   * - z
     - 16
     - signed
   * - Hypothesis energy E
     - 35
     - unsigned
   * - Metric
     - 32
     - unsigned, four fraction bits, saturating

Throughput
~~~~~~~~~~

A two-symbol RB with ``U`` used vectors takes 24 tasks, ``24 - U`` of them
covariance and ``U`` whitening, and ``2U`` energy quads. At 4 and 8 lanes the
tasks fill every lane, so the worst RB (``U`` = 24, 960 products) takes 960 /
``NUM_MULT`` cycles. At 12 lanes each task leaves one lane group free in its
last cycle, which takes one quad, so the worst RB takes 24 x 3 + 24 / 3 = 80
cycles. At other sizes the energy uses only whole lane groups, which gives
216, 192, 168, 120, 108 and 96 cycles at 5, 6, 7, 9, 10 and 11 lanes.

A one-symbol RB takes 12 tasks whenever ``N_u`` is four or more. With one
one-bit UE (ten covariance tasks, two whitening tasks and four quads) that is
100 cycles at 4 lanes, 50 at 8 and 36 at 12. Such RBs also need a
factorization each, and the factorization takes a new RB every 40 cycles.

.. list-table:: Sustained interval in cycles per RB (unit test, run r21)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``NUM_MULT``
     - Two-symbol, every shift used, array bound
     - Two-symbol, every shift used, measured
     - Target
     - One-symbol, one one-bit UE, measured
   * - 4
     - 240
     - 240
     - 256
     - 99
   * - 8
     - 120
     - 120
     - 128
     - 59
   * - 12
     - 80
     - 85
     - 86
     - 40

The measured interval averages the spacing of the RBs' last words from the
first RB's, whose words wait for its factorization, so it can lie a cycle
below the array time.

Latency
~~~~~~~

An RB holds its slot from the transform's handshake through its arrival, the
rest of its covariance, ten cycles of conversion, the factorization latency
``L``, its whitening and a short tail through the records and the word
pipeline, and the sustained interval cannot fall below that time divided by
the number of slots. With four slots at 12 lanes, one-symbol RBs with one
one-bit UE ran at 48 cycles where their array time is 36, and 85 of them
took 4,150 cycles from the first vector with the unit's own factorization,
above the scaled bound of 4,031 before the front end's share (unit test
with ``--real-chol``, run r21). Their slots were held 171 to 192 cycles from
the handshake to the free. The back end therefore holds eight slots above
eight lanes, and such RBs then run at the factorization's interval of 40
cycles. Up to eight lanes four slots are enough, because the bound per RB is
larger. At 8 lanes the same slot takes 5,091 cycles against 6,000.

The figures below run from the first vector that the back end receives to the
last decision word of the slot, with ``L`` = 90 and a factorization interval
of 40 (the unit test's stand-in, run r21). The slot bound scales with the
target interval (6,000 x 256 / 128, 6,000 and 6,000 x 86 / 128). The time
from the slot's last resource element to the first vector belongs to the
units ahead and is not counted here, so it must stay within the margin
column.

.. list-table:: Slot latency in cycles
   :header-rows: 1
   :widths: 10 10 15 15 15 15 10 10

   * - ``NUM_MULT``
     - First RB
     - 42 two-symbol and 1 one-symbol RB
     - 85 one-symbol RBs, every shift used
     - 85 one-symbol RBs, one one-bit UE
     - 85 one-symbol RBs, one to three UEs
     - Bound
     - Margin
   * - 4
     - 362
     - 10,318
     - 10,318
     - 8,600
     - 9,184
     - 12,000
     - 1,682
   * - 8
     - 238
     - 5,218
     - 5,218
     - 5,091
     - 5,104
     - 6,000
     - 782
   * - 12
     - 206
     - 3,732
     - 3,774
     - 3,525
     - 3,522
     - 4,031
     - 257

These are all of the legal slot shapes that bound the latency. A one-symbol
RB costs at most 12 tasks whatever its UEs, and a two-symbol RB at most 24,
so slots of fewer or mixed RBs finish earlier. The testbench of the whole
block measures from the last resource element, front end included. Its
worst slot is 10,257 cycles at ``NUM_MULT`` 4 (workload run), and with
``NUM_MULT`` set to 8 and to 12 in a copy of the package it is 5,047 and
3,896 cycles (one_symbol run, three slots of 85 one-symbol RBs), against 12,000, 6,000 and 4,031 (run r21). The figures hold only when the
valid UEs of one entry share no hypothesis shift (Interface of pucch_det,
section Allocation table), because every hypothesis of every valid UE is
whitened.

Clock gating
~~~~~~~~~~~~

Each unit has a unit gate whose enable flop loads "a slot is claimed or
reserved in the next cycle", which ``cov_acc`` derives from the job handshake
on the free clock. ``glrt`` also keeps its gate open while its word pipeline
holds words, and its credit count runs on the free clock. Every gate enable
below is a flop loaded one cycle ahead, and the operand selects of the lanes
are flops of the array's decision.

.. list-table:: Fine-grained gates
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Register groups with their own gate
   * - ``cov_acc``
     - each stored vector (96, or 192 above eight lanes), each slot
       descriptor (4 or 8), each covariance
       term (16), the snapshot, the output register to the factorization
   * - ``mac_array``
     - each lane's operands, each lane's two multiplier stages, the two
       vector buffers
   * - ``whiten``
     - the factor register, the cycle sums, each row sum (8), each z entry
       (4), the energy quads
   * - ``glrt``
     - none, the unit is small

The input register of ``cov_acc`` loads every cycle of the unit clock,
because the transform gives no notice ahead of a vector. Data registers have
no reset. Control flops reset synchronously, and the unit gates are open
during reset.

Model and unit test
~~~~~~~~~~~~~~~~~~~

``model/detect.py`` is bit-exact with the RTL. ``detect_rb(job, vecs)``
returns the decision words of one job, ``end_word(half, slot, words,
missed)`` the end-of-slot word, and ``reference_statistics(job, vecs)`` the
statistic of every hypothesis in floating point. It calls ``factor()`` of
``model/chol.py`` for W. ``sample_exponent(job, vecs)`` returns ``h``,
and ``detect_rb`` whitens y 2^h.

``python3 tests/unit/back_end/run.py`` generates the cases from the model,
builds the testbench at every size from 4 to 12 lanes and runs them. The testbench wires
the four units as the top does, with a stand-in for ``chol`` that checks
every R' against the model and returns the model's W after ``L`` cycles
(``+chol_latency``, ``+chol_interval``), or with ``rtl/chol.sv`` under
``--real-chol``. ``--factor FILE`` takes ``factor()`` from another file.
``make unit-back-end`` runs it with its build in ``build/back_end``.

.. list-table:: Unit test checks
   :header-rows: 1
   :widths: 30 70

   * - Case set
     - Content
   * - ``mix``
     - 300 jobs: one and two symbols, hopping maps, every shift used, two
       unused vectors, missing jobs, RBs without UEs, ends of halves with and
       without ``missed``. Run with and without random vector gaps and result
       back-pressure
   * - ``sustained``, ``one_symbol``, ``slot``
     - 42 two-symbol RBs, 85 one-symbol RBs and the 42 + 1 slot, every shift
       used, for the figures above
   * - ``scale``, ``scaled``
     - 80 RBs, then the same RBs with samples x2 and noise floor x4. Every
       decision field must match and the metrics agree within 2%
   * - ``alternate``
     - Back-to-back RBs alternating h = 7 and h = 0 under sustained load,
       without vector gaps and with the result side always ready, at 4, 8
       and 12 lanes. The last tasks of each RB must be shifted by their own
       RB's ``h`` (Design review of pucch_det, R15)
   * - ``quiet``
     - RBs at h = 7: all zero, noise floor only, and one symbol, with and
       without vector gaps
   * - ``rounding``
     - 48 one-symbol RBs at h = 0 whose whitening sums each sit just above
       a rounding point of z, one output at a time, so that a wrong low bit
       of a sum changes the word
   * - ``sparse``, ``sparse_mixed``
     - 85 one-symbol RBs with unused shifts, one one-bit UE each, then one
       to three UEs on distinct shifts, for the figures above
   * - ``empty_rows``
     - RBs with rows and no valid UE, one and two symbols, between decided
       RBs and ends of halves. Run without gaps, with 30% gaps and 40% ready,
       and with 50% and 80% gaps at fixed seeds, where a slot freed before
       its last vector is reused while that RB's vectors still arrive
   * - ``four_unused``
     - One- and two-symbol RBs with four unused vectors in a symbol, the
       shortest covariance, with and without gaps
   * - ``late_unused``
     - One-symbol RBs alone in their slot with shift 11 among the four
       unused ones, with 0% to 90% gaps. At 80% and 90% (fixed seeds) the
       first whitening task is offered in the cycle after a covariance take,
       before the RB's last covariance task
   * - bad expectation
     - One metric bit of the ``mix`` expectation flipped, which must fail
   * - float statistic
     - The metric against ``reference_statistics``: median error below
       0.5% and 99% of the words within 5%

Every word is compared bit for bit, and the result side fails on a word
pushed without a credit. With ``factor()`` of ``model/chol.py``, the two model
checks of ``run.py`` give these results. In release 1.1 the scale check was
a listed miss, which the next section explains.

.. list-table:: Model checks of the unit test
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Release 1.1
     - Since release 1.2
   * - Scale, 266 decision words
     - 1 word differs, metrics up to 4.89% apart, fails
     - no word differs, metrics within 0.00%, passes
   * - Float statistic, 1,268 words
     - median 0.030%, 99th percentile 3.41%, largest 9.2%, passes
     - median 0.015%, 99th percentile 1.14%, largest 9.2%, passes

Every run passes at every size from 4 to 12 lanes, and with ``--real-chol``
at 4, 8 and 12 lanes (run r21). The unit test has not been run in four-state
simulation or on a netlist.

Scale check
~~~~~~~~~~~

The statistic does not change when the samples and the noise floor are
scaled together, and most of the back end follows that exactly. With the
samples doubled and the noise floor multiplied by 4, the covariance terms and
the loading grow by exactly 4 and ``b`` rises by exactly 2, so R', W and
``wexp`` are the same in both runs. In release 1.1 the whitening sums W_int y
are exactly doubled, and only the rounding of z parts the two runs, because
the LSB of z is tied to the sample LSB and not to the level of the RB. The
doubled run keeps one more bit of z.

One z LSB is 2^(17 - ``wexp`` - b/2 - h) sqrt(``nvec``) whitened units, so
without ``h`` z is coarse when the samples are small or R is badly
conditioned. The rounding moves a hypothesis energy of E z LSB^2 by about
0.58 / sqrt(E) of its value (one sigma), and the difference between the two
runs by about 0.65 / sqrt(E).
For E near 1,000 that is 2%, the size of the check's bar, so a UE whose
statistic lies within a few percent of its DTX limit can change its decision.

``python3 tests/unit/back_end/compare_scaled.py`` traces both cases of the
check stage by stage without the sample exponent. It finds every one of the
80 RBs equal up to the whitening sums, 77 of them parting at the rounding of
z, and 3 equal throughout. It takes the decision words from the model, so
on the mainline it reports no differing word. Run at release 1.1's commit,
it finds the differing word and the largest metric difference both in
RB 61. Its covariance is the noise floor alone (``nvec`` = 1, condition
number 1.0), its largest sample is 11, and one z LSB is 1/8 of a whitened
unit.

.. list-table:: RB 61 in the scale check of release 1.1, ``compare_scaled.py``
   :header-rows: 1
   :widths: 10 18 18 18 12 12 12

   * - UE
     - Metric, samples x1
     - Metric, samples x2
     - Metric, z unrounded
     - Float
     - DTX limit
     - E (z LSB^2)
   * - 0
     - 550
     - 548
     - 544
     - 544
     - 260
     - 2,201
   * - 1
     - 181
     - 175
     - 173
     - 173
     - 260
     - 725
   * - 2
     - 266 (ACK)
     - 253 (DTX)
     - 253
     - 253
     - 260
     - 1,065

The unrounded metric of UE 2 is 253 in both runs and equals the float
statistic, so the doubled run gives the right decision and the rounding of
the plain run lifts the metric above the limit. The difference of 4.89% is
about 2.5 times the rounding spread of 1.98% for this energy. The
factorization plays no part here. Over the set the condition number of R has
a median of 1.0 and a largest value of 4,236 (RB 6, whose metrics differ by
2.8% and 1.1%, both on UEs far from their limits).

Release 1.2 removes the miss with the sample exponent. RB 61 has h = 7 in the
plain run and h = 6 in the doubled one, so both runs whiten the same y 2^h
and stay equal through z. That holds for every RB of the check unless all of
its samples lie in -8 to 7, where ``h`` is capped at 7 in both runs and they
part as in release 1.1. ``compare_scaled.py --sample-exponent 7`` adds the
check with ``h`` to its output. All 266 words are then equal bit for bit, as
the unit test expects.

Note that without ``h`` the check passes or fails with its draw. With
``--seed 3``, ``5`` and ``7`` and ``--count 200``, 0, 1 and 3 decision words
differ in release 1.1, and the metrics are up to 6.0%, 6.6% and 4.9% apart.
With the sample exponent no decision differs in any of them, and the metrics
agree within 0.39%, 0.00% and 0.00%. The 0.39% is one word of RB 118 of seed
3, whose samples all lie in -8 to 7.
