Release 3.1 on a working build (V1, V2)
=======================================

Both products were laid out again from the release 3.1 RTL (commit 81f7ca7, the transfer register and the drain
rule), with ``make layout`` and ``make w128-layout`` at 4 threads each, on a build folder that held nothing before.
The sign-offs then ran on that build from the working checkout. These are not the release's runs: the clean-clone
``make signoff`` with ``--record`` and the three ``--release`` runs are still to be made, and ``sac`` at 900 MHz
was not run here.

Layout (the flow's stage summary, ``build/pnr/reports/stages.txt``)::

   base final: setup WNS 58.8 ps (slow), TNS 0.0 ps, hold WNS 6.8 ps (fast), overflow 0, DRC 0,
               cells 50232 and 660 spare (3.5% SLVT), utilization 54.2%, outside the approved list 0
   w128 final: setup WNS 52.9 ps (slow), TNS 0.0 ps, hold WNS 6.9 ps (fast), overflow 0, DRC 0,
               cells 50064 and 750 spare (3.6% SLVT), utilization 54.3%, outside the approved list 0

Both equal the pre-checks of the same RTL on the earlier build, figure for figure.

Sign-off, ``make w128-signoff-run SIGNOFF_ARGS=--record`` at commit 5e78252 (V2)::

   figures: ... power_mw=23.212 period_ns=1 setup_slack_ns=0.062418 hold_slack_ns=0.006223 ...
   SIGNOFF PASS sac-w128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off of ``sac-1ghz`` (V1): first at commit 6581615 without ``--record``, which failed record alone because the
release moved the figures::

   figures: ... power_mw=23.765 period_ns=1 setup_slack_ns=0.062525 hold_slack_ns=0.005284 ...
   SIGNOFF FAIL sac-1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

then with ``--record`` on commit 98997c5::

   SIGNOFF PASS sac-1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

From each run's report: IR drop 1.17% (base) and 1.11% (w128); SRAMs 15.20 mW of 23.76 (base, eight 256x64 at
Liberty plus 1.5 mW each) and 14.80 mW of 23.21 (w128); mutants 28 of 30 (base) and 29 of 30 (w128), the survivors
as in the README.

``make sram-power`` on the base's run::

   sram power: 8 SRAMs, Liberty 3.202 mW, allowance 12.000 mW, together 15.202 mW
   sram power: busiest g_bank[2].u_bank.u_memory.u_sram_low.u_ram, Liberty 0.4006 mW

Each 256x64 draws 0.271 mW internal and 0.129 mW leakage at its Liberty view, so the busiest is over the 0.3 mW
estimate of the derivative's limits; ``signoff/pending`` lists it. Release 3.0's run R11 read 21.51 mW (base) and
21.82 mW (w128) at a workload that accessed no SRAM.

No layout picture of this build was made; those in ``runs/`` are of run R11.
