Specification
=============

The adaptive surface extractor (ASE) finds the water-to-part surface under a 64-element immersion probe. For each
transmit it captures 64 receive channels, images a 64-column by 96-row grid of the water path by delay and sum,
and adds one to four transmits into one frame image. It then takes the envelope down each column, finds the first
echo over a threshold, rejects outliers with a median test, smooths the profile with a weighted spline, and
streams 64 surface points with unit normals to the focusing stage. The block runs at 120 MHz on IHP SG13G2 and
holds about 73,000 standard cells and 20 SRAMs.

The ports and registers are specified in :doc:`interface`, and the arithmetic in :doc:`processing`.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - First estimate
     - First synthesis
     - RTL freeze
     - Planned cells
     - Ceiling (``cells``)
     - Outline (``die_area_um2``)
     - Sign-off configuration
   * - Partition
     - ``ase_part``
     - ``u_part0`` to ``u_part3``
     - 14,000
     - 6,170
     - 6,170
     - 6,200
     - 12,400
     - 1,638.72 x 623.70 um, at most 1,022,100 um2
     - ``signoff/ase_part.toml``
   * - Top
     - ``ase_top``
     - 1
     - 17,000 of its own
     - about 37,500 of its own
     - 48,850 of its own
     - 49,000 of its own
     - 98,000
     - 3,497.76 x 2,332.26 um, at most 8,157,700 um2
     - ``signoff/ase_top.toml``

The partition is hardened once and placed four times. Partition ``p`` takes channels ``16p`` to ``16p+15``. The
top holds the register port, the sample input, the sequencer, the delay generator with the shared square root,
the image and its combine, and the post-processing chain (envelope, peak, median, spline, normals, stream). The
envelope filter length ``ENV_TAPS`` is the top's sizing parameter (odd, 11 to 23), because the filter has one
multiplier for each tap and throughput does not depend on it. It is set to 11, the length that brings the top's
own cell count nearest the planned 17,000. At the first synthesis the post-processing block alone took 27,582
cells at 11 taps, 32,775 at 15 and 43,132 at 23 (about 1,300 cells a tap, most of them partial-product adders),
so the top's own logic is about 37,500 cells at 11 taps, more than twice the estimate. The partition took 6,170
logic cells against 14,000, and the timing work up to RTL freeze brought the top to 48,850. The four partitions and
the top together hold about 73,500 cells, the total that the block was planned at, but split differently from the
first estimates, so the planned sizes are corrected to these counts and the ceilings on ``cells`` are twice them.
From RTL freeze each level's outline is held by a goal on its die area. The counts are recorded in ``runs/``.

Data flow and cycle budget
--------------------------

Capture. A transmit is 1,024 beats of 512 bits, one beat every other cycle, so its capture takes 2,046 cycles
from the first beat to the last. The top registers each beat at the pins and forwards each partition's 128 bits as
two 64-bit halves in consecutive cycles, which halves the wires that cross to the partitions. Each partition writes
its 16 channels into four 512x64 capture banks, four channels a bank, 128 words a channel and eight samples a word.
A bank receives four samples every two cycles, so the packer collects two samples of a channel and writes 16-bit
pieces under the bit mask, one write a cycle a bank.

Imaging. The 96 rows are imaged in order and the 64 columns within a row, one pixel every four cycles, so a
transmit images in 6,144 x 4 = 24,576 cycles. Each capture bank serves its four lanes once a pixel, one read a
cycle. The delay of lane ``e`` for pixel (x, r) is ``T_r[|x-e|] + T_r[|x-t|]``, less the gate start, where the
first term comes from the lane's place in the delay chain and the second, the transmit delay, is broadcast with
the pixel. Because column ``x`` and element ``e`` share the pitch, every receive delay of a row is an entry of one
64-entry table, and after each pixel the chain moves one lane while the top feeds ``T_r[x+1]`` into lane 0. The
chain passes from partition to partition through the top. It moves once every four cycles, so a value must pass
from lane 15 to the next partition's lane 0 in at most three register stages: lane 15's register, one top
register and lane 0's register. A shadow chain is loaded with the next row's table during each row and copied into
the chain at the row start. The square root produces three values every four cycles (chain feed, shadow load and
transmit delay), so no table is stored. Row 0's table is loaded during the capture, and imaging starts as soon as
the last beat has been written.

