=====================
Texel cache checks
=====================

The cache has two clock domains whose resets act synchronously at every flop, scan chains of SDFHx1 flops at both levels, and four placements of one hardened bank. The sign-off command does not simulate reset from an unknown state, trace scan chains, time the banks inside the top, measure the SLVT, hold-buffer and ECO rules, or hold the top's channels to their track budget. We cover those with five small scripts of our own. Each one fails when a tool, file or report line it needs is missing, and each was seen to fail once on a deliberately broken input.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
   * - ``make check-reset``
     - ``scripts/reset_check.sh``
     - RTL
   * - ``make check-scan-bank``, ``check-scan-top``
     - ``scripts/scan_shift.sh``
     - each level's database and chain list
   * - ``make check-size-bank``, ``check-size-top``
     - ``scripts/size_check.tcl``
     - each level's database, and an ECO's start database
   * - ``make check-flat-timing``
     - ``scripts/flat_timing.sh``
     - both levels' final netlists and SPEF, the top's SDC
   * - ``make check-channels``
     - ``scripts/channel_cuts.tcl``
     - the top's placed database (``CHANNEL_DB``), the route stage's layer adjustments

``make checks`` runs them all. ``make check-stale-fill-negative`` shows the bench's fill port check failing when the L2 model answers requests from before a core reset, which the integrator must prevent (plan, section Integration). The database of a level is its most advanced one in the build folder (``final``, ``route``, ``cts`` or ``place``), and ``CHECK_BANK_DB`` or ``CHECK_TOP_DB`` can name another. Each target named ``-negative`` repeats the failure on the broken input and passes only if the check fails.

Four-state reset
================

The testbench (``scripts/reset_check_tb.sv``) runs the RTL of ``texel_cache`` in Icarus with every register at X. ``clk`` runs at 943 ps and ``ring_clk`` at 5 ns. The clock gate cell ``ICGx1_ASAP7_75t_L`` gets our own model (``scripts/clock_gate_model.v``), a latch that is open while the clock is low, followed by an AND. The run has three phases, each with random requests, an L2 model that answers in random order, random ``tex_ready`` and ``l2req_ready``, and ring packets:

- both resets from power-up, held for 8 ring cycles
- ``rst_n`` alone for 40 core cycles in traffic, with the ring running
- ``ring_rst_n`` alone for 8 ring cycles in traffic, with the core running

Both ready inputs stay low until 12 edges after the core reset ends, so that a register without its reset cannot be loaded by a handshake in the first cycle and hide its X. The control outputs are sampled at every rising edge of their own clock (``req_ready``, ``tex_valid`` and ``l2req_valid`` on ``clk``, ``ring_out_valid`` on ``ring_clk``). The internal reset acts at the third edge after the port changes and a registered output follows one edge later, so the pass rule is:

- from the fifth edge after a reset port falls until the third edge after it rises, the domain's outputs are 0
- from the fifth edge after the first assertion on, no control output is X or Z, in either domain, at any edge
- each phase shows texel transfers, L2 requests and ring words, and the domain that is not in reset keeps passing transfers during the other's reset

``tex_data``, ``tex_sideband``, ``l2req_addr``, ``l2req_line_id`` and ``ring_out_data`` may be X until they are first loaded, and are not checked. The run takes a few seconds.

The broken input is ``tests/cases/checks_reset_broken.patch``, applied to a copy of the RTL in the build folder. It takes the reset off the L2 request register (``request_valid`` in ``texel_cache_miss_arbiter``). ``l2req_valid`` is masked while the core is in reset, so it stays 0 there, and the check fails from the first edge after the reset ends:

.. code-block:: text

   ERROR 44745 ps: l2req_valid is x, unknown after reset
   ERROR 45687 ps: l2req_valid is x, unknown after reset
   RESET CHECK FAIL: 4275 errors

Scan shift
==========

``scripts/scan_shift.sh`` takes the levels as ``MODULE:DATABASE:CHAIN_LIST``, the top of the simulation first. It writes each database's netlist with OpenROAD, builds cell models from the kit's TT Liberty with Yosys (``read_liberty``), and adds three models of its own: the clock gate above under each Vt name, pin-only stand-ins for the RAM macros (``scripts/scan_macro_stubs.v``), and empty modules for cells without signal pins such as taps. A cell without a model stops the check. The bank's netlist has a port for each bit, while the top connects its buses, so the bank is read from a copy with vector ports (``scripts/bus_ports.py``).

