# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![The routed texel_bank: the two data RAMs at the outer (north) edge with the texel register between them, and the tag array along the inner edge](doc/images/texel_bank_layout.png)

*The routed bank after its timing ECO, with the supply nets hidden, cells in yellow and RAMs in red (rendered by `make layout-pictures` from the final database of the development build of commit ef44fcb, reduced to 128 colours).*

![The routed texel_cache: the four banks in a 2 x 2 array, the north and south strips, the east column with the FIFO RAMs, and the M7 wires that cross the banks](doc/images/texel_cache_layout.png)

*The top after five detailed-route passes, drawn the same way from the final database of the routed top of commit d41e691 (`runs/top_a0_routed.rst`) and reduced to 1,200 px and 128 colours. It has 714 router markers left.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power, RTL freeze) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. The bank is signed off in A0 and B0; the top is not. The figures below name the run and commit that gave them.

**Gate clones, scan links and a routed top** (run record *Top level A0: cloned gates, scan links across the die, a routed top*, `runs/top_a0_stitch.rst`). The tree builder itself cloned the fill gate copy that was the worst endpoint; commit c6633c4 holds the clock gates FIRM while the tree is built (after the tree: setup -248.5 ps and TNS -19.9 ns against -270.1 ps and -35.2 ns). A probe showed that the bank outputs need no hold budget, and that the restitch after the tree sent 35 scan chain links over 200 um across the die, which sign-off's functional mode times at 943 ps because SDFHx1's SI check has no condition on SE. Ordering the leaves and branches by nearest neighbour (commit 9487598) leaves 5 such links. Its first global route has 33 congested gcells against 58, and read again after the repair it gives setup -128.5 ps and TNS -1.94 ns against -140.5 ps and -3.99 ns. A step that rebuilt the port-enable gates' subtrees as one level took those gates off the worst list but stalled the branch balance (TNS -43.2 ns after the tree) and was not kept. The global route of commit c6633c4 (64 congested gcells after its repair) was detail-routed in 40 passes to 41 markers (5,273 s on 9 threads). With the Vt ECO (10.6% SLVT) and the finish stage, `signoff --only` on every group but drc, rtl, gatesim, bench, coverage and mutants gives:

| group | result |
|---|---|
| size, design, equiv, structure, placement, grid, crossings, macros, parasitics, corners, constrained, exceptions, sdc, power | pass |
| slack | setup -108.4 ps at SS (42 of 18,137 endpoints, TNS -1.29 ns), `fill_valid` into the fill gate copy `u_fill.u_data_gate.u_icg_part10`; output setup -18.2 ps (`scan_out[59]`); hold -0.5 ps at SS and -26.1 ps at FF (`fill_line_id[6]` into `fill_bank[0]`) |
| electrical | 757 pins over 200 ps at SS, worst `wire53002/A` 0.90 ns |
| lvs | 1 short, VSS to one signal net |
| clocks | port-register skew 91.9 ps at SS against 47.2 ps (110 of 1,570 over); clock slew passes |
| ir | static drop 1.77% on VDD and 1.74% on VSS, within 2.0%; the group reads FAIL only because the pending row for it no longer matches a failure |
| routing, levels, goals | no verdict: the machine was restarted while these groups ran |

The project's size check passes (utilisation 52.0%, SLVT 10.6%, hold buffers 7.8% of cell area, 67,615 cells), scan shift passes through all 62 chains (23,086 flops), and flat timing with the joined SPEF (before the Vt ECO) fails on the top's own paths while the bank's paths pass in all four placements (see Open). The routed ECO on the same route cleared 747 of 757 slew pins, but its setup repair made setup worse (-143.5 ps), and its incremental detailed route started at 23,614 markers in its first pass and was stopped for landing.

Earlier runs, each in its run record:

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
- The bank, revision A0: `SIGNOFF PASS texel_bank` with 28 checks (development build of commit ef44fcb, and again from an empty build folder on commits 65171e0 and a6972ce with the same figures), and before it in the release run of commit b533f89.
- The bank, revision B0: `SIGNOFF PASS texel_bank_b0` with 28 checks (development build of commit ef44fcb, and again from an empty build folder on commit a6972ce with the same figures and its size, ECO and scan shift checks passing), and before it in the release run of commit b533f89.
- On the routed top of commit d41e691, sign-off's equivalence, RTL match, gate-level simulation and crossing checks pass, which confirms the fixes of commits c021abb and cc4b21f.
- Hand-off views: `make views` writes GDS, LEF, Liberty at SS, TT and FF (a late and an early file each), netlist, SPEF and each mode's SDC for both levels in A0 and B0, and `doc/integration.rst` gives the integrator's notes.
- The project's own checks: scan shift through every chain, the four-state reset check, size and Vt, flat timing with a table for each bank placement, and the channel cut count, each seen to fail on a broken input.
- CI (`make ci`) passed 9 of 9 on a clean clone of commit 9821c9a with an empty HOME (about 26 minutes on 8 threads), as on commits 947547d, 65171e0, 4f3755d and a6dd463 before it. Later commits change only the README.

Open:

- The top is not signed off. Its best routed database is the routed R18 top above (run record *Top level A0: the R18 top routed*): setup -57.2 ps and hold -4.4 ps at SS, 626 slew pins at the fill wires, 1 LVS short and 35 router markers at the banks' edge strips, port-register skew 108.6 ps and clock slew 85.4 ps at TT; routing, IR, levels and goals have no verdict on it, and the DRC deck was not run. Its databases were lost when the machine was shut down.
- Setup: the worst endpoints are clock gate enables fed by input ports (`fill_valid`, and on the placement of commit 83421ba the miss landing buffers' gates fed by `l2req_ready` and the banks' miss valid), which the tree clocks ahead of the port registers' mean arrival. On the trees of commit 947547d the worst is a cloned fill gate copy, `clone_1_u_fill.u_data_gate.u_icg_part10` (-270.1 ps after the tree), made inside the tree stage by a step not yet traced. Clocking such gates later by useful skew (commit 43d06a5) was tried and reverted (run record *Top level A0: early and late bank views, and the port-enable gates*).
- A build from an empty folder to the top's global route takes about 3 hours on 8 threads (bank 40 minutes, top synthesis to tree 45 minutes, the tree stage 30 to 37 minutes, the global route stage 10 to 85 minutes by whether it repairs), and the top's detailed route took 2.6 hours on 10 threads.
- Flat timing joins each net across a bank pin into one SPEF net (`scripts/join_spef.py`, run record *Flat timing: nets joined across the bank pins*). On the routed top of commit c6633c4 every session has 0 partly annotated drivers; both shift sessions pass, the bank's own paths pass in all four placements, and hold on the bank outputs passes (func FF +7.4 ps at worst). It fails on the top's own paths (func SS setup -102.4 ps at the fill gate copy's enable, func FF hold -34.2 ps at `fill_bank[0]`) and on the fill data into `u_bank1` and `u_bank3` (-82.6 ps). The bank outputs need no hold budget: on the global route of commit 43d06a5 their earliest paths had +40.3 ps of hold at FF or more and almost no hold buffers. The hold buffers in the central channel lie on the request inputs (`req_line_addr` into `lk_tag`), with 44.5 ps of slack in the median, and which repair left them there was not traced.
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
| top's own cells | about 19,000 (first estimated at 12,000) | 22,420 after synthesis with the R18 registers (commit 78caa2b; 19,035 before); 60,834 routed on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c): 14,375 logic, 7,578 registers, 27,541 repair, 7,923 hold, 1,642 clock tree, 1,325 scan buffers, 142 clock gates, 308 ties, with 10,436 taps apart | top size check, synthesis |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank +14.1 ps (development build of commit ef44fcb); top -57.2 ps at sign-off on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c) (-171.4 ps on the routed top of commit d41e691, -510.2 ps in the release run of commit b533f89); -53.9 ps on the global route of the placement of commit 83421ba | sign-off slack, route logs |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank +7.0 ps at FF (development build of commit ef44fcb), +5.0 ps at FF in flat timing in all four placements; top -4.4 ps at SS and -2.2 ps at FF at sign-off on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c), +4.1 ps after the routed ECO's hold repair on the same route (not routed); flat timing reads the bank outputs into the top down to -55.4 ps at SS, pessimistic by the top-side wire that it drops on nets across the bank boundary (see Open) | sign-off slack, flat timing, ECO log |
| data and clock transition | 200 ps and 100 ps | bank: met; top: 626 data pins over at SS, worst 0.638 ns at the banks' fill pins, all cleared by the routed ECO's repair (not routed), and clock slew 85.4 ps at TT against the 60 ps sign-off bound (routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c)) | sign-off electrical and clocks, ECO log |
| SLVT share | at most 25% per level | bank 6.1% in A0 and B0, top 6.5% after its Vt ECO (routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c)) | size check on final.odb |
| hold buffers | under 10% of cell area after B0 | bank 8.3% in B0 (development build of commit ef44fcb), top 6.3% in A0 (routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c)) | size check on final.odb |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 51.6% routed in A0 and 51.8% in B0 (release run of commit b533f89) | size check |
| top outline and channels | about 1.8:1, channels at most 12 um | 506.5 x 281.3 um (1.80:1), channels 11.88 and 11.83 um, 51.4% utilisation (routed R18 top of commit ac0c38c); every channel cut within 60% on the placement of commit a609fad (north strip 59.2%) | top floorplan, size check, channel cut check |
| scan chains | at most 500 flops | bank 11 chains; top 62 chains through the banks (23,086 flops, longest 439), all shifted through on the routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c) | make check-scan-bank, check-scan-top, bank-b0-checks |
| routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no marker (development build of commit ef44fcb); top on M2 to M7 with 35 router markers after 40 passes, all M6 shorts at the banks' edge strips (routed R18 top (route of commit 130ffdd, Vt ECO and finish of commit ac0c38c)), which commit a2af60f obstructs (not yet detail-routed) | sign-off routing, route logs |
| static IR drop | 1.0% bank, 2.0% top | bank 0.35% in A0 (development build of commit ef44fcb) and in A0 and B0 (release run of commit b533f89); top 1.76% on VDD and 1.74% on VSS at 170 mW on the routed top of commit d41e691; no verdict on the routed R18 top | sign-off ir |
| B0 ECO | hold uncertainty 10 ps, data transition 150 ps; at most 3% added, no move over 1 um | bank: hold +3.5 ps at FF, setup +13.5 ps, 0.95% added, largest move 0.27 um, SIGNOFF PASS (development build of commit ef44fcb); top: scripts written, not run, since no routed A0 top meets A0 setup and hold | bank B0 sign-off and size check |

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
