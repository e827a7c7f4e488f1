Release 3.2
===========

Release 3.2 is commit d4a8005. It mends three faults of release 3.1's function in both products, each reported
with a failing case at the ports after 3.1's sign-off, and lays out both products again from the mended RTL on the
same floorplans. Run R14 is a clean clone of commit 8acc703 with an empty build folder, the layout tool on 4 threads
(8 in detailed routing) and the sign-off command on 8 jobs. It signed off the base, and its derivative sign-off
failed one check, which commit dda68bb mends in the flow. Run R15 is a clean clone of dda68bb that built and signed
off the derivative again.

The faults
----------

A request passed a queued snoop notice. Request R0 to line A is pushed, and notice N1 to A is held on its tracker
entry. Notice N2 to line X waits behind N1, and request R to X, younger than N2, becomes the FIFO head. The stall
held the head only against the head notice and only while that notice hit, so R issued in the cycle in which N1 was
released, before N2 had been compared. N2 then hit R in stages L, P and A and in its tracker entry, and was held
until R's stash completed, so the snoop that the home node ordered before R's write reached the line after R's data.
Each request FIFO entry now keeps one bit for every queued notice to its line that is older than it, set from the
compares with the queued notices as the request is written and cleared at each release. A bit for a notice behind
the compared one holds the head, so only a request to that notice's line waits, and it issues in the notice's
release cycle at the earliest.

A refill that lowered a count let the debits in flight wrap it. With 16 tokens held and ``TOKEN`` written to
``token_max`` 0, the refill at edge f set the count to 0 after that edge's debit, and the debit of a stash snoop
decided before f and loaded at f+1 took it to 255. Reset's count of 16 does the same at the first refill after
``rst_n`` whenever ``token_max`` is below 16. A debit that finds the count at 0 is now dropped, at a refill edge
too.

The counter snapshot loaded again while the ``pclk`` side copied it. A short ``rst_n`` after the ``SNAP``
acknowledge had reached the ``pclk`` synchronizer cleared the acknowledge and the ``clk``-side request synchronizer,
while the request was still up, so the same request loaded the snapshot a second time, with the counters' reset
values, about at the ``pclk`` edge that copies it. Neither synchronizer of the handshake takes a reset now, the
acknowledge stays up from the load until the synchronized request falls, and a load waits for the ``clk`` domain to
leave reset. The crossing waiver's reason was corrected to match. The configuration handshake was read for the same
fault and has none: no reset changes its transfer register, and a reset of the ``clk`` side only loads the same set
again from it while the request is up. One bound was found on the way. A ``presetn`` that cuts a ``SNAP`` request
before the ``clk`` side has loaded can leave an acknowledge behind, which a ``SNAP`` written just after the reset
could take for its own only if three ``clk`` periods were longer than one ``pclk`` period. The interface now states
that bound, and both grades meet it by a factor of three.

The bench on release 3.1's RTL
------------------------------

The new bench cases were run on release 3.1's RTL (commit ac5bb7a) with the counter crossing's new assertion added,
and each case meant to fail did (``tools/sim/function_faults_3_1_log.txt``):

==========================================================  =========================================================
Case                                                        Result on release 3.1's RTL
==========================================================  =========================================================
notice: younger request to the line of the 2nd, 3rd and     fail: "stash snoop of R at 752, ahead of the release of
4th queued notice                                           its line's notice at 774" and the same at depths 3 and 4
notice: younger request to another line, 2 and 4 queued     pass, as it must
reset_core: ``SNAP`` cut by a short ``rst_n``, two          fail: "counter snapshot loaded while the pclk side may
placements                                                  copy it", and "counter 0 reads 0, expected 60"
reset_core: five refills that lower counts (run one at a    fail: "answered push reason 0, expected defer reason 2"
time)                                                       in each
reset_core: ``SNAP`` during ``rst_n``                       pass
reset_apb: ``presetn`` at every ``pclk`` step of a SNAP     pass
==========================================================  =========================================================

The last two cases check behaviour that release 3.1 already had. The planted faults of the new checks (a request held
on any queued notice or a cycle too long, a snapshot loaded during ``rst_n``, a copy kept through ``presetn``, a
calibration ``SNAP`` to an unmapped address) each failed their check in a scratch copy. On the mended RTL all twelve
runs pass in both simulators, and ``make bench-seeds BENCH_SEED_JOBS=4`` on commit 8acc703 passed 768 of 768 runs
(``tools/sim/bench_seeds_summary.txt``).

