Release 1.0
===========

Release 1.0 is commit f778903, tagged ``v1.0``. It was built in a fresh clone of that commit with an empty build
folder (run R5), in three steps: ``make signoff``, then ``signoff run signoff/sac.toml --release`` on the same
build, then ``make views`` and ``make check-views``. The layout tool ran on 4 threads (8 in detailed routing) and the
sign-off command on 8.

==================================================  ===========
Step                                                Wall time
==================================================  ===========
``make signoff``: cell list and synthesis           0 min 54 s
``make signoff``: floorplan to the ECO stage, fill   2 min 51 s
``make signoff``: GDS merge and hand-off views       2 min 11 s
``make signoff``: own checks, pictures, growth       4 min 13 s
``make signoff``: whole sign-off                     49 min 7 s
``make signoff`` in all                              59 min 16 s
``signoff run signoff/sac.toml --release``           49 min 46 s
``make views`` and ``make check-views``              0 min 30 s
==================================================  ===========

The build is the same as run R4's: the final DEF is byte-identical, the cell-list table and the clock figures are
equal, and every sign-off figure is the same. The GDS differs from R4's only in its time stamp.

make signoff
------------

Every own check passed (cell list on 14 checkpoints, floorplan check of the final layout, timing models and
abstract, clock figures, four-state reset, scan shift through 16 chains, equivalence of both netlists), and the
whole sign-off printed::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  grid         7 of 7 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  placement    4 of 4 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  macros       7 of 7 items passed, 701 s
   PASS  crossings    9 of 9 items passed, 716 s
   PASS  routing      6 of 6 items passed, 1144 s
   PASS  coverage     3 of 3 items passed, 1155 s
   PASS  bench        16 of 16 items passed, 1229 s
   PASS  rtl          6 of 6 items passed, 1239 s
   PASS  parasitics   3 of 3 items passed, 1336 s
   PASS  electrical   13 of 13 items passed, 1336 s
   PASS  slack        42 of 42 items passed, 1339 s
   PASS  corners      11 of 11 items passed, 1339 s
   PASS  power        4 of 4 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 1731 s
   PASS  gatesim      24 of 24 items passed, 1744 s
   PASS  mutants      2 of 2 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 2000 s
   PASS  exceptions   3 of 3 items passed, 2834 s
   PASS  clocks       16 of 16 items passed, 2835 s
   PASS  constrained  19 of 19 items passed, 2835 s
   PASS  sdc          21 of 21 items passed, 2837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 94 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

This is the first whole run with ``faults``. Each of the nine faults of the own checks was planted in a copy of the
project and its build, and each check passed on the clean copy and failed on the planted one (94 s in all):

==========================  ======================================================================
Fault                       What the check printed on it
==========================  ======================================================================
cells_unapproved            ``check_cells: FAIL 2 instances outside the approved list``
cells_slvt_share            ``check_cells: FAIL SLVT share 50.00% is over 32%``
floorplan_pin_east          ``FAIL  west pins:``
floorplan_sram_turned       ``FAIL  bank 2 orientation:``
scan_enable_tied            ``scan shift: FAIL``
reset_x_tracker_valid       ``reset x rtl seed 1: FAIL``
model_hold_scaled_slow      ``model check, slow corner: FAIL``
model_hold_scaled_fast      ``model check, fast corner: FAIL``
abstract_blocked_track      ``FAIL  reserved M7 tracks:``
==========================  ======================================================================

Release run
-----------

``signoff run signoff/sac.toml --release -j 8`` on the same build applied the release bars, with nothing in
``signoff/pending``. The report marks the run as a release, leaves no check out, and printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  placement    4 of 4 items passed, 365 s
   PASS  grid         7 of 7 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  crossings    9 of 9 items passed, 512 s
   PASS  macros       7 of 7 items passed, 869 s
   PASS  rtl          6 of 6 items passed, 958 s
   PASS  bench        16 of 16 items passed, 1070 s
   PASS  electrical   13 of 13 items passed, 1372 s
   PASS  parasitics   3 of 3 items passed, 1376 s
   PASS  slack        42 of 42 items passed, 1380 s
   PASS  corners      11 of 11 items passed, 1380 s
   PASS  coverage     3 of 3 items passed, 1454 s
   PASS  power        4 of 4 items passed, 2012 s
   PASS  routing      6 of 6 items passed, 2090 s
   PASS  gatesim      24 of 24 items passed, 2093 s
   PASS  drc          3 of 3 items passed, 2115 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  ir           2 of 2 items passed, 2512 s
   PASS  clocks       16 of 16 items passed, 2873 s
   PASS  exceptions   3 of 3 items passed, 2874 s
   PASS  constrained  19 of 19 items passed, 2874 s
   PASS  sdc          21 of 21 items passed, 2875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 95 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of the ``make signoff`` run and of R4 (setup +71.0 ps at SS, hold +13.0 ps at FF, die area
25,443 um², 20.9 mW, drop 0.64% on VDD and 0.93% on VSS), so ``runs/signoff.csv`` was not recorded again.

Views
-----

``make views`` found the timing models, the abstract and the constraints up to date and rebuilt nothing. ``make
check-views`` then passed::

   model check, slow corner: PASS
   model check, fast corner: PASS
   abstract check: 12 passed, 0 failed

The worst difference between a model and the routed block was 1.33 ps at SS and 1.00 ps at FF, both on
``apb_pwdata[0]`` setup, against the tolerance of 3 ps.

Not run
-------

- The protocol models are outside ``make signoff`` and were not run for the release.
- The four-state reset check of the routed netlist and a fault of the reset check on a netlist were not run. The
  reset check covers the RTL and the synthesized netlist, and its fault is planted in the RTL.
- Capture at the shift rate is timed in shift mode, which holds only ``scan_mode`` at 1 and leaves ``scan_en``
  free. Every D, SI and SE pin of the scan flops is checked there against both 10 ns clocks, setup at SS and hold
  at FF (one such path in ``runs/release_1_1_shift_capture.txt``). Capture at the core clock rate with
  ``scan_mode`` high is not timed, and no test patterns were generated.
  This line was corrected for release 1.2. It said before that capture with ``scan_mode`` high is not timed.
