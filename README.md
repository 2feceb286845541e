# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![The routed texel_bank: the two data RAMs at the outer (north) edge with the texel register between them, and the tag array along the inner edge](doc/images/texel_bank_layout.png)

*The routed bank after its timing ECO, with the supply nets hidden, cells in yellow and RAMs in red (rendered by `make layout-pictures` from the final database of the development build of commit ef44fcb, reduced to 128 colours).*

![The routed texel_cache: the four banks in a 2 x 2 array, the north and south strips, the east column with the FIFO RAMs, and the M7 wires that cross the banks](doc/images/texel_cache_layout.png)

*The routed top of commit e319345 after its Vt ECO and finish stage, drawn the same way from its final database (`make layout-pictures`, run record “Top level A0: the ring crossing repaired, laid out again”) and reduced to 1,200 px with an 8-bit palette by `scripts/reduce_picture.py`. It has 16 router markers left.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power, RTL freeze) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. The bank is signed off in A0 and B0; the top is not. The figures below name the run and commit that gave them.

**Ring crossing repaired, both levels laid out again** (run record *Top level A0: the ring crossing repaired, laid out again*, `runs/top_a0_crossing.rst`). The bench runs `ctrl_window` and `ctrl_reset` (commit 43e9a63) found writes of INVALIDATE and SNAPSHOT lost in the ring crossing: a write made while the bit still read 1 after its marker or copy was merged into a finished request (18 of 42 tries for each bit), one at the edge of the acknowledge was dropped, and a write soon after a core reset was dropped while the ring domain saw CORE_READY low (6 to 19 of 40 tries in each sweep). Commit e319345 carries each write as a toggle that the core follows through its own resets, keeps the bit in the ring domain behind a four-phase status request that asks again after a write made while it is raised, and holds the core's acknowledgement until CORE_READY is high; the RTL freeze is declared again at that commit (plan, section RTL freeze). On it the bench passes 16 of 16 runs (hit latency 11 cycles, 1,000 quads per 1,000 cycles), coverage is 100% for lines and branches, the mutant draws catch 28 of 30 and 17 of 20 with the same survivors, the four-state reset check and the Murphi models pass, and crossings pass 6 of 6 items on the placed top. Both levels were built again from an empty build folder: `SIGNOFF PASS texel_bank` (setup +14.1 ps, hold +7.0 ps, 26.18 mW) and `SIGNOFF PASS texel_bank_b0` (setup +13.5 ps, hold +3.5 ps; 0.95% added, largest move 0.270 um; size, ECO and scan shift checks pass), the same figures as before. The top read setup -301.0 ps after the tree (the output align gate copy `u_output.g_align[0].u_gate.u_icg_part1` from `fill_busy`) and, on the global route after its repair, setup -89.4 ps, TNS -1.32 ns and hold -2.7 ps at 59 congested gcells. Routed in 40 passes to 16 markers (3,365 s on 14 threads; 38 on the routed top of commit 8036027), six of them again at `u_bank1`'s east edge and seven on one net at x = 196 um, the top reads setup -99.9 ps, TNS -1.02 ns and hold -14.1 ps after the route stage, and after the Vt ECO (90 cells to SLVT, 5.6% of 65,175 cells) and the finish stage setup -69.1 ps, TNS -0.84 ns and hold -14.1 ps on the flow's extraction.

`signoff --only` on every group but drc, coverage and mutants (10 jobs, 74 minutes; rtl in a run of its own) gives `SIGNOFF FAIL texel_cache` with 18 groups passed:

| group | result |
|---|---|
| size, design, bench (16 of 16), structure, equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24), crossings (6 of 6), grid, placement, macros, power (174 mW), parasitics, corners, constrained, exceptions, sdc, levels | pass |
| ir | pass, static drop 1.77% at most, within 2.0% |
| slack | setup -97.9 ps at SS (62 of 18,169 endpoints, TNS -1.68 ns), `l2req_ready` into a miss landing gate; hold -2.7 ps at SS and TT on one path between two output align registers, and -14.1 ps at FF on 9 endpoints into the counters' input register |
| electrical | 658 pins over 200 ps at SS, worst `wire44634/A` 0.681 ns (fill wires over the north banks) |
| lvs | 2 shorts: VDD to a net at `u_bank1`'s east edge and VSS to the net with seven router markers at x = 196 um |
| clocks | port-register skew 88.0 ps at SS against 47.2 ps (282 of 1,573 over), 60.4 ps at TT, 47.3 ps at FF; clock slew 64.3 ps at TT on 2 pins against 60 ps |
| routing | 4 of 14 items: the router's 16 markers |
| goals | 3 of 4 items; the fourth fails only on the stale pending row, since removed (throughput 1,000, hit latency 11 cycles) |

