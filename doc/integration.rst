Vitoria-BARY integration notes
==============================

Vitoria-BARY is delivered as one hard block, ``bary_top``, with 16 placed copies
of the tile ``bary_tile`` and eight 256x64 SRAMs inside. The GPU places one
block in each of its 12 clusters. The block is a long rectangle of 463.584 by
337.770 µm (top run P14), with the SRAMs in one column at its west edge and the
tiles in two rows of eight east of them. It takes quads from the rasterizer and
plane coefficients from triangle setup on its west edge and returns results on
16 ports along its north and south edges. Its ports and their behaviour are
specified in Ports and registers, and its design in the plan.

Release 1.4 hands over the top of timing ECO run M1 with tile models written
from the parasitics that sign-off extracts (plan, section Release 1.4 ECO). M1 is
the top of release 1.3, functional ECO run R5, with five buffers of the
``res_ready`` ports on slower threshold voltages, in place. R5 changed what the
resets do (section Resets) and is built on the top of release 1.2, test ECO run
S12, which put the flops of the tile enable register on scan chains. Release 1.2
is built on the top of release 1.1, ECO run E21, a functional ECO on top run P14
that adds the tile enable register (Ports and registers, section Tile enable
register). R5 added 8 gates and 3 flops, removed 4 gates that its logic left
without loads and resized 13 cells (plan, section Release 1.3 ECO). The outline,
pins, LEF, power grid, SRAMs and tiles are still those of P14 and the clock tree
that of E21, and the sign-off's frozen check holds them so against R5. Figures
below name the run that they come from: M1, R5 or S12 for the block's timing,
clocks, power and views, tile run T8 for the tile, and P14 where no ECO can
change a figure (outline, pins, supplies). M1 has R5's placement and wires, so
the clock, power and drop figures of R5 hold for it, and sign-off gave M1 the
same power and drop. A table that names S12 comes from the hand-off of release
1.2 and was not measured again.

You place ``bary_top`` alone. The tile's views come with it because the top's
netlist instantiates ``bary_tile`` and the top's GDS holds the tile's layout, so
you need them only for flat timing or a check of the tile itself.

Pins and layers
---------------

The block routes signals on M1 to M7 and carries its supplies on M8 and M9. Its
LEF blocks M1 to M6 and M8 over the whole outline and M7 between the reserved
tracks (section Reserved tracks). M9 holds nothing but the supply straps, which
are the supply pins.

.. list-table:: Pins of bary_top (LEF of top run P14)
   :header-rows: 1
   :widths: 14 10 10 66

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M6
     - 318
     - ``quad_*``, ``coef_*``, ``ring_*``, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[17:0]``, at
       mid-height beside the central channel
   * - south
     - M5
     - 1,048
     - ``res_*`` of tiles 0 to 7
   * - north
     - M5
     - 1,048
     - ``res_*`` of tiles 8 to 15
   * - east
     - M4
     - 18
     - ``scan_out[17:0]``
   * - whole outline
     - M9
     - 57 and 58 straps
     - ``VDD`` and ``VSS`` (section Supplies)

Result port t belongs to tile t and lies within the width of its own tile. Tiles
0 to 7 form the south row and tiles 8 to 15 the north row, west to east, and the
column of tiles t and t + 8 spans x = 31.584 + 54 t µm to x = 82.128 + 54 t µm
from the block's origin (top run P14). Place each consumer across the edge from
its tile, so that its 278 ps budget is spent on its own logic rather than on
wire along the edge.

The tile's LEF (tile run T8) has 248 pins on M4 on its west edge, 247 on M4 on
its east edge, 131 result pins on M5 on its south edge and 6 clock, reset and
test pins on M5 on its north edge. Its ``VDD`` and ``VSS`` pins are its 30 and
29 M6 straps, 0.288 µm wide at a 5.4 µm pitch across its core, which the top's
grid joins from M8.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - source
   * - ``clk``
     - 694 ps in ``func``, 5 ns in ``shift``
     - west edge, at the height of the central channel. The block's own tree
       takes it from the pin to every register.
   * - ``ring_clk``
     - 10 ns in ``func``, 5 ns in ``shift``
     - west edge beside ``clk``, asynchronous to ``clk``

Function and the cycle counts of Ports and registers are specified at these
periods only, apart from the restore sequence after a scan test, which states
its own rule (Ports and registers, section After a scan test). Both clocks must
run during either reset. The block's registers see each clock later than its pin
by the block's own insertion delay, and the port budgets below count from the
mean of that arrival. Balance your clock tree so that your registers at the
block's ports see the clock at the same time as the block's registers, that is
earlier at the block's clock pin by the figures below. The timing models give
each clock's insertion delay as its clock tree path.

