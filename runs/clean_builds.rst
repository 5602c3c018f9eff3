Clean builds
============

Each build started from an empty build folder (``make signoff`` or ``make -j 2 signoff`` in a fresh checkout of
the named commit, 4 threads a stage, detailed routing and the ECO rounds at 8).

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - What it decided
   * - ``clean_1``
     - 643f68a
     - The committed flow rebuilds: the partition gives SIGNOFF PASS (30 checks) with the new limits, and the top
       places at +0.076 ns, routes with 0 overflow and extracts at -0.166 ns as before. Its first ECO round
       crashed in the delay-cell swap (below).
   * - ``rel_1``
     - 4003643, then 516807f and b0218dd
     - The top with its registers named as in the RTL placed at -2.192 ns (``runs/top_register_names.rst``), so
       that synthesis was withdrawn. Restarted at 516807f with the stock synthesis, the same crash stopped the
       ECO, and the build went on from its routed database with the fix of 73ee150 (b0218dd is 516807f with
       that fix). Its databases up to the routed top are identical, byte for byte, to those of ``clean_1``. The
       main line kept its flow and RTL until build ``rel_5`` (941f08d), apart from report lines that write the placement's
       and the tree's worst endpoints, which this build did not run.
   * - ``rel_2``
     - 65156b0, then 625de15, cf1e600 and 73ee150
     - The spline's registered negation, the registers named as in the RTL and the fitted layer RC tables. Its
       partition broke an antenna rule once (fixed in 625de15), its top's global route stopped with RSZ-3006
       (fixed in cf1e600), and its ECO took the fix of 73ee150. It was stopped after the first ECO round,
       because the top extracted at -0.544 ns and the round's repair ended at -0.489 ns.
   * - ``rel_3``
     - 6fb21f4, then 4934c64, 9afa168, f61d9bd, 91871df and 573e3cc
     - ``rel_2``'s spline, synthesis and partition table with ``rel_1``'s top table. Up to the routed top it
       repeated ``rel_2t`` figure for figure. Its ECO was run four times, each with the ECO steps that the last
       run showed to be missing (below); the partition's flow and every top stage before the ECO ran once.

   * - ``rel_4``
     - 4c85353
     - From an empty build folder in one ``make -j 3 signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record``, with
       the north band's own clock tree, the fitted top table and ``rel_3``'s netlist. The partition gave SIGNOFF
       PASS and the top met setup (+0.033 ns) and port skew, and failed ``electrical`` on four SRAM data pins
       (0.66 ns of slew against 0.5952 ns) that the ECO's second round had put behind a ``sg13g2_buf_4``.
   * - ``rel_5``
     - 1216b67, then 26efb9a
     - From an empty build folder in one ``make -j 3 signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record``, with
       the ECO's clock move for late port registers. While its top was at global route, the checkout was moved to
       26efb9a, which changes only ``flow/ase_top/eco.tcl`` (slew margin and SRAM input drivers) and documents;
       no stage that had run reads either, and every stage's stamp is the content of its inputs.

   * - ``rel_6``
     - 1f33779, then 8f36e2a
     - From an empty build folder with ``make -j 3 signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record``, with a
       driver of its own at each partition's clock pin, the top's layer table refitted on ``rel_5`` and the
       partition's derived bands. The top's per-layer wire capacitance is now within 8% on every layer. The
       partition gave SIGNOFF PASS (29 checks) and the top, in a sign-off run alone after two interrupted
       runs (below), SIGNOFF PASS (30 checks).
   * - ``rel_7``
     - 9356967, then 207c030
     - ``rel_6`` with the top's bands derived from ``rel_5`` (placement +0.70, tree +0.45, global route +0.15 ns),
       run beside it. The bands were out of reach and the top ended the ECO at -0.316 ns; the build was stopped
       after its final database.
   * - ``rel_8``
     - e7f23db, then 6d11515 for the top's finishing stage
     - Release 1.1's flow with the merged estimate's report stages. Byte for byte the layout of ``rel_6``, SIGNOFF
       PASS at both levels (below).
   * - ``rel_9``
     - 2a3ac62
     - A diode in front of each SRAM input at both levels. The strict antenna check passes at both levels and the
       partition signs off; the top, placed again, misses sign-off's port skew (0.630 ns, below).
   * - ``rel_10``
     - 6a1d79c
     - ``rel_9`` with the fitted clock wire in the top's placement estimate. SIGNOFF PASS at both levels, strict
       antenna check passes at both levels: release 1.2 (below).
   * - ``rel_11``
     - 1ff4a2b, then b9bf3d4
     - The fitted wire capacitance of the merged estimate. Started at 1ff4a2b and stopped after 14 minutes when
       the model changed to the gcell use; started again from an empty folder at b9bf3d4, its partition gave
       SIGNOFF PASS (29 checks), and it was stopped with the top at the clock tree when the ECO changed, since
       ``rel_12`` carries both changes.
   * - ``rel_12``
     - 0176e66
     - ``rel_10``'s flow with the fitted wire capacitance of the merged estimate and the ECO that holds nets
       whose loads exceed 8 only through antenna diodes out of electrical repair: release 1.3 (below).
   * - ``rel_13``
     - 1fd81ab
     - Release 1.3's flow with the partition's 0.50 ns slew limit and second electrical round and the top's
       register moves at global route. Both RC endpoint figures of the partition pass, but its strict antenna
       check fails and the top's RC figures are worse than ``rel_12``'s, so the main line returned to release
       1.3's flow (below).
   * - ``rel_14``
     - 63080a9
     - ``rel_13``'s flow with diodes on the SRAM clock pins and back on their pins' nets, route-stage diodes within
       20% of the antenna ratio, the ECO's SRAM-driver sizing and the +0.10 ns band at the top's global route, and
       the last register on a clock leaf kept in place. The partition gave SIGNOFF PASS with every own check
       passing; the top's global route read -0.738 ns on a register kept on its leaf, and the build was stopped in
       the top's routing (below).
   * - ``rel_15``
     - 6687484
     - ``rel_14`` with a register taken off its leaf whatever else the leaf clocks, and an emptied leaf buffer
       removed. The partition signs off with every own check passing; the top passes its RC endpoint figure, the
       strict antenna check and the stage margins, but misses sign-off on hold, port skew and clock slew and the
       RC figure on Metal2, so release 1.3 stays (below).

