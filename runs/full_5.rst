full_5: the RTL of 8351495 from an empty build through the ECO stage, and a whole sign-off run
=============================================================================================

What ran
--------

``make route`` on main (RTL of 8351495, flow of c5faaaa's parent) from an
empty ``build/``, 8 threads to global routing and 14 for detailed routing,
then ``make eco`` and ``make final gds``, then ``make signoff
SIGNOFF_RUN_ARGS=--record``, whose flow step found every stage up to date and
whose ``signoff run`` read that database with nothing heavy beside it.
``runs/signoff.csv`` is recorded from this run.

The RTL differs from full_4's in the issue logic (a copy of the victims' sets
beside it for the victim hold, written at enqueue and dropped a cycle after
the dequeue), the write staging (captured whenever the request head is a
WRITE) and the datapath (response and victim selects per 64-bit slice with the
keep folded in). Each change gives its reason in its commit message, and
*Design review* (R20 to R22) records the fresh review that they had.

.. image:: full_5.png

The flow's picture of the finished database (``final_routing``).

Stage times (flow logs): synthesis 0.8 min (44,121 cells against 41,287 in
full_4, from the separate response and victim selects), floorplan 1.6 min,
global placement 4.4 min, resize and detailed placement 3.8 min, clock tree
with the project's post-tree steps 10.0 min, global routing with repair 14.2
min (no overflow), detailed routing 28.9 min at 14 threads (35.0 GB peak; 2,995
violations after the first pass against 19,785 in full_2, 0 at the end), the
ECO stage's repair about 10 min and its detailed routing 28.7 min (33.1 GB, 0
violations).

Timing along the flow, slow corner, func constraints of the flow:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS
     - note
   * - after the tree (estimated)
     - -61.6 ps, TNS -119.6 ps
     - 7,588 hold buffers in an earlier trial of b44ed98; 244 in the last
       hold repair of this one
   * - global routing after repair
     - -11.0 ps on 2 endpoints (``victim_credit_q``)
     - RSZ-0062 left them
   * - ECO stage, before (flow extraction)
     - -61.2 ps on 26; hold -20.5 ps SS (24), -13.5 ps FF (72); 26 slew pins
     - port registers of ``clk`` -49.5 to +61.0 ps of the mean
   * - ECO stage, after repair (estimated)
     - -9.8 ps on 2; hold -6.3 ps FF (2); 2 slew pins
     - 428 cells added, 1 resized, 11 swapped to another vt
   * - ECO stage, after routing (flow extraction)
     - -93.6 ps on 5; hold -3.3 ps SS (1), -14.5 ps FF (1); 0 slew pins
     -

Sign-off
--------

SIGNOFF FAIL, 25 checks passed in 35 minutes (audits 2,091 s); open:
``slack`` and ``clocks``; failed: ``electrical``, only because its pending row
now covers nothing (every electrical item passed), so the row is removed.
``sdc``, ``constrained`` and ``exceptions`` passed every item.

.. list-table::
   :header-rows: 1

   * - figure
     - full_4 (a5efe38, no ECO stage)
     - full_5 (8351495, with the ECO stage)
   * - setup, SS
     - -97.6 ps, 98 endpoints, -2,362 ps in all
     - -94.9 ps, 5 endpoints, -210.5 ps in all (TT +72.3, FF +138.8)
   * - hold, SS / TT / FF
     - -10.2 (3) / -5.8 (6) / -18.0 (170)
     - -3.3 (1) / -11.2 (1) / -14.5 (1)
   * - slew over 320 ps, SS
     - 227 pins, worst 589 ps
     - 0 (``electrical`` passes every item)
   * - port registers from the mean
     - 61.5 ps SS, 79.7 ps FF
     - within 40.8 ps (pass)
   * - register clock-pin slew, TT
     - 146.2 ps, 52 of 12,520 pins over 60 ps
     - 82.95 ps, 1 of 12,555 pins over 60 ps
   * - power (sign-off ``power``)
     - 82.15 mW
     - 80.14 mW
   * - IR drop (sign-off ``ir``)
     - 1.98%
     - 1.99% (13.9 mV)
   * - placed cells, utilization, wire length
     - not recorded, 967,060 um
     - 59,171, 60.3%, 956,726 um

The setup misses, all at SS in modes func and bist:

- ``vict_ready`` into the victim buffer's ``a_valid_q`` (-94.9 ps) and
  ``b_valid_q`` (-80.2 ps). Their clock arrives at 554 ps, 98 ps ahead of
  the mean of 652 ps, through ``clock_leaf16418``, which the ECO stage's clock
  passes had moved twice up the tree; hold repair then put six buffers into
  the ``vict_ready`` path, which took the setup margin. The ECO stage's
  report had put these registers 97.7 ps after the mean on estimated wires.
