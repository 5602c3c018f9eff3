Partition RC correlation
========================

Runs ``part_route_first``, ``part_route_margins``, ``part_route_slow_rc``, ``part_route_hold`` and
``part_route_slew``, each from placement to the extracted final database, measured by
``scripts/rc_correlation.py`` against the targets: per-layer wire capacitance within 8% of extracted over nets
with more than 100 um of route, and the setup slack of the 500 worst endpoints within 0.25 ns of extracted.

Platform table
--------------

With the platform's ``setRC.tcl``, the first routed partition missed both targets (extraction at nominal):

.. code-block:: text

   Metal2     1000          15860.4       11156.6    42.2%
   Metal3     1057          31641.5       27945.0    13.2%
   Metal4       37            834.4         673.6    23.9%
   Metal5      633          27632.3       49058.8   -43.7%
   endpoints 490: global route minus extracted slack, mean +0.236 ns, largest +1.017 ns at u_slice2/u_lane0/sample_index[1]$_DFF_P_/D
   worst slack: global route 1.069 ns, extracted 0.535 ns

The platform's table comes from a fit over other designs. Here Metal5 carries the grid's 2 um straps every
11.34 um, so a signal wire on Metal5 has a wide grounded neighbour on one side or the other, and its extracted
capacitance is 2.5 times the table's. A least-squares fit of each net's capacitance to its guide length on each
layer gave, in fF/um, 0.083 (Metal2), 0.147 (Metal3), 0.056 (Metal4) and 0.190 (Metal5) for the extraction,
against 0.115, 0.162, 0.102 and 0.076 for the global-route estimate of the same nets.

Partition table
---------------

``flow/ase_part/layer_rc.tcl`` scales the platform's capacitance by the ratio of the two fits and is read by the
global-route stage. The first version was fitted to the nominal extraction. Sign-off times the slow corner at 1.12
times nominal capacitance, so the flow now writes slow and fast SPEF files with ``adjust_rc`` and the table is
fitted to the slow one. One more step corrected each layer by the error left in the measured table.

The endpoint misses sat on paths where a weak gate (``sg13g2_nor2_1``, ``sg13g2_nand3_1``, ``sg13g2_buf_1``) drives
300 to 500 um of wire with slews of 1 to 1.4 ns, where an error of 20% in the wire turns into 0.3 ns of delay:

.. code-block:: text

   global route:  5    0.084    1.094    1.077    6.461 ^ u_slice0/_518_/Y (sg13g2_nor2_1)
   extracted:     5    0.106    1.359    1.252    6.743 ^ u_slice0/_518_/Y (sg13g2_nor2_1)

The repair stages therefore hold signal slews to 0.75 ns, a limit of the flow alone (the SDC is unchanged), which
costs about 5,000 um2 of buffers and gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2 / Metal3 / Metal4 / Metal5
     - Largest endpoint difference (ns)
     - Worst slack, global route / extracted (ns)
   * - ``part_route_first``, platform table, nominal
     - +42.2 / +13.2 / +23.9 / -43.7%
     - +1.017
     - 1.069 / 0.535
   * - ``part_route_margins``, nominal fit
     - +12.5 / +2.6 / -4.1 / +6.6%
     - -0.582
     - 0.995 / 0.988
   * - ``part_route_slow_rc``, slow fit
     - +4.8 / -1.8 / -8.6 / -0.3%
     - +0.679
     - 0.899 / 0.764
   * - ``part_route_hold``, Metal4 corrected
     - +5.2 / -0.7 / -5.6 / +0.6%
     - +0.675
     - 0.901 / 0.943
   * - ``part_route_slew``, 0.75 ns slew limit
     - +4.3 / +0.1 / -7.5 / +0.9%
     - -0.296
     - 0.993 / 0.964

In ``part_route_slew`` every layer is within 8% and the mean endpoint difference is -0.001 ns. 498 of the 500
endpoints are within 0.25 ns. The two that are not are the test-enable pins of two clock gates in ``u_slice1``:

.. code-block:: text

   -0.296 u_slice1/u_gate_chain/u_cell/SCE
   -0.279 u_slice1/u_gate_shadow/u_cell/SCE

