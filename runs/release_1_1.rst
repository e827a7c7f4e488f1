Release 1.1
===========

Release 1.1 is commit fa1f440. It was built in a fresh clone of commit ac241ee with an empty build folder (run R6),
and checked in steps on that one build: ``make signoff``, then the faults check again with the two faults that
commit 0bd849e mended, then ``signoff run signoff/sac.toml --record``, whose figures commit fa1f440 holds, then
``signoff run signoff/sac.toml --release``, and ``make views`` with ``make check-views``. The commits after ac241ee
change only the faults' scripts, the recorded figures and documents, so the build is that of the release commit.
The layout tool ran on 4 threads (8 in detailed routing) and the sign-off command on 8. The final DEF is
byte-identical to that of run A16, built in the working tree.

==================================================  ===========
Step                                                Wall time
==================================================  ===========
``make signoff``, all of it                          58 min 6 s
``make signoff``: whole sign-off                     45 min 1 s
``signoff run --only faults``, after 0bd849e         1 min 45 s
``signoff run --record``                             53 min 6 s
``signoff run --release``                            43 min 33 s
``make views`` and ``make check-views``              0 min 33 s
==================================================  ===========

make signoff
------------

Every own check passed: the cell list on 14 checkpoints (none outside the list, SLVT 1.25% of logic at the end), the
floorplan check of the final layout (49 passed), the timing models (worst difference 1.28 ps at SS) and the
abstract (12 passed), the clock figures, the four-state reset check of the RTL, the synthesized netlist and the
routed netlist (seeds 1 to 3 each), scan shift through all 16 chains of the final database (0 mismatches), and the
equivalence of the synthesized and the routed netlist with the RTL. The whole sign-off printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 85 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  parasitics   3 of 3 items passed, 388 s
   PASS  electrical   13 of 13 items passed, 388 s
   PASS  slack        42 of 42 items passed, 394 s
   PASS  corners      11 of 11 items passed, 394 s
   PASS  grid         7 of 7 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  placement    4 of 4 items passed, 570 s
   PASS  macros       7 of 7 items passed, 682 s
   PASS  crossings    11 of 11 items passed, 1172 s
   PASS  coverage     3 of 3 items passed, 1179 s
   PASS  routing      6 of 6 items passed, 1468 s
   PASS  rtl          6 of 6 items passed, 1562 s
   PASS  bench        16 of 16 items passed, 1848 s
   PASS  gatesim      24 of 24 items passed, 2064 s
   PASS  drc          3 of 3 items passed, 2123 s
   PASS  mutants      2 of 2 items passed, 2237 s
   PASS  power        4 of 4 items passed, 2344 s
   PASS  clocks       16 of 16 items passed, 2429 s
   PASS  exceptions   3 of 3 items passed, 2429 s
   PASS  constrained  19 of 19 items passed, 2429 s
   PASS  sdc          21 of 21 items passed, 2430 s
   PASS  ir           2 of 2 items passed, 2701 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       8 of 10 items passed, 89 s
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL sac (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels

Two checks failed. ``record`` failed because the figures had moved from release 1.0's: the cell area (7,735 against
8,019.6 um²), the endpoints under exceptions (24,648 against 13,772) and the timed endpoints (51,135 against 41,386)
lie outside their 2%. ``faults`` failed because two faults no longer built on the new netlist, which counts as no
catch: the reset fault looked for the reset term in the gate before tracker valid bit 0, which synthesis for area
no longer builds that way, and the scan-enable fault could not move a pin of the enable's tree, which the layout now
marks dont_touch. Commit 0bd849e mended both (the reset fault now feeds the flop's D input from its own output, and
the scan-enable fault frees the net first), and ``signoff run signoff/sac.toml --only faults`` on the same build then
passed all 10 faults (105 s). The rest of the checks passed, among them setup +68.9 ps at SS and hold +7.2 ps at FF
in both modes, 20.52 mW, drop 0.68% on VDD and 0.98% on VSS, and mutants 28 of 30 and 20 of 20.

Record and release run
----------------------

