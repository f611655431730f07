r16: SRAM clock branches tuned again on the routed wires (not released)
=======================================================================

Run r15, the layout of release 1.1, holds every SRAM clock pin within the
branch step's 12 ps of its clock's mean register latency on placement
parasitics only: after routing, seven grid SRAMs on long taps arrive 15.5 to
21.5 ps early at SS and the table read clocks 11.7 ps late. Run r16 tries
the remedy that the release notes name: the ECO stage tunes the branches
again on the routed wires. It starts from the routed database of r15
(``11_detail_route``, the same RTL and flow up to that stage) and is not
part of release 1.1.

The change is ``runs/r16_sram_branch_retune.patch`` against commit
``021dc81``. Applied with ``git apply``, it adds
``flow/sram_clock_routed.tcl`` and a block at the start of the ECO stage
that runs when ``SRAM_CLOCK_ROUTED=1``; the run was ``make final
SRAM_CLOCK_ROUTED=1`` on a copy of the r15 build, then ``make clock-report``
and ``signoff run signoff/pucch_det.toml --only slack``.

Method
------

For each SRAM pin outside 12 ps on the routed parasitics, the step takes
the gap between its routed offset and the placement estimate at its present
tap as the estimate's error, and picks the tree net (within 200 um) and
buffer size whose estimate plus that error lies nearest the mean at both
corners. It then legalizes the resized buffers, takes the wires off every
net of a moved or resized cell, routes them again, extracts, and measures
again, for up to three rounds, before the ECO stage's repairs. Without the
second route the hold repair saw the old branch wires and the flow ended at
-3.1 ps of hold at FF, and a first try that resized buffers without
legalizing them left 13 shorts.

.. code-block:: text

   round 1: 7 grid SRAM pins moved, 79 nets routed again, 0 violations
            (estimate's error -9.9 to +4.3 ps at SS)
   round 2: pair 2 half 1 (-21.2 ps) and pair 3 half 0 (+15.2 ps) moved
   round 3: pair 2 halves 0 and 1 (+15.6, +15.8 ps) moved

Moving one buffer changes the load of a tree net that others hang on, so a
round can push a neighbour out again; the third round's result was not
measured inside the stage, only by the clock report after the ECO.

Result
------

.. list-table:: SRAM clock pins from the mean register latency after routing, ps
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pin
     - r15 SS
     - r15 FF
     - r16 SS
     - r16 FF
   * - table ``rclk``, 0 and 1
     - +11.5, +11.7
     - +3.3, +3.5
     - -5.7, -5.5
     - -8.3, -8.1
   * - grid pair 0, halves 0 and 1
     - -19.5, -18.5
     - -13.7, -13.2
     - -10.5, -9.5
     - -7.2, -6.7
   * - grid pair 1
     - -15.5, -21.3
     - -9.3, -15.7
     - +0.1, -1.3
     - -2.6, -4.9
   * - grid pair 2
     - +10.8, -21.5
     - -4.8, -16.1
     - +1.8, -1.5
     - -4.5, -6.3
   * - grid pair 3
     - -16.9, -18.6
     - -14.5, -15.4
     - +1.2, +5.5
     - -4.0, +0.3

Every SRAM clock pin lies within 10.5 ps of its clock's mean at both
corners; the table write clocks stay at +4.9 and -4.3 ps.

.. list-table:: Cost
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r15
     - r16
   * - flow setup WNS, SS, func
     - +15.8 ps
     - +9.6 ps
   * - flow hold WNS, FF, func
     - +10.0 ps
     - +9.7 ps
   * - hold ends repaired, hold buffers (first repair)
     - 2,467, 6,042
     - 3,191, 6,608
   * - standard cells, final
     - 144,163
     - 144,718
   * - sign-off setup WNS, SS
     - +21.8 ps
     - +16.5 ps
   * - sign-off hold WNS
     - +2.9 ps (FF)
     - -1.6 ps (FF, shift)

Sign-off's timing check (``--only slack``) failed one item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1584 s
           fail hold/shift/FF: -0.001634 ns (at least 0), scan_en to
           u_grid_wr.g_half[0].g_entry[49].tag[1]$_DFF_P_/SE; 3 of 93763
           endpoints miss, by 0.004664 ns in all

Reading
-------

The routed tuning closes the 12 ps of the SRAM branches, with 1.5 ps to
spare. The later grid SRAM clocks cost 6 ps of setup and 566 more hold
buffers, and three ``scan_en`` ends in shift came out 1.6 ps under
sign-off's hold limit. The ``scan_en`` repair leaves ends that the flow puts
just over its 10 ps margin, and sign-off read such ends up to 4.2 ps worse
on run r15; the three ends were not traced further. So r16 is not signed
off and
release 1.1 keeps run r15. The next step is a larger hold margin for the
``scan_en`` ends, or the routed tuning before the first route of the
``scan_en`` repair, followed by a whole sign-off run.