``rel_2t`` is no clean build. It is ``rel_2``'s top restarted from global route with the top's layer RC table of
``rel_1`` (the file as in 941f08d), to tell the netlist from the table as the cause of ``rel_2``'s miss.

Netlist or table
----------------

With ``rel_1``'s table, ``rel_2``'s netlist started global-route repair at -1.732 ns, against -0.747 ns for
``rel_1``'s netlist and -2.199 ns for ``rel_2``'s netlist with the fitted table. Placement and the tree time with the
platform's wire model and read the new netlist better than the old (+0.091 against -0.086 ns after the tree), so
the netlist loses its margin between the tree and global route, and the table adds about 0.47 ns to the estimate.
Repair reached -0.229 ns, but extraction read -0.641 ns on the same path, and two ECO rounds left -0.529 ns.

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.021    0.100    0.125   12.387 ^ _130895_/Y (sg13g2_nand2_2)
        1    0.308    0.107    0.172   12.559 ^ wire26435/X (sg13g2_buf_16)
                      0.319    0.158   12.717 ^ u_post.u_envelope.g_group_i[2].u_products.product[1][31]$_DFF_P_/D
                                       -0.641   slack (VIOLATED)

The 35 gates of the multiplier from ``pair_sum[5][9]`` lie north of image bank 0 (y = 2,241 to 2,310 um, the bank
spans 2,030 to 2,221 um), while the product register sits south of it at y = 2,007 um. The last net crosses the
bank row, which obstructs Metal1 to Metal4, and detours round it (0.308 pF behind an ``sg13g2_buf_16``). The
register's output has 5.6 ns to spare, so the ECO now moves such a register beside its logic and gives it a leaf of
its own clock branch there (commit 4934c64).

ECO crash
---------

The delay-cell swap of the first ECO round read each setup path's points after hold repair:

.. code-block:: text

   eco: 0 delay cells on endpoints that hold repair left
   Signal 11 received
    3# sta::PathExpanded::expand(sta::Path const*, bool) in /usr/local/bin/openroad.bin
    4# sta::PathExpanded::PathExpanded(sta::Path const*, sta::StaState const*) in /usr/local/bin/openroad.bin
    5# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

Gathering the cells before swapping any (d06411d) did not help, since the crash came on the first path. The step
now reads the setup and hold slack at each delay cell's output (73ee150), which needs no path expansion. On the
routed top of ``rel_1`` it picked 6 of 3,676 delay cells, two of them the cells in front of image bank 2's
``A_DIN[63]``, in 48 seconds.

Partition antenna
-----------------

``rel_2``'s partition ended its one round of antenna repair with a net still over the ratio, and the sign-off
failed on it:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 25 s
           fail nets: 1 nets break an antenna rule: u_slice3/u_lane0/net3434 on Metal3 at u_slice3/u_lane0/_247_/A0
           (ratio 257.67, at most 200.00)

The route stage now repeats the repair up to three rounds and fails if a net is still over. The rebuilt partition
has 0 antenna nets and gives SIGNOFF PASS (29 checks).

Top global route
----------------

With the new netlist, electrical repair at global route stopped on a net that drives a hold buffer, which the stage
held fixed through both repairs:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'hold25827/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_post.tolerance_q\[0\]

The hold buffers are now held only through setup repair, the step that had sized them to cells off the hold list.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_1`` (main line until ``rel_5``)
     - ``rel_2``
   * - Partition sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Partition setup, hold (extracted)
     - +0.964, +0.015 ns
     - +0.968, +0.017 ns
   * - Partition wire capacitance a layer, Metal2 to Metal5
     - -24.9%, +3.3%, -16.0%, +3.5%
     - -3.0%, +4.8%, +4.8%, +4.3%
   * - Partition endpoints within 0.25 ns
     - 498 of 500 (``SCE`` of two clock gates, -0.296 ns)
     - 482 of 500 (largest ``u_slice2/bank_address[4]``, -0.573 ns; given as 499 until commit e7f23db, read from
       the largest difference only)
   * - Top placement, tree, global route
     - +0.076, -0.086, -0.177 ns
     - +0.049, +0.091, -0.720 ns
   * - Top extracted before the ECO
     - -0.166 ns
     - -0.544 ns
   * - Top after the ECO
     - +0.034 ns, hold +0.150 and +0.057 ns
     - -0.489 ns after the first round's repair, not extracted
   * - ``rtl`` on the routed top
     - FAIL (stock synthesis, 525 RTL registers without partner in the earlier run)
     - PASS, 7 of 7, on the first ECO round's database (``signoff run --only rtl``)

