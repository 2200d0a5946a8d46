===============
Bowral-BDM runs
===============

Each run that decided something has a record in this folder. The table
gives the stage that each run reached and its figures at the slow corner,
with hold taken at the worse corner. A dash marks a figure that the stage
does not have. The DRC count is that of the router's own check, and of
the kit's deck in a sign-off run. Figures of a sign-off run are the sign-off
command's own.

====  ========  ============  ========  ========  ========  =========  ========  ====  =========
Run   Level     Stage         Commit    WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC   Die (mm2)
====  ========  ============  ========  ========  ========  =========  ========  ====  =========
01    bdm_part  synthesis     15515c4   \-        \-        \-         \-        \-    \-
02    bdm_part  placement     6d6b02a   +0.43     0         \-         \-        \-    1.978
03    bdm_part  global route  6d6b02a   -0.56     -11.9     -0.13      0         \-    1.978
04    bdm_part  GDS           6b9c7a3   +0.332    0         +0.035     0         0     1.978
05    bdm_top   placement     5e9ba6e   -6.7      \-        \-         \-        \-    9.831
06    bdm_top   placement     8f843a7   -0.133    -0.13     \-         \-        \-    9.831
07    bdm_part  sign-off      28084c0   +0.656    0         +0.039     0         0     1.997
08    bdm_top   placement     41a6c0e   +0.934    0         \-         \-        \-    9.911
09    bdm_top   scan flush    0dbc3be   \-        \-        \-         \-        \-    9.911
10    bdm_part  sign-off      1aea736   +0.659    0         +0.037     0         0     1.997
11    bdm_top   global route  02a0872   +0.031    0         -0.002     0         \-    9.911
12    bdm_top   GDS           1aea736   -0.034    -0.263    -0.234     0         0     9.911
12    bdm_top   sign-off      1aea736   +0.529    0         -0.238     0         \-    9.911
14    bdm_top   ECO trial 2   44e5b22   +0.535    0         +0.030     0         6     9.911
14    bdm_top   ECO, GDS      1487b0d   -0.033    -0.258    +0.023     0         0     9.911
14    bdm_top   sign-off      a73609b   +0.544    0         +0.023     0         0     9.911
15    both      rebuild       b13f91a   \-        \-        \-         \-        \-    \-
16    bdm_part  sign-off      52ee870   +0.659    0         +0.037     0         0     1.997
16    bdm_top   sign-off      52ee870   +0.544    0         +0.023     0         0     9.911
17    bdm_top   route trial   52ee870   +0.09     0         -0.26      0         0     9.911
17    bdm_top   ECO trial     52ee870   +0.293    0         +0.049     0         \-    9.911
18    bdm_top   global route  ac2d541   +0.128    0         +0.050     0         \-    9.911
18    bdm_top   GDS           ac2d541   +0.638    0         -0.077     0         0     9.911
18    bdm_top   ECO, GDS      490cf64   +0.635    0         +0.078     0         0     9.911
18    bdm_part  sign-off      5473279   +0.659    0         +0.037     0         0     1.997
18    bdm_top   sign-off      ac2d541   +0.635    0         +0.077     0         0     9.911
18    bdm_top   sign-off      490cf64   +0.635    0         +0.078     0         0     9.911
19    both      final report  591f384   \-        \-        \-         \-         \-    \-
20    bdm_part  views         d61dd15   \-        \-        \-         \-         \-    \-
21    bdm_part  release       0e9e4e3   +0.659    0         +0.037     0         0     1.997
21    bdm_top   release       0e9e4e3   +0.635    0         +0.078     0         0     9.911
22    bdm_top   views         eb14579   \-        \-        \-         \-         \-    \-
23    both      hand-off      f7b9738   +0.635    0         +0.078     \-         \-    \-
24    both      BIST, gates   44202f6   \-        \-        \-         \-         \-    \-
25    both      tests         1a0757c   \-        \-        \-         \-         \-    \-
26    bdm_part  release       04a0d07   +0.659    0         +0.037     0         0     1.997
26    bdm_top   release       04a0d07   +0.635    0         +0.078     0         0     9.911
27    bdm_part  GDS trial     2f2610c   +0.722    0         +0.039     0         0     1.997
27    bdm_top   placement     2f2610c   \-        \-        \-         \-        \-    9.911
28    bdm_part  global route  2f2610c   +0.123    0         +0.017     0         \-    1.997
29    both      views         2f2610c   \-        \-        \-         \-        \-    \-
30    bdm_top   global route  e67a5c4   +0.127    0         +0.050     0         \-    9.911
31    bdm_part  coupling x2   ceca101   -0.410    \-        +0.035     \-        \-    1.997
31    bdm_top   coupling x2   ceca101   -1.962    \-        +0.029     \-        \-    9.911
32    bdm_top   ECO trial     e67a5c4   +0.389    \-        +0.029     0         0     9.911
33    bdm_part  release       19b7b8e   +0.667    0         +0.038     0         0     1.997
33    bdm_top   release       c30c825   +0.567    0         +0.063     0         0     9.911
34    bdm_top   ECO trial     e746be7   +0.567    0         +0.078     0         0     9.911
34    bdm_part  release       e746be7   +0.667    0         +0.038     0         0     1.997
34    bdm_top   release       e746be7   +0.567    0         +0.078     0         0     9.911
34    bdm_top   coupling x2   e746be7   +0.232    \-        +0.023     \-        \-    9.911
35    bdm_part  views         731166b   \-        \-        \-         \-        \-    \-
36    bdm_part  sign-off      45ff027   +0.667    0         +0.038     0         0     1.997
36    bdm_top   sign-off      45ff027   +0.506    0         +0.085     0         0     9.911
36    bdm_top   coupling x2   45ff027   +0.041    \-        +0.038     \-        \-    9.911
37    bdm_part  ECO sign-off  d84f048   +0.667    0         +0.038     0         0     1.997
37    bdm_top   ECO sign-off  d84f048   +0.567    0         +0.078     0         0     9.911
37    bdm_part  coupling x2   d84f048   -0.289    \-        +0.020     \-        \-    1.997
38    bdm_part  ECO sign-off  225102b   +0.667    0         +0.038     0         0     1.997
38    bdm_top   ECO sign-off  225102b   +0.567    0         +0.078     0         0     9.911
38    bdm_part  coupling x2   225102b   +0.070    \-        +0.025     \-        \-    1.997
38    bdm_top   coupling x2   225102b   +0.068    \-        +0.024     \-        \-    9.911
39    bdm_part  global route  75aa77f   +0.20     0         +0.05      0         \-    1.997
39    bdm_part  GDS           75aa77f   +0.602    0         +0.047     0         0     1.997
39    bdm_part  sign-off      75aa77f   +0.734    0         -0.001     \-        \-    1.997
40    bdm_top   global route  b162d8a   +0.11     0         +0.05      0         \-    9.911
40    bdm_top   ECO, GDS      15aac38   +0.417    0         +0.073     0         0     9.911
41    bdm_part  global route  d8069f2   +0.13     0         +0.05      0         \-    1.997
41    bdm_part  sign-off      d8069f2   +0.748    0         +0.035     \-        \-    1.997
41    bdm_top   sign-off      d8069f2   +0.618    0         +0.028     0         0     9.911
42    bdm_part  fill trial    cb68feb   +0.565    0         +0.080     \-        \-    1.997
42    bdm_part  route trial   49870d2   +0.570    0         +0.075     0         0     1.997
42    bdm_top   ECO trial     5d01d12   +0.235    0         +0.058     0         0     9.911
43    bdm_part  sign-off      497cfce   +0.623    0         +0.067     0         0     1.997
43    bdm_top   sign-off      497cfce   +0.272    0         +0.056     0         0     9.911
44    bdm_part  fill trial    0e66074   +0.638    0         +0.059     \-        \-    1.997
44    bdm_top   ECO trial     52cffa8   +0.339    0         +0.087     \-        \-    9.911
44    bdm_top   coupling x2   52cffa8   +0.275    \-        +0.044     \-        \-    9.911
45    bdm_part  sign-off      52cffa8   +0.645    0         +0.071     0         0     1.997
45    bdm_top   sign-off      52cffa8   +0.434    0         +0.081     0         0     9.911
45    bdm_part  coupling x2   52cffa8   +0.127    \-        +0.039     \-        \-    1.997
45    bdm_top   coupling x2   52cffa8   -0.069    \-        +0.064     \-        \-    9.911
46    bdm_part  sign-off      d2dcdb0   +0.666    0         +0.064     0         0     1.991
46    bdm_top   record        d2dcdb0   +0.376    0         +0.079     0         0     9.885
47    bdm_part  sign-off      e916d5d   +0.624    0         +0.039     0         0     1.997
48    bdm_part  sign-off      7a167b1   +0.625    0         +0.065     0         0     1.997
48    bdm_top   sign-off      7a167b1   +0.451    0         +0.073     0         0     9.911
48    bdm_part  coupling x2   7a167b1   +0.125    \-        +0.046     \-        \-    1.997
48    bdm_top   coupling x2   7a167b1   +0.373    \-        +0.036     \-        \-    9.911
49    bdm_part  sign-off      2f1a0f9   +0.625    0         +0.065     0         0     1.997
49    bdm_top   global route  2f1a0f9   \-        \-        \-         1         \-    9.911
49    bdm_top   GRT trial     0beaadf   +0.11     0         +0.05      0         \-    9.911
50    bdm_part  sign-off      0beaadf   +0.625    0         +0.065     0         0     1.997
50    bdm_top   sign-off      0beaadf   +0.246    0         +0.015     0         0     9.911
51    bdm_top   GRT trial     15f052b   +0.110    0         +0.043     0         \-    9.911
51    bdm_top   sign-off      15f052b   +0.304    0         +0.080     0         0     9.911
52    bdm_part  sign-off      15f052b   +0.625    0         +0.065     0         0     1.997
52    bdm_top   global route  15f052b   -0.256    -12.76    +0.049     0         \-    9.911
53    bdm_part  sign-off      dca9871   +0.625    0         +0.065     0         0     1.997
53    bdm_top   global route  dca9871   +0.110    0         +0.043     0         \-    9.911
53    bdm_top   sign-off      dca9871   +0.304    0         +0.080     0         0     9.911
53    bdm_top   coupling x2   dca9871   -0.115    \-        +0.088     \-        \-    9.911
53    bdm_top   ECO trial     ed65887   +0.324    0         +0.080     \-        \-    9.911
53    bdm_top   coupling x2   ed65887   +0.204    \-        +0.088     \-        \-    9.911
54    bdm_part  floorplan     4466094   \-        \-        \-         \-        \-    1.997
54    bdm_part  sign-off      695021f   +0.671    0         +0.057     0         0     1.997
55    bdm_part  sign-off      7c3f7d4   +0.671    0         +0.057     0         0     1.997
55    bdm_top   global route  7c3f7d4   -0.01     -0.03     +0.05      0         \-    9.911
55    bdm_top   ECO           7c3f7d4   \-        \-        \-         \-        \-    9.911
55    bdm_top   ECO x2 again  5e10da8   -0.202    \-        \-         \-        \-    9.911
55    bdm_top   coupling x2   c5d1bb9   +0.126    \-        +0.041     \-        \-    9.911
====  ========  ============  ========  ========  ========  =========  ========  ====  =========

