Partition placement
===================

Runs ``part_placement_first``, ``part_placement_test_budget``, ``part_placement_strips`` and
``part_placement_read_rows``, from synthesis through ``place.tcl``, at 4 threads.

Macro pin limit
---------------

The first placement stopped in the resizer:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_slice3.u_bank.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The kit's SRAM Liberty gives ``A_DOUT`` a ``max_capacitance`` of "6.4e-14" in pF, while the pin's delay tables run
to 0.064 pF. The flow now reads a run-time copy of each macro view with that limit set to 0.064 pF
(``flow/common/fix_macro_lib.py``), and the SDC sets the same limit on the pins.

Test control budget
-------------------

The next run closed with a setup miss on ``scan_en``:

.. code-block:: text

   3.333    3.333 ^ input external delay
   ...
   0.426    7.666 ^ fanout2882/X (sg13g2_buf_1)
   0.003    7.670 ^ u_slice2.u_lane2.shadow[11]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                    -0.019   slack (VIOLATED)

``scan_en`` had the reset's 40% of the period, and its 1,740 or so loads take a buffer tree of nine levels. The
flow times ``scan_en`` at the functional period only because it frees the case analysis. It is constant in both
sign-off modes, and the top drives it from a pin without a register, so it now gets 20%.

Slice strips
------------

With the hierarchical netlist the slice strips hold whole slices. Two OpenROAD faults shaped the stage. Timing-driven
global placement with the groups stopped with ``[CRITICAL RSZ-2008] buffering pin fanout3082/X: wire step options
empty``, and ``check_placement`` after detailed placement of grouped cells stopped with ``vector::_M_range_check:
__n (which is 107) >= this->size() (which is 55)``, with regions of either type. Global placement is therefore
not timing-driven, and the strips are removed once it is done.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Cell area (um2)
     - Utilization
   * - ``part_placement_first``
     - -0.019
     - -0.141
     - -0.263
     - 171,706
     - 50.26%
   * - ``part_placement_test_budget``
     - 0.956
     - 0
     - -0.239
     - 171,869
     - 50.30%
   * - ``part_placement_strips``
     - 0.638
     - 0
     - -0.242
     - 176,978
     - 50.88%
   * - ``part_placement_read_rows``
     - 0.923
     - 0
     - -0.262
     - 176,249
     - 50.67%

Read registers
--------------

In ``part_placement_strips`` the worst path was a bank read, at the slow corner with OCV and ideal clocks:

.. code-block:: text

   6.821    6.821 ^ u_slice1/u_bank/u_macro/A_DOUT[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.246    7.068 ^ u_slice1/wire2617/X (sg13g2_buf_4)
   0.021    7.089 ^ u_slice1/read_word[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     0.638   slack (MET)

The read register shared its strip with the lanes, and the byte select behind it pulled it away from its pin. A
separate two-row strip for the read registers alone still left a buffer on the path (0.710 ns). The bank's
``A_DOUT`` pins lie 11.24 um apart over the whole bank and a scan register is 16.8 um wide, so the placement stage
now puts each read register under its pin, alternating between the two rows at the pin edge, and holds them fixed
during global placement. The read paths then have no buffer, and the worst path moved to the lanes:

.. code-block:: text

   1.128    1.128 ^ u_issue/tx_delay[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1.431    2.559 ^ fanout2715/X (sg13g2_buf_1)
   1.195    3.753 ^ fanout2714/X (sg13g2_buf_1)
   ...      (24 gates of the lane's offset adder and range test)
   0.070    6.801 v u_slice1/u_lane2/sample_valid$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     0.923   slack (MET)

The broadcast of ``tx_delay`` from one register to all 16 lanes takes 2.6 ns through two ``sg13g2_buf_1`` with
loads of 0.13 to 0.26 pF, which ``repair_design`` left because the path meets timing. Setup repair will size them
if the tree or routing costs the slack.

Hold is not repaired before the tree. The worst hold misses are the banks' ``A_DIN`` pins, -0.64 ns at the slow
corner, where the macro's hold requirement is largest, and -0.26 ns at the fast corner. The ``shift`` SDC read on
the same database gives 17.6 ns of setup slack, and ``check_setup`` is clean in both modes.

Not run: global routing (no overflow figure), clock tree, hold repair, extraction.
