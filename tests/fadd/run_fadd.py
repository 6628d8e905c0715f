#!/usr/bin/env python3
# FP32 lane test

import argparse
import os
import random
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import fp32  # noqa: E402

CAPACITY = 1 << 20


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def edge_values():
    values = []
    for sign in (0, 1):
        values += [
            word(sign, 0, 0),
            word(sign, 0, 1),
            word(sign, 0, 0x7FFFFF),
            word(sign, 0, 0x400000),
            word(sign, 1, 0),
            word(sign, 1, 1),
            word(sign, 1, 0x7FFFFF),
            word(sign, 2, 0),
            word(sign, 24, 0),
            word(sign, 126, 0x7FFFFF),
            word(sign, 127, 0),
            word(sign, 127, 1),
            word(sign, 127, 0x7FFFFF),
            word(sign, 128, 0),
            word(sign, 151, 0),
            word(sign, 152, 0),
            word(sign, 253, 0x7FFFFF),
            word(sign, 254, 0),
            word(sign, 254, 0x7FFFFE),
            word(sign, 254, 0x7FFFFF),
            word(sign, 255, 0),
            word(sign, 255, 1),
            word(sign, 255, 0x400000),
            word(sign, 255, 0x7FFFFF),
        ]
    return values


def random_pair(rng):
    kind = rng.randrange(10)
    sign_a = rng.getrandbits(1)
    sign_b = rng.getrandbits(1)
    exponent = rng.randint(1, 254)
    fraction = rng.getrandbits(23)

    # Any bit pattern
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)

    # Exponents close together
    if kind in (1, 2):
        other = min(254, max(1, exponent + rng.randint(-3, 3)))
        return word(sign_a, exponent, fraction), word(sign_b, other, rng.getrandbits(23))

    # Any exponent distance up to past the mantissa
    if kind == 3:
        other = min(254, max(1, exponent - rng.randint(0, 34)))
        return word(sign_a, exponent, fraction), word(sign_b, other, rng.getrandbits(23))

    # Halfway cases for round to nearest even
    if kind == 4:
        distance = rng.randint(1, 25)
        exponent = rng.randint(30, 220)
        if distance >= 24:
            small = 0
        else:
            small = (rng.getrandbits(23) & ~((1 << distance) - 1) | (1 << (distance - 1))) & 0x7FFFFF
        return word(sign_a, exponent, fraction), word(sign_b, exponent - distance, small)

    # Cancellation of opposite signs
    if kind == 5:
        other = min(254, max(1, exponent + rng.choice((-1, 0, 0, 1))))
        near = (fraction ^ rng.getrandbits(rng.randint(0, 10))) & 0x7FFFFF
        return word(sign_a, exponent, fraction), word(1 - sign_a, other, near)

    # Subnormal boundary
    if kind == 6:
        choice = rng.randrange(3)
        if choice == 0:
            return word(sign_a, 0, rng.getrandbits(23)), word(sign_b, rng.randint(0, 3), rng.getrandbits(23))
        if choice == 1:
            return word(sign_a, rng.randint(1, 3), fraction), word(1 - sign_a, rng.randint(1, 3), rng.getrandbits(23))
        return word(sign_a, 1, fraction), word(sign_a, 1, rng.getrandbits(23))

    # Overflow
    if kind == 7:
        return word(sign_a, rng.randint(252, 254), fraction), word(sign_a, rng.randint(230, 254), rng.getrandbits(23))

    # Infinities, NaNs and zeros against anything
    if kind == 8:
        special = rng.choice((
            word(sign_a, 255, 0),
            word(sign_a, 255, rng.getrandbits(23) | 1),
            word(sign_a, 0, 0),
            word(sign_a, 0, rng.getrandbits(23)),
        ))
        other = rng.choice((rng.getrandbits(32), word(sign_b, 255, 0), word(sign_b, 0, 0)))
        return (special, other) if rng.getrandbits(1) else (other, special)

    # Carries out of the mantissa
    return word(sign_a, exponent, fraction | 0x700000), word(sign_a, max(1, exponent - rng.randint(0, 2)), rng.getrandbits(23) | 0x700000)


def committed_cases(path):
    pairs = []
    with open(path) as cases:
        for line in cases:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split("_")
            pairs.append((int(fields[0], 16), int(fields[1], 16)))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=600000, help="random pairs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fadd"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="command that compiles and runs a bench: FILES --top NAME +ARGS follow")
    args = parser.parse_args()

    if not args.simulator:
        print("fadd: FAIL, no simulator given (--simulator or SIMULATOR)")
        return 1
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    # Build directed pairs
    values = edge_values()
    pairs = [(x, y) for x in values for y in values]
    pairs += committed_cases(os.path.join(ROOT, "tests", "cases", "fadd_vectors.hex"))
    directed = len(pairs)

    # Add random pairs
    rng = random.Random(args.seed)
    pairs += [random_pair(rng) for _ in range(args.count)]
    if len(pairs) > CAPACITY:
        print(f"fadd: FAIL, {len(pairs)} pairs exceed the bench's {CAPACITY}")
        return 1
    print(f"fadd: {directed} directed and {args.count} random pairs, seed {args.seed}")

    # Write expected sums from the model
    vectors = os.path.join(args.build, "vectors.hex")
    with open(vectors, "w") as out:
        out.write("// generated by tests/fadd/run_fadd.py from model/fp32.py\n")
        for x, y in pairs:
            out.write(f"{x:08X}_{y:08X}_{fp32.fadd(x, y):08X}\n")
    print(f"fadd: wrote {vectors}")

    # Run the bench
    files = [os.path.join(ROOT, "rtl", "are_fadd.sv"), os.path.join(ROOT, "tests", "fadd", "fadd_tb.sv")]
    command = shlex.split(args.simulator) + files + ["--top", "fadd_tb", f"+vectors={vectors}", f"+count={len(pairs)}"]
    print("fadd: " + " ".join(command))
    result = subprocess.run(command, cwd=args.build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    passed = result.returncode == 0 and f"FADD PASS: {len(pairs)} vectors" in result.stdout
    print("fadd: PASS" if passed else f"fadd: FAIL (exit {result.returncode})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
