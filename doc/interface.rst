Interface specification
=======================

Waterline-RTU (design ``rtu``) takes rays from a dispatcher, fetches
bounding-volume hierarchy (BVH) nodes from the L1, and sends leaf requests
and ray-done records to the triangle unit. This page gives everything that
can be seen at its ports and registers. The traversal itself is specified in
:doc:`spec`.

Every port is synchronous to ``clk`` unless the tables say ``axi_clk``. A
valid/ready transfer takes place at a rising clock edge at which both
``valid`` and ``ready`` are high. A sender holds ``valid`` and its data
stable from the cycle in which it raises ``valid`` until the transfer takes
place. The RTU never makes ``valid`` depend on ``ready``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, 500 MHz, rising edges aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``ray_in_valid``, ``ray_in_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Ray stream handshake
   * - ``ray_in_data``
     - in
     - 256
     - ``clk``
     - Ray record (see below)
   * - ``node_req_valid``, ``node_req_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Node fetch handshake
   * - ``node_req_addr``
     - out
     - 32
     - ``clk``
     - Byte address of the node, bits 5:0 zero
   * - ``node_req_tag``
     - out
     - 8
     - ``clk``
     - Tag that the L1 returns with every beat of the node
   * - ``node_rsp_valid``
     - in
     - 1
     - ``clk``
     - One beat of node data
   * - ``node_rsp_data``
     - in
     - 128
     - ``clk``
     - Beat data
   * - ``node_rsp_tag``
     - in
     - 8
     - ``clk``
     - Tag of the fetch that the beat belongs to
   * - ``node_rsp_credit``
     - out
     - 1
     - ``clk``
     - Returns one beat credit to the L1 in each cycle in which it is high
   * - ``leaf_valid``, ``leaf_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Leaf request handshake
   * - ``leaf_data``
     - out
     - 64
     - ``clk``
     - Leaf request (see below)
   * - ``done_valid``, ``done_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Ray-done handshake
   * - ``done_id``
     - out
     - 32
     - ``clk``
     - Ray ID as it arrived on the ray stream
   * - ``done_slot``
     - out
     - 8
     - ``clk``
     - Slot that the ray held
   * - ``tmax_valid``
     - in
     - 1
     - ``clk``
     - t-max update; always accepted
   * - ``tmax_data``
     - in
     - 40
     - ``clk``
     - Bits 7:0 slot, bits 39:8 FP32 t-max
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - Scan chains

Port timing
-----------

Every port has a register right behind it, and no path runs combinationally
from an input port to an output port. Budgets count from the mean clock
arrival at the registers, with a BUFx2 driver and a 10 fF load on every
port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
   * - ``ray_in_*``
     - 550 ps
   * - ``node_*``, ``leaf_*``, ``done_*``, ``tmax_*``
     - 400 ps
   * - ``s_axi_*``
     - 1.0 ns of the 2.0 ns ``axi_clk`` period
   * - ``scan_*`` in shift mode
     - 1.0 ns of the 5.0 ns shift period

Numbers
-------

The RTU reads and writes IEEE-754 single precision (FP32) on its ports.
Inside, ray terms and distances are 24-bit floats (FP24): bit 23 is the
sign, bits 22:15 the exponent with a bias of 127, and bits 14:0 the
fraction. The conversion is given in :doc:`spec`. Software sees FP24 only
through the order of leaf requests.

Ray stream
----------

.. list-table::
   :header-rows: 1

   * - Bits of ``ray_in_data``
     - Field
   * - 31:0
     - Ray ID, returned on ``done_id``
   * - 63:32, 95:64, 127:96
     - Origin x, y, z (FP32)
   * - 159:128, 191:160, 223:192
     - Inverse direction x, y, z (FP32); an infinity or NaN marks a ray
       parallel to that axis
   * - 255:224
     - t-max (FP32); a negative value is taken as +0

A ray is accepted when intake is enabled (``CTRL.ENABLE``), the root copies
are loaded, and a slot is free. ``ray_in_ready`` is low otherwise. Rays are
accepted at most one every three cycles. Each accepted ray gets a slot (bits 7:5 the
tile, bits 4:0 the ray within the tile). The slot is held until the ray-done
record has been accepted on the done port. The order in which rays finish is
free.

