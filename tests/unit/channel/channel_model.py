#!/usr/bin/env python3
"""Channel partition bench: stimulus, expected streams and comparison."""

import argparse
import bisect
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ec_arith  # noqa: E402

RESET_CYCLES = 10
FIRST_FRAME = 1000
STEP_SHIFT = 4

# Runs cut short by a reset end this many cycles into RESET_FRAME, in its echo
# estimate. Each run completes a frame with a nonzero estimate before that, so
# an estimate that a reset leaves misplaced shows in the next run.
RESET_FRAME = 3
RESET_OFFSET = 700

# A block counts toward a frame start only when it was ready this many cycles
# before it, and no block may become ready within as many cycles after it. Two
# new blocks must also be this far from the skip threshold in age.
DECISION_MARGIN = 40

# A frame start sees the samples that were at the port at least this many
# cycles before it, behind the input register, the FIFO and the ring write.
# Runs at any phase decide with this latency, so their block ends must not fall
# exactly 3 cycles ahead of a frame start, where a write of the other stream in
# the same cycle delays the count by one.
SETTLE_CYCLES = 3

# First cycle after the SRAM clear at which the streams may start
EARLIEST_SAMPLE = 300

# Fast start: samples per stream, cycles between samples, receive delay
BURST_SAMPLES = 136
BURST_PERIOD = 12
BURST_SKEW = 6

# Echo path: gain at each delay in samples, spread over five of the eight filter blocks
ECHO_TAPS = {3: 0.45, 17: -0.30, 90: 0.20, 200: -0.12, 330: 0.06}


def frame_table(multipliers):
    if multipliers == 1:
        return {"block_cycles": 3072, "fetch": 1152, "cancel": 1616, "writeback_end": 2160}
    return {"block_cycles": 2048, "fetch": 896, "cancel": 1360, "writeback_end": 1904}


def pack_coefficient(word):
    return ((word[1] & 0xFFFFFF) << 24) | (word[0] & 0xFFFFFF)


def chain_word(write, hop, address, data):
    return (write << 20) | (hop << 18) | (address << 16) | (data & 0xFFFF)


class Channel:
    """Frame-level model of one channel, in the order of the frame table."""

    def __init__(self):
        self.weights = [[(0, 0)] * 64 for _ in range(8)]
        self.spectra = [[(0, 0)] * 64 for _ in range(8)]
        self.signs = [(0, 0)] * 64
        self.frames = 0
        self.overrange = False

    def process(self, block, tx_blocks, rx_blocks, step_shift, freeze):
        if not freeze:
            for j in range(8):
                slot = (block - 1 - j) % 8
                self.weights[j] = ec_arith.update(self.weights[j], self.spectra[slot], self.signs, step_shift)
        previous = tx_blocks[block - 1] if block > 0 else [0] * 64
        samples = [ec_arith.sample_word(s) for s in previous + tx_blocks[block]]
        self.spectra[block % 8] = ec_arith.channel_forward(samples)
        estimate = ec_arith.echo_estimate(self.weights, [self.spectra[(block - j) % 8] for j in range(8)])
        echo = ec_arith.channel_inverse(estimate)
        cancelled, errors = ec_arith.error_block(rx_blocks[block], echo)
        self.signs, _, _ = ec_arith.error_signs(errors)
        self.overrange = ec_arith.error_overrange(errors)
        self.frames = (self.frames + 1) & 0xFFFF
        return cancelled


def make_samples(blocks, seed):
    generator = random.Random(seed)
    length = 64 * blocks
    tx = [generator.randint(-1200, 1200) for _ in range(length)]
    rx = []
    for n in range(length):
        echo = sum(gain * tx[n - delay] for delay, gain in ECHO_TAPS.items() if n >= delay)
        value = int(round(echo)) + generator.randint(-3, 3)
        rx.append(max(-2048, min(2047, value)))
    return tx, rx


