#!/usr/bin/env python3
import argparse
import math
import random
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from prf_model import (ANGLE_UNITS_PER_RADIAN, CANDIDATES, CONVERGED, LIMITED, LOST, ROI_BEATS,
                       ROI_COLUMNS, ROI_ROWS, SINGULAR, STATUS_NAMES, TEMPLATE_POINTS, WINDOW_X,
                       WINDOW_Y, Parameters, Partition, Pose, feed_pose_words, pack,
                       parse_point_word, point_word, pose_trig, pose_word, run_job, to_signed)

# OBJECT
ARMS = ((18.0, 5.0), (6.0, 10.0))   # half width, half height in pixels
CORNER_RADIUS = 2.0
FILLET_RADIUS = 2.0
EDGE_SIGMA = 0.8
TINY_GRADIENT = 1e-3
CONTOUR_RAYS = 8192

# PASS TIMING ESTIMATE
LOAD_CYCLES = 1024
SOLVE_CYCLES = 650


# SHAPE

def rounded_box(x, y, half_width, half_height, radius):
    qx = abs(x) - half_width + radius
    qy = abs(y) - half_height + radius
    return math.hypot(max(qx, 0.0), max(qy, 0.0)) + min(max(qx, qy), 0.0) - radius


def smooth_min(a, b, radius):
    blend = max(radius - abs(a - b), 0.0) / radius
    return min(a, b) - blend * blend * radius / 4


def cross_distance(x, y):
    bars = [rounded_box(x, y, width, height, CORNER_RADIUS) for width, height in ARMS]
    return smooth_min(bars[0], bars[1], FILLET_RADIUS)


def edge_intensity(distance, sigma):
    return 0.5 * math.erfc(distance / (sigma * math.sqrt(2.0)))


@dataclass
class Placement:
    x: float            # object centre in pixels
    y: float
    angle: int          # 1/65536 turn
    scale: int = 16384  # Q2.14

    def to_object(self, x, y):
        turn = 2.0 * math.pi * self.angle / 65536
        size = self.scale / 16384
        dx = x - self.x
        dy = y - self.y
        return ((math.cos(turn) * dx + math.sin(turn) * dy) / size,
                (-math.sin(turn) * dx + math.cos(turn) * dy) / size)

    def pose(self):
        return Pose(round(256 * self.x), round(256 * self.y), self.angle, self.scale)


# RENDERING

def quantized(x, y):
    # Rounding each component can lengthen a unit vector past 1.0, which the
    # format excludes, so the longer component is trimmed.
    qx = round(16384 * x)
    qy = round(16384 * y)
    while qx * qx + qy * qy > 16384 * 16384:
        if abs(qx) >= abs(qy):
            qx -= 1 if qx > 0 else -1
        else:
            qy -= 1 if qy > 0 else -1
    return qx, qy


def intensity(placements, x, y, sigma):
    return max(edge_intensity(cross_distance(*placement.to_object(x, y)), sigma)
               for placement in placements)


def unit_gradient(gx, gy, knee=0.0):
    magnitude = math.hypot(gx, gy)
    if magnitude < TINY_GRADIENT:
        return 0, 0
    length = max(magnitude, knee)
    return quantized(gx / length, gy / length)


def render(placements, knee=False, sigma=EDGE_SIGMA):
    # A knee at the peak magnitude of a straight edge scales the gradient
    # instead of normalizing it, so its length falls off across the edge.
    peak = 0.0
    if knee:
        size = placements[0].scale / 16384
        peak = 0.5 * math.erf(1.0 / (sigma * size * math.sqrt(2.0)))
    pixels = {}
    for row in range(ROI_ROWS):
        for column in range(ROI_COLUMNS):
            right = intensity(placements, column + 1, row, sigma)
            left = intensity(placements, column - 1, row, sigma)
            below = intensity(placements, column, row + 1, sigma)
            above = intensity(placements, column, row - 1, sigma)
            pixels[row, column] = unit_gradient((right - left) / 2, (below - above) / 2, peak)
    return pixels


def random_pixels(rng):
    pixels = {}
    for row in range(ROI_ROWS):
        for column in range(ROI_COLUMNS):
            turn = rng.uniform(0.0, 2.0 * math.pi)
            pixels[row, column] = quantized(math.cos(turn), math.sin(turn))
    return pixels


def flat_pixels():
    return {(row, column): (0, 0) for row in range(ROI_ROWS) for column in range(ROI_COLUMNS)}


