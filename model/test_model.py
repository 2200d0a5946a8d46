#!/usr/bin/env python3
# ============================================================================
# test_model.py    Self-test of the datapath model
# ============================================================================

import io
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import bdm_model as bm  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def sign_errors(desc, bits, llrs):
    first = 2 * bm.switch_symbol(desc)
    errors = [k for k in range(first, len(bits)) if (llrs[k] > 0) != (bits[k] == 0)]
    return errors, all(v == 0 for v in llrs[:first])


def trace_lines(desc, words, settings=bm.Settings(), n_lags=8):
    stream = io.StringIO()
    status, llrs = bm.demodulate(desc, words, settings, n_lags, trace_stream=stream)
    return status, llrs, [line.split() for line in stream.getvalue().splitlines()]


# ----------------------------------------------------------------------------
# Code, tables and CORDIC
# ----------------------------------------------------------------------------

def test_gold():
    first = [1 - 2 * b for b in bm._m_sequence(bm.GOLD1_TAPS, bm.GOLD1_INIT)]
    second = [1 - 2 * b for b in bm._m_sequence(bm.GOLD2_TAPS, bm.GOLD1_INIT)]
    a = np.array(first)
    b = np.array(second)
    values = {int(np.dot(a, np.roll(b, s))) for s in range(bm.CODE_PERIOD)}
    check(values == {-65, -1, 63}, "preferred pair cross-correlation %s" % sorted(values))
    code = bm.gold_code(0x155)
    check(len(code) == 2047 and code[:8] == bm.gold_code(0x155)[:8], "gold code length")
    check(bm.gold_code(1) != bm.gold_code(2), "seed selects the code")


def test_tables():
    check(bm.SINE_TABLE[0] == 0 and bm.SINE_TABLE[255] == 127, "sine table ends")
    for address in range(1024):
        cosine, sine = bm.sine_cosine(address)
        angle = 2 * math.pi * (address + 0.5) / 1024
        if abs(cosine - 127 * math.cos(angle)) > 0.6 or abs(sine - 127 * math.sin(angle)) > 0.6:
            check(False, "sine/cosine at address %d" % address)
            break


