#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import math
import os
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpd_model as model
from gen_cases import Random, random_samples

# Every check returns a list of failures. It runs once on the model, where
# the list must be empty, and once on a known-bad input, where it must not be.


# ============================================================================
# Rounding and saturation
# ============================================================================

ROUNDING_TIES = (
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (5, 1, 3), (-5, 1, -3),
    (2, 2, 1), (-2, 2, -1), (6, 2, 2), (-6, 2, -2), (1, 2, 0), (-1, 2, 0),
    (3, 2, 1), (-3, 2, -1), (8192, 14, 1), (-8192, 14, -1), (8191, 14, 0),
    (-8191, 14, 0), (24576, 14, 2), (-24576, 14, -2),
)


def exact_round(value, shift):
    quotient = Fraction(value, 1 << shift)
    magnitude = math.floor(abs(quotient) + Fraction(1, 2))
    return magnitude if quotient >= 0 else -magnitude


def hardware_round(value, shift):
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def check_rounding(function):
    failures = []
    for value, shift, expected in ROUNDING_TIES:
        if function(value, shift) != expected:
            failures.append("rnd(%d, %d) = %d, expected %d"
                            % (value, shift, function(value, shift), expected))
    for shift in (1, 4, 7, 14, 15, 16):
        for value in range(-3 * (1 << shift), 3 * (1 << shift) + 1, max(1, (1 << shift) // 64)):
            expected = exact_round(value, shift)
            if function(value, shift) != expected or hardware_round(value, shift) != expected:
                failures.append("rnd(%d, %d) differs from the exact rounding" % (value, shift))
                break
    return failures


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


SATURATION_POINTS = (
    (32767, 32767), (32768, 32767), (10 ** 12, 32767), (0, 0),
    (-32768, -32768), (-32769, -32768), (-10 ** 12, -32768),
)


def check_saturation(function):
    failures = []
    for value, expected in SATURATION_POINTS:
        if function(value, 16) != expected:
            failures.append("sat_16(%d) = %d" % (value, function(value, 16)))
    return failures


def wrap(value, width):
    return model.to_signed(value, width)


# ============================================================================
# Sine table
# ============================================================================

def check_sine_table(table):
    failures = []
    if table[0] != 0 or table[64] != 16384:
        failures.append("end points %d, %d" % (table[0], table[64]))
    for index in range(65):
        if abs(table[index] - 16384 * math.sin(2 * math.pi * index / 256)) > 0.5:
            failures.append("entry %d off by more than half an LSB" % index)
        if index and table[index] < table[index - 1]:
            failures.append("entry %d not monotonic" % index)
    for phase in range(256):
        s = model.sinv(phase, table)
        if s != -model.sinv((phase + 128) & 255, table):
            failures.append("sin(p) != -sin(p + 128) at %d" % phase)
        if s != model.sinv((128 - phase) & 255, table):
            failures.append("sin(p) != sin(128 - p) at %d" % phase)
        if model.cosv(phase, table) != model.cosv((-phase) & 255, table):
            failures.append("cos(p) != cos(-p) at %d" % phase)
        radius = s * s + model.cosv(phase, table) ** 2
        if abs(radius - 16384 ** 2) > 2 * 16384:
            failures.append("sin^2 + cos^2 off at %d" % phase)
    return failures


def damaged_table():
    table = list(model.QUARTER)
    table[20] += 1
    return tuple(table)


# ============================================================================
# Identity configuration
# ============================================================================

def identity_tables(gain_word):
    tables = model.Tables()
    for bank in range(model.BANKS):
        for addr in range(model.TABLE_DEPTH):
            tables.set(0, bank, addr, model.table_word_from_taps([gain_word]))
    return tables


def check_identity(gain_word):
    rng = Random(0x1DE7)
    pairs = 200
    band_a = random_samples(rng, pairs, 8192)
    band_b = random_samples(rng, pairs, 8192)
    config = model.Config(freq_a=0x123456, freq_b=0xFEDCBA, env_shift=20)
    failures = []
    for num_taps in (2, 6, 7):
        result = model.run(band_a, band_b, [], identity_tables(gain_word),
                           [model.Apply(0, config)], num_taps=num_taps)
        for n, (word, x) in enumerate(zip(result.dac, result.composite)):
            if word != model.pack(x):
                failures.append("K = %d, sample %d: y != x" % (num_taps, n))
                break
    return failures


# ============================================================================
# Bounds and widths
# ============================================================================

def wide_word(rng):
    return model.table_word_from_taps([rng.bits(32) for _ in range(model.TAP_SLOTS)])


def full_scale_run(seed, pairs=600):
    rng = Random(seed)
    tables = model.Tables()
    for lag in range(model.LAGS):
        for addr in range(model.TABLE_DEPTH):
            tables.set(lag, 0, addr, wide_word(rng))
    config = model.Config(freq_a=rng.bits(24), freq_b=rng.bits(24), env_shift=rng.span(20, 30),
                          coef1=rng.bits(32), coef2=rng.bits(32))
    return model.run(random_samples(rng, pairs, 32768), random_samples(rng, pairs, 32768),
                     random_samples(rng, 4 * pairs, 32768), tables,
                     [model.Apply(0, config)], num_taps=7)


def worst_case_run():
    """Alternating extremes on both bands with 45 degree phases at phase 2."""
    real = (-32768, 32767, 32767, -32768)
    imag = (32767, -32768, -32768, 32767)
    band = [model.pack((real[k % 4], imag[k % 4])) for k in range(64)]
    high = model.table_word_from_taps([0x7FFF7FFF] * 8)
    low = model.table_word_from_taps([0x80008000] * 8)
    tables = model.Tables()
    for addr in range(model.TABLE_DEPTH):
        tables.set(0, 0, addr, high)
        tables.set(1, 0, addr, low)
        tables.set(2, 0, addr, low)
    config = model.Config(freq_a=0x100000, freq_b=0x100000, coef1=0x80008000, coef2=0x80008000)
    return model.run(band, band, band, tables, [model.Apply(0, config)], num_taps=7)


def check_bounds(peaks, bounds, reach=None):
    if reach is not None:
        return ["%s peak %d is short of %d" % (name, peaks[name], limit)
                for name, limit in bounds.items() if peaks[name] < limit * reach]
    return ["%s peak %d exceeds %d" % (name, peaks[name], limit)
            for name, limit in bounds.items() if peaks[name] > limit]


def check_widths(peaks, widths):
    failures = []
    for name, width in widths.items():
        limit = (1 << width) - 1 if name == "envelope" else (1 << (width - 1)) - 1
        if peaks[name] > limit:
            failures.append("%s peak %d does not fit %d bits" % (name, peaks[name], width))
    return failures


# ============================================================================
# Apply, observation load and capture
# ============================================================================

def apply_runs(second_pair, observed_pair):
    rng = Random(0xA991)
    pairs = 40
    band_a = random_samples(rng, pairs, 16384)
    band_b = random_samples(rng, pairs, 16384)
    obs = random_samples(rng, 4 * pairs, 16384)
    tables = model.Tables()
    for bank in range(model.BANKS):
        for lag in range(model.LAGS):
            for addr in range(model.TABLE_DEPTH):
                tables.set(lag, bank, addr, wide_word(rng))
    first = model.Config(freq_a=0x0A0000, freq_b=0xF60000, env_shift=22, obs_delay=2)
    second = model.Config(freq_a=0x140000, freq_b=0xEC0000, env_shift=24,
                          coef1=0x20001000, obs_delay=3)
    before = model.run(band_a, band_b, obs, tables, [model.Apply(0, first)])
    after = model.run(band_a, band_b, obs, tables,
                      [model.Apply(0, first), model.Apply(second_pair, second, swap=True)])
    return before, after, observed_pair, observed_pair + second.obs_delay


def check_apply(second_pair, observed_pair):
    """Outputs change exactly from sample 4P, dec outputs from m = P + D."""
    before, after, pair, first_dec = apply_runs(second_pair, observed_pair)
    failures = []
    changed = [n for n in range(len(before.dac)) if before.dac[n] != after.dac[n]]
    if not changed or changed[0] != 4 * pair:
        failures.append("first changed output %s, expected %d" % (changed[:1], 4 * pair))
    for band in (0, 1):
        changed = [m for m in range(len(before.dec(band)))
                   if before.dec(band)[m] != after.dec(band)[m]]
        if not changed or changed[0] != first_dec:
            failures.append("band %d first changed dec %s, expected %d"
                            % (band, changed[:1], first_dec))
    if after.pair_bank[pair - 1] != 0 or after.pair_bank[pair] != 1:
        failures.append("bank does not flip at pair %d" % pair)
    return failures


def check_decimation(impulse_index):
    """An impulse at obs sample 5 gives 3/16 of it at m = 1 and 1/16 at m = 2."""
    obs = [0] * 32
    obs[impulse_index] = model.pack((1600, -1600))
    result = model.run([0] * 4, [0] * 4, obs, model.Tables(), pairs=4)
    expected = [(0, 0)] * 8
    expected[1] = (300, -300)
    expected[2] = (100, -100)
    failures = []
    for band in (0, 1):
        got = [model.unpack(word) for word in result.dec(band)]
        if got != expected:
            failures.append("band %d impulse response %s" % (band, got[:4]))
    return failures


def check_capture(slip):
    """Reference from pair P_t, observation from m = P_t + D (+ slip)."""
    rng = Random(0xCA97)
    pairs = 48
    band_a = random_samples(rng, pairs, 16384)
    band_b = random_samples(rng, pairs, 16384)
    obs = random_samples(rng, 4 * (pairs + 8), 16384)
    failures = []
    for band_ctrl in (3, 1):
        config = model.Config(band_ctrl=band_ctrl, freq_a=0x0A0000, freq_b=0xF60000,
                              obs_delay=3, cap_words=4)
        result = model.run(band_a, band_b, obs, model.Tables(), [model.Apply(0, config)])
        memories = model.capture(result, 10, config.cap_words)
        first = 13 + slip
        if memories[0] != band_a[10:18] or memories[1] != result.dec_a[first:first + 8]:
            failures.append("band A capture pairing")
        if band_ctrl == 3 and (memories[2] != band_b[10:18]
                               or memories[3] != result.dec_b[first:first + 8]):
            failures.append("band B capture pairing")
        if band_ctrl == 1 and memories[2:] != [None, None]:
            failures.append("disabled band B not skipped")
        words = model.capture_memory_words(memories[0])
        if words[0] != (band_a[11] << 32) | band_a[10]:
            failures.append("capture word packing")
    return failures


# ============================================================================
# Runner
# ============================================================================

def expect(name, good, bad):
    if good:
        print("check %s FAILED" % name)
        for line in good[:5]:
            print("  " + line)
        return False
    if not bad:
        print("check %s FAILED: a bad input was not detected" % name)
        return False
    print("check %s ok (bad input gives: %s)" % (name, bad[0]))
    return True


def main():
    random_peaks = {}
    for seed in (1, 2, 3):
        for name, value in full_scale_run(seed).peaks.items():
            random_peaks[name] = max(random_peaks.get(name, 0), value)
    worst_peaks = worst_case_run().peaks
    reduced_bounds = {name: limit * 9 // 10 for name, limit in model.BOUNDS.items()}
    narrow_widths = {name: width - 1 for name, width in model.WIDTHS.items()}

    results = [
        expect("rounding", check_rounding(model.rnd), check_rounding(round_half_up)),
        expect("saturation", check_saturation(model.sat), check_saturation(wrap)),
        expect("sine table", check_sine_table(model.QUARTER), check_sine_table(damaged_table())),
        expect("identity", check_identity(0x40000000), check_identity(0x40010000)),
        expect("bounds", check_bounds(random_peaks, model.BOUNDS),
               check_bounds(random_peaks, reduced_bounds)),
        expect("bounds reached", check_bounds(worst_peaks, model.BOUNDS, 0.999),
               check_bounds(random_peaks, model.BOUNDS, 0.999)),
        expect("widths", check_widths(worst_peaks, model.WIDTHS),
               check_widths(worst_peaks, narrow_widths)),
        expect("apply", check_apply(17, 17), check_apply(17, 18)),
        expect("decimation", check_decimation(5), check_decimation(6)),
        expect("capture", check_capture(0), check_capture(1)),
    ]
    print("full-scale random peaks: " + ", ".join(
        "%s %d" % item for item in sorted(random_peaks.items())))
    print("worst-case peaks:        " + ", ".join(
        "%s %d" % item for item in sorted(worst_peaks.items())))
    if not all(results):
        print("MODEL CHECK FAILED")
        return 1
    print("MODEL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
