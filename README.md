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

![Placed top](runs/bdm_top_place.png)

The top placed around the four partitions (run 08): the north strip with the
two top macros, the spine, and the interface registers fenced at the west
(channelizer), east (decoder) and north pins, coloured by unit.

## Targets and results

The figures come from the runs named in the last column, whose records and
commits are in `runs/` (the partition's sign-off run 07 on commit 28084c0,
the top's placement run 08 on commit 41a6c0e). Figures at placement use ideal clocks and
placement parasitics, and the IR figures rest on the planned power, so both
are estimates.

| Target                          | Specification                 | Measured                                    | Source                    |
|---------------------------------|-------------------------------|---------------------------------------------|---------------------------|
| Sustained throughput            | at least 384 Mchip/s          | 384.0 Mchip/s                               | bench `workload`          |
| Carrier-loop latency            | at most 9 cycles              | 9 cycles at all 8 word positions, SF 16 and SF 256 | `make loop-latency` |
| Testbench                       | 12 runs pass                  | 12 of 12, at both levels                    | `signoff --only bench`    |
| Coverage, lines and branches    | 90%                           | passes at both levels                       | `signoff --only coverage` |
| Mutants caught                  | 85% of 30, 70% of 20          | pass at both levels (partition 27 of 30)    | `signoff --only mutants`  |
| Partition utilization           | 53% placed                    | 53.7% placed, 55.4% routed                  | runs 02, 04               |
| Partition aspect                | at most 1.5                   | 1.29 (1,599 x 1,237 um)                     | run 02                    |
| Partition setup, slow corner    | met                           | +0.656 ns, extracted, TNS 0                 | run 07 (sign-off)         |
| Partition hold, both corners    | met                           | +0.039 ns                                   | run 07 (sign-off)         |
| Partition IR drop, workload     | at most 0.4%                  | 0.026% (0.31 mV)                            | run 07 (sign-off)         |
| Partition DRC and LVS           | clean                         | 0 DRC violations, LVS matched               | run 07 (sign-off)         |
| Partition current density       | under 70% of the LEF limit at 1.25 times | at most 22.2% of the 70% (Metal1 rails) | run 07, `make part-current-density` |
| Peak power, workload            | about 180 mW in all (plan)    | 40.6 mW a partition, typical; top not run   | run 07 (sign-off)         |
| Top setup at placement          | within 5% of the period       | +0.934 ns internal, +1.77 ns ports          | run 08                    |
| Channels between partitions     | at most 30 um                 | 19.66 um                                    | run 08                    |
| Top IR drop, workload power     | at most 1.2% (14.4 mV)        | 11.9 mV VDD, 12.4 mV VSS (grid-only estimate) | run 05                  |
| Top current density, 1.25 times | under 70% of the LEF limit    | at most 22% of the 70% (estimate)           | run 05                    |
| Partition size                  | about 18,000 cells (estimate) | 25,404 logic cells at `N_LAGS` = 6          | run 01                    |
| Top size                        | about 12,000 cells (estimate) | 8,796 logic cells                           | run 08                    |
| Reset behaviour                 | no unknown control output     | passes, three reset cases (Icarus)          | `make reset-x`            |
| Scan                            | every flop on a chain         | all 37 top chains flushed: 32 partition chains (11,808 flops), 4 clk (2,940), 1 ring_clk (103) | `make scan-flush-top`, run 09 |
| Sign-off                        | SIGNOFF PASS at both levels   | partition: 27 checks pass, 1 open; top: not run | run 07                |

## Status

The design is not signed off.

Closed: the full-size RTL of both levels, the bit-exact model, the testbench
with its twelve runs (coverage and mutants pass at both levels), the
carrier-loop latency test, the four-state reset test, the scan flush of all
37 chains of the placed top with its gate-level partitions, the netlist
check of the descriptor table's pin drivers, the constraints of both modes
at both levels, the partition from RTL to GDS, and the top through placement
on its designed floorplan with its grid.

Open:

- the top's clock tree, routing and GDS, and so the top's sign-off run
  (with its static IR and current density), the flat timing across the
  hierarchy and the BIST run on the final netlist;
- the partition's one electrical item: a macro output drives 65.09 fF
  against its 64 fF limit (listed in `signoff/pending`);
- the partition exceeds its estimate of 18,000 cells by 41% at the smallest
  accepted lag count (6), which the specification's size limit allows;
- RTL freeze is not declared yet.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the front end of both levels (lock, design,
bench, mutants), the project's own tests, the partition flow through
placement with its floorplan check and scan flush, the top's synthesis, and
the early sign-off check of both levels. `make` builds every result from the
committed files into `build/`.

| Target                  | What it does                                                   |
|-------------------------|----------------------------------------------------------------|
| `make cases`            | Regenerates the test vectors in `tests/cases` from the model   |
| `make cases-check`      | Checks that the committed vectors equal a fresh generation     |
| `make check`            | `signoff run --only lock,design,bench` at both levels          |
| `make part-place`       | Partition: synthesis, floorplan, grid, scan, placement         |
| `make part-gds`         | Partition: clock tree, repair, routing, fill, GDS              |
| `make part-abstract`    | Partition LEF and a Liberty view a corner, for the top         |
| `make part-check`       | Floorplan and scan rules on the placed partition               |
| `make top-place`        | Top: synthesis with the partition as a black box, placement    |
| `make top-report`       | Top: pin distances and slack by path class at placement        |
| `make top-ir`           | Top: grid-only IR estimate at the floorplan                    |
| `make early`            | `signoff run --early` at both levels                           |
| `make loop-latency`     | Carrier-loop latency test                                      |
| `make reset-x`          | Four-state reset simulation (Icarus)                           |
| `make scan-flush-part`  | Scan flush through every partition chain                       |
| `make macro-drivers`    | Descriptor table pins driven only by registers without reset  |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, Python 3 with numpy, and the IHP SG13G2 PDK under
`/opt/pdk`.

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
