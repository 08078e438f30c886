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
