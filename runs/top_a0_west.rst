==========================================
Top level A0: request register and route
==========================================

After the crossbar stages were placed (``runs/top_a0_crossbar.rst``), the tree ended at -230.9 ps on the request register's clock gate, and the route stage's repair after global route could not finish. This record covers the placement fix for the first, the move of that repair ahead of global route, and the Vt-swap ECO stage on the routed top.

Request register
================

The request register has 324 bits behind one clock gate, ``u_request.u_input_gate``, whose enable is the acceptance of a quad. Synthesis names the word selects and sideband (128 bits) after the outputs they drive, ``select_word`` and ``select_sideband``, so the anchor for ``^select_`` held them beside the FIFO RAMs in the south strip, while the rest of the register sat in the west column. The post-placement repair then cloned the clock gate for those 128 registers and placed the copy at (353, 19) um. The enable is formed at the west edge from the lookup credits, ``req_valid``, the FIFO's full flag and the enable crossing, and its path ran::

    u_request.credits[8] (4, 49) -> AO33, NOR2 (12, 40) -> place42030 (189, 33) -> AND4 x2 (243, 33)
      -> place38313 (72, 130) -> AO21 (15, 132) -> wire55735 (205, 71) -> clone ICG/ENA (354, 19)
    slack -230.9 ps at SS, with the gate clocked 189 ps before the credits

The acceptance logic sat beside the enable crossing in the south strip, so the credits crossed to it and back to the port. ``req_ready`` took the same detour (-82.4 ps).

Changes (``flow/texel_cache/global_place.tcl``, commit eca658e):

- ``select_*`` is held in the west column with the rest of the request register, as the plan has it. Its 128 wires run along the south strip to the RAMs as register outputs.
- The fan-in cone of ``req_ready`` and of the gate's enable (15 cells, stopping at registers and at nets of more than 24 loads such as the reset) is held in the west column beside the request ports. Only the full flag and the enable reach it from afar.

