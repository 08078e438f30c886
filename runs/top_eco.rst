Top timing ECO
==============

The rebuilt top (``runs/top_rebuild.rst``, stage keys of commit
``a1d165e``) was routed with no violations, but its whole sign-off run
missed setup by 42.6 ps at SS on three SRAM write-data endpoints, hold by
41.6 ps at FF on 82 scan links, and 67 pins broke the slew limit at SS.
The threshold-voltage swaps of the ECO stage cannot add delay or split a
long wire. This pass adds a timing ECO on the routed database, in two
rounds after the swaps, and runs the top's whole sign-off on its result.
The stages before the ECO are those of the rebuild, unchanged: their keys
in the build folder match the commit that ran the ECO.

The ECO stages
--------------

Each round has two stages (``flow/rtu/eco_extract.tcl``,
``flow/rtu/eco_repair.tcl``):

- The extract stage writes the extracted wires of its input database to
  a SPEF file in a session of its own, which saves no database.
  Extraction reorders the routed wires, and a router that then reads
  them can route the whole level again (``runs/tile_eco.rst``; the first
  top ECO trial in ``runs/top_full_route.rst`` ended so).
- The repair stage starts an incremental global route, estimates every
  net from placement and then reads the SPEF over the estimates, so that
  unchanged nets keep their extracted wires and the nets that the
  repairs make or change have a wire model. It then

  - delays an SRAM's clock pin by ``BUFx12`` buffers, one at a time,
    while the SRAM's inputs have less than 40 ps of setup slack and its
    outputs more than 180 ps (useful skew);
  - buffers long wires: the load pins over the slew limit at SS, as the
    extracted wires give them, are grouped by net, and each net's
    violating loads get one buffer halfway from the driver to their
    centre (nets with more than 16 such loads are left to the next step);
  - lifts the case analysis on ``scan_en`` and ``scan_mode`` for a
    design repair, repairs setup with a 10 ps margin and hold with 8 ps
    (the reset ports' shift-mode hold too, as the route repair does),
    with 13 ps of extra setup and 8 ps of extra hold uncertainty on the
    tiles' clock pins (``flow/rtu/margins.tcl``: a tile's view holds its
    internal clock latency in its arcs, where the 5% derates don't reach
    it, and flat timing read the crossbar paths into the tiles 13 ps
    worse than the top did);
  - places the new and resized cells with every other cell locked, fills
    the rows again, takes the wires off every net of a changed cell and
    routes those nets (the router keeps every other wire), then writes
    the database and reports on its extraction.

Trials on the swapped database
------------------------------

Each trial ran the repair stage by hand on ``12_eco.odb`` with the SPEF of
the extract stage (setup at SS, hold at FF, slew or capacitance misses
counted at SS and FF together)::

   ECO start: WNS -42.6 ps, TNS -42.9 ps at SS, hold -41.6 ps, TNS -308.7 ps at FF, 89 slew or capacitance violations at SS and FF

1. The extracted wires alone, no useful skew, no long-wire step, 5 ps
   margins: the session read -36.9 ps and +5.1 ps after the repair (144
   cells added, 42 resized, 413 nets routed again; 3,655, 401, 284, 13,
   4, 4 and 0 violations in seven router iterations on 8 threads). The
   routed top read -61.9 ps, hold -17.1 ps and 92 slew misses. The
   resizer had warned ``EST-0027 no estimated parasitics. Using wire load
   models``: with no wire model for the nets that it changed, it had put
   a ``BUFx2`` on 42 fF of crossbar wire (``wire42097``), the new worst
   path.
2. With the useful skew, not routed: ``g_pair[2]``'s ray-state bank took
   two buffers (inputs 7.8 to 43.4 ps, outputs 434.5 to 394.7 ps) and
   ``g_pair[3]``'s five (inputs -42.6 to 47.1 ps, outputs 455.0 to 354.8
   ps); the session then read +5.5 ps setup and +5.1 ps hold.
3. With placement estimates under the SPEF: the incremental global route
   must start before the estimates, or the first inserted buffer stops the
   session with ``EST-0104 inconsistent parasitics state`` (the tile's ECO
   has that order).

Flat check of the cut through the tile scan inputs
--------------------------------------------------

``make check-flat-slow`` on the rebuild's final netlists, with the
constraints' cut of the tile scan inputs written as ``set_false_path
-through`` the tile pins instead of ``-to``, read the worst flat path as
-42.6 ps, the SRAM write data that sign-off names, instead of -344.7 ps
from ``scan_in[10]`` (``-to`` a hierarchical pin ends no path in a flat
session). The change went back out of the constraints until the top is
built again with it, since every top stage's key holds them.

