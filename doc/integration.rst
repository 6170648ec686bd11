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

Both levels meet these at sign-off (tile run T6, top run P6), and the project's
flat timing check meets setup and hold across the hierarchy with 32.5 ps of flat
clock skew (top run P5).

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
     - ``bary_tile`` and ``bary_top``, merged with the standard cells; the
       SRAMs stay empty black boxes, since the kit ships no GDS for them
   * - LEF
     - abstracts of ``bary_tile`` and ``bary_top``: outline, pins and
       obstructions, with the reserved M7 tracks free
   * - netlists
     - final Verilog of ``bary_tile`` and of ``bary_top`` with its tile and SRAM
       instances
   * - Liberty
     - timing models of ``bary_tile`` and ``bary_top`` at SS, FF and TT, each
       written in a session with that corner alone
   * - SPEF
     - parasitics of each level, one file that serves every corner, since the
       platform's extraction rules have one corner
   * - SDC
     - constraints of each level for ``func`` and ``shift``

Hand-off
--------

``make handoff`` collects the views of both levels from the final databases into
``build/handoff/``, with one folder for each level. It first brings
``final-tile``, ``views-tile`` and ``final-top`` up to date, which reruns only
the stages whose inputs have changed, and then writes the top's LEF and timing
models (``make views-top``, into ``build/handoff_work/bary_top/views/``), each
corner in a session of its own. Every file is named after its level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - final layout (the flow's ``6_final.gds``). The top's contains the tile's
       layout. Its SRAMs are empty cells, because the platform has no drawn
       SRAM.
   * - ``LEVEL.lef``
     - abstract. The tile's blocks M1 to M6 over its outline. The top's blocks
       M1 to M9, except that M7 is blocked only between the reserved tracks,
       one M7 spacing (32 nm) away from each, so that a wire on a reserved track
       can cross the block.
   * - ``LEVEL.v``
     - final netlist (``6_final.v``). The top's instantiates ``bary_tile`` and
       ``fakeram_256x64`` without their modules.
   * - ``LEVEL.spef``
     - extracted parasitics of the level's own nets (``6_final.spef``). The
       platform's extraction rules have one corner, so this file serves every
       corner.
   * - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
     - timing models at SS, FF and TT. The top's models time each tile with the
       tile's model of the same corner, and the SRAMs with the platform's
       ``fakeram_256x64`` view, which is typical only, under the 10% derate that
       the top's SDC puts on it.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL.sdc``
     - sign-off constraints of the modes ``func`` and ``shift``. Read the mode's
       file first. The tile's mode files source ``bary_tile.sdc`` from their own
       folder, and the top's mode file is read followed by ``bary_top.sdc``.

``build/handoff/MANIFEST`` names the commit that the views come from and every
build input that differs from it, and gives the SHA-256 of each level's final
DEF, which that level's sign-off report lists among its inputs. It then lists
the SHA-256 of every file, so that you can check a copy with
``sha256sum -c MANIFEST`` in that folder.

Note these limits of the views:

* The timing models are written from the constraints that the flow reads,
  without ``set_driving_cell`` and with ``scan_en`` and ``test_mode`` free. Hold
  both by case analysis at the chip, as the mode files do.
* The models leave out the exceptions that name ``-through`` or ``-to`` pins,
  so they time those paths, such as ``test_mode`` to the result outputs, more
  tightly than the SDC does.
* Both level SDCs source the sign-off command's helper ``/opt/signoff/sdc.tcl``
  for ``at_mean_arrival``, which refers the port budgets to the mean clock
  arrival at the registers. You need that file, or a procedure of that name, to
  read them.
* The top's VDD and VSS pins in the LEF are the ends of its straps on the west
  edge. The M9 straps on which the bumps land are not pins there, and M9 is
  blocked over the outline, so take the straps from the GDS.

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