The imaging time of a transmit, from the cycle after its last beat to the cycle in which its last pixel is
written, is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Pin register, forwarding of the last half beat and capture write (``CAP_SETTLE``)
     - about 8
   * - 6,144 pixels at four cycles
     - 24,573 from the first issue to the last
   * - Partition latency (``PART_LATENCY``, at most 12) and the boundary registers on both sides
     - at most 16
   * - Combine and write
     - 1
   * - Goal
     - at most 24,640

Combine. The top adds the four 12-bit partial sums and the stored pixel in one cycle. The stored word is read
three cycles ahead of the write, its pixel's 16-bit field is taken from the read register into a register of its
own a cycle before the combine, and that register's output meets the partial sums in the top's boundary
registers; the sum drives the image bank's data pins in the same cycle under a 16-bit mask. The bank and field
selects thus stay off the combine's cycle, which holds only the carry-save rows and one carry-propagate adder. Each partition returns a pixel's partial
sum exactly ``PART_LATENCY`` cycles after its issue, identically in all four copies, because the combine has no
handshake. Image bank ``b`` holds rows ``32b`` to ``32b+31``, and a word holds four consecutive rows of one column,
so the read-modify-writes of one row never share a word. A 16-bit pixel holds four transmits of 64 samples of
8 bits exactly.

Post-processing. After a frame's last transmit the envelope pass reads each column (24 words), filters it with
the ``ENV_TAPS`` quadrature pair at one output a cycle, forms the magnitude through the shared square root and
finds the first local maximum over the threshold. The pass holds the image and the square root for exactly
6,144 + 12 + h + ``SQRT_LATENCY`` cycles (6,175 at 11 taps). The median test takes 132 cycles, the spline's serial solve at most 11,084 and the normals 4,995, so a frame's last surface
word leaves about 22,550 cycles after its envelope pass starts. That is well inside the shortest frame interval of
about 31,000 cycles (one-transmit frames), so the post-processing chain never holds back a frame while the stream
is accepted.

Frames overlap. The next frame's first transmit may be captured during the envelope pass. ``smp_ready`` rises for a
frame's first transmit only when the running pass will end within 1,792 cycles, so the image and the square root
are free at least 254 cycles before that capture ends, in time to load row 0's table, and no transmit waits
between its last beat and its first pixel. A frame's envelope pass starts only when the previous frame's last
surface word has been accepted, so a stalled stream holds back later frames instead of losing points.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Capture banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4 a partition (16)
     - 784.48 x 191.34
   * - Image, rows 0-31, 32-63, 64-95
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 3
     - 784.48 x 191.34
   * - Spline factors and surface words
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - 784.48 x 64.36

Every macro is instantiated through ``ase_sram_512x64`` or ``ase_sram_64x64``, which tie the BIST port inactive and
``A_DLY`` high. Every read is captured by a register placed at the macro's output pins with no logic in between.
At the slow corner the 512x64 clock-to-output is 6.42 to 6.73 ns in the kit's Liberty, 6.74 to 7.07 ns with the
5% derate. Of the 8.333 ns period, after 0.25 ns of uncertainty, that leaves about 1.0 ns for wire, setup and
clock skew. The macro's clock must therefore arrive no later than its read register's clock. Address, data and
mask have negative setup, but ``A_MEN`` and ``A_WEN`` need up to 0.97 ns and ``A_REN`` up to 0.65 ns, so the
enables are launched from registers beside the macro, and their setup bounds how early the macro may be clocked.
The 64x64 macro reads in 5.15 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 8.333 ns
     - 40 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns (at most 25 MHz), asynchronous to ``core_clk``
     - 40 ns, asynchronous

