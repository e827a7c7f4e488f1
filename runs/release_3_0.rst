Release 3.0
===========

Release 3.0 is commit 9645809: both products built from one clean checkout, the base signed off at 1 GHz
(``signoff/sac_1ghz.toml``, ``sac-1ghz``) and at 900 MHz (``signoff/sac.toml``, ``sac``) on its layout, and the
derivative with one 256x128 SRAM in each bank signed off at 1 GHz (``signoff/sac_w128.toml``, ``sac-w128``) on its
own. Run R11 is a clean clone of commit 7fe0956 with an empty build folder, the layout tool on 4 threads (8 in
detailed routing) and the sign-off command on 10 jobs.

- ``make signoff SIGNOFF_ARGS=--record`` built both layouts, ran every own check of each, and then the three
  sign-offs. All three ended in SIGNOFF PASS, every own step passed, and every fault was caught (11 of 11 of
  ``sac``, 2 of 2 of ``sac-1ghz``, 2 of 2 of ``sac-w128``). Each sign-off wrote its fifteen figures to
  ``runs/signoff.csv`` instead of comparing them (the record check is then not applicable), since
  ``sac-w128`` had none and the base's had moved with its new layout. Commit 9645809 holds that file and differs
  from 7fe0956 in nothing else.
- The release runs of the three configurations then ran on that build, with the recorded figures in place, so that
  the clone's tree was that of commit 9645809. All three passed. R11 is the release.

R11's final DEF, SPEF, synthesized netlist, abstract and slow timing model are byte-identical, for both products, to
those of the working build on which the derivative's floorplan and closure were judged (``sha256sum``).

==================================================  ============
Step                                                R11
==================================================  ============
``make signoff SIGNOFF_ARGS=--record``, all of it   70 min 43 s
``signoff run signoff/sac_1ghz.toml --release``     23 min 48 s
``signoff run signoff/sac.toml --release``          21 min 36 s
``signoff run signoff/sac_w128.toml --release``     26 min 09 s
==================================================  ============

make signoff
------------

Every own step passed for both products: the cell list on 14 checkpoints (none outside the list; SLVT 6.29% of the
base's logic and 2.70% of the derivative's at the end), the floorplan check of the final layout (50 passed in the
base, 46 in the derivative), the timing models against the routed block at 1000 ps and, for the base, 1111 ps
(worst difference 0.62 ps at SS and 0.30 ps at FF in the base, 0.73 and 0.40 ps in the derivative) and the
abstract (12 passed each), the clock figures, the four-state reset check of the RTL, the synthesized and the routed
netlist (seeds 1 to 3 each), scan shift through all 16 chains of the final database (0 mismatches), the hold from
``scan_en`` in shift (+65.4 ps to the ``clk`` and +111.1 ps to the ``pclk`` registers in the base, +48.5 and
+127.9 ps in the derivative), the equivalence of the synthesized and the routed netlist with the RTL, the pictures
and the cell growth. The base also ran ``make equiv-release``, which proved the RTL of release 2.0 equal to its RTL,
and the derivative ``make check-abstract-pins``, which found its abstract equal to the base's pin by pin::

   abstract pins: PASS 674 pins (672 signal, supply VDD VSS), outline 195.102 x 130.410 um, edges west 357, east 196, south 119, north 0, all the same in both

The sign-off lines of the release runs are below; those of ``make signoff`` were the same but for the record check.

In R11, the 1 GHz release run of the base (``signoff run signoff/sac_1ghz.toml --release -j 10``) printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  macros       7 of 7 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  crossings    11 of 11 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  slack        42 of 42 items passed, 375 s
   PASS  corners      11 of 11 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 620 s
   PASS  bench        16 of 16 items passed, 625 s
   PASS  routing      6 of 6 items passed, 791 s
   PASS  rtl          6 of 6 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 801 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  power        4 of 4 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  clocks       16 of 16 items passed, 1404 s
   PASS  constrained  19 of 19 items passed, 1404 s
   PASS  exceptions   3 of 3 items passed, 1404 s
   PASS  sdc          21 of 21 items passed, 1404 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 900 MHz release run (``signoff/sac.toml``) and the derivative's (``signoff/sac_w128.toml``) passed the same
checks, and ended::

   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sac-w128: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative's goals check holds seven goals, the base's three: its die width (195.10 um, 195.05 to 195.15) and
height (130.41 um, 130.36 to 130.46) against the base's slot, beside the die area and the throughput. Its faults
check planted ``abstract_pin_moved`` (``FAIL  pin ms_fill_valid:``) and ``floorplan_w128_sram_r0`` (``FAIL  bank 1
orientation:``), and the base's 900 MHz configuration the eleven faults of the base's own checks.

Power and IR drop of the two products
-------------------------------------

Design review row D3 asks for the derivative's power and drop beside the base's. Sign-off measures both at the
typical corner in the workload run at 1 GHz, and adds each SRAM's allowance (1.5 mW for a 256x64, 3.2 mW for a
256x128) to its Liberty power. The workload defers no request (its fill levels stay at 31 or below), so no SRAM is
written or read. Their clock, enable, address and read data pins have zero activity, and only their write data
pins toggle with write enable low, for which the power report gives nothing. Each SRAM's Liberty power is then its
leakage of 0.129 mW alone, and the figures carry no SRAM access energy.

==============================  ====================  ====================
Figure at the workload, 1 GHz   base (sac-1ghz)       derivative (sac-w128)
==============================  ====================  ====================
total power                     21.51 mW              21.82 mW
internal, switching, leakage    5.10, 3.33, 1.09 mW   5.09, 3.39, 0.55 mW
SRAMs                           8 x 1.629 = 13.03 mW  4 x 3.329 = 13.32 mW
clock network                   1.94 mW               2.07 mW
IR drop, VDD                    0.62% (4.36 mV)       0.81% (5.68 mV)
IR drop, VSS                    0.92% (6.47 mV)       1.03% (7.19 mV)
==============================  ====================  ====================

The derivative draws 0.31 mW more. Its SRAMs count 0.28 mW more than the base's: 4 x 3.2 mW of allowance is 0.8
mW more than 8 x 1.5 mW, and four leakages fewer take 0.52 mW off. Its clock network draws 0.12 mW more, with 102
more tree buffers (record Closing the derivative at 1 GHz). Its drop is higher on both rails, with the worst points
near the north edge between the two SRAM pairs (x = 87.6 and 106.8 um); the cause was not analysed. Both stay under
a third of the 3% limit. The 900 MHz grade of the base measured 20.68 mW and 0.59% and 0.88%.

Small items
-----------

- ``tests/cases/eco_clock_900.sed`` was run once on the base's detailed route of this build: with the core clock at
  900 ps, the ECO stage repaired setup from -37.5 to +5.9 ps (325 cells added, 883 resized) and passed, so the
  file no longer showed the stage's error. It was replaced by ``eco_clock_800.sed``, with which the stage went from
  -137.5 to -99.9 ps and stopped with its error (commit e11ce7b).
- The layout period is set once, in ``flow/settings.tcl``; the Makefile reads it (and the SRAM master) from there.
- CI (``.ci/run`` in a clean clone of 7fe0956 with ``env -i`` and only ``PATH`` and ``HOME``) passed in 977 s, with
  the run of R11 beside it on the same machine, and in 1,078 s in a clean clone of b6daf4b, the commit that
  completes this record, with nothing beside it.

Not checked: neither layout was compared at a second placement seed, and the testbench ran at 1.111 ns in every
sign-off (record Testbench at the 1 GHz period).
