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

## Resident workloads

These cases measure the node-test rate when every node that the rays visit stays in the node buffer, on trees built so that each ray visits almost every node. The rate then depends only on the tiles, the matcher and the banks. `resident_cases.py` writes the cases with the reference model, and `resident.sh` runs them on the top-level testbench's `test=workload` run with the frame monitor bound in.

### Shape of a case

The tree is 4-ary and is built breadth first. The root's four children and every full level below them come first. When the node count does not fill the last level, that level's groups hang under parents drawn at random from the level above. The 96-node shape therefore holds the three full levels below the root (84 nodes) and three groups of four under three third-level nodes. The 340-node shape holds four full levels.

| Property | Value |
| --- | --- |
| Root box | centred on the origin, 40 to 80 units on each axis, drawn from the seed |
| Child group | the four children of an internal node, 256 bytes from a 256-byte boundary |
| Group placement | alternately on banks 0 to 3 and banks 4 to 7 (`--low-share 0.5`), each group on the next free line of its half, from byte address 0x10000 |
| Root | line 63 of bank 0, which no group takes (rays test the root from the root copy) |
| Child box | 90% to 100% of the parent's box on every axis (`--cover 0.9 1`), one child flush with each face of the parent |
| Bottom nodes | four children each, of which a share (`--leaf-share`, 1/8 by default) of all bottom child slots are leaves and the rest empty children with planes |
| Leaf records | from 0x18000, outside the node lines, since the RTU never reads them |
| Rays | 1,000, aimed at the middle fifth of the root box (`--aim 0.2`), half of them starting inside it and the rest 3 half-widths of its longest axis from its centre (`--distance 3 3`), t-max +infinity, no zero direction component |
| Varied rays | the `spread` set's second family: aimed at the middle twentieth (`--aim 0.05`), outside starts 1 to 2.5 half-widths from the centre (`--distance 1 2.5`), 5% with a t-max drawn from 0 to 500 (`--finite-tmax 0.05 500`), 2% of direction components zero (`--parallel 0.02`) |

A node at byte address *A* lives in bank *A*[8:6], line *A*[14:9], so with this placement every node has a line of its own and every bank holds the same number of nodes to within one. With the default rays every ray visits every node (97 node tests a ray for 96 nodes); the varied rays make slightly fewer (94 to 96 a ray for 96 nodes, 330 to 337 for 340), since a ray with a zero direction component or a short t-max misses some boxes. No ray overflows its stack ring (at most 4 entries). The generator checks the unique lines, the ring and the leaf port's limit of 0.5 leaf requests a node test, and it writes the case's facts to `resident.txt` in the case folder. The first line of every file that it writes gives the command that wrote it.

### Rays in order and copies of one ray

Two other kinds of case keep the node tests of the whole pass spread evenly over the banks, as the balanced resident workloads of the specification do (Specification, Size and throughput), while the rays that start together ask for the same banks:

| Option | Case |
| --- | --- |
| `--same-ray` | the 4-ary tree above with every ray a copy of the first one under its own ID, so that every ray visits the same nodes in the same order (busiest bank 0.1237 of the node tests on 96 nodes, 0.1262 on 340) |
| `--shape chains --ray-order chains` | eight chains of nodes, one a bank, under a root and four nodes that each hold two chain heads on one line of banks 0 to 3. Every chain node has one child, the next node or at the bottom a leaf, whose box of 8 units a side sits at the centre of one octant of the root box. The chains on banks 0 to 3 are two nodes shorter (41 and 43 nodes for `--nodes 340`), so that each bank serves 5,375 of the 44,000 node tests (0.122). Each ray starts within the middle half of a leaf box and ends inside it, so it tests the root, its chain's pair node and the whole chain. The first eighth of the rays takes chain 0, the next chain 1, and so on |
| `--shape chains --ray-order drawn` | the same tree with each ray's chain drawn at random |

The `order` set of `resident.sh` runs two seeds of each: the chains in both orders at 340 nodes, and copies of one ray with both families of rays on 96 and 340 nodes. With copies of one ray the two families differ only in the ray that is copied.

### Running

Run the script from anywhere in the checkout and name a build folder of your own:

    tests/throughput/resident.sh [-r REVISION] [-s "16 32"] [-j JOBS] [-c main|study|all|spread|order] [-n SEEDS] [-f FIRST] [-t "96 340"] BUILD

