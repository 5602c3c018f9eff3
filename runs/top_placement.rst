Top placement
=============

Runs ``top_placement_divider``, ``top_placement_products`` and ``top_placement_two_stage``, ``make top-place`` from
synthesis at 4 threads, with the routed partition's views (``build/ase_part/views``). The placement band is
-0.42 ns at the slow corner with 5% OCV and 0.25 ns uncertainty, ideal clocks and scan in.

Synthesis
---------

The first synthesis with ``ENV_TAPS`` = 15 gave 50,488 logic cells (buffers and ties aside) for the top's own
logic, against the planned 17,000. The envelope filter is most of it, at about 1,300 cells a tap, so the length
was set to 11, the smallest allowed and the one nearest the plan. With 11 taps and the later RTL changes the count
is 48,654, inside the 51,000 that the size check allows for a planned 34,000.

Spline divider
--------------

.. code-block:: text

   slack_ns levels startpoint endpoint
   -1.230 73 u_post.u_spline.y[2]$_DFFE_PP_/Q u_post.u_spline.u_divider.quotient[17]$_SDFFCE_PP0P_/D

The operand's negation, the overflow compare and the divider's load multiplexers formed one path. Each division
request is now registered before the divider starts, which costs one cycle a division and leaves the results
unchanged (the post-processing unit tests compare 300 solved frames bit for bit).

Envelope products
-----------------

.. code-block:: text

   place: worst setup slack -0.566 ns, total -3.456 ns, worst hold slack -0.671 ns
   u_post.u_envelope.g_group_i[2].u_products.sum[32]

Two Booth products of 8 rows each were summed into one register. The rows of each product are now summed in one
stage and the products in the next. The envelope pass is one cycle longer (6,175 cycles at 11 taps).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - ``top_placement_divider``
     - -1.230
     - -129.8
     - spline divider load
   * - ``top_placement_products``
     - -0.566
     - -3.456
     - envelope product sum
   * - ``top_placement_two_stage``
     - -0.083
     - -0.294
     - envelope product's first stage, from the coefficient's Booth digits

The last run is inside the band. Hold (-0.615 ns) is not repaired before the clock tree. ``make top-check`` passed
with no miss. Not run: clock tree, routing and sign-off of the top.
