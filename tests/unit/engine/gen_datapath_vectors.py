#!/usr/bin/env python3
"""Write the engine datapath cases, with the sequencer's cycles and the model's results."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ec_arith  # noqa: E402

BITS = ec_arith.COEF_BITS
MAXIMUM = (1 << 23) - 1
MINIMUM = -(1 << 23)
MAX_CYCLES = 1 << 19

OPERANDS_BUTTERFLY = 0
OPERANDS_PAIR_X0 = 1
OPERANDS_PAIR_X2 = 2
OPERANDS_PAIR_X1 = 3
OPERANDS_BIN0 = 4

TABLE_INVERSE = 0
TABLE_FORWARD = 1
TABLE_MERGE = 2
TABLE_SPLIT = 3

# Idle cycles after a phase, so that its last write lands before the next phase reads
DRAIN = 5
# Cycles from an operation's load to its result
RESULT_DELAY = 4


def parity(value):
    return bin(value).count("1") & 1


def word(value):
    re, im = value
    return ((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)


def operation(**fields):
    op = dict(read=True, pair=False, swap=False, zero_odd=False, even=0, odd=0,
              even_valid=True, odd_valid=True, select=OPERANDS_BUTTERFLY, twiddle=0,
              halve=False, shift16=True, write_p=None, write_q=None)
    op.update(fields)
    return op


def single_read(index, **fields):
    odd = bool(parity(index))
    return operation(swap=odd, even=index, odd=index, even_valid=not odd, odd_valid=odd, **fields)


def butterfly_stage(stage, table, halve, zero_odd=False):
    """One 64-point stage, 32 butterflies, as the sequencer issues them."""
    half = 32 >> stage
    ops = []
    for index in range(32):
        p = ((index << 1) & ~((half << 1) - 1) & 63) | (index & (half - 1))
        q = p | half
        twiddle = (table << 6) | ((index & (half - 1)) << stage)
        common = dict(pair=True, select=OPERANDS_BUTTERFLY, twiddle=twiddle, halve=halve,
                      shift16=halve, write_p=p, write_q=q)
        if zero_odd:
            ops.append(single_read(ec_arith.bit_reverse6(p), zero_odd=True, **common))
        elif parity(p):
            ops.append(operation(swap=True, even=q, odd=p, **common))
        else:
            ops.append(operation(swap=False, even=p, odd=q, **common))
    return ops


def merge_phase():
    """Bins k and 64-k from a shifting history, 65 operations."""
    ops = []
    for index in range(65):
        pair = index >> 1
        first = pair
        second = 32 if pair == 0 else (-pair) & 63
        previous = pair - 1
        previous_second = 32 if previous == 0 else (-previous) & 63
        fields = dict(halve=True)
        if index & 1:
            fields.update(twiddle=(TABLE_MERGE << 6) | first)
            if pair == 0:
                fields.update(select=OPERANDS_BIN0, write_p=first)
            else:
                fields.update(select=OPERANDS_PAIR_X0, write_q=first)
        elif pair != 0:
            fields.update(twiddle=(TABLE_MERGE << 6) | previous_second, write_q=previous_second,
                          select=OPERANDS_PAIR_X1 if previous == 0 else OPERANDS_PAIR_X2)
        if index == 64:
            ops.append(operation(read=False, even_valid=False, odd_valid=False, **fields))
        else:
            ops.append(single_read(second if index & 1 else first, **fields))
    return ops


def split_phase():
    """Bins in order from the bit-reversed spectrum, two reads for each bin."""
    ops = []
    for index in range(128):
        pair = index >> 1
        fields = dict(halve=False)
        if index & 1:
            read = ec_arith.bit_reverse6((-pair) & 63)
            fields.update(twiddle=(TABLE_SPLIT << 6) | pair)
            if pair == 0:
                fields.update(select=OPERANDS_BIN0, write_p=pair)
            else:
                fields.update(select=OPERANDS_PAIR_X0, write_q=pair)
        else:
            read = ec_arith.bit_reverse6(pair)
        ops.append(single_read(read, **fields))
    return ops


def inverse_transform():
    return [butterfly_stage(stage, TABLE_INVERSE, True) for stage in range(6)]


def forward_transform(zero_upper=False):
    return [butterfly_stage(stage, TABLE_FORWARD, False, zero_odd=zero_upper and stage == 0)
            for stage in range(6)]


def encode(fields):
    """Pack one cycle's controls as the testbench unpacks them."""
    layout = [("load", 1), ("pair", 1), ("swap", 1), ("zero_odd", 1), ("even_valid", 1),
              ("odd_valid", 1), ("even", 6), ("odd", 6), ("source", 1), ("operand", 1),
              ("select", 3), ("twiddle", 8), ("halve", 1), ("shift16", 1), ("result", 1),
              ("write_p", 1), ("index_p", 6), ("write_q", 1), ("index_q", 6), ("destination", 1)]
    value = 0
    position = 0
    for name, width in layout:
        value |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << position
        position += width
    return value


