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
rtu_tile`): the tile is signed off. The top was rebuilt from its synthesis
on the routed tile's views (`runs/top_rebuild.rst`) and is routed with no
violations, a final database, GDS and views. Its whole `signoff run` ends
`SIGNOFF FAIL rtu`: equivalence, DRC, LVS, port skew, drop and the tile's
LEF now pass, and besides pending rows that the rebuild made stale (since
removed) it fails only on setup (-42.6 ps at SS on three endpoints), which
now has a pending row; hold, slew and the throughput goal stay open. The
RTU as a whole is not signed off.

## Targets and results

The tile's and the top's figures come from the build recorded in
`runs/top_rebuild.rst` (stage keys of commit `a1d165e`), from each
level's whole `signoff run` with `--record` on it and from the project's
checks on its final databases, except where the last column names
another run. Setup is at SS and hold at FF, with 5% derates and 30 ps of
setup uncertainty, propagated clocks and, at sign-off, extracted
parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz | +0.3 ps WNS at SS, sign-off | `runs/top_rebuild.rst` |
| Core clock, top | 1.0 GHz | -42.6 ps WNS at SS at sign-off with the ECO stage (3 endpoints, SRAM write data from the intake; open); flat into the tiles -12.8 ps on crossbar lanes, and -344.7 ps from a scan port into tile SI pins that the flat session does not cut (open) | `runs/top_rebuild.rst` |
| Hold at FF | met | tile +4.0 ps (sign-off); top -41.6 ps at FF on scan links in both modes (open); flat -41.6 ps, the same path | `runs/top_rebuild.rst` |
| Throughput | 2.0 nodes per cycle | 1.9168 (open) | bench `test=workload` |
| Tile size | about 25,000 cells | 39,533 placed, 45,809 after global route (open) | `runs/scan_rebuild.rst` |
| Top size | about 17,000 cells | 36,269 placed, 40,929 before the detailed route (open) | `runs/top_rebuild.rst` |
| Tile utilization | 58% | 58.2% placed (65.3% of the core with clock tree, repairs and hold buffers) | `make check-floorplan`, `check-final` |
| Tile outline | 3:2, fixed at RTL freeze | 129.6 x 88.6 um (core 1.475:1) | `make check-floorplan` |
| Top outline | about 2:1 | 609.6 x 317.5 um (1.92:1) | `make check-floorplan-top` |
| Channels between tiles | at most 12 um | 11.664 um | `make check-floorplan-top` |
| Insertion delay, skew | 595 ps, 100 ps | tile: mean register arrival 245.1 ps at SS, clock skew 40.0 ps, port skew 12.5 ps at sign-off; top at sign-off: port skew 36.8 ps at SS against 50; flat on the final top 275.6 to 562.3 ps, mean 524.3 ps, skew 286.7 ps (open: the SRAMs come early) | `runs/scan_rebuild.rst`, `runs/top_rebuild.rst` |
| SLVT share | at most 35% | tile 8.5%, top 11.7% on the final databases | `make check-final` |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.142% VDD, 0.176% VSS; top 1.455% VDD, 1.509% VSS at sign-off; 1.685% in all | `runs/top_rebuild.rst`, `make check-ir-split` |
| Power | | tile 16.68 mW on the sustained workload at TT; top 272.1 mW with the tiles and SRAMs | `runs/top_rebuild.rst` |
| Top global route | no overflow | none on the repaired netlist routed again in full (33.6 min); 3,685 M6 gcells hold more guides than free tracks | `runs/top_rebuild.rst` |
| Top DRC and routing | clean | detailed route to 0 violations in 11 iterations; DRC deck passes on 391 of 1,952 windows, LVS passes | `runs/top_rebuild.rst` |
| Coverage | 90% of lines and branches | top 99.8% and 99.5%, tile 100% | CI, `make ci` |
| Mutants | 85% (70% in control logic) | top 93.3% (90%), tile 96.7% (95%); tile from the top's bench alone 86.7% (80%) | `runs/mutants.rst` |
| Scan | every flop in a chain, lockups at domain changes | 4 chains at the tile, 16 at the top with 2 lockup latches; flush (77,324 flops at the top) and scan-path proof pass on the rebuilt final netlists | `runs/top_rebuild.rst` |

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
- On the rebuilt top, sign-off's equivalence, rtl, DRC, LVS, routing,
  port skew, drop, grid, gate-level and crossings checks pass, and the
  project's floorplan, drop split and final-database checks pass
  (`runs/top_rebuild.rst`).
- The project's own checks are written and have each been seen to fail on a
  wrong input: scan flush, scan-path proof, flat timing and insertion delay,
  floorplan targets, drop split, top feed points, spine track budget.

Open (each miss is listed in `signoff/pending` with its figure):

- The top's whole `signoff run` on the rebuilt top (`SIGNOFF FAIL rtu`,
  21 checks passed, equivalence, rtl, DRC, LVS, port skew and drop among
  them) failed on setup and on seven pending rows that the rebuild made
  stale: the two `tool:` rows for the rewired tile scan inputs (the
  chains are now turned so that each `scan_in` port feeds its tile as in
  the RTL, and equivalence passes), the undecided registers, port skew,
  the tile's LEF, the M4 spacing violations and the drop. Those rows are
  removed, and setup has a row. `signoff run --only
  slack,electrical,clocks,macros,rtl,routing,ir` on the same database with
  the updated list then read OPEN for slack and electrical and PASS for
  the other five (`SIGNOFF PARTIAL rtu`, `runs/top_rebuild.rst`); with
  the goal's row, every miss of the whole run is now on the list, but the
  whole run has not been repeated on it, so `SIGNOFF OPEN` is not yet
  the command's own verdict.
- Setup at SS: -42.6 ps on three endpoints, from the intake into the
  write data of `g_pair[3]`'s ray-state bank, whose clock pin hangs four
  levels up the register tree; the ECO stage's flavour swaps took it from
  -61.5 ps.
- Hold: -41.6 ps at FF on 82 scan-link endpoints in both modes. The
  global routes read +12.3 ps after a repair with a 15 ps margin; where
  the extracted top loses the rest was not traced. The reset ports'
  shift-mode hold is met now.
- Slew: 67 pins over the limit at SS. Seven, up to 1,362 ps, are on the
  net of `scan_mode`'s inverter, which no repair sees because both modes
  hold `scan_mode` at a constant (the tile lifts that case analysis for
  `scan_en` in its placement stage; the top does not yet); the rest reach
  up to 471 ps.
- Flat timing on the rebuilt top (`make check-flat`): the crossbar lanes
  into the tiles read -12.8 ps at worst at SS, against -71.1 ps before the
  50 ps slew limit on the tile inputs. The worst flat path, -344.7 ps,
  runs from the `scan_in[10]` port to SI pins inside a tile: the
  constraints cut the tile scan inputs with `set_false_path -to` the tile
  pins, which a flat session takes as hierarchical pins and does not cut.
  Flat hold at FF is -41.6 ps, the scan link that sign-off names. The
  check read the tile's netlist from a file written from the tile's
  sign-off layout database, since the tile's sign-off folder held no
  netlist after its run.
- Flat clock skew: 286.7 ps against 100 ps (latest sink 562.3 ps, now
  within 595 ps), since the SRAMs hang four levels up the register tree
  and come early (from 275.6 ps). With two levels the SRAMs fell within
  the registers' spread at the clock-tree stage of the earlier build, and
  that stage's WNS went from -23.6 to -57.8 ps (a trial).
- The full reroute before the detailed route routes every net again and
  repairs nothing: it took setup from +1.3 ps after the second repair to
  -34.3 ps on the global routes.
- The rebuilt tile meets setup by 0.3 ps and hold by 4.0 ps at sign-off,
  which leaves no margin for the flat timing of the top.
- The throughput goal of 2.0 nodes per cycle equals the design's capacity
  and is missed; the tile and top are above their cell estimates.
- Surviving mutants are argued invisible but not proved: top 4, 9, 103 and
  112, tile 26 and 99 (`runs/mutants.rst`). From the top's bench alone, which
  is what counts at a release, the tile's mutant scores are 86.7% (bar 85%)
  and 80% in control logic (bar 70%).
- CI takes about 27 minutes against an aim of 20 (fresh clones of
  `d8da00a` and `51bed5b`, with an empty HOME: passed). CI had failed twice before on
  fresh clones, in the top's synthesis (`0359fbc`) and then in the early
  sign-off of the top (`0a9e008`), because since the top reads the routed
  tile's views from the floorplan on, nothing in `make ci` built the
  tile's placement-stage abstract that those two steps read; both now
  depend on it.
- A whole build from an empty build folder (both levels to GDS, views and
  sign-off) took about 5 h 20 min on this machine, most of a working
  session.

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
