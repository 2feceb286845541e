=====================================
Top level A0: floorplan rework
=====================================

The release run's top overflowed in global route (245,060) and its first detailed pass left 1,130,101 markers. These runs looked for the cause on placed databases of the top, with the bank views written from the new bank's placement. Each variant was built from floorplan to detailed placement (``make top-place``, 3 or 4 threads) in a build folder of its own, and judged by the global router on ``place.odb`` with M8 given no tracks, as in the route stage. A probe script outside the repository ran the router, wrote the guides and the congestion map, and counted guide pieces across cuts and congested gcells by region.

Variants
========

.. list-table::
   :header-rows: 1

   * - variant
     - outline (um)
     - placement WNS / TNS at SS (ps)
     - overflow, no extra iteration
     - overflow after extra iterations
   * - D: strips 30 and 20 um, west column 6 um
     - 429.7 x 241.7
     - +2.3 / 0
     - 216,334
     - 172,211 after 15 (31 minutes)
   * - B: strips 54 and 36 um, both channels soft blockages
     - 506.5 x 281.3
     - -650.1 / -246,359
     - 106,378
     - 54,118 after 12 (17 minutes)
   * - C: strips 54 and 36 um
     - 506.5 x 281.3
     - +0.7 / 0
     - 228,734
     - 198,158 after 15
   * - C, with M7 blocked over the south banks and east of the north banks' fill pins
     - 506.5 x 281.3
     -
     - 311,667
     - 253,476 after 8
   * - G: C with the miss arbiter, result queues, request stage and L2 request register anchored
     - 506.5 x 281.3
     - -45.7 / -6,460
     - 252,632
     - 200,519 after 6
   * - H: G with the output queue and texel register anchored in the east column
     - 506.5 x 281.3
     - -72.7 / -850
     - 429,633
     -
   * - I: H with the fill register and FIFO write selects anchored as well
     - 506.5 x 281.3
     - -102.0 / -1,865
     - 197,694 (183,066 with the smaller upper-layer reserve)
     -

The extra iterations of the global router take one to two minutes each at this size and take off a tenth to a quarter of the overflow, so they cannot close it.

What the routes showed
======================

In D, C and G most of the congested gcells lay in the central channel and over the east banks. Counting guide pieces across the central channel, C had 344 at x = 60 um and 703 at x = 330 um, against about 530 tracks after the reserve. The placer had put the 691 cells of the miss arbiter (x 158 to 275 um), the result queues and the FIFO write selects into the channel, and in H, once the output queue was held in the east column, the 512 fill registers too, because their pins sit on the banks' inner edges. After 15 extra iterations in C, 5,157 of the congested channel gcells carried ``u_output.arriving``, the texel data on its way from the last crossbar stage to the output queue. That stage was placed at the channel's east mouth, so the north strip's texels came down over ``u_bank1`` on M7 and ran east along the channel.

Soft blockages over both channels (B) cleared the channel but pushed the cells that started between the banks out to the die's south edge. The L2 request path then ran from the south edge to the east column and back to the north edge, and missed by 650 ps.

Blocking M7 over the south banks, which no planned wire needs, raised the overflow, because the texel and result wires that had used it went round through the strips and channels instead.

Changes
=======

- The strips are 54 and 36 um and the west column 20 um, and the east column takes the rest of the width at 1.8:1.
- During global placement the registers of the miss arbiter, L2 request, result queues, request stage, output queue, texel register, fill register and FIFO write selects are held on a grid in the region of the plan, and released for legalisation (``flow/texel_cache/global_place.tcl``).
- The fill pair buffers are added also where a bank pair hangs on separate buffers, which variant D's netlist had.
- The global-route reserve is 30% on M2, 25% on M3, 15% on M4 and M5 and 10% on M6 and M7.

Variant I puts every unit where the plan wants it, but its overflow at placement (183,066) is still of the same order as before. The remaining overflow is on M3 over the banks, where the router's layer assignment spills the north-south demand that M7 cannot take: the texel data of both strips on its way to the output queue, the fills and the miss requests. Setup at placement fell from +0.7 ps to -102.0 ps, mostly on the paths that the anchors lengthen.

Not done
========

- No variant was detailed-routed, and none reached a clean global route. The release run goes on from variant I's settings to see what the detailed router makes of it.
- The bank pins were not moved. Pending vectors, read commands and misses of all four banks leave through the 12 um channel, and a bank with some of them on its outer edge would need a new bank run.
