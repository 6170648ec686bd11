Vitoria-BARY design review
==========================

The plan was reviewed before design work by working concrete cases through it by
hand, covering area and pins against the floorplan, budgets across boundaries
and corners, clocks and power, and the design's own hazards. The first review
gave R1 to R14 and a second review gave S1 to S4. The floorplan with one SRAM
column and the narrower tile had a review of its own, F1 to F5 (section
Floorplan review). Each fix below is in the
specification. Bench runs are those of the top-level testbench
(``tb/bary_top_tb.sv``) selected with ``+test=NAME``. Layout items are covered
by the project's floorplan and pin checks and by the sign-off checks named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A quad for slot 5 waits for a credit while every result port is held
       not ready. Setup rewrites slot 5 in the meantime, and the quad leaves
       with the newer primitive's planes. No cycle count bounds the wait.
     - serious
     - The coefficient store keeps order between the two ports (rule restated
       by S1).
     - ``ordering``
   * - R2
     - A quad with no request bit has nothing to evaluate, so its credit never
       returns. Sixteen such quads stop the block.
     - serious
     - The quad returns its header alone with ``res_last``, and its credit
       returns with the header.
     - ``noreq``, then ``workload``
   * - R3
     - A reset edge that arrives between clock edges reaches a queue's read
       pointer in one cycle and its write pointer in the next. The queue then
       writes a stale setup beat into an SRAM, and a port can finish a handshake
       after reset has begun.
     - serious
     - Both resets are synchronized at each level and assert and release on
       clock edges. Clocks run during reset, and ready outputs are low in
       every cycle of reset.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R4
     - With ``scan_en`` held at 1 in the flow, registers behind clock gates
       are left untimed, and hold on the scan links between tiles (9 to 19 ps
       of margin at FF) is never repaired.
     - serious
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off modes fix them by case analysis.
     - slack in ``shift`` at SS and FF at both levels, and the flat timing
       script in ``shift``
   * - R5
     - In the mirrored row a pin at master height y lands at the origin plus
       the height less y. M4 and M6 pins would need that sum to be 8 and 0
       modulo 16 nm at once.
     - serious
     - West and east pins use M4 alone, and the origin rule is given per
       layer.
     - pin check on the routed database, both orientations
   * - R6
     - At 46 by 81 µm and 68% a tile had 0.149 µm² a cell, less than its
       1,840 scan flops of storage and the fifth that scan, tree and repair
       add.
     - serious
     - The tile is sized on its first placements with scan flops and clock
       gates. The first synthesis gave 27,922 cells against the estimate of
       17,000, so the tile became 51.84 by 162.0 µm (tile runs T2 and T3).
     - utilization check, 66.2% in tile run T4
   * - R7
     - Eight SRAMs at 2 mW give about 2.9 W/mm² over their columns. With one
       feed point per bump the drop reaches about 3.2% against the top's 1.7%
       share, and M7 holds only single-track straps.
     - serious
     - Bumps are modelled as feed points across each pad, M8 runs over the
       tiles' M6 with M7 joints, and the split is 0.6% tile and 1.9% top.
     - ir at both levels
   * - R8
     - The latency count left out the queue register, so beat 3 reaches the
       last tile one cycle later than the plan said.
     - minor
     - The count names every register (end of cycle 14 against the bound of
       cycle 15), and the scheduler decides in the pair 0 read cycle.
     - ``latency``, end of cycle 14
   * - R9
     - A ring read cannot bring core-domain data back in the one ring cycle
       a frame spends at a node, and a retry fares no better.
     - minor
     - Reads are posted.
     - ``ring``
   * - R10
     - A table write lands in a cycle set by the synchronizers, so one quad
       could mix the old and the new table.
     - minor
     - A table write takes effect between two quads.
     - ``table_traffic``
   * - R11
     - The header lacked the samples-per-pixel code, so a consumer could not
       assign sample records to pixels before ``res_last``.
     - minor
     - The header carries the code.
     - header checks in every run, ``random`` among them
   * - R12
     - The ring's 5 ns budget leaves nothing of a 5 ns shift period.
     - minor
     - 5 ns holds in ``func``, and every port gets 40% of its period in
       ``shift``.
     - sdc in both modes
   * - R13
     - Broadcast reads and frames sent during a ring reset had no stated
       outcome.
     - minor
     - A broadcast read returns error, and frames during a ring reset are
       dropped.
     - ``ring``, ``reset_ring``
   * - R14
     - The tile origin rule named one common pitch, which the outline's
       figures break.
     - minor
     - The rule is given per layer.
     - pin check
   * - S1
     - Beats 0 to 2 of P1 overwrite slot s, a quad naming s is accepted, then
       beat 3 arrives. Ordering by last beat promised the old primitive while
       three pairs held P1, and the launch rule gave P1. A quad accepted in the
       same cycle as beat 0 also deadlocked against it.
     - serious
     - Order is by acceptance of beat 0. Its write waits only for quads
       accepted earlier or in the same cycle, which read the old primitive, and
       later quads wait for beat 3 and read the new one.
     - ``ordering`` (a quad and beat 0 of its slot in the same cycle)
   * - S2
     - ``rst_n`` alone is pulsed while a table write waits at the core side.
       The ring side holds its request, the reset core side waits to see it
       low, and the node stays busy until a ring reset.
     - serious
     - The core side's acknowledge has no reset, so a core reset neither
       repeats nor drops a served transfer, and a request still high after the
       reset is served then.
     - ``reset_core`` and ``reset_both`` (core resets in each cycle of a ring
       write and read)
   * - S3
     - A posted read fetches 0x1234, a write of 0x5678 to the same register
       completes, and the next read returns the stale 0x1234 as done.
     - serious
     - Every write a node accepts, broadcast included, discards its fetched
       data.
     - ``ring`` (a write and a broadcast write that discard fetched data)
   * - S4
     - After ``rst_n`` alone the tables could read as cleared or kept, and a
       slot cut after beat 1 mixes two primitives.
     - serious
     - Tables keep their values through both resets, setup restarts at beat 0,
       and a cut slot is invalid until rewritten.
     - ``reset_core`` (setup cut by a core reset, then the slot rewritten), and
       tables kept through both resets, read back in ``ring`` and
       ``reset_ring``