def beats_of(pixels):
    beats = []
    for index in range(ROI_BEATS):
        row = index // 32
        column = 2 * (index % 32)
        even = pixels[row, column]
        odd = pixels[row, column + 1]
        beats.append(pack((even[0], 0, 16), (even[1], 16, 16), (odd[0], 32, 16), (odd[1], 48, 16)))
    return beats


# TEMPLATES

def edge_direction(x, y):
    step = 1e-4
    gx = cross_distance(x - step, y) - cross_distance(x + step, y)
    gy = cross_distance(x, y - step) - cross_distance(x, y + step)
    length = math.hypot(gx, gy)
    return gx / length, gy / length


def template_word(x, y, origin=(0.0, 0.0)):
    return point_word(round(256 * (x - origin[0])), round(256 * (y - origin[1])),
                      *quantized(*edge_direction(x, y)))


def contour(count, origin=(0.0, 0.0)):
    # The cross is star-shaped about its centre, so one bisection per ray
    # finds the edge.
    outline = []
    for index in range(CONTOUR_RAYS):
        turn = 2.0 * math.pi * index / CONTOUR_RAYS
        inside, outside = 0.0, 40.0
        for _ in range(40):
            middle = (inside + outside) / 2
            if cross_distance(middle * math.cos(turn), middle * math.sin(turn)) < 0:
                inside = middle
            else:
                outside = middle
        outline.append((inside * math.cos(turn), inside * math.sin(turn)))

    # equal arc length
    lengths = [0.0]
    for index in range(CONTOUR_RAYS):
        following = outline[(index + 1) % CONTOUR_RAYS]
        lengths.append(lengths[-1] + math.dist(outline[index], following))
    words = []
    segment = 0
    for index in range(count):
        target = lengths[-1] * index / count
        while lengths[segment + 1] < target:
            segment += 1
        start = outline[segment]
        end = outline[(segment + 1) % CONTOUR_RAYS]
        fraction = (target - lengths[segment]) / (lengths[segment + 1] - lengths[segment])
        words.append(template_word(start[0] + fraction * (end[0] - start[0]),
                                   start[1] + fraction * (end[1] - start[1]), origin))
    return words


def collinear_template(count):
    # top edge of the long arm, clear of the corners and fillets
    half = count // 2
    points = [-16.0 + 8.0 * index / (half - 1) for index in range(half)]
    points += [8.0 + 8.0 * index / (count - half - 1) for index in range(count - half)]
    return [template_word(x, -ARMS[0][1]) for x in points]


def random_template(rng, count, radius):
    words = []
    while len(words) < count:
        x = rng.uniform(-radius, radius)
        y = rng.uniform(-radius, radius)
        if math.hypot(x, y) > radius:
            continue
        turn = rng.uniform(0.0, 2.0 * math.pi)
        words.append(point_word(round(256 * x), round(256 * y),
                                *quantized(math.cos(turn), math.sin(turn))))
    return words


# CANDIDATES

def perturbed(rng, pose, shift, turn):
    return Pose(pose.x + rng.randint(-shift, shift), pose.y + rng.randint(-shift, shift),
                (pose.angle + rng.randint(-turn, turn)) & 0xFFFF, pose.scale)


def degrees(value):
    return round(value * 65536 / 360)


# CASES

class CaseError(Exception):
    pass


@dataclass
class Case:
    name: str
    description: str
    pixels: dict
    template: list
    poses: list
    params: Parameters
    spare_poses: list = field(default_factory=list)
    checks: list = field(default_factory=list)


WORKLOAD_OBJECT = Placement(31.6, 15.3, 65536 - degrees(2), 18022)
WORKLOAD_PARAMS = dict(step_thr=0x0020, astep_thr=0x0020)


def statuses(result):
    return [records[-1].status for records in result.trace]


def iterations(result):
    return [len(records) for records in result.trace]


def require(condition, message):
    if not condition:
        raise CaseError(message)


def every_record(result):
    return [record for records in result.trace for record in records]


def refined(statuses):
    return all(status in (CONVERGED, LIMITED) for status in statuses)


