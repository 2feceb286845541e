===================
Texel cache plan
===================

The texel cache sits between the address unit (west), the filter unit (east), the L2 crossbar (north) and the register ring (south) of one shader-core cluster. It takes one quad of 16 texels per cycle. Each quad names up to four 64-byte lines, at most one in each of four banks. The four lines are looked up together, misses are sent to the L2 at once, and the texels leave in request order once their lines are present.

The design is built in ASAP7 as a top level, ``texel_cache``, that contains four placements of one hardened partition, ``texel_bank`` (``u_bank0`` to ``u_bank3``). The core clock is 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The ports and registers are specified in the texel cache interface note. This note gives the structure, the budgets behind it and the rules that the models and the testbench hold it to.

Units
=====

Each bank contains:

- a lookup queue of 5 entries, bypassed when empty
- the tag array in flops (16 sets of 3 ways, a 34-bit tag, valid, pending and a 7-bit reference count per line)
- the lookup and allocate stage, which finishes in one cycle
- a miss queue of 8 entries, pushed to the top under credits
- a result register, pushed to the top once per lookup under credits
- two ``texel_data_ram`` (one ``fakeram7_64x256`` each), holding words 0 to 7 and 8 to 15 of every line, with one port shared by fill writes and reads
- word select into a 512-bit bank texel register (16 slots, each one of 16 words)
- the 64 pending bits as an output

The top contains the request stage, four result queues, the miss landing buffers and round-robin miss arbiter with the L2 request register, the fill register and distributor, the reorder FIFO (four ``texel_fifo_ram``, one ``fakeregfile_64x64`` each) with its write stage, head and read control, the output crossbar with a register in each strip, the output queue of five entries behind the texel register, the hit and miss counters, and the ring node with its crossings.

TAG_ENTRIES sets the tag array size, 16 sets of TAG_ENTRIES / 16 ways. The plan allowed 48 to 64, to be chosen from the first synthesis. The first synthesis of the bank gave 34,442 cells at 64 entries and 30,674 at 48, against the estimate of 26,000, so we use 48 (3 ways). Throughput is one quad per cycle at either size.

Pipeline
========

A hit with nothing queued ahead passes these registers. The texel transfer completes 11 cycles after the request transfer, against the specification's limit of 13.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 1
     - request input register
     - top, west
   * - 2
     - lookup queue head (bypassed when empty)
     - bank
   * - 3
     - lookup result, with tags, counts and pending updated
     - bank
   * - 4
     - results written into the fourth FIFO RAM
     - top
   * - 5
     - FIFO read of the head entry
     - top
   * - 6
     - head register and issue decision
     - top
   * - 7
     - read command register
     - bank
   * - 8
     - data RAM read
     - bank
   * - 9
     - bank texel register
     - bank
   * - 10
     - strip registers after the north and south crossbar stages
     - top, north and south strips
   * - 11
     - texel register, head of the output queue
     - top, east

The bank takes 360 to 460 ps from its clock pin to a texel, result or pending pin, and the extracted wire across the die adds up to about 300 ps, so a path from a bank pin to the far side of the die cannot close in one cycle. Such paths therefore end at a register before they cross (review finding R18). The strip registers after the north and south crossbar stages take one of the three spare cycles of hit latency. The head's copy of the pending vectors and the counters' input register add none to a hit. A quad that waits for a fill leaves one cycle later, and the counters count one cycle later.

Off the hit path, the request register holds the slot routing that the banks and the FIFO use, and the FIFO registers the selects and sideband in its write stage at edge 2 and writes them into their RAMs at edge 3. Results are written at edge 4 at the earliest, and the head reads only entries with results, so it never reads a select that is not yet written.

Every credit pool but the FIFO's equals the length of its loop in registers, counted in the RTL. A flop added to one of these loops later adds an entry to its pool. The FIFO's pool is sized by its RAMs, and its loop of 6 cycles is far shorter.

