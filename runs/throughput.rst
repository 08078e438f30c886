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
     - 1.811 to 1.984
     - 1.834 to 1.992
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

The figure depends on these, in order of weight:

- The spread of node tests over the banks. A bank serves one node every 4
  cycles, so the rate is at most 0.25 divided by the busiest bank's share
  of node tests (1.617, 1.347 and 1.010 for the three uneven spreads,
  against 1.595 to 1.622, 1.339 to 1.346 and 1.004 to 1.009 measured).
- Rays a tile: the 96-node trees give about 1.88 at 16, 1.95 at 24 and
  1.98 at 32, as a tile asks for more distinct banks at the sample (4.4 at
  16, 6.2 at 32).
- Rays that start together: in the 10,000 cycles after every slot first
  fills, the rays run in step and ask for fewer distinct banks (3.9 to 4.2
  at 16), and the rate reads 0.06 to 0.13 lower than over the window.
- Node count a bank matters little at 16 rays a tile (1.873 to 1.892 from
  6 to 43 nodes a bank); trees of 3 nodes a bank read higher (1.907,
  1.936) because their short rays spend 3.8% of their frames on root
  tests, which need no bank. The share of leaf requests (0.08 to 0.43 a
  node test) has no visible effect.

Not checked
-----------

- The classes of the first table are of one case and one seed
  (``test=workload``, seed 1, 16 rays a tile). The resident workloads are
  one family of tree shapes with random seeds and one bench seed; a
  resident workload of another shape, with rays of other directions, can
  read below their range.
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
