Umangite-SAC plan
=================

Umangite-SAC is the stash admission controller of one home-node slice. When a write with a stash hint reaches the
home node, the block decides whether the line is pushed into the target core's L2, deferred until that core has room,
redirected to the LLC, or declined. It answers one 144-bit request with one 144-bit verdict in every core clock cycle,
sends a stash snoop to the mesh stop for every push, tracks each stash until the core answers, and holds any coherence
snoop to a line until every stash of that line is resolved. Each of the 64 home nodes carries one copy. The block is
built on ASAP7 with the yield-approved cell list. From release 2.0 one layout serves two speed grades: it is
closed at 1 GHz and signed off at 1 GHz and at 900 MHz.

This plan describes how the block is built. What you see at the ports and registers, cycle by cycle, is defined in
the Umangite-SAC interface, and this plan refers to its sections by title instead of repeating them.

Units
-----

The block is one flat level, ``sac``, with the units below. The cell counts are the first estimates at a tracker
depth of 32.

=================  ===================================================  =================================================  ==========
Unit               Modules                                              Contents                                           Estimate
=================  ===================================================  =================================================  ==========
Ingress            ``sac_ingress``                                      request FIFO 8 x 144, notice FIFO 4 x 64,          3,000
                                                                        credit counters
Occupancy table    ``sac_occupancy``                                    128 x (fill 6, held 1, tokens 8) in flops,         11,000
                                                                        token refill, registered release bits
Policy stage       ``sac_policy``                                       three thresholds for each of four QoS classes      2,500
Pending queue      ``sac_pending_bank`` x 4, ``sac_drain_arbiter``      two SRAMs per bank, head, count and age for 32     7,000
                                                                        cores per bank, round-robin drain
In-flight tracker  ``sac_tracker``                                      ``TRACKER_DEPTH`` entries, two address-match       9,000
                                                                        ports, the ingress stall
APB registers      ``sac_apb_regs``, ``sac_config_sync``,               thresholds, hysteresis, token, age, drain and      2,500
                   ``sac_counter_sync``                                 quiet settings, outcome counters
Verdict and mesh   ``sac_verdict``, ``sac_mesh_out``                    verdict sections, stash-snoop register, mesh       1,500
output                                                                  credit counter
Wrappers           ``sac_sram_256x64``, ``sac_clock_gate``,             kit SRAM, clock gate, synchronizers
                   ``sac_sync``, ``sac_reset_sync``
=================  ===================================================  =================================================  ==========

The estimates add up to about 36,000 synthesized cells. The clock tree, repair and hold buffers bring that to about
46,000 placed cells. The first synthesis counted the cells, and ``TRACKER_DEPTH`` was then set between 24 and 48 so
that the placed design comes nearest 50,000 cells.

The first synthesis came out larger than the estimate, mainly in the occupancy table (a refill adder for each core)
and the pending banks (a head age for each core): 45,338 cells at a depth of 32, and 44,124 at 24 (record S1 in
``runs/``). Each tracker entry costs about 210 cells. The first routed layout at a depth of 32 held 52,169 cells, and
the changes that shortened the paths setting the clock then added about 4,300 cells, so every allowed depth places
above 50,000 and the smallest, 24, comes nearest. At ``TRACKER_DEPTH`` = 24 the frozen RTL synthesized to 47,754
cells and routed to 54,769 (record R2). Release 1.1 took the layout's scan and repair overhead apart and removed
the verdict's constant registers: its RTL synthesizes to 47,306 cells for area and routes to 49,888 (run R6).

Request pipeline
----------------

A request passes five stages (I, L, P, A and V) and is answered five cycles after it reaches the port, as the
Umangite-SAC interface gives in its section Request pipeline.

Stage I writes the flit into a request FIFO entry through that entry's own clock gate. Stage L issues the FIFO head
and reads the target core's occupancy entry and pending count. Stage P compares the fill level against the class
thresholds and checks tokens, tracker space, mesh credit and queue room and order, then registers the outcome. Stage
A allocates the tracker entry, debits the token, writes the pending-queue SRAM and loads the stash-snoop register.
Stage V drives the verdict. Inputs go straight into registers and outputs come straight from registers.

Stage A writes the occupancy table, the pending counts, the tracker and the mesh credit counter one edge after stage
P has read them. Stage P therefore corrects what it reads by what the requests in P and A hold:

- The token count is reduced by one for each stash snoop to the same core decided in the two previous cycles
  (pushes and drains).
- The pending count is increased by one for each deferral to the same core decided in the two previous cycles.
- The free tracker entries and mesh credits are reduced by the reservations of all earlier decisions.

A tracker entry that a response frees is forwarded into P in the cycle its response is registered. The outcome table
and the exact counts are in the Umangite-SAC interface, section Outcome of a request.

The drain reads the release bits that the occupancy table registers in every cycle, so it sees a core's state one edge
late. A core drained in either of the two previous cycles is therefore masked, or one token could be spent by two
drains. A drain takes the stash slot when no request is in its decision cycle, or after it has waited ``drain_wait``
cycles, and the request that it displaces is deferred. A deferred request that has waited past ``age_limit`` leaves
as an LLC write in the verdict's pending-queue completion section.

A snoop notice is compared, in the cycle after it is written, against every tracker entry, the requests in L, P and
A, and the request FIFO entries that are older than the notice. Each notice records the request FIFO's write pointer
when it is written, so that it knows which entries are older. A hit stops only the younger requests from issuing, so
the older ones keep moving and the hit always clears. The notices queued behind the compared one have not been
compared yet, so each request entry also keeps one bit for every queued notice to its line that is older than it.
The bits are set from the compares with the queued notices as the request is written and cleared at each release,
and a bit for a notice behind the compared one holds the FIFO head. The issue path therefore gains only an OR of
registered bits. The stall acts on valid bits and FIFO pointers, never on wide data enables. The rules are in the Umangite-SAC interface, sections Snoop notices and Rules that the home node keeps.

Memories
--------

The pending queue uses eight ``fakeram_256x64`` macros of the kit (256 words of 64 bits, single port, 16.72 x 42.0
um, obstructions on M1 to M4). Each bank pairs two macros into 256 records of 128 bits, that is eight records for each
of its 32 cores at word index * 8 + slot. The signal and supply pins are on M4 along one 42 um side (west in R0),
with the address, enables and clock at its north end (y = 38.2 to 41.7 um in R0). Read data follows the clock by 218
ps, and setup and hold are 50 ps. The Liberty file is typical only, so sign-off derates it by 10% and every figure
that rests on it is an estimate. All other state, about 14,000 bits, is held in flops.

The macros sit behind the wrapper ``sac_sram_256x64``, two of them in each bank's memory ``sac_bank_memory`` (256
words of 128 bits). A bank's SRAMs are single ported, so a deferral write and a drain read to one bank in one cycle
give way to the write. The derivative holds each bank's memory in one ``fakeram_256x128`` instead (see
`Derivative: one 256x128 SRAM in each bank`_).

Clocks and resets
-----------------

