Umangite-SAC integration notes
==============================

The stash admission controller is handed over as one flat hard block, ``sac``, routed and filled on ASAP7 with the
yield-approved cell list. It comes as two products that build from the same main and fit the same slot, with the
same die of 195.102 x 130.410 um, the same pins and the same function. The base holds two ``fakeram_256x64`` SRAMs
in each of its four pending-queue banks. One layout of it serves two speed grades. It is closed and signed off with a
1 GHz core clock, and signed off again with a 900 MHz one. The derivative ``w128`` holds one ``fakeram_256x128`` in
each bank and is sold at 1 GHz only. The cell counts below are those of the release 3.2 build, run R14 for the base
and run R15 for the derivative.

==========  ==========================  ===============  ===========  ===========
Product     SRAMs                       Speed grades     Logic cells  Spare cells
==========  ==========================  ===============  ===========  ===========
base        eight ``fakeram_256x64``    1 GHz, 900 MHz   51,063       690
``w128``    four ``fakeram_256x128``    1 GHz            51,374       765
==========  ==========================  ===============  ===========  ===========

Signals use M1 to M7, and M8 and M9 carry only the power grid. The ports, flits and cycle timing that you connect to
are defined in the Umangite-SAC interface, and hold for both products.

Changes in release 3.2
----------------------

Release 3.2 mends three faults of the function in both products; the die, the pins and the floorplans stay as in
release 3.1.

- A request that is younger than a queued snoop notice to its line waits in the request FIFO until that notice is
  released, also when the notice waits behind another one (the interface, section Snoop notices). A queued notice
  holds no request to another line.
- A debit that finds a core's token count at 0 leaves it at 0, so a refill that lowers the count below the stash
  snoops already decided no longer wraps it to 255 (the interface, section Occupancy table).
- No reset clears the counter snapshot's handshake, so a short ``rst_n`` during a ``SNAP`` write no longer loads the
  snapshot again while the ``pclk`` side copies it. The handshake assumes that three ``clk`` periods are shorter
  than one ``pclk`` period (the interface, section Registers).
- Both products were laid out again from the new RTL, so the clock insertion delays, the port-group skews, the
  timing models and the reference registers of the written constraints come from the new build (run R14 for the
  base and run R15 for the derivative). Balance your tree against the new figures. Scan chains 0 to 14 hold 36 more
  flops (Scan).
- After a ``presetn`` the registers and then the copies return to their reset values, so program the configuration
  again after every ``presetn`` (Clocks and resets). Release 3.1's notes said the opposite.

Changes in release 3.1
----------------------

Release 3.1 changes the function of both products; the die, the pins and the floorplans stay as in release 3.0.

- The configuration crossing loads the ``clk``-domain copies from a transfer register that no reset changes, so a
  ``presetn`` during a transfer no longer leaves a mix of programmed and reset values (Clocks and resets).
- A drain takes the stash slot in every decision cycle whose request is not pushed, so a backlog empties while the
  block answers one request every cycle. A would-be push that a forced drain displaces is now redirected with
  reason 6 where release 3.0 deferred it. The interface's section Drain rate gives the rate and the bound.
- The bench runs at 1.000 ns for the 1 GHz products and at 1.111 ns for the 900 MHz grade, and the sign-off power
  workload defers about one request in eight, so the power figures include the SRAMs' access power. In run R13 all
  twelve bench runs passed on the RTL, the synthesized netlist and the routed netlist in each of the three
  sign-offs.
- Both products were laid out again from the new RTL, so the clock insertion delays, the port-group skews, the
  timing models and the reference registers of the written constraints come from the new build (run R13). Balance
  your tree against the new figures.
- The transfer register and the two flops that step it add 160 ``pclk`` flops. Chain 15 now holds 637 flops
  instead of 477, and ``pclk`` drives 639 registers instead of 479 (Scan, Clocks and resets).

Changes in release 3.0
----------------------

Release 3.0 adds the derivative beside the base. What your level sees of the base:

- The base was laid out again. Its RTL gained one level of hierarchy in each bank, the bank memory
  ``sac_bank_memory`` (instance ``u_memory``), and was proved equal to the RTL of release 2.0 (record Release 2.0
  RTL against the bank memory). The SRAM instances moved with it, for example from
  ``g_bank[0].u_bank.u_sram_low.u_ram`` to ``g_bank[0].u_bank.u_memory.u_sram_low.u_ram``. Update any script of
  yours that names them.
