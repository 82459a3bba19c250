Rotation drift of the pose update
=================================

Release 1.0 composes each update ``T exp(-delta)`` into the rig pose to first
order, rounds by the floor of the shift and never re-orthonormalizes the
rotation. The model shows that ``R`` then stretches with every frame tracked
against one keyframe, by 1.5% after 300 frames at the testbench's motion, and
that the tracking error grows with the stretch. Release 1.0 therefore needs a
keyframe rule.

Release 1.1 composes to second order and re-orthonormalizes ``R`` in the same
product, ``R (I + E - W + W^2 / 2)`` with ``E = (I - R^T R) / 2`` and
``t - R (v - w x v / 2)``, every result rounded to nearest (``doc/spec.rst``,
Update). Its targets are ``max |R^T R - I|`` at most 1e-4 at every frame, and
a worst tracking error over frames 253 to 300 at most twice the worst over
frames 1 to 48, in rotation and in translation. Both are met at the
testbench's motion and at four times it.

Method
------

.. code-block:: text

   python3 -m model.drift                          # both releases, 1x and 4x, 300 frames (68 s, 4 jobs)
   python3 -m model.drift --release 1.0            # release 1.0 held to the targets, exits 1
   python3 -m model.drift --sweep                  # largest motion tracked, both releases
   python3 -m model.drift --speed 1 --renormalize  # release 1.0 control run

The script tracks 300 rendered frames of the synthetic scene against one
keyframe at the identity (512 records a camera, ``ITERATIONS`` = 4 as in the
workload run, the other registers as in the test cases). The rig moves by the
testbench's pool step a frame (0.5 degrees of yaw, -0.3 of pitch, 0.1 of roll
and (4, -1, 3) mm) or four times it, and swings back and forth within 12 steps
of the keyframe, so that the keyframe stays in view for any number of frames.

Each release runs its own closed loop. Its deltas are then composed again
from the header pose with the release's ``compose`` (checked equal to the
tracker's pose at every frame) and exactly with the SE(3) exponential. The
open-loop rotation error is the angle from the exact rotation to the nearest
rotation of ``R``, and the open-loop translation error the distance between
the two translations. The tracking error is the output pose against the
scene's true pose, which is what the drift costs in closed loop. The script
exits non-zero when the release held to the targets misses one, or when the
run has fewer than 96 frames and the two windows cannot be compared.

The release 1.0 tables under Release 1.0 were made at release 1.0 (commit
``a2141d5``) by that release's ``python3 -m model.drift``. Today's script
prints the same figures for release 1.0 in the columns that both have.

Results
-------

From ``python3 -m model.drift``. Testbench motion, 0.592 degrees and 5.11 mm a
frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - ``max |R^T R - I|``, 1.0
     - ``max |R^T R - I|``, 1.1
     - Open-loop rotation (degrees), 1.0
     - Open-loop rotation (degrees), 1.1
     - Open-loop translation (mm), 1.0
     - Open-loop translation (mm), 1.1
     - Tracking error (degrees, mm), 1.0
     - Tracking error (degrees, mm), 1.1
   * - 1
     - 8.5e-5
     - 1.3e-5
     - 0.0010
     - 0.0001
     - 0.10
     - 0.03
     - 0.0214, 0.315
     - 0.0231, 0.315
   * - 10
     - 7.9e-4
     - 1.0e-5
     - 0.0085
     - 0.0010
     - 1.93
     - 0.14
     - 0.0197, 0.847
     - 0.0221, 0.526
   * - 30
     - 2.1e-3
     - 1.2e-5
     - 0.0078
     - 0.0018
     - 5.79
     - 0.15
     - 0.0495, 1.457
     - 0.0250, 0.397
   * - 100
     - 7.4e-3
     - 9.1e-6
     - 0.0115
     - 0.0039
     - 20.11
     - 0.32
     - 0.1423, 4.654
     - 0.0225, 0.594
   * - 300
     - 2.3e-2
     - 1.4e-5
     - 0.0109
     - 0.0133
     - 63.03
     - 1.07
     - 0.4497, 14.052
     - 0.0260, 0.337

Four times the testbench's motion, 2.366 degrees and 20.43 mm a frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - ``max |R^T R - I|``, 1.0
     - ``max |R^T R - I|``, 1.1
     - Open-loop rotation (degrees), 1.0
     - Open-loop rotation (degrees), 1.1
     - Open-loop translation (mm), 1.0
     - Open-loop translation (mm), 1.1
     - Tracking error (degrees, mm), 1.0
     - Tracking error (degrees, mm), 1.1
   * - 1
     - 7.1e-4
     - 7.9e-6
     - 0.0007
     - 0.0003
     - 0.20
     - 0.06
     - 0.0229, 0.598
     - 0.0211, 0.358
   * - 10
     - 6.9e-3
     - 1.2e-5
     - 0.0022
     - 0.0021
     - 2.81
     - 0.11
     - 0.0387, 0.919
     - 0.0213, 0.310
   * - 30
     - 2.0e-2
     - 1.8e-7
     - 0.0022
     - 0.0049
     - 8.10
     - 0.45
     - 0.1174, 2.652
     - 0.0249, 0.488
   * - 100
     - 6.7e-2
     - 1.0e-5
     - 0.0129
     - 0.0169
     - 25.07
     - 1.42
     - 0.4094, 7.106
     - 0.0135, 0.894
   * - 300
     - 2.1e-1
     - 1.5e-5
     - 0.0307
     - 0.0520
     - 76.78
     - 4.31
     - 1.2235, 19.594
     - 0.0180, 0.244

