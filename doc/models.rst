======================
Line protocol models
======================

The line state of a bank (valid, pending and a reference count per line) is read by the head of the reorder FIFO and written by lookups, fills and reads, while the L2 answers in any order. We checked it in two Murphi models before the tag and head RTL was written. Both are run by ``make model`` with rumur on 4 threads, and both run at the smallest size at which requests collide: one bank, one set of two ways, three line addresses and three quads in flight.

The reference model ``model/texel_ref.py`` is described at the end.

Line protocol model
===================

``model/line_protocol.m`` holds the line state of the set, the quads in flight in FIFO order, and the L2 as an unordered pool of requests. Each step is one message or one action:

- a quad is accepted, and quads are looked up in acceptance order
- a hit increments the count, and a miss allocates a zero-count way, sets valid and pending, sets the count to one and sends a request with the line ID
- a fill writes the line's data and clears pending
- the head quad reads its line when it is not pending and decrements the count
- invalidate-all clears every valid bit, and the memory data of one address changes with it
- a core reset clears the line state, the quads and the L2 pool

Every address carries a data version modulo 3 that changes only at an invalidate. A quad records the version of its address at lookup, and a fill carries the version of its request, so stale data and data of another address are both seen at the read.

A message that the state does not expect is an error. A request for a line ID that already has one outstanding, a fill for a line that is not pending and a fill whose address differs from the line's tag all fail. The design drops a fill for a line that is not pending, and the L2 port must discard every answer to a request from before a core reset (plan, section Integration), so such a fill cannot arrive and the model treats it as a fault.

Pipeline model
==============

``model/pipeline.m`` advances every register of one bank and of the top's request, result, head and read control in one rule per clock cycle. The rule's parameters are the environment's choices for that cycle: a quad for one of the three addresses, a quad with no line in this bank, an invalidate marker or nothing, which outstanding L2 request is answered, and ``tex_ready``.

The model follows the plan's pipeline:

- the request input register, the lookup queue (bypassed when empty) and lookup credits
- the FIFO credits, taken at acceptance and returned by a pulse registered when the FIFO read stage takes the entry, so that a waiting quad is accepted two edges after that read
- a one-cycle lookup and allocate that stalls without a zero-count way, with a full miss queue or without a result credit
- the result register and the FIFO result write, with result credits
- the FIFO read stage and the head register, and the issue rule (results written, no used line pending in the head's copy of the pending vectors, no fill in the top's fill register, an output credit)
- the read command register, where the count is decremented in the same cycle as a lookup may increment it
- the RAM read one edge later, the bank texel register, the strip register and the output queue with its credits
- the miss queue, the L2 pool, the top's fill register and the bank's fill register, so that fills and read commands reach the RAM through the same number of registers

Deadlock is checked by a drain mode. From any busy state the model may stop offering requests and hold the L2 and ``tex_ready`` ready. Rumur's deadlock check then reports any state from which a drain cycle changes nothing while quads remain.

Properties
==========

Both models check the following at every state or transition.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - the count of every line equals the number of quads that hold it, and a pending line has a count above zero, so neither a held nor a pending line is reallocated
   * - one line per address
     - no two valid ways hold the same tag, so back-to-back quads to a set see each other's allocation
   * - requests
     - a pending line has exactly one request or fill in flight, and an idle line has none
   * - data
     - every read returns the address and version that the quad saw at lookup
   * - order
     - quads reach the RAM read (pipeline) or leave (protocol) in acceptance order
   * - RAM port
     - a fill write and a read never take the port at the same edge (pipeline)
   * - queues and credits
     - credits plus occupancy equal the pool size for the lookup, FIFO and output loops, and no queue or FIFO overflows (pipeline)
   * - drain
     - from every state the quads in flight can leave without a reset

The protocol model checks drain as a rumur liveness property. Because a core reset empties the cache from any state, ``make model`` runs that check on a copy with ``CORE_RESET`` set false.

Each check was seen to fail once, on a copy of the model with one rule broken.

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
     - failure
   * - protocol
     - L2 pool kept through core reset
     - one request per pending line
   * - protocol
     - same, without that invariant
     - fill for a line that is not pending
   * - protocol
     - head reads a pending line
     - read of a line that was never filled
   * - protocol
     - a held way may be reallocated
     - count equals holders
   * - protocol
     - invalidate leaves valid set
     - read returns stale data
   * - protocol
     - head waits until it is the only holder
     - liveness (drain copy)
   * - pipeline
     - issue ignores the fill register
     - fill and read on the RAM port in one cycle
   * - pipeline
     - FIFO read stage reads an entry before its results are written
     - read of an undefined line index
   * - pipeline
     - issue ignores pending
     - pending line is held
   * - pipeline
     - head waits until it is the only holder
     - deadlock
   * - pipeline
     - output queue one entry shorter than its credits
     - output queue overflow
   * - pipeline
     - FIFO credit returned in the cycle after acceptance, without the FIFO term of the credit invariant
     - FIFO overflow
   * - pipeline
     - pending copy loaded only when the head register loads
     - deadlock

