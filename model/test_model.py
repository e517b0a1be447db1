"""Model self-test

Run with python3 model/test_model.py; exits non-zero if any check fails.
"""

import filecmp
import math
import pathlib
import random
import struct
import sys
import tempfile

import exp2_tables
import gen_cases
import gen_exp2_rom
import path_stepper_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
Q = 1 << 22
results = {"passed": 0, "failed": 0}


def check(name, function):
    try:
        problem = function()
    except Exception as error:
        problem = f"{type(error).__name__}: {error}"
    if problem:
        results["failed"] += 1
        print(f"FAIL {name}: {problem}")
    else:
        results["passed"] += 1
        print(f"PASS {name}")


def fp32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# exp2

def test_table_entries():
    for name, table, scale in (("T1", exp2_tables.T1, 8), ("T2", exp2_tables.T2, 16),
                               ("T3", exp2_tables.T3, 22)):
        for index, value in enumerate(table):
            exact = 2.0 ** (index / 2.0 ** scale) * 2.0 ** 23
            if abs(value - exact) > 0.5 + 1e-6:
                return f"{name}[{index}] = {value:#x}, 2^(i/2^{scale}) 2^23 = {exact:.3f}"
    return None


def test_mantissa_range():
    low, high, _ = exp2_tables.check_all_fractions()
    if low < (1 << 23) or high >= (1 << 24):
        return f"p2 spans {low:#x} .. {high:#x}"
    return None


def test_relative_error():
    _, _, error = exp2_tables.check_all_fractions()
    bound = exp2_tables.ERROR_BOUND_LOG2
    if not error < 2.0 ** bound:
        return f"worst relative error {error:.4e} = {error * 2.0 ** -bound:.4f} x 2^{bound}"
    return None


def test_exp2_limits():
    cases = [
        (128 * Q, 0x7F800000, True, False),
        (128 * Q - 1, None, False, False),
        (0x7FFFFFFF, 0x7F800000, True, False),
        (-127 * Q + Q - 1, 0x00000000, False, True),
        (-126 * Q, None, False, False),
        (-(1 << 31), 0x00000000, False, True),
        (0, 0x3F800000, False, False),
        (Q, 0x40000000, False, False),
        (-Q, 0x3F000000, False, False),
    ]
    for x, expected, overflow, underflow in cases:
        bits, got_overflow, got_underflow = exp2_tables.exp2_fp32(x)
        if (got_overflow, got_underflow) != (overflow, underflow):
            return f"x = {x:#x}: flags {got_overflow}, {got_underflow}"
        if expected is not None and bits != expected:
            return f"x = {x:#x}: {bits:08x}, expected {expected:08x}"
        if expected is None:
            value = fp32(bits)
            if abs(value / 2.0 ** (x / Q) - 1) > 2.0 ** -21:
                return f"x = {x:#x}: {value} against 2^x"
    bits, _, _ = exp2_tables.exp2_fp32(-126 * Q)
    if bits != 0x00800000:
        return f"smallest normal is {bits:08x}"
    return None


def test_rom_current():
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder) / "ps_exp2_rom.sv"
        fresh.write_text(gen_exp2_rom.render())
        if not filecmp.cmp(fresh, ROOT / "rtl" / "ps_exp2_rom.sv", shallow=False):
            return "rtl/ps_exp2_rom.sv differs from its generator's output"
    return None


# Table layouts

