=====================================================
Run 17: TopMetal2 keep-out at the top's global route
=====================================================

The kit's TM2.bR rule (5 um beside a line wider than 2.5 um over a parallel
run of 50 um) is missing from the technology LEF, so the router keeps only
the plain spacing beside the 20 um TopMetal2 straps. In the main flow seven
signal nets of the routed top have wires on TopMetal2, and six of them gave
TM2.bR markers in run 14. Only the closure ECO adds the keep-out and routes
those nets again. This run asked whether the same keep-out can stand in the
main flow's global route, ahead of the first detailed route.

Setup
=====

A scratch clone of commit 52ee870 with the routed top's build up to the
clock tree (``4_cts.odb`` of the working build). The top's
``PRE_GLOBAL_ROUTE_TCL`` got the ECO's keep-out block unchanged: a routing
obstruction of 5.00 um along both long sides of each supply shape wider
than 2.5 um on TopMetal2. Then global route, detailed route, fill and the
stock final report, on 4 threads (CPUs 8-11).

.. code-block:: text

   Keep-out of 5.00 um on TopMetal2 beside 94 wide supply shapes
   TopMetal2          0             0            0.00%             0 /  0 /  0

Results
=======

The table compares the trial with the main build of the same commit.

===================================  ==================  ==================
Figure                               Main flow           With the keep-out
===================================  ==================  ==================
TopMetal2 capacity at global route   12,925              0
TopMetal1 usage at global route      8.60%               9.50%
Overflow                             0                   0
Setup WNS at global route (slow)     +0.05 ns            -0.06 ns
Setup TNS at global route            0                   -0.68 ns
Detailed route                       0 markers, 46 min   0 markers, 47 min
Signal nets with TopMetal2 wires     7                   0
Signal nets with TopMetal1 wires     77                  93
Worst setup, stock final report      +0.13 ns            +0.09 ns
Worst hold path, stock final report  -0.28 ns            -0.26 ns
Slew misses, stock final report      1 (memory address,  2 (memory address,
                                     0.72 ns)            0.65 ns, and BIST
                                                         enable, 0.82 ns)
===================================  ==================  ==================

With the keep-out the global router sees no TopMetal2 capacity left
between the straps, so the seven nets move to TopMetal1, which has room.
Setup at global route is 0.11 ns worse, within the flow's floor of
-0.10 ns for detailed routing, and 0.04 ns worse in the final report. The
worst hold path of the final report is the port-hold miss on a scan input
(scan_in[8]), and the slew misses are on the soft-output buffer's macro
pins; the closure ECO mends both kinds in either case. Detailed routing took the same time and ended clean.

Closure ECO and sign-off
========================

The closure ECO (the stage of ``make top-eco``, unchanged) was then run on
the trial's routed top. It found no signal net on TopMetal2 to route again,
and needed 2 clock buffers, 16 slew and capacitance buffers, 147 raised
partition input checks and 75 hold buffers (run 14: 3, 16, 155 and 85); its
detailed route ended with 0 markers in 13 minutes (run 14: 18).

The sign-off command was run on that layout in the scratch clone, where no
sign-off report of the partition existed. The checks that do not depend on
that report passed, among them slack, clocks, electrical, IR and routing:

===============================  ==================  ==================
Figure (sign-off)                Run 14              Trial
===============================  ==================  ==================
Setup, func, slow                +0.544 ns           +0.293 ns
Hold, worst corner               +0.023 ns (fast)    +0.049 ns (fast)
Clock slew, worst register       106.5 ps            99.0 ps
Port skew on clk                 0.476 ns            0.468 ns
TopMetal2 signal wire            0 um                0 um
TopMetal1 signal wire            18,163 um           16,131 um
===============================  ==================  ==================

The worst setup path is the same in both, u_dec_tx.head[0] to
u_dec_tx.read_end[2], 0.25 ns worse in the trial. LVS and levels failed
because no partition report existed, and without it the partitions were
checked flat, so the DRC ran for over three hours and one of its decks was
killed (klayout exited with -9); DRC of the trial is therefore not known.
The power figure (39.8 mW) leaves out the partitions for the same reason.

The keep-out was not adopted into the main flow in this session, because
the run of ``make signoff`` from a clean checkout (run 16) was made on the
flow without it, and changing the flow would leave that run's layout
without a commit that builds it. The figures say that the keep-out can move
to the global route with clean routing, a smaller ECO and better hold, but
at 0.25 ns of the setup margin on the decoder-link read path; that path
needs a look before adoption.
