Top routed in full
==================

This pass took the top from its route-repair database of
``runs/top_route.rst`` (stage keys of ``c483e2d``) through the stages that
``runs/top_detail_route.rst`` added or proposed: the tile clock delay, a
second repair, and a new stage that routes the repaired netlist again in
full before the detailed route. Stage keys are those of commit
``4db6ae5``; the build ran on this machine from 22:04.

Tile clock delay and second repair
----------------------------------

``make top-detail-route`` ran the tile clock delay stage (4 threads) on
the route-repair database, then the route-repair script again on its
result. The stages' own lines (``tile_clock.log`` and the stage
summaries)::

   Tile clock delay stages 0: worst setup into the tiles -61.5 ps, out of them 58.7 ps
   Tile clock delay stages 1: worst setup into the tiles -38.6 ps, out of them 32.6 ps
   Tile clock delay stages 2: worst setup into the tiles -17.5 ps, out of them 8.9 ps
   tile_clock: WNS -17.5 ps, TNS -45.3 ps at SS
   tile_clock: hold WNS 4.9 ps, TNS 0.0 ps at FF
   clock_repair: die 609.552 x 317.520 um, 36334 cells (4362 sequential)
   clock_repair: WNS -17.6 ps, TNS -17.9 ps at SS
   clock_repair: hold WNS 5.0 ps, TNS 0.0 ps at FF

These repeat the trial of ``runs/top_detail_route.rst`` (one thread) to
the tenth of a picosecond.

The repaired netlist routed again in full
-----------------------------------------

The new stage ``reroute`` runs the global-route stage's own script,
``flow/rtu/global_route.tcl``, on the clock-repair database: every net is
routed again from the start, resistance-aware and with the worst 10% of
nets first, instead of the repairs' incremental routes. The router's
final table (``reroute.log``; 33 min 33 s, 10 extra congestion
iterations)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2284083        378793           16.58%             0 /  0 /  0
   M3             2726392        357946           13.13%             0 /  0 /  0
   M4             2397811        362486           15.12%             0 /  0 /  0
   M5             2486954        374756           15.07%             0 /  0 /  0
   M6             2852378        658593           23.09%             0 /  0 /  0
   M7             4156950        146766            3.53%             0 /  0 /  0
   Total         16904568       2279340           13.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1403657 um
   reroute: WNS -27.8 ps, TNS -360.5 ps at SS
   reroute: hold WNS 3.4 ps, TNS 0.0 ps at FF

``scripts/guide_use.py build/rtu/10_reroute.odb --layer M6``::

   M6 (horizontal, 8.9 tracks a gcell of 0.570 x 0.570 um): 23114 guides;
     gcells at 90% or more 5708, at 100% or more 4522 of 595433
     x 296.4 to 307.8 um, y 114.0 to 125.4 um:  129 full, mean use 0.95
     x 319.2 to 330.6 um, y 114.0 to 125.4 um:  117 full, mean use 0.89

Full M6 gcells: 4,522, against 18,373 on the route-repair database that
the stopped detailed route started from, and 6,066 for the route-repair
netlist routed in full. Setup on the routed wires lost 10.2 ps to the
incremental routes' -17.6 ps; the stage repairs nothing. The global-route
script writes its congestion report as ``congestion.rpt``, so this stage
overwrites the global-route stage's file of that name.

The repairs placed their antenna diodes on their incremental routes, and
this stage does not repair antennas again; the detailed route and the
sign-off run judge antennas on the new routes.

Flat timing on the rerouted netlist
-----------------------------------

