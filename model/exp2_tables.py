"""exp2 lookup tables

Builds the three exp2 tables and the integer exp2 of the log-exp unit.
Run directly to check every fraction (python3 model/exp2_tables.py).
"""

import decimal
import sys

T1_BITS = 8
T2_BITS = 8
T3_BITS = 6
FRACTION_BITS = 22
MANTISSA_BITS = 23
ERROR_BOUND_LOG2 = -21


def _round_power(index, scale_bits):
    # Round 2^(index / 2^scale_bits) * 2^23 to nearest in 60-digit decimal.
    # A tie would need a rational power of two, which only index 0 gives.
    context = decimal.Context(prec=60)
    exponent = context.divide(decimal.Decimal(index), decimal.Decimal(2 ** scale_bits))
    value = context.power(decimal.Decimal(2), exponent)
    value = context.multiply(value, decimal.Decimal(2 ** MANTISSA_BITS))
    whole = int(value.to_integral_value(rounding=decimal.ROUND_FLOOR))
    fraction = context.subtract(value, decimal.Decimal(whole))
    if abs(fraction - decimal.Decimal("0.5")) < decimal.Decimal("1e-40"):
        raise ArithmeticError(f"rounding tie at index {index}/2^{scale_bits}")
    return whole + (1 if fraction > decimal.Decimal("0.5") else 0)


def build_tables():
    t1 = [_round_power(i, T1_BITS) for i in range(2 ** T1_BITS)]
    t2 = [_round_power(i, T1_BITS + T2_BITS) for i in range(2 ** T2_BITS)]
    t3 = [_round_power(i, FRACTION_BITS) for i in range(2 ** T3_BITS)]
    return t1, t2, t3


T1, T2, T3 = build_tables()


def mantissa(fraction):
    """p2 for a 22-bit fraction, a value in [2^23, 2^24)."""
    high = (fraction >> 14) & 0xFF
    middle = (fraction >> 6) & 0xFF
    low = fraction & 0x3F
    p1 = (T1[high] * T2[middle] + (1 << 22)) >> 23
    return (p1 * T3[low] + (1 << 22)) >> 23


def exp2_fp32(x):
    """FP32 bits of 2^x for a signed Q9.22 x, and the (overflow, underflow) flags."""
    exponent = (x >> FRACTION_BITS) + 127
    if exponent >= 255:
        return 0x7F800000, True, False
    if exponent <= 0:
        return 0x00000000, False, True
    p2 = mantissa(x & ((1 << FRACTION_BITS) - 1))
    return ((exponent & 0xFF) << 23) | (p2 & 0x7FFFFF), False, False


def check_all_fractions():
    """Return (lowest p2, highest p2, worst relative error) over every fraction."""
    import numpy as np

    fraction = np.arange(1 << FRACTION_BITS, dtype=np.int64)
    t1 = np.array(T1, dtype=np.int64)
    t2 = np.array(T2, dtype=np.int64)
    t3 = np.array(T3, dtype=np.int64)

    # Evaluate the datapath for every fraction
    p1 = (t1[fraction >> 14] * t2[(fraction >> 6) & 0xFF] + (1 << 22)) >> 23
    p2 = (p1 * t3[fraction & 0x3F] + (1 << 22)) >> 23

    # Compare with the float reference
    exact = np.exp2(fraction.astype(np.float64) / float(1 << FRACTION_BITS))
    error = np.abs(p2.astype(np.float64) / float(1 << MANTISSA_BITS) / exact - 1.0)
    return int(p2.min()), int(p2.max()), float(error.max())


def main():
    # Check the table ends
    print(f"T1: {len(T1)} entries, {T1[0]:06x} .. {T1[-1]:06x}")
    print(f"T2: {len(T2)} entries, {T2[0]:06x} .. {T2[-1]:06x}")
    print(f"T3: {len(T3)} entries, {T3[0]:06x} .. {T3[-1]:06x}")
    failures = 0
    for name, table in (("T1", T1), ("T2", T2), ("T3", T3)):
        if not all((1 << 23) <= value < (1 << 24) for value in table):
            print(f"FAIL: {name} entry outside [2^23, 2^24)")
            failures += 1

    # Sweep every fraction
    print(f"checking all 2^{FRACTION_BITS} fractions")
    low, high, error = check_all_fractions()
    print(f"p2 range {low:06x} .. {high:06x}, worst relative error {error:.3e} "
          f"({error * 2.0 ** -ERROR_BOUND_LOG2:.3f} x 2^{ERROR_BOUND_LOG2})")
    if low < (1 << 23) or high >= (1 << 24):
        print("FAIL: p2 outside [2^23, 2^24)")
        failures += 1
    if not error < 2.0 ** ERROR_BOUND_LOG2:
        print(f"FAIL: relative error not below 2^{ERROR_BOUND_LOG2}")
        failures += 1
    print("exp2 tables: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
