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

Strict antenna failures of build ``rel_13`` traced (runs ``s14`` and ``s14_route_diodes``)
--------------------------------------------------------------------------------------------

Build ``rel_13`` failed ``make part-antenna-strict`` on four gate polygons (``runs/part_rc_correlation.rst``). The
report's values give each gate's per-layer ratios: the two gates at 205.1 read m1 0.9, m2 28.0 and m3 176.2 with no
diode at any layer, the two at 200.3 m2 2.5 and m3 196.8. KLayout's netlist extraction of the partition's GDS
(``klayout.db.LayoutToNetlist`` with the deck's layers up to Metal3, probed at each gate, by hand) gives the nets:

* The gates at 205.1 (x 1236.5 um, 14 to 16 um inside ``u_slice1``'s bank) are not ``A_MEN``'s, whose gates sit
  4 um lower on the net of ``hold3840`` and ``sram_diode_280``, but ``A_CLK``'s. The clock leaf
  (``u_slice1/u_bank/delaynet_16_core_clk``) comes down from its buffer on Metal4 and runs 177 um on Metal3 at
  y 421.26 um to the pin, 35.4 um2 of Metal3 with no diode or drain below Metal4. ``ase_sram_input_diodes`` left
  clock pins out. The router's check (``check_antennas -verbose``) reads the pin at 183.6 on Metal3 against 200;
  it counts 7.4 for Metal1 and Metal2 where the deck counts 28.9, the bank's own metal.
* The gates at 200.3 are the data pin of ``u_slice3/u_packer/piece[59]``, on 216 um of Metal3 (44.5 um2) whose
  driver also joins above Metal3. The router's check reads 199.3 against 200.

So both nets came within 20% of the ratio by the router's own check. Over the whole of ``rel_13``'s partition that
check reads seven pins between 160 and 200 with no diode below the layer, three of them over 180.

Run ``s14`` built the partition from an empty folder (a worktree of commit e6f2979 with the partition flow of
commit 1fd81ab, each bank-input diode put back on its pin's net after repair, and a diode on each bank clock pin:
564 diodes; the route stage ran ``repair_antennas -ratio_margin 20`` on the detailed routes). Sign-off passes all
but the record check (29 checks; setup +1.001 ns, hold +0.035 ns, 219,150 um2 of cells, 38.62 mW), and the
project's checks pass: scan shift, RC correlation (500 of 500 endpoints within 0.25 ns, largest +0.158 ns; Metal2
-1.3%, Metal3 +5.2%, Metal4 +3.8%, Metal5 +3.3%), stage margins (proposed bands +0.10, +0.65 and +0.10 ns, within
those in use), the views, and the strict antenna check (no gate). The route stage's ``repair_antennas`` put in no
diode, yet the router's check read six pins of the routed partition between 162.7 and 184.0, so the repair's margin
does not act on detailed routes.

Run ``s14_route_diodes`` applied ``ase_route_antennas`` (commit 63080a9) to ``s14``'s routed database, in a session
of its own: six diodes, one beside each of those pins, every other cell locked, the six nets routed again (no
violation left), and a second round that found no pin within 20%. Its GDS was not streamed; the clean build checks
it.
