from dataclasses import dataclass, field

# SIZES
ROI_COLUMNS = 64
ROI_ROWS = 32
ROI_BEATS = 1024
BANK_WORDS = 512
TEMPLATE_POINTS = 512
CANDIDATES = 64
TABLE_WORDS = 4 * CANDIDATES
RESULT_WORDS = 11
SUM_BITS = 48

# STATUS CODES
RUNNING = 0
CONVERGED = 1
LIMITED = 2
SINGULAR = 3
LOST = 4
STATUS_NAMES = ("running", "converged", "limited", "singular", "lost")

# CORDIC CONSTANTS
ATAN = (524288, 309505, 163534, 83012, 41667, 20854, 10430, 5215,
        2608, 1304, 652, 326, 163, 81, 41, 20)
CORDIC_GAIN = 39797
ONE = 16384
ANGLE_UNITS_PER_RADIAN = 10430

# ROI WINDOW IN Q7.8
WINDOW_X = 63 << 8
WINDOW_Y = 31 << 8


# BIT HELPERS

def sra(value, shift):
    return value >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field_of(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def signed_field(word, low, bits):
    return to_signed(word >> low, bits)


def pack(*fields):
    word = 0
    for value, low, bits in fields:
        word |= to_unsigned(value, bits) << low
    return word


# JOB PARAMETERS

@dataclass
class Parameters:
    tpl_len: int
    cand_count: int
    step_thr: int = 0x0020
    astep_thr: int = 0x0020
    max_step: int = 0x0400
    max_astep: int = 0x0400
    iter_max: int = 10
    min_points: int = 16
    det_min: int = 1

    def register_values(self):
        return [self.tpl_len, self.cand_count, self.step_thr, self.astep_thr,
                self.max_step, self.max_astep, self.iter_max, self.min_points,
                self.det_min]

    def check_start(self):
        if not 1 <= self.tpl_len <= TEMPLATE_POINTS:
            raise ValueError("TPL_LEN must be 1 to 512")
        if not 1 <= self.cand_count <= CANDIDATES:
            raise ValueError("CAND_COUNT must be 1 to 64")
        if not 1 <= self.iter_max <= 255:
            raise ValueError("ITER_MAX must be 1 to 255")
        widths = (16, 16, 16, 16, 10, 16)
        values = (self.step_thr, self.astep_thr, self.max_step,
                  self.max_astep, self.min_points, self.det_min)
        for value, bits in zip(values, widths):
            if not 0 <= value < 1 << bits:
                raise ValueError("job parameter outside its register field")


# WORD FORMATS

@dataclass
class Pose:
    x: int
    y: int
    angle: int
    scale: int


def pose_word(pose):
    return pack((pose.x, 0, 16), (pose.y, 16, 16), (pose.angle, 32, 16),
                (pose.scale, 48, 16))


def parse_pose_word(word):
    return Pose(signed_field(word, 0, 16), signed_field(word, 16, 16),
                field_of(word, 32, 16), field_of(word, 48, 16))


def point_word(ox, oy, tx, ty):
    return pack((ox, 0, 16), (oy, 16, 16), (tx, 32, 16), (ty, 48, 16))


def parse_point_word(word):
    return tuple(signed_field(word, low, 16) for low in (0, 16, 32, 48))


def trig_word(cos, sin, sc, ss):
    return pack((cos, 0, 16), (sin, 16, 16), (sc, 32, 16), (ss, 48, 16))


def parse_trig_word(word):
    return tuple(signed_field(word, low, 16) for low in (0, 16, 32, 48))


def score_word(score, count):
    return pack((score, 0, 48), (count, 48, 10))


def step_word(dx, dy, da, n, status):
    return pack((dx, 0, 16), (dy, 16, 16), (da, 32, 16), (n, 48, 8),
                (status, 56, 3))


def parse_step_word(word):
    return (signed_field(word, 0, 16), signed_field(word, 16, 16),
            signed_field(word, 32, 16), field_of(word, 48, 8),
            field_of(word, 56, 3))


def feed_pose_words(x, y, sc, ss, cos, sin, active):
    first = pack((x, 0, 16), (y, 16, 16), (sc, 32, 16), (ss, 48, 16))
    second = pack((cos, 0, 16), (sin, 16, 16), (active, 32, 1))
    return first, second


def idle_pose_words():
    return feed_pose_words(0, 0, 0, 0, 0, 0, 0)


# SINE AND COSINE

def cordic(angle):
    quadrant = (angle >> 14) & 3
    z = (angle & 0x3FFF) << 6
    x = CORDIC_GAIN
    y = 0
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - sra(y, i), y + sra(x, i), z - step
        else:
            x, y, z = x + sra(y, i), y - sra(x, i), z + step
    c = clamp(sra(x + 2, 2), -ONE, ONE)
    s = clamp(sra(y + 2, 2), -ONE, ONE)
    return ((c, s), (-s, c), (-c, -s), (s, -c))[quadrant]


def scaled_trig(scale, cos, sin):
    return saturate(sra(scale * cos, 14), 16), saturate(sra(scale * sin, 14), 16)


def pose_trig(pose):
    cos, sin = cordic(pose.angle)
    sc, ss = scaled_trig(pose.scale, cos, sin)
    return cos, sin, sc, ss


# BANK MAPPING

def pixel_location(row, column):
    bank = ((row & 1) << 1) | (column & 1)
    address = ((row >> 1) << 5) | (column >> 1)
    return bank, address


def beat_location(index):
    row = index >> 5
    address = ((row >> 1) << 5) | (index & 31)
    return (row & 1) << 1, address


def unpack_pixel(word):
    return signed_field(word, 0, 16), signed_field(word, 16, 16)


# PARTITION

@dataclass
class PointTerms:
    in_range: bool
    x0: int
    y0: int
    dot: int = 0
    r: int = 0
    jx: int = 0
    jy: int = 0
    ja: int = 0


def interpolate(v00, v01, v10, v11, fx, fy):
    dx0 = v01 - v00
    dx1 = v11 - v10
    top = 256 * v00 + fx * dx0
    bottom = 256 * v10 + fx * dx1
    dv = bottom - top
    value = sra(256 * top + fy * dv, 16)
    ddx = sra(256 * dx0 + fy * (dx1 - dx0), 8)
    ddy = sra(dv, 8)
    return value, ddx, ddy


class Partition:

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(4)]
        self.pose = (0, 0, 0, 0, 0, 0, 0)

    def write_beat(self, index, beat):
        bank, address = beat_location(index)
        self.banks[bank][address] = beat & 0xFFFFFFFF
        self.banks[bank + 1][address] = beat >> 32

    def load(self, beats):
        for index, beat in enumerate(beats):
            self.write_beat(index, beat)

    def read_neighbourhood(self, x0, y0):
        row_address = ((y0 + 1) >> 1, y0 >> 1)
        column_address = ((x0 + 1) >> 1, x0 >> 1)
        words = [[0, 0], [0, 0]]
        for row_parity in (0, 1):
            for column_parity in (0, 1):
                bank = self.banks[2 * row_parity + column_parity]
                address = (row_address[row_parity] << 5) | column_address[column_parity]
                words[row_parity][column_parity] = bank[address]

        # parity swap
        near_row = y0 & 1
        near_column = x0 & 1
        v00 = words[near_row][near_column]
        v01 = words[near_row][near_column ^ 1]
        v10 = words[near_row ^ 1][near_column]
        v11 = words[near_row ^ 1][near_column ^ 1]
        return v00, v01, v10, v11

    def take_pose(self, first, second):
        self.pose = (signed_field(first, 0, 16), signed_field(first, 16, 16),
                     signed_field(first, 32, 16), signed_field(first, 48, 16),
                     signed_field(second, 0, 16), signed_field(second, 16, 16),
                     field_of(second, 32, 1))

    def evaluate(self, point):
        x, y, sc, ss, cos, sin, active = self.pose
        ox, oy, tx, ty = parse_point_word(point)

        # transform
        ux = sra(sc * ox - ss * oy, 14)
        uy = sra(ss * ox + sc * oy, 14)
        px = x + ux
        py = y + uy
        tpx = saturate(sra(cos * tx - sin * ty, 14), 16)
        tpy = saturate(sra(sin * tx + cos * ty, 14), 16)

        # address
        x0 = sra(px, 8)
        fx = px & 0xFF
        y0 = sra(py, 8)
        fy = py & 0xFF
        if not (active and 0 <= x0 <= ROI_COLUMNS - 2 and 0 <= y0 <= ROI_ROWS - 2):
            return PointTerms(False, x0, y0)

        # interpolate
        pixels = [unpack_pixel(word) for word in self.read_neighbourhood(x0, y0)]
        gx, gxx, gxy = interpolate(*(pixel[0] for pixel in pixels), fx, fy)
        gy, gyx, gyy = interpolate(*(pixel[1] for pixel in pixels), fx, fy)

        # score
        dot = sra(tpx * gx + tpy * gy, 14)
        r = ONE - dot
        jx = sra(tpx * gxx + tpy * gyx, 14)
        jy = sra(tpx * gxy + tpy * gyy, 14)
        jr = sra(tpx * gy - tpy * gx, 14)
        ja = saturate(sra(ux * jy - uy * jx, 8) + jr, 24)

        # The hardware carries jx and jy in 19 bits, which only inputs
        # outside the unit-vector formats can exceed. Refuse them here so
        # that no vector depends on an unspecified wrap.
        if not (-(1 << 18) <= jx < 1 << 18 and -(1 << 18) <= jy < 1 << 18):
            raise ValueError("jx or jy exceeds 19 bits, inputs are not unit vectors")

        return PointTerms(True, x0, y0, dot, r, jx, jy, ja)

    def run_pass(self, first, second, points):
        self.take_pose(first, second)
        sums = [0] * RESULT_WORDS
        for point in points:
            terms = self.evaluate(point)
            if not terms.in_range:
                continue
            jx, jy, ja, r = terms.jx, terms.jy, terms.ja, terms.r
            products = (jx * jx, jx * jy, jx * ja, jy * jy, jy * ja, ja * ja,
                        jx * r, jy * r, ja * r)
            for index, product in enumerate(products):
                sums[index] += sra(product, 14)
            sums[9] += terms.dot
            sums[10] += 1
        # one wrap at the end equals a wrap per addition
        words = [to_unsigned(value, SUM_BITS) for value in sums[:10]]
        return words + [sums[10]]