.. list-table::
   :header-rows: 1

   * - pool
     - entries
     - loop
   * - lookup credits, per bank
     - 5
     - request stage to queue pop and back, 4 cycles, plus one spare
   * - result credits, per bank
     - 4
     - result push, queue pop and credit return, 4 cycles
   * - miss credits, per bank
     - 4
     - miss push, landing buffer pop and credit return, 4 cycles
   * - output credits
     - 6
     - issue decision to credit return, 6 cycles, held by the texel register and 5 queue entries
   * - FIFO credits
     - 64
     - sized by the RAMs. A credit is taken at acceptance and returns two edges after the head reads the entry

Fill writes and read commands reach a bank's RAMs through the same number of registers (top fill register and head register, then the bank's fill and read command registers). A fill in the top's fill register therefore blocks issue of a head quad that uses that bank in the same cycle, and fills never wait.

Line state
==========

- A lookup that matches a valid tag hits and increments the line's count. A pending line can be hit.
- A lookup that misses takes the lowest-numbered way whose count is zero, writes its tag, sets valid and pending, sets the count to 1, and pushes a miss. With no such way, or with the miss queue full, or with no result credit, that bank's lookups wait and the other banks go on.
- A read at the head decrements the count of every line that the quad uses. An increment and a decrement of one line in one cycle cancel.
- A fill writes both data RAMs and clears pending. A fill for a line that is not pending is dropped.
- Lookup and update finish in one cycle, so back-to-back quads to one set see each other's allocation.
- Invalidate-all travels as a marker in the lookup stream. It clears valid on every line. Lines that are pending or held keep serving the quads that already looked them up.
- A pending line always has a count of at least 1, because the quad that allocated it holds it until its read, and its read waits for the fill. A pending line is therefore never chosen for replacement.
- Quads in flight are at most 64 in the FIFO plus those in the request and lookup stages, so a 7-bit count cannot overflow.
- A bank waits only on counts held by older quads, and the oldest quad never waits on a younger one, so lookups cannot deadlock.

These rules are checked by two Murphi models before the tag and head RTL, described in the model note.

Resets
======

Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. Each domain's reset is synchronised once (``texel_sync``) and then passes one level of distribution registers in the top and one in each bank, so both levels enter and leave reset at the same edge. In the core domain of the top, the distribution is split by region, because one register at the die's centre could not reach every reset load and gate enable within the cycle (review findings R16 and R17). Each copy is loaded from the second stage of the one synchroniser at the same edge, and carries keep so that synthesis does not merge the copies.

.. list-table::
   :header-rows: 1

   * - register
     - region
     - serves
   * - ``west_rst_n`` (named ``u_request.rst_n`` after synthesis)
     - west column
     - request stage
   * - ``east_rst_n``
     - east column
     - result queues, reorder FIFO, head and read control, output stage and queue
   * - ``north_rst_n``
     - north strip
     - miss arbiter with its landing buffers and L2 request register, fill register, north strip select and strip register gates
   * - ``core_rst_n``
     - south strip
     - counters, invalidate and snapshot handshakes, CORE_READY, south strip select and strip register gates
   * - ``port_open``
     - (free)
     - masks the valid outputs, low for one more cycle after release

The banks take the synchroniser's output directly, since each bank has its own distribution register. ``texel_clock_gate`` opens for its enable, for ``scan_en`` and during reset, so that reset reaches flops behind a closed gate. Each gate takes its reset term from the register of the module that owns it. The output stage's two strip select gates and the gates of the two strip registers take theirs from the strips' copies. The head's copy of the pending vectors has no reset, because the banks hold their vectors clear for the whole reset.

Each domain can be reset alone. ENABLE and the other ring registers are in the ring domain, so a core reset leaves ENABLE as software last wrote it and a ring reset sets it to 1. A ring reset lets the accepted quads finish, and a core reset discards them, whatever ENABLE holds. After a ring reset the core domain sees ENABLE through its two-stage synchroniser, within the bound given in the interface note.

