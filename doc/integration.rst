Integration notes
=================

The block is handed over as one hardened top level, ``ase_top``, with the four ``ase_part`` copies inside it. The
hand-off views are built by ``make handoff`` into ``build/handoff/``: GDS, LEF, Liberty for the slow, typical and
fast corners, the netlist, SPEF for each corner and the SDC of each mode, for both levels.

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

Power
-----

The block takes 1.2 V on ``VDD`` and ``VSS``. Its static IR-drop budget is 3% of the supply, of which 2.0% is used
in the top and 1.0% inside each partition, measured from the block's TopMetal2 straps. The chip's grid must keep its
own drop to the block's straps within what remains of the chip's budget.

Scan
----

There are five scan chains. Chains 0 to 3 are clocked by ``clk`` and chain 4 by ``reg_clk``. ``scan_en`` selects
shift, and ``test_mode`` bypasses the reset synchronizers. Both must be held at 0 in functional operation.
