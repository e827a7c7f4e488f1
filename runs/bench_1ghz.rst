Testbench at the 1 GHz period
=============================

The sign-off command runs the testbench at the first clock's period of the design description. Both
descriptions (``design.json`` and ``design_w128.json``) give 1.111 ns, so every sign-off configuration, the 1 GHz
ones included, runs the bench at 1.111 ns, and the power workload alone at 1.000 ns. When the derivative's
description was first written with 1.000 ns, sign-off's bench, coverage, mutants and gate-level runs all failed
on one run, reset_core, and the description went back to 1.111 ns. This record gives the cause.

Runs
----

``make VARIANT=w128 bench BENCH_PERIOD=1.000`` runs the twelve runs in both simulators at 1.000 ns. Eleven pass in
both. reset_core fails in both, with the same line::

   BENCH FAIL cycle 2705: core 77 without tokens: txn 0x1ec answered push reason 0, expected defer reason 2

The base's RTL fails the same way at 1.000 ns, and so does the RTL of release 2.0 (commit b6c4935) and of
b7401f9, before the APB change of release 2.0. At 1.111 ns, reset_core passes with seeds 1 to 6 and 8, and fails
with seed 7 in the same way. At 1.000 ns seeds 2 to 8 pass.

Cause
-----

The testbench drains core 77's tokens with a burst of 17 requests, one more than its 16 tokens, and expects the
last to be deferred with reason 2. The token period was programmed to 99 cycles, and it counts from the first edge
out of the ``rst_n`` reset (edge 513 at 1.000 ns). The burst's decisions fall on cycles 2686 to 2702 at 1.000 ns,
and a refill falls at edge 513 + 22 x 99 = 2691, inside the burst. With that token, all 17 requests are pushed.
The RTL and the reference model refill on the same edges at both periods, and the scoreboard finds no difference
from the model. Only the bench's own expectation fails. The steps before the burst take a fixed time in
nanoseconds, so the burst lands at phase 92 of the period at 1.000 ns and at phase 58 at 1.111 ns, where no
refill falls inside its decisions.

The trace that shows it was taken with print statements in copies of the bench, the home-node model and the
reference model, at both periods:

====================================================  =============================  ======================
Event (bench cycle or edge)                           1.000 ns                       1.111 ns
====================================================  =============================  ======================
``rst_n`` low, released                               491, 511                       466, 486
first edge out of reset                               513                            488
transfer loads the period of 99 (refill count then)   edge 528 (15)                  edge 503 (15)
refill edges, RTL and model alike                     612, 711, ..., 2592, 2691      587, 686, ..., 2666
burst decisions                                       2686 to 2702                   2627 to 2643
last request                                          push, reason 0                 defer, reason 2
====================================================  =============================  ======================

The specification gives the refill rule, which the RTL follows, and no place for the burst, so the expectation
rests on a timing that the specification leaves free. No RTL change was made: an RTL that deferred this request
would break the refill rule, and the reference model would then fail the run.

What stays open
---------------

The testbench is locked, so the run stays as it is and fails at 1.000 ns. A bench change that waits for a refill
edge before the burst (``wait_refill(99 + 8)`` ahead of it) passed reset_core with seeds 1 to 8 at both periods,
and the other eleven runs at 1.000 ns, in the two-state simulator on a copy. It needs a change of the locked testbench. Until then the
1 GHz products are checked by the bench at 1.111 ns, and their 1 GHz timing by sign-off at 1.000 ns.
