Interface
=========

The adaptive surface extractor (``ase_top``) takes one transmit at a time on the sample bus, images it into the
accumulated frame image, and streams 64 surface points for each frame on the surface stream. Configuration and
readback use the register port. This chapter gives everything that is visible at the ports and registers. The
processing that turns samples into points is defined bit for bit in :doc:`processing`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock ``core_clk``, 120 MHz (8.333 ns). Every port except the register port, ``scan_in[4]`` and
       ``scan_out[4]`` is in this domain.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer.
   * - ``reg_clk``
     - in
     - Register port clock ``reg_clk``, at most 25 MHz, asynchronous to ``clk``. It may run slower and may stop while
       no access is in progress.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low. Asserted asynchronously, released through a two-stage synchronizer.

Each reset must be held low for at least 3 cycles of its own clock, with that clock running. ``rst_n`` and
``reg_rst_n`` may be asserted and released in any order and at any time relative to each other.

A core reset (``rst_n`` alone) does the following:

* ``smp_ready``, ``srf_valid`` and ``srf_last`` fall at once (asynchronously) and stay low until the reset is
  released. ``smp_ready`` then rises only when ``CTRL.RUN`` is set again.
* Capture, imaging, post-processing and streaming are abandoned. A transmit that was being captured is lost, and
  so are its remaining beats (they are dropped as beats outside a transmit, see below).
* Every register returns to its reset value. The contents of the image and of the surface buffer are undefined
  until the next frame writes them.
* A register access that is in progress on the register port is held: ``reg_ack`` does not rise while the core is
  in reset. The access is performed once the core leaves reset, on the reset register values. An access whose
  ``reg_ack`` rises at the ``reg_clk`` edge at which ``rst_n`` is asserted was performed before the reset, so the
  reset clears what it wrote.

A register port reset (``reg_rst_n`` alone) does the following:

* ``reg_ack`` falls at once and the access in progress is abandoned. A write is either performed completely or
  not at all, and an abandoned read of ``RB_DATA`` may or may not have advanced ``RB_ADDR``. Which of the two
  happens depends on how far the access had crossed, and is not defined.
* The core, its registers and all other ports are not affected.
* The first access after the reset may start in the first ``reg_clk`` cycle after ``reg_rst_n`` is released. It
  is performed normally.

In test mode (``test_mode`` high) both synchronizers are bypassed and the reset pins act directly.

Sample bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``smp_valid``
     - in
     - A beat is present.
   * - ``smp_first``
     - in
     - The beat is the first of a transmit.
   * - ``smp_data[511:0]``
     - in
     - 64 signed 8-bit samples. Channel ``c`` is ``smp_data[8c+7:8c]``.
   * - ``smp_ready``
     - out
     - The block will accept a transmit whose first beat arrives while this is high.

A transmit is exactly 1,024 beats. Beats arrive at most every other cycle: ``smp_valid`` is never high in two
consecutive cycles. The acquisition block sends the 1,024 beats one every other cycle without pause, but the
block accepts any larger spacing.

A beat with ``smp_valid`` and ``smp_first`` high in a cycle in which ``smp_ready`` is high starts a transmit.
``smp_ready`` is low from the next cycle on, and stays low at least until the transmit has been imaged. The beat
is sample 0 of every channel, and the following beats are samples 1 to 1,023. After the 1,024th beat the transmit
is complete and imaging starts.

Beats are handled as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - First beat while ``smp_ready`` is low
     - Dropped, with every following beat until a transmit is accepted. ``ERROR.DROPPED`` is set.
   * - Beat without ``smp_first`` while no transmit is being captured
     - Dropped. ``ERROR.DROPPED`` is set.
   * - Beat with ``smp_first`` during a transmit
     - Taken as the next ordinary beat of the transmit. ``ERROR.FIRST`` is set.
   * - Beat in the cycle after another beat
     - Dropped, whatever its ``smp_first`` and the state of capture. Only ``ERROR.SPACING`` is set.

``smp_ready`` is high when all of these hold:

* ``CTRL.RUN`` is set and the core is not in reset.
* No transmit is being captured or imaged.
* If the next transmit is the first of a frame, the image is free for it. That is the case when no earlier frame
  is waiting for its envelope pass, and either no envelope pass is running or the running pass will end within
  1,792 cycles. Because a transmit's capture takes at least 2,046 cycles, the pass ends at least 254 cycles before
  the capture does, which leaves the square root free in time to load row 0's delay table.

