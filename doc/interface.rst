Vitoria-BARY ports and registers
================================

The block takes 2x2-pixel quads from the rasterizer and plane coefficients from
triangle setup. It returns one header record for each quad and one point record
for each requested point, on the result port of the tile that evaluated the
quad. A register ring reaches the sample-position table in each tile. Point
values follow the rules of the plan (section Numerics) and are bit-exact to the
reference model.

Conventions
-----------

A valid/ready port transfers at each rising edge of its clock at which valid and
ready are both high. Both sides keep to the usual rules, so valid does not
depend on ready, and once valid is raised, valid and data hold until the
transfer.
Cycle n is the clock period that follows rising edge n. Reserved input bits are
ignored, and reserved output bits are 0 unless a table says otherwise. FP32
values are IEEE 754 single precision.

Ports of bary_top
-----------------

Tile t (0 to 7) is the south row, west to east, and tile 8 + t is the north tile
above it. Result port t belongs to tile t.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 10 44

   * - port
     - dir
     - bits
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - core reset, active low, may change at any time
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - west
     - ring reset, active low, may change at any time
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan modes, where it bypasses the reset synchronizers
   * - ``scan_in[17:0]``
     - in
     - 18
     - both
     - west
     - scan chain inputs
   * - ``scan_out[17:0]``
     - out
     - 18
     - both
     - east
     - scan chain outputs
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - quad handshake
   * - ``quad_data[95:0]``
     - in
     - 96
     - clk
     - west
     - quad (section Quads)
   * - ``coef_valid``, ``coef_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - setup handshake
   * - ``coef_data[127:0]``
     - in
     - 128
     - clk
     - west
     - setup beat (section Setup beats)
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - a frame enters in this cycle
   * - ``ring_in_data[31:0]``
     - in
     - 32
     - ring_clk
     - west
     - frame (section Ring frames)
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - west
     - a frame leaves in this cycle
   * - ``ring_out_data[31:0]``
     - out
     - 32
     - ring_clk
     - west
     - frame
   * - ``res_valid[15:0]``, ``res_last[15:0]``
     - out
     - 16, 16
     - clk
     - south, north
     - bit t for tile t, ``res_last`` marks a quad's last record
   * - ``res_ready[15:0]``
     - in
     - 16
     - clk
     - south, north
     - bit t for tile t
   * - ``res_data[2047:0]``
     - out
     - 2048
     - clk
     - south, north
     - record of tile t on ``res_data[128t+127:128t]``

The ring has no ready signal. It never stalls, and a frame that cannot be served
returns with a status that says so.

Ports of bary_tile
------------------

Sides are those of the master orientation. The north row is placed mirrored, so
its south side faces the block's north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 10 48

   * - port
     - dir
     - bits
     - side
     - use
   * - ``pkt_in_valid``, ``pkt_in_sop``
     - in
     - 1, 1
     - west
     - packet beat from the west, beat 0 marked by ``sop``
   * - ``pkt_in_dest[2:0]``
     - in
     - 3
     - west
     - hops still to go
   * - ``pkt_in_data[159:0]``
     - in
     - 160
     - west
     - packet beat (section Packets)
   * - ``pkt_out_valid``, ``pkt_out_sop``, ``pkt_out_dest[2:0]``, ``pkt_out_data[159:0]``
     - out
     - 165
     - east
     - the same fields, one register later
   * - ``credit_out[7:0]``
     - out
     - 8
     - west
     - credits to the west (section Credits)
   * - ``credit_in[6:0]``
     - in
     - 7
     - east
     - credits from the east neighbour
   * - ``ring_fwd_in_valid``, ``ring_fwd_in_data[31:0]``
     - in
     - 33
     - west
     - ring frames going east
   * - ``ring_fwd_out_valid``, ``ring_fwd_out_data[31:0]``
     - out
     - 33
     - east
     - ring frames going east, after this tile's node
   * - ``ring_ret_in_valid``, ``ring_ret_in_data[31:0]``
     - in
     - 33
     - east
     - ring frames going back west
   * - ``ring_ret_out_valid``, ``ring_ret_out_data[31:0]``
     - out
     - 33
     - west
     - ring frames going back west, one register later
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9, 9
     - west, east
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_data[127:0]``
     - out, in, out, out
     - 131
     - south
     - result records
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 6
     - north
     - clocks, resets and test controls from the top

In the RTL ``scan_out`` is 0 and ``scan_in`` is unread, because the chains are
stitched by the flow.

Quads
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [31:0]
     - coverage, bit 8p+s is sample s of pixel p
   * - [39:32]
     - slot of the primitive, 0 to 255
   * - [44:40]
     - quad x, 0 to 31
   * - [47:45]
     - reserved
   * - [52:48]
     - quad y, 0 to 31
   * - [55:53]
     - reserved
   * - [57:56]
     - samples per pixel code: 0 gives S = 1, 1 gives 2, 2 gives 4, 3 gives 8
   * - [58]
     - request center
   * - [59]
     - request centroid
   * - [60]
     - request all samples
   * - [63:61]
     - reserved
   * - [79:64]
     - quad tag
   * - [95:80]
     - reserved

Pixel p (0 to 3) lies at (p & 1, p >> 1) in the quad, so its pixel x is
2 qx + (p & 1) and its pixel y is 2 qy + (p >> 1). Coverage bits of samples
s >= S are ignored for the centroid and returned as received in the header.

Setup beats
-----------

Setup sends four beats for each primitive, beat 0 first. The top counts the
beats itself (0, 1, 2, 3, 0 and so on) and restarts the count at beat 0 after
each core reset. Coefficient w = 3p + q is coefficient q (0 a, 1 b, 2 c) of
plane p (0 i/w, 1 j/w, 2 1/w, 3 linear i, 4 linear j), each an FP32 value.

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 22 22

   * - beat
     - [31:0]
     - [63:32]
     - [95:64]
     - [127:96]
   * - 0
     - [7:0] slot, [31:8] reserved and stored as received
     - w0, i/w a
     - w1, i/w b
     - w2, i/w c
   * - 1
     - w3, j/w a
     - w4, j/w b
     - w5, j/w c
     - w6, 1/w a
   * - 2
     - w7, 1/w b
     - w8, 1/w c
     - w9, linear i a
     - w10, linear i b
   * - 3
     - w11, linear i c
     - w12, linear j a
     - w13, linear j b
     - w14, linear j c

