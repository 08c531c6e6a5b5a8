"""Dahlgren-EC frame-level system model."""

from collections import deque
from dataclasses import dataclass

from ec_arith import (channel_forward, channel_inverse, constrain, echo_estimate,
                      error_block, error_overrange, error_signs, sample_word, update)

CHANNELS = 4
BLOCK_SAMPLES = 64
BINS = 64
FILTER_BLOCKS = 8
SPECTRUM_SLOTS = 8
RING_BLOCKS = 4
RECEIVE_RING_BLOCKS = 4
FIFO_DEPTH = 4
SUPERFRAME_START = 512
SLOT_CYCLES = 1536
SAMPLE_LATENCY = 2
SAMPLE_SLOT_PERIOD = 16
MARGIN = 64
EVENT_SPACING = 128

RESET_STEP_SHIFT = 8
RESET_SCHEDULE = 0xF

OPCODE_WRITE = 0
OPCODE_READ = 1
TARGET_TOP = 4
CONTROL = 0
STATUS = 1
FRAMES = 2
SCHEDULE = 0
JOBS = 1
STATUS_OK = 0
STATUS_OPCODE = 1
STATUS_ADDRESS = 2
STATUS_RESERVED = 3

CHANNEL_REGISTERS = {CONTROL: True, STATUS: True, FRAMES: False}
TOP_REGISTERS = {SCHEDULE: True, JOBS: False}


class ScenarioError(Exception):
    """The stimulus leaves the timing that the model can predict."""


@dataclass(frozen=True)
class FrameTable:
    multipliers: int
    block_cycles: int
    fetch_offset: int
    mac_end: int
    inverse: tuple
    cancel_offset: int
    error_transform: tuple
    write_back_end: int

    @classmethod
    def for_multipliers(cls, multipliers=2):
        if multipliers == 2:
            return cls(2, 2048, 896, 880, (880, 1360), 1360, (1424, 1904), 1904)
        if multipliers == 1:
            return cls(1, 3072, 1152, 1136, (1136, 1616), 1616, (1680, 2160), 2160)
        raise ValueError(f"COMPLEX_MULTIPLIERS must be 1 or 2, not {multipliers}")

    @property
    def transmit_transform(self):
        return (0, 608)

    @property
    def skip_age(self):
        return self.block_cycles // 16

    @property
    def error_end(self):
        return self.error_transform[0]

    @property
    def job_cycles(self):
        return self.write_back_end - self.fetch_offset

    def transform_busy(self, offset):
        return any(start <= offset < end for start, end in
                   (self.transmit_transform, self.inverse, self.error_transform))

    def frame_base(self, channel):
        return SUPERFRAME_START + (SLOT_CYCLES * channel - self.fetch_offset) % self.block_cycles

    def frame_starts(self, channel, end):
        return range(self.frame_base(channel), end, self.block_cycles)

    def slot_starts(self, end):
        return range(SUPERFRAME_START, end, SLOT_CYCLES)


def first_stage_read(word):
    """Frame offset by which the first butterfly stage has read a word of the old slot."""

    # Allow 16 cycles for the frame start registers and the first reads. The stage reads
    # one old word per butterfly, far faster than new samples arrive.
    return 2 * word + 16


def header(opcode, target, address, reserved=0):
    return (opcode << 14) | (target << 11) | (reserved << 2) | address


@dataclass
class Control:
    step_shift: int = RESET_STEP_SHIFT
    freeze: bool = False

    def word(self):
        return self.step_shift | (int(self.freeze) << 4)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xF, bool(word >> 4 & 1))


@dataclass
class FrameRecord:
    cycle: int
    block: int
    processed: bool
    step_shift: int = 0
    freeze: bool = False
    error_shift: int = 0
    overrange: bool = False
    receive_power: float = 0.0
    residual_power: float = 0.0


