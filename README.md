# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed top ase_top: four partitions in two rows below the north band, with the image banks and the factor SRAM in the band and the spine between the partition columns](doc/images/ase_top.png)

The routed top `ase_top` (3,497.76 x 2,332.26 um) of build `rel_12` (release 1.3), drawn by
`scripts/layout_picture.py`: SRAMs in orange, partitions outlined in blue, placed cells in grey, pins in red. The
partition is in `doc/images/ase_part.png`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

Release 1.3 is the layout of the flow of commit 0176e66, built as `rel_12` by one `make -j 3 signoff
SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record` from an empty build folder in a checkout that did not move (3 h 26 min).
Both levels give SIGNOFF PASS: the partition with 29 checks and the top with 30 (not applicable: frozen, rebuilt,
faults and record, and levels at the partition). Setup and hold at every corner and mode, port skew, clock slew,
electrical rules, DRC, LVS, antennas, IR drop, the comparison of the final netlist with the RTL, equivalence and the
gate-level runs pass. Sign-off reads setup +0.057 ns and hold +0.046 ns at the top, port skew 0.406 ns at slow,
clock-pin slew 143.7 ps and 187.16 mW at the workload. The project's own checks pass on it, apart from the RC
correlation's endpoint figure at both levels (497 of 500 at each), so the make target ends in an error (open,
below). The hand-off of both levels (23 files, run 0176e66_20261227T0137) comes from `rel_12`. The figures below come
from `rel_12`, and those that rest on the SRAMs' abstract Liberty models (power, IR drop) are estimates. The main
line after 0176e66 built flow changes five times from empty folders (builds `rel_13` to `rel_17`, below). Its flow
is that of `rel_17` (commit 46484cb), which gives SIGNOFF PASS at both levels but fails two of the top's own
checks, with one later change to the ECO that run `t18` tried on `rel_17`'s routed top and no clean build has
built yet (below); it is not the release, and release 1.3 rebuilds from commit 0176e66. Stage figures are in `runs/runs.csv`, sign-off figures in
`runs/signoff.csv`, and the builds in `runs/clean_builds.rst`.

What release 1.3 changed against 1.2 (build `rel_10`, commit 6a1d79c):
- The merged estimate of the RC correlation corrects its wire capacitance by a model fitted on build `rel_6`
  (`flow/*/wire_caps.txt`, `scripts/wire_caps.py`, `make top-wire-caps`): short nets scaled to their extraction at
  both levels, and at the top each long net's capacitance a um following the global router's use of the gcells
  that it crosses. It changes no layout. On `rel_10`'s databases the top's endpoint figure went from 440 to 489 of
  500, and all 500 are within 0.25 ns of the routed top's extraction before the ECO (run `rel_10_wire_caps`).
- The top's ECO holds nets whose loads exceed the Liberty's fanout limit of 8 only through antenna diodes out of
  electrical repair, since sign-off counts no diode against that limit. In `rel_10` the repair had buffered eight
  such nets and added 0.19 ns to nine of the spline's paths (run `top_eco_diode_fanout`). Final setup rose from
  +0.029 to +0.057 ns, and the endpoint figure to 497 of 500.

The partition of `rel_12` is that of `rel_10` (netlist, database and views identical), and the top's layout up to
routing too.

After release 1.3 the main line built these flow changes, each from an empty folder with the command above
(`runs/clean_builds.rst`):
- `rel_13` (commit 1fd81ab): the partition's flow slew limit of 0.50 ns (0.75 before) with a second electrical
  round at global route, and the top's register moves at global route. All 500 of the partition's worst endpoints
  came within 0.25 ns of extraction and both levels signed off, but the partition's strict antenna check failed on
  a bank's clock pin `A_CLK` (177 um of Metal3 with no diode, traced in the GDS) and a packer register's data pin,
  and the top read 485 of 500 with Metal2 +8.8%.
- `rel_15` (commit 6687484) added a diode on each bank clock pin, the bank-input diodes put back on their pins'
  nets after repair, a diode beside every pin within 20% of its antenna ratio after detailed routing, and at the
  top's global route the sizing of buffers before SRAM inputs by their span and setup repair to the derived band of
  +0.10 ns. Its partition gives SIGNOFF PASS (setup +1.001 ns, hold +0.034 ns) and passes every own check (500 of
  500 endpoints, largest +0.158 ns; every layer within 8%; strict antenna). Its top missed sign-off: hold at fast
  -0.022 ns, port skew 0.774 ns, a clock-pin slew of 158.39 ps; and Metal2 +9.6%.
