Vitoria-BARY plan
=================

Vitoria-BARY evaluates the barycentric planes of a GPU pixel front end at the
center, the centroid and every sample of each 2x2-pixel quad. Triangle setup
stores five planes for each primitive in eight coefficient SRAMs in the top. The
rasterizer sends quads, and the top reads each quad's coefficients and sends
them with the quad to one of 16 identical tiles over a registered row bus. Each
tile chooses the centroids, evaluates the planes at each requested point,
applies the perspective divide and returns result records on its own port. The
block runs at 1.44 GHz in ASAP7. You find the port, record and register formats,
and the outcome wherever two requests meet, in Ports and registers.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - item
     - name
     - value
   * - tile, hardened once and placed 16 times
     - ``bary_tile``
     - about 28,000 cells after synthesis
   * - top, with the control logic, 8 SRAMs and 16 tiles
     - ``bary_top``
     - about 4,600 cells of its own after synthesis
   * - core clock
     - ``clk``
     - 694 ps (1.44 GHz) in ``func``, 5 ns in ``shift``
   * - ring clock, asynchronous to ``clk``
     - ``ring_clk``
     - 10 ns in ``func``, 5 ns in ``shift``
   * - core and ring resets, active low
     - ``rst_n``, ``ring_rst_n``
     - synchronized at each level (section Resets)
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` = 1 and ``test_mode`` = 1
   * - point lanes per tile
     - ``LANES`` in ``bary_pkg``
     - 2, accepted range 1 to 2

The tiles are instantiated in the top as ``gen_tile[t].u_tile``. The core clock
follows from the cluster's raster rate of 5.76 Gsamples/s, which at 4 samples
per pixel is 0.36 G quads/s, or one quad every 4 cycles at 1.44 GHz. Setup is
timed at SS (0.63 V, 100 C) with OCV, and hold at SS and FF, with 21 ps of setup
and 8 ps of hold uncertainty on both clocks. The sign-off configurations and
their locked limits stand in ``signoff/``, and SDC clock names equal the port
names.

Data flow
---------

A quad enters the top's input register and waits in the quad queue. The
scheduler takes the oldest quad, picks a row and a tile that has a credit, reads
the quad's slot from the four SRAM pairs one pair a cycle and loads each pair's
128 bits with 32 bits of the quad into the row's launch register. The four beats
travel east along the row, one tile per cycle, until the tile whose count
reaches 0 takes them into its packet buffer. Setup beats enter their own input
register and are written to the SRAM pair of their beat number, in an order
against the quads that the top enforces (Ports and registers, section Where
requests meet).

In the tile, the current quad's coverage is registered and the centroids of its
four pixels are chosen in the next cycle. A sequencer hands points to the lanes,
each lane evaluates the five planes of its point and divides, and a result queue
returns the header and the point records. Credits travel back west along the
row, one register per tile. The register ring runs through the top and all 16
tiles on ``ring_clk`` and reaches each tile's sample-position table through a
clock crossing.

Top pipeline
------------

1. Input registers take quads and setup beats. ``quad_ready`` is low only
   while the top's core logic is in reset and while the top holds 4 accepted
   quads that are not yet dispatched, and ``coef_ready`` only in reset and
   while it holds 3 accepted setup beats that are not yet written.
2. The scheduler picks a row and a tile for the oldest quad by the rule in Ports
   and registers (section Latency and throughput). It decides in the same cycle
   in which it reads SRAM pair 0.
3. SRAM pair k is read one cycle before beat k leaves, straight into the row's
   launch register. Each launch reads the pairs in consecutive cycles, so the
   two rows are staggered by at least a cycle, and a row launches at most one
   packet every 4 cycles. A read and a setup write of one pair never share a
   cycle. The read goes first, and the beat waits in the setup queue.
4. Beat k enters the row's first tile one cycle after it leaves the launch
   register and moves one tile a cycle.
5. Credits return east to west, one register per tile. The top keeps a counter
   (0 to 2) for each tile.

The order between quads and setup writes on one slot is set by the acceptance
of the write's beat 0 (Ports and registers, section Where requests meet). Beat 0
is taken into the input register before its slot is compared with the queued
quads, because a path from ``coef_data`` to ``coef_ready`` would have
694 - 2 × 347 = 0 ps. A beat 0 that has to wait therefore waits in the setup
queue, and ``coef_ready`` follows only the number of beats held (item 1). Quads
can wait for credits without bound, since a result port held not ready stops
its tile, so the order is kept by these rules and not by a cycle count.

The requirement is that beat 3 of a quad's packet reaches the last tile of its
row within 16 cycles of acceptance, without contention, which is the end of
cycle 15 when acceptance is cycle 0. The pipeline meets it with one cycle to
spare, and the latency run puts beat 3 in tile 7's hop register at the end of
cycle 14.

.. list-table:: Latency count
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - register loaded at the end of the cycle
   * - 0
     - quad input register (the quad is accepted)
   * - 1
     - head of the quad queue
   * - 2
     - SRAM pair 0 output register, addressed by the scheduler's decision in
       this cycle
   * - 3
     - row launch register, beat 0 (pair 1 is read)
   * - 4
     - hop register of the row's first tile, beat 0
   * - 5 to 11
     - hop registers of the next seven tiles, beat 0
   * - 12 to 14
     - hop register of the row's last tile, beats 1 to 3

The spare cycle is the only room on this path. The SRAM read path, from the
SRAM's clock through the fan-out to both rows' launch registers, takes 350 to
400 ps of the 694 ps period, and up to 403 ps from one half of the SRAM column
to the launch register of the far row. These figures are estimates on the SRAM's
typical-only timing view under a 10% derate.

Tile pipeline
-------------

1. The hop register takes every beat and drives the east pins. A beat for this
   tile goes into the two-entry packet buffer instead. An entry's credit returns
   in the cycle in which the last evaluation of its quad issues, or with the
   header for a quad that requests no point.
2. When a quad becomes current, its coverage is registered. The centroid offsets
   of its four pixels are registered in the next cycle, chosen from the
   registered coverage and the sample-position table in the single cycle that
   the requirements allow.
3. The point sequencer hands each lane one point at a time, so lane l takes
   points l, l + ``LANES`` and so on. It issues a point only when the result
   queue has room for its record, so no arithmetic pipeline ever stalls.
4. Each lane is a ``bary_point_unit``. A point issues as five consecutive cycles
   (``issue_index`` 0 to 4) that carry the coefficients of the planes 1/w, i/w,
   j/w, linear i and linear j with the same X and Y, and the next point may
   issue in the following cycle. The plane evaluation takes 6 cycles
   (``PLANE_LATENCY``), and the divide unit forms the reciprocal of 1/w and
   multiplies it into i/w and j/w in 13 more (``DIVIDE_LATENCY``). The record
   appears exactly ``POINT_LATENCY`` (15) cycles after the cycle of index 4.
5. The result queue sends the header and then the point records on ``res_*``.

A write to the sample-position table takes effect between two quads, so each
quad is evaluated with one table.

Throughput
----------

With 4 samples per pixel and center, centroid and all samples requested, a quad
has 4 (1 + 1 + 4) = 24 points and 120 plane evaluations. Two lanes take 60
cycles, so 16 tiles take one quad every 60 / 16 = 3.75 cycles against the
target of 4. A tile therefore has 64 cycles for each such quad, and its overhead
per quad must stay under 4 cycles. With one lane the figure is 7.5 cycles, so
``LANES`` = 2 is the only setting that meets the target. With n tiles enabled,
the block takes one quad every 60/n cycles with two lanes and 120/n with one.

The two-entry buffer keeps a tile busy. When the last evaluation of quad A
issues, its credit reaches the top within 8 cycles from the farthest tile, and
the next packet's beat 3 reaches that tile about 13 cycles after the scheduler
picks it, so a new quad is in the buffer about 22 cycles later, while the other
entry's quad takes 60. The launchers allow one quad every 2 cycles (two rows, 4
beats a packet), and each SRAM pair is then read at most half of the cycles, so
setup beats find free cycles.

The workload run of the testbench prints ``FIGURE cycles_per_quad N``, measured
in steady state as the cycles between two quad acceptances far apart divided by
the quads between them, and the top's limits bound it. The workload run
measured 3.75 cycles per quad, and the noreq run 3.77 after a stretch of quads
with no point.

Numerics
--------

All values are FP32, and an input whose exponent field is 0 reads as a zero of
its sign.

Plane evaluation computes E = a x + b y + c exactly, with x = X/16 and y = Y/16
(X and Y integers from 0 to 1023), and rounds once to nearest even at unbounded
exponent.

* A rounded magnitude below 2^-126 gives a zero with the sign of the exact sum.
  One at or above 2^128 gives an infinity with that sign.
* An exact zero sum gives +0, unless all three terms a x, b y and c are zeros of
  negative sign, which gives -0. A zero term a x has the sign of a, because
  x >= 0, and b y likewise has the sign of b.
* A NaN input gives NaN. An infinite a with X = 0, or an infinite b with Y = 0,
  gives NaN. Infinite terms of both signs give NaN, and otherwise an infinite
  term gives its infinity.
* Every NaN result is 0x7FC00000.

The perspective divide takes r = RCP(v) of the 1/w plane's value v. RCP is
defined by the reference model's reciprocal section, which uses a 128-entry seed
table and two Newton-Raphson steps in fixed point, states every truncation and
gives a 24-bit result mantissa. RCP(±0) = ±inf, RCP(±inf) = ±0 and RCP(NaN) =
NaN. Perspective i is MUL(i/w, r) and perspective j is MUL(j/w, r), where MUL is
the FP32 product rounded to nearest even at unbounded exponent, with the same
flush to zero, infinity and NaN rules as above and 0 × inf giving NaN. Linear i
and linear j are the plane values themselves. Results are bit-exact to the
reference model.

Ring and crossings
------------------

The ring runs from ``ring_in`` through the top's node, east along the south row
on ``ring_fwd``, back west on ``ring_ret``, east along the north row and back,
and out of the top. Each node and return stage is one register, so the ring
never stalls. A tile's node reaches its table, which is in the core domain,
with a four-phase request and acknowledge through two-flop synchronizers. The
address, data and read value sit in registers that hold still while the
handshake needs them, and the ring-side registers are not cleared by reset. Each
side starts a new transfer only after it has seen the other side idle. A frame
spends one ring cycle at a node, less than a crossing takes, so reads are
posted, and a node that cannot serve a frame marks it busy.

Resets
------

Each level synchronizes ``rst_n`` and ``ring_rst_n`` in a two-flop reset
synchronizer that asserts and releases on the clock edge. The top registers its
synchronized resets once more and drives the tiles' reset pins from those
registers, and each tile synchronizes them again, so a tile enters and leaves
reset exactly 3 cycles after the top's logic of the same clock. The top's ring
input register stays in reset one ``ring_clk`` cycle longer than the top's node,
because a frame taken in the node's first cycle would reach tile 0 while the
tile is still in reset. All flops have a synchronous reset or none, because
ASAP7's scan flops have no reset pin. Both clocks must run during either reset.
In ``test_mode`` the synchronizers are bypassed and each level's reset follows
its pin.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum low time
     - set by
   * - ``rst_n``
     - 5 ``clk`` cycles (3.5 ns)
     - the credits in flight on the rows
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (30 ns)
     - the clock crossing in each tile

Pipelines need one cycle of reset, since all valid bits have a synchronous
reset, and the synchronizers add delay but not length.

The tiles enter reset three cycles after the top, so a credit that a tile raised
just before its reset can still reach the top in the last cycle before the
tiles' first reset edge, cycle 5 after edge 1 (Ports and registers, section
Resets). The top's credit counters must still be in reset in that cycle.
Otherwise they count the stale credit as well as the two that each tile sends
after its reset, and the top overfills a packet buffer. The top's reset, which
starts in cycle 2, must therefore last 4 cycles, and one more covers the pin's
phase against ``clk``. The crossing adds nothing to the core reset, because the
core side's acknowledge has no reset. A core reset therefore neither repeats a
transfer that the core side has served nor drops one, and a request that is
still high when the core side leaves reset is served then. The tile enable
register's core side is the exception from release 1.3: it acknowledges such a
request without loading it, and the node sends the register again as a reload
(section Release 1.3 ECO).

A ring reset clears the ring side's request in its first cycle. The core side
sees the drop within 3 ``clk`` cycles and lowers its acknowledge one cycle
later, well inside one ring cycle, and the ring side's two-flop synchronizer
shows the settled acknowledge 2 ring cycles after the drop. The ring side waits
one cycle after its reset ends before it trusts that synchronizer. With 2 cycles
of reset at the tile it never reads a stale acknowledge as an idle core side,
which would let it start a transfer that the core side then misreads, and one
more cycle covers the pin's phase. The holding registers stay still for as long,
which covers a core side that serves a request in the cycle in which it falls.

Both resets may be applied together, each for its own minimum, in any order.

Test
----

All flops are on scan chains, and no chain ends on a synchronizer's first stage.
Each tile has 8 chains on ``clk`` and one on ``ring_clk`` (``scan_in[8]``). At
the top, chain 9r+c runs from ``scan_in[9r+c]`` on the west edge through the
top's own flops of its clock that feed row r (r = 0 south, 1 north), then
through chain c of the row's tiles from west to east, and out of
``scan_out[9r+c]`` on the east edge. Chains 8 and 17 are on ``ring_clk``. Clock
gates are ASAP7 ICG cells whose SE pin is ``scan_en``, reached through the clock
gate wrapper. Shift runs both clocks at 200 MHz. The flow's constraints leave
``scan_en`` and ``test_mode`` free, so that hold is repaired on shift paths too
(the chain links between tiles among them), and only the sign-off modes hold
them by case analysis.

Release 1.2 puts the 59 flops of the tile enable register (Ports and registers,
section Tile enable register) on chains 7 and 8 as SDFHx1 scan flops, which
invert like every other stage. They go at the head of each chain, between its
scan input and its first released flop, and every other chain link stays as
released.

.. list-table:: Chains that change in release 1.2
   :header-rows: 1
   :widths: 8 10 46 18 18

   * - chain
     - clock
     - flops added at the head
     - flops in release 1.1 and 1.2
     - unload in release 1.1 and 1.2
   * - 7
     - ``clk``
     - 20 of the core side ``u_tile_enable``: the core copy
       ``tile_enable[15:0]``, ``ack``, ``reload`` and the synchronizer
       ``u_request_sync``
     - 6,703 and 6,723
     - inverted in both
   * - 8
     - ``ring_clk``
     - 39 of the top's node ``u_ring``: the ring copy ``tile_enable[15:0]``,
       the holding register ``enable_hold[15:0]``, ``awake``,
       ``enable_request``, ``refresh`` and the synchronizers
       ``u_enable_ack_sync`` and ``u_enable_reload_sync``
     - 990 and 1,029
     - as shifted in, then inverted

In the final layout of ECO run E21 the node's flops stand at y = 133 to 146 µm,
south of the die's middle at 168.9 µm, so they join the south row's ring chain.
They are linked in serpentine order of location, and the two stages of each
synchronizer are linked together, first stage then second, so no chain ends on a
first stage. The core side's flops have their centroid at (34, 168.7) µm in E21,
at the mouth of the central channel just east of the top region, and also south
of the middle. The test ECO of run S12 legalizes each new scan flop beside its
place in E21. Chain 7 takes them because its head flop is the nearest among the
south row's core chains and it was the shortest core chain. It becomes the
longest chain, while the other core chains keep 6,709 to 6,717 flops and chain
17 keeps 969. The lengths of release 1.1 are those of top run P14, which ECO run
E21 keeps, and those of release 1.2 are those of run S12, as the project's scan
check traces them.

Every scan flop inverts, and every chain has an even number of inverters on its
links (runs P14, E21 and S12), so a chain unloads the complement of what was
shifted in when its flop count is odd. Chain 8 goes from 990 to 1,029 flops and
so inverts in release 1.2, where it did not before. The polarity of every chain
is in the integration notes (section Scan chains and the shift mode), and the
scan shift simulation compares each chain's unload with it.

In capture ``scan_en`` is 0 and ``test_mode`` stays 1, so each level's reset
follows its pin, and each new flop takes its functional next state from the
shifted-in values. With ``ring_rst_n`` low the node captures its reset state
(ring copy 0xFFFF, refresh pending, no request, not awake), and with ``rst_n``
low the core copy captures 0, ``reload`` 1 and, from release 1.3, ``fresh`` 0.
The holding register, ``ack``, the three synchronizers and release 1.3's two
delay flops have no reset and always take their functional next state. Otherwise the handshake takes one step from the shifted-in state, which
need not be one that operation reaches. The core side loads ``enable_hold`` into
the core copy whenever its synchronized request is high, ``ack`` is low and,
from release 1.3, ``fresh`` is set, and
the node starts a transfer whenever it looks idle with a refresh, a reload or a
write of 0x01 at its input.

Four captures cross between the clocks: the first stages of ``u_request_sync``
(from ``enable_request``), ``u_enable_ack_sync`` (from ``ack``) and
``u_enable_reload_sync`` (from ``reload``), and the core copy, which loads
``enable_hold``. Each tile's table crossing has four more: the first stages of
its request and acknowledge synchronizers, the table entry that the core side
writes from the held address and data, and the fetched data that the ring side
takes from the held read value. Paths between the clocks are bounded only in
delay and have no hold check (section Timing budgets), so these captures are
defined only while the launching clock holds still. A capture cycle therefore
pulses one clock only, once or for a launch and a capture. The other clock stays
low for the whole capture cycle, launch and capture included, from the last
shift edge, at least one shift period (5 ns) before the first capture pulse, to
the next shift edge. Every crossing is then a static path. Masking the crossing
captures at unload does not make a cycle that pulses both clocks safe, because a
second pulse carries a masked first stage on into the second stage, ``ack`` and
the core copy. Ports and registers give the rule (section Tile enable register,
After a scan test), and also the sequence that gives the register a known value
after a scan test.

Floorplan
---------

The block is a long rectangle. The top region sits at the west end. The south
row of eight tiles runs east from it along the bottom, the north row runs above
it, and a central channel separates the rows. The north row is placed mirrored
about the x axis (MX), so its result ports face the north edge and the clock,
reset and test pins of both rows face the central channel. The top region holds
one column of the eight SRAMs along the west edge and a strip of the top's
logic between that column and the tile array.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 20 56 24

   * - item
     - derivation
     - size
   * - tile cells
     - 27,922 cells (4,350 µm²) at the first synthesis, which scan flops, the
       clock tree and repair grow by about a fifth
     - 34,761 cells, 5,408 µm² (tile run T7)
   * - tile outline
     - The routed cells with taps (about 5,400 µm²) over 68% of the core give
       7,950 µm² of core. The height stays at 162.0 µm, a multiple of 10.8 µm,
       which keeps it on the 48 nm tracks and on the 5.4 µm strap pitch. The
       width is then 49.46 µm of core plus the 0.54 µm margin at each side,
       which is 936 sites and a whole number of 48 nm tracks at 50.544 µm.
     - 50.544 by 162.0 µm (936 sites by 600 rows), core 0.54 µm inside each
       edge, 8,188 µm²
   * - gap between tiles in a row
     - The tile pitch is a multiple of 48 nm and of the tile's 5.4 µm M5 strap
       pitch (10.8 µm together), so that the tile origins stay on the M5 tracks
       and one pattern of the top's M5 straps clears every tile's pins. 54.0 µm
       is the first such pitch with a gap of at least 2 µm.
     - 3.456 µm (pitch 54.0 µm)
   * - central channel
     - It holds the clock trunks and the reset and test fan-out. It is at
       least 5.4 µm wide and 24 nm more than a multiple of 48 nm (origin rules
       below).
     - 5.400 µm
   * - die height
     - The SRAM column sets it: eight SRAMs of 42 µm, three M4 tracks apart,
       from the first row above the die's lower edge with every SRAM pin on an
       M4 track, and one row above the column, rounded up to a whole row. The
       two tile rows and the channel need 329.4 µm of it, and the rest goes to
       the outer margins.
     - 337.770 µm
   * - top region
     - The SRAMs (5,618 µm²) and 1.3 times the top's synthesized cell area
       (766 µm²) over 62% of the die height give 31.6 µm, on the 48 nm grid.
     - 31.584 µm wide, full height
   * - die width
     - top region, 8 tiles at a pitch of 54.0 µm less one gap, and one gap east
       of the array for the ring turn and the scan outputs
     - 463.584 µm (156,585 µm²)

The tile with two lanes was estimated at 17,000 cells, and its first synthesis
at SS gave 28,000. The table below shows its largest parts. ``LANES`` = 2 stays,
because it is the only setting that meets the throughput target (section
Throughput).

.. list-table:: Tile cells at the first synthesis
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - cells
     - registers
     - area
   * - arithmetic of one lane (``bary_point_unit``, the fused plane
       evaluation with its 74-bit window and the divide unit)
     - about 9,400
     -
     -
   * - result queue
     - about 3,100
     - 1,775
     -
   * - packet buffer
     - about 2,250
     -
     -
   * - tile with ``LANES`` = 2
     - 27,922
     - 6,739
     - 4,350 µm²
   * - tile with ``LANES`` = 1
     - 16,912
     - 4,548
     - 2,702 µm²

The top's own logic synthesizes to about 4,550 cells and 1,546 registers, a
quarter of its estimate of 20,000 cells, so the SRAMs are nine tenths of the top
region's used area. Two columns of four SRAMs would set the region's width at
47.5 µm, and the region's utilization would stay at about 42% (top run P6).
With one column, the strip beside it is sized for the logic alone.

The eight SRAMs (16.72 by 42 µm, obstructing M1 to M4) stand in one column at
the west edge, mirrored about the y axis (MY) so that their pins face the logic
strip. From south to north the column holds SRAMs 6, 4, 2, 0, 1, 3, 5 and 7,
which are the low halves of pairs 3 to 0 and then the high halves of pairs 0 to
3. The order follows the reads:

* Pair 0 takes its address and enable straight from the scheduler's decision in
  the cycle of the read (section Top pipeline), so both its SRAMs sit at
  mid-height, next to the quad queue and the scheduler and the west pins. Pairs
  1 to 3 are addressed from registers one cycle ahead and can lie farther out.
* A launch register bit takes beat k's bit from pair k in cycle k, so each bit
  has four sources. With the halves split, the four sources of a low bit lie in
  the south half of the column and those of a high bit in the north half, each
  within 168 µm. The read from an SRAM to the launch register, which is the
  critical part of the SRAM path, therefore stays within one half.
* The south row's launch register sits near the south half and the north row's
  near the north half, next to its row's first tile. The bits whose sources lie
  in the other half cross the middle of the die once, either as read data or
  from the launch register to the tile, which is a whole cycle from a register
  against the tile's 347 ps input budget.

The reads and the launch outputs run north and south in the strip and over the
column on M5 and M7, and on M3 over short spans. The strip is 15 µm wide, with
about 290 free M5 tracks and, after the reservation, 156 M7 tracks. Across the
middle of the die about 390 signals cross: the 128 bits of each row whose
sources lie in the other half, the setup write data and addresses for the far
half, the far row's quad fields, the ring link, a credit vector, the scan links,
and the clock, reset and test fan-out. The power segments on every twelfth M7
track leave 137 M7 tracks in the strip, so the strip alone offers about 427
tracks, and the column's own M5 and M7 tracks carry the rest. The reserved M7 tracks run north
and south too, so the reads run beside them and never across them. East and
west runs use M4 and M6, under and over M7.

The quad, setup, ring, clock and test pins (318 in all) are on the west edge
at mid-height on every second M6 track, over SRAMs 0 and 1, and run east on M6
across the column above its M4 obstruction. The scan outputs are on the east
edge.

Every west pin of the tile sits on the same M4 track as its east twin, so a
tile's output meets its east neighbour's input across the gap without a jog.
The twin of ``credit_out[j]`` is ``credit_in[j]``, and ``credit_out[7]`` has
none. West and east pins use M4 alone (248 pins on the 3,375 M4 tracks of the
tile's height), because no tile height or origin puts both M4 and M6 pins on the
top's tracks in the mirrored row. South and north pins use M5 tracks, and the
``clk`` pin is at x = 25.932 µm on the north edge. On the platform's tracks (M4
at 12 + 48n nm in y, M5 at 12 + 48n nm in x), the origins follow three rules:

* Each tile's x origin is a multiple of 48 nm.
* The south row's y origin is a multiple of 48 nm.
* The north row's y origin plus the tile height is 24 nm modulo 48 nm, because
  a mirrored pin at height y lands at the origin plus the height less y.

The south row is placed at y = 4.176 µm and the north row at y = 171.576 µm.
Tiles route on M1 to M6 and the top on M1 to M7. One M7 track in three over the
whole die, starting with the track at x = 16 nm (2,415 tracks), is reserved for
the chip's texture-return bus and blocked for the router, and no wire of the top
lies on it (the integration notes, section Reserved tracks).

Clocking
--------

``clk`` enters the west edge at the height of the central channel, crosses
the SRAM column on M6 between SRAMs 0 and 1, and a trunk runs east along the
channel, and a tap at each tile column drives the clock pins of
the south and north tile of that column, which both face the channel. The clock
tree script balances the taps to the tiles' clock pins and tunes the top's own
registers to the tiles' internal insertion delay, so that the launch and credit
registers meet the first tile of each row as one tile meets the next.
``ring_clk`` has its own tree of the same shape in the same channel.

Flat skew across the hierarchy must stay within 120 ps. Clock arrival at
neighbouring tiles' clock pins, and at the top's launch and credit registers
against the first tile of their row, must differ by under 20 ps. The ECO
stage balances the roots of the top's own registers against the extracted tile
clock pins, with the tiles' internal insertion delay taken from their timing
views. Across both levels the flat skew is 19.6 ps at SS and 24.4 ps at FF, and
neighbouring tiles' registers are within 0.5 ps of each other (top run P14).

A hop is the hop register's output, the east pin, the 3.456 µm wire and the next
tile's input. At FF it is estimated to have about 25 ps of hold margin over the
capture register's hold time and the 8 ps hold uncertainty, and a later clock at
the capturing tile takes from that margin one for one, so with skew under 20 ps
about 5 ps remains. The tile's constraints time every hop port for hold from a
minimum external delay of 0 at the mean clock arrival, so any hold shortfall of
a hop is repaired inside the tiles.

Timing budgets
--------------

A hop (packet, credit and the scan links of chains 0 to 7 between tiles) gets
half of the period on each side of the boundary. The tile's constraints give
each hop input and output 347 ps of external delay, so a path from a register to
a hop pin, or from a hop pin to a register, gets 694 - 347 - 21 = 326 ps inside
the tile. A whole hop then uses at most 652 ps, and the remaining
694 - 21 - 652 = 21 ps covers the neighbour skew and the short wire. The ring
ports and scan chain 8 get 5,000 ps against ``ring_clk``. In ``shift`` every
port gets 40% of the 5 ns period (2,000 ps). Every minimum budget is 0 from the
mean clock arrival. The top's launch and credit registers face the first tile of
their row under the same budgets.

The tile's result pins reach the top's result ports through a port buffer and
wire in the top. The tile's ``res_*`` budget is therefore the top's port budget
of 278 ps plus 30 ps for that buffer and wire, 308 ps in all. The top's port
budgets are in the integration notes (section Timing at the ports). Centroid
selection, from the registered coverage to the registered offsets, takes one
cycle.

Paths between ``clk`` and ``ring_clk`` are bounded to 694 ps by
``set_max_delay -ignore_clock_latency``, and their hold is not checked, because
each passes a two-flop synchronizer or is held still while the other side
samples it. The tile's reset pins are bounded to one core period in the same
way, and their hold is checked from a zero delay.

Power grid
----------

The tile's supply pins are its M6 straps, 0.288 µm wide at a 5.4 µm pitch, with
VDD centred at y = 2.7 + 5.4k µm and VSS at y = 5.4k µm. That pattern maps onto
itself under the mirror, so the top's M8 straps run straight over the tiles' M6
straps in both rows. The tile's M5 strap pairs start at x = 2.64 + 5.4k µm, and
the top's M5 straps in the margins and the channel follow the same pattern. The
top's own grid has VDD and VSS pairs of 0.288 µm straps every 2.7 µm on M6 and
M8, and M9 straps 3.0 µm wide at an 8 µm pitch over the whole die. Single-track
M7 segments on every 12th M7 track, none of them reserved, join M6 to M8,
because the reserved tracks leave M7 no room for wide straps. Over the SRAM
column, M5 strap pairs every 1.44 µm reach the SRAMs' M4 supply pins and meet
the M6 straps above. Each SRAM is counted at 2 mW, so the column is the densest
load, at 2 mW / 702 µm² = 2.85 W/mm² over 16.72 by 336 µm (16 mW in all). The
column's current rises through M5 and M6 into the two or three M9 strap pairs
that cross it, so the bumps nearest the west edge carry it.

The drop analysis feeds the grid from an assumed bump array. VDD and VSS bumps
form a checkerboard with the bumps of each rail 50 µm apart, and each bump is a
16 µm pad with feed points every 4 µm on the M9 straps under it. The VDD array
is centred on the die (first bump at x = 6.8 µm) and the VSS array is offset by
25 µm both ways. That gives 70 VDD bumps with 665 feed points and 54 VSS bumps
with 540. A VDD bump lies over the SRAM column, but the first VSS bumps are at
x = 31.8 µm, so the column's ground current runs east on M8 and M6 first. M8 and
M9 are taken at 8.4 and 8.9 mΩ a square in the flow's drop analysis.

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add. A tile takes 0.6% (4.2 mV at 0.7 V) from its M6 straps to its
cells, because that path is short and the tile's load is spread evenly. The top
takes 1.9% (13.3 mV) from the bumps through M9, M8 and M7 to the tile pins and
its own cells, including the SRAM column. IR figures rest on the SRAM's
abstract power model and are estimates.

Figures from runs
-----------------

Tile and top runs are named as in the table of runs, and bench runs are those of
the testbenches.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - figure
     - limit
     - measured
   * - tile cells after synthesis
     - estimate 17,000
     - 27,922 (first synthesis, SS)
   * - top cells of its own after synthesis
     - estimate 20,000
     - 4,567 (top synthesis)
   * - tile utilization
     - 68%
     - 67.9% (tile run T8)
   * - top region utilization
     - 62%
     - 62.7% (top run P14)
   * - die area, tile and top
     - 8,200 µm² and 159,000 µm²
     - 8,188 µm² (tile run T8), 156,585 µm² (top run P14)
   * - channel widths
     - 10 µm
     - 3.456 µm between tiles, 5.400 µm between the rows (top run P14)
   * - tile setup slack at SS, hold slack at SS and FF, both modes
     - 0 ps
     - setup +21.6 ps at SS, hold +10.0 ps at FF (tile run T8, extracted)
   * - top setup and hold slack, both modes
     - 0 ps
     - setup +2.9 ps at SS, hold +2.9 ps at FF (top run P14, extracted)
   * - flat setup and hold slack across both levels
     - 0 ps
     - setup +14.09 ps at SS, hold +5.74 ps at FF, both modes (top run P14)
   * - flat clock skew
     - 120 ps
     - 19.6 ps at SS and 24.4 ps at FF (top run P14)
   * - neighbour skew at the tiles' clock pins
     - 20 ps
     - within 0.5 ps (top run P14)
   * - SRAM read path to the farther launch register
     - about 400 ps (estimate)
     - within the top's setup slack of +2.9 ps (top run P14, on the SRAM's
       typical-only view)
   * - static IR drop, tile and top
     - 0.6% and 1.9%
     - tile 0.47% on VSS (tile run T8), top 1.71% on VSS and 1.07% on VDD (top
       run P14), estimates on the SRAM's and the tile's power figures
   * - SLVT share of cells
     - 35%
     - tile 12.6% (tile run T8), top 9.5% (top run P14)
   * - hold buffers, share of cell area
     - 7%
     - tile 4.79% (tile run T8), top 4.24% (top run P14)
   * - beat 3 in the last tile's hop register
     - end of cycle 15
     - end of cycle 14 (latency run)
   * - cycles per quad, sustained workload
     - 4.0
     - 3.75 (workload run), 3.77 after quads with no point (noreq run)
   * - scan chain lengths, ``clk`` and ``ring_clk`` chains
     -
     - tile 827 to 828 flops on each of its 8 ``clk`` chains and 116 on its
       ``ring_clk`` chain (tile run T8); the top's 18 chains hold 969 to 6,717
       flops each, its own 1,546 flops at their heads (top run P14), and 969
       to 6,723 with 1,605 of its own in release 1.2 (test ECO run S12)

Tile runs T4 to T8 are the tile's sign-off runs, on extracted parasitics in both
modes at every corner. Runs T6 and T8 gave SIGNOFF PASS, T8 in the outline of
50.544 by 162.0 µm. Sign-off's DRC samples 36 of the tile's windows and a fifth
of the top's, so the other windows are not checked for DRC.

The top's runs P7 to P14 laid out the single SRAM column. The SRAMs stand three
M4 tracks apart, because the router could not reach the lowest pin of an SRAM
that abuts the one below (run P7), and the west pins keep clear of the M6 strap
pairs (run P9). Sign-off puts the tiles' clock pins about 7 ps later at FF than
the flow's own extraction does, so the post-route ECO gives the paths into the
tiles 10 ps more hold margin and a few picoseconds less setup uncertainty,
and the result outputs 7 ps less hold margin, in the repair after the clock
tree as well (runs P10 to P14). The top's hold buffers then fall from 10.1% to
4.2% of its cell area. The static drop at the tiles' ground pins needed M9
straps 3.0 µm wide (run P13).

RTL status
----------

The RTL is frozen at commit 8c62545, the last commit that changed ``rtl/``. The
layout closure of both levels (tile runs T4 to T8, top runs P4 to P14) asked for
no RTL change: every fix was in the constraints, the layout scripts or the
testbench. From here on the RTL changes only for a reason from a sign-off
report, a review finding or a failing test, named in the commit. Coverage runs
in CI from the freeze on. Each level's last netlist is proved equal to the RTL
with scan held off, and sign-off's equivalence and RTL checks pass at both
levels.

The RTL of release 1.1 stands as ``eco/rtl.patch`` on the frozen RTL, and
``rtl/`` keeps release 1.0 (section Release 1.1 ECO).

Release 1.1 ECO
---------------

Release 1.1 adds the tile enable register (Ports and registers, section Tile
enable register) after sign-off, as a functional ECO on the routed top of run
P14. The tile, the SRAMs, the floorplan, the pins, the power grid and the clock
trees stay as released, and ``make signoff`` rebuilds release 1.0 before it
builds the ECO on that database. The stage is ``make eco``:

- Logic. The patched RTL is synthesized on its own. The patch enters the
  released netlist where the new netlist first differs from it (the credit
  counters' outputs and the pick's first gates), reuses every released net that
  still computes what the new logic needs, and copies new logic only where the
  inputs of registers, SRAMs and tiles still differ. The equivalence proof of
  the ECO's netlist against the patched RTL is the gate; the patch script's own
  comparison is random simulation.
- Placement. Only the new and resized cells are legalized, with every released
  cell locked. Most land in the top's logic strip around the scheduler and the
  ring node. The core side of the tile enable register stands just east of the
  strip, at the mouth of the central channel (centroid x = 34 µm, where the top
  region is 31.584 µm wide), as ECO run E21 placed it. The released cells
  that the ECO removes, because the new logic leaves them without loads, or that
  legalization moves next to a resized cell, are listed under the except list
  of the ECO's frozen table.
- Clocks. The new flops join existing leaf nets of ``clk`` and ``ring_clk``
  next to their logic. No tree is rebuilt or rebalanced.
- Routing. Only the new and changed nets are routed again.
- Timing. Repair runs on sign-off's own parasitics. Placed repair works to a
  30 ps margin and moves no cell, and the routed rounds only size cells within
  their footprint and swap thresholds. Every endpoint is compared with P14 at
  sign-off, the ``res_ready`` ports among them.
- Utilization. The requirements' 62% for the top region is read as a target
  that the project's floorplan check holds within 3 points. P14 stood at 62.7%
  and the ECO at 63.0%.
- Scan. The new flops are not on scan chains in release 1.1, so full scan
  misses them (design review, finding E6). Release 1.2 puts them on chains.

The figures after the ECO, against P14, are in the Vitoria-BARY overview
(section Release 1.1), and the ECO runs E1 to E21 in the table of runs.

Release 1.2 ECO
---------------

Release 1.2 puts the 59 flops of release 1.1 on scan chains (section Test) as a
test ECO on the released top of release 1.1, ECO run E21. It starts from E21's
routed database rather than building the functional ECO again on P14 with scan
in. E21 is what was signed off and handed over, and a test change to it should
touch only the new flops, their links and what their paths need. Rebuilding on
P14 would place and route the 528-cell functional patch again and reopen the
timing closure that took runs E10 to E21. The frozen check therefore compares
with E21, and a second run of it against P14 gives the change of releases 1.1
and 1.2 together. ``make signoff`` rebuilds T8, P14 and E21, checks their DEFs
against the released ones by sha256, builds the test ECO on E21, and signs off
the tile and the test ECO. ``make signoff-top`` and ``make signoff-eco`` sign off
the tops of releases 1.0 and 1.1 once those are built. The stage is ``make
scan-eco``:

- Flops. Each of the 59 DFFHQNx1 flops becomes an SDFHx1 of its threshold
  voltage, under its name and at its place. SDFHx1 is wider, so the new flops
  are legalized with every other cell locked.
- Chains. The new flops go at the heads of chains 7 and 8 as section Test
  gives. Three BUFx4 buffers give them scan enable, at most 32 flops each, each
  from the nearest released scan enable net, so a released net gains one load.
- Sizes. Release 1.1's placed repair resized released cells for margin on
  placed wires. Off the new logic's paths (release 1.1's cells and the new
  flops with their fan-in and fan-out, 1,121 cells) the released cells get
  their sizes of release 1.0 back wherever these fit in place (207 cells). The
  83 resized cells on those paths keep release 1.1's sizes. Given back as
  well, they left the credit counters 12.1 ps short after repair (run S11).
- Routing. Only the nets whose pins changed are routed again.
- Repair. On the flow's extraction only the new flops, their enable buffers
  and what the new flops feed may change, sizes within their footprint and
  thresholds. Hold repair runs only where hold misses. With the released hold
  margin of 2 ps it strung 493 buffers onto the ``res_ready`` ports, which meet
  hold at sign-off (run S1).
- Thresholds. On sign-off's own parasitics every released cell off the new
  logic's paths gets its threshold voltage of release 1.0 back (2,774 cells),
  and swaps then mend only the paths that miss by the flow's timing, with a
  3 ps margin. The new logic's paths keep release 1.1's thresholds. With those
  given back too, sign-off's timing still met but flat timing on the flow's
  extraction missed the credit counters by 18 ps (run S10).
- Except list. The stage writes the released cells that it moves or removes,
  each with its reason, to ``5_scan_changed.txt`` in the build folder. ``make
  check-frozen-list`` fails unless that list equals the except list of the
  ECO's sign-off configuration, group by group, and ``make signoff`` runs it
  before sign-off. No make target writes a committed file.

.. list-table:: Goals on sign-off's frozen figures, set before sign-off, and run S12
   :header-rows: 1
   :widths: 22 22 28 28

   * - figure
     - goal against E21
     - run S12 against E21
     - run S12 against P14
   * - ``cells_added``
     - at most 10
     - 4 (three enable buffers, one hold buffer)
     - 691
   * - ``cells_removed``
     - 0
     - 0
     - 191
   * - ``cells_moved``
     - at most 61
     - 61 (the 59 flops and two gates of release 1.1)
     - 32
   * - ``cells_resized``
     - at most 3,300
     - 3,021 (mostly thresholds and sizes of release 1.0 given back)
     - 261

The goals bound the change against E21, the database that the ECO starts from.
Most of ``cells_resized`` against E21 is release 1.0's thresholds and sizes
coming back, so the figure against P14 is the one that shows what release 1.1's
repair still holds: 261 released cells, 178 on another threshold voltage and
83 of another size, all on the paths of release 1.1's logic. Each is listed
with the endpoint of its worst path in the runs folder, and most of them lie on
the credit counters' paths through the pick (195) and the quad queue's ready
register (22). The SLVT share of the top's cells falls from 25.8% in E21 to
10.4% (9.5% in P14).


Release 1.3 ECO
---------------

Release 1.3 makes both resets clear what Ports and registers (section Resets,
What each reset guarantees) says they clear. It is a functional ECO on the
released top of release 1.2, test ECO run S12. The tile, the SRAMs, the
floorplan, the pins, the power grid and the clock trunks stay as released. The
change is a patch to the RTL in eco/reset/, applied after release 1.1's patch to
another copy of the sources, so that releases 1.0 to 1.2 rebuild as they were.

Design
~~~~~~

- Ring output (finding D10). The tiles enter and leave ring reset 3 ``ring_clk``
  cycles after the top's ring logic: the top's register for the tiles' reset pin
  and each tile's two-flop synchronizer. Until a tile enters reset, its return
  stage still passes frames on, and in release 1.2 the top's output register had
  already left reset when the last of them arrived. Release 1.3 delays the
  top's register for the tiles' reset by two more ``ring_clk`` flops, which
  stand for the tiles' synchronizer, and holds the output register in reset
  while the top's ring reset, that register or either delay flop shows a reset.
  The output register is thus in reset from the top's first cycle in reset until
  the cycle in which the tiles leave it, and every frame that a tile passes on
  meanwhile is dropped. Once the tiles have been in reset for a cycle, every
  ring register in the top and the tiles is clear, so the first frame that can
  leave after the reset is one taken by ``ring_in`` after it. The input side is
  unchanged: the top's input register already stays in reset one cycle longer
  than the node.
- Core copy (finding D6). The core side of the tile enable register gets one
  flop, ``fresh``, that a core reset clears and that sets once the core side
  sees its synchronized request low. The core side loads the core copy and
  lowers ``reload`` only when it serves a request with ``fresh`` set. A request
  that is already high when the core logic leaves reset, one that the reset cut
  or one that a pattern or power-up left with any value in the holding register,
  is acknowledged as before but not loaded, and ``reload`` stays high. The node
  closes that handshake, sees the reload level while idle and sends the ring
  copy as a reload, which the core side then loads. The core copy therefore
  holds 0 from the core reset until it loads a value that the node sent after
  the core logic left reset, and that value is the ring copy as it then stood.
  The cost is one more handshake after a core reset that outlasts the node's
  first reload request, about 6 ``ring_clk`` cycles until the first dispatch,
  and reads of 0x01 stay busy until the second reload has crossed. The other way
  that the
  review of release 1.2 offered, limiting the rule to a block that has had a
  ring reset, would leave a core reset alone without its guarantee.

Both changes stay within one clock each, so they add no crossing. The delay
flops have no reset: they shift the tiles' reset level, 1 meaning in reset, and a
ring reset fills them within 3 cycles, whatever a start state left in them.
``fresh`` has a synchronous reset from the core reset, which clears it in the
reset's first cycle. The core side judges its synchronized request, so a request
that rose up to two ``clk`` cycles before the core logic left reset is seen low
after it and is loaded. That is safe: such a request was raised by the node
after the core reset began, and the node raises a request only with the ring
copy, or the write that sets it, in the holding register. Only a request that
was high through the whole reset can carry a value that the ring copy does not
hold.

.. list-table:: Flops that release 1.3 adds
   :header-rows: 1
   :widths: 34 12 54

   * - flop
     - clock
     - chain
   * - ``tile_ring_reset_delay[0]``, ``tile_ring_reset_delay[1]``
     - ``ring_clk``
     - 17, after ``tile_ring_rst_n``, the tiles' ring reset register, 969 to
       971 flops, still unloading the complement
   * - ``u_tile_enable.fresh``
     - ``clk``
     - 6, after ``u_scheduler.credit_count[4]``, 6,712 to 6,713 flops, now
       unloading the complement

ECO stage
~~~~~~~~~

``make reset-eco`` builds it on S12's routed database:

- Logic. The patched RTL is synthesized on its own, and the cone search of
  release 1.1 finds where the new netlist first differs from S12's and copies
  only the differing logic, with the new flops at their neutral values
  (``fresh`` 1, the delay flops 0) giving S12's function. The search takes
  release 1.1's cells as released logic and names its own cells ``rst_*``. On
  S12 it adds 8 gates and the 3 flops and moves 7 inputs of released cells: the
  data inputs of ``u_ring.ring_out_valid`` and ``u_tile_enable.reload`` and the
  load enable of the core copy. The equivalence proof of the final netlist
  against the patched RTL is the gate.
- Scan. Each new flop is created as an SDFHx1 of its threshold voltage, placed
  at the middle of its connections, and linked into a chain right after the
  nearest released flop of its clock whose scan output goes straight to the
  next scan input, so that each new link is a few microns long. Linked at the
  head of chain 8, as release 1.2 did, the new ring_clk flops drove the released
  head 94 µm away and broke the slew limit (run R4). Its scan enable comes from
  the nearest scan flop's enable net. The lengths are those that the project's
  scan check traces in run R5.
- Placement and routing. The new cells are legalized with every released cell
  locked, and only the nets whose pins changed are routed again. The released
  cells that the patch leaves without loads are removed.
- Clocks. The new flops join the leaf net of a released flop of their clock
  next to their logic: the tiles' ring reset register for the delay flops, and
  the core side's ``ack`` for ``fresh``. No tree is rebuilt.
- Timing. Repair touches only the new cells and the paths through them, sizes
  within the footprint and thresholds, and runs only where a path misses. No
  released path may lose slack: in each mode and corner the worst setup and
  hold slack are at least S12's, or each path that lost slack is named with its
  cause in the runs' record.
- Except list. The stage writes the released cells that it removes or moves and
  the flops that it adds to released clock nets, each with its reason, and
  ``make check-frozen-list`` compares that list with the except list of the
  ECO's sign-off configuration, group by group.

.. list-table:: Goals on sign-off's frozen figures, set before the ECO's first run, against S12
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - goal
     - reason
   * - ``cells_added``
     - at most 20
     - 11 cells of the patch and a few hold or repair buffers
   * - ``cells_removed``
     - at most 10
     - released gates that the patch leaves without loads
   * - ``cells_moved``
     - at most 5
     - every released cell is locked while the new cells are legalized
   * - ``cells_resized``
     - at most 30
     - repair sizes only cells on the new logic's paths

Release 1.4 ECO
---------------

Release 1.4 times the top by tile models written from the parasitics that
sign-off extracts, and judges flat timing on them. The flow's own extraction,
which the released views, the flat check and the ECO stages of releases 1.1 to
1.3 read, gives the tile 11% more wire capacitance than sign-off's and grounds
most of its coupling (runs, section Extraction). The RTL, the tile's layout,
the SRAMs, the floorplan, the pins, the power grid and the clock trunks stay as
released, and releases 1.0 to 1.3 rebuild to their released DEFs.

Timed against the new models, release 1.3's top (run R5) misses hold at FF by
1.36 ps on ``res_ready[7]`` and ``res_ready[15]``. Each is an input port with a
zero minimum delay that reaches a tile's ``res_ready`` pin through a hold buffer
and an input buffer, both SLVT. The new models ask 2.5 ps more input hold on
average at FF than the released ones, because the tile's clock tree reads up to
3.9 ps later on sign-off's parasitics. The same ports hold the worst setup at SS,
so the port's window is narrow at both ends: the specification's budget of
278 ps at SS and a minimum of 0 at FF.

ECO stage
~~~~~~~~~

``make timing-eco`` starts from R5's routed database and changes only threshold
voltages:

- Timing. The stage reads sign-off's parasitics of R5 at SS and FF, the tile
  models written from sign-off's parasitics, and the sign-off constraints of
  ``func`` in place of the flow's. Its timer gave R5's hold misses within
  0.35 ps of sign-off's, setup on the port paths within 4.2 ps (2.94 ps
  against 7.1 ps on ``coef_valid``, 9.08 ps against 6.90 ps on
  ``res_ready[6]``), and the ring input ports' hold 4.6 ps worse than
  sign-off's, which errs on the safe side.
- Swaps. Each end under 3 ps of hold at FF gets one swap a round: the
  combinational cell on its path whose next slower threshold voltage gains most
  hold, as long as every path through that cell keeps 8 ps of setup at SS. A swap
  keeps the cell's footprint, pins and wires, so the parasitics stay valid and
  nothing is placed or routed again. Clock cells, flops and clock gates are not
  swapped.
- Margins. Hold of 3 ps and a setup floor of 8 ps on the stage's own timing
  leave at least 2 ps of hold and 5 ps of setup at sign-off, after the 0.35 ps
  and 2.2 ps by which the stage read these paths better than sign-off.
- Except list. No cell is added, removed or moved, so the except list is empty,
  and ``make check-frozen-list`` compares it with the stage's list.

.. list-table:: Goals set before the ECO's first sign-off run, against R5
   :header-rows: 1
   :widths: 30 30 40

   * - figure
     - goal
     - reason
   * - ``hold_slack_ns``
     - at least 0.002
     - the worst hold at any corner, in both modes
   * - ``setup_slack_ns``
     - at least 0.005
     - the worst setup at any corner, in both modes
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0
     - threshold swaps alone
   * - ``cells_resized``
     - at most 30
     - a few buffers on each short port path

What the top keeps
~~~~~~~~~~~~~~~~~~

The top's thin margins are on port paths, whose two ends the specification's
port budgets fix, and on the ring input hold at FF. The top keeps at least
2 ps of hold at FF and 5 ps of setup at SS there, which covers the difference
between the stage's timer and sign-off's. TT sits between the two. Flat timing
across the hierarchy on sign-off's parasitics had 14.9 ps of setup at SS and
4.2 ps of hold at FF on R5, so it is not what limits the top. The tile's own
paths are as released and are judged by the tile's sign-off.
