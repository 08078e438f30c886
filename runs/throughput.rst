Tile frames lost in the workload run
====================================

The throughput goal of at least 2.0 node tests a cycle (``bench_nodes_per_cycle``
of the bench's ``test=workload`` run) equals the capacity of the eight tiles,
one node test a tile in every frame of 4 cycles. This run gives every tile
frame of the bench's steady window exactly one class, so that you can see
where the missing node tests go. It was made on the RTL with the node-bank
read registers (commit ``8cf5c70``) and on the RTL before them (its parent
``a1b7983``), with the monitor of ``tests/throughput``::

   THROUGHPUT_BUILD=<build folder> tests/throughput/run.sh 8cf5c70 8cf5c70^

The monitor is bound into ``rtu`` in the sign-off bench, which is built with
the sign-off defines and run with its plusargs (seed 1, 1 ns clock). Both
runs reproduce the bench's figures, and in both the frames that carry a node
test add up to the bench's own count between its two reads of ``NODES``::

   throughput: 8cf5c70: FIGURE nodes_per_cycle 1.9210
   throughput: 8cf5c70: frame monitor: 31304 node tests seen, NODES follows them by 5 edges, bursts start in phase 2, 0 errors
   frame table: 8cf5c70: window edges 18309 to 24401, 6092 cycles, 1523 frames, 12184 tile frames
   frame table: 8cf5c70: carried 11703, bench 11703, figure 1.9210
   throughput: a1b7983: FIGURE nodes_per_cycle 1.9168
   throughput: a1b7983: frame monitor: 31304 node tests seen, NODES follows them by 5 edges, bursts start in phase 1, 0 errors
   frame table: a1b7983: window edges 17993 to 24173, 6180 cycles, 1545 frames, 12360 tile frames
   frame table: a1b7983: carried 11846, bench 11846, figure 1.9168

Classes
-------

A tile frame is one burst slot on the tile's lane. Its class follows from the
requests that the matcher sampled in phase 2 two frames earlier, the
matcher's plan, the grant and what the lane carried. The classes are taken
in the order of the table, and the first that holds is the frame's class.
The rules and the signals behind them are listed in
``tests/throughput/README.md``.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Class
     - Run a1b7983, frames
     - Run a1b7983, share
     - Run 8cf5c70, frames
     - Run 8cf5c70, share
   * - Node test: read of a valid line, beat 0 matches
     - 11,098
     - 89.79 %
     - 10,957
     - 89.93 %
   * - Node test: root test
     - 748
     - 6.05 %
     - 746
     - 6.12 %
   * - Node test: fill burst
     - 0
     - 0
     - 0
     - 0
   * - Miss burst (line invalid)
     - 0
     - 0
     - 0
     - 0
   * - Mismatch burst (beat 0 holds another node)
     - 0
     - 0
     - 0
     - 0
   * - Root-copy load
     - 0
     - 0
     - 0
     - 0
   * - Fetch grant, no burst
     - 0
     - 0
     - 0
     - 0
   * - Grant not answered
     - 0
     - 0
     - 0
     - 0
   * - A requested bank left free by the matcher
     - 25
     - 0.20 %
     - 25
     - 0.21 %
   * - Every requested bank taken by another tile or the fill
     - 489
     - 3.96 %
     - 456
     - 3.74 %
   * - Only a fetch waits, not granted
     - 0
     - 0
     - 0
     - 0
   * - Requests held back for queue room
     - 0
     - 0
     - 0
     - 0
   * - No ray waiting, none in flight
     - 0
     - 0
     - 0
     - 0
   * - No ray waiting, rays in flight
     - 0
     - 0
     - 0
     - 0
   * - Unexplained
     - 0
     - 0
     - 0
     - 0
   * - All tile frames
     - 12,360
     - 100 %
     - 12,184
     - 100 %
   * - Nodes a cycle (bench)
     - 1.9168
     -
     - 1.9210
     -

Where the frames go
-------------------

Every frame lost in the steady window is lost in the matcher, 481 of 12,184
tile frames in run 8cf5c70 and 514 of 12,360 in run a1b7983. No tile is
without a waiting ray at the sample, none holds its requests back for queue
room, and every grant is answered. The measured pass fetches nothing, so no
miss, mismatch, fetch or fill falls in the window (the warm-up pass of the
same runs has them). At the sample a tile has 7.61 rays waiting on average
in run 8cf5c70 (7.64 in run a1b7983).

These frames are not lost for lack of rays on distinct banks. On the same
sampled requests a maximum matching pairs 435 more tiles in run 8cf5c70 (446
in run a1b7983), which leaves 46 (68) tile frames in which the waiting tiles
together ask for fewer banks than there are tiles. The explanation in *Tile
size and the rays per tile* (the sizing record), that a tile of 16 rays
often lacks a ray waiting on a free bank, therefore covers only those
frames. Of the 481 lost frames of run 8cf5c70, 434 belong to a tile that
had requests a cycle before the sample and got no bank in the draft, and 47
to a tile whose drafted bank had left its requests. The last stage moves one
tile a frame and only onto a free bank, while in 456 frames every bank that
the tile asked for was held. The draft's augment steps serve the first
waiting row, and in 94 steps of run 8cf5c70 (130 of run a1b7983) that row
had no route while a later waiting row had one. Because both the augment
steps and the last move take the lowest waiting tile first, tiles 4 to 7
lose 329 of the 481 frames.

The read registers start each burst in phase 2 instead of phase 1, so a
ray's turn from grant to its next request is one cycle longer. No frame of
either run falls in a class that a longer turn would feed (no ray waiting,
requests held back, grant not answered). The two figures differ by 0.0042,
all of it in the class of taken banks, which reflects a different order of
requests and conflicts rather than the latency. The spread of that class
over other seeds was not measured, so the difference is not assigned to the
change. Over the whole measured pass the figure rose from 1.698 (run
a1b7983) to 1.715 (run 8cf5c70).

What a change can recover
-------------------------

Only the two matcher classes hold frames that an RTL change can recover. The
bounds below count, frame by frame on the sampled requests of the window,
the tiles that a different rule would have paired on top of the matcher's
own pairs. A tile served earlier changes later requests, which the counts
do not model.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Rule on the same requests
     - Run 8cf5c70, tile frames (nodes a cycle)
     - Run a1b7983, tile frames (nodes a cycle)
   * - Every waiting tile takes a free bank
     - +25 (1.9251)
     - +24 (1.9207)
   * - One more tile a frame, over a moved holder
     - +316 (1.9729)
     - +296 (1.9647)
   * - Every waiting tile, over a moved holder
     - +334 (1.9759)
     - +318 (1.9683)
   * - Maximum matching
     - +435 (1.9924)
     - +446 (1.9890)
   * - Augment steps that serve a row with a route
     - +94 at most (1.9365)
     - +130 at most (1.9379)

The class of free banks left unpaired (25 frames) is recovered in full by
letting every waiting tile take a free bank. Of the 456 frames of taken
banks in run 8cf5c70, a maximum matching recovers 410, and 46 need other
requests (more rays a tile or a wider spread of their banks). No matcher
reaches the goal of 2.0 in this run: the best figure on the sampled requests
is 1.9924.

Two changes are proposed, both in ``rtu_matcher``:

1. In the last stage (phase 3), after the draft is kept and the one tile is
   moved, serve the first tile still waiting that asks for a bank whose
   keeper also asks for a bank that is still free. The keeper then steps to
   the free bank and the waiting tile takes the keeper's bank. This
   is the rule of ``augment`` applied to the fresh requests, where the free
   banks are exact because they follow from the kept draft. It adds 316
   tile frames in run 8cf5c70, for a figure of at most 1.973 (1.965 in run
   a1b7983). It lengthens the single-cycle path of phase 3 by a
   ``held_by`` and a ``first_one`` over 8 tiles, so the matcher must be
   synthesised and timed again.
2. In ``augment`` (phases 0 and 2), choose the first waiting row that has a
   route (``first_one(waiting & routable)``, where a row is routable when
   its request meets the reachable banks), rather than the first waiting
   row. The inputs are registers, so the path grows by one OR of 8 bits.
   It serves at most 94 more rows in run 8cf5c70, for at most 1.936 (1.938
   in run a1b7983). The drafted pairs can still be lost to the fresh
   requests.

Both changes serve tiles that had requests but no draft, so their gains
overlap. Together they stay below the maximum matching's 435 frames
(1.9924).

Decision
--------

Neither change went into the top's rebuild with the read registers. The
goal is out of the matcher's reach on these requests (1.9924 at best), so
no change to it can close the goal, and the first change lengthens the
matcher's single-cycle path of phase 3, which the rebuild would have had to
time again after its synthesis had already run. The goal stays open in the
pending list with the bench's figure of the rebuilt RTL and the matcher's
last stage, which moves one tile a frame, as its limit.

Resident workloads
------------------

The bench's own workload is one tree. The same measurement was made on
resident workloads built to make every ray visit nearly every node: 4-ary
trees of 24 to 340 nodes whose child boxes cover 90 to 100% of their
parent, child groups alternating between banks 0 to 3 and 4 to 7 so that
every bank holds the same number of nodes to within one, each node on a
line of its own, and 1,000 rays aimed through the middle of the root box
(half starting inside it). ``tests/throughput/resident.sh`` writes the
cases with the reference model and runs each on the bench's ``test=workload``
run with the frame monitor bound in; the README of ``tests/throughput``
describes the shapes and columns. Sources of commit ``35cba55`` (tracker
mend included), at 16, 24 and 32 rays a tile::

   tests/throughput/resident.sh BUILD                       (7 min 30 s)
   tests/throughput/resident.sh -s "16 24 32" -c all BUILD  (17 min 7 s)

Node tests a cycle over the bench's steady window (4 seeds of 96 nodes, 2
of 340 nodes, and for "all balanced" also 2 seeds each of 24, 48 and 192
nodes and of leaf shares 1/32, 1/16 and 3/16):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Workload
     - 16 rays a tile
     - 24 rays a tile
     - 32 rays a tile
   * - Project ``workload`` (340 nodes)
     - 1.9210
     - 1.9819
     - 1.9945
   * - 96 nodes, 12 a bank
     - 1.8776 to 1.8916
     - 1.9479 to 1.9628
     - 1.9676 to 1.9837
   * - 340 nodes, 42 or 43 a bank
     - 1.8868, 1.8889
     - 1.9369, 1.9375
     - 1.9458, 1.9505
   * - All balanced workloads
     - 1.8619 to 1.9364
     - 1.9369 to 1.9917
     - 1.9458 to 1.9948
   * - Any 10,000 cycles of a balanced window
     - 1.803 to 1.908
     - 1.877 to 1.978
     - 1.894 to 1.995
   * - 10,000 cycles after every slot first fills
     - 1.728 to 1.901
     - 1.804 to 1.984
     - 1.818 to 1.992
   * - 62.5%, 75% and 100% of the groups on banks 0 to 3
     - 1.595 to 1.602, 1.339 to 1.340, 1.004 to 1.005
     - 1.614 to 1.615, 1.341 to 1.343, 1.004 to 1.007
     - 1.618 to 1.622, 1.342 to 1.346, 1.008 to 1.009

