Design review
=============

The plan was reviewed twice, the second time after the fixes of the first, by
working concrete cases through it cycle by cycle and recomputing its budgets. Every finding below has a failing case. R1 to R9
come from the first review and R10 to R14 from the second, and each was
fixed in the plan. The fixes are part of the *Specification of llc_bank* and
of *Interface of llc_bank*. R15 to R19 come from the review of the
clock-gating change at the end, and R20 to R22 from the review of the setup
changes (below). Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After idle the root gate is closed. A READ accepted at edge e is
       counted by the intake control, but its skid entry, under the root
       gate, is not clocked and keeps the previous request, so the response
       carries a stale ID. A FILL after idle installs the previous fill.
     - high
     - Both skid buffers are on the always-on branch, each entry behind its
       own gate opened by its accept strobe. The accept strobes feed the
       registered root-gate enable, so the request issues in the next cycle
       and the latency stays 5 cycles.
     - ``+test=idle`` on RTL and netlist
   * - R2
     - ``rst_n`` is held low for 10 cycles while idle. With the root-gate
       enable reset to 0 the gated flops see no edge and ``rsp_valid`` is
       unknown. With it reset to 1 the gate closes one cycle after release,
       the initialization stops and ``req_ready`` never rises.
     - high
     - The synchronized core reset and the running initialization are terms
       of the root-gate enable, and every group gate is enabled during
       reset.
     - ``scripts/reset_sim`` (four-state), ``+test=reset_core``
   * - R3
     - With no traffic, an APB write of ``MON_WINDOW`` reaches the core
       synchronizer but the gated register never loads it. A read of a core
       register waits in ``pready`` for ever, and a BIST start from the TAP
       never reaches the gated controller.
     - high
     - Pending APB write and snapshot handshakes and the synchronized BIST
       request are terms of the root-gate enable.
     - ``+test=monitor`` (every register written and read while idle),
       ``+test=bist`` (started while idle)
   * - R4
     - ``tck`` is stopped and ``trst_n`` low from power-up. Synchronously
       reset TAP flops are never cleared, and a random MBIST control value
       can start March C- during traffic. Released through a synchronizer,
       the TAP would also stay in reset two edges longer than IEEE 1149.1
       allows.
     - high
     - The TAP and its MBIST registers use asynchronous-reset flops cleared
       directly by ``trst_n``, off the scan chains.
     - ``scripts/reset_sim`` (``tck`` and ``trst_n`` low from time zero),
       ``+test=reset_tap``
   * - R5
     - March C- ends with a read-0 pass, so every recency row is zero. With
       insertion position 3, eight fills to one set leave positions
       0, 0, 0, 0, 0, 1, 2, 3 and the ninth finds no way at position 7. A TAP
       reset in mid-run leaves saturated counters and rows of all 7.
     - high
     - The whole initialization (tags, recency, counters) runs again after
       every BIST run or stop.
     - ``+test=bist`` (nine fills to one set afterwards, without ``rst_n``),
       ``+test=reset_tap`` (``trst_n`` during BIST)
   * - R6
     - VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps offset by 25 um in
       both directions give 24 VDD and 15 VSS bumps on a 197 by 296 um core,
       with VSS strips of 47 to 50 um along every edge. Scaled from the
       kit's reported drop, VSS reaches about 3.5% against 2.4%.
     - high
     - One 50 um array with VDD where i + j is even and VSS where it is odd,
       each bump fed as source points on the M9 straps under its pad, and
       the tag macros spread along the north band.
     - ``scripts/ir_grid`` (grid only, each rail, before placement),
       ``signoff ir``
   * - R7
     - Way 2 of a set holds an M line whose tag entry takes a bit error. A
       FILL sees way 2 as invalid, chooses it as victim, reports nothing and
       overwrites the only copy.
     - medium
     - A way that fails parity is a fill's first victim and leaves on the
       victim channel with its data and ``vict_error``. ``ERR_STATUS``
       records it, and ``ERR_INJECT`` lets the bench reach the case from the
       ports.
     - ``+test=fills``
   * - R8
     - WRITE hits to M lines, one a cycle over four banks, issue at t and t+1
       and reserve t+2 and t+3, so the bank does 0.5 lookups a cycle.
     - medium
     - Only an operation that changes a tag entry reserves the slot at t+2,
       decided at t+1 and registered. The same-set block at t+1 stays by
       opcode.
     - ``+test=workload`` (WRITE-hit phase, lookups per cycle),
       ``+test=hazards`` (READ in the freed slot)
   * - R9
     - At one request every four cycles each request holds the root-gate
       enable for five cycles, so the gate never closes, and about 1,130
       flops (MBIST, collars, lookup stages, always-on branch) are clocked
       every cycle. Flop clocking then runs at about 59% of full load
       against the 40% target.
     - medium
     - The MBIST controller and collars are gated by BIST activity and each
       lookup stage by the valid of the stage before.
     - ``scripts/power_ratio`` on ``+test=workload``, ``+test=quarter`` and
       ``+test=idle``
   * - R10
     - A FILL evicts a dirty line into the victim buffer while ``vict_ready``
       is low. A READ of that line misses and its response leaves first. The
       home agent, not yet holding the victim, fetches the line from memory
       and the requester gets stale data.
     - high
     - A request to a set with a victim not yet accepted, or with a FILL or
       INVALIDATE in flight, waits at issue. The home agent must accept
       victims without waiting for responses.
     - ``+test=hazards`` (miss behind a dirty victim),
       ``+test=backpressure`` (``vict_ready`` held low)
   * - R11
     - Two misses to one line reach the home agent. The first fill installs
       the line, a WRITE hit makes it M, and the second fill overwrites the
       written data.
     - high
     - A fill of a line present in M is discarded. A fill of a line in S or
       E updates it in place.
     - ``+test=hazards`` (fill of an M line), ``+test=fills`` (duplicate
       fills)
   * - R12
     - March C- on all 14 macros at once draws 8 x 12 + 6 x 4 = 120 mW of
       macro power against about 45 mW in the workload, so a grid sized for
       the workload carries nearly three times its current during BIST.
     - medium
     - BIST runs in four groups with at most two data macros at once (32 mW
       at most), and a static IR run at each group's BIST access rates is
       part of the power sign-off.
     - ``+test=bist`` (groups), ``scripts/ir_grid`` at each group's rates,
       ``signoff ir``
   * - R13
     - With bank selection on address bits 20:13, tag bits 7:0 are the same
       for every line of a bank. A partial tag of ``{set[6:3], tag[7:0]}``
       then takes only 16 values, one per sampled set, and the stack
       distances measure set reuse instead of line reuse.
     - medium
     - The partial tag XOR-folds all 29 tag bits, and bank selection must not
       use bits 12:6.
     - ``+test=monitor`` (tags that differ only above bit 7)
   * - R14
     - Window 1 has 1,000 samples at position 4 (CWA 4,000). Window 2 carries
       250 of them over and adds 1,000 at position 3, so CWA is again 4,000
       and the position moves toward 7, although the average fell from 4.0
       to 3.2.
     - medium
     - The sequencer compares ``CWA x N_prev`` with ``CWA_prev x N``, that is
       the averages, with no divider.
     - ``+test=monitor`` (average compare)

