# Singular test at low input levels

import statistics
import sys
import time
from multiprocessing import Pool

import numpy

import single_tone
import solver

SEED = 1000
CAPTURES = 200
LEVELS = (0.25, 0.22, 0.21, 0.2, 0.18, 0.15)
WORKERS = single_tone.WORKERS
K = single_tone.K
CUBE_TERMS = range(2 * K // 3, K)


def white_samples(seed, rms, count=2048):
    source = numpy.random.default_rng(seed).normal(size=count)
    scaled = numpy.round(source * rms * 512 / numpy.sqrt(numpy.mean(source ** 2)))
    return [int(v) for v in numpy.clip(scaled, -512, 511)]


def level_pivots(arguments):
    return single_tone.capture_pivots(white_samples(*arguments))


def main():
    began = time.time()
    failures = 0
    seeds = range(SEED, SEED + CAPTURES)
    print("solving %d captures of white Gaussian noise (seeds %d to %d) at each of %d levels" % (
        CAPTURES, seeds[0], seeds[-1], len(LEVELS)))
    print("  %-5s %8s %8s %8s %10s %14s" % ("rms", "flagged", "first", "tone", "cube min", "log2(p0/min)"))

    rows = []
    with Pool(WORKERS) as pool:
        for rms in LEVELS:
            results = pool.map(level_pivots, [(seed, rms) for seed in seeds], chunksize=10)
            flagged = sum(1 for p in results if solver.is_singular(p))
            first = sum(1 for p in results if single_tone.shift_test(p))
            tone = sum(1 for p in results if single_tone.tone_test(p))
            cube = min(p[i] for p in results for i in CUBE_TERMS)
            ratio = statistics.median(single_tone.log_ratio(p[0], min(p)) for p in results)
            print("  %-5.2f %8d %8d %8d %10d %14.2f" % (rms, flagged, first, tone, cube, ratio))
            sys.stdout.flush()
            rows.append((rms, flagged, first, tone))

    # Check that the first threshold alone flags these captures
    for rms, flagged, first, tone in rows:
        if tone or flagged != first:
            print("FAIL rms %.2f: the tone test flags %d captures" % (rms, tone))
            failures += 1

    print("%d failures, %.0f s" % (failures, time.time() - began))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
