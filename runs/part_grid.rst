Partition power grid
====================

The first grid had Metal5 straps (2.0 um wide, 20.16 um pitch) over the whole core, as a mesh with the TopMetal1
straps, and the Metal1 rails joined TopMetal1 by via stacks. pdngen could not connect the rails of the band:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 207.6800) - (1633.9200, 416.0200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

With the Metal5 pitch at 60.48 um the channels shrank to bands of about 15.5 um around each Metal5 strap
(for example ``(4.8000, 328.6400) - (1633.9200, 344.2000) on Metal1 for nets: VSS``), so each strap blocks the rail
stacks of the other supply around it. Without the core's Metal5 straps and with the banks' own Metal5 grid, the grid
was built and ``check_power_grid`` found every shape of ``VDD`` and ``VSS`` connected. Metal5 is now strapped over
the banks only, where it picks up their Metal4 supply pins.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal5 at 20.16 um over the core and the banks
     - PDN-0179, whole band unconnected
   * - Metal5 at 60.48 um over the core and the banks
     - PDN-0179, bands of 15.5 um around each strap
   * - Metal5 at 20.16 um over the banks only
     - built, both supplies connected

Not run: static IR drop, which sign-off measures on the routed partition against its 1.0% budget.
