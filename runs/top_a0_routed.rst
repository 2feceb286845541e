===========================================
Top level A0: routed top of commit d41e691
===========================================

The development build of commit 3ddbd6e (``runs/top_a0_resets.rst``) was stopped in its second detailed pass. This run routed the same tree to the end of the route stage on commit d41e691, whose flow and RTL give the same databases up to the tree, and took it on through the ECO, the finish stage and the sign-off command, so that the top has a routed database for the first time since the release run of commit b533f89. The RTL of this run is that of commit 5ce93d4, before the register stages of review finding R18 (``runs/top_a0_r18.rst``).

Route
=====

The route stage ran on 10 threads in 10,379 s. Repair before global routing took setup from -464.7 to -363.4 ps on the scaled placement estimate, with 6,912 buffers for slew and 48 for hold::

    global route: 323 congested gcells, by region: north_strip 19 south_strip 0 west_column 0
      east_column 0 vertical_channel 0 central_channel 110 over_banks 194
    global route: setup -290.0 ps, hold -53.9 ps, TNS -100.2 ns

With more than 100 congested gcells the stage stops the detailed router after pass 4. The passes converged:

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - minutes
   * - 0
     - 16,355
     - 50
   * - 1
     - 4,803
     - 49
   * - 2
     - 3,045
     - 10
   * - 3
     - 962
     - 10
   * - 4
     - 714
     - 9

The first pass of commit 99a9a77 had left 21,531 markers, and the five passes of commit a63b807 1,249. On the stage's own extraction the routed top reads setup -358.7 ps, hold -85.5 ps and TNS -102.3 ns. The scaled placement estimate after repair (-363.4 ps) was within 5 ps of the extracted figure, so the scale of 1.6 on the platform's wire resistance and capacitance holds for this floorplan.

ECO and finish
==============

The Vt ECO (``TOP_ECO=vt``, 141 s) swapped 5,369 cells to SLVT and stopped at the plan's 20% share (10,264 of 51,322 cells), taking setup to -317.5 ps and TNS to -52.9 ns on the route stage's extraction. It cannot add the buffers that hold needs (-85.3 ps). The size check on the final database passes every limit: utilisation 50.5%, SLVT 20.0%, hold buffers 2.7% of cell area. Of the 51,322 cells, 27,758 are repair buffers, 2,896 hold buffers, 1,044 clock buffers, 5,492 registers and 12,826 logic.