INVALIDATE and SNAPSHOT each cross as two signals. Every write of 1 changes a toggle, which the core follows through its synchroniser, and each change the core sees outside its own reset starts the command once more. During a core reset the core follows the toggle without acting, so a write from before the reset is dropped and one after it is served. The bit that software reads is held in the ring domain, which raises a four-phase status request a cycle after the writes it asks about. The core acknowledges once nothing it has seen is left to serve and CORE_READY is high, and a write made while the request is raised asks once more after the acknowledgement. A ring reset returns the toggles to zero two ``ring_clk`` cycles after it asserts, by when the core sees that reset and ignores the change. The snapshot copy in the ring node is taken at the acknowledgement and cleared while the ring domain sees CORE_READY low. CORE_READY rises two cycles after the core reset ends, so that it is low for longer than a ``ring_clk`` cycle whenever the reset lasts one.

Integration
===========

The cache needs two things from the cluster around it.

- The L2 crossbar is not reset with the cluster, so its port for this cache must discard the answer to every request accepted before a core reset, including requests already inside the L2. Such an answer could otherwise reach a line that has since been given the same line ID, and the bank would write the old line's data into it. The cache cannot detect this, so the testbench checks at the fill port that every fill answers a request made since the last core reset.
- Software that changes texture memory writes INVALIDATE and polls CTRL until the bit reads 0 before it starts a draw that must see the new data. While misses stall the request stage the wait has no fixed bound.

Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - fakeram7_64x256 (1RW)
     - 8
     - 33.25 x 46.8
     - two per bank, 64 lines of 64 bytes
   * - fakeregfile_64x64 (1R1W)
     - 4
     - 8.36 x 28.0
     - reorder FIFO, 64 quads of 256 bits

Both have only a typical Liberty view, so every timing and power figure that rests on them is an estimate, and their instances carry a 10% derate. All their pins are on the left edge on M4. Their inputs need about 50 ps of hold. The kit ships no usable simulation model for either, so we keep our own behind the wrappers.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - level
     - planned size
     - main contents
   * - texel_bank
     - 26,000 cells, about 3,900 flops at 48 entries
     - tags 2,064 flops (48 x 43), fill and texel registers 1,030, queues and pipeline 800
   * - texel_cache, own logic
     - 19,000 cells, about 5,500 flops, from its synthesis
     - output queue and texel alignment 7,900, crossbar stages 3,400, miss arbiter 2,300, request stage 1,800, fill 1,100

The top's own logic was first estimated at 12,000 cells with about 4,500 flops. Its flat synthesis gave 19,035 cells with 5,489 flops (release run of commit b533f89), because the estimate counted the registers and allowed too little for the logic between them. The request, head and fill registers came out at 1,068 flops against the 1,100 planned, and the output queue holds its 2,880, but the logic between the registers takes 13,546 cells against the 7,500 allowed. Three parts were missing from the estimate.

- The three 2:1 stages of the texel crossbar, 512 bits each, take 3,408 cells and no flop.
- The texel register selects its 576 bits from the arriving texels or one of the four queue entries, and this select is the largest part of the 4,685 logic cells of ``u_output``.
- The miss arbiter's four landing buffers hold 672 flops in 1,936 cells, and the output's three alignment stages with the strip select copies add 363 flops.

Synthesis flattens the top, so its gates carry no unit. The cells by unit below come from the same synthesis with every unit kept as a module (``make top-unit-cells``, commit ce0a70a, whose RTL and synthesis script are those of commit b533f89). ABC then maps each unit alone, so the units add up to 331 cells (1.7%) and 20.6 um2 more than the flat netlist, and to 3 more flops.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_output``, alignment, output queue and texel register
     - 7,938
     - 3,243
     - 1,343.8
   * - crossbar stages (``u_merge_north``, ``u_merge_south``, ``u_output.u_merge_east``)
     - 3,408
     - 0
     - 291.8
   * - ``u_miss_arbiter`` with its landing buffers
     - 2,274
     - 717
     - 355.2
   * - ``u_request``
     - 1,806
     - 338
     - 225.7
   * - ``u_fill``
     - 1,052
     - 521
     - 175.7
   * - ``u_head``
     - 862
     - 209
     - 115.2
   * - ``u_counters``
     - 646
     - 134
     - 83.0
   * - ``g_result`` result queues, four
     - 580
     - 160
     - 87.1
   * - ``u_ring_node``
     - 558
     - 120
     - 75.9
   * - ``u_fifo``
     - 179
     - 32
     - 23.0
   * - reset and enable synchronisers, ``u_invalidate`` and ``u_snapshot``
     - 38
     - 14
     - 5.9
   * - top-level glue
     - 25
     - 4
     - 2.6
   * - units together
     - 19,366
     - 5,492
     - 2,784.8
   * - flat synthesis (release run of commit b533f89)
     - 19,035
     - 5,489
     - 2,764.2

