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
on the routed tile's views (`runs/top_rebuild.rst`), and a timing ECO in
two rounds on its routed database (`runs/top_eco.rst`) met hold and took
the slew misses from 67 pins to 2; it is routed with no violations, a
final database, GDS and views. Its whole `signoff run` on the ECO's
result, with the hold row that the ECO made stale removed, ends
`SIGNOFF OPEN rtu`: setup (-42.4 ps at SS on ten crossbar endpoints),
slew (2 pins) and the throughput goal are open, each with a pending row,
and the other 27 checks pass. The RTU as
a whole is not signed off.

## Targets and results

The tile's figures come from the build recorded in
`runs/top_rebuild.rst` (stage keys of commit `a1d165e`); the top's come
from the same build with the timing ECO of commit `d174687` after it
(`runs/top_eco.rst`: its stages before the ECO have the same keys). Each
level's figures are from its whole `signoff run` with `--record` and from
the project's checks on its final databases, except where the last column
names another run. Setup is at SS and hold at FF, with 5% derates and 30 ps of
setup uncertainty, propagated clocks and, at sign-off, extracted
parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz | +0.3 ps WNS at SS, sign-off | `runs/top_rebuild.rst` |
| Core clock, top | 1.0 GHz | -42.4 ps WNS at SS at sign-off after the timing ECO (10 endpoints, crossbar lanes from `g_node_bank[7]` whose net the ECO routed again; open); flat into the tiles -52.2 ps on those lanes, and -345.1 ps from a scan port into tile SI pins that the flat session does not cut (open) | `runs/top_eco.rst` |
| Hold at FF | met | tile +4.0 ps (sign-off, `runs/top_rebuild.rst`); top +8.7 ps at sign-off in both modes at every corner, flat +2.4 ps | `runs/top_eco.rst` |
| Throughput | 2.0 nodes per cycle | 1.9168 (open) | bench `test=workload` |
| Tile size | about 25,000 cells | 39,533 placed, 45,809 after global route (open) | `runs/scan_rebuild.rst` |
| Top size | about 17,000 cells | 36,269 placed, 40,929 before the detailed route, 41,162 after the timing ECO (open) | `runs/top_rebuild.rst`, `runs/top_eco.rst` |
| Tile utilization | 58% | 58.2% placed (65.3% of the core with clock tree, repairs and hold buffers) | `make check-floorplan`, `check-final` |
| Tile outline | 3:2, fixed at RTL freeze | 129.6 x 88.6 um (core 1.475:1) | `make check-floorplan` |
| Top outline | about 2:1 | 609.6 x 317.5 um (1.92:1) | `make check-floorplan-top` |
| Channels between tiles | at most 12 um | 11.664 um | `make check-floorplan-top` |
| Insertion delay, skew | 595 ps, 100 ps | tile: mean register arrival 245.1 ps at SS, clock skew 40.0 ps, port skew 12.5 ps at sign-off; top at sign-off: the clocks check passes (port skew figure 63.0 ps); flat on the final top 275.5 to 561.2 ps, mean 523.1 ps, skew 285.7 ps (open: the SRAMs come early) | `runs/scan_rebuild.rst`, `runs/top_eco.rst` |
| SLVT share | at most 35% | tile 8.5%, top 11.8% on the final databases | `make check-final` |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.142% VDD, 0.176% VSS; top 1.511% at sign-off; 1.687% in all | `runs/top_eco.rst`, `make check-ir-split` |
| Power | | tile 16.68 mW on the sustained workload at TT; top 272.2 mW with the tiles and SRAMs | `runs/top_rebuild.rst`, `runs/top_eco.rst` |
| Top global route | no overflow | none on the repaired netlist routed again in full (33.6 min); 3,685 M6 gcells hold more guides than free tracks | `runs/top_rebuild.rst` |
| Top DRC and routing | clean | detailed route to 0 violations in 11 iterations, each ECO round's route to 0; sign-off DRC, routing and LVS pass | `runs/top_rebuild.rst`, `runs/top_eco.rst` |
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
- On the top after the timing ECO, sign-off's equivalence, rtl, DRC, LVS,
  routing, clocks, drop, grid, gate-level, mutants and crossings checks
  pass, hold is met in both modes at every corner (+8.7 ps at FF) and
  flat across the hierarchy (+2.4 ps), and the project's floorplan, drop
  split, scan flush, scan-path, spine and final-database checks pass
  (`runs/top_eco.rst`).
