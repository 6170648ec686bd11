# Vitoria-BARY

Vitoria-BARY is the barycentric evaluator of a GPU pixel front end, hardened in ASAP7 at 1.44 GHz (694 ps). Triangle
setup writes five attribute planes per primitive into eight coefficient SRAMs. The rasterizer sends 2x2-pixel quads,
and the control top `bary_top` reads each quad's planes and sends them down a registered row bus to one of 16
identical tiles (`bary_tile`). Each tile picks the centroids, evaluates every plane at the center, the centroid and
each sample with one fused multiply-add and a single rounding, applies the perspective divide, and returns result
records on its own port. The specification is in [doc/plan.rst](doc/plan.rst) and the ports, formats and registers in
[doc/interface.rst](doc/interface.rst).

![The top level after routing: SRAM columns and the top's logic at the west end, two rows of eight tiles, the north
row mirrored](doc/images/bary_top.png)

The picture is written by `make picture-top` from the routed top (run P5).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 694 ps | setup +19.4 ps (tile), +26.8 ps (top), SS with 5% OCV | T6, P5 |
| hold at SS and FF | met | +10.6 ps (tile), +4.0 ps (top) at FF | T6, P5 |
| flat timing across the hierarchy | met at SS and FF | setup +15.1 ps, hold +9.45 ps, both modes | P5 |
| flat clock skew | 120 ps | 32.5 ps; neighbour tiles within 1.0 ps | P5 |
| sustained workload | one quad every 4 cycles | 3.75 cycles per quad | bench run `workload` |
| last beat at the last tile | within 16 cycles | cycle 14 | bench run `latency` |
| SLVT share | at most 35% of cells | 14.4% (tile), 19.3% (top) | T5, P5 |
| hold buffers | under 7% of cell area | 4.98% (tile), 4.28% (top) | T5, P5 |
| utilization | tile 68%, top 62% | tile 66.2%, top region 41.7% (open) | T5, P5 |
| channels between tiles | at most 10 um | 2.16 um, central 5.40 um | P5 |
| tile pins on neighbour's track | every pin | 3,458 hops on their twin's track | P5 |
| M7 reservation | every third track free | 2,498 of 2,498 blocked, no wire on them | P5 |
| static IR drop | 0.6% tile, 1.9% top | 0.55% tile, 1.65% top | T6, P5 |
| power at the workload | | 381.8 mW (16 tiles at 20.6 mW, 8 SRAMs counted at 2 mW) | P5 |
| cells | tile 17,000 and top 20,000 estimated | tile 27,922 synthesized (16,912 with one lane), top 4,567; 451,158 over both levels | T6, P5 |

Both levels gave SIGNOFF PASS from the whole sign-off command: `bary_tile` in run T6 and `bary_top` in run P6
(excerpts in [runs/bary_tile_signoff.txt](runs/bary_tile_signoff.txt) and
[runs/bary_top_signoff.txt](runs/bary_top_signoff.txt), figures in [runs/signoff.csv](runs/signoff.csv)). The
design is **not fully signed off**, because one of the project's own checks still fails: the top region's
utilization is 41.7% against the specification's 62%. That miss stands in [signoff/pending](signoff/pending) with
its cause, and the table of runs with their causes and fixes is in [runs/README.rst](runs/README.rst). The RTL is
frozen at commit 8c62545. `make handoff` collects the GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and SDC of
both levels from the signed-off databases into `build/handoff/`, with a manifest of checksums and the commit.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, the arithmetic unit tests, the benches and mutants of both levels under the
sign-off command, the whole flow of both levels, the early sign-off of each placed level, the project's floorplan,
pin, reservation and scan checks, the sign-off layout and timing checks of each routed level, and the equivalence
proof of each level's last netlist. `make signoff` rebuilds every level to GDS and runs the whole sign-off and the
project's checks. `make` alone builds both levels to GDS and the picture. `make proof-survivors`, which runs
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
| `tb/`, `tests/` | testbenches, generated test cases with their generator, unit tests |
| `constraints/` | SDC of each level: the flow's and one for each sign-off mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and ECO scripts of each level |
| `checks/` | the project's own checks of the targets that the sign-off command doesn't measure |
| `signoff/` | sign-off configurations, the locked limits and the open list |
| `runs/` | the table of runs and the sign-off record |
| `doc/` | specification, interface, review table and integration notes |
| `tools/` | tool command lines, synthesis scripts and versions |
