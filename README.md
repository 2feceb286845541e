# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![The routed texel_bank: the two data RAMs at the outer (north) edge with the texel register between them, and the tag array along the inner edge](doc/images/texel_bank_layout.png)

*The routed bank (`make layout-pictures`, from `build/texel_bank/final.odb` of commit fa8e8d6).*

![texel_cache after its clock tree: the four banks in a 2 x 2 array with the central channels, the FIFO RAMs in the east column, and the M7 to M9 power straps](doc/images/texel_cache_cts.png)

*The top after its clock tree, on the routed bank's views (`make placed-picture`, from `build/texel_cache/cts.odb` of commit 9f88c0d). Its detailed route is not finished.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power, RTL freeze) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. The bank is routed, streamed to GDS and through a whole `signoff` run, which ends SIGNOFF OPEN with two groups open. The top is placed and through its clock tree on the routed bank's views, but its route overflows and it has no routed database, GDS or whole `signoff` run yet. The RTL is frozen at commit b28ff73. B0 has not been started. Every open sign-off item stands in `signoff/pending` with its figure and cause. The figures below come from the release run recorded in `runs/bank_a0_route.rst` and `runs/top_a0_release.rst` (`make signoff` from a clean clone, started at commit a42c318), at the commits named in the table.

Closed:

- Specification, interface, review table (R1 to R15), Murphi models (no error found) and reference model.
- The RTL at full size (TAG_ENTRIES = 48) passes its nine bench runs, with 100% line and branch coverage and the mutant bars met at both levels. The second review's cases R12 to R14 are tested and passed on the frozen RTL.
- The bank is routed with no router marker and signed off with every group: 24 checks pass, among them equivalence, crossings, DRC, LVS, IR drop (0.35%) and power (26.0 mW). Its scan chains shift through in simulation.
- The project's own checks on the latest databases: scan shift through all 57 top chains and all 11 bank chains, the four-state reset check, and the size and Vt check at both levels. Flat timing ran only on the placed databases with estimated parasitics and ideal clocks (func at SS: setup +46.4 ps, hold +28.8 ps; func at FF: hold -10.5 ps, which fails; shift passes at both corners).
- CI (`make ci`, about 26 minutes): bench, coverage and mutants at both levels, the four-state reset check and its broken case, the stale-fill check's broken case, the reference model, the bank through detailed placement with its floorplan and scan rules, and early sign-off at both levels.

Open:

- The bank misses setup by 15.2 ps at SS (24 endpoints, `head_set` fan-out in the lookup queue) and hold by 3.0 ps at FF (9 fill-register to RAM write-data paths), and 14 ports lack a buffer. An ECO on the routed database crashed the router, so these wait for the next placement.
- The top's route. With no east-west signal layer over a bank, every wire between the strips, the central channel and the bank pins turns in the strips and the channel, which are too narrow for the fill wires that the plan's budget left out. Global routing overflows (245,060, 16,252 of 20,000 congested gcells over the banks), and the first detailed pass left 1,130,101 markers after 79 minutes. The floorplan needs another pass (review finding R7). Until then there is no top GDS, hand-off netlist or SPEF, whole top sign-off, IR drop at the top, or flat timing on final netlists.
- The top misses setup by 36.1 ps after its tree (estimated parasitics) on 20 paths from `l2req_ready` to the landing gates' enables and the L2 request register, and by 70.6 ps at global-route parasitics, where it was not repaired. The `rst_n` path that failed by 30.6 ps now meets with 503.5 ps to spare.
- Hold buffers take 8.3% of the bank's cell area and 9.3% of the top's in A0, mostly on input ports whose minimum input delay is 0 ps from the mean clock arrival. B0's 10 ps hold uncertainty will need a realistic minimum input budget to stay under 10%.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput on hits | 1,000 quads per 1,000 cycles | 1,000 | bench run workload, signoff bench at both levels (bank run of commit fa8e8d6, CI at aadf47d) |
| hit latency | at most 13 cycles | 10 | bench run latency, same |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff coverage, same |
| mutants caught, all and control | 26 of 30, 14 of 20 | bank 29 and 19, top 28 and 17 | signoff mutants, same |
| bank cells | about 26,000 | 30,672 after synthesis, 36,460 placed with the tree and hold buffers | bank sign-off, commit fa8e8d6 |
| top's own cells | about 12,000 | 17,405 after synthesis, 28,599 placed with the tree and hold buffers | top tree log, commit 9f88c0d |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank -15.2 ps (sign-off); top +2.9 ps placed, -36.1 ps after the tree, -70.6 ps at global route (estimates) | bank sign-off; runs/top_a0_release.rst |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank -3.0 ps at FF (sign-off); top +3.0 ps after the tree, -10.5 ps at global route (estimates) | same |
| data and clock transition | 200 ps and 100 ps | bank met (worst data 190 ps, clock 32.5 ps); top clock 84.6 ps after the tree | same |
| SLVT share | at most 25% per level | bank 1.8% routed; top 2.1% after the tree | size check, release run |
| hold buffers | under 10% of cell area after B0 | bank 8.3% routed, top 9.3% after the tree, in A0 | size check, release run |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 51.1% routed | size check, commit fa8e8d6 |
| top outline and channels | about 1.8:1, channels at most 12 um | 430.9 x 241.7 um (1.78:1), channels 11.88 and 11.83 um | top floorplan |
| scan chains | at most 500 flops | bank 11 chains of at most 353, shifted through on the routed bank; top's own 13 chains of at most 448 (5,489 flops), and all 57 chains through the banks shifted through on the top's tree database (648 cycles, 15,939 bits compared) | make check-scan-bank, check-scan-top |
| routing layers | bank M1 to M6, top M1 to M7 | bank routed on M2 to M6 with no marker; top not routed | sign-off routing |
| static IR drop | 1.0% bank, 2.0% top | bank 0.35%; top not measured | sign-off ir |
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
| `make checks` | the project's own checks: four-state reset, scan shift, size and Vt, flat timing |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at both levels (recording `runs/signoff.csv`) and the project's own checks |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
