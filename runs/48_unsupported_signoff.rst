==========================================================
Run 48: ``make signoff`` of the descriptor guards, again
==========================================================

A fresh clone of commit 7a167b1, with an empty ``build/``, ran
``make signoff`` from 07:06 to 09:46 UTC on 24 December 2026: both levels
from RTL, the partition on 14 threads and the top on 10. Against run 47 it
carries three fixes of the flow, each tried first on run 47's layouts:

- the partition's fill step checks one round a session, since a second
  detailed routing in one session stopped on a segmentation fault
  (d084f53);
- the top's closure ECO extracts its routed layout and checks slew,
  capacitance and partial parasitics again, a round a session, and moves
  the cells of a partly annotated net (7a167b1);
- after its hold repair without coupling, the closure ECO repairs setup
  at twice the coupling again by sizing, and repeats its shift-mode reset
  removal repair up to three times (7a167b1).

Of the 33 steps, 30 passed. Both sign-off runs with ``--release`` failed
only the record check (and the top, in consequence, the levels check),
against run 46's recorded figures; the clock report failed on the top's
two memories. No build is signed off.

Trials before the run
=====================

On run 47's routed partition (14 threads), the fill step's second round,
run in a session of its own on round 1's layout, routed its five changed
nets with no violation; round 3 then found no pin within 10% of a limit.
In the trial of the previous session the same round, run in the same
session as round 1, had stopped on a segmentation fault in the router's
pin access and left round 1's layout as ``6_1_fill.odb``. That partition,
taken on through views and sign-off, passed every check but the bench
count of its older checkout.

On run 47's top (10 threads), the closure ECO's doubled-coupling estimate
came back from -0.243 ns after the hold repair to +0.058 ns. Limit round 1
found the five drivers of run 47's failing pins, with the figures that
sign-off had reported, buffered four hold delay cells and sized one
register; round 2 found nothing. Sign-off of that top (without
``--release``) then passed parasitics, electrical and slack; its DRC run
was stopped when run 48 needed the cores.

Partition
=========

.. code-block:: text

   Outline: cells 409359 um2, macros 600410 um2, core 1579.20 x 1228.50 um (1224.72 um needed), die 1599.20 x 1248.50 um
   COUPLING_ECO: round 1
   COUPLING_ECO: x2 before        slow  setup  -0.126 ns
   COUPLING_ECO: limit repair hold12287: sg13g2_dlygate4sd3_1 buffered by limit_buffer_1_112357
   COUPLING_ECO: limit repair hold12296: sg13g2_dlygate4sd3_1 buffered by limit_buffer_1_212358
   COUPLING_ECO: x2 after hold    slow  setup   0.109 ns
   COUPLING_ECO: round 2 in a session of its own (6_1_fill_round_2.log)
   COUPLING_ECO: memory branches more than 0.02 ns off their advance: 2
   COUPLING_ECO: round 3 in a session of its own (6_1_fill_round_3.log)
   COUPLING_ECO: cells driving pins within 10% of a limit: 0
   COUPLING_ECO: x2 before        slow  setup   0.125 ns
   COUPLING_ECO: x0 before        fast  hold    0.067 ns
   COUPLING_ECO: still short after 2 rounds
   FAIL  record       14 of 15 items passed
           fail power_mw: 40.522, recorded as 41.797 (within 0.836)
   SIGNOFF FAIL bdm_part (not signed off): 29 passed; failed: record

Round 3's log is the same line for line as the trial's: the partition
repeats at 14 threads. "Still short" refers to two bank branches 0.022
and 0.034 ns off their advance, within the clock report's tolerance of
0.06 ns. Every check but the record passed; the partition's power is 3.0%
below run 46's, which was built with an outline one row lower and before
the fill step's limit repair.

Top
===