def schedule(phases, generator, gap_percent):
    """Lay the phases out in cycles. Phase n reads bank n % 2 and writes the other."""
    cycles = []

    def at(cycle):
        while len(cycles) <= cycle:
            cycles.append({})
        return cycles[cycle]

    cycle = 0
    for number, ops in enumerate(phases):
        source = number & 1
        for op in ops:
            while generator.randrange(100) < gap_percent:
                cycle += 1
            load = at(cycle)
            load.update(load=1, pair=op["pair"], swap=op["swap"], zero_odd=op["zero_odd"],
                        even_valid=op["read"] and op["even_valid"],
                        odd_valid=op["read"] and op["odd_valid"],
                        even=op["even"], odd=op["odd"], source=source)
            at(cycle + 1).update(operand=1, select=op["select"], twiddle=op["twiddle"],
                                 halve=op["halve"], shift16=op["shift16"])
            result = at(cycle + RESULT_DELAY)
            result.update(result=1, destination=source ^ 1)
            if op["write_p"] is not None:
                result.update(write_p=1, index_p=op["write_p"])
            if op["write_q"] is not None:
                result.update(write_q=1, index_q=op["write_q"])
            cycle += 1
        cycle += DRAIN
    at(cycle)
    return [encode(fields) for fields in cycles], len(phases) & 1


def storage(natural):
    """Words as a 64-point transform leaves them, bin k at address bitrev6(k)."""
    return [natural[ec_arith.bit_reverse6(index)] for index in range(64)]


def random_words(generator, magnitude, count=64):
    return [(generator.randint(-magnitude, magnitude - 1), generator.randint(-magnitude, magnitude - 1))
            for _ in range(count)]


def extreme_words(generator, count=64):
    choice = (MAXIMUM, MINIMUM)
    return [(generator.choice(choice), generator.choice(choice)) for _ in range(count)]


def saturating_block():
    """Butterflies of stage 0 whose differences reach or pass full scale."""
    block = [(0, 0)] * 64
    pairs = [
        ((MAXIMUM, 0), (MINIMUM, 0)),
        ((5_000_000, 5_000_000), (0, 0)),
        ((MAXIMUM, MAXIMUM), (MINIMUM, MINIMUM)),
        ((MINIMUM, MINIMUM), (MAXIMUM, MAXIMUM)),
        ((MAXIMUM, MINIMUM), (MINIMUM, MAXIMUM)),
        ((MINIMUM, MAXIMUM), (MAXIMUM, MINIMUM)),
        ((5_000_000, 5_000_000), (-3_388_608, -3_388_608)),
        ((-5_000_000, -5_000_000), (3_388_609, 3_388_609)),
        ((MAXIMUM, MAXIMUM), (0, 0)),
        ((MINIMUM, MINIMUM), (0, 0)),
        ((MAXIMUM, 4_000_000), (MINIMUM, -4_000_000)),
        ((-4_000_000, MINIMUM), (4_000_000, MAXIMUM)),
    ]
    for p, (upper, lower) in enumerate(pairs):
        block[p] = upper
        block[p + 32] = lower
    return block


def saturating_bins():
    """Merge and split pairs whose difference A - conj B saturates in one or both parts."""
    bins = [(0, 0)] * 64
    pairs = {
        1: ((MAXIMUM, MAXIMUM), (MINIMUM, MAXIMUM)),
        2: ((MINIMUM, MINIMUM), (MAXIMUM, MINIMUM)),
        3: ((2_500_000, 2_500_000), (-2_500_000, 2_500_000)),
        5: ((MAXIMUM, 0), (MINIMUM, 0)),
        7: ((0, MAXIMUM), (0, MAXIMUM)),
        9: ((MAXIMUM, MINIMUM), (MINIMUM, MINIMUM)),
        11: ((MINIMUM, MAXIMUM), (MAXIMUM, MAXIMUM)),
        13: ((4_000_000, 4_000_000), (-4_000_000, 4_000_000)),
        32: ((MAXIMUM, MINIMUM), (MAXIMUM, MINIMUM)),
    }
    for k, (a, b) in pairs.items():
        bins[k] = a
        bins[64 - k] = b
    bins[0] = (MAXIMUM, MINIMUM)
    return bins


