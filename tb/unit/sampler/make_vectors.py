"""Vectors of the sampler's unit testbenches, computed with the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import scene  # noqa: E402
from model import trk_model as tm  # noqa: E402

SEED = 0x5A3C
PIXELS = 512
UNIT_LIMIT = 6000
VIEW = scene.pose()
FRAME = scene.pose(yaw=0.5, pitch=-0.3, roll=0.1, translation=(0.004, -0.001, 0.003))
ESTIMATE_ERROR = scene.pose(yaw=0.2, pitch=0.1, translation=(0.003, 0.0, -0.002))
HUBER = 5120


def field(value, bits):
    """Two's-complement hex of a value in a field of the given width."""
    return f"{tm.unsigned(value, bits):0{(bits + 3) // 4}x}"


def warp_words(rw, tw, camera, huber):
    rotation = tm.pack_fields([rw[i][j] for i in range(3) for j in range(3)], 18)
    translation = tm.pack_fields(tw, 18)
    intrinsics = tm.pack_fields([camera.fx, camera.fy, camera.cx, camera.cy, camera.ifx,
                                 camera.ify], 16)
    return [field(rotation, 162), field(translation, 54), field(intrinsics, 96), field(huber, 16)]


def tile_words(tiles):
    return [f"{int.from_bytes(tile, 'little'):032x}" for tile in tiles]


def plain_camera(fx, fy, cx, cy):
    return tm.Camera(fx, fy, cx, cy, round(2 ** 27 / fx), round(2 ** 27 / fy),
                     [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]], [0, 0, 0])


# cases of the whole sampler

def scene_case():
    """Camera 0 of the synthetic scene, tracked from a pose estimate near the truth."""
    camera = scene.camera(0)
    big_p, small_p = tm.config_precompute(camera)
    key_maps = scene.render(0, VIEW)
    records = scene.select_records(0, VIEW, key_maps, PIXELS, SEED)
    rows = [tm.row_pack(tm.jacobian_row(record, camera, big_p, 0)["jq"], record)
            for record in records]
    tiles = tm.tiles_from_beats(tm.beats_from_maps(*scene.render(0, FRAME)))
    estimate = scene.compose_poses(ESTIMATE_ERROR, scene.relative_pose(FRAME, VIEW))
    rotation, translation = tm.pose_from_header(scene.header_pose(estimate))
    warp = tm.camera_warp(rotation, translation, camera, small_p)
    return camera, records, rows, tiles, warp


def record_row(camera, big_p, key_maps, x, y):
    record = scene.make_record(0, VIEW, key_maps, 0, x, y)
    return tm.row_pack(tm.jacobian_row(record, camera, big_p, 0)["jq"], record)