A trial outside the build: the names stage and the views script of
``runs/top_detail_route.rst`` (netlist and global-route estimates, not
extraction) on ``10_reroute.odb``, and ``make check-flat-slow`` and
``check-flat-fast`` on them with the tile's sign-off netlist and
parasitics (one thread, 8 min 55 s at SS)::

   Tiles at SS: worst setup slack and insertion delay (ps)
     Tile                 Crossbar                 Pop loop                      Min     Mean      Max
     g_tile[0].u_tile     -67.0 crossbar in        +138.0 pop read data        474.1    492.3    514.1
     g_tile[6].u_tile     +11.9 crossbar in        +138.0 pop read data        472.8    490.9    512.8
     g_tile[7].u_tile     -81.0 crossbar in        +138.0 pop read data        484.4    502.6    524.5
   Worst setup path at SS: -81.0 ps, u_xbar.lane_source[70]$_SDFFE_PN0P_/QN
     -> g_tile[7].u_tile/xbar_data_q[13]$_DFF_P_/D
   FAIL: insertion delay, max is 620.9 ps, limit at most 595 ps
   FAIL: skew is 291.4 ps, limit at most 100 ps
   FAIL: setup WNS is -81.0 ps, limit at least 0 ps
   setup TNS -5332.7 ps
   Worst hold path at FF: +2.4 ps, u_intake.held_data[58]$_DFF_P_/QN
     -> g_pair[0].u_ray_state_bank.u_macro/wd_in[18]
   FLAT TIMING CHECK PASSED (at FF)

Why flat timing into the tiles is worse
---------------------------------------

``runs/top_detail_route.rst`` left open why flat timing into the tiles
reads about 47 ps worse than the top's report on the tile's Liberty view.
The worst flat path above was reported again in a session on
``10_reroute.odb`` with the tile's views, as the flow reads it. Both
sessions give the same arrival at the tile pin, 1,195.5 ps, after the
top's AO221x2 drives 27.7 fF of lane wire (slew 179.4 ps at its output and
223.9 ps at the tile pin). The two then differ inside the tile::

   on the view    g_tile[7].u_tile/clk at 1282.0 ps, library setup time -63.7 ps,
                  required 1194.0 ps, slack -1.5 ps
   flat           hold7583/Y (HB4xp67) at 1365.1 ps, hold2564/Y (HB4xp67)
                  at 1478.8 ps, input2038/Y (BUFx2) at 1508.1 ps: D at 1508.2 ps;
                  capture flop's clock at 1470.1 ps, setup 18.5 ps,
                  required 1427.2 ps, slack -81.0 ps

From the tile pin, flat, the data takes 312.7 ps to the flop and the
clock 188.1 ps, so the pin's setup is 312.7 - 188.1 + 18.5 = 143.1 ps;
the view gives 63.7 ps. The 79.4 ps between them is the 79.5 ps between
the two slacks.

The view's setup and hold values are scalars (``rise_constraint(scalar)``
in ``rtu_tile_slow.lib``), one number a pin, which ``write_timing_model``
computed with the tile constraints' BUFx2 driving each input. At the top
a lane reaches a tile pin with up to several times that slew, and the
first cells behind the pin are the tile's two hold delay cells (HB4xp67),
whose delay grows steeply with input slew: the first one's output comes
169.6 ps after the tile pin. The view has no slew index and no slew limit on its inputs,
so neither the top's repair nor its report sees this. The gap therefore
follows the slew at each tile pin, which is why it differs from path to
path.

How far this reaches: the slew at every tile input pin, in a session on
``10_reroute.odb`` with global-route estimates at SS (``slew_max`` of
each pin; a trial outside the build)::

   4048 tile input pins; median 58.2 ps
   over  40 ps: 2223   over  60 ps: 2004   over  80 ps: 1288
   over 100 ps:  920   over 150 ps:  369   over 200 ps:  107
   worst: g_tile[2].u_tile/xbar_data[127] 450.3 ps

The worst exceed the kit's slew limit at SS (320 ps, the Liberty files'
default_max_transition) on the delay cell
inside the tile, which no check at the top sees, since the view's input
pins carry no ``max_transition``. The fix belongs in the tile's views: a
slew limit on each input near the slew at which the view's constraints
were computed, so that the top's repair buffers the lanes at the tile
pins, and the top's electrical check holds them to it. It changes the
views that the top reads from its clock-tree stage on, so it waits for
the next rebuild of the top.

Detailed route
--------------

``make top-detail-route`` (14 threads) routed ``10_reroute.odb`` from
22:59 in 2 h 47 min. Violations after each of the router's iterations
(``detail_route.log``)::

   iteration 0   28,693   34 min 03 s      iteration 5   47   3 min 25 s
   iteration 1    7,844   39 min 18 s      iteration 6   51   5 min 06 s
   iteration 2    6,118   18 min 54 s      iteration 7   42   4 min 18 s
   iteration 3      464   11 min 08 s      iterations 8 to 10: 20, 11 to 13: 8, 6, 6
   iteration 4      102    4 min 03 s      iterations 14 to 60: 4