.. list-table:: Mean clock arrival at the registers after the clock pin (sign-off of functional ECO run R5 and tile run T8)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``bary_top``
     - ``clk``
     - 514.1 ps
     - 379.0 ps
     - 301.1 ps
   * - ``bary_top``
     - ``ring_clk``
     - 353.0 ps
     - 267.1 ps
     - 218.7 ps
   * - ``bary_tile``
     - ``clk``
     - 275.4 ps
     - 197.8 ps
     - 153.5 ps
   * - ``bary_tile``
     - ``ring_clk``
     - 111.1 ps
     - 80.0 ps
     - 61.9 ps

Timing at the ports
-------------------

Budgets are the delay outside the block, measured from the mean clock arrival at
the block's registers. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs
carry 5 fF.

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

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF,
with 21 ps of setup and 8 ps of hold uncertainty. The specification limits the
flat clock skew inside the block to 120 ps. Both levels meet these at sign-off.
The worst setup slack at SS is +21.6 ps in the tile (tile run T8) and +5.88 ps
at the top (timing ECO run M1, at ``res_ready[8]``), and the worst hold slack
at FF is +10.0 ps in the tile and +2.74 ps at the top (at ``res_ready[0]``). The
project's flat timing check, which times both levels' netlists together on
sign-off's parasitics, meets setup by 14.92 ps at SS (at the scheduler's credit
counters) and hold by 4.16 ps at FF (the scan link into
``u_launcher.stage_dest[0]``), with 18.9 ps of flat clock skew at SS and 28.6 ps
at FF, and the tiles' clock pins within 2.8 ps of their neighbours' (timing ECO
run M1). On the flow's parasitics the same check read 1.53 ps of setup and 0.5 ps
between neighbours on R5.

``rst_n`` and ``ring_rst_n`` are asynchronous, and each path from them is bounded
to one core period. ``scan_en`` and ``test_mode`` are static in each mode. The
scan ports are static in ``func`` and bounded to one core period there.

Resets
------

Both resets are active low and may change at any time, because each level
synchronizes them in two flops of the reset's own clock. Hold each reset low for
at least its minimum length with both clocks running. Both may be applied
together, each for its own minimum, in any order. What each reset clears and the
first cycles after it are given in Ports and registers (section Resets), and the
reasons for the lengths in the plan (section Resets).

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 24 76

   * - reset
     - minimum low time
   * - ``rst_n``
     - 5 ``clk`` cycles (3.5 ns)
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (30 ns)

In ``test_mode`` the synchronizers are bypassed, and each level's reset then
follows its pin.

Release 1.3 changes what the resets guarantee (Ports and registers, section
Resets, What each reset guarantees). The counts below are those of Ports and
registers (section Resets) and start at the first edge that samples the pin at
its new level.

* ``ring_out``: a ring reset drops every frame that is in the ring when it takes
  effect, in ring cycle 2, in the top and in all 16 tiles. ``ring_out_valid`` is
  low from ring cycle 3 of the reset until cycle 37 after it, and the first frame
  that can leave is the one that ``ring_in`` took in cycle 3 after the reset, in
  cycle 38. Frames on ``ring_out`` in cycles 1 and 2 of the reset left before it
  took effect. Releases 1.0 to 1.2 could let a frame from before the reset leave
  in ring cycle 3 after it: a host no longer needs to ignore such frames.
* Tile enable register: a core reset alone, from any state, ends with the
  scheduler's copy equal to the register that reads of 0x01 return, and no quad
  goes to a disabled tile from the first dispatch after it. A scan test still
  needs both resets, because a core reset alone leaves the ring logic as the
  pattern left it.
* First dispatch after a core reset: 24 to 33 ns after a reset of minimum length
  begins, as in release 1.2. After a longer core reset the node sends the
  register twice, and the first quad is dispatched 78 to 92 ``clk`` cycles (54 to
  64 ns) after the reset ends, where release 1.2 took about 19 cycles. Reads of
  0x01 are busy until 5 ring cycles after the core copy loads, and are served
  again from ring cycle 11 or 12 after the top's core logic leaves a core reset
  of 600 cycles.

Scan chains and the shift mode
------------------------------

