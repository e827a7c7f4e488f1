Clock tree to GDS
=================

These runs take the timing-repaired placement (``7_repair``, 48,045 cells, TRACKER_DEPTH 32) through the
clock tree, repair at both corners, global and detailed routing, fill, the GDS merge and the hand-off views.
Setup is read at SS (0.63 V, 100 C) and hold at FF, both corners loaded in one session with the SRAM's
typical view in each. Every SRAM figure is therefore an estimate. The layout tool ran on 4 threads and on 8
for detailed routing.

SRAM clocks
-----------

The first tree was built with the eight SRAM clock pins taken off their bank gates, as planned, and hung
back on afterwards. The tree builder then saw each bank gate (an ICGx1 from the clock gate wrapper) with
nothing behind it, balanced it as a sink among the registers and left it at that size. Hung back on, the
gate drove the two SRAM clock pins, 25 fF each, with a slew of 333 ps at FF::

      2   52.8  332.8  158.6  308.1 ^ g_bank[2].u_bank.u_sram_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                249.9    7.7  315.8 ^ g_bank[2].u_bank.u_sram_high.u_ram/clk (fakeram_256x64)

The SRAM clock reached the pins at 659 ps at SS, against 120 to 287 ps for the registers, so the read paths
out of the SRAMs missed setup and the write data into them missed hold, by 171 ps at FF and 356 ps at SS.

The clock tree script now swaps each bank gate for an ICGx8DC after the tree and moves its clock pin up the
tree, one buffer at a time, until it sees the edge at least 80 ps before the place that the tree gave it.
Every gate moved two levels, 99 to 109 ps earlier at SS. The SRAM clock pins then lead the registers
(115 ps at FF, against 134 to 286 ps for the rest of the tree), so their 50 ps input hold is met by the
clock edge and by the flops' own clock-to-output delay. Both changes were made at once, so their shares
of the gain were not measured apart.

===============================  ==============  ===============  ===================================
Tree                             Setup WNS (SS)  Hold WNS (FF)    Worst hold endpoint at FF
===============================  ==============  ===============  ===================================
gate at its leaf, ICGx1          -115.5 ps       -171.1 ps        SRAM ``wd_in``
gate two levels up, ICGx8DC      +9.4 ps         -30.2 ps         request FIFO entry from its port
===============================  ==============  ===============  ===================================

The remaining hold misses were input ports into the gated request FIFO entries and scan shift paths,
which the repair after the tree closed with 2,620 buffers.

Stages
------

Figures are the flow's own, from ``reports/stages.txt``. Times are wall time on a shared machine, and two
runs of the whole sequence gave the same final DEF byte for byte. Timing before detailed routing rests on estimated
wires and after it on the extracted SPEF, read into each corner. Cells exclude taps and fill, and
utilization counts cells, taps and macros over the core.

=====================  ========  =======  =========  ========  =====  ======  ===========  ======
Stage                  WNS SS    TNS SS   Hold FF    Overflow  DRC    Cells   Utilization  Time
=====================  ========  =======  =========  ========  =====  ======  ===========  ======
clock tree             +9.4 ps   0        -30.2 ps   n/a       n/a    48,724  53.8%        25 s
repair after tree      +36.1 ps  0        +14.5 ps   n/a       n/a    51,452  54.7%        42 s
global route           +37.2 ps  0        +15.0 ps   0         n/a    52,169  54.9%        26 s
detailed route         +46.2 ps  0        +11.7 ps   0         0      52,169  54.9%        19 s
final (filled)         +46.2 ps  0        +11.7 ps   0         0      52,169  54.9%        19 s
=====================  ========  =======  =========  ========  =====  ======  ===========  ======

SLVT fell from 5.3% to 0.7% of the cells in the repair after the tree, which swapped threshold voltages
on paths with slack. No cell lies outside the approved list at any stage, and ``scan_en`` keeps its buffer
tree (one load on the port). Global routing first overflowed 8,959 tracks and cleared in two extra
iterations, with the tightest spot at 94% of what detailed routing can fill. The router left no marker,
and the check after fill found none.

The worst setup paths after routing run from the configuration copies (``u_config_sync.cfg``) to the
token counts of the occupancy table (+46.2 ps) and from the bank counts to ``rr_above`` and the SRAM
addresses (+49.3 ps to +53.8 ps). The worst hold paths are scan shift paths between request FIFO entries
and the snoop notice inputs (+11.7 ps to +14.2 ps), against the 15 ps margin of the hold repair.

Sign-off
--------

``signoff run --only slack,electrical,clocks,placement,routing`` on ``final.def`` and ``sac.gds``:

::

    PASS  placement    4 of 4 items passed, 65 s
    PASS  electrical   13 of 13 items passed, 782 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 784 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  routing      6 of 6 items passed, 1109 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       16 of 16 items passed, 2900 s
    figures: ... setup_slack_ns=0.05756 hold_slack_ns=0.011729

The sign-off command times the functional mode with ``scan_en`` held at 0, so its setup slack at SS
(+57.6 ps) is 11 ps better than the flow's, which leaves ``scan_en`` free. Hold at FF (+11.7 ps) is the
same in both. It measured a clock skew of 31 ps, a port-register skew of 17 ps, a largest clock slew
of 33 ps at TT and a mean clock arrival of 247 ps at SS.

What was not run
----------------

DRC, LVS, IR drop, power, antenna and equivalence checks were not run on this layout. The GDS was streamed
and read back (vias and cell layouts present) but not compared with the database. The timing models and the
abstract were written but not read into a top level.
