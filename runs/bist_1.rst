bist_1: memory BIST, scan shift and reset simulation on the final netlist
=========================================================================

The hand-off asks for BIST simulated on the final netlist. This record runs
the bench's BIST run, the scan shift simulation and the four-state reset
simulation on the netlist of run full_2 (``flow/final.v``, written from the
routed database, with the RTL of a9b45c9). Every run here is without delays.

Memory BIST
-----------

``make bist-netlist`` builds the bench (``tb/``, ``model/llc_ref.sv``) around
the final netlist in Verilator 5.046 and runs ``+test=bist +period_ns=1.0``.
The cells are their Liberty functions (``build/activity/cells``, the same
models as the activity runs), and the 14 macros use the project's models
in ``model/mem``. A second top module follows the TAP from its pins, as a
tester would, and prints every ``MBIST_STATUS`` word that the bench shifts
out, so no register inside the netlist is probed. The check passes when the
bench ends with ``BENCH PASS`` and both BIST runs of the bench end with done
set and all 14 macro fail bits clear.

Verilator ignores specify blocks and reads no SDF. Icarus, which can read
SDF, does not compile the bench: it stops at the unpacked structures of the
reference model and the bench package, and at their classes. The run is
therefore zero-delay, with no annotation from the final parasitics, and
shows function only. The timing of the BIST paths is judged by sign-off's
``slack`` check of mode ``bist``, which in full_2 misses setup by 167.7 ps
at SS on 145 endpoints.

The bench's figures are the same as those of sign-off's RTL bench in full_2
(``bist_start_cycles`` 12, ``bist_cycles`` 11,043)::

   FIGURE bist_start_cycles 12
   MBIST_STATUS 0001 at 14137.1 ns: done 1 fail 0, failing macros: none
   FIGURE bist_cycles 11043
   MBIST_STATUS 0001 at 25507.1 ns: done 1 fail 0, failing macros: none
   requests 50, fills 69, responses 50, victims 5, cycles 25915
   BENCH PASS
   bist netlist: PASS, 2 runs, all 14 macros in 4 groups

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - result on the final netlist
   * - 0
     - data bank 0 low and high, tag macro 0, recency memory
     - pass
   * - 1
     - data bank 1 low and high, tag macro 1, counter memory
     - pass
   * - 2
     - data bank 2 low and high, tag macro 2
     - pass
   * - 3
     - data bank 3 low and high, tag macro 3
     - pass

The simulation took 51 s for 26 us of simulated time, after a build of
5.5 minutes on two threads.

A planted fault
---------------

``scripts/bist_netlist/fault_models.py`` copies the four macro models into
``build/bist_netlist/models`` with one change: a read bit that is stuck at 1
in the instances whose name holds the plusarg ``+bist_fault``. Without the
plusarg the copies behave as the models, so the passing run above used them
too. With ``make bist-netlist BIST_FAULT='g_data[2].u_low_mem'
BIST_FAULT_BIT=37`` the fail bit of data bank 2 low rose when group 2 ran,
and the first run ended with ``MBIST_STATUS`` 0x1003, which names that macro
alone::

   BIST FAULT bit 37 of llc_bist_top.bench.dut.g_data[2].u_low_mem.u_ram.unnamedblk2 stuck at 1
   MBIST_STATUS 1000 at 8897.1 ns: done 0 fail 0, failing macros: data 2 low
   MBIST_STATUS 1003 at 14137.1 ns: done 1 fail 1, failing macros: data 2 low
   group 2: fail
   bist netlist: FAIL: failing macros: data 2 low
   bist netlist: FAIL: BENCH FAIL MBIST_STATUS 1003 after a run on good memories (cycle 14137, time 14137000)

The other 13 macros and groups 0, 1 and 3 read pass, and make stopped with
an error.

Scan shift
----------

``make scan-shift`` on the same netlist and ``flow/scan_chains.json`` of
full_2 runs Icarus with the kit's RVT cell models (the LVT and SLVT cells
mapped to them) and 20 ps on every flop output. It passed::

   chain  0  clk    816 flops  u_core.u_victim_buffer.g_slot[0].data_q[7]$_DFF_P_ .. u_core.u_victim_buffer.g_slot[1].data_q[267]$_DFF_P_
   chain 15  pclk   110 flops  u_apb.prdata_q[15]$_SDFFE_PN0P_ .. u_apb.msg_clear_q$_DFFE_PP_
   chain 15: 835 shifts checked, 0 wrong
   scan shift: PASS, 16 chains, 944 shifts on clk and pclk

Chains 0 to 10 hold 816 flops, chains 11 to 14 hold 815 and chain 15 (on
``pclk``) 110.

Reset simulation
----------------

The reset simulation named its internal signals by their RTL hierarchy. They
are now probes in an include file, ``scripts/reset_sim/rtl/llc_reset_probes.svh``
for the RTL, and for a netlist written by
``scripts/reset_sim/netlist_probes.py``: macros by instance, clock-gate
enables and ``bist_run`` by net, and the registers whose nets synthesis
renamed at their flops. Synthesis kept nine flops for the 14 bits of
``bist_en``, one for each set of bits of equal function, so that probe is
nine bits wide and is checked only for zero. ``make reset-sim
RESET_SIM_NETLIST=build/flow/final.v`` runs the same four cases in Icarus
with the Liberty cell models, from all-X::

   case 1: pass, req_ready at edge 132, fill_ready at edge 132 (limit 134), 512 tag, 128 recency, 64 counter rows written
   case 2: pass, ready at edges 132 and 132, 2 requests dropped in reset, rows rewritten, first-edge fill and read served
   case 3: pass, 59 requests answered across it, defaults resent to the core, core status read in 4 wait states, write behind a write in 1
   case 4: pass, idcode 10001001
   result: pass (15 s)

A copy of the netlist whose core reset synchronizer no longer sees ``rst_n``
failed all four cases (``req_ready`` and the clock-gate enables unknown),
and one with the MBIST gate-enable net renamed stopped at the probes. On the
RTL the cases still pass, and still fail on a copy whose initialization
stops one row short (``tag macro 0 has 1 rows not initialized, first 127``).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL of a9b45c9
     - final netlist of full_2
   * - BIST through the TAP
     - pass in sign-off's bench, 11,043 cycles
     - pass, 11,043 cycles, 14 of 14 macros and 4 of 4 groups
   * - BIST with a stuck bit in data bank 2 low
     - not run
     - fails, naming that macro alone
   * - scan shift
     - not applicable
     - 16 chains, 944 shifts, no wrong bit
   * - reset simulation
     - 4 of 4 cases
     - 4 of 4 cases, the same cycle counts

Not checked
-----------

No run here has delays, so none shows a timing fault. The macros are the
project's zero-delay models, and only one stuck-at-1 read bit was planted.
The scan run shifts a pattern through the chains and captures nothing. In
the reset simulation a clock gate whose enable latch is still unknown passes
0 to X edges, which Icarus takes as rising edges, as it does on the RTL.
