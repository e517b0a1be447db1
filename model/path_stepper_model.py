"""Path stepper reference model

Bit-exact model of a whole run. Call run() with the table contents as the
SRAMs hold them (weight rows, factor words, drift rows), x0, LANES, the
group count and the input beats; it returns the output beats in output order
and the sticky STATUS bits [12:8]. The pack_* and midpoint_weight_table
helpers build table contents.
"""

import math

from exp2_tables import exp2_fp32

POINTS = 64
STEPS = 64
ASSETS = 8
BUCKETS = 14
FACTOR_WORDS = 128
WORDS_PER_BUCKET = 9

STATUS_OVERFLOW = 1 << 8
STATUS_UNDERFLOW = 1 << 9
STATUS_BUCKET = 1 << 10


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Weight rows

def pack_weight(t, left, right, b, c):
    for name, value, width in (("t", t, 7), ("l", left, 7), ("r", right, 7),
                               ("b", b, 16), ("c", c, 16)):
        if not 0 <= value < (1 << width):
            raise ValueError(f"weight field {name} = {value} out of range")
    return t | (left << 7) | (right << 14) | (b << 21) | (c << 37)


def unpack_weight(row):
    return (field(row, 0, 7), field(row, 7, 7), field(row, 14, 7),
            field(row, 21, 16), field(row, 37, 16))


def bridge_c(span):
    """round(sqrt(span / 4) in Q4.12), exactly."""
    twice = math.isqrt(4 * 2048 * 2048 * span)
    return (twice + 1) // 2


def midpoint_weight_table():
    rows = [pack_weight(64, 0, 0, 0, 8 << 12)]
    for level in range(1, 7):
        half_span = 64 >> level
        for i in range(1 << (level - 1)):
            t = (2 * i + 1) * half_span
            rows.append(pack_weight(t, t - half_span, t + half_span, 1 << 15,
                                    bridge_c(2 * half_span)))
    return rows


def check_weight_table(rows):
    """Raise ValueError unless every bracket is 0 or an earlier point's time."""
    if len(rows) != POINTS:
        raise ValueError(f"weight table has {len(rows)} rows, not {POINTS}")
    written = set()
    for point, row in enumerate(rows):
        t, left, right, _, _ = unpack_weight(row)
        if not 1 <= t <= 64:
            raise ValueError(f"point {point}: time {t} outside 1..64")
        for name, bracket in (("l", left), ("r", right)):
            if bracket != 0 and bracket not in written:
                raise ValueError(f"point {point}: {name} = {bracket} is not an earlier time")
        written.add(t)
    if written != set(range(1, 65)):
        missing = sorted(set(range(1, 65)) - written)
        raise ValueError(f"times never written: {missing}")


# Factor words

def pack_factor(matrices):
    """Factor words from up to 14 lower-triangular 8x8 matrices of Q0.15 entries."""
    words = [0] * FACTOR_WORDS
    for bucket, matrix in enumerate(matrices):
        for k in range(WORDS_PER_BUCKET):
            word = 0
            for m in range(4):
                row, column = (7 - m, k) if k <= 7 - m else (m, k - 8 + m)
                word |= (matrix[row][column] & 0xFFFF) << (16 * m)
            words[WORDS_PER_BUCKET * bucket + k] = word
    return words


def unpack_factor(words, bucket):
    matrix = [[0] * ASSETS for _ in range(ASSETS)]
    for k in range(WORDS_PER_BUCKET):
        word = words[WORDS_PER_BUCKET * bucket + k]
        for m in range(4):
            row, column = (7 - m, k) if k <= 7 - m else (m, k - 8 + m)
            matrix[row][column] = signed(field(word, 16 * m, 16), 16)
    return matrix


# Drift rows

def pack_drift(drifts, bucket, ignored=0):
    row = 0
    for asset, drift in enumerate(drifts):
        if not -(1 << 27) <= drift < (1 << 27):
            raise ValueError(f"drift {drift} outside 28 bits")
        row |= (drift & 0xFFFFFFF) << (28 * asset)
    return row | ((bucket & 0xF) << 224) | ((ignored & 0xFFFFFFF) << 228)


def unpack_drift(row):
    drifts = [signed(field(row, 28 * asset, 28), 28) for asset in range(ASSETS)]
    return drifts, field(row, 224, 4)


# Datapath

def bridge_point(bank, row, normals):
    """Write W(t) of one point into the bank (a list of 64 words, or None)."""
    t, left, right, b, c = unpack_weight(row)

    def read(time):
        if time == 0:
            return [0] * ASSETS
        word = bank[time - 1]
        if word is None:
            raise ValueError(f"bridge reads time {time} before it is written")
        return word

    w_left = read(left)
    w_right = read(right)
    result = []
    for asset in range(ASSETS):
        z = signed(field(normals, 16 * asset, 16), 16)
        d = w_right[asset] - w_left[asset]
        result.append(sat(w_left[asset] + rnd(b * d, 16) + rnd(c * z, 11), 24))
    bank[t - 1] = result


def correlate(w_before, w_after, matrix):
    increments = [w_after[j] - w_before[j] for j in range(ASSETS)]
    return [rnd(sum(matrix[a][j] * increments[j] for j in range(a + 1)), 6)
            for a in range(ASSETS)]


def run(weights, factor, drift, x0, lanes, groups, normals):
    """Return ([(path, step, data256)] in output order, sticky STATUS bits)."""
    if not 2 <= lanes <= 5:
        raise ValueError(f"LANES = {lanes} outside 2..5")
    if not 1 <= groups <= 65535:
        raise ValueError(f"group count {groups} outside 1..65535")
    if len(normals) != POINTS * lanes * groups:
        raise ValueError(f"{len(normals)} beats given, {POINTS * lanes * groups} needed")
    check_weight_table(weights)
    x_start = [signed(value, 32) for value in x0]
    status = 0

    # Decode the step tables once
    step_drifts = []
    step_factors = []
    for step in range(STEPS):
        drifts, code = unpack_drift(drift[step])
        if code > 13:
            status |= STATUS_BUCKET
            code = 13
        step_drifts.append(drifts)
        step_factors.append(unpack_factor(factor, code))

    # Two path banks a lane, kept across groups
    banks = [[[None] * POINTS for _ in range(2)] for _ in range(lanes)]
    output = []
    for group in range(groups):
        prices = [[None] * STEPS for _ in range(lanes)]
        for lane in range(lanes):
            bank = banks[lane][group % 2]

            # Build the group's path
            for point in range(POINTS):
                beat = (group * POINTS + point) * lanes + lane
                bridge_point(bank, weights[point], normals[beat])

            # Correlate and exponentiate each step
            x = list(x_start)
            w_before = [0] * ASSETS
            for step in range(STEPS):
                w_after = bank[step]
                steps = correlate(w_before, w_after, step_factors[step])
                data = 0
                for asset in range(ASSETS):
                    x[asset] = sat(x[asset] + step_drifts[step][asset] + steps[asset], 32)
                    price, overflow, underflow = exp2_fp32(x[asset])
                    if overflow:
                        status |= STATUS_OVERFLOW
                    if underflow:
                        status |= STATUS_UNDERFLOW
                    data |= price << (32 * asset)
                prices[lane][step] = data
                w_before = w_after

        # Emit in output order
        for step in range(STEPS):
            for lane in range(lanes):
                path = (group * lanes + lane) & 0xFFFF
                output.append((path, step, prices[lane][step]))
    return output, status


def beat_target(beat, lanes):
    """(group, point, lane) of input beat j."""
    return beat // (POINTS * lanes), (beat // lanes) % POINTS, beat % lanes
