#!/usr/bin/env python3
# =============================================================================
# olr_model.py
# Reference model of the receiver arithmetic
# =============================================================================

import argparse
import math
import os
import re

import numpy as np

# =============================================================================
# Sizes and clocks
# =============================================================================

PACKAGE = os.path.join(os.path.dirname(__file__), "..", "rtl", "olr_pkg.sv")


def package_parameter(name):
    with open(PACKAGE) as handle:
        match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise RuntimeError(f"{name} not found in {PACKAGE}")
    return int(match.group(1))


LANDERS = package_parameter("LANDERS")
MAX_LANDERS = 6
SETS = 32
UPDATE_DELAY = package_parameter("UPDATE_DELAY")
BLOCK = 256
CORE_PERIOD_NS = 7.518
SMP_PERIOD_NS = 15.625
CLOCK_PPM = 100.0
FFT_CYCLES_LIMIT = 2200
UPDATE_LATENCY_LIMIT = 28

FRONT_DECIMATION = 8
LANDER_DECIMATION = 32
SNAPSHOT_HALF_WORDS = 256
# Samples that may arrive while the previous half drains, and lander bunching
DRAIN_OVERLAP = 3
LANDER_BUNCHING = 3

# DC removal state carries 10 fraction bits
DC_FRACTION = 10
DC_WIDTH = 22

# CIC gain 8^3 = 2^9 and the DC fraction bits both leave through one shift.
# The front end keeps the 12 integer bits and 4 fraction bits of y.
CIC_KEEP_FRACTION = 4
CIC_SHIFT = 9 + DC_FRACTION - CIC_KEEP_FRACTION


# =============================================================================
# Fixed-point helpers
# =============================================================================

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_round(value, shift):
    # Round half up: add half an LSB, then arithmetic shift
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# =============================================================================
# Front end (clk_smp)
# =============================================================================

class FrontEnd:
    """DC removal and CIC decimation of one rail, one ADC sample a call."""

    def __init__(self):
        self.x_prev = 0
        self.y = 0
        self.integrators = [0, 0, 0]
        self.combs = [0, 0, 0]

    def dc_step(self, x):
        y = ((x - self.x_prev) << DC_FRACTION) + self.y - (self.y >> DC_FRACTION)
        self.x_prev = x
        self.y = wrap(y, DC_WIDTH)
        return self.y

    def integrate(self, y):
        self.integrators[0] += y
        self.integrators[1] += self.integrators[0]
        self.integrators[2] += self.integrators[1]
        return self.integrators[2]

    def comb(self, value):
        for stage in range(3):
            previous = self.combs[stage]
            self.combs[stage] = value
            value = value - previous
        return saturate(shift_round(value, CIC_SHIFT), 16)


# =============================================================================
# Core datapath (clk_core)
# =============================================================================

def mix(i, q, cos, sin):
    mixed_i = saturate(shift_round(i * cos + q * sin, 15), 16)
    mixed_q = saturate(shift_round(q * cos - i * sin, 15), 16)
    return mixed_i, mixed_q


def sincos_table():
    """u_sincos_ram contents: word a = {cos, sin} of 2*pi*a/256."""
    words = []
    for a in range(256):
        angle = 2.0 * math.pi * a / 256.0
        cos = saturate(int(round(32767.0 * math.cos(angle))), 16)
        sin = saturate(int(round(32767.0 * math.sin(angle))), 16)
        words.append((to_unsigned(cos, 16) << 16) | to_unsigned(sin, 16))
    return words


# Phase model widths, all with an LSB of 2^-96 cycle
D1_BITS = 96
D2_BITS = 64
D3_BITS = 48
PHASE_BITS = 48
WORD_BITS = 48
D1_WORD_SHIFT = 48
D2_WORD_SHIFT = 16


class LanderPhase:
    """Forward-difference phase model of one lander and its NCO accumulator.

    Built from schedule words 1 to 4. Each call of step() returns the phase
    used for one input sample, then adds d1[95:48] to the phase and advances
    d1 += d2, d2 += d3.
    """

    def __init__(self, phase_word, d1_word, d2_word, d3_word):
        self.phase = to_unsigned(phase_word, PHASE_BITS)
        self.d1 = wrap(wrap(d1_word, WORD_BITS) << D1_WORD_SHIFT, D1_BITS)
        self.d2 = wrap(wrap(d2_word, WORD_BITS) << D2_WORD_SHIFT, D2_BITS)
        self.d3 = wrap(d3_word, D3_BITS)

    def frequency(self):
        return to_unsigned(self.d1, D1_BITS) >> (D1_BITS - PHASE_BITS)

    def step(self):
        used = self.phase
        self.phase = to_unsigned(self.phase + self.frequency(), PHASE_BITS)
        self.d1 = wrap(self.d1 + self.d2, D1_BITS)
        self.d2 = wrap(self.d2 + self.d3, D2_BITS)
        return used

    def table_address(self):
        return self.step() >> (PHASE_BITS - 8)