def paired_rows(camera, big_p):
    """Pairs of pixels 48 columns and 12 lines apart, 132 tiles apart on level 0 and so in the same banks
    at different words; lane 0 takes the near pixel of each pair and lane 1 the far one."""
    key_maps = scene.render(0, VIEW)
    rows = []
    for line in range(4):
        for offset in range(PIXELS // 8):
            near = (16 + offset, 16 + 20 * line)
            far = (16 + offset + 48, 16 + 20 * line + 12)
            rows += [record_row(camera, big_p, key_maps, x, y) for x, y in (near, far)]
    return rows


def clashing_rows(camera, big_p, warp, tiles):
    """Every pixel of lane 0 reads one word and every pixel of lane 1 another word of the same bank,
    so the lanes clash whatever their distance in the row order."""
    key_maps = scene.render(0, VIEW)
    groups = {}
    for y in range(12, 100):
        for x in range(12, 140):
            row = record_row(camera, big_p, key_maps, x, y)
            result = tm.sample(row, warp, camera, HUBER, tiles)
            if result["valid"] and len({texel["tile"] for texel in result["texels"]}) == 1:
                texel = result["texels"][0]
                groups.setdefault((texel["bank"], texel["address"]), []).append(row)
    first = max(groups, key=lambda key: len(groups[key]))
    second = max((key for key in groups if key[0] == first[0] and key != first),
                 key=lambda key: len(groups[key]))
    rows = []
    for index in range(PIXELS // 2):
        rows += [groups[first][index % len(groups[first])], groups[second][index % len(groups[second])]]
    return rows


def random_rows(generator, count):
    rows = []
    for _ in range(count):
        level = generator.randrange(2)
        record = tm.Record(level, generator.randrange(tm.MAP_WIDTH[level]),
                           generator.randrange(tm.MAP_HEIGHT[level]), generator.randrange(1 << 16),
                           generator.randrange(256), 0, 0)
        jq = [generator.randrange(-(1 << 13), 1 << 13) for _ in range(6)]
        rows.append(tm.row_pack(jq, record))
    return rows


def random_tiles(generator):
    return [bytes(generator.randrange(256) for _ in range(16)) for _ in range(tm.TILES)]


def random_warps(generator):
    """Warps near the scene's, wide random ones, and ones at the depth and angle limits."""
    warps = []
    for _ in range(6):
        camera = plain_camera(generator.randrange(64 * 64, 512 * 64), generator.randrange(64 * 64, 512 * 64),
                              generator.randrange(60 * 64, 100 * 64), generator.randrange(40 * 64, 80 * 64))
        angles = [generator.uniform(-6, 6) for _ in range(3)]
        shift = [generator.uniform(-0.05, 0.05) for _ in range(3)]
        value = scene.pose(*angles, translation=shift)
        rotation, translation = tm.pose_from_header(scene.header_pose(value))
        warp = tm.camera_warp(rotation, translation, camera, [0, 0, 0])
        warps.append((camera, warp, generator.randrange(1, 1 << 16)))
    for _ in range(4):
        camera = plain_camera(generator.randrange(1 << 12, 1 << 16), generator.randrange(1 << 12, 1 << 16),
                              generator.randrange(1 << 16), generator.randrange(1 << 16))
        camera.ifx = generator.randrange(1 << 16)
        camera.ify = generator.randrange(1 << 16)
        rw = [[generator.randrange(-(1 << 17), 1 << 17) for _ in range(3)] for _ in range(3)]
        tw = [generator.randrange(-(1 << 17), 1 << 17) for _ in range(3)]
        warps.append((camera, dict(rw=rw, tw=tw), generator.randrange(1 << 16)))
    return warps


def expected(rows, count, warp, camera, huber, tiles):
    gradient, cost, valid = tm.partition_gradient(rows, count, warp, camera, huber, tiles)
    return [field(value, 42) for value in gradient] + [field(cost, 48), field(valid, 10)]


def write_case(folder, name, rows, tiles, runs):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "rows.hex"), "w") as handle:
        handle.write("".join(f"{row:032x}\n" for row in rows))
    with open(os.path.join(path, "tiles.hex"), "w") as handle:
        handle.write("".join(word + "\n" for word in tile_words(tiles)))
    with open(os.path.join(path, "runs.txt"), "w") as handle:
        for camera, warp, huber, count, stall in runs:
            words = warp_words(warp["rw"], warp["tw"], camera, huber)
            words += [f"{count:03x}", f"{stall:02x}"]
            words += expected(rows, count, warp, camera, huber, tiles)
            handle.write(" ".join(words) + "\n")


# crafted samples: xn = 1 and yn = 0, so that X, Y and Z take any value up to 2^38

def crafted_pixel(generator, level):
    """A pixel, its row and a camera whose principal point gives it xn = 1 and yn = 0."""
    x, y = generator.randrange(1, 75), generator.randrange(1, 55)
    camera = tm.Camera(generator.randrange(64 * 64, 512 * 64), generator.randrange(64 * 64, 512 * 64),
                       64 * (x << level) - 1, 64 * (y << level), 2048, generator.randrange(1 << 16),
                       [[0] * 3 for _ in range(3)], [0, 0, 0])
    record = tm.Record(level, x, y, 1 << 15, generator.randrange(256), 0, 0)
    jq = [generator.randrange(-(1 << 13), 1 << 13) for _ in range(6)]
    return camera, tm.row_pack(jq, record)


def crafted_warp(target, rho=1 << 15):
    rw = [[0] * 3 for _ in range(3)]
    tw = [0, 0, 0]
    for axis, value in enumerate(target):
        tw[axis] = max(-(1 << 17), min((1 << 17) - 1, round(value / (64 * rho))))
        rest = value - 64 * rho * tw[axis]
        rw[axis][2] = max(-(1 << 17), min((1 << 17) - 1, round(rest / 65536)))
        rw[axis][0] = max(-(1 << 17), min((1 << 17) - 1, rest - 65536 * rw[axis][2]))
    return dict(rw=rw, tw=tw)


def crafted_samples(generator):
    """Depth and angle limits, and projections at the edges of both maps."""
    items = []
    limit = 1 << 30
    for z in (limit - 1, limit, limit + 1, limit + 64, 3 * limit, (1 << 38) - 1):
        for x in (2 * z - 1, 2 * z, -2 * z + 1, -2 * z, 0, z, -z, 1, -1, 16383, -16384):
            for y in (0, 2 * z - 1, -2 * z):
                camera, row = crafted_pixel(generator, generator.randrange(2))
                items.append((camera, crafted_warp((x, y, z)), row))
    # with Z = 2^32 and X = q << 16 the quotient is exactly q
    z = 1 << 32
    for level in (0, 1):
        for _ in range(8):
            camera, row = crafted_pixel(generator, level)
            shift = 18 + level
            for axis, (focal, center, size) in enumerate(((camera.fx, camera.cx, tm.MAP_WIDTH[level]),
                                                          (camera.fy, camera.cy, tm.MAP_HEIGHT[level]))):
                for edge in (0, 16 * (size - 1)):
                    start = ((edge << shift) - (center << 16)) // focal
                    for quotient in range(start - 2, start + 3):
                        if abs(quotient) >= 1 << 17:
                            continue
                        target = [0, 0, z]
                        target[axis] = quotient << 16
                        items.append((camera, crafted_warp(target), row))
    return items


