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
   * - Clock tree
     - ``part-cts``
     - ``flow/ase_part/cts.tcl``, then ``cts_repair.tcl``
     - ``build/ase_part/6_1_tree.odb``, then ``6_cts.odb``, ``6_cts.v``
   * - Global route, antenna diodes and fill
     - ``part-global-route``
     - ``flow/ase_part/global_route.tcl``
     - ``build/ase_part/7_global_route.odb``
   * - Detailed route
     - ``part-route``
     - ``flow/ase_part/route.tcl``
     - ``build/ase_part/8_route.odb``
   * - Final layout and extraction
     - ``part-finish``
     - ``flow/ase_part/finish.tcl``, ``stream.py``
     - ``build/ase_part/9_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``

The root Makefile includes ``flow/ase_part/flow.mk``, which includes ``flow/common/common.mk``. Further targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``tech``
     - Generates the technology set-up into ``build/common/tech``.
   * - ``part-views``
     - Writes the partition's abstract LEF and its ``func`` timing views at the slow, typical and fast corners
       (``ase_part_slow.lib``, ``ase_part_typ.lib``, ``ase_part_fast.lib``) into ``build/ase_part/views``, from the
       final database and its extracted parasitics, one corner a session and without input drivers.
   * - ``part-check``
     - Runs ``scripts/check_cells.py`` on the synthesized and placed netlists and ``scripts/check_floorplan_part.py``
       on the placed database.
   * - ``part-early``
     - Runs ``signoff run signoff/ase_part.toml --early`` on the placed database.
   * - ``part-ci``
     - ``part-place``, ``part-check`` and ``part-early``, as CI runs them.
   * - ``part-scan-shift``
     - Runs ``scripts/scan_shift_part.py`` on the final netlist (see `Scan shift simulation`_).
   * - ``part-rc``
     - Runs ``scripts/rc_layers.py`` and ``scripts/rc_correlation.py`` on the global-route and final databases
       (see `RC correlation`_).
   * - ``part-merged-estimate``
     - Times the global-routed database on the merged wire estimate (``global_route_estimate.tcl``), a report for
       the RC correlation record; no part of ``make signoff``.
   * - ``part-antenna-strict``
     - Runs ``scripts/antenna_strict.py`` on the final GDS (see `Routing`_).
   * - ``part-margins``
     - Runs ``scripts/stage_margins.py`` on the stages' endpoint lists (see `Band derivation`_).
   * - ``part-view-check``
     - Runs ``scripts/check_views.tcl`` on each timing view against the final database, one corner a session.
   * - ``part-signoff``
     - Builds the GDS and the views, then runs ``signoff run signoff/ase_part.toml``.
   * - ``part-checks``
     - ``part-scan-shift``, ``part-rc``, ``part-margins``, ``part-view-check`` and ``part-antenna-strict``.
   * - ``part-clean``
     - Removes ``build/ase_part``.

Every stage is redone when the content of one of its inputs changes, never because of a date. Each stage target
depends on a stamp file in ``build/ase_part/stamps`` that holds the SHA-256 digests of the stage's inputs (the
previous database, its scripts, the SDC, the cell lists, the settings and the tool versions). The stamp is
rewritten only when a digest differs. Synthesis is always run from ``clean_synth``, so ORFS's own date checks never
decide. The flow repeats exactly: two runs from an empty build folder gave identical databases at every stage.
Every tool run uses 4 threads (``ASE_THREADS``).

The flow from synthesis through placement takes about 35 s for the partition at 4 threads, well inside a CI job.
The clock tree and global route take about a minute together, detailed routing about 7 minutes and the final
stage with extraction and the GDS about 20 s.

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
TopMetal1 carries the partition's supply pins, which the top joins from TopMetal2. Metal5 straps (2.0 um wide,
horizontal) cross the whole core, the banks included, and join TopMetal1 at every crossing. Over the banks they
pick up the supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), which run upright on Metal4 over the whole bank,
through a macro grid that holds only the Metal4 to Metal5 connection.

