Seoul-TRK specification
=======================

Seoul-TRK tracks the pose of a rig of four cameras by feature-metric
Gauss-Newton alignment against a keyframe. The update is inverse
compositional, so the Jacobian rows and the 6x6 Hessian are computed once per
keyframe, and each iteration only samples, weights and accumulates. The block
is built in ASAP7 at 940 ps as a top level ``seoul_trk`` that holds four
instances (``u_cam0`` to ``u_cam3``) of one hardened partition ``trk_cam``.

Ports, registers, message formats and the outcome of every conflict at the
ports are given in ``doc/interface.rst``. The reference model
(``model/trk_model.py``) implements every formula of this document bit for
bit.

Operation
---------

A keyframe arrives on the record port: three header beats with the initial
rig pose and a keyframe tag, then up to 512 records a camera in any order of
cameras, the last one marked by ``rec_last``. The top writes the records into
the record store. Once the store holds a complete keyframe, ``run`` is set and
no frame is being tracked, the top takes the keyframe switch. It reads every
record, computes the pixel's Jacobian row in its camera frame, turns it into
the rig frame through the camera's extrinsics, quantizes it, writes the row to
that camera's partition and accumulates the Hessian. At the end the damping
value is added to the diagonal, the Hessian is inverted, the header pose
becomes the rig pose and the header tag the active tag. The store is then
free, so the next keyframe can load while frames are tracked.

A frame arrives on the four feature streams, 3,000 beats a camera, each
stream's last beat marked by ``camN_last`` and carrying the frame number on
``camN_frame``. Each partition writes its camera's 160x120 and 80x60 feature
maps into its six feature banks, reports the frame number to the top and then
holds the frame with ``camN_ready`` low. When all four partitions hold frames
with equal numbers, a keyframe is active, ``run`` is set and the pose output
register is empty, the top tracks the frame. It runs ``ITERATIONS``
iterations. In each one it derives the four camera warps from the rig pose,
sends each partition its warp and a start command, every lane samples its
partition's pixels, each partition returns its gradient, and the top sums the
four gradients, multiplies by the stored inverse Hessian and composes the
inverse update into the rig pose. After the last iteration the rig pose and
the active tag are loaded into the pose output register and offered on the
pose port, and the partitions are released to load the next frame.

The peak workload is every lane sampling each cycle while the top accepts the
next keyframe's records each cycle.

Frame synchronization
~~~~~~~~~~~~~~~~~~~~~

All four maps of a tracked frame must come from the same instant. When all
four partitions hold frames and their numbers differ, the top releases every
partition whose frame is older than any other frame held, and those
partitions load their next frame. Frame numbers are compared modulo 256.
Frame ``f`` is older than ``g`` when ``(g - f) mod 256`` lies between 1 and
127, and when the numbers differ but no held frame is older than another,
every partition is released. The sources must give the frames of one instant
the same number on every camera. A dropped frame or a reset then leaves every
held number within 127 after the oldest, and realignment costs at most the
frames needed to bring the streams level. Held numbers that do not lie within
127 after one of them are not realigned. Realignment takes place whenever all
four partitions hold frames. Frames of equal number wait while no keyframe is
active or ``run`` is low.

A partition discards beats through the next ``cam_last`` after a reset, so
the first frame after power-up is discarded unless the source begins with a
single beat marked ``cam_last``, which ends the discard at once.

Keyframe acceptance
~~~~~~~~~~~~~~~~~~~

A keyframe is exactly three header beats (``rec_head`` set) followed by one or
more record beats, the last with ``rec_last`` set, and at most 512 records for
each camera. After a core reset or a BIST run the record store drops beats
until the next header beat. A sequence of any other form (a fourth header
beat, a record after fewer than three header beats, a header beat among the
records, ``rec_last`` on a header beat, a 513th record of one camera) is
rejected. The store then drops beats through the next ``rec_last``, the
rejected beat's own included, and waits for a header beat, dropping other
beats. A rejected keyframe sets the sticky ``keyframe_rejected`` status bit.

Feature frames
~~~~~~~~~~~~~~

A frame is accepted only if its ``cam_last`` falls exactly on beat 2,999
(counting from 0). A ``cam_last`` on an earlier beat drops the frame, and the
partition starts a new frame with the next beat. A beat 2,999 without
``cam_last`` drops the frame, and the partition discards beats through the
next ``cam_last``. After a core reset or a BIST run each partition discards
beats through the next ``cam_last``. A dropped frame sets the partition's
sticky ``frame_dropped`` status bit.

Memory layout
-------------

Feature banks
~~~~~~~~~~~~~

A feature map is cut into 4x4-pixel tiles of 16 bytes, one bank word each.
Tiles are numbered in raster order, the 160x120 map (level 0) first with 40x30
tiles (numbers 0 to 1199), then the 80x60 map (level 1) with 20x15 tiles
(numbers 1200 to 1499). Tile ``i`` is held in feature bank ``i mod 6`` at
address ``i div 6``. Byte ``4r + c`` of a tile word is the pixel in row ``r``
and column ``c`` of the tile. Every bank holds 250 tiles, at addresses 0 to
249.

A 2x2 footprint whose top-left pixel is at ``(X, Y)`` touches tiles ``t``,
``t + 1``, ``t + W`` and ``t + W + 1`` at most, where ``W`` is 40 or 20 tiles.
Their banks are ``t``, ``t + 1``, ``t + 4`` and ``t + 5`` modulo 6 on level 0
and ``t``, ``t + 1``, ``t + 2`` and ``t + 3`` on level 1, four different banks
on both maps, so one footprint never conflicts with itself.

The stream carries each tile as two beats in tile order: beat ``2i`` holds
rows 0 and 1 of tile ``i``, beat ``2i + 1`` rows 2 and 3, each row's left
pixel in the lowest byte. The stream writer writes ``{beat 2i+1, beat 2i}`` as
one word.

Row banks
~~~~~~~~~

Row ``i`` of a camera (``i`` from 0 to 511) is held in row bank ``i mod 2`` at
address ``i div 2``. With one lane, the lane reads the two banks in turn. With
two lanes, lane ``k`` reads bank ``k`` and samples the pixels ``i`` with
``i mod 2 = k``.

Record store
~~~~~~~~~~~~

Record ``j`` of camera ``c`` (in arrival order within that camera) is written
at address ``512c + j`` of both ``fakeram7_2048x39``: bits 38:0 in store 0 and
bits 77:39 in store 1.

Number formats
--------------

``sN.F`` is a two's-complement integer of ``N`` bits whose value is the
integer times ``2^-F``, and ``uN.F`` the unsigned equivalent. ``sat(v, N)``
clamps ``v`` to the range of an ``N``-bit signed integer. ``v >> k`` is an
arithmetic shift to the right, which rounds toward minus infinity, and
``v << k`` a shift to the left.

