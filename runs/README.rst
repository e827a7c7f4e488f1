Runs
====

Each row is a run that decided something. Setup is read at SS (0.63 V, 100 C) and hold at FF, by the flow's
own timer unless the row says sign-off. Cells exclude taps and fill. Utilization counts cells, taps and macros
over the core. A dash means the stage did not produce the figure. Records of the runs are beside this table.

=====  ============================  ================  =========  ========  ========  ========  =====  ======  ========
Run    RTL and depth                 Stage reached     WNS SS     TNS SS    Hold FF   Overflow  DRC    Cells   Area um2
=====  ============================  ================  =========  ========  ========  ========  =====  ======  ========
S1     2623d95, TRACKER_DEPTH 32     synthesis         -186 ps    n/a       n/a       n/a       n/a    45,338  12,082
P1     2623d95, 32                   placement repair  +49.9 ps   0         n/a       0         n/a    48,045  n/a
R1     2623d95, 32                   routed, filled    +46.2 ps   0         +11.7 ps  0         0      52,169  n/a
S2     timing changes, 24            synthesis         n/a        n/a       n/a       n/a       n/a    47,754  n/a
P2     timing changes, 24            placement repair  +49.3 ps   0         n/a       0         n/a    50,023  n/a
R2     timing changes, 24            routed, filled    +60.0 ps   0         +12.6 ps  0         0      54,769  n/a
R3     53f39bc (frozen), 24          routed, filled    +57.0 ps   0         +12.7 ps  0         0      54,085  n/a
R3     same, by sign-off             SIGNOFF PASS      +71.0 ps   0         +13.0 ps  n/a       0      54,085  n/a
R4     53f39bc, flow 169f9a4         ECO, filled       +57.0 ps   0         +12.7 ps  0         0      54,085  n/a
R4     same, by sign-off             SIGNOFF PASS      +71.0 ps   0         +13.0 ps  n/a       0      54,085  n/a
R5     53f39bc, release f778903      ECO, filled       +57.0 ps   0         +12.7 ps  0         0      54,085  n/a
R5     same, by sign-off --release   SIGNOFF PASS      +71.0 ps   0         +13.0 ps  n/a       0      54,085  n/a
A1     53f39bc, 24                   ECO, filled       +68.4 ps   0         +8.4 ps   0         0      51,418  n/a
A2     53f39bc, 24                   ECO, filled       +41.7 ps   0         +10.1 ps  0         0      51,519  n/a
A3     ea22b14, 24                   ECO, filled       +30.1 ps   0         +9.3 ps   0         0      50,656  n/a
A4     ea22b14, 24                   ECO, filled       +36.6 ps   0         +9.7 ps   0         0      50,786  n/a
A5     ea22b14, 24                   ECO, filled       +20.8 ps   0         +9.9 ps   0         0      50,740  n/a
A6     ea22b14, 24                   ECO, filled       +61.3 ps   0         +7.1 ps   0         0      50,448  n/a
A7     ea22b14, 24                   ECO, filled       +61.2 ps   0         +9.8 ps   0         0      50,599  n/a
A8     ea22b14, 24                   ECO, filled       +61.8 ps   0         +8.0 ps   0         0      50,559  n/a
A9     ea22b14, 24                   ECO, filled       +57.9 ps   0         +8.5 ps   0         0      50,726  n/a
A10    ea22b14, 24                   ECO, filled       +67.8 ps   0         +10.5 ps  0         0      50,807  n/a
A11    ea22b14, 24                   ECO, filled       +61.8 ps   0         +9.4 ps   0         0      50,380  n/a
A11b   ea22b14, 24                   ECO, filled       +37.5 ps   0         +9.7 ps   0         0      50,618  n/a
A12    ea22b14, 24                   ECO, filled       +62.4 ps   0         +8.2 ps   0         0      50,168  n/a
A13    ea22b14, 24                   ECO, filled       +59.1 ps   0         +8.6 ps   0         0      50,020  n/a
A14    ea22b14, 24                   ECO, filled       +38.1 ps   0         +7.9 ps   0         0      49,838  n/a
A15    ea22b14, 24                   ECO, filled       +59.1 ps   0         +6.8 ps   0         0      49,977  n/a
A16    ea22b14, 24                   ECO, filled       +59.5 ps   0         +8.4 ps   0         0      49,888  n/a
R6     ea22b14, release ac241ee      ECO, filled       +59.5 ps   0         +8.4 ps   0         0      49,888  n/a
R6     same, by sign-off --release   SIGNOFF PASS      +68.9 ps   0         +7.2 ps   n/a       0      49,888  n/a
B1     ea22b14, spares 810           ECO, filled       +62.5 ps   0         +7.6 ps   0         0      50,102  n/a
B2     ea22b14, spares 690           ECO, filled       +56.1 ps   0         +8.5 ps   0         0      49,791  n/a
B2     same, by sign-off --record    SIGNOFF PASS      +68.7 ps   0         +6.8 ps   n/a       0      49,791  n/a
E1     class 3 ECO on B2             metal ECO         +56.1 ps   0         +8.5 ps   0         0      49,791  n/a
R7     clone of f096cea              metal ECO         +56.1 ps   0         +8.5 ps   0         0      49,791  n/a
R7     base, by sign-off --release   SIGNOFF PASS      +68.7 ps   0         +6.8 ps   n/a       0      49,791  n/a
R7     ECO, by sign-off --record     SIGNOFF PASS      +68.7 ps   0         +6.8 ps   n/a       0      49,791  n/a
R8     release 1.2, clone 51e0e8c    metal ECO         +56.1 ps   0         +8.5 ps   0         0      49,791  n/a
R8     base, by sign-off --release   SIGNOFF PASS      +68.7 ps   0         +6.8 ps   n/a       0      49,791  n/a
R8     ECO, by sign-off --release    SIGNOFF PASS      +68.7 ps   0         +6.8 ps   n/a       0      49,791  n/a
G1     08f2a65, flow at 1000 ps      routed, filled    +37.9 ps   0         +7.4 ps   0         0      49,955  n/a
G1     same, sign-off timing 1 GHz   timing only       +55.1 ps   0         +8.0 ps   n/a       n/a    49,955  n/a
G2     29916f0, scan_en from pclk    routed, filled    +53.8 ps   0         +6.0 ps   0         0      49,860  n/a
G2     same, sign-off timing 1 GHz   timing only       +65.8 ps   0         +6.2 ps   n/a       n/a    49,860  n/a
G3a    G2, full adder cell barred    routed, filled    +49.9 ps   0         +7.5 ps   0         0      52,333  n/a
G3     6660d6e, APB fields later     routed, filled    +40.6 ps   0         +6.6 ps   0         0      49,966  n/a
G3     same, sign-off timing 1 GHz   timing only       +50.8 ps   0         +4.9 ps   n/a       n/a    49,966  n/a
R9     clone of 31f2039              routed, filled    +40.6 ps   0         +6.6 ps   0         0      49,966  n/a
R9     1 GHz, sign-off --record      SIGNOFF PASS      +50.8 ps   0         +4.9 ps   n/a       0      49,966  n/a
R9     900 MHz, sign-off --record    SIGNOFF PASS      +161.8 ps  0         +4.9 ps   n/a       0      49,966  n/a
R10    release 2.0, clone b6c4935    routed, filled    +40.6 ps   0         +6.6 ps   0         0      49,966  n/a
R10    1 GHz, sign-off --release     SIGNOFF PASS      +50.8 ps   0         +4.9 ps   n/a       0      49,966  n/a
R10    900 MHz, sign-off --release   SIGNOFF PASS      +161.8 ps  0         +4.9 ps   n/a       0      49,966  n/a
W1     w128 floorplan A, cee77d7     global route      -0.6 ps    -0.6 ps   -12.7 ps  0         n/a    50,131  n/a
W2     w128 floorplan B, cee77d7     global route      +19.1 ps   0         +8.0 ps   0         n/a    50,349  n/a
W3     w128 B, sign-off at 1.000 ns  SIGNOFF FAIL      +47.5 ps   0         +7.2 ps   n/a       0      50,402  n/a
R11    base 3.0, clone 7fe0956       routed, filled    +62.5 ps   0         +6.8 ps   0         0      50,256  n/a
R11    base 1 GHz, --record          SIGNOFF PASS      +69.7 ps   0         +5.0 ps   n/a       0      50,256  n/a
R11    base 900 MHz, --record        SIGNOFF PASS      +180.7 ps  0         +5.0 ps   n/a       0      50,256  n/a
R11    w128 3.0, clone 7fe0956       routed, filled    +41.1 ps   0         +7.5 ps   0         0      50,402  n/a
R11    w128, sign-off --record       SIGNOFF PASS      +47.5 ps   0         +7.2 ps   n/a       0      50,402  n/a
R11    base 1 GHz, --release         SIGNOFF PASS      +69.7 ps   0         +5.0 ps   n/a       0      50,256  n/a
R11    base 900 MHz, --release       SIGNOFF PASS      +180.7 ps  0         +5.0 ps   n/a       0      50,256  n/a
R11    w128, sign-off --release      SIGNOFF PASS      +47.5 ps   0         +7.2 ps   n/a       0      50,402  n/a
V1     81f7ca7 base, working build   routed, filled    +58.8 ps   0         +6.8 ps   0         0      50,232  n/a
V1     base 1 GHz, --record          SIGNOFF PASS      +62.5 ps   0         +5.3 ps   n/a       0      50,232  n/a
V2     81f7ca7 w128, working build   routed, filled    +52.9 ps   0         +6.9 ps   0         0      50,064  n/a
V2     w128, sign-off --record       SIGNOFF PASS      +62.4 ps   0         +6.2 ps   n/a       0      50,064  n/a
R12    3.1 rehearsal, clone 46a3500  make signoff      n/a        n/a       n/a       n/a       n/a    n/a     n/a
R12    all three, --record           SIGNOFF PASS      +62.5 ps   0         +5.3 ps   n/a       0      50,232  n/a
R13    base 3.1, clone 82e15e0       routed, filled    +58.8 ps   0         +6.8 ps   0         0      50,232  n/a
R13    base 1 GHz, --record          SIGNOFF PASS      +62.5 ps   0         +5.3 ps   n/a       0      50,232  n/a
R13    base 900 MHz, --record        SIGNOFF PASS      +173.5 ps  0         +5.3 ps   n/a       0      50,232  n/a
R13    w128 3.1, clone 82e15e0       routed, filled    +52.9 ps   0         +6.9 ps   0         0      50,064  n/a
R13    w128, sign-off --record       SIGNOFF PASS      +62.4 ps   0         +6.2 ps   n/a       0      50,064  n/a
R13    base 1 GHz, --release         SIGNOFF PASS      +62.5 ps   0         +5.3 ps   n/a       0      50,232  n/a
R13    base 900 MHz, --release       SIGNOFF PASS      +173.5 ps  0         +5.3 ps   n/a       0      50,232  n/a
R13    w128, sign-off --release      SIGNOFF PASS      +62.4 ps   0         +6.2 ps   n/a       0      50,064  n/a
V3     2eb49b6 base, working build   routed, filled    +44.3 ps   0         +7.7 ps   0         0      51,063  n/a
V3     same, sign-off timing 1 GHz   timing only       +60.4 ps   0         +7.1 ps   n/a       n/a    51,063  n/a
V4     2eb49b6 w128, working build   routed, filled    +46.1 ps   0         +8.1 ps   0         0      51,368  n/a
R14    base 3.2, clone 8acc703       routed, filled    +44.3 ps   0         +7.7 ps   0         0      51,063  n/a
R14    base 1 GHz, --record          SIGNOFF PASS      +60.4 ps   0         +7.1 ps   n/a       0      51,063  n/a
R14    base 900 MHz, --record        SIGNOFF PASS      +171.4 ps  0         +7.1 ps   n/a       0      51,063  n/a
R14    w128 3.2, clone 8acc703       routed, filled    +46.1 ps   0         +8.1 ps   0         0      51,368  n/a
R14    w128, sign-off --record       SIGNOFF FAIL      n/a        n/a       n/a       n/a       n/a    51,368  n/a
R15    w128 3.2, clone dda68bb       routed, filled    +38.9 ps   0         +7.9 ps   0         0      51,374  n/a
R15    w128, sign-off --record       SIGNOFF PASS      +41.6 ps   0         +6.8 ps   n/a       0      51,374  n/a
R15    w128, sign-off --release      SIGNOFF PASS      +41.6 ps   0         +6.8 ps   n/a       0      51,374  n/a
R15    base 1 GHz, --release         SIGNOFF PASS      +60.4 ps   0         +7.1 ps   n/a       0      51,063  n/a
=====  ============================  ================  =========  ========  ========  ========  =====  ======  ========