def workload_case():
    rng = random.Random(101)
    true = WORKLOAD_OBJECT.pose()
    poses = [perturbed(rng, true, 512, degrees(3)) for _ in range(8)]

    def check(result):
        final = statuses(result)
        counts = iterations(result)
        require(final.count(CONVERGED) >= 5, "fewer than 5 of 8 converge")
        require(refined(final), "a candidate is singular or lost")
        require(min(max(counts[:4]), max(counts[4:])) >= 4, "the groups share fewer than 4 rounds")
        halves = {record.pose.angle >> 15 for record in every_record(result)}
        require(halves == {0, 1}, "no candidate crosses angle zero")

    return Case("workload",
                "Eight candidates within 2 px and 3 degrees of a rendered cross at -2 degrees "
                "and scale 1.1, refined with a 512-point edge template.",
                render([WORKLOAD_OBJECT]), contour(512), poses,
                Parameters(512, 8, **WORKLOAD_PARAMS), checks=[check])


def virus_case():
    # Sixteen candidates are prepared at START in about 720 cycles, so the passes already run back
    # to back when the gate-level power window opens 1,000 cycles after START.
    count = 16
    rng = random.Random(202)
    pixels = random_pixels(rng)

    # Each random point is followed by its reflection through the origin with the gradient
    # reversed, so that every field of the feed word changes sign from one point to the next.
    template = []
    for word in random_template(rng, 256, 11.0):
        ox, oy, tx, ty = parse_point_word(word)
        template += [word, point_word(-ox, -oy, -tx, -ty)]

    poses = [Pose(32 * 256 + rng.randint(-256, 256), 16 * 256 + rng.randint(-256, 256),
                  rng.randint(0, 0xFFFF), rng.randint(14746, 18022))
             for _ in range(count)]

    def check(result):
        require(statuses(result) == [LIMITED] * count, "a candidate stops before ITER_MAX")
        require(all(record.results[10] == 512 for record in every_record(result)),
                "a point leaves the ROI")

    return Case("virus",
                "Sixteen candidates on random unit gradients, with zero thresholds and small step "
                "limits, so that every slot of every group runs for all 12 passes with every point "
                "in range. The 512-point template holds 256 random points, each followed by its "
                "reflection through the origin with the gradient reversed. Four groups keep the "
                "passes back to back, and sixteen candidates are prepared in about 720 cycles.",
                pixels, template, poses,
                Parameters(512, count, step_thr=0, astep_thr=0, max_step=0x0020,
                           max_astep=0x0040, iter_max=12), checks=[check])


def schedule_case(name, description, count, points, seed, spare=0):
    rng = random.Random(seed)
    true = WORKLOAD_OBJECT.pose()
    poses = [perturbed(rng, true, 256, degrees(2)) for _ in range(count)]
    spare_poses = [perturbed(rng, true, 256, degrees(2)) for _ in range(spare)]

    def check(result):
        require(refined(statuses(result)), "a candidate is singular or lost")

    params = Parameters(points, count, det_min=0, **WORKLOAD_PARAMS)
    return Case(name, description, render([WORKLOAD_OBJECT]), contour(points), poses, params,
                spare_poses, [check])


def stagger_case():
    rng = random.Random(404)
    true = WORKLOAD_OBJECT.pose()
    poses = []
    for index in range(8):
        fraction = index / 7
        turn = rng.uniform(0.0, 2.0 * math.pi)
        rotation = round(degrees(4) * fraction * rng.choice((-1, 1)))
        poses.append(Pose(true.x + round(640 * fraction * math.cos(turn)),
                          true.y + round(640 * fraction * math.sin(turn)),
                          (true.angle + rotation) & 0xFFFF, true.scale))
    params = Parameters(512, 8, max_step=0x0080, max_astep=0x0080, **WORKLOAD_PARAMS)

    def check(result):
        counts = iterations(result)
        require(len(set(counts)) >= 4, "fewer than 4 different stop iterations")
        require(len(set(counts[:4])) >= 2 and len(set(counts[4:])) >= 2,
                "a group has candidates that all stop together")
        require(any(params.max_step in (abs(record.solution.dx), abs(record.solution.dy))
                    for record in every_record(result)), "no step reaches MAX_STEP")

    return Case("r1_stagger",
                "Eight candidates from 0 to 2.5 px and 4 degrees off the cross, with steps "
                "limited to 0.5 px, so that they stop at different iterations and early passes "
                "are clamped.",
                render([WORKLOAD_OBJECT]), contour(512), poses, params, checks=[check])


