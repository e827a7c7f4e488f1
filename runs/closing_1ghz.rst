Closing the 1 GHz grade
=======================

Release 2.0 lays the block out again on the outline of release 1.2 and closes it at 1.000 ns. This record gives the
failing paths of the 1.2 layout at that period by class, what each class needed, the runs that led to the release
layout (G1 to G3) and the attempts that were not kept. Setup is read at SS and hold at FF. Figures marked "flow"
come from the layout tool's own timer on its extracted wires, the others from the sign-off command.

The paths at 1 GHz
------------------

``make path-classes`` times a routed layout at the slow corner under the functional constraints with ``scan_en`` at
0, as sign-off's functional mode does, and sorts every setup endpoint under a bound by the unit where its worst path
starts, the unit where it ends and the kind of end. For each class it gives the worst path's cells by threshold
voltage and the distance from its start to its end. Run on the final database of release 1.2 (run R8) at 1000 ps
with a bound of 0, it found 138 failing endpoints in 16 classes::

   from unit      to unit        end                   count    worst  worst path
   bank           bank           SRAM address             26    -54.9  20 cells (R 12, L 3, SL 4), 111 um
   bank           bank           clock gate enable         6    -51.3  20 cells (R 12, L 5, SL 3), 16 um
   occupancy      bank           SRAM address             36    -43.1  19 cells (R 13, L 2, SL 3), 58 um
   drain_arbiter  bank           flop                      2    -42.8  23 cells (R 11, L 3, SL 9), 69 um
   policy         mesh_out       flop                      5    -42.5  22 cells (R 16, L 4, SL 2), 105 um

The sign-off of release 1.2 at 1.111 ns had counted 99 endpoints with less than 111 ps. The two counts come from
different timers and were not reconciled.

Every class had the same make-up: 14 to 23 cells, half or more of them RVT in 14 of the 16 classes, over the
floorplan's distances. The 1.2 layout had been synthesized, placed and repaired for 1.111 ns, where these paths met
with 50 to 110 ps to spare, so nothing had spent faster cells on them. None of the classes pointed at a wire long
enough for a floorplan change or at logic deeper than the plan's timing budget allows. The clock tree was built as
before, and its skew by sign-off fell from 42.1 ps in release 1.2 to 32.7 ps in run G2. The fix is to build
the layout for the grade. The flow's settings take the core period of 1000 ps, and synthesis, timing-driven
placement, the three repair steps and the post-route ECO then spend sizing and faster threshold voltages on the
paths that need them.

The same classes on the release layout (run G3), with a bound of 111 ps:

==============================  =======================  ===================  ==============================
Class (from, to, end)           Release 1.2 at 1.000 ns  Release layout (G3)  Worst path on G3
==============================  =======================  ===================  ==============================
bank, bank, SRAM address        26 ends, -54.9 ps        24 ends, +43.0 ps    22 cells (R 5, L 12, SL 4), 71 um
bank, bank, clock gate enable   6, -51.3                 1, +54.9             20 cells (R 6, L 14, SL 0), 28 um
occupancy, bank, SRAM address   36, -43.1                32, +45.2            21 cells (R 2, L 13, SL 5), 109 um
drain arbiter, bank, flop       2, -42.8                 4, +47.7             23 cells (R 7, L 9, SL 7), 84 um
policy, mesh output, flop       5, -42.5                 5, +97.6             18 cells (R 10, L 2, SL 6), 68 um
bank, bank, flop                3, -39.3                 none under +111
policy, tracker, flop           6, -38.0                 3, +92.9             19 cells (R 9, L 3, SL 7), 63 um
occupancy, occupancy, flop      11, -37.5                none under +111
occupancy, bank, gate enable    3, -37.4                 12, +65.5            21 cells (R 1, L 16, SL 4), 35 um
policy, occupancy, flop         27, -30.7                18, +66.7            19 cells (R 5, L 10, SL 4), 47 um
bank, drain arbiter, flop       3, -26.2                 1, +96.6             21 cells (R 8, L 13, SL 0), 69 um
ingress, ingress, flop          5, -23.9                 36, +57.5            21 cells (R 7, L 8, SL 6), 6 um
policy, policy, flop            1, -9.6                  none under +111
occupancy, bank, flop           2, -6.3                  none under +111
occupancy, drain arbiter, flop  1, -3.5                  4, +58.4             24 cells (R 4, L 16, SL 4), 87 um
tracker, bank, gate enable      1, -2.3                  none under +111
==============================  =======================  ===================  ==============================

