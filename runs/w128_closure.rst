Closing the derivative at 1 GHz
===============================

The derivative (one 256x128 SRAM in each bank, floorplan B) met 1.000 ns at its first layout, so closure
needed no RTL, floorplan or flow change for timing. This record gives what was read before deciding that, the
one question of the SRAM clock that the base's sign-off raised, and the two things that did fail on the way.

Paths by class
--------------

The first layout of floorplan B (commit 24f2a01) signed off with +47.5 ps of setup at SS in functional mode,
against the release target of +15 ps. No class failed, so there is no before and after. ``make VARIANT=w128
path-classes PATHS_BOUND=80`` on the final database (the flow's extraction, which reads a few ps below
sign-off's) gives the classes under 80 ps::

   from unit      to unit        end                   count    worst  worst path
   occupancy      bank           SRAM address             23     41.1  22 cells (R 1, L 14, SL 6), 119 um
   ingress        ingress        flop                      2     41.8  16 cells (R 9, L 1, SL 6), 16 um
   bank           bank           SRAM address              9     45.2  21 cells (R 2, L 16, SL 2), 57 um
   bank           bank           flop                      2     45.6  21 cells (R 13, L 6, SL 2), 23 um
   occupancy      bank           clock gate enable        10     47.1  20 cells (R 5, L 9, SL 6), 56 um
   bank           bank           clock gate enable         4     48.0  19 cells (R 4, L 15, SL 0), 24 um
   drain_arbiter  occupancy      flop                      9     58.9  20 cells (R 7, L 7, SL 6), 33 um

Sign-off's worst path is the first class's: ``u_occupancy.release_bits[3]`` to ``addr_in[2]`` of bank 3's SRAM,
+47.5 ps, as in the base, where the same drain path ends at an SRAM address with +50.8 ps (release 2.0).

The SRAM clock
--------------

In the base's 2.0 sign-off the worst path lost about 78 ps between its launching flop's clock (0.286 ns) and the
SRAM's (0.208 ns). The flow moves each bank's SRAM clock gate up the tree until the gate sees the edge at least
80 ps before the registers (``flow/cts.tcl``). A measurement of the 2.0 layout, one corner in each session with the
constraints at 1.000 ns, split the 78 ps: 42.5 ps is skew between the two clock pins,
and 35.5 ps is the derate on the two branches, of which clock reconvergence gives back 20.3 ps. Because the
advance is measured at the gate's input and the gate adds 52 to 59 ps, the SRAM pins of banks 0 to 2 arrived
within 6 ps of the register mean, and bank 3, whose gate went one level further up, arrived 31 ps early.

The same measurement on the derivative's first layout (the flow's extraction, ps):

==========  =============  ============  ===========  =============  ============  ==================
SRAM        clock at SS,   read setup    read hold    address setup  address hold  write data, write
            against the    at SS         at FF        at SS          at FF         enable hold at FF
            register mean
==========  =============  ============  ===========  =============  ============  ==================
bank 0      -35.9          +211.9        +217.8       +53.7          +49.4         +10.6, +51.5
bank 1      -35.7          +214.2        +217.0       +46.2          +46.1         +22.8, +68.9
bank 2      -25.2          +278.5        +181.2       +43.1          +39.2         +20.6, +13.9
bank 3      -37.9          +281.4        +173.0       +41.1          +47.6         +33.2, +64.2
==========  =============  ============  ===========  =============  ============  ==================

The other inputs have more setup (chip enable +218.9 ps or more, write data +297.1 ps, write enable +542.4 ps or more).

The read side has more than 200 ps of setup, so a later SRAM clock would not hurt it. It would help only the
address class, by about the time it moves. The next class, the ingress at 41.8 ps, lies within 1 ps of the
address class's 41.1 ps, so the block's worst setup would gain under 1 ps. Against that, a later clock takes hold
from the inputs at about 0.55 ps at FF for each ps at SS: bank 0's write data (+10.6 ps) reaches the 6 ps hold
margin after about 8 ps, and bank 2's write enable (+13.9 ps) after about 14 ps. The advance stays at 80 ps in both
products. The measurement on the base found two flow weaknesses that are left: the advance is measured at the gate's
input rather than at the SRAM pin, and a gate can go a whole level (32 to 44 ps) further than the setting asks (bank
3 of release 2.0).

Both measurements used a timing script written for them and not kept in the repository. It reads one corner per
session, as ``scripts/clock_figures.tcl`` does, and on the 2.0 layout with sign-off's own parasitics it found the
same worst path as sign-off within 0.2 ps.

What failed on the way
----------------------

- The first derivative abstract failed the new pin check with 74 differences, all M5 supply shapes at the die's
  north and south edges: the core's M5 straps reached the die edge, and their ends there became supply pins
  wherever no SRAM cut them, which differs between the products. The straps now end at the core edge in both
  products (commit cee77d7). The abstracts then agreed pin for pin (674 pins), and the supply pins of both are the
  M6 to M9 edge shapes.
- Floorplan A, laid out beside B, missed hold after the global route's repair (-12.7 ps) in its second draw, and
  was not taken further (record Derivative floorplan).
- The first sign-off of the derivative ran its bench at 1.000 ns, and the run reset_core failed on a testbench
  expectation (record Testbench at the 1 GHz period).

Cells against the base
----------------------

``make cell-growth`` for each product (same commit) counts every instance but macros, taps and fill:

==================================================  ======  ==========  ======
Cause, in the final database                        base    derivative  change
==================================================  ======  ==========  ======
synthesized cells (after synthesis and repair)      47,587  46,842      -745
rebuilt logic cones                                 0       321         +321
repair buffers and inverters                        0       757         +757
slew repair buffers                                 935     596         -339
clock tree buffers                                  589     691         +102
hold buffers, functional and shift paths            389     414         +25
scan enable tree                                    155     180         +25
port buffers, tie cells                             601     601         0
spare cells                                         675     690         +15
total                                               50,931  51,092      +161
logic cells, spares apart                           50,256  50,402      +146
==================================================  ======  ==========  ======

Synthesis gave the derivative 10 cells fewer (47,596 against 47,606). The difference comes from the layout's
repair: the base met the placement's timing with sizing and slew buffers alone, while the derivative's repair of
the placed design rebuilt 248 logic cones and added 627 buffers and inverters, ending with +60.3 ps on a drain
path (``u_occupancy.release_bits[6]`` to bank 2's SRAM address). Which paths the rebuilt cones serve was not
traced. The derivative's clock tree has 102 buffers more; its cause was not traced either.
