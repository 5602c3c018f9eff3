Top level
=========

The top (``ase_top``) is synthesized in OpenROAD-flow-scripts with ``ase_part`` as a black box, and then
floorplanned and placed by the project's own OpenROAD stages in ``flow/ase_top/``. The four partitions enter as
hardened blocks through the abstract LEF and the slow and fast Liberty views that the partition's flow writes
(see :doc:`flow`). Every stage reads the database of the stage before it, runs from the project's root with four
threads, and writes its database only when it has succeeded.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Result
   * - ``make top-synth``
     - ORFS synthesis at the slow corner, ABC area script, ABC buffers removed at the floorplan; memories mapped
       to flip-flops word by word, every flip-flop kept and no state recoding (``flow/ase_top/synth_registers.tcl``,
       ``SYNTH_ARGS = -nofsm``), so that the netlist keeps the RTL's registers and the ``rtl`` comparison can pair
       them (49,360 logic cells in build ``rel_5``)
     - ``build/ase_top/synth/1_synth.v`` and ``.odb``, cell count in ``reports/synth_cells.rpt``
   * - ``make top-floorplan``
     - die, partitions, SRAMs, keep-outs, pins, scan registers, power grid
     - ``build/ase_top/2_floorplan.odb``
   * - ``make top-place``
     - timing-driven global placement, scan stitching, repair at the slow corner, legalization, stage checks
     - ``build/ase_top/3_place.odb``, ``.def`` and ``.v``, paths in ``reports/``
   * - ``make top-check``
     - ``scripts/check_floorplan_top.py`` on the placed database
     - a pass or fail line for every target
   * - ``make top-early``
     - ``signoff run signoff/ase_top.toml --early`` on the placed database
     - the sign-off command's verdict
   * - ``make top-cts``, ``top-global-route``, ``top-route``
     - clock tree with its repair, global route with repair and antennas, detailed route
     - ``4_cts.odb``, ``5_global_route.odb``, ``6_route.odb`` and its extraction
   * - ``make top-eco``, ``top-finish``
     - two ECO rounds on the extraction and a third where the second's extraction misses, then extraction at
       three corners and the GDS
     - ``6_eco.odb``, ``6_eco2.odb``, ``6_eco3.odb``, ``final/6_final.odb``, ``.gds``, ``.v`` and SPEF
   * - ``make top-views``
     - LEF and Liberty views at slow, typical and fast, one corner a session
     - ``build/ase_top/views/``
   * - ``make top-signoff``
     - ``signoff run signoff/ase_top.toml`` on the finished top, then ``top-ir-split``
     - the verdict in ``build/signoff/ase_top``, and the IR split of both levels
   * - ``make top-checks``
     - ``top-check``, ``top-cells``, ``top-scan-shift``, ``top-flat-timing``, ``top-tm2-spacing``, ``top-rc``,
       ``top-margins``, ``top-view-check`` and ``top-antenna-strict``
     - a pass or fail line from each script

The partition views are taken from ``ASE_PART_LEF``, ``ASE_PART_SLOW_LIB`` and ``ASE_PART_FAST_LIB``, by default
``build/ase_part/views/ase_part.lef``, ``ase_part_slow.lib`` and ``ase_part_fast.lib``. Each timing view must be
written in a session with one corner loaded.

The top's own views are written the same way, one corner a session and without the SDC's driving cells.
``write_timing_model`` finds the earliest and latest sink of ``clk`` with the partitions' insertion delay counted,
but writes only the delay to the partition's clock pin, so ``flow/ase_top/views.tcl`` writes the clock tree paths
again from ``report_clock_latency -include_internal_latency``. On build ``rel_1`` this moved the minimum for ``clk``
from 0.485 to 1.105 ns at the fast corner and from 1.117 to 2.509 ns at the slow corner. ``scripts/check_views.tcl``
reads the insertion delay the same way, so it cannot catch an error of that report. Flat timing of both netlists
reads the earliest sink (an SRAM clock pin inside ``u_part3``) 41 ps later at the fast corner and 113 ps later at
the slow corner, because a partition's view gives its tree as one figure, taken without the slew at its clock pin.

Die
---

The die is derived from its parts. The partition's size is read from its LEF (1,638.72 by 623.7 um for the
current partition), and every edge is snapped to the site grid across (0.48 um) and to the row grid down
(3.78 um), so that the partitions' Metal3 pins fall on the top's tracks. The width follows from the parts. The
height follows from the 1.5:1 outline, and the north band takes what is left above the partitions, which must be
at least its rows.

.. list-table:: Across (west to east)
   :header-rows: 1

   * - Part
     - Width (um)
     - Reason
   * - Core margin
     - 10.08
     - 21 sites. The grid has no core ring, so the margin only keeps the rows off the die edge.
   * - West partitions
     - 1,638.72
     - Partition width, two capture banks side by side.
   * - Spine
     - 200.16
     - About 480 signals run along the spine on Metal2 and Metal4. After the global router's adjustments
       (0.65 on Metal2, 0.15 on Metal4) those layers offer (1 - 0.65) / 0.48 + (1 - 0.15) / 0.48 = 2.5 tracks
       per um, so 480 signals need 192 um. The east column's origin is snapped up to the site grid.
   * - East partitions
     - 1,638.72
     -
   * - Core margin
     - 10.08
     -
   * - Die
     - 3,497.76
     -

.. list-table:: Down (south to north)
   :header-rows: 1

   * - Part
     - Height (um)
     - Reason
   * - Core margin
     - 11.34
     - Three rows.
   * - South partitions
     - 623.7
     - Partition height, from its 52% utilization.
   * - Plain channel
     - 22.68
     - Six rows, the least row multiple over the two partition halos (10 um each). No cell is placed there. The
       limit is 40 um.
   * - North partitions
     - 623.7
     -
   * - North band
     - 1,039.5
     - The rest of the 1.5:1 outline, below.
   * - Core margin
     - 11.34
     -
   * - Die
     - 2,332.26
     - 3,497.76 / 1.5, snapped up to the row grid. The aspect is 1.500, long side north.

The north band holds, from north to south:

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
     - Contents
   * - Pin register strip
     - 100
     - The 582 sample bus and stream registers under their pins. As scan registers (about 64 um2 each) they fill
       about 11 um of the 3,480 um edge at full density and about 22 um at half, and the banks' 10 um halo
       comes on top. The banks obstruct Metal1 to Metal4, so every bit that crosses a bank row runs on Metal5
       over it or on Metal3 and Metal5 in this strip. At 40 um, global routing overflowed across banks 0 and 1
       (22,250 overflowed edges, 17,000 of them over the banks, run ``top_route_strip``).
   * - Image banks 0 and 1
     - 191.34
     - R0, pins south, either side of the spine column.
   * - Top logic
     - 200
     - The read and write registers against the pin edges of all three image banks, and the combiner and delay
       generator between them. The combine reaches each bank row over half the strip.
   * - Image bank 2 and factor SRAM
     - 191.34
     - MX, pins north, bank 2 west and the factor SRAM east of the spine column.
   * - Lower top logic
     - 356.82
     - The rest of the band, at least 20 um for the halos of bank 2 and of the north partitions. It joins the
       head of the spine and holds most of the post-processing.

