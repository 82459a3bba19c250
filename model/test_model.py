import filecmp
import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import drift  # noqa: E402
from model import gen_cases  # noqa: E402
from model import scene  # noqa: E402
from model import system  # noqa: E402
from model import trk_model as tm  # noqa: E402

IDENTITY_ROTATION = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]


def plain_camera():
    """A camera on the rig axis with the scene's intrinsics."""
    return tm.Camera(fx=6400, fy=6400, cx=5120, cy=3840, ifx=20972, ify=20972,
                     rc=[row[:] for row in IDENTITY_ROTATION], tc=[0, 0, 0])


class KnownAnswers(unittest.TestCase):

    def test_normalize(self):
        self.assertEqual(tm.normalize(100, 60, plain_camera()), (13107, 0))
        self.assertEqual(tm.normalize(10, 20, plain_camera()), (-45877, -26215))

    def test_jacobian_at_principal_point(self):
        record = tm.Record(level=0, x=80, y=60, rho=4096, ref=100, gx=512, gy=0)
        camera = plain_camera()
        big_p, _ = tm.config_precompute(camera)
        steps = tm.jacobian_row(record, camera, big_p, 0)
        self.assertEqual(steps["a"], 200)
        self.assertEqual(steps["jc"], [12, 0, 0, 0, 12, 0])
        self.assertEqual(steps["jq"], [12, 0, 0, 0, 12, 0])

    def test_precompute(self):
        camera = plain_camera()
        camera.tc = [4096, 0, 0]
        big_p, small_p = tm.config_precompute(camera)
        self.assertEqual(big_p, [[0, 0, 0], [0, 0, -4096], [0, 4096, 0]])
        self.assertEqual(small_p, [16384, 0, 0])

    def test_solver_float(self):
        self.assertEqual(tm.float_from_int(5), (0, 5 << 21, 2))
        self.assertEqual(tm.float_from_int(-1), (1, 1 << 23, 0))
        self.assertEqual(tm.float_from_int((1 << 30) + 1), (0, 1 << 23, 30))
        three = tm.float_from_int(3)
        self.assertEqual(tm.float_mul(three, three), (0, 9 << 20, 3))
        self.assertEqual(tm.float_add(three, tm.float_from_int(-1)), (0, 1 << 23, 1))
        self.assertEqual(tm.float_recip(three), (0, 11184810, -2))
        self.assertEqual(tm.float_add(tm.float_from_int(1 << 30), tm.float_from_int(1)),
                         (0, 1 << 23, 30))

    def test_block_float(self):
        row = [tm.float_from_int(value) for value in (1, -2, 0, 5, -1023, 1024)]
        mantissas, exponents = tm.block_float([row] * 6)
        self.assertEqual(exponents[0], 10)
        self.assertEqual(mantissas[0], [64, -128, 0, 320, -65472, 65536])

    def test_texel_address(self):
        self.assertEqual(tm.texel_address(0, 5, 6), dict(tile=41, bank=5, address=6, byte=9))
        self.assertEqual(tm.texel_address(1, 79, 59), dict(tile=1499, bank=5, address=249, byte=15))

    def test_identity_warp_and_sample(self):
        camera = plain_camera()
        _, small_p = tm.config_precompute(camera)
        rotation = [[65536 if i == j else 0 for j in range(3)] for i in range(3)]
        warp = tm.camera_warp(rotation, [0, 0, 0], camera, small_p)
        self.assertEqual(warp["rw"], rotation)
        self.assertEqual(warp["tw"], [0, 0, 0])
        level0 = [bytes([(3 * x + 5 * y) & 0xFF for x in range(160)]) for y in range(120)]
        level1 = [bytes([7] * 80) for _ in range(60)]
        tiles = tm.tiles_from_beats(tm.beats_from_maps(level0, level1))
        record = tm.Record(level=0, x=10, y=20, rho=4096, ref=100, gx=0, gy=0)
        row = tm.row_pack([1, 2, 3, -4, -5, -6], record)
        steps = tm.sample(row, warp, camera, 5120, tiles)
        self.assertEqual((steps["uf"], steps["vf"]), (159, 319))
        self.assertEqual((steps["column"], steps["row"]), (9, 19))
        self.assertEqual(steps["values"], [122, 125, 127, 130])
        self.assertEqual(steps["intensity"], 33152)
        self.assertEqual(steps["residual"], 33152 - 25600)
        self.assertEqual(steps["psi"], 5120)

    def test_translated_sample(self):
        rotation = [[65536 if i == j else 0 for j in range(3)] for i in range(3)]
        warp = dict(rw=rotation, tw=[256, 128, 0])
        level0 = [bytes([(3 * x + 5 * y) & 0xFF for x in range(160)]) for y in range(120)]
        level1 = [bytes([7] * 80) for _ in range(60)]
        tiles = tm.tiles_from_beats(tm.beats_from_maps(level0, level1))
        record = tm.Record(level=0, x=10, y=20, rho=4096, ref=130, gx=0, gy=0)
        row = tm.row_pack([1, 2, 3, -4, -5, -6], record)
        steps = tm.sample(row, warp, plain_camera(), 5120, tiles)
        self.assertEqual((steps["xq"], steps["yq"]), (-44853, -25703))
        self.assertEqual((steps["uf"], steps["vf"]), (184, 332))
        self.assertEqual((steps["column"], steps["row"], steps["weight_x"], steps["weight_y"]),
                         (11, 20, 8, 12))
        self.assertEqual(steps["values"], [133, 136, 138, 141])
        self.assertEqual(steps["intensity"], 35392)
        self.assertEqual(steps["psi"], 2112)
        self.assertEqual(steps["cost"], 2112 * 2112)
        self.assertEqual(steps["terms"], [2112, 4224, 6336, -8448, -10560, -12672])

    def test_update_and_compose(self):
        mantissas = [[65536 if k == j else 0 for j in range(6)] for k in range(6)]
        gradients = [[100, 0, 0, 0, 0, 0]] + [[0] * 6] * 3
        steps = tm.update(gradients, mantissas, [0] * 6, 0)
        self.assertEqual(steps["delta"], [400, 0, 0, 0, 0, 0])
        rotation = [[65536 if i == j else 0 for j in range(3)] for i in range(3)]
        new_rotation, new_translation = tm.compose(rotation, [0, 0, 0], [16384, 0, 0, 0, 0, 65536])
        self.assertEqual(new_translation, [-16384, 0, 0])
        self.assertEqual(new_rotation, [[65536, 65536, 0], [-65536, 65536, 0], [0, 0, 65536]])

    def test_second_order_compose(self):
        rotation = [[65536 if i == j else 0 for j in range(3)] for i in range(3)]
        with tm.release("1.1"):
            new_rotation, new_translation = tm.compose(rotation, [0, 0, 0],
                                                       [4096, 0, 0, 0, 0, 6554])
        self.assertEqual(new_rotation, [[65208, 6554, 0], [-6554, 65208, 0], [0, 0, 65536]])
        self.assertEqual(new_translation, [-4096, 205, 0])
        self.assertEqual(tm.RELEASE, "1.0")
        stretched = [[65600, 0, 0], [0, 65536, 0], [0, 0, 65536]]
        self.assertEqual(tm.stretch(stretched)[0][0], -1024)
        with tm.release("1.1"):
            self.assertEqual(tm.compose(stretched, [7, 8, 9], [0] * 6)[0][0][0], 65536)

    def test_formats(self):
        record = tm.Record(level=1, x=200, y=100, rho=40000, ref=200, gx=-5, gy=262143)
        self.assertEqual(tm.Record.unpack(record.pack()), record)
        low, high = record.store_words()
        self.assertEqual(low | high << 39, record.pack())
        row = tm.row_pack([1, -1, 8191, -8192, 0, 5], record)
        self.assertEqual(row & 0x3FFF, 1)
        self.assertEqual((row >> 14) & 0x3FFF, 0x3FFF)
        self.assertEqual(row >> 84, 1 | 200 << 1 | 100 << 9 | 40000 << 16 | 200 << 32)
        jq, fields = tm.row_unpack(row)
        self.assertEqual(jq, [1, -1, 8191, -8192, 0, 5])
        word = scene.header_pose(scene.pose(yaw=10, translation=(0.1, -0.2, 0.3)))
        beats = tm.header_beats(word, 0x5A)
        self.assertEqual(tm.header_decode(beats), (word, 0x5A))
        rotation, translation = tm.pose_from_header(word)
        self.assertEqual(tm.pose_pack(rotation, translation), word)
        self.assertEqual(translation, [1640, -3276, 4916])
        self.assertEqual(tm.uplink_beats([-1, 2, 0, 0, 0, 0], 5, 3),
                         [0x2 << 60 | (1 << 42) - 1, 0x2 << 60 | 2] + [0x2 << 60] * 4
                         + [0x3 << 60 | 3 << 48 | 5])
        self.assertEqual(tm.frame_held_beat(0x1FE), 0x1 << 60 | 0xFE)
        camera = scene.camera(2)
        self.assertEqual(tm.Camera.from_registers(camera.registers()), camera)
        beats = tm.warp_beats([[1, -2, 3], [4, 5, 6], [7, 8, -9]], [10, -11, 12], camera, 5120)
        rw, tw, intrinsics, huber = tm.warp_from_beats(beats)
        self.assertEqual((rw, tw, huber, intrinsics.fx), ([[1, -2, 3], [4, 5, 6], [7, 8, -9]],
                                                          [10, -11, 12], 5120, 6400))


