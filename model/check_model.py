#!/usr/bin/env python3
# ============================================================================
# check_model.py : accuracy and corner checks of the reference model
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
import gen_cases
import tracker

ROOT     = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASE_DIR = os.path.join(ROOT, "tests", "cases")
PAIRS    = (2, 3, 4, 5, 6)

# ============================================================================
# Bounds
# ============================================================================

# Worst errors per R, noiseless and at 10 dB, as (bins, degrees at the first
# payload symbol). The noiseless figures are the worst found near the half
# steps with the carrier phase that puts the nearer peak word at 0 degrees,
# plus a margin of about 8%. Noise at 10 dB adds 0.0025 bin rms, and the 10 dB
# bounds allow four times that.
#
# Interpolating log power over the Hann window leaves about 0.018 bin. The
# rest comes from the peak search. The approximate magnitude is exact at 0
# degrees and 11.8% high at 26.6 degrees, and the peak words of adjacent
# hypotheses differ in angle by 2 pi 15.5 / N, which is 84, 50 and 26 degrees
# away from a multiple of 90 at N = 32, 40 and 48. Near a half step M can
# then rank the weaker neighbour first, its parabola has no maximum inside
# the step and d is clamped to the half step. The worst frequency errors
# found are 0.030 bin at R <= 4, 0.075 bin at R = 5 and 0.125 bin at R = 6.
# The phase error at the first payload symbol is close to 180 degrees per bin
# of frequency error, because KA extrapolates over 6,048.5 symbols and KB
# takes back half of it.
BOUNDS = {
    #       noiseless       10 dB
    2: ((0.033,  6.0), (0.040,  7.5)),
    3: ((0.033,  6.0), (0.040,  7.5)),
    4: ((0.033,  6.0), (0.040,  7.5)),
    5: ((0.080, 14.5), (0.085, 16.0)),
    6: ((0.135, 24.5), (0.140, 25.5)),
}

SNR_DB     = 10.0
AMPLITUDE  = 16.0

# Capture range in bins as the interface specification states it for R <= 4
# (Mistassini-FOE Interface, Section 9.8).
# For R < 4 the end hypotheses are not interpolated, so the accuracy bounds
# hold from -4R+1 to 4R-2 bins (interface Section 9.8).
STATED_RANGE = {2: (-7.0, 6.0), 3: (-11.0, 10.0)}


# ============================================================================
# Faults that only this check applies, to show that it fails
# ============================================================================

def _fault_window(constants):
    constants["window"] = (255,) * foe_model.SEGMENTS


def _fault_direction(constants):
    constants["sine"] = tuple(-value for value in constants["sine"])


def _fault_log(constants):
    constants["log"] = (0,) * 64


def _fault_arctangent(constants):
    table = list(constants["arctangent"])
    table[0] += 8192
    constants["arctangent"] = tuple(table)


def _fault_kf(constants):
    constants["kf"] = constants["kf"] * 101 // 100


def _fault_ka(constants):
    constants["ka"] -= 512


def _fault_kb(constants):
    constants["kb"] += 4096


CONSTANT_FAULTS = {
    "window":     _fault_window,
    "direction":  _fault_direction,
    "log":        _fault_log,
    "arctangent": _fault_arctangent,
    "kf":         _fault_kf,
    "ka":         _fault_ka,
    "kb":         _fault_kb,
}

OTHER_FAULTS = ("circle", "clamp_rule", "tap", "bound")


class Model:
    """The model with an optional fault applied to its constants."""

    def __init__(self, fault):
        self.fault = fault
        self.cache = {}
        if fault == "clamp_rule":
            original = foe_model.interpolate

            def unflagged(num, den):
                offset, _ = original(num, den)
                return offset, 0

            foe_model.interpolate = unflagged

    def constants(self, pairs):
        if pairs not in self.cache:
            constants = foe_model.constants_for(pairs)
            if self.fault in CONSTANT_FAULTS:
                CONSTANT_FAULTS[self.fault](constants)
            if self.fault == "circle" and pairs < 4:
                constants["cosine"] = tuple(foe_model.cosine_table(8 * pairs))
                constants["sine"] = tuple(foe_model.sine_table(8 * pairs))
            self.cache[pairs] = constants
        return self.cache[pairs]

    def acquire(self, taps, seed, threshold, tag, pairs):
        return foe_model.acquire(taps, seed, threshold, tag, pairs, self.constants(pairs))


