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

The routed top of release 1.2 after its closure ECO (run 34): the four
partitions around the spine, the north strip with the two top memories, and
the TopMetal2 supply mesh over the whole die.

## Targets and results

The figures come from run 34, the release run of version 1.2: one
`SIGNOFF_RECORD=1 make signoff` at commit e746be7 on a fresh clone with an
empty `build/`. Figures marked as estimates rest on placement parasitics or
the planned power.

| Target                          | Specification                 | Measured                                    | Source                    |
|---------------------------------|-------------------------------|---------------------------------------------|---------------------------|
| Sustained throughput            | at least 384 Mchip/s          | 384.0 Mchip/s                               | bench `workload`          |
| Carrier-loop latency            | at most 9 cycles              | 9 cycles at all 8 word positions, SF 16 and SF 256 | `make loop-latency`, run 34 |
| Testbench                       | every run passes              | 12 of 12 at both levels, on RTL and on both netlists | sign-off run 34 |
| Coverage, lines and branches    | 90%                           | 99.62% and 99.26% (partition); 99.54% and 99.25% (top), every unreached branch with its reason | run 34 |
| Mutants caught                  | 85% of 30, 70% of 20          | 93.3% and 85% (partition); 86.7% and 80% (top); of the 13 survivors, 8 proved to change no output and 2 caught by the stuck-cell BIST on RTL; a port trace of all 12 runs shows none of the 13 | run 34, runs 25 and 24 |
| Partition sign-off              | SIGNOFF PASS                  | SIGNOFF PASS at the release bars, 30 checks, die-area goal met, record 15 of 15 within 2% | run 34 |
| Partition setup / hold          | met at both corners           | +0.667 ns / +0.038 ns (fast corner)         | run 34                    |
| Partition IR drop, workload     | at most 0.4% (4.8 mV)         | 0.58 mV                                     | run 34                    |
| Partition current density       | under 70% of the LEF limit at 1.25 times | at most 29.1% of the 70% (Metal1 rail) | run 34, `make part-current-density` |
| Partition DRC and LVS           | clean                         | 0 markers on 590 rules at the release bars and on all 862 rules; LVS matched | run 34 |
| Partition utilization, aspect   | 53% placed, aspect at most 1.5 | 54.1% placed with spares (53.5% without), 55.9% routed, 1.28 | run 34 |
| Spare cells                     | 1% to 2% of the logic, every logic cell near a spare of each type | 494 in the partition (1.5%), farthest cell 219 um from a spare of a type (bound 260 um); 286 at the top (1.9%), 322 um (bound 350 um) | run 33, floorplan check (layout unchanged in run 34) |
| Power, workload                 | grid budget on the measured power (180 mW planned) | 199.6 mW in all, 40.93 mW a partition, typical | run 34 |
| Top sign-off                    | SIGNOFF PASS                  | SIGNOFF PASS at the release bars, 31 checks, die-area goal met, record 16 of 16 within 2% | run 34 |
| Top setup / hold                | met at both corners           | +0.567 ns / +0.078 ns (fast corner) | run 34                    |
| Top clock slew, port skew       | 150 ps typical; 0.5 ns        | 85.7 ps; 0.122 ns (slow), 0.082 ns (typical), 0.060 ns (fast) | run 34                    |
| Top IR drop, workload           | at most 1.2% (14.4 mV)        | 6.21 mV (0.517%), fed at its ten taps only | run 34                    |
| Top current density             | under 70% of the LEF limit at 1.25 times | at most 57.5% of the 70% (Metal1 rail) | run 34, `make top-current-density` |
| Top DRC and LVS                 | clean                         | 0 markers on 590 rules at the release bars and on all 862 rules; LVS matched | run 34 |
| Clock after routing             | regions within 30 ps, pair leads 1.10 +-0.10 ns, memory advances 0.90 +-0.06 ns (slow corner) | pairs 1.086 to 1.180 ns, top memories 0.906 and 0.855 ns, bank macros 0.856 to 0.910 ns; regions spread 0.104 ns (0.207 ns in release 1.1), not met | `make clock-report`, run 34 |
| Coupling, doubled for setup and zero for hold | no negative slack | partition: +0.070 ns setup at x2, +0.020 ns hold at x0; top: +0.232 ns setup at x2, +0.023 ns hold at x0 (run 33: -0.295 and -0.020 ns) | `make coupling-check`, run 34 |
| Channels between partitions     | at most 30 um                 | 19.66 um                                    | run 08                    |
| Partition size                  | 25,293 logic cells (estimate of 18,000 corrected) | 25,293 logic cells at `N_LAGS` = 6 | run 34        |
| Top size                        | 8,796 logic cells (estimate of 12,000 corrected) | 8,796 logic cells         | run 34               |
| Reset behaviour                 | no unknown control output     | passes, three reset cases (Icarus) | `make reset-x`, run 34    |
| Scan                            | every functional flop on a chain, top chains within 10% of a partition chain | all 41 chains of the final netlists flushed: 11,808 partition flops on 32 chains of 369, 2,940 clk flops on 8 chains of 364 to 368, 103 ring_clk flops; 76 spare flops in each partition and 44 at the top off the chains, every input tied | `make scan-flush-top`, run 34 |
| Memory BIST on the final netlists | started and read over the ring, pass and fail for each macro | all 18 pass over the ring and in the mid-traffic and aborted runs; stuck cells in macros 0, 5, 10, 15, 16 and 17 read fail over the ring at exactly those six | `make bist-gate`, run 34 |
| Flat timing across the boundary | met in both modes and corners | PASS: hold +0.110 ns fast, +0.560 ns slow; setup +2.130 ns (func slow) | `make flat-timing`, run 34 |
| Hand-off constraints            | read with the kit and the hand-off alone | every level, mode and corner read without error, unmatched constraint or unconstrained endpoint; all 16 worst slacks equal sign-off's; spare flops the only unclocked registers | `make handoff-check`, run 34 |
| Partition views against gates   | no pin more than 0.05 ns optimistic | input setup within 0.026 ns on functional pins of release 1.1 (run 29); on release 1.2 up to 0.287 ns optimistic on input hold (`wr_data`), 0.077 ns on the build of commit 45ff027 with the slews committed after it (run 36), not met; scan pins 0.384 to 0.417 ns apart, from the port budgets' reference register and not from the views | `make view-accuracy`, runs 29, 34 and 36 |
| Top views against gates         | no port more than 0.05 ns optimistic | functional ports within 0.001 ns, scan ports up to 0.031 ns optimistic at the slow corner (release 1.1: 0.257 and 0.443 ns); on the build of commit 45ff027 scan inputs up to 0.053 ns, beyond the check's 0.040 ns margin (failed) | `make top-view-accuracy`, runs 29, 34 and 36 |