When the next transmit is not the first of a frame and ``CTRL.RUN`` is set, ``smp_ready`` rises in the cycle
after the one in which the previous transmit's last pixel is written to the image. A testbench can therefore
measure a transmit's imaging time, counted from the cycle after its last beat ``B`` to the cycle ``W`` of its last
pixel write, as ``W - B``, where ``W`` is one less than the cycle in which ``smp_ready`` is first seen high again.
Imaging takes at most 24,640 cycles by that count.

A frame's envelope pass starts when the frame's last transmit has been imaged and the previous frame's last
surface word has been accepted on the surface stream. A stalled surface stream therefore holds back the next
frame's envelope pass, and through the rule above the first transmit of the frame after it. Surface points are
never overwritten before they have been streamed.

Surface stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``srf_valid``
     - out
     - A surface word is present.
   * - ``srf_last``
     - out
     - The word is the frame's last (point 63).
   * - ``srf_data[63:0]``
     - out
     - Surface word, below.
   * - ``srf_ready``
     - in
     - The focusing stage takes the word.

A word is transferred in a cycle in which ``srf_valid`` and ``srf_ready`` are both high. While ``srf_valid`` is
high and the word has not been transferred, ``srf_data`` and ``srf_last`` hold. Each frame gives exactly 64 words,
points 0 to 63 in order. ``srf_ready`` may be held low for any time.

.. list-table:: Surface word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``depth``
     - Smoothed depth ``f``, signed, in 1/256 of an image row.
   * - 31:16
     - ``normal_x``
     - Normal's column component, signed, in 2^-14.
   * - 47:32
     - ``normal_z``
     - Normal's depth component, signed, in 2^-14.
   * - 53:48
     - ``point``
     - Point (column) number, 0 to 63.
   * - 54
     - ``accepted``
     - The column's depth passed the median test (weight 1).
   * - 55
     - ``found``
     - A peak over the threshold was found in the column.
   * - 56
     - ``skipped``
     - The frame had too few accepted points for the spline, and the solve was skipped.
   * - 63:57
     - ``frame``
     - Frame number, modulo 128, counted from 0 after reset.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Rises with address, write flag and data stable.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Register address (one 32-bit register an address).
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge. Rises when the access is done (read data valid).
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read.

Every access is a four-phase handshake in the ``reg_clk`` domain. ``reg_req`` rises, ``reg_ack`` rises when the
access has been performed in the core, ``reg_req`` falls, and ``reg_ack`` falls. ``reg_addr``, ``reg_we`` and
``reg_wdata`` must be stable from the rise of ``reg_req`` until the rise of ``reg_ack``. A new request may rise in
the cycle after ``reg_ack`` has fallen. The access crosses to the core by a synchronized request and acknowledge,
with the address, write flag, write data and read data held in registers that change only while the crossing is
idle. ``reg_ack`` rises at most 6 ``reg_clk`` cycles after ``reg_req``, ``RB_DATA`` reads included, once both
resets have been released for 6 ``reg_clk`` cycles.

A register write takes effect in the core in one cycle. A write and an internal update of the same register (the
``ERROR`` flags) in one cycle both take effect: the internal update sets its flag, and the write clears the flags
written as 1. A flag whose event falls in the cycle of a write that clears it stays set.

Settings are copied at defined points, and a write affects only copies made after it:

* The imaging settings (``CTRL.TX_COUNT``, ``PITCH``, ``ROW_BASE``, ``ROW_STEP``, ``GATE_START``, ``TX_ELEM``) are
  copied when the first transmit of a frame is accepted, before row 0's delay table is loaded. They hold for
  every transmit of that frame.
* The post-processing settings (``THRESHOLD``, ``ENV_SHIFT``, ``COEF_I``, ``COEF_Q``, ``MED_TOL``, ``LAMBDA``) are
  copied when the frame's envelope pass starts.

Register map
~~~~~~~~~~~~

