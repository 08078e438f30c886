Waterline-RTU specification
===========================

Waterline-RTU is the ray-traversal unit of a desktop GPU's ray-tracing core.
It steps rays through a 4-wide bounding-volume hierarchy (BVH) and sends the
leaves that each ray reaches, nearest first, to the triangle unit. It is
built as eight identical hardened tiles (``rtu_tile``) around a top level
(``rtu``) that holds the 20 SRAMs, the node crossbar and the external ports.
The core clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) on ASAP7.
The ports and registers are specified in :doc:`interface`.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - Levels
     - ``rtu`` (top), ``rtu_tile`` (hardened tile)
   * - Clocks
     - ``clk`` (1.0 GHz), ``axi_clk`` (500 MHz)
   * - Resets
     - ``rst_n`` (core), ``axi_rst_n`` (registers), both active low
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``RAYS_PER_TILE`` in ``rtu_pkg``, 16 to 32
   * - Throughput figure
     - ``FIGURE nodes_per_cycle X`` from the workload run

Data flow
---------

A ray enters on the ray stream. The slot allocator gives it a free slot in
the tile with the fewest rays in flight (lowest tile index on a tie, lowest
free ray index within the tile). Its terms are converted to FP24 and written
into the ray-state bank of that tile's pair, and the tile is told to start
the ray at the root.

Inside a tile a ray waits for a node, waits for a pop, is being tested, or
has finished. For each node the tile receives the node's four beats through
the crossbar and the ray's terms from its ray-state bank. The box tester
tests one child box a cycle, so a node takes four cycles. The descent
controller sorts the hit children and makes the ray's next decision in one
cycle. The root node comes from the tile's own root copy, so every ray's
first test needs no node-buffer bank.

The node buffer is a cache of recently visited nodes in eight banks. A node
at byte address *A* lives in bank *A*\ [8:6], line *A*\ [14:9]. A node
carries its own address in beat 0, which serves as the line's tag, and each
line has a valid bit in flip-flops. A read of an invalid line is a miss at
once; a read of a valid line whose beat 0 holds another address is a miss
found by the tile. A missing ray asks for a fetch, which is issued when one
of the two fill-buffer entries is free. The fill feeder collects the fill's
four beats, then takes the line's bank and the waiting tile's port for one
frame, ahead of any read, writes the line and forwards the beats to the tile
in the same frame, and returns the credits. A ray therefore never reads its
line again after a miss.

Leaf requests and ray-done records leave each tile in order through one
queue. The top merges the eight queues round-robin onto the leaf and done
ports, and offers a ray's done record only after its leaf requests have been
accepted. t-max updates, and the release of a slot after its done transfer,
return to the tile on one ordered path.

Node format
-----------

A node is 64 bytes at a 64-byte aligned address, read as four 128-bit beats.
Children are stored contiguously: child *i* is at (child base) + 64 x *i*,
whether it is a node or a leaf record.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:0
     - Child base (bits 5:0 zero)
   * - 0
     - 39:32, 47:40, 55:48, 63:56
     - Type of child 0, 1, 2, 3: 0 empty, 1 internal node, 2 leaf (3 is
       taken as empty)
   * - 0
     - 95:64
     - The node's own address
   * - 0
     - 127:96
     - Zero
   * - 1
     - 31:0, 63:32, 95:64
     - Origin x, y, z (FP32)
   * - 1
     - 103:96, 111:104, 119:112
     - Scale exponent x, y, z, two's complement: planes are 2^e apart
   * - 1
     - 127:120
     - Zero
   * - 2
     - 47:0
     - Child 0 planes: bytes lo x, lo y, lo z, hi x, hi y, hi z from bit 0
   * - 2
     - 111:64
     - Child 1 planes, same order
   * - 3
     - 47:0, 111:64
     - Child 2 and child 3 planes

All other bits are zero. The plane of a child at offset *q* (0 to 255) on
axis *a* lies at origin\ *a* + *q* x 2^e\ *a*.

Box test arithmetic
-------------------

FP24 is defined in :doc:`interface`. An exponent field of 0 is zero, and
every zero that the RTU produces is +0. Each operation below is exact and
then rounded once, in the mode given: toward zero (RZ), toward minus
infinity (RD) or toward plus infinity (RU). A result too large for FP24
becomes the largest finite value of its sign (exponent 254, fraction all
ones), so an exponent field of 255 is never produced. A result whose
rounded value, with an unbounded exponent, is below the smallest normal
(2^-126) in magnitude becomes +0.

