# Top-level smoke test

This test runs the top level `rtu` with a behavioural stand-in for `rtu_tile`, so that you can check the top's own logic without the real tiles. The stand-in registers every tile port on both sides, as the tile interface requires, and reports a protocol error when a grant, burst or ray-term transfer breaks the rules of the tile interface.

Run it from the project root:

    tests/top_unit/run.sh

The script builds the test with Verilator under `build/top_rtl/smoke/` and prints `SMOKE PASS` when every check holds.

## What the test covers

| Step | Checks |
|---|---|
| Registers after reset | `CTRL`, `STATUS`, `ROOT`, counters and an unlisted address read 0 |
| Root load | `ROOT` low bits read 0, the fetch uses tag 0, every tile holds the root node |
| Rays | 48 rays with parallel axes, negative and infinite t-max, each tile's ray terms and t-max compared with a reference conversion |
| Node buffer | misses, fills, buffer hits and beat-0 mismatches on aliased lines all occur |
| Merge | one leaf request and one done record a ray, done after the leaf, slot field filled in |
| t-max updates | after a leaf request and in the cycle of the done transfer, applied to the ending ray only |
| `ROOT` written with rays in flight | old rays finish on the old root, the copies reload, later rays use the new root |
| Register reset | `CTRL` and `ROOT` return to 0, `ROOT_LOADED` clears, counters keep their values |
| Core reset with rays in flight | ports close, `STATUS` and counters read 0, 8 credits, reload |
| Counters | `RAYS_IN`, `RAYS_DONE`, `NODES`, `LEAVES` and `FETCHES` match the bench's own counts |

The L1 model answers with random latency, interleaves the beats of both outstanding fetches and holds at most 8 credits. The triangle-unit model drops `leaf_ready` and `done_ready` at random.

## Options

| Plusarg | Effect |
|---|---|
| `+visits=N` | Each ray reads N nodes across all eight banks, and the test reports the node-test rate in its best window of 512 cycles as `FIGURE nodes_per_cycle` |
| `+trace` | Prints register accesses, fetches and ray starts |
| `+verilator+seed+S` | Changes the random stalls and latencies |