Every formula below is evaluated exactly on integers, in any order, and only
its final result is shifted and saturated as written. Intermediate sums
therefore never round, and the order of multiply-accumulate operations inside
one formula is free.

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 0
     - level ``L``
     - 0 for the 160x120 map, 1 for the 80x60 map
   * - 8:1
     - ``x``
     - u8.0, pixel column on the record's level
   * - 15:9
     - ``y``
     - u7.0, pixel row on the record's level
   * - 31:16
     - ``rho``
     - u16.12, inverse depth in 1/m
   * - 39:32
     - ``ref``
     - u8.0, reference feature
   * - 58:40
     - ``gx``
     - s19.8, feature gradient along x, per pixel of the record's level
   * - 77:59
     - ``gy``
     - s19.8, feature gradient along y

A pixel ``x`` of level 1 lies at ``2x`` on level 0.

Pose
~~~~

A pose is twelve 16-bit fields, field ``e`` at bits ``16e + 15`` to ``16e``:
the rotation ``R`` row by row (``R00, R01, R02, R10, ..., R22``) in s16.14,
then the translation ``t0, t1, t2`` in s16.12 metres. The rig pose maps a
point of the keyframe's rig frame to the current rig frame,
``X' = R X + t``. Header beat ``k`` carries pose bits ``64k + 63`` to ``64k``
in ``rec_data[63:0]``, and header beat 0 carries the keyframe tag in
``rec_data[71:64]``.

Inside the top the rig pose is held as ``R`` in s18.16 and ``t`` in s18.14.
A header pose is loaded as ``R = R_header << 2`` and ``t = t_header << 2``,
and the pose port shows ``R >> 2`` and ``t >> 2``, each cut to 16 bits.

Camera calibration
~~~~~~~~~~~~~~~~~~

Each camera has focal lengths ``fx, fy`` and principal point ``cx, cy`` in
u16.6 level-0 pixels, inverse focal lengths ``ifx, ify`` in u16.21 (written
by software, which must keep them equal to ``1/fx`` and ``1/fy``), and
extrinsics ``Rc`` (s16.14) and ``tc`` (s16.12 metres) that map a point of the
rig frame into the camera frame, ``Xc = Rc X + tc``. Focal lengths must lie
between 64 and 511 pixels.

Keyframe switch arithmetic
--------------------------

For a record of camera ``c`` with level ``L``:

.. code-block:: text

   u0  = x << L
   v0  = y << L
   xn  = sat((((u0 << 6) - cx) * ifx) >> 11, 18)          s18.16
   yn  = sat((((v0 << 6) - cy) * ify) >> 11, 18)          s18.16
   a   = sat(((gx >> 1) * (fx >> L)) >> 13, 18)           s18.0
   b   = sat(((gy >> 1) * (fy >> L)) >> 13, 18)           s18.0
   xr  = sat((xn * rho) >> 16, 18)                        s18.12
   yr  = sat((yn * rho) >> 16, 18)                        s18.12
   xx  = sat((xn * xn) >> 18, 18)                         s18.14
   yy  = sat((yn * yn) >> 18, 18)                         s18.14
   xy  = sat((xn * yn) >> 18, 18)                         s18.14

The camera-frame row ``Jc`` has the translation first and the rotation
second. Each element is an s18 integer whose unit is 16 feature units per
metre or radian.

.. code-block:: text

   Jc0 = sat((a * rho) >> 16, 18)
   Jc1 = sat((b * rho) >> 16, 18)
   Jc2 = sat((-(a * xr) - b * yr) >> 16, 18)
   Jc3 = sat((-(a * xy) - b * (yy + 16384)) >> 18, 18)
   Jc4 = sat((a * (xx + 16384) + b * xy) >> 18, 18)
   Jc5 = sat((b * xn - a * yn) >> 20, 18)

The rig-frame row uses the adjoint of the extrinsics, with ``P = [tc]x Rc``
computed when ``run`` rises (see Configuration copy):

.. code-block:: text

   Jr_j     = sat((Jc0 * Rc0j + Jc1 * Rc1j + Jc2 * Rc2j) >> 14, 18)          j = 0..2
   Jr_(3+j) = sat((4 * (Jc0 * P0j + Jc1 * P1j + Jc2 * P2j)
                   + Jc3 * Rc0j + Jc4 * Rc1j + Jc5 * Rc2j) >> 14, 18)         j = 0..2
   Jq_k     = sat(Jr_k >> JAC_SHIFT, 14)                                     k = 0..5

``Jq`` is the row written to the partition. Its unit is ``2^(4 + JAC_SHIFT)``
feature units per metre or radian. The Hessian is accumulated exactly from the
quantized rows of all cameras, ``H_jk = sum(Jq_j * Jq_k)``, in 48 bits, and
``DAMPING`` is added to each diagonal element.

Row format
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14k + 13 : 14k (k = 0..5)
     - ``Jq_k``, s14
   * - 84
     - level ``L``
   * - 92:85
     - ``x``
   * - 99:93
     - ``y``
   * - 115:100
     - ``rho``
   * - 123:116
     - ``ref``
   * - 127:124
     - zero

Solver float
~~~~~~~~~~~~

The inverse is computed in a short floating-point format. A value is a sign
``s``, a 24-bit magnitude ``m`` and a signed exponent ``e``, and equals
``(-1)^s * m * 2^(e - 23)``. A non-zero value has bit 23 of ``m`` set. Zero
has ``s = 0``, ``m = 0`` and ``e = 0``. The exponent stays within -512 to 511
for every input that the register ranges allow.

- Conversion of an integer ``v``: zero gives zero. Otherwise ``n`` is the bit
  length of ``|v|``, ``e = n - 1``, and ``m = |v| >> (n - 24)`` when ``n > 24``
  or ``m = |v| << (24 - n)`` otherwise.
- Product: zero if either operand is zero. Otherwise ``p = m1 * m2`` and
  ``s = s1 xor s2``. If ``p >= 2^47``, ``m = p >> 24`` and ``e = e1 + e2 + 1``,
  else ``m = p >> 23`` and ``e = e1 + e2``.
- Sum: if either operand is zero the result is the other. Otherwise the
  operand of larger magnitude (larger ``e``, then larger ``m``; the first
  operand when both are equal) is ``A`` and the other ``B``, and
  ``d = eA - eB``. ``mB' = mB >> d`` (zero when ``d > 24``). With equal signs,
  ``q = mA + mB'``, giving ``m = q >> 1`` and ``e = eA + 1`` when
  ``q >= 2^24``, else ``m = q`` and ``e = eA``. With different signs,
  ``q = mA - mB'``, zero when ``q = 0``, else ``q`` is shifted left by
  ``k = 24 - bitlength(q)``, giving ``m = q << k`` and ``e = eA - k``. The sign
  is ``sA``. A difference is the sum with the second operand's sign inverted.
