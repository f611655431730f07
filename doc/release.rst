Release notes of pucch_det 1.0
==============================

Release 1.0 of ``pucch_det`` is the routed layout of run r12: the RTL
frozen at commit ``b2ba919``, laid out by the flow of commit ``f3f455a``.
Sign-off's whole run on it ends SIGNOFF PASS, both when its figures were
recorded and at the release bars, where nothing may stand open, and the
project's own checks pass. The release commit is the one that carries these
notes.

Views
-----

The views in ``views/`` are committed and are rebuilt bit for bit by
``make views`` from the committed sources. Sign-off's rebuilt check held
each of them to the rebuilt copy in the release run.

.. list-table:: Committed views (run r12)
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``pucch_det.lef``
     - ``0f3b21231866e05b60de433cd64a900c42b5232effa8fa2aab20ad286aa8ce96``
   * - ``pucch_det_slow.lib``
     - ``b6140dea407168f7f157c2d96214a25bbf5337f39549af46a575a15fff89de48``
   * - ``pucch_det_fast.lib``
     - ``d816f67a625ef1d4d9d448ef12b0689fffcd12235ec67a01a067b1a0cd06b0a3``
   * - ``pucch_det_func.sdc``
     - ``950059650ebc1524f62e9904e4b65d53b0fad07fb312355751516b7a1dc109a4``
   * - ``pucch_det_shift.sdc``
     - ``698923c3520e050188f658b5f9b436865f7913ba93e8d4bac14c0a211d9dbee0``
   * - ``south_pins.csv``
     - ``611864ba20cbf9ca71a4746b6720cbaccac0f20fdcb9b35e79505154452b9dfd``
   * - ``north_pins.csv``
     - ``261dda816564d17bf4b834f314439122d89cf00e2115dd9cf5ccda171a685743``

``make view-timing`` times every port on the flat layout and on each
Liberty view alone: the views lie within 0.8 ps of the flat timing at SS
and 0.6 ps at FF. Their arcs carry no derate (see the integration notes).

The netlist, the parasitics, the DEF and the GDS are not committed. ``make
views`` rebuilds them under ``build/flow`` from the committed sources. The
checksums below are those of run r12. The GDS carries the time at which it
was written, so a rebuild gives another checksum for it alone. ``make
views`` in a fresh clone of commit ``7ab43d6`` with an empty build folder
ran every stage from synthesis in 10 minutes on eight threads, and gave the
synthesized netlist, the final netlist, the SPEF, the DEF and all seven
views equal byte for byte to those below.

.. list-table:: Rebuilt files (run r12)
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/final.v``
     - 26,209,603
     - ``75ac1e25679d21aca463b6a6c86387cd024f4e9532a2ddafd4f45376b4f76dac``
   * - ``build/flow/final.spef``
     - 171,273,910
     - ``8d4cd6464f4a55eb9026812602f4de09d29860778a76985b9e0b54ca1e80a9dc``
   * - ``build/flow/final.def``
     - 170,744,284
     - ``396b5e669b8ec2400b046fc9974475d82a1ae562b75ab4981f4d8dcd8648f449``
   * - ``build/flow/final.gds``
     - 186,726,008
     - ``d5d5d0fc6fc8d0b5362ada7ade9f23f7e1d6e4fd6a2332e2c04824d6f355245b``
   * - ``build/flow/synth/synth.v``
     - 15,673,553
     - ``39302e53191175566fa0f3d6124e7876a38a8b5b5dbd929f10f0afb79c6a194c``

Sign-off
--------

Two whole runs of ``signoff run signoff/pucch_det.toml`` were made on this
layout, in ``func`` and ``shift`` at the SS, TT and FF corners.

- ``make signoff-run SIGNOFF_FLAGS=--record`` ended SIGNOFF PASS: 30
  checks passed, and frozen, antenna, levels and record had nothing to
  judge. Its figures are in ``runs/signoff.csv``.
- ``make signoff`` ran the project's own checks, which all passed, and then
  sign-off with ``--release``, which ended SIGNOFF PASS (95 minutes on
  seven cores). The checkout was that of commit ``0fb3f88``, and later
  commits change documents only. Its build folder held the layout of run
  r12, built from the same sources, so the stage keys matched and no stage
  of the flow ran again.

.. code-block:: text

   signoff: power
   ratios: ok   idle is 8.1% of full load, allowed 15%
   ratios: ok   partial is 21.4% of full load, allowed 25%
   signoff: clock-report
   clock_report: PASS
   signoff: equivalence-final
   equivalence: PASS
   signoff: four-state
   four state: PASS
   signoff: scan-shift
   scan shift: PASS
   vt_share: PASS, SLVT is 15.6% of 143769 standard cells, allowed 35%
   utilization: PASS, 56.6% of the core, plan 53%, allowed 51 to 62%
   signoff: gating
   gating: PASS
   signoff: sign-off release run
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 902 s
   PASS  drc          3 of 3 items passed, 4134 s
   PASS  mutants      2 of 2 items passed, 4283 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 219 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pucch_det: 31 passed; not applicable: frozen, antenna, levels

At the release bars nothing may stand in ``signoff/pending``, which is
empty. The faults check planted eleven faults: one for each of the
project's own checks and the five mutants that the bench does not catch,
each caught by the clock gating test. Frozen, antenna and levels have
nothing to judge: nothing is frozen, the kit has no antenna rules, and no
macro is a hardened block.

