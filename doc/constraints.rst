=======================
Texel cache constraints
=======================

Each level has one SDC per mode, in ps and fF: ``constraints/texel_bank.func.sdc`` and ``texel_bank.shift.sdc`` for the bank, ``texel_cache.func.sdc`` and ``texel_cache.shift.sdc`` for the top. The same files are read by the flow and by sign-off. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), so they stay right once the tree is built.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - ring_clk
     - scan_en
   * - func
     - 943 ps
     - 5000 ps (top only)
     - 0
   * - shift
     - 10000 ps
     - 10000 ps (top only)
     - 1

Every clock has 30 ps of setup and 5 ps of hold uncertainty. ``scan_en`` is held by case analysis in both modes, so neither mode times the other's paths through the scan multiplexers or the clock gates' test pins.

Both levels use 5% early and late derates on cell and net delays. The data RAMs (``fakeram7_64x256``) in the bank and the FIFO RAMs (``fakeregfile_64x64``) at the top have only a typical Liberty view, so their lib cells get 10% instead. Every figure that rests on those views is an estimate.

The data transition limit is 200 ps and clock nets are held to 100 ps. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

Top port budgets
================

The top's budgets are the specification's and are written as delays outside the ports.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ps)
   * - ``req_*``
     - clk
     - 380
   * - ``tex_*``
     - clk
     - 425
   * - ``l2req_*``, ``fill_*``
     - clk
     - 500
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ring_clk
     - 2000
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - clk
     - 380

In shift mode every port has 2000 ps outside, against the clock of its own domain.

The 380 ps of ``rst_n`` counts from the ideal clock edge, not from the mean arrival. Its bound ignores clock latency, and from the mean arrival (about 550 ps at SS) the budget left 16 ps of the 943 ps to reach the reset synchroniser.

Bank port budgets
=================

Every bank input comes from a top register across a channel and feeds a bank register, and every bank output comes from a bank register and goes to a top register. Each such path has 913 ps (943 ps less 30 ps of uncertainty). The SDC delay is the top's share of it: clock to output or setup of the top register, the top's own logic and the wire to the bank pin. The rest is the bank's share, from the pin to its register.

Wire delays below are for repeated wires at SS, about 0.6 ps/um (the 510 um texel route is about 300 ps). Distances are taken on the top floorplan with the bank outline of 175.2 x 88.6 um and 12 um channels.

.. list-table::
   :header-rows: 1

   * - bank ports
     - top end and route
     - top needs (ps)
     - SDC delay (ps)
     - bank share (ps)
   * - ``lk_*`` inputs
     - request stage in the west column, slot routing, up to 325 um along the central channel
     - 50 + 100 + 200 = 350
     - 450
     - 463
   * - ``res_credit``, ``miss_credit``
     - result queues (east column) and miss landing buffers (north strip), up to 300 um
     - 50 + 50 + 180 = 280
     - 450
     - 463
   * - ``fill_*``
     - fill register in the north strip, over the north bank on M7 into the central channel, about 130 um, fanned out to two banks
     - 50 + 80 + 60 = 190
     - 450
     - 463
   * - ``rst_n``
     - reset distribution register in the south strip, up to 250 um
     - 50 + 150 = 200
     - 450
     - 463
   * - ``rd_*``
     - head register in the east column, up to 200 um to the east end of the far bank
     - 50 + 30 + 120 = 200
     - 500
     - 413
   * - ``lk_credit``, ``res_*``, ``miss_*`` outputs
     - result queues, lookup credit counter and miss landing buffers, up to 325 um
     - 200 + 100 + 30 = 330
     - 450
     - 463
   * - ``pending``
     - issue decision in the east column, up to 200 um, then the pending match over four banks
     - 120 + 250 + 30 = 400
     - 550
     - 363
   * - ``texel``
     - last crossbar stage and texel register in the east column, about 510 um with two 2:1 merges
     - 300 + 50 + 30 = 380
     - 500
     - 413

The bank's share covers clock to output or setup and the wire inside the bank, at most about 175 um (105 ps). The pending and read command pins sit at the east end of the inner edge because the issue loop through the top is the tightest of these paths. The scan ports take the functional budget of their direction (450 ps), which only matters in shift mode, where every port has 2000 ps.

When the top is placed, its paths to and from the bank pins must fit the top's shares above.

Exceptions
==========

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
   * - both
     - ``set_case_analysis`` on ``scan_en``
     - 0 in func and 1 in shift, because each mode times only its own paths
   * - top
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` (943 ps) and ``ring_rst_n`` (5000 ps)
     - the resets are asynchronous at the port and enter a two-stage synchroniser (``texel_sync``)
   * - top
     - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk`` and ``ring_clk``, each direction
     - the clocks are asynchronous, and every crossing is a synchroniser or data held until its synchronised request arrives

In shift mode the same exceptions use 10000 ps. There are no false paths or clock groups that remove a bound. The bank has no exception besides the case analysis, because its reset is already synchronised by the top.

Use in the flow
===============

The bank flow reads the func SDC at every stage. It then frees ``scan_en`` from its case analysis and bounds it to the 8 ns of the shift clock, so that the net to the 3,900 SE pins is buffered for slew and load and the shift paths get hold repair along with the functional ones. The top flow does the same for its 5,500 SE pins. Sign-off reads the SDC files as they are.

Each SDC is read with every object query wrapped, so a name that matches nothing stops the stage. After scan stitching the flow runs ``check_setup`` and stops on any unconstrained endpoint, unclocked register or loop. After the clock tree the SDC is read again with ``clock_tree_built`` set, so that the port delays take their reference pins.

Hold is repaired at SS and FF together, with 6 ps of margin on top of the 5 ps hold uncertainty. Hold inside a block has been seen 4 to 6 ps worse when timed flat with the top than alone, and the margin covers that.

After the clock tree the bank's scan chains are stitched again, in the same chain lengths, with the flops of each leaf buffer next to each other and the leaves taken in serpentine order. Neighbours on one leaf see almost no skew, so the shift paths need hold buffers only where a chain moves to another leaf. Placement stitches by clock gate, because the leaves are not known yet.

Utilisation
===========

Utilisation is standard cells with taps (without fill) plus macros, over the core area, and the specification asks for 50% in the bank. The floorplan rule (``scripts/check_floorplan.tcl``) holds the routed bank to 48% to 52%. Before routing it accepts 42% to 52%, because the clock tree, its hold buffers and repair still add cells after placement.
