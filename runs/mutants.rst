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

Request check and carry case
----------------------------

Three survivors were answered after the specification gained the tile's
request hold-back: tile 108, and tile 21 and top 1 in the plane adder. The
tile's score from the top's bench alone was raised above its bar at the same
time. Both levels then ran again with the default draw on 4 cores.

Tile 108 leaves ray 5 out of the reduction that keeps ``req_root`` up after a
root grant, so ``req_root`` drops for one cycle when ray 5 and exactly one
other ray wait for a root test. The hold-back lowers all three requests
together, so the tile bench's host now checks that ``req_root`` is up in
every cycle in which ``req_mask`` or ``req_fetch`` is up and a ray that it
started at least six cycles earlier has not yet been answered on a root
grant. The RTL shows a started ray in ``req_root`` four cycles after its
start, and the specification gives no figure. The check fails on the mutant
in three runs, for example::

   BENCH FAIL tile_scales: cycle 9955: slot 5 waits for its root test since cycle 9942, but req_root is low with req_mask 8b, req_fetch 0

It cannot go in the top's bench, which sees no tile port, and at the top's
ports the mutant only delays a root test. Note that the check says nothing
while no read or fetch request is up, because the specification does not
give the size of the tile's queue of pending decisions.

The plane adder adds *d* and *q* x *s* in a window whose last bit weighs
2^-16 of the leading bit of *s*, while *d* lies at most nine binades above
*s*. When the two terms end on the same bit and sum to a power of two, one
carry runs from that bit through every bit above it. The new case
``tile_carry`` (one hand-quantised node of four leaves, 48 rays) builds such
sums, and the model gives its leaves.

* Tile 21 drops the carry of a generate at bit 2 into every other bit from
  bit 4 up. With the sum at 2^18 the far plane of x comes out near a third of
  its value, below *d*, which is the child's near plane, and the leaf is
  lost.
* Top 1 inverts the carry into bit 9 when bits 1 to 4 generate one, and the
  carries into bits 17 and 25 that are built on it. With the sum at 2^18 the
  near plane of z comes out 1.5 times too large and misses a t-max set equal
  to it. At 2^17 it falls close to zero and hits under a t-max of half the
  plane.

``tile_carry`` runs in the tile bench after ``tile_sticky`` in the same run
(``+then=tile_carry``), and in the top's ``random`` run of seed 1. Mutant 1
sits in tile 3, and the rays of the case that land there catch it.

