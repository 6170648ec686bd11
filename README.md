# Vitoria-BARY

Vitoria-BARY is the barycentric evaluator of a GPU pixel front end, hardened in ASAP7 at 1.44 GHz (694 ps). Triangle
setup writes five attribute planes per primitive into eight coefficient SRAMs. The rasterizer sends 2x2-pixel quads,
and the control top `bary_top` reads each quad's planes and sends them down a registered row bus to one of 16
identical tiles (`bary_tile`). Each tile picks the centroids, evaluates every plane at the center, the centroid and
each sample with one fused multiply-add and a single rounding, applies the perspective divide, and returns result
records on its own port. The specification is in [doc/plan.rst](doc/plan.rst) and the ports, formats and registers in
[doc/interface.rst](doc/interface.rst).

![The routed top: the SRAM column (grey) and the top's logic strip at the west end, and two rows of eight tiles with
their cells (logic blue, flops orange), the north row mirrored](doc/images/bary_top.png)

The picture is written by `make picture-top` from the final DEFs of the top and the tile (runs P14 and T8).

## Targets and results

This section and the next give release 1.0. Release 1.1, which adds the tile enable register as an ECO on the same
top, release 1.2, which puts that register's flops on scan chains as a test ECO on release 1.1's top, release 1.3,
which makes both resets clear what they must as a functional ECO on release 1.2's top, and release 1.4, which times
the top against tile models written from sign-off's parasitics after a timing ECO on release 1.3's top and is the
present hand-off, have their own tables in sections Release 1.1 to Release 1.4.

The figures come from the layouts of commit 3df8047: the tile of run T8 and the top of run P14 (the table of runs is
in [runs/README.rst](runs/README.rst)). The project's own checks ran on the same layouts in `make check-all`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 694 ps | setup +21.6 ps (tile), +2.9 ps (top), SS with 5% OCV | T8, P14 |
| hold at SS and FF | met | +10.0 ps (tile), +2.9 ps (top) at FF | T8, P14 |
| flat timing across the hierarchy | met at SS and FF | setup +14.09 ps, hold +5.74 ps, both modes | P14 |
| flat clock skew | 120 ps | 19.6 ps at SS, 24.4 ps at FF; neighbour tiles within 0.5 ps | P14 |
| sustained workload | one quad every 4 cycles | 3.75 cycles per quad | bench run `workload` |
| last beat at the last tile | within 16 cycles | cycle 14 | bench run `latency` |
| tile outline | at most 8,200 um2 | 50.544 by 162.0 um, 8,188 um2 | T8 |
| die | at most 159,000 um2 | 463.584 by 337.770 um, 156,585 um2 | P14 |
| utilization | tile 68%, top 62% | tile 67.9%, top region 62.7% | T8, P14 |
| SLVT share | at most 35% of cells | 12.6% (tile), 9.5% (top) | T8, P14 |
| hold buffers | under 7% of cell area | 4.79% (tile), 4.24% (top) | T8, P14 |
| channels between tiles | at most 10 um | 3.456 um, central 5.400 um | P14 |
| tile pins on neighbour's track | every pin | 3,458 hops on their twin's track | P14 |
| M7 reservation | every third track free | 2,415 of 2,415 blocked, no wire on them | P14 |
| static IR drop | 0.6% tile, 1.9% top | tile 0.47% (VSS) and 0.36% (VDD); top 1.71% (VSS) and 1.07% (VDD) | T8, P14 |
| power at the workload | | 383 mW (16 tiles at 20.6 mW, 8 SRAMs counted at 2 mW) | P14 |
| cells | tile 17,000 and top 20,000 estimated | tile 27,922 synthesized (16,912 with one lane), top 4,547 | T8, P14 |

Both levels gave SIGNOFF PASS from the whole sign-off command within the specification's outline goals: `bary_tile`
in run T8 and `bary_top` in run P14 (excerpts in [runs/bary_tile_signoff.txt](runs/bary_tile_signoff.txt) and
[runs/bary_top_signoff.txt](runs/bary_top_signoff.txt), figures in [runs/signoff.csv](runs/signoff.csv)), and every
project check of `make check-all` passed on the same layouts. Nothing is listed as
open in [signoff/pending](signoff/pending): the two items on the standalone hand-off SDCs in shift mode were closed
in the SDC writer after release 1.0, and every standalone SDC now agrees with sign-off within 1 ps. Timing
at the top is thin, with +2.9 ps of setup and of hold on the `res_ready` ports, and figures on the SRAM paths rest
on its typical-only timing view. The RTL is frozen at commit 8c62545. `make handoff` collects the GDS, DEF, LEF,
Liberty (SS, FF, TT), netlist, SPEF and standalone SDCs of both levels into `build/handoff/`, only from the
databases whose sign-off report says SIGNOFF PASS, with a manifest of checksums, the commit and the sign-off runs,
and checks each view against the layout that sign-off read. [doc/integration.rst](doc/integration.rst) describes
the views, their checks and their limits.

## Release 1.0

Release 1.0 is commit 0a75a6c, whose layouts are those of the table above (the same DEFs as commit 3df8047). From a
clean checkout of it with an empty build folder, `make signoff` rebuilt both levels to the same DEFs and gave SIGNOFF
PASS at both levels with every project check passing, and `make handoff` then wrote the views and passed every view
check. `signoff run --release` gave SIGNOFF PASS at both levels, with the record and the outline goals met. The
excerpts are in [runs/release_1.0.txt](runs/release_1.0.txt).

It contains the RTL frozen at commit 8c62545 with its benches, model and survivor proofs, the constraints of both
modes, the layout scripts of both levels, and, from `make handoff`, the GDS, DEF, LEF, Liberty at SS, FF and TT,
netlist, SPEF and standalone SDCs of the tile and the top, with a manifest that ties them to the commit and the
sign-off reports. What is open:

- The standalone SDCs in shift mode do not give sign-off's slack in a plain timer session (listed in
  [signoff/pending](signoff/pending) with the figures): the tile's setup reads up to 81 ps better, because that
  session has no setup check at some sample-table registers that sign-off times, and the top's hold up to 2.2 ps
  different, because the session picks another reference register. The functional mode agrees within 0.01 ps.
  This was fixed after the release in the SDC writer (integration notes, section Standalone constraints), so a
  new `make handoff` writes shift SDCs that agree within 1 ps.
- The top meets timing by 2.9 ps of setup and 2.9 ps of hold at the `res_ready` ports.
- The SRAM has a typical-only timing view and no layout, so SRAM paths and drop figures are estimates, and the
  SRAMs are empty cells in the GDS.
- Sign-off's DRC checks a sample of windows (36 of the tile's, 320 of the top's).

## Release 1.1

