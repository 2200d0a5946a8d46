===========================================
Run 20: partition views against flat timing
===========================================

The top is timed with Liberty views of the partition, one a corner, which
``write_timing_model`` writes in a session with that corner loaded. The
views also go to chip integration. A finding had them reading input hold up
to 0.55 ns better than the partition's gates. ``make view-accuracy``
(``scripts/view_accuracy.tcl``) now measures this pin by pin: for each
corner it times the top's sign-off netlist and parasitics once with the
partitions as their views and once flat, both netlists and the joined
parasitics, and writes the worst setup and hold slack through every pin of
the four partitions in both sessions (1,016 pins, 4,064 checks in
functional mode). It fails on a missing input, a pin with a path in only one
session, or row counts that differ, and each of those was run once on a
bad input. Every figure below is on the layouts of run 16, in functional
mode. A positive difference (view minus flat) means the view is optimistic.

What the views got wrong
========================

The 0.55 ns was not reproduced: the largest input hold optimism on a
functional pin was 0.182 ns (``u_part3/wr_data[117]``, slow), and 0.319 ns
on ``scan_out``. Four causes were found.

- The clock pin had an ideal edge. The top's tree delivers 0.149 to
  0.156 ns of slew at the slow corner (0.058 to 0.065 ns fast), so the
  insertion delay and every clock-to-output were 0.07 ns short at slow.
- ``write_timing_model`` sets every derate aside. Views written with derates
  of 0.80/1.20 and with none were byte-identical. The partition's own 5% of
  on-chip variation is therefore missing from every input check, about
  0.13 ns at slow and 0.05 ns at fast.
- Data inputs have an ideal edge as well, where the top delivers 0.09 to
  1.67 ns. This makes input setup optimistic and input hold pessimistic.
- The inner wire is lumped on the pin, so a weak top driver is up to about
  0.1 ns slower in the view session than flat.

Fix
===

``part-abstract`` now gives ``clk`` the top's slew at each corner (the
smallest of the four pins as the minimum, the largest as the maximum). The
figures are committed (``flow/bdm_part/view_clock.tcl``, from run 16), so
that a view does not depend on what else is built, and
``VIEW_TOP_RESULTS`` measures them again on a named top layout. The data
inputs keep an ideal edge, because their pessimism at hold covers most of
the missing derate: with the data slews as well, 1,318 hold checks came out
more than 20 ps optimistic, with clock slew alone 309.

The worst and spread of view minus flat follow, in ns, before and after the
clock slew, with the scan pins left out.

=======  ======  =====  =====================  =====================  ===================
Corner   Side    Check  Before (min to max)    After (min to max)     Over 20 ps optimistic
=======  ======  =====  =====================  =====================  ===================
slow     input   hold   -0.290 to +0.182       -0.359 to +0.113       226 -> 57
fast     input   hold   -0.078 to +0.114       -0.099 to +0.092       149 -> 55
slow     output  setup  +0.043 to +0.091       -0.030 to +0.018       156 -> 0
slow     output  hold   -0.075 to -0.038       -0.009 to +0.028       0 -> 133
fast     output  setup  +0.005 to +0.048       -0.018 to +0.025       19 -> 3
slow     input   setup  +0.015 to +0.538       +0.082 to +0.605       795 -> 796
=======  ======  =====  =====================  =====================  ===================

Functional outputs now agree within 0.03 ns at both corners. Input hold
optimism fell by 0.07 ns at slow and 0.02 ns at fast. Input setup moved
0.07 ns further towards optimism, because the inner clock is now right and
the derates are still missing.

On the layout of run 18 the same measurement, all pins included, gives the
following (ns).

.. code-block:: text

   Corner Side   Check  Count    View/ns   Flat/ns    Min/ns   Max/ns  Mean/ns
   slow   input  setup    828      2.897     2.651     0.071    0.681    0.355
   slow   input  hold     828      0.490     0.502    -0.391    0.116   -0.100
   slow   output setup    188      2.357     2.397    -0.346    0.021   -0.079
   slow   output hold     188      0.957     0.847    -0.017    0.313    0.072
   fast   input  hold     828      0.108     0.118    -0.192    0.091   -0.021
   fast   output setup    188      4.730     4.908    -0.181    0.045   -0.039
   VIEW_ACCURACY func: 4064 pin checks compared, 298 hold checks optimistic by more than 20 ps

What remains
============

- The missing derates (0.13 ns slow, 0.05 ns fast on input setup and hold)
  cannot be set in the view session. The top's closure ECO still raises the
  partition input hold checks that flat timing reads within 0.20 ns of
  failing, and that is the residue this leaves: 89 checks in run 18,
  against 155 in run 14 with the old views and the old tree.
- One view serves four placements, whose data slews at the same port differ
  by up to 1.3 ns.
- Scan pins differ by 0.3 to 0.7 ns, because the view carries the scan
  paths without case analysis. Shift mode was not compared.
- The typical corner was not compared, since flat timing has no typical
  session.
- The views of run 18 carry run 16's clock slews. Run 18's tree delivers
  0.149 to 0.150 ns rise at the slow corner, 0.057 to 0.061 ns at the fast
  corner and 0.092 to 0.096 ns at the typical corner
  (``scripts/part_view_slew.tcl`` on the ECO layout of run 18), inside run
  16's ranges or within 6 ps of them, so the committed figures stand.