- Reciprocal of a non-zero value: ``q = floor(2^47 / m)`` and ``s`` is kept.
  If ``q = 2^24``, ``m = 2^23`` and ``e = -e1``, else ``m = q`` and
  ``e = -e1 - 1``.
- Comparison uses the values.

Inversion
~~~~~~~~~

``H`` (with damping) is converted element by element into a full symmetric
6x6 matrix ``A``, and ``F`` is the conversion of ``PIVOT_FLOOR``. The inverse
is computed in place, in exactly this order:

.. code-block:: text

   for k in 0..5
       p = A[k][k]
       if p <= 0 or p < F: degenerate, the inverse is all zero, stop
       r = recip(p)
       for j in 0..5, j != k:  A[k][j] = mul(A[k][j], r)
       for i in 0..5, i != k:
           f = A[i][k]
           for j in 0..5, j != k:  A[i][j] = sub(A[i][j], mul(f, A[k][j]))
           A[i][k] = neg(mul(f, r))
       A[k][k] = r

The inverse is then stored in block floating point, one exponent a row. For
row ``k``, ``E_k`` is the largest exponent of the row's non-zero elements,
and each element becomes ``Hm[k][j] = (-1)^s * (m >> (E_k - e + 7))``, an s18
integer (zero stays zero). A degenerate keyframe stores ``Hm = 0`` and
``E_k = 0`` and sets the ``degenerate`` status bit, which stays set until the
next keyframe switch.

Configuration copy
------------------

When the core starts from the stopped state with ``run`` set it copies every
configuration register and computes, for each camera,

.. code-block:: text

   P[i][j] = sat((sum_k X[i][k] * Rc[k][j]) >> 14, 18)      s18.12
   p[i]    = sat((sum_k Rc[k][i] * tc[k]) >> 12, 18)         s18.14

where ``X = [tc]x`` is ``[[0, -tc2, tc1], [tc2, 0, -tc0], [-tc1, tc0, 0]]``.
``P`` serves the keyframe switch and ``p = Rc^T tc`` the warp derivation.

Tracking arithmetic
-------------------

Camera warp
~~~~~~~~~~~

Before each iteration the top derives each camera's warp ``(Rw, tw)`` from
the rig pose ``(R, t)``:

.. code-block:: text

   Q[i][j]  = sat((sum_k R[i][k] * Rc[j][k]) >> 14, 18)            s18.16, Q = R Rc^T
   Rw[i][j] = sat((sum_k Rc[i][k] * Q[k][j]) >> 14, 18)            s18.16
   d[i]     = sat(((t[i] << 16) - sum_k R[i][k] * p[k]) >> 16, 18)   s18.14
   tw[i]    = sat(((tc[i] << 16) + sum_k Rc[i][k] * d[k]) >> 14, 18) s18.14

The partition receives ``Rw``, ``tw``, the camera's ``fx, fy, cx, cy, ifx,
ify`` and the Huber threshold ``HUBER`` in one warp message.

Sample
~~~~~~

For each pixel row ``i`` a lane computes:

.. code-block:: text

   u0 = x << L
   v0 = y << L
   xn = sat((((u0 << 6) - cx) * ifx) >> 11, 18)                     s18.16
   yn = sat((((v0 << 6) - cy) * ify) >> 11, 18)                     s18.16
   X  = Rw00 * xn + Rw01 * yn + (Rw02 << 16) + ((rho * tw0) << 6)    .32
   Y  = Rw10 * xn + Rw11 * yn + (Rw12 << 16) + ((rho * tw1) << 6)    .32
   Z  = Rw20 * xn + Rw21 * yn + (Rw22 << 16) + ((rho * tw2) << 6)    .32

The pixel is valid only if ``Z >= 2^30`` (a depth ratio of at least 0.25),
``|X| < 2Z`` and ``|Y| < 2Z``. The perspective divide is then

.. code-block:: text

   xq = sign(X) * floor(((|X| >> 14) << 16) / (Z >> 14))             s19.16
   yq = sign(Y) * floor(((|Y| >> 14) << 16) / (Z >> 14))             s19.16
   uf = (fx * xq + (cx << 16)) >> (18 + L)                           1/16 pixel of level L
   vf = (fy * yq + (cy << 16)) >> (18 + L)

The shifts ahead of the divide can make ``|xq|`` reach ``2^17 + 1``, so it
is not saturated. The pixel stays valid only if ``0 <= uf < 16 (W_L - 1)`` and
``0 <= vf < 16 (H_L - 1)``, with ``W_0 = 160``, ``H_0 = 120``, ``W_1 = 80``
and ``H_1 = 60``. Its footprint is at ``X = uf >> 4``, ``Y = vf >> 4`` with
weights ``a = uf mod 16`` and ``b = vf mod 16``. Texel ``(X + dx, Y + dy)``
lies in tile ``base_L + ((Y + dy) >> 2) * TW_L + ((X + dx) >> 2)``, with
``base_0 = 0``, ``base_1 = 1200``, ``TW_0 = 40`` and ``TW_1 = 20``, at byte
``4 ((Y + dy) mod 4) + ((X + dx) mod 4)``.

.. code-block:: text

   I   = (16-a)(16-b) I00 + a (16-b) I10 + (16-a) b I01 + a b I11    u16.8
   r   = I - (ref << 8)                                              s17.8
   psi = min(max(r, -HUBER), HUBER)                                  s18.8
   g_k += Jq_k * psi                       k = 0..5                  s42
   cost += psi * r                                                   u48
   count += 1

Invalid pixels add nothing but take their slot in the lane. ``g_k`` wraps at
42 bits, which 512 pixels never reach.

Update
~~~~~~

When all four gradients of an iteration have arrived the top computes:

.. code-block:: text

   G_k  = g0_k + g1_k + g2_k + g3_k                                  s44
   nG   = max(0, bitlength(max_k |G_k|) - 17)
   Gm_k = G_k >> nG                                                  s18
   S_k  = sum_j Hm[k][j] * Gm_j                                      exact
   sh_k = E_k - 28 + nG - JAC_SHIFT + F_k,  F = (14, 14, 14, 16, 16, 16)
   delta_k = sat(S_k << sh_k, 18)    if sh_k >= 0
           = sat(S_k >> -sh_k, 18)   otherwise

``JAC_SHIFT`` in ``sh_k`` is the value that quantized the active keyframe's
rows at its switch, which a later configuration copy does not change.
``delta_0..2`` is the translation ``v`` in s18.14 metres and ``delta_3..5``
the rotation ``w`` in s18.16 radians. The inverse update ``T <- T exp(-delta)``
is composed into the rig pose to second order, and the rotation is
re-orthonormalized in the same product:

.. code-block:: text

   W        = [[0, -w2, w1], [w2, 0, -w0], [-w1, w0, 0]]
   E[a][b]  = sat(((2^32 if a = b else 0) + 2^12
                   - sum_i R[i][a] * R[i][b]) >> 13, 18)                  s18.20
   N[k][j]  = sat(((E[k][j] << 13) + 2^12 + sum_m W[k][m] * W[m][j]
                   - (W[k][j] << 17)) >> 13, 18)                          s18.20
   u[k]     = sat(((v[k] << 17) + 2^12 - (w x v)[k]) >> 13, 18)           s18.18
   R'[i][j] = sat(((R[i][j] << 20) + 2^19 + sum_k R[i][k] * N[k][j]) >> 20, 18)
   t'[i]    = sat(((t[i] << 20) + 2^19 - sum_k R[i][k] * u[k]) >> 20, 18)

``E = (I - R^T R) / 2`` is taken from the rig pose before the update, and
``R (I + E)`` is ``R`` re-orthonormalized to first order in its departure
from a rotation. ``N = E - W + W^2 / 2`` adds that correction to the rotation
step ``exp(-W)`` to second order, and ``u = v - (w x v) / 2`` is the
translation step to second order. The cross term ``E W`` is left out. The
constant added before each shift rounds the result to nearest.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Saturates at
   * - ``E``, symmetric
     - s18.20
     - 0.125, a departure ``|R^T R - I|`` of 0.25
   * - ``N``
     - s18.20
     - 0.125, a rotation step of about 7.2 degrees in one component
   * - ``u``
     - s18.18 metres
     - 0.5 m, a translation step of 0.5 m
   * - ``R'``, ``t'``
     - s18.16, s18.14 metres
     - as the rig pose

The limits of ``N`` and ``u`` lie far beyond the largest motion that the
tracker follows, 2.4 degrees and 20 mm a frame in the model. A larger step is
clamped, not wrapped.

For a rotation step of ``theta`` radians in one iteration, the truncation
departs from ``exp(-delta)`` by at most ``theta^3 / 6`` in the rotation and
``theta^2 |v| / 6`` in the translation, and adds at most ``theta^4 / 4`` to
any element of ``R'^T R' - I``. Rounding puts each element of ``R'`` within
``2^-17 + 4 x 2^-21`` of the exact product, which adds at most 3.3e-5, and
leaving out ``E W`` adds at most ``theta`` times the departure before the
update. The next update's ``E`` removes the departure to second order, so
``max |R^T R - I|`` settles below 3.5e-5 plus ``theta^4 / 4`` for steps up to
0.05 rad and does not grow with the frames tracked. The pose port shows
``R >> 2``, which lowers each element by up to 3 x 2^-16 and so adds up to
``2 sqrt(3) x 3 x 2^-16``, 1.586e-4, to ``max |R^T R - I|``. A rotation
within 1e-4 of orthonormal inside therefore reads within 2.586e-4 at the
port.

In the model at ``ITERATIONS`` = 4, 300 frames against one keyframe at 0.59
and at 2.37 degrees a frame keep ``max |R^T R - I|`` at or below 1.6e-5, and
the tracking error of frames 253 to 300 equals that of frames 1 to 48
(``runs/rotation_drift.rst``). The composition therefore sets no limit on how
long a keyframe is held. A new keyframe is needed only when the view has
moved away from it (``doc/integration.rst``).

The composition runs on the eight multiply-accumulate units. ``E`` is
computed on units 0 to 5 in update steps 0 to 2, while the gradients are
summed, and registered at step 5. The aligner gives the deltas in the order
``w1, w2, w0, v2, v1, v0`` at steps 16 to 21. Each element of ``2N`` and
``2u`` is a pair of products on one unit in two consecutive steps between 17
and 22, started from ``2E`` or ``2v`` with its rounding constant, and is
registered three steps after its second product. The three row tasks of the
composition follow at steps 25 to 30, ``R`` and ``t`` with their rounding
constants entering at the first step of each row. Rows 0 and 1 of the rig
pose are written at step 30 and row 2 at step 33, and the warp derivation
starts at step 31. The update therefore takes 5 cycles more than a
first-order one, and the workload run measures ``update_cycles`` 53 and
``iteration_cycles`` 634.

Release 1.0 composes to first order, ``R' = sat(((R << 16) - R W) >> 16, 18)``
and ``t' = sat(((t << 16) - R v) >> 16, 18)``, rounded toward minus infinity
and never re-orthonormalized, with its warp derivation at step 26. Its
rotation stretches with every frame tracked against one keyframe, so it needs
the keyframe interval that ``runs/rotation_drift.rst`` derives.

The iteration's cost and count (the sums over the four partitions) are kept
for the status registers.

Orthogonality at the pose port
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The update holds the internal rotation ``R`` (s18.16) within 1e-4 of
orthonormal, measured as the largest element of ``|R^T R - I|``. The pose
port shows ``P = R >> 2`` in s16.14. The shift rounds toward minus infinity,
so ``P = R - F`` with every element of ``F`` between 0 and
``d = 3 x 2^-16``, and

.. code-block:: text

   P^T P - I = (R^T R - I) - (R^T F + F^T R) + F^T F

A column of ``R`` has a length of at most ``sqrt(1 + 1e-4)``, so the sum of
the magnitudes of its elements is at most ``sqrt(3 (1 + 1e-4))``. An element
of ``R^T F + F^T R`` is therefore at most ``2 sqrt(3 (1 + 1e-4)) d``
(1.586e-4), and an element of ``F^T F`` at most ``3 d^2`` (6.3e-9). The
largest element of ``|P^T P - I|`` read from the port is bounded by

.. code-block:: text

   1e-4 + 1.586e-4 + 6.3e-9 = 2.586e-4

which is 69,414 in units of ``2^-28``. Note that the floor alone can take an
exact rotation to 1.586e-4 at the port, more than the internal error allowed.
A header pose is shown unchanged until its first update. A rotation rounded to
s16.14 reads at most ``2 sqrt(3) 2^-15 + 3 x 2^-30`` (1.06e-4) there, so
headers built that way meet the bound as well.

The testbench checks every pose that the port transfers. With the nine
rotation fields ``P_ij`` taken as s16 integers it computes, exactly,

.. code-block:: text

   |sum_k P_ki P_kj - 2^28 (i = j)| <= 69414          for every i, j

