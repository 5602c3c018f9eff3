Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and mode
changes, and budgets. Each row gives the failing case found, the fix taken into the specification, and the test or
run that covers it. Bench runs are named by their plusargs (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - Frames back to back: the envelope pass holds the image and the square root for about 6,150 cycles while
       the next frame's first capture ends after 2,048, so imaging would wait about 4,000 cycles and measure about
       28,600 against 24,640.
     - ``smp_ready`` rises for a frame's first transmit only when the running envelope pass ends within 1,792
       cycles. Row 0's table is loaded during every capture.
     - ``test=workload``: three frames of four transmits as soon as ``smp_ready`` allows, printing
       ``FIGURE imaging_cycles``; goal ``bench_imaging_cycles``.
   * - R2
     - serious
     - A hop between partitions registered on both sides plus a top register would be four stages, so lanes 32 to
       63 would run one column late.
     - Lane 15 and lane 0 are the partition's boundary registers on the chain, and the top adds one register a
       hop: three stages.
     - ``test=frames,case=impulse``: impulses on channels 15, 16, 31, 32, 47 and 48, a table that changes from
       row to row, the image read back and compared bit for bit with the model.
   * - R3
     - serious
     - Single-sample masked capture writes need two accesses a cycle on a single-port bank.
     - The packer holds two samples a channel and writes 16-bit pieces, one write a cycle a bank.
     - The workload and single cases capture all 64 channels with noise on every sample; the runs ``test=frames`` on the cases ``single``, ``impulse`` and ``edges`` compare the image with the model.
   * - R4
     - serious
     - No point or one point accepted: ``W + lambda*D'D`` is singular and undefined depths are streamed.
     - Accepted points are counted and the solve is skipped below the minimum count and span, with the streamed
       words and the ``skipped`` flag defined.
     - ``test=frames,case=none_found,one_point,two_points,alternating``.
   * - R5
     - serious
     - ``rst_n`` through boundary registers waits for clock edges and, in shift mode, would be reset by shifted
       zeros.
     - ``rst_n``, ``clk``, ``scan_en`` and ``test_mode`` are exempt from the boundary rule. Each partition takes
       ``rst_n`` from the top's synchronizer and test bypass, with its release timed at all four.
     - ``test=resets`` and ``test=minreset``; the scan shift simulation; recovery and removal in sign-off
       timing at both levels.
   * - R6
     - serious
     - The locked ``cells`` at twice the estimate lets synthesis reach three times the estimate before the size
       check fails.
     - The limit is kept. The planned size is set at the first synthesis (with ``ENV_TAPS``) and held by the
       outline and the 52% utilization, with a die-area goal from RTL freeze.
     - First synthesis counts at both levels in ``runs/``.
   * - R7
     - serious
     - Two 1,640 um partitions and a 150 um spine exceed a 3,420 um die, and the spine's 480 nets do not fit
       150 um.
     - Spine about 200 um as a top logic region, die about 3,500 x 2,330 um derived from its parts, the plain
       channel at most 40 um.
     - Top floorplan and global route without overflow in the spine; ``scripts/check_floorplan_top.py``.
   * - R8
     - minor
     - An early SRAM clock eats into the enable paths, whose setup is positive (up to 0.97 ns).
     - Enables launched from registers beside the macro, and the early-clock skew bounded by their setup.
     - Sign-off setup at the slow corner on every SRAM enable pin at both levels.
   * - R9
     - minor
     - The clock gate ``sg13g2_slgcp_1`` is on the platform's don't-use list.
     - The project's don't-use list leaves it out with its reason, and its clock-gate list names it.
     - ``scripts/check_cells.py`` on every netlist.
   * - C1
     - serious
     - One-transmit frames back to back with the stream stalled after ten words: the next frame's solve would
       replace points 10 to 63 before they are sent.
     - A frame's envelope pass starts only after the previous frame's last surface word is accepted, and
       ``smp_ready`` for the following frame waits for that pass.
     - ``test=backpressure``: long stalls, every word checked for its frame number and value.
   * - C2
     - serious
     - Only columns 0 and 1 accepted with lambda 100: 21-bit factor fields drown the last pivot (about 0.000116)
       in rounding, and a wrong surface is streamed unflagged.
     - Factor formats, the ``LAMBDA`` range and the smallest solved count and span set by error analysis
       (:doc:`processing`, "Smoothing spline"); anything less is skipped and flagged.
     - ``tests/test_model.py`` bounds the fixed-point error over the allowed domain; ``test=frames`` with the case ``two_points``.
   * - C3
     - serious
     - A reset of one domain clears held crossing data while the other domain samples it, so a partly cleared
       address could be written.
     - The held address, write flag, write data and read data have no reset and change only while the crossing is
       idle. Only the handshake is reset.
     - ``test=minreset``: resets at minimum length in each cycle of a register access; ``test=resets``.
   * - C4
     - serious
     - No rule said which frame a configuration write applies to while frames overlap.
     - Imaging settings are copied when a frame's first transmit is accepted, post-processing settings when its
       envelope pass starts. Later writes apply to the next copy.
     - ``test=settings,case=settings``: writes during capture and imaging, results compared with the model.
