Interface specification
=======================

Waterline-RTU (design ``rtu``) takes rays from a dispatcher, fetches
bounding-volume hierarchy (BVH) nodes from the L1, and sends leaf requests
and ray-done records to the triangle unit. Software controls it through
AXI4-Lite registers. The traversal itself is specified in :doc:`spec`, and
the clocks, port budgets and physical views in :doc:`integration`.

Every port is synchronous to ``clk`` unless the tables say otherwise. A
valid/ready transfer takes place at a rising clock edge at which both
``valid`` and ``ready`` are high. A sender holds ``valid`` and its data
stable from the cycle in which it raises ``valid`` until the transfer takes
place. The RTU's ``valid`` and ``ready`` outputs come straight from
registers, so neither depends on an input in the same cycle, and a
``ready`` of the RTU may fall without a transfer. Every input port has a
register right behind it, and no path runs from an input port to an output
port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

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
     - Ray record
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
     - One beat of node data; no ready, flow control by credits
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
     - One beat credit to the L1 in each cycle in which it is high
   * - ``leaf_valid``, ``leaf_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Leaf request handshake
   * - ``leaf_data``
     - out
     - 64
     - ``clk``
     - Leaf request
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
     - t-max update; no ready, always taken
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
     - AXI4-Lite write response, always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - AXI4-Lite read data, always OKAY
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - Scan chains; ``scan_out`` carries no function while ``scan_en`` is 0

The AXI4-Lite port has no protection signals (``AWPROT``, ``ARPROT``).

Numbers
-------

The RTU reads and writes IEEE-754 single precision (FP32) on its ports.
Inside, ray terms and distances are 24-bit floats (FP24): bit 23 is the
sign, bits 22:15 the exponent with a bias of 127, and bits 14:0 the
fraction. The conversions are given in :doc:`spec`. Software sees FP24 only
through the order of leaf requests and the effect of t-max values.

Slots
-----

Every ray in flight holds a slot of 8 bits: bits 7:5 name the tile and bits
4:0 the ray within the tile. A tile holds 16 rays (``RAYS_PER_TILE``), so
bit 4 of a slot is always 0. The RTU picks the slot when it accepts the ray,
by the allocator's rule in :doc:`spec` (Data flow). A slot is held from the
acceptance until the ray's done record has been transferred. A ray accepted
six or more ``clk`` cycles after that done transfer can be given the slot,
and the allocator counts the slot as held until then.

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
     - t-max (FP32). A value with the sign bit set is taken as +0
       (:doc:`spec`, Box test arithmetic).

A ray is accepted only while ``CTRL.ENABLE`` and ``ROOT_LOADED`` are set
and a slot is free, within the delays given under Root copies and intake.
``ray_in_ready`` may be low at other times too, and rays are accepted at
most one every three cycles. The order in which rays finish is free.

Node fetch and node data
------------------------

A node is 64 bytes, fetched as four 128-bit beats in order (beat 0 first).
The RTU issues a fetch on the node fetch port with a tag, and holds the
address and tag until the L1 takes it. The L1 answers every fetch with
exactly four beats, in beat order, each carrying the fetch's tag. Beats of
different fetches may interleave in any way.

Flow control is by beat credits. The L1 keeps a credit count that is zero
after a core reset. The RTU returns one credit in each cycle in which
``node_rsp_credit`` is high, and the L1 sends a beat only while its count is
above zero and takes one credit for each beat. After a core reset ends, the
RTU returns 8 credits in its first 8 cycles. A fill returns its four
credits once its line has been written into the node buffer, within 32
``clk`` cycles of its fourth beat.

The RTU has two fill-buffer entries and issues a fetch only after reserving
one for it, so at most two fetches are outstanding and at most 8 beats are
owed. The tag of a ray's fetch is the ray's slot. A ray has at most one
fetch outstanding, so two outstanding fetches never share a tag, and a tag
is used again only after all four beats of its earlier fetch have arrived.
The fetch that loads the root copies uses tag 0, and is issued only while
no ray is in flight and no other fetch is outstanding. A beat whose tag
matches no outstanding fetch is a protocol error of the L1 and is dropped.