``scripts/scan_trace.py`` then follows every chain through the netlists, from ``scan_in[i]`` through buffers, inverters, SI and QN pins, and through each bank instance, to a ``scan_out`` port. It fails when:

- a chain breaks, branches or ends at the wrong ``scan_out``
- its flops differ in number or order from the flow's chain list (``scan_chains.txt`` of each level)
- it holds more than 500 flops or flops of more than one clock, traced back through buffers and clock gates to a port
- a scan flop is on no chain or on two, or a flop without a scan input is left

Its table also names the bank pin that each of the top's chains enters (``scan_in[13]`` enters ``u_bank1/scan_in[2]``).

The Icarus testbench (``scripts/scan_shift_tb.sv``) holds ``scan_en`` at 1 and clocks every chain at once with its own pattern: alternating bits, a walking one, a walking zero and a hashed tail. Every flop starts at X, so a chain of length L must give X for its first L cycles and then its input of L cycles before, inverted when L is odd, because every SDFHx1 inverts. The lengths come from the chain lists, so the simulation judges the netlist apart from the trace. The banks' chains at the top take the traced length, after the trace has matched them with the bank's list.

The bank takes under a minute and the top about four.

The broken input is made by ``tests/cases/checks_scan_broken.tcl`` in the build folder from the bank's database. It swaps the scan inputs of the 10th and 20th flops of chain 2 and cuts the scan input of the 100th flop of chain 5. Both the trace and the simulation fail:

.. code-block:: text

   FAULT texel_bank scan_in[2]: 343 flops in the netlist, 353 in the chain list
   FAULT scan_in[5]: net _03351_ leads to nothing
   ERROR chain on scan_in[2], cycle 347: output is 1 before the chain is full
   ERROR chain on scan_in[5], cycle 353: output is x, expected 1
   SCAN SHIFT FAIL: 282 errors

Size, Vt and ECO
================

``scripts/size_check.tcl`` reads one database in OpenROAD (``SIZE_DB``). Fill and decap cells are left out of every figure.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - utilisation
     - standard cells and taps plus macros, over the core area
     - 48 to 52% for ``texel_bank`` (50% within 2 points, as the plan gives), reported for the top
   * - SLVT share
     - cells ending in ``_SL`` over standard cells without taps
     - at most 25%
   * - hold-buffer area
     - area of cells named ``hold*`` (``SIZE_HOLD_PATTERN``) over standard cell area
     - under 10% with ``SIZE_REVISION=B0``, reported for A0
   * - largest move
     - distance between an instance's origins in the start and final databases
     - at most 1 um
   * - added instances
     - instances whose names are not in the start database, over its instances without taps
     - at most 3%
   * - removed instances
     - instances of the start database missing from the final one
     - none

The last three are computed only when ``SIZE_START_DB`` names the database that the ECO started from. Instances are matched by name. ``hold*`` is the name that ``repair_timing -hold`` gives its buffers, so an ECO that inserts buffers under other names must set the pattern.

After the figures the script lists the standard cells by kind, with the taps, the fill and decap cells and the macros counted apart. The list judges nothing, but the script stops when the kinds do not add up to the cell count or the level has no ``scan_en`` port. A cell takes the first kind that fits it.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - ``clock_gates``
     - cells with a clock pin that drive a clock net
   * - ``clock_buffers``
     - other cells that drive a clock net, and the tree's dummy loads, whose output is left open
   * - ``hold_buffers``
     - cells named ``hold*`` (``SIZE_HOLD_PATTERN``)
   * - ``scan_buffers``
     - buffers and inverters of the ``scan_en`` tree from the port, and buffers that feed one scan input and nothing else
   * - ``repair_buffers``
     - the resizer's names (``place*``, ``wire*``, ``rebuffer*``, ``split*``, ``max_length*``, ``load_slew*``, ``clone*``, and ``input*`` and ``output*`` at the ports) and the top's fill pair buffers (``fill_buffer*``)
   * - ``ties``
     - tie cells
   * - ``registers``
     - other cells with a clock pin, of which the script also counts those with a scan input
   * - ``logic``
     - the rest

Clock nets are those that the database marks as clock nets once the tree is built. Before the tree the clock kinds are empty and the clock gates count as registers. A hold buffer on a chain stays a hold buffer, and the script gives their number beside the scan buffers.

The broken input is made by ``tests/cases/checks_size_moved_cell.tcl``, which moves one inverter of the bank's database 2 um east and writes the copy to the build folder:

.. code-block:: text

   FAIL largest_move     2.000 um (_29334_) (at most 1.0 um)
   size check: 1 limits missed

Flat timing
===========

``scripts/flat_timing.sh MODE CORNER TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC LIBERTY...`` runs one OpenSTA session for one mode and corner. It links the top's netlist with the bank's, so that each of ``u_bank0`` to ``u_bank3`` is a full bank. A bank netlist with split ports names a port for each bit (``fill_data\[0\]``) while the top connects buses, so such a netlist and its SPEF are copied with vector ports first. The bank's netlist now keeps its bus ports and is read as it is. The two SPEFs are then joined into one for the whole hierarchy, which the session reads at the top. The top's SDC for the mode is read after the SPEF, so that port budgets count from the mean clock arrival with wires, and the SPEF is read again after it, because ``set_load`` in the SDC leaves the port nets stale. A read at the top replaces each net's parasitics, so the second read counts no wire twice. The data RAMs' 10% typical-view derate stands in the bank's SDC, which a flat run does not read, so the script sets it too.

A net that crosses a bank pin has a part in each SPEF. The net of a bank output has its driver and the wire to the pin in the bank's SPEF, where the pin is a port node (``*P pending[12]``), and the wire from the pin to the top's loads in the top's SPEF, where it is an instance pin (``*I u_bank1:pending[12]``). Read separately, OpenSTA keeps only the part that holds the driver, so the other part has no delay. ``scripts/join_spef.py`` writes one SPEF instead:

* the top's nets as they are,
* each placement's nets under its path (``u_bank1/``), with the bank's name map repeated in a separate index range for each placement,
* each net across a bank pin as one ``*D_NET`` that holds the resistors and capacitors of the top's part and of every bank part it reaches, joined at the bank pin node, with the sum of their total capacitances.

The joined net takes the top net's name, because OpenSTA looks a driver's parasitics up under the highest-level net connected to it. The script reads both netlists to find the top net on each bank pin, and it keeps the bank's units, scaling the top's values to them. A bank pin that is the only pin of its top net has no wire in the top's SPEF, and its joined net is the bank's part under the top net's name (the 16 ``pending`` bits of each placement that the top does not read). The join, and the session with it, stops on a SPEF line it cannot parse, on a bank port that is not a node of exactly one bank net, on a bank pin whose top net is missing from the top's SPEF or lacks the pin there, on a top net that reaches a bank pin that the netlist does not connect to it, on a part without a resistor at the bank pin, and on a joined net whose resistors do not connect all of its pins. A bank net from one port to another is not handled and stops it as well.

``make check-flat-timing`` runs ``func`` and ``shift`` at SS and at FF, four sessions side by side with one thread each. ASAP7 has one RC set, so the slow corner's max RC and the fast corner's min RC are the same extraction. The session fails on negative setup or hold slack, on a port that does not link, on a cell without a Liberty view (taps aside), on any SPEF or SDC name that matches nothing, on a SPEF node of a net it is not connected to, on a driver whose net is only partly annotated, and on a driver without parasitics that has a load. The drivers left without parasitics have nothing else on their net. They are the outputs of the clock tree's dummy loads (``clkload*``, 327 in the top and 165 in each placement) and 52 outputs of the FIFO RAMs (``rdata_out``) that the design does not read.

Timing must pass in all four placements, so each session also sorts the paths by where they start and end. The top's ports count as the top's.

.. list-table::
   :header-rows: 1

   * - row
     - paths
   * - ``u_bankN own``
     - start and end in ``u_bankN``, the round trips through the top included (pending vector out, read command back)
   * - ``u_bankN in``
     - end in ``u_bankN``, wherever they start
   * - ``u_bankN out``
     - start in ``u_bankN`` and end in the top
   * - ``top own``
     - start and end in the top

Each of the 13 rows gives the worst setup and hold slack of a search restricted to its start or end points (``find_timing_paths -from -to``). Every path falls in an in row, an out row or the top's row. The session fails when a figure is negative, when a row finds no path, and when the rows miss the overall worst slack by more than 0.05 ps, which would mean a path that falls in no row. The shell script reads the table back from the log and fails on a row that is missing, short or unreadable, so a table that was not written can never pass. The rows add about a minute and a half to a session.

Ahead of the table the log gives the clock latency and transition where each placement's ``clk`` net reaches its first cells, which are the figures that the bank's SDC has to stand in for.