R2 failed static IR drop on VSS (24.85%) because the ground straps on M7 were dropped; R3 is the same RTL on the
mended power grid. Runs A1 to A16 are the area-recovery trials of release 1.1, each with the changes of the rows
above it that were kept; A14 is A13 at a second placement seed, and A15's routed netlist was not equivalent to the
RTL. From A3 on, the RTL is ea22b14 (the verdict without reserved registers), and A9 and the runs from A13 on
synthesize it for area. B1 and B2 add spare cells, which the cell column leaves out, and E1 is the metal-only change
of release 1.2 on B2's final database (its RTL is ea22b14 with the patches of ``eco/qos3_redirect``). R7 and R8 are
clean clones that built the base and the ECO with ``make signoff``; their rows give the ECO's database by the flow's
timer, then each configuration by the sign-off command. R7's ECO sign-off failed only its record check, which had no
figures for it yet, and its record run wrote them; R8 is release 1.2.

Runs G1 to G3 build release 2.0 at 1.000 ns; their sign-off rows are ``signoff run --only timing`` at 1 GHz, which
times but runs no other check. G3a is a trial that was not kept, and G3 is the release layout. R9 and R10 are clean clones that built release 2.0 with
``make signoff``; their rows give the layout by the flow's timer at 1 GHz, then each grade by the sign-off command. R9
recorded both grades' figures, and R10 is release 2.0.