# SOLVER

@dataclass
class Solution:
    singular: bool
    k: int = 0
    det: int = 0
    dx: int = 0
    dy: int = 0
    da: int = 0
    numerators: tuple = ()   # n0, n1 and n2, before the divide


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    limit = (1 << 17) - 1
    return clamp(quotient, -limit, limit)


def solve(results, params):
    count = field_of(results[10], 0, 10)
    if count < params.min_points:
        return Solution(True)

    # normalizing shift
    values = [to_signed(word, SUM_BITS) for word in results[:9]]
    k = 0
    while not all(-(1 << 23) <= sra(value, k) < 1 << 23 for value in values):
        k += 1
    H00, H01, H02, H11, H12, H22, b0, b1, b2 = (sra(value, k) for value in values)

    # cofactors
    C00 = H11 * H22 - H12 * H12
    C01 = H02 * H12 - H01 * H22
    C02 = H01 * H12 - H02 * H11
    C11 = H00 * H22 - H02 * H02
    C12 = H01 * H02 - H00 * H12
    C22 = H00 * H11 - H01 * H01
    det = H00 * C00 + H01 * C01 + H02 * C02
    n0 = C00 * b0 + C01 * b1 + C02 * b2
    n1 = C01 * b0 + C11 * b1 + C12 * b2
    n2 = C02 * b0 + C12 * b1 + C22 * b2

    # A zero determinant is singular even at DET_MIN 0, to avoid a division by zero.
    if det == 0 or abs(det) < params.det_min << 40:
        return Solution(True, k, det)

    # Word 2 holds 16-bit steps, so a limit above 0x7FFF acts as 0x7FFF.
    step_limit = min(params.max_step, 0x7FFF)
    angle_limit = min(params.max_astep, 0x7FFF)
    dx = clamp(divide(256 * n0, det), -step_limit, step_limit)
    dy = clamp(divide(256 * n1, det), -step_limit, step_limit)
    da = clamp(divide(ANGLE_UNITS_PER_RADIAN * n2, det), -angle_limit, angle_limit)
    return Solution(False, k, det, dx, dy, da, (n0, n1, n2))


