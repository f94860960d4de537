# Forward path

import basis
from fixed import sat
from timing import DRIVE_TO_OUTPUT, INPUT_TO_PRODUCTS

def identity(memory_depth=3):
    return [2048] + [0] * (3 * memory_depth - 1)


def output(coefficients, vector):
    total = sum(w * phi for w, phi in zip(coefficients, vector))
    return sat((total + 4096) >> 13, 10)


class TapLine:
    def __init__(self, memory_depth=3):
        self.memory_depth = memory_depth
        self.history = [(0, 0, 0)] * memory_depth

    def push(self, x):
        self.history = [basis.terms(x)] + self.history[:-1]
        return [self.history[t][f] for f in range(3) for t in range(self.memory_depth)]


def stream(pairs, coefficients_for_cycle, memory_depth=3):
    # Pair driven in cycle c reaches F6 in cycle c + 7 and dac_out in cycle c + 12
    taps = TapLine(memory_depth)
    outputs = [(0, 0)] * DRIVE_TO_OUTPUT
    for c, (lane0, lane1) in enumerate(pairs):
        coefficients = coefficients_for_cycle(c + 1 + INPUT_TO_PRODUCTS)
        out0 = output(coefficients, taps.push(lane0))
        out1 = output(coefficients, taps.push(lane1))
        outputs.append((out0, out1))
    return outputs[:len(pairs)]
