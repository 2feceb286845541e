========================================================
Top level A0: the ring crossing repaired, laid out again
========================================================

Two bench runs written for the CTRL register found writes of INVALIDATE and SNAPSHOT lost in the ring crossing. This record covers the repair, the bank and top built again from an empty build folder on it, and the flat timing check's B0 session. Thread counts: the bank 8, its B0 3, the top 10, sign-off 3 jobs beside the builds.

The defects and the bench runs
==============================

The ring node held each bit at 1 until the synchronised acknowledge returned, some 14 ``clk`` cycles after the core had sent the marker or taken the copy. A write in that window was merged into a request whose action was over, and at the edge of the acknowledge the done branch won over the write. After a core reset the ring node cleared both bits and dropped every write for as long as it saw CORE_READY low, which lasted the crossing time and, after a reset that cut a request, the re-arming of both core handshakes.

The bench runs ``ctrl_window`` and ``ctrl_reset`` (commit 43e9a63) sweep the second write across the acknowledge window and the write after a 5-cycle core reset, with and without an invalidate held at the reset, for both bits. On the RTL freeze of commit 78caa2b:

.. list-table::
   :header-rows: 1

   * - run
     - sweep
     - tries lost
   * - ctrl_window
     - INVALIDATE written again, ring edges +2 to +8 after the first write, six clock phases
     - 18 of 42
   * - ctrl_window
     - SNAPSHOT written again, the same positions
     - 18 of 42
   * - ctrl_reset
     - INVALIDATE after the reset, nothing held
     - 12 of 40
   * - ctrl_reset
     - INVALIDATE after the reset, an invalidate held at the reset
     - 19 of 40
   * - ctrl_reset
     - SNAPSHOT after the reset, nothing held
     - 6 of 40
   * - ctrl_reset
     - SNAPSHOT after the reset, an invalidate held at the reset
     - 16 of 40

Every lost try read CTRL as 0x0001 right behind the write::

    ERROR 138000 cycle 146: INVALIDATE written again at ring edge +2 (clk edge +11), CTRL 0001 right behind: line 23a9ac0000, valid before the write, hit after INVALIDATE read 0 with no L2 request, and returned old contents
    ERROR 12979000 cycle 13763: 36 of 84 writes of 1 in the acknowledge window were lost
    ERROR 31239000 cycle 33127: 53 of 160 writes of 1 after a core reset were lost

The repair
==========

A request level cannot tell a write made before a core reset from one made after it, because the ring domain sees the reset some ring cycles late and a write after the reset's end can arrive first. Commit e319345 therefore carries each write as an event of its own:

- Every write of 1 changes a toggle in the ring node. The core follows the toggle through its synchroniser and serves each change it sees outside its own reset. During a core reset it follows the toggle without acting, so a write from before the reset is dropped with it and one after its end is served.
- The bit that software reads stays in the ring domain. It raises a four-phase status request a cycle after the writes it covers, and the core acknowledges once nothing it has seen is left to serve and CORE_READY is high. A write made while the request is raised asks once more after the acknowledgement, so no write is merged into a finished action and none is dropped at the edge at which the bit drops.
- A ring reset zeroes the toggles two ring cycles after it asserts. The core sees the ring reset by then, ignores the change and drops what it had not yet served, so a request cut by a ring reset is applied at most once and before the ring domain leaves reset.
- CORE_READY rises two cycles after the core reset ends, so that it is low for more than a ring cycle whenever the reset lasts one, and the ring node clears its snapshot copy while it sees CORE_READY low and copies only on an acknowledgement after it.

One consequence is written into the interface note. A request in progress at a core reset now reads 0 once the acknowledgement after the reset has crossed back, a few ring cycles after CORE_READY reads 1 again, and not as soon as the ring domain sees the reset. The ring domain cannot clear it sooner, because at that moment a write made after the reset's end looks the same to it.