The block has 18 chains from ``scan_in[17:0]`` on the west edge to
``scan_out[17:0]`` on the east edge. Chains 0 to 8 run through the south row and
9 to 17 through the north row. Chain 9r+c passes the top's own flops of its
clock that feed row r and then chain c of the row's eight tiles, west to east.
Chains 8 and 17 are clocked by ``ring_clk`` and the others by ``clk``. Each tile
chain holds 827 or 828 flops, or 116 on chains 8 and 17 (tile run T8). In
release 1.1 the 59 flops that its ECO adds, the tile enable register among them,
are on no chain, so scan does not test them. Release 1.2 puts them at the heads
of chains 7 and 8 (test ECO run S12). Release 1.3 adds three flops, one on chain
6 and two on chain 17 (functional ECO run R5).

ASAP7's scan flop has only an inverted output, so every flop inverts the bit that
it passes on, and some links hold inverters as well. A chain with an odd number
of inverting stages, link inverters included, delivers the complement of what
was shifted in. Every chain has an even number of inverters on its links (16 to
384), so a chain delivers the complement exactly when its flop count is odd.
Chain 8 delivers what was shifted in up to release 1.1 and its complement from
release 1.2, so a chain description or pattern set of release 1.1 fails on it.
Chain 6 delivers what was shifted in up to release 1.2 and its complement in
release 1.3, and chain 17 grows by two flops. Lengths and link inverters are
those that the project's scan check traces in top run P14, ECO run E21 (the same
as P14), test ECO run S12 and functional ECO run R5, and its scan shift
simulation checks each chain's unload against this polarity.

.. list-table:: Chain lengths and unload
   :header-rows: 1
   :widths: 14 12 16 16 16 26

   * - chains
     - clock
     - flops, releases 1.0 and 1.1
     - flops, release 1.2
     - flops, release 1.3
     - unload in release 1.3
   * - 0 to 5
     - ``clk``
     - 6,712
     - 6,712
     - 6,712
     - as shifted in
   * - 6
     - ``clk``
     - 6,712
     - 6,712
     - 6,713
     - complement (as shifted in up to release 1.2)
   * - 7
     - ``clk``
     - 6,703
     - 6,723
     - 6,723
     - complement
   * - 8
     - ``ring_clk``
     - 990
     - 1,029
     - 1,029
     - complement (as shifted in up to release 1.1)
   * - 9, 11, 13, 15
     - ``clk``
     - 6,716
     - 6,716
     - 6,716
     - as shifted in
   * - 10, 12, 14
     - ``clk``
     - 6,717
     - 6,717
     - 6,717
     - complement
   * - 16
     - ``clk``
     - 6,709
     - 6,709
     - 6,709
     - complement
   * - 17
     - ``ring_clk``
     - 969
     - 969
     - 971
     - complement

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 22 22 42

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0, static
     - 0, static
     - ``clk`` 694 ps, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1, which bypasses the reset synchronizers
     - both at 5 ns (200 MHz), in phase

A capture cycle pulses one clock only, and after a scan test a sequence of
resets restores the tile enable register. Both are given in Ports and registers
(section Tile enable register, After a scan test).

Reserved tracks
---------------

M7 is vertical, with a pitch of 64 nm and tracks at x = 16 + 64n nm from the
block's origin. The block draws nothing on the tracks with n a multiple of 3
(x = 16 + 192m nm, 2,415 tracks) over the whole outline, and the chip's
texture-return bus may use them (proposed track phase). The block's power straps
join M8 to M6 with single-track M7 segments on every 12th track (n = 1 + 12m),
which is never a reserved one. The LEF blocks M7 only between the reserved
tracks, one M7 spacing (32 nm) away from each, so that a wire on a reserved
track can cross the block.

Supplies
--------

The ``VDD`` and ``VSS`` pins of the top's LEF are its M9 straps, 3.0 µm wide at
an 8 µm pitch over the whole block (top run P14). Land your bumps on them. The
block was analysed with a checkerboard of VDD and VSS bumps whose bumps of each
rail stand 50 µm apart, each a 16 µm pad fed along the M9 straps beneath it, so
your bump array must be as dense as that for the drop figures below to hold. In
the GDS the supply pin shapes and labels stay on the strap ends at the west
edge, which are no pins of the LEF, and the M9 straps are drawn on the metal
layer alone. The drop was analysed only with the block fed on M9.

The specification allows a static drop of 2.5% per rail from the bumps, which
the levels share because their drops add.

.. list-table:: Static drop per rail (sign-off of tile run T8 and functional ECO run R5, the same as runs S12, E21 and P14)
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - measured
   * - ``bary_tile``, M6 straps to its cells
     - 0.6%
     - 0.36% on VDD, 0.47% on VSS
   * - ``bary_top``, bumps to the tile pins and its own cells
     - 1.9%
     - 1.07% on VDD, 1.71% on VSS

