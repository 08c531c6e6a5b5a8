"""System model rules and the second-review cases."""

import copy

import numpy
import pytest

import ec_model as model
import gen_cases
from ec_arith import (STEP_ALIGN, channel_forward, error_block, error_overrange, error_signs,
                      normalize_shift, sample_word, sign, step, update)
from ec_model import CONTROL, OPCODE_READ, OPCODE_WRITE, STATUS, TARGET_TOP, Event, header

TABLE = model.FrameTable.for_multipliers(2)


def random_block(generator, bits):
    limit = 1 << (bits - 1)
    pairs = generator.integers(-limit, limit, (64, 2))
    return [tuple(int(part) for part in pair) for pair in pairs]


def run(scenario, **options):
    system = model.System(margin=options.pop("margin", scenario.margin), **options)
    last_sample = max(scenario.start(c) for c in range(4)) + scenario.samples * scenario.period
    events = gen_cases.resolve(scenario.requests) if scenario.requests else []
    system.run(scenario.transmit, scenario.receive, scenario.first, scenario.offsets,
               scenario.period, events, last_sample + 3 * TABLE.block_cycles)
    return system


def small(name, phases, blocks=6, period=gen_cases.NOMINAL_PERIOD, seed=77, margin=model.MARGIN):
    scenario = gen_cases.Scenario(name, period, phases, blocks, seed, margin=margin)
    scenario.signals(gen_cases.WORKLOAD_PATHS, gen_cases.WORKLOAD_LEVELS)
    return scenario


# weak error signs

@pytest.mark.parametrize("level", [1.0, 8.0])
def test_weak_error_keeps_its_signs(level):
    generator = numpy.random.default_rng(3)
    errors = [int(round(value)) for value in generator.normal(0, level, 64)]
    signs, shift, _ = error_signs(errors)
    assert max(abs(value << shift) for value in errors) >= 1 << 13

    # compare with the signs of the exact transform where they are clear
    reference = numpy.fft.rfft([0] * 64 + errors)
    expected = [(sign(float(reference[0].real)), sign(float(reference[64].real)))]
    expected += [(sign(float(value.real)), sign(float(value.imag))) for value in reference[1:64]]
    clear = [(abs(reference[0].real) > 1, abs(reference[64].real) > 1)]
    clear += [(abs(value.real) > 1, abs(value.imag) > 1) for value in reference[1:64]]
    checked = agreed = 0
    for k in range(64):
        for part in range(2):
            if clear[k][part]:
                checked += 1
                agreed += signs[k][part] == expected[k][part]
    print(f"error rms {level}: shift {shift}, {agreed} of {checked} clear signs agree")
    assert checked >= 100
    assert agreed >= 0.97 * checked


def test_zero_error_makes_no_update():
    generator = numpy.random.default_rng(4)
    signs, shift, _ = error_signs([0] * 64)
    assert normalize_shift([0] * 64) == 14
    assert signs == [(0, 0)] * 64
    weights = random_block(generator, 24)
    spectrum = random_block(generator, 16)
    for step_shift in range(16):
        assert update(weights, spectrum, signs, step_shift) == weights


# step symmetry

def test_opposite_gradients_give_opposite_steps():
    gradients = list(range(0, 70000, 997)) + [1, 2, 3, 31, 32, 33, 65535, 65536]
    for step_shift in range(16):
        for gradient in gradients:
            positive = step(gradient, step_shift)
            assert step(-gradient, step_shift) == -positive
            assert positive == (gradient << STEP_ALIGN) >> step_shift


def test_opposite_signs_give_opposite_updates():
    generator = numpy.random.default_rng(5)

    # keep steps inside 24 bits, where saturation would break the symmetry
    spectrum = random_block(generator, 12)
    signs = [tuple(int(part) for part in pair) for pair in generator.integers(-1, 2, (64, 2))]
    negated = [(-a, -b) for a, b in signs]
    zero = [(0, 0)] * 64
    for step_shift in range(16):
        plus = update(zero, spectrum, signs, step_shift)
        minus = update(zero, spectrum, negated, step_shift)
        assert minus == [(-re, -im) for re, im in plus]


# frozen coefficients

