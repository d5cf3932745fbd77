#!/usr/bin/env python3
"""Arithmetic vector generator"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from opah_model import arith  # noqa: E402

FIELDS = [
    ("I", 16), ("Q", 16), ("PHASE", 32), ("WORD", 32), ("LOOP", 32), ("FIT", 64),
    ("KP", 16), ("KI", 16), ("SHIFT", 4),
    ("XD", arith.demod_width(arith.GUARD_BITS)), ("YD", arith.demod_width(arith.GUARD_BITS)),
    ("VPHASE", 16), ("M", arith.vector_width(arith.GUARD_BITS)),
    ("MC", arith.vector_width(arith.GUARD_BITS)), ("D", 16),
    ("LOOP_NEXT", 32), ("WORD_NEXT", 32),
]

FULL_SCALE = [32767, -32768, 0, 1, -1, 16384, -16384, 23170, -23170]


def hex_field(value, bits):
    digits = (bits + 3) // 4
    return format(arith.unsigned(value, bits), f"0{digits}x")


def phase_word(p20, low_bits):
    return arith.unsigned(p20, 20) << 12 | (low_bits & 0xFFF)


def random_case(rng):
    return {
        "I": rng.randint(-32768, 32767),
        "Q": rng.randint(-32768, 32767),
        "PHASE": rng.getrandbits(32),
        "WORD": rng.getrandbits(32),
        "LOOP": rng.getrandbits(16) << 16 | rng.randint(0, 32767),
        "FIT": arith.join_fit(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                              rng.getrandbits(16), rng.getrandbits(rng.randint(1, 16))),
        "KP": rng.getrandbits(16),
        "KI": rng.getrandbits(16),
        "SHIFT": rng.randint(0, 15),
    }


def edge_cases(rng, rotations):
    cases = []

    # full-scale corners against zero and large centers
    centers = [(0, 0), (32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)]
    for i_sample in FULL_SCALE:
        for q_sample in FULL_SCALE:
            for center_i, center_q in rng.sample(centers, 2):
                case = random_case(rng)
                case.update(I=i_sample, Q=q_sample,
                            PHASE=phase_word(rng.choice([0, 1 << 18, 1 << 19, 3 << 18, (1 << 20) - 1]),
                                             rng.getrandbits(12)),
                            FIT=arith.join_fit(center_i, center_q, rng.getrandbits(16), rng.getrandbits(16)))
                cases.append(case)

    # phases at the quadrant fold boundaries and the wrap
    for boundary in [(1 << 17) + k * (1 << 18) for k in range(4)] + [0, 1 << 20]:
        for offset in range(-3, 3):
            for low_bits in (0, 0xFFF):
                case = random_case(rng)
                case.update(PHASE=phase_word(boundary + offset, low_bits))
                cases.append(case)

    # zero and near-zero vectors after the circle transform
    for _ in range(24):
        case = random_case(rng)
        xd, yd = arith.demodulate(case["I"], case["Q"], case["PHASE"], rotations)
        case["FIT"] = arith.join_fit(xd >> 2, yd >> 2, rng.getrandbits(16), rng.getrandbits(16))
        cases.append(case)
    for ref_angle in (0, 0x4000, 0x8000, 0xFFFF):
        case = random_case(rng)
        case.update(I=0, Q=0, FIT=arith.join_fit(0, 0, ref_angle, 0xFFFF))
        cases.append(case)

    # negative x after the circle transform, so the vectoring fold is taken
    for _ in range(80):
        case = random_case(rng)
        xd, yd = arith.demodulate(case["I"], case["Q"], case["PHASE"], rotations)
        center_i = min(32767, (xd >> 2) + rng.randint(1, 40000))
        center_q = max(-32768, min(32767, (yd >> 2) + rng.randint(-3000, 3000)))
        case["FIT"] = arith.join_fit(center_i, center_q, rng.getrandbits(16), rng.getrandbits(16))
        cases.append(case)

    # vectors on the axes
    for _ in range(16):
        case = random_case(rng)
        xd, yd = arith.demodulate(case["I"], case["Q"], case["PHASE"], rotations)
        if rng.random() < 0.5:
            case["FIT"] = arith.join_fit(rng.randint(-32768, 32767), yd >> 2, 0, 0x1000)
        else:
            case["FIT"] = arith.join_fit(xd >> 2, rng.randint(-32768, 32767), 0, 0x1000)
        cases.append(case)

    # dissipation saturation and filter limits
    for _ in range(40):
        case = random_case(rng)
        case.update(I=rng.choice([32767, -32768]), Q=rng.choice([32767, -32768]),
                    FIT=arith.join_fit(rng.choice([32767, -32768]), rng.choice([32767, -32768]),
                                       rng.getrandbits(16), rng.choice([0xFFFF, 0x8000, 0x1000])),
                    LOOP=rng.getrandbits(16) << 16 | rng.choice([0, 32767]))
        cases.append(case)
    for shift in range(16):
        for diss_filt in (0, 32767):
            case = random_case(rng)
            case.update(SHIFT=shift, LOOP=rng.getrandbits(16) << 16 | diss_filt)
            cases.append(case)

    # loop extremes
    for prev_phase in (0x8000, 0x7FFF, 0x0000, 0xFFFF):
        for gains in ((0xFFFF, 0xFFFF), (0xFFFF, 0), (0, 0xFFFF), (0, 0), (1, 1)):
            case = random_case(rng)
            case.update(LOOP=prev_phase << 16 | rng.randint(0, 32767), KP=gains[0], KI=gains[1],
                        WORD=rng.choice([0, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]))
            cases.append(case)

    return cases


def evaluate(case, rotations):
    result = arith.process_sample(case["I"], case["Q"], case["PHASE"], case["WORD"], case["LOOP"],
                                  case["FIT"], case["KP"], case["KI"], case["SHIFT"], rotations)
    row = dict(case)
    row.update(XD=result["xd"], YD=result["yd"], VPHASE=result["phase"], M=result["m"],
               MC=result["mc"], D=result["d"], LOOP_NEXT=result["loop_state"],
               WORD_NEXT=result["word"])
    return row


def header(rotations, count, command):
    names = " ".join(name for name, _ in FIELDS)
    widths = " ".join(str(bits) for _, bits in FIELDS)
    return [
        "# Opah-TRK tone engine arithmetic vectors",
        f"# Generated by: {command}",
        "# Do not edit. The generator and the model in model/opah_model/arith.py define every value.",
        f"# ROTATIONS {rotations}, {count} cases",
        "# One case a line, fields separated by one space, unsigned hexadecimal, two's complement",
        "# for signed fields, zero-padded to the field width.",
        f"# fields: {names}",
        f"# bits:   {widths}",
        "# Inputs: sample I and Q, NCO phase read, tone word read, loop state read",
        "# {prev_phase, diss_filt}, circle fit {scale, ref_angle, center_q, center_i}, KP, KI, DISS_SHIFT.",
        f"# Outputs: demodulated x and y after scale correction (sample units x {1 << arith.GUARD_BITS}),"
        " phase (turns x 2^16),",
        "# vectoring magnitude before (M) and after (MC) correction, dissipation d, loop state written",
        "# back {phase, diss_filt'}, tone word written back with LOOP_ENABLE = 1.",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rotations", type=int, default=arith.ROTATIONS_DEFAULT)
    parser.add_argument("--cases", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default="tests/cases/arith_vectors.txt")
    args = parser.parse_args()

    arith.strict = True
    rng = random.Random(args.seed)
    cases = edge_cases(rng, args.rotations)
    print(f"gen_vectors: {len(cases)} edge cases")
    while len(cases) < args.cases:
        cases.append(random_case(rng))

    rows = [evaluate(case, args.rotations) for case in cases]
    folded = sum(1 for row in rows if row["MC"] and arith.circle_transform(
        row["XD"], row["YD"], *arith.split_fit(row["FIT"])[:2])[0] < 0)
    saturated = sum(1 for row in rows if row["D"] == arith.DISS_MAX)
    print(f"gen_vectors: {len(rows)} cases, {folded} with the vectoring fold, {saturated} saturated")

    command = "python3 model/gen_vectors.py"
    if args.rotations != arith.ROTATIONS_DEFAULT:
        command += f" --rotations {args.rotations}"
    if args.output != parser.get_default("output"):
        command += f" --output {args.output}"
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    lines = header(args.rotations, len(rows), command)
    for row in rows:
        lines.append(" ".join(hex_field(row[name], bits) for name, bits in FIELDS))
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_vectors: wrote {output}")


if __name__ == "__main__":
    main()
