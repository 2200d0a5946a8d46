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

The routed top after its closure ECO (run 14): the four partitions around
the spine, the north strip with the two top memories, and the TopMetal2
supply mesh over the whole die.

## Targets and results

The figures come from the runs named in the last column, whose records are
in `runs/`. The partition's figures come from its sign-off run on commit
1aea736 (run 10). The top's come from its closure-ECO layout, made on
commit 1487b0d from the routed top of run 12, and its sign-off run on
commit a73609b (run 14), which differs from 1487b0d only in the target
that draws the layout pictures. `make signoff` from a clean checkout of
commit 52ee870 (run 16) rebuilt both layouts identically and gave the same
sign-off figures.
Figures marked as estimates rest on placement parasitics or the planned
power.

| Target                          | Specification                 | Measured                                    | Source                    |
|---------------------------------|-------------------------------|---------------------------------------------|---------------------------|
| Sustained throughput            | at least 384 Mchip/s          | 384.0 Mchip/s                               | bench `workload`          |
| Carrier-loop latency            | at most 9 cycles              | 9 cycles at all 8 word positions, SF 16 and SF 256 | `make loop-latency` |
| Testbench                       | every run passes              | 12 of 12 at both levels, on RTL and on both netlists | sign-off runs 10, 14 |
| Coverage, lines and branches    | 90%                           | 98.85% and 97.83% (partition); 98.97% and 97.64% (top) | runs 10, 14 |
| Mutants caught                  | 85% of 30, 70% of 20          | 90% and 85% (partition); 86.7% and 80% (top) | runs 10, 14            |
| Partition sign-off              | SIGNOFF PASS                  | SIGNOFF PASS, 28 checks (29 in run 16)      | runs 10, 16               |
| Partition setup / hold          | met at both corners           | +0.659 ns / +0.037 ns                       | run 10                    |
| Partition IR drop, workload     | at most 0.4% (4.8 mV)         | 0.31 mV                                     | run 10                    |
| Partition current density       | under 70% of the LEF limit at 1.25 times | at most 22.3% of the 70% (Metal1 rail) | run 10, `make part-current-density` |
| Partition DRC and LVS           | clean                         | 0 violations, matched                       | run 10                    |
| Partition utilization, aspect   | 53% placed, aspect at most 1.5 | 53.5% placed, 55.3% routed, 1.28           | runs 02, 10               |
| Power, workload                 | grid budget on the measured power (180 mW planned) | 202.3 mW in all, 40.64 mW a partition, typical | runs 10, 14, 16 |
| Top sign-off                    | SIGNOFF PASS                  | SIGNOFF PASS, 30 checks (31 in run 16, with the partition's report) | runs 14, 16 |
| Top setup / hold                | met at both corners           | +0.544 ns / +0.023 ns (fast corner)          | run 14                    |
| Top clock slew, port skew       | 150 ps typical; 0.5 ns        | 106.5 ps; 0.476 ns                     | run 14                    |
| Top IR drop, workload           | at most 1.2% (14.4 mV)        | 6.54 mV (0.545%), fed at its ten taps only            | run 14                    |
| Top current density             | under 70% of the LEF limit at 1.25 times | at most 73.5% of the 70% (Metal1 rail)      | run 14, `make top-current-density` |
| Top DRC and LVS                 | clean                         | 0 markers on 862 rules; LVS matched                                      | run 14                    |
| Channels between partitions     | at most 30 um                 | 19.66 um                                    | run 08                    |
| Partition size                  | 25,293 logic cells (estimate of 18,000 corrected) | 25,293 logic cells at `N_LAGS` = 6 | runs 10, 16        |
| Top size                        | 8,796 logic cells (estimate of 12,000 corrected) | 8,796 logic cells         | runs 08, 16               |
| Reset behaviour                 | no unknown control output     | passes, three reset cases (Icarus)          | `make reset-x`            |
| Scan                            | every flop on a chain         | all 37 chains of the final netlists flushed: 11,808 partition, 2,940 clk and 103 ring_clk flops | `make scan-flush-top`, run 14 |
| Memory BIST on the final netlists | all 18 macros pass          | all 18 pass, with the mid-traffic and aborted runs | `make bist-gate`, run 14  |
| Flat timing across the boundary | met in both modes and corners | PASS: hold +0.060 ns fast, +0.290 ns slow; setup +2.090 ns (func slow) | `make flat-timing`, run 14 |

## Status

Both levels are signed off: the partition gives SIGNOFF PASS in run 10
and the top in run 14, and both again from a clean checkout in run 16. The top was taken to GDS (run 12) and closed by a
scripted ECO stage on its routed database (`make top-eco`, run 14), which
mends what extraction shows and global routing did not: port hold, one
clock leaf's slew, slew and load near their limits, the hold of the
partition inputs as flat timing reads it, and the TopMetal2 wide-line
spacing that the technology LEF lacks. The RTL is frozen at commit
41a6c0e (run records, RTL freeze), and the outlines at freeze are stated
in the specification (section 5.3).

Closed: the full-size RTL of both levels, the bit-exact model, the testbench
with its twelve runs, both levels from RTL to GDS and through a complete
sign-off run, the top's clock tree (memory and partition branches with
designed leads), the current density of both grids, flat timing through the
partition pins in both modes at both corners, the scan flush of all 37
chains of the final netlists, the BIST runs on the final netlists, the
carrier-loop latency test, the four-state reset test and the netlist check
of the descriptor table's pin drivers. CI runs coverage at both levels.
`make signoff` ran from a clean checkout of commit 52ee870 (run 16,
4 h 46 min): both levels to GDS, the ECO, both sign-off runs, every own
check and the hand-off views, with every database identical to the
working build's. Its top sign-off started before the partition's report
was written and failed on the two checks that read it (levels, and the
power recorded as 39.8 mW); the script now waits for that report
(commit 4acef12), and the top's sign-off, run again on the same build in
that order, gives SIGNOFF PASS with the figures above.

