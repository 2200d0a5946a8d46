==================================================================
Run 29: views with the top's data slews and the on-chip derate
==================================================================

The top is built against the partition's Liberty views, and the chip
against the top's. Run 22 found both optimistic against the gates: the
partition views by up to 0.605 ns on input setup and 0.117 ns on input
hold at the slow corner, the top views by up to 0.257 ns on the functional
ports. This run removes the two causes, the ideal edge at the partition's
data inputs and the on-chip-variation derate that the timing-model writer
leaves out, and measures the views again. Every view in this run was
written by ``part-abstract`` and ``top-abstract`` from the release 1.1
layouts (run 26, commit 04a0d07), and every comparison is against run
26's sign-off netlists and parasitics, in functional mode. A positive
difference means that a view is optimistic. The commands, with the build
holding copies of run 26's databases:

.. code-block:: text

   make -o part-final part-abstract
   make top-abstract
   make view-accuracy VIEW_PART_DIR=... VIEW_TOP_DIR=... VIEW_SPEF_DIR=...
   make top-view-accuracy VIEW_PART_DIR=... VIEW_TOP_DIR=... TOP_VIEW_SPEF_DIR=...

with ``VIEW_PART_DIR`` and ``VIEW_TOP_DIR`` naming run 26's sign-off
folders and the two parasitics folders run 26's joined files.

Derate
======

``write_timing_model`` moves every derate of the SDC aside (port delays,
port loads and the derating factors alike) while it times the block and
puts them back afterwards, so it has no way to take a derate. A slow view
of the partition written from the SDC with derates of 0.5 and 1.5 in place
of 0.95 and 1.05 was byte-identical to one written with the SDC as it is.

Each view is therefore timed again in the conditions of its own session
(``scripts/view_derate.tcl``): same database, SDC, parasitics, corner and
clock slews, every port delay and load left out, each input launched at a
zero delay from a virtual copy of its capturing clock. It writes the worst
setup and hold requirement of each input edge against each clock with the
SDC's derates and without them, and ``scripts/view_derate.py`` adds the
difference to the view's check table. The figure without derates must
equal the one the writer wrote to within 2 ps, or the view is left
untouched and the step fails. All 832 checks of the partition and all
1,050 of the top met that at all three corners. On the slow partition view
of run 26 the largest difference was 0.01 ps. The shifts, in ns:

=========  =======  ================  ================  ================
Level      Checks   Slow              Typical           Fast
=========  =======  ================  ================  ================
bdm_part   832      +0.086 to +0.192  +0.055 to +0.118  +0.038 to +0.077
bdm_top    1,050    +0.024 to +0.257  +0.016 to +0.161  +0.011 to +0.108
=========  =======  ================  ================  ================

Clock-to-output is left as written. The timing that reads a view derates
its arcs as cell delays, early and late, with the same 5%, and that gives
exactly the block's own derated clock-to-output on both sides, which one
shifted table could give on one side only. ``make top-view-accuracy`` now
derates the view's cell delays in its view session for that reason, as
the top's constraints already do with the partition views.

The first top run stopped on this check: the top's ring inputs, captured
by ``ring_clk`` (50 ns), were launched from a virtual clock of ``clk``'s
period, and their requirements came out 49.998 ns too large. Each clock
now gets its own virtual copy, and the inputs are timed against one clock
at a time.

Data slews
==========

The partition's data inputs now get the top's slews in every view session,
the largest of the four partition pins as the maximum and the smallest as
the minimum, as ``clk`` already did. The figures are committed, one file a
corner (``flow/bdm_part/view_slew_CORNER.tcl``), and replace the clock
figures of run 16. ``make part-view-slew`` wrote them with
``scripts/part_view_slew.tcl`` from the top's sign-off layout of release
1.1, the closure ECO database with the sign-off netlist and its antenna
diodes:

.. code-block:: text

   make part-view-slew VIEW_TOP_RESULTS=build/bdm_top_eco/results \
     VIEW_TOP_NETLIST=build/signoff/bdm_top/layout/final.v \
     VIEW_SLEW_LAYOUT="the top's sign-off layout of release 1.1 (run 26, commit 04a0d07)"

