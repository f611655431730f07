Cyclic-shift transform
----------------------

The cyclic-shift transform (``cs_xform``) turns the grid rows of one RB into
one vector per cyclic shift. For every symbol of the RB and every kept beam
``b`` it removes the base sequence of the symbol's sequence group ``u`` and
takes a 12-point DFT across the subcarriers, so that a UE on cyclic shift
``m`` lands in bin ``m``:

.. math::

   Y_b[m] = \sum_{n=0}^{11} x_b(n)\,\overline{r_u(n)}\,e^{-j 2\pi n m / 12},
   \qquad r_u(n) = e^{j \varphi_u(n) \pi / 4}

The phases come from 3GPP TS 38.211 (NR, Physical channels and modulation),
Section 5.2.2.2, the table for sequence length 12, with ``v = 0``. The same
30 x 12 table is typed in ``rtl/cs_xform.sv`` and ``model/cs_xform.py``.

Each output is ``Y / 256``, rounded half to even and saturated to 12-bit I and
Q. A full-scale tone (amplitude 32767) on one shift gives 1536 in its own bin
and 0 in the others, which leaves 2.5 dB of headroom. Anything that is bit
exact is defined by ``model/cs_xform.py``.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - Job handshake with the RB sequencer
   * - ``job``
     - in
     - ``job_t``
     - One RB, with ``group[s]`` for symbol ``s`` and ``two_symbols``
   * - ``row_valid``
     - in
     - 1
     - One grid row, no back-pressure
   * - ``row_index``
     - in
     - 5
     - Row 0 to 23, symbol ``index / 12``, subcarrier ``index % 12``
   * - ``row_data``
     - in
     - 128
     - Kept beam ``k`` with I at ``[32k+15:32k]`` and Q at ``[32k+31:32k+16]``
   * - ``store_ready``
     - in
     - 1
     - The vector store has room for a whole RB
   * - ``vec_valid``
     - out
     - 1
     - One vector, no back-pressure
   * - ``vec_data``
     - out
     - 96
     - Beam ``b`` with I at ``[24b+11:24b]`` and Q at ``[24b+23:24b+12]``
   * - ``vec_symbol``, ``vec_shift``
     - out
     - 1, 4
     - Symbol 0 or 1 and cyclic shift 0 to 11 of the vector
   * - ``vec_first``, ``vec_last``
     - out
     - 1, 1
     - First and last vector of the job
   * - ``vec_job``
     - out
     - ``job_t``
     - The job, constant over its vectors

Jobs and vectors
~~~~~~~~~~~~~~~~

A job is accepted at a rising edge with ``job_valid`` and ``job_ready`` high.
``job_ready`` is high only when ``store_ready`` is high in the same cycle,
all rows of the previous job have arrived, and the first vector of the
previous job left the unit at least one cycle earlier. ``store_ready`` must
already count every job taken at an earlier edge.

After the job, you send 12 rows for a one-symbol job or 24 for a
two-symbol job, in index order and with any gaps. The unit puts out 12 vectors
per symbol, symbol 0 first and shifts 0 to 11 in order, one per cycle.
``vec_first`` marks symbol 0 shift 0 and ``vec_last`` marks shift 11 of the
last symbol.

A job with ``marker``, ``missed`` or ``missing`` set has no rows. It gives
exactly one beat with ``vec_first`` and ``vec_last`` set, ``vec_symbol`` and
``vec_shift`` 0 and ``vec_data`` 0, in order behind the vectors of earlier jobs.

Arithmetic
~~~~~~~~~~

Because every base-sequence phase is an odd multiple of pi/4, the derotated
sample scaled by sqrt 2 is one of ``(S, -D)``, ``(-D, -S)``, ``(-S, D)`` and
``(D, S)``, where ``S = I + Q`` and ``D = I - Q``. No multiplier is needed
before the DFT.

The DFT uses the prime-factor index map for 12 = 3 x 4. Subcarrier ``n``
adds into row ``n mod 3`` of a 3 x 4 array of partial sums, and column ``c``
of that row receives the derotated sample turned by ``(-j)^(c (-n mod 4))``.
Each row is then a 4-point DFT. For shift ``m`` the drain reads column
``m mod 4`` of rows 0, 1 and 2 (A, B and C) and forms the 3-point output
from a sum term ``E`` and a difference term ``F``:

- for ``m mod 3 = 0``, ``E = 2 (A + B + C)`` and ``F = 0``,
- for ``m mod 3 = 1``, ``E = 2A - B - C`` with ``F = Im(B - C)`` in I and
  ``-Re(B - C)`` in Q,
- for ``m mod 3 = 2``, the same ``E`` with the sign of ``F`` reversed.

The output is ``K_SUM E + K_DIFF F`` with ``K_SUM = 11585`` (1 / (2 sqrt 2)
with 15 fraction bits) and ``K_DIFF = 20066`` (sqrt 3 / (2 sqrt 2)), rounded
at bit 19. Bit 19 takes up the 15 fraction bits, the division by 256 and the
4 bits that ``S`` and ``D`` lost.

