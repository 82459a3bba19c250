import argparse
import ast
import math
import sys
import time

import numpy

from model import gen_cases
from model import scene
from model import trk_model as tm

ITERATIONS = 4
FRAMES = 300
REPORT_FRAMES = (1, 10, 30, 100, 300)
SCALE_BOUND = 1e-3
ANGLE_BOUND = 0.1

# rig motion of one pool frame of the bench, in degrees and metres
BENCH_STEP = dict(yaw=0.5, pitch=-0.3, roll=0.1, translation=(0.004, -0.001, 0.003))

# the rig swings to this many bench steps either side of the keyframe and back, so that
# the keyframe stays in view for any number of frames at the bench's own speed
SWING = 12

SWEEP = (1, 2, 3, 4, 6)
SWEEP_FRAMES = 8


def bench_pose(position):
    """Rig pose after a signed number of bench steps from the keyframe."""
    step = BENCH_STEP
    return scene.pose(yaw=step["yaw"] * position, pitch=step["pitch"] * position,
                      roll=step["roll"] * position,
                      translation=[value * position for value in step["translation"]])


def fold(position, swing):
    """Triangle wave through 0, swing, 0, -swing, 0 of an unbounded position."""
    phase = position % (4 * swing)
    if phase <= swing:
        return phase
    if phase <= 3 * swing:
        return 2 * swing - phase
    return phase - 4 * swing


def path(frames, speed):
    """Positions, in bench steps, of the frames of a swinging motion at speed steps a frame."""
    return [fold(speed * frame, SWING) for frame in range(1, frames + 1)]


# closed loop in the model

def track(positions, iterations=ITERATIONS, renormalize=False):
    """Track rendered frames against one keyframe at the identity; deltas and poses by frame."""
    driver = gen_cases.Driver("drift", gen_cases.Pool())
    driver.configure(**dict(gen_cases.STANDARD, iterations=iterations))
    keyframe = gen_cases.Keyframe(gen_cases.BASE, gen_cases.BASE, 0x10, [tm.MAX_RECORDS] * 4, 100)
    driver.control(1)
    driver.send_keyframe(driver.add_keyframe(keyframe))
    header = tm.pose_from_header(scene.header_pose(gen_cases.BASE))

    tracker = driver.tracker
    deltas, poses, errors, counts = [], [], [], []
    for number, position in enumerate(positions, start=1):
        truth = bench_pose(position)
        schedule = {}
        for camera in range(4):
            level0, level1 = scene.render(camera, truth)
            beats = tm.beats_from_maps(level0, level1)
            schedule[camera] = [[(data, index == len(beats) - 1, number & 0xFF)
                                 for index, data in enumerate(beats)]]
        mark = len(tracker.trace)
        driver.frames(schedule)
        lines = [line for line in tracker.trace[mark:] if " delta " in line]
        if len(lines) != iterations:
            raise RuntimeError(f"frame {number}: {len(lines)} iterations in the trace")
        deltas.append([ast.literal_eval(line.split(" delta ")[1]) for line in lines])

        # control run only: the rotation is replaced by its nearest rotation after each frame
        if renormalize:
            left, _, right = numpy.linalg.svd(numpy.array(tracker.rotation, dtype=float))
            tracker.rotation = [[round(value * 2 ** 16) for value in row] for row in left @ right]
        poses.append(([row[:] for row in tracker.rotation], tracker.translation[:]))
        word = tracker.poses[-1][1]
        errors.append(scene.pose_error(word, truth))
        counts.append(tracker.count)
    return dict(header=header, deltas=deltas, poses=poses, errors=errors, counts=counts)


# three compositions of one delta list

def cross(vector):
    return numpy.array([[0.0, -vector[2], vector[1]],
                        [vector[2], 0.0, -vector[0]],
                        [-vector[1], vector[0], 0.0]])


def exponential(w, v):
    """Rotation and translation of exp(-delta) for delta = (v, w)."""
    skew = cross(-w)
    angle = float(numpy.linalg.norm(w))
    if angle < 1e-12:
        return numpy.eye(3) + skew, -v
    first = math.sin(angle) / angle
    second = (1 - math.cos(angle)) / angle ** 2
    third = (angle - math.sin(angle)) / angle ** 3
    rotation = numpy.eye(3) + first * skew + second * skew @ skew
    left = numpy.eye(3) + second * skew + third * skew @ skew
    return rotation, left @ -v


