#!/usr/bin/env python3
# =============================================================================
# check_polynomial.py
# Forward-difference phase against the exact cubic
# =============================================================================

import argparse
import random
import sys
import time
from fractions import Fraction

import numpy as np

from model import olr_model as m

# Longest epoch (signed 32-bit epoch difference) and the stated phase bound
LONGEST_EPOCH = 1 << 31
PHASE_BOUND_CYCLES = 2.0 ** -17
CHECKPOINT = 1 << 16
CHUNK = 1 << 22
STEPPED = 1 << 17

MASK48 = (1 << 48) - 1

# Schedule words {phase, d1, d2, d3} of the checked trajectories. Each keeps
# d2 inside its range over the whole epoch, as the ground must.
CASES = {
    "doppler": (0x3A5C_0F1E_2D4B, 0x0512_3456_789A, 0x0000_1234_5678, -0x0000_0003_2100),
    "extremes": (0xFFFF_FFFF_FFFF, -0x7FFF_FFFF_FFFF, -0x4000_0000_0000, 0x0000_FFFF_FFFF),
}


# =============================================================================
# Phase of the model
# =============================================================================

def stepped_phases(words, samples, every):
    """Phase words from the model's own advance, every `every` samples."""
    lander = m.LanderPhase(*words)
    phases = {}
    for n in range(samples + 1):
        if n % every == 0:
            phases[n] = lander.phase
        lander.step()
    return phases


def truncation_sums(words, samples, every):
    """Sum of d1 mod 2^48 over the first n samples, at every checkpoint n.

    The NCO drops these low bits of d1 at every sample. Arithmetic mod 2^64
    is exact mod 2^48, so uint64 wrap-around is used on purpose.
    """
    _, d1_word, d2_word, d3_word = words
    d1 = np.uint64((m.wrap(d1_word, 48) << 48) & ((1 << 64) - 1))
    d2 = np.uint64((m.wrap(d2_word, 48) << 16) & ((1 << 64) - 1))
    d3 = np.uint64(m.wrap(d3_word, 48) & ((1 << 64) - 1))
    sums = {0: 0}
    total = 0
    for start in range(0, samples, CHUNK):
        k = np.arange(start, start + CHUNK, dtype=np.uint64)
        pairs = (k * (k - np.uint64(1))) >> np.uint64(1)
        with np.errstate(over="ignore"):
            low = (d1 + k * d2 + pairs * d3) & np.uint64(MASK48)
        rows = low.reshape(-1, every)
        high = (rows >> np.uint64(24)).sum(axis=1, dtype=np.uint64)
        rest = (rows & np.uint64((1 << 24) - 1)).sum(axis=1, dtype=np.uint64)
        for row in range(rows.shape[0]):
            total += (int(high[row]) << 24) + int(rest[row])
            sums[start + (row + 1) * every] = total
    return sums


def model_phase(words, n, truncated):
    """NCO phase word after n samples: p0 plus the truncated d1 of each sample."""
    phase_word, d1_word, d2_word, d3_word = words
    d1 = m.wrap(d1_word, 48) << 48
    d2 = m.wrap(d2_word, 48) << 16
    d3 = m.wrap(d3_word, 48)
    total = n * d1 + (n * (n - 1) // 2) * d2 + (n * (n - 1) * (n - 2) // 6) * d3
    return (m.to_unsigned(phase_word, 48) + ((total - truncated) >> 48)) & MASK48


def cubic_phase(coefficients, n):
    p0, f, a, j = coefficients
    return p0 + f * n + a * n * n / 2 + j * n * n * n / 6


def cycle_error(phase_word, exact):
    difference = Fraction(phase_word, 1 << 48) - exact
    difference -= round(difference)
    return float(difference)


# =============================================================================
# Checks
# =============================================================================

def check_case(name, words, context_words, samples):
    """Largest phase error in cycles over `samples` samples.

    `words` load the model and `context_words` give the intended cubic, so a
    coarse context can be compared with the schedule it should reproduce.
    """
    coefficients = m.cubic_coefficients(*words)
    started = time.time()

    stepped = stepped_phases(context_words, min(samples, STEPPED), CHECKPOINT)
    sums = truncation_sums(context_words, samples, CHECKPOINT)
    for n, phase in stepped.items():
        if model_phase(context_words, n, sums[n]) != phase:
            print(f"{name}: closed form differs from the stepped model at sample {n}")
            return float("inf")

    largest = 0.0
    where = 0
    for n, truncated in sums.items():
        error = abs(cycle_error(model_phase(context_words, n, truncated),
                                cubic_phase(coefficients, n)))
        if error > largest:
            largest, where = error, n
    print(f"{name:<12} {samples:>12} samples  largest error {largest:.3e} cycle "
          f"at sample {where}  ({time.time() - started:.1f} s)")
    return largest


def coarse_d3(words):
    """d3 truncated to an LSB of 2^-48 cycle/sample^3.

    Every d3 in range (at most 2^-49) truncates to zero, so the cubic term is lost.
    """
    phase_word, d1_word, d2_word, d3_word = words
    d3 = m.wrap(d3_word, 48)
    coarse = (abs(d3) >> 48) << 48
    return (phase_word, d1_word, d2_word, coarse if d3 >= 0 else -coarse)


def main():
    parser = argparse.ArgumentParser(description="forward-difference phase against the cubic")
    parser.add_argument("--samples", type=int, default=LONGEST_EPOCH,
                        help="epoch length in input samples (default 2^31)")
    parser.add_argument("--coarse-d3", action="store_true",
                        help="load d3 with an LSB of 2^-48, which must fail")
    parser.add_argument("--random", type=int, default=0,
                        help="number of extra random trajectories")
    arguments = parser.parse_args()
    if arguments.samples % CHUNK:
        parser.error(f"--samples must be a multiple of {CHUNK}")

    cases = dict(CASES)
    generator = random.Random(1)
    for trial in range(arguments.random):
        span = arguments.samples
        d3 = generator.randint(-(1 << 62) // span, (1 << 62) // span)
        d2 = generator.randint(-(1 << 46), (1 << 46))
        cases[f"random{trial}"] = (generator.getrandbits(48), generator.getrandbits(47) - (1 << 46),
                                   d2, d3)

    print(f"bound {PHASE_BOUND_CYCLES:.3e} cycle (2^-17), checkpoints every {CHECKPOINT} samples")
    worst = 0.0
    for name, words in cases.items():
        loaded = coarse_d3(words) if arguments.coarse_d3 else words
        worst = max(worst, check_case(name, words, loaded, arguments.samples))

    print(f"largest phase error {worst:.3e} cycle, bound {PHASE_BOUND_CYCLES:.3e}")
    if worst < PHASE_BOUND_CYCLES:
        print("PASS")
        return 0
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
