=====================================================================
Top level A0: clock gate parts by their registers' box, a routed top
=====================================================================

The record *Top level A0: cloned gates, scan links across the die, a routed top* ended with the worst setup endpoint of the routed top on a fill gate copy (``fill_valid`` into ``u_fill.u_data_gate.u_icg_part10``, -108.4 ps at sign-off) and a hold miss at FF from ``fill_line_id[6]`` into ``fill_bank[0]`` (-26.1 ps), and its build folder was lost with the machine. This record rebuilds both levels from an empty build folder, traces both misses to one cause, and routes the top with the fix. The RTL is the freeze of commit 78caa2b. Thread counts: the bank 8, its B0 3, the main top build 10, the variants 4, sign-off 2 jobs beside the builds.

Both levels from an empty build folder
======================================

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make bank-final`` (8 threads)
     - 2,418 s to GDS
   * - ``make bank-signoff`` (2 jobs)
     - ``SIGNOFF PASS texel_bank: 28 passed``; setup +14.1 ps, hold +7.0 ps, 26.18 mW, 30,672 cells after synthesis
   * - ``make bank-b0``, ``bank-b0-views`` (3 threads)
     - 49 minutes; 357 instances added (0.95%), 15 resized, 4 A0 cells moved, the largest 0.270 um
   * - ``make bank-b0-signoff``, ``bank-b0-checks``
     - ``SIGNOFF PASS texel_bank_b0: 28 passed``; setup +13.5 ps, hold +3.5 ps; utilisation 51.9%, SLVT 6.1%, hold buffers 8.3%, largest move 0.270 um, 0.95% added, ``SCAN SHIFT PASS``
   * - top through the tree (10 threads, commit cd34937)
     - setup -195.4 ps, TNS -27.50 ns, hold +3.3 ps, 8,248 hold buffers: the same figures as the stitch build on 5 threads
   * - top global route stage
     - first route 33 congested gcells, -132.4 ps; after its repair and second route 55 gcells (central channel 19, over banks 35, north strip 1), setup -129.7 ps, TNS -1.77 ns, hold -16.8 ps: the same as the stitch build

The top repeats the earlier build to the picosecond at another thread count, so the figures of the two records compare directly.

One cause for the fill gate's setup and the fill port's hold
=============================================================

A probe read the tree of commit cd34937 with placement parasitics. The clock gate split of the tree stage cut the fill register's gate into eleven slices of equal count along the long side of its registers' box. The fill register lies along the north strip, but a few of its bits sit under the south banks' fill pins, so the last slice took them all (placement of the main build):

.. code-block:: text

   u_fill.u_data_gate.u_icg  520 sinks box 251 x 141 um
       part  0..9:  48 regs each, x 23..150, y 263..275
       part 10:     40 regs, x 150..274, y 135..275

Below ``u_icg_part10`` the tree builder drew 22 buffers in 10 levels (7 of them wire repeaters from the gate to the far bits), so its registers' mean arrival lay 299 ps after the gate's. The branch balance then had to clock the gate 299 ps before its registers, and its enable from ``fill_valid`` missed setup by 174.4 ps after the tree. ``fill_bank[0]`` is one of those far bits: at FF it is clocked at 643.0 ps against the ports' 483.6 ps, so the hold from ``fill_line_id[6]`` needs some 160 ps of delay, which the tree stage built from seven hold buffers and which the routed wires then shortened (the -26.1 ps at sign-off).

The miss landing gates behind ``l2req_ready`` (40 registers each, below the 64 at which a gate is split) had 5 to 8 buffers in 3 levels below them and offsets of 93 to 154 ps; their enable path is 260 ps of logic after the port's 500 ps budget (-142.0 ps at worst after the tree).

The fix (commit 36b3a78, merged as commit 8036027) cuts a gate's registers in two along the longer side of their box, at the widest gap over 10 um or else near the middle, until each part fits 100 um across (width and height together) and, behind a port enable, 48 registers. On the same placement the fill gate becomes 14 parts, the largest 24 um across, with the far bits in two small parts of their own (6 and 2 registers).

A second variant also cut port-enable gates into parts of at most 20 registers, the tree builder's cluster size, from 21 registers on, so that the landing gates would get a single level. It made 271 parts from 31 gates.