def short_template_case(name, length, seed):
    rng = random.Random(seed)
    true = WORKLOAD_OBJECT.pose()
    poses = [perturbed(rng, true, 256, degrees(2)) for _ in range(3)]
    poses.append(Pose(100 * 256, 10 * 256, 0, 16384))

    def check(result):
        require(statuses(result) == [SINGULAR] * 4, "a candidate is not singular")
        counted = [records for records in result.trace if records[0].results[10] >= length]
        require(len(counted) == 3, "the determinant test is not reached")

    return Case(name,
                f"A {length}-point template with MIN_POINTS {length}, so that three candidates "
                "on the cross stop as singular on the determinant test and one outside the ROI "
                "on the count.",
                render([WORKLOAD_OBJECT]), contour(length), poses,
                Parameters(length, 4, min_points=length, **WORKLOAD_PARAMS), checks=[check])


def collinear_case():
    rng = random.Random(505)
    true = WORKLOAD_OBJECT.pose()
    poses = [perturbed(rng, true, 256, degrees(2)) for _ in range(4)]

    def check(result):
        require(statuses(result) == [SINGULAR] * 4, "a candidate is not singular")
        require(all(records[0].results[10] >= 16 for records in result.trace),
                "too few points in range")

    return Case("r2_collinear",
                "Thirty-two template points on one straight edge of the cross, which leaves H "
                "singular in the direction along the edge.",
                render([WORKLOAD_OBJECT]), collinear_template(32), poses,
                Parameters(32, 4, **WORKLOAD_PARAMS), checks=[check])


def outside_case():
    rng = random.Random(606)
    true = WORKLOAD_OBJECT.pose()
    poses = [Pose(100 * 256, 10 * 256, 0, 16384),
             Pose(-20 * 256, -5 * 256, degrees(10), 16384),
             Pose(32 * 256, 80 * 256, 0, 16384)]
    poses += [perturbed(rng, true, 256, degrees(2)) for _ in range(3)]

    def check(result):
        final = statuses(result)
        require(final[:3] == [SINGULAR] * 3, "an outside candidate is not singular")
        require(all(len(records) == 1 and records[0].results[10] == 0
                    for records in result.trace[:3]), "an outside candidate scores points")
        require(refined(final[3:]), "an inside candidate fails")

    return Case("r2_outside",
                "Three candidates with every point outside the ROI stop as singular after one "
                "pass with a count of zero, beside three ordinary candidates.",
                render([WORKLOAD_OBJECT]), contour(512), poses,
                Parameters(512, 6, **WORKLOAD_PARAMS), checks=[check])


def flat_case():
    rng = random.Random(707)
    true = WORKLOAD_OBJECT.pose()
    poses = [perturbed(rng, true, 512, degrees(3)) for _ in range(4)]

    def check(result):
        require(statuses(result) == [SINGULAR] * 4, "a candidate is not singular")
        require(all(records[0].results[10] == 64 and records[0].solution.det == 0
                    for records in result.trace), "a point is out of range or det is nonzero")

    return Case("r2_flat",
                "An ROI of zero gradients: every point is in range but H is zero, so every "
                "candidate stops as singular after one pass.",
                flat_pixels(), contour(64), poses,
                Parameters(64, 4, **WORKLOAD_PARAMS), checks=[check])


EDGE_OBJECTS = [Placement(1.5, 10.5, degrees(1)), Placement(63.6, 21.3, 65536 - degrees(1))]


def edge_case():
    rng = random.Random(808)
    left, right = (placement.pose() for placement in EDGE_OBJECTS)
    poses = [perturbed(rng, left, 192, degrees(2)) for _ in range(4)]
    poses += [Pose(round(256 * 62.7) + rng.randint(-64, 64), right.y + rng.randint(-128, 128),
                   right.angle, right.scale) for _ in range(4)]
    template = contour(512)

    def check(result):
        final = statuses(result)
        require(refined(final[:4]), "a candidate near the left cross fails")
        require(final[4:] == [LOST] * 4, "a candidate near the right cross is not lost")
        require(all(records[0].results[10] < 512 for records in result.trace),
                "a candidate has every point in range")
        addresses = boundary_addresses(result, template)
        for address in ((-1, "x"), (0, "x"), (62, "x"), (63, "x"),
                        (-1, "y"), (0, "y"), (30, "y"), (31, "y")):
            require(address in addresses, f"no point at {address[1]}0 = {address[0]}")

    return Case("r2_edge",
                "Two crosses cut by the ROI edges: candidates near the left one refine with part "
                "of the template out of range, and candidates near the right one, whose true pose "
                "is past x = 63, are lost.",
                render(EDGE_OBJECTS), template, poses,
                Parameters(512, 8, det_min=0, **WORKLOAD_PARAMS), checks=[check])


