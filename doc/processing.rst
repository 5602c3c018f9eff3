Processing
==========

This chapter defines the block's arithmetic bit for bit. The reference model (``model/ase_model.py``) follows it
and is the judge where this text leaves a doubt. Integers are exact unless a width is given. ``isqrt(n)`` is the
floor of the square root of ``n``. ``>>`` on a signed value is an arithmetic shift, which rounds toward minus
infinity. ``sat(v, lo, hi)`` clamps ``v`` to ``[lo, hi]``.

Delays
------

Distances and delays are in 1/16 of a sample period of one-way travel. Column ``x`` of the image and element
``e`` of the probe lie on the same pitch ``a = PITCH``. Row ``r`` (0 to 95) lies at depth

``b_r = min(ROW_BASE + r * ROW_STEP, 65535)``.

Row ``r``'s delay table has 64 entries:

``T_r[k] = min(isqrt((k * a)^2 + b_r^2), 65535)``, for k = 0 to 63.

The square root is one pipelined unit for arguments below 2^38. It is shared between the delay generator and the
envelope pass.

For pixel (x, r) of transmit ``j`` of a frame, with transmit element ``t_j`` (``TX_ELEM``), the transmit delay
less the gate start is

``D_tx = T_r[|x - t_j|] - 16 * GATE_START``

(signed, 18 bits), and lane ``e`` holds ``C_e = T_r[|x - e|]`` in its chain register. Lane ``e`` reads sample

``s_e = (C_e + D_tx + 8) >> 4``

of its channel, which is the sum rounded to the nearest sample, halves up. A sample index outside 0 to 1,023
contributes 0. Samples are signed 8-bit values.

Chain schedule. At the start of row ``r`` every lane holds ``T_r[e]`` (copied from the shadow chain). After pixel
``x`` has been issued, the chain moves one lane and lane 0 takes ``T_r[x+1]``, so that lane ``e`` holds
``T_r[|x+1-e|]`` for the next pixel. During row ``r`` the shadow chain is loaded with ``T_{r+1}[63]`` first and
``T_{r+1}[0]`` last. Row 0's table is loaded during the capture of every transmit.

Imaging
-------

Partition ``p`` returns the partial sum ``P_p = sum of the samples of its 16 lanes`` (signed, 12 bits; it cannot
overflow). The pixel's value for the transmit is ``P_0 + P_1 + P_2 + P_3``. The image holds 16-bit signed pixels:
transmit 0 of a frame writes the pixel value, and transmits 1 to 3 add it to the stored pixel. Four transmits of
64 samples of -128 give -32,768, so the sum never overflows.

Pixels are imaged row by row, columns 0 to 63 within a row, one pixel every four cycles. Image bank ``b`` holds
rows ``32b`` to ``32b+31``. Word ``8x + (r mod 32) / 4`` of the bank holds rows ``4m`` to ``4m+3`` of column ``x``
(``m = r / 4``), row ``r`` in bits ``16 (r mod 4) + 15`` to ``16 (r mod 4)``.

Envelope and peak
-----------------

The envelope pass reads the image column by column. For column ``x`` let ``p[r]`` be pixel (x, r) for r = 0 to
95 and 0 outside. With ``N = ENV_TAPS`` (odd, 11 to 23) and ``h = (N - 1) / 2``:

``I[r] = COEF_I[0] * p[r] + sum over k = 1..h of COEF_I[k] * (p[r-k] + p[r+k])``

``Q[r] = sum over k = 1..h of COEF_Q[k] * (p[r-k] - p[r+k])``

The in-phase filter is symmetric and the quadrature filter antisymmetric, so ``N`` coefficients define both. The
sums are exact (at most 38 bits signed). Then

``Is = sat(I >> ENV_SHIFT, -131072, 131071)``, ``Qs`` likewise, and the magnitude ``m[r] = isqrt(Is^2 + Qs^2)``.