``reg_clk`` may run slower than 25 MHz and may stop while no register access is in progress. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode. Timing holds at the slow corner
(1.08 V, 125 C) with 5% on-chip variation, and hold is also checked at the fast corner. Mode ``func`` holds
``scan_en`` and ``test_mode`` at 0 and mode ``shift`` holds both at 1. Scan is full scan with five chains: chains 0
to 3 in the ``core_clk`` domain, each passing through one chain of every partition, and chain 4 in the ``reg_clk``
domain. No chain mixes the domains.

``rst_n`` and ``reg_rst_n`` are each asserted asynchronously and released through a two-stage synchronizer in the
top (``ase_reset_sync``), which test mode bypasses. Each partition takes ``rst_n`` straight from the top's
synchronizer, so all four leave reset in the same cycle, and its release is timed by recovery and removal checks at
both levels. The reset, clock, scan enable and test mode are the only partition signals without boundary
registers.

The register port crosses to the core by a synchronized request and acknowledge (``ase_sync``). The address, write
flag, write data and read data are held in registers without reset that change only while the crossing is idle, so
a reset of one domain never changes data that the other domain is sampling. Only the handshake is reset.

Clock gates are ``sg13g2_slgcp_1`` behind ``ase_clock_gate``, with the test enable from ``scan_en``, on the capture
packer, the lanes and each post-processing unit. The platform lists that cell as don't-use, so the project's
don't-use list leaves it out and its clock-gate list names it.

Interfaces and budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget (from the mean clock arrival)
   * - Sample bus, in and out
     - ``core_clk``
     - 3.75 ns
   * - Surface stream, in and out
     - ``core_clk``
     - 3.3 ns
   * - Register port, in and out
     - ``reg_clk``
     - 20 ns
   * - Test ports, mode ``shift``
     - both
     - 16 ns

Every minimum delay is 0 ns. Every input is driven by ``sg13g2_buf_4`` and every output loads 15 fF. Every port is
registered right behind its pin. Between the top and a partition every signal is launched and captured by a
register next to the boundary on both sides, with equal pipelines to all four partitions, so a partition port has
most of the period from its boundary register. The partition budgets are derived in :doc:`flow`.

Floorplan
---------

The die is about 3,500 by 2,330 um (1.5:1, long side north). Across, it holds two partition widths
(2 x 1,640 um), the spine (200 um) and the core margins. Down, it holds two partition heights (2 x 820 um), the
plain channel between the partition rows (at most 40 um), the north band and the margins.

The four partitions form a 2 by 2 array in the south. ``u_part1`` and ``u_part3`` (east column) are placed R0 and
``u_part0`` and ``u_part2`` (west column) MY, so that every partition's pin edge faces the spine. The spine, about
200 um wide between the partition columns, is a top logic region. It holds the top's boundary registers for every
partition interface, the delay-chain hop registers, the reset and clock trunks and the repeaters, and carries
about 480 signals on Metal2 and Metal4. After the router's layer adjustments those need about 200 um, which sets
the spine's width.

In the north band, from north to south, lie the pin registers for the sample bus and the stream under their pins,
image banks 0 and 1 (R0, pins south) either side of the spine, the top logic, then image bank 2 and the factor
SRAM (MX, pins north) either side of the spine. The column above the spine is free of SRAMs through the whole
band. The combiner and the delay generator sit at the band's centre, next to the three image banks and the head
of the spine. The register port sits at the band's west end, and the post-processing units toward the east end.

