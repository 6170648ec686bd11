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
register), and the reference model has it. The architecture review of the change is in
[doc/design_review.rst](doc/design_review.rst) (section Tile enable register review).

The change is made as a functional ECO on the signed-off top of release 1.0, whose tile, SRAMs, floorplan and build
stay as they are: `make signoff` still rebuilds release 1.0 first.

- The RTL and bench changes are patches in `eco/`, which `make eco-src` applies to a copy in `build/eco/src`.
- `make eco` synthesizes the patched RTL and finds, with `flow/bary_top/eco_cones.py`, the registers and SRAM
  inputs whose fan-in reads the new flops. It builds their cones into run P14's database by register name, sweeps
  the old logic that nothing reads, places only the new cells with the released ones locked, and routes the
  changes. It then repairs timing on extracted wires and swaps thresholds on sign-off's own parasitics before the
  GDS.
- `signoff/bary_top_eco.toml` includes the locked top limits unchanged. It adds a `[frozen]` table against P14,
  the new crossings and goals on the bench figures at 15 and 8 enabled tiles. `make equiv-eco` proves the ECO's
  netlist against the patched RTL.

Release 1.1 is not signed off. What was seen:

- Bench (`signoff run signoff/bary_top_eco_bench.toml --only design,bench`): the twelve runs of release 1.0 and six
  of the seven new runs pass on the patched RTL. With 15 tiles enabled the workload gives 4.000 cycles per quad
  against 60/15 = 4.0, and with 8 tiles 7.500 against 7.5, with no margin at either. The run `enable_reset_core`
  fails. After a core reset, a read of 0x01 can return done with the old value while the scheduler's copy is
  already all ones, because the ring side learns of the reset only through a two-flop synchronizer. The bench's
  19 runs also exceed sign-off's limit of 12. Both stand in [signoff/pending](signoff/pending).
- Layout: of nine ECO runs (E1 to E9 in [runs/README.rst](runs/README.rst)), E3 routed clean. Its sign-off passed
  crossings, equivalence with the patched RTL, the release 1.0 benches on the ECO's netlist (gatesim), routing,
  grid and 14 other checks. `make equiv-eco` proved E3's final netlist equivalent to the patched RTL, and gatesim
  ran the twelve release 1.0 runs on it and on its synthesized netlist, all passing, which shows with every tile
  enabled the behaviour of release 1.0 (excerpts in [runs/eco_E3_signoff.txt](runs/eco_E3_signoff.txt)). It failed slack (-2.88 ps at `res_ready[8]`), frozen, parasitics, electrical, power
  and ir, for the causes in the runs table. The scripts were changed for each, but no later run has yet routed
  clean through its repairs at the mouth of the central channel. So the before-and-after table against P14,
  the hand-off from the ECO and `signoff run --release` on `bary_top_eco` are open.
- The standalone shift-mode SDCs now agree with sign-off within 0.03 ps at SS, FF and TT at both levels (runs
  README, section Standalone SDCs in shift). The hand-off folder must be written again to carry them.
- The interface's proposed rules are settled or listed as open in the interface (section Open rules).

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the arithmetic unit tests, the benches and mutants of both levels under the
sign-off command, the whole flow of both levels, the early sign-off of each placed level, the project's floorplan,
pin, reservation and scan checks, the sign-off layout and timing checks of each routed level, and the equivalence
proof of each level's last netlist. `make signoff` rebuilds every level to GDS and runs the whole sign-off and the
project's checks. `make handoff` then writes and checks the hand-off views of both levels from the signed-off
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
