Area and power recovery for release 1.1
=======================================

Release 1.0 (run R5) routed 54,085 cells where synthesis gave 47,746 and the plan expected about 50,000. These
runs took the overhead apart cause by cause, at the fixed outline and with the locked testbench. Every layout
figure below is the flow's own (setup at SS and hold at FF on its extraction, after the ECO stage) unless a row
names sign-off, and cells leave out taps and fill. Power and wire length were measured by sign-off for release
1.0 and for the release build only (run R6, the layout of run A16), not for each trial.

=========================================  ==========================  ==========================
Sign-off figure                            Release 1.0 (R5)            Release 1.1 (R6)
=========================================  ==========================  ==========================
placed cells                               54,085                      49,888
power at the workload, TT                  20.89 mW                    20.52 mW
internal, switching, leakage               4.80, 3.04, 1.05 mW         4.47, 3.00, 1.05 mW
SRAMs                                      13.03 mW                    13.03 mW
clock network                              1.88 mW                     1.72 mW
setup slack, func, SS                      +71.0 ps                    +68.9 ps
hold slack, both modes, FF                 +13.0 ps                    +7.2 ps
wire length                                364.8 mm                    372.0 mm
utilization (cells, taps, SRAMs)           54.8%                       53.7%
=========================================  ==========================  ==========================

The runs depend on each other: each row holds every change of the rows above it that was kept.

=====  ==============================================================  ======  =======  ======  ========
Run    Change                                                          Cells   Setup    Hold    Kept
=====  ==============================================================  ======  =======  ======  ========
R5     release 1.0                                                     54,085  +57.0    +12.7   baseline
A1     ``scan_en`` out of placement's buffering, placement keeps no    51,418  +68.4    +8.4    yes
       buffers, chains ordered by clock leaf, hold margin 8 ps
A2     own ``scan_en`` tree, hold margin 6 ps                          51,519  +41.7    +10.1   changed
A3     verdict without reserved registers, ``scan_en`` held at 0 in    50,656  +30.1    +9.3    yes
       placement, BUFx12f leaves kept as built
A4     clock-tree slew 70 ps at SS in place of 50                      50,786  +36.6    +9.7    no
A5     hold margin 2 ps for paths from input ports                     50,740  +20.8    +9.9    no
A6     setup margins 30 and 25 ps after the tree and on global routes  50,448  +61.3    +7.1    yes
A7     hold repaired on global routes only                             50,599  +61.2    +9.8    no
A8     synthesis at maximum effort                                     50,559  +61.8    +8.0    no
A9     synthesis for area                                              50,726  +57.9    +8.5    later
A10    port buffers BUFx2 RVT in place of the default BUFx3 SLVT       50,807  +67.8    +10.5   no
A11    hold margin in the uncertainty, without crosstalk padding       50,380  +61.8    +9.4    yes
A11b   ``scan_en`` leaves of 128 loads                                 50,618  +37.5    +9.7    no
A12    removal of unneeded hold buffers on global routes               50,168  +62.4    +8.2    yes
A13    synthesis for area, again                                       50,020  +59.1    +8.6    yes
A15    ECO removes hold buffers unneeded on extracted wires            49,977  +59.1    +6.8    yes
A16    chains ordered by clock gate at the stitch, not by leaf later   49,888  +59.5    +8.4    yes
=====  ==============================================================  ======  =======  ======  ========

Run A12 is named C2 in the commit that made it, and A14 is run A13 at the second seed. Runs A1 to A15 ordered
each chain by clock leaf after the tree. The routed netlist of run A15 was not equivalent to the RTL, by the own
equivalence check and by sign-off's, while its repaired placement (7_repair) was: the netlist after the tree already
differed. Neither the new scan inputs alone nor the moved scan-output tails alone made it differ, and the cause was
not found. Run A16 drops that order, and orders the flops by clock gate when the chains are stitched; its netlist
after the tree and its routed netlist are equivalent to the RTL. The release is built as run A16.

Some changes were judged on a second placement seed as well (``global_placement -random_seed 2`` in a scratch copy
of the flow), because the same settings gave results 200 to 450 cells apart from one seed to the other:

===========================================  ==================  ==================
Change                                       Seed 1 (default)    Seed 2
===========================================  ==================  ==================
A6, setup margins                            50,448              51,027
A11, no crosstalk padding                    50,380              50,718
A11b, leaves of 128 loads                    50,618              50,940
A12, hold buffers removed on global routes   50,168              50,272
A13 and A14, synthesis for area              50,020              49,838
===========================================  ==================  ==================

Scan enable tree
----------------

``scan_en`` was left free in the flow, with an input delay of 0 against ``clk``, so that repair sees the shift paths.
Timing-driven global placement then buffered its 9,963 loads for slew as a chain 28 levels deep with a median
fanout of 14 (857 cells), and their misses weighed on the placement's net weights. The functional constraints now
bound the tree to the 6 ns that the tester leaves of the 10 ns shift period, and the shift constraints time
``scan_en`` at 40% of that period instead of holding it at 1. Placement holds ``scan_en`` at 0, since no SI pin is
connected before the stitch, and detailed placement builds the tree for slew alone: one BUFx12f leaf for up to 96
loads in each 16 um tile, and trunk buffers of up to 12 leaves. In run A2, setup repair rebuilt the tree from 161
to 583 cells, because it rebuffers nets that stand near their limits; the tree is now kept as built, and the worst
slew at its loads was 167 ps at SS against the Liberty limit of 320 ps (run A11).

===========================================  ======================  ======================
Figure                                       Release 1.0             Run A16
===========================================  ======================  ======================
cells on the ``scan_en`` tree                857 (854 at the end)    164
setup slack on ``scan_en``, shift, SS        untimed (held at 1)     +5,119.0 ps
setup slack, the 1.0 layout timed the same   +5,137.9 ps
hold slack on ``scan_en``, shift, FF         untimed                 +96.8 ps
===========================================  ======================  ======================

The figures of the last three rows come from the flow's timer with the shift constraints and the flow's
extraction, not from sign-off.

Hold buffers on shift paths
---------------------------

Timing the 1.0 layout after the tree (8_cts, placement estimates) gave the hold slack of all 9,881 SI pins. Only 63
missed hold, but 1,853 lay under the 15 ps margin that repair then aimed at. Sorting each hop by the clock paths of
its two flops showed the cause:

========================================  ======  ================  ============
Hop                                       Hops    Under 15 ps       Mean slack
========================================  ======  ================  ============
both flops on one clock-tree leaf         3,275   10                30.3 ps
one clock gate, two leaves                1,289   56                27.0 ps
two clock gates                           5,301   1,774             19.0 ps
from a scan input port                    16      13
========================================  ======  ================  ============

The skew between the leaves was small (3 ps on average), but the 5% derate of both unshared clock branches, about
10 ps at FF, enters the hold check of every hop between leaves, and most of all between clock gates, while a hop
within one leaf shares its whole clock path. The stitch's stripes made two hops in three cross leaves, and more than
half cross gates. The stitch now visits the flops of one clock gate together within each stripe, in the order of
their mean place along it, which keeps each chain's length and clock. The hold margin fell from 15 to 6 ps, the
post-route ECO's margin: on the 1.0 layout, 95% of the SI paths with 20 ps or more at 8_cts changed by 1.9 ps or
less by the final extraction.

========================================  ============  ========
Hop, routed block                         Release 1.0   Run A16
========================================  ============  ========
both flops on one clock-tree leaf         3,275         7,377
one clock gate, two leaves                1,289         2,036
two clock gates                           5,301         409
from a scan input port                    16            16
========================================  ============  ========

==============================================  ============  ========
Hold buffers                                    Release 1.0   Run A16
==============================================  ============  ========
on shift paths only (SI pins, scan outputs)     2,225         56
on functional paths                             900           302
==============================================  ============  ========