Conversion from FP32 takes the upper 15 bits of the fraction and rounds in
the mode given. A zero or subnormal FP32 value becomes +0. An infinity or NaN
becomes the largest finite FP24 of its sign, except where the table below
says otherwise.

.. list-table::
   :header-rows: 1

   * - Step
     - Where
     - Operation
   * - Ray origin *o*\ :sub:`a`
     - intake
     - FP32 to FP24, RZ
   * - Inverse direction *k*\ :sub:`a`
     - intake
     - FP32 to FP24, RZ. An infinity or NaN becomes +1.0 and sets the ray's
       parallel flag *p*\ :sub:`a`.
   * - t-max
     - intake and updates
     - FP32 to FP24, RU. Any value with the sign bit set becomes +0,
       including -0, -infinity and a NaN with the sign bit set.
   * - Node origin *n*\ :sub:`a`
     - tile
     - FP32 to FP24, RZ
   * - Difference *g*\ :sub:`a`
     - tile, once a node
     - *n*\ :sub:`a` - *o*\ :sub:`a`, RZ
   * - Start *d*\ :sub:`a`
     - tile, once a node
     - *g*\ :sub:`a` x *k*\ :sub:`a`, RZ
   * - Step *s*\ :sub:`a`
     - tile, once a node
     - *k*\ :sub:`a` x 2^e\ :sub:`a`, exact apart from the range limits
   * - Near plane *t*\ :sub:`near,a`
     - tile, each child
     - *d*\ :sub:`a` + *q* x *s*\ :sub:`a`, RD, with *q* = lo\ :sub:`a` if
       *k*\ :sub:`a` is +0 or positive, else hi\ :sub:`a`
   * - Far plane *t*\ :sub:`far,a`
     - tile, each child
     - *d*\ :sub:`a` + *q* x *s*\ :sub:`a`, RU, with the other offset

The product *q* x *s*\ :sub:`a` is exact, and the sum is rounded once.

A child is hit when its type is internal or leaf, and:

* for each axis with *p*\ :sub:`a` set, *t*\ :sub:`near,a` <= 0 <=
  *t*\ :sub:`far,a` (the ray lies inside that slab); such an axis sets no
  limit below;
* entry <= exit, where entry is the largest of +0 and *t*\ :sub:`near,a` of
  the other axes, and exit is the smallest of the ray's t-max and
  *t*\ :sub:`far,a` of the other axes;
* after a restart, entry is greater than the ray's restart threshold.

The entry distance of a hit child is its entry value, an FP24 that is +0 or
positive. Comparisons are exact comparisons of the values.

Traversal
---------

The hit children of a node are sorted nearest first by entry distance, ties
by child index. A decision then does the following:

1. It emits, as one leaf request, the hit leaves that come before the first
   hit internal child in that order (every hit leaf, if no internal child is
   hit).
2. If an internal child is hit, the ray descends into it. The children after
   it in the order, leaves and internal nodes alike, are pushed as one stack
   entry, if there are any.
3. If no internal child is hit, the ray pops; with an empty stack it restarts
   if the lost flag is set, and finishes otherwise.

A stack entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25:0
     - Child base, address bits 31:6
   * - 28:26, 31:29, 34:32
     - Remaining children in order, each {type bit (1 internal, 0 leaf),
       index[1:0]}, the first in bits 28:26
   * - 36:35
     - Number of remaining children, 1 to 3
   * - 59:37
     - Stored distance: the entry distance of the first child at push time
       (FP24 bits 22:0, sign omitted)
   * - 63:60
     - Zero

A pop reads the top entry, emits as one leaf request the leaves before its
first internal child, and descends into that child. If children remain after
it, the entry is written back without the ones taken; it keeps its stored
distance. An entry with no internal child is emitted whole and removed, and
the ray pops again in its next decision.

