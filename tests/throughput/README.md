# Frame loss monitor

The workload figure counts node tests against the capacity of the eight tiles, one node test a tile every frame of 4 cycles. This monitor tells you where the other tile frames go. `frame_monitor.sv` is bound into `rtu` in the top-level testbench, follows each tile's frame from the requests that the matcher samples to the burst on the tile's lane, and gives every frame exactly one class. `frame_table.py` keeps the frames of the bench's steady window, checks them against the bench's own node count and prints the table.

## Running

Run the script from anywhere in the checkout:

    tests/throughput/run.sh [worktree | REVISION]...

Each argument names the sources to measure. `worktree` (the default) is the checkout as it stands, and a revision is exported with `git archive` into its own build folder, so the checkout is not touched. For each one the script builds the sign-off bench (`tb/rtu_tb.sv` with the SRAM models, the behavioural clock gate of `tests/unit` and the monitor) with Verilator and the defines and warning options of the sign-off build, on 3 threads, and runs `+test=workload` with the sign-off plusargs (`+verilator+seed+1 +period_ns=1`). A run takes about a minute to build and a few seconds to simulate.

Builds go to `build/throughput/NAME/`, or under `$THROUGHPUT_BUILD` if you set it. Each holds `run.log` (the bench's log), `frames.trace` (one line a tile frame) and `table.rst` (the table as an RST list table). The script prints each step, the bench's figures and the table, and ends with `PASS` or `FAIL`.

## Frames

The matcher samples the tiles' requests in phase 2 of a frame and issues the grants at the end of phase 3. The tile answers in the next frame, and the burst of that grant starts one frame later still (lane first beat in phase 1 before the node-bank read registers, phase 2 with them). A tile frame is one burst slot of one tile. Its class is decided from the requests and matcher state of two frames earlier and from what the lane carried.

| Step | Signals read | Phase |
| --- | --- | --- |
| Tile state behind the requests | `u_scheduler.waiting_read`, `waiting_root`, `waiting_fetch` less `chosen`, the tile's `room`, `u_tracker.state` | 1 |
| Requests | `req_mask`, `req_root`, `req_fetch` | 2 |
| Plan | `u_matcher.sample_q`, `usable_q`, `excluded_q`, `final_match`, `matched`, `bank`, `root_q`, `fetch_q`, `draft_q` | 3 |
| Grant | `grant_valid`, `grant_kind` | 0 of the next frame |
| Burst | `u_xbar.run_next`, then `xbar_valid`, `xbar_first`, `xbar_kind` and `u_xbar.node_test` on the lane | 3 of the next frame, then the frame after |

## Classes

The first rule that holds gives the class.

| Class | Rule |
| --- | --- |
| Node test: read | `u_xbar.node_test` in the slot, from a read |
| Node test: root test | `node_test` from a root-test burst |
| Node test: fill burst | `node_test` from a fill |
| Miss burst | a read whose lane kind is 3 (line invalid) |
| Mismatch burst | a read of a valid line without `node_test` (beat 0 holds another node) |
| Root-copy load | a root-copy load burst |
| Fetch grant | a fetch grant, which sends no burst |
| Grant not answered | a read or root grant that the tile did not answer |
| A requested bank left free | no grant, and a bank that the tile requested is held by no tile |
| Every requested bank taken | no grant, read requests, and every bank requested is held by another tile's match or blocked for the fill |
| Only a fetch waits | no grant, no read or root request, `req_fetch` high |
| Requests held back | no request, rays waiting, `room` low (the tile's queue has too few free entries) |
| No ray waiting, none in flight | no request, no ray waiting, every ray free or done |
| No ray waiting, rays in flight | no request, no ray waiting, some ray busy or waiting for a pop |
| Unexplained | anything else: a burst without its grant, a tile taken out of the matching without a grant |

A frame that a core reset crosses is left out.

## Checks

The script fails when any of these does not hold:

- The monitor finds no error: every tile's phase 2 requests follow its waiting rays and `room`, the matcher's sample equals the phase 2 masks, every grant equals the matcher's plan, and every burst starts in the same phase.
- `NODES` equals the count of `node_test` pulses at one fixed delay on every edge of the run (5 edges).
- The bench's two reads of `NODES` that bound its steady window are found, and their values differ by the bench's count.
- The frames kept are exactly those whose node test `NODES` counts between the two reads, every kept frame has all eight tiles, and the frames fill the window's cycles.
- The classes add up to all kept tile frames, and the three node-test classes add up to the bench's count.

## Bounds

After the table the script prints what a different matcher could have paired on the same sampled requests (the phase 2 masks less blocked tiles and banks), counted on top of the matcher's own pairs in every frame of the window:

| Line | Meaning |
| --- | --- |
| every waiting tile on a free bank | each unpaired tile, in index order, takes a free bank that it asks for |
| one tile a frame served over a moved holder | the first unpaired tile that can be served takes a free bank, or a bank whose holder moves to a free bank that the holder also asks for |
| every such tile | the same for every unpaired tile |
| a maximum matching | a maximum bipartite matching of the same requests |
| augment steps that served no row | steps of the draft (phases 0 and 2) that chose a waiting row without a route while a later waiting row had one |

These counts hold the requests fixed. A tile served earlier changes the requests of later frames, which the counts do not model, so read them as bounds for one frame at a time.
