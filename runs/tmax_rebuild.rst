Both levels laid out again with the tracker's t-max compare
===========================================================

The tile's tracker compared a t-max update with the ray's stored t-max
while the update of the cycle before was still pending, so of two updates
for one ray in consecutive cycles the second stayed even when it was the
larger (commit ``b2fcee2``). The bench's ``tmax`` run now ends with that
input on the ``tmax_pair`` case and fails on the tracker before the mend
(commit ``35cba55``)::

   BENCH FAIL t-max pair: leaf request 1 of slot 0 at edge 10160 is 0x0000000400180400,
   which only t-max 0x40000000 allows; after updates 0x3f800000 and 0x40000000 at
   edges 10094 and 10095 the ray must keep 0x3f800000

The tile was laid out again in its fixed outline, and the top is built
again on it. With the same build the flow gained:

- a hold margin of 13 ps on the tile clock pins in the route repairs and
  the timing ECO (8 ps before), the SS share of the tiles' derated clock
  latency, since hold is a target at SS too;
- a flat check run for hold at SS (``make check-flat-slow-hold``);
- ``make signoff`` from an empty build folder, which stopped at once on the
  hand-off's copies before.

The build is one ``make -j2 signoff`` from an empty build folder on the
sources of commit ``68e9add`` (stage keys; later commits change no stage
input), each stage on 4 threads, the tile's detailed route on 12 and the
top's on 14.

Tile
----

Synthesis to GDS and views took 64 minutes, 45 of them in the detailed
route (7 iterations: 15,280, 2,141, 1,510, 58, 2, 2, then 0 violations).
The flow's figures against the tile of ``runs/top_rebuild.rst``:

.. list-table::
   :header-rows: 1

   * - Stage
     - This build
     - Earlier build
   * - synthesis
     - 40,860 cells
     - 40,413 cells
   * - detailed placement
     - 40,056 cells, +50.0 ps, hold -0.2 ps
     - 39,533 cells
   * - global route
     - 46,025 cells, +1.2 ps, hold +9.9 ps
     - 45,809 cells, +2.9 ps, hold +9.6 ps
   * - detailed route
     - +5.5 ps, hold +5.1 ps
     - +0.3 ps, hold +4.0 ps

The whole sign-off run, ``signoff run signoff/rtu_tile.toml -j 8 --record``
(14 min), passes; its figures are the tile's rows of ``runs/signoff.csv``::

   PASS  slack        30 of 30 items passed, 95 s
   PASS  bench        15 of 15 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 727 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 835 s
   figures: ... setup_slack_ns=0.005474 hold_slack_ns=0.005147 power_mw=16.701 ...
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The same run with the release bars, ``signoff run signoff/rtu_tile.toml -j 8
--release`` (12 min), passes as well::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS is +5.5 ps (``u_box_tester.started[1]`` to the subtractor's
``small_q[2]``), hold +5.1 ps at FF and +11.3 ps at SS. The mean register
clock arrival is 251.7 ps at SS (245.1 ps before), and the largest port
register deviation 8.7 ps. Static drop is 0.122% on VDD and 0.128% on VSS.

.. image:: images/rtu_tile_tmax.png
