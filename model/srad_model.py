"""Bit-exact reference model of Sedge-RAD, in plain integers."""
from dataclasses import dataclass, field

from gen_rom import ROOT, TWIDDLE

# msgA framing and grid
PREAMBLE_BEATS = 139
PAYLOAD_BEATS = 1344
MSGA_BEATS = PREAMBLE_BEATS + PAYLOAD_BEATS
SYMBOLS = 14
SUBCARRIERS = 96
PRBS = 8
ANTENNAS = 4
ROOTS = 4
MAX_PREAMBLES = 64
DMRS_PER_SYMBOL = 48

# transform
ZC_LENGTH = 139
BINS = 256
STAGES = 8

# CORDIC angles, atan(2^-i) in 2^-16 turn
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# association outcomes
EQUALIZED = 0
EQUALIZED_ON_RETRY = 1
FALLBACK = 2
NO_DETECTION = 3
NOT_IN_GRID = 4
FRAMING_ERROR = 5

OUTCOME_NAMES = {
    EQUALIZED: "equalized",
    EQUALIZED_ON_RETRY: "equalized on retry",
    FALLBACK: "fallback",
    NO_DETECTION: "no detection",
    NOT_IN_GRID: "not in grid",
    FRAMING_ERROR: "framing error",
}

REPORT_DETECTION = 1
REPORT_ASSOCIATION = 2


# arithmetic

def rne(x, n):
    """x / 2^n rounded to nearest, ties to even; a left shift for n <= 0."""
    if n <= 0:
        return x << -n
    quotient = x >> n
    remainder = x - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def usat(x, width):
    return max(0, min((1 << width) - 1, x))


def cmul(a, b, shift, conjugate=False):
    """a * b (or a * conj(b)), each part rounded by rne, no saturation."""
    ar, ai = a
    br, bi = b
    if conjugate:
        bi = -bi
    return rne(ar * br - ai * bi, shift), rne(ar * bi + ai * br, shift)


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


# configuration

