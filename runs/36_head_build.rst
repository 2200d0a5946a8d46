=====================================================
Run 36: both levels built with the run 35 view slews
=====================================================

One ``SIGNOFF_RECORD=1 make signoff`` on a fresh clone of commit 45ff027
with an empty ``build/`` (2026-12-22, 11:32 to 13:08 UTC). That commit is
release 1.2 with the partition views' data slews measured on the release
1.2 top (run 35); RTL, testbench, flow scripts and the top's closure ECO
are those of release 1.2. ``make clock-report`` ran afterwards on the same
build.

Result: 31 of 32 steps passed and one failed. Both levels give SIGNOFF PASS
with ``--release`` (partition 30 checks, top 31 checks), the record runs
renewed ``runs/signoff.csv`` (committed with this record), the kit's full
DRC deck reads 0 markers on all 862 rules at both levels, and flat timing,
the partition view comparison, the coupling check, the hand-off check,
scan flush, memory BIST and the proofs pass. The top view comparison
(``make top-view-accuracy``) fails: five scan inputs read up to 0.053 ns
optimistic for setup at the slow corner, against the 0.040 ns margin that
the check allows scan ports there. Commit 45ff027 is therefore not a
release; release 1.2 stays commit e746be7 (run 34).

The partition's layout is independent of its views, and its sign-off
figures equal those of run 34 (setup +0.667 ns, hold +0.038 ns). The top
is built against the new views, so its layout changed.

Top figures against release 1.2
===============================

All figures are the sign-off command's or the named own check's, on this
run's layouts.

=======================================  =================  =================
Figure                                   Run 34 (1.2)       Run 36
=======================================  =================  =================
Setup slack, func slow                   +0.567 ns          +0.506 ns
Hold slack, worst (fast)                 +0.078 ns          +0.085 ns
Cell area                                344,206 um2        346,714 um2
Wire length                              1.876 m            1.915 m
Power (typical)                          199.59 mW          199.98 mW
Clock slew                               85.7 ps            78.2 ps
Port skew (slow)                         0.122 ns           0.203 ns
IR drop                                  6.21 mV            6.12 mV
Flat timing, func hold fast / slow       +0.110 / +0.560    +0.120 / +0.630
Flat timing, func setup slow             +2.130 ns          +2.290 ns
Coupling x2 setup / x0 hold (func)       +0.232 / +0.023    +0.041 / +0.038
=======================================  =================  =================

The coupling margin of the top falls to +0.041 ns at the slow corner, with
the coupling doubled, at ``u_dec_tx.skid[0][5]`` (decoder link); it stays
positive and the check passes. The partition reads +0.070 ns (x2 setup) and
+0.020 ns (x0 hold), as in run 34.

View accuracy
=============

Partition views against the gates (``make view-accuracy``, functional
mode, largest optimism in ns, view minus flat):

=======  ======  =====  ======  ======
Corner   Side    Check  Run 34  Run 36
=======  ======  =====  ======  ======
slow     input   hold   +0.287  +0.077
slow     input   setup  +0.384  +0.417
typ      input   hold   +0.151  +0.142
=======  ======  =====  ======  ======

The slow input hold error on ``wr_data`` bits falls as run 35 predicted
(0.077 ns at ``u_part1/wr_data[49]``); the setup figures are the scan pins'
(``u_part1/scan_in[3]``), whose difference comes from the port budgets'
reference register (integration notes, section 9). 373 of 6,096 pin checks
read hold more than 20 ps optimistic. The check passes, as it passed in run
34; the aim of 0.05 ns is not met.

Top views against the gates (``make top-view-accuracy``): every functional
port within 0.001 ns at every corner, as in run 34. Scan inputs read setup
up to 0.053 ns optimistic at the slow corner (``scan_in[11]``; 0.052 ns
``scan_in[3]``, 0.051 ns ``scan_in[0]``, 0.043 ns ``scan_in[6]``, 0.042 ns
``scan_in[10]``), 0.038 ns at typical and 0.024 ns at fast; run 34 read
0.031 ns at most. The 41 scan inputs spread from 0.080 ns pessimistic to
0.053 ns optimistic, with a mean of -0.008 ns. Read from the routed
netlist, ``scan_in[11]`` runs through a hold delay cell and a repeater
straight into ``u_part1/scan_in[3]``, the pin that the partition view
comparison names as its most optimistic setup figure; the other four are
the neighbouring chain inputs of partitions. The view of the top is
written with the partitions as views and has no port-budget reference
register in it, so on these pins at least 0.053 ns of the partition
view's scan-pin error is the view's own, and not only the reference
register's shift that the integration notes give as its cause. Which part
of the partition view (the data slew of a pin driven over a long wire, or
the lumped pin wire) gives it was not traced. In shift mode the top's setup slack is +6.68 ns at
the slow corner, so the error does not threaten sign-off; the check fails
by its own margin and is listed as a miss.

Clock after routing
===================

``make clock-report`` on the routed and ECO'd top (slow / fast, ns):

=============================  ========  ==========  ========================
Figure                         Design    Tolerance   Run 36 (run 34)
=============================  ========  ==========  ========================
Lead ``u_part0``, ``u_part1``  1.10      0.10        1.109 / 0.506,
                                                     1.110 / 0.507
Lead ``u_part2``, ``u_part3``  1.10      0.10        1.122 / 0.485,
                                                     1.124 / 0.486
                                                     (1.086 / 0.468,
                                                     1.087 / 0.472)
Descriptor table advance       0.90      0.06        0.915 / 0.409
Soft-output buffer advance     0.90      0.06        0.892 / 0.397
Bank macro advances            0.90      0.06        0.856 to 0.910 /
                                                     0.387 to 0.431
Region spread                  0         0.03        0.096 / 0.023
                                                     (0.104 / 0.057)
=============================  ========  ==========  ========================

Regions ``strip_west`` (-0.044 ns) and ``strip_east`` (-0.096 ns) are
outside their tolerance at the slow corner, as the strip's regions were in
run 34. The south pair's fast lead, 0.485 and 0.486 ns, now reaches the
0.48 ns that the partition inputs need without delay cells.

CI ran separately on a second fresh clone of the same commit, beside this
run (``.ci/run`` with no HOME set, 11:33 to 11:44 UTC): 17 of 17 passed.

Not run: no layout picture was made of this build, and the scan inputs'
error was traced only to the partition pins it reaches (above).
