# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed top ase_top: four partitions in two rows below the north band, with the image banks and the factor SRAM in the band and the spine between the partition columns](doc/images/ase_top.png)

The routed top `ase_top` (3,497.76 x 2,332.26 um) of build `rel_18` (release 1.4), drawn by
`scripts/layout_picture.py`: SRAMs in orange, partitions outlined in blue, placed cells in grey, pins in red. The
partition is in `doc/images/ase_part.png`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

Release 1.4 (tag `v1.4`) is the layout of the flow of commit 89a9751, built as `rel_18` by one `make -j 3 signoff
SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record` from an empty build folder in a checkout that did not move (3 h 15 min,
beside another build). Both levels give SIGNOFF PASS: the partition with 29 checks and the top with 30 (not
applicable: frozen, rebuilt, faults and record, and levels at the partition). Setup and hold at every corner and
mode, port skew, clock slew, electrical rules, DRC, LVS, antennas, IR drop, the comparison of the final netlist
with the RTL, equivalence and the gate-level runs pass. Sign-off reads setup +0.082 ns and hold +0.050 ns at the
top, port skew 0.380 ns at slow, clock-pin slew 118.9 ps and 187.79 mW at the workload. The RC correlation holds at
both levels, which no earlier release met: the top's 500 worst endpoints and the partition's all lie within
0.25 ns of extraction, and every layer within 8%. Every other own check passes too, apart from one: the strict
antenna check at the top, on a hold cell behind a partition input (open, below). `make signoff` therefore ends in
an error. The hand-off of both levels (23 files, run 89a9751_20261227T2308) comes from `rel_18`. The figures below
come from `rel_18` (run table `runs/runs.csv`, sign-off figures `runs/signoff.csv`, builds
`runs/clean_builds.rst`), and those that rest on the SRAMs' abstract Liberty models (power, IR drop) are estimates.

The main line after 89a9751 adds one flow change, a diode beside each gate behind the partition's input ports
(commit 54bc686), built once as `rel_19`: its partition signs off and passes every own check, but its top, whose
layout moved with the partition's views, misses sign-off by 0.010 ns of setup and eleven RC endpoints (below).
It is not the release; release 1.4 rebuilds from commit 89a9751.

What release 1.4 changed against 1.3 (build `rel_12`, commit 0176e66), each built from empty folders
(`runs/clean_builds.rst`, builds `rel_13` to `rel_18`):
- The partition: a flow slew limit of 0.50 ns (0.75 before) with a second electrical round at global route, a
  diode on each bank clock pin, bank-input diodes put back on their pins' nets after repair, and a diode beside
  every pin within 20% of its antenna ratio after detailed routing; the fast corner extracted at 0.88 times
  nominal (it had held 0.786, since `adjust_rc` scales the extraction as it came).
- The top: at global route, registers with setup misses moved beside their logic, buffers before SRAM inputs
  sized by their span and setup repaired to the derived band of +0.10 ns; the layer table refitted on build
  `rel_15` (Metal2 +4.4% in `rel_18`, against +10.0% with the old table in `rel_16`); the ECO's fast corner at 0.88, clock slew repaired from 0.18 ns, late port registers fed from
  a tree buffer of their own that stands beside an earlier net's pin, and early ones given leaf buffers
  (`runs/top_closure.rst`, runs `t16` to `t18`).
- The RC correlation's merged estimate takes the clock nets as it takes the signal nets (commit 89a9751). The
  clock nets had kept the router's estimate, from 16% under to 49% over their extraction (5th and 95th
  percentiles of the nets over 5 fF, run `t18`), and a clock-gate enable
  whose launch and capture clocks ran through such nets read +0.280 ns against sign-off. On the routed tops of
  builds `rel_15` to `rel_17` and run `t18` all 500 endpoints then read within 0.25 ns (before: 500, 499, 495 and
  499), which `rel_18` repeated (`runs/top_rc_correlation.rst`).

RTL freeze is at commit b769405, and the release's RTL is that RTL with the spline's registered negation (commit
65156b0). The partition's outline is 1,638.72 x 623.70 um and the top's die 3,497.76 x 2,332.26 um (8.158 mm2),
both within the locked die-area goals. Earlier releases: 1.3 (`rel_12`, commit 0176e66) signed off with the RC
endpoint figure missed at both levels (497 of 500 each); 1.2 (`rel_10`) and 1.1 (`rel_6`) in
`runs/clean_builds.rst`.

Closed: the specification, interface and processing definitions, the review table, the bit-exact reference model
and its case files, the RTL at full size, the self-checking testbench (ten runs, 29 of 30 drawn mutants caught, the
last one changing no output), both levels from synthesis to GDS with their hand-off views, sign-off of both
levels, the RC correlation at both levels (per layer and on the 500 worst endpoints), the drive of the partitions'
clock pins, the partition's stage bands, the top's hold margin, and these project checks on build `rel_18`: the
top's floorplan and cell lists, scan shift through the partition's four and the top's five chains, flat timing in
both modes at both corners, TopMetal2 spacing, the IR split, the stage-margin check at both levels, the Liberty
views of both levels against their routed databases, and the strict antenna check at the partition.

