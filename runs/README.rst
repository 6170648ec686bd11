Runs
====

Each run below is a build of one level from the commit named, with 4 threads. WNS and TNS are setup figures at
the slow corner (SS, 5% OCV, 21 ps uncertainty) and hold is the worst hold slack at the fast corner. Figures at
placement and clock tree are the flow's estimates; routed figures come from extracted parasitics. Overflow is
global-route overflow, DRC the router's violations, and area the standard-cell area. ``runs/signoff.csv`` holds
the figures of the last recorded sign-off run, which the sign-off command compares with each new run.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 10 10 10 8 18

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - outcome
   * - T1
     - final (6k-cell early netlist)
     - met
     - 0
     - met
     - 0
     - 0
     - n/a
     - flow shakedown, three hook fixes
   * - T2
     - placement
     - +12.9
     - 0
     - not run
     - not run
     - not run
     - 4,290 synth
     - 67.1% placed at 151.2 um, too full
   * - T3
     - clock tree
     - -44.6
     - not kept
     - not kept
     - not run
     - not run
     - n/a
     - 62.9% placed at 162.0 um
   * - T4
     - sign-off
     - +19.0
     - 0
     - +10.3
     - 0
     - 0
     - 5,354
     - every check but the record passed
   * - T5
     - sign-off
     - +19.4
     - 0
     - +10.6
     - 0
     - 0
     - 5,351
     - SIGNOFF PASS for ``bary_tile``
   * - T6
     - sign-off
     - +19.4
     - 0
     - +10.6
     - 0
     - 0
     - 5,351
     - SIGNOFF PASS, recorded, with the final benches
   * - T7
     - sign-off
     - +21.6
     - 0
     - +10.0
     - 3 tracks
     - 0
     - 5,365
     - tile at 50.544 um, 67.9%; every check but the record passed
   * - T8
     - sign-off
     - +21.6
     - 0
     - +10.0
     - 3 tracks
     - 0
     - 5,365
     - SIGNOFF PASS, recorded
   * - P1
     - placement (stand-in tile views)
     - +68.8
     - 0
     - not run
     - not run
     - not run
     - n/a
     - floorplan and grid debugged
   * - P2
     - placement
     - -138
     - not kept
     - not run
     - not run
     - not run
     - n/a
     - reset bypass arc in the flow mode
   * - P3
     - clock tree
     - -244, then -56
     - not kept
     - not kept
     - not run
     - not run
     - n/a
     - port budgets against the reference pin
   * - P4
     - detailed route
     - -14.0
     - -134
     - +10.6
     - 1 cell
     - 0
     - 1,212
     - res_ready paths miss
   * - P5
     - ECO and final
     - +26.8
     - 0
     - +4.0
     - 17 gcells by 1 track
     - 0
     - 1,230
     - sign-off timing and layout checks pass
   * - P6
     - sign-off of P5's layout
     - +26.8
     - 0
     - +4.0
     - 17 gcells by 1 track
     - 0
     - 1,230
     - SIGNOFF PASS for ``bary_top``, recorded
   * - P7
     - final
     - +0.9 (flow)
     - 0
     - met (flow)
     - not kept
     - 7
     - n/a
     - one SRAM column, abutted; M4 spacing at each abutment
   * - P8
     - final
     - +7.4 (flow)
     - 0
     - met (flow)
     - not kept
     - 1
     - n/a
     - SRAMs 3 tracks apart; one V6 fault at a west pin
   * - P9
     - final, sign-off slack
     - +18.3
     - 0
     - -0.5
     - 3 tracks
     - 0
     - 6,689 region
     - west pins clear of the M6 straps; res_ready hold misses
   * - P10
     - sign-off, stopped in DRC
     - +11.1
     - 0
     - +2.6
     - 3 tracks
     - 0
     - 6,689 region
     - hold buffers 10.1% of the top's cell area
   * - P11
     - sign-off, stopped
     - +11.2
     - 0
     - +2.6
     - 3 tracks
     - 0
     - 6,575 region
     - 27 ECO hold buffers, 5.20%
   * - P12
     - sign-off, stopped
     - +9.1
     - 0
     - +5.3
     - 3 tracks
     - 0
     - 6,575 region
     - VSS drop 2.13% against 1.9%
   * - P13
     - sign-off, stopped
     - +6.8
     - 0
     - +3.3
     - 3 tracks
     - 0
     - n/a
     - M9 at 3.0 um; hold buffers 12.0%
   * - P14
     - sign-off
     - +2.9
     - 0
     - +2.9
     - 3 tracks
     - 0
     - 6,688 region
     - SIGNOFF PASS for ``bary_top``, recorded

Tile
----

**T1** ran the whole flow on an early 6,000-cell netlist to prove the scripts. It found three faults in the
hooks: the grid hook called the grid generator a second time, the scan enable's buffer tree started behind the
port buffer, and the stock placement repair used cells that the synthesis bars. All three were fixed before T2.

**T2** placed the full tile (27,761 cells at synthesis) in the plan's first outline widened to 51.84 by 151.2 um.
Placement met timing (+12.9 ps) at 67.1% utilization. The tree and hold repair add several points, so the final
tile would have been well over the specification's 68%. The outline was raised to 162.0 um, a multiple of both the
48 nm track pitch and the 5.4 um strap pitch, so the grid maps onto itself in the mirrored row.

**T3** placed at 62.9% with +15.1 ps, and the clock tree then read -44.6 ps. The worst paths started at the reset
pins, to which the flow SDC had given a zero input delay against the mean clock arrival, so the tree's latency
counted against them. The reset pins are now bounded only by the one-period maximum delay in the flow. A trial
with a 20 ps skew cap gave an eight-level tree of 320 ps and -63 ps, so the cap stays at 25 ps.

