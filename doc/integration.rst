Umangite-SAC integration notes
==============================

The stash admission controller is handed over as one flat hard block, ``sac``, routed and filled on ASAP7 with the
yield-approved cell list. One layout serves two speed grades: it is closed and signed off with a 1 GHz core clock,
and signed off again with a 900 MHz one. The routed block holds 49,966 logic cells, 630 spare cells and
eight ``fakeram_256x64`` SRAMs on a die of 195.102 x 130.410 um. Signals use M1 to M7, and M8 and M9 carry only the
power grid. The ports, flits and cycle timing that you connect to are defined in the Umangite-SAC interface.

Changes in release 2.0
----------------------

Release 2.0 is a new layout of the same outline for a 1 GHz speed grade. What your level sees of it:

- The core clock may run at 1.000 ns. The block is signed off at 1.000 ns and at 1.111 ns on the same layout, and
  the hand-off has one constraints file for each grade (Hand-off views). The port budgets outside the block are
  unchanged in ns, so the block's share of each port path is 111 ps shorter at 1 GHz (Port timing budgets).
- The class 3 redirect of release 1.2 is now part of the RTL and of the interface specification, with the same
  answers, counters and latency. There is no ECO any more, and the hand-off views are those of the base layout.
- The outline, the pins and their order, the SRAM places, the power pins and the M7 reservation are unchanged, and
  the abstract passes the same checks. Everything inside was laid out again, so the clock insertion delays, the
  scan chain lengths and the timing models are new (Clocks and resets, Scan, Timing model caveats). Balance your
  tree against the new figures.
- ``scan_en`` is now also timed from ``pclk`` in shift, so its hold to the chain 15 flops is checked (Scan).
- A write of the token register now takes one more ``pclk`` cycle inside the block before its derived fields are
  ready. The transfer to the core is unchanged, and so is everything your level sees.

Changes in release 1.2
----------------------

Release 1.2 changes one answer. A request of QoS class 3 at or above its redirect threshold is now answered redirect
(outcome 2, reason 1) instead of decline, and ``CNT_REDIR`` counts it. Classes 0 to 2, every other row of the
outcome table, the latency and the credit rules are unchanged (Umangite-SAC interface, Outcome of a request, as
patched in release 1.2; since release 2.0 the specification itself). What your level sees of it:

- The change is a metal-only ECO on the base layout: no cell was added, removed, resized or moved, and only M1 to
  M4 and the vias V1 to V3 changed. The outline, the pins, the power pins and the M7 reservation are unchanged, and
  the abstract passes the same checks.
- The base layout was laid out again with 46 clusters of spare cells, so the clock insertion delays moved: ``clk``
  registers now arrive 35 ps earlier at SS than in release 1.1 (Clocks and resets). Balance your tree against the
  new figures.
- The hand-off views are those of the ECO's database (Hand-off views). The timing models were written and checked
  again on it.

Changes in release 1.1
----------------------

Release 1.1 recovers area inside the block. What your level sees of it:

- The outline, the pins, the power pins and the M7 reservation are unchanged, and the abstract passes the same checks.
  The floorplan check holds every pin to the same edge, layer and order as in release 1.0.
- The 43 reserved verdict bits were always 0 and still are, but they are now tied low inside the block instead of
  coming from registers, so the timing models have no arcs for them.
- ``scan_en`` is now timed in shift like the other scan ports, at 40% of the shift period, and bounded to one shift
  period to the flops and clock gates of both clocks, instead of being held at 1 (Scan and Port timing budgets).
- The scan chains are ordered anew: their lengths and polarities differ from release 1.0 (Scan).
- The clock insertion delays, the port-group skews and the timing models were measured again on the release build
  (Clocks and resets, Timing model caveats). Balance your tree against the new figures.

Hand-off views
--------------