def stop_test(pose, solution, n, params):
    if solution.singular:
        return SINGULAR, pose
    if (abs(solution.dx) < params.step_thr and abs(solution.dy) < params.step_thr
            and abs(solution.da) < params.astep_thr):
        return CONVERGED, pose
    if n >= params.iter_max:
        return LIMITED, pose
    moved = Pose(saturate(pose.x + solution.dx, 16),
                 saturate(pose.y + solution.dy, 16),
                 (pose.angle + solution.da) & 0xFFFF,
                 pose.scale)
    if not (0 <= moved.x <= WINDOW_X and 0 <= moved.y <= WINDOW_Y):
        return LOST, pose
    return RUNNING, moved


# RANKING

def rank_candidates(table, cand_count):
    scored = []
    unscored = []
    for candidate in range(cand_count):
        status = parse_step_word(table[4 * candidate + 2])[4]
        if status in (CONVERGED, LIMITED):
            score = to_signed(table[4 * candidate + 1], SUM_BITS)
            scored.append((-score, candidate))
        else:
            unscored.append(candidate)
    order = [candidate for _, candidate in sorted(scored)] + unscored
    ranks = [0] * cand_count
    for rank, candidate in enumerate(order):
        ranks[candidate] = rank
    return ranks


# JOB

@dataclass
class PassRecord:
    pose: Pose
    results: list
    solution: Solution
    status: int


