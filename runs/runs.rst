Runs
====

One row a run that reached a stage. Setup is at SS (0.63 V, 100 C) and hold
at FF, with ideal clocks before the clock tree, propagated clocks after it,
and parasitics from placement or global routing. Cell counts leave out taps
and fill.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 10 10 8 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``first_synthesis``
     - rtu_tile, 32 rays
     - detailed placement
     - +51.9
     - 0
     - not run
     - not run
     - not run
     - 48,623 cells, die 146.0 x 99.4 um
   * - ``sizing``
     - rtu_tile, 16 rays
     - detailed placement
     - +85.1
     - 0
     - not run
     - not run
     - not run
     - 39,412 cells, die 131.3 x 88.6 um
   * - ``trial_placement``
     - rtu
     - detailed placement
     - -41.2
     - -89.5
     - not run
     - not run
     - not run
     - 30,397 cells, die 616.5 x 287.3 um
   * - ``first_pass``
     - rtu_tile
     - global route (detailed route unfinished)
     - +22.8
     - 0
     - +9.7 ps
     - none
     - 20,277 after the first iteration
     - 48,044 cells, die 131.3 x 88.6 um
   * - ``first_pass``
     - rtu
     - detailed placement
     - +3.1
     - 0
     - -10.3 ps (before the tree)
     - not run
     - not run
     - 31,979 cells, die 616.5 x 287.3 um
   * - ``first_pass`` (trial tree)
     - rtu
     - clock tree, on the tile's global-route views
     - -189.8
     - -51,748
     - +4.4 ps
     - not run
     - not run
     - 38,573 cells
   * - ``routing_pass``
     - rtu_tile
     - detailed route (database not written)
     - +10.3 (global route)
     - 0
     - +9.6 ps (global route)
     - none
     - 0 after 7 router iterations (3 h 44 min on 8 threads)
     - 45,617 cells, die 129.6 x 88.6 um
   * - ``routing_pass``
     - rtu
     - detailed placement
     - +0.2
     - 0
     - -11.4 ps (before the tree)
     - none in a trial route before the tree
     - not run
     - 32,341 cells, die 609.6 x 317.5 um
   * - ``routing_pass`` (trial tree 3)
     - rtu
     - clock tree, on trial tile views
     - -149.1
     - -23,815
     - +4.0 ps
     - not run
     - not run
     - 35,378 cells
   * - ``signoff_pass``
     - rtu_tile
     - GDS, views, whole ``signoff run``
     - +18.9 (sign-off)
     - 0
     - +5.3 ps (sign-off)
     - none
     - 0 after 7 router iterations (2 h 27 min on 12 threads); sign-off DRC passes
     - 40,413 synthesised cells, 7,124 um2 of cells, die 129.6 x 88.6 um
   * - ``signoff_pass``
     - rtu
     - route repair; detailed route unfinished
     - -185.1
     - -2,758
     - -16.2 ps
     - none
     - 32,119 after router iteration 0
     - 37,514 cells, die 609.6 x 317.5 um
   * - ``tile_eco``
     - rtu_tile
     - scan-enable ECO, detailed route unfinished
     - +20.0 (placed, new nets unrouted)
     - 0
     - +5.3 ps (placed)
     - not run
     - 5,548 after router iteration 0 (1 h 21 min on 3 threads); stopped in iteration 1
     - 163 buffers added, 165 nets routed again
   * - ``scan_rebuild``
     - rtu_tile
     - GDS, views, whole ``signoff run``
     - +0.3 (sign-off)
     - 0
     - +4.0 ps (sign-off)
     - none
     - 0 after 7 router iterations (2 h 16 min on 12 threads); sign-off DRC passes
     - 40,413 synthesised cells, 7,189 um2 of cells, die 129.6 x 88.6 um
   * - ``scan_rebuild``
     - rtu, old tile views
     - global route, stopped in its hold repair
     - -199.0 (22 endpoints)
     - -1,620 (endpoint TNS)
     - -210.0 ps before hold repair
     - none after 23 extra iterations
     - not run
     - die 609.6 x 317.5 um
   * - ``top_route``
     - rtu
     - route repair; detailed route unfinished
     - -61.5 (global route)
     - -1,255
     - +4.9 ps (global route)
     - none after 10 extra iterations (resistance-aware)
     - 19,719 after router iteration 1
     - 36,319 cells, die 609.6 x 317.5 um
   * - ``top_detail_route``
     - rtu
     - detailed route of the route-repair database, stopped in router iteration 4
     - -61.5 (global route); -108.2 flat on global-route estimates
     - -1,255; -10,071 flat
     - +4.9 ps (global route); -1.8 ps flat
     - none (the route repair's global route)
     - 10,964 after router iteration 3, 8,430 of them on M6 and its vias
     - 36,319 cells, die 609.6 x 317.5 um
   * - ``top_full_route``
     - rtu
     - tile clock delay, second repair, full reroute, detailed route, ECO, final, GDS, views; whole sign-off run
     - -27.8 (reroute, global route); -76.4 sign-off before the ECO stage, +0.0 sign-off after it
     - -360.5 (reroute); -996.6 sign-off before the ECO stage, 0 after it
     - +3.4 ps (reroute); -19.8 ps sign-off at FF
     - none (reroute, 10 extra iterations)
     - 4 M4 spacing after 60 router iterations
     - 36,334 cells, die 609.6 x 317.5 um
   * - ``top_rebuild``
     - rtu_tile
     - synthesis to GDS and views again; whole sign-off run passes
     - +0.3 (sign-off)
     - 0
     - +4.0 ps (sign-off)
     - none
     - 0 after 7 router iterations (52 min on 12 threads); sign-off DRC passes
     - 40,413 synthesised cells, die 129.6 x 88.6 um
   * - ``top_rebuild``
     - rtu
     - synthesis to GDS and views on the routed tile's views; whole sign-off run
     - -34.3 (reroute, global route); -42.6 sign-off with the ECO stage
     - -436.0 (reroute); -42.9 (ECO stage)
     - +12.3 ps (reroute); -41.6 ps sign-off at FF
     - none (reroute)
     - 0 after 11 router iterations (55 min on 14 threads); sign-off DRC passes
     - 40,929 cells, die 609.6 x 317.5 um
   * - ``top_eco``
     - rtu
     - timing ECO in two rounds on the routed top of ``top_rebuild``, final, GDS, views; whole sign-off run
     - -42.4 (sign-off; the ECO sessions read +10.7 and +11.5 before routing)
     - -237.6 (second round)
     - +8.7 ps sign-off at FF
     - not run (incremental routes)
     - 0 after 7 and 5 router iterations; sign-off DRC passes
     - 41,162 cells, die 609.6 x 317.5 um
   * - ``top_read_registers``
     - rtu
     - synthesis to detailed route with the node-bank read registers; ECO, final and sign-off not reached
     - -29.1 (full reroute); -95.4 routed in detail
     - -509.6 (full reroute); -5,736.5 routed
     - +5.9 ps (full reroute); -12.1 ps routed, at FF
     - none (global route and full reroute)
     - 0 after 14 router iterations on the full reroute (80 min on 14 threads); stalled at 3,128 after 7 on the repaired routes
     - 45,623 cells, die 609.6 x 317.5 um
   * - ``tmax_rebuild``
     - rtu_tile
     - synthesis to GDS and views with the tracker mend, from an empty build folder; whole sign-off run passes, with the release bars too
     - +5.5 (sign-off)
     - 0
     - +5.1 ps at FF, +11.3 ps at SS (sign-off)
     - none
     - 0 after 7 router iterations (45 min on 12 threads); sign-off DRC passes
     - 40,860 synthesised cells, die 129.6 x 88.6 um
   * - ``tmax_rebuild``
     - rtu
     - synthesis to the threshold-voltage ECO on the mended tile, in the same build; timing ECO, final and sign-off not reached
     - +0.1 (second repair); -87.2 routed in detail; +0.6 in the ECO session
     - 0 (second repair); -5,336.0 routed
     - +13.8 ps (second repair); -14.8 ps routed, at FF
     - none (global route and full reroute)
     - 0 after 9 router iterations (58 min on 14 threads)
     - 45,710 cells, die 609.6 x 317.5 um
   * - ``tmax_rebuild``
     - rtu
     - both timing ECO rounds (the second run again after DRT-1231), final database, GDS, views, hand-off and the whole sign-off run: ``SIGNOFF FAIL rtu`` (setup, slew, port clock skew, clock slew at TT)
     - -48.8 (sign-off); +7.1 and +10.2 in the ECO sessions, -75.3 and -48.8 routed
     - -630.1 (sign-off)
     - +5.7 ps at FF (sign-off); flat -1.1 ps at FF, +16.9 ps at SS
     - none
     - each ECO round's route to 0; sign-off DRC and LVS pass
     - 45,926 cells, die 609.6 x 317.5 um
   * - ``eco_wire_model``
     - rtu
     - both timing ECO rounds with the wire model scaled by the measured extracted-to-estimated ratio (1.141), on the detailed route of ``tmax_rebuild``; final database, GDS and the whole sign-off run: ``SIGNOFF FAIL rtu`` (setup, port clock skew, clock slew at TT); no slew miss
     - -73.8 (sign-off); +1.2 and +4.2 in the ECO sessions, -89.5 and -73.8 routed
     - -86.5 (sign-off), 5 endpoints
     - +2.9 ps at FF (sign-off)
     - none
     - each ECO round's route to 0; sign-off DRC and LVS pass
     - 45,927 cells, die 609.6 x 317.5 um
