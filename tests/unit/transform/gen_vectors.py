#!/usr/bin/env python3
"""Write transform test vectors from the arithmetic model."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import ec_arith  # noqa: E402

MODE_TRANSMIT = 0
MODE_INVERSE = 1
MODE_ERROR = 2
TRANSFORM_AREA = 192


def word(re, im):
    return ((im & 0xffff) << 16) | (re & 0xffff)


def random_word(rng):
    return rng.getrandbits(32)


def pack_block(samples):
    """Words of one transmit ring slot from 64 ring values, in the first stage's pair order."""
    values = []
    for sample in samples:
        assert sample % 8 == 0 and -16384 <= sample < 16384, "a ring value is a 12-bit sample times 8"
        values.append((sample >> 3) & 0xfff)
    pairs = [values[2 * p] | (values[2 * p + 1] << 12) for p in range(32)]
    words = [0] * 24
    for v in range(8):
        low, high = pairs[2 * v], pairs[2 * v + 16]
        odd_low, odd_high = pairs[2 * v + 1], pairs[2 * v + 17]
        words[3 * v] = low | ((high & 0xff) << 24)
        words[3 * v + 1] = (high >> 8) | ((odd_high >> 8) << 16)
        words[3 * v + 2] = odd_low | ((odd_high & 0xff) << 24)
    return words


def transmit_case(rng, samples, slot_old, slot_new):
    workspace = [random_word(rng) for _ in range(256)]
    for n, value in enumerate(pack_block(samples[:64])):
        workspace[24 * slot_old + n] = value
    for n, value in enumerate(pack_block(samples[64:])):
        workspace[24 * slot_new + n] = value
    spectrum = ec_arith.channel_forward(samples)
    expected = [word(re, im) for re, im in spectrum]
    return MODE_TRANSMIT, slot_old, slot_new, 0, workspace, expected


def inverse_case(rng, bins):
    workspace = [random_word(rng) for _ in range(256)]
    for k in range(64):
        workspace[TRANSFORM_AREA + k] = word(*bins[k])
    samples = ec_arith.channel_inverse(bins)
    expected = [0] * 64
    for n in range(64):
        expected[ec_arith.bit_reverse6(n)] = word(samples[2 * n], samples[2 * n + 1])
    slot_old, slot_new = rng.sample(range(4), 2)
    return MODE_INVERSE, slot_old, slot_new, 0, workspace, expected


def error_case(rng, errors):
    workspace = [random_word(rng) for _ in range(256)]
    for i in range(32):
        workspace[TRANSFORM_AREA + 32 + i] = word(errors[2 * i], errors[2 * i + 1])
    _, shift, spectrum = ec_arith.error_signs(errors)
    expected = [word(re, im) for re, im in spectrum]
    slot_old, slot_new = rng.sample(range(4), 2)
    return MODE_ERROR, slot_old, slot_new, shift, workspace, expected


def tone(bin_index, amplitude, phase=0.0, length=128):
    return [int(round(amplitude * math.cos(2 * math.pi * bin_index * n / length + phase)))
            for n in range(length)]


