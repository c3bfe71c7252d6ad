patch_1: the patch stage on full_8's routed database
====================================================

.. image:: patch_1.png

The flow's ``final_all`` image of the final database after the patch stage
(``make signoff`` in the same clone: the flow step ran only the finishing
steps).

What ran
--------

``make patch`` of commit a023ff0 (flow files identical to that commit) in the
clone of run full_8 (``make signoff`` of 4654465 from a clean clone), whose
``build/`` held every stage through the ECO stage unchanged: the input hashes of
synthesis through the ECO stage were compared before the run and were the
same, so only the new stage ran. It started at 17:59 UTC on 2026-12-23, with
nothing heavy beside it, at 14 threads.

Why
---

full_8's sign-off left, all from the ECO stage's own routing, which nothing
after it repairs: hold -5.0 ps at FF on 1 endpoint, 7 pins over the 320 ps slew
limit at SS, ``u_core.u_victim_buffer.b_valid_q`` (and ``a_valid_q``) 73.1 ps
after the mean clock arrival at SS, and 6 register clock pins of
``clknet_2_2_0_clk_core_regs`` at up to 79.5 ps of slew at TT. The ECO stage's
extraction after its routing read the same hold path, the same 7 pins and the
same 73.1 ps.

Two earlier tries of the stage are not records: the first judged slews and
slacks in seconds where ``get_property`` reports them in ps (every register
clock pin read as over its limit) and was stopped; the second aborted in
``get_property`` on a path that an added hold buffer had freed. Both are mended
in a023ff0.

The stage's first session (``build/flow/patch.rpt``, the flow's extraction of
the ECO stage, changed nets estimated)
------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before
     - setup -2.7 ps on 1 at SS, hold -5.0 ps on 1 at FF, 7 slew pins; port
       registers from -40.0 to +73.1 ps of the mean (11 beyond the stage's
       45 ps); 7 register clock pins over 64 ps at SS
   * - leaf clock buffers bypassed
     - ``clock_leaf15667`` (BUFx2, SLVT) taken out above the victim buffer's
       valid registers, which now hang from the ECO stage's repeater: kept,
       latest port register +52.4 ps (was +73.1). The intake's fill counters'
       leaf (7 registers) was tried and taken back: no register came nearer
       the mean.
   * - clock pins moved up the tree (registers over 50 ps)
     - three levels above the valid registers tried, all taken back: one level
       put 13 registers beyond the limit and setup at -8.2 ps; two levels
       brought the port registers within 46.5 ps (9 beyond 45 ps) but setup to
       -23.8 ps, since ``vict_ready`` then reaches the valid registers 40 ps
       earlier; three levels put 16 beyond the limit
   * - clock-pin slew
     - a BUFx4 leaf beside the 5 pins of ``clknet_2_2_0_clk_core_regs`` in one
       25 um square, and one beside each of the two others, each fed from its
       net or from the net above it: all six trials taken back, since each
       moved the latest port register (the valid registers, whose repeater
       hangs on the same net) 0.8 to 15 ps later on estimated wires
   * - signal slew
     - 14 nets with pins over 305 ps got a BUFx4f halfway between driver and
       loads: no pin over the limit on estimated wires
   * - hold
     - 6 delay buffers (BUFx2, RVT), one ahead of each endpoint under 2 ps at
       FF: worst hold 0.0 ps on none; each endpoint keeps over 79 ps of setup
   * - legalization
     - 20 cells added, 1 removed; 20 new nets and 21 changed nets to route

The stage's second session: routing and extraction
---------------------------------------------------

47 nets had no wires when the router started: the 41 that the first session
listed as new or changed, and 6 others that were not identified. Every other
net kept its wires. The router still worked the whole die in each pass: its first pass
took 23 minutes and ended with 806 violations, the next ones took them to 14,
13, 1 and 0. Detailed routing took 64.1 min at 14 threads, peak 33.7 GB, about
the ECO stage's own full routing (85.0 min in full_8, 27.8 in full_7), so
keeping the wires saved no time here.

