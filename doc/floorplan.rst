Floorplan and clocking
======================

The top level is a 2:1 rectangle. Two rows of four tiles face a central
spine that holds all 20 SRAMs, the crossbar lanes and the bank control. The
ray intake, slot allocator and AXI registers sit in a west strip, and the
leaf and done merge in an east strip. The sizes below are derived from the
macros' LEF files, the technology LEF and a few estimates. Every figure
marked as an estimate is replaced by the flow's measured figure when that
exists, and the tile outline is fixed from the measured area at RTL freeze.

Tile outline
------------

The tile's cells are estimated at about 3,400 um\ :sup:`2` after scan. At
58% utilization the tile needs 3,400 / 0.58 = 5,860 um\ :sup:`2`, and a 3:2
rectangle of that area is 94 x 62 um (5,828 um\ :sup:`2`). These are
estimates. The tile routes on M1 to M5 and has its supply pins on M5 straps,
so the top can route on M6 and M7 over it.

Top outline
-----------

The north row holds tiles 0 to 3 in R0, west to east. The south row holds
tiles 4 to 7 in MX, so that tile *i* + 4 lies below tile *i* and both have
their pins on the spine edge. Channels between tiles are 12 um wide, the
largest allowed.

.. list-table:: Top regions (estimates, from the tile outline)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West strip
     - 0 to 35 (0 to 29 beside the macro row)
     - 0 to 235
     - AXI registers, ray intake, slot allocator, ``axi_rst_n`` synchroniser
   * - Tile columns
     - 35 to 129, 141 to 235, 247 to 341, 353 to 447
     - 5.5 to 67.5 (south), 167.5 to 229.5 (north)
     - Tiles 4 to 7 and 0 to 3
   * - Middle channel
     - 235 to 247
     - 5.5 to 229.5
     - Clock trunk, L1 bus, repeaters
   * - Spine
     - 29 to 453
     - 67.5 to 167.5
     - Band of cells (8 um), macro row (84 um), band of cells (8 um)
   * - East strip
     - 447 to 467 (453 to 467 beside the macro row)
     - 0 to 235
     - Leaf and done merge, t-max path
   * - North and south strips
     - 35 to 447
     - 229.5 to 235, 0 to 5.5
     - Buffers of the north ports, which must stand beside their pins and
       cannot stand on a tile

The width is 35 + 4 x 94 + 3 x 12 + 20 = 467 um and the height is 5.5 + 62 +
100 + 62 + 5.5 = 235 um, a ratio of 1.99. The south strip matches the north
one, which keeps the spine on the die's centre line and the west and east
pins centred on it. The fill feeder, the matcher and the
``rst_n`` synchroniser sit in the spine bands at the centre, beside the
middle channel.

Spine segments
--------------

Each tile pair (tiles *i* and *i* + 4) owns the segment of the spine between
them. A segment is one tile pitch wide, 94 + 12 = 106 um, centred on its
pair, and holds five macros.

.. list-table:: Macros (from their LEF files)
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Per segment
   * - Stack bank
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2, stacked in one 16.72 um slot 2.16 um apart, tile *i*'s bank to
       the north
   * - Ray-state bank
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1, centred in the 84 um row
   * - Node-buffer bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2, banks 2\ *i* and 2\ *i* + 1

Every macro has its signal pins on M4 along its left edge and blocks M1 to
M4. Macros are placed R0 (or MY, which moves the pins to the right edge),
never rotated, so that the pins face a channel of standard cells at least 5
um wide. From west to east a segment holds the stack slot, the ray-state
bank and the two node banks, each with its channel on its pin side. The
slot's two stack banks stand 2.16 um apart, centred on the macro row,
because back to back the lower bank's top read-data pin broke the M4
spacing to the upper bank in the detailed route.

.. list-table:: Segment width
   :header-rows: 1

   * - Item
     - Width (um)
   * - Stack slot, ray-state bank, two node banks
     - 16.72 + 33.25 + 16.72 + 16.72 = 83.41
   * - Four pin channels of 5 um
     - 20.00
   * - Total
     - 103.41
   * - Segment (tile pitch)
     - 106.00
   * - Spare
     - 2.59