On commit e319345 (sign-off's lock, design, bench, coverage and mutants groups):

.. list-table::
   :header-rows: 1

   * - check
     - commit 43e9a63 (the new runs on the RTL freeze)
     - commit e319345
   * - bench
     - 14 of 16 items, ctrl_window and ctrl_reset fail
     - 16 of 16 items, hit latency 11 cycles, 1,000 quads per 1,000 cycles
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20, the same five survivors
   * - four-state reset check
     - pass (RTL freeze of commit 78caa2b)
     - pass
   * - crossings
     - pass on the routed top of commit 8036027
     - pass on the placed top, 6 of 6 items

Before the two runs were added, one mutant of the new logic survived the draw (the bit kept at 0 after an acknowledgement with a second write pending); ``ctrl_window`` kills it.

Both levels from an empty build folder
======================================

The machine's build folders were empty at the start, so both levels were built again from commit e319345 (the top's RTL) with the bank's RTL and flow as before.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make bank-final`` (8 threads)
     - GDS in about 49 minutes beside the top's synthesis and the bench runs
   * - ``make bank-signoff`` (3 jobs)
     - ``SIGNOFF PASS texel_bank: 28 passed``; setup +14.1 ps, hold +7.0 ps, 26.18 mW, 30,672 cells after synthesis, as before
   * - ``make bank-b0``, ``bank-b0-views`` (3 threads)
     - 51 minutes
   * - ``make bank-b0-signoff``, ``bank-b0-checks``
     - ``SIGNOFF PASS texel_bank_b0: 28 passed``; setup +13.5 ps, hold +3.5 ps, 26.23 mW; utilisation 51.9%, SLVT 6.1%, hold buffers 8.3%, largest move 0.270 um, 0.95% added, ``SCAN SHIFT PASS``, as before
   * - top synthesis
     - 22,424 cells (22,420 on commit 78caa2b)
   * - top placement (10 threads)
     - setup +22.1 ps, 49% utilisation
   * - top tree stage (2,439 s)
     - setup -301.0 ps, TNS -48.32 ns, hold +2.9 ps; 8,993 hold buffers (7.8% of cell area); 1,614 port registers, mean arrival 939.7 ps at SS; the branch balance found 23 groups
   * - top global route stage (4,501 s)
     - first route 67 congested gcells, -141.4 ps, TNS -1.47 ns, hold -35.6 ps; after its repair and second route 59 gcells (58 over the banks, 1 in the central channel), setup -89.4 ps, TNS -1.32 ns, hold -2.7 ps

The worst endpoint after the tree is the output align gate copy ``u_output.g_align[0].u_gate.u_icg_part1``, whose enable comes from ``fill_busy`` through 12 cells (886 ps of data against a gate clocked 289 ps before the launching register). On the first global route the repair's worst endpoints were again the miss landing gates behind ``l2req_ready``. The small change of the ring node moved the placement, so these figures do not compare one for one with the routed top of commit 8036027 (-228.5 ps after the tree, -104.4 ps and 55 gcells on the global route).

The routed top
==============

The detailed route was restarted from the saved global route on 14 threads, since nothing else ran beside it; it took 3,365 s for 40 passes (5,728 s on 10 threads for the routed top of commit 8036027).

