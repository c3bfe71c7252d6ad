full_4: the RTL of a5efe38 from an empty build through routing, and a whole sign-off run without the ECO stage
==============================================================================================================

What ran
------------

``make final gds`` on main (RTL and flow of a5efe38, which copies the fill
index per write-data slice, clears the APB request toggle in its own block and
sources the leaf buffers of ``flow/clock_leaves.tcl`` after the tree) from an
empty ``build/``, 8 threads to global routing and 14 for detailed routing. The
ECO stage stopped in its setup repair with GRT-0703 (below), so the finishing
steps (``do-finish``, ``do-gds``) ran on the route stage's database in
variant ``eco``, as in full_3, and ``signoff run signoff/llc_bank.toml
--record --out build/signoff/all -j 8`` ran every check on it with nothing
heavy beside it. ``runs/signoff.csv`` is recorded from this run.

.. image:: full_4.png

The flow's picture of the finished database (``final_routing``).

Stage times (flow logs): synthesis 1 min, floorplan 1.3 min, global placement
6.8 min (5,054 iterations), resize and detailed placement 3.5 min, clock tree
with the project's post-tree steps 11.3 min, global routing with repair 22.8
min, detailed routing 42.3 min at 14 threads (35.2 GB peak, 0 violations).

Sign-off
--------

SIGNOFF OPEN, 25 checks passed in 27.2 minutes; open: ``slack``, ``clocks``,
``electrical``. ``sdc``, ``constrained`` and ``exceptions`` passed all their
items, their audit sessions ending at 1,630 s.

.. list-table::
   :header-rows: 1

   * - figure
     - eco_3 (RTL 89575b4, with the ECO stage)
     - full_4 (RTL a5efe38, no ECO stage)
   * - setup, SS
     - -54.1 ps, 133 endpoints
     - -97.6 ps, 98 endpoints, -2,362 ps in all
   * - hold, SS / TT / FF
     - +3.0 / -3.9 (1) / -7.7 (1)
     - -10.2 (3) / -5.8 (6) / -18.0 (170)
   * - slew over 320 ps, SS
     - 3 pins, worst 339.3 ps
     - 227 pins, worst 589 ps at ``place15706/A``
   * - port registers from the mean (``clk``)
     - 59.5 ps SS (293 over 50 ps)
     - 61.5 ps SS, 73.4 TT, 79.7 FF (80 of 3,333 over), ``g_req_entry[0].wdata_q[117]``
   * - register clock-pin slew, TT
     - 169.4 ps, 733 of 12,513 pins over 60 ps
     - 146.2 ps, 52 of 12,520 pins over 60 ps
   * - power (sign-off ``power``)
     - 80.91 mW
     - 82.15 mW
   * - IR drop (sign-off ``ir``)
     - 1.98%
     - 1.98% (13.8 mV)
   * - wire length
     - 916,533 um
     - 967,060 um

Setup misses at SS by class (sign-off's endpoint slacks, func):

- ``u_core.u_victim_buffer.b_header_q`` into the enables of the write stage's
  entry gates and a few macro enables: -97.6 ps, 35 endpoints. New in this run.
- ``vict_ready`` into the victim buffer's ``out_data`` and ``victim_credit_q``:
  -63.4 ps, 30 endpoints (eco_3: -46.1 ps, 14).
- ``g_read_slice[].read_select_q`` and macro reads into the response queue's
  ``out_data``: -41.9 ps, 31 endpoints.
- Fill write and fill index into the high data macros' write data: -19.8 ps
  (3) and -8.4 ps (1). The fill index class, -54.1 ps on 109 endpoints in
  eco_3, is gone with the per-slice copies.
- ``fill_valid`` into ``root_enable`` -16.4 ps, ``fill_data`` into a fill
  entry -4.4 ps, ``rsp_ready`` into ``out_data`` -1.6 ps.

Hold: the worst at FF is ``stage4_set_q[6]`` into data bank 1 low's address
(-18.0 ps), 170 endpoints; at SS and TT, ``scan_in[13]`` into a trace row.

The clock-pin slew fell from 733 to 52 pins over 60 ps with the leaf buffers
after the tree (``flow/clock_leaves.tcl``); the worst, 146.2 ps, is a write
stage entry register.

The ECO stage on this database
------------------------------

``flow/eco.tcl`` of a5efe38 stopped in the setup repair's first iteration with
GRT-0703 (no segment of the routing at the pin). The repair's buffer removal
merges two nets and the incremental global router then finds no segment of
the merged route at the moved pin; the setup repair now runs with
``-skip_buffer_removal``. With that change the stage ran on a copy of the
routed database in a scratch work folder (repair at 6 threads, routing at 14):

- before (flow extraction): setup -97.6 ps at SS on 93 endpoints, hold -18.0
  ps at FF on 174, 248 slew pins; ``clk`` port registers -45.5 to +79.7 ps of
  the mean.
- after repair (estimated): setup -78.5 ps on 33 endpoints, hold 0, 3 slew
  pins; 559 cells added, 12 resized, 69 swapped to another vt.
- after the reroute of every net (42.9 min, 33.4 GB, 0 violations, flow
  extraction): setup -102.3 ps on 125 endpoints, hold 0 at SS and FF, 23 slew
  pins.

The finishing steps and sign-off did not run on the ECO's result. The ECO
clears hold and most slew pins but not setup, whose worst class (the victim
buffer's header into the write stage's gate enables) needs a change of
structure, not repair.

On the final netlist
--------------------

- ``make reset-sim RESET_SIM_NETLIST=build/flow/final.v``: pass, 4 of 4 cases
  (5 s). The four-state failure of full_3 and eco_4 is gone with the request
  toggle's own clear block.
- ``make scan-shift``: pass, 16 chains, 949 shifts on ``clk`` and ``pclk``.
- ``make bist-netlist``: pass, three runs, all 14 macros in four groups
  (Verilator, no timing annotation).
- ``make power-ratio``, ``ir-loads``, the views and ``scripts/design_figures.tcl``
  were not run on this database.
