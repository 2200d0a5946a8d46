=======================================
Run 43: ``make signoff`` of release 1.4
=======================================

A fresh clone of commit 497cfce, with an empty ``build/``, ran
``SIGNOFF_RECORD=1 make signoff`` from 09:28 to 11:20 UTC on 23 December
2026: both levels from RTL, the partition on 14 threads and the top on 10.
Both levels gave SIGNOFF PASS with ``--release``, and 32 of the 35 steps
passed. Two own checks missed at the top (doubled coupling, top view
accuracy) and one in the partition (two bank advances in the clock
report), so release 1.4 is not declared.

Two earlier starts were stopped. The first, at d2eac91, stopped after the
partition's fill step, which had left -0.074 ns at twice the coupling: the
hold repair had taken the repaired +0.095 ns to -0.071 ns, and rerouting
took more. The fill step now repairs setup again after hold, and extracts
and checks again after each round (commit fa9c2f4). The second start, at
fa9c2f4, was stopped during the top's build once the partition's sign-off
run had failed only on its two pending rows, under which nothing failed
any more. Those rows and the top's two that depended on them were taken
out (commit 497cfce). The databases of the two later starts are the same
up to that point, since nothing but the pending list differs.

Partition
=========

.. code-block:: text

   [INFO FLW-0963] Port cells: 208 input buffers with diodes, 47 output drivers, 0 of them added here
   [INFO FLW-0964] Antenna diodes at the macro inputs: 612, fixed on a free site within 11.0 um of the place beside the pin, 0 left to legalization
   COUPLING_ECO: x2 before        slow  setup  -0.623 ns
   COUPLING_ECO: x2 after hold    slow  setup  -0.071 ns
   COUPLING_ECO: x2 again         slow  setup   0.108 ns
   COUPLING_ECO: round 2
   COUPLING_ECO: x2 before        slow  setup  -0.131 ns
   COUPLING_ECO: x2 after         slow  setup   0.106 ns
   COUPLING_ECO: round 3
   COUPLING_ECO: x2 before        slow  setup   0.102 ns
   COUPLING_ECO: met with coupling x2 and x0 in round 3, layout left as it is
   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the slew limit of 1.0 ns, repair at placement inserted 45 buffers in
44 nets (35 in 30 in run 41) and at global route 81 in 45 nets. Global route
had no overflow, +0.21 ns of setup and +0.05 ns of hold. The first round of
the fill step lost 0.24 ns to rerouting its 116 nets, and the second
rerouted 7. The partition's setup at sign-off is 0.044 ns below run 38's,
because the rounds of repair end at the doubled-coupling margin rather than
at the nominal slack. Its hold rose from +0.038 to +0.067 ns with the delay
cells of the hold repair without coupling.

Top
===

.. code-block:: text

   ECO: before       slow  setup  -0.433 ns  hold   0.208 ns
   ECO: coupling x2 before        slow  setup  -2.278 ns
   ECO: coupling x2 after         slow  setup  -1.117 ns
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults
   registers  clk          3.100    1.368
   reference  clk   0.000  0.100    0.000   -0.002  PASS
   Region spread at slow 0.051 ns, at most 0.060 ns  PASS
   CLOCK_REPORT PASS bdm_top: 14 figures within their targets at the slow corner

The designed latency held: the register mean is 3.100 ns at the slow
corner against the reference of 3.10 ns, so the top's port budgets pass
sign-off, and the regions, pairs (1.098 to 1.104 ns) and memories (0.951
and 0.923 ns) are within their tolerances. The top's sign-off setup is
+0.272 ns, 0.295 ns below run 38's, and its hold +0.056 ns. The wire is
21% longer (2.28 against 1.88 m), most of it the trunk and region delay
chains and the longer legs of the later tree. The loss in setup has not
been traced to its paths.

The coupling check fails at the top:

.. code-block:: text

   COUPLING_RESULT bdm_top  func  slow x2   setup   -1.9043  u_dec_tx.read_end[1]$_DFFE_PN0P_/D
   COUPLING_RESULT bdm_top  func  fast x0   hold    -0.0152  dec_data[2]

The closure ECO's own session already read -0.433 ns of nominal setup on
the routed top, where sign-off reads +0.272 ns, and its doubled-coupling
repair ended at -1.117 ns. The ECO's session counts the port budgets from
the register nearest the mean, sign-off from the reference, and the two
now differ by the spread of a tree that is 0.15 ns later than run 41's.
The cause is not confirmed, and the fix is not made in this run.

The top view comparison fails on three scan ports at the slow corner,
+0.042 ns optimistic on input setup against the margin of 0.040 ns; every
functional port is within 1 ps. The partition's clock report fails on two
bank macros, ``u_bank0_hi`` at 0.831 ns and ``u_bank1_hi`` at 0.976 ns of
advance against 0.90 +-0.06 ns; global route had them at 0.859 and 0.962
ns, and the routed partition has no balance after global route.

The stricter antenna deck passes at both levels:

.. code-block:: text

   ANTENNA_STRICT PASS bdm_part largest 0.00: 0 gates above 220 on 0 nets, 0 from 200 to 220 on 0 nets
   ANTENNA_STRICT PASS bdm_top largest 200.75: 0 gates above 220 on 0 nets, 1 from 200 to 220 on 1 nets
     200.75  Ant.b_Metal3  bdm_top  u_ch_rx.word_data[4]  u_sample_pipe.data_s1[4]$_DFF_P_/D

The one gate above 200 is a register input 411 um from its driver in the
north strip, joined on Metal3, with no diode on the net.

Before and after
================

Sign-off figures of each run's release sign-off, both levels.

=====================================  ==================  ==================
Figure                                 Run 38 (1.3)        Run 43
=====================================  ==================  ==================
Partition setup / hold                 +0.667 / +0.038 ns  +0.623 / +0.067 ns
Top setup / hold                       +0.567 / +0.078 ns  +0.272 / +0.056 ns
Partition cells, utilization           32,842, 55.9%       34,043, 56.5%
Top cells, utilization                 17,113, 85.8%       18,037, 86.0%
Power, all / a partition (typical)     199.6 / 40.93 mW    201.9 / 41.00 mW
IR drop, partition / top               0.58 / 6.21 mV      0.44 / 6.31 mV
Stricter antenna deck, largest         260.3 (memory       200.75 (top
                                       input)              register)
View error, worst either way           0.287 ns            0.049 ns
Region spread after the ECO (slow)     0.104 ns            0.051 ns
Top register mean against reference    register nearest    +0.000 ns
                                       the mean
Doubled coupling, partition / top      +0.070 / +0.068 ns  +0.102 / -1.904 ns
Spares, partition / top (free)         482 / 276           494 / 286
=====================================  ==================  ==================

Tally
=====

.. code-block:: text

   make signoff: end 2026-12-23 11:20:27 UTC
   signoff: 32 passed, 1 failed, 2 listed misses

The failure is the top view comparison. The listed misses are the clock
report (the two bank advances) and the coupling check (the top), whose
pending rows still carried run 41's text. Both sign-off runs, their
records, both full DRC decks, scan flush and BIST on the final netlists,
flat timing, view accuracy, the hand-off and its check and test, the
coupling check's test and the stricter antenna deck passed. CI passed on a
fresh clone of this commit with an empty HOME (21 of 21 steps, all steps
on one CPU beside the run).

The top's setup and hold are worse than run 38's by more than 0.05 ns and
its wire by more than 10%; the causes above are not confirmed. Not run:
a density check (none exists).

Pictures
========

The routed layouts of this run, as the flow's final report draws them,
are ``43_bdm_part_route.png`` and ``43_bdm_top_route.png`` in this folder.
