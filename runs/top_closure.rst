Top timing closure
==================

Run ``top_route_pipelined``: ``make top-finish`` from synthesis with the flow of commit 92a892c (4 threads,
detailed routing and both ECO rounds at 8), then ``signoff run -j 8 --record signoff/ase_top.toml`` and the
project's own scripts on its final database and GDS.

Cause
-----

Run ``top_route_repaired`` missed setup by 1.005 ns and hold by 0.671 ns. Three groups of paths held the setup
misses, 45 to 65 gates deep: the image combine (bank and field selects of the stored word, then the carry-save
rows and the adder into the banks' data pins), the envelope's Booth products (eight rows added by a chain of
adders) and the spline (operand negation into the divider, the rounded quotient's increment and negation, the
multiplier's rounding increment). Synthesis maps with the area script, which recovers area on every path up to
the depth of the longest one, so each of these also set the depth that shorter logic was allowed to grow to.

The hold misses had a different cause. The port budgets count from the mean clock arrival, which the SDC measures
when it is read, and the flow read it before the tree's wires had parasitics. Repair thus met budgets that were up
to 0.46 ns off at the sample-bus inputs. The useful-skew step also looked for port registers among only the 5,000
worst input paths, most of them from ``scan_en``, and delayed the ``scan_in[3]`` chain head by 2 ns.

Fixes
-----

* The stored pixel's 16-bit field is registered from the read word a cycle ahead of the combine, which now reads
  three cycles before the write. The combine's cycle holds only the carry-save rows and one adder, as the
  specification asks.
* Booth rows, group products and filter sums are reduced in carry-save form before one carry-propagate add
  (``ase_carry_save_sum``).
* The spline negates the divider's operand in a register stage of its own, registers the rounded quotient
  magnitude, rounds the multiplier's product in two cycles and sums the diagonal term in carry-save form. The
  longest solve grows from 10,634 to 11,080 cycles.
* Each stage after the tree reads the SDC again once the tree's wires have parasitics. The useful-skew step takes
  the fanout of every data input and the fanin of every output as port registers.
* An ECO stage repairs the routed top on its own extraction (``flow/ase_top/extract.tcl``, ``eco.tcl``).

The ECO first extracted in its own session. Extraction drops the router's patches from the wires, and the router
then read the whole top back as unrouted:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 619390.
   Short            21840      3 317132  24007      9  42072

With the extraction in a session of its own, the same ECO routed to 0 violations in four passes. Before that, on
the previous run's database, the router also stopped on segments at the partitions' pins and the ports that it
can't read back from a stored database (DRT-1010 on 44 nets, more at each retry). Those 2,330 nets lose their
wires in the ECO and are routed again from their guides.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS, slow and fast (ns)
     - Other
   * - Placement
     - +0.076 (-0.908 before)
     - 0
     - -0.681
     - band -0.42 ns met
   * - Clock tree, repaired
     - -0.086 (-0.617)
     - -0.086
     - +0.043, +0.051
     -
   * - Global route, before repair
     - -0.747
     - -8.006
     - -0.695, -0.401
     - overflow 0
   * - Global route, repaired
     - -0.177 (-1.048)
     - -0.179
     - -0.262, -0.216
     - overflow 0
   * - Detailed route
     -
     -
     -
     - 0 violations, 0 antenna nets, 22 minutes
   * - Extracted, before the ECO
     - -0.166
     - -0.433
     - -0.427, -0.181
     - hold misses at the boundary registers behind the partitions' delay chain
   * - ECO, first round
     - +0.024 on its estimates
     -
     - +0.056
     - 4 clock drivers and 26 leaf drivers sized up, 17 SRAM read-data buffers moved, 120 cells resized, 434
       nets and 2,313 edge nets routed again, 0 violations, 0 antenna nets
   * - Extracted, after the first round
     - -0.054
     - -0.054
     - +0.149, +0.048
     -
   * - ECO, second round
     - +0.03 on its estimates
     -
     -
     - 1 register given its own leaf buffer, 18 leaf drivers sized up, 22 cells resized, 56 nets and 2,348 edge
       nets routed again, 0 violations, 0 antenna nets
   * - Extracted, after the second round (final)
     - -0.035
     - -0.035
     - +0.160, +0.057
     - 1,127,002 um2 of cells

An earlier ECO without the clock and SRAM steps ended at +0.021 ns setup and +0.059 ns hold, and its sign-off run
passed slack and antenna but missed clocks (clock-pin slew 272 ps at typical on a register of a trunk net with two
antenna diodes, and five port registers 2 ps past 0.5 ns from the mean arrival) and electrical (71 fF on two
factor-SRAM read-data pins, whose buffer repair had placed 210 um away). The clock and SRAM steps cured both, and
cost the setup margin: the one path left, from a boundary register into image bank 2's data pin, runs through two
``sg13g2_dlygate4sd3_1`` that hold repair put there against the bank's early clock. Setup repair in each round
read it met on its estimates, and the extraction read it 0.035 ns short. A trial third round with one more step, which swaps
such a delay cell for ``sg13g2_dlygate4sd1_1`` where 0.35 ns of hold slack remains, ran on the final database in a
scratch folder (4 threads, 17 minutes): it swapped one cell, routed to 0 violations, and its own extraction read
setup +0.034 ns (the bank pin +0.438 ns), hold +0.154 ns at slow and +0.056 ns at fast, in the flow's timing. The
step is in ``flow/ase_top/eco.tcl`` since the commit after this run, and no sign-off has run on its result.

The top's own logic is 48,850 cells at synthesis (7,327 registers).

Own scripts on the final top: cell lists pass (the diode on a clock net is now counted as a load), the scan shift
passes through all five chains, TopMetal2 spacing passes (closest 12 um), the floorplan check passes, and the
top's views and the hand-off of both levels are written. Flat timing misses setup at slow by the sign-off's
0.035 ns and hold at fast by 0.041 ns on 5 input-port paths (``scan_in[2]``, ``smp_data``), whose budgets count
from the flat mean arrival; the boundary meets setup and hold by at least 0.131 ns. RC correlation fails: Metal2
-19.1%, Metal3 -14.6% and Metal4 +36.8% against extraction, and the endpoints miss (largest
``u_regs.gate_start[8]/RESET_B`` +0.606 ns; this record said 499 of 500 within 0.25 ns, but the check printed
only its largest difference then, and the count was not taken), and 32 nets that the ECO removed have no extracted capacitance. The
layer scaling taken from the previous run did not carry over, since global routing assigns layers differently
from run to run.

Sign-off
--------

``signoff run -j 8 --record signoff/ase_top.toml`` on the final database and GDS, 86 minutes:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 236 s
         fail setup/func/slow_1p08V_125C: -0.035305 ns (at least 0), u_boundary2.psum_data[2]$_DFF_P_/Q to
         u_image.u_bank2.u_macro/A_DIN[63]; 1 of 15725 endpoints miss
   OPEN  rtl          4 of 6 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 3960 s
   SIGNOFF OPEN ase_top (not signed off): 28 passed; open: rtl, slack

Hold is met at every corner (+0.061 ns), and clocks, electrical, antenna, lvs, ir (0.061% on VDD, 0.078% on VSS),
power (186.38 mW) and levels pass. The run wrote its figures to ``runs/signoff.csv``. The mutant check passed with
two survivors, a carry bit of the centre tap's carry-save rows stuck at 0 and bit 0 of the normals' square-root
step counter inverted, which the bench does not reach and which want better tests. The IR split with the
partition's run passes (0.152% on VDD, 0.156% on VSS together).


ECO and antenna diodes (run ``top_eco_diode_fanout``)
-----------------------------------------------------

On build ``rel_10`` the ECO's electrical repair found 8 fanout violations (round 1) and put a buffer on each net.
All eight were nets that the routing stage's antenna repair had taken over the Liberty's limit of 8 loads with its
diodes alone: ``net17371`` has 3 loads and 10 diodes, ``net20095`` 3 and 7, ``net20584`` 4 and 6. Sign-off counts no
antenna diode against the limit ('signoff help timing', electrical), and ``rel_10``'s final database passed it with
two such nets that repair had left (``net23585``, 8 loads and 2 of the partitions' diodes; the port net
``test_mode``, 7 and 4). The buffer on ``net20095`` (``fanout27886``, ``sg13g2_buf_4``, 0.25 ns) went between the net
and eight of its loads, among them an input on nine paths of the spline's partial sums, which came out 0.19 ns
later than the routed top before the ECO had them; the global-route estimate cannot see such a buffer, and those
nine were most of the top's misses of the RC correlation (``runs/top_rc_correlation.rst``).

From commit 0176e66 the ECO holds each net whose loads exceed 8 only through antenna diodes out of electrical
repair (``dbNet`` do-not-touch for the length of ``repair_design``), where every pin on it meets the slew limit with
the repair's margin (0.6 ns); setup and hold repair still see it. Run ``top_eco_diode_fanout`` took ``rel_10``'s
routed top (``6_route.odb`` and its extraction) through both ECO rounds and the finishing stage with this
``eco.tcl``, at the flow's thread counts:

.. code-block:: text

                                   rel_10         top_eco_diode_fanout
   round 1, fanout violations      8 repaired     9 nets held, 0 repaired
   round 1, buffers inserted       40 in 54 nets  30 in 46 nets
   round 2, fanout violations      1 repaired     8 nets held, 2 repaired (slew over the margin)
   final setup (flow, slow)        +0.029 ns      +0.057 ns
   final hold, slow / fast         +0.178/+0.054  +0.176/+0.056 ns
   cell area                       1,133,376      1,133,242 um2
   RC correlation, 500 endpoints   489 of 500     497 of 500 within 0.25 ns

The RC figure compares each run's final reports with ``rel_10``'s global-route estimate of commit b9bf3d4 (run
``rel_10_wire_caps``). Its three misses are envelope products that the ECO moved beside their logic or sized
(-0.25 to -0.31 ns). The run was not signed off; build ``rel_12`` carries the change.


Sign-off misses of build ``rel_15`` (runs ``t16`` and ``t17``)
----------------------------------------------------------------

Build ``rel_15`` (commit 6687484) failed sign-off at the top on hold at fast (-0.022 ns), port skew (0.774 ns
against 0.5) and one clock-pin slew (158.39 ps against 150), with setup +0.154 ns. Each was traced on its final
database with the flow's own timer and the sign-off reports:

- **Hold.** The worst path runs from ``u_regs.lambda[3]`` through one hold cell to the scan-data pin of
  ``u_post.u_envelope.g_group_q[0].u_products.product[1][8]``, captured through ``u_post.u_envelope.u_gate`` on a
  branch with a 0.40 pF and a 0.25 pF tree net. The flow read it at +0.022 ns, sign-off at -0.022 ns. The flow's
  fast-corner SPEF held 0.786 times the nominal extraction, not 0.88: ``adjust_rc`` scales the extraction as it
  came, so the second call's factor 0.88 / 1.12 was taken from nominal (``D_NET`` totals of the same net: nominal
  0.2518, slow 0.2820, fast 0.1978 pF; the partition's files alike). Sign-off scales by 1.12 and 0.88 (its note
  on the corners check). With less capacitance on the capture branch, the ECO's hold repair saw the capture clock
  too early.
- **Port skew.** ``u_sample``'s ``smp_ready``, ``first_q`` and ``valid_q`` sit west of the image banks at
  (700, 1655) um, on leaves at the end of a register-tree branch that runs from (1362, 1618) north to (1343, 1947)
  and back south and west, 4.94 ns at slow in the flow against 4.50 ns in ``rel_13``, whose tree reached the
  same registers along the bank row. The ECO found no earlier net within 150 um. Behind them a fourth register,
  ``u_delay.sqrt_arg[3]``, sat 0.566 ns before the mean; sign-off names only the worst.
- **Clock-pin slew.** ``u_post.memory_write_data[36]`` is at the end of a 0.21 pF net from a ``sg13g2_buf_16``
  (``clkbuf_5_5_0_u_post.port_clk``). It read 0.226 ns at slow on the routed top, 0.190 ns after the first ECO round,
  which sized its driver, and 0.197 ns at the end, 158 ps at typical in sign-off; the ECO's limit was 0.19 ns at slow,
  taken as 1.3 times typical, where a wire-set slew gives about 1.25.

Commits 8bd4cd7, 1c8582d and 46484cb answer them in the ECO (``flow/ase_top/eco.tcl``, ``extract.tcl``,
``finish.tcl``): the fast corner at 0.88 times nominal; clock-pin slew repaired from 0.18 ns at slow; a late port
register that no earlier net within 150 um serves gets a ``sg13g2_buf_8`` of its own beside it, fed from the lowest
net up its own clock path (buffers only, so no clock gate is crossed) that brings it within 0.25 ns of the mean,
within 600 um and with the fanout limit kept; a port register more than 0.45 ns before the mean gets leaf buffers
of its own, one for each 0.1 ns past 0.3 ns, at most four. Runs ``t16`` and ``t17`` took ``rel_15``'s routed top
(a copy of its build folder) through the extraction, both ECO rounds and the finishing stage, and sign-off's
timing group (``signoff run --only timing``):

.. code-block:: text

                                   rel_15            t16 (8bd4cd7, 8 threads)   t17 (46484cb, 4 threads)
   ECO: late port registers        3 stay            3 on 2 taps, 0.658 ns      3 on 2 taps, 0.658 ns
   ECO: early port registers       -                 -                          sqrt_arg[3], 3 leaf buffers
   final (flow) setup / hold fast  +0.153 / +0.022   +0.144 / +0.039            +0.162 / +0.031
   sign-off setup / hold           +0.154 / -0.022   +0.144 / +0.039            +0.162 / +0.031
   sign-off port skew, slow        0.774 ns          0.566 ns (sqrt_arg[3])     0.197 ns
   sign-off clock-pin slew, typ    158.39 ps         126.43 ps                  126.08 ps
   sign-off timing group           FAIL (slack,      FAIL (clocks)              every item passes
                                   clocks)                                      (SIGNOFF PARTIAL)

With the fast corner at 0.88 the flow's final hold equals sign-off's to the picosecond in both runs. The taps
came from ``clknet_3_0_1_clk_regs``, 514 um from the registers. Neither run is a sign-off: only the timing group
ran, and ``t17`` ran its stages at four threads, so its layout is not that of a build. Builds ``rel_16`` and
``rel_17`` carry the changes (``runs/clean_builds.rst``).


Tap beside the trunk (run ``t18``)
----------------------------------

In builds ``rel_16`` and ``rel_17`` the ECO's tree buffer for ``u_sample``'s three late port registers stood
beside the registers and took its input from ``clknet_3_0_1_clk_regs`` 514 um away, so the long wire hung on that
trunk net. The reset synchronizer ``u_core_reset.stage2``, on the same branch further down, came 0.13 ns later than
in ``rel_15`` (5.160 against 5.030 ns at slow; the stage below the trunk net 0.195 against 0.137 ns), and the
clock-gate enables that it launches, ``u_sqrt.u_gate`` and ``u_delay.u_gate``, read +0.373 and +0.283 ns apart
from the global-route estimate, two of ``rel_17``'s five RC endpoint misses (``runs/clean_builds.rst``).

The ECO now puts the buffer beside the trunk net's pin nearest the registers, so the wire hangs on the buffer's own
net (``flow/ase_top/eco.tcl``, the commit that records this run). Run ``t18`` took ``rel_17``'s routed top (a copy
of its build folder, commit 46484cb with this ``eco.tcl``) through both ECO rounds and the finishing stage at six
threads, then ``make top-rc`` and sign-off's timing group:

