from model import trk_model as tm

ID_VALUE = 0x54524B54
COST_LIMIT = (1 << tm.COST_BITS) - 1

CONTROL = 0x01
STATUS = 0x02
ITERATIONS = 0x03
HUBER = 0x04
DAMPING = 0x05
PIVOT_FLOOR = 0x06
JAC_SHIFT = 0x07
FRAMES = 0x08
COST = 0x09
COUNT = 0x0A
BIST_FAIL = 0x0B
UPDATE_MAX = 0x0C

CONFIG_MASKS = {ITERATIONS: 0xF, HUBER: 0xFFFF, DAMPING: 0xFFFFFFFF, PIVOT_FLOOR: 0xFFFFFFFF,
                JAC_SHIFT: 0xF}
for _camera in range(4):
    for _word in range(9):
        CONFIG_MASKS[0x10 * (_camera + 1) + _word] = 0xFFFFFFFF


def camera_base(index):
    """Register address of word 0 of a camera."""
    return 0x10 * (index + 1)


class PortError(Exception):
    """A transfer that the ports would not accept at this point."""


class Partition:
    """Frame acceptance of one trk_cam."""

    def __init__(self):
        self.state = "discard"
        self.beats = []
        self.frame = None
        self.tiles = None
        self.dropped = False
        self.rows = []

    def release(self, state="load"):
        self.state = state
        self.beats = []
        self.frame = None
        self.tiles = None

    def clear(self):
        self.release("discard")

    def ready(self):
        return self.state != "held"

    def beat(self, data, last, frame):
        """Take one stream beat; returns the event it caused, if any."""
        if self.state == "held":
            raise PortError("stream beat while the partition holds a frame")
        if self.state == "discard":
            if last:
                self.state = "load"
                self.beats = []
            return None
        self.beats.append(data)
        index = len(self.beats) - 1
        if index == tm.BEATS - 1:
            if last:
                self.state = "held"
                self.frame = frame & 0xFF
                self.tiles = tm.tiles_from_beats(self.beats)
                self.beats = []
                return "held"
            self.dropped = True
            self.state = "discard"
            self.beats = []
            return "long"
        if last:
            self.dropped = True
            self.beats = []
            return "short"
        return None


class RecordStore:
    """Keyframe acceptance of the record port."""

    def __init__(self):
        self.clear()
        self.rejected = False

    def clear(self):
        self.state = "sync"
        self.headers = []
        self.records = []
        self.counts = [0] * 4

    def ready(self):
        return self.state != "full"

    def reject(self, last):
        self.rejected = True
        self.headers = []
        self.records = []
        self.counts = [0] * 4
        self.state = "sync" if last else "reject"
        return "rejected"

    def beat(self, head, last, camera, data):
        """Take one record port beat; returns the event it caused, if any."""
        if self.state == "full":
            raise PortError("record beat while the store holds a complete keyframe")
        if self.state == "reject":
            if last:
                self.state = "sync"
            return None
        if self.state == "sync":
            if not head:
                return None
            self.headers = [data]
            self.records = []
            self.counts = [0] * 4
            if last:
                return self.reject(last)
            self.state = "header"
            return None
        if self.state == "header":
            if head:
                if len(self.headers) == 3 or last:
                    return self.reject(last)
                self.headers.append(data)
                return None
            if len(self.headers) < 3:
                return self.reject(last)
            self.state = "records"
        if head:
            return self.reject(last)
        if self.counts[camera] == tm.MAX_RECORDS:
            return self.reject(last)
        self.counts[camera] += 1
        self.records.append((camera, tm.Record.unpack(data)))
        if last:
            self.state = "full"
            return "complete"
        return None


