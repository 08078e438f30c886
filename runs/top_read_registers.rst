Top rebuilt with the node-bank read registers
=============================================

The routed top of ``runs/top_eco.rst`` missed setup by 42.4 ps at SS on the
crossbar lanes from ``g_node_bank[7]`` and the flat skew limit by 186 ps,
because every SRAM hung four levels up the register tree so that a lane
could run from the SRAM's output to a tile in one cycle. The top's RTL now
registers each node bank's read data beside the bank (``rtu_node_read``,
Floorplan and clocking, Pop loop and crossbar read), and the top was built
again from its synthesis on the signed-off tile's views, with these flow
changes:

- the SRAMs hang one level up from their nearest leaf buffer, with the
  leaf's registers;
- the clock-tree stage splits wires at 120 um on the placement estimate
  (150 um before), so that the route repair has fewer routed nets to
  change;
- both route repairs see the tiles' derated clock latency as extra
  uncertainty on the tile clock pins (13 ps setup, 8 ps hold) and lift the
  scan case analysis for their design repair;
- the full reroute before the detailed route was taken out, so that the
  detailed route would keep the second repair's routes (it is back, see
  below);
- the constraints cut the tile scan inputs through the tile pins.

The tile is the signed-off tile of ``runs/top_rebuild.rst``, unchanged.
The stage keys are those of commit ``e7ab5ec``. Each stage ran with 4
threads, the detailed route with 14.

Stages
------

The flow's own figures at each stage (setup at SS, hold at FF, from each
stage's ``.summary``), against the build of ``runs/top_rebuild.rst``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS / TNS (ps)
     - Hold (ps)
     - Earlier build: cells, WNS / hold (ps)
   * - synthesis
     - 28,592
     - not timed
     - not timed
     - 24,592
   * - global placement
     - 38,847
     - -47.2 / -555.9
     - -37.1
     - 36,345, -116.5 / -37.1
   * - detailed placement
     - 38,850
     - +0.8 / 0
     - -37.1
     - 36,269, -17.0 / -37.1
   * - clock tree
     - 43,828
     - -2.1 / -2.1
     - +14.7
     - 39,674, -55.4 / +14.2
   * - global route
     - 43,828
     - -77.4 / -3,372.1
     - -60.8
     - 39,674, -74.8 / -9.4
   * - route repair
     - 45,581
     - -63.2 / -236.3
     - +10.2
     - 40,916, -31.9 / +13.5
   * - tile clock delay
     - 45,583
     - -34.1 / -118.6
     - +10.2
     - 40,918, -8.8 / +13.5
   * - second repair
     - 45,623
     - -26.4 / -26.4
     - +15.0
     - 40,929, +1.3 / +15.1
   * - full reroute
     - 45,623
     - -29.1 / -509.6
     - +5.9
     - 40,929, -34.3 / +12.3
   * - third repair (tried, not kept)
     - 46,109
     - -19.2 / -103.2
     - +15.0
     - not run

The read registers add 1,024 data flops, 8 clock gates and 8 enable
flops, and the fill's lane copy 128 flops. The split at 120 um added 1,283
buffers in 1,021 nets at the clock-tree stage (547 in 340 at 150 um); a
trial of the stage at 100 um added 3,867 in 3,568 and read -5.4 ps.

Clock tree
----------

On the clock-tree stage's estimate at SS the SRAM clock pins came at 452.5
to 552.4 ps, except ``g_tile[0]``'s stack bank at 360.9 ps, against 438.5
to 558.9 ps for the top's flip-flops (5th to 95th percentile 487.1 to
542.1 ps) and 480.8 ps for the tiles' flops (pins at 255.4 ps and 225.4 ps
inside). In the earlier build the SRAMs started at 275 ps. The stack bank
of ``g_tile[0]`` hangs on a shallow branch, one level above a leaf near
the root; the timing ECO now delays an SRAM clock pin that comes more
than 40 ps ahead of the registers' mean.

Global route
------------

The global route needed 32 extra iterations and the 3-D maze route after
them (80 min, mostly on one thread, against 34 min for the earlier build), and
ends with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2263756        425829           18.81%             0 /  0 /  0
   M3             2717785        452348           16.64%             0 /  0 /  0
   M4             2382048        332817           13.97%             0 /  0 /  0
   M5             2478088        303511           12.25%             0 /  0 /  0
   M6             2847903        685371           24.07%             0 /  0 /  0
   M7             3617908        175561            4.85%             0 /  0 /  0