# unit vectors

def unit_lines(samples):
    warp_lines, divider_lines, tile_lines, interp_lines = [], [], [], []
    for camera, warp, huber, row, tiles in samples:
        result = tm.sample(row, warp, camera, huber, tiles)
        words = warp_words(warp["rw"], warp["tw"], camera, huber)
        point = [field(result[name], 41) for name in ("X", "Y", "Z")]
        warp_lines.append(" ".join([f"{row:032x}"] + words[:3] + point))
        visible = "xq" in result
        xq, yq = (result["xq"], result["yq"]) if visible else (0, 0)
        signs = [str(int(xq < 0)), str(int(yq < 0))]
        quotients = [field(abs(xq), 18), field(abs(yq), 18)]
        divider_lines.append(" ".join(point + [str(int(visible))] + signs + quotients))
        if not visible:
            continue
        banks, addresses, offsets = ["0"] * 4, ["00"] * 4, ["0"] * 4
        weights = ["0", "0"]
        if result["valid"]:
            banks = [str(texel["bank"]) for texel in result["texels"]]
            addresses = [f"{texel['address']:02x}" for texel in result["texels"]]
            offsets = [f"{texel['byte']:x}" for texel in result["texels"]]
            weights = [f"{result['weight_x']:x}", f"{result['weight_y']:x}"]
        tile_lines.append(" ".join([words[2], str(result["level"])] + signs + quotients
                                   + [field(result["uf"], 18), field(result["vf"], 18),
                                      str(int(result["valid"]))] + banks + addresses + offsets
                                   + weights))
        if result["valid"]:
            jq, record = tm.row_unpack(row)
            interp_lines.append(" ".join([f"{value:02x}" for value in result["values"]]
                                         + weights + [f"{record.ref:02x}", field(huber, 16),
                                                      field(result["psi"], 17),
                                                      field(result["residual"], 17)]))
    return warp_lines, divider_lines, tile_lines, interp_lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.folder, exist_ok=True)
    generator = random.Random(SEED)

    # realistic scene, in arrival order and in a conflicting order
    camera, records, rows, tiles, warp = scene_case()
    runs = [(camera, warp, HUBER, count, 0) for count in (PIXELS, 0, 1, 2, 3, 7, 100)]
    runs += [(camera, warp, HUBER, PIXELS, 15), (camera, warp, HUBER, 511, 40)]
    write_case(arguments.folder, "scene", rows, tiles, runs)
    big_p = tm.config_precompute(camera)[0]
    write_case(arguments.folder, "paired", paired_rows(camera, big_p), tiles,
               [(camera, warp, HUBER, PIXELS, 0), (camera, warp, HUBER, PIXELS, 25)])
    write_case(arguments.folder, "clashing", clashing_rows(camera, big_p, warp, tiles), tiles,
               [(camera, warp, HUBER, PIXELS, 0), (camera, warp, HUBER, PIXELS, 25)])

    # random rows, maps and warps
    random_row_list = random_rows(generator, PIXELS)
    random_tile_list = random_tiles(generator)
    warps = random_warps(generator)
    runs = [(item[0], item[1], item[2], PIXELS, 10 * (index % 3)) for index, item in enumerate(warps)]
    runs.append((warps[0][0], warps[0][1], 0, 301, 0))
    write_case(arguments.folder, "random", random_row_list, random_tile_list, runs)

    # unit vectors from all of these, and the crafted ones
    samples = [(camera, warp, HUBER, row, tiles) for row in rows]
    for camera_item, warp_item, huber_item in warps:
        for row in random_row_list[:300]:
            samples.append((camera_item, warp_item, huber_item, row, random_tile_list))
    for camera_item, warp_item, row in crafted_samples(generator):
        samples.append((camera_item, warp_item, generator.randrange(1 << 16), row, random_tile_list))
    # samples of one warp stay together, so that the testbenches can stream them
    generator.shuffle(samples)
    samples = samples[:UNIT_LIMIT]
    first_seen = {}
    for index, item in enumerate(samples):
        first_seen.setdefault(id(item[1]), index)
    samples.sort(key=lambda item: first_seen[id(item[1])])
    names = ("warp", "divider", "tile", "interp")
    for name, lines in zip(names, unit_lines(samples)):
        write_lines(os.path.join(arguments.folder, f"{name}.txt"), lines)
        print(f"{name}: {len(lines)} vectors")


if __name__ == "__main__":
    sys.exit(main())