def build(args, stop_offset=None):
    """Inputs and expected streams of one run, cut short at RESET_FRAME if stop_offset is given."""
    table = frame_table(args.multipliers)
    block_cycles = table["block_cycles"]
    frames = args.frames
    first_frame = args.first_frame
    burst = BURST_SAMPLES if args.burst_start is not None else 0
    sample_blocks = frames - 3 + burst // 64
    sample_period = args.period or block_cycles // 64
    skip_age = block_cycles // 16
    tx, rx = make_samples(sample_blocks, args.seed)
    tx_blocks = [tx[64 * b:64 * b + 64] for b in range(sample_blocks)]
    rx_blocks = [rx[64 * b:64 * b + 64] for b in range(sample_blocks)]
    total_cycles = first_frame + block_cycles * frames + 200
    stop_frame = None
    if stop_offset is not None:
        stop_frame = RESET_FRAME
        total_cycles = first_frame + block_cycles * stop_frame + stop_offset

    inputs = {}

    def put(cycle, key, value):
        inputs.setdefault(cycle, {})[key] = value

    # Place the later stream's sample lag_sample of the first block after the
    # burst completion_lag cycles after frame 1. The other stream is ahead of
    # it by the offset in samples and 7 cycles, transmit when there is no offset.
    ahead = abs(args.offset) * sample_period + args.lead_cycles
    later_start = (first_frame + block_cycles + args.completion_lag
                   - sample_period * (burst // 64 * 64 + args.lag_sample))

    # Move the samples a frame later while the earlier stream would start in the SRAM clear
    if not burst:
        while later_start - ahead < EARLIEST_SAMPLE:
            later_start += block_cycles

    tx_times = []
    rx_times = []
    for n in range(64 * sample_blocks):
        later = later_start + sample_period * n
        if args.offset < 0:
            tx_times.append(later)
            rx_times.append(later - ahead)
        else:
            tx_times.append(later - ahead)
            rx_times.append(later)

    # Send samples in groups of three in consecutive cycles, two of them early
    if args.group:
        for times in (tx_times, rx_times):
            for n in range(0, 64 * sample_blocks - 2, args.group):
                times[n + 1] = times[n] + 1
                times[n + 2] = times[n] + 2

    # Send the last sample of blocks 2, 5, 8 and so on early
    if args.early_end:
        for block in range(2, sample_blocks, 3):
            tx_times[64 * block + 63] -= args.early_end
            rx_times[64 * block + 63] -= args.early_end

    # Let the later stream gain one period less a cycle from sample gain_from on,
    # which puts two waiting blocks at every frame start after it
    if args.gain_from is not None:
        later_times = rx_times if args.offset >= 0 else tx_times
        for n in range(args.gain_from, 64 * sample_blocks):
            later_times[n] -= sample_period - 1

    # Send three receive samples of every block in consecutive cycles
    if args.receive_group is not None:
        for block in range(sample_blocks):
            first = 64 * block + args.receive_group
            rx_times[first + 1] = rx_times[first] + 1
            rx_times[first + 2] = rx_times[first] + 2

    # Hold both streams from the later stream's sample pause_sample on
    if args.pause:
        pause_from = (rx_times if args.offset >= 0 else tx_times)[args.pause_sample]
        for times in (tx_times, rx_times):
            for n in range(64 * sample_blocks):
                if times[n] >= pause_from:
                    times[n] += args.pause

    # Send the first samples of both streams in a fast burst
    if burst:
        assert min(tx_times[burst], rx_times[burst]) > args.burst_start + BURST_PERIOD * burst + BURST_SKEW
        for n in range(burst):
            tx_times[n] = args.burst_start + BURST_PERIOD * n
            rx_times[n] = tx_times[n] + BURST_SKEW

    assert tx_times == sorted(tx_times) and rx_times == sorted(rx_times)
    for n in range(64 * sample_blocks):
        assert "tx" not in inputs.get(tx_times[n], {}) and "rx" not in inputs.get(rx_times[n], {})
        put(tx_times[n], "tx", tx[n])
        put(rx_times[n], "rx", rx[n])

    frame_cycles = [first_frame + block_cycles * f for f in range(frames)]
    for cycle in frame_cycles:
        put(cycle, "frame", 1)

    # Count the blocks with both streams complete in the rings at a cycle
    def ready(cycle):
        transmit = bisect.bisect_right(tx_times, cycle - SETTLE_CYCLES) // 64
        receive = bisect.bisect_right(rx_times, cycle - SETTLE_CYCLES) // 64
        return min(transmit, receive)

    def ready_cycle(block):
        return max(tx_times[64 * block + 63], rx_times[64 * block + 63]) + SETTLE_CYCLES

    # Chain traffic in the middle of frames: (frame, offset, kind, address, data)
    chain_events = [(0, 1000, "write", 0, STEP_SHIFT),
                    (0, 1010, "read", 0, 0),
                    (1, 1000, "pass", 0, 0x1234)]
    if args.freeze_from:
        chain_events += [(args.freeze_from - 1, 1100, "write", 0, 0x10 | STEP_SHIFT),
                         (args.freeze_from - 1, 1110, "read", 0, 0),
                         (args.freeze_from + 1, 1100, "write", 0, STEP_SHIFT)]
    chain_events += [(frames - 6, 1200, "read", 2, 0),
                     (frames - 6, 1210, "read", 1, 0),
                     (frames - 1, 1200, "read", 1, 0),
                     (frames - 1, 1210, "write", 1, 0x0001),
                     (frames - 1, 1220, "read", 1, 0),
                     (frames - 1, 1230, "read", 2, 0),
                     (frames - 1, 1240, "read", 3, 0)]
    chain_events.sort()

    # Constraint jobs on two frames of three: fetch at offset F, write-back from F + 400
    jobs = {frame: (frame * 5) % 8 for frame in range(2, frames) if frame % 3 != 1}

    model = Channel()
    staging = {"step_shift": 8, "freeze": 0}
    status = {"underrun": 0, "overflow": 0, "overrange": 0}
    overrange_due = False
    last_processed = -1
    armed = False
    cancel_expect = []
    up_expect = []
    chain_expect = []
    frame_log = []
    status_log = []
    for frame, start in enumerate(frame_cycles):
        # Set overrange of the last frame; its error step ended after that frame's accesses
        if overrange_due:
            status["overrange"] = 1
            overrange_due = False

        # Find the newest ready block. Unless the run is at any phase, check
        # that the count is the same 40 cycles before and after the frame start,
        # and that the age of a second new block is as far from the threshold.
        newest = ready(start) - 1
        advance = newest - last_processed
        age = start - ready_cycle(newest) if newest >= 0 else 0
        if not args.any_phase:
            assert ready(start - DECISION_MARGIN) == ready(start + DECISION_MARGIN), \
                "a block becomes ready within %d cycles of frame %d" % (DECISION_MARGIN, frame)
            assert advance != 2 or abs(age - skip_age) > DECISION_MARGIN, \
                "block %d is %d cycles old at frame %d, within %d cycles of %d" % (
                    newest, age, frame, DECISION_MARGIN, skip_age)

        # Apply the staged control and decide the frame. Of two new blocks the
        # older is taken unless the newer has been ready for more than skip_age
        # cycles. The RTL starts its count in the cycle after the newer block
        # shows, which is its ready cycle here.
        active = dict(staging)
        armed = armed or newest >= 0
        if advance > 0:
            # The reset ends this frame before it returns anything
            if frame == stop_frame:
                assert stop_offset < min([table["fetch"]] + [event[1] for event in chain_events])
                break
            block = newest
            note = ""
            if advance == 1 or (advance == 2 and age <= skip_age):
                block = last_processed + 1
            if advance == 2 and block != newest:
                note = "  older of two, the newer ready for %d cycles" % age
            if block > last_processed + 1:
                status["overflow"] = 1
                note = "  skips %d" % (block - last_processed - 1)
            cancelled = model.process(block, tx_blocks, rx_blocks, active["step_shift"], active["freeze"])
            cancel_expect.extend(cancelled)
            overrange_due = model.overrange
            last_processed = block
            residual = sum(c * c for c in cancelled) / 64
            echo = sum(r * r for r in rx_blocks[block]) / 64
            frame_log.append((frame, block, residual, echo, active["freeze"], note))
        elif armed:
            status["underrun"] = 1
        assert frame != stop_frame, "frame %d processes no block" % frame

        # Serve the constraint job of this frame
        if frame in jobs:
            block = jobs[frame]
            fetch_cycle = start + table["fetch"]
            put(fetch_cycle, "fetch", block)
            weights = model.weights[block]
            up_expect.extend(pack_coefficient(w) for w in weights)
            constrained = ec_arith.constrain(weights)
            cycle = fetch_cycle + 400
            for k in range(64):
                put(cycle, "dn", pack_coefficient(constrained[k]))
                cycle += 1 + (k % 3 == 1)
            assert cycle < start + table["writeback_end"]
            if not active["freeze"]:
                model.weights[block] = constrained

        # Send this frame's register accesses
        for event_frame, offset, kind, address, data in chain_events:
            if event_frame != frame:
                continue
            cycle = start + offset
            assert offset < table["cancel"]
            if kind == "pass":
                put(cycle, "chain", chain_word(1, 1, address, data))
                chain_expect.append(chain_word(1, 0, address, data))
            elif kind == "write":
                put(cycle, "chain", chain_word(1, 0, address, data))
                chain_expect.append(chain_word(1, 3, address, data))
                if address == 0:
                    staging = {"step_shift": data & 0xF, "freeze": (data >> 4) & 1}
                elif address == 1:
                    status["underrun"] &= ~data & 1
                    status["overflow"] &= ~(data >> 1) & 1
                    status["overrange"] &= ~(data >> 2) & 1
            else:
                put(cycle, "chain", chain_word(0, 0, address, 0))
                if address == 0:
                    value = (staging["freeze"] << 4) | staging["step_shift"]
                elif address == 1:
                    value = (status["overrange"] << 2) | (status["overflow"] << 1) | status["underrun"]
                    status_log.append((frame, offset, value))
                elif address == 2:
                    value = model.frames
                else:
                    value = 0
                chain_expect.append(chain_word(0, 3, address, value))

    lines = []
    for cycle in range(total_cycles):
        values = inputs.get(cycle, {})
        fields = [
            0 if cycle < RESET_CYCLES else 1,
            values.get("frame", 0),
            int("tx" in values), values.get("tx", 0) & 0xFFF,
            int("rx" in values), values.get("rx", 0) & 0xFFF,
            int("fetch" in values), values.get("fetch", 0),
            int("dn" in values), values.get("dn", 0),
            int("chain" in values), values.get("chain", 0),
        ]
        lines.append("%x %x %x %03x %x %03x %x %x %x %012x %x %06x\n" % tuple(fields))
    expected = {"cancel": cancel_expect, "up": up_expect, "chain": chain_expect}
    return lines, expected, frame_log, status_log


def generate(args):
    # Put the cut runs first, each ending in a reset that starts the next
    lines = []
    expected = {"cancel": [], "up": [], "chain": []}
    for index in range(args.resets):
        offset = RESET_OFFSET + index
        part, part_expected, part_log, _ = build(args, offset)
        print("model: run %d reset at offset %d of frame %d, after %d processed frames and %d cycles"
              % (index, offset, RESET_FRAME, len(part_log), len(part)))
        lines += part
        for kind in expected:
            expected[kind] += part_expected[kind]
    part, part_expected, frame_log, status_log = build(args)
    lines += part
    for kind in expected:
        expected[kind] += part_expected[kind]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "vectors.txt"), "w") as handle:
        handle.writelines(lines)
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for value in expected["cancel"]:
            handle.write("cancel %04x\n" % (value & 0x3FFF))
        for value in expected["up"]:
            handle.write("up %012x\n" % value)
        for value in expected["chain"]:
            handle.write("chain %06x\n" % value)
    print("model: %d frames, %d processed, %d cancelled samples, %d constraint jobs, %d chain messages"
          % (args.frames, len(frame_log), len(expected["cancel"]), len(expected["up"]) // 64, len(expected["chain"])))
    for frame, offset, value in status_log:
        print("model: STATUS reads %04x in frame %d at offset %d" % (value, frame, offset))
    for frame, block, energy, reference, frozen, note in frame_log:
        print("model: frame %2d block %2d  residual %10.1f  echo %10.1f%s%s"
              % (frame, block, energy, reference, "  frozen" if frozen else "", note))
    first = sum(entry[2] for entry in frame_log[:3]) / sum(entry[3] for entry in frame_log[:3])
    last = sum(entry[2] for entry in frame_log[-3:]) / sum(entry[3] for entry in frame_log[-3:])
    print("model: residual over echo power %.2f in the first three frames, %.2f in the last three" % (first, last))


def check(args):
    expected = {"cancel": [], "up": [], "chain": []}
    with open(os.path.join(args.out, "expected.txt")) as handle:
        for line in handle:
            kind, value = line.split()
            expected[kind].append(int(value, 16))
    observed = {"cancel": [], "up": [], "chain": []}
    events = []
    with open(args.observed) as handle:
        for line in handle:
            parts = line.split()
            if parts[0] in observed:
                observed[parts[0]].append(int(parts[2], 16))
            elif parts[0] == "event":
                events.append((int(parts[1]), parts[2]))
    # Report phase offsets in cycles after the registered frame_start
    phases = {}
    frame_start = None
    for cycle, name in events:
        if name == "frame_start":
            frame_start = cycle
        elif frame_start is not None:
            phases.setdefault(name, set()).add(cycle - frame_start)
    for name in sorted(phases, key=lambda key: min(phases[key])):
        offsets = sorted(phases[name])
        span = "%d" % offsets[0] if len(offsets) == 1 else "%d..%d" % (offsets[0], offsets[-1])
        print("check: %-22s at frame offset %s" % (name, span))

    failures = 0
    for kind in ("cancel", "up", "chain"):
        want = expected[kind]
        got = observed[kind]
        mismatches = [i for i in range(min(len(want), len(got))) if want[i] != got[i]]
        if len(want) != len(got) or mismatches:
            failures += 1
            print("check: %s FAIL, %d expected, %d observed, %d mismatches"
                  % (kind, len(want), len(got), len(mismatches)))
            for i in mismatches[:5]:
                register = ""
                if kind == "chain" and not want[i] >> 20:
                    register = ", read of register %d" % ((want[i] >> 16) & 3)
                print("check:   %s[%d] expected %x observed %x%s" % (kind, i, want[i], got[i], register))
        else:
            print("check: %s ok, %d words bit-exact" % (kind, len(want)))
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--observed")
    parser.add_argument("--multipliers", type=int, default=2)
    parser.add_argument("--frames", type=int, default=22)
    parser.add_argument("--freeze-from", type=int, default=14)
    parser.add_argument("--completion-lag", type=int, default=-500,
                        help="cycles from a frame start to the later stream's sample --lag-sample of a block")
    parser.add_argument("--lag-sample", type=int, default=63)
    parser.add_argument("--offset", type=int, default=0,
                        help="samples by which transmit is ahead of receive, negative when receive is ahead")
    parser.add_argument("--burst-start", type=int,
                        help="cycle of the first transmit sample of a fast burst ahead of the first frame")
    parser.add_argument("--first-frame", type=int, default=FIRST_FRAME)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--lead-cycles", type=int, default=7,
                        help="cycles by which the leading stream is ahead beyond its offset in samples")
    parser.add_argument("--any-phase", action="store_true",
                        help="allow block ends at any cycle, deciding with the ring latency of the RTL")
    parser.add_argument("--group", type=int, default=0,
                        help="start a group of three samples in consecutive cycles every this many samples")
    parser.add_argument("--period", type=int, default=0,
                        help="cycles between samples, BLOCK_CYCLES / 64 when 0")
    parser.add_argument("--early-end", type=int, default=0,
                        help="cycles by which the last sample of blocks 2, 5, 8 and so on comes early on both streams")
    parser.add_argument("--receive-group", type=int,
                        help="send this receive sample of every block and the next two in consecutive cycles")
    parser.add_argument("--pause", type=int, default=0,
                        help="cycles by which both streams stop at the later stream's sample --pause-sample")
    parser.add_argument("--pause-sample", type=int, default=0)
    parser.add_argument("--gain-from", type=int,
                        help="sample of the later stream from which it comes one period less a cycle early")
    parser.add_argument("--resets", type=int, default=0,
                        help="runs cut short by a reset in the echo estimate, one cycle later each, ahead of the full run")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
