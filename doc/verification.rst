Verification plan
=================

The design is checked against a Python reference model (``model/``) that
builds quantised 4-wide BVHs, traverses rays exactly as :doc:`spec` says,
and writes the testbench's cases into ``tests/cases/``. The self-checking
testbench (``tb/rtu_tb.sv``) drives the top level as dispatcher, L1,
triangle unit and AXI master, and compares every ray's leaf requests and
ray-done record with the model.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by
``model/make_cases.py``. Every file is plain ``$readmemh`` text, one word a
line, and starts with a comment line that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - File
     - Word
     - Contents
   * - ``nodes.hex``
     - 128 bits
     - L1 memory image. Word *w* holds bytes 16 *w* to 16 *w* + 15, so a
       node at byte address *A* is words *A*/16 to *A*/16 + 3 (beat 0
       first). Addresses lie below 0x100000; ``@`` lines give the word
       index.
   * - ``nodes2.hex``
     - 128 bits
     - Optional second image at the same addresses (hierarchy rebuilt in
       memory).
   * - ``rays.hex``
     - 256 bits
     - One ray a line, in ``ray_in_data`` format. Bits 15:0 of the ray ID
       are the ray's line number; bits 31:16 are arbitrary.
   * - ``expect.hex``
     - 64 bits
     - For each ray in line order, its leaf requests in order, as
       ``leaf_data`` with the slot field zero, then the word
       ``FFFFFFFFFFFFFFFF`` for its ray-done.
   * - ``index.hex``
     - 32 bits
     - For each ray, the word offset of its first entry in ``expect.hex``.
   * - ``info.hex``
     - 32 bits
     - Word 0 root address, 1 ray count, 2 words in ``expect.hex``, 3 node
       tests in all, 4 leaf requests in all, 5 leaves missed against an
       unbounded stack, 6 leaves repeated against it, 7 restarts in all.
   * - ``expect2.hex``, ``index2.hex``
     - 64, 32 bits
     - With ``nodes2.hex``: the same rays traversed on the second image.
   * - ``tmax.hex``
     - 32 bits
     - t-max cases: for each ray, an FP32 t-max update (0 for none).
   * - ``bound.hex``, ``bound_index.hex``
     - 64, 32 bits
     - t-max cases: each ray traversed with the update applied from its
       start.
   * - ``unbounded.hex``, ``unbounded_index.hex``
     - 64, 32 bits
     - Each ray traversed with an unbounded stack.

Reference model
---------------

The model is plain Python 3 with no imports beyond the standard library.
Every FP24 operation is computed exactly on integers and rounded once, so the
model gives the one correct result of each step in :doc:`spec`, "Box test
arithmetic", and the one leaf sequence of "Traversal".

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``model/fp24.py``
     - FP24 values as 24-bit ints. ``from_fp32(bits, mode)``,
       ``inverse_direction(bits)`` (returns the value and the parallel flag),
       ``tmax_from_fp32(bits)``, ``sub(a, b, mode)``, ``mul(a, b, mode)``,
       ``scale(k, e)``, ``plane(d, q, s, mode)``, ``less_equal(a, b)``,
       ``less(a, b)``, ``to_fraction(a)`` and ``from_fraction(x, mode)``,
       with the modes ``RZ``, ``RD`` and ``RU``
   * - ``model/bvh.py``
     - Top-down builder (two median splits a node), quantisation, layout
       and the 64-byte node encoding, and ``Memory``, which decodes nodes
       from an L1 image
   * - ``model/traverse.py``
     - Ray intake, the box test, and ``traverse()``, which runs one ray with
       the 8-entry ring and ancestor tracker or with an unbounded stack. It
       returns the ray's leaf requests (``leaf_data`` with slot 0), its node
       tests, restarts and the nodes it visited
   * - ``model/make_cases.py``
     - The case generator

The quantiser picks each node's origin at or below its box on every axis,
both as FP32 and after the conversion to FP24 (RZ), and the smallest scale
exponent that keeps the far planes within 255 steps. Plane offsets are then
rounded outward from both origins, so the planes always enclose the
child's own box.

