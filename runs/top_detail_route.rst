Top detailed route
==================

This pass ran the top's detailed route on the route-repair database of
``runs/top_route.rst`` (stage keys of ``c483e2d``), stopped it when its M6
violations stopped falling, and found why: the global route sends the
east-west wires over the macro row, where M6 is the only east-west layer.
Meanwhile the checks that wait for a routed top ran on the route-repair
database, and two of them, the scan flush and the flat timing check,
failed on it for reasons of their own, which are fixed. No figure here is
signed off: the top still has no detailed route.

Detailed route on the route-repair database
-------------------------------------------

``make top-detail-route`` (14 threads) ran from 15:44. The router's own
lines after each iteration (``detail_route.log``)::

   iteration 0   37,098 violations   34 min 00 s
   iteration 1   19,719 violations   41 min 05 s
   iteration 2   17,848 violations   26 min 43 s
   iteration 3   10,964 violations   43 min 32 s

The first two iterations repeat those of the stopped route of
``runs/top_route.rst`` to the violation. By layer, the lower layers
cleared while M6 did not::

   Viol/Layer     M2     M3     M4     M5     V5     M6     V6     M7
   iteration 0
   Short        2945    836    828    741    154   3883     57    228
   eolKeepOut   7887   1493   1532    696      0   1164      0     63
   CutSpcTbl       0      0      0      0    872      0    408      0
   iteration 3
   Short         113     73     83     85     16   4601     17     57
   eolKeepOut    276     63    107    552      0   1869      0    171
   CutSpcTbl       0      0      0      0    750      0    447      0

M6 shorts went 3,883, 4,428, 4,679 and 4,601 over the four iterations,
and in iteration 3 M6 and the vias beside it held 8,430 of the 10,964
violations. A route whose remaining violations sit on one layer and do
not fall will not end in the iterations left, each of about 40 minutes,
so the route was stopped at 18:20, early in iteration 4.

M6 over the macro row
---------------------

The router writes its markers only at the end, so the cause was looked
for in the global route. ``scripts/guide_use.py`` counts, for each gcell
(0.57 um), the route guides on a layer against that layer's tracks in the
gcell less those under supply straps. A guide is a gcell that a net may
use, including where it only changes layers, so the count is an upper
bound of the nets that cross the gcell. On ``10_route_repair.odb``::

   M6 (horizontal, 8.9 tracks a gcell of 0.570 x 0.570 um): 24123 guides;
     gcells at 90% or more 19589, at 100% or more 18373 of 595433
     x 296.4 to 307.8 um, y 136.8 to 148.2 um:  350 full, mean use 1.24
     x 330.6 to 342.0 um, y 136.8 to 148.2 um:  325 full, mean use 1.10
     x 296.4 to 307.8 um, y 125.4 to 136.8 um:  324 full, mean use 1.13
   M4 (horizontal, 11.9 tracks a gcell): gcells at 100% or more 863

The full M6 gcells (red, drawn by ``scripts/layout_image.py`` with the
report's markers) lie over the macro row, most of them over the SRAM
columns at the centre, and along east-west lines that cross the whole
row; none lie over the tile rows:

.. image:: images/rtu_route_repair_m6.png

The SRAMs block M1 to M4 and carry the top's M5 straps, so M6 is the only
east-west layer over the macro row, as the plan's floorplan section says;
the plan also puts the lanes on M6 over both tile rows, whose M6 the
tiles leave free (they route on M1 to M5). The global route used the
tile rows' M6 for none of them and reported no overflow, since its
capacity counts tracks but not the via landings and line ends of a gcell
where many nets change layers.

The resistance-aware layer assignment of ``runs/top_route.rst`` made this
worse. The detailed route of the sign-off pass (``runs/signoff_pass.rst``),
on an earlier top with the plain assignment, counted 1,282 M6 shorts and
366 M6 end-of-line keep-outs after its iteration 0; this route counted
3,883 and 1,164. The same report on the global-route stage's own database,
before the repair, and on a trial route of the clock-tree database with
the plain assignment (``-resistance_aware`` and
``-critical_nets_percentage`` left out)::

                                          M6 full   M6 at 90%   M4 full   stage report, SS / FF
   plain assignment (trial, 10 min 57 s)    1,731      1,928      1,347   WNS -242.2 ps, hold -86.5 ps
   resistance-aware (10_global_route.odb)   6,477      7,668      1,071   WNS -65.9 ps, hold -26.4 ps
   after the route repair                  18,373     19,589        863   WNS -61.5 ps, hold +4.9 ps
   route repair's netlist, routed again    6,066      7,228        984   WNS -52.8 ps, hold +1.0 ps

Resistance-aware assignment nearly quadruples the full M6 gcells, and the
route repair's incremental route of the nets that it changed (693 new
buffers on 675 long wires, then the setup and hold repairs) triples them
again. That incremental route prints nothing of its own, and whether it
keeps the resistance-aware assignment and the congestion iterations of
the full route was not checked. The last row is the global-route stage's
own script run on the route-repair database, which routes every net again
from the start (33 min 33 s, no overflow): the repaired netlist routed in
full has a third of the full M6 gcells and better setup than after the
incremental route, at 1.0 ps of hold.

