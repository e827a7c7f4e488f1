Release 1.2
===========

Release 1.2 is commit 51e0e8c. Its base is the layout of release 1.1 with 46 clusters of spare cells (record Spare
cells in the base layout), and its hand-off is that base with the class 3 redirect made in metal alone (record Class
3 redirect as a metal-only ECO). Two clean clones were built, each with an empty build folder, and each build was
checked in steps: ``make signoff``, which builds the base and the ECO, runs every own check of both and both sign-
off configurations, and then the release runs of the sign-off command on the same build. The layout tool ran on 4
threads (8 in detailed routing) and the sign-off command on 12.

- Run R7, a clone of commit f096cea. Every own check passed, the base's sign-off ended in SIGNOFF PASS, and the
  ECO's sign-off passed every check but ``record``, which found no row for ``sac-eco`` in ``runs/signoff.csv``: the
  ECO's configuration had not been recorded before. ``signoff run signoff/sac.toml --release`` passed on that
  build, and ``signoff run signoff/sac_eco.toml --record`` wrote the ECO's fifteen figures, which commit 51e0e8c holds
  and nothing else.
- Run R8, a clone of commit 51e0e8c. ``make signoff`` ended in SIGNOFF PASS for both configurations in one run, with
  every own check passing and all eleven faults caught, and both release runs passed on that build. R8 is the
  release.

The final DEFs of the base and of the ECO in R8 are byte-identical to those of R7 (``cmp``), and R7's base equals
run B2 of the working tree in each of the fifteen figures that ``runs/signoff.csv`` records for the base, to the
rounding of that file.

==================================================  ============  ============
Step                                                R7            R8
==================================================  ============  ============
``make signoff``, all of it                         44 min 13 s   55 min 18 s
``signoff run signoff/sac.toml --release``          19 min 34 s   23 min 13 s
``signoff run signoff/sac_eco.toml --record``       20 min 35 s   not run
``signoff run signoff/sac_eco.toml --release``      not run       23 min 37 s
==================================================  ============  ============

make signoff
------------

In R8, as in R7, every own check passed. On the base: the cell list on 15 checkpoints (none outside the list, SLVT
1.62% of logic at the end), the floorplan check of the final layout (49 passed), the timing models (worst
difference 1.33 ps at SS and 0.99 ps at FF, both on ``apb_pwdata[0]`` setup) and the abstract (12 passed), the clock
figures, the four-state reset check of the RTL, the synthesized netlist and the routed netlist (seeds 1 to 3 each),
scan shift through all 16 chains of the final database (0 mismatches), and the equivalence of the synthesized and
the routed netlist with the RTL. On the ECO: the patched copy (four patches applied), the cell list of the patched
RTL's synthesis (47,255 logic instances, none outside the list, SLVT 1.36%), the equivalence of that synthesis and of
the ECO's routed netlist with the patched RTL (both proved, exit 0), the four-state reset check of the ECO's routed
netlist (seeds 1 to 3), scan shift through its 16 chains (0 mismatches), the views written from the ECO's database
and their checks (the same worst differences, abstract 12 passed), and its picture.

The base's sign-off printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  slack        42 of 42 items passed, 211 s
   PASS  corners      11 of 11 items passed, 212 s
   PASS  crossings    11 of 11 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  grid         7 of 7 items passed, 291 s
   PASS  bench        16 of 16 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  macros       7 of 7 items passed, 587 s
   PASS  routing      6 of 6 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  drc          3 of 3 items passed, 769 s
   PASS  power        4 of 4 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  exceptions   3 of 3 items passed, 1154 s
   PASS  constrained  19 of 19 items passed, 1154 s
   PASS  clocks       16 of 16 items passed, 1154 s
   PASS  sdc          21 of 21 items passed, 1154 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 113 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO's sign-off printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  crossings    11 of 11 items passed, 203 s
   PASS  frozen       17 of 17 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        42 of 42 items passed, 240 s
   PASS  corners      11 of 11 items passed, 246 s
   PASS  macros       7 of 7 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  rtl          6 of 6 items passed, 476 s
   PASS  bench        16 of 16 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 716 s
   PASS  routing      6 of 6 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  power        4 of 4 items passed, 944 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  exceptions   3 of 3 items passed, 1214 s
   PASS  clocks       16 of 16 items passed, 1215 s
   PASS  constrained  19 of 19 items passed, 1215 s
   PASS  sdc          21 of 21 items passed, 1216 s
   PASS  ir           2 of 2 items passed, 1277 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 123 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-eco: 31 passed; not applicable: antenna, rebuilt, levels

