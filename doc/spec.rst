Specification of llc_bank
=========================

The bank is one 64 KB slice of the 16 MB shared last-level cache of a 64-core
server processor. The cache is built from 256 such banks and serves 16 clusters
of four cores. Each bank sits behind a mesh stop, which sends it requests and
takes its responses, and works for the home agent of its address range, which
handles misses and coherence, sends fills and takes victims. The bank answers
hit or miss, reads and writes lines, installs fills and returns the lines they
displace. It makes no coherence decision of its own.

The bank holds 1,024 lines of 64 bytes in 128 sets of eight ways. It issues
one operation per clock at 1.0 GHz (SS, 0.63 V, 100 C), and returns one line
per clock when traffic is spread over its four data banks. Every issued
operation owns the tag memories in its issue cycle and the data banks two
cycles later, so the banks never conflict and no arbitration is needed between
them. An access-pattern monitor samples the request stream and sets, for each
of the 16 requesters, the recency position at which that requester's fills are
inserted.

The block is implemented flat in ASAP7 as one level, ``llc_bank``, with 14
SRAM macros and about 50,000 placed cells. What is seen at the ports and
registers is specified in *Interface of llc_bank* and is not repeated here.

Address split
-------------

The set index and the tag are defined in *Interface of llc_bank*, section
Addresses. Inside the bank the fields are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - field
     - source
     - use
   * - set
     - ``addr[12:6]``
     - row of every tag macro and of the recency memory
   * - tag
     - ``addr[41:13]``
     - compared with the eight entries of the set
   * - way
     - hit vector, or the victim choice of a FILL
     - tag macro ``way[2:1]``, entry half ``way[0]``, data bank ``way[2:1]``
   * - data row
     - ``{way[0], set}``
     - row of both macros of the data bank
   * - sample
     - ``set[2:0]`` = 0
     - READ and WRITE requests to these 16 sets feed the monitor

The partial tag of a sample is the one given in *Interface of llc_bank*,
section Access-pattern monitor. It folds all 29 tag bits because a system that
selects banks with address bits 20:13 leaves tag bits 7:0 constant within a
bank.

Memories
--------

Every macro sits behind a wrapper that also holds its BIST collar (input
multiplexer, read compare and a sticky fail bit). All signal pins of these
macros lie on one edge on M4, which is the west edge in R0. Read data appear
after the enabled clock edge and hold until the next enabled read. On the two
register files a read and a write of the same row in one cycle return the old
data, and the callers bypass. The kit ships no model for ``fakeram7_128x64``
and register-file models that differ from their LEF, so the project's models
follow the LEF pin lists.

.. list-table::
   :header-rows: 1
   :widths: 11 19 6 13 51

   * - role
     - macro
     - count
     - size (um)
     - organization
   * - tags
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.60
     - one port, row = set. Macro k holds way 2k in bits 31:0 and way 2k+1 in
       bits 63:32, each entry ``{parity, state[1:0], tag[28:0]}`` with even
       parity. There is no write mask, so a tag write rewrites both entries.
   * - recency
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.60
     - one read and one write port, row = set. The position of way w is in
       bits ``[3w+2:3w]``, and bits 63:24 are zero.
   * - data
     - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.00
     - one port, row = ``{way[0], set}``. Bank b holds ways 2b and 2b+1 in two
       macros, low (line bits 255:0) and high (line bits 511:256).
   * - counters
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.00
     - one read and one write port with a bit mask. Counter k (k = 0 to T) of
       requester r is in row ``3r + k/4``, bits ``[16(k%4)+15:16(k%4)]``.
       Counter k < T counts stack distance k+1 and counter T the samples not
       found. Rows 48 to 63 are unused and are zeroed at initialization.

The macros take 24,304 um2 together. Their timing views are typical only (see
SRAM timing budget below).

Pipeline
--------

Cycles are counted from the issue cycle t. The accept edge e ends cycle t-1,
and every later cycle t+k ends at edge e+k+1.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - ends at
     - work
   * - t-1
     - e
     - ``valid`` and ``ready`` high, skid entry written at e
   * - t
     - e+1
     - issue choice, tag read of all four macros (or the tag write of the
       operation issued at t-2), recency read
   * - t+1
     - e+2
     - parity and compare of the eight entries, hit vector and state, early
       victim (lowest failed way, else lowest invalid way), reservation,
       monitor sample, tag row and recency row registered
   * - t+2
     - e+3
     - recency positions with bypass, victim choice, recency write, tag
       write when the operation changes a tag entry, data bank read or the
       write of a WRITE hit
   * - t+3
     - e+4
     - bank data into the response output register, its skid slot or a
       ring entry, victim into the victim buffer
   * - t+4
     - e+5
     - ``rsp_valid`` sampled high at e+5, data write of a FILL