``rel_2`` shows that both the register names and the fitted partition table work on routed databases. Its top
missed setup on the envelope's Booth products (``g_group_i[2].u_products.product[1][31]`` at -0.720 ns after
global route), which ``rel_1`` met. The two builds differ in the top's netlist and in the table that global-route
repair timed with, and no build yet separates the two causes.

ECO of ``rel_3``
----------------

``rel_3``'s ECO ran four times on the same routed top (``6_route.odb``, extracted at -0.641 ns), each time with
the steps that the run before had shown to be missing. Each run is both rounds of ``flow/ase_top/eco.tcl``, the
finish stage and, where it got that far, the top's sign-off.

.. list-table::
   :header-rows: 1

   * - ECO run
     - Commit
     - Added step
     - Result
   * - 1
     - 4934c64
     - Registers moved beside their logic (10 registers, 186 to 524 um)
     - After round 1 extracted -0.141 ns on ``g_group_i[2].product[1][31]``; round 2's repair ended at -0.124 ns
       on a multiplier of 35 levels. Stopped.
   * - 2
     - 9afa168, then the ECO as of f61d9bd
     - Up to three leaf buffers of a register's own for 0.1 ns each it lacks
     - Finished at setup +0.035 ns, hold +0.113 and +0.026 ns (flow). Sign-off: ``rtl`` 7 of 7, ``slack`` 39
       of 39, but ``clocks`` failed on port skew (0.889 ns at the slow corner against 0.5, 240 of 588 port
       registers over) and ``electrical`` on image bank 0's ``A_DOUT[4]`` (72.7 fF against 64). Stopped.
   * - 3
     - 91871df
     - Late leaves of the register tree fed from earlier nets; a buffer beside each SRAM read pin whose register
       lies over 120 um away
     - Round 1 fed 37 leaves from earlier nets and buffered 118 SRAM read pins, and extracted at -0.027 ns, hold
       -0.105 ns. Round 2 stopped on a clock net that the first round had left without loads. Stopped.
   * - 4
     - 573e3cc
     - A tree buffer left without loads is removed, and such nets are no sources
     - Finished at setup +0.024 ns and hold +0.081 and +0.018 ns (flow). Sign-off below.

The port skew comes from the tree that the clock-tree stage built for this netlist. The sample registers in the
north band hang five branch levels below the tree's mean arrival, behind wires of up to 0.236 pF, and the ECO's
upsizing of their leaf drivers (70 drivers) gained only tens of picoseconds. ``rel_1``'s top passed port skew
with 0.487 ns. The SRAM pin drove its register 267 um along the bank's lower edge without a buffer.
Both ECO rounds reroute every net on an SRAM pin (DRT-1010), and the second round's route of that net was longer
than the first's.

Feeding a late leaf from an earlier net did not hold. The fourth run's first round fed 37 leaves, and its second
round measured other leaves of the sample registers up to 0.845 ns late (``clkbuf_leaf_17_clk_regs``), against
0.556 ns before the first round. The step chose each source net by its arrival before the change and gave some
sources up to seven new loads and 400 um of new wire, which delayed every leaf that the source already drove. A
tree for these registers that meets port skew needs either a step that inserts its own branch buffers, or a
clock-tree stage that balances the port registers against the mean, and neither has been written.

The fourth run's sign-off (``make -j 3 signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record`` in the build's
checkout, commit 573e3cc) gave SIGNOFF FAIL at the top, with 28 checks passing, among them ``rtl`` (7 of 7),
``slack`` (39 of 39), ``electrical`` (19 of 19), ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``antenna`` and ``ir``,
and two failing:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 423 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.91591 ns (at most 0.5), u_sample.lower_q[65]$_DFF_P_/CLK
           at 5.195, mean 4.279; 83 of 588 port registers over
   FAIL  structure    6 of 7 items passed, 111 s
           fail listed: 2 [[allow]] names that match no finding: unread_input reg_wdata[22], unread_input
           reg_wdata[23]

The second failure is the configuration's: the synthesis that keeps every register reads the two register-port
bits that the stock synthesis left unread, so their entries under ``[[allow]]`` would go with it. The partition's
sign-off of the same run gave SIGNOFF PASS (29 checks), and its per-layer wire capacitance at global route read
-3.0%, +4.8%, +4.8% and +4.3% of extraction with the fitted table, while 18 of the 500 worst endpoints shifted
by more than 0.25 ns, the largest ``u_slice2/bank_address[4]`` (2.4 ns to spare) by -0.573 ns (this record said
one endpoint until commit e7f23db, since the check printed only its largest difference).

``rel_3``'s commits were made on the branch ``rel3``, which was merged into the main line (commit 1e40c0e) before
builds ``rel_4`` and ``rel_5``.

Builds ``rel_4`` and ``rel_5``
------------------------------