The synthesized top has about three times the first plan's 17,000 logic cells (the plan is now 49,000, see the
specification's size table), and its standard cells fill
about 30% of the rows in the band and the spine at placement. A band cut down to its rows (about 653 um) would
raise that to about 52% and give a die of 3,498 by 1,945 um, 1.8:1.

Every SRAM keeps 10 um (its halo) from the spine column, so the column above the spine is free of SRAMs through the
whole band and is 220 um wide there. Placement is guided only by the pins and the macros, without fences. The
register port then lies at the band's west end, beside its pins, and the combiner, the delay generator and the
boundary registers at the head of the spine. The spline, normals and stream units lie east of the spine, beside
the factor SRAM and the stream pins, but the envelope filter, the largest unit, spreads west of the spine
beside image bank 2. ``scripts/check_floorplan_top.py`` prints where each unit's registers lie.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_part0``
     - north row, west column
     - MY, pins east
   * - ``u_part1``
     - north row, east column
     - R0, pins west
   * - ``u_part2``
     - south row, west column
     - MY, pins east
   * - ``u_part3``
     - south row, east column
     - R0, pins west
   * - image banks 0, 1
     - below the pin register strip
     - R0
   * - image bank 2, factor SRAM
     - below the top logic strip
     - MX

The south partitions are flush with the core's south, west and east edges. The delay chain and the scan chains
both run ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``, each hop through the spine. Instances are found by
query: the partitions by their master and their names ``u_part0`` to ``u_part3``, the image banks as the
512x64 SRAMs in name order, and the factor SRAM as the only 64x64 SRAM.

Keep-outs are a 10 um halo around every macro, cut from the rows and covered by a hard placement blockage, and
a hard blockage over the plain channel in both columns. The spine between the partitions is a top logic region.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - North, west to east
     - Metal4
     - ``smp_valid``, ``smp_first``, ``smp_ready``, then the channel bytes in the order 0, 16, 32, 48, 1, 17, 33,
       49 and so on to 63, bit 0 first, then ``srf_valid``, ``srf_ready``, ``srf_last``, ``srf_data[0]`` to
       ``srf_data[63]``
   * - North, above the spine
     - Metal4
     - ``clk``, ``rst_n``, in a 24 um gap that splits the row above into two equal halves
   * - West, south to north, beside the band
     - Metal3
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, at 5.04 um
   * - South, at the foot of the spine
     - Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[4]``, ``scan_out[0]`` to ``[4]``, at 4.8 um

The north pins share one pitch, the largest multiple of the site width that fits each half, which is 5.76 um
with the partitions at their planned width.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer
     - Straps
   * - Top region
     - Metal1
     - rails, 0.44 um
   * -
     - TopMetal1
     - vertical, 2.2 um wide at a 37.8 um pitch, joined to the rails by stacked vias
   * -
     - TopMetal2
     - horizontal over the whole die, 8 um wide, 12 um between VDD and VSS, 60 um pitch; these are the top's
       supply pins
   * - Each SRAM
     - Metal5
     - horizontal, 2 um wide at a 20.16 um pitch, across the upright Metal4 supply pins (``VDD!``,
       ``VDDARRAY!``, ``VSS!``) and up to TopMetal1
   * - Each partition
     - none
     - TopMetal1 to TopMetal2 vias only, onto the partition's TopMetal1 supply pins

TopMetal2 lines wider than 5 um must keep 5 um from a neighbour that runs beside them for over 50 um (the kit's
TM2.bR). With 8 um lines the closest gap is 12 um. The top's own Metal5 lies only over the SRAMs: Metal5 straps
over the standard cells would run parallel to the Metal1 rails, which pdngen cannot join, and would take the
Metal5 tracks on which the sample bits cross the band. The partition's abstract must obstruct every layer that
the partition uses, as ORFS writes it (``write_abstract_lef -bloat_occupied_layers``), so that the top's
TopMetal1 straps stop at the partitions. The static drop budget is 2.0% in the top and 1.0%
inside a partition.

Constraints and clocking
------------------------

The constraints are written by mode, ``constraints/ase_top_func.sdc`` and ``constraints/ase_top_shift.sdc``,
grouped by clock and interface. Port budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off command's ``sdc.tcl``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``core_clk`` on ``clk``
     - 8.333 ns
     - 40 ns
   * - ``reg_clk`` on ``reg_clk``
     - 40 ns
     - 40 ns
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
   * - Sample bus, in and out
     - 3.75 ns
     - 16 ns
   * - Surface stream, in and out
     - 3.3 ns
     - 16 ns
   * - Register port, in and out
     - 20 ns
     - 16 ns
   * - Scan ports
     - 3.333 ns on ``core_clk``, 16 ns on ``reg_clk``
     - 16 ns

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns. Cells and nets are derated by 5% early and late.
Every input is driven by ``sg13g2_buf_4``, every output loads 15 fF, and every minimum delay is 0 ns. The SRAM
views give the data outputs a capacitance limit of 6.4e-14 pF, which is 64 fF written in farads, so the SDC holds
those pins to 64 fF and the flow reads Liberty copies with the limit in picofarads.

The exceptions are bounds and one multicycle path:

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - From ``rst_n``
     - 4.167 ns in ``func``, 24 ns in ``shift``, no hold check
     - Asynchronous assertion. In ``func`` it reaches only the two reset synchronizers that it feeds (one in
       each domain), in ``shift`` every register of both domains through the test bypass.
   * - From ``reg_rst_n``
     - 20 ns in ``func``, 24 ns in ``shift``, no hold check
     - As above, in the ``reg_clk`` domain.
   * - Between ``core_clk`` and ``reg_clk``, both ways
     - 8.333 ns, no hold check
     - The register port's held data settle at least two destination cycles before they are sampled.
   * - From the envelope filter's Booth digits (``u_post.digits_*``) to its product rows, ``func``
     - two core periods for setup, hold at the launching edge
     - The digits are loaded only when an envelope pass starts, and the pair stage is empty in the next cycle,
       so no valid product is taken one cycle after a load. An assertion in ``ase_envelope`` checks this in
       every bench run, and the bench fails when the assertion is inverted. The path is up to 52 gates deep.