By layer after iteration 0, against 3,883 M6 shorts and 1,164 M6
end-of-line keep-outs on the route-repair database
(``runs/top_detail_route.rst``)::

   Viol/Layer     M2     M3     M4     M5     V5     M6     V6     M7
   Short        1805    496    897    777    116   1646     54    244
   eolKeepOut   6936    919   1495    391      0    449      0     45

The route ended with four violations, all of one kind
(``detail_route_drc.rpt``)::

   violation type: Metal Spacing
     srcs: inst:g_tile\[5\].u_stack_bank.u_macro net:g_tile\[1\].u_stack_bank.read_data\[0\]
     bbox = (184.7340, 158.6400) - (184.7580, 158.6880) on Layer M4
   ... and the same at x = 43.47, 325.998 and 467.262 um, for the stack
   banks of tiles 0 and 4, 2 and 6, 3 and 7

Each is the wire on the first read-data pin of a south tile's stack bank
against the obstruction of the north tile's stack bank, which stands
back to back with it at y = 158.64 um; the router did not clear them in 47
iterations. The stack-bank pairs need room between them, or the pin
another way out, in the macro placement.

.. image:: images/rtu_routed.png

The routed top (M6 purple, M7 teal; the tiles' M5, which they route and
strap on, shows orange; drawn by ``scripts/gds_image.py`` from
``build/rtu/final.gds``). M6 carries the east-west wires over the macro
row and almost none over the tile rows; M7 the north-south wires of the
crossbar at the centre and the ports at the north edge. Wire length
1,313,125 um, 373,862 um of it on M6.

The stage's own timing report is wrong
--------------------------------------

The detailed-route stage reported -183.6 ps WNS, -61,644.5 ps TNS at SS
and -60.6 ps hold at FF. Its worst path reads the tile clock pin at
161.0 ps, against 282.0 ps on the global routes, and every net of the
tile clock tree with pin capacitance only (``block_clock_root`` to
``block_clock_trunk_1``: 1.7 fF, 0.0 ps of wire). The stage report
extracts, writes a SPEF and reads it back for each corner; the nets that
the clock-tree stage names as the buffers that drive them (the 41 nets
that the names stage renames) find no net of that name, so they are left
without parasitics. The names stage comes after the detailed route, so
this report is the only one that meets it. The report also times the
constraints as read before extraction, whose port budgets take the
register nearest the mean clock arrival at that moment: in a session on
the renamed database, the same extraction read -110.0 ps WNS and -24.9 ps
hold with the constraints as first read, and -76.4 ps, -996.6 ps TNS and
-19.8 ps once they were read again, as sign-off reads below. The ECO
apply stage reads them again before its report; the detailed-route
stage's report keeps both faults until the next rebuild.
Moving the names stage to just after the clock tree puts every later
stage on the right names; that waits for the next rebuild of the top.

Final database, GDS and views
-----------------------------

``make top-gds top-views`` then ran the names stage (41 nets renamed, as
on the route-repair database), the final stage, the GDS (171,714,154
bytes) and the top's LEF and Liberty views, one corner a session, in
4 min.

Whole sign-off run of the top
-----------------------------

``make signoff-top SIGNOFF_CORES=14`` ran ``signoff run signoff/rtu.toml``
on this final database from 01:51. The command's lines, in the order in
which the checks ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 63 s
   FAIL  structure    5 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 93 s
   FAIL  crossings    4 of 5 items passed, 165 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  placement    4 of 4 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  grid         7 of 7 items passed, 266 s
   FAIL  gatesim      0 of 24 items passed, 386 s
   FAIL  macros       18 of 19 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 482 s
   FAIL  electrical   7 of 13 items passed, 483 s
   FAIL  slack        30 of 36 items passed, 489 s
   PASS  corners      11 of 11 items passed, 492 s
   FAIL  equiv        5 of 6 items passed, 608 s
   PASS  power        4 of 4 items passed, 620 s
   PASS  exceptions   3 of 3 items passed, 1196 s
   FAIL  clocks       13 of 16 items passed, 1234 s
   PASS  constrained  19 of 19 items passed, 1244 s
   PASS  sdc          21 of 21 items passed, 1248 s
   FAIL  rtl          4 of 6 items passed, 1312 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  lvs          7 of 7 items passed, 2062 s
   FAIL  ir           0 of 2 items passed, 2295 s
   FAIL  routing      5 of 6 items passed, 2954 s

