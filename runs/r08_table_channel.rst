r08: table channel on the strap grid
====================================

Run r07 missed the static drop limit on VSS (3.3%) at the SRAM clock
buffers in the channel between the table SRAMs. The rows in that channel
are 7.75 um long, and centred on the core they met a single M5 strap pair of
the core grid, 3 and 4.6 um from their ends. This run centres the channel
between two strap pairs instead, 2 um east of the core's centre, so that its
rows meet a pair about 1 um from each end. The north pins stay centred on
the core.

A first attempt gave each table SRAM a macro grid that reached into the
channel, with M5 straps at half the core pitch. The grid builder refuses a
macro grid whose halo overlaps rows (PDN-0008), so it was dropped.

The flow took 8.5 minutes from the floorplan to the final layout. Sign-off's
``ir`` check alone (``--only ir``) then ran on the result.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r07
     - r08
   * - static drop, VSS
     - 3.33% (23.3 mV)
     - 2.94% (20.6 mV)
   * - static drop, VDD
     - 2.88%
     - 2.41%
   * - final setup WNS, slow (ps)
     - +10.9
     - +15.9
   * - final hold WNS, fast (ps)
     - +6.1
     - +6.1
   * - router faults after the first detailed route
     - 13
     - 0
   * - clock report
     - 2 misses (table ``rclk``, 45.7 and 45.9 ps early)
     - PASS, SRAM clock pins within 20.8 ps of the mean

The drop is within the limit, but the worst point is still in the channel,
at the same buffers, and the table SRAMs themselves sit at 20 mV. The
whole north centre is fed from M8 straps 31 um south of its top row, and
the two table SRAMs draw 4.7 mW each in the drop analysis (their own power
from the workload and the 1 mW that the specification adds). Run r09 moves
the M8 straps up by a quarter pitch so that the top pair crosses the tables.
