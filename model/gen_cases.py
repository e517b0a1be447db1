"""Test case generator

Writes the top-level test vectors into tests/cases/lanes<N>/<case>/:
python3 model/gen_cases.py [output folder]
Every case has its own fixed seed, so the output is the same on every run.
"""

import math
import pathlib
import random
import sys
import zlib

import path_stepper_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "tests" / "cases"
LANE_COUNTS = (2, 3, 4, 5)

Q = 1 << 22
Z_MAX = 0x7FFF
Z_MIN = -0x8000


def clamp16(value):
    return max(Z_MIN, min(Z_MAX, value))


def gaussian_normal(rng):
    return clamp16(round(rng.gauss(0.0, 1.0) * 4096))


def beat(values):
    word = 0
    for asset, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * asset)
    return word


def beats_by_target(lanes, groups, normal_for):
    """Input beats in input order; normal_for(group, point, lane, asset) gives z."""
    beats = []
    for index in range(model.POINTS * lanes * groups):
        group, point, lane = model.beat_target(index, lanes)
        beats.append(beat([normal_for(group, point, lane, asset)
                           for asset in range(model.ASSETS)]))
    return beats


def random_factor(rng, limit, buckets=model.BUCKETS):
    matrices = []
    for _ in range(buckets):
        matrices.append([[rng.randint(-limit + 1, limit - 1) if column <= row else 0
                          for column in range(model.ASSETS)]
                         for row in range(model.ASSETS)])
    return model.pack_factor(matrices)


def random_drift(rng, limit, buckets):
    return [model.pack_drift([rng.randint(-limit, limit) for _ in range(model.ASSETS)],
                             bucket)
            for bucket in buckets]


def changing_buckets(rng):
    buckets = [rng.randrange(model.BUCKETS)]
    while len(buckets) < model.STEPS:
        choice = rng.randrange(model.BUCKETS - 1)
        buckets.append(choice if choice < buckets[-1] else choice + 1)
    return buckets


# Cases

