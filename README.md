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

The routed top of release 1.1 after its closure ECO (run 26, the same
layout as runs 18 and 21): the four partitions around the spine, the north
strip with the two top memories, and the TopMetal2 supply mesh over the
whole die.

## Targets and results

The figures come from run 26, the release run of version 1.1 at commit
04a0d07: `make signoff` from a fresh clone with an empty `build/`, which
built both levels to GDS, ran the top's closure ECO, gave SIGNOFF PASS at
both levels with `--release` and passed every own check. Its layouts equal
those of runs 18 and 21 file for file, so the figures of earlier runs on
the same layouts, named in the last column, still apply. Figures marked as
estimates rest on placement parasitics or the planned power.

| Target                          | Specification                 | Measured                                    | Source                    |
|---------------------------------|-------------------------------|---------------------------------------------|---------------------------|
| Sustained throughput            | at least 384 Mchip/s          | 384.0 Mchip/s                               | bench `workload`          |
| Carrier-loop latency            | at most 9 cycles              | 9 cycles at all 8 word positions, SF 16 and SF 256 | `make loop-latency`, run 26 |
| Testbench                       | every run passes              | 12 of 12 at both levels, on RTL and on both netlists | sign-off run 26 |
| Coverage, lines and branches    | 90%                           | 99.62% and 99.26% (partition); 99.54% and 99.25% (top), every unreached branch with its reason | run 26 |
| Mutants caught                  | 85% of 30, 70% of 20          | 93.3% and 85% (partition); 86.7% and 80% (top); of the 13 survivors, 8 proved to change no output and 2 caught by the stuck-cell BIST on RTL | run 26, runs 25 and 24 |
| Partition sign-off              | SIGNOFF PASS                  | SIGNOFF PASS at the release bars, 30 checks, die-area goal met, record 15 of 15 within 2% | run 26 |
| Partition setup / hold          | met at both corners           | +0.659 ns / +0.037 ns (fast corner)         | run 26                    |
| Partition IR drop, workload     | at most 0.4% (4.8 mV)         | 0.31 mV                                     | run 26                    |
| Partition current density       | under 70% of the LEF limit at 1.25 times | at most 22.3% of the 70% (Metal1 rail) | run 26, `make part-current-density` |
| Partition DRC and LVS           | clean                         | 0 markers on 590 rules; LVS matched         | run 26                    |
| Partition utilization, aspect   | 53% placed, aspect at most 1.5 | 53.5% placed, 55.3% routed, 1.28           | runs 02, 10               |
| Power, workload                 | grid budget on the measured power (180 mW planned) | 198.8 mW in all, 40.64 mW a partition, typical | run 26 |
| Top sign-off                    | SIGNOFF PASS                  | SIGNOFF PASS at the release bars, 31 checks, die-area goal met, record 16 of 16 within 2% | run 26 |
| Top setup / hold                | met at both corners           | +0.635 ns / +0.078 ns (fast corner) | run 26                    |
| Top clock slew, port skew       | 150 ps typical; 0.5 ns        | 112.5 ps; 0.106 ns (slow), 0.061 ns (typical), 0.040 ns (fast) | run 26                    |
| Top IR drop, workload           | at most 1.2% (14.4 mV)        | 6.20 mV (0.516%), fed at its ten taps only | run 26                    |
| Top current density             | under 70% of the LEF limit at 1.25 times | at most 52.3% of the 70% (Metal1 rail) | run 26, `make top-current-density` |
| Top DRC and LVS                 | clean                         | 0 markers on 590 rules at the release bars (0 on 862 with the kit's extra rules in run 18); LVS matched | runs 18, 26 |
| Channels between partitions     | at most 30 um                 | 19.66 um                                    | run 08                    |
| Partition size                  | 25,293 logic cells (estimate of 18,000 corrected) | 25,293 logic cells at `N_LAGS` = 6 | run 26        |
| Top size                        | 8,796 logic cells (estimate of 12,000 corrected) | 8,796 logic cells         | run 26               |
| Reset behaviour                 | no unknown control output     | passes, three reset cases (Icarus)          | `make reset-x`, run 26    |
| Scan                            | every flop on a chain, top chains within 10% of a partition chain | all 41 chains of the final netlists flushed: 11,808 partition flops on 32 chains of 369, 2,940 clk flops on 8 chains of 364 to 368, 103 ring_clk flops | `make scan-flush-top`, run 26 |
| Memory BIST on the final netlists | started and read over the ring, pass and fail for each macro | all 18 pass over the ring and in the mid-traffic and aborted runs; stuck cells in macros 0, 5, 10, 15, 16 and 17 read fail over the ring at exactly those six | `make bist-gate`, run 26 |
| Flat timing across the boundary | met in both modes and corners | PASS: hold +0.120 ns fast, +0.500 ns slow; setup +2.400 ns (func slow) | `make flat-timing`, run 26 |
| Hand-off constraints            | read with the kit and the hand-off alone | every level, mode and corner read without error, unmatched constraint or unconstrained endpoint; all 16 worst slacks equal sign-off's | `make handoff-check`, run 26 |
| Top views against gates         | margins stated for the chip   | functional ports up to 0.257 ns optimistic (slow), scan ports 0.443 ns, all within the stated margins | `make top-view-accuracy`, run 26 |

## Status

Release 1.2 (spare cells at both levels, views with the top's slews and the
derate, the clock balanced on global routes, the coupling check and its
repair; runs 27 to 32) is being signed off in run 33 on the build of a
fresh clone. At the time of this note its partition has passed its release
run (SIGNOFF PASS, 30 checks, at commit 695e19b, record renewed), and the
top's release run is under way after a rerun of its closure ECO at commit
c30c825. Until run 33's record lands, the figures below are those of
release 1.1.

Release 1.1 is commit 04a0d07. Run 26 built it from a fresh clone with
`make signoff` in 2 h 48 min: both levels to GDS, the top's closure ECO, both
sign-off runs with `--release` (SIGNOFF PASS, with nothing on the pending
list), every own check and the hand-off of both levels. Its layouts equal
those of runs 18 and 21 file for file, since release 1.1 changes no RTL,
constraint or flow step that a database is built from. The top is built
with a designed clock trunk (five register regions balanced against each
other, a leg of its own to each partition pair at the designed lead, the
clock gates moved to their registers), with the TopMetal2 keep-out in its
main global route, and with eight scan chains on `clk`. Its closure ECO
(`make top-eco`) repairs no DRC class: it mends hold on the extracted
parasitics, a few slew and load margins, the partition input hold that flat
timing reads, and two clock roots that the tree builder left over the
fanout limit. The RTL is frozen at commit 41a6c0e; the top's scan ports
were widened after freeze for the eight chains (commit 119d15d). The
outlines at freeze are stated in the specification (section 5.3) and met
(die-area goals of both levels).

Release 1.1 adds, against release 1.0: BIST started and read over the ring
on the final netlists with stuck cells in six macros (run 24), decided
proofs for six surviving mutants and the datapath bounds, the stuck-cell
BIST on RTL for the partition's BIST mutants, the demapper's clip reached
and every unreached branch given its reason (run 25), hand-off constraints
that read without the sign-off tool and a check that times the hand-off
as an integrator would (run 23), the top views compared with the gates and
the cause of the partition views' setup error (run 22), and run records
that parse, with CI parsing every .rst file. Commits f9839ad and 028e6a6,
after the release, add the proofs for partition mutant 28 and top mutants
94 and 110; `make proofs` passed all eight on 028e6a6, but `make signoff`
was not run again.

Closed: the full-size RTL of both levels, the bit-exact model, the testbench
with its twelve runs, both levels from RTL to GDS and through a complete
sign-off run at the release bars from one clean `make signoff` (run 26), the
top's designed clock distribution (port skew 0.106 ns, 21% of the 0.5 ns
limit at the slow corner), the flow's final report in agreement with
sign-off (run 19), partition and top views measured pin by pin against
gate-level timing (runs 20, 22), the current density of both grids, flat
timing through the partition pins in both modes at both corners, the scan
flush of all 41 chains of the final netlists, memory BIST on the final
netlists started and read over the ring with six faulty macros flagged,
the carrier-loop latency test, the four-state reset test, the netlist check
of the descriptor table's pin drivers, the top's abstract and Liberty
views, the pin orders and grid descriptions of both levels, the hand-off of
both levels with constraints that read on their own (`make handoff`,
`make handoff-check`), and CI (17 passed from a fresh clone with an empty
HOME: on commit 04a0d07 in 17 min 49 s beside the release run, and on
commit 08db1fb in 14 min 14 s on an otherwise idle machine).