Against the targets:

.. list-table::
   :header-rows: 1

   * - Target
     - 1.0 at 1x
     - 1.0 at 4x
     - 1.1 at 1x
     - 1.1 at 4x
   * - ``max |R^T R - I|`` over 300 frames, at most 1e-4
     - 2.3e-2
     - 2.1e-1
     - 1.6e-5 (frame 33)
     - 1.5e-5 (frame 12)
   * - worst rotation tracking error, frames 253 to 300 against frames 1 to
       48, at most twice
     - 0.450 against 0.069 degrees
     - 1.293 against 0.186 degrees
     - 0.026 against 0.026 degrees
     - 0.040 against 0.040 degrees
   * - worst translation tracking error, the same windows
     - 14.18 against 2.30 mm
     - 21.86 against 4.14 mm
     - 0.59 against 0.59 mm
     - 1.17 against 1.17 mm

``python3 -m model.drift --release 1.0`` holds release 1.0 to the same
targets and exits 1:

.. code-block:: text

   release 1.0, 1 x bench: max |R^T R - I| 2.31e-2 (frame 300), worst tracking error frames 1 to 48 0.0685 deg 2.303 mm, frames 253 to 300 0.4497 deg 14.181 mm, fewest valid pixels 1864
     MISS: max |R^T R - I| is 2.31e-2 at frame 300, above 1e-4
     MISS: worst rotation tracking error over frames 253 to 300 is 0.450 deg, above 2 times 0.069 deg over frames 1 to 48
     MISS: worst translation tracking error over frames 253 to 300 is 14.181 mm, above 2 times 2.303 mm over frames 1 to 48
   ...
   release 1.0 misses its drift targets

With release 1.1 the departure from a rotation stays at the rounding of
``R``, 1.6e-5 at most, below the specification's bound of 3.5e-5. The closed
loop settles into the period of the swing, and the tracking error of the last
48 frames repeats that of the first 48 exactly at both speeds. Rounding to
nearest takes out the floor's bias, and the second-order translation step the
``w x v / 2`` part, so the open-loop translation error after 300 frames falls
from 63.0 to 1.07 mm at the testbench's motion and from 76.8 to 4.31 mm at
four times it.

The open-loop rotation error of release 1.1 still grows slowly, to 0.013
degrees at the testbench's motion and 0.052 degrees at four times it after
300 frames, against 0.011 and 0.031 degrees in release 1.0. The swing repeats
every 48 frames (12 at four times the speed), so the pose and the rounding of
each element of ``R`` repeat as well, and the small skew part of that rounding
adds up on every swing instead of averaging out. The same deltas composed to
second order in floating point stay within 0.0002 and 0.0008 degrees, so the
growth is rounding and not truncation. The tracker sees this error in the
image and removes it, as the tracking columns show. With camera noise the
rounding would not repeat from swing to swing.

The sweep over 8 frames tracks four times the testbench's motion within 0.1
degree in both releases (0.038 degrees and 1.17 mm in release 1.1) and fails
at six times (0.138 degrees and 5.41 mm), so the largest motion tracked is
unchanged.

Release 1.0
-----------

These tables and figures come from release 1.0's script (made by
``python3 -m model.drift`` at commit ``a2141d5``), whose sweep found the same
largest motion:

.. list-table::
   :header-rows: 1

   * - Speed
     - Worst tracking error
     - Fewest valid pixels
   * - 1x (0.59 degrees, 5.1 mm a frame)
     - 0.023 degrees, 0.71 mm
     - 1,970
   * - 2x
     - 0.028 degrees, 0.72 mm
     - 1,871
   * - 3x
     - 0.037 degrees, 0.84 mm
     - 1,871
   * - 4x (2.37 degrees, 20.4 mm a frame)
     - 0.043 degrees, 1.25 mm
     - 1,872
   * - 6x
     - 0.147 degrees, 5.56 mm
     - 1,895

