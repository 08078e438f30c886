Integration notes
=================

Waterline-RTU (``rtu``) is delivered as a hardened block of 609.552 x
317.520 um that contains eight hardened tiles (``rtu_tile``) and 20 SRAMs.
It takes rays from the dispatcher on its west edge, fetches nodes from the
L1 on its north edge, and sends leaf requests and ray-done records to the
triangle unit on its east edge. Software reaches its registers over
AXI4-Lite on ``axi_clk``, also on the west edge. The ports, registers and
protocols are specified in :doc:`interface`.

The block is not signed off, and its views come from the current build,
which is being rebuilt. In the current build the tile is that of run
``top_rebuild`` (stage keys of commit ``a1d165e``, whole sign-off run
passed). The top is that of run ``top_eco``: the routed top of
``top_rebuild`` with the timing ECO of commit ``d174687``, whose whole
sign-off run is recorded at commit ``7c936db``. Every figure on this page
that is marked as from the current build comes from those runs, and it
will be measured again on the rebuilt database. The misses that are still
open are listed under Open items.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``,
one folder a level, and writes a manifest (``MANIFEST.tsv``). The manifest
names the commit and each level's final stage key, and gives every file
with its kind, corner, mode, source and checksum. What each Liberty view
times, and what it leaves out, is described in :doc:`handoff`.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - Versions, each level
     - How to read it
   * - GDS
     - one
     - The top's GDS contains the tiles' layouts. The SRAMs
       (``fakeram_256x64``, ``fakeram_256x128``, ``fakeram7_64x256``) are
       empty cells, because the kit's macros have no layout, so DRC and LVS
       at the chip level take them as black boxes.
   * - LEF abstract
     - one
     - Outline, signal pins, supply pins and obstructions. The top's
       abstract obstructs M1 to M7 over its whole outline, so wires of yours
       cross it on M8 and above. The tile's obstructs M1 to M5.
   * - Liberty
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - One corner a file. Every path that touches an SRAM is an estimate,
       because the SRAM views have one timing table for every corner.
   * - Netlist with physical cells
     - one
     - Scan chains stitched, with supply pins and the physical cells
       (taps, decaps and fill). Use it for LVS.
   * - Netlist without physical cells
     - one
     - The same logic without supply pins or physical cells. Use it for
       gate-level simulation and for timing with the SPEF. The top's netlist
       instantiates ``rtu_tile`` and the SRAMs as cells, so a flat run reads
       the tile's netlist as well.
   * - SPEF
     - SS, TT, FF
     - One file for each extraction corner, for the level's own nets only.
       The platform has one set of extraction rules, so the three files
       hold the same extraction. A flat run reads the tile's SPEF once for
       each of the eight instances, as ``make check-flat`` does.
   * - SDC
     - ``func``, ``shift``
     - The block's own constraints for each mode (clocks, case analysis,
       port budgets and exceptions). The port delays stand in for your
       logic and count from the mean clock arrival at the port registers
       (Port budgets), which the files find with ``at_mean_arrival``, a
       procedure of the installed ``signoff`` command.

The flat timing table (Flat timing by tile), which gives each tile's worst
crossbar and pop-loop paths and its clock insertion delay, is written by
``make flat-table`` from the final databases. It is the reference for paths
that cross a tile's edge, because the top's Liberty views see a tile only
through the tile's views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - 5.0 ns
     - North edge, M7, x = 308.8 um, above the channel between tiles 1
       and 2
   * - ``axi_clk``
     - 2.0 ns (500 MHz)
     - 5.0 ns
     - West edge, M6, y = 38.6 um

Drive both clocks from one source, so that every rising edge of ``axi_clk``
coincides with a rising edge of ``clk`` at the pins. Every path between the
two clocks is timed as synchronous at one core period, with no multicycle
path and no synchroniser on the data, so any phase offset between the two
pins comes off the margin of those paths. In ``shift`` both clocks run at
5.0 ns in phase. The constraints take 30 ps of setup and 8 ps of hold
uncertainty, and 5% derates (10% on the SRAMs).

The port budgets count from the mean clock arrival at the RTU's port
registers. Balance the registers of the L1, the triangle unit, the
dispatcher and the AXI master that face the RTU to the same arrival. A
difference between the two sides adds to one of setup and hold and takes
from the other. The arrival of a register is its clock latency from the
clock pin, midway between the early and late arrival (that is, without the
5% derates).

.. list-table:: Clock arrival at the port registers, ``func`` mode (current build: run ``top_eco``, commit ``d174687``)
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival (ps)
     - Largest deviation from the mean (ps)
   * - ``clk``
     - SS
     - 567
     - 489.4
     - 37.0
   * - ``clk``
     - TT
     - 567
     - 381.8
     - 36.4
   * - ``clk``
     - FF
     - 567
     - 323.5
     - 39.4
   * - ``axi_clk``
     - SS
     - 93
     - 488.2
     - 7.1
   * - ``axi_clk``
     - TT
     - 93
     - 376.1
     - 5.5
   * - ``axi_clk``
     - FF
     - 93
     - 313.4
     - 4.9

