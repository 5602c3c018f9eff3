Top RC correlation
==================

The requirement: per-layer wire capacitance after global routing within 8% of extracted over nets longer than
100 um, and the setup slack of the 500 worst endpoints within 0.25 ns of extracted, at both levels.
``make top-rc`` (``scripts/rc_layers.py`` and ``scripts/rc_correlation.py``) measures the top; the method is in the
top-level flow chapter, "RC correlation". This record holds the top's layer table, its refit on build ``rel_5`` and
the five attempts at the endpoint figure.

Layer table
-----------

.. list-table::
   :header-rows: 1

   * - Table (``flow/ase_top/layer_rc.tcl``)
     - Fitted on
     - Metal2 / Metal3 / Metal4 / Metal5 (pF/um)
     - Read on
     - Metal2 / Metal3 / Metal4 / Metal5 error
   * - Until commit 94d4132
     - routed top of 25 December, before its ECO
     - 1.6549 / 1.7825 / 2.0671 / 2.1694 E-04
     - builds ``rel_4`` / ``rel_5``
     - +3.4 / +2.1 / -1.1 / +7.9% and +4.5 / +2.0 / -1.7 / +8.5%
   * - From commit 203b44a
     - build ``rel_5``'s routed top (release 1.0), 10,568 nets
     - 1.6720 / 1.8041 / 2.0975 / 2.0690 E-04
     - build ``rel_6`` (``make top-rc``, 10,593 nets)
     - +6.3 / +2.9 / -1.2 / +4.7%
   * - From commit 203b44a
     - as above
     - as above
     - build ``rel_10`` (release 1.2, 10,590 nets)
     - +6.8 / +1.8 / +1.2 / +3.4%

Both are the non-negative least-squares fit that ``scripts/rc_correlation.py`` prints: each net's extracted wire
capacitance (slow corner) against its routed length a layer. The global-route lengths a layer are within 3.1% of
the routed ones on both builds, so the router keeps global route's layers. Metal5 read 8% high with the older
table because its Metal5 value was 4.9% above what ``rel_5``'s extraction gives, and global route's short-net
excess (below) adds about 3.5% on every layer once it is shared out by guide length.

Endpoints: where the difference comes from
------------------------------------------

``make top-rc-estimates`` (``scripts/rc_estimates.tcl`` and ``scripts/rc_estimates.py``) reads the top's
``5_global_route.odb`` and its routed database before the ECO (``6_route.odb`` with its extraction), with the
table in use, and compares the two net by net, and the worst endpoints under each estimate. Its two OpenROAD
sessions and the summary were run with the target's settings on build ``rel_6``'s databases (commit 8f36e2a,
the refitted table). An earlier run on build ``rel_5``'s databases gave the same picture (global route -0.396 ns
and the placement estimate +0.150 ns against the routed extraction):

.. code-block:: text

       guide um    nets  estimate fF  on Metal2  extracted fF  ratio
      14.4-28.8    7828         1.31       1.31          0.86   1.52
      28.8-43.2   11062         2.67       2.66          1.35   1.97
      43.2-57.6    9190         3.04       1.68          1.85   1.64
      57.6-72.0   15253         4.59       2.90          2.84   1.62
      72.0-86.4    2175         6.48       3.79          4.75   1.36
     86.4-100.8    4787         7.99       4.44          6.24   1.28
    100.8-115.2    1210         9.40       5.08          7.76   1.21
         172.8+   12158        52.95      11.74         51.03   1.04
   nets under 100 um of guides, by pin count
    pins    nets  estimate fF  extracted fF  excess a pin fF
       2   32083         3.06          1.88             0.59
       3   13878         4.51          2.91             0.54
       4    2202         5.72          3.93             0.45
   global route        against routed extraction: 500 endpoints, mean -0.415, from -0.863 to +0.111, 364 beyond 0.25
   placement estimate  against routed extraction: 500 endpoints, mean +0.125, from -0.404 to +0.722, 98 beyond 0.25
   global route        against sign-off         : 500 endpoints, mean -0.410, from -1.111 to +0.595, 366 beyond 0.25
   placement estimate  against sign-off         : 500 endpoints, mean +0.126, from -0.445 to +0.665, 97 beyond 0.25