These cases were worked through the plan and showed no fault:

* READ after READ to one set on consecutive cycles,
* FILL then READ of the same line, and WRITE then READ of the same line,
* a FILL while READs to its set are in flight,
* two FILLs to one set back to back,
* a WRITE to a line that a FILL in flight is evicting,
* the response and victim credits with ``rsp_ready`` or ``vict_ready`` held
  low,
* the recency bypass from the operations issued at t-1 and t-2,
* the first APB access after ``presetn``,
* the gate test pins during scan shift,
* the core size, channel widths, edge pin density, bus wire delay and port
  budgets.

Review of the clock-gating change
---------------------------------

After the RTL freeze at a9b45c9 the clock-gating structure and the control
fan-out changed. The skid entries are clocked in every cycle while their skid
is ready, the response queue and the victim buffer end in an output register
(slot A) and a skid slot (slot B) with ``rsp_ready`` and ``vict_ready`` at a
hold select, the flow copies and balances the gates and restitches the scan
chains by leaf, and the bank read select, the fill-write flag and the BIST
active flag are held in kept copies. This structure was reviewed against the
project's targets and the *Specification of llc_bank* (sections Clocking and clock
gating, Credits, Write data and fill data, Bank datapath and Port timing
budgets) by working cases through the RTL, with the runs below.

* Sign-off ``design`` and ``bench`` on commit 8dcf460: 14 of 14 and 17 of 17
  items passed, 5 cycles of hit latency, 1.0 line a cycle.
* A directed simulation of ``llc_intake`` alone, the changed module beside
  the frozen one, through 2,000 idle cycles and then one READ.
