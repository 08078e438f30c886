# Tile unit tests

These tests check the hardened tile (`rtu_tile`) and its arithmetic on their
own, before the top level's testbench sees them. Run them from the
repository's root or from this folder. Every script writes its builds and
results under `build/tile_rtl/` and ends with a line `N passed, N failed`
(the lint and size scripts print their own verdict). They need the
reference model in `model/` at run time, and fail if it is missing.

| Script | What it checks |
| --- | --- |
| `test_arith.py` | The setup difference and product (RZ) and the near and far plane units (RD, RU) against `fp24.sub`, `fp24.mul` and `fp24.plane`, on corner cases and 200,000 random vectors |
| `test_sort.py` | The child order against the model's sort by (entry distance, child index), with many ties |
| `test_tile.py` | Leaf and done records of a whole tile against `traverse.traverse`, in three scenes and three bench settings; `--rays N` builds the tile with `RAYS_PER_TILE = N` (default: the package's value) |
| `lint_tile.sh` | Verilator `--lint-only -Wall` and Yosys `read_slang` on the tile's files |
| `size_tile.sh` | Rough synthesis with Yosys and ABC against the ASAP7 RVT SS Liberty, timed by OpenSTA at 1000 ps; `--flat` flattens the tile before ABC, `--rays N` sets the tile's size |

The tile testbench (`tile_tb.sv`) and the tile's sign-off bench
(`tile_bench.sv`) share the top's side of the tile interface in
`tile_host.svh`, which you compile with `-I tests/unit`. It loads the root
copy, starts rays into free slots, grants one request a frame from requests
read at the earliest edge the interface allows, serves reads with node
bursts or one-cycle misses, sends some bursts of another node on the same
line, runs fills through fetch grants, places each burst's ray terms
anywhere in their window, models the stack bank with the SRAM's one-cycle
read, and takes records with one cycle of `out_ready` followed by two idle
cycles, as the top's merge does. It reports a grant that is not answered
exactly three cycles later, an answer for an idle ray or the wrong bank, and
a freed ray that does not come back three cycles after its release. It also
reports `req_root` low while a read or fetch request is up and a ray that it
started six or more cycles earlier still waits for its first root test.
`tile_tb.sv` writes the records to a file that `test_tile.py` compares with
the model, and lists the settings of each run (burst latency, miss and
mismatch rates, how often records are taken, t-max updates).
`tile_bench.sv` checks the records against the cases that
`make_tile_cases.py` writes into `tests/cases/tile_*`, and ends with
`BENCH PASS`. With `+then=NAME` it resets the tile and runs a second case,
with `+reset=N` it resets the tile at cycle N with rays in flight and runs
the case again, and with `+early=1` it loads the root copy and starts the
first ray in the first cycles that the top could after each reset.
Its runs are the extra bench of `signoff/rtu_tile.toml`.

`icg_model.sv` is a behavioural model of the ASAP7 clock-gate cell for
simulation only.
