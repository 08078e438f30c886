Hand-off views
==============

Both levels of Waterline-RTU are handed on as views of their final
databases. The tile (``rtu_tile``) is placed eight times in the top, which
is built and signed off on the tile's views. The top (``rtu``) goes to the
level above. ``make handoff`` collects the views of both levels in
``build/handoff``, with one folder for each level and a manifest. How to
read each view at the level above is described in the Integration notes
(Hand-off views).

Making the hand-off
-------------------

Run ``make handoff`` once both levels have their final database, GDS and
views (``make tile-gds tile-views top-gds top-views``). The target takes
the files that the build holds and never starts a stage of the flow, so a
build of either level that is under way is left alone. It fails when a file
is missing. It also fails when a GDS, LEF, Liberty view or SPEF file is
older than its level's final database, because that file was made from an
earlier database, and the message names the make target that writes it
again. ``make signoff`` makes the hand-off after both levels are built and
before the sign-off runs.

Each level's folder contains these files, where *level* is ``rtu_tile``
or ``rtu``:

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 20

   * - File
     - View
     - Written by
     - From
   * - *level*\ ``.gds``
     - GDS
     - KLayout with the ORFS ``def2stream.py`` script (``make tile-gds``,
       ``make top-gds``)
     - ``final.def`` of the final database
   * - *level*\ ``.lef``
     - LEF abstract
     - ``flow/common/abstract.tcl`` (``make tile-views``, ``make
       top-views``)
     - ``final.odb``
   * - *level*\ ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Liberty, functional mode
     - ``flow/common/abstract.tcl``, one OpenROAD session a corner
     - ``final.odb`` and ``final.spef``
   * - *level*\ ``.physical.v``
     - Netlist with supply pins, fill, tap and decap cells
     - ``scripts/handoff_netlist.tcl``
     - ``final.odb``
   * - *level*\ ``.v``
     - Netlist without physical cells
     - ``scripts/handoff_netlist.tcl``
     - ``final.odb``
   * - *level*\ ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics
     - ``flow/common/final.tcl``
     - ``final.odb``
   * - *level*\ ``.func.sdc``, ``.shift.sdc``
     - Constraints of each mode
     - by hand
     - ``constraints/``

The GDS, LEF, Liberty and SPEF files are copies of the build's own files.
The netlists are written again from the final database, because the
flow's ``final.v`` holds the physical cells but no supply pins. The
physical cells are the masters with no signal pin, and the log
(``build/``\ *level*\ ``/logs/handoff_netlist.log``) counts the instances
of each one that the netlist without them leaves out.

Sign-off extracts one SPEF file for each of its timing corners (SS, TT and
FF) from the final database with the platform's one set of extraction
rules, which is also how the final stage extracts ``final.spef``. The three
files of a level therefore hold one extraction, and they are hard links to
one copy.

The constraints are copied from ``constraints/`` as they stand in your
working tree. The hand-off cannot tell whether the database was built with
them, so the manifest lists every constraint file with changes that are not
committed. Check those files before you pass the hand-off on.

Manifest
--------

``MANIFEST.tsv`` begins with comment lines that name the commit of the
working tree, each level's final stage key and the time its final database
was written, and the constraint files with changes not committed. A row
follows for each file:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``file``
     - Path under ``build/handoff``
   * - ``level``
     - ``rtu_tile`` or ``rtu``
   * - ``kind``
     - ``gds``, ``lef``, ``liberty``, ``netlist``, ``netlist-physical``,
       ``spef`` or ``sdc``
   * - ``corner``
     - ``slow``, ``typical`` or ``fast`` for a Liberty view, ``SS``, ``TT``
       or ``FF`` for SPEF, otherwise ``-``
   * - ``mode``
     - ``func`` or ``shift`` for constraints, ``func`` for a Liberty view,
       otherwise ``-``
   * - ``generator``
     - The script that wrote the file, or ``-`` for constraints
   * - ``source``
     - The file in the build or the repository that it was made from
   * - ``database``
     - The final database behind it, or ``-`` for constraints
   * - ``sha256``
     - Checksum of the file in ``build/handoff``

Liberty views
-------------

Each Liberty view is a timing model of the routed level, written with
OpenSTA's ``write_timing_model`` in an OpenROAD session of its own for each
corner. The session reads the final database, the level's extracted
parasitics and its functional constraints, with the clocks propagated. The
slow, typical and fast views use the kit's SS, TT and FF libraries. Time
setup with the slow view and hold with the fast one, as sign-off does.

The view models the whole level as one macro cell:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - What the view holds
   * - Clock pins
     - The earliest and latest delay of the clock network inside the level
       (``min_clock_tree_path`` and ``max_clock_tree_path``), for each edge
   * - Inputs
     - Setup and hold constraints to the rising edge of the clock, one
       value for each data edge, from the worst path from the pin to a
       register: the path's data delay, less the clock latency at the
       register, plus the register's own setup or hold time
   * - Outputs
     - Clock-to-output delay and output slew as tables over the load on
       the pin, from the worst register path to the pin
   * - Pin capacitance
     - The load of each pin, from the extracted parasitics
   * - Tied outputs
     - The constant as a ``function`` and no arc, so that the level above
       can propagate it (the tile's ``req_ray[4]`` and ``stk_wdata[63:60]``,
       and the top's ``leaf_data[63:45]``, ``node_req_addr[5:0]``,
       ``s_axi_bresp`` and ``s_axi_rresp``)
   * - Input slew limit, tile only
     - ``max_transition`` of 50 ps on every input that has a setup
       constraint

Neither view has a combinational arc, since no path of either level runs
from an input port to an output port without a register.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- Paths between registers inside the level. The level's own sign-off
  times them, and the paths that cross a tile's edge are timed flat in
  Flat timing by tile (``doc/flat_timing.rst``, written by ``make
  flat-table``).
- The level's own derates, port delays and output loads. The model is
  written without them, and the level above applies its own derates and
  uncertainty to the model's arcs.
- The dependence of a constraint on the input slew. Each constraint is a
  single value, taken at the slew that the constraints' port driver
  (``BUFx2_ASAP7_75t_R``) gives. The first cell behind a tile input is a
  hold delay cell whose delay grows with its input slew, so the tile's
  views limit that slew, and the top must buffer its wires to the tile
  pins within it.
- Shift mode. The views are written with the functional constraints. The
  tile's scan inputs keep their setup and hold arcs to the scan flops
  without the ``scan_en`` condition, which is why the top's functional
  constraints cut the paths through them. To time shift mode, use the
  netlist and SPEF.
- Power, leakage and noise. The ``area`` of the cell is the sum of its
  cells' areas, not its outline, which you take from the LEF.

SRAM estimates
~~~~~~~~~~~~~~

The three SRAM macros (``fakeram_256x64``, ``fakeram_256x128`` and
``fakeram7_64x256``) each have one Liberty model with the same tables at
every corner, characterized at a typical corner. Every SRAM figure is
therefore an estimate (Floorplan and clocking, Pop loop and crossbar read),
and the top's constraints derate the SRAMs by 10% instead of the 5% of
other cells. The top's views are written without derates, so where one of
their figures comes from a path through an SRAM, it holds the SRAM's
typical figure at all three corners, without the 10%. The tile's views
contain no SRAM, since the stack bank sits in the top.
