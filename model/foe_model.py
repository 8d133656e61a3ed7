#!/usr/bin/env python3
# ============================================================================
# foe_model.py : bit-exact reference model of the acquisition engine
# ============================================================================

import argparse
import functools
import math
import os
import sys
from dataclasses import dataclass

# Limit numpy to two threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

# ============================================================================
# Fixed sizes
# ============================================================================

PREAMBLE_WORDS    = 256
SYMBOLS_PER_WORD  = 24
POLARIZATIONS     = 2
SEGMENTS          = 32
WORDS_PER_SEGMENT = 8
PREAMBLE_SYMBOLS  = PREAMBLE_WORDS * SYMBOLS_PER_WORD
TAP_BITS          = 576
SEED_BITS         = 31
CORDIC_STEPS      = 14
TURN_16           = 1 << 16


def circle_size(rotator_pairs):
    return max(32, 8 * rotator_pairs)


def hypothesis_count(rotator_pairs):
    return 8 * rotator_pairs


def hypotheses(rotator_pairs):
    return np.arange(-4 * rotator_pairs, 4 * rotator_pairs, dtype=np.int64)


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


# ============================================================================
# Constants from their formulas
# ============================================================================

def round_half_up(value):
    return math.floor(value + 0.5)


def window_table():
    return [round_half_up(256 * math.sin(math.pi * (k + 0.5) / 32) ** 2)
            for k in range(SEGMENTS)]


def cosine_table(circle):
    return [round_half_up(256 * math.cos(2 * math.pi * m / circle))
            for m in range(circle)]


def sine_table(circle):
    return [round_half_up(256 * math.sin(2 * math.pi * m / circle))
            for m in range(circle)]


def log_table():
    return [round_half_up(256 * math.log2(1 + f / 64)) for f in range(64)]


# The text prints AT without a formula. Rounded arctangents in 2^-16 turn
# reproduce the printed list, which is asserted below.
def arctangent_table():
    return [round_half_up(TURN_16 * math.atan(2.0 ** -i) / (2 * math.pi))
            for i in range(CORDIC_STEPS)]


def frequency_scale(circle):
    return round_half_up(2 ** 32 / (192 * circle))


def extrapolation_scale(circle):
    return round_half_up(TURN_16 * 6048.5 / (192 * circle))


def offset_phase_scale(circle):
    return round_half_up(TURN_16 * 15.5 / circle)


# ============================================================================
# Printed tables at R = 4
# ============================================================================

PRINTED_WINDOW = [
    1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255,
    255, 250, 241, 227, 209, 188, 165, 141, 115, 91, 68, 47, 29, 15, 6, 1]

PRINTED_COSINE_32 = [
    256, 251, 237, 213, 181, 142, 98, 50, 0, -50, -98, -142, -181, -213, -237,
    -251, -256, -251, -237, -213, -181, -142, -98, -50, 0, 50, 98, 142, 181,
    213, 237, 251]

PRINTED_LOG = [
    0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78, 82, 87, 92,
    96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146, 150, 154,
    157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203, 207,
    210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253]

PRINTED_ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
                      5, 3, 1]

PRINTED_KF = 699051
PRINTED_KA = 64517
PRINTED_KB = 31744


@functools.lru_cache(maxsize=8)
def _constants(rotator_pairs):
    circle = circle_size(rotator_pairs)
    return {
        "window":      tuple(window_table()),
        "cosine":      tuple(cosine_table(circle)),
        "sine":        tuple(sine_table(circle)),
        "log":         tuple(log_table()),
        "arctangent":  tuple(arctangent_table()),
        "kf":          frequency_scale(circle),
        "ka":          extrapolation_scale(circle),
        "kb":          offset_phase_scale(circle),
    }


def constants_for(rotator_pairs):
    """Every constant of the arithmetic at one R, as a new dictionary."""
    return dict(_constants(rotator_pairs))


def printed_table_errors(constants):
    """Names of the R = 4 constants that differ from the printed ones."""
    errors = []
    if list(constants["window"]) != PRINTED_WINDOW:
        errors.append("window")
    if list(constants["cosine"]) != PRINTED_COSINE_32:
        errors.append("C")
    if any(constants["sine"][m] != PRINTED_COSINE_32[(m + 24) % 32] for m in range(32)):
        errors.append("D")
    if list(constants["log"]) != PRINTED_LOG:
        errors.append("LT")
    if list(constants["arctangent"]) != PRINTED_ARCTANGENT:
        errors.append("AT")
    for name, printed in (("kf", PRINTED_KF), ("ka", PRINTED_KA), ("kb", PRINTED_KB)):
        if constants[name] != printed:
            errors.append(name.upper())
    return errors