.. list-table::
   :header-rows: 1

   * - build (4 threads, views of the release run's bank of commit 49d5b60)
     - placement WNS / TNS at SS (ps)
     - after the tree WNS / TNS (ps)
   * - crossbar stages held (commit 8391bcc)
     - -43.2 / -57.3
     - -230.9 / -52,379
   * - request register in the west column (commit eca658e)
     - -4.2 / -4.2
     - -112.6 / -102,893

The request register's paths left the top of the list. After the tree, the worst paths are the strip copies of the crossbar select into the output queue (``south_select[7]`` to ``u_output.entries[828]``, -112.6 ps). They are clock skew: ``south_select`` is clocked at 757 ps, 120 ps after the mean of the top's registers (635 ps), and the queue entries at 578 to 584 ps. The select copies hang on ``u_output.u_south_gate``, which the ``u_output`` anchor holds in the east column, and the tree balance chooses a new tap for a gate only among the 16 tree nets nearest to it, none of which arrives early there.

Strip select gates
==================

The clock gates of the two select copies (``u_output.u_north_gate`` and ``u_south_gate``) are now held at the east end of their strip's crossbar stage during global placement, and the rest of the output queue stays in the east column (commit 2924ca5). Their enable comes from the queue, 40 to 100 um away.

.. list-table::
   :header-rows: 1

   * - build (5 threads, same views)
     - placement WNS / TNS (ps)
     - after the tree WNS / TNS (ps)
     - hold after the tree (ps)
     - mean register arrival at SS (ps)
   * - request register in the west column
     - -4.2 / -4.2
     - -112.6 / -102,893
     - +4.2
     - 635.2
   * - and the select gates with their stages
     - -0.3 / -0.3
     - -76.3 / -8,945
     - +4.5
     - 573.2

A first try that held the 16 select registers of each copy together with their gate, spread over the stage's box, lengthened the data paths from the selects into the queue: placement read -47.8 ps and TNS -5,351 ps, so only the gates are held.

The worst paths after the tree were then the core reset into the clock gate enables (``core_rst_n`` to ``u_fill.u_data_gate``, -76.3 ps) and the port-driven enables of the output queue and miss landing gates (``tex_ready``, ``l2req_ready``).

Clock gate split
================

The fill register's gate drives 520 registers along 359 um of the north strip. The tree below it is deep, so the builder clocks the gate early (366 ps against 692 ps at ``core_rst_n``), and the reset into its enable loses that time. Before the tree, every gate whose registers spread over more than 100 um (half perimeter of their box) is now copied once for each further 100 um, each copy taking one slice of the registers along the box's long side, with the same clock, enable and test enable (``flow/texel_cache/cts.tcl``, commit 94406e7)::

    cts: u_fill.u_data_gate.u_icg split in 4, 520 registers over 359 x 40 um
    cts: u_head.u_head_gate.u_icg split in 4, 204 registers over 247 x 70 um
    cts: u_output.g_entry\[0\].u_gate.u_icg split in 2, 576 registers over 50 x 145 um
    cts: u_output.g_entry\[1\].u_gate.u_icg split in 2, 576 registers over 50 x 146 um
    cts: u_output.u_head_gate.u_icg split in 2, 576 registers over 8 x 167 um
    cts: u_request.u_input_gate.u_icg split in 2, 324 registers over 15 x 185 um

.. list-table::
   :header-rows: 1

   * - tree (3 threads, same placement)
     - WNS / TNS (ps)
     - hold (ps)
     - worst group offset in balance rounds 1, 2, 3 (ps)
     - FIFO RAMs off the mean (ps)
     - hold buffers
   * - gates as synthesised
     - -76.3 / -8,945
     - +4.5
     - 163.6, 127.1, 137.7
     - 10 to 102
     - 
   * - gates split
     - -85.5 / -1,267
     - -0.6
     - 120.4, 102.8, 59.3
     - 2 to 10
     - 3,289 (3.8% of cell area)

The crossbar select paths left the list, and the worst paths are the core reset into the gate enables (-85.5 ps into the fill gate's first part) and the port-driven enables. The tree's hold repair left -0.6 ps, which the route stage's hold repair with its 10 ps margin takes up.

Early launch into gate enables
==============================

The core reset register (``core_rst_n``) feeds the enable of every clock gate, and the gates are clocked before it. After the balance, each register that starts a setup miss into a gate enable is now hung on the nearest ungated tree net that arrives 60 to 150 ps before its own clock (commit 298ce26). On the same placement, ``core_rst_n`` moved to a net 26 um away::

    cts: core_rst_n$_DFF_P_ launched early from net54734, 26 um away

.. list-table::
   :header-rows: 1

   * - tree (3 threads)
     - WNS / TNS (ps)
     - hold (ps)
     - worst paths
   * - gates split
     - -85.5 / -1,267
     - -0.6
     - ``core_rst_n`` into the fill gates, -85.5 and -63.7
   * - and early launch
     - -60.3 / -1,319
     - -0.6
     - ``core_rst_n`` into the fill gate (-60.3), ``tex_ready`` and ``l2req_ready`` into the queue and landing gates (-43.6, -42.1), ``req_valid`` into the FIFO's allocation (-32.6)

In the release run of commit b533f89 the same step also moved ``rd_line[18]`` and ``rd_line[20]``, which sit behind a clock gate, onto an ungated tree net. They then loaded every cycle, and the top's sign-off failed equivalence (their next states), the RTL proof and gate-level simulation (wrong texels from the first read command) on that run. The step now moves only registers that are on the ungated tree already (commit after b533f89); the fixed step has not been through a routed build.

The ports' paths are budgets: ``tex_ready`` and ``l2req_ready`` arrive late in the cycle and go straight into the enables of gates that the tree clocks early.

Tree balance with more candidates
=================================

A tree run that let the balance choose among the 40 nearest tree nets was worse and is not kept. More groups moved each round, and each move changes the load and arrival of the nets that others had chosen:

.. list-table::
   :header-rows: 1

   * - candidates
     - worst offset before rounds 1, 2, 3 (ps)
     - mean arrival after rounds 1, 2, 3 (ps)
     - FIFO RAMs off the mean (ps)
   * - 16 (kept)
     - 103.0, 118.1, 125.0
     - 634.1, 633.4, 632.7
     - 63 to 93
   * - 40
     - 103.0, 172.6, 145.5
     - 663.7, 680.4, 672.1
     - 7 to 15 (three of the four RAMs; the run was stopped after them)

Repair before global route
==========================

The route stage of commit d476db1 repaired slew with a 20% margin after global route. Each buffer it adds there is routed again, and it had not finished its first pass over 46,326 nets in 25 minutes. The repair now runs before global route on the placement estimate (``flow/texel_cache/route.tcl``): slew with a 25% margin and capacitance with 20%, then setup and hold (10 ps margin). On the crossbar placement's tree (old request register), it found 904 slew violations and inserted 1,280 buffers, and with the timing repair and 181 hold buffers the stage took 10 minutes to reach global route. Setup on the estimate went from -230.8 to -166.8 ps.

Global route then overflowed 957 on 765 gcells (434 in the central channel, 320 over the banks). Timing on the global route's parasitics read -525.5 ps (setup) and -83.9 ps (hold), against -166.8 ps on the estimate. The release run of commit 49d5b60 read -468.7 ps on its global route and -275.1 ps after extraction, so the global route's figures are not taken as the routed result. The detailed router was stopped in its first pass (20% done after 21 minutes on 6 threads) to leave the cores to the release run, which routes the new placement.

Global route of the new placement
=================================

``make signoff`` was started in a clean clone, and its top was restarted at global placement on commit 2924ca5 (west column request register and select gates with their stages, no gate split) with 12 threads. On the views of its own routed bank:

- The tree ended at -90.7 ps, TNS -75.0 ns, hold +3.2 ps. The south select copies into the queue were again the worst paths (-90.7 ps), with ``core_rst_n`` into the gate enables at -88.5 ps.
- The repair before global route took setup on the estimate to -89.4 ps (TNS -18.0 ns), hold +9.8 ps.
- Global route overflowed 9,235 on 7,439 gcells: 5,076 over the banks, 2,357 in the central channel, 6 in the north strip. The crossbar placement's route had 957. M6 carried 6,019 of it and M2 1,812, most of it on gcells over the banks with no horizontal capacity. Timing on the global route read -890.3 ps.
- The detailed router's first pass left 37,654 markers in 22 minutes. The second pass was at 40% and 28,652 after 10 minutes when the run was stopped, because up to 24 passes at that rate would not end within the session.

The global route of the development build with the gate split and early launch (views of the bank of commit 49d5b60) gave the same picture, 8,618 overflow on 7,072 gcells (4,734 over the banks, 2,334 in the central channel). Both share the west column request register. Its 128 selects and sideband run from the west column to the FIFO RAMs by the shortest way, which is the central channel, already the fullest region, and the buffers that the repair puts on them land beside the banks. A development build that held the select registers at the west end of the south strip instead, so that their wires would run along the strip as the plan has it, placed at -58.0 ps and TNS -15.8 ns (the crossbar selects into the queue and ``core_rst_n`` into the landing gates), against -0.3 ps and -0.3 ns. It was stopped in its tree to leave memory to the release run, so its global route is not known, and the change is not kept. The overflow stays open (review finding R7).

Timing ECO on the routed top
============================

A new stage (``flow/texel_cache/eco.tcl``, commit eca658e) does at the top what the bank's ECO does: it reads the routed top's extracted parasitics and swaps the LVT and RVT cells of every path within 10 ps of setup to SLVT. No cell moves and no wire changes. A cell whose output has less than 10 ps of hold slack keeps its flavour, and so do the tree's cells. SLVT is held to 20% of the cells. The GDS is built from its database.

The first version read the hold slack of each cell right after the swap before it, which started a timing update each time and invalidated the path objects that it was still reading (a crash in ``PathExpanded``). Hold slack is now read for every candidate before the first swap.

Tried on the routed top of the release run of commit 49d5b60 (not a sign-off of it):

.. list-table::
   :header-rows: 1

   * - 
     - setup WNS (ps)
     - setup TNS (ns)
     - endpoints within 10 ps
     - hold WNS (ps)
   * - before
     - -275.1
     - -92.3
     - 1,751
     - -48.0
   * - after (5,061 cells swapped, 2 minutes)
     - -255.1
     - -37.5
     - 1,034
     - -48.0

The 20% bound stopped it in its first round: on that top the misses are too deep for a swap to close.
