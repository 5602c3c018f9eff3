Verification
============

The top-level testbench (``tb/ase_tb.sv``) drives the block from files that the reference model writes, and
compares every surface word, and the image where a case asks for it, with the model's results bit for bit.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` written by ``model/ase_cases.py``. Every file is read with
``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Contents
   * - ``meta.hex``
     - 8 hex digits
     - Line 0: number of frames. Line 1: transmits a frame (1 to 4). Line 2: number of lines in ``regs.hex``.
       Line 3: 1 if ``image.hex`` is present.
   * - ``regs.hex``
     - 14 hex digits: ``when[15:0]``, ``address[7:0]``, ``data[31:0]``
     - Register writes in order. ``when`` = 0xFFFF: before the first transmit. Otherwise ``when`` = 4f + t: the
       write is made while transmit t of frame f is being captured, after its 512th beat has been sent.
   * - ``wavelet.hex``
     - 2 hex digits
     - 16 signed 8-bit values ``W[0]`` to ``W[15]``.
   * - ``echo.hex``
     - 14 hex digits: ``arrival0[11:0]``, ``amplitude0[7:0]``, ``arrival1[11:0]``, ``amplitude1[7:0]``,
       ``seed[15:0]``
     - One line for each transmit sent (in order) and channel: line ``64 n + c`` for transmit ``n`` of the
       case and channel ``c``.
   * - ``surface.hex``
     - 16 hex digits
     - The 64 expected surface words of each frame, frame after frame.
   * - ``image.hex``
     - 4 hex digits
     - The expected image after the last frame, pixel (x, r) on line 96x + r.

Samples. Sample ``s`` (0 to 1,023) of channel ``c`` in a transmit is

``sat(((A0 * W[s - arrival0]) >> 7) + ((A1 * W[s - arrival1]) >> 7) + noise(s), -128, 127)``

where ``W[i]`` is 0 outside 0 to 15, the amplitudes are signed and ``>>`` is an arithmetic shift. ``noise`` comes
from a 16-bit Galois shift register that starts at ``seed`` and is stepped once before each sample (shift right,
then XOR with 0xB400 if the bit shifted out was 1). ``noise(s)`` is the register's low three bits less 4 after
``s + 1`` steps. With a seed of 0, ``noise(s)`` is 0.

The cases are written for ``ENV_TAPS`` = 15, and ``regs.hex`` sets every register that the case relies on,
including ``CTRL`` with ``TX_COUNT`` and ``RUN``. ``python3 model/ase_cases.py`` writes them again (``--env-taps``
for another filter length), and the model's test fails if the committed files differ from a fresh generation.

Cases
~~~~~

Echoes are placed by the path from the transmit element to the reflector and back to each element, in samples
of one-way travel less ``GATE_START``, with the 16-sample wavelet (3.5 cycles) centred on that time. The surface
cases use a curved reflector about 424 samples deep under a 12-sample pitch (``PITCH`` = 192), rows 0.5 sample
apart (``ROW_BASE`` = 6,400, ``ROW_STEP`` = 8) and ``GATE_START`` = 740. Each channel hears the specular echo
(amplitude 60 to 100) and a weaker echo from a deeper wall (30 to 45), with noise. The filter coefficients are a
Hann-windowed quadrature pair at the wavelet's frequency of 0.22 cycles a row. ``ENV_SHIFT`` keeps the filter
outputs below 2^16, and ``THRESHOLD`` is set where most columns are found within two rows of the true surface.
The point cases use point reflectors instead, at most two a transmit, and a threshold between the wanted columns
and all others.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames x transmits
     - Image
     - What it covers
   * - ``workload``
     - 3 x 4
     - no
     - Transmit elements 8, 24, 40 and 56, a surface that moves from frame to frame. 45 to 47 columns are found
       in each frame. Used for the throughput figure.
   * - ``single``
     - 4 x 1
     - yes
     - Single-transmit frames from element 32, 26 to 31 columns found.
   * - ``impulse``
     - 1 x 1
     - yes
     - Echoes only on channels 15, 16, 31, 32, 47 and 48, without noise, and a delay table that changes from row
       to row. The image shows any lane of the delay chain that holds the wrong entry at a partition boundary.
   * - ``edges``
     - 1 x 2
     - yes
     - Transmit elements 0 and 63, rows 6 samples apart from 300 samples and ``GATE_START`` = 700, so that lane
       sample indices run from below 0 through 0 and 1,023 to beyond 1,023. Echoes start at samples 0 to 11 and
       1,004 to 1,023, the second ones with negative amplitudes.
   * - ``none_found``
     - 1 x 1
     - no
     - ``THRESHOLD`` one above the largest magnitude, so no column is found and the solve is skipped.
   * - ``one_point``
     - 1 x 1
     - no
     - One reflector under column 40: one accepted point, skipped.
   * - ``two_points``
     - 1 x 1
     - no
     - Reflectors under columns 0 and 1, both accepted, with ``LAMBDA`` = 0xFFFF: the span of 1 is below the
       smallest span solved, so the frame is skipped.
   * - ``alternating``
     - 1 x 4
     - no
     - Eight reflectors under columns 10 to 13 and 40 to 43 with depths alternating by 50 rows. Six of the eight
       found columns are rejected by the median test, and the spline is solved on columns 10 and 40.
   * - ``settings``
     - 3 x 2
     - no
     - Writes during capture: in frame 0 transmit 1, ``ROW_BASE`` (from frame 1) and ``LAMBDA`` (from frame 0);
       in frame 1 transmit 0, ``MED_TOL`` and ``THRESHOLD`` (from frame 1); in frame 1 transmit 1, ``TX_ELEM`` and
       ``GATE_START`` (from frame 2). Moving any of them one frame later, or one frame earlier where that reaches
       another frame, changes the surface words.
   * - ``backpressure``
     - 3 x 1
     - no
     - Plain single-transmit frames for the run in which the testbench stalls the surface stream.

Reference model
---------------

``model/ase_model.py`` follows :doc:`processing` bit for bit and applies the copy rules of the interface:
a write with ``when`` = 4f + t reaches imaging from frame f+1 and post-processing from frame f. It does not model
resets or timing. ``tests/test_model.py`` (pytest) checks it:

* the delay tables against ``math.sqrt``, and the sample index, partial sum range, peak and median rules;
* the spline against ``numpy.linalg.solve`` over 600 random solved frames and the worst placements, within
  0.035 rows, and the skip rules, including the case of columns 0 and 1 at the largest ``LAMBDA``;
* the normals against the exact unit normal for every slope from -65,535 to 65,535, within 1 LSB;
* the surface word layout and the noise register;
* that the committed cases equal a fresh generation, their outcomes above, and that the ``settings`` case
  changes when any of its timed writes is applied a frame early or late.

