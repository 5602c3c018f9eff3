Integration notes
=================

The block is handed over as one hardened top level, ``ase_top``, with the four ``ase_part`` copies inside it.
``make top-finish`` writes the top's GDS, netlist, DEF and SPEF for each corner into ``build/ase_top/final/``, and
the partition's LEF and Liberty views for the slow, typical and fast corners are in ``build/ase_part/views/``. The
SDC of each mode is in ``constraints/``. The top's own LEF and Liberty views, and one target that gathers every
view, are not written yet.

Placement in the chip
---------------------

The sample bus and the surface stream are on the north edge, in the order of the acquisition block's and the
focusing stage's pins, so both neighbours must sit north of the block. ``clk`` and ``rst_n`` enter on the north
edge above the spine, the register port on the west edge, and the test ports on the south edge at the foot of the
spine. Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry the block's grid, and the chip's grid must join
the block's TopMetal2 straps.

Clocks and resets
-----------------

``clk`` is the 120 MHz core clock and ``reg_clk`` the 25 MHz register port clock, asynchronous to it. Each reset
is asserted asynchronously and released inside the block, so the chip's reset controller only needs to hold each
one for at least three cycles of its own clock with that clock running. In test mode both synchronizers are
bypassed, so the chip's test controller drives the resets directly.

The port budgets of the specification are counted from the mean clock arrival at the port registers. The chip's
clock tree must therefore deliver ``clk`` to the block's clock pin with the insertion delay that the block's
Liberty view gives.

Clock-domain crossings
----------------------

The register port is the only interface between ``clk`` and ``reg_clk``. The request and the acknowledge each
pass through a two-stage synchronizer, and the address, write flag, write data and read data are held still in
registers without reset while the handshake is busy, so no data bit is synchronized on its own. The reset pins are
the only asynchronous inputs. The table lists every crossing, and the block's sign-off configuration lists each one
with its scheme.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Request
     - ``reg_clk``
     - ``clk``
     - Two-stage synchronizer
   * - Acknowledge
     - ``clk``
     - ``reg_clk``
     - Two-stage synchronizer
   * - Address, write flag, write data
     - ``reg_clk``
     - ``clk``
     - Held, read only while the synchronized request is high and the core is idle
   * - Read data
     - ``clk``
     - ``reg_clk``
     - Held, taken into ``reg_rdata`` in the cycle in which the synchronized acknowledge ends the access
   * - ``rst_n``
     - pin
     - ``clk`` and ``reg_clk``
     - Reset synchronizer in each domain. The one in ``reg_clk`` keeps ``reg_ack`` low while the core is in
       reset.
   * - ``reg_rst_n``
     - pin
     - ``reg_clk``
     - Reset synchronizer

The block's constraints bound every path between the two clocks to one ``clk`` period (8.333 ns, clock latency
ignored) and check no hold on them. A flat timing run at chip level must keep that bound rather than cut the
paths with clock groups or false paths, which would leave the crossings untimed.

In shift mode ``test_mode`` hands both reset pins straight to the registers, so the chip's test controller must
hold them inactive while it shifts.

Power
-----

The block takes 1.2 V on ``VDD`` and ``VSS``. Its static IR-drop budget is 3% of the supply, of which 2.0% is used
in the top and 1.0% inside each partition, measured from the block's TopMetal2 straps. The chip's grid must keep its
own drop to the block's straps within what remains of the chip's budget.

Scan
----

There are five scan chains. Chains 0 to 3 are clocked by ``clk`` and chain 4 by ``reg_clk``. ``scan_en`` selects
shift, and ``test_mode`` bypasses the reset synchronizers. Both must be held at 0 in functional operation.
