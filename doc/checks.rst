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
       edges, IDCODE on the first ``tck`` edge
     - nine of ten patched copies of the RTL (initialization one row short,
       a ready flop or the root-gate enable without reset, the TAP reset
       through a synchronizer and others)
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
