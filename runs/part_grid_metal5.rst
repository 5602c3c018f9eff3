Partition power grid across the band
====================================

Run ``part_grid_metal5``, ``grid.tcl`` on the scanned database, then ``place.tcl``, at 4 threads.

The grid of ``part_placement_read_rows`` had Metal5 over the banks only, because Metal5 straps across the band
had stopped pdngen. The cause was found by trying single straps at known places against the rows, whose rails
alternate between ``VSS`` (even rail from the core edge) and ``VDD`` every 3.78 um. With one strap pair at a
226.8 um pitch, each strap centred on a ``VDD`` rail:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 226.5800) - (1633.9200, 242.1400) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (4.8000, 339.9800) - (1633.9200, 355.5400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Both straps lie on a ``VDD`` rail (the ``VSS`` strap follows 30 rows later) and both leave only ``VDD`` rails
unconnected, whatever net the strap carries. A strap 1.0 um wide did the same, so spacing to the strap is not the
cause. The rails reach TopMetal1 through stacks from Metal1, and a stack cannot pass through a Metal5 strap that
lies on its rail. The same pair moved by half a row, midway between two rails, built cleanly at 2.0 um and at
1.0 um. At the old pitch of 20.16 um (5.33 rows) the straps fall at every phase against the rails, so some always
cover one, which is what the first grid met.

The grid now has Metal5 straps 2.0 um wide at a pitch of six rows (22.68 um), offset 1.5 rows, so that every strap
of either net lies between rails. The banks' own Metal5 grid is gone: the core straps cross the banks, and a macro
grid with only the Metal4 to Metal5 connection joins the bank pins.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal5 at 22.68 um, each strap on a rail of its net
     - PDN-0179 over the whole band
   * - One Metal5 pair at 226.8 um, on ``VDD`` rails
     - PDN-0179, ``VDD`` rails within 7.8 um of each strap
   * - One Metal5 pair at 226.8 um, between rails
     - built
   * - Metal5 at 22.68 um between rails, over the core and the banks
     - built, ``check_power_grid`` clean on ``VDD`` and ``VSS`` after placement

In the band there are 9 or 10 straps of each net, joined to TopMetal1 by 1,613 via arrays. The banks' Metal4 to
Metal5 vias went from 2,908 to 2,900 (``VDD``) and from 3,064 to 2,928 (``VSS``). Placement is unchanged, since it
does not see Metal5: WNS +0.923 ns and 50.67% utilization, as before. The static IR drop is measured by sign-off on
the routed partition.