One round
---------

``make top-gds top-views`` at commit ``234c036`` ran one round (its
long-wire step then buffered single loads only, on nets of at most five
pins). The detailed route took 40 min 36 s on 14 threads (6,526, 590,
435, 25, 8, 8 and 0 violations)::

   ECO useful skew: g_pair\[2\].u_ray_state_bank.u_macro clock pin 2 buffers later; inputs 7.8 to 44.8 ps, outputs 434.5 to 393.1 ps at SS
   ECO useful skew: g_pair\[3\].u_ray_state_bank.u_macro clock pin 5 buffers later; inputs -42.6 to 49.1 ps, outputs 455.0 to 352.4 ps at SS
   ECO long wires: 60 load pins over the slew limit at SS, 30 buffered halfway
   ECO repaired, before the new nets are routed: WNS 10.7 ps, TNS 0.0 ps at SS, hold 8.2 ps, TNS 0.0 ps at FF, 0 slew or capacitance violations at SS and FF
   ECO: 224 cells added, 68 resized, 0 removed, 632 nets to route
   ECO routed: WNS -46.8 ps, TNS -342.4 ps at SS, hold 7.8 ps, TNS 0.0 ps at FF, 55 slew or capacitance violations at SS and FF

Hold was met. Setup and slew were not: the nets that the repair changed
were routed again around every other wire, and extracted they read far
worse than their placement estimate. The worst path runs from
``g_node_bank[7]``'s read data through ``wire36973``, a ``BUFx16f`` whose
loads lie about 95 um away, where the repair had added a buffer to the
net; the mux behind it reads 158 ps of wire and cell delay. Most of the
remaining slew misses were mux inputs on crossbar nets of more than five
pins, which the long-wire step had passed over.

Two rounds
----------

Commit ``d174687`` buffers each net's violating loads together (one
buffer halfway from the driver to their centre, nets of up to 16 such
loads) and adds a second round on the first round's routed database.
``make build/rtu/14_eco_repair2.odb`` ran both rounds in 68 min (14
threads in the detailed routes), and ``make top-gds top-views`` made the
final database, GDS and views from the second round's database::

   round 1
   ECO long wires: 60 load pins over the slew limit at SS on 32 nets, 32 buffers
   ECO repaired, before the new nets are routed: WNS 10.7 ps, TNS 0.0 ps at SS, hold 8.2 ps, TNS 0.0 ps at FF, 0 slew or capacitance violations at SS and FF
   ECO: 221 cells added, 66 resized, 0 removed, 627 nets to route
   violations after each router iteration: 6,643  590  394  11  4  4  0
   ECO routed: WNS -34.4 ps, TNS -232.6 ps at SS, hold 7.9 ps, TNS 0.0 ps at FF, 30 slew or capacitance violations at SS and FF
   round 2
   ECO start: WNS -34.4 ps, TNS -232.6 ps at SS, hold 7.9 ps, TNS 0.0 ps at FF, 30 slew or capacitance violations at SS and FF
   ECO long wires: 17 load pins over the slew limit at SS on 9 nets, 9 buffers
   ECO repaired, before the new nets are routed: WNS 11.5 ps, TNS 0.0 ps at SS, hold 8.8 ps, TNS 0.0 ps at FF, 2 slew or capacitance violations at SS and FF
   ECO: 12 cells added, 29 resized, 0 removed, 107 nets to route
   violations after each router iteration: 2,184  230  159  2  0
   ECO routed: WNS -42.4 ps, TNS -237.6 ps at SS, hold 8.7 ps, TNS 0.0 ps at FF, 2 slew or capacitance violations at SS and FF

The second round mended the slew misses but not setup: it resized the
mux on the same ``wire36973`` net again, and the rerouted net put the
path back at -42.4 ps. Both rounds' sessions read about +11 ps before
routing and about -40 ps after it on that net; the repair on placement
estimates does not converge there, and a third round was not run. The
top now has 41,162 cells (``make check-final``: core utilization 63.1%,
SLVT 11.8%).

.. image:: images/rtu_eco.png

The top after the timing ECO (``scripts/layout_image.py
build/rtu/final.odb``): tiles green, SRAMs orange, standard cells blue,
pins red.

Whole sign-off run
------------------

