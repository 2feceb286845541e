==========================
Texel cache interface
==========================

The texel cache (``texel_cache``) takes quads of 16 texel requests from the address unit, looks their lines up in four banks, fetches missing lines from the L2 crossbar and returns 16 texels per quad to the filter unit, in request order. This note gives what is seen at the ports of the top level and of the bank partition (``texel_bank``), and the register ring node. It is the reference for the testbench.

All times are in cycles of the port's own clock. A transfer on a valid/ready port completes at a rising edge at which both valid and ready are high. A sender keeps valid high and the payload stable until the transfer completes.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the port
   * - ``ring_clk``
     - in
     - register ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous at the port
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``scan_in[61:0]``
     - in
     - scan chain inputs
   * - ``scan_out[61:0]``
     - out
     - scan chain outputs

Each reset is synchronised to its own clock by a two-stage synchroniser and then passes through one level of distribution registers, in the top for the top's logic and in each bank for the bank's. The top's core domain has one such register for each region and one that masks the valid outputs, all loaded at the same edge from the same synchroniser stage. The internal reset of a domain therefore asserts and deasserts at the third rising edge of its clock after the port changes, give or take one edge for the synchroniser. A reset must be held low for at least 5 cycles of its clock, and that clock must run. With ``ring_clk`` slower than 5 ns, a core reset must also last at least one ``ring_clk`` cycle.

While the core domain is in reset:

- ``req_ready``, ``tex_valid`` and ``l2req_valid`` are low.
- Fills that arrive are dropped.
- Every quad in flight is discarded, every line is invalid, every reference count and pending bit is clear, and the hit and miss counters and their snapshot read zero.

While the ring domain is in reset, ``ring_out_valid`` is low and ring words that arrive are dropped. A word that arrives before the domain's internal reset asserts leaves normally. The ring registers return to their reset values.

The first cycle after a domain's internal reset ends is an ordinary cycle. ``req_ready`` is high in that cycle if the cache is enabled, and a request held valid across the reset is accepted at its closing edge.

The L2 crossbar is not reset with the cache. Its port must discard the answers to requests from before a core reset, as given under L2 fill port.

Scan ports are held at ``scan_en`` = 0 in functional mode. ``scan_out`` is driven low until scan chains are stitched. Chains 0 to 43 are those of the banks (bank ``b``, chain ``i`` on port ``11*b + i``), chains 44 to 60 hold the top's core-clock flops and chain 61 holds its ring-clock flops.

Request port (west)
===================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``req_valid``
     - in
     - a quad is offered
   * - ``req_ready``
     - out
     - the quad is accepted at this edge
   * - ``req_line_valid[3:0]``
     - in
     - line slot ``s`` holds a line
   * - ``req_line_addr[159:0]``
     - in
     - line address of slot ``s`` in bits ``[40*s+39 : 40*s]``
   * - ``req_texel_slot[31:0]``
     - in
     - line slot of texel ``t`` in bits ``[2*t+1 : 2*t]``
   * - ``req_texel_word[63:0]``
     - in
     - 32-bit word of texel ``t`` within its line, bits ``[4*t+3 : 4*t]``
   * - ``req_sideband[63:0]``
     - in
     - filter sideband, returned with the quad's texels

A line address names a 64-byte line. Its bits [1:0] select the bank, bits [5:2] the set and bits [39:6] form the tag. The address unit tiles each quad so that at most one valid slot falls in each bank. Slots may be listed in any order.

The reorder FIFO has 64 entries, counted by 64 FIFO credits in the request stage. An accepted quad takes a credit, and the credit returns two edges after the head reads the quad's entry. With all 64 credits taken and a request held valid, a head read at edge R lets the request be accepted at edge R+2, unless another condition below holds it.

``req_ready`` is high when the core domain is out of reset, the cache is enabled, a FIFO credit is left, every bank has a lookup credit and no invalidate marker is being sent in that cycle. It does not depend on ``req_valid``.

A request with two or more valid slots in one bank breaks the interface. It is still accepted and leaves in order with its sideband. Of the slots in that bank, the one with the lowest number is looked up, and every texel whose slot maps to that bank reads that line. Later quads are not affected.

A quad with no valid slot is accepted and leaves in order with every texel zero.

Texel port (east)
=================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``tex_valid``
     - out
     - the texels of the oldest quad are presented
   * - ``tex_ready``
     - in
     - the filter unit takes them at this edge
   * - ``tex_data[511:0]``
     - out
     - texel ``t`` in bits ``[32*t+31 : 32*t]``
   * - ``tex_sideband[63:0]``
     - out
     - sideband of the quad