The first version of the snapshot test watched the snapshot through the design's hierarchy, and the sign-off
command's design check failed it (``bench/inside: 7 places where the bench reaches inside the design``). The check
of the load window moved into the counter crossing as an assertion, which fires in every RTL run, and the bench now
places its resets from a calibration ``SNAP`` write's ``pclk`` edges at the ports (commits b5dcb9d and 8acc703).

Cost of the mends
-----------------

=============================  ==================  ==================
Synthesis (the tool's count)   ac5bb7a, 3.1        8acc703, R14
=============================  ==================  ==================
cells, base                    47,722              48,277
of them the ingress            3,774               4,236
of them the occupancy table    14,216              14,302
registers, base                10,002              10,038
cells, w128                    47,451              48,354
=============================  ==================  ==================

Release 3.1's counts come from synthesizing commit ac5bb7a again on this machine, and differ by a few cells from
the synthesized cells that sign-off counts (47,714 for the base in R13).

The ingress gains 32 wait bits, 4 notice valid bits and four 46-bit compares at the request port. The occupancy
table gains a zero detect on each core's count, and its token update is the worst path of the base at the repair
stage (61.3 ps by the flow's timer).

make signoff
------------

R14 ran ``make signoff SIGNOFF_ARGS=--record``. Every own step passed for both products, and the layouts equal those
of the working build (V3, V4) in every figure of the flow's stage summary::

   base final: setup WNS 44.3 ps (slow), TNS 0.0 ps, hold WNS 7.7 ps (fast), overflow 0, DRC 0,
               cells 51063 and 690 spare (4.6% SLVT), utilization 54.5%, outside the approved list 0
   w128 final: setup WNS 46.1 ps (slow), TNS 0.0 ps, hold WNS 8.1 ps (fast), overflow 0, DRC 0,
               cells 51368 and 765 spare (3.9% SLVT), utilization 54.7%, outside the approved list 0

The cell list held on the synthesized netlist and 14 checkpoints of each product, with no instance outside it. The
floorplan check of the final layout passed 50 items in the base and 46 in the derivative, the timing models and the
abstract passed their checks (12 items each), scan shift through all 16 chains of each final database found 0
mismatches, the four-state reset check passed on the RTL, the synthesized and the routed netlist from three seeds
each, and the synthesized and routed netlists were proved equal to the RTL. The base's hold from ``scan_en`` in
shift::

   clk   9397 endpoints timed, worst hold slack  87.4 ps
   pclk   637 endpoints timed, worst hold slack 141.9 ps

The mutant proofs passed in both products, with their planted case failing the load check as it must. ``make
formal-proofs``, outside ``make signoff``, ran on the working tree at commit 2a17067 and gave the same four results
as in release 3.1 (proved, refuted, proved, refuted).

The base's two sign-offs passed::

   SIGNOFF PASS sac-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The mutation check drew the same two survivors as in release 3.1 (rows M1 and M2 of the design review), 28 of 30
caught, and 20 of 20 of the control draw. Coverage reached 99.5% of lines and 98.9% of branches. Faults: 2 of 2 in
``sac-1ghz`` and 11 of 11 in ``sac``.

The derivative's sign-off failed its electrical check, and R14 was stopped there::

   FAIL  electrical   12 of 13 items passed, 890 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hn_req_flit[32]

In the derivative's checkpoints, ``hn_req_flit[32]`` drove its port buffer through a hold buffer after the tree
(``hold14622``, then ``input11083``). At global route the repair on the routes' wires took the port buffer out (its log
does not name the move), and the removal of spare hold buffers then took out the hold buffer too, so the port drove the four new compares of the wait bits and
an inverter pair directly. Commit dda68bb makes that removal keep a hold buffer that is the last buffer between a
port and the logic. The flow's timer then gives:

==========================================  ==================  ==================
Figure                                      8acc703 (R14)       dda68bb
==========================================  ==================  ==================
base, hold buffers removed at global route  554 of 1,010        554 of 1,010
base, final setup and hold                  +44.3, +7.7 ps      +44.3, +7.7 ps
``w128``, hold buffers removed              485 of 936          484 of 936
``w128``, final setup and hold              +46.1, +8.1 ps      +38.9, +7.9 ps
``w128``, cells and spares                  51,368 + 765        51,374 + 765
==========================================  ==================  ==================

The base's final DEF, netlist, SPEF, timing models and abstract built at dda68bb equal R14's byte for byte, and its
GDS equals R14's record for record apart from 223 time stamps (``scripts/compare_gds.py``), so R14's sign-offs of the
base hold for dda68bb.

R15 ran ``make VARIANT=w128 product-signoff SIGNOFF_ARGS=--record``, beside ``make layout`` of the base for the
abstract comparison.

Every own step of the derivative passed. Its layout equals the one of the working build at dda68bb by the stage
summary::

   w128 final: setup WNS 38.9 ps (slow), TNS 0.0 ps, hold WNS 7.9 ps (fast), overflow 0, DRC 0,
               cells 51374 and 765 spare (3.9% SLVT), utilization 54.7%, outside the approved list 0

The cell list held on all 15 netlists and checkpoints, the floorplan check passed 46 items, the views 12 items each,
scan shift, the four-state reset checks, both equivalence proofs and the mutant proofs passed, and the abstract equals
the base's, 674 of 674 pins. The hold from ``scan_en`` in shift was +58.3 ps at 9,397 ``clk`` endpoints and +89.5 ps
at 637 ``pclk`` endpoints. The base built in the same clone equals R14's, as above. The sign-off line::

   SIGNOFF PASS sac-w128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its two faults were caught, the mutation check caught 29 of 30 (the user-field survivor of row M2) and 20 of 20 in
control, and the ``port_buffers`` item of the electrical check passed. Setup at SS is +41.6 ps, 20.8 ps less than in
R13 and 26.6 ps over the release's target. By the flow's timer the derivative's worst paths run from the request
port through the new compares into the wait bits (``hn_req_flit[4]`` to ``u_ingress.req_wait[14]``, +38.9 ps),
within the home node's 450 ps port budget.

Each sign-off recorded its figures in ``runs/signoff.csv``: the base's rows come from R14 and the derivative's from
R15, and commit d4a8005 holds them.

==============================  ====================  ====================  ====================
Figure (R13 / R14 and R15)      base, 1 GHz           base, 900 MHz         derivative, 1 GHz
==============================  ====================  ====================  ====================
setup at SS, func mode          +62.5 / +60.4 ps      +173.5 / +171.4 ps    +62.4 / +41.6 ps
hold at FF                      +5.3 / +7.1 ps        +5.3 / +7.1 ps        +6.2 / +6.8 ps
placed cells and spares         50,232 + 660 /        the same layout       50,064 + 750 /
                                51,063 + 690                                51,374 + 765
SLVT share of instances         3.46% / 4.62%         the same layout       3.59% / 3.90%
wire length                     382.3 / 387.7 mm      the same layout       383.2 / 389.4 mm
total power at the workload     23.76 / 24.04 mW      22.70 / 22.95 mW      23.21 / 23.60 mW
SRAMs in it                     15.20 / 15.20 mW      14.99 / 14.99 mW      14.80 / 14.80 mW
IR drop, VDD and VSS            0.87%, 1.17% /        0.81%, 1.10% /        0.81%, 1.11% /
                                0.71%, 1.10%          0.67%, 1.04%          0.83%, 1.07%
==============================  ====================  ====================  ====================

The mends add 0.28 mW to the base at 1 GHz, all of it outside the SRAMs, 0.09 mW of it in the clock network
(2.15 mW against 2.06 mW). ``make sram-power`` finds the busiest 256x64 at 0.4009 mW, against 0.4006 mW in R13, so
the item in ``signoff/pending`` stays open with the new figure.

Release runs and CI
-------------------

The release runs ran in R15's clone at commit d4a8005, with the base as built there at dda68bb, which equals R14's.
``signoff run signoff/sac_w128.toml --release -j 8`` took 26 min 13 s beside a CI run, and ended::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-w128: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/sac_1ghz.toml --release -j 8`` followed alone in the same clone and ended::

   PASS  faults       2 of 2 items passed, 8 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run of ``sac`` (900 MHz) was not run: it would not have ended within the session. Its record run in
R14 passed with 29 checks on the same layout.

``.ci/run`` in a clean clone of d4a8005 with ``env -i`` (only ``PATH`` and an empty ``HOME``) passed in 20 min 19 s,
beside the derivative's release run.

Each sign-off run of this release took about 26 to 36 minutes, against 18 in release 3.1; in each, the clock check's
single-threaded audit of the shift mode took about 21 minutes.

Not checked
-----------

Neither layout was compared at a second placement seed. The base's SRAM clock pins arrive 1.4 ps before the
registers at SS on average (249.7 against 251.1 ps, ``make clock-figures``), as in R13, and the cause was not
analysed. The protocol models (``make model``) did not change and were not run again. The bench covers a drain in
flight at a lowering refill only one at a time for a core, since a core drains at most once in three cycles.

The pictures ``sac_layout.png``, ``sac_units.png``, ``sac_w128_layout.png`` and ``sac_w128_units.png`` are of this
build (``make picture`` and ``make unit-picture``, the base's in R14 and the derivative's in R15).