Issue
   In cycle t the issue logic takes nothing if the slot is reserved, else the
   oldest waiting FILL if it may issue, else the oldest request if it may
   issue. Every term it reads is a flop output. The request's terms are
   evaluated for both request skid entries, and the skid's read pointer
   selects among the two results, so that the pointer does not pass through
   the set compares on its way to the issue decision.

   .. list-table::
      :header-rows: 1
      :widths: 55 20 25

      * - term
        - holds back
        - flops compared
      * - slot reserved by the operation issued at t-2
        - everything
        - reservation flag of stage 2
      * - the operation issued at t-1 is a FILL, WRITE or INVALIDATE of the
          same set
        - FILL, request
        - stage 1 opcode and set
      * - no response credit
        - request
        - response credit counter
      * - no victim credit
        - FILL, INVALIDATE
        - victim credit counter
      * - the set matches a FILL or INVALIDATE in stage 1 or 2, a victim in
          stage 3, or a victim-buffer entry not yet accepted
        - request
        - three stage sets, two entry sets
      * - a FILL waits in its skid buffer
        - request
        - fill skid count

Reserved slot
   An operation that changes a tag entry (every FILL, a WRITE hit to a line
   not in M, an INVALIDATE hit) reserves the slot at t+2. The need is known
   from the compare at t+1 and is registered, so the issue logic at t+2 reads
   a flop. The operation writes its tag row in cycle t+2, which is the
   reserved slot's tag cycle, and a FILL writes its data at t+4, which is that
   slot's bank cycle. The row written is the row read at t with one entry
   replaced. A FILL that is discarded still holds its reserved slot, which
   then does nothing.

Interlock
   An operation is not issued in the cycle after a FILL, WRITE or INVALIDATE
   of the same set, decided by opcode because the compare result is not yet
   known. Together with the reserved slot this keeps the tag row read at t
   current until its write at t+2, and every operation sees every earlier
   tag write.

Recency bypass
   Recency is bypassed, not interlocked. The operations issued at t-1 and t-2
   write their positions at the ends of t+1 and t, after or at the same edge
   as the read of the operation issued at t. The update at t+2 therefore
   takes the positions from the stage 3 register (issued at t-1) when its set
   matches, else from the stage 4 register (issued at t-2), else from the
   recency row registered at t+1. The set-equality flags are formed at t+1
   and registered, so the bypass at t+2 is one three-way multiplexer ahead of
   the position update. The victim choice of a FILL uses the same bypassed
   positions.

Write data and fill data
   A WRITE's line is copied from its skid entry into write-data staging and
   moves with the operation to its bank write at t+2, because the skid entry
   is free again from e+1 and can be rewritten before t+2. Staging has two
   entries used in turn. The entry under the staging pointer takes the head's
   line in every cycle in which the head is a WRITE, issued or not, and the
   pointer moves on when the WRITE issues. That entry's last WRITE issued
   before the other entry's, at least two cycles earlier, so its bank write
   is done by the time it is overwritten. The gate enables are then skid
   registers alone, with no term from the issue checks. A FILL
   keeps its skid entry until its data write at t+4, so the fill skid entries
   are also the fill data buffer.

Credits
   The response queue holds eight responses: the output register (slot A),
   whose flops drive the ``rsp_`` ports, a skid slot (slot B) behind it, and
   a ring of six entries behind both. The entry that arrives next is the
   oldest ring entry, else the one from the lookup pipeline, and it is taken
   only when one slot was empty at the start of the cycle. Slot A loads when
   it is empty or is being taken, from slot B when B is full and otherwise
   with the arriving entry. Its gate opens whenever an entry arrives or both
   slots are full, and ``rsp_ready`` chooses between hold and load at its
   data inputs. While ``rsp_ready`` is low with both slots full, the 522
   flops of slot A are therefore clocked in every cycle to hold their value,
   and the 550 of the victim buffer's slot A while ``vict_ready`` is low. Slot B is clocked with every entry that arrives while A is
   full, and its valid decides whether the entry is kept. The data selects
   ahead of the hold are registered state, and ``rsp_ready``, which arrives
   late from the port, reaches only the slot valids and the hold select of
   slot A, never a gate enable. A request takes a response
   credit at issue and returns it when its response is taken, five cycles
   later at the earliest, so eight credits sustain one response per cycle.
   The victim buffer is the same with its two slots and no ring. A FILL or
   INVALIDATE takes a victim credit at issue and returns it at t+2 when it
   makes no victim, else in the cycle after the victim is taken, through the
   register that also drops the issue logic's copy of the victim's set (below),
   so that ``vict_ready`` reaches no credit adder.

Victim-buffer hold
   A request whose set matches a FILL or INVALIDATE in flight, or a victim not
   yet accepted on the victim channel, waits at issue. Without the hold a READ
   that misses because its line was just evicted could answer the mesh stop
   before the dirty victim reaches the home agent, and the requester would
   fetch stale data. The hold ends when ``vict_valid`` and ``vict_ready``
   transfer the victim, which is why the home agent must accept victims
   without waiting for a response. For the hold on a victim in the buffer
   the issue logic keeps its own copy of the victims' lines and dirty bits,
   two entries in enqueue order, because the buffer's header registers lie on
   the south edge. An entry is written as its victim is enqueued and dropped one cycle
   after its dequeue, through a register, so ``vict_ready`` reaches no set
   compare and the hold ends one cycle after the transfer. The victim
   credits keep at most two victims between issue and that drop.

