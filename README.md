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

The routed top (run 12): the four partitions around the spine, the north
strip with the two top memories, and the TopMetal2 supply mesh over the
whole die.

## Targets and results

The figures come from the runs named in the last column, whose records are
in `runs/`. The partition's figures come from its sign-off run on commit
1aea736 (run 10), the top's from its layout and sign-off run on the same
commit (run 12). Figures marked as estimates rest on placement parasitics
or the planned power.

| Target                          | Specification                 | Measured                                    | Source                    |
|---------------------------------|-------------------------------|---------------------------------------------|---------------------------|
| Sustained throughput            | at least 384 Mchip/s          | 384.0 Mchip/s                               | bench `workload`          |
| Carrier-loop latency            | at most 9 cycles              | 9 cycles at all 8 word positions, SF 16 and SF 256 | `make loop-latency` |
| Testbench                       | every run passes              | 12 of 12 at both levels, on RTL and on both netlists | sign-off runs 10, 12 |
| Coverage, lines and branches    | 90%                           | 98.85% and 97.83%                           | run 10                    |
| Mutants caught                  | 85% of 30, 70% of 20          | 90% of all, 85% of control mutants (partition) | run 10                 |
| Partition sign-off              | SIGNOFF PASS                  | SIGNOFF PASS, 28 checks                     | run 10                    |
| Partition setup / hold          | met at both corners           | +0.659 ns / +0.037 ns                       | run 10                    |
| Partition IR drop, workload     | at most 0.4% (4.8 mV)         | 0.31 mV                                     | run 10                    |
| Partition current density       | under 70% of the LEF limit at 1.25 times | at most 22.3% of the 70% (Metal1 rail) | run 10, `make part-current-density` |
| Partition DRC and LVS           | clean                         | 0 violations, matched                       | run 10                    |
| Partition utilization, aspect   | 53% placed, aspect at most 1.5 | 53.5% placed, 55.3% routed, 1.28           | runs 02, 10               |
| Power, workload                 | about 180 mW in all (plan)    | 202.3 mW in all, 40.64 mW a partition, typical | runs 10, 12            |
| Top sign-off                    | SIGNOFF PASS                  | SIGNOFF FAIL, every check but DRC: 26 pass, 3 fail (listed in `signoff/pending`) | run 12                    |
| Top setup / hold                | met at both corners           | +0.529 ns / -0.238 ns (26 port endpoints)    | run 12                    |
| Top IR drop, workload           | at most 1.2% (14.4 mV)        | 6.54 mV (0.545%), fed at its ten taps only   | run 12                    |
| Top current density             | under 70% of the LEF limit at 1.25 times | at most 73.6% of the 70% (Metal1 rail)      | run 12, `make top-current-density` |
| Top DRC                         | clean                         | not run (router's check: 0 markers)         | run 12                    |
| Channels between partitions     | at most 30 um                 | 19.66 um                                    | run 08                    |
| Partition size                  | about 18,000 cells (estimate) | 25,293 logic cells at `N_LAGS` = 6          | run 10                    |
| Top size                        | about 12,000 cells (estimate) | 8,796 logic cells                           | run 08                    |
| Reset behaviour                 | no unknown control output     | passes, three reset cases (Icarus)          | `make reset-x`            |
| Scan                            | every flop on a chain         | all 37 chains of the final netlists flushed: 11,808 partition, 2,940 clk and 103 ring_clk flops | `make scan-flush-top`, run 12 |
| Memory BIST on the final netlists | all 18 macros pass          | all 18 pass, with the mid-traffic and aborted runs | `make bist-gate`, run 12  |
| Flat timing across the boundary | met in both modes and corners | FAIL: hold -0.290 ns slow on scan-input paths into the partitions (func); setup +3.700 ns | `make flat-timing`, run 12 |

## Status

The design is not signed off. The partition is: its sign-off run gives
SIGNOFF PASS (run 10). The top is routed to GDS with no router marker, and
its sign-off run, all checks but DRC, is recorded in run 12. The RTL is
frozen at commit 41a6c0e (run records, RTL freeze), and the outlines at
freeze are stated in the specification (section 5.3).

Closed: the full-size RTL of both levels, the bit-exact model, the testbench
with its twelve runs, the partition from RTL to a signed-off GDS with its
current density, the top's clock tree (memory and partition branches with
designed leads), its routing and GDS, the scan flush of all 37 chains of the
final netlists, the carrier-loop latency test, the four-state reset test
and the netlist check of the descriptor table's pin drivers. CI runs
coverage at both levels.

Open:

- Top hold: -0.238 ns at the slow corner on 26 port endpoints (scan
  inputs into the partitions and ring inputs); the fix is a hold repair on
  the routed database as an ECO stage.
- Top clock slew: 283.5 ps against 150 ps on three clock pins of one leaf.
- Top slew and capacitance: one net at 2.732 ns against 2.507 ns, and one
  pipeline register driving 337.2 fF against 300 fF.
- Top DRC was not run: it is the longest check at this size and was left
  until the items above are fixed. The router's own check has no marker.
- The top's clock tree: the sign-off reads 0.728 ns of skew, and the
  decoder registers at the east edge are clocked about 1.2 ns after the
  mean (placement-parasitic estimate), because the tree builder's branch
  points over the partitions are legalized into the spine. Hold repair
  covers it, and a tree along the spine and the strip is the better cure.

- Flat timing through the partition pins misses hold by 0.290 ns on the
  same scan-input paths (listed in `signoff/pending` as `flat_timing`).
- `make signoff` has not yet run end to end from a clean checkout. Its
  steps were run one at a time in this session, on the commits named in
  the run records.
- The partition exceeds its estimate of 18,000 cells by 41% at the smallest
  accepted lag count (6), which the specification's size limit allows.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the front end of both levels (lock, design,
bench, mutants, coverage), the project's own tests, the partition flow
through placement with its floorplan check and scan flush, the top's
synthesis, and the early sign-off check of both levels. `make` builds every
result from the committed files into `build/`, and `make signoff` builds
both levels from a clean checkout to GDS and runs both sign-off runs, the
project's own checks and the hand-off views (it takes several hours).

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
| `make top-report`            | Top: pin distances and slack by path class at placement       |
| `make part-power-sources`    | Partition feed points from the top floorplan (`-check` compares) |
| `make part-current-density`, `make top-current-density` | Grid current density, feed points and drop from a sign-off run |
| `make flat-timing`           | Setup and hold through the partition pins, both netlists flat |
| `make bist-gate`             | The three BIST runs on the top and partition netlists together |
| `make scan-flush-part`, `make scan-flush-top` | Scan flush through every chain              |
| `make early`                 | `signoff run --early` at both levels                          |
| `make loop-latency`          | Carrier-loop latency test                                     |
| `make reset-x`               | Four-state reset simulation (Icarus)                          |
| `make macro-drivers`         | Descriptor table pins driven only by registers without reset  |
| `make handoff`               | GDS, LEF, Liberty, netlists, SPEF and SDC into `build/handoff` |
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
| `doc/`                  | Specification, interface, datapath and design review         |
| `runs/`                 | Run table, run records and layout pictures                   |
| `scripts/`              | Own checks, CI steps and the layout picture                  |
