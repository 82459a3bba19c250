import argparse
import contextlib
import sys
from dataclasses import dataclass
from fractions import Fraction

MAP_WIDTH = (160, 80)
MAP_HEIGHT = (120, 60)
TILE_BASE = (0, 1200)
TILE_COLUMNS = (40, 20)
TILES = 1500
BANKS = 6
BEATS = 3000
MAX_RECORDS = 512
HESSIAN_BITS = 48
GRADIENT_BITS = 42
COST_BITS = 48
DELTA_FRACTION = (14, 14, 14, 16, 16, 16)
EXPONENT_LIMIT = 512

# "1.0" composes to first order, "1.1" to second order with the rotation re-orthonormalized
RELEASE = "1.0"
RELEASES = ("1.0", "1.1")


@contextlib.contextmanager
def release(name):
    """Compose as the named release inside the block, and restore the setting after it."""
    global RELEASE
    if name not in RELEASES:
        raise ValueError(f"unknown release {name!r}")
    previous = RELEASE
    RELEASE = name
    try:
        yield
    finally:
        RELEASE = previous


# integer helpers

def sat(value, bits):
    """Clamp to the range of a signed integer of the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    """Read a two's-complement field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    """Write a signed value as a two's-complement field."""
    return value & ((1 << bits) - 1)


def pack_fields(values, width):
    """Pack signed or unsigned values into one integer, the first at bit 0."""
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, width) << (width * index)
    return word


def unpack_fields(word, width, count, is_signed=True):
    """Split an integer into fields of equal width, the first at bit 0."""
    values = []
    for index in range(count):
        value = (word >> (width * index)) & ((1 << width) - 1)
        values.append(signed(value, width) if is_signed else value)
    return values


# camera calibration and configuration copy

@dataclass
class Camera:
    fx: int
    fy: int
    cx: int
    cy: int
    ifx: int
    ify: int
    rc: list
    tc: list

    def registers(self):
        """Nine register words of the camera, k = 0 to 8."""
        r = self.rc
        pairs = [(self.fx, self.fy), (self.cx, self.cy), (self.ifx, self.ify),
                 (r[0][0], r[0][1]), (r[0][2], r[1][0]), (r[1][1], r[1][2]),
                 (r[2][0], r[2][1]), (r[2][2], self.tc[0]), (self.tc[1], self.tc[2])]
        return [unsigned(low, 16) | unsigned(high, 16) << 16 for low, high in pairs]

    @classmethod
    def from_registers(cls, words):
        """Camera from its nine register words."""
        halves = []
        for word in words:
            halves += [word & 0xFFFF, (word >> 16) & 0xFFFF]
        fx, fy, cx, cy, ifx, ify = halves[:6]
        r = [signed(value, 16) for value in halves[6:15]]
        t = [signed(value, 16) for value in halves[15:18]]
        return cls(fx, fy, cx, cy, ifx, ify, [r[0:3], r[3:6], r[6:9]], t)


def cross_matrix(vector):
    """Skew-symmetric matrix [v]x."""
    return [[0, -vector[2], vector[1]],
            [vector[2], 0, -vector[0]],
            [-vector[1], vector[0], 0]]


def config_precompute(camera):
    """P = [tc]x Rc in s18.12 and p = Rc^T tc in s18.14, taken at the configuration copy."""
    rc, tc = camera.rc, camera.tc
    cross = cross_matrix(tc)
    big_p = [[sat(sum(cross[i][k] * rc[k][j] for k in range(3)) >> 14, 18) for j in range(3)]
             for i in range(3)]
    small_p = [sat(sum(rc[k][i] * tc[k] for k in range(3)) >> 12, 18) for i in range(3)]
    return big_p, small_p


# record, row and pose formats

@dataclass
class Record:
    level: int
    x: int
    y: int
    rho: int
    ref: int
    gx: int
    gy: int

    def pack(self):
        """78-bit record word."""
        return (self.level | self.x << 1 | self.y << 9 | self.rho << 16 | self.ref << 32
                | unsigned(self.gx, 19) << 40 | unsigned(self.gy, 19) << 59)

    @classmethod
    def unpack(cls, word):
        """Record from its 78-bit word."""
        return cls(word & 1, (word >> 1) & 0xFF, (word >> 9) & 0x7F, (word >> 16) & 0xFFFF,
                   (word >> 32) & 0xFF, signed(word >> 40, 19), signed(word >> 59, 19))

    def store_words(self):
        """The two 39-bit record store words (store 0, store 1)."""
        word = self.pack()
        return word & ((1 << 39) - 1), word >> 39


def row_pack(jq, record):
    """128-bit row: six s14 Jq elements, then level, x, y, rho and ref."""
    word = pack_fields(jq, 14)
    return (word | record.level << 84 | record.x << 85 | record.y << 93 | record.rho << 100
            | record.ref << 116)


def row_unpack(word):
    """Jq and the pixel fields of a 128-bit row."""
    jq = unpack_fields(word, 14, 6)
    record = Record((word >> 84) & 1, (word >> 85) & 0xFF, (word >> 93) & 0x7F,
                    (word >> 100) & 0xFFFF, (word >> 116) & 0xFF, 0, 0)
    return jq, record


def pose_from_header(word):
    """Internal rig pose (R s18.16, t s18.14) from a 192-bit header pose."""
    fields = unpack_fields(word, 16, 12)
    rotation = [[fields[3 * i + j] << 2 for j in range(3)] for i in range(3)]
    translation = [fields[9 + i] << 2 for i in range(3)]
    return rotation, translation


def pose_pack(rotation, translation):
    """192-bit pose port word, R >> 2 and t >> 2 cut to 16 bits."""
    fields = [rotation[i][j] >> 2 for i in range(3) for j in range(3)]
    fields += [translation[i] >> 2 for i in range(3)]
    return pack_fields(fields, 16)


def header_beats(pose_word, tag):
    """rec_data of the three header beats of a keyframe."""
    beats = [(pose_word >> (64 * k)) & ((1 << 64) - 1) for k in range(3)]
    beats[0] |= (tag & 0xFF) << 64
    return beats


def header_decode(beats):
    """Header pose word and tag from three header beats."""
    word = 0
    for k, beat in enumerate(beats):
        word |= (beat & ((1 << 64) - 1)) << (64 * k)
    return word, (beats[0] >> 64) & 0xFF


# keyframe switch

def normalize(u0, v0, camera):
    """Normalized coordinates xn, yn in s18.16 of a level-0 pixel."""
    xn = sat((((u0 << 6) - camera.cx) * camera.ifx) >> 11, 18)
    yn = sat((((v0 << 6) - camera.cy) * camera.ify) >> 11, 18)
    return xn, yn


def jacobian_row(record, camera, big_p, jac_shift):
    """Camera-frame row Jc, rig-frame row Jr and quantized row Jq of one record, with the steps."""
    level = record.level
    u0 = record.x << level
    v0 = record.y << level
    xn, yn = normalize(u0, v0, camera)
    a = sat(((record.gx >> 1) * (camera.fx >> level)) >> 13, 18)
    b = sat(((record.gy >> 1) * (camera.fy >> level)) >> 13, 18)
    rho = record.rho
    xr = sat((xn * rho) >> 16, 18)
    yr = sat((yn * rho) >> 16, 18)
    xx = sat((xn * xn) >> 18, 18)
    yy = sat((yn * yn) >> 18, 18)
    xy = sat((xn * yn) >> 18, 18)

    jc = [sat((a * rho) >> 16, 18),
          sat((b * rho) >> 16, 18),
          sat((-(a * xr) - b * yr) >> 16, 18),
          sat((-(a * xy) - b * (yy + 16384)) >> 18, 18),
          sat((a * (xx + 16384) + b * xy) >> 18, 18),
          sat((b * xn - a * yn) >> 20, 18)]

    rc = camera.rc
    jr = [0] * 6
    for j in range(3):
        jr[j] = sat((jc[0] * rc[0][j] + jc[1] * rc[1][j] + jc[2] * rc[2][j]) >> 14, 18)
        jr[3 + j] = sat((4 * (jc[0] * big_p[0][j] + jc[1] * big_p[1][j] + jc[2] * big_p[2][j])
                         + jc[3] * rc[0][j] + jc[4] * rc[1][j] + jc[5] * rc[2][j]) >> 14, 18)
    jq = [sat(value >> jac_shift, 14) for value in jr]
    return dict(u0=u0, v0=v0, xn=xn, yn=yn, a=a, b=b, xr=xr, yr=yr, xx=xx, yy=yy, xy=xy,
                jc=jc, jr=jr, jq=jq)


def hessian_accumulate(hessian, jq):
    """Add the outer product of one quantized row to a 6x6 integer Hessian."""
    for j in range(6):
        for k in range(6):
            hessian[j][k] += jq[j] * jq[k]


def hessian_damp(hessian, damping):
    """Hessian with DAMPING added to the diagonal, checked against its 48-bit range."""
    damped = [[hessian[j][k] + (damping if j == k else 0) for k in range(6)] for j in range(6)]
    for row in damped:
        for value in row:
            if sat(value, HESSIAN_BITS) != value:
                raise OverflowError("Hessian element leaves 48 bits")
    return damped


# solver float, a tuple (sign, magnitude, exponent)

ZERO = (0, 0, 0)


def check_exponent(value):
    """Raise when a solver float leaves its exponent range."""
    if not -EXPONENT_LIMIT <= value[2] < EXPONENT_LIMIT:
        raise OverflowError(f"solver exponent {value[2]} out of range")
    return value


def float_from_int(value):
    """Solver float of an integer."""
    if value == 0:
        return ZERO
    magnitude = abs(value)
    length = magnitude.bit_length()
    if length > 24:
        mantissa = magnitude >> (length - 24)
    else:
        mantissa = magnitude << (24 - length)
    return (1 if value < 0 else 0, mantissa, length - 1)


def float_value(value):
    """Exact rational value of a solver float."""
    sign, mantissa, exponent = value
    result = Fraction(mantissa) * Fraction(2) ** (exponent - 23)
    return -result if sign else result


def float_mul(first, second):
    """Solver float product."""
    if first[1] == 0 or second[1] == 0:
        return ZERO
    product = first[1] * second[1]
    sign = first[0] ^ second[0]
    if product >= 1 << 47:
        return check_exponent((sign, product >> 24, first[2] + second[2] + 1))
    return check_exponent((sign, product >> 23, first[2] + second[2]))


def float_add(first, second):
    """Solver float sum."""
    if first[1] == 0:
        return second
    if second[1] == 0:
        return first
    if (first[2], first[1]) >= (second[2], second[1]):
        larger, smaller = first, second
    else:
        larger, smaller = second, first
    distance = larger[2] - smaller[2]
    aligned = 0 if distance > 24 else smaller[1] >> distance
    if larger[0] == smaller[0]:
        total = larger[1] + aligned
        if total >= 1 << 24:
            return check_exponent((larger[0], total >> 1, larger[2] + 1))
        return (larger[0], total, larger[2])
    difference = larger[1] - aligned
    if difference == 0:
        return ZERO
    shift = 24 - difference.bit_length()
    return check_exponent((larger[0], difference << shift, larger[2] - shift))


def float_neg(value):
    """Solver float negation."""
    if value[1] == 0:
        return ZERO
    return (value[0] ^ 1, value[1], value[2])


def float_sub(first, second):
    """Solver float difference."""
    if second[1] == 0:
        return first
    return float_add(first, (second[0] ^ 1, second[1], second[2]))


def float_recip(value):
    """Solver float reciprocal of a non-zero value."""
    if value[1] == 0:
        raise ZeroDivisionError("reciprocal of zero")
    quotient = (1 << 47) // value[1]
    if quotient == 1 << 24:
        return check_exponent((value[0], 1 << 23, -value[2]))
    return check_exponent((value[0], quotient, -value[2] - 1))


def float_less(first, second):
    """Comparison of two solver floats by value."""
    return float_value(first) < float_value(second)


# inversion and block floating point

def invert(hessian, pivot_floor, pivots=None):
    """Gauss-Jordan inverse in solver floats in the specified order, or None when degenerate."""
    a = [[float_from_int(hessian[i][j]) for j in range(6)] for i in range(6)]
    floor = float_from_int(pivot_floor)
    for k in range(6):
        pivot = a[k][k]
        if pivots is not None:
            pivots.append(pivot)
        if float_value(pivot) <= 0 or float_less(pivot, floor):
            return None
        reciprocal = float_recip(pivot)
        for j in range(6):
            if j != k:
                a[k][j] = float_mul(a[k][j], reciprocal)
        for i in range(6):
            if i == k:
                continue
            factor = a[i][k]
            for j in range(6):
                if j != k:
                    a[i][j] = float_sub(a[i][j], float_mul(factor, a[k][j]))
            a[i][k] = float_neg(float_mul(factor, reciprocal))
        a[k][k] = reciprocal
    return a


def block_float(inverse):
    """Rows Hm (s18) and row exponents E of the stored inverse; zero for a degenerate keyframe."""
    if inverse is None:
        return [[0] * 6 for _ in range(6)], [0] * 6
    mantissas, exponents = [], []
    for row in inverse:
        present = [value[2] for value in row if value[1] != 0]
        top = max(present) if present else 0
        values = []
        for sign, mantissa, exponent in row:
            magnitude = mantissa >> (top - exponent + 7) if mantissa else 0
            values.append(-magnitude if sign else magnitude)
        mantissas.append(values)
        exponents.append(top)
    return mantissas, exponents


# camera warp and downlink beats

def camera_warp(rotation, translation, camera, small_p):
    """Camera warp (Rw, tw) from the rig pose, with Q and d."""
    rc, tc = camera.rc, camera.tc
    q = [[sat(sum(rotation[i][k] * rc[j][k] for k in range(3)) >> 14, 18) for j in range(3)]
         for i in range(3)]
    rw = [[sat(sum(rc[i][k] * q[k][j] for k in range(3)) >> 14, 18) for j in range(3)]
          for i in range(3)]
    d = [sat(((translation[i] << 16) - sum(rotation[i][k] * small_p[k] for k in range(3))) >> 16, 18)
         for i in range(3)]
    tw = [sat(((tc[i] << 16) + sum(rc[i][k] * d[k] for k in range(3))) >> 14, 18)
          for i in range(3)]
    return dict(q=q, rw=rw, d=d, tw=tw)


def warp_beats(rw, tw, camera, huber):
    """Downlink data of warp beats 0x200, 0x201 and 0x202."""
    beat0 = pack_fields(rw[0] + rw[1], 18)
    beat1 = pack_fields(rw[2] + tw, 18)
    beat2 = pack_fields([camera.fx, camera.fy, camera.cx, camera.cy, camera.ifx, camera.ify,
                         huber], 16)
    return [beat0, beat1, beat2]


def warp_from_beats(beats):
    """Rw, tw, camera intrinsics and HUBER from three warp beats."""
    first = unpack_fields(beats[0], 18, 6)
    second = unpack_fields(beats[1], 18, 6)
    third = unpack_fields(beats[2], 16, 7, is_signed=False)
    rw = [first[0:3], first[3:6], second[0:3]]
    tw = second[3:6]
    camera = Camera(third[0], third[1], third[2], third[3], third[4], third[5],
                    [[0] * 3 for _ in range(3)], [0, 0, 0])
    return rw, tw, camera, third[6]


# feature maps

def tiles_from_beats(beats):
    """1,500 tile words of 16 bytes each from 3,000 stream beats."""
    tiles = []
    for index in range(TILES):
        word = beats[2 * index] | beats[2 * index + 1] << 64
        tiles.append(word.to_bytes(16, "little"))
    return tiles


def beats_from_maps(level0, level1):
    """3,000 stream beats from a 160x120 and an 80x60 map, each a list of rows."""
    beats = []
    for level, image in enumerate((level0, level1)):
        for tile_row in range(MAP_HEIGHT[level] // 4):
            for tile_column in range(TILE_COLUMNS[level]):
                data = bytearray()
                for r in range(4):
                    row = image[4 * tile_row + r]
                    data += bytes(row[4 * tile_column:4 * tile_column + 4])
                word = int.from_bytes(bytes(data), "little")
                beats += [word & ((1 << 64) - 1), word >> 64]
    return beats


def texel_address(level, column, row):
    """Tile, bank, bank address and byte of a texel."""
    tile = TILE_BASE[level] + (row >> 2) * TILE_COLUMNS[level] + (column >> 2)
    return dict(tile=tile, bank=tile % BANKS, address=tile // BANKS,
                byte=4 * (row & 3) + (column & 3))


def footprint(level, column, row):
    """The four texels (00, 10, 01, 11) of the footprint at its top-left pixel."""
    return [texel_address(level, column + dx, row + dy) for dy in (0, 1) for dx in (0, 1)]


# sample

def sample(row_word, warp, camera, huber, tiles):
    """Warp, validity, footprint, interpolation, residual, Huber weight and gradient terms of one row."""
    jq, record = row_unpack(row_word)
    rw, tw = warp["rw"], warp["tw"]
    level = record.level
    u0 = record.x << level
    v0 = record.y << level
    xn, yn = normalize(u0, v0, camera)
    rho = record.rho
    point = [rw[i][0] * xn + rw[i][1] * yn + (rw[i][2] << 16) + ((rho * tw[i]) << 6)
             for i in range(3)]
    big_x, big_y, big_z = point
    result = dict(jq=jq, level=level, u0=u0, v0=v0, xn=xn, yn=yn, X=big_x, Y=big_y, Z=big_z,
                  valid=False)
    if not (big_z >= 1 << 30 and abs(big_x) < 2 * big_z and abs(big_y) < 2 * big_z):
        result["reason"] = "depth or angle"
        return result

    divisor = big_z >> 14
    xq = ((abs(big_x) >> 14) << 16) // divisor
    yq = ((abs(big_y) >> 14) << 16) // divisor
    xq = -xq if big_x < 0 else xq
    yq = -yq if big_y < 0 else yq
    uf = (camera.fx * xq + (camera.cx << 16)) >> (18 + level)
    vf = (camera.fy * yq + (camera.cy << 16)) >> (18 + level)
    result.update(xq=xq, yq=yq, uf=uf, vf=vf)
    if not (0 <= uf < 16 * (MAP_WIDTH[level] - 1) and 0 <= vf < 16 * (MAP_HEIGHT[level] - 1)):
        result["reason"] = "outside the map"
        return result

    column, line = uf >> 4, vf >> 4
    weight_x, weight_y = uf & 15, vf & 15
    texels = footprint(level, column, line)
    values = [tiles[texel["tile"]][texel["byte"]] for texel in texels]
    intensity = ((16 - weight_x) * (16 - weight_y) * values[0] + weight_x * (16 - weight_y) * values[1]
                 + (16 - weight_x) * weight_y * values[2] + weight_x * weight_y * values[3])
    residual = intensity - (record.ref << 8)
    psi = min(max(residual, -huber), huber)
    terms = [value * psi for value in jq]
    result.update(valid=True, column=column, row=line, weight_x=weight_x, weight_y=weight_y,
                  texels=texels, values=values, intensity=intensity, residual=residual, psi=psi,
                  terms=terms, cost=psi * residual)
    return result


def partition_gradient(rows, count, warp, camera, huber, tiles):
    """Gradient g (s42), cost (u48) and valid count of the first count rows of a partition."""
    gradient = [0] * 6
    cost = 0
    valid = 0
    for index in range(count):
        step = sample(rows[index], warp, camera, huber, tiles)
        if not step["valid"]:
            continue
        for k in range(6):
            gradient[k] += step["terms"][k]
        cost += step["cost"]
        valid += 1
    gradient = [signed(value, GRADIENT_BITS) for value in gradient]
    return gradient, cost & ((1 << COST_BITS) - 1), valid


def uplink_beats(gradient, cost, count):
    """The seven 64-bit beats of a gradient message."""
    beats = [0x2 << 60 | unsigned(value, 42) for value in gradient]
    beats.append(0x3 << 60 | count << 48 | cost)
    return beats


def frame_held_beat(frame):
    """The one beat of a frame-held message."""
    return 0x1 << 60 | (frame & 0xFF)


# update and composition

def update(gradients, mantissas, exponents, jac_shift):
    """Update delta from the four partition gradients and the stored inverse, with the steps."""
    total = [sum(gradient[k] for gradient in gradients) for k in range(6)]
    largest = max(abs(value) for value in total)
    scale = max(0, largest.bit_length() - 17)
    reduced = [value >> scale for value in total]
    products = [sum(mantissas[k][j] * reduced[j] for j in range(6)) for k in range(6)]
    shifts = [exponents[k] - 28 + scale - jac_shift + DELTA_FRACTION[k] for k in range(6)]
    delta = []
    for k in range(6):
        if shifts[k] >= 0:
            delta.append(sat(products[k] << shifts[k], 18))
        else:
            delta.append(sat(products[k] >> -shifts[k], 18))
    return dict(G=total, nG=scale, Gm=reduced, S=products, sh=shifts, delta=delta)


def compose(rotation, translation, delta):
    """Rig pose after composing the inverse update, T exp(-delta), by the composition of RELEASE."""
    if RELEASE == "1.1":
        return compose_second_order(rotation, translation, delta)
    if RELEASE != "1.0":
        raise ValueError(f"unknown release {RELEASE!r}")
    return compose_first_order(rotation, translation, delta)


def compose_first_order(rotation, translation, delta):
    """Release 1.0: first order, rounded toward minus infinity, no re-orthonormalization."""
    v, w = delta[0:3], delta[3:6]
    skew = cross_matrix(w)
    new_rotation = [[sat(((rotation[i][j] << 16) - sum(rotation[i][k] * skew[k][j] for k in range(3)))
                         >> 16, 18) for j in range(3)] for i in range(3)]
    new_translation = [sat(((translation[i] << 16) - sum(rotation[i][k] * v[k] for k in range(3)))
                           >> 16, 18) for i in range(3)]
    return new_rotation, new_translation


def stretch(rotation):
    """E = (I - R^T R) / 2 in s18.20, rounded to nearest."""
    return [[sat(((1 << 32 if a == b else 0) + (1 << 12)
                  - sum(rotation[i][a] * rotation[i][b] for i in range(3))) >> 13, 18)
             for b in range(3)] for a in range(3)]


def step_matrix(correction, w):
    """N = E - W + W^2 / 2 in s18.20, rounded to nearest."""
    skew = cross_matrix(w)
    return [[sat(((correction[k][j] << 13) + (1 << 12) + sum(skew[k][m] * skew[m][j] for m in range(3))
                  - (skew[k][j] << 17)) >> 13, 18) for j in range(3)] for k in range(3)]


def translation_step(v, w):
    """u = v - (w x v) / 2 in s18.18, rounded to nearest."""
    cross = [w[1] * v[2] - w[2] * v[1], w[2] * v[0] - w[0] * v[2], w[0] * v[1] - w[1] * v[0]]
    return [sat(((v[k] << 17) + (1 << 12) - cross[k]) >> 13, 18) for k in range(3)]


def compose_second_order(rotation, translation, delta):
    """Release 1.1: R' = R (I + N) and t' = t - R u, rounded to nearest."""
    v, w = delta[0:3], delta[3:6]
    correction = stretch(rotation)
    matrix = step_matrix(correction, w)
    u = translation_step(v, w)
    new_rotation = [[sat(((rotation[i][j] << 20) + (1 << 19)
                          + sum(rotation[i][k] * matrix[k][j] for k in range(3))) >> 20, 18)
                     for j in range(3)] for i in range(3)]
    new_translation = [sat(((translation[i] << 20) + (1 << 19)
                            - sum(rotation[i][k] * u[k] for k in range(3))) >> 20, 18)
                       for i in range(3)]
    return new_rotation, new_translation


# command line

def read_hex(path):
    """Integers of a $readmemh file, one a line."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def registers_from_ring(path):
    """Register values after every write of a ring file, the last write of each address winning."""
    registers = {}
    for line in read_hex(path):
        registers[line >> 32] = line & 0xFFFFFFFF
    return registers


