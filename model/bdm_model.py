# ============================================================================
# bdm_model.py    Bit-exact model of the partition datapath
# ============================================================================

import math

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PREAMBLE_CHIPS = 512
CODE_PERIOD    = 2047
GOLD1_TAPS     = (0, 2)           # x^11 + x^2 + 1
GOLD2_TAPS     = (0, 2, 5, 8)     # x^11 + x^8 + x^5 + x^2 + 1
GOLD1_INIT     = 0x7FF

PHASE_BITS     = 24
THETA_BITS     = 16
ADDR_BITS      = 10
SINE_AMPLITUDE = 127

CORR_LATENCY   = 6                # pairs from a symbol's last pair to its phase correction
FREQ_LATENCY   = 7                # pairs from a symbol's last pair to its frequency correction
SLIP_LATENCY   = 12               # pairs from a symbol's last pair to its half-chip slip

SYM_SAT        = 127
LLR_SAT        = 31
CORDIC_STEPS   = 14
CORDIC_BITS    = 14

ACQ   = 0
DEMOD = 1

ACQ_THRESHOLD = 64                # pilot amplitude below which the acquisition is lost
ACQ_LOST_LAG  = 0xF               # lag code reported for a lost acquisition

MASK24 = (1 << 24) - 1
MASK16 = (1 << 16) - 1

SINE_TABLE = [int(math.floor(SINE_AMPLITUDE * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5))
              for i in range(256)]

ATAN_TABLE = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5))
              for i in range(CORDIC_STEPS)]


# ----------------------------------------------------------------------------
# Descriptor and settings
# ----------------------------------------------------------------------------

class Descriptor:

    def __init__(self, seed: int, sf_code: int, length: int, freq: int):
        if not 0 <= sf_code <= 4:
            raise ValueError("sf_code must be 0 to 4")
        if length % 256 or not 768 <= length <= 2048:
            raise ValueError("length must be a multiple of 256 from 768 to 2048")
        self.seed = seed & 0x7FF
        self.sf_code = sf_code
        self.length = length
        self.freq = freq & MASK24

    @property
    def sf(self):
        return 16 << self.sf_code

    @property
    def sf_log2(self):
        return 4 + self.sf_code

    @property
    def n_pilots(self):
        return PREAMBLE_CHIPS // self.sf

    @property
    def n_symbols(self):
        return self.length // self.sf

    def word(self):
        return (self.seed | (self.sf_code << 11) | (self.length << 14) | (self.freq << 26))

    def __repr__(self):
        return "Descriptor(seed=%d, sf_code=%d, length=%d, freq=0x%06x)" % (
            self.seed, self.sf_code, self.length, self.freq)


class Settings:

    def __init__(self, costas_kp=2, costas_ki=6, dll_gain=3, llr_shift=0):
        for value in (costas_kp, costas_ki, dll_gain, llr_shift):
            if not 0 <= value <= 15:
                raise ValueError("settings are 4-bit values")
        self.costas_kp = costas_kp
        self.costas_ki = costas_ki
        self.dll_gain = dll_gain
        self.llr_shift = llr_shift

    def __repr__(self):
        return "Settings(costas_kp=%d, costas_ki=%d, dll_gain=%d, llr_shift=%d)" % (
            self.costas_kp, self.costas_ki, self.dll_gain, self.llr_shift)


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, limit):
    return max(-limit, min(limit, value))


def bit_length(value):
    return abs(value).bit_length()


def sign(value):
    return 1 if value >= 0 else -1


# ----------------------------------------------------------------------------
# Gold code
# ----------------------------------------------------------------------------

_code_cache = {}


def _m_sequence(taps, state):
    bits = []
    for _ in range(CODE_PERIOD):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 10)
    return bits


def gold_code(seed):
    """Chip bits of one code period, 0 for +1 and 1 for -1."""
    seed &= 0x7FF
    if seed not in _code_cache:
        first = _m_sequence(GOLD1_TAPS, GOLD1_INIT)
        second = _m_sequence(GOLD2_TAPS, seed)
        _code_cache[seed] = [a ^ b for a, b in zip(first, second)]
    return _code_cache[seed]


