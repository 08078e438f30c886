Both levels laid out again with the tracker's t-max compare
===========================================================

The tile's tracker compared a t-max update with the ray's stored t-max
while the update of the cycle before was still pending, so of two updates
for one ray in consecutive cycles the second stayed even when it was the
larger (commit ``b2fcee2``). The bench's ``tmax`` run now ends with that
input on the ``tmax_pair`` case and fails on the tracker before the mend
(commit ``35cba55``)::

   BENCH FAIL t-max pair: leaf request 1 of slot 0 at edge 10160 is 0x0000000400180400,
   which only t-max 0x40000000 allows; after updates 0x3f800000 and 0x40000000 at
   edges 10094 and 10095 the ray must keep 0x3f800000

The tile was laid out again in its fixed outline, and the top is built
again on it. With the same build the flow gained:

- a hold margin of 13 ps on the tile clock pins in the route repairs and
  the timing ECO (8 ps before), the SS share of the tiles' derated clock
  latency, since hold is a target at SS too;
- a flat check run for hold at SS (``make check-flat-slow-hold``);
- ``make signoff`` from an empty build folder, which stopped at once on the
  hand-off's copies before.

The build is one ``make -j2 signoff`` from an empty build folder on the
sources of commit ``68e9add`` (stage keys; later commits change no stage
input), each stage on 4 threads, the tile's detailed route on 12 and the
top's on 14.

Tile
----

Synthesis to GDS and views took 64 minutes, 45 of them in the detailed
route (7 iterations: 15,280, 2,141, 1,510, 58, 2, 2, then 0 violations).
The flow's figures against the tile of ``runs/top_rebuild.rst``:

.. list-table::
   :header-rows: 1

   * - Stage
     - This build
     - Earlier build
   * - synthesis
     - 40,860 cells
     - 40,413 cells
   * - detailed placement
     - 40,056 cells, +50.0 ps, hold -0.2 ps
     - 39,533 cells
   * - global route
     - 46,025 cells, +1.2 ps, hold +9.9 ps
     - 45,809 cells, +2.9 ps, hold +9.6 ps
   * - detailed route
     - +5.5 ps, hold +5.1 ps
     - +0.3 ps, hold +4.0 ps

The whole sign-off run, ``signoff run signoff/rtu_tile.toml -j 8 --record``
(14 min), passes; its figures are the tile's rows of ``runs/signoff.csv``::

   PASS  slack        30 of 30 items passed, 95 s
   PASS  bench        15 of 15 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 727 s
   PASS  drc          3 of 3 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 835 s
   figures: ... setup_slack_ns=0.005474 hold_slack_ns=0.005147 power_mw=16.701 ...
   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The same run with the release bars, ``signoff run signoff/rtu_tile.toml -j 8
--release`` (12 min), passes as well::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS is +5.5 ps (``u_box_tester.started[1]`` to the subtractor's
``small_q[2]``), hold +5.1 ps at FF and +11.3 ps at SS. The mean register
clock arrival is 251.7 ps at SS (245.1 ps before), and the largest port
register deviation 8.7 ps. Static drop is 0.122% on VDD and 0.128% on VSS.

.. image:: images/rtu_tile_tmax.png

Top
---

