First pass toward routing
=========================

This pass took both levels from their placed databases toward routing:
scan chains by clock domain with a lockup latch, clock trees, global and
detailed routing of the tile, and the top's clock trees and global route on
views of the tile. It did not reach a routed top, so no level has had a
whole ``signoff run`` yet. The figures below come from the runs named in
each table, made from the committed scripts of this pass.

.. image:: images/rtu_placed.png

.. image:: images/rtu_tile_global_route.png

Tile
----

The tile was rebuilt from its floorplan with the scripts of this pass and
taken through clock tree and global routing. Its detailed routing was
started and had not finished when the pass was recorded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Mean clock arrival at SS / FF (ps)
   * - Detailed placement
     - 39,408
     - +85.9
     - 0
     - -0.0
     - ideal
   * - Clock tree
     - 47,879
     - +54.2
     - 0
     - +9.7
     - 274.6 / 164.2
   * - Global route
     - 48,044
     - +22.8
     - 0
     - +9.7
     - 286.2 / 171.2

The clock tree uses ``BUFx12`` SLVT buffers. A first build with LVT buffers
gave a mean arrival of 313.0 ps at SS, over the tile's share of the
insertion budget (250 ps), and the SLVT tree took it to 274.6 ps. Repair
after the tree inserted 7,404 hold buffers for 5,231 endpoints, most of them
on the links between scan flops (each flop's ``QN`` feeds the next flop's
``SI`` directly, and the tree's skew and the 10 ps hold margin exceed the
flop's clock-to-output at FF). This is 19% more cells, and it is the main
reason the tile is above its cell estimate after the tree.

The global route has no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              263060        144656           54.99%             0 /  0 /  0
   M3              384971        153990           40.00%             0 /  0 /  0
   M4              301204         92817           30.82%             0 /  0 /  0
   M5              280603         14086            5.02%             0 /  0 /  0
   Total          1229838        405549           32.98%             0 /  0 /  0

Detailed routing on 4 threads needed 1 h 47 min for its first iteration and
ended it with 20,277 violations, most of them end-of-line keep-outs and
rechecks on M2 and M3::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0    830      0    214      0    110      0      8
   Metal Spacing       88      0    426      0   1335      0    446      0     38
   Recheck             24      0   4215      0   2775      0    664      0     58
   Short                0      1   1600     64    475     18    413     10     23
   eolKeepOut           0      0   4710      0    681      0    666      0     27

The second iteration ran at about 1% a minute. At that rate the tile's
detailed routing takes several hours on 4 threads, so its GDS, views and
``signoff run`` are left for the next pass. M5 carries only 5% of the demand,
because the tile may not use M6 and M7, which the top keeps for its lanes.

Scan and lockup latches
-----------------------

The stitcher now traces each flop's clock back to its port, gathers the
``axi_clk`` flops of the top into one segment and puts them first, so that
each chain ends in ``clk``, the tiles' domain. One chain of the top changes
domain, through one lockup latch; before this pass the chains changed
domain 26 times without one::

   Chain   Flops  Domain changes               Lockups            Feeds
   4         271  axi_clk to clk               scan_lockup_0      g_tile[4].u_tile/scan_in[0]

The tile's chains are unchanged. Its scan and global-placement stages,
run again with the new stitcher, wrote a DEF byte for byte equal to the one
before, so the tile's later stages were kept. The scan flush
(``tests/scan/flush.py``) passes on the placed netlists of both levels::

   SCAN FLUSH PASS: rtu_tile, 4 chains, 9123 scan flops, 75 s
   SCAN FLUSH PASS: rtu, 16 chains, 77324 scan flops, 362 s

Top
---

The top was placed again with the lockup latch and the tile pitch rounded
down to the placement grid, which makes every channel between tiles
11.664 um (12.096 um before, over the 12 um target):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS at SS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
   * - Detailed placement
     - 31,979
     - +3.1
     - 0
     - -10.3

The functional constraints now cut the paths into the tiles' ``scan_in``
pins, which only scan shifts use (proved by ``make check-scan-paths``).
Those paths were the top's worst at the trial placement (-41.2 ps, and
-148.9 ps once the draft-matching matcher came in).

The top's clock tree and global route were run on views of the tile written
from its global-routed database, because the routed tile was not ready.
These runs are trials of the clock tree scripts and are not kept.