The released core reset reaches the partitions' ``rst_n`` pins straight from the synchronizer and its test
bypass, and its release is timed by the recovery and removal checks in the partitions' views.

The flow itself reads ``flow/ase_top/flow.sdc``, which is the ``func`` file with ``scan_en`` left free at a 0 ns
input delay, so that placement and repair see the shift paths beside the functional ones. ``test_mode`` stays at
0, because freed it would put every register's reset under the 4.167 ns bound of ``rst_n``.

``core_clk`` enters above the spine. The tree is built after placement by ``flow/ase_top/cts.tcl`` with clusters
of at most eight sinks, and the partitions' views give their own insertion delay (1.39 to 1.81 ns at the slow
corner), so their clock pins are reached that much ahead of the top's registers.

Every stage before global routing times the clock on the placement estimate, and the platform's clock wire (2.49
ohm and 0.145 fF a um) does not match the top's extraction, which gives about 0.44 ohm and 0.21 fF a um on Metal4
and Metal5. On build ``rel_9``'s tree database, timed against its own routed extraction, the platform's wire put
the register trunk (the delay chain down the spine) 0.23 ns early and the compact gated trunk 0.08 to 0.18 ns
late, so the north band, balanced to the mean, came out 0.45 to 0.50 ns after it. The top therefore gives the
placement estimate of clock nets the layer table's Metal4 and Metal5 values (0.439 ohm and 0.208 fF a um,
``top_open`` in ``flow/ase_top/setup.tcl``). On the same database the port registers' offsets from the mean then
read within 0.16 ns of extraction, against 0.36 ns, and the estimated port skew is 0.626 ns against 0.624 ns
extracted (``runs/top_clock_tree.rst``, "Clock wire estimate"). The tree builder reads the same wire.

