==========================================================
Run 26: release 1.1, ``make signoff`` from a clean clone
==========================================================

A fresh clone of commit 04a0d07, with an empty ``build/`` and nothing else
on disk, ran ``make signoff`` from 16:42 to 19:30 UTC on 21 December 2026
(2 h 48 min). Release 1.1 changes no RTL, constraint or flow step that a
database is built from, so the run had to rebuild run 21's databases, and
it did. It ran both sign-off runs with ``--release``, every own check, the
new ones of runs 22 to 25 among them, and the hand-off with its new
constraints and their check. The gate-level checks ran beside the top's
sign-off run, and the three timing-view checks side by side after it. Its
tally:

.. code-block:: text

   PASS  part_gds  3383 s
   PASS  part_views  89 s
   PASS  top_gds  2522 s
   PASS  top_eco  1081 s
   PASS  top_views  41 s
   PASS  power_sources  3 s
   PASS  bdm_part  929 s
   PASS  bdm_top  2380 s
   PASS  top_current  27 s
   PASS  part_current  54 s
   PASS  scan_flush_part  103 s
   PASS  scan_flush_top  346 s
   PASS  bist_gate  864 s
   PASS  bist_rtl  41 s
   PASS  proofs  180 s
   PASS  reset_x  8 s
   PASS  loop_latency  37 s
   PASS  macro_drivers  34 s
   PASS  flat_spef  1 s
   PASS  rst_check  1 s
   PASS  handoff  22 s
   PASS  handoff_check  28 s
   PASS  handoff_check_test  53 s
   PASS  flat_timing  561 s
   PASS  view_accuracy  432 s
   PASS  top_view_accuracy  208 s
   signoff: 26 passed, 0 failed, 0 listed misses

Both sign-off runs end in SIGNOFF PASS, and both reports carry
``"release": true`` with no check left out:

.. code-block:: text

   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults

As in run 21, the release bars leave out the kit's extra DRC rules at both
levels, since each holds over 10,000 cells, and neither DRC check reads
density.

Layouts
=======

Every database equals run 21's (SHA-1 of the files, first 12 digits):

===================  ==============  ==============  ==============
Level                6_final.odb     6_final.def     6_final.v
===================  ==============  ==============  ==============
``bdm_part``         71501f8d1f8a    4fb973427175    62118d7bc683
``bdm_top``          2468b654f700    6bc4f7aebaf9    b809fa4fcd24
``bdm_top_eco``      fa40836ff01c    474548f9b33e    54004c53a343
===================  ==============  ==============  ==============

The GDS of both levels equals run 21's record for record, all but the date
fields of the library and structure headers. The layout pictures of run 18
in this folder are therefore those of the release.

Hand-off
========

``build/handoff`` holds the same 42 files as in run 21, and their
``SHA256SUMS`` list. Against run 21 the constraints (``flow`` and ``shift``
of each level, which ``func`` sources) carry the resolved references of
run 23, and the netlists carry the antenna diodes. The GDS and SPEF files
differ only in their date stamps. The main files begin as follows (SHA-256,
first 16 digits):

============================  ==================
File                          SHA-256
============================  ==================
``bdm_part/bdm_part.gds``     a36c4d2f0cf7430d
``bdm_part/bdm_part.lef``     abf7ca19277ffcb1
``bdm_part/bdm_part.v``       ac926116b9667c79
``bdm_top/bdm_top.gds``       755f6f8deb0f61c7
``bdm_top/bdm_top.lef``       35732711e8fd5d7a
``bdm_top/bdm_top.v``         a6809c06fb000b2f
``bdm_top/bdm_top.func.sdc``  3516f2b9a32cf5b2
============================  ==================

``make handoff-check`` read every level, mode and corner from these files
alone and found all 16 worst slacks equal to sign-off's, and each of the
five bad copies of ``make handoff-check-test`` failed.

Figures
=======

The figures equal those of runs 18 and 21, as the record check of each
level confirms (15 of 15 and 16 of 16 within 2% of ``runs/signoff.csv``),
but for coverage, which the new stimulus and exclusions raised:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``bdm_part`` sign-off       SIGNOFF PASS, 30 checks: setup +0.659 ns, hold
                            +0.037 ns (fast), power 40.64 mW, IR 0.31 mV, DRC 0,
                            LVS matched, coverage 99.62% of lines and 99.26% of
                            branches, mutants 93.3% and 85%
``bdm_top`` sign-off        SIGNOFF PASS, 31 checks: setup +0.635 ns, hold
                            +0.078 ns (fast), power 198.8 mW, IR 6.20 mV, clock
                            slew 112.5 ps, DRC 0, LVS matched, coverage 99.54%
                            and 99.25%, mutants 86.7% and 80%
Flat timing                 PASS both modes: func setup +2.400 ns slow, hold
                            +0.500 ns slow and +0.120 ns fast
Partition views             4,064 pin checks compared in func mode, 298 hold
                            checks optimistic by more than 20 ps
Top views                   2,094 port checks at three corners, none optimistic
                            beyond the margins of the integration notes
Scan flush                  all 8 partition chains and all 41 top chains PASS
BIST, final netlists        all 18 macros PASS in five runs; over the ring,
                            status 09 and fail registers 21 84 03 with stuck
                            cells in macros 0, 5, 10, 15, 16 and 17
BIST mutants on RTL         partition mutants 9 and 92 caught, 106 not
Proofs                      six of six PASS (the two later proofs, of
                            partition mutant 28 and top mutants 94 and 110,
                            came after this commit)
Four-state reset            PASS
Carrier-loop latency        PASS, 9 cycles
Hand-off check              16 of 16 slacks equal to sign-off's
==========================  =====================================================

The mutant figures are the sign-off command's own, on the same draw as in
run 21. Of their thirteen survivors, run 25 and the specification answer
each one: eight are proved to change no output (two of those proofs came
after this commit), two are caught by the stuck-cell BIST on RTL, and three
keep a reason.

Not run
=======

The release covers commit 04a0d07. Commits f9839ad and 028e6a6 after it add
two proofs and their documentation. ``make proofs`` passed all eight on
028e6a6, but ``make signoff`` was not run again. CI passed 17 of 17 steps on
04a0d07 in 17 min 49 s, from a fresh clone with an empty HOME, beside this
run.
