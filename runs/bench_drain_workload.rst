Drains under sustained requests and the deferring workload
==========================================================

Release 3.1 changes how a drain gets the stash slot (Umangite-SAC interface, sections Outcome of a request,
Pending queue and Drain rate). A drain now takes the slot in every decision cycle whose request is not pushed, and
it waits only behind a request that would be pushed. After ``drain_wait`` cycles of waiting it is forced, and the
request that it displaces is redirected with reason 6 instead of being deferred. This record covers the reference
model's drain rule, the new backlog case of the run drain, the workload run that now defers and drains, and the
audit of the runs workload, drain, full, back_to_back, random.1 and random.2 for expectations that rest on the token
refill phase or on the ratio of ``clk`` to ``pclk``.

The runs were made twice. First on the RTL of release 3.0 (commit efc269e, which has the new specification but the
old drain rule), then on the release 3.1 RTL (commits 365a9d1 and 81f7ca7, merged into this branch as c4db55f).

Drain rule in the reference model
---------------------------------

The model does not predict drains. It judges, cycle by cycle, whether the stash snoop that the block sends is a
legal push or drain, and fails a cycle in which a drain could start and none does. Four of its rules changed.

=====================================  ==============================================  ==============================================
Rule                                   Release 3.0                                     Release 3.1
=====================================  ==============================================  ==============================================
stash slot free for a drain            no request in the decision cycle, or the        the request is not pushed (none, or deferred,
                                       drain has waited ``drain_wait`` cycles          redirected or declined by a row above
                                                                                       ``drain_forced``), or the drain has waited
                                                                                       ``drain_wait`` cycles
would-be push displaced by a drain     defer, reason 6, queued                         redirect, reason 6, not queued
cycle that counts toward the wait      a drain is ready and any request is present     a drain is ready and the request would be
                                                                                       pushed
drain that the model rejects           a request holds the slot and the wait is short  a push holds the slot and the wait is short
=====================================  ==============================================  ==============================================

A cycle that starts an age-out read still restarts the wait and forces no drain, as before.

Backlog of 16 full queues (run drain)
-------------------------------------

The run drain now opens with a backlog case at the reset configuration (``drain_wait`` 8, age limit 64 ticks,
token refill of one every 64 cycles). Sixteen cores, four in each bank (cores 0, 9, 18, 27, 32, 41, ..., 123), are
held (level 50 and then 40) and get eight requests each, all deferred, so that 128 entries fill their queues. A
stream of one request in every cycle then starts for the other 112 cores, whose requests would all be pushed, and
after 40 cycles the 16 cores are released by one fill report each, in 16 consecutive cycles. The mesh round trip is
21 cycles (``TRACKER_DEPTH`` - 3), so trk_ok holds at one stash a cycle. The run checks that every entry leaves as a
stash snoop (none ages out, none is left), that the last stash snoop is at the port within the specification's bound
of N x (``drain_wait`` + 1) + 4 = 1,156 cycles of the edge that releases the last core, that the model counts no
age-out, and that forced drains redirect pushes with reason 6. The reference model checks every cycle of it.

On the release 3.1 RTL it prints these lines at 1.111 ns. At 1.000 ns every cycle number is one higher, and the
figures are the same at both periods and at every seed from 1 to 16::

   128 of 128 backlog entries drained, 0 aged out, 0 still queued
   last backlog stash snoop in cycle 1468: 1139 cycles after the last release edge 329, 1154 after the first
   127 pushes redirected with reason 6 while the backlog drained

Counted from the edge that releases the first core, the backlog takes 1,154 = 128 x 9 + 2 cycles to its last stash
snoop at the port, which is one cycle after the entry leaves the queue. The specification's constant of 4 therefore
holds with two cycles to spare, and the measured figure from the last core's release (1,139) is 17 cycles inside
the bound because the releases are spread over 16 cycles. One fill report a cycle cannot release 16 cores at one
edge, so the bound is checked from the last release, as the specification states it, and the figure from the first
release is printed beside it.

