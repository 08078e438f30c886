# Waterline-RTU

Waterline-RTU is the ray-traversal unit of a desktop GPU's ray-tracing core.
It steps rays through a 4-wide bounding-volume hierarchy and sends the leaves
that each ray reaches, nearest first, to the triangle unit. It is built as
eight identical hardened tiles (`rtu_tile`) around a top level (`rtu`) that
holds 20 SRAMs, the node crossbar and the external ports, on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C).

![Placed top level: tiles green, SRAMs orange, standard cells blue, pins red](runs/images/rtu_placed.png)

The tile is signed off: its whole `signoff run` passes (`SIGNOFF PASS
rtu_tile`). The top is not. Its RTL was changed after the freeze so that
each node bank's read data is registered beside the bank before it enters
the crossbar (`rtl/rtu_node_read.sv`; Floorplan and clocking, Pop loop and
crossbar read), because the lanes from the SRAMs' outputs missed setup at
every build and forced the SRAMs to be clocked far ahead of the registers,
which broke the flat skew limit. The top is being rebuilt from its
synthesis with that RTL (`runs/top_read_registers.rst`); the last top that
reached a whole sign-off run was built from the RTL before it
(`runs/top_eco.rst`: `SIGNOFF OPEN rtu`, setup -42.4 ps). Release 1.0 is
not marked, since no top of the current RTL has a final database yet.

## Targets and results

The tile's figures come from the build recorded in `runs/top_rebuild.rst`
(stage keys of commit `a1d165e`) and its whole `signoff run` with
`--record`. The top's figures marked "rebuilt" come from the flow's own
reports of the rebuild with the read registers (stage keys of commit
`e7ab5ec`, `runs/top_read_registers.rst`); those marked "previous RTL"
come from the whole sign-off run of the top before the read registers
(`runs/top_eco.rst`, figures of commit `d174687`) and no longer describe
the design. Setup is at SS and hold at FF, with 5% derates and 30 ps of
setup uncertainty, propagated clocks and, at sign-off, extracted
parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz | +0.3 ps WNS at SS, sign-off | `runs/top_rebuild.rst` |
| Core clock, top | 1.0 GHz | rebuilt: -26.4 ps WNS at SS on the global routes after the second repair (one endpoint, `u_merge` to `g_tile[0]`), routed in detail -95.4 ps, TNS -5,736.5 ps, before the timing ECO, which has not run; previous RTL: -42.4 ps at sign-off (open) | `runs/top_read_registers.rst`, `runs/top_eco.rst` |
| Hold at FF | met | tile +4.0 ps (sign-off); top rebuilt +15.0 ps on the global routes, routed in detail -12.1 ps before the ECO; previous RTL +8.7 ps at sign-off, flat +2.4 ps | `runs/top_rebuild.rst`, `runs/top_read_registers.rst` |
| Throughput | 2.0 nodes per cycle | 1.921 with the read registers (1.9168 before); a maximum matching of the same requests would give 1.9924 (open) | bench `test=workload`, `runs/throughput.rst` |
| Tile size | about 25,000 cells | 39,533 placed, 45,809 after global route (open) | `runs/scan_rebuild.rst` |
| Top size | about 17,000 cells | rebuilt: 38,850 placed, 45,623 before the detailed route (open) | `runs/top_read_registers.rst` |
| Tile utilization | 58% | 58.2% placed (65.3% of the core with clock tree, repairs and hold buffers) | `make check-floorplan`, `check-final` |
| Tile outline | 3:2, fixed at RTL freeze | 129.6 x 88.6 um (core 1.475:1), a locked goal of at most 11,478 um2 | `make check-floorplan` |
| Top outline | about 2:1 | 609.6 x 317.5 um (1.92:1) | `make check-floorplan-top` |
| Channels between tiles | at most 12 um | 11.664 um | `make check-floorplan-top` |
| Insertion delay, skew | 595 ps, 100 ps | tile: mean register arrival 245.1 ps at SS, clock skew 40.0 ps at sign-off; top rebuilt, clock-tree stage estimate: SRAM clock pins 452.5 to 552.4 ps but one at 360.9 ps, top flops 438.5 to 558.9 ps (flat figures not yet measured); previous RTL, flat: 275.5 to 561.2 ps, skew 285.7 ps (open) | `runs/top_read_registers.rst`, `runs/top_eco.rst` |
| SLVT share | at most 35% | tile 8.5%; top rebuilt 5.5% placed | `make check-final`, `make check-floorplan-top` |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.142% VDD, 0.176% VSS; previous RTL: top 1.511% at sign-off, 1.687% in all | `runs/top_eco.rst`, `make check-ir-split` |
| Power | | tile 16.68 mW on the sustained workload at TT; previous RTL: top 272.2 mW with the tiles and SRAMs | `runs/top_rebuild.rst`, `runs/top_eco.rst` |
| Top global route | no overflow | rebuilt: none (80 min); 7,522 M6 gcells hold more guides than free tracks after it and 13,009 after the repairs | `runs/top_read_registers.rst` |
| Top DRC and routing | clean | rebuilt: detailed route on the full reroute to 0 violations in 14 iterations (80 min on 14 threads); on the second repair's routes it had stalled at 3,128 after 7 | `runs/top_read_registers.rst` |
| Coverage | 90% of lines and branches | top 99.8% and 99.5%, tile 100% | CI, `make ci` |
| Mutants | 85% (70% in control logic) | top 93.3% (85%), tile 96.7% (95%); top 99 and 102 and tile 26 and 99 proved invisible at the ports | `runs/mutants.rst` |
| Scan | every flop in a chain, lockups at domain changes | 4 chains at the tile, 16 at the top; flush and scan-path proof passed on the previous RTL's final netlists | `runs/top_rebuild.rst` |

