"""Dahlgren-EC number formats and transforms, bit-exact."""

import math

COEF_BITS = 24
DATA_BITS = 16
COEF_FRACTION = 20
STEP_ALIGN = 10
SAMPLE_ALIGN = 3
ACC_BITS = 44


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def twiddle(angle):
    return (math.floor(32767 * math.cos(angle) + 0.5),
            math.floor(32767 * math.sin(angle) + 0.5))


# twiddle tables
FFT_FORWARD = [twiddle(-2 * math.pi * m / 64) for m in range(32)]
FFT_INVERSE = [twiddle(2 * math.pi * m / 64) for m in range(32)]
SPLIT = [twiddle(-2 * math.pi * k / 128 - math.pi / 2) for k in range(64)]
MERGE = [twiddle(2 * math.pi * k / 128 + math.pi / 2) for k in range(64)]


def complex_multiply(a, w):
    return (a[0] * w[0] - a[1] * w[1], a[0] * w[1] + a[1] * w[0])


def bit_reverse6(index):
    return int(f"{index:06b}"[::-1], 2)


def fft64(z, table, bits, halve):
    """Radix-2 decimation in frequency, in place, natural in, natural out."""
    z = list(z)
    product_shift = 16 if halve else 15
    for stage in range(6):
        half = 32 >> stage
        for group in range(0, 64, 2 * half):
            for j in range(half):
                p = group + j
                q = p + half
                a = z[p]
                b = z[q]
                total = (a[0] + b[0], a[1] + b[1])
                diff = (saturate(a[0] - b[0], bits) if bits > 16 else a[0] - b[0],
                        saturate(a[1] - b[1], bits) if bits > 16 else a[1] - b[1])
                if halve:
                    z[p] = (saturate(round_shift(total[0], 1), bits),
                            saturate(round_shift(total[1], 1), bits))
                else:
                    z[p] = (saturate(total[0], bits), saturate(total[1], bits))
                product = complex_multiply(diff, table[j << stage])
                z[q] = (saturate(round_shift(product[0], product_shift), bits),
                        saturate(round_shift(product[1], product_shift), bits))
    return [z[bit_reverse6(k)] for k in range(64)]


def _pack(samples):
    return [(samples[2 * n], samples[2 * n + 1]) for n in range(64)]


def _unpack(z):
    out = []
    for value in z:
        out.extend(value)
    return out


def _split(spectrum, bits, split_shift, zero_shift):
    """Real-transform split step. Bin 0 holds DC (re) and Nyquist (im)."""
    wide = bits > 16
    z0 = spectrum[0]
    out = [(saturate(round_shift(z0[0] + z0[1], zero_shift), bits),
            saturate(round_shift(z0[0] - z0[1], zero_shift), bits))]
    for k in range(1, 64):
        a = spectrum[k]
        b = (spectrum[64 - k][0], -spectrum[64 - k][1])
        total = (a[0] + b[0], a[1] + b[1])
        diff = (a[0] - b[0], a[1] - b[1])
        if wide:
            diff = (saturate(diff[0], bits), saturate(diff[1], bits))
        product = complex_multiply(diff, SPLIT[k])
        out.append((saturate(round_shift(total[0] * 32768 + product[0], split_shift), bits),
                    saturate(round_shift(total[1] * 32768 + product[1], split_shift), bits)))
    return out


def _merge(spectrum, bits, halve):
    wide = bits > 16
    dc, nyquist = spectrum[0]
    zero_shift = 1 if halve else 0
    out = [(saturate(round_shift(dc + nyquist, zero_shift), bits),
            saturate(round_shift(dc - nyquist, zero_shift), bits))]
    for k in range(1, 64):
        a = spectrum[k]
        b = (spectrum[64 - k][0], -spectrum[64 - k][1])
        total = (a[0] + b[0], a[1] + b[1])
        diff = (a[0] - b[0], a[1] - b[1])
        if wide:
            diff = (saturate(diff[0], bits), saturate(diff[1], bits))
        product = complex_multiply(diff, MERGE[k])
        if halve:
            out.append((saturate(round_shift(total[0] * 32768 + product[0], 16), bits),
                        saturate(round_shift(total[1] * 32768 + product[1], 16), bits)))
        else:
            out.append((saturate(total[0] + round_shift(product[0], 15), bits),
                        saturate(total[1] + round_shift(product[1], 15), bits)))
    return out


