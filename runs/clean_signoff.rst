Sign-off from a clean checkout
==============================

This run (R4) rebuilt the block from a fresh clone of commit 169f9a4 with one command, ``make signoff``, into an
empty build folder. It is the first run with the outline fixed in the floorplan settings, the post-route ECO stage
and the cell-list check of every checkpoint. The layout tool ran on 4 threads (8 in detailed routing) and the
sign-off command on 8.

=========================================  =======================
Step                                       Wall time
=========================================  =======================
cell list and synthesis                    0 min 42 s
floorplan to the ECO stage and fill        2 min 39 s
GDS merge and hand-off views               2 min 7 s
own checks, pictures and cell growth       3 min 36 s
whole sign-off                             37 min 49 s
all of ``make signoff``                    47 min 2 s
=========================================  =======================

Layout
------

The floorplan read the fixed core of 194.022 x 129.33 um and printed the starting utilization of the frozen
netlist on it::

   outline: 194.022 x 129.33 um (fixed), cells 7427.5 um2 (9881 flops at scan area), macros 5617.9 um2, utilization 51.99%

Its DEF is byte-identical to the one that the earlier flow derived from the same netlist, and every later stage gave
the same figures as run R3. The ECO stage found nothing to repair and saved the routed database unchanged::

   12_eco: setup WNS 57.0 ps (slow), TNS 0.0 ps, hold WNS 12.7 ps (fast), overflow 0, DRC 0, cells 54085 (1.2% SLVT), ...

Its repair path was tried on the routed database of this layout with margins of 80 ps for setup and 20 ps for hold.
It added 2,419 cells and resized 427, routed 5,737 nets again in 3.4 s with 0 router DRC markers, and moved setup
from +57.0 to +79.7 ps and hold from +12.7 to +19.9 ps. Fill then ran on its result. With the core clock cut to
900 ps (``tests/cases/eco_clock_900.sed``) the stage repaired setup from -154.0 to -74.4 ps and then stopped with
an error, as it must.

Own checks
----------

Every step of ``make signoff`` passed.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
cell list, 14 checkpoints   none outside the list at any checkpoint; SLVT 1.72% of logic at synthesis, 5.39%
                            at most (6_detail_place), 1.25% at the end
floorplan, final layout     49 passed, 0 failed (outline, die area 25,443.3 um², aspect, 52.0% starting
                            utilization, SRAM rows, keep-outs, pins, 16 chains, layers, M7 reservation)
timing models               slow and fast: every port group within 3 ps of the routed block, worst 1.33 ps
abstract                    12 passed, 0 failed
clock figures               written to ``build/views_check/clock_figures.rpt``
four-state reset            RTL and synthesized netlist, seeds 1 to 3, no unknown control output
scan shift                  16 chains on the final database, 0 mismatches
equivalence                 synthesized netlist and final netlist (scan held off) equal to the RTL
==========================  ===================================================================================

The cell-list table of the run, from ``build/reports/cell_list.txt``:

====================  ======  =======  ======
Checkpoint            Logic   Outside  SLVT
====================  ======  =======  ======
sac.v (synthesis)     47,746  0        1.72%
1_floorplan           47,746  0        1.72%
2_pdn                 47,746  0        1.72%
3_scan_swap           47,746  0        1.72%
4_place               50,028  0        4.22%
5_scan_stitch         50,012  0        4.22%
6_detail_place        50,697  0        5.39%
7_repair              50,323  0        1.23%
8_cts                 50,935  0        1.22%
9_cts_repair          53,400  0        1.26%
10_global_route       54,085  0        1.25%
11_detail_route       54,085  0        1.25%
12_eco                54,085  0        1.25%
final                 54,085  0        1.25%
====================  ======  =======  ======

The SLVT share is now taken over logic instances. Counted over every instance of the final DEF, fill included, it
read 0.68%, which hides the figure that the limit is about.

The floorplan check was seen to fail on a moved outline. With ``tests/cases/outline_moved.patch`` (a core 56 sites
wider) the floorplan built a 197.046 um core, and the check at that floorplan reported::

   FAIL  utilization: 51.2% at the floorplan, target 52.0%
   FAIL  aspect: core 197.046 x 129.330 um, 1.524:1
   FAIL  die area: 198.126 x 130.410 um, 25837.6 um2, goal 25430 to 25456 um2

Whole sign-off
--------------

