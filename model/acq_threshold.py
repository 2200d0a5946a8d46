#!/usr/bin/env python3
# ============================================================================
# acq_threshold.py    Pilot amplitudes behind the acquisition threshold
# ============================================================================

import argparse
import collections
import multiprocessing
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import bdm_model
import gen_cases

NOISE_RMS = (3.0, 8.0, 16.0, 32.0, 64.0, 128.0, 1000.0)


# Noise alone, at a random code seed and nominal frequency
def noise_burst(job):
    sf_code, noise, seed = job
    rng = random.Random(seed)
    desc = bdm_model.Descriptor(rng.randrange(1, 2048), sf_code, 768,
                                rng.randrange(-(1 << 16), 1 << 16))
    words, _ = bdm_model.make_burst(desc, 0, 0.0, 0, 0, noise, seed, gen_cases.N_LAGS)
    return sf_code, noise, bdm_model.acquisition(desc, words, gen_cases.N_LAGS)['amplitude']


# Every burst of the bench's vectors that carries a signal, as generated
def case_bursts(name):
    found = []
    original = bdm_model.make_burst

    def traced(desc, offset, phase, residual, amplitude, noise, seed, n_lags=8):
        words, bits = original(desc, offset, phase, residual, amplitude, noise, seed, n_lags)
        acq = bdm_model.acquisition(desc, words, n_lags)
        found.append((name, desc.sf_code, amplitude, acq['amplitude']))
        return words, bits

    bdm_model.make_burst = traced
    getattr(gen_cases, 'case_' + name)()
    bdm_model.make_burst = original
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seeds', type=int, default=100)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    jobs = [(sf_code, noise, 7919 * sf_code + 104729 * index + int(noise))
            for sf_code in range(5) for noise in NOISE_RMS for index in range(args.seeds)]
    cases = ['workload', 'sf', 'backpressure', 'lags', 'phase', 'core_reset', 'ring']
    with multiprocessing.Pool(args.jobs) as pool:
        noise = pool.map(noise_burst, jobs)
        bursts = [burst for found in pool.map(case_bursts, cases) for burst in found]

    highest = collections.defaultdict(int)
    for sf_code, rms, amplitude in noise:
        highest[(sf_code, rms)] = max(highest[(sf_code, rms)], amplitude)
    print('Largest amplitude of %d noise-only bursts, by noise rms (LSB)' % args.seeds)
    print('SF    ' + ''.join('%8g' % rms for rms in NOISE_RMS))
    for sf_code in range(5):
        print('%-6d' % (16 << sf_code) + ''.join('%8d' % highest[(sf_code, rms)] for rms in NOISE_RMS))

    lowest = collections.defaultdict(lambda: 256)
    for name, sf_code, signal, amplitude in bursts:
        lowest[sf_code] = min(lowest[sf_code], amplitude)
    print('Smallest amplitude of the %d signal bursts of the bench runs %s' % (len(bursts), ', '.join(cases)))
    for sf_code in sorted(lowest):
        print('SF %-4d %d' % (16 << sf_code, lowest[sf_code]))
    print('THRESHOLD noise_max %d signal_min %d' % (max(highest.values()), min(lowest.values())))


if __name__ == '__main__':
    main()
