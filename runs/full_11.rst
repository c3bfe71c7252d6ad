full_11: the layout of 33fdb80 and its sign-off
===============================================

.. image:: full_11.png

The flow's ``final_all`` image of the final database after the patch stage.

What ran
--------

``make synth floorplan place cts grt route eco patch final gds`` in a clean
clone of 33fdb80 with an empty ``build/``, from 15:56 to 19:55 UTC on
2026-12-24. CI of a60cba7 ran beside it for 19 minutes during the clock tree
and global routing. The clone was then brought to 35506c4, whose flow inputs
are those of 33fdb80 (the commits between change the bench, the project's
scripts, documents and ``signoff/pending``), and ``make signoff
SIGNOFF_RUN_ARGS=--record`` ran on the same build: its flow step found every
stage up to date and rebuilt nothing.

The RTL of 33fdb80 differs from that of full_10 (ddb4d99) in three places:
the offer's stale mark has no reset, the held victim lines with their dirty
bits and the taken victim's line are clocked through clock gates opened by
their writes, and the assertion module's counts are cleared by the
synchronized core reset. The flow's constraints add a fanout limit of 32 for
repair, for the cause below.

Cause and fix of the setup misses
---------------------------------

In full_10, 31 of the 32 setup misses at SS were ``vict_ready`` into the
victim buffer's slot A (``u_core.u_victim_buffer.out_data``). Placement had
left one buffer of the port's tree driving 82 hold selects along the south
band, and the routed wire to the far loads put 176 ps ahead of the last
gate. With at most 32 loads a net, the same path in full_11's routed database
(flow's extraction, SS) reads::

    1    7.4   33.7   16.2  566.2 v vict_ready (in)
    3    3.1   10.6   21.7  588.0 v input1312/Y (BUFx12f_ASAP7_75t_SL)
    2    3.7   18.9   26.6  614.6 v _60152_/Y (OR2x6_ASAP7_75t_SL)
   19   26.9   31.4   29.0  643.6 v place14471/Y (BUFx10_ASAP7_75t_SL)
   32   18.3   22.9   43.8  687.4 v place14462/Y (BUFx12f_ASAP7_75t_SL)
   32   17.3   34.6   42.9  730.3 v place14461/Y (BUFx6f_ASAP7_75t_L)
    1    1.0   21.6   73.7  804.0 v _61275_/Y (OA211x2_ASAP7_75t_R)

from the port to the register's D pin 284 ps, against 369 ps in full_10. No
net had more than 32 loads after placement, where 43 had more than 64 after
the clock tree of full_10. That report comes from a timing session on the
routed database with the flow's constraints but without the port budgets,
so its slack means nothing and it served only to read the tree; the slacks
below are the flow's and sign-off's.

Flow
----

Stages (elapsed, from the flow's logs): synthesis 1.3 min (45,134 cells),
floorplan 0.9 min, global placement 6.1 min, resizing 2.4 min, detailed
placement 2.3 min, clock tree with the project's post-tree steps 17.7 min,
global routing with repair 25.7 min (no overflow, 29.9% of the routing
resources used; 57,762 cells, 33,984 um2, 60% utilization), detailed routing
40.6 min (0 violations, 957,067 um of wire).

.. list-table::
   :header-rows: 1

   * - flow's figures, SS / FF
     - full_10 (ddb4d99)
     - full_11 (33fdb80)
   * - after the clock tree's repair (estimated wires)
     - WNS -65.7 ps, TNS -7,383 ps
     - WNS -14.1 ps, TNS -73.8 ps
   * - after global routing (global-route parasitics)
     - WNS -19.6 ps
     - WNS -13.4 ps
   * - routed, before the ECO stage (extraction): setup
     - -17.7 ps on 20
     - -24.9 ps on 10
   * - same: hold at FF, slew pins
     - -10.4 ps on 73, 119 pins
     - -17.7 ps on 104, 36 pins
   * - after the ECO stage's routing and Vt swaps: setup
     - -37.9 ps on 27
     - met (0 endpoints)
   * - after the patch stage's routing: setup, hold, slew
     - -39.3 ps on 32, met, 0 pins
     - met, met, 0 pins

ECO stage (``build/flow`` log)::

    eco: before: slow setup -24.9 ps 10, fast setup 0.0 ps 0, slow hold -11.2 ps 2, fast hold -17.7 ps 104, slew 36 pins
    eco: clock clk before: 4944 port registers from -47.5 to +61.0 ps of the mean
    eco: clock clk after 8 chains, 16 buffers : 4944 port registers from -40.1 to +39.4 ps of the mean
    eco: cells: 415 added, 0 removed, 7 resized, 9 swapped to another vt
    eco: step detailed route: 46.9 min, peak 33.4 GB
    eco: routing violations: 0
    eco: after: slow setup -3.9 ps 2, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold 0.0 ps 0, slew 1 pins
    eco: vt swaps: 13 cells to SLVT, 0 taken back for hold
    eco: vt swaps: slow setup 0.0 ps 0, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold 0.0 ps 0, slew 1 pins

Patch stage::

    eco: before: port registers from -40.6 to +45.6 ps of the mean, 34 beyond 45 ps (worst by 0.6)
    eco: before: 7 register clock pins over 64 ps of slew at any corner (worst 89.0)
    eco: clock slew: 2 leaf buffers added
    eco: slew: 10 buffers; 0 of 0 changed nets estimated
    eco: cells: 12 added, 0 removed
    patch: routing attempt 1 stopped on DRT-1231 at: u_core.u_intake.g_fill_entry\[1\].data_q\[280\]$_DFF_P_/SE
    eco: nets stripped for pin access: 1 net14989
    eco: step detailed route: 29.0 min, peak 33.8 GB
    eco: routing violations: 0
    eco: after: slow setup 0.0 ps 0, fast setup 0.0 ps 0, slow hold 0.0 ps 0, fast hold 0.0 ps 0, slew 0 pins
    eco: after: port registers from -40.6 to +45.6 ps of the mean, 32 beyond 45 ps (worst by 0.6)
    eco: after: 0 register clock pins over 64 ps of slew at any corner (worst 0.0)

Sign-off
--------

``make signoff SIGNOFF_RUN_ARGS=--record`` of 35506c4, from 19:56 UTC:
``SIGNOFF FAIL llc_bank (not signed off): 27 passed; failed: drc; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. ``record``
wrote 18 figures to ``runs/signoff.csv`` and compared none. The failure::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (50.11, 270.17) in llc_bank; stock blocks have none

The marker lies in the north band beside the clock gate
``u_monitor.u_trace.g_row[2].u_count_gate``, the inverter load ``clkload132``
and the AND4 ``_48181_``, far from the 12 cells that the patch stage placed;
every routing of the flow reported 0 violations, so this rule lies outside
the detailed router's model. No reroute of the nets at the marker was run, so
the layout keeps it, and ``signoff/pending`` now lists it.

Slack, all items passing::

    setup/func/SS 0.001016 ns (at least 0), u_core_reset.sync_q$_DFF_PN0_/QN to g_tag[2].u_tag_mem.u_ram/wd_in[47]
    hold/func/SS 0.016124 ns (at least 0), u_core.u_intake.g_req_entry[0].wdata_q[24]$_DFF_P_/QN to u_core.u_write_stage.g_entry[0].data_q[24]$_DFF_P_/D
    setup/func/TT 0.10971 ns (at least 0), fill_valid to u_core.core_drained$_SDFF_PN0_/D
    setup/func/FF 0.15547 ns (at least 0), fill_valid to u_core.core_drained$_SDFF_PN0_/D
    hold/func/FF 0.001129 ns (at least 0), fill_data[276] to u_core.u_intake.g_fill_entry[0].data_q[276]$_DFF_P_/D

Mode ``bist`` reads the same. No ``vict_ready`` path is near the worst.
Clocks: port registers of ``clk`` within 45.6 ps of the mean at SS (40.3 TT,
37.1 FF; limit 50), register clock-pin slew 51.1 ps at TT (limit 60). IR drop
2.01% (14.1 mV, VDD) at 81.03 mW. Mutants 26 of 30 and 15 of 20, coverage
99.48% of lines and 98.59% of branches, gatesim 24 of 24, equiv 6 of 6.

Project steps of ``make signoff``, as far as they had run when this record
was written (21:22 UTC); clock-report was running, and design-figures,
views and views-check had not started:

.. list-table::
   :header-rows: 1

   * - step
     - status
     - figures
   * - reset-sim, RTL and final netlist
     - pass
     - 4 of 4 cases each
   * - macro-probe
     - pass
     - idle and bist
   * - bist-netlist
     - pass
     - 14 of 14 macros in 4 groups, 4 runs; the planted run (stuck cell in
       tag 0) reports tag 0
   * - scan-shift
     - pass
     - 16 chains, 958 shifts on clk and pclk, no wrong bit
   * - macro-power
     - pass
     - no macro enabled in 3,307 idle cycles
   * - ir-grid
     - pass
     - floorplan grid 1.93% VDD, 1.87% VSS with sign-off's inputs; BIST
       groups 1.18% at most
   * - power-ratio
     - **fail**
     - idle 12.19% of full load (limit 15%), quarter rate 52.52% (limit
       40%); standard cells 20.12 mW at full load, 10.57 quarter, 2.45 idle
   * - ir-loads
     - pass
     - sign-off inputs 2.01%, workload 1.53%, quarter 1.14%, idle 0.45%,
       BIST groups 1.40% at most
   * - power-tables
     - pass
     - ``doc/generated`` tables written from this run

On the globally placed database of the same RTL (``make clock-gating`` in CI
of a60cba7), 133 flops run on ungated clocks, every one in a register that
``scripts/always_clocked.txt`` lists, against 243 on full_10's final
database, where the check fails on the fill discard's 110 flops. At idle the
power-ratio step counts 35 flops clocked on every edge, all on the ``clk``
port's ungated branch (145 in full_10), and 1.56 mW in the clock network
ahead of the root gate (1.75 mW in full_10). At a quarter of the rate the
clock network between the root gate and the group gates draws 3.83 mW, as
at full load (3.81 mW).
