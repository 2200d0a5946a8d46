# Bowral-BDM

Bowral-BDM is the burst synchronizer and coherent QPSK demodulator of a
satellite return-link gateway ASIC, in IHP SG13G2 at 120 MHz. Sample bursts
from the channelizer are written into four identical hardened partitions
(`bdm_part`), each of which acquires the code phase and carrier of a burst
over its pilot preamble, tracks both with a DLL and a Costas loop, and
soft-demaps the symbols to 6-bit LLRs. The top (`bdm_top`) holds the burst
descriptor table, the soft-output buffer, the register ring and the memory
BIST, and returns the bursts to the decoder in arrival order. The design has
18 SRAM macros.

![Routed top](runs/bdm_top_route.png)

The routed top of release 1.3 (run 38): the four partitions around the
spine, the north strip with the two top memories, and the TopMetal2 supply
mesh over the whole die.

## Release

Release 1.3 is commit 225102b, signed off in run 38, one
`SIGNOFF_RECORD=1 make signoff` on a fresh clone (44 of 44 steps passed).
It is a metal-only engineering change of release 1.2 that added the
acquisition marker and the REVISION register with spare cells. It is
rebuilt by `make signoff` at its own commit.

HEAD is a candidate for release 1.4, a base-layer respin of both levels
from RTL that holds release 1.3's function in its sources: one buffer at
each partition pin, memory antenna diodes fixed beside their pins, port
budgets on fixed reference latencies with the top's clock tree held to a
designed 3.10 ns, partition views with input-slew tables, and the top's
clock regions balanced on extracted parasitics (*Bowral-BDM
specification*, sections 5.3, 5.4, 6, 6.1 and 6.2). It also changes the
function in three places:

- The partition and the channelizer port are guarded against descriptors
  that the interface does not support (sf codes 5 to 7, lengths off 768 to
  2,048 chips), so that only such a burst's soft output is undefined
  (*Bowral-BDM specification*, sections 3.2, 4.2 and 4.3).
- The descriptor table returns the latest waiting write to the address of
  a read, so that a burst that starts on the edge after a burst of one or
  two words uses every write accepted before its start (*Bowral-BDM
  interface*, section 5).
- The partition's soft-output queue holds six words, so that no word is
  lost while `so_ready` stays low for 110 x SF/16 cycles at SF 256
  (*Bowral-BDM interface*, section 10.2; *Bowral-BDM partition datapath*,
  section 10), with the directed test `make so-stall`, which fails on the
  four-word queue.