Releases
========

Each release is one ``make signoff`` on a fresh clone with an empty
``build/``, from the commit named in the following table.

=======  ========  =====  ====================================================
Release  Commit    Run    Content
=======  ========  =====  ====================================================
1.1      04a0d07   26     Both levels signed off at the release bars, with the
                          hand-off of both levels
1.2      e746be7   34     Spare cells at both levels, views with the top's
                          slews and the derate, the clock balanced on global
                          routes, the coupling check and its repair
1.3      225102b   38     The acquisition marker and the REVISION register in
                          metal on release 1.2, with spare cells alone
=======  ========  =====  ====================================================

A release is built again from its own commit: clone the project, check
out the commit (``git checkout 225102b`` for release 1.3) and run
``make signoff`` with an empty ``build/``. Release 1.3's patches, change
scripts and ECO configurations run in that commit's ``eco/`` and
``signoff/`` folders; copies of them are kept in ``eco/release_1_3/``,
outside the build and CI.

Release 1.2
-----------

Release 1.2 is commit e746be7, built and signed off in run 34 by one
``SIGNOFF_RECORD=1 make signoff`` on a fresh clone with an empty
``build/`` (03:39 to 06:54 UTC on 22 December 2026, 32 steps passed):
SIGNOFF PASS at both levels with ``--release``, the kit's full DRC deck
clean at both levels, and every own check passing, the coupling check
included. Its RTL and testbench are those of release 1.1. Run 33 (commit
23fb0e4) was the first candidate. It did not end as one ``make signoff``,
and the top failed the coupling check. Run 34 adds a buffer beside each
small driver of a long wire on a path short at doubled coupling and the
shift-mode reset removal check in the top's closure ECO (design review R43
and R44).

