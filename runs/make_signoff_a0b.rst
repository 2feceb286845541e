===========================================
Release run of commit b533f89: A0 and B0
===========================================

``make signoff THREADS=8 TOP_THREADS=8`` was started at 23:03 in a clean clone of commit 2d589cd with ``build/`` linked to an empty folder. The clone was pulled to later commits while the run went on, and the top was restarted each time from the first stage whose inputs had changed, so this is not one command from end to end:

- The bank to GDS and its views ran at commit 2d589cd (55 minutes on 8 threads). No later commit changes a bank input, so the same stages at commit b533f89 are up to date.
- The top ran from synthesis at commits eca658e and ac777f0, was restarted at global placement on commit 2924ca5 (12 threads), and stopped in its detailed router's second pass (``runs/top_a0_west.rst``, Global route of the new placement).
- At commit b533f89 the top's tree, route, ECO and fill ran again with 12 threads, by ``make top-final``. Its sign-off and the project's own checks then ran side by side, and the bank's A0 sign-off and its B0 steps (``make bank-b0``, ``bank-b0-views``, ``bank-b0-signoff``, ``bank-b0-checks`` on 3 threads) ran beside the top's tree and route, because the release script's steps one after another would not have ended within the session.

Bank, A0
========

The bank repeated the development build of commit 34cf5fc: the detailed router ended with no marker, and the ECO took setup from -6.0 to +14.1 ps by swapping 1,754 cells to SLVT. ``make bank-signoff`` (8 cores, 12 minutes)::

    SIGNOFF PASS texel_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +14.1 ps at SS, hold +1.7 ps at FF, 26.2 mW, IR drop 0.35%, no DRC violation, 37,584 cells at 51.6% utilisation. The lock check is not applicable in a clone, which has no locked limits beside it.

Bank, B0
========

``make bank-b0`` on the release's A0 bank (3 threads, 57 minutes, most of it in the ECO's detailed route) repeated the development build of commit c773416 (``runs/bank_b0_eco.rst``): 184 cells added (0.49%), 15 resized, four A0 cells moved, the largest by 0.270 um, 173 nets rerouted. Its views took 104 s. ``make bank-b0-signoff`` (4 cores, 24 minutes)::

    SIGNOFF PASS texel_bank_b0: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record

Setup +13.8 ps at SS and hold +2.9 ps at FF against B0's limits, 26.2 mW, IR drop 0.35%, 37,768 cells. ``make bank-b0-checks``::

    PASS utilisation      51.8% of 14953 um2 (cells 4595, taps 42, macros 3112 um2) (48.0 to 52.0%)
    PASS slvt_share       6.1%, 2304 of 37768 cells (at most 25.0%)
    PASS hold_area        8.0% of cell area, 5059 cells named hold*, 368.8 um2 (under 10.0%)
    PASS largest_move     0.270 um (_33690_) (at most 1.0 um)
    PASS added            0.49%, 184 instances (at most 3.0%)
    PASS removed          0 instances (none)
    11 chains shifted for 553 cycles, 2206 output bits compared
    SCAN SHIFT PASS

Top, A0
=======

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +1.1 ps at SS (ideal clocks)
   * - tree (1,620 s)
     - six gates split, ``core_rst_n`` and two read-command registers launched early; FIFO RAMs within 9 ps of the mean; register skew 190 ps at SS; setup -62.3 ps, TNS -4.9 ns, hold +3.7 ps, 3,638 hold buffers (4.2% of cell area)
   * - repair before global route
     - 875 slew violations, 1,222 buffers; setup -43.6 ps and TNS -0.85 ns on the estimate, hold +3.9 ps
   * - global route
     - overflow 9,264 on 7,614 gcells (5,295 over the banks, 2,315 in the central channel, 4 in the north strip); -661.1 ps on its parasitics
   * - detailed route, passes 0 and 1 (route stage 4,069 s)
     - 37,417 markers after pass 0, 14,199 after pass 1
   * - extracted
     - setup -535.0 ps at SS, TNS -362.4 ns, hold -46.5 ps
   * - ECO (89 s)
     - 5,400 cells to SLVT, which reached the 20% bound in the first round; setup -510.2 ps, TNS -168.0 ns, hold -46.6 ps
   * - fill and GDS
     - 2,269,307 fillers (679 s); GDS with the bank and RAM layouts merged, 178 cells, no error (44 s)