Open:

- Two mutants survive with reasons that are not proved (run 25 and the
  specification's verification section): top 16 (a later candidate of the
  partition pick, never used because banks free in arrival order) and
  partition 93 (a write hold during BIST, which the top's port closing
  makes unreachable). Partition mutant 106 cannot be shown by any cell
  fault in the kit's macro model. Ten others are proved to change no
  output or caught by the stuck-cell BIST on RTL, but the sign-off command
  still counts them, so the caught figures stay at 93.3% and 85%
  (partition) and 86.7% and 80% (top), within the bars.
- Three unreached branches keep reasons that are not constants, so they
  stay in the coverage figure: the BIST compare mismatches (a faulty cell,
  reached only by the stuck-cell run on gates), a zero-length burst in
  `rd_sched`, and a phase-job start in `freq_seed` that the pipeline
  latencies never produce.
- At the release bars the sign-off command leaves out the kit's extra DRC
  rules for a design of over 10,000 cells, so runs 21 and 26 ran 590 rules
  at each level (0 markers). The top's layout, the same file, gave 0 markers
  on all 862 rules in run 18. Neither run checks density.
- The partition views read input setup up to 0.605 ns optimistic at the
  slow corner, from the ideal edge at the data inputs and the missing
  derate, and input hold up to 0.117 ns (slow) and 0.091 ns (fast) (runs 21,
  22). Views given the top's data slews as the maximum slew read at most
  0.208 ns, but they would change the top's layout and are left for the
  next release. Sign-off holds, because flat timing reads at least
  +2.400 ns of setup through the partition pins, and the closure ECO raises
  89 partition input hold checks to the flat figures.
