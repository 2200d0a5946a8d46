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

![Placed partition](runs/bdm_part_place.png)

The partition placed on its floorplan: the two macro rows north and south,
the logic band between them, registers coloured by unit (run 02).

## Targets and results

The figures come from commit 6b9c7a3 and the runs named in the last column.
Figures at placement use ideal clocks and placement parasitics, so they are
estimates of the final timing.

| Target                         | Specification               | Measured                          | Source              |
|--------------------------------|-----------------------------|-----------------------------------|---------------------|
| Sustained throughput           | at least 384 Mchip/s        | 384.0 Mchip/s                     | bench `workload`    |
| Carrier-loop latency           | at most 9 cycles            | 9 cycles, all 8 positions, SF 16 and SF 256 | `make loop-latency` |
| Testbench runs                 | 12 runs pass                | 12 of 12 pass, both levels        | `signoff --only bench` |
| Coverage, lines and branches   | 90%                         | passes at both levels             | `signoff --only coverage` |
| Mutants caught                 | 85% of 30, 70% of 20        | top passes; partition 25 of 30 (83.3%) | `signoff --only mutants` |
| Partition utilization (placed) | 53%                         | 53.73%                            | run 02              |
| Partition aspect               | at most 1.5                 | 1.29 (1,599 x 1,237 um die)       | run 02              |
| Partition setup, slow corner   | met, within 5% at placement | +0.43 ns at placement, -0.56 ns at a stock global route | runs 02, 03 |
| Partition size                 | about 18,000 cells          | 25,404 logic cells at `N_LAGS` = 6 | run 01              |
| Reset behaviour                | no unknown control output   | passes, three reset cases         | `make reset-x`      |
| Sign-off                       | SIGNOFF PASS at both levels | not yet run in full               |                     |

## Status

Closed: the full-size RTL of both levels, the bit-exact model, the
testbench with its twelve runs, the carrier-loop latency test, the
four-state reset test, the netlist check of the descriptor table's pin
drivers, the constraints of both modes at both levels, and the partition
flow through placement on its designed floorplan.

Open, each with its figure in `signoff/pending` or in the table above:

- the partition's mutant score, 25 of 30 against 26;
- the partition exceeds its 18,000-cell estimate by 41% at the smallest
  accepted lag count;
- setup at global route (-0.56 ns), with the long paths being cut in the RTL;
- the top's placement and grid, the clock trees, routing, GDS and the full
  sign-off run at both levels.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command on the front end of both levels (lock, design,
bench, mutants), the project's own tests, the partition flow through
placement with its floorplan check, the top's synthesis, and the early
sign-off check of both levels. `make` builds every result from the committed
files into `build/`.

| Target              | What it does                                               |
|---------------------|------------------------------------------------------------|
| `make cases`        | Regenerates the test vectors in `tests/cases` from the model |
| `make cases-check`  | Checks that the committed vectors equal a fresh generation |
| `make check`        | `signoff run --only lock,design,bench` at both levels      |
| `make part-place`   | Partition: synthesis, floorplan, grid, scan, placement     |
| `make part-check`   | Floorplan and scan rules on the placed partition           |
| `make top-place`    | Top: synthesis with the partition as a black box, placement |
| `make early`        | `signoff run --early` at both levels                       |
| `make loop-latency` | Carrier-loop latency test                                  |
| `make reset-x`      | Four-state reset simulation (Icarus)                       |
| `make macro-drivers`| Descriptor table pins driven only by registers without reset |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the IHP SG13G2
PDK under `/opt/pdk`.

## Repository

| Folder        | Contents                                                     |
|---------------|--------------------------------------------------------------|
| `rtl/`        | SystemVerilog, one module per file                           |
| `tb/`         | Top-level self-checking testbench                            |
| `model/`      | Bit-exact datapath model, decoder-stream model, vector generator |
| `tests/`      | Generated vectors and the project's own tests                |
| `constraints/`| SDC by level and mode                                        |
| `flow/`       | ORFS configurations and Tcl hooks                            |
| `designs/`, `signoff/` | Sign-off configuration, locked limits, pending list  |
| `doc/`        | Specification, interface, datapath and design review         |
| `runs/`       | Run table, run records and layout pictures                   |
| `scripts/`    | Own checks, CI steps and the layout picture                  |
