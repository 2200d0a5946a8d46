#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Burst pairs for the carrier-loop latency test
# ============================================================================

import cmath
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import bdm_model as bm  # noqa: E402

N_LAGS   = 8
ROTATION = math.radians(25.0)
MARGIN   = 4


def rotated_copy(desc, words, lag, symbol):
    """Second burst: one prompt symbol turned by 25 degrees."""
    samples = bm.unpack_words(words)
    first = 2 * symbol * desc.sf - lag

    # Four samples at either end stay as they are, so a half-chip slip of the
    # code tracking cannot move a turned sample next to the measured pair.
    for t in range(first + MARGIN, first + 2 * desc.sf - MARGIN):
        value = complex(*samples[t]) * cmath.exp(1j * ROTATION)
        samples[t] = (max(-128, min(127, int(math.floor(value.real + 0.5)))),
                      max(-128, min(127, int(math.floor(value.imag + 0.5)))))
    return bm.pack_words(samples)


def main():
    prompt = bm.prompt_lag(N_LAGS)
    lines = []
    count = 0
    for sf_code, length in ((0, 768), (4, 1280)):
        for lag in range(8):
            desc = bm.Descriptor(100 + lag, sf_code, length, 0x0A0000 + 0x1111 * lag)
            words, _ = bm.make_burst(desc, lag, 0.4 + lag, 700, 40, 0.0, 10 + lag)
            # The changed symbol lies after the samples that the acquisition
            # pass reads, so both partitions take the same decision and seeds.
            symbol = (2 * bm.PREAMBLE_CHIPS + N_LAGS) // (2 * desc.sf) + 1
            last_pair = (symbol + 1) * desc.sf - prompt // 2 - 1
            other = rotated_copy(desc, words, lag, symbol)
            header = (desc.seed | (desc.sf_code << 11) | (desc.length << 14) | (desc.freq << 26)
                      | (lag << 64) | (last_pair << 72))
            lines.append("%032x" % header)
            lines.extend("%032x" % w for w in words)
            lines.extend("%032x" % w for w in other)
            count += 1
    with open(sys.argv[1], "w") as stream:
        stream.write("%032x\n" % count)
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
