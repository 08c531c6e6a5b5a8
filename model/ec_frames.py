"""Dahlgren-EC frame-level channel driver."""

import math
from dataclasses import dataclass

import ec_model as model
from ec_model import BLOCK_SAMPLES, CHANNELS, FILTER_BLOCKS, RECEIVE_RING_BLOCKS, RING_BLOCKS

TABLE = model.FrameTable.for_multipliers(2)
SLOT_FRAMES = model.SLOT_CYCLES * CHANNELS // TABLE.block_cycles


def first_slot_frame(channel):
    """Frame index, counted from the channel's first frame start, of its first slot."""
    return (model.SLOT_CYCLES * channel - TABLE.fetch_offset) // TABLE.block_cycles


def slot_block(channel, first_frame, block):
    """Filter block constrained in the frame that processes a block, or None."""
    frame = block + first_frame - first_slot_frame(channel)
    if frame < 0 or frame % SLOT_FRAMES:
        return None
    return frame // SLOT_FRAMES % FILTER_BLOCKS


@dataclass
class Schedule:
    """Step shift by processed block: each pair is (first block, step shift)."""
    steps: tuple

    def step_shift(self, block):
        shift = self.steps[0][1]
        for first, value in self.steps:
            if block >= first:
                shift = value
        return shift


class FrameChannel:
    """One channel run a block at a time, with its constraint slots at the real rate.

    Block 0 is processed in the frame with index first_frame, counted from the
    channel's first frame start, and every later block in the next frame. A slot
    opens in frame first_slot_frame + 3 q and serves filter block q mod 8."""

    def __init__(self, index, first_frame, schedule):
        self.channel = model.Channel(index, TABLE)
        self.first_frame = first_frame
        self.schedule = schedule
        self.jobs = []
        self.receive_power = []
        self.residual_power = []

    def run(self, transmit, receive, blocks):
        channel = self.channel
        for block in range(blocks):
            samples = slice(block * BLOCK_SAMPLES, (block + 1) * BLOCK_SAMPLES)
            channel.transmit_ring[block % RING_BLOCKS] = transmit[samples]
            channel.receive_ring[block % RECEIVE_RING_BLOCKS] = receive[samples]
            channel.active = model.Control(self.schedule.step_shift(block))

            # process the block, then the slot that opens after its MAC
            channel.process(self.frame_cycle(block), block)
            record = channel.records[-1]
            self.receive_power.append(record.receive_power)
            self.residual_power.append(record.residual_power)
            filter_block = slot_block(channel.index, self.first_frame, block)
            if filter_block is not None:
                channel.constraint_job(filter_block)
                self.jobs.append((block, filter_block))
        return channel.cancelled

    def frame_cycle(self, block):
        frame = block + self.first_frame
        return TABLE.frame_base(self.channel.index) + frame * TABLE.block_cycles


def erle(receive_power, residual_power, last, window):
    """ERLE in dB over the window frames that end with frame last, counted from 1."""
    first = last - window
    receive = sum(receive_power[first:last])
    residual = sum(residual_power[first:last])
    return 10 * math.log10(receive / max(residual, 1e-9))
