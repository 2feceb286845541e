# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

![texel_cache after its clock tree: the four banks in a 2 x 2 array with the central channels, the FIFO RAMs in the east column, and the M7 to M9 power straps](doc/images/texel_cache_cts.png)

*The top after its clock tree (`make placed-picture`, from `build/texel_cache/cts.odb` of commit e1a1d1f). It is not routed yet.*

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

The design is **not signed off**. The RTL, testbench, models and constraints are complete at full size, and both levels are placed and through their clock trees at 943 ps. Neither level is routed yet, so there is no GDS, no hand-off view from a routed database and no whole `signoff` run on a layout. B0 has not been started. Every open sign-off item stands in `signoff/pending` with its cause. The figures below are from commit e1a1d1f and the runs named in the table (`runs/runs.csv`).

Closed:

- Specification, interface, review table, Murphi models (no error found) and reference model.
- The whole RTL at full size (TAG_ENTRIES = 48) passes its nine bench runs, with 100% line and branch coverage and the mutant bars met at both levels.
- Placement of both levels at SS within the period: bank WNS +3.6 ps, top +2.3 ps.
- CI (`make ci`, about 20 minutes): bench, coverage and mutants at both levels, the four-state reset check, the reference model, the bank through global placement with its floorplan and scan rules, and early sign-off at both levels.

Open:

- Routing. The bank's detailed route did not converge (20,083 router violations after the first pass, with the layer reserve cut to 15% to clear 45 overflowing gcells at the fill pins). The top's global route was stopped in its overflow iterations. The next step is to spread the 521 fill pins over the whole inner edge, shorten the hold-buffer strings on `fill_data`, and restore the 25% reserve.
- Top clock tree: 360 ps of skew between gated branches, 124 ps clock slew (limit 100 ps) and 6,269 hold buffers (9.2% of cell area), mostly on shift paths between chain neighbours on different branches. The bank's fix (restitching chains by clock leaf) has to be applied at the top.
- The bank's synthesis splits bus ports into bits, which stops gate-level simulation of `synth.v` (`texel_bank:gatesim:synth/build`).
- Everything that needs a routed database: equivalence, crossings, extracted timing at every corner, power, IR drop, DRC, LVS, flat timing, the routed utilisation, and the GDS and views.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| throughput on hits | 1,000 quads per 1,000 cycles | 1,000 | bench run workload, commit 46b4a68 |
| hit latency | at most 13 cycles | 10 | bench run latency, commit 46b4a68 |
| line and branch coverage | 90% | 100% and 100% at both levels | signoff coverage, commit 46b4a68 |
| mutants caught, all and control | 26 of 30, 14 of 20 | bank 29 and 19, top 28 and 17 | signoff mutants, commit 46b4a68 |
| bank cells | about 26,000 | 30,674 after synthesis (34,442 at 64 entries) | runs/runs.csv bank_synth_48 |
| top's own cells | about 12,000 | 17,442 after synthesis, 27,867 placed | runs/top_a0_route.rst |
| setup at SS, 943 ps with 30 ps uncertainty | met | bank +3.6 ps placed, -0.8 ps after the tree; top +2.3 ps placed, -31.5 ps after the tree (estimated parasitics) | runs/bank_a0_route.rst, runs/top_a0_route.rst |
| hold at SS and FF, 5 ps uncertainty (A0) | met | bank +6.0 ps, top +2.7 ps after the tree (estimated parasitics) | same |
| data and clock transition | 200 ps and 100 ps | top clock slew 124 ps after the tree; bank not yet extracted | runs/top_a0_route.rst |
| SLVT share | at most 25% per level | bank 1.3%, top 5.6% after the tree | same |
| hold buffers | under 10% of cell area after B0 | bank 4.2%, top 9.2% in A0 | same |
| bank outline and utilisation | about 2:1, 50% | 175.23 x 88.56 um (1.98:1), 49.6% after the tree | runs/bank_a0_route.rst |
| top outline and channels | about 1.8:1, channels at most 12 um | 430.9 x 241.7 um (1.78:1), channels 11.88 and 11.83 um | top floorplan log, commit e1a1d1f |
| scan chains | at most 500 flops | bank 11 chains of at most 353; top 12 core chains of 438 to 448 and one ring chain of 123 | make check-scan-bank; build/texel_cache/scan_chains.txt, commit e1a1d1f |
| routing layers | bank M1 to M6, top M1 to M7 | set in the flow; not yet routed | |
| static IR drop | 1.0% bank, 2.0% top | not yet measured | |
| B0 ECO | hold uncertainty 10 ps, data transition 150 ps | not started | |

Timing and power figures that rest on the RAMs come from their typical-only Liberty views and are estimates.

## Using it

The tools the project needs are those of the ASAP7 flow machine: OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs rumur (Debian package), and the reference model's test needs pytest (PyPI).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the four-state reset check, the reference model test, the bank flow through global placement with the floorplan and scan rules and early sign-off, and the top's synthesis with early sign-off |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make bank-place`, `make top-place` | a level through placement; every stage saves a database under `build/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at both levels and the project's own checks |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
