Mutant runs
===========

First run of the top level
--------------------------

Once the bench passed on the RTL as Yosys reads it (see the record of that
run), the mutant check of ``rtu`` ran with its default draw on 4 cores.

::

   PASS  mutants      2 of 2 items passed, 1389 s

Of the 30 mutants drawn over all modules and the 20 more in control logic,
nine survived. The bars passed, but every survivor needs a better test.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Place and change
     - Outcome
   * - 91, 102
     - ``rtu_regs``: the choice between a read and a write that wait
       together
     - Caught now: the regs run offers six writes and six reads back to back
       and checks that the two kinds are taken in turn, as the interface
       specification's register section states.
   * - 23
     - ``rtu_fp24_convert``: bit 6 of every t-max that does not saturate
       cleared
     - Caught now: the tmax case has rays whose t-max lies exactly where
       their leaves change.
   * - 90
     - ``rtu_fp24_sub``: bit 1 of the leading-zero count stuck at 1
     - Open. Forty rays that start next to a node's origin force deep
       cancellation and pass, but do not reach the mutated count.
   * - 2
     - ``rtu_plane``: one carry-lookahead group term inverted
     - Open, no test yet.
   * - 10
     - ``rtu_tracker``: bit 10 of a ray's restart threshold stuck at 0
     - Open, no test yet.
   * - 5
     - ``rtu_scheduler``: bit 0 of the round-robin mask
     - Open, no test yet.
   * - 100
     - ``rtu_sort4``: ``sorted_valid`` stuck at 1
     - Argued invisible, not proved: it is only read together with a
       21-cycle delayed valid that implies it.
   * - 103
     - ``rtu_node_buffer``: one bank address bit inverted at the register
     - Argued invisible, not proved: fills and reads of the bank see the
       same permutation of its lines, and no two lines alias.

The tile's own mutant run (``signoff/rtu_tile.toml``) draws from the tile's
modules and runs in CI; its survivors are not yet recorded here.

First runs of the tile
----------------------

The tile's first mutant run, tested only through the top's bench, caught 23
of the 30 mutants over all modules and missed the bar of 26. A bench of the
tile's own (``tests/unit/tile_bench.sv``, an extra bench of the tile's
configuration) now drives the tile interface on four cases that the model
writes (``tests/cases/tile_*``): wide node scales, ray origins next to node
origins, an integer grid for ties, and a chain deep enough to overflow and
restart. It raised the count to 25, and laying the grid scene high in the
address space, so that the upper bits of the stored next addresses toggle,
caught mutant 22 and brought it to 26.

::

   before:  fail all: 76.667 % (at least 85), 23 of 30 caught
   after:   PASS  mutants (all and control bars met)

Still surviving in the tile: 9 (a sticky bit of the node setup), 21 and 26
(a carry group and a trailing-zero count in the far-plane adders), 15 (the
ancestor clock gate's enable held on, a power-only change that the tool did
not prove equivalent), 99 (the beat tag counter), 101 and 108 (the request
reductions for fetches and root tests). They need tests that are not written
yet.

After the matcher rewrite
-------------------------

The matcher was rewritten after the runs above, so both levels ran again
with the default draw on 4 cores, before and after the tests below. The
draw of the top moved: its survivors 2 and 5 above are now 1 and 4, 100 is
now proved equivalent, and 9 and 112 are new. The tile's draw did not move.

::

   rtu       before: PASS  mutants      2 of 2 items passed, 1403 s
                     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
                     control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
             after:  PASS  mutants      2 of 2 items passed, 1331 s
                     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                     control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   rtu_tile  before: PASS  mutants      2 of 2 items passed, 493 s
                     all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
             after:  PASS  mutants      2 of 2 items passed, 505 s
                     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The tests that were added are these. The ``random`` runs of the top also
