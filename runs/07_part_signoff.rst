=====================================================
Run 07: partition to GDS and its full sign-off run
=====================================================

The partition was rebuilt from the RTL of commit 28084c0 (its files are
unchanged since) through placement, the macro clock branch and repair,
global and detailed routing, fill and GDS, on 8 threads, and the sign-off
command was run on the result with every check. The flow figures at each
stage are given in the following table.

========================  ============  ============  ===========================
Stage                     Setup (ns)    Hold (ns)     Notes
========================  ============  ============  ===========================
Placement                 +0.45         \-            53.5% utilization
Global route              +0.205        +0.053        no overflow, 23.9% of the
                                                      routing resource used
Detailed route            \-            \-            0 violations after the
                                                      antenna repair round
Final, extracted          +0.796        +0.041        TNS 0 at both corners
========================  ============  ============  ===========================

The sign-off command's verdict was SIGNOFF FAIL with 27 checks passed and two
failed. Its figures include:

.. code-block:: text

   setup_slack_ns=0.65584 hold_slack_ns=0.038621 power_mw=40.63
   ir_drop_pct=0.026 ir_drop_mv=0.312 drc_violations=0 utilisation_pct=55.34
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      u_bank1_lo.u_macro/A_DOUT[60] 65.09 fF (at most 64)
   ERROR record       runs/signoff.csv has no row for bdm_part

Lock, design, size, structure, placement, bench, antenna, parasitics,
corners, slack (42 items), crossings, equivalence, grid, coverage, macros,
exceptions, clocks, constrained, sdc, mutants, gate simulation (24 runs),
routing, power, rtl, IR, LVS and DRC passed. The static drop, fed at the 546
VDD and 540 VSS points where the top's TopMetal2 straps cross the
partition's pins, is 0.31 mV against the partition's 0.4% (4.8 mV) share.

One read-data net of the south-west bank loads its macro output with
65.09 fF against the macro's 64 fF limit, 1.7% over, at the slow corner; in
the previous layout a different bit was over by 19%. The capacitance margin
at global route reduced it but does not hold it under the limit, because
the read registers stand a full macro width from the pins at the far end of
the row. It stands open with its figure, to be fixed by a buffer at the pin
in a scripted ECO on the routed database. The figures of this run are recorded in ``runs/signoff.csv``.

The current density of every segment and via of the partition grid in the
sign-off run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, scaled to
1.25 times the workload, was held to 70% of the technology LEF's
DCCURRENTDENSITY by ``scripts/current_density.py``
(``make part-current-density``). Every segment matched a shape of the
database.

.. code-block:: text

   layer       segments        worst      limit    of it  where
   Metal1        322336    0.1556 mA/um   0.700    22.2%  VDD at 284.38 982.80
   Metal2         17253    0.0307 mA/um   1.400     2.2%  VDD at 950.37 839.16
   Via1           57877    0.0008 mA/cut   0.280     0.3%  VDD at 290.77 982.80
   TopVia1        29913    0.0019 mA/cut   0.980     0.2%  VSS at 1107.34 903.42
   TopMetal1       8189    0.0177 mA/um  10.500     0.2%  VDD at 775.08 626.12
   CURRENT_DENSITY PASS

The check failed, as it must, on the same currents scaled by 10 (130
segments over) and on a current file with a segment on a layer that the
database does not have. The power behind these currents is the sign-off
command's typical-corner figure from a zero-delay simulation, so glitch
power is left out.

