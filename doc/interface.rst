Umangite-SAC interface
======================

The stash admission controller answers every stash-hinted write request of its home-node slice with a verdict, sends
stash snoops to the mesh stop for the requests that it pushes, tracks each stash until the target core answers, and
tells the home node when a held snoop notice may be sent. This page defines what you see at the ports and registers,
cycle by cycle, so that you can verify the block from it alone. Cycle numbers count ``clk`` edges: a signal that is
"at the port in cycle t" is driven after edge t and sampled by the block at edge t+1.

Ports
-----

All ``hn_*`` and ``ms_*`` ports are synchronous to ``clk``, all ``apb_*`` ports to ``pclk``. Every input is sampled
straight into a register and every output is driven straight from a register.

======================  ====  =====  ================================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ================================================================
``clk``                 in    1      core clock, 1.000 ns, or 1.111 ns in the 900 MHz grade
``rst_n``               in    1      reset of the ``clk`` domain, active low, asynchronous assert
``pclk``                in    1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``             in    1      reset of the ``pclk`` domain, active low, asynchronous assert
``hn_req_valid``        in    1      request flit valid
``hn_req_flit``         in    144    request flit
``hn_req_credit``       out   1      one request buffer freed (pulse, one credit per cycle)
``hn_snp_valid``        in    1      snoop notice valid
``hn_snp_flit``         in    64     snoop notice
``hn_snp_credit``       out   1      one snoop-notice buffer freed
``hn_vrd_valid``        out   1      verdict flit valid (OR of the four section valid bits)
``hn_vrd_flit``         out   144    verdict flit
``ms_stash_valid``      out   1      stash snoop valid
``ms_stash_flit``       out   96     stash snoop
``ms_stash_credit``     in    1      one mesh-stop buffer freed
``ms_rsp_valid``        in    1      snoop response valid
``ms_rsp_flit``         in    64     snoop response
``ms_fill_valid``       in    1      fill report valid
``ms_fill_flit``        in    32     fill report
``apb_psel``            in    1      APB3 select
``apb_penable``         in    1      APB3 enable
``apb_pwrite``          in    1      APB3 write
``apb_paddr``           in    12     byte address
``apb_pwdata``          in    32     write data
``apb_prdata``          out   32     read data
``apb_pready``          out   1      transfer done
``apb_pslverr``         out   1      error (unmapped address or write to a read-only register)
``scan_en``             in    1      scan shift enable; also the test enable of every clock gate
``scan_mode``           in    1      scan mode; bypasses the reset synchronizers
``scan_in``             in    16     scan chain inputs
``scan_out``            out   16     scan chain outputs (0 in RTL, chains are stitched in the layout)
======================  ====  =====  ================================================================

In functional operation ``scan_en`` and ``scan_mode`` are 0.

Flits
-----

Bits that the tables leave out are reserved: the sender drives them to 0 and the receiver ignores them. The block
drives every reserved output bit to 0.

