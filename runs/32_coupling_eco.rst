================================================================
Run 32: coupling ECO, setup with doubled coupling at both levels
================================================================

Both release 1.1 layouts fail setup in functional mode at the slow corner
once every coupling capacitor is counted twice, by 0.410 ns in the
partition and by 1.962 ns at the top (coupling check on the build of
run 26). The cause is a handful of size-1 cells that drive long wires
beside strong aggressors. Each level now repairs this in a stage on the
routed layout, timed on a copy of the slow SPEF with the coupling doubled.
Both were tried on copies of the release 1.1 build, and neither copy has
been through sign-off.

Stages
======

The top's closure ECO (``flow/bdm_top/eco.tcl``) gets a section after
its hold repair. It writes copies of the main build's slow SPEF with the
coupling doubled and of the fast SPEF without coupling
(``scripts/spef_coupling.py``), reads the first for the slow corner and
runs ``repair_timing -setup`` with a margin of 0.05 ns, without buffer
removal or downsizing. It then reads the nominal slow SPEF, checks hold
at the fast corner without coupling (repairing to 0 ns if it is negative)
and at nominal. The cells that it resizes are legalized, and their nets
routed again, by the ECO's existing steps. Nets named in
``BDM_ECO_SPACED_NETS`` get a double-spacing rule and are routed again.
None was named in this trial. A failure inside the section is logged and
the nominal parasitics are read again.

The partition had no ECO stage. ``flow/bdm_part/coupling_eco.tcl`` runs
as its ``POST_DENSITY_FILL_TCL``, in the fill step of its own flow, so
that every reader of ``6_final.*`` sees the repaired layout. It extracts
the routed layout in a session of its own with the kit's nominal rules,
scales it to the corners by ``BDM_RC_SCALE`` as the final report does,
and times functional mode (``bdm_part.func.sdc``). If setup with the
coupling doubled is met, it leaves the layout as the step copied it.
Otherwise it repairs as the top does, legalizes only the new and resized
cells with every other cell locked, routes their nets again incrementally,
repairs antennas, fills and connects the supplies, and writes
``6_1_fill.odb``.

OpenRCX rewrites the wires of the database that it extracts, and the
detailed router then stops on them (DRT-1010, 18 nets at the partition's
band edges in the first trial). The extraction therefore runs in a child
session on the copied ``6_1_fill.odb``.

Results
=======

The stage logs give, at the slow corner for setup and the fast corner for
hold, in ns:

========  =================  =========  =========
Level     Figure             Before     After
========  =================  =========  =========
bdm_part  setup slow x2      -0.410     +0.063
bdm_part  setup slow x1      +0.659     +0.678
bdm_part  hold fast x0       \-         +0.032
bdm_part  hold fast x1       +0.037     +0.037
bdm_top   setup slow x2      -2.191     +0.089
bdm_top   setup slow x1      \-         +0.413
bdm_top   hold fast x0       \-         +0.029
bdm_top   hold fast x1       \-         +0.080
========  =================  =========  =========

The top's figures are those of the ECO's own session, which times the
flow SDC on the main build's parasitics with the ECO's earlier edits
estimated, so they differ from the coupling check's. The coupling check
was then run on the routed and extracted results:

========  =====  ==========  =========  ==========  =========  ===========  ==========
Level     Mode   Setup slow  Hold slow  Setup fast  Hold fast  Setup slow   Hold fast
                 x1          x1         x1          x1         x2           x0
========  =====  ==========  =========  ==========  =========  ===========  ==========
bdm_part  func   0.6806      0.2156     2.7210      0.0376     **-0.0317**  0.0316
bdm_part  shift  16.3476     0.2156     18.3880     0.0376     15.9337      0.0316
bdm_top   func   0.7412      0.2353     1.9496      0.0780     0.3888       0.0287
bdm_top   shift  6.5249      0.2352     7.4525      0.0780     6.2198       0.0287
========  =====  ==========  =========  ==========  =========  ===========  ==========

At the top, setup with doubled coupling went from -1.962 ns to +0.389 ns,
and the nominal figures are no worse than release 1.1's (func slow setup
0.635 before, hold at fast 0.078 before and after). Hold without coupling
stays at +0.029 ns on the same scan input as in release 1.1. The final
report of the ECO variant reads the same nominal figures, and its router
ended with no violations after one round of antenna repair.

