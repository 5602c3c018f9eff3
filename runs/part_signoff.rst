Partition sign-off
==================

Four full runs of ``signoff run signoff/ase_part.toml``, on ``part_route_first``, ``part_route_hold`` and
``part_route_slew`` (twice), the last three at 4 cores (``-j 4``), about 13.5 minutes each. The third run wrote
``runs/signoff.csv`` (``--record``), and the fourth matched it.

Bench build
-----------

The first start stopped in the mutants check before any layout was read:

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/common/ase_sram_64x64.sv:13:5: Cannot find file
   containing module: 'RM_IHPSG13_1P_64x64_c2_bm_bist' (a macro needs its [[macro]] entry, ...)

The partition is tested in the top's testbench, whose RTL holds the factor SRAM. ``signoff/ase_part.toml`` now
names that macro too. The design file's ``macros`` list must name it as well, which it now does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part_route_first``
     - ``part_route_hold``
     - ``part_route_slew``
   * - Setup slack, slow (ns)
     - 0.058
     - 0.895
     - 0.964
   * - Hold slack, fast (ns)
     - 0.006
     - 0.029
     - 0.034
   * - Electrical (slew, capacitance, port buffers)
     - 9 items failed
     - pass
     - pass
   * - IR drop
     - 0.08%
     - pass
     - 0.09%
   * - DRC, LVS, routing, antennas
     - pass
     - pass
     - pass
   * - Cell area (um2)
     - 204,726
     - 206,009
     - 210,810

The first run's misses and their fixes are in the run record "Partition routing and first sign-off". In the third
run every check of timing, layout and the decks passed, with 0.284 ns of clock skew, 124 ps of clock slew at the
typical corner and 38.5 mW at the workload. Three checks failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail macros: 1 macros of the RTL are missing from "macros": RM_IHPSG13_1P_64x64_c2_bm_bist
   FAIL  structure    5 of 6 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload,case=workload: fails from seed1, seed2, seed3, ones: %Error: ase_image.sv:278:
         Assertion failed in ase_tb.dut.u_image: 'assert' failed.

``design`` passes since the design file names the factor SRAM (checked with ``--only structure,design``). The
unread ``test_mode`` and the gate simulation are not layout matters and stand in ``signoff/pending``. The gate
simulation fails alike on the synthesized netlist, which no layout stage touches, while the RTL testbench passes.
With the top's RTL and testbench as they stood later, ``--only gatesim`` failed differently, in seed 3 alone:

.. code-block:: text

   fail synth/test=workload,case=workload: fails from seed3: BENCH FAIL at 21.300 ns: reg_ack high while
   reg_rst_n is low

The fourth run, on the same layout with ``signoff/pending`` in place, gave the same figures (setup 0.964 ns, hold
0.034 ns) and ended:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN ase_part (not signed off): 27 passed; open: gatesim, structure
