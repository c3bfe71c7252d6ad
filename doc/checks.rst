Project checks
==============

The ``signoff`` command judges function, logic, timing, layout and the
decks. The scripts below cover what it does not measure. Each exits with a
non-zero status on a miss, on a missing input and on a tool error, and each
was run once on a deliberately bad input to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 22 18 35 25

   * - script
     - make target
     - what it checks
     - bad input that made it fail
   * - ``scripts/reset_sim``
     - ``reset-sim``
     - four-state simulation in Icarus from all-X: no control output unknown
       after each reset, every tag, recency and counter row written by the
       initialization, ready within 134 cycles, TAP reset without ``tck``
       edges, IDCODE on the first ``tck`` edge; on the RTL, or with
       ``RESET_SIM_NETLIST`` on a netlist with the cells' Liberty functions
     - nine of ten patched copies of the RTL (initialization one row short,
       a ready flop or the root-gate enable without reset, the TAP reset
       through a synchronizer and others); copies of the final netlist with
       the MBIST clock-gate enable net renamed, and with the core reset
       synchronizer cut from ``rst_n`` (0 of 4 cases pass)
   * - ``scripts/bist_netlist``
     - ``bist-netlist``
     - the bench's BIST run on the final netlist in Verilator, with the
       cells' Liberty functions and no delay; every ``MBIST_STATUS`` word is
       followed at the TAP pins, and every run on good memories must end
       with done set and all 14 macro fail bits clear, with ``BENCH PASS``;
       the bench's own run with a stuck cell in tag macro 0, between its
       ``BIST PLANTED`` marker lines, must end with ``MBIST_STATUS`` 0007
       (tag macro 0 alone)
     - a read bit stuck at 1 in data bank 2 low (``BIST_FAULT``), reported
       as that macro alone; a copy of a passing log with the planted run's
       last status changed to 0005, and one without the end marker
   * - ``scripts/scan_shift.py``
     - ``scan-shift``
     - a pattern flushed through all 16 chains of a netlist, with each
       chain's length and inversion checked at ``scan_out``
     - a chain link cut in the middle of chain 7, a chain file one flop
       short, a truncated netlist
   * - ``scripts/check_floorplan.tcl``
     - ``check-floorplan``
     - flow settings and placed database against the floorplan and scan
       targets: the die outline fixed at RTL freeze (at most 58,201 um2),
       utilization, macro orientation and columns, halos,
       pin sides, routing and supply layers, and 16 chains traced from
       ``scan_in`` to ``scan_out`` holding every scan flop, each in its own
       domain, core chains within one flop of each other
     - a flow configuration with M9 signals and 70% utilization, one with
       the die 200 um wide, a database with one macro flipped, the floorplan
       before the chains are stitched
   * - ``scripts/design_figures.tcl``
     - ``clock-gating`` (placed database), and in ``signoff`` on the final
       database
     - placed cells, utilization, SLVT share (at most 35%), flops behind
       clock gates (at least 92%), and every flop on an ungated clock in a
       register that ``scripts/always_clocked.txt`` lists with its reason
     - a copy of the placed database with every cell swapped to SLVT; the
       final database of run full_10 (RTL of ddb4d99), whose held victim
       lines, their dirty bits and the taken victim's line (110 flops) ran
       on the ungated clock
   * - ``scripts/clock_report.tcl``
     - ``clock-report``
     - reports, at SS, FF or TT, the clock tree, balancing and hold
       buffers, the mean insertion delay of ``clk`` at the registers, their
       spread, the offset from that mean of the registers on the mesh-stop
       and home-agent ports and of the macro clock pins, the setup slack at
       the enables of the gates that input ports reach, the register
       clock-pin slew and the power of the clock network; it has no bar of
       its own, since sign-off's ``clocks`` and ``slack`` checks judge these
     - the placed database, before the clock tree; a corner named ``SF``
   * - ``flow/scan_restitch.tcl``
     - ``cts``
     - restitches the chains by leaf driver after the clock tree and stops
       the flow unless each clock's scan flops fill its chains at their
       placement lengths and every ``scan_out`` is driven by a buffer
     - a chain file with chain 0 one flop short, on the database after the
       tree
   * - ``scripts/clock_branches.tcl``
     - 
     - reports, for every clock gate, the mean and range of its registers'
       clock arrival at SS and FF with estimated wires; a diagnostic with no
       bar of its own
     - the placed database, before the clock tree
   * - ``scripts/port_search_times.tcl``
     - 
     - times one path search from each input and to each output port of a
       routed database, as the audit timing session of sign-off makes them;
       a diagnostic with no bar of its own
     - a parasitics file that does not exist
   * - ``scripts/macro_rates.py``
     - ``macro-power``
     - macro access rates of the workload, macro power for IR, and no macro
       enable in the idle run
     - an idle trace with one tag macro enable forced high
   * - ``scripts/ir_grid.tcl``
     - ``ir-grid``, ``ir-loads``
     - static IR drop per rail, at most 2.4%: on the floorplan grid with the
       standard-cell power on the taps, or on the routed database with each
       cell's own power, at the three loads with the rated macro power at
       the measured rates, for each BIST group, and with sign-off's own power
       inputs for comparison with its ``ir`` check
     - the floorplan of the first power grid (3.02% on VSS); a macro power
       file that adds the whole rated power to the liberty power (2.94% on
       VSS); on the routed database, sign-off's power report with every
       instance at twice its power (3.76% on VDD)
   * - ``tb/llc_macro_probe.sv``
     - ``macro-probe``
     - the ``idle`` and ``bist`` runs of the bench on the RTL, with a probe
       bound into each macro model: the reads and writes of every macro for
       each operation of the idle run, issued alone, against those that the
       reference model implies, no macro clock edge in the idle stretches,
       five reads and five writes of every row in a BIST run, and a stuck
       cell in tag macro 0 that fails that macro alone and is cleared by a
       core reset. ``tb/llc_bist_status_check.sv``, bound into
       ``llc_mbist`` in this build only, requires ``fail`` and the macro
       fail bits to change only while ``done`` is low and at least two core
       cycles from any change of ``done``
     - RTL copies that carry each of the survivors 2, 13, 25, 28, 94, 98
       and 107 (see Surviving mutants); the RTL of a3eb903, which set
       ``done`` and ``fail`` on one edge (fail bits 0002 to 0003 at the edge
       where ``done`` rose)
   * - ``scripts/power_ratio.tcl``
     - ``power-ratio``
     - standard-cell and macro power of the final netlist at full load, at a
       quarter of the request rate and at idle, with every pin annotated,
       the idle and quarter-rate ratios (at most 15% and 40%), the clock
       network split by the gate that feeds it, and the flops clocked in
       nearly every cycle
     - one trace given for all three loads; a quarter-rate activity file cut
       to half its lines (84.8% of the pins annotated)
   * - ``scripts/root_network.py``
     - ``root-network``
     - the clock network between the root gate and the group gates, walked
       from the root gate's output to the clock gates, registers and macros,
       by kind of cell with its power at full load, a quarter of the rate and
       idle, from the tables of the last ``power-ratio``; fails when the
       walk reaches no clock gate or a cell has no row in a table
     - the database of full_11 with the power tables of full_10 (stops on
       ``clkbuf_3_2_0_clk_core``, which has no row)
   * - ``flow/drc_fix.tcl``
     - ``drc-fix``
     - the flow's DRC repair stage: for each sign-off marker listed in
       ``flow/drc_markers.txt``, the routed cut at the marker is found, its
       net rerouted with the cut layer blocked there, and the stage fails
       when a marker has no routed cut within 0.05 um, when a rerouted cut
       stands on a blockage, or when routing leaves violations; with no
       marker listed it passes the database through (seen on an empty list)
     - a marker list with one V1.S.2 marker at (10.0, 10.0), where no V1 of
       a net lies (stops before routing)
   * - ``scripts/power_tables.py``
     - ``power-tables``
     - writes the power and drop tables of ``doc/generated`` from the last
       ``power-ratio`` and ``ir-loads``, naming the run given by
       ``POWER_RUN``, which is required
     - ``make power-tables`` with no ``POWER_RUN`` (stops with a message)
   * - ``scripts/pin_activity.py``
     - ``activity-netlist``
     - toggle density and duty of every pin of a gate-level trace over a
       window (given, the whole run, or the stretch in which a pin holds a
       value), counted as sign-off counts its workload run; fails on a trace
       without the design or without a time step
     - a trace cut inside its header; a scope that the trace does not hold
   * - ``model/Makefile``
     - ``model``
     - the Murphi models of the messages and of the pipeline; each rule
       switched off alone must give a counterexample
     - every switched-off variant is such a bad input
   * - ``scripts/views_top.tcl``, ``scripts/views_block.tcl``,
       ``scripts/views_compare.tcl``
     - ``views-check``
     - the hand-off views of each corner read as a chip reads them: the
       pins of the netlist, the abstract and the timing model agree, supply
       pins are ``VDD`` and ``VSS``, the block placed in a scratch top has
       an access point on every pin and a global route to the die edge;
       input setup, input hold and output setup of 52 sampled ports through
       the model within 5 ps of the timer's own on the netlist and SPEF;
       sign-off's slack beside the model's under the same budgets, shown
       without a bar
     - a model written with the clock ports' driving cell kept (inputs
       31.6 ps off at SS, 76 faults); models that list ``VDD`` and ``VSS``
       as signal inputs (two pin faults); models written with the SPEF read
       before the SDC (outputs up to 14.2 ps late at SS); a block placed
       40 um from the origin (no access point for ``clk``)
   * - ``scripts/views_gds.py``
     - ``views-check``
     - the GDS in KLayout: one top cell ``llc_bank``, its bounding box equal
       to the abstract's size, and a label inside the abstract's pin shape
       for every pin
     - a copy of the GDS with the ``clk`` label moved 1 um off its pin

