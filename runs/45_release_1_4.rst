=======================================
Run 45: ``make signoff`` of release 1.4
=======================================

A fresh clone of commit 52cffa8, with an empty ``build/``, ran
``SIGNOFF_RECORD=1 make signoff`` from 15:34 to 18:07 UTC on 23 December
2026: both levels from RTL, the partition on 14 threads and the top on 10.
Both levels gave SIGNOFF PASS with ``--release``. 34 of the 35 steps
passed and none failed; the one listed miss is the top's doubled-coupling
setup, -0.069 ns, so release 1.4 is not declared. The run took 2 h 33 min
against run 43's 1 h 52 min, mostly in the partition's flow (55 min).

The fixes since run 43 were tried on run 43's layouts first (run 44): a
slew limit of 0.8 ns in the top's flow constraints, memory branches tapped
again in the closure ECO and its zero-coupling hold repair to 0.10 ns, and
the partition's bank advances balanced by delay buffers on global routes
and again on the extracted wires in the fill step.

Partition
=========

.. code-block:: text

   memory  u_bank0_hi.u_macro/A_CLK             advance 0.913 ns (target 0.90)      global route
   COUPLING_ECO: round 3
   COUPLING_ECO: clock u_bank0_hi.u_macro/A_CLK         advance 0.892 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank0_lo.u_macro/A_CLK         advance 0.899 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank1_hi.u_macro/A_CLK         advance 0.902 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank1_lo.u_macro/A_CLK         advance 0.891 ns on the extracted wires (target 0.90)
   COUPLING_ECO: x2 before        slow  setup   0.127 ns
   COUPLING_ECO: met with coupling x2 and x0 in round 3, layout left as it is
   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   CLOCK_REPORT PASS bdm_part: 5 figures within their targets at the slow corner

Top
===

.. code-block:: text

   ECO: before       slow  setup   0.290 ns  hold   0.138 ns
   ECO: before       fast  setup   1.644 ns  hold  -0.011 ns
   ECO: clock memory u_desc_table.u_desc.u_macro/A_CLK    advance 0.916 ns after the balance (slow)
   ECO: clock memory u_so_buffer.u_sobuf.u_macro/A_CLK    advance 0.911 ns after the balance (slow)
   ECO: coupling x2 before        slow  setup  -0.484 ns
   ECO: coupling x2 after         slow  setup   0.052 ns
   ECO: coupling x0 before        fast  hold    0.033 ns
   ECO: coupling x0 after         fast  hold    0.086 ns
   ECO: coupling x2 after hold    slow  setup  -0.143 ns
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults
   Region spread at slow 0.043 ns, at most 0.060 ns  PASS
   TOP_VIEW_ACCURACY PASS: 2094 port checks compared, none optimistic beyond the margin
   COUPLING_RESULT bdm_top  func  slow x2   setup   -0.0689  u_desc_table.u_desc.u_macro/A_BIST_DIN[3]
   COUPLING_RESULT bdm_top  func  fast x0   hold     0.0641  u_sample_pipe.data_s1[2]$_DFF_P_/SCD

The ECO's hold repair without coupling took its own doubled-coupling
estimate from +0.052 to -0.143 ns; the ECO then routes once and does not
extract and check again, as the partition's fill step does. After routing
one memory BIST data pin stayed 0.069 ns short with the coupling doubled.
That is the one miss of the run, listed in ``signoff/pending``.

Against release 1.3
===================

Sign-off figures (``report.json``) of run 38 and run 45, and the own
checks of runs 38, 43 and 45.

===================================  ====================  ====================  ====================
Figure                               Run 38 (1.3)          Run 43                Run 45
===================================  ====================  ====================  ====================
Partition setup / hold               +0.667 / +0.038 ns    +0.623 / +0.067 ns    +0.645 / +0.071 ns
Top setup / hold                     +0.567 / +0.078 ns    +0.272 / +0.056 ns    +0.434 / +0.081 ns
Partition cells, utilization         32,842, 55.9%         \-                    34,045, 56.5%
Top cells, utilization               17,113, 85.8%         \-                    18,682, 86.0%
Partition wire                       1.544 m               \-                    1.563 m
Top wire                             1.877 m               \-                    1.901 m
Power, partition / top               40.93 / 199.6 mW      \-                    40.96 / 200.4 mW
IR drop, partition / top             0.58 / 6.21 mV        \-                    0.44 / 6.18 mV
Stricter antenna deck, largest       260.3                 200.75                202.66 (top)
Partition views, worst               0.287 ns optimistic   0.049 ns              0.043 ns
Top views, scan ports, slow setup    \-                    0.042 ns (fail)       0.038 ns (pass)
Clock regions after routing          0.104 ns              0.051 ns              0.043 ns
Bank advances                        within                0.831, 0.976 ns       0.891 to 0.902 ns
Top memory advances                  within                0.951, 0.923 ns       0.943, 0.922 ns
Coupling x2, partition / top         +0.070 / +0.068 ns    +0.102 / -1.904 ns    +0.127 / -0.069 ns
Coupling x0, partition / top         +0.025 / +0.024 ns    +0.044 / -0.015 ns    +0.039 / +0.064 ns
===================================  ====================  ====================  ====================

Top setup is 0.133 ns worse than release 1.3's. The worst path ends at
``u_ch_rx.word_data[107]``; it was not traced. Top cells rose by 1,569
(9%), most of them the buffers that the new slew limit asks for (2,425
against 1,831 in the placement repair of the run 44 trial).

The stricter antenna deck's one gate between 200 and 220 is a hold cell
on ``desc_addr[7]`` at the top (202.66, Metal4), listed in the deck's
report.

Not run or not checked
======================

- CI was not run on 52cffa8 on this machine; the commits after it touch
  only documents, runs and ``signoff/pending``.