Beat 0 of a node carries the node's own address (:doc:`spec`, Node format),
which the L1 must return unchanged.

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
     - Child indices, two bits each, nearest first in bits 38:37; fields
       beyond the number of leaves are zero
   * - 63:45
     - Zero

Leaf *k* of a request has the address (child base x 64) + 64 x index *k*.
One request carries every leaf that one traversal step emits, nearest first.
A ray's leaf requests leave in the order in which the traversal emits them,
and requests of different rays interleave freely.

Ray done
--------

``done_id`` and ``done_slot`` name a ray whose traversal has ended. The
record is offered only after every leaf request of that ray has been
transferred on the leaf port. When the done transfer takes place, the slot
is released for reuse.

Leaf requests and done records of all tiles leave through one queue, in the
order in which the RTU took them from the tiles. While the record at the
head of the queue waits for its port, no record behind it moves. Holding
``leaf_ready`` low can therefore stop the done port. Holding ``done_ready``
low can stop the leaf port, once two done records wait for the port and a
third reaches the head of the queue. Each port may be held low for as long
as the triangle unit needs, provided that it never waits for a transfer on
the other port before it takes a record.

t-max updates
-------------

``tmax_data`` carries a slot (bits 7:0) and an FP32 distance (bits 39:8).
The RTU converts the update to FP24 as it converts the t-max of a ray, so
an update with the sign bit set is taken as +0. It lowers the ray's t-max
to the converted value if that is smaller, and ignores an update that is
not smaller. Once updates have reached its tile, a ray's t-max is the
smallest of its start value and those updates. Updates apply to box tests
that start after they reach the ray's tile, at most eight cycles after the
cycle on the port. A box test already started keeps the t-max that it
read.

The triangle unit sends no update for a slot after the ray-done record of
that slot has been transferred, until a new ray has been given the slot and
has sent a leaf request. An update in the same cycle as the done transfer
of its slot is allowed. It goes to the ending ray and never reaches the
slot's next ray, because the release of the slot travels to the tile behind
it on the same path.

Registers
---------

The registers are on ``axi_clk``. Each address holds one 32-bit register,
and address bits 1:0 are ignored. Every access gets the OKAY response. A
read of an address not listed returns 0, and a write to it or to a
read-only field is ignored. Writes take the byte strobes into account, and
a write with no strobe set changes nothing.

The RTU takes one access at a time. It takes a write only while
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and then raises
``s_axi_awready`` and ``s_axi_wready`` together for one cycle, so address
and data are always taken at the same edge. It takes a read while
``s_axi_arvalid`` is high and raises ``s_axi_arready`` for one cycle. The
response (``s_axi_bvalid`` or ``s_axi_rvalid``) rises one ``axi_clk`` cycle
after the address handshake, and no new access is taken before the response
handshake. A read returns the value that the
register holds at the ``axi_clk`` edge at which ``s_axi_rvalid`` rises.
When a write and a read wait together, the RTU takes the kind that it did
not take last. After an AXI reset the read goes first.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 18 8 12 33

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0
     - ``ENABLE``
     - RW
     - 0 (AXI)
     - Rays are accepted while set
   * - 0x000
     - ``CTRL``
     - 31:1
     -
     - RO
     - 0
     -
   * - 0x004
     - ``STATUS``
     - 0
     - ``BUSY``
     - RO
     - 0 (core)
     - A ray is in flight
   * - 0x004
     - ``STATUS``
     - 1
     - ``ROOT_LOADED``
     - RO
     - 0 (core, AXI)
     - The root copies are loaded
   * - 0x004
     - ``STATUS``
     - 16:8
     - ``RAYS_IN_FLIGHT``
     - RO
     - 0 (core)
     - Number of rays in flight, 0 to 128
   * - 0x004
     - ``STATUS``
     - 31:17, 7:2
     -
     - RO
     - 0
     -
   * - 0x008
     - ``ROOT``
     - 31:6
     - ``ADDR``
     - RW
     - 0 (AXI)
     - Byte address bits 31:6 of the root node
   * - 0x008
     - ``ROOT``
     - 5:0
     -
     - RO
     - 0
     -
   * - 0x010
     - ``RAYS_IN``
     - 31:0
     -
     - RO
     - 0 (core)
     - Rays accepted on the ray stream
   * - 0x014
     - ``RAYS_DONE``
     - 31:0
     -
     - RO
     - 0 (core)
     - Done records transferred
   * - 0x018
     - ``NODES``
     - 31:0
     -
     - RO
     - 0 (core)
     - Node tests started: root tests, fills and reads that found their
       node, each one node of one ray
   * - 0x01C
     - ``LEAVES``
     - 31:0
     -
     - RO
     - 0 (core)
     - Leaf requests transferred
   * - 0x020
     - ``FETCHES``
     - 31:0
     -
     - RO
     - 0 (core)
     - Node fetches taken by the L1, root loads included

