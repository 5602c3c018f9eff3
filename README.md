# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed top ase_top: four partitions in two rows below the north band, with the image banks and the factor SRAM in the band and the spine between the partition columns](doc/images/ase_top.png)

The routed top `ase_top` (3,497.76 x 2,332.26 um) of build `rel_24` (release 1.6), drawn by
`scripts/layout_picture.py`: SRAMs in orange, partitions outlined in blue, placed cells in grey, pins in red. The
partition is in `doc/images/ase_part.png`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

Release 1.6 (tag `v1.6`) is the layout of commit e63f381, built as `rel_24` by one `make -j 3 signoff
SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record` from an empty build folder in a checkout that did not move
(2 h 51 min). Both levels give SIGNOFF PASS: the partition with 29 checks and the top with 30 (not applicable:
frozen, rebuilt, faults and record, and levels at the partition). Setup and hold at every corner and mode, port
skew, clock slew, clock-domain crossings, electrical rules, DRC, LVS, antennas, IR drop, the comparison of the
final netlist with the RTL, equivalence and the gate-level runs pass. Sign-off reads setup +0.068 ns and hold
+0.057 ns at the top, port skew 0.361 ns at slow, clock-pin slew 133.3 ps and 187.86 mW at the workload. The
project's own checks pass apart from three, each open below: the RC endpoint figure at both levels, taken on the
router's estimate on which global route repairs, and the strict antenna check at the top. `make signoff`
therefore ends in an error. The hand-off of both levels (23 files, run e63f381_20261228T2239) comes from `rel_24`.
The figures below come from `rel_24` (run table `runs/runs.csv`, sign-off figures `runs/signoff.csv`, builds
`runs/clean_builds.rst`), and those that rest on the SRAMs' abstract Liberty models (power, IR drop) are
estimates.

What release 1.6 changed against 1.5 (build `rel_22`, commit e1e54d9): the register port (commit 49ee26a). In
release 1.5 a core reset of a few `clk` cycles could end before the port saw it, and an access whose `reg_req` rose
in the next `reg_clk` cycle was then performed twice, so an `RB_DATA` read advanced `RB_ADDR` twice and lost a
word. After a core reset the core now takes no request until it has seen the port's `core_up` low and then high
with the request low; `core_up` reaches it through a two-stage synchronizer (`u_reg_port.u_up_sync`), which
sign-off's crossing check passes. `tests/top_unit/reg_port_short_reset_tb.sv` (288 runs: resets of 3 to 6 `clk`
cycles at 24 phases of `reg_clk`, a read after each of the first three `reg_clk` edges) fails 58 runs on release
1.5's port (`tests/cases/reg_port_release15.sv`) and passes all on this one. The partition is release 1.5's layout,
figure for figure. Release 1.5 had mended the port's race with a core reset at the acknowledging edge (commit
cb99a62, bench `tests/top_unit/reg_port_race_tb.sv`), put a diode beside each gate behind the partition's input
ports (54bc686), given the top's ECO a third round (21e05a2) and the shift constraints an input delay on the reset
pins (6804f76), and moved the RC check to the router's estimate (e1e54d9); `runs/clean_builds.rst` has each
release's changes.

RTL freeze is at commit b769405. The release's RTL is that RTL with the spline's registered negation (commit
65156b0) and the register port's two mends (commits cb99a62 and 49ee26a). The partition's outline is 1,638.72 x
623.70 um and the top's die 3,497.76 x 2,332.26 um (8.158 mm2), both within the locked die-area goals. Earlier
releases: 1.5 (`rel_22`, commit e1e54d9), 1.4 (`rel_18`, commit 89a9751), 1.3 (`rel_12`, commit 0176e66), 1.2
(`rel_10`) and 1.1 (`rel_6`) in `runs/clean_builds.rst`.

Closed: the specification, interface and processing definitions (with the register port's access time, the
outcomes at the ends of `RB_ADDR`, `LAMBDA`'s readback and the register clock's range), the review table, the
bit-exact reference model and its case files, the spline's accuracy over every `LAMBDA` (`model/spline_sweep.py`,
processing chapter, "Accuracy"), the RTL at full size with the register port's two reset faults mended, the
self-checking testbench (ten runs; sign-off's draw of 30 mutants at the top all caught, 28 of 30 at the partition, whose survivors change no output), both levels
from synthesis to GDS with their hand-off views, sign-off of both levels, the per-layer RC figure at both levels,
the drive of the partitions' clock pins, the partition's stage bands, the top's hold margin, and these project
checks on build `rel_24`: the top's floorplan and cell lists, scan shift through the partition's four and the
top's five chains, flat timing in both modes at both corners, TopMetal2 spacing, the IR split, the stage-margin
check at both levels, the Liberty views of both levels against their routed databases, and the strict antenna
check at the partition.

Open (each in `signoff/pending` with its figure and cause):
- The RC endpoint figure at both levels, on the router's estimate: the top reads 137 of its 500 worst endpoints
  within 0.25 ns (mean -0.401 ns, largest -0.813 ns), the partition 494 of 500 (six lane `sample_valid`
  registers, -0.256 to -0.352 ns). The estimate joins each pin to the centre of its 7.2 um gcell, so the short
  nets that make up two thirds of the top read 1.3 to 2 times their extraction (traced on build `rel_6`). The
  merged estimate, a report on which no stage acts, reads 498 of 500 at the top and 500 of 500 at the partition;
  the one build that repaired on it did not finish.
- The top's strict antenna check: two gates of the top's hold cell `hold26438` (net `u_sample.upper_q[158]`) read
  203.2 against 200 on the cumulative rules from Metal3 up, where the kit's deck, which sign-off runs, passes them.
  `scripts/antenna_layers.py` (`make top-antenna-layers`) lists that pin at 198.8 on Metal3; it is not yet in the
  flow's diode rounds.
- The top's stage bands. Placement, the tree and global route repair to chosen bands (-0.42 ns as a floor,
  +0.10 ns, +0.10 ns); `rel_24`'s shifts derive +1.05, +0.35 and +0.15 ns. The bands derived for placement and the
  tree were out of reach when tried in `rel_7` (top-level flow chapter, "Stage margins"). No endpoint that met the
  global-route band fails sign-off.
