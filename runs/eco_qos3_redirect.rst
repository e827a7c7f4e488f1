Class 3 redirect as a metal-only ECO
====================================

Release 1.2 answers a request of QoS class 3 at or above its redirect threshold with redirect (outcome 2, reason 1)
where the base declines it. The change is a script on the base's final database, ``eco/qos3_redirect.tcl``, which
``make ecos`` runs into ``build/eco/qos3_redirect``. Its RTL, specification, model and testbench changes are the
patches in ``eco/qos3_redirect/``, which ``make eco-source`` applies to a copy. Figures in this record come from run
E1 (working tree at commit fc27282 with the layer settings described below, base build B2) unless a line says
otherwise.

Point of change
---------------

The decision of stage L already gives decline exactly when the first row of the outcome table applies, so the
change can be made on the D input of ``p_outcome[0]`` (stage P) or of ``a_outcome[0]`` (stage A). Both need the
same three gates: a NOR2 of the two inverted class bits, an inverter and an AOI21. The script reads the worst setup
path to each D pin at SS on the base's extracted wires before it changes anything::

   eco: stage P, u_policy.p_outcome\[0\]$_DFF_P_/D, worst setup slack 169.3 ps at the slow corner
   eco: stage A, u_policy.a_outcome\[0\]$_DFF_P_/D, worst setup slack 936.2 ps at the slow corner
   eco: point of change at stage A, u_policy.a_outcome\[0\]$_DFF_P_/D

Stage A is a register-to-register hop with one inverter, so it takes the gates and their wires with room to spare,
and the RTL patch is written there. The script stops if the slack ever points to stage P, since the netlist would
then no longer match the patched RTL register by register.

Cells reused and nets routed
----------------------------

The script scores each spare cluster with a free NOR2, inverter and AOI21 by the distance from its AOI21 to the
nearest pin of each tapped net and to the D pin, and takes the lowest. It tapped the inverted outputs of
``p_outcome[0]``, ``p_outcome[1]``, ``p_request[75]`` and ``p_request[76]``.

=======================  ======================  ==================  ========================================
Spare                    Cell                    Place (um)          Connection
=======================  ======================  ==================  ========================================
``spare_11_4``           NOR2x1_ASAP7_75t_L      67.6, 49.4          inverted class bits, gives qos == 3
``spare_11_0``           INVx1_ASAP7_75t_L       66.6, 49.4          inverted outcome bit 1, gives outcome[1]
``spare_11_6``           AOI21x1_ASAP7_75t_L     68.3, 49.4          drives the D input of ``a_outcome[0]``
=======================  ======================  ==================  ========================================

Nine nets were routed: the three new ones, the four tapped nets (each keeps its wire and gains a branch), the old D
net of ``a_outcome[0]`` (which lost its only load and its wire) and the cluster's tie net (which lost six loads). No
other net's wire changed, and the router left no DRC marker.

=====================================  ==========  ===========
Figure (flow's timer)                  Before      After
=====================================  ==========  ===========
Setup slack at stage A's D, SS         +936.2 ps   +771.8 ps
Hold slack at stage A's D, FF          +29.5 ps    +55.0 ps
Setup WNS, SS                          +56.1 ps    +56.1 ps
Hold WNS, FF                           +8.5 ps     +8.5 ps
Cells added, removed, resized, moved   n/a         0, 0, 0, 0
=====================================  ==========  ===========

The path after the change starts at ``p_request[76]``, whose output now carries a 46 um branch to the cluster (12.4
fF, 174 ps from clock to output at SS), then the NOR2 (41 ps) and the AOI21 (36 ps).

Layers
------

Each metal or via layer that the change touches is a mask to make again, so the change should touch as few as it
can. M1 and V1 are needed to reach the cells' pins, and M2, V2 and M3 give both directions. The script lowers the
design's signal layers to M2 and M3 for the incremental global route, and the hook ``tools/pnr_eco_route.tcl`` keeps
each new net to M2 and M3 and each tapped net to M2 up to the top layer of its own wire, and has the detailed router
route those nets first, without timing. The result changed shapes on M1 (34), M2 (266), M3 (167) and M4 (12), and
vias on V1 to V3. The M4 shapes are new branches of the two tapped outcome nets, whose wires reach M4 and M5. Every
layer from V4 up (V4, M5 to M9, V5 to V8) is unchanged, which the frozen table of ``signoff/sac_eco.toml`` holds.

These attempts came first, each with the design's layers M2 to M7 in the detailed router unless said otherwise:

======  ==========================================================================  ================================
Try     Setting                                                                      Layers changed
======  ==========================================================================  ================================
X1      every touched net's wire destroyed and routed again                          M1 to M6
X2      nets that only gain a pin keep their wire; signal layers M2 to M3            M1 to M6
X3      detailed route with top layer M3                                             stopped: SRAM pins on M4 have
                                                                                     no access (DRT-0073)
X4      detailed route with top layer M4                                             stopped: every net with wire
                                                                                     above M4 was routed again
X5      NOR2 near the class bits, inverter and AOI21 near the outcome register       M1 to M7
X6      M4 to M7 given no capacity in the incremental global route                   M1 to M6
X7      per-net range M2 to M3 set once the spares were connected, detailed route    M1 to M7
        without timing and with those nets first
X8      as X7, with the ranges of the tapped nets set before the incremental route   M1 to M3 added, M4 and M5 of
        starts                                                                       ``p_outcome[1]``'s wire taken off
X9      as X8, each tapped net's range taken from the base's routing guides           M1 to M4
X10     outcome bits taken from the D nets of the stage A registers instead          M1 to M7
E1      as X8, each tapped net's range up to the top layer of its own wire            M1 to M4, V1 to V3
======  ==========================================================================  ================================

X8 showed that the router keeps to the layers when each net's range is set before the incremental global route
starts. In X8, though, the range of ``p_outcome[1]``'s inverted output was M2 to M3, so the global route took off
the part of its wire on M4 and M5. E1 gives each tapped net its own wire's layers, which keeps those parts. Holding
the change to M3 would need the other nets held as fixed wires while only the touched ones are routed, which was not
tried.

What was not run
----------------

The script's figures are the flow's own timer; the sign-off figures of the ECO are in the release record. The path
from the class bits takes its setup slack from a flop output that now drives 12.4 fF; no buffer was used, because
the slack is large and each buffer would be one more spare taken.
