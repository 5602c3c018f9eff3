Top register names
==================

Runs on 25 December 2026: sign-off's ``rtl`` check (``signoff run --only rtl -j 4``) on the synthesized top in a
scratch configuration whose database was ``1_synth.odb``, then the clean build ``rel_1`` (commit 4003643,
``make -j 2 signoff``) and single placements in a scratch build folder (4 threads).

Cause
-----

The comparison of the final netlist with the RTL left 525 RTL registers without a partner on run
``top_route_pipelined``. Reading the synthesized netlist against the RTL gave three causes. The memory passes
joined the words of every inferred array into one word (``u_post.u_ring.entry`` as 576 bits, likewise
``u_delay.square`` and ``linear``, ``u_envelope.line`` and ``product``, ``read_client`` and ``read_bank``), so
their bits no longer carried the RTL's index. ``opt_merge`` merged equal flip-flops, among them the four copies of
``part_pix_tx_delay`` and 62 of the 64 bits of ``u_post.memory_write_mask``. The FSM pass recoded
``u_delay.product_target``.

Fix
---

``flow/ase_top/synth_registers.tcl``, which ORFS sources through ``SYNTH_CANONICALIZE_TCL``, maps the memories
to flip-flops word by word before the memory passes and sets ``keep`` on every flip-flop. ``SYNTH_ARGS = -nofsm``
keeps the state encoding.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``rtl`` on the synthesized top
     - Next states differing
     - RTL registers without partner
     - Logic cells
   * - Stock
     - FAIL, 239 s
     - 1,446 of 7,141
     - 525
     - 48,850
   * - Memories and ``keep``, FSM pass on
     - FAIL, 193 s
     - 235 of 7,554
     - 0 (3 netlist bits of ``u_delay.product_target``)
     -
   * - Memories, ``keep`` and ``-nofsm``
     - PASS, 264 s
     - 0 of 24,252 points
     - 0
     - 48,789

The check noted that 31 points (``u_post.u_envelope.u_square_i`` and ``u_square_q``) rest on its random runs.

Placement
---------

The clean build ``rel_1`` with the new synthesis placed at -2.192 ns (total -85.7 ns) against +0.076 ns with the
stock synthesis. Every failing endpoint was a register of the spline loaded from its rounded magnitude
(``u_post.u_spline.magnitude[1]`` to ``f[30]``, ``f_next`` and ``e1``). ABC had mapped the negation of the
magnitude as a ripple of alternating ``nor2`` and inverters, 87 levels on the placed path (60 with the stock
synthesis). The area script depends on the structure it is given, and nothing else on the path had changed, so
repair could not shorten it. The run was stopped after the tree's first step.

.. list-table::
   :header-rows: 1

   * - Variant
     - Spline path before placement
     - Placement
   * - Stock synthesis
     - -1.34 ns, 98 levels
     - +0.076 ns
   * - New synthesis
     - -2.15 ns, 112 levels
     - -2.192 ns
   * - New synthesis, FSM pass on
     - -4.16 ns, 134 levels
     - not run
   * - New synthesis, ``ABC_CLOCK_PERIOD_IN_PS = 5600``
     - -2.15 ns, the same netlist
     - not run
   * - New synthesis, speed script (``ABC_AREA = 0``)
     - -0.41 ns, 70 levels
     - -2.778 ns after the first repair, 316 endpoints of the envelope's filter sums
   * - New synthesis, spline negation registered
     - not measured
     - +0.061 ns

The figures before placement are OpenSTA's on the synthesized netlist with ideal clocks and no wires. The delay
target makes no difference because the area script's ``map`` has no ``{D}`` for Yosys to fill in. The speed
script shortened the spline but lengthened the envelope's sums, so it was not kept.

The spline now registers the negated magnitude (``tail_q`` and ``e1_last_q``), and every step waits on
``result_ready``, one cycle after ``divided``. The longest solve grows from 11,080 to 11,084 cycles, because most
divisions end while a product is still being formed. The post-processing unit tests (30 of 30) and the bench
(``--only lock,design,bench``, 14 of 14) pass on the new RTL. This placement used the partition's views from a
scratch floorplan, which do not affect the top's internal paths. The clean build with this change is ``rel_2``
(commit 65156b0).
