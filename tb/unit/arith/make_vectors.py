"""Vectors of the arithmetic unit testbenches, computed with the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import scene  # noqa: E402
from model import trk_model as tm  # noqa: E402

SEED = 0x7A11

OPERATIONS = {"convert": 0, "mul": 1, "add": 2, "recip": 3}


def field(value, bits):
    """Two's-complement hex of a value in a field of the given width."""
    return f"{tm.unsigned(value, bits):0{(bits + 3) // 4}x}"


def float_word(value):
    sign, mantissa, exponent = value
    return sign << 34 | tm.unsigned(exponent, 10) << 24 | mantissa


def random_float(generator):
    """A solver float over a wide range of exponents, now and then zero or a round value."""
    choice = generator.random()
    if choice < 0.05:
        return tm.ZERO
    if choice < 0.15:
        return tm.float_from_int(generator.choice([1, -1, 2, 3, -3, 1 << 23, (1 << 24) - 1]))
    mantissa = generator.randrange(1 << 23, 1 << 24)
    if generator.random() < 0.1:
        mantissa = 1 << 23
    return (generator.randrange(2), mantissa, generator.randrange(-200, 200))


def float_vectors(count):
    """Lines of operation, integer, x, y and result."""
    generator = random.Random(SEED)
    lines = []

    def emit(operation, number, first, second, result):
        lines.append(" ".join([f"{OPERATIONS[operation]:x}", field(number, 40),
                               f"{float_word(first):09x}", f"{float_word(second):09x}",
                               f"{float_word(result):09x}"]))

    for _ in range(count):
        kind = generator.choice(["convert", "mul", "add", "add", "recip"])
        if kind == "convert":
            bits = generator.randrange(1, 40)
            number = generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
            if generator.random() < 0.05:
                number = generator.choice([0, -(1 << 39), (1 << 39) - 1, 1, -1])
            emit(kind, number, tm.ZERO, tm.ZERO, tm.float_from_int(number))
        elif kind == "mul":
            first, second = random_float(generator), random_float(generator)
            emit(kind, 0, first, second, tm.float_mul(first, second))
        elif kind == "add":
            first = random_float(generator)
            if generator.random() < 0.4:
                # near cancellation and equal exponents
                mantissa = max(1 << 23, first[1] - generator.randrange(0, 300))
                second = (generator.randrange(2), mantissa, first[2] - generator.randrange(0, 3))
                if first[1] == 0:
                    second = random_float(generator)
            else:
                second = random_float(generator)
            emit(kind, 0, first, second, tm.float_add(first, second))
        else:
            first = random_float(generator)
            if first[1] == 0:
                first = tm.float_from_int(1)
            emit(kind, 0, first, tm.ZERO, tm.float_recip(first))
    return lines


def keyframe_rows(count, seed):
    """Quantized rows of a keyframe of the synthetic scene, count records a camera."""
    rows = []
    view = scene.pose()
    for index in range(4):
        camera = scene.camera(index)
        big_p, _ = tm.config_precompute(camera)
        maps = scene.render(index, view)
        for record in scene.select_records(index, view, maps, count, seed + index):
            rows.append(tm.jacobian_row(record, camera, big_p, 0)["jq"])
    return rows


def hessian_of(rows):
    hessian = [[0] * 6 for _ in range(6)]
    for jq in rows:
        tm.hessian_accumulate(hessian, jq)
    return hessian


def negative_pivot_rows():
    """Five rows whose Hessian rounds to a negative last pivot."""
    generator = random.Random(5)
    while True:
        rows = [[generator.randrange(-8192, 8192) >> generator.randrange(0, 6) for _ in range(6)]
                for _ in range(5)]
        pivots = []
        if tm.invert(hessian_of(rows), 0, pivots) is None and tm.float_value(pivots[-1]) < 0:
            return rows


