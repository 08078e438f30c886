Timing ECO with a measured wire model (run eco_wire_model)
==========================================================

Each timing ECO round of the top met setup in its own session and missed
once its changed nets were routed (``runs/tmax_rebuild.rst``: +7.1 and
+10.2 ps in the sessions, -75.3 and -48.8 ps routed). A net that a repair
makes or changes loses its extracted wire and is estimated from placement
with the kit's mean wire resistance and capacitance per um. This run
measures how far those estimates fall short on the routed top, scales the
ECO's wire model by the measured ratio (commit ``586d81f``), and runs
both rounds and the top's sign-off again.

Build
-----

The build folder of the repeat from an empty folder
(``runs/tmax_rebuild.rst``, Repeat from an empty folder) was on the
machine again, with every stage through the full reroute. ``make``
continued from there on the same stage keys and thread counts. The
detailed route repeated the recorded run exactly: 9 iterations (28,495,
6,993, 5,596, 595, 222, 68, 25, 25, then 0 violations, 62 min on 14
threads), -87.2 ps WNS and -5,336.0 ps TNS at SS, -14.8 ps hold at FF.
The threshold-voltage ECO chose the same 124 swaps (+0.6 ps in its
session, hold unchanged).

Placement estimate against the extracted wire
---------------------------------------------

On the first ECO round's input (``12_eco.odb`` with ``12_eco.spef``),
each net's wire capacitance was read once from ``estimate_parasitics
-placement`` with the kit's wire model and once from the extracted SPEF,
in a session outside the flow (48,914 nets with an estimate):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Nets
     - Median ratio
     - 90th percentile
     - Ratio of the sums
   * - under 1 fF
     - 25,516
     - 0.98
     - 1.33
     - 1.003
   * - 1 to 2 fF
     - 3,420
     - 1.00
     - 1.34
     - 0.999
   * - 2 to 4 fF
     - 3,461
     - 1.00
     - 1.34
     - 0.998
   * - 4 to 8 fF
     - 4,394
     - 1.13
     - 1.42
     - 1.107
   * - 8 to 16 fF
     - 7,931
     - 1.16
     - 1.50
     - 1.171
   * - 16 to 32 fF
     - 4,191
     - 1.13
     - 1.51
     - 1.137

The ratio is extracted over estimated wire capacitance. The same reading
on the signed-off tile's final database gives 1.00 to 1.06 in every
bucket, so the shortfall belongs to the top's long crossbar and spine
wires. Over the signal nets estimated at 2 fF or more the sums read
206.6 pF estimated and 235.8 pF extracted, a ratio of 1.141. Some nets
read three times their estimate (``net28767``: 15.1 fF estimated, 49.9 fF
extracted).

Change
------

Each ECO round now makes this comparison on its own input at the start
of its session (signal nets only, floor 2 fF) and scales the signal wire
resistance and capacitance per um by the ratio of the sums, never below
1, before the estimates that its repairs use (``flow/rtu/eco_repair.tcl``,
Wire model of the nets that the repairs change). Both rounds read 1.141.

Rounds
------

