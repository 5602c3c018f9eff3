Partition clock tree
====================

Runs ``part_cts_first``, ``part_cts_bank_lead`` and ``part_cts_leaves``, from ``5_place.odb`` through ``cts.tcl``
and ``cts_repair.tcl``, at 4 threads. Figures are at the slow corner with OCV and placement parasitics, hold also at
the fast corner.

Banks clocked late
------------------

The first tree met setup and hold, but the tree builder balanced each bank against the registers with a private
chain of ``sg13g2_buf_16`` delay buffers, and every bank ended up clocked after its read registers:

.. code-block:: text

   u_slice0/u_bank/u_macro clock 1.846 ns, read registers 1.784 to 1.803 ns, advance -0.062 ns
   u_slice2/u_bank/u_macro clock 1.931 ns, read registers 1.852 to 1.868 ns, advance -0.079 ns

   1     0.017    0.089    9.795 ^ u_slice2/u_bank/delaybuf_2_core_clk/X (sg13g2_buf_16)
   1     0.019    0.090    9.885 ^ u_slice2/u_bank/delaybuf_3_core_clk/X (sg13g2_buf_16)
   ...
                   0.000   10.064 ^ u_slice2/u_bank/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)

The late bank clock also raised the banks' hold requirement on ``A_DIN`` and ``A_BM``, and hold repair put two
``sg13g2_dlygate4sd3_1`` on many of those pins. ``cts.tcl`` now takes buffers off the end of each bank's chain until
the bank is clocked at least 0.15 ns ahead of its earliest read register (``part(bank_clock_advance)``). The enables' setup of up
to 0.97 ns bounds the advance, and at about 0.09 ns a buffer the advance stays under 0.25 ns.

Removing the buffers in the session that built the tree left the resizer with stale data, and ``repair_design``
then stopped with a segmentation fault, with both the odb and the OpenSTA netlist commands. The repair after the
tree therefore runs in its own session (``cts_repair.tcl``) on ``6_1_tree.odb``.

Tree buffers
------------

The first tree used ``sg13g2_buf_16`` as the characterization and sink buffer, 640 of them (29,030 um2), and hung 84
inverters on clock nets as dummy loads, which are not clock-tree cells. The tree is now built from ``sg13g2_buf_4``
and ``sg13g2_buf_8`` with ``sg13g2_buf_16`` at the roots, with ``sg13g2_buf_4`` as the sink buffer and without dummy
loads. It still has 398 ``sg13g2_buf_16``, which the builder uses at the root of each of the 30 gated nets and for
its delay buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Hold slow / fast (ns)
     - Worst bank advance (ns)
     - Cell area (um2)
   * - ``part_cts_first``
     - 0.797
     - 0.026 / 0.008
     - -0.079
     - 210,436
   * - ``part_cts_bank_lead``
     - 0.754
     - 0.059 / 0.029
     - 0.169
     - 208,594
   * - ``part_cts_leaves``
     - 0.794
     - 0.067 / 0.025
     - 0.152
     - 203,035

Setup repair after the tree aims at +0.10 ns and hold repair at +0.03 ns at both corners, with only the hold cells
free. In ``part_cts_leaves`` the bank advances are 0.152 to 0.193 ns and the worst setup path is a lane's sample valid,
as at placement.

Not checked here: clock slew and skew against the sign-off limits, which are read from the sign-off run.
