=========================================
Top level A0: register stages across the die
=========================================

After the reset regions and the crossbar order (``runs/top_a0_resets.rst``), the top still missed setup after the tree by 407.6 to 464.8 ps on the scaled wire estimates, at about 3,300 endpoints. This record groups those paths, gives the register stages that review finding R18 added for them, and the build of that RTL through the tree.

Cause
=====

The failing endpoints of the tree of commit 3ddbd6e were grouped by the register or port where each path starts and ends (``find_timing_paths`` on the tree's database, one path an endpoint):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - ``req_valid``, request stage credits (west)
     - FIFO ``allocated``, ``result_index``, ``fifo_full`` (east)
     - -464.8
     - 8
   * - bank ``pending`` pins
     - head gate enable, FIFO RAM read enables, ``read_index``, ``resolved``
     - -374.7
     - about 25
   * - bank texel pins
     - output queue entries, ``tex_data``
     - -325.0
     - about 2,000
   * - fill register (north strip)
     - bank ``fill_data`` pins
     - -322.9
     - about 80
   * - ``tex_ready``
     - texel register, queue entries and their gates, output credits
     - -316.1
     - about 520
   * - ``north_select``
     - output queue entries
     - -292.5
     - about 140
   * - bank ``res_used``, ``res_valid``, ``res_hit``
     - counters' increments (south strip)
     - -291.6
     - 6
   * - request register
     - FIFO RAM write data
     - -257.2
     - about 100
   * - bank ``miss_valid``
     - miss landing gates, ``l2req_addr``
     - -226.5
     - about 60
   * - request register
     - bank ``lk_tag`` pins
     - -191.5
     - about 60

Each of these paths crosses most of the 506 x 281 um die in one cycle. The bank's view gives 360 to 460 ps from its clock pin to a texel, result or pending pin (257 ps of it the bank's own tree), so a path from a bank pin had about 500 ps for the top's wire and logic. One texel path::

    553.0   clock at u_bank0/clk
    370.7   u_bank0/texel[3]
    592.3   two buffers, the north strip stage, five buffers, the last stage
     80.4   AND2x2 into u_output.entries[1731]
   -325.0   slack

The record of commit 99a9a77 said that the tree's hold repair cost 254 ps of setup. Its log does not show that: setup repair started at -481.1 ps and ended at -407.3 ps, and the hold repair after it left -407.6 ps. No step of that log reads -153.8 ps, so that figure is withdrawn.

Change
======

The plan's pipeline table left three of the 13 cycles of hit latency unused and said that no top-level wire needed a register. Review finding R18 (``doc/design_review.rst``) puts a register where each family crosses:

- the request stage counts 64 FIFO credits, returned two edges after the head reads an entry, so acceptance no longer reaches the east column in the cycle
- the slot routing moves ahead of the request register
- the FIFO registers its selects and sideband and writes its RAMs one edge later
- the head decides issue on a registered copy of the pending vectors (the fourth way's bits, which the bank ties low, are not copied)
- each strip registers its crossbar stage, so hit latency goes from 10 to 11 cycles, the output credits from 5 to 6 and the output queue from 4 to 5 entries
- the texel register's source no longer depends on ``tex_ready``
- the counters register their inputs

The review, done on the requirements and the plan before the RTL, changed three things. An east landing register was replaced by the strip registers, since it would still have crossed from the bank pins in one cycle. A west copy of the enable was dropped, because it broke a reset rule of the interface with either reset value, and the flow places the enable synchroniser in the west column instead. The top takes 17 core chains. The fill distribution, the miss path and the fill conflict term are not changed.

On commit 78caa2b the bench passes its 14 items (a new run checks the six output slots and the FIFO credits at full size), with hit latency 11 and 1,000 quads per 1,000 cycles, coverage is 100% of 515 lines and 189 branches, the mutant draws catch 28 of 30 and 17 of 20 with the same survivors, the four-state reset check passes and the pipeline model finds no error in 9,795,240 states. The RTL freeze moved to that commit. The top's own logic grew from 19,035 to 22,420 cells after synthesis, and from about 5,490 to 7,640 flops.

Build
=====

The top was built from synthesis through the tree on commit 4f30de1, on the bank of the development build of commit ef44fcb and its views. That commit's RTL differs from the freeze only in how the pending copy is written: the freeze's synthesis has the same registers and 25 more cells (22,420 against 22,395).

Placement (unscaled estimates) read +5.0 ps and TNS 0, against -44.6 ps on commit 3ddbd6e. After the tree, on the scaled wire estimates::

    cts: u_bank0 clock pin delayed by 4 buffers, registers -6.2 ps from the mean at SS
    Inserted 3754 hold buffers.
    hold buffers: 3754, 273.8 um2, 3.4% of 8033.2 um2 of cells
    worst slew at register clock pins: 126.3 ps at u_fifo.u_sideband_ram.u_macro/rclk
    worst slack max -338.1
    worst slack min 2.7
    tns max -31388.9

.. list-table:: Top after the tree, scaled wire estimates (SS)
   :header-rows: 1

   * - build
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold (ps)
     - hold buffers
   * - commit 99a9a77
     - -407.6
     - -624.1
     - 3,291
     - -0.6
     - 4,661 (4.5%)
   * - commit 3ddbd6e
     - -464.8
     - -613.1
     - 3,285
     - -8.2
     - 2,848 (3.0%)
   * - commit 4f30de1 (R18)
     - -338.1
     - -31.4
     - 603
     - +2.7
     - 3,754 (3.4%)

The families that remain, by worst slack:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - fill register (north strip)
     - ``u_bank0`` and ``u_bank2`` ``fill_data`` pins
     - -321.3
     - 73
   * - scan chain joins across the die (``scan_in``, ``scan_out`` and flop to flop through ``SI``)
     - 
     - -314.2
     - about 30
   * - ``tex_ready``
     - output queue entry gates and the texel register's gate
     - -167.4
     - 12
   * - head's pending copy, through the issue decision
     - ``rd_valid`` of the west banks
     - -178.4
     - 2
   * - strip registers
     - output queue entries and ``tex_data``
     - -126.1
     - 175
   * - ``fill_busy``, ``fill_valid``
     - bank ``rd_valid``, the fill register's gate
     - -109.3
     - 4
   * - request register (``select_word``, ``select_sideband``)
     - FIFO write stage
     - -79.7
     - 126

The fill paths were not changed by R18. A fill bit leaves the top of the north strip, crosses a north bank on M7, where no buffer can stand, and then runs along the central channel to the inner edges of a north and a south bank. The scan joins are chain hops between leaf groups in different regions, which functional mode times at 943 ps through the ``SI`` pins. The ``tex_ready`` paths end at clock gates, which the tree clocks about 100 ps ahead of their registers, because the queue writes an arriving texel into an entry only when it does not go straight to the texel register, so ``tex_ready`` selects the entry gate. The strip registers sit at their stage, over the east bank, and reach the east column through an SDFHx1, whose output is weak, and five buffers. The clock slew at the sideband RAM's read clock (126.3 ps) is over the limit of 100 ps, because the RAM's clock buffer took a leaf net 99 ps off the mean.

Route stage
===========

The route stage ran on the tree's database to its global route, and was stopped at the start of detailed routing::

    route: after repair, placement estimate: setup -310.2 ps, hold +4.8 ps, TNS -12.9 ns
    global route: 1395 congested gcells, by region: north_strip 18 south_strip 0 west_column 0
      east_column 0 vertical_channel 0 central_channel 725 over_banks 652
    global route: setup -129.5 ps, hold -47.0 ps, TNS -2.2 ns

.. list-table:: Global route
   :header-rows: 1

   * - build
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - congested gcells
   * - commit d41e691 (``runs/top_a0_routed.rst``)
     - -290.0
     - -100.2
     - -53.9
     - 323 (central channel 110, over banks 194)
   * - commit 4f30de1 (R18)
     - -129.5
     - -2.2
     - -47.0
     - 1,395 (central channel 725, over banks 652)

.. figure:: ../doc/images/texel_cache_congestion_r18.png

   Congested gcells of the global route of commit 4f30de1 (``make congestion-picture`` on the tree's database with the route stage's congestion report).

Setup on the global route's parasitics improved by 160 ps and TNS by a factor of 45, but the route is more congested. The congested gcells lie where each bank's inner edge ends at a channel, which is where the pending vectors leave the banks. The flow holds the head's pending copy in the east column above the result queues, so the 96 pending wires of the west banks now run the length of the central channel (91 at its east cut, against 64 read word wires). Before R18 the pending bits ended in the issue logic, which the placer kept near the pins and reduced to a few wires. The gcells of the report that were read are over by one or two tracks each. The channel cut check on this placement passes every cut but the north strip (69.8% against 60%, from the fill wires and the west bank's texels on their way to the strip stage).

Not done
========

- The route was not taken through detailed routing, so there is no extracted or signed-off figure for the R18 top.
- The next build holds each bank's pending copy beside that bank's pins, or leaves it to the placer, and judges it at global route.
- The fill register into the west banks, the scan chain joins across the die, ``tex_ready`` into the queue entry gates and the strip registers into the east column remain, with the figures above.
- The sideband RAM's read clock is over the clock transition limit.
- The north strip stays over its 60% at the cut check.
