Release 3.1
===========

Release 3.1 is commit ad2c6e5. It changes the function of both products (the configuration crossing loads from a
transfer register that no reset changes, and drains take every decision slot that no push takes), runs the bench at
each grade's own period, and signs off with a power workload that defers. Both products were laid out again on
their release 3.0 floorplans. Run R13 is a clean clone of commit 82e15e0 with an empty build folder, the layout tool
on 4 threads (8 in detailed routing) and the sign-off command on 10 jobs.

- ``make signoff SIGNOFF_ARGS=--record`` built both layouts, ran every own step of each, and then the three
  sign-offs. All three ended in SIGNOFF PASS, every own step passed, and every fault was caught (11 of 11 of
  ``sac``, 2 of 2 of ``sac-1ghz``, 2 of 2 of ``sac-w128``). Each sign-off wrote its fifteen figures to
  ``runs/signoff.csv`` instead of comparing them, since the release moved them. Commit ad2c6e5 holds that file and
  differs from 82e15e0 in nothing else.
- The release runs of the three configurations then ran on that build, in the clone at commit ad2c6e5.

Run R12, a clean clone of commit 46a3500 made first, built the same layouts and passed all three sign-offs, but
its ``make signoff`` failed one own step: the proof of release 2.0's RTL against the current RTL, which release
3.1's function change ends (``first difference at hn_req_credit``). Commit 82e15e0 takes that step out of ``make
signoff``. R12's sign-off figures of ``sac-1ghz`` and ``sac-w128`` equal R13's, and those of the working build
(record Release 3.1 on a working build).

==================================================  ============
Step                                                R13
==================================================  ============
``make signoff SIGNOFF_ARGS=--record``, all of it   91 min 19 s
``signoff run signoff/sac_1ghz.toml --release``     18 min 35 s
``signoff run signoff/sac.toml --release``          18 min 6 s
``signoff run signoff/sac_w128.toml --release``     31 min 2 s
==================================================  ============

make signoff
------------

Every own step passed for both products. The flow's stage summary of the final layouts::

   base final: setup WNS 58.8 ps (slow), TNS 0.0 ps, hold WNS 6.8 ps (fast), overflow 0, DRC 0,
               cells 50232 and 660 spare (3.5% SLVT), utilization 54.2%, outside the approved list 0
   w128 final: setup WNS 52.9 ps (slow), TNS 0.0 ps, hold WNS 6.9 ps (fast), overflow 0, DRC 0,
               cells 50064 and 750 spare (3.6% SLVT), utilization 54.3%, outside the approved list 0

The cell list held on 14 checkpoints of each product, with no instance outside it. The floorplan check of the final
layout passed 50 items in the base and 46 in the derivative. The timing models and the abstract passed their checks
(12 items each), scan shift through all 16 chains of each final database found 0 mismatches, and the
synthesized and routed netlists were proved equal to the RTL. The hold from ``scan_en`` in shift::

   base  clk   9361 endpoints timed, worst hold slack 103.1 ps
         pclk   637 endpoints timed, worst hold slack 175.7 ps
   w128  clk   9361 endpoints timed, worst hold slack  88.7 ps
         pclk   637 endpoints timed, worst hold slack 111.2 ps

The derivative's abstract equals the base's pin by pin::

   abstract pins: PASS 674 pins (672 signal, supply VDD VSS), outline 195.102 x 130.410 um, edges west 357, east 196, south 119, north 0, all the same in both

The mutant proofs, new in this release, passed in both products (design review row M2)::

   macro pins: PASS, rd_out[63:28] has no load in 4 instances of fakeram_256x64
   equiv: PASS, build/mutant_proofs/sac_bit_110_tied.v equals the RTL
   macro pins: PASS, rd_out[127:92] has no load in 4 instances of fakeram_256x128
   equiv: PASS, build/w128/mutant_proofs/sac_bit_110_tied.v equals the RTL

and their planted case failed the load check as it must (``macro pins: FAIL, 4 bits of rd_out[63:27] have a
load``). ``make formal-proofs`` (design review row M1) is not part of ``make signoff``. It ran on the working build
at commit dc2e7c6, where the clock-gate mutant was proved by induction in 91 s and both planted cases were refuted.

The sign-off lines::

   SIGNOFF PASS sac-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sac-w128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release runs
------------

All three passed, each with the recorded figures in place, so that the record check compared them. The 1 GHz
release run of the base (``signoff run signoff/sac_1ghz.toml --release -j 10``) printed::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  crossings    11 of 11 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  slack        42 of 42 items passed, 359 s
   PASS  corners      11 of 11 items passed, 359 s
   PASS  rtl          6 of 6 items passed, 625 s
   PASS  macros       7 of 7 items passed, 668 s
   PASS  bench        16 of 16 items passed, 706 s
   PASS  routing      6 of 6 items passed, 751 s
   PASS  coverage     3 of 3 items passed, 791 s
   PASS  gatesim      24 of 24 items passed, 876 s
   PASS  drc          3 of 3 items passed, 898 s
   PASS  power        4 of 4 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  clocks       16 of 16 items passed, 1054 s
   PASS  constrained  19 of 19 items passed, 1054 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  sdc          21 of 21 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1098 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sac-1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 900 MHz release run (``signoff/sac.toml``) and the derivative's (``signoff/sac_w128.toml``) passed the same