@dataclass
class Config:
    ncs: int = 8
    threshold: int = 0x0A00
    roots: list = field(default_factory=lambda: [(0, 0)] * ROOTS)
    nppr_log2: int = 0
    ndmrs_log2: int = 0
    grid_occasion: int = 0
    dmrs_mask: int = 0x0004
    n_id: int = 0
    n_scid: int = 0
    slot: int = 0
    avg_scale: int = 5461
    quality: int = 0x0010

    def register_writes(self):
        """(byte address, data) of every configuration register, in address order."""
        writes = [(0x020, self.ncs), (0x024, self.threshold)]
        for r, (u_reg, v_reg) in enumerate(self.roots):
            writes.append((0x028 + 4 * r, u_reg | (v_reg << 8)))
        writes.append((0x038, self.nppr_log2 | (self.ndmrs_log2 << 4) | (self.grid_occasion << 8)))
        writes.append((0x03C, self.dmrs_mask))
        writes.append((0x040, self.n_id | (self.n_scid << 16) | (self.slot << 24)))
        writes.append((0x044, self.avg_scale))
        writes.append((0x048, self.quality))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        """Configuration after the given (byte address, data) writes to the reset values."""
        cfg = cls()
        for address, data in writes:
            if address == 0x020:
                cfg.ncs = data & 0xFF
            elif address == 0x024:
                cfg.threshold = data & 0xFFFF
            elif 0x028 <= address <= 0x034:
                cfg.roots = list(cfg.roots)
                cfg.roots[(address - 0x028) // 4] = (data & 0xFF, (data >> 8) & 0xFF)
            elif address == 0x038:
                cfg.nppr_log2 = data & 0x7
                cfg.ndmrs_log2 = (data >> 4) & 0x3
                cfg.grid_occasion = (data >> 8) & 0xF
            elif address == 0x03C:
                cfg.dmrs_mask = data & 0x3FFF
            elif address == 0x040:
                cfg.n_id = data & 0xFFFF
                cfg.n_scid = (data >> 16) & 1
                cfg.slot = (data >> 24) & 0xFF
            elif address == 0x044:
                cfg.avg_scale = data & 0xFFFF
            elif address == 0x048:
                cfg.quality = data & 0xFFFF
        return cfg

    def dmrs_symbols(self):
        return [l for l in range(SYMBOLS) if (self.dmrs_mask >> l) & 1]


def root_registers(u):
    """Register values (U, V) for the root sequence number u of TS 38.211, section 6.3.3.1."""
    inverse = pow(u, -1, ZC_LENGTH)
    half = pow(2, -1, ZC_LENGTH)
    return (-inverse) % ZC_LENGTH, ((inverse - 1) * half) % ZC_LENGTH


def avg_scale_for(dmrs_mask):
    count = bin(dmrs_mask & 0x3FFF).count("1")
    return round(65536 / (12 * count))


# preamble correlator

def root_reference(u_reg, v_reg):
    """X_r(m) for m = 0 to 138 from the index recurrence."""
    reference = []
    index = 0
    for m in range(ZC_LENGTH):
        reference.append(ROOT[index])
        index = (index + u_reg * (m + 1) + v_reg) % ZC_LENGTH
    return reference


def despread(samples, reference):
    """One antenna: d(m) = sat(rne(y conj(X), 15), 16)."""
    out = []
    for y, x in zip(samples, reference):
        real, imag = cmul(y, x, 15, conjugate=True)
        out.append((sat(real, 16), sat(imag, 16)))
    return out


def _stage_plan():
    plan = []
    for s in range(1, STAGES + 1):
        h = 1 << (s - 1)
        butterflies = []
        for b in range(BINS // 2):
            p = ((b >> (s - 1)) << s) | (b & (h - 1))
            butterflies.append((p, p + h, TWIDDLE[(b % h) * 128 // h]))
        plan.append(butterflies)
    return plan


STAGE_PLAN = _stage_plan()


def inverse_dft(despread_values):
    """256-point radix-2 DIT inverse DFT of one antenna, each stage halved."""
    x = [(0, 0)] * BINS
    for m, value in enumerate(despread_values):
        x[bitrev8(m)] = value
    for butterflies in STAGE_PLAN:
        for p, q, w in butterflies:
            tr, ti = cmul(x[q], w, 15)
            xr, xi = x[p]
            x[p] = (sat(rne(xr + tr, 1), 16), sat(rne(xi + ti, 1), 16))
            x[q] = (sat(rne(xr - tr, 1), 16), sat(rne(xi - ti, 1), 16))
    return x


def correlate_root(preamble, u_reg, v_reg):
    """Bins of one root, bins[antenna][b], from preamble[m][antenna]."""
    reference = root_reference(u_reg, v_reg)
    bins = []
    for a in range(ANTENNAS):
        d = despread([preamble[m][a] for m in range(ZC_LENGTH)], reference)
        bins.append(inverse_dft(d))
    return bins


# peak detector

@dataclass
class Detection:
    preamble: int
    root: int
    window: int
    bin: int
    ta: int
    phase: int
    power: int

    def report(self):
        return ((REPORT_DETECTION << 60) | (self.preamble << 54) | (self.root << 52) | (self.ta << 44)
                | (self.phase << 34) | self.power)


@dataclass
class RootResult:
    bins: list
    power: list
    total: int
    detections: list
    rejected: list


def bin_powers(bins):
    power = []
    for b in range(BINS):
        power.append(sum(bins[a][b][0] ** 2 + bins[a][b][1] ** 2 for a in range(ANTENNAS)))
    return power


def window_bins(ncs, v):
    """Bins of window v as (X_v(b), b), in increasing X_v."""
    start = (-v * ncs * 256) % (ZC_LENGTH * BINS)
    members = []
    for b in range(BINS):
        position = (ZC_LENGTH * b - start + 2 * ZC_LENGTH) % (ZC_LENGTH * BINS)
        if position < 256 * ncs:
            members.append((position, b))
    members.sort()
    return members


def cordic_phase(i, q):
    """Angle of (i, q), 1,024 to a turn."""
    x, y, z = i, q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    return ((z + 32) // 64) % 1024


def detect_root(cfg, root, bins, base):
    """Windows, rejection and threshold of one root; returns (power, total, detections, rejected)."""
    power = bin_powers(bins)
    total = sum(power)
    detections = []
    rejected = []
    for v in range(ZC_LENGTH // cfg.ncs):
        preamble = base + v
        if preamble >= MAX_PREAMBLES:
            break
        members = window_bins(cfg.ncs, v)
        position, peak = members[0]
        for candidate_position, b in members[1:]:
            if power[b] > power[peak]:
                position, peak = candidate_position, b
        peak_power = power[peak]
        above = peak_power * 65536 > cfg.threshold * total
        if peak == members[0][1] and power[(peak - 1) % BINS] > peak_power:
            rejected.append((preamble, "first", above))
            continue
        if peak == members[-1][1] and power[(peak + 1) % BINS] > peak_power:
            rejected.append((preamble, "last", above))
            continue
        if not above:
            continue
        ta = max(0, (2 * position - 417) // 278)
        phase = cordic_phase(*bins[0][peak])
        detections.append(Detection(preamble, root, v, peak, ta, phase, peak_power))
    return power, total, detections, rejected


def run_correlator(cfg, preamble, roots=range(ROOTS)):
    """Every root in turn; preamble[m][antenna] is (I, Q)."""
    results = []
    base = 0
    for r in range(ROOTS):
        if r in roots:
            bins = correlate_root(preamble, *cfg.roots[r])
            power, total, detections, rejected = detect_root(cfg, r, bins, base)
            results.append(RootResult(bins, power, total, detections, rejected))
        else:
            results.append(None)
        base += ZC_LENGTH // cfg.ncs
    return results


def strongest_two(detections):
    return sorted(detections, key=lambda d: (-d.power, d.preamble))[:2]


# association

def resource_of(cfg, preamble):
    """(PUSCH occasion, DMRS port) of a preamble number."""
    resource = preamble >> cfg.nppr_log2
    return resource >> cfg.ndmrs_log2, resource % (1 << cfg.ndmrs_log2)


# DMRS estimator

def gold_sequence(c_init, length):
    """c(0) to c(length - 1) of TS 38.211, section 5.2.1."""
    offset = 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(offset + length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + offset] ^ x2[n + offset] for n in range(length)]


def gold_init(cfg, symbol):
    n_id = cfg.n_id
    return ((1 << 17) * (14 * cfg.slot + symbol + 1) * (2 * n_id + 1) + 2 * n_id + cfg.n_scid) % (1 << 31)


def dmrs_reference(cfg, symbol):
    """Unscaled QPSK q(m), m = 0 to 47, of one DMRS symbol."""
    c = gold_sequence(gold_init(cfg, symbol), 2 * DMRS_PER_SYMBOL)
    return [(1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]) for m in range(DMRS_PER_SYMBOL)]


def reciprocal(value):
    """(mant, e) with 1 / value = mant * 2^(-31 - e)."""
    exponent = value.bit_length() - 16
    normalized = value >> exponent if exponent >= 0 else value << -exponent
    return min(65535, (1 << 31) // normalized), exponent


@dataclass
class Estimate:
    port: int
    ta: int
    h: list
    sig: list
    noi: list
    noise_total: int
    signal_total: int
    sigma2: int
    passed: bool
    mant: list
    exponent: list
    weight: list


def estimate(cfg, payload, port, ta):
    """Channel, noise and reciprocals per PRB from the DMRS of one port; payload[g][antenna] is (I, Q)."""
    group = port >> 1
    sums = [[[0, 0] for _ in range(ANTENNAS)] for _ in range(PRBS)]
    energy = [[0] * ANTENNAS for _ in range(PRBS)]
    for symbol in cfg.dmrs_symbols():
        reference = dmrs_reference(cfg, symbol)
        for m in range(DMRS_PER_SYMBOL):
            k = 2 * m + group
            j = m // 6
            cover = -1 if (port & 1) and (m & 1) else 1
            twiddle = TWIDDLE[(ta * k) % BINS]
            for a in range(ANTENNAS):
                z = cmul(payload[SUBCARRIERS * symbol + k][a], reference[m], 0, conjugate=True)
                zr = cmul(z, twiddle, 15)
                sums[j][a][0] += cover * zr[0]
                sums[j][a][1] += cover * zr[1]
                energy[j][a] += zr[0] ** 2 + zr[1] ** 2

    h, sig, noi = [], [], []
    for j in range(PRBS):
        h_prb = [(sat(rne(sums[j][a][0] * cfg.avg_scale, 16), 16), sat(rne(sums[j][a][1] * cfg.avg_scale, 16), 16))
                 for a in range(ANTENNAS)]
        signal = sum(hr * hr + hi * hi for hr, hi in h_prb)
        spread = sum(rne(energy[j][a] * cfg.avg_scale, 17) for a in range(ANTENNAS))
        h.append(h_prb)
        sig.append(signal)
        noi.append(max(0, spread - signal))

    noise_total = sum(noi)
    signal_total = sum(sig)
    sigma2 = noise_total >> 3
    passed = 16 * signal_total > cfg.quality * noise_total

    mant, exponent, weight = [], [], []
    for j in range(PRBS):
        m_j, e_j = reciprocal(max(1, sig[j] + sigma2))
        mant.append(m_j)
        exponent.append(e_j)
        weight.append(min(255, (sig[j] * m_j) >> (23 + e_j)))
    return Estimate(port, ta, h, sig, noi, noise_total, signal_total, sigma2, passed, mant, exponent, weight)


# MMSE combiner

def combine(cfg, payload, channel):
    """(weight, I, Q) of every data RE in grid order."""
    dmrs = set(cfg.dmrs_symbols())
    out = []
    for symbol in range(SYMBOLS):
        if symbol in dmrs:
            continue
        for k in range(SUBCARRIERS):
            j = k // 12
            y = payload[SUBCARRIERS * symbol + k]
            ur = ui = 0
            for a in range(ANTENNAS):
                pr, pi = cmul(y[a], channel.h[j][a], 15, conjugate=True)
                ur += pr
                ui += pi
            wr, wi = TWIDDLE[(channel.ta * k) % BINS]
            gr, gi = rne(wr * channel.mant[j], 15), rne(wi * channel.mant[j], 15)
            shift = 4 + channel.exponent[j]
            sr = sat(rne(ur * gr - ui * gi, shift), 16)
            si = sat(rne(ur * gi + ui * gr, shift), 16)
            out.append((channel.weight[j], sr, si))
    return out


# whole msgA

@dataclass
class MsgaResult:
    outcome: int = NO_DETECTION
    roots: list = field(default_factory=list)
    detections: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    estimates: list = field(default_factory=list)
    taken: Detection = None
    symbols: list = field(default_factory=list)
    reports: list = field(default_factory=list)

    def symbol_words(self):
        return [symbol_word(s, i == len(self.symbols) - 1) for i, s in enumerate(self.symbols)]

    def association_report(self, cfg):
        preamble = port = occasion = 0
        if self.taken is not None:
            preamble = self.taken.preamble
            occasion, port = resource_of(cfg, preamble)
        passed = noise = 0
        if self.estimates:
            passed = int(self.estimates[-1].passed)
            noise = usat(self.estimates[-1].noise_total, 42)
        return ((REPORT_ASSOCIATION << 60) | (self.outcome << 57) | (preamble << 51) | (port << 49)
                | ((occasion & 0xF) << 45) | (passed << 44) | (len(self.estimates) << 42) | noise)


def symbol_word(symbol, last):
    weight, real, imag = symbol
    return (int(last) << 40) | (weight << 32) | ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def beat_word(samples, last):
    word = int(last) << 128
    for a, (real, imag) in enumerate(samples):
        word |= (((real & 0xFFFF) << 16) | (imag & 0xFFFF)) << (32 * a)
    return word


def beat_of_word(word):
    """(samples, last) from a sample word with sample_last in bit 128."""
    samples = []
    for a in range(ANTENNAS):
        lane = (word >> (32 * a)) & 0xFFFFFFFF
        samples.append((signed16(lane >> 16), signed16(lane & 0xFFFF)))
    return tuple(samples), bool((word >> 128) & 1)


def signed16(bits):
    """Two's complement value of a 16-bit field."""
    return bits - 0x10000 if bits & 0x8000 else bits


def process_msga(cfg, beats):
    """beats: list of (samples, last), samples being four (I, Q); sample_last only on the final beat."""
    if not beats or not beats[-1][1] or any(last for _, last in beats[:-1]):
        raise ValueError("sample_last must mark exactly the final beat")
    result = MsgaResult()
    framing_error = len(beats) != MSGA_BEATS

    # correlator runs once the preamble is complete
    if len(beats) >= PREAMBLE_BEATS:
        preamble = [beats[m][0] for m in range(PREAMBLE_BEATS)]
        result.roots = run_correlator(cfg, preamble)
        for root in result.roots:
            result.detections.extend(root.detections)
        result.reports = [d.report() for d in result.detections]
        result.candidates = strongest_two(result.detections)

    if framing_error:
        result.outcome = FRAMING_ERROR
    elif not result.candidates:
        result.outcome = NO_DETECTION
    else:
        payload = [beats[PREAMBLE_BEATS + g][0] for g in range(PAYLOAD_BEATS)]
        first = result.candidates[0]
        result.taken = first
        if resource_of(cfg, first.preamble)[0] != cfg.grid_occasion:
            result.outcome = NOT_IN_GRID
        else:
            trials = [first]
            if len(result.candidates) > 1 and resource_of(cfg, result.candidates[1].preamble)[0] == cfg.grid_occasion:
                trials.append(result.candidates[1])
            result.outcome = FALLBACK
            for attempt, candidate in enumerate(trials):
                result.taken = candidate
                channel = estimate(cfg, payload, resource_of(cfg, candidate.preamble)[1], candidate.ta)
                result.estimates.append(channel)
                if channel.passed:
                    result.outcome = EQUALIZED if attempt == 0 else EQUALIZED_ON_RETRY
                    result.symbols = combine(cfg, payload, channel)
                    break

    result.reports.append(result.association_report(cfg))
    return result