The order follows the tiles' pins, so the stack slot lies beside the stack
pins and the ray-state bank beside the ray-state pins. The rows left above
and below the ray-state bank (18.6 um each) hold its control and the stack
bank control. A tile narrower than 91.4 um leaves no room for the macros at
these channel widths, so check the spare width again when the outline is
fixed.

Pins
----

A tile has 597 signal pins (the 40 ports of the tile interface table in the
Specification, Tile interface). They all lie on M5 along the spine edge,
where the 94 um edge offers 94 / 0.048 = 1,958 M5 tracks. At a pitch of
three tracks (0.144 um) the pins take 86.0 um and leave 4 um at each corner.

.. list-table:: Tile pins, west to east along the spine edge
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Span (um from the west corner)
   * - Stack
     - ``stk_*``
     - 138
     - 4.0 to 23.9
   * - Ray state
     - ``rs_*``, ``start_*``
     - 177
     - 23.9 to 49.4
   * - Clock
     - ``clk``
     - 1
     - 49.4
   * - Crossbar
     - ``xbar_*``
     - 137
     - 49.5 to 69.2
   * - Requests
     - ``req_*``, ``grant_*``
     - 48
     - 69.2 to 76.1
   * - Leaf
     - ``out_*``
     - 45
     - 76.1 to 82.6
   * - Done
     - ``release_*``, ``free_*``, ``tmax_*``
     - 41
     - 82.6 to 88.5
   * - Reset and scan
     - ``rst_n``, ``scan_*``
     - 10
     - 88.5 to 90.0

The clock pin sits near the middle of the edge so that the tile's tree
starts on its centre line.

The top has 731 signal pins. West and east pins are on M6, north pins on M7,
because a north pin lies above a tile that blocks M1 to M5.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Pitch
     - Span
   * - West
     - Ray stream (258) in the upper half, AXI with ``axi_clk`` and
       ``axi_rst_n`` (108) below it, scan (34) at the south end
     - 400
     - 0.512 um (8 M6 tracks)
     - 0.52 to 0.96, 0.12 to 0.46 and 0.04 to 0.10 of the edge's height
   * - North
     - Node fetch above tile 1, ``clk`` and ``rst_n`` above the middle
       channel, node data above tile 2
     - 182
     - 1.024 um (16 M7 tracks)
     - over tiles 1 and 2 and the channel between them
   * - East
     - t-max (41), done (42) and leaf (66), from the south up
     - 149
     - 0.64 um (10 M6 tracks)
     - 0.06 to 0.24, 0.28 to 0.46 and 0.52 to 0.94 of the edge's height

The pin groups and their spans are set in ``flow/rtu/settings.tcl``.

Track budget
------------

East-west wires cross the spine's cuts between segments. Over the macro row
only M6 runs east to west, because the macros block M1 to M4. Over the tiles
the top has M6 and M7, and M6 is the east-west layer. The capacity below
counts M6 at its 0.064 um pitch. The top's M6 straps are taken as a VDD and
VSS pair of 0.288 um every 5.4 um, which blocks 12 of every 84 tracks (14%),
and the router's layer adjustment of 0.25 is taken off the rest. Both
derates are estimates until the grid and the global route exist.

.. list-table:: M6 capacity at one cut (estimate)
   :header-rows: 1

   * - Region
     - Height (um)
     - Tracks
     - After straps
     - Usable
   * - North tile row
     - 62
     - 968
     - 830
     - 623
   * - North band
     - 8
     - 125
     - 107
     - 80
   * - Macro row
     - 84
     - 1,312
     - 1,125
     - 844
   * - South band
     - 8
     - 125
     - 107
     - 80
   * - South tile row
     - 62
     - 968
     - 830
     - 623
   * - Total
     - 224
     - 3,498
     - 3,001
     - 2,250

Each of the 8 banks drives a 136-bit lane to all 8 tiles, and every segment
holds the multiplexers of its own two tiles, so all 1,088 lane wires cross
every cut between segments. The other buses thin out toward the strip or
segment that they serve. The cuts are named by the segments that they
separate (W is the west strip and segment 0, E is segment 3 and the east
strip).