The north band, between the upper bank row and the die's top edge, holds the sample registers, and most of them
are on port paths, which sign-off holds within 0.5 ns of the mean clock arrival. Built as part of the register
tree, their branches came from buffers south of the bank row. The router took those wires round the banks
(1.9 mm of wire for a span of 0.5 mm, 0.40 pF against 0.20 pF estimated at placement), and in build ``rel_3`` the
band's port registers extracted 0.5 to 0.9 ns after the mean, while the tree stage had estimated at most 0.36 ns.
Before the builder runs, every register in the band that hangs on ``clk`` directly moves to a net of its own
(``north_clk``) behind a root buffer at the top of the spine column, and every clock gate whose registers lie
mostly in the band moves beside that root (the sample registers' gate). The builder then gives each its own tree
inside the band, so that no branch crosses a bank. After the builder, each of these roots takes its clock from the
latest ungated tree net within 800 um whose wire can run past the macros and that brings its registers' mean
arrival no later than 0.03 ns after the mean over all registers, and tree buffers in front of the root make up the
rest.

Two more scripted steps follow. Each SRAM's clock pin moves up its delay chain until it is 0.25 ns ahead of its
read registers, and tree buffers go in front of every clock gate whose branch is more than 0.1 ns early against
the median register. A gate in the north band is brought to the mean instead, since its registers are on port
paths and the median lies 0.2 to 0.4 ns after the mean.

The last step gives each partition's clock pin a driver of its own. The pin loads 0.242 pF in the partition's view,
and the builder treats it as one more leaf sink: in build ``rel_4`` one ``sg13g2_buf_8`` drove ``u_part2/clk`` and
``u_part3/clk`` through 0.29 pF of wire at 0.70 ns of slew, and the tree stage estimates 1.16 to 1.58 ns at three
of the four pins before they get drivers (build ``rel_6``). The partition is signed off with its ``clk`` port driven by a
``sg13g2_buf_4`` (``constraints/ase_part_ports.sdc``), and its view gives its own tree as one latency whatever the
slew at the pin, so the top's timing could not see the slow edge; only flat timing, which times the partition's
own tree, did. A ``sg13g2_buf_16`` now stands just outside the halo beside each pin and drives it alone. The
driver moves the pin's clock by up to 0.13 ns either way, so the pin is brought back to the arrival that the
builder gave it, on which the balance between the partitions and the top's registers rests: a pin left late takes
its driver's input from the tree net one level up (never past eight sinks), and a pin left early gets tree
buffers in front of its driver, one at a time, until it is within 0.05 ns. The step comes after every other change
to the tree, and the four drivers go in before any pin is balanced, in rounds until none changes, because taking a
pin's load off a leaf that also feeds another pin's branch moves that pin too (``u_part1/clk`` by 0.33 ns when
``u_part3/clk`` got its driver, on build ``rel_5``'s placement). The targets are all timed before the first driver
goes in. In build ``rel_6`` two rounds balanced the pins: their slew fell from 0.18 to 1.58 ns to 0.117 ns at the
slow corner, and their arrivals ended -0.031 to +0.047 ns from the builder's, with one to five tree buffers a pin.

``flow/ase_top/cts_repair.tcl`` then delays early leaves whose registers miss setup and have time to spare on the
paths they launch (never a register on a port path), and sizes up leaf buffers whose sinks see over 0.22 ns of
slew at the slow corner. ``reg_clk`` gets its own small tree at the band's west end.

The core clock's arrivals at the top's registers therefore spread widely, and sign-off reports that spread as
``clock_skew_ns`` (1.807 ns in build ``rel_12``), a figure without a limit. Read on ``rel_12``'s final database with
the flow's slow-corner extraction (OpenSTA, ``arrival_max_rise`` at every register clock pin), the 7,463 registers
of ``core_clk`` arrive from 3.235 ns (the delay generator's registers behind their clock gate) to 5.132 ns (the
post-processor's memory-write registers, behind leaves that ``cts_repair.tcl`` delayed for setup), with a mean of
4.154 ns and 98% of them between 3.430 and 4.968 ns. The spread is the clock gates' branches, balanced by their
mean only, and the leaves delayed on purpose; setup and hold, which are what the spread costs, pass sign-off at every
corner. ``report_clock_skew`` reads 3.476 ns at the slow corner, between ``u_boundary2.part_cap_data[39]`` (4.880 ns)
and ``u_part2/clk`` (1.654 ns), because a partition's clock pin is a sink whose own tree lies inside its timing
view's arcs.

Clock-tree, global-route and extracted figures of each run stand in ``runs/runs.csv``. The top's stage guard
bands are given in "Stage margins".

Scan
----

Flip-flops become scan registers at the floorplan, before the power grid, and are stitched after global
placement. Each clock domain's registers are ordered along a serpentine over 100 um tiles. The ``core_clk``
registers are cut into four equal segments, and chain ``k`` runs from ``scan_in[k]`` through segment ``k``, then
``u_part0.scan_in[k]`` to ``u_part0.scan_out[k]``, then ``u_part1``, ``u_part2`` and ``u_part3``, to
``scan_out[k]``. Chain 4 holds the ``reg_clk`` registers. A segment never ends on the first stage of a
synchronizer. Every shift enable and every clock gate's test enable comes from ``scan_en``.

Placement
---------

Placement is timing-driven at the slow corner, with OCV, uncertainty and the scan paths in. Design repair runs
with 20% slew and capacitance margins. Setup repair runs three times, each followed by legalization, the last
round by sizing only, because legalizing the repaired cells has cost from 0.5 to 2 ns of setup. The placement
guard band is -0.42 ns of worst setup slack. The stage writes the slack against the band to
``reports/place_slack.rpt`` and the 100 worst endpoints, with their startpoints and logic depth, to
``reports/place_worst_endpoints.rpt``. A miss of the band is reported but leaves the database in place for the
later stages. The stage fails on any of these:

* a name in the SDC that matches nothing;
* any finding of ``check_setup`` other than the two reset inputs, which have no input delay by design;
* a port that drives or is driven by logic but lies on no timed path;
* an exception that matches no path;
* a macro outside the core, off the manufacturing grid, not fixed, or overlapping another;
* a supply pin without a net, or a grid that ``check_power_grid`` finds broken.

``scripts/check_floorplan_top.py`` then holds the placed database and the flow's settings to the targets above:
die size and aspect, the partition array, spine and channel, the band and its SRAMs, keep-outs, pin edges, order
and layers, the routing layers, the TopMetal2 spacing rule and the five chains, traced through any buffers.

TopMetal2 spacing and IR split
------------------------------

Only the top draws TopMetal2, so the spacing rule is measured on the top alone. The rule is TM2.bR of the
SG13G2 Layout Rules (section 5.25, TopMetal2): the minimum space of TopMetal2 lines is 5.00 um if at least one
line is wider than 5.0 um and the parallel run is more than 50.0 um. It is not checked within inductor (IND)
regions. Supply straps and rings are lines like any other. The kit's KLayout deck, run with its recommended rules
on the test layouts below, marks TM2.bR only between a wide and a narrow line, and not between two wide lines,
across a notch or between a ring and a strap, so the rule is measured by ``scripts/check_tm2_spacing.py``.

The script reads a GDS with the KLayout module (layer 134/0, with layer 27/0 as IND) or an OpenROAD database
under ``openroad -python``. From a database it takes every TopMetal2 shape of the supply wires and their vias,
of signal wires, of block pins, and of the macros' pins and obstructions. The shapes are merged, and the parts
wider than 5 um are found by shrinking by 2.5 um and growing back. From every edge of a wide part that borders
space, the script looks outward to the nearest facing edges of any TopMetal2 shape, each of which hides the
edges behind it. A facing pair whose common projection is longer than 50 um is a violation when its gap is below
5 um. Every edge must be horizontal or vertical.

.. list-table::
   :header-rows: 1

   * - Input
     - Command
   * - Final GDS
     - ``python3 scripts/check_tm2_spacing.py build/ase_top/final/6_final.gds``
   * - Placed or routed database
     - ``openroad -python -exit scripts/check_tm2_spacing.py build/ase_top/3_place.odb``

The script prints the number of shapes by source, the merged lines and the wide ones, the facing pairs checked,
the closest gap over a run of more than 50 um, and every violation with its gap, its run and the space between
the two lines as a box in um. It exits with status 1 on a violation, on a layout without TopMetal2 and on any
error.

``tests/tm2_spacing/run.py`` draws these layouts at run time into ``build/layout_checks/tm2_spacing`` and
requires the outcome given. Lines are 8 um wide unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Layout
     - Outcome
   * - ``wide_gap_4``, ``vertical_gap_4``
     - two lines 4 um apart over 60 um, horizontal and vertical
     - one violation, gap 4 um over 60 um
   * - ``wide_gap_5``, ``wide_gap_6``
     - the same lines 5 um and 6 um apart
     - pass
   * - ``width_5``
     - two lines exactly 5 um wide, 4 um apart over 100 um
     - pass
   * - ``one_wide``
     - an 8 um and a 2 um line, 4 um apart over 60 um
     - one violation
   * - ``run_50``
     - two lines 4 um apart, side by side for exactly 50 um
     - pass
   * - ``ring_and_strap``
     - a ring of 200 by 200 um and a strap inside it, 4 um from the ring over 160 um
     - one violation
   * - ``notch``
     - one U-shaped line whose arms are 3 um apart over 80 um
     - one violation
   * - ``inductor``
     - ``wide_gap_4`` inside an IND region
     - pass
   * - ``no_topmetal2``
     - a Metal1 shape only
     - fail, no TopMetal2 shapes
   * - ``odb_gap_4``, ``odb_gap_6``
     - a database with VDD and VSS straps 4 um and 6 um apart over 60 um
     - one violation, pass

The static drop is shared as 1.0% of the supply inside a partition and 2.0% in the top, because a cell in a
partition sees both drops. In the top's sign-off run each partition draws the power of its own run, so the top's
figure covers the grid down to the partitions and the partition's figure the rest. ``scripts/ir_split.py`` takes
the output folders of the two levels' full sign-off runs. From each ``report.json`` it reads the worst drop of
every supply net, which is the item ``drop/NET`` of the check ``ir``. It holds each level to its share and the
sum to 3.0%, and exits with status 1 on a miss, on a missing run, check, rail or figure, and when both folders
hold runs of one design.

.. code-block:: sh

   python3 scripts/ir_split.py --partition build/signoff/ase_part --top build/signoff/ase_top

``tests/ir_split/run.py`` runs the script on the small reports in ``tests/cases/ir_split``. Good figures on both levels pass, and
each of these fails: a top drop of 2.31% on VDD, a partition drop of 1.12% on VDD, a top folder without a run,
a top run without VSS, an unparsable VDD figure, a top run without the check ``ir``, and the partition's run given
as both levels.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Input
     - Figures
     - Outcome
   * - TM2.bR
     - ``build/ase_top/3_place.odb``
     - 5,435 shapes (77 supply wires, 77 block pins, 5,281 via enclosures), 77 lines, all wider than 5 um, 76
       facing pairs, closest 12.000 um
     - pass
   * - TM2.bR
     - ``build/ase_top/final/6_final.gds``, build ``rel_5``
     - 5,435 shapes merged to 5,271, 77 lines wider than 5 um, 5,178 facing pairs, 76 side by side for over
       50 um, closest 12.000 um
     - pass
   * - IR split, VDD
     - sign-off runs of the partition and of the top (run ``top_route_pipelined``)
     - partition 0.090%, top 0.061%, together 0.152%
     - pass
   * - IR split, VSS
     - as above
     - partition 0.078%, top 0.078%, together 0.156%
     - pass

Clock-pin slew
~~~~~~~~~~~~~~

Neither level's SDC limits slew on clock paths (no ``set_max_transition -clock_path``), so the project measures
no clock-pin slew of its own. The sign-off command reads clock-pin slew at the typical corner against 150 ps; the
flow has no typical corner, and the ECO repairs register clock pins from 0.18 ns at the slow corner (see "Routing
and finishing").

Routing and finishing
---------------------

Global routing keeps more of each layer than the partition (adjustments 0.4, 0.4, 0.05 and 0.05 on Metal2 to
Metal5), because the SRAMs obstruct Metal1 to Metal4 and every net that crosses a bank row runs over it on Metal5 or
around it. Wire capacitance for the estimates is the top's own fit to the extraction of its first routed run, scaled
a layer by the extraction of run ``top_route_repaired`` (``flow/ase_top/layer_rc.tcl``; Metal4 by 1.57) up to build
``rel_3``. Since then the table is the non-negative least-squares fit of ``scripts/rc_correlation.py`` to an
extraction of the routed top (resistance, capacitance and via resistance a layer): first of the top of 25 December
2026, and from commit 203b44a of build ``rel_5``'s and from commit 7f3516b of ``rel_15``'s, see "RC correlation" below. Before routing, a diode goes beside
each partition input and beside each top gate that a partition drives, since the partition's abstract carries no
antenna areas, and one in front of each SRAM input, just outside the bank's keep-out (``ase_sram_input_diodes`` in
``flow/common/antenna.tcl``; 664 and 557 diodes in build ``rel_10``). Sign-off's antenna check and the kit's deck pass a gate whose diode only a higher metal joins. ``make
top-antenna-strict`` (``scripts/antenna_strict.py``, in ``top-checks``; see "Routing" in the implementation flow
chapter) reads the top's GDS with a stricter copy of the kit's antenna deck, which counts no such diode; at the top
it takes about 20 minutes. On build ``rel_6``'s GDS (run by hand with the same deck, before the target existed) six
gates read a cumulative ratio over the rule's 200 on Metal1 to Metal3, all of them SRAM input gates inside the
banks: four in the top's image banks (200.9 to 207.4) and two in the partition's capture banks (200.6 and 205.1, the
same in the partition's own GDS). The four at the top are on two nets: ``net17014`` (``A_DIN[39]`` and ``A_DIN[55]``
of image bank 1), which the flow's antenna check passed without a diode, and ``net16967`` (``A_DIN[9]`` of banks 0
and 2), whose two diodes the strict deck does not count, since only a higher metal joins them. The bank's abstract
gives each input its gate area (0.20085 um2 on Metal2), so the difference lies in how the two checkers count metal
and diodes; it was not traced further. Release 1.1 keeps them. Release 1.2 puts the diodes in front of the SRAM
inputs at both levels, and the strict check passes on the GDS of both levels of builds ``rel_9`` and ``rel_10``.
From commit 63080a9 the SRAMs' clock pins get a diode too, and the diodes go back onto their own pins' nets after
repair (see "Routing" in the implementation flow chapter: build ``rel_13`` failed the check on a partition bank's
clock pin). Before repair, the registers whose logic lies across a bank row move beside it, by the ECO's rule
(``flow/ase_top/relocate.tcl``). A leaf buffer that a move leaves without loads is removed,
with any buffer above it so left, since such a buffer drives a pin that no route guide visits, and detailed
routing stopped on it (DRT-0222, first attempt of run ``top_gr_sized_band``); keeping the last register on its leaf
instead (commit 63080a9, build ``rel_14``) kept a register whose leaf also clocks a clock gate, and left global
route at -0.738 ns on it. Repair after global routing buffers
every switching port, holds the SRAMs' read data to 40 fF, sizes each buffer in front of SRAM inputs by the span of
its net (``top_size_sram_drivers``: at least ``sg13g2_buf_8`` over 300 um, ``sg13g2_buf_16`` over 600 um, 141
buffers on ``rel_13``'s tree database), repairs setup to the global-route band of +0.10 ns (see "Stage margins")
and then hold with a 0.15 ns margin, and routes the repaired netlist again in full, because the incremental router
stopped on GRT-0228. Hold buffers are kept
out of setup repair there. Electrical repair may size a hold buffer up to drive its wire (four to ``sg13g2_buf_4``
in build ``rel_3``, at global route and in the ECO), and ``hold.list`` does not name that cell, so each such buffer
goes back to the cell it had and drives a buffer of the size that repair chose, which takes over its loads
(``top_restore_hold_cells`` in ``flow/ase_top/setup.tcl``). Detailed routing runs at eight threads, followed by the
partition's antenna rounds: a diode beside every pin within 20% of its ratio by the router's check, and the nets
that gained one routed again (``ase_route_antennas`` in ``flow/common/antenna.tcl``).

The port budgets count from the mean clock arrival, which the SDC measures when it is read. Every stage after the
tree therefore reads the SDC again once the tree's wires have parasitics (``top_read_budgets`` in
``flow/ase_top/setup.tcl``). Read only before, the budgets were up to 0.46 ns off and left input hold misses that
sign-off found.

``flow/ase_top/eco.tcl`` (``make top-eco``) repairs the routed top on its own extraction, which
``flow/ase_top/extract.tcl`` writes for both corners in a session of its own. Extraction in the ECO's session
drops the router's patches from the wires, and the router then read the whole top back as unrouted (619,390
violations in its first pass). The slow corner's file holds 1.12 times the kit's nominal capacitance and the fast
corner's 0.88 times. Each ``adjust_rc`` scales the extraction as it came, not the file written before, so up to
build ``rel_15`` the fast file, written with the factor 0.88 / 1.12, held 0.786 times nominal (the partition's fast
file and fast timing view too). On ``rel_15``'s worst hold path the ECO then read +0.022 ns where sign-off, whose
fast corner has about 0.88 times nominal, read -0.022 ns: the capture branch runs over a 0.25 pF and a 0.40 pF tree
net. The ECO reads the budgets again on the extracted tree. It first sizes up each clock
driver whose register sinks see more than 0.18 ns of slew at the slow corner, gives a register its own leaf
buffer where the driver is already the largest, sizes up the leaf drivers of port registers more than 0.42 ns
after the mean arrival, and moves the clock pin of each port register still more than 0.45 ns after the mean to an
ungated tree net within 150 um that brings it no later than 0.3 ns after the mean (at most three registers a net,
none past eight sinks, and only where the register's data keeps 0.2 ns of setup beyond the earlier clock). The slew
limit was 0.19 ns up to build ``rel_15``, where ``u_post.memory_write_data[36]``, at the end of a 0.21 pF net from
a ``sg13g2_buf_16``, read 0.190 ns on the first round's extraction, 0.197 ns at the end and 158 ps at typical in
sign-off: where the wire sets the slew, typical is about 1.25 times below the slow corner, not 1.3. On build
``rel_4``'s routed top, the register tree outside the north band extracted 0.3 ns later against the mean than the
tree stage had estimated, and four port registers on it came 0.50 to 0.53 ns late. The late port registers that no
earlier net within 150 um serves get a tree buffer (``sg13g2_buf_8``) of their own, one for the late registers of
a leaf, fed from the lowest net up their own clock path that brings them no more than 0.25 ns after the mean; the
walk climbs buffers only, so the registers stay behind every gate they were behind, and the net keeps at most eight
sinks, lies within 600 um and leaves the registers' data 0.2 ns of setup beyond the clock gained. In build
``rel_15`` three of ``u_sample``'s port registers (``smp_ready``, ``first_q``, ``valid_q``) sat west of the image
banks at the end of a register-tree branch that ran north and back south, 0.774 ns after the mean in sign-off,
with no earlier net within 150 um; on its routed top (run ``t16``) the taps came from a net 514 um away, 0.658 ns
earlier. The buffer stands beside that net's pin nearest the registers and drives the long wire on its own net,
as in run ``t18``; placed beside the registers, as in builds ``rel_16`` and ``rel_17``, it hung the 514 um on the
branch's trunk, and the reset synchronizer further down the branch came 0.13 ns later than the
global-route estimate had it, two of ``rel_17``'s five RC endpoint misses (run ``t18`` in
``runs/top_closure.rst``). A port register more than 0.45 ns before the mean takes its clock through leaf buffers of its own,
one for each 0.1 ns by which it is more than 0.3 ns early and at most four, where its output paths keep 0.2 ns of
setup slack beyond that; in run ``t16`` ``u_delay.sqrt_arg[3]``, 0.566 ns before the mean, was the one miss left.
(Build ``rel_3``'s ECO also fed
whole leaves from earlier nets of the tree. The new loads
made the sources' other leaves later, up to 0.845 ns past the mean against 0.556 ns before, so that step was
removed once the north band got its own tree.) Each SRAM read-data buffer that repair placed more than 40 um away
moves to beside its pin, and a register loaded straight from a read pin more than 120 um away gets a buffer there
(image bank 0's ``A_DOUT[4]`` read 72.7 fF against 64 fF in ``rel_3``, its register 267 um along the bank's edge). A register on a setup miss whose data comes from logic more than 150 um away moves beside that logic and
takes the latest leaf of its own clock branch within 150 um, provided its output paths keep 0.3 ns after the
clock change and 0.5 ns for the crossing. In build ``rel_2t`` the placer had put the envelope's multiplier north of
image bank 0 and its product registers south of it, and the multiplier's last net detoured round the bank
(0.31 pF, -0.641 ns extracted), which sizing could not repair (-0.529 ns after two rounds). Registers on port paths
are never moved this way, nor given the later clock below, since the port budgets count from the mean arrival.
From commit 63080a9 the same rule also runs at global route, before repair and the estimate (see above; runs
``top_gr_relocate`` and ``rel_13`` in ``runs/top_rc_correlation.rst``).
It then repairs slew (20% margin, as at global route, so that SRAM inputs reach 80% of their slow view's limit of
0.5952 ns), capacitance, setup (0.03 ns margin, hold buffers held) and hold (0.05 ns
margin, hold cells only). A net that the routing stage's antenna diodes alone take over the Liberty's fanout limit
of 8 is held out of the electrical repair where its pins meet the slew limit with the margin, since sign-off counts
no antenna diode against that limit: on ``rel_10`` the repair had put a buffer on each of eight such nets, one of
which added 0.19 ns to nine paths of the spline (commit 0176e66, run ``top_eco_diode_fanout`` in
``runs/top_closure.rst``). Nets that repair creates carry no parasitics in the ECO's session, so a buffer that it
puts in front of SRAM inputs over a new net whose pins span more than 300 um becomes ``sg13g2_buf_8``, and
``sg13g2_buf_16`` beyond 600 um: in build ``rel_4``'s second round, fanout repair had put a ``sg13g2_buf_4`` before
eight loads over 800 um, and its net extracted at 0.27 pF and 0.66 ns on four SRAM data pins. The ECO then puts a
delay cell in front of each endpoint that hold repair leaves, where setup
keeps twice the added delay. A setup path within 0.05 ns of its limit that runs through a long hold delay cell
gets ``sg13g2_dlygate4sd1_1`` in its place where 0.35 ns of hold slack remains. A register that is still short
of setup takes its clock through leaf buffers of its own (``sg13g2_buf_4``), one for each 0.1 ns it lacks and at
most three, where its output paths keep 0.5 ns and its data hold 0.2 ns beyond the added delay. This is useful skew
on a path that repair can no longer shorten (the relocated products of build ``rel_3`` ended the second round at
-0.124 ns on a multiplier of 35 levels, with over 5 ns to spare on their outputs). Only new, moved and resized
cells are legalized. Nets whose pins changed or moved lose
their wires, and so do the nets on partition pins and ports, because the detailed router can't read back its own
segments there from a stored database (DRT-1010). They are routed again from their guides, with antenna rounds
after. A second round runs the same script on the first round's extraction, because the first round's estimates
for the nets that it changed fell short of their extraction (reports in ``reports/eco2``). The second round's
database is extracted too, and a third round runs on it (``ASE_ECO_IF_MISSED``, reports in ``reports/eco3``) only
where setup keeps less than 0.02 ns or hold less than 0.01 ns at either corner; otherwise it writes the database
unchanged. In release 1.6 (build ``rel_24``) the first round resized 124 cells and routed 575 nets again, the
second 15 cells and 67 nets, and the third did not run (setup +0.068 ns and hold +0.055 ns at fast on the second
round's extraction), so the final reports read those figures. ``flow/ase_top/finish.tcl`` then extracts both corners at 1.12 and 0.88 times the kit's nominal
capacitance, and ``flow/ase_top/stream.py`` writes the GDS with the kit's cells, the SRAMs and the partition's own
layout merged in.

RC correlation
~~~~~~~~~~~~~~

``make top-rc`` measures the top as the partition is measured (see "RC correlation" in the implementation flow
chapter), from ``5_global_route.odb``, ``final/6_final.odb`` and ``final/6_final_slow.spef``. The ECO rounds
between global routing and the final database resize cells and route changed nets again, so nets are matched by
name. A net that the ECO created has no guides and is left out, and the script gives the count. Both figures are
taken on the estimate that global route repairs setup on and reads its band from: the router's
(``estimate_parasitics -global_routing``) with the top's layer table, ``flow/ase_top/layer_rc.tcl``, a fit to build
``rel_15``'s extraction (``runs/top_rc_correlation.rst``).

Release 1.6 (build ``rel_24``) has 10,752 signal nets over 100 um, 10,701 of them with guides (51 that the ECO
created are left out):

.. list-table::
   :header-rows: 1

   * - Layer
     - Guide length (um)
     - Routed length (um)
     - Estimate (fF)
     - Extracted (fF)
     - Error
   * - Metal2
     - 611,539
     - 624,775
     - 107,984
     - 103,719
     - +4.1%
   * - Metal3
     - 1,036,813
     - 1,076,080
     - 206,313
     - 200,495
     - +2.9%
   * - Metal4
     - 532,555
     - 544,274
     - 111,726
     - 109,519
     - +2.0%
   * - Metal5
     - 827,100
     - 814,084
     - 173,413
     - 169,022
     - +2.6%

Every layer is within 8%. The endpoints miss by far: over the 500 worst extracted endpoints, global route reads
setup 0.401 ns worse than sign-off on average and 0.813 ns worse at
``u_post.u_envelope.g_group_q[0].u_products.sum[33]``, and 137 of the 500 are within 0.25 ns. ``make top-rc`` fails on them, and the figure is open (``signoff/pending``). The
cause, traced on build ``rel_6`` (mean -0.410 ns, 366 of 500 beyond 0.25 ns): the router's estimate joins each
pin to the centre of its 7.2 um gcell and routes from centre to centre, so a net under 100 um of guides reads 1.3
to 2 times its extraction, about 0.5 fF a pin and nearly all of it on Metal2 (``make top-rc-estimates``). Two
thirds of the top's nets are that short, and a path of 30 of them gathers the difference. The per-layer figure
judges only nets over 100 um and does not see it.

``make top-merged-estimate`` (``flow/ase_top/global_route_estimate.tcl``, no part of ``make signoff``) times the
same database on a merged estimate, written by ``flow/common/estimate.tcl`` and
``scripts/merge_parasitics.py``: the placement estimate's Steiner wire, times the short-net factor of
``flow/ase_top/wire_caps.txt``, for the signal and clock nets under 100 um of guides, and the router's wire, with
the layer table and the file's layer model (a um of wire costs a base figure plus a figure times the router's use
of the gcells that the net crosses), for the longer ones. No stage repairs or sets a band on it. On ``rel_24`` it
reads 498 of the 500 endpoints within 0.25 ns (mean -0.005 ns, largest -0.447 ns at ``u_reg_port.hold_rdata[13]``). Build
``rel_21`` (commit cbcbe00) repaired global route on it instead: its top came out of routing at -0.111 ns against
``rel_20``'s -0.014 ns, and the ECO's third round stopped in ``repair_timing`` (RSZ-0074), so the flow keeps the
router's estimate. The record of both estimates over the builds is ``runs/top_rc_correlation.rst``.

Stage margins
~~~~~~~~~~~~~

The bands in use are set in the stage scripts: a floor of -0.42 ns at placement (``band_ns`` in ``place.tcl``)
and a setup margin of +0.10 ns for ``repair_timing`` in ``cts_repair.tcl`` and in ``global_route.tcl``. Placement
and the tree time on the placement estimate, global route on the router's estimate, and each band and shift is
taken on the estimate that its stage repairs on, since a band is the margin that repair works to. ``make
top-margins`` derives the bands as the partition's are derived (see "Band derivation" in the implementation flow
chapter): the shift is a stage's slack less the final extracted slack over the 500 worst extracted endpoints, and
the derived band is its 95th percentile for placement and the tree and its largest value for global route,
rounded up to 0.05 ns. The check fails if an endpoint that met the global-route band fails sign-off. The stages
write their endpoints to ``place_endpoints.txt``, ``cts_endpoints.txt`` and ``global_route_endpoints.txt``.

