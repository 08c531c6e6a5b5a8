#!/usr/bin/env python3
"""Write constraint engine test blocks and their constrained results."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ec_arith  # noqa: E402

MAXIMUM = (1 << 23) - 1
MINIMUM = -(1 << 23)
UNITY = 1 << ec_arith.COEF_FRACTION


def random_block(generator, magnitude):
    return [(generator.randint(-magnitude, magnitude - 1), generator.randint(-magnitude, magnitude - 1))
            for _ in range(64)]


def impulse_blocks():
    blocks = []
    for k in (0, 1, 17, 32, 63):
        block = [(0, 0)] * 64
        block[k] = (UNITY, 0)
        blocks.append(("impulse bin %d re" % k, block))
    block = [(0, 0)] * 64
    block[0] = (0, UNITY)
    blocks.append(("impulse bin 0 im (Nyquist)", block))
    block = [(0, 0)] * 64
    block[5] = (-UNITY, UNITY // 3)
    blocks.append(("impulse bin 5 complex", block))

    # flat spectrum of a tap-0 impulse, with DC and Nyquist in bin 0
    blocks.append(("flat unity", [(UNITY, UNITY)] + [(UNITY, 0)] * 63))
    return blocks


def full_scale_blocks(generator):
    blocks = [
        ("all maximum", [(MAXIMUM, MAXIMUM)] * 64),
        ("all minimum", [(MINIMUM, MINIMUM)] * 64),
        ("re maximum im minimum", [(MAXIMUM, MINIMUM)] * 64),
        ("alternating extremes", [(MAXIMUM, MINIMUM) if k % 2 else (MINIMUM, MAXIMUM) for k in range(64)]),
        ("mirrored extremes", [(MAXIMUM, MAXIMUM) if k < 32 else (MINIMUM, MINIMUM) for k in range(64)]),
    ]
    for index in range(4):
        choice = (MAXIMUM, MINIMUM)
        blocks.append(("random extremes %d" % index,
                       [(generator.choice(choice), generator.choice(choice)) for _ in range(64)]))
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--random", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = [("zero", [(0, 0)] * 64)]
    cases += impulse_blocks()
    cases += full_scale_blocks(generator)
    for index in range(arguments.random):
        magnitude = (1 << 23) if index % 3 == 0 else (1 << generator.randint(8, 22))
        cases.append(("random %d" % index, random_block(generator, magnitude)))

    # constrain twice: the second pass shows a constrained block coming back
    settled = ec_arith.constrain(random_block(generator, 1 << 21))
    cases.append(("constrained random", settled))

    arguments.output.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "engine_input.hex", "w") as inputs, \
            open(arguments.output / "engine_expected.hex", "w") as expected, \
            open(arguments.output / "engine_cases.txt", "w") as names:
        for name, block in cases:
            result = ec_arith.constrain(block)
            for (re, im) in block:
                inputs.write("%012x\n" % (((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)))
            for (re, im) in result:
                expected.write("%012x\n" % (((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)))
            names.write(name + "\n")
    print("wrote %d engine cases to %s" % (len(cases), arguments.output))


if __name__ == "__main__":
    main()
