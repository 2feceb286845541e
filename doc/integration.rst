========================
Texel cache integration
========================

The texel cache is handed to the cluster as one hardened block, ``texel_cache``, with its four ``texel_bank`` placements and 12 RAM macros inside. The cluster places it between the address unit (west), the filter unit (east), the L2 crossbar (north) and the register ring (south). This note gives what the integrator needs to place the block and close timing and power around it. Ports and their behaviour are specified in the texel cache interface note, and the port budgets are derived in the texel cache constraints note.

Results in this note come from the final databases of the release run of commit b533f89 unless another run is named. The top in that run is not signed off, because its route is not clean and it misses setup and hold (Release run of commit b533f89: A0 and B0, section Top, A0). The outline, pins, budgets and rules below do not depend on that.

Views
=====

``make views`` writes the views of each level and revision from its final database, under ``build/views/texel_cache`` for the top and ``build/views/texel_bank`` for the bank, with ``_b0`` for revision B0.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<design>.gds``
     - layout, with the bank and RAM layouts merged into the top's
   * - ``<design>.lef``
     - abstract, with the level's layers blocked over its outline, M1 to M6 for the bank and M1 to M9 for the top
   * - ``<design>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model, each corner written in a session of its own, with each clocked output at its latest arrival (for setup)
   * - ``<design>_SS.early.lib``, ``_TT.early.lib``, ``_FF.early.lib``
     - the same model with each clocked output at its earliest arrival (for hold)
   * - ``<design>.v``
     - netlist without fill and tap cells
   * - ``<design>.spef``
     - parasitics of the flow's one extraction corner, read at every timing corner
   * - ``<design>.func.sdc``, ``<design>.shift.sdc``
     - the constraints of each mode, with port delays referred to a register clock pin of the netlist
   * - ``<design>.views.sdc``
     - the func constraints without the input driver, from which the timing models are written

The timing models leave out the ``BUFx2_ASAP7_75t_R`` that the SDC puts on every input, so the cluster's own driver is not counted twice. OpenSTA's ``write_timing_model`` gives each clocked output one arc, whose delay lay between the earliest and the latest path (the bank's ``lk_credit`` at SS: 358.6 ps in the model against 331.7 ps early and 378.3 ps late in the bank's own timing). The models are therefore handed on in pairs: read ``<design>_C.lib`` with ``read_liberty -max`` and ``<design>_C.early.lib`` with ``read_liberty -min`` for each corner C, as the top's own stages read the bank's. A tool that takes one file a corner gets the late one, and then reads hold on these outputs up to the difference too well; flat timing of both netlists is the hold check across the levels (Texel cache checks, section Flat timing). The top's B0 views follow once its B0 database and constraints exist.

Outline and pins
================

The block is 506.52 x 281.34 um, from its LEF. Signals use M1 to M7 inside it, and M8 and M9 carry only the supply grid (Texel cache plan, section Power). The LEF blocks M1 to M9 over the whole outline, so no cluster wire crosses the block.

Pins on the west and east edges are on M4 and M6, and pins on the north and south edges on M3 and M5. Positions are measured from the south-west corner, along the edge.

.. list-table::
   :header-rows: 1

   * - ports
     - bits
     - edge
     - layers
     - position (um)
   * - ``req_*``
     - 326
     - west
     - M4, M6
     - 126.7 to 152.2
   * - ``tex_*``
     - 578
     - east
     - M4, M6
     - 118.1 to 154.5
   * - ``l2req_*``
     - 50
     - north
     - M3
     - 218.8 to 222.3
   * - ``fill_*``
     - 521
     - north
     - M3, M5
     - 239.5 to 268.2
   * - ``clk``
     - 1
     - south
     - M3
     - 201.3
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 37
     - south
     - M3
     - 251.7 to 255.0
   * - ``scan_en``, ``scan_in[61:0]``, ``scan_out[61:0]``
     - 125
     - south
     - M3, M5
     - 0.6 to 306.3

The ports of the interface note give 1,638 signal pins. The positions above are those of the release run's LEF, which has 1,628 because its scan ports were 57 bits wide.

Clocks
======

``clk`` (943 ps) enters on the south edge under the vertical channel between the banks. Its trunk runs up that channel and along the central channel to the four bank clock pins (Texel cache plan, section Clocks). ``ring_clk`` (5 ns, asynchronous to ``clk``) has its own small tree in the south strip. The top's timing models give these clock tree paths at the clock pins, for a rising edge.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 504.8 to 758.7
     - 385.1 to 590.6
     - 320.5 to 502.3
   * - ``ring_clk``
     - 63.2 to 70.7
     - 46.8 to 52.7
     - 37.8 to 42.8

These are results of the release run's top, whose clock tree is not closed. Its port registers are skewed by up to 102.8 ps at SS against 47.2 ps, and its clock slew reaches 92.6 ps at TT against 60 ps (Release run of commit b533f89: A0 and B0, section Top, A0).

Port budgets
============

The budgets are the delays outside the ports, at a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load, with 30 ps of setup and 5 ps of hold uncertainty on both clocks (Texel cache constraints, sections Clocks and modes, and Top port budgets). The port delays count from the mean clock arrival at the block's registers.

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
   * - ``rst_n``, ``scan_in[60:0]``, ``scan_out[60:0]``
     - clk
     - 380
   * - ``scan_in[61]``, ``scan_out[61]``
     - ring_clk
     - 2000

The 380 ps of ``rst_n`` count from the ideal clock edge. Each reset is bounded to one period of its clock, ignoring clock latency, and has no hold check. The paths between ``clk`` and ``ring_clk`` are bounded to 943 ps in each direction, and need nothing from the cluster. In shift mode both clocks run at 10 ns and every port has 2000 ps outside against its own clock.

