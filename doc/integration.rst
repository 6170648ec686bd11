Vitoria-BARY integration notes
==============================

Vitoria-BARY is delivered as one hard block, ``bary_top``, with 16 placed copies
of the tile ``bary_tile`` and eight 256x64 SRAMs inside. The GPU places one block
in each of its 12 clusters. The block is a long rectangle of 479.472 by
335.070 µm, with the rasterizer, setup, ring, clock and test pins on the west
edge, the scan outputs on the east edge and the 16 result ports on the north and
south edges. It uses M1 to M7 for signals and M8 and M9 for power. The ports and
their behaviour are specified in Ports and registers, and the design in the
plan.

What the block needs
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - requirement
   * - ``clk``
     - 694 ps (1.44 GHz) in functional mode and 5 ns in scan shift, on the west
       edge at the height of the central channel. The block's own tree takes it
       from the pin to every register.
   * - ``ring_clk``
     - 10 ns in functional mode, asynchronous to ``clk``, and 5 ns in scan
       shift, on the west edge beside ``clk``.
   * - ``rst_n``
     - active low, asynchronous, held low for at least 5 ``clk`` cycles
       (3.5 ns) with both clocks running
   * - ``ring_rst_n``
     - active low, asynchronous, held low for at least 3 ``ring_clk`` cycles
       (30 ns) with both clocks running
   * - ``scan_en``, ``test_mode``
     - both 0 and static in functional mode, both 1 during scan shift
   * - scan chains
     - 18 chains from ``scan_in[17:0]`` (west) to ``scan_out[17:0]`` (east).
       Chains 0 to 8 run through the south row and 9 to 17 through the north
       row, and chains 8 and 17 are clocked by ``ring_clk``. Each chain passes
       8 tile chains of 827 or 828 flops (116 on chains 8 and 17, tile run T4)
       and the top's own flops that feed its row, whose count is to be
       measured.
   * - power
     - VDD and VSS from a checkerboard of bumps over the whole block, the bumps
       of each rail 50 µm apart, each bump a 16 µm pad landing on the block's
       M9 straps (1.6 µm wide at an 8 µm pitch). The block's static drop limit
       of 2.5% per rail counts from those pads and holds only with that array.
       Each tile takes 20.5 mW at the workload (tile run T4). The total power
       is to be measured by the top's sign-off power check.
   * - M7 tracks
     - The chip's texture-return bus crosses the block on every third M7 track
       (section Reserved tracks).
   * - result consumers
     - placed across the north and south edges from their tiles (section Result
       ports)

Reset pins may change at any time, because each level synchronizes them. In
``test_mode`` the synchronizers are bypassed, and each level's reset then
follows its pin.

Timing at the ports
-------------------

Budgets are the delay outside the block, measured from the mean clock arrival at
the block's port registers. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and
outputs carry 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - ports
     - clock
     - outside delay, func
     - minimum, func
   * - ``quad_*``
     - ``clk``
     - 312 ps
     - 0 ps
   * - ``coef_*``
     - ``clk``
     - 347 ps
     - 0 ps
   * - ``res_*``
     - ``clk``
     - 278 ps
     - 0 ps
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - 0 ns
   * - every port in ``shift``
     - its clock
     - 40% of the period (2 ns)
     - 0 ns

Setup is signed off at SS (0.63 V, 100 C) with OCV and hold at SS and FF, with
21 ps of setup and 8 ps of hold uncertainty. The specification limits the flat
clock skew inside the block to 120 ps.

The block does not meet all of these yet. After extraction, the top's routed
run misses setup by 14.0 ps on the ``res_ready`` paths, and flat timing shows
177.5 ps of ``clk`` skew and misses hold on the reset distribution to the tiles
and from the south row's launch register to tile 0. These are open (the plan,
section Figures from runs).

Result ports
------------

Result port t belongs to tile t. Ports 0 to 7 are on the south edge and ports 8
to 15 on the north edge, west to east, each on M5 within the width of its own
tile. Tile column t spans x = 47.472 + 54 t µm to x = 99.312 + 54 t µm from the
block's origin. Place each consumer across the edge from its tile, so that its
278 ps budget is spent on its own logic rather than on wire along the edge.

Reserved tracks
---------------

M7 is vertical, with a pitch of 64 nm and tracks at x = 16 + 64n nm from the
block's origin. The block draws nothing on the tracks with n a multiple of 3
(x = 16 + 192m nm, 2,498 tracks) over the whole outline, and the chip's
texture-return bus may use them (proposed track phase). The block's power straps
join M8 to M6 with single-track M7 segments on every 12th track (n = 1 + 12m),
which is never a reserved one.

What you receive
----------------

Every view comes from one signed-off run of the Makefile. Until the block is
signed off, the README says so and the views come from the best routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - ``bary_tile`` and ``bary_top``, merged with the standard cells and the
       SRAMs
   * - LEF
     - abstracts of ``bary_tile`` and ``bary_top``: outline, pins and
       obstructions, with the reserved M7 tracks free
   * - netlists
     - final Verilog of ``bary_tile`` and of ``bary_top`` with its tile and SRAM
       instances
   * - Liberty
     - timing models of ``bary_tile`` and ``bary_top`` at SS and FF, each
       written in a session with that corner alone
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - constraints of each level for ``func`` and ``shift``

Limits you must respect
-----------------------

* The quad, setup and result ports follow the usual valid/ready rules, and the
  block accepts at most one quad and one setup beat a cycle.
* Setup sends the four beats of a primitive in order. A quad accepted after
  beat 0 of a write to its slot waits for beat 3, so setup must not hold back
  the remaining beats of a primitive until such a quad returns results.
* Quads and setup on one slot need no other synchronization, because the block
  keeps the order given in Ports and registers (section Where requests meet).
* Write all 16 table registers of every tile before you send quads that request
  the centroid or all samples, because the tables are undefined after power-up.
  A write with node count 31 reaches every tile. Repeat it until it returns
  done.
* Ring frames go out with status request. Repeat a frame that returns busy.
  Reads are posted, so read an address until the answer is done.
* A table write takes effect between two quads. To be sure that later quads use
  it, read the written register back from each tile and send those quads after
  the read returns done.
* After a core reset, setup starts again at beat 0. Setup cannot see when an
  accepted beat is written, and the top holds up to four accepted beats that are
  not yet written. Rewrite the slots of the primitives that the last four beats
  accepted before the reset belong to (at most two) before quads name them.
* After a ring reset, repeat every table write that a read-back had not yet
  confirmed, because such a write may or may not have taken effect.
* A result port may be held not ready for any time. It stops its tile once the
  tile's result queue is full and, through the credits, the whole block once
  all tiles are full.
* The block meets one quad every 4 cycles at 4 samples per pixel with all three
  requests (3.75 cycles in the workload run). Smaller quads leave tiles idle
  between credits, and larger ones take longer.
