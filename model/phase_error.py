#!/usr/bin/env python3
"""Phase error of the tone engine arithmetic"""

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from opah_model import arith  # noqa: E402

RADII = [1024, 2048, 4096, 8192, 16384, 32768, 46000]
BUDGET_RADIUS = 1024
BUDGET_TURNS = {"demodulation": 2.0 ** -13, "vectoring": 2.0 ** -13, "chain": 2.0 ** -12}
LSB = 2.0 ** -16


def turns_error(measured, exact):
    return abs((measured - exact + 0.5) % 1.0 - 0.5)


def clamp(value):
    return max(-32768, min(32767, round(value)))


def demod_error(rng, radius, rotations, guard):
    angle = rng.random()
    i_sample = clamp(radius * math.cos(2 * math.pi * angle))
    q_sample = clamp(radius * math.sin(2 * math.pi * angle))
    phase = rng.getrandbits(32)
    xd, yd = arith.demodulate(i_sample, q_sample, phase, rotations, guard)
    exact = math.atan2(q_sample, i_sample) / (2 * math.pi) - phase / 2 ** 32
    return turns_error(math.atan2(yd, xd) / (2 * math.pi), exact)


def vector_error(rng, radius, rotations, guard):
    angle = rng.random()
    x = round((radius << guard) * math.cos(2 * math.pi * angle))
    y = round((radius << guard) * math.sin(2 * math.pi * angle))
    ref_angle = rng.getrandbits(16)
    z, _ = arith.vectoring(x, y, ref_angle, rotations, guard)
    exact = math.atan2(y, x) / (2 * math.pi) - ref_angle / 2 ** 16
    return turns_error(arith.round_phase(z) * LSB, exact)


def chain_error(rng, radius, rotations, guard):
    # circle center within two radii of the origin, every sample inside full scale
    reach = max(0.0, min(2.0 * radius, 32767 / math.sqrt(2) - radius))
    center = reach * math.sqrt(rng.random()) * cmath.exp(2j * math.pi * rng.random())
    point = center + radius * cmath.exp(2j * math.pi * rng.random())
    nco = rng.getrandbits(32)
    turned = point * cmath.exp(2j * math.pi * nco / 2 ** 32)
    i_sample, q_sample = clamp(turned.real), clamp(turned.imag)
    center_i, center_q = round(center.real), round(center.imag)
    ref_angle = rng.getrandbits(16)

    xd, yd = arith.demodulate(i_sample, q_sample, nco, rotations, guard)
    x, y = arith.circle_transform(xd, yd, center_i, center_q, guard)
    z, _ = arith.vectoring(x, y, ref_angle, rotations, guard)

    exact_point = complex(i_sample, q_sample) * cmath.exp(-2j * math.pi * nco / 2 ** 32)
    exact = (cmath.phase(exact_point - complex(center_i, center_q)) / (2 * math.pi)
             - ref_angle / 2 ** 16)
    return turns_error(arith.round_phase(z) * LSB, exact)


def measure(function, rotations, radius, cases, seed, guard):
    rng = random.Random(seed)
    errors = [function(rng, radius, rotations, guard) for _ in range(cases)]
    return max(errors), math.sqrt(sum(e * e for e in errors) / len(errors))


def table(label, function, rotations_list, guards, radii, cases, seed, worst):
    for guard in guards:
        for rotations in rotations_list:
            cells = []
            for radius in radii:
                if function is chain_error and radius > 32767 / math.sqrt(2):
                    continue
                maximum, rms = measure(function, rotations, radius, cases, seed, guard)
                cells.append(f"{maximum / LSB:6.2f} {rms / LSB:5.2f}")
                if radius >= BUDGET_RADIUS and guard == arith.GUARD_BITS:
                    key = (label, rotations)
                    worst[key] = max(worst.get(key, 0.0), maximum)
            print(f"{label:12s} R={rotations} guard={guard}  " + "  ".join(cells), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    arith.strict = True
    print(f"phase error in units of 2^-16 turn, max and rms over {args.cases} random cases")
    print("radius (sample units): " + "  ".join(f"{radius:>12d}" for radius in RADII))
    worst = {}
    design = [arith.GUARD_BITS]
    table("demodulation", demod_error, (14, 16, 18), design, RADII, args.cases, args.seed, worst)
    table("vectoring", vector_error, (14, 16, 18), design, RADII, args.cases, args.seed, worst)
    table("chain", chain_error, (14, 16, 18), design, RADII, args.cases, args.seed, worst)
    print("guard bits at R = 16")
    table("demodulation", demod_error, (16,), (0, 1, 3, 4), RADII[:3], args.cases, args.seed, {})
    table("vectoring", vector_error, (16,), (0, 1, 3, 4), RADII[:3], args.cases, args.seed, {})

    print(f"budget at radius >= {BUDGET_RADIUS}: 8 units (2^-13 turn) for each CORDIC,"
          " 16 units (2^-12 turn) for the chain")
    failed = False
    for (label, rotations), value in sorted(worst.items()):
        verdict = "pass" if value <= BUDGET_TURNS[label] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{label:12s} R={rotations}  worst {value / LSB:5.2f}  {verdict}")
    print("phase_error: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