.. list-table:: Release 1.6 (build ``rel_24``)
   :header-rows: 1

   * - Stage
     - Band in use (ns)
     - 95th percentile / worst shift (ns)
     - Derived band (ns)
   * - Placement
     - -0.42
     - +1.006 / at least +1.729
     - +1.05
   * - Clock tree
     - +0.10
     - +0.301 / at least +0.785
     - +0.35
   * - Global route
     - +0.10
     - +0.049 / +0.144
     - +0.15

No endpoint that met the global-route band fails sign-off, so the check passes. The bands in use are chosen, not
derived, and the derivation is open (``signoff/pending``). Build ``rel_7`` repaired to bands derived from an
earlier build's shifts (+0.70, +0.45 and +0.15 ns), and they were out of reach: placement ended at +0.098 ns, the
tree at +0.097 ns and global route at -1.080 ns, on envelope multiplier paths of up to 60 logic levels, and the ECO
at -0.316 ns, against +0.029 ns with the chosen bands. The ECO repairs setup on the extraction, which is how the
top meets sign-off with global route at -0.356 ns on the router's estimate (release 1.6). The runs with other bands are in
``runs/top_closure.rst``.

Flat timing
-----------

The top's sign-off times each partition by its Liberty view, which hides the partition's registers and wires.
``scripts/flat_timing.py`` times the die as one design instead. It reads the top's netlist and the partition's
routed netlist (``build/ase_part/9_final.v``) under the four instances ``u_part0`` to ``u_part3``, reads the top's
SPEF and then the partition's SPEF once for each copy (``read_spef -path u_partN``), and times every path from
the top's registers into the partitions and back. Each mode and corner is one OpenSTA session of
``scripts/flat_timing.tcl`` with two threads, and the sessions run one after another.