Testbench motion, 0.592 degrees and 5.11 mm a frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - max ``|R^T R - I|``
     - Scale
     - ``det - 1``
     - Rotation error (degrees)
     - Translation error (mm, share of path)
     - First-order scale
     - Rounding scale
     - Tracking error (degrees, mm)
   * - 1
     - 8.5e-5
     - 7.7e-5
     - 6.9e-5
     - 0.0010
     - 0.10 (2.0%)
     - 5.7e-5
     - 6.0e-5
     - 0.021, 0.32
   * - 10
     - 7.9e-4
     - 6.6e-4
     - 1.9e-4
     - 0.0085
     - 1.93 (3.4%)
     - 5.2e-4
     - 9.5e-4
     - 0.020, 0.85
   * - 30
     - 2.1e-3
     - 1.6e-3
     - 4.1e-4
     - 0.0078
     - 5.79 (3.3%)
     - 1.5e-3
     - 2.7e-3
     - 0.050, 1.46
   * - 100
     - 7.4e-3
     - 5.0e-3
     - 8.3e-4
     - 0.0115
     - 20.1 (3.5%)
     - 5.0e-3
     - 9.1e-3
     - 0.142, 4.65
   * - 300
     - 2.3e-2
     - 1.5e-2
     - 2.2e-3
     - 0.0109
     - 63.0 (3.6%)
     - 1.5e-2
     - 2.7e-2
     - 0.450, 14.1

Largest tracked motion, 2.366 degrees and 20.43 mm a frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - max ``|R^T R - I|``
     - Scale
     - ``det - 1``
     - Rotation error (degrees)
     - Translation error (mm, share of path)
     - First-order scale
     - Rounding scale
     - Tracking error (degrees, mm)
   * - 1
     - 7.1e-4
     - 3.9e-4
     - 7.2e-4
     - 0.0007
     - 0.20 (0.9%)
     - 3.9e-4
     - 6.4e-5
     - 0.023, 0.60
   * - 10
     - 6.9e-3
     - 3.8e-3
     - 6.8e-3
     - 0.0022
     - 2.81 (1.2%)
     - 3.8e-3
     - 8.7e-4
     - 0.039, 0.92
   * - 30
     - 2.0e-2
     - 1.2e-2
     - 2.1e-2
     - 0.0022
     - 8.10 (1.2%)
     - 1.2e-2
     - 2.7e-3
     - 0.117, 2.65
   * - 100
     - 6.7e-2
     - 3.9e-2
     - 6.9e-2
     - 0.0129
     - 25.1 (1.1%)
     - 3.9e-2
     - 8.8e-3
     - 0.409, 7.11
   * - 300
     - 2.1e-1
     - 1.1e-1
     - 2.1e-1
     - 0.0307
     - 76.8 (1.1%)
     - 1.1e-1
     - 2.6e-2
     - 1.224, 19.6

Scale is the largest ``|singular value - 1|`` of ``R``. The first-order and
rounding columns split the error by composing the same deltas to first order
in floating point. The scale error grows linearly with the frames tracked,
by about 5e-5 a frame at the testbench's motion and 3.8e-4 at four times it,
and crosses 0.1% at frame 17 and frame 3. The first-order part follows
``|w|^2 / 2`` an iteration (5.3e-5 for one frame's step of 0.0103 rad). The
rounding part comes from the floor of the shift, about half an LSB (2^-17) on
every element at every non-zero update. A skew update cannot take a
symmetric error out of ``R``, so the tracker never corrects either part, and
the tracking error reaches 0.1 degrees at frame 69 at the testbench's motion
and at frame 26 at four times it.

The control run with the same motion and the rotation replaced by its nearest
rotation after each frame keeps the tracking error at 0.021, 0.020, 0.024,
0.023 and 0.026 degrees at frames 1, 10, 30, 100 and 300, so the growth is the
drift and not the motion. With the head at rest the deltas reach zero after
the first frames and the scale error stops at 1.9e-4.

Keyframe rule
-------------

Release 1.1 needs no keyframe interval against drift. Held for 300 frames at
up to 2.4 degrees a frame, one keyframe gives the same tracking error as in
its first frames, so a new keyframe is sent when the view has moved away from
the current one (``doc/integration.rst``, Keyframe interval).

Release 1.0 keeps its rule. Its stretch turns a ray by up to its own size, so
the bound of 0.1% of scale is 0.057 degrees, about three times the model's
tracking error at the testbench's motion. A keyframe must be sent at least
every 16 frames at the testbench's motion and every 2 frames at 2.4 degrees a
frame. Between these, the sum of the squared frame rotations since the
keyframe, in degrees, must stay below 5.6 (16 x 0.592^2).

Not measured
------------

- Other ``ITERATIONS`` values. Release 1.1 rounds at every update but removes
  the departure at the next one, so more iterations should not add up, but
  only 4 were run.
- Camera noise. The rendered scene is noise free.
- Motions other than the testbench's direction scaled, or a keyframe pose
  other than the identity.
- The RTL over 300 frames. The patched RTL matches the model bit for bit in
  all 11 runs of the top testbench with release 1.1's cases and in the
  arithmetic unit benches, which include saturated steps and 8 updates of a
  few degrees, but the 300-frame runs were made in the model only.