Release 1.1 is commit e74fa8e. It adds a tile enable register at the top's ring node (address 0x01, bit t enables
tile t), so that a tile that fails production test can be fused off and the driver can run a block on fewer tiles.
Its behaviour at writes, reads, resets and mask changes is in [doc/interface.rst](doc/interface.rst) (section Tile
enable register), and the reference model has it. A ring reset enables every tile, while a core reset keeps the
register and stops dispatch until the scheduler's copy has been reloaded from it, so a disabled tile stays idle
across a core reset. The architecture review of the change is in [doc/design_review.rst](doc/design_review.rst)
(section Tile enable register review), and the ECO's plan in [doc/plan.rst](doc/plan.rst) (section Release 1.1
ECO).

The change is made as a functional ECO on the signed-off top of release 1.0, whose tile, SRAMs, floorplan and build
stay as they are: `make signoff` still rebuilds release 1.0 first, to the same DEFs, and then the ECO on it.

- The RTL and bench changes are patches in `eco/`, which `make eco-src` applies to a copy in `build/eco/src`.
  The bench of release 1.1 folds the tile enable sequences into the twelve runs of release 1.0
  ([tests/README.rst](tests/README.rst)).
- `make eco` synthesizes the patched RTL, and `flow/bary_top/eco_cones.py` compares the new netlist with run P14's
  by simulation, register by register. The patch enters the released logic where the new netlist first differs
  from it (the credit counters' outputs and the pick's first gates), reuses every released net that still
  computes what the new logic needs, and copies new logic only where the inputs of registers, SRAMs and tiles
  still differ. The stage places the new and resized cells with the others locked, routes the changed nets,
  repairs on sign-off's own parasitics and writes the GDS. In ECO run E21, sign-off counts 687 cells added, 191
  removed, 3,197 resized, 32 moved and 2,643 nets routed again.
