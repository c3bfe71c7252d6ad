Protocol and pipeline models
============================

Two Murphi models check the bank's message protocol and its lookup pipeline
before the RTL is final. ``make -C model`` translates both with rumur,
compiles the verifiers with ``cc -O2 -mcx16`` and runs them with four threads.
It then switches off each rule or stall of the models in turn and requires the
verifier to find an error, so every rule is shown to be needed. A verifier
that runs past 300 s fails the target.

Message model
-------------

``model/llc_messages.m`` holds the request, response, fill and victim
channels between the mesh stop, the bank and the home agent. The bank executes
each operation atomically at issue, with a request skid buffer and a fill skid
buffer of two entries, a response queue of two entries and a victim buffer of
two entries. Two requesters each have one request outstanding. A READ or WRITE
miss may be passed on to the home agent, which reads memory and sends a fill in
state E or M. The home agent accepts every victim at any time and writes dirty
ones to memory. Every copy of a line carries a bit that says whether it holds
the latest written value.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - sets, ways
     - 1, 2
   * - line addresses
     - 2
   * - requesters
     - 2, symmetric
   * - states explored
     - 1,553,095
   * - run time (4 threads)
     - 29 s (``make model`` of the models of 1e5cc64, beside a flow run)

The model checks that a READ hit returns the latest value, that the latest
value of every line is held in memory, in an M way or in a dirty victim, that
responses arrive in acceptance order and match an outstanding request, that
recency stays a permutation, and that every state can drain to empty queues
with no request outstanding.

The model contains the three bank rules that guard the data. A request waits
at issue while a victim of its set is in the victim buffer, a FILL whose line
is present in M is discarded, and a FILL is discarded while a dirty victim of
its line is in the victim buffer or once one has been taken while the FILL
waited. The model also checks at every miss that the bank holds no dirty copy
of the line. Switched off, each rule fails:

.. list-table::
   :header-rows: 1

   * - rule removed
     - failing sequence
   * - hold behind a victim
     - FILL A in M, INVALIDATE A with the victim not yet taken, READ A misses
       while the dirty victim waits
   * - discard of a FILL on M
     - two requesters miss on A, FILL A, WRITE A (M), the second FILL A
       overwrites the line in place with memory data, the write is lost
   * - discard of a FILL behind a dirty victim
     - two requesters miss on A, FILL A, WRITE A (M), INVALIDATE A, the home
       agent reads memory for the second miss, takes the dirty victim and
       then the second FILL A issues, the write is lost

The home agent of the model reads memory when it offers a fill, so it meets
its duty of *Interface of llc_bank*, section Ordering where operations meet.

Pipeline model
--------------

``model/llc_pipeline.m`` advances the lookup pipeline one clock per rule, with
the tag rows, recency rows and data banks as tables. A slot issued at t reads
the tag row and the recency row at t, compares at t+1, and at t+2 updates and
writes recency, chooses the victim, writes the tag row and accesses the data
bank. Responses and victims enter their queues at t+3, and a FILL writes its
data at t+4. The stalls and bypasses are those of the plan and nothing else:

* no issue in the cycle after a FILL, WRITE or INVALIDATE to the same set,
* the slot two cycles after a tag change is reserved, decided at t+1,
* the tag row is written back whole, as read at t,
* recency is bypassed from the slots issued at t-1 and t-2,
* response-queue and victim-buffer credits are taken at issue, and a
  victim-buffer entry freed by a transfer is seen by the issue of the next
  cycle, not its own: each clock rule issues before it transfers a victim, as
  the issue logic returns a victim's credit from the register that marks the
  transfer (*Specification of llc_bank*, Credits),
* a request waits while a victim-buffer entry of its set is taken,
* a waiting FILL goes ahead of requests and the reserved slot ahead of both.

Each operation also runs atomically, in issue order, on a reference copy of
the tables. Every response and every victim must equal the reference's, the
tables must equal the reference once the pipeline has drained, and recency
must stay a permutation. A single port may not be read and written in one
cycle, the queues may not overflow, a miss may not be answered while a dirty
victim of its line waits, and every state must be able to drain.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - sets, ways
     - 1, 2 (one tag row)
   * - tags
     - 3
   * - operations
     - 3, any mix of READ, WRITE, INVALIDATE, LOOKUP and FILL, offered at any
       cycle
   * - startup contents
     - each way I, E or M
   * - response queue, victim buffer
     - 2, 2
   * - states explored
     - 804,830
   * - run time (4 threads)
     - 34 s (``make model`` of the models of 1e5cc64, beside a flow run)

Every stall is needed. Cycle numbers below are issue cycles, with the set
holding tag 0 in way 0 and tag 1 in way 1, at positions 0 and 1, unless noted.

.. list-table::
   :header-rows: 1

   * - stall removed
     - failing sequence
     - error
   * - same-set interlock
     - way 1 holds tag 1 in E, WRITE tag 1 at 0, READ tag 1 at 1
     - READ reports E, reference M
   * - reserved slot
     - empty set, FILL tag 0 at 0, FILL tag 0 at 2
     - tag macro read and written in cycle 2
   * - recency bypass from t-1
     - READ tag 1 at 0, FILL tag 2 at 1
     - victim tag 1, reference tag 0
   * - recency bypass from t-2
     - READ tag 1 at 0, FILL tag 2 at 2
     - victim tag 1, reference tag 0
   * - response credit
     - ``rsp_ready`` low, three READs at 0, 1 and 2
     - response queue overflow
   * - victim credit
     - ``vict_ready`` low, FILL tag 2 at 0, FILL tag 1 at 3, FILL tag 0 at 6
     - victim buffer overflow
   * - hold behind a victim
     - way 1 holds tag 1 in M, ``vict_ready`` low, INVALIDATE tag 1 at 0,
       READ tag 1 at 3
     - miss answered while the dirty victim waits

With the stalls in place the queued operations of these sequences issue
later: the READ behind the WRITE at 3, the second FILL at 3, and the READ
behind the INVALIDATE only after the victim is accepted. These sequences are
cases of the hazards run of the testbench, with the full-size queues (nine
READs and three FILLs).

Limits
------

The pipeline model has one set, so the set compare of the interlock, the
bypass and the hold is exercised only in its matching case. With two sets it
explores 14.8 million states without a safety error in 173 s, but its drain
check does not finish within the limit, so ``make`` runs one set. Fills carry
state E only, three operations are offered in all, and the skid buffers hold
one operation each. Neither model contains parity, error injection, the
access-pattern monitor, resets or BIST. Insertion positions are free choices
at each fill. The pipeline model leaves out the discard of a FILL behind a
dirty victim, which only the message model and the testbench check.