and fails the run at any pose that exceeds it.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``lane_rate``
     - samples completed in the workload run, summed over partitions and
       iterations, divided by ``LANES`` times the sum over partitions and
       iterations of the sampling phase's cycles (from the partition's first
       row read to its last accumulated sample)
     - at least 0.8
   * - ``iteration_cycles``
     - the longest interval in the workload run between the first row reads of
       two consecutive iterations of ``u_cam0``, with 512 pixels a camera
     - at most 640
   * - ``update_cycles``
     - from the top's receipt of the last uplink beat of an iteration to the
       first downlink write of the next iteration of the same frame
     - at most 100

The testbench sees only the ports, so it measures the figures from port
events as ``doc/interface.rst`` describes, and prints each as
``FIGURE name value``.

An iteration at one lane takes 512 sampling cycles plus the lane's latency
(24 cycles from row read to accumulated sample), the uplink (7 beats and
two register stages), the update (about 45 cycles to the first warp, 50 in
release 1.1) and the downlink of one warp message and start command (4
beats), about 597 cycles for ``u_cam0``. The other cameras start up to 30
cycles later, and the update waits for the last of them, so the interval is
about 625 cycles (630 in release 1.1).

From the warped coordinate to the registered sample a lane takes 5 cycles
without conflicts, within the 6 allowed: tile and bank address, grant and
SRAM address issue, SRAM read with word and byte select, interpolation, and
residual and Huber clamp into the sample register. The warp ahead of it and
the accumulation behind it are pipelined to one pixel a cycle.

The keyframe switch reads the store camera by camera and takes nine cycles
a record on the eight multiply-accumulate units (67 products a record), with
about 46 cycles more at each change of camera, so 2,048 records take about
18,600 cycles. The inversion then takes about 3,300 cycles, so a full switch
takes about 21,900. During tracking the update derives camera 0's warp 45
cycles after the last gradient arrives, and each further camera's 10 cycles
later.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.94 ns in ``func``, 10 ns in ``shift``
     - tracking, BIST, SRAMs
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - register ring

The modes are ``func`` (BIST included) and ``shift``. Every flip-flop has a
synchronous reset or none. ``core_rst_n`` and ``ring_rst_n`` are
asynchronous at the pins, synchronized by two flip-flops in their own domain
at the top and registered once more in each partition.

Registers live in the ring domain. The core copies them when it leaves the
stopped state and returns status as synchronized levels. The ring side takes
``bist_fail`` as the synchronized ``bist_done`` rises and shows the two
together. Multi-bit status is captured in the ring domain only while the
synchronized ``stopped`` level is set, and the BIST result also while
``bist_done`` is set (the core changes that data only while its level is
clear).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - clears the keyframe, the frame states, the record store state, the
       pose output register and BIST. Every ready is low during the reset.
       Afterwards the record store waits for a header beat and each partition
       discards beats through its next ``cam_last``. If ``run`` is still set
       the core copies the configuration again.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles, ``ring_in`` idle
     - clears ``run``, the pending BIST request and the ring parsers. The
       core finishes the frame it is tracking and stops. Configuration
       registers are not reset and keep their values. A packet cut by the
       reset is lost, and a packet whose header arrives in the first cycle
       after the reset ends is parsed whole.
   * - both
     - each its own
     - both effects

The lengths cover the two synchronizer stages, the partition's extra stage
and one cycle of synchronous reset in every domain, with margin for a
``ring_clk`` edge that falls between ``core_clk`` edges. The ring's byte path
has no reset, so that a packet can follow the reset at once; with
``ring_in`` idle for the 8 cycles of a ring reset, the seven stages from
``ring_in`` to ``ring_out`` hold idle bytes when it ends, also after
power-up.

BIST
~~~~

BIST is started by writing 1 to ``CONTROL.bist`` while ``run`` is low and the
core is stopped. The top then holds ``rec_ready`` and every ``camN_ready``
low, starts each partition's BIST over the downlink and runs its own. Every
level runs March C- (10 operations a word) on all its SRAMs in parallel:
about 2,600 cycles in a partition and 20,500 at the top. At the end the top
clears the keyframe, the frame states and the record store state, exactly as
a core reset does, and sets ``bist_done``. Each level's result is read from
its own ring node.

Scan
~~~~

Full scan uses separate chains for each clock domain and stitches them inside
each level: three ``core_clk`` chains and one ``ring_clk`` chain in each
partition, two ``core_clk`` chains and one ``ring_clk`` chain in the top.
Every clock gate's test enable is ``scan_en``. No chain ends on a
synchronizer's first stage.

Floorplan
---------

The die is a 4:3 rectangle, long side south. The partitions stand in two
rows of two, all in orientation R0, with a 12 um channel between the rows (H)
and two 12 um vertical channels, C1 between the partition columns and C2 east
of them. The top's own region is a column east of C2 that holds the two
record SRAMs side by side in its north half, pins facing each other, and the
top's logic in its south half above the record and pose pins.

.. code-block:: text

   +---------+----+---------+----+--------+
   |         |    |         |    | record |
   | u_cam1  |    | u_cam3  |    | SRAMs  |
   |         | C1 |         | C2 |        |
   +---------+    +---------+    +--------+
   |  H                          |  top   |
   +---------+    +---------+    | logic  |
   |         |    |         |    |        |
   | u_cam0  |    | u_cam2  |    |        |
   +---------+----+---------+----+--------+
      cam0    cam1   cam2    cam3  rec pose

Partition size
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells (estimate)
     - 28,000 at 0.14 um2 = 3,920 um2
   * - SRAMs
     - 8 x 16.72 x 84.0 um = 11,236 um2
   * - area at 53% starting utilization
     - (3,920 + 11,236) / 0.53 = 28,600 um2
   * - outline
     - about 179 x 160 um

The eight SRAMs form one row along the north edge, in mirrored pairs with
their pins facing a shared pin channel, so the row takes 8 x 16.72 um plus
four channels. The lanes, arbiter and crossbar fill the band below.

Die size
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - width
     - 2 x 179 (partitions) + 12 (C1) + 12 (C2) + 61 (column) = 443 um
   * - height
     - 2 x 160 (partitions) + 12 (H) = 332 um
   * - aspect
     - 443 / 332 = 1.33

The record SRAMs (20.33 x 166.6 um each) stand side by side in the column's
north half.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``e534961``. Its netlists are larger than the
estimates above (``runs/first_synthesis.rst``), and the frozen outlines are
derived from them with the same 53% starting utilization, the SRAM row setting
the partition's width and the 4:3 aspect setting the die's.