Fill discard
   A FILL whose data predates a dirty copy of its line in the bank is
   discarded (*Interface of llc_bank*, section Operations, FILL step 1).
   Each fill entry of the intake holds a stale mark. From the edge at which
   the fill is accepted, the entry compares its line in every cycle with the
   dirty victims held in the issue logic's copy of the victims, the one being
   enqueued and the one taken in the cycle before, and a match sets the mark.
   The fill offered at the port is marked, until it is accepted, by a dirty
   victim of its line taken while it is offered, and the entry takes that
   mark at acceptance. The offer's mark has no reset, because the home
   agent may keep an offer through a core reset, and it clears when the
   offer ends. The copy holds a victim until one cycle after its
   transfer, so the marks cover every dirty victim made before the FILL
   issues and every one taken from the edge before the fill is first
   offered. The entry holds the FILL until its data write, and the compare
   at t+1 reads its mark beside the M hit. Only the offer compares with a
   port, and no compare lies on the issue path. The stale bit travels with the FILL to t+2, where the
   FILL writes no tag, moves no position and makes no victim.

Bank datapath
   Each data column handles one half-line. Its bank write data are the
   staged WRITE line (from the north band) or the fill line (from the south
   band). The outputs of its four macros are combined by a response select
   and a victim select, each registered at t+2 from the bank vector and the
   operation's need for the data, into response data going north and victim
   data going south, one and-or level each. These four 256-bit buses run north to south in the column's
   channel.

   The column is cut into four slices of 64 bits. Because a macro's pins lie
   in bit order along its edge, a slice occupies about a quarter of the pin
   edge of every macro. Each slice has its own registered copy of the
   response select, of the victim select and of the fill-write flag behind
   the write select, eight copies of each. A further copy of the fill-write flag drives the bank
   enables and the bank address. The copies carry the ``keep`` attribute,
   which stops synthesis from merging registers with equal inputs, so no
   register drives a select over the whole line.

Access-pattern monitor
----------------------

The monitor's behaviour is specified in *Interface of llc_bank*, section
Access-pattern monitor. It is built as a three-stage sample pipeline and a
sequencer that shares the counter memory with it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - stage
     - cycle
     - work
   * - sample
     - t+1
     - the lookup stage offers a sample for a READ or WRITE with
       ``set[2:0]`` = 0, with the requester and the partial tag
   * - s1
     - t+2
     - The sample is dropped if the sequencer is active. Otherwise the
       requester's trace row is selected, its T entries are compared, the
       sample moves to the top, and the requester's sample count is updated
       and compared with ``MON_WINDOW``.
   * - s2
     - t+3
     - counter memory read of row ``3r + k/4``
   * - s3
     - t+4
     - The counter field is incremented (saturating) and written back with
       a field mask. A sample right behind another on the same counter takes
       the value just written instead of the memory's old data.

Trace arrays
   Each requester has a row of T entries of 12 bits and a used bit per entry,
   in flops behind one clock gate opened by that requester's samples. Entries
   are empty after initialization because the used bits are cleared. Row
   select, T compares, the priority and the shift form a loop of one cycle.

Sequencer
   The sample that ends a window starts the sequencer in the cycle after its
   s1. The sequencer runs for the time given in *Interface of llc_bank*,
   section Access-pattern monitor, and owns the counter memory throughout.
   Every sample that reaches s1 meanwhile is dropped and counted, so no other
   window can end while it runs.

   .. list-table::
      :header-rows: 1
      :widths: 18 12 70

      * - step
        - cycles
        - work
      * - start
        - 1
        - requester latched
      * - read
        - T+3
        - Counters are read one per cycle, T-1 down to 0 and then T, with
          the requester's ``N_prev`` and ``CWA_prev`` selected in the first
          cycle. Each counter reaches the sequencer two cycles after its
          read and is written back divided by four through the s3 write path.
      * - sum
        - overlapped
        - a running total adds each counter and the weighted sum adds the
          running total, which gives ``N`` and the sum of (k+1) x C(k)
      * - scale
        - 5
        - lambda x C(T) added by shift and add over the bits of
          ``MON_LAMBDA``
      * - compare
        - 20
        - ``CWA x N_prev - CWA_prev x N`` formed bit-serially from the low
          bits of ``N_prev`` and ``N``, keeping only its sign
      * - update
        - 1
        - The position moves one step toward 7 when the difference is not
          negative, else toward 0. ``CWA_prev``, ``N_prev`` and the position
          are stored.

   ``CWA`` needs 23 bits and ``N`` 20 bits for every T from 6 to 10, since
   ``N`` is at most 11 x 65,535 and ``CWA`` at most (55 + 20) x 65,535.
   ``CWA_prev``, ``N_prev`` and the insertion position of each requester are
   held in flops behind one gate per requester, opened only at its window
   end.

Clocking and clock gating
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - clock
     - frequency
     - clocks
   * - ``clk``
     - 1.0 GHz
     - the core: an always-on branch, and through the root gate the tree
       ``clk_core`` with all macros and group gates (100 MHz in scan
       shift)
   * - ``pclk``
     - 100 MHz
     - the APB slave and the APB side of its crossings
   * - ``tck``
     - 100 MHz
     - the TAP and the ``MBIST_CTRL`` and ``MBIST_STATUS`` registers