.. code-block:: text

                                   rel_17 (46484cb)            t18
   taps                            2, beside the registers     2, beside the trunk's pin (514 and 505 um of own wire)
   final (flow) setup / hold fast  +0.120 / +0.000             +0.082 / +0.050
   sign-off setup / hold           +0.120 / +0.0004            +0.082 / +0.050
   port skew, slow / clock slew    0.386 ns / 118.9 ps         0.380 ns / 118.9 ps
   RC endpoints within 0.25 ns     495 of 500                  499 of 500 (u_sqrt.u_gate +0.280 ns)
   RC Metal2 / Metal3 / 4 / 5      +4.9 / +1.7 / -0.9 / +5.2%  +4.4 / +2.0 / -0.5 / +5.0%

``u_delay.u_gate`` came within 0.25 ns and ``u_sqrt.u_gate`` from +0.373 to +0.280 ns; the envelope products of
``rel_17`` are within 0.25 ns too, and the hold at fast reached the repair's margin. Setup at sign-off fell to
+0.082 ns. The run is no build and no sign-off: only the timing group and the RC check ran, at six threads; the
strict antenna check was not run on it.

Stage band runs (from the top-level flow chapter up to release 1.4)
-------------------------------------------------------------------

The top-level flow chapter carried this account of the top's stage bands up to release 1.4. The chapter now gives
the bands in use and release 1.6's shifts; the runs stand here as they were written.

