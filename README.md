# Waterline-RTU

Waterline-RTU is the ray-traversal unit of a desktop GPU's ray-tracing core.
It steps rays through a 4-wide bounding-volume hierarchy and sends the leaves
that each ray reaches, nearest first, to the triangle unit. It is built as
eight identical hardened tiles (`rtu_tile`) around a top level (`rtu`) that
holds 20 SRAMs, the node crossbar and the external ports, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C).

![Placed top level: tiles green, SRAMs orange, standard cells blue, pins red](runs/images/rtu_placed.png)

The design is at its trial netlist: both levels are synthesised and placed
at full size, and nothing is routed or signed off yet.

## Targets and results

Figures come from commit `FIGURES_COMMIT` and the runs named in the last
column (records in `runs/`). Timing is at SS after detailed placement, with
ideal clocks, scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | tile WNS TILE_WNS ps, top WNS TOP_WNS ps (TNS TOP_TNS ps) | `runs/trial_placement.rst` |
| Throughput | 2.0 nodes per cycle | NODES_PER_CYCLE (open) | bench `test=workload` |
| Tile size | about 25,000 cells | TILE_CELLS cells placed (open) | `runs/sizing.rst` |
| Top size | about 17,000 cells | TOP_CELLS cells placed (open) | `runs/trial_placement.rst` |
| Tile utilization | 58% | TILE_UTIL | `runs/trial_placement.rst` |
| Tile outline | 3:2 | TILE_DIE um | `runs/trial_placement.rst` |
| Top outline | about 2:1 | TOP_DIE um | `runs/trial_placement.rst` |
| Channels between tiles | at most 12 um | 12 um | `flow/rtu/settings.tcl` |
| Insertion delay, skew | 595 ps, 100 ps | not built yet | |
| SLVT share | at most 35% | not measured yet | |
| Static IR drop | 3% (1% tile, 2% top) | not measured yet | |
| Hold at FF | met | not measured yet | |

## Status

Closed:

- Specification, interface specification, floorplan derivation and design
  review (`doc/`).
- Reference model and generated cases (`model/`, `tests/cases/`).
- RTL at full size (`rtl/`), with the self-checking testbench passing all
  twelve runs on the RTL and on the RTL as Yosys reads it.
- Synthesis, floorplan, pins, power grid, scan swap and placement of both
  levels (`flow/`, `constraints/`).

Open (each is listed in `signoff/pending` with its figure):

- The throughput goal of 2.0 nodes per cycle equals the design's capacity
  and is missed.
- The tile is far above its cell estimate at every allowed `RAYS_PER_TILE`.
- Clock trees, routing, GDS, hand-off views and every sign-off check that
  needs a routed database.

## Using the repository

You need the tools of the chip machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Python 3, KLayout's
Python module, and the sign-off command `signoff`, which is the project's
sign-off: only a `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design and bench checks, mutants, model tests, the tile flow through global placement with its checks, and the early sign-off checks of both levels |
| `make tile`, `make top` | synthesis through detailed placement of each level |
| `python3 tests/model/runner.py` | tests of the reference model |
| `python3 model/make_cases.py` | writes `tests/cases/` again |

Results go to `build/`, which you can point at a folder of your own.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog of the tile and the top, one module a file |
| `tb/` | top-level testbench and SRAM models |
| `model/` | Python reference model and case generator |
| `tests/` | generated cases, model tests, unit tests of the tile, flow checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | run table and records |