Directed bench runs
-------------------

The bench is judged by the ``bench`` check of sign-off, which runs it on the
RTL and on the netlists. The cases below guard the resets, the test port and
the fill discard. Each is part of the named run of ``tb/llc_bench_pkg.sv`` and
was seen to fail on the input given.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - run
     - what it checks
     - bad input that made it fail
   * - ``reset_core``
     - three core resets of three cycles, too short for ``pclk`` to see,
       with an ``ERR_STATUS`` read reaching the core during the
       initialization, one reaching it in reset and an ``ERR_INJECT``
       write. Each must end with ``pslverr`` and change nothing.
     - the RTL of a9b45c9, which answered all three without ``pslverr``
       and armed the injection (four BENCH FAIL lines)
   * - ``reset_core``
     - a FILL of X, with memory's old data, first offered while the dirty
       victim of X waits with ``vict_ready`` low; the victim is taken 1 to 5
       edges later, ``rst_n`` falls just after that edge for 2 to 7 ns and
       the offer stays up through the reset. The FILL is accepted after the
       initialization and must be discarded, so a READ of X misses.
     - the RTL of 73097a1, whose core reset cleared the offer's stale mark
       (the READ hit in E with the old data, in all five cases with
       ``+keep_going``)
   * - ``reset_core``
     - ``rst_n`` low for 100 to 600 ps within the cycle after a READ,
       WRITE, INVALIDATE, LOOKUP or FILL is accepted on an idle bank, and
       two and four cycles after a FILL, ahead of its recency and data
       writes. The design's assertions must hold at the quiet point after
       the initialization.
     - the RTL of 73097a1, whose assertion counters were cleared by the
       pulse while the pipeline still used the macros (``tag_reads_match``,
       ``recency_bounded`` and, for the pulse four cycles after a FILL,
       ``data_writes_bounded``)
   * - ``reset_apb``
     - an ``ERR_STATUS`` clear taken by the core, an error after it, and
       ``presetn`` falling before ``pready``, at both levels of the request
       toggle. The error must stay recorded.
     - the RTL of a9b45c9, whose APB reset cleared the toggle and made the
       core take the clear twice (``ERR_STATUS`` 0 against 844b0001)
   * - ``reset_tap``
     - every TAP state visited with ones on ``tdi``, and ``tdo`` low in each
       outside Shift-DR and Shift-IR
     - an RTL copy whose ``tdo`` keeps the last shifted bit (``tdo`` 1 in
       Exit1-IR and Pause-IR)
   * - ``backpressure``
     - 300 READ hits to other sets while a clean victim waits in the victim
       buffer with ``vict_ready`` low, at least 0.99 lines per cycle
     - the RTL of b44ed98, which held every new request one cycle while any
       victim waited (0.668 lines per cycle)
   * - ``fills``
     - a second FILL of X, with memory's old data, first offered 1 to 6
       edges after the FILL that evicts X in M, or after an INVALIDATE of
       X in M, is discarded, and one offered 7 or 8 edges after it with the
       written data is installed; with ``vict_ready`` low, a FILL waiting in
       a fill entry and one offered with ``fill_ready`` low are discarded
       while the dirty victims of their lines leave
     - the RTL of a3eb903, which installed the old data (unexpected victim
       after the first sweep; every spacing from 1 to 6 with
       ``+keep_going``)
   * - ``bist``
     - ``run`` written 0 fifty cycles after 1, before the March test
       starts, once with eight responses held by ``rsp_ready`` low and two
       READs waiting, once with a FILL waiting for the victim buffer; the
       waiting operations issue after the initialization and the design's
       assertions hold at the next quiet point
     - the RTL of a3eb903, whose ``tag_reads_match`` assertion fired
   * - ``bist``
     - ``MBIST_STATUS`` reads 0 after start-up and after a core reset that
       follows a finished run
     - an RTL copy whose core reset leaves ``done`` set (``MBIST_STATUS``
       0001 after the core reset)

