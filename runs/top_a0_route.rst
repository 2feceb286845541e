=====================================
Top level A0: placement to global route
=====================================

This run took ``texel_cache`` from the RTL of commit 6a4188a through synthesis, placement and the clock tree, and stopped in global routing. The bank views came from the bank's database after its clock tree (``build/texel_bank/cts.odb``), because the routed bank was not ready. Timing is at SS with placement parasitics, hold at SS and FF.

Placement
=========

The first rerun on the new RTL reported a worst slack of -659 ps in the flow and -209 ps with the sign-off SDC. The flow frees ``scan_en`` and gives it the functional input budget, so that its net is buffered and shift paths get hold repair. At the top that net reaches 5,500 SE pins over the whole die, and repair built it as a chain of about 40 buffers:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: tex_sideband[41]$_DFF_P_/SE
   1524.6   data arrival time
   -659.4   slack (VIOLATED)

Those paths led every path group, so the timing-driven placer and ``repair_timing`` spent their effort on a net that only switches in shift mode. The top flow now bounds ``scan_en`` by ``set_max_delay 8000``, which is its shift budget (10 ns less the 2 ns input delay). Sign-off holds ``scan_en`` by case analysis in both modes and is not affected.

With that change the functional paths closed at placement. The worst path of the first rerun was the east crossbar stage into the output queue (``u_output.align_bank[77]`` to ``tex_data[218]``), and it met after the rerun. Note that the first rerun synthesised a working copy of ``texel_cache_output.sv`` that differed from the commit, so part of the difference is the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - bank views
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT
   * - functional budget on scan_en, flow SDC
     - bank cts.odb of 00:41
     - -659.4
     - -2,255,218
     - 28,001
     - 1.9%
   * - same database, sign-off SDC
     - bank cts.odb of 00:41
     - -209.3
     - -21,547
     - 28,001
     - 1.9%
   * - scan_en bounded, RTL of 6a4188a
     - bank cts.odb of 00:41
     - -0.4
     - -0.4
     - 27,905
     - 4.6%
   * - scan_en bounded, RTL of 6a4188a
     - bank cts.odb of 01:11
     - +2.3
     - 0
     - 27,867
     - 2.4%

The last row is the placement that went on to the clock tree. Its utilisation is 65.7% (cells, taps and macros over the core), with 4,243 um2 of cells.

Clock tree
==========

The tree builder was given the four bank clock pins as macro sinks with the insertion delay of the bank view (222 ps at SS, 134 ps at FF, midway between the view's early and late values). The FIFO RAM clock pins were hung on the register tree afterwards, each within 10 ps of the mean arrival. The bank registers came out close to the top's registers:

.. code-block:: text

   corner bank    pin_ps insertion_ps registers_ps top_mean_ps offset_ps
   SS     u_bank0  273.5        222.3        495.8       508.6     -12.8
   SS     u_bank1  231.4        222.3        453.7       508.6     -54.8
   FF     u_bank0  169.9        134.4        304.3       303.2      +1.1
   FF     u_bank1  138.1        134.4        272.5       303.2     -30.7

The spread inside the top is the problem. The builder balanced the 46 gated branches against the free ones only coarsely, and the top's own registers see 257 to 617 ps at SS (360 ps of skew). The shift paths between chain neighbours on different branches then failed hold by up to 106 ps. The first hold repair stopped at the buffer limit:

.. code-block:: text

   final |  0 | 7412 | 0 | +0.8% | -50.049 | -835.564 | u_miss_arbiter.g_landing[3].u_landing.entries[66]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

With a hold margin of 5 ps and a higher limit, 6,269 buffers closed hold. They take 457 um2, 9.2% of the cell area, which is close to the B0 limit of 10%.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - area (um2)
     - SLVT
   * - placement
     - +2.3
     - 0
     -
     - 27,867
     - 4,243
     - 2.4%
   * - clock tree
     - -31.5
     - -214
     - +2.7
     - 35,640
     - 4,974
     - 5.6%

The worst clock slew at a register clock pin is 124 ps, over the 100 ps limit, and hold repair left a few data slews over 200 ps, which the route stage repairs first.

Global route
============

The global router needed extra iterations to remove overflow, at one to two minutes each. The first run was stopped after ten minutes at iteration 6 of 50. The second allowed ten iterations and the report of congested gcells by region. It finished them, dropped the non-default rule of the clock trunks to reduce congestion (GRT-0273 on ``clknet_0_clk`` and others), and started a further round of ten. It was stopped at its ninth iteration after 40 minutes, with no overflow figure printed, so the overflow by region (the north strip above all) is not known yet.

Not done
========

- Global routing did not finish, so detailed routing, fill, GDS, the layout pictures and sign-off of the top were not reached.
- The top was not rerun on the routed bank's views.
- Chains should be stitched by leaf clock net, as in the bank, so that chain neighbours share a branch. That should remove most of the hold buffers and shorten the tree.
- The clock tree needs a fix for the gated branches (skew and the 124 ps clock slew) before routing is worth finishing.
