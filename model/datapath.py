"""Bit-exact core datapath, counted in groups of four symbols."""

import math
from collections import deque

# Every core stage advances only with a new group, so all delays are in groups.
# Group m leaves when group m + 22 enters, its coefficient update is used
# from group m + 28 on, and PHASE shows it from group m + 17 on.
LOOP_GROUPS = 28
OUTPUT_GROUPS = 22
PHASE_GROUPS = 16
LOOK_AHEAD = 4
WINDOW_GROUPS = 8

# by CONTROL[1:0]
LEVEL_UNIT = (256, 128, 64, 64)
LEVELS = {256: 2, 128: 4, 64: 8}
DISTANCE_SHIFT = {256: 2, 128: 1, 64: 0}

RESET_CONTROL = 0x12
RESET_LMS_STEP = 0x0A08
RESET_GAIN = 0x10000


def round_half_up(value):
    return math.floor(value + 0.5)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


# Sine and cosine

SINE_TABLE = [round_half_up(2047 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]


def sin_cos(phase):
    angle = phase >> 2
    quadrant = angle >> 8
    offset = angle & 255
    s0 = SINE_TABLE[offset]
    c0 = SINE_TABLE[256 - offset]
    return ((s0, c0), (c0, -s0), (-s0, -c0), (-c0, s0))[quadrant]


# Test phases and folded distance
#
# The distance folds each dimension onto the nearest level without a
# multiplier, after Low-complexity and modulation-format-independent carrier
# phase estimation scheme using linear approximation for elastic optical
# networks, section 2.1, equation 4.

def phase_table(count):
    table = []
    for b in range(count):
        phi = round_half_up(1024 * b / count)
        angle = 2 * math.pi * phi / 4096
        table.append((phi, round_half_up(512 * math.cos(angle)), round_half_up(512 * math.sin(angle))))
    return table


def folded_distance(value, unit):
    distance = abs(abs(value) - 256)
    if unit <= 128:
        distance = abs(distance - 128)
    if unit == 64:
        distance = abs(distance - 64)
    return min(distance >> DISTANCE_SHIFT[unit], 63)


# indexed by z + 4096 over the 13-bit range of a rotated symbol
DISTANCE_TABLE = {unit: [folded_distance(z, unit) for z in range(-4096, 4096)] for unit in (256, 128, 64)}


# Search and interpolation, on the linear relation between phase error and
# distance of the same reference, section 2.1

def interpolate(window, table):
    count = len(table)
    best = min(range(count), key=lambda b: (window[b], b))
    minus = window[(best - 1) % count]
    plus = window[(best + 1) % count]
    if minus < plus:
        direction, near, far = -1, minus, plus
    else:
        direction, near, far = 1, plus, minus
    numerator = far - near
    denominator = far - window[best]
    fraction = 0 if denominator == 0 else min(16 * numerator // denominator, 15)
    half_step = round_half_up(512 / count)
    return (table[best][0] + direction * ((fraction * half_step) >> 4)) % 1024


def unwrap(estimate, previous):
    difference = signed(estimate - previous, 10)
    return (previous + difference) % 4096


# Slicer

def decide(value, unit):
    limit = (LEVELS[unit] - 1) * unit
    return max(-limit, min(limit, 2 * unit * (value // (2 * unit)) + unit))


def quadrant(ui, uq):
    if ui >= 0:
        return 0 if uq >= 0 else 3
    return 1 if uq >= 0 else 2


def point_label(di, dq, quad, unit):
    a, b = ((di, dq), (dq, -di), (-di, -dq), (-dq, di))[quad]
    ia = (a - unit) // (2 * unit)
    ib = (b - unit) // (2 * unit)
    if unit == 128:
        return (ia << 2) | (ib << 3)
    if unit == 64:
        return (ia << 2) | (ib << 4)
    return 0


def symbol_word(label, soft_i, soft_q):
    return label | ((soft_i & 0x1FF) << 6) | ((soft_q & 0x1FF) << 15)


class Datapath:
    """State of the core from the corrector to the coefficient registers."""

    def __init__(self, test_phases=8, control=RESET_CONTROL, lms_step=RESET_LMS_STEP,
                 dc_i=0, dc_q=0, gain=RESET_GAIN, cross=0):
        self.table = phase_table(test_phases)
        self.control = control
        self.lms_step = lms_step
        self.coefficients = [signed(dc_i, 16), signed(dc_q, 16), signed(gain, 18), signed(cross, 18)]
        self.entered = 0
        self.scores = deque([[0] * test_phases for _ in range(WINDOW_GROUPS)], maxlen=WINDOW_GROUPS)
        self.waiting = deque()
        self.updates = {}
        self.previous_phase = 0
        self.previous_quadrant = 0
        self.phases = []
        self.words = []

    @property
    def unit(self):
        return LEVEL_UNIT[self.control & 3]

    def step_shifts(self):
        return self.lms_step & 0xF, (self.lms_step >> 8) & 0xF

    # Corrector

    def correct(self, raw):
        dc_i, dc_q, gain, cross = self.coefficients
        dcu_i, dcu_q = dc_i >> 6, dc_q >> 6
        gu, pu = gain >> 6, cross >> 6
        corrected = []
        for si, sq in raw:
            xi = si - dcu_i
            xq = sq - dcu_q
            corrected.append((2 * xi, sat((gu * xq + pu * xi) >> 9, 12)))
        return corrected

    def group_scores(self, corrected, erased):
        distance = DISTANCE_TABLE[self.unit]
        live = [symbol for symbol, gone in zip(corrected, erased) if not gone]
        return [sum(distance[((yi * c + yq * s) >> 9) + 4096] + distance[((yq * c - yi * s) >> 9) + 4096]
                    for yi, yq in live)
                for _, c, s in self.table]

    # Derotation, slicer and update of one group

    def finish(self, group, phase):
        sine, cosine = sin_cos(phase)
        unit = self.unit
        words = []
        error_i = []
        error_q = []
        for (yi, yq), gone in zip(group["corrected"], group["erased"]):
            if gone:
                words.append(0)
                error_i.append(0)
                error_q.append(0)
                continue
            ui = sat((yi * cosine + yq * sine) >> 11, 12)
            uq = sat((yq * cosine - yi * sine) >> 11, 12)
            di, dq = decide(ui, unit), decide(uq, unit)
            quad = quadrant(ui, uq)
            label = ((quad - self.previous_quadrant) & 3) | point_label(di, dq, quad, unit)
            self.previous_quadrant = quad
            words.append(symbol_word(label, sat(ui >> 2, 9), sat(uq >> 2, 9)))
            ei, eq = ui - di, uq - dq
            error_i.append(sign(ei * cosine - eq * sine))
            error_q.append(sign(eq * cosine + ei * sine))

        word = 0
        for j, symbol in enumerate(words):
            word |= symbol << (24 * j)
        self.words.append((group["start"], word))

        if self.control & 0x10:
            shift_dc, shift_gain = self.step_shifts()
            sum_i = sum(error_i)
            sum_q = sum(error_q)
            sum_gain = sum(e * sq for e, (_, sq) in zip(error_q, group["raw"]))
            sum_cross = sum(e * si for e, (si, _) in zip(error_q, group["raw"]))
            self.updates[group["index"]] = (
                (sum_i << 8) >> shift_dc,
                (sum_q << 8) >> shift_dc,
                -((sum_gain << 4) >> shift_gain),
                -((sum_cross << 4) >> shift_gain),
            )

    def apply_update(self, index):
        update = self.updates.pop(index, None)
        if update is None:
            return
        widths = (16, 16, 18, 18)
        self.coefficients = [sat(c + u, w) for c, u, w in zip(self.coefficients, update, widths)]

    # One group in

    def push(self, raw, erased, start):
        index = self.entered
        self.apply_update(index - LOOP_GROUPS)
        corrected = self.correct(raw)
        self.scores.append(self.group_scores(corrected, erased))
        self.waiting.append({"index": index, "raw": raw, "corrected": corrected,
                             "erased": erased, "start": start})
        self.entered += 1

        if len(self.waiting) > LOOK_AHEAD:
            group = self.waiting.popleft()
            window = [sum(column) for column in zip(*self.scores)]
            phase = unwrap(interpolate(window, self.table), self.previous_phase)
            self.previous_phase = phase
            self.phases.append(phase)
            self.finish(group, phase)

    # What the ports and registers show after the groups so far

    def output(self):
        return self.words[:max(0, self.entered - OUTPUT_GROUPS)]

    def registers(self):
        """Coefficient registers and PHASE once the datapath has stopped.

        The coefficient registers already hold the update of group N - 28 when
        N groups have entered, one more than the last corrected group used.
        """
        coefficients = list(self.coefficients)
        update = self.updates.get(self.entered - LOOP_GROUPS)
        if update is not None:
            widths = (16, 16, 18, 18)
            coefficients = [sat(c + u, w) for c, u, w in zip(coefficients, update, widths)]
        phase_index = self.entered - PHASE_GROUPS - 1
        phase = self.phases[phase_index] if phase_index >= 0 else 0
        return {"dc_i": coefficients[0], "dc_q": coefficients[1], "gain": coefficients[2],
                "cross": coefficients[3], "phase": phase}