@dataclass
class JobResult:
    table: list
    passes: int
    trace: list = field(default_factory=list)


def run_job(beats, template, table, params):
    params.check_start()
    if len(beats) != ROI_BEATS or len(table) != TABLE_WORDS:
        raise ValueError("ROI or table has the wrong size")
    partition = Partition()
    partition.load(beats)
    points = template[:params.tpl_len]
    table = list(table)
    trace = [[] for _ in range(params.cand_count)]

    # START preparation
    for candidate in range(params.cand_count):
        base = 4 * candidate
        table[base + 1] = 0
        table[base + 2] = 0
        table[base + 3] = trig_word(*pose_trig(parse_pose_word(table[base])))

    # passes by group
    groups = (params.cand_count + 3) // 4
    running = [candidate < params.cand_count for candidate in range(4 * groups)]
    iterations = [0] * (4 * groups)
    passes = 0
    while any(running):
        for group in range(groups):
            slots = range(4 * group, 4 * group + 4)
            if not any(running[candidate] for candidate in slots):
                continue
            passes += 1
            for candidate in slots:
                if not running[candidate]:
                    continue
                base = 4 * candidate
                pose = parse_pose_word(table[base])
                cos, sin, sc, ss = parse_trig_word(table[base + 3])
                first, second = feed_pose_words(pose.x, pose.y, sc, ss, cos, sin, 1)
                results = partition.run_pass(first, second, points)

                iterations[candidate] += 1
                n = iterations[candidate]
                solution = solve(results, params)
                status, next_pose = stop_test(pose, solution, n, params)
                trace[candidate].append(PassRecord(pose, results, solution, status))

                table[base + 1] = score_word(results[9], results[10])
                table[base + 2] = step_word(solution.dx, solution.dy, solution.da,
                                            n, status)
                if status == RUNNING:
                    table[base] = pose_word(next_pose)
                    table[base + 3] = trig_word(*pose_trig(next_pose))
                else:
                    running[candidate] = False

    # ranks into word 3
    for candidate, rank in enumerate(rank_candidates(table, params.cand_count)):
        table[4 * candidate + 3] = rank
    return JobResult(table, passes, trace)
