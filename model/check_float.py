#!/usr/bin/env python3
"""Holds the fixed-point model against a floating-point linear convolution.

    python3 model/check_float.py [--width W ...]

A stream of six blocks is dechirped and filtered by the model, and by numpy
in double precision: the same samples times exp(-j 2 pi phi), with phi the
table's phase (the accumulator's top 11 bits at the centre of their step),
convolved with the 129-tap kernel h whose spectrum H the model uses in Q1.15.
The phase quantization is part of the specified function, so the reference
takes it over, and every remaining difference comes from rounding.

Error bound. Every rounding to a 16-bit result errs by at most half an LSB in
each part, so its mean square is at most 1/2 LSB^2 for a complex value. A
table entry errs by at most 2^-W, so a twiddle or reference value errs by at
most sqrt(2) 2^-W. Taking the errors of different roundings as uncorrelated,
with S the mean square signal and E the mean square error (LSB^2):

    dechirp      E = 1/2 + 2 S 2^-2W
    F1           E = E/2 + 1/2                          S = S/2
    F2 .. F9     E = E/2 + S 2^-(2W+1) + 1/2            S = S/2
    K            E = E max|H|^2 + 1/2                   S = S max|H|^2
    I1 .. I9     E = 2 E + 2 S 2^-2W + 1/2              S = 2 S
    kernel       E = E + S_in 2^-31                     (H rounded to Q1.15)

The check passes when the mean square error over all outputs is at most E
and no single error exceeds 6 sqrt(E). It must also fail against a wrong
kernel (h delayed by one sample), which the script shows for every width.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbw_model as model  # noqa: E402

TAPS = 129
BLOCKS = 6


def make_kernel(rng, gain=0.9):
    n = np.arange(TAPS)
    window = np.hanning(TAPS + 2)[1:-1]
    taps = window * np.exp(1j * np.pi * 0.01 * (n - TAPS // 2) ** 2)
    taps *= np.exp(1j * rng.uniform(0, 2 * np.pi))
    spectrum = np.fft.fft(taps, model.BLOCK)
    scale = gain / np.max(np.abs(spectrum))
    taps *= scale
    spectrum *= scale
    real = np.clip(np.rint(spectrum.real * 32768), -32768, 32767).astype(np.int64)
    imag = np.clip(np.rint(spectrum.imag * 32768), -32768, 32767).astype(np.int64)
    words = [int(w) for w in model.join_word(real, imag)]
    return taps, words, (real + 1j * imag) / 32768


def run_model(width, kernel_words, samples, phase, frequency, rate):
    stim = model.Stimulus()
    cycle = 40
    for addr, data in ((model.ADDR_PHASE, phase), (model.ADDR_FREQ, frequency), (model.ADDR_RATE, rate),
                       (model.ADDR_CTRL, model.CTRL_ENABLE | model.CTRL_ARM)):
        stim.accesses.append(model.Access(start=cycle, write=True, addr=addr, data=data))
        cycle += 60
    for k, word in enumerate(samples):
        stim.beats.append((cycle + 100 + 16 * k, word, 1 if k == 0 else 0))
    stim.end = stim.beats[-1][0] + 20000
    result = model.Simulation(width, kernel=kernel_words).run(stim)
    words = np.array([beat.word for beat in result.beats], dtype=np.int64)
    real, imag = model.split_word(words)
    return real + 1j * imag


def reference(samples, taps, phase, frequency, rate):
    real, imag = model.split_word(np.array(samples, dtype=np.int64))
    x = real + 1j * imag
    phases = np.empty(len(samples))
    for k in range(len(samples)):
        phases[k] = ((phase >> 21) + 0.5) / 2048
        phase = (phase + frequency) & model.MASK32
        frequency = (frequency + rate) & model.MASK32
    dechirped = x * np.exp(-2j * np.pi * phases)
    return np.convolve(dechirped, taps)[:len(samples)], dechirped


def error_bound(width, signal, max_gain):
    error = 0.5 + 2 * signal * 2.0 ** (-2 * width)
    power = signal
    error = error / 2 + 0.5
    power /= 2
    for _ in range(2, 10):
        error = error / 2 + power * 2.0 ** (-2 * width - 1) + 0.5
        power /= 2
    error = error * max_gain ** 2 + 0.5
    power *= max_gain ** 2
    for _ in range(1, 10):
        error = 2 * error + 2 * power * 2.0 ** (-2 * width) + 0.5
        power *= 2
    return error + signal * 2.0 ** -31


def judge(output, expected, bound):
    error = output - expected
    mean_square = float(np.mean(np.abs(error) ** 2))
    peak = float(np.max(np.abs(error)))
    passed = mean_square <= bound and peak <= 6 * np.sqrt(bound)
    return passed, mean_square, peak


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--width", type=int, nargs="*", default=[14, 16, 18])
    args = parser.parse_args()

    failures = 0
    for width in args.width:
        rng = np.random.default_rng(100 + width)
        taps, kernel_words, spectrum = make_kernel(rng)
        count = BLOCKS * model.NEW - 100
        real = rng.integers(-8000, 8001, count)
        imag = rng.integers(-8000, 8001, count)
        samples = [int(w) for w in model.join_word(real, imag)]
        phase, frequency, rate = (int(v) for v in rng.integers(0, 2**32, 3, dtype=np.uint64))

        output = run_model(width, kernel_words, samples, phase, frequency, rate)
        expected, dechirped = reference(samples, taps, phase, frequency, rate)
        if len(output) != len(expected):
            print(f"COEF_WIDTH {width}: {len(output)} outputs for {len(expected)} samples")
            failures += 1
            continue
        signal = float(np.mean(np.abs(dechirped) ** 2))
        bound = error_bound(width, signal, float(np.max(np.abs(spectrum))))
        passed, mean_square, peak = judge(output, expected, bound)
        print(f"COEF_WIDTH {width}: rms error {np.sqrt(mean_square):.2f} LSB, peak {peak:.1f} LSB, "
              f"bound {np.sqrt(bound):.2f} rms and {6 * np.sqrt(bound):.1f} peak: {'pass' if passed else 'FAIL'}")
        failures += not passed

        wrong, _ = reference(samples, np.concatenate(([0], taps[:-1])), phase, frequency, rate)
        caught, mean_square, peak = judge(output, wrong, bound)
        print(f"COEF_WIDTH {width}: against a kernel delayed by one sample, rms error "
              f"{np.sqrt(mean_square):.1f} LSB: {'not caught' if caught else 'caught'}")
        failures += caught

    print("float check " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
