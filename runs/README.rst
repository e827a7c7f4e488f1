Runs
====

Each row is a run that decided something. Setup is read at SS (0.63 V, 100 C) and hold at FF, by the flow's
own timer unless the row says sign-off. Cells exclude taps and fill. Utilization counts cells, taps and macros
over the core. A dash means the stage did not produce the figure. Records of the runs are beside this table.

=====  ============================  ================  ========  ========  ========  ========  =====  ======  ========
Run    RTL and depth                 Stage reached     WNS SS    TNS SS    Hold FF   Overflow  DRC    Cells   Area um2
=====  ============================  ================  ========  ========  ========  ========  =====  ======  ========
S1     2623d95, TRACKER_DEPTH 32     synthesis         -186 ps   n/a       n/a       n/a       n/a    45,338  12,082
P1     2623d95, 32                   placement repair  +49.9 ps  0         n/a       0         n/a    48,045  n/a
R1     2623d95, 32                   routed, filled    +46.2 ps  0         +11.7 ps  0         0      52,169  n/a
S2     timing changes, 24            synthesis         n/a       n/a       n/a       n/a       n/a    47,754  n/a
P2     timing changes, 24            placement repair  +49.3 ps  0         n/a       0         n/a    50,023  n/a
R2     timing changes, 24            routed, filled    +60.0 ps  0         +12.6 ps  0         0      54,769  n/a
R3     53f39bc (frozen), 24          routed, filled    +57.0 ps  0         +12.7 ps  0         0      54,085  n/a
R3     same, by sign-off             SIGNOFF PASS      +71.0 ps  0         +13.0 ps  n/a       0      54,085  n/a
R4     53f39bc, flow 169f9a4         ECO, filled       +57.0 ps  0         +12.7 ps  0         0      54,085  n/a
R4     same, by sign-off             SIGNOFF PASS      +71.0 ps  0         +13.0 ps  n/a       0      54,085  n/a
R5     53f39bc, release f778903      ECO, filled       +57.0 ps  0         +12.7 ps  0         0      54,085  n/a
R5     same, by sign-off --release   SIGNOFF PASS      +71.0 ps  0         +13.0 ps  n/a       0      54,085  n/a
=====  ============================  ================  ========  ========  ========  ========  =====  ======  ========

R2 failed static IR drop on VSS (24.85%) because the ground straps on M7 were dropped; R3 is the same RTL on the
mended power grid.

Records:

- ``synth.rst``: synthesis settings, cells by unit at depths 24, 32 and 48, and the paths that set the clock (S1).
- ``layout_tree_to_gds.rst``: the clock tree of the SRAM clocks, and every stage from the tree to GDS (R1).
- ``first_signoff.rst``: the rebuild at depth 24 with the timing changes, the ground-grid fault that the first whole
  sign-off found, and the whole sign-off of the mended layout (S2, P2, R2, R3).
- ``clean_signoff.rst``: ``make signoff`` from a clean clone with the fixed outline, the ECO stage and the cell-list
  check of every checkpoint, and the growth of the cell count by stage and cause (R4).
- ``release.rst``: release 1.0, ``make signoff`` with the planted faults, the release run and the view checks in a
  clean clone of the release commit (R5).

The pictures ``sac_layout.png`` (the final layout without the power grid, ``make picture``) and ``sac_units.png``
(the placement by unit, ``make unit-picture``) are generated from run R4's final DEF.