======  ========  ===========================  ===================================================
Clock   Period    Relation                     Registers
======  ========  ===========================  ===================================================
clk     1.000 ns  1.111 ns, 900 MHz grade      every unit but the APB side, and the eight SRAMs
pclk    10 ns     asynchronous to clk          APB registers and the APB side of the crossings
======  ========  ===========================  ===================================================

The layout is built at 1.000 ns, the 1 GHz grade, and the same layout is also timed at 1.111 ns, the 900 MHz grade.
The constraints take the core period from the variable ``SAC_CLK_PERIOD`` (1000 or 1111 ps, anything else is an
error); each grade's sign-off configuration sets it in its modes, and the layout stages set it from the flow's
settings. Crossings and the reset input are bounded by one core period of the grade.

``clk`` has one tree from its south-edge pin over all registers and the eight SRAM clock pins. The SRAMs hang on the
register tree rather than on a separate macro tree, and their 50 ps input hold is met by clocking them early or by
delay cells, which are counted in the size. ``pclk`` has a small tree of its own. In scan shift both clocks run at 10
ns.

Configuration crosses from ``pclk`` to ``clk`` by a handshake that loads every core-side copy at once. The counters
cross the other way into a snapshot on request. The handshakes' request and acknowledge pass ``sac_sync`` two-flop
synchronizers, and the data that they guard is held stable while it crosses. The counter handshake's synchronizers
and acknowledge take no reset, so that a reset of either side never lets one request load the snapshot twice.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted asynchronously and released
through ``sac_reset_sync``, a two-flop synchronizer, so the domain leaves reset at the second or third edge of its
clock. Every other flop but the counter handshake's acknowledge and its two synchronizers takes a synchronous reset,
because the kit's scan flop (SDFH) has no reset pin. Only control state is reset, and data registers are not.

The core-side configuration copies reset to the registers' reset values, and after each release of ``rst_n`` the
``clk`` side asks for one full transfer. An ``rst_n`` alone therefore ends with the programmed values; a ``presetn``
returns the registers, and then the copies, to their reset values. What each side sees during a reset of one domain is
given in the Umangite-SAC interface, section Resets.

Clock gates
~~~~~~~~~~~

