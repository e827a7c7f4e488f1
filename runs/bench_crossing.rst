Configuration crossing under resets, and the bench at each grade's period
=========================================================================

Release 3.1 loads the configuration copies of the ``clk`` domain from a transfer register in the ``pclk`` domain
that no reset changes (commit 365a9d1), and each sign-off configuration runs the bench at the first clock period
of its own design description: 1.000 ns for ``sac-1ghz`` and ``sac-w128``, 1.111 ns for ``sac``. This record
covers the testbench's side of both: the run that cuts a transfer with each reset at every ``pclk`` edge, the
directed writes of every configuration register, release 3.0's failure on the new run, the expectations that
rested on the clock ratio or on the refill phase, the seed sweep, and the credits after a short ``rst_n``. The
RTL's own crossing assertions (transfer register stable from its load until the acknowledge is seen low, every load
equal to the settled APB registers) are in ``rtl/sac_config_sync.sv`` and fire in every run.

Transfers cut by a reset
------------------------

After its presetn in mid-traffic, the run reset_apb writes THR0 again and again and cuts each transfer with a
reset. The step of a case is the ``pclk`` cycle in which the reset is asserted, counted from the edge s at which
the write lands (the first access edge). Step -1 is the setup cycle, so the reset reaches the ``pclk`` side at edge
s and the write never lands. Steps 0 to 8 run past the completion, which falls at edge s + 6 when no reset comes.
The bench's APB master takes ``presetn`` as well and drops its access, and an access cut by ``rst_n`` alone goes
on until it completes.

===========================  ======  ==========================================  ============================
Reset                        Phases  Copies while ``presetn`` is low             After both releases
===========================  ======  ==========================================  ============================
``presetn`` alone            4       steps -1 to 2: the set they held            the reset values
                                     steps 3 to 8: the transfer's set
``rst_n`` alone              2       (no port is open during the reset)          the transfer's set
both, ``rst_n`` first out    1       (no port is open during the reset)          the reset values
both, ``presetn`` first out  1       (no port is open during the reset)          the reset values
===========================  ======  ==========================================  ============================

That is 80 cases. The reference model takes the set of each case from the Resets table
(``apb_reset`` and ``apb_release_loaded`` in ``model/sac_ref_model.sv``), the scoreboard checks every answer
against it, and the bench also names the set that the answers fit. Before each case the set held is THR0 and THR1
at ``0x003C_342C``, and the transfer writes THR0 as ``0x0028_2414``. Seven probe cores, not held and with tokens,
each get one request, and the three candidate sets answer them as follows:

=====  =====  =============================  ================================  ==================================
Class  Level  Set held (44, 52, 60)          Transfer's set (20, 36, 40)       Reset values (32, 48, 56)
=====  =====  =============================  ================================  ==================================
0      20     push                           defer                             push
0      36     push                           redirect                          defer
0      40     push                           decline                           defer
0      44     defer                          decline                           defer
0      47     defer                          decline                           defer
1      36     push                           push                              defer
1      44     defer                          defer                             defer
=====  =====  =============================  ================================  ==================================

A mix of fields also fails, since the model holds the one set that the copies must hold and a threshold of the
wrong set moves the answer of the level that meets it.

At 1.000 ns the phase of ``pclk`` against ``clk`` never moves (10 ``clk`` periods to one ``pclk`` period), and at
1.111 ns it moves by 1 ps per ``pclk`` cycle. The bench therefore stretches one low phase of ``pclk`` by a quarter
(or for the ``rst_n`` cases a half) of the ``clk`` period before each group of cases (``pclk_slip_ps`` in
``tb/sac_tb.sv``; no other run sets it). The run prints where ``pclk`` rises in the ``clk`` period:

========================  ==========================  ==========================
Group                     1.000 ns                    1.111 ns
========================  ==========================  ==========================
``presetn`` alone         120, 370, 620, 870 ps       933, 589, 247, 1012 ps
``rst_n`` alone           370, 870 ps                 945, 791 ps
both resets               370, 870 ps                 629, 571 ps
========================  ==========================  ==========================