# ============================================================================
# Reporting
# ============================================================================

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.names = []

    def check(self, name, good, detail):
        if good:
            self.passed += 1
        else:
            self.failed += 1
            self.names.append(name)
        print(f"{'PASS' if good else 'FAIL'}  {name:<44} {detail}")


def errors(signal, result):
    """Frequency error in bins and the larger phase error in degrees."""
    frequency = foe_model.frequency_bins(result.load_word) - signal.offset_bins
    phases = foe_model.phase_radians(result.load_word)
    truth = signal.payload_phase()
    phase = max(abs(burst.wrap_angle(phases[pol] - truth[pol])) for pol in range(2))
    return frequency, math.degrees(phase)


def run_offsets(model, pairs, offsets, snr_db, rng, seed_base):
    worst_frequency = worst_phase = 0.0
    worst_at = None
    for index, offset in enumerate(offsets):
        phases = tuple(rng.uniform(-math.pi, math.pi, 2))
        seed = int(rng.integers(1, 2 ** 31))
        signal = burst.Burst(seed, burst.bins_to_hz(offset), phases, AMPLITUDE, snr_db,
                             noise_seed=seed_base + index)
        result = model.acquire(signal.taps_iq, seed, 0, 0, pairs)
        frequency, phase = errors(signal, result)
        if abs(frequency) > worst_frequency:
            worst_frequency, worst_at = abs(frequency), offset
        worst_phase = max(worst_phase, phase)
    return worst_frequency, worst_phase, worst_at


def worst_carrier(pairs, offset, angle=0.0):
    """Carrier phase at symbol 0 that puts the nearest hypothesis' peak word
    at the given angle in radians."""
    circle = foe_model.circle_size(pairs)
    steps = offset * circle / 32
    delta = steps - round(steps)
    return angle - 95.5 * 2 * math.pi * offset / 6144 - 2 * math.pi * delta * 15.5 / circle


def half_step_offsets(pairs, spread=0.2, count=41):
    """Offsets in bins around four half steps inside the interpolated range."""
    step = 32 / foe_model.circle_size(pairs)
    low, high = interior(pairs)
    offsets = []
    for half in (-5.5, -1.5, 2.5, 5.5):
        for shift in np.linspace(-spread, spread, count):
            offset = half * step + shift
            if low <= offset <= high:
                offsets.append(offset)
    return offsets


def interior(pairs):
    """Offsets in bins whose peak is never an end hypothesis below R = 4."""
    if pairs >= 4:
        return -15.9, 15.9
    return -4 * pairs + 0.55, 4 * pairs - 1.55


# ============================================================================
# Checks
# ============================================================================