On the release 3.0 RTL the same run fails at both periods. The model departs at the first forced drain, and the run's
own checks then find the backlog far from empty at the bound (1.000 ns, seed 1)::

   BENCH FAIL cycle 328: [out of reset at edge 2] cycle 327: answer defer reason 6 txn 0x0b4 core 60 ctx 0x6661, expected redirect reason 6 txn 0x0b4 core 60 ctx 0x6661
   BENCH FAIL cycle 1495: 39 of 128 backlog entries left by drain and 0 aged out
   BENCH FAIL cycle 1495: backlog of 128 entries: 89 still queued 1165 cycles after the last release, bound 1156
   BENCH FAIL cycle 1495: no push was redirected by a forced drain

At 1.111 ns the lines are the same, one cycle earlier. Every forced drain of release 3.0 deferred the push that it
displaced, which started a queue for one of the streamed cores, so of the 128 drains in the bound only 39 came from
the backlog. No entry had aged out yet when the bound was missed, since the run stops waiting there.

One core's backlog
~~~~~~~~~~~~~~~~~~

The run's older case (core 3 held with six entries, pushes to the three other banks) used a bound of
6 x 4 x (``drain_wait`` + 3) + 20 = 284 cycles, which rested on the old rule (each forced drain queued a push in
another bank, and the banks took turns). It was first replaced by the specification's bound of
6 x 9 + 4 = 58 cycles from the release edge, and the run drain then failed on the release 3.1 RTL (1.111 ns,
seed 1)::

   BENCH FAIL cycle 1897: deferred request 5 of core 3 not drained within 58 cycles of its release
   [1897] core 3 drained 66 cycles after its release edge

The model agreed with the block in every cycle. A core drained in either of the two previous cycles is not eligible
(section Pending queue), so after each drain of core 3 the drain is not ready for two cycles, its wait starts again
after them, and one core drains once in ``drain_wait`` + 3 = 11 cycles. The measured figure is exactly 11 x 6 = 66
cycles from the release edge to the last stash snoop, at both periods and every seed. The specification's bound in section Drain rate is therefore
wrong for a backlog held by one core, and it holds for the 16-core backlog above, where another core is always
eligible. The check now uses 6 x (``drain_wait`` + 3) + 4 = 70 cycles, which is tighter than the 284 before this
release. The specification's bound holds only while another core is eligible two cycles after each drain, which
two cores give at a ``drain_wait`` of 2 or more and three cores at any ``drain_wait``. It needs that condition, or
the one-core figure of N x (``drain_wait`` + 3) beside it. A backlog of many cores with uneven queues ends as a
one-core backlog, so its tail drains at the slower rate too.

Deferring workload (run workload)
---------------------------------

The run workload is the sign-off power workload. It now defers and drains, so that the SRAMs and the pending-queue
logic are active. Sixteen hot cores, four in each bank (the same cores as the backlog), report ``hold_high`` (48)
and then 40, a level between their push threshold (32) and defer threshold (48), so they are held and their requests
are deferred by fill and then by order. A level of 48 or more would be redirected with reason 1 instead. The other
112 cores report random levels of 0 to 31 throughout, so their requests are pushed. The mesh round trip is 21
cycles and one response in ten is a decline.

=====================  ============  ======================================================================
Phase                  Cycles        Traffic
=====================  ============  ======================================================================
warm-up                100           one request a cycle for the 112 other cores
first part             640           one request a cycle for all 128 cores in turn, the hot ones deferred
second part            960           hot cores released (a level below ``hold_low``), requests for the 112
                                     other cores only
=====================  ============  ======================================================================

The throughput window is the 1,600 cycles of both parts. In the first part each hot core gets five requests, so no
queue comes near its eight entries, and the longest wait of a queue head, from its first entry or the previous
removal to its own drain, is 660 cycles (41 ticks of the limit of 64). That head is the first of its queue, whose
wait spans the first part and the first drains of the second. In the second part every request would be pushed, so
the drains run at the forced rate of one in ``drain_wait`` + 1 = 9 cycles and the 80 entries need about 720 cycles.
The hot cores'
own requests are kept out of the second part, because a request for a core with a queued entry is deferred by order
and joins its queue, which would keep the queues from emptying.