class SolverIdentities(unittest.TestCase):

    def values(self):
        generator = random.Random(7)
        for _ in range(2000):
            yield generator.choice((-1, 1)) * generator.randrange(1, 1 << generator.randrange(1, 48))

    def test_multiply_by_one(self):
        one = tm.float_from_int(1)
        for value in self.values():
            number = tm.float_from_int(value)
            self.assertEqual(tm.float_mul(number, one), number)
            self.assertEqual(tm.float_mul(one, number), number)

    def test_sum_with_negation_is_zero(self):
        for value in self.values():
            number = tm.float_from_int(value)
            self.assertEqual(tm.float_add(number, tm.float_neg(number)), tm.ZERO)
            self.assertEqual(tm.float_sub(number, number), tm.ZERO)
            self.assertEqual(tm.float_add(number, tm.ZERO), number)

    def test_reciprocal_of_powers_of_two(self):
        for power in range(0, 60):
            number = tm.float_from_int(1 << power)
            reciprocal = tm.float_recip(number)
            self.assertEqual(reciprocal, (0, 1 << 23, -power))
            self.assertEqual(tm.float_value(reciprocal), Fraction(1, 1 << power))
            self.assertEqual(tm.float_recip(reciprocal), number)
            self.assertEqual(tm.float_recip(tm.float_neg(number)), (1, 1 << 23, -power))

    def test_operations_round_toward_zero(self):
        generator = random.Random(11)
        for _ in range(2000):
            first = tm.float_from_int(generator.randrange(1, 1 << 40))
            second = tm.float_from_int(generator.randrange(1, 1 << 40))
            exact = tm.float_value(first) * tm.float_value(second)
            product = tm.float_value(tm.float_mul(first, second))
            self.assertLessEqual(product, exact)
            self.assertLess(exact - product, exact / (1 << 22))
            exact = tm.float_value(first) + tm.float_value(second)
            total = tm.float_value(tm.float_add(first, second))
            self.assertLessEqual(total, exact)
            self.assertLess(exact - total, exact / (1 << 22))


