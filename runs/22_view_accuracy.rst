=======================================================================
Run 22: the top views against the gates, and partition input setup
=======================================================================

The chip times ``bdm_top`` through its Liberty views, and until this run
only the partition views had been compared with gate-level timing (run 20).
``make top-view-accuracy`` (``scripts/top_view_accuracy.tcl``) now compares
the top views port by port at all three corners. The partition views'
input setup error, up to 0.605 ns at the slow corner in run 21, was traced
to its causes, and views written with the top's data slews were compared
with the release views. Every figure is on the release layouts of run 21
(commit 0e9e4e3) in functional mode. A positive difference means that a
view is optimistic.

Top views
=========

For each port and corner, a gate-level session and a view session time the
figure that the timing-model writer puts in the view: the setup and hold
requirement of each input against its clock edge at the block's clock pin,
and the maximum and minimum clock-to-output of each output. The gate-level
session takes the top's sign-off netlist and parasitics with the four
partitions as gates on the joined parasitics (``scripts/flat_spef.py``).
Both sessions start from the conditions with which the views were written
(the functional constraints without their driving cells, so an ideal
input edge, with zero port delays and no source latency), with no clock uncertainty and the 0.010 pF output
load. The gate-level session keeps the 5% derates of sign-off, which the
writer sets aside.

The top's netlist is sign-off's export of the ECO database, which holds the
1,381 antenna diodes that the views were written with. The flow's own
``6_final.v`` leaves them out, and with it the gates differ from the view
by up to 0.125 ns (the hold of ``scan_in[11]``) even with the partitions
as views and no derates.

The gate-level session was also run with the partitions as their views and
with the derates left out, to split the difference by cause. The worst
optimism at the slow corner, in ns, follows.

===================================  ======  =====  =======  =======  ==========
Gate-level session                   Ports   Setup  Hold     Maximum  Minimum
===================================  ======  =====  =======  =======  ==========
Partitions flat, derates (checked)   func    0.257  0.183    0.165    0.161
Partitions flat, derates (checked)   scan    0.443  0.233    0.315    0.310
Partitions flat, no derates          func    0.000  0.000    0.001    0.000
Partitions flat, no derates          scan    0.236  0.000    0.002    0.028
Partitions as views, derates         func    0.257  0.183    0.165    0.161
Partitions as views, derates         scan    0.247  0.233    0.315    0.296
Partitions as views, no derates      all     0.000  0.000    0.002    0.000
===================================  ======  =====  =======  =======  ==========

The last row shows that the writer reproduces the gates exactly when it
sees what they see. The functional ports differ by the missing derate
alone. The scan ports add the partition views' error at the partitions'
scan pins, which the top views inherit. Every view is optimistic on the
functional ports at every corner. The full spread by port class and the
margins that follow from it are given in *Bowral-BDM integration notes*,
section 10. Lines from the end of the check's summary on the release
layouts:

.. code-block:: text

   Corner Check  Group   Worst/ns  Margin/ns
   slow   setup  func      +0.257      0.270
   slow   setup  scan      +0.443      0.450
   typ    setup  func      +0.161      0.170
   fast   setup  func      +0.108      0.120
   fast   min    scan      +0.127      0.140
   TOP_VIEW_ACCURACY: 18 port sides without a path in either session (ring_rst_n, rst_n, scan_en, test_mode)
   TOP_VIEW_ACCURACY PASS: 2094 port checks compared, none optimistic beyond the margin

Each corner compares 698 checks of 352 ports. The sides without a path are
the hold of both resets, which is a false path, and ``scan_en`` and
``test_mode``, which are held by case analysis. A port that has a figure in
only one session, a missing file or a row count that differs stops the
check, as does a port beyond its margin. The check was run on five bad
inputs, and each ended in ``TOP_VIEW_ACCURACY FAIL``:

- the fast view in place of the slow one: 349 of 698 checks beyond the
  margin, up to 2.05 ns on the functional clock-to-output;
- a missing view file: ``missing .../bdm_top_slow.lib``;
- the gate-level rows of ``dec_ready`` deleted: ``704 view rows against
  702 gate rows``;
- ``ch_tag[3]`` deleted from the netlist's port list: ``the slow view has
  352 signal ports, the netlist 351``;
- the figures of ``ch_valid`` blanked in both sessions' rows: ``no path at
  ch_valid max, ch_valid min, ...``.

Partition input setup
=====================