class Tracker:
    """Transaction-level model of seoul_trk, driven by the port events of a bench schedule."""

    def __init__(self):
        self.config = {address: 0 for address in CONFIG_MASKS}
        self.run = False
        self.poses = []
        self.trace = []
        self.largest_jr = 0
        self.pivots = []
        self.partitions = [Partition() for _ in range(4)]
        self.store = RecordStore()
        self.running = False
        self.reset_core()

    # core state

    def reset_core(self):
        """Core reset: keyframe, frames, record store, pose register, BIST state and counters."""
        for partition in self.partitions:
            partition.clear()
            partition.dropped = False
        self.store.clear()
        self.store.rejected = False
        self.keyframe = None
        self.rotation = None
        self.translation = None
        self.pose_register = None
        self.in_flight = None
        self.frames_tracked = 0
        self.last_frame = 0
        self.cost = 0
        self.count = 0
        self.realigned = False
        self.bist_done = False
        self.bist_fail = False
        self.running = False
        if self.run:
            self.start()

    def reset_ring(self):
        """Ring reset: run and the BIST request cleared, configuration kept, the frame in flight finished."""
        self.run = False
        self.finish()
        self.running = False

    def start(self):
        """Configuration copy when the core leaves the stopped state with run set."""
        self.copy = dict(self.config)
        self.cameras = []
        for index in range(4):
            base = camera_base(index)
            self.cameras.append(tm.Camera.from_registers([self.copy[base + k] for k in range(9)]))
        self.precomputed = [tm.config_precompute(camera) for camera in self.cameras]
        self.iterations = max(1, self.copy[ITERATIONS])
        self.huber = self.copy[HUBER]
        self.damping = self.copy[DAMPING]
        self.pivot_floor = self.copy[PIVOT_FLOOR]
        self.jac_shift = self.copy[JAC_SHIFT]
        self.running = True
        self.advance()

    def run_bist(self):
        """BIST on a stopped core with no faults: clears as a core reset does for the states."""
        for partition in self.partitions:
            partition.clear()
        self.store.clear()
        self.keyframe = None
        self.bist_done = True
        self.bist_fail = False

    # ports

    def ring_write(self, address, data):
        """Register write from the ring; returns whether it was applied."""
        stopped = not self.running
        if address == CONTROL:
            if data & 3 == 0:
                self.run = False
                self.finish()
                self.running = False
                return True
            if self.run or not stopped or data & 3 == 3:
                return False
            if data & 1:
                self.run = True
                self.start()
            else:
                self.run_bist()
            return True
        if address in CONFIG_MASKS:
            if self.run or not stopped:
                return False
            self.config[address] = data & CONFIG_MASKS[address]
            return True
        return False

    def ring_read(self, address):
        """Register value as read from the ring, or None where the model does not define it."""
        if address == 0x00:
            return ID_VALUE
        if address == CONTROL:
            return int(self.run)
        if address == STATUS:
            return self.status()
        if address in CONFIG_MASKS:
            return self.config[address]
        if address == FRAMES:
            tag = self.keyframe["tag"] if self.keyframe else 0
            return self.frames_tracked & 0xFF | self.last_frame << 8 | tag << 16
        if address == COST:
            return (self.cost >> 16) & 0xFFFFFFFF
        if address == COUNT:
            return self.count & 0xFFF
        if address == BIST_FAIL:
            return 0
        if address == UPDATE_MAX:
            return None
        return 0

    def status(self):
        """STATUS register of a quiet core."""
        bits = [not self.running, self.keyframe is not None,
                bool(self.keyframe and self.keyframe["degenerate"]), False, self.bist_done,
                self.bist_fail, self.store.rejected, self.realigned]
        return sum(int(bit) << index for index, bit in enumerate(bits))

    def record_beat(self, head, last, camera, data):
        """One beat on the record port."""
        event = self.store.beat(head, last, camera, data)
        if event == "complete":
            self.advance()
        return event

    def stream_beat(self, camera, data, last, frame):
        """One beat on a feature stream."""
        event = self.partitions[camera].beat(data, last, frame)
        if event == "held":
            self.advance()
        return event

    def take_pose(self):
        """pose_ready with pose_valid: the pose register empties."""
        if self.pose_register is None:
            raise PortError("no pose offered")
        pose = self.pose_register
        self.pose_register = None
        self.advance()
        return pose

    # scheduling

    def advance(self):
        """Start every switch or frame that can start, the switch first."""
        while self.running and self.in_flight is None:
            if self.store.state == "full":
                self.switch()
                continue
            if not all(partition.state == "held" for partition in self.partitions):
                return
            numbers = [partition.frame for partition in self.partitions]
            older = [any(0 < (other - number) % 256 <= 128 for other in numbers) for number in numbers]
            if any(older):
                for partition, is_older in zip(self.partitions, older):
                    if is_older:
                        partition.release()
                self.realigned = True
                self.trace.append(f"realign frames {numbers}")
                return
            if self.keyframe is None or self.pose_register is not None:
                return
            self.track()

    def switch(self):
        """Keyframe switch: rows, Hessian, damping, inversion, pose and tag."""
        header, tag = tm.header_decode(self.store.headers)
        rows = [[] for _ in range(4)]
        hessian = [[0] * 6 for _ in range(6)]
        for camera, record in self.store.records:
            big_p = self.precomputed[camera][0]
            steps = tm.jacobian_row(record, self.cameras[camera], big_p, self.jac_shift)
            self.largest_jr = max(self.largest_jr, max(abs(value) for value in steps["jr"]))
            rows[camera].append(tm.row_pack(steps["jq"], record))
            tm.hessian_accumulate(hessian, steps["jq"])
        damped = tm.hessian_damp(hessian, self.damping)
        pivots = []
        inverse = tm.invert(damped, self.pivot_floor, pivots)
        self.pivots.append([float(tm.float_value(pivot)) for pivot in pivots])
        mantissas, exponents = tm.block_float(inverse)
        for partition, camera_rows in zip(self.partitions, rows):
            partition.rows = camera_rows
        self.keyframe = dict(tag=tag, mantissas=mantissas, exponents=exponents,
                             degenerate=inverse is None, counts=[len(r) for r in rows],
                             hessian=damped, jac_shift=self.jac_shift)
        self.rotation, self.translation = tm.pose_from_header(header)
        self.store.clear()
        self.trace.append(f"switch tag {tag:02x} records {self.keyframe['counts']} "
                          f"degenerate {int(inverse is None)} E {exponents}")

    def track(self):
        """Start a frame: all its iterations, with the pose held back until the frame ends."""
        frame = self.partitions[0].frame
        counts = self.keyframe["counts"]
        for iteration in range(self.iterations):
            gradients, cost, count, valid = [], 0, 0, []
            for index, partition in enumerate(self.partitions):
                camera = self.cameras[index]
                warp = tm.camera_warp(self.rotation, self.translation, camera,
                                      self.precomputed[index][1])
                gradient, partial_cost, partial_count = tm.partition_gradient(
                    partition.rows, counts[index], warp, camera, self.huber, partition.tiles)
                gradients.append(gradient)
                cost += partial_cost
                count += partial_count
                valid.append(partial_count)
            # Take the keyframe's JAC_SHIFT, because its rows and inverse were quantized with it.
            step = tm.update(gradients, self.keyframe["mantissas"], self.keyframe["exponents"],
                             self.keyframe["jac_shift"])
            self.rotation, self.translation = tm.compose(self.rotation, self.translation,
                                                         step["delta"])
            self.cost = min(cost, COST_LIMIT)
            self.count = count
            self.partition_counts = valid
            self.trace.append(f"frame {frame} iteration {iteration} cost {cost} count {count} "
                              f"{valid} delta {step['delta']}")
        self.in_flight = (self.keyframe["tag"], tm.pose_pack(self.rotation, self.translation), frame)

    def finish(self):
        """End of the frame in flight: pose register, counters and release of the partitions."""
        if self.in_flight is None:
            return False
        tag, word, frame = self.in_flight
        self.in_flight = None
        self.pose_register = (tag, word)
        self.poses.append((tag, word, frame))
        self.frames_tracked += 1
        self.last_frame = frame
        for partition in self.partitions:
            partition.release()
        self.advance()
        return True
