Top clock tree
==============

Runs ``top_tree_first``, ``top_tree_balanced`` and ``top_tree_skew``, ``make top-cts`` at 4 threads from the
placed top, with the routed partition's views. The clock-tree band is 0 ns of setup after repair at the slow
corner with placement parasitics.

First tree
----------

The tree builder reached each partition's clock pin 1.8 to 2.2 ns after the root and the top's registers at 3.5
to 4.5 ns, which follows the partitions' own insertion delay from their views (1.39 to 1.81 ns). Three faults
showed in the first tree:

.. code-block:: text

   u_image.u_bank1.u_macro clock 4.432 ns, read registers 4.273 to 4.293 ns
   u_sqrt.u_gate.u_cell         n   539 min 3.494 mean 3.518 max 3.613
   u_post.u_envelope.u_gate.u_cell n 1259 min 3.676 mean 3.927 max 4.180
   u_reg_port.reg_rdata[30]/SCE  -2.186 (scan_en against the reg_clk registers)

* The SRAMs were clocked up to 0.15 ns after their read registers, against the plan's early clock, and their
  address inputs missed hold by up to 0.98 ns at the slow corner. Each SRAM's clock pin now moves up its delay
  chain until it is 0.5 ns ahead of its read registers (3.75 to 4.01 ns against 4.29 to 4.67 ns).
* Clock-gate branches came out 0.3 to 0.7 ns early against the median register (4.2 ns). Tree buffers now go in
  front of each such gate until its branch is within 0.1 ns of the median (9 to 14 buffers).
* ``scan_en`` was timed in the flow as a core input into every register and gate, and into the ``reg_clk``
  registers through the 8.333 ns bound between the clocks. It is constant in both sign-off modes, so the flow
  gives it the shift budget (16 ns) and no hold check.

The reset synchronizer's output also reached the configuration clock gate's enable through ten stages of
``sg13g2_buf_1`` (5 ns). Electrical repair now leaves out the two smallest buffers. Removing the reset term from
the three gate enables was tried and dropped: the bench's two-state simulation then never saw a falling reset
edge at the gated registers, and the settings test read a register as 0 instead of its reset value 0x3ffff.

Envelope products
-----------------

After the tree the worst paths ran from the envelope filter's Booth digits and pre-added samples into the first
product stage, 44 to 52 gates deep, captured on leaves clocked 0.4 ns early. Two changes followed:

* Leaves whose registers miss setup and have time to spare on the paths they launch get delay buffers in front of
  their leaf buffer, in two rounds (110 to 143 buffers).
* The digits change only when an envelope pass starts, so the products take them under a two-cycle path, checked
  by an assertion in every bench run (see the flow chapter of the top).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS (ns)
     - After repair WNS / TNS (ns)
     - Hold, fast (ns)
   * - ``top_tree_first`` (40 um strip, 0.70 density)
     - -0.320
     - -0.654 / -11.8
     - 0.047
   * - ``top_tree_balanced`` (gate branches, SRAM advance)
     - -0.406
     - -0.586 / -9.5
     - 0.031
   * - ``top_tree_skew`` (100 um strip, useful skew, two-cycle digits)
     - -0.908
     - -0.639 / -11.2
     - 0.028

The clock-tree band was missed in every run. Not run here: extraction, which the band is meant to anticipate.

Clock wire estimate
-------------------

Build ``rel_9`` (the release's flow with a diode in front of each SRAM input) missed sign-off's port skew at the
top: 0.630 ns at slow against 0.5, ``u_sample.smp_ready`` clocked at 4.58 ns against a mean of 3.95 ns and 135 of
588 port registers over. Before the ECO the north band's sample registers were 0.45 to 0.50 ns after the mean on
the extraction, where the tree stage had placed them 0.12 ns after it. The tree database ``4_cts.odb`` and the
routed database ``6_route.odb`` with its extraction were timed side by side, each register's clock arrival at the
slow corner, with the clock wire of the platform (2.49 ohm and 0.145 fF a um), with the layer table's Metal4 and
Metal5 values (0.439 ohm and 0.208 fF a um), and with the router's wire as the merged estimate at global route
gives it.

.. list-table:: Clock arrival at the slow corner (ns), build ``rel_9``
   :header-rows: 1

   * - Pin
     - Tree stage, platform wire
     - Tree stage, fitted wire
     - Global route, router's wire
     - Extracted (``6_route``)
   * - ``clkbuf_0_clk/A`` (gated trunk)
     - 0.503
     - 0.429
     - 0.407
     - 0.420
   * - ``u_post.u_spline.u_gate.u_cell/CLK``
     - 2.998
     - 2.858
     - 2.829
     - 2.817
   * - ``clkbuf_regs_0_core_clk/A`` (register trunk, end of the spine's delay chain)
     - 2.114
     - 2.337
     - 2.376
     - 2.341
   * - ``north_clock_root/A``
     - 3.018
     - 3.244
     - 3.310
     - 3.310
   * - ``u_sample.lower_q[54]`` clock pin (north band)
     - 4.285
     - 4.444
     - 4.545
     - 4.637
   * - ``u_sample.smp_ready`` clock pin
     - 4.402
     - 4.774
     - 4.863
     - 4.838
   * - Mean over the top's registers
     - 3.923
     - 3.921
     - 3.997
     - 3.983

With the platform's wire, the offsets of the 588 port registers from the mean read up to 0.355 ns early against
extraction (95th percentile 0.296 ns), and the estimated port skew was 0.269 ns where the extraction gave 0.624
ns. With the fitted wire the offsets are within 0.164 ns and the estimated port skew is 0.626 ns. The platform's
resistance is about six times the extracted one and its capacitance about 30% low, so the long, lightly loaded
wires of the spine's delay chain read fast and the heavily loaded compact trunk of the gated tree reads slow. The
router's wire is closer still (within 0.04 ns on the traced paths, 0.09 ns in the band), but the tree stage runs
before global routing and changes the tree one connection at a time.

From commit 6a1d79c the top's placement estimate gives clock nets the fitted wire (``top_open``), and a clock gate
in the north band is brought to the mean arrival instead of the median. Run ``top_tree_fitted_wire``, the tree stage
of that commit alone on ``rel_9``'s placed top, put the band's root on an earlier tap (``delaynet_62_core_clk``,
2.720 ns, and two tree buffers), and the port registers' offsets from the mean came to -0.162 to +0.263 ns on the
new estimate.

The ECO of ``rel_9`` made the port skew worse. Its two rounds sized up 23 and 30 leaf drivers of late port
registers and moved 15 and 13 of them onto earlier nets, most of them the band's own trunk nets, and the added
load made the rest of the band later (0.50 to 0.63 ns). When a whole branch is late, moving single registers does
not help. This weakness is not repaired; the fix above keeps the band from arriving late in the first place.

Build ``rel_10`` (commit 6a1d79c, from an empty build folder) ran that tree stage as in run
``top_tree_fitted_wire``, since its placement is ``rel_9``'s byte for byte. On the extraction before the ECO the
port skew was 0.424 ns at slow (``rel_9``: 0.624 ns), so the ECO sized one leaf driver and moved no register, and
sign-off read 0.405 ns with no port register over (``runs/clean_builds.rst``). The tree stage had estimated the
offsets at -0.162 to +0.263 ns, so the largest grew by 0.16 ns from the tree to the extraction, the error that the
comparison above found.