| Option | Default | Meaning |
| --- | --- | --- |
| `-r` | `HEAD` | revision whose `rtl/`, `tb/`, `designs/` and `tests/cases/` are exported with `git archive` |
| `-s` | `16 32` | values of `RAYS_PER_TILE`; each gets its own copy of the sources with `rtl/rtu_pkg.sv` changed and its own bench |
| `-j` | 4 | bench runs at a time |
| `-c` | `main` | `main`: four seeds of the 96-node shape and two of the 340-node shape; `study`: two seeds each of a bank imbalance (`--low-share` 0.625, 0.75, 1), of 24, 48 and 192 nodes, and of leaf shares 1/32, 1/16 and 3/16; `all`: both; `spread`: many seeds of the balanced shapes, each with both families of rays; `order`: the chains and the copies of one ray above |
| `-n` | 32 | `spread`: seeds a shape |
| `-f` | 1 | `spread`: first seed |
| `-t` | `96 340` | `spread`: node counts of the shapes |

The script writes the cases from the checkout's model, a few at a time, builds the bench as `run.sh` does (Verilator on 3 threads, the sign-off defines), and runs `+test=workload +case=NAME +cases=BUILD/cases` with the sign-off plusargs on every case and on the project's own `workload` case. It then runs `frame_table.py` on every run and prints one table. Each build takes about 80 s. A run of the 96-node shape takes 12 s to 25 s and one of the 340-node shape 40 s to 80 s, so the `main` set at two sizes takes about 7 min and `all` at three sizes about 18 min.

You can write a single case by hand, for example:

    tests/throughput/resident_cases.py --out BUILD/cases --nodes 340 --seed 3

| Path under BUILD | Contents |
| --- | --- |
| `cases/NAME/` | the case files and `resident.txt` |
| `src/`, `raysN/src/` | the exported sources, and the copy for `RAYS_PER_TILE` = N |
| `raysN/obj/bench` | the bench with the frame monitor and the slot monitor bound in |
| `raysN/NAME/` | `run.log`, `frames.trace.gz`, `slots.trace.gz`, `frames.txt` (the frame table), `table.rst`, `seconds` |
| `generate/` | the generator's log of each case |
| `results.txt` | one row a run |
| `ranges.txt` | for each shape and size, the lowest and highest figures over its seeds and the seed of the lowest |

The script ends with `PASS` when every bench run passed and every frame table added up.

### Windows and columns

The figure is the bench's own: node tests counted by `NODES` between its two reads, from the done record of the first eighth of the measured pass's rays to the offer of the pass's last ray (or the done record of seven eighths, if that comes first). With 1,000 rays a case, that window lasts about 40,000 cycles for 96 nodes and 140,000 cycles for 340 nodes at 16 rays a tile.

`slot_monitor.sv` logs the slots that the intake holds and the rays that are still traversing whenever either changes. `resident_table.py` reads both traces:

| Column | Meaning |
| --- | --- |
| node tests a cycle | the bench's `FIGURE nodes_per_cycle` |
| window cycles | the bench's steady window |
| slots held | share of the window's cycles in which every slot is held |
| rays traversing | mean number of rays neither free nor done in the window |
| banks a tile asks | mean number of banks in a requesting tile's phase 2 mask |
| 10,000-cycle stretches | lowest and highest rate of the whole 10,000-cycle stretches of the window, and their count |
| after the fill | rate over the 10,000 cycles that follow the first cycle of the measured pass in which every slot is held, with the share of those cycles in which every slot stays held and the banks a tile asks |
| frames without a node test, the same after the fill | frames of the window, and of the 10,000 cycles after the fill, in which no tile made a node test. The matcher makes at least one a frame while some tile asks for a bank or a root test (the frame floor proof of `tests/equiv`), so a frame counted here is one in which no tile asked. The project's `workload` case counts some after the fill, because its measured pass ends within those 10,000 cycles |
| maximum matching | node tests a cycle if a maximum matching of the sampled requests had paired the tiles (the frame table's bound over the bench's window cycles) |
| lost in the matcher, lost elsewhere | the frame table's classes of the tile frames without a node test |

Note that the rays of a measured pass start within a few hundred cycles of each other and then ask for the same banks in step for a while, so the stretch after the fill reads lower than the bench's window. The maximum-matching bound is divided by the window's cycles while the frames can cover up to three cycles more, so on a short window it can read slightly above 2.0 (2.0004 on 7,802 cycles).

### Limits

- The bench's watchdog fails a run in which no ray is accepted and no leaf, done record or fetch moves for 5,000 cycles. At 16 rays a tile a case of 96 nodes without leaves trips it at the start of the measured pass, because every ray is still traversing. Keep at least 1/32 of the bottom slots as leaves.
- The bench measures at most 1,000 rays of a case, so the generator writes no more.
- Banks 0 to 3 hold at most 63 groups, because the root takes line 63 of bank 0, and banks 4 to 7 hold 64. A case with every group on banks 0 to 3 therefore holds at most 252 nodes.