class Inversion(unittest.TestCase):

    def test_against_exact_inverse(self):
        generator = random.Random(3)
        for _ in range(20):
            base = [[generator.randrange(-3000, 3000) for _ in range(6)] for _ in range(6)]
            matrix = [[sum(base[i][k] * base[j][k] for k in range(6)) + (4000000 if i == j else 0)
                       for j in range(6)] for i in range(6)]
            inverse = tm.invert(matrix, 1)
            self.assertIsNotNone(inverse)
            exact = exact_inverse(matrix)
            mantissas, exponents = tm.block_float(inverse)
            for i in range(6):
                largest = max(abs(value) for value in exact[i])
                for j in range(6):
                    approximate = tm.float_value(inverse[i][j])
                    self.assertLess(abs(approximate - exact[i][j]), largest / (1 << 16))
                    stored = Fraction(mantissas[i][j]) * Fraction(2) ** (exponents[i] - 16)
                    self.assertLess(abs(stored - exact[i][j]), largest / (1 << 15))

    def test_degenerate(self):
        row = [3, -1, 4, 1, -5, 9]
        matrix = [[a * b for b in row] for a in row]
        self.assertIsNone(tm.invert(matrix, 1))
        self.assertEqual(tm.block_float(None), ([[0] * 6 for _ in range(6)], [0] * 6))
        self.assertIsNone(tm.invert([[0] * 6 for _ in range(6)], 0))
        self.assertIsNotNone(tm.invert([[100 if i == j else 0 for j in range(6)] for i in range(6)], 100))
        self.assertIsNone(tm.invert([[99 if i == j else 0 for j in range(6)] for i in range(6)], 100))


