========================================================
Run 21: release 1.0, ``make signoff`` from a clean clone
========================================================

A fresh clone of commit 0e9e4e3, with an empty ``build/`` and nothing else
on disk, ran ``make signoff`` from 09:40 to 13:04 UTC on 21 December 2026
(3 h 24 min). It built both levels to GDS, ran the top's closure ECO, both
sign-off runs with ``--release`` (the release bars, with nothing on the
pending list), the project's own checks and the hand-off. Its tally:

.. code-block:: text

   PASS  part_gds  3227 s
   PASS  part_views  72 s
   PASS  top_gds  2917 s
   PASS  top_eco  1101 s
   PASS  top_views  39 s
   PASS  power_sources  3 s
   PASS  bdm_part  915 s
   PASS  bdm_top  2622 s
   PASS  top_current  23 s
   PASS  part_current  41 s
   PASS  scan_flush_part  87 s
   PASS  flat_timing  512 s
   PASS  view_accuracy  417 s
   PASS  scan_flush_top  274 s
   PASS  bist_gate  940 s
   PASS  reset_x  7 s
   PASS  loop_latency  42 s
   PASS  macro_drivers  36 s
   PASS  flat_spef  1 s
   PASS  handoff  16 s
   signoff: 20 passed, 0 failed, 0 listed misses

Both sign-off runs end in SIGNOFF PASS, and both reports carry
``"release": true`` with no check left out:

.. code-block:: text

   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults

At the release bars the kit's extra DRC rules are left out at both levels,
since each holds over 10,000 cells. Both DRC checks say so in a note, and
neither checks density. The partition's report is what the top's levels,
DRC and LVS checks read for the black box.

Layouts
=======

Every database equals that of the working build from which run 18 was
signed off (SHA-1 of the files, first 12 digits):

===================  ==============  ==============  ==============
Level                6_final.odb     6_final.def     6_final.v
===================  ==============  ==============  ==============
``bdm_part``         71501f8d1f8a    4fb973427175    62118d7bc683
``bdm_top``          2468b654f700    6bc4f7aebaf9    b809fa4fcd24
``bdm_top_eco``      fa40836ff01c    474548f9b33e    54004c53a343
===================  ==============  ==============  ==============

The layout pictures of run 18 in this folder are therefore those of the
release. The partition took 54 minutes to GDS, the top 49 minutes and its
ECO 18 minutes, each on 8 threads.

The hand-off in ``build/handoff`` holds 42 files of both levels and their
``SHA256SUMS`` list. The main files begin as follows (SHA-256, first 16
digits):

==========================  ==================
File                        SHA-256
==========================  ==================
``bdm_part/bdm_part.gds``   dfdb55c52297eb3f
``bdm_part/bdm_part.lef``   abf7ca19277ffcb1
``bdm_part/bdm_part.v``     69f644ef6939be4e
``bdm_top/bdm_top.gds``     677d42a324520412
``bdm_top/bdm_top.lef``     35732711e8fd5d7a
``bdm_top/bdm_top.v``       8b99e091401f4d46
==========================  ==================

Sign-off excerpts
=================

