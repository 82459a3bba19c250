import math
import random

import numpy

from model import trk_model as tm

FOCAL = 100.0
CENTER = (80.0, 60.0)
INVERSE_FOCAL = round(2 ** 21 / FOCAL)

# yaw about the vertical axis in degrees, position in the rig in metres
RIG = [
    ("front-left", 20.0, (-0.035, 0.000, 0.020)),
    ("front-right", -20.0, (0.035, 0.000, 0.020)),
    ("side-left", 70.0, (-0.070, 0.010, -0.015)),
    ("side-right", -70.0, (0.070, 0.010, -0.015)),
]

# each camera sees one textured plane, n . X = 1 in the base camera frame, so that the
# inverse depth along a ray (x, y, 1) is n0 x + n1 y + n2
PLANES = [
    (0.30, 0.20, 0.90),
    (-0.40, 0.10, 0.70),
    (0.20, -0.30, 1.40),
    (0.10, 0.25, 0.50),
]

TEXTURE_SEED = 0x5EED


def rotation_x(angle):
    c, s = math.cos(angle), math.sin(angle)
    return [[1.0, 0.0, 0.0], [0.0, c, -s], [0.0, s, c]]


def rotation_y(angle):
    c, s = math.cos(angle), math.sin(angle)
    return [[c, 0.0, s], [0.0, 1.0, 0.0], [-s, 0.0, c]]


def rotation_z(angle):
    c, s = math.cos(angle), math.sin(angle)
    return [[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]]