The global-route estimate of a net under 100 um is 1.3 to 2 times its extraction, about 0.5 fF a pin more, and
almost all of that estimate lies on Metal2 (the column is the estimate less the estimate with Metal2's capacitance
set to zero). Two thirds of the top's 69,000 signal nets are that short. The estimate joins each pin to the centre of
its 7.2 um gcell on the layer above the pin's (Metal2), and routes from gcell centre to gcell centre, so a pin costs
about 3.6 um of Metal2 on average, where the router joins neighbouring pins directly. Over a path of 30 such
stages this is the 0.4 to 0.9 ns by which global route reads the worst endpoints pessimistic, and it is already
there before the ECO (mean -0.415 ns against the routed top's own extraction).

Attempts at the endpoint figure
-------------------------------

1. **Layer table fitted to the extraction** (commit 65156b0 and this refit). It brings the long nets within 8% a
   layer, and leaves the short-net excess, which is a cost a pin, not a cost a um. Removing that excess with the
   table would need Metal2 at 0.4 to 0.5 times its fitted value, which would put the long nets' Metal2 about 50% low
   and fail the per-layer figure: no single table meets both halves of the requirement with this estimate.
2. **Buffer trees on the reset and scan-enable nets before global routing.** Electrical repair at placement
   buffers these nets of several thousand loads with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` kept out, so global
   route times the tree that is extracted. In builds ``rel_5`` and ``rel_6`` none of the top's 500 worst
   endpoints is a reset or scan-enable pin, and the partition's 195 reset pins among its 500 worst read -0.183 to
   +0.104 ns against sign-off. The misses that remain are data paths through short nets.
3. **A finer gcell grid.** A 3.6 um ``dbGCellGrid`` written into ``5_global_route.odb`` before ``global_route``
   left the router's resources unchanged (the same routing-resource table as at 7.2 um): the global router of
   this OpenROAD sets its own grid and has no command to change it. The placement estimate, which joins pins by
   Steiner trees, was measured instead: it reads the same endpoints 0.125 ns optimistic on average against the
   routed extraction (98 of 500 beyond 0.25 ns), because it does not see the detours round the SRAM rows.

4. **A merged estimate** (commit e7f23db): the placement estimate's Steiner wire for each signal net under 100 um
   of guides, the router's wire with the layer table for the longer nets and the clock nets, written by
   ``estimate_parasitics -spef_file`` and merged by ``scripts/merge_parasitics.py``. A report stage of its own
   (``global_route_estimate.tcl`` at each level) times the global-routed database on it; global route still
   repairs on the router's estimate. Measured with the level's ``make top-rc`` / ``make part-rc`` of commit e7f23db
   on build ``rel_6``'s databases, and the top also on ``rel_5``'s:

   .. code-block:: text

      top, rel_6   router's estimate  mean -0.410, from -1.111 to +0.595, 366 of 500 beyond 0.25 ns
                   merged estimate    mean +0.002, from -0.570 to +0.403,  16 of 500 beyond 0.25 ns
      top, rel_5   router's estimate  mean -0.414, from -0.876 to +0.118, 402 of 500 beyond 0.25 ns
                   merged estimate    mean +0.008, from -0.437 to +0.427,  22 of 500 beyond 0.25 ns
      partition    router's estimate  mean -0.021, from -0.573 to +0.104,  18 of 500 beyond 0.25 ns
                   merged estimate    mean +0.017, from -0.426 to +0.176,   4 of 500 beyond 0.25 ns
      top, rel_8   merged estimate    mean +0.008, largest -0.570,           16 of 500 beyond 0.25 ns
                   (commit 6d11515: port budgets read on each side's own parasitics)

   The first six lines compare against the top's final reports as they were written before commit 6d11515, which
   read the port budgets before any parasitics; ``rel_8``'s layout is ``rel_6``'s, and its line is the measure of
   the flow as it now stands. Two of its 16 misses differ from ``rel_6``'s (``u_reg_port.hold_rdata[3]`` and
   ``sum[31]`` of ``g_group_i[0]`` in place of ``srf_data[33]`` and ``srf_data[34]``).

   Variants, all on ``rel_6``'s top and against the final reports of that time: a boundary of 50 um left 122 beyond, 150 um 34 and 250 um 41; the clock nets
   merged as well, 15; the short nets' placement capacitance scaled by 1.06 or 1.12 (a least-squares fit of their
   extraction gives 1.056), 11 beyond in both, with the largest miss at -0.618 and -0.666 ns. The merge keeps the
   boundary of the per-layer figure, 100 um, and no scale. A capacitance a um that follows each layer's use was
   tried on the long nets as well: each net's extracted capacitance fitted, over ``rel_5``'s 10,568 nets, to its
   guide length a layer and that length times the mean number of guides in the gcells that it crosses on the
   layer (Metal5 113.7 + 11.9 aF/um a guide, for instance), and each long net's global-route estimate scaled to
   the fit. On ``rel_6``'s nets the error fell from 18.0 to 13.9 fF rms a net, and ``net16543`` (807 um of Metal5)
   read 113 fF against 98 extracted, where the table reads 170; but the endpoints moved the other way, to a mean of
   +0.089 ns with 48 beyond 0.25 ns (21 with the short nets scaled by 1.056 as well), because the long nets'
   excess had been offsetting the short nets' shortfall. It is not in the flow. The misses that remain are of
   three kinds, where traced (top-level flow chapter, "RC correlation"): an endpoint that the ECO moved by
   0.91 ns, paths of many short nets that the Steiner wire reads 10 to 15% light, and single long nets that extract
   at about half the table's capacitance a um because they run with few neighbours; three misses of ``rel_8`` were
   not traced. A layer table sees none of these.

The endpoint figure stays open at the top (``rel_8`` with the merged estimate: mean +0.008 ns, 16 of 500 beyond
0.25 ns, largest -0.570 ns at ``u_post.u_envelope.g_group_i[2].u_products.product[1][31]``, an endpoint that the
ECO repaired) and at the partition (4 of 500 beyond, largest -0.426 ns at ``u_slice2/bank_address[4]``). The
partition's count on the router's estimate was given as 499 of 500 in earlier records, read from the check's
largest difference, which was all it printed; the recount is 482 of 500. A capacitance a um that follows each
gcell's use made single nets better and the endpoints worse, so the figure's limit is not in the long nets'
capacitance alone. Not tried: the placement estimate's resistance (the platform's 2.07 ohm/um against the
extraction's 0.44 ohm/um), the clock tree's own nets, whose leaf nets read up to 25% high on the router's
estimate, and an estimate of the endpoints that the ECO will move.

Release 1.2
-----------

Build ``rel_10`` (commit 6a1d79c) is the first top with the SRAM input diodes and the fitted clock wire to reach
sign-off. ``make top-rc`` on it reads the merged estimate +0.020 ns against sign-off on average, with 440 of the 500
worst endpoints within 0.25 ns (``rel_9``, the same flow without the clock wire: 471). All 60 misses are optimistic
estimates, +0.25 to +0.43 ns, at the end of paths of about 30 stages:

.. code-block:: text

   41  u_image.u_bank0/1/2.u_macro/A_DIN[...]      largest +0.430 ns (A_DIN[9] of bank 2: 1.415 against 0.985 ns)
    9  u_post.u_spline.partial[22..31]             largest +0.355 ns
   10  u_post.u_envelope level_i, sum, products    largest +0.297 ns

On ``A_DIN[9]`` of bank 2 the data arrives 0.359 ns later extracted (11.396 against 11.037 ns at the slow corner), a
few picoseconds a stage, and the capture clock 0.043 ns earlier. The nets' capacitance is 5 to 20% above the
estimate, on short nets and long ones alike (``place17014``, eight SRAM data pins, 0.135 against 0.160 pF). The two
sides start at different boundary registers of the same cone (``u_boundary2`` and ``u_boundary1``). This was not
traced further. The short nets' placement capacitance scaled by 1.056 and 1.12, timed in a session of its own that
reads the port budgets on the router's estimate before the merged one is read (``make top-rc`` reads them again on
the merged one), left 433 and 452 of the 500 within 0.25 ns, with port paths of the stream output now the largest
misses (``srf_data[51]``, -0.455 and -0.462 ns). The session is not the check's own, and the scale was not taken
further.
Fitted wire capacitance (attempt 5)
-----------------------------------

From commit b9bf3d4 the merged estimate corrects its wire capacitance by a model fitted to extraction, in
``flow/ase_top/wire_caps.txt``, written by ``scripts/wire_caps.py fit`` (``make top-wire-caps``) from build ``rel_6``
(release 1.1) and read by ``scripts/merge_parasitics.py``:

- Each net under 100 um of guides takes its placement estimate times 1.0556, the least-squares ratio of those
  nets' extracted wire capacitance to their estimate (48,980 nets, 106,661 fF estimated and 113,140 fF extracted;
  ``rel_10`` gives 1.060, the partition's ``rel_6`` 1.032 and ``rel_10`` 1.037). The placement estimate's wire is
  the platform's single figure, 0.173 fF a um.
- Each longer signal net takes its global-route estimate times the ratio of a layer model to the layer table for
  its guide lengths. In the model a um of wire on layer L costs ``BASE_L + PER_USE_L * U``, where U is the mean use
  of the gcells that the net crosses on L: the global router's usage over its capacity in each gcell (taken at
  most 2; a gcell without capacity counts as full), which ``ase_merged_estimate`` writes with the guides
  (``estimates/gcells.txt``, ``estimates/guides.txt``). Coupling to the wires beside a net is most of its
  capacitance, and the use is the share of the tracks beside it that are taken; since the capacity is what the
  router leaves after blockages, a gcell beside an SRAM that holds a few wires reads as full. The eight figures are
  the non-negative least squares fit over ``rel_6``'s 10,594 nets over 100 um (rms error 12.7 fF a net, where the
  layer table leaves 16.3 fF; ``rel_10``'s nets 11.9 against 15.8 fF).

  .. code-block:: text

     layer    BASE (fF/um)   PER_USE (fF/um)   table (fF/um)
     Metal2   0.0254         0.1895            0.1672
     Metal3   0              0.2333            0.1804
     Metal4   0.0869         0.1769            0.2098
     Metal5   0.0941         0.2046            0.2069

Commit 1ff4a2b had the same form with U the mean number of route guides in the gcells crossed, which does not see
how many tracks a gcell has. The models are fitted on one build and judged on others. Every endpoint list is timed
as the flow's own stage does (``flow/ase_top/global_route_estimate.tcl``); "routed" is the routed top before its ECO
(``6_route.odb`` with its extraction, port budgets read after it), which has the netlist of global route, and
"sign-off" the final reports:

.. code-block:: text

   build    estimate                                  against sign-off            against routed, before the ECO
   rel_10   merged (release 1.2)                      440 of 500, mean +0.020     449 of 500, mean +0.035
   rel_10   guide-count model, fitted on rel_6        474 of 500, mean -0.038     495 of 500, mean -0.024
   rel_10   gcell-use model, fitted on rel_6 (flow)   489 of 500, mean -0.023     500 of 500, mean -0.008
   rel_8    merged                                    484 of 500, mean +0.008     471 of 500, mean +0.004
   rel_8    guide-count model, fitted on rel_10       489 of 500, mean -0.069     487 of 500, mean -0.073
   rel_8    guide-count model, fitted on rel_6        492 of 500, mean -0.058     494 of 500, mean -0.061
   rel_8    gcell-use model, fitted on rel_6 (flow)   495 of 500, mean -0.037     498 of 500, mean -0.041

``rel_8``'s layout is ``rel_6``'s, so only ``rel_10`` judges the flow's model on a layout that it was not fitted
on. ``make top-rc`` of commit b9bf3d4 on ``rel_10``'s databases, with only the estimate's report stage run again
(run ``rel_10_wire_caps``), prints 489 of 500 within 0.25 ns, mean -0.023 ns, largest -0.335 ns; the per-layer
figure, which judges the layer table, is unchanged. Against the routed top before the ECO every one of the 500 is
within 0.25 ns (largest +0.250 ns). All 11 misses against sign-off come from the ECO:

.. code-block:: text

   endpoints                                     estimate less   estimate less     routed less
                                                 sign-off        routed            sign-off (ECO)
   9  u_post.u_spline.partial[22, 24..31]        +0.25..+0.29    +0.06..+0.10      +0.19
   2  envelope products [1][28], [1][30] of      -0.26, -0.34    +0.07, +0.05      -0.33, -0.39
      g_group_q[1]

The spline's 0.19 ns comes from the ECO's electrical repair. Antenna repair in the routing stage put seven
diodes on ``net20095`` (``place20095``, ``sg13g2_buf_16``, 0.16 pF), which took the net from three loads to ten,
over the Liberty's fanout limit of 8 (a diode's pin counts as a load); the ECO's ``repair_design`` then put
``fanout27886`` (``sg13g2_buf_4``, 0.25 ns) between the net and eight of its loads, one of them on every one of
these paths. On ``rel_10`` the routing stage's antenna repair put diodes on 114 nets, and took 8 over 8 loads
(up to 10 diodes on one net); global routing's own antenna repair had left one (``net20584``, 6 diodes). The
envelope products are paths that the ECO's setup repair worked on (setup -0.160 ns before it). On ``rel_8`` the
five misses are two ECO moves (``product[1][31]`` of ``g_group_i[2]`` -0.91 ns, ``u_sample.smp_ready`` +0.53 ns),
``memory_write_data[41]`` (ECO -0.29 ns) and two of the estimate's (``sum[31]`` of ``g_group_i[0]`` -0.35 ns,
``u_reg_port.hold_rdata[3]`` -0.32 ns).

At the partition neither layer model holds: fitted on its ``rel_6`` and judged on ``rel_10``, they take the
partition's endpoints from 497 to 494 or fewer within 0.25 ns (``runs/part_rc_correlation.rst``), so its file has the
short-net factor alone.

Release 1.3
-----------

Build ``rel_12`` (commit 0176e66, one ``make -j 3 signoff`` from an empty build folder) has the gcell-use model
and the ECO that holds nets whose loads exceed 8 only through antenna diodes out of electrical repair
(``runs/top_closure.rst``, run ``top_eco_diode_fanout``). Its layout is ``rel_10``'s up to routing, and its
global-route estimate is that of run ``rel_10_wire_caps``. ``make top-rc`` reads the 500 worst endpoints at -0.020 ns
against sign-off on average, 497 of them within 0.25 ns:

.. code-block:: text

   endpoint                                                   estimate less   estimate less   routed less
                                                              sign-off        routed          sign-off (ECO)
   u_post.u_envelope.g_group_q[1].u_products.product[1][30]   -0.310          +0.050          -0.360
   u_post.u_envelope.g_group_i[2].u_products.product[1][31]   -0.255          +0.027          -0.281
   u_post.u_envelope.g_group_q[0].u_products.product[1][31]   -0.251          -0.202          -0.049

The first two were setup misses on the routed top's extraction (-0.003 and -0.160 ns), which the ECO repaired by
moving each register beside the logic that drives it (179 and 245 um, ``eco: ... moved ... um to its logic``) and
by sizing; the estimate of the same netlist is within 0.05 ns of that extraction. The third is mostly the
estimate's (-0.202 ns before the ECO), on a path whose final slack is +0.617 ns. Per-layer wire capacitance is as
in ``rel_10`` (Metal2 +6.8%, Metal3 +1.8%, Metal4 +1.2%, Metal5 +3.4%). The "routed" column is ``rel_10``'s routed top,
which is ``rel_12``'s.

Registers moved at global route (attempt 6)
-------------------------------------------

Two of release 1.3's three misses are registers that the ECO moved beside their logic after the global-route
estimate had been taken. From commit 7fdf2ae the global-route stage applies the ECO's rule itself before repair
(``flow/ase_top/relocate.tcl``): a register that misses setup on the first global route, whose data comes from logic
more than 150 um away, moves beside that logic onto the latest leaf of its own clock branch within 150 um, and the
top is placed and routed again before repair. Run ``top_gr_relocate`` took ``rel_12``'s tree database (and its
partition) through global route, routing, both ECO rounds, the finishing stage and ``make top-rc top-margins`` with
that flow, in ``rel_12``'s checkout moved to commit 7fdf2ae.

Global route moved 17 registers of the envelope (its products, squares and sums), 169 to 381 um; two more stayed,
their output paths too short for the move. The ECO then moved none and gave no register a later clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rel_12`` (release 1.3)
     - ``top_gr_relocate``
   * - Global route: setup, total negative slack, hold at fast (ns)
     - -0.531, -16.007, -0.024
     - -0.404, -5.463, +0.055
   * - Routed, before the ECO: setup, hold at fast (ns)
     - -0.160, -0.033
     - +0.014, +0.019
   * - ECO: registers moved, given a later clock, cells resized
     - 4, 3, 198
     - 0, 0, 183
   * - Final (flow): setup, hold at fast (ns)
     - +0.057, +0.056
     - +0.066, +0.052
   * - Endpoints within 0.25 ns, mean, largest (ns)
     - 497, -0.020, -0.310
     - 500, -0.034, -0.221
   * - Metal2 / Metal3 / Metal4 / Metal5
     - +6.8 / +1.8 / +1.2 / +3.4%
     - +7.8 / +1.2 / +0.4 / +4.3%

The three misses of ``rel_12`` read -0.048 (``g_group_q[1]`` ``product[1][30]``), -0.124 (``g_group_i[2]``
``product[1][31]``) and -0.176 ns (``g_group_q[0]`` ``product[1][31]``); the largest difference is now
``u_post.u_envelope.u_square_i.square[18]`` (0.785 ns estimated, 1.006 ns extracted). Metal2 reads 1 point higher
than in ``rel_12``, 0.2 points inside the 8% target. The run was not signed off.

Build ``rel_13`` (commit 1fd81ab, from an empty folder) carries the change together with the partition's slew
limit of 0.50 ns and its second electrical round (``runs/part_rc_correlation.rst``), whose timing views differ from
``rel_12``'s. Its global route moved 15 registers, the routed top read -0.072 ns before the ECO and the ECO moved
none, and the final database reads +0.097 ns. The correlation came out worse than in ``top_gr_relocate``: 485 of 500
endpoints within 0.25 ns (mean -0.037 ns) and Metal2 +8.8%, over the target (Metal3 +1.7%, Metal4 -0.7%, Metal5
+4.0%). Fourteen of the 15 misses are data inputs of the image banks, which the estimate reads 0.25 to 0.57 ns
pessimistic:

.. code-block:: text

   beyond: -0.568 ns at u_image.u_bank0.u_macro/A_DIN[57] (global route 0.466, extracted 1.034 ns)
   beyond: -0.555 ns at u_image.u_bank2.u_macro/A_DIN[57] (global route 0.497, extracted 1.052 ns)
   beyond: -0.431 ns at u_image.u_bank2.u_macro/A_DIN[9] (global route 0.505, extracted 0.936 ns)

In ``rel_12`` the global-route estimate of bank 0's ``A_DIN[57]`` read 1.403 ns. In ``rel_13`` global route left
slower drivers on the banks' write data, and the ECO's step that sizes a buffer before SRAM inputs by the span of
its net made ten of them ``sg13g2_buf_16`` (six in ``rel_12``), after the estimate had been taken. That step, like
the register moves, belongs before the estimate; it was not tried. Run ``top_rel13_no_relocate`` (below) tells the moves from
the new partition as the cause.

Run ``top_rel13_no_relocate`` took ``rel_13``'s tree database through global route without the register moves (the
flow of commit 4180b38 with that step taken out of ``global_route.tcl``, not committed), then routing, both ECO
rounds and the finishing stage. Global route ended at -0.566 ns (with the moves -0.450 ns), the routed top at
-0.185 ns before its ECO (-0.072 ns), and the ECO moved three registers and sized seven SRAM write drivers by span;
the final reports read +0.042 ns (+0.097 ns). ``rc_correlation.py`` reads 475 of 500 endpoints within 0.25 ns and
Metal2 +7.4% (Metal3 +1.8%, Metal4 +0.8%, Metal5 +4.0%); the largest misses are again image-bank data inputs
(-0.50 ns at bank 1's ``A_DIN[25]``, ``[41]`` and ``[57]``) and, the other way, envelope level registers that the ECO
left slower than the estimate (+0.36 to +0.38 ns). On the same partition the register moves therefore gained 10
endpoints and cost 1.4 points of Metal2, about the point that they cost on ``rel_12``'s partition (+6.8% to +7.8%).
The bank-input misses come with the new partition's timing views, not with the moves.

SRAM-driver sizing at global route (runs ``top_gr_sized_band``, ``s15gr`` and build ``rel_15``)
-------------------------------------------------------------------------------------------------

The ECO's step that sizes each buffer before SRAM inputs by the span of its net (at least ``sg13g2_buf_8`` over
300 um, ``sg13g2_buf_16`` over 600 um) moved into the global-route stage, after electrical repair and ahead of the
estimate, as ``top_size_sram_drivers`` (``flow/ase_top/setup.tcl`` of commit 63080a9), with the register moves at
global route and setup repaired to the derived band of +0.10 ns there. On ``rel_13``'s tree database it sized 141
buffers.

Run ``top_gr_sized_band`` took ``rel_13``'s tree database through that global route (commit e6f2979 with the flow
of 63080a9 in progress, in sessions of its own). A first attempt, and one beside it with the band at 0, stopped in
detailed routing on DRT-0222: a register move had left the leaf buffer ``clkbuf_leaf_122`` of the envelope's
products driving nothing, a pin that no route guide visits. With the last register on a leaf kept in place (commit
63080a9), global route read -0.422 ns, the routed top -0.113 ns before its ECO (``rel_13``: -0.072 ns) with hold at
fast +0.001 ns, and the ECO moved none and sized 181 cells; the run was stopped in the ECO to free cores for
``rel_15``.

Build ``rel_14`` (commit 63080a9) showed the cost of keeping the register: ``u_post.u_envelope.g_group_i[2]``
``product[1][29]``, the last register on its leaf but for a clock gate's pin, stayed 242 um from its multiplier,
and global route ended at -0.738 ns on it (total -13.062 ns). Commit 6687484 moves such a register and removes a
leaf buffer only when it is left with no load at all, with any buffer above it so left
(``top_remove_empty_clock_buffers`` in ``flow/ase_top/relocate.tcl``). Run ``s15gr`` took ``rel_14``'s tree
database (which is ``rel_15``'s, both flows being the same up to the tree) through that global route: -0.387 ns,
total -3.389 ns, 14 registers moved, no buffer removed; build ``rel_15`` repeated those figures exactly. Run
``s15r13`` took ``rel_13``'s tree database through it: the move of the first attempt removed ``clkbuf_leaf_122``,
and detailed routing ended with no violation.

In ``rel_15`` the routed top read +0.118 ns before its ECO, the first positive figure at that point, and the final
reports +0.153 ns with hold at fast +0.022 ns. ``make top-rc`` reads 500 of 500 endpoints within 0.25 ns (mean
-0.031 ns, largest -0.246 ns at ``u_post.u_envelope.g_group_i[0].u_products.sum[33]`` D), so the endpoint figure
passes, but Metal2 reads +9.6% against extraction (Metal3 -0.3%, Metal4 +1.4%, Metal5 +4.8%), over the 8% target, and
the check fails. Metal2 read +6.8% in ``rel_12``, +7.8% with the register moves (run ``top_gr_relocate``) and
+8.8% in ``rel_13``; the 150 sized drivers and the 150 route-stage diodes of ``rel_15`` come on top. The fitted
table of that run (printed by the check) would read Metal2 +5.9%; it was not put into the flow, since a table fitted
on one run did not carry over to the next before (``top_rc_correlation`` in ``signoff/pending``).


Layer table refitted on ``rel_15`` (builds ``rel_16`` and ``rel_17``)
---------------------------------------------------------------------

Commit 7f3516b replaced the layer table fitted on ``rel_5`` with the fit that ``make top-rc`` printed on
``rel_15`` (non-negative least squares of each net's extracted wire capacitance on its routed length a layer, over
the 10,671 nets above 100 um; Metal2 to Metal5 1.6158, 1.8534, 2.0589, 2.0615 E-04 pF/um against 1.6720, 1.8041,
2.0975, 2.0690). The table feeds the global route's repair and its estimate, so the build after it differs from
global route on. Builds ``rel_16`` (the old table) and ``rel_17`` (the refit), otherwise the same flow and both
from empty folders (``runs/clean_builds.rst``), read:

.. code-block:: text

   layer     rel_16 (table of rel_5)   rel_17 (table of rel_15)
   Metal2    +10.0%                    +4.9%
   Metal3     -0.8%                    +1.7%
   Metal4     +1.1%                    -0.9%
   Metal5     +5.2%                    +5.2%
   all        +3.1%                    +2.8%
   endpoints  499 of 500 (mean -0.027)  495 of 500 (mean -0.018)

The refit held on the next build: Metal2 read +4.9% where it read +5.9% on the run it was fitted on, and every
layer is within 8%. The endpoint misses of both builds are not the table's: two clock-gate enables launched from
the reset synchronizer on a register-tree branch that the ECO's taps loaded after the estimate (+0.359 ns in
``rel_16``; +0.373 and +0.283 ns in ``rel_17``), and in ``rel_17`` three envelope products that the estimate reads
0.250 to 0.260 ns pessimistic. The check's own fit on ``rel_17`` would read Metal2 +5.7%.


Clock nets in the merged estimate (commit 89a9751, runs ``clock_merge``)
------------------------------------------------------------------------

Run ``t18`` (the main line's ECO on ``rel_17``'s routed top) left one endpoint beyond 0.25 ns:
``u_sqrt.u_gate.u_cell/GATE``, a clock-gate enable launched from ``u_core_reset.stage2``, at 1.373 ns on the global
route's merged estimate against 1.092 ns extracted. The path, reported on both (OpenROAD ``report_checks -to``
that pin on ``5_global_route.odb`` with ``estimates/merged_*.spef`` and on ``final/6_final.odb`` with the final
SPEF), differs by +0.024 ns in its data, +0.126 ns in the launch clock (the register tree's
``clkbuf_2_0_2_clk_regs``, ``clkbuf_4_0_1_clk_regs`` and ``clkbuf_leaf_5_clk_regs`` stages 0.027 to 0.039 ns
slower extracted) and -0.124 ns in the capture clock (``clkbuf_1_1_1_clk`` and ``clkbuf_leaf_4_clk`` 0.038 and
0.052 ns faster extracted). The clock nets kept the router's estimate, without the short-net Steiner wire or the
layer model that the signal nets take: over the top's 385 clock nets above 5 fF, the router's estimate read from
16% under to 49% over their extraction (5th and 95th percentiles; ``clknet_1_1_1_clk``, 965 um of guides, 160
against 97 fF), and with the clock nets merged as the signal nets are, from 13% under to 47% over (``clknet_1_1_1_clk``
+16.7%).

The merge was tried on the routed tops of four builds without changing them (the estimate decides nothing in the
layout): each build's ``guide_lengths.txt`` with the clock nets added from its ``guides.txt``,
``scripts/merge_parasitics.py`` with the main line's ``wire_caps.txt`` and ``layer_rc.tcl``, the global-routed top
timed on the result as ``global_route_estimate.tcl`` does it, and ``scripts/rc_correlation.py`` against each build's
final endpoints:

.. code-block:: text

   build   clock nets as router estimate        clock nets merged
   rel_15  500 of 500, largest -0.246 ns        500 of 500, largest -0.198 ns
   rel_16  499 of 500, largest +0.359 ns        500 of 500, largest -0.200 ns
   rel_17  495 of 500, largest +0.373 ns        500 of 500, largest -0.234 ns
   t18     499 of 500, largest +0.280 ns        500 of 500, largest -0.203 ns

(The left column is each build's own flow; the right one reads each build's estimate files with the main line's
tables, so ``rel_15`` and ``rel_16`` are read with the table refitted on ``rel_15``.) The per-layer figures do not
change, since they are taken over signal nets only. Commit 89a9751 puts the clock nets into the merge at both
levels. The partition of ``rel_17``, its global-route estimate redone with the commit in a copy of the build
(``make part-rc``), reads 500 of 500 within 0.25 ns (largest +0.162 ns, against +0.158 ns before). Builds ``rel_18``
and ``rel_19`` are the first clean builds with it.

In the clean builds of 27 December (``runs/clean_builds.rst``), ``rel_18`` (commit 89a9751, ``rel_17``'s layout up to
routing with the ECO of run ``t18``) read all 500 endpoints within 0.25 ns at the top (mean -0.003 ns, largest
-0.203 ns) with Metal2 +4.4%, Metal3 +2.0%, Metal4 -0.5% and Metal5 +5.0%, and 500 of 500 at the partition
(largest +0.162 ns) with every layer within 5.0%: the RC correlation holds at both levels, and ``rel_18`` is
release 1.4. ``rel_19`` (commit 54bc686, a different top layout after the partition's port diodes moved its views)
read 489 of 500 at the top: eight ``u_reg_port.hold_rdata`` registers, whose path the ECO shortened by sizing three
gates after the estimate (-0.489 to -0.264 ns), and three envelope squares and products (0.263 to 0.304 ns); its
layers read within 4.7%.

The estimate that global route repairs on (builds ``rel_20`` to ``rel_22``)
---------------------------------------------------------------------------

Up to release 1.4 the endpoint figure was taken on the merged estimate, in a report session of its own, while
global route repaired setup and read its band on the router's estimate; that estimate was last measured on
``rel_6`` (mean -0.410 ns, 366 of 500 beyond 0.25 ns). Two clean builds of 28 December tried each way of taking
the figure on the estimate that the stage acts on (``runs/clean_builds.rst``):

- ``rel_21`` (commit cbcbe00): global route repaired setup to +0.10 ns on the merged estimate at both levels,
  with hold repair on the router's estimate. The top's global route read -2.257 ns on the router's estimate and
  -1.828 ns on the merged one before repair, and -0.170 ns on the merged one after it (``rel_20``: -0.479 ns on
  the router's). The routed top read -0.111 ns before the ECO (``rel_20``: -0.014 ns) and -0.057 ns before its
  third round, which stopped in ``repair_timing`` with RSZ-0074 (no tree from the global routes of ``_080008_``,
  a net that the second round had routed again). Its partition read 500 of 500 endpoints within 0.25 ns on the
  merged estimate (largest -0.192 ns at ``u_slice1/byte_read[1]``'s scan enable).
- ``rel_20`` (commit 21e05a2, the router's estimate at global route, as every build before it) signs off at both
  levels. Read on its final databases with ``scripts/rc_correlation.py``:

.. code-block:: text

   level      estimate           endpoints within 0.25 ns   mean       largest
   top        router's (flow)     95 of 500                -0.428 ns  -0.961 ns  u_post.memory_write_data[43]
   top        merged (report)    485 of 500                -0.025 ns  +0.478 ns  u_image.stored[8]
   partition  router's (flow)    494 of 500                -0.019 ns  -0.352 ns  u_slice2/u_lane3/sample_valid
   partition  merged (report)    500 of 500                +0.007 ns  +0.137 ns  u_slice0/u_lane1/chain[11] (SCE)

The per-layer figure is taken on the router's estimate in every build: ``rel_20``'s top reads Metal2 +5.4%,
Metal3 +3.4%, Metal4 -0.9% and Metal5 +3.7% on 10,879 nets. The top's 15 merged-estimate misses are image-bank
data inputs of bank 1 (-0.331 to -0.250 ns), envelope products of ``g_group_i[0]`` (-0.326 to -0.264 ns) and
three registers that the merged estimate reads optimistic (``u_image.stored[8]`` +0.478 ns, ``sum_q[32]`` and
``sum_q[34]`` of the envelope +0.366 and +0.362 ns); they were not traced.

From commit e1e54d9 the flow stays on the router's estimate (``rel_20``'s), and ``make part-rc`` and ``make
top-rc`` judge that estimate's endpoint list, ``global_route_endpoints.txt``. The endpoint figure misses at both
levels and stands in ``signoff/pending``; the merged estimate stays as a report (``make part-merged-estimate``,
``make top-merged-estimate``). Release 1.5 (build ``rel_22``, commit e1e54d9) is ``rel_20``'s layout built again
from an empty folder, and its final databases read the same figures at both levels on both estimates (``make
part-rc``, ``make top-rc``, and ``make part-merged-estimate top-merged-estimate`` followed by
``scripts/rc_correlation.py`` on the merged lists); the build is in ``runs/clean_builds.rst``.

Release 1.6 (build ``rel_24``)
------------------------------

Build ``rel_24`` (commit e63f381) lays out the register port's second mend (commit 49ee26a), which changes the
top's RTL only. Read on its final databases as ``rel_22``'s were:

.. code-block:: text

   level      estimate           endpoints within 0.25 ns   mean       largest
   top        router's (flow)    137 of 500                -0.401 ns  -0.813 ns  u_post.u_envelope.g_group_q[0].u_products.sum[33]
   top        merged (report)    498 of 500                -0.005 ns  -0.447 ns  u_reg_port.hold_rdata[13]
   partition  router's (flow)    494 of 500                -0.019 ns  -0.352 ns  u_slice2/u_lane3/sample_valid
   partition  merged (report)    500 of 500                +0.007 ns  +0.137 ns  u_slice0/u_lane1/chain[11] (SCE)

The top's 10,752 signal nets over 100 um (10,701 with guides, 51 created by the ECO left out) read Metal2 +4.1%,
Metal3 +2.9%, Metal4 +2.0% and Metal5 +2.6% on the router's estimate. The merged estimate's two misses are
``u_reg_port.hold_rdata[13]`` and ``[14]`` (-0.447 and -0.444 ns), which ``rel_19``'s ECO also shortened after
the estimate; they were not traced on this build. The partition is ``rel_22``'s layout, figure for figure.

The top-level flow chapter's account up to release 1.4
------------------------------------------------------

The top-level flow chapter carried this account of the top's RC correlation up to release 1.4. The chapter now
gives release 1.6's figures on the estimate that global route repairs on; the account stands here as it was
written.

``make top-rc`` measures the top as the partition is measured (see "RC correlation" in the implementation flow
chapter), from ``5_global_route.odb``, ``final/6_final.odb`` and ``final/6_final_slow.spef``. The ECO rounds
between global routing and the final database resize cells and route changed nets again, so nets are matched by
name. A net that the ECO created has no guides and is left out, and the script gives the count.

Build ``rel_1``, with the earlier table (one run's ratios, Metal4 raised by 1.57), read Metal2 -30.7%, Metal3
-15.9%, Metal4 +42.4% and Metal5 -7.7% on 10,568 nets. The fit to that extraction then read Metal5 +7.9% and
+8.5% on builds ``rel_4`` and ``rel_5``, whose netlist keeps the RTL's registers. The table was the fit to
``rel_5``'s extraction up to commit 8bd4cd7; build ``rel_15`` read Metal2 +9.6% with it, and from commit 7f3516b
``flow/ase_top/layer_rc.tcl`` holds the same fit to ``rel_15``'s extraction, with which ``rel_15``'s nets read
Metal2 +5.9%, Metal3 +2.4%, Metal4 -0.5% and Metal5 +4.5% (runs/top_rc_correlation.rst). Build ``rel_6``
has 10,698 signal nets over 100 um, 10,593 of them with guides (105 created by the ECO are left out):

.. list-table::
   :header-rows: 1

   * - Layer
     - Guide length (um)
     - Routed length (um)
     - Estimate (fF)
     - Extracted (fF)
     - Error
   * - Metal2
     - 577,658
     - 592,287
     - 105,559
     - 99,283
     - +6.3%
   * - Metal3
     - 1,055,779
     - 1,087,990
     - 205,274
     - 199,550
     - +2.9%
   * - Metal4
     - 541,583
     - 550,553
     - 115,559
     - 116,908
     - -1.2%
   * - Metal5
     - 896,832
     - 880,213
     - 188,930
     - 180,493
     - +4.7%

Every layer is within 8%. The router keeps the layers of global routing within 3.1%.

With the router's estimate alone the endpoints miss by far. Over the 500 worst endpoints, global route reads
setup 0.410 ns worse than sign-off on average and 1.111 ns worse at
``u_post.u_envelope.g_group_i[2].u_products.product[1][31]``, with 366 beyond 0.25 ns. The ECO lies between the
two, but it is not the cause: against the routed top's own extraction before the ECO the mean is -0.415 ns. A
net under 100 um of guides reads 1.3 to 2 times its extraction at global route, about 0.5 fF a pin, nearly all of
it on Metal2, because the estimate joins each pin to the centre of its 7.2 um gcell and routes from centre to
centre (``make top-rc-estimates``). Two thirds of the top's nets are that short, and a path of 30 of them gathers
the difference.

From commit e7f23db the endpoint figure is taken on the merged wire estimate, as at the partition (see "RC
correlation" in the implementation flow chapter): ``flow/ase_top/global_route_estimate.tcl`` times
``5_global_route.odb`` with the placement estimate's Steiner wire for the 48,980 signal nets under 100 um of
guides and the router's wire, with the layer table, for the 20,282 longer ones and the 1,871 clock nets (since
build rel_18 the clock nets are merged as the signal nets are, see the implementation flow chapter). Global
route still repairs on the router's estimate, which leaves the repair its pessimism on paths of short nets. Both
sides read the port budgets on their own parasitics (from commit 6d11515; before it, the final reports read them
without wires). On build ``rel_8``, whose layout is ``rel_6``'s (``make top-rc`` of commit 6d11515), the 500 worst
endpoints read +0.008 ns on average against sign-off, and 484 of them are within 0.25 ns (``rel_5``'s databases,
with the final budgets of that time: +0.008 ns, 478 of 500). The 16 misses:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Merged estimate less sign-off (ns)
     - Cause
   * - ``product[1][31]`` of ``g_group_i[2]``
     - -0.570
     - the ECO: -0.436 ns on the routed top's extraction before it, +0.477 ns after it
   * - ``u_reg_port.hold_rdata[3]``, ``sum[31]`` of ``g_group_i[0]``
     - -0.558, -0.389
     - not traced
   * - ``u_sample.smp_ready``
     - +0.408
     - not traced (an input-port path)
   * - ``level_i[12]`` to ``level_i[17]``, ``product[1][25]`` of ``g_group_i[2]``, ``A_DIN[14]``, ``A_DIN[15]``
       of bank 1, ``A_DIN[46]`` of bank 2
     - +0.252 to +0.298
     - traced on ``level_i[16]`` (30 stages): its short nets read about 1 fF (10 to 15%) under their extraction,
       5 to 10 ps a stage, and the capture clock's leaf nets, which keep the router's estimate, 0.07 ns late; the
       others were not traced
   * - ``u_delay.high_linear_carry``, ``product[0][27]`` of ``g_group_q[0]``
     - -0.272, -0.260
     - traced on ``product[0][27]``: one long net extracts at about half the table's capacitance a um
       (``net16543``, 807 um of Metal5, 170 fF estimated, 98 fF extracted), since coupling depends on the wire's
       neighbours; the other was not traced

Against the final reports before commit 6d11515, a fitted scale on the short nets' placement estimate (1.06 or
1.12) took the misses from 16 to 11 and moved the
pessimistic ones further out (largest -0.618 and -0.666 ns), so the merge takes the estimate as it is. A long-net
capacitance that follows each gcell's use, fitted on ``rel_5``, brought single nets closer (18.0 to 13.9 fF rms on
``rel_6``) and the endpoints further (48 beyond), and is not in the flow. The figure stays open
(``signoff/pending``); the record of the attempts is ``runs/top_rc_correlation.rst``.

Release 1.2's top (build ``rel_10``, commit 6a1d79c) reads +0.020 ns on average, and 440 of its 500 worst endpoints
are within 0.25 ns (``rel_9``: 471). Its worst 500 hold many more paths of about 30 stages into the image banks'
data inputs, and every one of the 60 misses reads the estimate better than the extraction, by +0.25 to +0.43 ns: 41
bank data inputs, 9 of the spline's partial sums and 10 envelope registers. On the largest (``A_DIN[9]`` of image
bank 2) the data arrives 0.36 ns later extracted, spread over every stage, with nets short and long 5 to 20% above
their estimated capacitance. The per-layer figure holds (Metal2 +6.8%, Metal3 +1.8%, Metal4 +1.2%, Metal5 +3.4%).

From commit b9bf3d4 the merged estimate corrects its wire capacitance by ``flow/ase_top/wire_caps.txt``, which
``scripts/wire_caps.py fit`` (``make top-wire-caps``) fitted to build ``rel_6``'s extraction: the short nets'
placement estimate times 1.0556, and each long net's router estimate times the ratio of a layer model to the layer
table, in which a um of wire costs a base figure plus a figure times the global router's use of the gcells that the
net crosses on the layer (usage over capacity, ``BASE + PER_USE * U``, Metal2 to Metal5, non-negative least
squares). Coupling to the neighbouring wires is most of a wire's capacitance, and the use is the share of the
tracks beside it that are taken. ``ase_merged_estimate`` writes every net's guides and every gcell's capacity and
usage for it (``estimates/guides.txt``, ``estimates/gcells.txt``). The layer table itself, and with it the
per-layer figure, is unchanged. On ``rel_10``'s databases (``make top-rc`` of commit b9bf3d4, run
``rel_10_wire_caps``) 489 of the 500 worst endpoints are within 0.25 ns of sign-off (mean -0.023 ns, largest
-0.335 ns), and all 500 of the routed top's extraction before the ECO; on ``rel_8``, 495 and 498. All 11 misses of
``rel_10`` are the ECO's: 9 of the spline's partial sums carry +0.19 ns from a fanout buffer that the ECO put on a
net to which the routing stage's antenna repair had added seven diodes (ten loads against the Liberty's limit of
8, a diode's pin counting as a load), and 2 envelope products were moved by its setup repair (-0.33 and
-0.39 ns). A model on the number of guides a gcell (commit 1ff4a2b) read 474 and 495. The record is
``runs/top_rc_correlation.rst``.

From commit 0176e66 the ECO no longer buffers nets that antenna diodes alone take over the fanout limit (see
"Routing and finishing"). Release 1.3's top (build ``rel_12``, one ``make signoff`` from an empty build folder;
its layout is ``rel_10``'s up to routing) reads 497 of its 500 worst endpoints within 0.25 ns of sign-off (mean
-0.020 ns). The three misses are envelope products: two that the ECO's setup repair moved beside their logic and sized
(-0.310 and -0.255 ns, within 0.05 ns of the routed top's extraction before the ECO), and one that the estimate
reads 0.202 ns pessimistic before the ECO (-0.251 ns, +0.617 ns of final slack).
