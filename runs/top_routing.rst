Top routing
===========

Run ``top_route_first``, ``make top-finish`` at 4 threads (detailed routing at 8) from the clock-tree database of
``top_tree_skew``, then ``signoff run signoff/ase_top.toml -j 6`` on its final database and GDS.

Global routing
--------------

Global routing of the first placements did not converge (35 extra rounds without an end). A trial route with
``-allow_congestion`` gave the cause:

.. code-block:: text

   Metal2          296289        119536           40.34%             0 /  3 / 2682
   Metal3          558734        224099           40.11%            10 /  0 / 7739
   Metal5          922535        120287           13.04%             9 /  0 / 7394
   Total          2535153        590919           23.31%            19 /  8 / 22250

Usage was 23%, but 17,000 of the 22,250 overflowed edges had no capacity at all. They lay over image banks 0 and
1 and the strip above them, because the SRAMs obstruct Metal1 to Metal4 and the sample bits must cross the bank
row on Metal5 or around it. The strip became 100 um, placement spreads at 0.55, and the top keeps more of each
layer than the partition (adjustments 0.4, 0.4, 0.05 and 0.05 on Metal2 to Metal5). The same trial then routed
without overflow in 73 s, and so did the flow.

Repair after global routing stopped in the incremental router (GRT-0228, an edge count past its limit on a net
that setup repair had buffered). The repaired netlist is now routed again in full.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Other
   * - Clock tree, repaired
     - -0.639
     - -11.24
     - 0.028
     -
   * - Global route, before repair
     - -2.067
     - -85.69
     - -0.456
     - overflow 0
   * - Global route, repaired
     - -1.051
     - -27.65
     - -0.070
     - overflow 0
   * - Detailed route
     -
     -
     -
     - 0 violations, 1 antenna net, 23 minutes
   * - Extracted
     - -0.890
     - -31.32
     - -0.130
     - 1,124,661 um2 of cells

The worst extracted path runs from the image read registers through the combine into bank 0's write data
(``u_image.read_bank[0][4]`` to ``u_image.u_bank0.u_macro/A_DIN[15]``). The bank is clocked 0.85 ns ahead of the
launching register, the 0.5 ns advance and the tree's spread together, and the path also carries 0.98 ns of hold
buffers. The next run lowers the advance to 0.25 ns.

Sign-off
--------

Checks that pass on this layout: lock, design, size, bench, coverage, constrained, sdc, exceptions, and, apart
from their stale pending rows, structure, crossings, equiv, placement, grid, parasitics, corners, power,
routing, ir and macros. Misses:

.. code-block:: text

   antenna     _056521_ on Metal2 at place23293/A (ratio 202.76, at most 200.00)
   electrical  A_DOUT[9] of bank 1 at 67.04 fF (at most 64); 138 ports meet logic with no buffer
   slack       setup -0.890 ns (73 endpoints); hold -0.132 ns at fast (19 endpoints), -0.117 ns at slow
   clocks      port_skew 1.83 ns at a port register behind useful skew; clock-pin slew 260 ps at typical (15 pins)

The next run buffers every switching port, holds the SRAM outputs to 50 fF in the flow, repairs hold with a
0.15 ns margin, keeps port registers out of the useful skew and sizes up leaf buffers whose sinks see over
0.22 ns of slew at the slow corner.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, five chains through the partitions
     - pass, 3,480 to 3,481 registers in chains 0 to 3 and 80 in chain 4, 5,964 bits compared, 0 errors
   * - TopMetal2 spacing (TM2.bR)
     - pass, 76 pairs side by side for over 50 um, closest 12 um
   * - Flat timing, both netlists, every copy's parasitics
     - fail: func slow setup -0.890 ns, hold -0.117 ns (47 endpoints); func fast hold -0.068 ns (17)
   * - RC correlation after global route
     - fail: Metal4 -35.4%, Metal2 -8.2%; slack of the worst endpoints within +0.675 ns

Second routed run
-----------------

Run ``top_route_repaired``, the same placement with the changes listed above, the top's own layer capacitance
fit from the first run's extraction, and the GDS stream fixed so that the partition's cell holds its instances.
Global routing ran at eight threads here, inherited from the routing target. The flow now pins that count to
the routing stage alone, so a rebuild at four threads may differ slightly.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_route_first`` WNS / TNS (ns)
     - ``top_route_repaired`` WNS / TNS (ns)
   * - Clock tree, repaired
     - -0.639 / -11.24
     - -0.617 / -5.55
   * - Global route, repaired
     - -1.051 / -27.65
     - -1.048 / -26.54
   * - Extracted
     - -0.890 / -31.32
     - -1.005 / -35.37
   * - Hold, sign-off, slow and fast
     - -0.117 / -0.132
     - -0.671 / -0.267
   * - Antenna nets
     - 1
     - 4

The lower SRAM advance did not help. The worst path is still the combine into bank 0's write data (-1.005 ns),
so the tree's own spread, not the scripted advance, sets most of its skew. Hold got worse at the input ports and
at ``scan_in[3]``'s chain head: its register was delayed by the useful skew because the search for port
registers took only the 5,000 worst input paths, most of them from ``scan_en``. The port buffers, the GDS stream
and the SRAM output limit took ``lvs`` and most of ``electrical`` to a pass, but three read-data pins still reach
75.6 fF after extraction.

Sign-off on this layout (``signoff run signoff/ase_top.toml -j 6 --record``, 77 minutes, of which drc 62)
passes lock, design, size, placement, structure, crossings, equiv, grid, bench, parasitics, corners,
constrained, macros, exceptions, sdc, coverage, power, routing, ir, gatesim, mutants, goals and drc. lvs passed
all its items but failed on a pending row that was no longer needed, and levels failed because the partition's
sign-off run was older than the top's last RTL changes. The partition's run was redone (SIGNOFF PASS, 29 checks)
and ``--only levels`` then passed. It misses slack, antenna, clocks, electrical and rtl (``signoff/pending``).
The IR split passes: 0.19% on VDD and 0.15% on VSS for both levels together. The project's own checks: scan shift
passes (5,964 bits, 0 errors), TopMetal2 spacing passes (closest 12 um), flat timing fails (func slow setup
-1.005 ns, hold -1.096 ns), and RC correlation fails on Metal4 (-36.3%) and on the endpoints (largest
+0.662 ns; the check printed only its largest difference then, and the count was not taken).

Trial: Booth rows in two halves
-------------------------------

A trial run (``top_rows_trial``, not committed) summed each product's eight Booth rows as two registered halves
of four, with the halves added in the second stage, so that the envelope's latency stayed the same. The post
unit tests (30 of 30) and the bench passed on it. The envelope left the worst paths, but at global route the
spline divider's quotient into ``f`` led at -1.175 ns (TNS -70.3 ns) against -1.051 ns for the committed RTL, so
the change was not taken. Closing the top needs the spline's paths cut as well.