Where the specification leaves a choice open, the model takes the following
one. The RTL must take the same one, or the leaf sequences will differ.

* The range of a result is checked after rounding. A result that rounds up
  to 2^-126 stays normal, while one whose rounded magnitude is below 2^-126
  becomes +0 in every mode, RU included. A result that rounds above the
  largest finite value saturates in every mode. Note that no step of the box
  test can round a result up to 2^-126 (differences and plane sums of
  normal values below 2^-126 are exact, and products are rounded toward
  zero), so the first rule shows only in the model's own functions.
* A t-max of negative infinity or of a NaN with its sign bit set converts to
  the largest negative value and is then taken as +0.
* *R* takes the stored distance of every entry that is popped, including an
  entry that holds only leaves and is emitted whole.
* The index fields of a leaf request beyond its leaf count are zero.
* Leaves missed and repeated are counted for each ray as the difference of
  the two runs' leaf addresses, counted with multiplicity.

The model's own tests are in ``tests/model/``. Run ``python3
tests/model/runner.py`` for all of them (about 20 s), or one file on its
own. Each prints one line a test and ends with ``N passed, N failed``. The
files also work under pytest.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Checks
   * - ``test_fp24.py``
     - Conversions, subtraction, multiplication, scaling and plane
       evaluation on written-out corner values (carry into the exponent,
       saturation, flush to +0, no -0, underflow decided after rounding)
       and on random operands against a separate rational reference
   * - ``test_box.py``
     - Worked box tests. These include the axis-parallel case (origin x 5,
       direction 0 in x, node origin 0, scale 1, child from 2 to 8 on x,
       which the x axis must not decide), negative inverse directions,
       entry +0, an inclusive t-max, scale exponents, directed rounding of
       the planes, child types, the sort order and the strict threshold
   * - ``test_traverse.py``
     - Hand-built trees for each rule of "Traversal": leaves ahead of the
       first internal child, one push for the rest, write-back with the
       stored distance kept, entries of leaves alone, ring overflow and the
       restart from the bottom owner, the frozen *T*, a restart that finds
       nothing, and t-max updates. Deep random trees check that every ray
       finishes and that *T* rises from one restart to the next
   * - ``test_bvh.py``
     - Plane offsets that enclose the children, the encoding against the
       node format, and the unique-line layout
   * - ``test_cases.py``
     - Every committed case file against its format, every run in it
       against a fresh traversal of its own ``nodes.hex`` and ``rays.hex``
       (one ray in nine for the workload), and a byte-exact rebuild of three
       cases

Cases
-----

Run ``python3 model/make_cases.py`` from the project's root to rewrite every
case, or name the cases to rewrite. It takes about 45 s, is deterministic
(fixed seeds), prints the figures below, and stops with an error when a case
lacks a property that this section promises. ``--out`` writes elsewhere.

The images hold nodes only. Leaf records take their 64-byte slots in the
address map but are not written, because the RTU never reads them. Unless a
case says otherwise, rays have a t-max of +infinity, and their inverse
directions are the FP32 reciprocals of directions aimed at the scene.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 10 10 10 28

   * - Case
     - Rays
     - Nodes
     - Node tests
     - Leaf requests
     - Requests a test
     - Restarts
     - Missed, repeated
   * - ``basic``
     - 240
     - 77
     - 1,627
     - 262
     - 0.161
     - 0
     - 0, 0
   * - ``workload``
     - 3,600
     - 341
     - 57,293
     - 7,710
     - 0.135
     - 0
     - 0, 0
   * - ``order``
     - 400
     - 25
     - 1,724
     - 842
     - 0.488
     - 0
     - 0, 0
   * - ``overflow``
     - 176
     - 124
     - 4,934
     - 3,713
     - 0.753
     - 176
     - 703, 64
   * - ``tmax``
     - 376
     - 67
     - 3,009
     - 633
     - 0.210
     - 0
     - 0, 0
   * - ``tmax_pair``
     - 2
     - 2
     - 4
     - 4
     - 1.000
     - 0
     - 0, 0
   * - ``misses``
     - 190
     - 1,365
     - 5,062
     - 534
     - 0.105
     - 0
     - 0, 0
   * - ``rebuild``
     - 170
     - 129
     - 1,747
     - 262
     - 0.150
     - 0
     - 0, 0