Routing more than doubles the top's count. The size check sorts the cells of each routed level by kind (texel cache checks, section Size, Vt and ECO). The release run of commit b533f89 gave these counts from its final databases.

.. list-table::
   :header-rows: 1

   * - kind
     - texel_cache
     - texel_bank
   * - registers, all scan flops
     - 5,489
     - 3,877
   * - logic
     - 12,704
     - 23,227
   * - clock gates
     - 55
     - 34
   * - clock tree buffers, inverters and dummy loads
     - 1,099
     - 613
   * - hold buffers
     - 4,306
     - 4,996
   * - repair and port buffers
     - 20,602
     - 4,328
   * - scan enable tree and scan chain buffers
     - 643
     - 508
   * - tie cells
     - 308
     - 1
   * - standard cells
     - 45,206
     - 37,584
   * - tap cells
     - 10,436
     - 1,426

The top's logic is that of its synthesis less 795 synthesis buffers, which the repair steps took out, most of them during global placement. Its clock gates are the 45 of synthesis and the 10 copies of the split gates. Repair buffers make up 46% of the routed top, and about 14,600 of them (``place*``) were inserted by the repair in timing-driven global placement. Traced back to their drivers on the final database, about 10,000 of the top's buffers with repair names lie on the texel path from the bank texel pins through the crossbar stages to the output queue, about 4,800 on the fill data from the fill ports to the banks, and about 2,500 on the request register's inputs and outputs and the read command words.

Floorplan
=========

The bank outline follows from its cell area. The first estimate, about 3,400 um2 of cells after scan and the tree with 3,112 um2 of data RAM, gave a bank of 160 x 80 um (2:1). The trial synthesis at 48 entries gave 3,600 um2 of cells, so the outline was derived again:

- cells of 3,600 um2 plus 20% for scan, the clock tree and repair give 4,320 um2
- taps add 46 um2 and the two RAMs 3,112 um2
- at 50% this needs 14,957 um2 of core, so the core is 173.07 x 86.40 um (320 rows) and the die 175.23 x 88.56 um (1.98:1)

The outline then stays fixed for B0. The project's floorplan rule holds the routed bank to 50% within 2 points.

The top is a 2 x 2 array of banks. The north row holds ``u_bank0`` (west) and ``u_bank1`` (east) at R0, and the south row ``u_bank2`` and ``u_bank3`` at MX, so the master's inner edge always faces the central channel.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - west column
     - 20
     - request stage: slot routing, request register with its word selects and sideband, lookup and FIFO credits, acceptance
   * - bank array
     - 2 x 175.2 + 11.8, by 2 x 88.6 + 11.9
     - four banks, one horizontal and one vertical channel of 12 um
   * - east column
     - 122 (the rest of the width at 1.8:1)
     - FIFO RAMs (pins facing west) and write stage, result queues, head with the pending copy (the east banks' above the result queues, the west banks' below them) and read control, last crossbar stage, output queue with its gates beside the ``tex_ready`` port, and texel register
   * - north strip
     - 54
     - fill register, each bit at the x of its west bank pin with its ``fill_data`` port above it, fill pair buffers, miss arbiter above the vertical channel, L2 request register, north half of the crossbar and its register
   * - south strip
     - 36
     - ring node, counters with their input register and crossings, the select and sideband wires to the FIFO RAMs, the west banks' pending wires, the east banks' lookup wires, south half of the crossbar and its register

