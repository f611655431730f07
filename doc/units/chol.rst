Factorization
-------------

The factorization unit (``chol``) turns the covariance of one RB into the
inverse of its Cholesky factor. For the diagonally loaded, normalized 4x4
Hermitian covariance ``R`` it returns ``W = L^-1``, where ``L`` is lower
triangular with a positive real diagonal and ``L L^H = R``. The array then
whitens every used vector as ``z = W y``. This is a plain matrix-vector product
whose products do not depend on each other, so it replaces forward
substitution on the array.

The unit runs the column recurrence of the Cholesky factorization in 20-bit
fixed point, takes each reciprocal square root from a 64-entry table and one
Newton step, and builds ``W`` row by row as the columns of ``L`` appear. It has
three multipliers of its own: a scaler for reciprocal square roots and scaling,
and two multiply-accumulate units for the rank-one updates and the sums of
``W``. Each RB runs a fixed program of 66 cycles. Two RBs are interleaved, so
a new RB can start every 40 cycles while the previous one is still in its
recurrence.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Use
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Covariance handshake. ``in_valid`` must stay high, with the data
       stable, until the cycle in which ``in_ready`` is high.
   * - ``in_diag[i]``
     - in
     - 4 x 20
     - ``R_ii``, unsigned integer
   * - ``in_off_re[k]``, ``in_off_im[k]``
     - in
     - 6 x 20 each
     - ``R_ij`` for ``i > j``, signed integers, in the order
       k = 0:(1,0), 1:(2,0), 2:(2,1), 3:(3,0), 4:(3,1), 5:(3,2)
   * - ``in_tag``
     - in
     - 2
     - Returned with the result
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Result handshake. The result holds until it is taken.
   * - ``out_wdiag[i]``
     - out
     - 4 x 20
     - ``W_ii`` as an unsigned integer
   * - ``out_woff_re[k]``, ``out_woff_im[k]``
     - out
     - 6 x 20 each
     - ``W_ij`` for ``i > j``, signed integers, same order as the input
   * - ``out_wexp``
     - out
     - 5
     - Exponent of the whole matrix, ``W = W_int * 2^-out_wexp``
   * - ``out_tag``
     - out
     - 2
     - Tag of the RB

``in_ready`` comes from a register and is high for one cycle per accepted RB.
Results leave in the order in which the covariances were accepted.

Normal operation
~~~~~~~~~~~~~~~~

You deliver ``R`` as the covariance unit leaves it, with the largest diagonal
in [2^18, 2^19). The unit then treats ``R`` as integers, and every result
below is in those units. For each column ``j`` the unit

1. takes the pivot ``d_j``, the diagonal entry after all earlier updates, and
   raises it to 4 if it is smaller,
2. forms ``r_j = 1 / sqrt(d_j)``, which is also ``W_jj``,
3. scales the column, ``L_ij = a_ij * r_j`` for ``i > j``,
4. applies the rank-one update ``a_ik -= L_ij * conj(L_kj)`` for
   ``j < k <= i``.

Row ``i`` of ``W`` follows from ``W_ij = -r_i * S_ij`` with
``S_ij = sum over k = j..i-1 of L_ik * W_kj``, where ``W_jj = r_j``. The
sixteen real values of ``W`` are finally brought to one exponent.

Formats
~~~~~~~