Node fetch and node data
------------------------

A node is 64 bytes, fetched as four 128-bit beats in order (beat 0 first).
The RTU issues a fetch on the node fetch port, with a tag. The L1 answers
every fetch with exactly four beats, in beat order, each carrying the fetch's
tag. Beats of different fetches may interleave in any way.

Flow control is by beat credits. The L1 holds a credit count that is zero
after a core reset. The RTU returns one credit in each cycle in which
``node_rsp_credit`` is high; the L1 sends a beat only while its count is
above zero and decrements it for each beat. After a core reset ends, the RTU
grants 8 credits in the first 8 cycles. A fill returns its four credits once
its line has been written.

The RTU has two fill-buffer entries and issues a fetch only after reserving
one for it. At most two fetches are outstanding, so at most 8 beats are owed
and any interleaving of their beats fits. ``node_rsp_tag`` names the entry's
fetch. A beat whose tag matches no outstanding fetch is a protocol error of
the L1, and is dropped.

Beat 0 of a node carries the node's own address (see :doc:`spec`), which the
L1 must return unchanged. The tag of a ray's fetch is its slot. The fetch
that loads the root copies uses tag 0 while no ray is in flight.

Leaf requests
-------------

.. list-table::
   :header-rows: 1

   * - Bits of ``leaf_data``
     - Field
   * - 7:0
     - Slot
   * - 33:8
     - Child base, address bits 31:6
   * - 36:34
     - Number of leaves, 1 to 4
   * - 44:37
     - Child indices, two bits each, nearest first in bits 38:37
   * - 63:45
     - Zero

Leaf *k* of a request has the address (child base x 64) + 64 x index *k*.
One request carries every leaf that one traversal step emits, nearest first.
A ray's leaf requests leave in the order in which the traversal emits them.
Requests of different rays interleave freely.

Ray done
--------

``done_id`` and ``done_slot`` name a ray whose traversal has ended. The
record is offered only after every leaf request of that ray has been
accepted on the leaf port. When the transfer takes place, the slot is
released for reuse.

t-max updates
-------------

``tmax_data`` carries a slot (bits 7:0) and an FP32 distance (bits 39:8).
The RTU lowers the ray's t-max to the update, rounded up to FP24, if that is
smaller. A negative update is taken as +0. Updates apply to box tests that
start after they reach the ray's tile, eight cycles at most after the cycle
on the port. A box test already started keeps the t-max that it read.

The triangle unit sends no update for a slot after the ray-done record of
that slot has been accepted, until a new ray has been given the slot and has
sent a leaf request. An update in the same cycle as the done transfer of its
slot is allowed and goes to the ending ray; it never reaches the slot's next
ray, because the release of the slot travels to the tile behind it on the
same path.

Registers
---------

The registers are on ``axi_clk``. Each address holds one 32-bit register,
and address bits 1:0 are ignored. Writes take the byte strobes into account,
and a write with no strobe set changes nothing. Every access gets the OKAY
response. A read of an address not listed returns 0, and a write to it or to
a read-only register is ignored. The RTU takes one access at a time: an
address handshake is followed by its response before the next address is
accepted, and a write accepts its address and data together. When a write
and a read wait together, they are taken in turn: the access taken is of the
other kind than the one taken before.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: rays are accepted while set. Other bits read 0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``BUSY``: a ray is in flight. Bit 1 ``ROOT_LOADED``: the
       root copies are loaded. Bits 16:8 the number of rays in flight.
   * - 0x008
     - ``ROOT``
     - RW
     - 0
     - Byte address of the root node; bits 5:0 read 0
   * - 0x010
     - ``RAYS_IN``
     - RO
     - 0
     - Rays accepted on the ray stream
   * - 0x014
     - ``RAYS_DONE``
     - RO
     - 0
     - Ray-done records accepted
   * - 0x018
     - ``NODES``
     - RO
     - 0
     - Node tests started (each is one node of one ray)
   * - 0x01C
     - ``LEAVES``
     - RO
     - 0
     - Leaf requests accepted
   * - 0x020
     - ``FETCHES``
     - RO
     - 0
     - Node fetches accepted by the L1

