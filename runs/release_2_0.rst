Release 2.0
===========

Release 2.0 is commit b6c4935: the layout of record Closing the 1 GHz grade (run G3), built from a clean checkout and
signed off at 1 GHz (``signoff/sac_1ghz.toml``, ``sac-1ghz``) and at 900 MHz (``signoff/sac.toml``, ``sac``) on the
same build. Two clean clones were built, each with an empty build folder. The layout tool ran on 4 threads (8 in
detailed routing).

- Run R9, a clone of commit 31f2039, ran ``make signoff SIGNOFF_ARGS=--record`` with the sign-off command on 8 jobs.
  Every own check passed, both sign-offs passed every check, and each wrote its fifteen figures to
  ``runs/signoff.csv`` instead of comparing them (the record check is then not applicable), since the 1 GHz
  configuration had none and the 900 MHz figures had moved with the new layout. Commit b6c4935 holds the file.
- Run R10, a clone of commit b6c4935, ran ``make signoff`` and then the release runs of both configurations, with
  the sign-off command on 12 jobs. ``make signoff`` ended in SIGNOFF PASS for both configurations in one run, 30
  checks each with the record check comparing against R9's figures, with every own step passing and every fault
  caught (2 of 2 of ``sac-1ghz``, 11 of 11 of ``sac``). Both release runs passed on that build. R10 is the release.

The final DEF, SPEF and synthesized netlist of R9 are byte-identical to those of run G3 (``cmp``). R10's final DEF,
SPEF, netlists, timing models, abstract, grade SDCs and pictures are byte-identical to R9's, and its GDS differs from
R9's only in 243 time stamps (``scripts/compare_gds.py``).

==================================================  ============  ============
Step                                                R9            R10
==================================================  ============  ============
``make signoff``, all of it                         44 min 02 s   38 min 32 s
``signoff run signoff/sac_1ghz.toml --release``     not run       15 min 18 s
``signoff run signoff/sac.toml --release``          not run       19 min 04 s
==================================================  ============  ============

make signoff
------------

Every own step passed in R9 and in R10. The steps are the cell list on 14 checkpoints (none outside the list, SLVT
5.79% of logic at the end), the floorplan check of the final layout (49 passed), the timing models against the
routed block at 1000 and 1111 ps (worst difference 0.62 ps at SS and 0.43 ps at FF at both periods) and the abstract
(12 passed), the clock figures, the four-state reset check of the RTL, the synthesized and the routed netlist (seeds
1 to 3 each), scan shift through all 16 chains of the final database (0 mismatches), the hold from ``scan_en`` in
shift (+88.7 ps to 9,361 ``clk`` registers and +155.9 ps to 477 ``pclk`` registers), the equivalence of the
synthesized and the routed netlist with the RTL, the pictures, the cell growth and the threshold voltage mix. With
no ECO in ``eco/``, make signoff ran no ECO step.

In R10, the 1 GHz sign-off (``signoff run signoff/sac_1ghz.toml -j 12``) printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  macros       7 of 7 items passed, 153 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  rtl          6 of 6 items passed, 373 s
   PASS  crossings    11 of 11 items passed, 389 s
   PASS  routing      6 of 6 items passed, 419 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  bench        16 of 16 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 697 s
   PASS  ir           2 of 2 items passed, 705 s
   PASS  clocks       16 of 16 items passed, 965 s
   PASS  constrained  19 of 19 items passed, 965 s
   PASS  exceptions   3 of 3 items passed, 965 s
   PASS  sdc          21 of 21 items passed, 966 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and the 900 MHz sign-off (``signoff run signoff/sac.toml -j 12``) printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        42 of 42 items passed, 165 s
   PASS  corners      11 of 11 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 174 s
   PASS  crossings    11 of 11 items passed, 184 s
   PASS  placement    4 of 4 items passed, 197 s
   PASS  macros       7 of 7 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 301 s
   PASS  bench        16 of 16 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  gatesim      24 of 24 items passed, 639 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 942 s
   PASS  constrained  19 of 19 items passed, 943 s
   PASS  exceptions   3 of 3 items passed, 943 s
   PASS  sdc          21 of 21 items passed, 943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 65 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The two faults of ``sac-1ghz`` are the damaged timing models checked at 1000 ps. The eleven of ``sac`` are the cell
list (two), the floorplan (two), scan shift, the ``scan_en`` hold check with its ``pclk`` input delay removed, the
four-state reset check of the RTL and of the routed netlist, the damaged timing models at 1111 ps (two) and the
abstract with a reserved track blocked. Each was caught.

Release runs
------------

