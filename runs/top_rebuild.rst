Top rebuild
===========

The top's first whole ``signoff run`` (``runs/top_full_route.rst``) left
setup met only with an ECO stage, and hold, slew, port skew, drop, four M4
spacing violations, the tile's LEF, flat timing into the tiles and flat
clock skew open. This pass builds the top again from its synthesis with
the inputs that those misses called for, on a tile built again from its
synthesis on the same stage keys. The build ran on this machine from an
empty build folder; stage keys are those of commit ``a1d165e``, which
differs from ``0359fbc`` in the Makefile's CI targets and in the top's
route-repair script (below).

Changes and their causes
------------------------

Each change goes back to a miss of the earlier build
(``runs/top_full_route.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - The top reads the routed tile's views from its floorplan on, and
       synthesis alone reads the placement-stage abstract
     - A database keeps the first LEF master that it reads, so the top
       kept the abstract's outline (obstructions to y = 87.503 um, against
       87.881 um routed); sign-off's macros check failed on it
   * - Every input that the tile's views time gets a ``max_transition``
       of 50 ps
     - The views' setup and hold are scalars at the port driver's slew;
       lanes reached the tile pins at up to 450 ps, and flat timing read
       -71.1 ps where sign-off read the views as met
   * - The clock-tree stage turns each top scan chain so that the
       ``scan_in`` port feeds its tile as in the RTL
     - Equivalence takes a tile's pins as compare points, and 16 tile scan
       inputs fed from the top's own flops differed from the RTL
   * - The clock-tree stage renames clock nets that bear their buffers'
       names
     - Until the names stage after the detailed route, a SPEF written and
       read back found no net of those names, and the detailed route's
       report read the tile clock tree without wires
   * - The repair on the global routes keeps 20% margins on slew and
       capacitance and 15 ps on hold, and repairs the reset ports' hold
       as the shift mode times it
     - Extracted, the routed top read 73 pins over the slew limit where
       the estimate read none, hold at FF 23 ps worse than the estimate,
       and -57.3 ps on ``axi_rst_n`` in the shift mode, which the
       functional-mode repair never saw
   * - The stack banks of a tile pair stand 2.16 um apart
     - Back to back, the lower bank's top read-data pin broke the M4
       spacing to the upper bank: the four violations that 47 router
       iterations did not clear
   * - M7 straps every 5.4 um, and the feed points follow them
     - The drop reached 2.19% at the south row's tiles against the top's
       2%
   * - The register tree gives each leaf cluster to the nearer branch
       (``-clustering_unbalance_ratio 1.0``)
     - See the clock-tree trial below

Clock-tree trial
----------------