The flow's extraction of the result (``build/flow/patch.rpt``):

.. list-table::
   :header-rows: 1

   * - item
     - before (ECO stage, extracted)
     - after (patch stage, extracted)
   * - setup at SS
     - -2.7 ps on 1
     - -4.7 ps on 1
   * - hold at FF
     - -5.0 ps on 1
     - -1.4 ps on 1
   * - signal pins over 320 ps
     - 7
     - 0
   * - port registers from the mean
     - -40.0 to +73.1 ps
     - -38.7 to +53.1 ps
   * - register clock pins over 64 ps at SS
     - 7 (worst 87.0 ps)
     - 7 (worst 94.8 ps)

Diagnosis
---------

- Slew is mended at its cause: the long nets got their repeaters and routing
  added no new pin over the limit.
- The valid registers of the victim buffer came 20 ps nearer the mean, not
  enough: the moves that would bring them within 50 ps cost setup on
  ``vict_ready``, whose budget counts from the mean. Their place, far from
  their clock branch, is the cause; this stage cannot move it.
- The clock-pin slew on ``clknet_2_2_0_clk_core_regs`` grew (87.0 to 94.8 ps
  at SS): the net was routed again because the bypass changed a net below its
  repeater, and every trial leaf was judged on estimated wires, on which the
  whole net's delay moves by more than the leaf's own effect. Judging clock
  changes against the estimate of a net that keeps its extraction elsewhere is
  the weakness; the next attempt is a tolerance of a few ps on registers that
  already miss, or a judgement on extracted wires.
- Hold: one endpoint at -1.4 ps at FF after routing, where the first session
  read every endpoint at 2 ps or more on estimated wires; as with the ECO
  stage, what the routing adds is read only after it.

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` in the same clone, checked out at
commit d605e8e (flow files as in a023ff0; every stage's input hash through the
patch stage unchanged, so the flow step ran only the finishing steps, from
20:10 UTC). ``signoff run`` started at about 20:20. Items as they ended:

.. list-table::
   :header-rows: 1

   * - check
     - patch_1
     - full_8
   * - slack, setup at SS
     - -4.8 ps on 1 of 27,923 in func and bist (``vict_ready`` into
       ``u_core.u_victim_buffer.out_data[388]``)
     - +1.4 ps
   * - slack, hold at FF
     - -1.4 ps on 1 of 27,900 in func, shift and bist
       (``u_core.u_intake.g_req_entry[1].wdata_q[254]`` into
       ``u_core.u_write_stage.g_entry[1].data_q[254]``)
     - -5.0 ps on 1
   * - electrical
     - every item of its own passes (no pin over 320 ps at any corner); it
       failed only on the pending row of full_8, which no longer applied and is
       removed
     - 7 pins over 320 ps at SS
   * - power, ir, parasitics, routing, lvs, gatesim, equiv, bench, coverage,
       crossings, macros, corners, rtl, design, grid, placement, size,
       structure
     - pass
     - pass
   * - clocks
     - port registers of ``clk``: 53.1 ps from the mean at SS
       (``u_core.u_victim_buffer.a_valid_q``, 2 of 3,332 over 50 ps), 44.5 ps
       at TT, 42.4 ps at FF (both pass); register clock-pin slew 86.8 ps at TT
       on 6 of 12,555 pins (``u_core.u_init.index[5]``)
     - 73.1 ps at SS, 58.6 at TT, 51.1 at FF; 79.5 ps of slew on 6 pins
   * - sdc, constrained, exceptions
     - pass (the audit sessions ended within 4,640 s of the run's start)
     - pass

The run ended at 21:42 UTC: ``SIGNOFF FAIL llc_bank (not signed off): 24
passed; failed: electrical; open: slack, clocks``, with ``electrical`` failed
only on its stale pending row (the clone held the rows of d605e8e). ``record``
wrote 18 figures to ``runs/signoff.csv``, which is renewed from this run;
power 80.24 mW. The project's steps after it (reset simulations, probes,
BIST and scan on the netlist, power ratio, drop, views) had not run when this
record was written.