def inversion_cases():
    """(name, upper Hessian, damping, pivot floor) of the inversion bench."""
    generator = random.Random(SEED + 1)
    cases = [("scene", hessian_of(keyframe_rows(64, SEED)), 1000, 1)]
    for index in range(6):
        rows = [[generator.randrange(-8192, 8192) >> generator.randrange(0, 12) for _ in range(6)]
                for _ in range(generator.randrange(8, 200))]
        cases.append((f"random {index}", hessian_of(rows), generator.randrange(0, 1 << 20),
                      generator.randrange(0, 1 << 10)))
    extreme = [[-8192 if (j + k) % 3 else 8191 for j in range(6)] for k in range(2048)]
    cases.append(("extreme", hessian_of(extreme), (1 << 32) - 1, 1))
    cases.append(("floor", hessian_of(keyframe_rows(16, SEED + 9)), 10, (1 << 32) - 1))
    cases.append(("zero pivot", hessian_of([[0, 5, 7, -3, 2, 1]] * 5), 0, 0))
    few = [[generator.randrange(-8192, 8192) for _ in range(6)] for _ in range(5)]
    cases.append(("five records", hessian_of(few), 0, 1))
    cases.append(("negative pivot", hessian_of(negative_pivot_rows()), 0, 0))
    cases.append(("five damped", hessian_of(few), 5000, 1))
    return cases


def inversion_vectors():
    """Lines of damping, floor, degenerate flag, 21 upper Hessian elements, 36 stored elements."""
    lines = []
    for name, hessian, damping, floor in inversion_cases():
        damped = tm.hessian_damp(hessian, damping)
        inverse = tm.invert(damped, floor)
        mantissas, exponents = tm.block_float(inverse)
        words = [f"{damping:08x}", f"{floor:08x}", "1" if inverse is None else "0"]
        words += [field(hessian[j][k], 39) for j in range(6) for k in range(j, 6)]
        words += [f"{tm.unsigned(exponents[k], 10) << 18 | tm.unsigned(mantissas[k][j], 18):07x}"
                  for k in range(6) for j in range(6)]
        lines.append(" ".join(words) + f" // {name}")
    return lines


def intrinsics_word(camera):
    return tm.pack_fields([camera.fx, camera.fy, camera.cx, camera.cy, camera.ifx, camera.ify], 16)


def random_camera(generator):
    """A camera with full-range extrinsics, as the registers allow, to reach every saturation."""
    fx = generator.randrange(64 << 6, 512 << 6)
    fy = generator.randrange(64 << 6, 512 << 6)
    rotation = [[generator.randrange(-(1 << 15), 1 << 15) for _ in range(3)] for _ in range(3)]
    translation = [generator.randrange(-(1 << 15), 1 << 15) for _ in range(3)]
    return tm.Camera(fx, fy, generator.randrange(1 << 16), generator.randrange(1 << 16),
                     round((1 << 27) / fx), round((1 << 27) / fy), rotation, translation)


def random_record(generator):
    """A record with every field over its whole range."""
    return tm.Record(level=generator.randrange(2), x=generator.randrange(256),
                     y=generator.randrange(128), rho=generator.randrange(1 << 16),
                     ref=generator.randrange(256), gx=generator.randrange(-(1 << 18), 1 << 18),
                     gy=generator.randrange(-(1 << 18), 1 << 18))


def random_gradients(generator):
    return [[generator.randrange(-(1 << 41), 1 << 41) >> generator.randrange(0, 42)
             for _ in range(6)] for _ in range(4)]


