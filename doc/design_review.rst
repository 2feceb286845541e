=============
Design review
=============

The plan was reviewed before design work against the requirements alone, by reading it for faults in ordinary operation, in limits, errors and mode changes, and in its budgets. Each finding below has a failing case worked through the plan, the fix that the plan now carries, and the test or run that covers it. The status column says what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - All-hit quads every cycle: a pop of the result queue across the registered bank boundary lets a bank show a new result only every second cycle, so 500 quads per 1,000 cycles.
     - serious
     - Banks push results with a valid bit into result queues at the top, under one credit per FIFO write. The miss queue uses the same push and credit.
     - bench run workload (FIGURE hit_quads_per_kcycle = 1000), and the miss burst in run backpressure (one L2 request per cycle)
     - passed: workload run gives hit_quads_per_kcycle 1000, and the backpressure run sees one L2 request per cycle in a miss burst (signoff bench, commit 46b4a68)
   * - R2
     - A quad lists a bank-2 line in slot 0. Looking slot 0 up in bank 0 without address bits [1:0] in the tag returns another line's texels.
     - serious
     - The request stage routes each slot by its address bits [1:0] and rewrites texel slots to bank numbers. Each L2 address is built from tag, set and bank. Two lines in one bank is a violation with a stated outcome.
     - bench run fill_read (permuted slot orders against the reference), port assertion of the one-line-per-bank rule
     - passed: fill_read run, all 24 slot orders, and the violation outcome (signoff bench, commit 46b4a68)
   * - R3
     - A repeater flop on the lookup bus makes the 4-cycle credit loop 5 cycles (800 quads per 1,000 cycles). The output loop needs 5 entries. A flop on the read command but not the fill path lets a fill and a read collide on the RAM port.
     - serious
     - Each pool equals its loop length counted in the RTL (lookup 5, result 4, output 5). No repeater flops. Fill and read command paths carry the same number of flops.
     - bench runs workload and fill_read (fill and head read to one bank in the same and adjacent cycles), pipeline model
     - passed: workload and fill_read runs, and the pipeline model (no error in 3.6 million states)
   * - R4
     - Line {0,12} is requested, ``rst_n`` pulses, a new miss reallocates {0,12}, and the old fill is written as the new line's data.
     - serious
     - Fills for lines that are not pending are dropped. The first fix relied on ``rst_n`` resetting the L2 crossbar's port, which the cluster does not provide, and R12 replaces it with a condition on the integrator.
     - bench run core_reset (the L2 model discards responses at reset, plus a directed spurious fill)
     - passed: core_reset run (signoff bench, commit 46b4a68)
   * - R5
     - A synchronous reset never reaches flops behind a closed clock gate: set 5's counts survive a core reset, and the next miss to set 5 stalls the bank for good.
     - serious
     - ``texel_clock_gate`` opens for its enable, ``scan_en`` and the synchronised reset.
     - bench run core_reset (reset in mid-traffic, then misses to every set), four-state reset simulation
     - passed: core_reset run and the four-state reset check (make check-reset)
   * - R6
     - Handshakes complete at the edge that clears the state, and the top can send a lookup into a bank still in reset.
     - serious
     - Top and banks get the synchronised reset through the same number of registers. ``req_ready``, ``tex_valid``, ``l2req_valid`` and ``ring_out_valid`` are low in reset, and fills and ring words are dropped.
     - bench runs core_reset and ring_reset (port assertion that no transfer completes in reset, an access in the first cycle after)
     - passed after a fix: the core_reset run found tex_valid and l2req_valid high at the first edge in reset; both are now masked by a separate register
   * - R7
     - The north strip carries 521 fill wires to ``u_bank1`` and 512 texel wires of ``u_bank0`` at the vertical channel, 95% of an 18 um strip.
     - serious
     - North strip of at least 30 um and south strip of at least 20 um, outline re-derived at 1.8:1, each region at most 60% of its tracks.
     - top global route with no overflow, congestion map in the run record
     - open: the strips are 54 and 36 um, the units' registers and the three output-crossbar stages are held in their regions, and the crossbar placement's global route after the tree overflowed 893. With the request register in the west column its 128 selects and sideband cross the central channel, and the release run of commit b533f89 overflowed 9,264 and left 14,199 router markers after two detailed passes (runs/top_a0_crossbar.rst, runs/top_a0_west.rst, runs/make_signoff_a0b.rst)
   * - R8
     - A bank of 172 x 86 um with about 3,300 um2 of cells and 3,112 um2 of RAM is at 43%, and outlines freeze for B0.
     - serious
     - Utilisation is cells with taps plus macros over the core, on the routed database. The outline comes from the trial placement's cell area.
     - utilisation script on the routed bank
     - passed: the routed bank is at 51.4% (size check on the routed database of commit 1c3e491, band 48% to 52%), and at 51.6% after the timing ECO of commit 34cf5fc
   * - R9
     - The top's M8 straps never meet the banks' M6 supply pins: both run east to west, and the MX copies put a strap at other heights.
     - serious
     - M7 straps over every bank carry the vias from M8 onto the M6 pins.
     - signoff grid, ir and lvs at the top
     - partly: the M7 straps and their vias onto the bank pins are built and the top's grid check passes on the routed top; IR drop fails (3.73% at the FIFO RAMs, 2.79% at the bank pins, against 2.0%) and LVS is open for the route's shorts (runs/top_a0_release2.rst). The grid of commit d0b324e doubles M8, bundles three M9 straps under each bump and adds M5 over the FIFO RAMs; its drop is not yet measured
   * - R10
     - About 4,600 bank flops in 10 chains is 459 a chain, over the planned 450.
     - minor
     - 11 chains, recounted from each netlist.
     - scan shift simulation, floorplan and scan rule script
     - passed: the bank's 11 chains shift through on the routed bank, and the top's 57 chains (its own 13 of at most 448, and the banks' 44) on the routed top (make check-scan-bank and check-scan-top, runs/top_a0_release2.rst)
   * - R11
     - The issue loop (pending vector out, read command back) is about 890 ps with those pins at the west end of the inner edge.
     - minor
     - Those pins sit at the east end of the inner edge, about 720 ps.
     - top placed timing and the flat timing script
     - partly: the pins sit at the east end; on the routed top the issue loop misses setup by up to 103.7 ps at SS (read command register to the FIFO RAM's read enable), and flat timing fails by 197.9 ps on the last crossbar stage (runs/top_a0_release2.rst)
   * - R12
     - Line A is requested as line ID 0x64, and the L2, which the cluster's reset does not reach, holds the request. ``rst_n`` pulses alone for 10 cycles, and the next miss, for line B of the same set, gets 0x64 again. The L2 then answers A, and the bank writes A's data as B's. R4 assumed that ``rst_n`` resets the L2 port, which the cluster does not provide.
     - serious
     - A condition on the integrator, in the plan and in the interface note. The L2 port discards the answer to every request accepted before a core reset, including requests already inside the L2. The RTL is unchanged, because the two answers carry the same line ID and nothing at the port tells them apart.
     - bench run core_reset (fill port check that every fill answers a request made since the last core reset, an L2 model that keeps its requests across the reset and discards their answers, and lines A and B above), and ``make check-stale-fill-negative``
     - passed at both levels (signoff bench). The core_reset run leaves 162 requests inside the L2 across the reset and discards 201 answers in all. With ``+stale_fills`` the L2 model delivers them, and the run fails at the fill port check as intended.
   * - R13
     - Line A is cached, software changes the texture in memory, writes INVALIDATE and starts a draw that reads A. Misses stall the request stage, so the marker can wait for any time before it enters the lookup stream, and the plan did not say when a draw is sure to see the new data, nor whether the marker waits for ENABLE.
     - serious
     - INVALIDATE reads 1 from the write until the marker has entered the lookup stream of all four banks. Every quad accepted after the bit reads 0 misses on every line that was valid before the write. The marker is sent with ENABLE clear as well. Software polls CTRL before the draw. The RTL already behaves so.
     - bench run invalidate (four resident lines, new L2 data, the request stage stalled by misses, CTRL polled until the bit reads 0, then the four lines requested again, once with ENABLE set and once with it cleared while the invalidate waits), reference model test
     - passed at both levels (signoff bench)
   * - R14
     - ENABLE is written 0 and ``rst_n`` pulses alone. Had the core side of ENABLE taken a reset value of 1, quads that software had stopped would be accepted after the reset. After a ring reset with ENABLE clear, the plan gave no time by which requests are accepted again.
     - minor
     - A core reset leaves ENABLE as written, and a ring reset sets it to 1. A waiting request is accepted at the third ``clk`` edge after the ring domain's reset acts, or the fourth if the synchroniser misses the change. A ring reset lets accepted quads finish and a core reset discards them. The RTL already behaves so.
     - bench runs core_reset (ENABLE clear through a core reset with ``req_ready`` low for 200 cycles, then traffic, and a core reset in traffic) and ring_reset (acceptance within 4 edges of a ring reset setting ENABLE, and a ring reset in traffic with misses)
     - passed at both levels (signoff bench). The request was accepted at the third ``clk`` edge.
   * - R15
     - At the top, each bank is a macro, so its 26,000 cells and two data RAMs are not instances there. The top's limits give power only for the FIFO RAMs, so the M7 to M9 grid could meet its 2.0% with the current of 104,000 cells and eight data RAMs missing.
     - serious
     - Each bank instance counts at the top with the total power of the bank's own sign-off run, data RAMs included at 5 mW each, drawn at its M6 pins. The top's feed points are the bumps of the plan on the M9 straps, generated from the grid.
     - signoff power and ir at both levels
     - partly: the bank's run gives 26.1 mW and 0.35% of drop; the top's run counts each bank with that power at its M6 pins and the bumps of the plan, and its drop is 3.73%, over the 2.0% limit (runs/top_a0_release2.rst)
   * - R16
     - The fill register's clock gate opens during reset, and its reset term came from ``core_rst_n``, whose net reaches every flop of the top's core domain. Its buffer trunk crossed the die to the gate copies in the north strip, and the path missed setup by 492.5 ps after the tree on scaled wire estimates (development build of commit 26cd469). Splitting each strip select register into four gated groups was reviewed with it and dropped, because the select wire was long where the flow scattered each lane's muxes over the stage (its anchors took the nets in name order), which a flow change corrects without RTL.
     - serious
     - ``fill_rst_n``, a third distribution register loaded from the synchronised reset at the same edge as ``core_rst_n`` and ``port_open``, resets the fill register's busy flag, masks its capture and opens its gate in reset. R17 later replaced it by ``north_rst_n``. Both ``core_rst_n`` and ``fill_rst_n`` carry keep, which synthesis moves onto their flops, because it otherwise merged them into one. The flow holds ``fill_rst_n`` at the middle of the fill register. The slack of every other gate enable from ``core_rst_n`` is read on the next tree, and a gate that misses gets a register of its own by the same rule.
     - signoff bench, coverage and mutants on the new RTL, the four-state reset check, the top's equivalence run, and the tree's setup report
     - partly: bench, coverage, mutants and the reset check pass on commit 3b7e487; the tree and equivalence are read on the top's next build
   * - R17
     - With the fill register on its own copy of the reset, the next tree (scaled wire estimates, development build of commit 17ca4cd on timing views of the bank after its tree) still started 13 of its 20 worst paths at ``core_rst_n``: into the gate enables of the output queue and strip select gates (-798.7 to -403.7 ps), the request register's gate in the west column (-785.8 ps), the miss landing buffers' gates (-574.7 ps), and plain reset flops in the north strip (-504.6 ps). One register at the centre of about 5,400 loads cannot reach them all. Read before its RTL, the regional split was accepted with changes: the strip select gates must take the strips' copies, not the east column's, which lies up to 377 um from the north gate; the banks must stay on the synchroniser; and every copy must load from the same synchroniser stage, so that no region leaves reset before another.
     - serious
     - A distribution register for each region (table in the plan, section Resets), all loaded from the second stage of the one synchroniser, with keep. The output stage has reset inputs for its two strip select gates. The flow holds each copy in the middle of its region. ``fill_rst_n`` is replaced by ``north_rst_n``. A region's module wired to another region's copy would be an equivalent mutant, and no check confirms the loads of each copy lie in its region.
     - signoff bench, coverage and mutants, the four-state reset check, the top's equivalence run, and the tree's setup report
     - partly: bench, coverage, mutants and the reset check pass on commit 5ce93d4; the tree is read on the top's next build

   * - R18
     - After the tree, on the flow's wire estimates calibrated against sign-off's extraction of an earlier routed top, the top missed setup by up to 465 ps at about 3,300 endpoints. Each failing path leaves a register or port in one region and crosses most of the 506 x 281 um die in one cycle, and a path from a bank pin has about 500 ps left after the bank's 360 to 460 ps from clock pin to output. The worst families were these:

       - ``req_valid`` and the request stage's credits to the FIFO's ``allocated``, ``result_index`` and full flag, -465 ps at 8 endpoints
       - bank ``pending`` pins to the issue decision, -375 ps at about 25
       - bank texel pins to the output queue entries and ``tex_data``, -325 ps at about 2,000
       - the fill register to the bank ``fill_data`` pins, -323 ps at about 80
       - ``tex_ready`` to the texel register, the queue entries, their gate enables and the output credits, -316 ps at about 520
       - ``north_select`` to the output queue entries, -292 ps at about 140
       - bank results to the counters' increments, -292 ps at about 6
       - the request register to the FIFO write data, -257 ps at about 100
       - bank ``miss_valid`` to the miss arbiter's landing gates and ``l2req_addr``, -226 ps at about 60
       - ``fill_bank`` to the bank ``rd_valid`` pins, -213 ps at 2
       - ``enable_sync`` to the request gate enable and ``req_ready``, -210 ps at 3
       - the request register to the bank ``lk_tag`` pins, -191 ps at about 60
     - serious
     - The request stage counts 64 FIFO credits and gets one back two edges after the head reads an entry, so acceptance no longer waits on the FIFO. The slot routing moves ahead of the request register. The FIFO registers its selects and sideband and writes them at edge 3. The head decides issue on a registered copy of the pending vectors. Each strip registers its crossbar stage, so hit latency goes from 10 to 11 cycles, the output credits from 5 to 6 and the output queue from 4 to 5 entries behind the texel register. The texel register's source no longer depends on ``tex_ready``, and the counters register their inputs. Read before its RTL, the change was accepted with three amendments. The strip registers replace a landing register in the east column, which would still have crossed the die from the bank pins in one cycle. The copy of the enable in the west column was dropped, because it broke a reset rule of the interface with either reset value, and the flow places the enable synchroniser in the west column instead. The top takes 17 core chains, because 15 would exceed the 450 planned. The fill, miss and fill conflict paths are left to the floorplan.
     - signoff bench, coverage and mutants, the four-state reset check, the Murphi pipeline model, and the top's next tree
     - partly: bench (14 items, with a new run for the output and FIFO credits), coverage, mutants, the four-state reset check and the pipeline model pass on commit 78caa2b. The flow's constraint check then found the copies of the fourth way's pending bits unconstrained, since the bank ties them low without a clock arc, so the copy holds only the ways that exist. On the top's next build (commit 4f30de1) setup after the tree read -338.1 ps at 603 endpoints, against -464.8 ps at 3,285, and -129.5 ps on the global route, whose congestion rose to 1,395 gcells where the pending wires leave the banks (runs/top_a0_r18.rst)
