#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Burst pairs for the carrier-loop latency test
# ============================================================================

import cmath
import io
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import bdm_model as bm  # noqa: E402

ROOT     = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
RTL      = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "rtl")
with open(os.path.join(RTL, "bdm_part.sv")) as source:
    N_LAGS = int(re.search(r"parameter\s+int\s+N_LAGS\s*=\s*(\d+)", source.read()).group(1))
ROTATION = math.radians(25.0)
MARGIN   = 4
DLL_GAIN = 3
FAST_DLL = 0
SPLICE   = 2 * bm.PREAMBLE_CHIPS


# ----------------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------------

def burst_samples(desc, offset, phase, rng_seed):
    """Clean burst at a code offset of -1 or more half-chips."""
    if offset >= 0:
        words, _ = bm.make_burst(desc, offset, phase, 700, 40, 0.0, rng_seed, offset + 1)
        return bm.unpack_words(words)

    # The generator stops at offset 0, so build offset 0 and delay it. The
    # phase is advanced by the delay to keep the carrier continuous in time.
    freq = bm.signed(desc.freq, 24) + 700
    early = phase - offset * 2 * math.pi * freq / 2 ** 24
    words, _ = bm.make_burst(desc, 0, early, 700, 40, 0.0, rng_seed)
    return [(0, 0)] * -offset + bm.unpack_words(words)[:offset]


def spliced(desc, lag, step, phase, rng_seed):
    """Code phase steps by one half-chip right after the preamble."""
    head = burst_samples(desc, lag, phase, rng_seed)
    tail = burst_samples(desc, lag + step, phase, rng_seed)
    return bm.pack_words(head[:SPLICE] + tail[SPLICE:])


def rotated_copy(desc, words, offset, symbol):
    """Second burst: one prompt symbol turned by 25 degrees."""
    samples = bm.unpack_words(words)
    first = 2 * symbol * desc.sf - offset

    # Four samples at either end stay as they are, so a half-chip slip of the
    # code tracking cannot move a turned sample next to the measured pair.
    for t in range(first + MARGIN, first + 2 * desc.sf - MARGIN):
        value = complex(*samples[t]) * cmath.exp(1j * ROTATION)
        samples[t] = (max(-128, min(127, int(math.floor(value.real + 0.5)))),
                      max(-128, min(127, int(math.floor(value.imag + 0.5)))))
    return bm.pack_words(samples)


# ----------------------------------------------------------------------------
# Model checks
# ----------------------------------------------------------------------------

def model_run(desc, words, dll_gain):
    """Chosen lag and the slips as (pair applied, direction)."""
    stream = io.StringIO()
    status, _ = bm.demodulate(desc, words, bm.Settings(dll_gain=dll_gain), N_LAGS,
                              trace_stream=stream)
    slips = []
    for line in stream.getvalue().splitlines():
        fields = line.split()
        if fields[0] == "D" and fields[8] != "0":
            slips.append((int(fields[9]), int(fields[8])))

    # A spliced burst can fall below the acquisition threshold, whose status
    # then carries the lost-lag code. Take the lag from the acquisition.
    chosen = bm.acquisition(desc, words, N_LAGS)["lag"]
    require(status & 0xF in (chosen, bm.ACQ_LOST_LAG), "status lag %d" % (status & 0xF))
    return chosen, slips


def require(condition, message):
    if not condition:
        raise SystemExit("make_cases.py: " + message)


# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

def header(desc, lag, step, dll_gain, last_pair):
    return ((desc.seed | (desc.sf_code << 11) | (desc.length << 14) | (desc.freq << 26))
            | (lag << 64) | (last_pair << 72) | (dll_gain << 88) | ((step & 3) << 92))


def main():
    prompt = bm.prompt_lag(N_LAGS)
    cases = []

    # Fixed code phase, one case per lag
    for sf_code, length in ((0, 768), (4, 1280)):
        for lag in range(N_LAGS):
            desc = bm.Descriptor(100 + lag, sf_code, length, 0x0A0000 + 0x1111 * lag)
            words = bm.pack_words(burst_samples(desc, lag, 0.4 + lag, 10 + lag))
            # The changed symbol lies after the samples that the acquisition
            # pass reads, so both partitions take the same decision and seeds.
            symbol = (2 * bm.PREAMBLE_CHIPS + N_LAGS) // (2 * desc.sf) + 1
            last_pair = (symbol + 1) * desc.sf - prompt // 2 - 1
            other = rotated_copy(desc, words, lag, symbol)
            cases.append((header(desc, lag, 0, DLL_GAIN, last_pair), words, other))

    # One half-chip step beyond either end of the lag range. The DLL slips
    # before the measured symbol, which moves its last sample to the word
    # positions that no lag of the acquisition reaches.
    for sf_code, length in ((0, 768), (4, 2048)):
        for lag, step in ((0, -1), (N_LAGS - 1, 1)):
            desc = bm.Descriptor(300 + lag, sf_code, length, 0x0A0000 + 0x1111 * lag)
            words = spliced(desc, lag, step, 0.4 + lag, 10 + lag)
            tag = "SF %d lag %d step %+d" % (desc.sf, lag, step)

            chosen, slips = model_run(desc, words, FAST_DLL)
            require(chosen == lag, "%s acquires lag %d" % (tag, chosen))
            require(len(slips) == 1 and slips[0][1] == -step, "%s slips %s" % (tag, slips))

            # First prompt symbol that starts at or after the slip
            symbol = (slips[0][0] + prompt // 2 + desc.sf - 1) // desc.sf
            require(symbol <= desc.n_symbols - 2, "%s slips too late for a measurement" % tag)
            last_pair = (symbol + 1) * desc.sf - prompt // 2 - 1

            other = rotated_copy(desc, words, lag + step, symbol)
            require(model_run(desc, other, FAST_DLL) == (chosen, slips),
                    "%s copies slip differently" % tag)
            cases.append((header(desc, lag, step, FAST_DLL, last_pair), words, other))

    with open(sys.argv[1], "w") as stream:
        stream.write("%032x\n" % len(cases))
        for word, words, other in cases:
            stream.write("%032x\n" % word)
            stream.write("".join("%032x\n" % w for w in words))
            stream.write("".join("%032x\n" % w for w in other))


if __name__ == "__main__":
    main()