The largest errors are on the write data (``wr_data``, up to 0.587 ns),
the descriptor fields (``bd_freq`` up to 0.605 ns, ``bd_len`` up to
0.587 ns) and the scan inputs (up to 0.681 ns). Many of these nets run from
a single ``sg13g2_buf_1`` of the top's placement repair to the pins of two
partitions. ``place7997``, for example, drives ``bd_freq[12]`` of
``u_part2`` and ``u_part3``. The slowest of the four partitions sees 0.24
to 1.63 ns of slew at a data pin at the slow corner, 0.56 ns in the median
(``scripts/part_view_slew.tcl`` with ``VIEW_DATA_SLEW=1`` on the ECO
layout), where the view session gives every data pin an ideal edge. Many
of these pins drive a delay cell of the partition's hold repair, whose
delay depends steeply on its input slew. The partition alone, timed as the
view session times it, gives the following for ``bd_freq[12]`` (slew,
delay, cell and arrival in ns):

.. code-block:: text

   ideal edge   0.000  0.576  hold11778/X (sg13g2_dlygate4sd3_1)   0.686 data arrival time
   top's slew   1.336  1.062  hold11778/X (sg13g2_dlygate4sd3_1)   1.171 data arrival time

The inner clock latency, the clock slew and the setup time are the same in
both. The clock is not a cause either: the views' clock slews, run 16's,
lie within 6 ps of the release layout's (0.1493 to 0.1503 ns rise at the
slow corner). The second cause is the missing derate. Both sessions of
``make view-accuracy`` were run again with ``VIEW_OCV=0``, which brings the
worst functional pin from +0.605 to +0.470 ns and the mean from +0.346 to
+0.221 ns. The derates' share of a pin lies between 0.088 and 0.189 ns.
The lumped inner wire and everything else leave at most 0.076 ns once the
slews are given as well.

Views with the top's data slews were written outside the build by the
flow's own ``do-generate_abstract`` from the release database and SDC. The
same setup with the committed clock slews alone reproduced the release's
``bdm_part_slow.lib`` byte for byte. Each data input was then given the
largest slew of the four partitions as its maximum slew only, so the hold
checks, which the writer times with the minimum slew, keep their ideal
edge. The view sessions of ``make view-accuracy`` were run on these views
against the release run's flat sessions. The functional pins, in ns:

=======  ==========  =====================  ==============================
Corner   Check       Release views (mean)   Data slews as maximum (mean)
=======  ==========  =====================  ==============================
slow     setup       +0.071 to +0.605       -0.164 to +0.208
                     (+0.346)               (+0.110)
slow     hold        -0.374 to +0.117       unchanged
fast     setup       -0.005 to +0.199       -0.048 to +0.087
                     (+0.120)               (+0.054)
fast     hold        -0.106 to +0.091       unchanged
slow     setup,      +0.470 (+0.221)        +0.076 (-0.015)
         no derates
=======  ==========  =====================  ==============================

The scan inputs fall from +0.483 to +0.681 ns to +0.326 to +0.470 ns at
the slow corner. Every output figure is unchanged, and so is the count of
298 hold checks more than 20 ps optimistic. The pessimistic end of setup
is a partition whose pins see less slew than the largest of the four.
Giving the data inputs their slews at both ends, as ``PART_VIEW_DATA_SLEW=1``
would, fixes setup in the same way but raises the hold checks more than
20 ps optimistic from 298 to 895.

The fix belongs in ``part-abstract``: the data inputs should get the
maximum slew alone. It would change the views from which the top is built,
and so the top's layout, so it was not made in this release. The release's
partition views stay up to 0.605 ns optimistic on input setup at the slow
corner and 0.199 ns at the fast corner. The release's sign-off still
holds, because flat timing, with both levels' gates and the joined
parasitics, is the reference for paths across the partition pins and read
at least +2.400 ns of setup slack through them at the slow corner in
run 21.

Run times
=========

``make top-view-accuracy`` took 5 min 21 s on two CPUs, with the
parasitics joined in 56 s and the three gate-level sessions side by side
in 4 min 25 s. The view sessions and the comparison take a few seconds.
On one CPU the same run took 10 min 30 s. Its results equal those of the
sessions run one at a time. Each partition view took about 50 s to write,
and each view session of ``make view-accuracy`` about 2 min on a shared
CPU.

Not checked
===========

- The comparison is in functional mode only, which is the only mode the
  top views are written for. Shift mode was not compared.
- The margins hold for timing that applies no derate to the block's arcs.
  A chip flow that derates the block's arcs was not tried.
- The fixed partition views were compared at the slow and fast corners,
  not at the typical one, and no top was built from them.
- The check is not yet among the steps of ``make signoff``.