## Status

Release 1.2 is commit e746be7, built and signed off in run 34 by one
`SIGNOFF_RECORD=1 make signoff` on a fresh clone with an empty `build/`
(03:39 to 06:54 UTC, 32 steps passed, none failed and none listed as a
miss): SIGNOFF PASS at both levels with `--release` and the record renewed
by the script's own record runs, the kit's full DRC deck clean at both
levels, and every own check passing, the coupling check included. RTL and
testbench are those of release 1.1 (`git diff 04a0d07 -- rtl tb` is
empty), and release 1.1 stays buildable at commit 04a0d07. The README and
the run record are in the commits that follow e746be7. After the release,
the partition views' data slews were measured again on the 1.2 top and
committed (run 35). Commit 45ff027, which carries them, was built in run
36 by one `SIGNOFF_RECORD=1 make signoff` on a fresh clone (11:32 to 13:08
UTC): SIGNOFF PASS at both levels with `--release` (top setup +0.506 ns,
hold +0.085 ns), the full DRC deck clean at both levels, and 31 of 32
steps passed; the top view comparison failed, with five scan inputs up to
0.053 ns optimistic for setup at the slow corner against its 0.040 ns
margin. That commit is therefore not a release, and release 1.2 is built
from commit e746be7. `runs/signoff.csv` on the newest commit holds the
figures of run 36, so that `make signoff` there compares against its own
build; the release 1.2 record is the one committed with run 34. CI
(`.ci/run` from a fresh clone with no HOME) passed 17 of 17 on commit
45ff027.

