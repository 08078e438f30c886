#!/usr/bin/env python3
"""Compare the box tester's FP24 units with the reference model"""

import os
import random

from unit_common import BUILD, build, finish, model, rtl, run

fp24 = model()

SEED = 7
RANDOM_VECTORS = 200000


def make(sign, biased, fraction):
    if biased == 0:
        return 0
    return sign << 23 | biased << 15 | fraction


def random_value(rng, low=0, high=254):
    kind = rng.random()
    if kind < 0.06:
        return 0
    if kind < 0.10:
        return make(rng.getrandbits(1), 254, 0x7FFF)
    if kind < 0.14:
        return make(rng.getrandbits(1), rng.choice((1, 2, 3)), rng.getrandbits(15))
    if kind < 0.18:
        return make(rng.getrandbits(1), rng.randint(low, high) or 1, rng.choice((0, 0x7FFF, 1, 0x4000)))
    return make(rng.getrandbits(1), rng.randint(max(low, 1), high), rng.getrandbits(15))


def near_value(rng, value):
    """A value close to the given one, for cancellation."""
    if value == 0:
        return random_value(rng)
    biased = fp24.exponent(value) + rng.choice((-1, 0, 0, 0, 1))
    biased = min(max(biased, 1), 254)
    fraction = (value & 0x7FFF) + rng.randint(-3, 3)
    return make(rng.getrandbits(1), biased, fraction & 0x7FFF)


def vectors(rng):
    """(sub a, sub b, mul a, mul b, plane d, plane s, plane q)."""
    corners = [0, 0x3F8000, 0xBF8000, 0x7F7FFF, 0xFF7FFF, 0x008000, 0x808000, 0x00FFFF, 0x3FFFFF, 0x3F8001]
    for a in corners:
        for b in corners:
            for q in (0, 1, 2, 3, 127, 128, 255):
                yield a, b, a, b, a, b, q
    for _ in range(RANDOM_VECTORS):
        a = random_value(rng)
        b = near_value(rng, a) if rng.random() < 0.3 else random_value(rng)
        c = random_value(rng)
        e = random_value(rng)
        s = random_value(rng)
        q = rng.choice((0, 1, 2, 255, rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8)))
        if rng.random() < 0.4:
            # d and q * s of similar size, signs opposite half the time
            product = fp24.to_fraction(s) * q
            d = fp24.from_fraction(-product if rng.random() < 0.5 else product, fp24.RZ) if product else random_value(rng)
            if rng.random() < 0.5 and d:
                d = d ^ rng.choice((0, 1, 2, 0x8000))
                if fp24.exponent(d) in (0, 255):
                    d = random_value(rng)
        elif rng.random() < 0.3:
            # exponents a fixed distance apart, around the window edges
            gap = rng.randint(-40, 40)
            biased = rng.randint(60, 190)
            d = make(rng.getrandbits(1), biased, rng.getrandbits(15))
            s = make(rng.getrandbits(1), min(max(biased - gap, 1), 254), rng.getrandbits(15))
        else:
            d = random_value(rng)
        yield a, b, c, e, d, s, q


def main():
    rng = random.Random(SEED)
    cases = list(vectors(rng))
    folder = os.path.join(BUILD, "arith")
    os.makedirs(folder, exist_ok=True)
    vector_file = os.path.join(folder, "vectors.hex")
    result_file = os.path.join(folder, "results.txt")
    with open(vector_file, "w") as handle:
        for case in cases:
            word = 0
            for value in case[:6]:
                word = word << 24 | value
            handle.write("%038x\n" % (word << 8 | case[6]))
    print("vectors: %d" % len(cases), flush=True)

    binary = build("arith_tb", rtl("rtu_clock_gate", "rtu_fp24_sub", "rtu_fp24_mul", "rtu_plane_setup",
                                   "rtu_plane") + ["tests/unit/icg_model.sv", "tests/unit/arith_tb.sv"], "arith")
    print("run: arith_tb", flush=True)
    run(binary, "+vectors=" + vector_file, "+count=%d" % len(cases), "+results=" + result_file)

    passed = {"sub": 0, "mul": 0, "near": 0, "far": 0}
    failed = {"sub": 0, "mul": 0, "near": 0, "far": 0}
    shown = 0
    seen = set()
    with open(result_file) as handle:
        for line in handle:
            tag, index, first, *rest = line.split()
            index = int(index)
            a, b, c, e, d, s, q = cases[index]
            if tag == "D":
                checks = (("sub", fp24.sub(a, b, fp24.RZ), first, (a, b)),)
            elif tag == "M":
                checks = (("mul", fp24.mul(c, e, fp24.RZ), first, (c, e)),)
            else:
                second = rest[0]
                checks = (("near", fp24.plane(d, q, s, fp24.RD), first, (d, q, s)),
                          ("far", fp24.plane(d, q, s, fp24.RU), second, (d, q, s)))
            for name, want, got, operands in checks:
                seen.add((tag, index))
                if int(got, 16) == want:
                    passed[name] += 1
                else:
                    failed[name] += 1
                    if shown < 20:
                        shown += 1
                        print("FAIL %s %s: got %s, want %06x" % (name, " ".join("%x" % v for v in operands), got, want))
    for name in passed:
        print("%-5s %7d passed, %d failed" % (name, passed[name], failed[name]))
    missing = 3 * len(cases) - len(seen)
    if missing:
        print("results missing for %d checks" % missing)
    finish(sum(passed.values()), sum(failed.values()) + missing)


if __name__ == "__main__":
    main()
