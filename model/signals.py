# Test signals

import math
import random

import numpy

# Low-pass FIR, cutoff 0.4 of the sample rate, Hamming window, gain 2^14
LOWPASS = [15, 0, -25, 60, -89, 79, 0, -153, 334, -446, 365, 0, -662, 1523, -2390, 3034, 13090,
           3034, -2390, 1523, -662, 0, 365, -446, 334, -153, 0, 79, -89, 60, -25, 0, 15]


def band_noise(seed, count, rms_q9):
    generator = random.Random(seed)

    # Sum four uniform draws for a near-Gaussian source
    length = count + len(LOWPASS) - 1
    source = numpy.array([sum(generator.randint(-4096, 4096) for _ in range(4)) for _ in range(length)],
                         dtype=numpy.int64)

    # Filter in exact integer arithmetic
    filtered = numpy.convolve(source, numpy.array(LOWPASS, dtype=numpy.int64), "valid").tolist()

    # Scale to the requested rms
    power = sum(v * v for v in filtered) // count
    root = math.isqrt(power)
    return [max(-512, min(511, (v * rms_q9 + root // 2) // root)) for v in filtered]


def uniform(seed, count, low=-512, high=511):
    generator = random.Random(seed)
    return [generator.randint(low, high) for _ in range(count)]


def tone(count, period, amplitude, phase=0):
    values = []
    for n in range(count):
        angle = 2 * math.pi * (n + phase) / period
        values.append(int(round(amplitude * math.cos(angle))))
    return values