RTL assertions
--------------

Besides the port and macro-enable properties of ``rtl/llc_checks.sv``, the
issue logic carries two assertions on its copy of the victims' sets.
``held_copy_covers`` requires that every victim in the buffer whose set
matches a request skid entry is matched by the copy too, and
``held_copy_free`` that no victim is enqueued into a copy entry still in
use. An RTL copy that writes the set into the wrong entry failed
``held_copy_covers`` in ``idle``, ``hazards`` and six more bench runs.

Surviving mutants
-----------------

The ``mutants`` check of sign-off, run on the RTL of c539c3f with the bench
of 566d117, caught 26 of 30 mutants over all modules (86.7%) and 16 of 20 in
control logic (80%), against bars of 26 and 14. The survivors are the same
eight as in run full_2. In run full_3 (RTL of 89575b4) it caught 26 of 30
(one more proved equivalent) and 15 of 20, and listed a ninth survivor,
mutant 90, at the end of the table, which is equivalent to the design (the
argument is in its row); run eco_3 listed the same nine.

On the RTL and bench of cfdf270 the check caught 26 of 30 and 15 of 20, with
no survivor on a changed line, and the mutant on the fill's stale bit in the
issue logic was caught by ``fills``. On cbd07c9, where the stale marks moved
into the fill entries, it caught 26 of 30 and 16 of 20, all survivors on
unchanged lines (3, 4, 14 and 28; 93, 94, 98 and 107). On ddb4d99, where
each entry compares its own line, it caught the same 26 and 16, again with
every survivor on an unchanged line. A second draw (``--seed 2``, 28 of 30
and 18 of 20) left mutant 97 in changed RTL: the match of the MBIST
controller's CLEAR state stuck at 1 in the logic of ``bist_clear``, which
clears the collars' fail flops at the end of a run, so a failing run reads
fail clear. The bench that sign-off runs has no way to make a macro fail
from the ports. The planted stuck cell of ``make macro-probe`` catches it
(``MBIST_STATUS`` 0003 after a run with a stuck cell), but sign-off's draw
counts it as a survivor.