def boundary_addresses(result, template):
    partition = Partition()
    found = set()
    for record in every_record(result):
        cos, sin, sc, ss = pose_trig(record.pose)
        partition.take_pose(*feed_pose_words(record.pose.x, record.pose.y, sc, ss, cos, sin, 1))
        for point in template:
            terms = partition.evaluate(point)
            found.add((terms.x0, "x"))
            found.add((terms.y0, "y"))
    return found


def oscillate_case():
    rng = random.Random(909)
    true = WORKLOAD_OBJECT.pose()
    poses = [perturbed(rng, true, 384, degrees(3)) for _ in range(4)]
    params = Parameters(512, 4, iter_max=8, **WORKLOAD_PARAMS)

    def alternates(records):
        tail = records[-4:]
        for axis in ("dx", "dy", "da"):
            steps = [getattr(record.solution, axis) for record in tail]
            if all(a * b < 0 for a, b in zip(steps, steps[1:])):
                return True
        return False

    def check(result):
        oscillating = [records for records in result.trace
                       if records[-1].status == LIMITED and alternates(records)]
        require(len(oscillating) >= 2, "fewer than 2 candidates oscillate into ITER_MAX")

    return Case("r3_oscillate",
                "The cross with softer edges and gradients scaled at the edge's peak instead of "
                "normalized, so that the score peak is smooth and Gauss-Newton overshoots it. "
                "Two candidates alternate across the peak until ITER_MAX 8.",
                render([WORKLOAD_OBJECT], knee=True, sigma=1.3), contour(512), poses, params,
                checks=[check])


def saturation_case():
    rng = random.Random(1010)
    far_object = Placement(31.0, 16.0, 0)
    origin = (98.0, 0.0)
    template = contour(512, origin)
    poses = [Pose(0x7FFF - rng.randint(0, 96), 16 * 256 + rng.randint(-128, 128),
                  rng.randint(-degrees(3), degrees(3)) & 0xFFFF, 16384) for _ in range(4)]
    params = Parameters(512, 4, max_step=0x0080, max_astep=0x0040, det_min=0,
                        **WORKLOAD_PARAMS)

    def check(result):
        require(statuses(result) == [LOST] * 4 and result.passes == 1,
                "a candidate is not lost after one pass")
        records = every_record(result)
        require(any(record.solution.dx == params.max_step and
                    record.pose.x + record.solution.dx > 0x7FFF for record in records),
                "no step saturates x")
        require(any(abs(record.solution.da) == params.max_astep for record in records),
                "no angle step is clamped")

    return Case("saturation",
                "A template whose origin lies 98 px right of the cross, so that the true pose "
                "is past x = 128 px. Steps clamp at MAX_STEP and MAX_ASTEP, x saturates and "
                "every candidate is lost after one pass.",
                render([far_object]), template, poses, params, checks=[check])


def angle_jacobian_limits(result, pixels, template):
    # Saturated ja sits exactly at a limit of the 24-bit range, which an
    # unsaturated sum of these terms reaches only by chance.
    partition = Partition()
    partition.load(beats_of(pixels))
    high = (1 << 23) - 1
    found = []
    for record in every_record(result):
        cos, sin, sc, ss = pose_trig(record.pose)
        partition.take_pose(*feed_pose_words(record.pose.x, record.pose.y, sc, ss, cos, sin, 1))
        terms = [partition.evaluate(point) for point in template]
        values = [term.ja for term in terms if term.in_range]
        found.append((values.count(high), values.count(-high - 1)))
    return found


def jacobian_case():
    # Unit gradients of random sign along x: where the signs of a pixel's right
    # and lower neighbours both differ from its own, jx and jy both reach 2.0.
    # At scale 1.5 and whole-pixel positions, ux - uy then exceeds 256 px for
    # the points far out in the template, which drives ja past 2^23.
    rng = random.Random(1111)
    pixels = {(row, column): (rng.choice((-1, 1)) * 16384, 0)
              for row in range(ROI_ROWS) for column in range(ROI_COLUMNS)}
    poses = [Pose(256 * (-128 + index), 256 * (127 - index), 0, 24576) for index in range(4)]
    template = []
    while len(template) < 64:
        word = point_word(512 * rng.randint(44, 63), -512 * rng.randint(33, 42), 16384, 0)
        if word not in template:
            template.append(word)
    params = Parameters(64, 4, max_step=0x7FFF, max_astep=0x7FFF, det_min=0)

    def check(result):
        require(statuses(result) == [LOST] * 4 and result.passes == 1,
                "a candidate is not lost after one pass")
        limits = angle_jacobian_limits(result, pixels, template)
        require(all(high > 0 and low > 0 for high, low in limits),
                "a candidate has no point with ja at each limit")
        require(any(record.pose.x + record.solution.dx < -0x8000 for record in every_record(result)),
                "no new x saturates at -128 px")

    return Case("ja_saturation",
                "Random signs of a gradient along x, and candidates at x = -128 px and "
                "y = 127 px with scale 1.5, whose template points lie 132 to 189 px right and "
                "99 to 126 px up. Points where the sign flips to both neighbours saturate ja at "
                "both ends of its 24-bit range on every candidate. Every candidate is lost after "
                "one pass, and a new x below -128 px saturates. A wrap in place of that "
                "saturation would still land outside the window.",
                pixels, template, poses, params, checks=[check])