.. list-table::
   :header-rows: 1

   * - Item
     - ``trk_cam``
     - ``seoul_trk``
   * - cells synthesized
     - 38,911
     - 40,566 of its own
   * - standard-cell area after scan swap
     - 5,611.5 um2
     -
   * - SRAMs
     - 8 x 16.72 x 84.0 um = 11,235.8 um2
     - 2 x 20.33 x 166.6 um
   * - core
     - 176.256 um (SRAM row) x 180.36 um (31,790 um2 / 0.53 utilization,
       rounded up to a row)
     -
   * - die
     - 178.416 x 182.52 um (1.08 um margin)
     - 509.76 x 382.32 um
   * - derivation of the die
     -
     - height 5.4 (south pin strip) + 2 x 182.52 + 11.88 (H) = 382.32 um,
       width 4/3 x 382.32 = 509.76 um, of which the partitions and C1 and C2
       (11.988 um each) take 380.81 um and the column 128.95 um

The partition's outline stands in the flow's settings (``frozen_die``), so
that a later netlist cannot move it. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Planned size
~~~~~~~~~~~~

The cell counts of the plan were estimates. With ``LANES`` at 1, the lowest
setting, the frozen netlists are larger, and the plan is corrected to them
rather than the design padded or cut. The project's target check holds each
level to 1.5 times its planned size (``scripts/check_targets.py``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned size
     - Synthesized at freeze
     - Bound (1.5 x plan)
   * - ``trk_cam``
     - 28,000
     - 39,000
     - 38,911
     - 58,500
   * - ``seoul_trk``, own cells
     - 14,000
     - 41,000
     - 40,566
     - 61,500
   * - all levels
     - 126,000
     - 197,000
     - 196,210
     -

The sizes by module are in ``runs/planned_size.rst``. The partition's excess
is the sampler. One pixel a cycle needs twenty multipliers (the warp about
11,500 cells with its nine matrix products, projection and interpolation
about 3,600), a pipelined divider for the two projection quotients (about
9,500 cells, 2,100 of them flip-flops) and the pixel state that rides down
the pipeline beside them, and the gradient and cost accumulators take about
6,300 more. The top's excess is its arithmetic unit and control. The eight
multiply-accumulate units (about 12,800 cells with their operand selection)
are what the 640-cycle iteration needs to reduce and solve the normal
equations in time, the inversion and update take about 7,000 cells, the
matrix store and warp derivation about 6,600, and the frame control, the
status and configuration registers and the configuration copy about 6,300.

Release 1.1's update adds 1,394 cells to the top (41,732 synthesized, 41,616
without buffers and ties), within both the project's bound and sign-off's
limit of 42,000, which is 1.5 times the top's locked plan of 28,000.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Every partition
port is registered inside the partition next to its pin. The partition's
constraints set the top's share as the port delay (620 ps on ``cam_*``, 376
ps on ``dl_*`` and ``ul_*``), and the figure inside is what remains of the
period after the 28 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - At the die pin
     - Top wire
     - Inside the partition
   * - feature streams (``camN_*``)
     - 420 ps input, 420 ps output
     - about 200 ps up a channel for ``u_cam1`` and ``u_cam3``
     - 292 ps (940 - 420 - 200 - 28 of uncertainty)
   * - downlink, uplink (``dl_*``, ``ul_*``)
     - internal
     - 376 ps (40% of the period) each way, registered at both ends
     - 536 ps
   * - ring (``ring_*``)
     - 5.0 ns each way
     - a register in each node
     - 5.0 ns each way

A 40% partition budget on ``cam_ready`` would leave 116 ps inside the
partition against about 123 ps for a scan flip-flop and a buffer at SS with
OCV, so the stream ports are budgeted from the wire: the top's wire up a
channel takes about 200 ps of the die pin's 420 ps, which leaves about 290 ps
inside the partition with margin.

Clock structure
~~~~~~~~~~~~~~~

The core clock enters on the west edge at the mouth of H. Its trunk runs
along H with one branch to each partition's clock pin and one to the column,
balanced against the partitions' own insertion delay. Inside ``trk_cam`` the
SRAM clock pins hang on the register tree. ``ring_clk`` has its own tree.

Power and IR
------------

Each partition has M1 and M2 rails and M5 and M6 straps, with M5 straps over
its SRAMs' M4 pins, and its supply pins are its M6 straps. The top owns M7,
M8 and M9 over the whole die, its own rails and straps in the channels and
the column, and drops via stacks onto the partitions' M6 pins. Supply enters
only at the bumps, a 50 um array in a VDD and VSS checkerboard from
(25, 25) um, modeled as 16 um square pads clipped at the die edge, whose
footprint feeds the M9 straps under it.

The limit is 3% of the supply per rail at 1.25 times peak power. Static drop
is linear in current, so at peak power the levels get 0.5% (``trk_cam``) and
1.9% (``seoul_trk``), 2.4% together, and 2.4% x 1.25 = 3.0%. For IR each
``fakeram_256x128`` draws 2.0 mW and each ``fakeram7_2048x39`` 1.4 mW.

Peak power is taken from a window of the workload run in which every lane of
every partition samples each cycle and the record port accepts a record each
cycle. The testbench prints the window as ``FIGURE power_from_ns`` and
``FIGURE power_to_ns``: it starts 100 ``core_clk`` cycles after the last of
the four ``camN_ready`` falls at the end of a frame load and lasts 350 cycles,
which lies inside the first iteration's sampling phase of every partition.

Timing and Vt
-------------

Setup is closed at SS (0.63 V, 100 C) with 28 ps of uncertainty and 5% OCV,
hold at FF with 8 ps. The SRAMs have only a typical view, so they carry a 10%
derate and their figures are estimates. Synthesis uses LVT and RVT, and
repair may use SLVT up to 32% of cells. After closure, cells off the critical
paths are moved to a higher Vt by slack, and the multiply arrays are kept
balanced and registered on both sides to limit glitch power. Both follow
*Leakage and Dynamic Glitch Power Minimization Using Integer Linear
Programming for Vth Assignment and Path Balancing* (Lu and Agrawal), section
3.1 on high-Vth assignment off the critical path and section 3.2 on balancing
path delays against glitches.

Vt recovery
~~~~~~~~~~~

Vt recovery runs on the routed database of each level (stage ``5_4_vt``),
one corner a session. At SS alone, a cell moves from SLVT to LVT or from LVT
to RVT when every path through it keeps the level's margin and a spare that
falls from 200 to 5 ps in seven batches. Cells on paths that fall under the
margin after a batch are moved back and kept. At FF alone, an endpoint that
lost hold to the swaps and lies under the hold margin of 15 ps gets back the
cells on the nets of its shortest path and of its two ends' clock pins. The
flavours share their footprints and pins, so no wire changes. Clock tree
cells and clock gates keep their Vt.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``trk_cam``
     - ``seoul_trk``
   * - setup margin at SS
     - 20 ps
     - 40 ps
   * - reason
     - the router's extracted slack read within 6 ps of sign-off's, and
       flat timing reads paths inside a partition 4 to 6 ps worse
     - flat timing read the top's own paths up to 23 ps worse than the top
       alone, since the partitions' registers are clocked 36 ps ahead

