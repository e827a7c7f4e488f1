Spare cells in the base layout
==============================

Release 1.2 adds clusters of spare cells to the base layout, so that a late change of function can be made in metal
alone. The plan (Release 1.2 spare cells) derives the cluster's content and its reach of 25 um. This record covers
the runs that placed them, B1 and B2, both on the RTL of release 1.1 in the working tree. B2 is the base of release
1.2 (commit 8336936 for the flow), and its sign-off figures come from ``signoff run signoff/sac.toml --record`` on
its build.

Placing the clusters
--------------------

``flow/spare_cells.tcl`` runs at the end of detailed placement, once the placement is legal. It reads the rows and
the spans that placed cells take in each, picks a target in each 28 um tile that holds logic (the logic cell nearest
the tile's centre), and places a cluster on the free sites nearest it. It then adds a cluster at the logic cell
farthest from any cluster until every logic cell is within 25 um, and stops with an error if a new cluster cannot
reach the cell it was placed for. The first tries failed that check, which showed it working:

======  =========================================================================  ===========================================
Try     Placement                                                                  Result
======  =========================================================================  ===========================================
-       one cluster per 24 um tile, each cell in the nearest free gap              49 clusters, worst logic cell 26.9 um away:
                                                                                   ``spare cells: a logic cell lies 26.9 um
                                                                                   from its nearest cluster``
B1      28 um tiles, then clusters added at the farthest logic cell                54 clusters (32 by tile), 810 cells,
                                                                                   worst 24.9 um
-       as B1, each cluster in one free row span                                   stopped: ``the nearest free span to the
                                                                                   logic cell at (115.4, 105.0) um is 26.5 um
                                                                                   away`` (the ingress channel between B1a
                                                                                   and B1b)
B2      as B1, one span where it lies within 12.5 um of the target, else the       46 clusters (32 by tile), 690 cells,
        nearest gap for each cell                                                  worst 24.9 um
======  =========================================================================  ===========================================

B1 routed 50,102 logic cells, 102 over the target of 50,000. Against release 1.1 its repair at 7_repair grew by 130
cells and its hold repair by about 100, because its cells filled small gaps among the logic where repair and hold
buffers would otherwise have gone. B2 keeps each cluster in one span wherever one lies near, so that those gaps stay
free, and needs fewer clusters. It routed 49,791 logic cells.

The unit picture (``runs/sac_units.png``) draws the clusters in black. Most are bars of one row, 5.45 um wide; the
one in the ingress channel between B1a and B1b is spread over the nearest gaps.

Before and after
----------------

Release 1.1 is run R6 (its release build); the base of release 1.2 is B2. Sign-off figures, setup at SS in func
mode and hold at FF in both modes.

=============================================  ======================  ======================
Figure                                         Release 1.1 (R6)        Base of 1.2 (B2)
=============================================  ======================  ======================
logic cells (taps, fill, spares left out)      49,888                  49,791
spare cells                                    0                       690 in 46 clusters
cell area                                      7,735.0 um²             7,816.7 um²
total power at the workload                    20.52 mW                20.50 mW
power: internal, switching, leakage            4.47, 3.00, 1.05 mW     4.49, 2.96, 1.06 mW
setup slack at SS                              +68.9 ps                +68.7 ps
hold slack at FF                               +7.2 ps                 +6.8 ps
shift setup at SS                              +867 ps                 +865 ps
wire length                                    372.0 mm                372.9 mm
IR drop, VDD and VSS                           0.68%, 0.98%            0.76%, 1.08%
=============================================  ======================  ======================

The spares' leakage is within the rounding of the leakage figure (690 LVT cells of drive 1 with their inputs low).
By stage, against release 1.1: 7_repair removed 138 cells net (release 1.1: 105), the tree took 596 buffers (528),
hold and setup repair after the tree added 668 net (864), and global routing removed 332 unneeded hold buffers
(412).

The cell-list check covers the spares like every cell, and the sign-off's structure check needed no entry for them:
their outputs are open, so none is a constant output, and their inputs are tied.

What was not run
----------------

B1 and B2 were each one placement draw. A second seed was not run, so the difference of 311 logic cells between
them mixes the effect of the cluster shape with the draw (200 to 450 cells between seeds in release 1.1).
