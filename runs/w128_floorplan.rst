Derivative floorplan: A against B at global route
=================================================

The derivative's four 256x128 SRAMs (16.72 x 84.0 um) stand flush with the north core edge above a band of
45.3 um that is free of macros across the core. Two floorplans were laid out from the same netlist through
global route at 1.000 ns, with the flow and settings of commit cee77d7 (floorplan A by
``SAC_W128_FLOORPLAN=A`` into ``build/w128-a``, B into ``build/w128``):

- A puts banks 0 and 1 back to back west of the middle and banks 2 and 3 east of it, each facing open logic:
  bank 0 (MX) west, banks 1 (R180) and 2 (MX) into the middle area, bank 3 (R180) east.
- B faces each pair's pins into a shared channel of 30.0 um with rows and taps: bank 0 (R180) and bank 1 (MX)
  across one channel, banks 2 and 3 across the other.

Both leave the open width equally to a west, a middle and an east area (42.4 um each in A, 22.4 um in B). In
both, address, enables and clock are at each SRAM's south end, toward the band.

Figures
-------

Worst setup is the flow's own at the slow corner after global route and repair (``reports/stages.txt``). The
path classes come from ``make path-classes PATHS_SPEF=global``, which routes the saved database again for its
wire estimates. The usage is from ``make route-usage``, which counts the vertical route guides per grid row
over each SRAM and in a 15 um strip along its pin edge (in B the two strips of a pair fill the channel).

=============================================  ====================  ====================
Figure, at global route                        A                     B
=============================================  ====================  ====================
setup WNS at SS, before the route's repair     -61.9 ps              +17.8 ps          
setup WNS at SS, after it                      -0.6 ps               +19.1 ps
hold WNS at FF, after it                       -12.7 ps              +8.0 ps
endpoints under 30 ps (path classes)           3, worst +19.9 ps     2, worst +25.3 ps
endpoints under 150 ps (path classes)          1,124                 2,376
drain path at the repaired placement           +66.7 ps              +60.3 ps
first routes' overflow                         18,821 tracks         11,232 tracks
overflow after the router's iterations         0                     0
wire length (router's total)                   491.5 mm              491.5 mm
worst row usage, pin strips, M3 / M5 / M7      74.3 / 67.5 / 46.2%   71.2 / 59.5 / 37.2%
worst row usage over the SRAMs, M5 / M7        20.3 / 7.5%           22.3 / 7.5%
logic cells and spares                         50,131 and 765        50,349 and 690
=============================================  ====================  ====================

An earlier draw of both, before the M5 straps were stopped at the core edge, read the same way: -0.9 ps
against +40.7 ps after the route's repair, and 18,364 against 13,126 tracks of first-route overflow. Draws
of one netlist differ by 20 ps or so here, so B's margin of 20 to 41 ps in both draws is larger than the
noise, but only just in the second.

.. image:: w128_floorplan_a.png
   :width: 49%

.. image:: w128_floorplan_b.png
   :width: 49%

Reading the placements
----------------------

In A, bank 0's pins and its pointer logic take the west area where the ingress must sit beside the
home-node pins, so the ingress spreads up the west edge and around bank 0, and its port paths are the worst
class (``hn_snp_valid`` to ``u_ingress.head_snp_id``, 62 to 109 um). The middle area takes banks 1 and 2, the
APB registers and part of the policy, and the first routes overflow most at the north edge next to the pairs.
Hold after the route's repair was -12.7 ps in the second draw of A, so A would not have gone on to detailed
routing. In B the west area holds the ingress alone, the channels take the banks' pointer logic and their SRAM
buses, and the occupancy table spreads under all four SRAMs. Neither floorplan keeps every bank's logic
beside its SRAM; the placer follows the release and drain paths from the occupancy table, as in the base.

The mouth of a shared channel was the risk of B (534 SRAM pins facing one 30 um channel). At global route it
reads 71% on M3 at the worst row of a strip, against 74% in A's open-side strips, and the overflow is zero
in both.

Choice
------

B is the derivative's floorplan (``w128_floorplan B`` in ``flow/settings.tcl``). It is ahead on worst setup
in both draws and meets hold after the route's repair, with less first-route overflow, the same wire
length and no higher track usage around the SRAMs. A gives more endpoints a wide margin (1,124 under 150 ps,
against 2,376), so it is the one to try again if a later RTL change makes the tracker-to-bank paths of B
critical.

Not measured: the usage was counted from route guides, not from the router's own capacity map, and only on the
vertical layers. Each floorplan was placed once per draw, with the flow's single seed.