Each ray's stack is a ring of 8 entries in its tile's stack bank (word =
ray x 8 + entry). A push onto a full ring overwrites the oldest entry and
sets the lost flag. The ancestor tracker keeps, for each ray:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Rule
   * - Stack pointer
     - 3
     - Ring position of the next push
   * - Entry count
     - 4
     - 0 to 8
   * - Lost flag
     - 1
     - Set by a push onto a full ring; cleared when a restart begins
   * - Bottom owner
     - 26
     - Address of the node that pushed onto an empty stack
   * - Restart ancestor
     - 26
     - Copy of the bottom owner, taken at a loss while the lost flag is clear
   * - Running maximum *R*
     - 23
     - Largest stored distance of any entry popped and entry distance of any
       child descended into from a box test; 0 at the ray's start
   * - Restarted flag and threshold *T*
     - 1 + 23
     - At a restart *T* takes the value of *R* and the flag is set

A restart clears the lost flag, sets *T* and descends into the restart
ancestor again. While the restarted flag is set, a child whose entry
distance is not greater than *T* counts as a miss (rule 3 of the hit test).
*T* stays fixed until the next restart, while *R* keeps rising, so a child
of a lost child that shares its near face is still taken.

Every child taken after a restart has an entry distance above *T*, and *R*
includes it. A later restart therefore has a strictly larger *T*, unless
nothing was taken, in which case the lost flag is clear when the stack runs
empty and the ray finishes. *T* takes finitely many values, so every ray
finishes.

Two properties follow from the rules. A lost child is missed when it, or a
node on the path between it and the restart ancestor, has an entry distance
not greater than *T*. A child can be visited twice, which repeats its leaf
requests. The model counts both against a run with an unbounded stack.

A ray's next node address is a node's child base plus its index. When that
address equals the own address in the tile's root copy, the tile tests the
root copy, not the node buffer.

t-max updates lower the ray's t-max in its tile. A box test reads the t-max
once, in its first cycle. A leaf request that a test emits before an update
arrives stands. Where updates race with tests, the bench accepts any leaf
sequence that lies between the sequence for the old t-max and the sequence
for the final one.

Tile interface
--------------

Every port of ``rtu_tile`` is registered inside the tile, on both sides. The
table gives the signals as seen at the tile's boundary; a latency of *n*
cycles means that a value driven by a register at edge *e* is used by the
receiving register at edge *e* + *n*.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset (already synchronised by the top)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan; ``scan_out`` is 0 in the RTL until chains are stitched
   * - ``start_valid``, ``start_ray``, ``start_tmax``
     - in
     - 1, 5, 23
     - Start a ray at the root, with its t-max
   * - ``tmax_valid``, ``tmax_ray``, ``tmax_value``
     - in
     - 1, 5, 23
     - Lower a ray's t-max to ``tmax_value`` if smaller
   * - ``release_valid``, ``release_ray``
     - in
     - 1, 5
     - The ray's done record was accepted; the ray becomes free
   * - ``free_valid``, ``free_ray``
     - out
     - 1, 5
     - The tile has freed a ray after a release
   * - ``req_mask``
     - out
     - 8
     - Banks for which a ray is waiting to be read
   * - ``req_root``, ``req_fetch``
     - out
     - 1, 1
     - A ray waits for a root test; a ray waits to issue a fetch
   * - ``grant_valid``, ``grant_kind``, ``grant_bank``
     - in
     - 1, 2, 3
     - Grant for one frame: kind 0 read of ``grant_bank``, 1 root test,
       2 fetch
   * - ``req_valid``, ``req_ray``, ``req_addr``
     - out
     - 1, 5, 26
     - The answer to a grant: the ray and its node address (bits 31:6)
   * - ``xbar_valid``, ``xbar_first``, ``xbar_kind``, ``xbar_ray``
     - in
     - 1, 1, 2, 5
     - Lane control: kind 0 node beat, 1 root test, 2 root-copy load,
       3 miss
   * - ``xbar_data``
     - in
     - 128
     - Beat data
   * - ``rs_valid``, ``rs_data``
     - in
     - 1, 147
     - Ray terms for the next burst
   * - ``stk_en``, ``stk_we``, ``stk_addr``, ``stk_wdata``
     - out
     - 1, 1, 8, 64
     - Stack bank access (to the SRAM pins directly)
   * - ``stk_rdata``
     - in
     - 64
     - Stack bank read data
   * - ``out_valid``, ``out_ready``, ``out_done``, ``out_data``
     - out, in, out, out
     - 1, 1, 1, 42
     - Leaf or done record (see below)

Start, update and release
  ``start_*``, ``tmax_*`` and ``release_*`` can all be valid in one cycle,
  for different rays or the same one, and are applied in the order update,
  release, start, so a start cancels an update of the same ray in the same
  cycle. An update reaches the ray's t-max two cycles after the port. A
  release of a ray is followed by ``free_valid`` for it two cycles later. The top sends a start only for a ray that the tile has
  freed, and only after writing the ray's terms into the ray-state bank.

