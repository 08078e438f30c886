First mutant run of the top level
=================================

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

Tile
----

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
