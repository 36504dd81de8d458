Algorithm in fixed point
========================

The bit-exact model defines every value below, and the RTL must produce the same integers.
The float model computes the same algorithm with real arithmetic and the same integer sample
grid, so the two differ only by the quantization stated here. All shifts written ``>>`` on
signed values are arithmetic (floor division by a power of two). ``round(v)`` is
``floor(v + 0.5)``. ``bitlen(n)`` is the number of bits of the non-negative integer ``n``
(``bitlen(0) = 0``).

Coordinates and keypoints
-------------------------

Pixel ``p(a, b)`` of column ``a`` and row ``b`` covers the square ``[a, a+1) x [b, b+1)`` of
the continuous image plane. A keypoint gives ``x16`` and ``y16`` in 1/16 pixel of that plane,
a scale code ``sc`` in 1/64 (``s = sc / 64``) and an ID. A keypoint is valid when
``0 <= x16 < 10240``, ``0 <= y16 < 7680`` and ``76 <= sc <= 180``. The host should round
scales to the nearest code, and codes 76 and 180 are accepted so that scales 1.2 and 2.8 pass
under any rounding.

Integral image
--------------

The integral ``S(c, r)`` is the sum of ``p(a, b)`` over ``a <= c`` and ``b <= r``. A corner
read is clamped before it is used, as the following table shows.

==========================  ==========================
Corner                      Value read
==========================  ==========================
``c < 0`` or ``r < 0``      0, no memory access
``c > 639``                 column 639
``r > 479``                 row 479
==========================  ==========================

The stripe stores ``S mod 2^18``. Every box sum used is below ``2^15`` and every Haar
response lies in ``(-2^17, 2^17)``, so each response is formed modulo ``2^18`` and then sign
extended from 18 bits, which is exact. A builder may restart the integral at an origin
``(c0, r0)``, storing the sum over ``c0 < a <= c`` and ``r0 < b <= r``. The responses are
unchanged as long as every corner that a window reads has ``c >= c0`` and ``r >= r0``, and a
window clamped at the left or top edge needs ``c0 = -1`` or ``r0 = -1``.

Haar response
-------------

The response of half size ``h`` at grid point ``(u, v)`` uses the corner columns
``L = u-1-h``, ``M = u-1``, ``R = u-1+h`` and rows ``T = v-1-h``, ``N = v-1``, ``B = v-1+h``.
With ``box(c0, c1, r0, r1) = S(c1, r1) - S(c0, r1) - S(c1, r0) + S(c0, r0)``, the box over
columns ``c0+1..c1`` and rows ``r0+1..r1``:

* ``dx = box(M, R, T, B) - box(L, M, T, B)``
* ``dy = box(L, R, N, B) - box(L, R, T, N)``

Each box is ``2h x h`` pixels. Eight corners are read, since ``(M, N)`` is unused.

Orientation
-----------

1. Half size ``ho = (2 sc + 32) >> 6``, which lies in 2..6.
2. Samples ``(i, j)`` with ``i^2 + j^2 < 36``, 109 of them. Their order is free because every
   later sum is an exact integer sum.
3. Grid point ``u = (4 x16 + sc i + 32) >> 6``, ``v = (4 y16 + sc j + 32) >> 6``.
4. Haar ``(dx, dy)`` of half size ``ho`` at ``(u, v)``. ``|dx|, |dy| <= 18,360``.
5. Weight ``wo(i, j) = round(255 exp(-(i^2 + j^2) / 12.5))``, 8 bits unsigned (sigma 2.5 in
   sample units, that is ``2.5 s``).
6. Weighted response ``px = (dx wo) >> 6``, ``py = (dy wo) >> 6``, 18 bits signed.
7. Sample angle ``a = atan2q(py, px)`` and bin ``b = (72 a) >> 16``, 0..71. A zero sample adds
   nothing.
8. Bin sums ``BX[b] += px``, ``BY[b] += py`` (24 bits signed) and the magnitude total
   ``T = sum(|px| + |py|)`` (25 bits unsigned).