def case_virus(rng, lanes):
    groups = 6
    weights = model.midpoint_weight_table()
    factor = random_factor(rng, 1 << 13)
    drift = random_drift(rng, Q // 16, changing_buckets(rng))
    x0 = [rng.randint(-Q // 4, Q // 4) for _ in range(model.ASSETS)]
    normals = []
    for index in range(model.POINTS * lanes * groups):
        normals.append(beat([Z_MAX if (asset + index) % 2 == 0 else Z_MIN
                             for asset in range(model.ASSETS)]))
    return weights, factor, drift, x0, groups, normals


def case_random(rng, lanes):
    groups = 3
    weights = model.midpoint_weight_table()
    factor = random_factor(rng, 1 << 13)
    drift = random_drift(rng, Q // 16, [rng.randrange(16) for _ in range(model.STEPS)])
    x0 = [rng.randint(-4 * Q, 4 * Q) for _ in range(model.ASSETS)]
    normals = beats_by_target(lanes, groups, lambda *_: gaussian_normal(rng))
    return weights, factor, drift, x0, groups, normals


def case_ranges(rng, lanes):
    groups = 2

    # Even times by a saturating forward walk, odd times between them
    weights = [model.pack_weight(2 * (k + 1), 2 * k, 0, 0, 0xFFFF) for k in range(32)]
    weights += [model.pack_weight(2 * i + 1, 2 * i, 2 * i + 2, 0xFFFF, 0xFFFF)
                for i in range(32)]

    # Full-scale entries in half of the buckets, small ones in the rest
    matrices = []
    for bucket in range(model.BUCKETS):
        limit = 1 << 15 if bucket % 2 else 1 << 8
        matrices.append([[rng.randint(-limit, limit - 1) if column <= row else 0
                          for column in range(model.ASSETS)]
                         for row in range(model.ASSETS)])
    factor = model.pack_factor(matrices)

    # Drive assets 0 and 1 to the ends, assets 2 to 7 across the exp2 limits
    x0 = [0x7FFF0000, -0x7FFF0000, 128 * Q - 1, -126 * Q, 127 * Q, -127 * Q + 1,
          rng.randint(-8 * Q, 8 * Q), rng.randint(-8 * Q, 8 * Q)]
    drift = []
    for step in range(model.STEPS):
        swing = Q // 8 if (step // 8) % 2 == 0 else -Q // 8
        values = [(1 << 27) - 1, -(1 << 27), swing, -swing, swing, -swing,
                  rng.randint(-(1 << 27), (1 << 27) - 1),
                  rng.randint(-(1 << 27), (1 << 27) - 1)]
        bucket = rng.randrange(16) if step % 4 else 14 + (step // 4) % 2
        drift.append(model.pack_drift(values, bucket, rng.getrandbits(28)))

    # Full-scale normals that change sign slowly, so W saturates both ways
    def normal_for(group, point, lane, asset):
        phase = point if point < 32 else point - 32
        positive = (phase < 12) != (asset % 2 == 1)
        if point >= 32 and rng.random() < 0.25:
            positive = not positive
        return Z_MAX if positive else Z_MIN

    normals = beats_by_target(lanes, groups, normal_for)
    return weights, factor, drift, x0, groups, normals


def case_bypass(rng, lanes):
    groups = 2
    weights = [model.pack_weight(k + 1, k, 0, 0, 4096) for k in range(model.POINTS)]
    factor = random_factor(rng, 1 << 13)
    drift = random_drift(rng, Q // 16, [rng.randrange(model.BUCKETS)
                                        for _ in range(model.STEPS)])
    x0 = [rng.randint(-4 * Q, 4 * Q) for _ in range(model.ASSETS)]
    normals = beats_by_target(lanes, groups, lambda *_: gaussian_normal(rng))
    return weights, factor, drift, x0, groups, normals


def case_twoback(rng, lanes):
    groups = 2
    weights = [model.pack_weight(k + 1, max(k - 1, 0), k, rng.randrange(1 << 16),
                                 rng.randint(2048, 6144))
               for k in range(model.POINTS)]
    factor = random_factor(rng, 1 << 13)
    drift = random_drift(rng, Q // 16, [rng.randrange(model.BUCKETS)
                                        for _ in range(model.STEPS)])
    x0 = [rng.randint(-4 * Q, 4 * Q) for _ in range(model.ASSETS)]
    normals = beats_by_target(lanes, groups, lambda *_: gaussian_normal(rng))
    return weights, factor, drift, x0, groups, normals


def case_lane_flags(rng, lanes):
    """Group 2L overflows in lane L alone, group 2L + 1 underflows in lane L alone."""
    groups = 2 * lanes
    weights = [model.pack_weight(k + 1, k, 0, 0, 4096) for k in range(model.POINTS)]

    # x follows each normal's sign, between 0.5 and 1.0 a step
    diagonal = [[0x1000 if column == row else 0 for column in range(model.ASSETS)]
                for row in range(model.ASSETS)]
    factor = model.pack_factor([diagonal])
    drift = random_drift(rng, Q // 64, [0] * model.STEPS)

    # Assets 0 to 3 start next to the overflow limit, assets 4 to 7 next to underflow
    x0 = [rng.randint(126 * Q, 127 * Q - Q // 2) for _ in range(4)]
    x0 += [rng.randint(-126 * Q + Q // 4, -125 * Q) for _ in range(4)]

    def normal_for(group, point, lane, asset):
        flagged = lane == group // 2
        if asset < 4:
            positive = flagged and group % 2 == 0
        else:
            positive = not (flagged and group % 2 == 1)
        size = rng.randint(0x4000, Z_MAX)
        return size if positive else -size

    normals = beats_by_target(lanes, groups, normal_for)
    return weights, factor, drift, x0, groups, normals


def lane_flags_expected(lanes):
    return [model.STATUS_UNDERFLOW if group % 2 else model.STATUS_OVERFLOW
            for group in range(2 * lanes)]


CASES = {
    "virus": case_virus,
    "random": case_random,
    "ranges": case_ranges,
    "bypass": case_bypass,
    "twoback": case_twoback,
    "lane_flags": case_lane_flags,
}

# Cases whose groups are checked one at a time, with the sticky bits each group raises
GROUP_STATUS_CASES = {"lane_flags": lane_flags_expected}


# Files

def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def render_case(name, lanes):
    rng = random.Random(zlib.crc32(f"{name}-lanes{lanes}".encode()))
    weights, factor, drift, x0, groups, normals = CASES[name](rng, lanes)
    beats, status = model.run(weights, factor, drift, x0, lanes, groups, normals)
    prices = [(path << 264) | (step << 256) | data for path, step, data in beats]
    files = {
        "weights.hex": hex_lines(weights, 14),
        "factor.hex": hex_lines(factor, 16),
        "drift.hex": hex_lines(drift, 64),
        "x0.hex": hex_lines(x0, 8),
        "groups.hex": hex_lines([groups], 4),
        "normals.hex": hex_lines(normals, 32),
        "prices.hex": hex_lines(prices, 70),
        "status.hex": hex_lines([status], 8),
    }
    if name in GROUP_STATUS_CASES:
        group_status = group_flags(weights, factor, drift, x0, lanes, groups, normals)
        expected = GROUP_STATUS_CASES[name](lanes)
        if group_status != expected:
            raise ValueError(f"{name} at {lanes} lanes: group flags {group_status}, "
                             f"expected {expected}")
        files["group_status.hex"] = hex_lines(group_status, 8)
    return files, groups, len(normals), len(beats), status, beats


def group_flags(weights, factor, drift, x0, lanes, groups, normals):
    """Sticky bits of each group run alone; the paths of a group never depend on another."""
    size = model.POINTS * lanes
    return [model.run(weights, factor, drift, x0, lanes, 1,
                      normals[group * size:(group + 1) * size])[1]
            for group in range(groups)]


def price_counts(beats):
    infinite = zero = 0
    for _, _, data in beats:
        for asset in range(model.ASSETS):
            price = (data >> (32 * asset)) & 0xFFFFFFFF
            infinite += price == 0x7F800000
            zero += price == 0
    return infinite, zero


def main():
    output = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_OUTPUT
    for lanes in LANE_COUNTS:
        for name in CASES:
            files, groups, inputs, outputs, status, beats = render_case(name, lanes)
            folder = output / f"lanes{lanes}" / name
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in files.items():
                (folder / file_name).write_text(text)
            infinite, zero = price_counts(beats)
            print(f"lanes{lanes}/{name:8s} groups {groups}  input beats {inputs:4d}  "
                  f"output beats {outputs:4d}  status {status:08x} "
                  f"(overflow {status >> 8 & 1}, underflow {status >> 9 & 1}, "
                  f"bucket {status >> 10 & 1})  prices +Inf {infinite}, +0 {zero}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