def code_chip(code, index):
    return 1 - 2 * code[index % CODE_PERIOD]


# ----------------------------------------------------------------------------
# NCO lookup, derotator, CORDIC
# ----------------------------------------------------------------------------

def lookup_address(phase, theta):
    return ((phase >> (PHASE_BITS - ADDR_BITS)) + (theta >> (THETA_BITS - ADDR_BITS))) & 0x3FF


def sine_cosine(address):
    quadrant = address >> 8
    index = address & 0xFF
    direct = SINE_TABLE[index]
    mirror = SINE_TABLE[255 - index]
    if quadrant == 0:
        return mirror, direct
    if quadrant == 1:
        return -direct, mirror
    if quadrant == 2:
        return -mirror, -direct
    return direct, -mirror


def derotate(sample, cosine, sine):
    x_i, x_q = sample
    z_i = (x_i * cosine + x_q * sine + 64) >> 7
    z_q = (x_q * cosine - x_i * sine + 64) >> 7
    return z_i, z_q


def normalize_vector(x, y):
    shift = max(bit_length(x), bit_length(y)) - CORDIC_BITS
    if shift > 0:
        return x >> shift, y >> shift
    return x << -shift, y << -shift


def cordic_angle(x, y):
    """Angle of (x, y) in units of 2^-16 cycle, 0 to 65535."""
    x, y = normalize_vector(x, y)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + ATAN_TABLE[step]
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - ATAN_TABLE[step]
    return angle & MASK16


# ----------------------------------------------------------------------------
# Sample words
# ----------------------------------------------------------------------------

def unpack_words(words):
    samples = []
    for word in words:
        for k in range(8):
            field = (word >> (16 * k)) & 0xFFFF
            samples.append((signed(field, 8), signed(field >> 8, 8)))
    return samples


def pack_words(samples):
    words = []
    for base in range(0, len(samples), 8):
        word = 0
        for k in range(8):
            i, q = samples[base + k]
            word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * k)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Burst generator
# ----------------------------------------------------------------------------

