"""Dahlgren-EC channel in floating point."""

import numpy

from ec_arith import COEF_FRACTION, SAMPLE_ALIGN, STEP_ALIGN
from ec_frames import slot_block
from ec_model import BLOCK_SAMPLES, FILTER_BLOCKS

POINTS = 2 * BLOCK_SAMPLES
SAMPLE_SCALE = 1 << SAMPLE_ALIGN
UNITY = float(1 << COEF_FRACTION)


def forward(samples):
    """128 real samples to 65 bins, X = DFT(x) / 128, DC and Nyquist as separate bins."""
    return numpy.fft.rfft(samples) / POINTS


def inverse(bins):
    """65 bins to 128 real samples, unscaled inverse DFT."""
    return numpy.fft.irfft(bins, POINTS) * POINTS


def constrain(weights):
    """Keep the first 64 taps of one filter block."""
    taps = numpy.fft.irfft(weights, POINTS)
    taps[BLOCK_SAMPLES:] = 0
    return numpy.fft.rfft(taps)


def signs(values):
    return numpy.sign(values.real) + 1j * numpy.sign(values.imag)


class FloatChannel:
    """The channel's algorithm at the scales of the bit-exact model, without rounding.

    Samples are in sample words (sample x 8), coefficients in units of 2^-20 and
    steps in the same units, so that a step shift means the same step in both."""

    def __init__(self, index, first_frame, schedule):
        self.index = index
        self.first_frame = first_frame
        self.schedule = schedule
        self.weights = numpy.zeros((FILTER_BLOCKS, BLOCK_SAMPLES + 1), complex)
        self.spectra = numpy.zeros((FILTER_BLOCKS, BLOCK_SAMPLES + 1), complex)
        self.error_signs = numpy.zeros(BLOCK_SAMPLES + 1, complex)
        self.previous = numpy.zeros(BLOCK_SAMPLES)
        self.cancelled = []
        self.receive_power = []
        self.residual_power = []

    def update(self, step_shift):
        """Sign-error step on every filter block, DC and Nyquist as real parts."""
        gradient = self.error_signs * numpy.conj(self.spectra)
        gradient[:, 0] = self.error_signs[0].real * self.spectra[:, 0].real
        gradient[:, -1] = self.error_signs[-1].real * self.spectra[:, -1].real
        self.weights += gradient * (2.0 ** (STEP_ALIGN - step_shift))

    def process(self, transmit, receive, step_shift):
        self.update(step_shift)

        # transform blocks m-1 and m, newest spectrum in row 0
        current = numpy.asarray(transmit, float) * SAMPLE_SCALE
        self.spectra = numpy.roll(self.spectra, 1, axis=0)
        self.spectra[0] = forward(numpy.concatenate((self.previous, current)))
        self.previous = current

        # echo estimate, error and its signs
        estimate = (self.weights * self.spectra).sum(axis=0) / UNITY
        echo = inverse(estimate)[BLOCK_SAMPLES:]
        receive = numpy.asarray(receive, float)
        errors = receive * SAMPLE_SCALE - echo
        self.error_signs = signs(forward(numpy.concatenate((numpy.zeros(BLOCK_SAMPLES), errors))))

        cancelled = errors / SAMPLE_SCALE
        self.cancelled.extend(cancelled)
        self.receive_power.append(float(numpy.mean(receive ** 2)))
        self.residual_power.append(float(numpy.mean(cancelled ** 2)))

    def run(self, transmit, receive, blocks):
        for block in range(blocks):
            samples = slice(block * BLOCK_SAMPLES, (block + 1) * BLOCK_SAMPLES)
            self.process(transmit[samples], receive[samples], self.schedule.step_shift(block))
            filter_block = slot_block(self.index, self.first_frame, block)
            if filter_block is not None:
                self.weights[filter_block] = constrain(self.weights[filter_block])
        return self.cancelled