The top's synthesis ran beside the tile (28,592 cells, as in the earlier
build, since the top's RTL is unchanged), and its layout stages started on
the routed tile's views. The flow's own figures at each stage (setup at
SS, hold at FF, from each stage's ``.summary``), against the build of
``runs/top_read_registers.rst`` on the tile before the mend:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS / TNS (ps)
     - Hold (ps)
     - Earlier build: WNS / hold (ps)
   * - global placement
     - 38,726
     - -43.6 / -695.0
     - -27.4
     - -47.2 / -37.1
   * - detailed placement
     - 38,731
     - -4.3 / -5.8
     - -27.4
     - +0.8 / -37.1
   * - clock tree
     - 43,814
     - -1.2 / -1.2
     - +7.7
     - -2.1 / +14.7
   * - global route (61 min)
     - 43,814
     - -60.8 / -3,191.9
     - -68.7
     - -77.4 / -60.8
   * - route repair
     - 45,640
     - -93.3 / -712.8
     - -1.5
     - -63.2 / +10.2
   * - tile clock delay
     - 45,644
     - -19.4 / -68.8
     - -1.4
     - -34.1 / +10.2
   * - second repair
     - 45,710
     - +0.1 / 0
     - +13.8
     - -26.4 / +15.0
   * - full reroute (62 min)
     - 45,710
     - -37.1 / -441.5
     - +7.4
     - -29.1 / +5.9
   * - detailed route (58 min, 14 threads)
     - 45,710
     - -87.2 / -5,336.0
     - -14.8
     - -95.4 / -12.1
   * - threshold-voltage ECO (124 swaps)
     - 45,710
     - +0.6 / 0
     - -14.8
     - not reached

The global route needed 30 extra iterations and ends with no overflow
(M6 at 22.9% of its resource). Route guides against free tracks
(``scripts/guide_use.py``) on its database::

   M4: 63526 guides; gcells at 90% or more 3284, at 100% or more 1789 of 595433
   M6: 32556 guides; gcells at 90% or more 7576, at 100% or more 6453 of 595433

On the full reroute of the repaired netlist (28 extra iterations, no
overflow) the same count reads::

   M4: 61604 guides; gcells at 90% or more 2833, at 100% or more 1448 of 595433
   M6: 27278 guides; gcells at 90% or more 5426, at 100% or more 4401 of 595433

against 4,563 full M6 gcells on the earlier build's reroute. The full M6 gcells lie again over the middle node banks (x 296 to 342 um,
y 102 to 205 um). The first route repair inserted 950 buffers on 760 nets
for long wires and slew, and its setup repair ended at -93.3 ps, behind
the tiles' clock pins; the tile clock delay stage and the second repair
then met setup and hold on the global routes, with the hold margin on the
tile clock pins at 13 ps.

The read registers of banks 0, 1, 2, 6 and 7 lie 182.1, 151.5, 42.3,
182.2 and 152.4 um from their SRAMs in this placement (``make
check-floorplan-top``, limit 20 um), as in the earlier build.

Flat timing on the global routes
--------------------------------

Before the detailed route, the flat check was run on the second repair's
database with the global router's parasitic estimate (``placed_views.tcl``
with ``estimate_parasitics -global_routing``, a copy outside the tree) and
the tile's sign-off views, once for each of its three runs. These are
estimates, not sign-off figures::

   clk insertion delay at SS (ps)
     Group                  Sinks      Min     Mean      Max
     top                     5398    439.8    495.7    534.9
     g_tile[1].u_tile        9123    524.9    552.3    577.0
     all                    78382    439.8    542.1    577.0
   FAIL: skew is 137.2 ps, limit at most 100 ps
   FAIL: setup WNS is -39.8 ps, limit at least 0 ps    (done_ready -> u_merge.done_id[25])
   hold WNS at SS  16.9 ps   (inside g_tile[1], tracker scan input)
   hold WNS at FF   6.8 ps   (inside g_tile[1], tracker scan input)

The skew is 137.2 ps against 285.7 ps on the previous RTL's final top.
Each tile's own registers spread over about 52 ps (511 to 577 ps), and the
top's earliest sinks (``u_matcher.answer_addr``, ``u_intake``,
``u_merge.release_valid`` and ``g_node_bank[4]``'s SRAM at 440 to 448
ps) come 95 ps before the top's latest. The timing ECO's skew step, which
brings early sinks to within 40 ps of the registers' mean, has not run on
this build.

