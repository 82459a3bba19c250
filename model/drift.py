import argparse
import ast
import concurrent.futures
import csv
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
SPEEDS = (1, 4)
SCALE_BOUND = 1e-3
ANGLE_BOUND = 0.1

# targets of release 1.1: orthogonality at every frame, and no growth of the tracking error
# between the first and the last 48 frames (one swing period at the bench's speed)
GRAM_BOUND = 1e-4
WINDOW = 48
GROWTH_BOUND = 2.0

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


# one closed-loop run of a release and its targets

def measure(release, speed, frames, iterations):
    """Closed-loop run and open-loop replay of one release at a multiple of the bench's speed."""
    positions = path(frames, speed)
    with tm.release(release):
        run = track(positions, iterations)
        rows = replay(run["header"], run["deltas"], run["poses"])
    for row, (angle, distance) in zip(rows, run["errors"]):
        row.update(track_angle=angle, track_mm=distance)
    degrees, millimetres = frame_motion(positions)
    return dict(release=release, speed=speed, degrees=degrees, millimetres=millimetres, rows=rows,
                fewest=min(run["counts"]))


def misses(result):
    """Targets of release 1.1 that a run misses, as sentences."""
    rows = result["rows"]
    found = []
    worst = max(rows, key=lambda row: row["gram"])
    if worst["gram"] > GRAM_BOUND:
        found.append(f"max |R^T R - I| is {worst['gram']:.2e} at frame {worst['frame']}, "
                     f"above {GRAM_BOUND:.0e}")
    if len(rows) < 2 * WINDOW:
        found.append(f"{len(rows)} frames are too few to compare the first and last {WINDOW}")
        return found
    for key, name, unit in (("track_angle", "rotation", "deg"), ("track_mm", "translation", "mm")):
        early = max(row[key] for row in rows[:WINDOW])
        late = max(row[key] for row in rows[-WINDOW:])
        if late > GROWTH_BOUND * early:
            found.append(f"worst {name} tracking error over frames {rows[-WINDOW]['frame']} to "
                         f"{rows[-1]['frame']} is {late:.3f} {unit}, above {GROWTH_BOUND:g} times "
                         f"{early:.3f} {unit} over frames 1 to {WINDOW}")
    return found


# report

def summary(result):
    rows = result["rows"]
    worst = max(rows, key=lambda row: row["gram"])
    early = rows[:WINDOW]
    late = rows[-WINDOW:]
    return (f"release {result['release']}, {result['speed']} x bench: max |R^T R - I| "
            f"{worst['gram']:.2e} (frame {worst['frame']}), worst tracking error frames 1 to "
            f"{early[-1]['frame']} {max(row['track_angle'] for row in early):.4f} deg "
            f"{max(row['track_mm'] for row in early):.3f} mm, frames {late[0]['frame']} to "
            f"{late[-1]['frame']} {max(row['track_angle'] for row in late):.4f} deg "
            f"{max(row['track_mm'] for row in late):.3f} mm, fewest valid pixels "
            f"{result['fewest']}")


def table(speed, results):
    """Figures of every release at one speed, side by side at the report frames."""
    first = results[0]
    print(f"\n{speed} x bench: {first['degrees']:.3f} deg and {first['millimetres']:.2f} mm a "
          f"frame, {len(first['rows'])} frames")
    header = f"{'frame':>5}"
    for result in results:
        name = result["release"]
        header += (f" | {name + ' |RtR-I|':>12} {'rot deg':>7} {'t mm':>7} {'track deg':>9} "
                   f"{'track mm':>8}")
    print(header)
    for frame in REPORT_FRAMES:
        if frame > len(first["rows"]):
            continue
        line = f"{frame:5d}"
        for result in results:
            row = result["rows"][frame - 1]
            line += (f" | {row['gram']:12.2e} {row['angle']:7.4f} {row['millimetres']:7.2f} "
                     f"{row['track_angle']:9.4f} {row['track_mm']:8.3f}")
        print(line)


def write_table(path_name, results):
    """Every frame of every run as CSV."""
    keys = ("gram", "scale", "det", "angle", "millimetres", "track_angle", "track_mm")
    with open(path_name, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("release", "speed", "frame") + keys)
        for result in results:
            for row in result["rows"]:
                writer.writerow([result["release"], result["speed"], row["frame"]]
                                + [f"{row[key]:.6g}" for key in keys])


def control(arguments):
    """Release 1.0 with the rotation replaced by its nearest rotation after each frame."""
    run = track(path(arguments.frames, arguments.speed[0]), arguments.iterations, True)
    print(f"{arguments.speed[0]} x bench, rotation renormalized after each frame")
    print(f"{'frame':>5} {'track deg':>9} {'track mm':>8}")
    for frame in REPORT_FRAMES:
        if frame <= arguments.frames:
            angle, distance = run["errors"][frame - 1]
            print(f"{frame:5d} {angle:9.4f} {distance:8.3f}")
    return 0


def sweep(releases):
    for name in releases:
        with tm.release(name):
            speed, results = largest_speed()
        print(f"release {name}, sweep over {SWEEP_FRAMES} frames, worst tracking error:")
        for multiple, worst, distance, count in results:
            print(f"  {multiple} x bench: {worst:.3f} deg {distance:.2f} mm, "
                  f"fewest valid pixels {count}")
        print(f"  largest speed tracked within {ANGLE_BOUND} deg: {speed} x bench")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.drift")
    parser.add_argument("--release", choices=tm.RELEASES,
                        help="run this release alone and hold it to the targets, else run both "
                             "and hold release 1.1 to them")
    parser.add_argument("--speed", type=int, action="append",
                        help="multiple of the bench's speed, repeatable (default 1 and 4)")
    parser.add_argument("--frames", type=int, default=FRAMES)
    parser.add_argument("--iterations", type=int, default=ITERATIONS)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--table", help="CSV file for the figures of every frame")
    parser.add_argument("--sweep", action="store_true",
                        help="only the speed sweep, which finds the largest motion tracked")
    parser.add_argument("--renormalize", action="store_true",
                        help="control run of release 1.0 at one --speed, the rotation "
                             "renormalized after each frame")
    arguments = parser.parse_args(argv)
    began = time.time()
    releases = [arguments.release] if arguments.release else list(tm.RELEASES)
    held = arguments.release or "1.1"

    if arguments.renormalize:
        if not arguments.speed or len(arguments.speed) != 1:
            parser.error("--renormalize needs one --speed")
        return control(arguments)
    if arguments.sweep:
        return sweep(releases)

    speeds = arguments.speed or list(SPEEDS)
    jobs = [(name, speed) for speed in speeds for name in releases]
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(measure, name, speed, arguments.frames, arguments.iterations)
                   for name, speed in jobs]
        results = [future.result() for future in futures]

    for speed in speeds:
        table(speed, [result for result in results if result["speed"] == speed])
    print()
    failed = False
    for result in results:
        print(summary(result))
        if result["release"] != held:
            continue
        found = misses(result)
        for sentence in found:
            print(f"  MISS: {sentence}")
        if not found:
            print("  targets met")
        failed = failed or bool(found)
    if arguments.table:
        write_table(arguments.table, results)
    print(f"\nran in {time.time() - began:.0f} s")
    if failed:
        print(f"release {held} misses its drift targets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
