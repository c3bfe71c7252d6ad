full_2: the balanced tree routed, and a whole sign-off run
==========================================================

The RTL of commit a9b45c9 and the placed database of run full_1 went on from
the clock tree with the flow of commit 643fbe5: the gate copies and the
balancing of run cts_4, ``repair_design`` after the tree, global and detailed
routing at 14 threads, the final stage and GDS. The signoff command then ran every check on ``build/flow/final.odb`` and
``build/flow/final.gds`` with ``--record``, with the macro power of run ir_1.

Routing
-------

Global routing ended with no overflow and 945,043 um of wire (938,780 um in
full_1). Detailed routing took 2 h 52 min at 14 threads and 35 GB, and
finished clean::

   iteration             violations   time
   0                         19,785   44 min
   1                          2,121   61 min
   2                          1,343   32 min
   3                             65   16 min
   guides tiles                   5    2 min
   stubborn tiles                 0    4 min
   Total wire length = 834425 um.

The first two passes ran beside a continuous-integration run in a clean clone
and an ECO trial (run eco_1), which took part of the machine; full_1's took 33
and 44 minutes.

Sign-off
--------

``signoff run signoff/llc_bank.toml --out build/signoff/llc_bank -j 10 --record``
took 65 min 30 s and ended::

   SIGNOFF FAIL llc_bank (not signed off): 22 passed; failed: sdc, constrained,
   exceptions; open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass; lines 99.4%, branches 98.6%, mutants 26 of 30 and 16 of 20
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass; gatesim 24 of 24; ``equiv`` compares the netlist with the
       copied clock gates against the synthesized one, 6 of 6
   * - placement, macros, grid, routing, drc, lvs, parasitics, corners
     - pass; the deck ran on 120 of 600 windows
   * - power
     - pass; 78.7 mW on the workload at TT, macros included (116.4 mW in
       full_1, which counted the macros' liberty power twice)
   * - ir
     - pass; 1.97% on VDD at ``u_count_mem.u_regfile`` and 1.95% on VSS,
       against 2.4% (full_1: 2.90% and 3.07%)
   * - sdc, constrained, exceptions
     - not judged: the audit timing session of mode ``func`` at SS had not
       finished after sign-off's 60-minute time-out (``openroad had not
       finished after 60 minutes``); in full_1 it took 69 minutes at ``-j 8``
       and passed, and this run had ``-j 10`` and the power-ratio simulations
       beside it
   * - slack
     - open; setup -167.7 ps at SS (145 of 27,621 endpoints, 4.72 ns in
       all), output setup -154.1 ps (92 of 1,125), hold -24.4 ps at SS (180
       endpoints) and -39.1 ps at FF (1,672 endpoints, 16.45 ns in all)
   * - electrical
     - open; 45 pins over the 320 ps slew limit at SS, worst 655 ps at the
       long-wire repeater ``wire4803``
   * - clocks
     - not judged, for the same time-out

The worst paths by class, in mode ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - path
     - slack (ps)
   * - setup, input to clock-gate enable, SS
     - ``fill_valid`` into ``u_core.u_intake.g_fill_entry[1].u_gate.u_icg_3``
     - -167.7
   * - setup, register to output, SS
     - ``u_core.u_victim_buffer.head_q`` to ``vict_addr[6]``
     - -154.1
   * - hold, scan link, FF
     - ``g_ring.g_entry[5].data_q[408]`` into ``data_q[388]/SI``
     - -39.1
   * - hold, scan link, SS
     - ``g_ring.g_entry[2].data_q[409]`` into ``data_q[404]/SI``
     - -24.4

Against full_1, setup moved from 2,068 failing endpoints (-221.4 ps, read
select into the response slots) to 145 at SS in mode ``func``. Read from the
check's endpoint table (``timing/func/SS/sta.tsv``), 80 of them are
write-data pins of the data macros, launched by
``u_core.u_lookup.stage4_fill_write_q`` (48) and ``u_mbist.bist_active`` (32),
since the balancing clocks the macros about 50 ps ahead of the registers; 18
are response-slot registers still fed from ``read_select``; 20 start at
``fill_valid``, mostly at the enables of the copied fill-skid and
request-skid gates. The victim outputs got worse (-68.5 to -154.1 ps), and
hold at FF rose from 219 to 1,672 endpoints: the copies of the response-queue
gates still have subtrees of three levels, with about 60 ps of spread at FF,
and the scan links inside them miss hold.
