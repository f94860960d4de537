# Correlation engine

import basis
from fixed import sat

ACCUMULATOR_BITS = 40


def error(u, y, gain):
    return sat(((u << 12) - gain * y + 512) >> 10, 14)


def accumulate(total, value):
    result = total + value
    clamped = sat(result, ACCUMULATOR_BITS)
    return clamped, clamped != result


def run_pass(vectors, errors, row, start, memory_depth=3):
    size = len(vectors[0])
    sums = list(start)
    saturated = False
    for n in range(memory_depth - 1, len(vectors)):
        phi = vectors[n]
        row_term = phi[row]
        for j in range(size):
            sums[j], hit = accumulate(sums[j], row_term * phi[j])
            saturated |= hit
        sums[size], hit = accumulate(sums[size], row_term * errors[n])
        saturated |= hit
    return sums, saturated


def pass_inputs(inputs, observations, gain, memory_depth=3):
    vectors = basis.basis_stream(inputs, memory_depth)
    errors = [error(u, y, gain) for u, y in zip(inputs, observations)]
    return vectors, errors


def correlate(inputs, observations, gain, start=None, memory_depth=3):
    size = 3 * memory_depth
    columns = size + 1
    if start is None:
        start = [0] * (size * columns)
    vectors, errors = pass_inputs(inputs, observations, gain, memory_depth)
    sums = list(start)
    saturated = False
    for row in range(size):
        row_sums, hit = run_pass(vectors, errors, row, start[row * columns:(row + 1) * columns], memory_depth)
        sums[row * columns:(row + 1) * columns] = row_sums
        saturated |= hit
    return sums, saturated