.. code-block:: text

   ECO: coupling x2 after hold    slow  setup  -0.143 ns
   ECO: coupling x2 again         slow  setup  -0.012 ns
   ECO: coupling x0 again         fast  hold    0.083 ns
   ECO_LIMITS: round 1: nets with partial parasitics: 1 spare_10_lo_51
   ECO_LIMITS: round 1: cells driving pins within 10% of a limit: 4
   ECO_LIMITS: round 1: hold12739 (sg13g2_dlygate4sd3_1) buffered by eco_limit_buffer_1_1
   ECO_LIMITS: round 1: moved spare_10_sg13g2_nor2_1_0 by one site, its net's parasitics missed it
   ECO_LIMITS: round 2: nets with partial parasitics: 0
   ECO_LIMITS: round 2: every pin within its limit and reserve, layout left as it is
   FAIL  levels       0 of 1 items passed
           fail bdm_part: build/signoff/bdm_part/report.json says FAIL
   FAIL  record       13 of 16 items passed
           fail excepted_endpoints: 186, recorded as 184 (within 0.02)
           fail power_mw: 199.65, recorded as 204.54 (within 4.09)
           fail wire_length_um: 2.0665e+06, recorded as 1.9267e+06 (within 3.85e+04)
   SIGNOFF FAIL bdm_top (not signed off): 29 passed; failed: levels, record

The ECO's own rerouting left another spare tie net partly routed
(``spare_10_lo_51``); the first limit round moved its cells by a site and
the second found no partial net. Parasitics, electrical (slew, both
modes), slack, DRC, LVS and IR passed.

Own checks
==========

All passed except the clock report: the scan flush of both levels, BIST
on the final netlists and RTL and its write-hold test, proofs, reset,
loop latency, memory drivers, current density (partition 26.3% and top
64.0% on Metal1, against 70%), the full DRC deck on both levels, the
stricter antenna deck (partition none above 200; top largest 201.09, two
gates from 200 to 220), the hand-off and its check, flat timing (hold
+0.150 ns fast, setup +3.000 ns slow), the partition view comparison
(within 0.025 ns), the top view comparison, and the coupling check:
partition +0.125 ns at twice the coupling and +0.046 ns without it, top
+0.373 ns and +0.036 ns, so the top's listed coupling miss of run 45 is
met here.

.. code-block:: text

   memory     u_desc_table.u_desc.u_macro/A_CLK     0.900  0.060    0.594    0.273  FAIL
   memory     u_so_buffer.u_sobuf.u_macro/A_CLK     0.900  0.060    0.618    0.285  FAIL
   CLOCK_REPORT FAIL bdm_top: 2 of 14 figures outside their targets at the slow corner

The closure ECO had expected 0.930 and 0.900 ns. Its figure for each
memory before the balance came from ``::bdm_pin_latency``, which
estimates placement parasitics before it reads the arrival, so it was an
estimate with the platform's layer table, not the extracted figure that
the regions and pairs read; the balance report printed after it was an
estimate too. Read from the timer on the same layout (the trial below),
the register latency before the balance is 3.094 ns, not 2.626 ns, and
the memories' advances 0.865 and 0.867 ns, not 0.731 and 0.652 ns. The
balance therefore added 0.25 to 0.28 ns of delay buffers that the
memories did not need. The memories' setup and hold still pass at
sign-off.

The ECO now reads the memories' extracted arrival straight from the timer.
A trial of the fixed ECO on run 48's main top build (10 threads) expected
advances of 0.892 and 0.894 ns after its balance, and the clock report of
its final layout reads 0.886 and 0.886 ns, with every other figure of the
report within its target (region spread 0.037 ns). Sign-off's
parasitics, electrical and slack checks alone (``--only``, not a sign-off)
passed on that layout: setup +0.448 ns, hold +0.079 ns.

Record
======

``make signoff-record`` then recorded the figures of this tree in runs of
their own (13 a level) into ``runs/signoff.csv``. The next clean build
compares with them.

==========================  =================  =================
Figure                      Run 46             Run 48
==========================  =================  =================
Partition setup / hold      +0.666 / +0.064    +0.625 / +0.065
Partition cell area         491,730 um2        488,598 um2
Partition power             41.80 mW           40.52 mW
Top setup / hold            +0.376 / +0.079    +0.451 / +0.073
Top cell area               374,835 um2        377,774 um2
Top power                   204.54 mW          199.65 mW
Top wire length             1.927 m            2.066 m
==========================  =================  =================

The routed layouts are in ``48_bdm_part_route.png`` and
``48_bdm_top_route.png`` beside this record.
