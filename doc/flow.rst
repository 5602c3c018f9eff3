Implementation flow
===================

Both levels are synthesized by OpenROAD-flow-scripts (ORFS) and then taken through the project's own OpenROAD
stages. Each stage reads the database of the stage before it and writes its own, so a change restarts the flow
from the stage that it touches. This chapter describes the technology set-up and cell lists shared by both levels,
the partition's constraints and its flow through placement. The top level reuses the shared parts as described in
`Use at the top level`_.

Partition stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Script
     - Writes
   * - Synthesis (ORFS, Yosys with slang)
     - ``part-synth``
     - ``flow/ase_part/config.mk``
     - ``build/ase_part/synth/1_synth.odb``, ``1_synth.v``
   * - Floorplan
     - ``part-floorplan``
     - ``flow/ase_part/floorplan.tcl``
     - ``build/ase_part/2_floorplan.odb``
   * - Scan replacement
     - ``part-scan``
     - ``flow/ase_part/scan.tcl``
     - ``build/ase_part/3_scan.odb``
   * - Power grid
     - ``part-grid``
     - ``flow/ase_part/grid.tcl``
     - ``build/ase_part/4_grid.odb``
   * - Placement and scan stitching
     - ``part-place``
     - ``flow/ase_part/place.tcl``, ``scan_stitch.tcl``
     - ``build/ase_part/5_place.odb``, ``5_place.v``

The root Makefile includes ``flow/ase_part/flow.mk``, which includes ``flow/common/common.mk``. Further targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``tech``
     - Generates the technology set-up into ``build/common/tech``.
   * - ``part-views``
     - Writes the partition's abstract LEF and its ``func`` timing views at the slow and fast corners into
       ``build/ase_part/views``, from the placed database, one corner a session and without input drivers.
   * - ``part-check``
     - Runs ``scripts/check_cells.py`` on the synthesized and placed netlists and ``scripts/check_floorplan_part.py``
       on the placed database.
   * - ``part-early``
     - Runs ``signoff run signoff/ase_part.toml --early`` on the placed database.
   * - ``part-ci``
     - ``part-place``, ``part-check`` and ``part-early``, as CI runs them.
   * - ``part-clean``
     - Removes ``build/ase_part``.

Every stage is redone when the content of one of its inputs changes, never because of a date. Each stage target
depends on a stamp file in ``build/ase_part/stamps`` that holds the SHA-256 digests of the stage's inputs (the
previous database, its scripts, the SDC, the cell lists, the settings and the tool versions). The stamp is
rewritten only when a digest differs. Synthesis is always run from ``clean_synth``, so ORFS's own date checks never
decide. The flow repeats exactly: two runs from an empty build folder gave identical databases at every stage.
Every tool run uses 4 threads (``ASE_THREADS``).

The flow from synthesis through placement takes about 35 s for the partition at 4 threads, well inside a CI job.

Technology set-up
-----------------

``flow/common/make_tech.tcl`` reads the kit's technology and cell LEF from the ORFS platform and writes the set-up
into ``build/common/tech``. It narrows what the kit allows and changes none of its files, so the kit's rule decks
and extraction rules apply unchanged. The script stops if the kit disagrees with what it writes, for example if a
layer's pitch misses the cell grid.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tracks.tcl``
     - Tracks on Metal1 to Metal5 at 0.48 um across (the site width) and 0.42 um down (a ninth of the 3.78 um
       row), where the cells' pins lie. The platform's own tracks miss that grid. TopMetal1 and TopMetal2 keep the
       pitch and offset of the technology LEF.
   * - ``route_layers.tcl``
     - Signal and clock routing on Metal2 to Metal5. Metal1 is left to the cell rails and pin access.
   * - ``route_adjust.tcl``
     - Global-route capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, applied
       before global routing only, so that placement sees the full capacity.
   * - ``settings.tcl``
     - Site (``CoreSite``), row height, track pitches, signal layer limits, pin layers (Metal3 for horizontal and
       Metal4 for vertical edges) and the tap cells, of which this kit has none. Rows are only cut around macros.

The SRAM views give ``A_DOUT`` a ``max_capacitance`` of 6.4e-14 pF, below the input of any cell, while the same
pin's delay tables reach 0.064 pF. The resizer refuses such a pin (RSZ-0169). ``flow/common/fix_macro_lib.py``
therefore writes a run-time copy of each macro Liberty into ``build/common/lib`` in which every limit under 1 fF is
replaced by the largest load index of the pin's delay tables. The own stages read these copies. The SDC holds the
same pins to 0.064 pF, so sign-off, which reads the kit's views, needs the pins listed under
``[[timing.macro_pin]]``.

