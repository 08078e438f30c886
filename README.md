# Waterline-RTU

Waterline-RTU is the ray-traversal unit of a desktop GPU's ray-tracing core.
It steps rays through a 4-wide bounding-volume hierarchy and sends the leaves
that each ray reaches, nearest first, to the triangle unit. It is built as
eight identical hardened tiles (`rtu_tile`) around a top level (`rtu`) that
holds 20 SRAMs, the node crossbar and the external ports, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C).

![Final top level of the current build: tiles green, SRAMs orange, standard cells blue, pins red](runs/images/rtu_eco_wire_model.png)

The tile is signed off: its whole `signoff run` passes, with the release
bars too (`SIGNOFF PASS rtu_tile`), on a layout made again from its RTL
(`runs/tmax_rebuild.rst`). The top is not signed off. Its current final
database and GDS come from the timing ECO rounds of
`runs/eco_wire_model.rst`, which scale their wire model by the
extracted-to-estimated ratio measured on their input, on the detailed
route of `runs/tmax_rebuild.rst`. Its whole `signoff run` reads `SIGNOFF
FAIL rtu`: setup misses by 73.8 ps at SS on 5 endpoints, the port
registers' clock skew is 66.7 ps against 50 ps, and 22 clock pins break
the clock slew limit at TT. No pin breaks the slew limit any more (14
before). Each miss stands in the pending list with its figure, mode and
corner; DRC, LVS, IR drop, equivalence, gate-level simulation and 19
other checks pass. The whole run also failed on the six slew rows of the
pending list, which it no longer needed, and on the levels and record
checks, since this build folder did not yet hold the tile's own run (the
top's power read 141.3 mW without the tiles). A run of those checks with
the rows removed and the tile's run in place passes electrical, power
(274.9 mW) and levels and renews the record. Release 1.0
is not marked, since the top is not signed off.

## Targets and results