Before the join, each session listed 3,905 partially unannotated drivers on a top netlist from the tree stage with estimated parasitics (3,967 on the release databases), and the cells on the far side of each bank pin saw no wire. On that netlist the hold of the path from ``u_bank1/pending[12]`` into ``u_head.pending_copy[76]`` goes from -38.6 to +20.9 ps at func SS once the nets are joined (run record *Flat timing: nets joined across the bank pins*).

The expected inputs are ``final.v`` and ``final.spef`` of each level in the build folder (``FLAT_TOP_NETLIST``, ``FLAT_BANK_NETLIST``, ``FLAT_*_SPEF_SS`` and ``FLAT_*_SPEF_FF``). ``make check-flat-timing-b0`` times revision B0 in the same way, from ``build/texel_cache_b0`` and ``build/texel_bank_b0`` with the B0 SDC of each mode, whose 10 ps hold uncertainty and 150 ps transition limit are those of the bank's B0 SDC too. Until both levels are routed, ``make check-flat-timing-placed`` writes the netlists and estimated SPEF from the placed databases (``scripts/estimate_spef.tcl``) and times them with ideal clocks. Those figures are estimates.

The broken input is a missing bank SPEF (``make check-flat-timing-negative``):

.. code-block:: text

   flat timing: no file build/checks/missing.spef

The broken inputs of the join are the top's SPEF without the line ``*I u_bank1:pending[12]`` and the bank's SPEF without the line ``*P pending[12]`` (``make check-flat-timing-join-negative``). Each stops the session before timing:

.. code-block:: text

   join spef: build/checks/flat_join_broken/texel_cache.spef: net pending\[76\] lacks the bank pin u_bank1:pending[12]
   join spef: build/checks/flat_join_broken/bank/bank_vectors_func_SS.spef: no net has the port node pending[12]

The broken input of the annotation rule is the top's SPEF without its first net, whose driver keeps its loads (``make check-flat-timing-annotation-negative``):

.. code-block:: text

   flat timing: unannotated driver _27412_/Y has loads on net _00000_

The broken input for the placement table is the top's func SDC with 50 ps of hold uncertainty on the clock pins in ``u_bank2`` (``tests/cases/checks_flat_bank_hold.sdc``), ten times the top's, with setup kept at 30 ps. ``make check-flat-timing-bank-negative`` times it at SS on the final databases and passes only if the session fails and the row ``u_bank2 own`` has a negative hold figure. On the release databases that row and ``u_bank2 in`` go from 14.1 to -30.9 ps, while the other rows keep the figures of the good run. The rows of the placements' own and incoming paths read:

.. code-block:: text

   placement paths         setup      hold
   u_bank0   own            16.5      14.1
   u_bank0   in            -42.2      14.1
   u_bank1   own            16.2      14.1
   u_bank1   in            -68.1      14.1
   u_bank2   own            16.5     -30.9
   u_bank2   in            -43.9     -30.9
   u_bank3   own             7.0      14.1
   u_bank3   in            -32.1      14.1
   flat timing func SS: setup -510.2 ps, hold -54.6 ps, FAIL
   flat timing: 12 negative, missing or unreadable figures in the placement table


Channel cuts
============

``scripts/channel_cuts.tcl`` reads one database of the top in OpenROAD, by default the placed one, since placement is the first stage at which every pin has its place. It draws seven cut lines from the outlines of ``u_bank0`` to ``u_bank3``. A vertical cut is crossed by the horizontal wires on M2, M4 and M6, a horizontal cut by the vertical wires on M3, M5 and M7.

.. list-table::
   :header-rows: 1

   * - cut
     - line
     - span
   * - ``central_west``, ``central_middle``, ``central_east``
     - vertical, at the middle of the west banks, of the vertical channel and of the east banks
     - the central channel's height
   * - ``vertical_channel``
     - horizontal, at the middle of the vertical channel, on the central channel's centre line
     - the vertical channel's width
   * - ``north_strip``, ``south_strip``
     - vertical, at the middle of the vertical channel
     - the strip's height, from the bank edge to the core edge
   * - ``east_entry``
     - vertical, at the array's east edge
     - the central channel's height

Every net other than the supplies counts at a cut when its pins lie on both sides of the line and all within the span, so that no route can avoid the cut. A bank pin is taken on the bank edge nearest to it, so that a net from a north bank to the south bank below lies within the central channel. A second, looser count also takes the nets whose pins lie on both sides and whose box only overlaps the span. The usable tracks of a cut are the tracks of the database's grids on the crossing layers within the span, less the share that the route stage's ``set_global_routing_layer_adjustment`` holds back on each layer (0.30 on M2, 0.25 on M3, 0.15 on M4 and M5, 0.10 on M6 and M7). The script reads those shares from the route stage, and stops when a layer has none.