.. list-table:: Wires crossing each cut (estimate)
   :header-rows: 1

   * - Bus
     - W
     - 0 | 1
     - 1 | 2
     - 2 | 3
     - E
   * - Crossbar lanes, 8 x 136
     - 0
     - 1,088
     - 1,088
     - 1,088
     - 0
   * - Ray intake: ray-state write (185), start (28), selects and valids,
       ``free_*`` back
     - 273
     - 258
     - 243
     - 228
     - 0
   * - Leaf and done records, 45 a tile
     - 0
     - 90
     - 180
     - 270
     - 360
   * - Done ID lookup
     - 0
     - 39
     - 40
     - 41
     - 42
   * - t-max updates and releases
     - 0
     - 37
     - 41
     - 45
     - 49
   * - Fill writes from the spine centre
     - 0
     - 138
     - 140
     - 138
     - 0
   * - Requests, grants, lane selects, bank control
     - 0
     - 124
     - 248
     - 124
     - 0
   * - Resets, counter events, scan, clock trunk
     - 80
     - 60
     - 40
     - 20
     - 10
   * - Total
     - 353
     - 1,834
     - 2,020
     - 1,954
     - 461
   * - Share of 2,250 usable tracks
     - 16%
     - 81%
     - 90%
     - 87%
     - 20%

The centre cut is the tightest. About 800 lane wires run over the macro row
(95% of its usable tracks), and the other 290 run over the tile rows with
the remaining buses (87% of the tracks over the rows and bands). Repeaters
stand in the bands and in the channels between tiles. M4 in the two bands
(about 330 tracks) is not counted and is the reserve. The wider spacing for
high-activity lanes is applied only on tracks that are left over after the
global route.

Spine height in the built top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer does not keep each tile's multiplexers in its own segment. It
gathers the crossbar at the spine's centre, between the node banks of
segment 1 and the stack banks of segment 2, so the lanes converge there
instead of spreading along the spine. With 8 um bands every east-west wire
from that cluster had to cross a macro on M6, and a trial global route of
the placed top overflowed on 65,444 gcell edges (36,433 on M4 and 17,099 on
M6), nearly all over the three macros next to the centre. The spine is
therefore 130 um high in the built top, with bands of 23 um above and below
the macro row, and the top's global route holds back 10% of M4, M6 and M7
and 15% of M5 instead of 25%. A trial global route of the taller top with
those settings, cut short after two congestion iterations, left 2,917
edges over capacity, all over the same two centre macros. The die grows to
609.552 x 317.520 um (ratio 1.92).

Checking the track budget
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/spine_tracks.tcl`` measures the budget on a routed or
global-routed database of the top (``FLOW_INPUT``), at each cut and in the
middle channel of the north row (L1 bus, below). It is the measurement on
the global route that findings B1 and B4 of the Design review call for.
The tiles are found by their master and orientation, and every other block
is taken as an SRAM. A cut runs through the middle of the channel between
two tile columns. W and E lie half a channel outside the tile block, at the
outer edges of segments 0 and 3, so that every segment is one tile pitch
centred on its pair, and the check stops if an SRAM crosses a cut. The
regions are bounded by the tile rows and the SRAMs, and the strips along
the north and south edges are regions of their own.

On a detail-routed database the check counts the wire segments that span a
cut. On a global-routed one it counts the route guides that span the gcell
edge nearest the cut, which is where the global router counts its use. A
net is counted once for each layer and track on which it crosses. The
tracks of a layer are those of its track grid in the region, and a track is
free unless a wire on it would come closer than the layer's spacing to a
power strap, a tile or SRAM obstruction or a routing blockage. M2, M4 and
M6 are judged at the cuts, and M3, M5 and M7 in the middle channel, across
a line at half the height of the north row.

The check fails when a layer of any region, or of the middle channel,
carries more wires than it has free tracks. It also fails when the database
has no routes or a net of two or more pins has none. The estimates of this
section and of L1 bus are printed beside the measured rows but judge
nothing. Note that the usable estimates also take off the router's
adjustment of 0.25, so a share above 75% on a global route is past the
router's derated capacity. Because the count covers
a whole region, it does not show overflow that is local to a few gcells,
which the router's congestion report lists.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make check-spine``
     - the check on ``final.odb`` of the top
   * - ``make check-spine-global``
     - the check on ``10_global_route.odb`` of the top
   * - ``make test-spine``
     - the check on wrong inputs, and on copies of the placed top with
       made-up wires whose count it must match exactly

