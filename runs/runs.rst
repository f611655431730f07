Flow runs
=========

Every run that decided something has a record beside this table, and the
choice of ``NUM_MULT`` from the first synthesis is in
``first_synthesis.rst``. Timing is at the slow corner after detailed
placement, with ideal clocks, scan flops, clock gates, 5% derates and 27 ps
of setup uncertainty. No run has reached routing yet, so overflow and DRC
counts are not measured. Cell counts leave out the SRAMs and the tap cells.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 12 9 9 8 8 8 8

   * - Run
     - RTL
     - Stage reached
     - Cells, synthesis
     - Cells, placed
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - r01_
     - ``NUM_MULT`` = 8, first complete RTL
     - detailed placement
     - 120,187
     - 128,025
     - 19,080
     - -43.5
     - -1,203
     - -9.6
     - not routed
     - not routed
   * - r02_
     - ``NUM_MULT`` = 4, first complete RTL
     - detailed placement
     - 113,809
     - 119,866
     - 18,257
     - +14.4
     - 0
     - -10.0
     - not routed
     - not routed
   * - r03_
     - commit 34fb368, ``NUM_MULT`` = 4
     - detailed placement
     - 112,273
     - 118,210
     - 18,134
     - +14.5
     - 0
     - -4.0
     - not routed
     - not routed

   * - r04_
     - commit 34fb368, ``NUM_MULT`` = 4
     - detailed placement
     - 112,273
     - 118,352
     - 18,134
     - +16.2
     - 0
     - -3.9
     - not routed
     - not routed

.. _r01: r01_first_flow.rst
.. _r02: r02_setup_repair.rst
.. _r03: r03_committed_rtl.rst
.. _r04: r04_keepouts.rst

Std-cell area is what the floorplan stage measures on the synthesized netlist,
before the scan swap. Hold is the worst hold slack with ideal clocks, which
the clock tree stage repairs.