With the derived bank outline, a horizontal channel of 11.88 um (44 rows of 0.27 um, the most that fit under the 12 um limit) and a vertical channel of 11.83 um on the placement grid, the die is 506.5 x 281.3 um (1.80:1). The east column takes whatever width the aspect ratio leaves.

The channels are sized by track count. Each region is planned to use at most 60% of its tracks.

- The central channel carries the west banks' lookups (2 x 41), the results (4 x 10), the east banks' pending vectors (2 x 48), read commands (4 x 7 and 64 broadcast) and the fills, which cross it from the north bank's pin to the south bank's pin. At 12 um it has 311 tracks on M2, 250 on M4 and 187 on M6, 748 in all. It has no room for any unit's logic. The west banks' pending pins and read command pins sit at its crossing with the vertical channel, 238 pins in 36 um on both sides, so the wires that only pass there are taken out of it: the west banks' pending wires leave down the vertical channel and run along the south strip to the copy, and the east banks' lookups run along the south strip from the west column and up the vertical channel or over the south-east bank. Each such wire is given held buffers at the turns during global placement.
- The north strip carries, at the vertical channel, the 521 fill wires on their way to ``u_bank1`` and the 512 texel wires of ``u_bank0``, about 1,030 wires. At 54 um it has about 3,370 horizontal tracks, so it is 31% full and leaves room for the fill register and the miss arbiter.
- Texel data never crosses a channel, because M7 over a bank runs only north to south. M7 over the north banks carries the fill wires (about 19% of its tracks) and the power straps (about 22%).
- The fill wires of each bank pair leave the north strip over the north bank on M7 and drop to the bank pins at its inner edge. The global router counts no M7 track above a bank unless M8 is among its layers, because M6 is blocked there, so the flow gives it M8 with no capacity and detailed routing still stops at M7.

We check the budget on the placed top with the channel cut check (texel cache checks, section Channel cuts). It counts the nets whose pins lie on both sides of a cut and within its span, so that no route can avoid it, and a looser count of the nets whose pins lie on both sides and whose box only overlaps the span. The usable tracks are those of the crossing layers within the span, less the global router's reserves of the route stage (0.30 on M2, 0.25 on M3, 0.15 on M4 and M5, 0.10 on M6 and M7). The placement of commit a609fad gave these figures (run record *Top level A0: wires out of the central channel*); the release run of commit b533f89 had 41.3%, 53.6% and 56.2% at the three central cuts and 69.5% in the north strip.

.. list-table::
   :header-rows: 1

   * - cut
     - span (um)
     - nets, strict
     - nets, loose
     - usable tracks
     - strict share
   * - central channel, middle of the west banks
     - 11.88
     - 62
     - 66
     - 593
     - 10.5%
   * - central channel, at the vertical channel
     - 11.88
     - 116
     - 161
     - 593
     - 19.6%
   * - central channel, middle of the east banks
     - 11.88
     - 171
     - 185
     - 593
     - 28.8%
   * - vertical channel, on the central channel's centre line
     - 11.83
     - 15
     - 174
     - 621
     - 2.4%
   * - north strip, at the vertical channel
     - 54.00
     - 1,594
     - 1,615
     - 2,694
     - 59.2%
   * - south strip, at the vertical channel
     - 36.18
     - 792
     - 816
     - 1,805
     - 43.9%
   * - east column's entry, across the central channel
     - 11.88
     - 23
     - 292
     - 593
     - 3.9%

Every cut is within its budget. The north strip was over it until the fill register was held under its pins: 270 wires from the fill ports had crossed the strip's cut on their way to a register held in name order. The central channel at the vertical channel carried 318 nets in the release run; the west banks' pending wires and the east banks' lookups now run along the south strip instead.

