"""Top-level testbench cases from the system model."""

import argparse
import math
import random
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy

import ec_model as model
from ec_arith import round_shift, saturate
from ec_model import (BLOCK_SAMPLES, CHANNELS, CONTROL, FRAMES, JOBS, OPCODE_READ, OPCODE_WRITE,
                      SCHEDULE, STATUS, TARGET_TOP, Event, header)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
TABLE = model.FrameTable.for_multipliers(2)
NOMINAL_PERIOD = 32
EARLIEST_SAMPLE = 600
LATE_READ_OFFSET = 1930
FILES = ("setup.hex", "tx.hex", "rx.hex", "cancel.hex", "events.hex", "responses.hex")


class Noise:
    """Gaussian values built on random() alone, whose sequence Python keeps fixed."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return radius * math.cos(2.0 * math.pi * self.generator.random())


@dataclass
class EchoPath:
    length: int
    amplitude: float
    decay: float
    dc_tail: float
    nyquist_tail: float

    def taps(self, noise):
        """Q15 taps: a decaying random response plus slow DC and Nyquist tails."""
        values = []
        for n in range(self.length):
            tail = math.exp(-n / (4 * self.decay))
            value = self.amplitude * math.exp(-n / self.decay) * noise.gauss()
            value += (self.dc_tail + self.nyquist_tail * (-1) ** n) * tail
            values.append(round(value * 32768))
        return values


WORKLOAD_PATHS = [
    EchoPath(512, 0.08, 40, 0.004, -0.002),
    EchoPath(448, 0.10, 30, -0.003, 0.003),
    EchoPath(512, 0.06, 60, 0.002, 0.001),
    EchoPath(384, 0.09, 25, 0.0, 0.004),
]
WORKLOAD_LEVELS = [400, 350, 450, 300]


def white(noise, count, level):
    return [saturate(round(level * noise.gauss()), 12) for _ in range(count)]


def echo(transmit, taps, near_end):
    full = numpy.convolve(numpy.array(transmit, dtype=numpy.int64),
                          numpy.array(taps, dtype=numpy.int64))
    return [saturate(round_shift(int(value), 15) + noise, 12)
            for value, noise in zip(full[:len(transmit)], near_end)]


def gains(taps):
    dc = sum(taps) / 32768
    nyquist = sum(tap * (-1) ** n for n, tap in enumerate(taps)) / 32768
    return dc, nyquist


@dataclass
class Scenario:
    name: str
    period: int
    phases: list
    blocks: int
    seed: int
    taps: list = field(default_factory=list)
    transmit: list = field(default_factory=list)
    receive: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    margin: int = model.MARGIN
    first: int = 0
    offsets: list = field(default_factory=list)

    def __post_init__(self):
        self.place()

    @property
    def samples(self):
        return self.blocks * BLOCK_SAMPLES

    def place(self):
        """Start each channel so that block 0 ends at its phase of the channel's frame."""
        starts = []
        for c, phase in enumerate(self.phases):
            start = TABLE.frame_base(c) + phase - (BLOCK_SAMPLES - 1) * self.period
            while start < EARLIEST_SAMPLE or (starts and start < starts[0]):
                start += TABLE.block_cycles
            starts.append(start)
        self.first = starts[0]
        self.offsets = [start - starts[0] for start in starts]

    def start(self, channel):
        return self.first + self.offsets[channel]

    def frame_of_block(self, channel, block):
        """Cycle of the frame start that processes a block."""
        boundary = self.start(channel) + (block * BLOCK_SAMPLES + BLOCK_SAMPLES - 1) * self.period
        base = TABLE.frame_base(channel)
        return base + ((boundary - base) // TABLE.block_cycles + 1) * TABLE.block_cycles

    def before(self, channel, block, offset=1000):
        """A cycle in the frame ahead of the one that processes a block."""
        return self.frame_of_block(channel, block) - TABLE.block_cycles + offset

    def during(self, channel, block, offset=1000):
        return self.frame_of_block(channel, block) + offset

    def request(self, cycle, word, data=0, latest=None):
        self.requests.append((cycle, word, data, latest))

    def signals(self, paths, levels):
        for c in range(CHANNELS):
            taps = paths[c].taps(Noise(self.seed + 100 + c))
            transmit = white(Noise(self.seed + 200 + c), self.samples, levels[c])
            self.taps.append(taps)
            noise = Noise(self.seed + 300 + c)
            near_end = [round(noise.gauss()) for _ in range(self.samples)]
            self.transmit.append(transmit)
            self.receive.append(echo(transmit, taps, near_end))


def write(target, address):
    return header(OPCODE_WRITE, target, address)


def read(target, address):
    return header(OPCODE_READ, target, address)


def resolve(requests):
    """Move each packet forward to the first cycle that keeps spacing and margins.

    A channel packet stays in the frame that it was meant for, so that it takes effect at
    the intended frame start."""
    probe = model.System()
    events = []
    previous = -model.EVENT_SPACING
    for cycle, word, data, latest in sorted(requests, key=lambda request: request[0]):
        wanted = cycle
        cycle = max(cycle, previous + model.EVENT_SPACING)
        while True:
            try:
                probe.check_event(Event(cycle, word, data))
                break
            except model.ScenarioError:
                cycle += 8
        target = word >> 11 & 7
        limit = wanted + model.SLOT_CYCLES
        if target < CHANNELS:
            starts = TABLE.frame_starts(target, wanted + 2 * TABLE.block_cycles)
            limit = min(start for start in starts if start > wanted)
        if latest is not None:
            limit = min(limit, latest)
        if cycle > limit:
            raise model.ScenarioError(f"packet {word:04x} wanted at cycle {wanted} "
                                      f"lands at {cycle}, after {limit}")
        events.append(Event(cycle, word, data))
        previous = cycle
    return events


# scenarios

def workload():
    scenario = Scenario("workload", NOMINAL_PERIOD, [1500, 300, 900, 1700], 48, 1000)
    scenario.signals(WORKLOAD_PATHS, WORKLOAD_LEVELS)
    for c in range(CHANNELS):
        scenario.request(520 + 150 * c, write(c, CONTROL), 4)
        scenario.request(scenario.before(c, 25), write(c, CONTROL), 6)
        scenario.request(scenario.during(c, 47, 900), read(c, STATUS))
        scenario.request(scenario.during(c, 47, 2048 + 900), read(c, STATUS))
        scenario.request(scenario.during(c, 47, 2 * 2048 + 900), read(c, FRAMES))
    scenario.request(scenario.during(3, 47, 3 * 2048), read(TARGET_TOP, JOBS))
    return scenario


def phase_sweep():
    scenario = Scenario("phase_sweep", NOMINAL_PERIOD, [64, 1000, 1900, 1984], 16, 2000)
    scenario.signals(WORKLOAD_PATHS, WORKLOAD_LEVELS)
    for c in range(CHANNELS):
        scenario.request(520 + 150 * c, write(c, CONTROL), 4)
        scenario.request(scenario.during(c, 15, 900), read(c, STATUS))
        scenario.request(scenario.during(c, 15, 2048 + LATE_READ_OFFSET), read(c, FRAMES))
    return scenario


def config():
    scenario = Scenario("config", NOMINAL_PERIOD, [700, 1200, 200, 1600], 24, 3000)
    scenario.signals(WORKLOAD_PATHS, WORKLOAD_LEVELS)
    request = scenario.request

    # reset values and early malformed packets
    request(520, read(0, CONTROL))
    request(760, read(2, STATUS))
    request(900, read(1, FRAMES))
    request(1030, header(2, 0, CONTROL))
    request(1700, read(TARGET_TOP, SCHEDULE))
    request(1830, read(TARGET_TOP, JOBS))

    # step shifts
    request(scenario.before(0, 1, 300), write(0, CONTROL), 4)
    request(scenario.before(1, 1, 300), write(1, CONTROL), 4)
    request(scenario.before(2, 1, 300), write(2, CONTROL), 0xFFE5)
    request(scenario.before(3, 1, 300), write(3, CONTROL), 4)
    request(scenario.before(2, 1, 700), read(2, CONTROL))
    request(scenario.before(0, 6, 1000), write(0, CONTROL), 3)
    request(scenario.before(0, 6, 1200), read(0, CONTROL))
    request(scenario.before(3, 10, 1000), write(3, CONTROL), 2)
    request(scenario.before(3, 16, 1000), write(3, CONTROL), 7)

    # freeze on and off
    request(scenario.before(1, 8, 1000), write(1, CONTROL), 0x14)
    request(scenario.before(1, 8, 1400), read(1, CONTROL))
    request(scenario.before(1, 14, 1000), write(1, CONTROL), 0x04)

    # schedule mask
    request(scenario.before(2, 6, 1100), write(TARGET_TOP, SCHEDULE), 0xB)
    request(scenario.before(2, 7, 1100), read(TARGET_TOP, SCHEDULE))
    request(scenario.before(2, 12, 1100), read(TARGET_TOP, JOBS))
    request(scenario.before(2, 13, 1100), write(TARGET_TOP, SCHEDULE), 0xF)
    request(scenario.before(2, 18, 1100), read(TARGET_TOP, JOBS))

    # malformed packets mid-stream
    request(scenario.during(0, 9, 200), header(3, 1, STATUS, reserved=0x1FF))
    request(scenario.during(0, 9, 500), header(OPCODE_WRITE, 0, CONTROL, reserved=0x004), 0x3)
    request(scenario.during(0, 9, 800), read(0, CONTROL))
    request(scenario.during(1, 10, 300), read(5, CONTROL))
    request(scenario.during(1, 10, 600), write(7, STATUS), 0x3)
    request(scenario.during(1, 10, 900), header(OPCODE_READ, 6, CONTROL, reserved=0x100))
    request(scenario.during(1, 11, 300), read(1, 3))
    request(scenario.during(1, 11, 600), read(TARGET_TOP, 2))
    request(scenario.during(1, 11, 900), write(TARGET_TOP, 3), 0x1)
    request(scenario.during(3, 11, 300), write(3, FRAMES), 0x55)
    request(scenario.during(3, 11, 600), write(TARGET_TOP, JOBS), 0x1)
    request(scenario.during(3, 12, 300), header(OPCODE_READ, 2, STATUS, reserved=0x001))

    # status and frame count mid-stream
    for c in range(CHANNELS):
        request(scenario.during(c, 20, 400), read(c, STATUS))
    request(scenario.during(1, 20, 800), write(1, STATUS), 0x3)
    request(scenario.during(2, 20, LATE_READ_OFFSET), read(2, FRAMES),
            latest=scenario.during(2, 21, -64))

    # underrun after the last block
    idle = scenario.during(0, 23, 2048)
    request(idle + 300, read(0, STATUS))
    request(idle + 600, write(0, STATUS), 0x1)
    request(idle + 900, read(0, STATUS))
    request(idle + 2048 + 300, read(0, STATUS))
    request(idle + 2048 + 600, read(0, FRAMES))
    request(scenario.during(3, 23, 2 * 2048 + 300), read(3, FRAMES))
    request(scenario.during(3, 23, 2 * 2048 + 600), read(TARGET_TOP, JOBS))
    return scenario


FREEZE_BLOCKS = {0: 10, 2: 12}


def freeze():
    scenario = Scenario("freeze", NOMINAL_PERIOD, [400, 1400, 1000, 200], 24, 4000)
    for c in range(CHANNELS):
        taps = WORKLOAD_PATHS[c].taps(Noise(scenario.seed + 100 + c))
        pattern = white(Noise(scenario.seed + 200 + c), BLOCK_SAMPLES, WORKLOAD_LEVELS[c])
        noise = Noise(scenario.seed + 300 + c)
        near_end = [round(noise.gauss()) for _ in range(BLOCK_SAMPLES)]
        transmit = pattern * scenario.blocks
        scenario.taps.append(taps)
        scenario.transmit.append(transmit)
        scenario.receive.append(echo(transmit, taps, near_end * scenario.blocks))
    for c in range(CHANNELS):
        scenario.request(520 + 150 * c, write(c, CONTROL), 4)
    scenario.request(scenario.before(0, FREEZE_BLOCKS[0]), write(0, CONTROL), 0x14)
    scenario.request(scenario.before(2, FREEZE_BLOCKS[2]), write(2, CONTROL), 0x14)
    scenario.request(scenario.during(3, 23, 2048 + 600), read(TARGET_TOP, JOBS))
    return scenario


def underrun():
    scenario = Scenario("underrun", 34, [64 + 128 * 3, 64 + 128 * 7, 64 + 128 * 11, 64], 20, 5000)
    scenario.signals(WORKLOAD_PATHS, WORKLOAD_LEVELS)
    for c in range(CHANNELS):
        scenario.request(520 + 150 * c, write(c, CONTROL), 4)
    add_flag_reads(scenario)
    return scenario


def overflow():
    scenario = Scenario("overflow", 31, [32 + 64 * 4, 32 + 64 * 8, 32 + 64 * 12, 32 + 64 * 16],
                        20, 6000, margin=32)
    scenario.signals(WORKLOAD_PATHS, WORKLOAD_LEVELS)
    for c in range(CHANNELS):
        scenario.request(520 + 150 * c, write(c, CONTROL), 4)

    # read the flags once channel 3 has skipped block 18 for block 19
    add_flag_reads(scenario, late_block=19)
    return scenario


def add_flag_reads(scenario, late_block=18):
    """Read STATUS early, late, after a clear, and FRAMES at the end."""
    for c in range(CHANNELS):
        scenario.request(scenario.during(c, 1, 300 + 120 * c), read(c, STATUS))
        scenario.request(scenario.during(c, late_block, 300 + 120 * c), read(c, STATUS))
        scenario.request(scenario.during(c, late_block, 800 + 120 * c), write(c, STATUS), 0x3)
        scenario.request(scenario.during(c, late_block, 1300 + 120 * c), read(c, STATUS))
        scenario.request(scenario.during(c, 19, 3 * 2048 + 300 + 120 * c), read(c, FRAMES))


SCENARIOS = {builder.__name__: builder
             for builder in (workload, phase_sweep, config, freeze, underrun, overflow)}


# simulation and files

@dataclass
class Result:
    scenario: Scenario
    system: model.System
    events: list
    cycles: int


def simulate(scenario):
    events = resolve(scenario.requests)
    last_start = max(scenario.start(c) for c in range(CHANNELS))
    last_sample = last_start + scenario.samples * scenario.period
    last_event = events[-1].cycle if events else 0
    end = max(last_sample + 3 * TABLE.block_cycles, last_event + TABLE.block_cycles)
    system = model.System(margin=scenario.margin)
    system.run(scenario.transmit, scenario.receive, scenario.first, scenario.offsets,
               scenario.period, events, end)
    last_frame = max(record.cycle for channel in system.channels
                     for record in channel.records if record.processed)
    cycles = max(last_frame + TABLE.cancel_offset + BLOCK_SAMPLES,
                 last_event + model.EVENT_SPACING)
    return Result(scenario, system, events, cycles)


def check(result):
    """Stop on a case whose expectations rest on timing the model does not fix."""
    system = result.system
    for channel in system.channels:
        if channel.dropped:
            raise model.ScenarioError(f"{result.scenario.name}: channel {channel.index} "
                                      f"dropped {channel.dropped} samples")

        # leave FIFO room for a sample port that serves transmit and receive in another order
        if channel.deepest > model.FIFO_DEPTH - 2:
            raise model.ScenarioError(f"{result.scenario.name}: channel {channel.index} filled "
                                      f"{channel.deepest} FIFO entries")
    counts = {len(channel.cancelled) for channel in system.channels}
    if len(counts) != 1:
        raise model.ScenarioError(f"{result.scenario.name}: cancelled sample counts differ "
                                  f"between channels: {sorted(counts)}")
    if result.scenario.name == "freeze":
        check_freeze(result)


def check_freeze(result):
    for c, block in FREEZE_BLOCKS.items():
        channel = result.system.channels[c]
        cancelled = channel.cancelled
        first = cancelled[block * BLOCK_SAMPLES:(block + 1) * BLOCK_SAMPLES]
        for m in range(block, len(cancelled) // BLOCK_SAMPLES):
            if cancelled[m * BLOCK_SAMPLES:(m + 1) * BLOCK_SAMPLES] != first:
                raise model.ScenarioError(f"freeze: channel {c} block {m} differs from "
                                          f"block {block}")
        frozen_jobs = [job for job in result.system.job_log if job.channel == c and job.frozen]
        if len([job for job in frozen_jobs if job.changed]) < 2:
            raise model.ScenarioError(f"freeze: channel {c} has too few frozen jobs that a "
                                      f"write-back would change")


def hex_lines(values, digits, bits):
    mask = (1 << bits) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def interleave(streams, count):
    return [streams[c][i] for i in range(count) for c in range(CHANNELS)]


def write_case(result, folder):
    scenario = result.scenario
    system = result.system
    folder.mkdir(parents=True, exist_ok=True)
    cancelled = [channel.cancelled for channel in system.channels]
    count = len(cancelled[0])
    setup = [scenario.first, scenario.period, scenario.samples] + scenario.offsets + [count]
    events = [len(result.events)]
    responses = [len(result.events)]
    for event, response in zip(result.events, system.responses):
        events += [event.cycle, event.header, event.data]
        responses += response
    files = {
        "setup.hex": hex_lines(setup, 8, 32),
        "tx.hex": hex_lines(interleave(scenario.transmit, scenario.samples), 3, 12),
        "rx.hex": hex_lines(interleave(scenario.receive, scenario.samples), 3, 12),
        "cancel.hex": hex_lines(interleave(cancelled, count), 4, 14),
        "events.hex": "".join([f"{events[0]:08x}\n"]
                              + [hex_lines([events[1 + 3 * e]], 8, 32)
                                 + hex_lines(events[2 + 3 * e:4 + 3 * e], 4, 16)
                                 for e in range(len(result.events))]),
        "responses.hex": hex_lines(responses, 4, 16),
    }
    for name, text in files.items():
        (folder / name).write_text(text)


def erle(channel, first, last):
    """Receive over residual power in dB across a span of processed frames."""
    records = [record for record in channel.records if record.processed][first:last]
    receive = sum(record.receive_power for record in records)
    residual = sum(record.residual_power for record in records)
    return 10 * math.log10(receive / max(residual, 1e-9))


def summary(result):
    system = result.system
    lines = [f"  {result.cycles} cycles, {len(result.events)} packets, "
             f"{system.jobs} jobs, {len(system.channels[0].cancelled)} cancelled samples"]
    for channel, taps in zip(system.channels, result.scenario.taps):
        dc, nyquist = gains(taps)
        lines.append(f"  channel {channel.index}: gain DC {dc:+.2f} Nyquist {nyquist:+.2f}, "
                     f"ERLE {erle(channel, 0, 8):.1f} to {erle(channel, -8, None):.1f} dB, "
                     f"{channel.frames} frames, underrun {int(channel.underrun)}, "
                     f"overflow {int(channel.overflow)}, overrange {int(channel.overrange)}, "
                     f"FIFO depth {channel.deepest}, wait {channel.longest_wait}")
    return "\n".join(lines)


def generate(names, output):
    for name in names:
        print(f"generating {name}", flush=True)
        result = simulate(SCENARIOS[name]())
        check(result)
        write_case(result, output / name)
        print(summary(result), flush=True)


def compare(names, generated):
    """Return the scenarios whose committed files differ from fresh ones."""
    differing = []
    for name in names:
        committed = CASES / name
        problems = []
        for file in FILES:
            fresh = generated / name / file
            old = committed / file
            if not old.exists() or old.read_bytes() != fresh.read_bytes():
                problems.append(f"{file} differs")
        problems += [f"{path.name} is not generated" for path in sorted(committed.glob("*"))
                     if path.name not in FILES]
        for problem in problems:
            print(f"  {name}/{problem}")
        print(f"{name}: {'FAIL' if problems else 'ok'}", flush=True)
        if problems:
            differing.append(name)
    return differing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios (default: all)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--output", type=Path, default=CASES)
    arguments = parser.parse_args()
    names = arguments.names or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenario {', '.join(unknown)}")

    if not arguments.check:
        generate(names, arguments.output)
        return 0

    with tempfile.TemporaryDirectory(prefix="dahlgren-cases-") as folder:
        generate(names, Path(folder))
        differing = compare(names, Path(folder))
    print(f"{len(names) - len(differing)} passed, {len(differing)} failed")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