def camera_from_ring(path, index):
    """Camera calibration from a ring file."""
    registers = registers_from_ring(path)
    base = 0x10 * (index + 1)
    return Camera.from_registers([registers.get(base + k, 0) for k in range(9)])


def print_items(items):
    for name, value in items.items():
        print(f"{name:10s} {value}")


def command_record(arguments):
    camera = camera_from_ring(arguments.ring, arguments.cam)
    big_p, small_p = config_precompute(camera)
    record = Record.unpack(int(arguments.record, 16))
    print_items(dict(level=record.level, x=record.x, y=record.y, rho=record.rho, ref=record.ref,
                     gx=record.gx, gy=record.gy, P=big_p, p=small_p))
    steps = jacobian_row(record, camera, big_p, arguments.jac_shift)
    print_items(steps)
    print(f"{'row':10s} {row_pack(steps['jq'], record):032x}")


def command_warp(arguments):
    camera = camera_from_ring(arguments.ring, arguments.cam)
    big_p, small_p = config_precompute(camera)
    rotation, translation = pose_from_header(int(arguments.pose, 16))
    steps = camera_warp(rotation, translation, camera, small_p)
    print_items(dict(R=rotation, t=translation, P=big_p, p=small_p))
    print_items(steps)
    huber = registers_from_ring(arguments.ring).get(0x04, 0) & 0xFFFF
    for address, beat in zip((0x200, 0x201, 0x202), warp_beats(steps["rw"], steps["tw"], camera, huber)):
        print(f"beat {address:03x}  {beat:032x}")