Quads leave in acceptance order, one per transfer. Texel ``t`` of a quad is word ``w`` of the line in slot ``s``, where ``s`` and ``w`` are the texel's slot and word fields, and word ``w`` of a line is bits ``[32*w+31 : 32*w]`` of its fill data. A texel whose slot is not valid is zero.

The data returned for a line is the data of the fill that answered the miss which brought the line in. The L2 may return fills in any order and after any delay.

With every line a hit, nothing queued ahead and ``tex_ready`` high, a quad's texel transfer (also a quad with no valid slot) completes 11 cycles after its request transfer (the specification's limit is 13). With all hits and ``tex_ready`` high, one quad leaves in every cycle.

``tex_ready`` may be low for any time. The cache then stops accepting requests once its queues fill, and loses nothing.

L2 request port (north)
=======================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``l2req_valid``
     - out
     - a line fetch is requested
   * - ``l2req_ready``
     - in
     - the L2 crossbar takes it at this edge
   * - ``l2req_addr[39:0]``
     - out
     - line address
   * - ``l2req_line_id[7:0]``
     - out
     - line ID, returned with the fill

Each bank holds 48 lines, in 16 sets of 3 ways (TAG_ENTRIES = 48). A line ID is ``{bank, set, way}``, with the bank in bits [7:6], the set in bits [5:2] and the way (0 to 2) in bits [1:0]. A miss takes the lowest-numbered way of its set whose reference count is zero. Exactly one L2 request is made for each allocation of a line. A line that is valid, pending or not, is never requested again until it has been invalidated or replaced. At most one request is outstanding for each line ID.

Requests from one bank leave in the order of that bank's lookups. The four banks are served round-robin, so the order between banks is free. With ``l2req_ready`` high, a burst of misses in one bank gives one request in every cycle.

L2 fill port (north)
====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``fill_valid``
     - in
     - a fill arrives
   * - ``fill_line_id[7:0]``
     - in
     - line ID from the request
   * - ``fill_data[511:0]``
     - in
     - the 64-byte line, word ``w`` in bits ``[32*w+31 : 32*w]``

The fill port has no ready. The cache takes a fill in every cycle if needed. A fill writes the line's data and clears its pending bit. A fill whose line is not pending, including one that arrives during a core reset, is dropped and changes nothing.

The L2 crossbar is outside the cluster's reset, so a request taken before a core reset can still be inside the L2 when the cache restarts, and the cache may by then have given its line ID to a new request. The cache cannot tell the old answer from the new one and would write the old line's data into the new line. The integrator must therefore make the L2 port of this cache discard the answer to every request whose transfer completed before ``rst_n`` last rose, including requests that were already inside the L2 at the reset. Every fill must name a line ID that has been requested since the last core reset and not yet filled.

Register ring (south)
=====================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ring_in_valid``
     - in
     - a ring word arrives from the previous node
   * - ``ring_in_data[15:0]``
     - in
     - the word
   * - ``ring_out_valid``
     - out
     - a ring word leaves for the next node
   * - ``ring_out_data[15:0]``
     - out
     - the word

Both are on ``ring_clk``. The ring carries packets of two words, a header and then a data word, which may be separated by idle cycles. After a ring reset the first valid word is a header. Every word leaves the node exactly two ``ring_clk`` cycles after it arrives (a word sampled at edge n is presented for the next node to sample at edge n + 2), in arrival order.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - response
     - 0 for a request, 1 once a node has executed it
   * - 14
     - write
     - 1 for a write, 0 for a read
   * - 13:7
     - hops
     - nodes still to pass before the target
   * - 6:0
     - address
     - register address

A request whose hop count is not zero leaves with the count less one and its data word unchanged. A request whose hop count is zero is executed by this node. It leaves with the response bit set and the other header fields unchanged. A write's data word leaves unchanged. A read's data word is replaced by the register's value. Responses pass unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - CTRL
     - 0 ENABLE
     - read, write
     - 1
     - requests are accepted while set. A ring reset sets it, and a core reset leaves it unchanged.
   * -
     -
     - 1 INVALIDATE
     - read, write 1
     - 0
     - writing 1 starts invalidate-all, and the bit reads 1 from the write until a marker sent after the write has entered the lookup stream of all four banks and the ring domain has seen it
   * -
     -
     - 2 SNAPSHOT
     - read, write 1
     - 0
     - writing 1 copies both counters at an edge after the write, and reads 1 until that copy can be read
   * - 0x01
     - STATUS
     - 0 CORE_READY
     - read
     - 0
     - the core domain is out of reset
   * - 0x02
     - HIT_LO
     - 15:0
     - read
     - 0
     - hit count snapshot, bits 15:0
   * - 0x03
     - HIT_HI
     - 15:0
     - read
     - 0
     - hit count snapshot, bits 31:16
   * - 0x04
     - MISS_LO
     - 15:0
     - read
     - 0
     - miss count snapshot, bits 15:0
   * - 0x05
     - MISS_HI
     - 15:0
     - read
     - 0
     - miss count snapshot, bits 31:16

