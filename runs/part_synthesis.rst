Partition synthesis
===================

Runs ``part_synthesis_flat`` and ``part_synthesis_hierarchical``, on the partition RTL that was later committed as
1532617, with ABC's area script, ``REMOVE_ABC_BUFFERS``, the slow corner's Liberty and ``ABC_CLOCK_PERIOD_IN_PS`` of
8333.

The first synthesis was flat. Its cell count is well under the plan's estimate:

.. code-block:: text

   6061 7.29E+05 cells
      4    6E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
   1712 8.39E+04   sg13g2_dfrbpq_1
      2    29.03   sg13g2_dlygate4sd2_1

ABC had mapped two delay cells as buffers. The delay cells were added to the don't-use list that synthesis sees, and
to the cells that repair before hold fixing may not use.

Flat synthesis names only the registers after their hierarchy. Combinational cells came out as ``_1234_``, so the
slice strips of the floorplan caught the registers and left the logic between them free, and the placer spread it
over the band. ``SYNTH_HIERARCHICAL = 1`` keeps the modules, and every cell then carries its slice's name.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Logic cells (buffers, delay cells, ties and banks aside)
     - Registers
     - Clock gates
     - Standard-cell area
   * - Flat
     - 6,061
     - 5,750
     - 1,712
     - 24
     - 128,176 um2
   * - Hierarchical
     - 6,347
     - 6,170
     - 1,712
     - 28
     - 130,170 um2

The RTL had gained a fourth gate in each slice (``u_gate_write``) between the two runs. Against the plan's 14,000
cells, the partition has 6,170 logic cells, or 44%. The cell area sets the partition's height, which comes out at
623.70 um instead of 820 um (see the flow manual, partition floorplan).

Not run: equivalence of the two netlists, and gate-level simulation.
