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
     - ORFS synthesis at the slow corner, ABC area script, ABC buffers removed at the floorplan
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

The partition views are taken from ``ASE_PART_LEF``, ``ASE_PART_SLOW_LIB`` and ``ASE_PART_FAST_LIB``, by default
``build/ase_part/views/ase_part.lef``, ``ase_part_slow.lib`` and ``ase_part_fast.lib``. Each timing view must be
written in a session with one corner loaded.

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
     - 40
     - The 582 sample bus and stream registers under their pins. As scan registers (about 64 um2 each) they fill
       about 11 um of the 3,480 um edge at full density and about 22 um at half, and the banks' 10 um halo
       comes on top.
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
     - 416.82
     - The rest of the band, at least 20 um for the halos of bank 2 and of the north partitions. It joins the
       head of the spine and holds most of the post-processing.

The synthesized top has about three times the 17,000 logic cells of the plan, and its standard cells fill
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

The exceptions are bounds, not false paths:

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

The released core reset reaches the partitions' ``rst_n`` pins straight from the synchronizer and its test
bypass, and its release is timed by the recovery and removal checks in the partitions' views.

The flow itself reads ``flow/ase_top/flow.sdc``, which is the ``func`` file with ``scan_en`` left free at a 0 ns
input delay, so that placement and repair see the shift paths beside the functional ones. ``test_mode`` stays at
0, because freed it would put every register's reset under the 4.167 ns bound of ``rst_n``.

``core_clk`` enters above the spine and is to run as a trunk down the spine to the four partition clock pins,
with the image banks and the factor SRAM clocked early against their read registers, within the setup of their
enables. ``reg_clk`` gets a small tree at the band's west end. Both trees are built after placement.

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