The block takes 382.9 mW at the workload at TT (functional ECO run R5, as in runs
S12 and E21; 383.3 mW in top run P14), each tile counted with the 20.65 mW of its own
sign-off. Each SRAM is counted at 2 mW from its abstract power model, so the
drop and power figures are estimates.

Reserved bits
-------------

Reserved input bits are ignored and reserved output bits are 0 (Ports and
registers, section Conventions). Drive reserved inputs to 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - use
   * - ``quad_data[47:45]``, ``[55:53]``, ``[63:61]``, ``[95:80]``
     - unread. Their pins have no timing arc in the top's models.
   * - ``coef_data[31:8]`` of beat 0
     - stored as received (Ports and registers, section Setup beats)
   * - ring frame operations 2 and 3, register addresses 0x10 to 0x7F
     - answered with status error
   * - result header bits [55:53], [63:61] and [95:69]
     - 0

What you receive
----------------

``make handoff`` writes every view into ``build/handoff/``, one folder for each
level, with every file named after its level. Every view comes from the DEF and
GDS that the level's sign-off read, and from the tile views that the top's
sign-off read. The tile's Liberty and LEF are those views themselves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents and limits
   * - ``LEVEL.gds``
     - final layout. The top's holds the tile's. The SRAMs are empty cells,
       because the platform has no drawn SRAM, so you must merge the memory
       provider's layout and run DRC and LVS with it.
   * - ``LEVEL.def``
     - the final DEF that sign-off read, with the top's M7 reservation as
       routing blockages
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions (section Pins and layers)
   * - ``LEVEL.v``
     - netlist written from the signed-off DEF, without the fill, decap, tap
       and row-end cells, which have no signal pins. The top's instantiates
       ``bary_tile`` and ``fakeram_256x64`` without their modules.
   * - ``LEVEL.spef``
     - parasitics of the level's own nets, extracted from the signed-off DEF
       with the platform's rules and via resistances, as sign-off extracts
       them. The platform has one RC corner, so this file serves every corner.
       It equals sign-off's own extraction below the header. The flow's
       ``6_final.spef`` is not handed over: it has 11.1% more wire capacitance
       in the tile (28.60 against 25.74 pF, tile run T8) and 6.3% more in the
       top (27.63 against 25.98 pF, functional ECO run R5), most of it on M2 and M3
       and grounded where sign-off keeps it as coupling. The cause is the
       place-and-route tool's own extraction engine (runs, section
       Extraction). Since release 1.4 the tile's models and the project's
       flat timing check read sign-off's extraction.
   * - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
     - timing models, each written in a session with its corner alone. The
       top's models time each tile with the tile's model of the same corner,
       and the SRAMs with the platform's ``fakeram_256x64`` view, which is
       typical only, under the 10% derate that the top's constraints put on
       it, so every path through an SRAM is an estimate.
   * - ``LEVEL_MODE_CORNER.sdc``
     - standalone constraints of ``func`` and ``shift`` at ``ss``, ``ff`` and
       ``tt`` (section Standalone constraints)
   * - ``MANIFEST``
     - the commit, every build input that differs from it, the sign-off run of
       each level with its report, and the SHA-256 of every file that sign-off
       read and of every file handed over

Note these limits of the views:

* The timing models are written from the constraints that the flow reads, with
  ``scan_en`` and ``test_mode`` free. Hold both by case analysis at the chip, as
  the modes do. The models also leave out exceptions (section Timing models).
* The tile's models are written from sign-off's parasitics since release 1.4,
  yet still differ from the tile's netlist on the same parasitics. Their early
  clock-to-output arcs are 5.5 ps late on average at SS and up to 6.7 ps, 3.9 ps
  at FF, which is optimistic for hold at your receiving register, and their
  input setup arcs are up to 6.7 ps short at SS, which is optimistic for setup
  (section Timing models).
* The SRAM has a typical model alone and no layout. Paths through it are
  estimates at SS and FF, and the GDS is incomplete until you merge it.
* The SPEF has one RC corner. ASAP7's extraction rules have no minimum or
  maximum set.

Standalone constraints
----------------------

The project's constraints refer each port budget to the mean clock arrival at the
registers through a helper procedure of the sign-off command. The hand-off SDCs
need no helper. Each is written by the timer from the signed-off layout in one
mode at one corner, and each port delay in it is a number counted from the clock
at a named reference pin, the register nearest the mean arrival at that corner.
That register differs between corners, so you get one file for each mode and
corner. Read the file of the corner that you time, with the netlist, the SPEF and
that corner's libraries. Gated-clock and recovery checks count among the setup
and hold checks, as at sign-off.

