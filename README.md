# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed top ase_top: four partitions in two rows below the north band, with the image banks and the factor SRAM in the band and the spine between the partition columns](doc/images/ase_top.png)

The routed top `ase_top` (3,497.76 x 2,332.26 um) of build `rel_6` (the layout of `rel_8` too), drawn by
`scripts/layout_picture.py`: SRAMs in orange, partitions outlined in blue, placed cells in grey, pins in red. The
partition is in `doc/images/ase_part.png`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

Release 1.1 is the layout of the flow of commit 8f36e2a, first built as `rel_6`. The main line since then adds
report stages, checks and records, and changes no stage that writes the layout: build `rel_8` ran `make -j 3
signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record` at commit e7f23db from an empty build folder, and wrote the
same partition and top as `rel_6` (netlists, DEF and databases identical; GDS and SPEF identical but for their
dates). Both levels give SIGNOFF PASS: the partition with 29 checks and the top with 30 (not applicable: frozen,
rebuilt, faults and record, and levels at the partition). Setup and hold at every corner and mode, port skew,
clock slew, electrical rules, DRC, LVS, antennas, IR drop, the comparison of the final netlist with the RTL,
equivalence and the gate-level runs pass. Sign-off reads setup +0.029 ns and hold +0.044 ns, port skew 0.398 ns at
slow, clock-pin slew 142 ps and 187.76 mW at the workload. The make target ends in an error, as it does whenever
one of the project's own checks fails: RC correlation fails at both levels on the endpoint figure, and the strict
antenna check at both levels (open, below). The hand-off of both levels (23 files, manifest naming commit e7f23db,
run e7f23db_20261226T1406) comes from `rel_8`. After its sign-off, `rel_8`'s checkout went to commit 6d11515, whose
top finishing stage reads the port budgets after the extraction; `make top-finish` redid that stage alone and
rewrote the same database, netlist and SPEF, and the own checks were run again there (`part-rc`, `top-rc`,
`part-margins`, `top-margins`, `part-antenna-strict`, `top-antenna-strict`). The figures below come from `rel_8`
so. The figures that rest on the SRAMs' abstract Liberty models (power, IR drop) are estimates. Release 1.0
(commit 26efb9a, build `rel_5`) is the one before 1.1.

The first record of release 1.1, `rel_6`, differs from a plain run in three ways (`runs/clean_builds.rst`): its
checkout moved from 1f33779 to 8f36e2a before the tree stage, its `make` was stopped by mistake during the top's
sign-off and started again (redoing no stage), and the two sign-offs then started together, so the top's was run
again alone. `rel_8` is a plain run. Stage figures are in `runs/runs.csv`, sign-off figures in `runs/signoff.csv`.

What release 1.1 changed against 1.0:
- Each partition's clock pin has a `sg13g2_buf_16` of its own beside it, after the rest of the tree is built, and
  the pin is brought back to the arrival that the tree builder gave it (within 0.05 ns). The pins' slew at the
  slow corner falls from up to 1.58 ns to 0.117 ns.
- The top's layer RC table is refitted on `rel_5`'s extraction, and every layer is now within 8% (Metal5 +4.7%,
  was +8.5%).
- The partition's setup bands are derived from the shift of its worst endpoints to sign-off (95th percentile for
  placement and the tree, the largest shift for global route): +0.40, +0.70 and +0.15 ns.

What the main line adds after it:
- The endpoint figure of the RC correlation is taken on a merged wire estimate at global route (commit e7f23db):
  the placement estimate's Steiner wire for signal nets under 100 um of guides, the router's wire with the layer
  table for longer nets and the clock. A report stage at each level (`global_route_estimate.tcl`) times the
  global-routed database on it and changes nothing. On `rel_8` the top's 500 worst endpoints go from 113 to 484
  within 0.25 ns, the partition's from 482 to 496.
- The RC check lists every endpoint that it finds beyond the tolerance. It used to print the largest alone, and
  the partition's count on the router's estimate, given as 499 of 500 in earlier records, is 482.
- The top's final reports read the port budgets after the extraction (commit 6d11515). Read before any wires,
  they moved 27 of the 500 worst setup endpoints by up to 0.254 ns.
- A strict antenna check at both levels (`scripts/antenna_strict.py`, commit 40cd222): a copy of the kit's deck in
  which a diode that only a higher metal joins counts for nothing. It fails on the release's layout (below).

Build `rel_9` (commit 2a3ac62, a side line not merged; its change is given in `runs/clean_builds.rst`) put a diode
in front of each SRAM input at both levels. The strict antenna check then passes at both levels and the partition
gives SIGNOFF PASS, but the top, placed again because the partition's views changed, missed sign-off's port skew
(0.630 ns at slow against 0.5; every other check passed, setup +0.073 ns), so the change is not merged.

Build `rel_7` tried the top's bands derived as the partition's are (+0.70, +0.45 and +0.15 ns). They were out of
reach on the envelope's multiplier paths, and the top ended the ECO at -0.316 ns, so the top keeps its chosen bands.

