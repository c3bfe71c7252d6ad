eco_4: the ECO stage of 8c99332 on the routed cts_7h
====================================================

What ran
--------

``make eco`` with the files of commit 8c99332 (the ECO stage of 47f39b9 with
the setup margin back to 0) on the routed database of run full_3 (``route.odb``
of cts_7h, RTL of 89575b4), at 14 threads, 86.9 minutes in all; its detailed
routing took 70.5 minutes, peaked at 32.5 GB and ended with 0 violations. Then
``make final gds`` (rc 0, about 10 minutes). The whole sign-off run that
followed (``--record``, ``-j 8``) had printed ``electrical`` OPEN (10 of 19
items) and ``slack`` OPEN (58 of 63) when the machine stopped; it recorded
nothing, and the database, its reports and the run's logs were lost with the
machine. The figures below are those that were read off the flow's reports
and the project's scripts before the stop; none of them comes from sign-off.

.. image:: eco_4.png

The flow's picture of the finished database (``final_routing``).

The ECO stage
-------------

- Clock offsets: 11, 6 and 7 clock-pin moves in three passes (skid-entry
  gates and their balancing chains, the leaf buffer ``clkbuf_leaf_41``, the
  victim buffer's slot-A clock leaves onto the clock gate's net). The stage's
  own estimate then put the ``clk`` port registers from -40.5 to +69.0 ps of
  the mean, 19 of them over 40 ps, the worst the response queue's
  ``data_q[42]``.
- Repair added 934 cells.
- After the reroute (the flow's extraction): setup -52.4 ps at SS on 210
  endpoints, -2,789.8 ps in all, the worst still ``stage4_fill_index_q`` into
  the write data of data bank 0 low; hold -2.2 ps at FF on one endpoint; 14
  pins over the slew limit.

Against eco_3 (sign-off, -54.1 ps on 133 endpoints, -2,021 ps in all), the
moves of the port registers' clock pins did not improve setup: the fill index
that feeds every write-data slice stays the worst path, which the ECO cannot
mend. That is the reason for the per-slice copies of the fill index in the RTL
of a5efe38 (run full_4).

On the final netlist
--------------------

- ``make scan-shift``: rc 0, every chain shifted without a wrong bit.
- ``make reset-sim`` on the final netlist: 0 of 4 cases, as on full_3; the
  cause (the APB request toggle's synthesized next state, read as unknown by
  four-state simulation) was found on this RTL and is fixed in a5efe38.
- ``make bist-netlist`` and ``scripts/design_figures.tcl`` were running when
  the machine stopped; they left no result.

A trial that is not in the flow: driver copies for the clock-pin slew
---------------------------------------------------------------------

On eco_3's routed database, an ECO script that gave the long leaf nets of the
tree a copy of their driver, each copy taking the registers of one part of the
net, brought the register clock pins over 55 ps at SS from 882 to 511 and the
worst from 167 to 150 ps. The copies hung on the net
``clknet_0_clock_ungated_regs`` raised its slew to 437 ps, and one register came
out 151 ps late, so the trial was dropped; it counts as a missed attempt at the
clock-pin slew limit (``signoff/pending``, ``clocks``). The script was not
committed.