def exact_inverse(matrix):
    """Inverse in exact fractions by Gauss-Jordan elimination with row pivoting."""
    size = len(matrix)
    work = [[Fraction(value) for value in row] + [Fraction(int(i == j)) for j in range(size)]
            for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        work[column], work[pivot] = work[pivot], work[column]
        divisor = work[column][column]
        work[column] = [value / divisor for value in work[column]]
        for row in range(size):
            if row != column and work[row][column]:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


class MemoryLayout(unittest.TestCase):

    def test_footprints_touch_four_banks(self):
        for level in (0, 1):
            for y in range(tm.MAP_HEIGHT[level] - 1):
                for x in range(tm.MAP_WIDTH[level] - 1):
                    texels = tm.footprint(level, x, y)
                    tiles = {texel["tile"] for texel in texels}
                    banks = {texel["tile"] % tm.BANKS for texel in texels}
                    self.assertEqual(len(banks), len(tiles), (level, x, y))

    def test_banks_hold_250_tiles(self):
        counts = [0] * tm.BANKS
        for level in (0, 1):
            for y in range(0, tm.MAP_HEIGHT[level], 4):
                for x in range(0, tm.MAP_WIDTH[level], 4):
                    texel = tm.texel_address(level, x, y)
                    self.assertLess(texel["address"], 250)
                    counts[texel["bank"]] += 1
        self.assertEqual(counts, [250] * tm.BANKS)

    def test_stream_order(self):
        level0 = [bytes([(x + 7 * y) & 0xFF for x in range(160)]) for y in range(120)]
        level1 = [bytes([(2 * x + y) & 0xFF for x in range(80)]) for y in range(60)]
        beats = tm.beats_from_maps(level0, level1)
        self.assertEqual(len(beats), tm.BEATS)
        self.assertEqual(beats[0] & 0xFF, level0[0][0])
        self.assertEqual((beats[0] >> 32) & 0xFF, level0[1][0])
        self.assertEqual(beats[1] & 0xFF, level0[2][0])
        tiles = tm.tiles_from_beats(beats)
        for level, image in ((0, level0), (1, level1)):
            for y in range(tm.MAP_HEIGHT[level]):
                for x in range(tm.MAP_WIDTH[level]):
                    texel = tm.texel_address(level, x, y)
                    self.assertEqual(tiles[texel["tile"]][texel["byte"]], image[y][x])


class SystemBehaviour(unittest.TestCase):

    def test_record_store_rejects(self):
        good = [(1, 0, 0, 1), (1, 0, 0, 2), (1, 0, 0, 3), (0, 0, 1, 4), (0, 1, 2, 5)]
        cases = [good[:2] + good[3:], good[:1] + [(1, 1, 0, 2)], good[:3] + good[:1] + good[3:],
                 good[:4] + good[:1] + good[4:]]
        for beats in cases:
            store = system.RecordStore()
            events = [store.beat(*beat) for beat in beats]
            self.assertEqual(events.count("rejected"), 1, beats)
            self.assertEqual(store.state, "sync")
            self.assertTrue(store.rejected)
        store = system.RecordStore()
        events = [store.beat(*beat) for beat in [(0, 1, 0, 9)] + good]
        self.assertEqual(events[-1], "complete")
        self.assertFalse(store.rejected)

    def test_partition_drops(self):
        partition = system.Partition()
        self.assertIsNone(partition.beat(0, True, 0))
        events = [partition.beat(0, index == 10, 1) for index in range(11)]
        self.assertEqual(events[-1], "short")
        events = [partition.beat(0, index == 3000, 2) for index in range(3001)]
        self.assertEqual(events[2999], "long")
        events = [partition.beat(0, index == 2999, 3) for index in range(3000)]
        self.assertEqual(events[-1], "held")
        self.assertEqual(partition.frame, 3)
        self.assertTrue(partition.dropped)

    def test_realignment_wraps(self):
        tracker = system.Tracker()
        tracker.ring_write(system.CONTROL, 1)
        for camera, number in enumerate((255, 0, 0, 254)):
            partition = tracker.partitions[camera]
            partition.state, partition.frame = "held", number
        tracker.advance()
        self.assertEqual([partition.state for partition in tracker.partitions],
                         ["load", "held", "held", "load"])
        self.assertTrue(tracker.realigned)

    def test_refused_writes(self):
        tracker = system.Tracker()
        self.assertTrue(tracker.ring_write(system.ITERATIONS, 0x1234))
        self.assertEqual(tracker.ring_read(system.ITERATIONS), 4)
        self.assertFalse(tracker.ring_write(system.CONTROL, 3))
        self.assertTrue(tracker.ring_write(system.CONTROL, 1))
        self.assertFalse(tracker.ring_write(system.ITERATIONS, 2))
        self.assertEqual(tracker.ring_read(system.ITERATIONS), 4)
        self.assertTrue(tracker.ring_write(system.CONTROL, 0))
        self.assertEqual(tracker.ring_read(0x19), 0)


class Plausibility(unittest.TestCase):

    def test_cost_falls_and_pose_converges(self):
        pool = gen_cases.Pool()
        driver = gen_cases.Driver("plausibility", pool)
        driver.configure(**dict(gen_cases.STANDARD, iterations=4))
        driver.control(1)
        keyframe = driver.add_keyframe(gen_cases.Keyframe(scene.pose(), scene.pose(), 0x01,
                                                          [128] * 4, 5))
        driver.send_keyframe(keyframe)
        driver.frames(driver.good(0, 0))
        costs = [int(line.split(" cost ")[1].split()[0]) for line in driver.tracker.trace
                 if " cost " in line]
        self.assertEqual(len(costs), 4)
        self.assertLess(costs[-1], costs[0] / 10)
        tag, word, _ = driver.tracker.poses[0]
        start = scene.pose_error(scene.header_pose(scene.pose()), gen_cases.POOL[0])
        final = scene.pose_error(word, gen_cases.POOL[0])
        self.assertLess(final[0], start[0] / 4)
        self.assertLess(final[1], start[1] / 4)
        self.assertLess(driver.tracker.largest_jr, 1 << 13)

    def test_update_keeps_the_switch_shift(self):
        pool = gen_cases.Pool()
        poses = []
        for later in (0, 3):
            driver = gen_cases.Driver("shift", pool)
            driver.configure(**gen_cases.STANDARD)
            keyframe = driver.add_keyframe(gen_cases.Keyframe(scene.pose(), scene.pose(), 0x02,
                                                              [64] * 4, 6))
            driver.control(1)
            driver.send_keyframe(keyframe)
            driver.control(0)
            driver.write(system.JAC_SHIFT, later)
            driver.control(1)
            driver.frames(driver.good(0, 0))
            poses.append(driver.tracker.poses)
        self.assertEqual(poses[0], poses[1])

    def test_rotation_drift(self):
        run = drift.track(drift.path(3, 1))
        rows = drift.replay(run["header"], run["deltas"], run["poses"])
        self.assertGreater(rows[-1]["scale"], 1e-4)
        self.assertLess(rows[-1]["scale"], drift.SCALE_BOUND)
        self.assertLess(rows[-1]["angle"], 0.01)
        run["deltas"][1][0][3] += 1
        with self.assertRaises(RuntimeError):
            drift.replay(run["header"], run["deltas"], run["poses"])


    def test_second_order_drift(self):
        with tm.release("1.1"):
            run = drift.track(drift.path(3, 4))
            rows = drift.replay(run["header"], run["deltas"], run["poses"])
        self.assertLess(max(row["gram"] for row in rows), drift.GRAM_BOUND / 4)
        self.assertEqual(tm.RELEASE, "1.0")

    def test_drift_targets_fail_on_growth(self):
        def rows(grams, angles):
            return [dict(frame=index + 1, gram=gram, track_angle=angle, track_mm=1.0)
                    for index, (gram, angle) in enumerate(zip(grams, angles))]
        steady = dict(rows=rows([1e-5] * 300, [0.02] * 300))
        self.assertEqual(drift.misses(steady), [])
        stretched = dict(rows=rows([1e-5] * 299 + [2e-4], [0.02] * 300))
        self.assertEqual(len(drift.misses(stretched)), 1)
        growing = dict(rows=rows([1e-5] * 300, [0.02] * 250 + [0.05] * 50))
        self.assertEqual(len(drift.misses(growing)), 1)
        short = dict(rows=rows([1e-5] * 60, [0.02] * 60))
        self.assertEqual(len(drift.misses(short)), 1)


class GeneratedCases(unittest.TestCase):

    def test_cases_match_generator(self):
        committed = os.path.join(ROOT, "tests", "cases")
        self.assertTrue(os.path.isdir(os.path.join(committed, "workload")),
                        "tests/cases has not been generated")
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.main(["--out", folder, "--quiet"])
            self.assertEqual(tm.RELEASE, "1.0")
            for path, _, names in os.walk(folder):
                relative = os.path.relpath(path, folder)
                mismatch = filecmp.cmpfiles(path, os.path.join(committed, relative), names,
                                            shallow=False)
                self.assertEqual(mismatch[1:], ([], []), relative)


class Releases(unittest.TestCase):

    def test_release_cases_need_a_folder(self):
        with self.assertRaises(SystemExit):
            gen_cases.main(["--release", "1.1", "--quiet"])
        with tm.release("1.1"), self.assertRaises(SystemExit):
            gen_cases.main(["--quiet"])
        self.assertEqual(tm.RELEASE, "1.0")

    def test_unknown_release(self):
        with self.assertRaises(ValueError):
            with tm.release("2.0"):
                pass
        tm.RELEASE = "0.9"
        try:
            with self.assertRaises(ValueError):
                tm.compose([[65536, 0, 0], [0, 65536, 0], [0, 0, 65536]], [0, 0, 0], [0] * 6)
        finally:
            tm.RELEASE = "1.0"


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
