# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed top ase_top: four partitions in two rows either side of the spine, image banks and factor SRAM in the north band](doc/images/ase_top.png)

The routed top `ase_top` (3,497.76 x 2,332.26 um, run `top_route_pipelined`), from `scripts/layout_picture.py`.
The routed partition is in `doc/images/ase_part.png`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

The design is not signed off. The partition gives SIGNOFF PASS on the current RTL (29 checks, run
`part_signoff_pass`, redone on the RTL of commit b769405). The top is routed to a GDS (run `top_route_pipelined`, flow at
commit 92a892c, figures in `runs/runs.csv` and `runs/top_closure.rst`), and its full sign-off run (`signoff run -j 8 --record`) gives
SIGNOFF OPEN with two checks open: setup misses by 0.035 ns at one image-bank data pin, and the register comparison with
the RTL finds registers that flat synthesis named apart from it. Every other check passes, among them hold,
clocks, electrical, antenna, drc and lvs. The bench figures come from the same run.

RTL freeze is declared at commit b769405: the RTL that run `top_route_pipelined` implements. The partition's
outline at 52% utilization is 1,638.72 x 623.70 um, and the top's die is 3,497.76 x 2,332.26 um (8.158 mm2).

Closed: the specification, interface and processing definitions, the review table (`doc/design_review.rst`), the
bit-exact reference model and ten case files, the whole RTL at full size, the self-checking testbench (ten runs),
the partition from synthesis to a routed GDS with SIGNOFF PASS and its hand-off views, and the top through scan,
clock tree, global and detailed routing and two ECO rounds on its own extraction to a GDS with 0 router
violations and 0 antenna nets, its hand-off views (`make top-views`) and the gathered hand-off of both levels
(`make handoff`). Placement meets its band at both levels (top +0.076 ns against -0.42). The project's own checks
on the routed top: the scan shift through all five chains, TopMetal2 spacing, the floorplan check and the cell
lists pass.

Open (each in `signoff/pending` with its figure and cause): the top's setup (-0.035 ns, one path through two hold
delay cells) and RTL comparison; flat timing (the same setup miss, and hold at fast by 0.041 ns on five
input-port paths whose budgets count from the flat mean arrival); the top's RC correlation and its clock-tree and
global-route guard bands; the partition's RC correlation (498 of 500 endpoints); the partition's aspect (2.63:1
against about 2:1, because its logic is 6,170 cells against the 14,000 estimated); the top's size (48,850 cells
against 17,000 planned). A delay-cell swap step, committed after the run (commit 69af649), closed the setup path
in a trial third ECO round (+0.034 ns in the flow's timing) and has not been signed off. Two mutants of the top's
draw survive (a carry bit of the envelope's centre-tap rows, the normals' square-root step counter) and want
better tests.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.333 ns | partition +0.964 ns setup, +0.034 ns hold; top -0.035 ns setup (one endpoint), hold met at every corner (sign-off) | `part_signoff_pass`, `top_route_pipelined` |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 | bench run `test=workload` |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement | `part_placement_read_rows` (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um | `top_route_pipelined` |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.09%; top 0.061% VDD, 0.078% VSS; together 0.152% and 0.156% (sign-off, `make top-ir-split`) | `part_signoff_pass`, `top_route_pipelined` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | closest 12 um over 76 pairs | `top_route_pipelined` |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition: within 7.5%, 498 of 500; top: Metal2 -19.1%, Metal3 -14.6%, Metal4 +36.8%, 499 of 500 | `part_rc_correlation`, `top_route_pipelined` (open) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `part_signoff_pass` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, drc (66 minutes), lvs, hold, clocks, electrical and antenna among them; slack (-0.035 ns) and rtl open |  `top_route_pipelined` (open) |
| Cells | 14,000 partition, 17,000 top | 6,170 and 48,850 (ENV_TAPS 11) | `part_synthesis_hierarchical`, `top_route_pipelined` |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit (`$PDK_ROOT`), and the installed `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it): the model's tests, the four-state run, the unit testbenches, the self-tests of the project's layout checks, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with its floorplan and cell checks, the top's synthesis, and `signoff run --early` at both levels. |
| `make part-place`, `make top-place`, `make top-finish` | A level's flow through placement, or the top's through routing, its two ECO rounds and its GDS, stage by stage. |
| `make top-views`, `make handoff` | The top's LEF and Liberty views of each corner, and the hand-off of both levels (LEF, Liberty, netlist, SPEF, GDS, SDC) with a manifest in `build/handoff`. |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command, the project's own scripts (scan shift, flat timing, TopMetal2 spacing, RC correlation, IR split) and the hand-off. |

`build/` holds every generated file. Make it a link to a folder under `/var/cache` to keep results between
sessions; a stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers of the SRAMs, clock gate and synchronizers), `part/`, `top/` |
| `tb/` | The top-level testbench, whose runs serve both levels |
| `model/` | The bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | Case files, unit testbenches, the four-state run and the model's tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Technology set-up, cell lists, and each level's synthesis settings and OpenROAD stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the locked limits and the list of open items |
| `runs/` | The table of runs and a record of each run that decided something |