Both ran ``make -j 3 signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record`` from an empty build folder (``rel_4``
from 00:54 to 03:30, ``rel_5`` from 01:52). Their partitions are identical to ``rel_2``'s and ``rel_3``'s, figure
for figure, and so are their tops up to the routed database, since nothing before the ECO differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_4``
     - ``rel_5``
   * - Partition sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Partition setup, hold (extracted)
     - +0.968, +0.017 ns
     - +0.968, +0.017 ns
   * - Top placement, tree
     - +0.049, +0.120 ns
     - +0.049, +0.120 ns
   * - Top global route, before and after repair
     - -2.241, -0.578 ns
     - -2.241, -0.578 ns
   * - Top extracted before the ECO
     - -0.530 ns, hold -0.004 ns
     - -0.530 ns, hold -0.004 ns
   * - Top after the ECO's first round, extracted
     - +0.030 ns
     - +0.026 ns
   * - Top final (flow)
     - +0.033 ns, hold +0.130 and +0.041 ns
     - +0.029 ns, hold +0.127 and +0.037 ns
   * - Port registers against the mean, final, slow
     - -0.195 to +0.495 ns
     - -0.345 to +0.313 ns
   * - Worst slew at an SRAM input, final, slow
     - 0.66 ns (limit 0.5952 ns)
     - 0.522 ns
   * - Top sign-off
     - SIGNOFF FAIL, 29 passed, ``electrical`` failed
     - SIGNOFF PASS, 30 checks (port skew 0.345 ns, setup +0.030 ns, hold +0.061 ns)

``rel_4``'s sign-off failed only ``electrical``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 189 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_image.u_bank1.u_macro/A_DIN[8] 0.66 ns (at most
           0.5952), u_image.u_bank0.u_macro/A_DIN[56] 0.6526 ns (at most 0.5952)

After the ECO's first round, that net was driven by a ``sg13g2_buf_8`` with 0.31 pF (0.347 ns at ``A_DIN[8]``).
The first round's antenna repair had added a diode to it, which the resizer counts as a ninth load, and the second
round's fanout repair put a ``sg13g2_buf_4`` in front of eight loads spread over 800 um. The new net had no
parasitics in that session and extracted at 0.27 pF. ``rel_5``'s ECO (commit 26efb9a) repairs slew with a 20%
margin, as global route does, and sizes a buffer that repair puts in front of SRAM inputs over a new net of more
than 300 um to ``sg13g2_buf_8`` or ``sg13g2_buf_16``; its two rounds sized 5 and 6 such buffers.

``rel_5``'s sign-off:

.. code-block:: text

   SIGNOFF PASS ase_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ase_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its ``make signoff`` ran from 01:52 to 04:39 (2 h 47 min, the top's DRC 69 minutes of it) and ended in an error
from the project's own checks: ``part-rc`` and ``top-rc`` failed (RC correlation, in ``signoff/pending``). Every
other own check that it runs passed: the top's cell lists and floorplan, scan shift (four partition chains of 428, five top chains of 3,577
to 3,578 and 81 registers), flat timing in both modes at both corners (hold at least +0.017 ns), TopMetal2 spacing
(closest 12 um), the stage margins of both levels, the view checks of both levels at every corner, and the IR
split (0.190% on ``VDD``, 0.234% on ``VSS``). The hand-off gathered 23 files (run 26efb9a_20261226T0327).

``rel_5``'s ECO moved the clock pins of the four late port registers: ``u_sample.smp_ready``, ``first_q`` and
``valid_q`` to ``clknet_4_0_0_clk_regs`` (+0.235 ns against the mean), and ``u_image.bank_address[1][2]`` to
``clknet_2_1_3_clk_regs`` (-0.183 ns).

North band clock tree
---------------------

In ``rel_3`` the port skew came from routing, not from the tree stage. The project's own reading of the port
registers' clock arrival against the mean over all registers (slow corner, the registers that an input reaches or
that reach an output, 588 of them) gave:

.. list-table::
   :header-rows: 1

   * - Port registers against the mean
     - Tree stage (placement estimate)
     - Routed, extracted, before the ECO
     - Final
   * - ``rel_3``
     - -0.112 to +0.365 ns (mean 4.220 ns)
     - -0.215 to +0.936 ns (mean 4.292 ns), 393 registers over +0.45 ns
     - up to +0.916 ns (sign-off)
   * - ``rel_4``
     - -0.135 to +0.236 ns (mean 4.109 ns)
     - -0.201 to +0.533 ns (mean 4.084 ns), 4 registers over +0.45 ns
     - -0.195 to +0.495 ns (mean 4.071 ns)

512 of the 588 port registers sit in the north band above the upper bank row. In ``rel_3`` their branches came
from buffers in the channel between the two bank rows and crossed a row: ``clknet_5_13_0_clk_regs`` had 1,897 um
of wire for a 0.5 mm span (0.399 pF extracted, 0.195 pF estimated), and the leaf behind it took 0.483 ns in
place of 0.261 ns, 0.765 ns late in all on ``u_sample.lower_q[233]``. With the band's own tree (commit aa38428),
``rel_4``'s band registers extracted -0.05 ns against the mean on average, and the port registers still late were
the four on the register tree outside the band (``u_sample.smp_ready``, ``first_q``, ``valid_q`` and
``u_image.bank_address[1][2]``). That tree extracted 0.448 ns after the mean on average against 0.153 ns at the
tree stage. The ECO's sizing of their leaf drivers brought them to +0.495 ns, within the limit by 5 ps, and
``rel_5``'s ECO moves their clock pins to earlier nets of that tree.

Image bank 2's data pin
-----------------------

The last setup miss of run ``top_route_pipelined`` reached ``u_image.u_bank2.u_macro/A_DIN[63]`` through two
``sg13g2_dlygate4sd3_1`` (``hold25018``, ``hold25028``). Both came from hold repair after the tree, on placement
parasitics: ``4_cts.odb`` already holds them and a third in front (``hold25017``), 1,508 hold buffers in all,
after a worst hold of -0.856 ns at the bank's ``A_ADDR[1]``. The bank's clock arrives after the combine's
registers (1.849 ns against 1.697 ns at the fast corner), and the macro's data pins need 0.38 ns of hold there and
0.98 ns at the slow corner. At that stage the path kept +0.433 ns of fast hold slack with the three cells, so
repair put in about one cell more than the pin needed, and extraction added more (+0.571 ns with two cells). The
ECO's swap step now gives such a cell the shortest delay where 0.35 ns of hold slack stays.