def step_cases(name, block, generator):
    """The transform steps on one block, each against the model."""
    spectrum = ec_arith.fft64(block, ec_arith.FFT_FORWARD, BITS, halve=False)
    filler = random_words(generator, 1 << 23)
    upper_zero = [filler[index] for index in range(64)]
    for p in range(32):
        upper_zero[ec_arith.bit_reverse6(p)] = block[p]
    return [
        ("merge_" + name, [merge_phase()], block,
         ec_arith._merge(block, BITS, halve=True)),
        ("inverse_" + name, inverse_transform(), block,
         storage(ec_arith.fft64(block, ec_arith.FFT_INVERSE, BITS, halve=True))),
        ("forward_" + name, forward_transform(), block,
         storage(ec_arith.fft64(block, ec_arith.FFT_FORWARD, BITS, halve=False))),
        ("forward_upper_zero_" + name, forward_transform(zero_upper=True), upper_zero,
         storage(ec_arith.fft64(block[:32] + [(0, 0)] * 32, ec_arith.FFT_FORWARD, BITS, halve=False))),
        ("split_" + name, [split_phase()], storage(spectrum),
         ec_arith._split(spectrum, BITS, split_shift=16, zero_shift=0)),
    ]


def constrain_case(name, block):
    phases = [merge_phase()] + inverse_transform() + forward_transform(zero_upper=True) + [split_phase()]
    return ("constrain_" + name, phases, block, ec_arith.constrain(block))


def build_cases(generator, random_count):
    cases = []
    cases += step_cases("saturating_butterflies", saturating_block(), generator)
    cases += step_cases("saturating_pairs", saturating_bins(), generator)
    cases += step_cases("all_maximum", [(MAXIMUM, MAXIMUM)] * 64, generator)
    cases += step_cases("alternating_extremes",
                        [(MAXIMUM, MINIMUM) if k % 2 else (MINIMUM, MAXIMUM) for k in range(64)], generator)
    for index in range(random_count):
        cases += step_cases("extremes_%d" % index, extreme_words(generator), generator)
        cases += step_cases("full_scale_%d" % index, random_words(generator, 1 << 23), generator)
        magnitude = 1 << generator.randint(8, 22)
        cases += step_cases("random_%d" % index, random_words(generator, magnitude), generator)
    cases.append(constrain_case("saturating_pairs", saturating_bins()))
    cases.append(constrain_case("saturating_butterflies", saturating_block()))
    for index in range(max(2, random_count // 2)):
        cases.append(constrain_case("full_scale_%d" % index, random_words(generator, 1 << 23)))
        cases.append(constrain_case("extremes_%d" % index, extreme_words(generator)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--random", type=int, default=8, help="random blocks of each kind")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = build_cases(generator, arguments.random)

    arguments.output.mkdir(parents=True, exist_ok=True)
    total = 0
    with open(arguments.output / "inputs.hex", "w") as inputs, \
            open(arguments.output / "expected.hex", "w") as expected, \
            open(arguments.output / "cycles.hex", "w") as cycles, \
            open(arguments.output / "cases.txt", "w") as names:
        for number, (name, phases, block, result) in enumerate(cases):
            # Leave every fourth case free of gaps, as the sequencer issues back to back
            gap_percent = 0 if number % 4 == 0 else 20
            lines, result_bank = schedule(phases, generator, gap_percent)
            total += len(lines)
            for value in block:
                inputs.write("%012x\n" % word(value))
            for value in result:
                expected.write("%012x\n" % word(value))
            for value in lines:
                cycles.write("%016x\n" % value)
            names.write("%d %d %s\n" % (len(lines), result_bank, name))
    if total > MAX_CYCLES:
        sys.exit("%d cycles exceed the testbench's %d" % (total, MAX_CYCLES))
    print("wrote %d datapath cases, %d cycles, to %s" % (len(cases), total, arguments.output))


if __name__ == "__main__":
    main()