_startup_errors = printed_table_errors(constants_for(4))
assert not _startup_errors, f"constants differ from the text: {_startup_errors}"


# ============================================================================
# Tap packing
# ============================================================================

def pack_word(inphase, quadrature):
    """Pack one word from (24, 2) arrays of I and Q into a 576-bit integer."""
    word = 0
    for symbol in range(SYMBOLS_PER_WORD):
        for pol in range(POLARIZATIONS):
            base = 24 * symbol + 12 * pol
            word |= (int(inphase[symbol, pol]) & 0x3F) << base
            word |= (int(quadrature[symbol, pol]) & 0x3F) << (base + 6)
    return word


def pack_taps(inphase, quadrature):
    return [pack_word(inphase[c], quadrature[c]) for c in range(len(inphase))]


def unpack_taps(taps):
    """Return I and Q as (words, 24, 2) int64 arrays from 576-bit words."""
    raw = b"".join(int(word).to_bytes(TAP_BITS // 8, "little") for word in taps)
    bits = np.unpackbits(np.frombuffer(raw, dtype=np.uint8), bitorder="little")
    fields = bits.reshape(len(taps), SYMBOLS_PER_WORD, POLARIZATIONS, 2, 6)
    weights = np.array([1, 2, 4, 8, 16, -32], dtype=np.int64)
    values = (fields.astype(np.int64) * weights).sum(axis=-1)
    return values[..., 0], values[..., 1]


# ============================================================================
# Preamble bits
# ============================================================================

# Blocks of 28 bits are computed at once, since b[n] depends only on bits at
# least 28 places back.
@functools.lru_cache(maxsize=64)
def _preamble_bits(seed, count):
    bits = np.zeros(count + 28, dtype=np.int64)
    bits[:SEED_BITS] = [(seed >> n) & 1 for n in range(SEED_BITS)]
    for start in range(SEED_BITS, count, 28):
        bits[start:start + 28] = bits[start - 31:start - 3] ^ bits[start - 28:start]
    bits = bits[:count]
    bits.flags.writeable = False
    return bits


def preamble_bits(seed, count=96 * PREAMBLE_WORDS):
    return _preamble_bits(int(seed), int(count))


def preamble_signs(seed, words=PREAMBLE_WORDS):
    """Return (1-2a) and (1-2q) as (words, 24, 2) arrays."""
    bits = preamble_bits(seed, 96 * words).reshape(words, SYMBOLS_PER_WORD,
                                                   POLARIZATIONS, 2)
    return 1 - 2 * bits[..., 0], 1 - 2 * bits[..., 1]


# ============================================================================
# Acquisition
# ============================================================================

@dataclass
class Acquisition:
    rotator_pairs: int
    seed: int
    threshold: int
    tag: int
    product_re: np.ndarray = None
    product_im: np.ndarray = None
    partial: np.ndarray = None
    segment: np.ndarray = None
    weighted: np.ndarray = None
    rotated: np.ndarray = None
    accumulator: np.ndarray = None
    rotated_saturations: int = 0
    accumulator_saturations: int = 0
    magnitude: np.ndarray = None
    peak_index: int = 0
    h0: int = 0
    peak: int = 0
    power: tuple = ()
    logarithm: tuple = ()
    num: int = 0
    den: int = 0
    d: int = 0
    clamp: int = 0
    offset_unwrapped: int = 0
    offset: int = 0
    wrapped: int = 0
    frequency: int = 0
    theta: tuple = ()
    phi: tuple = ()
    phase_field: tuple = ()
    low: int = 0
    load_word: int = 0


def approximate_magnitude(a, b):
    a = np.abs(a)
    b = np.abs(b)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def log_power(power, table):
    if power <= 0:
        return 0
    exponent = power.bit_length() - 1
    fraction = ((power << 6) >> exponent) - 64
    return 256 * exponent + table[fraction]


def cordic_angle(inphase, quadrature, table):
    if inphase < 0:
        x, y, z = -inphase, -quadrature, 32768
    else:
        x, y, z = inphase, quadrature, 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
    return z % TURN_16


def interpolate(num, den):
    if den <= 0:
        return 0, 1
    if abs(num) >= den:
        return (128 if num > 0 else -128), 1
    magnitude = (abs(num) * 128) // den
    return (magnitude if num > 0 else -magnitude), 0


def despread(inphase, quadrature, seed):
    sign_a, sign_q = preamble_signs(seed, len(inphase))
    product_re = sign_a * inphase + sign_q * quadrature
    product_im = sign_a * quadrature - sign_q * inphase
    return product_re, product_im


def segment_sums(product_re, product_im):
    partial = np.stack([product_re.sum(axis=1), product_im.sum(axis=1)], axis=-1)
    segment = partial.reshape(SEGMENTS, WORDS_PER_SEGMENT, POLARIZATIONS, 2).sum(axis=1)
    return partial, segment


def twiddles(rotator_pairs, constants):
    """Return C and D as (hypotheses, 32) arrays for angle -2 pi h k / N."""
    circle = len(constants["cosine"])
    cosine = np.array(constants["cosine"], dtype=np.int64)
    sine = np.array(constants["sine"], dtype=np.int64)
    index = (-np.outer(hypotheses(rotator_pairs), np.arange(SEGMENTS))) % circle
    return cosine[index], sine[index]


def acquire(taps, seed, threshold, tag, rotator_pairs=4, constants=None):
    """Run the acquisition arithmetic on 256 tap words.

    taps is a list of 576-bit integers, or a pair (I, Q) of (256, 24, 2)
    arrays. The returned Acquisition holds the load word, the record fields
    and every intermediate stage. constants defaults to constants_for(R).
    """
    rotator_pairs = int(rotator_pairs)
    assert 2 <= rotator_pairs <= 6
    constants = constants or constants_for(rotator_pairs)
    circle = circle_size(rotator_pairs)
    count = hypothesis_count(rotator_pairs)
    result = Acquisition(rotator_pairs, seed, threshold, tag)

    # despread
    if isinstance(taps, tuple):
        inphase, quadrature = (np.asarray(v, dtype=np.int64) for v in taps)
    else:
        inphase, quadrature = unpack_taps(taps)
    assert inphase.shape == (PREAMBLE_WORDS, SYMBOLS_PER_WORD, POLARIZATIONS)
    assert inphase.min() >= -32 and inphase.max() <= 31
    assert quadrature.min() >= -32 and quadrature.max() <= 31
    product_re, product_im = despread(inphase, quadrature, seed)
    result.product_re, result.product_im = product_re, product_im

    # partial and segment sums, index [k, pol, re/im]
    partial, segment = segment_sums(product_re, product_im)
    result.partial, result.segment = partial, segment

    # window
    window = np.array(constants["window"], dtype=np.int64)
    weighted = (segment * window[:, None, None] + 128) >> 8
    result.weighted = weighted

    # rotation, index [h, k, pol, re/im]
    cosine, sine = twiddles(rotator_pairs, constants)
    cosine = cosine[:, :, None]
    sine = sine[:, :, None]
    v_re = weighted[None, :, :, 0]
    v_im = weighted[None, :, :, 1]
    rotated_re = (v_re * cosine - v_im * sine + 1024) >> 11
    rotated_im = (v_re * sine + v_im * cosine + 1024) >> 11
    rotated = np.stack([rotated_re, rotated_im], axis=-1)
    result.rotated_saturations = int(np.count_nonzero(rotated != sat(rotated, 12)))
    rotated = sat(rotated, 12)
    result.rotated = rotated

    # accumulation, index [h, pol, re/im]
    accumulator = rotated[:, 0].copy()
    saturations = 0
    for k in range(1, SEGMENTS):
        total = accumulator + rotated[:, k]
        accumulator = sat(total, 16)
        saturations += int(np.count_nonzero(total != accumulator))
    result.accumulator = accumulator
    result.accumulator_saturations = saturations

    # peak search
    magnitude = (approximate_magnitude(accumulator[:, 0, 0], accumulator[:, 0, 1])
                 + approximate_magnitude(accumulator[:, 1, 0], accumulator[:, 1, 1]))
    result.magnitude = magnitude
    peak_index = int(np.argmax(magnitude))
    result.peak_index = peak_index
    result.h0 = peak_index - 4 * rotator_pairs
    result.peak = int(magnitude[peak_index])

    # refine
    power = [int(sum(int(v) ** 2 for v in accumulator[i].ravel())) for i in range(count)]
    if rotator_pairs >= 4:
        below = power[(peak_index - 1) % count]
        above = power[(peak_index + 1) % count]
    else:
        below = power[peak_index - 1] if peak_index > 0 else None
        above = power[peak_index + 1] if peak_index < count - 1 else None
        below = above if below is None else below
        above = below if above is None else above
    result.power = (power[peak_index], below, above)
    log_peak, log_below, log_above = (log_power(p, constants["log"]) for p in result.power)
    result.logarithm = (log_peak, log_below, log_above)
    result.num = log_above - log_below
    result.den = 2 * log_peak - log_below - log_above
    result.d, result.clamp = interpolate(result.num, result.den)

    # offset and wrap
    offset = 256 * result.h0 + result.d
    result.offset_unwrapped = offset
    if rotator_pairs >= 4 and offset < -128 * circle:
        offset += 256 * circle
        result.wrapped = 1
    result.offset = offset
    result.frequency = ((offset * constants["kf"] + (1 << 15)) >> 16) & 0x3FFFF

    # phase
    extrapolation = (offset * constants["ka"] - result.d * constants["kb"] + 128) >> 8
    theta, phi, fields = [], [], []
    for pol in range(POLARIZATIONS):
        angle = cordic_angle(int(accumulator[peak_index, pol, 0]),
                             int(accumulator[peak_index, pol, 1]),
                             constants["arctangent"])
        theta.append(angle)
        phi.append((angle + extrapolation) % TURN_16)
        fields.append(((phi[-1] + 8) >> 4) % 4096)
    result.theta, result.phi, result.phase_field = tuple(theta), tuple(phi), tuple(fields)

    # load word
    result.low = int(result.peak < threshold)
    result.load_word = (result.frequency
                        | fields[0] << 18
                        | fields[1] << 30
                        | (tag & 0xF) << 42
                        | result.low << 46
                        | result.clamp << 47)
    return result


# ============================================================================
# Load word fields
# ============================================================================

def split_load_word(word):
    frequency = word & 0x3FFFF
    if frequency & 0x20000:
        frequency -= 1 << 18
    return {
        "frequency": frequency,
        "phase_x":   (word >> 18) & 0xFFF,
        "phase_y":   (word >> 30) & 0xFFF,
        "tag":       (word >> 42) & 0xF,
        "low":       (word >> 46) & 1,
        "clamp":     (word >> 47) & 1,
    }


BIN_UNITS = 2 ** 24 / PREAMBLE_SYMBOLS


def frequency_bins(word):
    """Frequency field of a load word in bins (27 GBd / 6144)."""
    return split_load_word(word)["frequency"] / BIN_UNITS


def phase_radians(word):
    fields = split_load_word(word)
    return tuple(2 * math.pi * fields[name] / 4096 for name in ("phase_x", "phase_y"))


# ============================================================================
# Floating-point estimate
# ============================================================================

def ideal_estimate(taps, seed, rotator_pairs=4):
    """Same algorithm without rounding: exact Hann window, exact twiddles,
    exact log2 and atan2. Returns (frequency in bins, (phase X, phase Y) in
    radians at the first payload symbol)."""
    circle = circle_size(rotator_pairs)
    count = hypothesis_count(rotator_pairs)
    if isinstance(taps, tuple):
        inphase, quadrature = (np.asarray(v, dtype=np.int64) for v in taps)
    else:
        inphase, quadrature = unpack_taps(taps)
    product_re, product_im = despread(inphase, quadrature, seed)
    _, segment = segment_sums(product_re, product_im)
    k = np.arange(SEGMENTS)
    hann = np.sin(np.pi * (k + 0.5) / 32) ** 2
    weighted = (segment[..., 0] + 1j * segment[..., 1]) * hann[:, None]
    steps = hypotheses(rotator_pairs)
    rotation = np.exp(-2j * np.pi * np.outer(steps, k) / circle)
    words = rotation @ weighted
    power = (np.abs(words) ** 2).sum(axis=1)
    peak = int(np.argmax(power))
    if rotator_pairs >= 4:
        below, above = power[(peak - 1) % count], power[(peak + 1) % count]
    else:
        below = power[peak - 1] if peak > 0 else power[peak + 1]
        above = power[peak + 1] if peak < count - 1 else power[peak - 1]
    tiny = 1e-300
    log_peak, log_below, log_above = (math.log2(max(p, tiny)) for p in (power[peak], below, above))
    den = 2 * log_peak - log_below - log_above
    delta = 0.0 if den <= 0 else float(np.clip((log_above - log_below) / (2 * den), -0.5, 0.5))
    steps_offset = steps[peak] + delta
    if rotator_pairs >= 4 and steps_offset < -circle / 2:
        steps_offset += circle
    bins = steps_offset * 32 / circle
    turns_per_symbol = steps_offset / (192 * circle)
    phases = []
    for pol in range(POLARIZATIONS):
        theta = np.angle(words[peak, pol])
        phi = theta + 2 * np.pi * (6048.5 * turns_per_symbol - delta * 15.5 / circle)
        phases.append(float(np.angle(np.exp(1j * phi))))
    return bins, tuple(phases)


# ============================================================================
# Stage dump
# ============================================================================

def write_stages(result, stream):
    """Write every stage in decimal, one value per line with its indices."""
    pairs = result.rotator_pairs
    names = ("X", "Y")
    parts = ("re", "im")
    print(f"# R {pairs} seed 0x{result.seed:08x} threshold {result.threshold} tag {result.tag}",
          file=stream)
    for c in range(PREAMBLE_WORDS):
        for pol in range(POLARIZATIONS):
            for part in range(2):
                print(f"partial c={c} {names[pol]} {parts[part]} {result.partial[c, pol, part]}",
                      file=stream)
    for k in range(SEGMENTS):
        for pol in range(POLARIZATIONS):
            for part in range(2):
                print(f"segment k={k} {names[pol]} {parts[part]} {result.segment[k, pol, part]}",
                      file=stream)
                print(f"weighted k={k} {names[pol]} {parts[part]} {result.weighted[k, pol, part]}",
                      file=stream)
    for i, h in enumerate(hypotheses(pairs)):
        for k in range(SEGMENTS):
            for pol in range(POLARIZATIONS):
                for part in range(2):
                    print(f"rotated h={h} k={k} {names[pol]} {parts[part]} "
                          f"{result.rotated[i, k, pol, part]}", file=stream)
    for i, h in enumerate(hypotheses(pairs)):
        values = " ".join(str(v) for v in result.accumulator[i].ravel())
        print(f"accumulator h={h} XI XQ YI YQ {values} M {result.magnitude[i]}", file=stream)
    print(f"peak h0 {result.h0} M {result.peak}", file=stream)
    print(f"power P0 P- P+ {' '.join(str(p) for p in result.power)}", file=stream)
    print(f"log L0 L- L+ {' '.join(str(v) for v in result.logarithm)}", file=stream)
    print(f"num {result.num} den {result.den} d {result.d} clamp {result.clamp}", file=stream)
    print(f"F {result.offset} unwrapped {result.offset_unwrapped} wrapped {result.wrapped}",
          file=stream)
    print(f"frequency 0x{result.frequency:05x}", file=stream)
    print(f"theta X {result.theta[0]} Y {result.theta[1]}", file=stream)
    print(f"phi X {result.phi[0]} Y {result.phi[1]}", file=stream)
    print(f"phase field X 0x{result.phase_field[0]:03x} Y 0x{result.phase_field[1]:03x}",
          file=stream)
    print(f"low {result.low} load word 0x{result.load_word:012x}", file=stream)


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="Run one case through the model.")
    parser.add_argument("case", help="case name or path without .tap.hex")
    parser.add_argument("--pairs", type=int, default=4)
    parser.add_argument("--stages", help="write every stage to this file")
    arguments = parser.parse_args()

    base = arguments.case
    if not os.path.exists(base + ".tap.hex"):
        base = os.path.join(os.path.dirname(__file__), "..", "tests", "cases", arguments.case)
    taps = read_hex(base + ".tap.hex")
    seed, threshold, tag, expected, expected_h0, expected_peak = read_hex(base + ".exp.hex")
    result = acquire(taps, seed, threshold, tag, arguments.pairs)
    h0_field = result.h0 & 0x3F
    print(f"load word 0x{result.load_word:012x} expected 0x{expected:012x}")
    print(f"h0 {result.h0} M {result.peak} clamp {result.clamp} low {result.low}")
    if arguments.stages:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.stages)), exist_ok=True)
        with open(arguments.stages, "w") as stream:
            write_stages(result, stream)
    same = (result.load_word, h0_field, result.peak) == (expected, expected_h0, expected_peak)
    print("match" if same else "MISMATCH")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
