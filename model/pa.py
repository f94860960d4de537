# Power amplifier model

from fixed import sat

# Gain and distortion as fractions of 2^16
GAIN = 55706
QUADRATIC = 5243
CUBIC = 6554
MEMORY = 1966

LOOP_DELAY = 33


def gain_setting():
    return (1024 * 65536 + GAIN // 2) // GAIN


def amplify(x, previous):
    linear = x << 18
    quadratic = (x * abs(x)) << 9
    cubic = x * x * x
    memory = previous << 18
    total = GAIN * ((linear << 16) - QUADRATIC * quadratic - CUBIC * cubic) + ((MEMORY * memory) << 16)
    return sat((total + (1 << 47)) >> 48, 12)


def observe(dac_pairs, loop_delay=LOOP_DELAY):
    observations = []
    previous = 0
    for lane0, lane1 in dac_pairs:
        y0 = amplify(lane0, previous)
        y1 = amplify(lane1, lane0)
        previous = lane1
        observations.append((y0, y1))
    return [(0, 0)] * loop_delay + observations[:len(observations) - loop_delay]