On the earlier build's placed top, the tree builder's default cap (0.6
of a split's clusters per branch) gave the clusters beside the ``tmax``
ports at the east edge to a branch in the west half, over 300 um away.
A trial of the clock-tree stage with the cap at 1.0 read, at SS (register
clock arrival from the ``clk`` port, ps)::

   clustering cap   min     mean    max     CTS WNS   CTS hold
   0.6 (default)    465.1   514.5   642.8   -23.6     +4.1
   1.0              476.6   526.6   563.7   -7.3      +4.7

The SRAMs stay four levels up the register tree: with two levels they
fell within the registers' spread at the clock-tree stage of the earlier
build, and that stage's WNS went from -23.6 to -57.8 ps.

The tile again
--------------

``make -j2 tile-views tile-gds top-synth`` built the tile from its
synthesis to GDS and views (12 threads in the detailed route), with the
top's synthesis beside it, in 1 h 14 min. The flow's figures repeat those
of ``runs/scan_rebuild.rst`` to the tenth of a picosecond (setup at SS,
hold at FF)::

   global_route: WNS 2.9 ps, TNS 0.0 ps at SS
   global_route: hold WNS 9.6 ps, TNS 0.0 ps at FF
   detail_route: WNS 0.3 ps, TNS 0.0 ps at SS
   detail_route: hold WNS 4.0 ps, TNS 0.0 ps at FF

The detailed route reached no violations in seven iterations (15,962,
2,060, 1,522, 29, 18, 14, then 0). The tile's whole run, ``signoff run
signoff/rtu_tile.toml -j 8 --record`` (13 min), is the first on the bench
that switches assertions on when the core reset port first rises, and
passes; its figures equal the tile's rows of ``runs/signoff.csv``::

   PASS  gatesim      24 of 24 items passed, 680 s
   PASS  mutants      2 of 2 items passed, 780 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_nodes_per_cycle=1.9168 ... power_mw=16.678 period_ns=1 setup_slack_ns=0.000328 hold_slack_ns=0.003982 timed_endpoints=37082 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS rtu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top to its global route
---------------------------

``make top-reroute`` (4 threads) then built the top from its floorplan on
the routed tile's views. Its first try stopped in the route-repair
stage, on ``reset_path``, a command that OpenSTA does not have; the stage
now puts the reset ports' hold check back with
``unset_path_exceptions -hold``, and ``make top-reroute`` went on from the
route repair (commit ``a1d165e``). On the global-routed top that check
read -37.6 ps on ``axi_rst_n`` and -10.8 ps on ``rst_n`` at FF before
the repair; the repair, with its 15 ps margin, started from -52.8 ps and
inserted 3 hold buffers::

   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |       7 |       0 |            0 |    +0.0% | -52.780 | -71.605 | u_axi_reset_sync.stage1_n$_DFF_P_/D
       final |       7 |       3 |            0 |    +0.0% |  15.054 |   0.000 | u_matcher.sample_q[3]$_DFF_P_/SI

The flow's own figures at each stage (setup at SS, hold at FF; each
stage's ``.summary``), against the earlier build's where its records give
them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS / TNS (ps)
     - Hold (ps)
     - Earlier build: WNS / hold (ps)
   * - global placement
     - 36,345
     - -116.5 / -3,821.4
     - -37.1
     -
   * - detailed placement
     - 36,269
     - -17.0 / -76.4
     - -37.1
     -
   * - clock tree
     - 39,674
     - -55.4 / -615.7
     - +14.2
     - -23.6 / +4.1
   * - global route
     - 39,674
     - -74.8 / -2,881.2
     - -9.4
     - -65.9 / -26.4
   * - route repair
     - 40,916
     - -31.9 / -367.5
     - +13.5
     - -61.5 / +4.9
   * - tile clock delay
     - 40,918
     - -8.8 / -24.8
     - +13.5
     - -17.5 / +4.9
   * - second repair
     - 40,929
     - +1.3 / 0
     - +15.1
     - -17.6 / +5.0
   * - full reroute
     - 40,929
     - -34.3 / -436.0
     - +12.3
     - -27.8 / +3.4

The clock-tree stage's worst paths run from ``u_intake.held_data`` to the
write data of ``g_pair[3]``'s ray-state bank, whose clock pin hangs four
levels up the register tree (407.3 ps against 557.2 ps at the launching
flop), across about 400 um of buffered wire; the route repair mends
them. From the global route on, the worst paths are crossbar lanes from a
node bank into a tile (``g_node_bank[7]`` to ``g_tile[4]`` at -74.8 ps).
The tile clock delay stage then moves the tiles' clock by up to two
stages, as in the earlier build::

   Tile clock delay stages 0: worst setup into the tiles -31.9 ps, out of them 82.7 ps
   Tile clock delay stages 1: worst setup into the tiles -9.0 ps, out of them 56.6 ps
   Tile clock delay stages 2: worst setup into the tiles 12.1 ps, out of them 33.0 ps

The second repair met setup (+1.3 ps), and the full reroute, which routes
every net again and repairs nothing, lost 35.6 ps of it: its worst path
is again a lane, ``g_node_bank[0]`` to ``g_tile[4]``, where a ``BUFx2``
drives six loads over 143.3 ps. The reroute's final table, with no
overflow on any layer (33 min 36 s)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2270514        443838           19.55%             0 /  0 /  0
   M3             2717785        461732           16.99%             0 /  0 /  0
   M4             2382048        340497           14.29%             0 /  0 /  0
   M5             2478088        292329           11.80%             0 /  0 /  0
   M6             2847903        631992           22.19%             0 /  0 /  0
   M7             3617908        125432            3.47%             0 /  0 /  0
   Total         16314246       2295820           14.07%             0 /  0 /  0

Route guides against free tracks (``scripts/guide_use.py``)::

   10_global_route.odb
   M4 (horizontal, 11.9 tracks a gcell of 0.570 x 0.570 um): 52905 guides; gcells at 90% or more 2268, at 100% or more 1116 of 595433
   M6 (horizontal, 8.9 tracks a gcell of 0.570 x 0.570 um): 24585 guides; gcells at 90% or more 5920, at 100% or more 4999 of 595433
   10_reroute.odb
   M4 (horizontal, 11.9 tracks a gcell of 0.570 x 0.570 um): 51704 guides; gcells at 90% or more 1999, at 100% or more 917 of 595433
   M6 (horizontal, 8.9 tracks a gcell of 0.570 x 0.570 um): 20840 guides; gcells at 90% or more 4689, at 100% or more 3685 of 595433

Full M6 gcells after the reroute: 3,685, against 4,522 in the earlier
build. The fullest M6 windows lie in the middle of the macro row
(x 296 to 342 um, y 102 to 125 um, and y 194 to 205 um). With no overflow and the second
repair's timing met, the detailed route was started on the reroute's
database (14 threads).

Detailed route, ECO and final database
--------------------------------------

``make top-gds top-views`` routed the reroute's database in detail (14
threads, 54 min 52 s) to no violations in eleven iterations, where the
earlier build ended with four M4 spacing violations after 60::

   violations after each iteration: 28,273  7,308  6,402  525  142  53  40  40  2  1  0

