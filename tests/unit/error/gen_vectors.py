#!/usr/bin/env python3
"""Write error unit vectors from the arithmetic model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import ec_arith  # noqa: E402

SAMPLE_LIMIT = 2047
ESTIMATE_LIMIT = 32767

# Error words at the edges of 14 magnitude bits; the second and fourth set overrange
BOUNDARIES = [16383, 16384, -16384, -16385]

# Word positions for a boundary: first, last, an odd word of a deferred pair, an even word
POSITIONS = [0, 63, 7, 30]


def pair_for(error, rng):
    """A receive sample and an estimate word whose difference is the error."""
    while True:
        sample = rng.randint(-SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
        estimate = (sample << ec_arith.SAMPLE_ALIGN) - error
        if -ESTIMATE_LIMIT - 1 <= estimate <= ESTIMATE_LIMIT:
            return sample, estimate


def ordinary_block(rng, level):
    """Errors of up to level in magnitude."""
    receive, estimate = [], []
    for _ in range(64):
        sample, word = pair_for(rng.randint(-level, level), rng)
        receive.append(sample)
        estimate.append(word)
    return receive, estimate


def boundary_block(rng, error, position):
    receive, estimate = ordinary_block(rng, 12000)
    receive[position], estimate[position] = pair_for(error, rng)
    return receive, estimate


def blocks(rng):
    cases = []

    # Each boundary word alone in a block, at each position
    for error in BOUNDARIES:
        for position in POSITIONS:
            cases.append((f"e = {error} at word {position}", *boundary_block(rng, error, position)))

    # Both edges that stay below the flag in one block
    receive, estimate = ordinary_block(rng, 9000)
    receive[10], estimate[10] = pair_for(16383, rng)
    receive[41], estimate[41] = pair_for(-16384, rng)
    cases.append(("e = 16383 and -16384", receive, estimate))

    # No estimate: full-scale receive samples never set the flag
    receive = [rng.choice([-SAMPLE_LIMIT - 1, SAMPLE_LIMIT]) for _ in range(64)]
    cases.append(("no estimate, full scale", receive, [0] * 64))

    # Saturated errors in both directions
    receive = [SAMPLE_LIMIT if i % 2 else -SAMPLE_LIMIT - 1 for i in range(64)]
    estimate = [-ESTIMATE_LIMIT - 1 if i % 2 else ESTIMATE_LIMIT for i in range(64)]
    cases.append(("saturated", receive, estimate))

    # A zero block and ordinary blocks of every normalization shift
    cases.append(("zero", [0] * 64, [0] * 64))
    for bits in range(1, 16):
        cases.append((f"ordinary, {bits} bits", *ordinary_block(rng, (1 << bits) - 1)))
    for index in range(12):
        level = rng.choice([300, 4000, 16000, 20000, 32767])
        cases.append((f"random {index}", *ordinary_block(rng, level)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lines = []
    flagged = 0
    cases = blocks(rng)
    for index, (name, receive, estimate) in enumerate(cases):
        echo = [0] * 64 + estimate
        cancelled, errors = ec_arith.error_block(receive, echo)
        shift = ec_arith.normalize_shift(errors)
        overrange = ec_arith.error_overrange(errors)
        flagged += overrange
        lines.append(f"{index % 4:04x}")
        lines += [f"{(sample << ec_arith.SAMPLE_ALIGN) & 0xFFFF:04x}" for sample in receive]
        lines += [f"{word & 0xFFFF:04x}" for word in estimate]
        lines += [f"{value & 0x3FFF:04x}" for value in cancelled]
        lines += [f"{value & 0xFFFF:04x}" for value in errors]
        lines += [f"{shift:04x}", f"{int(overrange):04x}"]
        print(f"block {index}: {name}, shift {shift}, overrange {int(overrange)}")

    path = pathlib.Path(arguments.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"{len(cases):04x}\n" + "\n".join(lines) + "\n")
    print(f"{len(cases)} blocks, {flagged} with overrange, written to {path}")


if __name__ == "__main__":
    main()