Open:

- The corrected order of `make signoff` has been run only in its changed
  part, the top's sign-off after the partition's, on the build of run 16.
- The main flow's global route does not yet keep the 5 um beside the
  TopMetal2 straps; only the ECO stage does, and the layout of run 14
  has it from there. The keep-out belongs ahead of the first routing. A
  trial with it in the top's global route (run 17) left no signal wire on
  TopMetal2, routed clean in the same time and needed a smaller ECO, but
  its sign-off setup was +0.293 ns against +0.544 ns (the decoder-link
  read path) and its DRC did not complete; it is not yet adopted.
- Weaknesses found: the partition views read input hold up to 0.55 ns
  better than the partition's gates do (ideal clock edge at the clock pin,
  inner wire lumped on the pin); the ECO corrects the top against flat
  timing, and views with the real clock slew would be the better cure.
  The top's tree has long branches where the tree builder's branch points
  over the partitions are legalized into the spine: port skew on clk is
  0.476 ns against 0.5 ns, and some trunk nets reach 0.40 ns of slew at
  the slow corner on the flow's parasitics (their sinks are within the
  limit). Fast-corner hold at
  the top is small (+0.023 ns).
- The partition is 41% above the requirements' estimate of 18,000 cells at
  the smallest accepted lag count (6), and the top 27% below its 12,000.
  The specification now states the measured sizes in place of the
  estimates (sections 3.4 and 4.5), with the partition's split by unit
  from a hierarchical synthesis. Neither level was cut or padded toward
  its estimate.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the front end of both levels (lock, design,
bench, mutants, coverage), the project's own tests, the partition flow
through placement with its floorplan check and scan flush, the top's
synthesis, the SPEF join's test, and the early sign-off check of both
levels. `make` builds every result from the committed files into `build/`,
and `make signoff` builds both levels from a clean checkout to GDS with the
top's closure ECO, runs both sign-off runs (the partition's beside the
top's ECO, the top's once the partition's report is written), the
project's own checks and the hand-off views (about five hours).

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
| `make flat-spef-test`        | The SPEF join on a small case, and two bad inputs that must fail |
| `make bist-gate`             | The three BIST runs on the top and partition netlists together |
| `make scan-flush-part`, `make scan-flush-top` | Scan flush through every chain              |
| `make early`                 | `signoff run --early` at both levels                          |
| `make loop-latency`          | Carrier-loop latency test                                     |
| `make reset-x`               | Four-state reset simulation (Icarus)                          |
| `make macro-drivers`         | Descriptor table pins driven only by registers without reset  |
| `make part-pin-order`, `make top-pin-order` | Signal pins in edge order, for the integrator's flow (`build/integration`) |
| `make part-grid`, `make top-grid` | Supply straps, via arrays, supply pins and partition feeds, from the database |
| `make handoff`               | GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders, grids, IR and current density reports into `build/handoff`, checked and listed |
| `make signoff`               | All of the above from a clean checkout, with a tally          |
| `make route-pictures`        | Routed layout pictures for `runs/` (ImageMagick)              |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy, ImageMagick for the
layout pictures, and the IHP SG13G2 PDK under `/opt/pdk`.

## Repository

| Folder                  | Contents                                                     |
|-------------------------|--------------------------------------------------------------|
| `rtl/`                  | SystemVerilog, one module per file                           |
| `tb/`                   | Top-level self-checking testbench                            |
| `model/`                | Bit-exact datapath model, decoder-stream model, vector generator |
| `tests/`                | Generated vectors and the project's own tests                |
| `constraints/`          | SDC by level and mode                                        |
| `flow/`                 | ORFS configurations and Tcl hooks                            |
| `designs/`, `signoff/`  | Sign-off configuration, locked limits, pending list          |
| `doc/`                  | Specification, interface, datapath, [integration notes](doc/integration.rst) and design review |
| `runs/`                 | Run table, run records and layout pictures                   |
| `scripts/`              | Own checks, CI steps and the layout picture                  |