Runs W1 and W2 lay out the derivative (one 256x128 SRAM in each bank) in floorplans A and B through global route
with the same netlist; their cells leave out the spares. W3 is the first whole sign-off of the derivative's layout,
which failed only on the testbench's reset_core run at 1.000 ns (and the checks that repeat that run) and on its
record check, which had no figures for it yet. R11 is a clean clone that built both products with ``make signoff``;
its rows give each layout by the flow's timer at 1 GHz, then each configuration by the sign-off command. R11 is
release 3.0.

V1 and V2 lay out release 3.1 on a working build and sign off its 1 GHz configurations there. R12 and R13 are clean
clones that built release 3.1 with ``make signoff``. R12's sign-offs all passed (its second row gives the base at 1
GHz; the derivative's figures equal R13's), but one own step failed, the proof against release 2.0's RTL that the
release's function change ends. R13, with that step left out, passed whole, and is release 3.1.

V3 and V4 lay out release 3.2's RTL on a working build, and V3's second row times the base's 1 GHz configuration
there (``signoff run --only slack,electrical,crossings,clocks``). R14 is a clean clone that built release 3.2 with
``make signoff``; its layouts equal the working build's by every figure of the flow's stage summary. Its base
sign-offs passed, and the derivative's failed the electrical check on one input without a port buffer, which the
flow's removal of spare hold buffers had left. R15 is a clean clone of the mended flow that built and signed off
the derivative; the base built there equals R14's.