The check fails when a cut's strict count is over 60% of its usable tracks, the budget that the plan gives each region. It also stops when the database lacks a placed bank, or the banks do not form a 2 x 2 array with two channels. For each cut it names the ten largest bus groups, a bus being a net's name up to its first bracket. Repair and synthesis give most nets names of their own (``net41558``, ``_04911_``), so such a net is named after the net it was buffered from, back through buffers and inverters, or after the register that drives it. The rest count as ``(other logic)``.

The broken input is the bank's own database, which has no bank instances (``make check-channels-negative``):

.. code-block:: text

   Error: channel_cuts.tcl, 47 channel cuts: no placed bank instance u_bank0

The figures of the top's placements are in the plan, section Floorplan.

Results
=======

The checks were first run on copies of the placed databases and chain lists of both levels, taken before the clock tree and before the RTL change that added a thirteenth top chain. No level had been routed, so there was no ECO pair and no final netlist or SPEF, and the flat timing figures are estimates with ideal clocks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset
     - pass on the RTL before that change, 495 quads accepted. The current ``texel_cache_output`` does not elaborate in Icarus 13, which rejects ``align_bank[STAGES-2][t][0]`` (a variable index into a packed array of three dimensions), so the check fails until that select is written on a flat copy.
   * - scan, bank
     - pass, 11 chains of 347 to 353 flops, 3,877 flops
   * - scan, top
     - pass, 56 chains, 20,974 flops. Chains 44 to 54 hold 483 to 486 flops, within the limit but over the plan's 450.
   * - size, bank
     - pass, utilisation 47.5%, SLVT 0.5%, no hold buffers
   * - size, top
     - utilisation 66.5% with the banks as macros (no target), SLVT 2.5%, no hold buffers
   * - flat timing, placed
     - func SS setup -47.9 ps, func FF hold -10.2 ps, shift SS pass and shift FF hold -8.7 ps, both with the shift SDC from before that change
   * - flat timing, final
     - not run, the inputs do not exist yet

The setup miss runs from a bank's result register (``u_bank0/res_used``) through the top's result queue into the 32-bit miss counter. The hold misses are at the FIFO RAMs' write inputs, which need 55 ps and see no hold repair before the clock tree.

Flat timing by placement
------------------------

On the final databases of the release run of commit b533f89, every session fails on the top's own paths, as the top's sign-off does. The placement table gives, in ps:

.. list-table::
   :header-rows: 1

   * - row
     - func SS setup
     - func FF hold
     - shift FF hold
   * - ``u_bank0 own``
     - 16.5
     - -0.2
     - 7.5
   * - ``u_bank0 in``
     - -42.2
     - -0.2
     - 7.5
   * - ``u_bank0 out``
     - -190.0
     - 80.8
     - 104.5
   * - ``u_bank1 own``
     - 16.2
     - -0.1
     - 7.5
   * - ``u_bank1 in``
     - -68.1
     - -0.1
     - 7.5
   * - ``u_bank1 out``
     - -191.4
     - 9.5
     - 27.1
   * - ``u_bank2 own``
     - 16.5
     - -0.2
     - 7.5
   * - ``u_bank2 in``
     - -43.9
     - -0.2
     - -3.8
   * - ``u_bank2 out``
     - -119.9
     - 50.7
     - 102.4
   * - ``u_bank3 own``
     - 7.0
     - -0.3
     - 7.5
   * - ``u_bank3 in``
     - -32.1
     - -0.3
     - -28.5
   * - ``u_bank3 out``
     - -125.8
     - 51.4
     - 59.6
   * - ``top own``
     - -510.2
     - -46.6
     - -63.6

The other figures pass: hold is at least 14.1 ps at func SS and 22.7 ps at shift SS in every bank row, and shift setup has over 7 ns. The bank's own hold at func FF is 1.8 to 2.0 ps worse in each placement than the bank alone reads it with its own SDC (+1.7 ps). The worst path runs from ``u_datapath.fill_data_reg[304]`` to the high data RAM's ``wd_in[48]``, launched through the tree root and captured through the port registers' delay chain, which split on the ``clk`` net where the flat session gives both the same arrival. The setup figure of ``u_bank3 own`` is a round trip through the top, from ``pending[53]`` to ``read_valid_reg``.

Mutants
=======