The three clocks are asynchronous to each other. All gates are the
``llc_clock_gate`` wrapper around an ASAP7 integrated clock gate.

Always-on branch
   The always-on branch of ``clk`` clocks the intake control (ready, counts,
   pointers), the credit counters, the fill discard's marks and the valid
   bits and pointers of the issue logic's copy of the victims, the reset
   synchronizer, the core side of every synchronizer, the root-gate enable
   register and, each through its own gate opened by its accept strobe, the
   entries of both skid buffers. The lines and dirty bits of the copy of the
   victims are clocked through a gate for each entry, opened by its enqueue,
   and the line of the victim just taken through a gate opened by the take.
   A transfer accepted while the rest of the core is stopped is therefore
   captured. ``scripts/always_clocked.txt`` lists every register allowed on
   an ungated clock.

Root gate
   One gate (``u_root_gate``) sits next to the clock root at the west edge
   and stops ``clk_core``. Its enable is the register ``root_en_q`` on the
   always-on branch, set each cycle from the OR of the terms below. Because
   the enable is a flop output it arrives early at the root. A request
   accepted at edge e sets ``root_en_q`` at e, so the gate passes edge e+1,
   which is the tag read of the request's issue cycle, and idle costs no
   latency.

   .. list-table::
      :header-rows: 1
      :widths: 50 50

      * - enable term
        - from
      * - ``req_valid`` and ``req_ready``, ``fill_valid`` and ``fill_ready``
        - ports and intake
      * - skid buffers not empty
        - intake
      * - stage valids 1 to 4
        - lookup pipeline
      * - response queue or victim buffer not empty
        - queues
      * - monitor busy (s1 to s3, sequencer)
        - monitor
      * - write or snapshot handshake pending
        - APB crossing
      * - BIST requested, running or ending
        - MBIST controller
      * - synchronized core reset asserted
        - reset synchronizer
      * - initialization running
        - initialization sequence

Group gates
   Below the root gate every register group has its own gate, so that at a
   quarter of the request rate, when the root gate stays open, idle groups
   still see no edges. Every group gate over registers with a reset is also
   enabled while the synchronized core reset is asserted, so that
   synchronous resets see an edge. The skid entries, the queue slots and
   ring entries, the stage registers and the write staging have no reset,
   and their gates follow their enables alone.

   .. list-table::
      :header-rows: 1
      :widths: 50 50

      * - group
        - enable
      * - request skid entry (header, and data for a WRITE)
        - accept into that entry
      * - fill skid entry
        - accept into that entry
      * - stage 1 to 4 registers
        - valid of the stage before
      * - tag row register
        - stage 1 holds a FILL, WRITE or INVALIDATE
      * - recency row register
        - stage 1 holds anything but a LOOKUP
      * - write-data staging
        - the request head is a WRITE (entry under the staging pointer)
      * - response and victim ring entries
        - write of the entry
      * - response and victim slot A
        - an entry arrives, or both slots are full
      * - response and victim slot B
        - an entry arrives while slot A is full
      * - trace row, window state of one requester
        - sample or window end of that requester
      * - monitor sample stages and sequencer
        - sample, sequencer active
      * - error status
        - parity event or clear command
      * - MBIST controller and collars
        - BIST mode
      * - APB registers, on ``pclk``
        - APB write

Gate test pins
   The test pin of every gate, the root and skid gates included, is driven by
   ``scan_en``, so every flop is clocked during shift. The flops behind no
   gate are those of the always-on branch outside the skid entries, the TAP
   and the APB control, estimated at about 3% of all flops against the 8%
   that the target of 92% leaves.

Clock tree
   The tree is built from ``BUFx12`` buffers with wires estimated on M5. The
   root gate is placed next to the ``clk`` pin, and every gate is an ``x4``
   gate (``x8`` at the root) so that the first buffer behind it can sit some
   distance away. Before the tree is built, a group gate with more than 120
   registers is copied, one copy for each compact group of about 96 of its
   registers, each copy placed at the centre of its group and sharing the
   enable and test pin. A gate over 500 registers spread across the block
   otherwise gets a subtree of four to six levels with up to 100 ps of
   spread below it.

   A gate whose enable is reached by a timed path from an input port is
   copied down to groups of about 20 registers instead, each copy an ``x8``
   gate, and after the tree the builder's buffers below each copy are
   removed, so that the copy drives its registers directly. Its clock pin then arrives one gate delay
   ahead of its registers rather than a whole subtree, and the port keeps
   the budget that counts from the mean register arrival. The gates are
   found by tracing the paths from the inputs, so that any gate which a
   later netlist puts behind a port is treated alike. In the present netlist
   they are the request and fill skid gates and the APB gate.

   After the tree, the registers are grouped by the highest clock net that
   feeds registers only, and every group whose mean arrival is early gets a
   chain of buffers. The chain is chosen so that the group comes nearest,
   at SS and at FF together, to the arrival that 90% of the registers reach.
   A gate that feeds registers only is delayed with its registers. Where the
   gate's enable has the chain's delay and 40 ps more of setup slack, the
   chain goes below the gate, on its gated net, so that it toggles only
   while the gate is open. Otherwise, and always for a gate enabled from a
   port, the chain goes ahead of the gate's clock pin, and gates on one
   clock net share the part of the chain that they all need. The registers
   directly behind the root gate and those of the always-on branch are
   delayed on their own net, so the root gate keeps its place in the tree.

   Macros are brought to the same target, less a lead only where the hold
   of their inputs needs one at either corner, and never later than their
   read paths allow. Setup into a macro is left to repair. A macro's chain
   starts at its clock pin with an ``x12`` buffer, since the pin takes
   25 fF. The constraints are read before the balancing, which judges
   slack, and again after it, since the mean arrival moves.

   Once the tree is balanced, the scan chains are stitched again so that
   consecutive flops share a leaf driver wherever possible, which leaves a
   shift link almost no skew. Each chain keeps its ports, its clock and its
   length, and the chain file for the shift simulation is written anew.
   Hold is then repaired at both corners with a margin of 6 ps, as the
   last change before routing.