Bits that are not listed read 0 and are ignored on write. Addresses that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x0A5E0001
     - Block identifier.
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``: ``smp_ready`` may rise. [5:4] ``TX_COUNT``: transmits in a frame, less one.
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] capturing, [1] imaging, [2] envelope pass running, [3] spline or normals running (not the 132 cycles of the
       median test before them), [4] streaming, [5] an imaged frame waits for its envelope pass, [6] the last frame
       through the spline unit was skipped, [14:8] accepted points of that frame (0 to 64), [31:16] frames streamed completely (wraps).
       Bits 6 and 14:8 change when bit 3 falls, in the cycle in which bit 4 rises.
   * - 0x03
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``DROPPED``, [1] ``FIRST``, [2] ``SPACING``, [3] ``READBACK``: a readback was refused. Each bit is set by
       its event and cleared by writing 1 to it.
   * - 0x04
     - ``PITCH``
     - RW
     - 0
     - [11:0] element pitch ``a``, unsigned, in 1/16 sample.
   * - 0x05
     - ``ROW_BASE``
     - RW
     - 0
     - [15:0] depth of row 0, ``b0``, unsigned, in 1/16 sample.
   * - 0x06
     - ``ROW_STEP``
     - RW
     - 0
     - [11:0] row spacing, unsigned, in 1/16 sample.
   * - 0x07
     - ``GATE_START``
     - RW
     - 0
     - [9:0] time of sample 0, unsigned, in samples.
   * - 0x08
     - ``TX_ELEM``
     - RW
     - 0
     - Transmit element of transmits 0 to 3 of a frame: [5:0], [13:8], [21:16], [29:24].
   * - 0x09
     - ``THRESHOLD``
     - RW
     - 0x3FFFF
     - [17:0] envelope threshold, unsigned.
   * - 0x0A
     - ``ENV_SHIFT``
     - RW
     - 0
     - [4:0] right shift of the filter outputs before the magnitude.
   * - 0x0B
     - ``MED_TOL``
     - RW
     - 0
     - [6:0] median test tolerance, in rows.
   * - 0x0C
     - ``LAMBDA``
     - RW
     - 0x100
     - [15:0] smoothing weight, unsigned (format in :doc:`processing`). It reads back as written; a value below
       0x0100 is used as 0x0100.
   * - 0x0D
     - ``RB_ADDR``
     - RW
     - 0
     - [15:0] readback address, below. ``RB_ADDR`` advances modulo 2^16.
   * - 0x0E
     - ``RB_DATA``
     - RO
     - 0
     - Readback data. A read returns the item at ``RB_ADDR`` and then advances ``RB_ADDR``.
   * - 0x0F
     - ``ENV_TAPS``
     - RO
     - N
     - [4:0] the envelope filter length ``N`` built in.
   * - 0x10 + k
     - ``COEF_I[k]``
     - RW
     - 0
     - [15:0] in-phase coefficient ``k``, signed, for k = 0 to h, where h = (N - 1) / 2.
   * - 0x30 + k
     - ``COEF_Q[k]``
     - RW
     - 0
     - [15:0] quadrature coefficient ``k``, signed, for k = 1 to h.

Readback
~~~~~~~~

``RB_ADDR[15]`` selects the image (0) or the surface buffer (1).

.. list-table::
   :header-rows: 1

   * - Item
     - Address
     - ``RB_DATA``
     - Step
   * - Image, column ``x``, rows ``r`` and ``r+1`` (``r`` even)
     - ``RB_ADDR[14:0]`` = 96x + r
     - [15:0] pixel (x, r), [31:16] pixel (x, r+1)
     - 2
   * - Surface point ``p``, low or high half
     - ``RB_ADDR[6:0]`` = 2p + half
     - half 0: surface word [31:0], half 1: surface word [63:32]
     - 1

An odd image address is read as the even address below it. Image addresses from 6,144 on, and surface addresses
from 128 on, read 0 and are never refused.

An image read is refused while the image is in use, that is from the acceptance of a frame's first transmit until
the end of that frame's envelope pass. A surface read is refused while the spline or normals unit is running. A
refused read returns 0, sets ``ERROR.READBACK`` and still advances ``RB_ADDR``. A surface read while the stream unit
reads the same buffer is delayed by a few ``clk`` cycles and then performed, within the bound on ``reg_ack`` given
under "Register port".

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode: bypasses the reset synchronizers. 0 in functional operation. Clock gates take their test enable from ``scan_en``.
   * - ``scan_in[4:0]``
     - in
     - Scan chain inputs. Chains 0 to 3 are in the ``clk`` domain, chain 4 in the ``reg_clk`` domain.
   * - ``scan_out[4:0]``
     - out
     - Scan chain outputs. Driven low in the RTL, where no chain has been stitched yet.