All widths are in bits. "Input units" are the units of the integer ``R``. A
working value of ``W`` is a mantissa ``M`` with ``2^18 <= |M| < 2^19`` (or 0)
and an exponent ``E``, worth ``M * 2^E`` input units.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Quantity
     - Width
     - Format
   * - ``R_ii``, updated diagonal ``a_ii``, pivot ``d_j``
     - 20
     - unsigned, input units
   * - ``R_ij``, updated ``a_ij``
     - 20
     - signed, input units
   * - Normalized pivot ``D``
     - 20 + 4
     - ``D = d_j * 4^k`` with ``2^18 <= D < 2^20``, shift ``k`` from 0 to 8
   * - Newton operand ``m'``
     - 20
     - signed, ``D - 2^19``, exact
   * - Seed ``B``, ``C``
     - 22, 19
     - unsigned, units of 2^-21 and 2^-19
   * - Newton sum ``Y``
     - 39
     - unsigned, ``B * 2^16 - m' * C``, exact
   * - Reciprocal ``r_j``
     - 19 + 4
     - ``rho_j * 2^(e_j - 29)`` with ``2^18 <= rho_j < 2^19`` and
       ``e_j`` from 0 to 9
   * - Factor ``L_ij``
     - 20 + 20
     - signed real and imaginary parts, in units of 2^-9 of the square
       root of input units (``sqrt(2^20) * 2^-19``)
   * - Update accumulator
     - 42
     - signed, units of 2^-18 input units
   * - Sum accumulator
     - 42
     - signed, units of ``2^(E_S - 19)``
   * - Working ``W_ij``
     - 20 + 8
     - signed mantissa and signed exponent per real value, exponent -128
       marks a zero
   * - ``W_int``
     - 20
     - unsigned on the diagonal, signed elsewhere
   * - ``out_wexp``
     - 5
     - 0 to 29

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The pivot is shifted left by an even count ``2k`` into [2^18, 2^20), so that
``m = D * 2^-20`` lies in [1/4, 1) and ``1/sqrt(d_j) = 2^k / sqrt(m)``. The
table index is ``32 + D[18:14]`` for ``D >= 2^19`` and ``D[17:13]`` below, so
entries 0 to 31 cover [1/4, 1/2) in steps of 1/128 and entries 32 to 63 cover
[1/2, 1) in steps of 1/64. Each entry is built from the seed
``y = 2 / (sqrt(lo) + sqrt(hi))`` of its interval, which balances the seed
error at both ends, and holds ``B = 1.5y - y^3/4`` and ``C = y^3/8``, each
rounded to nearest.

One Newton step ``y1 = y * (3 - m * y^2) / 2`` is evaluated as
``y1 = B - 4 * C * m'`` with ``m = m' + 1/2``. The offset keeps ``m`` exact in
a signed 20-bit operand and needs one product, which the scaler folds into the
subtraction from ``B`` in its second multiplier stage. ``Y`` lies between
2^36 and 2^38, so ``rho_j`` is ``Y`` rounded to 19 bits with a shift of
19 when bit 37 of ``Y`` is set and 18 otherwise, and ``e_j`` is ``k`` plus one
in the first case. A rounding carry to 2^19 is renormalized to 2^18 with
``e_j`` one higher. Over all pivots the relative error of ``r_j`` is at most
2^-13.43.

Factor and update
~~~~~~~~~~~~~~~~~

``L_ij`` is ``a_ij * rho_j`` shifted right by ``20 - e_j``, rounded and
saturated to 20 bits. An update subtracts two products (one real and one
imaginary part of ``L_ij * conj(L_kj)``, or ``|L_ij|^2`` on the diagonal) from
``a_ik`` exactly, then rounds to input units. Off-diagonal results saturate to
20 bits and a negative diagonal result becomes 0. Such a pivot is then raised
to the floor of 4, since three rounded updates can leave a few units of error
in a pivot and a smaller one carries no information.

Inverse factor
~~~~~~~~~~~~~~

Each real part of ``S_ij`` is summed on one multiply-accumulate unit. Its
products ``L_ik * M`` are aligned to ``E_S``, the largest exponent among the
``W_kj`` of the sum, by an arithmetic right shift of ``E_S - E`` bits (at most
63), which truncates toward minus infinity. The sum of the aligned products is
exact. It is then normalized to a 19-bit magnitude with rounding, so that
``S`` is a working value like ``W``. ``W_ij`` is ``-rho_i * S_ij`` rounded to a
19-bit magnitude, with the exponent ``E_S' + e_i - 1`` plus the rounding shift.
A zero sum gives a zero ``W_ij``.

Matrix exponent
~~~~~~~~~~~~~~~

``E_ref`` is the largest exponent of the sixteen real values, capped at 0.
``out_wexp`` is ``-E_ref``, and each value becomes its mantissa shifted right
by ``E_ref - E`` (at most 20) with rounding. The largest value therefore keeps
its full 19-bit magnitude. ``W_jj`` is at least 2^-10 input units for any
input, so ``out_wexp`` never exceeds 29.

Every rounding above is round half to even on the magnitude, except the
alignment of sum terms, which truncates as stated.

Interleaved schedule
~~~~~~~~~~~~~~~~~~~~

Each RB uses a context of its own registers and runs one program. The count
of a context is 0 in the first cycle after its covariance is taken. The units
take these operations and deliver results as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Operations per RB
     - Result readable
   * - Scaler
     - 4 reciprocals, 12 factor scalings, 12 inverse scalings
     - 4 counts after issue. A reciprocal also normalizes its pivot in the
       count before issue.
   * - Multiply-accumulate 1 and 2
     - 28 update products and 28 sum products, shared
     - An update 4 counts after its second product, a sum 6 counts after its
       last product
   * - Four aligners
     - 16 values in counts 61 to 64
     - 2 counts after issue