def test_cordic():
    rng = np.random.default_rng(3)
    worst = 0.0
    for _ in range(2000):
        x = int(rng.integers(-2 ** 20, 2 ** 20))
        y = int(rng.integers(-2 ** 20, 2 ** 20))
        if abs(x) + abs(y) < 16:
            continue
        exact = (math.atan2(y, x) / (2 * math.pi)) * 65536 % 65536
        error = (bm.cordic_angle(x, y) - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    check(worst < 8, "CORDIC angle error %.2f LSB" % worst)


# ----------------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------------

# A burst below the acquisition threshold reports the lost-lag code
def reported_lag(status, offset):
    return bm.ACQ_LOST_LAG if status >> 4 < bm.ACQ_THRESHOLD else offset


def test_marker():
    desc = bm.Descriptor(77, 0, 768, 0x010000)
    words, _ = bm.make_burst(desc, 2, 0.5, 0, 0, 1000.0, 5)
    status, _ = bm.demodulate(desc, words)
    check(status >> 4 < bm.ACQ_THRESHOLD, "noise-only burst amplitude %d" % (status >> 4))
    check(status & 0xF == bm.ACQ_LOST_LAG, "noise-only burst lag %d" % (status & 0xF))
    words, _ = bm.make_burst(desc, 2, 0.5, 0, 48, 3.0, 5)
    status, _ = bm.demodulate(desc, words)
    check(status & 0xF == 2, "test-level burst lag %d" % (status & 0xF))
    print("acquisition marker: amplitude threshold %d" % bm.ACQ_THRESHOLD)


def test_phases_and_lags():
    rng = np.random.default_rng(11)
    count = 0
    for sf_code in (0, 4):
        for length in (768, 2048):
            for offset in range(8):
                phases = [0.0, 90.0, 180.0, 270.0, float(rng.uniform(0, 360))]
                for degrees in phases:
                    desc = bm.Descriptor(int(rng.integers(0, 2048)), sf_code, length,
                                         int(rng.integers(0, 1 << 24)))
                    residual = int(rng.choice([-1, 1])) * int(rng.integers(300, 2500))
                    words, bits = bm.make_burst(desc, offset, math.radians(degrees), residual,
                                                40, 0.0, count)
                    status, llrs = bm.demodulate(desc, words)
                    errors, zero_head = sign_errors(desc, bits, llrs)
                    tag = "SF %d L %d lag %d phase %.0f" % (desc.sf, length, offset, degrees)
                    check(len(llrs) == 2 * desc.n_symbols, tag + " LLR count")
                    check(not errors, tag + " sign errors at %s" % errors[:4])
                    check(zero_head, tag + " LLRs before the switch symbol are not zero")
                    check(status & 0xF == reported_lag(status, offset), tag + " status lag %d" % (status & 0xF))
                    check(status >> 4 > 0, tag + " amplitude zero")
                    count += 1
    print("phase and lag sweep: %d bursts" % count)


def test_other_sizes():
    rng = np.random.default_rng(5)
    for trial in range(30):
        sf_code = trial % 5
        n_lags = [6, 8, 10, 12][trial % 4]
        desc = bm.Descriptor(int(rng.integers(0, 2048)), sf_code,
                             int(rng.choice([768, 1024, 1536, 2048])), int(rng.integers(0, 1 << 24)))
        offset = int(rng.integers(0, n_lags))
        words, bits = bm.make_burst(desc, offset, float(rng.uniform(0, 6.3)),
                                    int(rng.integers(-2500, 2500)), int(rng.integers(24, 90)),
                                    float(rng.choice([0.0, 8.0, 14.0])), 100 + trial, n_lags)
        status, llrs = bm.demodulate(desc, words, n_lags=n_lags)
        errors, _ = sign_errors(desc, bits, llrs)
        tag = "SF %d lags %d offset %d" % (desc.sf, n_lags, offset)
        check(status & 0xF == reported_lag(status, offset), tag + " status lag %d" % (status & 0xF))
        check(not errors, tag + " sign errors %d" % len(errors))


def test_noise():
    desc = bm.Descriptor(300, 0, 2048, 0x200000)
    words, bits = bm.make_burst(desc, 5, 2.0, 1200, 32, 40.0, 9)
    status, llrs = bm.demodulate(desc, words)
    errors, _ = sign_errors(desc, bits, llrs)
    rate = len(errors) / float(len(bits))
    check(status & 0xF == reported_lag(status, 5), "noisy burst lag %d" % (status & 0xF))
    check(rate < 0.02, "noisy burst bit error rate %.3f" % rate)


def test_dll_slip():
    for delta in (1, -1):
        desc = bm.Descriptor(77, 0, 2048, 0x0F0000)
        early_words, bits = bm.make_burst(desc, 3, 1.0, 800, 45, 0.0, 5)
        late_words, _ = bm.make_burst(desc, 3 + delta, 1.0, 800, 45, 0.0, 5)
        words = early_words[:256] + late_words[256:]
        status, llrs, lines = trace_lines(desc, words)
        slips = [int(f[8]) for f in lines if f[0] == "D" and f[8] != "0"]
        errors, _ = sign_errors(desc, bits, llrs)
        check(slips == [-delta], "code step %+d gave slips %s" % (delta, slips))
        check(not errors, "code step %+d sign errors %s" % (delta, errors[:4]))


# ----------------------------------------------------------------------------
# Loop timing and output format
# ----------------------------------------------------------------------------

def test_loop_timing():
    desc = bm.Descriptor(42, 0, 1024, 0x012345)
    words, _ = bm.make_burst(desc, 2, 0.7, 900, 40, 6.0, 21)
    _, _, lines = trace_lines(desc, words)
    pairs = [f for f in lines if f[0] == "C" and f[1] == "1"]
    symbols = [f for f in lines if f[0] == "S"]
    prompt = bm.prompt_lag(8)
    for fields in symbols[1:6]:
        n = int(fields[1])
        last_pair = (n + 1) * desc.sf - prompt // 2 - 1
        effective = int(fields[11])
        theta = int(fields[9])
        # cycle 0 is one cycle before the last pair is unpacked and cycle 9 is
        # two cycles after the corrected pair is looked up, so 9 - 1 - 2 = 6
        check(effective == last_pair + 6, "symbol %d correction pair" % n)
        check(int(pairs[effective][10]) == theta, "symbol %d theta not applied at pair %d" % (n, effective))
        check(int(pairs[effective - 1][10]) != theta or int(fields[8]) == 0,
              "symbol %d theta applied early" % n)


def test_settings():
    desc = bm.Descriptor(9, 1, 1024, 0x300000)
    words, _ = bm.make_burst(desc, 1, 0.3, 600, 40, 10.0, 4)
    _, base = bm.demodulate(desc, words)
    _, shifted = bm.demodulate(desc, words, bm.Settings(llr_shift=2))
    _, other = bm.demodulate(desc, words, bm.Settings(costas_kp=4, costas_ki=8))
    check(base != shifted and max(abs(v) for v in shifted) <= 8, "llr_shift has no effect")
    check(base != other, "loop gains have no effect")


def test_packing():
    llrs = [-32, 31, 0, -1, 5, 7, -7]
    words = bm.soft_output_words(0xABC, llrs)
    check(words[0] == 0xABC, "status word")
    expect = 0
    for j, v in enumerate(llrs[:5]):
        expect |= (v & 0x3F) << (6 * j)
    check(words[1] == expect and words[1] >> 30 == 0, "first LLR word")
    check(words[2] == (7 | ((-7 & 0x3F) << 6)), "last LLR word")
    desc = bm.Descriptor(5, 4, 768, 0)
    words, bits = bm.make_burst(desc, 0, 0.0, 0, 40, 0.0, 1)
    status, llrs = bm.demodulate(desc, words)
    out = bm.soft_output_words(status, llrs)
    check(len(out) == 1 + (len(llrs) + 4) // 5, "word count")


def main():
    for test in (test_gold, test_tables, test_cordic, test_marker, test_phases_and_lags, test_other_sizes,
                 test_noise, test_dll_slip, test_loop_timing, test_settings, test_packing):
        test()
    if failures:
        print("MODEL TEST FAIL (%d)" % len(failures))
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
