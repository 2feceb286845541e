=========================================
Top level A0: clock tree and global route
=========================================

These runs took ``texel_cache`` again from synthesis to global routing, with the scripts of the working tree after commit a42c318. The bank views came from the same bank database as the first pass (``build/texel_bank/cts.odb`` of 01:11), so the bank pins are still in their old places. Setup is at SS with placement parasitics, hold at SS and FF together, and every figure below is from the stage logs and reports.

Synthesis
=========

Synthesis no longer splits the bus ports, so ``synth.v`` declares ``scan_in`` as ``[56:0]`` and the bench can bind it at gate level. The top's port lookups (``port_term`` in the stitch) try the plain name (``scan_in[44]``) first and the escaped one second. The netlist has 17,405 cells and 2,697 um2, as before.

Clock tree
==========

What the first pass had
-----------------------

The 257 to 617 ps of the first pass came from ``report_clock_latency`` with both corners loaded, which takes its minimum from FF and its maximum from SS. Measured one corner at a time, midway between early and late as the port budgets are, the top's registers spread over 452 to 578 ps at SS. That is still 127 ps, and it had two causes:

- The builder put the 46 clock gates on its macro tree with the banks and balanced them against the free registers by whole buffer levels. The gates' register groups came out between 485 and 579 ps.
- The 318 free registers sat behind up to 17 buffer levels, most of them delay buffers, and spread from 459 to 571 ps.

Chains stitched by location crossed between these groups at almost every step, which is where most of the 6,269 hold buffers went.

Changes
-------

- The chains are stitched again after the tree, by leaf buffer inside each branch, as in the bank. The restitch removed 324 buffers from the old chain nets, and 50 hold buffers are left on shift inputs.
- Each clock gate and each leaf buffer of the free registers is hung on the ungated tree net that brings its registers nearest the mean arrival, in three timed rounds. The delay buffers left without loads (320) are removed.
- A gate is moved earlier only by the setup slack of its enable. The first run balanced every gate to the mean and lost 59 ps at the miss arbiter's landing gates, whose enables come from ``l2req_ready``.
- The bank clock pins stay on the builder's tree. Moving them in the first run gave 187.5 ps of slew at ``u_bank0/clk`` and put the banks between 65 ps early and 32 ps late.
- A register clock pin over 90 ps at SS has its driver sized up. Where the driver is already the largest buffer, it is split at its loads' median instead. This was added for the last run, after the south crossbar selects (16 flops over 150 um on one BUFx12) had 101.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - registers at SS (ps)
     - skew SS / FF (ps)
     - worst clock slew (ps)
     - hold buffers
     - WNS / TNS (ps)
     - hold (ps)
   * - first pass
     - 452 to 578
     - 127 / not measured
     - 124
     - 6,269 (9.2%)
     - -31.5 / -214
     - +2.7
   * - gates and banks moved
     - 462 to 583
     - 121 / 92
     - 187.5 at ``u_bank0/clk``
     - 3,506 (4.9%)
     - -59.1 / -1,178
     - +2.4
   * - gates and free leaves moved, banks kept
     - 474 to 615
     - 141 / 78
     - 101.6 at ``south_select[1]``
     - 3,482 (4.9%)
     - -35.4 / -146
     - +4.3
   * - same, with the slew split
     - 474 to 615
     - 141 / 78
     - 76.6 at ``u_request.texel_slot[23]``
     - 3,482 (4.9%)
     - -35.4 / -146
     - +4.3