SRAM pair k (SRAMs 2k and 2k+1) stores beat k at the address given by the slot.
SRAM 2k holds bits [63:0] and SRAM 2k+1 holds bits [127:64], as received.

Result records
--------------

Each quad returns its header record first and then one point record for each
requested point. ``res_last`` is 1 on the quad's last record, which is the
header for a quad that requests no point.

.. list-table:: Header record
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - [31:0]
     - coverage as received
   * - [47:32]
     - quad tag
   * - [52:48]
     - quad x
   * - [55:53]
     - 0
   * - [60:56]
     - quad y
   * - [63:61]
     - 0
   * - [65:64]
     - samples per pixel code
   * - [66]
     - request center
   * - [67]
     - request centroid
   * - [68]
     - request all samples
   * - [95:69]
     - 0
   * - [127:96]
     - centroid offsets of pixel p: dx in [96+8p+3:96+8p], dy in
       [96+8p+7:96+8p+4], signed, in 1/16 pixel

The offsets are those of the centroid that the tile selects for each pixel,
whether or not the quad requests the centroid. The ``ordering`` run checks every
header field for all eight request combinations with partial coverage.

.. list-table:: Point record
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field (FP32)
   * - [31:0]
     - perspective i
   * - [63:32]
     - perspective j
   * - [95:64]
     - linear i
   * - [127:96]
     - linear j

Points come in pixel order 0 to 3. Within a pixel they come as the center (if
requested), the centroid (if requested), then samples 0 to S-1 (if all samples
are requested). Every pixel is evaluated whether it is covered or not, so a quad
has 4 (c + d + a S) point records, where c, d and a are the request bits.

Points and centroid
-------------------

Each tile holds a sample-position table of 32 entries (p, s), one for each pixel
p and sample s, each a signed offset (dx, dy) from -8 to 7 in 1/16 pixel. Sample
s of pixel p is at entry (p, s). A point of pixel p with offset (dx, dy) lies at

    X = 16 (2 qx + (p & 1)) + 8 + dx,  Y = 16 (2 qy + (p >> 1)) + 8 + dy

in 1/16 pixel, so X and Y are integers from 0 to 1023, and the planes are
evaluated at x = X/16, y = Y/16. The center has the offset (0, 0).

The centroid of pixel p is chosen from the covered set C, the samples s < S
whose coverage bit 8p+s is 1. If C is empty or holds all S samples, the centroid
is the center. Otherwise it is the sample in C whose entry (p, s) has the
smallest dx² + dy², with ties going to the lower s.

Packets
-------

The top sends each quad to its tile as a packet of four beats on consecutive
cycles, along the row bus from the row's first tile eastwards. Each beat carries
``valid``, ``dest`` and ``data``, and ``sop`` is 1 on beat 0 only. The top sets
``dest`` to the tile's index within its row on every beat. A tile decides on
beat 0: if its ``pkt_in_dest`` is 0 it takes all four beats and drives
``pkt_out_valid`` low for them, and otherwise it passes them east with ``dest``
reduced by one. Each tile adds exactly one register to the path, and there is no
back-pressure, because a packet is only sent to a tile that has a credit for it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits of beat k
     - field
   * - [31:0]
     - ``quad_data[32k+31:32k]`` for k = 0 to 2, with its reserved bits sent as
       0, and 0 for k = 3. The tiles ignore the reserved bits.
   * - [95:32]
     - SRAM 2k at the slot, that is setup beat k bits [63:0]
   * - [159:96]
     - SRAM 2k+1 at the slot, that is setup beat k bits [127:64]

Credits
-------

Each tile has a two-entry packet buffer and one credit for each entry. A tile
returns an entry's credit in the cycle in which the last evaluation of its quad
issues, or with the header for a quad that requests no point. The credit chain
runs west with one register per tile.

    ``credit_out[7:0]`` = {``credit_in[6:0]``, own credit}, registered