On G3 the worst class is one that release 1.2 did not fail: the drain arbiter's drained mask to a bank's SRAM
address, 8 ends at +40.6 ps (flow). The port paths had room at 1.000 ns already in release 1.2, as the flow's timer
reads them with a bound of 300 ps: ``hn_req_valid`` to the request FIFO's clock gate enables +22.0 ps (5 LVT cells,
55 um), now +119.2 ps (3 of 4 cells SLVT, 61 um), and ``ms_fill_valid`` to the occupancy table +163.4 ps, now
+147.7 ps.

Runs
----

=====  ==============================================  ==========  =========  =========  ==================  ======
Run    Change                                          Setup flow  Setup      Hold       Logic cells and     SLVT
                                                                   sign-off   sign-off   spares (flow)
=====  ==============================================  ==========  =========  =========  ==================  ======
G1     RTL with the class 3 redirect, flow at 1000 ps  +37.9 ps    +55.1 ps   +8.0 ps    49,955 and 660      5.0%
G2     G1, and ``scan_en`` timed from ``pclk`` too     +53.8 ps    +65.8 ps   +6.2 ps    49,860 and 660      2.7%
G3a    G2, with the full adder cell barred             +49.9 ps    not run    not run    52,333 and 690      4.3%
G3     G2, with the APB token fields one cycle later   +40.6 ps    +50.8 ps   +4.9 ps    49,966 and 630      5.8%
=====  ==============================================  ==========  =========  =========  ==================  ======

Sign-off figures of G1 to G3 come from ``signoff run --only timing`` (G2 and G3 with power and IR drop as well) at
1 GHz. At 900 MHz, on the same layouts, setup was +166.1, +176.8 and +161.8 ps. G2 drew 21.47 mW at the workload at
1 GHz (sign-off). The SLVT share is the flow's count of logic cells at the final stage. Each run built the layout
from synthesis to the final stage in under three minutes on four threads.

G1 closed at once, so the first sign-off at 1 GHz passed with +55.1 ps. G2 added the second input delay of
``scan_en`` (see the plan, Release 2.0), which gave repair the hold paths to the chain 15 flops as well; they had
+103.9 ps (``make scan-enable-hold``) and needed nothing.

G2's timing model check failed, at SS only: ``apb_pwdata[15]`` setup read 9,790.81 ps in the model against 9,784.50
ps in the routed block, 6.31 ps apart against a tolerance of 3 ps. The path runs from the input buffer through a full
adder's ``CON`` output into its ``SN`` output. Timing the block with that arc disabled (``set_disable_timing -from
CON -to SN`` on ``FAx1``) moved the path's slack by 6.78 ps, so the model writer leaves the arc out. Three ways were
tried:

- Writing the model with OpenROAD's own model writer instead. It gave one scalar constraint per arc, 170.03 ps of
  setup for the same pin, 15 ps from the block's 185.5 ps, so it was not taken.
- G3a: barring ``FAx1`` in synthesis. The synthesized netlist grew from 47,367 to 49,770 cells and the routed logic
  to 52,333, over the release's target of 52,000. Not kept.
- G3: moving the adders off the input paths. The APB registers derive the four token fields from the written
  registers one ``pclk`` cycle later (plan, Release 2.0; design review rows F1 to F7). G3's models passed at both
  corners and both periods, with the worst difference under 1 ps.

G3 is the release layout. Its hold at FF is +4.9 ps, below G2's +6.2 ps and release 1.2's +6.8 ps, and no setup was
given up for it: the flow repairs hold to its own 6 ps margin on estimated wires, and the extracted figure landed
lower. It stays above 0, the release's target.

Threshold voltages
------------------

The release layout's logic is 75.7% RVT, 18.5% LVT and 5.79% SLVT, against 90.3, 8.1 and 1.62% in release 1.2,
far under the specification's 32%. The record Release 2.0 gives the counts and their leakage: 29.7 uW more at the
typical corner, 0.14% of the power at 1 GHz.

What was not done
-----------------

- No RTL, floorplan, placement guide or clock tree change was made for slack, since the flow met every class
  without one. The margin at 1 GHz rests on the flow's repair, and a later change to the RTL may move it.
- The path classes are read with the flow's timer. Sign-off's worst setup path on G3 lies in the same class (the
  drained mask to bank 3's SRAM, +50.8 ps), but the count of endpoints per class was not taken from sign-off.
- Only one placement seed was run for G3.