reset_apb now takes 36,534 cycles at 1.111 ns and 39,508 at 1.000 ns, about 0.7 s in the simulator.

Release 3.0
~~~~~~~~~~~

Release 3.0's clk side loads the copies straight from the APB registers, which ``presetn`` resets. In a scratch
copy outside the repository, with the bench of commit 66fba36 and the RTL of commit efc269e, the stability
assertion was put on those registers (``tests/cases/crossing_release_3_0.patch``) and the run was repeated at
both periods::

   git clone -q . /tmp/crossing_3_0
   cd /tmp/crossing_3_0
   git checkout -q efc269e -- rtl
   patch -p1 < tests/cases/crossing_release_3_0.patch
   make bench-one TEST=reset_apb BENCH_PERIOD=1.000
   make bench-one TEST=reset_apb BENCH_PERIOD=1.111

Both fail in the third case (``presetn`` at step 1): the two-state simulator stops at the assertion, at 3,686,000
ps at 1.000 ns and 3,806,000 ps at 1.111 ns, with the assertion's message "APB registers changed during a
transfer". The four-state simulator, given the same files and ``+test=reset_apb +seed=1 +period_ns=1.000`` as its
bench target gives them, goes on past the assertion to the bench's own verdict, and exits 1::

   BENCH FAIL cycle 3690: [out of reset at edge 2] cycle 3690: push of txn 0x527 for core 16 has no stash snoop
   BENCH FAIL cycle 3697: presetn at step 1, presetn low: the copies hold the transfer's set, expected the set they held

The simulators' own lines are kept with the tools (``tools/README.rst``).

In release 3.0 the request rises at s + 1. A reset at step 1 resets the APB registers at s + 2 while the request
is up, after the clk side has loaded the transfer's set, where release 3.1 leaves the set the copies held. In
simulation without delays the load samples the registers wholly before or wholly after that edge, so the copies
still hold a whole set; the mix of fields that the race can leave in silicon is what the assertion stands for.

The load comparison on a planted fault
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison of every load with the settled APB registers was run on two planted faults, each loading the
transfer register too early (``tests/cases/crossing_load_at_start.patch``: at the start edge, before the write has
landed; ``tests/cases/crossing_load_at_arm.patch``: one edge later, before the derived token fields have settled).
In a scratch clone of commit cbd0495 with each patch applied, ``make bench-build`` and the runs with seed 1:

=====================  ===========================================  ===========================================
Run, period            Load at the start edge                       Load one edge later
=====================  ===========================================  ===========================================
registers, 1.000 ns    assertion fails at 699,000 ps                assertion fails at 4,799,000 ps
registers, 1.111 ns    assertion fails at 709,000 ps                assertion fails at 4,829,000 ps
reset_apb, both        assertion fails at 159,000 / 169,000 ps      passes
random.1, both         assertion fails at 159,000 / 169,000 ps      passes
=====================  ===========================================  ===========================================

Each failure is the assertion in ``u_apb_regs.u_config_sync`` with its message "configuration copies differ from
the settled APB registers". Only the registers run catches the later load, through its TOKEN writes, whose derived
fields are the ones that settle one edge after the write.

Configuration registers through the answers
-------------------------------------------

The run registers ends with one directed write of each configuration register, seen in the answers of requests
against the model. Each value gives answers that the reset value does not:

=========  ===============  ======================================  ===================================  ===========================
Register   Written          Requests                                Answers with the value written       With the reset value
=========  ===============  ======================================  ===================================  ===========================
THR0-THR3  ``0x001E_140A``  class q at levels 9, 10, 20 and 30      push, defer 1, redirect 1, decline   push at every level
                                                                    1 (class 3: redirect 1)
HOLD       ``0x0000_1428``  levels 42 then 30, and 30 alone         defer 1 (held), push                 push, push
AGE        3                one deferral of a held core             aged out within 5 ticks, not         aged out after 64 ticks
                                                                    before 2
