# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![The routed texel_bank: the two data RAMs at the outer (north) edge with the texel register between them, and the tag array along the inner edge](doc/images/texel_bank_layout.png)

*The routed bank (`make layout-pictures`, from `build/texel_bank/final.odb` of commit 1c3e491).*

![The routed texel_cache: the four banks in a 2 x 2 array, the north and south strips, the east column with the FIFO RAMs, and the M7 wires that cross the banks](doc/images/texel_cache_layout.png)

*The top after one detailed-route pass (`make layout-pictures`, from `build/texel_cache/final.odb` of commit 8366873). Its route is not clean.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power, RTL freeze) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. Both levels are routed and streamed to GDS. The bank's whole `signoff` run ends SIGNOFF OPEN with two items open. The top was routed with one detailed pass on a global route that still overflows, so its layout has shorts. Its whole run ends SIGNOFF OPEN with 20 checks passing and routing, IR drop, DRC, LVS, slack, clocks, electrical and levels open (163.2 mW at TT). The RTL is frozen at commit b28ff73. B0 has not been started. Every open sign-off item stands in `signoff/pending` with its figure and cause. The figures below come from the release clone's build of this session: the bank at commit 1c3e491 (`runs/bank_a0_route.rst`, third route), the top placed at commit 10da69c and routed at 8366873 (`runs/top_a0_release2.rst`), with sign-off configurations of commit 22a5eef. The steps of `make signoff` ran one by one in that clone, with fixes pulled in between; the target was not run as one command this time.

Closed:

- Specification, interface, review table (R1 to R15), Murphi models (no error found) and reference model.
- The RTL at full size (TAG_ENTRIES = 48) passes its nine bench runs, with 100% line and branch coverage and the mutant bars met at both levels. The second review's cases R12 to R14 are tested and passed on the frozen RTL.
- The bank is routed with no router marker, and its whole sign-off run passes 24 checks, among them equivalence, crossings, DRC, LVS, hold at every corner, port buffers, IR drop (0.35%) and power (26.1 mW).
- The top's whole run passes 20 checks on its routed database: design, goals, the bench, coverage and mutants, size, equivalence, the RTL proof, structure, gate-level simulation, crossings, placement, macros, grid, power, corners, parasitics, SDC, constraints and exceptions. Antenna has nothing to judge, because the kit has no antenna rules.
- The project's own checks on the final databases: scan shift through all 11 bank chains and all 57 top chains, the four-state reset check, and the size and Vt check at both levels (bank 51.4% utilisation, SLVT 2.0% and 7.2% hold-buffer area; top SLVT 7.7% and 5.0%).
- CI (`make ci`, about 29 minutes): bench, coverage and mutants at both levels, the four-state reset check and its broken case, the stale-fill check's broken case, the reference model, the bank through detailed placement with its floorplan and scan rules, and early sign-off at both levels.

Open:

- The top's route. The strips were widened to 54 and 36 um and each unit's registers are held in the plan's region during global placement, which took the units out of the central channel, but global routing still overflows (189,738). Most of it is north-south demand over the banks, where only M7 is free: the texel data on its way to the output queue, the fills and the miss requests. One detailed pass (33 minutes on 14 threads) left 931,168 router violations, and LVS finds 803 shorts (`runs/top_a0_floorplan.rst`, review finding R7).
- Top timing after that pass: setup -197.9 ps at SS on 1,511 endpoints (the last crossbar stage into the texel register and queue entries) and hold -37.5 ps at FF on 515 endpoints (fill inputs). There was no repair after global route. The clock tree leaves the fill register 82 ps after the mean (port skew limit 47 ps), and 638 pins exceed the 200 ps data slew, worst at the banks' fill pins.
- The top's static IR drop is 3.73% on VDD and 3.30% on VSS against 2.0%, worst at the FIFO RAMs' supply pins, and the banks' supply pins reach 2.79%, so the M7 to M9 grid needs more metal or more vias onto the banks.
- Flat timing on the final netlists fails in both modes: func setup -197.9 ps at SS and hold -52.4 ps at FF, shift hold -12.8 ps at FF.
- The bank misses setup by 11.7 ps at SS (136 endpoints from `head_set` to the tag registers), and one scan-enable net of 61 fill-register flops reaches 281 ps of slew.
- B0, and with it the hold-buffer limit of 10% after B0.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput on hits | 1,000 quads per 1,000 cycles | 1,000 | bench run workload, signoff bench at both levels |
| hit latency | at most 13 cycles | 10 | bench run latency, same |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff coverage |
| mutants caught, all and control | 26 of 30, 14 of 20 | bank 29 and 19, top 28 and 17 | signoff mutants |
| bank cells | about 26,000 | 30,672 after synthesis, 37,113 routed with the tree, port and hold buffers | bank sign-off and size check |
| top's own cells | about 12,000 | 17,405 after synthesis, 38,603 routed with the tree, port and hold buffers | top size check |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank -11.7 ps; top -197.9 ps | sign-off slack |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank +0.3 ps; top -37.5 ps at FF | sign-off slack |
| data and clock transition | 200 ps and 100 ps | bank: clock met, 68 data pins over (281 ps); top: 638 data pins over (491 ps), one clock pin at 100.1 ps at TT against sign-off's 60 ps | sign-off electrical and clocks |
| SLVT share | at most 25% per level | bank 2.0%, top 7.7% | size check on final.odb |
| hold buffers | under 10% of cell area after B0 | bank 7.2%, top 5.0%, in A0 | size check on final.odb |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 51.4% routed | size check |
| top outline and channels | about 1.8:1, channels at most 12 um | 506.5 x 281.3 um (1.80:1), channels 11.88 and 11.83 um, 48.8% utilisation | top floorplan, size check |
| scan chains | at most 500 flops | bank 11 chains, top 57 chains through the banks, longest 448; all shifted through on the final databases (648 cycles, 15,939 bits compared) | make check-scan-bank, check-scan-top |
| routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no marker; top on M2 to M7 with 931,168 router violations | sign-off routing |
| static IR drop | 1.0% bank, 2.0% top | bank 0.35%; top 3.73% | sign-off ir |
| B0 ECO | hold uncertainty 10 ps, data transition 150 ps | not started | |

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
| `make checks` | the project's own checks: four-state reset, scan shift, size and Vt, flat timing |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at both levels (recording `runs/signoff.csv`) and the project's own checks |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