.. list-table::
   :header-rows: 1

   * - Option
     - Input
     - Default
   * - ``--top-netlist``
     - netlist of ``ase_top``
     - none
   * - ``--top-spef``
     - the top's SPEF, ``{corner}`` standing for ``slow`` or ``fast``
     - none, the top's wires then being unannotated
   * - ``--part-netlist``
     - netlist of ``ase_part``
     - ``build/ase_part/9_final.v``
   * - ``--part-spef``, ``--copy-spef u_partN=FILE``
     - the partition's SPEF for every copy, or for one copy
     - ``build/ase_part/9_final_{corner}.spef``
   * - ``--sdc MODE=FILE``
     - constraints of a mode
     - ``constraints/ase_top_func.sdc`` and ``constraints/ase_top_shift.sdc``

The SPEF files must already be scaled for their corner, as the finishing stages of both levels write them. The
libraries are the kit's standard cells at 1.08 V and 125 C or 1.32 V and -40 C, and the run-time copies of the
SRAM views in ``build/common/lib``. Where no copy exists the kit's view is read, and the summary notes it. The SDC
is read with ``::clock_tree_built`` set, and every clock is propagated.

The top's SPEF must be read before the partitions' files. OpenSTA then joins each boundary net at the partition's
pin: ``cap_valid`` on the placed top carried 0.1835 pF from the top's file and 0.0042 pF inside each copy, 0.2005
pF in all. Read after them, the top's file replaces the parasitics of every boundary net, and 590 drivers were
left partly annotated. The session runs in ``sta`` rather than ``openroad``, because OpenROAD linked flat has no
instance for ``read_spef -path``, and linked with ``-hier`` it leaves the 49 output nets of each copy unannotated.

