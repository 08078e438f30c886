Trial placement of both levels
==============================

Both levels were synthesised at full size and taken through floorplan, pin
placement, power grid, scan swap, global and detailed placement, with the
tile at 16 rays. The top was placed with the timing views of the placed
tile.

.. image:: images/rtu_placed.png

.. image:: images/rtu_tile_placed.png

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Cells placed
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - ``rtu_tile``
     - 40,413
     - 39,412
     - 131.3 x 88.6 (1.48:1)
     - 57%
     - +85.1
     - 0
   * - ``rtu``
     - 24,592
     - 30,427
     - 616.5 x 287.3 (2.15:1)
     - 
     - -108.0
     - -155.3

The tile meets 1.0 ns with 85 ps to spare. Its worst path runs inside a
plane unit's adder::

   Startpoint: u_box_tester.g_axis[0].u_near.start_sticky_q$_DFF_P_
   Endpoint: u_box_tester.g_axis[0].u_near.carry_out_q$_DFF_P_
                              85.1   slack (MET)

The top misses by 108 ps on two paths into the tiles. The worst is a scan
connection that the stitching by placement laid from the fill buffer in the
spine centre to the scan input of tile 3, through 20 buffers; the other is
the matcher's grant to tile 3 at -23 ps::

   Startpoint: u_fill.g_entry[0].g_beat[1].stored[117]$_DFF_P_
   Endpoint: g_tile[3].u_tile
                            -108.0   slack (VIOLATED)
   Startpoint: u_matcher.asked_q[3]$_SDFFE_PN0P_
   Endpoint: g_tile[3].u_tile
                             -23.0   slack (VIOLATED)

The top synthesised to 24,592 cells against its estimate of 17,000, and
placement added about 5,800 repeaters and buffers, most of them on the
crossbar lanes and the scan connections that cross the spine. The top's
standard cells gather in the spine around the matcher and fill feeder at its
centre, which stretches the grant and lane wires to the outer tile columns.

Next: stitch the top's scan segments so that each ends beside its tile, and
register the grant to the outer tiles or move the matcher's last stage
towards them. Not checked in these runs: hold, clock trees, routing and
everything after.