The figures before and after are in ``runs/vt_recovery.rst``.

Release 1.1's top is laid out again and has no Vt recovery, since the stage
above stopped at its hold guard on it. Release 1.2 recovers it as a power ECO
on release 1.1's routed top, in a script and settings of its own
(``flow/vt_eco/``), so that the stage above and both releases' builds stay as
they are. Only masters change, each to the next higher flavour of the same
footprint, so cells, wires and fill stay in place. Clock tree cells, clock
gates and the synchronizers' flops are not candidates, because a slower
first stage resolves more slowly at SS. The stage reads sign-off's
parasitics of the routed top, one corner and one mode a session.

Each endpoint has a floor of its own, set by its slack before the swaps,
because a floor taken from the level's worst slack would let a path that
starts at 45 ps end near 16 ps, and flat timing reads the top's paths up to
23 ps worse than the top alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner and modes
     - Floor of each endpoint
   * - setup
     - SS, func
     - min(40 ps, starting slack) - 0.5 ps
   * - hold
     - FF, func and shift, each in a session of its own
     - min(15 ps, starting slack) - 0.5 ps

At SS, cells move in seven batches with a spare that falls from 200 to 5 ps
beyond the 40 ps margin. Where an endpoint falls under its floor, the batch's
cells on its worst path go back, then those that load its nets. At FF, an
endpoint under its floor gets back the swapped cells on its shortest path's
nets and on both ends' clock nets. Where that does not restore it, the latest
batch is undone and as much of it applied again as the endpoint allows,
halving down to one cell, and the stage goes on. The stage ends with every
endpoint read again against its floor (``make vt-floors``), and its targets
are the top's SLVT share of at most 3.0% and a standard-cell leakage per cell
at TT no higher than release 1.0's top. The figures are in
``runs/vt_release_1_2.rst``.

Multiply arrays
~~~~~~~~~~~~~~~

The multiply arrays are the twenty booth multipliers of each partition's
sampler (eleven in the warp, two in the projection, seven in the
accumulator) with the interpolator's carry-save tree, and the eight
multiply-accumulate units of the top. On the workload's power window at TT,
after Vt recovery, the arrays of one partition draw 6.98 mW, 31% of the
partition's standard-cell power and 11% of its power with the SRAMs, and
across the block 28.1 mW of 269.6 mW (10.4%). The top's units are idle in
that window, since it lies in the sampling phase, and draw only leakage and
clock pin power (0.12 mW). Sign-off's activity comes from a run without cell delays,
so it leaves glitches out. The routed netlists of one partition and of the
top, run with delays from sign-off's typical parasitics over the same window,
give each kind of partition array a glitch share of 17 to 21% of its power
(7.06 mW without glitches, 8.67 mW with), and the top's units 16 to 22%
where they work, in the pose update and the next keyframe's Jacobian rows.
The peak power with glitches is about 4.2% over sign-off's at both levels,
and the IR drop at 1.25 times that peak stays within the levels' shares and
3% stacked (``runs/glitch_power.rst``). Balancing the arrays would save at
most their 1.6 mW of glitch power per partition; a register stage at
mid-depth would cost more than it saves.

Every partition multiplier and the interpolator tree end in registers in
the final netlists. Their operands come straight from registers, except the
warp's depth and rotation products, which take the rotation and translation
through logic. Every multiply-accumulate unit registers its operands and its
product, so its multiplier is registered on both sides. Units 3 to 5 also
add the ring heads through logic, and their accumulators drive
``sums[5:3]`` out of the unit without a register.

Speed grade
-----------

Release 2.0 is a 1.2 GHz speed grade of release 1.2 for the same socket:
``core_clk`` at 833 ps at SS (0.63 V, 100 C), with every other requirement
unchanged. The uncertainty (28 ps setup, 8 ps hold), OCV, hold corner, modes,
ring and scan-shift clocks and the absolute port budgets (420, 470 and 380 ps,
the ring 5.0 ns) are release 1.1's, because the fabric's repeater flops and
their wires do not change with the clock. The function and the ports are
release 1.1's, and release 1.1's testbench runs at the new period. The sign-off
levels are ``trk_cam_1200`` and ``seoul_trk_1200``. The speed grade's RTL,
constraints, flow scripts and settings are its own, in ``grade_1200/``, so
that every file that builds releases 1.0 to 1.2 stays as it is.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason
   * - register slices on the ``cam1`` and ``cam3`` streams
     - ``seoul_trk``, ``trk_stream_slice``
     - after the top's clock tree these streams missed by up to 68 ps, since
       they arrive 420 ps after the top's register clock and climb their
       channel for about 160 ps into a partition clocked ahead of the top
   * - register slices on the ``cam0`` and ``cam2`` streams as well
     - ``seoul_trk``
     - their ready left a partition register (391 ps from the partition's
       clock pin to its port) with no top register before the pin, and the
       first routed top missed by 47.1 ps (``cam0_ready``) and 23.2 ps
       (``cam2_ready``) on the router's extraction
   * - one mask register for each camera stream, beside its pins
     - ``seoul_trk``
     - the single mask register drove ``cam0_ready`` from about 295 um away
   * - ``quiet`` held low for at least 80 ``core_clk`` cycles (64 before)
     - ``trk_cam_counters``
     - 64 cycles last 53 ns at 833 ps, shorter than one ring read of
       ``STATUS`` (six ``ring_clk`` cycles), so back-to-back reads could miss
       a sampling phase
   * - operand selects registered a cycle ahead, from each program's next
       state, one for each source that the program gives a unit
     - ``trk_operand_select``, ``trk_update``, ``trk_warp_derive``,
       ``trk_jacobian``, ``trk_config_precompute``, ``trk_mac_array``
     - the step counters, not the data, decided the operand multiplexers
       in front of the units (-364.5 ps at synthesis)
   * - each unit holds operand b as radix-4 digits and keeps its product in
       carry-save form, the carry-propagate add moving into the accumulate
       stage; operand and digit registers held twice against fan-out
     - ``trk_mac``, ``trk_mac_multiplier``, ``trk_mac_tree``,
       ``trk_prefix_adder``
     - the product, registered on both sides, was the top's worst path after
       the clock tree
   * - one-hot step chain, a 4:2 compressor for the gradient sum, the squares'
       offset as a first addend, one-hot state copies in the inverter and the
       float solver, whose operations register their operands
     - ``trk_update``, ``trk_jacobian``, ``trk_inverter``,
       ``trk_solver_float``
     - decodes and fan-out of the state registers

