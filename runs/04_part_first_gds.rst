=================================================
Run 04: partition from placement to GDS
=================================================

The partition was taken from synthesis to GDS with the back-end hooks of
commit e91519b (macro clock branch, post-tree repair at both corners,
per-layer global-route adjustments, antenna repair, fill) on the RTL of
commit 6b9c7a3, before the long paths were cut. The run used 4 threads and
took 51 minutes, of which detailed routing took 35.

========================  ============  ============  ===========================
Stage                     Setup (ns)    Hold (ns)     Notes
========================  ============  ============  ===========================
Clock tree and repair     +0.17         +0.05         157 hold buffers
Global route              +0.081        +0.033        no overflow; Metal2 50%,
                                                      Metal3 37%, Metal4 22%,
                                                      Metal5 11% used
Detailed route            \-            \-            9,006 markers to 0 in 12
                                                      iterations, no antenna
                                                      violation
Final, slow corner        +0.332        +0.220        TNS 0
Final, fast corner        +2.713        +0.035        TNS 0
========================  ============  ============  ===========================

The macros' clock pins are taken off the register tree and driven from a
branch that leads the registers by 0.84 to 0.92 ns. The address hold of the
512x64 macro at the tree's clock slew is 0.85 to 0.88 ns at the slow corner,
and with the 0.05 ns hold uncertainty the advance is set to 0.90 ns. The
macros' input hold then passed by +0.49 ns (slow) and +0.20 ns (fast) with no
delay cells. Register clock latency spans 1.81 to 2.25 ns around a mean of
2.01 ns. The routed area is 1,061,880 um2 of cells and macros (55.4% of the
core, against 53.7% placed).

A full sign-off run on this layout gave these failures:

.. code-block:: text

   FAIL  structure    so_data[30], so_data[31] constant; test_mode unread
   ERROR mutants      with no mutant on, run test=workload ... does not pass
                      on the RTL as Yosys reads it: frame 0 word 0 is 39480000,
                      expected 54480000
   FAIL  electrical   u_bank1_lo.u_macro/A_DOUT[20] 76.1 fF (at most 64)
   FAIL  rtl          685 of 2806 registers' next states differ from the RTL

The structure items are intended and now stand under ``[[allow]]`` with
their reasons. The rtl failure is the layout being older than the RTL. The
mutant run's failure was a real fault: the correlator's accumulators sit
behind a clock gate, and when the reset was low from power-up no edge
cleared them, so the first burst's pilot amplitude depended on the
power-up state. The gate now opens in reset (commit 6528dc9). The
macro-output load is a long read-data net from the south-west macro; a
capacitance margin at global route was added for the next run. Lock,
design, size, placement, antenna, equivalence, bench, crossings, grid,
coverage, macros, parasitics, slack (42 items), corners, exceptions,
constrained, clocks, sdc, routing and power passed.
