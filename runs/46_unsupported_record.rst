=====================================================
Run 46: build of the descriptor guards and its record
=====================================================

A fresh clone of commit d2dcdb0 built both levels from RTL with the flow of
``make signoff`` (partition on 14 threads, top on 10, 00:34 to 03:02 UTC on
24 December 2026), ran the partition's sign-off with ``--release``, and then
recorded each level's main figures in a run of its own
(``signoff run ... --record --only
placement,routing,slack,power,size,constrained,exceptions``). The top had no
sign-off run. The recorded figures were committed as ``runs/signoff.csv``
(229b46e and e2b7af7), so that the release runs of the next clean build
compare with figures committed before them.

The RTL is that of the guards for unsupported descriptors: ``wr_ctrl``
stores codes 5 to 7 as SF 256 and lengths off the range as the nearest
supported one, ``ch_rx`` takes a start while a burst's length is unknown,
and the descriptor table holds two waiting writes.

Partition
=========

.. code-block:: text

   Outline: cells 409359 um2, macros 600410 um2, core 1579.20 x 1224.72 um, die 1599.20 x 1244.72 um
   COUPLING_ECO: slew u_wr_ctrl.bank_wdata[116]$_DFF_P_/D: 1.345 against 1.000, driven by hold12323 (sg13g2_dlygate4sd3_1)
   COUPLING_ECO: slew u_wr_ctrl.bank_wdata[114]$_DFF_P_/D: 1.242 against 1.000, driven by hold12336 (sg13g2_dlygate4sd3_1)
   FAIL  electrical   18 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_wr_ctrl.bank_wdata[114]$_DFF_P_/D 1.042 ns (at most 1)
   PASS  slack        42 of 42 items passed
   FAIL  record       13 of 15 items passed
           fail cell_area_um2: 4.9173e+05, recorded as 4.8109e+05 (within 9.62e+03)
           fail power_mw: 41.797, recorded as 40.93 (within 0.819)

Two faults came out of the partition.

- Slew. Two hold delay cells on the bank write data drove 700 um wires,
  at 1.04 ns against the limit of 1.0 ns. The fill step's limit repair
  only sizes a driver up, and ``sg13g2_dlygate4sd3_1`` has no larger
  drive, so it was passed over. The fill step now buffers such a cell
  when a pin that it drives is over its limit (964b284). On this run's
  routed partition, with that fill step, the first round added two
  ``sg13g2_buf_4`` and the second found no pin over its limit (worst
  0.982 ns).
- Outline. The floorplan derived the core height from the utilization
  target, and the guarded RTL, 29 flip-flops a partition smaller, came out
  one row lower than the outline frozen at RTL freeze (1,244.72 um against
  1,248.50 um). The top's die followed at 2,809.44 um against 2,817.00 um,
  and the top's abstract check stopped on the size. The core height is now
  the frozen one (e916d5d), and the floorplan stops if the target asks for
  more rows.

The record check failed because ``runs/signoff.csv`` still held release
1.3's figures; that is what this run renewed.

Top
===

.. code-block:: text

   ECO: coupling x2 after         slow  setup   0.059 ns
   ECO: coupling x0 after         fast  hold    0.078 ns
   ECO: coupling x2 after hold    slow  setup  -0.018 ns
   FAIL SIZE 3518.400 x 2809.440, expected 3518.400 x 2817.000
   ABSTRACT FAIL bdm_top (1)

The top's flow and closure ECO completed; its views were not written
because of the size above.

Recorded figures
================

The figures that run 46 recorded are given in the following table against
those of release 1.3 (run 38) that the file held before.

==========================  =================  =================
Figure                      Run 38             Run 46
==========================  =================  =================
Partition cell area         481,092 um2        491,730 um2
Partition power             40.93 mW           41.80 mW
Partition setup / hold      +0.667 / +0.038    +0.666 / +0.064
Partition die area          1.9966 mm2         1.9906 mm2
Top cell area               344,206 um2        374,835 um2
Top power                   199.6 mW           204.5 mW
Top setup / hold            +0.567 / +0.078    +0.376 / +0.079
Top die area                9.9113 mm2         9.8847 mm2
==========================  =================  =================

The partition and top die areas of run 46 are one row short of the frozen
outline that the next build restores, 0.3% below it, within the record
check's 2%.

Not run
=======

The top's sign-off, views and own checks, and every own check of the
partition, were not run on this build. The next clean build of the fixed
flow is the one that is signed off.