Its ``frozen`` check found no change to the ports, pins, pin order, outline, base layers, clock tree or placement
and none on V4 and M5 to M9, and counted 9 nets rerouted. Its goals held 0 cells added, removed, resized and moved,
and its one fault, the base's routed netlist put in place of the ECO's, failed the equivalence with the patched RTL
as it should. The ten faults of the base were all caught.

Release runs
------------

``signoff run signoff/sac.toml --release -j 12`` on R8's build printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    11 of 11 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 230 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  corners      11 of 11 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  bench        16 of 16 items passed, 681 s
   PASS  coverage     3 of 3 items passed, 751 s
   PASS  rtl          6 of 6 items passed, 754 s
   PASS  macros       7 of 7 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  drc          3 of 3 items passed, 849 s
   PASS  routing      6 of 6 items passed, 889 s
   PASS  power        4 of 4 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  exceptions   3 of 3 items passed, 1274 s
   PASS  clocks       16 of 16 items passed, 1274 s
   PASS  constrained  19 of 19 items passed, 1275 s
   PASS  sdc          21 of 21 items passed, 1275 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 102 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/sac_eco.toml --release -j 12`` on the same build printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 205 s
   PASS  slack        42 of 42 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  corners      11 of 11 items passed, 218 s
   PASS  crossings    11 of 11 items passed, 224 s
   PASS  frozen       17 of 17 items passed, 228 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  rtl          6 of 6 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 581 s
   PASS  routing      6 of 6 items passed, 688 s
   PASS  macros       7 of 7 items passed, 714 s
   PASS  bench        16 of 16 items passed, 786 s
   PASS  gatesim      24 of 24 items passed, 860 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1185 s
   PASS  exceptions   3 of 3 items passed, 1290 s
   PASS  clocks       16 of 16 items passed, 1290 s
   PASS  constrained  19 of 19 items passed, 1291 s
   PASS  sdc          21 of 21 items passed, 1291 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 110 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-eco: 31 passed; not applicable: antenna, rebuilt, levels

Both reports mark the run as a release and leave no check out. Their figures equal those of the ``make signoff`` run.

Figures
-------

From R8's sign-off reports, setup at SS in func mode, hold at FF in both modes.

=============================================  ======================  ======================  ======================
Figure                                         Release 1.1 (R6)        Base of 1.2             ECO of 1.2
=============================================  ======================  ======================  ======================
placed logic cells (spares apart)              49,888                  49,791 and 690          49,791 and 690
setup slack at SS                              +68.9 ps                +68.7 ps                +68.7 ps
hold slack at FF                               +7.2 ps                 +6.8 ps                 +6.8 ps
shift setup at SS                              +867 ps                 +865 ps                 +865 ps
total power at the workload                    20.52 mW                20.50 mW                20.50 mW
power: internal, switching, leakage            4.47, 3.00, 1.05 mW     4.49, 2.96, 1.06 mW     4.49, 2.96, 1.06 mW
wire length                                    372.0 mm                372.9 mm                373.0 mm
vias                                           n/a                     524,055                 524,126
IR drop, VDD and VSS                           0.68%, 0.98%            0.76%, 1.08%            0.76%, 1.08%
mutants caught                                 28 of 30, 20 of 20      28 of 30, 20 of 20      28 of 30, 20 of 20
=============================================  ======================  ======================  ======================

The ECO adds 136 um of wire (61 um on M2, 68 um on M3 and 6 um on M4) and 71 vias, and its power differs from the
base's by 0.002 mW. The worst setup and hold slacks equal the base's, and the changed path keeps +771.8 ps at SS by
the flow's timer.

Views
-----

``make signoff`` wrote the ECO's views with ``make eco-views`` and checked them with ``make eco-check-views``. After
the release runs, ``make eco-views eco-check-views`` on R8's build found the views up to date, rebuilt nothing, and
checked them again::

   model check, slow corner: PASS
   model check, fast corner: PASS
   abstract check: 12 passed, 0 failed

The clock figures of the ECO's database were taken with ``make clock-figures`` and the ECO's paths on R7's build,
whose ECO netlist, DEF and SPEF are byte-identical to R8's. They equal the base's but for the latest SRAM clock
arrival at FF (123.7 against 123.6 ps), and stand in the integration notes, section Clocks and resets.

Not run
-------

- The protocol models are outside ``make signoff`` and were not run for the release.
- The ECO's release run was not made on R7's build, and the ECO's record run not on R8's: R8 compares against the
  figures that R7 recorded.
- The testbench of the patched copy runs only under the sign-off command's ``bench`` check of the ECO's
  configuration; CI runs the base's bench alone.
- Capture at the core clock rate with ``scan_mode`` high is not timed, and no test patterns were generated (record
  Release 1.1, Not run).
