First synthesis and the choice of NUM_MULT
==========================================

The first synthesis of the complete RTL was run at the planned
``NUM_MULT`` of 8 and again at 4, at the slow corner with the flow's
synthesis settings (registers kept one to one, instantiated clock gates
kept, LVT and SLVT cells). The counts are those of ``make synth`` in
``reports/synth_count.txt``.

.. list-table::
   :header-rows: 1

   * - ``NUM_MULT``
     - Cells
     - Registers
     - Clock gates
     - SLVT share
   * - 8
     - 120,187
     - 30,853
     - 414
     - 15.5%
   * - 4
     - 117,281
     - 30,303
     - 406
     - 16.3%

The factorization unit was still changing during these two runs. On the
committed RTL (run r04) synthesis gives 116,620 cells at 8 and 112,273 at 4,
so one multiplier lane costs about 1,090 cells and 160 um2.

The plan estimated about 50,000 placed cells. The count is more than twice
that at every accepted value, because the array is a small part of the block.
Four multiplier lanes and their operand and product registers are 2,900 to
4,350 cells, 2.4% to 3.7% of the total. Most of the registers sit in the covariance
unit's vector store and the transform's accumulators:

.. list-table:: Registers by unit at NUM_MULT = 8
   :header-rows: 1

   * - Unit
     - Registers
   * - ``cov_acc`` (four RBs of 24 vectors, accumulators)
     - 11,764
   * - ``cs_xform``
     - 4,510
   * - ``chol``
     - 2,559
   * - ``grid_wr`` (two tag directories of 85 entries)
     - 2,535
   * - ``sdft``
     - 2,088
   * - ``whiten``
     - 1,811
   * - ``mac_array``
     - 1,321
   * - ``res_port``
     - 1,218
   * - ``grid_buf``
     - 1,077
   * - ``smp_port``
     - 813
   * - other units
     - 1,167

``NUM_MULT`` is set to 4, the value that comes nearest 50,000 placed cells.
No logic was added and no function was cut to move the count. At 4 the
array gives one two-symbol RB per 240 cycles, and the requirements' scaled
figures are one RB per 256 cycles and a slot latency bound of 12,000 cycles.
The locked goals (128 cycles and 6,000 cycles) are stated for 8 multipliers
and stand in ``signoff/pending`` until they are issued for 4.

.. list-table:: Testbench figures
   :header-rows: 1

   * - ``NUM_MULT``
     - ``rb_interval_cycles``
     - worst ``slot_latency_cycles``
   * - 8
     - 110
     - 5,538 (``one_symbol``)
   * - 4
     - 222
     - 10,257 (``workload``)

The vector store is the lever on size. Re-reading an RB's rows from the grid
for its whitening pass, instead of holding its vectors, would remove most of
its 9,216 registers. That change was not made in this run.
