"""Cancellation of the workload's echo paths."""

import pytest

import cancellation
import ec_model
import gen_cases
from cancellation import STEADY_FRAMES, STEP_SCHEDULE
from ec_frames import TABLE, FrameChannel, Schedule

MINIMUM_ERLE = {
    50: (7, 5, 7, 5),
    100: (16, 10, 15, 11),
    200: (27, 25, 25, 27),
    400: (36, 37, 35, 34),
}
MINIMUM_STEADY = (36, 37, 35, 33)
FLOAT_MARGIN = 2.0
CONVERGENCE_MARGIN = 1.5
PATHS = range(ec_model.CHANNELS)


@pytest.fixture(scope="module")
def runs():
    print(f"running {STEADY_FRAMES} frames of both models on every path")
    results = cancellation.run_all(STEADY_FRAMES, jobs=4)
    for run in results:
        print(f"{run.model} path {run.path}: {run.seconds:.1f} s")
    return {(run.model, run.path): run for run in results}


def misses(run):
    """Every stated minimum that a run falls below."""
    found = []
    for frames, minimums in MINIMUM_ERLE.items():
        value = run.erle(frames) if run.frames >= frames else None
        print(f"path {run.path} after {frames} frames: "
              + (f"{value:.1f} dB" if value is not None else "not reached")
              + f", minimum {minimums[run.path]} dB")
        if value is not None and value < minimums[run.path]:
            found.append(f"path {run.path}: {value:.1f} dB after {frames} frames, "
                         f"minimum {minimums[run.path]} dB")
    if run.frames >= STEADY_FRAMES:
        value = run.steady()
        print(f"path {run.path} steady state: {value:.1f} dB, "
              f"minimum {MINIMUM_STEADY[run.path]} dB")
        if value < MINIMUM_STEADY[run.path]:
            found.append(f"path {run.path}: steady state {value:.1f} dB, "
                         f"minimum {MINIMUM_STEADY[run.path]} dB")
    return found


def float_gap(exact, floating):
    gap = floating.steady() - exact.steady()
    print(f"path {exact.path} steady state: bit-exact {exact.steady():.2f} dB, "
          f"float {floating.steady():.2f} dB, short by {gap:.2f} dB")
    return gap


# frame-level driver against the system model

def test_frame_driver_matches_the_system_model():
    scenario = gen_cases.workload()
    system = gen_cases.simulate(scenario).system
    for channel in system.channels:
        index = channel.index
        records = [record for record in channel.records if record.processed]
        assert [record.step_shift for record in records] == [
            STEP_SCHEDULE.step_shift(record.block) for record in records]

        # run the driver over the same blocks
        first = cancellation.first_frame(scenario, index)
        driver = FrameChannel(index, first, STEP_SCHEDULE)
        cancelled = driver.run(scenario.transmit[index], scenario.receive[index], len(records))
        assert cancelled == channel.cancelled
        assert driver.channel.records == records

        # compare the constraint jobs by frame
        jobs = [((job.cycle - TABLE.frame_base(index)) // TABLE.block_cycles - first, job)
                for job in system.job_log if job.channel == index]
        assert all(not job.changed for frame, job in jobs if frame < 0)
        assert driver.jobs == [(frame, job.block) for frame, job in jobs
                               if 0 <= frame < len(records)]

        # finish with the jobs after the last block and compare the coefficients
        for frame, job in jobs:
            if frame >= len(records):
                driver.channel.constraint_job(job.block)
        assert driver.channel.weights == channel.weights
        print(f"channel {index}: {len(records)} frames and {len(driver.jobs)} jobs agree")


# stated figures

@pytest.mark.parametrize("path", PATHS)
def test_bit_exact_erle_meets_the_specification(runs, path):
    run = runs["bit-exact", path]
    assert run.frames >= STEADY_FRAMES
    found = misses(run)
    assert not found, "; ".join(found)


@pytest.mark.parametrize("path", PATHS)
def test_float_model_follows_the_convergence(runs, path):
    for frames in (50, 100, 200):
        exact = runs["bit-exact", path].erle(frames)
        floating = runs["float", path].erle(frames)
        difference = exact - floating
        print(f"path {path} after {frames} frames: bit-exact {exact:.1f} dB, "
              f"float {floating:.1f} dB")
        assert abs(difference) <= CONVERGENCE_MARGIN


@pytest.mark.parametrize("path", PATHS)
def test_bit_exact_steady_state_is_near_floating_point(runs, path):
    gap = float_gap(runs["bit-exact", path], runs["float", path])
    assert gap <= FLOAT_MARGIN


# broken arithmetic is detected

def test_a_stalled_update_is_detected(monkeypatch):
    monkeypatch.setattr(ec_model, "update", lambda weights, spectrum, signs, step_shift: weights)
    found = misses(cancellation.run_path("bit-exact", 0, 100))
    assert len(found) == 2


def test_a_step_four_times_too_small_is_detected():
    slow = Schedule(tuple((first, shift + 2) for first, shift in STEP_SCHEDULE.steps))
    found = misses(cancellation.run_path("bit-exact", 0, 200, slow))
    assert len(found) == 3


def test_a_coarse_echo_estimate_is_detected(monkeypatch):
    estimate = ec_model.echo_estimate

    # drop the two lowest bits of every estimate bin
    def coarse(weights, spectra):
        return [(real >> 2 << 2, imaginary >> 2 << 2)
                for real, imaginary in estimate(weights, spectra)]

    monkeypatch.setattr(ec_model, "echo_estimate", coarse)
    frames = 2 * cancellation.STEADY_FROM
    signals = cancellation.workload_signals(frames)
    exact = cancellation.run_path("bit-exact", 0, frames, signals=signals)
    floating = cancellation.run_path("float", 0, frames, signals=signals)
    gap = float_gap(exact, floating)
    assert gap > FLOAT_MARGIN
