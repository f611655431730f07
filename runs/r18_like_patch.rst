r18: the ECO's patch from the synthesis built like release 1.1 (not released)
=============================================================================

Run r18 tried to build the patch of release 1.2 from the patched RTL's
synthesis built like release 1.1 (``make functional-eco-reference``), the
netlist against which sign-off proves the final layout after run r17. With
that netlist as the source of the patch as well, the patch and its
reference would be one netlist. The layout steps and settings were those of
r17, on the same database of release 1.1.

Synthesis built 340 of its 415 operators as release 1.1's did, and gave
111,020 cells against 111,844 for the flow's own synthesis. The patch had
the same 198 changed and 22 new registers:

.. code-block:: text

   eco patch: 198 registers changed, 22 new, 1013 cells added, 12 inverters, 362 cells removed
   functional_eco_placed: slow setup -386.61, slow hold 10.15, fast setup 138.36, fast hold 6.13
   functional eco: 2414 cells added in all after the repair, 151521 old cells held
   functional eco: 0 routing violations

.. list-table:: Timing, r18 against r17 (SS setup, FF hold)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - r18 setup
     - r18 hold
     - r17 setup
     - r17 hold
   * - Patch placed, estimated wires
     - -386.6 ps
     - +6.1 ps
     - -348.0 ps
     - +6.1 ps
   * - Patch routed, sign-off ``--only slack``
     - -4.1 ps
     - +2.8 ps
     - +9.5 ps
     - -1.1 ps

The routed patch left setup 13.6 ps worse than r17's, so the repair round
had to mend setup as well as hold. Its setup pass on the ECO's own cells
resized 577 cells and added 123 buffers, with ``u_mac_array.buffer[143]``
as its worst end, beside 3,888 hold buffers, so the round changed 4,734
cells where r17's changed 4,034. Global routing could not fit the round's
changes: after the incremental route, 599 gcell edges stood over their
capacity by 652 tracks in all. Detailed routing then stopped with
violations that no longer fell, and extraction refused the layout:

.. code-block:: text

   functional eco: round round1 changed 4734 cells, 9481 nets routed again
   functional eco: round round1, 1158 routing violations

Every one of the 1,158 violations lies between x = 110 and 140 um and
y = 40 and 60 um, where most of the patch's cells gather. The round
stopped at extraction, and no later stage ran.

Release 1.2 therefore keeps r17's patch, from the flow's own synthesis, and
uses the synthesis built like release 1.1 only as the reference of the
equivalence proof, against which r17's final layout proves with no point
left open. r18 was not taken further: spreading the patch's cells over
more rows would change the ECO's placement step, which r17 does not need.

What failed or went unchecked
-----------------------------

- The repair round's detailed route, as above. No extraction, sign-off or
  own check ran on r18.
