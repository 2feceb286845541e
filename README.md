# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![The routed texel_bank: the two data RAMs at the outer (north) edge with the texel register between them, and the tag array along the inner edge](doc/images/texel_bank_layout.png)

*The routed bank after its timing ECO (rendered by `flow/common/layout_picture.tcl`, as `make layout-pictures` does, from the final database of the development build of commit 34cf5fc).*

![The routed texel_cache: the four banks in a 2 x 2 array, the north and south strips, the east column with the FIFO RAMs, and the M7 wires that cross the banks](doc/images/texel_cache_layout.png)

*The top after one detailed-route pass (rendered the same way from the final database of the release run of commit 49d5b60). Its route is not clean.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power, RTL freeze) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. The figures below name the run and commit that gave them.

**Release run.** `make signoff` ran as one command in a clean clone of commit 49d5b60 (THREADS=10, `runs/make_signoff_a0.rst`). It rebuilt both levels to GDS, ran `signoff` at both levels and the project's own checks, and repeated the results of the step-by-step build of the same flow (`runs/top_a0_release2.rst`): the bank ends SIGNOFF OPEN with 24 checks passing (setup -11.6 ps at SS, one scan-enable net at 281 ps of slew), and the top ends SIGNOFF OPEN with 20 checks passing and routing, IR drop, DRC, LVS, slack, clocks, electrical and levels open (163 mW at TT).

**Since that commit** (development builds, not yet a release run):

- Bank, commits d78e29d and 34cf5fc: scan_en is held to its shift budget in the flow, slew after global route is repaired with a margin, and a timing ECO stage on the routed bank swaps the cells of paths within 10 ps to SLVT without moving a cell. The bank routes with no router marker, and its whole sign-off run ends SIGNOFF PASS with 27 checks: setup +14.1 ps, hold +1.7 ps, 26.2 mW, IR drop 0.35% (`runs/bank_a0_route.rst`, fourth route).
- Top, commits 8391bcc, d0b324e and d476db1: the three output-crossbar stages are mapped as modules of their own and held in their regions of the plan during global placement. Placement setup went from -108.4 to -43.2 ps, and the global route after the tree overflows 893 (from 189,399 in the release run). The route stage's repair after global route and its detailed router have not yet run to their end, so the top has no new routed database (`runs/top_a0_crossbar.rst`, review finding R7).
- Top grid, commit d0b324e: M8 every 10 um, M9 in bundles of three straps under the bumps, and M5 every 1.08 um over the FIFO RAMs. Its IR drop is not yet measured.
- Bank B0, commit c773416: an ECO on the signed-off A0 bank repairs transition to 150 ps and hold to the 10 ps uncertainty. It adds 184 cells (0.49%), moves no A0 cell more than 0.27 um and routes with no router marker. Its whole sign-off run against A0 ends SIGNOFF PASS with 27 checks: setup +13.8 ps, hold +2.9 ps, worst data slew 137.5 ps, logic, pins, outline and clock tree unchanged, and equivalence with A0's synthesis proved (`runs/bank_b0_eco.rst`). No top has been built on it.

Every open sign-off item stands in `signoff/pending` with its figure and cause. The RTL is frozen at commit b28ff73.

Closed:

- Specification, interface, review table (R1 to R15), Murphi models (no error found) and reference model.
- The RTL at full size (TAG_ENTRIES = 48) passes its nine bench runs, with 100% line and branch coverage and the mutant bars met at both levels. The second review's cases R12 to R14 are tested and passed on the frozen RTL.
- `make signoff` rebuilds and signs off both levels from a clean checkout in one command (about five hours on 10 threads, beside other runs).
- The bank is signed off at commit 34cf5fc: `SIGNOFF PASS texel_bank` with 27 checks, among them equivalence, crossings, DRC, LVS, setup and hold at every corner, slew, port buffers, IR drop and power. This was a development build with the committed flow; it has not yet been through a release run, and the top has not been built on it.
- The top's release run passes 20 checks on its routed database, among them design, the bench, coverage and mutants, equivalence, the RTL proof, gate-level simulation, crossings, placement, macros, grid, power, corners, parasitics and the SDC checks.
- The project's own checks: scan shift through all 11 bank chains and all 57 top chains, the four-state reset check, and the size and Vt check at both levels (release run; the bank of commit 34cf5fc also shifts through its 11 chains and stands at 51.6% utilisation, 6.1% SLVT and 8.0% hold-buffer area).
- CI (`make ci`, about 29 minutes): bench, coverage and mutants at both levels, the four-state reset check and its broken case, the stale-fill check's broken case, the reference model, the bank through detailed placement with its floorplan and scan rules, and early sign-off at both levels.

Open:

- The top's route. The release run's top (commit 49d5b60) overflowed 189,399 in global route and its one detailed pass left 907,988 router markers. The crossbar placement takes the global route after the tree to 893, but the repair after global route (46,326 nets over the slew limit with its margin) did not finish its first pass in 25 minutes, and no detailed route has been run on it.
- Top timing: the release run's top misses setup by 275.1 ps at SS on 1,634 endpoints and hold by 31.6 ps at FF on 457 endpoints (fill inputs), after one detailed pass with no repair. On the crossbar placement the tree ends at -230.9 ps (the request stage's clock-gate enable), with the south strip's select into the queue at -79.1 ps.
- The top's static IR drop (release run: 3.73% on VDD and 3.30% on VSS against 2.0%, worst at the FIFO RAMs); the stronger grid of commit d0b324e is not yet measured.
- Flat timing on the release run's final netlists fails in every mode and corner: func setup -275.1 ps at SS and hold -53.6 ps at FF, shift hold -34.6 ps at SS. `make signoff` ends with this one failed step of eleven.
- A release run of the current commit, with the top built on the signed-off bank.
- B0 at the top, and the check that the bank's B0 holds in all four placements there. The bank's B0 hold of +2.9 ps leaves less than the 4 to 6 ps by which bank hold has read worse in flat timing of a top.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput on hits | 1,000 quads per 1,000 cycles | 1,000 | bench run workload, signoff bench at both levels |
| hit latency | at most 13 cycles | 10 | bench run latency, same |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | bank 29 and 19, top 28 and 17 | signoff mutants |
| bank cells | about 26,000 | 30,672 after synthesis, 37,584 routed with the tree, port and hold buffers (commit 34cf5fc) | bank sign-off and size check |
| top's own cells | about 12,000 | 17,405 after synthesis and 38,449 routed (release run, commit 49d5b60); 19,043 after synthesis with the crossbar stages mapped alone (commit 8391bcc) | top size check, synthesis |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank +14.1 ps (commit 34cf5fc; -11.6 ps in the release run); top -275.1 ps (release run) | sign-off slack |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank +1.7 ps (commit 34cf5fc); top -31.6 ps at FF (release run) | sign-off slack |
| data and clock transition | 200 ps and 100 ps | bank: met (commit 34cf5fc); top: 569 data pins over (650 ps), one clock pin at 112.9 ps at TT against sign-off's 60 ps (release run) | sign-off electrical and clocks |
| SLVT share | at most 25% per level | bank 6.1% after the ECO (commit 34cf5fc), top 6.8% (release run) | size check on final.odb |
| hold buffers | under 10% of cell area after B0 | bank 8.0% in A0 (commit 34cf5fc) and 8.0% in B0 (commit c773416); top 4.9% in A0 (release run) | size check on final.odb |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 51.6% routed (commit 34cf5fc) | size check |
| top outline and channels | about 1.8:1, channels at most 12 um | 506.5 x 281.3 um (1.80:1), channels 11.88 and 11.83 um, 48.8% utilisation (release run) | top floorplan, size check |
| scan chains | at most 500 flops | bank 11 chains, top 57 chains through the banks, longest 448; all shifted through on the release run's final databases, and the bank's 11 also on commit 34cf5fc's | make check-scan-bank, check-scan-top |
| routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no marker; top on M2 to M7 with 907,988 router violations after one pass (release run); global route after the tree at 893 overflow on the crossbar placement | sign-off routing, route logs |
| static IR drop | 1.0% bank, 2.0% top | bank 0.35% (commit 34cf5fc); top 3.73% (release run, the grid before commit d0b324e) | sign-off ir |
| B0 ECO | hold uncertainty 10 ps, data transition 150 ps; at most 3% added, no move over 1 um | bank: hold +2.9 ps at FF, slew 137.5 ps, setup +13.8 ps, 0.49% added, largest move 0.27 um, SIGNOFF PASS (commit c773416); top not started | bank B0 sign-off and size check |

Timing and power figures that rest on the RAMs come from their typical-only Liberty views and are estimates.

## Using it

The tools the project needs are those of the ASAP7 flow machine: OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs rumur (Debian package), and the reference model's test needs pytest (PyPI).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the four-state reset check, the stale-fill check, the reference model test, the bank flow through detailed placement with the floorplan and scan rules and early sign-off, and the top's synthesis with early sign-off |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make bank-final`, `make top-final` | a level to GDS; every stage saves a database under `build/` and reruns only when its inputs' content changes |
| `make bank-views` | the bank's LEF and Liberty at SS, TT and FF, one corner a session, from its most advanced database |
| `make bump-sources` | the top's bump feed points for sign-off's IR check (`signoff/texel_cache.bumps.toml`), from its power grid; run again after a change to the outline or the M9 straps |
| `make bank-b0`, `make bank-b0-views` | the bank's B0 ECO on A0's routed database, to GDS under `build/texel_bank_b0`, and its LEF and Liberty at SS, TT and FF |
| `make bank-b0-signoff`, `make bank-b0-checks` | B0's sign-off against A0 (recording `runs/signoff.csv`), and the size, ECO and scan shift checks on it |
| `make checks` | the project's own checks: four-state reset, scan shift, size and Vt, flat timing |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at both levels (recording `runs/signoff.csv`) and the project's own checks |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