Partition ports
---------------

Each of the four ``ase_part`` copies (``u_part0`` to ``u_part3``) takes 16 channels: partition ``p`` holds
channels and elements ``16p`` to ``16p+15``, and lane ``l`` of partition ``p`` is element ``16p+l``. Every input
is captured by a register at the boundary and every output comes from a register, except ``clk``, ``rst_n``,
``scan_en``, ``test_mode`` and the delay chain, whose end lanes are its boundary registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the core reset from the top's synchronizer (asynchronous assertion, timed release).
   * - ``cap_valid``
     - in
     - A half beat is present.
   * - ``cap_first``
     - in
     - The half beat is the first of a transmit.
   * - ``cap_data[63:0]``
     - in
     - Channels 0 to 7 of the partition (first half) or 8 to 15 (second half), 8 bits each, lowest channel in
       the lowest bits.
   * - ``dly_shift``
     - in
     - The delay chain moves one lane: lane 0 takes ``dly_in``, lane l takes lane l-1.
   * - ``dly_swap``
     - in
     - Every lane's chain register takes its shadow register.
   * - ``dly_load``
     - in
     - The shadow chain moves one lane: lane 0 takes ``dly_shadow_in``, lane l takes lane l-1.
   * - ``dly_in[15:0]``
     - in
     - Chain input to lane 0, from the top or from lane 15 of the previous partition through one top register.
   * - ``dly_shadow_in[15:0]``
     - in
     - Shadow chain input to lane 0, likewise.
   * - ``dly_out[15:0]``
     - out
     - Lane 15's chain register.
   * - ``dly_shadow_out[15:0]``
     - out
     - Lane 15's shadow register.
   * - ``pix_valid``
     - in
     - A pixel is issued.
   * - ``pix_tx_delay[17:0]``
     - in
     - The pixel's transmit delay less the gate start, signed, in 1/16 sample.
   * - ``psum_valid``
     - out
     - A partial sum is present, exactly ``PART_LATENCY`` cycles after its ``pix_valid``.
   * - ``psum_data[11:0]``
     - out
     - The partial sum, signed.
   * - ``scan_en``, ``test_mode``
     - in
     - As at the top.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The partition's four scan chains, all in the ``clk`` domain.

Capture. The top sends each beat as two half beats in consecutive cycles, channels 0 to 7 first, with
``cap_valid`` high in both. ``cap_first`` is high with the first half of a transmit's first beat and restarts the
count at sample 0. Half beats then alternate between the two halves. The partition stores sample ``s`` of its
channel ``c`` in bank ``c / 4``, word ``128 (c mod 4) + s / 8``, byte ``s mod 8``. A pixel may be issued from
``CAP_SETTLE`` cycles after the last half beat of the transmit, and the next transmit's first half beat may come
from 2 cycles after the last pixel.

Delay chain. Strobes on ``dly_shift``, ``dly_swap`` and ``dly_load`` take effect in the order in which they are seen
at the ports, two cycles apart at least for each chain. ``dly_shift`` and ``dly_swap`` are never high together,
nor ``dly_swap`` and ``dly_load``. A strobe seen in cycle t loads lane 0 from ``dly_in`` or ``dly_shadow_in`` as
they are in cycle t+1, and changes ``dly_out`` and ``dly_shadow_out`` from cycle t+2. A pixel issued in cycle t
uses the chain as left by every strobe seen before cycle t, and by none seen in cycle t or later.

Pixel. For a pixel issued with transmit delay ``D_tx``, lane l computes ``s = (C_l + D_tx + 8) >> 4`` (arithmetic
shift), where ``C_l`` is its chain register (unsigned), and takes sample ``s`` of its channel if ``0 <= s <= 1023``,
else 0. ``psum_data`` is the sum of the 16 lanes' samples. Pixels may be issued every fourth cycle at most.

A core reset drops the pixels in flight and the capture in progress. The chain, shadow and bank contents are
undefined after it.

``PART_LATENCY`` (at most 12) and ``CAP_SETTLE`` are constants of ``ase_pkg``.