In the last two runs 4,653 of the 5,366 registers lie between 480 and 530 ps at SS. The 416 registers above 560 ps hang on ten of the sixteen landing gates and on two result-queue gates, which the enable rule kept late. The bank registers (pin plus the view's 222.3 ps at SS and 134.4 ps at FF) stand against the top's mean as follows in the last run, with ``u_bank2`` and ``u_bank3`` within 1 ps of ``u_bank0`` and ``u_bank1``:

.. code-block:: text

   corner bank    pin_ps insertion_ps registers_ps top_mean_ps offset_ps
   SS     u_bank0  272.1        222.3        494.4       513.8     -19.3
   SS     u_bank1  230.4        222.3        452.8       513.8     -61.0
   FF     u_bank0  168.9        134.4        303.3       309.5      -6.3
   FF     u_bank1  137.5        134.4        271.9       309.5     -37.6

The hold buffers now sit almost all on input ports. Input paths have a minimum delay of 0 against the register at the mean, and at FF the 5% derates on about 300 ps of clock latency cost them about 30 ps before the flop's own hold time. Behind the 3,482 hold buffers of the last run lie 2,036 port input buffers, 524 ``bank_fill_data`` flops and 186 ``u_request.line_addr`` flops, against 50 shift inputs.

Two setup misses remain after repair:

.. code-block:: text

   -36.7  l2req_ready -> u_miss_arbiter.g_landing[3].u_landing.g_entry[3].u_gate.u_icg/ENA
   -30.6  rst_n -> u_reset_sync.first_stage$_DFF_P_

The ``rst_n`` path has ``set_max_delay 943 -ignore_clock_latency``, while its input delay of 380 ps counts from the reference register at 547 ps, so the port alone takes 927 ps. It failed by the same amount in the first pass and can't be mended in the tree.

The last run has 33,750 cells of its own (SLVT 4.8%) at 66% utilisation, and the stage took 20.5 minutes on four threads.

Global route
============

Diagnosis
---------

The router of the first pass never printed its overflow. With no extra iterations it finishes in 19 s on the first pass's tree, and that was used to find the cause:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146712        501501           43.73%            66 /  0 / 159953
   M3             1440180        436183           30.29%             2 / 12 / 145789
   M7              615316         39990            6.50%             0 /  7 / 7754
   Total          6073043       1740982           28.67%            120 / 26 / 458533

The congested gcells lay over the banks and in the central channel, not in the north strip. Over a bank every gcell reported a vertical capacity of 0. With M7 as its top layer the router counts no M7 track over a bank, because M6 under it is blocked there. With M8 also given to the router, the M7 resources rose from 902,615 to 1,405,191. So every wire between a strip and the central channel was pushed through the banks on M3 and M5.

With M7 open over the banks, a cut across the central channel at x = 120 um still found 798 horizontal route pieces, against about 520 tracks after the 25% reserve. Of the nets behind them, 443 were fill wires. The placer had put the inverter after each fill register and each bank pair's buffer in the channel, so all 518 shared fill wires came down over bank 1 and ran along the channel.

Changes
-------

- M8 is given to the global router with all of its tracks taken away (adjustment 1.0), which leaves M7 over the banks open as the floorplan intends. Detailed routing still stops at M7.
- Placement moves each bank pair's fill buffer to the bottom of the north strip above the pair's pins, adding one where the pair hung straight on the inverter (168 of the 1,036 pairs), and puts the cells between it and the fill register beside the register. A fill wire then runs along the north strip and drops over the north bank on M7.

.. list-table::
   :header-rows: 1

   * - database and router setting
     - total overflow
     - central channel at x = 120 um
     - north strip at x = 120 um
   * - first pass tree, M2 to M7
     - 458,533
     -
     -
   * - first pass tree, M8 without tracks
     - 336,910
     - 798
     - 540
   * - new placement, M8 without tracks
     - 341,598
     - 453
     - 1,061
   * - new tree, M8 without tracks
     - 356,169
     -
     -
   * - new tree with the slew split, M8 without tracks
     - 357,534
     -
     -

The channel figures are route pieces crossing the cut, counted from the router's guides. The fill wires left the channel, but the total did not fall. The overflow now sits over bank 1 at x = 240 to 290 um and over bank 0 at x = 60 to 90 um, right above the fill pins. In the current views the 521 fill pins of a bank lie within 25 um of its inner edge, and the router counts at most 3 M7 tracks in each 0.57 um gcell over a bank, so about 130 over that span for the 518 wires that must drop there. Placement of the pair buffers follows the pins, so the spread pins of the bank's next routed view should remove this. That has not been checked yet.

The route stage on the tree before the slew split ran nine extra iterations at one to three minutes each. The router then dropped the non-default rule of six clock nets (GRT-0273) and started another round, as in the first pass, and the stage was stopped at its third iteration after 27 minutes. So the overflow after the extra iterations is still not known, and the last figure is the one above without them.

Not done
========

- Global route is not clean, so detailed routing was not started.
- The top was not rerun on the routed bank's views, whose spread fill pins the fill fix relies on.
- The route stage was not run on the last tree, whose wiring differs from the one before only in two split clock buffers.
- The ``rst_n`` budget and the input hold buffers follow from the SDC, which this work did not change.