Against release 1.1, release 1.2 adds spare cells at both levels for
metal-only fixes (494 in the partition and 286 at the top, runs 27 and 33),
partition and top views that carry the top's data slews and the 5% derate
(run 29), the clock trunk, partition pairs and memory branches balanced on
global routes (run 30), the coupling check and its repair (runs 31, 32 and
34), the partition's placement density of 0.60 (run 28), and the kit's
extra DRC rules on both released layouts.

After the release, the partition views' data slews were measured again on
the 1.2 top (run 35, commit 45ff027). Run 36 built that commit: SIGNOFF PASS
at both levels, but the top view comparison failed on five scan inputs
(design review R45), so the commit was not released, and the newer slews
were taken back out of the flow.

Release 1.3
-----------

Release 1.3 is commit 225102b, built and signed off in run 38 by one
``SIGNOFF_RECORD=1 make signoff`` on a fresh clone with an empty
``build/`` (20:51 to 22:44 UTC on 22 December 2026, 44 steps passed). The
run rebuilt release 1.2's databases, found them equal to the checksums of
``eco/base.sha256``, and applied the metal-only change at both levels:
SIGNOFF PASS with ``--release`` for both ECO configurations, no cell
added, removed, moved or resized, each level's GDS different from release
1.2's on Metal1 to Metal5 and Via1 to Via4 alone, the kit's full DRC deck
clean at both levels, and every own check passing on the changed layouts.