def scenario(kind, seed):
    """Configuration, records, header pose and gradients of one subsystem run."""
    generator = random.Random(seed)
    config = dict(damping=1000, pivot_floor=1, jac_shift=0, huber=5120)
    view = scene.pose()
    if kind == "scene":
        cameras = [scene.camera(index) for index in range(4)]
        records = []
        for index in range(4):
            maps = scene.render(index, view)
            records += [(index, record)
                        for record in scene.select_records(index, view, maps, 48, seed + index)]
        header = scene.header_pose(scene.pose(yaw=0.3, pitch=-0.2, translation=(0.01, 0.0, -0.02)))
        gradients = [[[generator.randrange(-(1 << 30), 1 << 30) for _ in range(6)]
                      for _ in range(4)] for _ in range(3)]
    elif kind == "extreme":
        cameras = [random_camera(generator) for _ in range(4)]
        # a wide camera with the principal point at the edge, and extrinsics at their limits
        cameras[1].fx, cameras[1].ifx, cameras[1].cx, cameras[1].cy = 4096, 32768, 65535, 0
        cameras[2].rc = [[32767, -32768, 32767], [-32768, 32767, -32768], [32767, 32767, -32768]]
        cameras[2].tc = [-32768, 32767, -32768]
        config.update(damping=generator.randrange(1 << 32), jac_shift=3,
                      huber=generator.randrange(1 << 16))
        records = [(index, random_record(generator)) for index in range(4) for _ in range(24)]
        for index in range(4):
            for _ in range(8):
                records.append((index, tm.Record(
                    level=generator.randrange(2), x=generator.choice([0, 255]),
                    y=generator.choice([0, 127]), rho=generator.choice([0, 65535]),
                    ref=255, gx=generator.choice([(1 << 18) - 1, -(1 << 18)]),
                    gy=generator.choice([(1 << 18) - 1, -(1 << 18)]))))
        records.sort(key=lambda item: item[0])
        header = generator.randrange(1 << 192)
        gradients = [random_gradients(generator) for _ in range(4)]
    elif kind == "small":
        # a weak keyframe, so that the update saturates, from a pose at the limits of its format
        cameras = [scene.camera(index) for index in range(4)]
        config.update(damping=1, pivot_floor=0)
        records = [(index, tm.Record(level=0, x=generator.randrange(20, 140),
                                     y=generator.randrange(20, 100), rho=4096, ref=128,
                                     gx=generator.randrange(-2048, 2048),
                                     gy=generator.randrange(-2048, 2048)))
                   for index in range(4) for _ in range(3)]
        header = tm.pack_fields([32767, -32768, 32767, -32768, 32767, -32768, 32767, 32767, -32768,
                                 32767, -32768, 32767], 16)
        gradients = [[[(1 << 41) - 1 if (p + k) % 2 else -(1 << 41) for k in range(6)]
                      for p in range(4)],
                     random_gradients(generator), random_gradients(generator)]
    else:
        cameras = [scene.camera(index) for index in range(4)]
        config.update(damping=0, pivot_floor=1 << 20)
        maps = scene.render(1, view)
        records = [(1, record) for record in scene.select_records(1, view, maps, 5, seed)]
        header = scene.header_pose(scene.pose(roll=0.5, translation=(0.0, 0.02, 0.0)))
        gradients = [random_gradients(generator) for _ in range(2)]
    return cameras, config, records, header, gradients


def arith_vectors(kind, seed):
    """Lines of one subsystem run with the model's rows, warp beats and poses."""
    cameras, config, records, header, gradient_sets = scenario(kind, seed)
    lines = []
    for camera in cameras:
        rotation = tm.pack_fields([value for row in camera.rc for value in row], 16)
        lines.append(f"C {intrinsics_word(camera):024x} {rotation:036x} "
                     f"{tm.pack_fields(camera.tc, 16):012x}")
    lines.append(f"G {config['damping']:08x} {config['pivot_floor']:08x} {config['jac_shift']:x} "
                 f"{config['huber']:04x}")
    products = [tm.config_precompute(camera) for camera in cameras]
    hessian = [[0] * 6 for _ in range(6)]
    for index, record in records:
        steps = tm.jacobian_row(record, cameras[index], products[index][0], config["jac_shift"])
        tm.hessian_accumulate(hessian, steps["jq"])
        lines.append(f"R {index:x} {record.pack():020x} {tm.row_pack(steps['jq'], record):032x}")
    inverse = tm.invert(tm.hessian_damp(hessian, config["damping"]), config["pivot_floor"])
    mantissas, exponents = tm.block_float(inverse)
    lines.append(f"S {1 if inverse is None else 0:x}")
    rotation, translation = tm.pose_from_header(header)
    lines.append(f"P {header:048x}")

    def beats():
        words = []
        for index, camera in enumerate(cameras):
            warp = tm.camera_warp(rotation, translation, camera, products[index][1])
            words += tm.warp_beats(warp["rw"], warp["tw"], camera, config["huber"])
        return " ".join(f"{word:032x}" for word in words)

    lines.append(f"W {beats()} {tm.pose_pack(rotation, translation):048x}")
    for gradients in gradient_sets:
        steps = tm.update(gradients, mantissas, exponents, config["jac_shift"])
        rotation, translation = tm.compose(rotation, translation, steps["delta"])
        word = 0
        for p in range(4):
            for k in range(6):
                word |= tm.unsigned(gradients[p][k], 42) << (42 * (6 * p + k))
        lines.append(f"U {word:0252x} {beats()} {tm.pose_pack(rotation, translation):048x}")
    return lines


def write(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", choices=["float", "inversion", "scene", "extreme", "small",
                                          "degenerate"])
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=4000)
    arguments = parser.parse_args()
    if arguments.bench == "float":
        write(arguments.out, float_vectors(arguments.count))
    elif arguments.bench == "inversion":
        write(arguments.out, inversion_vectors())
    else:
        write(arguments.out, arith_vectors(arguments.bench, arguments.seed))


if __name__ == "__main__":
    main()