def command_pixel(arguments):
    if arguments.warp:
        beats = [int(text, 16) for text in arguments.warp.split(",")]
        rw, tw, camera, huber = warp_from_beats(beats)
        warp = dict(rw=rw, tw=tw)
    else:
        camera = camera_from_ring(arguments.ring, arguments.cam)
        big_p, small_p = config_precompute(camera)
        rotation, translation = pose_from_header(int(arguments.pose, 16))
        warp = camera_warp(rotation, translation, camera, small_p)
        huber = registers_from_ring(arguments.ring).get(0x04, 0) & 0xFFFF
    tiles = tiles_from_beats(read_hex(arguments.frame))
    print_items(dict(Rw=warp["rw"], tw=warp["tw"], HUBER=huber))
    print_items(sample(int(arguments.row, 16), warp, camera, huber, tiles))


def command_float(arguments):
    values = [float_from_int(int(text, 0)) for text in arguments.values]
    operations = dict(mul=float_mul, add=float_add, sub=float_sub)
    for text, value in zip(arguments.values, values):
        print(f"{text:>12s} -> {value}")
    if arguments.operation in operations:
        result = operations[arguments.operation](values[0], values[1])
    elif arguments.operation == "recip":
        result = float_recip(values[0])
    elif arguments.operation == "neg":
        result = float_neg(values[0])
    else:
        result = values[0]
    print(f"{arguments.operation:>12s} -> {result} = {float(float_value(result))!r}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.trk_model")
    commands = parser.add_subparsers(dest="command", required=True)
    default_ring = "tests/cases/workload/ring.hex"

    record = commands.add_parser("record", help="keyframe switch steps of one record")
    record.add_argument("record", help="78-bit record in hex")
    record.add_argument("--cam", type=int, default=0)
    record.add_argument("--ring", default=default_ring)
    record.add_argument("--jac-shift", type=int, default=0)
    record.set_defaults(handler=command_record)

    warp = commands.add_parser("warp", help="camera warp and warp beats of a pose")
    warp.add_argument("pose", help="192-bit pose in hex, as on the pose port")
    warp.add_argument("--cam", type=int, default=0)
    warp.add_argument("--ring", default=default_ring)
    warp.set_defaults(handler=command_warp)

    pixel = commands.add_parser("pixel", help="sample steps of one row against a frame")
    pixel.add_argument("row", help="128-bit row in hex")
    source = pixel.add_mutually_exclusive_group(required=True)
    source.add_argument("--pose", help="192-bit pose in hex, warp derived with the ring file")
    source.add_argument("--warp", help="warp beats 0x200,0x201,0x202 in hex, comma separated")
    pixel.add_argument("--frame", required=True, help="frame beat file")
    pixel.add_argument("--cam", type=int, default=0)
    pixel.add_argument("--ring", default=default_ring)
    pixel.set_defaults(handler=command_pixel)

    solver = commands.add_parser("float", help="solver float operations on integers")
    solver.add_argument("operation", choices=["convert", "mul", "add", "sub", "neg", "recip"])
    solver.add_argument("values", nargs="+")
    solver.set_defaults(handler=command_float)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
