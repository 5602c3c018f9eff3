Partition routing and first sign-off
====================================

Runs ``part_route_first`` and ``part_route_margins``, from ``6_cts.odb`` through ``global_route.tcl``,
``route.tcl`` and ``finish.tcl``, at 4 threads, and the sign-off run of ``part_route_first``.

First route
-----------

Global routing had no overflow, with Metal3 the fullest layer after its adjustment:

.. code-block:: text

   Metal2           36672         17716           48.31%             0 /  0 /  0
   Metal3           63448         36863           58.10%             0 /  0 /  0
   Metal4           89300          4812            5.39%             0 /  0 /  0
   Metal5           87606         31665           36.14%             0 /  0 /  0

The detailed router started from 3,008 violations and ended with none after its fifth pass. ``check_antennas``
then found two nets, which one diode each mended on a second routing run, again with no violation. The whole stage
took 6.5 minutes at 4 threads.

Sign-off of the first route
---------------------------

Routing, DRC, LVS, antennas, the grid, static IR drop (0.08%) and slack at every corner and mode passed. Setup
slack at the slow corner was 0.058 ns, against 1.069 ns at global route and 0.535 ns in the flow's own nominal
extraction. The worst paths all start at the ``tx_delay`` broadcast:

.. code-block:: text

   0.0579 Startpoint: u_issue/tx_delay[0]$_DFF_P_ Endpoint: u_slice2/u_lane0/sample_valid$_DFF_P_

     8    0.273    1.719    1.553    4.708 ^ fanout2715/X (sg13g2_buf_1)
     8    0.157    0.995    1.224    5.931 ^ fanout2714/X (sg13g2_buf_1)

The electrical check failed on the same kind of net:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst fanout2679/X 398.6 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_slice2/u_lane3/_259_/A 2.548 ns (at most 2.507)
   fail port_buffers: 64 ports meet logic with no buffer or pad between: dly_in[0], dly_in[10], ...

``repair_design`` had sized these nets on the platform's wire estimate at the limit itself. The routed wires on
Metal5 carry about 2.5 times that estimate (see the run record "Partition RC correlation"), and sign-off's slow
corner adds 12% to the extracted capacitance. The chain inputs ``dly_in`` go straight to the lane registers.

Fixes
-----

``cts_repair.tcl`` now buffers every port and runs ``repair_design`` with 20% margins on slew and capacitance,
and the global-route stage repeats ``repair_design`` with the same margins on the partition's own layer RC table.
The broadcast buffers are then sized up before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route WNS (ns)
     - Extracted WNS (ns)
     - Sign-off WNS, slow (ns)
     - Router violations
     - Cell area (um2)
   * - ``part_route_first``
     - 1.069
     - 0.535 (nominal)
     - 0.058
     - 0
     - 204,421
   * - ``part_route_margins``
     - 0.995
     - 0.988 (nominal)
     - not run
     - 0
     - 204,817

Not run on ``part_route_margins``: sign-off, since the next run changed the hold margin and the RC table.