def make_burst(desc, offset_halfchips, phase_rad, residual_freq_word, amplitude,
               noise_rms, rng_seed, n_lags=8):
    if not 0 <= offset_halfchips < n_lags:
        raise ValueError("offset_halfchips must lie in 0 .. n_lags-1")
    rng = np.random.default_rng(rng_seed)
    length = desc.length
    sf = desc.sf
    code = gold_code(desc.seed)

    bits = []
    symbols = []
    for n in range(desc.n_symbols):
        if n < desc.n_pilots:
            pair = (0, 0)
        else:
            pair = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
        bits.extend(pair)
        symbols.append(complex(1 - 2 * pair[0], 1 - 2 * pair[1]))

    freq = signed(desc.freq, 24) + residual_freq_word
    n_samples = 2 * length
    noise = rng.normal(0.0, noise_rms, size=(n_samples, 2)) if noise_rms > 0 else np.zeros((n_samples, 2))
    samples = []
    for t in range(n_samples):
        halfchip = t + offset_halfchips
        if halfchip < 2 * length:
            chip = halfchip // 2
            value = amplitude * symbols[chip // sf] * code_chip(code, chip)
            value *= complex(math.cos(phase_rad + 2 * math.pi * freq * t / 2 ** 24),
                             math.sin(phase_rad + 2 * math.pi * freq * t / 2 ** 24))
        else:
            value = 0j
        i = int(math.floor(value.real + noise[t][0] + 0.5))
        q = int(math.floor(value.imag + noise[t][1] + 0.5))
        samples.append((max(-128, min(127, i)), max(-128, min(127, q))))
    return pack_words(samples), bits


# ----------------------------------------------------------------------------
# Despreader
# ----------------------------------------------------------------------------

def prompt_lag(n_lags):
    return 2 * (n_lags // 4)


def switch_symbol(desc):
    # The seeds are ready 43 cycles into the demodulation pass, so the
    # switch waits for the first symbol that starts 64 chips in.
    return max(1, 64 // desc.sf)


def normalize_symbol(total, desc):
    return (clamp(total[0] >> (desc.sf_log2 + 1), SYM_SAT),
            clamp(total[1] >> (desc.sf_log2 + 1), SYM_SAT))


class LagArray:

    def __init__(self, n_lags, desc):
        self.n_lags = n_lags
        self.sf = desc.sf
        self.code = gold_code(desc.seed)
        self.acc = [[0, 0] for _ in range(n_lags)]

    def step(self, pair_index, z0, z1):
        """Adds one derotated pair; returns the symbol sums dumped at this pair."""
        dumps = []
        for lag in range(self.n_lags):
            half = lag >> 1
            odd = lag & 1
            chip = pair_index + half
            g0 = code_chip(self.code, chip)
            g1 = code_chip(self.code, chip + odd)
            acc = self.acc[lag]
            if chip % self.sf == self.sf - 1:
                if odd:
                    total = (acc[0] + g0 * z0[0], acc[1] + g0 * z0[1])
                    self.acc[lag] = [g1 * z1[0], g1 * z1[1]]
                else:
                    total = (acc[0] + g0 * (z0[0] + z1[0]), acc[1] + g0 * (z0[1] + z1[1]))
                    self.acc[lag] = [0, 0]
                dumps.append((lag, chip // self.sf, total))
            else:
                acc[0] += g0 * z0[0] + g1 * z1[0]
                acc[1] += g0 * z0[1] + g1 * z1[1]
        return dumps


class _Trace:

    def __init__(self, stream):
        self.stream = stream

    def line(self, *fields):
        if self.stream is not None:
            self.stream.write(" ".join(str(f) for f in fields) + "\n")


def _fetch(samples, index):
    if 0 <= index < len(samples):
        return samples[index]
    return (0, 0)


def _nco_pair(phase, freq, theta):
    address0 = lookup_address(phase, theta)
    address1 = lookup_address((phase + freq) & MASK24, theta)
    return address0, address1, sine_cosine(address0), sine_cosine(address1)


def acquire(desc, samples, n_lags, trace):
    """Acquisition pass over the preamble: lag decision, amplitude and seeds."""
    array = LagArray(n_lags, desc)
    freq = desc.freq
    phase = 0
    symbols = [dict() for _ in range(n_lags)]

    for pair in range(PREAMBLE_CHIPS):
        x0 = _fetch(samples, 2 * pair)
        x1 = _fetch(samples, 2 * pair + 1)
        address0, address1, (c0, s0), (c1, s1) = _nco_pair(phase, freq, 0)
        z0 = derotate(x0, c0, s0)
        z1 = derotate(x1, c1, s1)
        trace.line("C", ACQ, pair, 0, x0[0], x0[1], x1[0], x1[1], phase, freq, 0,
                   address0, address1, c0, s0, c1, s1, z0[0], z0[1], z1[0], z1[1], freq, 0)
        for lag, n, total in array.step(pair, z0, z1):
            if n < desc.n_pilots:
                symbols[lag][n] = normalize_symbol(total, desc)
                trace.line("L", ACQ, pair, lag, n, total[0], total[1],
                           symbols[lag][n][0], symbols[lag][n][1])
        phase = (phase + 2 * freq) & MASK24

    # lag decision and amplitude
    energy = []
    for lag in range(n_lags):
        energy.append(sum(abs(v[0]) + abs(v[1]) for v in symbols[lag].values()))
    best = 0
    for lag in range(1, n_lags):
        if energy[lag] > energy[best]:
            best = lag
    amplitude = energy[best] >> (9 - desc.sf_log2)
    norm_shift = max(bit_length(amplitude) - 6, 0)

    # pilot products of every lag
    product_re = 0
    product_im = 0
    for lag in range(n_lags):
        for n in range(1, desc.n_pilots):
            a_i, a_q = symbols[lag][n]
            b_i, b_q = symbols[lag][n - 1]
            product_re += a_i * b_i + a_q * b_q
            product_im += a_q * b_i - a_i * b_q

    # frequency and phase seeds
    freq_angle = signed(cordic_angle(product_re, product_im), 16)
    freq_seed = ((freq_angle << 8) >> (desc.sf_log2 + 1)) & MASK24
    ref_symbol = switch_symbol(desc)
    ref = symbols[best][ref_symbol]
    ref_angle = cordic_angle(ref[0], ref[1])
    shift = prompt_lag(n_lags) - best
    seed_signed = signed(freq_seed, 24)
    phase_seed = ((ref_angle << 8) - (1 << 21)
                  - ((seed_signed << desc.sf_log2) - (seed_signed >> 1))
                  + shift * signed(desc.freq, 24)) & MASK24
    theta_seed = phase_seed >> 8

    result = {
        "lag": best,
        "energy": energy,
        "amplitude": amplitude,
        "norm_shift": norm_shift,
        "product": (product_re, product_im),
        "freq_angle": freq_angle & MASK16,
        "freq_seed": freq_seed,
        "ref_angle": ref_angle,
        "theta_seed": theta_seed,
        "shift": shift,
    }
    trace.line("A", best, amplitude, norm_shift, product_re, product_im, freq_angle & MASK16,
               freq_seed, ref_angle, theta_seed, shift, " ".join(str(e) for e in energy))
    return result


def demodulate_pass(desc, samples, settings, n_lags, acq, trace):
    """Demodulation pass over the whole burst; returns the LLRs."""
    sf = desc.sf
    n_pairs = desc.length
    prompt = prompt_lag(n_lags)
    first_symbol = switch_symbol(desc)
    switch_pair = first_symbol * sf - prompt // 2

    array = LagArray(n_lags, desc)
    phase = 0
    base = desc.freq
    integral = 0
    freq = base
    theta = 0
    theta_reg = 0
    align = 0
    dll_acc = 0
    theta_events = {}
    freq_events = {}
    slip_events = {}
    early = {}
    prompt_sums = {}
    llrs = [0] * (2 * desc.n_symbols)

    for pair in range(n_pairs):
        # control changes that take effect at this pair
        slip = 0
        if pair == switch_pair:
            align = acq["shift"]
            base = (desc.freq + acq["freq_seed"]) & MASK24
            freq = (base + integral) & MASK24
            theta = acq["theta_seed"]
            theta_reg = theta
        if pair in theta_events:
            theta = theta_events.pop(pair)
        if pair in freq_events:
            freq = freq_events.pop(pair)
        if pair in slip_events:
            slip = slip_events.pop(pair)
            align += slip
        if pair > 0:
            phase = (phase + (2 + slip) * previous_freq) & MASK24
        previous_freq = freq

        x0 = _fetch(samples, 2 * pair + align)
        x1 = _fetch(samples, 2 * pair + 1 + align)
        address0, address1, (c0, s0), (c1, s1) = _nco_pair(phase, freq, theta)
        z0 = derotate(x0, c0, s0)
        z1 = derotate(x1, c1, s1)
        trace.line("C", DEMOD, pair, align, x0[0], x0[1], x1[0], x1[1], phase, freq, theta,
                   address0, address1, c0, s0, c1, s1, z0[0], z0[1], z1[0], z1[1], base,
                   (freq - base) & MASK24)

        for lag, n, total in array.step(pair, z0, z1):
            if lag not in (prompt - 1, prompt, prompt + 1) or n >= desc.n_symbols:
                continue
            value = normalize_symbol(total, desc)
            trace.line("L", DEMOD, pair, lag, n, total[0], total[1], value[0], value[1])
            if lag == prompt + 1:
                early[n] = value
            elif lag == prompt:
                prompt_sums[n] = value
                if n < first_symbol:
                    continue

                # demapper
                y_i = value[0] >> acq["norm_shift"]
                y_q = value[1] >> acq["norm_shift"]
                llr_i = clamp(y_i >> settings.llr_shift, LLR_SAT)
                llr_q = clamp(y_q >> settings.llr_shift, LLR_SAT)
                llrs[2 * n] = llr_i
                llrs[2 * n + 1] = llr_q

                # Costas discriminator and loop filter
                if n < desc.n_pilots:
                    error = y_q - y_i
                else:
                    error = sign(y_i) * y_q - sign(y_q) * y_i
                theta_reg = (theta_reg + ((error << 9) >> settings.costas_kp)) & MASK16
                step = (error << 17) >> (settings.costas_ki + desc.sf_log2 + 1)
                integral = (integral + step) & MASK24
                theta_events[pair + CORR_LATENCY] = theta_reg
                freq_events[pair + FREQ_LATENCY] = (base + integral) & MASK24
                trace.line("S", n, value[0], value[1], y_i, y_q, llr_i, llr_q, error, theta_reg,
                           integral, pair + CORR_LATENCY)
            else:
                if n < first_symbol or n not in early:
                    continue

                # early-late discriminator and half-chip slips
                e_i, e_q = early[n]
                discriminator = abs(e_i) + abs(e_q) - abs(value[0]) - abs(value[1])
                dll_acc += discriminator >> settings.dll_gain
                threshold = acq["amplitude"]
                slip_now = 0
                if dll_acc > threshold:
                    slip_now = -1
                elif dll_acc < -threshold:
                    slip_now = 1
                if slip_now:
                    dll_acc = 0
                    slip_events[pair - 1 + SLIP_LATENCY] = slip_now
                trace.line("D", n, e_i, e_q, value[0], value[1], discriminator, dll_acc, slip_now,
                           pair - 1 + SLIP_LATENCY)
    return llrs


# ----------------------------------------------------------------------------
# Public API
# ----------------------------------------------------------------------------

def demodulate(desc, words, settings=Settings(), n_lags=8, trace_stream=None):
    if len(words) != desc.length // 4:
        raise ValueError("a burst is length/4 words")
    trace = _Trace(trace_stream)
    trace.line("H", desc.sf, desc.length, n_lags, prompt_lag(n_lags), switch_symbol(desc),
               switch_symbol(desc) * desc.sf - prompt_lag(n_lags) // 2, desc.n_pilots,
               settings.costas_kp, settings.costas_ki, settings.dll_gain, settings.llr_shift)
    samples = unpack_words(words)
    acq = acquire(desc, samples, n_lags, trace)
    llrs = demodulate_pass(desc, samples, settings, n_lags, acq, trace)
    return status_word(acq), llrs


def status_word(acq):
    # The demodulation keeps the chosen lag; only the reported lag field
    # carries the marker of a lost acquisition.
    lag = acq["lag"]
    if acq["amplitude"] < ACQ_THRESHOLD:
        lag = ACQ_LOST_LAG
    return ((acq["amplitude"] & 0xFF) << 4) | (lag & 0xF)


def acquisition(desc, words, n_lags=8):
    """Lag decision, amplitude and seeds of the acquisition pass alone."""
    if len(words) != desc.length // 4:
        raise ValueError("a burst is length/4 words")
    return acquire(desc, unpack_words(words), n_lags, _Trace(None))


def soft_output_words(status, llrs):
    words = [status & 0xFFF]
    for base in range(0, len(llrs), 5):
        word = 0
        for j, llr in enumerate(llrs[base:base + 5]):
            word |= (llr & 0x3F) << (6 * j)
        words.append(word)
    return words


def dump_trace(desc, words, settings, path, n_lags=8):
    with open(path, "w") as stream:
        stream.write("# %r %r n_lags=%d\n" % (desc, settings, n_lags))
        status, llrs = demodulate(desc, words, settings, n_lags, trace_stream=stream)
        stream.write("R %d %s\n" % (status, " ".join(str(v) for v in llrs)))
    return status, llrs