The tile's figures come from the build of `runs/tmax_rebuild.rst` (stage
keys of commit `68e9add`) and its whole `signoff run`, which passed again
on the same layout in the build of `runs/eco_wire_model.rst`. The top's
figures marked "this build" come from `runs/eco_wire_model.rst`: the
stages through the threshold-voltage ECO on the keys of `68975e7`,
repeated exactly from an empty folder, and the timing ECO rounds, final
database, whole `signoff run` and flat check on those of commit
`586d81f`. The top
figures marked "earlier ECO" come from the rounds of
`runs/tmax_rebuild.rst`, whose databases are replaced by this build's.
Those marked "earlier build" come from the build of
`runs/top_read_registers.rst` (the current top RTL on the tile before the
tracker mend), whose databases no longer exist. Those marked "previous RTL" come from the whole
sign-off run of `runs/top_eco.rst` (figures of commit `d174687`). Setup
is at SS and hold at FF unless named, with 5% derates and 30 ps of setup
uncertainty, propagated clocks and, at sign-off, extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz | +5.5 ps WNS at SS, sign-off | `runs/tmax_rebuild.rst` |
| Core clock, top | 1.0 GHz | this build: -73.8 ps WNS, -86.5 ps TNS at SS, 5 endpoints, at sign-off (open); each timing ECO round met setup in its session (+1.2, +4.2 ps) and missed once its nets were routed (-89.5, -73.8 ps); earlier ECO -48.8 ps, -630.1 ps, 29 endpoints | `runs/eco_wire_model.rst` |
| Hold | met at SS and FF | tile +5.1 ps at FF and +11.3 ps at SS, top +2.9 ps at FF (sign-off, this build; +5.7 ps earlier ECO); flat across the hierarchy on this build +16.9 ps at SS and +1.2 ps at FF (-1.1 ps at FF on the earlier ECO) | `runs/eco_wire_model.rst`, `make check-flat` |
| Throughput | 2.0 nodes per cycle | 1.921 on the bench's workload, every lost frame lost in the matcher; on every balanced resident workload at least 0.25 in either window while some tile asks in every frame (the matcher's frame floor, proved), with the measured ranges of drawn rays and what the rate depends on in Specification, Size and throughput (open) | bench `test=workload`, `runs/throughput.rst`, `tests/equiv/prove.py` |
| Tile size | about 25,000 cells | 40,056 placed, 46,025 after global route (open) | `runs/tmax_rebuild.rst` |
| Top size | about 17,000 cells | 38,731 placed, 45,927 final (open) | `runs/tmax_rebuild.rst`, `runs/eco_wire_model.rst` |
| Tile utilization | 58% | 58.4% placed in this build (58.2% for the frozen design) | `make check-floorplan` |
| Tile outline | 3:2, fixed at RTL freeze | 129.6 x 88.6 um (core 1.475:1), a locked goal of at most 11,478 um2 (11,477 at sign-off) | `make check-floorplan` |
| Top outline | about 2:1 | 609.6 x 317.5 um (1.92:1) | `make check-floorplan-top` |
| Channels between tiles | at most 12 um | 11.664 um | `make check-floorplan-top` |
| Insertion delay, skew | 595 ps, 100 ps | tile: mean register arrival 251.7 ps at SS, largest port register deviation 8.7 ps at sign-off; top: port register skew 66.7 ps at SS against 50 ps at sign-off of this build (open); flat on this build's final databases 416.0 to 610.9 ps at SS, skew 194.9 ps (open) | `runs/tmax_rebuild.rst`, `runs/eco_wire_model.rst` |
| SLVT share | at most 35% | tile 6.2% placed, top 7.5% final | `make check-floorplan`, `make check-final` |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.128%, top 1.517%, 1.645% in all | `make check-ir-split` |
| Power | | tile 16.70 mW on the sustained workload at TT; top 274.9 mW with the tiles and SRAMs | `runs/tmax_rebuild.rst` |
| Top global route | no overflow | this build: none (61 min), 6,453 M6 gcells hold more guides than free tracks after it and 4,401 after the full reroute of the repaired netlist; earlier build 7,522 and 4,563 | `runs/tmax_rebuild.rst`, `runs/top_read_registers.rst` |
| Top DRC and routing | clean | detailed route to 0 violations in 9 iterations, each ECO round's route to 0; sign-off DRC, LVS and routing pass; no slew miss at any corner in this build (14 at SS in the earlier ECO) | `runs/tmax_rebuild.rst`, `runs/eco_wire_model.rst` |
| Coverage | 90% of lines and branches | top 99.8% and 99.5%, tile 100% | CI on `cbba2c4` and `103e9fc` |
| Mutants | 85% (70% in control logic) | top 93.3% (85%), tile 96.7% (95%); top 102 and tile 26 and 99 proved invisible at the ports; top 112, which the bench cannot see, fails a proof of the fetch turns that the specification states; top 99 set aside by the tool | CI on `cbba2c4` and `103e9fc`, `runs/mutants.rst` |
| Scan | every flop in a chain, lockups at domain changes | 4 chains at the tile, 16 at the top (5,500 top scan flops); flush and scan-path proof pass on this build's final netlists | `make scan-flush check-scan-paths` |

## Status

Closed:

- RTL freeze of the tile, whose outline is fixed at 129.600 x 88.560 um
  (58% utilization of the frozen design's placed cells on whole outline
  steps). The tile's RTL changed once since, for the t-max compare
  (below), and was laid out again inside the same outline. The top's RTL
  changed after the freeze for the read registers and for the root
  reload, and the top is rebuilt, not patched.
- Specification, interface specification, floorplan derivation,
  integration notes and design review (`doc/`).
- Reference model and generated cases (`model/`, `tests/cases/`).
- RTL at full size (`rtl/`), with the self-checking testbench passing on
  the RTL, coverage above 90% at both levels, the mutant checks of both
  levels meeting their bars, every survivor killed, proved invisible
  (`tests/equiv/`) or argued (`runs/mutants.rst`), the reset cases of the
  verification plan each covered by a run, and a four-state reset check in
  Icarus (`tests/xcheck/`).
- Two t-max updates for one ray in consecutive cycles: the tracker
  compared the second with the t-max from before the first was written, so
  the larger could stay. Mended in `b2fcee2`; the bench's `tmax` run ends
  with that input (`tmax_pair`) and fails on the tracker before the mend.