Run 33 (commit 23fb0e4) was the first candidate. It did not end as one
`make signoff` (the sign-off command refuses `--record` together with
`--release`, and one slew raised by the ECO's rerouting was fixed on the
same build), and the top failed the coupling check. Run 34 adds to it a
buffer beside each small driver of a long wire on a path short at doubled
coupling and the shift-mode reset removal check in the top's closure ECO
(design review R43 and R44), and runs the partition's sign-off beside the
top's build. Both layouts ahead of the ECO equal run 33's.

Release 1.2 adds, against release 1.1:

- spare cells at both levels for metal-only fixes, 494 in the partition
  and 286 at the top in clusters of 13 with their ties, a spare-cell table
  of each level in the hand-off, and floorplan, scan and hand-off checks
  that know them (specification section 5.4, runs 27 and 33);
- partition and top views that carry the top's data slews and the 5%
  derate that the timing-model writer sets aside (run 29);
- the clock trunk, the partition pairs and the memory branches balanced
  again on global routes with the kit's extraction resistance, and the
  tree step splitting clock drivers over the fanout limit (run 30);
- a coupling check (setup with the coupling counted twice, hold without
  it) and its repair in the partition's fill step and the top's closure
  ECO (runs 31, 32 and 34);
- the partition's placement density derived and kept at 0.60 (run 28), and
  the kit's extra DRC rules read on both released layouts in `make signoff`;
- the findings of a reading of the written change before its runs (design
  review R27 to R42) and of the coupling check (R43 and R44).

Closed: the full-size RTL of both levels, the bit-exact model, the
testbench with its twelve runs, both levels from RTL to GDS with spare
cells and through sign-off at the release bars in one `make signoff`
(run 34), the coupling check at both levels, the kit's full DRC
deck on both layouts, the flow's final report in agreement with sign-off,
the current density of both grids, flat timing through the partition pins
in both modes at both corners, the scan flush of all 41 chains of the final
netlists, memory BIST on the final netlists started and read over the ring
with six faulty macros flagged, the carrier-loop latency test, the
four-state reset test, the hand-off of both levels with constraints that
read on their own and spare tables, the top views against the gates within
0.031 ns, and CI (`.ci/run` from a fresh clone with an empty HOME: 17 of
17 on commit 0154b57, which carries the record of run 34, in 16 min 56 s,
and on commits 4926d90 and 405ee03 of run 33).

Open:

- The partition views do not meet the aim of 0.05 ns on the release 1.2
  layouts (runs 33 and 34): input hold reads up to 0.287 ns optimistic at
  the slow corner on `wr_data` bits, where a view lumps the partition's
  inner wire on the pin while the gates see its resistance (run 29); with
  the slews of the 1.2 top (run 35, after the release) that figure falls
  to 0.077 ns on the build of run 36. The scan pins read up to 0.384 ns apart in functional mode because the top's
  port budgets take their reference register from the mean clock arrival,
  which the partitions' own registers move when they are timed as gates
  (integration notes, section 9); that part is not an error of the views,
  but the comparison does not yet separate it. The views of release
  1.2 take their data slews from the release 1.1 top; measured again on
  the top of run 34, 506 of the 840 slow-corner figures differ by more
  than 0.05 ns and the largest by 1.18 ns. The new figures are committed
  and were built in run 36. Sign-off holds because flat timing through the
  partition pins passes (hold +0.110 ns fast) and the closure ECO raises
  the partition input hold checks to the flat figures.
- The clock trunk's regions are balanced to 16 ps on global routes but
  spread 0.104 ns after routing and the ECO (runs 33 and 34), against the
  aim of 60 ps; the strip's regions come out earlier than the spine's. At the fast corner the
  south pair's lead (0.47 ns) is below the 0.48 ns that the partition
  inputs need without delay cells, so hold there rests on the flow's
  repair, which sign-off checks. On the build of commit 45ff027 (run 36)
  the regions spread 0.096 ns, still not met, and the south pair's fast
  lead is 0.485 ns.
