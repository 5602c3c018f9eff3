# Adaptive surface extractor

The adaptive surface extractor (ASE) is a 64-channel delay-and-sum surface finder for an immersion phased-array
inspection ASIC, built on IHP SG13G2 at 120 MHz. It captures each transmit's 64 receive channels, images a
64-by-96 grid of the water path, adds one to four transmits into a frame image, finds the first echo down each
column, rejects outliers, smooths the profile with a weighted spline and streams 64 surface points with unit
normals. Four hardened partitions (`ase_part`, 16 channels and four capture banks each) sit under a top level
(`ase_top`) with three image banks and the spline's factor memory.

![Routed partition ase_part: four capture banks on the north and south edges, lanes and adder tree between them](doc/images/ase_part.png)

The routed partition `ase_part` (1,638.72 x 623.70 um), from `scripts/layout_picture.py`.

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking),
`interface.rst` (ports, registers, protocols, resets), `processing.rst` (the arithmetic, bit for bit),
`design_review.rst`, `verification.rst`, `flow.rst`, `flow_top.rst` and `integration.rst`.

## Status

The figures below come from commit a5edf2f for the partition (its full sign-off run) and from commit 0b5ec54 for
the bench and the top's placement (run names from `runs/runs.csv`). The design is not signed off: the partition
gives SIGNOFF PASS, and the top is synthesized and placed but has no clock tree, routing or GDS yet.

Closed: the specification, interface and processing definitions, the review table (`doc/design_review.rst`), the
bit-exact reference model and ten case files, the whole RTL at full size (four partitions of 16 lanes and four
capture banks, the top with three image banks and the factor SRAM), the self-checking testbench (ten runs), the
partition from synthesis to a routed GDS with SIGNOFF PASS, and the top's synthesis and placement within the
placement band.

Open (each in `signoff/pending` with its figure and cause): the top's clock tree, routing, GDS, views and full
sign-off; flat timing, the top's scan shift simulation, TopMetal2 spacing and RC correlation at the top; the
partition's RC correlation (498 of 500 endpoints); the partition's aspect (2.63:1 against about 2:1, because its
logic is 6,170 cells against the 14,000 estimated); the top's size (48,654 cells against 17,000 planned); RTL
freeze, which is not declared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, OCV | 8.333 ns | partition +0.964 ns setup, +0.034 ns hold (sign-off); top -0.083 ns at placement | `part_signoff_pass`, `top_placement_two_stage` |
| Imaging time of a transmit | at most 24,640 cycles | 24,606 | bench run `test=workload` |
| Partition outline | about 2:1, 52% | 1,638.72 x 623.70 um (2.63:1), 50.7% at placement | `part_placement_read_rows` (open) |
| Top outline | about 1.5:1, channels at most 40 um | 3,497.76 x 2,332.26 um (1.50:1), plain channel 22.68 um | `top_placement_two_stage` |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.09% (sign-off); top 0.54% VDD, 0.79% VSS (flow estimate) | `part_signoff_pass` |
| RC correlation | 8% a layer, 0.25 ns on 500 endpoints | partition: all layers within 7.5%, 498 of 500 endpoints | `part_rc_correlation` (open) |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `part_signoff_pass` |
| Top sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants and early sign-off pass; layout not built | open |
| Cells | 14,000 partition, 17,000 top | 6,170 and 48,654 (ENV_TAPS 11) | `part_synthesis_hierarchical`, `top_placement_two_stage` |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit (`$PDK_ROOT`), and the installed `signoff`
command, which is the project's sign-off. Only its verdict SIGNOFF PASS counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | The checks that CI runs (`.ci/run` calls it): the model's tests, the four-state run, the unit testbenches, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with its floorplan and cell checks, the top's synthesis, and `signoff run --early` at both levels. |
| `make part-place`, `make top-place` | A level's flow through placement, stage by stage. |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's own scripts. |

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