A multiplier issue takes one count. Its operands are registered at issue, the
product is formed in two register stages, and the result stage follows. The
chain from one pivot to the next is 14 counts: normalize, the reciprocal (4),
the real and imaginary parts of the next factor entry (4 and one more), and the
two update products of the next pivot (4 after the second). The reciprocals
issue at counts 1, 15, 29 and 44. The last row of ``W`` needs ``r_3``, so its
six scalings follow at counts 51 to 57, the aligners at 61 to 64, and the
result is ready at count 66.

The 84 products of an RB fill 84 of the 120 multiplier slots of 40 cycles.
The table shows every unit at each count modulo 40 with two RBs in flight:
``A`` at count ``c`` and ``B`` at count ``c + 40``. No cell holds two
operations, which is the condition for starting an RB 40 cycles after the
previous one. Updates are named by their destination and column, sums and
scalings by their entry, and a multi-cycle operation shows its product number.

.. list-table:: Counts modulo 40
   :header-rows: 1
   :widths: 7 24 24 24 21

   * - Count
     - Scaler
     - Multiply-accumulate 1
     - Multiply-accumulate 2
     - Aligners
   * - 0
     -
     - B S32.re (1/1)
     -
     -
   * - 1
     - A 1/sqrt(d0)
     - B S30.re (1/5)
     - B S30.im (1/5)
     -
   * - 2
     -
     - B S30.re (2/5)
     - B S30.im (2/5)
     -
   * - 3
     -
     - B S30.re (3/5)
     - B S30.im (3/5)
     -
   * - 4
     - B 1/sqrt(d3)
     - B S30.re (4/5)
     - B S30.im (4/5)
     -
   * - 5
     - A L10.re
     - B S30.re (5/5)
     - B S30.im (5/5)
     -
   * - 6
     - A L10.im
     - B S31.im (1/3)
     - B S31.re (1/3)
     -
   * - 7
     - A L20.re
     - B S31.im (2/3)
     - B S31.re (2/3)
     -
   * - 8
     - A L20.im
     - B S31.im (3/3)
     - B S31.re (3/3)
     -
   * - 9
     - A L30.re
     - A d1 col 0 (1/2)
     -
     -
   * - 10
     - A L30.im
     - A d1 col 0 (2/2)
     - A S10.im (1/1)
     -
   * - 11
     - B W32.im
     - A S10.re (1/1)
     -
     -
   * - 12
     - B W32.re
     - A a21.re col 0 (1/2)
     - A a21.im col 0 (1/2)
     -
   * - 13
     - B W30.re
     - A a21.re col 0 (2/2)
     - A a21.im col 0 (2/2)
     -
   * - 14
     - B W31.im
     - A a31.re col 0 (1/2)
     - A a31.im col 0 (1/2)
     -
   * - 15
     - A 1/sqrt(d1)
     - A a31.re col 0 (2/2)
     - A a31.im col 0 (2/2)
     -
   * - 16
     - B W31.re
     - A d2 col 0 (1/2)
     - A a32.im col 0 (1/2)
     -
   * - 17
     - B W30.im
     - A d2 col 0 (2/2)
     - A a32.im col 0 (2/2)
     -
   * - 18
     -
     - A a32.re col 0 (1/2)
     - A d3 col 0 (1/2)
     -
   * - 19
     - A L21.re
     - A a32.re col 0 (2/2)
     - A d3 col 0 (2/2)
     -
   * - 20
     - A L21.im
     -
     -
     -
   * - 21
     - A W10.re
     -
     -
     - B step 0
   * - 22
     - A W10.im
     -
     -
     - B step 1
   * - 23
     - A L31.re
     - A d2 col 1 (1/2)
     -
     - B step 2
   * - 24
     - A L31.im
     - A d2 col 1 (2/2)
     - A S21.im (1/1)
     - B step 3
   * - 25
     -
     - A S21.re (1/1)
     -
     -
   * - 26
     -
     - A S20.im (1/3)
     - A S20.re (1/3)
     -
   * - 27
     -
     - A S20.im (2/3)
     - A S20.re (2/3)
     -
   * - 28
     -
     - A S20.im (3/3)
     - A S20.re (3/3)
     -
   * - 29
     - A 1/sqrt(d2)
     - A a32.re col 1 (1/2)
     - A a32.im col 1 (1/2)
     -
   * - 30
     -
     - A a32.re col 1 (2/2)
     - A a32.im col 1 (2/2)
     -
   * - 31
     -
     - A d3 col 1 (1/2)
     -
     -
   * - 32
     -
     - A d3 col 1 (2/2)
     -
     -
   * - 33
     - A W21.im
     -
     -
     -
   * - 34
     - A L32.re
     -
     -
     -
   * - 35
     - A L32.im
     -
     -
     -
   * - 36
     - A W20.re
     -
     -
     -
   * - 37
     - A W20.im
     -
     -
     -
   * - 38
     - A W21.re
     - A d3 col 2 (1/2)
     -
     -
   * - 39
     -
     - A d3 col 2 (2/2)
     - A S32.im (1/1)
     -