``signoff run signoff/sac.toml -j 8`` ended in SIGNOFF PASS. The report's lines, in the order printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  placement    4 of 4 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  corners      11 of 11 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 319 s
   PASS  macros       7 of 7 items passed, 377 s
   PASS  crossings    9 of 9 items passed, 386 s
   PASS  rtl          6 of 6 items passed, 1195 s
   PASS  bench        16 of 16 items passed, 1512 s
   PASS  exceptions   3 of 3 items passed, 1734 s
   PASS  constrained  19 of 19 items passed, 1734 s
   PASS  clocks       16 of 16 items passed, 1734 s
   PASS  sdc          21 of 21 items passed, 1736 s
   PASS  power        4 of 4 items passed, 1794 s
   PASS  routing      6 of 6 items passed, 1837 s
   PASS  gatesim      24 of 24 items passed, 1928 s
   PASS  coverage     3 of 3 items passed, 2024 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  mutants      2 of 2 items passed, 2139 s
   PASS  ir           2 of 2 items passed, 2266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``faults`` was not applicable because commit 169f9a4 lists no fault yet. Against run R3 the figures did not move, and
``record`` passed on all 17 figures without a new recording.

==========================  ===================  ===================
Figure                      R3 (commit 2cda833)  R4 (commit 169f9a4)
==========================  ===================  ===================
setup slack, func, SS       +71.0 ps             +71.0 ps
hold slack, FF              +13.0 ps             +13.0 ps
synthesized cells           47,746               47,746
die area                    25,443 um²           25,443 um²
cell area                   8,019.6 um²          8,019.6 um²
wire length                 364,810 um           364,810 um
power                       20.893 mW            20.893 mW
IR drop VDD, VSS            0.64%, 0.93%         0.64%, 0.93%
coverage, lines, branches   99.5%, 98.8%         99.5%, 98.8%
mutants, all and control    28 of 30, 20 of 20   28 of 30, 20 of 20
==========================  ===================  ===================

The die area goal of the locked limits (25,430 to 25,456 um²) passed at 25,443 um². The worst setup path is still
bank 3's head age to ``aged_found``. The worst hold path at FF is a shift path between two occupancy flops
(``core_held`` to the next flop's SI), at +13.0 ps in both modes.

Growth from synthesis to the routed block
-----------------------------------------

The 47,746 synthesized cells (SRAMs left out) grow to 54,085 routed cells, 6,339 or 13% more. ``make cell-growth``
compares the instances of every checkpoint by name and master and sorts each added cell by its name and its
connections. About half of the growth serves scan.

=================  ==================================================================  ======
Stage              Cause                                                               Cells
=================  ==================================================================  ======
4_place            repair buffers of timing-driven global placement                    +2,078
4_place            buffer tree of ``scan_en``                                          +857
4_place            synthesized buffers removed                                         -653
5_scan_stitch      synthesized buffers removed                                         -16
6_detail_place     port buffers (588 functional, 33 scan)                              +621
6_detail_place     tie cells and slew buffers                                          +64
7_repair           setup repair: cones rebuilt and buffers exchanged                   -374
8_cts              clock tree buffers                                                  +612
9_cts_repair       hold buffers on shift paths only                                    +1,802
9_cts_repair       hold buffers on functional paths (67 also on shift paths)           +639
9_cts_repair       setup repair, net                                                   +24
10_global_route    hold buffers (423 on shift paths, 261 functional) and one slew      +685
                   buffer
11_detail_route    none                                                                0
12_eco, final      none                                                                0
=================  ==================================================================  ======

By cause over the whole flow, hold buffers that end only on a scan flop's SI pin or a scan output account for 2,225
cells, the ``scan_en`` tree for 854, functional hold buffers for 900, the clock tree for 612, port buffers for 621 and
tie cells for 46. Setup and slew repair add 1,081 net, after the 1,448 synthesized cells that it removed or
replaced. Besides the added cells, 9,881 flops became scan flops of
the same name, and repair changed the threshold voltage of 16,006 cells and the size or function of 4,449. These
figures are the baseline for later area recovery.

Not run
-------

- The protocol models (``make model``) are not part of ``make signoff`` and were not run again.
- The four-state reset check of the routed netlist was not run. It covers the RTL and the synthesized netlist.
- Capture at the shift rate is timed in shift mode, which holds only ``scan_mode`` at 1 and leaves ``scan_en``
  free. Every D, SI and SE pin of the scan flops is checked there against both 10 ns clocks, setup at SS and hold
  at FF (one such path in ``runs/release_1_1_shift_capture.txt``). Capture at the core clock rate with
  ``scan_mode`` high is not timed, and no test patterns were generated.
  This line was corrected for release 1.2. It said before that capture with ``scan_mode`` high is not timed.
