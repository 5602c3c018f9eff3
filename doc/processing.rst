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
second difference. The matrix is symmetric pentadiagonal. It is factorized as ``L diag(d) L'`` with ``L`` unit
lower triangular of bandwidth 2, row by row:

``e2_i = lambda / d_(i-2)``, ``t_i = A(i, i-1) - lambda * e1_(i-1)``, ``e1_i = t_i / d_(i-1)``,
``d_i = A(i, i) - e1_i * t_i - e2_i * lambda``.

The forward pass ``y_i = w_i z_i - e1_i y_(i-1) - e2_i y_(i-2)`` and ``u_i = y_i / d_i`` run with the
factorization. Each row's word in the 64x64 factor memory holds ``e1_i``, ``e2_i`` and ``u_i``. The backward pass
``f_i = u_i - e1_(i+1) f_(i+1) - e2_(i+2) f_(i+2)`` reads them from row 63 down and overwrites each word with the
surface word once it is known.

The fixed-point formats, the ``LAMBDA`` format and range, the rounding of every product and quotient, and the
smallest number and span of accepted points that are solved are set below from an error analysis.

Frames with fewer accepted points, or a smaller span, are not solved. Their surface words carry ``skipped = 1``,
``depth = 256 * z_x`` for accepted columns and 0 for the others, and the normal (0, 16384).

Normals
-------

The slope ``g_x`` in 1/256 row per column is ``(f_(x+1) - f_(x-1)) >> 1`` for x = 1 to 62, ``f_1 - f_0`` for
x = 0 and ``f_63 - f_62`` for x = 63, from the 16-bit depths ``f``. With ``R = isqrt((65536 + g^2) << 8)``, which is
``sqrt(1 + slope^2)`` in 2^-12:

``normal_z = floor(2^26 / R)`` and ``normal_x = -sign(g) * floor(|g| * 2^18 / R)``.