``SPINE_TRACK_SHARE`` lowers the limit to a share of the free tracks. The
test uses it to see the check fail, and a sign-off run leaves it unset.

The figures below are from a trial global route of the placed top, not
from the flow. It ran ``global_route`` on M2 to M7 with the layer
adjustment of 0.25, ten congestion iterations and no clock tree, so ``clk``
was routed as a signal net. It ended with 39,124 gcell edges over capacity
(19,358 on M4 and 14,721 on M6).

.. list-table:: Wires at each cut, trial global route
   :header-rows: 1

   * - Cut
     - All layers
     - Estimate
     - M6 over the macro row (of 1,114 free)
     - Busiest row
   * - W
     - 329
     - 353
     - 101
     - North band, M2, 39%
   * - 0 | 1
     - 1,261
     - 1,834
     - 399
     - North band, M4, 52%
   * - 1 | 2
     - 2,749
     - 2,020
     - 712
     - North band, M2, 67%
   * - 2 | 3
     - 1,279
     - 1,954
     - 380
     - North band, M4, 52%
   * - E
     - 127
     - 461
     - 29
     - South band, M2, 17%

The centre cut carries more wires than estimated, but only 1,205 of them on
M6. It runs through a channel of standard cells, where M2 and M4 are free,
whereas a wire that crosses a whole segment must pass over the macros on
M6. The tiles are 88.6 um high rather than 62 um, so a tile row offers
about 1,170 free M6 tracks at a cut (830 estimated) and uses at most 18% of
them. The macro row offers 1,114 (1,125 estimated), and the centre cut
uses 64% of them. In the middle channel the trial route put 36 wires on
208 free M5 tracks and 1 on 162 free M7 tracks, against the 250 and 187
tracks of L1 bus before straps.

L1 bus
------

The 180 wires of the node fetch and node data ports run south from their
pins on M7 over tiles 1 and 2 (1,468 M7 tracks over each tile) to the north
band, and then to the fill feeder at the spine centre. The middle channel
carries the clock trunk, ``rst_n`` and any part of the bus that needs
repeaters, on M5 and M7. Its 12 um hold 250 M5 and 187 M7 tracks, or about
280 after the same derates, so the bus fits there even if all of it is
routed through the channel.

Pop loop and crossbar read
--------------------------

Both budgets are worked at 1.0 ns with 30 ps of setup uncertainty and a 5%
derate on cells, nets and the clock. The SRAM Liberty has one table for
every corner (218 ps clock to output, 50 ps setup and hold), so sign-off
derates those instances by 10% and every SRAM figure here is an estimate.
Wire and cell delays are estimates from STA of repeated M6 with the
platform's layer resistance and capacitance, on RVT cells at the slow
corner: a BUFx12f every 120 um gives about 0.55 ps/um.

A pop's round trip takes 3 of the 7 cycles allowed, because the stack bank
lies beside the tile's stack pins.

.. list-table:: Pop round trip
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Decision, and the pop's request into the tile's ``stk_*`` registers
   * - 1
     - ``stk_*`` to the stack bank's pins, read at the end of the cycle
   * - 2
     - SRAM output on ``stk_rdata`` into the tile's input register
   * - 3
     - The ray's next decision

.. list-table:: Pop round trip, boundary paths (ps, estimates)
   :header-rows: 1

   * - Item
     - Cycle 1
     - Cycle 2
   * - Launch (SDFH clock to output, or SRAM 218 ps + 10%)
     - 95
     - 240
   * - Wire inside the tile and across the band
     - 50
     - 75
   * - Hold buffers at the SRAM inputs (about five)
     - 100
     - 0
   * - 5% data derate
     - 12
     - 4
   * - Setup (SRAM 50 ps + 10%, or SDFH)
     - 55
     - 30
   * - Uncertainty
     - 30
     - 30
   * - Clock derate on the unshared tree (5% of about 400 ps, both sides)
     - 40
     - 40
   * - Total of 1,000
     - 382
     - 419