9. Window sums for ``k = 0..71``: ``WX[k] = sum of BX[(k+m) mod 72]`` for ``m = 0..11``, and
   ``WY[k]`` likewise (12 bins, 60 degrees).
10. Window length measure ``sh = max(0, bitlen(T) - 17)``, ``ax = WX[k] >> sh``,
    ``ay = WY[k] >> sh`` (18 bits signed, since ``|WX| <= T``), ``m[k] = ax^2 + ay^2``.
11. Dominant window ``k1``: the largest ``m[k]``, the lowest ``k`` on ties. The angle is
    ``atan2q(WY[k1], WX[k1])`` on the full window sums. When ``m[k1] = 0`` the keypoint has a
    zero vector and its angle is 0.
12. Second window (release 2): ``k2`` is the largest ``m[k]`` (lowest ``k`` on ties) among local
    maxima (``m[k] > m[k-1]`` and ``m[k] >= m[k+1]``, indices mod 72) whose circular distance
    from ``k1`` is at least 12 bins. It is valid when ``25 m[k2] >= 16 m[k1] > 0``, that is when
    its length reaches 80 % of the peak's. Its angle is ``atan2q(WY[k2], WX[k2])``. When no
    such local maximum exists, the second angle is 0 and the second window is not valid.
    The float model applies the same rule to real numbers: ``k1`` is the window of largest
    length, ``k2`` the largest local maximum of the squared length ``WX^2 + WY^2`` (same
    neighbour test, lowest ``k`` on ties) at a circular distance of 12 bins or more from
    ``k1``, valid when its squared length is at least 0.64 times the peak's and the peak is
    above 0, and its angle is the real ``atan2`` of its window sums.

A keypoint whose second window is valid makes a second descriptor job when SECONDARY_ENABLE is
set, at most 80 a list, taken in the order in which the lane's O stage takes the orientation
results (section Lane scheduling, builders and normalizer, O stage: by O bucket, the bottom row
``((4 y16 + 5 sc + 32) >> 6) - 1 + ho`` before clamping to the frame, as the release 2 lane keys
its buckets (section Budgets, Release 2 lane), ascending, and within a bucket the entry listed
last first). The second job has the first's position and scale and the second angle,
and its descriptor follows steps 1 to 11 of section Descriptor with that angle. The second
window does not change the dominant angle or the first descriptor.

Angles are 16-bit codes, 65,536 to a turn, counter-clockwise from the +x (column) axis towards
the +y (row) axis.

Fixed-point arctangent
----------------------

``atan2q(y, x)`` is a 16-step CORDIC in vectoring mode. It returns 0 for ``(0, 0)``.

1. Normalize: ``n = bitlen(max(|x|, |y|))``, then ``X = x << (24 - n)`` and ``Y = y << (24 - n)``
   (every input here has ``n <= 24``).
2. Half-plane: ``z = 0``. If ``X < 0``, then ``X = -X``, ``Y = -Y`` and ``z = 32768``.
3. For ``i = 0..15``: if ``Y >= 0``, then ``(X, Y) = (X + (Y >> i), Y - (X >> i))`` and
   ``z = z + A[i]``, else ``(X, Y) = (X - (Y >> i), Y + (X >> i))`` and ``z = z - A[i]``, with
   both updates computed from the old ``X`` and ``Y``.
4. Result ``z mod 65536``.

``A[i] = round(atan(2^-i) 65536 / (2 pi))``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3, 1, 1, 0. ``X`` and ``Y`` fit in 27 bits signed.

Descriptor
----------

1. Half size ``hd = (sc + 32) >> 6``, which lies in 1..3.
2. Rotation: ``t = ((angle + 32) >> 6) mod 1024``, ``C = round(16384 cos(2 pi t / 1024))`` and
   ``S = round(16384 sin(2 pi t / 1024))`` (Q1.14, 16 bits signed).