Three further causes of hold buffers came up on the way. Repair pads endpoints that meet the margin narrowly
against crosstalk (``RSZ-9495``), which no limit asks for, since sign-off times hold without crosstalk: on run A3's
global routes it found no hold miss and still added 473 buffers. The margin now goes into the hold uncertainty
while repair aims just under zero, which leaves the padding out. Hold repair after the tree works on placement
estimates, and the setup repair that follows resizes the cells around its buffers, so global routing now removes
every hold buffer whose slack less its own delay keeps the margin and a 2 ps guard (412 of 736 in run A16), and
the ECO does the same on the extracted wires (12 of 370 in run A16, next to 44 that it added). With setup margins of 10 and 5
ps, repair on global routes gave 30 ps of setup slack away for area and resized 635 cells (run A3); margins of 30
and 25 ps keep that slack (run A6).

Constant verdict registers
--------------------------

Synthesis keeps every register as written, so that the RTL check pairs registers by name. The 43 reserved bits of
the verdict (47 to 41, 79 to 72, 111 to 103 and 143 to 125) were registers whose D input was the constant 0 of
the verdict's reset and fill, each with an inverter. The verdict unit now gives these bits no register and ties
them low, after the RTL freeze, for this review. Synthesis went from 47,754 to 47,530 cells, and the equivalence
check, the testbench and the four-state reset check passed. The structure check lists the 43 bits as constant
outputs with their reason.

Placement by data flow
----------------------

``runs/trials/place_guides.tcl`` finds each unit by its instance names and builds regions from the SRAM and pin
positions: each bank at its channel and mouth, the tracker and drain arbiter in the band, the ingress in a lane
along the west edge, the policy stage and verdict south of it, the APB registers in the south-west corner, the
occupancy table between these and the band, and the mesh output east of the rows. Global placement takes a region
of any type as a fence both ways, so every unit was fenced in a first pass, and the fences were released for a
second pass from the guided start (``-skip_initial_place``). Fencing only some units (T1, T2) pushed the rest to the
far side, and fencing the tracker at the east pins broke the snoop stall loop from the ingress to the tracker's
compare and back (-145 ps).

==========================  ==================  ==================  ===========  ==========  ====================
Run, flow of run A3         HPWL                Global-route wire   7_repair     7_repair    Worst route
                                                                    cells        setup       congestion
==========================  ==================  ==================  ===========  ==========  ====================
unguided, seed 1            247,521 um          444,395 um          49,565       +57.4 ps    107%
guided, seed 1              257,373 um (+4.0%)  461,475 um (+3.8%)  49,666       +58.4 ps    116%
unguided, seed 2            247,178 um          447,479 um          49,914       +63.7 ps    101%
guided, seed 2              255,570 um (+3.4%)  458,338 um (+2.4%)  50,097       +58.4 ps    113%
==========================  ==================  ==================  ===========  ==========  ====================

The guides put each unit where the floorplan intended (``runs/trials/units_unguided.png`` and
``units_guided.png``), but they cost 3 to 4% of wire and up to 9 points of congestion for no gain in cells or slack,
so they were not adopted. A bank reaches its SRAMs through about ten nets, while the write data run from the policy
stage's register and the read data run to the mesh output without passing through it, and most of a bank's nets go
to the occupancy table, the drain arbiter and the policy stage, so the placer puts bank logic next to those.

The rest of the growth
----------------------

Timing-driven placement now keeps none of the buffers that it plans on its rough early places (2,078 in 1.0), and
detailed placement's slew repair buffers what the final places need (938 in run A16). Port buffers stay, because
sign-off's electrical check wants a buffer at each port that switches. Synthesis for area gave 224 fewer cells and a
better worst slack by its own estimate. On the flow of run A6 its layout came out 278 cells larger (A9), but on
the flow of run A12 it came out 148 and 434 cells smaller at the two seeds (A13, A14), so it was kept. Maximum
effort (A8), a slower clock-tree slew target (A4), RVT port buffers (A10) and a lower hold margin for port paths (A5)
each ended with more cells, within the spread of one seed to another, and were dropped.

Not run or not measured
-----------------------

- Power and wire length were measured by sign-off for release 1.0 and for the release build only.
- The cause of run A15's non-equivalence after the leaf order was not found.
- The seed comparison covers five of the changes, with two seeds each.
- The placement guides were judged at 7_repair and on the trial global route of the repair stage, not routed.
