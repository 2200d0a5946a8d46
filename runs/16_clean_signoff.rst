=====================================================
Run 16: ``make signoff`` from a clean checkout
=====================================================

A fresh clone of commit 52ee870, with an empty ``build/`` and nothing else
on disk, ran ``make signoff`` from 21:09 to 01:55 (4 h 46 min) on this
machine. It built both levels to GDS, ran the top's closure ECO, both
sign-off runs, the project's own checks and the hand-off views. Its tally:

.. code-block:: text

   PASS  part_gds  3798 s
   PASS  part_views  70 s
   PASS  top_gds  4122 s
   PASS  top_eco  1705 s
   FAIL  bdm_top  see build/signoff_steps/bdm_top.log
   PASS  top_current  39 s
   PASS  power_sources  4 s
   PASS  bdm_part  2801 s
   PASS  part_current  61 s
   PASS  scan_flush_part  130 s
   PASS  flat_timing  779 s
   PASS  scan_flush_top  565 s
   PASS  bist_gate  1355 s
   PASS  reset_x  8 s
   PASS  loop_latency  54 s
   PASS  macro_drivers  49 s
   PASS  flat_spef  1 s
   PASS  handoff  2 s
   signoff: 17 passed, 1 failed, 0 listed misses

Layouts
=======

Every database equals that of the working build from which runs 10 and 14
were made (SHA-1 of the files):

===================  ==========================  ==========================
Level                Files compared              Result
===================  ==========================  ==========================
``bdm_part``         6_final.odb, .def, .v       identical
``bdm_top``          6_final.odb, .def, .v       identical
``bdm_top_eco``      6_final.odb, .v             identical
===================  ==========================  ==========================

The partition took 63 minutes to GDS on 8 threads, the top 69 minutes on 4
and its ECO 28 minutes.

The top's sign-off, started too early
=====================================

The partition's sign-off ran beside the top's ECO, and the script started
the top's sign-off as soon as the ECO ended (23:54), 15 minutes before the
partition's report was written (00:09). The top's run then failed on two
checks that read that report:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail bdm_part: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 39.768, recorded as 202.31 (within 4.05)

The power check, at 724 s into the run, found no partition power, so the
top's power read 39.8 mW, the top's own logic alone. Its DRC and LVS,
which came later, found the partition's report and passed. Every other
check passed as well.

The fix is in ``scripts/signoff.sh`` (commit 4acef12): the top's sign-off
starts only after the partition's sign-off has ended, and the partition's
current density and scan flush run beside it instead. The top's sign-off
was then run again on the same clean build, in that order (00:57 to
01:55, 12 CPUs):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal those of run 14 (the record check holds all 16 within
2% of ``runs/signoff.csv``): setup +0.544 ns, hold +0.023 ns at the fast
corner, power 202.3 mW, IR drop 6.54 mV, DRC 0 markers, LVS matched. Its
SPEF files equal those of the first run but for the date line, so the flat
timing step, which had read the first run's parasitics, stands. The top's
current density was run again on the second run's IR output (PASS, at
most 73.5% of the 70% limit, as in run 14; on the first run's output, with
no partition power, it had read 75.8%), and the hand-off views were built
again from it.

Figures
=======

==========================  =====================================================
Check                       Result
==========================  =====================================================
``bdm_part`` sign-off       SIGNOFF PASS, 29 checks: setup +0.659 ns, hold
                            +0.037 ns, power 40.64 mW, IR 0.31 mV, DRC 0, LVS
``bdm_top`` sign-off        SIGNOFF PASS, 31 checks (second run, as above)
Flat timing                 PASS both modes: func setup +2.090 ns slow, hold
                            +0.290 ns slow and +0.060 ns fast
Partition current density   PASS, at most 22.3% of the 70% limit
Top current density         PASS, at most 73.5% of the 70% limit
Scan flush                  all 8 partition chains and all 37 top chains PASS
BIST, final netlists        all 18 macros PASS in the bist, bist_traffic and
                            bist_abort runs
Four-state reset            PASS
Carrier-loop latency        PASS, 9 cycles
Macro drivers               PASS
SPEF join test              PASS
Hand-off views              built
==========================  =====================================================

Not run: the fixed ``scripts/signoff.sh`` end to end. Only its changed part,
the top's sign-off after the partition's, was run, on the build of this
run.