What the models leave out
=========================

- The other three banks. Their results are taken as always present, so the result queues never hold an entry, and slot routing and the two-slots-in-one-bank rule are not modelled.
- The miss landing buffers, the miss arbiter and their credits. A miss moves to the L2 in the cycle after it is queued, and the L2 can answer in the next cycle, which is shorter than the design and makes reuse races more likely. The miss queue cannot fill with two ways.
- The output queue and its credits are cut from 6 entries to 3, one more than before the strip register was added, because the model did not finish in five minutes with the full pool of 5 at that time. The credit invariant holds for any pool equal to the queue.
- The FIFO credits are cut from 64 to 2, and a quad is offered only while fewer than three are in flight. With four in flight it reached 47 million states in 11 minutes on 8 threads. At this size a credit that comes back early cannot overfill the FIFO unless it returns before any read, so a credit returned at the result write goes unseen here. The testbench checks the FIFO's bound at full size.
- The pipeline model carries at most one invalidate marker and at most one quad without a line in the bank at a time, and counts data versions modulo 2.
- ENABLE, the ring and its crossings, the hit and miss counters, the clock gate and the reset synchronisers.
- Throughput and latency, which are measured by the testbench.

Decisions
=========

The plan leaves a few timings open that the models had to fix:

- The count of a line is decremented at the edge at which the bank registers the read command, one edge before the RAM read. A lookup in the next cycle may therefore reallocate the line while its last read is still in flight. This is safe because only the new line's own fill writes the RAM, and that fill is several cycles away.
- The FIFO read stage takes an entry only after its results were written at an earlier edge, so the head register never holds the line indices from before the result write. The FIFO RAM is therefore never read and written at the same address in one cycle.
- The issue logic reads a copy of the pending vectors, loaded from the line-state register at every edge. A fill presented in cycle ``n`` clears pending at the end of ``n + 1``, the copy follows at the end of ``n + 2``, and the head can issue in ``n + 3``. The model clears the copy at reset. The design's copy has no reset of its own and loads the banks' cleared vectors during the reset.
- A miss takes the lowest zero-count way. The protocol model allows any zero-count way, and the reference model predicts line IDs from the lowest one.
- A full miss queue stalls every lookup, hit or miss, which is the plain reading of the plan.
- A memory update takes effect at the invalidate marker. Quads looked up before it expect the old data, and quads after it expect the new data.

Findings
========

Neither model found a hazard in the plan at this size, and the pipeline model found none with the head's pending copy, the FIFO credits and the strip register either. One trace from the pipeline model showed a rule that the specification must state, and each rule that the broken copies confirmed is kept as a bench case.

.. list-table::
   :header-rows: 1

   * - trace
     - rule for the specification
     - bench case
   * - a head read frees its line at the read command edge, an invalidate clears valid in the same cycle, and the line is idle while its read is in flight
     - the count is decremented when the bank registers the read command, and the RAM keeps the old data until the new line's fill
     - ``murphi_release_before_read.txt``
   * - a fill and a head read of another line of the same bank are presented in one cycle
     - a fill in the fill register blocks issue of a head quad that uses that bank in that cycle
     - ``murphi_fill_read_collision.txt``
   * - a core reset with a request outstanding, then a miss that reallocates the same line ID
     - the L2 port discards every answer to a request from before a core reset, and a fill for a line that is not pending is dropped
     - ``murphi_reset_outstanding_fill.txt``

The count bound also follows from the ownership check. A line's count never exceeds the number of FIFO entries, so the 7-bit count covers the 64-entry FIFO.

Run times
=========

Both models ran with rumur 2025.02.02 on 4 threads, with ``--pack-state off``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - line protocol
     - 86,404
     - 386,232
     - 2 s
   * - line protocol, reset off (liveness)
     - 86,404
     - 300,048
     - 2 s
   * - pipeline
     - 9,795,240
     - 50,569,190
     - 169 s

``make model`` took 3 min 12 s including generation and compilation. The pipeline model had 3,610,940 states before the pending copy, the FIFO credits and the strip register were added.

Reference model
===============

``model/texel_ref.py`` gives the expected texel stream for a sequence of requests and a function that returns the 16 words of a line. Texel ``t`` is word ``texel_word[t]`` of the line in slot ``texel_slot[t]``, a texel of an invalid slot is zero, and of two valid slots in one bank the lowest-numbered one serves every texel of that bank. Its cache-state part predicts the L2 requests for a stream of lookups in which nothing is read. Each allocation gives one request with line ID ``{bank, set, way}`` and the lowest zero-count way. A marker clears valid, and a lookup that finds no zero-count way raises. The order of requests between banks is free, so a test compares them bank by bank.

``python3 -m pytest model/`` runs its self-test.