The tile's mutant check builds the top's bench with the mutated tile in
place of every ``rtu_tile`` instance, not only tile 0 (the bench check
reports the tile "tested through a level above, as
rtu_tb.dut.g_tile[0].u_tile, ... and 3 more"). A tile case therefore reaches
the mutant on whichever tile its rays land. The ``random`` runs now
add ``tile_carry`` (seed 1) and ``tile_sticky`` (seed 2), so the top's bench
alone catches tile 21 and tile 9 too.

::

   rtu_tile  before: PASS  mutants      2 of 2 items passed, 353 s
                     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
                     control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
                     note: all: 80.0% by the design's own bench alone, which is what binds at a release
                     note: control: 80.0% by the design's own bench alone, which is what binds at a release
             after:  PASS  mutants      2 of 2 items passed, 387 s
                     all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                     control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
                     note: all: 86.7% by the design's own bench alone, which is what binds at a release
                     note: control: 80.0% by the design's own bench alone, which is what binds at a release
   rtu       before: PASS  mutants      2 of 2 items passed, 1468 s
                     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                     control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
             after:  PASS  mutants      2 of 2 items passed, 1184 s
                     all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
                     control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Before
     - After
   * - rtu_tile 108
     - Survived
     - Caught by the tile bench (``tile_edges``, seed 7, first)
   * - rtu_tile 21
     - Survived
     - Caught by ``test=random,seed=1`` on ``tile_carry``, and by the tile
       bench
   * - rtu_tile 9
     - Caught by the tile bench only
     - Caught by ``test=random,seed=2`` on ``tile_sticky``
   * - rtu 1
     - Survived
     - Caught by ``test=random,seed=1`` on ``tile_carry``

The top's twelve runs took 25.4 s together before and 24.6 s after, on 4
cores with the runs side by side, which is within the spread between two
runs. The two ``random`` runs grew by 430 and 444 cycles (22,139 and 32,409
cycles now), and the tile bench's ``tile_sticky`` run by 0.01 s.

The tile mutants that only the tile bench still catches are 7 and 15 in the
general draw and 90 and 101 in the control draw. Mutant 7 shows only in a
deferred pop of a ray above 4, and 15 and 22 need rays 14 and 15 of one tile,
which the top fills only with 15 or more rays in that tile. Mutant 22 also
needs node addresses above 8 MB, and the top's bench holds a 1 MB L1 image.
``tile_owner`` and ``tile_face`` as the ``random`` run's own case on seeds 1
to 3 did not catch 7 or 15. The control draw stands at 80% from the top's
bench alone, above its bar of 70%.

Still surviving: tile 26 and 99, and top 4, 9, 103 and 112, each as argued
above. Coverage ran again and is unchanged (top 99.8% of lines and 99.5% of
branches, tile 100% of both). Gate-level simulation was not run, because
this work tree holds no netlist of the current pass.

After the node-bank read registers
----------------------------------

The node-bank read registers (``rtu_node_read``, commit 8cf5c70) start every
lane a cycle later, so both levels ran again with the default draw, one after
the other on 6 threads, each with an output folder of its own:

::

   signoff run signoff/rtu.toml -j 6 --only lock,design,bench,mutants --out DIR
   signoff run signoff/rtu_tile.toml -j 6 --only lock,design,bench,mutants --out DIR
   tests/equiv/prove.py

The draws did not move. The top drew the same 53 mutants before and after,
also across the intake change of e7ca0ce, which landed after the top's first
run had read the RTL. Only the numbers of the record's earlier survivors
shifted: top 103 and 112 above are now 102 and 111. Two survivors were new
to this record. Top 90 in the subtractor survived again, most likely
because the later lanes move the rays of ``tile_near`` away from tile 5. Top
99 is the sorter mutant that an earlier draw proved equivalent (as 100), and
this time the tool's proof left it undecided.

::

   note: survivor 90 (control): rtl/rtu_fp24_sub.sv:100: bit 1 of the value after 'zeros = 5'(17 - i);' stuck at 1 ..., in the logic of g_tile[5].u_tile.u_box_tester.u_sub.zeros (Yosys's $mux, pin A, bit 1 of 4)
   note: survivor 99 (control): rtl/rtu_sort4.sv:72: g_tile[5].u_tile.u_box_tester.u_sort.sorted_valid stuck at 1
   note: survivor 102 (control): rtl/rtu_node_buffer.sv:77: u_node_buffer.bank_address[20] inverted (Yosys's $dff, pin Q, bit 4 of 8)

Mutant 90 sits in one of the leading-zero multiplexers for sum bits 2 to 5.
Whichever one it is, a difference of exactly one unit in the last place gets
a count of 18 instead of 16 and is flushed to +0. The new case
``tile_cancel`` (one node of four leaves, 48 rays) starts every ray one unit
below the node's origin on one axis. Rays that leave that face, or meet it
under a t-max of +0, must miss every child, and a lost difference puts the
plane at 0, which makes the children on that face hits. Every ray of the case
is such a ray, so some land in each tile. The case runs in
``test=random,seed=1`` after ``tile_carry``:

::

   [21756] ERROR ray 1 (ID 0x02630001, slot 161, accepted at edge 21681): leaf request 0 at edge 21736 is 0x0000000400110100, but expect.hex has only 0

Four survivors were argued invisible in the record, and ``tests/equiv/prove.py``
now proves each of them on its unit with Yosys and ABC
(``tests/equiv/README.md``). Every proof has a control, a visible change at
the same place, and the control must give a counterexample. The tool gives
each of these mutants a minute, so it still lists them as survivors. The
proofs took 8 min 39 s together:

::

   equiv: rtu 99, mutant: equivalent (property-directed reachability), 16 s
   equiv: rtu 102, bank pins, mutant: equivalent (the miter's output is constant 0 after signal correspondence), 78 s
   equiv: rtu 102, register pin, mutant: equivalent (property-directed reachability), 2 s
   equiv: rtu 102, word order, mutant: equivalent (property-directed reachability), 196 s
   equiv: rtu_tile 26, mutant: equivalent (property-directed reachability), 28 s
   equiv: rtu_tile 99, mutant: equivalent (40-step induction and bounded check), 11 s
   equiv: rtu_tile 99, control: differs (an output differs in frame 23), 5 s
   PASS

Fed a visible change in place of tile 26's mutant, the script ends with
``FAIL``. The proof for tile 99 holds only for bursts on the frame grid, and
its control shows that the mutant is visible to a burst that starts off it.
Every burst of the top takes a whole frame.

The reset cases of the verification plan (Reset cases) came out of the same
work. They are not aimed at a mutant, but they changed ``core_reset``,
``axi_reset`` and two runs of the tile bench. The first rerun with them lost
top 16 (the AXI reset's clear of the root loader stuck off). The first access
after the AXI reset wrote ``ROOT``, and a ``ROOT`` write clears
``ROOT_LOADED`` by itself. That write now goes to an unmapped address, and
``axi_reset`` catches 16 again. Each new check was also seen to fail on a
changed copy of the RTL. With the register block's turn preference reset to
write, ``axi_reset`` fails ("a write was taken ahead of a waiting read after
an AXI reset"). With the tracker's ray states left out of the reset, the tile
bench's ``tile_scales`` run passes without ``+reset`` and fails with
``+reset=900`` ("answer for idle slot 8").

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Place and change
     - Outcome
   * - rtu 90
     - ``rtu_fp24_sub``, tile 5: bit 1 of the leading-zero count stuck at 1
       in the multiplexer of one of sum bits 2 to 5
     - Killed by ``test=random,seed=1`` on ``tile_cancel``
   * - rtu 99
     - ``rtu_sort4``, tile 5: ``sorted_valid`` stuck at 1
     - Proved invisible by ``tests/equiv/prove.py`` ("rtu 99"). It is read
       only together with ``alive[21]``, which implies it
   * - rtu 102
     - ``rtu_node_buffer``: bank 2's address bit 4 inverted at the register
     - Proved invisible ("rtu 102, register pin" with "rtu 102, word
       order", and "rtu 102, bank pins" for an inversion at the SRAM's pins
       alone). Fills and reads see the same reordering of the bank's words
   * - rtu 4
     - ``rtu_scheduler``, tile 7: bit 0 of the round-robin mask inverted
     - Open. The answer is still a waiting ray of the granted kind, and only
       the order among the tile's waiting rays changes, which the
       specification leaves free. The ports see that order, so the mutant is
       not equivalent and no test from the specification can fail on it
   * - rtu 9
     - ``rtu_matcher``: tile 6 stays a fetch candidate while a fill blocks it
     - Open, for the same reason. The grant still needs the tile's request
       and no block, so a blocked pick only moves a fetch to a later frame
   * - rtu 111
     - ``rtu_tracker``, tile 5, ray 0: the next-address gate enabled on every
       decision
     - Argued invisible, not proved. The next address is read only while the
       ray waits for a read or a fetch, or by beat 0 of its own burst, and
       a descent writes it before each. With the tile's ports free, a burst
       for a finished ray does show the stale address, so a proof needs the
       top's protocol as assumptions, which no miter here models
   * - rtu_tile 26
     - ``rtu_plane``, far plane of z: ``offset[2]`` counted as the lowest set
       bit
     - Proved invisible ("rtu_tile 26"), with the plane fed by
       ``rtu_plane_setup`` as the box tester feeds it
   * - rtu_tile 99
     - ``rtu_box_tester``: ``next_tag[1]`` inverted in every cycle without a
       beat 0
     - Proved invisible for bursts on the frame grid ("rtu_tile 99"). The
       tags then run 0, 3, 2, 1

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Level
     - Draw
     - Before
     - After
   * - ``rtu``
     - all
     - 93.333 %, 28 of 30 caught (1 set aside)
     - 93.333 %, 28 of 30 caught (1 set aside)
   * - ``rtu``
     - control
     - 80 %, 16 of 20 caught (2 proved by the tool)
     - 85 %, 17 of 20 caught (2 proved by the tool), 99 and 102 proved by
       ``tests/equiv``
   * - ``rtu_tile``
     - all
     - 96.667 %, 29 of 30 caught
     - 96.667 %, 29 of 30 caught, 26 proved by ``tests/equiv``
   * - ``rtu_tile``
     - control
     - 95 %, 19 of 20 caught
     - 95 %, 19 of 20 caught, 99 proved by ``tests/equiv``

::

   rtu       before: PASS  mutants      2 of 2 items passed, 834 s
             after:  PASS  mutants      2 of 2 items passed, 738 s
   rtu_tile  before: PASS  mutants      2 of 2 items passed, 211 s
                     note: all: 90.0% by the design's own bench alone, which is what binds at a release
             after:  PASS  mutants      2 of 2 items passed, 173 s
                     note: all: 90.0% by the design's own bench alone, which is what binds at a release

Tile 16 now hangs ``test=random,seed=2`` where it failed it before, which
counts as caught. No other verdict changed on either level. The top's twelve
runs took 24.6 s before and 23.9 s after, one after another on the same
machine, which is within the spread between runs. ``core_reset`` grew from
6,139 to 6,819 cycles, ``axi_reset`` from 11,287 to 11,445 and
``test=random,seed=1`` from 21,565 to 21,969. The tile bench's changed runs
take about 0.1 s each.

Still surviving: top 4 and 9, which no test from the specification can see,
and top 111, argued and not proved. Coverage and gate-level simulation were
not run. The proofs start from registers and memories at zero, as the tool's
own do, so a node bank that powers up with other contents is covered by the
argument that no read reaches a line before its fill, not by the proof.

Fetch turns (run mutants_fetch_turns)
-------------------------------------

CI on a fresh clone of ``94beb4c`` (sign-off tool 1.6d, ``-j 8`` for the
top) drew a control mutant that no earlier record lists, and set aside top
99, which it had drawn before:

::

   PASS  mutants      2 of 2 items passed, 829 s
   control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
   note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 112 (control): rtl/rtu_matcher.sv:268: 'phase == 2'd2' inverted as the condition of 'end else if (phase == 2'd2) begin', in the logic of u_matcher.fetch_next

Mutant 112 loads the matcher's next fetch pick in phases 3, 0 and 1 and
holds it through phase 2, where the original loads it only in phase 2. A
grant still needs the tile's fetch request, no root request, no fill for
the tile and a free fill-buffer entry in the cycle in which it is computed,
so every interface rule of the specification holds and every run of the
bench passes. What changes is which asking tile gets each fetch. With four
tiles asking in every frame, a frame-by-frame model of the fetch logic
grants only tiles 1 and 3, and with all eight only the odd ones, until the
others stop asking.

To see the size of the effect, the bench was built twice outside the tree,
from the RTL and from a copy with the mutant written in, each with a
monitor bound to the matcher (not committed: the bench may not reach
inside the design). It counted, for each tile that asked to fetch in a
frame with no root request and no fill for it, the fetch grants that went to
other tiles since its own, and the longest run of frames in which a tile
asked without a grant:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Grants to others while one tile asks, RTL / mutant
     - Longest wait in frames, RTL / mutant
     - Fetch grants, RTL / mutant
   * - ``test=workload``
     - 7 / 137
     - 79 / 582
     - 704 / 730
   * - ``test=overflow``
     - 8 / 662
     - 40 / 2,774
     - 1,034 / 880
   * - ``test=misses``
     - 7 / 566
     - 41 / 2,472
     - 1,154 / 1,089
   * - ``test=random,seed=2``
     - 7 / 182
     - 145 / 1,258
     - 1,033 / 589
   * - the other eight runs
     - 6 to 7 / 9 to 162
     - 70 to 111 / 176 to 994
     -

Every run passed with both. A ray of a starved tile then waits up to 2,774
frames (11,096 cycles) for its fetch, and the bench cannot see it: the
specification bounds no ray's time in the RTU, and the ports show neither
when a tile asks nor which tile a ray is in.

The specification now states the turns of fetch grants (Specification, Tile
interface, Requests and grants): while a tile asks to fetch, and no root
test, in the cycle in which each frame's grants are computed, and no fill
or root-copy load takes its port, the other tiles receive at most 13 fetch
grants before it receives one. ``tests/equiv/prove.py`` proves it on the
matcher (``"rtu 112"``, ``tests/equiv/fetch_turns.v``) with free requests,
fills and fill-buffer entries and the top's frame counter, and the mutant
is its control:

::

   equiv: rtu 112, design: holds (property-directed reachability), 12 s
   equiv: rtu 112, control: mutant 112
   equiv: rtu 112, control: fails (the property fails in frame 61), 1 s

The bound is the matcher's own: with a limit of 12 the unchanged matcher
fails in frame 61 as well. A pick is made a frame before its grant, from
the pointer that the grant of that frame has not yet moved, so picks and
grants can interleave and almost two rounds of grants pass between a
tile's turns. The bench's runs met at most 8. Mutant 9 (a
blocked tile 6 kept as a fetch candidate) keeps the property, since a
blocked frame ends a tile's count, and stays argued.

The whole script then ran again, every earlier proof with its control
and this one, and ended with ``PASS`` (549 s of proofs on one thread,
beside a layout run).

The sign-off tool still lists 112 as a survivor, because its check runs only
the bench. Still surviving there: top 4 and 9, which no test from the
specification can see, 102, proved invisible, 111, argued and not proved,
and 112, caught by the proof of the fetch turns.
