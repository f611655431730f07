r22: scan enable pads in the repair round, release 3.0 signed off
=================================================================

Run r22 is run r21 built again from the repair round on sign-off's
parasitics, with one change of the round. Sign-off's slack check of run
r21 gave hold +7.2 ps, under the goal of release 1.2's +8.8 ps, and the
goals check could not pass with it. The RTL, constraints and every stage
up to the routed layout before the round are those of run r21, and they
were rebuilt byte for byte (``make views`` on a new machine gave run r21's
views).

Cause
-----

Every shift-mode endpoint at FF under 9.5 ps was a scan enable pin, 62 in
all. None of them had been padded. Before the round they stood at 10.5 to
12.3 ps in sign-off's timing, so above the round's 10 ps margin. The round
padded the 106 pins that were under it, and each pad took its pin off its
leaf net of the ``scan_en`` tree. Those nets were routed again, lighter and
shorter, so their other pins were reached earlier. On the worst end,
``u_cov_acc.g_store_slot[1].g_store_entry[14].entry_data[62]/SE``, sign-off
reports at FF in shift:

.. code-block:: text

   before the round   max_cap8207/Y  32  34.4604  20.8389  23.8970  220.1813
                      .../SE                       21.6291   2.0738  222.2551
                      library hold time             4.8554           10.8556 slack (MET)
   after the round    max_cap8207/Y  32  21.7148  14.8879  21.5919  217.8810
                      .../SE                       15.2567   1.2190  219.1000
                      library hold time             5.2977            7.2453 slack (MET)

The leaf net fell from 34.5 to 21.7 fF. The pin's arrival came 3.2 ps
earlier, and its sharper slew raised the hold time by 0.4 ps. Across all
31,299 scan enable ends, the pins that were not padded lost up to 4.0 ps
where they had started at 10 to 14 ps, and every pin that had started at
14 ps or more ended at 11.5 ps or more.

Fix
---

The round pads each scan enable pin whose hold slack is under
``ROUND_SCAN_ENABLE_MARGIN``, 16 ps, with a delay cell of its own. Hold
repair of the logic keeps its 10 ps margin. The run was made again from
the round: 327 pins padded, 4,211 cells changed, 8,109 nets routed again,
0 routing and 0 antenna violations.

.. list-table:: Sign-off's timing of runs r21 and r22
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run r21
     - Run r22
     - Goal
   * - Setup, SS, worst mode
     - +28.5 ps
     - +28.5 ps
     - +26.6 ps
   * - Hold, FF, functional mode
     - +12.0 ps
     - +12.0 ps
     -
   * - Hold, FF, shift
     - +7.2 ps
     - +9.4 ps
     - +8.8 ps
   * - Scan enable pins padded by the round
     - 106
     - 327
     -
   * - Cells of the final layout
     - 150,125
     - 150,346
     -

The worst hold of run r22 is still a scan enable pin, ``scan_en`` to
``u_sdft.stage2_re[2][10]/SE`` at FF in shift. The flow's own timing of the
final layout is setup +21.3 ps and hold +12.1 ps, as in run r21, because
the flow's final report times the functional mode with ``scan_en`` held.

Sign-off
--------

The own checks passed on the layout of run r22 in the working build: power
ratios 8.9% idle, 22.0% partial and 13.9% idle with the SRAMs, no SRAM
clock edge at idle, both clock reports (1,074 pins, none outside 44.5 ps),
equivalence of the final netlist with the RTL, four-state, scan shift
through nine chains, spares (71 islands, largest distance 20.52 um), SLVT
14.3% and utilization 57.5%, and the clock gating test. The whole sign-off
run with ``--record`` then passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 785 s
   PASS  ir           2 of 2 items passed, 2129 s
   PASS  drc          3 of 3 items passed, 2869 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       18 of 18 items passed, 337 s
   SIGNOFF PASS pucch_det: 30 passed; not applicable: frozen, antenna, levels, record

Static drop 1.21% on VDD and 1.06% on VSS, 53.84 mW on sign-off's
workload, 137 crossings, coverage 99.25% of lines and 98.44% of branches,
mutants 28 of 30 and 17 of 20 in control.

Its 19 figures went to ``runs/signoff.csv``, committed as ``bfbd62f``. The
release run, ``make signoff`` in a fresh clone of ``bfbd62f`` beside the
locked copy with an empty build folder, took 84 minutes. It rebuilt the
final netlist, DEF, SPEF and all seven views byte for byte, passed every
own check, and sign-off found its figures equal to the record:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

Not run on run r22: the DRC draws with seeds other than sign-off's
default. The LEF abstract, both pin tables and both SDC views equal run
r21's, and the Liberty views change.
