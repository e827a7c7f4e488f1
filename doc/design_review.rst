Umangite-SAC design review
==========================

The plan of the stash admission controller was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could show with a failing case. Rows R1 to R9 come
from that review and rows S1 to S5 from a second review of the same kind. Every fix is now in the plan or in the
Umangite-SAC interface. Rows M1 and M2 are the two mutants that survive the sign-off's mutation check in its
default draw, with the reason why the testbench does not observe them. Rows E1 to E3 come from the review of the
release 1.2 change (class 3 redirected), by a reviewer who had only the requirements, the plan and the change, and
row E4 is a weakness that was found while its testbench patch was written. Since release 2.0 the change is part of
the RTL, and its bench checks are part of the bench. Rows F1 to F7 come from the review of the one RTL change of
release 2.0 (the APB registers derive the token fields one ``pclk`` cycle after a write), by a reviewer who had only
the requirements, the plan and the change and who ran no tool. Rows D1 to D5 come from the review of the derivative
with one 256x128 SRAM in each bank, by one reviewer who had the requirements, the plan with its section on the
derivative and the derivative's limits. Rows G1 to G4 come from the review of release 3.1 (the configuration crossing
under ``presetn``, drains under a request in every cycle, the bench at each grade's period and a deferring workload),
by one reviewer who had the requirements, the plan with its section on release 3.1, the crossing's RTL, the
specification's sections on resets, configuration and outcomes, and the bench's reset_core and workload runs. Rows
H1 to H3 are three function faults of release 3.1, each reported with a failing case at the ports after its
sign-off. Row J1 is a one-line change to the RTL of release 3.2 that every bench run passed, reported with the change
after the release. The last column names the testbench runs, layout runs (recorded in
``runs/``) and protocol model runs (``make model``) that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - A request to line X waits in the request FIFO behind a stall when a notice to X is compared. The notice misses,
       the snoop goes out, and the request is later pushed and declined, so its LLC write follows the snoop. A request
       to X deferred in a bank SRAM is never compared at all.
     - The notice is also compared against the eight request FIFO entries. The home node keeps the data of a deferred
       request and sends no notice for its line until the completion (rule 1). A counting filter of deferred lines was
       not taken, because a hit would stall all ingress until the deferral drained or aged out.
     - Bench run notice (request then notice to one line with the FIFO backed up, declined stash, LLC write before the
       release). The home-node model's rule 1 assertion. ``sac_messages`` and ``sac_messages_no_rule1``.
   * - R2
     - high
     - Stage P reads the pending count, tokens, tracker space and mesh credit one edge before stage A writes them. A
       core at 7 of 8 takes three deferrals back to back and loses its oldest entries, one token lets three pushes
       through and wraps the count, one free entry or credit is used twice, and a later request for a core is pushed
       ahead of its deferred one.
     - Stage P subtracts what P and A hold (by core-id compares), a tracker entry freed by a response is forwarded
       into P, and the pipeline model holds exactly these bypasses.
     - Bench run back_to_back (one core at 7 of 8, at one token, at one free tracker entry and at one mesh credit),
       checked against the reference model. ``sac_pipeline`` and its three correction variants.
   * - R3
     - high
     - Under one push a cycle, a drain never finds a free stash slot and an age-out never finds the single completion
       section, so deferred requests neither drain nor age out and hold home-node buffers.
     - A drain takes the slot after waiting ``drain_wait`` cycles. A second completion section carries pending-queue
       age-outs. Since release 3.1 a drain also takes every slot that no push takes, and the request that a forced
       drain displaces is redirected rather than deferred (row G3).
     - Bench run drain (sustained pushes to other cores while one core's fill falls, the queue drains within the
       stated bound and an aged head leaves as an LLC write).
   * - R4
     - medium
     - An entry was reusable M + 4 cycles after allocation, so 32 entries sustained one stash a cycle only up to a
       mesh round trip of 28 cycles, not 32.
     - The round trip is the entry's lifetime, the freed entry is forwarded into P, and the interface states that
       ``TRACKER_DEPTH`` entries sustain M = ``TRACKER_DEPTH`` - 3.
     - Bench run workload at M = ``TRACKER_DEPTH`` - 3 = 21 (throughput_pct = 100), and run latency one cycle longer
       (deferrals with reason 4 as stated).
   * - R5
     - high
     - ``rst_n`` alone in mid-traffic leaves the credit counters at the two ends of a link disagreeing, held notices
       vanish, and a response to a stash sent before the reset can complete a new entry that reused its tag.
     - ``rst_n`` resets the whole home-node slice, so every credited link restarts at zero and each receiver grants
       its full count again. The tracker allocates nothing for the quiet time after a reset and drops a response that
       matches no valid entry by tag and address.
     - Bench run reset_core (``rst_n`` alone in mid-traffic with stashes outstanding and stale responses arriving
       after it, and a request in the first cycle after the reset ends).
   * - R6
     - medium
     - Flops behind a clock gate whose enable is low during reset keep X or old state, because the reset is
       synchronous. After ``rst_n`` alone the core-side configuration copies hold X or defaults while the APB
       registers hold programmed values.
     - The synchronized reset is ORed into every gate's functional enable. The core-side copies reset to the
       registers' reset values and are reloaded after each release of ``rst_n``.
     - Four-state simulation (no control output unknown after reset). Bench runs reset_core (programmed thresholds
       survive ``rst_n`` alone) and reset_apb.
   * - R7
     - high
     - The drain path ran from the east fill register to the west occupancy table, to a bank, to an east drain
       arbiter and back to SRAM address pins at the far end of a north channel, about 300 um of wire and 20 gate
       levels, 142 ps short in RVT.
     - The release bits are registered at the occupancy table, the round robin and the drain arbiter sit between the
       channel mouths, and the north row is R180 and MX so that its address and clock pins face the middle.
     - First placement in ``runs/`` (the drain path's slack at SS).
   * - R8
     - medium
     - An outline of 190 x 127 um was sized before the tracker depth and the scan swap. At depth 43 with scan flops
       the placed design reads about 59%, and the band between the macro rows is 70 to 77% full.
     - The outline is sized from the synthesis at the chosen depth with every flop counted at its scan cell's area,
       about 202 x 135 um at the plan's estimate.
     - The floorplan check in CI (starting utilization). First placement in ``runs/`` (the band's density and the
       congestion map).
   * - R9
     - medium
     - Sign-off adds the 1.5 mW budget to the SRAM's own Liberty power, so each macro draws more than 1.5 mW, and the
       M5 straps feeding it were sized for 1.5 mW.
     - The straps over the macros are sized for the sum that the first power run reports. The drop is measured from
       the block's M9 pins. A feed model at a top-level bump pitch was not taken, because that pitch belongs to the
       chip above.
     - First full sign-off in ``runs/`` (IR drop and power, with the current of each macro).
   * - S1
     - high
     - A notice arrives while a request to its line is still in the FIFO or the pipeline. The request is deferred,
       the notice stops hitting and is released, and the later drain stashes the line after the snoop.
     - Home-node rule 1 forbids a notice for a line from its request until a push, redirect or decline answer or,
       for a deferral, until its completion.
     - The home-node model's rule 1 assertion. ``sac_messages`` and ``sac_messages_no_rule1``.
   * - S2
     - high
     - Two requests to one line complete out of order. The stash of the older one lands in an L2 after the newer
       one, or a declined older stash writes the LLC while the newer one is held in an L2.
     - Home-node rule 2 forbids a request for a line while an earlier one to it has no answer, is deferred without
       completion, or is pushed without tracker completion.
     - The home-node model's rule 2 assertion. ``sac_messages`` and ``sac_messages_no_rule2``.
   * - S3
     - high
     - Credits granted just after a reset are lost when the sender leaves reset later than the block, so the link
       runs with fewer credits from then on.
     - The block waits 16 cycles after leaving reset, and until its configuration has loaded, before its first
       credit, which covers 12 cycles of release skew. The mesh stop waits 16 cycles in the same way.
     - Bench run reset_skew.
   * - S4
     - high
     - A notice that hits a request in the FIFO stalls the whole FIFO, including the request it waits for, so
       neither can move.
     - Each notice records the request FIFO's write pointer. Older requests keep issuing and only younger ones stall.
     - Bench run notice. ``sac_pipeline`` (a held notice is always released).
   * - S5
     - high
     - The drain reads release bits that are one edge stale, so it drains one core in consecutive cycles and spends
       its one token several times.
     - A core drained in either of the two previous cycles is masked.
     - Bench run drain. ``sac_pipeline`` and ``sac_pipeline_no_mask``.
   * - M1
     - none
     - Mutant: the test enable of the clock gate of bank 1, group 2 (``g_bank[1].u_bank.g_group[2].u_gate.u_icg``,
       pin SE) is stuck at 1, so that its flops are clocked in every cycle.
     - No fix is needed, because the mutant changes no port in any cycle. The gate opens for every cycle in which the
       group's head, count or age can change (a write or read of the group, an age tick, or reset). In all other
       cycles the D input of each flop behind it equals its output, so an extra edge reloads the value it holds.
       Only the clock power differs, which no port shows. Since release 3.1 this is proved rather than argued: bank
       1's pending-queue bank and its copy with the mutant keep every output, every SRAM input and every flip-flop
       equal from reset, for any inputs and clock edges (a proof by induction), given that a bank is popped only in
       a cycle in which it is selected for reading, which the drain arbiter is proved to keep from any state. The
       proof rests on each core's not-empty flag equalling a count above zero, which it proves as well. The
       equivalence checker gave no answer on the whole design (three jobs, each ended without a relation between
       the registers), so the proof uses the open formal tools. No test at the ports can catch the mutant, and a
       probe inside the design is no way out, because the mutation check runs the bench unchanged on a flattened
       copy of the mutated RTL.
     - ``make formal-proofs``: the proof of the mutant, refuted on the planted case in which the group's gate no
       longer opens for the age tick, and the arbiter's proof, refuted with its assertion turned round. The mutation
       check (``mutants``) reports the mutant as surviving.
   * - M2
     - none
     - Mutant: bit 110 of the ingress head request (``u_ingress.head_request``) is stuck at 0. The bit lies in the
       36-bit user field of the request record.
     - No fix is needed, because no port returns the user field. The record is written to the pending queue whole
       (bits 127 to 0 of the request), but a drained record leaves the block only as a stash snoop, which carries the
       address, transaction, data buffer, core, opcode, attributes and tag, and never the user field. Since release
       3.1 this is proved for each product rather than argued: in the synthesized netlist the SRAMs' read data of
       the user field (record bits 127 to 92) has no load, and that netlist with the stored bit 110 tied to 0 at each
       bank's SRAM is proved equal to the RTL with the mutant. The mutant therefore changes only a stored bit that
       nothing reads, and no test at the ports can catch it. A probe inside the design is no way out either,
       because the mutation check runs the bench unchanged on a flattened copy of the mutated RTL, and the gate
       simulations run it on the netlists.
     - ``make mutant-proofs`` in each product (the load check and the equivalence proof), and ``make
       mutant-proofs-fault``, in which the load check fails once the range takes in record bit 91, which the stash
       snoop carries. The mutation check (``mutants``) reports the mutant as surviving.
   * - E1
     - high
     - The change came without a testbench patch. With THR3 at reset (redirect 56), a fill of 56 and a class 3
       request, the patched RTL answers redirect with reason 1 and counts it in ``CNT_REDIR``. A bench that follows
       the frozen outcome table fails there, and a bench that never reaches the case leaves the new logic untested.
     - The reference model gets the new row, and the registers run gets directed checks: class 3 at its redirect
       threshold and above (fills 40, 41 and 63 at a threshold of 40) is redirected with reason 1, classes 0 to 2 at
       the same fills are still declined, and ``CNT_REDIR`` and ``CNT_DECL`` read back over APB after a ``SNAP``
       rise by exactly 3 and 9. Run against the base RTL, the patched bench fails in both simulators (10
       errors).
     - Bench run registers, in the sign-offs of ``signoff/sac.toml`` and ``signoff/sac_1ghz.toml`` (release 1.2:
       the patched copy, in the ECO's sign-off).
   * - E2
     - low
     - The first wording, "class 3 is never declined", is false in the interface's own terms: a pushed class 3 stash
       that the core refuses gets ``trk_llc`` = 1, which ``CNT_LLC`` counts as declined.
     - The interface now says that a class 3 request is never answered decline, and the paragraph is wrapped.
     - The patched interface specification (no behaviour changes).
   * - E3
     - none
     - With the reset thresholds (defer 48, redirect 56) the THR3 redirect field has no visible effect, because rows
       1 and 2 of the table now give class 3 the same answer, so class 3 is redirected from the lower of its defer
       and redirect thresholds.
     - No fix: that is the change as asked for. The field still matters when it is set below the defer threshold.
     - Bench runs random.1 and random.2, which draw thresholds and compare every answer with the reference model
       (release 1.2: of the patched copy).
   * - E4
     - none
     - The RTL turns every decline of a class 3 request at stage A into a redirect, not the first row's condition
       itself. The two are the same while that row is the only one that declines, but a later row that declines
       would be turned into a redirect without notice.
     - No fix. In release 1.2 the netlist change had to sit where the RTL changed, and stage A had the slack for
       it (+936 ps against +169 ps at stage P). Release 2.0 keeps the same RTL, now part of the base, at the same
       register, where it costs no timing. The plan (Class 3 redirect in the RTL) states the equivalence that
       this rests on.
     - Equivalence of the routed netlist with the RTL (``make equiv-final`` and the sign-off's equiv and rtl
       checks), bench runs registers, random.1 and random.2 (release 1.2: ``make eco-equiv-final``).
   * - F1
     - none
     - Do the clk-side copies get the same values at the same edge as before? The fields are computed from
       registers that hold the written data from the write edge W, so they are right from W + 1, and the transfer
       request still rises at W + 1.
     - No fix needed.
     - Bench runs registers, reset_core, reset_apb, random.1 and random.2, which compare every answer, and so the
       refill behaviour, with the reference model.
   * - F2
     - none
     - If the reset values of the derived fields differed from those computed from the reset token fields, the first
       edge after ``presetn`` would change the copies' refill behaviour with no write.
     - No fix needed. The reset values agree: token add 1, maximum 16 and period 64 give refill on, last 63, limit
       15 and not always at maximum, which ``CFG_RESET`` holds.
     - The RTL assertion on the derived fields, which holds from the first edge after reset, in every bench run,
       among them reset_core and reset_apb.
   * - F3
     - low
     - The derived fields now change at the edge that raises the request, so they are no longer stable for a
       ``pclk`` cycle before it. The copies are safe only while the data path is bounded and the load comes late
       enough.
     - No fix needed. The copies load at the earliest two ``clk`` periods after that edge (a two-flop synchronizer,
       then the load gate), and every ``pclk`` to ``clk`` path is bounded to one core period in both modes.
     - Sign-off's constrained, slack and crossings checks at both grades.
   * - F4
     - none
     - A write accepted while a transfer is in flight would change the data under the copies.
     - No fix needed. ``write_accept`` needs the handshake idle (no arm, request or returning acknowledge), which
       ``sac_config_sync`` gives.
     - Bench runs registers and random.1 and random.2, and the RTL assertion.
   * - F5
     - low
     - The crossing's written reason spoke of three derived fields where there are four, gave no bound, and like
       the old text does not cover ``presetn`` asserted during a transfer, which can leave the copies with a mix of
       programmed and reset values.
     - The reason now names four fields and the bound. The ``pclk`` reset during a transfer was left open in release
       2.0 and is closed in release 3.1 by the transfer register (row G1).
     - The crossings check takes the reason as written. The ``presetn`` case is covered by row G1.
   * - F6
     - low
     - Nothing checked that the request rises no earlier than one cycle after the write.
     - A concurrent assertion in ``sac_apb_regs`` checks that the derived fields match the written ones in every
       cycle but the one after a write. With ``refill_last`` computed wrongly it fails the registers run in both
       simulators. The four-state simulator's exit status was not read by ``make bench`` before, and now is.
     - Every bench run in both simulators.
   * - F7
     - low
     - The plan's paragraph named placeholder review rows, only a run from before the change, and the RTL freeze
       section still said that no RTL change was made.
     - The plan names these rows, run G3 for the passing model check, and lists the change under RTL freeze.
     - Review of the plan text.
   * - D1
     - medium
     - Two banks facing one 15 um channel put 2 x 267 = 534 SRAM pins at one mouth, against 278 in a base channel,
       and fill about 81% of the mouth's vertical tracks on M3, M5 and M7 before straps.
     - Floorplan A faces each bank into open logic. Floorplan B widens each shared channel to 30 um, with rows and
       taps. Both were laid out through global route and compared; B was chosen.
     - Global route of both floorplans: worst usage of a strip along the SRAMs' pin edges, M3 71% in B and 74% in
       A, zero overflow in both, congestion and placement pictures (record Derivative floorplan).
   * - D2
     - medium
     - ``sac_pending_bank`` instantiated ``sac_sram_256x64`` twice, so no file-list swap could put one 256x128 under
       a bank, and a new level changes the base's instance paths.
     - ``sac_bank_memory`` (256 x 128) is in both products, with each product's implementation named by its file
       list. The floorplan, clock-tree and report scripts find the SRAMs by master and bank index, not by path.
     - ``make equiv-release``: release 2.0's RTL proved equal to the new base RTL (record Release 2.0 RTL against the
       bank memory). The base's sign-off at both grades in ``make signoff``. The floorplan check's macros line
       counts eight SRAMs in the base and four in the derivative.
   * - D3
     - medium
     - The 256x128's Liberty gives the energy per access and the 0.129 mW leakage of a 256x64, so four macros at
       3.0 mW allowance would carry less than the base's eight for the same reads.
     - Each 256x128 is taken as 3.2 mW (the locked limits), and sign-off adds its Liberty power to that.
     - Sign-off's power and IR drop of ``sac-w128`` beside ``sac-1ghz``, with the macro power, in the record
       Release 3.0.
   * - D4
     - medium
     - Banks 0 and 1 flush north and banks 2 and 3 flush south, staggered in x, would leave no row free of macros
       on M1 to M4 from west to east.
     - Every SRAM stands flush with the north edge, and the band under them stays free across the core.
     - The floorplan check's free band line (45.3 um under the lowest SRAM, at least 45.0 um), and its planted fault
       ``floorplan_w128_sram_r0`` in ``sac-w128``.
   * - D5
     - medium
     - The outline goal bounds only the die area, so a 150.0 x 169.6 um die would pass although it does not fit the
       base's slot.
     - The derivative's limits also bound the die's width and height.
     - Sign-off goals die_width_um and die_height_um of ``sac-w128``, the floorplan check's die width and height
       lines, and ``make w128-check-abstract-pins``, which compares the abstract with the base's pin by pin.
   * - G1
     - high
     - A write lands in the APB registers at the edge that starts its transfer, and its derived token fields one edge
       later. A transfer register loaded at the start edge carries the old value, so a THR0 write completes while the
       copies keep the old thresholds. Loaded at the request edge it carries the old derived fields, so a TOKEN write
       of period 99 keeps a last refill count of 63 and a period of 0 leaves the refill on.
     - ``sac_config_sync`` loads the transfer register two ``pclk`` edges after the start, once the derived fields have
       settled, and raises the request one edge later. No reset changes the register, and it loads only while no
       request is up and no acknowledge is seen. One RTL assertion holds it stable from its load until the
       acknowledge is seen low. Another compares every load of the copies with the APB registers' settled value,
       taken when the request rises with the token fields derived again from the written ones.
     - Both assertions in every bench run. The load comparison fails the registers run with the transfer register
       loaded at the start edge or one edge after it (record Configuration crossing under resets, and the bench at
       each grade's period). The presetn run at every ``pclk`` edge of a transfer, and the registers run's directed
       writes of every configuration register, both checked through the verdicts against the reference model.
   * - G2
     - high
     - A level at or above the defer threshold is redirected with reason 1 before any defer row, so a workload whose
       hot cores report 50 against thresholds 32, 48 and 56 defers nothing, and every SRAM pin stands still during the
       power run. Held cores at one request in 128 cycles also fill their queue after about 1,024 cycles, which the
       reset age limit reaches as well.
     - The hot cores report ``hold_high`` and then a level between the push and defer thresholds. The first part of
       the window stays short of a full queue and of the age limit, and the run checks with the reference model that
       every queue empties with no age-out.
     - Bench run workload (record Drains under sustained requests and the deferring workload: share deferred, SRAM
       writes and reads per bank, age-outs 0, queues empty at the end, throughput 100).
   * - G3
     - high
     - With a request in every cycle a drain took the slot at most once in ``drain_wait`` + 1 = 9 cycles, while 16
       queued cores received one request in eight, each deferred by order, and each forced drain deferred the
       would-be push of a new core with reason 6. The backlog spread by about one core in ten cycles and left as
       age-outs. This reopened row R3.
     - A drain also takes the slot in every decision cycle whose request is not pushed. Only the SRAM chip enable and
       the drain's bookkeeping wait for that outcome, and the SRAM clock enable and address are formed as before. A
       would-be push that a forced drain displaces is redirected with reason 6. The specification states the drain
       rate and the bound for a backlog of 16 full queues (Drain rate).
     - Bench run drain: 16 cores backlogged to full queues, then released with a request in every cycle, empty within
       the stated bound, against the reference model at both periods. ``sac_pipeline`` with the forced drain's
       redirect.
   * - G4
     - medium
     - The 3.2 mW of each 256x128 counted the second 256x64's leakage alone, which held only while no SRAM was
       accessed. With accesses, a base bank clocks two 256x64 for each access and the derivative one 256x128 of the
       same Liberty energy, so ``sac-w128`` left out one 256x64's access power in each bank. A deferring workload
       outside sign-off would also leave the 3% drop unchecked with the SRAMs active.
     - The deferring run is the sign-off power workload of all three configurations. Each 256x128 is taken as
       3.3 mW, with the second 256x64's leakage and accesses estimated at under 0.3 mW.
     - Sign-off's power and IR drop of all three configurations at the new workload, and the base's busiest 256x64
       Liberty power against the 0.3 mW estimate (record Release 3.1).
   * - H1
     - high
     - Request R0 to line A is pushed and notice N1 to A is held on its tracker entry. Notice N2 to line X waits
       behind N1, and request R to X, younger than N2, becomes the FIFO head. In the cycle in which N1 is released
       nothing held R, which was younger than N2 but not yet compared with it. R issued, and N2, compared for the
       first time one cycle later, hit R and was held until R's stash completed, so the snoop that the home node
       ordered before R's write reached the line after R's data. The same held for any notice behind the head.
     - Each request FIFO entry keeps one bit for every queued notice to its line that is older than it, set from the
       compares with the queued notices as the request is written and cleared at each release. A bit for a notice
       behind the compared one holds the FIFO head, so a request to another line is not held, and a request to the
       notice's line issues in that notice's release cycle at the earliest. The bits are registered, so the issue
       decision gains only an OR. The interface states the rule (Snoop notices).
     - Bench run notice: the failing case with the matching notice second, third and fourth in the notice FIFO, and
       two cases with the younger request to another line, against the reference model and the bench's own order
       checks. On release 3.1's RTL the three matching cases fail (record Function faults of release 3.1).
   * - H2
     - high
     - A core holds 16 tokens and ``TOKEN`` is written to ``token_max`` 0. Three requests decided in the three
       cycles before the refill edge are pushed. The refill sets the count to 0 after that edge's debit, and the
       debit at the next edge wraps it to 255, so the core took stashes with no limit until the next refill. Any
       ``token_max`` below 16 lowers every count at the first refill after ``rst_n`` in the same way.
     - A debit that finds the count at 0 is dropped, at a refill edge too, so the count stays at 0. The decision's
       token view can then fall below 0, and a would-be push is deferred with reason 2 at 0 or below, as the outcome
       table says. The pipeline model's refills only raise a count, and the plan says that it leaves the lowering
       refill out.
     - Bench run reset_core: refills that lower counts at the first refill after ``rst_n`` (``token_max`` 0 with a
       push and a drain in flight, ``token_max`` 1 with two pushes) and after ``TOKEN`` writes (one push and one
       drain, two pushes, a drain then a push), each followed by a request deferred with reason 2 and a drain only
       after a refill gives a token. All five cases fail on release 3.1's RTL.
   * - H3
     - high
     - A SNAP write has loaded the snapshot, and its acknowledge has reached the ``pclk`` synchronizer. A short
       ``rst_n`` cleared the acknowledge and the ``clk``-side request synchronizer but not the snapshot, and the
       request was still up, so after the release the same request loaded the snapshot again, with the counters' reset
       values, about at the ``pclk`` edge that copies it. ``CNT_*`` could then read a mix of two values or a
       metastable bit.
     - Neither synchronizer of the counter handshake takes a reset, and the acknowledge is held from the load until
       the synchronized request falls, so one request loads the snapshot exactly once whatever either reset does. A
       load waits for the ``clk`` domain to leave reset, so a SNAP write during ``rst_n`` still completes after it.
       The crossing waiver's reason says so. The configuration handshake was read for the same fault: its data, the
       transfer register, is changed by no reset, and a reset of the ``clk`` side only loads the same set again from
       it while the request is up. A ``presetn`` that cuts a SNAP request before the ``clk`` side has loaded it
       leaves an acknowledge behind, which a SNAP written just after the reset could take for its own only if three
       ``clk`` periods were longer than one ``pclk`` period. The interface states that bound, which both grades
       meet by a factor of three.
     - Bench run reset_core: an assertion that the snapshot keeps its value from the acknowledge's possible capture
       until the request falls, with short ``rst_n`` pulses placed around the copy, and a SNAP write during
       ``rst_n``. Bench run reset_apb: ``presetn`` at every ``pclk`` step of a SNAP write. The two short-reset cases
       fail on release 3.1's RTL.
   * - J1
     - medium
     - The ``clk`` side of the configuration crossing was given a ready flag that rises whenever no load is due
       (the condition of its set inverted). After an ``rst_n`` of a few cycles the block then granted its credits 16
       cycles after it left reset, before the transfer after the reset had loaded, and answered the first requests
       with the reset values. Every bench run passed it. Each ``rst_n`` that follows programmed registers lasted eight
       ``pclk`` cycles, so the transfer loaded within the credit wait, except the short ones around the SNAP copy,
       after which no request is sent before the quiet time ends and the copies are loaded by then.
     - No RTL change, since the RTL keeps the rule. Run reset_core ends with a case that programs ``THR0``, holds
       ``rst_n`` for four ``clk`` cycles and checks three things. The first credit comes no earlier than three
       ``pclk`` periods and one ``clk`` cycle after ``rst_n`` falls, since the transfer starts at a ``pclk`` edge
       after it and raises its request three edges later. The request sent on that credit, and one after the quiet
       time, are redirected with the programmed thresholds.
     - Bench run reset_core. With the inverted condition the case fails in both simulators at 1.111 and 1.000 ns,
       on the early credit and on an answer of defer with reason 4. Run reset_core without the case passes on it.