The worst routed paths run from the north select copy to the queue entries and the texel register (``north_select[8]`` to ``u_output.entries[854]``, -535.0 ps). After the tree the same paths were within 62 ps, so most of the loss is in the routed wires: the global route overflows on the bank-crossing and central-channel gcells, and the detailed router leaves 14,199 markers after two passes.

``make top-signoff`` (10 cores, 86 minutes)::

    SIGNOFF FAIL texel_cache (not signed off): 16 passed; failed: gatesim, equiv, rtl, crossings, power;
    open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

- Equivalence, the RTL proof and gate-level simulation fail on ``rd_line[18]`` and ``rd_line[20]``, which the tree's early-launch step moved from their clock gate onto the ungated tree (``runs/top_a0_west.rst``). Power fails because its workload fails on the same netlist, and IR drop could not run for the same reason.
- Crossings fails because the ring chain ended on three synchroniser first stages in a row and the stitch swapped only the last two, so ``u_ring_node.u_core_ready_sync.first_stage`` feeds ``scan_out[56]``.
- Slack: setup -510.2 ps at SS on 2,566 of 13,873 endpoints, hold -46.6 ps at FF on 122. Electrical: 2,176 pins over 200 ps at SS, worst 1.136 ns at ``u_bank3/fill_data[128]``. Clocks: port-register skew 102.8 ps at SS against 47.2 ps, clock slew 92.6 ps at TT at ``core_rst_n``. LVS: 446 shorts. DRC: 16 of 19 rule groups fail. Routing: 39 of 43 rule items fail.
- Levels passes, since the bank's own run passes. Placement, macros, grid, parasitics, corners and the SDC checks pass as before.

Own checks
==========

Run side by side after the top's GDS, on the release databases:

.. list-table::
   :header-rows: 1

   * - check
     - time
     - result
   * - four-state reset
     - 2 s
     - RESET CHECK PASS
   * - scan shift, bank
     - 39 s
     - SCAN SHIFT PASS, 11 chains
   * - scan shift, top
     - 344 s
     - SCAN SHIFT PASS, 57 chains through the banks, 20,997 flops, longest 448, 648 cycles, 15,939 bits compared
   * - size and Vt, bank
     - 5 s
     - utilisation 51.6%, SLVT 6.1%, hold buffers 8.0%
   * - size and Vt, top
     - 31 s
     - utilisation 49.5%, SLVT 20.0% (9,041 of 45,206 cells), hold buffers 4.9%
   * - flat timing, four sessions side by side
     - 588 s
     - FAIL: func SS setup -510.2 ps and hold -54.6 ps; func FF setup -236.0 ps and hold -46.6 ps; shift SS hold -55.7 ps; shift FF hold -63.6 ps

The four flat sessions took 588 s together, against 1,727 s one after another in the run of commit 49d5b60.

What it shows
=============

The bank's A0 and B0 rebuild from a clean checkout and pass sign-off with the same figures as their development builds, so both revisions of the partition are reproducible by the committed scripts. The top reaches GDS with 14,199 router markers against 907,988 in the run of commit 49d5b60, but its route is not clean and its routed timing is far from the tree's. Two faults of new flow steps reached this run and were caught by sign-off: the early launch of gated registers and the chain end on a synchroniser. Both are fixed on main (commits c021abb and cc4b21f) and have not been through a routed build, and the west column request register's route through the central channel is the next thing to solve.
