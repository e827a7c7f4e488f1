Synthesis runs
==============

Every run below maps the RTL to the slow-corner Liberty (SS, 0.63 V, 100 C) of the approved cells,
RVT and LVT ahead of SLVT, with the functional constraints and the SRAM model last. Registers are kept
as written, with their stored polarity, and the instantiated clock gates stay. Every flop maps to
DFFHQN, which has an SDFH twin for the scan swap, except the four flops of the two reset
synchronizers, which need an asynchronous reset. The tools folder names the synthesis tool and holds
its script.

Timing after synthesis is quoted in three ways, because they differ by up to 300 ps. Synthesis builds
against its own estimate of placement, wires and port buffers. Its timer also reports the netlist with
ideal clocks and wires estimated from fan-out, before the 69 high-fanout nets that it leaves to layout
are buffered. OpenSTA reads the same netlist with no wires at all. None of the three includes the clock
tree, hold or scan, so treat them as a ranking of paths rather than as sign-off figures.

Hierarchy and effort
--------------------

The first netlists were built from a draft of the RTL that changed while it landed, so their totals are
not comparable with later runs to the last cell. They decided two settings at a depth of 32.

With optimization across module borders, 8,681 cells could not be given to any unit. With every
module kept and no optimization across the borders, all but 39 cells belong to a unit, at a cost of
0.5% more cells. High effort then took 5.5% of the cells and 1.3% of the area off at the same slack,
for about 50 s of wall time on six threads.

=================================  ========  =========  ===========  ==============  =====
Settings                           Cells     Area um2   Fan-out WNS  Cells in no     SLVT
                                                        (ps)         unit
=================================  ========  =========  ===========  ==============  =====
across borders, medium effort      47,044    12,205     -79.7        8,681           7.40%
borders kept, medium effort        47,276    12,205     -128.7       39              4.15%
borders kept, high effort          44,690    12,042     -124.0       34              2.86%
=================================  ========  =========  ===========  ==============  =====

Tracker depth
-------------

The RTL of commit 2623d95 was synthesized at TRACKER_DEPTH 24, 32 and 48 with the settings above. The
depth-32 netlist is the one in the build, byte for byte.

====================  ======  ======  ======
Unit                  24      32      48
====================  ======  ======  ======
ingress               3,273   3,321   3,370
occupancy table       14,199  14,009  14,121
policy stage          952     952     953
pending banks (4)     15,004  14,926  15,268
drain arbiter         977     977     976
tracker               5,027   6,502   9,776
APB registers         3,916   3,876   3,909
verdict               399     399     399
mesh output           331     331     331
reset synchronizers   10      10      12
top-level glue        36      35      35
**total cells**       44,124  45,338  49,150
registers             9,489   10,042  11,146
area (um2)            11,821  12,082  12,719
SLVT cells            1.98%   2.36%   3.33%
====================  ======  ======  ======

The tracker grows by 198 cells and 69 registers per entry between 24 and 48, and the whole netlist by
209 cells per entry, since each entry also adds a notice compare in ingress. Other units move by up to
1.4% from run to run with no change of their RTL, which is the noise of synthesis.

At depth 32 the netlist has 45,300 cells, where the plan expected about 36,000. The pending banks
(14,900 against 7,000 for banks and drain together) and the occupancy table (14,000 against 11,000)
account for most of the difference. The plan's step from synthesis to placement, about 28% for the
clock tree, repair and hold buffers, gives about 56,500 placed cells at 24, 58,000 at 32 and 62,900 at
48. A fixed 10,000 added cells gives 54,100, 55,300 and 59,200. Every allowed depth therefore places
above 50,000, and TRACKER_DEPTH 24 comes nearest. It saved 1,214 cells against 32, and it lowers
the mesh round trip that the tracker sustains from 29 to 21 cycles, so the choice is for the
specification's owner. No layout has been run, so the placed figures are estimates.

Worst paths at SS
-----------------

At depth 32, synthesis reports its estimate met with no time to spare. Its timer gives a worst slack
of -186.0 ps in the run and -254.2 ps on the written netlist read back flat, where the first inverter
after the refill compare drives 142 fF instead of 6 fF. OpenSTA without wires gives -32.9 ps, with a
total of -417.4 ps. Every figure ranks the same path first. The path groups below come from the flat
read-back, worst first, and count the failing endpoints among the 5,000 worst (1,591 fail in all).

===========================================  ======================================  =======  =========
Start                                        End                                     Slack    Failing
                                                                                     (ps)     endpoints
===========================================  ======================================  =======  =========
``u_apb_regs.u_config_sync.cfg``             ``u_occupancy`` token counts            -254.2   755
``u_ingress.snp_rd_onehot``                  ``u_ingress`` grant counters, pointers  -93.1    27
``u_tracker.rsp``                            ``g_bank[*].u_bank`` pointers and ages  -90.5    738
``g_bank[*].u_bank`` counts                  ``g_bank[*].u_bank.rr_above``           -68.0    20
``u_apb_regs.u_counter_sync`` counters       the same counters                       -48.0    18
``u_ingress.snp_rd_onehot``                  ``u_verdict`` release section           -25.1    13
===========================================  ======================================  =======  =========

The first group sets the clock. In ``sac_occupancy`` the refill strobe is computed in the cycle it is
used: ``token_period - 1`` is formed from the configuration copy, compared with the 16-bit refill count,
and the result drives all 128 token registers through a fan-out of about 260 pins, an increment and the
saturating compare against ``refill_limit``, itself a subtraction of two configuration fields. A
registered strobe, loaded one cycle ahead from the next count, and a registered ``refill_limit`` would
start every per-core path at a flop.

The second group is the notice stall of ``sac_ingress``, the path that the plan names first. The snoop
FIFO's one-hot read pointer (fan-out 64) selects the held notice, the compare hits stop the request
FIFO, and ``issue`` then feeds the credit grant counters through a chain of full adders.

The third group runs from the registered snoop response in ``sac_tracker`` through a net of fan-out
158, the tag and address match and the freed-entry forwarding into ``trk_ok``, then through the drain
decision of ``sac_drain_arbiter`` into the pointers of all four banks. The specification lets a decision
use an entry in the cycle after its response, so the path cannot simply gain a register; the bank
pointers would have to be updated from a registered drain decision, or the match computed for both
outcomes ahead of the select.

Cell list
---------

Every netlist above passed the cell-list check: no instance outside the approved list, and at most
3.33% SLVT against the limit of 32%. No flop is SLVT. At depth 32 the netlist holds 10,034 RVT and
4 LVT DFFHQN flops, 4 reset-synchronizer flops and 90 clock gates.

What was not run
----------------

No equivalence check, layout, hold analysis or scan swap was run on these netlists. The drop of unused
register bits (19 reserved bits of the fill-report register and 11 of the response register) was taken
from the register record and not proved.