## Status

Closed:

- RTL freeze of the tile, whose outline is fixed at 129.600 x 88.560 um
  (58% utilization of the frozen design's placed cells on whole outline
  steps). The top's RTL changed after the freeze for the read registers
  and for the root reload (below), and the top is rebuilt, not patched.
- Specification, interface specification, floorplan derivation,
  integration notes and design review (`doc/`), the review of the read
  registers included (R1 to R4).
- Reference model and generated cases (`model/`, `tests/cases/`).
- RTL at full size (`rtl/`), with the self-checking testbench passing on
  the RTL, coverage above 90% at both levels, the mutant checks of both
  levels meeting their bars, every survivor killed, proved invisible
  (`tests/equiv/`) or argued (`runs/mutants.rst`), the reset cases of the
  verification plan each covered by a run, and a four-state reset check in
  Icarus (`tests/xcheck/`).
- The tile: GDS and views (`make tile-gds tile-views`), and its whole
  `signoff run`, which passes (`SIGNOFF PASS rtu_tile`, figures in
  `runs/signoff.csv`): bench, coverage, mutants, gate-level simulation,
  equivalence, crossings, timing in both modes at SS, TT and FF,
  electrical, DRC, the LVS trace, power and IR drop among them. The tile
  bench gained runs since (the reset cases); its bench passes, and the
  whole run was not repeated.
- The hand-off (`make handoff`, `doc/handoff.rst`) and the flat timing
  table (`make flat-table`, `doc/flat_timing.rst`, made from the previous
  RTL's final databases).
- CI passes in 14 min 7 s on a fresh clone of `3eab6b7` with an empty
  HOME (14 min 44 s on `6a9b734`), its parts side by side (28 min one after
  another). The `rebuild` bench run was lengthened after it (about 3 s
  against 1.3 s); CI was not run again on the landing commit.
- The project's own checks are written and have each been seen to fail on a
  wrong input: scan flush, scan-path proof, flat timing and insertion delay,
  floorplan targets, drop split, top feed points, spine track budget,
  mutant proofs.

Open (each miss is listed in `signoff/pending` with its figure):

- The top of the current RTL has no final database and no sign-off run.
  The rebuild is routed in detail with no violations (`11_detail_route.odb`,
  setup -95.4 ps at SS and hold -12.1 ps at FF on its own report); the
  threshold-voltage and timing ECO stages, the final database and the
  sign-off run were not reached in this session. `make signoff` continues
  from there.
- The read registers of banks 0, 1, 2, 6 and 7 lie 42 to 184 um from
  their banks, beside the crossbar's multiplexers, where the
  timing-driven placer put them; the floorplan check's limit of 20 um
  fails on them. A fence beside each far bank would move the wire from
  the bank to the multiplexers into the lane's cycle.
- M6 over the two middle node banks, where the crossbar's multiplexers
  sit in one cloud, holds more guides than tracks in 13,009 gcells after
  the repairs (`runs/top_read_registers.rst`). The multiplexers were not
  bound to their segments, which would spread the lanes along the whole
  spine rather than lower their number.
- The throughput goal: every lost tile frame is lost in the matcher, and
  no matcher reaches 2.0 on the workload's requests (`runs/throughput.rst`).
  Two matcher changes with bounds of 1.973 and 1.936 are proposed and not
  built.
- The tile and top are above their cell estimates.
- Top mutants 4 and 9 change only orders that the specification leaves
  free, so no test can see them, and 111 is argued invisible, not proved.
- Two t-max updates for one ray in consecutive cycles: the tile compares
  the second with the t-max from before the first is written, so with
  u1 < u2 < old the ray keeps u2 where the interface specification says
  the smaller value wins. The ray then sends more leaf requests than it
  needs, never fewer. Found by reading the tracker; the tile is signed off
  and was not changed.
- A race found by reading the intake and the root loader is fixed in
  `e7ca0ce`: a root load could start beside a ray accepted in the last
  cycle that the intake was open. The `rebuild` bench run now sweeps ROOT
  writes against ray accepts; on the RTL before the fix it fails on the
  bench's root-fetch rule.
- The rebuilt tile meets setup by 0.3 ps and hold by 4.0 ps at sign-off,
  which leaves no margin for the flat timing of the top.
- No `make signoff` from an empty build folder was run on the current
  commit. A whole build took about 5 h 20 min before the timing ECO,
  which adds about 70 min, and the rebuilt top's global route took 80 min
  where the earlier one took 34.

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