Route guides against free tracks (``scripts/guide_use.py``)::

   10_global_route.odb
   M4: 64119 guides; gcells at 90% or more 3275, at 100% or more 1773 of 595433
   M6: 34917 guides; gcells at 90% or more 8602, at 100% or more 7522 of 595433
   10_clock_repair.odb
   M4: 63634 guides; gcells at 90% or more 2473, at 100% or more 1437 of 595433
   M6: 32324 guides; gcells at 90% or more 14261, at 100% or more 13009 of 595433

The earlier build had 4,999 full M6 gcells after its global route, 18,373
after its route repair and 3,685 after its full reroute. The full M6
gcells lie over the two node banks at the middle of the macro row and
around them, where the crossbar's multiplexers sit in one cloud of cells
(red in the picture of the global route):

.. image:: images/rtu_read_registers_m6.png

The multiplexers were not bound to their segments. Every bank's data would
then run along the whole spine to all four segments, 1,024 wires across
every cut between segments, where the one cloud puts that many only across
the cuts next to it and fewer further out. It would spread the demand over
the macro row rather than lower it, and it needs the multiplexer cells
found by their cones, since synthesis flattens the crossbar.

Worst paths
-----------

At the global route the worst setup path ran from ``u_merge``'s t-max
value registers in the east strip to ``g_tile[0]``, 780 ps of buffered
wire behind a hold buffer of the clock-tree stage, and the worst lane from
``g_node_bank[7]``'s read register to ``g_tile[0]`` read -67.0 ps, its
tile clock pin at 229.7 ps. The tile clock delay stage added two stages
(-63.2, -40.3, -19.2 ps into the tiles; +54.6, +28.5, +4.9 ps out of
them). After the second repair one endpoint misses, ``release_ray[3]``
from ``u_merge`` to ``g_tile[0]`` (-26.4 ps): the release bus reaches all
eight tiles, and its branch to tile 0 crosses the die.

Hold at FF read -60.8 ps at the global route on the stack banks' inputs
from their tiles, since the SRAMs are now clocked with the registers; the
route repair inserted 166 hold buffers and met hold (+10.2 ps).

Detailed route on the repaired routes
-------------------------------------

The detailed route was started on the second repair's database, whose
global routes read no overflow but had 13,009 M6 gcells with more guides
than free tracks. It did not converge (14 threads)::

   violations after each iteration: 40,120  15,015  12,446  4,731  3,688  3,397  3,128

The earlier build's detailed route on its full reroute (3,685 such
gcells) began at 28,273 and reached 525 in its fourth iteration. The run
was stopped after 1 h 30 min, and the repaired netlist was routed again in
full with the global-route stage's script (70 min, 30 extra iterations, no
overflow, 4,563 full M6 gcells). The reroute cost 2.7 ps of WNS (-29.1
ps) and 483 ps of TNS. A third repair on the full routes, to leave the
last repair's routes to the detailed route, inserted 409 buffers on 341
nets (303 long wires and 122 slew violations that the reroute's longer
wires made) and read -19.2 ps, but took the full M6 gcells to 9,826, so
it was not kept. The incremental routes of a repair do not spread over
M6 as a full route does, which is the cause of the crowding rather than
the number of changed nets. The detailed route runs on the full reroute,
and the timing ECO takes the last repairs, routing the nets that it
changes in detail.

On the full reroute the detailed route reached no violations in 14
iterations (80 min 23 s, 14 threads)::

   violations after each iteration: 28,945  7,568  6,412  690  286  167  95  67  51  51  44  38  38  0

Its own report, before the timing ECO::

   detail_route: WNS -95.4 ps, TNS -5736.5 ps at SS
   detail_route: hold WNS -12.1 ps, TNS -40.3 ps at FF

The ECO stages, the final database and the sign-off run were not reached
in this pass.

The reroute ran outside make, with the stage's script and one thread, as
the stage now sets, and its database was put in place of the stage's
output; its report lines are those of that run.

Read registers
--------------

The floorplan check holds each read register within 20 um of its bank's
SRAM. On the placed top the registers of banks 3, 4 and 5 lie within 9.4
to 11.2 um, those of banks 2, 6, 7, 1 and 0 up to 42.5, 118.3, 149.7,
150.9 and 183.7 um away, beside the multiplexers (``make
check-floorplan-top`` fails on them). The placer is timing-driven, and a
register beside a far bank would put the wire from the bank to the
multiplexers into the lane's cycle, while a register beside the
multiplexers leaves it in the SRAM's cycle, which has about 700 ps to
spare. No fence was built.

Not checked
-----------

- The clock skew figures above are the clock-tree stage's estimates. The
  flat figures come from ``make check-flat`` on the final databases.
- Guide counts overstate the nets on a layer where several guides of one
  net overlap. The global router reports no overflow.