- The tile: GDS and views (`make tile-gds tile-views`), and its whole
  `signoff run`, which passes (`SIGNOFF PASS rtu_tile`, figures in
  `runs/signoff.csv`), with `--release` as well: bench, coverage,
  mutants, gate-level simulation, equivalence, crossings, timing in both
  modes at SS, TT and FF, electrical, DRC, the LVS trace, power and IR
  drop among them.
- The top's final database and GDS of this build, with its whole
  `signoff run` (`SIGNOFF FAIL rtu`, the misses below). The top's views
  and the hand-off (`make handoff`, `doc/handoff.rst`) are made from this
  build's final databases, and the drop split passes (1.645% against
  3%, with the top's drop from a run of the power and IR checks with the
  tile's run in place; the whole run, without it, read 1.491%). Scan
  flush passes on this build's final netlists at both levels (16 chains
  and 78,484 scan flops at the top), as do the scan-path proof on the
  tile's and the spine track check on the top's.
- A repeat of `make signoff` from an empty folder on another machine, on
  the same stage keys, read the tile's figures exactly and the top's
  through its detailed route and threshold-voltage ECO
  (`runs/tmax_rebuild.rst`, Repeat from an empty folder).
- Top slew: the timing ECO rounds now scale the wire model of the nets
  that they change by the ratio of extracted to estimated wire measured on
  their own input (1.141 on this build), and no pin of the routed top
  breaks the slew limit at SS, TT or FF in either mode (14, 10 and 9
  before) (`runs/eco_wire_model.rst`).
- CI: the last submitted CI run failed in the top's synthesis. Under CI's
  parallel make the flow's own make took job slots and started Yosys
  twice at once for the rule that names both `1_2_yosys.v` and
  `1_2_yosys.sdc`, both runs writing and reading the same files (two such
  runs in each level's synthesis log of a CI clone here; the failed run's
  console did not show which step stopped). The flow's make now runs one
  job at a time, and a failure prints the flow's own last lines and exit
  status last. CI passed in 13 min 46 s on a fresh clone of `cbba2c4`
  with an empty HOME, its parts side by side, with one Yosys run of that
  step in each level's synthesis log, and again in 13 min 11 s on a fresh
  clone of `103e9fc`, which adds the throughput cases, the frame floor
  proof and their documents (CI runs neither script). Later commits
  change only documents.
- Throughput after many rays start together: the specification's lower
  ends for balanced resident workloads, taken 0.005 below the lowest of a
  sample of trees, did not hold for trees not tried (on 120 more trees of
  96 nodes the lowest read 1.765 at 24 rays a tile and 1.807 at 32,
  against 1.79 and 1.81). The size table now gives a lower end of 0.25 at
  every size with its basis, the frame floor of the matcher, which
  `tests/equiv/prove.py` proves by a 12-step induction; balanced cases on
  which the rays ask for the same banks read 0.333 to 0.687 after the fill
  (chains in order) and 1.594 to 1.794 (copies of one ray); the measured
  columns are the lowest and highest cases of drawn rays (runs
  `throughput_after_fill` and `throughput_order` in
  `runs/throughput.rst`, on the RTL of `35cba55`). No RTL or layout
  changed.
- The project's own checks are written and have each been seen to fail on a
  wrong input: scan flush, scan-path proof, flat timing and insertion delay
  (setup at SS, hold at SS and at FF), floorplan targets, drop split, top
  feed points, spine track budget, mutant proofs, the frame floor.

Open (each miss is listed in `signoff/pending` with its figure):

