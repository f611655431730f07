r04: keep-outs before legalization
==================================

Run r03's CI path failed the floorplan check, because global placement had
put cells into the SRAM keep-outs. This run, on the same RTL (commit
34fb368), adds a hard placement blockage over each macro and its 2.16 um
keep-out in the floorplan stage. The blockages did not keep global placement
out: 548 cells still stood in the keep-outs, and some overlapped SRAMs by up
to 8 um, because global placement allows 10% density overflow. The check now
holds the rows to the keep-outs at every stage and the cells only once they
are legal, where legalization and the cut rows keep them out.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global placement (r03)
     - -58.4
     - -563
     -
   * - global placement (r04)
     - -53.9
     - -394
     -
   * - detailed placement (r03)
     - +14.5
     - 0
     - -4.0
   * - detailed placement (r04)
     - +16.2
     - 0
     - -3.9

The placed design holds 118,352 cells at 53.5% utilization, 12.6% of them
SLVT, with chains of 3,764 or 3,765 flops on ``core_clk`` and 377 on
``cfg_clk``, and 369 buffers on chain hops over 20 um. Before setup repair
two units still missed:

.. code-block:: text

   unit               worst ps    failing  worst endpoint
   u_cs_xform            -53.9         16  u_cs_xform.scale_diff_im[1][29]$_DFF_P_/D
   u_sdft                -11.5          3  u_sdft.rot16_im[3][9]$_DFF_P_/D

The floorplan check passed all items on the placed DEF and, with the new
keep-out rule, on the DEF of global placement. The equivalence check passed
on the placed netlist. The early sign-off run on the placed DEF passed all
five checks that it makes (lock, placement, constrained, exceptions, sdc).
The picture in ``doc/placed.png`` is
this run.

Checks seen to fail
-------------------

Each check of the flow was given a bad input on this design once.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - Result
   * - ``make check-floorplan``
     - the placed DEF with the grid SRAM of pair 1, half 1 turned MX, and
       ``smp_data[10]`` and ``smp_data[11]`` swapped
     - 3 items failed: macro orientation, macro arrangement, pin sides
   * - ``make equivalence``
     - the placed netlist with one AND2 replaced by an OR2
     - not equivalent, exit 1
   * - constraints that match nothing
     - ``u_arm_sync`` spelled ``u_arm_synk`` in a copy of ``func.sdc``
     - the floorplan stage stopped on the unmatched pin
   * - unconstrained endpoints
     - a copy of ``func.sdc`` without the output delay of ``res_data``
     - the place stage stopped on 64 unconstrained endpoints
   * - illegal macros
     - a core fixed at 190.08 x 127.44 um, narrower than the SRAM row
     - the floorplan stage stopped on overlapping macros
   * - unconnected supplies
     - M6 straps 1 mm apart, so none is drawn
     - the power grid stage stopped on the SRAMs cut off from VDD and VSS

The unconstrained endpoint check first passed its bad input. It read only
endpoints with a pin name, so it missed output ports. It now reads every
endpoint of the list and stops if its count differs from the timer's total.

Open
----

No clock tree is built, so hold and the port budgets against the real clock
arrival are not judged yet. Timing is at the slow corner only, on estimated
wires.