Unlisted bits and addresses read zero and ignore writes. Writing 0 to INVALIDATE or SNAPSHOT has no effect, and a write of 1 while the bit reads 1 is covered in the same way.

The hit and miss counters are 32 bits wide, in the core domain, and wrap. Each valid slot of each accepted quad adds one to exactly one of them: the hit counter if the line was valid (pending or not), the miss counter if a line was allocated. A quad's slots are counted together, in acceptance order, once every bank has looked the quad up, so a completed lookup stays uncounted while an older quad waits for a way in another bank. Invalidate markers count nothing. A snapshot copies both counters at the same edge. A read of a counter register while a snapshot is in progress, or while the core domain is in reset, returns an undefined value.

ENABLE is seen by the core domain within 4 ``clk`` cycles of the write's data word arriving. Clearing it stops acceptance only. Quads already accepted complete and leave, fills are still taken, and a pending invalidate marker is still sent.

Invalidate-all
--------------

The core domain sends an invalidate marker into the lookup stream, between two quads, in a cycle in which no quad is accepted. Every quad accepted before the marker is looked up against the line state from before it. The marker clears the valid bit of every line in every bank. Lines that are pending or held by quads keep their data, pending bit and count, and still serve the quads that looked them up before the marker, and their fills are still written.

The marker needs a lookup credit in every bank. While misses stall the request stage it waits with the quads, so the time from the write to the marker has no bound. INVALIDATE reads 1 from the write until a marker sent after the write has entered the lookup stream of all four banks and the ring domain has seen it. The bit drops some cycles after the marker, because the acknowledgement crosses back to ``ring_clk``. Software that has changed memory polls CTRL until INVALIDATE reads 0 before it starts a draw that must see the new data. Every quad accepted after that read misses on every line that was valid before the write, and each such miss makes a new L2 request. The marker is sent whether ENABLE is set or not.

Crossings and partial resets
----------------------------

The ring-to-core requests (invalidate and snapshot) and their acknowledgements return to idle when either domain is reset:

- A core reset drops a request in progress. The request is not applied after the core reset ends, and its effect is covered by the reset, which invalidates every line and clears the counters. INVALIDATE and SNAPSHOT read 0 for it once the ring domain has seen the core reset and the core's acknowledgement after it, a few ``ring_clk`` cycles after CORE_READY reads 1 again.
- A write whose data word arrives while the core domain is in reset may be dropped or applied after the reset. One that arrives after the internal reset has ended is applied.
- A ring reset clears INVALIDATE and SNAPSHOT. A request in progress may or may not be applied, and if it is, then before the ring domain leaves reset. No request is applied that was not written, and none is applied twice.
- ENABLE returns to 1 at the first ``ring_clk`` edge at which the ring domain's reset acts, which is the fourth after ``ring_rst_n`` falls, give or take one. It reaches the request stage through a two-stage synchroniser, so a waiting request is accepted at the third ``clk`` edge after that ``ring_clk`` edge, or at the fourth if the first stage misses the change.
- ENABLE is held in the ring domain, so a core reset leaves it as software last wrote it. With ENABLE clear, ``req_ready`` stays low after a core reset until ENABLE is written 1.
- Whatever ENABLE holds, a ring reset lets the accepted quads finish and a core reset discards them.