Sign-off holds the deviation to 50 ps for ``clk`` and 100 ps for
``axi_clk``. In ``shift``, where the reset ports are timed as inputs, 615
registers count as ``clk`` port registers, and their largest deviation is
63.0 ps at SS.

Across the whole tree, tiles and SRAM clock pins included, the flat check
of run ``top_eco`` (current build, commit ``d174687``) reads 275.5 to 561.2
ps at SS, with a mean of 523.1 ps over 77,222 sinks, and 181.9 to 395.6 ps
at FF. The latest sink meets the specification's 595 ps, but the skew of
285.7 ps misses its 100 ps, because the SRAM clock pins come early.

The rebuild adds a register stage at each node bank's read output, so that
a read grant's beats reach a tile's lane 5 cycles after its answer instead
of 4. It puts about 1,160 flip-flops more on the top's clock tree, so every
arrival above will change. The stage is internal to the top, and no port's
timing or protocol changes with it.

Port budgets
------------

The outside delay of a port is the share of the period that belongs to your
logic and wires, counted from the mean clock arrival at the RTU's port
registers. Your register's clock to output plus the wire to the pin, or the
wire from the pin plus your register's setup, must fit in it. The budgets
are the specification's targets. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 10 fF in the constraints.

.. list-table:: ``func`` mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside delay
   * - Ray stream
     - ``ray_in_*``
     - ``clk``
     - 550 ps
   * - Node fetch and node data
     - ``node_req_*``, ``node_rsp_*``
     - ``clk``
     - 400 ps
   * - Leaf requests and ray done
     - ``leaf_*``, ``done_*``
     - ``clk``
     - 400 ps
   * - t-max updates
     - ``tmax_*``
     - ``clk``
     - 400 ps
   * - Registers
     - ``s_axi_*``
     - ``axi_clk``
     - 1.0 ns of the 2.0 ns period
   * - Scan chains
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 400 ps
   * - Resets
     - ``rst_n``, ``axi_rst_n``
     -
     - 1.0 ns from the pin to the first synchroniser stage, without clock
       latency, and no hold check

The minimum outside delay is 0 on every port. Your inputs must therefore
stay stable until the mean arrival at the port registers, and a register
of yours that captures an RTU output gets no hold margin beyond that
point. In the current build (run ``top_eco``) sign-off's port checks pass,
and the tightest port is ``ray_in_ready``, with 112.7 ps of output setup
slack at SS.

In ``shift`` every port has 1.0 ns of the 5.0 ns period, the AXI ports and
``axi_rst_n`` on ``axi_clk`` and the rest on ``clk``. The reset ports are
then timed as inputs, because they bypass their synchronisers.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Reset
     - Clock
     - Resets
     - Applied alone
   * - ``rst_n``
     - ``clk``
     - The whole core clock domain of the RTU: rays, fetches, node buffer,
       ``ROOT_LOADED``, ``STATUS`` and the counters
     - Every ray inside is dropped without a done record. ``CTRL`` and
       ``ROOT`` keep their values and the AXI port goes on working. After
       it, the RTU returns 8 credits and reloads the root copies if
       ``ENABLE`` is still set.
   * - ``axi_rst_n``
     - ``axi_clk``
     - ``CTRL``, ``ROOT`` and the AXI access in progress
     - Intake closes and ``ROOT_LOADED`` clears. Rays in flight finish and
       the counters keep counting. Software writes ``ROOT`` and sets
       ``ENABLE`` again to resume.

Both resets are active low and may be asserted or released at any time.
Each passes a two-stage synchroniser of its own clock, and in
``scan_mode`` bypasses it. The edge at which each reset acts and ends, and
its shortest pulse, are given in the Interface specification, Resets.

``rst_n`` is the reset of the whole core clock domain, so reset the L1's
side of the node interface and the triangle unit with it. The L1 must clear
its credit count and any beats that it owes, and the triangle unit must
forget every slot. The dispatcher gets no done record for a ray that the
reset dropped, so it must offer such rays again or drop them as well.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns (200 MHz), in phase

These are the only modes with constraints. Capture (``scan_en`` 0 with
``scan_mode`` 1) is not timed. In ``scan_mode`` the reset ports bypass
their synchronisers, so a tester drives the resets directly.

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain *k*
starts with two of the four chains of tile *k* mod 8 (9,123 flip-flops a
tile), continues through a segment of the top's flip-flops and ends on a
top flip-flop beside its ``scan_out`` pin. The top holds 77,324 scan
flip-flops in all, tiles included, so a chain is about 4,800 long. The
order and length of each chain come with the netlist. Two lockup latches
sit where a chain passes from ``axi_clk`` to ``clk`` flip-flops, and the
first stage of each reset synchroniser stays out of the chains.

The scan flip-flop is SDFH, whose only output is inverted, so a chain may
invert its data. The clock gates are ICG cells with their test enable on
``scan_en``. In the current build (run ``top_eco``) a flush of every chain
of the final netlists passes.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top's supply pins are its M7
straps, vertical, 0.544 um wide and 5.4 um apart for each rail, running the
height of the block. Your grid joins them from M8. Below them the top has
an M6 and M7 mesh at 5.4 um, M5 straps over the SRAMs and between the
tiles, and M1 and M2 rails. Each tile has its supply pins on M5 straps,
which the top's M6 straps cross.