def build_cases(rng):
    cases = []
    slot_pairs = [(0, 1), (1, 2), (2, 3), (3, 0), (1, 0), (2, 1), (0, 2), (3, 1)]

    # Transmit transform
    for slot_old, slot_new in slot_pairs:
        samples = [ec_arith.sample_word(rng.randint(-2048, 2047)) for _ in range(128)]
        cases.append(transmit_case(rng, samples, slot_old, slot_new))
    full_scale = [
        [ec_arith.sample_word(2047)] * 128,
        [ec_arith.sample_word(-2048)] * 128,
        [ec_arith.sample_word(2047 if n % 2 == 0 else -2048) for n in range(128)],
        [ec_arith.sample_word(2047 if (n // 2) % 2 == 0 else -2048) for n in range(128)],
        [ec_arith.sample_word(2047 if n < 64 else -2048) for n in range(128)],
    ]
    for index, samples in enumerate(full_scale):
        slot_old, slot_new = slot_pairs[index % len(slot_pairs)]
        cases.append(transmit_case(rng, samples, slot_old, slot_new))
    for index, bin_index in enumerate([1, 5, 17, 32, 63, 64]):
        samples = [ec_arith.sample_word(v) for v in tone(bin_index, 2047, 0.3 * index)]
        slot_old, slot_new = slot_pairs[index % len(slot_pairs)]
        cases.append(transmit_case(rng, samples, slot_old, slot_new))
    for position in (0, 127):
        samples = [0] * 128
        samples[position] = ec_arith.sample_word(-2048)
        cases.append(transmit_case(rng, samples, 2, 0))
    extremes = [ec_arith.sample_word(2047 if (n * 7) % 3 else -2048) for n in range(128)]
    cases.append(transmit_case(rng, extremes, 0, 2))

    # Opposite halves at full scale
    for high, low in ((2047, -2048), (-2048, 2047)):
        high, low = ec_arith.sample_word(high), ec_arith.sample_word(low)
        cases.append(transmit_case(rng, [high] * 64 + [low] * 64, 1, 2))
        cases.append(transmit_case(rng, [high, low] * 32 + [low, high] * 32, 3, 0))

    # Inverse transform
    for _ in range(4):
        bins = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(64)]
        cases.append(inverse_case(rng, bins))
    for _ in range(4):
        bins = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        cases.append(inverse_case(rng, bins))
    for bin_index in (1, 7, 31, 32, 33, 63):
        bins = [(0, 0)] * 64
        bins[bin_index] = (1024, -512)
        cases.append(inverse_case(rng, bins))
    for dc, nyquist in ((1000, 0), (0, 1000), (32767, -32768), (-32768, -32768)):
        bins = [(0, 0)] * 64
        bins[0] = (dc, nyquist)
        cases.append(inverse_case(rng, bins))
    cases.append(inverse_case(rng, [(32767, -32768)] * 64))
    cases.append(inverse_case(rng, [(-32768, -32768)] * 64))
    cases.append(inverse_case(rng, [(0, 0)] * 64))
    for _ in range(2):
        samples = [ec_arith.sample_word(rng.randint(-2048, 2047)) for _ in range(128)]
        cases.append(inverse_case(rng, ec_arith.channel_forward(samples)))

    # Error transform
    for limit in (32768, 8192, 1024, 100, 3):
        for _ in range(2):
            errors = [ec_arith.saturate(rng.randint(-limit, limit), 16) for _ in range(64)]
            cases.append(error_case(rng, errors))
    for value in (32767, -32768, 1, -1, 0):
        cases.append(error_case(rng, [value] * 64))
    cases.append(error_case(rng, [32767 if n % 2 else -32768 for n in range(64)]))
    for position in (0, 33, 63):
        errors = [0] * 64
        errors[position] = -5
        cases.append(error_case(rng, errors))
    for index, bin_index in enumerate([3, 16, 31]):
        errors = tone(bin_index, 30000, 0.7 * index, 64)
        cases.append(error_case(rng, errors))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = build_cases(rng)
    if args.corrupt:
        mode, slot_old, slot_new, shift, workspace, expected = cases[-1]
        expected = list(expected)
        expected[17] ^= 1 << 3
        cases[-1] = (mode, slot_old, slot_new, shift, workspace, expected)

    args.out.mkdir(parents=True, exist_ok=True)
    saturated = 0
    with open(args.out / "config.hex", "w") as config, \
            open(args.out / "workspace.hex", "w") as workspace_file, \
            open(args.out / "expected.hex", "w") as expected_file:
        for mode, slot_old, slot_new, shift, workspace, expected in cases:
            config.write(f"{(mode << 8) | (slot_old << 6) | (slot_new << 4) | shift:03x}\n")
            workspace_file.writelines(f"{value:08x}\n" for value in workspace)
            expected_file.writelines(f"{value:08x}\n" for value in expected)
            parts = [(value >> 16) & 0xffff for value in expected] + [value & 0xffff for value in expected]
            if any(part in (0x7fff, 0x8000) for part in parts):
                saturated += 1
    (args.out / "count.txt").write_text(f"{len(cases)}\n")
    print(f"wrote {len(cases)} cases to {args.out} ({saturated} reach a saturation limit)")


if __name__ == "__main__":
    main()
