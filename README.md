# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![The routed texel_bank: the two data RAMs at the outer (north) edge with the texel register between them, and the tag array along the inner edge](doc/images/texel_bank_layout.png)

*The routed bank after its timing ECO, with the supply nets hidden, cells in yellow and RAMs in red (rendered by `make layout-pictures` from the final database of the development build of commit ef44fcb, reduced to 128 colours).*

![The routed texel_cache: the four banks in a 2 x 2 array, the north and south strips, the east column with the FIFO RAMs, and the M7 wires that cross the banks](doc/images/texel_cache_layout.png)

*The routed top of commit 8036027 after its Vt ECO and finish stage, drawn the same way from its final database (`make layout-pictures`, run record “Top level A0: clock gate parts by their registers' box, a routed top”) and reduced to 1,200 px with an 8-bit palette by `scripts/reduce_picture.py`. It has 38 router markers left.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power, RTL freeze) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. The bank is signed off in A0 and B0; the top is not. The figures below name the run and commit that gave them.

**Clock gate parts by box, and the routed top of commit 8036027** (run record *Top level A0: clock gate parts by their registers' box, a routed top*, `runs/top_a0_parts.rst`). Both levels were rebuilt from an empty build folder: `SIGNOFF PASS texel_bank` (setup +14.1 ps, hold +7.0 ps, 26.18 mW) and `SIGNOFF PASS texel_bank_b0` (setup +13.5 ps, hold +3.5 ps; 0.95% added, largest move 0.270 um; size, ECO and scan shift checks pass). The top repeated the stitch build of the previous record to the picosecond on another thread count. The worst setup endpoint (`fill_valid` into the fill gate copy `u_icg_part10`) and the hold miss at FF (`fill_line_id[6]` into `fill_bank[0]`) had one cause: the tree stage's gate split cut the fill gate's registers into slices of equal count along the long side, so the last slice took the few fill bits under the south banks, 40 registers over 124 x 140 um with 22 buffers in 10 levels below the gate; the gate was clocked 299 ps before them and `fill_bank[0]`, one of them, 160 ps after the ports' mean at FF. Commit 36b3a78 cuts the box in two at its widest gap or near the middle until each part fits 100 um and, behind a port enable, 48 registers. On the same placement its global route reads setup -104.4 ps and TNS -1.30 ns against -129.7 ps and -1.77 ns, at 55 congested gcells each; cutting port-enable gates to 20 registers as well made the first global route worse (-185.8 ps, TNS -15.4 ns) and was not kept. Routed in 40 passes to 38 markers (5,728 s on 10 threads) and after the Vt ECO (9.4% SLVT) and the finish stage, the top reads setup -103.3 ps, TNS -1.65 ns and hold -12.8 ps on the flow's extraction (-138.7 ps, -3.92 ns, -16.2 ps on the routed top of commit c6633c4). `signoff --only` on every group but drc, rtl, bench, coverage and mutants gives:

| group | result |
|---|---|
| size, design, structure, equiv (6 of 6), gatesim (20 of 20), crossings, grid, placement, macros, power, parasitics, corners | pass |
| slack | setup -117.8 ps at SS (152 of 18,142 endpoints, TNS -2.77 ns), `l2req_ready` into a miss landing gate; hold -12.8 ps at SS on one scan link between two landing entries; hold at FF and every output path pass |
| electrical | 779 pins over 200 ps at SS, worst `wire47668/A` 0.663 ns (fill wires over the north banks) |
| lvs | 1 short, VSS to two repair nets at `u_bank1`'s east edge |
| ir | static drop 1.76% on VDD and 1.74% on VSS at 177 mW, within 2.0% (the group read FAIL only on its stale pending row, since removed) |
| constrained, exceptions, sdc | pass |
| clocks | port-register skew 92.4 ps at SS against 47.2 ps (341 of 1,574 over), 75.8 ps at TT, 65.9 ps at FF; clock slew passes |
| levels | pass (the group reads FAIL only on its stale pending row, since removed) |
| routing | 4 of 13 items: the router's shorts on M2 to M6 and V6 (two to VSS) and spacing on M2, M4 and M5, most at `u_bank1`'s east edge |
| goals | open: the bench figures that two goals judge come from the bench group, which this run left out |

The project's size check passes (utilisation 52.0%, SLVT 9.4% of 68,435 cells, hold buffers 8.8% of cell area), scan shift passes through all 62 chains (23,086 flops, longest 439), and flat timing with the joined SPEF passes both shift sessions and the bank's own paths in all four placements, and fails on the top's own paths (func SS setup -91.0 ps at the miss landing gates, hold -12.8 ps between two landing entries), the fill data into `u_bank3` (-62.5 ps) and `u_bank1` (-17.3 ps), and at FF `u_bank1/texel[406]` into `north_staged[406]` (-3.1 ps); the top's own hold at FF went from -34.2 to -0.8 ps.

Earlier runs, each in its run record:

- **Gate clones, scan links and a routed top** (*Top level A0: cloned gates, scan links across the die, a routed top*, `runs/top_a0_stitch.rst`): the tree stage holds clock gates FIRM so that the builder clones none (commit c6633c4); the scan restitch orders leaves and branches by nearest neighbour (commit 9487598: links over 200 um 35 to 5, since sign-off's functional mode times every SI pin at 943 ps); the bank outputs need no hold budget. The routed top of commit c6633c4 (41 markers) with its Vt ECO read setup -108.4 ps at sign-off (`fill_valid` into `u_fill.u_data_gate.u_icg_part10`), hold -26.1 ps at FF (`fill_line_id[6]` into `fill_bank[0]`), 757 slew pins, 1 LVS short, port-register skew 91.9 ps and IR drop 1.77% on VDD and 1.74% on VSS; the routed ECO on it cleared 747 slew pins but its setup repair made setup worse (-143.5 ps) and its incremental route was stopped at 23,614 markers in its first pass.
- **Early and late bank views** (*Top level A0: early and late bank views, and the port-enable gates*, `runs/top_a0_views.rst`). The bank and its B0 rebuilt from an empty folder on commit a6972ce: `SIGNOFF PASS texel_bank` (setup +14.1 ps, hold +7.0 ps) and `SIGNOFF PASS texel_bank_b0` (setup +13.5 ps, hold +3.5 ps). `write_timing_model` gives each clocked bank output one arc between its earliest and latest arrival, so since commit 62e9962 each corner's view is written late and early, and the top's stages read them with `-max` and `-min`. With those views the tree stage adds about 2,200 hold buffers (9,042, 1,132 in the central channel). Useful skew at the port-enable gates (commit 43d06a5) made the first global route worse (104 gcells, -223.8 ps) and was reverted.
- **The routed R18 top** (*Top level A0: the R18 top routed*, `runs/top_a0_r18_routed.rst`), the best setup of a routed top so far: route of commit 130ffdd in 40 passes to 35 markers, Vt ECO and finish of commit ac0c38c; sign-off without the DRC deck reads setup -57.2 ps at SS (`fill_valid` into the fill register's gate), hold -4.4 ps at SS and -2.2 ps at FF, 626 slew pins at the fill wires over the north banks, 1 LVS short at a bank edge strip (since obstructed, commit a2af60f), port-register skew 108.6 ps and clock slew 85.4 ps at TT. Size check (51.4%, SLVT 6.5%, hold buffers 6.3%) and scan shift pass. Its databases were lost with its machine.
- **Wires out of the central channel** (*Top level A0: wires out of the central channel*, `runs/top_a0_wires.rst`): the west banks' pending wires and the east banks' lookups along the south strip, the fill register under its bank pins, gate copies for each 48 registers behind a port enable (commit 11e90af) and early port registers behind delay buffers (commit a82c8b7); `make top-placement-route` judges a placement in about 15 minutes (13 congested gcells on the placement of commit a609fad, every channel cut within 60%).
- **Register stages across the die** (review finding R18, RTL frozen at commit 78caa2b, `runs/top_a0_r18.rst`): hit latency 11 cycles, output queue of 5 entries and 6 credits, 62 scan chains; setup after the tree -338.1 ps against -464.8 ps before R18. Bench 14 items, coverage 100%, mutants 28 of 30 and 17 of 20, reset check and pipeline model pass.
- **Routed top of commit d41e691** (RTL before R18, `runs/top_a0_routed.rst`): five detailed passes to 714 markers; sign-off setup -171.4 ps, hold -72.9 ps, 805 slew pins, 17 LVS shorts, static IR 1.76% on VDD and 1.74% on VSS at 170 mW.
- **Development build of commits ef44fcb to 3ddbd6e** (`runs/top_a0_resets.rst`): the bank's hold margin in its four placements (`SIGNOFF PASS texel_bank`, setup +14.1 ps, hold +7.0 ps, 26.18 mW, IR 0.35%; `SIGNOFF PASS texel_bank_b0`, setup +13.5 ps, hold +3.5 ps, 0.95% added, largest move 0.27 um), the crossbar by bit, the regional reset copies (R16, R17) and the bank clock pins.
- **Release run of commit b533f89** (`runs/make_signoff_a0b.rst`), the last `make signoff` from a clean clone: `SIGNOFF FAIL texel_cache` with 16 checks passed (setup -510.2 ps, hold -46.6 ps, global route overflow 9,264, 446 LVS shorts).

Every open sign-off item stands in `signoff/pending` with its figure and cause.

Closed:

- Specification, interface, review table (R1 to R18), Murphi models (no error found) and reference model.
- The RTL at full size (TAG_ENTRIES = 48) passes its ten bench runs, with 100% line and branch coverage and the mutant bars met at both levels; each surviving mutant is shown to change no port (`doc/checks.rst`, section Mutants).
- The bank, revision A0: `SIGNOFF PASS texel_bank` with 28 checks (development build of commit ef44fcb, and again from an empty build folder on commits 65171e0, a6972ce and cd34937 with the same figures), and before it in the release run of commit b533f89.
- The bank, revision B0: `SIGNOFF PASS texel_bank_b0` with 28 checks (development build of commit ef44fcb, and again from an empty build folder on commits a6972ce and cd34937 with the same figures and its size, ECO and scan shift checks passing), and before it in the release run of commit b533f89.
- On the routed top of commit 8036027, sign-off's equivalence (6 of 6), gate-level simulation (20 of 20) and crossing checks pass, as on the routed tops of commits d41e691 and ac0c38c, which confirms the fixes of commits c021abb and cc4b21f.
- Hand-off views: `make views` writes GDS, LEF, Liberty at SS, TT and FF (a late and an early file each), netlist, SPEF and each mode's SDC for both levels in A0 and B0, and `doc/integration.rst` gives the integrator's notes. The bank's views in A0 and B0 (`make views-bank views-bank-b0`) and the top's in A0 (`make views-top`) were built from the final databases of this record's run; the top's B0 views need the top's B0, which has not run.
- The project's own checks: scan shift through every chain, the four-state reset check, size and Vt, flat timing with a table for each bank placement, and the channel cut count, each seen to fail on a broken input.
- CI (`make ci`) passed 9 of 9 on a clean clone of commit d7e41c6 with an empty HOME (about 19 minutes on 4 threads), and on commit 6ba06e1 before it (6 threads), as on commits 9821c9a, 947547d, 65171e0 and earlier. Later commits change only the README, the run records and `signoff/pending`.

Open:

- The top is not signed off. Its latest routed database is the routed top of commit 8036027 above (run record *Top level A0: clock gate parts by their registers' box, a routed top*): setup -117.8 ps and hold -12.8 ps at SS at sign-off (hold at FF met), 779 slew pins at the fill wires, 1 LVS short and 38 router markers at `u_bank1`'s east edge, static IR drop within its 2.0%; port-register skew 92.4 ps at SS; the DRC deck was not run. The routed R18 top keeps the best setup at sign-off (-57.2 ps, flow of commit ac0c38c, databases lost).
- Setup: the worst endpoints are clock gate enables fed by input ports. After the box halving of commit 36b3a78 the fill gate's parts are no longer among them; the worst are the miss landing gates behind `l2req_ready` (40 registers each, not split since a gate is split from 64 registers on), whose 3 levels of tree put each gate 93 to 154 ps before its registers, with 260 ps of logic after the port's 500 ps budget. Cutting port-enable gates to 20 registers made the first global route worse and was not kept. The box halving also made the builder's tree 87 ps later at SS for every register (its branch balance found 28 movable groups against 180) and the tree stage add 1,453 more hold buffers; neither is traced.
- A build from an empty folder to the routed top takes about 4 hours (bank 40 minutes on 8 threads, top synthesis to placement 16 minutes, the tree 28 to 35 minutes, the global route stage 42 to 52 minutes, the detailed route 95 minutes on 10 threads, ECO and finish 12 minutes), and the top's sign-off without the DRC deck about an hour on 6 cores.
- Flat timing joins each net across a bank pin into one SPEF net (`scripts/join_spef.py`, run record *Flat timing: nets joined across the bank pins*). On the routed top of commit 8036027 every session has 0 partly annotated drivers; both shift sessions pass and the bank's own paths pass in all four placements. It fails on the top's own paths (func SS setup -91.0 ps at the landing gates, hold -12.8 ps between two landing entries), the fill data into `u_bank3` and `u_bank1` (-62.5 and -17.3 ps), and hold at FF from `u_bank1/texel[406]` into `north_staged[406]` (-3.1 ps). The bank outputs need no hold budget (run record *Top level A0: cloned gates, scan links across the die, a routed top*); the hold buffers in the central channel lie on the request inputs with 44.5 ps of slack in the median, and which repair left them there was not traced.
- The routed ECO stage (`TOP_ECO=routed`) ran on the routed top of commit c6633c4. It cleared 747 of 757 slew violations and all but one hold endpoint (-16.2 ps), but its setup repair took setup from -138.7 to -143.5 ps and TNS from -4.4 to -7.7 ns, as on the routed R18 top, and that is not traced. The top's B0 (`make top-b0`, its sign-off configuration and checks) has not run on a top.
- Release 1.0 (`make signoff` from a clean clone, with the top's B0 and the views) has not run.
- The rebuild of commit 65171e0 from an empty build folder (run record *Top level A0: the R18 top routed*, section Rebuild) repeated the bank's sign-off and the top's tree, but its global route stage on 8 threads read hold -104.2 ps after its second global route (-0.2 ps after the repair on the first), with setup -67.0 ps and 61 congested gcells; read again in a fresh session the saved database gives setup -60.7 ps and hold -1.1 ps, so that reading is not on the database, and the top was not detail-routed. Its worst setup endpoints are the miss landing buffers' gate enables from `l2req_ready`, whose gates the tree clocks 156.5 ps ahead of the ports' mean; the tree stage moves early port registers behind delay buffers but not such gates.
- The clock non-default rule stays off the trunks.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput on hits | 1,000 quads per 1,000 cycles | 1,000 | bench run workload, signoff bench on commit 78caa2b |
| hit latency | at most 13 cycles | 11 (10 before the register stages of R18) | bench run latency, signoff bench on commit 78caa2b |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | bank 29 and 19, top 28 and 17 (commit 78caa2b) | signoff mutants |
| bank cells | about 26,000 | 30,672 after synthesis, 37,584 routed with the tree, port and hold buffers (release run of commit b533f89), 37,768 in B0 | bank sign-off and size check |
| top's own cells | about 19,000 (first estimated at 12,000) | 22,420 after synthesis with the R18 registers (commit 78caa2b; 19,035 before); 60,834 routed on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c): 14,375 logic, 7,578 registers, 27,541 repair, 7,923 hold, 1,642 clock tree, 1,325 scan buffers, 142 clock gates, 308 ties, with 10,436 taps apart; 68,435 cells on the routed top of commit 8036027 | top size check, synthesis |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank +14.1 ps (development build of commit ef44fcb, again from an empty build folder on commit cd34937); top -117.8 ps at sign-off on the routed top of commit 8036027 (152 endpoints, TNS -2.77 ns, the miss landing gates from `l2req_ready`), -108.4 ps on the routed top of commit c6633c4, and best -57.2 ps on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c); -104.4 ps on the global route of commit 36b3a78 | sign-off slack, route logs |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank +7.0 ps at FF (development build of commit ef44fcb, again on commit cd34937), +7.2 ps at FF in flat timing in all four placements; top -12.8 ps at SS on one scan link between two landing gates and met at FF at sign-off on the routed top of commit 8036027 (-26.1 ps at FF on the routed top of commit c6633c4); flat timing reads the top's own hold -12.8 ps at SS and the bank outputs -3.1 ps at FF | sign-off slack, flat timing |
| data and clock transition | 200 ps and 100 ps | bank: met; top: 779 data pins over at SS, worst 0.663 ns on the fill wires over the north banks (routed top of commit 8036027), cleared to 10 by the routed ECO's repair on the routed top of commit c6633c4 (not routed); clock slew within its bound at sign-off, port-register skew 92.4 ps at SS against 47.2 ps (routed top of commit 8036027) | sign-off electrical and clocks, ECO log |
| SLVT share | at most 25% per level | bank 6.1% in A0 and B0, top 9.4% after its Vt ECO (routed top of commit 8036027) | size check on final.odb |
| hold buffers | under 10% of cell area after B0 | bank 8.3% in B0 (development build of commit ef44fcb, again on commit cd34937), top 8.8% in A0 (routed top of commit 8036027), before any B0 hold repair | size check on final.odb |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 51.6% routed in A0 and 51.8% in B0 (release run of commit b533f89) | size check |
| top outline and channels | about 1.8:1, channels at most 12 um | 506.5 x 281.3 um (1.80:1), channels 11.88 and 11.83 um, 52.0% utilisation (routed top of commit 8036027); every channel cut within 60% on the placement of commit a609fad (north strip 59.2%) | top floorplan, size check, channel cut check |
| scan chains | at most 500 flops | bank 11 chains; top 62 chains through the banks (23,086 flops, longest 439), all shifted through on the routed top of commit 8036027 | make check-scan-bank, check-scan-top, bank-b0-checks |
| routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no marker (development build of commit ef44fcb); top on M2 to M7 with 38 router markers after 40 passes, 33 of them at `u_bank1`'s east edge (routed top of commit 8036027) | sign-off routing, route logs |
| static IR drop | 1.0% bank, 2.0% top | bank 0.35% in A0 (development build of commit ef44fcb) and in A0 and B0 (release run of commit b533f89); top 1.76% on VDD and 1.74% on VSS at 177 mW (routed top of commit 8036027), as on the routed tops of commits c6633c4 and d41e691 | sign-off ir |
| B0 ECO | hold uncertainty 10 ps, data transition 150 ps; at most 3% added, no move over 1 um | bank: hold +3.5 ps at FF, setup +13.5 ps, 0.95% added, largest move 0.27 um, SIGNOFF PASS (development build of commit ef44fcb, again on commit cd34937); top: scripts written, not run, since no routed A0 top meets A0 setup and hold | bank B0 sign-off and size check |

Timing and power figures that rest on the RAMs come from their typical-only Liberty views and are estimates.

## Using it

The tools the project needs are those of the ASAP7 flow machine: OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs rumur (Debian package), and the reference model's test needs pytest (PyPI).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the four-state reset check, the stale-fill check, the reference model test, the bank flow through detailed placement with the floorplan and scan rules and early sign-off, and the top's synthesis with early sign-off |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make bank-final`, `make top-final` | a level to GDS; every stage saves a database under `build/` and reruns only when its inputs' content changes; the top's global route (`make top-global-route`, with the repairs before and on it) and its detailed route (`make top-route`) are stages of their own |
| `make top-unit-cells` | the top's synthesis again with its units kept as modules, and a table of their cells, flops and area beside the flat count (`build/texel_cache/unit_cells/unit_cells.txt`) |
| `make bank-views` | the bank's LEF and Liberty at SS, TT and FF, one corner a session, from its most advanced database; each corner as a late file (`texel_bank_C.lib`, read with `-max`) and an early one (`texel_bank_C.early.lib`, read with `-min`) |
| `make bump-sources` | the top's bump feed points for sign-off's IR check (`signoff/texel_cache.bumps.toml`), from its power grid; run again after a change to the outline or the M9 straps |
| `make bank-b0`, `make bank-b0-views` | the bank's B0 ECO on A0's routed database, to GDS under `build/texel_bank_b0`, and its LEF and Liberty at SS, TT and FF |
| `make bank-b0-signoff`, `make bank-b0-checks` | B0's sign-off against A0 (recording `runs/signoff.csv`), and the size, ECO and scan shift checks on it |
| `make top-eco TOP_ECO=routed`, `make top-b0`, `make top-b0-signoff`, `make top-b0-checks` | the top's routed ECO with buffers, sizing and an incremental route instead of the Vt swap alone (tried on a routed top, whose incremental route did not finish), and the top's B0 ECO on A0's final top with its sign-off and checks (not yet run on a top) |
| `make checks` | the project's own checks: four-state reset, scan shift, size and Vt, flat timing, channel cuts |
| `make top-placement-route` | a global route of the top's placed database with the route stage's layers and reserves, its congested gcells by region and setup on its parasitics, to judge a placement in about 15 minutes |
| `make layout-pictures`, `make congestion-picture` | the README's pictures of both routed levels, with supply nets hidden and cells and RAMs highlighted, and the top's global-route congestion map (`build/texel_cache/reports/route_congestion.png`) |
| `make signoff` | both levels from a clean checkout to GDS in A0, then B0 of both levels by their ECO scripts, `signoff` at every level (recording `runs/signoff.csv`), the project's own checks and the hand-off views |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
