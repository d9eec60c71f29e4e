"""Self-checks of the reference model against floating point and the standard's definitions."""
import math
import pathlib
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import srad_model as model  # noqa: E402
import stimulus  # noqa: E402

N = model.ZC_LENGTH


def time_domain_preamble(u, v, ncs, tau):
    """139 subcarriers of x_u,v(n) = x_u((n + v Ncs) mod 139), delayed by tau samples."""
    n = np.arange(N)
    x = np.exp(-1j * np.pi * u * n * (n + 1) / N)
    shifted = x[(n + v * ncs) % N]
    return np.fft.fft(shifted) / np.sqrt(N) * np.exp(-2j * np.pi * n * tau / N)


# rounding

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2),
    (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
    (1 << 14, 15, 0), (3 << 14, 15, 2),
    (7, 0, 7), (3, -2, 12), (-3, -2, -12),
])
def test_rne_ties_to_even(value, shift, expected):
    assert model.rne(value, shift) == expected


def test_saturation():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(-32768, 16) == -32768
    assert model.usat(-1, 42) == 0
    assert model.usat(1 << 42, 42) == (1 << 42) - 1


# correlator

@pytest.mark.parametrize("u", [1, 2, 25, 60, 70, 113, 137, 138])
def test_root_reference_is_dft_of_time_sequence(u):
    u_reg, v_reg = model.root_registers(u)
    reference = np.array([complex(*t) for t in model.root_reference(u_reg, v_reg)]) / 32768
    n = np.arange(N)
    spectrum = np.fft.fft(np.exp(-1j * np.pi * u * n * (n + 1) / N))
    ratio = spectrum / reference
    assert abs(abs(ratio[0]) - math.sqrt(N)) < 1e-3
    assert np.max(np.abs(ratio - ratio[0])) < 2e-4 * abs(ratio[0])


def test_root_recurrence_matches_closed_form():
    for u_reg, v_reg in [(138, 0), (69, 104), (1, 138), (50, 44)]:
        closed = [model.ROOT[(u_reg * m * (m + 1) // 2 + v_reg * m) % N] for m in range(N)]
        assert model.root_reference(u_reg, v_reg) == closed


def test_inverse_dft_matches_numpy():
    rng = np.random.default_rng(7)
    d = rng.integers(-8000, 8000, (N, 2))
    bins = model.inverse_dft([(int(i), int(q)) for i, q in d])
    exact = np.fft.ifft(d[:, 0] + 1j * d[:, 1], model.BINS)
    error = np.array([complex(*b) for b in bins]) - exact
    assert np.max(np.abs(error.real)) <= 3 and np.max(np.abs(error.imag)) <= 3


def top_delay(ncs):
    """A delay whose peak lies 0.75 bins below the top of its window."""
    return (ncs * 256 / N - 2 - 0.75) * N / 256


@pytest.mark.parametrize("ncs", [8, 13])
@pytest.mark.parametrize("which", ["first", "second", "last"])
@pytest.mark.parametrize("at_top", [False, True])
def test_preamble_detected_with_timing_advance(ncs, which, at_top):
    v = {"first": 0, "second": 1, "last": N // ncs - 1}[which]
    tau = top_delay(ncs) if at_top else 0.0
    u = 25
    rng = np.random.default_rng(v + 100 * ncs)
    gains = np.array([0.8, 0.6j, -0.7, 0.5 - 0.5j])
    y = 6000 * np.outer(time_domain_preamble(u, v, ncs, tau), gains)
    y += 30 * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
    preamble = stimulus.quantize(y)

    cfg = model.Config(ncs=ncs, roots=[model.root_registers(u)] * model.ROOTS)
    root = model.run_correlator(cfg, preamble, roots=[0])[0]
    assert [d.preamble for d in root.detections] == [v]
    assert abs(root.detections[0].ta - tau * 256 / N) <= 1.0


def test_cordic_phase_matches_atan2():
    rng = np.random.default_rng(3)
    points = [(0, 0), (32767, 0), (-32768, 0), (0, 32767), (0, -32768), (-32768, -32768)]
    points += [tuple(int(x) for x in rng.integers(-32768, 32768, 2)) for _ in range(500)]
    for i, q in points:
        if i == 0 and q == 0:
            continue
        exact = (math.atan2(q, i) / (2 * math.pi) * 1024) % 1024
        error = (model.cordic_phase(i, q) - exact + 512) % 1024 - 512
        assert abs(error) <= 1.0, (i, q)


# estimator and combiner

def test_gold_sequence_matches_stimulus():
    for c_init in (0, 1, 0x12345678 & 0x7FFFFFFF, (1 << 31) - 1):
        assert model.gold_sequence(c_init, 96) == [int(b) for b in stimulus.gold_bits(c_init, 96)]


@pytest.mark.parametrize("port, ta, mask", [(0, 0, 0x0004), (3, 7, 0x0804), (1, 20, 0x0001)])
def test_noiseless_single_antenna_recovers_qpsk(port, ta, mask):
    cfg = model.Config(dmrs_mask=mask, n_id=321, n_scid=port & 1, slot=5)
    cfg.avg_scale = model.avg_scale_for(mask)
    rng = np.random.default_rng(port)
    gains = np.array([0.9 * np.exp(0.7j), 0, 0, 0])
    payload, data = stimulus.payload_part(cfg, port, gains, ta * N / 256, 4000, 0.0, rng)
    grid = stimulus.quantize(payload)

    est = model.estimate(cfg, grid, port, ta)
    assert est.passed
    symbols = model.combine(cfg, grid, est)
    sent = np.array([x for l in range(model.SYMBOLS) if l not in cfg.dmrs_symbols() for x in data[l]])
    received = np.array([complex(i, q) for _, i, q in symbols]) / 4096
    assert len(received) == len(sent)
    assert np.max(np.abs(received - sent)) < 0.05


def test_reciprocal():
    for value in (1, 2, 3, 1000, 32768, 65535, 65536, 123456789, (1 << 36) - 1):
        mant, exponent = model.reciprocal(value)
        assert -15 <= exponent <= 20
        assert abs(mant * 2.0 ** (-31 - exponent) * value - 1) < 2 ** -14


# committed cases

CASES = ["basic", "workload", "outcomes", "windows", "ncs13", "framing"]


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("name", CASES)
def test_committed_case_matches_model(name):
    folder = REPOSITORY / "tests" / "cases" / name
    counts = read_hex(folder / "counts.hex")
    writes = read_hex(folder / "config.hex")[:counts[0]]
    cfg = model.Config.from_register_writes([(w >> 32, w & 0xFFFFFFFF) for w in writes])
    assert sorted(w >> 32 for w in writes) == list(range(0x020, 0x04C, 4))
    beats = [model.beat_of_word(w) for w in read_hex(folder / "samples.hex")[:counts[1]]]
    symbols = read_hex(folder / "symbols.hex")[:counts[2]]
    reports = read_hex(folder / "reports.hex")[:counts[3]]
    table = read_hex(folder / "msga.hex")[:counts[4]]
    assert len(table) == counts[4]

    for row in table:
        first_beat, beat_count, first_symbol, symbol_count, first_report, report_count = (
            (row >> (16 * (5 - i))) & 0xFFFF for i in range(6))
        result = model.process_msga(cfg, beats[first_beat:first_beat + beat_count])
        assert result.symbol_words() == symbols[first_symbol:first_symbol + symbol_count]
        assert result.reports == reports[first_report:first_report + report_count]
