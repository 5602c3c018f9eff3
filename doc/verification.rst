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
``s + 1`` steps. A seed of 0 gives no noise.
