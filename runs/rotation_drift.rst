Rotation drift of the pose update
=================================

The update composes ``T exp(-delta)`` into the rig pose to first order and
never re-orthonormalizes the rotation. The specification claimed that the
scale grows by about ``|w|^2`` an iteration and stays below 0.1% over a
keyframe. The model shows that it does not, so the drift is a known weakness
of the design, and software must bound it by sending keyframes often enough.

Method
------

.. code-block:: text

   python3 -m model.drift                          # sweep, then 1x and 4x, 300 frames (about 2 minutes)
   python3 -m model.drift --speed 1 --renormalize  # control run, rotation renormalized each frame
   python3 -m model.drift --speed 0 --frames 60    # head at rest

The script tracks 300 rendered frames of the synthetic scene against one
keyframe at the identity (512 records a camera, ``ITERATIONS`` = 4 as in the
workload run, the other registers as in the test cases). The deltas are the
ones that the model's own update produced in that closed loop. The rig moves
by the testbench's pool step a frame (0.5 degrees of yaw, -0.3 of pitch, 0.1
of roll and (4, -1, 3) mm) and swings back and forth within 12 steps of the
keyframe, so that the keyframe stays in view for any number of frames. Every
frame has the same speed, and turning back changes neither the first-order
term nor the rounding, which do not depend on the sign of ``w``.

The deltas are then composed three ways from the header pose: with the
model's ``compose`` (checked equal to the tracker's pose at every frame), with
the same first-order formula in floating point, and exactly with the SE(3)
exponential (Rodrigues for the rotation). The difference between the first
two is the rounding part, and between the last two the first-order part. The
rotation error is the angle from the exact rotation to the nearest rotation
of ``R``. Scale is the largest ``|singular value - 1|`` of ``R``. The tracking
error is the output pose against the scene's true pose, which is what the
drift costs in closed loop.

Neither the requirements nor the specification give a head rate or a frame
rate. The update saturates at 2 rad and 8 m per component and iteration,
where a first-order step is meaningless, so the largest motion is bounded by
the tracker's convergence instead. Over an 8-frame sweep the model tracks
4 times the testbench's step within 0.1 degree and fails at 6 times:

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

Results
-------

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

The scale error grows linearly with the frames tracked, by about 5e-5 a frame
at the testbench's motion and 3.8e-4 at four times it. It crosses 0.1% at
frame 17 and frame 3. The first-order part follows ``|w|^2 / 2`` an iteration
(5.3e-5 for one frame's step of 0.0103 rad), half the claimed figure per
iteration but without the claimed bound. The rounding part comes from the
floor of the shift, about half an LSB (2^-17) on every element at every
non-zero update, up to 3 x 2^-17 of scale a step. It lies in other directions
than the first-order stretch, so the two parts do not simply add. A skew
update cannot take a symmetric error out of ``R``, so the tracker never
corrects either part.

The rotation angle itself barely drifts (0.011 and 0.031 degrees at 300
frames),
and the open-loop translation error is mostly rounding as well (the floor of
half an LSB of s18.14, 31 um a component and iteration). At 30 frames of the
testbench's motion the first-order part of the translation error is 0.57 mm
of the 5.79 mm. The tracker observes angle and translation in the image, so
these open-loop errors are not what the output shows. The stretch is the
error that stays, and the tracking error grows with it to 0.1 degrees at
frame 69 at the testbench's motion and at frame 26 at four times it.

The control run with the same motion and the rotation replaced by its nearest
rotation after each frame keeps the tracking error at 0.021, 0.020, 0.024,
0.023 and 0.026 degrees at frames 1, 10, 30, 100 and 300, so the growth above
is the drift and not the motion. With the head at rest the deltas reach zero
after the first frames and the scale error stops at 1.9e-4.

Keyframe rule
-------------

The bound is 0.1% of scale. A stretch of ``e`` turns a ray by up to ``e`` rad,
so 0.1% is 0.057 degrees, about three times the model's own tracking error at
the testbench (0.02 degrees) and below 0.1 degrees. Past it the drift
dominates the tracking error, as the tracking columns show.

A keyframe must be sent at least every 16 frames at the testbench's motion and
every 2 frames at 2.4 degrees a frame. Between these, the sum of the squared
frame rotations since the keyframe, in degrees, must stay below 5.6
(16 x 0.592^2). That rule holds the measured scale below 0.1% at both
motions and is conservative at the larger one, where the first iteration
takes only part of the step. The requirements give no frame rate, so the rule
is stated in frames.

Not measured
------------

- Other ``ITERATIONS`` values. The rounding part grows with the number of
  non-zero updates a frame, so 15 iterations can drift faster than 4.
- Sensor noise. The rendered scene is noise free, so a head at rest gives zero
  deltas. A real camera keeps the deltas a few LSB from zero, and each such
  update still adds rounding.
- Motions other than the testbench's direction scaled, or a keyframe pose
  other than the identity.
- The RTL. The model is bit exact with it at the test cases, but the 300-frame
  runs were not simulated.
- A fix. Re-orthonormalizing ``R`` or rounding to nearest in ``compose`` would
  change the RTL, which this run leaves as it is.
