# Capture packing and alignment

WORDS = 512
ROWS = 256


def delay_value(coarse, fine):
    return 8 * coarse + fine


def split_delay(delay):
    return delay >> 3, delay & 7


def pack(samples, width):
    mask = (1 << width) - 1
    word = 0
    for s, value in enumerate(samples):
        word |= (value & mask) << (width * s)
    return word


def unpack(word, width):
    mask = (1 << width) - 1
    values = []
    for s in range(4):
        value = (word >> (width * s)) & mask
        if value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return values


def capture(input_register, observation_register, boundary, delay):
    # Registers are indexed by cycle and hold (lane 0, lane 1)
    input_words = []
    observation_words = []
    for a in range(WORDS):
        first = input_register[boundary + 2 * a]
        second = input_register[boundary + 2 * a + 1]
        input_words.append(pack(list(first) + list(second), 10))
        first = observation_register[boundary + 2 * a + delay]
        second = observation_register[boundary + 2 * a + delay + 1]
        observation_words.append(pack(list(first) + list(second), 12))
    return input_words, observation_words


def memories(input_words, observation_words):
    return {
        "C0": input_words[:ROWS],
        "C1": input_words[ROWS:],
        "C2": observation_words[:ROWS],
        "C3": observation_words[ROWS:],
    }


def replay(input_words, observation_words):
    inputs = []
    observations = []
    for word in input_words:
        inputs += unpack(word, 10)
    for word in observation_words:
        observations += unpack(word, 12)
    return inputs, observations


def end_cycle(boundary, delay):
    return boundary + delay + 2 * WORDS
