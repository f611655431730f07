r02: setup repair at placement
==============================

Run r01 ended 0.5 ps inside the timing target at placement, because nothing
repaired setup between global placement and legalization. This run adds
setup repair to the detailed placement stage, ahead of legalization. It
also sizes the core height first and the width from it, since r01's core
was 1.493 wide for each unit of height after the two were rounded apart.
The RTL is the complete RTL with ``NUM_MULT`` = 4.

Before and after
----------------

Both rows start from the same stitched database of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Detailed placement
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - without setup repair
     - -17.2
     - -378
     - 87
   * - with setup repair
     - +14.4
     - 0
     - 0

The repair took 15 seconds. It removed more buffers than it added, resized
cells (mostly to other thresholds) and rebuilt some cones of logic, so the
placed count fell to 119,866 cells. SLVT cells are 13.0% of all, against the
35% limit. The outline is now 304.56 x 203.04 um, exactly 3:2.

Checks
------

The floorplan check passed all items, and the equivalence check passed on the
placed netlist in about two minutes, so the rebuilt logic is proved equal
to the RTL. Hold is -10.0 ps with ideal clocks, left to the clock tree stage.
The early sign-off run was not made on this netlist.
