# Basis terms

def terms(x):
    b0 = x << 2
    b1 = (x * abs(x) + 64) >> 7
    b2 = (x * x * x + 32768) >> 16
    return b0, b1, b2


def basis_vector(samples, n, memory_depth=3):
    vector = []
    for f in range(3):
        for t in range(memory_depth):
            index = n - t
            x = samples[index] if index >= 0 else 0
            vector.append(terms(x)[f])
    return vector


def basis_stream(samples, memory_depth=3):
    table = [terms(x) for x in samples]
    zero = (0, 0, 0)
    vectors = []
    for n in range(len(samples)):
        vector = []
        for f in range(3):
            for t in range(memory_depth):
                index = n - t
                vector.append((table[index] if index >= 0 else zero)[f])
        vectors.append(vector)
    return vectors