- The outline, the pins and their order, the SRAM places, the port budgets and the M7 reservation are unchanged, and
  the abstract passes the same checks.
- The core's M5 straps now end at the core edge. The supply pins of the abstract are therefore the M9 straps and the
  short M6 to M9 shapes at the die edge only, and the M5 shapes that release 2.0 had at the north and south edges are
  gone (Power).
- Everything inside was laid out again, so the clock insertion delays, the port-group skews, the timing models and
  the reference registers of the written constraints are new (Clocks and resets, Port timing budgets, Timing model
  caveats). Balance your tree against the new figures. The scan chains came out with the lengths and polarities of
  release 2.0 (Scan).

What your level sees of the derivative:

- It drops into the base's slot. Its outline, pins, pin order, port budgets and supply pins are the base's.
  ``make w128-check-abstract-pins`` compares its abstract with the base's pin by pin and shape by shape, and in run
  R15 all 674 pins (672 signal pins, ``VDD`` and ``VSS``) were the same in both.
- Its four SRAMs (B0 to B3) stand in other places than the base's eight, all flush with the north core edge
  (Outline and pins).
- It is sold at 1 GHz only, so its hand-off has ``sac_1ghz.sdc`` and no ``sac_900mhz.sdc``.
- Its views are its own, under ``build/w128/``, and so are its clock figures, timing models, scan chains, power and
  cell counts. Each section below gives them beside the base's.
- In its GDS the four SRAM instances refer to a ``fakeram_256x128`` cell that has no layout in the file. You must
  merge that SRAM's layout at your level, as for the base's ``fakeram_256x64``.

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

``make gds views`` builds every file of the base's hand-off under ``build/``, and ``make VARIANT=w128 gds views``
builds the derivative's under ``build/w128/`` with the same file names. Release 1.2 and its ECO build from their own
commit (the README's Releases).

===============================  ======  ============================================================================
File                             Target  Contents
===============================  ======  ============================================================================
``build/gds/sac.gds``            gds     Layout of the routed and filled block, top cell ``sac``, merged from the
                                         routed DEF and the kit's standard-cell layouts. The SRAM instances (eight in
                                         the base, four in the derivative) refer to a ``fakeram_256x64`` or
                                         ``fakeram_256x128`` cell that has no layout in the file, because the kit has
                                         none for these SRAMs. You must merge the SRAM layout at your level.
``build/views/sac.lef``          views   Abstract, ``CLASS BLOCK``, 195.102 x 130.410 um. Signal pins and the VDD and
                                         VSS pins are given as drawn. M1 to M6, M8, M9 and the threshold-voltage
                                         implant layers are blocked over the whole die, which covers the SRAMs. M7
                                         holds the exact shapes of the block's wiring, so that the reserved tracks
                                         stay open to you.
``build/views/sac_slow.lib``     views   Timing model of the routed block at SS, 0.63 V, 100 C (library ``sac_slow``,
                                         cell ``sac``).
``build/views/sac_fast.lib``     views   Timing model at FF, 0.77 V, 0 C (library ``sac_fast``).
``build/views/sac_1ghz.sdc``     views   Functional constraints of the 1 GHz grade as the slow-corner session read
                                         them, written back port by port. It has no ``set_driving_cell``.
``build/views/sac_900mhz.sdc``   views   The same for the 900 MHz grade, from a session of its own. The base only.
``build/pnr/final.v``            finish  Routed netlist with the clock tree, repair buffers and stitched scan chains.
                                         Fill cells and supply connections are left out.
``build/pnr/final.spef``         finish  Parasitics of every signal net, extracted from the routed and filled layout
                                         with the kit's extraction rules. One file serves both corners.
===============================  ======  ============================================================================