Both are ends of the ``scan_en`` tree, which the flow times at the functional period only because it frees the
test controls. ``scan_en`` is constant in both sign-off modes, so no sign-off path ends there, and the global route
reads them pessimistic. The endpoint target stays missed by 0.046 ns and is listed as pending.

Not checked: the per-layer table against the top level, which has no Metal5 grid in its own region and may need
its own fit.

Fitted wire capacitance (commits 1ff4a2b and b9bf3d4)
-----------------------------------------------------

From commit 1ff4a2b the merged estimate reads ``flow/ase_part/wire_caps.txt`` (``make part-wire-caps``, fitted on
build ``rel_6``): each net under 100 um of guides takes its placement estimate times 1.0315, the least-squares ratio
of those 7,312 nets' extracted wire capacitance to their estimate (18,428 fF estimated, 19,086 fF extracted;
``rel_10``'s nets give 1.037). ``make part-rc`` of commit b9bf3d4 on ``rel_10``'s databases (run
``rel_10_wire_caps``, the estimate's report stage run again) gives the same three misses as before, 497 of 500
within 0.25 ns, mean -0.000 ns, largest -0.364 ns at ``u_slice2/bank_address[4]``.

The top's layer models (a capacitance a um that grows with the route guides in the gcells that a net crosses, or
with the router's use of those gcells; ``runs/top_rc_correlation.rst``) were fitted the same way on the
partition's ``rel_6``. Judged on ``rel_10`` they brought single nets closer (10.1 to 8.9 and 8.8 fF rms a net) and
the endpoints further: the guide count gave 494 of 500 without the short-net factor and 492 with it, the gcell use
494 with it, the new misses being ``bank_read``, ``use_address`` and ``bank_enable`` of ``u_slice3`` (-0.29 to
-0.35 ns). Neither is in the partition's file.

The misses are long Metal5 nets of the slices' bank controls, which the table reads well above their extraction,
and whose extraction no gcell figure predicts. On ``rel_10``, nets of about 740 um of Metal5 on the same rows of
the logic band extract at 0.146 to 0.29 fF a um:

.. code-block:: text

   net        Metal5 (um)   mean guides a gcell on Metal5   extracted (fF)   table estimate (fF)
   net3271    742            3.6                             108.6            180.5
   net3275    734            5.7                             120.6            180.2
   net3461    583            6.0                             171.5            132.5
   net3323    756            5.7                             220.9            189.3

``net3275`` and ``net3461`` cross gcells of the same use and differ by a factor of 1.8 a um: a wire's capacitance
follows whether the next track on each side is taken, which the global router, with 7.2 um gcells, does not
decide. The drivers of these nets are weak (the paths have 2.5 ns of slack), so 60 fF of error is 0.3 ns of delay.

Slew limit of 0.50 ns (commit 9e68300)
--------------------------------------

The three misses of release 1.3 run through chains of ``sg13g2_buf_1`` fanout buffers and weak gates on the long
nets, and their error is spread over a few stages of each path. On ``u_slice2/bank_address[4]`` the estimate reads
0.085 ns more at ``fanout2770`` (72 fF at global route, 49 fF extracted, slew 0.375 ns) and 0.115 ns more at
``_538_`` (an ``sg13g2_nand3_1`` on 36 fF against 25 fF, slew 0.550 ns); the scan-enable path of
``u_slice1/u_gate_chain`` loses 0.109 ns at ``fanout3008`` (76 fF against 52 fF, slew 0.481 ns). Each of these
drivers met the flow's slew limit of 0.75 ns with its 20% margin, so electrical repair left them alone.

Three partitions were built from an empty folder to the final database, each with one change to the repair
stages, and measured by ``make part-rc part-margins``. ``part_slew_050`` lowers ``part(max_slew)`` to 0.50 ns.
``part_no_buf1`` keeps 0.75 ns and sets ``sg13g2_buf_1`` don't-use ahead of each ``repair_design`` (placement,
after the tree and at global route), and ``part_slew_050_no_buf1`` does both. All three were run from commit
ec6ec5f with the change in the working tree. The first change is commit 9e68300; the other two are not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints within 0.25 ns
     - Mean / largest (ns)
     - Metal2 / Metal3 / Metal4 / Metal5
     - Final setup, hold at fast (ns, flow)
     - Cell area (um2)
   * - ``rel_12`` (release 1.3), 0.75 ns
     - 497
     - -0.000 / -0.364
     - +2.4 / +3.9 / +6.8 / +3.6%
     - +0.939, +0.025
     - 211,225
   * - ``part_slew_050``
     - 500
     - -0.001 / +0.123
     - +0.8 / +4.3 / +5.6 / +3.1%
     - +1.021, +0.016
     - 216,117
   * - ``part_no_buf1``
     - 500
     - -0.006 / +0.216
     - -1.5 / +4.6 / +0.1 / +3.0%
     - +0.975, +0.027
     - 213,212
   * - ``part_slew_050_no_buf1``
     - 500
     - -0.008 / +0.177
     - -2.0 / +4.0 / +3.3 / +3.3%
     - +0.985, +0.034
     - 218,521

