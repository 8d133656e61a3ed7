#!/usr/bin/env python3
# ============================================================================
# tracker.py : seeded gradient phase tracker of the carrier recovery
# ============================================================================

import argparse
import math
import os
import sys

# Limit numpy to two threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

import burst
import foe_model

# ============================================================================
# Settings
# ============================================================================

# The hard decision in the update is right only within pi/4 of the carrier
# phase. A tracker that leaves that region settles on a neighbouring QPSK
# point, so the whole payload must stay inside it. At 10 dB the noise on the
# first symbols narrows the seeds that are pulled in to about 35 degrees.
STEP             = 2.0 ** -5
PAYLOAD_SYMBOLS  = 4096
PHASE_BOUND      = math.pi / 4
PULL_IN          = math.radians(35.0)
SNR_DB           = 10.0
AMPLITUDE        = 16.0


# ============================================================================
# Seed from the load word
# ============================================================================

def seed_from_load_word(word):
    """Frequency in radians per symbol and the phase of X and Y."""
    fields = foe_model.split_load_word(word)
    omega = 2 * math.pi * fields["frequency"] / 2 ** 24
    phases = (2 * math.pi * fields["phase_x"] / 4096,
              2 * math.pi * fields["phase_y"] / 4096)
    return omega, phases


# ============================================================================
# Tracker
# ============================================================================

def track(samples, omega, phase, step=STEP):
    """Run the phase tracker over payload samples.

    samples is (runs, symbols, 2) complex, omega (runs,) in radians per
    symbol and phase (runs, 2) the estimate for the first symbol. Returns the
    estimate used for every symbol, (runs, symbols, 2).

    The update follows Section IV of "FBMC/OQAM equalization and phase noise
    compensation" (equations (15) and (16)): the estimate moves by the step
    size times the derivative of the log-likelihood, and the symbol in that
    derivative is a hard decision on the sample rotated by the previous
    estimate. For one QPSK carrier per polarization the derivative reduces
    to Im(r conj(d)), where r is the rotated sample and d the decision. The
    load word adds a fixed increment per symbol on top of the update.
    """
    runs, count, _ = samples.shape
    power = np.mean(np.abs(samples) ** 2, axis=1)
    scale = 1.0 / np.sqrt(power / 2)
    estimate = np.array(phase, dtype=float).copy()
    omega = np.asarray(omega, dtype=float)[:, None]
    history = np.empty((runs, count, 2))

    for symbol in range(count):
        history[:, symbol] = estimate
        rotated = samples[:, symbol] * scale * np.exp(-1j * estimate)
        decision = np.where(rotated.real >= 0, 1.0, -1.0) + 1j * np.where(rotated.imag >= 0, 1.0, -1.0)
        error = (rotated * np.conj(decision)).imag / 2
        estimate = estimate + omega + step * error

    return history


# ============================================================================
# Runs over the capture range
# ============================================================================

def capture_offsets(rotator_pairs, count):
    """Offsets in bins spread over the range. Below R = 4 the peak must not
    fall on an end hypothesis, which is never interpolated."""
    if rotator_pairs >= 4:
        low, high = -15.8, 15.7
    else:
        low, high = -4 * rotator_pairs + 0.55, 4 * rotator_pairs - 1.55
    return np.linspace(low, high, count)