class Channel:
    def __init__(self, index, table, free_offset=first_stage_read, margin=MARGIN):
        self.index = index
        self.table = table
        self.free_offset = free_offset
        self.margin = margin
        self.weights = [[(0, 0)] * BINS for _ in range(FILTER_BLOCKS)]
        self.spectra = [[(0, 0)] * BINS for _ in range(SPECTRUM_SLOTS)]
        self.transmit_ring = [[0] * BLOCK_SAMPLES for _ in range(RING_BLOCKS)]
        self.receive_ring = [[0] * BLOCK_SAMPLES for _ in range(RECEIVE_RING_BLOCKS)]
        self.signs = [(0, 0)] * BINS
        self.staging = Control()
        self.active = Control()
        self.underrun = False
        self.overflow = False
        self.overrange = False
        self.overrange_due = None
        self.frames = 0
        self.last_processed = -1
        self.transmit_fifo = deque()
        self.receive_fifo = deque()
        self.transmit_written = 0
        self.receive_written = 0
        self.arrived = 0
        self.boundaries = []
        self.transmit_done = []
        self.receive_done = []
        self.dropped = 0
        self.longest_wait = 0
        self.deepest = 0
        self.frame_start = None
        self.processing = False
        self.busy_slot = None
        self.reading_transmit = (None, 0)
        self.reading_receive = (None, 0)
        self.cancelled = []
        self.records = []

    # sample input

    def arrive(self, cycle, transmit, receive):
        self.arrived += 1
        if self.arrived % BLOCK_SAMPLES == 0:
            self.boundaries.append(cycle)
        for fifo, value in ((self.transmit_fifo, transmit), (self.receive_fifo, receive)):
            if len(fifo) == FIFO_DEPTH:
                self.dropped += 1
                self.overflow = True
            else:
                fifo.append((cycle + SAMPLE_LATENCY, value, cycle))
                self.deepest = max(self.deepest, len(fifo))

    def sample_slot(self, cycle):
        # Give samples only the one port cycle in 16 that a running transform must leave.
        # The real sequencer may offer more, so the model's ring writes are the latest.
        if not self.processing:
            return True
        offset = cycle - self.frame_start
        if offset >= self.table.block_cycles or not self.table.transform_busy(offset):
            return True
        return offset % SAMPLE_SLOT_PERIOD == SAMPLE_SLOT_PERIOD - 1

    def transmit_word_free(self, cycle):
        position = self.transmit_written % (RING_BLOCKS * BLOCK_SAMPLES)
        slot = position // BLOCK_SAMPLES
        word = position % BLOCK_SAMPLES // 2
        if slot != self.busy_slot:
            return True
        return cycle >= self.frame_start + self.free_offset(word)

    def write_port(self, cycle):
        if not (self.transmit_fifo or self.receive_fifo) or not self.sample_slot(cycle):
            return
        candidates = []
        transmit_ready = self.transmit_fifo and self.transmit_fifo[0][0] <= cycle
        if transmit_ready and self.transmit_word_free(cycle):
            candidates.append((self.transmit_fifo[0][0], 0))
        if self.receive_fifo and self.receive_fifo[0][0] <= cycle:
            candidates.append((self.receive_fifo[0][0], 1))
        if not candidates:
            return

        # write the older head, transmit first on a tie
        oldest = self.oldest_taken(cycle)
        if min(candidates)[1] == 0:
            self.transmit_written = self.store(cycle, self.transmit_fifo, self.transmit_ring,
                                               self.transmit_written, self.transmit_done,
                                               oldest - 1, self.reading_transmit)
        else:
            self.receive_written = self.store(cycle, self.receive_fifo, self.receive_ring,
                                              self.receive_written, self.receive_done,
                                              oldest, self.reading_receive)

    def store(self, cycle, fifo, ring, written, done, kept_from, reading):
        block = written // BLOCK_SAMPLES
        replaced = block - len(ring)
        if replaced >= kept_from or replaced == reading[0] and cycle < reading[1]:
            raise ScenarioError(f"channel {self.index}: a sample of block {block} overwrites "
                                f"block {replaced} at cycle {cycle} while a frame still reads it")
        _, value, arrival = fifo.popleft()
        ring[block % len(ring)][written % BLOCK_SAMPLES] = value
        self.longest_wait = max(self.longest_wait, cycle - arrival)
        if written % BLOCK_SAMPLES == BLOCK_SAMPLES - 1:
            done.append(cycle)
        return written + 1

    # ready blocks

    def ready(self):
        """Blocks with all 64 transmit and all 64 receive samples in the rings."""
        return min(len(self.transmit_done), len(self.receive_done))

    def age(self, cycle, block):
        return cycle - max(self.transmit_done[block], self.receive_done[block])

    def oldest_taken(self, cycle):
        """Oldest block that a frame still to come can take."""
        newest = self.ready() - 1
        behind = newest - self.last_processed

        # a skip that is already certain releases the blocks before the newest
        if behind >= 3 or behind == 2 and self.age(cycle, newest) >= self.table.skip_age:
            return newest
        return self.last_processed + 1

    # frame processing

    def start_frame(self, cycle):
        self.active = Control(self.staging.step_shift, self.staging.freeze)
        self.frame_start = cycle
        self.processing = False
        self.busy_slot = None

        # count the ready blocks
        ready = self.ready()
        if not self.dropped and ready != self.arrived // BLOCK_SAMPLES:
            raise ScenarioError(f"channel {self.index}: at the frame start at cycle {cycle} "
                                f"a block has arrived but is still in the FIFO")
        newest = ready - 1
        behind = newest - self.last_processed

        # idle, in order or skipping
        if behind <= 0:
            if self.last_processed >= 0:
                self.underrun = True
            self.records.append(FrameRecord(cycle, newest, False))
            return
        block = self.last_processed + 1
        if behind >= 3 or behind == 2 and self.aged(cycle, newest):
            block = newest
            self.overflow = True
        self.process(cycle, block)

    def aged(self, cycle, block):
        """Whether the newer of two ready blocks is old enough to be taken in a skip."""
        limit = self.table.skip_age
        age = self.age(cycle, block)

        # The design can complete a block earlier than the model but not before its last
        # sample arrives, so both ages must lie on the same side of the limit. After a drop
        # the arrivals no longer match the stream's blocks, so the check is left out.
        if self.dropped:
            return age >= limit
        arrival_age = cycle - self.boundaries[block]
        if abs(arrival_age - limit) < self.margin:
            raise ScenarioError(f"channel {self.index}: block {block} ends {arrival_age} cycles "
                                f"before the frame start at {cycle}, within {self.margin} "
                                f"cycles of the skip age of {limit}")
        if (age < limit) != (arrival_age < limit):
            raise ScenarioError(f"channel {self.index}: block {block} is ready {age} cycles "
                                f"before the frame start at {cycle} but arrived {arrival_age} "
                                f"cycles before it, on the other side of {limit}")
        return age >= limit

    def process(self, cycle, block):
        table = self.table
        self.processing = True
        self.busy_slot = (block - 1) % RING_BLOCKS
        self.reading_transmit = (block, cycle + table.transmit_transform[1])
        self.reading_receive = (block, cycle + table.error_transform[0])

        # update with the signs of the last processed frame
        if not self.active.freeze:
            for j in reversed(range(FILTER_BLOCKS)):
                slot = (block - 1 - j) % SPECTRUM_SLOTS
                self.weights[j] = update(self.weights[j], self.spectra[slot], self.signs,
                                         self.active.step_shift)

        # transform blocks m-1 and m
        samples = (self.transmit_ring[(block - 1) % RING_BLOCKS]
                   + self.transmit_ring[block % RING_BLOCKS])
        self.spectra[block % SPECTRUM_SLOTS] = channel_forward([sample_word(s) for s in samples])

        # echo estimate and error
        spectra = [self.spectra[(block - j) % SPECTRUM_SLOTS] for j in range(FILTER_BLOCKS)]
        echo = channel_inverse(echo_estimate(self.weights, spectra))
        receive = list(self.receive_ring[block % RECEIVE_RING_BLOCKS])
        cancelled, errors = error_block(receive, echo)
        self.signs, shift, _ = error_signs(errors)

        # the flag sets when the error step ends, not at the frame start
        overrange = error_overrange(errors)
        if overrange:
            self.overrange_due = cycle + table.error_end

        self.cancelled.extend(cancelled)
        self.last_processed = block
        self.frames = (self.frames + 1) & 0xFFFF
        self.records.append(FrameRecord(
            cycle, block, True, self.active.step_shift, self.active.freeze, shift, overrange,
            sum(r * r for r in receive) / BLOCK_SAMPLES,
            sum(c * c for c in cancelled) / BLOCK_SAMPLES))

    def constraint_job(self, block):
        result = constrain(self.weights[block])
        changed = result != self.weights[block]
        if not self.active.freeze:
            self.weights[block] = result
        return changed

    # registers

    def read(self, address):
        if address == CONTROL:
            return self.staging.word()
        if address == STATUS:
            return int(self.underrun) | int(self.overflow) << 1 | int(self.overrange) << 2
        return self.frames

    def write(self, address, data):
        if address == CONTROL:
            self.staging = Control.from_word(data)
        elif address == STATUS:
            if data & 1:
                self.underrun = False
            if data & 2:
                self.overflow = False
            if data & 4:
                self.overrange = False

    def end_error_step(self, cycle):
        if self.overrange_due == cycle:
            self.overrange = True