Crossings
   .. list-table::
      :header-rows: 1
      :widths: 18 42 40

      * - direction
        - signals
        - scheme
      * - ``pclk`` to ``clk``
        - ``MON_WINDOW``, ``MON_LAMBDA``, ``ERR_INJECT`` and ``ERR_STATUS``
          commands, snapshot request
        - toggle handshake with data held until acknowledged
      * - ``clk`` to ``pclk``
        - acknowledge, snapshot data
        - toggle back, data held until taken
      * - ``tck`` to ``clk``
        - ``run``
        - two-flop synchronizer (level)
      * - ``clk`` to ``tck``
        - ``done``, ``fail``, 14 macro fail bits
        - two-flop synchronizer per bit; ``fail`` and the macro bits change
          only while ``done`` is low, at least two core cycles from any
          change of ``done``, and the paths are bounded to one core cycle

Resets and initialization
-------------------------

The effect of each reset at the ports is given in *Interface of llc_bank*,
section Resets. The implementation is as follows.

* ``rst_n`` and ``presetn`` go through ``llc_reset_sync`` in their own domain
  (asserted asynchronously, released after two edges). With ``test_mode``
  high the synchronizer passes its input straight through, so the tester
  controls reset during scan.
* ASAP7 scan flops have no reset pin, so every core and APB flop is reset
  synchronously from the synchronized reset. Data registers qualified by a
  valid bit are not reset.
* ``trst_n`` clears the TAP and its MBIST registers directly. These flops use
  the kit's asynchronous set and reset flop and stay off the scan chains.
* While the synchronized core reset is asserted it holds the root gate open
  and enables every group gate.

The initialization sequence writes one row per cycle for 128 cycles, row 0
first, and owns the write ports of all memories meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - value
   * - tag macros 0 to 3, row i
     - all zero (both entries in state I with good parity)
   * - recency, row i
     - 0x00FA_C688 (way w at position w)
   * - counters, row i for i < 64
     - zero
   * - flops
     - used bits of the trace arrays, sample counts, ``CWA_prev``,
       ``N_prev``, insertion positions, ``MON_DROPS`` and ``ERR_STATUS``
       cleared

It runs after the synchronized core reset is released and again after every
BIST run or TAP reset that ends BIST mode. It never consumes an armed error
injection. The release of ``rst_n`` reaches the core after two cycles, the
128 rows follow, and ``req_ready`` and ``fill_ready`` rise two cycles after
the last row, about 132 cycles after the release.

Test
----

Scan
   Chains 0 to 14 hold the core flops and chain 15 the APB flops, each chain
   in one clock domain. The TAP, its MBIST registers, the reset
   synchronizers and both stages of every synchronizer are not on a chain,
   so no chain ends on a synchronizer's first stage. The chains are stitched in the flow, in placement order, and
   ``scan_out`` is tied low in the RTL until then.

   .. list-table::
      :header-rows: 1
      :widths: 15 15 40 30

      * - chains
        - clock
        - contents
        - length (estimate)
      * - 0 to 14
        - ``clk``
        - core flops, balanced
        - about 800 each
      * - 15
        - ``pclk``
        - APB slave and its crossing flops
        - about 150

   One load at 100 MHz therefore takes about 8 us.

TAP
   The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
   instructions of *Interface of llc_bank*, section Test access port. Its
   controller state, instruction register and the ``run`` bit are cleared by
   ``trst_n``. ``tdo`` comes from a flop on the falling edge of ``tck``.

