=====================================
Top level A0: the R18 top routed
=====================================

The run record *Top level A0: wires out of the central channel* left the R18 top at its global route: 46 congested gcells, none in a channel or strip, and setup -80.2 ps on the global route's parasitics after the route stage's repair (tree of commit 11e90af, flow of commit 45850e8). This record takes that global route through detailed routing, an ECO, the finish stage and the sign-off command, the first R18 top to get there, and judges the next placement change at its global route. The RTL is the freeze of commit 78caa2b throughout.

Flow changes
============

- Commit 7995c39 (130ffdd on the build's branch): the route stage is split into a global route stage (repair, global route, repair on its parasitics, ``make top-global-route``), which saves ``global_route.odb``, and a route stage that starts detailed routing from it. The detailed passes follow the congested gcells that the global route stage's reports give. The global route of the 45850e8 build was taken as the new stage's database: its steps are those of the new stage, and only the stamp was written again.
- Commit 83421ba: ``fill_valid``'s pin moves along the north edge to the middle of the fill register, ahead of the fill data ports (from x = 262.4 to 88.7 um), and the fill gate with its enable logic is held just below the register there.
- Commit c17ee4d: the repair on the global route's parasitics no longer runs inside an incremental global route, which stopped with GRT-0228 (an edge usage of 65534 against a limit of 3,900) on the tree of commit 83421ba; the whole design is routed again after the repair.
- Commit a2af60f: the 1.08 um strips along each bank's west and east edges, which the bank's abstract leaves without obstruction inside its outline, are obstructed on M1 to M6 before the global route (see Detailed route below); the routed ECO obstructs them on an older route and reroutes the nets at the route stage's markers.
- Commit 87f14e4: the routed ECO's whole global route after its repairs (commit bf41860) was taken back (see Routed ECO below).

Detailed route
==============

The route stage ran from the saved global route of the tree of commit 11e90af (10 threads, 9,348 s with extraction). Markers after the passes::

    pass 0   15,837 (35 minutes)
    pass 8      128
    pass 12      97
    pass 24      40
    pass 40      35  (34 shorts, 1 metal spacing)

Every marker left lies on M6 at a bank's west or east edge (x = 20, 196 and 382 um). The sources are fill wires and the bank's obstruction or its M6 supply pins. The bank's abstract obstructs M1 to M6 from x = 1.08 to 174.15 um of its 175.23 um, the span of its rows, so a strip of 1.08 um inside each side edge looked free to both routers, and the fill wires that the over-bank congestion pushed aside ran into it. Commit a2af60f obstructs those strips at the top; no bank pin lies in them.

On the stage's own extraction: setup -93.7 ps, hold -4.4 ps, TNS -4.39 ns. The route stage's global route of commit 45850e8 had read -80.2 ps and +4.8 ps.

ECO, finish and checks
======================

The Vt ECO (``TOP_ECO=vt``, 122 s, flow of commit ac0c38c) swapped 690 cells to SLVT (6.5% of 60,834 cells). Its log prints setup -2,429.0 ps after the swaps, which the finish stage's extraction of the same cells does not repeat (-93.7 ps, TNS -3.95 ns); that reading was not traced. The finish stage took 760 s.

``make check-size-top`` on the final database passes every limit::

    utilisation      51.4% of 140807 um2 (cells 9111, taps 304, macros 63010 um2)
    PASS slvt_share  6.5%, 3954 of 60834 cells (at most 25.0%)
    hold_area        6.3% of cell area, 7923 cells named hold*, 577.6 um2 (limit of 10.0% from B0 on)
    kind             instances   area um2
    clock_gates            142       37.3
    clock_buffers         1642      323.6
    hold_buffers          7923      577.6
    scan_buffers          1325      146.8
    repair_buffers       27541     3979.3
    ties                   308       13.5
    registers             7578     2762.2
    logic                14375     1270.7
    taps                 10436      304.3

``make check-scan-top``: 23,086 scan flops on 62 chains shift through, longest 439.

Layout
======

.. image:: ../doc/images/texel_cache_layout_r18.png

The final database of this build, drawn by ``flow/common/layout_picture.tcl`` with the supply nets hidden, cells in yellow and the RAMs in red, and reduced to 1,200 px and 128 colours by ``scripts/reduce_picture.py``.

Sign-off
========

``signoff run signoff/texel_cache.toml -j 6 --only ...`` ran every group but the DRC deck and the RTL groups (bench, coverage, mutants, which passed on this RTL), on the final database of this build. The lock check had no locked copy to compare in the build's folder (N/A). Verdicts::

    PASS  size, structure, design, equiv, rtl, gatesim, placement, grid, macros, parasitics, corners,
          exceptions, constrained, sdc
    FAIL  crossings    6 of 7 (the static entry for u_bank*.pending matches no crossing)
    OPEN  lvs          6 of 7: 1 short, VDD to VSS to net58628 and net58629 (fill wires at a bank edge strip)
    OPEN  electrical   7 of 13: 626 pins over 200 ps at SS, worst u_bank1/fill_data[446] 0.638 ns
    OPEN  slack        31 of 36: setup -57.2 ps at SS (52 of 18,138 endpoints, 1.196 ns in all),
                       fill_valid into u_fill.u_data_gate.u_icg/ENA; hold -4.4 ps at SS (8 endpoints,
                       u_output.align_sideband) and -2.2 ps at FF (4 endpoints, a FIFO RAM's write data),
                       in both modes; setup at TT and FF and every output path pass
    OPEN  clocks       11 of 16: port-register skew 108.6 ps at SS against 47.2 ps (177 of 1,570 port
                       registers over, worst u_request.credits[8]), 77.4 ps at TT and 59.3 ps at FF
                       (23 over); clock slew 85.4 ps at TT at two landing registers

The power group passed (4 of 4). The routing, ir, levels and goals groups had not ended when the machine that ran them was shut down, so they have no verdict on this top.

The crossings entry for ``u_bank*.pending`` was removed (see below) and ``signoff run --only crossings`` was run again on the same final database: PASS, 6 of 6.

Against the routed top of commit d41e691 (before R18): setup -171.4 to -57.2 ps, hold -72.9 to -4.4 ps, 805 to 626 slew pins, 17 LVS shorts to 1, 714 router markers to 35, port-register skew 178.2 to 108.6 ps. Sign-off reads setup 36.5 ps better than the flow's own extraction of the same database (-93.7 ps); on commit d41e691 the difference was 146 ps.

The crossings entry for ``u_bank*.pending`` was written for the 16 pending bits that the bank ties low at 48 tag entries. After R18 the head keeps its own registered copy and those bits reach no register, so the entry matches nothing and is removed (commit of this record).

Flat timing
===========

``make check-flat-timing`` on the final database (both netlists, each bank placement with the bank's own SPEF) fails. Worst slack in ps, by group::

    mode   corner  top own          bank own (all four)  bank inputs               bank outputs
    func   SS      setup -28.3      setup +16.1          setup u_bank1 -9.1,       setup u_bank0 -16.8, u_bank3 -0.4
                   hold  -14.9      hold  +18.4                u_bank3 -10.2       hold u_bank1 -55.4, u_bank2 -2.1, u_bank3 -3.8
    func   FF      hold  -13.0      hold  +5.0                                     hold -12.4, -37.7, -16.3, -20.9 (u_bank0 to u_bank3)
    shift  SS      hold  -2.4                                                      hold u_bank2 -2.1
    shift  FF      hold  -9.5                                                      hold -12.4 (u_bank0), -16.3 (u_bank2)

The bank's own paths pass in all four placements in every mode and corner. The misses are on the top's wires: the paths from the banks' outputs into the top's registers read up to 55.4 ps short of hold flat, where sign-off, which times the banks through their views, reads -4.4 ps at worst. The difference between the two readings of those paths was not traced.

Routed ECO
==========

The routed ECO (``TOP_ECO=routed``, flow of commit ac0c38c, 10 threads) ran on the same route beside the sign-off run::

    eco before: setup -93.7 ps, TNS -4389.6 ps on 155 endpoints, hold -4.4 ps on 12 endpoints, 626 slew
    eco after transition repair: setup -93.7 ps, hold -4.4 ps, 0 slew
    eco after hold repair: hold 4.1 ps on 0 endpoints
    eco after setup repair: setup -104.4 ps, TNS -6213.1 ps on 134 endpoints
    eco: 640 instances added (1.05% of 60834), 15 existing cells moved, the largest 5.888 um (input42340)
    eco: wires of 670 nets removed for rerouting, and of 4 more at the route stage's markers

The transition and hold repairs clear what sign-off finds of both. The setup repair made the worst endpoint 10.7 ps worse, which was not traced. With that flow the whole design was routed globally again after the repairs, and the detailed router then rerouted every net: 16,237 markers after its first pass, against 35 before. The out-of-memory killer stopped it in its second pass at 27.8 GB, with the sign-off run beside it. Commit 87f14e4 goes back to the incremental global route around the repairs, whose GRT-0228 stop, seen once in the global route stage, stays a risk. The ECO stage has no routed result yet.

The next placement: fill_valid at the fill register
===================================================

The placement and tree of commit 83421ba (4 threads; tree -223.2 ps against -230.2 ps on commit a82c8b7, hold +0.2 ps, TNS -13.1 ns) went through the global route stage twice. With the flow of commit 83421ba: 61 congested gcells, setup -93.6 ps on the global route, then GRT-0228 inside the repair. With the flow of commit a2af60f (the banks' edge strips obstructed, 4 threads, 4,419 s)::

    placement estimate after the stage's repair:  setup -133.3 ps, hold +5.2 ps, TNS -9.49 ns
    global route, 67 congested gcells (central channel 2, over the banks 65):
                                                  setup -97.4 ps, hold -18.6 ps, TNS -1.91 ns
    after the repair and a second global route, 91 congested gcells (central channel 2, over the banks 89):
                                                  setup -53.9 ps, hold -12.9 ps, TNS -1.41 ns

``fill_valid`` no longer leads: the worst endpoints before and after the setup repair are the miss landing buffers' clock gate enables (``u_miss_arbiter.g_landing[1].u_landing.g_entry[1]``, -97.4 to -69.8 ps), fed by ``l2req_ready`` and the banks' miss valid. With the strips obstructed the global route counts 6 to 30 more congested gcells over the banks, where the routers had used the strips before. Its global route is saved, and it was not detail-routed.

Rebuild on commit 65171e0
=========================

The machine was shut down with every build of this record in it, so the bank and the top were built again from the committed files of commit 65171e0 (``build/`` empty).

- ``make bank-final`` (8 threads) and ``make bank-signoff`` (4 jobs): ``SIGNOFF PASS texel_bank`` with 28 checks, setup +14.1 ps at SS, hold +7.0 ps at FF, 26.18 mW, the same figures as the development build of commit ef44fcb, since no bank input has changed since.
- ``make top-global-route`` (8 threads): synthesis 22,420 cells; the tree stage took 1,910 s and read setup -223.2 ps, hold +0.2 ps, TNS -13.07 ns, 6,842 hold buffers (6.0%), 22 of 1,558 port registers over 40 ps from their mean after 276 clock pins were moved behind 85 delay buffers; the same tree figures as the 4-thread build of commit 83421ba above. The global route stage took 5,142 s and did not repeat the 4-thread figures::

      placement estimate after the stage's repair:  setup -133.3 ps, hold +5.2 ps
      global route, 65 congested gcells (all over the banks):
                                                    setup -87.6 ps, hold -34.7 ps, TNS -1.85 ns
      repair on its parasitics: 23 buffers, 58 cells resized, 21 hold buffers (hold -34.7 to -0.2 ps)
      second global route, 61 congested gcells (central channel 2, over the banks 59):
                                                    setup -67.0 ps, hold -104.2 ps, TNS -1.89 ns

  The hold repair left -0.2 ps on the first global route's parasitics, and the second global route, which routes every net again, clock nets included, read -104.2 ps. The global route depends on the thread count (67 congested gcells with 4 threads, 65 with 8), and on this route the second pass moved a hold path by over 100 ps. A probe that read the saved ``global_route.odb`` in a fresh session (8 threads), routed it globally again with the stage's layers and reported the worst paths on that route's parasitics read setup -60.7 ps and hold -1.1 ps (``u_output.entries[1799]`` into ``tex_data[71]``; the landing buffers into ``l2req_addr`` -0.5 ps). So the -104.2 ps of the stage's own session is not on the saved database; which path it was is not known, since the stage reports only the worst slack. The top was not detail-routed.

The probe's worst setup path traces the remaining setup family. Every one of its five worst endpoints is a miss landing buffer's clock gate enable from ``l2req_ready``::

    clock network delay at the port (the ports' mean)   865.9 ps
    input external delay                                500.0 ps
    l2req_ready through 10 cells to the gate's ENA      262.2 ps  (NOR, buffers, AND, NAND, OA211, AO21)
    clock network delay at the gate (ICGx1 CLK)         709.4 ps  (156.5 ps before the ports' mean)
    uncertainty 30.0 ps, ICGx1 setup 55.1 ps
    slack                                               -60.7 ps

The logic is within the port budget (943 - 500 - 30 = 413 ps less the gate's setup leaves 358 ps); the miss is the gate's clock, 156.5 ps ahead of the ports' mean. The tree stage moves early port registers behind delay buffers, but not clock gates whose enables come from ports, and a gate with 40 registers has tree levels below it. The next attempt is for the tree stage to move such gates' clock inputs behind delay buffers as it does the port registers, or to drive each landing entry's 40 registers from one stronger gate with no tree level below it; either is judged at the global route.

Not done
========

- The DRC deck was not run; the routing, ir, levels and goals groups have no verdict (the machine was shut down while they ran), and the databases of this build were lost with it.
- The routed ECO has no routed result; the hold, transition and LVS misses that it repairs stand at sign-off.
- The top's B0 ECO has not run on a top. A trial on the routed top of commit d41e691 stopped at once, since the B0 constraints name the R18 top's 62 scan chains.
- The setup repair in the routed ECO made setup worse, and the Vt ECO's own reading after its swaps (-2,429.0 ps) disagrees with every later reading of the same cells; neither was traced.