A new RB is started when a context is free and either no program is running
or the running RB is 40, 54, or 57 or more counts past its own start. At the
other offsets below 66 one of the units would be needed by both RBs in the same
cycle, so the request waits for the next allowed offset. With ``in_valid``
held high and ``out_ready`` high, an RB therefore starts every 40 cycles. The
third RB takes the context of the first at offset 80. The first result is
ready at count 66 and must be taken by count 78 for that start to keep the
40-cycle interval.

Latency
~~~~~~~

From ``in_valid`` rising at an idle unit to ``out_valid`` takes 69 cycles: one
to open the unit clock, one to grant the request, one for the transfer into the
context, and the 66 counts of the program. When the unit clock is already
running it takes 68 cycles.

Clock gating
~~~~~~~~~~~~

The unit gate opens one cycle after ``in_valid`` or while a context is in use,
and stays open in reset so that the control registers see the synchronous
reset. Below it, the operand registers of each multiplier load only at issue
and hold otherwise, and each product stage, accumulator and normalize stage
has a gate driven by the valid bit of the stage before it. Every 20-bit entry
of a context (diagonal, factor and ``W``) and every exponent of ``W`` has its
own gate, which the pipeline stage before the write opens one cycle ahead. An
entry is therefore clocked only in the cycles in which it is written. The tag
and the small exponent registers of a context share one gate.

Special cases
~~~~~~~~~~~~~

A zero or rank-deficient covariance reaches the pivot floor, so the unit never
divides by zero. The zero matrix gives ``W_ii`` = 524242 with ``out_wexp`` =
20 and zero off-diagonal entries. Inputs outside the normalized range,
including diagonals up to 2^20 - 1 and matrices that are not positive
definite, are computed by the same rules with the saturations above. A
``W`` entry whose exponent would need ``out_wexp`` below 0 saturates to
±(2^19 - 1) with ``out_wexp`` = 0.

Accuracy
~~~~~~~~

The pivots carry an absolute error of a few input units, because ``d = a -
sum |L|^2`` cancels in the 20-bit factor, so the error grows with the condition
number ``kappa`` of ``R``. Against the inverse of the float Cholesky factor,
the largest entry error of ``W_int * 2^-out_wexp`` stays below
(2^-11 + ``kappa`` * 2^-15) times the largest entry of ``W``. A covariance
with ``kappa`` of 16 or less is therefore good to 2^-10.

Verification
~~~~~~~~~~~~

``model/chol.py`` is the bit-exact reference (``factor``), and
``tests/unit/chol/run.py`` runs the unit test in Verilator. Each run draws
600 covariances: random positive definite ones across the normalized range
with loading from -50 to +10 dB, diagonal ones, a sweep of every table entry,
near-singular and zero ones, and full-scale and indefinite inputs. The first
200 are offered back to back with ``out_ready`` high and must start exactly
40 cycles apart. The rest come with random gaps and random result hold-off,
which exercises every allowed start offset. The run also checks the table
against its formula, the float bound above, and that one wrong expectation is
reported as one failure.

With seeds 1 to 8 and the default, every result matched the model bit for bit,
the back-to-back interval was 40 cycles, and the float bound held with a worst
ratio of 0.63. The testbench also passed in a four-state simulation. A
synthesis of the unit alone at the slow corner, with LVT and SLVT cells, gave
about 21,000 cells (2,730 registers and 98 clock gates) and met 889 ps by the
synthesis estimate with 5 ps to spare. The worst path is the rounding of an
update into a diagonal register. The unit was not placed, and no gate-level
simulation, power figure or equivalence check of it was run.
