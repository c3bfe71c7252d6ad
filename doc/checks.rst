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
       followed at the TAP pins, and both runs must end with done set and
       all 14 macro fail bits clear, with ``BENCH PASS``
     - a read bit stuck at 1 in data bank 2 low (``BIST_FAULT``), reported
       as that macro alone
   * - ``scripts/scan_shift.py``
     - ``scan-shift``
     - a pattern flushed through all 16 chains of a netlist, with each
       chain's length and inversion checked at ``scan_out``
     - a chain link cut in the middle of chain 7, a chain file one flop
       short, a truncated netlist
   * - ``scripts/check_floorplan.tcl``
     - ``check-floorplan``
     - flow settings and placed database against the floorplan and scan
       targets: outline, utilization, macro orientation and columns, halos,
       pin sides, routing and supply layers, and 16 chains traced from
       ``scan_in`` to ``scan_out`` holding every scan flop, each in its own
       domain, core chains within one flop of each other
     - a flow configuration with M9 signals and 70% utilization, a database
       with one macro flipped, the floorplan before the chains are stitched
   * - ``scripts/design_figures.tcl``
     - 
     - placed cells, utilization, SLVT share (at most 35%), flops behind
       clock gates (at least 92%)
     - a copy of the placed database with every cell swapped to SLVT
   * - ``scripts/clock_report.tcl``
     - ``clock-report``
     - reports, at SS and at FF, the clock tree and hold buffers, the mean
       insertion delay of ``clk`` at the registers, their spread, the offset
       from that mean of the registers on the mesh-stop and home-agent ports
       and of the macro clock pins; it has no bar of its own, since the
       ``clocks`` check of sign-off judges the port registers
     - the placed database, before the clock tree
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
     - ``ir-grid``
     - grid-only static IR drop per rail on the floorplan, at the workload
       and for each BIST group, at most 2.4%, with sign-off's standard-cell
       and liberty macro power and the project's macro figures
     - the floorplan of the first power grid (3.02% on VSS); a macro power
       file that adds the whole rated power to the liberty power (2.94% on
       VSS)
   * - ``scripts/power_ratio.tcl``
     - ``power-ratio``
     - standard-cell power at idle and at a quarter of the request rate as
       a share of full load (at most 15% and 40%), and the flops clocked in
       every cycle of the quarter-rate run
     - one trace given for all three loads
   * - ``model/Makefile``
     - ``model``
     - the Murphi models of the messages and of the pipeline; each rule
       switched off alone must give a counterexample
     - every switched-off variant is such a bad input

Directed bench runs
-------------------

The bench is judged by the ``bench`` check of sign-off, which runs it on the
RTL and on the netlists. The cases below guard the resets and the test port.
Each is part of the named run of ``tb/llc_bench_pkg.sv`` and was seen to fail
on the input given.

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
   * - ``bist``
     - ``MBIST_STATUS`` reads 0 after start-up and after a core reset that
       follows a finished run
     - an RTL copy whose core reset leaves ``done`` set (``MBIST_STATUS``
       0001 after the core reset)

Surviving mutants
-----------------

The ``mutants`` check of sign-off, run on the RTL of c539c3f, caught 26 of 30
mutants over all modules and 16 of 20 in control logic, against bars of 26
and 14. The eight survivors below change nothing that the ports show, or show
only from a power-up state that the check's simulation never starts from, so
no bench case can catch them.

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - mutant
     - change
     - why no input sequence tells it apart
   * - 2
     - ``llc_bist_collar.sv``, tag macro 0: the reset term of the collar's
       gate enable stuck at 0
     - The fail flop is cleared only at compare or clear edges. It can be set
       only by a compare that fails, which a fault-free memory never gives.
       From all-zero flops it starts clear, and from all-one flops the first
       edge is a clear edge. Only a random power-up state shows it, as a fail
       bit in ``MBIST_STATUS`` before the first run, which the ``bist`` run
       checks.
   * - 13
     - ``llc_apb_core.sv``: the condition that ends ``wake`` inverted, so
       ``wake`` stays high after the first message
     - ``wake`` is only a term of the root-gate enable, which then stays on.
       Every event that can change a register behind the root gate is itself
       a term of that enable, so those registers hold their values while it
       is off. An open gate costs clock power only.
   * - 25
     - ``llc_lookup.sv``: a data bank enabled at every cycle for its way held
       in stage 2
     - The extra accesses are reads, since write enables are unchanged. A
       bank's read data is taken only in the cycle after an access issued for
       it, and an extra read changes it at the edge that ends that cycle.
   * - 28
     - ``llc_lookup.sv``: tag macro 2 written at every tag write, whatever
       the way
     - The macro is written with both entries as read two cycles earlier.
       No tag write can reach that set in between, because an operation
       behind a change of the same set waits one cycle and the cycle of the
       write is reserved.
   * - 93
     - ``llc_apb.sv``: ``msg_window_q`` loaded at every ``pclk`` edge
     - Outside ``presetn`` it takes ``MON_WINDOW`` as it stands, and that
       changes only with a send that loads the same value. Under
       ``presetn`` it can change no earlier than one ``pclk`` cycle after a
       send, and the core has taken the message three core cycles after the
       send.
   * - 94
     - ``llc_lookup.sv``: the recency memory also read for a LOOKUP
     - A LOOKUP's positions are never loaded into stage 2, and every
       operation that loads them reads the memory in the cycle before.
   * - 98
     - ``llc_count_mem.sv``: a BIST read of the counter memory also writes
       it
     - The write carries the expected value of the read to the same row,
       which a fault-free memory already holds, and the read returns the old
       word.
   * - 107
     - ``llc_monitor.sv``: the counter memory read at every cycle
     - Read data and the row register are used only in the two cycles after
       a sample or sequencer read, which read in both designs, and the bypass
       compares are masked in every other cycle.
