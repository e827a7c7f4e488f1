First whole sign-off
====================

These runs rebuilt the block from the RTL with the timing changes at ``TRACKER_DEPTH`` = 24 and ran the whole
sign-off on it, twice: once on the first layout (R2), which showed a power-grid fault, and once on the layout with the
fault mended (R3). The layout tool ran on 4 threads and the sign-off command on 8.

Build
-----

Synthesis (S2) gave 47,754 cells, 1.72% of them SLVT and none outside the approved list. The floorplan fixed the core
at 194.02 x 129.33 um (die 195.10 x 130.41 um) from 52% starting utilization with every flop at its scan cell's area.

=====================  ========  =======  =========  ========  =====  ======  ===========
Stage (R3)             WNS SS    TNS SS   Hold FF    Overflow  DRC    Cells   Utilization
=====================  ========  =======  =========  ========  =====  ======  ===========
repaired placement     +54.5 ps  0        n/a        n/a       n/a    50,323  n/a
clock tree             -31.9 ps  -134.3   -27.6 ps   n/a       n/a    50,935  53.8%
repair after tree      +40.8 ps  0        +14.7 ps   n/a       n/a    53,400  54.5%
global route           +42.8 ps  0        +15.0 ps   0         n/a    54,085  54.8%
detailed route, fill   +57.0 ps  0        +12.7 ps   0         0      54,085  54.8%
=====================  ========  =======  =========  ========  =====  ======  ===========

The drain path of the design review's finding R7 (registered release bits, round robin, drain arbiter, SRAM address)
has 66.5 ps of setup slack at the repaired placement, from ``u_occupancy.release_bits[54]`` to
``g_bank[2].u_bank.u_sram_low.u_ram/addr_in[5]``. The band between the SRAM rows (96.9 x 45.3 um) is 53.9% filled
with cells, and global routing ends with no overflow.

Ground grid
-----------

The whole sign-off of R2 failed one check:

::

    FAIL  ir           1 of 2 items passed, 2520 s
            fail drop/VSS: 24.854 % (at most 3), 174 mV at clkbuf_leaf_38_clk (149.094, 120.42)

VDD dropped 0.65%. A count of the grid's shapes showed 37 M7 straps on VDD and one on VSS, and 888 against 24
vias between M6 and M7, so ground reached the M8 and M9 mesh through a handful of vias. The M7 straps of the two
supplies stood on adjacent tracks, 32 nm apart, with their offset counted from the die edge while the grid counts
from the core edge. VDD landed 44 nm from a reserved track and stayed, while VSS landed 20 nm from one, closer than
the long-run spacing, and the grid generator dropped it without a warning.

The fix puts the two supplies' M7 straps half a pitch apart, one between each pair of reserved tracks, 48 nm from the
reserved track on the west and 80 nm from the one on the east. The power-grid stage now counts each supply's M7 straps
and fails when either has fewer than the core width holds. That check failed on the old grid (37 against 1).

=======  ==============  ==============  ===================
Layout   VDD drop        VSS drop        M7 straps VDD/VSS
=======  ==============  ==============  ===================
R2       0.65%           24.85%          37 / 1
R3       0.64%           0.93% (6.5 mV)  36 / 37
=======  ==============  ==============  ===================

The drop is measured with every M9 pin shape as an ideal source, at the 20.9 mW of the workload run, of which the
eight SRAMs take 13.03 mW: 1.5 mW each by the specification plus 0.129 mW of leakage from their Liberty, so each
macro draws 2.33 mA at 0.7 V. The SRAM power is an estimate, because their Liberty is typical only and has no
dynamic power.

Sign-off of R3
--------------

The first whole run on commit 2cda833 (``signoff run signoff/sac.toml -j 8``, 47 minutes) passed 28 checks and
failed one:

::

    PASS  slack        42 of 42 items passed, 1294 s
    PASS  ir           2 of 2 items passed, 2332 s
    PASS  drc          3 of 3 items passed, 1953 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 2069 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sac: run once with --record, and commit it
    figures: synth_cells=47746 die_area_um2=25443 core_area_um2=25093 cell_area_um2=8019.6 power_mw=20.893
             setup_slack_ns=0.071012 hold_slack_ns=0.012976
    SIGNOFF FAIL sac (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure was the missing record of the main figures, which only a run with ``--record`` writes. A second
whole run on the same commit and layout with ``--record`` (``-j 10``, 34 minutes) wrote ``runs/signoff.csv`` and
ended:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +71.0 ps at SS in func and +840 ps in shift, hold +13.0 ps at FF in both modes. The worst paths:

==========  ==================================================  ==============================================
Slack       Start                                               End
==========  ==================================================  ==============================================
+71.0 ps    ``g_bank[3].u_bank...g_core[3].age[2]``             ``g_bank[3].u_bank.aged_found`` (setup, SS)
+73.9 ps    ``u_occupancy.refill_count[12]``                    ``u_occupancy...g_core[4].core_tokens[7]``
+77.0 ps    ``u_drain_arbiter.wait_count[3]``                   ``g_bank[3]...g_core[7].core_not_empty``
+13.0 ps    ``u_drain_arbiter.drained_last[114]``               ``g_bank[3]...g_core[0].core_head[0]`` (hold, FF)
==========  ==================================================  ==============================================

The DRC deck ran on 56 of the die's 280 windows, and 24,163 markers in
11 rules that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins, since the kit has
no LVS deck, and took the SRAMs as black boxes. The crossing check verifies the reset in shift mode by its reason only.

Two mutants survive in the default draw, and neither can change a port: the test enable of one bank's clock gate stuck
at 1 (the flops behind it reload the values they hold), and bit 110 of the request (a user-field bit that is stored
with a deferral and never returned).

Own checks on R3
----------------

- Scan shift through the 16 chains of ``final.odb``: chain 0 holds 626 flops and does not invert, chains 1 to 14 hold
  627 and invert, chain 15 (``pclk``) holds 477 and inverts; every compared bit matched.
- Four-state reset check on the RTL and on the synthesized netlist, seeds 1 to 3: no control output unknown.
- Equivalence of the synthesized netlist (26 s) and of the repaired placement's netlist (30 s) with the RTL: proved.
- Cells outside the approved list: none at any stage. SLVT share: 1.2% after routing.