``basic``
  A small scene of 120 triangles in three clusters, with 240 rays. One ray
  in four has a finite t-max, and one axis in twenty is parallel. The case is
  meant for reset, register and back-pressure runs that need little time.

``workload``
  A scene of 820 triangles in six clusters, with 341 nodes in five levels
  and 3,600 rays. Every node has a node-buffer line of its own (address bits
  14:6 unique), so after the first fetch of each node every test hits. The
  child groups are placed so that the node tests spread evenly over the
  banks: 6,697 to 6,721 tests a bank, and 3,600 root tests from the root
  copy. No ray overflows its ring, and there are 0.135 leaf requests a node
  test, well below the leaf port's limit of 0.5 at 2.0 nodes a cycle. This
  run gives the throughput figure and the activity for power.

``order``
  A hand-shaped tree of 25 nodes on an integer grid, where siblings share
  faces and whole boxes. Leaves sit at every level, between nearer and
  farther internal children, and there are empty children, some with
  planes, and type-3 children that rays pass through (86 such boxes). Most
  rays have integer origins and power-of-two inverse directions, so the
  arithmetic is exact and entry distances tie (107 ties above +0, 116 at
  +0). A fifth of the axes are parallel, with the origin inside the slab
  (171) or outside it (68), and 490 inverse directions are negative. Rays
  that start inside boxes give 413 tests with an entry of +0. In 170
  decisions leaves go ahead of an internal child, and 211 pushes carry a
  leaf behind a nearer internal child. The last fifth of the rays are random.

``overflow``
  Four deep scenes side by side, which rays cross along x (mostly parallel
  in y and z). Each level descends into its nearest child and pushes
  siblings that lie nearer the deeper the level, so the ring overflows and
  the restart recovers the farthest entries. The first scene is 12 levels
  deep, so rays lose entries b1 to b3, and the children of b2 and b3 lie
  inside the child that the restart skips (68 rays lose three or more
  entries and miss leaves). Its far sibling is a second deep chain, so 32
  rays restart twice. In the second scene the first level's siblings share
  the near face of the path child, so 36 restarts find nothing beyond *T*
  and the ray finishes. In the third, the restart re-enters nodes of four
  children (132 three-child pushes after a restart), whose first child
  shares its parent's near face and must be taken although its entry
  equals *R* (364 such descents). The fourth has nodes whose children lie
  outside their boxes, so a restart visits a node of leaves again and
  repeats them. ``info.hex`` words 5 and 6 give 703 leaves missed and 64
  repeated against ``unbounded.hex``.

``tmax``
  A shallow scene (67 nodes, four levels) with 376 rays, one in three with a
  finite t-max, and an update for 278 of them. Forty rays start a few units
  in the last place off a node's origin, which forces deep cancellation in
  the node setup. Eight rays have a t-max exactly at the distance where
  their leaves change, and eight have a t-max that saturates FP24 when it is
  rounded up. Most updates fall inside the
  scene, and the rest are -0, negative, +infinity, a NaN, or above the ray's
  own t-max. The update changes the leaves of 97 rays. No ray overflows, so
  the leaves of ``bound.hex`` are a subset of those of ``expect.hex``, and a
  run with the update applied part way through gives a subsequence of
  ``expect.hex`` that holds every leaf of ``bound.hex``.

``tmax_pair``
  One ray on two lines, along +x with t-max +infinity, and the updates 1.0
  and 2.0 in ``tmax.hex``. The root sends a near leaf (entry 0.25) and
  descends into a node whose nearest leaf enters at 1.5 and whose other
  leaf enters at 2.5, so the ray sends one more leaf request with t-max 2.0
  than with 1.0. ``bound.hex`` holds the ray with each update applied from
  the start, which equals the update applied from the inner node's test on.

