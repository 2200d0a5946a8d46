=====================================================
Run 10: partition rebuilt and signed off
=====================================================

The partition was rebuilt from a clean build folder on commit 787c227,
whose only change to the partition since run 07 is the capacitance
reserve of repair at global route, raised from 20% to 35%. In run 07 one
read-data net reached 65.09 fF against the macro's 64 fF limit, 1.27 times
its global-route estimate, so a 20% reserve could not hold it. The flow ran
on 8 threads and took 66 minutes from synthesis to GDS, of which detailed
routing took 39.

========================  ============  ============  ===========================
Stage                     Setup (ns)    Hold (ns)     Notes
========================  ============  ============  ===========================
Clock tree and repair     +0.35         +0.05         107 hold buffers
Global route              +0.205        +0.053        no overflow
Detailed route            \-            \-            8,970 violations to 0
Final, slow corner        +0.659        +0.216        TNS 0
Final, fast corner        +2.719        +0.037        TNS 0
========================  ============  ============  ===========================

The worst macro output load at the final report is 38.4 fF, 25.6 fF inside
the limit. The first sign-off run then failed only on the stale pending row
for that load, and on the three figures that the command now records and
``runs/signoff.csv`` did not yet hold:

.. code-block:: text

   FAIL  electrical   fail pending/capacitance/*: nothing fails under the
                      pending row bdm_part:electrical:capacitance/*: remove the row
   FAIL  record       3 figures are not in runs/signoff.csv (--record writes
                      them): excepted_endpoints, exceptions, timed_endpoints

The row was removed. A check of the partition's feed points against the
top floorplan then showed that the committed points came from an earlier
top floorplan: the top's TopMetal2 straps now cross the partition pins at
other heights (``make part-power-sources-check`` failed on the committed
file). The points were generated again, and the partition was run again
with ``--record``. That run failed on one feed point:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 752 s
           error drop/VSS: power.sources: ['TopMetal1', 25.08, 1245.96] lies on no wire of VSS

The generator took the centre line of every TopMetal2 strap over the
partition, and the north strap's centre line passes above the end of the
partition's TopMetal1 straps, which it overlaps only at their ends. Taking
the centre of every TopVia2 array over the partition instead still failed
on two points (``['TopMetal1', 29.4, 1247.76]`` on VSS, ``['TopMetal1',
77.8, 6.29]`` on VDD), arrays of the top's own grid in the channels whose
centres fall just inside the partition's outline. The generator now keeps
only the via arrays whose centre lies on a TopMetal1 pin of their net in the
partition's database (546 VDD and 540 VSS), and the partition was run once
more.

That run, with ``--record``, gave SIGNOFF PASS with 28 checks passed and
none open (frozen, rebuilt, levels, goals and faults not applicable). Its
figures are given in the following table.

.. code-block:: text

   SIGNOFF PASS bdm_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==========================  ================  ===========================
Figure                      Value             Limit or target
==========================  ================  ===========================
Setup slack, slow corner    +0.659 ns         met
Hold slack, fast corner     +0.037 ns         met
Power, workload, typical    40.64 mW          \-
IR drop                     0.31 mV           0.4% (4.8 mV)
DRC, LVS                    0, matched        clean
Coverage, lines/branches    98.85%/97.83%     90%
Mutants caught              90%               85%
Utilization, routed         55.34%            \-
Clock skew, slew            0.238 ns, 96 ps   150 ps slew
==========================  ================  ===========================

The grid's current density over that run's currents, scaled to 1.25 times
the workload, is at most 22.3% of 70% of DCCURRENTDENSITY, on a Metal1 rail
(``make part-current-density``). The static drop at 1.25 times the workload
is 0.39 mV on VDD and 0.38 mV on VSS. The scan flush of the final netlist
shifted all 2,952 flops of the eight chains (``make scan-flush-part``).