``signoff run signoff/sac_1ghz.toml --release -j 12`` on R10's build printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  corners      11 of 11 items passed, 161 s
   PASS  slack        42 of 42 items passed, 162 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  crossings    11 of 11 items passed, 311 s
   PASS  macros       7 of 7 items passed, 448 s
   PASS  coverage     3 of 3 items passed, 455 s
   PASS  bench        16 of 16 items passed, 513 s
   PASS  rtl          6 of 6 items passed, 545 s
   PASS  routing      6 of 6 items passed, 552 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  drc          3 of 3 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  power        4 of 4 items passed, 720 s
   PASS  clocks       16 of 16 items passed, 862 s
   PASS  constrained  19 of 19 items passed, 862 s
   PASS  exceptions   3 of 3 items passed, 862 s
   PASS  sdc          21 of 21 items passed, 862 s
   PASS  ir           2 of 2 items passed, 897 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/sac.toml --release -j 12`` on the same build printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  grid         7 of 7 items passed, 201 s
   PASS  crossings    11 of 11 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  macros       7 of 7 items passed, 326 s
   PASS  rtl          6 of 6 items passed, 332 s
   PASS  bench        16 of 16 items passed, 381 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  drc          3 of 3 items passed, 633 s
   PASS  power        4 of 4 items passed, 666 s
   PASS  routing      6 of 6 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 709 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  clocks       16 of 16 items passed, 1060 s
   PASS  exceptions   3 of 3 items passed, 1060 s
   PASS  sdc          21 of 21 items passed, 1060 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 74 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

=========================================  ====================  ====================  ====================
Figure                                     Release 1.2 (R8)      2.0 at 1 GHz          2.0 at 900 MHz
=========================================  ====================  ====================  ====================
period                                     1.111 ns              1.000 ns              1.111 ns
setup slack at SS, func                    +68.7 ps              +50.8 ps              +161.8 ps
hold slack at FF, both modes               +6.8 ps               +4.9 ps               +4.9 ps
setup slack at SS, shift                   +865 ps               +733 ps               +844 ps
power at the workload                      20.50 mW              21.71 mW              20.85 mW
internal, switching, leakage               4.49, 2.96, 1.06 mW   5.24, 3.38, 1.08 mW   4.72, 3.04, 1.08 mW
clock power                                                      2.13 mW               1.92 mW
static IR drop (VDD, VSS)                  0.76%, 1.08%          0.74%, 1.02%          0.69%, 0.97%
clock skew                                 42.1 ps               33.1 ps               33.1 ps
wire length                                372.9 mm              385.4 mm              the same layout
synthesized cells                          47,298                47,359                the same layout
logic cells, spares apart                  49,791                49,966                the same layout
spare cells                                690 (46 clusters)     630 (42 clusters)     the same layout
SLVT share of logic                        1.62%                 5.79%                 the same layout
=========================================  ====================  ====================  ====================

Every 2.0 figure comes from R9's sign-offs and own checks, and R10's sign-offs printed the same figures.

Threshold voltages
------------------

``make vt-mix`` reads the 1 GHz sign-off's power report of every instance (typical corner, the workload at 1 GHz)
and groups the logic by threshold voltage. Release 1.2's figures come from the same report of its run R8 at 900 MHz.

=======  ===============  ===============  ========================  ========================
Vt       1.2 cells        2.0 cells        1.2 leakage (TT)          2.0 leakage (TT)
=======  ===============  ===============  ========================  ========================
RVT      45,592 (90.3%)   38,298 (75.7%)   6.9 uW                    5.9 uW
LVT      4,071 (8.1%)     9,367 (18.5%)    6.5 uW                    13.0 uW
SLVT     818 (1.6%)       2,931 (5.8%)     10.6 uW                   34.8 uW
=======  ===============  ===============  ========================  ========================

The faster mix costs 29.7 uW more logic leakage at the typical corner, 24 to 54 uW in all. Against the block's
1.08 mW of leakage, which is the eight SRAMs' 1.03 mW in nearly all, that is 2.7%, and 0.14% of the total power at
1 GHz. SLVT sits where repair put it: the share was 2.24% after synthesis, rose to 8.97% after the repair that
follows the clock tree and fell to 5.78% once the repair on global routes took cells back where the extracted slack
allowed.

Growth of the cell count
------------------------

``make cell-growth`` on R9 reconciled every stage with the count. From synthesis (47,359) to the final layout
(50,596 with the spares) the block grew by 3,237 cells:

================  ======  ================================================================================
Stage             Change  Causes (added, removed)
================  ======  ================================================================================
scan stitch       -16     synthesized cells removed
detail place      +2,320  927 slew repair buffers and 7 more on the ``scan_en`` tree, 630 spare cells, 557 port
                          buffers of functional ports, 155 ``scan_en`` tree buffers, 33 scan port buffers, 10
                          tie cells, 1 repair buffer
repair            -207    219 rebuilt logic cones against 424 synthesized cells and 2 slew buffers removed
clock tree        +660    clock tree buffers
tree repair       +803    635 hold buffers on functional paths, 167 on shift paths, 1 on both
global route      -238    432 rebuilt logic cones net, 361 hold buffers and 308 synthesized cells removed
post-route ECO    -85     85 hold buffers that the extracted wires showed unneeded
================  ======  ================================================================================

The logic cells without spares are 49,966, within the release's 52,000, against 49,791 in release 1.2.
Synthesis gave 61 cells more than 1.2 (the class 3 redirect and the mapping for 1 GHz), and the layout 115 more in
all. By cause, from ``scripts/cell_growth.py`` on both final layouts: 314 more rebuilt logic cones, where repair
restructured logic for the 1 GHz paths, 64 more clock tree buffers and 18 more hold buffers, against 204 fewer
synthesized cells kept, 60 fewer spare cells and 17 fewer slew repair buffers.

What was not checked
--------------------

- Leakage at the slow corner was not measured. The threshold voltage figures are at the sign-off's typical corner.
- The 900 MHz grade's power is the workload at 1.111 ns on the same layout; no power target was set for it.