The stages after it, each on the extracted wires (setup at SS, hold at
FF)::

   names: WNS -61.5 ps, TNS -1564.9 ps at SS
   names: hold WNS -41.6 ps, TNS -308.7 ps at FF
   names: 0 nets renamed apart from instances of the same name
   eco: 169 swaps chosen; WNS -42.6 ps at SS, hold -41.6 ps at FF, as this session reads them after its swaps
   eco_apply: WNS -42.6 ps, TNS -42.9 ps at SS
   gds: 176167528 bytes

The global routes of the reroute read -34.3 ps and +12.3 ps; extracted,
the top reads 27.2 ps worse in setup and 53.9 ps worse in hold. The worst
setup paths are again ``u_intake.held_data`` into ``g_pair[3]``'s
ray-state bank, with slews of 100 to 140 ps on its long buffered wire;
the worst hold path is a scan link inside ``u_fill``, whose capture clock
arrives 90.3 ps after its launch clock at FF. Where the extracted top
loses against the estimate was not traced.

.. image:: images/rtu_rebuild.png

The routed top (``scripts/layout_image.py build/rtu/final.odb``): tiles
green, SRAMs orange, standard cells blue, pins red.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/rtu.toml -j 11 --record`` on the final database
(33 min 41 s; its figures are the top's rows of ``runs/signoff.csv``)::

   PASS  equiv        6 of 6 items passed, 122 s
   OPEN  electrical   7 of 13 items passed, 196 s
   FAIL  slack        29 of 36 items passed, 196 s
           fail setup/func/SS: -0.04255 ns (at least 0), u_intake.held_data[184]$_DFF_P_/QN to g_pair[3].u_ray_state_bank.u_macro/wd_in[109]; 3 of 14379 endpoints miss, by 0.04291 ns in all
           fail hold/func/FF: -0.041573 ns (at least 0), u_fill.g_entry[0].g_beat[1].stored[58]$_DFF_P_/QN to u_fill.response_data[51]$_DFF_P_/SI; 82 of 14375 endpoints miss, by 0.4049 ns in all [open: ...]
   FAIL  clocks       16 of 17 items passed, 388 s
           fail pending/port_skew/*: nothing fails under the pending row rtu:clocks:port_skew/*: remove the row
   FAIL  macros       19 of 20 items passed, 406 s
           fail pending/lef/rtu_tile: nothing fails under the pending row rtu:macros:lef/rtu_tile: remove the row
   FAIL  rtl          7 of 8 items passed, 506 s
           fail pending/registers: nothing fails under the pending row rtu:rtl:registers: remove the row
           note: nothing fails under the pending row rtu:rtl:macros in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          7 of 7 items passed, 738 s
   FAIL  routing      6 of 7 items passed, 858 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row rtu:routing:rules/Metal_Spacing/M4: remove the row
   FAIL  ir           2 of 3 items passed, 1135 s
           fail pending/drop/*: nothing fails under the pending row rtu:ir:drop/*: remove the row
   PASS  drc          3 of 3 items passed, 2016 s
   SIGNOFF FAIL rtu (not signed off): 21 passed; failed: rtl, macros, routing, ir, slack, clocks; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Every failure but setup is a pending row that the rebuild made stale:

- equiv and rtl pass with the chains turned, so the two ``tool:`` rows
  for the rewired tile scan inputs and the row for the undecided
  registers are removed (5 of 19,452 compare points still rest on
  random cycles, which the check notes);
- port skew passes at every corner (36.8 ps at SS against 50);
- the top's database holds the routed tile's LEF;
- the detailed route leaves no M4 spacing violation;
- the drop is 1.455% on VDD and 1.509% on VSS against the top's 2%.

Setup misses by 42.6 ps at SS on three endpoints, which now has a row of
its own. Hold misses by 41.6 ps at FF on scan links (the reset ports'
shift-mode hold is met), and 67 pins exceed the slew limit at SS: seven
of them, up to 1,362 ps, on the net of ``scan_mode``'s inverter, which
no repair sees because both modes hold ``scan_mode`` at a constant (the
tile's placement stage lifts that case analysis for ``scan_en``; the
top's stages do not yet), and the rest up to 471 ps. Those rows were
rewritten with the new figures.

With the list updated, ``signoff run signoff/rtu.toml -j 14 --only
slack,electrical,clocks,macros,rtl,routing,ir`` on the same database
(its own ``--out``) read::

   OPEN  electrical   7 of 13 items passed, 150 s
   OPEN  slack        29 of 36 items passed, 151 s
   PASS  rtl          7 of 7 items passed, 159 s
   PASS  macros       19 of 19 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 405 s
   PASS  routing      6 of 6 items passed, 815 s
   PASS  ir           2 of 2 items passed, 978 s
   SIGNOFF PARTIAL rtu (not signed off): 5 passed; open: slack, electrical; not run: ...

The whole run has not been repeated on the updated list.

Project checks
--------------

``make check-ir-split`` passes (tile 0.176%, top 1.509%, 1.685% in
all). ``make check-final`` passes on both final databases (tile core
utilization 65.3%, SLVT 8.5% of 45,809 cells; top SLVT 11.7% of 40,929
cells, die aspect 1.920, widest channel 11.664 um).

``make scan-flush check-scan-paths check-spine`` passes on the rebuilt
final netlists (5 min 52 s)::

   SCAN FLUSH PASS: rtu_tile, 4 chains, 9123 scan flops, 51 s
   SCAN FLUSH PASS: rtu, 16 chains, 77324 scan flops, 280 s
   PASS: every scan input reaches only SI pins enabled by scan_en
   SPINE TRACKS CHECK PASSED

``make check-flat`` read the tile's netlist from a file written from the
tile's sign-off layout database with the same physical-only cells left
out, since the tile's sign-off folder held no ``layout/final.v`` after
its run, and the tile's netlist from the flow's final stage did not link
(a module missing). At SS::

   Tiles at SS: worst setup slack and insertion delay (ps)
     Tile                 Crossbar                 Pop loop                      Min     Mean      Max
     g_tile[0].u_tile     -12.3 crossbar in        +138.0 pop read data        496.2    514.3    536.2
     g_tile[1].u_tile     -6.8 crossbar in         +138.0 pop read data        516.0    534.2    556.0
     g_tile[2].u_tile     +16.0 crossbar in        +138.0 pop read data        501.6    519.7    541.6
     g_tile[3].u_tile     -10.8 crossbar in        +138.0 pop read data        514.3    532.5    554.3
     g_tile[4].u_tile     -12.8 crossbar in        +138.0 pop read data        493.4    511.6    533.4
     g_tile[5].u_tile     +8.2 crossbar in         +138.0 pop read data        508.5    526.7    548.5
     g_tile[6].u_tile     -5.6 crossbar in         +138.0 pop read data        513.4    531.5    553.4
     g_tile[7].u_tile     +16.0 crossbar in        +138.0 pop read data        522.3    540.4    562.3
   Worst setup path at SS: -344.7 ps, scan_in[10] -> g_tile[2].u_tile/u_descent.write_owner[25]$_DFF_P_/SI
     insertion delay, max             562.3 ps  at most 595 ps   pass
     skew                             286.7 ps  at most 100 ps   fail
     insertion delay, mean            524.3 ps
     setup WNS                       -344.7 ps  at least 0 ps    fail

The crossbar lanes into the tiles read -12.8 ps at worst, against -71.1
ps in the earlier build: the 50 ps slew limit on the tile inputs works.
The latest sink is now within 595 ps. The skew stays at 286.7 ps because
the SRAMs come early (275.6 ps for ``g_tile[1]``'s stack bank). The new
worst path runs from the ``scan_in[10]`` port to SI pins inside
``g_tile[2]``: the constraints cut the tile scan inputs with
``set_false_path -to`` the tile pins, which in a flat session are
hierarchical pins and are not cut, and since the chains were turned a
port feeds those pins over about 800 ps of buffered wire. Sign-off's
shift mode, which times these paths with the scan budgets, passes setup.
At FF the flat check reads -41.6 ps hold, the scan link that sign-off
names; inside the tiles hold is met by at least 11.5 ps on the pop
paths, and a crossbar path into ``g_tile[3]`` reads -2.0 ps.

Next steps
----------

- Lift the case analysis on ``scan_mode`` (and ``scan_en``) for the
  top's design repair, as the tile's placement stage does for
  ``scan_en``.
- Find where the extracted top loses hold against the global routes
  (53.9 ps), and repair hold on the routed top as an ECO stage.
- The flat check needs the tile scan inputs cut as through-points.
- Setup into ``g_pair[3]``'s ray-state bank: the SRAM clock pins hang
  four levels up the tree; the ECO stage takes the path from -61.5 to
  -42.6 ps.
