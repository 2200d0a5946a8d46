==========================================================
Run 30: clock trunk and branches balanced on global routes
==========================================================

The tree step tunes the top's five register regions, its two partition
pairs and its two memory branches, and the partition's four bank-macro
branches, on placement estimates. On the release 1.1 layouts (run 26) the
routed figures had drifted from that tuning, so the figures were measured
at each stage, the cause of the drift was found, and a balance on global
routes was added to both levels. The same change splits the clock drivers
that the tree builder leaves above the kit's fanout limit.

Measured on release 1.1
=======================

``flow/common/clock_report.tcl`` measures every designed figure on a
database and its parasitics, one corner a session, and fails when a figure
is missing. Leads and advances are taken as the tree step takes them: the
mean register clock arrival of the flow's SDC (midway between early and
late) less the late arrival at the pin. Run 18 gave its routed leads against
the late mean instead, which reads 0.13 ns more at the top (late mean
2.715 ns against 2.586 ns on the closure ECO's layout), so its 1.43 ns for
the south pair and 1.06 and 1.02 ns for the memories are 1.30, 0.93 and
0.89 ns here.

The figures of run 26's databases follow, slow corner first and fast after
the slash, at the tree step (placement estimates), at global route
(platform layer table), and after routing (the main build's extracted and
scaled parasitics). Regions are given against the latest region.

=============================  ===============  ===============  ===============
Top figure                     Tree step        Global route     Routed
=============================  ===============  ===============  ===============
Register latency (mean)        2.672 / 1.286    2.656 / 1.221    2.587 / 1.131
Region spread                  0.021 / 0.165    0.160 / 0.058    0.207 / 0.086
Strip east against latest      -0.021 / -0.046  -0.075 / 0.000   -0.163 / -0.061
Spine south against latest     0.000 / 0.000    -0.160 / -0.058  -0.207 / -0.086
Lead ``u_part0``, ``u_part1``  1.080 / 0.516    1.075 / 0.493    1.057 / 0.485
Lead ``u_part2``, ``u_part3``  1.097 / 0.395    1.122 / 0.397    1.303 / 0.549
Descriptor table advance       0.903 / 0.405    0.943 / 0.425    0.928 / 0.415
Soft-output buffer advance     0.958 / 0.499    0.901 / 0.421    0.887 / 0.398
=============================  ===============  ===============  ===============

=============================  ==============  ==============  ==============
Partition figure               Tree step       Global route    Routed
=============================  ==============  ==============  ==============
Register latency (mean)        2.036 / 1.044   2.024 / 0.977   1.859 / 0.816
Advance ``u_bank0_hi``         0.866 / 0.350   0.979 / 0.429   1.006 / 0.453
Advance ``u_bank0_lo``         0.940 / 0.465   0.937 / 0.475   0.880 / 0.413
Advance ``u_bank1_hi``         0.932 / 0.383   1.171 / 0.571   1.091 / 0.500
Advance ``u_bank1_lo``         0.887 / 0.366   0.946 / 0.403   0.986 / 0.444
=============================  ==============  ==============  ==============

Neither stage predicts the routed figures. The south pair's lead grows by
0.18 ns from global route to routing: its leg taps the trunk root's net and
starts with a wire of about 900 um, which the global-route estimate gave
0.17 ns more delay than the extracted wire. The estimate takes its layer
resistance from the platform's table, which gives Metal2 2.5 ohm/um and
Metal3 1.5 ohm/um, against 0.44 ohm/um on both in the kit's extraction
rules, and it takes the same capacitance at both corners, where the corner
parasitics are scaled by 1.12 and 0.88. Estimated on the same global routes
with the extraction's resistance and the corner's capacitance, the figures
come within 0.03 ns of the routed ones at the slow corner:

=============================  ===============  ===============  ==========
Figure (slow / fast)           Global route,    Routed           Largest
                               extraction RC                     error slow
=============================  ===============  ===============  ==========
Top region spread              0.184 / 0.094    0.207 / 0.086    0.023
Lead ``u_part2``, ``u_part3``  1.327 / 0.561    1.303 / 0.549    0.024
Lead ``u_part0``, ``u_part1``  1.076 / 0.473    1.057 / 0.485    0.019
Top memory advances            0.947, 0.894     0.928, 0.887     0.019
Bank advances                  0.980, 0.855,    1.006, 0.880,    0.026
                               1.084, 0.962     1.091, 0.986
=============================  ===============  ===============  ==========

The residual is not of one sign (top leads read high, bank advances low),
so no offset is added to the targets. The register latency itself still
reads 0.06 ns (top) and 0.11 ns (partition) high at the slow corner, but
leads and advances are differences and keep within the figures above.

Change
======

- ``flow/common/grt_balance.tcl`` runs after global route at both levels
  (``POST_GLOBAL_ROUTE_TCL``). With the extraction's layer resistance
  (``BDM_CLOCK_LAYER_RES``) and the corners' capacitance, it evens the
  regions, brings the pairs to their lead and re-taps every memory branch
  outside its tolerance, twice, legalizing after each pass and routing each
  change before measuring it. It then reads the flow SDC again, repairs
  setup and hold on the platform's table as the step did before it, and
  writes the step's metrics and guides again, so that the route floor
  judges the balanced layout.
- ``bdm_delay_to_target`` takes out delay buffers of an earlier pass where
  a figure is late, sizes an existing delay buffer before adding one, and
  sizes the last two together when a single buffer steps over the
  tolerance. A buffer is a step of about 0.1 ns, which alone could not meet
  the 30 ps region tolerance.
- ``bdm_split_clock_fanout`` in the tree step of both levels gives every
  clock driver above eight loads twins on its input. ``bdm_choose_tap``
  passes over taps that already drive eight loads.
- The closure ECO keeps its fanout split, which now warns (FLW-0950) when
  it finds a driver to split.

Trial
=====

The top was built again from run 26's placement (``3_place.odb``) through
the tree step, global route with the balance, and detailed routing, on 4
threads, with the partition views of run 26. The partition was built again
from its own placement through global route with the balance; its detailed
routing was not run. The tree step came out as run 26's, and it now split
both roots that the ECO used to split:

.. code-block:: text

   Clock net clknet_0_u_sample_pipe.g_pair\[0\].clk_word  16 loads split over 2 buffers
   Clock net clknet_0_ring_clk                         16 loads split over 2 buffers

On global routes, the balance added seven delay buffers and sized five
more, moved the soft-output buffer memory to another tap and the partition's
three late bank branches to new taps, and took 9 minutes at the top and 6
in the partition. Setup at global route stays where it was (top +0.127 ns,
partition +0.214 ns, against +0.128 and +0.205 ns in run 26), and hold is
repaired to +0.05 ns at both levels.

.. code-block:: text

   Clock on global routes, before the balance: register latency 2.649 ns (slow)
     region  spine_south                          mean 2.680 ns
     region  strip_centre                         mean 2.865 ns
     pair    u_part2/clk                          lead 1.328 ns (target 1.10)
   Clock on global routes, after the balance: register latency 2.742 ns (slow)
     region  spine_south                          mean 2.896 ns
     region  strip_centre                         mean 2.867 ns
     pair    u_part2/clk                          lead 1.095 ns (target 1.10)

The figures of the trial follow, slow corner first, from
``clock_report.tcl`` on its databases: global route with the balance's
layer RC, and routed on the parasitics that the final report extracts.

==============================  ==============  ==============  ========
Top figure (slow / fast)        Global route    Routed          Design
==============================  ==============  ==============  ========
Register latency (mean)         2.742 / 1.150   2.679 / 1.167          \-
Region spread                   0.029 / 0.015   0.057 / 0.038          30 ps
Lead ``u_part0``, ``u_part1``   1.114 / 0.491   1.127 / 0.513          1.10
Lead ``u_part2``, ``u_part3``   1.095 / 0.463   1.070 / 0.448          1.10
Descriptor table advance        0.936 / 0.402   0.908 / 0.404          0.90
Soft-output buffer advance      0.888 / 0.372   0.863 / 0.383          0.90
==============================  ==============  ==============  ========

The routed figures are on the trial's ``5_route.odb`` with parasitics
extracted by OpenRCX with the kit's rules and scaled as the final report
scales them. The flow's final report step was not run. Every pair and
memory is inside its tolerance after routing, against three of nine in
run 26 on this measure. The region spread falls from 0.207 ns to 0.057 ns
but stays outside its 30 ps: the spine north region comes out 0.057 ns
ahead of the spine south one, which the global route estimate had placed
within 30 ps. This is the size of the residual error of the estimate
found on run 26 (0.023 ns on the spread), so the region tolerance at
global route would have to be about 10 ps, below the step of the delay
buffers, to hold 30 ps after routing.

In the partition, on global routes with the balance's layer RC:

==============================  ==============  ==============
Partition figure (slow / fast)  Before          After
==============================  ==============  ==============
Register latency (mean)         1.973 / 0.821   1.965 / 0.818
Advance ``u_bank0_hi``          0.980 / 0.419   0.869 / 0.370
Advance ``u_bank0_lo``          0.855 / 0.389   0.848 / 0.386
Advance ``u_bank1_hi``          1.084 / 0.477   0.862 / 0.369
Advance ``u_bank1_lo``          0.962 / 0.414   0.867 / 0.395
==============================  ==============  ==============

What was not run
================

- The partition was not routed, so its figures after the balance rest on
  global routes with the balance's layer RC, which on run 26 came within
  0.026 ns of the routed advances.
- The trial ran on 4 threads, release builds on 8, so the routed figures of
  a release build will differ slightly.
- Neither the closure ECO nor sign-off was run on the trial's layout, and
  the partition views were not written again.
- At the fast corner the south pair's lead on global routes is 0.46 ns,
  below the 0.48 ns that the partition inputs need without delay cells, as
  in run 18, so hold there rests on the flow's repair.