Reports
~~~~~~~

Each session writes its reports to ``build/flat_timing/MODE_CORNER/``. The driver prints one line for each mode
and corner and writes the lines to ``build/flat_timing/summary.txt``, ending with ``FLAT TIMING PASS`` or
``FLAT TIMING FAIL``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.txt``
     - worst slack, total negative slack and violating endpoints for setup and hold, the boundary figures, the
       annotation counts, the clock references of the port budgets, notes and failures
   * - ``setup_paths.rpt``, ``hold_paths.rpt``
     - the 10 worst paths of each kind, with the partition pins that they pass
   * - ``boundary_setup_paths.rpt``, ``boundary_hold_paths.rpt``
     - the 10 worst paths of each kind through a pin of a partition other than ``clk``
   * - ``boundary.rpt``
     - worst setup and hold slack through the inputs and through the outputs of each copy, with the path's ends
   * - ``annotation.rpt``, ``check_setup.rpt``
     - the drivers and loads without parasitics, and the findings of ``check_setup -verbose``
   * - ``link.log``, ``spef.log``, ``sdc.log``
     - the tool's messages while each input was read

Setup includes recovery and clock-gating checks, and hold includes removal. A path crosses a boundary when it
passes a partition's pin. That covers paths that start or end inside a partition with the other end outside, and
paths from one partition to the next.