Records:

- ``synth.rst``: synthesis settings, cells by unit at depths 24, 32 and 48, and the paths that set the clock (S1).
- ``layout_tree_to_gds.rst``: the clock tree of the SRAM clocks, and every stage from the tree to GDS (R1).
- ``first_signoff.rst``: the rebuild at depth 24 with the timing changes, the ground-grid fault that the first whole
  sign-off found, and the whole sign-off of the mended layout (S2, P2, R2, R3).
- ``clean_signoff.rst``: ``make signoff`` from a clean clone with the fixed outline, the ECO stage and the cell-list
  check of every checkpoint, and the growth of the cell count by stage and cause (R4).
- ``release.rst``: release 1.0, ``make signoff`` with the planted faults, the release run and the view checks in a
  clean clone of the release commit (R5).
- ``area_recovery.rst``: the area and power recovery of release 1.1, cause by cause, with the trials that were not
  kept and the placement guides in ``trials/`` (A1 to A16).
- ``release_1_1.rst``: release 1.1, ``make signoff``, the whole sign-off that recorded its figures, the release run
  and the view checks in a clean clone of the release commit (R6). ``release_1_1_shift_capture.txt`` is one
  functional capture path of that build in shift mode.
- ``spare_cells.rst``: the spare clusters of the base of release 1.2, with the figures before and after (B1, B2).
- ``eco_qos3_redirect.rst``: the class 3 redirect as a metal-only ECO, its point of change, spares, nets and layers,
  with the attempts that came first (E1).
