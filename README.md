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

## Release 1.1 (open)

Release 1.1 adds a tile enable register at the top's ring node (address 0x01, bit t enables tile t), so that a tile
that fails production test can be fused off and the driver can run a block on fewer tiles. Its behaviour at
writes, reads, resets and mask changes is in [doc/interface.rst](doc/interface.rst) (section Tile enable
register), and the reference model has it. A ring reset enables every tile, while a core reset keeps the register
and stops dispatch until the scheduler's copy has been reloaded from it, so a disabled tile stays idle across a
core reset. The architecture review of the change is in [doc/design_review.rst](doc/design_review.rst) (section
Tile enable register review).

The change is made as a functional ECO on the signed-off top of release 1.0, whose tile, SRAMs, floorplan and build
stay as they are: `make signoff` still rebuilds release 1.0 first, and then the ECO on it.

- The RTL and bench changes are patches in `eco/`, which `make eco-src` applies to a copy in `build/eco/src`.
  The bench of release 1.1 folds the tile enable sequences into the twelve runs of release 1.0
  ([tests/README.rst](tests/README.rst)).
- `make eco` synthesizes the patched RTL, and `flow/bary_top/eco_cones.py` compares the new netlist with run P14's
  by simulation, register by register. The patch enters the released logic where the new netlist first differs
  from it (the credit counters' outputs and the pick's first gates), reuses every released net that still
  computes what the new logic needs, and copies new logic only where the inputs of registers, SRAMs and tiles
  still differ. The stage places the new and resized cells with the others locked, routes the changed nets,
  repairs on the flow's extraction, and swaps thresholds on sign-off's own parasitics before the GDS.
- `signoff/bary_top_eco.toml` includes the locked top limits unchanged and adds a `[frozen]` table against P14
  (the 223 released cells that the ECO removed or moved are listed under except, written by
  `flow/bary_top/frozen_except.py`), the new crossings and goals on the bench figures at 15 and 8 enabled tiles.
  `make equiv-eco` proves the ECO's netlist equal to the patched RTL.

The ECO of run E21 (runs E10 to E21 in [runs/README.rst](runs/README.rst)) against P14, from the sign-off runs
`signoff run signoff/bary_top.toml --only slack` (P14) and `signoff run signoff/bary_top_eco.toml` (E21), and from
`make check-all` and `make check-all-eco`:

| figure | P14 | E21 |
|---|---|---|
| setup, func, SS | +2.95 ps (`res_ready[6]`) | +2.08 ps (`res_ready[6]`) |
| setup, func, TT | +120.0 ps | +116.6 ps |
| setup, func, FF | +179.9 ps | +168.0 ps |
| setup, shift, SS / TT / FF | +805 / +859 / +888 ps | +472 / +542 / +585 ps (the enable acknowledge's synchronizer) |
| hold, func and shift, SS / TT / FF | +19.3 / +10.9 / +2.86 ps | +16.3 / +10.9 / +2.70 ps |
| setup of the pick (credit counters), func, SS | +61.9 ps | +24.1 ps |
| flat timing, SS setup and FF hold, both modes | +14.09 ps, +5.74 ps | func +3.81 ps, +3.23 ps; shift +42.3 ps, +3.23 ps |
| top cells, SLVT share | 8,989, 9.5% | 9,485, 25.7% |
| hold buffers | 4.24% of cell area | 4.46% |
| top region utilization | 62.7% | 63.0% |
| static IR drop, VSS and VDD | 1.71%, 1.07% | 1.44%, 0.85% |
| top cell area | 1,181 um2 | 1,242 um2 |

![The top's logic strip and the central channel around the scheduler after the ECO: the cells that the ECO added
in red, released logic in blue, flops in orange, SRAMs in grey](doc/images/bary_top_eco.png)

The picture is written by `make picture-eco` from the final DEF of run E21.

The SLVT share rose because repair on placed wires swapped the threshold of about 2,900 released cells whose
paths had less than its 30 ps margin; held to the new logic's paths alone, repair left the copied counters' paths
25 ps short (runs E13, E15 and E17).

Each run's IR drop comes from its own bench's workload activity. Sign-off's power figure for E21 reads 52.6 mW
against P14's 383.3 mW, which counted the 16 tiles at 20.6 mW each. The cause of the difference was not found, so
no power comparison is given.

Release 1.1 is not signed off yet. The ECO's sign-off of run E21 passed 29 checks, DRC, LVS, frozen, slack, equiv,
gatesim and the goals at 15 and 8 tiles among them (excerpts in
[runs/eco_E21_signoff.txt](runs/eco_E21_signoff.txt)), and `make check-all-eco` passed every project check, but
the whole run gave SIGNOFF FAIL on two checks. `levels` found no sign-off run of the tile's own GDS, because the
tile's run was still going when the ECO's run began; run alone afterwards, it passes. `record` needs a run with
`--record` that writes the ECO's row into [runs/signoff.csv](runs/signoff.csv). A whole run takes 90 minutes,
and neither was repeated in time. What else stands:

- The new flops are not on scan chains (design review, finding E6), and no run can reach a write that meets a
  pending refresh (finding E7).
- `make handoff` now takes the top's views from the ECO's database and its sign-off report. Its views and SDCs
  were written, but its gate needs a report that says SIGNOFF PASS, so no hand-off of release 1.1 exists yet.
- From a clean checkout, `make signoff`, `make handoff` and `signoff run --release` on the three configurations
  have not been run for release 1.1, so it has no release record yet.
- The standalone shift-mode SDCs agree with sign-off within 0.03 ps at SS, FF and TT at both levels (runs README,
  section Standalone SDCs in shift).

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the arithmetic unit tests, the benches and mutants of both levels under the
sign-off command, the whole flow of both levels, the early sign-off of each placed level, the project's floorplan,
pin, reservation and scan checks, the sign-off layout and timing checks of each routed level, and the equivalence
proof of each level's last netlist. `make signoff` rebuilds every level to GDS, the ECO of release 1.1 included, and runs the
whole sign-off of the tile, the top and the ECO and the project's checks on both tops, in two lanes side by side
(the tile's sign-off beside the top's build, then the top's sign-off beside the ECO's) with `SIGNOFF_JOBS` cores
each (7 by default). `SIGNOFF_FLAGS` is passed to every sign-off run, such as `--release`, and `SIGNOFF_ECO_FLAGS`
to the ECO's alone, such as `--record`. `make handoff` then writes and checks the hand-off views of both levels from the signed-off
databases. `make` alone builds both levels to GDS and the picture. `make proof-survivors`, which runs
outside CI, proves that the five mutants that survive the sign-off's mutant check change no output, and checks in
every run of the top bench the one assumption that such a proof rests on (see [tests/README.rst](tests/README.rst),
section Mutant survivors).

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, OpenROAD, Verilator, KLayout and Python 3 with pytest, Yosys with its slang frontend and SymbiYosys
with ABC for the survivor proofs, plus the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also lists their versions and which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | the Python reference model, which defines the numerics |
| `tb/`, `tests/` | testbenches, generated test cases with their generator, unit tests, survivor proofs |
| `constraints/` | SDC of each level: the flow's and one for each sign-off mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and ECO scripts of each level |
| `checks/` | the project's own checks of the targets that the sign-off command doesn't measure |
| `handoff/` | scripts that write the hand-off views and check them against the signed-off layouts |
| `signoff/` | sign-off configurations, the locked limits and the open list |
| `runs/` | the table of runs and the sign-off record |
| `doc/` | specification, interface, review table and integration notes |
| `tools/` | tool command lines, synthesis scripts and versions |