Requests and grants
  The tile sets bit *b* of ``req_mask`` while it has a ray waiting for a
  node in bank *b* that no earlier grant has taken. The top grants a tile at
  most once a frame (4 cycles), and only a kind that the tile requested in
  the cycle in which the grant was computed. The tile answers a grant
  received at edge *e* with ``req_*`` at edge *e* + 1, choosing a ray
  waiting for that bank (or for a root test, or to fetch). From edge *e* + 1
  ``req_mask``, ``req_root`` and ``req_fetch`` leave out the ray chosen, and
  the top reads them no earlier than edge *e* + 2 for the tile's next grant.
  Fetch grants take the asking tiles in turn: while a tile requests a
  fetch, and no root test, in the cycle in which each frame's grants are
  computed, and no fill or root-copy load takes its port, the other tiles
  receive at most 13 fetch grants before it receives one. A read grant puts
  the line's four beats on the lane 5 cycles after the answer; a root
  grant sends a root-test burst; a fetch grant sends nothing, and the node
  arrives later as a node burst. A read of an invalid line returns a
  one-cycle miss (``xbar_kind`` 3) for the ray instead of a burst.
  The tile also holds all three requests low while its queue of pending
  node decisions has fewer than four free entries (five while a popped
  entry is being written back), so that a granted node always finds room.
  A ray that waits may therefore see no request for some cycles.

Bursts
  A burst is four consecutive lane cycles, the first with ``xbar_first``.
  Node bursts carry beats 0 to 3. If beat 0's own address differs from the
  ray's node address, the tile ignores the burst and the ray waits to fetch.
  Root-test bursts carry zero data; the tile uses its root copy. A miss is
  one cycle with ``xbar_first`` set and zero data. Root-copy
  loads carry the root's four beats to every tile, with ``xbar_ray`` 0, when
  no ray is in flight. ``rs_valid`` is high for one cycle in the window from
  two cycles before a node or root-test burst's first beat to its second
  beat, and carries that ray's terms. The top sends them one cycle before beat 0
  to tiles 0 to 3 and with beat 0 to tiles 4 to 7, which share a bank with
  them.

Stack
  The tile drives the stack bank's pins from registers. Read data is on
  ``stk_rdata`` one cycle after the request and is registered in the tile,
  so a pop's data is used by a decision three cycles after the one that
  popped.

Leaf and done records
  ``out_data`` is {ray[4:0], child base[25:0], count[2:0], indices[7:0]}
  from the top bit down for a leaf request, and carries the ray in its top
  five bits for a done record (``out_done`` high; the other bits are
  undefined). ``out_ready`` is a one-cycle acknowledge: the top takes the
  record shown at that edge, and the tile shows its next record from the
  second edge after it, so the top acknowledges a tile at most once every
  three cycles. A ray's done record follows its last leaf request.

Ray state
  The ray-state word of 147 bits that reaches the tile is origin x, y, z
  (bits 23:0, 47:24, 71:48), inverse direction x, y, z (95:72, 119:96,
  143:120) and parallel flags x, y, z (146:144). The bank keeps the ray ID in
  bits 178:147 of its 256-bit word.