.. list-table::
   :header-rows: 1

   * - Clock tree figure (SS)
     - Value
   * - ``clk`` port to tile clock pins
     - 369.4 ps (8 pins within 3 ps)
   * - Latency inside a tile, from its view
     - 236.1 ps
   * - Tile flops
     - 605.4 ps
   * - Top ``clk`` registers, before and after 8 balance buffers
     - 450.0 ps, 603.8 ps
   * - Top ``axi_clk`` registers, before and after 24 balance buffers
     - 128.9 ps, 598.6 ps

After repair the top stood at -189.8 ps WNS and -51.7 ns TNS at SS, with hold
met at FF after 5,870 hold buffers. Of the 400 worst endpoints, 332 are tile
inputs, nearly all ``xbar_data``. A lane path from a node bank to tile 0::

   g_node_bank[0].u_node_bank.u_macro/clk (fakeram_256x128)        671.0
   g_node_bank[0].u_node_bank.u_macro/rd_out[68] (fakeram_256x128)  910.8
   place15693/Y (BUFx16f_ASAP7_75t_SL)                             1196.5
   g_tile[0].u_tile/xbar_data[68] (rtu_tile)                        1482.6
   data required time                                               1326.6
   slack (VIOLATED)                                                 -156.0

The SRAM was clocked 64 ps after the registers' mean, and the last wire to
the tile pin had a slew of 864 ps. Two changes followed from it and are in
the committed scripts, not yet run at the top: each SRAM's clock buffer now
hangs two levels above its leaf, so the SRAMs run ahead of the flops as the
floorplan's clock budget plans, and the clock-tree stage repairs slew and
capacitance before timing. The second group of misses runs from a tile's
scan output to the top's ``scan_out`` ports on the west edge (-123.3 ps for
``scan_out[3]`` from tile 3 at the east end), a path that only shift mode
uses but that the functional port budget covers.

Spine track budget
------------------

A trial global route of the placed top (before its clock tree, with 10
congestion iterations and congestion allowed, so ``clk`` was routed as a
plain net) was read by the new track-budget check (``make check-spine-global``
on a routed top). Over whole regions every cut stays within its tracks, but
the centre cut carries more wires than the budget estimated and the route
ends congested in hot spots:

.. list-table::
   :header-rows: 1

   * - Cut
     - Wires, all layers
     - Estimate
     - M6 over the macro row (1,114 free tracks)
   * - W
     - 329
     - 353
     - 101
   * - 0 | 1
     - 1,261
     - 1,834
     - 399
   * - 1 | 2
     - 2,749
     - 2,020
     - 712
   * - 2 | 3
     - 1,279
     - 1,954
     - 380
   * - E
     - 127
     - 461
     - 29

The route ended with 39,124 gcell edges over capacity (19,358 on M4 and
14,721 on M6), so finding B1 of the design review stands open: the top's
global route is not yet free of overflow. The middle channel carries 36
wires on its 208 free M5 tracks and 1 on 162 free M7 tracks (finding B4
holds). A global route with the trial clock tree had still not ended its
congestion iterations after 45 minutes.

Not run
-------

- The tile's detailed routing beyond its second iteration, and therefore
  its GDS, views, flat timing, power, drop and the whole ``signoff run``.
- The top's clock tree and routing on the routed tile's views, its GDS and
  its ``signoff run``.
- The scan flush, flat timing and floorplan checks on final netlists, and
  the spine track budget on the flow's own global route of the top.

Next
----

The tile's global route leaves M2 at 55% and M5 at 5% of their resources,
and its detailed routing spends most of its time on M2 and M3 end-of-line
rules. A trial global route of the tile's clock-tree database with layer
adjustments of 0.5, 0.35, 0.25 and 0.1 on M2 to M5 (a scratch copy of the
stage, not kept) moved demand up without overflow, at the cost of 20 ps of
slack:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - M2 demand
     - M3
     - M4
     - M5
     - Overflow
     - Wire (um)
     - WNS at SS (ps)
   * - 0.25 on every layer (committed)
     - 144,656
     - 153,990
     - 92,817
     - 14,086
     - 0
     - 317,641
     - +22.8
   * - 0.5, 0.35, 0.25, 0.1
     - 111,951
     - 147,999
     - 123,330
     - 27,127
     - 0
     - 321,462
     - +2.6

The next pass should route the tile with such adjustments on 8 pinned
threads, then finish the tile, write its views and run the top's clock tree
on them. During this pass the committed tile's second detailed-routing
iteration brought the violations down to 10,738 at 60% of its work. The top's overflow on M4 and M6 in the spine comes next, from
the congestion map of the flow's own global route.