A credit is a pulse of one cycle. At the top, bit j of a row's credit vector
(the ``credit_out`` of the row's first tile) belongs to tile j of that row and
arrives j + 1 cycles after that tile raised it. The last tile's ``credit_in`` is
tied to 0. The top's credit counter for each tile (0 to 2) is 0 after a core
reset, and each tile raises its two credits in the first two cycles after its
own reset ends. At the tile's pins they appear on ``credit_out[0]`` 3 and 4
cycles after ``rst_n`` rises there, as the ``tile_reset`` run checks.

Ring frames
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [15:0]
     - data
   * - [22:16]
     - register address
   * - [27:23]
     - node count: the node that is to take the frame sees 0, and 31 addresses
       all tiles
   * - [29:28]
     - status: 0 request, 1 done, 2 busy, 3 error
   * - [31:30]
     - operation: 0 write, 1 read, 2 and 3 reserved

You send frames with status request. A frame goes through these nodes in order,
one register each, starting with the top's node (count 0), then south tiles 0 to
7 on ``ring_fwd`` (counts 1 to 8), back west through the south row's
``ring_ret`` stages, north tiles 8 to 15 on ``ring_fwd`` (counts 9 to 16), back
west through the north row's ``ring_ret`` stages and out of the top. The top
joins the last tile's ``ring_fwd_out`` to its ``ring_ret_in`` at each row's east
end, and registers ``ring_in`` and ``ring_out``. Outside ring resets, each frame
leaves 35 ``ring_clk`` cycles after it enters, in order.

A node passes on, unchanged, any frame whose status is not request, with one
exception for count 31 below. A request with count 1 to 30 passes with its count
reduced by one, so a request with count 17 to 30 leaves with status request and
its count reduced by 17. A request with count 0 is taken by the node, which sets
its status and, for a read that it answers, its data. The node changes no other
field.

A frame with count 31 is passed unchanged by the top's node and acted on by each
tile as follows.

* A write to a table register is acted on by each tile unless its status is
  error. A tile that can start the write (as for count 0) starts it and sets the
  status to done, unless the status is busy, which it keeps. A tile that cannot
  start the write sets busy. The frame leaves done if all tiles applied it, and
  busy if one or more could not.
* A read, a reserved operation or an address outside the table is marked error
  by tile 0, and later tiles pass it unchanged.

The ``tile_ring`` run checks these rules at one tile, with broadcast writes that
arrive as requests or already marked done, busy or error, and the ``ring`` run
checks the error cases and the broadcast writes through all 16 tiles. No run
sends a broadcast write to a tile that cannot start it (section Open rules).

Registers
---------

The top's node answers at once in the ring domain.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - address
     - access
     - value
   * - 0x00
     - read
     - [15:8] is the number of tiles (16) and [7:0] the number of point lanes
       per tile, ``LANES`` (0x1002 with two lanes)
   * - 0x01
     - read, write
     - tile enable, bit t enables tile t, 0xFFFF after a ring reset and kept
       through a core reset (section Tile enable register)

A tile's node holds the sample-position table, which lives in the core domain.
Address a (0x00 to 0x0F) holds two entries of pixel p = a[3:2].

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - data bits
     - field
   * - [3:0]
     - dx of sample 2 a[1:0], signed
   * - [7:4]
     - dy of sample 2 a[1:0], signed
   * - [11:8]
     - dx of sample 2 a[1:0] + 1, signed
   * - [15:12]
     - dy of sample 2 a[1:0] + 1, signed

The table is undefined after power-up until it is written. It keeps its values
through a core reset and through a ring reset.

A request with count 0 gets the following status. The checks apply in the order
of the table, and the first that matches decides.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - node
     - request
     - status and effect
   * - top
     - read of 0x00
     - done, data as above
   * - top
     - read of 0x01, node settled
     - done, data = the ring copy of the tile enable register
   * - top
     - write of 0x01, crossing idle and no core reset seen
     - done, the node sets the ring copy to the data and sends it across
   * - top
     - any other read or write of 0x01
     - busy, nothing changes
   * - top
     - any other request
     - error
   * - tile
     - reserved operation, or address 0x10 to 0x7F
     - error
   * - tile
     - read of an address whose fetched data the node holds
     - done, data = the fetched value, which the node then forgets
   * - tile
     - read, crossing free and core side out of reset
     - busy, the node starts a fetch of that address
   * - tile
     - write, crossing free and core side out of reset
     - done, the node starts the write and forgets any fetched data
   * - tile
     - any other read or write
     - busy, nothing changes

Reads are posted, because a frame passes a node in one ring cycle and the table
sits across a clock crossing. You read an address twice. The first read starts
the fetch and returns busy, and a later read returns the value. A node holds one
fetched value at a time. It keeps that value while a fetch of another address
runs, and the new value replaces it when that fetch completes (open, see
section Open rules). A
write that the node accepts, to any address and with count 0 or 31, discards the
fetched value, so a read that follows it fetches afresh.

The crossing is free when the node's ring side has no transfer open and has seen
the core side idle. It carries one transfer at a time with a four-phase request
and acknowledge through two-flop synchronizers, and the address, data and read
value stay in registers that hold still while the handshake needs them. At the
specification's clock periods, with no quad current in the tile, a fetch that
the node starts in ring cycle k can be read from cycle k + 4, and the crossing
is free again from cycle k + 6 after any transfer starts. The core side
applies a write when no quad is current in the tile, and it acknowledges a
write only after applying it, so a fetch that follows a write returns the
written value. A pending write holds the next quad from becoming current, so
writes are never starved. The core side acts on a request only while it sees the
request high, and drops a request that falls before it has acted, which matters
for a ring reset in mid-transfer. The ``tile_ring`` and ``ring`` runs read
registers back after writes, ``tile_ring`` and ``table_traffic`` check that each
quad sees one table while writes land among quads, and the ``reset_ring`` and
``tile_reset`` runs place ring resets in each ring cycle of a write and check
that the entry then holds its old or its new value and that the next access
works.

Tile enable register
--------------------

Register 0x01 of the top's node says which tiles the scheduler may use. Bit t
enables tile t (0 to 15). The register has two copies. The ring copy, in the
``ring_clk`` domain, is what a read returns and what a write sets. The core copy,
in the ``clk`` domain, is what the scheduler reads. The node carries each new
value across with the same kind of four-phase handshake as a tile's table
crossing: it raises a request with the value in a holding register, and the core
side loads the core copy from that register and acknowledges once it sees the
request through its two-flop synchronizer. The crossing carries one value at a
time.

At the top's node the terms of the status table mean the following.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - term
     - meaning
   * - crossing idle
     - the node left ring reset at least one ``ring_clk`` cycle ago, it has no
       request open, and its synchronized acknowledge is low
   * - core reset seen
     - the node's synchronized copy of the core side's reload flag is high. The
       core side raises the flag at a core reset, when it also clears the core
       copy to 0, and holds it until it next loads the core copy. From release
       1.3 the core side loads only a request that it has seen low since its
       core logic left reset (section Resets, What each reset guarantees).
   * - node settled
     - crossing idle, no core reset seen and no refresh pending after a ring
       reset

A read of 0x01 that returns done therefore means that no dispatch decision
after it sends a quad to a tile outside the value read, until the next write or
ring reset: the core copy holds that value, or holds 0 while it is reloaded
after a core reset and then that value again. Only count 0 reaches the register. A frame with count 31
passes the top's node unchanged as before, so a broadcast write to address 0x01
writes table register 0x01 in every tile and leaves the tile enable register as
it is.

.. list-table:: When a written value takes effect
   :header-rows: 1
   :widths: 48 52

   * - event
     - when
   * - write of 0x01 answered done by the node in ring cycle k
     - the ring copy holds the data from cycle k + 1, and the request rises at
       the ``ring_clk`` edge that ends cycle k
   * - core copy loads the data
     - at the third or fourth rising edge of ``clk`` after the request rises
       (two synchronizer flops and the load), with the top's core logic out of
       reset and the request seen low since then. A request that is already
       high when the core logic leaves reset is acknowledged without a load,
       and the reload that follows it brings the value (release 1.3).
   * - first dispatch decision with the new value
     - the one in the ``clk`` cycle that follows the edge at which the core copy
       loads it
   * - reads and writes of 0x01 busy
     - from cycle k + 1 until the handshake is complete, which is cycle k + 5 at
       the specification's clock periods, so a frame that enters ``ring_in`` 6
       or more cycles after the write is served
   * - quad accepted after a read of 0x01 has returned done on ``ring_out``
     - scheduled with the value read, unless a later write or a ring reset has
       changed the register

The scheduler applies the mask when it dispatches a quad, not when the quad is
accepted, so a quad that waits in the queue across a write is sent under the new
value. For quads dispatched while a write is crossing, and not bound by the rows
above, which value they see is free. A packet already sent to a tile that is then
disabled is delivered and evaluated as usual, its results return on the tile's
port, and its credit returns and is counted, so the tile has its full credit when
it is enabled again. The top never launches a packet to a disabled tile.

.. list-table:: Tile enable register after each reset
   :header-rows: 1
   :widths: 24 38 38

   * - event
     - ring copy (read value)
     - core copy (scheduler)
   * - power-up, both resets for their minimum lengths, in any order
     - 0xFFFF, from the ring reset
     - 0 from the core reset until the reload or the refresh has crossed, then
       0xFFFF, so every tile is enabled as in release 1.0. A request that
       power-up leaves open is acknowledged without a load, so the holding
       register's power-up value never reaches the core copy (release 1.3).
       If the core reset ends before the ring reset reaches the top's node, a
       reload can bring the ring copy's power-up value in between, equal to
       the ring copy at that time.
   * - ring reset alone
     - 0xFFFF from the second cycle of the reset at the top's node. After the
       reset the node sends it across as a refresh.
     - keeps its value during the reset and takes 0xFFFF when the refresh
       arrives (section Resets)
   * - core reset alone, from any state
     - keeps its value. Once the node has seen the core reset, it sends the
       value across as a reload, and again if the core side was still in reset
       when the first reload's request rose.
     - 0 (no tile) from the second cycle in which the top's core logic is in
       reset until it loads a reload whose request rose after the core logic
       left reset, then the ring copy's value. It takes no other value in
       between.
   * - core reset while a write of 0x01 is crossing
     - the written value
     - 0 during the reset and until the reload that follows the write has
       crossed, then the written value. A write whose request is still high
       when the core logic leaves reset is acknowledged without a load (release
       1.3; release 1.1 loaded it then).
   * - ring reset while a write of 0x01 is crossing
     - 0xFFFF
     - may load the written value for a short time, then 0xFFFF from the
       refresh
   * - write of 0x01 that reaches the node in the first idle cycle of the
       crossing after a ring reset
     - the written value, which is sent instead of the refresh
     - the written value

A core reset keeps the register, so a tile that you have disabled stays idle
across it. The scheduler dispatches nothing from the core reset until the core
copy has loaded a value again. From release 1.3 that value is always one that
the node sent after the core logic left reset: the reload, or a write or refresh
whose request rose after that, each of which carries the ring copy as it then
stands. The node sees the core reset within 3 ``ring_clk`` cycles after the
top's core logic enters reset and raises the reload's request at the end of that
cycle, or once a transfer that is crossing has finished. The core copy loads the
value at the third or fourth ``clk`` edge after the request, provided that the
core logic has left reset before the request rose. A core reset of minimum
length ends before that, so the first quad after it is dispatched about 3
``ring_clk`` cycles and 4 ``clk`` cycles (about 33 ns at the specification's
periods) after the reset begins, or later while a write crosses or the ring is
in reset. After a longer core reset the first reload's request is already high
when the core logic leaves reset: the core side acknowledges it without a load,
the node sends the reload again once the handshake has closed, and the first
quad is dispatched about 6 ``ring_clk`` cycles after the reset ends (section
Resets, table First cycles after a reset ends, gives the counts).
Release 1.0 dispatched it as soon as the tiles' credits arrived, 6 to 14
``clk`` cycles after the reset ended.
Quads accepted meanwhile wait in the queue. A read of 0x01 that the node answers
before it has seen the core reset returns the register's value done, and the
core copy takes that value again with the reload. A write accepted then takes
effect after the reset as usual.

A ring reset sets the register to 0xFFFF and so enables every tile. To keep a
tile idle across a ring reset, hold ``quad_valid`` low after it until a read of
0x01 has returned done with the value that you wrote after it.

A ring reset also raises the node's refresh flag. The first transfer that the
node starts after the reset clears the flag, whether it is a write, a reload or
the refresh, because each carries the ring copy as it then stands. The node's
acknowledge and reload synchronizers have no reset and go on sampling the core
side through a ring reset, and the node acts on the reload level only while its
crossing is idle.

With no tile enabled the scheduler sends nothing. Quads wait in the top's queue
in acceptance order, none is lost or reordered, and ``quad_ready`` falls once the
top holds 4 of them. A setup write to the slot of a waiting quad waits behind it
in the setup queue (section Where requests meet), so ``coef_ready`` falls once
the top holds 3 of its beats. Writing a nonzero value resumes dispatch with the
oldest quad.

After a scan test
~~~~~~~~~~~~~~~~~

A scan test leaves both copies of the register at whatever the last pattern
shifted in or captured, so you must treat them as unknown. The same holds for
the crossing between them. The request, the acknowledge, the reload level, the
refresh flag and the synchronizer stages can show a transfer that appears open,
and the holding register need not equal either copy. The coefficient slots and
the sample-position tables are unknown as after power-up and must be written
before use.

While a scan test runs, each capture cycle pulses one clock only, once or for a
launch and a capture. The other clock stays low for the whole capture cycle,
launch and capture included, from the last shift edge, at least one shift period
(5 ns) before the first capture pulse, to the next shift edge. The flops that
capture across the clocks, in this register's crossing and in each tile's table
crossing, then see static paths (the plan, section Test). A capture cycle that
pulses both clocks can leave them at either value, and masking them at unload
does not help.

You give the block a known mask with this sequence.

1. Keep ``test_mode`` at 1, set ``scan_en`` to 0, and hold ``ring_in_valid``,
   ``quad_valid``, ``coef_valid`` and ``res_ready`` low until the resets end.
   Pull ``rst_n`` and ``ring_rst_n`` low. The reset synchronizers are bypassed,
   so both resets take effect at once. Give each clock at least 3 pulses, one
   clock at a time as in a capture cycle, so that the reset synchronizers of
   both levels and the top's reset registers for the tiles hold the resets.
2. Set ``test_mode`` to 0, run ``clk`` at 694 ps and ``ring_clk`` at 10 ns,
   and hold both resets low for at least 3 more ``ring_clk`` cycles (30 ns),
   which also covers the core reset's minimum. Release them together.
3. Send a read of 0x01 (count 0) into ``ring_in`` in ``ring_clk`` cycle 8 or
   later, counted from the first edge that samples ``ring_rst_n`` high. It
   returns done with 0xFFFF on ``ring_out`` 35 cycles after it enters. If it
   returns busy, send it again.

Until the pulses of step 1, ``ring_out_valid`` and the tiles' ``res_valid`` can
show what the pattern left, and they carry nothing. The resets end with
``test_mode`` at 0, so the counts after them are those of section Resets. The
node sends 0xFFFF across as a reload at the edge that ends ring cycle 3, the
core copy loads it at the third or fourth ``clk`` edge after that, and the node
answers reads of 0x01 from cycle 9. A read that enters in cycle 8 leaves
``ring_out`` in cycle 43, about 47 ``ring_clk`` cycles (470 ns) after the
functional clocks start in step 2. From the core reset until it loads 0xFFFF the
core copy is 0, so quads that you send meanwhile wait in the queue. To use
another mask, write it after the done read and hold ``quad_valid`` low until a
read of 0x01 returns that value done.

From any state that a pattern can leave, the two copies are equal once the
sequence has run, so a captured pattern cannot leave the scheduler masking a
tile that the ring copy enables. This follows from the RTL.

* The ring reset drops the request at the first ``ring_clk`` pulse of step 1
  and keeps it low until the resets end. The core side's synchronized request
  falls within 3 ``clk`` cycles and the acknowledge one cycle later, because the
  acknowledge stays high only while the synchronized request does. The core
  side is held in reset meanwhile and serves nothing.
* By the end of step 2 the node's acknowledge and reload synchronizers, which
  have no reset, have sampled the low acknowledge and the high reload level of
  the core reset. The node trusts its acknowledge synchronizer only from the
  cycle after its reset ends, so the first transfer after the reset meets an
  idle core side.
* The ring reset sets the ring copy to 0xFFFF and the refresh flag. The node
  starts the reload in its first idle cycle, and the reload loads the holding
  register from the ring copy, replaces what the pattern left there and clears
  the refresh flag.
* The core side loads the core copy only when it serves a request. After the
  resets the only request is that transfer, so the core copy takes 0xFFFF and
  the reload level falls. A read returns done only when no transfer, reload or
  refresh is pending, so the done read also shows that the copies agree.

The sequence is bound by these rules.

* Both resets are needed. From release 1.3 a core reset alone ends with the
  core copy equal to the ring copy, because the core side acknowledges an open
  request that the pattern left without loading it, but the ring copy, the ring
  logic and the frames in the ring stay as the pattern left them. A ring reset
  alone restores the register but leaves the rest of the core logic unknown.
  In release 1.2 a core reset alone could leave the copies unequal (design
  review, finding D6).
* Hold ``rst_n`` low over the whole ring reset, as in step 2. If the core reset
  ends before the ring reset has reached the top's node, the core side
  acknowledges an open request that the pattern left without a load. The node,
  still out of reset, can then send its ring copy, as the pattern left it, as a
  reload, and the core copy takes that value, equal to the ring copy at that
  time, until the transfer after the ring reset brings 0xFFFF. The end state is
  the same.
* If the core reset begins after ``ring_rst_n`` has risen, the node can take up
  to 3 ``ring_clk`` cycles after the top's core logic enters reset to see it,
  and a read that the node answers before then returns done while the core
  copy is 0 (section Where requests meet).
* The counts of step 3 hold at the functional clock periods. At other periods,
  the 5 ns shift period on both clocks among them, the copies still end equal
  if step 2 holds both resets for each one's minimum and for at least 4 ``clk``
  cycles plus 2 ``ring_clk`` cycles, so that the acknowledge has fallen and the
  node's synchronizer shows it before the ring reset ends. The reload then takes
  more ring cycles to cross, and a read of cycle 8 can return busy, so you
  repeat it until it returns done.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - path, without contention
     - figure
   * - quad accepted in cycle 0 to its packet's beat 3 in the hop register of
       the last tile of its row
     - at the end of cycle 15 at the latest
   * - quad accepted to its header on the result port
     - 14 cycles at tiles 0 and 8 and one more for each tile further east, so
       21 at tiles 7 and 15 (latency run)
   * - beat 3 entering an idle tile to the tile's header on ``res_*``
     - 7 cycles (``tile_basic`` run)
   * - frame on ``ring_in`` to ``ring_out``
     - 35 ``ring_clk`` cycles
   * - quad port
     - one quad a cycle into the input register. ``quad_ready`` is low only
       while the top's core logic is in reset and while the top holds 4
       accepted quads that are not yet dispatched.
   * - setup port
     - one beat a cycle into the input register. ``coef_ready`` is low only
       while the top's core logic is in reset and while the top holds 3
       accepted setup beats that are not yet written.
   * - each result port
     - one record a cycle while ``res_ready`` is high
   * - sustained quads, 4 samples per pixel, all three requests
     - one quad every 4.0 cycles or better, 3.75 in the workload run

Within one tile, quads return in the order in which they were launched to it.
Records of different tiles come out on different ports, and their order against
each other is free.

The top launches quads in acceptance order. For the oldest quad it picks, among
the enabled tiles (section Tile enable register) in rows whose launcher is free,
the tile with the most credits, with ties going to the lower tile number. A quad
waits while no such tile has a credit. The scheduler decides for at most one
quad a cycle, no earlier than 2 cycles after the quad is accepted, and a row's
launcher is free again 4 cycles after its last decision.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - quad naming slot s accepted before or in the same cycle as beat 0 of a
       setup write to s
     - The quad reads the old primitive. The write's beat 0 waits in the
       setup queue until every such quad has been dispatched, and each beat
       reaches its SRAM pair after those quads have read that pair.
       ``coef_ready`` is low while the top holds 3 accepted setup beats that
       are not yet written.
   * - quad naming slot s accepted after beat 0 of a setup write to s (beat 0
       waiting, or beats 1 to 3 under way)
     - The quad waits until beat 3 is written and reads the new primitive.
   * - rule that follows from the two rows above
     - A quad sees the primitive whose beat 0 was accepted last in a cycle
       before the quad's.
   * - SRAM read and setup write of one pair in one cycle
     - The read goes first, and the beat waits in the setup queue.
       ``coef_ready`` is low while the top holds 3 accepted setup beats that
       are not yet written.
   * - slot whose write was cut by a core reset
     - The slot is invalid until all four beats of a new write to it are
       written. A quad that names it returns its header and the usual number of
       records, with undefined point values. The same holds for a slot never
       written since power-up.
   * - quad that requests no point
     - It is launched like any other quad (packet, credit, SRAM reads and the
       slot rules above) and returns its header alone with ``res_last`` = 1.
       Its credit returns with the header.
   * - table write with quads in flight
     - The write takes effect in the tile between two quads, and each quad is
       evaluated with one table (centroid choice, header offsets and sample
       positions). A quad that becomes current after the write is applied uses
       the new table, and one current before uses the old. A quad accepted after
       a read of the written register has returned done from that tile uses the
       new table there. Otherwise the order is free.
   * - ring request to a node whose crossing is busy or whose core side is in
       reset
     - Busy, nothing changes (except a read that finds its fetched data, which
       is answered). You repeat the frame.
   * - broadcast write while one tile cannot take it
     - That tile marks busy and the other tiles apply the write. The frame
       leaves busy, and repeating it does no harm because writes are
       idempotent.
   * - broadcast read
     - Error at tile 0, and no tile starts a fetch.
   * - read, write, read of one register
     - The accepted write discards the fetched value, so the second read starts
       a new fetch and a later read returns the written value.
   * - read or write of 0x01 at the top while a written value, a refresh or a
       reload is crossing, or while a core reset is seen
     - Busy, nothing changes. You repeat the frame. A read also gets busy while
       a refresh is pending, but a write is then taken and sent instead.
   * - write of 0x01 with quads waiting or being dispatched
     - Dispatch decisions from the ``clk`` cycle that follows the edge at
       which the core copy loads the value use it, and earlier ones the old
       value. A quad accepted after a read of
       0x01 has returned done is scheduled with the value read.
   * - tile disabled while its packets are in flight or in its buffer
     - They complete, their records return on the tile's port and their
       credits are counted. The tile gets no new packet.
   * - tile enable register 0
     - No quad is dispatched. Quads wait in order and ``quad_ready`` falls
       once the top holds 4 of them. A nonzero write resumes dispatch.
   * - broadcast frame (count 31) to address 0x01
     - Passed unchanged by the top's node and handled by the tiles as a table
       access, so it never reaches the tile enable register.
   * - core reset or ring reset while a write of 0x01 is crossing
     - As the table Tile enable register after each reset gives. The ring copy
       and the core copy end equal. Reads of 0x01 are busy from the time the
       node sees the reset until then, and a read answered before it sees a
       core reset returns the register's value done while the core copy is 0.
   * - frame that enters or is in the ring during a ring reset
     - Dropped, with ``ring_out_valid`` low for it (section Resets).
   * - result port held not ready
     - The tile issues a point only when its result queue has room, so nothing
       is lost. It stops returning credits, the top sends quads to other tiles,
       and ``quad_ready`` falls once all tiles are full and the top holds 4
       quads.
   * - core reset in the middle of a packet on a row bus
     - The quad is lost. All tiles enter reset in the same cycle, three cycles
       after the top, so a packet cut at the top never becomes current in a
       tile, and no packet is launched after the reset until the tiles' credits
       return. The ``reset_core`` and ``reset_both`` runs reset the block in
       each cycle around a quad handshake and fail on any record of a quad
       accepted before the tiles entered reset.
   * - core reset while a quad's records are being returned
     - Records that leave a tile before the tile enters reset are valid records
       of their quad. A cut quad has no record with ``res_last``. No record of a
       quad accepted before the reset appears after it. The ``reset_core`` run
       checks each record up to the tiles' reset, holds a record on every port
       into the reset, and fails on any record of an earlier quad after it.

Resets
------

Each reset pin is synchronized in two flops at each level, so a reset takes
effect and ends on clock edges. The top registers its synchronized core reset
once more and drives the tiles' ``rst_n`` from that register, and does the
same for ``ring_rst_n``. The top's ring input register leaves reset one
``ring_clk`` cycle after the top's node. Both clocks must run during either
reset. Each reset must stay low for at least its minimum length, given with its
reason in the plan (section Resets).

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 20 40 40

   * -
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - cleared
     - all valid bits, queues, credit counters, schedulers, sequencers and
       result queues in the top and the tiles, and the setup beat count. The
       core copy of the tile enable register is cleared to 0 (no tile), and
       the top's node then reloads it from the ring copy.
     - all ring registers and nodes in the top and the tiles, each node's
       fetched data and the ring side of each crossing, and so every frame in
       the ring. The ring copy of the tile enable register is set to 0xFFFF,
       and the node sends it across after the reset, so the core copy follows.
   * - kept
     - SRAM contents (but see cut slots above), sample tables, the core
       side's acknowledge in each crossing and the ring copy of the tile
       enable register. The ring runs on.
     - SRAM contents, sample tables and all core state. Quads keep flowing,
       under the old core copy of the tile enable register until the refresh
       arrives.
   * - lost
     - quads whose last record has not left, and a setup write under way
     - frames in the ring
   * - ports
     - ``quad_ready`` and ``coef_ready`` are low in every cycle in which the
       top's core logic is in reset, and each tile's ``res_valid`` is low in
       every cycle in which that tile is in reset.
     - Frames that enter while the top's ring input is in reset are dropped.
       ``ring_out_valid`` is low from the cycle after the top's ring logic
       enters reset until the tiles' ring logic has left it, and no frame from
       before the reset leaves after it (release 1.3).
   * - other domain
     - Table requests get busy while the node sees the core side in reset. A
       transfer that the core side served before the reset is not repeated, and
       a request still high when the core side leaves reset is served then, so a
       write marked done always takes effect. The tile enable register's core
       side instead acknowledges such a request without loading it, and the
       node sends the register again as a reload, so a written value takes
       effect through that reload (release 1.3). Its reads and writes get busy
       from the time the top's node sees the core reset until the reload that
       the core side loads has crossed. A tile's node can miss a core reset
       shorter than one ``ring_clk`` period. It then starts transfers as usual,
       and the core side serves them once it leaves reset, so a write marked
       done still takes effect.
     - A table write that its tile had not applied when the reset began may or
       may not take effect, even if its frame was marked done. Each entry then
       holds its old or its new value. A write that a read has confirmed stays.

What each reset guarantees
~~~~~~~~~~~~~~~~~~~~~~~~~~

These hold from release 1.3 on, from any state of the flops and memories, a
scan test's or power-up's included, for each reset at its minimum length or
longer, alone or with the other in either order, overlapping or not.

* A ring reset drops every frame that is in the ring when it takes effect, in
  ring cycle 2 after edge 1 (the top's ring logic in reset), in the top and in
  all 16 tiles, whether it is in flight or was left by a start state. Frames
  that reach the top's output register before then leave in ring cycles 1 and 2
  as in operation; they are frames of the last two return stages, and at
  power-up whatever those stages held. The tiles enter and leave ring reset 3
  ``ring_clk`` cycles after the top's ring logic, and until they enter it the
  last tile can still pass a frame to the top. The top's ring output register
  therefore stays in reset from the top's first cycle in reset until the cycle
  in which the tiles leave it, ring cycle 5 after the reset ends.
  ``ring_out_valid`` is low from ring cycle 3 after edge 1 of the reset until
  the first frame taken by ``ring_in`` after the reset has gone round the ring,
  35 cycles after it entered, so in cycle 38 after the reset ends at the
  earliest. The only frames that leave ``ring_out`` from cycle 3 of a ring
  reset on answer frames sent into ``ring_in`` after it. In release 1.2 and
  before, a frame that tile 8's return stage held could leave in ring cycle 3
  after the reset ended (design review, finding D10).
* A core reset alone, from any state, ends with the core copy of the tile enable
  register equal to the ring copy. The core side loads the core copy only from
  a request whose synchronized level it has seen low since its core logic left
  reset, and until then the core copy is 0. A request that the node raised up to
  two ``clk`` cycles before the core logic left reset is therefore loaded, and
  one that was high through the whole reset is acknowledged without a load. From the first quad dispatched after the reset, no quad
  goes to a tile that the ring copy disables. In release 1.2 and before, a
  request left open by a start state could load the holding register's leftover
  value (design review, finding D6).
* Neither reset lets a port accept a transfer while the logic behind it is in
  reset: ``quad_ready`` and ``coef_ready`` are low while the top's core logic is
  in reset, ``ring_in`` drops frames until the top's ring input leaves reset,
  one cycle after the node, and a tile raises ``res_valid`` and credits only
  when its core logic is out of reset.
* After both resets the two copies are equal and 0xFFFF, whichever ends last.

The counts below start at the first rising edge at which the top's synchronizer
samples the reset pin at its new level (edge 1). Because the pin is
asynchronous, that edge is uncertain by one cycle. A count in one clock's cycles
after an event in the other clock starts at that clock's first rising edge after
the event, and that edge begins its cycle 1. In ``test_mode`` the
synchronizers are bypassed and these counts do not apply.

.. list-table:: First cycles after a reset ends
   :header-rows: 1
   :widths: 48 52

   * - event
     - cycle
   * - top's core logic out of reset
     - ``clk`` cycle 2
   * - ``quad_ready`` and ``coef_ready`` high (queues empty), first setup beat
       is beat 0
     - cycle 2, so the first transfer can be taken at edge 3
   * - tiles' core logic out of reset (top register 1, tile synchronizer 2)
     - cycle 5
   * - tile j of a row raises its credits, which reach the top
     - raised in cycles 5 and 6, seen at the top in cycles 6 + j and 7 + j
   * - first quad dispatched, first packet's beat 0 at a row's first tile,
       first record on a result port, after a core reset of minimum length
       (5 ``clk`` cycles) in mid-traffic, for a quad held at the quad port
       through the reset and accepted in cycle 2
     - cycles 29 to 43, 31 to 45 and 41 to 56 after the reset ends; the first
       quad 34 to 48 cycles (24 to 33 ns) after the reset begins (release 1.3,
       reset tests). The packet follows the load of the core copy by 2 cycles.
   * - the same after a core reset of 600 ``clk`` cycles, for a quad held at
       the quad port through the reset and accepted in cycle 2, with the
       first header at a row's first tile
     - cycles 78 to 92, 80 to 94 and 90 to 104 after the reset ends, after the
       second reload. That reload's handshake steps on ``ring_clk``, so these
       counts spread over one ring period (14.4 ``clk`` cycles) with the phase
       of the release against ``ring_clk``.
   * - top's ring node out of reset
     - ``ring_clk`` cycle 2
   * - top's ring input out of reset, first frame taken by ``ring_in``
     - ``ring_clk`` cycle 3. A frame presented in cycle 2 is dropped at the top.
   * - ``ring_out_valid`` after a ring reset of 3 or 8 cycles
     - last high in ring cycle 2 of the reset, low from cycle 3 of the reset
       through cycle 37 after it, and high again in cycle 38 with the frame
       taken in cycle 3 (release 1.3, reset tests)
   * - tiles' ring logic out of reset
     - ``ring_clk`` cycle 5
   * - first frame that goes round the whole ring
     - the first frame taken (cycle 3), which reaches every tile out of reset
   * - table requests no longer busy for the core reset
     - within 3 ``ring_clk`` cycles and one ``clk`` cycle after the tile's core
       logic leaves reset
   * - tile enable refresh after a ring reset: request raised
     - at the ``ring_clk`` edge that ends cycle 3. With the core side out of
       reset, the core copy is 0xFFFF from the fourth rising edge of ``clk``
       after it at the latest.
   * - reads and writes of 0x01 no longer busy after a ring reset
     - ``ring_clk`` cycle 9 at the top's node, so for frames that enter
       ``ring_in`` in cycle 8 or later. Frames of cycles 3 to 7 get busy.
   * - tile enable reload after a core reset: node sees the reset
     - within 3 ``ring_clk`` cycles after the top's core logic enters reset,
       and it raises the request at the end of that cycle if its crossing is
       idle
   * - first quad dispatched after a core reset
     - in the ``clk`` cycle after the core copy loads the reload, at the third
       or fourth rising edge of ``clk`` after the reload's request, and not
       before the tiles' credits have arrived
   * - reads and writes of 0x01 busy after a core reset begins
     - from the node's ring cycle 2 or 3 after the top's core logic enters
       reset
   * - reads and writes of 0x01 no longer busy after a core reset
     - 5 ring cycles after the core copy loads the reload that it accepts,
       which is the second reload after a long core reset: ring cycles 7 to 8
       after the top's core logic leaves reset for a reset of minimum length
       (release 1.3, reset tests), 11 or 12 after one of 600 ``clk`` cycles

A reset takes effect with the same counts, edge 1 then being the first edge
that samples the pin low. The top's logic is in reset from cycle 2 and the tiles
from cycle 5.

Open rules
----------

No testbench run settles the items below yet. The rules among them are stated
as the RTL behaves, so a change of the RTL could break them unseen.

* A tile's node keeps its fetched value while a fetch of another address runs.
  The ``tile_ring`` step that is meant to show it reads the kept value before it
  starts the other fetch, and that read consumes the value, so no run reads a
  value kept across another fetch.
* A broadcast write that meets a tile whose crossing is busy or whose core side
  is in reset is marked busy there and applied by the other tiles. No run sends
  a broadcast write at such a time.
* A write of 0x01 that meets a pending refresh is taken and sent instead of the
  refresh (sections Tile enable register and Where requests meet). No run reaches
  that case, and the review found none that can (design review, finding E7):
  after a ring reset alone the first idle cycle of the crossing is ring cycle 3,
  and a frame taken then reaches the node in cycle 4, after the refresh has
  started; with both resets the reload makes the write busy. The rule stands
  as the RTL behaves.
* The bench of release 1.1 checks the tile enable register's values, the quads'
  tiles against it, and its busy windows after a write and after a ring reset.
  Its other cycle counts, the first dispatch after a core reset among them, are
  derived from the RTL at the specification's clock periods, not measured.
* The counts of the table First cycles after a reset ends that name no run are
  derived from the RTL at the specification's clock periods; those that name the
  reset tests are measured on release 1.3's RTL, not on the netlist.

Release 1.1
-----------

Release 1.1 adds the tile enable register (address 0x01 of the top's node, with
the scheduler's use of it) to the signed-off release 1.0 as an engineering
change order. The change stands as a patch on the released RTL, so the frozen
design rebuilds as it was. Release 1.0 has no such register, and there a read or
write of 0x01 at the top returns error. With the register never written, or
written with 0xFFFF, the scheduler of release 1.1 makes the same choices as that
of release 1.0 in every cycle, because its mask is then all ones, except after a
core reset: release 1.1 then dispatches nothing until the core copy has loaded
the register again (section Tile enable register). Nothing else at the ports changes.

The bench of release 1.1 runs on the patched RTL and on the ECO's netlist; its
runs are listed in the tests' README. The cycle counts above that no run
measures are derived from the patched RTL at the specification's clock periods.

Release 1.3
-----------

Release 1.3 changes what the resets do, as an engineering change order on the
top of release 1.2, and nothing else at the ports. A ring reset now drops every
frame that is in the ring when it takes effect, so ``ring_out`` carries no frame
from before a ring reset after it, and a core reset alone now ends with the two
copies of the tile enable register equal (section Resets, What each reset
guarantees). The first quad after a core reset that outlasts the node's first
reload request is dispatched later than in release 1.2, after a second reload,
and reads of 0x01 stay busy until then. The counts that changed are in the table
First cycles after a reset ends. The scan chains 6 and 17 grow by one and two
flops (integration notes, section Scan chains and the shift mode).