def phase_differences(d1_word, d2_word, d3_word, samples):
    """d1 and d2 after a number of advances, in closed form.

    Valid while d2 stays inside its 64-bit range over the span, which the
    schedule must ensure for any physical trajectory.
    """
    d1 = wrap(d1_word, WORD_BITS) << D1_WORD_SHIFT
    d2 = wrap(d2_word, WORD_BITS) << D2_WORD_SHIFT
    d3 = wrap(d3_word, D3_BITS)
    n = samples
    d2_after = d2 + n * d3
    d1_after = d1 + n * d2 + (n * (n - 1) // 2) * d3
    return wrap(d1_after, D1_BITS), wrap(d2_after, D2_BITS)


def cubic_coefficients(phase_word, d1_word, d2_word, d3_word):
    """Power-series coefficients (cycles) of the cubic that the differences track.

    The forward differences at n = 0 are d1 = f + a/2 + j/6, d2 = a + j and
    d3 = j, for phase(n) = p0 + f n + a n^2/2 + j n^3/6.
    """
    from fractions import Fraction
    scale = Fraction(1, 1 << D1_BITS)
    d1 = (wrap(d1_word, WORD_BITS) << D1_WORD_SHIFT) * scale
    d2 = (wrap(d2_word, WORD_BITS) << D2_WORD_SHIFT) * scale
    d3 = wrap(d3_word, D3_BITS) * scale
    p0 = Fraction(to_unsigned(phase_word, PHASE_BITS), 1 << PHASE_BITS)
    j = d3
    a = d2 - d3
    f = d1 - d2 / 2 + d3 / 3
    return p0, f, a, j


class Resampler:
    """Cubic Lagrange Farrow of one lander, position t with 48 fraction bits."""

    ONE = 1 << 48

    def __init__(self, delay_fraction=0, rate=0):
        self.history = [(0, 0)] * 4
        self.load(delay_fraction, rate)
        self.slips = 0

    def load(self, delay_fraction, rate):
        self.t = self.ONE + (delay_fraction << 16)
        self.step = self.ONE + wrap(rate, 48)

    def push(self, sample):
        self.history = self.history[1:] + [sample]
        self.t -= self.ONE
        outputs = []
        while self.t < self.ONE and len(outputs) < 2:
            if self.t < 0:
                mu = 0
                self.slips += 1
            else:
                mu = (self.t >> 32) & 0xFFFF
            outputs.append(tuple(self.farrow(rail, mu) for rail in (0, 1)))
            self.t += self.step
        return outputs

    def farrow(self, rail, mu):
        x0, x1, x2, x3 = (sample[rail] for sample in self.history)
        c0 = 6 * x1
        c1 = 6 * x2 - 2 * x0 - 3 * x1 - x3
        c2 = 3 * x0 + 3 * x2 - 6 * x1
        c3 = x3 - x0 + 3 * x1 - 3 * x2
        h2 = (c3 * mu + (c2 << 16) + (1 << 15)) >> 16
        h1 = (h2 * mu + (c1 << 16) + (1 << 15)) >> 16
        h0 = (h1 * mu + (c0 << 16) + (1 << 15)) >> 16
        return saturate((h0 * 43691 + (1 << 17)) >> 18, 16)


class Decimator:
    def __init__(self):
        self.sum_i = 0
        self.sum_q = 0
        self.count = 0

    def push(self, sample):
        self.sum_i += sample[0]
        self.sum_q += sample[1]
        self.count += 1
        if self.count < LANDER_DECIMATION:
            return None
        result = (saturate(shift_round(self.sum_i, 5), 16),
                  saturate(shift_round(self.sum_q, 5), 16))
        self.sum_i = self.sum_q = self.count = 0
        return result


# =============================================================================
# Carrier estimator
# =============================================================================

def interpolate_peak(block):
    """Peak bin and three-bin interpolation on |X|^2, as residual in bins."""
    spectrum = np.fft.fft(np.asarray(block, dtype=complex))
    power = np.abs(spectrum) ** 2
    k = int(np.argmax(power))
    below = power[(k - 1) % BLOCK]
    peak = power[k]
    above = power[(k + 1) % BLOCK]
    denominator = 2.0 * (2.0 * peak - below - above)
    delta = 0.0 if denominator == 0.0 else (above - below) / denominator
    delta = max(-0.5, min(0.5, delta))
    signed_k = k - BLOCK if k >= BLOCK // 2 else k
    return signed_k + delta


def residual_word(residual_bins):
    """Residual in the Q8.10 format of the update log."""
    return int(math.floor(residual_bins * 1024.0))


def expected_residual(offset_bins, amplitude=1.0):
    """Estimator output for a lander whose carrier sits offset_bins above its NCO."""
    n = np.arange(BLOCK * LANDER_DECIMATION)
    tone = amplitude * np.exp(2j * np.pi * offset_bins * n / (BLOCK * LANDER_DECIMATION))
    block = tone.reshape(BLOCK, LANDER_DECIMATION).mean(axis=1)
    return interpolate_peak(block)


# =============================================================================
# Derived figures
# =============================================================================

def derive(landers=LANDERS):
    """UPDATE_DELAY and the guaranteed rec_ready low time."""
    input_period_ns = FRONT_DECIMATION * SMP_PERIOD_NS
    fastest_input_ns = input_period_ns * (1.0 - CLOCK_PPM * 1e-6)
    slowest_core_ns = CORE_PERIOD_NS * (1.0 + CLOCK_PPM * 1e-6)
    cycles_per_input = fastest_input_ns / slowest_core_ns

    # Block end to pending-set write: transform, estimator, block-end handoff
    handoff_cycles = 2
    window_cycles = FFT_CYCLES_LIMIT + UPDATE_LATENCY_LIMIT + handoff_cycles
    advances = math.floor(window_cycles / cycles_per_input) + 1
    # One word may wait behind a late synchroniser edge and pop with the next
    fifo_catch_up = 1
    worst_advances = advances + fifo_catch_up
    minimum_delay = worst_advances + 1

    lander_rate = 1.0 / (input_period_ns * 1e-9 * LANDER_DECIMATION)
    record_rate = landers * lander_rate * (1.0 + CLOCK_PPM * 1e-6)
    guaranteed_records = SNAPSHOT_HALF_WORDS - DRAIN_OVERLAP - LANDER_BUNCHING
    guaranteed_us = guaranteed_records / record_rate * 1e6
    from_empty_us = 2 * SNAPSHOT_HALF_WORDS / record_rate * 1e6
    block_cycles = BLOCK * LANDER_DECIMATION * input_period_ns / CORE_PERIOD_NS

    return {
        "cycles_per_input_min": cycles_per_input,
        "window_cycles": window_cycles,
        "advances_in_window": worst_advances,
        "update_delay_min": minimum_delay,
        "update_delay": UPDATE_DELAY,
        "update_delay_margin": UPDATE_DELAY - minimum_delay,
        "block_core_cycles": block_cycles,
        "record_rate_per_s": record_rate,
        "ready_low_guaranteed_records": guaranteed_records,
        "ready_low_guaranteed_us": guaranteed_us,
        "ready_low_from_empty_us": from_empty_us,
        "ready_low_guaranteed_core_cycles": guaranteed_us * 1e3 / CORE_PERIOD_NS,
    }


def print_derived():
    figures = derive()
    rows = [
        ("core cycles per input sample (min)", f"{figures['cycles_per_input_min']:.4f}"),
        ("block end to pending write (cycles)", f"{figures['window_cycles']}"),
        ("lander advances in that window (max)", f"{figures['advances_in_window']}"),
        ("smallest safe UPDATE_DELAY", f"{figures['update_delay_min']}"),
        ("UPDATE_DELAY (D)", f"{figures['update_delay']}"),
        ("margin (advances)", f"{figures['update_delay_margin']}"),
        ("core cycles per block", f"{figures['block_core_cycles']:.0f}"),
        ("landers", f"{LANDERS}"),
        ("snapshot records per second", f"{figures['record_rate_per_s']:.0f}"),
        ("rec_ready low, guaranteed (records)", f"{figures['ready_low_guaranteed_records']}"),
        ("rec_ready low, guaranteed (us)", f"{figures['ready_low_guaranteed_us']:.1f}"),
        ("rec_ready low, guaranteed (core cycles)",
         f"{figures['ready_low_guaranteed_core_cycles']:.0f}"),
        ("rec_ready low, from drained buffers (us)", f"{figures['ready_low_from_empty_us']:.1f}"),
    ]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value:>10}")
    for landers in range(3, MAX_LANDERS + 1):
        other = derive(landers)
        print(f"{'rec_ready low at ' + str(landers) + ' landers (us)':<{width}}  "
              f"{other['ready_low_guaranteed_us']:>10.1f}")


def main():
    parser = argparse.ArgumentParser(description="receiver reference model")
    parser.add_argument("--derive", action="store_true",
                        help="print UPDATE_DELAY and the rec_ready low time")
    arguments = parser.parse_args()
    if arguments.derive:
        print_derived()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