Against the rounds of ``runs/tmax_rebuild.rst`` on the same input::

                         earlier build (kit's model)        this run (scaled by 1.141)
   round 1  session      +7.1 ps, hold +8.0 ps              +1.2 ps, hold +8.0 ps
            changed      54 long-wire, 32 slew, 18 setup    193 added, 29 resized, 451 nets routed
                         and 4 hold buffers, 24 resized
            routed       -75.3 / -480.9 ps, hold -5.8 ps,   -89.5 / -428.2 ps, hold -6.3 ps,
                         47 slew or capacitance misses      27 misses (router 5,610 435 356 11 4 4 0)
   round 2  session      +10.2 ps, hold +8.0 ps             +4.2 ps, hold +8.2 ps
            changed      17 long-wire buffers, 31 cells     24 added, 14 resized, 84 nets routed
                         added, 12 resized
            routed       -48.8 / -630.1 ps, hold +5.7 ps,   -73.8 / -86.5 ps, hold +2.9 ps,
                         14 slew pins at sign-off           no slew or capacitance miss at SS or FF
                                                            (router 1,164 171 142 0)

The second round's first run stopped on DRT-1231 at ``_00522_``, as in
the earlier build, and its second run routed clean. With the larger wire
model the repairs no longer reached their 10 ps setup margin in their
sessions.

The routed top after the second round misses setup on three endpoints
(-73.8, -9.9 and -1.7 ps), against 29 in the earlier build. The worst
path runs from ``u_intake.held_data[55]`` to the write data of
``g_pair[3]``'s ray-state bank, through a buffer that the first round's
long-wire step put on that path (``long_wire_3745204``) and a BUFx2 that
the second round resized (``place29265``)::

   long_wire_3745204/Y (BUFx6f_ASAP7_75t_L)   32.6 fF  147.6 ps
   place29265/Y (BUFx2_ASAP7_75t_SL)          17.1 fF  173.8 ps
   g_pair[3].u_ray_state_bank.u_macro/wd_in[15]        -73.8 ps slack

Read on the second round's input (``13_eco_repair.odb`` and its SPEF),
the long-wire buffer's output net is estimated at 5.92 fF from placement
and extracts at 31.74 fF, 5.4 times. The resize made the second round
estimate that net again, at 6.75 fF with the scale, and its session read
the path as met; routed, the net kept its wire. The other misses sit on
the nets of ``g_tile[4]``'s fetch request into the matcher, where the
AOI211x1's output net reads 5.42 fF estimated and 15.38 fF extracted.
One scale for all nets lifts the mean, not these outliers. Why the
long-wire buffer's output routes 5.4 times its estimate was not traced on
the layout.

Sign-off of the top
-------------------

``make signoff-top`` made the final database (45,927 cells) and GDS and
ran the whole ``signoff run`` of the top (commit ``586d81f``, with the
pending list of the earlier build). It read ``SIGNOFF FAIL rtu``: 24
checks passed, DRC (3,037 s), LVS, IR drop, routing, gate-level
simulation, equivalence, crossings, bench, coverage and mutants among
them; it failed or stayed open on::

   slack        setup/func/SS  -73.8 ps, 5 of 16,707 endpoints, -86.5 ps in all
                               u_intake.held_data[55] -> g_pair[3].u_ray_state_bank wd_in[15]
   electrical   no pin over a slew or capacitance limit at SS, TT or FF in either mode;
                the six slew rows of the pending list fail as no longer needed
   clocks       port_skew/func/SS/clk 66.7 ps (at most 50), u_intake.held_data[140]
                at 416.0 ps against a mean of 482.7 ps, 175 of 566 over; at TT 54.6 ps
                clock slew at TT 71.1 ps (at most 60), g_node_bank[1].u_read.read_data[3],
                22 of 5,504 pins
   levels       no run of the tile had judged its GDS in this build folder yet
   record       power 141.28 mW against 274.89 mW recorded; setup -73.8 against -48.8 ps
   goals        1.921 node tests a cycle (open)

Hold is +2.9 ps at FF, +15.1 ps at TT and +22.3 ps at SS; wire 1.3748 m,
cell area 6,614.4 um2. The tile's whole ``signoff run`` had not been made
in this build folder when the top's began; made afterwards on the same
tile layout, it reads ``SIGNOFF PASS rtu_tile`` (28 passed). The top's
141.28 mW lay 133.6 mW, eight times the tile's 16.70 mW, short of the
earlier build's 274.89 mW: without the tile's run its power check had no
tile power to count.

A run of the checks that this changes (``signoff run --only
power,levels,slack,electrical,clocks,record --record``, with the pending
list of this record, its own output folder) then read: electrical PASS
(13 of 13), power PASS at 274.89 mW ("each rtu_tile counts with the
16.7 mW of its own run"), levels PASS, slack and clocks OPEN with the
figures above, and the record renewed for power, period, setup and hold
in ``runs/signoff.csv``. The whole run's IR drop, 1.491% of the top's
supply, also lacked the tiles' power: a run of the power and IR checks
with the tile's run in place reads 1.517% (10.62 mV), as in the earlier
build, and the drop split with it 1.645% against 3% (``python3
scripts/check_ir_split.py`` on that run's report). A whole run with both
folders in place was not made again.

Project checks on the final databases
-------------------------------------

- ``check-final``: every target but the read registers, at the same
  distances as in the earlier build (182.1, 151.5, 42.3, 182.2 and 152.4
  um against 20 um); SLVT 7.5%, utilization 63.4%, 45,927 cells.
- ``check-flat`` on extracted parasitics, with the tile's sign-off
  views::

     clk insertion delay at SS (ps)
       top                     5398    416.0    482.7    545.8
       g_tile[1].u_tile        9123    558.8    586.2    610.9
       all                    78382    416.0    557.6    610.9
     FAIL: insertion delay, max is 610.9 ps, limit at most 595 ps
     FAIL: skew is 194.9 ps, limit at most 100 ps
     FAIL: setup WNS is -73.8 ps (u_intake.held_data[55] -> g_pair[3]'s ray-state bank), TNS -3,035.6 ps
     g_tile[4] crossbar out -12.9 ps; every other tile group met
     hold at SS +16.9 ps (pass)
     hold at FF +1.2 ps (u_xbar.rs_valid[0] -> g_tile[0] rs_valid_q) (pass)

  Flat hold at FF now meets (-1.1 ps on the earlier build's databases).
- ``make flat-table`` wrote ``doc/flat_timing.rst`` again from these
  databases: worst setup row -73.8 ps (ray-state bank inputs), worst hold
  row at FF +4.8 ps.
- The hand-off (``make handoff``) and the top's views were made from these
  databases.
- ``scan-flush``: passed at both levels (16 chains and 78,484 scan flops
  at the top, 243 s); ``check-scan-paths``, ``check-spine`` and the drop
  split (above) passed. The four-state reset check, which reads the RTL,
  ran in CI.

.. image:: images/rtu_eco_wire_model.png

The top after both rounds (``scripts/layout_image.py
build/rtu/final.odb``): tiles green, SRAMs orange, standard cells blue,
pins red.
