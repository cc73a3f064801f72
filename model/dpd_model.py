# ============================================================================
# dpd_model.py : bit-exact reference model of the DPD block
# ============================================================================

import math
from dataclasses import dataclass, field

# ============================================================================
# Formats and constants
# ============================================================================

NUM_TAPS_DEFAULT = 6
TAP_SLOTS        = 8
LAGS             = 3
BANKS            = 2
TABLE_DEPTH      = 64
ADDRESS_MAX      = 63

PHASE_MASK       = (1 << 24) - 1
PAIR_MODULO      = 1 << 16
OBS_MODULO       = 1 << 18
WORD_MASK        = (1 << 32) - 1

INTERP_COEFS = (
    (0, 128, 0, 0),
    (-9, 111, 29, -3),
    (-8, 72, 72, -8),
    (-3, 29, 111, -9),
)
DECIMATION_TAPS = (1, 2, 3, 4, 3, 2, 1)

# Largest magnitudes, reached by alternating extremes (phase 2 of the
# interpolator has coefficient magnitudes summing to 160) and a 45 degree
# rotation.
BOUNDS = {
    "interpolator":  40960,
    "rotator":       57926,
    "square":        102410,
    "im3":           90524,
}

# Signed widths of the datapath words (the envelope is unsigned)
WIDTHS = {
    "interpolator":  17,
    "rotator":       17,
    "composite":     18,
    "envelope":      35,
    "gain":          18,
    "square":        18,
    "im3":           18,
    "accumulator":   40,
    "obs_rotator":   17,
}


# ============================================================================
# Integer primitives
# ============================================================================

def rnd(value, shift):
    """Divide by 2^shift, round to nearest, ties away from zero."""
    half = 1 << (shift - 1)
    if value < 0:
        return -((-value + half) >> shift)
    return (value + half) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(word, width):
    word &= (1 << width) - 1
    if word >> (width - 1):
        return word - (1 << width)
    return word