The specification's static IR-drop limit of 3% of the supply for each rail
is shared between the levels, because their drops add: 1% inside a tile,
from its M5 pins, and 2% in the top, from its M7 straps to every cell, SRAM
pin and tile pin. Drop is computed at TT (0.70 V), with each of the 20
SRAMs counted at 3 mW, so the figures are estimates. The drop in your grid
down to the M7 straps comes on top of the 3%.

.. list-table:: Static IR drop (current build)
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - Tile
     - 1.0%
     - 0.142%
     - 0.176%
     - ``top_rebuild``
   * - Top
     - 2.0%
     - 1.455%
     - 1.511%
     - ``top_eco``
   * - Both, worst rails
     - 3.0%
     - 1.687%
     -
     - ``top_eco`` (``make check-ir-split``)

The top's drop is computed with ideal supplies at 630 points on the M7
straps for each rail, nine under each pad site of 16 um. The sites of one
rail are about 50 um apart, and those of ``VDD`` and ``VSS`` alternate
along the x axis. Feed the straps at least there, or compute the drop again
with your own feed points. If an SRAM draws more than 3 mW, the drop
figures no longer hold.

The top, tiles and SRAMs together draw 272.2 mW at TT on the sustained
workload (current build, run ``top_eco``). This is an estimate, since the
SRAMs' share rests on the 3 mW figure and on their Liberty.

Pins
----

All signal pins lie on the die edge. The south edge has none.

.. list-table:: Pin groups (current build)
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports
     - Span along the edge (um)
   * - West
     - M6
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - y = 13.0 to 31.4
   * - West
     - M6
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - y = 38.6 to 145.6
   * - West
     - M6
     - ``ray_in_*``
     - y = 165.4 to 304.5
   * - North
     - M7
     - ``node_req_*``
     - x = 177.8 to 304.3, over tile 1
   * - North
     - M7
     - ``clk``, ``rst_n``
     - x = 308.8 and 314.6
   * - North
     - M7
     - ``node_rsp_*``
     - x = 318.0 to 446.7, over tile 2
   * - East
     - M6
     - ``tmax_*``
     - y = 19.7 to 75.5
   * - East
     - M6
     - ``done_*``
     - y = 89.6 to 145.4
   * - East
     - M6
     - ``leaf_*``
     - y = 166.1 to 297.5

The coordinates are those of the pin centres from the block's south-west
corner. The west edge has 400 pins, the north edge 182 and the east edge
149.

L1
--

The L1 must do the following.

* Answer each fetch with exactly four beats in beat order, each with the
  fetch's tag. Beats of different fetches may interleave.
* Send a beat only while its credit count is above zero, take one credit
  for each beat, and add one for each cycle with ``node_rsp_credit`` high.
  The count starts from zero after a core reset.
* Return the node's bytes as stored. Beat 0 holds the node's own address,
  which the RTU uses as the line's tag.
* Make the nodes of a rebuilt hierarchy visible to fetches before software
  sets ``CTRL.ENABLE`` again.

The RTU keeps at most two fetches outstanding, so at most 8 beats are owed
at any time. The protocol is given in full in the Interface specification,
Node fetch and node data.

Triangle unit
-------------

The triangle unit takes leaf requests and ray-done records with valid and
ready. Both kinds leave the RTU through one ordered queue, so a held
``leaf_ready`` can stop the done port and a held ``done_ready`` can stop
the leaf port. Take each port without waiting for a transfer on the other,
or the two can wait on each other forever. t-max updates have no ready and
are always taken.

After the done record of a slot has been transferred, the triangle unit
must send no t-max update for that slot until a new ray holds the slot and
has sent a leaf request. An update in the same cycle as the done transfer
is allowed and reaches the ending ray only.

Open items
----------

These misses of the current build stand in the sign-off pending list, each
with its figure.

* Setup at SS misses by 42.4 ps on ten endpoints, crossbar lanes from
  ``g_node_bank[7]`` into ``g_tile[3]`` (run ``top_eco``). These paths run
  from the node banks' read outputs, where the rebuild's register stage
  goes.
* Two driver pins exceed the slew limit at SS (389.2 and 320.9 ps against
  320 ps, run ``top_eco``).
* Flat clock skew is 285.7 ps against 100 ps (Clocks, above).
* Flat timing reads -52.2 ps at SS on crossbar lanes into the tiles, and
  -345.1 ps from ``scan_in[10]`` to scan inputs inside ``g_tile[2]``, a
  path that the current build's constraints do not cut in a flat session
  and that the rebuild's constraints cut through the tile pins (run
  ``top_eco``).
* Throughput misses the specification's 2.0 nodes a cycle. The figures
  and what they depend on are given in Specification, Size and
  throughput.

The phase offset between the ``clk`` and ``axi_clk`` pins that the
crossing paths tolerate has not been measured.