The partition (``signoff run signoff/bdm_part.toml --release``, CPUs 8 to
15, beside the top's ECO):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  bench        15 of 15 items passed, 181 s
   PASS  slack        42 of 42 items passed, 213 s
   PASS  clocks       10 of 10 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  lvs          10 of 10 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top (``signoff run signoff/bdm_top.toml --release``, CPUs 4 to 15,
after the partition's report was written):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 370 s
   PASS  gatesim      24 of 24 items passed, 372 s
   PASS  ir           2 of 2 items passed, 2123 s
   PASS  mutants      2 of 2 items passed, 2350 s
   PASS  lvs          12 of 12 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 2616 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures
=======

The figures equal those of run 18, as the record check of each level
confirms (15 of 15 and 16 of 16 within 2% of ``runs/signoff.csv``):

==========================  =====================================================
Check                       Result
==========================  =====================================================
``bdm_part`` sign-off       SIGNOFF PASS, 30 checks: setup +0.659 ns, hold
                            +0.037 ns (fast), power 40.64 mW, IR 0.31 mV, DRC 0,
                            LVS matched, coverage 98.85% of lines and 97.83% of
                            branches, mutants 93.3% and 85%
``bdm_top`` sign-off        SIGNOFF PASS, 31 checks: setup +0.635 ns, hold
                            +0.078 ns (fast), power 198.8 mW, IR 6.20 mV, port
                            skew 0.106 ns (slow), clock slew 112.5 ps, DRC 0,
                            LVS matched, coverage 98.97% and 97.64%, mutants
                            86.7% and 80%
Flat timing                 PASS both modes: func setup +2.400 ns slow, hold
                            +0.500 ns slow and +0.120 ns fast
View accuracy               4,064 pin checks compared in func mode, 298 hold
                            checks optimistic by more than 20 ps
Partition current density   PASS, at most 22.3% of the 70% limit (Metal1)
Top current density         PASS, at most 52.3% of the 70% limit (Metal1)
Scan flush                  all 8 partition chains and all 41 top chains PASS
BIST, final netlists        all 18 macros PASS in the bist, bist_traffic and
                            bist_abort runs
Four-state reset            PASS
Carrier-loop latency        PASS, 9 cycles
Macro drivers               PASS
SPEF join test              PASS
Hand-off                    42 files and their SHA-256 list in ``build/handoff``
==========================  =====================================================

Surviving mutants
=================

The draw is the one of run 18 at both levels. The partition's survivors
fell from six to five, because the 48 phase-seed bursts of the ``phase``
run (commit 0e9e4e3) catch mutant 17. The top keeps its eight. No
survivor has a run that fails on it. The reasons below come from reading
the RTL and from simulation monitors. None is proved.

======  ========  =======================================  ==========================================
Level   Mutant    Change                                   Reason
======  ========  =======================================  ==========================================
part    9, 92     ``mbist.sv``: the read enable and the    A fault-free macro passes either way. A
                  data of the march's last access          faulty cell is needed, and the testbench
                                                           cannot place one inside a macro.
part    106       ``mbist.sv``: read enable kept on in     The macro reads back the word that the
                  the last access                          same access writes, which compares equal.
part    28        ``rd_sched.sv``: read enable of the      No output changed in any run. Not worked
                  upper macro of bank 1 held on outside    out further.
                  a clear
part    93        ``wr_ctrl.sv``: ``bist_busy`` left out   The top closes the sample port before a
                  of the write hold                        partition's BIST starts, so no write
                                                           reaches a bank during BIST.
top     2         ``corr_array.sv``: bit 8 of the          The normalized sum stays within 180 in
                  normalized sum in the saturation         magnitude, so bit 8 never decides the
                  compare                                  compare.
top     12        ``wr_ctrl.sv``: ``valid_q`` never reset  It follows ``wr_valid``, which is low in
                                                           reset, from the first clock edge.
top     16        ``ch_rx.sv``: bit 0 of a candidate in    No output changed in any run. Not worked
                  the partition pick                       out further.
top     31        ``rd_sched.sv``: tag valid flags not     Differs only for a burst shorter than
                  restarted at pair zero                   the shortest length of 768 chips.
top     94, 110   ``freq_seed.sv``: capture enable         No output changed in any run. Not worked
                  inverted                                 out further.
top     106, 108  ``rd_sched.sv``: clear left out of the   No output changed in any run. Not worked
                  issue switch, switch point reloaded      out further.
======  ========  =======================================  ==========================================

Mutants 9 and 92 need a faulty memory cell. After this run, commit 882e66d
added a stuck-cell run to the BIST check on the final netlists
(``make bist-gate``). It was run on this run's netlists: three stuck cells,
in macros 1, 2 and 12, were flagged at exactly those macros' partition
pins and the BIST status read 09 (done, with a failure). Both bad inputs
tried on the check (a wrong expected macro, the faults left off) ended
in BIST_GATE FAIL. The mutants themselves were not run against it, since
the sign-off command draws them on the RTL.

Not run
=======

The release covers commit 0e9e4e3 only. Commit 882e66d changed the BIST
check after it. That check's four runs on this run's netlists pass, but
``make signoff`` was not run again on that commit.