Resets
======

Both resets are active low and asynchronous at the port. Every flop in the block resets synchronously, because no ASAP7 scan flop has an asynchronous reset, so each clock must run while its reset is low (Texel cache plan, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - domain
   * - ``rst_n``
     - clk
     - request stage, banks, reorder FIFO, L2 ports, output queue, hit and miss counters
   * - ``ring_rst_n``
     - ring_clk
     - ring node and its registers, ENABLE among them

Each reset passes a two-stage synchroniser and then one level of distribution registers in the top and one in each bank, so the top and the banks enter and leave reset at the same edge. The internal reset acts at the third rising edge of the domain's clock after the port changes, give or take one edge for the synchroniser. A reset must be held low for at least 5 cycles of its clock (Texel cache interface, section Clocks and resets).

We check power-up with both resets low together for 8 ring cycles (Texel cache checks, section Four-state reset). After that, each domain can be reset alone, and the cache needs no order between the two:

- A core reset discards the quads in flight and leaves ENABLE as software last wrote it. With ENABLE clear, ``req_ready`` stays low after the reset until ENABLE is written 1.
- A ring reset sets ENABLE to 1 and lets the accepted quads finish. A waiting request is then accepted within 4 ``clk`` cycles of the ring domain's reset acting.
- STATUS.CORE_READY tells software on the ring whether the core domain is out of reset.

Scan
====

The block has 62 scan chains of SDFHx1 flops, shifted with ``scan_en`` at 1. ``scan_en`` is held at 0 in functional mode.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 43
     - the banks' 11 chains each, bank ``b`` chain ``i`` on port ``11*b + i``
     - clk
   * - 44 to 60
     - the top's core-clock flops
     - clk
   * - 61
     - the top's ring-clock flops
     - ring_clk

The top has 62 chains, 18 of them its own (ports 44 to 61). They hold 23,086 flops, the longest chain 439 against the limit of 500, and every chain shifts through on the routed top of commit 8036027 (run record *Top level A0: clock gate parts by their registers' box, a routed top*). The flow writes the order of each chain to ``build/texel_cache/scan_chains.txt`` and ``build/texel_bank/scan_chains.txt``.

Power
=====

The supply pins are VDD and VSS on M9. Each rail has ten bundles of three 1.6 um straps, 4 um apart, that run north to south from y = 1.07 to 280.27 um. The VDD bundles are centred at x = 38.58 + 50k um and the VSS bundles at x = 13.58 + 50k um, for k from 0 to 9, so each rail repeats every 50 um and the two are offset by half a pitch. Below them, M8 has a 1.6 um strap of each rail every 10 um (Texel cache plan, section Power).

The block is fed from 16 um bumps over the M9 bundles, each rail on a 50 um grid. The bump centres below are those of the feed points that sign-off's IR check uses.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - x (um)
     - y (um)
   * - VDD
     - 50 (10 x 5)
     - 38.58 + 50i
     - 40.67 + 50j
   * - VSS
     - 60 (10 x 6)
     - 13.58 + 50i
     - 15.67 + 50j

The static IR-drop limit of 3% is split as 1.0% for the bank, measured from its M6 supply pins, and 2.0% for the top, measured from the bumps, because the two drops add. Neither share covers the drop above the bumps.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - result
   * - texel_bank
     - 1.0%
     - 0.35% in A0 and B0 (release run of commit b533f89)
   * - texel_cache
     - 2.0%
     - not measured on the current grid, 3.73% on VDD and 3.30% on VSS on the grid before commit d0b324e (run of commit 49d5b60)

At the top each bank instance draws the total power of the bank's own sign-off run, 26.2 mW in the release run, at its M6 pins. The data RAMs count 5 mW each and the FIFO RAMs 2 mW each.

L2 crossbar port after a core reset
===================================

The L2 crossbar is not reset with the cluster, so a request that the cache made before a core reset can still be inside the L2 when the cache restarts. By then the cache may have given its line ID to a new request, and it would write the old line's data into the new line. The cache cannot tell the two answers apart.

The cluster's port to the L2 must therefore discard the answer to every request whose transfer completed before ``rst_n`` last rose, including requests already inside the L2 at the reset. Every fill must name a line ID that has been requested since the last core reset and not yet filled (Texel cache interface, section L2 fill port). The testbench checks this at the fill port (Texel cache plan, section Integration).

Invalidate-all
==============

Software that changes texture memory writes 1 to CTRL.INVALIDATE and polls CTRL until the bit reads 0 before it starts a draw that must see the new data. Every quad accepted after that read misses on every line that was valid before the write. The marker waits for a lookup credit in every bank, so while misses stall the request stage the wait has no fixed bound, and software must not assume one (Texel cache interface, section Invalidate-all). The marker is sent whether ENABLE is set or not.

Figures on typical-only RAM views
=================================

The data RAMs (``fakeram7_64x256``, two in each bank) and the FIFO RAMs (``fakeregfile_64x64``, four at the top) have only a typical Liberty view. The flow reads that view at SS and FF too, with a 10% derate on the RAMs' arcs, so every figure that rests on them is an estimate (Texel cache plan, section Memories):

- the setup and hold slack of both levels, bank setup +14.1 ps at SS and hold +1.7 ps at FF, top setup -510.2 ps and hold -46.6 ps (release run of commit b533f89), since both include the paths into and out of the RAMs
- the bank's power of 26.2 mW and the IR drop of both levels, which count each data RAM at 5 mW and each FIFO RAM at 2 mW
- the hold of about 50 ps that the RAM inputs need

The bank's timing models do not rest on them, because every bank port starts or ends at a register (Texel cache interface, section Bank partition).