.. list-table::
   :header-rows: 1

   * - stage
     - routed top of commit 8036027
     - this build
   * - detailed route: markers after 40 passes
     - 38 (33 at ``u_bank1``'s east edge)
     - 16: 6 at ``u_bank1``'s east edge (x = 381 to 383 um), 7 on net63473 at x = 196 um, y = 146.7 um (M2 to M6), 2 at x = 208 um and 2 at x = 21 um
   * - route stage: setup, TNS, hold
     - -107.0 ps, -5.70 ns, -12.8 ps
     - -99.9 ps, -1.02 ns, -14.1 ps
   * - Vt ECO
     - 2,338 cells to SLVT (9.4%)
     - 90 cells to SLVT (5.6% of 65,175)
   * - finish stage: setup, TNS, hold
     - -103.3 ps, -1.65 ns, -12.8 ps
     - -69.1 ps, -0.84 ns, -14.1 ps

The ECO's own report again reads an impossible figure after its swaps (-2,268.3 ps, TNS -712.9 ns) before the finish stage's extraction gives -69.1 ps; as on the earlier top, that reading was not traced.

Project checks on the routed top
================================

- Size: utilisation 51.7% of the core, SLVT 5.6% (3,620 of 65,175 cells), hold buffers 9.6% of cell area (12,454 cells), against the 10% that applies from B0 on.
- Scan shift: ``SCAN SHIFT PASS``, 62 chains with 23,100 flops, the longest 440, 16,580 output bits compared.
- Flat timing with the joined SPEF (slack in ps):

.. list-table::
   :header-rows: 1

   * - session
     - bank own, four placements
     - bank inputs
     - bank outputs
     - top own
     - verdict
   * - func SS
     - +17.0 setup, +18.4 hold
     - setup -9.7 at ``u_bank1``, +17.0 elsewhere
     - setup -39.3 (``u_bank2``), -11.9 (``u_bank1``), -5.5 (``u_bank0``), +16.1 (``u_bank3``)
     - setup -95.0 (``l2req_ready`` into ``u_miss_arbiter.g_landing[1].u_landing.g_entry[3].u_gate.u_icg``), hold -2.7
     - FAIL
   * - func FF
     - +348.9 setup, +7.2 hold
     - hold +7.2
     - hold +2.3 at ``u_bank1``
     - hold -14.1 (``u_counters.input_hit[3]``; ``input_used[3]`` -9.3, two output queue entries and ``tex_sideband[30]`` -6.0 to -2.0)
     - FAIL
   * - shift SS
     - 
     - 
     - 
     - setup 6,991.1, hold 21.0
     - PASS
   * - shift FF
     - 
     - 
     - 
     - setup 7,377.6, hold 4.3
     - PASS

The bank's own paths pass in every placement, as on the routed top of commit 8036027.

The top's B0
============

``make top-b0`` ran for the first time on a routed top. Its repairs left setup at -90.5 ps (TNS -1.20 ns on 26 endpoints), hold at +2.8 ps and 10 slew violations, and added 1,713 instances (2.63%, within 3%). The legaliser then moved 13 existing cells, the widened input buffer ``input42035`` by 8.964 um, and the script stopped at its own limit of 1 um::

    b0 eco: 1713 instances added (2.63% of 65175), 0 removed, 21 resized, 23 swapped in flavour
    b0 eco: 13 existing cells moved, the largest 8.964 um (input42035)
    Error: b0_eco.tcl, 100 an existing cell moved more than 1 um

Cells that keep their footprint are locked during legalisation, but a widened cell is free to move, and at the input ports there was no room beside it. The top's B0 sign-off, its checks and ``make check-flat-timing-b0`` have therefore not run.

Sign-off of the routed top
==========================

``signoff run --only`` on every group but drc, coverage and mutants (10 jobs, 74 minutes, beside the project checks), with rtl in a run of its own::

    SIGNOFF FAIL texel_cache (not signed off): 18 passed; failed: goals; open: routing, lvs, slack, clocks, electrical
    PASS  rtl          6 of 6 items passed, 61 s

.. list-table::
   :header-rows: 1

   * - group
     - routed top of commit 8036027
     - routed top of commit e319345
   * - slack, setup at SS
     - -117.8 ps, 152 endpoints, TNS -2.77 ns
     - -97.9 ps, 62 endpoints, TNS -1.68 ns (``l2req_ready`` into ``u_miss_arbiter.g_landing[1].u_landing.g_entry[3].u_gate.u_icg/ENA``)
   * - slack, hold
     - -12.8 ps at SS on one scan link, FF met
     - -2.7 ps at SS and TT (``u_output.align_sideband[18]`` to ``[82]``), -14.1 ps at FF on 9 endpoints (``g_result[3].u_result_queue.entries[6]`` to ``u_counters.input_hit[3]``)
   * - electrical
     - 779 pins over 200 ps at SS, worst 0.663 ns
     - 658 pins over at SS, worst ``wire44634/A`` 0.681 ns
   * - lvs
     - 1 short
     - 2 shorts, VDD to net61941 and VSS to net63473, both among the router's markers
   * - clocks
     - port-register skew 92.4 ps at SS, clock slew passes
     - port-register skew 88.0 ps at SS (282 of 1,573 over), 60.4 ps at TT, 47.3 ps at FF; clock slew 64.3 ps at TT on 2 pins against 60 ps
   * - routing
     - 4 of 13 items
     - 4 of 14 items
   * - ir
     - 1.76% on VDD, 1.74% on VSS, 177 mW
     - pass, 1.77% at most, 174 mW
   * - equiv, rtl, gatesim, crossings, bench, levels
     - equiv, gatesim, crossings and levels pass; rtl and bench not run
     - all pass (gatesim 24 of 24, bench 16 of 16)
   * - goals
     - open without the bench group
     - 3 of 4 items; the fourth failed only on the stale pending row, since removed

Not run: drc (most of a top sign-off run, and the router's markers are known), coverage and mutants (run on the RTL of commit e319345 above). The routed top meets neither setup nor hold at sign-off, so the top is not signed off; the ring crossing repair itself passes every check that reads it (bench, rtl, equiv, gatesim, crossings).