Clock gates (``sac_clock_gate`` around the kit's ICG) cover the FIFO entries, occupancy groups, tracker entries,
bank pointers, counters, the core-side configuration copies and each bank's SRAM clocks while the bank is idle. The
synchronized reset is ORed into every functional enable, because a synchronous reset cannot reach a flop whose clock
is gated off. Every gate's test enable is ``scan_en``.

Scan
~~~~

Every flop but the reset synchronizers is replaced by an SDFH scan flop after the floorplan, and 16 chains are
stitched by placement after global placement.

=======  =======  ======================  ==================
Chains   Clock    Flops                   Length (estimate)
=======  =======  ======================  ==================
0 to 14  clk      every ``clk`` flop      about 1,000 each
15       pclk     every ``pclk`` flop     about 450
=======  =======  ======================  ==================

Each chain has one clock, so no chain needs a lockup latch. SDFH has only an inverted output, so the chains invert
and the shift test must expect it. No chain ends on a synchronizer's first stage. With ``scan_mode`` high the reset
synchronizers are bypassed, so that the reset pins control reset directly.

Within each stripe, a chain visits the flops of one clock gate together, in the order of their mean place along the
stripe. A shift hop between flops of two clock gates carries the 5% derate of both unshared clock branches in its
hold check, about 10 ps at the fast corner, while flops of one gate share most of their clock path. Plain stripes
crossed gates on about half of all hops, which took 2,225 hold buffers in release 1.0.

``scan_en`` is the test enable of every flop and clock gate. It is 0 in functional operation and changes only in test,
where both clocks run at the 10 ns shift period, so it is timed in shift mode with the tester's 40% of the period,
as the other scan ports are. Its tree is built for slew alone at detailed placement: a leaf buffer for up to 96
loads in each 16 um tile, under trunk buffers of up to 12 leaves each, and later repairs leave it as built.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high. Data flows from west to east. Requests and notices enter
on the west edge, and stash snoops leave and responses and fill reports enter on the east edge.

::

            north
     +--------------------------------------------------------------+
     |             | B0a >|< B0b  B1a >|< B1b |                      |
     | ingress     |    mouths and drain     |  stash-snoop output  |
   W | policy      |       tracker           |  response and fill   | E
     | occupancy   |    mouths and drain     |  registers           |
     | verdict     | B2a >|< B2b  B3a >|< B3b |                      |
     | APB regs                                                     |
     +--------------------------------------------------------------+
            south: apb_*, clk, pclk, resets, scan_*

The SRAMs stand in two rows of four, flush with the north and south core edges in the middle of the die. Each bank's
pair faces its pins into a common channel, and the backs of neighbouring banks abut. In both rows the address, enable
and clock pins lie at the channel's mouth, toward the middle of the die. A channel is at least 15 um wide, so that
its rows get taps, or it carries a hard placement blockage. Each bank's interface registers sit at its channel's
mouth.

=====  =====  ===========  ===============  ===========
Macro  Row    Orientation  x (um)           y (um)
=====  =====  ===========  ===============  ===========
B0a    north  R180         52.56            93.0
B0b    north  MX           84.28            93.0
B1a    north  R180         101.00           93.0
B1b    north  MX           132.72           93.0
B2a    south  MY           52.56            0
B2b    south  R0           84.28            0
B3a    south  MY           101.00           0
B3b    south  R0           132.72           0
=====  =====  ===========  ===============  ===========

The positions are those at the estimated outline of 202 x 135 um, measured from the core's lower left corner. A bank
is 16.72 + 15 + 16.72 = 48.44 um wide, so the four banks of a row take 96.88 um and are centred in the 202 um width.
The floorplan script derives the positions from the frozen outline.

The tracker lies in the 135 - 2 x 42 = 51 um band between the macro rows, halfway between the west ingress, whose
FIFOs it stalls, and the east edge, from which responses arrive. The round-robin logic and the drain arbiter sit
between the channel mouths. The occupancy table lies next to the policy stage and sends 32 registered release bits to
each bank, so that the drain path does not cross the die.

Where the units landed
~~~~~~~~~~~~~~~~~~~~~~

The placement of the routed block by unit is drawn in ``runs/sac_units.png`` (``make unit-picture``). The table
gives each unit's cells, their area as a share of the 25,093 um² core, their centroid and the box that holds the
middle 90% of them, in um from the die's lower left corner (release 2.0, run R9, whose layout equals the release
run's).

=================  ======  =====  ===============  ==============================
Unit               Cells   Core   Centroid x, y    Middle 90%, x1 y1 to x2 y2
=================  ======  =====  ===============  ==============================
ingress            3,749   3.3%   77.9, 94.8       5.4 79.2 to 132.5 119.1
occupancy          14,165  8.5%   77.3, 55.9       37.2 24.7 to 118.0 77.4
policy             944     0.7%   64.8, 84.3       4.3 23.6 to 127.6 113.2
bank 0             3,815   2.1%   63.9, 91.6       40.4 76.5 to 78.5 115.7
bank 1             3,870   2.1%   166.8, 43.9      154.1 28.8 to 179.8 59.5
bank 2             3,839   2.1%   19.2, 63.2       7.6 45.2 to 30.7 80.1
bank 3             3,834   2.1%   135.0, 49.3      122.1 25.0 to 150.8 68.7
drain arbiter      1,063   0.7%   97.6, 65.3       28.0 36.9 to 157.6 121.9
tracker            6,538   4.6%   163.0, 81.7      143.9 63.6 to 184.8 104.6
APB registers      4,071   2.7%   27.5, 21.0       12.7 3.6 to 44.5 35.5
verdict            311     0.2%   59.8, 48.9       1.3 1.8 to 141.7 71.8
mesh output        327     0.2%   151.8, 89.7      115.2 64.4 to 190.2 121.5
spare cells        630     0.2%   95.6, 66.4       11.0 12.8 to 184.0 126.2
buffers and tree   3,440   1.6%   88.9, 66.0       5.2 8.2 to 180.5 105.7
=================  ======  =====  ===============  ==============================

The APB registers lie in the south-west corner above their pins and the mesh output in the north-east beside the
stash-snoop pins, as planned. The rest of the placement differs from the intent above, as it did in releases 1.1 and
1.2. The occupancy table, the largest unit, fills the middle of the band between the SRAM rows, because it fans out
to the policy stage and to all four banks. The tracker lies east of the SRAM rows. The ingress stage spreads along
the north half rather than the west edge. Bank 0 keeps its logic within about 30 um of its two SRAMs (centres at
73.3, 108.9) and bank 3 within about 40 um, but bank 1's logic lies about 110 um and bank 2's about 95 um from
theirs. Global placement follows connectivity alone: a bank reaches its SRAMs through about ten nets, while most of
its nets go to the occupancy table, the drain arbiter and the policy stage. Placement guides toward the intended
places were tried for release 1.1 and cost 3 to 4% of wire and up to 9 points of routing congestion for no gain in
cells or slack (record Area and power recovery for release 1.1), and the 1 GHz paths did not call for them (record
Closing the 1 GHz grade), so the difference is left as it is.

Pins
~~~~

=====  ==============================================  ======  =========  ==========================================
Edge   Ports                                           Pins    Layers     Order
=====  ==============================================  ======  =========  ==========================================
west   ``hn_req_*``, ``hn_snp_*``, ``hn_vrd_*``        357     M4, M6     request and notice inputs to the north,
                                                                          the verdict to the south
east   ``ms_stash_*``, ``ms_rsp_*``, ``ms_fill_*``     196     M4, M6     data-flow order
south  ``apb_*``, clocks, resets, ``scan_*``           119     M3, M5     APB to the west, clocks and resets near
                                                                          the middle, scan to the east
=====  ==============================================  ======  =========  ==========================================

The west edge has 135 / 0.048 = 2,812 M4 tracks and 135 / 0.064 = 2,109 M6 tracks. With a pin on every fourth track
of both layers it holds about 1,230 pins, so the 357 west pins need less than a third of it.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. Every third M7 track is kept free for the top level's mesh wiring by routing obstructions
that the floorplan script places from the track grid. At 0.064 um pitch the block has 202 / 0.064 = 3,156 vertical
M7 tracks, of which 1,052 are reserved and 2,104 remain. M8 and M9 carry only the power grid.

Power grid
~~~~~~~~~~

VDD and VSS run as followpin rails on M1 and M2, with straps on M5 and M6 where the signal routing allows, and a mesh
of horizontal M8 and vertical M9 straps over the whole block. The block's supply pins are the M9 straps, which the top
level feeds. M5 straps over each macro join its M4 supply pins. Via stacks between M6 and M8 take the cut pitches
that the deck's via spacing needs. The M7 straps of the two supplies alternate, one between each pair of reserved
tracks and half a pitch apart, so that each keeps the long-run spacing from the reserved tracks on both sides.

RTL freeze
----------

The RTL was frozen at commit 53f39bc, at ``TRACKER_DEPTH`` = 24. The outline below was computed once from its
synthesis and is fixed, and coverage runs in CI from this commit on. One change followed for release 1.1, asked for
by its area review: the verdict gives its reserved bits no register (commit ea22b14). Release 1.2 changed the
function by a metal-only ECO on its base layout. Release 2.0 is a new layout on the same outline: the release 1.2
change is part of its RTL (see `Class 3 redirect in the RTL`_), and RTL changes for timing are allowed, each naming
the report path that called for it. None was needed for slack. One was made for the hand-off timing models: the APB
registers derive their token fields one ``pclk`` cycle after a write (see `Release 2.0: the 1 GHz grade`_).
Release 3.0 puts each bank's SRAMs behind one bank memory, ``sac_bank_memory``, so that the derivative can hold the
same records in one 256x128 SRAM; the base's function is unchanged, as ``make equiv-release`` proves against the RTL
of release 2.0 (see `Derivative: one 256x128 SRAM in each bank`_). Release 3.1 changes the function: the configuration crossing loads from a
transfer register, and drains take every slot that no push takes (see `Release 3.1: crossing, drains, bench periods
and a deferring workload`_).

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is sized so that standard cells, with every flop counted at its scan cell's area, and macros fill 52% of
the core:

::

   A_core = (N_flop x a_SDFH + A_other + 8 x A_SRAM) / 0.52
   W = sqrt(1.5 x A_core)
   H = W / 1.5

The plan's estimate (15,000 flops and 24,000 other cells at an assumed 0.13 um² each) gave a core of 202.4 x
135.0 um. At RTL freeze the formula was applied once to the synthesis of the frozen RTL at ``TRACKER_DEPTH`` = 24,
with the height rounded to whole rows and the width to whole sites:

==================================================  ======================
Term                                                Frozen RTL
==================================================  ======================
standard cells, 9,881 flops at SDFH area            7,427.5 um²
SRAMs, 8 x 16.72 x 42.0 um                          5,617.9 um²
core area, 13,045.4 / 0.52                          25,092.9 um²
core height, 479 rows of 0.27 um                    129.33 um
core width, 3,593 sites of 0.054 um                 194.022 um
die width and height (0.54 um margin)               195.102 x 130.41 um
die area                                            25,443 um²
==================================================  ======================

These figures are now fixed in the floorplan settings, and the floorplan no longer derives the outline from the
netlist that it reads. A hard block's outline must not move after freeze, because an ECO or a new synthesis setting
would otherwise move the die, every macro and every pin, and the abstract that chip integration holds would no
longer fit. The floorplan prints the starting utilization that its netlist gives on the fixed outline (51.99% for
the frozen netlist), and the floorplan check holds the outline to the fixed figures and the die area to the
specification's goal of 25,430 to 25,456 um², the aspect to 1.5:1 within 0.01, and the starting utilization to 52%
within half a point. Rounding to rows and sites moves utilization by less than 0.2 points, so a larger difference
means that the netlist's area has moved by about 1% and should be looked at before it is laid out.

Release 1.1 targets
~~~~~~~~~~~~~~~~~~~

Release 1.0 met every limit of the specification but routed 54,085 cells, 8% over the planned 50,000, and more than
half of the growth from synthesis served no function (the record Area and power recovery for release 1.1 in
``runs/``). Release 1.1 recovers that area at the fixed outline, with these targets of its own. They are measured
in the release run and are not limits of the specification.

=====================================  ===========================  ==================================================
Target                                 Release 1.1                  Derivation
=====================================  ===========================  ==================================================
placed cells, taps and fill left out   at most 50,000 at            the planned size of the block, with the same
                                       ``TRACKER_DEPTH`` = 24       function: the locked testbench, mutants, coverage
                                                                    and equivalence with the RTL still pass
power at the testbench's workload      under 20.89 mW               release 1.0's figure, split into internal,
                                                                    switching, leakage and SRAM power
setup slack at SS, func mode           at least +40 ps              3.6% of the period, above the 30 ps setup
                                                                    uncertainty, for the top level's flat timing and
                                                                    the SRAM paths, whose Liberty is typical only
hold slack at FF, both modes           above 0 with 8 ps            the specification's uncertainty, with the flow's
                                       uncertainty                  own 6 ps margin on top
IR drop, SLVT share, outline           the specification's limits   3% per rail, 32% SLVT, die area 25,430 to
                                                                    25,456 um² on the unchanged outline
=====================================  ===========================  ==================================================

The outline stays as it is, so synthesis's and the layout's own choices carry the recovery. The RTL changed once
after freeze for it: the verdict's 43 reserved bits, always zero, had registers only because synthesis keeps every
register as written, and now have none.

Release 1.2 spare cells
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gives the base layout spare cells, so that a late change of function can be made in metal alone, and
makes one such change (class 3 redirected, see `Release 1.2 change`_). A late change in this logic adds a term to
a decision, inverts or qualifies a condition, compares a field, or drives a longer wire. Each cluster therefore
holds these cells, all LVT at drive 1, the smallest approved drive:

==============================  =====  =============================================================
Cell                            Count  Use
==============================  =====  =============================================================
INVx1                           2      polarity of a tapped register output (the flops give QN only)
NAND2x1, NOR2x1                 2, 2   and or or of two terms in either polarity
AOI21x1, OAI21x1                1, 1   a term added to or taken from a condition
AOI22x1, OAI22x1                1, 1   a two-way select
XOR2x1, XNOR2x1                 1, 1   one bit of a compare
BUFx2                           1      a longer wire
TIEHIx1                         1      a constant 1 for a changed input
TIELOx1                         1      ties every input of the cluster low while it is unused
==============================  =====  =============================================================

The 15 cells are 5.45 um wide and take 1.47 um² a cluster. LVT is the fastest flavor that the approved list
allows for logic (SLVT is left to the synthesis and repair steps, under the 32% cap).

The spacing comes from the decision paths. In the base layout every D input of a stage P register has at least
+101 ps of setup slack at SS on the flow's timer. A change inserts one or two gates, about 25 ps each for an LVT gate
of drive 1 at SS with a light load (the change below measured 36 ps for its AOI21 and 41 ps for a NOR2 behind a slow
slew). It also adds a branch from the tapped net to the cluster and one back, each about 0.5 ps a micron on a drive-1
output at SS (0.17 fF/um of M2 and M3). Two gates and two branches of 25 um cost about 50 + 25 = 75 ps, which leaves
26 ps on the worst decision path. Every logic cell must therefore have a cluster within 25 um (along x and y).

Detailed placement adds the clusters once the placement is legal, so that repair, the clock tree and routing work
round them. Each 28 um tile of the core that holds logic gets one cluster, on the free row span nearest the logic cell
closest to the tile's centre, and further clusters go to the logic cell farthest from any cluster until every logic
cell is within 25 um. A cluster stays in one span where one lies within 12.5 um of its target, and otherwise takes
the nearest gap for each cell, as in the ingress channel between the SRAMs. The cells are fixed and dont_touch,
their inputs are tied low through the cluster's TIELO, and their outputs are left open. In the base build this gave
46 clusters, 690 cells.

There are no spare flops. Connecting one adds a sink to the clock tree, which the ECO's sign-off holds unchanged,
and either a scan chain edit or a flop outside every chain. A change that needs a register therefore goes through a
new layout.

Release 1.2 targets
~~~~~~~~~~~~~~~~~~~

The base of release 1.2 is release 1.1 with the spare clusters. Its targets are not limits of the specification:

=====================================  ===========================  ==================================================
Target                                 Base of release 1.2          Derivation
=====================================  ===========================  ==================================================
logic cells, taps, fill and spares     at most 50,000               the planned size, as for release 1.1
left out
setup slack at SS, func mode           at least +40 ps              as for release 1.1
hold slack at FF, both modes           above 0 with 8 ps            as for release 1.1
outline, pins, abstract                unchanged                    chip integration holds release 1.1's abstract
every limit of the specification       met                          ``signoff/sac.toml`` ends in SIGNOFF PASS
=====================================  ===========================  ==================================================

In release 1.2 the change was signed off with ``signoff/sac_eco.toml`` (at that release's commit), whose goals are
no cell added, removed, resized or moved, and whose frozen table holds ports, pins, pin order, outline, base layers,
the clock tree, placement and every layer above M4 to the base's final layout.

Release 1.2 change
~~~~~~~~~~~~~~~~~~

A request of class 3 at or above its redirect threshold is answered redirect (outcome 2, reason 1) where the base
declines it. In stage P the outcome is already decline exactly when the first row of the outcome table applies, so
the change is made one stage later: stage A loads redirect in place of decline when the request's class is 3. The
verdict and the counters follow from stage A unchanged. The patch of the RTL changes that register alone, so that the
routed netlist, with three spare cells connected, is equivalent to the patched RTL register by register.

Class 3 redirect in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries the release 1.2 change in its RTL, written where the ECO made it: the stage A outcome register
of ``sac_policy`` loads redirect where stage P's registered outcome is decline and the request's class is 3. The
inputs of that register are two stage P registers, so the change adds one two-input select to a register-to-register
path. At the 1 GHz grade the stage A inputs keep +410.5 ps of setup slack on the flow's timer, against +171.4 ps
at stage P and +165.5 ps at stage L (run G3), so stage A is where the change costs least: folding it into stage P's
outcome logic would lengthen the decision path, and moving it after stage A would move work into the verdict
unit. No work moves between stages or units, so the change needs no review of its own beyond the release 1.2
review (design review rows E1 to E4), whose checks the bench now runs.

Release 2.0: the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 closes the same outline at 1.000 ns (SS, 0.63 V, 100 C) and keeps everything that chip integration
holds: pins and their order, the SRAMs' places and orientations, the power grid, the routing layers with every third
M7 track free, the approved cell list, the scan chains, the clock gates and the spare clusters. The latency of five
cycles and one verdict a cycle are unchanged. The layout is signed off at 1 GHz by ``signoff/sac_1ghz.toml`` and at
900 MHz by ``signoff/sac.toml``.

At 1.000 ns, 30 ps of setup uncertainty leaves 970 ps, 111 ps less than at 900 MHz. The port budgets leave 1,000 -
450 - 30 = 520 ps between a home-node pin and its register and 410 ps at the mesh stop.

Timed at 1.000 ns on the flow's timer with its extracted wires, the release 1.2 layout fails 138 setup endpoints
(``make path-classes`` on run R8's database). They fall into 16 classes by the unit where the worst path starts,
the unit where it ends and the kind of end; the worst six:

=====================  =====================  ======  =========  ==============================================
From                   To                     Ends    Worst      Worst path at 1.2 (cells R, L, SL; distance)
=====================  =====================  ======  =========  ==============================================
bank pending counts    own SRAM address       26      -54.9 ps   20 cells (12, 3, 4), 111 um
bank pending counts    own group clock gates  6       -51.3 ps   20 cells (12, 5, 3), 16 um
occupancy release      bank SRAM address      36      -43.1 ps   19 cells (13, 2, 3), 58 um
drain arbiter          bank aged flag         2       -42.8 ps   23 cells (11, 3, 9), 69 um
policy stage L         mesh output credits    5       -42.5 ps   22 cells (16, 4, 2), 105 um
bank ages              bank aged flag         3       -39.3 ps   21 cells (12, 5, 4), 44 um
=====================  =====================  ======  =========  ==============================================

The other ten classes (policy to tracker, occupancy to itself, policy to occupancy with 27 ends, and smaller ones)
lie between -38.0 and -2.3 ps. The classes have one make-up: 14 to 23 cells deep, with RVT for half or more of the
cells on the worst path in 14 of the 16, and the distances of the floorplan between units. The cause common to all
is that the 1.2 layout was synthesized, placed and repaired for 1.111 ns, where these paths met with 50 to 110 ps
to spare, so synthesis and repair left them in the slowest threshold voltage and at small drives. The logic depth
is what the timing budget below already allows for (a 46-bit compare in five levels, a 32-way round robin, the
128-way occupancy read). The longest worst path, 111 um, runs from a bank's pending counts to its own SRAMs, whose
logic lies away from them (see `Where the units landed`_); a timing-driven placement at 1.000 ns shortens it.

The fix is therefore to build for the grade, not to move logic: synthesis, timing-driven placement, the three
repair steps and the post-route ECO all take the 1.000 ns clock, and each spends faster cells only on the paths
that need them. Run G3, the release layout, met every class with the flow's margins: eleven of the 16 classes have
their worst paths between +43.0 and +97.6 ps, with RVT for 5 to 56% of the cells on them, and five have no endpoint
under +111 ps. The bank-counts-to-SRAM class went from 111 um to 71 um. No floorplan, unit placement or clock tree
change was made, and no RTL change for slack, because no class needed one after this; the record Closing the 1 GHz
grade gives each class before and after.

One RTL change was made for the hand-off views, not for slack. The timing model check of the first 1 GHz build
(run G2, ``build/views_check/model_slow.log``) failed on ``apb_pwdata[15]`` setup at SS: the model accepted the
input 6.31 ps later than the routed block, against a tolerance of 3 ps. The path runs through a full adder
(``FAx1``) from its ``CON`` output to its ``SN`` output, an arc between two outputs of one cell, and the layout
tool's model writer leaves that arc out (timing the block with the arc disabled moves the slack by 6.78 ps). The
adder came from the token fields that the APB registers derive at a write (``refill_on``, ``refill_last``,
``refill_limit`` and ``refill_always_max``, computed from ``apb_pwdata``). These fields are now computed from the
written registers one ``pclk`` cycle later, so no adder lies between an APB input and a register. The transfer to
``clk`` raises its request one cycle after the write, so the derived fields have settled at that edge, and the
synchronizer puts at least two ``clk`` edges between it and the load of the copies. What the core sees, and when,
is unchanged. Barring the adder cell from synthesis instead was tried and rejected: it added 2,337 cells to the
synthesized netlist and 2,367 to the routed logic (run G3a, 52,333 logic cells against the release's 52,000). The
change moves work from one ``pclk`` cycle to the next inside the APB registers, so it was reviewed by a reviewer
given only the requirements, the plan and the change (design review rows F1 to F7). An assertion in the RTL checks
in every bench run that the derived fields match the written ones in every cycle but the one after a write. With
the change the model check passes (run G3).

How the flow chooses SLVT. The cell list bars SLVT for flops, latches and clock gates, so SLVT goes only into logic.
Synthesis reads all three threshold voltages and maps each path for the 1.000 ns clock with an area goal, so it
takes a faster cell only where the path misses. Repair after placement, after the tree and on global routes
changes only endpoints below its setup margin (10, 30 and 25 ps), by sizing and by swapping to a faster threshold
voltage, and the global-route step also takes cells back where slack allows. There is no blanket swap. The release
layout's logic is 5.79% SLVT (run R9), against the specification's 32%.

Spare reach at 1 GHz. The 1.2 derivation is repeated with the decision paths of the two 1.000 ns layouts (the
flow's timer on extracted wires). Every stage P register input has at least +126.1 ps in run G2 and +171.4 ps in
run G3, and every stage L input at least +92.5 ps and +165.5 ps. A change of two LVT drive-1 gates (50 ps) with
two branches of R um (0.5 ps a micron each) fits at the release's +15 ps setup target where 50 + R + 15 stays
within the slack. The tighter build, G2 at stage L, allows R = 27 um, so the reach stays 25 um, which keeps at
least 17.5 ps in both builds, and the clusters are placed by ``flow/spare_cells.tcl`` as before (42 clusters of 15
cells in run G3, as the logic's spread asks).

Hold from ``scan_en`` to chain 15. ``scan_en`` was timed against ``clk`` only, and hold between ``clk`` and
``pclk`` is dropped, so its hold to the ``pclk`` flops of chain 15 and to the ``pclk`` clock gates went unchecked.
The shift mode now gives ``scan_en`` a second input delay from ``pclk`` (the same 40% of the shift period and 0 ps
minimum), so sign-off's shift mode checks that hold at every corner; the flow's constraints give repair the same
view.

Release 2.0 targets
~~~~~~~~~~~~~~~~~~~

=====================================  ===========================  ==================================================
Target                                 Release 2.0                  Derivation
=====================================  ===========================  ==================================================
``signoff/sac_1ghz.toml`` (sac-1ghz)   SIGNOFF PASS                 the 1 GHz grade
``signoff/sac.toml`` on the layout     SIGNOFF PASS                 the 900 MHz grade keeps its own figures
setup slack at SS, func, 1.000 ns      at least +15 ps              1.5% of the period for the top level's flat timing
hold slack at FF, both modes           above 0 with 8 ps            the specification's uncertainty; the 1.2 layout's
                                                                    +6.8 ps is not bought back by giving up setup
logic cells, spares apart              at most 52,000               the 1.2 base's 49,791 with room for faster cells
total power at the workload, 1 GHz     at most 22.5 mW              1.2's 20.50 mW with its dynamic part scaled to
                                                                    1 GHz is 21.3 mW
SLVT share, IR drop, outline, cells    the specification's limits   32%, 3% per rail, the fixed outline, the list
=====================================  ===========================  ==================================================

Derivative: one 256x128 SRAM in each bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``w128`` is a second product of the same block, sold at 1 GHz, that drops into the base's slot in the
home-node slice. Its outline (195.1 x 130.4 um), pins and their order, port budgets and supply pins are the base's,
and so are its function, testbench and reference model. Each bank's memory is one ``fakeram_256x128`` (16.72 x 84.0
um, 267 signal pins on M4 along one 84 um side, address, enables and clock at its north end in R0, no write mask,
the same 218 ps read and 50 ps setup and hold). A bank writes and reads both halves of a record together, so one
macro holds the same 128-bit record at the same address. ``rtl/files.f`` names the base's bank memory
(``rtl/base/``) and ``rtl/files_w128.f`` the derivative's (``rtl/w128/``); every other RTL file is shared.
``make VARIANT=w128`` builds the derivative into ``build/w128/``, and ``flow/settings.tcl`` takes the product from
the same variable.

Floorplan. Two 84 um macros do not fit one above the other in the 129.33 um core, so all four stand flush with the
north edge, turned MX or R180 so that address, enables and clock lie at their south end, and the band of 129.33 - 84
= 45.3 um under them stays free of macros across the core. Two floorplans were laid out through global route and
compared (record Derivative floorplan). The derivative uses floorplan B: each pair faces its pins across a shared
channel of 30 um, with rows and taps, bank 0 (R180) with bank 1 (MX) and bank 2 (R180) with bank 3 (MX). The open
width of 194.022 - 4 x 16.72 - 2 x 30 = 67.1 um is shared equally by a west, a middle and an east area of 22.4 um.

=====  ===========  ===============  ===========
Macro  Orientation  x (um)           y (um)
=====  ===========  ===============  ===========
B0     R180         22.896           45.864
B1     MX           69.616           45.864
B2     R180         108.702          45.864
B3     MX           155.422          45.864
=====  ===========  ===============  ===========

The positions are the lower left corners in die coordinates. The pins are placed as in the base: the south groups
start and end at the settings' ``south_middle_end`` and ``south_east_start``, which are the base's positions beside
its south SRAM row, and ``make w128-check-abstract-pins`` holds the derivative's abstract to the base's pin by pin.

Power grid. The grid is the base's, with M5 straps of 0.12 um at a 2.16 um pitch over each macro joined to its M4
supply pins. Each 256x128 is taken as 3.2 mW (the derivative's limits) on top of its Liberty power of 0.129 mW, 3.33
mW over 16.72 x 84.0 = 1,404 um², that is 2.37 uW/um²; a base macro draws 1.63 mW over 702 um², 2.32 uW/um². The
straps cross an M6 strap every 5.4 um, so their current depends on the area they feed, not on the macro's height,
and the base's straps serve the derivative's 2% higher density. The core's M5 straps end at the core edge in both
products, so that no M5 shape reaches the die edge, where the abstract would take it as a supply pin that depends on
the SRAM places.

Clock, scan and spares. The four SRAM clock pins hang on the register tree behind each bank's clock gate, with the
base's 80 ps advance at the gate (record Closing the derivative at 1 GHz). Scan (16 chains, chain 15 on ``pclk``),
clock gating, reset, the reserved M7 tracks, the approved cell list (with ``fakeram_256x128`` as its one macro) and
the spare clusters with every logic cell within 25 um follow the base's rules on the new placement.

=====================================  ===========================  ==================================================
Target of release 3.0                  Value                        Derivation
=====================================  ===========================  ==================================================
``signoff/sac_w128.toml`` (sac-w128)   SIGNOFF PASS                 the derivative at 1 GHz
``sac-1ghz`` and ``sac``, base layout  SIGNOFF PASS                 release 2.0's targets still met
setup slack at SS, func, 1.000 ns      at least +15 ps              as release 2.0
hold slack at FF, both modes           above 0 with 8 ps            as release 2.0
logic cells, spares apart              at most 52,000               as release 2.0, with the difference to the base
                                                                    by stage and cause
total power at the workload, 1 GHz     at most 22.5 mW              as release 2.0; four macros at 3.2 mW draw about what
                                                                    the base's eight draw at 1.5 mW
IR drop, SLVT share, cell list         the specification's limits   with the macros at 3.2 mW
outline and pins                       the base's slot              die width and height goals, and the pin check
=====================================  ===========================  ==================================================

Release 3.1: crossing, drains, bench periods and a deferring workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 changes the function of both products in two places and lays both out again on their floorplans, with
the outline, pins and release 3.0 targets kept. Design review rows G1 to G4 give the failing cases behind it.

Configuration crossing. Until release 3.0 the ``clk`` side loaded its copies straight from the APB registers, which
the handshake held still while a transfer was in flight. A ``presetn`` after the request had risen reset those
registers at the next ``pclk`` edge, asynchronously to ``clk``, so a load could take some fields programmed, some reset
and a bit caught as it changed. The copies now load from a transfer register in ``sac_config_sync`` that no reset
changes (174 flops behind one ``pclk`` clock gate). A transfer steps through four ``pclk`` edges: the write lands at
the start edge s, the derived token fields at s+1, the transfer register loads at s+2 and the request rises at s+3.
The register loads only while no request is up and no acknowledge is seen, so it is still for at least one ``pclk``
period before the request rises and until the acknowledge is seen low. The copies load two or three ``clk`` edges
after the request rises. After a ``presetn`` the register loads again three ``pclk`` edges after the release at the
earliest, while a load still in flight ends within three ``clk`` edges of the request's fall. Both bounds hold for
any phase while a ``clk`` period is shorter than a ``pclk`` period, here 1.000 or 1.111 ns against 10 ns. The
specification's section Resets states what the copies hold at each point of a transfer. A write now completes about
two ``pclk`` cycles later than before, which no budget counts.

Drains under sustained traffic. A drain took the slot only when no request was in its decision cycle, or after
waiting ``drain_wait`` cycles, and deferred the would-be push that it displaced. With a request in every cycle a
backlog spread to new cores instead of draining and left as age-outs. A drain now takes every slot that no push takes,
and a forced drain redirects the would-be push with reason 6. The SRAM address and the clock enables of the bank's
SRAM and state groups are formed as before from registered state. Only the chip enable, the pop of the queue state
and the drain's other bookkeeping wait for the push decision, so the address path, the worst class at 1 GHz, does not
grow. With a request in every cycle the drains take at least one slot in ``drain_wait`` + 1, so a backlog of N entries
whose cores are released empties within N x (``drain_wait`` + 1) + 4 cycles while the other requests push, 1,156
cycles for 16 full queues at the reset ``drain_wait`` of 8. That is below the reset age limit of 64 ticks (1,024
cycles) for every head, because each of the 16 cores pops once in 16 x 9 = 144 cycles. The pipeline protocol model
redirects the push that a drain displaces and finds no error.

Bench at each grade's period. Sign-off runs the bench at the first clock period of each configuration's design
description: ``design_1ghz.json`` (``sac-1ghz``) and ``design_w128.json`` (``sac-w128``) at 1.000 ns, and
``design.json`` (``sac``) at 1.111 ns. The three differ only in that period and in the derivative's SRAM files.

Deferring workload. In the power workload 16 cores, four in each bank, first report ``hold_high`` and then a level
between their push and defer thresholds, so that about one request in eight is deferred by fill, and then a level
below ``hold_low``, so that their queues drain. Every SRAM is written and read, and power and IR drop are judged with
the SRAMs active. Each 256x128 is now taken as 3.3 mW: twice the 1.5 mW of a 256x64, and the Liberty power of the
second 256x64 at this workload (leakage 0.129 mW and its accesses, with a bank's SRAM clock running in about one cycle
in 30), estimated at under 0.3 mW. The base's busiest 256x64 at this workload checks the estimate.

=====================================  ===========================  ==================================================
Target of release 3.1                  Value                        Derivation
=====================================  ===========================  ==================================================
``sac-1ghz``, ``sac``, ``sac-w128``    SIGNOFF PASS                 each at its bench period
setup slack at SS, func, 1.000 ns      at least +15 ps              as release 2.0, for ``sac-1ghz`` and ``sac-w128``
hold slack at FF, both modes           above 0 with 8 ps            as release 2.0, in all three configurations
logic cells, spares apart              at most 52,000               as release 3.0; the crossing adds about 174 flops
IR drop at the deferring workload      at most 3% per rail          the specification's limit, SRAMs active
SLVT share, cell list                  the specification's limits   as release 2.0
outline, pins, die width and height    the base's slot              as release 3.0
bench                                  seeds 1 to 16 pass           both periods, both simulators (``make bench-seeds``)
=====================================  ===========================  ==================================================

Tracker round trip
~~~~~~~~~~~~~~~~~~

A tracker entry is allocated at the edge that loads its stash snoop (cycle s). The response is at the port in cycle
s + M, for a mesh round trip M. The entry is free from edge s + M + 2, and the decision in cycle s + M + 1 may
already use it, so the next stash snoop to use it loads at edge s + M + 3. An entry is therefore in use for M + 3
cycles, and ``TRACKER_DEPTH`` entries sustain one stash snoop a cycle up to M = ``TRACKER_DEPTH`` - 3, that is 21
cycles at the chosen depth of 24. The workload run is made at that round trip.

Credit depths
~~~~~~~~~~~~~

================  =======  ===========================================================  ====================
Link              Depth    Loop in the block                                            Left to the sender
================  =======  ===========================================================  ====================
request           8        flit at the port in cycle t, credit at the port in t + 2,    5 cycles
                           usable for a flit in t + 3
snoop notice      4        notice in cycle n, released without a hit in n + 1, credit   1 cycle
                           at the port in n + 2, usable in n + 3
stash snoop       31       credit at the port in cycle k, counted from decision k + 2,  27 cycles of the
                           stash snoop at the port in k + 4                             mesh stop's own
================  =======  ===========================================================  ====================

A link with depth D sustains one flit a cycle while its whole credit loop is at most D cycles. The request FIFO's 8
entries leave the home node 5 cycles of its own registers and logic. The notice FIFO only needs one notice a cycle
while no notice hits, and a hit stops the flow in any case. The mesh credit counter holds up to 31 credits.

After a reset of the ``clk`` domain the block grants no credit for 16 cycles. A sender whose reset ends 12 cycles
after the block's is still counting by then, with one cycle of synchronizer uncertainty at each end and one register
on each side of the credit wire (12 + 2 + 2 = 16). The mesh stop waits 16 cycles after its own reset in the same way.

Timing budget
-------------

This budget was made for 1.111 ns, the 900 MHz grade; at 1.000 ns every path below has 111 ps less (see `Release
2.0: the 1 GHz grade`_). At 1.111 ns, 30 ps of setup uncertainty leaves 1,081 ps. A launching flop at SS takes about
90 ps from clock to output and a capturing flop needs about 35 ps of setup (SDFHx1, RVT, SS). What remains is
divided by 1.05 for the 5% derate. The SRAM's read delay of 218 ps and its setup of 50 ps are taken with their 10%
derate, as 240 ps and 55 ps.

=============================================================  =====================  ===========================
Path                                                           Fixed parts (ps)       Left for logic and wire
=============================================================  =====================  ===========================
notice FIFO head, ``TRACKER_DEPTH`` + 11 address compares, OR  90 + 35                910 ps
tree, request FIFO read pointer and stage L valid
FIFO head core id, 128-way occupancy read, stage L register    90 + 35                910 ps
registered release bits, 32-way round robin, drain arbiter,    90 + 55                891 ps
SRAM address
SRAM read, bank select, stash-snoop register at the east edge  240 + 35               768 ps
=============================================================  =====================  ===========================

These four paths set the clock. The approved list has no NAND, NOR, AND or OR gate of four or five inputs, no AOI or
OAI beyond two inputs a group or four in all, and no fractional drive, so the compare and reduction trees are built of
two- and three-input gates. A 46-bit compare then takes about five levels and the OR over 43 hits about four.
Synthesis maps to RVT and LVT first and spends SLVT only where a path needs it, because SLVT may be at most 32% of
instances.

The port budgets leave 1,111 - 450 - 30 = 631 ps for the wire between a home-node pin and its register, and
1,111 - 560 - 30 = 521 ps at the mesh stop. The APB ports have 10,000 - 4,500 - 30 = 5,470 ps. Hold is checked with
8 ps of uncertainty at SS and FF, and the SRAM's 50 ps hold is met as described under Clocks and resets.

IR-drop budget
--------------

Sign-off measures static IR drop at the typical corner, whose Liberty files give a supply of 0.7 V. The limit of 3%
per rail is therefore 21 mV on VDD and 21 mV on VSS, measured from the block's M9 pins. The chip above owns its own
share of the drop from the bumps to those pins, because drops at the two levels add.

Each SRAM is taken as 1.5 mW, that is at least 1.5 / 0.7 = 2.14 mA per macro and 17.1 mA for all eight. Sign-off
adds this to whatever power the SRAM's own Liberty gives, so the M5 straps over each macro are sized for the sum that
the first power run reports.

Protocol model
--------------

The ordering between stashes and coherence snoops is a main job of the block, so it was model-checked in Murphi
before the tracker's RTL was written. There are two models:

- ``model/murphi/sac_messages.m`` holds the messages between the home node, the block, the mesh and the cores.
- ``model/murphi/sac_pipeline.m`` holds stages L, P and A cycle by cycle, with the tracker, the occupancy tokens, the
  pending counts, the drain and the notice compare and stall.

You run both with ``make model``, outside CI. The rule needs the Debian package ``rumur``, compiles each verifier
with ``gcc -O2 -mcx16`` and runs the models on three threads. It fails if a model finds an error, if a negative
variant finds none, or if any run crashes or passes five minutes. The whole rule took under three minutes, with the
times below measured by the verifiers while other jobs ran on the machine.

Every property in the tables below, and every check on a message that its receiver does not expect, was seen to fail
at least once, either in a negative variant or in a copy of the model broken for that purpose.

=====================================  ==========================================  ========  =======  ==============
Run                                    Configuration                               States    Time     Result
=====================================  ==========================================  ========  =======  ==============
``sac_messages``                       2 lines, 2 cores, tracker 2, queue 2        383,785   7 s      no error
``sac_pipeline``                       1 core, line X and its notices, 2 tokens    85,611    11 s     no error
``sac_pipeline_two_cores``             2 cores, no notices, 1 token                245,448   58 s     no error
=====================================  ==========================================  ========  =======  ==============

Message model
~~~~~~~~~~~~~

The model has two lines, two cores, one home node, a tracker of two entries, a pending queue of two entries per core,
a request FIFO of two entries and room for four verdict sections. Each line is written twice and may be snooped twice.
The messages are the request, the answer (push, defer, redirect or decline), the stash snoop, the accepted or declined
response, the tracker completion (done or LLC write), the pending-queue completion, the drain, the snoop notice and
the release. A message that its receiver does not expect in its state is an error.

It checks these properties.

=========  =========================================================================================================
Property   Check
=========  =========================================================================================================
ownership  A line is held in at most one L2, and it is never written to the LLC while an L2 holds it.
data       Writes to a line land in the order they were sent. Once a line has no open request, the copy it ends in
           (an L2, or else the LLC) holds its newest write.
order      When a release reaches the home node, every request to that line sent before the notice has completed,
           with a declined stash's LLC write included.
deadlock   From every state, a state with no open request and no message in flight can be reached.
=========  =========================================================================================================

The modeller had to decide these points:

- The home node writes a line only after its directory shows no L2 copy, and it snoops first when one does. Without
  this the ownership check fails at once.
- A snoop writes a held L2 copy back to the LLC and invalidates it. The home node sends it when it takes the release.
- Redirect and decline both end in an LLC write when the home node takes the answer.
- The outcome is a free choice, limited as the outcome table limits it: a push needs an empty queue for the core and
  a free tracker entry, and a deferral needs room in the queue. Drains and age-outs may happen in any state in which
  the queue holds an entry, which covers every drain wait, age limit and release state.
- The verdict sections reach the home node in order, and the mesh may reorder stash snoops and responses.
- A notice that no longer hits is released before a younger request issues, as the release and the issue share one
  cycle in the block.

It leaves out resets and the quiet time, credits (bounded queues stand in for them), fill levels, tokens and QoS
classes, and all cycle timing, which the pipeline model covers.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps one clock cycle per rule. In each cycle the inputs choose a request (core and line), a
response to one outstanding stash, a notice, a token refill and a pending-queue read (a drain or an age-out). It
holds exactly the corrections and bypasses that the Umangite-SAC interface states: the P and A corrections of tokens,
pending count and tracker space, the freed tracker entry forwarded into the decision, the bank that starts no read
while a deferral writes it, the drained-core mask, and the marker that each notice keeps of the older FIFO entries.

It checks these properties.

=========  =========================================================================================================
Property   Check
=========  =========================================================================================================
tokens     A debit never finds the count at 0, where the 8-bit count would wrap. The model's refills only raise a
           count, so a refill that lowers it below the debits in flight is left out; there the block keeps the
           count at 0, which the bench checks in its reset_core run.
queue      The pending queue never overflows. Two entries per core in the model stand for eight.
tracker    An entry is never allocated while in use, and no two stash snoops leave in one cycle.
order      No push leaves while an older request of its core is queued or draining.
notice     A notice is never released while an older request to its line is in the FIFO, in L, P or A, or in the
           tracker.
deadlock   From every state the held notice can be released and every request and stash can finish, given
           responses.
=========  =========================================================================================================

The modeller had to decide these points:

- A first version with two cores, two tokens, the held flag, a request FIFO of two entries and notices passed 17
  million states in 15 minutes without finishing. The model was therefore cut down and runs in two configurations.
  One has one core, two tokens and the watched line with its notices. The other has two cores, one token and no notices, and covers a drain of one
  core in the cycle in which the other core's request is decided.
- The request FIFO has one entry, and a request may arrive in the cycle its predecessor issues, so requests still
  arrive back to back. The tracker has two entries.
- Drains and age-outs are free choices in every cycle in which they are allowed. This covers the round robin and
  every value of ``drain_wait`` and ``age_limit``, and a drain in the decision cycle of a request that is not
  pushed. Since release 3.1 a drain chosen in the decision cycle of a would-be push redirects that request, as a
  forced drain does, which adds about 2,000 states to the two-core run.
- A response may arrive in any cycle after its stash snoop, one per cycle. Accept and decline free the entry alike.
- The home node keeps rule 2, so at most one request to the watched line is open, but sends notices at any time. This
  makes the FIFO and stage compares reachable, which a home node keeping rule 1 never reaches, and shows that a
  breach of rule 1 does not deadlock the block.
- The pending count that a decision sees is the count after edge c-1, as the first sentence on ``count`` in the
  Umangite-SAC interface, section Outcome of a request, says.

It leaves out the fill levels and thresholds (the decline and redirect rows and the held flag), the QoS classes, the
mesh credits, whose reservation follows the tracker's, the quiet time and resets, notices to lines other than the
watched one, and a second notice waiting behind the held one.

Counterexamples
~~~~~~~~~~~~~~~

Each negative variant removes one rule or correction by a constant in the model file. ``make model`` runs every
variant on one thread, so that the search is breadth first and the trace is the shortest, and expects the error
below. Each counterexample is a case that the testbench must contain.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Variant
     - Error found
     - Counterexample and bench case
   * - ``sac_messages_no_rule1``
     - snoop released before an older stash completed
     - A request to line X is followed by a notice to X while the request is still in the request FIFO. The request
       is deferred, the notice stops hitting and is released, and the later drain would stash the line after the
       snoop. The bench must expect the release as soon as the deferred request has left stage A, and its home-node
       model must flag the breach of rule 1.
   * - ``sac_messages_no_rule2``
     - older write lands after a newer one
     - Two requests to line X for one core are both pushed. The mesh answers the second stash first, so the older
       data lands last in the L2. The bench must send two requests to one line back to back and answer their stashes
       out of order, and its home-node model must flag the breach of rule 2.
   * - ``sac_pipeline_no_mask``
     - token count wraps
     - A core with one token and two deferred requests is drained in cycles d and d + 2. The second drain sees the
       release bit registered before the first drain's debit. The bench must hold a core at one token with two
       entries queued and expect one drain, and the second only after a refill.
   * - ``sac_pipeline_no_token_correction``
     - token count wraps
     - Three requests to one core arrive back to back with two tokens. The second and third read the count before
       the first and second debits, and all three are pushed. The bench must expect the third to be deferred with
       reason 2.
   * - ``sac_pipeline_no_count_correction``
     - stash leaves ahead of an older deferred request
     - A request is deferred for want of a token, a refill follows, and the next request to the core, one cycle
       later, sees a count of 0 and is pushed ahead of it. The bench must expect the second request to be deferred
       with reason 3.
   * - ``sac_pipeline_no_tracker_correction``
     - tracker entry used twice
     - Two requests are pushed back to back with one free tracker entry, and the second allocation finds the entry
       taken. The bench must expect the second to be deferred with reason 4.