.. list-table::
   :header-rows: 1

   * - same placement, SS
     - slices (commit cd34937)
     - box halving (commit 36b3a78)
     - parts of 20 (not kept)
   * - after the tree: setup, TNS, hold
     - -195.4 ps, -27.50 ns, +3.3 ps
     - -228.5 ps, -26.50 ns, +0.9 ps
     - -259.4 ps, -39.57 ns, +3.7 ps
   * - hold buffers after the tree
     - 8,248 (6.7%)
     - 9,701 (7.8%)
     - 5,944 (4.9%)
   * - registers' mean arrival and skew at SS
     - 844.6 ps, 150.8 ps
     - 931.8 ps, 154.2 ps
     - 923.3 ps, 173.2 ps
   * - first global route: congested gcells, setup, TNS, hold
     - 33, -132.4 ps, -2.38 ns, -35.6 ps
     - 61, -119.7 ps, -3.56 ns, -52.2 ps
     - 38, -185.8 ps, -15.41 ns, -38.9 ps
   * - after the repair and a second route
     - 55 (central 19, banks 35, north strip 1), -129.7 ps, TNS -1.77 ns, hold -16.8 ps
     - 55 (central 9, banks 45, north strip 1), -104.4 ps, TNS -1.30 ns, hold -17.3 ps
     - not reached: the stage's repair on the first route's 341 failing endpoints was stopped after 40 minutes
   * - overflow after the second route
     - 74 (M4 23, M6 47)
     - 71 (M4 24, M6 45)
     - 

The box halving gains 25 ps of worst setup and a quarter of the TNS on the global route at the same congestion, and it was routed in place of the main build, whose detailed route was stopped 14 minutes in. The worst endpoint after the tree is now a small fill part (``u_icg_part13``), and after the repair the landing gates. Two side effects were not traced: the tree builder's result is 87 ps later at SS for every register (the branch balance found 28 movable groups against 180), and the tree stage added 1,453 more hold buffers. The parts of 20 made the first global route worse by 53 ps and 13 ns of TNS, most of it at the scan ports and the many more gate enables, and was not kept.

Congestion after the repair, box halving:

.. image:: ../doc/images/texel_cache_congestion_parts.png

The routed top of commit 8036027
================================

The global route of the box halving was detail-routed by the route stage on 10 threads (5,728 s, peak about 24 GB): 19,218 markers after the first pass, 4,764 after the second, 107 after the 21st and 38 after the 40th (32 shorts and 6 metal spacing). 33 of the 38 lie at x = 382 um between y = 140 and 220 um, where the repair buffers' nets net53265 and net64320 to net64323 meet the edge strip obstruction of ``u_bank1``; one of those shorts touches VSS on M6. Then ``TOP_ECO=vt`` (79 s) and the finish stage (613 s):

.. list-table::
   :header-rows: 1

   * - SS, flow's own extraction
     - routed top of commit c6633c4
     - routed top of commit 8036027
   * - route stage: setup, TNS, hold
     - -138.7 ps, -5.30 ns, -16.2 ps
     - -107.0 ps, -5.70 ns, -12.8 ps
   * - Vt ECO
     - 2,634 cells to SLVT (10.6%)
     - 2,338 cells to SLVT (9.4%)
   * - finish stage: setup, TNS, hold
     - -138.7 ps, -3.92 ns, -16.2 ps
     - -103.3 ps, -1.65 ns, -12.8 ps
   * - router markers
     - 41
     - 38

The ECO's own report after the swap again reads a setup of -1,705.6 ps (TNS -285.7 ns), which the finish stage's extraction of the same netlist does not repeat; the cause was not traced.

Project checks on the final database (``make check-size-top check-scan-top check-flat-timing``):

.. code-block:: text

   utilisation      52.0% of 140807 um2 (cells 9955, taps 304, macros 63010 um2)
   PASS slvt_share  9.4%, 6410 of 68435 cells (at most 25.0%)
   hold_area        8.8% of cell area, 12026 cells named hold*, 876.8 um2 (limit of 10.0% from B0 on)
   SCAN SHIFT PASS  23086 of 23086 scan flops on 62 chains, longest 439