All three meet both targets. The flow takes the slew limit alone, whose largest difference (0.123 ns at
``u_slice0/u_lane2/chain[8]`` SCE) leaves the most room under 0.25 ns, for 2.3% more cell area. With it the bank
address paths gained about 1 ns of slack and left the list of worst endpoints. The stage-margin check passes in all
three; the bands that ``part_slew_050`` would derive (placement +0.15, tree +0.65, global route +0.10 ns) are within
the bands in use.

Sign-off of ``part_slew_050`` failed on one pin: ``u_slice2/u_bank/u_macro/A_BM[47]`` read 0.606 ns of slew at the
slow corner against the bank's 0.595 ns. Its driver, ``fanout4007`` (``sg13g2_buf_1``, seven loads, 71 fF), was
put in by the global-route stage's electrical repair, which timed it on an estimated wire; on the routed estimate
the pin read 0.586 ns and eleven more mask pins of that bank 0.51 to 0.52 ns, over the SDC's 0.50 ns. Commit
1fd81ab repairs electrical limits once more after the repaired nets are routed, and repairs hold after that
(``flow/ase_part/global_route.tcl``). Run ``part_slew_050_second_round`` (the same partition build with that stage
and the ones after it redone) found four slew violations in the second round and fixed them, and gives 500 of 500
endpoints within 0.25 ns (mean -0.002 ns, largest -0.135 ns at ``u_slice2/read_word[2]`` SCE), per-layer
Metal2 +0.6%, Metal3 +3.8%, Metal4 +5.8% and Metal5 +3.5%, final setup +1.015 ns and hold at fast +0.019 ns in the
flow, and 216,131 um2 of cells. Sign-off's electrical check passes on it.

