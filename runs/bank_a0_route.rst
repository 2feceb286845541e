===========================================
Bank A0: clock tree, routing and hand-off
===========================================

This run takes ``texel_bank`` (TAG_ENTRIES = 48, outline 175.23 x 88.56 um) from global placement to a routed database, GDS and netlist, and then through sign-off. Global placement ran again because the stitch changed. Setup is at SS and hold at SS and FF with the flow's own parasitics. Figures that rest on the data RAMs are estimates, because ``fakeram7_64x256`` has a typical view only.

Hold buffers on the scan paths
==============================

The earlier tree ended with 3,515 hold buffers (256 um2, 5.9% of the cell area). We traced every buffer from its source to its sink:

.. list-table::
   :header-rows: 1

   * - path
     - earlier tree
     - this run
   * - ``fill_data`` port to the fill register
     - 2,048
     - 1,893
   * - ``rd_word`` port to the read word register
     - 288
     - 272
   * - other input ports (``lk_*``, ``rd_line``, ``fill_line``, ``rst_n``)
     - about 180
     - about 170
   * - ``scan_in`` port to the first flop of a chain
     - 30
     - 29
   * - flop QN to the next flop's SI
     - 909
     - 33
   * - logic to a flop's D
     - about 60
     - about 60

With ideal clocks every QN to SI path had about 26 ps of hold slack at FF (clock to QN 32 ps, SI hold time 2 ps). The skew between chain neighbours after the earlier tree was within 5 ps on one leaf and up to 23 ps across leaves, and the 5% derates on the part of the tree that two flops don't share took most of the rest. The chains had been cut by location only, so about half of the neighbours sat on different leaves or different clock gates, and the 10 ps repair margin on top of the 5 ps uncertainty then failed most of them.

We changed two things:

- ``stitch.tcl`` keeps the flops of one clock net together and orders the groups along the serpentine. ``cts.tcl`` disconnects every SI pin after the tree, stitches the chains again by leaf buffer and removes the buffers that the old chain nets no longer need (166 here). Chain lengths stay at 353 (347 for chain 10).
- Hold is repaired with 6 ps of margin instead of 10. Hold inside a block has been 4 to 6 ps worse in flat timing than alone, and 6 ps covers that.

Tried on the earlier tree's database, the restitch alone left 50 SI pins under 6 ps of hold slack instead of about 900. In this run the tree needed 2,456 hold buffers (179 um2, 4.2% of the cell area), 33 of them on QN to SI paths. The rest sit on the input ports. Their budget has a minimum delay of 0 ps from the mean clock arrival, and the fill register is clocked about 27 ps after that mean at FF (it sits below ``u_fill_gate``), so each fill bit needs about four BUFx2.

Congestion at the fill pins
===========================

The first global route reserved 25% of every layer, as the platform does, and did not converge::

    [INFO GRT-0096] Final congestion report:
    M3              426184        203278           47.70%             0 /  2 / 12
    M5              347558         77448           22.28%             0 /  2 / 25
    Total          1673778        570508           34.09%             3 /  4 / 45
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
    [ERROR GRT-0116] Global routing finished with congestion.

All 45 overflowing gcells lie between x = 60 and 80 um on the south edge, where the 521 fill pins end and their hold-buffer strings fan out, and each is one track over. The rest of the block used a third of its tracks, so we lowered the reserve to 15%, and the second global route ended with no overflow at 29.6% usage.