Net names in the netlist
------------------------

The top's scan flush (``tests/scan/flush.py``) was run on a netlist
written from the route-repair database, as a stand-in for the final one.
Verilator refused it::

   %Error: .../rtu_rr.v:141098:8: Found definition of
     'block_clock_g_tile_0_u_tile_drive' as a CELL but expected a variable
   SCAN FLUSH FAIL

The clock-tree stage gives the nets that its SRAM and tile clock buffers
drive the buffers' own names (``sram_clock_N``, ``block_clock_*``; 41
names). The database keeps nets and instances apart, Verilog does not.
A new top stage after the detailed route, ``flow/rtu/names.tcl``, renames
each such net before the final stage writes the netlist, DEF and
parasitics. On the route-repair database it renamed 41 nets, and the
flush of the renamed netlist passed::

   77324 scan flops in 16 chains
   SCAN FLUSH PASS: rtu, 16 chains, 77324 scan flops, 339 s

Sign-off writes its own netlist from the final database, so its
gate-level simulation would have met the same fault.

Flat timing check on the routed top
-----------------------------------

``scripts/check_flat_timing.tcl`` had run only on placed levels with
ideal clocks. On views written from the route-repair database (netlist
and global-route estimates, with the tile's sign-off netlist and
parasitics), it failed in two ways, both in the check itself:

- Every tile's sinks counted as the top's, and the per-tile paths stopped
  with ``Error 332 ... object '_f06d652cb7550000_p_Instance/stk_en' is not
  a pin``: the top's constraints, which the check reads at global scope,
  set a variable ``tiles`` of their own and replaced the check's list of
  tile names with object handles. The check now keeps the names under
  another variable.
- The scan lockup latch, open while its clock is low, read 1,030.2 ps,
  half a period late: a falling-edge sink is now counted from the falling
  edge's time in the clock's waveform.

With both fixes the check ran to its end at each corner. Its figures on
global-route estimates (the SPEF is the router's estimate, not
extraction; a trial outside the build)::

   clk insertion delay at SS (ps)   Sinks      Min     Mean      Max
     top                             4238    330.9    491.2    623.9
     g_tile[0].u_tile                9123    428.2    446.3    468.2
     ... (tiles 1 to 7 within 426.2 and 480.2)
     all                            77222    330.9    453.7    623.9
   Earliest sinks: g_tile[1].u_stack_bank.u_macro/clk 330.9,
     g_tile[0].u_stack_bank.u_macro/clk 352.3, ... (SRAMs 330.9 to 454.5)
   Worst setup path at SS: -108.2 ps, g_node_bank[0].u_node_bank.u_macro/rd_out[11]
     -> g_tile[3].u_tile/xbar_data_q[11]$_DFF_P_/D
   FAIL: insertion delay, max is 623.9 ps, limit at most 595 ps
   FAIL: skew is 293.0 ps, limit at most 100 ps
   FAIL: setup WNS is -108.2 ps, limit at least 0 ps
   setup TNS -10071.4 ps

   Worst hold path at FF: -1.8 ps, tmax_data[8] -> u_merge.tmax_stage_data[8]$_DFF_P_/D

Two findings follow. The skew is 293.0 ps against 100 ps: the SRAMs hang
four levels up the register tree and come at 330.9 to 454.5 ps, while
the top's flops spread from 435.9 to 623.9 ps (5% and 95% at 468.1 and
520.0 ps; 153 above 530 ps) and the tiles' flops lie at 426.2 to
480.2 ps. The specification lets the SRAMs come early only within the
skew limit. And flat timing into the tiles is worse than the top reads on
the tile's Liberty view: -108.2 ps here against -61.5 ps for the same
database in the route-repair stage's report; the difference was not
traced.

Tile clock delay in two sessions
--------------------------------