On 33fdb80, where the held victim lines and the taken line moved behind
clock gates and the offer's mark lost its reset, with the bench of 615eee9,
the check caught 26 of 30 and 15 of 20. Its survivors are the mutations of
rows 2, 13, 25, 28, 90, 93, 94, 98 and 107 below, drawn under other numbers
(2, 14, 3, 28, 90, 93, 94, 98 and 108), every one on an unchanged line.
``make macro-probe`` was not run on copies carrying them for this draw.

Seven of them change only what a macro sees on its pins, or whether the root
gate stops the clock, and nothing at the ports. The bench that sign-off runs
may not reach inside the design, and its design check counts a ``bind`` into
a macro model as such a place (it failed with five places while the
``bind`` statements stood in ``tb/llc_bank_tb.sv``). The probes are
therefore compiled only by ``make macro-probe``, which catches those seven
on RTL copies that carry them, and they remain survivors of the sign-off
check. Mutant 93 changes nothing that a test can observe at the specified
clock rates.

The probes find their macros by instance name, which survives flattening, so
the same file serves the netlists. The ``idle`` and ``bist`` runs with the
probes passed on the final netlist of run full_2 as well, with all 14 macros
found. That build was made by hand, since ``make macro-probe`` builds the RTL
only. The activity builds of ``scripts/activity.mk`` take every file in
``tb/`` and so compile the probes too.

