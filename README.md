# Texel cache

The texel cache of the GPU texture processor, one per shader-core cluster: it takes one quad of 16 texel requests per cycle from the address unit, looks up to four 64-byte lines up in four banks at once, fetches misses from the L2 crossbar out of order, and returns 16 x 32-bit texels per quad to the filter unit in request order. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as a top level, `texel_cache`, holding four placements of one hardened partition, `texel_bank`, with 8 data RAMs and 4 reorder-FIFO RAMs.

LAYOUT_PICTURE

The specification is in `doc/plan.rst` (structure, pipeline, floorplan, clocks, power) and `doc/interface.rst` (ports, registers, ordering). `doc/constraints.rst` derives the port budgets, `doc/models.rst` covers the Murphi models, `doc/checks.rst` the project's own checks, and `doc/design_review.rst` the review findings and what covers them.

## Status

STATUS_TEXT

## Targets and results

TARGETS_TABLE

## Using it

The tools the project needs are those of the ASAP7 flow machine: OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`. `make model` also needs rumur (Debian package), and the reference model's test needs pytest (PyPI).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the four-state reset check, the reference model test, the bank flow through global placement with the floorplan and scan rules and early sign-off, and the top's synthesis with early sign-off |
| `make model` | both Murphi models (outside CI, about 1.5 minutes) |
| `make bank-place`, `make top-place` | a level through placement; every stage saves a database under `build/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at both levels and the project's own checks |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.