* Standard-cell power of run full_2's routed netlist, with the traced
  activity of the three loads from *Power and static IR drop of llc_bank*,
  once as traced and once with the clock pins below the skid gates given the
  activity of one entry of each skid clocked in every cycle.
* A trace of the timed paths from the input ports to the gate enables, as
  the flow makes it, on the synthesized netlist of the changed RTL with the
  flow's constraints and again with those of mode ``func``, and the fan-out
  of the keep and ready nets on the same netlist.

No routed or placed database of the changed RTL existed, so no timing figure
below rests on placement or extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - In the idle run's 2,000 quiet cycles ``req_ready`` and ``fill_ready``
       stay high, so the entry that each write pointer names is clocked on
       every edge. The directed simulation counts 1,108 flops clocked a
       cycle, against none at the freeze. With that clocking, full_2's
       netlist draws 4.280 mW of standard-cell power at idle instead of
       1.569 mW, and 20.349 mW at full load instead of 18.098 mW, so idle
       is 21.0% of full load against the 15% limit. The quarter-rate ratio
       goes from 55.8% to 62.4% against 40%. The count of flops behind
       gates stays at 99% because the gates are still there, only open.
       The estimate holds the payload ports steady while valid is low, as
       the bench does. The interface requires that only until the
       transfer, so a source that changes them while idle adds data power.
     - high
     - The skid entries are back on their accept strobes, as planned, and
       the port paths into their gate copies are left to the clock tree's
       leaf copies. The alternative below was not taken, because it changes
       the ready behaviour that the interface and the bench fix after reset.
       An entry must be clocked only where a transfer can be taken.
       One way is to hold ``req_ready`` and ``fill_ready`` low while the
       skid is empty and its valid was low in the cycle before, and to
       raise them one cycle after valid is seen, from a register, so no
       port reaches a gate enable. The first transfer after idle is then
       taken one cycle later, with the latency from acceptance unchanged,
       and *Interface of llc_bank* must state the delay. The statements on
       idle clocking in the specification and in the power document follow
       the fix.
     - To add: ``+test=idle`` fails on any skid-entry clock edge in an idle
       stretch, as it does for the macros. ``scripts/power_ratio`` at the
       three loads on the routed netlist of the fixed RTL.
   * - R16
     - The registered ``response_keep`` reaches 512 cell inputs and
       ``victim_keep`` 1,024 in the synthesized netlist, across both
       columns, on the t+3 path from the bank data into slot A, slot B and
       the ring. In run full_2, 18 response-slot endpoints missed setup on
       this path from the bank read select, and slot A now adds its hold
       select to it. The specification says that no register drives a
       select over the whole line, which is wrong for these two.
     - medium
     - Each 64-bit slice first had kept copies of both keeps beside its
       read select. Since b44ed98 each slice registers a response select
       and a victim select (bank vector and keep together, kept from
       merging) in place of the read select and the two keeps, so its data
       pass one AND-OR level from a local register. A SAT miter showed the
       response and victim data of both forms equal for all inputs.
     - Sign-off ``equiv`` and ``bench``, then ``slack`` on the routed
       database with the endpoints in slot A, slot B and the ring listed.
   * - R17
     - The specification names the request and fill skid gates, with the
       APB gate, as the gates whose enable an input port reaches. In the
       synthesized netlist of the changed RTL the trace that the flow uses
       finds only ``u_apb.u_gate``. The skid gates are therefore copied at
       about 96 registers with a subtree below each copy, not at about 20,
       and the tree of run cts_5 (120 leaf copies) no longer describes the
       design.
     - low
     - With the skid entries back on their accept strobes the trace finds
       the skid gates again. The tree is rebuilt on the changed netlist.
     - The flow's list of gates enabled from ports in the next clock-tree
       run, recorded in its run record.
   * - R18
     - With ``rsp_ready`` low and both slots full, slot A's gate opens on
       every edge and holds its value through the hold select, so 522
       response flops are clocked in each stalled cycle, and 550 victim
       flops while ``vict_ready`` is low. The specification gives this
       only as the gate's enable and says nothing of its cost. No target
       covers a stalled bank.
     - low
     - Accepted, since ``rsp_ready`` and ``vict_ready`` cannot reach a gate
       enable. The specification now states the cost.
     - ``+test=backpressure`` (function only).
   * - R19
     - The specification states that every group gate is enabled during
       reset, but the gates of the skid entries, the slots, the ring
       entries, the stages and the write staging are not. Their registers
       have no reset, so nothing fails. It also states that BIST switches
       the macros of the running group to the BIST side, while the fourteen
       kept active flags switch every macro for the whole run. Macros
       outside the group then see no enable from either side.
     - low
     - Both statements are corrected in the specification.
     - ``scripts/reset_sim`` and ``+test=bist`` already cover the behaviour.