The failed items, in the command's words (shortened where it lists
names):

- structure: ``29 constant outputs not listed under [[allow]] what =
  "constant_output": leaf_data[45], ...``; ``57 unread inputs not listed
  under [[allow]] what = "unread_input": ray_in_data[100], ...``.
- crossings: ``40 crossings with no [[crossing]] entry:
  g_tile[1].u_tile.req_ray[4] (asynchronous) to u_matcher.answer_ray[9]
  (clk), g_tile[7].u_tile.stk_wdata[63] (asynchronous) to
  g_tile[7].u_stack_bank.u_macro.wd_in[63] (clk)``. These are the five
  outputs that the tile ties low (``req_ray[4]``, since a tile holds 16
  rays, and ``stk_wdata[63:60]``, which the stack word leaves zero), in
  eight tiles: the tile's view gives them their constant as a function
  and no clock arc.
- gatesim: every run on both netlists, from every start, stops at the
  first clock edge: ``[1000] %Error: rtu_descent.sv:517: Assertion failed
  in rtu_tb.dut.u_g_tile[6].u_tile.u_descent``. At the top the tiles are
  simulated as their RTL behind the top's netlist, whose reset
  synchronisers are plain flip-flops: from a random start the tiles leave
  reset for the first edges with random state, and the tile's assertions,
  which hold only for a state that a reset has set, fire. In the tile's
  own run the tile is the netlist, which carries no assertions, inside
  the top's RTL.
- macros: ``lef/rtu_tile: 11 differences from the LEF that the layout was
  made with: the obstructions on LVTN, ...``. The top's database keeps the
  tile master that its floorplan read from the placement-stage abstract,
  whose obstructions end at y = 87.503 um; the routed tile's LEF, which the
  routed stages name, reaches 87.881 um. Reading a LEF whose master already
  exists in the database does not replace it, so the top was routed
  against the smaller obstructions. The drop and LVS checks pass, and DRC
  on the merged GDS shows whether any top wire met a tile wire there.
- electrical: ``slew/func/SS: 73 pins over; worst _45844_/A1 0.683 ns (at
  most 0.32)``, and at TT and FF, in both modes.
- slack: ``setup/func/SS: -0.076398 ns (at least 0),
  u_intake.held_data[62]$_DFF_P_/QN to
  g_pair[3].u_ray_state_bank.u_macro/wd_in[9]; 60 of 14379 endpoints
  miss, by 0.9966 ns in all``; ``hold/func/FF: -0.019803 ns``, 32
  endpoints, on scan inputs (``u_regs.nodes_upper_plus[22]$_DFF_P_/SI``);
  ``hold/func/TT: -0.010707 ns``; ``hold/shift/SS: -0.05731 ns, axi_rst_n
  to u_axi_reset_sync.stage1_n$_DFF_P_/D`` and at TT and FF (-0.041 ns):
  the flow repairs hold in the functional mode only.
- equiv and rtl: ``macros: 16 of 6188 macro inputs differ from the
  synthesised netlist: g_tile[7].u_tile/scan_in[0], ...``: scan stitching
  puts the top's own segment ahead of each tile's first and third chain,
  so those tile inputs are rewired, which ``[[inserted]]`` lists for the
  top's ports only. rtl also: ``error registers: 8 of 4376 registers'
  next states are undecided, with differences elsewhere:
  u_intake.rays_in_flight[1], ...``.
- clocks: ``port_skew/func/SS/clk: 0.13477 ns (at most 0.05),
  u_merge.tmax_stage_data[19]$_DFF_P_/CLK at 0.6073, mean 0.4725; 37 of
  583 port registers over``, and at TT and FF.
- ir: ``drop/VDD: 2.1343 % (at most 2), 14.9 mV at g_tile[5].u_tile``;
  ``drop/VSS: 2.1901 % (at most 2)``.