3. Cells ``c = 4 jc + ic`` with ``ic, jc`` in 0..3, and samples ``(k, l)`` with ``k, l`` in
   -4..4. In half units of ``s`` the sample lies at ``A2 = 10 ic - 15 + 2k`` along the keypoint
   axis and ``B2 = 10 jc - 15 + 2l`` across it, both odd in -23..23. Cell centres are at
   ``+-2.5 s`` and ``+-7.5 s``, so neighbouring 9 x 9 cells overlap by four samples.
4. Grid point: ``SC = sc C``, ``SS = sc S``, ``ox = A2 SC - B2 SS``, ``oy = A2 SS + B2 SC``,
   ``u = (x16 2^17 + ox + 2^20) >> 21`` and ``v = (y16 2^17 + oy + 2^20) >> 21``. Every
   intermediate fits in 32 bits signed.
5. Haar ``(dx, dy)`` of half size ``hd`` at ``(u, v)``. ``|dx|, |dy| <= 4,590``.
6. Rotated response ``ra = (dx C + dy S + 2^13) >> 14`` and ``rb = (dy C - dx S + 2^13) >> 14``.
7. Sample weight ``wd(k, l) = round(255 exp(-(k^2 + l^2) / 12.5))``, and ``wa = ra wd``,
   ``wb = rb wd``.
8. Cell sums over the 81 samples: ``SA = sum wa``, ``SB = sum wb``, ``UA = sum |wa|``,
   ``UB = sum |wb|``, each below ``2^26`` in magnitude.
9. Cell weight ``G = round(255 exp(-((ic - 1.5)^2 + (jc - 1.5)^2) / 4.5))``, which is 228 for
   the four inner cells, 146 for the eight edge cells and 94 for the four corners. Each sum
   becomes ``V = (sum G + 2^16) >> 17``, 18 bits signed. Descriptor element ``4c + 0`` is from
   ``SA``, ``4c + 1`` from ``SB``, ``4c + 2`` from ``UA`` and ``4c + 3`` from ``UB``.
   Where the partial store holds the 54-bit cell word (release 2, 256 slots), the four values
   of a cell share a shift ``sh = max(0, bitlen(max |V|) - 11)`` (0 to 7) and each is kept as
   the 12-bit signed mantissa ``V >> sh``. Steps 10 and 11 then use ``V = mantissa << sh``.
   The word is 4 x 12 mantissa bits and a 6-bit shift field. The mantissa is truncated, not
   rounded, because rounding needs an adder and a saturation at 2,047 and gave no better
   agreement with the float model in the quality run.
10. Normalization: ``Q = sum of V^2`` over the 64 elements (below ``2^40``). When ``Q = 0`` the
    record carries 64 zero bytes and status NO_GRADIENT. Otherwise ``n = bitlen(Q)``,
    ``e = (n - 1) >> 1``, ``idx = (Q << 8) >> 2e`` (256..1023) and
    ``R = round(2^20 / sqrt(idx))`` (a 768-entry table, 32,784..65,536).
11. Output byte ``d = clamp((V R + 2^(7+e)) >> (8+e), -127, 127)``. This scales the unit
    vector by 256, so a component above 0.496 saturates.

The float model computes steps 4 to 11 with the exact angle, real weights, an unquantized
rotation and a real unit vector. Its sample grid point is ``round(x + s (a cos - b sin))`` with
``a = A2 / 2`` and ``b = B2 / 2``, so the two models read different grid points only where the
quantized rotation moves a sample across a rounding boundary.

Window heights
--------------

The rows a window reads, over every scale code 76..180, every angle code and every 1/16 pixel
offset, are bounded as follows. The bound is proved by enumeration in the model test suite.

===========================  ===============  ================
Window                       Rows at sc 180   Bound used
===========================  ===============  ================
Orientation, 109 samples     42               42
One descriptor cell          39               39
Whole descriptor             up to about 100  cells scheduled one by one
===========================  ===============  ================