- The top view comparison fails on the build of commit 45ff027 (run 36):
  scan inputs read setup up to 0.053 ns optimistic at the slow corner
  against the check's margin of 0.040 ns for scan ports there (release
  1.2: 0.031 ns). The 41 scan inputs spread from 0.080 ns pessimistic to
  0.053 ns optimistic around a mean of -0.008 ns. `scan_in[11]` feeds
  `u_part1/scan_in[3]` through a delay cell and a repeater only, so at
  least that much of the partition views' scan-pin error is the views'
  own, and not only the port budgets' reference register named below;
  which part of the view gives it is not yet traced. Shift-mode setup
  slack at the top is +6.68 ns there.
- The coupling check doubles every coupling capacitance, clock nets
  included, and models neither timing windows nor aggressors that switch
  the same way. The top's margin with the coupling doubled is +0.232 ns,
  and without it +0.023 ns for hold, at the partition's write-data pins.
  On the build of run 36 the doubled-coupling setup margin is only
  +0.041 ns, on the decoder link's skid register.
- Two mutants survive with reasons that are not proved (run 25 and the
  specification's verification section): top 16 (a later candidate of the
  partition pick, never used because banks free in arrival order) and
  partition 93 (a write hold during BIST, which the top's port closing
  makes unreachable). With either in, every port of the top and of the
  four partitions in all twelve bench runs matched the run without it, in
  a trace made outside the sign-off command (run 34 record). Partition 93
  rests on a margin of zero cycles: the last word forwarded before the
  write hold reaches the write register in the same cycle as the hold's
  clear. Partition mutant 106 cannot be shown by any cell fault in the
  kit's macro model. Ten others are proved to change no
  output or caught by the stuck-cell BIST on RTL, but the sign-off command
  still counts them, so the caught figures stay at 93.3% and 85%
  (partition) and 86.7% and 80% (top), within the bars.
- Three unreached branches keep reasons that are not constants, so they
  stay in the coverage figure: the BIST compare mismatches (a faulty cell,
  reached only by the stuck-cell run on gates), a zero-length burst in
  `rd_sched`, and a phase-job start in `freq_seed` that the pipeline
  latencies never produce.
- The hand-off constraints count port budgets from one register a corner,
  so a timer must set `bdm_corner` before reading them, and must switch on
  recovery, removal and clock-gating checks to read the sign-off figures.
- Neither DRC run checks density.
- The partition exceeds the plan's first estimate of 18,000 cells by 41% at
  the smallest accepted lag count (6); the specification's estimate is
  corrected to the measured 25,293 cells, and the top's to 8,796.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the front end of both levels (lock, design,