``signoff run signoff/rtu.toml -j 11 --record`` on the final database (32
min 50 s; its figures are the top's rows of ``runs/signoff.csv``)::

   OPEN  electrical   11 of 13 items passed, 183 s
           fail slew/func/SS: 2 pins over; worst _28284_/Y 0.3892 ns (at most 0.32), _31530_/Y 0.3209 ns (at most 0.32) [open: ...]
           fail slew/shift/SS: 2 pins over; worst _28284_/Y 0.3892 ns (at most 0.32), _31530_/Y 0.3209 ns (at most 0.32) [open: ...]
   FAIL  slack        35 of 37 items passed, 184 s
           fail pending/hold/*: nothing fails under the pending row rtu:slack:hold/*: remove the row
           fail setup/func/SS: -0.0424 ns (at least 0), g_node_bank[7].u_node_bank.u_macro/rd_out[90] to g_tile[3].u_tile/xbar_data[90]; 10 of 14379 endpoints miss, by 0.2376 ns in all [open: ...]
   PASS  routing      6 of 6 items passed, 872 s
   PASS  ir           2 of 2 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1962 s
   figures: ... power_mw=272.22 period_ns=1 setup_slack_ns=-0.0424 hold_slack_ns=0.008707 timed_endpoints=29142 exceptions=7 excepted_endpoints=40 max_delays_ns=1
   SIGNOFF FAIL rtu (not signed off): 26 passed; failed: slack; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Hold is met in every mode at every corner (+8.7 ps at FF), so its pending
row is removed; the setup and slew rows were rewritten with the figures
above. Equivalence, LVS, DRC, routing, drop (1.511%), clocks (port skew
figure 63.0 ps), gate-level simulation and mutants pass.

Project checks
--------------

On the final database and netlists after the ECO: ``make check-final``,
``make scan-flush check-scan-paths check-spine`` (scan flush of 77,324
flops in 16 chains at the top, 219 s) and ``make check-ir-split`` (tile
0.176%, top 1.511%, 1.687% in all) pass. ``make -j2 check-flat`` with the
tile netlist written from the tile's sign-off layout database (as in
``runs/top_rebuild.rst``) read at SS::

   Tiles at SS: worst setup slack and insertion delay (ps)
     Tile                 Crossbar                 Pop loop                      Min     Mean      Max
     g_tile[0].u_tile     -38.4 crossbar in        +138.0 pop read data        494.8    512.9    534.8
     g_tile[1].u_tile     -9.5 crossbar in         +138.0 pop read data        514.6    532.8    554.6
     g_tile[2].u_tile     -22.0 crossbar in        +138.0 pop read data        500.5    518.6    540.5
     g_tile[3].u_tile     -52.2 crossbar in        +138.0 pop read data        513.2    531.3    553.2
     g_tile[4].u_tile     -20.8 crossbar in        +138.0 pop read data        492.0    510.2    532.1
     g_tile[5].u_tile     +14.4 crossbar in        +138.0 pop read data        506.7    524.8    546.7
     g_tile[6].u_tile     +14.4 crossbar in        +138.0 pop read data        512.2    530.4    552.2
     g_tile[7].u_tile     +9.9 crossbar in         +138.0 pop read data        521.2    539.4    561.2
   Worst setup path at SS: -345.1 ps, scan_in[10] -> g_tile[2].u_tile/u_descent.write_owner[25]$_DFF_P_/SI
     insertion delay, max             561.2 ps  at most 595 ps   pass
     skew                             285.7 ps  at most 100 ps   fail
     setup WNS                       -345.1 ps  at least 0 ps    fail

and at FF ``FLAT TIMING CHECK PASSED``: hold +2.4 ps at worst
(``u_merge.tile_tmax_valid[7]`` into ``g_tile[7]``), pop request paths
+11.5 ps. Flat hold is met for the first time. The crossbar lanes into
the tiles are worse than before the ECO (-52.2 ps against -12.8 ps): the
lanes behind the rerouted ``g_node_bank[7]`` nets, with the tile clock
derate on top. The scan-port path stays, since the constraints still cut
the tile scan inputs ``-to`` the pins.

The whole run again on the updated list, ``signoff run signoff/rtu.toml
-j 11`` (34 min 50 s, no ``--record``)::

   OPEN  electrical   11 of 13 items passed, 192 s
   OPEN  slack        35 of 36 items passed, 193 s
   PASS  mutants      2 of 2 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 2079 s
   SIGNOFF OPEN rtu (not signed off): 27 passed; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Every miss of the top is on the pending list.

Next steps
----------

- Setup on the crossbar lanes: the repair on placement estimates does
  not see how a net is routed again around fixed wires; keep the ECO's
  setup repair off long nets (only cells next to the endpoint), or route
  the changed nets with more freedom.
- Build the top again with the cut through the tile scan inputs, the
  scan case analysis lifted in the route repair and the tile margins
  there (commits ``dd8367c`` and ``e12a71b``), so that the ECO has less
  to do.
- The two slew misses are driver pins: size the driver up.