The project's size check passes (utilisation 51.7%, SLVT 5.6% of 65,175 cells; hold buffers 9.6% of cell area, under the 10% that applies from B0), and scan shift passes through all 62 chains (23,100 flops, the longest 440). Flat timing fails as listed under Open. The top's B0 ran for the first time and stopped at its own 1 um move limit (below).

Earlier runs, each in its run record:

- **Clock gate parts by box, and the routed top of commit 8036027** (*Top level A0: clock gate parts by their registers' box, a routed top*, `runs/top_a0_parts.rst`): the tree stage's gate split cut the fill gate's registers into slices of equal count, so its last slice held 40 registers over 124 x 140 um and was clocked 299 ps after the gate, which gave the worst setup and the FF hold miss of the routed top of commit c6633c4. Commit 36b3a78 halves each gate's register box until a part fits 100 um and, behind a port enable, 48 registers (global route -104.4 ps against -129.7 ps). The routed top of commit 8036027 (38 markers) read at sign-off setup -117.8 ps at the miss landing gates, hold -12.8 ps at SS on one scan link and met at FF, 779 slew pins, 1 LVS short, port-register skew 92.4 ps and IR drop 1.76% on VDD and 1.74% on VSS; equivalence, gate-level simulation, crossings and levels passed; size check 52.0%, SLVT 9.4%, hold buffers 8.8%; scan shift passed on all 62 chains; flat timing failed on the top's own paths (-91.0 ps), the fill data into `u_bank3` (-62.5 ps) and `u_bank1` (-17.3 ps) and one bank output at FF (-3.1 ps).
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
- The RTL at full size (TAG_ENTRIES = 48), frozen at commit e319345, passes its twelve bench runs, with 100% line and branch coverage and the mutant bars met at both levels; each surviving mutant is shown to change no port (`doc/checks.rst`, section Mutants).
- The bank, revision A0: `SIGNOFF PASS texel_bank` with 28 checks (development build of commit ef44fcb, and again from an empty build folder on commits 65171e0, a6972ce, cd34937 and e319345 with the same figures), and before it in the release run of commit b533f89.
- The bank, revision B0: `SIGNOFF PASS texel_bank_b0` with 28 checks (development build of commit ef44fcb, and again from an empty build folder on commits a6972ce, cd34937 and e319345 with the same figures and its size, ECO and scan shift checks passing), and before it in the release run of commit b533f89.
- On the routed top of commit e319345, sign-off's equivalence (6 of 6), RTL match (6 of 6), gate-level simulation (24 of 24), crossing, IR drop and levels checks pass, as equivalence, gate-level simulation and crossings did on the routed tops of commits 8036027, d41e691 and ac0c38c.
- Hand-off views: `make views` writes GDS, LEF, Liberty at SS, TT and FF (a late and an early file each), netlist, SPEF and each mode's SDC for both levels in A0 and B0, and `doc/integration.rst` gives the integrator's notes. The bank's views in A0 and B0 (`make views-bank views-bank-b0`) and the top's in A0 (`make views-top`) were built from the final databases of the build of commit e319345; the top's B0 views need the top's B0, which has not finished.
- The project's own checks: scan shift through every chain, the four-state reset check, size and Vt, flat timing with a table for each bank placement, and the channel cut count, each seen to fail on a broken input.
- CI (`make ci`) passed 9 of 9 on a clean clone of commit 9ab35a4 with an empty HOME (about 17 minutes on 4 threads beside the top's build), as on commits d7e41c6, 6ba06e1, 9821c9a, 947547d, 65171e0 and earlier. Later commits change only the README, the run records, the documents, a comment in `flow/common/scan_enable.tcl` and `signoff/pending`.

Open:

- The top is not signed off. Its latest routed database is the routed top of commit e319345 above (run record *Top level A0: the ring crossing repaired, laid out again*): setup -97.9 ps at SS and hold -14.1 ps at FF at sign-off, 658 slew pins at the fill wires, 2 LVS shorts and 16 router markers, port-register skew 88.0 ps at SS and clock slew 64.3 ps at TT; the DRC deck was not run. The routed R18 top keeps the best setup at sign-off (-57.2 ps, flow of commit ac0c38c, databases lost).
- Setup: the worst endpoints are clock gate enables fed by input ports. On the routed top of commit 8036027 and again on the global route of this build they are the miss landing gates behind `l2req_ready` (40 registers each, not split since a gate is split from 64 registers on), whose 3 levels of tree put each gate 93 to 154 ps before its registers, with 260 ps of logic after the port's 500 ps budget. After this build's tree the worst was the output align gate copy `u_output.g_align[0].u_gate.u_icg_part1` from `fill_busy` (-301.0 ps, its gate clocked 289 ps before the launching register), which the global route's repair cleared. Cutting port-enable gates to 20 registers made the first global route worse and was not kept. The box halving of commit 36b3a78 made the builder's tree 87 ps later at SS for every register and the tree stage add 1,453 more hold buffers; neither is traced.
- A build from an empty folder to the routed top takes about 4 hours (this build: bank 49 minutes on 8 threads beside other jobs, top floorplan to placement 18 minutes, the tree 41 minutes, the global route stage 75 minutes, the detailed route 56 minutes on 14 threads, ECO, finish and stream 10 minutes), and the top's sign-off without the DRC deck about 74 minutes on 10 jobs.
- Flat timing joins each net across a bank pin into one SPEF net (`scripts/join_spef.py`, run record *Flat timing: nets joined across the bank pins*). On the routed top of commit e319345 both shift sessions pass and the bank's own paths pass in all four placements (setup +17.0 ps at SS, hold +18.4 ps at SS and +7.2 ps at FF). It fails on the top's own paths (func SS setup -95.0 ps at the landing gates and hold -2.7 ps, func FF hold -14.1 ps into `u_counters.input_hit[3]`), the fill data into `u_bank1` (-9.7 ps), and paths from bank outputs at SS (`u_bank2` -39.3 ps, `u_bank1` -11.9 ps, `u_bank0` -5.5 ps). The B0 session (`make check-flat-timing-b0`) needs the top's B0 and has not run.
- The routed ECO stage (`TOP_ECO=routed`) ran on the routed top of commit c6633c4. It cleared 747 of 757 slew violations and all but one hold endpoint (-16.2 ps), but its setup repair took setup from -138.7 to -143.5 ps and TNS from -4.4 to -7.7 ns, as on the routed R18 top, and that is not traced.
- The top's B0 (`make top-b0`) ran for the first time, on the routed top of commit e319345, and stopped at its own limit: after its repairs (setup -90.5 ps, hold +2.8 ps, 10 slew violations left, 1,713 instances added, 2.63%) the legaliser moved the widened input buffer `input42035` by 8.964 um, against the 1 um that B0 allows. Its sign-off, its checks and the flat timing of B0 have therefore not run.
- Release 1.0 (`make signoff` from a clean clone, with the top's B0 and the views) has not run.
- The rebuild of commit 65171e0 from an empty build folder (run record *Top level A0: the R18 top routed*, section Rebuild) repeated the bank's sign-off and the top's tree, but its global route stage on 8 threads read hold -104.2 ps after its second global route (-0.2 ps after the repair on the first), with setup -67.0 ps and 61 congested gcells; read again in a fresh session the saved database gives setup -60.7 ps and hold -1.1 ps, so that reading is not on the database, and the top was not detail-routed. Its worst setup endpoints are the miss landing buffers' gate enables from `l2req_ready`, whose gates the tree clocks 156.5 ps ahead of the ports' mean; the tree stage moves early port registers behind delay buffers but not such gates.
- The clock non-default rule stays off the trunks.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput on hits | 1,000 quads per 1,000 cycles | 1,000 | bench run workload, signoff bench on commit e319345 and on the routed top's run |
| hit latency | at most 13 cycles | 11 (10 before the register stages of R18) | bench run latency, signoff bench on commit e319345 |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | bank 29 and 19, top 28 and 17 (commit e319345, the same survivors as on commit 78caa2b) | signoff mutants |
| bank cells | about 26,000 | 30,672 after synthesis, 37,584 routed with the tree, port and hold buffers (release run of commit b533f89), 37,768 in B0 | bank sign-off and size check |
| top's own cells | about 19,000 (first estimated at 12,000) | 22,420 after synthesis with the R18 registers (commit 78caa2b; 19,035 before); 60,834 routed on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c): 14,375 logic, 7,578 registers, 27,541 repair, 7,923 hold, 1,642 clock tree, 1,325 scan buffers, 142 clock gates, 308 ties, with 10,436 taps apart; 68,435 cells on the routed top of commit 8036027 and 65,175 on that of commit e319345 (22,424 after synthesis) | top size check, synthesis |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank +14.1 ps (development build of commit ef44fcb, again from an empty build folder on commits cd34937 and e319345); top -97.9 ps at sign-off on the routed top of commit e319345 (62 endpoints, TNS -1.68 ns, the miss landing gates from `l2req_ready`), -117.8 ps on the routed top of commit 8036027, and best -57.2 ps on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c) | sign-off slack, route logs |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank +7.0 ps at FF (development build of commit ef44fcb, again on commits cd34937 and e319345), +7.2 ps at FF in flat timing in all four placements; top -2.7 ps at SS and -14.1 ps at FF at sign-off on the routed top of commit e319345 (into the counters' input register at FF); flat timing reads the same top's own hold and +2.3 ps at the bank outputs at FF | sign-off slack, flat timing |
| data and clock transition | 200 ps and 100 ps | bank: met; top: 658 data pins over at SS, worst 0.681 ns on the fill wires over the north banks (routed top of commit e319345), cleared to 10 by the routed ECO's repair on the routed top of commit c6633c4 (not routed); clock slew 64.3 ps at TT on 2 pins against sign-off's 60 ps, port-register skew 88.0 ps at SS against 47.2 ps (routed top of commit e319345) | sign-off electrical and clocks, ECO log |
| SLVT share | at most 25% per level | bank 6.1% in A0 and B0, top 5.6% after its Vt ECO (routed top of commit e319345) | size check on final.odb |
| hold buffers | under 10% of cell area after B0 | bank 8.3% in B0 (development build of commit ef44fcb, again on commits cd34937 and e319345), top 9.6% in A0 (routed top of commit e319345), before any B0 hold repair | size check on final.odb |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 51.6% routed in A0 and 51.8% in B0 (release run of commit b533f89) | size check |
| top outline and channels | about 1.8:1, channels at most 12 um | 506.5 x 281.3 um (1.80:1), channels 11.88 and 11.83 um, 52.0% utilisation (routed top of commit 8036027); every channel cut within 60% on the placement of commit a609fad (north strip 59.2%) | top floorplan, size check, channel cut check |
| scan chains | at most 500 flops | bank 11 chains; top 62 chains through the banks (23,100 flops, longest 440), all shifted through on the routed top of commit e319345 | make check-scan-bank, check-scan-top, bank-b0-checks |
| routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no marker (development build of commit ef44fcb); top on M2 to M7 with 16 router markers after 40 passes (routed top of commit e319345) | sign-off routing, route logs |
| static IR drop | 1.0% bank, 2.0% top | bank 0.35% in A0 (development build of commit ef44fcb) and in A0 and B0 (release run of commit b533f89); top 1.77% at 174 mW (routed top of commit e319345), 1.76% on VDD and 1.74% on VSS on the routed top of commit 8036027 | sign-off ir |
| B0 ECO | hold uncertainty 10 ps, data transition 150 ps; at most 3% added, no move over 1 um | bank: hold +3.5 ps at FF, setup +13.5 ps, 0.95% added, largest move 0.27 um, SIGNOFF PASS (development build of commit ef44fcb, again on commits cd34937 and e319345); top: first run on the routed top of commit e319345 stopped at the move limit (input buffer `input42035` moved 8.964 um, 2.63% added) | bank B0 sign-off and size check |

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
| `make check-flat-timing-b0` | flat timing of both levels' B0 databases against the B0 constraints (`make check-flat-timing` times A0) |
| `make top-placement-route` | a global route of the top's placed database with the route stage's layers and reserves, its congested gcells by region and setup on its parasitics, to judge a placement in about 15 minutes |
| `make layout-pictures`, `make congestion-picture` | the README's pictures of both routed levels, with supply nets hidden and cells and RAMs highlighted, and the top's global-route congestion map (`build/texel_cache/reports/route_congestion.png`) |
| `make signoff` | both levels from a clean checkout to GDS in A0, then B0 of both levels by their ECO scripts, `signoff` at every level (recording `runs/signoff.csv`), the project's own checks and the hand-off views |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