A crossbar read follows the grant and the tile's answer. Its beats reach the
lane 4 cycles after the answer when nothing waits, and one a cycle after
that. Each node bank's read data is registered beside the bank before it
enters the crossbar, so no path runs from an SRAM's clock to a tile. In an
earlier design the lane started at the SRAM's output. That path needed the
SRAMs clocked about 250 ps before the registers, which broke the flat skew
limit, and still missed setup on the lanes by 42 to 52 ps at SS.

.. list-table:: Crossbar read
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Matcher grant into the tile
   * - 1
     - The tile's answer (``req_*``), registered at the matcher
   * - 2
     - Address into the bank address register beside the granted bank
   * - 3
     - Bank address register to the SRAM pins, read at the end of the cycle
   * - 4
     - SRAM output into the bank's read register (beat 0)
   * - 5
     - Read register, lane, 8:1 multiplexer, tile input register (beat 0)
   * - 6 to 8
     - Beats 1 to 3

Cycle 5 holds the longest planned path of the top. The worst lane runs from
bank 0 to the multiplexers of segment 3, about 360 um.

.. list-table:: Crossbar read, cycles 4 and 5 (ps, estimates)
   :header-rows: 1

   * - Item
     - Cycle 4
     - Cycle 5
   * - Launch (SRAM 218 ps + 10%, or SDFH clock to output)
     - 240
     - 95
   * - Wire to the read register, beside the bank
     - 15
     - 0
   * - Lane: source buffer and three BUFx12f stages over 360 um of M6
     - 0
     - 216
   * - 8:1 multiplexer, three AO22x2 levels
     - 0
     - 115
   * - Band to tile pin, pin to input register
     - 0
     - 60
   * - 5% data derate
     - 13
     - 24
   * - Setup (SDFH)
     - 30
     - 30
   * - Uncertainty
     - 30
     - 30
   * - Clock derate on the unshared tree
     - 40
     - 40
   * - Total of 1,000
     - 368
     - 610

The remaining 390 ps of cycle 5 cover the skew between the read register
and the tile register, within the 100 ps limit, and leave about 290 ps for
detour and crowding.

Tile port budget
----------------

