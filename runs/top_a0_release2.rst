=====================================
Top level A0: first routed top
=====================================

This run built ``texel_cache`` from synthesis to GDS in the release clone, on the views of the third bank route (``runs/bank_a0_route.rst``), and took both levels through ``signoff``. The floorplan is variant I of ``runs/top_a0_floorplan.rst``: strips of 54 and 36 um, a 506.5 x 281.3 um outline, and each unit's registers held in its region during global placement. Placement ran at commit 10da69c, the tree, route and finish at 8366873, on 6 and then 14 threads.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS at SS (ps)
     - hold (ps)
     - other
   * - global placement
     - 434 s
     -
     -
     - 4,983 cells held in eight regions
   * - placement
     - 533 s
     - -108.4 / -907
     -
     - 518 fill wires, 410 pair buffers added; SLVT 3.2%
   * - clock tree
     - 1,824 s
     - -160.4 / -33,947
     - +4.2
     - 3,728 hold buffers (4.8% of cell area); clock arrivals 311 to 780 ps at SS
   * - global route
     - 16 s
     - -141.1
     - -6.1
     - overflow 189,738, no repair
   * - detailed route, one pass
     - 33 min
     - -197.9 / -75,096 (extracted)
     - -40.2
     - 931,168 router violations
   * - finish and stream
     - 684 s
     -
     -
     - 2,300,058 fillers; GDS with 168 cells

The detailed router's first pass ended with::

    [INFO DRT-0199]   Number of violations = 931168.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0  23591      0  28397      0  28244      0  47723      0
    Short            13418   1984  27314   2133  53205   4943  40268   9041  91395  27557  36302
    eolKeepOut        6464      0   8053      0  70473      0  59433      0 147351      0 123570

The pass took 33 minutes, against 79 minutes for the first top's pass with 1,130,101 violations. The stage stops after that pass by design (``-droute_end_iter 0``), because further passes cannot remove an overflow that the global route left.

The worst setup paths after routing run from ``u_output.align_bank`` through the last crossbar stage to ``tex_data`` and the queue entries. Holding the output queue's 2,645 registers over a 72 x 169 um region of the east column spreads the select fan-out of that stage. The worst paths after the tree were clock-gate enables (``u_request.u_input_gate``, ``u_fill.u_data_gate``), whose gates the tree hangs early.

Sign-off's setup endpoints at SS (functional mode, the first-look run below) group as follows, counting endpoints with negative slack by start and end register::

    756  u_output.align_bank -> u_output.entries      last crossbar select into the queue
    342  tex_ready           -> tex_data              input port into the texel register's select
    161  u_output.align_bank -> tex_data
     64  tex_ready           -> tex_sideband
     63  north_select        -> u_output.entries      north strip select copy into the queue
     30  req_texel_word      -> select_word           west port to the FIFO selects in the south strip
     24  req_sideband        -> select_sideband
     12  l2req_ready         -> miss landing gates

The issue loop misses too, by up to 103.7 ps from ``rd_line[14]`` to the FIFO RAM's read enable and 63.2 ps to ``u_bank2/rd_valid``. Most of the list follows from where the anchors put the output queue, the texel register and the FIFO selects.

A variant that left the clock gates out of the anchors, so that the output queue's strip gates could sit in the strips, was built to its tree on the same views. It ended at -286.4 ps (``u_request.credits`` to ``req_ready``) against -160.4 ps, so it was not kept.

Sign-off
========

``make bank-signoff`` on the third bank route ended ``SIGNOFF OPEN`` with 24 checks passing (setup -11.7 ps and one scan-enable net over the slew limit open). The top's checks were first run in four parts side by side, with ``--only`` and folders of their own, to learn which items fail. The first crossings check listed 2,376 crossings without an entry, because the top's configuration had none. The ring node's synchronisers, the two resets, the counter snapshot copies and the way-3 pending bits were then listed. The pending list was rewritten from those parts, and the whole run followed with ``--record``.

The whole run (``signoff run signoff/texel_cache.toml --record -j 14``, the command of ``make top-signoff`` with a core count) started at 15:43 on the configurations of commit 22a5eef:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, power (163.2 mW at TT), corners, parasitics, sdc, constrained, exceptions, goals
   * - not applicable
     - lock (no locked copy here), frozen, rebuilt, antenna (the kit has no antenna rules), faults, record (first top rows written to ``runs/signoff.csv``)
   * - open, with a pending row
     - routing, slack, clocks, electrical, IR drop, DRC, LVS, levels

The open items, each with its row in ``signoff/pending``:

- slack: setup -197.9 ps at SS on 1,511 of 13,864 endpoints, output setup -45.2 ps on two scan outputs, hold -37.5 ps at FF on 515 endpoints.
- clocks: port-register skew 82.1 to 92.2 ps against 47.2 ps, with the fill register 82 ps after the mean at SS, and one clock pin (``select_write``) at 100.1 ps of slew at TT against sign-off's 60 ps.
- electrical: 638 pins over the 200 ps data slew at SS, worst 491 ps at ``u_bank3/fill_data[132]``.
- IR drop: 3.73% on VDD and 3.30% on VSS against 2.0%, 26.1 mV at ``u_fifo.u_route_ram``.
- DRC: 25 of 28 rule groups fail, most markers in M4 spacing (9,526) and M4.AUX.3 (9,009).
- LVS: 803 shorts, VDD to VSS among them.
- routing: 42 of 46 rule items fail, among them 916 cut shorts on V2 and 364 corner-spacing faults on M4. The check took 89 of the run's 92 minutes.
- levels: the bank's own run is OPEN, not PASS.

The run ended::

    SIGNOFF OPEN texel_cache (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks
==========

.. code-block:: text

   check-reset        RESET CHECK PASS
   check-scan-bank    SCAN SHIFT PASS, 11 chains, 553 cycles, 2,206 bits, final.odb
   check-scan-top     SCAN SHIFT PASS, 57 chains (20,997 flops, longest 448), 648 cycles, 15,939 bits, final.odb
   check-size-bank    PASS utilisation 51.4%, SLVT 2.0%, hold buffers 7.2% of cell area
   check-size-top     utilisation 48.8% (no target), SLVT 7.7%, hold buffers 5.0%
   check-flat-timing  final netlists and SPEF of both levels, four bank copies
     func SS    setup -197.9 ps, hold -10.3 ps, FAIL
     func FF    setup +86.7 ps,  hold -52.4 ps, FAIL
     shift SS   setup 7281.1 ps, hold -9.3 ps, FAIL
     shift FF   setup 7551.7 ps, hold -12.8 ps, FAIL

Flat timing finds hold at FF 15 ps worse than the top's own run on the bank's views (-52.4 against -37.5 ps).

Not done
========

- No second detailed pass and no repair after global route or detailed route, so timing, slew and the shorts stand as the first pass left them.
- The top's IR drop misses its 2.0% at the FIFO RAMs. The grid was not changed.
- ``make signoff`` was not run as one command. Its steps ran one by one in the release clone, with fixes pulled in between, as the stamps allow.