Figures against the specification
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 26 30 12

   * - Target
     - Specification
     - Release 1.0
     - Source
   * - ``core_clk`` at SS (0.63 V, 100 C)
     - 889 ps, setup uncertainty 27 ps
     - setup WNS +28.8 ps, TNS 0
     - sign-off
   * - Hold at SS and FF
     - met with 8 ps uncertainty
     - +15.7 ps at SS, +5.7 ps at FF
     - sign-off
   * - ``cfg_clk``
     - 200 MHz, asynchronous
     - setup +1.93 ns, hold +9.0 ps (flow)
     - worst paths
   * - Scan shift mode
     - 100 MHz, both clocks
     - setup +6.45 ns at SS, hold +5.7 ps at FF
     - sign-off
   * - South inputs
     - 355 ps outside
     - at least 139.5 ps of slack (``res_ready``)
     - worst paths
   * - South outputs
     - 400 ps outside
     - at least 165.9 ps of slack (``smp_ready``)
     - worst paths
   * - North register port
     - 2.5 ns outside
     - at least 1.93 ns of slack
     - worst paths
   * - Layers
     - M1 to M7 for signals, M8 and M9 power
     - signals on M2 to M7, 0 router violations
     - sign-off
   * - Outline
     - 3:2, long edge south, fixed at RTL freeze, die at most 64,050 um2
     - die 308.880 x 207.360 um, 64,049 um2
     - sign-off
   * - Utilization
     - 53% at the start
     - 51.8% at the start, 56.6% routed
     - own check
   * - Static IR drop, counting 4 mW per grid SRAM and 1 mW per table SRAM
     - 3% per rail
     - 2.10% VSS, 1.92% VDD
     - sign-off
   * - SLVT share
     - at most 35% of cells
     - 15.6% of 143,769
     - own check
   * - Idle standard-cell power
     - at most 15% of full load
     - 8.1% of 20.169 mW
     - own check
   * - Partial-load standard-cell power
     - at most 25% of full load
     - 21.4%
     - own check
   * - RB interval at 4 lanes
     - one RB every 256 cycles
     - 222 cycles
     - testbench
   * - Slot latency at 4 lanes
     - 12,000 cycles
     - 10,257 cycles, worst slot of any run
     - testbench
   * - Synthesized cells
     - at most 1.5 times the planned 100,000
     - 112,393
     - sign-off
   * - Clock at port registers and SRAMs
     - within 44.5 ps of the mean register
     - port registers -25.7 to +10.5 ps, SRAMs -11.8 to -0.6 ps
     - own check
   * - Function
     - bit-exact with the reference model
     - 12 bench runs pass on the RTL, and on the synthesized and the final
       netlist from three random starts and all ones. The equivalence
       checker proves the final netlist equal to the RTL (own check).
       Sign-off's rtl check proves 91,763 of 92,979 compare points and
       holds the other 1,216 over 20,000 random cycles
     - sign-off, own check
   * - Coverage
     - 90% of lines and branches
     - 99.2% and 98.5%
     - sign-off
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 16 of 20; the five left caught by the clock gating test
     - sign-off, own check
   * - DRC
     - no class of error beyond a stock block's
     - none, in five draws covering 354 of 651 windows
     - sign-off
   * - LVS
     - every pin on its net
     - pass (metal traced to the cells' pins; the kit has no LVS deck)
     - sign-off

DRC with other windows
----------------------

Sign-off's DRC runs the kit's deck on a draw of 131 of the die's 651
windows, and ``--seed`` draws others. Besides the draw of the whole runs
(seed 0), four more draws ran on the layout of release 1.0, each with
``signoff run signoff/pucch_det.toml --only drc --seed N`` into its own
folder. ``scripts/drc_windows.py`` counts the distinct windows from the
window files that each run leaves.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Seed
     - Result
     - New windows
     - Windows so far
     - Markers in stock rules, not judged
   * - 0
     - pass
     - 131
     - 131
     - 83,691 in 13 rules
   * - 1
     - pass
     - 84
     - 215
     - 84,507 in 12 rules
   * - 2
     - pass
     - 64
     - 279
     - 88,458 in 13 rules
   * - 3
     - pass
     - 41
     - 320
     - 84,781 in 12 rules
   * - 4
     - pass
     - 34
     - 354
     - 85,037 in 12 rules

No draw found a marker in a rule beyond those that stock blocks break, so
354 of the 651 windows (54%) are clean, and nothing needed a fix. The other
297 windows were not checked. Each extra draw took 60 to 85 minutes on two
or three cores beside other runs, and about 5 GB.

Open items
----------

- The back-end unit test keeps one listed miss (the scale check, 1 of 266
  decisions). The two scaled runs are equal through the factorization and
  part where z is rounded to 16 bits. A block exponent on the samples would
  remove it, but it changes the specified arithmetic and the frozen RTL
  (Verification of pucch_det, section Known misses).
- Mutant 93 is caught by the clock gating test only after a power-up at all
  ones. The equivalence checker's proof that it changes no output ended with
  no answer.
- The block is almost three times the planned 50,000 cells.
- The SRAM clock pins toggle in every cycle, idle included: 32.6 mW of SRAM
  power at the typical corner, from typical-only views.
- SRAM timing, SRAM power and the drop analysis rest on typical-only SRAM
  views and are estimates. The SRAMs have no layout in the GDS.
- A change of ``scan_en`` is timed in neither mode, because each mode holds
  it by case analysis.
