"""Vectors of the trk_cam testbench, computed with the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import scene  # noqa: E402
from model import trk_model as tm  # noqa: E402

SEED = 0x7C41
PIXELS = 512
VIEW = scene.pose()
FRAME = scene.pose(yaw=0.5, pitch=-0.3, roll=0.1, translation=(0.004, -0.001, 0.003))
NEAR = scene.pose(yaw=0.2, pitch=0.1, translation=(0.003, 0.0, -0.002))
FAR = scene.pose(yaw=-9.0, pitch=4.0, roll=2.0, translation=(-0.05, 0.03, 0.02))
HUBER = 5120

# messages in the order of the testbench: frame, warp, pixel count
MESSAGES = [
    ("a", "near", 512),
    ("a", "near", 512),
    ("a", "near", 0),
    ("a", "far", 200),
    ("b", "far", 300),
    ("b", "near", 1),
    ("a", "near", 512),
]


def warp_beats(warp, camera, huber):
    return tm.warp_beats(warp["rw"], warp["tw"], camera, huber)


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{word:0{digits}x}\n" for word in words))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.folder, exist_ok=True)
    generator = random.Random(SEED)

    # rows and frames of camera 0 of the synthetic scene
    camera = scene.camera(0)
    big_p, small_p = tm.config_precompute(camera)
    key_maps = scene.render(0, VIEW)
    records = scene.select_records(0, VIEW, key_maps, PIXELS, SEED)
    rows = [tm.row_pack(tm.jacobian_row(record, camera, big_p, 0)["jq"], record)
            for record in records]
    beats = {
        "a": tm.beats_from_maps(*scene.render(0, FRAME)),
        "b": [generator.randrange(1 << 64) for _ in range(tm.BEATS)],
    }

    # warps from pose estimates near and far from the frame's pose
    warps = {}
    for name, error in (("near", NEAR), ("far", FAR)):
        estimate = scene.compose_poses(error, scene.relative_pose(FRAME, VIEW))
        rotation, translation = tm.pose_from_header(scene.header_pose(estimate))
        warps[name] = tm.camera_warp(rotation, translation, camera, small_p)

    write_words(os.path.join(arguments.folder, "rows.hex"), rows, 32)
    for name, words in beats.items():
        write_words(os.path.join(arguments.folder, f"frame_{name}.hex"), words, 16)
    for name, warp in warps.items():
        write_words(os.path.join(arguments.folder, f"warp_{name}.hex"),
                    warp_beats(warp, camera, HUBER), 32)

    # expected gradient messages, seven beats each
    expected = []
    summary = []
    for frame, warp, count in MESSAGES:
        tiles = tm.tiles_from_beats(beats[frame])
        gradient, cost, valid = tm.partition_gradient(rows, count, warps[warp], camera, HUBER, tiles)
        expected += tm.uplink_beats(gradient, cost, valid)
        summary.append(f"frame {frame} warp {warp} pixels {count} valid {valid}")
    write_words(os.path.join(arguments.folder, "expect.hex"), expected, 16)
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in summary))


if __name__ == "__main__":
    main()