In ``shift``, case analysis holds ``scan_en`` and ``test_mode`` at 1, and with
them the SE pin of every clock gate (42 in the tile, 2 in the top). The gate's
Liberty model has a conditional clock arc, which passes only the falling edge,
beside its plain arc. Once that condition is held true, OpenSTA turns the plain
arc off, so the registers behind the gate get no rising clock. They lose their
setup and hold checks and their share of the mean clock arrival, while sign-off
times them. The shift SDCs therefore set each clock gate pin that the case
analysis holds at 1 to don't-care with ``set_logic_dc``, and their header says
how many. The timer then warns on each of these pins that the propagated value 1
differs from X (STA-1521). That is expected, and the clock gates pass both edges
as at sign-off. The ``func`` SDCs hold no clock gate pin at 1 and are unchanged.

``make check-handoff-sdc`` reads each file in a fresh timer session with the
hand-off netlist, SPEF and the corner's libraries, and compares the worst setup
and hold slack, at internal endpoints and at output ports apart, with the slack
items of the sign-off report. It fails on a difference over 1 ps. The table gives
the worst of each at internal endpoints, from the hand-off of release 1.2 (tile
run T8 and test ECO run S12). The tile's rows are those of release 1.1. Output
ports were compared in the same runs.

.. list-table:: Worst slack in ps, sign-off against the standalone SDC (tile run T8, test ECO run S12)
   :header-rows: 1
   :widths: 16 10 10 16 16 16 16

   * - level
     - mode
     - corner
     - setup, sign-off
     - setup, standalone
     - hold, sign-off
     - hold, standalone
   * - ``bary_tile``
     - func
     - SS
     - 21.59
     - 21.59
     - 25.38
     - 25.38
   * - ``bary_tile``
     - func
     - FF
     - 173.10
     - 173.10
     - 10.00
     - 10.00
   * - ``bary_tile``
     - func
     - TT
     - 126.92
     - 126.92
     - 16.11
     - 16.11
   * - ``bary_tile``
     - shift
     - SS
     - 49.83
     - 49.82
     - 25.38
     - 25.38
   * - ``bary_tile``
     - shift
     - FF
     - 340.46
     - 340.46
     - 10.00
     - 10.00
   * - ``bary_tile``
     - shift
     - TT
     - 239.39
     - 239.39
     - 16.11
     - 16.11
   * - ``bary_top``
     - func
     - SS
     - 1.44
     - 1.44
     - 15.81
     - 15.81
   * - ``bary_top``
     - func
     - FF
     - 165.26
     - 165.26
     - 2.51
     - 2.51
   * - ``bary_top``
     - func
     - TT
     - 113.00
     - 113.00
     - 10.85
     - 10.85
   * - ``bary_top``
     - shift
     - SS
     - 446.47
     - 446.47
     - 15.81
     - 15.81
   * - ``bary_top``
     - shift
     - FF
     - 567.01
     - 567.01
     - 2.51
     - 2.51
   * - ``bary_top``
     - shift
     - TT
     - 522.45
     - 522.45
     - 10.85
     - 10.85

In the hand-off of release 1.2 every slack, output ports included, agrees within
0.01 ps in both modes at both levels. Before the fix the tile's worst setup in
``shift`` lacked the bounded crossing from ``u_ring_node.hold_address[3]`` to the
D pin of ``u_table.gen_pixel[3].order[26]``, a register behind a clock gate, and
read 130.86 ps against sign-off's 49.83 ps at SS (81.03 ps apart, 65.39 at FF and
70.71 at TT). Each ``shift`` file also counted the port delays of ``clk`` from
another reference register than sign-off did (at FF in the top
``u_setup_queue.pending_slot[14]`` against ``u_setup_queue.in_data[126]``),
which moved the tile's output hold by up to 1.36 ps and the top's setup and hold
by up to 2.45 ps. The writer now picks sign-off's reference register for every
clock at every corner of both modes.

Timing models
-------------

``make liberty-handoff`` times each level twice at each corner: once as its model
in a wrapper of its own ports, and once as its netlist with its SPEF. Both get
the clocks, drivers, loads, derates and ``func`` case analysis of the standalone
SDC, a zero delay at every port and no exception, so each port's slack gives its
input setup, input hold or clock-to-output arc. The netlist is timed with the
hand-off SPEF, which equals sign-off's extraction. The table gives the model's
arc less the netlist's, as mean and range, from the hand-off of release 1.4: the
tile's models written from sign-off's parasitics of tile run T8, and the top's
models of timing ECO run M1, written with them. The release 1.3 rows of the
tile, whose models came from the flow's SPEF, follow for comparison. A positive
setup, hold or late clock-to-output difference is pessimistic, and a positive
early clock-to-output difference is optimistic for hold at your receiving
register. The tile has 248 timed inputs and 378 outputs, and the top 268 timed
inputs and 2,133 outputs. ``rst_n`` and ``ring_rst_n`` are left out of the table
and discussed below. The 25 reserved quad bits have no arc in the top's model
and reach no cell in its netlist.