Memory BIST
   ``llc_mbist`` runs March C-, ten operations per row, on the groups of
   *Interface of llc_bank*, section Memory BIST, one group after the other.
   It starts once ``bist_mode`` has stopped the ports and the skid buffers and
   pipeline are empty. The flag that switches the input multiplexers of the
   macro wrappers is held in fourteen kept copies, one for each wrapper, so
   that no one register drives the inputs of all the macros, and all fourteen
   are set for the whole run. Every macro is therefore on the BIST side from
   start to end, and only the macros of the running group see an enable. The
   data macros set the length of each group.

   .. list-table::
      :header-rows: 1
      :widths: 35 15 25 25

      * - macro
        - rows
        - cycles (10 x rows)
        - in group
      * - data, 256 x 256
        - 256
        - 2,560
        - 0 to 3, two each
      * - tags, 128 x 64
        - 128
        - 1,280
        - 0 to 3, one each
      * - recency
        - 128
        - 1,280
        - 0
      * - counters
        - 64
        - 640
        - 1

   The four groups take 10,240 cycles, about 10.3 us at 1 GHz, followed by
   the 128-cycle initialization when ``run`` is cleared.

   The status bits cross to ``tck`` through one synchronizer each, so the
   controller changes ``fail`` and the macro fail bits only two core cycles
   apart from ``done``. When ``run`` rises, ``done`` is cleared at once and
   the fail bits two cycles later. At the end, ``fail`` is set two cycles
   after the last read and ``done`` two cycles after that. The constraints
   bound the crossing paths to one core cycle, less than that lead.

Floorplan
---------

The outline is a 1.5:1 rectangle with the long side north to south, so that
two rows of data macros fit with a band of logic above them and the 512-bit
port channels sit on the short north and south edges. The flow sizes the core from
the synthesized cell area at 54% utilization with a 2 um margin to the die.
With the estimate below the core is 197.5 um by 296.3 um and the die
201.5 um by 300.3 um.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - region
     - y from the core's south edge
     - contents
   * - south band
     - 0 to 30 um
     - fill skid entries, victim buffer, fill and victim port logic
   * - data block
     - 30 to 202 um
     - south macro row at 30 um, north row at 118 um, two columns of
       [MY macro, channel, R0 macro]
   * - north band
     - 202 um to the top (94 um at the estimate)
     - request skid, issue, lookup pipeline, write-data staging, response
       queue, tag, recency and counter memories, monitor, APB, TAP, MBIST

Data columns
   The data is bit-sliced. The west column holds the low half-line of all
   four banks and the east column the high half-line, so each channel carries
   only 256-bit buses running straight north to south. The columns are flush
   with the core's west and east edges and 4 um apart (two halos), and the
   two channels share the rest of the width equally: 30.25 um each at the
   estimate, never less than 24 um.

   .. list-table::
      :header-rows: 1
      :widths: 25 25 25 25

      * - macro
        - column
        - row
        - orientation
      * - bank 0 low, high
        - west, east
        - north
        - MY, west of the channel
      * - bank 1 low, high
        - west, east
        - north
        - R0, east of the channel
      * - bank 2 low, high
        - west, east
        - south
        - MY, west of the channel
      * - bank 3 low, high
        - west, east
        - south
        - R0, east of the channel

   Every data macro's pins face its channel. The two macros of a row sit at
   the same height, so bit i of both is at the same height on either side of
   the channel.

Small macros
   The tag macros sit 20 um above the data block in two pairs, each centred
   over one channel with a 12 um pocket between the pair. Tag macro 2p is MY
   on the west of the pocket and tag macro 2p+1 is R0 on the east, so both
   face the pocket, where their four comparators sit. The two pairs are
   about 100 um apart, which spreads the current of memories that are read
   every cycle. The counter memory is R0 just west of the core's centre line
   with its pins toward the monitor, and the recency memory is MY just east
   of it with its pins toward the pipeline.

Keep-outs
   Every macro has a 2 um halo.

Pins
   .. list-table::
      :header-rows: 1
      :widths: 12 38 20 30

      * - edge
        - ports
        - layer, spacing
        - order
      * - north
        - ``req_*``, ``rsp_*``
        - M5, 0.144 um
        - bits 255:0 of ``req_wdata`` and ``rsp_data`` interleaved and
          centred over the west channel, bits 511:256 over the east channel,
          the other signals in the middle
      * - south
        - ``fill_*``, ``vict_*``
        - M5, 0.144 um
        - ``fill_data`` and ``vict_data`` as on the north edge, the other
          signals in the middle
      * - west
        - ``clk``, ``rst_n``, APB, test
        - M4, 0.384 um
        - from 4 um above the data block northward
      * - east
        - none
        -
        -

SRAM clocks
   The macros' clock pins are clocked about 40 ps ahead of the registers that
   drive them. This covers their hold requirement without buffer chains and
   gives the read paths the same time back (see SRAM timing budget).

Power grid
----------