def check_constants(tally, model):
    errors_at_4 = foe_model.printed_table_errors(model.constants(4))
    tally.check("constants equal the printed R = 4 tables", not errors_at_4,
                f"differ: {', '.join(errors_at_4)}" if errors_at_4 else
                "window, C, D, LT, AT, KF, KA, KB")
    for pairs in PAIRS:
        constants = model.constants(pairs)
        circle = foe_model.circle_size(pairs)
        cosine, sine = constants["cosine"], constants["sine"]
        good = (len(cosine) == circle
                and all(sine[m] == cosine[(m + 3 * circle // 4) % circle] for m in range(circle))
                and max(abs(v) for v in cosine) <= 256)
        tally.check(f"R {pairs} twiddles, N = {circle}", good,
                    f"KF {constants['kf']}  KA {constants['ka']}  KB {constants['kb']}")


def check_packing(tally, fault):
    # symbol 0 X I = +1, symbol 0 Y Q = -1, symbol 23 Y Q = -32
    word = 1 | (0x3F << 18) | (0x20 << 570)
    if fault == "tap":
        word ^= 1 << 575
    inphase, quadrature = foe_model.unpack_taps([word])
    good = (inphase[0, 0, 0] == 1 and quadrature[0, 0, 1] == -1
            and quadrature[0, 23, 1] == -32
            and np.count_nonzero(inphase) + np.count_nonzero(quadrature) == 3
            and foe_model.pack_word(inphase[0], quadrature[0]) == word)
    tally.check("tap packing of the interface, Section 5.1", good,
                f"I0X {inphase[0, 0, 0]}  Q0Y {quadrature[0, 0, 1]}  Q23Y {quadrature[0, 23, 1]}")


def check_bin_sweep(tally, model):
    rng = np.random.default_rng(0xB1)
    steps = [0.05 * i for i in range(21)]
    for pairs in PAIRS:
        for noisy, snr in ((0, None), (1, SNR_DB)):
            offsets = [base + step for base in (2.0, -5.0) for step in steps for _ in range(4)]
            frequency, phase, where = run_offsets(model, pairs, offsets, snr, rng, 0x100)
            bound_frequency, bound_phase = BOUNDS[pairs][noisy]
            label = "noiseless" if snr is None else f"{snr:.0f} dB"
            tally.check(f"R {pairs} one-bin sweep, {label}",
                        frequency <= bound_frequency and phase <= bound_phase,
                        f"worst {frequency:.4f} bin (at {where:+.2f}), {phase:.2f} deg; "
                        f"bound {bound_frequency} bin, {bound_phase} deg")


def check_random_offsets(tally, model, runs):
    rng = np.random.default_rng(0xC2)
    for pairs in PAIRS:
        low, high = interior(pairs)
        for noisy, snr in ((0, None), (1, SNR_DB)):
            offsets = rng.uniform(low, high, runs)
            frequency, phase, where = run_offsets(model, pairs, offsets, snr, rng, 0x200)
            bound_frequency, bound_phase = BOUNDS[pairs][noisy]
            label = "noiseless" if snr is None else f"{snr:.0f} dB"
            tally.check(f"R {pairs} {runs} random offsets, {label}",
                        frequency <= bound_frequency and phase <= bound_phase,
                        f"worst {frequency:.4f} bin (at {where:+.3f}), {phase:.2f} deg over "
                        f"{low:+.2f} to {high:+.2f} bins")


def check_half_steps(tally, model):
    for pairs in PAIRS:
        worst_frequency = worst_phase = worst_float = 0.0
        worst_at = None
        for offset in half_step_offsets(pairs):
            carrier = worst_carrier(pairs, offset)
            signal = burst.Burst(0x1234567, burst.bins_to_hz(offset), (carrier, carrier),
                                 AMPLITUDE)
            result = model.acquire(signal.taps_iq, 0x1234567, 0, 0, pairs)
            frequency, phase = errors(signal, result)
            if abs(frequency) > worst_frequency:
                worst_frequency, worst_at = abs(frequency), offset
            worst_phase = max(worst_phase, phase)
            ideal, _ = foe_model.ideal_estimate(signal.taps_iq, 0x1234567, pairs)
            worst_float = max(worst_float, abs(ideal - offset))
        bound_frequency, bound_phase = BOUNDS[pairs][0]
        tally.check(f"R {pairs} worst carrier phase near half steps",
                    worst_frequency <= bound_frequency and worst_phase <= bound_phase,
                    f"worst {worst_frequency:.4f} bin (at {worst_at:+.3f}), {worst_phase:.2f} deg; "
                    f"bound {bound_frequency} bin, {bound_phase} deg; "
                    f"floating point {worst_float:.4f} bin")


def check_odd_bins(tally, model):
    rng = np.random.default_rng(0xD5)
    for pairs in (2, 4, 6):
        low, high = interior(pairs)
        odd = [b for b in range(-15, 16, 2) if low <= b <= high]
        even = [b for b in range(-14, 16, 2) if low <= b <= high]
        peaks = {}
        worst_frequency = worst_phase = 0.0
        for offset in odd + even:
            signal = burst.Burst(0x2B5D1F3, burst.bins_to_hz(offset),
                                 tuple(rng.uniform(-math.pi, math.pi, 2)), AMPLITUDE)
            result = model.acquire(signal.taps_iq, 0x2B5D1F3, 0, 0, pairs)
            peaks[offset] = result.peak
            if offset in odd:
                frequency, phase = errors(signal, result)
                worst_frequency = max(worst_frequency, abs(frequency))
                worst_phase = max(worst_phase, phase)
        ratio = min(peaks[b] for b in odd) / max(peaks[b] for b in even)
        bound_frequency, bound_phase = BOUNDS[pairs][0]
        tally.check(f"R {pairs} odd-bin offsets keep their energy",
                    ratio > 0.5 and worst_frequency <= bound_frequency and worst_phase <= bound_phase,
                    f"{len(odd)} offsets, weakest odd peak {ratio:.2f} of the strongest even one, "
                    f"worst {worst_frequency:.4f} bin, {worst_phase:.2f} deg")


def check_zero_offset(tally, model):
    for pairs in PAIRS:
        worst = 0.0
        for x_angle, y_angle in ((30, -100), (0, 180), (-135, 45), (89, -89)):
            phases = (math.radians(x_angle), math.radians(y_angle))
            signal = burst.Burst(0x1F2E3D4, 0.0, phases, AMPLITUDE)
            result = model.acquire(signal.taps_iq, 0x1F2E3D4, 0, 0, pairs)
            fields = foe_model.phase_radians(result.load_word)
            worst = max(worst, *(abs(math.degrees(burst.wrap_angle(fields[p] - phases[p])))
                                 for p in range(2)))
        bound = BOUNDS[pairs][0][1]
        tally.check(f"R {pairs} zero offset returns the carrier phase", worst <= bound,
                    f"worst {worst:.2f} deg, bound {bound} deg")


def check_range_ends(tally, model):
    for pairs in (4, 5, 6):
        circle = foe_model.circle_size(pairs)
        report = []
        good = True
        for offset in (15.7, -15.8, 15.95, -15.95):
            signal = burst.Burst(0x3C4D5E6, burst.bins_to_hz(offset), (0.4, -2.2), AMPLITUDE)
            result = model.acquire(signal.taps_iq, 0x3C4D5E6, 0, 0, pairs)
            frequency, phase = errors(signal, result)
            inside = -128 * circle <= result.offset < 128 * circle
            good &= inside and abs(frequency) <= BOUNDS[pairs][0][0] and phase <= BOUNDS[pairs][0][1]
            report.append(f"{offset:+.2f}->{foe_model.frequency_bins(result.load_word):+.3f}")
        tally.check(f"R {pairs} ends of the capture range", good, "  ".join(report))


def check_stated_range(tally, model):
    for pairs, (low, high) in STATED_RANGE.items():
        worst = (0.0, None)
        for offset in np.arange(low, high + 0.001, 0.1):
            signal = burst.Burst(0x4D5E6F7, burst.bins_to_hz(offset), (0.4, -2.2), AMPLITUDE)
            result = model.acquire(signal.taps_iq, 0x4D5E6F7, 0, 0, pairs)
            frequency, _ = errors(signal, result)
            worst = max(worst, (abs(frequency), offset), key=lambda item: item[0])
        tally.check(f"R {pairs} accuracy over the stated range {low} to {high} bins",
                    worst[0] <= BOUNDS[pairs][0][0],
                    f"worst {worst[0]:.3f} bin at {worst[1]:+.1f}; the end hypotheses "
                    f"are never interpolated")


def check_full_scale(tally, model):
    # A product of +64 wrapped to 7 bits would turn a quarter of the symbols
    # against the rest and roughly halve M, which is why M must exceed 40,000.
    for pairs in PAIRS:
        signal = burst.Burst(0x5E6F708, 0.0, (0.0, 0.0), 40.0)
        inphase, quadrature = signal.taps_iq
        result = model.acquire(signal.taps_iq, 0x5E6F708, 0, 0, pairs)
        frequency, phase = errors(signal, result)
        corner = np.count_nonzero((inphase == -32) & (quadrature == -32))
        peak_word = result.accumulator[result.peak_index]
        good = (result.product_re.max() == 64 and corner > 0 and result.h0 == 0
                and peak_word[0, 0] > 0 and peak_word[1, 0] > 0 and result.peak > 40000
                and abs(frequency) <= BOUNDS[pairs][0][0] and phase <= BOUNDS[pairs][0][1])
        tally.check(f"R {pairs} clipped full-scale burst", good,
                    f"{corner} symbols at -32-32j, products up to {result.product_re.max()}, "
                    f"h0 {result.h0}, M {result.peak}, {phase:.2f} deg")


def check_saturation_bound(tally, model):
    """The rotated sums and accumulators cannot saturate for any tap.

    A product (I + jQ) conj(p) has magnitude at most 32 sqrt(2) sqrt(2) = 64,
    so |S| <= 192 x 64 and each weighted component rounds by at most 1/2.
    """
    for pairs in PAIRS:
        constants = model.constants(pairs)
        largest_segment = 192 * 64
        twiddle = max(math.hypot(c, s) for c, s in zip(constants["cosine"], constants["sine"]))
        rotated = [math.floor(((largest_segment * w / 256 + math.sqrt(0.5)) * twiddle + 1024) / 2048)
                   for w in constants["window"]]
        good = max(rotated) <= 2047 and sum(rotated) <= 32767
        tally.check(f"R {pairs} saturation of z and A is unreachable", good,
                    f"|z| <= {max(rotated)} of 2047, |A| <= {sum(rotated)} of 32767")


def check_clamp(tally, model):
    signal = burst.Burst(0x6F70819, 0.0, (0.9, -0.3), AMPLITUDE)
    inphase, quadrature = (np.zeros_like(v) for v in signal.taps_iq)
    inphase[120:128] = signal.taps_iq[0][120:128]
    quadrature[120:128] = signal.taps_iq[1][120:128]
    result = model.acquire((inphase, quadrature), 0x6F70819, 0, 0, 4)
    tally.check("R 4 flat spectrum clamps with den <= 0",
                result.clamp == 1 and result.den <= 0 and result.d == 0,
                f"num {result.num}  den {result.den}  d {result.d}  clamp {result.clamp}")

    signal = burst.Burst(0x6F70819, burst.bins_to_hz(2.5), (0.9, -0.3), AMPLITUDE)
    result = model.acquire(signal.taps_iq, 0x6F70819, 0, 0, 4)
    tally.check("R 4 half-bin offset clamps with |num| >= den",
                result.clamp == 1 and result.den > 0 and abs(result.d) == 128,
                f"num {result.num}  den {result.den}  d {result.d}  clamp {result.clamp}")


def check_pull_in(tally, fault):
    bound = math.pi if fault == "bound" else tracker.PHASE_BOUND
    runs = 100
    inside, _ = tracker.pull_in(tracker.PULL_IN, runs)
    tally.check(f"tracker pulls in from {math.degrees(tracker.PULL_IN):.0f} deg at 10 dB",
                bool(np.all(inside < bound)),
                f"worst {math.degrees(inside.max()):.2f} deg over {inside.size} tracks, "
                f"bound {math.degrees(bound):.1f} deg")

    # About half the seeds on the boundary itself settle on the neighbouring
    # point, so a quarter shows that the bound is the tracker's own edge.
    _, settled = tracker.pull_in(math.pi / 4, runs)
    slipped = int(np.count_nonzero(settled >= bound))
    tally.check("tracker slips from 45 deg at 10 dB", slipped >= settled.size // 4,
                f"{slipped} of {settled.size} tracks settle outside the bound")


def check_tracker(tally, model, fault):
    bound = math.pi if fault == "bound" else tracker.PHASE_BOUND
    for pairs in PAIRS:
        spread = tracker.capture_offsets(pairs, 48)
        rng = np.random.default_rng(0xE7 + pairs)
        halves = half_step_offsets(pairs, 0.2, 17)
        offsets = np.concatenate([spread, halves])
        carriers = ([tuple(rng.uniform(-math.pi, math.pi, 2)) for _ in spread]
                    + [(worst_carrier(pairs, x),) * 2 for x in halves])
        runs = tracker.run_bursts(pairs, offsets, SNR_DB, constants=model.constants(pairs),
                                  carrier_phases=carriers)
        seeded = runs["seeded"]
        start = runs["seeded_start"]
        tally.check(f"R {pairs} seeded tracker keeps its decision region",
                    bool(np.all(seeded < bound) and np.all(start < tracker.PULL_IN)),
                    f"worst {math.degrees(seeded.max()):.2f} deg, seed {math.degrees(start.max()):.2f} deg, "
                    f"over {len(offsets)} offsets {offsets.min():+.2f} to {offsets.max():+.2f} bins, "
                    f"4,096 symbols")
        # An unseeded tracker stays inside the bound only when the payload
        # starts within pi/4 of zero phase, about one run in four.
        unseeded = int(np.count_nonzero(runs["unseeded"] >= bound))
        quadrant = int(np.count_nonzero(runs["quadrant"] >= bound))
        tally.check(f"R {pairs} unseeded and wrong-quadrant trackers fail",
                    unseeded >= 0.5 * len(offsets) and quadrant == len(offsets),
                    f"outside the bound: unseeded {unseeded}, wrong quadrant {quadrant} "
                    f"of {len(offsets)}")


def check_cases(tally, model):
    listing = os.path.join(CASE_DIR, "list.txt")
    if not os.path.exists(listing):
        tally.check("testbench cases reproduce", False, f"{listing} missing")
        return
    names = []
    with open(listing) as handle:
        for line in handle:
            if not line.startswith("//") and line.strip():
                names.append(line.split()[1])
    mismatches = []
    for name in names:
        base = os.path.join(CASE_DIR, name)
        taps = foe_model.read_hex(base + ".tap.hex")
        seed, threshold, tag, word, h0, peak = foe_model.read_hex(base + ".exp.hex")
        result = model.acquire(taps, seed, threshold, tag, gen_cases.ROTATOR_PAIRS)
        if len(taps) != 256 or (result.load_word, result.h0 & 0x3F, result.peak) != (word, h0, peak):
            mismatches.append(name)
    tally.check("testbench cases reproduce", bool(names) and not mismatches,
                f"{len(names)} cases" + (f", mismatch: {' '.join(mismatches)}" if mismatches else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--runs", type=int, default=100,
                        help="random offsets per R and condition (2500 set the bounds)")
    parser.add_argument("--fault", choices=sorted(CONSTANT_FAULTS) + list(OTHER_FAULTS),
                        help="apply a deliberate error to show that the checks fail")
    arguments = parser.parse_args()

    model = Model(arguments.fault)
    tally = Tally()
    if arguments.fault:
        print(f"fault applied: {arguments.fault}")

    check_constants(tally, model)
    check_packing(tally, arguments.fault)
    check_bin_sweep(tally, model)
    check_random_offsets(tally, model, arguments.runs)
    check_half_steps(tally, model)
    check_odd_bins(tally, model)
    check_zero_offset(tally, model)
    check_range_ends(tally, model)
    check_stated_range(tally, model)
    check_full_scale(tally, model)
    check_saturation_bound(tally, model)
    check_clamp(tally, model)
    check_pull_in(tally, arguments.fault)
    check_tracker(tally, model, arguments.fault)
    check_cases(tally, model)

    if tally.names:
        print("failed: " + "; ".join(tally.names))
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