The partition needs no RTL change for its timing: with release 1.1's lanes it
places at +7.0 ps and reads +27.3 ps after its clock tree without SLVT. A
trial that rebuilt the divider step, the gather and interpolator registers and
the accumulator loop, with two more lane stages, placed at +8.7 ps and read
+16.2 ps after the tree, so it was not taken. The top places at +10.8 ps and
reads +14.1 ps after its tree (``runs/grade_1200_place.rst``).

Cycles inside the iteration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The iteration has 6 cycles of room (634 of 640), and every cycle added inside
it, in the lanes, the update and the channels together, counts against them.
The four cameras' warps are computed one after another on the eight
multiply-accumulate units (72 products, 9 to 10 cycles a camera), so their
stagger is compute and yields no cycles.

.. list-table::
   :header-rows: 1

   * - Where
     - Cycles added
     - Figure at 833 ps
   * - lanes
     - 0
     - ``lane_rate`` 0.9552
   * - update
     - 0
     - ``update_cycles`` 53
   * - channels and slices
     - 0
     - ``iteration_cycles`` 634

Each float operation of the inversion now takes one more cycle to register
its operands, and each addition one more to align, so the inversion of the
keyframe switch takes 3,881 cycles instead of 3,328 and a full switch about
22,450. The switch lies outside the iteration.

The slices lie on the frame load, outside the iteration, and add no cycle to
it.

Register slices
~~~~~~~~~~~~~~~

A slice is a two-entry first-in first-out register stage with full throughput.
It carries every field of its stream (``camN_data``, ``camN_frame`` and
``camN_last``, 73 bits), and none of its outputs depends combinationally on an
input. A free entry loads the input in every cycle, so that only the control
registers see ``camN_valid`` and the partition's ready. The slice adds one
cycle between the pins and the partition, and is otherwise invisible at the
ports:

* It leaves reset with the partitions' extra stage (the top's ``core_rst_q``).
  ``camN_ready`` falls at the third rising edge of ``core_clk`` at which
  ``core_rst_n`` is low and rises at the fourth at which it is high. Beats
  held in the slice when ``camN_ready`` falls are lost with the partition's
  state.
* The pin's ready is the slice's ready masked by a register that closes while
  the core enters reset, during BIST, and one cycle after the partition's own
  ready falls. A partition holding a frame therefore holds the pin, as before.
  After a frame's last beat, ``camN_ready`` falls two cycles later than in
  release 1.1, so up to three beats of the next frame
  can be taken (one in the partition's port registers, two in the slice). They
  wait there, in order, and the partition takes them when it loads its next
  frame.
* During BIST the pin is closed and the slice keeps its beats. The partition
  takes them when BIST ends and discards through the next ``cam_last``, as it
  does with the beats in its own port registers.

The record and pose ports get no slice. In release 1.2's routed top their
worst port paths have 138 ps (``rec_data``) and 234 ps (``pose_ready``) of
slack at 940 ps, which leaves about 31 and 127 ps at 833 ps.

Floorplan
~~~~~~~~~

The die (509.76 x 382.32 um), its pins and their order are release 1.2's,
read from its routed database. The partition keeps release 1.2's height of
182.52 um, which two rows and H fill, and takes its width from 53% of its
synthesized area (cells and SRAMs): 179.712 um against 178.416 um. The column
east of C2 held release 1.2's top logic at 28% of its south half, so it has
room for far wider partitions than the speed grade needs.

The wider partitions would put the west 2.3 um of the frozen ``cam3`` pins
(x = 368.8 to 375.9 um) under the south-east partition, and global routing
overflowed in the south strip at its corner. The east partitions therefore
stand so that C2 opens at the pins' west edge: C1 is 9.31 um, C2 11.99 um and
H 11.83 um, all within the 12 um limit, and the column narrows only to
129.01 um. The ``cam1`` pins (x = 178.5 to 185.6 um) lie 1.2 um under the
west partition and otherwise in C1 (179.71 to 189.02 um). A partition that
place_macro rounds east past its spot is placed a track further west.

The streams of ``cam1`` and ``cam3`` climb their channels on M5 and M7 to H
and then run west to the partitions' stream pins, as in release 1.2. The
slices of ``cam0`` and ``cam2`` are placed freely and land in the south strip
under their partitions, beside the pins. ``cam1``'s slice is placed freely and lands in the south strip under the west partition
beside its pins. ``cam3``'s slice is held in C2 in a 40 um band right above
the strip, because placed freely it spread through the strip under the
south-east partition, where ``cam2``'s stream drops to its partition, and
global routing overflowed there. Holding both slices in bands that start at
the die edge overflowed the channels' mouths instead. The stream corridors keep their M7
straps and get no via from M8.

Power grid
~~~~~~~~~~

The speed grade draws about 940/833 times release 1.2's power. Release 1.2's
top dropped 1.746% of its 1.9% share at sign-off's power, and 1.82% with the
arrays' glitches, which would scale to about 2.06%. The top's M8 and M9
straps therefore go from a 10 um to a 6 um pitch, at the same 2 um width. A
5 um pitch would leave 0.5 um between straps of that length, under the 1 um
the technology asks for. The aim is at most about 1.8% at sign-off's power,
so that the glitches stay inside the 1.9% share. The shares stay 0.5% and
1.9%, 3% stacked at 1.25 times peak, and the SRAMs keep their 2.0 and 1.4 mW.
The flow's placed estimate (every net at 20% activity) of release 1.0's top
reads 1.41% (VDD) and 1.24% (VSS) at its worst cell, and that of the speed
grade's top 0.95% and 1.20% with the denser straps (1.50% and 1.81% with
release 1.2's straps and release 1.1's RTL). Sign-off's ``ir`` of the routed
speed grade judges the aim.

Size
~~~~

The planned sizes, as corrected at release 1.0's RTL freeze, are 39,000
cells for the partition and 41,000 for the top's own logic. Sign-off's ceiling
for the speed grade is twice that, and the project's own check keeps 1.5
times (58,500 and 61,500). Synthesized at 833 ps, the partition has 40,678
cells (release 1.0: 38,911) and the top 46,646 (release 1.1: 41,732), of
which about 2,000 are the four slices and about 1,700 the restructured
arithmetic. The redundant core-domain copy of the configuration stays, since
both levels are far inside their ceilings.

RTL freeze
~~~~~~~~~~

The speed grade's RTL is frozen at commit ``e7df680``, whose layout reads
+14.7 ps (partition) and +14.1 ps (top) of setup at SS after the clock trees
with propagated clocks. Synthesized at 833 ps, the partition has 40,678 cells
and the top 46,629 of its own (against the routed partition's views). The
partition's outline is 179.712 x 182.52 um, from 53% of its synthesized area.
A later change to the speed grade's RTL needs a reason from a report, a
review or a failing test.
