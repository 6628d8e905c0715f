# FP32 model tests

import os
import random
import struct
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fp32  # noqa: E402

MIN_NORMAL = 0x00800000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def numpy_add(a, b):
    x = np.array([a], dtype=np.uint32).view(np.float32)
    y = np.array([b], dtype=np.uint32).view(np.float32)
    with np.errstate(over="ignore"):
        return int((x + y).view(np.uint32)[0])


def random_normal(rng, exp_low=1, exp_high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(exp_low, exp_high) << 23) | rng.getrandbits(23)


def flushed(x):
    return (x & 0x7F800000) == 0 and (x & 0x7FFFFF) != 0


def check_against_numpy(count, seed):
    rng = random.Random(seed)
    compared = 0
    for _ in range(count):
        a = random_normal(rng)
        if rng.random() < 0.5:
            # Keep exponents close so that the significands overlap
            exp_a = (a >> 23) & 0xFF
            low = max(1, exp_a - 30)
            high = min(254, exp_a + 30)
            b = random_normal(rng, low, high)
        else:
            b = random_normal(rng)
        expected = numpy_add(a, b)
        if flushed(expected):
            continue
        got = fp32.fadd(a, b)
        if got != expected:
            raise AssertionError(f"fadd({a:08x}, {b:08x}) = {got:08x}, numpy gives {expected:08x}")
        compared += 1
    return compared


DIRECTED = [
    # ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x4B800000, 0x3F800000, 0x4B800000),
    # cancellation to zero
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    # signed zeros
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    # subnormal inputs flush keeping the sign
    (0x00000001, 0x00000000, 0x00000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x80000001, 0x00000001, 0x00000000),
    (0x807FFFFF, 0x807FFFFF, 0x80000000),
    (0x007FFFFF, 0x3F800000, 0x3F800000),
    # subnormal results flush keeping the sign
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x80000000),
    (0x00C00000, 0x80800001, 0x00000000),
    (0x01000000, 0x80800000, 0x00800000),
    (0x00800000, 0x00800000, 0x01000000),
    # overflow to signed infinity
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    # infinities
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, fp32.QNAN),
    (0xFF800000, 0x7F800000, fp32.QNAN),
    # any NaN gives the canonical quiet NaN
    (0x7FC00001, 0x3F800000, fp32.QNAN),
    (0x3F800000, 0xFF800001, fp32.QNAN),
    (0x7F800001, 0x7F800000, fp32.QNAN),
    (0xFFFFFFFF, 0x00000000, fp32.QNAN),
]


def check_directed():
    for a, b, expected in DIRECTED:
        for x, y in ((a, b), (b, a)):
            got = fp32.fadd(x, y)
            if got != expected:
                raise AssertionError(f"fadd({x:08x}, {y:08x}) = {got:08x}, expected {expected:08x}")
    return 2 * len(DIRECTED)


def check_commutative(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        if fp32.fadd(a, b) != fp32.fadd(b, a):
            raise AssertionError(f"fadd({a:08x}, {b:08x}) differs from fadd({b:08x}, {a:08x})")
    return count


def check_reduce(seed):
    rng = random.Random(seed)

    # Pairing order for each group size
    assert fp32.pairs(2) == [(0, 0, 1)]
    assert fp32.pairs(4) == [(0, 0, 1), (0, 2, 3), (1, 0, 2)]
    assert fp32.pairs(8) == [(0, 0, 1), (0, 2, 3), (0, 4, 5), (0, 6, 7), (1, 0, 2), (1, 4, 6), (2, 0, 4)]

    # Reduction against a written-out tree in numpy
    for group_size in (2, 4, 8):
        for _ in range(200):
            data = [[random_normal(rng, 100, 150) for _ in range(8)] for _ in range(group_size)]
            values = [np.array(beat, dtype=np.uint32).view(np.float32) for beat in data]
            width = 1
            while width < group_size:
                for low in range(0, group_size, 2 * width):
                    values[low] = values[low] + values[low + width]
                width *= 2
            expected = [int(v) for v in values[0].view(np.uint32)]
            got = fp32.reduce_beat(data)
            if got != expected:
                raise AssertionError(f"reduce of {group_size} ranks gives {got}, numpy gives {expected}")

    # Check that the pairing order shows, because the add is not associative
    data = [[0x4B800000] * 8, [0x3F800000] * 8, [0x3F800000] * 8, [0x3F800000] * 8]
    got = fp32.reduce_beat(data)[0]
    if got != 0x4B800001:
        raise AssertionError(f"2^24 + 1 + 1 + 1 in pairs gives {got:08x}, expected 4b800001")
    return 600


def main():
    print("fp32: directed cases")
    directed = check_directed()
    print(f"fp32: {directed} directed cases pass")
    print("fp32: random cases against numpy")
    compared = check_against_numpy(200000, 1)
    print(f"fp32: {compared} random cases pass")
    print("fp32: operand order")
    swapped = check_commutative(100000, 3)
    print(f"fp32: {swapped} swapped pairs give equal sums")
    print("fp32: reduction order")
    reduced = check_reduce(2)
    print(f"fp32: {reduced} reductions pass")
    print("fp32: PASS")


if __name__ == "__main__":
    try:
        main()
    except AssertionError as error:
        print(f"fp32: FAIL {error}")
        sys.exit(1)
