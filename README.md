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

The figures come from a clean checkout of commit `d140224`, built by `make ci`
and `make top-detail-place`, and from the runs named in the last column
(records in `runs/`). Timing is at SS after detailed placement, with ideal
clocks, scan flops, clock gates, 5% derates and 30 ps of setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | tile +85.1 ps; top -41.2 ps WNS, -89.5 ps TNS (open) | `runs/trial_placement.rst` |
| Throughput | 2.0 nodes per cycle | 1.865 (open) | bench `test=workload`, `runs/sizing.rst` |
| Tile size | about 25,000 cells | 39,412 cells placed at 16 rays (open) | `runs/sizing.rst` |
| Top size | about 17,000 cells | 30,397 cells placed (open) | `runs/trial_placement.rst` |
| Tile utilization | 58% | 57.3% | `runs/trial_placement.rst` |
| Tile outline | 3:2 | 131.3 x 88.6 um (1.48:1) | `runs/trial_placement.rst` |
| Top outline | about 2:1 | 616.5 x 287.3 um (2.15:1) | `runs/trial_placement.rst` |
| Channels between tiles | at most 12 um | 12 um | `flow/rtu/settings.tcl` |
| Insertion delay, skew | 595 ps, 100 ps | not built yet | |
| SLVT share | at most 35% | tile 7.2%; top not measured yet | `make check-floorplan` |
| Static IR drop | 3% (1% tile, 2% top) | not measured yet | |
| Hold at FF | met | not measured yet | |

## Status

Closed:

- Specification, interface specification, floorplan derivation and design
  review (`doc/`).
- Reference model and generated cases (`model/`, `tests/cases/`).
- RTL at full size (`rtl/`), with the self-checking testbench passing all
  twelve runs on the RTL and on the RTL as Yosys reads it, and the mutant
  checks of both levels meeting their bars (`runs/mutants.rst`).
- Synthesis, floorplan, pins, power grid, scan swap and placement of both
  levels (`flow/`, `constraints/`).

Open (each is listed in `signoff/pending` with its figure):

- The throughput goal of 2.0 nodes per cycle equals the design's capacity
  and is missed.
- The tile is far above its cell estimate at every allowed `RAYS_PER_TILE`,
  and the top above its estimate too.
- The top misses 1.0 GHz by 41 ps at placement, on scan connections into the
  tiles.
- Eleven surviving mutants still need tests (`runs/mutants.rst`).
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