- The top is not signed off (`runs/eco_wire_model.rst`): setup -73.8 ps
  at SS in func on 5 endpoints (-86.5 ps in all), from `u_intake` to the
  write data of `g_pair[3]`'s ray-state bank, and `g_tile[4]`'s fetch
  requests into the matcher (-9.9 ps); port register clock skew 66.7 ps
  at SS and 54.6 ps at TT against 50 ps (the intake registers clocked
  early); clock slew 71.1 ps against 60 ps at TT on the read registers of
  bank 1. Each timing ECO round met setup in its own session and missed
  once its nets were routed: a net that a repair touches is estimated
  from placement, and the measured scale lifts the mean estimate, not
  outliers such as the worst path's long-wire net (5.92 fF estimated,
  31.74 fF routed), which the second round estimated again when it
  resized a buffer on it. Hold at FF is +2.9 ps. The earlier ECO's build
  read -48.8 ps on 29 endpoints and 14 slew pins.
  A third-round probe outside the flow, which also put repeaters on the
  long clock leaves and delayed the intake's clock gate by two buffers,
  met the clock limits in its session but read -53.7 ps of setup routed,
  from the delayed intake registers to the farthest ray-state bank's
  write data; it was not taken into the flow.
  From an empty folder the tile took 64 minutes; the top took 3 h 42 min
  to the end of its detailed route, 39 and 43 minutes for the two ECO
  rounds of the earlier build (about 45 and 52 in this one, the second with
  its run again after DRT-1231), and its sign-off
  run 49 minutes.
- The read registers of banks 0, 1, 2, 6 and 7 lie 42 to 182 um from
  their banks in this build's placement, beside the crossbar's
  multiplexers, where the timing-driven placer put them; the floorplan
  check's limit of 20 um fails on them. A fence beside each far bank
  would move the wire from the bank to the multiplexers into the lane's
  cycle.
- M6 over the two middle node banks, where the crossbar's multiplexers
  sit in one cloud, held more guides than tracks in 13,009 gcells after
  the repairs of the earlier build (`runs/top_read_registers.rst`). The
  multiplexers were not bound to their segments, which would spread the
  lanes along the whole spine rather than lower their number.
- The throughput goal: the bench's workload reads 1.921 node tests a
  cycle, and every lost tile frame is lost in the matcher
  (`runs/throughput.rst`). The only lower end that the specification gives
  for every balanced resident workload is 0.25 node tests a cycle, one a
  frame, at every size and in either window (section Size and
  throughput): the definition bounds the banks' shares over a pass, not
  over a window, and rays that run together chain by chain on balanced
  banks read 0.333 at 16 rays a tile and 0.687 at 32 in the 10,000 cycles
  after every slot first fills. The floor rests on a proved property of
  the matcher and on some tile asking in every frame, which is measured
  on 750 balanced resident runs, not proved. The figures for drawn rays on
  the balanced 4-ary trees (1.726 to 1.901 at 16 and 1.807 to 1.992 at 32
  after the fill) are the lowest and highest cases measured, not bounds.
  Two matcher changes with bounds of 1.973 and 1.936 on the bench's
  workload are proposed and not built.
- The tile and top are above their cell estimates.
- Top mutants 4 and 9 change only orders that the specification leaves
  free, so no test can see them, and 111 is argued invisible, not proved.
  Top 112 starves some tiles' fetches (up to 2,774 frames in a bench run)
  while every run of the bench passes; the project's proof of the fetch
  turns catches it, but the sign-off check, which runs only the bench,
  lists it as a survivor (`runs/mutants.rst`).
- Flat timing across the hierarchy on this build's final databases
  (`make check-flat`): skew 194.9 ps against 100 ps and insertion delay up
  to 610.9 ps against 595 ps at SS, the top's port registers from 416 ps
  and the tiles' latest registers at 611 ps; setup -73.8 ps on the path
  that sign-off names, and -12.9 ps on `g_tile[4]`'s fetch request into
  the matcher. Hold meets flat at SS (+16.9 ps) and at FF (+1.2 ps,
  `u_xbar.rs_valid[0]` into `g_tile[0]`; -1.1 ps on the earlier ECO).
  The flat table (`doc/flat_timing.rst`) is made from this build's final
  databases (its header names the commit `cbba2c4` with documents not yet
  committed); its worst setup row is the same -73.8 ps, and its hold rows
  at FF (+4.8 ps at worst) take the crossbar data, pop-loop, top-register
  and SRAM-input groups, not the `rs_valid` path that `make
  check-flat-fast` names.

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