Cell lists
----------

The lists are ``flow/common/*.list``, one cell or pattern a line, followed by its reason.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Reason in short
   * - ``dont_use``
     - ``sg13g2_lgcp_1``, ``sg13g2_sighold``, tri-state buffers and inverters, the five latches,
       ``sg13g2_dfrbp_2``, ``sg13g2_sdfbbp_1``, pad cells
     - No clock gate without a test enable, no tri-state net, no latch (chains stay in one domain and need no
       lockup), the platform's ``dfrbp_2`` entry, no register with both set and reset, pads only in a pad ring
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - The project's clock gate, with its test enable on ``scan_en``, instantiated through ``ase_clock_gate``
   * - ``clock_tree``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
     - Leaf clusters of at most eight sinks (the Liberty fanout limit), branches and trunk
   * - ``hold``
     - ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, ``sg13g2_buf_1``, ``sg13g2_buf_2``
     - Delay for short paths from zero minimum input delays and between scan registers
   * - ``tie``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - Reset pins of registers without reset, SRAM ``A_DLY`` and BIST inputs

The platform lists ``sg13g2_slgcp_1`` as don't-use and appends its list after the design's configuration.
``config.mk`` therefore sets ``DONT_USE_CELLS`` by ``override`` from the project's list, which leaves the clock gate
out. Synthesis and all repair before hold fixing also bar the delay cells, because ABC otherwise maps them as
buffers.

``scripts/check_cells.py NETLIST`` holds any netlist, flat or hierarchical, to the lists. It fails on an instance
of a don't-use cell, and on a clock-tree, clock-gate, hold or tie cell that is not on its list. A clock-tree cell is
a combinational cell reached from ``clk`` or ``reg_clk`` through buffers and gates, a clock gate is an integrated
clock-gating cell in the Liberty, a hold cell is a delay cell or a buffer that hold repair named ``holdN``, and a tie
is a cell with an output and no input. A netlist with a ``sg13g2_buf_1`` on the clock, a ``sg13g2_lgcp_1`` gate and
a ``sg13g2_buf_8`` named ``hold7`` gave four failures and status 1.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``core_clk`` on ``clk``
     - Case analysis
   * - ``func``
     - ``constraints/ase_part_func.sdc``
     - 8.333 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``constraints/ase_part_shift.sdc``
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Both mode files set the clock, its uncertainty (0.25 ns setup, 0.05 ns hold) and the case analysis, and then read
``constraints/ase_part_ports.sdc``. That file sets the driver (``sg13g2_buf_4`` on every input, the clock
included), 15 fF on every output, a fanout limit of 8, derates of 5% early and late on cells and nets, and the port
budgets. The budgets count from the mean clock arrival at the registers through ``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``, so they follow the clock tree once it is built. The SDC has no timing exception. The only
exceptions in the sense of sign-off are the four case-analysis lines, each with its reason.

The flow times both modes at once: it reads the ``func`` SDC and removes the case analysis on ``scan_en`` and
``test_mode``, so the shift paths are timed, repaired and later hold-fixed at the functional period.

Port budgets
~~~~~~~~~~~~

Every partition port is launched or captured by a register beside the boundary on both sides, except ``clk``,
``rst_n``, ``scan_en``, ``test_mode`` and the delay chain, whose end lanes serve as its boundary registers with one
top register on each hop. A budget is the share of the period that the top may use outside the partition. It is a
share, so the ``shift`` mode keeps the split of ``func``.

For a registered input the top needs its register's clock-to-output (about 0.45 ns at the slow corner with the
derate), the route from its spine register to the partition's pin edge (up to about 300 um, or 0.25 ns with one
repeater) and the skew allowed between the two levels' registers (0.3 ns). A delay-chain hop adds the run from one
partition row to the next along the spine, about 900 um or 0.5 ns. That is 1.0 to 1.5 ns. For a registered output
the top needs the route to its register and its setup, under 1.0 ns with the same skew. Inside, the partition needs
at most about 1.3 ns: its ports reach their registers within 0.3 ns, and its outputs leave their registers 0.44 to
0.70 ns before the pin at placement. 30% of the period (2.5 ns) leaves the top a margin of at least 1.0 ns and the
partition 5.58 ns after the uncertainty.

``rst_n`` comes from the single synchronizer at the head of the spine and runs down the spine to all four
partitions, up to about 1,700 um with the test bypass multiplexer, or about 1.6 ns. It gets 40%, and the partition
keeps 4.75 ns for its reset tree, which takes 3.2 ns at placement through four levels of ``sg13g2_buf_1``. The
release is timed by the recovery and removal checks of the registers.

The scan ports link the chains of neighbouring partitions through the top, and in ``shift`` they meet the top's own
test pins with their 16 ns budget. Half the period goes to each side. ``scan_en`` and ``test_mode`` are constant in
both modes and matter only to the flow, which times them at the functional period. They get 20%, since the top
drives them from its test pins without a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input, max
     - Output, max
     - ``func``
     - ``shift``
   * - ``cap_*``, ``pix_*``, ``dly_*``, ``psum_*``
     - 30%
     - 30%
     - 2.50 ns
     - 12.0 ns
   * - ``rst_n``
     - 40%
     -
     - 3.33 ns
     - 16.0 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 50%
     - 50%
     - 4.17 ns
     - 20.0 ns
   * - ``scan_en``, ``test_mode``
     - 20%
     -
     - 1.67 ns
     - 8.0 ns

Every minimum delay is 0 ns. The budgets are not locked. For sign-off they are stated in ``signoff/ase_part.toml``
as ``[[timing.port]]`` entries with ``input_pct`` and ``output_pct``: 20% for every port, ``sg13g2_buf_4`` and
15 fF against the mean arrival, then 30% for the boundary groups, 40% for ``rst_n`` and 50% for the scan ports.

Partition floorplan
-------------------

The width follows from two capture banks side by side. A bank (``RM_IHPSG13_1P_512x64_c2_bm_bist``) is
784.48 x 191.34 um, and the facing sides of two banks each keep a 30 um halo, so the core is
2 x (784.48 + 30) = 1,628.96 um, rounded up to 3,394 sites, or 1,629.12 um. With a margin of 4.80 um each side the
partition is 1,638.72 um wide.

The height gives 52% standard-cell utilization, counted as standard-cell area at placement over the core less the
banks and their halos. The floorplan stage measures the cell area after synthesis (ABC's buffers removed, ties
split to one per load), adds the growth from scan replacement and a repair allowance of 6%, and solves for the core
height:

``height = (area / 0.52 + 4 x (784.48 + 30) x (191.34 + 10)) / 1,629.12``

rounded up to whole rows. For the first RTL this gave 144,169 um2 after synthesis, 24,850 um2 of scan growth and
179,160 um2 expected at placement, so the core is 616.14 um (163 rows) and the partition 1,638.72 x 623.70 um. The
placed area came to 176,249 um2, or 50.7%. The aspect is 2.63:1, not the planned 2:1, because the cell area is
about 59% of the 300,000 um2 that the plan assumed. The outline follows the utilization target, so the top must
take its partition height from the floorplan report (``build/ase_part/reports/floorplan.rpt``).

.. list-table::
   :header-rows: 1

   * - Bank
     - Slice
     - Place
     - Orientation
   * - 0
     - ``u_slice0``, channels 0 to 3, first half beat
     - north-west corner
     - R0, pins south
   * - 1
     - ``u_slice1``, channels 4 to 7, first half beat
     - north-east corner
     - R0, pins south
   * - 2
     - ``u_slice2``, channels 8 to 11, second half beat
     - south-east corner
     - MX, pins north
   * - 3
     - ``u_slice3``, channels 12 to 15, second half beat
     - south-west corner
     - MX, pins north

The banks sit flush with the core edges. The delay chain runs from lane 0 in slice 0 east along the north row and
back west along the south row to lane 15 in slice 3, so both of its ends are at the pin edge. Each bank keeps a
keep-out of 30 um across and 10 um down, free of rows. The band between the banks (213.5 um) holds the logic.

The registers that take a bank's read data straight from its pins are placed under their pins, in the two rows at
the pin edge, since the read leaves about 1 ns for wire and setup (see `Placement`_). Behind them, each slice, with
the ties that feed its bank, is held during global placement to a strip as deep as the slice needs at the placement
density of 0.60 (83.16 um). The capture, pixel issue and sum logic take the middle of the band next to the pins.
The strips are OpenROAD regions with a group for each slice, found by the hierarchy names ``u_slice0`` to
``u_slice3``. Synthesis keeps the hierarchy (``SYNTH_HIERARCHICAL``) so that combinational cells keep these names
too. The strips are removed after global placement, because the detailed placer and ``check_placement`` of this
OpenROAD stop with a vector range error on grouped cells.

The 177 ports lie on the west edge on Metal3, inside the band, ordered from north to south by the logic behind them:
the chain inputs of slice 0 and the chain strobes, pixel issue, capture, clock and reset, test, partial sum and the
chain outputs of slice 3. The top faces this edge to the spine in every copy, since the west column is placed MY.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows and reach TopMetal1 straps (2.2 um wide, 75.6 um pitch, vertical) through via stacks.
TopMetal1 carries the partition's supply pins, which the top joins from TopMetal2. The banks' supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 over the whole bank, so Metal5 straps (2.0 um wide, 20.16 um
pitch, horizontal) cross each bank and connect them to TopMetal1. Metal5 is not strapped in the band: a strap there
blocks the rail stacks of the other supply for about 15 um around it, and pdngen then leaves those rails
unconnected (PDN-0179).

Scan
----

``scan.tcl`` replaces every register by its scan equivalent (``sg13g2_sdfrbpq_1``) before the grid is built, since
``scan_replace`` crashes afterwards on this kit, and connects every scan enable to ``scan_en``. The clock gates take
their test enable from ``scan_en`` in the RTL. After global placement, ``scan_stitch.tcl`` cuts the scan registers
into four horizontal strips of equal count, north first, one for each chain. Each chain runs east along the upper
half of its strip and back west along the lower half, from ``scan_in[n]`` to ``scan_out[n]``, which the RTL declares
with the outputs driven low. The tie on each scan output is removed and the chain's last register drives the port.
All 1,712 registers are in the ``clk`` domain, in four chains of 428.

Placement
---------

``place.tcl`` first puts each bank's read registers (found as the registers whose data input a bank output drives)
under their pins. The pins lie 11.24 um apart and a scan register is 16.8 um wide, so the registers alternate
between the two rows at the pin edge. They stay fixed during global placement and are legalized with the rest. The
stage then runs global placement at a density of 0.60, stitches the chains, runs ``repair_design`` and setup repair
with the SDC's derates at both corners, and then detailed placement. Timing-driven global placement is off: with
the slice groups it stopped with RSZ-2008 (``wire step options empty``). The stage stops on:

* a constraint that matches nothing (any OpenSTA warning while the SDC is read);
* an unconstrained endpoint or any other finding of ``check_setup``;
* a macro that is not fixed, lies outside the core or overlaps another;
* a supply that ``check_power_grid`` finds unconnected, or a supply pin without a net.

Each of these was seen to stop the stage once, on a copy of the SDC with an unknown port, a copy without output
delays (45 unconstrained endpoints), a database with a bank unfixed, and a database without the ``VSS`` grid.

``scripts/check_floorplan_part.py`` holds the placed database and the flow's settings to the floorplan and scan
targets: utilization within 3 points of 52%, no cell or row in a keep-out, the banks' places and orientations, the
read registers under their bank pins, every signal port on the west edge on Metal3 within the band, supply pins and
grid layers, routing layers at or below the locked top layer, every register a scan register on ``scan_en``, four
chains that hold every scan register and differ in length by at most one, and the placement guard band below. On a
database with one bank turned R0 and one scan input cut, it reported seven failures and status 1.

Stage guard bands
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack, slow corner
     - Reason
   * - Placement (ideal clocks)
     - at least -0.42 ns
     - 5% of the period, which setup repair after the tree recovers
   * - Clock tree (propagated clocks)
     - at least 0 ns
     - the tree's skew and latency are real from here on
   * - Global route
     - at least 0 ns
     - the RC correlation target holds the 500 worst endpoints within 0.25 ns of extracted slack, and on this
       kit global-route estimates read pessimistic against extraction

The final run compares every endpoint that met the global-route band with its sign-off slack.

Use at the top level
--------------------

The top's fragment includes ``flow/common/common.mk`` (guarded against a second inclusion) and uses:

* ``ase_stamp`` to make a content stamp, and ``ase_openroad_stage`` to run a stage script with ``ASE_IN``,
  ``ASE_OUT``, ``ASE_REPORTS`` and further environment;
* ``ase_macro_lib`` for the run-time copy of each macro view it reads, in ``build/common/lib``;
* ``flow/common/stage.tcl``, whose ``ase_open`` reads both corners (``ASE_SLOW_LIBS``, ``ASE_FAST_LIBS``), the
  database, the routing layers, the platform's RC, the don't-use list and the SDC (``ASE_SDC``), stopping on
  unmatched names, and whose ``ase_check_constraints`` stops on any finding of ``check_setup``;
* the generated ``build/common/tech`` files and the cell lists.

The top's SDC names ``scan_en`` and ``test_mode`` too, since ``ase_open`` frees their case analysis.

The partition's views in ``build/ase_part/views`` come from the placed database with ideal clocks, so their
clock-to-output and setup arcs carry no clock insertion delay. They serve the top's floorplan and placement until
the partition has a clock tree. Each corner is written in a session of its own, because with both corners loaded
the fast view takes the slow clock-to-output. The SDC's ``set_driving_cell`` is left out while they are written,
because ``write_timing_model`` would count the clock port's driver into every arc.