The sign-off mutant runs give these figures, the top's on the RTL and bench of the freeze (commit e319345) and the bank's on commit 3b7e487, whose bank RTL is unchanged since. Both levels meet the bars of 26 of 30 and 14 of 20. The top's draws on commits 78caa2b and 5ce93d4 caught the same counts and left the same mutants, with the second numbered 25 on commit 5ce93d4.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - proved equivalent by sign-off
     - survivors
   * - ``texel_cache``
     - all
     - 28 of 30
     - 0
     - 2
   * - ``texel_cache``
     - control
     - 17 of 20
     - 0
     - 3
   * - ``texel_bank``
     - all
     - 29 of 30
     - 2
     - 1
   * - ``texel_bank``
     - control
     - 19 of 20
     - 2
     - 1

At the top the sign-off command does not try its equivalence proof, because the design is too large for it. At the bank it proved and replaced four mutants of the same kinds as three of the top's survivors, a tag or state gate that opens more often (all 26 and 30, control 98 and 108).

Surviving mutants
-----------------

Each survivor below changes no port of either level in any legal sequence, so no test can catch it and we leave it. Most of the reasons rest on two facts of the RTL. Every register behind a gate of ``texel_bank_tag_set`` changes only through a term that also opens its gate. A gated register without a reset is read only after edges at which its gate was open in both versions.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 40

   * - level
     - survivor
     - mutation
     - why no port changes
   * - ``texel_cache``
     - all 1
     - The reset term of the tag gate of ``u_bank2`` set 10 is inverted, so the gate opens in every cycle out of reset and only for ``tag_enable`` in reset.
     - The tags have no reset and load only for a way whose ``allocate`` bit is set. ``allocate`` is nonzero only when a miss on that set completes its lookup, which also raises ``tag_enable``. The tags therefore take new values at the same edges as before and hold at the others.
   * - ``texel_cache``
     - all 27
     - ``quad`` is stuck at 1 in ``tag_enable`` of ``u_bank3`` set 6, which then also rises for an empty head or a marker that names set 6 with ``head_used`` set.
     - No lookup completes in such a cycle, so ``allocate`` and ``increment`` are zero. A marker already opens the state gate, and ``decrement`` and ``filled`` come with the read and fill selects, which open it too. The tags and line state reload their own values. The top also sends ``lk_used`` only with a quad, so outside reset the extra term never rises.
   * - ``texel_cache``
     - control 90
     - ``u_ring_node.held_data`` loads the forwarded word at every ``ring_clk`` edge instead of only when a word arrives.
     - ``held_data`` reaches ``ring_out_data`` only at an edge where ``held_valid`` is set. ``held_valid`` is cleared in reset and otherwise copies ``arrive``, so a word arrived at the edge before and both versions loaded it. ``ring_out_data`` loads only at such edges, so it matches in every cycle, valid or not.
   * - ``texel_cache``
     - control 106
     - ``state_enable`` of ``u_bank2`` set 5 is stuck at 1, so its state gate is always open.
     - The line state changes only through ``invalidate``, ``allocate``, ``increment``, ``decrement`` and ``filled``. These follow the marker, ``tag_enable``, the read select and the fill select, which are the terms of the original enable. With all of them low the registers reload their own values, and in reset the gate was open before as well.
   * - ``texel_cache``
     - control 107
     - The fill gate of ``u_bank0`` loses its reset term, so it no longer opens in reset.
     - ``fill_data_reg`` has no reset, and the data RAMs write it only at an edge where ``fill_valid_reg`` is set. ``fill_valid_reg`` is cleared in reset and otherwise copies ``fill_valid``, so it is set only after a fill was presented out of reset, and that fill opened the gate in both versions.
   * - ``texel_bank``
     - all 4
     - The fill gate's enable is stuck at 1, so ``fill_data_reg`` loads the fill port at every edge.
     - By the same argument as control 107, the register holds the presented fill at every edge where the RAMs write it. At other edges its value sits on the RAMs' write data pins while they read or stay idle, and nothing uses it.
   * - ``texel_bank``
     - control 110
     - ``ce_in`` is stuck at 1 in the read condition of the high data RAM's model, so its read data also reloads at edges where the RAM is neither read nor written.
     - The word select passes the RAM's read data only in a cycle after an edge at which the read command register was valid, and gives zeros otherwise. At such an edge the RAM reads in both versions, unless a fill writes at the same edge. The texel cache interface note (section Bank partition) rules that case out, because the top never presents a fill and a read command to one bank in the same cycle.