DRAIN      40               drain of a released core under a push   stash 45 cycles after the fill       stash 13 cycles after it
                            in every cycle                          report (40 + 5)
QUIET      100              decisions 82 and 107 cycles after the   defer 4, push                        push, push
                            ``rst_n`` release
TOKEN      ``0x0063_1001``  16 pushes of one core, three deferrals  drains 99 cycles apart               drains 64 cycles apart
TOKEN      ``0x0000_1001``  16 pushes of one core, three deferrals  no drain in 317 cycles, then         drains 64 cycles apart
                                                                    age-outs
=========  ===============  ======================================  ===================================  ===========================

Both TOKEN values are written in a transfer that ``rst_n`` cuts at step 0, held low for eight ``pclk`` cycles.
The refill counter then starts with the reset in the block and the model alike, and the clk side loads the write's
own transfer, with the token fields derived in it, a few edges after the release and before any refill edge
(checked: the first credit comes before the reset period's first refill edge). A TOKEN write with the block out of
reset leaves a refill edge of the old period between the load and the completion at one phase and outside it at
another, which the specification leaves free ("A refill edge up to three pclk cycles before a TOKEN write
completes can already use the new values"), and the model, which changes at the completion, could then count
refills on other edges than the block.

The directed writes pass on release 3.0's RTL at both periods, in the scratch copy above without the patch
applied (``make bench-one TEST=registers``, 0.5 s and 0.4 s). Release 3.0's clk side loads two or three ``clk``
edges after the request, which rises at the edge where the derived token fields settle, so every field has settled
by the load.

Expectations on the clock ratio or the refill phase
---------------------------------------------------

The runs latency, notice, reset_core, reset_apb, reset_skew and registers and every shared task that they use were
read for expectations that rest on the refill phase or on the ratio of ``clk`` to ``pclk``. These were found and
changed:

==================================  ================================================  ===========================================================
Run or task                         Expectation and what it rested on                 Change
==================================  ================================================  ===========================================================
reset_core                          17 requests to core 77 end in defer 2: no refill  Waits for a refill edge first (``wait_refill(99 + 8)``), so
                                    edge among the burst's decisions (refill phase;   the next one falls 99 cycles later.
                                    see Testbench at the 1 GHz period)
reset_core                          The transfer after ``rst_n`` loads period 99      ``rst_n`` is held eight ``pclk`` cycles, so the request is up
                                    before the first refill edge of the reset         at the release, and the check compares the first credit with
                                    period, checked as a first credit within 60       that refill edge (release + 2 + 63).
                                    cycles: a reset of 20 ``clk`` cycles and a
                                    transfer at the ``pclk`` side's pace
reset_core                          A displaced push is deferred with reason 6        Wrong for release 3.1: now redirect with reason 6 (see below).
reset_apb                           300 ``clk`` cycles for the reset values to reach  Eight ``pclk`` edges (``wait_pclk(8)``), then
                                    the clk side: ``clk`` cycles for ``pclk`` time    ``apb_release_loaded`` in the model.
reset_apb                           No decision meets the transfer after the          The traffic is paused while ``presetn`` is still low.
                                    release: requests in flight settle within four
                                    ``pclk`` cycles of it
check_counters (shared; also used   Snapshot within the model's counts up to          The bound is ``done`` + half a ``pclk`` period in whole
by random)                          ``done`` + 8: "the access ends within five        cycles + 3 (``cycles_for``), which is 8 at both periods, as
                                    cycles of done", half a ``pclk`` period as 5      before.
                                    cycles
registers (new TOKEN checks)        Refill every 99 cycles after a TOKEN write:       The writes go into a transfer cut by ``rst_n`` (above).
                                    where the old period's refill edge falls against
                                    the write
==================================  ================================================  ===========================================================

These were read and left as they are, because their outcome depends on neither:

- latency: its TOKEN write keeps the period of 64 and no core is below 15 tokens, so a refill edge in the write's
  window adds the same either way. ``token_write`` waits for two of the model's refill edges after each write, and
  the sweep at period 0 waits for the model's counter to wrap.
- reset_core: its TOKEN write before the traffic can move the block's refill counter against the model's when a
  refill edge falls in the write's window, but no core comes within 14 tokens of zero before the ``rst_n`` reset,
  which restarts both counters.
- registers: the read-write loop leaves the counter past the period's last count, so neither the block nor the
  model refills again before the counter wraps, 65,536 cycles on, after the run has ended.
- reset_skew and ``start_run``: the credits after each ``rst_n`` wait for the transfer, which the model only bounds.
- notice: no configuration write, and no core below 8 tokens.
- ``apb_access`` counts ``pclk`` cycles. ``wait_credits``, ``wait_idle`` and the other waits are time-outs of more
  than 100 ``pclk`` periods at both periods.

Changes to the bench and the model
----------------------------------

No check was removed or loosened.

===============================  ==============================================================  ========================================================
File                             Change                                                          Reason
===============================  ==============================================================  ========================================================
``model/sac_ref_model.sv``       ``latest_config``, ``apb_reset`` and ``apb_release_loaded``:    The Resets table: one whole set at every point of a
                                 the set the copies hold while ``presetn`` is low, by step, and  transfer, and the transfer after a ``presetn`` release
                                 the reset values once the transfer after the release has        loads the reset values.
                                 loaded
``tb/sac_scoreboard.sv``         The same two calls for every running model                      As above
``tb/sac_tb.sv``, pclk           ``pclk_slip_ps`` stretches one low phase; ``wait_pclk`` and     To cut transfers at several phases at 1.000 ns, and to
                                 ``cycles_for`` give waits and bounds in ``pclk`` time           give ``pclk`` time in ``pclk`` edges
``tb/sac_tb.sv``, reset_apb      ``crossing_sweep`` with ``cut_write``, ``crossing_case`` and    The crossing under each reset at every step (review
                                 ``probe_copies``; the pause before the release and the wait in  row G1)
                                 ``pclk`` edges
``tb/sac_tb.sv``, registers      ``register_verdicts`` and ``token_verdict``                     Every configuration register through the answers, TOKEN
                                                                                                 with periods 99 and 0 (review row G1)
``tb/sac_tb.sv``, reset_core     Refill edge before the burst, ``rst_n`` of eight ``pclk``       The bench at 1.000 ns, and the rule of forced drains of
                                 cycles, the credit check against the refill edge, redirect      release 3.1
                                 with reason 6
``tb/sac_tb.sv``, shared         ``check_counters``: the upper bound from the periods            The table above
``tests/cases/``                 ``crossing_release_3_0.patch``                                  The assertion on release 3.0 (above)
===============================  ==============================================================  ========================================================

One expectation was wrong. reset_core accepted a push displaced by a forced drain as a deferral with reason 6,
where release 3.1's specification redirects it (Outcome of a request). On the RTL of commit 81f7ca7, reset_core
with seed 1 showed it::

   BENCH FAIL cycle 746: core 51 after the reset answered redirect reason 6

It now accepts push, defer with reason 4, or redirect with reason 6.

Seed sweep
----------

``make bench-seeds`` (``tools/sim.mk``) runs each of the twelve runs with seeds 1 to 16 at 1.000 and 1.111 ns in
both simulators, on ``BENCH_SEED_JOBS`` jobs (``BENCH_THREADS`` unless set), and writes one line for each run to
``build/bench/seeds/summary.txt``. random.1 and random.2 take seeds 1 to 16 and 17 to 32. A run passes only when
its simulator exits 0 and its last line is BENCH PASS with no BENCH FAIL, and the target fails when any run fails
or a summary line is missing. It is not part of CI.

Run of this record: ``make bench-seeds BENCH_SEED_JOBS=10`` on commit 6581615. All 768 runs pass: 192 of 192 in
each simulator at each period. The target's tally lines and its summary of every run are kept with the tools
(``tools/README.rst``), since they name the simulators.

The first sweep, on the merge commit 9b58547, failed 12 runs, all of them reset_core, the same seeds in both
simulators::

   1.000 ns, seeds 5, 11, 15: txn 0x1ec not complete after 300 cycles
   1.000 ns, seed 10:         no stale response arrived both in and after the quiet time
   1.111 ns, seeds 5, 16:     no stale response arrived both in and after the quiet time

Neither was a mismatch against the model; both were the run's own stimulus:

- Its round trips were widened to 30 to ``180 + cycles_for(8 * PCLK_PS)`` cycles for the stale responses, 260 at
  1.000 ns, and stayed so for the token burst at the end, whose drain after a refill must answer within 300
  cycles. The burst now runs at the round trip of the run's start again.
- Drawn from the whole range, no stash of some seeds answered after the quiet time. The stashes of the last 20
  cycles before the reset now take round trips that end 30 to 60 cycles after the quiet time would end had they
  been sent at the reset. The check itself is unchanged.

Commit 6581615 made both changes; the sweep above is its rerun.

Credits after a short rst_n
---------------------------

Every ``rst_n`` of the bench that followed programmed registers lasted eight ``pclk`` cycles, except the short
ones around the SNAP copy, after which no request is sent before the quiet time ends. The transfer after such a
reset loads within the 16-cycle credit wait, so no run could tell a grant that waits for that load from one that
does not. The ready flag of the crossing's ``clk`` side set whenever no load is due (line 109 of
``rtl/sac_config_sync.sv`` with its condition inverted) passed every run of commit c1e2114. Commit acd7200 ends the
run reset_core with a case that programs ``THR0``, holds ``rst_n`` for four ``clk`` cycles and sends core 1, at a
fill of 25, a request on the first credit and one after the quiet time. The first credit must come no earlier than
three ``pclk`` periods and one ``clk`` cycle after ``rst_n`` falls, and both requests must be redirected with
reason 1.

