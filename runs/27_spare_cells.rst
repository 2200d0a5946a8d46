=====================================
Run 27: spare cells at both levels
=====================================

Release 1.1 had no spare cells, so a functional fix after tape-out would
have needed new base layers. Both levels now get clusters of spare cells
after global placement (``flow/common/spares.tcl``, the mix and the plan of
the specification's section 5.4). This run placed them on the partition from
synthesis to global route, and on the top to placement against the release
1.1 partition abstract, and probed the sign-off command's logic checks on a
release 1.1 partition with spares added.

Placement
=========

The first plan had 30 clusters on a 6 x 4 grid in the partition and 16 at
the top. The floorplan check measured the farthest logic cell from the
nearest spare of each type at 261 um in the partition and 442 um at the top.
At the top the farthest cells were the decoder link's output registers at
the east edge, 700 um from the decoder link's register centroid, where its
extra clusters stood, and the strip's north corners, 200 um above a line of
clusters 60 um into the strip. The final plan uses an 8 x 4 grid in the
partition, 16 clusters along the middle of the strip and the spine (moved
below a macro where they would fall on it), and picks the units' registers
by name. The figures are given in the following table.

============================  ===================  ===================
Figure                        ``bdm_part``         ``bdm_top``
============================  ===================  ===================
Clusters, first plan          30                   16
Farthest cell, first plan     261 um               442 um
Clusters, final plan          38                   22
Spare cells                   494                  286
Tie cells                     190                  110
Spare cell area               9,308 um2            5,389 um2
Farthest cell, final plan     219 um               328 um
Bound of the check            260 um               350 um
Utilization with / without    54.09% / 53.61%      85.25% / 85.19%
============================  ===================  ===================

The partition's figures come from its ``3_place.odb`` of this run, the top's
from the top's global placement of this run with the final plan's clusters
placed again by the same script and legalized. The top's utilization counts
the partitions and memories as macros.

The partition's detailed placement moved cells by 2.2 um on average and
118.4 um at most, as in release 1.1. The tree step built the partition's tree
with the 76 spare flip-flops present and without ODB-0370, since the flops
are not kept by ``dont_touch``. Global route of the partition ended with no
overflow, setup at +0.147 ns and hold at +0.047 ns on global-route
parasitics (release 1.1: +0.205 ns and +0.053 ns). The two fanout
violations that global route reports are the same two placement buffers as
in release 1.1, and the spare tie nets have at most eight loads each.

The first version of the script tripped three tool rules: a ``dont_touch``
net takes no new connection (ODB-0373), ``global_connect`` skips
``dont_touch`` instances (ODB-0383), and a tie net named as its tie cell
stops Yosys when the sign-off command reads the netlist. The script now
joins the supplies before it keeps anything, and names nets and tie cells
apart.

Sign-off logic checks
=====================

The spares were added to the routed release 1.1 partition (unrouted, not
legalized) and the sign-off command ran its logic and constraint checks on
it with its own ``--out``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 24 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  rtl          6 of 6 items passed, 449 s
   PASS  constrained  19 of 19 items passed, 542 s
   PASS  clocks       10 of 10 items passed, 542 s
   SIGNOFF PARTIAL probe (not signed off): 6 passed

The partition of this run was then routed to GDS on 8 threads (without the
global-route clock balance, with the fill step's coupling repair of run 32),
and the sign-off command ran its layout, logic and timing checks on it
without ``--release``, so that DRC read the kit's extra rules too:

.. code-block:: text

   PASS  placement, structure, antenna, equiv, parasitics, electrical,
         slack, corners, grid, macros, constrained, clocks, sdc, routing
   PASS  lvs          10 of 10 items passed, 738 s
   PASS  drc          ran 862 KLayout rules, 0 markers (2,070 s)
   setup_slack_ns=0.72243 hold_slack_ns=0.038575
   SIGNOFF PARTIAL bdm_part (not signed off): 16 passed

Detailed routing took 52 minutes against 32 in release 1.1, because antenna
repair needed four rounds (8, 2, 1 and 1 violations, none left) against one
round of 17.

Own checks
==========

The floorplan check counts the spares by type against the plan, checks that
every spare input sits on a tie net of the right kind with at most eight
loads, that no spare output is connected, and measures the reach. Its scan
check now counts a scan flip-flop whose ``SCD`` is tied as off the chains,
which only a spare may be. The scan flush accepts a spare flip-flop only
with its clock, data, scan data and scan enable on a low tie and its reset
on a high tie. The hand-off check accepts exactly the spare table's
flip-flops as unclocked registers, and the hand-off gains a spare table of
each level. Each was seen to fail on a bad input:

=========================  ==============================  =====================================
Check                      Bad input                       Result
=========================  ==============================  =====================================
Floorplan check            Cluster 5 removed               ``spare_cells`` and ``spare_reach``
                                                           fail (305.5 um against 260 um)
Scan flush                 One spare's ``RESET_B`` moved   ``has RESET_B off a hi tie``,
                           to a low tie                    SCAN_FLUSH FAIL
Hand-off check             One flip-flop row dropped from  ``60 spare flops unclocked, 59 in
                           the spare table                 bdm_part_spares.csv``
=========================  ==============================  =====================================

The hand-off check also passed on release 1.1's partition hand-off with the
probe's netlist and spare table, its slacks equal to sign-off's.
