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
     - 30,397
     - 616.5 x 287.3 (2.15:1)
     - not measured
     - -41.2
     - -89.5

The tile meets 1.0 ns with 85 ps to spare. Its worst path runs inside a
plane unit's adder::

   Startpoint: u_box_tester.g_axis[0].u_near.start_sticky_q$_DFF_P_
   Endpoint: u_box_tester.g_axis[0].u_near.carry_out_q$_DFF_P_
                              85.1   slack (MET)

The first top run missed by 108 ps on a scan connection that the stitching
by placement laid from the fill buffer in the spine centre to the scan input
of tile 3, through 20 buffers. In functional mode the tile's first scan flop
still has its scan input's setup check (about 160 ps once the wire's slew is
added), so these connections must be short. The committed flow, run again
from synthesis in a clean checkout at commit d140224, gives -41.2 ps; the
placement settings had changed between the two runs, and which change gained
the 67 ps was not traced. The two worst paths are still scan connections,
into tiles 7 and 2; the worst functional path is the matcher's answer to an
outer tile, at about -24 ps in the earlier run::

   Startpoint: u_merge.out_ready[4]$_SDFF_PN0_
   Endpoint: g_tile[7].u_tile
               113.7   36.3  867.1 v g_tile[7].u_tile/scan_in[0] (rtu_tile)
                             -41.2   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Top run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - first stitching
     - -108.0
     - -155.3
     - fill buffer to tile 3's scan input
   * - committed flow, commit d140224
     - -41.2
     - -89.5
     - merge to tile 7's scan input

The top synthesised to 24,592 cells against its estimate of 17,000, and
placement added about 5,800 repeaters and buffers, most of them on the
crossbar lanes and the scan connections that cross the spine. The top's
standard cells gather in the spine around the matcher and fill feeder at its
centre, which stretches the grant and lane wires to the outer tile columns.

Next: place the last flop of each top scan segment beside its tile's pins,
and register the grant and answer paths to the outer tiles or move the
matcher's last stage towards them. Not checked in these runs: hold, clock trees, routing and
everything after.
