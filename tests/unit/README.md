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
| `test_tile.py` | Leaf and done records of a whole tile against `traverse.traverse`, in three scenes and three bench settings; `--rays N` builds the tile with `RAYS_PER_TILE = N` |
| `lint_tile.sh` | Verilator `--lint-only -Wall` and Yosys `read_slang` on the tile's files |
| `size_tile.sh` | Rough synthesis with Yosys and ABC against the ASAP7 RVT SS Liberty, timed by OpenSTA at 1000 ps; `--flat` flattens the tile before ABC, `--rays N` sets the tile's size |

The tile testbench (`tile_tb.sv`) plays the top's side of the tile
interface. It loads the root copy, starts rays into free slots, grants one
request a frame, serves reads with node bursts or one-cycle misses, sends
some bursts of another node on the same line, runs fills through fetch
grants, places each burst's ray terms anywhere in their window, models the
stack bank with the SRAM's one-cycle read, and takes records with one cycle
of `out_ready` followed by two idle cycles, as the top's merge does. The
settings of each run (burst latency, miss and mismatch rates, how often
records are taken, t-max updates) are listed in `test_tile.py`.

`icg_model.sv` is a behavioural model of the ASAP7 clock-gate cell for
simulation only.
