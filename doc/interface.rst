Interface of llc_bank
=====================

The bank stores 1,024 lines of 64 bytes in 128 sets of eight ways. It takes
requests from the mesh stop, answers each one on the response channel, takes
fills from the home agent and returns victims to it. Every transfer moves a
whole line. This document gives what is seen at the ports and registers, and
it is the reference for the testbench and the reference model.

Addresses
---------

A line address is ``addr[41:6]``. Within it the set index is ``addr[12:6]``
and the tag is ``addr[41:13]`` (29 bits). ``req_addr[5:0]`` is not read,
because every transfer is a whole line. Bank selection in the system must not
use address bits 12:6, or the bank sees a constant set index.

Ports
-----

All signals of a channel are sampled or driven on the rising edge of ``clk``,
except that the ready and valid outputs also fall with ``rst_n`` (see Resets).
A transfer takes place at a rising edge where both ``valid`` and ``ready`` are
high. A source holds ``valid`` and its fields stable until the transfer.

.. list-table:: Request channel (north edge, input unless noted)
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``req_valid``
     - 1
     - a request is offered
   * - ``req_ready``
     - 1 (output)
     - the bank accepts the request at this edge
   * - ``req_opcode``
     - 2
     - READ 0, WRITE 1, INVALIDATE 2, LOOKUP 3
   * - ``req_id``
     - 4
     - requester, returned in ``rsp_id`` and used by the access-pattern monitor
   * - ``req_addr``
     - 42
     - byte address; bits 5:0 are not read
   * - ``req_wdata``
     - 512
     - the line to write, read only for WRITE

.. list-table:: Response channel (north edge, output unless noted)
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``rsp_valid``
     - 1
     - a response is offered
   * - ``rsp_ready``
     - 1 (input)
     - the mesh stop takes the response at this edge
   * - ``rsp_id``
     - 4
     - ``req_id`` of the request
   * - ``rsp_opcode``
     - 2
     - ``req_opcode`` of the request
   * - ``rsp_hit``
     - 1
     - the tag was found in a way with good parity and a state other than I
   * - ``rsp_state``
     - 2
     - state of the line found by the lookup, before the operation; 0 on a miss
   * - ``rsp_error``
     - 1
     - at least one of the eight tag entries of the set failed its parity check
   * - ``rsp_data``
     - 512
     - the line for a READ hit; zero in every other response

.. list-table:: Fill channel (south edge, input unless noted)
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``fill_valid``
     - 1
     - a fill is offered
   * - ``fill_ready``
     - 1 (output)
     - the bank accepts the fill at this edge
   * - ``fill_id``
     - 4
     - requester whose insertion position places the line
   * - ``fill_addr``
     - 36
     - line address, bits 41:6
   * - ``fill_state``
     - 2
     - state to install (I 0, S 1, E 2, M 3)
   * - ``fill_data``
     - 512
     - the line

.. list-table:: Victim channel (south edge, output unless noted)
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``vict_valid``
     - 1
     - a victim is offered
   * - ``vict_ready``
     - 1 (input)
     - the home agent takes the victim at this edge
   * - ``vict_addr``
     - 36
     - line address of the victim, bits 41:6, from the stored tag
   * - ``vict_dirty``
     - 1
     - the victim was in state M. With ``vict_error`` set it is taken from the
       failed entry's stored state bits and is not to be trusted.
   * - ``vict_error``
     - 1
     - the victim's tag entry failed its parity check
   * - ``vict_data``
     - 512
     - the line when ``vict_dirty`` or ``vict_error`` is set, else zero

