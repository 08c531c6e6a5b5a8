"""Echo return loss enhancement on the workload's echo paths."""

import argparse
import sys
import time
from dataclasses import dataclass, field
from multiprocessing import Pool

import numpy

import gen_cases
from ec_float import FloatChannel
from ec_frames import TABLE, FrameChannel, Schedule, erle
from ec_model import BLOCK_SAMPLES, CHANNELS

STEP_SCHEDULE = Schedule(((0, 4), (25, 6), (150, 8), (300, 10)))
WINDOW = 16
FRAME_COUNTS = (50, 100, 200, 400)
STEADY_FROM = 400
STEADY_FRAMES = 2000
SETTLE_WINDOW = 64
SETTLED_WITHIN = 1.0
MODELS = {"bit-exact": FrameChannel, "float": FloatChannel}


def workload_signals(blocks):
    """The workload's echo paths, levels, noise and sample phases, for any length."""
    workload = gen_cases.workload()
    scenario = gen_cases.Scenario(workload.name, workload.period, workload.phases, blocks,
                                  workload.seed)
    scenario.signals(gen_cases.WORKLOAD_PATHS, gen_cases.WORKLOAD_LEVELS)
    return scenario


def first_frame(scenario, channel):
    """Frame index of block 0, counted from the channel's first frame start."""
    return (scenario.frame_of_block(channel, 0) - TABLE.frame_base(channel)) // TABLE.block_cycles


def ideal_powers(scenario, channel):
    """Receive and residual power per block of a canceller that removes the exact echo."""
    receive = numpy.array(scenario.receive[channel], float)
    echo = numpy.convolve(scenario.transmit[channel], scenario.taps[channel])[:len(receive)]
    residual = receive - echo / 32768
    blocks = len(receive) // BLOCK_SAMPLES
    return (list((receive ** 2).reshape(blocks, BLOCK_SAMPLES).mean(axis=1)),
            list((residual ** 2).reshape(blocks, BLOCK_SAMPLES).mean(axis=1)))


@dataclass
class PathRun:
    model: str
    path: int
    frames: int
    receive_power: list = field(repr=False)
    residual_power: list = field(repr=False)
    seconds: float = 0.0

    def erle(self, frames, window=WINDOW):
        return erle(self.receive_power, self.residual_power, frames, window)

    def steady(self, first=STEADY_FROM):
        """ERLE over every frame from first to the end of the run."""
        return self.erle(self.frames, self.frames - first)

    def residual(self, first=STEADY_FROM):
        return sum(self.residual_power[first:]) / (self.frames - first)

    def settled(self, first=STEADY_FROM):
        """Frame count from which the ERLE over 64 frames stays within 1 dB of the steady state."""
        floor = self.steady(first) - SETTLED_WITHIN
        settled = self.frames
        for frames in range(self.frames, SETTLE_WINDOW - 1, -1):
            if self.erle(frames, SETTLE_WINDOW) < floor:
                break
            settled = frames
        return settled


def _run_task(task):
    model, path, frames, schedule, first, transmit, receive = task
    channel = MODELS[model](path, first, schedule)
    start = time.perf_counter()
    channel.run(transmit, receive, frames)
    return PathRun(model, path, frames, channel.receive_power, channel.residual_power,
                   time.perf_counter() - start)


def run_path(model, path, frames, schedule=STEP_SCHEDULE, signals=None):
    signals = signals or workload_signals(frames)
    return _run_task((model, path, frames, schedule, first_frame(signals, path),
                      signals.transmit[path], signals.receive[path]))


def run_all(frames, schedule=STEP_SCHEDULE, signals=None, jobs=1):
    """Run both models on every path, in parallel when jobs is above one."""
    signals = signals or workload_signals(frames)
    tasks = [(model, path, frames, schedule, first_frame(signals, path),
              signals.transmit[path], signals.receive[path])
             for model in MODELS for path in range(CHANNELS)]
    if jobs <= 1:
        return [_run_task(task) for task in tasks]
    with Pool(min(jobs, len(tasks))) as pool:
        return pool.map(_run_task, tasks)


def parse_schedule(text):
    return Schedule(tuple(tuple(int(part) for part in stage.split(":"))
                          for stage in text.split(",")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=STEADY_FRAMES)
    parser.add_argument("--schedule", type=parse_schedule, default=STEP_SCHEDULE,
                        help="first block and step shift of each stage, as 0:4,25:6,150:8,300:10")
    parser.add_argument("--steady-from", type=int, default=STEADY_FROM,
                        help=f"first frame of the steady state (default {STEADY_FROM})")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs (default 4)")
    arguments = parser.parse_args()
    frames = arguments.frames
    steady_from = arguments.steady_from
    if not WINDOW <= steady_from < frames:
        parser.error(f"the steady state must start between frame {WINDOW} and frame {frames}")
    stages = ",".join(f"{first}:{shift}" for first, shift in arguments.schedule.steps)

    # run both models on every path
    print(f"running {frames} frames on {CHANNELS} paths, step shifts {stages}", flush=True)
    signals = workload_signals(frames)
    runs = {(run.model, run.path): run
            for run in run_all(frames, arguments.schedule, signals, arguments.jobs)}

    # convergence table
    print(f"ERLE in dB over the last {WINDOW} frames, bit-exact / float")
    print("frames  " + "".join(f"{'path ' + str(path):>16}" for path in range(CHANNELS)))
    for count in [count for count in FRAME_COUNTS if count <= frames] + [None]:
        cells = []
        for path in range(CHANNELS):
            values = [runs[model, path].erle(count) if count else
                      runs[model, path].steady(steady_from) for model in MODELS]
            cells.append(" / ".join(f"{value:.1f}" for value in values))
        label = str(count) if count else "steady"
        print(f"{label:6s}  " + "".join(f"{cell:>16}" for cell in cells))

    # steady state against a canceller that removes the exact echo
    print(f"steady state over frames {steady_from} to {frames - 1}")
    for path in range(CHANNELS):
        exact = runs["bit-exact", path]
        floating = runs["float", path]
        receive, residual = ideal_powers(signals, path)
        ideal = erle(receive, residual, frames, frames - steady_from)
        ideal_residual = sum(residual[steady_from:frames]) / (frames - steady_from)
        print(f"  path {path}: bit-exact {exact.steady(steady_from):.2f} dB "
              f"({exact.residual(steady_from):.2f} LSB^2), "
              f"float {floating.steady(steady_from):.2f} dB "
              f"({floating.residual(steady_from):.2f} LSB^2), "
              f"exact echo removed {ideal:.2f} dB ({ideal_residual:.2f} LSB^2), "
              f"settled by frame {exact.settled(steady_from)} / {floating.settled(steady_from)}")
    print("run times: " + ", ".join(f"{run.model} path {run.path} {run.seconds:.1f} s"
                                    for run in runs.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