The north-edge pin order, west to east, follows the neighbours: ``smp_valid``, ``smp_first``, ``smp_ready``, then
the 64 channel bytes in the order channel 0, 16, 32, 48, 1, 17, 33, 49 and so on to 63, bit 0 first, then
``srf_valid``, ``srf_ready``, ``srf_last`` and ``srf_data[0]`` to ``srf_data[63]``. Every partition's 128 bits are
therefore spread over the whole edge, and must cross the band over SRAM rows that block Metal1 to Metal4. The
sample bits leave their pin registers, cross the image banks on Metal5, and turn south in the SRAM-free column or at
the band's ends. ``clk`` and ``rst_n`` sit on the north edge above the spine, the register port on the west edge,
and the test ports on the south edge at the foot of the spine.

Each partition is about 1,640 by 820 um. Two capture banks sit along its north edge (R0, pins south) and two along
its south edge (MX, pins north), flush with the core edges, and the lanes, packer and adder tree fill the band
between them. Each bank's four lanes and read registers sit against that bank's pin edge. The pins are on the west
edge within the band, on Metal3. The width follows from two banks side by side (2 x 784.48 um plus margins), and
the height from 52% standard-cell utilization, counted as standard-cell area at placement over the core less the
macros and their halos.

With this logic the partition cannot reach 2:1 at 52%. Synthesis gives 144,169 um2 of cells, scan adds 24,850 and
repair is allowed 6%, so 179,160 um2 are expected at placement and need 344,540 um2 of free core. Each bank with
its halos (30 um beside, 10 um along its pin edge) keeps 814.48 x 201.34 um, 655,950 um2 for the four. The
arrangements of the four banks give these outlines.

.. list-table::
   :header-rows: 1

   * - Banks
     - Core width
     - Core height
     - Aspect
   * - Two side by side on the north and south edges (used)
     - 1,629.12 um
     - 616.14 um
     - 2.63:1
   * - Four in one column
     - 814.48 um
     - about 1,228 um
     - about 1.5:1 (tall)
   * - Four in one row
     - 3,257.92 um
     - about 307 um
     - about 10.6:1
   * - Turned 90 degrees, two on the west and two on the east edge
     - about 614 um
     - 1,629.12 um
     - 2.65:1 (tall)

A 2:1 outline with two banks side by side would need about 349,000 um2 of cells at placement, twice this logic, or
a utilization of 27%. The used arrangement keeps each bank's lanes at its pin edge and the shortest delay chain, so
the partition stays at 2.63:1 (1,638.72 x 623.70 um die), and the target is listed as open.

Power
-----

The partition grid uses Metal5 (horizontal, also over the banks to reach their Metal4 supply pins) and TopMetal1
(vertical), with its supply pins on TopMetal1. The top adds Metal5 and TopMetal1 straps in its own region and
TopMetal2 over the whole die, joined to the partitions' TopMetal1 pins. Wide TopMetal2 lines keep 5 um apart where
one is wider than 5 um and they run side by side for over 50 um. Signals use Metal1 to Metal5 at both levels. The
3% static drop is shared as 1.0% inside a partition and 2.0% in the top, because the drops of the two levels add.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Clocks
     - ``core_clk`` 8.333 ns, ``reg_clk`` 40 ns, shift 40 ns, at the slow corner with 5% OCV
   * - Imaging time of a transmit
     - at most 24,640 cycles
   * - Partition
     - about 2:1, 52% utilization, Metal1 to Metal5 signals, Metal5 and TopMetal1 grid
   * - Top
     - about 1.5:1, long side north, plain channels at most 40 um, Metal1 to Metal5 signals, Metal5, TopMetal1 and
       TopMetal2 power
   * - Static IR drop
     - 1.0% in a partition, 2.0% in the top
   * - RC correlation, both levels
     - wire capacitance a layer after global route within 8% of extracted (nets over 100 um), setup slack of the
       500 worst endpoints within 0.25 ns of extracted
   * - Stage margins
     - a setup guard band for placement, clock tree and global route, and no endpoint that met the global-route
       band fails sign-off