A tile port path is split at the tile pin. Outside the tile the longest wire
to a top register is about 360 um (tile 0's leaf group to the east strip,
and tile 3's ray-state group to the west strip). A register's clock to
output (95 ps) and that wire (about 200 ps) give about 300 ps, so the tile
is constrained with 300 ps of outside delay on each input and output. The
register right behind each tile pin needs about 100 ps of the remaining 670
ps.

The lane inputs have the same 300 ps in the tile's constraints, although
``xbar_*`` arrive about 450 ps after the clock (read register, lane and
multiplexer in the table above). The top times them against the tile's
view, whose setup arcs hold the tile's own path from pin to register, so
the split at the pin matters only for the tile's placement. The stack and ray-state
banks sit beside the tile, and their outputs arrive within 300 ps (240 ps
for the SRAM and under 60 ps of wire).

Clock tree
----------

``clk`` enters on the north edge above the middle channel. Its trunk runs
south through the channel to the spine on M7, along the bands to each
segment on M6, and to each tile's clock pin. The longest trunk, to a south
tile at the end of the spine, is about 330 um. ``axi_clk`` enters on the
west edge and reaches only the west strip. Its tree is balanced to the core
tree's latency at the crossing registers. The SRAM clock pins hang on the
top's register tree, not on a tree of their own.

Each SRAM's clock pin gets a buffer of its own beside it, driven from the
net that drives the nearest leaf buffer of the register tree. The SRAM is
therefore one buffer from the root side of that leaf, as the leaf's own
registers are, and comes within their spread. No SRAM needs to be earlier,
because no path runs from an SRAM's clock to a tile register: node banks
feed their read registers, and the stack and ray-state banks feed tile
input registers that leave their read data a whole cycle. Clocked with the
registers, the SRAMs need hold buffers on their address, control and write
data pins (50 ps of hold at every corner). The timing ECO may delay an
SRAM's clock pin by whole buffers where its inputs miss setup and its
outputs have slack, but only while the pin stays within 40 ps of the
registers' mean arrival.

Insertion delay is measured flat, from the ``clk`` port to every flip-flop
and SRAM clock pin, tiles included. A clock gate is a node of the tree,
clocked ahead of the flops behind it, and is not a sink. It must stay within 595 ps
with a skew within 100 ps, so every sink is planned into a window of 490 to
590 ps.

.. list-table:: Insertion delay budget (estimates)
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - Top trunk, ``clk`` port to the tile clock pins
     - 300
   * - Inside a tile, clock pin to flip-flops
     - 250
   * - Tile sinks
     - 550, within 515 to 590
   * - Top flip-flops, balanced to the tile sinks
     - 520 to 580
   * - SRAM clock pins, with the leaf registers beside them
     - 520 to 580
   * - Limit
     - 595, skew 100

Supply and IR drop
------------------

Static IR drop is limited to 3% of the supply for each rail, and the limit
is shared between the levels because their drops add. Power and drop are
computed at the typical corner (0.70 V), with each SRAM counted at 3 mW. The
top carries all 20 SRAMs (60 mW) and the current of every tile over long M6
and M7 paths, so it gets the larger share.

.. list-table:: IR-drop shares
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - Measured from
   * - Tile
     - 1.0%
     - 7 mV
     - its M5 supply pins
   * - Top
     - 2.0%
     - 14 mV
     - its M7 straps, to every cell, SRAM pin and tile supply pin
   * - Total
     - 3.0%
     - 21 mV
     -

Tiles use M1 and M2 rails with M5 straps. The top adds M5 straps over the
macros, joined to the SRAMs' M4 rails, and an M6 and M7 mesh that reaches
the tiles' M5 pins from M6. Its M6 straps repeat every 5.4 um, and so do
its M7 straps: at 10.8 um the routed top dropped 2.19% at the south row's
tiles. The top is fed at its M7 straps, and the chip's
grid above M7 is outside this budget.

Checking the targets
--------------------

Sign-off judges each level on its own, so the targets above that span both
levels, or that sign-off does not measure, are checked by the project's own
scripts. Each script prints its progress and a table of every measured
value against its limit, and ends with a line that says whether the check
passed. It fails, with a nonzero exit status, on a missed target and on an
input that is missing or that it cannot read.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Checks
   * - ``scripts/check_floorplan.tcl``
     - a placed or routed database of either level
     - utilization, aspect ratios, SLVT share, channels, pin sides, scan
   * - ``scripts/check_flat_timing.tcl``
     - both levels' netlists and parasitics, one corner a run
     - insertion delay and skew across the hierarchy, flat timing
   * - ``scripts/check_ir_split.py``
     - both levels' sign-off ``report.json``
     - each level's static drop against its share
   * - ``scripts/placed_views.tcl``
     - a placed database
     - nothing: writes its netlist and estimated parasitics

Floorplan targets
~~~~~~~~~~~~~~~~~

The tile outline was fixed at RTL freeze at 58% utilization of the frozen
design's placed cells. Whole steps of 0.432 um and 2.16 um leave the
figure at 57.6%, so the check accepts half a point below 58% and up to 70%.
The ceiling allows the clock tree and repair to add about a fifth of the
cell area. Cells without a signal pin (taps, fill, decaps) count neither in
the utilization nor in the SLVT share.

The top's 2:1 ratio was derived from the estimated tile, and the spine
keeps its 100 um as the tile grows, so the ratio follows the tile outline.
It is held to 2.0 within 0.2, which still fails any arrangement other than
two rows of four tiles.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - SLVT cells, each level
     - at most 35% of the cells
   * - Tile outline
     - 129.600 x 88.560 um, fixed at RTL freeze
   * - Tile utilization
     - 57.5% to 70% placed
   * - Top die aspect ratio
     - 2.0 within 0.2
   * - Channel between neighbouring tiles of a row
     - at most 12 um
   * - Top pins on the west edge, M6
     - 400: ``ray_in_*``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``, ``scan_*``
   * - Top pins on the north edge, M7
     - 182: ``node_req_*``, ``node_rsp_*``, ``clk``, ``rst_n``
   * - Top pins on the east edge, M6
     - 149: ``leaf_*``, ``done_*``, ``tmax_*``
   * - ``clk`` pin
     - on the north edge, between the second and third tile of the north row

The pin check holds each port to its edge and layer and counts the pins of
each edge. It does not check the order of the groups along an edge.

Clock tree and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check reads the top's netlist and the tile's netlist, links the
top, and reads the top's parasitics and one copy of the tile's parasitics
for each tile instance. It then reads the top's functional constraints with
the clock tree taken as built, so clocks are propagated. The tile's own
constraints are not read. It runs three times, each in a session of its
own because OpenSTA mixes the clock latencies of corners that are loaded
together: setup at the slow corner, hold at the slow corner and hold at the
fast corner. Hold at SS needs a run of its own because the tile's internal
latency, which its timing view holds inside its hold arcs, is derated only
when the tile is timed flat (12.3 ps at SS, about 8 ps at FF). Note that the port budgets
of the top then count from the mean arrival over the tiles' registers too.

Every driven net that has a load must be annotated with parasitics, or
the check stops. Nets without a load (unused port bits and SRAM outputs)
may have none.

The insertion delay of a sink is the midpoint of its early and late clock
arrival, which is its arrival without the 5% derates. The sinks are the
clock pins of every flip-flop, latch and SRAM that ``clk``
reaches, tiles included. A register that no clock reaches fails the check,
and the sinks of ``axi_clk`` are counted but not judged. At the slow corner
the latest sink must arrive within 595 ps, and the latest and earliest
sinks within 100 ps of each other (Clock tree, above). The check prints the
count, earliest, mean and latest arrival of the top and of each tile, and
the latest and earliest sinks, and writes every sink to
``clock_sinks.tsv``.

For each tile it reports the worst path of the run's check in these
groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
   * - Crossbar in
     - through the tile's ``xbar_*`` and ``grant_*`` pins
   * - Crossbar out
     - through the tile's ``req_*`` pins, into the matcher
   * - Pop request
     - into the data pins of the registers behind ``stk_en``, ``stk_we``,
       ``stk_addr`` and ``stk_wdata`` (cycle 0 of the pop round trip)
   * - Pop to bank
     - through those pins to the stack bank (cycle 1)
   * - Pop from bank
     - through ``stk_rdata`` into the read-data register (cycle 2)
   * - Pop read data
     - from the read-data register to the data pins that it reaches, the
       next decision (cycle 3)

Scan inputs are left out of the pop groups, since the functional mode holds
``scan_en`` at 0. The WNS of each run must not be negative, and TNS is
reported beside it. The
worst path of every group, and the worst path of the whole corner, are
written in full to ``paths.rpt``.

The views are the ones that sign-off writes for each level (the
netlist ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``).
Before routing you can write views of the same layout from a placed
database with ``scripts/placed_views.tcl``. Its parasitics are placement
estimates, which the check notes. Before the clock tree is built, set
``FLAT_CLOCKS=ideal`` to time the paths with ideal clocks. The check then
measures no insertion delay and always fails, but its path tables hold.

IR-drop split
~~~~~~~~~~~~~

The IR check reads the ``ir_drop_pct`` and ``ir_drop_mv`` figures of both
levels from the ``report.json`` of a whole sign-off run, and holds each
level to its share in Supply and IR drop (tile 1.0%, top 2.0%). It fails
when a report is missing, is not of one of the two levels, or has no ir
figures because the check did not run or could not finish.

Running the checks
~~~~~~~~~~~~~~~~~~

Run the checks after ``signoff run`` of both levels has written
``build/signoff/rtu_tile`` and ``build/signoff/rtu``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make check-final``
     - floorplan check of ``final.odb`` of both levels
   * - ``make -k check-flat``
     - flat check for setup at the slow corner, hold at the slow corner and
       hold at the fast corner, into ``build/flat/slow``,
       ``build/flat/slow_hold`` and ``build/flat/fast`` (``-k`` runs every
       run even when one fails)
   * - ``make check-ir-split``
     - IR-drop split of both levels
   * - ``make -k flat-placed``
     - placement-stage views of both placed levels, and the flat check on
       them with ideal clocks, into ``build/flat/placed``
   * - ``make test-flow-top``, ``make test-flat``, ``make test-ir-split``
     - each check on deliberately wrong inputs

A flat run took six to nine minutes a corner on the placed views, on 4
threads. The tests of the flat check stop each case before timing starts,
so they take about two minutes. They read the sign-off views unless you
name others, for example ``make test-flat FLAT_TOP_VIEWS=build/flat/placed/rtu
FLAT_TILE_VIEWS=build/flat/placed/rtu_tile``.