Every run passed the bench's leaf, counter and no-fetch checks. In every
balanced run every lost tile frame falls in the two matcher classes, except
3 to 25 frames held back for queue room at 24 and 32 rays a tile with 3/16
of the bottom slots as leaves. A maximum matching of the same requests
gives 1.978 to 1.984 on the 96-node trees at 16 rays a tile (4,870 lost
frames of 79,592 for seed 1, of which a maximum matching recovers 3,993).

Spread over trees (run ``throughput_spread``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table above rests on two to four trees of each shape. To see how far
the figure moves from tree to tree, the ``spread`` set of
``resident.sh`` runs many seeds of the two balanced shapes, each seed with
two families of rays on the same tree: the default rays, and varied rays
aimed at the middle twentieth of the root box, whose outside starts lie 1
to 2.5 half-widths of its longest axis from its centre, 5% of them with a
t-max drawn from 0 to 500 and 2% of their direction components zero. The
RTL, bench and monitors are those of commit ``a798a35`` (the RTL of
``35cba55``), the generator and scripts those of this record's commit::

   tests/throughput/resident.sh -s "16 24 32" -c spread -n 32 -j 14 BUILD               (42 min 41 s)
   tests/throughput/resident.sh -s "24 32" -c spread -n 64 -f 33 -t 340 -j 14 BUILD     (37 min 59 s)
   tests/throughput/resident.sh -s "16 24 32" -c all -j 4 BUILD                         (18 min 6 s)

The third run repeats the ``all`` set of the table above on these sources
and gives the same figures to the last digit, but for the low ends of the
row of the 10,000 cycles after every slot first fills at 24 and 32 rays a
tile: 1.804 and 1.818, on the trees of 340 nodes, where the table had
1.811 and 1.834, the lowest of the other trees. The table now holds the
figures of this run. All 720 bench runs
passed and every frame table added up. Node tests a cycle over the bench's
window, lowest to highest with the mean, over the seeds of each shape and
family of rays:

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 22 14 14 10

   * - Shape, rays
     - Rays a tile
     - Cases
     - Window (mean)
     - After the fill
     - Maximum matching
     - Banks a tile asks
   * - 96 nodes, default
     - 16
     - 32
     - 1.8675 to 1.9106 (1.8825)
     - 1.732 to 1.849
     - 1.9745 to 1.9896
     - 4.35 to 4.49
   * - 96 nodes, varied
     - 16
     - 32
     - 1.8679 to 1.8986 (1.8827)
     - 1.729 to 1.849
     - 1.9740 to 1.9873
     - 4.33 to 4.48
   * - 340 nodes, default
     - 16
     - 32
     - 1.8810 to 1.8957 (1.8891)
     - 1.763 to 1.860
     - 1.9796 to 1.9854
     - 4.43 to 4.48
   * - 340 nodes, varied
     - 16
     - 32
     - 1.8818 to 1.8959 (1.8897)
     - 1.747 to 1.839
     - 1.9793 to 1.9857
     - 4.42 to 4.49
   * - 96 nodes, default
     - 24
     - 32
     - 1.9293 to 1.9692 (1.9531)
     - 1.827 to 1.921
     - 1.9865 to 1.9967
     - 5.31 to 5.74
   * - 96 nodes, varied
     - 24
     - 32
     - 1.9280 to 1.9757 (1.9531)
     - 1.821 to 1.921
     - 1.9876 to 1.9976
     - 5.36 to 5.83
   * - 340 nodes, default
     - 24
     - 96
     - 1.9297 to 1.9549 (1.9427)
     - 1.804 to 1.929
     - 1.9883 to 1.9940
     - 5.29 to 5.61
   * - 340 nodes, varied
     - 24
     - 96
     - 1.9274 to 1.9552 (1.9435)
     - 1.811 to 1.929
     - 1.9881 to 1.9945
     - 5.25 to 5.60
   * - 96 nodes, default
     - 32
     - 32
     - 1.9625 to 1.9859 (1.9759)
     - 1.833 to 1.955
     - 1.9942 to 1.9984
     - 5.93 to 6.33
   * - 96 nodes, varied
     - 32
     - 32
     - 1.9590 to 1.9879 (1.9749)
     - 1.833 to 1.946
     - 1.9930 to 1.9986
     - 5.86 to 6.38
   * - 340 nodes, default
     - 32
     - 96
     - 1.9381 to 1.9676 (1.9558)
     - 1.818 to 1.949
     - 1.9894 to 1.9956
     - 5.57 to 6.04
   * - 340 nodes, varied
     - 32
     - 96
     - 1.9378 to 1.9678 (1.9556)
     - 1.835 to 1.950
     - 1.9891 to 1.9957
     - 5.56 to 6.04

What the spread shows:

- At 16 rays a tile every case reads inside the range of the table above
  (1.862 to 1.936). At 24 and 32 the lowest trees read below it: 1.9274
  at 24 against 1.9369, and 1.9378 at 32 against 1.9458, both on trees of
  340 nodes. The standard deviation over the 192 cases of 340 nodes at 32
  rays a tile is 0.0058, so the two seeds of the table above sampled the
  middle and low side of a range about 0.03 wide.
- The tree, not the family of rays, sets most of it: over the 96 seeds of
  340 nodes at 32 rays a tile the two families' figures correlate at 0.85,
  and the lowest seeds are low under both (seed 36: 1.9378 and seed 87:
  1.9381 are the lowest of each family).
- Over the cases of one shape, family and size, the figure follows the
  mean number of distinct banks in a requesting tile's mask at the sample
  (correlation 0.89 to 0.96), and with it the maximum-matching bound. The
  busiest bank's share of node tests (0.1237 to 0.1238 on 96 nodes, 0.1261
  to 0.1262 on 340, one value a shape with the default rays, which visit
  every node) and the leaf requests a node test (0.27 to 0.33) do not
  explain it (correlations of -0.25 to 0.18). Every lost frame is in the
  two matcher classes.
