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