def run_bursts(rotator_pairs, offsets, snr_db=SNR_DB, linewidth_hz=0.0, seed_base=0x11D0001,
               constants=None, carrier_phases=None):
    """Acquire and track one burst per offset. Returns the seeded maximum
    phase error per run, and the runs' unseeded and wrong-quadrant maxima.
    carrier_phases gives X and Y at symbol 0 per offset, random if None."""
    rng = np.random.default_rng(seed_base)
    samples, omegas, seeds, truths = [], [], [], []
    for index, offset in enumerate(offsets):
        phases = tuple(rng.uniform(-math.pi, math.pi, 2))
        if carrier_phases is not None:
            phases = tuple(carrier_phases[index])
        seed = int(rng.integers(1, 2 ** 31))
        signal = burst.Burst(seed, burst.bins_to_hz(offset), phases, AMPLITUDE, snr_db,
                             noise_seed=seed_base + index, payload_symbols=PAYLOAD_SYMBOLS,
                             linewidth_hz=linewidth_hz)
        result = foe_model.acquire(signal.taps_iq, seed, 0, index & 0xF, rotator_pairs, constants)
        omega, phase = seed_from_load_word(result.load_word)
        samples.append(signal.payload())
        omegas.append(omega)
        seeds.append(phase)
        start = foe_model.PREAMBLE_SYMBOLS
        truths.append(signal.carrier[start:start + PAYLOAD_SYMBOLS])

    samples = np.array(samples)
    omegas = np.array(omegas)
    seeds = np.array(seeds)
    truths = np.array(truths)

    def worst(estimates):
        error = np.angle(np.exp(1j * (estimates - truths[:, :estimates.shape[1]])))
        return np.abs(error).max(axis=(1, 2))

    def settled(estimates):
        error = np.angle(np.exp(1j * (estimates - truths)))
        return np.abs(error[:, PAYLOAD_SYMBOLS // 2:]).max(axis=(1, 2))

    seeded = track(samples, omegas, seeds)
    unseeded = track(samples, np.zeros_like(omegas), np.zeros_like(seeds))
    quadrant = track(samples, omegas, seeds + math.pi / 2)
    return {
        "seeded":            worst(seeded),
        "seeded_start":      worst(seeded[:, :1]),
        "unseeded":          worst(unseeded),
        "unseeded_settled":  settled(unseeded),
        "quadrant":          worst(quadrant),
    }


# ============================================================================
# Pull-in from a given seed error
# ============================================================================

def pull_in(seed_error, runs, snr_db=SNR_DB, seed_base=0x9A11001):
    """Worst phase error of each run and polarization over the payload and
    over its second half, two (runs, 2) arrays, for a tracker given the exact
    frequency and a phase seed_error away from the carrier, with the sign of
    the error random."""
    rng = np.random.default_rng(seed_base)
    samples, truths = [], []
    start = foe_model.PREAMBLE_SYMBOLS
    for index in range(runs):
        phases = tuple(rng.uniform(-math.pi, math.pi, 2))
        signal = burst.Burst(int(rng.integers(1, 2 ** 31)), 0.0, phases, AMPLITUDE, snr_db,
                             noise_seed=seed_base + index, payload_symbols=PAYLOAD_SYMBOLS)
        samples.append(signal.payload())
        truths.append(signal.carrier[start:start + PAYLOAD_SYMBOLS])

    truths = np.array(truths)
    signs = rng.choice((-1.0, 1.0), size=(runs, 2))
    estimates = track(np.array(samples), np.zeros(runs), truths[:, 0] + signs * seed_error)
    error = np.abs(np.angle(np.exp(1j * (estimates - truths))))
    return error.max(axis=1), error[:, PAYLOAD_SYMBOLS // 2:].max(axis=1)


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Tracker phase error after seeding.")
    parser.add_argument("--pairs", type=int, nargs="*", default=[2, 3, 4, 5, 6])
    parser.add_argument("--runs", type=int, default=32)
    parser.add_argument("--snr", type=float, default=SNR_DB)
    parser.add_argument("--linewidth", type=float, default=0.0, help="combined linewidth in Hz")
    arguments = parser.parse_args()

    failed = False
    for pairs in arguments.pairs:
        offsets = capture_offsets(pairs, arguments.runs)
        errors = run_bursts(pairs, offsets, arguments.snr, arguments.linewidth)
        seeded = math.degrees(errors["seeded"].max())
        over = lambda name: int(np.count_nonzero(errors[name] > PHASE_BOUND))
        print(f"R {pairs}  offsets {offsets[0]:+.2f} to {offsets[-1]:+.2f} bins  "
              f"seeded worst {seeded:6.2f} deg  over bound: seeded {over('seeded')}, "
              f"unseeded {over('unseeded')} ({over('unseeded_settled')} after settling), "
              f"wrong quadrant {over('quadrant')} of {len(offsets)}")
        failed |= over("seeded") > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