Build ``rel_13`` (commit 1fd81ab, from an empty folder) repeats ``part_slew_050_second_round`` (same netlist) and
gives SIGNOFF PASS (29 checks), 500 of 500 endpoints within 0.25 ns (largest -0.135 ns) and every layer within 8%.
The strict antenna check (``make part-antenna-strict``), which no run above had included, fails on four gate
polygons: two at a ratio of 205.1 in ``u_slice1``'s bank, first read as ``A_MEN``'s (the net
``u_slice1/u_bank/net3835``, which a hold delay cell drives and whose own diode is on it) and later traced to
``A_CLK``, the bank's clock pin, which had no diode (``runs/part_routing.rst``), and two at 200.3 in
``u_slice3/u_packer/piece[59]``.
Release 1.3's partition passes the same check. Repair had also split 31 of the 560 bank-input diodes from the nets
of the pins they stand before: run ``part_diode_reconnect`` (commit 1fd81ab with each diode connected back to its
pin's net after hold repair, not committed) clears the ``piece[59]`` gates and leaves the two ``A_MEN`` gates at
205.1, with 500 of 500 endpoints within 0.25 ns (largest +0.160 ns), as a diode on ``A_MEN``'s net cannot serve
``A_CLK``'s gates. The main line
therefore keeps release 1.3's partition flow (0.75 ns, one electrical round); the two commits stay in its history.

Builds ``rel_14`` and ``rel_15`` (commits 63080a9 and 6687484, which differ only at the top) carry the 0.50 ns
limit and the second round again, with a diode on each bank clock pin, the bank-input diodes put back on their
pins' nets after repair, and route-stage diodes beside pins within 20% of the antenna ratio. Their partitions are
the same (the route stage put six diodes in, as in run ``s14_route_diodes``), and ``rel_15``'s gives SIGNOFF PASS
(29 checks; setup +1.001 ns, hold +0.034 ns, 38.62 mW), 500 of 500 endpoints within 0.25 ns (mean +0.012 ns,
largest +0.158 ns at ``u_slice1/u_lane1/sample_valid`` D), per-layer Metal2 -2.3%, Metal3 +4.7%, Metal4 +5.0% and
Metal5 +3.6%, and passes the strict antenna check, the stage margins, the views and the scan shift. That closes
the partition's RC figure in a clean build, but the top of ``rel_15`` misses sign-off (``runs/clean_builds.rst``),
and the main line keeps release 1.3's flow at both levels.

The estimate that global route repairs on (builds ``rel_20`` to ``rel_22``)
---------------------------------------------------------------------------

Up to release 1.4 the endpoint figure was taken on the merged estimate, in a report session of its own, while
global route repaired setup on the router's estimate. Build ``rel_21`` (commit cbcbe00) repaired the partition's
global route on the merged estimate; its partition signed off and read 500 of 500 endpoints within 0.25 ns on it
(mean -0.010 ns, largest -0.192 ns at ``u_slice1/byte_read[1]``'s scan enable), Metal2 to Metal5 within 4.7%.
The top of that build did not finish (top-level record "Top RC correlation"), and the flow stays on the router's
estimate, with which ``rel_20`` (commit 21e05a2) signs off. On ``rel_20``'s partition, 1,770 signal nets over
100 um, all with guides, read Metal2 +0.1%, Metal3 +4.7%, Metal4 +1.4% and Metal5 +3.2%; the router's estimate
puts 494 of the 500 worst endpoints within 0.25 ns (mean -0.019 ns), the merged one 500 (mean +0.007 ns, largest
+0.137 ns). The router's six misses are lane ``sample_valid`` registers of ``u_slice0`` to ``u_slice2``, read
0.256 to 0.352 ns worse at global route than extracted; they were not traced. From commit e1e54d9 ``make part-rc``
judges the router's list, and the figure stands in ``signoff/pending``.

Release 1.6 (build ``rel_24``, commit e63f381) rebuilt the partition from an empty folder with the same RTL and
flow, and its final database reads the same figures as ``rel_20`` and ``rel_22``: Metal2 +0.1%, Metal3 +4.7%,
Metal4 +1.4% and Metal5 +3.2%, 494 of 500 endpoints on the router's estimate and 500 on the merged one.

The implementation flow chapter's results up to release 1.4
------------------------------------------------------------

The implementation flow chapter carried these results up to release 1.4. The chapter now gives release 1.6's
figures on the estimate that global route repairs on; the results stand here as they were written.

Build ``clean_1`` (commit 643f68a), whose partition is that of ``rel_1``, has 1,655 signal nets over 100 um, all with guides:

.. list-table::
   :header-rows: 1

   * - Layer
     - Guide length (um)
     - Routed length (um)
     - Estimate (fF)
     - Extracted (fF)
     - Error
   * - Metal2
     - 36,369
     - 40,313
     - 4,885
     - 6,508
     - -24.9%
   * - Metal3
     - 142,129
     - 144,059
     - 27,350
     - 26,470
     - +3.3%
   * - Metal4
     - 32,119
     - 32,753
     - 3,907
     - 4,651
     - -16.0%
   * - Metal5
     - 222,912
     - 221,887
     - 51,139
     - 49,433
     - +3.5%
   * - All
     - 433,529
     - 439,012
     - 87,281
     - 87,062
     - +0.3%

The detailed router keeps the layers of global routing, except that routed Metal2 is 11% longer than its guides.
The table in use fails on Metal2 and Metal4. It was fitted with each net's whole capacitance put into the layer
that holds most of its guides, which is not a per-layer figure. The fit of this run gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (kohm/um)
     - Capacitance (pF/um)
     - Capacitance in use (pF/um)
   * - Metal2
     - 4.378E-04
     - 1.605E-04
     - 1.215E-04
   * - Metal3
     - 4.401E-04
     - 1.814E-04
     - 1.807E-04
   * - Metal4
     - 4.360E-04
     - 1.407E-04
     - 1.163E-04
   * - Metal5
     - 4.400E-04
     - 2.230E-04
     - 2.247E-04

Each via of Via1 to Via4 fits at 20 ohm. The capacitance residual is 9.7 fF rms, 18.5% of the mean net, because
coupling depends on the neighbours. The standard errors are 4.9% on Metal2, 1.4% on Metal3, 5.7% on Metal4 and
0.6% on Metal5. The resistance residual is 0.9 ohm rms (0.2%), since the kit's extraction rules
give Metal2 to Metal5 the same 0.44 ohm/um. The platform's resistances in use are 1.4 to 5.8 times that. With the
fitted capacitances the same nets read Metal2 -0.9%, Metal3 +3.7%, Metal4 +1.6% and Metal5 +2.7%.

498 of the 500 worst endpoints are within 0.25 ns, with a mean difference of -0.001 ns. The worst slack is
0.993 ns at global route and 0.964 ns extracted. The two misses, -0.296 and -0.279 ns, are the test-enable pins of
two clock gates (``u_slice1/u_gate_chain`` and ``u_slice1/u_gate_shadow``), ends of the ``scan_en`` tree that no
sign-off mode times, and they are listed in ``signoff/pending``. ``make part-rc`` therefore fails on this run, on
Metal2, Metal4 and those two endpoints.

The table in ``flow/ase_part/layer_rc.tcl`` has been this fit since build ``rel_2``. On build ``rel_5`` (1,657 nets
over 100 um, all with guides) it reads Metal2 -3.0%, Metal3 +4.8%, Metal4 +4.8% and Metal5 +4.3%, every layer
within 8% (a fit of that run would read +0.2% to +4.1% on the same nets). On the router's estimate alone, 482 of
the 500 worst endpoints are within 0.25 ns (mean difference -0.021 ns), on builds ``rel_2`` to ``rel_6`` alike.
Until commit e7f23db the script printed only the largest difference, and this record gave the count as 499 of
500; the recount with the script that lists every miss gives 18 misses, from -0.26 to -0.573 ns, all slice
control registers (``bank_address``, ``bank_read``, ``bank_enable``, ``use_address``) and lane ``sample_valid``
ends. The largest is ``u_slice2/bank_address[4]`` (2.401 ns at global route, 2.974 ns extracted): its path runs
through 14 weak stages (``sg13g2_buf_1`` fanout buffers and ``nand3_1``) whose nets read 10 to 85% more
capacitance than extracted (``u_slice2/_538_/Y`` 37 against 20 fF).

With the merged estimate (``make part-rc`` of commit e7f23db on build ``rel_6``'s databases, and again on
``rel_8``), 496 of the 500 are
within 0.25 ns, with a mean difference of +0.017 ns. The four misses are ``u_slice2/bank_address[4]`` (-0.426 ns),
``u_slice2/bank_address[2]`` (-0.340 ns), ``u_slice1/bank_read`` (-0.279 ns) and ``u_slice1/use_address``
(-0.277 ns). What remains on ``bank_address[4]`` is a net of the other kind: ``u_slice2/_244_`` (the output of
``_538_``) is 144 um on Metal5, estimated at 34 fF with the table's Metal5 figure and extracted at 17 fF, half
of the table's capacitance a um, because coupling depends on the neighbours that a wire has, which no layer table
sees (the fit's residual is 18.5% of the mean net). ``make part-rc`` fails on these four endpoints, and the item
stays in ``signoff/pending``.

Release 1.2's partition (``rel_10``) reads 497 of 500 within 0.25 ns, and so it does with the short-net factor
(commit b9bf3d4, run ``rel_10_wire_caps``: mean -0.000 ns, largest -0.364 ns at ``u_slice2/bank_address[4]``, then
``bank_address[3]`` -0.293 ns and the scan enable of ``u_slice1/u_gate_chain`` -0.259 ns). Long Metal5 nets of the
bank controls on the same rows, crossing gcells of the same use, extract at 0.15 to 0.29 fF a um, as the next
track on each side is taken or not, which global routing does not decide.