The candidate is not released. Run 53 (commit dca9871) gave SIGNOFF PASS
with `--release` at both levels, but the top's coupling check (-0.115 ns
at twice the coupling) and top view comparison (`scan_in[22]` 2 ps beyond
its 0.040 ns margin) failed. Both were traced and fixed in the flow: each
routed round of the top's closure ECO now times its own extraction at
twice the coupling and sizes cells up on the short paths, and the
partition views table six data slews. On run 53's layouts the top then
read +0.204 ns at twice the coupling and its worst scan view port 0.036 ns
(run 55's record). Run 55 (commit 7c3f7d4) is the first clean build with
the six-word queue: the partition gave SIGNOFF PASS with `--release`,
record check included against its figures recorded from run 54's build,
and passed its current density, scan flush and full DRC checks; the top's
closure ECO stopped on a segmentation fault in its new coupled sizing,
fixed in 5e10da8. Run again on run 55's tree with the fix, the ECO ends,
the coupling check passes on its layout (top +0.126 ns at twice the
coupling), and the top's sign-off passes all but its record check (184
excepted endpoints against run 50's 186), but the top's slow view fails its
derate step and one pair lead is 0.006 ns outside its tolerance; the top had lost about 0.26 ns of setup
before its ECO against run 53, which is not yet traced. The
table figures of this README come from runs
38, 45 and 48 as each row says; this README's commit is the newest. The
release history and the detail of open items are in
[runs/README.rst](runs/README.rst).

## Targets and results

Figures of run 38 unless the source column names another run. Figures
marked as estimates rest on placement parasitics or the planned power.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 384 Mchip/s | 384.0 Mchip/s | bench `workload`, run 38 |
| Carrier-loop latency | at most 9 cycles | 9 cycles, SF 16 and SF 256, patched RTL | `make loop-latency`, run 38 |
| Testbench | every run passes | 12 of 12 at both levels on the patched RTL and on both netlists | sign-off, run 38 |
| Coverage, lines and branches | 90% | 99.62% and 99.26% (partition), 99.54% and 99.26% (top) | sign-off, run 38 |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 85% (partition), 86.7% and 80% (top) | sign-off, run 38 |
| Partition sign-off | SIGNOFF PASS | PASS at the release bars, 31 checks, frozen check and goals met | run 38 |
| Partition setup / hold | met at both corners | +0.667 ns / +0.038 ns | run 38 |
| Partition IR drop, current density | 0.4%; 70% of the LEF limit at 1.25 times | 0.58 mV; 29.1% (Metal1) | run 38 |
| Top sign-off | SIGNOFF PASS | PASS at the release bars, 32 checks, frozen check and goals met | run 38 |
| Top setup / hold | met at both corners | +0.567 ns / +0.078 ns | run 38 |
| Top clock slew, port skew | 150 ps; 0.5 ns | 85.7 ps; 0.119 ns (slow) | run 38 |
| Top IR drop, current density | 1.2%; 70% at 1.25 times | 6.21 mV (0.517%); 58.2% (Metal1) | run 38 |
| DRC and LVS, both levels | clean | 0 markers at the release bars and on the full deck; LVS matched | run 38 |
| Metal-only change | no cell added, removed, moved or resized; base layers unchanged | 0 of each at both levels; GDS differs on Metal1 to Metal5 and Via1 to Via4 only | frozen check, `make eco-layers`, run 38 |
| Power, workload | grid budget | 199.6 mW in all, 40.93 mW a partition (typical, estimate) | run 38 |
| Clock after routing | regions within 60 ps, pair leads 1.10 +-0.10 ns, memory advances 0.90 +-0.06 ns (slow) | regions spread 0.104 ns, not met; pairs and memories within | `make clock-report`, run 38 |
| Coupling, doubled for setup, zero for hold | no negative slack | partition +0.070 ns at x2, +0.025 ns at x0; top +0.068 ns at x2, +0.024 ns at x0 | `make coupling-check`, run 38 |
| Flat timing across the boundary | met in both modes and corners | hold +0.110 ns fast, setup +2.090 ns slow | `make flat-timing`, run 38 |
| Scan | every functional flop on a chain | all 41 chains flushed on the final netlists | `make scan-flush-top`, run 38 |
| Memory BIST on the final netlists | pass and fail for each macro over the ring | all 18 pass; six stuck-cell macros read fail | `make bist-gate`, run 38 |
| Reset behaviour | no unknown control output | passes, three reset cases | `make reset-x`, run 38 |
| Partition views against gates | no pin more than 0.05 ns optimistic | input hold up to 0.287 ns optimistic (`wr_data`), not met | `make view-accuracy`, run 38 |
| Top views against gates | within the stated margins | functional ports within 1 ps, scan ports up to 0.031 ns | `make top-view-accuracy`, run 38 |
| Hand-off constraints | read with the kit and the hand-off alone | one file a mode and corner, every session within 25 ps of sign-off; bad copies fail | `make handoff-check`, run 38 |
| Channels between partitions | at most 30 um | 19.66 um | run 08 |


## Candidate 1.4

Figures of run 45 (commit 52cffa8, partition on 14 threads, top on 10,
before the descriptor guards) against release 1.3 (run 38) and run 43; the
full comparison is in [runs/45_release_1_4.rst](runs/45_release_1_4.rst).
Run 46 built the guarded RTL once and recorded its figures; run 47 and
run 48 are the clean builds that compared with them
([runs/46_unsupported_record.rst](runs/46_unsupported_record.rst),
[runs/47_unsupported_signoff.rst](runs/47_unsupported_signoff.rst),
[runs/48_unsupported_signoff.rst](runs/48_unsupported_signoff.rst)).

| Target | Specification | Release 1.3 (run 38) | Run 45 | Run 48 (guarded RTL) | Source |
|---|---|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | PASS | PASS at the release bars | FAIL: record check only (and levels at the top), against run 46's figures | sign-off |
| Partition setup / hold | met at both corners | +0.667 / +0.038 ns | +0.645 / +0.071 ns | +0.625 / +0.065 ns | sign-off |
| Top setup / hold | met at both corners | +0.567 / +0.078 ns | +0.434 / +0.081 ns | +0.451 / +0.073 ns | sign-off |
| Partition views against gates | every pin within 0.05 ns | up to 0.287 ns optimistic | within 0.043 ns | within 0.025 ns | `make view-accuracy` |
| Top views against gates | within the stated margins | met | met (scan 0.038 ns) | met | `make top-view-accuracy` |
| Stricter antenna deck | none above 220; 200 to 220 listed | 260.3 | 202.66 (one top hold cell, listed) | 201.09 (two top register inputs, listed) | `make antenna-strict` |
| Clock regions after routing | spread at most 60 ps | 0.104 ns | 0.043 ns | 0.034 ns | `make clock-report` |
| Bank macro advances | 0.90 +-0.06 ns | within | 0.891 to 0.902 ns | 0.866 to 0.922 ns | `make clock-report` |
| Top memory advances | 0.90 +-0.06 ns | within | 0.943, 0.922 ns | 0.594, 0.618 ns, not met | `make clock-report` |
| Coupling, doubled / zero | no negative slack | met | partition +0.127 / +0.039 ns; top -0.069 / +0.064 ns, not met | partition +0.125 / +0.046 ns; top +0.373 / +0.036 ns | `make coupling-check` |
| Flat timing, hand-off check | met | met | met | met (hold +0.150 ns fast) | `make flat-timing`, `make handoff-check` |

## Closed and open

Closed: the full-size RTL, model and testbench with release 1.3's function
folded in; releases 1.2 (run 34) and 1.3 (run 38); the guards for
descriptors that the interface does not support (sf codes 5 to 7, lengths
off the range, one-word bursts back to back), with the bench run
`unsupported` that fails on the RTL before them and passes at both levels;
the sign-off record renewed in a run of its own (`make signoff-record`)
and compared by the next clean build; for the candidate, the written
change and its review (design review R58 to R71), the partition views, the
top views, the fixed port budgets and the top's designed latency, the clock
regions, pair leads and memory advances after routing, the memory diodes
and the stricter antenna deck, and the hand-off with its check (run 45);
the partition's fill step and the top's closure ECO extracting and
checking their routed layouts again, a round a session, and the coupling
check met at both levels (run 48); on RTL, the descriptor table's return
of a waiting write to a read of its address, with two cases of the bench
run `unsupported` (a supported burst on the edge after a one-word and
after a two-word burst, writes accepted at those bursts' edges) that fail
on the table before the change; the time a settings transfer stays in
flight, stated in *Bowral-BDM interface*, section 8.3; on RTL, the
six-word soft-output queue with the directed test `so-stall`, which fails
on the four-word queue at SF 256 and passes at all five SFs; for the
partition of the candidate, SIGNOFF PASS with `--release` and record
check in run 55.
CI passed on a fresh clone of 0beaadf with an empty HOME (21 of 21 steps;
60 min on one CPU beside run 50, about 13 min alone).

Open (detail in [runs/README.rst](runs/README.rst) and `signoff/pending`):

- Release 1.4 needs a clean `make signoff` of 5e10da8 or later: run 55
  stopped in the top's closure ECO, and the top's record rows are still
  run 50's.
- With the six-word partition and six-slew views the top reads 0.26 ns
  less setup at the start of its ECO than in run 53. Run 55's ECO again on
  its tree read 0.202 ns short at twice the coupling in its own rounds,
  which time port paths from constraints read before the extraction; the
  coupling check passed on that layout (top +0.126 ns at x2). There the
  top's slow view failed its derate step, the pair lead of `u_part2` read
  0.994 ns against 1.10 +-0.10 ns, and the top's sign-off passed every
  check but the record (184 excepted endpoints against 186 recorded;
  setup +0.220 ns, hold +0.054 ns); none is traced yet ([runs/55_queue_signoff.rst](runs/55_queue_signoff.rst)).
- The partition's clock pin has no buffer at the pin: its 0.172 pF of
  inner wire sits lumped on the view's pin, and every view figure at the
  slow corner carries about 0.035 ns of it (*Bowral-BDM integration
  notes*, section 9).
- Five top gates read 200 to 220 under the stricter antenna deck (largest
  203.99, run 53), listed.
- Top mutant 17's proof rests on an unproved assumption and covers
  supported burst lengths only; three branches are reached only on gates
  or keep unproved reasons; no density check.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the front end of both levels (lock,
design, bench, mutants, coverage), the project's own tests and proofs with
the stricter antenna check's own test, a parse of every reStructuredText
file, the partition flow through placement with its floorplan check, scan
flush and a dry run of the metal-change scripts, the top's synthesis, and
the early sign-off check of both levels.

`make signoff` builds both levels from a clean checkout to GDS with the
top's closure ECO, runs the sign-off of both levels with `--release`, the
project's own checks, and the hand-off with its check. Its record check
compares the build with `runs/signoff.csv`. After a change that moves the
figures, `make signoff-record` records a built tree's figures in a run of
their own, and the renewed file is committed, so that the next clean build
compares with figures committed before it. Release 1.3 is built by
`make signoff` at its own commit, 225102b. Its metal-change scripts,
patches and ECO configurations, which the respin no longer needs, are kept
unchanged in `eco/release_1_3/`, outside the build and CI; they run at
commit 225102b.

| Target                    | What it does                                                  |
|---------------------------|---------------------------------------------------------------|
| `make part-gds`, `make top-gds`, `make top-eco` | Flow of each level, and the top's closure ECO |
| `make part-abstract`, `make top-abstract` | Timing views and LEF of each level |
| `make signoff-record`     | Records a built tree's main figures in `runs/signoff.csv`, in a run of its own |
| `make eco-part`, `make eco-top` | A metal change (`ECO_CHANGE_bdm_part`, `ECO_CHANGE_bdm_top`) on the released layout of each level (`eco/metal_eco.tcl`) |
| `make eco-dry-part`       | The metal-change scripts on the placed partition, with a change that has no function |
| `make threshold`          | Pilot amplitudes behind the acquisition threshold, from the model |
| `make antenna-strict`     | The kit's antenna deck made stricter, on both levels' GDS (`antenna-strict-test`: bad inputs that must fail) |
| `make handoff-check`      | Times each level, mode and corner from the hand-off files alone (`handoff-check-test`: bad copies that must fail) |
| `make flat-timing`, `make coupling-check`, `make view-accuracy`, `make top-view-accuracy`, `make clock-report` | Own timing checks across the levels |
| `make scan-flush-part`, `make scan-flush-top`, `make bist-gate`, `make reset-x`, `make loop-latency`, `make so-stall` | Own functional checks on netlists and RTL |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
OpenSTA, KLayout's Python module, Verilator, Icarus Verilog, SymbiYosys with
Yices for the proofs, Python 3 with numpy and docutils, ImageMagick for the
layout pictures, and the IHP SG13G2 PDK under `/opt/pdk`.