run cases of the tile bench after their own (``tile_edges`` and
``tile_near`` for seed 1, ``tile_face`` and ``tile_deep`` for seed 2). The
tile bench reads the tile's requests at the earliest edge after a grant that
the interface specification allows, checks that every grant is answered,
and can start rays in any free slot (``+spread=1``). Three tile cases were
added: ``tile_face`` (restart thresholds that tie with the entries met after
the restart), ``tile_owner`` (the bottom owner moves away from the restart
ancestor before the restart) and ``tile_sticky`` (two near planes that
differ only by bits of *d* below the plane adder's window).

.. list-table::
   :header-rows: 1
   :widths: 9 40 51

   * - Mutant
     - Place and change
     - Outcome
   * - rtu 10
     - ``rtu_tracker``, tile 0: bit 10 of the threshold *T* read at beat 0
       stuck at 0
     - Caught by ``test=random,seed=2`` on ``tile_face``. A ray re-tests the
       root after its restart and meets children whose entry equals *T*,
       which must count as misses.
   * - rtu 90
     - ``rtu_fp24_sub``, tile 5: bit 1 of the leading-zero count stuck at 1
     - Caught by ``test=random,seed=1``, whose tile cases hold ray origins a
       few units in the last place from node origins.
   * - rtu 1
     - ``rtu_plane``, tile 3, near plane of z: the four-bit propagate of
       bits 5 to 8 inverted where it carries the generate of bits 1 to 4
     - Open. The mutant adds or drops the carry into bit 9 of the adder's
       window, which moves the plane by one unit in the last place or less
       unless the sum cancels deeply. No case yet has such a plane of tile
       3 decide a hit or an order of children.
   * - rtu 4
     - ``rtu_scheduler``, tile 7: bit 0 of the round-robin mask inverted
     - Argued invisible. The pick still takes a member of the waiting set,
       so the tile answers with "a ray waiting for that bank (or for a root
       test, or to fetch)" as the specification asks. Only the order among
       the tile's waiting rays changes, and "the order in which rays finish
       is free".
   * - rtu 9
     - ``rtu_matcher``: tile 6 stays a fetch candidate while a fill blocks it
     - Argued invisible. The grant itself still requires the tile's fetch
       request, no root request, no block and a free fill-buffer entry in
       the frame in which it is given, so a blocked pick only delays the
       fetch by a frame. Blocks last one frame a fill, so no fetch waits for
       ever.
   * - rtu 103
     - ``rtu_node_buffer``: bank 2's address bit 4 (line bit 2) inverted at
       the register
     - Argued invisible. Fills and reads of bank 2 both go through the
       register, so they see the same permutation of its lines, and the
       valid bits are kept by line number outside the bank.
   * - rtu 112
     - ``rtu_tracker``, tile 5, ray 0: the next-address clock gate enabled
       on every decision, not only on a descent
     - Argued invisible. The next address is read only while the ray waits
       for a read, a root test or a fetch, and by the check of beat 0 of a
       burst for it. A decision leaves the ray in one of those states only
       when it descends, and then it writes the address anyway.
   * - rtu_tile 9
     - ``rtu_plane_setup``: the sticky bit of *d* below the window stuck at 0
     - Caught by ``tile_sticky``: the near planes 2 - a - b and 2 - a tie,
       and the leaves come in index order instead of nearest first.
   * - rtu_tile 15
     - ``rtu_tracker``, ray 14: the ancestor clock gate enabled on every
       decision
     - Caught by ``tile_owner`` with ``+spread=1``: the ancestor follows the
       bottom owner, the restart starts below the root, and the far leaf
       that only the root's restart finds is missing.
   * - rtu_tile 101
     - ``rtu_scheduler``: one ``any`` of the reduction that tells whether
       more than one ray waits to fetch inverted
     - Caught by ``tile_face``: a fetch request stays up for the ray just
       granted, the bench grants a fetch that no ray can answer, and the
       unanswered grant fails the run.
   * - rtu_tile 21
     - ``rtu_plane``, far plane of x: one generate term of the carry
       lookahead stuck at 0
     - Open. It drops a carry only when a run of propagating bits as long
       as the term's span ends on a generate, which none of the cases and
       no random scene tried so far produced in a plane that decides a hit.
   * - rtu_tile 26
     - ``rtu_plane``, far plane of z: bit 2 of the offset always counted as
       its lowest set bit
     - Argued invisible. The product's sticky bit is then set wrongly only
       when *q* has three or more trailing zeros and the product is shifted
       at least 4 + t places (t the trailing zeros of the step), that is
       when *d* is at least 2^(t + 13) times the step. The product's lowest
       bit then lies below the last place of *d*, because *q* has at most 7
       trailing zeros, so the sum is inexact anyway and rounds the same way.
   * - rtu_tile 99
     - ``rtu_box_tester``: bit 1 of the next ring tag inverted
     - Argued invisible. The tags then run 0, 3, 2, 1, which still visits
       the four ring entries in turn, with bit 0 alternating as before, so
       no entry is reused before four nodes have passed.
   * - rtu_tile 108
     - ``rtu_scheduler``: ray 5 left out of the reduction that tells
       whether more than one ray waits for a root test
     - Open. ``req_root`` drops for the one cycle after a root grant while
       another ray still waits, which only delays its root test. A check
       that the request is up whenever a started ray waits cannot be
       written from the interface specification alone, because the tile
       also holds every request back while its record queue lacks room for
       four records, which the specification does not state.

At a release only the design's own bench counts. The tile then stands at
80.0% of its general draw from the top's bench alone, below the bar of
85%, because the tile cases that catch its mutants run only in the tile
bench.