The five counters count on ``clk``, wrap at 2^32, and clear on a core reset.
A read returns the count at some core edge between the read address
handshake and the read data, so a counter read while it counts returns a
value that it really held.

Root copies and intake
----------------------

Each tile keeps a copy of the root node. The copies are loaded when
``CTRL.ENABLE`` is set, ``ROOT_LOADED`` is clear and no ray is in flight:
the RTU fetches the node at ``ROOT`` with tag 0, writes it into every tile's
copy, clears every valid bit of the node buffer, and sets ``ROOT_LOADED``.
Only then are rays accepted.

``ROOT_LOADED`` clears when ``ROOT`` is written, when ``ENABLE`` is written
to 0, on an AXI reset and on a core reset. While it is clear no ray is
accepted, and rays in flight finish with the root they started with. Intake
closes at most 8 core cycles after the write data of such a write is
accepted, so a ray accepted in those cycles still starts on the old root.

To load a new hierarchy, clear ``ENABLE``, wait until ``STATUS.BUSY`` reads
0, write the new nodes, write ``ROOT`` if the root moved, and set ``ENABLE``.
Every node is then fetched afresh from the L1.

Resets
------

Each reset may change at any time, asynchronously. A core reset acts from
the fifth ``clk`` edge at which ``rst_n`` is sampled low until the fifth edge
at which it is sampled high again. An AXI reset acts likewise from the third
``axi_clk`` edge. The delay covers the two-stage synchroniser and the
registers that carry the reset across the die. Hold ``rst_n`` low for at
least 5 ``clk`` cycles and ``axi_rst_n`` for at least 3 ``axi_clk`` cycles.
In ``scan_mode`` the reset ports bypass the synchronisers.

A core reset (``rst_n``) resets the whole core clock domain, which includes
the L1 and the triangle unit. It drops every ray, clears the node buffer's
valid bits, ``ROOT_LOADED`` and the counters, and discards any beat owed or
sent. The L1 clears its credit count and owed beats, and the triangle unit
forgets every slot. The AXI registers keep their values. After the reset
ends, the RTU grants 8 credits and, if ``ENABLE`` is still set, reloads the
root copies before it accepts a ray.

An AXI reset (``axi_rst_n``) returns ``CTRL`` and ``ROOT`` to 0 and ends any
access in progress. Clearing ``ENABLE`` closes intake, and rays in flight
finish.

Every port closes no later than the cycle in which the logic behind it enters
reset: ``ray_in_ready`` and ``node_req_valid``, ``leaf_valid`` and
``done_valid`` are low from that cycle, and beats, t-max updates and ready
signals that arrive are ignored. An AXI channel accepts nothing while the
AXI reset acts. A transfer that completes at the last edge before a reset
acts belongs to the old state and is then dropped by the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - t-max update against a box test of the same ray
     - A test that starts in or after the cycle in which the update reaches
       the tile uses it; an earlier test does not. Both are correct
       traversals; the bench checks the leaves against the bounds in
       :doc:`spec`.
   * - Ray-done against a late t-max update, and reuse of the slot
     - An update accepted before or in the cycle of the done transfer
       reaches the old ray or is dropped with it; it never reaches the next
       ray of the slot.
   * - Two misses on one node-buffer line
     - Each miss is fetched with its own tag and forwarded to its own ray.
       The line holds the node of the fill written last.
   * - A fill against a read of the same bank
     - The fill takes the bank and the tile's port for one frame ahead of
       any read. The read is granted in a later frame.
   * - ``ROOT`` written with rays in flight
     - ``ROOT_LOADED`` clears and intake stops. Rays in flight finish on the
       old root; the copies reload when no ray is in flight.
   * - AXI access during a core reset
     - It completes normally. Counters read 0, and ``STATUS`` reads 0.
   * - AXI access in the first cycle after a core reset
     - It completes normally; ``ROOT_LOADED`` reads 0 until the reload.
   * - AXI access in the first cycle after an AXI reset
     - It is accepted and sees the reset values.
   * - Counters read while they count
     - The value is one that the counter held within the access.