A cut count sees neither the density of pins along a bank edge nor the wires that turn into a channel from a column, which count only loosely, so the check bounds the traffic through a region and not its congestion. Congestion is judged by a global route of the placed database with the route stage's layers and reserves (``make top-placement-route``). With every cut but the north strip's within budget, the placement of commit 28d80da still left 167 congested gcells, 61 in the central channel between x = 180 and 208 um, where the west banks' pending and read command pins meet the vertical channel, and 93 over the banks' edges beside them. The fill register under its pins (commit f2eee4d) took the north strip's 13 away and left 123, and the east banks' lookups along the south strip (commit a609fad) left 13, all over the banks' corners at the north strip.

The bank's abstract obstructs M1 to M6 from x = 1.08 to 174.15 um of its 175.23 um, the span of its rows, and its M6 supply pins end there too, so a strip of 1.08 um inside its west and east edges carries no obstruction. The routers took those strips for free tracks beside the banks, and the first detailed route of an R18 top left about 120 markers, nearly all M6 shorts between fill wires and a bank at those edges. The top obstructs both strips of each bank on M1 to M6 before its global route, and the routed ECO does the same on a route from before that change. No bank pin lies in a strip.

``fill_valid`` enables the fill register's clock gate, whose copies the tree spreads along the register above the west banks. Its pin sits on the north edge at the middle of the fill register, placed before the fill data ports, with the gate's enable logic held just below the register there.

The first top floorplan had strips of 30 and 20 um and a west column of 6 um (430.9 x 241.7 um). Its global route overflowed, and left to wire length the placer filled the central channel with the miss arbiter, the result queues, the FIFO write selects and the west end of the output queue. The strips were therefore widened, and during global placement the registers of each unit are held in the region that the table gives, so that their logic follows them (runs/top_a0_floorplan.rst).

The three 2:1 stages of the output crossbar are logic between registers, so holding the registers did not place them. Mapped flat, synthesis folded the east column's select into both strip stages, and the placer put all three stages in the east mouth of the central channel, between the strips and the output queue. The texels of both strips then ran over the east banks on M7 to that mouth, and the merged texels ran on from there over the banks and along the channel. Each stage is therefore mapped as a module of its own and flattened after mapping, and during global placement its fan-in cone is held in its region: the north stage in the north strip above the east bank, the south stage in the south strip, and the last stage in the east column beside the output queue (runs/top_a0_crossbar.rst). Within a strip each bit's cells are held over that bit's texel pin of the bank below, in pin order, so that the 32 muxes of a lane sit together and the lane's select register sits at their centre. Held in the database's name order on a plain grid, a lane spread over the whole stage, and each select bit needed a 300 um wire. In the east column the last stage, the queue entries and the texel register of each bit share one row, in the order of the ``tex_data`` and ``tex_sideband`` pins, so that each arriving bit reaches its loads on a short wire.

The request register's word selects and sideband (128 bits) were first held beside the FIFO RAMs in the south strip. The request register's clock gate was then copied to them, and its enable, formed at the west edge from the lookup credits, the FIFO's full flag and the enable crossing, crossed the die to it (-230.9 ps after the tree, and req_ready -82.4 ps). The whole request register now sits in the west column, and the acceptance logic is held there beside the request ports, so that only the full flag and the enable cross to it and the 128 wires run along the south strip to the RAMs as register outputs. Placement setup went from -43.2 to -4.2 ps. The request stage now counts the FIFO's credits itself, so the full flag no longer crosses.

Bank pins sit on the inner edge (south in the master) for lookups, results, misses, read commands, pending vector, fills, clock, reset and scan, with the pending vector and read command at the east end. The outer edge (north) holds the 512 texel bits, spread evenly between the RAMs in bit order, so that each lane's 32 bits are adjacent. In the bank, the two data RAMs sit at the outer edge with their pin edges facing the centre. Word select and the texel register lie between them and the outer edge, and the tag array and allocate logic lie along the inner edge near the lookup pins.

With the pending pins and read command at the east end of the inner edge, the issue loop (pending vector out, issue decision, read command back) is about 720 ps at SS. At the west end it would be about 890 ps.

