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