.. list-table:: Model arc less netlist arc in ps, mean (least to largest), functional mode (tile run T8, timing ECO run M1)
   :header-rows: 1
   :widths: 18 8 19 19 18 18

   * - level
     - corner
     - input setup
     - input hold
     - clock to output, late
     - clock to output, early
   * - ``bary_tile``
     - SS
     - -4.0 (-6.7 to 7.2)
     - 6.3 (-0.6 to 16.0)
     - 6.6 (1.0 to 8.2)
     - 5.5 (0.6 to 6.7)
   * - ``bary_tile``
     - FF
     - -2.4 (-3.9 to 3.7)
     - 3.5 (-0.5 to 8.1)
     - 3.9 (0.8 to 4.8)
     - 3.2 (0.4 to 3.9)
   * - ``bary_tile``
     - TT
     - -3.2 (-5.2 to 5.2)
     - 4.9 (-0.7 to 11.2)
     - 5.2 (0.8 to 6.3)
     - 4.3 (0.5 to 5.2)
   * - ``bary_top``
     - SS
     - 0.1 (-0.6 to 6.2)
     - 0.2 (-2.8 to 0.8)
     - 1.5 (0.9 to 6.6)
     - 0.1 (-0.4 to 0.7)
   * - ``bary_top``
     - FF
     - 0.0 (-0.5 to 2.7)
     - 0.1 (-2.3 to 0.6)
     - 1.0 (0.6 to 6.2)
     - 0.3 (-0.8 to 0.5)
   * - ``bary_top``
     - TT
     - 0.1 (-0.5 to 4.0)
     - 0.1 (-2.6 to 0.6)
     - 1.2 (0.8 to 5.6)
     - 0.4 (-0.9 to 0.6)
   * - ``bary_tile``, release 1.3
     - SS
     - -1.4 (-4.7 to 14.3)
     - 3.9 (-0.4 to 16.6)
     - 6.9 (0.2 to 11.5)
     - 5.5 (-0.2 to 9.4)
   * - ``bary_tile``, release 1.3
     - FF
     - 0.1 (-1.3 to 6.8)
     - 1.2 (-0.4 to 8.6)
     - 2.4 (0.2 to 4.5)
     - 1.7 (-0.2 to 3.3)
   * - ``bary_tile``, release 1.3
     - TT
     - -0.6 (-2.6 to 9.6)
     - 2.3 (-0.5 to 11.6)
     - 4.0 (0.3 to 6.7)
     - 3.2 (0.1 to 5.6)

The tile's models of release 1.4 are written from sign-off's parasitics of tile
run T8, each corner from its own file. Against the released models, which were
written from the flow's SPEF, ``handoff/compare_models.py`` takes every table at
the other's grid points. The input hold arcs grew by 2.7 ps on average at SS (up
to 5.4 ps) and 2.5 ps at FF (up to 4.4 ps), because the tile's clock tree reads
1.3 to 2.0 ps later on sign-off's parasitics. The input setup arcs shrank by
2.9 ps at SS, most of all on ``test_mode``, ``scan_en`` and ``rst_n`` (up to
10.9 ps) and on the ring inputs (up to 7.4 ps). The clock-to-output arcs moved
by up to 5 ps either way, 0.1 ps on average at SS and 1.6 ps later at FF.

Against the netlist, the new models are no closer on the clock-to-output arcs
than the released ones: the early arc is still 5.5 ps late on average at SS. So
the gap did not come from the flow's parasitics, as release 1.3's notes
supposed, and its cause is not known. The top's sign-off times its tiles by
these models, so the hops between tiles rest on them there. The project's flat
timing check times the hops on both netlists with sign-off's parasitics. It
meets hold across the hierarchy by 4.16 ps at FF, and the worst hop between
tiles has 58.9 ps of hold at FF (``credit_out[7]`` of tile 3 into a scan input
of tile 4) and 190.2 ps of setup at SS (the packet hop from tile 3 to tile 4),
on timing ECO run M1.
The top's models of M1, written with the tile's new models, stay within 1.80 ps
of the netlist on every clock-to-output arc except those of ``quad_ready`` and
``coef_ready``, which are up to 6.6 ps late at SS, as in ECO run E21. Their
largest input setup difference, which is pessimistic, is 6.2 ps (``coef_valid``
at SS).