- ``release_1_2.rst``: release 1.2, ``make signoff`` of the base and the ECO, the record run of the ECO and the
  release runs of both configurations in clean clones (R7, R8).

- ``closing_1ghz.rst``: the failing paths of the 1.2 layout at 1.000 ns by class, what closed them, the runs of
  release 2.0 and the attempts that were not kept (G1 to G3).
- ``release_2_0.rst``: release 2.0, ``make signoff`` with both grades' sign-offs, the record and release runs in
  clean clones, the threshold voltage mix and the growth of the cell count (R9, R10).
- ``equiv_release_2_0.rst``: the RTL of release 2.0 proved equal to the base RTL with the bank memory level.
- ``w128_floorplan.rst``: the derivative's floorplans A and B compared at global route, with their pictures
  ``w128_floorplan_a.png`` and ``w128_floorplan_b.png`` (W1, W2).
- ``bench_1ghz.rst``: the testbench at 1.000 ns, and why its run reset_core fails there (W3).
- ``w128_closure.rst``: the derivative's paths by class, the SRAM clock measured on both products, what failed on
  the way, and its cells against the base's.
- ``release_3_0.rst``: release 3.0, ``make signoff`` of both products with the three sign-offs, the record and
  release runs, and the two products' power and IR drop side by side (R11).
- ``release_3_1_working.rst``: release 3.1's layouts and sign-offs on a working build, before the clean-clone run
  (V1, V2).
- ``release_3_1.rst``: release 3.1, ``make signoff`` of both products with the three sign-offs, the record and
  release runs, the figures and power against release 3.0, and the SRAM estimate (R12, R13).
- ``bench_drain_workload.rst``: the drain rule in the reference model, the backlog of 16 full queues under a request
  in every cycle with its bound and release 3.0's failure, and the deferring power workload's figures at both
  periods.
- ``release_3_2.rst``: release 3.2, the three function faults of release 3.1 with the bench's verdicts on its RTL,
  the cost of the mends, ``make signoff`` of both products with the three sign-offs and the release runs (V3, V4,
  R14, R15).
- ``bench_crossing.rst``: the testbench's runs of the configuration crossing under each reset, the directed writes
  of every configuration register, release 3.0's failure on them, the expectations that rested on the clock ratio
  or the refill phase, the seed sweep (``make bench-seeds``), and the credits after a short ``rst_n``.

The pictures ``sac_layout.png`` and ``sac_w128_layout.png`` (the final layouts without the power grid, ``make
picture``) and ``sac_units.png`` and ``sac_w128_units.png`` (the placements by unit, ``make unit-picture``, spare
clusters in black) are generated from run R14 for the base and run R15 for the derivative. Those of earlier releases
stand at their commits.
