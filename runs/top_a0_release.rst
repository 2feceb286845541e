=====================================
Top level A0: the release run
=====================================

This run built ``texel_cache`` on the routed bank's views, in the release clone of ``make signoff``, with 12 to 14 threads. It is the first top built on views from a routed bank. Every figure below is from the stage logs under ``build/texel_cache/logs`` of that clone.

Two faults before placement
===========================

The first attempt (commit f8482d1) crashed in timing-driven global placement after 265 s::

    2# sta::LibertyPort::driveResistance() const
    3# rsz::Rebuffer::evaluateOption(...)
    7# gpl::TimingBase::executeTimingDriven(bool)
    Command terminated by signal 11

The log also held 758 warnings that a LEF pin of ``texel_bank`` was missing from its Liberty cell (``texel[99]`` and so on). Since the bank keeps its bus ports, ``write_timing_model`` writes bus groups itself, and the view script gathered the pins into a second group inside each, so the top saw none of the bank's bus pins. The script now keeps the model's own groups (commit 9f88c0d), and the Liberty read back with no warning. Placement then ran without a crash.

Placement and clock tree
========================

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold (ps)
     - other
   * - placement
     - +2.9 / 0
     -
     - 66% utilisation, 67,571 um2 with the banks
   * - clock tree
     - -36.1 / -184
     - +3.0
     - 6,367 hold buffers (464 um2, 8.9% of the cell area), worst clock slew 84.6 ps, own cells 28,599 with 1.0% SLVT

The top's registers span 429 to 580 ps at SS (151 ps) and 258 to 353 ps at FF (94 ps). The bank registers sit 42 to 73 ps before the top's mean at SS, because the routed bank's view gives 205.7 ps of insertion where the tree's view had 222.3 ps. Paths from a bank register to a top register then need more hold repair, and the hold buffers rose from the 3,482 of the development run to 6,367.

Global route
============

The router with ten extra iterations started a new round of ten three times, as the bank pair's fill buffers, drops of non-default rules and restarts followed each other, and it was stopped after 45 minutes. With no extra iteration it finished in 21 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1146863        459018           40.02%            19 /  0 / 48479
    M3             1439625        362678           25.19%             1 /  6 / 87564
    M4             1106328        386660           34.95%            12 /  1 / 37604
    M6              694040        248325           35.78%            10 /  0 / 43351
    M7              986650        241497           24.48%             0 /  4 / 10685
    Total          6444231       1818107           28.21%            43 / 16 / 245060

    global route: 20000 congested gcells, by region: north_strip 1616 south_strip 23 west_column 2
    east_column 182 vertical_channel 0 central_channel 1925 over_banks 16252

The spread bank pins took the total overflow from 357,534 to 245,060, but most of the congested gcells still lie over the banks. Over a bank the top has only M7, which runs north to south, so every east-west wire between the strips, the channel and the bank pins must turn in the channels and strips. The plan's channel budget counted about 410 wires across the central channel and left out the fill wires, which the development run found to be the larger part. Setup at global-route parasitics is -70.6 ps and hold -10.5 ps. They were not repaired, because an incremental route would have run the same overflow iterations.

Detailed route
==============

The first attempt allowed six passes. Its first pass had 222,858 markers at 30% of the die after 13 minutes, so it was stopped and the stage was cut to one pass. The router then took 79 minutes for that pass on 15 threads and ended with 1,130,101 markers, and it went on into a second pass, which was stopped, so no ``route.odb`` was written::

    [INFO DRT-0199]   Number of violations = 1130101.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0  17379      0  23526      0  24452      0  64645      0
    Short            26614   1505  26084   1841  46155   3933  37159   5583 105926  60156  90619
    eolKeepOut        9154      0   9860      0  45345      0  52799      0 191800      0 211470
    [INFO DRT-0267] cpu time = 14:25:28, elapsed time = 01:19:29, memory = 19198.89 (MB), peak = 22700.04 (MB)

Most markers lie on M6 and M7, the layers that the top shares with its own supply straps, and that carry every wire that crosses a bank or runs along the strips. The detailed router inherits the global route's overflow there, so more passes would not clear it. The cause is the floorplan. The top has no east-west signal layer over a bank, and the strips and the central channel are too narrow for the fill, texel and lookup wires that must turn in them. The next floorplan has to budget those wires again, and either widen the strips and the channel (the channel limit is 12 um) or route the fill data to each bank pair from its own side.

The release run
===============

``make signoff`` was started from a clean clone at commit a42c318, with ``build`` on a fresh folder. Stages are stamped by the content of their inputs, so fixes committed during the run were pulled into the clone and only the stages they touched ran again. In order:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
   * - bank synthesis to detailed route
     - a42c318
     - routed with no marker (runs/bank_a0_route.rst)
   * - bank finish, GDS and views
     - fa8e8d6
     - GDS checked, SPEF written, views at SS, FF and TT in a session each
   * - top synthesis to global placement
     - f8482d1
     - crashed in timing-driven placement (views fault above)
   * - bank sign-off
     - 0fec25c
     - SIGNOFF FAIL for the record row only, figures recorded
   * - top placement and tree
     - 9f88c0d
     - as above
   * - top route
     - dd46aee, aadf47d
     - stopped in the second detailed pass, no database
   * - bank sign-off again
     - cbbf289
     - SIGNOFF OPEN: 24 checks pass, slack and electrical open
   * - own checks
     - aadf47d, and f0e886a for the placed flat timing
     - below

The project's own checks ran on the most advanced database of each level:

.. code-block:: text

   check-size-bank   PASS utilisation 51.1% (48.0 to 52.0%), SLVT 1.8%, hold buffers 8.3% of cell area
   check-size-top    utilisation 66.5% (no target), SLVT 2.1%, hold buffers 9.3%, on cts.odb
   check-scan-bank   SCAN SHIFT PASS, 11 chains, 3877 flops, final.odb
   check-scan-top    SCAN SHIFT PASS, 57 chains, 20997 flops, 648 cycles, 15939 bits, on cts.odb
   check-reset       RESET CHECK PASS
   check-flat-timing-placed (estimated parasitics, ideal clocks, bank final.odb and top cts.odb)
     func SS   setup 46.4 ps, hold 28.8 ps, PASS
     func FF   setup 194.5 ps, hold -10.5 ps, FAIL
     shift SS  setup 7489.4 ps, hold 40.5 ps, PASS
     shift FF  setup 7664.1 ps, hold 16.9 ps, PASS

The placed flat timing first failed to link, because the placed netlist of the routed bank still held its fillers. ``scripts/estimate_spef.tcl`` now leaves fill and taps out, as the final netlists do. The top's whole sign-off, the flat timing on final netlists and the top's layout pictures were not run, for want of a routed top.

Not done
========

- No detailed-routed top database, so no top GDS, no top hand-off netlist or SPEF, no layout picture of the routed top, and no whole ``signoff`` run of the top. Each stands in the pending list.
- Flat timing on the final netlists, which needs the routed top. The project's flat timing ran on the placed databases with estimated parasitics instead (below).
