full_3: cts_7h routed, and a whole sign-off run without the ECO stage
======================================================================

The global-routed database of run cts_7h (RTL of 89575b4, flow of 2ea036d)
went through ``make route`` at 14 threads on the main build. The ECO stage
was started on the routed database three times (below); the third finished
only after the sign-off run had ended, so the flow's finishing steps
(``do-finish``, ``do-gds``) ran on the route stage's database in variant
``eco`` of a scratch work folder at eight threads, with the files of commit
5cccde6, as ``make final`` does with the ECO's result. The signoff command
then ran every check on that database with ``--record``, ``-j 8``, with
``patience = 2``.

.. image:: full_3.png

The flow's picture of the routed database (``final_routing``).

Detailed routing
----------------

``make route`` took 1 h 33 min 30 s at 14 threads (pin access 9 min 50 s,
detailed routing 1 h 21 min 32 s, fill 32 s) and peaked at 34.1 GB. It
finished with no violation::

   iteration              violations   time
   0                          20,330   25 min
   1                           2,754   30 min
   2                           1,651   12 min
   3                              62    6 min
   guides tiles (4, 5)             8    3 min
   stubborn tiles (6)              0    5 min
   Total wire length = 916884 um.
   Total number of vias = 663661.

The routing of cts_7g (run route_2) took 5 h 26 min at the same thread count,
with 26,635 violations after the first pass. cts_7h differs in two ways that
bear on the router: its 544 clock nets carry no non-default rule (double
spacing) any more, and it has 2,630 fewer hold buffers (7,045 against 9,675)
and 2,681 fewer placed cells. Which of the two saved the time was not
separated.

Finishing steps (flow report, not sign-off)
-------------------------------------------

The final report of the flow's own extraction, in ps, against route_2 (cts_7g
routed, also without the ECO):

.. list-table::
   :header-rows: 1

   * - figure
     - route_2
     - full_3
   * - setup WNS / TNS
     - -83.8 / -3,246
     - -39.7 / -1,750.9
   * - setup, hold endpoints
     - 216, 537
     - 174, 225
   * - slew pins over 320 ps
     - 124
     - 51
   * - first hold path
     - -23.0
     - -16.8, ``u_mbist.bist_en[11]`` into ``g_data[2].u_low_mem`` ``ce_in``

Sign-off
--------

``signoff run signoff/llc_bank.toml --out build/signoff/llc_bank -j 8 --record``
took 67 min (4,021 s to its last check) beside the ECO attempts and ended::

   SIGNOFF FAIL llc_bank (not signed off): 22 passed; failed: sdc, constrained,
   exceptions; open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``sdc``, ``constrained`` and ``exceptions`` failed only on their pending rows,
under which nothing failed any more (``nothing fails under the pending row
...: remove the row``): every other item of the three passed (31 of 32, 26 of
27, 3 of 4). The audit timing sessions of all three modes finished within the
time-out that ``patience = 2`` doubles; they started at 00:50:50 and the
checks that read them ended 53 to 54 minutes later. The rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass; lines 99.45%, branches 98.59%; mutants 26 of 30 (86.7%, one
       more proved equivalent) and 15 of 20 in control (75%)
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass; gatesim 24 of 24
   * - placement, macros, grid, routing, drc, lvs, parasitics, corners
     - pass; the deck ran on 120 of 600 windows, 0 violations
   * - power
     - pass; 80.73 mW on the workload at TT, macros included (full_2: 78.7)
   * - ir
     - pass; 1.97% on VDD at ``u_count_mem.u_regfile``, 1.95% on VSS at
       ``u_recency_mem.u_regfile``, against 2.4%
   * - sdc, constrained, exceptions
     - every item passed but the stale pending row (above)
   * - slack
     - open; setup -39.7 ps at SS in modes func and bist (120 endpoints,
       TNS -1.469 ns); hold -20.4 ps at SS (3 endpoints), -17.5 ps at TT (7)
       and -20.6 ps at FF (844) in every mode; shift's setup passes
   * - electrical
     - open; 51 pins over the 320 ps slew limit at SS (18 at TT, 15 at FF),
       worst 461 ps at ``_48380_/B``
   * - clocks
     - open; port registers up to 62.7 ps from the mean at SS, 57.4 at TT,
       53.9 at FF in modes func and bist, against 50 ps (409, 100 and 31 of
       3,339 port registers over); register clock-pin slew 161.4 ps at TT
       against 60 (717 of 12,513 pins, worst
       ``g_ring.g_entry[2].data_q[177]``); mode shift's port registers pass

Figures recorded in ``runs/signoff.csv``: setup -0.039687 ns, hold
-0.020564 ns, power 80.73 mW, wire length 916,884 um, cell area 9,208.5 um2,
core area 56,189.5 um2, die area 58,200.1 um2, 87,076 timed endpoints.