The review also checked and found sound the format bit counts, the throughput
of 3.75 cycles a quad with two lanes, the credit loop against the two-entry
buffer, the SRAM schedule with two rows, the SRAM read path, the port budgets,
the depth of the one-cycle centroid selection, the pin counts, the hold buffer
share and the sign-off capacity of each level.

Runs later corrected the plan's cell estimates. The tile synthesized to about
28,000 cells against 17,000, which nearly doubled its height, and the top's own
logic to about 4,600 against 20,000 (the plan, section Floorplan).

Floorplan review
----------------

The second floorplan narrows the tile to 50.544 by 162.0 µm and stacks the
eight SRAMs in one column at the west edge, with a strip of the top's logic
beside it (the plan, section Floorplan). It was reviewed from the requirements
and the specification alone, with the kit's SRAM, cell and technology data for
the numbers. The reviewer recomputed the areas, pin counts, origins and
channels, the coefficient read at SS, the address path of pair 0, the west pins
over the column, the clock entry and the drop over the SRAM column, with small
delay and resistor-mesh models of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan's figures from runs still describe the two-column die: 2.160 µm
       gaps, 2,498 reserved M7 tracks (2,416 on a 463.7 µm die), the top
       region at 41.7%, and drop, skew and slack from runs P5 and P6.
     - major
     - Every figure of the new floorplan names its run (T7, P9 and later), and
       the old ones are kept only where the text compares the two floorplans.
     - the plan, sections Floorplan and Figures from runs
   * - F2
     - 318 west pins on every second M6 track over 40.7 µm put about 53 pins
       on or next to the top's M6 straps (0.288 µm every 2.7 µm), and the
       clock's track at y = 168.288 µm lies under a VDD strap. The router
       left one V6 cut-spacing fault at such a pin (run P8).
     - minor
     - The pins use only M6 tracks that clear each strap by a track, which
       spreads them over about 61 µm, still over SRAMs 0 and 1.
     - floorplan check (pin sides), router DRC of run P9 and later
   * - F3
     - The plan counted about 300 signals across the middle of the die, and
       leaves out the ring link (33), the far row's quad fields (37), a credit
       vector (8) and scan (9), so at least 387. The power segments on every
       12th M7 track leave 137 M7 tracks in the strip, not 156, so the strip
       alone is 91% full.
     - minor
     - The count and the strip's capacity are corrected, and the column's own
       M5 and M7 tracks are counted with it.
     - global route overflow of runs P9 and later
   * - F4
     - With VDD bumps on the 50 µm lattice and VSS offset by 25 µm, no VSS
       bump lies over the SRAM column (x = 0 to 16.72 µm), so the column's
       22.9 mA of VSS current runs east on M8 and M6. The reviewer's mesh
       model gave 5.6 to 11.1 mV on VSS there, against the top's share of
       13.3 mV.
     - minor
     - The lattice origin and the M8 and M9 resistance are stated, and the
       drop at the column is read from sign-off's analysis.
     - sign-off ``ir`` of the top
   * - F5
     - The plan gave the SRAM read as about 360 ps with no derate. With the
       10% derate on the typical-only SRAM view, the read across the halves
       to the far launch register arrives at 379 to 403 ps, and to tile 8's
       pins at up to 474 ps, which still leaves 192 ps.
     - minor
     - The plan states the derate and the read across the halves.
     - sign-off ``slack`` of the top (estimate on the SRAM's typical view)

The reviewer found sound the tile's utilization (67.94%) and area (8,188 µm²),
its pin counts on their tracks, the die area (156,133 µm² in the reviewed
outline, and 156,585 µm² once the SRAMs stood three tracks apart, against
159,000 µm²), the top region at 61.9%, the origin and channel rules, the strap
pattern under the mirror, the address path of pair 0 (347 ps of
slack), the clock pins of both rows facing the channel, and the hop budget.