Where a model leaves out an exception or the mode's case analysis, it times the
path more tightly than the constraints:

* The reset pins keep setup and hold arcs to their clocks. The constraints bound
  a path from ``rst_n`` or ``ring_rst_n`` to one core period with
  ``set_max_delay -ignore_clock_latency`` and, in ``func``, check no hold from
  them. The models were written with ``test_mode`` free, so their ``rst_n``
  setup arc also covers the synchronizer bypass to every register: 347.8 ps
  above the functional paths in the tile at SS and 334.4 ps at the top. For
  ``ring_rst_n`` the excess is 83.0 ps in the tile and 230.5 ps at the top. The
  hold arcs of both reset pins stay within 3.2 ps of the netlist's in the tile.
  At the top the hold arc of ``rst_n`` is up to 13.7 ps longer than the
  netlist's at SS, which is pessimistic, and that of ``ring_rst_n`` stays within
  0.4 ps at every corner (timing ECO run M1 with the tile's models of release
  1.4, against 13.5 ps and 0.4 ps in test ECO run S12).
* The tile's model has arcs from ``rst_n`` and ``test_mode`` to ``res_valid``
  through the reset bypass, which the top's constraints cut with
  ``set_false_path -through`` the tile reset pins ``-to res_valid[*]``.
* The top's model keeps arcs from ``test_mode`` to every ``res_valid``,
  ``coef_ready`` and ``quad_ready``, which
  ``set_false_path -from test_mode -to [all_outputs]`` cuts, and from ``rst_n``
  to ``coef_ready`` and ``quad_ready`` through the bypass, which only
  ``test_mode`` = 0 cuts.
* The scan ports keep setup and hold arcs in every mode. In ``func`` the
  constraints bound them to one core period and check no hold.
* ``scan_en`` and ``test_mode`` keep setup arcs, and in the tile hold arcs too.
  Hold both by case analysis.

View checks
-----------

``make handoff`` runs these checks on the files in ``build/handoff/`` after it has
written them, and fails if one fails. ``make check-handoff`` runs them alone, and
``make check-handoff-bad`` runs each on a damaged copy, on which it must fail with
the failure that the damage causes.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - target
     - passes when
     - damaged copy
   * - ``check-handoff-gate``
     - each sign-off report says SIGNOFF PASS, and the DEF, GDS and tile views
       handed over have the SHA-256 that the report lists among its inputs
     - a report whose verdict is FAIL, and a tile DEF with one cell moved by
       one site
   * - ``check-handoff-lef``
     - every pin shape of each LEF lies in the GDS cell on the pin layer of its
       metal, or a supply shape on the metal itself, and every metal shape of
       the cell lies within the LEF's pins and obstructions
     - a tile pin moved by one M4 track
   * - ``check-handoff-netlist``
     - the netlist has every instance and joins every pin exactly as the
       signed-off DEF does, the DEF and GDS are those that sign-off read, and
       the report's LVS check and all its items passed
     - two nets swapped in the top's netlist, and a report whose LVS found a
       short
   * - ``check-handoff-spef``
     - every SPEF net is a netlist net with exactly its pins, and every netlist
       net of two pins or more has parasitics
     - one instance pin dropped from a net of the top's SPEF
   * - ``check-handoff-sdc``
     - each standalone SDC meets sign-off's worst slacks within 1 ps (section
       Standalone constraints); a mode whose miss is listed as open passes
     - 2 ps more setup uncertainty in the tile's ``func`` SDC at SS
   * - ``liberty-handoff``
     - the comparison of section Timing models runs; it judges no figure
     -

On the hand-off of release 1.0 (tile run T8 and top run P14) every check passed
but the SDC check in ``shift`` at both levels, which the clock gate fix (section
Standalone constraints) closed after that release. On the hand-off of release
1.1 (tile run T8 and ECO run E21), written by ``make handoff`` from a clean
checkout, every check passed, and on that of release 1.2 (tile run T8 and test
ECO run S12, 28 files), written by ``make handoff`` from a clean checkout of
commit dd5de13 after the release runs, every check passed again with the figures
below (the release 1.2 record in the Vitoria-BARY overview). ``make
check-handoff-bad`` was not run on the hand-off of release 1.2. The tile's
figures are those of release 1.1. On the hand-off of release 1.3 (functional ECO
run R5) every check passed with the figures below, and on that of release 1.4
(timing ECO run M1 with the tile's models from sign-off's parasitics, 28 files),
written by ``make handoff`` in the working checkout, every check passed again
with the same counts. Its gate found the three new tile models among the seven
files that the top's sign-off read. ``make check-handoff-bad`` was not run on
the hand-off of release 1.3. On that of release 1.4 each of its seven damaged
copies failed as it must.

