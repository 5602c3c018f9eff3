Integration notes
=================

``ase_top`` is placed in the chip as one hard macro of 3,497.76 by 2,332.26 um. It holds the four ``ase_part``
copies, the three image banks, the factor SRAM and the top logic, and it has one supply domain at 1.2 V. The chip
sees only ``ase_top``. The partition's files are handed over as well, because the top's GDS and netlist instantiate
them.

Hand-off
--------

``make handoff`` gathers both levels into ``build/handoff/ase_part`` and ``build/handoff/ase_top``. It checks every
file before it copies any, and fails without leaving a hand-off when a file is missing, empty or older than the
routed database it comes from (for a view, GDS or netlist the level's final database, for the parasitics and the
top's netlist the database that the finishing stage read). ``MANIFEST.txt`` names the run, the commit and whether
the checkout differed from it, the routed databases with their dates, and every file's SHA-256, size and the target
that wrote it.

.. list-table::
   :header-rows: 1

   * - File (in each level's folder)
     - Contents
   * - ``LEVEL.gds``
     - Layout with the kit's cells and SRAMs merged in. The top's also holds the partition's.
   * - ``LEVEL.lef``
     - Abstract: outline, pins, and obstructions on every layer the level uses
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing view of each corner, written from the routed database with its parasitics
   * - ``LEVEL.v``
     - Final netlist without fill cells. The antenna diodes are kept, since the parasitics name them.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics, at 1.12, 1.00 and 0.88 times the kit's nominal capacitance
   * - ``constraints/LEVEL_func.sdc``, ``_shift.sdc``
     - Constraints of each mode. The partition's source ``constraints/ase_part_ports.sdc``, which is included.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Every SDC sources ``/opt/signoff/sdc.tcl`` of the sign-off installation for ``at_mean_arrival``, which sets each
port budget from the mean clock arrival at the block's registers. That file is named in the manifest with its
checksum and is not copied.

Outline and pins
----------------

The block must be placed in orientation R0, with its north edge toward the acquisition block and the focusing
stage, because the north pins follow their pin order. The outline is 3,497.76 by 2,332.26 um with its origin at
the lower left. The rows stop 10.08 um inside the east and west edges and 11.34 um inside the north and south
edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Place (um)
   * - North, west half
     - Metal4
     - ``smp_valid``, ``smp_first``, ``smp_ready``, then the sample bytes in channel order 0, 16, 32, 48, 1, 17,
       33, 49 and so on, bit 0 of each byte first, up to ``smp_data[455]`` (channel 56, bit 7)
     - x 66.24 to 1,736.64 at a pitch of 5.76, 291 pins
   * - North, above the spine
     - Metal4
     - ``clk``, ``rst_n``
     - x 1,744.32 and 1,753.92
   * - North, east half
     - Metal4
     - the rest of the sample bytes from ``smp_data[72]`` (channel 9, bit 0) to ``smp_data[511]``, then
       ``srf_valid``, ``srf_ready``, ``srf_last``, ``srf_data[0]`` to ``srf_data[63]``
     - x 1,761.12 to 3,431.52 at a pitch of 5.76, 291 pins
   * - West, south to north
     - Metal3
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[7]``, ``reg_wdata[0]`` to
       ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - y 1,609.86 to 1,992.90 at a pitch of 5.04, 77 pins
   * - South, west to east
     - Metal4
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[4]``, ``scan_out[0]`` to ``[4]``
     - x 1,722.72 to 1,775.52 at a pitch of 4.8, 12 pins

Signal pins are 0.2 by 1.0 um on the die edge. The figures are those of the floorplan of build ``rel_6`` (the same as ``rel_5``'s), which every later stage keeps.

The block uses Metal1 to Metal5 for signals, and TopMetal1 and TopMetal2 for its grid. Its abstract obstructs all
seven layers over the outline, so no chip wire may cross the block, and chip routing must go around it.

Power
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Supply
     - ``VDD`` 1.2 V and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside.
   * - Supply pins
     - TopMetal2 straps running east to west, 8 um wide, x 10.08 to 3,487.68: 39 ``VSS`` (centres at y 21.34
       + 60n) and 38 ``VDD`` (y 41.34 + 60n), 12 um apart
   * - Grid below
     - TopMetal1 straps 2.2 um wide at a 37.8 um pitch in the top's own region, Metal5 straps over the SRAMs,
       Metal1 rails, and TopMetal2 to TopMetal1 vias onto each partition's TopMetal1 pins
   * - Static drop budget
     - 3% of the supply on each rail, shared as 1.0% inside a partition and 2.0% in the top, counted from the
       TopMetal2 straps
   * - Static drop measured (estimate)
     - 0.190% on ``VDD`` and 0.234% on ``VSS``, both levels together (partition 0.090% and 0.078%, top 0.100%
       and 0.156%; build ``rel_5``)
   * - Power at the workload (estimate)
     - 187.53 mW, about 156 mA, of which the SRAMs 155.60 mW (build ``rel_5``)

The whole 3% lies inside the block, so the drop of the chip's own grid up to the straps must come out of the
chip's budget. The chip's grid must join every strap. Because TopMetal2 is the kit's top metal and the block
obstructs it, the joins must be made at the strap ends along the east and west edges. TopMetal2 lines wider than
5 um must keep 5 um apart where they run side by side for over 50 um (the kit's TM2.bR), chip straps beside the
block's included. The drop and power figures are estimates, because the SRAMs' currents come from their
abstract Liberty models and the activity from one testbench workload.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns, asynchronous to ``core_clk``
     - 40 ns, asynchronous

The clocks are balanced inside the block. The chip must time the block by its Liberty view, whose setup, hold and
clock-to-output arcs are counted from the clock pins and include the block's insertion delay. The insertion delay
of each clock pin at each corner is given as ``min_clock_tree_path`` and ``max_clock_tree_path`` in the top's view,
counted to the sequential sinks inside the partitions too. The table gives the figures of build ``rel_6``'s views,
which ``scripts/check_views.tcl`` compared with the final database at every corner (2,461 figures a corner,
largest difference 0.5 ps against a tolerance of 20 ps; the check reads the same latency report as the view
script for the insertion delay). Flat timing of both netlists
put the earliest sink 41 ps (fast) to 113 ps (slow) later than the views on build ``rel_1``, because a partition's
view gives its tree as one figure, taken without the slew at its clock pin. The top therefore drives each
partition's ``clk`` pin (0.242 pF in the partition's view) from a ``sg13g2_buf_16`` of its own beside the pin,
0.117 ns of slew at the slow corner in build ``rel_6``, near what the partition was signed off with (its clock
port driven by a ``sg13g2_buf_4``). Up to build ``rel_5`` one ``sg13g2_buf_8`` drove two of the pins at 0.70 ns.

.. list-table:: Insertion delay, ``clk`` rising (ns)
   :header-rows: 1

   * - Level
     - slow
     - typ
     - fast
   * - ``ase_top``
     - 2.658 to 4.689
     - 1.716 to 3.020
     - 1.137 to 2.042
   * - ``ase_part``, inside the top
     - 1.375 to 1.800
     - 0.892 to 1.158
     - 0.612 to 0.774

The partition's figures are from its views of build ``rel_6`` (identical to ``rel_5``'s), which ``make part-view-check``
found equal to its routed database with parasitics at every corner (600 figures a corner, largest difference
0.5 ps against a tolerance of 20 ps).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - Sample bus, in and out
     - ``core_clk``
     - 3.75 ns
     - 16 ns
   * - Surface stream, in and out
     - ``core_clk``
     - 3.3 ns
     - 16 ns
   * - Register port, in and out
     - ``reg_clk``
     - 20 ns
     - 16 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - 3.333 ns
     - 16 ns
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 16 ns
     - 16 ns

A budget is the largest external delay that the block was closed against, counted from the mean clock arrival at
its registers. Every minimum external delay is 0 ns, every input is taken as driven by ``sg13g2_buf_4``, and every
output as loaded with 15 fF. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns.

The views are written without the on-chip variation derates (5%) of the constraints. The chip's derate applies to
the view's delays but not to its setup and hold checks, so the block's own variation on the paths from its inputs
is not in them. In the partition's views this variation comes to 230 ps of setup and 125 ps of hold on ``rst_n``,
and up to 125 ps of setup and of hold on the other inputs, at the slow corner (53 to 90 ps at the fast corner,
``make part-view-check``). The chip must allow that much margin at the block's inputs, or time the block from its
netlist and parasitics.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - What it clears
   * - ``rst_n``
     - ``clk``
     - 3 cycles of ``clk``, with ``clk`` running
     - every core register, and with them capture, imaging, post-processing and streaming. ``smp_ready``,
       ``srf_valid`` and ``srf_last`` fall at once. The image and surface buffer contents are undefined until
       the next frame. A register access in progress is held until the core leaves reset.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 3 cycles of ``reg_clk``, with ``reg_clk`` running
     - the register port's handshake. ``reg_ack`` falls at once and the access in progress is abandoned. The core
       and its registers are not affected.

Both resets are active low, asserted asynchronously, and released through a two-stage synchronizer in their own
domain. They may be asserted and released in any order. The constraints bound the path from ``rst_n`` by
4.167 ns and from ``reg_rst_n`` by 20 ns in ``func``, with no hold check, so the chip need not time the release.
In test mode (``test_mode`` high) both synchronizers are bypassed and the pins act directly. The exact outcome of
each reset at the ports is given in the Interface chapter, section Clocks and resets.

Registers and crossings
-----------------------

The register map is given in the Interface chapter, section Register map, the readback of the image and the
surface points in section Readback, and the handshake in section Register port. The register port is the only
path between ``reg_clk`` and ``clk``. Its request and acknowledge pass through two-stage synchronizers, and its
address, data and read data are held stable while they cross. The constraints bound every path between the two
clocks to 8.333 ns with no hold check. A chip-level run must keep that bound rather than cut the paths with clock
groups or false paths.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In, out
     - Registers
     - Order
   * - 0 to 3
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - 3,577 (chain 0), 3,578 (chains 1 to 3)
     - 1,865 or 1,866 top registers, then chain k of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``
       (428 each)
   * - 4
     - ``reg_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 81
     - top registers only

The top's registers are ordered along a serpentine over 100 um tiles. The lengths are those of build ``rel_6``. Shift runs with ``scan_en`` and ``test_mode`` high, ``rst_n`` and ``reg_rst_n`` held high, and
``clk`` and ``reg_clk`` at 40 ns. The longest chain thus loads in 3,578 cycles (143 us). ``scan_en`` is also the test
enable of every clock gate. In functional operation ``scan_en`` and ``test_mode`` must be held low. The shift was
simulated through all five chains on the routed top of build ``rel_6`` (``scripts/scan_shift_top.py``). No capture constraints, test protocol or patterns are written.

SRAM test
---------

The block holds 20 SRAMs: 16 capture banks (``RM_IHPSG13_1P_512x64_c2_bm_bist``, four in each partition), three
image banks of the same macro and the factor SRAM (``RM_IHPSG13_1P_64x64_c2_bm_bist``). Every macro sits behind
``ase_sram_512x64`` or ``ase_sram_64x64``, which tie its BIST port inactive (``A_BIST_EN``, ``A_BIST_CLK`` and every
other ``A_BIST_*`` input low) and ``A_DLY`` high. No port reaches these pins, and the macros hold no scan
registers. The image banks and the surface words can be read through the register port's readback when the block
is idle. The capture banks and the factor words are reached only through the processing.

Sign-off decks
--------------

The sign-off command runs the kit's KLayout DRC deck (main and extra rules) on each level's GDS and compares a
Magic extraction of the GDS with the database for LVS, with the kit's SRAMs as black boxes compared at their pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - DRC
     - LVS
     - Verdict
   * - ``ase_part``
     - ``rel_5``, ``rel_6``
     - pass, 3 of 3 items
     - pass
     - SIGNOFF PASS, 29 checks
   * - ``ase_top``
     - ``rel_5``
     - pass, 3 of 3 items
     - pass, 12 of 12 items
     - SIGNOFF PASS, 30 checks
   * - ``ase_top``
     - ``rel_6``
     - pass, 3 of 3 items
     - pass
     - SIGNOFF PASS, 30 checks
   * - ``ase_part``
     - ``rel_10`` (release 1.2)
     - pass, 3 of 3 items
     - pass
     - SIGNOFF PASS, 29 checks
   * - ``ase_top``
     - ``rel_10`` (release 1.2)
     - pass, 3 of 3 items
     - pass, 12 of 12 items
     - SIGNOFF PASS, 30 checks
   * - ``ase_part``
     - ``rel_12`` (release 1.3)
     - pass
     - pass
     - SIGNOFF PASS, 29 checks
   * - ``ase_top``
     - ``rel_12`` (release 1.3)
     - pass
     - pass
     - SIGNOFF PASS, 30 checks
   * - ``ase_part``
     - ``rel_18`` (release 1.4)
     - pass
     - pass
     - SIGNOFF PASS, 29 checks
   * - ``ase_top``
     - ``rel_18`` (release 1.4)
     - pass
     - pass
     - SIGNOFF PASS, 30 checks
   * - ``ase_part``
     - ``rel_22`` (release 1.5)
     - pass
     - pass
     - SIGNOFF PASS, 29 checks
   * - ``ase_top``
     - ``rel_22`` (release 1.5)
     - pass
     - pass
     - SIGNOFF PASS, 30 checks
   * - ``ase_part``
     - ``rel_24`` (release 1.6)
     - pass
     - pass
     - SIGNOFF PASS, 29 checks
   * - ``ase_top``
     - ``rel_24`` (release 1.6)
     - pass
     - pass
     - SIGNOFF PASS, 30 checks

Not run
-------

* the kit's density rules, and metal fill, which the chip must add;
* ATPG, fault coverage and any SRAM test, since the BIST ports are tied off;
* dynamic voltage drop and electromigration;
* timing of the block in the chip, with the chip's clock tree and wires.

Build ``rel_5`` ran as one ``make signoff`` from an empty build folder. Its checkout was moved from commit 1216b67
to 26efb9a while the top was at global route; the two differ only in the top's ECO script and in documents, and
no stage that had run reads either. Build ``rel_6`` (the flow of commit 8f36e2a, with the partitions' clock
drivers) gave the views, scan lengths and floorplan figures above where it is named; its partition is identical to
``rel_5``'s, and its top gives SIGNOFF PASS (30 checks; ``runs/clean_builds.rst``), with 187.76 mW at the workload and
0.155% and 0.144% of static drop on ``VDD`` and ``VSS`` for both levels together (estimates). Build ``rel_8``
(commit e7f23db) wrote the same layout as ``rel_6`` at both levels, gave SIGNOFF PASS with the same figures, and
wrote release 1.1's hand-off (23 files, run e7f23db_20261226T1406). The figures of the table above are release
1.0's.

Release 1.6 is build ``rel_24`` (commit e63f381, one ``make signoff`` from an empty build folder), which wrote the
hand-off now in use (23 files, run e63f381_20261228T2239). Against release 1.5 its RTL carries the register port's
mend for a core reset that ends before the port has seen it (interface chapter, "Register port"): the core takes
no request until it has seen the port's ``core_up`` low and then high, through the synchronizer
``u_reg_port.u_up_sync``, whose crossing sign-off checks. The partition is release 1.5's layout, figure for
figure. It gives SIGNOFF PASS at both levels, with setup +0.068 ns and hold +0.057 ns at the top, port skew
0.361 ns at slow, 187.86 mW at the workload and 0.166% and 0.151% of static drop on ``VDD`` and ``VSS`` for both
levels together (estimates). The project's strict antenna deck reads two gates of the top's hold cell
``hold26438`` (net ``u_sample.upper_q[158]``) at 203.2 against 200, where the kit's deck, which sign-off runs,
passes them, and the RC endpoint figure on the router's estimate is missed at both levels (README, open items).

Release 1.5 was build ``rel_22`` (commit e1e54d9, one ``make signoff`` from an empty build folder), which wrote the
hand-off of that release (23 files, run e1e54d9_20261228T1720). Against release 1.4 its RTL carries the register
port's mend for a core reset at the acknowledging edge, its partition a diode beside each gate behind an input
port, its top a third ECO round, and the ``shift`` constraints of the top an input delay of 0 ns on each reset pin
at its domain's clock. It gives SIGNOFF PASS at both levels, with setup +0.089 ns and hold +0.052 ns at the top,
port skew 0.411 ns at slow, 187.97 mW at the workload and 0.152% and 0.146% of static drop on ``VDD`` and ``VSS``
for both levels together (estimates). Its register port performs an access twice when ``reg_req`` rises in the
first ``reg_clk`` cycle after a core reset of 3 to 6 ``clk`` cycles that the port has not yet seen, so an
``RB_DATA`` read in that cycle advances ``RB_ADDR`` twice; with that release, software should start no register
access until ``rst_n`` has been released for 6 ``reg_clk`` cycles.

Release 1.4 was build ``rel_18`` (commit 89a9751, one ``make signoff`` from an empty build folder), which wrote the
hand-off of that release (23 files, run 89a9751_20261227T2308). Its partition carries the 0.50 ns flow slew limit, the
bank clock-pin diodes and the route-stage diodes of build ``rel_15``, and its top the ECO of run ``t18``
(``runs/clean_builds.rst``). It gives SIGNOFF PASS at both levels, with setup +0.082 ns and hold +0.050 ns at the
top, port skew 0.380 ns at slow, 187.79 mW at the workload and 0.154% and 0.149% of static drop on ``VDD`` and
``VSS`` for both levels together (estimates). The project's strict antenna deck reads two gates of a hold cell
behind ``u_part3``'s input ``cap_data[10]`` at 1898.5 against 200, where the kit's deck, which sign-off runs,
passes them (README, open items).

Release 1.3 was build ``rel_12`` (commit 0176e66, one ``make signoff`` from an empty build folder), which wrote the
hand-off of that release (23 files, run 0176e66_20261227T0137). Its partition is ``rel_10``'s, identical by digest, and its
top is ``rel_10``'s up to routing; its ECO no longer buffers nets that antenna diodes alone take over the fanout
limit. It gives SIGNOFF PASS at both levels, with setup +0.057 ns and hold +0.046 ns at the top, port skew 0.406 ns
at slow, 187.16 mW at the workload and 0.149% and 0.148% of static drop on ``VDD`` and ``VSS`` for both levels
together (estimates).

Release 1.2 was build ``rel_10`` (commit 6a1d79c, one ``make signoff`` from an empty build folder), which wrote the
hand-off of that release (23 files, run 6a1d79c_20261226T1831). Its partition has a diode in front of each bank input and
its top one in front of each SRAM input, and the top's clock tree was built again on the fitted clock wire
(``runs/clean_builds.rst``). It gives SIGNOFF PASS at both levels, with 187.16 mW at the workload and 0.149% and
0.146% of static drop on ``VDD`` and ``VSS`` for both levels together (estimates), and the same scan chain lengths
(3,577, 3,578, 3,578, 3,578 and 81 registers). The view, pin and floorplan figures above that name ``rel_5`` or
``rel_6`` were not measured again on it, apart from ``make part-view-check`` and ``make top-view-check``, which
pass.