Units, memories and sizes
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
   * - Box tester (``rtu_box_tester``)
     - tile
     - Node setup (3 differences, 3 products, 3 scalings), 6 plane units,
       entry and exit compares; one child box a cycle
   * - Descent controller (``rtu_descent``)
     - tile
     - Sort by (distance, index), decision, leaf queue, ray scheduler and
       bank request masks
   * - Ancestor tracker (``rtu_tracker``)
     - tile
     - Per-ray stack pointer, count, lost and restarted flags, bottom owner,
       restart ancestor, *R* and *T*, t-max, next address and state
   * - Root copy
     - tile
     - The root node's 512 bits
   * - Node crossbar and matcher (``rtu_xbar``, ``rtu_matcher``)
     - top
     - 8 x 8 multiplexers of 136 bits (128 data, 8 tag); a matcher that pairs
       banks and tiles once a frame
   * - Node-buffer control, fill feeder (``rtu_node_buffer``, ``rtu_fill``)
     - top
     - Valid bits, bank control, two-entry fill buffer, credit return
   * - Node-bank read register (``rtu_node_read``)
     - top
     - One a node bank, beside it in the spine: each read beat is
       registered one cycle after the SRAM reads it, so the lanes start
       from a register
   * - Slot allocator and ray intake (``rtu_intake``)
     - top
     - Free-slot masks, FP32 to FP24 conversion
   * - Ray-state bank control (``rtu_ray_state``)
     - top
     - Intake writes, tile reads, done ID lookup, one bank a tile pair
   * - Leaf and done merge, t-max path (``rtu_merge``)
     - top
     - Round-robin from 8 tiles to the east ports; updates and releases to
       the tiles
   * - AXI4-Lite registers (``rtu_regs``)
     - top
     - ``CTRL``, ``STATUS``, ``ROOT``, counters

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Macro
     - Count
     - Word
   * - Stack bank
     - ``rtu_sram_256x64``
     - ``fakeram_256x64``
     - 8, one a tile
     - ray x 8 + entry
   * - Ray-state bank
     - ``rtu_sram_64x256``
     - ``fakeram7_64x256``
     - 4, one a tile pair (tiles *i* and *i* + 4)
     - {tile in pair, ray}
   * - Node-buffer bank
     - ``rtu_sram_256x128``
     - ``fakeram_256x128``
     - 8
     - line x 4 + beat

A macro reads and writes at a rising edge with ``ce_in`` high, and its read
data is valid from that edge until the next access. A node bank's read data
enters the crossbar only through its read register, so each beat is on
its lane one cycle after the SRAM presents it. The stack and
ray-state banks' read data goes to the tiles directly. Clock gates
(``rtu_clock_gate``, ICGx1 with its test enable on ``scan_en``) and reset
synchronisers (``rtu_reset_sync``) also sit behind wrappers.

Clocks and resets
-----------------

``clk`` enters on the north edge above the middle channel, ``axi_clk`` on
the west edge. ``axi_clk`` is synchronous to ``clk`` with rising edges
aligned, and paths between them are timed as synchronous, so the
``axi_clk`` tree is balanced to the core tree at the crossing registers.
Every path between the two clocks is timed at one core period (1.0 ns); no
multicycle path is used.

Each reset enters a two-stage ``rtu_reset_sync`` of its own clock, with no
asynchronous clear, so both edges of the reset are synchronised and every
register that the reset reaches is timed. In ``scan_mode`` the reset port
bypasses the synchroniser. The core reset reaches the top's logic and the
tiles' logic in the same cycle: the synchroniser feeds one register for the
top and one for each tile, and each tile registers its ``rst_n`` once more,
as does the top for its own logic.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns, in phase

Size and throughput
-------------------

The first synthesis of the tile at 32 rays gave 48,623 cells (12,023
flip-flops), against the plan's estimate of about 25,000. The per-ray state
(160 bits a ray in the tracker and the scheduler, with its read
multiplexers) and the six exact plane units account for most of it. The
sizing parameter was then set to the value that brings the tile nearest to
25,000 cells, which is the bottom of its range: ``RAYS_PER_TILE`` = 16, for
about 40,000 cells. The 25,000 estimate cannot be reached by this parameter
alone. The records in ``runs/`` give the counts of each synthesis.

.. list-table::
   :header-rows: 1

   * - ``RAYS_PER_TILE``
     - Tile cells (Yosys and ABC, boundaries kept)
     - Workload, nodes per cycle
     - Every balanced resident workload, either window, nodes per cycle
     - Drawn rays on balanced 4-ary trees, steady window, measured
     - The same, 10,000 cycles after many rays start together, measured
   * - 32
     - 47,581
     - 1.9945
     - at least 0.25
     - 1.9378 to 1.9948
     - 1.807 to 1.992
   * - 24
     - 43,601
     - 1.9819
     - at least 0.25
     - 1.9274 to 1.9917
     - 1.765 to 1.984
   * - 16
     - 39,584
     - 1.9210
     - at least 0.25
     - 1.8590 to 1.9364
     - 1.726 to 1.901

The top synthesises to 24,592 cells in the flow against its estimate of
17,000, and placement adds about 5,800 repeaters and buffers. The crossbar
is the largest unit (7,773 cells in a synthesis of the top alone), followed
by the fill feeder (2,921) and the node-buffer control (2,699).