Every Metal5 strap must lie midway between two rails. Where a strap covers a rail, pdngen cannot put that rail's
stack to TopMetal1 through it and leaves the rail unconnected (PDN-0179, run record "Partition power grid across
the band"). The rails are 3.78 um apart and alternate between the supplies, so the pitch is six
rows (22.68 um) and the first ``VDD`` strap is 1.5 rows (5.67 um) above the core edge. ``VSS`` follows half a pitch
later, again between two rails. The straps take 4 um of each 22.68 um of Metal5, or 18% of its tracks.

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

Clock tree
----------

``cts.tcl`` builds the ``core_clk`` tree from the clock-tree list alone: ``sg13g2_buf_16`` at the roots and
``sg13g2_buf_4`` and ``sg13g2_buf_8`` below, leaf clusters of at most eight sinks (the Liberty fanout limit binds
clock nets too) within 60 um, a buffer every 100 um on long runs and no dummy loads. It builds 30 trees: one for the banks and the clock gates
(32 sinks), one for the ungated registers and one behind each of the 28 clock gates. The builder balances each bank against the registers with a private chain of
delay buffers, which left every bank clocked after its read registers. The stage then takes buffers off the end of
each bank's chain until the bank is clocked at least 0.15 ns ahead of its earliest read register. A buffer is worth about
0.09 ns, and the final advances are 0.15 to 0.19 ns, well inside the 0.65 to 0.97 ns of positive setup that
``A_REN``, ``A_MEN`` and ``A_WEN`` need. The advance gives the read path time and lowers the banks' hold requirement
on ``A_DIN`` and ``A_BM``. ``build/ase_part/reports/cts_banks.rpt`` lists each bank's clock against its read
registers.

The SDC is read again once the tree is built, with ``::clock_tree_built`` set, so that the port budgets count from
the mean clock arrival. Removing the bank buffers leaves stale tree data in that session (``repair_design`` then
fails with a segmentation fault), so the repair after the tree runs in a session of its own, ``cts_repair.tcl``.
It buffers every port, runs ``repair_design`` with 20% margins on the Liberty's slew and capacitance limits (the
slow corner's extraction reads 1.12 times nominal capacitance) and setup repair to +0.10 ns, and then repairs hold
to +0.06 ns at the slow and fast corners together, with only the cells of the hold list free. ``repair_design``
also holds signal slews to 0.75 ns, a limit of the flow alone that the SDC does not carry. A weak gate on a long
wire otherwise turns a small error of the wire estimate into a large error of delay (see `RC correlation`_). From
commit 63080a9 the limit is 0.50 ns (``part(max_slew)``), with a second electrical round at global route (below):
with 0.75 ns, three of the 500 worst endpoints of release 1.3 read over 0.25 ns apart from extraction, behind
``sg13g2_buf_1`` fanout buffers and weak gates on long nets (``runs/part_rc_correlation.rst``). With it all 500
came within 0.16 ns of extraction in builds ``rel_13`` and ``rel_15``.

Routing
-------

``global_route.tcl`` applies the capacity adjustments of ``route_adjust.tcl`` and the partition's layer RC table
(``flow/ase_part/layer_rc.tcl``, see `RC correlation`_) and routes on Metal2 to Metal5. It then repairs
electrical limits, setup and hold on the global-route parasitics, incrementally, so that only changed nets are
rerouted. Electrical limits are repaired once more on the routes of the nets that the first round made, and hold
after that: a buffer that the first round put in front of a bank's mask pins was timed on an estimated wire, and the
pin came out of sign-off's extraction at 0.606 ns against the bank's 0.595 ns (run ``part_slew_050``). Antenna
diodes (``sg13g2_antennanp``) are inserted with a 10% ratio margin, and fill follows, with ``sg13g2_fill_1`` to
``sg13g2_fill_8`` only: the kit's decap cells break its M1.b rule. The fill is in place before detailed routing, so
the router sees every cell. Before it routes, the stage puts a diode in front of each bank input, clock pins
included, just outside the bank's keep-out on the side of its pins (``ase_sram_input_diodes`` in
``flow/common/antenna.tcl``, 564 diodes), since the router's antenna check passed some of those inputs that a
stricter reading fails (below). Repair that buffers a net of bank inputs can leave a diode on a net of other pins
(31 of 560 in run ``part_diode_reconnect``), so after repair each diode goes back onto the net of its own pin.
From build rel_19 the stage also puts a diode beside each gate that an input port drives, once hold repair has
made the last cells on those nets (``ase_port_input_diodes``; 127 gates, most of them hold cells, on the partition
of build rel_17, where a trial legalised the diodes 3 to 62 um from their gates, the ports' corner being full).
The top's abstract of the partition holds no antenna values, so the top's router never sees the gate behind a
port, and the top's own diode for the port stands outside the partition's halo. In build rel_17 the top's router
joined that diode by Metal5 while a 1.3 mm Metal4 wire reached u_part3's cap_data[10] by Metal3, and the strict
deck below read the two gates of the hold cell behind the port at 1898.5. A diode inside the partition, joined to
the gate by the partition's own short route, protects the gate unless that route, too, climbs above the top's
wire.

``route.tcl`` runs the detailed router for up to 64 iterations. It then reads the router's antenna check in full
(``check_antennas -verbose``) and puts a diode beside every pin whose cumulative ratio comes within 20% of the
limit that the check reports for it (``part(route_antenna_margin)``). That limit already counts the diffusion of
a driver or diode joined to the net at any layer: in build rel_16's top the check read the scan data pin of
``u_sample.upper_q[92]`` at 187.06 on Metal4 against 12,648, and the strict deck read its two gates at 200.9,
since the driver is joined only above Metal4. Judging every pin against the limit without diffusion would flag
2,295 pins of that top at 160 or more, all but this one passing the strict deck, so the rounds keep the reported
limit and such a pin stays a possible miss of the strict check (listed in the open items). The fill is lifted for
them and put back, every other cell keeps its place, the nets that gained a diode are routed again, and this
repeats for at most three rounds (``ase_route_antennas``). The router's check and the strict deck below count a
net's metal differently: on build ``rel_13`` the check read 183.6 and 199.3 where the deck read 205.1 and 200.3,
and ``repair_antennas -ratio_margin`` gave no diode to such pins on detailed routes. On the routed partition of run
``s14`` the rounds (run ``s14_route_diodes``) put in six diodes (ratios 162.7 to 184.0), the router ended with no
violation, and the second round found no pin. The stage fails if a
net still breaks the rule.

``make part-antenna-strict`` (``scripts/antenna_strict.py``, in ``part-checks``) reads the final GDS with a stricter
copy of the kit's antenna deck. The kit's deck, like the router's check, lets a diode protect a gate when the diode
is on the net at all, also when only a higher metal than the one being judged joins them; the copy counts no such
diode, so a gate passes only through its own ratios or a diode that it is joined to where the ratio is taken. The
script makes the copy from the installed deck on each run, by three textual changes, and stops if one of them finds
no text, since a later deck would otherwise run unchanged. Every gate that the report names fails the check.
``tests/antenna_strict/run.py`` (in ``make checks-test``) gives it a clean report, a report with two gates, three
malformed reports and a deck without the text to change. On the GDS of builds ``rel_6`` and ``rel_8`` it fails on
two bank input gates, at cumulative ratios of 200.6 and 205.1 on Metal1 to Metal3 against the rule's 200. With a
diode in front of each bank input (from commit 2a3ac62, release 1.2) the check passes on the partition of builds
``rel_9`` and ``rel_10``. On build ``rel_13`` it failed on two gates of one bank at 205.1 and two of a packer
register at 200.3. A net trace of the GDS (KLayout's netlist extraction, probed at each gate) showed the first to
be the bank's clock pin ``A_CLK``, whose leaf of the tree ran 177 um on Metal3 (ratio 176.2) from a via down from
its buffer, which only Metal4 joins, and the second a register's data pin on 216 um of Metal3 whose driver also
joins above it; the router's check read them at 183.6 and 199.3 (``runs/part_routing.rst``). Both nets are
answered by the diodes on the bank clock pins and the route-stage rounds above (commit 63080a9); run ``s14``, with
the first of them, passes, and so does the partition of build ``rel_15`` with both.

``finish.tcl`` joins the diodes and fill to the supplies, checks both grids and writes the final database, DEF and
netlist (without fill and diodes) before extraction, which would drop the router's patches. It extracts with the
kit's nominal rules and writes three SPEF files: nominal, and slow and fast with 1.12 and 0.88 times the
capacitance, as sign-off uses them. Each ``adjust_rc`` scales the extraction as it came, not the file written
before it, so up to build ``rel_15`` the fast file, written with the factor 0.88 / 1.12, held 0.786 times nominal,
and so did the fast view made from it (below); from commit 7f3516b the factor is 0.88. ``stream.py`` streams the GDS with KLayout from the DEF, with the kit's cell and
bank layouts merged in. The LEF files are given with absolute paths, because KLayout would look for them beside the
DEF.

Stage guard bands
-----------------

Each stage repairs setup to its own guard band on the parasitics that it has (``part(setup_band_place)``,
``part(setup_band_cts)`` and ``part(setup_band_global_route)`` in ``flow/ase_part/settings.tcl``, each the
``-setup_margin`` of that stage's ``repair_timing``). A band is the setup slack that an endpoint needs at the stage
to meet sign-off, so it is derived from how far the stage's slack lies from the extracted slack (see "Band
derivation" below). The placement band is checked by ``scripts/check_floorplan_part.py``, the later ones by the
stage reports in ``build/ase_part/reports``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Band, slow corner
     - Derived from (build ``rel_5``)
   * - Placement
     - placement estimate, ideal clocks
     - +0.40 ns
     - 95th percentile of the shift, +0.395 ns
   * - Clock tree
     - placement estimate, propagated clocks
     - +0.70 ns
     - 95th percentile of the shift, +0.652 ns
   * - Global route
     - global route with the partition's layer RC table
     - +0.15 ns
     - largest shift, +0.104 ns

Up to build ``rel_5`` the bands were -0.42 ns at placement (5% of the period, as a floor), and setup margins of
+0.10 ns after the tree and 0 ns at global route, which were chosen and not derived.

Hold is repaired at the slow and fast corners together to +0.06 ns after the tree and again after global routing.
With +0.03 ns, the fast corner's extracted hold slack on the banks' ``A_BM`` pins came to -0.001 ns, because the
fast corner's extraction reads less capacitance than the global-route estimate (0.786 times nominal then, see
"Routing").

The final run gave these figures at the slow corner (hold is the worse of slow and fast):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Hold (ns)
     - Cell area (um2)
   * - Placement
     - 0.923
     - -0.262 (not repaired)
     - 176,249
   * - Clock tree
     - 1.057
     - 0.047
     - 209,953
   * - Global route
     - 0.993
     - 0.058
     - 210,739
   * - Extracted, flow
     - 0.964
     - 0.015
     - 210,739
   * - Sign-off
     - 0.964
     - 0.034
     - 210,810

Every endpoint met the global-route band, and none fails sign-off. The worst endpoint lost 0.029 ns from global
route to the flow's extraction, and sign-off read the same 0.964 ns at the slow corner with its own extraction.
The fast corner's hold slack is 0.034 ns in sign-off and 0.015 ns in the flow.

Band derivation
~~~~~~~~~~~~~~~

``scripts/stage_margins.py`` (``make part-margins``) takes the 500 worst endpoints of the flow's extracted timing
(``final_endpoints.txt``, slow corner) and compares their setup slack at each stage with it. An endpoint's shift is
its stage slack less its extracted slack, so a positive shift means that the stage was optimistic. An endpoint
missing from a stage's list of 1,000 a path group is given the list's 1,000th slack, which makes its shift a lower
bound. The band proposed for global route is the largest shift, since the requirement judges the endpoints that met
that band and nothing but the ECO follows it. The bands proposed for placement and the clock tree cover 95% of the
shifts: the stages after them repair the tail, whose shift comes from what those stages change (the built tree,
the SRAMs' clock advance, the ECO), and a band over the largest shift would make the stage repair every path for
the few that later changes move. Each is rounded up to 0.05 ns. The script fails when an endpoint that met the
global-route band in use has negative extracted slack, and when a stage writes no endpoint list.
``tests/stage_margins/run.py`` (in ``make checks-test``) sees it pass on a good case and fail on an endpoint that
met the global-route band with negative extracted slack, a missing placement list, an unreadable line, a placement
list that is too short and a missing final list.

The bands in use come from build ``rel_5`` (release 1.0, ``make part-margins``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Band then (ns)
     - Mean shift (ns)
     - 95th percentile (ns)
     - Worst shift (ns)
     - Band now (ns)
   * - Placement
     - -0.42
     - +0.010
     - +0.395
     - +1.025
     - +0.40
   * - Clock tree
     - +0.10
     - +0.084
     - +0.652
     - +0.722
     - +0.70
   * - Global route
     - 0.00
     - -0.021
     - +0.041
     - +0.104
     - +0.15

The partition's worst slack in build ``rel_5`` was 0.923 ns at placement, 1.057 ns after the tree and 0.963 ns at
global route, above each band now in use, so these bands set no repair in motion on this netlist: they state what
each stage must reach, and the stage reports and ``make part-margins`` show it.

RC correlation
--------------

The platform's layer RC table is a fit over other designs. On this partition it read Metal5 at 40% of the
extracted capacitance, because signal wires on Metal5 run beside the grid's 2 um straps, and Metal2 at 142%. The
global-route slack of the worst endpoint was then 0.53 ns better than extracted. ``flow/ase_part/layer_rc.tcl``
holds the partition's own table, fitted to the slow corner's extraction (1.12 times the kit's nominal rules) of the
routed partition. Only the capacitance changes. It is read by the global-route stage alone, since placement and
the clock tree use the platform's single-layer wire estimate. The fit and its check are in the run record
"Partition RC correlation".

Measurement
~~~~~~~~~~~

``make part-rc`` runs two scripts on the finished partition. ``scripts/rc_layers.py`` (``openroad -python``) reads
the global-route and final databases and the slow corner's SPEF, and writes ``reports/rc_nets.txt`` with one line
for every signal net that has more than 100 um of route. The line holds the net's routed length on each layer and
its vias from the final wires, its guide length on each layer, its summed resistance and total capacitance from the
SPEF, and its estimate from ``global_route_net_caps.txt``. A guide's length is its long side less one gcell
(7.2 um), which is the route from the centre of its first gcell to that of its last, so a via guide counts nothing.
The SPEF's total of a net is its wire capacitance to ground and in coupling, without pin capacitance.

``scripts/rc_correlation.py`` shares each net's extracted capacitance over its layers by routed length times the
fitted capacitance a um of each layer (see below), and the net's global-route estimate (``estimate_parasitics
-global_routing`` at the slow corner) by guide length times the table's capacitance a um. Each layer's sum must be
within 8% of extracted. A layer that holds under 1% of the extracted capacitance is listed but not judged. A share
by length alone ignores that Metal5 runs beside the grid's straps and would move capacitance from Metal5 to Metal2
and Metal4 (Metal5 then reads +8.9%). The extractor's own segments cannot be read a layer, because one segment
runs from node to node across vias and layers. For the endpoints, each of the 500 worst extracted endpoints must
be in the global-route list and within 0.25 ns of its slack there; the script prints how many are, and each one
that is not.

The global-route list is the stage's own (``global_route_endpoints.txt``), on the estimate that global route repairs
setup on and reads its band from: the router's (``estimate_parasitics -global_routing``) with the level's layer
table. It joins each pin to the centre of its 7.2 um gcell and routes from centre to centre, so a net under 100 um
of guides reads 1.3 to 2 times its extraction (about 0.5 fF a pin), while the placement estimate's Steiner tree
reads such nets within a few percent on average. ``make part-merged-estimate`` (no part of ``make signoff``) times
the global-routed database on a merged estimate for the correlation record: ``flow/common/estimate.tcl`` writes
both estimates as SPEF (``estimate_parasitics -spef_file``), and ``scripts/merge_parasitics.py`` takes the
placement estimate for every signal or clock net under 100 um of guides and the router's, with the layer table,
for the rest; ``flow/ase_part/global_route_estimate.tcl`` times ``7_global_route.odb`` on the result and writes
``global_route_merged_*`` reports. It changes nothing in the database, and no stage repairs or sets a band on it.
``tests/merge_parasitics/run.py`` runs the merge on a small case and on five bad inputs (a section without its end,
a cut file, a net missing from one estimate, other units, an unparsed length list), each of which must stop it.

The merge scales the estimates by the level's ``wire_caps.txt`` (``scripts/wire_caps.py``):
the short nets' placement estimate by the least-squares ratio of their extracted wire capacitance to it (1.0315 at
the partition, fitted on build ``rel_6`` by ``make part-wire-caps``, since the placement estimate's wire is the
platform's single 0.173 fF a um), and at the top also each long net by a layer model that follows the global
router's use of its gcells (top-level flow chapter, "RC correlation"). The partition's file has no layer model
(run record "Partition RC correlation"). The test runs the merge also with a short-net factor, with a layer model on a net whose gcells'
use it gives by hand, and on eight more bad inputs (an unparsed or incomplete wire capacitance file, layer lines
without guides or without gcells, guides without their full header, a gcell list with a gcell left out, a long
net without guides, a missing layer table). The gcell list case failed once, on the first version of the script,
which let it through.

The same script fits the layer table to the extraction. Each net's extracted capacitance is fitted to its routed
length on each layer, and its summed resistance to its routed length on each layer and its vias on each cut layer,
by non-negative least squares over the same nets. The capacitance fit has no via term, because the global-route
estimate has no via capacitance, so each layer's figure takes in the capacitance of its vias. The script prints
the result as ``set_layer_rc`` lines, with the fit's residual, the standard error of each capacitance and the error
that the same nets would read with it.

``tests/rc_correlation/run.py`` (in ``make checks-test``) runs the script on small cases in
``tests/cases/rc_correlation``. It passes on the good case and fails, as expected, with a layer table 15% low on
Metal3, an endpoint 0.31 ns off (counted and listed), a net without extraction, an unreadable field and missing
endpoint lists; one reports folder holds a router's list with the endpoint 0.31 ns off and a merged list without
it, and the script passes when given the merged list and fails on the router's.

Results
~~~~~~~

The table in ``flow/ase_part/layer_rc.tcl`` is the fit to build ``clean_1``'s extraction, in the flow since build
``rel_2``. Release 1.6's partition
(build ``rel_24``, the same layout as release 1.5's) has 1,770 signal nets over 100 um, all with guides, and reads Metal2 +0.1%, Metal3 +4.7%, Metal4
+1.4% and Metal5 +3.2%, every layer within 8%. On the router's estimate 494 of the 500 worst endpoints are within
0.25 ns (mean -0.019 ns; worst slack 0.972 ns at global route, 1.004 ns extracted). The six misses are lane
``sample_valid`` registers of ``u_slice0`` to ``u_slice2``, which global route reads 0.256 to 0.352 ns worse than
extracted (largest ``u_slice2/u_lane3/sample_valid``, 2.654 against 3.005 ns). ``make part-rc`` fails on them, and
the figure is open (``signoff/pending``). These paths were not traced on ``rel_24``. The same pessimism, traced on
build ``rel_5``'s ``u_slice2/bank_address[4]``, came from 14 weak stages (``sg13g2_buf_1`` fanout buffers and
``nand3_1``) whose nets read 10 to 85% more capacitance than extracted at global route. The merged estimate reads
all 500 within 0.25 ns (largest +0.137 ns); the record of both estimates over the builds is the run record
"Partition RC correlation".

Scan shift simulation
---------------------

``scripts/scan_shift_part.py`` checks the four chains on a gate-level netlist. It traces each chain from
``scan_in[n]`` to ``scan_out[n]`` through the ``SCD`` inputs of the scan registers and any buffers or delay cells
between them, and fails if a chain splits, loops or ends early, or if the chains do not hold every scan register.
Then it shifts a pattern through all four chains at once in Icarus Verilog, with ``scan_en``, ``test_mode`` and
``rst_n`` high and ``clk`` at 40 ns: ``0011010`` and then random bits, one chain length plus 71 bits a chain. Every
scan output must repeat its input exactly one chain length later, and an unknown output counts as a miss. The
cells are simulated from models that Yosys writes from the kit's typical Liberty, in which every register updates
by a non-blocking assignment, so that the clock tree's zero-delay buffers cannot race the data. The clock gate
(``sg13g2_slgcp_1``), which Yosys leaves out, has its own latch model in the script, and the banks take the kit's
functional model.

On the final netlist all four chains hold 428 registers, and 499 bits came out of each exactly 428 cycles after
they went in. The script failed, with status 1, on two copies of that netlist: with the scan enable of one register
of chain 1 tied low (499 output bits differed), and with the scan input of another cut (the trace stopped after
406 registers).

Sign-off
--------

``make part-signoff`` runs ``signoff run signoff/ase_part.toml`` on the final database and GDS after the two
scripts above. The partition is tested in the top's testbench as ``dut.u_part0``, so the configuration also
names the top's factor SRAM as a macro. Items that still fail are listed with their figures and causes in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Build ``rel_5``
   * - Setup slack, slow corner, ``func``
     - at least 0 ns
     - 0.968 ns
   * - Setup slack, slow corner, ``shift``
     - at least 0 ns
     - 18.21 ns
   * - Hold slack, fast corner, both modes
     - at least 0 ns
     - 0.036 ns
   * - Clock skew, clock slew at typical
     - within the command's limits
     - 0.283 ns, 114 ps
   * - Static IR drop
     - at most 1.0%
     - 0.09% (1.08 mV)
   * - DRC, LVS, antennas, router markers
     - none
     - none
   * - Cell area, utilization over the core with the banks
     -
     - 210,831 um2, 80.8%

The partition is signed off: build ``rel_5``'s run ended ``SIGNOFF PASS`` with 29 checks passed (frozen, rebuilt,
levels, faults and record not applicable). The endpoint part of the RC correlation target stays open in
``signoff/pending``, as does the aspect.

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

The partition's views in ``build/ase_part/views`` come from the final database with its extracted parasitics and
built tree, so their clock-to-output and setup arcs carry the partition's clock insertion delay. The slow and fast
views read the slow and fast SPEF (1.12 and 0.88 times nominal capacitance; the fast one 0.786 times up to build
``rel_15``), the typical view the nominal one. Each
corner is written in a session of its own, because with several corners loaded the fast view takes the slow
clock-to-output. The SDC's ``set_driving_cell`` is left out while they are written, because ``write_timing_model``
would count the clock port's driver into every arc.