- The top views leave out the block's own 5% derate, so they read up to
  0.257 ns optimistic on functional ports and 0.443 ns on scan ports at
  the slow corner. The integration notes state the margin that the chip
  must keep at each corner.
- The hand-off constraints count port budgets from one register a corner,
  so a timer must set `bdm_corner` before reading them, and must switch on
  recovery, removal and clock-gating checks to read the sign-off figures.
- The regions of the clock trunk are balanced at the slow corner on
  placement parasitics. After routing they spread 0.21 ns at the slow
  corner, the south partition pair leads by 1.43 ns against its designed
  1.10 ns (inside the window of 0.93 to 1.98 ns), and the memories' advance
  reads 1.02 and 1.06 ns against 0.90 ns; sign-off's hold passes at both
  corners (run 18). Balancing on routed parasitics, or at both corners, is
  not done.
- The tree builder left two clock roots over the fanout limit, which the ECO
  splits; the split belongs in the tree step.
- Global route sees no coupling. When the keep-out first moved into the main
  route (run 17), three size-1 gates on the decoder-link read path lost
  0.25 ns to new neighbours after detailed routing; on run 18's layout that
  path has +2.55 ns, but no step of the flow sizes for coupling, and the
  sign-off setup margin (+0.635 ns) is what covers it.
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
project's own checks and the hand-off views with their check (2 h 48 min in
run 26).

| Target                       | What it does                                                  |
|------------------------------|---------------------------------------------------------------|
| `make cases`                 | Regenerates the test vectors in `tests/cases` from the model  |
| `make cases-check`           | Checks that the committed vectors equal a fresh generation    |
| `make check`                 | `signoff run --only lock,design,bench` at both levels         |
| `make part-place`            | Partition: synthesis, floorplan, grid, scan, placement        |
| `make part-gds`              | Partition: clock tree, repair, routing, fill, GDS             |
| `make part-abstract`         | Partition LEF and a Liberty view a corner, for the top        |
| `make part-check`            | Floorplan and scan rules on the placed partition              |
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
| `make handoff`               | GDS, LEF, Liberty, netlists, SPEF, constraints with resolved references (`make handoff-sdc`), pin orders, grids, IR and current density reports into `build/handoff`, checked and listed |
| `make handoff-check`         | Times each level, mode and corner from the hand-off files alone, against the sign-off figures (`handoff-check-test`: five bad copies that must fail) |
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