The column's depth ``z_x`` is the smallest ``r`` with ``m[r] >= THRESHOLD``, ``m[r] >= m[r-1]`` and
``m[r] > m[r+1]``, where ``m[-1] = m[96] = 0``. Such a column is found (``found_x = 1``). Otherwise
``found_x = 0`` and ``z_x = 0``.

Median test
-----------

For a found column ``x``, the neighbour set holds ``z_y`` for every found column ``y`` among ``x-2``, ``x-1``,
``x+1`` and ``x+2`` that lies in 0 to 63. With the set sorted ascending as ``v_0 .. v_(n-1)``, the median is
``v_((n-1) / 2)`` (integer division). The column is accepted (``w_x = 1``) if the set is empty or if
``|z_x - median| <= MED_TOL``. A column that is not found is not accepted.

Smoothing spline
----------------

The spline solves ``(W + lambda * D'D) f = W z`` for the 64 depths, where ``W = diag(w)`` and ``D`` is the 62 x 64
second difference. The smoothing weight is ``lambda = LAMBDA / 256`` (unsigned, 8 fraction bits). ``LAMBDA`` may
be set from 0x0100 to 0xFFFF (``lambda`` from 1 to 255.996). A smaller value is used as 0x0100 and reads back as
written.

Solved frames
~~~~~~~~~~~~~

A frame is solved when at least 2 columns are accepted and the last accepted column less the first is at least 8.
Other frames are skipped. Their surface words carry ``skipped = 1``, ``depth = 256 * z_x`` for accepted columns and
0 for the others, and the normal (0, 16384).

The limits come from the conditioning of the last two rows. The pivots of ``D'D`` are 1 in rows 0 to 61 and 0 in
rows 62 and 63, because straight lines cost nothing, and the weights can only raise them. Rows 62 and 63 therefore
hold the small pivots, which shrink as the span of the accepted points shrinks and as ``lambda`` grows. With only
columns 0 and 1 accepted and ``lambda`` = 100, the last pivot of the normalized system below is about 1.2e-6, and
with depths of 10 and 50 rows the exact solution at column 63 is 2,530 rows. With the formats below, two accepted
columns at either end, and the depth pairs and ``LAMBDA`` values of the two-point frames under Accuracy, the largest
errors are 1.48, 0.340 and 0.102 rows for spans of 1, 2 and 4, against 0.0469 rows for a span of 8
(model/spline_sweep.py, which solves the shorter spans in spite of this rule). Spans below 8 are therefore not
solved.

Normalized system
~~~~~~~~~~~~~~~~~

The unit solves the system divided by ``lambda``, ``(D'D + mu W) f = mu W z`` with ``mu = 1 / lambda``, so that
the pivots of rows 0 to 61 lie between 1 and 7 whatever ``LAMBDA`` is. It is factorized as ``L diag(d) L'``, with
``L`` unit lower triangular of bandwidth 2 (``e1_i`` below the diagonal, ``e2_i`` two below). The factors ``e1``
and ``e2`` and the values ``u_i = y_i / d_i`` are the same as for the system before division. With ``c_i`` the
diagonal of ``D'D`` (1, 5, 6, ..., 6, 5, 1) and ``b_i`` its first sub-diagonal (-2 in rows 1 and 63, -4 in rows 2
to 62), row ``i`` computes

``t_i = b_i - e1_(i-1)``, ``e1_i = t_i / d_(i-1)``, ``e2_i = 1 / d_(i-2)``,
``d_i = c_i + mu w_i - e1_i t_i - e2_i``,

``y_i = mu w_i z_i - t_i u_(i-1) - u_(i-2)``, ``u_i = y_i / d_i``.

This ``y_i`` equals the usual forward substitution ``mu w_i z_i - e1_i y_(i-1) - e2_i y_(i-2)``, because
``e1_i d_(i-1) = t_i`` and ``e2_i d_(i-2) = 1``. It is formed from ``u`` to keep the operands within the range
of the depths. The backward pass is ``f_i = u_i - e1_(i+1) f_(i+1) - e2_(i+2) f_(i+2)``.

Fixed point
~~~~~~~~~~~

Every product and quotient is formed exactly and rounded once:

* ``rnd(p, s) = (p + 2^(s-1)) >> s`` rounds a product to the nearest, halves up.
* ``quo(n, m) = sign(n) * floor((2 |n| + m) / (2 m))``, for ``m > 0``, rounds a quotient to the nearest, halves
  away from zero.

Every value below is an integer that holds the quantity times 2 to the power of its fraction bits.

.. list-table::
   :header-rows: 1

   * - Value
     - Fraction bits
     - Range
     - Width (signed)
   * - ``mu``
     - 30
     - 2^-8 to 1
     - 32
   * - ``d_i``
     - 32
     - 1 to 7 (rows 0 to 61), above 0 to 7 (rows 62 and 63)
     - 36
   * - ``t_i``
     - 32
     - -4 to 0
     - 36
   * - ``r_i = 1 / d_i`` (rows 0 to 61)
     - 30
     - 1/7 to 1
     - 32
   * - ``e1_i``
     - 30
     - -2 to 0
     - 32
   * - ``e2_i``
     - 30
     - 0 to 1
     - 32
   * - ``y_i``
     - 30
     - -512 to 512
     - 40
   * - ``u_i`` (rows 0 to 61)
     - 30
     - -64 to 64
     - 37
   * - ``u_62``, ``u_63``, ``f_i``
     - 16
     - saturated to 32 bits
     - 32

The ranges hold for every solved frame. Across the error analysis below, ``|y|`` stayed below 207, ``|u|`` below
48 and ``|f|`` below 2,800 rows. The reference model stops with an error if a value leaves its range.

With ``e1_0 = 0``, ``e2_0 = e2_1 = 0`` and ``u_(-1) = u_(-2) = 0``, and ``w_i``, ``z_i`` the weight and depth of
column ``i``, the forward pass computes for ``i`` = 0 to 63:

* ``mu = quo(2^38, LAMBDA)``, once a frame.
* ``t_i = b_i * 2^32 - 4 e1_(i-1)`` (row 0 has no ``t``).
* ``e2_i = r_(i-2)``.
* ``e1_i = rnd(t_i r_(i-1), 32)`` for rows 1 to 62, and ``e1_63 = sat(quo(2^30 t_63, d_62), -2^31, 0)``.
* ``d_i = c_i * 2^32 + 4 mu w_i - rnd(e1_i t_i, 30) - 4 e2_i``.
* ``y_i = mu w_i z_i - rnd(t_i u_(i-1), 32) - u_(i-2)`` for rows 0 to 62, and
  ``y_63 = mu w_63 z_63 - rnd(e1_63 y_62, 30) - u_61``, which is the same sum, since ``t_63 u_62 = e1_63 y_62``.
* ``r_i = quo(2^62, d_i)`` and ``u_i = rnd(y_i r_i, 30)`` for rows 0 to 61.
* ``u_62 = sat(quo(2^18 y_62, d_62), -2^31, 2^31 - 1)`` and ``u_63`` likewise from ``y_63`` and ``d_63``.

The reciprocal ``r_i`` serves only the forward pass, so the factor memory keeps ``u_i`` in its place. Rows 62 and 63
are divided directly, because their pivots can be far below 1 and a reciprocal would need a wide integer part.
Each row's 64-bit word holds three fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 20:0
     - ``E1_i``
     - ``rnd(e1_i, 11)``, signed, 19 fraction bits
   * - 41:21
     - ``E2_i``
     - ``rnd(e2_i, 10)``, unsigned, 20 fraction bits
   * - 63:42
     - ``U_i``
     - ``sat(rnd(u_i, 15), -2^21, 2^21 - 1)``, signed, 15 fraction bits; 0 in rows 62 and 63

``u_62`` and ``u_63`` are not stored, because the backward pass starts from them. It computes, from the stored
fields,

* ``f_63 = u_63`` and ``f_62 = u_62 - rnd(E1_63 f_63, 19)``,
* ``f_i = 2 U_i - rnd(E1_(i+1) f_(i+1), 19) - rnd(E2_(i+2) f_(i+2), 20)`` for ``i`` = 61 down to 0,

and the depth of column ``i`` is ``sat(rnd(f_i, 8), -32768, 32767)`` in 1/256 row. A row's word may be overwritten
with its surface word once the backward pass has read it for the last time.

The operands of ``d``, ``t``, ``y`` and ``u`` are wider than 32 bits. The result does not depend on how a product
is split. The forward pass needs one division a row and three more for rows 62 and 63. The spline unit forms every
product on one serial multiplier, one radix-4 Booth digit a cycle, and every quotient on one divider that gives
one quotient bit a cycle, so a solve takes at most 11,084 cycles. The normals then take 4,995 cycles.

Accuracy
~~~~~~~~

Over every column whose exact depth lies within 127.9 rows, the fixed-point depth differs from the exact solution
by at most 0.0469 rows (12 LSB of the depth field) on the frames below. The figures come from
model/spline_sweep.py, which runs the reference model.

.. list-table::
   :header-rows: 1

   * - Frames
     - Count
     - Largest error
     - Worst frame
   * - Random solved frames
     - 1,000,000
     - 0.0326 rows (8.3 LSB)
     - Columns 0 and 9 at 77 and 35 rows, ``LAMBDA`` = 0x6E8A, at column 43
   * - Two columns 8 apart at either end, every ``LAMBDA``
     - 8,225,280
     - 0.0469 rows (12 LSB)
     - Columns 0 and 8 at 95 and 32 rows, ``LAMBDA`` = 0xD607, at column 28

The random frames hold accepted sets of every density, two points 8 to 63 apart anywhere and at either end,
points bunched at either end and long gaps. Their depths are 0 to 95 (random, alternating 0 and 95, steps and
smooth curves), and ``lambda`` is spread over its whole range with 30% of frames at 255.996. They are compared
with a double-precision solve (``numpy.linalg.solve``) of the same system.

The two-point frames have exactly two accepted columns (0 and 8, or 55 and 63) and take every ``LAMBDA`` from
0x0100 to 0xFFFF with 63 depth pairs: every ordered pair of 0, 16, 32, 48, 64, 80 and 95, each of these depths
with the depth 2 rows above and below it, and 95 with 46. They are compared with the exact solution, which is
the straight line through the two points because straight lines cost nothing. None of the random frames reaches
their largest error. With 95 and 46 rows at columns 0 and 8 and ``LAMBDA`` = 0xF8D1, for example, the line
is at -125.5 rows in column 36 and the depth is 12 LSB from it.

The model's test holds its own 600 random frames, drawn from a fixed seed, to 0.035 rows. The bound covers that
set only, because the worst two-point frames exceed it.

Normals
-------

The slope ``g_x`` in 1/256 row per column is ``(f_(x+1) - f_(x-1)) >> 1`` for x = 1 to 62, ``f_1 - f_0`` for
x = 0 and ``f_63 - f_62`` for x = 63, from the 16-bit depths ``f``. It lies in -65,535 to 65,535. With
``R = isqrt((65536 + g^2) << 16)``, which is ``sqrt(1 + slope^2)`` in 2^-16:

``normal_z = floor(2^30 / R)`` and ``normal_x = -sign(g) * floor(|g| * 2^22 / R)``.

Both components lie within 1 LSB of the exact unit normal ``(-slope, 1) / sqrt(1 + slope^2)`` in 2^-14 for every
``g``, and neither exceeds 16,384. The argument of the square root is below 2^48, above the range of the shared
square root, so the normals unit has its own.