- The project's own checks are written and have each been seen to fail on a
  wrong input: scan flush, scan-path proof, flat timing and insertion delay,
  floorplan targets, drop split, top feed points, spine track budget.

Open (each miss is listed in `signoff/pending` with its figure):

- The top's whole `signoff run` after the timing ECO (`SIGNOFF FAIL rtu`,
  26 checks passed) failed on setup and on the hold row, which the ECO
  made stale and which is removed. The whole run repeated on the
  updated list ends `SIGNOFF OPEN rtu` (27 passed; open: slack,
  electrical, goals): every miss of the top is on the list.
- Setup at SS: -42.4 ps on ten endpoints, crossbar lanes from
  `g_node_bank[7]` into `g_tile[3]` and `u_xbar.node_test_q`. Each ECO
  round's setup repair changed the net of `wire36973` (a `BUFx16f` whose
  loads lie about 95 um away); routed again around the other wires, the
  net read about 40 ps worse than the session's placement estimate (+11
  ps) in both rounds. The earlier miss, the write data of `g_pair[3]`'s
  ray-state bank, is met: the ECO delays that SRAM's clock pin by five
  buffers and `g_pair[2]`'s by two (useful skew).
- Slew: 2 pins over the limit at SS in both modes (389.2 and 320.9 ps),
  both driver pins, which the ECO's long-wire step (load pins only) does
  not take; there were 67 before the ECO.
- Flat timing (`make check-flat`): the crossbar lanes into the tiles read
  -52.2 ps at worst at SS (-12.8 ps before the ECO), the sign-off miss
  above plus the derate of the tile's clock latency that the tile views
  hide. The worst flat path, -345.1 ps, runs from the `scan_in[10]` port
  to SI pins inside a tile: the constraints cut the tile scan inputs with
  `set_false_path -to` the tile pins, which a flat session takes as
  hierarchical pins and does not cut. A cut `-through` those pins read
  the sign-off miss instead (-42.6 ps on the database before the ECO);
  it goes into the constraints with the next top build, since every top
  stage's key holds them. The check read the tile's netlist from a file
  written from the tile's sign-off layout database, since the tile's
  sign-off folder held no netlist after its run.
- Flat clock skew: 285.7 ps against 100 ps (latest sink 561.2 ps, within
  595 ps), since the SRAMs hang four levels up the register tree and come
  early (from 275.5 ps). The node banks' read paths, the tightest of the
  top, leave no room to move their clocks later; with two levels the
  SRAMs fell within the registers' spread at the clock-tree stage of an
  earlier build, and that stage's WNS went from -23.6 to -57.8 ps (a
  trial).
- The changes of commits `dd8367c` and `e12a71b` (the cut through the
  tile scan inputs, the scan case analysis lifted for the route repair's
  design repair, the tile margins in the route repairs) were taken back
  in `234c036` and wait for the next top build: a build with them
  reached the full reroute (-50.7 ps, no overflow) and was stopped before
  its detailed route, so that the sign-off runs had the machine.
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
- CI takes about 28 minutes against an aim of 20 (fresh clones of
  `d8da00a`, `51bed5b` and `7c936db`, with an empty HOME: passed). CI had failed twice before on
  fresh clones, in the top's synthesis (`0359fbc`) and then in the early
  sign-off of the top (`0a9e008`), because since the top reads the routed
  tile's views from the floorplan on, nothing in `make ci` built the
  tile's placement-stage abstract that those two steps read; both now
  depend on it.
- A whole build from an empty build folder (both levels to GDS, views and
  sign-off) took about 5 h 20 min on this machine before the timing ECO,
  which adds about 70 min.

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
| `make signoff` | both levels to GDS, the hand-off, `signoff run` on each, then the project's own checks |
| `make handoff` | both levels' hand-off views, copied or written from the final databases that the build holds, into `build/handoff/` with a manifest (`doc/handoff.rst`) |
| `make flat-table` | each tile's worst crossbar and pop-loop paths and its insertion delay, timed flat on the final databases, into `doc/flat_timing.rst` |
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