``make top-margins`` derives the bands as the partition's are derived (see "Band derivation" in the implementation
flow chapter): the 95th-percentile shift for placement and the tree, the largest for global route, rounded up to
0.05 ns. The bands in use are read from the stage scripts: -0.42 ns at placement (``band_ns`` in ``place.tcl``,
a floor), and the setup margins of ``repair_timing`` in ``cts_repair.tcl`` (+0.10 ns) and ``global_route.tcl``
(0 ns). These are chosen, not derived. Placement and the tree write their 1,000 worst endpoints
(``place_endpoints.txt``, ``cts_endpoints.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Band in use (ns)
     - ``rel_5``: 95th percentile / worst shift (ns)
     - ``rel_6``: 95th percentile / worst shift (ns)
     - ``rel_8``, commit 6d11515: 95th percentile / worst shift (ns)
     - ``rel_10`` (release 1.2): 95th percentile / worst shift (ns)
     - ``rel_12`` (release 1.3): 95th percentile / worst shift (ns)
     - Band derived from ``rel_5`` and tried in ``rel_7`` (ns)
   * - Placement
     - -0.42
     - +0.664 / at least +1.119
     - +0.858 / at least +1.390
     - +0.733 / at least +1.222
     - +0.827 / at least +1.476
     - +0.838 / at least +1.481
     - +0.70
   * - Clock tree
     - +0.10
     - +0.440 / at least +0.992
     - +0.277 / at least +1.202
     - +0.278 / at least +1.034
     - +0.518 / +0.756
     - +0.515 / +0.761
     - +0.45
   * - Global route
     - +0.10 from commit 63080a9 (0 before)
     - +0.013 / +0.118
     - +0.010 / +0.595
     - +0.030 / +0.341
     - -0.016 / +0.075
     - -0.013 / +0.098
     - +0.15

The shift is the stage's slack less the extracted slack of the final database, over its 500 worst endpoints ("at
least" where some of the final worst endpoints are missing from the stage's list). ``rel_8``'s layout is
``rel_6``'s; its column differs because from commit 6d11515 the final reports read the port budgets after the
extraction. No endpoint that met the global-route band fails sign-off in ``rel_6``, ``rel_8``, ``rel_10`` or ``rel_12``,
so the check passes. ``rel_12``'s layout is ``rel_10``'s up to routing; only its ECO differs. In ``rel_10`` the tree's shift grew to +0.518 ns at the 95th percentile; the cause was not analysed.

Run ``top_gr_band_derived`` took ``rel_10``'s tree database through global route, routing, both ECO rounds and the
finishing stage (the flow of commit 6a1d79c, in sessions of its own) with the global-route band at the +0.10 ns
that ``rel_10``'s largest shift derives, the placement and tree bands as chosen. Global route ended at -0.509 ns
(``rel_10``: -0.531 ns), the extraction before the ECO read -0.160 ns in ``rel_10`` and -0.076 ns here, and the final
reports read setup +0.055 ns (+0.029 ns) and hold at fast +0.002 ns (+0.054 ns). Its own largest global-route
shift was +0.140 ns, which would derive a band of +0.15 ns, so the derivation does not settle by repairing to the
last run's band. It was not signed off.

Run ``top_gr_band_relocated`` repeated that on ``rel_13``'s tree database with the flow of build ``rel_13`` (the
registers moved at global route, see "RC correlation"), with the band at +0.10 ns, which ``rel_12``'s largest shift
(+0.098 ns) derives. Its global route ended at -0.442 ns with a total of -3.843 ns (``rel_13``, band 0: -0.450 and
-3.073 ns), the routed top at -0.053 ns before its ECO (-0.072 ns), and the final reports at setup +0.084 ns and hold
at fast +0.055 ns (+0.097 and +0.067 ns). Its own largest global-route shift was +0.052 ns, so with the registers
moved the global-route band settles at +0.10 ns; the bands derived for placement and the tree were +0.95 and
+0.55 ns, out of reach as in ``rel_7``. It was not signed off. From commit 63080a9 the flow moves the registers at
global route and repairs to the band of +0.10 ns there; placement and the tree keep their chosen bands.