bench, mutants, coverage), the project's own tests and proofs, a parse of
every reStructuredText file, the partition flow through placement with its
floorplan check and scan flush, the top's synthesis, the SPEF join's test,
and the early sign-off check of both levels. `make` builds every result
from the committed files into `build/`, and `make signoff` builds both
levels from a clean checkout to GDS with the top's closure ECO, runs both
sign-off runs (the partition's beside the top's ECO, the top's once the
partition's report is written, with the gate-level checks beside it), the
project's own checks, the kit's full DRC deck at both levels, the coupling
check and the hand-off views with their check. `SIGNOFF_RECORD=1 make
signoff` first records each level's figures in a run of their own, after a
change that moves them.

| Target                       | What it does                                                  |
|------------------------------|---------------------------------------------------------------|
| `make cases`                 | Regenerates the test vectors in `tests/cases` from the model  |
| `make cases-check`           | Checks that the committed vectors equal a fresh generation    |
| `make check`                 | `signoff run --only lock,design,bench` at both levels         |
| `make part-place`            | Partition: synthesis, floorplan, grid, scan, placement        |
| `make part-gds`              | Partition: clock tree, repair, routing, fill, GDS             |
| `make part-abstract`         | Partition LEF and a Liberty view a corner, for the top        |
| `make part-check`            | Floorplan, scan and spare-cell rules on the placed partition  |
| `make top-place`             | Top: synthesis with the partition as a black box, placement   |
| `make top-gds`               | Top: clock branches, routing, fill, GDS                       |
| `make top-eco`               | Top: closure ECO on the routed database (`build/bdm_top_eco`), whose results sign-off reads |
| `make top-abstract`          | Top LEF (supply pins the ten TopMetal2 taps) and a functional-mode Liberty view a corner, checked |
| `make top-report`            | Top: pin distances and slack by path class at placement       |
| `make part-power-sources`    | Partition feed points from the top floorplan (`-check` compares) |
| `make part-current-density`, `make top-current-density` | Grid current density, feed points and drop from a sign-off run |
| `make flat-timing`           | Setup and hold through the partition pins, both netlists flat, one joined SPEF a corner |
| `make view-accuracy`         | Partition views against flat timing, pin by pin, at both corners |
| `make top-view-accuracy`     | Top views against the gates, port by port, at three corners, against the stated margins |
| `make clock-report`          | Designed clock latencies (regions, pairs, memory branches) against the final layouts at the slow and fast corners |
| `make coupling-check`        | Setup at the slow corner with the coupling doubled and hold at the fast corner without it, both levels and modes (`coupling-check-test`: bad inputs that must fail) |
| `make part-view-slew`        | Renews the committed slews of the partition views from a named top layout |
| `make flat-spef-test`        | The SPEF join on a small case, and two bad inputs that must fail |
| `make bist-gate`             | BIST runs on the top and partition netlists together: three from the testbench, and two started and read over the ring, one with stuck cells in six macros that must read fail |
| `make bist-rtl`              | Stuck-cell BIST over the ring on RTL copies with the partition's BIST mutants applied |
| `make proofs`                | Decided proofs of the datapath bounds and of mutants that no legal input exposes (`tests/formal`) |
| `make rst-check`             | Parses every reStructuredText file and fails on any warning   |
| `make scan-flush-part`, `make scan-flush-top` | Scan flush through every chain              |
| `make early`                 | `signoff run --early` at both levels                          |
| `make loop-latency`          | Carrier-loop latency test                                     |
| `make reset-x`               | Four-state reset simulation (Icarus)                          |
| `make macro-drivers`         | Descriptor table pins driven only by registers without reset  |
| `make part-pin-order`, `make top-pin-order` | Signal pins in edge order, for the integrator's flow (`build/integration`) |
| `make part-grid`, `make top-grid` | Supply straps, via arrays, supply pins and partition feeds, from the database |
| `make handoff`               | GDS, LEF, Liberty, netlists, SPEF, constraints with resolved references (`make handoff-sdc`), pin orders, grids, spare-cell tables, IR and current density reports into `build/handoff`, checked and listed |
| `make handoff-check`         | Times each level, mode and corner from the hand-off files alone, against the sign-off figures (`handoff-check-test`: six bad copies that must fail) |
| `make signoff`               | All of the above from a clean checkout, with a tally          |
| `make route-pictures`        | Routed layout pictures for `runs/` (ImageMagick)              |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices for the proofs,
Python 3 with numpy and docutils, ImageMagick for the layout pictures, and
the IHP SG13G2 PDK under `/opt/pdk`.

## Repository

| Folder                  | Contents                                                     |
|-------------------------|--------------------------------------------------------------|
| `rtl/`                  | SystemVerilog, one module per file                           |
| `tb/`                   | Top-level self-checking testbench                            |
| `model/`                | Bit-exact datapath model, decoder-stream model, vector generator |
| `tests/`                | Generated vectors, the project's own tests and proofs        |
| `constraints/`          | SDC by level and mode                                        |
| `flow/`                 | ORFS configurations and Tcl hooks                            |
| `designs/`, `signoff/`  | Sign-off configuration, locked limits, pending list          |
| `doc/`                  | Specification, interface, datapath, [integration notes](doc/integration.rst) and design review |
| `runs/`                 | Run table, run records and layout pictures                   |
| `scripts/`              | Own checks, CI steps and the layout picture                  |