checks, and ended::

   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sac-w128: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check of ``sac`` planted the eleven faults of the base's own checks, and each configuration's record
check compared 17 items. A CI run in a clean clone shared the machine with the first of them and most of the
second. The derivative's ran alone and took longest, as in release 3.0; its step times were not compared.


Figures against release 3.0
---------------------------

=================================  ==================  ==================  ==================
Figure (R11 for 3.0, R13 for 3.1)  base, 1 GHz         base, 900 MHz       derivative, 1 GHz
=================================  ==================  ==================  ==================
setup at SS, func mode             +69.7 / +62.5 ps    +180.7 / +173.5 ps  +47.5 / +62.4 ps
hold at FF                         +5.0 / +5.3 ps      +5.0 / +5.3 ps      +7.2 / +6.2 ps
synthesized cells                  47,606 / 47,714     the same layout     47,596 / 47,447
placed cells and spares            50,256 + 675 /      the same layout     50,402 + 690 /
                                   50,232 + 660                            50,064 + 750
SLVT share of instances            6.29% / 3.46%       the same layout     2.70% / 3.59%
wire length                        378.0 / 382.3 mm    the same layout     390.6 / 383.2 mm
=================================  ==================  ==================  ==================

The synthesized cells and wire lengths are those that each release recorded in ``runs/signoff.csv``.

Continuous integration
----------------------

``.ci/run`` in a clean clone with ``env -i`` (only ``PATH`` and ``HOME``) passed three times:

=======================================================  ============  ======
Commit and set-up                                        Time          Result
=======================================================  ============  ======
d5e464c, products one after the other, 6 jobs, beside    26 min 14 s   passed
the first two release runs
e6d896c, one after the other, 12 jobs, alone             23 min 21 s   passed
777118c, side by side, 7 jobs each, alone                15 min 52 s   passed
=======================================================  ============  ======

The sign-off command's bench, coverage and mutant runs took most of the time in the first two (1,172 of the first
run's 1,574 s), and more jobs shortened the mutant runs but not the bench, so the products now run side by side.

Power at the deferring workload
-------------------------------

Sign-off measures power at the typical corner in the workload run, and adds each SRAM's allowance (1.5 mW for a
256x64, 3.3 mW for a 256x128 in the derivative's limits) to its Liberty power. In release 3.1 the workload defers
about one request in eight in its first half, so every SRAM is written and read (record Drains under sustained
requests and the deferring workload, which gives the share deferred and the writes and reads per bank). Each
SRAM's Liberty power is now 0.271 mW of internal power and 0.129 mW of leakage, where release 3.0's was its leakage
alone.

==============================  ====================  ====================  ====================
Figure at the workload          base, 1 GHz           base, 900 MHz         derivative, 1 GHz
==============================  ====================  ====================  ====================
total, release 3.0 (R11)        21.51 mW              20.68 mW              21.82 mW
total, release 3.1 (R13)        23.76 mW              22.70 mW              23.21 mW
SRAMs, Liberty part             3.20 mW               2.99 mW               1.60 mW
SRAMs, allowance                12.00 mW              12.00 mW              13.20 mW
logic (total less the SRAMs)    8.56 mW               7.71 mW               8.41 mW
clock network                   2.06 mW               1.85 mW               1.92 mW
IR drop, VDD and VSS            0.87%, 1.17%          0.81%, 1.10%          0.81%, 1.11%
==============================  ====================  ====================  ====================

The SRAMs' Liberty part accounts for most of the rise: 2.17 mW of internal power in the base at 1 GHz and 1.08 mW
in the derivative. The logic rose by 0.08 mW in the base (8.48 mW in R11) and fell by 0.09 mW in the derivative
(8.50 mW in R11). The derivative's allowance is 0.4 mW higher than in release 3.0 (3.3 mW against 3.2 mW per
256x128), as its limits now state.

``make sram-power`` on the base's 1 GHz run::

   sram power: 8 SRAMs, Liberty 3.202 mW, allowance 12.000 mW, together 15.202 mW
   sram power: busiest g_bank[2].u_bank.u_memory.u_sram_low.u_ram, Liberty 0.4006 mW
   sram power: OPEN, the busiest SRAM draws 0.4006 mW, over the estimate of 0.3 mW; listed in signoff/pending

The busiest 256x64 draws 0.4006 mW against the 0.3 mW by which the derivative's limits take the second 256x64 of a
bank, so their 3.3 mW per 256x128 understates by about 0.1 mW. ``signoff/pending`` lists that row, and ``make
sram-power`` reports it as open while it stands. The derivative's own SRAMs read 0.4001 to 0.4007 mW each at
their Liberty view.

Not checked
-----------

Neither layout was compared at a second placement seed. The base's SRAM clock pins arrive 1.3 ps before the
registers at SS on average (30.4 ps in R11), although the layout tool moved each SRAM clock gate 85 to 94 ps earlier
at its input; the cause was not analysed, and sign-off's setup and hold pass at the SRAMs.

The pictures ``sac_layout.png``, ``sac_units.png``, ``sac_w128_layout.png`` and ``sac_w128_units.png`` are of this
build (``make picture`` and ``make unit-picture`` in R13).