``make gds views`` builds every file of the hand-off under ``build/``. Release 1.2 and its ECO build from their own
commit (the README's Releases).

===============================  ======  ============================================================================
File                             Target  Contents
===============================  ======  ============================================================================
``build/gds/sac.gds``            gds     Layout of the routed and filled block, top cell ``sac``, merged from the
                                         routed DEF and the kit's standard-cell layouts. The eight SRAM instances
                                         point to an empty ``fakeram_256x64`` cell, because the kit has no layout for
                                         that SRAM. You must merge the SRAM layout at your level.
``build/views/sac.lef``          views   Abstract, ``CLASS BLOCK``, 195.102 x 130.410 um. Signal pins and the VDD and
                                         VSS pins are given as drawn. M1 to M6, M8, M9 and the threshold-voltage
                                         implant layers are blocked over the whole die. M7 holds the exact shapes of
                                         the block's wiring, so that the reserved tracks stay open to you.
``build/views/sac_slow.lib``     views   Timing model of the routed block at SS, 0.63 V, 100 C (library ``sac_slow``,
                                         cell ``sac``).
``build/views/sac_fast.lib``     views   Timing model at FF, 0.77 V, 0 C (library ``sac_fast``).
``build/views/sac_1ghz.sdc``     views   Functional constraints of the 1 GHz grade as the slow-corner session read
                                         them, written back port by port. It has no ``set_driving_cell``.
``build/views/sac_900mhz.sdc``   views   The same for the 900 MHz grade, from a session of its own.
``build/pnr/final.v``            finish  Routed netlist with the clock tree, repair buffers and stitched scan chains.
                                         Fill cells and supply connections are left out.
``build/pnr/final.spef``         finish  Parasitics of every signal net, extracted from the routed and filled layout
                                         with the kit's extraction rules. One file serves both corners.
===============================  ======  ============================================================================

Each timing model is written in a session of its own that reads only that corner's Liberty files, the routed
database and the SPEF. No delay of the other corner can reach it. The abstract is written in a session that first
removes the M7 track reservation from the database, because the reservation would otherwise appear as blockages over
the tracks that you are meant to use. It then writes one abstract with every used layer blocked and one with exact
shapes, and replaces the M7 blockage of the first with the M7 shapes of the second. The session fails if any M7
shape of the result lies on a reserved track.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` shows that the views can be used, and ``make signoff`` runs it on every build.

- Each timing model is read as a black box under ``sac_func_no_drivers.sdc``, the constraints it was written from,
  and compared port by port with the routed block (its netlist and SPEF, that corner's Liberty only) under the same
  constraints. At inputs the latest and earliest arrival that the registers accept are compared, and at outputs the
  clock-to-output time, for setup and hold at both corners. The check fails above 3 ps. That covers the table
  interpolation of the model (the ports sit between two load indices), and is a tenth of the setup uncertainty.
- The abstract is read alone with the technology LEF. The check fails if a signal pin is off its edge, its layer or
  its order, a pin is missing from the floorplan's lists, VDD or VSS lacks its nine full-height M9 straps, or any M7
  shape blocks a reserved track.

On the release layout (run R9) the worst difference between model and block was 0.62 ps at SS (``hn_vrd_flit[85]``
setup) and 0.43 ps at FF (``scan_out[5]`` setup), the same at both periods. The abstract passed all 12 items. Each
check is planted with a damaged view as a fault of the sign-off configuration (hold arcs scaled in a model, one
reserved track blocked in the abstract), and fails on it.

Outline and pins
----------------

The die is a rectangle of 195.102 x 130.410 um (25,443 um²) with its origin at the lower left corner. The core is
inset by 0.54 um on each side. The SRAMs stand in two rows of four in the middle of the die, flush with the north
and south core edges, between x = 49.1 and 146.0 um. Data flows from west to east.

The 672 signal pins sit on the west, east and south edges. On the west and east edges the pins alternate between M4
and M6 in edge order, and on the south edge between M5 and M3. Every bus is placed in ascending bit order, with bit
0 nearest the north corner on the west and east edges and nearest the west on the south edge. The north edge has no
pins.

=========================================  ====  =====  ======  ==============================  ========
Port group                                 Pins  Edge   Layers  Position (um)                   Pin step
=========================================  ====  =====  ======  ==============================  ========
``hn_req_*``                               146   west   M4, M6  y = 128.41 down to 76.94        0.355 um
``hn_snp_*``                               66    west   M4, M6  y = 76.57 down to 53.46         0.355 um
``hn_vrd_*``                               145   west   M4, M6  y = 53.15 down to 1.98          0.355 um
``ms_stash_*``                             98    east   M4, M6  y = 128.41 down to 65.55        0.648 um
``ms_rsp_*``                               65    east   M4, M6  y = 64.86 down to 23.39         0.648 um
``ms_fill_*``                              33    east   M4, M6  y = 22.74 down to 2.00          0.648 um
``apb_*``                                  81    south  M5, M3  x = 2.0 to 34.0                 0.4 um
``clk``, ``rst_n``, ``pclk``, ``presetn``  4     south  M3, M5  x = 44.90, 45.28, 45.69, 46.09  0.4 um
``scan_*``                                 34    south  M5, M3  x = 149.0 to 162.2              0.4 um
``VDD``, ``VSS``                           9, 9  top    M9      straps over the whole die       21.6 um
=========================================  ====  =====  ======  ==============================  ========

The APB pins run in the order ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
``apb_prdata``, ``apb_pready``, ``apb_pslverr``. The scan pins run ``scan_en``, ``scan_mode``, ``scan_in``,
``scan_out``.

Power
-----

The block's supply pins are its M9 straps. Each net has nine vertical straps of 1.6 um that run the full height of
the die at a pitch of 21.6 um, with their west edges at x = 1.74 + 21.6 k um (VSS) and 4.94 + 21.6 k um (VDD), for k
= 0 to 8. Horizontal M8 straps of the same width and pitch lie below them, and M8 and M9 carry nothing else. The LEF
pins also list short shapes on M5 to M8 where the block's inner straps meet the die edge. These are not feed points.

Static IR drop was measured by the 1 GHz sign-off in run R9 at the typical corner (0.7 V), with the block drawing
21.7 mW in the testbench's workload run at 1 GHz, the higher of the two grades. The eight SRAMs account for 13.0 mW
of that, each taken as its Liberty power plus 1.5 mW, and their figures are estimates because the SRAM has only a
typical Liberty view. Every M9 pin shape of each net (27 per net, the nine straps and a short shape at each end) was
held at an ideal supply.

=====  ===================  ================  =========================
Rail   Drop in the block    Limit per rail    Left to the level above
=====  ===================  ================  =========================
VDD    5.15 mV (0.74%)      21 mV (3%)        15.9 mV (2.26%)
VSS    7.13 mV (1.02%)      21 mV (3%)        13.9 mV (1.98%)
=====  ===================  ================  =========================

Drops at the two levels add, so your grid from the bumps to the block's M9 pins may spend the rest of the 3% on each
rail. The figures hold only when each strap is fed along its whole length, for example by your grid above it. If you
feed fewer points, the drop inside the block grows and must be measured again with your feed points. At 21.7 mW and
0.7 V the block draws about 31 mA.

M7 track reservation
--------------------

The block has 3,048 vertical M7 tracks at a pitch of 0.064 um, the first at x = 0.016 um. Every third track,
starting with the first (x = 0.016 + 0.192 k um, k = 0 to 1,015), is left free over the full height of the die for
your mesh wiring. The block routes its signals and its track-wide M7 power straps on the other two tracks of each
group only.

In ``sac.lef`` the M7 obstructions are the exact shapes of the block's M7 metal (2,467 rectangles), and none of them
comes within half a wire width plus the layer's spacing of a reserved track. Because M6 and M8 are blocked over the
whole die, a wire on a reserved track can only cross the block straight from the south edge to the north edge. The
block was built in orientation R0. With the kit's track grid at your level, place it at an x that is a multiple of
0.064 um, so that the reserved tracks fall on your tracks. A mirrored orientation moves the tracks off that grid and
needs its own check.

Clocks and resets
-----------------

=======  ========  ===========================================
Clock    Period    Registers
=======  ========  ===========================================
clk      1.000 ns  the SRAMs and all units except the APB side;
                   1.111 ns in the 900 MHz grade
pclk     10 ns     APB registers and the APB side of crossings
=======  ========  ===========================================

The insertion delay from the block's clock pin was measured on the final database of release 2.0 (run R9, whose DEF
and SPEF are byte-identical to those of the release run) by ``make clock-figures``, one corner per run of the layout
tool, with the constraints' derates. The figures hold at both grades. The figure is midway between early and late
arrival, and the last column gives the earliest early and the latest late arrival. Your clock tree must balance
against these figures.

======================  =====  ======  ======  ======  ======  ===============
Sinks                   Count  Corner  Min     Mean    Max     Early to late
======================  =====  ======  ======  ======  ======  ===============
``clk`` registers       9,363  SS      216.7   227.1   251.1   200.8 to 271.6
``clk`` SRAMs           8      SS      195.0   221.8   237.7   181.1 to 256.1
``pclk`` registers      479    SS      77.4    79.0    80.0    70.8 to 87.0
``clk`` registers       9,363  FF      129.1   136.5   150.0   120.2 to 161.5
``clk`` SRAMs           8      FF      116.9   129.9   140.2   108.3 to 150.9
``pclk`` registers      479    FF      46.2    47.9    48.9    42.6 to 52.9
======================  =====  ======  ======  ======  ======  ===============

All figures are in ps. The skew among the registers behind each port group is small against the budgets.

====================================  =====  ==========  =========  =========
Registers                             Clock  Registers   Skew SS    Skew FF
====================================  =====  ==========  =========  =========
reached from ``hn_*`` inputs          clk    1,516       29.3 ps    18.2 ps
driving ``hn_*`` outputs              clk    104         28.0 ps    16.2 ps
reached from ``ms_*`` inputs          clk    179         24.9 ps    14.6 ps
driving ``ms_*`` outputs              clk    97          5.7 ps     4.7 ps
reached from ``apb_*`` inputs         pclk   185         1.9 ps     2.0 ps
driving ``apb_*`` outputs             pclk   34          1.9 ps     1.9 ps
scan chain heads and tails            clk    15 and 15   15.0 ps    9.1 ps
====================================  =====  ==========  =========  =========

``clk`` and ``pclk`` are asynchronous. Every signal that crosses between them inside the block passes a two-flop
synchronizer or is held stable by a handshake. You need no timing relation between the two clocks. The SRAM clock pins
arrive earlier than the registers on average (by 5 ps at SS), and the SRAM's 50 ps input hold is met.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, both active low. Each is asserted
asynchronously and released through a two-flop synchronizer, so the domain leaves reset at the second or third edge
of its clock after the release. The wire from ``rst_n`` to its synchronizer is constrained to one ``clk`` period and
the wire from ``presetn`` to one ``pclk`` period. While ``rst_n`` is low, all ``clk``-domain outputs are 0 and the
``clk``-domain inputs are ignored. A reset of one domain alone leaves the other running.

``rst_n`` is the reset of the whole home-node slice. Connect the same reset to the home-node pipeline and to this
slice's mesh-stop port, and release it so that all three leave reset within 12 ``clk`` cycles of each other. After
each reset these rules hold (the Umangite-SAC interface gives them in its section Links and credits):

- Every credited link restarts with no credit on either side.
- The block grants 8 request credits and 4 snoop-notice credits, one per cycle on each link, once 16 cycles have
  passed since it left reset and the configuration transfer has loaded the APB registers' values. The home node
  sends a flit only while it holds a credit.
- The mesh stop waits 16 cycles after its own reset before it grants its first stash-snoop credit, and it grants at
  most 31.
- Snoop responses and fill reports are not flow controlled. The block takes one of each in every cycle after the
  reset and drops a response that matches no valid tracker entry by tag and address.
- For ``QUIET`` cycles after the reset (64 at reset) the tracker allocates nothing. Program ``QUIET`` to at least
  the longest time in which a response to a stash sent before the reset can still arrive.

An APB write to a configuration register or to ``SNAP`` completes only after ``rst_n`` is released. An APB master
can therefore stall for as long as the ``clk`` domain is held in reset.

Scan
----

Every flop except the reset synchronizers is an SDFH scan flop, stitched into 16 chains by placement. Chains 0 to 14
are clocked by ``clk`` and chain 15 by ``pclk``. No chain crosses a clock domain, and none needs a lockup latch.
Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. SDFH has only an inverted output, so a chain inverts when it
has an odd number of inversions in all. The lengths and polarities below were traced from ``final.v`` of this build.
A later layout run can change them. Read them again from the netlist that you receive.

========  =====  ===============  ========================
Chains    Clock  Flops per chain  Output against input
========  =====  ===============  ========================
0 to 13   clk    624              true
14        clk    625              inverted
15        pclk   477              inverted
========  =====  ===============  ========================

In shift, drive ``scan_mode`` and ``scan_en`` high and run both clocks at 10 ns or slower. ``scan_mode`` bypasses
the reset synchronizers, and ``rst_n`` and ``presetn`` then reach every register of their domain directly. Change
them only between shift sequences. ``scan_en`` is also the test enable of the clock gates and opens all of them in
shift. It is timed like the scan data ports, from both clocks: it may change up to 4 ns after the mean arrival of
``clk`` and of ``pclk`` and must hold until then, and it reaches the loads of both clocks within the shift period,
which assumes that the tester runs both clocks in step. Its hold to the flops of each clock is checked in shift at
the fast corner (``make scan-enable-hold`` in run R9: +88.7 ps to the ``clk`` flops and +155.9 ps to the ``pclk``
flops). In functional operation both pins must be 0.

Port timing budgets
-------------------

Each budget is the time that your level may spend outside the block, counted from the mean arrival of the port's
clock at the block's registers. For an input it ends at the block's pin, and for an output it starts there. Inputs
go straight into registers and outputs come straight from registers. The minimum delay is 0 on all ports. The block
holds its outputs until the mean clock arrival and needs its inputs held until then.

=====================================  =====  =============  =================  ====================
Ports                                  Clock  Outside (max)  Left to the block  Mode
=====================================  =====  =============  =================  ====================
``hn_*``                               clk    450 ps         520 ps (631 ps)    functional
``ms_*``                               clk    560 ps         410 ps (521 ps)    functional
``apb_*``                              pclk   4,500 ps       5,470 ps           functional and shift
``scan_in[14:0]``, ``scan_out[14:0]``  clk    444 ps         526 ps (637 ps)    functional
``scan_in[14:0]``, ``scan_out[14:0]``  clk    4,000 ps       5,970 ps           shift (10 ns)
``scan_in[15]``, ``scan_out[15]``      pclk   4,000 ps       5,970 ps           functional and shift
``scan_en``                            both   4,000 ps       6,000 ps           shift (10 ns)
=====================================  =====  =============  =================  ====================

The part left to the block is the period less the outside budget and 30 ps of setup uncertainty, at 1 GHz and, in
parentheses, at 900 MHz. The outside budgets are the same at both grades. ``scan_en`` is bounded instead by one
shift period from the tester's edge, without clock latency, which leaves its tree 6 ns. In shift the ``hn_*`` and
``ms_*`` ports keep their outside budgets at the 10 ns clock. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The constraints of the two modes are
``constraints/sac_func.sdc`` and ``constraints/sac_shift.sdc``, which take the core period in ps from the variable
``SAC_CLK_PERIOD`` (1000 or 1111).

In ``sac_1ghz.sdc`` and ``sac_900mhz.sdc`` each port delay refers to the clock pin of the register whose latency
lies nearest the mean of its clock at every corner (``u_ingress.g_req_entry[2].entry[0]`` for ``clk`` and
``u_apb_regs.access_open`` for ``pclk``, run R10). The files therefore apply to the block's netlist with its SPEF,
and not to the abstract.

Timing model caveats
--------------------

- The models were written from a copy of the functional constraints without ``set_driving_cell``. Their arcs leave
  out the input driver, and your drivers count in full.
- The layout tool warns that the models leave out path exceptions with ``-through`` or ``-to``. The bounds and hold
  exceptions between ``clk`` and ``pclk`` are therefore not in them, and the tool notes that the models may be too
  tight. ``rst_n`` and ``presetn`` appear as setup checks against their own clocks.
- ``scan_en`` and ``scan_mode`` are held at 0. The models have no arcs for them and cover functional mode only. Time
  scan shift with the block's netlist, its SPEF and the shift constraints.
- The 43 reserved verdict bits (``hn_vrd_flit`` 47 to 41, 79 to 72, 111 to 103 and 143 to 125) are tied low inside
  the block and have no arcs in the models.
- The SRAM has only a typical Liberty view. Both models use it with a 10% derate, and paths through an SRAM are
  estimates.
- The ``area`` of the model cell is the area of its instances (13,350.0 um² in release 2.0). Take the footprint from
  the LEF.
- The models' setup and hold arcs at inputs include the block's 5% derates, but their clock-to-output arcs do not.
  Apply the same cell-delay derates (0.95 early, 1.05 late) to the model at your level, or its outputs read about
  5% early (``hn_vrd_flit[57]`` rising at SS: 588.40 ps without the derates, 617.82 ps with them, as the model check
  in run R9 printed).
- The reset inputs are bounded inside the block by ``set_max_delay -ignore_clock_latency``. The model turns that into
  a setup check against the clock with the insertion delay counted, so it accepts ``rst_n`` 269 ps later at SS
  (1,107.5 against 838.9 ps at 1 GHz, run R9) and ``presetn`` 105 ps later than the block does, and it has no arc
  for the asserting edge. Time the reset wires with the block's netlist and SPEF, or keep 270 ps of margin on them.
- 36 input bits have no path to a register in either view, because the block ignores them:
  ``hn_snp_flit[63:58]``, ``ms_fill_flit[31:13]``, ``ms_rsp_flit[52:46]`` and ``ms_rsp_flit[63:60]``.

The layout tool's runs that wrote the models in run R9 reported these worst slacks on the routed block, under the
models' constraints (the 1 GHz grade).

======  =====================  ====================
Model   Worst setup slack      Worst hold slack
======  =====================  ====================
slow    40.6 ps                12.2 ps
fast    268.1 ps               4.3 ps
======  =====================  ====================

Cell list
---------

Every instance of the block is of a cell on the yield-approved list, and the SLVT share of its logic instances is far
under the 32% limit. ``make check-cells`` checks the synthesized netlist and every saved layout checkpoint, and
writes ``build/reports/cell_list.txt``. The list itself is derived from the installed Liberty by
``scripts/cell_list.tcl`` (``make cells``), and you can check your own netlist against it with
``tclsh scripts/check_cells.tcl -approved build/cells/approved.txt NETLIST``. The SLVT share counts logic instances
only, since fill, decap and tap cells and the SRAMs would dilute it.

==========================  ===============  ===================  ==========
Checkpoint (run R9)         Logic instances  Outside the list     SLVT
==========================  ===============  ===================  ==========
synthesis                   47,359           0                    2.24%
final layout                50,596           0                    5.79%
==========================  ===============  ===================  ==========

The final layout's count holds the 630 spare cells.

What your level must supply
---------------------------

- Power on the nine VDD and nine VSS M9 straps of the block, fed along their whole length, with at most the drop
  that the Power section leaves to you.
- Every third M7 track over the block kept for your wiring, at an x that puts the block's tracks on yours.
- ``clk`` and ``pclk`` balanced against the insertion delays above, with the reset wires timed against the block's
  netlist.
- Drivers no weaker than ``BUFx4_ASAP7_75t_R`` on the inputs and at most 10 fF on each output, within the port
  budgets.
- ``scan_mode`` and ``scan_en`` at 0 in functional operation, and the scan rules of the Scan section in test.
- The SRAM layout for the eight ``fakeram_256x64`` instances.

Known weaknesses
----------------

- Units do not all sit where the floorplan intended. The occupancy table fills the band between the SRAM rows, and
  the tracker lies east of them. Timing closes with this placement, and guides toward the intended places cost wire
  and gained nothing (record Area and power recovery for release 1.1).
- Every SRAM figure (timing, power, IR drop) rests on a typical-only Liberty view, and the GDS holds empty SRAM
  cells.
- The crossing check verifies the reset crossing in shift mode by its written reason only, and does not check the
  ``gated_by`` entries of qualified crossings.
- The DRC deck samples 56 of 280 windows, and LVS is a metal trace without device extraction.
- The timing models leave out the crossing bounds and are optimistic on the reset inputs (Timing model caveats).
- A ``presetn`` asserted while a configuration transfer is in flight can leave the core-side copies with a mix of
  programmed and reset values. Program the configuration again after a ``presetn`` (design review row F5).
- The layout tool's model writer leaves out the arc between the two outputs of a full adder cell. No port path of
  this build holds one, and the model check would show one that did.

What was not checked at this level
----------------------------------

- The SRAM has no layout in the kit. DRC and LVS take it as its LEF pins, and its timing and power rest on a typical
  view only.
- The kit has no LVS deck and no antenna rules. LVS traces the metal and vias of the GDS to the cell pins and
  extracts no devices, and antennas are not checked.
- IR drop is static only, with ideal supplies on the M9 pins. Dynamic drop and electromigration were not analysed,
  and the power behind the drop leaves out glitch power.
- One set of extraction rules serves both the slow and the fast corner.
- Test mode is constrained as one mode, shift, with ``scan_mode`` at 1 and ``scan_en`` free, so it covers shift and
  capture at 10 ns. Capture at the core clock rate with ``scan_mode`` high is not timed. No test patterns were
  generated.
- The equivalence proof of the routed netlist against the RTL holds ``scan_en`` and ``scan_mode`` at 0 and leaves
  out the scan outputs. The scan shift simulation on the final database covers the chains.
- The clock-domain crossing check does not search shift mode, and leaves the stability of the data behind each
  handshake to the testbench.
- These notes quote only the power-grid, power and IR-drop checks of this build's sign-off. The README gives the
  status of the full sign-off.