Run 37 was the first build of the change, on a build of release 1.2 while
``eco/signoff.sh`` was written. The coupling check failed there at -0.289
ns in the partition, because the push-idle gate loaded the BIST busy
flop's own net. The change now reads a buffered copy of that signal
(design review R57), and run 38 reads +0.070 ns, as release 1.2.

Release 1.4 candidate
---------------------

Release 1.4 is a base-layer respin of both levels from RTL, with release
1.3's function in the sources, one buffer at each partition pin, memory
diodes fixed beside their pins, port budgets on fixed reference latencies
with the top's tree held to a designed 3.10 ns, partition views with
input-slew tables and the top's clock regions balanced on extracted
parasitics (design review R58 to R71). Runs 39 and 40 were its trial
builds, run 41 its first ``make signoff``, and run 42 tried run 41's fixes
on run 41's layouts. Run 43 (commit 497cfce) gave SIGNOFF PASS with
``--release`` at both levels, the stricter antenna deck, view accuracy and
flat timing passing, but the top failed the coupling check and the top
view comparison, and two bank advances missed. Run 44 tried the fixes on
run 43's layouts. Run 45 (commit 52cffa8) gave SIGNOFF PASS with
``--release`` at both levels and 34 of 35 steps passing, with the clock
report and top view comparison now passing; the top's setup at twice the
coupling, -0.069 ns on one memory BIST data pin, is its one listed miss,
so HEAD remains a candidate.

The guards for descriptors that the interface does not support changed the
RTL after run 45. Run 46 (commit d2dcdb0) built both levels once and
recorded their figures in runs of their own, and found two faults of the
flow that the new netlist brought out: a hold delay cell over the slew
limit, which the fill step could not size up, and a partition one row
lower than the frozen outline. Run 47 (commit e916d5d, with the recorded
figures of e2b7af7) is the clean build of the fixed flow, whose record
check compares with run 46's figures. Its partition's fill step stopped
and the flow went on from a copy; its top failed parasitics and slew. Run
48 (commit 7a167b1) runs each fill-step round in a session of its own and
checks the top's routed ECO layout again: every check of both levels
passed but the record check against run 46 (partition power 3.0% lower,
top power 2.4% lower and wire length 7.3% longer), and the clock report
failed on the top's two memories, which a misread figure in the closure
ECO had moved late. Its figures are now the committed record, and the top
ECO's reading is fixed; a further clean build is needed.