def test_midpoint_table():
    rows = [model.unpack_weight(row) for row in model.midpoint_weight_table()]
    model.check_weight_table(model.midpoint_weight_table())
    if rows[0] != (64, 0, 0, 0, 8 << 12):
        return f"point 0 is {rows[0]}"
    point = 1
    for level in range(1, 7):
        times = [t for t, _, _, _, _ in rows[point:point + (1 << (level - 1))]]
        if times != sorted(times) or any(t % (64 >> level) or (t // (64 >> level)) % 2 == 0
                                         for t in times):
            return f"level {level} times {times}"
        point += 1 << (level - 1)
    for t, left, right, b, c in rows[1:]:
        span = right - left
        if t - left != right - t or b != 32768:
            return f"point t = {t}: brackets {left}, {right}, b {b}"
        if abs(c - 4096 * math.sqrt(span / 4)) > 0.5:
            return f"point t = {t}: c = {c} for span {span}"
    return None


def test_factor_layout():
    rng = random.Random(7)
    matrix = [[rng.randint(-32768, 32767) if j <= i else 0 for j in range(8)]
              for i in range(8)]
    words = model.pack_factor([matrix] * 14)
    for bucket in range(14):
        if model.unpack_factor(words, bucket) != matrix:
            return f"bucket {bucket} does not round-trip"
    for m in range(4):
        rows = {7 - m, m}
        seen = set()
        for k in range(9):
            entry = (words[9 * 3 + k] >> (16 * m)) & 0xFFFF
            hits = [(i, j) for i in rows for j in range(i + 1) if matrix[i][j] & 0xFFFF == entry]
            seen.update(hits)
        if seen != {(i, j) for i in rows for j in range(i + 1)}:
            return f"MAC {m} does not see rows {sorted(rows)}"
    if words[126] or words[127]:
        return "unused factor words are not 0"
    return None


def test_drift_and_weight_packing():
    row = model.pack_weight(33, 1, 64, 0xABCD, 0x1234)
    if row != 33 | (1 << 7) | (64 << 14) | (0xABCD << 21) | (0x1234 << 37):
        return f"weight row {row:014x}"
    drifts = [(-1) ** a * (a << 20) for a in range(8)]
    row = model.pack_drift(drifts, 15, 0xFFFFFFF)
    if model.unpack_drift(row) != (drifts, 15) or row >> 228 != 0xFFFFFFF:
        return "drift row does not round-trip"
    return None


# Model against floating point

def float_run(weights, matrices, drifts, buckets, x0, lanes, groups, normals):
    prices = {}
    for group in range(groups):
        for lane in range(lanes):
            path = {0: [0.0] * 8}
            for point in range(64):
                t, left, right, b, c = model.unpack_weight(weights[point])
                word = normals[(group * 64 + point) * lanes + lane]
                z = [model.signed(word >> (16 * a), 16) / 4096.0 for a in range(8)]
                path[t] = [path[left][a] + b / 65536.0 * (path[right][a] - path[left][a])
                           + c / 4096.0 * z[a] for a in range(8)]
            x = [value / Q for value in x0]
            for step in range(64):
                matrix = matrices[min(buckets[step], 13)]
                increment = [path[step + 1][j] - path[step][j] for j in range(8)]
                for a in range(8):
                    move = sum(matrix[a][j] / 32768.0 * increment[j] for j in range(a + 1))
                    x[a] += drifts[step][a] / Q + move
                prices[(group * lanes + lane, step)] = [2.0 ** value for value in x]
    return prices


def test_against_float():
    rng = random.Random(11)
    lanes, groups = 3, 2
    weights = model.midpoint_weight_table()
    matrices = [[[rng.randint(-6000, 6000) if j <= i else 0 for j in range(8)]
                 for i in range(8)] for _ in range(14)]
    buckets = [rng.randrange(16) for _ in range(64)]
    drifts = [[rng.randint(-Q // 32, Q // 32) for _ in range(8)] for _ in range(64)]
    x0 = [rng.randint(-2 * Q, 2 * Q) for _ in range(8)]
    normals = [gen_cases.beat([gen_cases.gaussian_normal(rng) for _ in range(8)])
               for _ in range(64 * lanes * groups)]
    beats, status = model.run(weights, model.pack_factor(matrices),
                              [model.pack_drift(d, b) for d, b in zip(drifts, buckets)],
                              [value & 0xFFFFFFFF for value in x0], lanes, groups, normals)
    reference = float_run(weights, matrices, drifts, buckets, x0, lanes, groups, normals)

    # Check the order, then every price
    expected_order = [(group * lanes + lane, step) for group in range(groups)
                      for step in range(64) for lane in range(lanes)]
    if [(path, step) for path, step, _ in beats] != expected_order:
        return "output order differs"
    worst = 0.0
    for path, step, data in beats:
        for a in range(8):
            value = fp32((data >> (32 * a)) & 0xFFFFFFFF)
            worst = max(worst, abs(value / reference[(path, step)][a] - 1))
    print(f"  worst relative difference to floating point {worst:.2e}")
    if worst > 1e-3:
        return f"worst relative difference {worst:.3e}"
    expected_status = model.STATUS_BUCKET if max(buckets) > 13 else 0
    if status != expected_status:
        return f"status {status:#x}, expected {expected_status:#x}"
    return None


def test_status_flags():
    weights = [model.pack_weight(k + 1, k, 0, 0, 0) for k in range(64)]
    factor = [0] * 128
    x0 = [128 * Q - 1, -126 * Q] + [0] * 6
    drift_up = [model.pack_drift([1, -1] + [0] * 6, 0) for _ in range(64)]
    normals = [0] * 128
    _, status = model.run(weights, factor, drift_up, x0, 2, 1, normals)
    if status != model.STATUS_OVERFLOW | model.STATUS_UNDERFLOW:
        return f"status {status:#x} after crossing both limits"
    drift_still = [model.pack_drift([0] * 8, 13) for _ in range(64)]
    _, status = model.run(weights, factor, drift_still, x0, 2, 1, normals)
    if status:
        return f"status {status:#x} at the last finite exponents"
    drift_still[40] = model.pack_drift([0] * 8, 14)
    _, status = model.run(weights, factor, drift_still, x0, 2, 1, normals)
    if status != model.STATUS_BUCKET:
        return f"status {status:#x} with bucket 14"
    return None


def test_interleave():
    lanes, groups = 4, 2
    weights = [model.pack_weight(k + 1, 0, 0, 0, 4096) for k in range(64)]
    matrices = [[[32767 if i == j and i == 0 else 0 for j in range(8)] for i in range(8)]]
    normals = [gen_cases.beat([index] + [0] * 7) for index in range(64 * lanes * groups)]
    beats, _ = model.run(weights, model.pack_factor(matrices),
                         [model.pack_drift([0] * 8, 0)] * 64, [0] * 8, lanes, groups, normals)

    # Each price is 2^(L z) of the beat that the point took
    for path, step, data in beats:
        group, lane = divmod(path, lanes)
        beat_index = (group * 64 + step) * lanes + lane
        x = math.log2(fp32(data & 0xFFFFFFFF))
        if abs(x - beat_index / 4096 * 32767 / 32768) > 1e-4:
            return f"path {path} step {step}: x = {x:.6f}, expected beat {beat_index}"
    return None


# Committed vectors

def test_cases_current():
    with tempfile.TemporaryDirectory() as folder:
        fresh = pathlib.Path(folder)
        committed = ROOT / "tests" / "cases"
        count = 0
        for lanes in gen_cases.LANE_COUNTS:
            for name in gen_cases.CASES:
                files = gen_cases.render_case(name, lanes)[0]
                target = committed / f"lanes{lanes}" / name
                if not target.is_dir():
                    return f"{target.relative_to(ROOT)} is missing"
                on_disk = sorted(path.name for path in target.iterdir())
                if on_disk != sorted(files):
                    return f"{target.relative_to(ROOT)} holds {on_disk}"
                for file_name, text in files.items():
                    (fresh / file_name).write_text(text)
                    if not filecmp.cmp(fresh / file_name, target / file_name, shallow=False):
                        return f"{(target / file_name).relative_to(ROOT)} differs"
                    count += 1
        print(f"  {count} files compared")
    return None


TESTS = [
    ("exp2 table entries", test_table_entries),
    ("exp2 mantissa range", test_mantissa_range),
    ("exp2 relative error bound", test_relative_error),
    ("exp2 limits and flags", test_exp2_limits),
    ("exp2 ROM matches generator", test_rom_current),
    ("midpoint weight table", test_midpoint_table),
    ("factor word layout", test_factor_layout),
    ("weight and drift packing", test_drift_and_weight_packing),
    ("input interleave", test_interleave),
    ("status flags", test_status_flags),
    ("model against floating point", test_against_float),
    ("committed cases regenerate", test_cases_current),
]


def main():
    for name, function in TESTS:
        print(f"running {name}")
        check(name, function)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