def multiply(first, second):
    return [[sum(first[i][k] * second[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def transpose(matrix):
    return [[matrix[j][i] for j in range(3)] for i in range(3)]


def apply(matrix, vector):
    return [sum(matrix[i][k] * vector[k] for k in range(3)) for i in range(3)]


def pose(yaw=0.0, pitch=0.0, roll=0.0, translation=(0.0, 0.0, 0.0)):
    """Rig pose from angles in degrees (about y, x and z) and a translation in metres."""
    rotation = multiply(rotation_y(math.radians(yaw)),
                        multiply(rotation_x(math.radians(pitch)), rotation_z(math.radians(roll))))
    return rotation, list(translation)


def compose_poses(first, second):
    """Pose that applies second, then first."""
    rotation = multiply(first[0], second[0])
    translation = [a + b for a, b in zip(apply(first[0], second[1]), first[1])]
    return rotation, translation


def invert_pose(value):
    rotation = transpose(value[0])
    return rotation, [-component for component in apply(rotation, value[1])]


def relative_pose(frame, keyframe):
    """Pose from the keyframe's rig frame to the frame's rig frame."""
    return compose_poses(frame, invert_pose(keyframe))


def extrinsics(index):
    """Float Rc and tc of a camera, mapping rig points into the camera frame."""
    _, yaw, position = RIG[index]
    rotation = rotation_y(math.radians(yaw))
    return rotation, [-component for component in apply(rotation, position)]


def quantize(value, fraction, bits=16):
    integer = round(value * (1 << fraction))
    if tm.sat(integer, bits) != integer:
        raise ValueError(f"{value} does not fit s{bits}.{fraction}")
    return integer


def camera(index):
    """Calibration of a camera in the register formats."""
    rotation, translation = extrinsics(index)
    return tm.Camera(fx=round(FOCAL * 64), fy=round(FOCAL * 64), cx=round(CENTER[0] * 64),
                     cy=round(CENTER[1] * 64), ifx=INVERSE_FOCAL, ify=INVERSE_FOCAL,
                     rc=[[quantize(value, 14) for value in row] for row in rotation],
                     tc=[quantize(value, 12) for value in translation])


def header_pose(value):
    """192-bit header pose (R s16.14, t s16.12) of a float pose."""
    rotation, translation = value
    fields = [quantize(rotation[i][j], 14) for i in range(3) for j in range(3)]
    fields += [quantize(component, 12) for component in translation]
    return tm.pack_fields(fields, 16)


def pose_from_word(word):
    """Float pose of a 192-bit pose port word."""
    fields = tm.unpack_fields(word, 16, 12)
    rotation = [[fields[3 * i + j] / 16384 for j in range(3)] for i in range(3)]
    return rotation, [fields[9 + i] / 4096 for i in range(3)]


def pose_error(word, truth):
    """Rotation error in degrees and translation error in millimetres of a pose word."""
    rotation, translation = pose_from_word(word)
    product = multiply(transpose(truth[0]), rotation)
    axis = (product[2][1] - product[1][2], product[0][2] - product[2][0], product[1][0] - product[0][1])
    angle = math.degrees(math.asin(min(1.0, math.sqrt(sum(value * value for value in axis)) / 2)))
    distance = math.sqrt(sum((a - b) ** 2 for a, b in zip(translation, truth[1])))
    return angle, distance * 1000


class Texture:
    """Smooth 8-bit pattern of blobs and waves in base camera pixels."""

    def __init__(self, seed):
        generator = random.Random(seed)
        self.blobs = []
        for _ in range(48):
            centre_u = generator.uniform(-40, 200)
            centre_v = generator.uniform(-40, 160)
            sigma = generator.uniform(2.5, 7.0)
            amplitude = generator.choice((-1, 1)) * generator.uniform(30, 70)
            self.blobs.append((centre_u, centre_v, sigma, amplitude))
        self.waves = []
        for _ in range(2):
            angle = generator.uniform(0, math.pi)
            period = generator.uniform(25, 50)
            self.waves.append((math.cos(angle) * 2 * math.pi / period,
                               math.sin(angle) * 2 * math.pi / period,
                               generator.uniform(0, 2 * math.pi), generator.uniform(8, 16)))

    def __call__(self, u, v):
        value = numpy.full(u.shape, 128.0)
        for centre_u, centre_v, sigma, amplitude in self.blobs:
            distance = (u - centre_u) ** 2 + (v - centre_v) ** 2
            value += amplitude * numpy.exp(-distance / (2 * sigma * sigma))
        for frequency_u, frequency_v, phase, amplitude in self.waves:
            value += amplitude * numpy.cos(frequency_u * u + frequency_v * v + phase)
        return value


TEXTURES = [Texture(TEXTURE_SEED + index) for index in range(4)]


def cast(index, rig_pose, u, v):
    """Base camera pixel and depth seen through level-0 pixels (u, v) of a camera at a rig pose."""
    rc, tc = extrinsics(index)
    rotation, translation = rig_pose
    warp_rotation = multiply(rc, multiply(rotation, transpose(rc)))
    warp_translation = [a + b - c for a, b, c in zip(tc, apply(rc, translation),
                                                      apply(warp_rotation, tc))]
    normal = apply(warp_rotation, PLANES[index])
    x = (u - CENTER[0]) / FOCAL
    y = (v - CENTER[1]) / FOCAL
    depth = (1 + sum(n * t for n, t in zip(normal, warp_translation))) / (normal[0] * x + normal[1] * y
                                                                          + normal[2])
    back = transpose(warp_rotation)
    ray = (depth * x - warp_translation[0], depth * y - warp_translation[1], depth - warp_translation[2])
    base = [back[i][0] * ray[0] + back[i][1] * ray[1] + back[i][2] * ray[2] for i in range(3)]
    return FOCAL * base[0] / base[2] + CENTER[0], FOCAL * base[1] / base[2] + CENTER[1], depth


def render(index, rig_pose):
    """Level-0 and level-1 feature maps (lists of byte rows) of a camera at a rig pose."""
    v, u = numpy.mgrid[0:tm.MAP_HEIGHT[0], 0:tm.MAP_WIDTH[0]].astype(float)
    base_u, base_v, _ = cast(index, rig_pose, u, v)
    image = numpy.clip(numpy.rint(TEXTURES[index](base_u, base_v)), 0, 255).astype(numpy.int64)
    level1 = (image[0::2, 0::2] + image[1::2, 0::2] + image[0::2, 1::2] + image[1::2, 1::2] + 2) >> 2
    return ([bytes(row.tolist()) for row in image.astype(numpy.uint8)],
            [bytes(row.tolist()) for row in level1.astype(numpy.uint8)])


def inverse_depth(index, rig_pose, u0, v0):
    """Inverse depth in 1/m at a level-0 pixel of a camera at a rig pose."""
    _, _, depth = cast(index, rig_pose, numpy.array([float(u0)]), numpy.array([float(v0)]))
    return 1.0 / float(depth[0])


def gradients(image, x, y):
    """Central differences along x and y at a pixel, in level pixels."""
    return image[y][x + 1] - image[y][x - 1], image[y + 1][x] - image[y - 1][x]


def make_record(index, rig_pose, maps, level, x, y):
    """Record of a pixel of a keyframe image."""
    image = maps[level]
    difference_x, difference_y = gradients(image, x, y)
    rho = inverse_depth(index, rig_pose, x << level, y << level)
    return tm.Record(level=level, x=x, y=y, rho=round(rho * 4096), ref=image[y][x],
                     gx=difference_x << 7, gy=difference_y << 7)


def strong_pixels(image, level, margin, spacing):
    """Pixels of a map in order of falling gradient strength, kept apart by a spacing."""
    width, height = tm.MAP_WIDTH[level], tm.MAP_HEIGHT[level]
    scored = []
    for y in range(margin, height - margin):
        for x in range(margin, width - margin):
            difference_x, difference_y = gradients(image, x, y)
            scored.append((-(abs(difference_x) + abs(difference_y)), y, x))
    scored.sort()
    taken = set()
    for _, y, x in scored:
        if any((x + dx, y + dy) in taken for dx in range(-spacing + 1, spacing)
               for dy in range(-spacing + 1, spacing)):
            continue
        taken.add((x, y))
        yield x, y


def select_records(index, rig_pose, maps, count, seed):
    """Strong-gradient records of one camera, a quarter on level 1, sampled and shuffled by a seed."""
    level1_count = count // 4
    wanted = (count - level1_count, level1_count)
    generator = random.Random(seed)
    records = []
    for level, margin, spacing in ((0, 10, 3), (1, 5, 2)):
        candidates = []
        for x, y in strong_pixels(maps[level], level, margin, spacing):
            if len(candidates) == 4 * wanted[level]:
                break
            candidates.append((x, y))
        if count < tm.MAX_RECORDS:
            candidates = generator.sample(candidates, min(wanted[level], len(candidates)))
        for x, y in candidates[:wanted[level]]:
            records.append(make_record(index, rig_pose, maps, level, x, y))
    generator.shuffle(records)
    return records
