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
rtu_tile`): the tile is signed off. The top is now routed in full, with a
final database, GDS and views (`runs/top_full_route.rst`): its repaired
netlist is routed again in full before the detailed route, which ended
with four M4 spacing violations. Its second whole `signoff run`, with a
threshold-voltage ECO stage, meets setup and leaves hold, slew, port skew,
drop, those four violations, the tile's LEF and two items where the
command cannot list rewired tile scan inputs open, each in
`signoff/pending`. The RTU as a whole is not signed off.

## Targets and results

The tile's figures come from its whole `signoff run` on the build recorded
in `runs/scan_rebuild.rst` (stage keys of commit `cb26a02`). The top's come
from its whole `signoff run` on the final database recorded in
`runs/top_full_route.rst` (stage keys of `cb26a02` to the clock tree, of
`c483e2d` for the global route and route repair, of `4db6ae5` from the
tile clock delay to the names stage, and of `83bd49c` for the ECO stages
and the final database), from its first run without the ECO stage, from
its flow stages and from trials recorded there, except where the last
column names another run. Setup is at SS and hold at FF, with 5% derates and 30 ps of
setup uncertainty, propagated clocks and, at sign-off, extracted
parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz | +0.3 ps WNS at SS, sign-off | `runs/scan_rebuild.rst` |
| Core clock, top | 1.0 GHz | +0.0 ps WNS at SS at sign-off with the ECO stage (its second whole run, slack check), against -76.4 ps without it; flat into the tiles on the final top -71.1 ps (open) | `runs/top_full_route.rst` |
| Hold at FF | met | tile +4.0 ps (sign-off); top -19.8 ps at FF in the functional mode and -57.3 ps at SS in the shift mode at sign-off; flat -19.8 ps, the same path (open) | `runs/scan_rebuild.rst`, `runs/top_full_route.rst` |
| Throughput | 2.0 nodes per cycle | 1.9168 (open) | bench `test=workload` |
| Tile size | about 25,000 cells | 39,533 placed, 45,809 after global route (open) | `runs/scan_rebuild.rst` |
| Top size | about 17,000 cells | 32,543 placed, 36,334 routed (open) | `runs/scan_rebuild.rst`, `runs/top_full_route.rst` |
| Tile utilization | 58% | 58.2% placed | `make check-floorplan` |
| Tile outline | 3:2, fixed at RTL freeze | 129.6 x 88.6 um (core 1.475:1) | `make check-floorplan` |
| Top outline | about 2:1 | 609.6 x 317.5 um (1.92:1) | `make check-floorplan-top` |
| Channels between tiles | at most 12 um | 11.664 um | `make check-floorplan-top` |
| Insertion delay, skew | 595 ps, 100 ps | tile: mean register arrival 245.1 ps at SS, clock skew 40.0 ps, port skew 12.5 ps at sign-off; top at sign-off (its own registers): mean arrival 472.5 ps at SS, skew 183.8 ps, port skew 134.8 ps against 50; flat on the final top 304.6 to 607.4 ps, mean 525.6 ps, skew 302.7 ps (open) | `runs/scan_rebuild.rst`, `runs/top_full_route.rst` |
| SLVT share | at most 35% | tile 7.1% placed, 8.5% routed; top 8.4% placed, 12.0% on the final database with the ECO stage | `make check-floorplan`, `check-floorplan-top`, `check-final` |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.142% VDD, 0.176% VSS; top 2.134% VDD, 2.190% VSS at sign-off (open) | `runs/scan_rebuild.rst`, `runs/top_full_route.rst` |
| Power | | tile 16.68 mW on the sustained workload at TT; top 271.6 mW, 251.5 mW of it in the tiles and SRAMs | `runs/scan_rebuild.rst`, `runs/top_full_route.rst` |
| Top global route | no overflow | none on the repaired netlist routed again in full (10 extra congestion iterations, 33.5 min); 4,522 M6 gcells over the macro row hold more guides than free tracks, against 18,373 after the incremental routes | `runs/top_full_route.rst` |
| Top DRC and routing | clean | DRC deck passes on 391 of 1,952 windows, LVS passes; the detailed route left 4 M4 spacing violations, which sign-off's routing check counts (open) | `runs/top_full_route.rst` |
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

- The top's first whole `signoff run` (`SIGNOFF FAIL rtu`, 17 checks
  passed, DRC and LVS among them) fails on setup (-76.4 ps, SRAM write
  data from the intake), hold (-19.8 ps at FF; -57.3 ps in the shift mode,
  which the flow's repair never sees), 73 pins over the slew limit, port
  skew (134.8 ps against 50), drop (2.19% against the top's 2%), the four
  M4 spacing violations that the detailed route left between back-to-back
  stack banks, the tile's LEF (the top kept the placement-stage abstract),
  and the 16 tile scan inputs that scan stitching rewires (equiv and rtl,
  where `[[inserted]]` takes top ports only: a `tool:` row), and `record`,
  which needs a run with `--record` (`runs/top_full_route.rst`).
- Fixed since that run, each checked by `signoff run --only` on the
  same final database with a trial copy of the configuration that holds
  these entries: the gate-level runs (the bench now switches assertions on
  when the core reset port first rises, since the top's reset synchronisers
  leave the tiles' state random for their first edges: 24 of 24 pass),
  and the structure and crossings entries for the interface's constant and
  unused bits and the tile's five tied outputs (both pass). The tile's own
  whole run predates the bench change.
- The ECO stage (`flow/rtu/eco.tcl`, `eco_apply.tcl`) swaps 81 cells to a
  faster flavour of the same cell on the routed top. The second whole run,
  on the final database with it (`--record`, the top's rows of
  `runs/signoff.csv`), meets setup at SS (+0.0 ps) and ends `SIGNOFF FAIL
  rtu` with 20 checks passed, slack failed only on the setup row of the
  pending list that it made stale (removed since; `--only slack` then
  reads OPEN), and open: equiv, rtl, macros, routing, ir, clocks,
  electrical, goals. A repair with buffers on the routed top made the
  detailed router route the whole top again, so hold, slew and the four
  spacing violations wait for a detailed-route ECO that keeps the other
  wires, or for a rebuild that reaches the detailed route with them met.
- Flat timing on the final top (`make check-flat`): -71.1 ps WNS at SS
  on crossbar paths into the tiles, which sign-off on the tile's Liberty
  view reads as met, and -19.8 ps hold at FF (the scan input that
  sign-off names too). The view's setup and hold are scalars computed at
  the port driver's slew, and lanes reach the tile pins with up to 450 ps
  of slew into the tile's input delay cells; the view needs a slew limit
  on its inputs. The top's scan flush (16 chains, 77,324 flops), the
  floorplan, spine, scan-path and four-state checks pass on the final
  netlists; the drop split reads 2.190% at the top against its 2%
  (`make check-ir-split`).
- Flat clock skew on the final top: 302.7 ps against 100 ps, and the
  latest sink at 607.4 ps against 595 ps, since the SRAMs hang four levels
  up the register tree (from 304.6 ps) and the merge unit's registers
  come last. With two levels the
  SRAMs fall within the registers' spread at the clock-tree stage, and
  that stage's WNS goes from -23.6 to -57.8 ps (a trial).
- The top's database names 41 nets as the clock buffers that drive them
  until the names stage after the detailed route; the detailed-route
  stage's own report therefore reads the tile clock tree without wires
  (-183.6 ps), and the stage belongs just after the clock tree.
- The rebuilt tile meets setup by 0.3 ps and hold by 4.0 ps at sign-off,
  which leaves no margin for the flat timing of the top.
- The throughput goal of 2.0 nodes per cycle equals the design's capacity
  and is missed; the tile and top are above their cell estimates.
- Surviving mutants are argued invisible but not proved: top 4, 9, 103 and
  112, tile 26 and 99 (`runs/mutants.rst`). From the top's bench alone, which
  is what counts at a release, the tile's mutant scores are 86.7% (bar 85%)
  and 80% in control logic (bar 70%).
- CI takes about 27 minutes against an aim of 20 (fresh clone of
  `d8da00a`, with an empty HOME: passed). CI had failed twice before on
  fresh clones, in the top's synthesis (`0359fbc`) and then in the early
  sign-off of the top (`0a9e008`), because since the top reads the routed
  tile's views from the floorplan on, nothing in `make ci` built the
  tile's placement-stage abstract that those two steps read; both now
  depend on it.
- The top's rebuild with the routed tile's views, the 50 ps slew limit
  on the tile's inputs, the turned scan chains, the renamed clock nets,
  the repair margins, the stack-bank gap, the denser M7 straps and the
  clock-tree clustering setting (commits `ebec2a4`, `0359fbc`) has not yet
  run past the clock-tree stage, so none of the top's open rows is
  cleared by it yet; the figures above are still those of the earlier
  build. The tile was rebuilt from these commits to GDS and views, and
  its whole `signoff run` has not run on that rebuild.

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