- `signoff/bary_top_eco.toml` includes the locked top limits unchanged and adds a `[frozen]` table against P14
  (the 223 released cells that the ECO removed or moved are listed under except; in release 1.1 a make target
  rewrote that list from the ECO's own, and since release 1.2 `make check-frozen-list` compares the two instead),
  the new crossings and goals on the bench figures at 15 and 8 enabled tiles.
  `make equiv-eco` proves the ECO's netlist equal to the patched RTL.
- That the ECO design does what release 1.0 does with every tile enabled is shown by simulation, not by a proof:
  each of the twelve runs of the release 1.1 bench first makes every check of its release 1.0 part with every
  tile enabled, and sign-off's gatesim runs them on the ECO's final netlist. The one difference from release 1.0
  is the rule change above, in the cycles after a core reset.

### Targets and results of release 1.1

The figures come from the release runs of the tile of run T8 and the ECO of run E21 on the top of run P14
(section Release record below), and from `make check-all-eco` on the same layouts.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 694 ps | setup +21.6 ps (tile), +2.08 ps (top, `res_ready[6]`), SS with 5% OCV | T8, E21 |
| hold at SS and FF | met | +10.0 ps (tile), +2.70 ps (top) at FF | T8, E21 |
| flat timing across the hierarchy | met at SS and FF | func: setup +3.81 ps, hold +3.23 ps; shift: setup +42.34 ps, hold +3.23 ps | E21 |
| flat clock skew | 120 ps | 20.3 ps at SS, 24.7 ps at FF; neighbour tiles within 0.5 ps | E21 |
| sustained workload | one quad every 4 cycles | 3.75 cycles per quad | bench run `workload` |
| workload with 15 tiles enabled | one quad every 60/15 = 4 cycles | 4.000 cycles per quad | bench run `workload` |
| workload with 8 tiles enabled | one quad every 60/8 = 7.5 cycles | 7.500 cycles per quad | bench run `workload` |
| last beat at the last tile | within 16 cycles | cycle 14: the lone quad's header leaves tiles 7 and 15 at cycle 21, less the tile's header delay of 7 cycles | bench runs `latency` (top) and `tile_basic` (tile) |
| tile outline | at most 8,200 um2 | 50.544 by 162.0 um, 8,188 um2 | T8 |
| die | at most 159,000 um2 | 463.584 by 337.770 um, 156,585 um2 | E21 |
| utilization | tile 68%, top 62% | tile 67.9%, top region 63.0% | T8, E21 |
| SLVT share | at most 35% of cells | 12.6% (tile), 25.7% (top) | T8, E21 |
| hold buffers | under 7% of cell area | 4.79% (tile), 4.46% (top) | T8, E21 |
| channels between tiles | at most 10 um | 3.456 um, central 5.400 um | E21 |
| tile pins on neighbour's track | every pin | 3,458 hops on their twin's track | E21 |
| M7 reservation | every third track free | 2,415 of 2,415 blocked, no wire on them | E21 |
| static IR drop | 0.6% tile, 1.9% top | tile 0.47% (VSS) and 0.36% (VDD); top 1.71% (VSS) and 1.07% (VDD) | T8, E21 |
| power at the workload | | 382.9 mW (16 tiles at 20.65 mW, 8 SRAMs counted at 2 mW) | E21 |
| cells | tile 17,000 and top 20,000 estimated | tile 27,922 synthesized; top 4,740 synthesized, 9,485 placed | T8, E21 |

### Before and after

The ECO of run E21 against P14, from the release runs of `bary_top` (P14) and `bary_top_eco` (E21), the pick's row
from the slack tables of their timing at SS, and from `make check-all` and `make check-all-eco`:

| figure | P14 | E21 |
|---|---|---|
| setup, func, SS | +2.95 ps (`res_ready[6]`) | +2.08 ps (`res_ready[6]`) |
| setup, func, TT | +120.0 ps | +116.6 ps |
| setup, func, FF | +179.9 ps | +168.0 ps |
| setup, shift, SS / TT / FF | +805 / +859 / +888 ps | +472 / +542 / +585 ps (the enable acknowledge's synchronizer and the enable's holding register) |
| hold, func and shift, SS / TT / FF | +19.3 / +10.9 / +2.86 ps | +16.3 / +10.9 / +2.70 ps |
| setup of the pick (credit counters), func, SS | +61.9 ps | +24.1 ps |
| flat timing, SS setup and FF hold | func +14.09 ps, +5.74 ps; shift +42.34 ps, +5.74 ps | func +3.81 ps, +3.23 ps; shift +42.34 ps, +3.23 ps |
| top cells, SLVT share | 8,989, 9.5% | 9,485, 25.7% |
| hold buffers | 4.24% of cell area | 4.46% |
| top region utilization | 62.7% | 63.0% |
| static IR drop, VSS and VDD | 1.71%, 1.07% | 1.71%, 1.07% |
| power at the workload, TT | 383.3 mW | 382.9 mW |
| top cell area | 1,181 um2 | 1,242 um2 |

![The top's logic strip and the central channel around the scheduler after the ECO: the cells that the ECO added
in red, released logic in blue, flops in orange, SRAMs in grey](doc/images/bary_top_eco.png)

The picture is written by `make picture-eco` from the final DEF of run E21.

The SLVT share rose because repair on placed wires swapped the threshold of about 2,900 released cells whose
paths had less than its 30 ps margin; held to the new logic's paths alone, repair left the copied counters' paths
25 ps short (runs E13, E15 and E17). The power and drop figures count each tile with the power of the tile's own
sign-off run. An earlier whole run of E21, begun while the tile's run was still going, counted the tiles from
their timing view alone and read 52.6 mW and a drop of 1.44% (VSS); those figures are not the ECO's.

### Release record

From a clean checkout of commit f8f656f with an empty build folder, `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_ECO_FLAGS=--record` rebuilt the tile and the top to the DEFs of release 1.0 and the ECO to the DEF of
E21 (sha256 cb62ddb0...), ran `signoff run --release` on `bary_tile` (SIGNOFF PASS) and on `bary_top` (SIGNOFF PASS,
with `make check-all` passing), and stopped in the ECO's lane, because sign-off takes no `--record` in a release
run. The ECO's figures were then recorded in a run of their own (`signoff run signoff/bary_top_eco.toml --record
--only bench,size,placement,routing,power,slack,constrained,exceptions`, the checks that give the recorded
figures) and committed as fb1452e, and on that commit `make signoff-eco SIGNOFF_FLAGS=--release` gave SIGNOFF PASS
for `bary_top_eco` (31 checks passed, frozen, DRC, LVS, levels, goals and record among them) and `make
check-all-eco` passed every project check. `make handoff` then failed its gate on the ECO's report, whose name is
`bary_top_eco`; with the gate fixed (commit e74fa8e) it took the views and SDCs that `make handoff-views` had written beside
the sign-off runs, on f8f656f, and wrote the hand-off of both levels from the signed-off
databases, the top's from the ECO's, 28 files with their manifest, and passed every view check (the standalone
SDCs within 0.01 ps of sign-off at the top). The excerpts are in
[runs/release_1.1.txt](runs/release_1.1.txt). Between f8f656f and e74fa8e only `runs/signoff.csv` and the hand-off
gate changed, and after e74fa8e only the docs, so every build input is the same.

What is open in release 1.1:

- The new flops are not on scan chains, so full scan misses them (design review, finding E6). Release 1.2 puts them
  on chains. The project's scan check counted only scan flops at the time, so `make check-all-eco` passed on E21;
  since release 1.2 it counts every flop and fails on E21's 59, and CI keeps that failure as a must-fail test
  (`make check-bad-scan-eco`).
- No run can reach a write that meets a pending refresh (finding E7), and nothing on the ring shows when a tile
  disabled in mid-traffic has returned its last records (finding E10).
- The patch script's own comparison of the netlists is random simulation; the equivalence proof is the gate.
- The top meets timing by +2.08 ps of setup at `res_ready[6]` and +2.70 ps of hold at FF.
- The SRAM has a typical-only timing view and no layout, so SRAM paths and drop figures are estimates, and the
  SRAMs are empty cells in the GDS. Sign-off's DRC checks a sample of windows (36 of the tile's, 320 of the top's).

## Release 1.2

Release 1.2 is commit dd5de13 (later commits change only the docs). It puts the 59 flops of the tile enable register on scan chains, which release
1.1 had left off, so that production test reaches the register that fuses off a failing tile (design review,
finding E6). The change is a test ECO on the released top of release 1.1 (ECO run E21): no function changes, and
the tile, SRAMs, floorplan, pins, power grid and clock trunks stay as released. The plan gives the chains in section
Test and the ECO in section Release 1.2 ECO of [doc/plan.rst](doc/plan.rst), and the interface gives the sequence
that gives the register a known value after a scan test ([doc/interface.rst](doc/interface.rst), section Tile
enable register, After a scan test). The review of the test change is in
[doc/design_review.rst](doc/design_review.rst) (section Release 1.2 test change review).

- The 20 flops of the core side go at the head of chain 7 (6,703 to 6,723 flops) and the 39 of the ring node at
  the head of chain 8 (990 to 1,029), each synchronizer's stages together. Every other chain link stays as
  released. Chain 8 now holds an odd number of inverting stages, so its unload is the complement of what was
  shifted in (integration notes, section Scan chains and the shift mode).
- `make scan-eco` swaps the 59 flops for scan flops and links them, gives them scan enable from three buffers of
  their own, places and routes only what changed, and repairs only the new flops' paths. It also gives the
  released cells that release 1.1's repair had resized for margin their sizes and thresholds of release 1.0 back,
  wherever the paths of release 1.1's new logic don't need them, which takes the top's SLVT share from 25.8% back
  to 10.4%.
- `signoff/bary_top_scan.toml` includes the locked top limits unchanged and adds a `[frozen]` table against E21
  with `clock_tree` kept, its except list grouped by reason (the 59 flops, and two gates of release 1.1 that repair
  resized), release 1.1's crossings, the bench goals at 15 and 8 enabled tiles and goals on the ECO's footprint.
  `make check-frozen-list` fails unless the ECO stage's own list of moved and removed cells equals that except
  list; no make target writes a committed file. `make equiv-scan` proves the final netlist equal to the patched RTL
  with `scan_en` and `test_mode` at 0, as `make equiv-eco` does for release 1.1's.
- The project's scan check now counts every flop and latch of each level, scan or not, and each tile's chains, and
  names every one on no chain ([checks/README.rst](checks/README.rst)). T8 and P14 have none, so release 1.0 had
  no such miss. E21 has the 59, which CI keeps as a must-fail test.
- `make signoff` now rebuilds the tile, P14 and E21, checks the rebuilt DEFs of T8, P14 and E21 against the
  released ones by sha256 (`runs/released_defs.sha256`), builds the test ECO, and signs off the tile and the test
  ECO, the top that is handed off. `make signoff-top` and `make signoff-eco` sign off the tops of releases 1.0 and
  1.1 again.
- A test that starts the patched RTL from random flop states, as a scan pattern leaves them, checks the restore
  sequence of the interface (`make test-scan-restore`, [tests/scan_restore/README.rst](tests/scan_restore/README.rst)).

![The top's logic strip and the central channel around the scheduler in release 1.2: the scan flops that replace
release 1.1's flops and the cells that changed kind in red, logic in blue, flops in orange, SRAMs in
grey](doc/images/bary_top_scan.png)

The picture is written by `make picture-scan` from the final DEF of run S12 against that of E21.

### Targets and results of release 1.2

The figures come from the release runs of the tile of run T8 and of the test ECO of run S12 (section Release
record below), and from `make check-all-scan` on the same layouts. Rows that the ECO cannot change, such as the
tile's, the die and the bench, are as in release 1.1.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 694 ps | setup +21.6 ps (tile), +1.44 ps (top, `res_ready[6]`), SS with 5% OCV | T8, S12 |
| hold at SS and FF | met | +10.0 ps (tile), +2.51 ps (top, `res_ready[7]`) at FF | T8, S12 |
| flat timing across the hierarchy | met at SS and FF | func: setup +0.53 ps, hold +5.72 ps; shift: setup +42.34 ps, hold +5.72 ps | S12 |
| flat clock skew | 120 ps | 21.2 ps at SS, 24.2 ps at FF; neighbour tiles within 0.5 ps | S12 |
| scan | all flops on chains | every flop of both levels on a chain: 18 chains of 969 to 6,723 flops shift through | S12 |
| shift at 200 MHz | met at every corner | setup +446.5 ps, hold +2.51 ps (FF) | S12 |
| sustained workload | one quad every 4 cycles | 3.75 cycles per quad; 4.000 with 15 tiles, 7.500 with 8 | bench run `workload` |
| utilization | tile 68%, top 62% | tile 67.9%, top region 63.0% | T8, S12 |
| SLVT share | at most 35% of cells | 12.6% (tile), 10.4% (top) | T8, S12 |
| hold buffers | under 7% of cell area | 4.79% (tile), 4.46% (top) | T8, S12 |
| static IR drop | 0.6% tile, 1.9% top | tile 0.47% (VSS) and 0.36% (VDD); top 1.71% (VSS) and 1.07% (VDD) | T8, S12 |
| power at the workload | | 382.9 mW (16 tiles at 20.65 mW, 8 SRAMs counted at 2 mW) | S12 |
| cells | tile 17,000 and top 20,000 estimated | tile 27,922 synthesized; top 4,740 synthesized, 9,489 placed | T8, S12 |

### Before and after

P14, E21 and S12, from the release runs of `bary_top` (P14), `bary_top_eco` (E21) and `bary_top_scan` (S12), the
slack tables of their timing at SS for the pick, `make check-all`, `check-all-eco` and `check-all-scan`, the frozen
check of S12's run against E21 and of a run of it against P14 (`-D frozen_start=build/bary_top/6_final.def`), and
`make leakage-top`:

| figure | P14 | E21 | S12 |
|---|---|---|---|
| setup, func, SS | +2.95 ps (`res_ready[6]`) | +2.08 ps (`res_ready[6]`) | +1.44 ps (`res_ready[6]`) |
| setup, func, TT / FF | +120.0 / +179.9 ps | +116.6 / +168.0 ps | +113.0 / +165.3 ps |
| setup, shift, SS / TT / FF | +805 / +859 / +888 ps | +472 / +542 / +585 ps | +447 / +522 / +567 ps (the holding register into the core copy) |
| hold, func and shift, SS / TT / FF | +19.3 / +10.9 / +2.86 ps | +16.3 / +10.9 / +2.70 ps | +15.8 / +10.9 / +2.51 ps (`res_ready[7]` at FF) |
| setup of the pick (credit counters), func, SS | +61.9 ps | +24.1 ps | +16.7 ps (from the core copy, whose outputs now also drive the chain links) |
| flat timing, SS setup and FF hold | func +14.09, +5.74 ps; shift +42.34, +5.74 ps | func +3.81, +3.23 ps; shift +42.34, +3.23 ps | func +0.53, +5.72 ps; shift +42.34, +5.72 ps |
| cells added / removed / resized / moved against P14 | | 687 / 191 / 3,197 / 32 | 691 / 191 / 261 / 32 |
| the same against E21 | | | 4 / 0 / 3,021 / 61 |
| top cells, SLVT share | 8,989, 9.5% | 9,485, 25.7% | 9,489, 10.4% |
| hold buffers | 4.24% of cell area | 4.46% | 4.46% |
| top cell area | 1,181 um2 | 1,242 um2 | 1,244 um2 |
| top region utilization | 62.7% | 63.0% | 63.0% |
| static IR drop, VSS and VDD | 1.71%, 1.07% | 1.71%, 1.07% | 1.71%, 1.07% |
| power at the workload, TT | 383.3 mW | 382.9 mW | 382.9 mW |
| leakage of the top's cells at TT (SRAMs apart) | 6.88 uW | 11.39 uW | 8.74 uW |
| chain lengths | 0-6: 6,712; 7: 6,703; 8: 990; 9-15: 6,716-6,717; 16: 6,709; 17: 969 | as P14 (59 flops on no chain) | as P14 but 7: 6,723 and 8: 1,029 |

The frozen figures against E21 are mostly release 1.0's thresholds (2,774 cells) and sizes (207) coming back. The
figure against P14 shows what release 1.1's repair still holds: 261 released cells, 178 on another threshold and 83
of another size, all on the paths of release 1.1's logic, most of them on the credit counters' paths through the
pick and the quad queue's ready register. Each is listed with the endpoint of its worst path in
[runs/release_1.2_resized.txt](runs/release_1.2_resized.txt). The sizes there stay because given back they left
the credit counters 12.1 ps short (run S11), and the thresholds because given back they left flat timing 18 ps
short on the same paths (run S10). Sign-off's power figure adds the SRAMs' leakage (1.03 mW) to the top's cells,
so the leakage row gives the top's cells alone, from the kit's TT Liberty.

### Release record

From a clean checkout of commit 58efc69 with an empty build folder, the build steps of `make signoff` (`make
final-tile views-tile`, then `make signoff-build`) rebuilt the tile, P14 and E21 to their released DEFs, which
`make check-released` confirmed by sha256, and built the test ECO to the DEF of run S12 (sha256 5d4ae837...). The
figures of `bary_top_scan` were then recorded by a whole sign-off run of their own on the same DEF in the working
checkout (`signoff run --record`, SIGNOFF PASS on 30 checks) and committed as dd5de13. On that commit, in the same checkout and build
folder, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6` found every stage built and checked the released DEFs
again, `signoff run --release` gave SIGNOFF PASS on `bary_tile` (28 checks) and on `bary_top_scan` (31 checks,
frozen, goals, record, levels, DRC and LVS among them, 104 minutes on 6 cores), and `make check-all-scan` passed
every project check. `make handoff` then wrote the hand-off of both levels from
the signed-off databases, the top's from S12's, 28 files with their manifest, and passed every view check (the
standalone SDCs within 1 ps of sign-off). The excerpts are in [runs/release_1.2.txt](runs/release_1.2.txt).
Between 58efc69 and dd5de13 the docs, `runs/signoff.csv`, the restore test, the leakage report and the CI steps
changed, none of them an input of a build stage, and after dd5de13 only the docs, so every layout is the same. A CI
run of `.ci/run` on a fresh clone of 1ff8453 with an empty home folder passed every step, the rebuilt DEFs of T8,
P14, E21 and S12 among them.

What is open in release 1.2:

- After a scan test the register needs both resets: a core reset alone can leave the scheduler's copy unequal to
  the ring copy, as the restore test's must-fail case shows (design review, finding D6). A design fix is a
  functional change, outside a test ECO.
- A frame that a ring reset should drop can leave `ring_out` just after the reset (finding D10, found by the restore
  test from random start states, 6 of 400). The restore test keeps those start states as listed misses.
- The restore test runs both resets together at the functional periods on the RTL; other reset orders and lengths,
  the shift periods and a captured pattern on the final netlist are not run (finding D1). No check holds a pattern
  set to the capture rule, because the project writes no patterns (finding D4).
- 261 released cells keep release 1.1's sizes or thresholds on the paths of its new logic
  ([runs/release_1.2_resized.txt](runs/release_1.2_resized.txt)).
- The top meets timing by +1.44 ps of setup at `res_ready[6]` and +2.51 ps of hold at FF, and flat timing by
  +0.53 ps at the credit counters. The top's timing model is up to 13.5 ps pessimistic on the hold arc of `rst_n`
  at SS (integration notes, section Timing models).
- No run can reach a write that meets a pending refresh (finding E7), and nothing on the ring shows when a tile
  disabled in mid-traffic has returned its last records (finding E10).
- The SRAM has a typical-only timing view and no layout, so SRAM paths and drop figures are estimates, and the
  SRAMs are empty cells in the GDS. Sign-off's DRC checks a sample of windows (36 of the tile's, 320 of the top's).

## Release 1.3

Release 1.3 is commit 2a16a97 (later commits change only the docs). It makes both resets clear what the specification says they clear. In release 1.2 a
ring reset could let a frame that tile 8's return stage held leave `ring_out` just after the reset (design review,
finding D10), and a core reset alone could leave the scheduler's copy of the tile enable register unequal to the
ring copy, so that tiles that the ring copy disables got quads (finding D6). The change is a functional ECO on the
released top of release 1.2 (test ECO run S12); the tile, SRAMs, floorplan, pins, power grid and clock trunks stay as
released. The interface gives what each reset guarantees and the counts after it
([doc/interface.rst](doc/interface.rst), section Resets, What each reset guarantees), the plan gives the design and
the ECO stage (section Release 1.3 ECO of [doc/plan.rst](doc/plan.rst)), and the review of the change is in
[doc/design_review.rst](doc/design_review.rst) (section Release 1.3 reset change review).