Ordering cases
==============

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quads on one set, back to back
     - the second sees the first's allocation: a second miss to the same line is a hit on the pending line and makes no L2 request
   * - lookup when no way of the set has a zero count
     - that bank's lookups wait until a quad ahead leaves and releases a way; other banks go on
   * - hit on a pending line
     - counts as a hit; the quad leaves after the fill, with the fill's data
   * - fill and head read on one bank in one cycle
     - the fill is written first and the read waits one cycle; no data effect
   * - fills out of order
     - each quad waits only for its own lines; quads still leave in acceptance order
   * - invalidate with misses in flight
     - pending lines become invalid but still take their fill and serve the quads that hold them
   * - enable cleared in traffic
     - acceptance stops; quads in flight complete
   * - two valid slots in one bank
     - the lowest-numbered slot is looked up and serves every texel of that bank
   * - fill for a line that is not pending
     - dropped
   * - core reset alone
     - quads in flight are discarded; the ring domain runs on and its ENABLE holds
   * - core reset alone with ENABLE clear
     - ``req_ready`` stays low after the reset until ENABLE is written 1
   * - ring reset alone
     - ring registers return to reset; quads in flight and traffic continue
   * - ring reset alone with ENABLE clear
     - ENABLE returns to 1, and a waiting request is accepted within 4 ``clk`` cycles of the ring domain's reset acting
   * - invalidate while misses stall the request stage
     - INVALIDATE reads 1 until a marker sent after the write has entered the lookup stream of all four banks and the ring domain has seen it, and quads accepted after it reads 0 miss on every line that was valid before the write
   * - invalidate with ENABLE clear
     - the marker is still sent, and INVALIDATE reads 0 once it has entered the lookup stream of all four banks and the ring domain has seen it
   * - L2 answer to a request from before a core reset
     - discarded by the L2 port, because the cache would write it into a new line that holds the same line ID
   * - first access after each reset
     - accepted in the first cycle that ``req_ready`` is high, served normally

Bank partition
==============

The bank ``texel_bank`` is placed four times, as ``u_bank0`` to ``u_bank3``. All its ports are on ``clk``. Every input feeds a register and every output comes from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``, ``rst_n``
     - in
     - core clock, and the core reset already synchronised by the top
   * - ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, in, out
     - scan
   * - ``lk_valid``
     - in
     - a lookup slot (one per accepted quad, or a marker)
   * - ``lk_used``
     - in
     - the quad has a line in this bank
   * - ``lk_invalidate``
     - in
     - the slot is an invalidate marker
   * - ``lk_set[3:0]``, ``lk_tag[33:0]``
     - in
     - set and tag of the line
   * - ``lk_credit``
     - out
     - one lookup queue entry was freed
   * - ``res_valid``
     - out
     - a lookup result is pushed (one per quad, none for a marker)
   * - ``res_used``, ``res_hit``, ``res_line[5:0]``
     - out
     - the slot was used, it hit, and its line index ``{set, way}``
   * - ``res_credit``
     - in
     - one result queue entry was freed
   * - ``miss_valid``
     - out
     - a miss is pushed
   * - ``miss_tag[33:0]``, ``miss_line[5:0]``
     - out
     - tag and line index of the allocated line
   * - ``miss_credit``
     - in
     - one miss landing buffer entry was freed
   * - ``fill_valid``
     - in
     - a fill for this bank
   * - ``fill_line[5:0]``, ``fill_data[511:0]``
     - in
     - its line index and data
   * - ``rd_valid``
     - in
     - a read command for this bank's line of the head quad
   * - ``rd_line[5:0]``
     - in
     - line index to read
   * - ``rd_word[63:0]``
     - in
     - word of each texel, shared by the four banks
   * - ``pending[63:0]``
     - out
     - pending bit of line ``{set, way}``, from the line-state register; bits of way 3 read 0
   * - ``texel[511:0]``
     - out
     - the bank texel register

A lookup that misses waits at the head of the lookup queue while no way of its set has a zero count or the miss queue is full. Any lookup waits while no result credit is left. Markers need no credit.

The top holds as many credits for each push as the loop between its queue and the bank is long, counted in registers. A bank never pushes without a credit. Lookup credits return as entries leave the lookup queue, result and miss credits as the top frees queue entries.

A read command presented in cycle ``n`` gives the selected words on ``texel`` in cycle ``n + 3``. Slot ``t`` of ``texel`` holds word ``rd_word[4*t+3 : 4*t]`` of the line. ``texel`` is zero in a cycle whose command of three cycles before had ``rd_valid`` low. A read decrements the count of its line at the edge that reads the RAMs, which ends cycle ``n + 1``. The line can be chosen for replacement from the next cycle on, and its new fill can reach the RAMs only later still, so the read always returns the old line.

A fill presented in cycle ``n`` is written to the data RAMs at the edge that ends cycle ``n + 1``, and the line's pending bit clears at the same edge. The top never presents a fill and a read command for one bank in the same cycle, because both take the single RAM port at the same edge.