.. list-table::
   :header-rows: 1

   * - ``A_DIN[63]``, ``rel_1``
     - Setup, slow
     - Hold, fast
     - Cells in front of the pin
   * - Routed, extracted before the ECO
     - -0.166 ns
     - +0.571 ns
     - ``dlygate4sd3_1``, ``dlygate4sd3_1``
   * - Final
     - +0.263 ns
     - +0.377 ns
     - ``dlygate4sd3_1``, ``dlygate4sd1_1``

The figures are OpenROAD's on the flow's constraints (``scan_en`` free) with the extracted parasitics of each
database. The cause, hold repair after the tree on placement estimates, stays in the flow. Repairing hold only after
global routing, or after the tree with a smaller margin, has not been tried.

Sign-off of ``rel_1``
---------------------

Both levels were signed off with ``signoff run --record`` (``-j 8`` at the top, ``-j 4`` at the partition) from a
checkout of commit 48501cb with the build's databases. The first top run, from the build's own checkout, passed
every timing item but failed ``slack`` on the stale pending row for the top's setup, and was stopped once that
was seen.

.. code-block:: text

   SIGNOFF PASS ase_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ase_top (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, faults, record

The project's own checks on the same databases, run by hand with the scripts of that commit: floorplan, cell
lists, scan shift (five chains, and six broken inputs caught), flat timing (``func`` and ``shift`` at both
corners, hold at least +0.015 ns), TopMetal2 spacing (closest 12 um), IR split (0.152% and 0.156%) and the stage
margins of both levels pass. RC correlation fails at both levels, and the top's view check fails on the minimum
insertion delay of ``clk``. The hand-off (23 files) was gathered with ``make handoff HANDOFF_RUN=rel_1``.

Builds ``rel_6`` and ``rel_7``
------------------------------

Both ran ``make -j 3 signoff SIGNOFF_THREADS=8 SIGNOFF_RUN_ARGS=--record`` from an empty build folder, side by side
from 06:14, each in a checkout of its own. While their tops were at placement (no top stage had yet run the
tree), the checkouts were moved from 1f33779 to 8f36e2a (``rel_6``) and from 9356967 to 207c030 (``rel_7``),
which change only ``flow/ase_top/cts.tcl``: the partitions' clock targets are all timed before the first driver
goes in. Every stage's stamp is the content of its inputs, so the tree stage and all after it ran the later file.
Their partitions are identical to ``rel_5``'s, figure for figure: the partition's derived bands lie below the
slack that each of its stages reaches without them, so they set no repair in motion.

At 08:20, with ``rel_6``'s partition signed off (SIGNOFF PASS, 29 checks) and its top's sign-off running, a stop
meant for ``rel_7``'s ``make`` reached both, since the two had been started from one shell and shared its process
group. The first run's top sign-off had passed the 20 checks that it had reached, among them ``slack``,
``electrical`` and ``clocks``. The same ``make`` command was started again in ``rel_6``'s checkout and build
folder at 08:21. It redid no stage, since every stage's stamp matched its inputs, and ran the sign-off command at
both levels, the project's own checks and the hand-off again. This time the two levels' sign-offs started
together, and the top's found no passed partition report, which the partition's run was writing again: the top's
LVS ended in an error (``inside/ase_part: nothing shows that this macro is clean``) and its DRC ran inside the
partitions, where the kit SRAM's Metal1 pins (``RM_IHPSG13_1P_BLDRV``) gave 16,384 off-grid markers. The partition
passed again (29 checks), with the same figures. The top's run was stopped at 10:28, and ``make top-signoff
SIGNOFF_THREADS=14 SIGNOFF_RUN_ARGS=--record`` ran it alone from 10:29, with the partition's report in place.
It gave SIGNOFF PASS (30 checks): setup +0.029 ns, hold +0.044 ns, port skew 0.398 ns at slow,
clock-pin slew 142 ps, 187.76 mW, IR drop 0.065% and 0.067%. ``make signoff`` now starts the top's sign-off only once the partition's has ended (``Makefile``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_5``
     - ``rel_6``
     - ``rel_7``
   * - Top placement, tree
     - +0.049, +0.120 ns
     - +0.049, +0.120 ns
     - +0.098, +0.097 ns (bands +0.70, +0.45)
   * - Top global route, before and after repair
     - -2.241, -0.578 ns
     - -2.174, -0.634 ns
     - -2.202, -1.080 ns (band +0.15)
   * - Top extracted before the ECO
     - -0.530 ns
     - -0.436 ns
     - -0.927 ns
   * - Top after the ECO's first round, extracted
     - +0.026 ns
     - -0.047 ns
     - -0.397 ns
   * - Top final (flow)
     - +0.029 ns, hold +0.127 and +0.037 ns
     - +0.029 ns, hold +0.127 and +0.051 ns
     - -0.316 ns, hold +0.150 and +0.050 ns
   * - Partition clock pins, slew at the tree stage (slow)
     - 0.18 to 1.58 ns
     - 0.117 ns
     - 0.117 ns
   * - Top sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (setup +0.029 ns, hold +0.044 ns, port skew 0.398 ns)
     - not run

``rel_6``'s own checks (second run): the top's floorplan and cell lists, scan shift (four partition chains of
428, five top chains of 3,577 to 3,578 and 81 registers, six broken inputs caught), flat timing in both modes at
both corners (hold at least +0.017 ns), TopMetal2 spacing (closest 12 um), the stage margins of both levels and the
view checks of both levels at every corner pass; ``part-rc`` and ``top-rc`` fail on the endpoint figure (top mean
-0.410 ns, largest -1.111 ns; per-layer within 8% at both levels). The IR split, after the top's sign-off, passes
(0.155% on ``VDD``, 0.144% on ``VSS``). The hand-off gathered 23 files (run 8f36e2a_20261226T0810).


Builds ``rel_8`` and ``rel_9``
------------------------------

Both were started on 26 December from empty build folders with ``make -j 3 signoff SIGNOFF_THREADS=8
SIGNOFF_RUN_ARGS=--record``, side by side, each in a checkout of its own that did not move.

- ``rel_8``: commit e7f23db, the flow of release 1.1 with the merged estimate's report stage at both levels. Its
  partition is byte for byte that of ``rel_6`` (netlist and DEF), and so is its top (database, DEF and netlist; the
  GDS and SPEF differ only in their dates). Both levels give SIGNOFF PASS (29 and 30 checks) with the figures of
  ``rel_6``, and the IR split passes (0.155% and 0.144%); the hand-off gathered 23 files (run
  e7f23db_20261226T1406). ``part-rc`` and ``top-rc`` fail on the endpoint figure only: 496 and 484 of 500 within
  0.25 ns on the merged estimate. After the sign-off, the checkout went to commit 6d11515, whose top finishing stage
  reads the port budgets again after the extraction, and ``make top-finish`` redid that stage alone; the database,
  DEF, netlist and SPEF it wrote again are identical to the signed-off ones (checked by digest, dates aside), and
  only the reports changed (below).
- ``rel_9``: commit 2a3ac62 (then a side line; the change is in the main line since release 1.2), which is
  ``rel_8``'s flow with a diode in front of each SRAM input at both levels (``flow/common/antenna.tcl``). The
  partition got 560 diodes and gives SIGNOFF PASS (29 checks, setup +0.939 ns, hold +0.046 ns), and the strict
  antenna check passes on its GDS (no gate over 200). Its views changed, so the top was placed again (placement
  +0.041 ns, tree +0.128 ns, global route -0.571 ns after repair, extracted before the ECO -0.128 ns, final +0.073
  ns), with 557 diodes at its SRAMs. The strict antenna check passes on the top's GDS too, but the top's sign-off
  fails on one item, the port skew at slow: 0.630 ns against 0.5, with ``u_sample.smp_ready`` clocked at 4.58 ns
  against a mean of 3.95 ns and 135 of 588 port registers over (``rel_6``: 0.398 ns). Setup +0.073 ns, hold +0.063
  ns and every other check pass. The change waited for a top whose north-band tree meets the port skew as well,
  which build ``rel_10`` gave.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_8`` (= ``rel_6``)
     - ``rel_9``
   * - Partition sign-off
     - SIGNOFF PASS, 29 checks, setup +0.968 ns
     - SIGNOFF PASS, 29 checks, setup +0.939 ns
   * - Strict antenna check, partition
     - fails, two bank input gates at 200.6 and 205.1
     - passes
   * - Top global route after repair
     - -0.634 ns
     - -0.571 ns
   * - Top final, setup
     - +0.029 ns
     - +0.073 ns
   * - Top sign-off
     - SIGNOFF PASS, 30 checks, port skew 0.398 ns
     - SIGNOFF FAIL on port skew (0.630 ns), 29 of 30 checks pass
   * - Strict antenna check, top
     - fails, six SRAM input gates at 200.6 to 207.4
     - passes

The top's final report in ``rel_9`` read hold at slow as -0.030 ns on the sample bus inputs (``smp_data[77]`` to
``u_sample.upper_q[13]``), where sign-off read +0.063 ns. The finishing stage had read the SDC before any
parasitics, so the port budgets counted from a mean clock arrival without wires; read again after the extraction
(a session of its own on ``rel_9``'s final database), the flow's hold is +0.105 ns at slow and +0.054 ns at fast.
On ``rel_6``'s database the same correction moves 27 of the 500 worst setup endpoints, by up to 0.254 ns. From
commit 6d11515 ``finish.tcl`` reads the budgets again after the extraction.

``rel_9``'s change is ``flow/common/antenna.tcl`` (``ase_sram_input_diodes``), called from both global-route
scripts before ``global_route``; it is in the main line since release 1.2.

Build ``rel_10``
----------------

Started on 26 December at 17:01 from an empty build folder with ``make -j 3 signoff SIGNOFF_THREADS=8
SIGNOFF_RUN_ARGS=--record``, in a checkout of commit 6a1d79c that did not move. The commit is ``rel_9``'s flow with
the top's placement estimate of clock nets on the fitted wire, and the north band's clock gates brought to the mean
arrival (``runs/top_clock_tree.rst``, "Clock wire estimate"). The partition's flow is ``rel_9``'s, and its netlist,
database and views came out identical to ``rel_9``'s (checked by digest). The top's placement is ``rel_9``'s too, since
nothing before the tree reads the clock wire; from the tree on, the top differs.

Both levels give SIGNOFF PASS (29 and 30 checks). The top's port skew is 0.405 ns at slow (``u_sample.smp_ready`` at
4.37 ns against a mean of 3.965 ns, none of 588 port registers over), against 0.630 ns in ``rel_9``. Before the ECO
the extraction read it at 0.424 ns (a session of its own on the routed database), so the ECO's port-skew steps sized
one leaf driver and moved no register. The strict antenna check passes on both GDS, flat timing passes in both
modes, and so do scan shift, the IR split (0.149% VDD and 0.146% VSS together), TopMetal2 spacing, the floorplan and
cell-list checks, the view checks and the stage-margin check at both levels. ``make`` ends in an error on
``part-rc`` and ``top-rc``, the endpoint figure of the RC correlation: the partition 497 of 500 within 0.25 ns (mean
+0.001 ns, largest -0.362 ns at ``u_slice2/bank_address[4]``) and the top 440 of 500 (mean +0.020 ns, largest +0.430
ns at image bank 2's ``A_DIN[9]``). The hand-off gathered 23 files (run 6a1d79c_20261226T1831; its manifest calls
the checkout dirty because sign-off's ``--record`` had rewritten ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_9``
     - ``rel_10``
   * - Top after the tree, setup / hold (ns)
     - +0.128 / +0.034
     - +0.107 / +0.049
   * - Top global route before repair, setup / hold at slow (ns)
     - -1.111 / -0.540
     - -1.142 / -0.177
   * - Top global route after repair, setup (ns)
     - -0.571
     - -0.531
   * - Top extracted before the ECO, setup (ns)
     - -0.128
     - -0.160
   * - Port skew at slow, extracted before the ECO (ns)
     - 0.624
     - 0.424
   * - Top sign-off, setup / hold (ns)
     - +0.073 / +0.063
     - +0.030 / +0.044
   * - Top sign-off, port skew at slow / typical / fast (ns)
     - 0.630 / 0.387 / 0.268
     - 0.405 / 0.293 / 0.233
   * - Top sign-off, clock-pin slew at typical (ps)
     - 142.3
     - 143.8
   * - Top sign-off
     - SIGNOFF FAIL (port skew)
     - SIGNOFF PASS, 30 checks
   * - Strict antenna check, partition / top
     - passes / passes
     - passes / passes

The hold figure at global route before repair fell from -0.540 to -0.177 ns, since the tree was balanced on clock
wires closer to the router's. The port skew before the ECO was read in a session of its own on each routed database
with its extraction; the rest are the stage and sign-off reports.

Build ``rel_12``
----------------

Started on 26 December at 23:44 from an empty build folder with ``make -j 3 signoff SIGNOFF_THREADS=8
SIGNOFF_RUN_ARGS=--record``, in a checkout of commit 0176e66 that did not move. The commit is ``rel_10``'s flow with
the merged estimate's fitted wire capacitance (``flow/*/wire_caps.txt``, a report stage that changes no layout) and
the ECO's hold on nets that antenna diodes alone take over the fanout limit (``runs/top_closure.rst``). The
partition's netlist, DEF, database and views came out identical to ``rel_10``'s (checked by digest), and the top's
stage figures up to the routed extraction equal ``rel_10``'s; from the ECO on the top differs, and its final
database repeats run ``top_eco_diode_fanout`` (setup +0.057 ns, hold +0.176 and +0.056 ns, 1,133,242 um2).

Both levels give SIGNOFF PASS (29 and 30 checks; the whole build took 3 h 26 min). The top reads setup +0.057 ns,
hold +0.046 ns, port skew 0.406 ns at slow, clock-pin slew 143.7 ps and 187.16 mW at the workload; the IR split is
0.149% on VDD and 0.148% on VSS together. Flat timing, scan shift, TopMetal2 spacing, the floorplan and cell-list
checks, the view checks, the stage-margin checks and the strict antenna check pass at both levels. ``make`` ends in
an error on ``part-rc`` and ``top-rc``, the endpoint figure of the RC correlation: the partition 497 of 500 within
0.25 ns (as ``rel_10``) and the top 497 of 500 (mean -0.020 ns, largest -0.310 ns), against 440 in ``rel_10``. The
hand-off gathered 23 files (run 0176e66_20261227T0137, before the top's sign-off ended).

Build ``rel_13``
----------------

Started on 27 December at 04:56 from an empty build folder with the same command, in a checkout of commit 1fd81ab
that did not move (a first start at 9e68300 was stopped after 30 minutes, when run ``part_slew_050`` failed the
partition's sign-off on slew). The partition's netlist is that of run ``part_slew_050_second_round``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_12`` (release 1.3)
     - ``rel_13``
   * - Partition sign-off, setup / hold (ns)
     - +0.939 / +0.046, SIGNOFF PASS
     - +1.015 / +0.038, SIGNOFF PASS (29 checks)
   * - Partition RC: endpoints within 0.25 ns, largest (ns)
     - 497, -0.364
     - 500, -0.135
   * - Partition strict antenna check
     - passes
     - fails: two gates of ``u_slice1``'s bank at 205.1 (first read as ``A_MEN``'s; they are ``A_CLK``'s, see
       ``runs/part_routing.rst``), two of ``u_slice3/u_packer/piece[59]`` at 200.3
   * - Top global route, setup / total (ns)
     - -0.531 / -16.007
     - -0.450 / -3.073 (15 registers moved)
   * - Top extracted before the ECO, setup / hold at fast (ns)
     - -0.160 / -0.033
     - -0.072 / +0.047
   * - Top final (flow), setup / hold at fast (ns)
     - +0.057 / +0.056
     - +0.097 / +0.067
   * - Top RC: endpoints within 0.25 ns, Metal2
     - 497, +6.8%
     - 485, +8.8%
   * - Top stage margins: largest global-route shift (ns)
     - +0.098
     - +0.130
   * - Top sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks: setup +0.097 / hold +0.067 ns, port skew 0.383 ns at slow

The build took 3 h 50 min and ``make`` ended in an error on ``part-antenna-strict``, ``top-antenna-strict`` (the
partition's four gates, seen through the top's GDS; no gate of the top's own fails) and ``top-rc`` (485 of 500,
Metal2 +8.8%, see ``runs/top_rc_correlation.rst``). Flat timing, scan shift, TopMetal2 spacing, the IR split (0.148%
and 0.140% together), the view checks and both stage-margin checks pass; sign-off reads 187.59 mW and a clock-pin
slew of 142.3 ps at the top. Against ``rel_12`` it is better signed-off timing at both levels and the partition's
RC figure, and worse in the top's RC figures and the strict antenna check, so release 1.3 stays the release, and
commit 285e3b7 took the main line's flow back to release 1.3's. ``rel_13``'s figures are not in
``runs/signoff.csv``, which keeps release 1.3's.


Build ``rel_14``
----------------

Started on 27 December at 10:22 from an empty build folder with the same command, in a checkout of commit 63080a9
that did not move. Its partition is that of ``rel_15`` (below): SIGNOFF PASS (29 checks) with every own check
passing. The top's global route kept ``u_post.u_envelope.g_group_i[2].u_products.product[1][29]`` on its clock
leaf, the last register there (the leaf also clocks a clock gate), 242 um from its multiplier, and ended at
-0.738 ns (total -13.062 ns). The build was stopped at 12:00 in the top's routing, once commit 6687484 had
answered that and run ``s15gr`` had shown its global route at -0.387 ns, to give ``rel_15`` the cores.

Build ``rel_15``
----------------

Started on 27 December at 11:42 from an empty build folder with the same command, in a checkout of commit 6687484
that did not move. Up to the top's clock tree it is ``rel_14`` (the same flow), and its top's global route equals
run ``s15gr``'s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel_12`` (release 1.3)
     - ``rel_15``
   * - Partition sign-off, setup / hold (ns)
     - +0.939 / +0.046, SIGNOFF PASS
     - +1.001 / +0.034, SIGNOFF PASS (29 checks), 38.62 mW
   * - Partition RC: endpoints within 0.25 ns, largest (ns); layers
     - 497, -0.364; within 8%
     - 500, +0.158; Metal2 -2.3%, Metal3 +4.7%, Metal4 +5.0%, Metal5 +3.6%
   * - Partition strict antenna check
     - passes
     - passes (six route-stage diodes)
   * - Top global route, setup / total (ns)
     - -0.531 / -16.007
     - -0.387 / -3.389 (14 registers moved, 150 SRAM drivers sized)
   * - Top routing: antenna rounds
     - one round on violations
     - 145, 5 and 0 pins within 20% of their ratio, router violations 0
   * - Top extracted before the ECO, setup / hold at fast (ns)
     - -0.160 / -0.033
     - +0.118 / -0.048
   * - Top final (flow), setup / hold at fast (ns)
     - +0.057 / +0.056
     - +0.153 / +0.022
   * - Top RC: endpoints within 0.25 ns, Metal2
     - 497, +6.8%
     - 500 (largest -0.246 ns), +9.6%
   * - Top stage margins: proposed placement / tree / global-route band (ns)
     - +0.85 / +0.55 / +0.10
     - +1.00 / +0.35 / +0.15 (check passes)
   * - Top strict antenna check
     - passes
     - passes
   * - Top sign-off
     - SIGNOFF PASS, 30 checks
     - fails: slack (hold at fast -0.022 ns, three endpoints, func and shift), clocks (port skew 0.774 ns against
       0.5 at slow, four of 588 port registers; clock-pin slew 158.39 ps against 150 at typical, one pin)

The build took 3 h 30 min and ``make`` ended in an error on ``top-rc`` (Metal2 +9.6%) and ``top-signoff``
(``SIGNOFF FAIL ase_top``: 28 checks passed, slack and clocks failed; DRC and LVS pass). Flat timing, scan shift,
TopMetal2 spacing, the view checks, both stage-margin checks and both strict antenna checks pass, and the IR split,
run by hand afterwards (``make top-ir-split``, which ``top-signoff`` runs only after a pass), passes at 0.151% and
0.147% together. Sign-off reads setup +0.154 ns and 187.7 mW at the top. The hold misses are three envelope
registers at the fast corner (the worst ``u_regs.lambda[3]`` to ``g_group_q[0]`` ``product[1][8]``'s scan-data pin
through one hold cell, -0.022 ns), which the flow's final report read at +0.022 ns. The late port registers are
``u_sample``'s ``smp_ready``, ``first_q`` and ``valid_q`` and one more, 0.77 ns after the mean; already at the tree
(placement estimate) ``smp_ready`` sat 0.50 ns after the mean of all registers (``rel_13``: 0.33 ns), and the ECO
found no earlier leaf within 150 um to move them to. The clock-pin slew is at one memory-write register of the
post-processor. None of the three was traced further. Since
release 1.3 signs off and ``rel_15`` does not, release 1.3 stays, the main line's flow returns to release 1.3's
(the commit after 6687484), and ``rel_15``'s figures are not in ``runs/signoff.csv``.