RTL freeze is at commit b769405, and the release's RTL is that RTL with the spline's registered negation (commit
65156b0). The partition's outline is 1,638.72 x 623.70 um and the top's die 3,497.76 x 2,332.26 um (8.158 mm2),
both within the locked die-area goals.

Closed: the specification, interface and processing definitions, the review table, the bit-exact reference model
and its case files, the RTL at full size, the self-checking testbench (ten runs, 29 of 30 drawn mutants caught, the
last one changing no output), both levels from synthesis to GDS with their hand-off views, sign-off of both
levels, the per-layer RC correlation at both levels, the drive of the partitions' clock pins, the partition's
stage bands, and these project checks on build `rel_8`: the top's floorplan and cell lists, scan shift through the
partition's four and the top's five chains, flat timing in both modes at both corners, TopMetal2 spacing, the IR
split, the stage-margin check at both levels, and the Liberty views of both levels against their routed databases.

Open (each in `signoff/pending` with its figure and cause):
- RC correlation of the worst endpoints at both levels. On the merged estimate the top's 500 worst endpoints read
  +0.008 ns against sign-off on average, with 16 beyond 0.25 ns (largest -0.570 ns, an endpoint that the ECO
  moved), and the partition's +0.017 ns with 4 beyond (largest -0.426 ns). The router's estimate alone reads
  -0.429 ns at the top (387 beyond), since it joins each pin to the centre of its 7.2 um gcell. Where traced, what
  remains comes from the ECO, from short nets that the Steiner wire reads 10 to 15% light, and from long nets
  whose capacitance a um follows their neighbours, which no layer table sees; three of the top's misses were not
  traced. Four attempts are in `runs/top_rc_correlation.rst`.
- The strict antenna check at both levels: six SRAM input gates over the ratio of 200 (below).
- The top's stage bands: chosen, not derived (the derived ones failed in `rel_7`).
- The partition's aspect (2.63:1, derived in the specification's floorplan section).

Found and not repaired in release 1.1: the strict antenna check (`make part-antenna-strict` and
`top-antenna-strict`; first run by hand on `rel_6`) reads six SRAM input gates of the release's GDS over the
antenna ratio of 200, at 200.6 to 207.4 (four in the top's image banks, two in the partition's banks), on nets that
the flow's own antenna check passed (top-level flow chapter, "Routing and finishing"). Sign-off's antenna check
passes. The fix that `rel_9` tried clears it, and waits for a top that also meets the port skew (`rel_9` above).

Not analysed beyond a reading: the top's `clock_skew_ns` from sign-off, which carries no limit. The registers'
clock arrival on the routed top of `rel_6` (and `rel_8`) spreads from 3.25 to 5.38 ns at the slow corner (3.35 to 5.12 ns
between the 1st and 99th percentiles), earliest in the delay generator and latest in the post-processing.

| Target | Specification | Measured (build `rel_8`, the layout of `rel_6`) |
|---|---|---|
| Core clock, slow corner, 5% OCV | 8.333 ns | partition +0.968 ns setup, +0.036 ns hold (sign-off); top +0.029 ns setup, +0.127 ns hold slow, +0.049 ns fast (flow, commit 6d11515), sign-off +0.029 ns setup and +0.044 ns hold; sign-off slack PASS at both levels |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 (bench run `test=workload`) |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um |
| Static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.090% VDD, 0.078% VSS; top 0.065% and 0.067%; together 0.155% and 0.144% (`scripts/ir_split.py`; estimate) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide, runs over 50 um | closest 12 um over 76 pairs |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition Metal2 -3.0%, Metal3 +4.8%, Metal4 +4.8%, Metal5 +4.3%, 496 of 500 endpoints on the merged estimate (482 on the router's); top +6.3%, +2.9%, -1.2%, +4.7%, 484 of 500 endpoints on the merged estimate, mean +0.008 ns (113 on the router's) (endpoints open) |
| Stage margins | written bands; no endpoint that met the global-route band fails sign-off | met at both levels; the partition's bands derived from its shift to sign-off, the top's chosen (open) |
| Port skew at the top | registers on port paths within 0.5 ns of the mean clock arrival | 0.398 ns at slow (typical 0.246 ns, fast 0.182 ns) |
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
| `make signoff` | Every level from an empty build folder to GDS, the sign-off command at both levels, the project's own checks (scan shift, flat timing, TopMetal2 spacing, RC correlation on the merged estimate, stage margins, view checks, strict antenna, IR split) and the hand-off. A failing check stops none of the others, and the target fails at the end if any failed. `SIGNOFF_THREADS=8` gives the sign-off command eight cores, and `SIGNOFF_RUN_ARGS=--record` writes its figures to `runs/signoff.csv`. | about three hours with `-j 3` (builds `rel_4` and `rel_5`: 2 h 36 min and 2 h 47 min; `rel_6`, beside another build, had its top's GDS 1 h 58 min after it started) |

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