Clocks
======

``clk`` enters on the south edge under the vertical channel. Its trunk runs up the vertical channel and along the central channel to the four bank clock pins, at the middle of each inner edge. The top's tree is balanced against the clock latency that the bank's timing views give. The RAM clock pins hang on the register tree, not on a separate macro tree. ``ring_clk`` has its own small tree in the south strip.

A clock gate's enable is captured at the gate, which the tree clocks ahead of its registers by the depth of the tree below it. Gates whose registers spread over more than 100 um (the fill register's gate covers 359 um of the north strip) are therefore copied before the tree is built, one copy for each 100 um, each with a slice of the registers and the same clock, enable and test enable. The copies are equivalent gates, and the registers keep their names. A gate whose enable comes from an input port through logic alone (the fill register's, the output queue's, the request register's) is also copied once for each 48 of its registers, so that a single tree level lies below each copy and the enable keeps as much of the port budget as it can. Port registers that the tree leaves more than 30 ps before the ports' mean arrival are moved, with the others on their clock net, behind a chain of delay buffers, because the port budgets count from that mean.

Power
=====

- Bank: M1 and M2 rails, M5 and M6 straps, with the M6 straps as the supply pins. M5 straps over the data RAMs reach their M4 supply pins.
- Top: M8 and M9 straps from the bumps. M6 and M8 both run east to west, so M7 straps over every bank cross both and carry the vias from M8 down onto the bank's M6 pins. The top's own regions have M1 and M2 rails with M5 and M6 straps. M8 and M9 carry no signal and may be at most 2 um wide, so M8 has a 1.6 um strap of each rail every 10 um, and each rail's M9 strap is a bundle of three 1.6 um straps 4 um apart under the bump pads. Over each FIFO RAM a macro grid puts M5 straps of both rails every 1.08 um onto the RAM's thin M4 supply bars.
- Signals use M1 to M6 in the bank and M1 to M7 at the top.
- The static IR-drop limit of 3% is shared as 1.0% to the bank and 2.0% to the top, because the drops add. The top is fed from VDD and VSS bumps on M9, each rail on a 50 um grid, offset by half a pitch. Data RAMs count 5 mW each and FIFO RAMs 2 mW each.
- The bank's drop is measured from its M6 pins, with its own workload power and its two data RAMs at 5 mW each.
- At the top, each bank is a macro whose cells and RAMs are not instances there. Its current must still cross the top's M7 to M9 grid, so each bank instance counts with the total power of the bank's own sign-off run (data RAMs included), drawn at its M6 pins. Without that run the top's IR check has no load for 104,000 of the cells, so the top is not signed off without it.
- Each bump is modelled as three feed points, 6 um apart, on each strap of its M9 bundle, since a 16 um pad covers about that much of each strap. The points are generated from the power grid's database (``scripts/bump_sources.tcl``, make target ``bump-sources``).

Scan
====

Flops are swapped to SDFHx1 by script and stitched by location into chains of at most 450 flops (the limit is 500), one clock domain per chain. The bank has 11 chains, sized for the 4,600 flops of a 64-entry bank, so at 48 entries (about 3,900 flops) each chain holds about 355. The count is taken again from each netlist. The top passes the banks' 44 chains to its own scan ports (0 to 43) and adds 17 chains of its own core-clock flops (44 to 60) and one of its ring-clock flops (61), 62 in all. The top's first synthesis gave about 5,400 core-clock flops, which 11 chains would have held at 491 each, over the planned 450. The registers of review finding R18 add about 2,170 flops. An elaboration of that RTL gives 7,676 flops in the top's own logic, about 7,550 of them on the core clock, so 15 chains would hold about 500 each and 17 hold about 444.

Timing, Vt and hold
===================

- Port budgets are the specification's (requests 380 ps, texels 425 ps, L2 requests and fills 500 ps, ring 2.0 ns), at a BUFx2 driver and 4 fF. Every bank input feeds a register and every bank output comes from a register, so the bank's budgets split each top-level path between the top wire and the bank. The split is derived in the constraints note.
- Setup is closed at SS with 30 ps of uncertainty and 5% derates. Hold is closed at SS and FF with 5 ps in A0. The data transition limit is 200 ps in A0 and clock nets are held to 100 ps.
- LVT is the base library. SLVT is used only where timing repair needs it, planned at no more than 20% of cells at each level against the limit of 25%.
- Long paths are fixed in the RTL. The known one is the per-set allocate decision, which stays in one cycle.
- The last setup misses of the routed bank, a few picoseconds that only the routed wires show, are closed by a timing ECO stage between route and finish. It swaps the LVT and RVT cells of every path within 10 ps to SLVT. The flavours share one footprint, so no cell moves and no wire changes (runs/bank_a0_route.rst).
- At the top, the make variable ``TOP_ECO`` chooses the stage between route and finish. ``vt``, the default, is the same Vt swap. ``routed`` repairs transition, hold and setup on the extracted top, with the clock nets left alone and SLVT held to 20% of the cells, and routes the changed nets again. The clock cells and macros are not held dont_touch, because the resizer then cannot buffer a net into a bank pin or a clock gate's enable (RSZ-3006).
- ``scan_en`` is held by case analysis in every sign-off mode. The flows give it the 8 ns of the shift clock, so that its buffer tree is built for slew and load and is not the worst path of every stage.

B0 ECO
======

B0 raises the hold uncertainty to 10 ps and lowers the data transition limit to 150 ps. It is a script on A0's routed databases that adds buffers, resizes cells and swaps Vt. RTL, clock tree, macros, pins and outlines stay frozen, at most 3% of instances are added and no cell moves more than 1 um. The bank ECO is one script on the master, checked in all four placements by the flat timing script. A0 is closed to A0's own targets, and leaves free sites near the RAM inputs and port registers for the B0 buffers.

The bank's B0 starts from A0's routed database before fill and its extracted parasitics. B0's constraints differ from A0's only in the hold uncertainty and the data transition limit. The ECO first repairs transition to 150 ps with a 10% margin, then repairs hold to the 10 ps uncertainty with 7 ps of margin, and repairs setup only if it is lost. Cells that keep their footprint are locked during legalisation, so only new and widened cells move. The wires of every net whose pins or cells changed are removed and routed again incrementally, and fill is added last, as in A0. Sign-off judges B0 against A0's final database: logic, ports, pins, outline and clock tree must be unchanged, and the final netlist must prove equivalent to A0's synthesis.

The top's B0 starts from A0's final database and its final extraction, takes the fill out, and times the banks through the B0 bank's views. Its constraints, too, differ from A0's only in the hold uncertainty and the data transition limit. It repairs transition with a 10% margin and hold with 4 ps of margin, and setup only if it is lost. Clock tree cells, clock nets and macros stay out of the repairs, SLVT stays within 20% of the cells, only new and widened cells move, and the changed nets are routed again before A0's finish stage adds the fill. Sign-off judges it against A0's final top in the same way as the bank.

RTL freeze
==========

The RTL is frozen at commit e319345. Its changes since the first freeze (commit b28ff73) are the regional copies of the core reset (review findings R16 and R17, commit 5ce93d4), the register stages of review finding R18 (frozen at commit 78caa2b), and the ring crossing of commit e319345. The crossing was changed because the bench runs ctrl_window and ctrl_reset lost writes of INVALIDATE and SNAPSHOT made while the bit still read 1 after its action and writes made soon after a core reset. Only the top's RTL changed, so the bank's A0 and B0 stand. On commit e319345 the top's bench passes its 16 items, with hit latency 11 cycles and 1,000 quads per 1,000 cycles, line and branch coverage stay at 100%, the mutant draws catch 28 of 30 and 17 of 20 with the same survivors as before (checks note, section Mutants), and the four-state reset check passes. The Murphi models, which leave the ring crossing out, find no error. From here on an RTL change needs a reason from a report, a review finding or a failing test, and its commit states that reason.
