#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Burst groups for the soft-output stall test
# ============================================================================

import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import bdm_model as bm  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
RTL  = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "rtl")
with open(os.path.join(RTL, "bdm_part.sv")) as source:
    N_LAGS = int(re.search(r"parameter\s+int\s+N_LAGS\s*=\s*(\d+)", source.read()).group(1))

SETTINGS   = bm.Settings()
LINES      = 16384
STALL_SF16 = 110
LENGTHS    = (2048, 768, 768)
AMPLITUDE  = 48
NOISE      = 3.0

# SF 256 first, whose stall fills the FIFO deepest
SF_CODES = (4, 0, 1, 2, 3)


def require(condition, message):
    if not condition:
        raise SystemExit("make_cases.py: " + message)


# ----------------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------------

def burst(rng, sf_code, length):
    desc = bm.Descriptor(rng.randrange(1, 2048), sf_code, length,
                         rng.randrange(-(1 << 16), 1 << 16))
    words, _ = bm.make_burst(desc, rng.randrange(N_LAGS), rng.uniform(0.0, 2.0 * math.pi),
                             rng.randrange(-300, 301), AMPLITUDE, NOISE,
                             rng.randrange(1 << 30), N_LAGS)
    status, llrs = bm.demodulate(desc, words, SETTINGS, N_LAGS)
    soft = bm.soft_output_words(status, llrs)

    name = "SF %d, %d chips" % (desc.sf, length)
    require(status & 0xF != bm.ACQ_LOST_LAG, "%s: acquisition lost" % name)
    require(len(soft) == 1 + (2 * desc.n_symbols + 4) // 5, "%s: %d words" % (name, len(soft)))
    expected = [word | (index == len(soft) - 1) << 32 for index, word in enumerate(soft)]
    return desc, words, expected


def header(desc, count):
    return (desc.word() | count << 64 | SETTINGS.costas_kp << 80 | SETTINGS.costas_ki << 84
            | SETTINGS.dll_gain << 88 | SETTINGS.llr_shift << 92)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def main():
    rng = random.Random(107)
    lines = [len(SF_CODES)]
    for sf_code in SF_CODES:
        lines.append(STALL_SF16 << sf_code | len(LENGTHS) << 16)
        for length in LENGTHS:
            desc, words, expected = burst(rng, sf_code, length)
            lines.append(header(desc, len(expected)))
            lines += words
            lines += expected

    require(len(lines) <= LINES, "%d lines do not fit the bench" % len(lines))
    with open(sys.argv[1], "w") as stream:
        stream.write("".join("%032x\n" % line for line in lines))


if __name__ == "__main__":
    main()
