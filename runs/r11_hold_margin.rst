r11: hold margin from the measured gap to sign-off
==================================================

This run is on the frozen RTL with the flow of commit cf33cc6. It keeps the
SRAM clock branches of run r10 and changes the routed repair and the order
in which the last stages read their inputs.

Why
---

The flow times its final layout on its own extraction, and sign-off on its
own. On run r09 ``scripts/timing_gap.py`` compared the two endpoint by
endpoint, one corner per session.

.. list-table:: Flow minus sign-off on run r09, ps (positive: the flow is optimistic)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Worst slack
     - Worst 50 endpoints, range
     - Endpoints under 30 ps, most optimistic
   * - setup, func, SS
     - -4.7
     - -6.9 to -2.3
     - -2.6 (55 endpoints)
   * - hold, func, SS
     - +0.9
     - -2.5 to +3.7
     - +4.9 (1,450)
   * - hold, func, FF
     - +2.6
     - -0.1 to +5.3
     - +7.9 (34,357)

Shift mode gives the same hold figures. Every endpoint more than 6 ps
optimistic is an SRAM data pin. With sign-off's SPEF read into the flow's
timer the median gap is 0.0 ps and register paths agree within 1 ps, so the
cause is the flow's extraction, which makes the long SRAM clock branches
faster than sign-off's does. Reading the SPEF once for both corners makes
no difference in this flow. Port paths moved by up to 26 ps with the order
in which the stages read the constraints and the wires, because the port
budgets refer to the mean clock arrival at the time the constraints are
read.

Fix
---

- The routed hold repair aims at 10 ps (``ECO_HOLD_MARGIN``), which covers
  the 7.9 ps gap. The repair at the tree keeps 0 ps, since it only sets
  how much the routed repair has left to do. Setup keeps 5 ps: sign-off
  timed every setup endpoint near the limit better than the flow.
- The ECO and final stages, and the views, read the SPEF before the
  constraints.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r09
     - r10
     - r11
   * - hold buffers added by the routed repair
     - 2,259
     - 3,527
     - 6,718
   * - setup, SS, flow / sign-off
     - +14.7 / +19.4 ps
     - +23.6 ps / not run
     - +23.6 / +28.8 ps
   * - hold, FF, flow / sign-off
     - +6.5 / +3.9 ps
     - +7.95 ps / not run
     - +9.6 / +5.7 ps
   * - hold, SS, flow / sign-off
     - +14.5 / +13.6 ps
     - +16.6 ps / not run
     - +16.6 / +15.7 ps
   * - cells in the final layout
     - 139,009
     - not counted
     - 143,768
   * - utilization of the core
     - 56.2%
     - not counted
     - 56.6%

Sign-off's figures come from ``signoff run --only slack,clocks,electrical``
on this layout. Both modes give the same hold figures. The routed repair
stopped 0.4 ps short of its 10 ps at a few endpoints, and sign-off's hold
at the fast corner rose from +3.9 to +5.7 ps.

The electrical check failed at four pins of the scan enable tree at the
slow corner, in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1624 s
           fail slew/func/SS: 4 pins over; worst load_slew26605/A 0.3222 ns (at most 0.32),
                u_chol.u_normalize_gate.u_icg/SE 0.3214 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1631 s

The flow's timer had these pins at 154 ps, because it leaves the slew of
a net that case analysis holds (``scan_en`` in both modes) untimed, so its
design repair never saw them. With the case analysis lifted, the flow reads
327 ps there, over the limit, as sign-off does. Run r12 lifts it around the
routed design repair. The DRC runs with new seeds that started on this
layout were stopped, since the next run changes it.