The Reset column names the reset that sets the value. The five counters
count on ``clk``, wrap at 2^32, and include an event at most five ``clk``
cycles after it. ``BUSY`` and ``RAYS_IN_FLIGHT`` follow an acceptance or a
done transfer within 6 ``clk`` cycles.

Root copies and intake
----------------------

Each tile keeps a copy of the root node. The copies are loaded when
``CTRL.ENABLE`` is set, ``ROOT_LOADED`` is clear, no ray is in flight and no
fetch is outstanding. The RTU then fetches the node at ``ROOT`` with tag 0,
writes it into every tile's copy, clears every valid bit of the node
buffer, and sets ``ROOT_LOADED``. Only then are rays accepted.
``ROOT_LOADED`` rises within 16 ``clk`` cycles of the root's fourth beat.

``ROOT_LOADED`` clears when ``ROOT`` is written, when ``CTRL`` is written
with ``ENABLE`` 0, on an AXI reset and on a core reset. A ``STATUS`` read
taken after the response of a write that clears the flag reads it as 0
until a new load sets it again. While it is clear no ray is accepted, and
rays in flight finish with the root that they started with. Intake closes
at most 8 ``clk`` cycles after the write data of such a write is taken, and
a ray accepted in those cycles still starts on the old root.

To load a new hierarchy, clear ``ENABLE``, wait until ``STATUS.BUSY`` reads
0, write the new nodes, write ``ROOT`` if the root moved, and set
``ENABLE``. A ``STATUS`` read taken after the response of the ``ENABLE``
write counts every ray accepted, so ``BUSY`` reads 0 only once no ray is
left to read the old nodes. Every node is then fetched afresh from the L1.

Resets
------

Both resets may change at any time, without regard to the clock. Each
passes a two-stage synchroniser of its own clock, so both of its edges are
taken synchronously. The table counts edges of that clock at which the
port is sampled.

.. list-table::
   :header-rows: 1

   * - Item
     - Core reset ``rst_n``
     - AXI reset ``axi_rst_n``
   * - Clock
     - ``clk``
     - ``axi_clk``
   * - Acts from the edge
     - fifth sampled low
     - third sampled low
   * - Logic runs again from the edge
     - fifth sampled high
     - third sampled high
   * - Acts and runs again in ``scan_mode`` from the edge
     - third
     - first
   * - Shortest pulse
     - 5 ``clk`` cycles
     - 3 ``axi_clk`` cycles

At the edge at which a reset acts, the registers behind its ports take
their reset values. From the cycle after that edge, ``ray_in_ready``,
``node_req_valid``, ``node_rsp_credit``, ``leaf_valid`` and ``done_valid``
are low while a core reset acts, and ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low while an
AXI reset acts. Beats, t-max updates and ready signals that arrive in those
cycles are ignored. A transfer that completes at the edge at which the
reset acts, or earlier, belongs to the old state and is dropped with it.
From the edge at which the logic runs again, a t-max update is taken, and
the RTU's valid and ready outputs may rise after that edge.