def departure(rotation):
    """Largest element of R^T R - I, largest |singular value - 1| and determinant."""
    gram = numpy.abs(rotation.T @ rotation - numpy.eye(3)).max()
    singular = numpy.linalg.svd(rotation, compute_uv=False)
    return float(gram), float(numpy.abs(singular - 1).max()), float(numpy.linalg.det(rotation))


def angle_between(exact, rotation):
    """Angle in degrees from an exact rotation to the nearest rotation of a matrix."""
    left, _, right = numpy.linalg.svd(rotation)
    nearest = left @ right
    relative = exact.T @ nearest
    skew = numpy.array([relative[2, 1] - relative[1, 2], relative[0, 2] - relative[2, 0],
                        relative[1, 0] - relative[0, 1]])
    return math.degrees(math.atan2(numpy.linalg.norm(skew) / 2, (numpy.trace(relative) - 1) / 2))


def replay(header, deltas, poses=None):
    """Fixed-point, float first-order and exact compositions of the deltas, measured each frame."""
    rotation, translation = [row[:] for row in header[0]], header[1][:]
    first_rotation = numpy.array(rotation, dtype=float) / 2 ** 16
    first_translation = numpy.array(translation, dtype=float) / 2 ** 14
    exact_rotation, exact_translation = first_rotation.copy(), first_translation.copy()
    travelled = 0.0
    rows = []
    for frame, frame_deltas in enumerate(deltas, start=1):
        for delta in frame_deltas:
            v = numpy.array(delta[0:3], dtype=float) / 2 ** 14
            w = numpy.array(delta[3:6], dtype=float) / 2 ** 16
            rotation, translation = tm.compose(rotation, translation, delta)

            first_translation = first_translation - first_rotation @ v
            first_rotation = first_rotation @ (numpy.eye(3) - cross(w))

            step_rotation, step_translation = exponential(w, v)
            exact_translation = exact_translation + exact_rotation @ step_translation
            exact_rotation = exact_rotation @ step_rotation
            travelled += float(numpy.linalg.norm(step_translation))

        if poses is not None and (rotation, translation) != tuple(poses[frame - 1]):
            raise RuntimeError(f"frame {frame}: replayed pose differs from the tracker's")

        fixed_rotation = numpy.array(rotation, dtype=float) / 2 ** 16
        fixed_translation = numpy.array(translation, dtype=float) / 2 ** 14
        gram, scale, determinant = departure(fixed_rotation)
        _, first_scale, _ = departure(first_rotation)
        error = float(numpy.linalg.norm(fixed_translation - exact_translation))
        rows.append(dict(
            frame=frame, gram=gram, scale=scale, det=determinant,
            angle=angle_between(exact_rotation, fixed_rotation),
            millimetres=error * 1000, share=error / travelled if travelled else 0.0,
            travelled=travelled * 1000,
            first_scale=first_scale,
            first_angle=angle_between(exact_rotation, first_rotation),
            first_millimetres=float(numpy.linalg.norm(first_translation - exact_translation)) * 1000,
            rounding_scale=departure(fixed_rotation @ numpy.linalg.inv(first_rotation))[1],
            rounding_angle=angle_between(first_rotation, fixed_rotation)))
    return rows


# motion figures

def frame_motion(positions):
    """Mean rotation in degrees and translation in mm between consecutive frames of a path."""
    angles, distances = [], []
    previous = bench_pose(0)
    for position in positions:
        current = bench_pose(position)
        step = scene.relative_pose(current, previous)
        rotation = numpy.array(step[0])
        angles.append(math.degrees(math.acos(min(1.0, (numpy.trace(rotation) - 1) / 2))))
        distances.append(1000 * float(numpy.linalg.norm(step[1])))
        previous = current
    return sum(angles) / len(angles), sum(distances) / len(distances)


def largest_speed():
    """Largest multiple of the bench's speed that the model still tracks within 0.1 degree."""
    results = []
    for speed in SWEEP:
        run = track(path(SWEEP_FRAMES, speed))
        worst = max(angle for angle, _ in run["errors"])
        results.append((speed, worst, max(distance for _, distance in run["errors"]),
                        min(run["counts"])))
    tracked = [speed for speed, worst, _, _ in results if worst < ANGLE_BOUND]
    return (max(tracked) if tracked else None), results


