Sign-off pass
=============

This pass routed the tile again from its global-route database, wrote its
final database, GDS and hand-off views, and ran the whole ``signoff run``
on it. The top then built its clock tree and routed on those views. Every
figure below comes from the stage keys of the commit that adds this
record, except where a trial is named.

Tile routing
------------

The detailed route ran on 12 threads instead of 8 and gave the same
violation count after every iteration as the 8-thread run of the routing
pass, in 2 h 27 min instead of 3 h 44 min::

   iteration 0: 17,502   36 min 48 s      iteration 4: 24   10 min 02 s
   iteration 1:  2,243   41 min 14 s      iteration 5: 17    2 min 12 s
   iteration 2:  1,662   35 min 02 s      iteration 6:  0    0 min 37 s
   iteration 3:    108   21 min 34 s

.. image:: images/rtu_tile_routed.png

The routed tile (M2 blue, M3 red, M4 green, M5 orange; drawn by
``scripts/gds_image.py`` from ``build/rtu_tile/final.gds``). Wire length is
225,274 um: 56,056 on M2, 87,381 on M3, 71,806 on M4 and 10,029 on M5.

The stage's own report after routing read +160.6 ps of setup at SS and
-17.0 ps of hold at FF, with a mean register clock arrival of 166.1 ps at SS.
It extracts once with both corners loaded, and the corners came out
annotated unevenly. Reading the final SPEF into each corner gives +18.9 ps
and +5.3 ps, which are exactly sign-off's figures, and a mean arrival of
239.3 ps at SS (146.9 ps at FF). The report is to read the SPEF into each
corner from the next pass on; the change touches every stage's key, so it
waits for the next full rebuild.

Tile sign-off
-------------

``signoff run signoff/rtu_tile.toml`` ran whole on 8 threads in 26 minutes.
The first run failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Now
   * - structure
     - 5 constant outputs and 12 unread inputs not listed
     - passes: each is a field that the formats leave zero, and is listed
       under ``[[allow]]`` with its reason
   * - record
     - no row for ``rtu_tile`` in ``runs/signoff.csv``
     - written by a run with ``--record``
   * - electrical
     - slew on 9,263 to 9,274 pins in each mode and corner, worst 397.9 ns
       at SS
     - open (``signoff/pending``)

Every other check passed: bench, coverage and mutants, gate-level
simulation of both netlists, equivalence, the RTL comparison, crossings,
placement, grid, routing, DRC (258 rules), the LVS trace, parasitics,
corners, clocks, constraints and slack in both modes at SS, TT and FF::

   setup/func/SS   0.018942 ns   xbar_ray_q[1]$_DFF_P_/QN to node_next_q[6]$_DFF_P_/D
   hold/func/SS    0.011388 ns   u_scheduler.req_mask[3]$_SDFF_PN0_/QN to u_tracker.g_ray[5].next_stored[14]$_DFF_P_/SI
   hold/func/TT    0.007644 ns
   port_skew/func/SS/clk   0.014854 ns (at most 0.05), mean 0.2393
   drop/VDD        0.128 % (at most 1), 0.896 mV
   drop/VSS        0.15714 % (at most 1), 1.1 mV
   total           16.67 mW on the run test=workload, mode func, corner TT

The electrical misses are all on ``scan_en``. Both modes hold it constant
by case analysis, so neither the placement stage's ``repair_design`` nor
any later repair saw its load, and the port buffer drives all 9,254 SE pins
(12.2 pF at placement). Lifting the case analysis around that repair, in a
trial of the global-placement stage on the same scan database, gave the
net 162 buffers and left everything else as it was (39,533 cells instead
of 39,371, +88.8 ps at SS either way). The change touches the placement
stage of both levels, so it goes in with the next full rebuild. The top's
``scan_en`` has the same fault (4,367 SE pins on one buffer in its global
route).

The tile's scan chains, shifted by ``tests/scan/flush.py`` through the
final netlist, pass (4 chains, 9,123 flops, 74 s), and ``make
check-scan-paths`` passes on the final netlist.

Tile inputs and their hold buffers
----------------------------------

The routing pass's trial top trees read setup times near 285 ps at the
tiles' ``xbar_data`` pins. Those trial views were written from the tile's
global-route database with the clock ideal inside, so the internal
latency was not taken off the setup arcs. The routed views take it off:
``xbar_data[3]`` has a setup time of 87.1 ps at SS (falling) and a hold time
of +34.9 ps at FF. Inside the tile that input still passes two
``HB4xp67`` hold buffers (about 240 ps at SS) on its way to
``xbar_data_q[3]``, because the input budget starts at the mean clock
arrival with no minimum delay, and the register is clocked later than the
mean. 454 of the tile's 5,182 hold buffers sit on input paths.

A trial moved the 412 input registers onto early buffers taken three levels
up their leaves of the clock tree. The overloaded upper nets took back most
of the gain (the register above was clocked only 15 ps earlier), and the
tile's tree then needed 6,154 hold buffers instead of 4,966, so the change
was not taken.