- The three misses were traced (`runs/top_closure.rst`, runs `t16` and `t17`): the flow's fast-corner SPEF held
  0.786 times nominal capacitance, not 0.88, at both levels (`adjust_rc` scales the extraction as it came, and the
  second call's factor was 0.88 / 1.12); `u_sample`'s port registers sat at the end of a register-tree branch that
  runs north and back south, with a fourth port register 0.566 ns early behind them; and a wire-set clock slew
  passed the ECO's limit of 0.19 ns at slow. The ECO now extracts the fast corner at 0.88, repairs clock slew from
  0.18 ns, feeds late port registers from a tree buffer of their own on an earlier net of their own path, and gives
  early ones leaf buffers of their own; on `rel_15`'s routed top this passes sign-off's timing group (port skew
  0.197 ns, slew 126 ps, setup +0.162 ns, hold +0.031 ns, with the flow's hold equal to sign-off's).
- `rel_16` (commit 5bd597c, branch `rel16-line`) and `rel_17` (commit 46484cb, the main line, which adds the top's
  layer table refitted on `rel_15` and the partition's fast corner at 0.88) give SIGNOFF PASS at both levels:
  top setup +0.162 and +0.120 ns, hold +0.031 and +0.0004 ns, port skew 0.197 ns and clock-pin slew 126.1 ps in
  `rel_16`, 118.9 ps in `rel_17`; the partition passes every own check in both. The refitted table held on
  `rel_17` (Metal2 +4.9%, every layer within 8%; the old table read +10.0% on `rel_16`). But both tops fail two own
  checks: the RC endpoint figure (499 and 495 of 500: two clock-gate enables launched from the reset synchronizer
  on the branch whose trunk the ECO's tap loaded with 514 um of wire after the estimate, and in `rel_17` three
  envelope products at 0.250 to 0.260 ns), and the strict antenna check (`rel_16`: a register at the north edge at
  200.9; `rel_17`: a hold cell at a partition input at 1898.5, whose diode the route reaches only after the pin).
  Release 1.3 therefore stays.
- Run `t18` took `rel_17`'s routed top through the ECO with the tap buffer beside the trunk's pin, so that its
  long wire hangs on its own net (`runs/top_closure.rst`): 499 of 500 endpoints within 0.25 ns (`u_sqrt.u_gate`
  +0.280 ns, from +0.373), Metal2 +4.4%, hold at fast +0.050 ns and sign-off's timing group passing with setup
  +0.082 ns. The main line carries this change; the strict antenna check was not run on it.

Release 1.2 (build `rel_10`) changed against 1.1:
- A diode in front of each SRAM input at both levels before global routing (`flow/common/antenna.tcl`, 560 in the
  partition and 557 at the top). The strict antenna check, which failed on six SRAM input gates of release 1.1 at
  ratios of 200.6 to 207.4, passes at both levels.
- The top's placement estimate times clock nets on a wire fitted to the extraction (0.439 ohm and 0.208 fF a um)
  in place of the platform's (2.49 ohm and 0.145 fF). The platform's wire had put build `rel_9`'s tree up to
  0.44 ns off its extraction, and its re-placed top missed the port skew (0.630 ns); with the fitted wire the
  estimate of the port registers' offsets is within 0.16 ns of the extraction, and `rel_10` reads 0.405 ns
  (`runs/top_clock_tree.rst`). The north band's clock gates are brought to the mean arrival, not the median.
- From the main line after release 1.1: the merged wire estimate for the endpoint figure of the RC correlation,
  the final reports' port budgets read after the extraction, and the strict antenna check.

The partition of `rel_10` is that of `rel_9` (netlist, database and views identical), and the top's placement
too. Build `rel_9` (commit 2a3ac62) had the diodes without the clock wire and missed sign-off's port skew at the
top; build `rel_7` tried the top's bands derived as the partition's are, which were out of reach, so the top keeps
its chosen bands.

RTL freeze is at commit b769405, and the release's RTL is that RTL with the spline's registered negation (commit
65156b0). The partition's outline is 1,638.72 x 623.70 um and the top's die 3,497.76 x 2,332.26 um (8.158 mm2),
both within the locked die-area goals.

Closed: the specification, interface and processing definitions, the review table, the bit-exact reference model
and its case files, the RTL at full size, the self-checking testbench (ten runs, 29 of 30 drawn mutants caught, the
last one changing no output), both levels from synthesis to GDS with their hand-off views, sign-off of both
levels, the per-layer RC correlation at both levels, the drive of the partitions' clock pins, the partition's
stage bands, the strict antenna check at both levels, and these project checks on build `rel_12`: the top's
floorplan and cell lists, scan shift through the partition's four and the top's five chains, flat timing in both
modes at both corners, TopMetal2 spacing, the IR split, the stage-margin check at both levels, and the Liberty
views of both levels against their routed databases.

Open (each in `signoff/pending` with its figure and cause):
- RC correlation of the worst endpoints at both levels for the release. With the fitted wire capacitance of the
  merged estimate, release 1.3's top reads -0.020 ns against sign-off on average over its 500 worst endpoints, with
  3 beyond 0.25 ns (release 1.2: 60): two envelope products that the ECO repaired by moving the register beside
  its logic (-0.310 and -0.255 ns) and one that the estimate reads 0.202 ns pessimistic (-0.251 ns). Its partition
  reads -0.000 ns with 3 beyond (largest -0.364 ns), behind `sg13g2_buf_1` fanout buffers and weak gates on long
  Metal5 nets. The main line's flow meets the partition's figure (500 of 500 in `rel_15` to `rel_17`) and, with
  the refitted table, the top's per-layer figure (`rel_17`: Metal2 +4.9%), but its top reads 495 of 500
  (`rel_16`: 499): the ECO's taps for late port registers load a branch's trunk after the estimate
  (`runs/top_rc_correlation.rst`, `runs/part_rc_correlation.rst`, `runs/clean_builds.rst`).
- The top's strict antenna check on the main line's flow (release 1.3 passes it): `rel_17` fails on a hold cell at
  a partition input at 1898.5, whose route reaches the pin before its diode, and `rel_16` on a register at 200.9.
  The route-stage diode rounds read only the router's check, which passes both.
- The top's hold margin on the main line's flow: `rel_17` signs off at +0.0004 ns at fast (`u_image.bank_enable[2]`,
  which the second ECO round put behind a leaf buffer of its own for clock slew and repaired on estimated wires),
  `rel_16` at +0.031 ns, release 1.3 at +0.046 ns.
- The top's stage bands. The global-route band is derived (+0.10 ns) in the main line's flow, whose own largest
  shift in `rel_16` and `rel_17` was +0.139 and +0.175 ns (bands of +0.15 and +0.20 by the rule); release 1.3
  repairs to 0 there. The bands derived for placement and the tree (`rel_17`: +0.90 and +0.40 ns; `rel_12`: +0.85
  and +0.55 ns) were out of reach when tried in `rel_7`, so both flows keep the chosen placement and tree bands
  (top-level flow chapter, "Stage margins"). No endpoint that met the global-route band fails sign-off in any of
  these builds.
- The partition's aspect (2.63:1, derived in the specification's floorplan section).

Known and not repaired: when a whole clock branch at the top arrives late, the ECO's port-skew steps size up and
move single port registers, and the load they add to the branch's trunk makes the rest later (`rel_9`: 0.50 to
0.63 ns). In `rel_10` and `rel_12` they moved no register (`runs/top_clock_tree.rst`). In `rel_16` and `rel_17` the
tap for three late `u_sample` registers put 514 um of wire on such a trunk, and the reset synchronizer below it
arrived 0.13 ns later than in `rel_15`.

