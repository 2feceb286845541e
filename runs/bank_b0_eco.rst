=====================================
Bank B0: hold and transition ECO
=====================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data transition limit from 200 to 150 ps. This run takes the signed-off A0 bank of commit 34cf5fc (routed, timing ECO, before fill) through ``make bank-b0`` of commit c773416, and then through sign-off with ``signoff/texel_bank_b0.toml``. A0 was not rebuilt: its databases and ``route.spef`` are those of that development build.

Cause
=====

Timed against the B0 constraints with its own extracted parasitics, A0 misses both new limits and nothing else:

- hold at FF is -3.3 ps, on 5 endpoints, with 35 endpoints within 3 ps of the limit
- 405 pins are over 150 ps at SS, the worst at 189.4 ps
- setup at SS is +14.1 ps, unchanged

Fix
===

``flow/texel_bank/b0_eco.tcl`` reads A0's ``eco.odb`` and reads ``route.spef`` once for each corner. It repairs transition with a 10% margin (94 nets over 135 ps), then hold to the new uncertainty plus 4 ps. Setup needed no repair. The transition repair made paths faster, so hold at FF fell to -15.4 ps on 66 endpoints before hold repair::

    [INFO RSZ-0034] Found 94 slew violations.
    [INFO RSZ-0039] Resized 15 instances.
    [INFO RSZ-0038] Inserted 121 buffers in 88 nets.
    [INFO RSZ-0046] Found 66 endpoints with hold violations.
    b0 eco: 184 instances added (0.49% of 37584), 15 resized, 0 swapped in flavour
    b0 eco: 4 existing cells moved, the largest 0.270 um (_33690_)
    b0 eco: wires of 173 nets removed for rerouting

The 184 new cells are 72 ``load_slew`` and 49 ``wire`` buffers from the transition repair, and 63 hold buffers. The resizer's summary reports 24 hold buffers, but the database holds 63 new cells named ``hold*``, and the size check counts those. Cells that kept their footprint were locked during legalisation, so only the 184 new cells and the 15 widened ones could move. Four of the widened inverters moved, by one row or one site. The wires of every net whose pins or cells changed were removed, and the incremental global route rerouted 331 nets.

The detailed router ran five passes and ended with no marker::

    pass      0      1     2     3    4
    markers   2220   356   324   1    0
    minutes   29.2   28.1  10.4  8.9  0.0

The router stage took 77 minutes on 2 threads. Its first two passes each swept the whole bank, as they do for a full route. Its memory peaked at 13.3 GB. A first attempt on 4 threads, stopped in its first pass, had already reached 13.9 GB, and A0's own route peaked at 13.7 GB on 3 threads. The size therefore comes from the router on this bank, not from the ECO or the thread count. Fill, extraction and the GDS took 90 s.

Results
=======

``signoff run signoff/texel_bank_b0.toml -j 4`` gave these figures, from ``timing/MODE/CORNER`` of its output::

    func SS: setup 0.0138 hold 0.0088 slew _39622_/A1 0.137515
    func FF: setup 0.2471 hold 0.0029 slew _54297_/B  0.126805

The project's size check against A0's final database (``make check-size-bank`` on the B0 database with ``SIZE_REVISION=B0``, as ``make bank-b0-checks`` runs it)::

    PASS slvt_share       6.1%, 2304 of 37768 cells (at most 25.0%)
    PASS hold_area        8.0% of cell area, 5059 cells named hold*, 368.8 um2 (under 10.0%)
    PASS largest_move     0.270 um (_33690_) (at most 1.0 um)
    PASS added            0.49%, 184 instances (at most 3.0%)
    PASS removed          0 instances (none)

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (sign-off, A0 limits)
     - A0 against B0 limits (flow, extracted)
     - B0 (sign-off, B0 limits)
   * - hold slack, worst corner
     - +1.7 ps at FF, 5 ps uncertainty
     - -3.3 ps at FF
     - +2.9 ps at FF, 10 ps uncertainty
   * - worst data slew
     - 189.4 ps at SS (limit 200)
     - 405 pins over 150 ps
     - 137.5 ps at SS (limit 150)
   * - setup slack at SS
     - +14.1 ps
     - +14.1 ps
     - +13.8 ps
   * - cells (size check)
     - 37,584
     - 
     - 37,768 (184 added, 0.49%)
   * - largest move of an A0 cell
     - 
     - 
     - 0.270 um
   * - hold buffer area
     - 8.0% (4,996 cells)
     - 
     - 8.0% (5,059 cells)
   * - SLVT share
     - 6.1%
     - 
     - 6.1%
   * - router markers
     - 0
     - 
     - 0

The whole sign-off run ended ``SIGNOFF PASS texel_bank_b0: 27 passed``, in 24 minutes. Its frozen check compared the B0 bank with A0's final database and found no change to ports, logic, clock tree, pins, pin order or outline. It counted 184 cells added, 15 resized, 4 moved, none removed and 592 nets rerouted. Equivalence proved all 3,877 registers, 627 outputs and 530 RAM inputs equal to A0's synthesised netlist::

    PASS  equiv        6 of 6 items passed, 92 s
    PASS  frozen       6 of 6 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  drc          3 of 3 items passed, 1100 s
    SIGNOFF PASS texel_bank_b0: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record

Routing, LVS, DRC, clocks (41.8 ps of clock slew at TT), IR drop (0.35% on VDD) and power (26.2 mW at TT) passed as in A0. Its figures are in ``runs/signoff.csv`` under ``texel_bank_b0``.

The scan shift check (``make check-scan-bank`` on the B0 database) shifted through all 11 chains, 3,877 flops, the longest 353. ``make bank-b0-views`` then wrote the B0 LEF and the Liberty views at SS, FF and TT from the final database, one corner a session, with the B0 constraints.

Open and unchecked
==================

- The B0 hold slack of +2.9 ps at FF leaves less than the 4 to 6 ps by which hold inside a bank has read worse in flat timing of a top than alone. The ECO must hold in all four placements of the top, which has not been checked: no top was built on B0, and the flat timing check has not run on it.
- Sign-off's lock check was not applicable in this run, since it found no locked files to compare.
- Sign-off's sdc check notes that the design file names ``constraints/texel_bank.func.sdc`` as its flow SDC, which B0's modes do not list. The note is expected, because B0 has its own constraints.
- The detailed route took longer than we planned. It converged, but each ECO on this bank costs about 80 minutes of routing on 2 threads.
