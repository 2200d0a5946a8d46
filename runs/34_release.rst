=============================================
Run 34: release 1.2 in one ``make signoff``
=============================================

A fresh clone of commit e746be7, with an empty ``build/`` and nothing else
on disk, ran ``SIGNOFF_RECORD=1 make signoff`` from 03:39 to 06:54 UTC on
22 December 2026, in one piece and without a step run by hand. The
partition was built on 14 threads and the top on 10, as in run 33.

Against run 33, the commit changes the top's closure ECO and the order of
the script's steps. No input of the partition and none of the top ahead of
its ECO changed, and both layouts came out equal to run 33's (the same
``6_final.def`` checksums). The ECO's layout equals that of a trial of the
same ECO on the build of run 33 (its script before the commit, which
differed in one log line and in comments), on which the coupling check had
read the top's figures below before the script started.

Coupling repair in the closure ECO
==================================

Run 33 left the top at -0.295 ns with the coupling doubled and -0.020 ns
without it, and the record of that run gives both paths. Two causes were
found.

The setup path to ``u_so_collect.occupied[3]`` crossed two 650 um wires
between the spine and the north strip, each driven by a small gate: a 1x
NAND3 at 2.6 ns with a slew of 3.4 ns, and a NAND2 at 1.1 ns. The ECO's
``repair_timing`` at doubled coupling resized the gates ahead of them and
stopped at -0.186 ns, since it leaves a net with one load alone when the
driver has no larger size. The ECO now gives each driver on a path still
under its margin whose output slew exceeds 1.0 ns a ``sg13g2_buf_8``
beside it, which then drives the whole wire (design review R43).

The hold miss is a removal check from ``rst_n`` to the core reset
synchronizer in shift mode, where the tester drives the reset pin from
the shift clock. The flow SDC gives the reset pins no hold relation, as in
functional mode, so no step of the flow ever repaired it. The ECO now adds
that check for its own repair, puts a delay cell ahead of each load under
0.08 ns, and restores the flow SDC's reset budgets afterwards (R44).

.. code-block:: text

   ECO: coupling x2 before        slow  setup  -2.183 ns
   ECO: coupling x2 after         slow  setup  -0.186 ns
   ECO: coupled slew _08209_/Y (sg13g2_nand3_1): 3.366 ns, buffer eco_cplbuf_0 beside it
   ECO: coupled slew _06648_/Y (sg13g2_nand2_2): 1.312 ns, buffer eco_cplbuf_1 beside it
   ECO: reset hold u_rst_core.stage1$_DFF_PN0_/RESET_B: -0.018 ns without coupling
   ECO: reset hold u_rst_core.stage2$_DFF_PN0_/RESET_B: -0.015 ns without coupling
   ECO: reset hold: delay cell eco_rstdly_0 ahead of 2 loads of net9041
   ECO: reset hold after: u_rst_core.stage1$_DFF_PN0_/RESET_B 0.053 ns without coupling

The coupling check on the final layouts gave the following slacks, in ns,
against run 33.

=====================  =============  =============  =============  =============
Level, mode            Setup, slow    Hold, fast     Setup, slow    Hold, fast
                       x2, run 33     x0, run 33     x2, run 34     x0, run 34
=====================  =============  =============  =============  =============
``bdm_part`` func      +0.070         +0.020         +0.070         +0.020
``bdm_part`` shift     +15.915        +0.020         +15.915         +0.020
``bdm_top`` func       -0.295         +0.022         +0.232         +0.023
``bdm_top`` shift      +6.447         -0.020         +6.447         +0.023
=====================  =============  =============  =============  =============

Steps
=====

The script's tally was as follows.

.. code-block:: text

   PASS  part_gds  3149 s              PASS  scan_flush_top  295 s
   PASS  part_views  280 s              PASS  bist_gate  802 s
   PASS  top_gds  2582 s                PASS  bist_rtl  55 s
   PASS  power_sources  4 s             PASS  proofs  258 s
   PASS  top_eco  1056 s                PASS  reset_x  7 s
   PASS  top_views  299 s               PASS  loop_latency  36 s
   PASS  record_part  349 s             PASS  macro_drivers  29 s
   PASS  bdm_part  1070 s               PASS  flat_spef  1 s
   PASS  part_current  29 s             PASS  rst_check  2 s
   PASS  scan_flush_part  74 s          PASS  top_drc_full  3590 s
   PASS  part_drc_full  1886 s          PASS  handoff  28 s
   PASS  record_top  193 s              PASS  handoff_check  45 s
   PASS  bdm_top  2681 s                PASS  handoff_check_test  135 s
   PASS  top_current  30 s              PASS  flat_timing  583 s
   PASS  view_accuracy  465 s           PASS  coupling  606 s
   PASS  top_view_accuracy  216 s       PASS  coupling_test  140 s
   signoff: 32 passed, 0 failed, 0 listed misses

   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's record, release run, current density, scan flush and full