def frames_to_bound(rows, key, bound):
    """First frame at which a figure reaches a bound, else a linear extrapolation from the last third."""
    for row in rows:
        if row[key] >= bound:
            return row["frame"], False
    start = rows[len(rows) // 3]
    end = rows[-1]
    slope = (end[key] - start[key]) / (end["frame"] - start["frame"])
    if slope <= 0:
        return None, True
    return end["frame"] + (bound - end[key]) / slope, True


# report

def table(name, rows, run):
    wanted = [row for row in rows if row["frame"] in REPORT_FRAMES]
    print(f"\n{name}")
    print(f"{'frame':>5} {'|RtR-I|':>9} {'scale':>9} {'det-1':>10} {'rot deg':>8} "
          f"{'t mm':>7} {'t share':>8} {'1st scale':>9} {'rnd scale':>9} {'1st deg':>8} "
          f"{'rnd deg':>8} {'track deg':>9} {'track mm':>8}")
    for row in wanted:
        angle, distance = run["errors"][row["frame"] - 1]
        print(f"{row['frame']:5d} {row['gram']:9.2e} {row['scale']:9.2e} {row['det'] - 1:10.2e} "
              f"{row['angle']:8.4f} {row['millimetres']:7.3f} {row['share']:8.1e} "
              f"{row['first_scale']:9.2e} {row['rounding_scale']:9.2e} {row['first_angle']:8.5f} "
              f"{row['rounding_angle']:8.4f} {angle:9.4f} {distance:8.3f}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.drift")
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--iterations", type=int, default=ITERATIONS)
    parser.add_argument("--speed", type=int, help="skip the sweep and run this multiple only")
    parser.add_argument("--renormalize", action="store_true",
                        help="with --speed, track with the rotation renormalized after each frame")
    arguments = parser.parse_args(argv)
    began = time.time()

    if arguments.renormalize:
        if arguments.speed is None:
            parser.error("--renormalize needs --speed")
        run = track(path(arguments.frames, arguments.speed), arguments.iterations, True)
        print(f"{arguments.speed} x bench, rotation renormalized after each frame")
        print(f"{'frame':>5} {'track deg':>9} {'track mm':>8}")
        for frame in REPORT_FRAMES:
            if frame <= arguments.frames:
                angle, distance = run["errors"][frame - 1]
                print(f"{frame:5d} {angle:9.4f} {distance:8.3f}")
        return 0

    if arguments.speed is None:
        speed, results = largest_speed()
        print(f"sweep over {SWEEP_FRAMES} frames, worst tracking error against the scene:")
        for multiple, worst, distance, count in results:
            print(f"  {multiple} x bench: {worst:.3f} deg {distance:.2f} mm, "
                  f"fewest valid pixels {count}")
        if speed is None:
            raise RuntimeError("the model does not track even the bench's motion")
        speeds = [1] if speed == 1 else [1, speed]
    else:
        speeds = [arguments.speed]

    failed = False
    for multiple in speeds:
        positions = path(arguments.frames, multiple)
        degrees, millimetres = frame_motion(positions)
        run = track(positions, arguments.iterations)
        rows = replay(run["header"], run["deltas"], run["poses"])
        table(f"{multiple} x bench: {degrees:.3f} deg and {millimetres:.2f} mm a frame, "
              f"{arguments.iterations} iterations, {arguments.frames} frames", rows, run)
        frame, extrapolated = frames_to_bound(rows, "scale", SCALE_BOUND)
        how = "extrapolated" if extrapolated else "reached"
        print(f"scale error reaches {SCALE_BOUND:.1%} at frame "
              f"{'never' if frame is None else f'{frame:.0f}'} ({how})")
        frame, extrapolated = frames_to_bound(rows, "angle", ANGLE_BOUND)
        how = "extrapolated" if extrapolated else "reached"
        print(f"rotation error reaches {ANGLE_BOUND} deg at frame "
              f"{'never' if frame is None else f'{frame:.0f}'} ({how})")
        crossing = next((number for number, (angle, _) in enumerate(run["errors"], start=1)
                         if angle >= ANGLE_BOUND), None)
        print(f"tracking error against the scene reaches {ANGLE_BOUND} deg at frame "
              f"{'never' if crossing is None else crossing}")
        if any(not numpy.isfinite(row["scale"]) for row in rows):
            failed = True

    print(f"\nran in {time.time() - began:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