The APB port (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
``pslverr``) follows AMBA APB3. The test port holds ``tck``, ``trst_n``,
``tms``, ``tdi`` and ``tdo`` of an IEEE 1149.1 test access port, and
``test_mode``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` for
scan. In functional use ``test_mode`` and ``scan_en`` are held low.

Line states
-----------

States are I 0, S 1, E 2 and M 3. A way holds a line when its tag entry has
good parity and a state other than I.

Operations
----------

.. list-table::
   :header-rows: 1

   * - operation
     - on a hit
     - on a miss
   * - READ
     - returns the line; the way moves to recency position 0
     - miss response
   * - WRITE
     - writes the whole line; the state becomes M; the way moves to position 0
     - miss response; nothing changes
   * - INVALIDATE
     - the state becomes I; the way moves to position 7; an M line leaves on
       the victim channel with its data
     - miss response
   * - LOOKUP
     - returns hit and state; nothing changes
     - miss response
   * - FILL
     - see below; no response
     - see below; no response

Every request gets exactly one response. Responses leave in the order in
which their requests were accepted.

A FILL proceeds as follows.

1. If the bank still holds a dirty copy of the line, the fill is discarded.
   This is the case when a way of the set holds the fill's tag in state M, or
   when an operation that takes effect before the fill has made a victim of
   the line with ``vict_dirty`` set, and the victim channel accepts that
   victim no earlier than the edge before the one at which ``fill_valid``
   first offers the fill. A copy of the line in a way keeps its data, state
   and position, and no victim is sent. The home agent can send such a fill when a
   second miss to a line reaches it after a WRITE hit in the bank, and the
   fill's data is then older than the bank's.
2. If a way holds the tag in state S or E, the fill's data and state are
   written to that way in place. Its position does not change and no victim
   is sent.
3. Otherwise a victim way is chosen: the lowest-numbered way whose tag entry
   failed parity, else the lowest-numbered way in state I, else the way at
   position 7. The fill's line and state are written to it, and it moves to
   the insertion position of requester ``fill_id``.
4. A victim that held a line, or failed parity, is sent on the victim
   channel. Its data is sent when it was in state M or failed parity, since
   a failed entry may have been M.

A fill with ``fill_state`` I goes through the same steps and leaves the way
invalid. Its victim is still sent.

Recency
-------

Each set keeps a position from 0 (most recent) to 7 (least recent) for each
way, and the eight positions are always a permutation. Moving a way from
position p to position q shifts every way between them by one toward p. After
reset and after every BIST run, way w is at position w in every set.

Throughput and latency
----------------------

The bank issues one operation per clock. A request or FILL accepted at edge e
issues in the cycle that ends at edge e + 1, unless one of the cases below
delays it. A request accepted at edge e with no contention drives
``rsp_valid`` high just after edge e + 4, so the response is first sampled at
edge e + 5 and the accept-to-response latency is 5 cycles. The bench measures
latency this way, as the count of edges from acceptance to the first edge at
which ``rsp_valid`` is sampled high. A sustained stream of READ hits with
``rsp_ready`` high returns one line per cycle whatever the mix of ways. The
fill channel accepts at most two fills in any six consecutive cycles, because
each fill holds one of the two fill-buffer entries from its acceptance until
its data write, four cycles after its issue.

An operation is delayed at issue, never reordered against operations of its
own channel, in these cases.

.. list-table::
   :header-rows: 1

   * - case
     - delay
   * - the previous operation was a FILL, WRITE or INVALIDATE to the same set
     - one cycle
   * - an operation issued two cycles earlier changes a tag entry (every FILL,
       a WRITE hit to a line not in M, an INVALIDATE hit); the cycle is kept
       for its tag write
     - one cycle
   * - a request, with all eight response-queue entries in use
     - until an entry frees
   * - a FILL or INVALIDATE, while two earlier FILLs or INVALIDATEs hold the
       victim buffer's two entries, each from its issue until the end of the
       second cycle after it or, when it makes a victim, until the end of the
       cycle after that victim is accepted
     - until one of the two entries frees
   * - a request to the set of a FILL or INVALIDATE that makes no victim
     - until the third cycle after that FILL or INVALIDATE issued
   * - a request to a set that has a victim not yet accepted on the victim
       channel, or a FILL or INVALIDATE in flight that makes one
     - until the end of the cycle after the victim is accepted
   * - a request, while a fill waits to issue
     - until the fill issues

Ordering where operations meet
------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one set or one line
     - take effect in acceptance order; each sees the result of the one before
   * - a request and a fill accepted at the same edge
     - the fill takes effect first
   * - a fill accepted at an earlier edge than a request
     - the fill takes effect first
   * - a request accepted at an earlier edge than a fill
     - order free, unless the request's response has been seen before the
       fill is offered, in which case the request took effect first
   * - READ, WRITE, INVALIDATE or LOOKUP behind a FILL, WRITE or INVALIDATE
       of the same set or line
     - sees its result
   * - READ of a line whose dirty victim is still in the victim buffer
     - waits at issue until the end of the cycle after the victim is
       accepted, then misses
   * - a second FILL of a line present in S or E
     - updates data and state in place, no victim
   * - a FILL of a line with a dirty copy in the bank (FILL step 1)
     - discarded; a copy in a way is kept
   * - two FILLs to one set back to back
     - take effect in acceptance order; the second may evict the first
   * - victims of several operations
     - leave in the order in which the operations that made them issued
   * - ``rsp_ready`` held low
     - the response queue holds eight responses; then requests stop issuing
       and, once two more are waiting in the request buffer, ``req_ready``
       falls
   * - ``vict_ready`` held low
     - the victim buffer holds two victims; then FILLs and INVALIDATEs stop
       issuing, and requests behind a waiting FILL stop too

The bank answers a miss for a line only when it holds no dirty copy of that
line, in a way or in the victim buffer, except in a way whose tag entry failed
parity. Such a miss has ``rsp_error`` set, and the data of that way leaves
with ``vict_error`` when a fill takes the way. The system reports both flags to
its error handling and does not trust the data of the line concerned. The
home agent has these duties.

* It accepts victims without waiting for a response or a fill from the bank,
  otherwise the channels can deadlock.
* A fill that ``fill_valid`` first offers at edge f must hold data read from
  memory after every dirty victim of its line that the home agent accepted
  before edge f - 1. The bank discards a fill whose dirty victim it accepted
  later (FILL step 1), so the home agent need only reread memory, or drop the
  fill, when it has taken such a victim at least two edges before it offers
  the fill.

Parity and error injection
--------------------------

Each 32-bit tag entry is ``{parity, state[1:0], tag[28:0]}``, and the parity
bit makes the number of ones in the entry even. A failed entry never hits.
The response of any request whose lookup saw one has ``rsp_error`` set, and
a FILL takes it as its first choice of victim with ``vict_error`` set. Each
lookup that sees at least one failed entry, request or fill, sets the sticky
flag of ``ERR_STATUS``, records the set and the lowest failed way, and adds
one to the count.

A write of 1 to ``ERR_INJECT`` arms error injection. The next tag entry that
a FILL, WRITE or INVALIDATE writes is stored with its parity bit inverted,
and the arm is cleared. The partner entry in the same tag row is written
unchanged. The initialization sequence never consumes the arm.

Access-pattern monitor
----------------------

The monitor chooses each requester's insertion position, which places that
requester's fills in the recency order.

Sampling
   READ and WRITE requests to sets whose index ends in binary 000 are
   samples, whether they hit or miss. The sample carries the requester and a
   12-bit partial tag ``{set[6:3], fold}``, where ``fold`` is the XOR of
   ``tag[7:0]``, ``tag[15:8]``, ``tag[23:16]`` and ``{3'b000, tag[28:24]}``.
   Folding keeps the partial tag varied when the system selects banks with
   low tag bits.

Trace array
   Each requester has a trace array of T entries (T = 8) kept in true LRU
   order. A sample found at stack position p (1 most recent, T least) adds
   one to counter p and moves to position 1. A sample not found adds one to
   counter T+1 and is pushed in at position 1, and the entry at position T
   leaves. Entries are empty after reset.

Counters
   Each requester has T+1 counters of 16 bits that saturate at 65,535.

Window end
   Each requester counts its own samples, saturating at 65,535. When a
   sample brings the count to ``MON_WINDOW`` or above, the sample is counted
   and a sequencer then computes

   * ``CWA = 1 x C(1) + 2 x C(2) + ... + T x C(T) + lambda x C(T+1)`` and
   * ``N = C(1) + ... + C(T+1)``.

   It compares the new weighted average with the previous window's by cross
   products, with no divider. If ``CWA x N_prev >= CWA_prev x N``, the
   insertion position moves one step toward 7 (streaming or thrashing),
   else one step toward 0. Positions stop at 0 and 7. It then stores
   ``CWA_prev = CWA`` and ``N_prev = N``, writes each counter back as its
   value divided by four (rounded down) and clears the sample count.
   ``CWA_prev`` and ``N_prev`` are zero after reset, so the first window of
   a requester always moves its position toward 7. The requester's FILLs
   that issue up to T+31 cycles after the sampled request that ended the
   window are placed at the old position, and later ones at the new
   position.

Dropped samples
   The sequencer starts three cycles after the issue of the sampled request
   that ends a window and runs for T+30 cycles (38 at T = 8). A sample that
   arrives meanwhile, from any requester, is dropped: it changes no trace
   array, counter or sample count, and ``MON_DROPS`` counts it. Seen from
   the ports, a sampled request is dropped when it issues 1 to T+30 cycles
   after the one that ended a window.

Insertion positions are 0 after reset. ``MON_WINDOW`` of 0 stops window
ends, and the monitor then only counts. Lowering ``MON_WINDOW`` below a
requester's count ends its window at that requester's next sample.
``MON_WINDOW`` and ``MON_LAMBDA`` should be changed only while no sampled
traffic is in flight.

APB registers
-------------

Accesses are 32 bits wide at word addresses. An access to any other address
completes with ``pslverr`` set and ``prdata`` zero, and changes nothing.
Writes to read-only registers are ignored without an error. Bits outside the
named fields read as zero and are ignored on write, except in ``MON_LAMBDA``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C_4301
     - identification and version
   * - 0x004
     - ``MON_WINDOW``
     - RW
     - 0x1000
     - [15:0] window length in samples; 0 stops window ends
   * - 0x008
     - ``MON_LAMBDA``
     - RW
     - T+1
     - [4:0] weight of counter T+1; a write whose whole 32-bit value lies
       outside T+1 to 2T sets ``pslverr`` and keeps the old value
   * - 0x00C
     - ``ERR_INJECT``
     - RW, core
     - 0
     - [0] write 1 to arm; reads 1 while armed
   * - 0x010
     - ``ERR_STATUS``
     - RO, W1C, core
     - 0
     - [31] sticky flag, [26:24] lowest failed way, [22:16] set, [15:0]
       count, saturating; writing 1 to bit 31 clears flag, way, set and count
   * - 0x014
     - ``MON_DROPS``
     - RO, core
     - 0
     - [15:0] dropped samples, saturating
   * - 0x018
     - ``MON_INSERT_LO``
     - RO, core
     - 0
     - insertion positions of requesters 0 to 7, requester r in [3r+2:3r]
   * - 0x01C
     - ``MON_INSERT_HI``
     - RO, core
     - 0
     - insertion positions of requesters 8 to 15, requester r in
       [3(r-8)+2:3(r-8)]
   * - 0x020
     - ``CORE_STATUS``
     - RO, core
     - 0
     - [0] 1 from the end of the initialization until the next core reset or
       BIST mode, whatever the back-pressure; [1] BIST mode

``MON_WINDOW`` and ``MON_LAMBDA`` are held in the APB clock domain and are
sent to the core through a toggle handshake with held data. A write completes
in the access phase with ``pready`` high, unless an earlier write is still
being sent, in which case ``pready`` stays low until it has arrived. Writes
behave the same while the core is in reset. The core then acknowledges the
handshake without taking the values, and the APB side sends the last values
written when the core asks for them after its reset. Registers marked core are
read through a snapshot handshake and ``pready`` stays low until the snapshot
returns. With ``clk`` at 1.0 GHz and ``pclk`` at up to 100 MHz the access has
four wait states, or up to six while an earlier write, or the sending of
``MON_WINDOW`` and ``MON_LAMBDA`` after a reset, is still under way. A write
of 1 to bit 0 of ``ERR_INJECT`` or to bit 31 of ``ERR_STATUS`` is sent to the
core as a command in the same way. Any other write to these two registers has
no effect and completes at once. While the core is in reset, an access to a
core register completes at once with ``pslverr`` set and ``prdata`` zero.

The core refuses an access to a core register that reaches it while it is in
reset or running the initialization sequence, after ``rst_n`` or after BIST.
Such an access completes after the handshake with ``pslverr`` set and
``prdata`` zero, and a write to ``ERR_INJECT`` or ``ERR_STATUS`` has no
effect. This holds for a core reset of any length, including one too short to
be seen in the ``pclk`` domain, so no read returns the registers of a core in
reset. An access that the core answered before its reset completes with the
values it had then. In BIST mode core registers are read as usual.

Test access port
----------------

The TAP has a 4-bit instruction register. ``tdo`` changes on the falling edge
of ``tck``. In Shift-DR and Shift-IR it carries the bit shifted out of the
selected register. In every other state, and while ``trst_n`` is low, it is
driven low. The block cannot release ``tdo`` as IEEE 1149.1 asks of a device
pin, because the kit has no three-state cell and the port list has no output
enable. ``tdo`` must therefore go point to point, to ``tdi`` of the next TAP
in a chain or to a chip-level select, and the enable of the chip's own TDO
pin must come from a TAP controller that follows the same ``tck``, ``tms``
and ``trst_n`` and is in Shift-DR or Shift-IR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1000_1001; selected after a TAP reset
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit, ``run``, which Capture-DR loads with its current value
   * - ``MBIST_STATUS``
     - 1001
     - 16 bits, read only: [0] done, [1] fail, [15:2] fail of each macro
       (tags 0 to 3 in bits 5:2, recency in bit 6, counters in bit 7, data
       banks 0 to 3 low and high half in bits 15:8 as bank 0 low, bank 0 high,
       bank 1 low and so on)
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

Memory BIST
-----------

Writing ``run`` = 1 puts the core in BIST mode. ``req_ready`` and
``fill_ready`` fall. Once every accepted operation has issued and left the
pipeline, the controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) at the core clock on four groups of macros in turn, so
that at most two data macros run at once:

.. list-table::
   :header-rows: 1

   * - group
     - macros
   * - 0
     - data bank 0 low and high, tag macro 0, recency memory
   * - 1
     - data bank 1 low and high, tag macro 1, counter memory
   * - 2
     - data bank 2 low and high, tag macro 2
   * - 3
     - data bank 3 low and high, tag macro 3

When all groups have run, ``done`` is set and ``fail`` is the OR of the
macro fail bits. Responses and victims already in their queues still leave
during BIST. Writing ``run`` = 0 ends BIST mode: the initialization sequence
runs and the ports then accept again. The cache contents are lost. Requests
and fills that were accepted but have not issued when ``run`` is written 0
issue after the initialization. A TAP reset clears ``run`` and so stops a run
in progress, with the same initialization afterwards. ``done`` is cleared
when ``run`` rises, and ``fail`` and the macro fail bits two core cycles
later. At the end of a run they are final two core cycles before ``done``
rises, so every ``MBIST_STATUS`` capture that shows ``done`` set shows the
final fail bits.

Resets
------

``rst_n``, ``presetn`` and ``trst_n`` are active low and each may be asserted
at any time without the others.

``rst_n`` (core)
   Asserted asynchronously and released through a two-flop synchronizer.
   While it is low, and until initialization ends, ``req_ready``,
   ``fill_ready``, ``rsp_valid`` and ``vict_valid`` are low. These four
   outputs fall with ``rst_n``, without a clock edge. The mesh stop and home
   agent must therefore be held in reset, or ignore these four signals, from
   the fall of ``rst_n`` until the second rising edge of ``clk`` after it,
   unless ``rst_n`` is driven from a register on ``clk`` and its path through
   the block to their registers is timed as one cycle. All accepted
   requests, queued responses and victims are dropped without a response. A
   fill still on offer is not dropped, and FILL step 1 judges it from its
   first offer, before the reset. A
   BIST run is stopped, and ``done``, ``fail`` and the macro fail bits of
   ``MBIST_STATUS`` are cleared. A run does not start again while ``run``
   stays 1, and a write of 1 to ``run`` while ``rst_n`` is low starts no run
   either. To start one, ``run`` is written 0 and then 1 once
   ``CORE_STATUS[0]`` is 1. After release the initialization sequence writes
   every tag entry invalid with good parity, every recency row to positions 0
   to 7 and every counter to zero, and clears the trace arrays, insertion
   positions and error status. It takes 128 cycles, and ``req_ready`` and
   ``fill_ready`` rise within 134 cycles of the release of ``rst_n``. A
   request or fill may be accepted at the first edge at which they are high.
   The core also asks the APB side to send ``MON_WINDOW`` and ``MON_LAMBDA``
   again, and uses the reset values until they arrive. With ``presetn`` high
   they arrive at most five ``pclk`` cycles after ``req_ready`` rises, and
   before it with ``pclk`` at 100 MHz.

``presetn`` (APB)
   While it is low, ``pready`` and ``pslverr`` are low and ``prdata`` is
   zero. The APB registers return to their reset values, which are sent to
   the core. Traffic on the other ports goes on.

   An access in progress when ``presetn`` falls is abandoned, and the master
   must drop ``psel`` with the reset. If the access had already been sent to
   the core, the core acts on it exactly once, and the reset values follow
   once the core has acknowledged it. A command is therefore never repeated
   by an APB reset.

   At power-up ``rst_n`` and ``presetn`` are both asserted, and ``presetn``
   stays low for at least three ``pclk`` cycles after ``rst_n`` has fallen.
   The APB side of the crossing takes its reset level only while it sees the
   core in reset as well. Any level works in silicon, since the core's reset
   aligns its acknowledge to it, but a four-state simulation needs the overlap
   to leave no unknown.

``trst_n`` (TAP)
   Asynchronous, with no synchronizer, so the TAP is reset without ``tck``
   edges. The TAP goes to Test-Logic-Reset, selects ``IDCODE`` and clears
   ``run``. Traffic is not affected unless BIST mode was on.

Scan
----

With ``test_mode`` high the core and APB flops form 16 scan chains from
``scan_in[i]`` to ``scan_out[i]``, shifted while ``scan_en`` is high on
``clk`` and ``pclk`` at 100 MHz. Chains 0 to 14 hold core flops and chain 15
APB flops. The TAP, the reset synchronizers and both stages of every
synchronizer are not on a chain. Every stage is a scan flop with an inverting
output, so ``scan_out[i]`` gives ``scan_in[i]`` delayed by the chain length
and inverted when that length is odd. Clock gates pass the clock while
``scan_en`` is high. Outside test, ``scan_out`` is meaningless.