The run counts SRAM writes as deferrals and SRAM reads as drains and age-outs, per bank, from the verdicts and the
stash snoops. Each 128-bit record spans both 256x64 SRAMs of its bank in the base, and the one 256x128 in the
derivative, so each count holds for every SRAM of the bank. The run checks that every request to a hot core in the
first part is deferred and no other is, that the share is one in eight within an eighth of itself, that every bank is
written and read as often as it is written, that nothing ages out, that the model holds no entry at the end of the
window, and that one answer is given in every cycle.

=============================================  =====================  =====================
Figure                                         1.111 ns               1.000 ns
=============================================  =====================  =====================
deferred in the first part                     80 of 640 (12.5%)      80 of 640 (12.5%)
SRAM writes, banks 0 to 3                      20, 20, 20, 20         20, 20, 20, 20
SRAM reads, banks 0 to 3                       20, 20, 20, 20         20, 20, 20, 20
drains, age-outs                               80, 0                  80, 0
longest head wait                              660 cycles             660 cycles
last drain after the last release edge         707 cycles             707 cycles
entries queued at the end of the window        0                      0
``FIGURE throughput_pct``                      100                    100
=============================================  =====================  =====================

Each bank's SRAMs are accessed 40 times in the 1,600-cycle window, once in 40 cycles. The last drain, 707 cycles
after the last release edge, is within the specification's bound of 80 x 9 + 4 = 724 cycles.

The workload's checks were seen to fail on a bad input. A copy of the testbench with a first part of 1,100 cycles
(nine requests for each hot core) and a window of 2,600 cycles, outside the repository, printed::

   BENCH FAIL cycle 2956: request of hot core 0 answered redirect reason 7 in the first part
   BENCH FAIL cycle 2956: 133 deferrals in the first part, 138 requests to hot cores
   BENCH FAIL cycle 2956: 16 deferred requests aged out
   BENCH FAIL cycle 2956: the model counts 16 age-outs

On the release 3.0 RTL the workload fails. The model departs at the first forced drain (``answer defer reason 6 txn
0x2ed core 11 ctx 0x329a, expected redirect reason 6``), and each forced drain queues a streamed core, so the banks
are written far more often than read::

   BENCH FAIL cycle 1957: bank 0: 115 writes and 25 reads
   BENCH FAIL cycle 1957: bank 1: 109 writes and 28 reads

Token refill phase and clock ratio
----------------------------------

Every directed expectation of the six runs, and of the common tasks that they use, was read for a dependence on the
phase of the token refill or on the ratio of ``clk`` to ``pclk``. One rested on the ratio and was changed. The others
hold at any phase and ratio, for the reasons in the table.

============================================  ====================  ============================================================
Expectation                                   Used by               Finding
============================================  ====================  ============================================================
counter snapshot within the model's counts    random (and the run   rested on the ratio: the end of the access was taken as five
(``check_counters`` under traffic)            registers)            clk cycles after the bench saw ``apb_pready``, which holds
                                                                    only for a clk period of 1.000 ns or more. The margin is now
                                                                    half a pclk period in whole clk cycles from the period (five
                                                                    at both grades), plus the three cycles that the counters may
                                                                    lead the port
pushes, defers and drains of one core at one  back_to_back, drain   independent: ``TOKEN`` is written with ``token_add`` 0, so
token or no token                                                   a refill changes no count, whatever edge it falls on
first requests after the ``TOKEN`` write      back_to_back, drain,  independent: every core holds 16 tokens when it is written
                                              random                and the maximum stays 16
one token per core in the neighbour sweep     back_to_back          independent: the write is followed by two refill edges with
                                                                    no traffic, and each step waits for a refill edge before the
                                                                    next, by the model's refill counter
