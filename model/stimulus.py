"""Floating-point msgA stimulus: PRACH preambles and PUSCH payloads for four antennas."""
from dataclasses import dataclass

import numpy as np

ZC_LENGTH = 139
SYMBOLS = 14
SUBCARRIERS = 96
ANTENNAS = 4
FULL_SCALE = 32767


def zadoff_chu(u):
    """x_u(n) of TS 38.211, section 6.3.3.1, short preamble."""
    n = np.arange(ZC_LENGTH)
    return np.exp(-1j * np.pi * u * n * (n + 1) / ZC_LENGTH)


def preamble_spectrum(u, v, ncs, tau):
    """139 subcarriers of x_u,v delayed by tau samples, unit magnitude."""
    shifted = np.roll(zadoff_chu(u), -v * ncs)
    spectrum = np.fft.fft(shifted) / np.sqrt(ZC_LENGTH)
    m = np.arange(ZC_LENGTH)
    return spectrum * np.exp(-2j * np.pi * m * tau / ZC_LENGTH)


def gold_bits(c_init, length):
    """Gold sequence of TS 38.211, section 5.2.1, with Nc = 1600."""
    total = 1600 + length
    x1 = np.zeros(total + 31, dtype=np.int64)
    x2 = np.zeros(total + 31, dtype=np.int64)
    x1[0] = 1
    x2[:31] = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return (x1[1600:total] + x2[1600:total]) % 2


def dmrs_symbols(cfg, symbol):
    """QPSK DMRS of TS 38.211, section 6.4.1.1.1, unscaled (components +-1)."""
    c_init = ((1 << 17) * (14 * cfg.slot + symbol + 1) * (2 * cfg.n_id + 1) + 2 * cfg.n_id + cfg.n_scid) % (1 << 31)
    c = gold_bits(c_init, 96)
    return (1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])


def random_gains(rng, low=0.5, high=1.0):
    """Per-antenna gains with random phases, normalized to a mean power of 0.5625."""
    gains = rng.uniform(low, high, ANTENNAS) * np.exp(2j * np.pi * rng.uniform(0, 1, ANTENNAS))
    return gains * np.sqrt(0.5625 * ANTENNAS / np.sum(np.abs(gains) ** 2))


@dataclass
class Preamble:
    u: int
    v: int
    ncs: int
    tau: float
    amplitude: float
    gains: np.ndarray


def preamble_part(preambles, noise, rng):
    """Received preamble subcarriers, shape (139, 4)."""
    y = np.zeros((ZC_LENGTH, ANTENNAS), dtype=complex)
    for p in preambles:
        y += p.amplitude * np.outer(preamble_spectrum(p.u, p.v, p.ncs, p.tau), p.gains)
    return y + noise * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))


def payload_part(cfg, port, gains, tau, amplitude, noise, rng, with_dmrs=True, with_data=True, data_gain=1.0):
    """Received payload grid (1344, 4) and the transmitted data symbols (None where DMRS). data_gain scales the
    data REs against the DMRS, one factor or one per symbol."""
    dmrs = [l for l in range(SYMBOLS) if (cfg.dmrs_mask >> l) & 1]
    sent = np.zeros((SYMBOLS, SUBCARRIERS), dtype=complex)
    data = np.zeros((SYMBOLS, SUBCARRIERS), dtype=complex)
    for l in range(SYMBOLS):
        if l in dmrs:
            if with_dmrs:
                q = dmrs_symbols(cfg, l)
                m = np.arange(48)
                cover = np.where(((port & 1) & (m & 1)) == 1, -1, 1)
                sent[l, 2 * m + (port >> 1)] = cover * q
        else:
            symbols = (1 - 2 * rng.integers(0, 2, SUBCARRIERS)) + 1j * (1 - 2 * rng.integers(0, 2, SUBCARRIERS))
            data[l] = symbols
            if with_data:
                sent[l] = np.broadcast_to(data_gain, SYMBOLS)[l] * symbols
    k = np.arange(SUBCARRIERS)
    ramp = np.exp(-2j * np.pi * k * tau / ZC_LENGTH)
    y = amplitude * (sent * ramp[None, :])[:, :, None] * gains[None, None, :]
    y = y.reshape(SYMBOLS * SUBCARRIERS, ANTENNAS)
    y = y + noise * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
    return y, data


def quantize(y, clip=False):
    """Rounds to 16-bit I and Q; refuses anything that would clip unless clip asks for saturation."""
    real = np.rint(y.real).astype(np.int64)
    imag = np.rint(y.imag).astype(np.int64)
    peak = max(np.abs(real).max(), np.abs(imag).max())
    if clip:
        real = np.clip(real, -FULL_SCALE - 1, FULL_SCALE)
        imag = np.clip(imag, -FULL_SCALE - 1, FULL_SCALE)
    elif peak > FULL_SCALE:
        raise ValueError(f"stimulus clips: {peak}")
    return [tuple((int(real[i, a]), int(imag[i, a])) for a in range(ANTENNAS)) for i in range(y.shape[0])]


def beats_of(preamble_samples, payload_samples):
    """Well-framed msgA beats from quantized parts."""
    samples = list(preamble_samples) + list(payload_samples)
    return [(s, i == len(samples) - 1) for i, s in enumerate(samples)]