Flat timing with the joined SPEF (0 partly annotated drivers in every session):

.. code-block:: text

   placement paths    func SS setup/hold   func FF setup/hold   shift SS      shift FF
   u_bank0..3 own     17.0 / 18.4          348.9 / 7.2          9074.0 / 22.7 9405.9 / 7.5
   u_bank1 in         -17.3 / 18.4         258.9 / 7.2
   u_bank3 in         -62.5 / 18.4         251.2 / 7.3
   bank out, worst    23.3 / 37.1          276.5 / -3.1         7548.6 / 57.3 7746.5 / 28.4
   top own            -91.0 / -12.8        115.5 / -0.8         6938.8 / 10.8 7342.1 / 2.6

Both shift sessions pass, and the bank's own paths pass in all four placements. Against the routed top of commit c6633c4 the top's own hold at FF went from -34.2 to -0.8 ps (``fill_bank[0]`` no longer misses) and the fill data into ``u_bank1`` and ``u_bank3`` from -82.6 and -80.6 ps to -17.3 and -62.5 ps. The misses left: setup at the miss landing gates from ``l2req_ready`` (-91.0 ps), hold at SS between two landing entries (``u_miss_arbiter.g_landing[0].u_landing.entries[7]`` into ``g_landing[1]``'s ``entries[80]``, -12.8 ps, as the flow reads it), and at FF ``u_bank1/texel[406]`` into ``north_staged[406]`` (-3.1 ps).

Sign-off of the routed top
==========================

``signoff run signoff/texel_cache.toml -j 6 --only`` every group except drc, rtl, bench, coverage and mutants, with ``--out build/signoff/texel_cache``, on the final database of commit 8036027:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - size, design, structure, equiv (6 of 6), gatesim (20 of 20), crossings, grid, placement, macros, power, parasitics, corners
     - pass
   * - slack
     - setup -117.8 ps at SS on 152 of 18,142 endpoints (TNS -2.767 ns), ``l2req_ready`` into ``u_miss_arbiter.g_landing[1].u_landing.g_entry[3].u_gate.u_icg`` ENA; hold -12.8 ps at SS on 1 endpoint in both modes, the scan link ``u_miss_arbiter.g_landing[0].u_landing.entries[7]`` QN into ``g_landing[1]``'s ``entries[80]`` SI; hold at FF, TT and FF setup and every output path pass
   * - electrical
     - 779 pins over 200 ps at SS (692 at TT, 684 at FF), worst ``wire47668/A`` 0.663 ns
   * - lvs
     - 1 short, VSS to ``net53265`` and ``net64323`` (M6, ``u_bank1``'s east edge)
   * - ir
     - static drop 1.76% on VDD and 1.74% on VSS at 177 mW, within 2.0%; the group reads FAIL only because the pending row for it no longer matched a failure, and the row is removed
   * - constrained, exceptions, sdc
     - pass
   * - clocks
     - port-register skew 92.4 ps at SS against 47.2 ps (341 of 1,574 over, worst ``u_request.fifo_credits[0]``), 75.8 ps at TT (25 over), 65.9 ps at FF (9 over); clock slew passes

What failed or went unchecked
=============================

- The top is not signed off: setup -117.8 ps and hold -12.8 ps at SS, 779 slew pins, 1 LVS short, 38 router markers and port-register skew 92.4 ps, each in ``signoff/pending``. The DRC deck, rtl, bench, coverage and mutants were not run on this top (the RTL groups pass on the RTL freeze).
- Routing: 4 of 13 items pass (the router's shorts and spacing markers). Levels passes (it read FAIL only on its stale pending row, since removed). Goals is open, since its bench figures come from the bench group, which was left out. The whole run reads ``SIGNOFF FAIL texel_cache``: 15 passed; failed ir and levels (stale rows); open routing, lvs, slack, clocks, electrical, goals.
- Flat timing fails as above; the bank's own paths pass in all four placements.
- The box halving's deeper tree (87 ps later at SS, 1,453 more hold buffers) and the Vt ECO's own setup reading (-1,705.6 ps) were not traced.
- The parts-of-20 variant's global route stage was stopped in its repair, so only its first global route was read.
- The top's B0, the routed ECO on this top and release 1.0 were not run.