**T4** routed the tile on M1 to M6 with no router violation and ran the whole sign-off command. The first
sign-off attempt failed only on the shift-mode reset paths (setup -1.5 ns, then hold -10 ps), because the reset
bypass makes each reset pin a port of its clock in that mode; the shift SDC now times them so. The final run
passed every check except the run record, which needs a first ``--record``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: ... setup_slack_ns=0.018954 hold_slack_ns=0.01026 ... power_mw=20.482

**T5** followed the project's tile pin check, which found every credit hop one track off its neighbour's pin:
``credit_out[j+1]`` had been put on the track of ``credit_in[j]``, while the top joins ``credit_in[j]`` to the east
neighbour's ``credit_out[j]``. With the pairs corrected the tile was rebuilt and signed off with ``--record``
(``runs/bary_tile_signoff.txt`` has the report's lines):

.. code-block:: text

   figures: ... setup_slack_ns=0.019377 hold_slack_ns=0.010613 ... power_mw=20.5442
   SIGNOFF PASS bary_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

**T6** repeated the whole sign-off of T5's layout with ``--record`` after the benches gained the tests that
answer the mutant survivors (``numeric`` at the top, the zero-1/w phase of ``tile_basic``). It gave SIGNOFF PASS,
with 30 of 30 mutants caught over all modules and 18 of 20 in control logic, and its figures stand in
``runs/signoff.csv``.

**T7** narrowed the tile from 51.84 to 50.544 um at the same 162.0 um height, so that the routed cells fill 68% of the
core (the outline goal of 8,200 um2 gives 50.544 um at most). The pins, straps and origin rules are unchanged, since
the width is still a whole number of sites and M4 and M5 tracks. It placed at 63.4% and routed with no router
fault at 67.9% of the core, and its whole sign-off passed every check but the record, whose figures moved with the
outline:

.. code-block:: text

   PASS  goals        1 of 1 items passed
   FAIL  record       15 of 17 items passed
   figures: die_area_um2=8188.1 core_area_um2=7959.7 cell_area_um2=5364.5 setup_slack_ns=0.021587 hold_slack_ns=0.010001

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7
   * - outline (um)
     - 51.84 by 162.0
     - 50.544 by 162.0
   * - utilization of the core
     - 66.2%
     - 67.9%
   * - setup at SS, hold at FF (ps)
     - +19.4, +10.6
     - +21.6, +10.0

**T8** repeated the whole sign-off of T7's layout with ``--record``. The shared scan stitching procedures came in
between, and the tile rebuilt to the same DEF and GDS (checksums as in T7's report). It gave SIGNOFF PASS with the
same figures, now in ``runs/signoff.csv`` (``runs/bary_tile_signoff.txt``).

Top
---

**P1** placed the top with views derived from the tile's pin script, on a 490 by 184 um die, at +68.8 ps. It
found escaped instance names in the hooks, a core edge that rounded down off the row grid, grid offsets counted
to strap centres, SRAM origins off the M4 tracks (no pin access for 1,112 pins in routing) and join vias that
overhung the strap ends (64 markers on M6). Each was fixed, and the floorplan check gained a test for SRAM pins on
track.

**P2** used the tile's real views and read -138 ps at placement: in the flow SDC ``test_mode`` is free, so a
tile's reset pin reaches ``res_valid`` through the reset synchronizer's bypass. That arc exists only when
``test_mode`` is 1; the flow SDC now cuts it with a false path whose reason names the sign-off modes, which hold
``test_mode`` by case analysis.

**P3** built the script's tree along the central channel. Port delays given against the reference pin with a
``-ignore_clock_latency`` maximum delay counted the register latency twice (-244 ps); reset and static ports now
use the plain clock. The tile reset pins then got the same one-period bound as in the tile's SDC (-100 ps to
-56 ps, then met).

**P4** rebuilt the top from a clean checkout in about 80 s to detailed routing: placed +35.8 ps, 0 router
violations, the 16 tile clock pins within 2.7 ps of each other. After extraction the setup misses by 14.0 ps on
paths from the ``res_ready`` ports into the tiles, because the tile's SDC leaves the top only 30 ps for the port
buffer and wire; the top needs about 45 ps. The project's flat timing check on this database also failed hold on
the reset distribution (-43 ps SS, -83 ps FF on ``ring_clk``) and on the launch register into tile 0 (-55.6 ps at
FF), and read a flat ``clk`` skew of 177.5 ps between two of the top's own launch registers.

**P5** rebuilt the top with the tile of run T5, stitched the top's scan chains and added a post-route ECO stage.
With the new tile views the routed top first read -25.5 ps (TNS -385 ps) with 1,829 hold buffers (11.5% of cell
area). The cause was clock balance, not the port budget: on extracted wires the tiles' registers saw the clock
25 ps before the top's, because the estimate before routing prices the central channel's clock wires high, and the
old imbalance had also made the flow buffer the ``res_ready`` paths for hold. The ECO stage extracts the routed
database, changes the threshold voltage of the delay buffers ahead of each clock root (no rewiring) until the
top's registers match the tiles' internal arrival, repairs setup and hold, and reroutes only the changed nets.
Sign-off's port skew then failed at 40.7 ps against 34.7 ps, because the registers behind the launchers' clock
gates were 110 to 170 ps later than the rest; the gates now hang on a root of their own (port skew 10.2 ps). The
shift mode failed hold from ``rst_n`` to the first synchronizer stage (-40 ps) until the flow SDC timed the reset
pins as ports outside the functional mode. Freeing the hold delay cells cut the hold buffers from 8.3% to 4.1%.

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P5
   * - setup at SS, extracted (ps)
     - -14.0
     - +26.8
   * - hold at FF (ps)
     - +10.6
     - +4.0
   * - hold buffers, share of cell area
     - 6%
     - 4.28%
   * - flat setup / hold (ps)
     - fails hold -83
     - +15.1 / +9.45
   * - flat clock skew (ps)
     - 177.5
     - 32.5

The sign-off subset (placement, macros, grid, routing, slack, clocks, electrical, sdc, constrained, exceptions)
and crossings pass on P5. Two trials were rejected: an ECO setup margin of 10 ps left hold at +1.5 ps, and an ECO
hold margin of 10 ps added 912 hold buffers. The top region's utilization (41.7% against 62%) stays open: the two
SRAM columns set the region's width and the top's own logic is a quarter of its estimate.

**P6** is the whole sign-off of P5's layout. Its first attempt failed four checks, none of them in the layout:

.. code-block:: text

   FAIL  structure    unread_input: 25 unread inputs not listed: quad_data[45], quad_data[46], ...
   FAIL  equiv        macros: 18 of 4664 macro inputs differ: gen_tile[8].u_tile/scan_in[0], ...
   FAIL  rtl          macros: 18 of 4664 macro inputs differ from the RTL: gen_tile[8].u_tile/scan_in[0], ...
   FAIL  gatesim      BENCH FAIL workload: cycle 3: res_valid=4c80 while the tiles are in reset

The 25 inputs are the quad word's reserved bits, which the specification tells the block to ignore; they are now
listed as allowed unread inputs. The 18 macro inputs are the scan inputs of the first tile of each row, which the
stitching feeds from the top's own flops at the head of each chain; with ``scan_en`` at 0 the tile's outputs do
not depend on them (its own equivalence proves it), so they are held at 0 in both designs. The gate-level runs
from a random and from an all-ones start failed because the bench judged the result ports from the third clock
edge, while the tiles' own synchronizers hold their reset only from the sixth; the bench now judges those ports
from then on, and every top run passed on the synthesized netlist from both starts before the repeat. The repeat
gave SIGNOFF PASS (``runs/bary_top_signoff.txt``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2631 s
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bary_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its static drop is 1.65% of the supply (limit 1.9%), against 0.55% inside the tile (limit 0.6%). Sign-off's DRC
sampled a fifth of the top's windows, as it does for a die of this size. The project's check of the top region's
utilization still fails (41.7% against 62%) and stays open.


**P7** is the first layout of the top with one SRAM column. The SRAMs stand at the west edge, pins east, with the
low halves of pairs 3 to 0 south of the middle and the high halves of pairs 0 to 3 north of it, so that pair 0 is
next to the scheduler and each launch register bit has its four sources in one half (the plan, section
Floorplan). The top region narrowed from 47.5 to 31.7 um and placed at 61.5%. The router left seven faults, one at
each abutment of two SRAMs:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_05753_ inst:u_coef_store.gen_sram\[6\].u_sram.u_ram
       bbox = (16.6960, 42.2880) - (16.7200, 42.3360) on Layer M4

The wire to the lowest pin of each upper SRAM ran too close to the M4 obstruction of the SRAM below. **P8** set
the SRAMs three M4 tracks apart, which keeps every pin on its track and adds 1.08 um to the die height. That left
one V6 cut-spacing fault at the west pin ``ring_out_data[9]``, reported by the router as more nets than tracks at
the die edge: the new die height had moved the top's M6 strap pairs onto some of the pins' tracks, so those pins
had to jog at once. **P9** places the west pins only on M6 tracks that clear each strap pair by a track, which
spreads them over about 61 um of the column's middle, and routed with no fault.

P9's sign-off timing then missed hold at the fast corner on four ``res_ready`` ports by up to 0.5 ps, where the ECO
had read +9.1 ps. Sign-off's extraction puts the tiles' clock pins about 7 ps later at FF than the ECO's, and its
port budgets count from a register 3 ps earlier, so hold into a tile reads about 10 ps worse there. **P10** gives
the paths that a tile captures 8 ps more hold uncertainty in the ECO, on top of its 5 ps margin. A trial with 12 ps
could not be met by the ECO's repair and read +1.7 ps at sign-off, so 8 ps stays.

.. list-table::
   :header-rows: 1

   * - figure
     - P6
     - P9
     - P10
   * - die (um)
     - 479.472 by 335.070
     - 463.584 by 337.770
     - 463.584 by 337.770
   * - top region utilization
     - 41.7%
     - 62.7%
     - 62.7%
   * - router faults
     - 0
     - 0
     - 0
   * - setup at SS, hold at FF (ps)
     - +26.8, +4.0
     - +18.3, -0.5
     - +11.1, +2.6

**P10** ran the whole sign-off with ``--record`` on that layout. Every check up to the mutants passed, but the
project's cell mix check failed on the top's hold buffers, at 10.1% of its cell area against the specification's
7%. The ECO had inserted 1,104 of them, 326 on the ``res_data`` outputs alone:

.. code-block:: text

   FAIL cellmix-bary_top: SLVT 6.2% of 10155 cells (limit 35%), hold buffers 10.13% of cell area (limit 7%)

The result outputs are launched by the tiles, whose clock pins sign-off sees later, so they have more hold at
sign-off than in the ECO, and the ECO's 5 ps margin bought buffers that sign-off did not need. The run was stopped
in its DRC step, since the layout had to change. **P11** repairs every endpoint to a common 2 ps, the paths that a
tile captures to 10 ps more and the result outputs to 7 ps less. The ECO then inserted 27 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - hold buffers inserted by the ECO
     - 1,104
     - 27
   * - hold buffers, share of the top's cell area
     - 10.13%
     - 5.20%
   * - sign-off setup at SS, hold at FF (ps)
     - +11.1, +2.6
     - +11.2, +2.6
   * - flat setup at SS, hold at FF (ps)
     - +14.09, +10.01
     - +14.09, +7.25

P11's sign-off was stopped once its slack showed where hold was still thin: the ``res_ready`` ports had +2.6 ps of
hold at FF and about 20 ps of setup at SS, while the ECO read about 0 ps of setup on them and could add no delay.
Sign-off sees the tiles' clock pins later at SS as well, so **P12** gives the paths that a tile captures 7 ps less
setup uncertainty in the ECO. The ECO then met its hold margin on them with the same 27 buffers, resized.

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P12
   * - ECO's own setup, hold (ps)
     - +0.1, +1.7
     - +6.1, +4.9
   * - sign-off setup at SS, hold at FF (ps)
     - +11.2, +2.6
     - +9.1, +5.3

**P12**'s whole sign-off failed the static drop, with the tiles' power now counted (383 mW in all):

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.1261 % (at most 1.9), 14.9 mV at gen_tile[1].u_tile (110.856, 85.176)

The analysis feeds each tile's current in at its supply pin. The VSS bumps stand 25 um off the VDD lattice, so on
the narrower die the south row's tile pins lie about 21 um from the nearest VSS bump, while the nearest VDD bump is
4 um away (VDD read 1.30%). The current spreads to them over the M9 straps, 1.6 um wide every 8 um. **P13** widened
the M9 straps to 3.0 um with the 1.0 um spacing that the technology asks of wide M9, and the drop fell to 1.71% on
VSS and 1.07% on VDD. The move changed the placement slightly, and the repairs after the clock tree and after global
routing then strung about 1,300 hold buffers onto the ``res_ready`` ports, which had no setup left to trade for hold
on estimated wires. The top's hold buffers came to 12.0% of its cell area, so the run was stopped:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           7 |       0 |      27 |            0 |    +0.0% |  -6.729 | -99.488 | gen_tile\[0\].u_tile/res_ready
          16 |       4 |    1279 |            0 |    +0.1% |  -6.729 | -99.488 | gen_tile\[0\].u_tile/res_ready

**P14** moves the tile boundary margins into one file that the repair after the clock tree reads as well. That
repair gives the ``res_ready`` ports 7 ps of setup credit, and the ECO 3 ps, the figure that sign-off's slack set:
with 7 ps in the ECO the ports missed setup by 1.6 ps at sign-off, and with 3 ps in both repairs the repair after
global routing strung the 1,300 buffers again. A hold margin of -10 ps after global routing only moved those
buffers into the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - P12
     - P13
     - P14
   * - M9 straps
     - 1.6 um
     - 3.0 um
     - 3.0 um
   * - static drop, VDD and VSS
     - 1.30%, 2.13%
     - 1.07%, 1.71%
     - 1.07%, 1.71%
   * - hold buffers, share of the top's cell area
     - 5.20%
     - 12.03%
     - 4.24%
   * - sign-off setup at SS, hold at FF (ps)
     - +9.1, +5.3
     - +6.8, +3.3
     - +2.9, +2.9
   * - flat setup at SS, hold at FF (ps)
     - +14.09, +7.25
     - +14.09, +10.24
     - +14.09, +5.74

P14's whole sign-off gave SIGNOFF PASS with both outline goals met, and its figures are recorded in
``runs/signoff.csv`` (``runs/bary_top_signoff.txt``):

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2770 s
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS bary_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's DRC ran on 320 of the die's windows, as it does for a die of this size, so the other windows were not
checked for DRC. Every project check passed on the same layouts, with flat setup of +14.09 ps at SS, flat hold of
+5.74 ps at FF and a flat skew of 24.4 ps.

Release
-------

Release 1.0 was run on commit 0a75a6c. ``signoff run --release`` gave SIGNOFF PASS for ``bary_tile`` (28 checks,
the record included) and for ``bary_top`` (30 checks). From a clean checkout with an empty build folder,
``make signoff`` rebuilt both levels to the DEFs of runs T8 and P14, gave SIGNOFF PASS at both levels and passed
every project check, and ``make handoff`` passed every view check, with the two shift-mode SDC rows open
(``runs/release_1.0.txt``).

Standalone SDCs in shift
------------------------

After release 1.0 the shift-mode SDCs of ``make handoff`` were written again from the layouts of tile run T8 and
top run P14 and compared with those runs' sign-off reports by the scripts of ``check-handoff-sdc``. Before, the
tile's SDC had no setup check at ``u_table.gen_pixel[3].order[26]`` and both levels counted the ``clk`` port
delays from another reference register than sign-off, at every corner.

The cause is the clock gate model. In shift, case analysis holds SE of every clock gate at 1, which makes the
condition of its falling-edge arc true, and OpenSTA then turns off the plain arc that passes the rising edge
(``report_edges`` on the gate: "Disabled by constant" on ``CLK -> GCLK``, the conditional arc left on). The
registers behind the 42 gates of the tile and the 2 of the top lost their rising clock and were left out of the
mean clock arrival. Sign-off's own copy of the clock gate model has no condition on that arc, so it times them.
The SDC writer now sets each clock gate pin that the case analysis holds at 1 to don't-care as soon as the clock
and the case analysis are both set, before the constraints measure the arrival::

    write_sdc: bary_tile_shift_ss has 42 clock gate pins held at 1 set to don't-care
    write_sdc: bary_top_shift_ff has 2 clock gate pins held at 1 set to don't-care
    PASS sdc-bary_tile: every worst slack of the standalone SDCs is within 1 ps of sign-off's
    PASS sdc-bary_top: every worst slack of the standalone SDCs is within 1 ps of sign-off's

.. list-table:: Largest difference from sign-off's worst slack in shift, ps (standalone less sign-off)
   :header-rows: 1
   :widths: 20 10 35 35

   * - level
     - corner
     - before
     - after
   * - ``bary_tile``
     - SS
     - +81.03 setup, -1.07 output hold
     - -0.00
   * - ``bary_tile``
     - FF
     - +65.39 setup, -1.06 output hold
     - -0.00
   * - ``bary_tile``
     - TT
     - +70.71 setup, -1.36 output hold
     - -0.00
   * - ``bary_top``
     - SS
     - -0.28 setup
     - +0.03 setup
   * - ``bary_top``
     - FF
     - -2.45 setup, +2.18 hold
     - -0.01 setup
   * - ``bary_top``
     - TT
     - -2.24 setup
     - +0.01 setup

The functional SDCs hold no clock gate pin at 1, came out byte for byte as before and agree within 0.01 ps. The
flow-read constraints did not change. Only the SDC writing and the slack comparison ran again: the other view
checks and the top's views were not rerun, so the hand-off folder of release 1.0 still holds the earlier shift
SDCs until ``make handoff`` runs again.

Tile enable ECO (release 1.1)
-----------------------------

Runs E1 to E9 build the tile enable register into the signed-off top of run P14 with ``make eco`` (commit of this
section and its parents), 4 threads each. Each starts from P14's final database. The cone script found 59 new
flops and 151 inputs of kept cells whose fan-in reads them (32 credit counters, 18 bits of the ring node's output,
the quad and setup queues' pointers and valid bits, three launcher stages and the SRAMs' address, write and chip
enables), and built 769 cone cells in. The sweep then took out 189 cells of the old cones that nothing read. Slack
figures below are the flow's, on its own extraction, except where sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - outcome
   * - E1
     - cones placed at the middle of their pins, routed, then repaired on extracted wires
     - routed once at -361.7 ps (the credit counters' pick path), -10.8 ps after one repair, whose 343 buffers
       and 661 resized cells the router then left with 5,161 faults
   * - E2
     - buffering and setup repair on placed wires before the first route
     - +23.6 ps placed, -33.3 ps routed, -0.7 ps after one repair; the router left 194 faults at the mouth of the
       central channel (x 39 to 43 um, y 167 to 170 um, "an obstruction takes the tracks") and extraction stopped
   * - E3
     - two free sites on either side of each new cell
     - routed clean in every round; the flow's final figures -7.0 ps setup, +1.4 ps hold; sign-off below
   * - E4
     - released cells held against repair
     - stopped, once E3's sign-off showed the naming fault below
   * - E5
     - escaped flat names, cones read ports after their input buffers
     - the first route did not converge (127 faults) at the channel's mouth
   * - E6
     - new cells kept out of a band 18 to 50 um by 162 to 176 um
     - -703.6 ps placed, and with the released cells held only -111.7 ps after one routed repair; stopped
   * - E7
     - released cells free again, but repair may not size them down or remove them; no band
     - the first route did not converge (85 to 102 faults) at x 40 to 42 um, y 166 to 171 um
   * - E8
     - new cells kept out of a box 37.5 to 44.5 um by 164.5 to 173.5 um
     - routed clean first (-111.1 ps, hold -3.6 ps), -29.7 ps after one repair, which changed 1,856 nets; the
       router then left shorts and extraction stopped (RCX-0577)
   * - E9
     - routed repair keeps each cell's footprint
     - the same repair as E8 to the picosecond (1,856 nets changed, mostly by its buffers); the router again left
       faults and extraction stopped (RCX-0577)

Sign-off of E3 (``signoff run signoff/bary_top_eco.toml``, stopped after 6 minutes when the layout under it was
rebuilt) passed lock, design, size, placement, structure, crossings (the two new synchroniser entries and the
qualified holding register), equiv, rtl, bench (the twelve runs of release 1.0 on the patched RTL), gatesim (the
same runs on the synthesized and the final netlist), coverage, clocks, constrained, exceptions, sdc, macros, grid,
corners and routing. It failed:

- slack: setup -2.88 ps at ``res_ready[8]`` at SS, because the routed repair had sized the port's input buffer
  ``input233`` down from BUFx6f to BUFx2; hold +5.3 ps at FF. From E7 on, repair may not size released cells down.
- frozen: 705 released cells removed (380) or moved (325), with no except list. From E7 on the stage writes the
  removed and moved cells, and ``flow/bary_top/frozen_except.py`` puts them under except.
- parasitics: 98 nets with partial parasitics, electrical: four ports (``coef_valid``, ``quad_valid``,
  ``ring_rst_n``, ``rst_n``) read by the cones ahead of their input buffers, and power and ir: the new flops' names
  were created without the escaped brackets that the database keeps, so the extracted SPEF did not match the
  netlist. From E5 on the names are escaped and cones read the buffered port nets.

Runs E10 to E21 (commit of this section and its parents, 4 threads each) change how the patch is made. The cone
copies of E1 to E9 rebuilt the scheduler's pick for every counter from unsized synthesis, and the pick path
missed by 111 ps. From E10 the patch script simulates the new netlist and P14's netlist under 2,048 random
patterns with the registers, macro outputs and ports as shared sources, and reuses every net whose values the
layout already has. A new net that differs, but equals a released net with the core copy of the tile enable
register at all ones, is where the change enters the released logic (50 such nets, at the credit counters' outputs
and the pick's first gates). The script drives that net's loads from a copy of the new gate, gives the released
net back to the loads that need no change (from E11), copies new logic only for the inputs that still differ, and
checks every register, macro and port input of the patched layout against the new netlist on two more seeds.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - outcome
   * - E10
     - functional patch: 469 cells, 236 moved inputs
     - first route -91.4 ps, at the counters; the router did not converge after the second routed repair
       (stopped). The patch had also rewired the tiles' scan inputs, which the new netlist leaves open
   * - E11
     - scan pins left out of the comparison; released nets given back where no change is needed: 450 cells,
       38 moved inputs
     - -29.2 ps after the first route, on a path of 12 copied gates from the core copy to a credit counter
       (stopped there to read the paths)
   * - E12
     - placed repair aims 50 ps over the target; routed repair only sizes, moves no cell
     - routed clean, -0.8 ps at the ``res_ready`` ports, but the routed hold repair strung 2,870 buffers onto 12
       ``res_ready`` endpoints to meet the flow's tile margins
   * - E13
     - released cells off the new logic's paths held during every repair
     - -32.8 ps placed, -129.4 ps routed (stopped)
   * - E14
     - as E12 without giving released nets back (469 cells)
     - -24.9 ps at first route, -4.4 ps of hold at ``res_ready`` at the end
   * - E15
     - as E13 with the whole fan-in of the new logic free
     - -25.6 ps placed (stopped)
   * - E16
     - as E12, with the released cells held in the routed rounds only
     - routed clean: the flow's -0.7 ps setup and -0.5 ps hold, both at ``res_ready``. Sign-off's slack and
       electrical checks passed on it, but repair had swapped 2,300 released cells to SLVT (33.3% of cells)
   * - E17
     - as E16 with released cells held in the placed repair too
     - -26.0 ps after the first routed repair (stopped)
   * - E18
     - as E16 with the tie cells' nets named apart from the cells (the netlist reader refused the clash)
     - stopped for E19
   * - E19
     - placed repair aims 30 ps over the target
     - routed clean: -1.3 ps at first route, the flow's final -0.5 ps setup and +2.5 ps hold, both at
       ``res_ready``, SLVT 19.8%. Sign-off passed slack, frozen, parasitics, LVS and 14 other checks, but the
       equivalence and RTL checks found 51 registers of the ring node and the new holding register that differ
       from the patched RTL, and five bench runs failed on the final netlist at writes of 0x01. The patch had
       matched nets of the node's new address decode by their values under random patterns, in which that
       decode never fired
   * - E20
     - patterns in chunks of different densities of ones over three seeds, and no constant taken from them
     - the patch script's own check on two more seeds still found 9 inputs that differ (stopped before layout)
   * - E21
     - a net that reads the new registers matches only nets that do too, a net that seldom toggles matches
       nothing, copies of new logic are found by name: 528 cells, 83 moved inputs
     - routed clean: -1.0 ps at first route, the flow's final -1.0 ps setup and +1.1 ps hold, at ``res_ready``
       and the ring input. 191 released cells removed and 32 moved, 9,485 cells, SLVT 25.7%. ``make equiv-eco``
       proved the final netlist equivalent to the patched RTL in 4.2 s, and sign-off follows below

The placed repair of every run from E12 on swaps the threshold of about 2,900 to 4,400 cells, most of them
released cells whose paths have less than the margin, because repair on placed wires cannot be held to the new logic
without leaving the copied counters' paths short (E13, E15, E17).

Sign-off of E21 (``signoff run signoff/bary_top_eco.toml -j 8``, commit of this section, 91 minutes) gave
SIGNOFF FAIL on two checks. ``levels`` found no sign-off run of the tile's GDS, because the tile's own run was
still going when this one began (run alone afterwards it passes), and ``record`` found no row for the ECO in
``runs/signoff.csv``, since no run with ``--record`` was made. It passed DRC (320 of 1,598 windows), lock, design, bench (the twelve runs of the release 1.1 bench on the patched RTL), coverage,
mutants (28 of 30, the survivors on the same expressions as those of release 1.0), gatesim (the same runs on the
synthesized and the final netlist), equiv and rtl (the final netlist against the patched RTL), frozen (with the
223 cells of the except list), crossings, structure, placement, size, macros, grid, routing, parasitics, slack,
clocks, electrical, corners, sdc, constrained, exceptions, power, ir and LVS. Excerpts are in
``runs/eco_E21_signoff.txt``. ``make check-all-eco`` passed every project check on the same
layout, among them flat timing at SS and FF in both modes (func: setup +3.81 ps, hold +3.23 ps).
That run's power figure, 52.6 mW, and its drop, 1.44% on VSS, counted the tiles from their timing view alone,
because the tile's own run was missing when power ran. With the tile's run in place, sign-off counts each tile
with the 20.65 mW of that run: 382.9 mW and 1.71% on VSS.

The release runs of E21 (commits f8f656f, fb1452e and e74fa8e, which differ only in ``runs/signoff.csv``, the
hand-off gate and the docs) came from a clean checkout with an empty build folder. ``make signoff`` rebuilt the
tile, the top and the ECO to the same DEFs as T8, P14 and E21 (sha256 b9aff3f3..., 98f2c8a2... and
cb62ddb0...). ``signoff run --release`` gave SIGNOFF PASS on ``bary_tile`` (28 checks), ``bary_top`` (30) and,
once the ECO's figures had been recorded by a run of their own, ``bary_top_eco`` (31, frozen, levels, goals and
record among them, 96 minutes on 7 cores beside the top's run). ``make check-all``, ``make check-all-eco`` and
``make handoff`` passed every check. Excerpts are in ``runs/release_1.1.txt``.

Scan for the tile enable register (release 1.2)
-----------------------------------------------

Runs S1 to S12 build the test ECO of release 1.2 on the final database of ECO run E21 with ``make scan-eco``
(commit of this section and its parents), 4 threads each. Slack figures are the flow's on its own extraction,
except where sign-off or flat timing is named.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - outcome
   * - S1
     - 59 flops swapped for scan flops and linked at the heads of chains 7 and 8, three enable buffers; repair
       may change only the new flops and the first cells they drive, with the released hold margin of 2 ps
     - -46.8 ps at first route on the credit counters, -7.5 ps after repair; hold repair strung 493 buffers onto
       ``res_ready`` paths that met hold already
   * - S2
     - everything that the new flops feed is free in repair, hold margin 0; release 1.0's thresholds back on
       sign-off's parasitics
     - -1.1 ps after repair; sign-off's slack +1.87 ps setup, +2.08 ps hold; 87 hold buffers on result outputs
       that met hold, 90 cells added. The threshold step also swapped fill cells (10,599 counted)
   * - S3
     - hold repair only where hold misses; fill, decap and tap cells left out of the threshold step
     - no buffer added; stopped for S4
   * - S4
     - released cells off release 1.1's logic and its paths back to their release 1.0 sizes (207 of 290)
     - 101 released cells moved: a swap in a flipped row moves the cell's lower left corner
   * - S5, S6
     - cells no wider than before stay locked (S5), cells wider in release 1.0 keep their size (S6)
     - 96 moved still, from the same corner shift
   * - S7
     - each swapped cell put back on its lower left corner
     - 61 moved (the 59 flops and two gates of release 1.1), +0.1 ps setup, -0.2 ps hold
   * - S8
     - S7 in the main build folder, over the files of an earlier run
     - the router took another course from pass 5 and had not converged after 15 minutes (stopped); the stage
       now starts from an empty results folder
   * - S9
     - S7 again
     - the same result as S7
   * - S10
     - S9 to GDS with its threshold step
     - sign-off: setup +1.93 ps, hold +2.49 ps, frozen passed. Flat timing missed the credit counters by
       18.09 ps at SS, because the threshold step had given their launching flops back release 1.0's RVT
   * - S11
     - as S7 with the sizes on release 1.1's paths given back too (290)
     - -98.6 ps at first route, -12.1 ps after repair (stopped)
   * - S12
     - as S10 with release 1.1's logic and its paths keeping their thresholds
     - sign-off: setup +1.44 ps (``res_ready[6]``), hold +2.51 ps, frozen passed; flat timing +0.53 ps setup at
       SS; ``make check-all-scan`` passed every check; SLVT 10.4%

Run S12 is the top of release 1.2. The released cells that it still holds at another size or threshold than P14 are
listed in ``runs/release_1.2_resized.txt``.

Sign-off of S12 with ``--record`` (``signoff run signoff/bary_top_scan.toml --record -j 8``, commit 58efc69,
106 minutes beside other runs) gave SIGNOFF PASS on 30 checks, among them frozen
(the 61 cells of the except list), goals (bench at 15 and 8 tiles and the four footprint goals), equiv and rtl
(1,605 registers and 2,115 outputs proved, with ``scan_en`` and ``test_mode`` held at 0), crossings, bench and
gatesim (the twelve runs of release 1.1's bench), mutants (28 of 30, the same survivors as release 1.1), slack,
DRC (320 of 1,598 windows), LVS, power (382.9 mW) and IR (1.71% on VSS). It wrote the 21 recorded figures of
``bary_top_scan`` to ``runs/signoff.csv``. ``make equiv-scan`` proved the final netlist equal to the patched RTL in
3.5 s. A clean checkout of 58efc69 rebuilt T8, P14 and E21 to their released DEFs and S12 to the same DEF as the
run above (sha256 5d4ae837...).

The release runs of S12 came from a clean checkout with an empty build folder: its builds on 58efc69 rebuilt T8,
P14 and E21 to their released DEFs and S12 to sha256 5d4ae837..., and on dd5de13, which adds the recorded figures,
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` gave SIGNOFF PASS on ``bary_tile`` (28 checks) and
``bary_top_scan`` (31, record among them, 104 minutes), ``make check-all-scan`` passed every check, and ``make
handoff`` wrote 28 files and passed every view check. Excerpts are in ``runs/release_1.2.txt``.

Reset fix (release 1.3)
-----------------------

Runs R1 to R5 build the functional ECO of release 1.3 on the final database of test ECO run S12 with ``make
reset-eco``, 4 threads each. The cone search gives 11 cells (8 gates and the 3 new flops) and moves 7 inputs of
released cells in every run. Slack figures are the flow's on its own extraction, on which S12 itself reads
-0.1 ps setup (``u_setup_queue.accept_beat[1]``) and -3.5 ps hold (``res_ready`` of tiles 7 and 15), except where
sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - outcome
   * - R1
     - new flops at the heads of chains 7 and 8; repair judged on the worst slack of the whole top, margins 0
     - hold repair strung 1,558 buffers for two ``res_ready`` ends that S12 leaves at -3.5 ps on this extraction
       and that sign-off meets (stopped)
   * - R2
     - repair judged on the paths through the new cells alone, every other cell and net held
     - new logic +31.2 ps setup, +16.5 ps hold, no repair; but the credit counters lost 12 ps, because the router
       rerouted released nets of release 1.1's pick beside the new wires (``eco_cone__12154_``'s output from 16.8
       to 24.8 um)
   * - R3
     - released setup ends that lose slack and fall below 10 ps get their combinational cells freed for repair
     - setup back to -0.3 ps; ``credit_count[27]`` still 8.2 ps down at 10.4 ps
   * - R4
     - new cells keep two sites free on either side and stay out of release 1.1's box beside the scheduler; floor
       20 ps
     - sign-off: setup +2.38 ps, hold +1.98 ps, frozen passed, slew over its limit at 6 pins: the new ring_clk
       flops at the head of chain 8 drove the released head 94 um away, and an AND gate took its inputs over 34 um
   * - R5
     - new flops linked after the nearest released flop of their clock; the new logic buffered for slew with
       every other cell and net held
     - sign-off: setup +2.74 ps, hold +1.49 ps, electrical and frozen passed. The hold loss against S12 (+2.51
       ps) is at the ``res_ready`` ports: the router moved the west clock trunk net ``clk_west_root_net`` (116.1
       to 117.3 um) beside the new wires, which puts the tiles' clock pins 1.5 ps later at FF on the flow's
       extraction

Run R5 is the top of release 1.3.
Its figures were recorded in a run of their own (``signoff run signoff/bary_top_reset.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``, working checkout, commit 8565b1d), which wrote the
21 figures of ``bary_top_reset`` to ``runs/signoff.csv``. A whole sign-off run of R5 in the working checkout before
the bench's patch for release 1.3 failed only on the release 1.1 expectation of ``reset_core`` (bench, gatesim,
coverage and mutants) and passed the other 27 checks, DRC (320 of 1,598 windows) among them; with the patch, bench,
coverage, gatesim and mutants passed (28 of 30 mutants caught, 19 of 20 in control logic). ``make equiv-reset``
proved the final netlist equal to release 1.3's patched RTL in 4.7 s, and ``make check-all-reset`` passed every
project check.

The release runs of R5 came from a clean checkout with an empty build folder: its build steps on 8565b1d rebuilt T8,
P14, E21 and S12 to their released DEFs and R5 to sha256 12e26b4a..., the same DEF as the working checkout's, in 16
minutes, and on 2a16a97 ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` gave SIGNOFF PASS on ``bary_tile``
(28 checks) and ``bary_top_reset`` (31, record among them, DRC 78 minutes), and ``make check-all-reset`` passed every
check, in 94 minutes. ``make handoff`` then wrote the hand-off from the signed-off databases, the top's from R5's, and
passed every view check. Excerpts are in ``runs/release_1.3.txt``.

Extraction
----------

The flow's own extraction and sign-off's extraction both read the platform's
``rcx_patterns.rules``, but they do not agree. ``runs/compare_extraction.py``
compares them on one DEF: it sums each SPEF's capacitance net by net, splits it
into grounded and coupling parts, and fits a capacitance per micron to every
routing layer over the routed length of each net in the DEF. The figures below
come from the flow's ``6_final.spef`` and from ``signoff run --only parasitics``
on the same DEFs of tile run T8 and reset ECO run R5.

.. list-table:: Flow's extraction against sign-off's (T8 and R5)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - T8 flow / sign-off
     - R5 flow / sign-off
     - ratio T8, R5
   * - wire capacitance (pF)
     - 28.60 / 25.74
     - 27.63 / 25.98
     - 1.111, 1.063
   * - grounded part (pF)
     - 23.48 / 14.07
     - 16.20 / 11.33
     - 1.669, 1.430
   * - coupling part (pF)
     - 5.12 / 11.67
     - 11.43 / 14.65
     - 0.439, 0.780
   * - resistance over all nets (Mohm)
     - 9.54 / 9.74
     - 5.25 / 5.32
     - 0.980, 0.987
   * - clock nets (pF)
     - 2.250 / 2.013
     - 0.739 / 0.660
     - 1.118, 1.119
   * - M2 (fitted fF/um)
     - 0.233 / 0.190
     - 0.264 / 0.222
     - 1.230, 1.187
   * - M3
     - 0.166 / 0.149
     - 0.171 / 0.160
     - 1.117, 1.069
   * - M4
     - 0.161 / 0.149
     - 0.142 / 0.130
     - 1.082, 1.094
   * - M5
     - 0.159 / 0.151
     - 0.192 / 0.181
     - 1.053, 1.059
   * - M6
     - 0.132 / 0.139
     - 0.132 / 0.123
     - 0.954, 1.075
   * - M7
     - not used
     - 0.173 / 0.182
     - 0.952

The nets with 80% or more of their length on one layer give the same ratios
within 0.04. The flow's extraction therefore adds most on the lowest layers, over
the cells, and gives the top layer slightly less. It also grounds most of what
sign-off keeps as coupling, in every net class. One clock net of T8 shows both:

.. code-block:: text

   flow's 6_final.spef                     sign-off's parasitics/SS.spef
   *D_NET clknet_leaf_3_clk 0.000986434    *D_NET clknet_leaf_3_clk 0.00088204
   *CAP                                    *CAP
   1 *65412:Y 5.86168e-06                  1 *93423:CLK 3.50929e-06
   2 *30651:1 0.000180817                  2 *93972:CLK 4.28566e-06
   3 *30651:2 0.0001344                    3 *84537:Y 1.14235e-06
   ...                                     ...
   25 lines, 2 couplings                   83 lines, 58 couplings

The cause is the extraction engine, not a rule or a setting of the project's.
The flow's final report and the in-session extraction of every ECO stage call
the place-and-route tool's own extractor (``tools/README.rst`` names it), which
reads the rules file with its own model of the layout. Sign-off runs OpenROAD's
extractor on the DEF. None of the tool's options closes the gap: its context
depth (0, 1 or 5 layers), its coupling reach (1 or 10 tracks), its coupling
threshold, exact pricing of every net and its three older engine versions gave
the tile 0.89 to 1.11 times sign-off's capacitance, with the coupling part at
0.30 to 0.56 of sign-off's in every case. The project's setting at fault is that
stages read the tool's extraction. Since release 1.4, a stage or check that
needs routed parasitics reads sign-off's own, from ``signoff run --only
parasitics`` on the DEF in question, as the sign-off repair of release 1.1 and
the threshold restore of release 1.2 already did. Stages that have been released
keep their settings, so that they rebuild to their released DEFs.

.. list-table:: Extraction that each step reads
   :header-rows: 1
   :widths: 45 55

   * - step
     - parasitics
   * - flow's final report (``6_final.spef``) of every level
     - the flow's extractor
   * - ECO stages of releases 1.1 to 1.3, inside their repair loops
     - the flow's extractor
   * - release 1.1's sign-off repair, release 1.2's threshold restore
     - sign-off's, from ``--only parasitics``
   * - release 1.4's timing ECO
     - sign-off's, from ``--only parasitics`` on R5
   * - tile views of releases 1.0 to 1.3 (``build/bary_tile/views``)
     - the flow's ``6_final.spef``
   * - tile views of release 1.4 (``build/bary_tile/views_signoff``)
     - sign-off's, each corner's file
   * - flat timing check (``make check-flat``) of a routed level
     - sign-off's, since release 1.4 (the flow's before)
   * - hand-off SPEF (``make handoff``)
     - OpenROAD's extractor on the signed-off DEF, with the platform's via
       resistances, which sign-off uses too: below the header, byte for byte
       sign-off's for T8 and for R5 (release 1.3's hand-off)

On the same parasitics the flow's timer still differs from sign-off's. Timing R5
in the timing ECO stage on sign-off's SPEF gave the ``res_ready`` hold misses at
-1.71 ps against sign-off's -1.36 ps, and setup on the input port paths up to
4.2 ps apart in either direction (``coef_valid`` 2.94 against 7.10 ps,
``res_ready[6]`` 9.08 against 6.90 ps). The stage's margins allow for that
(plan, section Release 1.4 ECO).
