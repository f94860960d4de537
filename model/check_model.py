# Reference model checks

import math
import os
import random
import sys
from fractions import Fraction

import numpy

import basis
import capture
import correlator
import forward
import pa
import signals
import solver
import system
import timing
from fixed import sat, wrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
K = 9
N = 10


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def check_basis(bad):
    terms = basis.terms
    if bad:
        # Truncate x|x| instead of rounding it
        def terms(x):
            b0, b1, b2 = basis.terms(x)
            return b0, (x * abs(x)) >> 7, b2
    ranges = [(-2048, 2044), (-2048, 2040), (-2048, 2036)]
    for x in range(-512, 512):
        got = terms(x)
        want = (x * 4, round_half_up(Fraction(x * abs(x), 128)), round_half_up(Fraction(x ** 3, 65536)))
        if got != want:
            return False, "x=%d gives %s, expected %s" % (x, got, want)
        for value, (low, high) in zip(got, ranges):
            if not low <= value <= high:
                return False, "x=%d term %d outside %d..%d" % (x, value, low, high)
    return True, "1,024 inputs, rounding and ranges as specified"


def check_forward(bad):
    generator = random.Random(5)
    inputs = [(generator.randint(-512, 511), generator.randint(-512, 511)) for _ in range(3000)]
    inputs[10] = (-512, 511)
    inputs[11] = (511, -512)
    identity = forward.identity()
    if bad:
        identity = [2040] + identity[1:]
    outputs = forward.stream(inputs, lambda cycle: identity)
    delay = timing.DRIVE_TO_OUTPUT
    for c in range(delay, len(inputs)):
        if outputs[c] != inputs[c - delay]:
            return False, "identity output %s in cycle %d, input %s" % (outputs[c], c, inputs[c - delay])
    if any(outputs[c] != (0, 0) for c in range(delay)):
        return False, "pipeline does not start from zero"

    # Compare a random set against a floating-point evaluation
    coefficients = [generator.randint(-8192, 8191) for _ in range(K)]
    outputs = forward.stream(inputs, lambda cycle: coefficients)
    stream = [x for pair in inputs for x in pair]
    table = numpy.array([basis.basis_vector(stream, n) for n in range(len(stream))], dtype=float)
    exact = table @ numpy.array(coefficients, dtype=float)
    expected = numpy.clip(numpy.floor(exact / 8192 + 0.5), -512, 511).astype(int)
    for n in range(len(stream) - 2 * delay):
        if outputs[n // 2 + delay][n % 2] != expected[n]:
            return False, "sample %d: %d against %d" % (n, outputs[n // 2 + delay][n % 2], expected[n])
    return True, "identity is exact over %d cycles, random set matches float evaluation" % len(inputs)


def coded_registers(cycles):
    inputs = [(((2 * t) % 1024) - 512, ((2 * t + 1) % 1024) - 512) for t in range(cycles)]
    observations = [(((2 * t) % 4096) - 2048, ((2 * t + 1) % 4096) - 2048) for t in range(cycles)]
    return inputs, observations


def check_capture(bad):
    inputs, observations = coded_registers(6000)
    boundary = 2048
    for delay in (0, 45, 511, 8 * 63 + 7):
        words = capture.capture(inputs, observations, boundary, delay + (1 if bad else 0))
        u, y = capture.replay(*words)
        for n in range(2048):
            cycle = boundary + n // 2
            if u[n] != inputs[cycle][n % 2] or y[n] != observations[cycle + delay][n % 2]:
                return False, "D=%d sample %d pairs %d with %d" % (delay, n, u[n], y[n])
        first = words[1][0]
        if first & 0xFFF != observations[boundary + delay][0] & 0xFFF or first >> 48:
            return False, "observation word layout"
        if words[0][1] >> 40 or ((words[0][1] >> 30) & 0x3FF) != inputs[boundary + 3][1] & 0x3FF:
            return False, "input word layout"
    if capture.end_cycle(boundary, 45) != boundary + 45 + 1024:
        return False, "capture end"
    return True, "D = 0, 45, 511 and 511 (COARSE 63, FINE 7) pair u(n) with the observation D cycles later"


def check_error(bad):
    generator = random.Random(9)
    for _ in range(20000):
        u = generator.randint(-512, 511)
        y = generator.randint(-2048, 2047)
        g = generator.randint(0, 4095)
        exact = Fraction(u, 512) - Fraction(g, 1024) * Fraction(y, 2048)
        want = max(-8192, min(8191, round_half_up(exact * 2048)))
        got = correlator.error(u, y, g + (1 if bad else 0))
        if got != want:
            return False, "e(%d, %d, %d) = %d, expected %d" % (u, y, g, got, want)
    return True, "20,000 random (u, y, g) round and saturate as specified"


def check_correlator(bad):
    stream = signals.band_noise(41, 2048, 140)
    observations = [pa.amplify(x, p) for x, p in zip(stream, [0] + stream[:-1])]
    sums, saturated = correlator.correlate(stream, observations, pa.gain_setting())
    table = numpy.array(basis.basis_stream(stream), dtype=numpy.int64)[2:]
    errors = numpy.array([correlator.error(u, y, pa.gain_setting()) for u, y in zip(stream, observations)],
                         dtype=numpy.int64)[2:]
    augmented = numpy.hstack([table, errors[:, None]])
    exact = table.T @ augmented
    if bad:
        exact = numpy.roll(exact, 1, axis=0)
    if saturated or [int(v) for v in exact.flatten()] != sums:
        return False, "sums differ from exact products"

    # Saturate at both limits and move back from the limit
    limit = (1 << 39) - 1
    start = [0] * (K * N)
    start[0] = limit - 1000
    start[K] = -limit - 1 + 1000
    gain = 4095
    sums, saturated = correlator.correlate(stream, observations, gain, start)
    vectors, errors = correlator.pass_inputs(stream, observations, gain)
    total = -limit - 1 + 1000
    for n in range(2, 2048):
        total = max(-limit - 1, min(limit, total + vectors[n][0] * errors[n]))
    if not saturated or sums[0] != limit or sums[K] != total:
        return False, "saturation: %d %d against %d" % (sums[0], sums[K], total)
    return True, "sums equal exact products, saturation clamps at both limits"


def check_linear_product(bad):
    generator = random.Random(3)
    worst = 0
    for _ in range(5000):
        a = generator.randint(-(1 << 19), (1 << 19) - 1)
        d = generator.randint(-(1 << 19) + 1, (1 << 19) - 1)
        if bad:
            d = d * 4
        got = solver.linear_product(a, d)
        exact = Fraction(a * d, 1 << 16)
        # Truncation of a >> e in 16 steps and the 2-LSB residue of z
        bound = 18 + abs(a) / 32768.0
        worst = max(worst, float(abs(got - exact)) / bound)
        if abs(got - exact) > bound:
            return False, "prod(%d, %d) = %d, exact %.1f" % (a, d, got, float(exact))
    constant = Fraction(1, 2) + Fraction(1, 8) - Fraction(1, 64) - Fraction(1, 512) - Fraction(1, 4096) \
        + Fraction(1, 16384) + Fraction(1, 65536)
    if abs(float(constant) - 1 / 1.6467602581) > 1.1e-6:
        return False, "gain correction constant"
    return True, "linear-mode product within its bound (worst %.2f of it), gain constant within 1.1e-6" % worst


def float_triangle(workspace):
    matrix = numpy.array(workspace, dtype=float)
    _, upper = numpy.linalg.qr(matrix[:, :K], mode="complete")
    q, _ = numpy.linalg.qr(matrix[:, :K])
    augmented = numpy.hstack([upper, (q.T @ matrix[:, K])[:, None]])
    signs = numpy.sign(numpy.diag(upper))
    signs[signs == 0] = 1
    return augmented * signs[:, None]


def test_matrices(count):
    generator = numpy.random.default_rng(17)
    matrices = []
    for _ in range(count):
        base = generator.normal(size=(K, K))
        gram = base @ base.T + K * numpy.eye(K)
        target = generator.normal(size=K) * 0.6
        augmented = numpy.hstack([gram, (gram @ target)[:, None]])
        scale = 2.0 ** generator.uniform(20, 36)
        matrices.append([int(v) for v in numpy.round(augmented * scale).flatten()])
    return matrices


def check_triangle(bad):
    worst = 0.0
    for sums in test_matrices(20):
        result = solver.solve(sums, [0] * K, 0)
        workspace = [list(row) for row in result["workspace_after_load"]]
        if bad:
            workspace[3][5] += 400
        reference = float_triangle(workspace)
        model = numpy.array(result["workspace_after_tri"], dtype=float)
        limit = 64 + numpy.abs(reference) / 4096
        excess = numpy.abs(model - reference) / limit
        for i in range(K):
            excess[i, :i] = 0
        worst = max(worst, float(excess.max()))
        if excess.max() > 1:
            return False, "triangle entry off by %.0f LSB" % numpy.abs(model - reference).max()
    return True, "CORDIC triangle within 64 LSB plus 2^-12 of float QR (worst %.2f of the bound)" % worst


def back_substitution_bound(triangle):
    # Each product carries at most 18 + |a| / 2^15 LSB, and each quotient 1 LSB
    bounds = [0.0] * K
    for i in range(K - 1, -1, -1):
        numerator_error = sum(18 + abs(triangle[i][j]) / 32768.0 + abs(triangle[i][j]) * bounds[j] / 65536.0
                              for j in range(i + 1, K))
        bounds[i] = numerator_error * 65536.0 / triangle[i][i] + 1
    return bounds


def check_back_substitution(bad):
    worst = 0.0
    cases = test_matrices(20)
    for seed in (51, 52, 53):
        stream = signals.band_noise(seed, 2048, 128)
        observations = [pa.amplify(x, p) for x, p in zip(stream, [0] + stream[:-1])]
        cases.append(correlator.correlate(stream, observations, pa.gain_setting())[0])
    for sums in cases:
        result = solver.solve(sums, [0] * K, 0)
        triangle = result["workspace_after_tri"]
        upper = numpy.array([row[:K] for row in triangle], dtype=float)
        right = numpy.array([row[K] for row in triangle], dtype=float)
        if bad:
            right[K - 1] += 50
        reference = numpy.linalg.solve(upper, right) * 65536
        reference = numpy.clip(reference, -(1 << 19) + 1, (1 << 19) - 1)
        bounds = back_substitution_bound(triangle)
        for i in range(K):
            error = abs(result["steps"][i] - reference[i])
            worst = max(worst, error / bounds[i])
            if error > bounds[i]:
                return False, "d_%d = %d, float %.1f, bound %.1f" % (i, result["steps"][i], reference[i], bounds[i])
    return True, "steps within the propagated product and quotient bound (worst %.2f of it)" % worst


def check_solution(bad):
    worst = 0.0
    for sums in test_matrices(20):
        matrix = numpy.array(sums, dtype=float).reshape(K, N)
        if bad:
            matrix[2, K] *= 1.01
        reference = numpy.linalg.solve(matrix[:, :K], matrix[:, K])
        result = solver.solve(sums, [0] * K, 0)
        steps = numpy.array(result["steps"]) / 65536.0

        # Carry the triangle tolerance (64 LSB of 2^16, in R and r) through the condition number
        bound = numpy.linalg.cond(matrix[:, :K]) * 2.0 ** -9 * max(1.0, numpy.abs(reference).max())
        error = numpy.abs(steps - reference).max()
        worst = max(worst, error / bound)
        if error > bound:
            return False, "steps differ from the float solution by %.2e, bound %.2e" % (error, bound)
    return True, "steps within cond(R) x 2^-9 of numpy's solution (worst %.2f of the bound)" % worst


def check_update(bad):
    update = solver.update
    if bad:
        def update(copy, steps, step_shift):
            new_copy = [sat(c + ((d << 2) >> step_shift), 21) for c, d in zip(copy, steps)]
            return new_copy, [wrap((c + 64) >> 7, 14) for c in new_copy]
    copy, shadow = update([(1 << 20) - 8, -(1 << 20) + 8, 64, 63, -65, 0], [1 << 18, -(1 << 18), 0, 0, 0, 1], 0)
    if copy[:2] != [(1 << 20) - 1, -(1 << 20)] or shadow[:2] != [8191, -8192]:
        return False, "limits give copy %s, shadow %s" % (copy[:2], shadow[:2])
    if shadow[2:] != [1, 0, -1, 0]:
        return False, "rounding gives %s" % shadow[2:]
    copy, shadow = update([0] * 8, [-1, 1, -(1 << 19) + 1, 3, 31, 32, -32, -33], 7)
    if copy != [-1, 0, -16384, 0, 0, 1, -1, -2]:
        return False, "step shift gives %s" % copy
    return True, "copies saturate at both limits, shadow 8,191 at the positive limit, shifts floor"


def capture_sums(inputs):
    observations = [pa.amplify(x, p) for x, p in zip(inputs, [0] + inputs[:-1])]
    return correlator.correlate(inputs, observations, pa.gain_setting())[0]


def check_singular(bad):
    ratios = []
    for seed in range(60, 80):
        inputs = signals.band_noise(seed, 2048, 128 + 26 * (seed % 2))
        if bad and seed == 60:
            inputs = [200] * 2048
        result = solver.solve(capture_sums(inputs), [0] * K, 0)
        ratios.append(math.log2(solver.pivot_ratio(result["pivots"])))
        if result["singular"]:
            return False, "random capture %d flagged singular (log2 ratio %.1f)" % (seed, ratios[-1])
    limit = solver.SINGULAR_SHIFT
    if max(ratios) > limit - 1:
        return False, "random captures reach log2 ratio %.1f, less than one bit below %d" % (max(ratios), limit)

    degenerate = {
        "constant": [150] * 2048,
        "negative full scale": [-512] * 2048,
        "all zero": [0] * 2048,
        "test tone": signals.tone(2048, 37.3, 256, 128),
    }
    for name, inputs in degenerate.items():
        if not solver.solve(capture_sums(inputs), [0] * K, 0)["singular"]:
            return False, "%s capture not flagged" % name

    # Report how often an arbitrary tone escapes each threshold
    generator = random.Random(99)
    tones = []
    for _ in range(150):
        inputs = signals.tone(2048, generator.uniform(2.1, 200.0), generator.randint(100, 480), generator.randint(0, 99))
        tones.append(solver.solve(capture_sums(inputs), [0] * K, 0)["pivots"])
    tone_ratios = [math.log2(solver.pivot_ratio(p)) for p in tones]
    first_missed = sum(1 for p in tones if p[0] and all((v << limit) >= p[0] for v in p))
    both_missed = sum(1 for p in tones if not solver.is_singular(p))
    print("    random log2(p0/min) %.1f to %.1f, tones %.1f to %.1f, %d of %d tones pass the 2^%d threshold, "
          "%d pass it and the p%d x 2^%d threshold" % (
              min(ratios), max(ratios), min(tone_ratios), max(tone_ratios), first_missed, len(tones), limit,
              both_missed, solver.TONE_PIVOT, solver.TONE_SHIFT))
    return True, "20 random captures pass, constant, zero and test tone are flagged"


def adaptation_script(steps, delay, narrowband=0):
    import gen_cases
    script = gen_cases.Script()
    script.write(system.GAIN, pa.gain_setting(), cycle=64)
    script.write(system.DELAY, delay)
    frame = 1
    for k, accumulate_only in steps:
        config = system.config_value(step_shift=k, accumulate_only=accumulate_only, narrowband=narrowband)
        script.write(system.CONFIG, config, cycle=frame * timing.FRAME + 40)
        start = gen_cases.command_cycle(frame)
        script.command(system.START, start, timed=True)
        script.wait_idle()
        script.write(system.IRQ_STATUS, 3)
        done = gen_cases.adaptation_timeline(start, delay, accumulate_only=accumulate_only)["done"]
        frame = gen_cases.frame_after(done, 400)
    script.end()
    return script, frame * timing.FRAME


def check_timing(bad):
    saved = timing.T_SOLVE
    if bad:
        timing.T_SOLVE = 9000
    try:
        return timing_contract()
    finally:
        timing.T_SOLVE = saved


def timing_contract():
    delay = 45
    script, cycles = adaptation_script([(0, 0)], delay)
    inputs = list(zip(*[iter(signals.band_noise(7, 2 * cycles, 128))] * 2))
    model = system.System(inputs, script.operations, cycles, pa.LOOP_DELAY).run()
    adaptation = model.adaptations[0]
    boundary = adaptation.captures[0]["boundary"]
    end = adaptation.capture_end
    if boundary % timing.FRAME or boundary <= adaptation.start + 1 or end != boundary + delay + 1024:
        return False, "capture boundary %d, end %d" % (boundary, end)
    if adaptation.solve["start"] != end + K * timing.T_PASS + 1:
        return False, "solver start"
    swap = adaptation.swap_cycle
    request = adaptation.solve["start"] + timing.T_SOLVE
    if swap % timing.FRAME or not request + 2 <= swap < request + 2 + timing.FRAME:
        return False, "swap in cycle %d for request %d" % (swap, request)
    if model.adapt_cycles != swap - end or model.adapt_cycles > 25000:
        return False, "ADAPT_CYCLES %d" % model.adapt_cycles

    # Outputs switch sets with the pair held in the input register in frame cycle 1018
    old = forward.identity()
    new = adaptation.solve["shadow"]
    taps = forward.TapLine()
    stream = []
    for c in range(swap - 1200, swap + 50):
        coefficients = new if c + 1 >= swap - 6 else old
        if c + 1 == swap - 6 and model.input_register[c + 1] != inputs[c]:
            return False, "input register"
        stream.append((c, [forward.output(coefficients, taps.push(x)) for x in inputs[c]]))
    for c, outputs in stream[100:]:
        if list(model.dac[c + timing.DRIVE_TO_OUTPUT]) != outputs:
            return False, "dac_out around the swap, pair driven in cycle %d" % c
    return True, "capture, passes, solve and swap follow the cycle contract, ADAPT_CYCLES %d" % model.adapt_cycles


def nmse(adaptation):
    inputs = adaptation.captures[0]["inputs"]
    observations = adaptation.captures[0]["observations"]
    gain = adaptation.gain
    error = sum((u * 4096 - gain * y) ** 2 for u, y in zip(inputs, observations))
    power = sum((u * 4096) ** 2 for u in inputs)
    return 10 * math.log10(error / power)


def check_convergence(bad):
    saved = correlator.error
    if bad:
        correlator.error = lambda u, y, g: -saved(u, y, g)
    try:
        steps = [(0, 0), (1, 0), (3, 0), (7, 0), (7, 0), (0, 1)]
        script, cycles = adaptation_script(steps, 45)
        inputs = list(zip(*[iter(signals.band_noise(8, 2 * cycles, 128))] * 2))
        model = system.System(inputs, script.operations, cycles, pa.LOOP_DELAY).run()
    finally:
        correlator.error = saved
    figures = [nmse(a) for a in model.adaptations]
    print("    NMSE by capture (dB): " + ", ".join("%.1f" % f for f in figures))
    if figures[1] > figures[0] - 10 or figures[-1] > figures[1] + 1:
        return False, "error does not fall with adaptation"
    return True, "error falls from %.1f dB to %.1f dB over %d adaptations" % (
        figures[0], figures[-1], len(steps) - 1)


def check_cases(bad):
    import shutil
    folder = os.path.join(ROOT, "tests", "cases")
    if bad:
        scratch = os.path.join(ROOT, "build", "model", "bad_cases")
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(folder, scratch)
        path = os.path.join(scratch, "forward", "expect.hex")
        lines = open(path).read().splitlines()
        open(path, "w").write("\n".join(lines[:-1]) + "\n")
        folder = scratch
    names = []
    for name in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        if name.startswith("release_"):
            names += [os.path.join(name, case) for case in sorted(os.listdir(os.path.join(folder, name)))]
        else:
            names.append(name)
    if not names:
        return False, "no cases in %s" % folder
    sizes = {}
    widths = {"stim.hex": 11, "expect.hex": 5, "apb.hex": 29}
    for name in names:
        files = {}
        for part in ("meta.hex", "stim.hex", "expect.hex", "apb.hex"):
            path = os.path.join(folder, name, part)
            if not os.path.exists(path):
                return False, "%s/%s missing" % (name, part)
            case_set = os.path.dirname(name)
            sizes[case_set] = sizes.get(case_set, 0) + os.path.getsize(path)
            lines = open(path).read().splitlines()
            if not lines[0].startswith("// generated by model/gen_cases.py"):
                return False, "%s/%s has no generator line" % (name, part)
            files[part] = lines[1:]
        cycles, operations = int(files["meta.hex"][0], 16), int(files["meta.hex"][1], 16)
        stored = int(files["meta.hex"][4], 16) if len(files["meta.hex"]) > 4 else cycles
        if len(files["stim.hex"]) != stored or len(files["expect.hex"]) != stored:
            return False, "%s: %d cycles stored but %d stimulus and %d expected lines" % (
                name, stored, len(files["stim.hex"]), len(files["expect.hex"]))
        if len(files["apb.hex"]) != operations or files["apb.hex"][-1][8] != "0":
            return False, "%s: APB script length or end" % name
        for part, width in widths.items():
            if any(len(line) != width or line.strip("0123456789abcdef") for line in files[part]):
                return False, "%s/%s has a malformed line" % (name, part)

    # Hold each set that a bench loads to the size limit
    labels = []
    for case_set, size in sorted(sizes.items()):
        label = os.path.join("tests", "cases", case_set).rstrip("/")
        if size > 15e6:
            return False, "cases in %s take %.1f MB" % (label, size / 1e6)
        labels.append("%.1f MB in %s" % (size / 1e6, label))
    return True, "%d cases well formed, %s" % (len(names), ", ".join(labels))


CHECKS = [
    ("basis", check_basis),
    ("forward", check_forward),
    ("capture", check_capture),
    ("error", check_error),
    ("correlator", check_correlator),
    ("linear_product", check_linear_product),
    ("triangle", check_triangle),
    ("back_substitution", check_back_substitution),
    ("solution", check_solution),
    ("update", check_update),
    ("singular", check_singular),
    ("timing", check_timing),
    ("convergence", check_convergence),
    ("cases", check_cases),
]


def main():
    arguments = sys.argv[1:]
    bad = "--bad" in arguments
    selected = [a for a in arguments if not a.startswith("--")]
    failures = 0
    for name, function in CHECKS:
        if selected and name not in selected:
            continue
        print("check %s%s" % (name, " (bad input)" if bad else ""))
        sys.stdout.flush()
        try:
            passed, message = function(bad)
        except Exception as error:
            passed, message = False, "%s: %s" % (type(error).__name__, error)
        print("  %s  %s" % ("PASS" if passed else "FAIL", message))
        failures += 0 if passed else 1
    print("%d of %d checks failed" % (failures, len(selected or CHECKS)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
