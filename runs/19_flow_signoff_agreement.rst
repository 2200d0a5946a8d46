================================================
Run 19: the flow's final report against sign-off
================================================

The record of run 14 gave the flow's final report on the top's closure-ECO
layout at -0.033 ns of slow setup against sign-off's +0.544 ns, and put the
difference down to derates that sign-off's constraints were said to lack.
That was wrong. Both the flow's ``6_final.sdc`` and sign-off's effective SDC
hold the 5% derates (``set_timing_derate -early 0.95``, ``-late 1.05``). The
layout of run 16 (identical to run 14's) was timed again in sessions of the
project's own with ``openroad``, one built as the flow's final report builds
it and one as sign-off's timing script does, and one factor was changed at
a time between them.

Cause
=====

The two figures are on different paths. Both sessions time sign-off's
worst path, ``u_dec_tx.head[0]`` to ``u_dec_tx.read_end[2]``, at +0.5442 ns
with every slew, load and delay the same. The flow's worst path runs from
the ``rst_n`` port through the test-mode reset bypass to the reset pins of
eight registers, against the reset bound of 4.0 ns:

.. code-block:: text

   0.2015  0.0044  3.7635 ^ u_so_collect.ready_history[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                   4.0000   4.0000   max_delay
                  -0.2697   3.7303   library recovery time
                           -0.0332   slack (VIOLATED)

The final report reads ``6_final.sdc``, which is the flow SDC and sets no
mode. The functional SDC holds ``test_mode`` and ``scan_en`` low, so the
bypass gate's output is constant and ``rst_n`` reaches only the reset
synchronizer. In shift mode the port has the tester's 20 ns budget. No mode
of sign-off times this path against 4.0 ns, and none should.

================================================  =================  ===============
Factor changed alone                              Slow setup (ns)    Share of gap
================================================  =================  ===============
Mode case analysis on ``scan_en``, ``test_mode``  +0.5442 / -0.0332  0.577 ns
Port reference pins chosen at the tree            +0.5442            0 (8.7 ps fast)
Flow's scaled SPEF against sign-off's own         +0.5442            0
Both corners in one session                       -0.0332            0
Libraries, clock latency, CRPR, derates           same path          0
================================================  =================  ===============

The flow's scaled SPEF and sign-off's extraction do not differ below their
headers. The 8.7 ps at the fast corner come from the port budgets' reference
register, which ``6_final.sdc`` keeps from the tree step while sign-off
chooses it again on the final layout.

Fix
===

The final report (``flow/common/final_report.tcl``) now times each mode on
its own committed SDC, in a fresh session with one corner loaded
(``flow/common/mode_timing.tcl``), as sign-off does. It still writes the
scaled SPEF copies that the ECO and the partition views read. A session
that fails or prints no figures stops the step. On the layouts of run 16
every figure agrees with sign-off's to under 1 ps:

========  =====  ======  ==========  =========
Level     Mode   Corner  Setup (ns)  Hold (ns)
========  =====  ======  ==========  =========
bdm_top   func   slow    +0.5442     +0.0599
bdm_top   func   fast    +1.9360     +0.0230
bdm_top   shift  slow    +6.5259     +0.0600
bdm_top   shift  fast    +7.4610     +0.0230
bdm_part  func   slow    +0.6594     +0.2154
bdm_part  func   fast    +2.7184     +0.0374
bdm_part  shift  slow    +16.3447    +0.2154
bdm_part  shift  fast    +18.3854    +0.0374
========  =====  ======  ==========  =========

The tolerance stated for closure decisions is 20 ps on setup and hold WNS.
The partition showed no gap before the change either (within 1 ps). The
new report step was run here through a harness that sets the flow's
variables by hand; its first run inside the flow is the top's final report
of run 18. The step takes 93 s at the top against 23 s before.

Not changed: the flow's own optimizer still reads the flow SDC, which sets
no mode, so its repairs after the tree and at global route still see the
reset bypass path. The flow SDC was left as it is, because both mode SDCs
source it.
