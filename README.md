# Waterline-RTU

Waterline-RTU is the ray-traversal unit of a desktop GPU's ray-tracing core.
It steps rays through a 4-wide bounding-volume hierarchy and sends the leaves
that each ray reaches, nearest first, to the triangle unit. It is built as
eight identical hardened tiles (`rtu_tile`) around a top level (`rtu`) that
holds 20 SRAMs, the node crossbar and the external ports, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C).

![Placed top level: tiles green, SRAMs orange, standard cells blue, pins red](runs/images/rtu_placed.png)

The RTL of both levels is frozen. The tile is routed, streamed to GDS and
has its hand-off views, and its whole `signoff run` passes (`SIGNOFF PASS
rtu_tile`): the tile is signed off. The top is built again on the
rebuilt tile through its clock tree, a resistance-aware global route
without overflow and its repair on the routed wires. Its detailed route
does not converge on that global route, which puts the east-west wires on
M6 over the macro row (`runs/top_detail_route.rst`), so the top has no
detailed route, GDS or whole `signoff run` yet, and the RTU as a whole is
not signed off.

## Targets and results

The tile's figures come from its whole `signoff run` on the build recorded
in `runs/scan_rebuild.rst` (stage keys of commit `cb26a02`); the top's come
from its flow stages in `runs/top_route.rst` (stage keys of commit
`cb26a02` up to the clock tree and of `c483e2d` from the global route on)
and from trials on those databases in `runs/top_detail_route.rst`,
except where the last column names another run. Setup is at SS and hold at FF, with 5% derates and 30 ps of
setup uncertainty, propagated clocks and, at sign-off, extracted
parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz | +0.3 ps WNS at SS, sign-off | `runs/scan_rebuild.rst` |
| Core clock, top | 1.0 GHz | -61.5 ps WNS, -1,254.8 ps TNS at SS after route repair, on global-route parasitics; worst paths from SRAM reads through the crossbar into the tiles; flat with the tiles' netlists on the same estimates -108.2 ps; -17.6 ps after the tile clock delay stage and a second repair, in a trial (open) | `runs/top_route.rst`, `runs/top_detail_route.rst` |
| Hold at FF | met | tile +4.0 ps (sign-off); top +4.9 ps after route repair, global-route parasitics, and -1.8 ps flat on the same estimates (open) | `runs/scan_rebuild.rst`, `runs/top_route.rst`, `runs/top_detail_route.rst` |
| Throughput | 2.0 nodes per cycle | 1.9168 (open) | bench `test=workload` |
| Tile size | about 25,000 cells | 39,533 placed, 45,809 after global route (open) | `runs/scan_rebuild.rst` |
| Top size | about 17,000 cells | 32,543 placed, 36,319 after route repair (open) | `runs/scan_rebuild.rst`, `runs/top_route.rst` |
| Tile utilization | 58% | 58.2% placed | `make check-floorplan` |
| Tile outline | 3:2, fixed at RTL freeze | 129.6 x 88.6 um (core 1.475:1) | `make check-floorplan` |
| Top outline | about 2:1 | 609.6 x 317.5 um (1.92:1) | `make check-floorplan-top` |
| Channels between tiles | at most 12 um | 11.664 um | `make check-floorplan-top` |
| Insertion delay, skew | 595 ps, 100 ps | tile: mean register arrival 245.1 ps at SS, clock skew 40.0 ps, port skew 12.5 ps at sign-off; top, flat on the route-repair netlist with global-route estimates: 330.9 to 623.9 ps at SS, skew 293.0 ps, with the SRAMs at 330.9 to 454.5 ps; not measured on a routed top (open) | `runs/scan_rebuild.rst`, `runs/top_detail_route.rst` |
| SLVT share | at most 35% | tile 7.1% placed, 8.5% routed; top 8.4% placed | `make check-floorplan`, `check-floorplan-top` |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.142% VDD, 0.176% VSS; top not measured (open) | `runs/scan_rebuild.rst` |
| Power | | tile 16.68 mW on the sustained workload at TT | `runs/scan_rebuild.rst` |
| Top global route | no overflow | none after 10 extra congestion iterations (resistance-aware, 37 min); spine track check passes on it; but 18,373 M6 gcells over the macro row hold more guides than free tracks, and the detailed route on it stalls on M6 (open) | `runs/top_route.rst`, `runs/top_detail_route.rst` |
| Coverage | 90% of lines and branches | top 99.8% and 99.5%, tile 100% | CI, `make ci` |
| Mutants | 85% (70% in control logic) | top 93.3% (90%), tile 96.7% (95%); tile from the top's bench alone 86.7% (80%) | `runs/mutants.rst` |
| Scan | every flop in a chain, lockups at domain changes | 4 chains at the tile, 16 at the top with 2 lockup latches; flush and scan-path proof pass on the rebuilt tile's final netlist | `runs/scan_rebuild.rst` |