The worst paths by class, from sign-off's path tables (``sta.tsv``) of mode
func:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints
     - paths
   * - C3, setup SS
     - -39.7
     - 100
     - ``u_core.u_lookup.stage4_fill_index_q`` into the write data of the
       data macros (75 low, 25 high)
   * - macro read into the response queue, setup SS
     - -29.2
     - 6
     - ``g_data[*].u_low_mem`` ``rd_out`` into ``u_response_queue.out_data``
   * - C1, setup SS
     - -26.4, -19.9
     - 2
     - ``fill_valid`` into ``u_core.core_drained`` and ``u_core.root_enable``
   * - C2, setup SS
     - -6.5
     - 12
     - ``vict_ready`` into ``u_victim_buffer.out_data`` and ``out_header``
   * - C5, hold FF
     - -20.6
     - 796
     - ``fill_data``, ``req_wdata``, ``fill_addr``, ``req_addr`` and
       ``fill_state`` into the skid entries, which are clocked up to 54 ps
       after the mean at FF (the ``clocks`` row above)
   * - hold FF, others
     - -17.3 and above
     - 48
     - among them a scan link into a response-queue entry, ``bist_en[11]`` into a data
       macro's ``ce_in``, write-stage data into the data macros

The project's clock report (``scripts/clock_report.tcl``) on this database,
with sign-off's extraction of each corner, gave the same port-register ends
as sign-off (+62.7 ps at SS, +57.4 at TT, +53.9 at FF; the earliest -39.2,
-30.5 and -26.3 ps) and the same clock-pin slew (161.4 ps at TT; 167.2 at
SS), with an insertion delay of 649.5 ps at SS (576.1 to 712.2) and
register skew of 136.1 ps. ``scripts/design_figures.tcl``: 55,394 placed
cells, 59.9% utilization, 6.2% SLVT, 99.0% of 12,513 flops behind clock
gates.

The skid-entry registers are behind the port gates that the tree script
copies to leaf clusters of 20 registers (x8 gates). They are the latest port
registers of the tree, which makes them both the ``clocks`` miss and the
start of the input hold misses at FF.

The ECO stage
-------------

The repair session (``flow/eco.tcl``) ran three times on the routed
database with the same result each time (2.1 to 2.3 minutes to read and
extract, about 8 minutes in all, 3.3 GB). Its figures, in ps, on the flow
extraction, with the nets that it changes estimated:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold SS
     - hold FF
     - slew pins
   * - routed database
     - -39.7, 123
     - -21.6, 3
     - -20.9, 862
     - 51
   * - clock offsets (new, below)
     - -39.7, 123
     - -21.6, 3
     - -20.9, 864
     - 51
   * - ``repair_design`` and slew buffers
     - -29.2, 21
     - -21.6, 3
     - -20.9, 864
     - 8
   * - hold repair
     - -29.2, 21
     - 0
     - 0
     - 8
   * - setup repair, hold again
     - 0
     - 0
     - 0
     - 8

It added 1,421 cells, resized 5 and swapped 18 to another Vt. The session's
setup, hold and slew figures before repair agree with sign-off's below
(-39.7 ps on 120 endpoints, -20.4 and -20.6 ps, 51 pins).

Clock offsets. ``flow/eco_clock.tcl`` (commit 5cccde6) measures every
register on a port path against the registers' mean clock arrival at both
corners and puts a chain of buffers ahead of the clock pins of those more
than 40 ps early. On this database clk's 4,940 port registers (both modes'
ports) lay from -41.5 to +62.7 ps of the mean; it put 10 buffers in 5 chains
(the monitor's bypass-clock leaves and two response-queue registers) and left
-39.3 to +62.6 ps. The 705 registers later than 40 ps, up to
``g_fill_entry[1].data_q[399]`` at +62.7 ps, are the skid entries behind the
copied port gates, which a buffer at the pin cannot make earlier. On the
routed cts_7g in a scratch session it took clk's range from -56.4 to -39.4
ps at the early end with 12 buffers.

Routing the ECO. Three ways were tried:

.. list-table::
   :header-rows: 1

   * - attempt
     - wires of unchanged nets
     - threads
     - outcome
   * - 1 (commit 5cccde6)
     - held as special nets, fixed for the router
     - 14
     - first pass 1,726 violations in 7 min 53 s, then 405, 287, 114, 79,
       73, 73; in the stubborn-tiles pass the session reached 46 GB of the
       machine's 47 and was stopped
   * - 2 (commit 6b75622)
     - ordinary routed nets
     - 6
     - 15.8 GB a tenth into the first pass after 4 min 56 s, 25 GB a little
       later, beside the sign-off run; stopped
   * - 3 (commit fdbe040)
     - every wire removed, each net routed from its guide, as in the route
       stage
     - 8
     - clean: pin access 10 min 55 s, then 20,354, 2,909, 1,936, 117, 7, 1
       and 0 violations (first pass 34 min 30 s); detailed routing 110.8
       min, peak 30.6 GB, part of it beside the sign-off run

After that routing, the stage's own extraction and report (flow
figures, not sign-off), in ps::

   after: slow setup -54.1 ps 140, fast setup 0.0 ps 0, slow hold 0.0 ps 0,
   fast hold -7.7 ps 1, slew 3 pins