These cases were worked through the changed RTL and showed no fault:

* A skid entry that is clocked while ready never holds a request not yet
  issued or a fill not yet written, because a high ready register implies a
  count below two and fills are released in issue order at t+4. No
  transfer is lost or taken twice.
* The first transfer after idle is captured on both channels. The directed
  simulation and ``+test=idle`` show it for a READ and for every operation.
* Slot A and slot B in every combination of their valids, an arriving entry
  and the ready port. Order is kept with the ring, B is never valid
  without A, and the victim buffer has no ring but only two victim credits,
  so it cannot overflow.
* ``rsp_ready`` reaches 528 endpoints and ``vict_ready`` 554. On the
  synthesized netlist, with ideal clocks and no wires, the worst slack is
  323.6 ps and 184.2 ps. The placed figure is still needed.
* Every port output now comes from a flop, which removes the head-select
  path of the victim outputs that missed by 154 ps in run full_2.
* All 96 gates of the synthesized netlist have their test pin on
  ``scan_en``. The restitch takes only scan flops, by the port that clocks
  them, and keeps each chain's length, ports and clock.
* The kept copies load from one source on one gated clock, so they agree in
  function. The read-select and fill-write copies are qualified by stage
  valids that are reset. The BIST active copies are reset with their gate
  enabled during reset, and cleared on a stop.

Review of the setup changes
---------------------------

The RTL changes for setup at SS (commit b44ed98) were given to a fresh
review with the requirements and the plan. It read the issue logic, the
intake, the write staging, the line queue, the datapath and the parts of
the lookup pipeline that feed them, proved the write staging and the victim
hold with k-induction (SymbiYosys) against free issue, accept and reset
inputs, checked the folded selects with a SAT miter and slot A's changed
load with an equivalence check, and ran the bench's runs and 120 random
seeds in Verilator with a checker bound to every WRITE's bank write. It did
not run placed or routed timing, power on a netlist, or the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - A FILL leaves its victim in slot A with ``vict_ready`` low. A READ hit
       to another set is accepted at edge e, and the registered hold of
       b44ed98, which holds every newly written entry one cycle while any
       victim is in the buffer, blocks its first issue cycle. The hit takes
       6 cycles, and 600 READ hits to other sets gave 0.667 lines per cycle
       against 1.000. *Interface of llc_bank* lists no such delay.
     - medium
     - Fixed in 8351495. The issue logic keeps its own two-entry copy of
       the victims' sets, written at enqueue and dropped a cycle after each
       dequeue through a register, so only a request to the victim's set
       waits and no port reaches the compare.
     - ``+test=backpressure`` (300 READ hits to other sets while a victim
       waits for ``vict_ready``, at least 0.99 lines per cycle; 0.668 on
       b44ed98, 1.000 on 8351495), assertions ``held_copy_covers`` and
       ``held_copy_free``.
   * - R21
     - The hold now ends one cycle after the victim is accepted. The
       specification said so, but the delay and ordering tables of the
       interface still said "until the victim is accepted".
     - low
     - Both tables of *Interface of llc_bank* give the extra cycle.
     - Text only.
   * - R22
     - Slot A's load rewritten so that the enqueued entry passes one
       select ahead of the hold. Mapped alone at SS with ideal wires, the
       bank data reached the response slot in 58.0 ps against 49.5 before,
       and the victim buffer gained 544 cells.
     - low
     - Taken back in 8351495.
     - Not applicable.

These cases showed no fault. The write-staging entry under the pointer,
which now captures whenever the request head is a WRITE, still holds each
issued WRITE's data in the two cycles after its issue (proved), and a
checker found no mismatch over 22,665 bank writes. The extra captures were
0 in the idle and quarter-rate runs, 83 in 4,445 cycles of the workload
and 366 in 3,031 cycles of the back-pressure run, which no target covers.
The registered hold of b44ed98 never blocked for ever, and every mutant of
it that was tried (the enqueue term removed, the current set used in place
of the next one) failed the proof. The copy that replaced it in 8351495 was
not part of this review: its two assertions, the bench and a mutant that
writes the wrong entry are what check it.

Review of the fill discard
--------------------------