``misses``
  A scene of 2,200 triangles with 1,365 nodes, more than twice the node
  buffer. The first six child groups sit on the same line offset in
  successive 32 KB pages, so the upper levels evict one another, and the
  rest follow in order. The 190 rays visit 930 nodes on 474 lines, with up
  to nine nodes a line, so misses, refills and conflicts on one line happen
  under load.

``rebuild``
  Two scenes of 300 and 284 triangles (129 and 113 nodes) laid out from the
  same root address (0x50000). Every node of the second image sits at an
  address that held a node of the first, with the same address in beat 0,
  so a node buffer that kept its lines across the reload would return old
  nodes as hits. ``expect2.hex`` holds the 170 rays on the second image
  (1,271 node tests).

Top-level bench runs
--------------------

The testbench plays every agent at the top level's ports: the dispatcher
offers rays, the L1 answers fetches with beat credits, latency and, where a
run asks for it, interleaved beats, and the triangle unit takes leaf and
done records, sends t-max updates and checks every ray's records against the
case. Every run also checks the port rules of the interface specification
(valid and data held until ready, no port open while a reset acts, the
credit count, one AXI access at a time, the turn order of waiting register
accesses) and ends with the register counters compared against its own
counts. You choose a run with ``+test=NAME`` and, for the random runs,
``+seed=N``. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` and the reason.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Case
     - What it adds
   * - ``workload``
     - ``workload``
     - A warm-up pass and a measured pass of 1,000 rays with an ideal L1 and
       triangle unit. Every node is resident in the second pass. Prints
       ``FIGURE nodes_per_cycle``
   * - ``order``
     - ``order``
     - Every ray once, with mild stalls on all ports
   * - ``overflow``
     - ``overflow``
     - Leaves missed and repeated against the unbounded stack must equal
       ``info.hex`` words 5 and 6
   * - ``tmax``
     - ``tmax``
     - Updates that race the traversal (leaves checked against the bounds
       of the specification), then every slot filled with done records
       held, and an update of +0 in the cycle of a done transfer, which must
       not reach the slot's next ray. Last, on ``tmax_pair``, the updates
       1.0 and 2.0 for one ray while the fetch of its inner node is held
       for 20 cycles, in both orders, in consecutive cycles and two cycles
       apart. The ray's leaf requests must equal its bound with 1.0, and the
       run fails if the fetch was not held across both updates
   * - ``misses``
     - ``misses``
     - The first 80 rays with an L1 of short, random latency and interleaved
       beats. The L1 also holds ``node_req_ready`` low for 3 to 12 cycles
       now and then, so that a second fetch waits behind the first
   * - ``backpressure``
     - ``order``
     - Two shuffled passes with heavy stalls on every port
   * - ``core_reset``
     - ``basic``
     - A core reset in mid-traffic with beats owed, a ray offered and t-max
       updates sent, register reads while it acts, and the 8 credits after
       it. A second core reset follows with no ray in flight. After each, a
       ``STATUS`` read and the next rays arrive in the first cycle after the
       reset ends. A third core reset follows with ``scan_mode`` high, where
       the port bypasses the synchroniser, so the reset must act and end two
       edges sooner
   * - ``axi_reset``
     - ``basic``
     - An AXI reset with a read open and rays in flight: ``CTRL`` and ``ROOT``
       return to 0, intake stays closed and the rays in flight finish. A
       second AXI reset follows with nothing in flight, and the counters keep
       their counts. After each, a read of ``ROOT`` and a write to an
       unmapped address wait together in the first cycle after the reset
       ends, and the read must go first and return 0. A write to ``ROOT`` or
       ``CTRL`` would clear ``ROOT_LOADED`` itself and hide a reset that
       fails to clear it
   * - ``regs``
     - ``basic``
     - Reset values, strobes, read-only and unmapped addresses, writes and
       reads that wait together, counters read while they count, ``ROOT``
       written while the root copies load (the old load must not set
       ``ROOT_LOADED``), and ``ROOT`` moved with rays in flight
   * - ``rebuild``
     - ``rebuild``
     - The second image loaded after ``BUSY`` clears, with the root at the
       same address. Then ``ROOT`` is written beside ray accepts, as given
       under "Root writes against ray accepts"
   * - ``random``
     - ``basic`` (seed 1), ``order`` (seed 2)
     - Random stimulus on the run's case, then on cases of the tile bench:
       ``tile_edges``, ``tile_near``, ``tile_carry`` and ``tile_cancel`` for
       seed 1, ``tile_face``, ``tile_deep`` and ``tile_sticky`` for seed 2

The cases of the tile bench hold FP24 ray terms, one node a word and 40-bit
records. The testbench widens each term to FP32, which the intake converts
back unchanged, gives a parallel axis an infinite inverse direction, and
turns each record into a leaf word with slot 0. These cases have no node
count, so ``NODES`` is not compared for them.

The twelve runs must take less than 40 s together, because the mutant and
gate-level checks repeat them many times. Check the time of each run when
you add to one.

Tile bench
----------

The tile bench (``tests/unit/tile_bench.sv``) drives ``rtu_tile`` alone as
the top would, and is an extra bench of the tile's sign-off configuration,
so it counts for the tile's coverage and mutant checks. It shares the top's
side of the tile interface with the smoke testbench of ``test_tile.py``
through ``tests/unit/tile_host.svh``, which holds the tile's ports, the stack
bank, the lane, grants, answers, record taking and releases.

The host grants once a frame, only a kind that the tile requested. It reads
the requests at the earliest edge after its last grant that the interface
specification allows, so a request that names a ray already taken leads to
a grant with no answer. It checks that every grant is answered exactly three
bench cycles after it is driven and that an answer names a busy ray, the
granted bank and, for a root test, the root. It serves reads with node
bursts, one-cycle misses or a burst of another node on the same line, runs
fills through fetch grants, places each burst's ray terms anywhere in their
window, and takes records with one cycle of ``out_ready`` followed by two
idle cycles. Every released ray must come back on ``free_valid`` three bench
cycles after its release.

The host also checks ``req_root`` against the rays that it has started. A
ray waits for its first root test from its start until a root grant takes
it. The tile's hold-back lowers all three requests together, so in every
cycle in which ``req_mask`` or ``req_fetch`` is up, ``req_root`` must be up
too while such a ray has been started for six bench cycles or more. The
specification gives no latency from a start to the request, and the six
cycles are a margin over the registers at the tile's boundary. When no other
request is up, the host cannot tell the hold-back from an idle tile,
because the size of the tile's queue is not specified, and the check waits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Plusarg
     - Meaning
   * - ``+case=NAME``
     - Case folder in ``tests/cases`` (required)
   * - ``+seed=N``
     - Seed of the bench's random choices
   * - ``+latency=N``
     - Cycles from an answer to its burst (default 5)
   * - ``+miss=P``, ``+mismatch=P``
     - Percent of reads answered with a miss, or with another node of the
       same line
   * - ``+ready=P``, ``+grant=P``
     - Percent of the cycles in which a record is taken, and of the frames
       in which a grant is made
   * - ``+update=M``
     - t-max updates, a sum of 1 (start even rays at the largest t-max and
       lower it a cycle later), 2 (an update in the cycle of a start, which
       the start cancels) and 4 (raise a running ray's t-max, which the tile
       ignores)
   * - ``+spread=1``
     - Start each ray in the first free slot from a random one, not in the
       lowest, so that every slot is used
   * - ``+then=NAME``
     - A second case, run after the first with the tile reset in between
   * - ``+reset=N``
     - Reset the tile at cycle *N* of the first case, with rays in flight,
       and run the case again from its first ray
   * - ``+early=1``
     - After every reset of the tile, load the root copy from the first
       cycle in which the top's logic can drive the tile, and start the first
       ray in the cycle after the load

The cases are written by ``tests/unit/make_tile_cases.py`` from the reference
model, in the same way as the model's own cases. Run it from the project's
root, and name cases (``tile_carry``) to rewrite only those. It takes a few
seconds and stops with an error when ``tile_edges`` lacks one of its edge
cases, a ray of ``tile_carry`` misses its power of two, or a ray of
``tile_cancel`` lies more than one unit in the last place from the node's
origin or has a leaf that it must miss.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 10 44

   * - Case
     - Nodes
     - Rays
     - Leaf records
     - Restarts
     - Scene
   * - ``tile_scales``
     - 77
     - 150
     - 230
     - 0
     - Clusters at 2^-9, 1 and 2^11, so origins and exponents vary widely
   * - ``tile_near``
     - 47
     - 150
     - 122
     - 0
     - Ray origins a few units in the last place from node origins
   * - ``tile_grid``
     - 47
     - 120
     - 166
     - 0
     - Integer grid for ties, laid out above 0x2A800000
   * - ``tile_deep``
     - 12
     - 64
     - 710
     - 46
     - A chain twelve deep that overflows the ring
   * - ``tile_edges``
     - 24
     - 160
     - 447
     - 0
     - Differences and steps that saturate FP24, tiny nodes seen from 2^23
       away, and node origins of infinity and NaN
   * - ``tile_face``
     - 12
     - 64
     - 945
     - 63
     - A chain whose children share one near face, so the threshold of
       every restart ties with the entries met after it
   * - ``tile_owner``
     - 34
     - 64
     - 1,792
     - 64
     - A chain that overflows and, popping, pushes onto an empty stack
       again, so the bottom owner moves away from the restart ancestor, and a
       far leaf that only the restart from the root finds
   * - ``tile_sticky``
     - 1
     - 48
     - 48
     - 0
     - Two leaves whose near planes differ only by bits of *d* below the
       plane adder's window
   * - ``tile_carry``
     - 1
     - 48
     - 48
     - 0
     - Far planes of x and near planes of z that sum in the plane adder's
       window to a power of two, through a carry from its lowest bits, and
       decide a hit against *d* or the t-max
   * - ``tile_cancel``
     - 1
     - 48
     - 15
     - 0
     - Ray origins one unit in the last place below the node's origin on one
       axis. Rays that leave that face, or meet it under a t-max of +0, hit
       nothing, which a difference *n* - *o* lost to +0 would turn into hits

The extra bench's runs are listed in ``signoff/rtu_tile.toml``.

Reset cases
-----------

Each reset is checked on its own, in mid-traffic, and with an access in the
first cycle after it ends, by the rules of the interface specification
(Resets, and Where requests meet). The tile's reset is the core reset as the
top passes it on.
The top registers it once for each tile, and its own logic one register
later, so the top first drives a tile in the second cycle after the tile's
``rst_n`` rises. Every top-level run also begins with both resets applied
together. The table gives the run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Reset
     - Case
     - Run
     - What is checked
   * - ``rst_n``
     - Alone
     - ``core_reset``, second reset
     - Applied with ``axi_rst_n`` high and no ray in flight. ``CTRL`` and
       ``ROOT`` keep their values, the 8 credits return and the root copies
       reload
   * - ``rst_n``
     - In mid-traffic
     - ``core_reset``, first reset
     - Beats owed, a ray offered and t-max updates of +0 in its last cycles.
       No port opens while it acts, and register reads while it acts see
       ``STATUS`` and the counters at 0
   * - ``rst_n``
     - First cycle after
     - ``core_reset``, first and second resets
     - The RTU sees a ``STATUS`` read at the first ``axi_clk`` edge at or
       after the edge at which the core logic runs again, and ``BUSY`` and
       ``ROOT_LOADED`` read 0. Rays are offered from that edge and must wait
       for the reload
   * - ``axi_rst_n``
     - Alone
     - ``axi_reset``, second reset
     - Applied with ``rst_n`` high, no ray in flight and no access open.
       ``CTRL`` and ``ROOT`` return to 0, and the counters keep their counts
   * - ``axi_rst_n``
     - In mid-traffic
     - ``axi_reset``, first reset
     - A read open and rays in flight. Intake stays closed, and the rays in
       flight finish with their records
   * - ``axi_rst_n``
     - First cycle after
     - ``axi_reset``, both resets
     - A write to an unmapped address and a read of ``ROOT`` both wait at
       the edge at which the register logic runs again. The read must be
       taken first and return 0, and ``CTRL`` and ``ROOT_LOADED`` read 0
   * - Tile ``rst_n``
     - Alone
     - Tile bench, ``tile_sticky`` then ``tile_carry``
     - The tile is reset between the two cases with no ray in flight
   * - Tile ``rst_n``
     - In mid-traffic
     - ``core_reset`` at the top, and the tile bench's ``tile_scales`` run
       with ``+reset=900``
     - At the top every tile is reset with rays in flight. In the tile bench
       the tile is reset with 16 rays in flight and the whole case runs
       again
   * - Tile ``rst_n``
     - First cycle after
     - Tile bench, ``+early=1`` on the ``tile_scales`` and ``tile_sticky``
       runs
     - After every reset of the tile the root copy loads from the second
       cycle after ``rst_n`` rises, the first ray starts in the cycle after
       the load, and grants follow from the next frame

Four of these cases had no run until the table was drawn up, and the
testbench now has one for each: either top-level reset alone with nothing in
flight, an access in exactly the first cycle after each reset (with the read
first after an AXI reset), and the tile's reset in mid-traffic and the first
cycle after it in the tile bench. The four-state check below covers what a
two-state simulator cannot see after a reset.

Root writes against ray accepts
-------------------------------

A ``ROOT`` write with ``ENABLE`` set clears ``ROOT_LOADED`` a few cycles
after its write data is taken, and the root copies reload once no ray is in
flight. A ray accepted in the same cycles must not let a load start beside
it. The ``rebuild`` run sweeps the write against the accept of the first of
two rays, from 3 cycles before the write data is taken to 8 cycles after,
which is the close margin of the interface specification (Root copies and
intake). Each offset is met in every cycle of the four-cycle frame. Writes
are taken at ``axi_clk`` edges and the frame counter starts when the core
reset ends, so the sweep runs twice, the second time after a core reset
that ends one cycle later against ``axi_clk``. The run measures the cycles
from the launch of a write to its data handshake with a write of ``CTRL``
that keeps ``ENABLE`` set, and stops with an error when a write misses its
offset.

Every write changes hierarchy. The root address changes at every second
write, between 0x50000 and a copy of the root at the top of the image, so
half of the writes give the address that is already loaded. The
testbench's L1 serves the other image of the case from the root fetch of
the reload onward. That fetch is issued only with no ray in flight, so
every ray must send the leaf requests of the image that was loaded when it
was accepted. The rays are the 24 that the two images tell apart with the
fewest leaf requests. The sweep adds 48 writes and about 38,000 cycles to
the run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Run
     - What is checked
   * - ``ROOT`` written with ``ENABLE`` set, within a few cycles of a ray
       accept
     - ``rebuild``
     - Rays accepted before the write data is taken, or while intake is
       still open after it, send the leaves of the old image, and later rays
       wait for the reload and send those of the new one. The root fetch
       carries tag 0 and is issued with no ray in flight and no other fetch
       outstanding, no fetch is issued while it is outstanding, and no tag
       is used again while its fetch is outstanding. Before the intake
       counted a ray as active from the cycle in which it can be accepted,
       the run failed in the second frame alignment at an offset of 4
       cycles, with the root fetched beside a ray in flight. That ray's
       leaves were right, because its root test came before the new root
       reached the copies

Coverage and mutants
--------------------

Both sign-off configurations run the coverage and mutant checks on their
benches. Coverage must reach 90% of lines and 90% of branches on each level.
Run them from the project's root, each with an output folder of its own:

::

   signoff run signoff/rtu.toml -j 4 --only coverage --out build/signoff/rtu.cov
   signoff run signoff/rtu_tile.toml -j 4 --only coverage --out build/signoff/rtu_tile.cov
   signoff run signoff/rtu.toml -j 4 --only mutants --out build/signoff/rtu.mut
   signoff run signoff/rtu_tile.toml -j 4 --only mutants --out build/signoff/rtu_tile.mut

``coverage/uncovered.txt`` lists what no run reached. A mutant that survives
gets a test, or an entry in the run record "Mutant runs" that argues why no
input at the ports can see it. Where the argument can be proved,
``tests/equiv/prove.py`` proves it with Yosys and ABC on the unit that holds
the mutant (``tests/equiv/README.md``). A mutant that breaks a property of
the specification that the bench cannot observe at the ports, such as the
turns of fetch grants (Specification, Tile interface, Requests and grants),
gets a proof of that property on its unit, and the mutant must fail it.

Four-state reset check
----------------------

Verilator is a two-state simulator, so the bench cannot see a register that
a reset misses. ``tests/xcheck/run.sh`` checks this in Icarus Verilog, four
states. Every input is driven to a known value, both resets are held for
their minimum pulses (5 ``clk`` cycles and 3 ``axi_clk`` cycles, applied
together), and from the edge at which each reset acts until 200 core cycles
after it ends no control output may be X or Z. At the top these are
``ray_in_ready``, ``node_req_valid``, ``node_rsp_credit``, ``leaf_valid``,
``done_valid`` and the AXI ready, valid and response outputs, with the
fetch address and tag whenever ``node_req_valid`` is high, and ``STATUS``
must read 0 after the AXI reset. At the tile they are ``free_valid``,
``req_mask``, ``req_root``, ``req_fetch``, ``req_valid``, ``stk_en``,
``stk_we`` and ``out_valid``, with their data while they are high.

Icarus Verilog cannot elaborate the RTL itself, because it rejects variable
indices into multi-dimensional packed arrays. The check therefore simulates
the RTL as Yosys reads it (``read_slang``, then ``proc`` and a mapping of
the multiplexers to plain Verilog), with the SRAM models of ``tb/models`` and
the kit's own model of the clock-gate cell. Its multiplexers pass an X on
where an ``if`` of the RTL would take one branch, which makes the check
stricter. Run it from the project's root:

::

   tests/xcheck/run.sh                     # both levels, about 2 minutes
   tests/xcheck/run.sh --level rtu_tile    # one level

It prints its progress and ends with ``PASS``, or with ``FAIL`` and a
nonzero exit on an unknown output, a missing tool or file, a compile error
or a crash. ``--replace rtl/FILE=COPY`` simulates a changed copy of one RTL
file in its place, which is how you can see the check fail.

Scan flush
----------

``make scan-flush`` shifts a pattern through every scan chain of the final
netlists with ``tests/scan/flush.py``. For the top you give the tile's
netlist as well, because each top chain runs through two chains of one
tile. The script follows every chain from its ``scan_in`` bit through ``SI``
and ``QN`` to its ``scan_out`` bit. Every scan flop must lie in exactly one
chain and every tile chain must be used once. A chain's expected length is
its number of flops, and its polarity is the parity of its flops and
inverters, both taken from the netlist. Where a chain passes between ``clk``
and ``axi_clk``, a lockup latch on the launching clock must stand between
the two flops.

Verilator then builds the netlist with the kit's combinational models, the
project's own sequential models (``tests/scan/sequential_cells.v``) and
empty SRAMs. It shifts with ``scan_en`` and ``scan_mode`` at 1 and both
clocks in phase, for the longest chain's length plus 200 cycles. Every bit
must leave its chain unchanged, or inverted for an inverting chain, with at
least 200 bits checked on each chain. The tile takes about one minute and
the top about five.

``make test-scan-flush`` runs the flush on copies with a moved ``SI`` link,
an ``SE`` tied low, a removed lockup latch and a missing file, each of which
must fail with its own message, and on a copy with buffered clocks, which
must pass. The simulation has no delays, so hold on scan paths is left to
static timing in shift mode.