def pack(sample):
    real, imag = sample
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def unpack(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def complex_multiply(left, right):
    a, b = left
    c, d = right
    return (a * c - b * d, a * d + b * c)


def complex_round(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


# ============================================================================
# Quarter-wave sine table
# ============================================================================

def quarter_table():
    table = []
    for index in range(65):
        value = 16384.0 * math.sin(2.0 * math.pi * index / 256.0)
        table.append(int(math.copysign(math.floor(abs(value) + 0.5), value)))
    return tuple(table)


QUARTER = quarter_table()


def sinv(phase, table=QUARTER):
    quadrant = (phase >> 6) & 3
    offset = phase & 63
    if quadrant == 0:
        return table[offset]
    if quadrant == 1:
        return table[64 - offset]
    if quadrant == 2:
        return -table[offset]
    return -table[64 - offset]


def cosv(phase, table=QUARTER):
    return sinv((phase + 64) & 255, table)


# ============================================================================
# Datapath stages
# ============================================================================

def interpolation_sum(history, phase):
    """history = (s(m-3), s(m-2), s(m-1), s(m)), each an (I, Q) pair."""
    coefs = INTERP_COEFS[phase]
    real = sum(c * s[0] for c, s in zip(coefs, history))
    imag = sum(c * s[1] for c, s in zip(coefs, history))
    return (real, imag)


def interpolate(history, phase):
    return complex_round(interpolation_sum(history, phase), 7)


def rotation_product(sample, accumulator):
    index = (accumulator >> 16) & 255
    return complex_multiply(sample, (cosv(index), sinv(index)))


def rotate(sample, accumulator):
    return complex_round(rotation_product(sample, accumulator), 14)


def derotation_product(sample, accumulator):
    index = (accumulator >> 16) & 255
    return complex_multiply(sample, (cosv(index), -sinv(index)))


def derotate(sample, accumulator):
    return complex_round(derotation_product(sample, accumulator), 14)


def envelope(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def envelope_address(sample, shift):
    return min(ADDRESS_MAX, envelope(sample) >> shift)


def tap_gain(word, tap):
    return unpack(word >> (32 * tap))


def square_product(sample):
    return complex_multiply(sample, sample)


def square(sample):
    return complex_round(square_product(sample), 15)


def im3_product(square_value, other):
    return complex_multiply(square_value, (other[0], -other[1]))


def im3_term(square_value, other):
    return complex_round(im3_product(square_value, other), 16)


def output_sample(accumulator):
    return (sat(rnd(accumulator[0], 14), 16), sat(rnd(accumulator[1], 14), 16))


def decimation_sum(window):
    """window = (w(4m+3), w(4m+2), ..., w(4m-3))."""
    real = sum(h * w[0] for h, w in zip(DECIMATION_TAPS, window))
    imag = sum(h * w[1] for h, w in zip(DECIMATION_TAPS, window))
    return (real, imag)


def decimation_round(total):
    return (sat(rnd(total[0], 4), 16), sat(rnd(total[1], 4), 16))


def decimate(window):
    return decimation_round(decimation_sum(window))


# ============================================================================
# Configuration, applies and tables
# ============================================================================

@dataclass(frozen=True)
class Config:
    band_ctrl: int = 3
    freq_a:    int = 0
    freq_b:    int = 0
    env_shift: int = 0
    coef1:     int = 0
    coef2:     int = 0
    obs_delay: int = 0
    cap_words: int = 0

    FIELDS = ("band_ctrl", "freq_a", "freq_b", "env_shift",
              "coef1", "coef2", "obs_delay", "cap_words")
    MASKS = (0x3, PHASE_MASK, PHASE_MASK, 0x3F, WORD_MASK, WORD_MASK, 0xFFFF, 0xFF)

    def __post_init__(self):
        for name, mask in zip(self.FIELDS, self.MASKS):
            object.__setattr__(self, name, getattr(self, name) & mask)

    @classmethod
    def from_words(cls, words):
        return cls(*words[:8])

    def words(self):
        return [getattr(self, name) for name in self.FIELDS]

    def enabled(self, band):
        return bool((self.band_ctrl >> band) & 1)

    def freq(self, band):
        return self.freq_b if band else self.freq_a


RESET_CONFIG = Config()


@dataclass(frozen=True)
class Apply:
    """An apply named at pair `pair`.

    obs_armed is the obs sample count at which the core accepted the apply.
    It defaults to 4 * pair, which holds when obs traffic runs in step with
    the composite samples.
    """
    pair:      int
    config:    Config
    swap:      bool = False
    obs_armed: int = None

    def obs_load_index(self):
        return 4 * ((self.pair + self.config.obs_delay) % PAIR_MODULO)

    def armed(self):
        return 4 * self.pair if self.obs_armed is None else self.obs_armed


class Tables:
    """Gain table contents, word[lag][bank][addr] as 256-bit integers."""

    def __init__(self):
        self.word = [[[0] * TABLE_DEPTH for _ in range(BANKS)] for _ in range(LAGS)]

    def set(self, lag, bank, addr, value):
        self.word[lag][bank][addr] = value & ((1 << (32 * TAP_SLOTS)) - 1)

    def get(self, lag, bank, addr):
        return self.word[lag][bank][addr]


def table_word_from_taps(taps):
    value = 0
    for index, tap in enumerate(taps):
        value |= (tap & WORD_MASK) << (32 * index)
    return value


def table_taps(value):
    return [(value >> (32 * index)) & WORD_MASK for index in range(TAP_SLOTS)]


# ============================================================================
# Whole-block model
# ============================================================================

@dataclass
class Result:
    num_taps:    int
    dac:         list = field(default_factory=list)
    dec_a:       list = field(default_factory=list)
    dec_b:       list = field(default_factory=list)
    ref_a:       list = field(default_factory=list)
    ref_b:       list = field(default_factory=list)
    pair_config: list = field(default_factory=list)
    pair_bank:   list = field(default_factory=list)
    composite:   list = field(default_factory=list)
    address:     list = field(default_factory=list)
    reads:       set = field(default_factory=set)
    peaks:       dict = field(default_factory=dict)

    # Per band, the NCO accumulator and mix product of each obs sample and
    # the decimator sum of each d(m), all before rounding
    obs_phase:   list = field(default_factory=lambda: [[], []])
    obs_mix:     list = field(default_factory=lambda: [[], []])
    obs_sum:     list = field(default_factory=lambda: [[], []])

    # Per composite sample, the values at each transmit rounding point
    # before rounding: per band the NCO accumulator, interpolator sum and
    # rotator product (None while the band is disabled), per IM3 term the
    # square and product, and the output accumulator
    tx_phase:    list = field(default_factory=lambda: [[], []])
    tx_sum:      list = field(default_factory=lambda: [[], []])
    tx_rotation: list = field(default_factory=lambda: [[], []])
    tx_square:   list = field(default_factory=lambda: [[], []])
    tx_im3:      list = field(default_factory=lambda: [[], []])
    tx_acc:      list = field(default_factory=list)

    def dec(self, band):
        return self.dec_b if band else self.dec_a

    def ref(self, band):
        return self.ref_b if band else self.ref_a


def _peak(peaks, name, *values):
    top = max(abs(v) for v in values)
    if top > peaks.get(name, 0):
        peaks[name] = top


def _schedule(applies):
    ordered = sorted(applies, key=lambda item: item.pair)
    bank = 0
    schedule = []
    for item in ordered:
        if item.swap:
            bank ^= 1
        schedule.append((item.pair, item.config, bank))
    return schedule


def run(band_a, band_b, obs, tables, applies=(), pairs=None, num_taps=NUM_TAPS_DEFAULT):
    """Model the block in sample space.

    band_a, band_b: popped samples (32-bit words) of each band, consumed in
    order only for pairs in which the band is enabled.
    obs: observation samples z(0), z(1), ... as 32-bit words.
    tables: Tables with the contents of both banks before traffic (bank 0 active).
    applies: Apply items. Pair 0 carries the reset configuration unless an
    apply names it. Each apply's band and datapath fields take effect at
    sample 4P, its observation offsets per the observation load rule.
    pairs: number of pairs to issue, or None to run until an enabled band
    runs out of samples.
    """
    if not 2 <= num_taps <= 7:
        raise ValueError("num_taps out of range 2..7")
    result = Result(num_taps=num_taps)
    peaks = result.peaks
    schedule = _schedule(applies)
    streams = (list(band_a), list(band_b))

    # Datapath state
    config = RESET_CONFIG
    bank = 0
    next_apply = 0
    position = [0, 0]
    zero = (0, 0)
    history = [[zero] * 4, [zero] * 4]
    phase = [0, 0]
    lags = [0] * LAGS
    delay = [zero] * num_taps

    pair = 0
    while pairs is None or pair < pairs:
        while next_apply < len(schedule) and schedule[next_apply][0] <= pair:
            _, config, bank = schedule[next_apply]
            next_apply += 1
        enabled = [config.enabled(0), config.enabled(1)]
        if not any(enabled):
            if pairs is None:
                break
            raise ValueError("both bands disabled at pair %d" % pair)
        if any(enabled[b] and position[b] >= len(streams[b]) for b in (0, 1)):
            if pairs is None:
                break
            raise ValueError("band samples exhausted at pair %d" % pair)

        # Pop and interpolator history
        refs = [None, None]
        for b in (0, 1):
            if enabled[b]:
                word = streams[b][position[b]]
                position[b] += 1
                refs[b] = word
                history[b] = history[b][1:] + [unpack(word)]
            else:
                history[b] = [zero] * 4
                phase[b] = 0
        result.ref_a.append(refs[0])
        result.ref_b.append(refs[1])
        result.pair_config.append(config)
        result.pair_bank.append(bank)

        for j in range(4):
            # Combiners
            band_out = [zero, zero]
            for b in (0, 1):
                if not enabled[b]:
                    result.tx_phase[b].append(None)
                    result.tx_sum[b].append(None)
                    result.tx_rotation[b].append(None)
                    continue
                total = interpolation_sum(history[b], j)
                upsampled = complex_round(total, 7)
                _peak(peaks, "interpolator", *upsampled)
                product = rotation_product(upsampled, phase[b])
                band_out[b] = complex_round(product, 14)
                _peak(peaks, "rotator", *band_out[b])
                result.tx_phase[b].append(phase[b])
                result.tx_sum[b].append(total)
                result.tx_rotation[b].append(product)
                phase[b] = (phase[b] + config.freq(b)) & PHASE_MASK
            x1, x2 = band_out
            x = (x1[0] + x2[0], x1[1] + x2[1])
            _peak(peaks, "composite", *x)
            result.composite.append(x)

            # Envelope and lag history
            _peak(peaks, "envelope", envelope(x))
            address = envelope_address(x, config.env_shift)
            lags = [address] + lags[:-1]
            result.address.append(address)

            # Lag sum per tap
            words = []
            for lag in range(LAGS):
                result.reads.add((bank, lag, lags[lag]))
                words.append(tables.get(lag, bank, lags[lag]))
            delay = [x] + delay[:-1]
            acc_real = 0
            acc_imag = 0
            for k in range(num_taps):
                gain_real = 0
                gain_imag = 0
                for word in words:
                    tap = tap_gain(word, k)
                    gain_real += tap[0]
                    gain_imag += tap[1]
                _peak(peaks, "gain", gain_real, gain_imag)
                product = complex_multiply((gain_real, gain_imag), delay[k])
                acc_real += product[0]
                acc_imag += product[1]

            # IM3 terms
            terms = []
            for t, (own, other) in enumerate(((x1, x2), (x2, x1))):
                squared = square_product(own)
                sq = complex_round(squared, 15)
                product = im3_product(sq, other)
                _peak(peaks, "square", *sq)
                terms.append(complex_round(product, 16))
                result.tx_square[t].append(squared)
                result.tx_im3[t].append(product)
            _peak(peaks, "im3", *terms[0], *terms[1])
            for coef, term in zip((config.coef1, config.coef2), terms):
                product = complex_multiply(unpack(coef), term)
                acc_real += product[0]
                acc_imag += product[1]
            _peak(peaks, "accumulator", acc_real, acc_imag)
            result.tx_acc.append((acc_real, acc_imag))

            result.dac.append(pack(output_sample((acc_real, acc_imag))))
        pair += 1

    _observe(result, obs, applies)
    return result


def _observe(result, obs, applies):
    peaks = result.peaks
    loads = sorted(applies, key=lambda item: (item.armed(), item.pair))
    next_load = 0
    pending = None
    offset = [0, 0]
    accumulator = [0, 0]
    zero = (0, 0)
    window = [[zero] * len(DECIMATION_TAPS), [zero] * len(DECIMATION_TAPS)]

    for index, word in enumerate(obs):
        # Observation offset load
        while next_load < len(loads) and loads[next_load].armed() <= index:
            pending = loads[next_load]
            next_load += 1
        if pending is not None and index % OBS_MODULO == pending.obs_load_index():
            offset = [pending.config.freq_a, pending.config.freq_b]
            pending = None

        # Rotation and decimation
        sample = unpack(word)
        for b in (0, 1):
            product = derotation_product(sample, accumulator[b])
            shifted = complex_round(product, 14)
            _peak(peaks, "obs_rotator", *shifted)
            result.obs_phase[b].append(accumulator[b])
            result.obs_mix[b].append(product)
            accumulator[b] = (accumulator[b] + offset[b]) & PHASE_MASK
            window[b] = [shifted] + window[b][:-1]
            if index % 4 == 3:
                total = decimation_sum(window[b])
                result.obs_sum[b].append(total)
                result.dec(b).append(pack(decimation_round(total)))


def capture(result, start_pair, cap_words):
    """The four capture memories for a capture whose first pair is start_pair.

    Returns [band A reference, band A observation, band B reference,
    band B observation], each a list of 2W samples, or None where the band
    is disabled at start_pair.
    """
    words = cap_words if cap_words else 256
    length = 2 * words
    config = result.pair_config[start_pair]
    first = (start_pair + config.obs_delay) % PAIR_MODULO
    memories = []
    for b in (0, 1):
        if not config.enabled(b):
            memories += [None, None]
            continue
        refs = result.ref(b)[start_pair:start_pair + length]
        decs = result.dec(b)[first:first + length]
        if len(refs) < length or len(decs) < length or None in refs:
            raise ValueError("capture at pair %d runs past the streams" % start_pair)
        memories += [refs, decs]
    return memories


def capture_memory_words(samples):
    return [(samples[2 * w + 1] << 32) | samples[2 * w] for w in range(len(samples) // 2)]