The top's `clock_skew_ns` from sign-off (1.81 ns in `rel_12`) carries no limit. It is the spread of the core clock's
arrival over the top's 7,463 registers: on `rel_12`'s final database at the slow corner they arrive from 3.235 ns
(the delay generator, behind its clock gate) to 5.132 ns (the post-processor's memory-write registers, behind
leaves that the tree's repair delayed for setup), 98% of them between 3.430 and 4.968 ns. Clock gates' branches are
balanced by their mean only, and some leaves are delayed on purpose; setup and hold pass sign-off at every corner
(top-level flow chapter, "Constraints and clocking").

| Target | Specification | Measured (build `rel_12`, release 1.3) |
|---|---|---|
| Core clock, slow corner, 5% OCV | 8.333 ns | partition +0.939 ns setup, +0.046 ns hold (sign-off); top +0.057 ns setup, +0.176 ns hold slow, +0.056 ns fast (flow), sign-off +0.057 ns setup and +0.046 ns hold; sign-off slack PASS at both levels |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 (bench run `test=workload`) |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.089% VDD, 0.079% VSS; top 0.059% and 0.069%; together 0.149% and 0.148% (`scripts/ir_split.py`; estimate) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | closest 12 um over 76 pairs |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition Metal2 +2.4%, Metal3 +3.9%, Metal4 +6.8%, Metal5 +3.6%, 497 of 500 endpoints on the merged estimate; top +6.8%, +1.8%, +1.2%, +3.4%, 497 of 500 endpoints, mean -0.020 ns (release 1.2: 440; endpoints open) |
| Stage margins | written bands; no endpoint that met the global-route band fails sign-off | met at both levels; the partition's bands derived from its shift to sign-off, the top's chosen (open) |
| Port skew at the top | registers on port paths within 0.5 ns of the mean clock arrival | 0.406 ns at slow (sign-off) |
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
| `make top-wire-caps`, `make part-wire-caps` | Fit a level's `wire_caps.txt` (the merged estimate's short-net factor and, at the top, its layer model) to the finished build in `FIT_BUILD`; no part of `make signoff`. | under a minute |
| `make signoff` | Every level from an empty build folder to GDS, the sign-off command at both levels, the project's own checks (scan shift, flat timing, TopMetal2 spacing, RC correlation on the merged estimate, stage margins, view checks, strict antenna, IR split) and the hand-off. A failing check stops none of the others, and the target fails at the end if any failed. `SIGNOFF_THREADS=8` gives the sign-off command eight cores, and `SIGNOFF_RUN_ARGS=--record` writes its figures to `runs/signoff.csv`. | about three hours with `-j 3` (builds `rel_4` and `rel_5`: 2 h 36 min and 2 h 47 min; `rel_10`: 2 h 52 min) |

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