A core reset resets the whole core clock domain, which includes the L1 and
the triangle unit. It drops every ray, fetch, beat and record inside the
RTU, clears the node buffer's valid bits, ``ROOT_LOADED``, ``STATUS`` and
the counters, and leaves ``CTRL`` and ``ROOT`` as they are. The L1 clears
its credit count and its owed beats, and the triangle unit forgets every
slot. AXI accesses go on during the core reset. After it ends, the RTU
returns 8 credits and, if ``ENABLE`` is still set, loads the root copies
before it accepts a ray.

An AXI reset returns ``CTRL`` and ``ROOT`` to 0, clears ``ROOT_LOADED`` and
ends the access in progress without a response. Intake closes, and rays in
flight finish and leave their leaf and done records as usual. A root load
in progress ends without setting ``ROOT_LOADED``. The counters and the rest
of the core domain are not reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - t-max update against a box test of the same ray
     - A test that starts after the update reaches the tile uses it, and an
       earlier test does not. Where updates race with tests, any leaf
       sequence between the sequence for the old t-max and the sequence for
       the final one is correct (:doc:`spec`, Traversal).
   * - Two t-max updates for one ray, in any cycles
     - The ray's t-max becomes the smallest of them and its earlier value.
   * - t-max update in the same cycle as the done transfer of its slot
     - The update goes to the ending ray or is dropped with it. It never
       reaches the slot's next ray.
   * - Done transfer of a slot and a new ray for that slot
     - The slot is given to a new ray only after the done transfer, with
       the delay given under Slots.
   * - Leaf and done back-pressure
     - Records leave in the order taken from the tiles. A held port stops
       the other once the held record is at the head of the queue. A
       ray's done record always follows its last leaf transfer.
   * - Ray offered while ``ROOT_LOADED`` is clear, during a root load
       included
     - ``ray_in_ready`` stays low, and the ray waits. It is accepted once
       ``ROOT_LOADED`` is set.
   * - ``ROOT`` written, or ``ENABLE`` written 0, while rays are offered
     - Rays accepted up to 8 ``clk`` cycles after the write data is taken
       start on the old root. Later rays wait for the reload.
   * - ``ROOT`` written, or ``ENABLE`` written 0, while the root copies
       load
     - The load under way ends without setting ``ROOT_LOADED``, and a new
       load follows (after ``ENABLE`` written 0, once ``ENABLE`` is set
       again). A load whose fetch is offered (``node_req_valid`` rising) up
       to 3 ``clk`` cycles after the write data is taken counts as under
       way. A later load uses the new ``ROOT``.
   * - ``ROOT`` written with rays in flight
     - Rays in flight finish on the old root. The copies reload when no ray
       is in flight.
   * - Two outstanding fetches and their beats
     - The two tags differ. Their beats may interleave in any order, and
       each fetch's beats come in beat order.
   * - A tag used again
     - Only after all four beats of its earlier fetch have arrived.
   * - Two rays that miss on one node-buffer line
     - Each miss is fetched with its own tag, so the same address can be
       outstanding twice. The line holds the node of the fill written last.
   * - Write and read of one register waiting in the same cycle
     - They are taken in turn, the kind not taken last going first (the
       read, after an AXI reset). A read taken first returns the old value,
       and a read taken after the write's response returns the new one.
   * - AXI write address and write data in different cycles
     - The write waits until both are valid, and both are taken at the same
       edge. A read that arrives meanwhile may be taken first.
   * - Counter read while it counts
     - The value is one that the counter held at the edge at which
       ``s_axi_rvalid`` rises.
   * - AXI access while a core reset acts
     - It completes normally. ``STATUS`` and the counters read 0.
   * - AXI access in the first cycle after a core reset ends
     - It completes normally. ``ROOT_LOADED`` reads 0 until the reload.
   * - AXI access in the first cycle after an AXI reset ends
     - It is taken and sees the reset values.
   * - Transfer at the edge at which a reset acts
     - It completes at the port and is dropped by the reset.