Open (each in `signoff/pending` with its figure and cause):
- The top's strict antenna check (release 1.3 passed it). In `rel_18` the two gates of the hold cell behind
  `u_part3`'s input `cap_data[10]` read 1898.5 against 200: the top-level net runs 1.3 mm on Metal4 and reaches the
  pin by Metal3, while the top's diode for the pin, beyond the partition's halo, is joined to the Metal4 wire only
  by Metal5. The main line's partition diodes remove that class (no gate behind a partition input fails in
  `rel_19`), but `rel_19` fails on a top hold cell at 200.3 whose diode is joined above Metal2, as `rel_16` did on a
  register at 200.9. The route-stage diode rounds read the router's check, which counts a diode or driver joined at
  any layer; the kit's deck, which sign-off runs, passes all of them. `scripts/antenna_layers.py` (`make
  top-antenna-layers`), which reads each routed net layer by layer as the strict deck does, lists each of these
  gates first among 3 to 8 pins at 160 or more on those tops (`runs/top_antenna_layers.rst`); it is not yet in the
  flow's diode rounds.
- The main line's top (`rel_19`): setup -0.010 ns after the ECO's second round on an envelope product, and 489 of
  500 RC endpoints, eight of the misses on `u_reg_port.hold_rdata` paths that the ECO shortened by sizing.
- The top's stage bands. The global-route band is derived (+0.10 ns); the bands derived for placement and the tree
  (`rel_18`: +0.95 and +0.40 ns) were out of reach when tried in `rel_7`, so the flow keeps chosen placement and
  tree bands (top-level flow chapter, "Stage margins"). No endpoint that met the global-route band fails sign-off
  in any build since `rel_12`.
- The partition's aspect (2.63:1, derived in the specification's floorplan section).

Known and not repaired: when a whole clock branch at the top arrives late, the ECO's port-skew steps size up and
move single port registers, and the load they add to the branch's trunk makes the rest later (`rel_9`: 0.50 to
0.63 ns). Since commit f70eb6a the tap for late port registers stands beside the earlier net's pin and drives its
long wire on a net of its own; in `rel_16` and `rel_17`, placed beside the registers, it put 514 um of wire on such
a trunk. The route-stage antenna rounds judge against the limit that the router's check reports, which counts a
driver joined at any layer; flagging against the limit without diffusion would flag about 2,300 of a top's pins.

The top's `clock_skew_ns` from sign-off (1.98 ns in `rel_18`) carries no limit. It is the spread of the core
clock's arrival over the top's registers; in `rel_12` (1.81 ns) it ran from the delay generator behind its clock
gate to the post-processor's memory-write registers behind leaves that the tree's repair delayed for setup, and
`rel_18`'s spread was not traced. Clock gates' branches are balanced by their mean only, and some leaves are
delayed on purpose; setup and hold pass sign-off at every corner (top-level flow chapter, "Constraints and
clocking").

| Target | Specification | Measured (build `rel_18`, release 1.4) |
|---|---|---|
| Core clock, slow corner, 5% OCV | 8.333 ns | partition +1.001 ns setup, +0.034 ns hold (sign-off); top +0.082 ns setup, +0.116 ns hold slow, +0.050 ns fast (flow), sign-off +0.082 ns setup and +0.050 ns hold; sign-off slack PASS at both levels |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 (bench run `test=workload`) |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.093% VDD, 0.077% VSS; top 0.061% and 0.072%; together 0.154% and 0.149% (`scripts/ir_split.py`; estimate) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | closest 12 um over 76 pairs |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition Metal2 -2.3%, Metal3 +4.7%, Metal4 +5.0%, Metal5 +3.6%, 500 of 500 endpoints on the merged estimate (largest +0.162 ns); top +4.4%, +2.0%, -0.5%, +5.0%, 500 of 500 endpoints (mean -0.003 ns, largest -0.203 ns) |
| Stage margins | written bands; no endpoint that met the global-route band fails sign-off | met at both levels; the partition's bands derived from its shift to sign-off, the top's global-route band derived and its placement and tree bands chosen (open) |
| Port skew at the top | registers on port paths within 0.5 ns of the mean clock arrival | 0.380 ns at slow (sign-off) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| Cells | 6,200 partition, 49,000 top (planned) | 6,170 and 49,360 logic cells after synthesis (48,850 at RTL freeze with the stock synthesis) |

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
| `make part-rc`, `make top-rc`, `make part-antenna-strict`, `make top-antenna-strict` | One own check on a finished level: RC correlation (with the merged estimate's report stage before it), or the strict antenna deck on the GDS. | a few minutes; the top's antenna check about 20 minutes |
| `make top-antenna-layers` | Antenna ratios of the finished top read from each routed net layer by layer (`scripts/antenna_layers.py`), listing gates within 20% of the limit: a screen for the strict deck; no part of `make signoff`. | about seven minutes |
| `make top-wire-caps`, `make part-wire-caps` | Fit a level's `wire_caps.txt` (the merged estimate's short-net factor and, at the top, its layer model) to the finished build in `FIT_BUILD`; no part of `make signoff`. | under a minute |
| `make signoff` | Every level from an empty build folder to GDS, the sign-off command at both levels, the project's own checks (scan shift, flat timing, TopMetal2 spacing, RC correlation on the merged estimate, stage margins, view checks, strict antenna, IR split) and the hand-off. A failing check stops none of the others, and the target fails at the end if any failed. `SIGNOFF_THREADS=8` gives the sign-off command eight cores, and `SIGNOFF_RUN_ARGS=--record` writes its figures to `runs/signoff.csv`. | about three hours with `-j 3` (builds `rel_4` and `rel_5`: 2 h 36 min and 2 h 47 min; `rel_10`: 2 h 52 min; `rel_18`: 3 h 15 min beside another build) |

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