Each timing model is written in a session of its own that reads only that corner's Liberty files, the product's
SRAM Liberty, the routed database and the SPEF. No delay of the other corner can reach it. The abstract is written in
a session that first removes the M7 track reservation from the database, because the reservation would otherwise
appear as blockages over the tracks that you are meant to use. It then writes one abstract with every used layer
blocked and one with exact shapes, and replaces the M7 blockage of the first with the M7 shapes of the second. The
session fails if any M7 shape of the result lies on a reserved track.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` shows that the views can be used, and ``make signoff`` runs it on every build of both products.

- Each timing model is read as a black box under ``sac_func_no_drivers.sdc``, the constraints it was written from,
  and compared port by port with the routed block (its netlist and SPEF, that corner's Liberty only) under the same
  constraints. At inputs the latest and earliest arrival that the registers accept are compared, and at outputs the
  clock-to-output time, for setup and hold at both corners. The check fails above 3 ps. That covers the table
  interpolation of the model (the ports sit between two load indices), and is a tenth of the setup uncertainty.
- The abstract is read alone with the technology LEF. The check fails if a signal pin is off its edge, its layer or
  its order, a pin is missing from the floorplan's lists, VDD or VSS lacks its nine full-height M9 straps, or any M7
  shape blocks a reserved track.
- For the derivative, ``make w128-check-abstract-pins`` (which ``make signoff`` also runs) compares its abstract with
  the base's. It fails if the outline, a pin, a pin's edge or any pin shape differs between the two.

On the release 3.2 build (run R14 for the base and run R15 for the derivative) the checks gave these figures. The
base's models were checked at both periods, with the same worst differences.

=======================  ==================================  ==================================  =================
Product                  Worst model difference at SS (ps)   Worst model difference at FF (ps)   Abstract
=======================  ==================================  ==================================  =================
base, 1 GHz and 900 MHz  0.71 (``hn_vrd_flit[67]`` hold)     0.37 (``apb_paddr[5]`` setup)       12 of 12 items
``w128``, 1 GHz          0.48 (``scan_out[5]`` hold)         0.46 (``scan_out[2]`` setup)        12 of 12 items,
                                                                                                 674 of 674 pins
                                                                                                 as the base's
=======================  ==================================  ==================================  =================

Each check is planted with a damaged view as a fault of a sign-off configuration, and fails on it. The base's
configurations plant hold arcs scaled in a model and one reserved track blocked in the abstract, and the
derivative's plants one pin of its abstract moved.

Outline and pins
----------------

The die is a rectangle of 195.102 x 130.410 um (25,443 um²) with its origin at the lower left corner. The core is
inset by 0.54 um on each side. Data flows from west to east. The abstract does not show the SRAMs, because its
blockages cover the whole die.

In the base the SRAMs stand in two rows of four in the middle of the die, flush with the north and south core edges,
between x = 49.1 and 146.0 um. In the derivative the four SRAMs of 16.72 x 84.0 um stand flush with the north core
edge, and the band of 45.3 um below them is free of macros across the core. B0 and B1 face their pins across a
channel of 30 um, and so do B2 and B3. The table gives the lower left corners in die coordinates, and the final DEF
of run R15 holds the macros there.

=====  ==========================================  ===========  =======  =======
Macro  Instance                                    Orientation  x (um)   y (um)
=====  ==========================================  ===========  =======  =======
B0     ``g_bank[0].u_bank.u_memory.u_sram.u_ram``  R180         22.896   45.864
B1     ``g_bank[1].u_bank.u_memory.u_sram.u_ram``  MX           69.616   45.864
B2     ``g_bank[2].u_bank.u_memory.u_sram.u_ram``  R180         108.702  45.864
B3     ``g_bank[3].u_bank.u_memory.u_sram.u_ram``  MX           155.422  45.864
=====  ==========================================  ===========  =======  =======

The 672 signal pins of both products sit on the west, east and south edges. On the west and east edges the pins
alternate between M4 and M6 in edge order, and on the south edge between M5 and M3. Every bus is placed in ascending
bit order, with bit 0 nearest the north corner on the west and east edges and nearest the west on the south edge.
The north edge has no pins.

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

The supply pins are the same in both products. Each net has nine vertical M9 straps of 1.6 um that run the full
height of the die at a pitch of 21.6 um, with their west edges at x = 1.74 + 21.6 k um (VSS) and 4.94 + 21.6 k um
(VDD), for k = 0 to 8. Horizontal M8 straps of the same width and pitch lie below them, and M8 and M9 carry nothing
else. The LEF pins also list short shapes at the die edge where the block's straps end, on M9 at both ends of each
strap and on M6, M7 and M8. These are not feed points. Since release 3.0 the core's M5 straps end at the core edge,
so no supply pin has an M5 shape.

=====  =====================  =================================
Net    Full-height M9 straps  Edge shapes on M6, M7, M8 and M9
=====  =====================  =================================
VDD    9                      23, 72, 12 and 18
VSS    9                      24, 74, 12 and 18
=====  =====================  =================================

Power and static IR drop were measured by each product's 1 GHz sign-off, in run R14 for the base and run R15 for the
derivative, at the typical corner (0.7 V) in the testbench's workload run at 1 GHz, the higher of the base's two
grades. The base's 900 MHz sign-off gives its power at that grade. Each SRAM is taken as its Liberty power plus an
allowance that the sign-off limits give, 1.5 mW for a ``fakeram_256x64`` and 3.3 mW for a ``fakeram_256x128``. The
larger allowance stands for the 1.5 mW of each of the two 256x64 SRAMs whose reads one 256x128 does, and for 0.3 mW of
Liberty power (leakage and accesses) of the second, which the 256x128's own Liberty leaves out. The SRAM figures are
estimates, because the SRAMs have only a typical Liberty view.

==================  =====================  ==========================================  =================
Product             Power at the workload  SRAMs                                       Rest of the block
==================  =====================  ==========================================  =================
base, 1 GHz         24.04 mW               15.20 mW, eight of 1.5 mW and 3.20 mW       8.84 mW
                                           of Liberty power
base, 900 MHz       22.95 mW               14.99 mW, eight of 1.5 mW and 2.99 mW       7.97 mW
                                           of Liberty power
``w128``, 1 GHz     23.60 mW               14.80 mW, four of 3.3 mW and 1.60 mW        8.80 mW
                                           of Liberty power
==================  =====================  ==========================================  =================

The workload defers about one request in eight, so the SRAMs are written and read. For the first 640 cycles of its
1,600-cycle window, sixteen cores, four in each bank, report a fill level between their push and defer thresholds, so
their requests are deferred and written to the pending queues. The cores are then released, and their entries drain
while the other 112 cores keep sending one request in every cycle (record Drains under sustained requests and the
deferring workload). In each sign-off of the base in run R14 and of the derivative in run R15 the workload deferred 80
of the 640 requests of its first part, wrote each bank 20 times and read it 20 times, and let no entry age out. Each
SRAM's Liberty part at 1 GHz is 0.400 to 0.401 mW in both products, of which 0.271 mW is internal power, 0.129 mW is
leakage and less than 1 uW is switching power, and the allowance comes on top of it.

The busiest 256x64 of the base draws 0.4009 mW of Liberty power, more than the 0.3 mW that the derivative's
allowance gives the second 256x64 of each bank. The derivative's SRAM power is therefore understated by about
0.1 mW for each SRAM. This is kept as an open item, and the README gives the status of the sign-off.

Every M9 pin shape of each net (27 per net, the nine straps and the short shape at each end) was held at an ideal
supply.

==========  =====  ===================  ==============  =========================
Product     Rail   Drop in the block    Limit per rail  Left to the level above
==========  =====  ===================  ==============  =========================
base        VDD    5.00 mV (0.71%)      21 mV (3%)      16.0 mV (2.29%)
base        VSS    7.67 mV (1.10%)      21 mV (3%)      13.3 mV (1.90%)
``w128``    VDD    5.81 mV (0.83%)      21 mV (3%)      15.2 mV (2.17%)
``w128``    VSS    7.51 mV (1.07%)      21 mV (3%)      13.5 mV (1.93%)
==========  =====  ===================  ==============  =========================

Drops at the two levels add, so your grid from the bumps to the block's M9 pins may spend the rest of the 3% on each
rail. The figures hold only when each strap is fed along its whole length, for example by your grid above it. If you
feed fewer points, the drop inside the block grows and must be measured again with your feed points. At 24.0 mW
(23.6 mW in the derivative) and 0.7 V the block draws about 34 mA in either product.

M7 track reservation
--------------------

The block has 3,048 vertical M7 tracks at a pitch of 0.064 um, the first at x = 0.016 um. Every third track,
starting with the first (x = 0.016 + 0.192 k um, k = 0 to 1,015), is left free over the full height of the die for
your mesh wiring. The block routes its signals and its track-wide M7 power straps on the other two tracks of each
group only.

In ``sac.lef`` the M7 obstructions are the exact shapes of the block's M7 metal (3,376 rectangles in the base in run
R14 and 3,816 in the derivative in run R15), and none of them comes within half a wire width plus the layer's spacing
of a reserved track. Because M6 and M8 are blocked over the whole die, a wire on a reserved track can only cross the
block straight from the south edge to the north edge. The block was built in orientation R0. With the kit's track grid
at your level, place it at an x that is a multiple of 0.064 um, so that the reserved tracks fall on your tracks. A
mirrored orientation moves the tracks off that grid and needs its own check.

Clocks and resets
-----------------

=======  ========  ===================================================
Clock    Period    Registers
=======  ========  ===================================================
clk      1.000 ns  the SRAMs and all units except the APB side (period
                   1.111 ns in the base's 900 MHz grade)
pclk     10 ns     APB registers and the APB side of crossings
=======  ========  ===================================================

The insertion delay from the block's clock pin was measured on the final database of each product, in run R14 for the
base and run R15 for the derivative, by ``make clock-figures`` (``make w128-clock-figures`` for the derivative), one
corner per run of the layout tool, with the constraints' derates. The base's figures hold at both grades. The figure
is midway between early and late arrival, and the last column gives the earliest early and the latest late arrival.
All figures are in ps. Your clock tree must balance against the figures of the product that you place.

========  ======================  =====  ======  ======  ======  ======  ===============
Product   Sinks                   Count  Corner  Min     Mean    Max     Early to late
========  ======================  =====  ======  ======  ======  ======  ===============
base      ``clk`` registers       9,399  SS      237.8   251.1   269.1   219.2 to 289.5
base      ``clk`` SRAMs           8      SS      243.0   249.7   253.9   225.7 to 271.6
base      ``pclk`` registers      639    SS      90.7    95.6    98.6    82.8 to 107.2
base      ``clk`` registers       9,399  FF      139.4   150.0   159.9   129.4 to 171.8
base      ``clk`` SRAMs           8      FF      143.5   151.6   158.4   133.5 to 168.8
base      ``pclk`` registers      639    FF      54.0    57.7    60.1    49.5 to 65.1
``w128``  ``clk`` registers       9,399  SS      211.6   232.0   250.8   195.5 to 269.7
``w128``  ``clk`` SRAMs           4      SS      176.6   190.9   204.4   164.6 to 218.9
``w128``  ``pclk`` registers      639    SS      92.1    96.0    98.6    84.0 to 107.2
``w128``  ``clk`` registers       9,399  FF      129.2   139.2   150.0   119.7 to 161.0
``w128``  ``clk`` SRAMs           4      FF      105.5   114.2   123.0   98.3 to 131.6
``w128``  ``pclk`` registers      639    FF      54.8    57.6    60.2    50.1 to 65.2
========  ======================  =====  ======  ======  ======  ======  ===============

The skew among the registers behind each port group is small against the budgets. The register counts are the same
in both products.

====================================  =====  =========  ========  ========  ==========  ==========
Registers                             Clock  Registers  Base SS   Base FF   w128 SS     w128 FF
====================================  =====  =========  ========  ========  ==========  ==========
reached from ``hn_*`` inputs          clk    1,552      31.3 ps   20.1 ps   19.3 ps     11.6 ps
driving ``hn_*`` outputs              clk    104        17.7 ps   9.9 ps    27.6 ps     13.9 ps
reached from ``ms_*`` inputs          clk    179        10.1 ps   6.5 ps    25.7 ps     15.9 ps
driving ``ms_*`` outputs              clk    97         14.9 ps   6.4 ps    20.9 ps     9.0 ps
reached from ``apb_*`` inputs         pclk   185        3.1 ps    3.3 ps    3.1 ps      4.1 ps
driving ``apb_*`` outputs             pclk   34         2.6 ps    2.2 ps    2.8 ps      2.4 ps
chain heads (``scan_in[14:0]``)       clk    15         18.0 ps   11.3 ps   29.6 ps     14.7 ps
chain tails (``scan_out[14:0]``)      clk    15         16.3 ps   14.7 ps   18.9 ps     7.9 ps
====================================  =====  =========  ========  ========  ==========  ==========

``clk`` and ``pclk`` are asynchronous. Every signal that crosses between them inside the block passes a two-flop
synchronizer or is held stable by a handshake. The two clocks need no timing relation, except that the counter
snapshot's handshake needs three ``clk`` periods shorter than one ``pclk`` period (the Umangite-SAC interface, section
Registers). Each bank's SRAM clock gate is moved up the tree until its input sees the edge at least 80 ps before the
registers (85 to 97 ps in the base in run R14, and 92 to 111 ps in the derivative in run R15). At the SRAM clock pins
the advance is smaller. On average they arrive 41.1 ps before the registers at SS in the derivative, but only 1.4 ps
before them in the base, and the cause was not analysed. Sign-off's hold check at FF passes at every endpoint of both
products, with the SRAM inputs' 50 ps hold included. The worst slack after the 8 ps hold uncertainty is +7.1 ps in the
base (run R14) and +6.8 ps in the derivative (run R15).

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, both active low. Each is asserted
asynchronously and released through a two-flop synchronizer, so the domain leaves reset at the second or third edge
of its clock after the release. The wire from ``rst_n`` to its synchronizer is constrained to one ``clk`` period and
the wire from ``presetn`` to one ``pclk`` period. Every ``clk``-domain output is 0 from the first ``clk`` edge after
``rst_n`` falls until the block leaves reset, and the ``clk``-domain inputs are ignored while ``rst_n`` is low. A
reset of one domain alone leaves the other running.

The ``clk``-domain copies of the configuration load from a ``pclk``-side transfer register that no reset changes.
A ``presetn`` at any point of a transfer leaves the copies one whole set: the set they held when it comes before the
transfer's request rises, the transfer's set when it comes after, and the reset values once the transfer after the
release has loaded (the Umangite-SAC interface, section Resets). After a ``presetn`` the registers and then the
copies return to their reset values, so program the configuration again after every ``presetn``.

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
are clocked by ``clk`` and chain 15 by ``pclk``. No chain crosses a clock domain, and none needs a lockup latch. Chain
n runs from ``scan_in[n]`` to ``scan_out[n]``. SDFH has only an inverted output, so a chain inverts when it has an odd
number of inversions in all. The lengths and polarities below were traced from ``final.v`` of each product, in run R14
for the base and run R15 for the derivative, and the scan shift simulation on each final database passed every chain
with them. Both products came out alike. Chain 15 is as in release 3.1. Chains 0 to 14 hold 36 flops more than in
release 3.1, because they also hold the bits by which the ingress stage marks the queued notices that each request
waits for, which release 3.2 added. A later layout run can change the chains. Read them again from the netlist that
you receive.

========  =====  ===============  ========================
Chains    Clock  Flops per chain  Output against input
========  =====  ===============  ========================
0         clk    626              true
1         clk    626              true
2         clk    627              inverted
3         clk    626              true
4         clk    627              inverted
5         clk    626              true
6         clk    627              inverted
7         clk    626              true
8         clk    627              inverted
9         clk    626              true
10        clk    627              inverted
11        clk    626              true
12        clk    627              inverted
13        clk    626              true
14        clk    627              inverted
15        pclk   637              inverted
========  =====  ===============  ========================

In shift, drive ``scan_mode`` and ``scan_en`` high and run both clocks at 10 ns or slower. ``scan_mode`` bypasses
the reset synchronizers, and ``rst_n`` and ``presetn`` then reach every register of their domain directly. Change
them only between shift sequences. ``scan_en`` is also the test enable of the clock gates and opens all of them in
shift. It is timed like the scan data ports, from both clocks: it may change up to 4 ns after the mean arrival of
``clk`` and of ``pclk`` and must hold until then, and it reaches the loads of both clocks within the shift period,
which assumes that the tester runs both clocks in step. Its hold to the flops of each clock is checked in shift at
the fast corner by ``make scan-enable-hold``, which gave the slacks below in run R14 for the base and run R15 for the
derivative. In functional operation both pins must be 0.

==========  ================================  =================================
Product     Hold to the ``clk`` flops         Hold to the ``pclk`` flops
==========  ================================  =================================
base        +87.4 ps (9,397 endpoints)        +141.9 ps (637 endpoints)
``w128``    +58.3 ps (9,397 endpoints)        +89.5 ps (637 endpoints)
==========  ================================  =================================

Port timing budgets
-------------------

The budgets are the same in both products. Each budget is the time that your level may spend outside the block,
counted from the mean arrival of the port's clock at the block's registers. For an input it ends at the block's pin,
and for an output it starts there. Inputs go straight into registers and outputs come straight from registers. The
minimum delay is 0 on all ports. The block holds its outputs until the mean clock arrival and needs its inputs held
until then.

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
parentheses, at 900 MHz, which only the base is sold at. The outside budgets are the same at both grades.
``scan_en`` is bounded instead by one shift period from the tester's edge, without clock latency, which leaves its
tree 6 ns. In shift the ``hn_*`` and ``ms_*`` ports keep their outside budgets at the 10 ns clock. The block was
timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The constraints of the two modes are
``constraints/sac_func.sdc`` and ``constraints/sac_shift.sdc``, which take the core period in ps from the variable
``SAC_CLK_PERIOD`` (1000 or 1111).

In the written constraints (``sac_1ghz.sdc`` of both products, and the base's ``sac_900mhz.sdc``) each port delay
refers to the clock pin of the register whose latency lies nearest the mean of its clock at every corner. The
registers differ between the products, because each has its own clock tree.

==========  =======================================================  ================================
Product     Reference register of ``clk``                            Reference register of ``pclk``
==========  =======================================================  ================================
base        ``g_bank[1].u_bank.g_group[0].g_core[0].core_count[0]``  ``u_apb_regs.apb_prdata[10]``
``w128``    ``u_occupancy.g_group[10].g_core[1].core_level[0]``      ``u_apb_regs.u_counter_sync.snap_copy[110]``
==========  =======================================================  ================================

These are the registers of run R14 for the base and run R15 for the derivative. The files therefore apply to the
block's netlist with its SPEF, and not to the abstract.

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
- Each product's SRAM has only a typical Liberty view. Both models of each product use it with a 10% derate, and
  paths through an SRAM are estimates.
- The ``area`` of the model cell is the area of its instances, 13,456.734 um² in the base (run R14) and
  13,473.220 um² in the derivative (run R15). Take the footprint from the LEF.
- The models' setup and hold arcs at inputs include the block's 5% derates, but their clock-to-output arcs do not.
  Apply the same cell-delay derates (0.95 early, 1.05 late) to the model at your level, or its outputs read about
  5% early. The model checks printed, at SS, ``hn_vrd_flit[67]`` rising at 608.37 ps without the derates and
  638.79 ps with them in the base (run R14), and ``hn_vrd_flit[119]`` rising at 539.24 and 566.20 ps in the
  derivative (run R15).
- The reset inputs are bounded inside the block by ``set_max_delay -ignore_clock_latency``. The model turns that into
  a setup check against the clock with the insertion delay counted, so it accepts the releasing edge later than the
  block does, and it has no arc for the asserting edge. Time the reset wires with the block's netlist and SPEF, or
  keep 260 ps of margin on them. The model checks gave these figures in run R14 for the base and run R15 for the
  derivative.

  ==========  ==================================================  =================
  Product     ``rst_n`` at SS, 1 GHz, model against block         ``presetn`` later
  ==========  ==================================================  =================
  base        1,215.1 against 962.0 ps, 253 ps later              122 ps
  ``w128``    1,208.4 against 968.7 ps, 240 ps later              123 ps
  ==========  ==================================================  =================

- 36 input bits have no path to a register in either view, because the block ignores them:
  ``hn_snp_flit[63:58]``, ``ms_fill_flit[31:13]``, ``ms_rsp_flit[52:46]`` and ``ms_rsp_flit[63:60]``.

The layout tool's runs that wrote the models reported these worst slacks on the routed block, under the models'
constraints at 1 GHz, in run R14 for the base and run R15 for the derivative.

==========  ======  =====================  ====================
Product     Model   Worst setup slack      Worst hold slack
==========  ======  =====================  ====================
base        slow    44.3 ps                -7.3 ps
base        fast    267.9 ps               0.35 ps
``w128``    slow    46.2 ps                14.5 ps
``w128``    fast    260.0 ps               6.5 ps
==========  ======  =====================  ====================

Cell list
---------

Every instance of either product is of a cell on the yield-approved list, and the SLVT share of its logic instances
is far under the 32% limit. ``make check-cells`` checks the synthesized netlist and every saved layout checkpoint,
and writes ``build/reports/cell_list.txt`` (``build/w128/reports/cell_list.txt`` for the derivative). The list itself
is derived from the installed Liberty by ``scripts/cell_list.tcl`` (``make cells``), and you can check your own
netlist against it with ``tclsh scripts/check_cells.tcl -approved build/cells/approved.txt NETLIST``. The SLVT share
counts logic instances only, since fill, decap and tap cells and the SRAMs would dilute it.

==========  ==========================  ===============  ===================  ==========
Product     Checkpoint                  Logic instances  Outside the list     SLVT
==========  ==========================  ===============  ===================  ==========
base        synthesis                   48,269           0                    2.71%
base        final layout                51,753           0                    4.62%
``w128``    synthesis                   48,350           0                    2.01%
``w128``    final layout                52,139           0                    3.90%
==========  ==========================  ===============  ===================  ==========

The counts are those of run R14 for the base and run R15 for the derivative. The final layout's count holds the
spare cells (690 in the base, 765 in the derivative).

What your level must supply
---------------------------

- Power on the nine VDD and nine VSS M9 straps of the block, fed along their whole length, with at most the drop
  that the Power section leaves to you.
- Every third M7 track over the block kept for your wiring, at an x that puts the block's tracks on yours.
- ``clk`` and ``pclk`` balanced against the insertion delays of the product that you place, with the reset wires
  timed against the block's netlist.
- Drivers no weaker than ``BUFx4_ASAP7_75t_R`` on the inputs and at most 10 fF on each output, within the port
  budgets.
- ``scan_mode`` and ``scan_en`` at 0 in functional operation, and the scan rules of the Scan section in test.
- The SRAM layout, for the eight ``fakeram_256x64`` instances of the base or the four ``fakeram_256x128`` instances
  of the derivative.

Known weaknesses
----------------

- Units do not all sit where the floorplan intended. In the base the occupancy table fills the band between the SRAM
  rows, and the tracker lies east of them. Timing closes with this placement, and guides toward the intended places
  cost wire and gained nothing (record Area and power recovery for release 1.1). In the derivative the occupancy
  table lies in the band below the SRAMs, under B2 in run R15, and not every bank's logic sits beside its
  SRAM (record Derivative floorplan).
- Every SRAM figure (timing, power, IR drop) rests on a typical-only Liberty view, and the GDS holds SRAM cells
  without layout.
- The SRAMs' Liberty views give their access power per access, and the sign-off power of the deferring workload
  counts it; the allowance per SRAM stays on top of it in the limits (record Drains under sustained requests and
  the deferring workload).
- The layout flow places each bank's SRAM clock gate at least 80 ps ahead of the registers, measured at the gate's
  input rather than at the SRAM pin, and a gate can go a whole level (32 to 44 ps) further up the tree than that
  asks (record Closing the derivative at 1 GHz).
- The crossing check verifies the reset crossing in shift mode by its written reason only, and does not check the
  ``gated_by`` entries of qualified crossings.
- The DRC deck samples 56 of 280 windows, and LVS is a metal trace without device extraction.
- The timing models leave out the crossing bounds and are optimistic on the reset inputs (Timing model caveats).
- The layout tool's model writer leaves out the arc between the two outputs of a full adder cell. The model check
  would show a port path that holds one, and it found none in the base in run R14 or in the derivative in run R15.

What was not checked at this level
----------------------------------

- The SRAMs have no layout in the kit. DRC and LVS take them as their LEF pins, and their timing and power rest on a
  typical view only.
- The kit has no LVS deck and no antenna rules. LVS traces the metal and vias of the GDS to the cell pins and
  extracts no devices, and antennas are not checked.
- IR drop is static only, with ideal supplies on the M9 pins. Dynamic drop and electromigration were not analysed,
  and the power behind the drop leaves out glitch power and SRAM access power beyond the allowances.
- One set of extraction rules serves both the slow and the fast corner.
- Test mode is constrained as one mode, shift, with ``scan_mode`` at 1 and ``scan_en`` free, so it covers shift and
  capture at 10 ns. Capture at the core clock rate with ``scan_mode`` high is not timed. No test patterns were
  generated.
- The equivalence proof of the routed netlist against the RTL holds ``scan_en`` and ``scan_mode`` at 0 and leaves
  out the scan outputs. The scan shift simulation on the final database covers the chains.
- The clock-domain crossing check does not search shift mode, and leaves the stability of the data behind each
  handshake to the testbench.
- These notes quote only the power-grid, power, IR-drop, hold and bench results of this build's sign-off. The README
  gives the status of the full sign-off.
