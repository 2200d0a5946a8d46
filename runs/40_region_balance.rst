======================================================
Run 40: top around run 39, regions balanced in the ECO
======================================================

The top was built on 8 threads around the partition of run 39, with its
new memory diodes and port budgets, and its closure ECO now measures the
clock regions and the partition pairs on the extracted parasitics of the
routed top and brings them back to their targets before its own repair
(*Bowral-BDM specification*, section 6).

First ECO
=========

The first ECO stopped in its slew repair::

   [ERROR EST-0104] inconsistent parasitics state
   Error: density_fill.tcl, 18 EST-0104

The balance measures on global routes, and its edits leave nets marked
for update that only a placement estimate clears, as in the route step.
The ECO now makes that estimate before it reads the extracted parasitics
again. Its balance had also chased its own overshoot: each pass took the
latest region of the moment as the target, and a region that one delay
buffer took 0.06 ns past it became the target of the second pass. The
predicted spread after the balance was 0.089 ns. The target is now the
region that came out latest on the extracted parasitics, which gets no
buffer, so a region that steps past it loses or resizes its buffers in
the second pass.

Second ECO
==========

.. code-block:: text

   ECO: clock region spine_north  2.882 ns extracted, 2.882 ns after the balance (slow)
   ECO: clock region strip_west   2.856 ns extracted, 2.856 ns after the balance (slow)
   ECO: clock region strip_east   2.786 ns extracted, 2.891 ns after the balance (slow)
   ECO: clock region strip_centre 2.853 ns extracted, 2.853 ns after the balance (slow)
   ECO: clock region spine_south  2.820 ns extracted, 2.898 ns after the balance (slow)
   ECO: clock pair pair_u_part0_u_part1         lead 1.147 ns after the balance (slow)
   ECO: clock pair pair_u_part2_u_part3         lead 1.184 ns after the balance (slow)

Two regions took delay buffers and four clock nets changed. The clock
report on the final layout and parasitics of the ECO gives the figures of
the following table at the slow corner.

=========================  ==============  ==============  ==============
Figure                     Target          Run 38          Run 40
=========================  ==============  ==============  ==============
Region spread              60 ps           0.104 ns        0.033 ns
Pair leads                 1.10 +-0.10 ns  1.086 to 1.179  1.143 to 1.183
Top memory advances        0.90 +-0.06 ns  0.850 to 0.906  0.889, 0.915
Mean against reference     +-0.10 ns       \-              +0.009 ns
=========================  ==============  ==============  ==============

The routed spread of 33 ps meets the specification's aim of 60 ps, where
the three releases before had 0.103 to 0.207 ns. The flow's own final
report of the ECO reads setup +0.417 ns and hold +0.073 ns, against
+0.415 ns and +0.070 ns in release 1.3.

Faults found in the ECO's log
=============================

The ECO's reset hold repair in shift mode still named the budget
variables that the SDC no longer sets, so it logged a failure and went on
without that repair::

   ECO: coupling hold check failed, nominal parasitics restored: can't read "core": no such variable

It now takes the minimum input delays from the port-budget helper
(commit 2c7b657). The layout of this run therefore lacks that repair.

Sign-off of the layout
======================

The sign-off command's full run on this layout passed every check of the
layout and its timing (29 checks, DRC with the release bars included) and
failed two that read other runs: ``levels``, since the partition's own
report of run 39 failed, and ``record``, whose power counts each
partition at that report's figure, which the failed run did not give.
Setup reads +0.558 ns at the slow corner and hold +0.0018 ns, on the
reset synchronizer's removal in shift mode at the fast corner
(``ring_rst_n`` to ``u_ring.u_ring_rst_sync.stage2``), which the skipped
repair above would have covered. Release 1.3 read +0.567 ns and +0.078 ns.

The stricter antenna check passes on the top's GDS, with the partitions
inside. No gate of a partition or a memory is marked. Five top gates lie
between 200 and 220, the largest at 203.86:

=============  ==========================  ======  ====================================
Net            Gate                        Ratio   Cause
=============  ==========================  ======  ====================================
desc_addr[7]   hold9574/A (delay cell)     203.86  Chip input, 108 um of wire to a hold
                                                   delay cell, no driver on the die
desc_data[43]  hold9584/A (delay cell)     202.51  The same, 109 um
data_s3[48]    slot_len[0][7] scan input   201.60  371 um of Metal2 on a scan path,
                                                   driver joined only above Metal2
ch_data[23]    hold9454/A (delay cell)     201.23  Chip input, 125 um, mostly Metal5
net8743        data_s1[113] data input     200.91  Repeater 490 um away, Metal3 run
=============  ==========================  ======  ====================================

The flow's own check, which reads the LEF's antenna areas, passes each of
these. A diode beside each top input's first gate would take the first,
second and fourth below 200.

Partition views against the gates
=================================

``make view-accuracy`` timed this top once with the partitions of run 39
as their slew-table views and once flat. Every pin lies within 0.05 ns of
the gates at every corner, and the check passes. The worst differences,
view minus flat, are given in the following table, in ns.

=======  =================  ==================  ================
Corner   Functional pins    Scan pins           Release 1.3
=======  =================  ==================  ================
slow     -0.042 (input      -0.036 (input       +0.287 (input
         hold)              hold)               hold)
typ      +0.030 (input      -0.028 (input       +0.151
         setup)             hold)
fast     +0.023 (input      -0.020 (input       +0.084
         setup)             hold)
=======  =================  ==================  ================

The scan pins, whose budgets moved by 0.32 to 0.35 ns between the view
and flat sessions in release 1.3, now agree within 0.036 ns, since both
sessions take the same fixed reference latency.

``make top-view-accuracy`` passes on this layout (2,094 port checks, none
optimistic beyond the margins of the integration notes). Flat timing
passes in both modes, one corner a session, with the budgets of the fixed
reference. Its figures are given in the following table against release
1.3 (run 38).

=====================  ===========  ===========
Figure (func mode)     Run 38       Run 40
=====================  ===========  ===========
Setup, slow            +2.090 ns    +1.480 ns
Hold, fast             +0.110 ns    +0.190 ns
=====================  ===========  ===========

The setup figure is 0.61 ns lower. Its path runs from a partition's BIST
busy flop through the new output buffer (0.38 ns) into the top's BIST
gather logic, where a ``sg13g2_nor4_2`` and a ``sg13g2_nor2b_1`` on long
wires take 1.40 and 1.58 ns. The top's repair leaves them, since the path
has 1.48 ns to spare.