## Status

Closed:

- RTL freeze: the RTL of both levels is frozen, and the tile outline is
  fixed at 129.600 x 88.560 um, 58% utilization of the frozen design's
  placed cells on whole outline steps (57.6% placed at the freeze, 58.2%
  with the scan-enable buffers). A later change to
  `rtl/` goes in as an ECO.
- Specification, interface specification, floorplan derivation and design
  review (`doc/`).
- Reference model and generated cases (`model/`, `tests/cases/`).
- RTL at full size (`rtl/`), with the self-checking testbench passing all
  twelve runs on the RTL and on the RTL as Yosys reads it, coverage above
  90% at both levels, the mutant checks of both levels meeting their bars
  (`runs/mutants.rst`), and a four-state reset check in Icarus
  (`tests/xcheck/`).
- The tile: GDS and views (`make tile-gds tile-views`), and its whole
  `signoff run`, which passes (`SIGNOFF PASS rtu_tile`, figures in
  `runs/signoff.csv`): bench, coverage, mutants, gate-level simulation,
  equivalence, crossings, timing in both modes at SS, TT and FF,
  electrical, DRC, the LVS trace, power and IR drop among them.
- The project's own checks are written and have each been seen to fail on a
  wrong input: scan flush, scan-path proof, flat timing and insertion delay,
  floorplan targets, drop split, top feed points, spine track budget.

Open (each miss is listed in `signoff/pending` with its figure):

- The top: its detailed route, GDS and views on the rebuilt tile, its whole
  `signoff run`, and the checks that need both levels routed (flat timing,
  insertion delay and skew, the drop split and the top's scan flush). Its
  detailed route (14 threads) on the route-repair database was stopped in
  its fifth iteration with 10,964 violations, 8,430 of them on M6 and its
  vias, where shorts did not fall (3,883, 4,428, 4,679, 4,601): the global
  route puts the east-west wires over the macro row, where M6 is the only
  east-west layer, and none over the tile rows, whose M6 is free
  (`runs/top_detail_route.rst`). The resistance-aware layer assignment
  nearly quadruples the M6 gcells with more guides than tracks (6,477
  against 1,731 with the plain one), and the route repair's incremental
  route triples them again (18,373); the repaired netlist routed again in
  full has 6,066, with -52.8 ps WNS and +1.0 ps hold, in a trial. Routes
  with less M6 capacity over the macro row needed more than 26 extra
  congestion iterations and were stopped unfinished.
- The top's setup on the routed wires is -61.5 ps, on paths into the
  tiles, whose clock pins arrive about 30 ps earlier than the estimate
  that the register trees were balanced to. The tile clock delay stage
  (`flow/rtu/tile_clock.tcl`) with a second repair reached -17.6 ps WNS
  and +5.0 ps hold in a trial; both stages are now in the build before the
  detailed route and have not run there.
- Flat clock skew: 293.0 ps against 100 ps on global-route estimates, since
  the SRAMs hang four levels up the register tree. With two levels the
  SRAMs fall within the registers' spread at the clock-tree stage, and
  that stage's WNS goes from -23.6 to -57.8 ps (a trial).
- The top's netlist declared 41 names twice (nets named as the clock
  buffers that drive them); a stage after the detailed route now renames
  the nets, and the top's scan flush passes on the renamed route-repair
  netlist. The flat timing check had two faults of its own on a routed
  top, now fixed.
- The top's chains now start and end on flops beside their ports, so that
  the functional-mode scan links are about 110 um long instead of up to
  600 um. This has run through the global route and its repair, not yet
  through detailed routing or sign-off.
- The rebuilt tile meets setup by 0.3 ps and hold by 4.0 ps at sign-off,
  which leaves no margin for the flat timing of the top.
- The throughput goal of 2.0 nodes per cycle equals the design's capacity
  and is missed; the tile and top are above their cell estimates.
- Surviving mutants are argued invisible but not proved: top 4, 9, 103 and
  112, tile 26 and 99 (`runs/mutants.rst`). From the top's bench alone, which
  is what counts at a release, the tile's mutant scores are 86.7% (bar 85%)
  and 80% in control logic (bar 70%).
- CI takes about 44 minutes against an aim of 20 (fresh clone of `83431f7`).

## Using the repository

You need the tools of the chip machine image: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3, and the sign-off command `signoff`,
which is the project's sign-off: only a `SIGNOFF PASS` from it counts as
signed off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutant checks, model tests, the four-state reset check, the tile flow through global placement with its checks, and the early sign-off checks of both levels |
| `make tile`, `make top` | synthesis through detailed placement of each level |
| `make tile-gds tile-views`, `make top-gds top-views` | clock tree, routing, final database, GDS and hand-off views of each level |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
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
