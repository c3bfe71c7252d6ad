audit_1: why sign-off's audit timing session runs over an hour
===============================================================

Besides its timing session, sign-off opens a second OpenROAD session for
each mode at SS, the audit session, whose findings feed the checks
``clocks``, ``sdc``, ``constrained`` and ``exceptions``. In run full_1 the
session of mode ``func`` took 69 minutes. In run full_2 it was stopped at
the 60-minute time-out, so those four checks were not judged::

   openroad had not finished after 60 minutes (patience = 3 triples every time-out)

In the same run the audit sessions of ``shift`` and ``bist`` finished after
57.6 and 59.3 minutes. This record finds where the time goes, on the routed
database of full_2 (``flow/final.odb``) with ``constraints/llc_bank_func.sdc``
and sign-off's extraction at SS (``parasitics/SS.spef``). The audit script
itself was read but not run.

Where the time goes
-------------------

The session loads the design and the constraints, then traces every port on
its own: a path search from each input (``find_timing_paths -from``) and to
each output (``-to``). It does this twice, once without the exceptions and
once with them, and in between makes one or two searches for each of the 14
exception commands. Its partial output of full_2 (``audit.tsv``) shows how
far it came. Loading took 2 minutes 44 seconds. When it was stopped, the
first pass had covered all 2,302 ports that have paths, and the second had
reached ``scan_out[2]``, the 1,740th of them, with only 3 of its 1,177 inputs
left. The session was thus a few minutes short of its end.

``scripts/port_search_times.tcl`` times one such search for every port in a
session of its own, on one thread, with the same database, constraints and
parasitics. Its worst setup slack, -167.7 ps, is sign-off's. The sweep of
1,188 inputs and 1,127 outputs took 39.6 minutes on the shared machine (load
about 12 to 16 on 15 cores):

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - time of one pass (s)
     - one search (ms)
   * - ``fill_data``
     - 512
     - 956.6
     - 1,249 to 3,522, mean 1,868
   * - ``req_wdata``
     - 512
     - 947.3
     - 1,294 to 5,533, mean 1,850
   * - ``fill_addr``, ``req_addr``
     - 78
     - 134.1
     - 1,039 to 2,553
   * - ``pwdata``, ``paddr``
     - 44
     - 75.1
     - 1,492 to 2,250
   * - ``scan_in``
     - 16
     - 32.2
     - 1,625 to 3,027
   * - the other 26 inputs
     - 26
     - 49.5
     - 1,617 to 2,592
   * - every input
     - 1,188
     - 2,195.8
     - median 1,741
   * - every output
     - 1,127
     - 0.5
     - 0 to 46

One pass over the inputs takes 36.6 minutes here, and the audit makes two.
The outputs cost nothing. Loading took about 2.5 minutes in the same kind of
session (the constraints 51 s, the parasitics read again 33 s, the first
full search 28 s), and the searches over every path end that the session
also makes took 0.7 to 5.8 s each. In full_2's session the inputs that it finished
took about 1.45 s each, so the whole session needs about 62 minutes on a
quieter machine, and over 75 minutes at the load of this sweep.

Cause
-----

A search with ``-from`` or ``-through`` costs about the same whatever it
starts from and however far its paths reach, so the timer in effect
propagates the arrivals of the whole graph again for each one. A search
with only ``-to`` reads the arrivals that are already there. Single searches from a
session with the same inputs:

.. list-table::
   :header-rows: 1

   * - search
     - time (ms)
   * - ``-from req_wdata[1]``, two endpoints
     - 1,535
   * - ``-from psel``, 111 endpoints
     - 1,813
   * - ``-from`` all 512 bits of ``req_wdata`` at once
     - 1,672
   * - ``-from`` all 1,188 inputs at once
     - 2,838
   * - ``-through`` one register data pin
     - 1,573
   * - ``-from`` one register clock pin
     - 3,059
   * - ``-to`` one register data pin
     - 11
   * - ``-to rsp_data[5]``
     - 9
   * - no filter
     - 3,168

The time of a pass is therefore the number of inputs times one propagation
over about 50,000 cells. The design contributes its 1,188 inputs, of which
the two 512-bit data buses of the mesh stop and the home agent are 1,024.
The constraints contribute nothing measurable:

- No input reaches the reference pin of its own input delay, so none gates
  or selects a clock ahead of it (``reference_fanin`` is 0 for every port).
  ``scan_en`` and ``test_mode`` are held by case analysis and have no path.
- The size of a port's fan-out does not matter, as ``psel`` shows.
- Input delays counted from the clock alone, without a reference pin (a
  copy of the constraints in ``build/``), gave the same times: 1,353 and
  1,682 ms for ``req_wdata[1]`` and ``req_wdata[2]``, against 1,535 and
  1,417 ms.
- The audit's own settings (on-chip variation, recovery and removal checks,
  clock-gating checks) left a search at 1,663 to 1,784 ms.
- Exceptions split no bus, since this session traces every bit alone
  anyway. Only sign-off's early run traces the bits of a bus together.

Fix
---

The ports are the interface of the specification, and no constraint lowers
the cost of a search, so the session cannot be made shorter from the
project's side. The proposal is a ``patience`` of 2 at the top level of
``signoff/llc_bank.toml``, which doubles every tool's time-out to 120
minutes, with this reason: "the audit timing session traces each of the
1,188 input ports alone, twice, at 1.4 to 1.9 s a search on the routed
database, 62 to 75 minutes for mode func at SS, with shift and bist at 58
and 59 minutes in run full_2 (runs/audit_1.rst)". It also lets a hung tool
run twice as long before it fails.

.. list-table::
   :header-rows: 1

   * - session
     - full_1
     - full_2
     - measured here
     - with patience 2
   * - audit, ``func`` at SS
     - 69 min
     - stopped at 60 min, about 3 inputs of the second pass left
     - 2 x 36.6 min of input searches, plus loading
     - not run; time-out 120 min
   * - audit, ``shift`` and ``bist`` at SS
     - finished
     - 57.6 and 59.3 min
     - not measured
     - not run

Not checked
-----------

The change to ``signoff/llc_bank.toml`` is left to its owner, and sign-off
was not run with it, so the four checks are still unjudged on full_2. The
times above come from one thread on a shared machine and vary with its load
by about a third. The modes ``shift`` and ``bist`` were not timed here.