- The 10,000 cycles after the fill read 0.01 to 0.15 below the window.

Until the runs of the next section, the specification's table stated each
range from these runs and the table above as a range that balanced
resident workloads hold: its lower end lay at least 0.005 below the lowest
case measured, rounded down to the hundredth, and its upper end was the
highest case to the hundredth. The next section shows that such lower ends
do not hold for trees and rays not tried. Over the window at 16, 24 and 32 rays a tile the
lowest cases read 1.8619, 1.9274 and 1.9378 and the highest 1.9364,
1.9917 and 1.9948 (1.85 to 1.94, 1.92 to 1.99 and 1.93 to 1.99); after the
fill the lowest read 1.728, 1.804 and 1.818 and the highest 1.901, 1.984
and 1.992 (1.72 to 1.90, 1.79 to 1.98 and 1.81 to 1.99). The highest come
from the trees of 24 and 48 nodes of the table above.

The figure depends on these, in order of weight:

- The spread of node tests over the banks. A bank serves one node every 4
  cycles, so the rate is at most 0.25 divided by the busiest bank's share
  of node tests (1.617, 1.347 and 1.010 for the three uneven spreads,
  against 1.595 to 1.622, 1.339 to 1.346 and 1.004 to 1.009 measured).
- Rays a tile: the 96-node trees give about 1.88 at 16, 1.95 at 24 and
  1.98 at 32, as a tile asks for more distinct banks at the sample (4.4 at
  16, 6.2 at 32).
