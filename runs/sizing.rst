Tile size and the rays per tile
===============================

The first synthesis of the tile, at the default of 32 rays a tile, gave
48,623 cells against the plan's estimate of about 25,000. The sizing
parameter ``RAYS_PER_TILE`` may lie between 16 and 32, and was set to the
value that brings the tile nearest to the estimate.

::

   rtu_tile, 32 rays:  48623 7.12E+03 cells   (12,023 flip-flops)
   rtu_tile, 16 rays:  40413 5.75E+03 cells   (9,253 flip-flops, 130 clock gates)

Most of the tile is the per-ray state (160 bits a ray with its read
multiplexers, about 12,500 cells at 32 rays) and the six exact plane units
(about 13,400 cells). The parameter removes only the first, so no value in
its range reaches 25,000 cells. The estimate of the plan is listed as open.

.. list-table::
   :header-rows: 1

   * - ``RAYS_PER_TILE``
     - Synthesised cells
     - Placed die (um)
     - Placed WNS (ps)
     - Workload (nodes per cycle)
   * - 32
     - 48,623
     - 146.0 x 99.4
     - +51.9
     - 1.961
   * - 16
     - 40,413
     - 131.3 x 88.6
     - +85.1
     - 1.865

The smaller tile costs throughput: with 16 rays a tile more often lacks a ray
waiting on a free bank, so about 5% of the tiles' frames stay empty. Every
bench run passes at 16. The workload figure and the goal of 2.0 nodes per
cycle are open.
