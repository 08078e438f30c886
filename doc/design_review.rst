Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by reviewers who had no part in it. They worked concrete cases
through it (ordinary operation, limits and mode changes, and the area, track
and timing budgets) and reported only faults that they could show. A second
review of the corrected plan found six more cases (S1 to S6). No requirement
was eased. Every fix below is now in the specification, and every case has a
test or run that covers it. A later change to the architecture gets the same
review.

Model cases are the folders of the same name in ``tests/cases``, and bench
runs are the ``test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - O1
     - A node hits an internal child at 1.0 and a leaf at 2.0. Sending
       every hit leaf at once passes the leaf to the triangle unit before
       the internal child's subtree, which may hold a nearer hit.
     - Serious
     - A decision emits only the hit leaves ahead of the first hit internal
       child, and pushes the children after it, leaves included, in order
       (Specification, Traversal).
     - Model case ``order``, ``test=order``
   * - O2
     - Under full read load every bank reads every cycle, so a fill that
       needs the bank and the waiting tile's port can wait forever and
       never return its credits.
     - Serious
     - The fill feeder takes the bank and the tile's port for one frame
       ahead of any read, and forwards the beats as it writes them
       (Specification, Data flow).
     - ``test=misses`` with line conflicts and a watchdog
   * - O3
     - A pop from an entry of three children took one and kept no record
       of it, so a later restart could not find its threshold from stored
       data.
     - Serious
     - A pop writes the entry back without the children it took, and the
       entry keeps its stored distance. *R* counts the stored distance of
       every popped entry (Specification, Traversal).
     - Model case ``overflow``, ``test=overflow``
   * - O4
     - A t-max update for a slot and the slot's done record took different
       paths, so the slot could be reused before the update reached the
       tile, and the update then cut the new ray's t-max.
     - Serious
     - The release of a slot returns to the tile on the t-max path, behind
       any update (Specification, Data flow; Interface specification, t-max
       updates).
     - ``test=tmax``, with an update in the cycle of the done transfer and
       the slot reused at once
   * - O5
     - Event counters clocked by ``axi_clk`` missed events in the core
       cycles between its edges.
     - Minor
     - The counters count on ``clk`` (Interface specification, Registers).
       S5 replaced the read path.
     - ``test=regs``
   * - O6
     - At 2 nodes a cycle, a leaf port that takes one request a cycle
       allows one request for every two nodes, and the capacity argument
       did not count it.
     - Minor
     - One leaf request carries every leaf that a decision emits
       (Specification, Traversal).
     - ``test=workload``
   * - L1
     - A ray 12 levels deep loses the entries of b1 to b3. Its stack runs
       empty at a running maximum of 2.5, and the restart skips a1 (1.0),
       inside which the lost b2 (4.0) and b3 (3.0) lie.
     - Serious
     - None to the skip rule, which is required. The specification
       states which lost children are missed and that a child can be
       visited twice (Specification, Traversal).
     - Model case ``overflow``, which counts missed and repeated leaves
       against an unbounded stack, ``test=overflow``
   * - L2
     - A restart whose stack ran empty again left the lost flag set, so
       every later restart was the same and the ray never finished.
     - Serious
     - The lost flag clears when a restart begins, and *T* rises at every
       restart, so every ray finishes (Specification, Traversal).
     - Model case ``overflow``, a watchdog in every bench run
   * - L3
     - A core reset while the L1 owes beats. The credits granted after the
       reset overflow the fill buffer, a late beat reaches a new ray with
       the same tag, and a late t-max update cuts a new ray.
     - Serious
     - ``rst_n`` resets the whole core clock domain, so the L1 clears its
       credits and owed beats and the triangle unit forgets every slot
       (Interface specification, Resets).
     - ``test=core_reset``, with a fill and updates in flight
   * - L4
     - A root write or an AXI reset reloaded the root copies while a ray
       still waited for its first test, and that ray then traversed the
       new root.
     - Serious
     - The copies load only while ``ENABLE`` is set, ``ROOT_LOADED`` is
       clear and no ray is in flight (Interface specification, Root copies
       and intake).
     - ``test=axi_reset`` and ``test=rebuild``, with rays queued
   * - L5
     - ``rst_n`` falls in mid-cycle, and a handshake completes at the next
       edge, which is the edge that resets the logic behind the port.
     - Serious
     - Every port closes no later than the cycle in which its logic enters
       reset, from registered resets only, and the shortest reset pulse is
       given (Interface specification, Resets).
     - ``test=core_reset`` and ``test=axi_reset``, each with a transfer
       offered in the cycle of the reset
   * - B1
     - About 1,090 lane wires and 700 bus wires cross the centre cut, and
       only about 850 usable M6 tracks run east to west over the macro row.
     - Serious
     - The lanes also run on M6 over both tile rows, and every cut has a
       track budget (Floorplan and clocking, Track budget).
     - Global route of the top
   * - B2
     - Registering both sides of every tile port at the top, with output
       registers on the banks and hold buffers at every SRAM input, puts
       18,000 to 26,000 cells at the top against an estimate of 17,000.
     - Serious
     - Tile ports are registered inside the tile only, SRAM outputs drive
       the lanes directly, and SRAM clocks may lead within the skew limit
       (Specification, Tile interface; Floorplan and clocking, Pop loop and
       crossbar read, and Clock tree).
     - First synthesis cell count in ``runs/``
   * - B3
     - With 30% of visited nodes sending two leaves, one request for each
       leaf caps the rate at 1.67 nodes a cycle, below the target of 2.
     - Serious
     - A request carries the slot, the child base, the count and the
       indices of every leaf of one decision (Interface specification, Leaf
       requests).
     - ``test=workload``
   * - B4
     - The 180 L1 wires and the clock trunk need more than the 125 usable
       M7 tracks of a 12 um middle channel.
     - Minor
     - The L1 pins are spread above tiles 1 and 2, and the bus runs on M7
       over the north row and on M5 and M7 in the channel (Floorplan and
       clocking, L1 bus).
     - Global route of the top
   * - S1
     - A hierarchy is rebuilt at the same addresses. The node buffer still
       holds valid lines of the old hierarchy and returns old nodes.
     - Serious
     - Every valid bit is cleared whenever the root copies are loaded
       (Interface specification, Root copies and intake).
     - ``test=rebuild``
   * - S2
     - After a restart the threshold followed the running maximum during
       the re-descent. A child that shares its parent's near face then had
       an entry distance equal to the threshold and was dropped unvisited.
     - Serious
     - *T* is frozen at each restart while the running maximum *R* keeps
       rising (Specification, Traversal).
     - Model case ``overflow``, ``test=overflow``
   * - S3
     - A ray parallel to an axis has an infinite inverse direction, and the
       box test computes infinity minus infinity.
     - Serious
     - An infinite or NaN inverse direction becomes +1.0 and sets a
       parallel flag, and that axis only tests that the origin lies in the
       slab (Specification, Box test arithmetic).
     - Model case ``order``
   * - S4
     - Interleaved L1 beats of many fetches fill the two-node fill buffer
       with incomplete nodes, and every fetch hangs.
     - Serious
     - A fetch is issued only after a fill-buffer entry is reserved, so at
       most two fetches and eight beats are owed (Interface specification,
       Node fetch and node data).
     - ``test=misses``, with interleaved beats
   * - S5
     - A two-cycle path from running event counters could return a value
       that the counter never held.
     - Minor
     - No multicycle path is used, and every path between ``clk`` and
       ``axi_clk`` is timed at one core period (Specification, Clocks and
       resets; Interface specification, Registers).
     - ``test=regs``, timing sign-off
   * - S6
     - An asynchronous reset assertion reached synchronously reset logic
       without a timing check.
     - Serious
     - Both edges of each reset pass a two-stage synchroniser without
       asynchronous clear, and every reset and port closing comes from its
       output (Specification, Clocks and resets).
     - ``test=core_reset``, ``test=axi_reset``, crossings check

