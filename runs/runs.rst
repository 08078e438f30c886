Runs
====

One row a run that reached a stage. Timing is at SS (0.63 V, 100 C) with
ideal clocks and placement parasitics; hold, overflow and DRC need a routed
database and read "not run" until then. Cell counts leave out taps.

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
