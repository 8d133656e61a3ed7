# ============================================================================
# burst.py : preamble and payload signal generator
# ============================================================================

import math

import numpy as np

import foe_model

SYMBOL_RATE = 27e9
BIN_HZ      = SYMBOL_RATE / foe_model.PREAMBLE_SYMBOLS


def bins_to_hz(bins):
    return bins * BIN_HZ


def wrap_angle(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


def preamble_points(seed):
    """Known preamble symbols (1-2a) + j(1-2q) as a (6144, 2) array."""
    sign_a, sign_q = foe_model.preamble_signs(seed)
    points = sign_a + 1j * sign_q
    return points.reshape(foe_model.PREAMBLE_SYMBOLS, foe_model.POLARIZATIONS)


def quantize(samples):
    """Round to nearest (halves up) and clip I and Q to -32..31."""
    inphase = np.clip(np.floor(samples.real + 0.5), -32, 31).astype(np.int64)
    quadrature = np.clip(np.floor(samples.imag + 0.5), -32, 31).astype(np.int64)
    return inphase, quadrature


class Burst:
    """One burst on one port: preamble taps, payload samples and the truth.

    offset_hz is the carrier frequency offset, phases the carrier phase of X
    and Y at preamble symbol 0, amplitude the magnitude of I and Q of a
    symbol before rotation, snr_db the symbol energy over the complex noise
    power per polarization (None for no noise) and linewidth_hz the combined
    laser linewidth of a Wiener phase noise (0 for none).
    """

    def __init__(self, seed, offset_hz, phases=(0.0, 0.0), amplitude=16.0,
                 snr_db=None, noise_seed=1, payload_symbols=0, linewidth_hz=0.0):
        self.seed = seed
        self.offset_hz = offset_hz
        self.phases = tuple(phases)
        self.amplitude = amplitude
        self.snr_db = snr_db
        rng = np.random.default_rng(noise_seed)

        # transmitted symbols
        total = foe_model.PREAMBLE_SYMBOLS + payload_symbols
        symbols = np.empty((total, foe_model.POLARIZATIONS), dtype=complex)
        symbols[:foe_model.PREAMBLE_SYMBOLS] = preamble_points(seed)
        if payload_symbols:
            bits = rng.integers(0, 2, size=(payload_symbols, foe_model.POLARIZATIONS, 2))
            symbols[foe_model.PREAMBLE_SYMBOLS:] = (1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])
        self.symbols = symbols

        # carrier, one symbol longer so that the payload phase is defined
        n = np.arange(total + 1)[:, None]
        carrier = 2 * math.pi * offset_hz * n / SYMBOL_RATE + np.array(self.phases)[None, :]
        if linewidth_hz > 0:
            step = math.sqrt(2 * math.pi * linewidth_hz / SYMBOL_RATE)
            walk = np.cumsum(rng.normal(0.0, step, size=(total + 1, foe_model.POLARIZATIONS)), axis=0)
            carrier = carrier + walk - walk[foe_model.PREAMBLE_SYMBOLS]
        self.carrier = carrier

        # channel
        samples = amplitude * symbols * np.exp(1j * carrier[:total])
        if snr_db is not None:
            noise_power = 2 * amplitude ** 2 / 10 ** (snr_db / 10)
            scale = math.sqrt(noise_power / 2)
            samples = samples + scale * (rng.normal(size=samples.shape)
                                         + 1j * rng.normal(size=samples.shape))
        inphase, quadrature = quantize(samples)
        self.inphase = inphase
        self.quadrature = quadrature

    @property
    def taps_iq(self):
        shape = (foe_model.PREAMBLE_WORDS, foe_model.SYMBOLS_PER_WORD, foe_model.POLARIZATIONS)
        count = foe_model.PREAMBLE_SYMBOLS
        return self.inphase[:count].reshape(shape), self.quadrature[:count].reshape(shape)

    def taps(self):
        return foe_model.pack_taps(*self.taps_iq)

    def payload(self):
        """Quantized payload samples as complex (symbols, 2)."""
        count = foe_model.PREAMBLE_SYMBOLS
        return self.inphase[count:] + 1j * self.quadrature[count:]

    @property
    def offset_bins(self):
        return self.offset_hz / BIN_HZ

    def payload_phase(self):
        """True carrier phase of X and Y at the first payload symbol."""
        count = foe_model.PREAMBLE_SYMBOLS
        return tuple(wrap_angle(self.carrier[count, pol]) for pol in range(foe_model.POLARIZATIONS))