``signoff run signoff/sac.toml --record -j 8`` on the same build wrote its figures to ``runs/signoff.csv`` and
printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 98 s
   PASS  size         2 of 2 items passed, 110 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  grid         7 of 7 items passed, 754 s
   PASS  macros       7 of 7 items passed, 819 s
   PASS  crossings    11 of 11 items passed, 1023 s
   PASS  bench        16 of 16 items passed, 1338 s
   PASS  rtl          6 of 6 items passed, 1470 s
   PASS  placement    4 of 4 items passed, 1479 s
   PASS  coverage     3 of 3 items passed, 1480 s
   PASS  parasitics   3 of 3 items passed, 1716 s
   PASS  electrical   13 of 13 items passed, 1717 s
   PASS  slack        42 of 42 items passed, 1720 s
   PASS  corners      11 of 11 items passed, 1721 s
   PASS  power        4 of 4 items passed, 1781 s
   PASS  routing      6 of 6 items passed, 2037 s
   PASS  gatesim      24 of 24 items passed, 2121 s
   PASS  drc          3 of 3 items passed, 2140 s
   PASS  mutants      2 of 2 items passed, 2266 s
   PASS  ir           2 of 2 items passed, 2354 s
   PASS  exceptions   3 of 3 items passed, 3064 s
   PASS  clocks       16 of 16 items passed, 3064 s
   PASS  constrained  19 of 19 items passed, 3064 s
   PASS  sdc          21 of 21 items passed, 3066 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 104 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/sac.toml --release -j 8`` then applied the release bars, with nothing in ``signoff/pending``
and the new figures recorded, and printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  placement    4 of 4 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 443 s
   PASS  parasitics   3 of 3 items passed, 754 s
   PASS  electrical   13 of 13 items passed, 754 s
   PASS  slack        42 of 42 items passed, 758 s
   PASS  corners      11 of 11 items passed, 758 s
   PASS  macros       7 of 7 items passed, 779 s
   PASS  crossings    11 of 11 items passed, 904 s
   PASS  routing      6 of 6 items passed, 1312 s
   PASS  coverage     3 of 3 items passed, 1414 s
   PASS  bench        16 of 16 items passed, 1503 s
   PASS  rtl          6 of 6 items passed, 1845 s
   PASS  power        4 of 4 items passed, 2026 s
   PASS  gatesim      24 of 24 items passed, 2170 s
   PASS  drc          3 of 3 items passed, 2222 s
   PASS  constrained  19 of 19 items passed, 2226 s
   PASS  exceptions   3 of 3 items passed, 2226 s
   PASS  clocks       16 of 16 items passed, 2226 s
   PASS  sdc          21 of 21 items passed, 2227 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  ir           2 of 2 items passed, 2485 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 112 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release and leaves no check out. Its figures equal those of the record run.

Views
-----

``make views`` found the timing models, the abstract and the constraints up to date and rebuilt nothing. ``make
check-views`` then passed::

   model check, slow corner: PASS
   model check, fast corner: PASS
   abstract check: 12 passed, 0 failed

The worst difference between a model and the routed block was 1.28 ps at SS and 0.90 ps at FF, both on
``apb_pwdata[0]`` setup, against the tolerance of 3 ps.

Growth from synthesis to the routed block
-----------------------------------------

``make cell-growth`` on the release build sorts every cell added or removed by stage and cause. Release 1.0's table
is in the record Sign-off from a clean checkout.

=================  ==================================================================  ======
Stage              Cause                                                               Cells
=================  ==================================================================  ======
5_scan_stitch      synthesized buffers removed                                         -16
6_detail_place     port buffers (557 functional, 33 scan)                              +590
6_detail_place     ``scan_en`` tree (147 leaves, 13 trunk buffers, 4 slew buffers)     +164
6_detail_place     slew repair buffers                                                 +934
6_detail_place     tie cells                                                           +9
7_repair           setup repair: 421 cells of rebuilt cones and 425 buffers for 795    -105
                   synthesized cells, and 156 slew buffers removed
8_cts              clock tree buffers                                                  +528
9_cts_repair       hold buffers (592 functional, 144 on shift paths)                   +736
9_cts_repair       setup repair: rebuilt cones and buffers for 514 synthesized cells,  +128
                   and 37 slew buffers removed
10_global_route    unneeded hold buffers removed (327 functional, 85 shift)            -412
12_eco             hold buffers added (44) and removed (10)                            +34
=================  ==================================================================  ======

From the 47,298 synthesized logic cells (47,306 with the SRAMs) the block grows by 2,590 to 49,888, against 6,339
in release 1.0. By cause over the whole flow, port buffers account for 590, the clock tree for 528, functional hold
buffers for 302, hold buffers on shift paths for 56, the ``scan_en`` tree for 164, tie cells for 11 and slew and
setup repair for the rest.

Not run
-------

- The protocol models are outside ``make signoff`` and were not run for the release.
- Capture at the shift rate is timed in shift mode, which holds only ``scan_mode`` at 1 and leaves ``scan_en``
  free. Every D, SI and SE pin of the scan flops is checked there against both 10 ns clocks, setup at SS and hold
  at FF (one such path in ``runs/release_1_1_shift_capture.txt``). Capture at the core clock rate with
  ``scan_mode`` high is not timed, and no test patterns were generated.
  This line was corrected for release 1.2. It said before that capture with ``scan_mode`` high is not timed.
- Power and wire length were not measured for the trials of the area recovery, only for the releases.