Macro numbers follow the fail bits of ``MBIST_STATUS``: tags 0 to 3, then
the recency memory (4), the counter memory (5) and the data macros from 6
(bank 0 low) to 13 (bank 3 high). The probes count an access at each rising
edge of the macro's own clock pin, so a gated clock with a high enable
counts only when it runs.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - outcome
   * - 2
     - ``llc_bist_collar.sv``, tag macro 0: the reset term of the collar's
       gate enable stuck at 0
     - Caught by ``macro-probe`` (``bist``). A stuck cell in tag macro 0
       sets its fail bit, and the core reset no longer clears it:
       ``MBIST_STATUS 0004 after a core reset that follows a failed run``.
       The copy removed the term from the collar of tag macro 0 alone.
   * - 13
     - ``llc_apb_core.sv``: the condition that ends ``wake`` inverted, so
       ``wake`` stays high after the first message
     - Caught by ``macro-probe`` (``idle``). The root gate stays open after
       the ``CORE_STATUS`` read of the start-up:
       ``fill of 6f3375d15: 210 clock edges at the macros while the bank is
       idle``.
   * - 25
     - ``llc_lookup.sv``: a data bank enabled at every cycle for its way held
       in stage 2
     - Caught by ``macro-probe`` (``idle``), first at the fill that starts
       the run: ``macro 6 enabled for 3 reads and 1 writes, expected 0 and
       1``.
   * - 28
     - ``llc_lookup.sv``: tag macro 2 written at every tag write, whatever
       the way
     - Caught by ``macro-probe`` (``idle``). The fill into way 0 also writes
       tag macro 2: ``macro 2 enabled for 1 reads and 1 writes, expected 1
       and 0``.
   * - 93
     - ``llc_apb.sv``: ``msg_window_q`` loaded at every ``pclk`` edge
     - Equivalent at the specified clocks. Outside ``presetn`` it takes
       ``MON_WINDOW`` as it stands, and that changes only with a send that
       loads the same value. Under ``presetn`` it can change no earlier than
       one ``pclk`` cycle (10 ns) after a send, and the core takes the
       message within three core cycles (3 ns) of the send. Only a core
       clock stopped for longer than a ``pclk`` cycle, with a message in
       flight and ``presetn`` low, would show it, and the specification's
       clocks do not stop.
   * - 94
     - ``llc_lookup.sv``: the recency memory also read for a LOOKUP
     - Caught by ``macro-probe`` (``idle``) at the LOOKUP: ``request 3 to
       6f3375d15: macro 4 enabled for 1 reads and 0 writes, expected 0``.
   * - 98
     - ``llc_count_mem.sv``: a BIST read of the counter memory also writes
       it
     - Caught by ``macro-probe`` (``bist``): ``BIST run: macro 5 enabled
       for 320 reads and 640 writes, expected 320 and 320``.
   * - 107
     - ``llc_monitor.sv``: the counter memory read at every cycle
     - Caught by ``macro-probe``, first by the assertion
       ``idle_macros_off`` of ``rtl/llc_checks.sv`` at 166 ns. With
       assertions off (``+verilator+noassert``) the probes catch it alone:
       ``macro 5 enabled for 6 reads and 0 writes, expected 0 and 0`` in
       ``idle`` and 953 reads against 320 in ``bist``.
   * - 90
     - ``llc_line_queue.sv``: ``slot_free`` stuck at 1 in ``slot_free &
       (enqueue | ~ring_empty)``, the victim buffer's ``incoming``
     - Equivalent to the design, by the argument below; no test can catch
       it. The victim buffer is built with ``DEPTH = 1``, so it has no
       ring and ``ring_empty`` is 1, and ``incoming`` is ``slot_free &
       enqueue`` in the design and ``enqueue`` in the mutant: the two differ
       only when an entry is enqueued while both slots hold one. The victim
       credit of ``llc_issue.sv`` starts at 2, is taken by every FILL and
       INVALIDATE that issues, and comes back when stage 2 finds no victim
       (``victim_release``) or when the victim leaves the buffer
       (``victim_dequeue``); a victim is enqueued only for an operation that
       holds a credit. The entries in the buffer are therefore never more
       than the credits taken and not returned, at most 2, and no enqueue
       meets two full slots. The argument was made by reading the RTL of
       89575b4; no formal proof or assertion checks it. The victim's credit
       now comes back in the cycle after it leaves the buffer
       (``victim_dequeue_q``), a cycle after its entry is freed, and the
       argument was read again on that RTL.