Hold and slew came out nearly clean, but setup is 14.4 ps worse than on the
routed database before the ECO (-39.7 ps): the setup repair worked on
estimated wires for the nets that it changed, and every net was then routed
anew. A second round of setup repair on the extracted result is the next
step. ``make final``, ``gds`` and sign-off have not run on this result; its
database is ``build/flow/eco.odb`` of the main build.

The routing of every net from its guide is the route stage's own task, which
ended clean on this database; the repair session checks that every net with
pins keeps a guide after the incremental global route (all 56,821 routed
nets did in a scratch session).

Netlist simulations on the final netlist
----------------------------------------

``make bist-netlist``, ``make scan-shift`` and ``make reset-sim
RESET_SIM_NETLIST=build/flow/final.v`` ran on this run's final netlist in the
scratch work folder.

* ``bist-netlist`` first reported tag macro 0 as failing. The bench's BIST
  test has since gained a run with a stuck cell planted in tag macro 0,
  which it requires to end with ``MBIST_STATUS`` 0007, and the report counted
  that run's fail bit. The bench now marks that run, and the report judges it
  apart (commit 4ff2993). Run again: PASS, three runs on good memories clean
  and the planted run ending 0007; with a read bit stuck at 1 in data bank 2
  low, FAIL naming that macro alone.
* ``scan-shift``: 16 chains, 0 wrong bits (129, 130 and 838 shifts).
* ``reset-sim`` on the final netlist: 0 of 4 cases pass. The first error is
  ``core clock-gate enable unknown: root 1 mbist 0 apb crossing x`` at 93.5
  ns in case 1, the enable of the APB crossing's core-side clock gate. The
  synthesized netlist of the same RTL fails the same way (0 of 4), so the
  layout is not the cause; the RTL passes all four cases, and the final
  netlist of run full_2 (RTL of a9b45c9) passed them. The cause lies in an
  RTL change since a9b45c9 that only the gates' four-state pessimism shows;
  it has not been found. Sign-off's ``gatesim``, which starts the netlist
  from three random states and from all ones, passed 24 of 24.

Open
----

* The ECO stage: its result routes clean, but reads setup -54.1 ps on the
  flow's extraction; ``final``, ``gds`` and sign-off have not run on it.
* ``clocks``: the skid entries are the latest port registers, and long leaf
  nets (the response-queue entries' leaves span up to 80 by 70 um with 10
  registers, on the project's clock report at global routing) give register
  clock pins up to 161.4 ps of slew at TT. Neither is mended by the ECO
  stage; both need the tree: leaf clusters bounded in size and span below
  the gates, and the copied port gates fed from earlier in the tree. A trial
  of ``-sink_clustering_max_diameter 25 -sink_clustering_size 16`` on the
  placed database changed nothing (the same 1,622 tree buffers and the same
  slews): a scratch measurement right after the tree builder, with wires
  estimated on M5, read 805 register clock pins over 60 ps at SS with either
  setting. Why the setting had no effect was not found.
* A trial for the clock-pin slew: ``flow/clock_leaves.tcl`` (not yet
  sourced by the flow) gives every leaf net whose registers spread over more
  than 20 um, number more than 12, or sit more than 20 um from their driver,
  a buffer at each compact group of them; the builder's dummy loads and the
  clock gates stay on the old net. Run in a scratch session right after the
  tree builder on the placed database of cts_7h (one thread, wires
  estimated on M5 as the tree script sets them), before the balancing:

  .. list-table::
     :header-rows: 1

     * - after the tree builder
       - stock
       - with the leaf buffers
     * - buffers added
       - 0
       - 838 on 416 leaf nets
     * - register clock-pin slew at SS, worst / 99th percentile (ps)
       - 215.7 / 153.1
       - 84.2 / 44.1
     * - register clock pins over 60 ps at SS
       - 798 of 12,513
       - 6

  The six left are on one leaf whose loads are not registers alone
  (``clkbuf_2_1_0_clk_core_regs``, 64 um wide). Nothing of this has been
  through the balancing, routing or extraction, and the clock power that
  838 buffers add has not been measured (part of them toggle whenever the
  root gate is open, which weighs on the quarter-rate power).
* The four-state reset simulation on the netlists (above).
* ``make power-ratio``, ``ir-loads`` and the views were not run on this
  database.