def test_frozen_channel_keeps_its_coefficients():
    scenario = small("frozen", [1500, 300, 900, 1700], blocks=22)
    for c in range(4):
        scenario.request(520 + 150 * c, gen_cases.write(c, CONTROL), 4)
    scenario.request(scenario.before(0, 8), gen_cases.write(0, CONTROL), 0x14)

    snapshots = []

    class Recording(model.Channel):
        def start_frame(self, cycle):
            super().start_frame(cycle)
            if self.active.freeze:
                snapshots.append(copy.deepcopy(self.weights))

    system = model.System()
    system.channels[0] = Recording(0, system.table)
    events = gen_cases.resolve(scenario.requests)
    last_sample = scenario.start(3) + scenario.samples * scenario.period
    system.run(scenario.transmit, scenario.receive, scenario.first, scenario.offsets,
               scenario.period, events, last_sample + 3 * TABLE.block_cycles)

    frozen_jobs = [job for job in system.job_log if job.channel == 0 and job.frozen]
    print(f"{len(snapshots)} frozen frames, {len(frozen_jobs)} frozen jobs")
    assert len(frozen_jobs) >= 4
    assert sum(job.changed for job in frozen_jobs) >= 3
    assert all(snapshot == snapshots[0] for snapshot in snapshots)
    assert system.channels[0].weights == snapshots[0]


def test_unfrozen_job_rewrites_the_block():
    generator = numpy.random.default_rng(6)
    channel = model.Channel(0, TABLE)
    channel.weights[3] = random_block(generator, 22)
    before = copy.deepcopy(channel.weights)
    assert channel.constraint_job(3)
    assert channel.weights[3] != before[3]
    assert channel.weights[:3] + channel.weights[4:] == before[:3] + before[4:]


# transmit word freeing

def align(scenario, reference):
    """Shift whole blocks so that each channel's blocks meet the same frames."""
    shifts = [reference.frame_of_block(c, 0) - scenario.frame_of_block(c, 0) for c in range(4)]
    scenario.first += shifts[0]
    scenario.offsets = [offset + shift - shifts[0]
                        for offset, shift in zip(scenario.offsets, shifts)]


def test_tight_phase_loses_no_sample():
    tight = small("tight", [1, 1, 1, 1], margin=0)
    relaxed = small("relaxed", [1000, 1000, 1000, 1000])
    align(relaxed, tight)
    tight_system = run(tight)
    relaxed_system = run(relaxed)
    for fast, slow in zip(tight_system.channels, relaxed_system.channels):
        assert fast.dropped == 0
        assert not fast.overflow
        assert len(fast.cancelled) == tight.samples
        assert fast.cancelled == slow.cancelled