In the partition, setup with doubled coupling went from -0.410 ns to
-0.032 ns on the same endpoint (``u_corr_array.late_i[16]``). The stage
itself read +0.063 ns after the repair, on the parasitics from before
the resized cells' nets were routed again: the larger cells' input pins
and the new wires took the remaining 0.095 ns. The margin was therefore
raised from 0.05 to 0.15 ns. Nominal setup rose from 0.659 to 0.681 ns
and hold at fast stayed at +0.038 ns. The router ended with no violations
and no antenna repair.

The repair of this trial swapped the input pins of 10 cells
(``_35133_`` among them). A swapped cell keeps its master and place, so
the stage did not route its nets again, and whether their old wires still
reach the right pins was checked only by the router's count (no
violations) and ``design_is_routed``, not by LVS. The stage now compares
the net of every pin before and after the repair and routes the nets of
every rewired cell again, as does the top's section. This was seen to
find a cell whose two inputs were swapped by hand on the release 1.1
database, but no layout has been built with it.

A second trial with a margin of 0.15 ns and pin swapping turned off
stopped inside ``repair_timing`` at -0.185 ns (RSZ-0074, no tree from the
global routes for net ``_08757_``). The stage logged the failure, kept the
17 cells resized so far and went on to route them. Its router ended with
no violations, and the check (functional mode only) read -0.170 ns with
doubled coupling (``u_corr_array.late_q[14]``), +0.033 ns hold at fast
without coupling, and 0.680 ns nominal setup and +0.038 ns hold in the
final report.

Both checks ran with ``COUPLING_PARASITICS=flow`` and
``COUPLING_COMPARE=0``. On the unchanged release 1.1 partition the same
check with the flow's SPEF gives -0.4100 ns and a load of 438.170 fF on
``net10620``, as in the check's first record, so the scaled copy that
``scripts/spef_coupling.py`` writes equals the one the check wrote itself.

Cells resized
=============

In the partition 14 cells were resized and 52 nets routed again:
``place8974``, ``place8973``, ``place10989``, ``place9956`` and
``place10407`` (buf_1 to buf_2), ``_37764_`` (a21oi_1 to a21oi_2),
``_36551_`` (nand2_1 to nand2_2), ``_40380_`` and ``_43211_`` (nor3_1
to nor3_2), ``_42801_`` (nor2_1 to nor2_2), and the registers
``u_derot.dr_i0[1]``, ``u_derot.dr_i1[0]``, ``u_derot.dr_q0[2]`` and
``u_freq_seed.status[0]`` (sdfrbpq_1 to sdfrbpq_2). ``_35133_``
(xnor2_1, the kit's only size) was left, and the repair took its margin
from its driver and loads instead.

At the top 63 cells were new or resized by the whole ECO. The coupling
repair resized, among others, ``u_mbist.check_expect`` (sdfrbpq_1 to
sdfrbpq_2), ``_11797_`` (inv_1 to inv_2), ``_06634_`` and ``_08208_``
(nand2_1 to nand2_2), ``place7311`` (buf_1 to buf_4) and ``fanout9329``
(buf_4 to buf_16).

Not covered
===========

The partition's setup with doubled coupling is not closed: the stage as
it stands (margin 0.15 ns, pin swapping on, rewired nets routed again)
has not been run. The partition's views and abstract were not written again, so the top
trial was timed against the release 1.1 views of the unchanged partition.
Neither copy went through the sign-off command, so ``report.json`` does
not match either layout and the check ran with ``COUPLING_COMPARE=0``.
No GDS was written for the partition. The check's own limits hold as
before: one factor on every coupling capacitor, the clock network's
included, and no timing windows or noise.

On the spare-cell partition of run 27
=====================================

The hook, with a margin of 0.05 ns, also ran in the fill step of run 27's
partition, routed to GDS on 8 threads without the global-route clock
balance. It read setup with the coupling doubled at -0.729 ns, resized
eight cells and swapped pins on eight, and read +0.068 ns before routing.
After its rerouting (19 nets, no violation left) the coupling check read
-0.001 ns, again giving back about 0.07 ns to the new wires, and +0.039 ns
of hold at the fast corner at nominal coupling. The sign-off command's
layout and timing checks on that partition (placement, routing, antenna,
LVS, structure, equivalence, slack, electrical, clocks, constraints) all
passed. The release run takes a margin of 0.10 ns, between the 0.05 ns
that gave back too much and the 0.15 ns that stopped on RSZ-0074.