Signals stop at M7. The grid uses M1 and M2 rails, M5 to M7 straps and an M8
and M9 mesh fed by bumps.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 20 44

   * - layer
     - direction
     - width (um)
     - pitch of a pair (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the cells, and over every macro across its M4 supply
       pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - via stack from M6 to M8
   * - M8, M9
     - horizontal, vertical
     - 1.6
     - 10.0
     - mesh, both nets passing under every bump pad

Bumps
   The bumps lie on one 50 um array over the whole die, with centres at
   (25 + 50i, 25 + 50j) um from the die origin. A bump is VDD where i + j is
   even and VSS where it is odd, so each rail gets half the sites and the same
   coverage. On the estimated die this gives 24 bumps, 12 per rail, and the
   farthest point of the core from a bump of either rail is about 80 um, in
   two opposite corners for each rail. Each bump is given to the sign-off IR
   check as source points on the M9 straps of its own net under its 16 um
   pad.

Derivations
-----------

Figures marked as estimates rest on the plan's cell estimate or on the
macros' typical-only timing views. The first synthesis replaces the cell
estimate.

Core size
   .. list-table::
      :header-rows: 1
      :widths: 60 40

      * - item
        - area (um2)
      * - 8 data macros, 33.25 x 84.00
        - 22,344
      * - 4 tag macros, 16.72 x 21.60
        - 1,445
      * - recency memory, 8.36 x 33.60
        - 281
      * - counter memory, 8.36 x 28.00
        - 234
      * - macros
        - 24,304
      * - standard cells (estimate)
        - 7,300
      * - core at 54% utilization
        - 58,525
      * - core at 1.5:1 (estimate)
        - 197.5 um x 296.3 um

   The cell area is consistent with the cell table below. 12,250 scan flops
   at 0.36 um2 (``SDFHx1``) take 4,465 um2, which leaves 0.075 um2 on average
   for the other 37,750 cells.

Channel width
   Each channel carries four 256-bit buses: write data down, fill data up,
   response data up and victim data down. At the north end of the data block
   only write and response data cross (256 wires each way), and at the south
   end only fill and victim data. Beside the macro rows all four can pass,
   1,024 wires at worst. The vertical layers give the following.

   .. list-table::
      :header-rows: 1
      :widths: 12 16 18 30 24

      * - layer
        - pitch (um)
        - tracks per um
        - share for the buses
        - wires per um
      * - M3
        - 0.036
        - 27.8
        - 60% (cell pin access)
        - 16.7
      * - M5
        - 0.048
        - 20.8
        - 75% (straps 7%, vias)
        - 15.6
      * - M7
        - 0.064
        - 15.6
        - 80% (straps 11%, vias)
        - 12.5
      * - total
        -
        - 64.2
        -
        - 44.8

   The 1,024 wires need 22.9 um, so the channel must be at least 24 um. The
   estimated 30.25 um holds 1,355 wires, 32% more than the worst case, and
   M7 over the flanking macros is a further reserve. The macro pins do not
   limit the width. Their pitch of 0.144 um is three M4 tracks, so every pin
   leaves on its own track with two free tracks between neighbours, and the
   523 pins of a macro's edge fit in its 84 um height.

Edge pin density
   .. list-table::
      :header-rows: 1
      :widths: 10 12 32 22 24

      * - edge
        - length (um)
        - signal pins
        - span at the spacing (um)
        - share of the edge
      * - north
        - 201.5
        - 1,086 (``req_`` 562, ``rsp_`` 524)
        - 2 x 73.6 + 8.8 = 156
        - 77%
      * - south
        - 201.5
        - 1,108 (``fill_`` 556, ``vict_`` 552)
        - 2 x 73.6 + 12.0 = 159
        - 79%
      * - west
        - 300.3
        - 124 (APB 83, test 39, ``clk``, ``rst_n``)
        - 47.2
        - 16%
      * - east
        - 300.3
        - none
        -
        -

   Each data row of 512 pins spans 73.6 um, which fits over a data column
   (90.5 um wide even with 24 um channels). The north and south pins use only
   M5, so M7 at the edges remains a reserve that would double the capacity.

Port timing budgets
   The external delays are measured from the mean clock arrival at the
   registers, so the insertion delay is not part of the internal budget. The
   5% OCV comes out of the time left.

   .. list-table::
      :header-rows: 1
      :widths: 30 12 14 14 30

      * - ports
        - clock
        - external
        - left inside
        - path inside
      * - ``req_*`` inputs, ``rsp_ready``
        - ``clk``
        - 400 ps
        - 570 ps
        - pin to skid entries and their gate enables, ``root_en_q``, output
          slot valids and the hold select of slot A
      * - ``rsp_*`` outputs, ``req_ready``
        - ``clk``
        - 450 ps
        - 520 ps
        - output register or ready flop to pin
      * - ``fill_*`` inputs, ``vict_ready``
        - ``clk``
        - 550 ps
        - 420 ps
        - pin to fill skid entries and their gate enables in the south band,
          victim slot valids and the hold select of slot A
      * - ``vict_*`` outputs, ``fill_ready``
        - ``clk``
        - 550 ps
        - 420 ps
        - victim output register or ready flop to pin
      * - APB
        - ``pclk``
        - 5 ns
        - 4.97 ns
        - APB slave
      * - ``scan_in``, ``scan_out``, ``tms``, ``tdi``, ``tdo``
        - own clock, 10 ns
        - 5 ns
        - 4.97 ns
        - first or last flop of a chain, ``tdo`` from the falling edge

   The shortest budget, 420 ps on the south edge, goes mostly to wire
   between the pins and the flops of the south band, which sit beside
   them.

SRAM timing budget
   The macros have only a typical view (0.7 V, 25 C), so their delays and
   checks carry a 10% derate. All four macros share the same figures.

   .. list-table::
      :header-rows: 1
      :widths: 40 30 30

      * - quantity
        - Liberty
        - with the 10% derate
      * - clock to read data
        - 218 ps
        - 240 ps
      * - setup of every input
        - 50 ps
        - 55 ps
      * - hold of every input
        - 50 ps
        - 55 ps
      * - minimum period
        - 157 ps
        -
      * - read data slew, 5 fF to 0.5 pF
        - 9 to 227 ps
        -

   .. list-table::
      :header-rows: 1
      :widths: 50 25 25

      * - at SS, 1,000 ps period (estimate)
        - macro to flop
        - flop to macro
      * - setup uncertainty
        - 30 ps
        - 30 ps
      * - macro clock to data, derated
        - 240 ps
        -
      * - launching flop clock to Q
        -
        - about 100 ps
      * - setup at the capture
        - about 40 ps
        - 55 ps
      * - clock advance of the macro
        - 40 ps gained
        - 40 ps lost
      * - OCV, 5%
        - about 35 ps
        - about 40 ps
      * - left for logic and wire
        - about 695 ps
        - about 735 ps

   At the macro inputs the hold requirement is 55 ps plus 8 ps of
   uncertainty less the 40 ps advance, 23 ps, which the clock-to-Q of the
   launching flop (about 35 ps at FF) covers without hold buffers. The
   advance is set between 30 and 50 ps.

IR budget
   The limit is 3% of the supply on each rail at 1.25 times the power of the
   full-load workload. Static drop is linear in current, so this is 2.4% at
   the workload's power, which is the specification's limit (16.8 mV at the
   0.70 V typical corner of the power analysis). The block is fed by bumps
   directly, so all of it belongs to this block's grid. The grid is designed
   to the split below.

   .. list-table::
      :header-rows: 1
      :widths: 60 40

      * - part of the grid
        - share
      * - bump to M9 and M8 mesh
        - 0.4%
      * - M7 to M5 straps and their vias
        - 0.8%
      * - M2 and M1 rails, macro M4 pins
        - 1.2%

   Macro power for IR is the rated figure at one access a cycle times the
   macro's access rate in the workload:

   ``P = P_rated x a``, with ``a`` = enabled accesses per cycle, reads and
   writes counted separately on the two-port memories.

   .. list-table::
      :header-rows: 1
      :widths: 22 12 38 10 18

      * - macro
        - rated
        - expected rate in the workload
        - ``a``
        - power
      * - data 256 x 256
        - 12 mW
        - one bank in four each cycle
        - 0.25
        - 3.0 mW each, 24 mW
      * - tags 128 x 64
        - 4 mW
        - every cycle (a tag write replaces a read)
        - 1.0
        - 4.0 mW each, 16 mW
      * - recency
        - 4 mW
        - one read and one write per READ or WRITE
        - 2.0
        - 8.0 mW
      * - counters
        - 4 mW
        - one read and one write per sample, one request in eight
        - 0.25
        - 1.0 mW
      * - all macros
        -
        -
        -
        - 49 mW

   These rates are estimates. The measured rates of the workload run replace
   them in the sign-off configuration.

BIST power
   March C- accesses every macro of a group once a cycle.

   .. list-table::
      :header-rows: 1
      :widths: 40 30 30

      * - group
        - macros
        - macro power
      * - 0
        - bank 0, tag 0, recency
        - 32 mW
      * - 1
        - bank 1, tag 1, counters
        - 32 mW
      * - 2
        - bank 2, tag 2
        - 28 mW
      * - 3
        - bank 3, tag 3
        - 28 mW
      * - all 14 at once, for comparison
        -
        - 120 mW
      * - workload, expected
        -
        - 49 mW

   Every group stays below the workload's macro power, but it puts 12 mW on
   each of two data macros that draw 3 mW in the workload. Each group
   therefore gets its own static IR run at its BIST rates, held to the same
   2.4%.

Cell estimate
   The plan's estimate, before synthesis.

   .. list-table::
      :header-rows: 1
      :widths: 34 11 11 44

      * - unit
        - flops
        - cells
        - basis of the flop count
      * - intake and issue
        - 2,300
        - 4,500
        - two skid entries of 554 bits on each channel
      * - lookup pipeline and write-data staging
        - 1,600
        - 6,000
        - two 512-bit staging stages, tag row, stage registers
      * - bank datapath in the channels
        - 0
        - 5,500
        - write select, read combining and buffers
      * - response queue
        - 4,200
        - 9,000
        - eight places of 522 bits
      * - fill and victim buffers
        - 1,100
        - 2,000
        - two victim places of 550 bits
      * - access-pattern monitor
        - 2,300
        - 8,000
        - trace arrays of 16 x 8 x 13 bits, window state of 16 requesters
      * - APB, crossings, TAP
        - 350
        - 1,000
        -
      * - MBIST and collars
        - 400
        - 5,000
        -
      * - clock tree, hold and repair buffers
        -
        - 9,000
        -
      * - total
        - 12,250
        - about 50,000
        -

   The window state added for the average compare (``CWA_prev`` and
   ``N_prev`` of every requester, 688 flops) brings the monitor to about
   2,800 flops, some 500 above the plan's figure.