The node-per-cycle figures are on the RTL of commit ``35cba55``, which the
RTL has not changed since. The workload column is the bench's steady window
(from the done record of the first eighth of the measured pass's rays to
the offer of its last ray) on the project's workload case, which visits
0.135 leaf requests per node test, well below the 0.5 that the leaf port
allows at 2 nodes a cycle.

Balanced resident workloads are those whose every visited node stays in
the node buffer and whose node tests spread evenly over the eight banks:
the busiest bank takes at most 0.127 of the node tests of the pass. On
every one of them, at every size, the RTU makes at least 0.25 node tests a
cycle, one a frame, over any window in which some tile asks for a bank or
for a root test in every frame. The basis is a property of the matcher,
proved in the ``func`` mode for every sequence of requests, fills and
resets, with the tiles asking nothing from each reset to the end of the
first frame after it: in every frame in which a tile that tests no root, fetches nothing and
receives no fill asks for a bank that no fill takes, some tile receives a
read of a bank that it asked for, on a bank that no other tile reads, and
a tile that asks for a root test without a fill receives one. On a
resident workload each such grant carries a node test (Tile interface,
Requests and grants). That some tile asks in every frame is measured, not
proved: it held in every frame of both windows of every balanced resident
case measured in runs ``throughput_after_fill`` and ``throughput_order``.
A lower end much higher cannot hold for every balanced resident workload,
in either window, because the definition bounds the banks' shares over
the whole pass and not over a window, so rays that run together can keep
asking for one bank. Eight chains of nodes, one a bank, each node with one
child, under a root and four nodes that hold two chain heads each, with
the first eighth of the rays on chain 0, the next on chain 1 and so on,
give every bank 0.122 of the node tests; the RTU reads 0.333, 0.589 and
0.687 on them at 16, 24 and 32 rays a tile in the 10,000 cycles after
every slot first fills, and 0.652, 0.890 and 1.028 over the steady window.
The same tree with each ray's chain drawn at random, which is not balanced
(its busiest bank takes 0.13 to 0.14 of the node tests), reads 1.881 to
2.000 in either window.

The two measured columns give the lowest and highest case measured on the
4-ary trees of 24 to 340 nodes of ``tests/throughput``, each ray drawn on
its own from one of two families of starts and directions (runs
``throughput``, ``throughput_spread`` and ``throughput_after_fill``, 386
cases at 16 rays a tile and 514 at 24 and at 32). They are measurements,
not limits: a tree or a set of rays not tried can read lower, down to the
lower end above. The first is the bench's steady window; the second is
the 10,000 cycles after every ray slot first fills, while the rays that
started together still run in step. That window varies from tree to tree
much more than the steady one: on 120 trees of 96 nodes at 16 rays a tile
each with both families of rays, it reads 1.726 to 1.852, against 1.8590
to 1.9106 over the steady window.

The throughput target of 2 nodes a cycle equals the capacity of the eight
banks and the eight tiles, so every frame of every tile must carry a node
test. The RTU misses it. On balanced resident workloads nearly every frame
short of 2.0 is lost in the matcher, which pairs fewer tiles with banks
than a maximum matching of the same requests would (1.97 to 2.00 over the
steady window of the drawn rays); a few frames of some cases, up to 25 of
a window, go to requests held back for queue room. The rate depends on these, in order of weight:

- The spread of node tests over the banks: a bank serves one node every 4
  cycles, so the rate over a window is at most 0.25 divided by the
  busiest bank's share of the node tests of that window.
- How many distinct banks a tile's waiting rays ask for at once. Rays that
  start together and visit the same nodes in the same order ask for the
  same banks in step: the chains above, and copies of one ray on the 4-ary
  trees, which read 1.594 to 1.687 at 16 rays a tile and 1.595 to 1.794 at
  32 in the 10,000 cycles after the fill (1.879 to 1.895 and 1.912 to
  1.934 over the steady window). On drawn rays over balanced trees of one
  size the rate follows that number closely (correlation 0.89 to 0.96), and
  the larger trees, on which it is lower, read lower (340 nodes against 96
  at 32 rays a tile: 5.6 to 6.0 banks against 5.9 to 6.4). The share of
  leaf requests moves it little.
- The rays a tile, as the table gives them: more rays a tile ask for more
  distinct banks.
- Rays that start together, the last column: in the 10,000 cycles after
  every slot first fills the rays still run in step and ask for fewer
  distinct banks than over the steady window.