- routing: ``rules/Metal_Spacing/M4: 4``, the four violations that the
  detailed route left.
- record: ``runs/signoff.csv has no row for rtu: run once with --record,
  and commit it``.

Passed, among others: lvs, drc (``the deck ran on 391 of the die's 1952
windows``, 226,639 markers in 17 rules that stock blocks break too, not
judged), parasitics, power (271.6 mW at TT on the workload run, 251.5 mW of
it in the tiles and SRAMs), sdc, constrained, exceptions, levels, bench,
coverage and mutants. The verdict line::

   SIGNOFF FAIL rtu (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, structure, crossings, macros, routing, ir, slack, clocks,
   electrical, record; open: goals; not applicable: frozen, antenna,
   rebuilt, faults

The run took 1 h 21 min on 14 jobs, 1 h 7 min of it in DRC.

Fixes to the configuration and the bench
----------------------------------------

Three of the failures were the project's own inputs, not the layout:

- The bench now switches assertions off at time 0 and on when the core
  reset port first rises (``$assertoff``, ``$asserton``; sign-off's own
  help says to judge no output before reset has acted).
- ``signoff/rtu.toml`` lists the constant outputs and unread inputs that
  the interface specification fixes (``leaf_data[63:45]``, node address
  bits 5:0, the OKAY responses; the eight low fraction bits of the
  origin and inverse direction, which the conversion to FP24 rounds
  toward zero; AXI address bits 1:0 and write data bits 5:1), and the
  tile's five tied outputs as static crossings.
- An ``[[inserted]]`` entry for the rewired tile scan inputs was refused:
  ``error run: [[inserted]] ports: g_tile*/scan_in* matches no port of the
  final netlist``. Those items stay open with a ``tool:`` reason.

``signoff run --only structure,crossings,equiv,gatesim`` with a trial copy
of the configuration, on the same final database::

   PASS  structure    7 of 7 items passed, 59 s
   PASS  crossings    6 of 6 items passed, 104 s
   PASS  gatesim      24 of 24 items passed, 438 s

ECO on the routed top
---------------------

A first trial repaired slew, setup and hold on the extracted wires of the
renamed database (21 buffers and 3 resizes for slew, 134 resizes for
setup to +5.1 ps, 97 hold buffers to +5.0 ps), placed the new cells, took
the wires off the 616 nets that they touched and ran the detailed router.
The router routed the whole top again instead of those nets (track
assignment of 219,267 vertical wires, against 222,566 in the full route)
and counted 97,619 violations at a tenth of its first iteration; it was
stopped. A detailed-route ECO that keeps the other wires was not found on
this machine's router.

The ECO stage therefore only swaps cells to a faster threshold-voltage
flavour of the same cell, which changes no outline or pin. Two findings
shaped it:

- Inside ``repair_timing``, the swap calls back into the global router,
  which crashed (``GRouteDbCbk::instItermsDirty``) unless an incremental
  global route had been started; once started, the router took the
  detailed wires off the nets of the swapped cells (220 nets without a
  wire, caught by the stage's own check). The stage now chooses the swaps
  in one session and writes them out (``12_eco_swaps.txt``), and a second
  stage, ``eco_apply``, makes them on the renamed database with
  ``swapMaster`` alone, which keeps the wires (a swap and a swap back in a
  scratch session left the net's wire in place).
- Faster cells speed short paths too. In the session's own timing (the
  extracted wires still annotated), the first choice of swaps lowered the
  hold slack of two cells on a path into an SRAM's write data, whose hold
  time is 50 ps, below the 5 ps margin. Each round now takes back every
  swap that lowers a cell's hold slack below the margin, keeps those
  cells, and lets the repair choose others (two taken back, then none).
  The reports of the first attempts (+1.3 ps setup, -48.8 and -44.7 ps
  hold) were read on databases whose swapped cells' nets had lost their
  wires, and say nothing about the swaps.

The stages' own lines in the build (``make top-gds top-views`` then made
the final database, GDS and views again from ``12_eco.odb``)::

   ECO start: WNS -76.4 ps, TNS -996.6 ps at SS, hold -19.8 ps at FF
   ECO round 1: 2 swaps taken back for hold; WNS 0.0 ps at SS, hold -19.8 ps at FF
   ECO round 2: 0 swaps taken back for hold; WNS 0.0 ps at SS, hold -19.8 ps at FF
   eco: 81 swaps chosen
   ECO apply: 81 cells swapped
   eco_apply: WNS 0.0 ps, TNS 0.0 ps at SS
   eco_apply: hold WNS -19.8 ps, TNS -133.7 ps at FF

The swaps leave hold as it was: the 32 hold misses are on scan inputs and
SRAM inputs that want added delay, which a swap cannot give without
slowing other paths. The ECO apply stage's report extracts and reads the
constraints again before it reports; with the constraints as first read,
the same report gave -110.0 ps, which is the port-budget fault described
above.

Second whole run, with the ECO stage
------------------------------------

``signoff run signoff/rtu.toml -j 11 --record`` started at 03:30 on the
final database made from ``12_eco.odb``, with the corrected bench and
configuration. Its first lines::

   PASS  structure    7 of 7 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 147 s
   PASS  bench        16 of 16 items passed, 192 s
   OPEN  electrical   7 of 13 items passed, 387 s
   FAIL  slack        31 of 37 items passed, 393 s
           fail pending/setup/func/SS: nothing fails under the pending row
             rtu:slack:setup/func/SS: remove the row

Setup at SS is met: the worst path, ``u_intake.held_data[222]`` into a
ray-state bank's write data, has 0.0000 ns of slack in ``setup.rpt``
(``setup_slack_ns`` 5e-05 in ``runs/signoff.csv``). The pending row for it
was therefore stale in this run and is removed; the hold and slew misses
are as in the first run. The rest of the run::

   OPEN  equiv        5 of 6 items passed, 432 s
   OPEN  macros       18 of 19 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 608 s
   PASS  power        4 of 4 items passed, 865 s
   OPEN  clocks       13 of 16 items passed, 890 s
   OPEN  rtl          4 of 6 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1546 s
   PASS  lvs          7 of 7 items passed, 1786 s
   OPEN  ir           0 of 2 items passed, 2530 s
   OPEN  routing      5 of 6 items passed, 2562 s
   PASS  drc          3 of 3 items passed, 4731 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rtu (not signed off): 20 passed; failed: slack; open: equiv,
   rtl, macros, routing, ir, clocks, electrical, goals; not applicable:
   frozen, antenna, rebuilt, faults, record

The one failure is the stale setup row. With it removed,
``signoff run signoff/rtu.toml --only slack`` on the same final database
gives ``OPEN  slack  31 of 36 items passed`` (``SIGNOFF PARTIAL``): every
miss of the top is now on the pending list. The run took 1 h 25 min on 11
jobs; its figures are the top's rows of ``runs/signoff.csv``.

The tile's checks that read the bench (``signoff run
signoff/rtu_tile.toml --only lock,design,bench,coverage,mutants``) pass
with the changed bench: bench 15 of 15, coverage, mutants.