- The tree, on balanced banks: it sets how many distinct banks a tile's
  waiting rays ask for at once, and the figure follows that count; trees
  of 340 nodes ask fewer and read lower than trees of 96 (run
  ``throughput_spread`` above).
- Rays that start together: in the 10,000 cycles after every slot first
  fills, the rays run in step and ask for fewer distinct banks (3.9 to 4.2
  at 16), and the rate reads 0.06 to 0.13 lower than over the window.
- Node count a bank matters little at 16 rays a tile (1.873 to 1.892 from
  6 to 43 nodes a bank); trees of 3 nodes a bank read higher (1.907,
  1.936) because their short rays spend 3.8% of their frames on root
  tests, which need no bank. The share of leaf requests (0.08 to 0.43 a
  node test) has no visible effect.

Many rays starting together (runs ``throughput_after_fill`` and ``throughput_order``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rate in the 10,000 cycles after every slot first fills varies from
tree to tree much more than over the steady window, so lower ends taken
0.005 below the lowest of a sample of trees need not hold for trees not
tried. Two runs measure how far it varies on more trees of one shape, and
how far the definition of a balanced resident workload lets it go. The RTL and bench
are those of commit ``04b83da`` (the RTL of ``35cba55``), the generator
and scripts those of this record's commit, Verilator 5.046, at 16, 24 and
32 rays a tile::

   tests/throughput/resident.sh -s "16 24 32" -c spread -n 120 -t 96 -j 12 BUILD    (throughput_after_fill, about 40 min)
   tests/throughput/resident.sh -s "16 24 32" -c order -j 3 BUILD                  (throughput_order, about 20 min)

All 723 and 39 bench runs passed, every frame table added up, and the
bench's leaf, counter and no-fetch checks held. The tables were written
again by this commit's ``resident_table.py``, which adds the count of
frames without a node test.

Run ``throughput_after_fill``, 120 trees of 96 nodes, each with both
families of rays:

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 26 24

   * - Rays
     - Rays a tile
     - After the fill, lowest to highest (mean, standard deviation)
     - Steady window (mean, standard deviation)
     - Banks a tile asks after the fill
   * - default
     - 16
     - 1.726 to 1.849 (1.800, 0.029)
     - 1.8607 to 1.9106 (1.8833, 0.0080)
     - 3.82 to 4.29
   * - varied
     - 16
     - 1.729 to 1.852 (1.801, 0.028)
     - 1.8590 to 1.9061 (1.8836, 0.0078)
     - 3.83 to 4.34
   * - default
     - 24
     - 1.796 to 1.926 (1.877, 0.030)
     - 1.9293 to 1.9719 (1.9543, 0.0083)
     - 4.56 to 5.40
   * - varied
     - 24
     - 1.765 to 1.928 (1.876, 0.030)
     - 1.9280 to 1.9758 (1.9545, 0.0085)
     - 4.44 to 5.42
   * - default
     - 32
     - 1.814 to 1.955 (1.902, 0.029)
     - 1.9554 to 1.9864 (1.9758, 0.0060)
     - 4.69 to 5.90
   * - varied
     - 32
     - 1.807 to 1.950 (1.901, 0.029)
     - 1.9516 to 1.9886 (1.9757, 0.0062)
     - 4.78 to 5.86

- After the fill the rate spreads about 3.5 times as widely over trees as
  over the steady window, and the two correlate only at 0.17 to 0.56, so
  the steady window's range says little about the other.
- The rate after the fill follows the banks that a tile asks for in that
  window (correlation 0.89 to 0.93). The tree sets most of it: on the
  same tree the two families' figures correlate at 0.81 to 0.83.
- The lowest after the fill, 1.726 at 16, 1.765 at 24 and 1.807 at 32,
  lie below the lowest of the earlier runs at 24 and 32 (1.804 and 1.818)
  and below the lower ends that the specification then listed at those
  sizes (1.79 and 1.81). With a standard deviation of 0.03 over trees, a
  lower end 0.005 below a sample's lowest is not a bound for trees not
  tried.
- In 2 of the 720 runs one or two frames went to requests held back for
  queue room; every other lost frame is in the two matcher classes. The
  maximum matching of the same requests gives 1.9698 to 1.9989 over the
  steady window.

Run ``throughput_order`` builds balanced resident workloads on which the
rays that start together ask for the same banks (``tests/throughput``
README, Rays in order and copies of one ray), two seeds each:

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Case
     - Rays a tile
     - Steady window
     - After the fill
     - Banks a tile asks (steady window)
   * - Chains, rays chain by chain
     - 16, 24, 32
     - 0.6518, 0.8896, 1.0280
     - 0.333, 0.589, 0.687
     - 2.13, 3.22, 3.47
   * - Chains, each ray's chain drawn
     - 16, 24, 32
     - 1.8810 to 1.9021, 1.9767 to 1.9791, 1.9960 to 1.9985
     - 1.939 to 1.944, 1.990 to 1.993, 1.999 to 2.000
     - 4.49 to 4.67, 5.69 to 5.91, 6.67 to 6.69
   * - Copies of one ray, 96 nodes, both families
     - 16, 24, 32
     - 1.8791 to 1.8870, 1.9250 to 1.9473, 1.9189 to 1.9336
     - 1.601 to 1.687, 1.619 to 1.776, 1.595 to 1.794
     - 4.32 to 4.36, 5.27 to 5.44, 5.45 to 5.70
   * - Copies of one ray, 340 nodes, both families
     - 16, 24, 32
     - 1.8899 to 1.8950, 1.9088 to 1.9164, 1.9117 to 1.9135
     - 1.594 to 1.619, 1.635 to 1.661, 1.666 to 1.669
     - 4.35 to 4.39, 4.98 to 5.10, 5.24 to 5.27

- The chains in chain order and the copies of one ray are balanced
  resident workloads by the specification's definition: every bank
  serves 0.122 of the node tests of the chains, and the busiest bank
  0.1237 (96 nodes) or 0.1261 (340 nodes) of the copies. With the rays
  chain by chain the slots hold the rays of one to three chains at a
  time, all asking for one to three banks, and the rate falls to 0.33 to
  0.69 after the fill. The two seeds of the chains in chain order give the
  same figures.
- The chains with each ray's chain drawn are not balanced over the pass
  (the busiest bank takes 0.1387 and 0.1315 of the node tests, from the
  draw of 1,000 rays over eight chains), but the rays of one window ask
  for many banks, and the rate stays at 1.88 to 2.00.
- Copies of one ray ask for the same banks in step for longer than drawn
  rays: after the fill they read 0.01 to 0.21 below the drawn rays'
  lowest on the same shapes, and over the steady window they lie within
  0.06 of the drawn rays' mean, at or below it from 24 rays a tile.
- Every lost frame is in the two matcher classes.

The frame floor. The lower end that holds for every balanced resident
workload rests on a property of the matcher, which ``tests/equiv/prove.py``
proves ("frame floor", ``tests/equiv/README.md``): in every frame in which
a tile that tests no root, fetches nothing and gets no fill asks in phase
2 for a bank that the fill leaves free, some tile receives a read grant of
a bank that it asked for, no two read grants name the same bank, and a
root request without a fill receives a root grant. The whole script, run
with this record's commit::

   equiv: frame floor, design: holds (12-step induction and bounded check), 9 s
   equiv: frame floor, control: the last stage without its move of a waiting tile onto a free bank
   equiv: frame floor, control: fails (the property fails in frame 8), 3 s
   PASS

The other six proofs of the script gave their recorded verdicts again in
the same run. Property-directed reachability (900 s) and a 40-step
induction (1,200 s) gave no verdict on the property alone; with the
matching invariant of the draft added to the check, the induction closes
in 12 steps. A first form of the check failed in frame 22 on a reset
held for several cycles while the tiles asked: the matcher's draft is not
cleared by the reset, and augment steps of repeated phase 0 left two tiles
on one bank. The tiles ask for nothing at reset, so the check holds the
requests at zero until the first phase 3 after each reset, which draws the
draft again from empty requests.

The floor needs some tile to ask for a bank or a root test in every
frame. In both windows of every bench run of the two runs above but the
project's workload case (750 balanced resident runs and the 6 of the
chains with drawn rays; 8,002,259 and 655,695 frames counted, the workload
case's among them) no frame was without a node test. The project's ``workload`` case, which is
not balanced, has 97 to 156 frames without one after the fill at each size,
because its measured pass ends within those 10,000 cycles.

The specification's table now gives, at every size, the lower end of 0.25
node tests a cycle for every balanced resident workload in either window,
on the basis of the frame floor, and the two measured columns as the
lowest and highest cases of the drawn rays on the 4-ary trees (runs
``throughput``, ``throughput_spread`` and ``throughput_after_fill``):
1.8590 to 1.9364, 1.9274 to 1.9917 and 1.9378 to 1.9948 over the steady
window, and 1.726 to 1.901, 1.765 to 1.984 and 1.807 to 1.992 after the
fill, at 16, 24 and 32 rays a tile.

Not checked
-----------

- The classes of the first table are of one case and one seed
  (``test=workload``, seed 1, 16 rays a tile). The resident workloads are
  one family of tree shapes with random seeds, two families of rays and
  one bench seed; a resident workload of another shape can read below
  their range, and the measured columns of the specification are the
  lowest and highest cases, not bounds. The frame floor's condition, that
  some tile asks in every frame, is measured on these runs, not proved.
  Why some trees make a tile's rays ask for fewer distinct banks was not
  traced to a property of the tree, and no workload was searched for the
  lowest rate that the definition allows between the floor and the
  chains' 0.333.
- The gains are counted on fixed requests. Neither change was written,
  simulated, synthesised or timed.
- The monitor's build takes the behavioural clock gate of ``tests/unit``
  and Verilator's default optimisation, not sign-off's cell model and
  options. Both runs give the sign-off bench's figures (1.9210 in its report
  of the sign-off run, 1.9168 in the open row of the goal).
- The classes outside the window are exercised by the warm-up pass of the
  same runs (run 8cf5c70: 704 miss bursts, 704 fetch grants, 704 fill
  bursts, 8 root-copy loads, no unexplained frame), but they were not
  compared with a second count.