16 tokens before the queue sweep              full                  independent: the bench waits until the model holds 16
                                                                    tokens in every core
drains of the backlog and the workload        drain, workload       independent: each core drains at most 8 of its 16 tokens,
                                                                    and each streamed core gets a request every 112 or 128 cycles
                                                                    against a refill every 64
configuration writes (thresholds, drain       random, drain, full   independent: traffic is paused before each write, and the
wait, age limit)                                                    model accepts either age limit while an ``AGE`` write is in
                                                                    flight
age-out spacing, from one aged head to the    drain                 independent: the ticks count ``clk`` cycles from the reset,
next                                                                and the spacing is taken after the limit is in effect
============================================  ====================  ============================================================

Testbench and model changes
---------------------------

No check was removed or loosened. The bound of the one-core case is tighter than before the release, and the
specification's bound that it first used is named above with the run that showed it wrong.

================================================  ==========================================================================
Change                                            Reason
================================================  ==========================================================================
model: drain rule of the section above            release 3.1 drain rule
drain run: backlog of 16 full queues, new task    release 3.1 item, the specification's bound and no age-out, checked at both
``backlog_drain``                                 periods
drain run, one core: bound 284 to 70 cycles       the old bound rested on the old rule, and the specification's 58 is wrong
                                                  for one core
drain run and drain wait sweep: reason 6 counted  a displaced push is now redirected, so the old expectation of a deferral
as redirect                                       with reason 6 was wrong
workload run: hot cores held and then released,   a workload that defers and drains, as the power workload of all three
with the figures of the table above               configurations
new functions ``spread_cores`` and                the 16 cores of the backlog and the workload, and a stream to the other
``stream_except``                                 cores
``check_counters``: snapshot margin from the      the old margin rested on the ratio of the clocks
clock period
random run: the closing note counts redirects     note only, no check
with reason 6
================================================  ==========================================================================

The two runs changed length. At 1.111 ns the run drain went from 14,344 to 16,153 cycles and the run workload
from 2,329 to 1,989. The twelve runs took 2.4 to 2.7 s together in the sign-off bench checks of the three
configurations, against the limit of 40 s.

Runs made
---------

All on the release 3.1 RTL unless marked, with the simulator limited to 4 threads.

- The two-state simulator, ``make bench-one TEST=run SEED=n BENCH_PERIOD=p`` for workload, drain, full and back_to_back at
  seeds 1 to 16, and random.1 to random.16, each at 1.111 and 1.000 ns: 160 of 160 passed.
- The four-state simulator, the six runs at seed 1 at 1.111 and 1.000 ns: 12 of 12 passed.
- The sign-off command with ``--only design,bench`` on ``sac``, ``sac-1ghz`` and ``sac-w128`` (the bench at their
  own periods, 1.111, 1.000 and 1.000 ns): design passed in all three, and the bench passed 15 of 16 items in each.
  The item that failed is the run reset_core, which is not one of the six runs of this record.
- The two-state simulator, the six runs on the derivative's RTL (``VARIANT=w128``) at seed 1 at 1.111 and 1.000 ns: 12 of 12
  passed, with the same workload figures as the base.
- ``make bench`` at 1.111 ns, seed 1 (the twelve runs in both simulators): 22 of 24 passed, and reset_core failed
  in both.
- The two-state simulator, drain and workload on the release 3.0 RTL at both periods: both failed, with the lines quoted above.

What failed or stays open
-------------------------

- The run reset_core fails on the release 3.1 RTL in all three configurations, with
  ``BENCH FAIL cycle 710: core 34 after the reset answered redirect reason 6`` in ``sac``. Its expectation allows a
  deferral with reason 6 when a drain takes the slot, which the new rule turns into a redirect. That run and its
  change are outside this record.
- The specification's backlog bound in section Drain rate is wrong for a backlog held by fewer than three cores (one
  core measured 66 cycles for six entries against 58). The specification itself is unchanged here.
- Gate-level simulation, coverage and mutants were not run, and the derivative's RTL ran at seed 1 only.