DRC deck now run beside the top's build on CPUs 10 to 14, and the check
that the partition's committed feed points are those of the top floorplan
follows the top's build. The partition group ended before the top's views,
so the top's sign-off started at once.

Figures
=======

The main figures are given in the following table, against run 33.

============================  ====================  ====================
Figure                        Run 33                Run 34
============================  ====================  ====================
Partition setup / hold        +0.667 / +0.038 ns    +0.667 / +0.038 ns
Partition power, IR drop      40.93 mW, 0.58 mV     40.93 mW, 0.58 mV
Top setup / hold              +0.567 / +0.063 ns    +0.567 / +0.078 ns
Top power, IR drop            199.6 mW, 6.21 mV     199.6 mW, 6.21 mV
Top cell area                 344,045 um2           344,206 um2
Top clock slew, port skew     85.6 ps, 0.122 ns     85.7 ps, 0.122 ns
Current density (Metal1)      29.1% / 57.5%         29.1% / 57.5%
DRC, release bars             0, both levels        0, both levels
DRC, all 862 rules            0, both levels        0, both levels
LVS                           matched               matched
Flat timing, func             +2.130 setup, +0.110  +2.130 setup, +0.110
                              hold (fast)           hold (fast)
Top views against gates       0.031 ns              0.031 ns
Record                        15 of 15, 16 of 16    15 of 15, 16 of 16
============================  ====================  ====================

The record was renewed at both levels by the script's own record runs.
The partition's figures did not move. At the top the cell area grew by
161 um2 (two buffers, a delay cell and the resizing of the repair),
and shift-mode hold at the fast corner rose from +0.063 to +0.078 ns.

Surviving mutants
=================

The release runs left 8 survivors at the top and 5 in the partition, the
same as in run 33. Each was traced outside the sign-off command: the
mutant benches of run 33 were built again with a trace of every port of
the top and of the four partitions on every clock edge, and all 12 runs
were repeated with each survivor in. Every run passed, and every trace
matched the run without a mutant, while a caught mutant (top 0, run
``lags``) differed in 563 lines. Counters on the RTL over all 12 runs
found that the conditions of top 16, 31, 106 and 108 and of partition 93
never occur, and a sweep of the ``ch_start`` timing in the ``bist`` run
around the port closing left every output unchanged for partition 93. No
test was added, since no port shows any of them. The trace, counter and
sweep scripts were scratch work and are not in the repository. The two
reasons that are not proved (top 16 and partition 93) are written out in
the specification's table of survivors.

Partition view slews
====================

The partition views take each data input's slew from committed figures,
which were measured on the release 1.1 top. After this run,
``scripts/part_view_slew.tcl`` measured them again on the top of run 34
into a scratch folder (not committed). The figures are given in the
following table, over the 840 figures of each corner (210 pins, smallest
and largest slew of the four partitions, rise and fall).

======  ===========  ==========  ================  ================
Corner  Median (ns)  Most (ns)   Over 0.05 ns      Over 0.2 ns
======  ===========  ==========  ================  ================
slow    0.067        1.179       506               202
typ     0.041        0.689       360               111
fast    0.025        0.397       248               41
======  ===========  ==========  ================  ================

The clock pin's slew moved by 2 ps at most. The largest changes are on
``wr_data``, ``bd_freq`` and ``bd_len`` bits, both up (``wr_data[80]``,
smallest slew 0.168 ns to 1.188 ns at the slow corner) and down
(``bd_freq[12]``, largest 1.647 ns to 0.469 ns). Their drivers in the
two tops were not compared. The views of release 1.2 therefore rest
on stale slews for these pins, and the view comparison of this run reads
them with that error included. Renewing the figures changes the views and
with them the top's build, which is left to the next build of both levels.

What was not run
================

CI (``.ci/run``) passed 17 of 17 on commit 0154b57 from a fresh clone with
an empty HOME, in 16 min 56 s after this run.

Every step of the script ran in it. The clock report (``make
clock-report``) is not part of the script and was run on this build after
it ended (see below). The partition views were compared with the gates
(``make view-accuracy``) with the same result as in run 33, and the
figures beyond the aim of 0.05 ns stay open: input hold up to 0.287 ns on
``wr_data`` at the slow corner, and the scan pins up to 0.384 ns, whose
cause was traced to the port budgets' reference register, which differs
between a top timed with views and one timed flat (integration notes,
section 9). The partition views are written one corner a session, so the
fast view carries the fast corner's clock-to-output (``bank_free``: 1.056
ns at the smallest load, against 2.448 ns in the slow view).