- ``fill_valid`` into ``fill_ready_q`` (-15.4 ps) and ``vict_ready`` into
  ``victim_credit_q`` (-12.5 and -7.5 ps), port registers of the ungated
  branch.

The only hold miss is a scan link added by this RTL,
``u_core.u_issue.held_set_q[0]`` into ``held_set_q[4]/SI`` (-14.5 ps at FF),
in every mode since the link is not switched off in func. The only clock-pin
slew over 60 ps is ``u_core.u_lookup.g_write_slice[0].fill_write_q/CLK``
(82.95 ps at TT).

Every class of setup miss of full_4 is gone: the victim header into the
write-stage gate enables (-97.6 ps, 35 endpoints), the read select into the
response slot (-41.9 ps, 31) and the fill writes into the data macros.

The ECO stage's clock passes
----------------------------

The first pass of ``flow/eco_clock.tcl`` moved six clock pins up the tree and
took the latest port register from +61.0 to +178.7 ps on estimated wires. A
moved pin adds its wire and load to the net it joins, and the gain that the
script computes does not see the other registers of that net. The second and
third passes moved pins again, among them ``clock_leaf16418``, to mend what
the first had done. c5faaaa takes a pass back whole when the worst port
register lies further beyond the limit after it. Run on this route stage's
database up to the clock step, it took the first pass back (138.7 ps beyond
the limit after it, against 21.0 before) and ended the passes.

The ECO stage of c5faaaa then ran on the same routed database in this build
folder, started by the ``clock-report`` step of ``make signoff`` (the stage's
inputs had changed). Its repair, on estimated wires, left setup at -14.7 ps on
2 endpoints and hold at 0 at both corners; 425 cells added, 2 resized, 17
swapped to another vt. Its detailed routing took 29.6 min (32.9 GB, 0
violations). By the flow's extraction after routing, setup is -37.9 ps at SS
on 16 endpoints, hold 0 at both corners and no slew pin over the limit. The
worst endpoints (the same extraction, read in a session of its own):
``core_drained`` -37.9 ps, ``a_valid_q`` -34.6 ps, tag macro enables and
addresses -33.1 ps, ``b_valid_q`` -19.6 ps, ``victim_credit_q[1]`` -13.9 ps.
Sign-off has not run on this database.

Project scripts on this database
--------------------------------

From ``make signoff`` on full_5's final database, before the ECO stage ran
again:

- ``reset-sim``: pass on the RTL (4 of 4) and on the final netlist (4 of 4).
- ``macro-probe``: pass. ``bist-netlist``: pass, three runs, all 14 macros in
  four groups. Run again by hand on the same netlist with
  ``BIST_FAULT='g_data[2].u_low_mem' BIST_FAULT_BIT=37``: data bank 2 low
  alone fails (group 2), and the target exits 1, since the bench then stops
  on ``MBIST_STATUS`` 1003 after a run it takes for one on good memories.
- ``scan-shift``: pass, 16 chains (15 of 822 or 823 flops on ``clk``, one of
  111 on ``pclk``), 951 shifts, no wrong bit.
- ``macro-power``: no macro enabled in 3,307 idle cycles. The rates of the
  workload give 1.399 mW for ``fakeram7_256x256`` against the 1.409 mW that
  the sign-off configuration still holds.
- ``ir-grid`` on the floorplan: 1.93% VDD, 1.86% VSS at sign-off's power.
- ``power-ratio`` (TT, sign-off's extraction, every pin annotated): idle
  12.11% of full load (limit 15%, pass), quarter rate 49.75% (limit 40%,
  fail).
- ``ir-loads`` on the routed database, worst of VDD and VSS: sign-off's inputs
  2.00%, workload 1.57%, quarter rate 1.26%, idle 0.77%, BIST groups 1.50%
  (group 1) at most; every case within 2.4%.

The steps from ``clock-report`` on ran on the database of the ECO stage of
c5faaaa (below), which the ``clock-report`` step had rebuilt:

- ``scripts/design_figures.tcl``: 59,168 placed cells, 60.3% utilization,
  6.7% SLVT, 98.9% of 12,555 flops behind clock gates (56 behind the root
  gate only); pass.
- ``make views`` wrote every view, but its SPEF and timing models took the
  parasitics of full_5's sign-off, which belong to the database before that
  ECO stage, so this set of views is not a consistent hand-off and is not
  counted. ``make views-check`` failed at SS on one port: ``scan_out[0]``
  16.0 ps apart between the block and its model (50 ports compared).
- ``make signoff`` therefore ended with ``signoff``, ``power-ratio`` and
  ``views-check`` failed and every other step passed.