.. figure:: ../doc/images/texel_cache_congestion_routed.png

   Routing usage of the global route of this run (``make congestion-picture`` on the route stage's database).

Sign-off
========

``signoff run signoff/texel_cache.toml -j 10`` ran every group but the DRC deck, which takes most of a top's run and which the 714 router markers would fail anyway, and the RTL groups (bench, coverage, mutants), which had passed on this RTL.

Its verdicts, as the run printed them (10 cores)::

    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    6 of 6 items passed, 121 s
    PASS  design       14 of 14 items passed, 122 s
    FAIL  equiv        6 of 7 items passed, 132 s      (only the pending row: remove it)
    FAIL  rtl          6 of 7 items passed, 142 s      (the same)
    N/A   antenna      the kit has no antenna rules
    FAIL  gatesim      18 of 19 items passed, 227 s    (the same)
    FAIL  crossings    7 of 8 items passed, 761 s      (the same)
    OPEN  lvs          6 of 7 items passed, 1838 s
    PASS  grid         7 of 7 items passed, 2201 s
    PASS  placement    4 of 4 items passed, 2229 s
    FAIL  power        4 of 5 items passed, 3012 s     (the same)
    PASS  macros       11 of 11 items passed, 3576 s
    PASS  parasitics   3 of 3 items passed, 3869 s
    OPEN  electrical   7 of 13 items passed, 3869 s
    OPEN  slack        25 of 36 items passed, 3870 s
    PASS  corners      11 of 11 items passed, 3870 s
    FAIL  ir           2 of 3 items passed, 5838 s     (the same)
    PASS  exceptions   3 of 3 items passed, 6553 s
    OPEN  clocks       11 of 16 items passed, 6553 s
    PASS  constrained  19 of 19 items passed, 6554 s
    PASS  sdc          23 of 23 items passed, 6557 s

The routing, levels and goals checks had not finished after 6,600 s, when the run was stopped for landing, so they have no verdict from this run. A FAIL marked "the same" failed only on its pending row, because the check itself passed, and the row is removed.

- Equivalence, the RTL match, gate-level simulation and clock-domain crossings pass, which confirms the fixes of commits c021abb (the early-launch step moved two rd_line flops onto the ungated tree) and cc4b21f (the ring chain ended on a synchroniser's first stage). Their pending rows are removed.
- Setup at SS reads -171.4 ps (850 of 13,885 endpoints, 60.0 ns in all), worst from ``fill_bank`` into the head gate's enable, against -317.5 ps on the route stage's own extraction of the same database. On this database the flow's extraction overstated sign-off's setup miss by 146 ps. At TT 50 endpoints miss by up to 5.3 ps, from ``tex_ready``. An output to a scan port misses by 304.7 ps in functional mode (``bank_fill_data[7]`` to ``scan_out[55]``).
- Hold misses by 72.9 ps at SS and 67.7 ps at FF, at the fill port's input register (``fill_data`` to ``bank_fill_data``), 353 to 439 endpoints.
- 805 pins are over the 200 ps data transition limit at SS, worst 0.98 ns at the banks' fill pins (2,176 and 1.136 ns in the release run of commit b533f89).
- LVS finds 17 shorts, one of them VDD to VSS through two fill buffers' outputs, from the router markers (446 in the release run).
- Power passes its items: 170 mW, each bank counted with the 26.18 mW of its own run.
- Static IR drop is 1.76% on VDD and 1.74% on VSS, within the top's 2.0%, with the bumps of the plan as sources (450 VDD and 540 VSS points). It had not been measured on the grid of commit d0b324e before.
- Port-register skew is 178.2 ps at SS against 47.2 ps (323 of 1,554 port registers over, worst ``u_request.credits[11]``), and clock slew 66.8 ps at TT against 60 ps at two miss landing registers.
- The SDC, constraint and exception checks pass.

Project checks
==============

- Scan shift: SCAN SHIFT PASS, 21,000 flops on 57 chains, longest 448 (``make check-scan-top`` on ``final.odb``).
- Flat timing (``make check-flat-timing``): FAIL in every mode and corner on the top's own paths (func SS setup -324.6 ps and hold -93.5 ps on the flow's extraction). The bank's own paths pass in all four placements, with setup +14.1 ps at SS and hold +5.0 ps at FF in func and +7.5 ps at FF in shift, so the bank's 7 ps hold margin covers its placements. The paths into and out of the banks miss by 49.5 to 131.3 ps at SS, because of the top's wires.

Routed ECO on this top
======================

The routed ECO stage (``TOP_ECO=routed``) ran for the first time on a real top, on a copy of this route. Its first two attempts stopped in ``repair_design`` with RSZ-3006, because the stage held the macros and the clock gates dont_touch and no buffer can be inserted before a load pin of such a cell. It now holds only the clock nets (commit aa5615b). The third attempt repaired::

    eco before: setup -358.7 ps, TNS -102314.7 ps on 1441 endpoints, hold -85.5 ps on 579 endpoints, 807 slew
    eco after transition repair: setup -255.2 ps, hold -85.5 ps, 2 slew
    eco after hold repair: setup -255.2 ps, hold 4.0 ps on 0 endpoints
    eco after setup repair: setup -256.0 ps, TNS -141979.4 ps on 1310 endpoints, 9 slew
    eco: 2128 instances added (4.15% of 51322), 0 removed, 226 resized, 544 swapped in flavour
    eco: 105 existing cells moved, the largest 7.565 um (wire56160)

Most of the setup gain came from the transition repair at the fill pins. Its incremental route had not finished when this record was written, so the stage has no routed result yet. As it stands it would break two of B0's bars (3% added, no cell moved over 1 um), which the B0 stage keeps with its own limits.

Not done
========

- The DRC deck was not run on this top.
- The routed ECO's incremental route did not finish, so it gives no extracted figure.
- The top's B0 was not run, since A0 misses setup and hold.
