# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed top ase_top: four partitions in two rows below the north band, with the image banks and the factor SRAM in the band and the spine between the partition columns](doc/images/ase_top.png)

The routed top `ase_top` (3,497.76 x 2,332.26 um) of build `rel_1`, drawn by `scripts/layout_picture.py`: SRAMs
in orange, partitions outlined in blue, placed cells in grey, pins in red. The partition is in
`doc/images/ase_part.png`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

The design is not signed off. The figures below come from build `rel_1`: the flow and RTL of commit 941f08d,
built from an empty build folder (its records are in `runs/clean_builds.rst`, with the restarts that it took). Its
sign-off runs (`signoff run --record`, figures in `runs/signoff.csv`) and the project's own checks ran from a
checkout of commit 48501cb, which changes no input of the flow. The partition gives SIGNOFF PASS (29 checks). The
top gives SIGNOFF OPEN, with 29 checks passing and only `rtl` open. Setup and hold are met at every corner and
mode, and DRC, LVS, antennas, clocks, electrical rules and IR drop pass. The register comparison with the RTL
(`rtl`) stays open, because the stock synthesis merges intended copies and joins memory words into wide registers.

A synthesis that keeps the RTL's registers passes `rtl` on a routed top, and build `rel_3` (branch `rel3`) took it
further. Its top placed the envelope's product registers across image bank 0 from their multiplier. An ECO step
that moves such registers beside their logic, and one that gives a register still short of setup a later clock
through leaf buffers of its own, brought that top to setup +0.024 ns. Its sign-off gave SIGNOFF FAIL with 28
checks passing, `rtl` (7 of 7), `slack`, `electrical`, `drc` and `lvs` among them. It failed `clocks` on port skew
(0.916 ns against 0.5 ns at the slow corner, 83 of 588 port registers over), which comes from the tree built for
that netlist, and `structure` on two allowed unread inputs that the new synthesis reads. An ECO step that fed late
leaves from earlier tree nets made other leaves later (0.556 to 0.845 ns). So `rel_3` is not the release, and its
records are in `runs/clean_builds.rst`. No release has been named.

RTL freeze is at commit b769405, and the RTL of the release is that RTL. The partition's outline is 1,638.72 x
623.70 um and the top's die 3,497.76 x 2,332.26 um (8.158 mm2), both within the locked die-area goals.

Closed: the specification, interface and processing definitions, the review table, the bit-exact reference model
and its case files, the RTL at full size, the self-checking testbench (ten runs, 29 of 30 drawn mutants caught, the
last one changing no output), both levels from synthesis to GDS with their hand-off views, and these project
checks on build `rel_1`: floorplan, cell lists, scan shift through all five chains, flat timing in both modes at
both corners, TopMetal2 spacing, the stage-margin check at both levels, and the Liberty views against the routed
partition and, written by the current script, against the routed top.

Open (each in `signoff/pending` with its figure and cause): the top's `rtl` comparison; RC correlation at both
levels (the per-layer wire capacitance at global route misses 8% on Metal2 and Metal4, and one or two of the 500
worst endpoints shift by more than 0.25 ns); the top's clock-tree and global-route bands, which the flow does not
yet repair to; the partition's aspect (2.63:1, derived in the specification's floorplan section). Not yet run: one
uninterrupted `make signoff` from an empty build folder, which a release needs.

The top's Liberty views now count the partitions' clock trees in the minimum insertion delay of `clk`, which
`write_timing_model` had left out (0.485 ns written for 1.105 ns at the fast corner of `rel_1`). Views written by
the current script on `rel_1`'s final database pass the view check at every corner. The check reads the same
latency report as the script, and flat timing puts the earliest sink 41 to 113 ps later than the views, since a
partition's view gives its tree as one figure without the slew at its clock pin. The `rel_1` hand-off still holds
the earlier views.

| Target | Specification | Measured (build `rel_1`) |
|---|---|---|
| Core clock, slow corner, 5% OCV | 8.333 ns | partition +0.964 ns setup, +0.015 ns hold; top +0.034 ns setup, +0.150 ns hold slow, +0.057 ns fast (flow); sign-off slack PASS at both levels |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 (bench run `test=workload`) |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.090% VDD, 0.078% VSS; top 0.061% and 0.078%; together 0.152% and 0.156% (`scripts/ir_split.py`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | closest 12 um over 76 pairs |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition Metal2 -24.9%, Metal4 -16.0%, 498 of 500; top Metal2 -30.7%, Metal3 -15.9%, Metal4 +42.4%, 499 of 500 (open) |
| Stage margins | written bands; no endpoint that met the global-route band fails sign-off | met at both levels; derived bands in `doc/flow.rst` and `doc/flow_top.rst` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass (drc, lvs, slack, clocks, electrical, antenna, ir among them); `rtl` open |
| Cells | 6,200 partition, 49,000 top (planned) | 6,170 and 48,850 logic cells |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit (`$PDK_ROOT`), and the installed `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Use

| Command | What it does | Time on the 15-core machine |
|---|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it): the model's tests, the four-state run, the unit testbenches, the self-tests of the project's layout checks, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with its floorplan and cell checks, the top's synthesis, and `signoff run --early` at both levels. | about 30 minutes with `-j 3` |
| `make part-place`, `make top-place`, `make top-finish` | A level's flow through placement, or the top's through routing, its two ECO rounds and its GDS, stage by stage. | partition 10 minutes to GDS; top about 100 minutes to GDS |
| `make top-views`, `make handoff` | The top's LEF and Liberty views of each corner, and the hand-off of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) with a manifest in `build/handoff`. | a few minutes |
| `make signoff` | Every level from an empty build folder to GDS, the sign-off command at both levels, the project's own checks (scan shift, flat timing, TopMetal2 spacing, RC correlation, stage margins, view checks, IR split) and the hand-off. A failing check stops none of the others, and the target fails at the end if any failed. `SIGNOFF_THREADS=8` gives the sign-off command eight cores, and `SIGNOFF_RUN_ARGS=--record` writes its figures to `runs/signoff.csv`. | about four hours with `-j 3` |

`build/` holds every generated file. Make it a link to a folder under `/var/cache` to keep results between
sessions. A stage is redone when the content of its inputs changes, and a stage script's content is one of them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers of the SRAMs, clock gate and synchronizers), `part/`, `top/` |
| `tb/` | The top-level testbench, whose runs serve both levels |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | Case files, unit testbenches, the four-state run, the model's tests and the self-tests of the layout checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Technology set-up, cell lists, and each level's synthesis settings and OpenROAD stages |
| `scripts/` | The project's own checks, the hand-off manifest and the layout picture |
| `signoff/` | Sign-off configurations, the locked limits and the list of open items |
| `runs/` | The table of runs and a record of each run that decided something |