- Ring output: two new `ring_clk` flops delay the top's register for the tiles' ring reset by the tiles' own
  synchronizer, and the top's `ring_out_valid` register stays in reset until the tiles have left reset. No frame
  from before a ring reset leaves after it; `ring_out_valid` is low from ring cycle 3 of the reset to cycle 37 after
  it (reset tests).
- Core copy: a new flop `fresh` lets the core side load the core copy only from a request whose synchronized level
  it has seen low since its core logic left reset. A request left open by a start state or cut by the reset is
  acknowledged without a load, and the node sends the ring copy again. After a core reset of minimum length the
  first quad is dispatched 24 to 33 ns after the reset begins, as before; after a long one, 54 to 64 ns after it
  ends instead of 19 cycles, because of the second reload.
- The fix is an RTL patch, `eco/reset/rtl.patch`, applied after release 1.1's patch to another copy of the sources
  (`make reset-src`), with the bench's changes in `eco/reset/tb.patch`. `make reset-eco` synthesizes the patched
  RTL, finds the differing logic against S12's netlist with release 1.1's cone search, and adds 8 gates and the 3
  flops as scan flops linked into chains 6 and 17 after their nearest released flop. It routes only the changed
  nets, and repairs only the new logic and the released setup paths that the router slowed.
- `signoff/bary_top_reset.toml` includes the locked top limits unchanged and adds a `[frozen]` table against S12
  that keeps placement, pins, pin order, outline, ports and the clock tree, with its except list grouped by reason
  (removed, added, moved), release 1.1's crossings (release 1.3 adds none), the bench goals at 15 and 8 enabled
  tiles and goals on the ECO's footprint set before its first run. `make check-frozen-list` compares the except
  list with the list that the ECO stage writes.