- The partition's aspect (2.63:1, derived in the specification's floorplan section).

Known and not repaired: when a whole clock branch at the top arrives late, the ECO's port-skew steps size up and
move single port registers, and the load they add to the branch's trunk makes the rest later (`rel_9`: 0.50 to
0.63 ns). Since commit f70eb6a the tap for late port registers stands beside the earlier net's pin and drives its
long wire on a net of its own; in `rel_16` and `rel_17`, placed beside the registers, it put 514 um of wire on such
a trunk. The route-stage antenna rounds judge against the limit that the router's check reports, which counts a
driver joined at any layer; flagging against the limit without diffusion would flag about 2,300 of a top's pins.

The top's `clock_skew_ns` from sign-off (1.30 ns in `rel_24`, 1.94 ns in `rel_22`) carries no limit. It is the
spread of the core clock's arrival over the top's registers; in `rel_12` (1.81 ns) it ran from the delay generator
behind its clock gate to the post-processor's memory-write registers behind leaves that the tree's repair delayed
for setup, and `rel_24`'s spread was not traced. Clock gates' branches are balanced by their mean only, and some leaves are
delayed on purpose; setup and hold pass sign-off at every corner (top-level flow chapter, "Constraints and
clocking").

| Target | Specification | Measured (build `rel_24`, release 1.6) |
|---|---|---|
| Core clock, slow corner, 5% OCV | 8.333 ns | partition +1.004 ns setup, +0.041 ns hold (sign-off); top +0.068 ns setup, +0.192 ns hold slow, +0.055 ns fast (flow), sign-off +0.068 ns setup and +0.057 ns hold; sign-off slack PASS at both levels |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 (bench run `test=workload`) |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.092% VDD, 0.077% VSS; top 0.074% and 0.074%; together 0.166% and 0.151% (`scripts/ir_split.py`; estimate) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | closest 12 um over 76 pairs |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition Metal2 +0.1%, Metal3 +4.7%, Metal4 +1.4%, Metal5 +3.2%; top +4.1%, +2.9%, +2.0%, +2.6%. Endpoints on the router's estimate, on which global route repairs: partition 494 of 500 (largest -0.352 ns), top 137 of 500 (mean -0.401 ns, largest -0.813 ns), both missed (open) |
| Stage margins | written bands; no endpoint that met the global-route band fails sign-off | met at both levels; the partition's bands derived from its shift to sign-off, the top's chosen (open) |
| Port skew at the top | registers on port paths within 0.5 ns of the mean clock arrival | 0.361 ns at slow (sign-off) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| Cells | 6,200 partition, 49,000 top (planned) | 6,170 and 49,306 logic cells after synthesis |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit (`$PDK_ROOT`), and the installed `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Use

| Command | What it does | Time on the 15-core machine |
|---|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it): the model's tests, the four-state run, the unit testbenches, the self-tests of the project's layout checks, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with its floorplan and cell checks, the top's synthesis, and `signoff run --early` at both levels. | about 30 minutes with `-j 3` |
| `make part-place`, `make top-place`, `make top-finish` | A level's flow through placement, or the top's through routing, its ECO rounds and its GDS, stage by stage. | partition 10 minutes to GDS; top about 100 minutes to GDS |
| `make top-views`, `make handoff` | The top's LEF and Liberty views of each corner, and the hand-off of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) with a manifest in `build/handoff`. | a few minutes |
| `make part-rc`, `make top-rc`, `make part-antenna-strict`, `make top-antenna-strict` | One own check on a finished level: RC correlation of global route's estimate, the router's, on which it repairs, against extraction, or the strict antenna deck on the GDS. | a few minutes; the top's antenna check about 20 minutes |
| `make part-merged-estimate`, `make top-merged-estimate` | The global-routed level timed on the merged wire estimate (`global_route_estimate.tcl`), a report for the RC correlation record on which no stage acts; no part of `make signoff`. | a few minutes |
| `make top-antenna-layers` | Antenna ratios of the finished top read from each routed net layer by layer (`scripts/antenna_layers.py`), listing gates within 20% of the limit: a screen for the strict deck; no part of `make signoff`. | about seven minutes |
| `make top-wire-caps`, `make part-wire-caps` | Fit a level's `wire_caps.txt` (the merged estimate's short-net factor and, at the top, its layer model) to the finished build in `FIT_BUILD`; no part of `make signoff`. | under a minute |
| `make signoff` | Every level from an empty build folder to GDS, the sign-off command at both levels, the project's own checks (scan shift, flat timing, TopMetal2 spacing, RC correlation, stage margins, view checks, strict antenna, IR split) and the hand-off. A failing check stops none of the others, and the target fails at the end if any failed. `SIGNOFF_THREADS=8` gives the sign-off command eight cores, and `SIGNOFF_RUN_ARGS=--record` writes its figures to `runs/signoff.csv`. | about three hours with `-j 3` (builds `rel_4` and `rel_5`: 2 h 36 min and 2 h 47 min; `rel_10`: 2 h 52 min; `rel_18`: 3 h 15 min beside another build; `rel_22`: 3 h 31 min; `rel_24`: 2 h 51 min) |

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