.. list-table:: Widths and rounding
   :header-rows: 1
   :widths: 30 14 56

   * - Value
     - Bits
     - Rounding
   * - ``I``, ``Q`` of a row
     - 16
     - Input
   * - ``S``, ``D``
     - 14
     - Half to even at bit 4 of the 17-bit sum
   * - Partial sums
     - 16
     - Exact
   * - ``E``
     - 18
     - Exact
   * - ``F``
     - 17
     - Exact
   * - ``K_SUM E``, ``K_DIFF F`` and their sum
     - 32
     - Exact
   * - Output I and Q
     - 12
     - Half to even at bit 19, then saturated to -2048 and 2047

Against the definition in floating point, the output is within 0.9 LSB
(0.63 LSB was seen on 400 random RBs), and 0.29 LSB rms. The rounding of
``S`` and ``D`` adds at most 0.37 LSB and about 0.04 LSB rms.

Cycle plan
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work in the cycle before the edge
   * - capture
     - Registers ``row_valid``, ``row_index`` and ``row_data`` at the unit edge
   * - decode
     - Looks up the phase, forms the column turns and rounds ``S`` and ``D``
   * - accumulate
     - Adds the row into its row of partial sums. At subcarrier 11 the whole
       array is also copied to the held array
   * - combine
     - Reads one column of the held array and forms ``E`` and ``F``
   * - scale
     - Multiplies by the two constants
   * - output
     - Adds, rounds, saturates and registers the vector

The held array lets one symbol drain while the next one accumulates, so rows
can arrive at one per cycle without a gap between symbols or jobs. If the edge
that captures row 11 of a symbol is edge 0, shift 0 of that symbol leaves at
edge 5 and shift 11 at edge 16. With rows that follow acceptance at once, a
two-symbol job takes 27 cycles and a one-symbol job 20, measured back to back.

Clock gating
~~~~~~~~~~~~

The unit gate runs ``unit_clk`` while a job is offered with ``store_ready``
high, while any job, row or vector is in flight, and through reset. Its
enable is registered on the free clock, so ``job_ready`` rises one cycle after
an idle unit sees an offer. Every wide register group sits behind its own
gate, and each enable is a register.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Registers
     - Bits
     - Enable
   * - Current job
     - 126
     - ``job_ready`` possible in the next cycle
   * - Decode outputs
     - 123
     - A row was captured
   * - Partial sums, one gate per row
     - 3 x 512
     - The decoded row belongs to that row
   * - Held array, one gate per row
     - 3 x 512
     - The decoded row is subcarrier 11
   * - Combine outputs
     - 280
     - The drain reads a column
   * - Scale outputs
     - 504
     - The combine stage holds a read
   * - ``vec_data``
     - 96
     - A vector is due at the output
   * - ``vec_job``
     - 126
     - A first vector is due at the output

The partial-sum rows share one set of adders, and only the row that takes the
sum is clocked. The multiplier operands are registers that hold when the drain
is idle. Data registers have no reset. Control registers reset synchronously,
and when the unit is idle they already hold their reset values.

Special cases
~~~~~~~~~~~~~

Groups 30 and 31 are not defined by the standard. The unit takes them as
groups 0 and 1. Since release 2.1 the register port flags their write with
``ERROR`` bit 9, ``GROUP``.

A reset drops every job, row and vector in flight. ``job_ready`` is low while
``rst_n`` is low, and a job offered in the first cycle after the reset is
accepted.

Verification
~~~~~~~~~~~~

``tests/unit/cs_xform/run.sh`` lints the unit, checks the model against the
definition, writes vectors from the model and runs the testbench in Verilator.
The vectors hold 144 jobs with 2,328 rows and 2,344 vectors. They contain
tones on every shift, different groups and shifts in the two symbols of an RB,
random rows, saturating rows and 16 jobs without rows, and every group from 0
to 31 occurs. The testbench compares every vector bit for bit, checks the
latency, that ``job_ready`` is never high without ``store_ready`` or in reset,
and that the unit gate closes when the unit is idle. It also runs unchanged in
a four-state simulator, where it checks that no control output is unknown
after reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Model against the definition
     - Pass, including the tone check for all 360 group and shift pairs
   * - Random gaps and ``store_ready``
     - 2,344 vectors equal, worst latency 16 cycles
   * - Back to back
     - 2,344 vectors equal, 25.3 cycles per job on this mix
   * - One-cycle reset in a burst, and a reset with gaps
     - 2,313 vectors equal in each, jobs in flight dropped
   * - One expected bit flipped
     - Fails as it must

Synthesis of the unit alone at the slow corner with LVT cells gave about
16,600 cells, 4,510 registers and 2,680 um2 at 889 ps, and met a 700 ps clock
by the synthesis estimate of the layout. These are estimates before
placement. The unit has not been placed, simulated as a netlist or checked for
equivalence on its own.