The run exits with status 1 when any of these holds:

* an input file is missing, or a SPEF names a design other than ``ase_top`` or ``ase_part`` as expected;
* linking the netlists or reading a SPEF gives a warning;
* a driver or a load inside a partition has no parasitics, or, with the top's SPEF given, one in the top (a
  driver without loads is only counted);
* ``read_sdc`` gives a warning or an error, after which the session stops;
* ``check_setup`` finds anything but the missing input delays of ``rst_n`` and ``reg_rst_n``, which are bounded
  by ``set_max_delay`` as in placement;
* any endpoint misses setup or hold.

Without the top's SPEF every figure is marked as unannotated, and the run fails, because its hold figures mean
little. The clock tree of the top is balanced for its wires, and without them it showed 430 hold misses at the
slow corner that the same netlist with estimated wires does not have.

Constraints read flat
~~~~~~~~~~~~~~~~~~~~~

Some lines of the top's SDC match more, or mean more, when the partitions are netlists:

.. list-table::
   :header-rows: 1

   * - Constraint
     - With the partition's view
     - Flat
   * - Port budgets, ``at_mean_arrival``
     - mean clock arrival over the top's 7,077 ``core_clk`` registers
     - the same mean. Read flat, ``at_mean_arrival`` would take in the partitions' registers as well (13,941 in
       all) and move the mean from 3.887 to 3.763 ns at the slow corner and from 1.857 to 1.792 ns at the fast
       one. The budgets are the top's interface, whose port registers all lie in the top, so the script reads the
       mode's SDC through a copy that calls ``at_top_mean_arrival``, which takes the mean over the top's own
       registers only.
   * - ``set_max_capacitance`` on ``get_cells -filter "ref_name =~ RM_IHPSG13_*"``
     - the four SRAMs of the top
     - the same four in the hierarchical OpenSTA session. A netlist linked into one module (OpenROAD's
       ``link_design``) matches all 20, with the 16 capture banks, at the 64 fF that the partition's own SDC
       already sets.
   * - ``set_max_delay 24.0 -from rst_n`` in ``shift``
     - the path to each partition's ``rst_n`` pin, against its view
     - every path on to the 62 reset registers of each copy, through the partition's own reset buffers
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - held at the partition's pins. The views were written in ``func``, so in ``shift`` they time the partition
       by its functional arcs.
     - carried into the partitions, so in ``shift`` their own scan paths are timed with ``scan_en`` high

Running it
~~~~~~~~~~

On the routed top:

.. code-block:: sh

   python3 scripts/flat_timing.py --top-netlist build/ase_top/final/6_final.v \
     --top-spef 'build/ase_top/final/6_final_{corner}.spef'

``tests/flat_timing/run.py`` makes bad inputs from the real ones in ``build/flat_timing/test`` and requires each
to fail for its own fault, in ``func`` at the slow corner (about a minute in all): an SDC that names the port ``srf_redy``, the SPEF of
``u_part2`` cut after half its nets, a copy given a SPEF whose design is ``ase_top``, and a missing partition
netlist. Each case also checks that the fault of another case is absent from its run.

Results
~~~~~~~

The runs below read the routed top of build ``rel_5`` (``6_final.v`` with its slow and fast SPEF, in its own
``make signoff``) and the routed partition, whose netlist is written again from its database with the antenna
diodes kept (``make build/ase_part/9_final_diodes.v``), since its flow netlist leaves them out while its SPEF names
them.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, TNS, violating (ns)
     - Hold WNS, TNS, violating (ns)
     - Boundary setup, hold (ns)
   * - ``func``, slow
     - 0.030, 0, 0
     - 0.154, 0, 0
     - 0.841, 0.636
   * - ``func``, fast
     - 2.935, 0, 0
     - 0.017, 0, 0
     - 4.198, 0.123
   * - ``shift``, slow
     - 1.129, 0, 0
     - 0.154, 0, 0
     - 17.610, 0.636
   * - ``shift``, fast
     - 5.729, 0, 0
     - 0.017, 0, 0
     - 21.578, 0.123

Every mode and corner passes. Setup is within a picosecond of the flow's final figure (+0.029 ns), since the worst
path lies in the top. The partition boundary meets setup and hold by at least 0.123 ns. (On run
``top_route_pipelined`` hold had missed by 0.041 ns at input ports whose budgets count from the mean clock arrival,
which flat takes in the partitions' registers too; ``rel_5`` meets it by 0.017 ns.)