The project's own checks on the final top
-----------------------------------------

Run beside the second whole run, on the final databases and netlists of
both levels (``make check-final check-spine check-scan-paths scan-flush
test-xcheck``, then ``make check-flat``, which reads the second run's
netlist and extracted parasitics of the top and the tile's sign-off
ones)::

   Die 609.552 x 317.520 um, core utilization 62.8%, SLVT 12.0% of 36334 cells
   FLOORPLAN CHECK PASSED   (both levels)
   SPINE TRACKS CHECK PASSED
   PASS: every scan input reaches only SI pins enabled by scan_en
   SCAN FLUSH PASS: rtu_tile, 4 chains, 9123 scan flops, 10 s
   SCAN FLUSH PASS: rtu, 16 chains, 77324 scan flops, 381 s
   XCHECK PASS rtu_tile
   XCHECK PASS rtu

Flat timing and insertion delay at SS (one sta session, both netlists,
every instance's extracted SPEF)::

   clk insertion delay at SS (ps)   Sinks      Min     Mean      Max
     top                             4238    304.6    472.2    607.4
     g_tile[0].u_tile ... g_tile[7]  9123    500.1 to 532.7 (min), 540.1 to 572.7 (max)
     all                            77222    304.6    525.6    607.4
   Earliest sinks: g_tile[1].u_stack_bank.u_macro/clk 304.6, g_tile[0].u_stack_bank.u_macro/clk 326.5
   Latest sinks: u_merge.tile_tmax_ray[1]$_DFF_P_/CLK 607.4, u_merge.tmax_stage_data[19] 607.3

   Tiles at SS: worst setup slack and insertion delay (ps)
     Tile                 Crossbar                 Pop loop                      Min     Mean      Max
     g_tile[0].u_tile     -53.3 crossbar in        +138.0 pop read data        500.1    518.2    540.1
     g_tile[1].u_tile     -46.8 crossbar in        +138.0 pop read data        510.5    528.6    550.5
     g_tile[2].u_tile     -59.2 crossbar in        +138.0 pop read data        502.0    520.1    542.0
     g_tile[3].u_tile     -68.4 crossbar in        +138.0 pop read data        512.5    530.7    552.5
     g_tile[4].u_tile     -56.2 crossbar in        +138.0 pop read data        502.1    520.2    542.1
     g_tile[5].u_tile     -47.6 crossbar in        +138.0 pop read data        532.7    550.8    572.7
     g_tile[6].u_tile     -4.9 crossbar in         +138.0 pop read data        501.1    519.2    541.1
     g_tile[7].u_tile     -71.1 crossbar in        +138.0 pop read data        523.7    541.9    563.7
   Worst setup path at SS: -71.1 ps, u_xbar.lane_source[70]$_SDFFE_PN0P_/QN
     -> g_tile[7].u_tile/xbar_data_q[13]$_DFF_P_/D
   FAIL: insertion delay, max is 607.4 ps, limit at most 595 ps
   FAIL: skew is 302.7 ps, limit at most 100 ps
   FAIL: setup WNS is -71.1 ps, limit at least 0 ps
   setup TNS -3515.3 ps

Flat, the top misses setup by 71.1 ps on the crossbar paths into the tiles
that the tile's Liberty view (scalar constraints, no input slew limit)
times as met; the skew (302.7 ps) and the latest sink (607.4 ps, the
merge unit's registers) miss as on the global-route estimates.

At FF::

   Worst hold path at FF: -19.8 ps, u_intake.held_data[151]$_DFF_P_/QN
     -> u_regs.nodes_upper_plus[22]$_DFF_P_/SI
   Tiles' worst hold: +13.3 to +54.7 ps on crossbar paths, +11.4 to +11.6 ps
     on the pop request
   insertion delay at FF 421.8 ps latest, mean 371.1 ps, skew 221.1 ps
   FLAT TIMING CHECK FAILED: 1 findings (hold WNS)

Flat hold equals sign-off's own worst hold at FF (the same scan input in
the top); inside the tiles it holds by at least 11.4 ps.

The drop split (``make check-ir-split``), on both levels' sign-off
reports, after ``scripts/check_ir_split.py`` learned to read a check that
is open (failed, and on the pending list) as measured::

   Level          Drop      Drop  Limit          Result
   rtu_tile     0.176%   1.23 mV  at most 1.0%   pass
   rtu          2.190%  15.33 mV  at most 2.0%   fail
   sum          2.366%            3.0% in all
   IR SPLIT CHECK FAILED: 1 findings

Open
----

- Hold (-19.8 ps at FF on scan inputs; -57.3 ps in the shift mode), slew
  (73 pins), the four spacing violations: buffers on the routed top need
  a detailed-route ECO that keeps the other wires, or a rebuild that
  reaches the detailed route with them met (shift-mode hold in the
  repairs, room between back-to-back stack banks).
- Flat timing into the tiles (-71.1 ps): a slew limit on the tile view's
  inputs, which changes the views that the top reads from its clock tree
  on.
- Flat skew (302.7 ps) and the latest sink (607.4 ps), and the top's port
  skew (134.8 ps against 50 ps).
- Drop at the top (2.190% against 2%) at the south row's tiles.
- The tile's LEF: the top must read the routed tile's LEF from its
  floorplan on.
- The names stage belongs right after the clock tree, and the
  detailed-route stage's report should read the constraints again after
  extraction.
- The extraction lines of the two ECO stages repeat those of the stage
  report (``duplicates``); they are to be shared at the next rebuild of
  the top, since moving them now changes the stages' keys.