==========================  ============================  ============================================
reset_core, seed 1          first credit after the fall   verdict
==========================  ============================  ============================================
acd7200, 1.111 ns           53 cycles (bound 29)          pass in both simulators
acd7200, 1.000 ns           58 cycles (bound 31)          pass in both simulators
flag inverted, 1.111 ns     24 cycles                     fail in both simulators, 5 errors
flag inverted, 1.000 ns     24 cycles                     fail in both simulators, 5 errors
flag inverted, c1e2114      not checked                   pass (Verilator at both periods, Poppy at
bench                                                     1.111 ns)
==========================  ============================  ============================================

With the flag inverted the first request is answered defer with reason 4, the reset thresholds inside the quiet
time, where the model expects redirect with reason 1::

   BENCH FAIL cycle 7314: first credit at 7308, before 7313, the earliest load of the transfer after the rst_n at 7284
   BENCH FAIL cycle 7314: first request after a short rst_n with thresholds programmed before it: txn 0x2f8
   answered defer reason 4, expected redirect reason 1

``tools/sim/config_ready_fault_log.txt`` keeps the simulators' lines. On the current RTL every run of the bench
passed at 1.111 and 1.000 ns in both simulators, reset_core passed with seeds 1 to 3, and ``.ci/run`` passed in a
clean clone of commit 101be47 (1,414 s). The request after the quiet time did not fail with the flag inverted,
because at these phases the ``pclk`` side saw the flag's short drop and the transfer loaded.

What stays open
---------------

- The sweep is outside CI: it takes about 4 minutes on 10 jobs here, and CI runs the twelve runs with one seed at
  each configuration's period.
- The short-reset case meets ``pclk`` at one phase for each clock period, whatever the seed. The reference model
  counts the programmed ``TOKEN`` period from the first edge out of reset, while the block counts the reset period
  until the transfer loads, about 50 counts into it in that case, and no check bounds that load after a short
  reset.
- The crossing cases are cut at four phases of ``pclk`` against ``clk`` for ``presetn`` and two each for the other
  resets, not at every phase.
- The release 3.0 failure was shown with the stability assertion put on release 3.0's APB registers by a patch;
  in simulation without delays the copies still hold a whole set there, so the bench's own verdict fails only in
  the four-state simulator, which goes on past the assertion.