- `make signoff` rebuilds T8, P14, E21 and S12, checks their DEFs against the released ones by sha256, builds the
  ECO and signs off the tile and the new top. `make signoff-top`, `signoff-eco` and `signoff-scan` sign off the tops
  of releases 1.0 to 1.2.
- New tests: the top-level reset tests (`make test-reset`, 68 runs, and `make test-bad-reset`, which must fail on
  release 1.2's RTL at D10 and D6; [tests/reset/README.rst](tests/reset/README.rst)), the tile's own reset tests
  (`make test-reset-tile`; [tests/reset_tile/README.rst](tests/reset_tile/README.rst)), the restore sequence after a
  scan test at the functional and the shift periods and after a core reset alone (`make test-restore-13`;
  [tests/restore_13/README.rst](tests/restore_13/README.rst)), and the bench's `reset_both` run, which now shifts
  and captures a random scan pattern before the restore sequence and runs under sign-off's gatesim on both
  netlists ([tests/README.rst](tests/README.rst), section Release 1.3 runs).

![The central channel of the top in release 1.3: the reset fix's new cells in red, logic in blue, flops in
orange](doc/images/bary_top_reset.png)

The picture is written by `make picture-reset` from the final DEF of run R5 against that of S12.

### Targets and results of release 1.3

The figures come from the sign-off runs of the tile of run T8 and of the reset ECO of run R5 (section Release record
below), from `make check-all-reset` on the same layouts and from the reset tests. Rows that the ECO cannot change,
such as the tile's, the die and the outline, are as in release 1.2.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 694 ps | setup +21.6 ps (tile), +2.74 ps (top, `res_ready[6]`), SS with 5% OCV | T8, R5 |
| hold at SS and FF | met | +10.0 ps (tile), +1.49 ps (top, `res_ready[7]`) at FF | T8, R5 |
| flat timing across the hierarchy | met at SS and FF | func: setup +1.53 ps, hold +4.15 ps; shift: setup +42.34 ps, hold +4.15 ps | R5 |
| flat clock skew | 120 ps | 23.4 ps at SS, 24.2 ps at FF; neighbour tiles within 0.5 ps | R5 |
| scan | all flops on chains | every flop of both levels on a chain: 18 chains of 971 to 6,723 flops shift through | R5 |
| shift at 200 MHz | met at every corner | setup +440.0 ps at SS, hold +1.49 ps at FF | R5 |
| each reset alone, in mid-traffic, first-cycle access | specified and tested | 68 top runs and 16 tile runs pass; release 1.2 fails at D10 and D6 | reset tests |
| resets at minimum length, together, random start, each cycle of a crossing | tested | every order and overlap, 12 random starts a case, each ring cycle of both handshakes and of a frame's last stages | reset tests |
| sustained workload | one quad every 4 cycles | 3.75 cycles per quad; 4.000 with 15 tiles, 7.500 with 8 | bench run `workload` |
| utilization | tile 68%, top 62% | tile 67.9%, top region 63.0% | T8, R5 |
| SLVT share | at most 35% of cells | 12.6% (tile), 10.4% (top) | T8, R5 |
| hold buffers | under 7% of cell area | 4.79% (tile), 4.45% (top) | T8, R5 |
| static IR drop | 0.6% tile, 1.9% top | tile 0.47% (VSS) and 0.36% (VDD); top 1.71% (VSS) and 1.07% (VDD) | T8, R5 |
| power at the workload | | 382.9 mW (16 tiles at 20.65 mW, 8 SRAMs counted at 2 mW) | R5 |
| cells | tile 17,000 and top 20,000 estimated | tile 27,922 synthesized; top 4,881 synthesized, 9,496 placed | T8, R5 |

### Before and after

S12 and R5, from the sign-off runs of `bary_top_scan` (S12) and `bary_top_reset` (R5), `make check-all-scan` and
`make check-all-reset`, the scan check, the frozen check of R5 against S12, and `make leakage-reset`:

| figure | S12 | R5 |
|---|---|---|
| setup, func, SS | +1.44 ps (`res_ready[6]`) | +2.74 ps (`res_ready[6]`) |
| setup, func, TT / FF | +113.0 / +165.3 ps | +113.0 / +165.3 ps |
| setup, shift, SS / TT / FF | +446.5 / +522.4 / +567.0 ps | +440.0 / +522.6 / +569.0 ps |
| hold, func and shift, SS / TT / FF | +15.8 / +10.9 / +2.51 ps | +12.6 / +9.0 / +1.49 ps |
| flat timing, SS setup and FF hold | func +0.53, +5.72 ps; shift +42.34, +5.72 ps | func +1.53, +4.15 ps; shift +42.34, +4.15 ps |
| cells added / removed / resized / moved against the previous release | 4 / 0 / 3,021 / 61 (against E21) | 11 / 4 / 13 / 1 (against S12) |
| top cells, SLVT share | 9,489, 10.4% | 9,496, 10.4% |
| hold buffers | 4.46% of cell area | 4.45% |
| top cell area | 1,244 um2 | 1,245.5 um2 |
| top region utilization | 63.0% | 63.0% |
| static IR drop, VSS and VDD | 1.71%, 1.07% | 1.71%, 1.07% |
| power at the workload, TT | 382.9 mW | 382.9 mW |
| leakage of the top's cells at TT (SRAMs apart) | 8.74 uW | 8.76 uW |
| chain lengths | 0-6: 6,712; 7: 6,723; 8: 1,029; 9-15: 6,716-6,717; 16: 6,709; 17: 969 | as S12 but 6: 6,713 and 17: 971 |

Release 1.3 gives no setup slack away: the worst setup of each mode and corner is S12's or better but for shift at
SS, where the new load enable of the core copy (the OR gate of `fresh`, ahead of the released buffer) takes 6.5 ps
from the path of the holding register into the core copy, which keeps 440 ps. Hold lost slack on two released
paths, each named with its cause:

- `res_ready` into the tiles, the worst hold at FF, from +2.51 to +1.49 ps (and flat FF hold from +5.72 to
  +4.15 ps). The router moved the west clock trunk net `clk_west_root_net` (116.1 to 117.3 um) while it routed the
  new wires beside it, which puts the tiles' clock pins about 1.5 ps later at FF against the clock of the input
  ports (run R5). The router takes released nets into its repair of the new wires' conflicts, and the project
  found no setting of it that holds them.
- The scan link from `u_scheduler.credit_count[12]` into `u_launcher.stage_dest[0]`, the worst hold at SS and TT,
  from +15.8 to +12.6 ps at SS, where the new flop `fresh` was linked beside it and the router rerouted the link.

The router also slowed released setup paths of the credit counters by up to 29 ps on the flow's extraction; the
stage freed the combinational cells of every such path below 20 ps and swapped their thresholds and sizes back,
which are the 13 resized cells, and sign-off's worst setup in func rose to +2.74 ps.

### Release record

From a clean checkout with an empty build folder, the build steps of `make signoff` (`make final-tile views-tile`,
then `make signoff-build`, on commit 8565b1d) rebuilt the tile, P14, E21 and S12 to their released DEFs, which `make
check-released` confirmed by sha256 (`runs/released_defs.sha256` now lists S12's DEF too), and built the reset ECO
to the DEF of run R5 (sha256 12e26b4a..., the same as the working checkout's). The figures of `bary_top_reset` had
been recorded in a run of their own on the same DEF in the working checkout (`signoff run
signoff/bary_top_reset.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions`, 21
figures) and committed before the release run. On commit 2a16a97, in the same checkout and build folder, `make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7` found every stage built and checked the released DEFs again; `signoff run --release` gave SIGNOFF PASS on `bary_tile` (28 checks) and on `bary_top_reset`
(31 checks, frozen, goals, record, levels, DRC and LVS among them), and `make check-all-reset` passed every project
check, in 93.6 minutes with 7 cores for each run. `make handoff` then wrote the hand-off of both levels from the signed-off databases, the top's
from R5's, in the same checkout and build folder (42 minutes), and passed every view check (the standalone SDCs
within 1 ps of sign-off).
The excerpts are in [runs/release_1.3.txt](runs/release_1.3.txt). A CI run of `.ci/run` on a fresh clone of 379a4de
with an empty home folder passed every step in 87 minutes, beside the release run, the rebuilt DEFs of T8, P14, E21
and S12 among them; the commits after it change the reset tests' transient check, which passed on its own, and the
docs.

What is open in release 1.3:

- The reset change gave hold slack away on two released paths, each named above with its cause: the worst hold at
  FF fell from +2.51 to +1.49 ps at `res_ready[7]` and flat FF hold from +5.72 to +4.15 ps, both from the west
  clock trunk net that the router moved. Timing stays thin: +2.74 ps of setup at `res_ready[6]`, +1.53 ps of flat
  setup at the credit counters.
- After a core reset that outlasts the node's first reload request, the first quad is dispatched 54 to 64 ns after
  the reset ends, where release 1.2 took about 19 cycles, and reads of 0x01 are served again from ring cycle 11 or
  12 after the top's core logic leaves reset.
- The reset tests run on the RTL, the resets at their minimum lengths but for one long core reset and one 8-cycle
  ring reset in mid-traffic. The gatesim run of the restore sequence loads the top's part of each chain only, since
  its tiles are RTL with tied scan outputs, and captures on `ring_clk` only. No test covers metastability, and no
  check holds a pattern set to the capture rule, because the project writes no patterns (finding D4).
- A scan test still needs both resets: a core reset alone restores the tile enable register's copies but not the
  ring logic.
- The bench's twelve runs take about 60 s, over the 40 s that the sign-off command advises for gatesim and mutants.
- 261 released cells keep release 1.1's sizes or thresholds on the paths of its new logic
  ([runs/release_1.2_resized.txt](runs/release_1.2_resized.txt)). The top's timing model is up to 13.5 ps
  pessimistic on the hold arc of `rst_n` at SS (integration notes, section Timing models). Tables of the integration
  notes that name S12 were not measured again on R5.
- No run can reach a write that meets a pending refresh (finding E7), and nothing on the ring shows when a tile
  disabled in mid-traffic has returned its last records (finding E10).
- The SRAM has a typical-only timing view and no layout, so SRAM paths and drop figures are estimates, and the
  SRAMs are empty cells in the GDS. Sign-off's DRC checks a sample of windows (36 of the tile's, 320 of the top's).

## Release 1.4

Release 1.4 puts the block's timing on the parasitics that sign-off extracts. In release 1.3 the tile's timing
models and the project's flat timing check read the flow's own `6_final.spef`, which has 11% more wire capacitance in
the tile than sign-off's extraction and 6% more in the top. The RTL, the tile's layout, the SRAMs, the floorplan, the
pins, the power grid and the clock trunks stay as released, and releases 1.0 to 1.3 rebuild to their released DEFs.

- Cause: the flow's final report and the in-session extraction of the ECO stages run the place-and-route tool's own
  extraction engine, which reads the same rules file as sign-off's OpenROAD extraction but models the layout
  differently. It adds 23% on M2 and 12% on M3 in the tile, 5% less on the top layer, and grounds most of the
  coupling, and none of its options matches sign-off's. Stages and checks since release 1.4 read sign-off's own
  parasitics from `signoff run --only parasitics` ([runs/README.rst](runs/README.rst), section Extraction, which also
  names the extraction that each step reads).
- Flat timing: `make check-flat` reads each routed level's sign-off netlist and parasitics, the tile's with `-path`
  on each of the 16 copies, in both modes at SS, TT and FF. It fails when sign-off's report did not extract the very
  DEF timed, by the SHA-256 that the report records (`checks/spef_source.py`), and reports the worst path between
  tiles. `make check-bad-flat` shows it failing on a copy of the report with another digest.
- Tile models: `make views-signoff-tile` writes the SS, FF and TT models from sign-off's parasitics into
  `build/bary_tile/views_signoff/`. The released tops keep reading `build/bary_tile/views/`, which rebuilds byte for
  byte. `handoff/compare_models.py` compares the two sets arc by arc.
- Timing ECO: R5 against the new models failed hold at FF by 1.36 ps at `res_ready[7]` and `res_ready[15]`. `make
  timing-eco` (run M1) swaps five buffers of three `res_ready` ports to slower threshold voltages in place, timed on
  sign-off's parasitics of R5, so no cell is added, removed or moved and no wire changes (plan, section Release 1.4
  ECO). `signoff/bary_top_timing.toml` includes the locked top limits unchanged, holds the frozen table against R5
  with an empty except list, and has goals on slack and on the frozen figures set in the plan before the run.
- `make signoff` rebuilds T8, P14, E21, S12 and R5 and checks their DEFs by sha256, writes the new models, builds the
  timing ECO and signs off the tile and the new top, with `make check-all-timing`, whose flat timing reads sign-off's
  parasitics. `make signoff-reset` signs off release 1.3's top, and `signoff-scan`, `signoff-eco` and `signoff-top`
  the older ones. `make handoff` hands over the new tile models and the top's views from M1's sign-off.

![The north-east corner of the top in release 1.4: the two swapped buffers of `res_ready[15]` in red, above the
north row's last two tiles](doc/images/bary_top_timing.png)

The picture is written by `make picture-timing` from the final DEF of run M1 against that of R5. The other three
swapped buffers stand at the south-east corner (`res_ready[7]`) and at the north-west end of the tiles
(`res_ready[8]`).

### Targets and results of release 1.4

The figures come from the sign-off runs of the tile of run T8 and of the timing ECO of run M1 (section Release
record below) and from `make check-all-timing` on the same layouts. Rows that the ECO cannot change are as in
release 1.3.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 694 ps | setup +21.6 ps (tile), +5.88 ps (top, `res_ready[8]`), SS with 5% OCV | T8, M1 |
| hold at SS and FF | met | +10.0 ps (tile), +2.74 ps (top, `res_ready[0]`) at FF | T8, M1 |
| flat timing across the hierarchy, on sign-off's parasitics | met at SS and FF | func: setup +14.92 ps, hold +4.16 ps; shift: setup +49.54 ps, hold +4.16 ps | M1 |
| flat clock skew | 120 ps | 18.9 ps at SS, 28.6 ps at FF; neighbour tiles within 2.8 ps | M1 |
| worst hop between tiles | | setup +190.2 ps at SS, hold +58.9 ps at FF | M1 |
| shift at 200 MHz | met at every corner | setup +440.0 ps at SS, hold +2.74 ps at FF | M1 |
| sustained workload | one quad every 4 cycles | 3.75 cycles per quad; 4.000 with 15 tiles, 7.500 with 8 | bench run `workload` |
| static IR drop | 0.6% tile, 1.9% top | tile 0.47% (VSS) and 0.36% (VDD); top 1.71% (VSS) and 1.07% (VDD) | T8, M1 |
| power at the workload | | 382.9 mW (16 tiles at 20.65 mW, 8 SRAMs counted at 2 mW) | M1 |
| cells | tile 17,000 and top 20,000 estimated | tile 27,922 synthesized; top 4,881 synthesized, 9,496 placed | T8, M1 |

### Before and after

R5 as released (the flow's parasitics for flat timing, release 1.3's tile models at the top), R5 against release
1.4's models, and M1, from the sign-off runs of `bary_top_reset` and `bary_top_timing` (with `-D
top=build/reset/bary_top` for R5 against the new models) and the flat check with and without `CHECK_FLAT_FLOW=1`:

| figure | R5, release 1.3 | R5, new models | M1 |
|---|---|---|---|
| setup, func, SS / TT / FF | +2.74 / +113.0 / +165.3 ps | +6.90 / +113.0 / +165.3 ps | +5.88 / +113.0 / +165.3 ps |
| setup, shift, SS / TT / FF | +440.0 / +522.6 / +569.0 ps | +440.0 / +522.6 / +569.0 ps | +440.0 / +522.6 / +569.0 ps |
| hold, func and shift, SS / TT / FF | +12.6 / +9.0 / +1.49 ps | +12.6 / +7.1 / -1.36 ps | +12.6 / +9.0 / +2.74 ps |
| flat, func: SS setup, FF hold | +1.53, +4.15 ps | +14.92, +4.16 ps | +14.92, +4.16 ps |
| flat, shift: SS setup, FF hold | +42.34, +4.15 ps | +49.54, +4.16 ps | +49.54, +4.16 ps |
| flat skew clk SS / FF, neighbour tiles | 23.4 / 24.2 ps, 0.5 ps | 18.9 / 28.6 ps, 2.8 ps | 18.9 / 28.6 ps, 2.8 ps |
| worst hop: setup SS, hold FF | +192.6, +57.6 ps | +190.2, +58.9 ps | +190.2, +58.9 ps |
| cells added / removed / resized / moved | 11 / 4 / 13 / 1 (against S12) | | 0 / 0 / 5 / 0 (against R5) |
| power at the workload, TT; static drop, VSS and VDD | 382.9 mW; 1.71%, 1.07% | | 382.9 mW; 1.71%, 1.07% |

The flat figures of the first column read the flow's SPEF of both levels, those of the others sign-off's. The top's
figures of the second column come from the same layout as the first: only the tile models changed.

### Release record

From a clean checkout with an empty build folder, the build steps of `make signoff` (`make final-tile views-tile
views-signoff-tile`, then `make signoff-build`, on commit 4e06ad7) rebuilt the tile, P14, E21, S12 and R5 to their
released DEFs, which `make check-released` confirmed by sha256 (`runs/released_defs.sha256` now lists R5's DEF too),
wrote the tile's models from sign-off's parasitics, byte for byte those of the working checkout, and built the
timing ECO to the DEF of run M1 (sha256 37cc7490..., the same as the working checkout's), in 25.6 minutes. The
figures of `bary_top_timing` had been recorded in a whole run of their own on the same DEF in the working checkout
(`signoff run signoff/bary_top_timing.toml --record -j 7`, SIGNOFF PASS with 30 checks, 21 figures) and committed
before the release run. On commit 86dc40d, in the same checkout and build folder, `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7` found every stage built and checked the released DEFs again; `signoff run
--release` gave SIGNOFF PASS on `bary_tile` (28 checks) and on `bary_top_timing` (31 checks, frozen, goals, record, levels, DRC and LVS among them), and `make check-all-timing` passed
every project check, flat timing on sign-off's parasitics among them, in 102.5 minutes with 7 cores for
each run, beside the CI run below for half an hour. `make handoff` then wrote the hand-off of both levels from the signed-off databases, the top's from M1's
and the tile's models from sign-off's parasitics, in the same checkout and build folder (36 minutes),
and passed every view check. The excerpts are in [runs/release_1.4.txt](runs/release_1.4.txt). A CI run of
`.ci/run` on a fresh clone of dbcec8c with an empty home folder passed all 25 steps in 29 minutes, beside the
release run; the commits after it change only docs. Every figure in the tables of this release above was checked
against what these runs printed.

What is open in release 1.4:

- The tile's models still differ from its netlist on the same parasitics: the early clock-to-output arcs are
  5.5 ps late on average at SS (up to 6.7 ps), which is optimistic for hold at a receiving register, and the input
  setup arcs up to 6.7 ps short, which is optimistic for setup. Release 1.3's notes put this gap down to the
  flow's parasitics; it stayed with sign-off's, and its cause is not known. Flat timing covers the hops between
  tiles on the netlists (worst hop +58.9 ps of hold at FF).
- Timing at the top stays thin: +2.74 ps of hold at FF on seven `res_ready` ports that the stage could not swap
  without breaking its setup floor, and +5.88 ps of setup at `res_ready[8]`. The stage's own timer read port setup
  up to 4.2 ps apart from sign-off's on the same parasitics; the stage's margins cover that, but the two timers are
  not the same.
- On sign-off's parasitics the tiles' clock pins spread by 2.8 ps between neighbours instead of 0.5 ps (limit
  20 ps); the spread was not traced. Flat timing still reports the port paths without judging them (func setup
  -4.93 ps at SS on M1, as -7.04 ps on R5 with the flow's SPEF), because their budgets count from the mean clock
  arrival at the top's own registers.
- The ECO stages of releases 1.1 to 1.3 and the flow's final reports keep the flow's own extraction, so that their
  DEFs rebuild as released; their records' slack figures from the flow stay on that extraction.
- Carried from release 1.3: the first dispatch after a long core reset 54 to 64 ns after it ends; the reset tests'
  limits (minimum lengths, no metastability, gatesim restore on the top's chain part, no pattern check, finding
  D4); a scan test needs both resets; the bench's runs take 52 s, over the 40 s that the sign-off command advises;
  261 released cells on release 1.1's sizes or thresholds; findings E7 and E10; the SRAM's typical-only view and
  empty GDS cell; sign-off's DRC on a sample of windows. Tables of the integration notes that name S12 were not
  measured again.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the arithmetic unit tests, the benches and mutants of both levels under the
sign-off command, release 1.1's bench on its patched RTL and release 1.3's bench with its mutants on its own, the
whole flow of both levels with the ECOs of releases 1.1, 1.2 and 1.3 and the comparison of the rebuilt DEFs with the
released ones, release 1.4's timing ECO with the tile's models on sign-off's parasitics, the early sign-off of each
placed level, the project's floorplan, pin, reservation and scan checks (the scan check on the tops of releases 1.2
and 1.3 too, and its must-fail case on release 1.1's), the except list checks, the sign-off layout and timing checks
of each routed level, the equivalence proof of each level's last netlist, the restore test of the tile enable
register with its must-fail case, and release 1.3's reset tests at the top and the tile and its restore tests, each
with its must-fail runs. `make signoff` rebuilds every level to GDS, the ECOs of releases 1.1 to 1.4 included,
checks that the tile and the tops of releases 1.0 to 1.3 rebuild to their released DEFs, writes the tile's models
from sign-off's parasitics, and runs the whole sign-off of the tile and of the top of release 1.4 with the
project's checks on it, flat timing on sign-off's parasitics among them, the tile's run beside the builds of the
tops, with `SIGNOFF_JOBS` cores each (7 by default). `SIGNOFF_FLAGS` is passed to every sign-off run, such as
`--release`, and `SIGNOFF_TIMING_FLAGS` to the top's alone, such as `--record`. `make signoff-reset`, `make
signoff-scan`, `make signoff-eco` and `make signoff-top` sign off the tops of releases 1.3, 1.2, 1.1 and 1.0 again
once `make signoff` has built them. On this machine (15 cores) `make ci` took 29 minutes in a CI run of `.ci/run`
on a clean clone of dbcec8c with an empty home folder, beside a sign-off run, against 87 minutes with its steps one
after another on 379a4de. `make signoff` took 26 minutes to build every level and ECO and 103
minutes to sign off, from a clean clone with an empty build folder (release runs of release 1.4, section Release
record). `make handoff` then writes and checks the hand-off views of both levels from the signed-off databases.
`make` alone builds both levels to GDS and the picture. `make proof-survivors`, which runs outside CI, proves that
the five mutants that survive the sign-off's mutant check change no output, and checks in every run of the top
bench the one assumption that such a proof rests on (see [tests/README.rst](tests/README.rst), section Mutant
survivors).

`make ci` runs its steps side by side. Each starts once the steps whose outputs it reads have passed, on cores of
its own, and writes its log to `build/ci/logs`. A failed step fails the run, and the end of its log is printed.
[tests/README.rst](tests/README.rst), section Continuous integration, lists the steps with what each needs, its
cores and its time, and says how to add one.

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with pytest, Yosys with its slang frontend and SymbiYosys
with ABC for the survivor proofs, plus the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also lists their versions and which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the Python reference model, which defines the numerics |
| `tb/`, `tests/` | testbenches, generated test cases with their generator, unit tests, survivor proofs, restore and reset tests |
| `eco/` | release 1.1's RTL and bench patches (`eco/*.patch`), which release 1.2 keeps, and release 1.3's (`eco/reset/`) |
| `constraints/` | SDC of each level: the flow's and one for each sign-off mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and ECO scripts of each level |
| `checks/` | the project's own checks of the targets that the sign-off command doesn't measure |
| `handoff/` | scripts that write the hand-off views and check them against the signed-off layouts |
| `signoff/` | sign-off configurations, the locked limits and the open list |
| `runs/` | the table of runs and the sign-off record |
| `doc/` | specification, interface, review table and integration notes |
| `tools/` | tool command lines, synthesis scripts and versions |