Request (``hn_req_flit``, 144 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  ==========  =====================================================================
Bits       Width  Field       Use
=========  =====  ==========  =====================================================================
[45:0]     46     addr        line address, PA[51:6]
[57:46]    12     txn         transaction id
[67:58]    10     buf         data-buffer id
[74:68]    7      core        target core, 0 to 127
[76:75]    2      qos         QoS class, 0 to 3
[79:77]    3      opcode      copied into the stash snoop
[91:80]    12     attr        attributes, copied into the stash snoop
[127:92]   36     user        home-node field, stored with a deferred request and otherwise unused
[143:128]  16     ctx         slot number and link fields, returned in the answer
=========  =====  ==========  =====================================================================

Bits [127:0] form the record that the pending queue stores.

Snoop notice (``hn_snp_flit``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  =======  ==========================================
Bits     Width  Field    Use
=======  =====  =======  ==========================================
[45:0]   46     addr     line address
[57:46]  12     snp_id   snoop id, returned in the release section
[60:58]  3      type     snoop type, not interpreted by the block
=======  =====  =======  ==========================================

Verdict (``hn_vrd_flit``, 144 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdict has four sections, each with its own valid bit. Any combination can be valid in one cycle.

=========  =====  ===========  ================================================================================================
Bits       Width  Field        Use
=========  =====  ===========  ================================================================================================
[0]        1      ans_valid    answer section valid
[2:1]      2      outcome      0 push, 1 defer, 2 redirect, 3 decline
[5:3]      3      reason       reason code, see `Outcome of a request`_
[17:6]     12     txn          request's transaction id
[24:18]    7      core         request's target core
[40:25]    16     ctx          request's ctx field
[48]       1      trk_valid    tracker completion valid
[49]       1      trk_llc      0: the core accepted the stash (done); 1: declined, the home node writes the line to the LLC
[61:50]    12     txn          stash's transaction id
[71:62]    10     buf          stash's data-buffer id
[80]       1      pnd_valid    pending-queue completion valid (a deferred request aged out, the home node writes it to the LLC)
[92:81]    12     txn          aged request's transaction id
[102:93]   10     buf          aged request's data-buffer id
[112]      1      rel_valid    release section valid
[124:113]  12     snp_id       id of the snoop notice that may now be sent
=========  =====  ===========  ================================================================================================

Stash snoop (``ms_stash_flit``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  =======  ==============================================
Bits     Width  Field    Use
=======  =====  =======  ==============================================
[45:0]   46     addr     line address
[52:46]  7      core     target core
[64:53]  12     txn      transaction id
[74:65]  10     buf      data-buffer id
[80:75]  6      tag      tracker tag, returned in the response
[83:81]  3      opcode   request's opcode
[95:84]  12     attr     request's attributes
=======  =====  =======  ==============================================

Snoop response (``ms_rsp_flit``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  ========  ===========================================
Bits     Width  Field     Use
=======  =====  ========  ===========================================
[45:0]   46     addr      line address of the stash
[52:46]  7      core      responding core (not checked by the block)
[53]     1      accept    1: line taken into the L2; 0: declined
[59:54]  6      tag       tracker tag of the stash
=======  =====  ========  ===========================================

Fill report (``ms_fill_flit``, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =====  ======  ====================================
Bits     Width  Field   Use
=======  =====  ======  ====================================
[6:0]    7      core    reporting core
[12:7]   6      level   stash fill level, 0 to 63
=======  =====  ======  ====================================

Links and credits
-----------------

The request and snoop-notice links are credited by the block: the home node may send a flit only while it holds a
credit, and each flit spends one. The block holds 8 request buffers and 4 snoop-notice buffers. The stash-snoop link is
credited by the mesh stop in the same way, and the block counts up to 31 credits. Snoop responses and fill reports are
not flow controlled: the block takes one of each in every cycle.

After each reset of the ``clk`` domain, every credited link restarts with no credit on either side. The block grants
its full count, one credit a cycle on each link, once both of these hold:

- at least 16 cycles have passed since the block left reset, so that a sender whose reset ends up to 12 cycles later
  still counts every credit, and
- the configuration transfer that follows the reset has loaded the APB registers' values (see `Configuration`_).

A buffer freed while the grant runs is returned within it: the link gets one credit in every cycle until every owed
credit is given. The mesh stop must likewise wait 16 cycles after its own reset before its first credit. A request
buffer is freed when its request issues, and its credit is at the port in the cycle in which the request is in stage L
(cycle t+2 for a request at the port in cycle t). A notice buffer is freed when its notice is released, and its credit
is at the port in the same cycle as the release section.

Request pipeline
----------------

A request at the port in cycle t, issued without delay, passes these stages. Its verdict answer is at the port in
cycle t+5, and, if pushed, its stash snoop in cycle t+4.

=======  ===============  ==================================================================================
Stage    Register loads   Work
=======  ===============  ==================================================================================
I        edge t+1         the flit is written into the request FIFO
L        edge t+2         the FIFO head issues; the target core's occupancy entry and pending count are read
P        edge t+3         the outcome is decided (the decision cycle is t+2)
A        edge t+4         tracker entry, token debit, pending-queue write, stash snoop
V        edge t+5         verdict register
=======  ===============  ==================================================================================

The FIFO head issues in every cycle unless a snoop notice holds it (see `Snoop notices`_). A request therefore
waits in the FIFO only behind such a notice, and the home node's 8 credits cover the credit loop, so the block answers
one request in every cycle of a sustained stream.

Outcome of a request
~~~~~~~~~~~~~~~~~~~~

In its decision cycle c, a request for core k with QoS class q sees these values:

- ``fill`` and ``held`` of core k as they stand in the occupancy table after edge c-1;
- ``tokens``: core k's token count after edge c-1, less one for each stash snoop to core k decided in cycles c-2 and
  c-1 (pushes and drains);
- ``count``: core k's pending count after edge c-1, plus one for each deferral to core k decided in cycles c-2 and
  c-1. Entries that leave the queue at edge c or later are not subtracted, so a queue that has just emptied can still
  defer a request by order;
- ``trk_ok``: the tracker quiet time has ended, and a tracker entry is free after the reservations of all earlier
  decisions, counting the entry that a response at the port in cycle c-1 ends;
- ``credit_ok``: at least one mesh credit is left after all earlier decisions. A credit at the port in cycle k counts
  from decision cycle k+2;
- ``drain_forced``: a drain that has waited ``drain_wait`` cycles for the slot takes it in this cycle (see
  `Pending queue`_).

The outcome is the first row that applies, with the thresholds ``push``, ``defer`` and ``redirect`` of class q:

============================================  ==========  ======  =====================================
Condition                                     Outcome     Reason  Resource taken
============================================  ==========  ======  =====================================
fill >= redirect and q = 3                    redirect    1       none
fill >= redirect                              decline     1       none
fill >= defer                                 redirect    1       none
count != 0 and count < 8                      defer       3       queue slot
count >= 8                                    redirect    7       none
held, or fill >= push                         defer       1       queue slot
tokens <= 0                                   defer       2       queue slot
not trk_ok                                    defer       4       queue slot
not credit_ok                                 defer       5       queue slot
drain_forced                                  redirect    6       none
otherwise                                     push        0       tracker entry, mesh credit, one token
============================================  ==========  ======  =====================================

A request of class 3 is never answered decline. At or above its redirect threshold it is redirected with reason 1,
and ``CNT_REDIR`` counts the answer. A would-be push that a forced drain displaces is redirected, not deferred, so that
the drain shortens the backlog instead of starting a queue for another core. Reason 0 is only given with a push. The table is written so that a deferral
always finds room: count is at most 7 whenever a request is deferred.

Occupancy table
---------------

The table holds, for each of the 128 cores, a 6-bit fill level, a held flag and an 8-bit token count. Reset sets the
fill level and held flag to 0 and the token count to 16.

- A fill report at the port in cycle f writes the core's level at edge f+2, so a request whose decision cycle is f+3
  or later sees it. The held flag is set when the new level is at least ``hold_high``, cleared when it is below
  ``hold_low``, and otherwise kept. If both apply (``hold_low`` above ``hold_high``), the flag is set.
- Each stash snoop (push or drain) debits one token of its core at the edge that loads the stash snoop. A debit
  that finds the count at 0 leaves it at 0. This happens only after a refill has lowered the count below the number
  of stash snoops already decided for the core.
- A 16-bit refill counter starts at 0 at the first edge at which the block is out of reset, counts cycles and wraps.
  When ``token_period`` is not 0 and the counter equals ``token_period`` - 1, the next edge sets it to 0 and each
  core's count becomes min(count + ``token_add``, ``token_max``), taken after that edge's debit. A period of 0 stops
  the refill, and after a change of the period the first refill can take up to 65,536 cycles. A refill edge up to
  three ``pclk`` cycles before a ``TOKEN`` write completes can already use the new values.
- A fill report and a debit for one core at one edge both take effect.

A core is *released* when it is not held and has at least one token. The table registers the 128 release bits in every
cycle and sends each bank its 32, so a drain sees a core's state one edge later than the table holds it.

Pending queue
-------------

Core k belongs to bank k mod 4, at index k div 4. Each bank stores eight 128-bit records for each of its 32 cores
in two 256x64 SRAMs, at word index * 8 + slot, and keeps a head pointer, a count and a head age for each core. A
deferral writes the request's bits [127:0] at the tail at its stage-A edge.

In every cycle the block may start one pending-queue read, at most one in all four banks. A bank whose SRAMs are
written at the next edge (a deferral of the previous decision cycle) starts no read in that cycle.

- An **age-out** comes first. The head age counts ticks, one every 16 cycles from the first edge at which the
  block is out of reset, while the core's queue is not empty. It restarts at 0 when the queue receives its first
  entry and at each removal, and a tick at that edge is not counted. The head age stops at 255. When ``age_limit``
  is not 0 and the head age has reached it, the head leaves as an LLC write: the lowest-numbered bank, then the
  lowest-numbered core, goes first. An age-out due only in a bank written at the next edge waits, and another bank
  may drain in that cycle. A read started in cycle d puts the pending-queue completion at the port in cycle d+2.
- Otherwise a **drain** may start. A core is eligible when its queue is not empty, its release bit is set, and it was
  not drained in either of the two previous cycles. Each bank keeps a round-robin pointer over its cores and the
  banks take turns in a second round robin, so an eligible core is passed over by at most 31 drains of its bank,
  and an eligible bank by at most 3 drains of other banks, while it stays eligible. A drain needs trk_ok and
  credit_ok, as a push does, and the stash slot. It takes the slot in every cycle in which no request is pushed: when
  no request is in its decision cycle, or when that request is deferred, redirected or declined by any row above
  ``drain_forced``. When the request would be pushed, the drain waits, and after ``drain_wait`` consecutive cycles of
  waiting it is forced: it takes the slot and the request is redirected with reason 6. A cycle in which no drain can
  start (an age-out read, no eligible core in a bank that is not written at the next edge, or no trk_ok or
  credit_ok) restarts that count, and no drain is forced in it. A drain started in cycle d sends its stash snoop in
  cycle d+2, takes a tracker entry, a mesh credit and one token at that edge, exactly as a push decided in cycle d.

The entry leaves the queue at the edge after the read starts. One core's stashes leave in the order of their requests,
because a request for a core with deferred requests is itself deferred.

Drain rate
~~~~~~~~~~

While some core is eligible in a bank that is not written at the next edge, no age-out is due, and trk_ok and
credit_ok hold, a drain starts in every cycle whose request is not pushed, and in at least one cycle of every
``drain_wait`` + 1 when every request would be pushed. A request in every cycle therefore leaves the drains at least
one slot in ``drain_wait`` + 1 cycles. A core drained in either of the two previous cycles is not eligible, and the
wait restarts while no core is eligible, so a core that is the only one eligible drains once in ``drain_wait`` + 3
cycles when every request would be pushed.

A backlog of N entries in released cores, with a request in every cycle for cores outside the backlog, empties
within N x (``drain_wait`` + 1) + 4 cycles of the edge at which its last core is released, while at least three of
its cores stay eligible. Sixteen cores with full queues, four in each bank, hold N = 128 entries and empty within
1,156 cycles at the reset ``drain_wait`` of 8. A backlog of N entries in one core empties within N x
(``drain_wait`` + 3) + 4 cycles. Each drain takes a stash slot, so both bounds hold while the mesh round trip keeps
trk_ok true (M at most 21, see `In-flight tracker`_) and the mesh stop returns its credits.

In-flight tracker
-----------------

The tracker has ``TRACKER_DEPTH`` entries (24 in this build). Each stash snoop takes the lowest-numbered free entry,
whose number is the snoop's tag. A response at the port in cycle r that carries the tag of a valid entry with the same
line address ends that entry: the tracker completion is at the port in cycle r+2 (``trk_llc`` = 1 for a decline), and
the entry is free from that edge on. A stash snoop loaded at that edge does not take it, but a decision in cycle r+1
may already use it. A response that matches no valid entry by tag and address is dropped without any effect.

An entry is in use for the mesh round trip M (from the stash snoop at the port to its response at the port) plus
three cycles, so ``TRACKER_DEPTH`` entries sustain one stash snoop a cycle up to M = ``TRACKER_DEPTH`` - 3, that is
21 cycles in this build.

For ``quiet`` cycles after each reset of the ``clk`` domain (counted from the first edge out of reset, in a
counter that stops at 65,535 and is compared with the current ``quiet`` value), the tracker allocates nothing: trk_ok is false, so
would-be pushes are deferred with reason 4 and drains wait. This keeps a response to a stash sent before the reset from
ending a new entry.

Snoop notices
-------------

Notices are handled one at a time, in the order of arrival. A notice at the port in cycle n is compared in cycle n+1,
or in the cycle after the previous notice is released, and again in every cycle until it is released. It *hits* when
its line address equals that of:

- a valid tracker entry,
- a request in stage L, P or A, or
- a request in the request FIFO that is older than the notice. A request written into the FIFO at the same edge as the
  notice, or earlier, is older.

The notice is released in the first cycle h in which it does not hit; its release section is at the port in cycle h+1.
The FIFO head does not issue in a cycle in which it is younger than the compared notice and that notice hits. Nor
does it issue while a notice waiting behind the compared one is older than it and has its line address. A request
to a notice's line therefore issues in the cycle in which that notice is released at the earliest, and no later
request to the line can become a stash ahead of it. Older requests keep issuing, so a hit on the FIFO always clears.

A declined stash's LLC write (its tracker completion) is therefore at the port at least one cycle before the release of
any notice to the same line that was compared while the stash was outstanding.

Rules that the home node keeps
------------------------------

The block compares notices with neither the pending queue nor a drain in flight, and orders requests only per core. The
home node therefore keeps these rules, and the testbench's home-node model checks them:

1. It sends no snoop notice for a line from the cycle in which it sends a request for that line until that request's
   answer is push, redirect or decline, or, for a deferred request, until its completion (tracker completion or
   pending-queue completion) is at the port.
2. It sends no request for a line while an earlier request for the same line has no answer yet, is deferred without
   completion, or is pushed without tracker completion.

Under these rules, and with the home node snooping any L2 copy of a line before it writes the line again (as the
coherence protocol above the block does), a stash and an LLC write for one line never overlap, and every snoop to a
line follows the completion of all stashes to it. Note that a home node that keeps rule 1 never makes a notice hit a
request in the FIFO or in stages L, P and A: those compares guard against a breach of it. If a home node breaks rule 1, the block still never deadlocks, but a deferred request can then
reach the core after the snoop.

Where requests meet
-------------------

===================================================  =================================================================================================================
Case                                                 Outcome
===================================================  =================================================================================================================
request and notice to one line, request older        the request issues; a push holds the notice until its completion; a deferral breaks rule 1
request and notice to one line, notice older         the request waits in the FIFO until the notice is released
two requests to one core back to back                the later sees the earlier's token debit and deferral (`Outcome of a request`_)
core at 7 deferred, three deferrals back to back     the first is deferred, the next two see count 8 and are redirected with reason 7
fill report and debit to one core at one edge        both apply
deferral write and drain read to one bank            the write goes first; the bank starts no read in that cycle
drain and push for the stash slot                    the push wins unless the drain has waited ``drain_wait`` cycles, and then the request is redirected with reason 6
drain and a request that is not pushed               the drain takes the slot in that cycle
drain and push for the last tracker entry            only one decision is made in a cycle, so they never share one
response and notice to one line in one cycle         the notice hits in that cycle and is released one cycle after the completion
two responses with one tag                           the first ends the entry; the second matches no valid entry and is dropped
===================================================  =================================================================================================================

Resets
------

``rst_n`` is the reset of the whole home-node slice: the home-node pipeline and this slice's mesh-stop port take it
too. ``presetn`` resets the APB side alone. Each is asserted asynchronously and released through a two-flop
synchronizer, so the block leaves reset at the second or third edge of its clock after the release.

=========================  ===========================================================================================
Reset                      What you see
=========================  ===========================================================================================
``rst_n`` alone            Every ``clk``-domain output is 0 from the first ``clk`` edge after it falls until the block
                           leaves reset. Requests, notices, responses, fill reports and credits at the port are
                           ignored. The FIFOs, tracker, occupancy table, pending pointers, counters and configuration
                           copies return to their reset values. The snapshot keeps its value. After the release the
                           block asks for a configuration transfer, waits as stated in `Links and credits`_, and then
                           grants its credits. The first request answered after the reset uses the values programmed
                           before it. An APB write to a configuration register or to ``SNAP`` during the reset
                           completes only after the reset ends, except that a write already under way can complete up
                           to three ``pclk`` cycles into it, since the APB side learns of the reset through a
                           synchronizer. The transfer after the reset then brings its value.
``presetn`` alone          ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0 from the first ``pclk`` edge of the
                           reset until it ends, and APB accesses are ignored. An access whose setup cycle falls in
                           the reset is decoded in its first access cycle after it, one cycle late. Every APB
                           register returns to its reset value, and after the release a configuration transfer loads
                           these values into the ``clk`` domain. Request handling goes on throughout. The counters
                           keep counting; the snapshot reads 0 until the next ``SNAP``.

                           The copies keep one whole set at every point of a transfer. A reset that reaches the
                           ``pclk`` side before the request rises (edges s to s+2) leaves them with the set they held.
                           A reset after the request has risen lets the ``clk`` side load the transfer's set, since
                           the request stays up for at least one ``pclk`` cycle. In both cases the write does not
                           complete before the reset. A master that holds its access phase through the reset has the
                           access decoded in its first access cycle after the reset, and the write then completes and
                           lands as any write does. The transfer after the release loads the reset values, and it
                           starts at the first ``pclk`` edge out of reset, so the copies hold them from two or three
                           ``clk`` edges after the sixth or seventh ``pclk`` edge after the release on. A write that
                           completed before the reset is undone by that transfer.
``rst_n`` and ``presetn``  The ``clk`` side behaves as for ``rst_n`` alone, and its copies hold the reset values until
overlapping                the first transfer after both releases, which loads the APB registers' reset values.
=========================  ===========================================================================================

Configuration
-------------

The APB registers live in the ``pclk`` domain. A handshake copies all of them at once into the ``clk`` domain, where
the copies decide every request. A write to a configuration register completes (``apb_pready`` high) only when the
``clk`` side has loaded the new value, so it is in effect for every request decided after the write completes. The
age-out choice takes a new ``age_limit`` one cycle later than request decisions take the new copies. A transfer also
follows each release of either reset.

A transfer takes these steps, counted in ``pclk`` edges from the edge s that starts it:

=====================  ===========================================================================================
Edge                   Step
=====================  ===========================================================================================
s                      the edge that samples the write's first access cycle (``apb_penable`` high), at which the
                       write is accepted and lands in its register
s+1                    the token fields derived from ``TOKEN`` (refill on, last refill count, refill limit) follow
s+2                    the transfer register takes every register, written and derived fields
s+3                    the request to the ``clk`` side rises
two or three ``clk``   the ``clk`` side loads every copy from the transfer register and raises its acknowledge
edges later
two or three ``pclk``  the ``pclk`` side sees the acknowledge, drops the request and completes the write
edges later
=====================  ===========================================================================================

No reset changes the transfer register, and it is loaded only while no request is up and no acknowledge is seen.
The ``clk`` side therefore always loads one whole set, the one of the transfer's write (or of the reset that started
it), and never a mix of two. The crossing assumes only that a ``clk`` period is shorter than a ``pclk`` period.

Registers
---------

Reads complete in the first access cycle, with the data registered in the setup cycle. Addresses are decoded on
all 12 bits, so an unaligned address is unmapped. A read of ``SNAP`` returns 0. Writes to configuration
registers and ``SNAP`` complete once the transfer is done. An access to an unmapped address, or a write to a read-only
register, completes with ``apb_pslverr`` high and changes nothing.

======  ==========  ====  =============================================================  ============
Offset  Name        Acc   Fields                                                         Reset
======  ==========  ====  =============================================================  ============
0x000   ID          RO    block identifier                                               0x5AC0_0001
0x010   THR0        RW    [5:0] push, [13:8] defer, [21:16] redirect for QoS class 0     0x0038_3020
0x014   THR1        RW    same for class 1                                               0x0038_3020
0x018   THR2        RW    same for class 2                                               0x0038_3020
0x01C   THR3        RW    same for class 3                                               0x0038_3020
0x020   HOLD        RW    [5:0] hold_high, [13:8] hold_low                               0x0000_2030
0x024   TOKEN       RW    [7:0] token_add, [15:8] token_max, [31:16] token_period        0x0040_1001
0x028   AGE         RW    [7:0] age_limit in ticks of 16 cycles, 0 turns age-out off     0x0000_0040
0x02C   DRAIN       RW    [7:0] drain_wait                                               0x0000_0008
0x030   QUIET       RW    [15:0] quiet cycles after a reset of the ``clk`` domain        0x0000_0040
0x040   SNAP        WO    any write copies all counters into the snapshot                n/a
0x080   CNT_PUSH    RO    snapshot: answers push                                         0
0x084   CNT_DEFER   RO    snapshot: answers defer                                        0
0x088   CNT_REDIR   RO    snapshot: answers redirect                                     0
0x08C   CNT_DECL    RO    snapshot: answers decline                                      0
0x090   CNT_DRAIN   RO    snapshot: drains                                               0
0x094   CNT_AGED    RO    snapshot: pending-queue completions                            0
0x098   CNT_DONE    RO    snapshot: tracker completions, accepted                        0
0x09C   CNT_LLC     RO    snapshot: tracker completions, declined                        0
======  ==========  ====  =============================================================  ============

Register bits that the table leaves out read 0 and ignore writes. The counters are 32 bits, count in the ``clk``
domain, wrap, and return to 0 at each reset of the ``clk`` domain. A ``SNAP`` write completes once the snapshot holds
every counter's value at the same ``clk`` edge between the start and the end of the access. A counter counts its event
at the edge after the event is at the port. The snapshot's handshake assumes that three ``clk`` periods are shorter
than one ``pclk`` period.
