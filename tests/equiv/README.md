# Equivalence proofs of mutants

Some mutants of the sign-off mutant check change nothing that an input at the ports can see, and the sign-off tool's own proof does not settle them within its time limit. `prove.py` proves those with Yosys and ABC on the unit that holds the mutant. It also proves a property of the specification that one visible mutant breaks where the bench cannot observe it (below). Run it from the project's root:

    tests/equiv/prove.py                  # every proof, about 10 minutes
    tests/equiv/prove.py "rtu_tile 26"    # one proof
    tests/equiv/prove.py --keep ...       # keep the work folders

For each proof the script copies the unit's source into a temporary folder outside the repository and makes the mutation there as an exact text edit. It renames the mutated module, builds a miter of the original and the copy, and proves that the miter's output never rises. It then builds a control, a similar change that is visible, and that control must give a counterexample. This shows that the miter can see a difference. The script prints a line for each step and ends with `PASS`, or with `FAIL` and a nonzero exit when a proof is not found, a control shows no difference, a tool is missing or an edit no longer matches the source. It needs `yosys` with the slang frontend and `yosys-abc`.

| Proof | Mutant | Unit and miter | Control |
|---|---|---|---|
| `rtu 99` | `rtu_sort4`: `sorted_valid` stuck at 1 | `rtu_box_tester`, every output (`box_tester_miter.v`) | `sorted_valid` stuck at 0 |
| `rtu 102, bank pins` | `rtu_node_buffer`: bank 2 address bit 4 inverted at the SRAM's pins | node buffer, bank 2's SRAM and read register, everything the top sees (`node_bank_miter.v`) | bit 4 inverted for reads only |
| `rtu 102, register pin` | the same bit inverted at the register's output, so that its hold path sees it too | node buffer against the original with bank 2's address reordered (`buffer_miter.v`) | the original's own address order |
| `rtu 102, word order` | | bank 2's SRAM and read register with the reordered address against the plain bank (`bank_order_miter.v`) | the order applied to reads only |
| `rtu 112` (property) | `rtu_matcher`: the pick of the next fetch taken in every phase but phase 2 | matcher, fetch turns (`fetch_turns.v`): the unchanged matcher must keep the property, and the mutant is the control | the mutant |
| `frame floor` (property) | | matcher, one node test a frame (`frame_floor.v`): the unchanged matcher must keep the property | the last stage without its move of a waiting tile onto a free bank |
| `rtu_tile 26` | `rtu_plane`, far plane: `offset[2]` stuck at 1 as the condition of the trailing-zero count | far-plane unit fed by `rtu_plane_setup` (`plane_miter.v`) | `offset[0]` left out of the count |
| `rtu_tile 99` | `rtu_box_tester`: `next_tag[1]` inverted in every cycle without a beat 0 | box tester's ring reads, bursts on the frame grid (`ring_miter.v`) | the same mutant with beat 0 in any cycle |

One proof is of a property, not of an equivalence. Mutant 112 changes only which tile gets a fetch grant and when, which the bench cannot see at the ports, but it breaks the turns of fetch grants that the specification states (Specification, Tile interface, Requests and grants). `fetch_turns.v` drives the matcher with free requests, fills and free fill-buffer entries, and the frame counter of the top, and its output rises when a tile that asks to fetch in every frame, with no root request and no fill or root-copy load for it, sees the other tiles take more than 13 fetch grants before its own (`TURN_LIMIT`). The unchanged matcher must keep the output low (printed as `holds`), and the mutant must raise it (`fails`). With `TURN_LIMIT` at 12 the unchanged matcher fails too, so 13 is the matcher's bound.

The frame floor is the basis of the lower end that the specification gives for every balanced resident workload (Specification, Size and throughput). `frame_floor.v` drives the matcher with free requests, fills and free fill-buffer entries, and the frame counter of the top, and its output rises in phase 0 of a frame when a tile that tests no root, fetches nothing and gets no fill asked in phase 2 for a bank that the fill leaves free, and no tile received a read grant of a bank that it asked for; when two read grants name the same bank; or when a tile that asked for a root test without a fill received no root grant. It holds the requests at zero from each core reset to the first phase 3 after it, as the tiles ask for nothing then, which lets that phase 3 draw the matcher's draft again from empty requests (the reset does not clear the draft). So that an induction of 12 steps proves it, the output also rises when, with the requests let through, the draft pairs a tile with more than one bank or a bank with more than one tile, or when in phase 0 or 2 the matcher's free banks (`open_q`) are not exactly those that the draft leaves; the script exposes `draft_q` and `open_q` of the matcher for this. Property-directed reachability and 40-step induction gave no verdict within their limits on the property without that invariant. The control removes the move of the first waiting tile onto a free bank from the last stage, and fails in frame 8.

Every proof starts from all registers and memories at zero, as the sign-off tool's own proofs do, and holds `scan_en` at 0. The clock gates are modelled by `tests/unit/icg_model.sv`, and the clock toggles at every solver step, except on the plane, fetch-turn and frame-floor units: they have one clock, and the two matcher checks read nothing behind the matcher's clock gate, so there each solver step is one clock cycle. The node-bank SRAM is `tb/models/fakeram_256x128.v`, the sign-off configuration's model. A proof shows that the miter's output stays low, by signal correspondence and property-directed reachability (`&scorr`, `pdr`), or by a bounded check and an induction of the same depth (`bmc3`, `ind`), 40 frames but 12 for the frame floor.

Three proofs rest on more than the miter itself.

- Mutant 102 at the register's output inverts bit 4 on beats 0 and 2 of every frame, because the register's hold path reads the inverted bit. The two-part proof shows that the mutated buffer drives bank 2 with the original's address reordered, and that a bank behind that reordering reads back what a plain bank does for any sequence at its pins. Together they cover the mutant. The bank-pins proof covers the reading in which only the SRAM sees the inverted bit.
- `rtu_tile 26` drives the plane unit from `rtu_plane_setup` with a free *d* and *s* that are held, and a free offset in every cycle. This is how the box tester holds a node's axis constants while the offsets of its children pass. Every constant then agrees with *d* and *s*, as it does in the tile.
- `rtu_tile 99` lets beat 0 arrive only at the start of a frame, because every burst of the top takes a whole frame (Specification, Tile interface and Data flow). The frame counter restarts from any phase at each reset. The miter compares what the rest of the tester reads of the ring and the tags: the node's facts taken from the ring at stages 11 and 14, and bit 0 of every tag. Nothing else reads the ring, the tags or `next_tag`, so equal reads mean equal outputs. The control shows that the mutant is visible when beat 0 may arrive in any cycle.