def test_old_transmit_slot_frees_word_by_word():
    channel = model.Channel(0, TABLE)
    start = 50000
    channel.frame_start = start
    channel.process(start, 5)

    # block 8 shares its slot with block 4, the old half of the running frame
    for sample in range(64):
        channel.transmit_written = 8 * 64 + sample
        free = start + model.first_stage_read(sample // 2)
        assert not channel.transmit_word_free(free - 1)
        assert channel.transmit_word_free(free)
    print(f"block 8 free from offset {model.first_stage_read(0)} to "
          f"{model.first_stage_read(31)}")
    assert model.first_stage_read(31) < TABLE.transmit_transform[1]

    # the slot of the running block waits for no word
    channel.transmit_written = 9 * 64
    assert channel.transmit_word_free(start + 1)


# frame rules

def test_underrun_is_armed_by_the_first_block():
    scenario = small("late", [900, 900, 900, 900], blocks=3)
    scenario.first += 3 * TABLE.block_cycles
    for c in range(4):
        scenario.request(scenario.before(c, 0, 600 + 128 * c), gen_cases.read(c, STATUS))
        scenario.request(scenario.during(c, 2, 2048 + 600 + 128 * c), gen_cases.read(c, STATUS))
    system = run(scenario)
    for channel in system.channels:
        idle = [record for record in channel.records if not record.processed]
        processed = [record for record in channel.records if record.processed]
        assert idle[0].cycle < processed[0].cycle
        assert [record.block for record in processed] == [0, 1, 2]
    assert [response[1] for response in system.responses] == [0] * 4 + [1] * 4


def test_no_flag_at_the_nominal_rate():
    scenario = small("steady", [1500, 300, 900, 1700], blocks=6)
    scenario.request(scenario.during(0, 5, 700), gen_cases.read(0, STATUS))
    system = run(scenario)
    assert system.responses == [[0x0001, 0]]


class FlagRecording(model.Channel):
    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.flags = []

    def start_frame(self, cycle):
        super().start_frame(cycle)
        if self.records[-1].processed:
            self.flags.append(self.overflow)


def test_fast_samples_skip_a_block_and_set_overflow():
    scenario = small("fast", [32 + 64 * 3] * 4, blocks=8, period=31, margin=32)
    system = model.System(margin=scenario.margin)
    system.channels = [FlagRecording(c, system.table, model.first_stage_read, scenario.margin)
                       for c in range(4)]
    last_sample = scenario.start(3) + scenario.samples * scenario.period
    system.run(scenario.transmit, scenario.receive, scenario.first, scenario.offsets,
               scenario.period, [], last_sample + 3 * TABLE.block_cycles)

    # blocks 4 and 5 are ready 32 and 96 cycles before their frame starts, block 6 160
    for channel in system.channels:
        blocks = [record.block for record in channel.records if record.processed]
        print(f"channel {channel.index}: blocks {blocks}")
        assert blocks == [0, 1, 2, 3, 4, 6, 7]
        assert len(channel.cancelled) == 7 * 64
        assert channel.dropped == 0
        assert channel.flags == [False] * 5 + [True] * 2

        # the skipped block is still the old half of the next transform
        samples = scenario.transmit[channel.index][5 * 64:7 * 64]
        assert channel.spectra[6] == channel_forward([sample_word(s) for s in samples])


def frame_after(multipliers, last, newest, age, margin=16):
    """Start a frame on a channel that has processed last and has blocks to newest ready."""
    table = model.FrameTable.for_multipliers(multipliers)
    channel = model.Channel(0, table, margin=margin)
    start = 60000
    channel.last_processed = last
    channel.transmit_done = [start - 4000] * (newest + 1)
    channel.receive_done = [start - 4000] * (newest + 1)
    channel.boundaries = [start - 4003] * (newest + 1)
    if newest >= 0:
        channel.transmit_done[newest] = start - age - 1
        channel.receive_done[newest] = start - age
        channel.boundaries[newest] = start - age - model.SAMPLE_LATENCY - 1
    channel.arrived = (newest + 1) * 64
    channel.start_frame(start)
    return channel


@pytest.mark.parametrize("multipliers, last, newest, age, block, overflow", [
    (2, -1, -1, 0, None, False),
    (2, 3, 3, 900, None, False),
    (2, 3, 4, 900, 4, False),
    (2, 3, 5, 40, 4, False),
    (2, 3, 5, 160, 5, True),
    (1, 3, 5, 160, 4, False),
    (1, 3, 5, 260, 5, True),
    (2, 3, 6, 10, 6, True),
    (1, 3, 7, 10, 7, True),
    (2, -1, 1, 10, 0, False),
    (2, -1, 2, 10, 2, True),
])
def test_frame_takes_the_next_block_unless_the_newest_has_aged(multipliers, last, newest, age,
                                                                block, overflow):
    channel = frame_after(multipliers, last, newest, age)
    record = channel.records[-1]
    print(f"N = {multipliers}: last {last}, newest {newest} ready {age} cycles, "
          f"processed {record.block if record.processed else None}")
    assert (record.block if record.processed else None) == block
    assert channel.overflow == overflow
    assert channel.underrun == (block is None and last >= 0)


def test_receive_block_must_be_complete():
    channel = model.Channel(0, TABLE)
    channel.transmit_done = [100, 2148]
    channel.receive_done = [101]
    assert channel.ready() == 1
    channel.receive_done.append(2149)
    assert channel.ready() == 2


@pytest.mark.parametrize("multipliers, age", [(2, 100), (2, 140), (1, 170), (1, 210)])
def test_age_near_the_skip_limit_is_refused(multipliers, age):
    with pytest.raises(model.ScenarioError):
        frame_after(multipliers, 3, 5, age, margin=32)


def ring_after(last, newest, age, receive, block, cycle=70000):
    """A channel whose stream holds every block before block, and both streams to newest."""
    channel = model.Channel(0, TABLE)
    channel.last_processed = last
    ready = [cycle - 4000] * newest + [cycle - age]
    ahead = ready + [cycle - 3000] * (block - newest - 1)
    channel.transmit_done, channel.receive_done = (ready, ahead) if receive else (ahead, ready)
    channel.transmit_written = len(channel.transmit_done) * 64
    channel.receive_written = len(channel.receive_done) * 64
    return channel


def write_first_sample(channel, receive, cycle=70000):
    fifo = channel.receive_fifo if receive else channel.transmit_fifo
    fifo.append((cycle, 0, cycle - model.SAMPLE_LATENCY))
    channel.write_port(cycle)
    return channel.receive_written if receive else channel.transmit_written


@pytest.mark.parametrize("last, newest, age, receive, block, kept", [
    (5, 6, 900, False, 8, False),
    (5, 6, 900, False, 9, True),
    (5, 7, 40, False, 9, True),
    (5, 7, 900, False, 9, False),
    (5, 7, 900, False, 10, True),
    (5, 8, 40, False, 10, False),
    (5, 8, 40, False, 11, True),
    (5, 6, 900, True, 9, False),
    (5, 6, 900, True, 10, True),
    (5, 8, 40, True, 11, False),
    (5, 8, 40, True, 12, True),
    (-1, 1, 40, False, 3, True),
    (-1, 2, 40, False, 3, False),
])
def test_ring_keeps_every_block_a_later_frame_can_read(last, newest, age, receive, block, kept):
    stream = "receive" if receive else "transmit"
    print(f"last {last}, newest {newest} ready {age} cycles: {stream} block {block} "
          f"{'refused' if kept else 'written'}")
    channel = ring_after(last, newest, age, receive, block)
    if kept:
        with pytest.raises(model.ScenarioError):
            write_first_sample(channel, receive)
    else:
        assert write_first_sample(channel, receive) == block * 64 + 1


@pytest.mark.parametrize("receive, until", [(False, TABLE.transmit_transform[1]),
                                            (True, TABLE.error_transform[0])])
def test_running_frame_keeps_its_block(receive, until):
    # start the frame on block 5 after the skip to block 8 is certain
    start = 60000
    channel = ring_after(4, 8, 300, receive, 9, start)
    channel.frame_start = start
    channel.process(start, 5)
    with pytest.raises(model.ScenarioError):
        write_first_sample(channel, receive, start + until - 1)

    # write at the first port cycle after the frame has read the block
    cycle = start + until
    while not channel.sample_slot(cycle):
        cycle += 1
    print(f"block 9 written at offset {cycle - start}")
    assert write_first_sample(channel, receive, cycle) == 9 * 64 + 1


def test_block_boundary_inside_margin_is_refused():
    with pytest.raises(model.ScenarioError):
        run(small("close", [1500, 300, 900, 20]))


def test_control_write_waits_for_the_next_frame_start():
    scenario = small("shadow", [1500, 300, 900, 1700], blocks=6)
    scenario.request(scenario.during(1, 2, 1000), gen_cases.write(1, CONTROL), 0x13)
    system = run(scenario)
    records = [record for record in system.channels[1].records if record.processed]
    assert [record.step_shift for record in records] == [8, 8, 8, 3, 3, 3]
    assert [record.freeze for record in records] == [False, False, False, True, True, True]


# decoder

@pytest.mark.parametrize("word, data, status", [
    (header(OPCODE_READ, 0, CONTROL), 0, model.STATUS_OK),
    (header(OPCODE_WRITE, 3, STATUS), 3, model.STATUS_OK),
    (header(OPCODE_READ, TARGET_TOP, model.JOBS), 0, model.STATUS_OK),
    (header(2, 0, CONTROL), 0, model.STATUS_OPCODE),
    (header(3, 7, 3, reserved=0x1FF), 0, model.STATUS_OPCODE),
    (header(OPCODE_READ, 5, CONTROL), 0, model.STATUS_ADDRESS),
    (header(OPCODE_READ, 6, CONTROL, reserved=1), 0, model.STATUS_ADDRESS),
    (header(OPCODE_READ, 1, 3), 0, model.STATUS_ADDRESS),
    (header(OPCODE_READ, TARGET_TOP, 2), 0, model.STATUS_ADDRESS),
    (header(OPCODE_WRITE, 2, model.FRAMES), 1, model.STATUS_ADDRESS),
    (header(OPCODE_WRITE, TARGET_TOP, model.JOBS), 1, model.STATUS_ADDRESS),
    (header(OPCODE_WRITE, 0, CONTROL, reserved=0x100), 3, model.STATUS_RESERVED),
])
def test_decoder_status(word, data, status):
    system = model.System()
    before = system.channels[0].staging.word()
    response = system.decode(word, data)
    assert response[0] == (status << 14) | (word & 0x3FFF)
    if status != model.STATUS_OK:
        assert response[1] == 0
        assert system.channels[0].staging.word() == before


def test_control_keeps_only_its_bits():
    system = model.System()
    system.decode(header(OPCODE_WRITE, 2, CONTROL), 0xFFE5)
    assert system.decode(header(OPCODE_READ, 2, CONTROL), 0) == [0x1000, 0x0005]


def test_status_write_clears_ones_only():
    system = model.System()
    channel = system.channels[1]
    channel.underrun = channel.overflow = True
    system.decode(header(OPCODE_WRITE, 1, STATUS), 0x2)
    assert (channel.underrun, channel.overflow) == (True, False)


def test_packet_near_a_frame_start_is_refused():
    system = model.System()
    start = TABLE.frame_base(2) + TABLE.block_cycles
    with pytest.raises(model.ScenarioError):
        system.check_event(Event(start - 10, header(OPCODE_WRITE, 2, CONTROL), 1))
    system.check_event(Event(start - 64, header(OPCODE_WRITE, 2, CONTROL), 1))


# overrange

@pytest.mark.parametrize("error, flag", [(16383, False), (16384, True), (-16384, False),
                                         (-16385, True), (32767, True), (-32768, True)])
def test_overrange_needs_bit_14_of_the_magnitude(error, flag):
    assert error_overrange([5, -7] * 31 + [error, 0]) == flag


def test_no_estimate_never_sets_overrange():
    _, errors = error_block([-2048, 2047] * 32, [0] * 128)
    assert min(errors) == -16384
    assert not error_overrange(errors)


def overrange_after_clear(offset, margin=0):
    system = model.System(margin=margin)
    channel = system.channels[0]
    due = TABLE.frame_base(0) + TABLE.error_end
    channel.overrange_due = due
    events = [Event(due + offset, header(OPCODE_WRITE, 0, STATUS), 0x4)]
    empty = [[] for _ in range(4)]
    system.run(empty, empty, model.SUPERFRAME_START, [0] * 4, 32, events, due + max(offset, 0) + 10)
    return system.decode(header(OPCODE_READ, 0, STATUS), 0)[1]


@pytest.mark.parametrize("offset, value", [(-1, 0x4), (0, 0x4), (1, 0x0)])
def test_overrange_set_wins_over_a_clear_in_its_cycle(offset, value):
    assert overrange_after_clear(offset) == value


def test_status_packet_near_an_overrange_set_is_refused():
    with pytest.raises(model.ScenarioError):
        overrange_after_clear(10, margin=model.MARGIN)
    assert overrange_after_clear(model.MARGIN, margin=model.MARGIN) == 0x0


def test_status_write_of_low_bits_keeps_overrange():
    system = model.System()
    channel = system.channels[3]
    channel.overrange = True
    system.decode(header(OPCODE_WRITE, 3, STATUS), 0x3)
    assert system.decode(header(OPCODE_READ, 3, STATUS), 0)[1] == 0x4


# frame timer

@pytest.mark.parametrize("multipliers", [1, 2])
def test_slot_opens_at_fetch_offset_of_its_channel(multipliers):
    table = model.FrameTable.for_multipliers(multipliers)
    end = model.SUPERFRAME_START + 40000
    for slot, start in enumerate(table.slot_starts(end)):
        channel = slot % 4
        offset = (start - table.frame_base(channel)) % table.block_cycles
        assert offset == table.fetch_offset
        assert table.fetch_offset >= table.mac_end
        assert table.fetch_offset + table.job_cycles <= table.error_transform[1]


def test_first_forward_block_reads_zero_history():
    scenario = small("history", [1500, 300, 900, 1700], blocks=2)
    system = run(scenario)
    channel = system.channels[0]
    first = [value << 3 for value in scenario.transmit[0][:64]]
    assert channel.spectra[0] == channel_forward([0] * 64 + first)