After run 48 the descriptor table was changed so that a read returns the
latest waiting write to its address (*Bowral-BDM interface*, section 5),
with two bench cases that fail on the table before the change. Run 49
(commit 2f1a0f9) built both levels: the partition repeated run 48 and
passed its sign-off with ``--release``, record included, but the top's
global route step stopped on one gcell that the clock balance's
incremental route left over capacity. The step now routes every net again
when an incremental route leaves overflow (0beaadf). The top's netlist
grew by 2.6%, beyond the record check's 2%, and a trial of the fixed step
on run 49's tree showed the strip-centre clock region 0.13 ns later than
in run 48. Run 50 (commit 0beaadf) is the clean build of the fixed step:
the partition passed again, and the top failed the record check against
run 48 (netlist, cell area, wire length, timed endpoints and setup slack
moved by more than 2%) and the clock slew at the typical corner on two
register clock pins, with every other sign-off check passing; its clock
report failed on a region spread of 0.242 ns.

Run 51 traced both clock faults of run 50: the strip-centre leg carried
only the tree builder's own delay buffers, which no balance took out, and
the two slow clock pins were registers far from the rest of their leaf
net, which the ECO's one buffer at the centre of all loads left at the
end of a long wire. With the route step's balance and the ECO changed
(15f052b), the top rebuilt from global route on run 50's tree passed the
clock report (region spread 0.029 ns) and its sign-off with
``--release``, record check against run 50 included (clock slew 102.6 ps,
setup +0.304 ns, hold +0.080 ns). Run 52, the clean build of 15f052b,
stopped at the top's global route (-0.256 ns against the floor of
-0.10 ns): the tree step balances the regions with the same procedure
on placement estimates, took out the tree builder's buffers there too,
and the register that the flow's port budgets count from ended 0.23 ns
after the mean. Commit dca9871 takes them out on global routes and after
routing only, which is the flow that run 51 ran; run 53 is its clean
build.

Run 53 gave SIGNOFF PASS with ``--release`` at both levels and 31 of 33
steps: the top's coupling check at twice the coupling and the top view
comparison failed. Both were traced on run 53's layouts and fixed in the
flow (ed65887, 3ca25d7), and the partition's soft-output queue grew to six
words (4466094), with the directed test ``so-stall``. Run 54 was the first
clean build of the queue. It stopped in the partition's floorplan, which
needed one row more than the frozen outline at 53% (the target is now
53.5%, 695021f), and again after the partition's sign-off, which failed
the record check (power 41.38 against 40.52 mW) and the unread-input check
on ``bd_len[1:0]``, which synthesis now drops. The two bits were listed
and the partition's figures recorded in a run of their own (7c3f7d4). Run
55, the clean build of 7c3f7d4, gave the partition SIGNOFF PASS with
``--release``, record check included, and stopped in the top's closure
ECO on a segmentation fault of the new coupled sizing, fixed in 5e10da8
(run 55's record).

Open items
==========

The open items of the design are listed below with their latest figures.

- Release 1.4 needs a clean build of 5e10da8 or later: run 55 stopped in
  the top's closure ECO. The top's record rows are still run 50's.
- On run 55's tree, with the six-word partition and six-slew views, the
  top read 0.26 ns less setup at the start of its ECO than in run 53, and
  the ECO run again with 5e10da8 read 0.202 ns short at twice the
  coupling in its own rounds, which time port paths from constraints read
  before the extraction; the coupling check passed on that layout (top
  +0.126 ns at x2, c5d1bb9). The
  top's slow view failed its derate step (``rst_n`` setup 4.5 ps off), and
  the pair lead of ``u_part2`` read 0.994 ns against 1.10 +-0.10 ns, and the
  top's sign-off passed every check but the record (184 excepted
  endpoints against 186 recorded). None is traced yet.
- Five top gates read 200 to 220 under the stricter antenna deck
  (largest 203.99, run 53), within the allowance of 220.
- Top mutant 17 (16 before the guards changed the draw) is proved to
  change no output of ``ch_rx`` under an assumption on the partition's
  bank release that is not proved, and for supported burst lengths only;
  three branches are reached only on gates or keep unproved reasons.
- Neither DRC run checks density.
- The partition's clock pin has no buffer at the pin. Its 0.172 pF of
  inner wire sits lumped on the view's pin, and the top's leaf buffer
  drives it 0.036 ns later through the view than flat at the slow corner
  (run 53), most of each view figure of *Bowral-BDM integration notes*,
  sections 9 and 10.
- The partition exceeds the plan's first estimate of 18,000 cells by 41%;
  the specification's estimate is corrected to the measured count.