Node-bank read registers
------------------------

The crossbar read was changed after the RTL freeze: each node bank's read
data is registered beside the bank, and the lanes start one cycle later
(Floorplan and clocking, Pop loop and crossbar read). The change was
reviewed in the same way, by a reviewer who had no part in it and got the
requirements, the specification and the change. The reviewer found the four
cases below and worked the others in its brief (ray-term hold at lower and
upper tiles, misses, fills, root-copy loads, fill after read and read after
fill on one bank, the node-test counter, reset in mid-burst, scan shift, the
pop round trip, loop lengths and queue room) without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Lane from node bank 7 into tile 3, the worst sign-off path of the
       last routed top (-42.4 ps). A read register clocked with the
       registers (492 to 561 ps flat) launches about 87 ps later than the
       SRAM's data left it (SRAM clocked at 275 ps), so the lane would
       miss by about 130 ps. The reviewer proposed the register after each
       tile's multiplexer instead.
     - Serious
     - No change. The case takes the earliest SRAM clock of the top (a
       stack bank at 275 ps) for node bank 7, which the sign-off report of
       the last top clocks at 410 ps, with its data leaving the SRAM at
       650 ps. The read register, clocked with the top's registers (the
       crossbar's ``node_test_q`` at 460 ps in the same report), drives
       the lane from about 520 ps, some 130 ps earlier. A
       register after the multiplexers would leave the SRAM's access and
       the whole lane in one cycle, as before.
     - Setup at sign-off and ``make check-flat`` on the rebuilt top
   * - R2
     - A tile's request that follows a node test reaches the matcher one
       cycle later, so in some frames only the matcher's final step sees
       it, and two such tiles can no longer both be added in one frame.
     - Moderate
     - Measured instead of argued: the workload run reads 1.921 nodes a
       cycle with the change, against 1.9168 before. The frames that each
       cause loses are in ``runs/throughput.rst``.
     - ``test=workload``
   * - R3
     - SRAMs clocked with the registers that drive their inputs need 50 ps
       of hold at every corner, which a flop's 34 to 43 ps clock to output
       at FF does not give. About 670 inputs need one or two delay cells.
     - Minor
     - Accepted. The SRAMs stay inside the registers' spread rather than
       ahead of it, since the flat skew limit leaves no room below the
       registers. The clock-tree and route-repair stages repair hold at
       the SRAM inputs.
     - Hold at sign-off
   * - R4
     - The specification still gave 4 cycles from a tile's answer to its
       burst, and the ray terms with beat 0 and beat 1. A testbench written
       from it would flag every burst.
     - Minor
     - Fixed in the same change (Specification, Tile interface; Floorplan
       and clocking).
     - Top-level smoke test with the tile stand-in, bench
