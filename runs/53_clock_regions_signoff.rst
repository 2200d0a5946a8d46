=====================================================
Run 53: ``make signoff`` of dca9871, 31 of 33 steps
=====================================================

A fresh clone of commit dca9871, with an empty ``build/``, ran
``make signoff`` from 23:47 UTC on 24 December 2026 to 03:03 UTC on 25
December, the partition on 14 threads and the top on 10. The record check
of both levels compared the build with run 50's figures, committed before
this commit.

Both levels gave SIGNOFF PASS with ``--release``, record check included:

.. code-block:: text

   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=32596 cell_area_um2=4.886e+05 wire_length_um=1.5662e+06 power_mw=40.522 setup_slack_ns=0.62469 hold_slack_ns=0.064779
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: synth_cells=10101 cell_area_um2=3.8957e+05 wire_length_um=2.0083e+06 power_mw=201.22 setup_slack_ns=0.30354 hold_slack_ns=0.080265

The partition's routed database is byte for byte that of runs 50 and 52;
the top's tree step is byte for byte run 50's, and its global route
(setup +0.110 ns, region means 3.279 to 3.299 ns) and closure ECO (every
``ECO:`` line) repeated run 51's trial. At sign-off the top's worst
register clock-pin slew is 102.6 ps (typical), port skew 0.217 ns, IR drop
6.38 mV; the partition's IR drop 0.50 mV.

Own checks
==========

Passed: scan flush of both levels (top ``clk`` chains 3,116 flip-flops),
BIST on the final netlists, proofs, reset, loop latency (9 cycles), memory
drivers, current density (Metal1 26.3% partition, 61.7% top), the full DRC
deck on both levels, the stricter antenna deck (top largest 203.99, five
gates from 200 to 220, listed; none above 200 in the partition), flat
timing (fast hold +0.160 ns in shift), the clock report (region spread
0.029 ns, pair leads 1.104 to 1.113 ns, memory advances 0.901 and 0.913
ns), the partition view comparison (worst +0.044 ns, within 0.05 ns), the
hand-off and its check and test.

Failed, two steps:

.. code-block:: text

   COUPLING_RESULT bdm_top  func  slow x2   setup   -0.1146  u_desc_table.u_desc.u_macro/A_BIST_DIN[7]
   COUPLING_CHECK FAIL bdm_top.func.slow.x2: negative slack
     beyond the margin: slow setup scan_in[22] +0.042 ns over 0.040
   TOP_VIEW_ACCURACY FAIL: 2094 port checks compared, 1 optimistic beyond the margin

The closure ECO's own coupling estimate read +0.061 ns at twice the
coupling, against -0.115 ns in the check on the extracted layout, on a
memory BIST data pin of the descriptor table, the kind of pin on which
run 45 missed by -0.069 ns. One top scan view port is 2 ps beyond its
0.040 ns margin. Neither cause was traced before this record was
written, so release 1.4 is not declared.