The flat setup miss is a port path. The constraints set the port budgets
from the mean clock arrival of the level (``at_mean_arrival``), and flat
that mean takes in the tiles' 72,984 registers, whose arrival is about 47
ps later than the top's own, so ``done_ready``'s budget starts at a tile
register's clock pin (578.9 ps). Sign-off of the top reads the tiles as
macros, whose internal registers do not enter that mean. Every
crossbar and pop-loop group of every tile meets setup (+10.4 ps at worst,
``g_tile[4]``'s requests into the matcher) and hold at both corners
(+39.7 ps at SS, +11.0 ps at FF at worst, the pop request into each
tile's stack bank).

Detailed route and what remains
-------------------------------

On the full reroute the detailed route reached no violations in nine
iterations (58 min on 14 threads, against 14 iterations and 80 min in the
earlier build)::

   violations after each iteration: 28,495  6,993  5,596  595  222  68  25  25  0

Its own report reads -87.2 ps WNS and -5,336.0 ps TNS at SS, the worst
path inside the matcher (``u_matcher.sample_q[27]`` to ``draft_q[1]``),
and -14.8 ps of hold at FF (``u_intake.held_data``). The
threshold-voltage ECO chose 124 swaps, after which its session reads +0.6
ps at SS with hold unchanged.

Timing ECO rounds
-----------------

The build stopped with the session during the first round's route and
was continued by ``make signoff`` from the stages that the build folder
held. The second round's detailed route then stopped 5 minutes in with
DRT-1231 (``u_matcher.draft_q[63]/SI`` without an access point), on a net
that kept its old wire. The rounds now write the nets of such pins to an
access file and run again in a new session that takes those wires off
too (commit ``68975e7``); since their script changed, both rounds ran
again. The first round gave the same figures as before. Each round's
summary::

   round 1  start     +0.6 ps, hold -14.8 ps, 119 slew or capacitance misses
            repaired  +7.1 ps, hold +8.0 ps, none (54 long-wire, 32 slew, 18 setup, 4 hold buffers, 24 resized)
            routed    -75.3 ps WNS, -480.9 ps TNS, hold -5.8 ps, 47 misses (39 min; router 5,519 470 338 8 3 0)
   round 2  repaired  +10.2 ps, hold +8.0 ps, none (17 long-wire buffers, 31 cells added, 12 resized)
            run 1     DRT-1231 on net _00522_ after 9 min
            routed    -48.8 ps WNS, -630.1 ps TNS, hold +5.7 ps, 23 misses (34 min; router 2,261 217 162 0)

Each round meets setup in its own session and misses once its nets are
routed. The worst path after the second round runs from ``g_tile[4]``'s
``req_fetch`` into ``u_matcher.fetch_next[4]`` through an AOI211x1 that
drives 16.4 fF of routed wire at a 253 ps slew; the second round's setup
repair moved that path from -38.0 to +10.4 ps by resizing and swapping
pins beside it, and the routed path came back with the same cells and the
same wire. A net that a repair touches loses its extracted wire and is
estimated from placement, which reads short of the routed wire here. A
probe of a third round that estimated from the global routes instead
(``estimate_parasitics -global_routing`` under the extracted wires, a
copy of the stage outside the tree, on the final database) stopped at
once with a floating-point signal inside the legaliser of
``insert_buffer`` at the SRAM skew step; it was not pursued.

Sign-off of the top
-------------------

``make signoff`` ran the whole ``signoff run`` of both levels. The tile
passed again. The top (commit ``68975e7`` with the pending list of this
record's commit) read ``SIGNOFF FAIL rtu``: 25 checks passed, among them
DRC (2,927 s), LVS, IR drop, routing, gate-level simulation, equivalence,
crossings, bench, coverage and mutants; it failed on::

   slack        setup/func/SS  -48.8 ps, 29 of 16,707 endpoints, -630.1 ps in all
                               g_tile[4].u_tile/req_fetch -> u_matcher.fetch_next[4]
   electrical   slew at SS, TT and FF in both modes: 14, 10 and 9 pins over 320 ps,
                long_wire_145354/A 523.8 ps at SS, _31084_/C1 336.7 ps
   clocks       port_skew/func/SS/clk 66.5 ps (at most 50), u_intake.held_data[140]
                at 416.0 ps against a mean of 482.5 ps, 174 of 566 over; at TT 54.5 ps
                clock slew at TT 70.9 ps (at most 60), g_node_bank[1].u_read.read_data[3]
   record       figures of the previous RTL's top (renewed with --record afterwards)
   goals        1.921 node tests a cycle (open)

Hold at FF is +5.7 ps, power 274.9 mW, wire 1.3755 m, cell area 6,613.9
um2, IR drop 1.517% of the top's supply (``make check-ir-split``: sum
with the tile's 1.645% against 3%). Each miss stands in the pending list
with its figure, mode and corner.

Project checks on the final databases
-------------------------------------

- ``check-final``: every target but the read registers (182.1, 151.5,
  42.3, 182.2 and 152.4 um from their SRAMs against 20 um); SLVT 7.5%,
  utilization 63.4%, 45,926 cells.
- ``scan-flush``: passed at both levels (16 chains and 78,484 scan flops
  at the top); ``check-scan-paths`` passed; ``check-spine`` passed;
  ``check-ir-split`` passed; ``test-xcheck`` passed.
- ``check-flat`` on extracted parasitics::

     clk insertion delay at SS (ps)
       top                     5398    416.0    482.6    545.8
       g_tile[1].u_tile        9123    558.9    586.4    611.0
       all                    78382    416.0    557.7    611.0
     FAIL: insertion delay, max is 611.0 ps, limit at most 595 ps
     FAIL: skew is 195.0 ps, limit at most 100 ps
     FAIL: setup WNS is -64.8 ps (done_ready -> u_merge.done_id[7]), TNS -3,808.2 ps
     g_tile[4] crossbar out -51.9 ps; every other tile group met
     hold at SS +16.9 ps (pass)
     hold at FF -1.1 ps (u_xbar.rs_valid[0] -> g_tile[0] rs_valid_q), FAIL
     clk insertion delay at FF: 268.7 to 430.2 ps, skew 161.5 ps

  The skew grew from 137.2 ps on the global-route estimate to 195.0 ps:
  the top's earliest port registers (``u_intake``) sit at 416 ps, and the
  tiles' latest registers at 611 ps.

The flat table (``make flat-table``, 7 min 47 s) was made again from these
databases at commit ``e2f7014``: its worst setup row is -64.8 ps (top
registers, the ``done_ready`` path above) and its worst hold row at FF
+5.7 ps (``u_intake.held_data[62]`` into ``g_pair[0]``'s ray-state bank);
its hold groups do not take the ``rs_valid`` path of the flat check.

.. image:: images/rtu_final.png

Third-round probe with clock steps
----------------------------------

A third round was tried once on the second round's database and the
final extraction, as a copy of the repair stage outside the tree on 14
threads, with two clock steps before its data repairs:

- Each register clock net with a pin over 55 ps at SS took a BUFx12
  repeater at the centre of those pins: the read registers of node banks
  1, 6 and 7 went from 75.2, 56.6 and 59.9 ps to 23.6, 18.2 and 19.0 ps,
  and ``u_matcher.answer_addr[161]`` from 77.5 to 19.6 ps. A larger driver
  alone, tried first, took bank 1's net only to 69.0 ps.
- The clock gate ``u_intake.u_held_gate``, whose 208 port registers
  reached the clock at 416.0 to 438.7 ps at SS against a mean of 482.9 ps,
  took two BUFx12 on its output. The session then read them at 454.1 to
  476.7 ps, and all 566 port registers at 444.3 to 507.5 ps, none more
  than 50 ps from the mean.

The session read +10.0 ps WNS, +8.1 ps hold and no slew or capacitance
miss after 28 cells added and 50 resized. Routed (router 1,476, 164, 109,
then 0 violations) and extracted::

   ECO routed: WNS -53.7 ps, TNS -445.3 ps at SS, hold 2.3 ps, TNS 0.0 ps at FF, 1 slew or capacitance violations at SS and FF

   Startpoint: u_intake.held_data[56]$_DFF_P_
   Endpoint: g_pair[3].u_ray_state_bank.u_macro
                         506.2  506.2   clock network delay (propagated)
                   69.1   28.7 1457.0 v g_pair[3].u_ray_state_bank.u_macro/wd_in[9] (fakeram7_64x256)
                                -53.7   slack (VIOLATED)

   Startpoint: g_tile[4].u_tile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_matcher.fetch_next[4]$_SDFFE_PN0P_
        3   16.3  252.4   53.0  996.1 v _44720_/Y (AOI211x1_ASAP7_75t_SL)
                                -40.3   slack (VIOLATED)

The worst path now runs from the delayed intake registers to the write
data of the farthest ray-state bank, 394 um east through ten buffers,
which read -20.1 ps at the sign-off before the probe. Its launch clock
reaches the register at 506.2 ps on the routed wires against at most
476.7 ps in the session, which estimated the gate's two new clock nets
from placement; the difference was not traced net by net. The probe was
not taken into the flow. Moving the intake's clock later takes from paths
to the far ray-state banks that have no slack to give, so that step
needs those write paths repaired first or with it. The routed clock-slew
figures of the repeaters were not read.

Repeat from an empty folder (run tmax_repeat)
---------------------------------------------

The build folder did not survive a change of machine, so ``make signoff``
(without ``-j2``) ran again from an empty folder on the stage keys of
commit ``94beb4c``, which are those of the build above, with the same
thread counts. Later commits up to the one that adds this section change
no stage input.

The tile's flow took 97 minutes to GDS and views (a mutant study and the
mutant proofs ran beside it on one or two threads) and repeated every
recorded figure: detailed route +5.5 ps WNS at SS, hold +5.1 ps at FF,
mean register clock arrival 251.7 ps at SS, and the same violation counts
in its 7 iterations (15,280, 2,141, 1,510, 58, 2, 2, 0). A CI run on 8 and
4 threads ran beside the top's clock tree and global route.
The top's synthesis then ran alone (28,592 cells), and each of its stages
through the second repair read the figures of the table above to the tenth
of a picosecond: global placement -43.6 / -695.0 ps, detailed placement
-4.3 / -5.8 ps, clock tree -1.2 / -1.2 ps and +7.7 ps hold, global route
(71 minutes, 30 extra iterations) -60.8 / -3,191.9 ps and -68.7 ps hold,
route repair -93.3 / -712.8 ps, tile clock delay -19.4 / -68.8 ps, second
repair +0.1 / 0 ps and +13.8 ps hold, 45,710 cells.
The full reroute (78 minutes) read -37.1 / -441.5 ps and +7.4 ps hold, as
above. Its detailed route started at 22:53 UTC and had not ended when
this record was written, and the session's stop ends it, so this repeat
shows nothing of the detailed route, the
ECO rounds or sign-off, and none of this section's figures replace the
ones above.

The build folder was on the machine again in the next session, and the
detailed route ran again from the full reroute. It repeated the recorded
run exactly (the same nine violation counts, -87.2 / -5,336.0 ps and
-14.8 ps hold, 62 min on 14 threads), and the threshold-voltage ECO chose
the same 124 swaps. The timing ECO rounds then ran with a changed wire
model, so their figures are those of ``runs/eco_wire_model.rst``.

Not checked
-----------

- The first estimate-based flat figures above (global routes) were
  superseded by the flat check on extracted parasitics.
- The crossing entries now named bit by bit were validated as a
  configuration (``signoff validate``) only; the top's crossings check has
  not run on them.
- The hold-at-SS flat run was seen to pass on estimates and to fail on an
  unknown check name, not on a real hold miss.