The tile clock delay stage (``flow/rtu/tile_clock.tcl``) of
``runs/top_route.rst`` stopped with EST-0104 after its loop. The error
comes from ``repair_timing`` once it starts on its violating endpoints,
not from the incremental route before it (``Repairing 5 out of 5
(100.00%) violating endpoints...`` is the line before it). Estimating
the wires and reading the constraints again just before the repair gave
the same error. The stage now only adds the delay stages and saves; the
route-repair stage's own script then repairs on its database in a session
of its own. On the route-repair database, one thread each, outside the
build::

   Tile clock delay stages 0: worst setup into the tiles -61.5 ps, out of them 58.7 ps
   Tile clock delay stages 1: worst setup into the tiles -38.6 ps, out of them 32.6 ps
   Tile clock delay stages 2: worst setup into the tiles -17.5 ps, out of them 8.9 ps
   clock_repair: WNS -17.6 ps, TNS -17.9 ps at SS
   clock_repair: hold WNS 5.0 ps, TNS 0.0 ps at FF
   clock_repair: die 609.552 x 317.520 um, 36334 cells (4362 sequential)

The repair inserted 12 buffers on long wires, resized 6 cells and added
1 hold buffer.

Top views
---------

``make top-views`` writes the top's LEF and one Liberty file a corner,
each in a session of its own, as at the tile. The script wrote the LEF
(``MACRO rtu``, ``SIZE 609.552 BY 317.52``) and the typical Liberty from
the route-repair database outside the build; the views of the final top
wait for its route.

SRAM clocks and the skew limit
------------------------------

A trial of the clock-tree stage hung the SRAMs two levels up the register
tree instead of four (``sram_levels_up``), on the same placed database.
Clock arrival at SS on placement estimates, midpoint of early and late,
measured in a session on each clock-tree database::

                      four levels (build)            two levels (trial)
   SRAM clock pins    368.2 to 502.9 ps (median 473.2)  468.1 to 535.6 ps (median 505.9)
   top's flops        492.3 to 699.6 ps (median 525.5)  492.3 to 671.3 ps (median 517.0)
   stage's report     WNS -23.6 ps, TNS -45.6 ps         WNS -57.8 ps, TNS -538.2 ps

With two levels the SRAMs fall within the flops' spread, and the stage
loses 34.2 ps of WNS, on the SRAM read paths that the early SRAM clock
had helped. The skew limit and those paths therefore pull against each
other; neither trial is kept yet.

Global routes with less M6 over the macro row
---------------------------------------------

Four trials of the top's global-route stage on the clock-tree database
(``9_cts.odb``, keys of ``cb26a02``) add one setting each before the
route; their resources per layer after the adjustments, from the
router's own table, against the build's route::

   trial                                                     M6 resources   M4        M5
   build (layer adjustment 0.1 on M6)                        2,852,378     2,397,811 2,486,954
   v1: region 250,110 to 430,210 um, M6 0.4                  2,862,173     2,397,811 2,486,954
   v2: M6 layer adjustment 0.3                               2,088,156     2,397,811 2,486,954
   v3: same region, M6 0.5, M5 and M4 0.3                    2,856,653     2,273,965 2,333,321
   v4: region over the macro row, 0,115 to 609.552,203 um,
       M6 0.5                                                2,280,753     2,397,811 2,486,954

The region adjustments at the centre left M6 as it was (v1 even shows
slightly more), while those on M4 and M5 and the one across the whole
row took effect; why was not traced. v1 and v3 were stopped. v2 and v4
needed more extra congestion iterations than the build's route (which
ended after 10), each taking several minutes: after 2 h 21 min, when they
were stopped unfinished for the landing, v2 was in its 34th and v4 in its
26th.

Open
----

- The top's detailed route: the global route must leave M6 over the
  macro row room for the detailed router, through its capacity there, the
  layer assignment, or a full route after the repair instead of the
  incremental one (6,066 full M6 gcells against 18,373, -52.8 ps against
  -61.5 ps, in a trial); none of these has been run to a detailed route.
- The top's tile clock delay and second repair, now in the build before
  the detailed route, have run only as trials.
- Flat skew (293.0 ps against 100 ps) and the latest flat sink (623.9 ps
  against 595 ps); hanging the SRAMs lower costs the SRAM read paths.
- Flat timing into the tiles reads about 47 ps worse than the top's own
  report on the tile's Liberty view; not traced.
- The clock-tree stage still names nets as the buffers that drive them;
  the names stage after the detailed route works round it.
- The comment of the top's global-route stage still gives its route's
  time as about 17 minutes (37 in fact).