The largest slew of the four at a data pin is 0.32 to 1.65 ns at the slow
corner (0.64 ns in the median), 0.19 to 0.96 ns typical and 0.11 to
0.59 ns fast. The clock slews moved by at most 6 ps from run 16's. A view
session stops when an input of the partition's netlist has no figures, or
a figure names a port that the partition does not have.

Partition views
===============

``make view-accuracy`` now also compares the typical corner, on the
joined typical parasitics. Worst and spread of view minus flat on the
functional pins, in ns, before (run 26's views, from run 26's own
``view-accuracy`` and, for the typical corner, this run's flat session)
and after:

=======  ======  =====  ==================  =======  ==================  =======
Corner   Side    Check  Before              > 50 ps  After               > 50 ps
=======  ======  =====  ==================  =======  ==================  =======
slow     input   setup  +0.071 to +0.605    796      -0.307 to +0.026    0
slow     input   hold   -0.374 to +0.116    29       -0.322 to +0.107    14
slow     output  setup  -0.031 to +0.021    0        -0.029 to +0.023    0
slow     output  hold   -0.017 to +0.028    0        -0.019 to +0.026    0
typ      input   setup  +0.022 to +0.347    788      -0.166 to +0.022    0
typ      input   hold   -0.205 to +0.096    26       -0.188 to +0.095    11
typ      output  setup  -0.027 to +0.025    0        -0.025 to +0.027    0
typ      output  hold   -0.034 to +0.024    0        -0.036 to +0.023    0
fast     input   setup  -0.005 to +0.198    770      -0.095 to +0.015    0
fast     input   hold   -0.106 to +0.091    19       -0.105 to +0.074    8
fast     output  setup  -0.018 to +0.045    0        -0.016 to +0.046    0
fast     output  hold   -0.048 to +0.016    0        -0.049 to +0.015    0
=======  ======  =====  ==================  =======  ==================  =======

Input setup, the largest error of the release views, is now within
0.03 ns at every corner. Output delay did not change. Input hold remains
more than 0.05 ns optimistic on 14 pins at the slow corner, 11 at the
typical and 8 at the fast corner, all ``wr_data`` bits 77 to 100, up to 0.107 ns on
``u_part1/wr_data[97]``. Its cause is in the top's delays, not in the
view's figures. The path through that pin, from the session with the
partitions as views and from the flat one:

.. code-block:: text

   view  0.9164  u_sample_pipe.wr_data[97]$_DFF_P_/Q   0.8135  place7661/X   4.3345 at the pin
   flat  0.8461  u_sample_pipe.wr_data[97]$_DFF_P_/Q   0.7318  place7661/X

The launch register's output net runs to ``u_part0/wr_data[97]`` as well,
behind which the partition's own wire has 535 Ohm. Flat timing sees that
resistance shield the inner capacitance (pi model 0.59 kOhm, effective
load 0.277 pF), where the view lumps the whole of it on the pin (0.10 kOhm,
0.316 pF). The register and the placement buffer after it are 0.15 ns
slower in the view session, and the data reach ``u_part1`` later than
through the gates. The release views read the same pins up to 0.116 ns
optimistic with an ideal data edge, so neither change of this run causes
it. A view cannot carry a resistance behind a pin, so the cure lies in the
top (a buffer at each partition input of these nets) or in a smaller pin
capacitance in the view, and neither was tried.

The scan pins, which the views time as ordinary data inputs, fell from
+0.483 to +0.681 ns to +0.218 to +0.342 ns on input setup at the slow
corner (+0.114 to +0.178 ns fast). Their output hold (``scan_out``, up to
+0.311 ns at slow) did not change. Their cause was not traced in this run.
The top views, whose scan ports pass through these pins, agree with the
gates within 0.026 ns, below.

Top views
=========

``make top-view-accuracy`` on the new top views, written against the new
partition views, with the margins set from these figures (each the largest
optimism of its row, rounded up with at least 5 ps to spare). Lines from
its summary:

.. code-block:: text

   Corner Check  Group   Worst/ns  Margin/ns
   slow   setup  func      +0.000      0.010
   slow   setup  scan      +0.026      0.040
   slow   min    scan      +0.025      0.030
   typ    setup  scan      +0.022      0.030
   fast   setup  scan      +0.014      0.020
   TOP_VIEW_ACCURACY: 18 port sides without a path in either session (ring_rst_n, rst_n, scan_en, test_mode)
   TOP_VIEW_ACCURACY PASS: 2094 port checks compared, none optimistic beyond the margin

The worst optimism by corner and check, in ns, before (run 26's release
views and run 26's check) and after:

=======  ================  ===========  ===========  ===========  ===========
Corner   Check             Func before  Func after   Scan before  Scan after
=======  ================  ===========  ===========  ===========  ===========
slow     input setup       +0.257       +0.000       +0.443       +0.026
slow     input hold        +0.183       +0.000       +0.233       +0.000
slow     output maximum    +0.165       +0.001       +0.315       +0.002
slow     output minimum    +0.161       +0.000       +0.310       +0.025
typ      input setup       +0.161       +0.000       +0.274       +0.022
typ      input hold        +0.114       +0.000       +0.143       +0.000
typ      output maximum    +0.103       +0.001       +0.192       +0.002
typ      output minimum    +0.101       +0.000       +0.190       +0.023
fast     input setup       +0.108       +0.000       +0.193       +0.014
fast     input hold        +0.078       +0.000       +0.097       +0.000
fast     output maximum    +0.070       +0.001       +0.124       +0.003
fast     output minimum    +0.069       +0.000       +0.127       +0.014
=======  ================  ===========  ===========  ===========  ===========

Every functional port now agrees with the gates within 1 ps, and every
scan port within 0.026 ns. Run 26's views, put through the new check
(with their clock-to-output derated in the view session), fail it with
1,568 of 2,094 checks beyond the margin, up to 0.257 ns on functional
input setup. Their functional output figures agree within 1 ps once
derated, which shows that the clock-to-output tables are right as the
writer leaves them.

Checks seen to fail
===================

- The derate step on a view already corrected: 832 problems, the view
  left as it was (``VIEW_DERATE FAIL: ... view -0.47061 ns, -0.57235 ns
  timed without derates``).
- The top's first run, above: 20 problems on the ring inputs.
- A slew figures file without ``wr_data[5]``: ``VIEW_SLEW FAIL: 1 inputs
  without figures``.
- ``make part-view-slew`` without ``VIEW_SLEW_LAYOUT``: ``VIEW_SLEW FAIL:
  VIEW_SLEW_LAYOUT must name the top layout that the figures come from``.
- ``make top-view-accuracy``'s compare step on run 26's top views:
  ``TOP_VIEW_ACCURACY FAIL: 2094 port checks compared, 1568 optimistic
  beyond the margin``.
- The derate session on an SDC without ``set_timing_derate``:
  ``VIEW_DERATE FAIL: no set_timing_derate in .../3_abstract.sdc``.

Run times
=========

``part-abstract`` took 5 min 42 s on two CPUs for the three partition
views, of which the derate sessions took about 70 s a corner. Run 26's
``part_views`` step took 89 s. ``top-abstract`` took about 8 min, with
about 2.5 min a corner for the derate session, where run 26's
``top_views`` step took 41 s. ``make view-accuracy`` with the typical
corner added took 11 min 20 s on two CPUs shared with other sessions, its
flat sessions most of it, and ``make top-view-accuracy`` 4 min 55 s on
parasitics already joined.

Not checked
===========

- The committed slews come from release 1.1's top. Release 1.2 changes the
  top's layout, so ``part-view-slew`` must be run on the new top and the
  partition views written again before they are final.
- No top was built from the new partition views. The top views of this run
  stand on run 26's top layout, which was built against run 26's partition
  views.
- The partition's placement views of the CI flow
  (``PART_ABSTRACT_SOURCE=3_place``) were written once from run 26's
  placement, with estimated parasitics and ideal clocks as the abstract
  session takes them: 832 checks a corner, shifted by +0.007 to +0.129 ns
  at slow. They were not compared with gate-level timing.
- The partition views are compared in functional mode only, and their scan
  pins' error was not traced.
- A chip flow that applies no derate to the top view's arcs would see its
  clock-to-output 5% short. That is a requirement on the chip, stated in
  *Bowral-BDM integration notes*, section 10.
- The wire-shielding error at the partition inputs (up to 0.107 ns of
  hold optimism on ``wr_data``) was not fixed.