def saturated_quotients(record):
    scales = (256, 256, ANGLE_UNITS_PER_RADIAN)
    limit = (1 << 17) - 1
    found = []
    for scale, numerator in zip(scales, record.solution.numerators):
        if abs(scale * numerator) // abs(record.solution.det) > limit:
            found.append(-1 if (numerator < 0) != (record.solution.det < 0) else 1)
    return found


def quotient_case():
    # The gradient turns by 0.03 rad a column and 0.0125 rad a row, so jx and
    # jy keep nearly the same ratio at every point and H is close to singular
    # in x and y. Only the rounding of the gradients separates them.
    rng = random.Random(28)
    turn_x, turn_y = 0.03, 0.0125
    pixels = {(row, column): quantized(math.cos(turn_x * column + turn_y * row),
                                       math.sin(turn_x * column + turn_y * row))
              for row in range(ROI_ROWS) for column in range(ROI_COLUMNS)}
    template = []
    for _ in range(24):
        x = rng.uniform(-10.0, 10.0)
        y = rng.uniform(-8.0, 8.0)
        turn = turn_x * (32 + x) + turn_y * (16 + y) + math.pi / 2 + rng.uniform(-0.3, 0.3)
        template.append(point_word(round(256 * x), round(256 * y),
                                   *quantized(math.cos(turn), math.sin(turn))))
    poses = [Pose(32 * 256 + rng.randint(-128, 128), 16 * 256 + rng.randint(-128, 128),
                  rng.randint(-100, 100) & 0xFFFF, 16384) for _ in range(4)]
    params = Parameters(24, 4, max_step=0x7FFF, max_astep=0x7FFF, iter_max=1, det_min=0)

    def check(result):
        signs = [saturated_quotients(record) for record in every_record(result)]
        require(sum(1 for found in signs if found) >= 2,
                "fewer than 2 candidates with a saturated quotient")
        require({sign for found in signs for sign in found} == {-1, 1},
                "the quotient does not saturate with both signs")

    return Case("quotient_saturation",
                "A gradient that turns slowly and evenly across the ROI, so that jx and jy keep "
                "nearly one ratio and H is close to singular. Two of the four candidates have "
                "every quotient saturated at 2^17 - 1, with both signs, before the steps clamp "
                "at 0x7FFF. ITER_MAX 1 ends the job after one pass.",
                pixels, template, poses, params, checks=[check])


NEGATIVE_OBJECTS = [Placement(-1.5, 16.0, degrees(1)), Placement(44.0, -1.5, 65536 - degrees(1))]


def negative_case():
    rng = random.Random(1313)
    left, top = (placement.pose() for placement in NEGATIVE_OBJECTS)
    poses = [Pose(rng.randint(64, 320), left.y + rng.randint(-128, 128), left.angle, left.scale)
             for _ in range(4)]
    poses += [Pose(top.x + rng.randint(-128, 128), rng.randint(64, 320), top.angle, top.scale)
              for _ in range(4)]
    params = Parameters(128, 8, det_min=0, **WORKLOAD_PARAMS)

    def moved(record):
        return record.pose.x + record.solution.dx, record.pose.y + record.solution.dy

    def check(result):
        require(statuses(result) == [LOST] * 8, "a candidate is not lost")
        last = [moved(records[-1]) for records in result.trace]
        require(all(x < 0 and 0 <= y <= WINDOW_Y for x, y in last[:4]),
                "a candidate near the left cross is not lost on a negative x alone")
        require(all(y < 0 and 0 <= x <= WINDOW_X for x, y in last[4:]),
                "a candidate near the top cross is not lost on a negative y alone")

    return Case("negative_pose",
                "Two crosses whose centres lie just past the left and the top edge of the ROI. "
                "Candidates start inside the window and refine towards them, until a new x or a "
                "new y below zero, with the other coordinate inside the window, makes them lost.",
                render(NEGATIVE_OBJECTS), contour(128), poses, params, checks=[check])