Build ``rel_15`` (commit 6687484) repaired to that band with the register moves and with the ECO's sizing of SRAM
drivers by span done at global route (``runs/top_rc_correlation.rst``). Global route ended at -0.387 ns, the routed
top at +0.118 ns before its ECO and the final reports at +0.153 ns; its own largest global-route shift was
+0.133 ns (a band of +0.15 by the rule), and its placement and tree shifts derive +1.00 and +0.35 ns. The bands
stay as chosen.

Build ``rel_7`` (commit 207c030) repaired to the derived bands, and they were out of reach: placement ended at
+0.098 ns, the tree at +0.097 ns and global route at -1.080 ns, on envelope multiplier paths of up to 60 logic
levels. The global-route repair spent its passes on the endpoints between 0 and +0.15 ns (total negative slack
-7.150 against -8.161 ns) and left the worst path 0.45 ns worse, and the ECO ended at -0.316 ns, against +0.029 ns
in ``rel_6`` with the chosen bands. The top's bands therefore stay as chosen, and the derivation is open
(``signoff/pending``). The ECO repairs setup on the extraction, which is how the top meets sign-off with global
route at -0.634 ns; global route also reads the top's short nets pessimistic (mean shift -0.410 ns, see "RC
correlation"). The global-route band and its shift are taken on the estimate that the stage repairs on, the
router's, not on the merged estimate of the RC correlation, since a band is the margin that repair works to.
