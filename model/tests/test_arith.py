"""Bit-exact arithmetic against floating point."""

import numpy
import pytest

from ec_arith import (COEF_FRACTION, channel_forward, channel_inverse, constrain, echo_estimate,
                      engine_forward, round_shift, sample_word, saturate, update)

TRIALS = 20


def to_complex(bins):
    """Bins 1..63 as complex values, and bin 0 split into DC and Nyquist."""
    return (numpy.array([complex(*value) for value in bins[1:]]),
            float(bins[0][0]), float(bins[0][1]))


def full_spectrum(bins):
    middle, dc, nyquist = to_complex(bins)
    return numpy.concatenate([[dc], middle, [nyquist]])


def spectrum_error(bins, reference):
    middle, dc, nyquist = to_complex(bins)
    return numpy.concatenate([numpy.abs(middle - reference[1:64]),
                              [abs(dc - reference[0].real), abs(nyquist - reference[64].real)]])


def random_block(generator, bits):
    limit = 1 << (bits - 1)
    pairs = generator.integers(-limit, limit, (64, 2))
    return [tuple(int(part) for part in pair) for pair in pairs]


@pytest.fixture
def generator():
    return numpy.random.default_rng(20)


def test_channel_forward_is_dft_over_128(generator):
    worst = 0.0
    for _ in range(TRIALS):
        samples = [sample_word(int(value)) for value in generator.integers(-2048, 2048, 128)]
        reference = numpy.fft.rfft(samples) / 128
        worst = max(worst, spectrum_error(channel_forward(samples), reference).max())

    # seven halving stages round by half an LSB each
    assert worst <= 2.0


def test_channel_inverse_is_unscaled(generator):
    worst = 0.0
    for _ in range(TRIALS):
        bins = random_block(generator, 10)
        reference = numpy.fft.irfft(full_spectrum(bins), 128) * 128
        worst = max(worst, numpy.abs(numpy.array(channel_inverse(bins)) - reference).max())

    # unscaled stages double the rounding of the stages before them
    assert worst <= 24.0


def test_channel_round_trip_has_unit_gain(generator):
    samples = [sample_word(int(value)) for value in generator.integers(-2048, 2048, 128)]
    result = numpy.array(channel_inverse(channel_forward(samples)))
    assert numpy.abs(result - samples).max() <= 48


def test_constrain_keeps_first_64_taps(generator):
    errors = []
    for _ in range(TRIALS):
        bins = [tuple(int(part) for part in pair)
                for pair in generator.integers(-2 ** 19, 2 ** 19, (64, 2))]
        taps = numpy.fft.irfft(full_spectrum(bins), 128)
        taps[64:] = 0
        errors.append(spectrum_error(constrain(bins), numpy.fft.rfft(taps)))
    errors = numpy.concatenate(errors)

    # 16-bit twiddles leave about 2^-15 of the magnitude in each of 14 stages
    assert numpy.sqrt(numpy.mean(errors ** 2)) <= 2 ** 19 / 2 ** 12
    assert errors.max() <= 2 ** 19 / 2 ** 10


def test_constrained_block_changes_only_by_rounding(generator):
    for _ in range(TRIALS):
        taps = [int(value) for value in generator.integers(-2 ** 14, 2 ** 14, 64)] + [0] * 64
        block = engine_forward(taps)
        again = constrain(block)
        changes = numpy.array([[a[0] - b[0], a[1] - b[1]] for a, b in zip(block, again)])
        assert numpy.sqrt(numpy.mean(changes.astype(float) ** 2)) <= 24
        assert numpy.abs(changes).max() <= 96


def test_echo_estimate_is_exact(generator):
    weights = [random_block(generator, 23) for _ in range(8)]
    spectra = [random_block(generator, 11) for _ in range(8)]
    estimate = echo_estimate(weights, spectra)
    assert max(abs(part) for value in estimate for part in value) < 2 ** 15

    # float64 holds every product and sum here exactly
    w = numpy.array(weights, dtype=float)
    x = numpy.array(spectra, dtype=float)
    real = (w[:, :, 0] * x[:, :, 0] - w[:, :, 1] * x[:, :, 1]).sum(axis=0)
    imaginary = (w[:, :, 0] * x[:, :, 1] + w[:, :, 1] * x[:, :, 0]).sum(axis=0)
    real[0] = (w[:, 0, 0] * x[:, 0, 0]).sum()
    imaginary[0] = (w[:, 0, 1] * x[:, 0, 1]).sum()
    for k in range(64):
        expected = (saturate(round_shift(int(real[k]), COEF_FRACTION), 16),
                    saturate(round_shift(int(imaginary[k]), COEF_FRACTION), 16))
        assert estimate[k] == expected


def test_nyquist_estimate_ignores_dc_weight():
    zero_block = [(0, 0)] * 64
    weights = [[(1 << COEF_FRACTION, 0)] + zero_block[1:]] + [zero_block] * 7
    spectra = [[(0, 1000)] + zero_block[1:]] + [zero_block] * 7
    assert echo_estimate(weights, spectra)[0] == (0, 0)

    spectra[0][0] = (500, 1000)
    assert echo_estimate(weights, spectra)[0] == (500, 0)


def test_dc_weight_follows_dc_error_sign_only():
    weights = [(0, 0)] * 64
    spectrum = [(0, 1000)] + [(0, 0)] * 63
    signs = [(1, -1)] + [(0, 0)] * 63
    result = update(weights, spectrum, signs, 8)
    assert result[0] == (0, -(1000 << 10 >> 8))