The discard of a FILL behind a dirty victim (commit cfdf270) was given to a
fresh review with the requirements, the plan and the rule of *Interface of
llc_bank*, section Operations, FILL step 1. It read the issue logic, the
intake, the lookup pipeline, the line queue and the recency update in full,
ran the bench and 64 random runs in Verilator with a checker of its own that
applies the rule at the ports and compares it with the stale bit at every
fill issue (35,282 fill issues, 78 of them stale, no disagreement), and did
not run synthesis, timing, the Murphi models or a netlist simulation. The
change to the MBIST controller and to the assertion module were not part of
this review.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - The reference model still discarded a FILL only on M, so the bench's
       ``random`` and ``backpressure`` runs failed on the mended RTL while
       the RTL followed the rule.
     - high
     - The model takes each fill's first offer edge and each dirty victim's
       transfer edge and applies the rule at the ports.
     - ``+test=fills`` (both sequences at every spacing), ``random``,
       ``backpressure``
   * - R24
     - ``fill_addr`` reaches a 36-bit compare with the line of the victim
       just taken, into the offer's stale flop and the fill entries' stale
       flops, all new port registers. The offer's flop was outside the
       south band where the fill entries are placed.
     - medium
     - The flop is named ``fill_offer_stale_q`` so that the floorplan's
       band takes it. After the clock tree of cbd07c9 the entries' marks,
       which then compared the port with four victim lines, missed by
       54.8 ps and the offer's flop by 17.8 ps (estimated wires, SS). In
       ddb4d99 an entry compares its own registered line once accepted, and
       only the offer compares with the port. At sign-off of run full_10
       (ddb4d99) no stale mark is among the setup misses.
     - Sign-off of run full_10.
   * - R25
     - The fill head, whose set bits already lead to the tag macro
       address, now also feeds three 36-bit compares on the way to the
       stale bit.
     - low
     - The layout run of cfdf270 showed it: from the fill head pointer
       through the compares to the stale bit at t+1, -241.7 ps at SS
       before the ECO stage, over two long wires. The marks are now
       registered in each fill entry, set at acceptance and while the fill
       waits, and the lookup reads the entry's mark at t+1, so no compare
       lies on the issue path (cbd07c9).
     - Layout run of the RTL; the bench's ``fills`` run.
   * - R26
     - The copy of the victims grows from 14 to 74 flops on the ungated
       clock, and ddb4d99 adds 36 line bits and a few marks in the intake,
       about 1% of the flops.
     - medium
     - The held lines and dirty bits are clocked through a gate for each
       entry, opened by its enqueue, and the taken line through a gate
       opened by the take (33fdb80). Only the valid bits, pointers and
       marks stay on the ungated clock.
     - ``scripts/design_figures.tcl`` against ``scripts/always_clocked.txt``
       (``make clock-gating``); ``make power-ratio``
   * - R27
     - A skid entry never written has an unknown line, so at gate level its
       stale flop can go unknown when a dirty victim leaves before the
       first fill. The flop is loaded at acceptance and read only while a
       fill waits.
     - low
     - Accepted.
     - Not covered.
   * - R28
     - The integration notes, the specification, the models document and
       the ordering table still stated the old rule.
     - low
     - Rewritten with the rule.
     - Text only.
   * - R29
     - A fill first offered while its dirty victim waits for ``vict_ready``,
       and kept on offer through a core reset that falls just after the
       victim leaves, was installed after the initialization, because the
       core reset cleared the offer's mark. A later READ hit with memory's
       old data.
     - high
     - The offer's mark has no reset and clears only when the offer ends
       (33fdb80).
     - ``+test=reset_core``
   * - R30
     - A core reset that falls and rises between two edges, after an
       operation was accepted, cleared the assertion module's counts while
       the pipeline, reset only at the next edge, still read the macros
       for that operation, so ``tag_reads_match``, ``recency_bounded`` or
       ``data_writes_bounded`` failed at every later quiet point.
     - medium
     - The counts are cleared by the synchronized core reset, as the
       pipeline is (33fdb80).
     - ``+test=reset_core``

These cases showed no fault: a victim at t+3 while the FILL issues, a victim
taken at the edge at which the FILL is accepted, a FILL offered with
``fill_ready`` low while the victim is taken, a FILL issuing in the cycle in
which the copy drops the victim, FILLs of one line in both skid entries, and
a FILL waiting beside an INVALIDATE of its line, which issues first and is
discarded on M. Clean victims never mark a FILL, and only victims of
operations issued before the FILL count. The same-set interlock and the
reserved slot keep a victim of the FILL's set out of t+1 and t+2 when it
issues, which the rule depends on; the Murphi pipeline model does not
contain the rule.