@dataclass
class Job:
    cycle: int
    channel: int
    block: int
    frozen: bool
    changed: bool


@dataclass
class Event:
    cycle: int
    header: int
    data: int


class System:
    """Four channels, the frame timer, the constraint engine and the decoder."""

    def __init__(self, multipliers=2, margin=MARGIN, free_offset=first_stage_read):
        self.table = FrameTable.for_multipliers(multipliers)
        self.margin = margin
        self.channels = [Channel(c, self.table, free_offset, margin)
                         for c in range(CHANNELS)]
        self.schedule = RESET_SCHEDULE
        self.jobs = 0
        self.job_log = []
        self.responses = []
        self.pending_jobs = []

    # decoder

    def decode(self, word, data):
        opcode = word >> 14
        target = word >> 11 & 7
        reserved = word >> 2 & 0x1FF
        address = word & 3
        registers = TOP_REGISTERS if target == TARGET_TOP else CHANNEL_REGISTERS
        if opcode > OPCODE_READ:
            status = STATUS_OPCODE
        elif target > TARGET_TOP or address not in registers:
            status = STATUS_ADDRESS
        elif opcode == OPCODE_WRITE and not registers[address]:
            status = STATUS_ADDRESS
        elif reserved:
            status = STATUS_RESERVED
        else:
            status = STATUS_OK
        value = 0
        if status == STATUS_OK:
            value = self.access(opcode, target, address, data)
        return [(status << 14) | (word & 0x3FFF), value]

    def access(self, opcode, target, address, data):
        if target == TARGET_TOP:
            if opcode == OPCODE_WRITE:
                self.schedule = data & 0xF
                return 0
            return self.schedule if address == SCHEDULE else self.jobs
        channel = self.channels[target]
        if opcode == OPCODE_WRITE:
            channel.write(address, data)
            return 0
        return channel.read(address)

    def check_event(self, event):
        cycle = event.cycle
        target = event.header >> 11 & 7
        if cycle < SUPERFRAME_START:
            raise ScenarioError(f"packet at cycle {cycle} before the configuration stream opens")
        if target < CHANNELS:
            for start in self.table.frame_starts(target, cycle + self.margin):
                if abs(start - cycle) < self.margin:
                    raise ScenarioError(f"packet at cycle {cycle} within {self.margin} cycles "
                                        f"of a frame start of channel {target}")
        elif target == TARGET_TOP:
            for start in self.table.slot_starts(cycle + self.margin):
                if start - self.margin < cycle < start + self.table.job_cycles + self.margin:
                    raise ScenarioError(f"packet at cycle {cycle} inside the slot from {start}")

    def check_status_timing(self, event):
        # overrange sets at a nominal offset, so a STATUS access near a set can't be predicted
        target = event.header >> 11 & 7
        if target < CHANNELS and event.header & 3 == STATUS:
            due = self.channels[target].overrange_due
            if due is not None and abs(due - event.cycle) < self.margin:
                raise ScenarioError(f"STATUS packet at cycle {event.cycle} within {self.margin} "
                                    f"cycles of an overrange set of channel {target}")

    # stimulus and run

    def run(self, transmit, receive, first, offsets, period, events, end):
        """Drive sample i of channel c at first + offsets[c] + i * period, up to cycle end."""

        # schedule samples
        arrivals = {}
        for c in range(CHANNELS):
            start = first + offsets[c]
            if start < SUPERFRAME_START:
                raise ScenarioError(f"channel {c} starts at cycle {start}, before the superframe")
            for i in range(len(transmit[c])):
                arrivals.setdefault(start + i * period, []).append((c, i))
            self.check_boundaries(c, start, len(transmit[c]), period, end)

        # schedule packets
        events = sorted(events, key=lambda event: event.cycle)
        for previous, event in zip(events, events[1:]):
            if event.cycle - previous.cycle < EVENT_SPACING:
                raise ScenarioError(f"packets at cycles {previous.cycle} and {event.cycle} "
                                    f"are closer than {EVENT_SPACING} cycles")
        for event in events:
            self.check_event(event)
        event_at = {event.cycle: event for event in events}

        # schedule frames and slots
        frame_at = {}
        for c in range(CHANNELS):
            for start in self.table.frame_starts(c, end):
                frame_at.setdefault(start, []).append(c)
        slots = {start: index for index, start in enumerate(self.table.slot_starts(end))}

        for cycle in range(end):
            for c, i in arrivals.get(cycle, ()):
                self.channels[c].arrive(cycle, transmit[c][i], receive[c][i])
            if cycle in event_at:
                event = event_at[cycle]
                self.check_status_timing(event)
                self.responses.append(self.decode(event.header, event.data))
            # set after the packet, so that a set wins over a clear in the same cycle
            for channel in self.channels:
                channel.end_error_step(cycle)
            while self.pending_jobs and self.pending_jobs[0] <= cycle:
                self.pending_jobs.pop(0)
                self.jobs = (self.jobs + 1) & 0xFFFF
            for c in frame_at.get(cycle, ()):
                self.channels[c].start_frame(cycle)
            if cycle in slots:
                self.open_slot(cycle, slots[cycle])
            for channel in self.channels:
                channel.write_port(cycle)

    def open_slot(self, cycle, slot):
        channel = slot % CHANNELS
        block = slot // CHANNELS % FILTER_BLOCKS
        if not self.schedule >> channel & 1:
            return
        changed = self.channels[channel].constraint_job(block)
        self.pending_jobs.append(cycle + self.table.job_cycles)
        self.job_log.append(Job(cycle, channel, block, self.channels[channel].active.freeze,
                                changed))

    def check_boundaries(self, channel, start, count, period, end):
        starts = list(self.table.frame_starts(channel, end + self.table.block_cycles))
        for last in range(BLOCK_SAMPLES - 1, count, BLOCK_SAMPLES):
            boundary = start + last * period
            for frame in starts:
                if abs(frame - boundary) < self.margin:
                    raise ScenarioError(f"channel {channel}: block {last // BLOCK_SAMPLES} ends "
                                        f"at cycle {boundary}, within {self.margin} cycles of "
                                        f"the frame start at {frame}")