# channel transforms, 16-bit data

def channel_forward(samples):
    """128 real samples to 64 bins, X = DFT(x) / 128."""
    spectrum = fft64(_pack(samples), FFT_FORWARD, DATA_BITS, halve=True)
    return _split(spectrum, DATA_BITS, split_shift=17, zero_shift=1)


def channel_inverse(bins):
    """64 bins to 128 real samples, unscaled inverse DFT."""
    merged = _merge(bins, DATA_BITS, halve=False)
    return _unpack(fft64(merged, FFT_INVERSE, DATA_BITS, halve=False))


# constraint engine transforms, 24-bit data

def engine_inverse(bins):
    merged = _merge(bins, COEF_BITS, halve=True)
    return _unpack(fft64(merged, FFT_INVERSE, COEF_BITS, halve=True))


def engine_forward(samples):
    spectrum = fft64(_pack(samples), FFT_FORWARD, COEF_BITS, halve=False)
    return _split(spectrum, COEF_BITS, split_shift=16, zero_shift=0)


def constrain(coefficients):
    """Gradient constraint of one filter block: keep the first 64 taps."""
    taps = engine_inverse(coefficients)
    taps = taps[:64] + [0] * 64
    return engine_forward(taps)


# echo estimate, error and update

def echo_estimate(weights, spectra):
    """weights[j][k], spectra[j][k] for filter block j; returns Y[k]."""
    estimate = []
    for k in range(64):
        acc_re = 0
        acc_im = 0
        for w, x in zip(weights, spectra):
            if k == 0:
                acc_re += w[k][0] * x[k][0]
                acc_im += w[k][1] * x[k][1]
            else:
                acc_re += w[k][0] * x[k][0] - w[k][1] * x[k][1]
                acc_im += w[k][0] * x[k][1] + w[k][1] * x[k][0]
        estimate.append((saturate(round_shift(acc_re, COEF_FRACTION), DATA_BITS),
                         saturate(round_shift(acc_im, COEF_FRACTION), DATA_BITS)))
    return estimate


def error_block(receive, echo):
    """receive: 64 samples of 12 bits; echo: 128 inverse outputs.

    Returns the 14-bit cancelled samples and the 16-bit error words."""
    cancelled = []
    errors = []
    for i in range(64):
        difference = (receive[i] << SAMPLE_ALIGN) - echo[64 + i]
        cancelled.append(saturate(round_shift(difference, SAMPLE_ALIGN), 14))
        errors.append(saturate(difference, DATA_BITS))
    return cancelled, errors


def error_magnitude(errors):
    magnitude = 0
    for value in errors:
        magnitude |= value ^ (value >> 15)
    return magnitude


def normalize_shift(errors):
    return max(0, 14 - error_magnitude(errors).bit_length())


def error_overrange(errors):
    """True when an error word needs all 15 magnitude bits (e >= 16384 or e <= -16385)."""
    return bool(error_magnitude(errors) >> 14 & 1)


def error_signs(errors):
    shift = normalize_shift(errors)
    spectrum = channel_forward([0] * 64 + [value << shift for value in errors])
    return [(sign(re), sign(im)) for re, im in spectrum], shift, spectrum


def step(gradient, step_shift):
    magnitude = (abs(gradient) << STEP_ALIGN) >> step_shift
    return magnitude if gradient >= 0 else -magnitude


def update(weights, spectrum, signs, step_shift):
    """One filter block: W(k) += sign-steered conj X(k), shifted."""
    out = []
    for k in range(64):
        a, b = signs[k]
        xr, xi = spectrum[k]
        if k == 0:
            grad_re = a * xr
            grad_im = b * xi
        else:
            grad_re = a * xr + b * xi
            grad_im = b * xr - a * xi
        out.append((saturate(weights[k][0] + step(grad_re, step_shift), COEF_BITS),
                    saturate(weights[k][1] + step(grad_im, step_shift), COEF_BITS)))
    return out


def sample_word(sample):
    return sample << SAMPLE_ALIGN