def all_cases():
    return [
        workload_case(),
        virus_case(),
        schedule_case("r1_8cand_16pt",
                      "Two groups with a 16-point template, so that every pass is far shorter "
                      "than a group's solve. All eight candidates run to ITER_MAX.",
                      8, 16, 303),
        schedule_case("r1_5cand",
                      "Five candidates, so that the second group has one live slot and three "
                      "idle ones. Candidates 5 to 7 hold poses that the job must leave alone.",
                      5, 128, 305, spare=3),
        schedule_case("r1_7cand",
                      "Seven candidates, so that the second group has one idle slot. "
                      "Candidate 7 holds a pose that the job must leave alone.",
                      7, 128, 307, spare=1),
        stagger_case(),
        short_template_case("r2_len1", 1, 501),
        short_template_case("r2_len2", 2, 502),
        collinear_case(),
        outside_case(),
        flat_case(),
        edge_case(),
        oscillate_case(),
        saturation_case(),
        jacobian_case(),
        quotient_case(),
        negative_case(),
    ]


# OUTPUT

def estimate_cycles(result, params):
    pass_cycles = 8 + 1 + 3 * params.tpl_len + 1
    remaining = [0] * ((params.cand_count + 3) // 4)
    for candidate, records in enumerate(result.trace):
        remaining[candidate // 4] = max(remaining[candidate // 4], len(records))
    cycles = LOAD_CYCLES
    while any(remaining):
        live = [group for group, count in enumerate(remaining) if count]
        for group in live:
            if len(live) > 1:
                cycles += max(pass_cycles, SOLVE_CYCLES)
            else:
                cycles += pass_cycles + SOLVE_CYCLES
            remaining[group] -= 1
    return cycles


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def trace_text(case, table_in, result):
    lines = ["Generated by model/gen_cases.py. Values are decimal unless marked.",
             f"case {case.name}",
             "params " + " ".join(f"{name}={value}" for name, value in zip(
                 ("TPL_LEN", "CAND_COUNT", "STEP_THR", "ASTEP_THR", "MAX_STEP", "MAX_ASTEP",
                  "ITER_MAX", "MIN_POINTS", "DET_MIN"), case.params.register_values())),
             f"passes {result.passes}",
             ""]
    for candidate, records in enumerate(result.trace):
        lines.append(f"candidate {candidate} word0 0x{table_in[4 * candidate]:016x}")
        for n, record in enumerate(records, 1):
            pose = record.pose
            sums = " ".join(str(to_signed(word, 48)) for word in record.results[:10])
            solution = record.solution
            lines.append(f"  pass {n} pose x={pose.x} y={pose.y} a={pose.angle} s={pose.scale}")
            lines.append(f"    sums {sums} count={record.results[10]}")
            lines.append(f"    k={solution.k} det={solution.det} step dx={solution.dx} "
                         f"dy={solution.dy} da={solution.da} status={STATUS_NAMES[record.status]}")
        lines.append(f"  rank {result.table[4 * candidate + 3]}")
    return "\n".join(lines) + "\n"


def build(case):
    table_in = [0] * (4 * CANDIDATES)
    for candidate, pose in enumerate(case.poses + case.spare_poses):
        table_in[4 * candidate] = pose_word(pose)
    template = (case.template + [0] * TEMPLATE_POINTS)[:TEMPLATE_POINTS]
    beats = beats_of(case.pixels)
    result = run_job(beats, template, table_in, case.params)
    for check in case.checks:
        check(result)
    for word in range(4 * case.params.cand_count, 4 * CANDIDATES):
        require(result.table[word] == table_in[word], "a candidate past CAND_COUNT changed")

    # No vector may rest on a zero determinant at DET_MIN 0, on a step limit
    # above 0x7FFF or on a threshold above its step limit, since the hardware
    # rule for these is not settled.
    params = case.params
    require(params.max_step <= 0x7FFF and params.max_astep <= 0x7FFF, "step limit above 0x7FFF")
    require(params.step_thr <= params.max_step and params.astep_thr <= params.max_astep,
            "threshold above its step limit")
    require(not any(record.solution.singular and record.solution.det == 0 and params.det_min == 0
                    and record.results[10] >= params.min_points
                    for record in every_record(result)), "zero determinant at DET_MIN 0")
    return beats, template, table_in, result


def summary_table(rows):
    header = ("case", "candidates", "points", "passes", "cycles")
    widths = [max(len(str(row[column])) for row in rows + [header])
              for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def readme_text(cases, rows):
    descriptions = "\n".join(f"``{case.name}``\n" + textwrap.fill(case.description, 76,
                                                                   initial_indent="    ",
                                                                   subsequent_indent="    ")
                             + "\n" for case in cases)
    names = [f"``{case.name}``" for case in cases if case.params.det_min == 0]
    determinant_note = textwrap.fill(
        "The cases " + ", ".join(names[:-1]) + " and " + names[-1] + " use DET_MIN 0. With a "
        "short template, a partly visible one or a far template origin, a well-conditioned "
        "system near its optimum has a determinant below 2^40, since det grows with the cube "
        "of the in-range count and shrinks by 2^-3k with the normalizing shift. The cases "
        "``ja_saturation`` and ``quotient_saturation`` need it because their systems are close "
        "to singular by design.", 76)
    return f"""Test cases
==========

Every file in this directory is written by ``model/gen_cases.py`` from fixed
seeds and must not be edited by hand. Run ``python3 model/gen_cases.py`` from
the repository root after any change to the model or to a case. The expected
results come from the reference model in ``model/prf_model.py``.

Each case directory holds the inputs of one job and its expected table:

================= ===============================================================
file              contents
================= ===============================================================
``roi.hex``       1,024 lines of 16 hex digits, beat k on line k
``template.hex``  512 point words, zero past TPL_LEN
``table_in.hex``  256 table words (word 4c+w), with word 0 of each candidate set
                  and words 1 to 3 zero
``params.hex``    9 lines of 8 hex digits: TPL_LEN, CAND_COUNT, STEP_THR,
                  ASTEP_THR, MAX_STEP, MAX_ASTEP, ITER_MAX, MIN_POINTS, DET_MIN
                  (offsets 0x010 to 0x030)
``table_out.hex`` the whole table after DONE, candidates from CAND_COUNT on
                  equal to ``table_in.hex``
``expect.txt``    the pass-by-pass trace of every candidate, for debugging only
================= ===============================================================

``index.txt`` lists the case names, one a line.

The workload and the directed cases use the reset values of STEP_THR and
ASTEP_THR (0x0020). Near the optimum the steps dither around zero by more
than 0x0010, because every product is floored and the angle step
overshoots.

{determinant_note}

Cases
-----

{descriptions}
Sizes
-----

Passes is the expected PASS_COUNT. Cycles is a rough core-cycle count of the
load and the job, taking a pass as 10 + 3 TPL_LEN cycles and a group's solve as
{SOLVE_CYCLES} cycles. It leaves out the AHB writes of the template and table.

{summary_table(rows)}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    cases = all_cases()
    rows = []
    failures = 0
    for case in cases:
        try:
            beats, template, table_in, result = build(case)
        except CaseError as error:
            print(f"{case.name}: {error}", file=sys.stderr, flush=True)
            failures += 1
            continue
        directory = arguments.output / case.name
        directory.mkdir(parents=True, exist_ok=True)
        (directory / "roi.hex").write_text(hex_lines(beats, 16))
        (directory / "template.hex").write_text(hex_lines(template, 16))
        (directory / "table_in.hex").write_text(hex_lines(table_in, 16))
        (directory / "params.hex").write_text(hex_lines(case.params.register_values(), 8))
        (directory / "table_out.hex").write_text(hex_lines(result.table, 16))
        (directory / "expect.txt").write_text(trace_text(case, table_in, result))
        cycles = estimate_cycles(result, case.params)
        names = [STATUS_NAMES[status] for status in statuses(result)]
        tally = ", ".join(f"{name} {names.count(name)}" for name in STATUS_NAMES if name in names)
        print(f"{case.name}: passes {result.passes}, about {cycles} cycles, {tally}", flush=True)
        rows.append((case.name, case.params.cand_count, case.params.tpl_len, result.passes,
                     cycles))

    if failures:
        print(f"{failures} case(s) failed their checks", file=sys.stderr)
        return 1
    (arguments.output / "index.txt").write_text("".join(f"{case.name}\n" for case in cases))
    (arguments.output / "README.rst").write_text(readme_text(cases, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