.. list-table:: View checks on the hand-offs of releases 1.3 and 1.4 (tile run T8, functional ECO run R5, timing ECO run M1)
   :header-rows: 1
   :widths: 24 38 38

   * - target
     - ``bary_tile``
     - ``bary_top``
   * - ``check-handoff-gate``
     - SIGNOFF PASS, DEF and GDS as sign-off read them
     - SIGNOFF PASS of ``bary_top_reset``, DEF, GDS and the tile's LEF, GDS
       and three models as sign-off read them
   * - ``check-handoff-lef``
     - 691 shapes of 634 pins
     - 2,547 shapes of 2,434 pins, 115 of them M9 supply shapes, as in
       release 1.1
   * - ``check-handoff-netlist``
     - 33,270 instances, 34,508 nets, 138,335 pins
     - 45,307 pins (S12: 9,513 instances, 16,377 nets, 45,275 pins)
   * - ``check-handoff-spef``
     - 34,472 nets with parasitics, 36 single-pin nets without
     - 15,986 nets with parasitics (S12: 15,979, 398 single-pin nets
       without)
   * - ``check-handoff-sdc``
     - within 1 ps in both modes (81.03 ps apart in ``shift`` before the
       clock gate fix)
     - within 1 ps in both modes (2.45 ps apart in ``shift`` at release
       1.0, before the clock gate fix)

The netlist counts leave out the 29,161 fill, decap and tap instances of the
tile and the 34,754 of the top, which have no signal pins. Sign-off's LVS on
ASAP7 traces the GDS's metal and vias to the cells' pins and extracts no device,
and it takes the SRAMs as their LEF pins and the tiles as traced to their pins
(notes of the top's report), so the netlist check inherits those limits. The LEF
check reads rectangles only and the pin shapes of the level's own cell.

Hand-off
--------

``make handoff`` rebuilds nothing. It takes each level's final build folder and
the report of the sign-off run that read it, from these make variables:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - variable
     - default
     - contents
   * - ``HANDOFF_TILE_BUILD``
     - ``build/bary_tile``
     - the tile's ``6_final.def`` and ``6_final.gds``
   * - ``HANDOFF_TILE_LEF_VIEWS``, ``HANDOFF_TILE_LIB_VIEWS``
     - ``build/bary_tile/views``, ``build/bary_tile/views_signoff``
     - the tile's LEF, and its models written from sign-off's parasitics
   * - ``HANDOFF_TOP_BUILD``
     - ``build/timing/bary_top``
     - the top's ``6_final.def`` and ``6_final.gds``, from the timing ECO of
       release 1.4
   * - ``HANDOFF_TILE_REPORT``
     - ``build/signoff/bary_tile/report.json``
     - the tile's sign-off report, as ``make signoff`` writes it
   * - ``HANDOFF_TOP_REPORT``
     - ``build/signoff/bary_top_timing/report.json``
     - the top's sign-off report, from the timing ECO's configuration
   * - ``HANDOFF_TOP_CONFIG``, ``HANDOFF_TOP_RUN``, ``HANDOFF_TOP_KEY``
     - ``signoff/bary_top_timing.toml``, ``bary_top_timing``,
       ``build/timing/bary_top``
     - the top's sign-off configuration, the name its runs carry, and the
       build folder as it names it
   * - ``HANDOFF``, ``HANDOFF_WORK``
     - ``build/handoff``, ``build/handoff_work``
     - the views, and the sessions' logs and check results

It fails before it writes anything when a report's verdict is not PASS or a file
that it hands over differs from the one its sign-off read. On tile run T8 and top
run P14 it took 16 minutes on four threads, most of it in the 24 timer sessions
that write and compare the standalone SDCs. For release 1.1 the views were
written first by ``make handoff-views`` (45 minutes on four threads, beside the
sign-off runs), and ``make handoff`` then took 10 minutes. For release 1.2 the
tile's netlist, SPEF and standalone SDCs were still current from an earlier run
and were not written again. ``make handoff`` wrote the top's views in 5 minutes
and took about 19 minutes in all on four threads, 14 of them in the view
checks. For release 1.3 ``make handoff`` wrote every view of both levels from a
clean build folder in 42 minutes on four threads, 28 files with the manifest.
For release 1.4 it took 17 minutes in the working checkout, where the tile's
netlist and SPEF were still current, beside other runs, and 36 minutes from the
clean build folder of the release runs.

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
