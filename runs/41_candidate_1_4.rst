=====================================================
Run 41: first ``make signoff`` of the 1.4 candidate
=====================================================

A fresh clone of commit d8069f2, with an empty ``build/``, ran
``SIGNOFF_RECORD=1 make signoff`` from 03:22 to 05:15 UTC on 23 December
2026: both
levels from RTL with the partition on 14 threads and the top on 10, as
release 1.2 was built. Two earlier starts of the same run (commits
7ab9db0 and 2c7b657) were stopped within minutes, the first for the
top ECO's reset repair fault of run 40 and the second to take in the fill
step's coupling repair of commit d8069f2.

The run does not give a release. The partition's own sign-off run fails
on slew and parasitics, its doubled-coupling repair stops on a tool error,
the top's port budgets miss because its clock latency came out above its
reference, and the top's ``levels`` check fails on the partition's report. The
figures and the open faults are recorded here for the next run.

Partition
=========

.. code-block:: text

   [INFO FLW-0963] Port cells: 208 input buffers with diodes, 47 output drivers, 0 of them added here
   [INFO FLW-0964] Antenna diodes at the macro inputs: 612
   COUPLING_ECO: nets with partial parasitics: 1 spare_8_lo_41
   COUPLING_ECO: x2 before        slow  setup  -0.538 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35672_/Y' and net '_06217_' at grid (918000, 702000): found route to 1 pins, expected 4
   COUPLING_ECO: setup repair failed, going on with the cells changed so far: RSZ-0074

Global route had no overflow and +0.13 ns of setup (+0.05 ns hold), and
balanced the bank macros to 0.863 to 0.894 ns of advance, within half
their tolerance. The sign-off command's record run of the partition gives
setup +0.748 ns and hold +0.035 ns, and 15 of its 17 checks of the layout
pass. Two fail:

.. code-block:: text

   slew/func/slow_1p08V_125C: 4 pins over; worst u_bank0_lo.u_macro/A_BIST_DIN[23] 0.8 ns (at most 0.5952)
   slow_1p08V_125C: 1 of 32626 loaded nets have no or partial parasitics (unrouted or open?): spare_8_lo_41

- One ``sg13g2_buf_1`` (``fanout12074``) drives the BIST data bit of four
  macro pins spread over 394 um, two buffers and two diodes. Repair at
  global route kept its reserve of 20% on the estimate, and the routed
  wire took the slew to 0.8 ns. A slew repair on the extracted parasitics,
  as the top's closure ECO has, is the fix that the partition lacks.
- The spare tie net of run 39 came out of detailed routing with the same
  mid-segment junction. The fill step found it and routed it again, and
  the router laid the same wire. The fill step now first moves the cell
  whose pins the parasitics miss by one site (commit 607e03d). On this
  run's routed partition, in a copy of the fill step, the net then
  extracts whole: the timer finds no partially annotated driver.
- The doubled-coupling repair stopped on RSZ-0074 at its first change, so
  the partition keeps -0.538 ns at twice the coupling, and the coupling
  check fails. The repair had passed on run 39's layout with the same
  script. Three changes were tried on this run's routed partition in a
  copy of the fill step, each ending the same way or worse: estimating
  the changed nets from placement (the commit of this run) still built
  them from global routes; starting the router's incremental mode only
  after the repair crashed the repair (signal 11 in
  ``rsz::BaseMove::replaceCell``); marking every net with a diode changed
  (683 nets), and routing the partition globally afresh before the
  repair, both stopped on the same net. The net has four pins and
  complete guides.

Top
===

The top's closure ECO found no net with partial parasitics, balanced the
regions to a predicted spread of 0.050 ns (3.078 to 3.128 ns at the slow
corner, from 0.121 ns as extracted), brought the pair leads to 1.090 and
1.102 ns, and repaired the reset synchronizers' removal in shift mode,
which read down to -0.110 ns without coupling. Its doubled-coupling repair
went from -1.987 to +0.050 ns.

The top's sign-off run with ``--release`` passed 29 checks and failed
``levels`` and ``sdc``:

.. code-block:: text

   fail input_delay/func: ch_data[0], ch_data[100], ch_data[101] and 135 more: [-0.3213, 5.279] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 5.4)

The register mean of this top is 2.951 ns at the slow corner, 0.221 ns
above the reference of 2.73 ns that release 1.3's layout gave and 0.212 ns
above run 40's top (2.739 ns), whose tree was built on 8 threads around
another partition. The window of 0.10 ns therefore does not hold a tree
that is not tuned to it. The reference must become a designed latency that
the tree step reaches, by delay at the root of the trunk, or be derived
again with a wider window (design review R60).

The stricter antenna check fails on the partition of this run:

.. code-block:: text

   227.07  Ant.b_Metal4  bdm_part  407.84  161.70  net9186  u_bank1_lo.u_macro/A_ADDR[4]
      net net9186: nearest diode macro_diode_595/A 59.6 um, loads 1, routed um Metal2 4.1, Metal3 23.8, Metal4 415.9, Metal5 5.3

The memory input's diode was legalized 59.6 um from the pin among the
diodes of its neighbours, and the router joined it above Metal4, so the
Metal4 run counts unprotected. Diodes at the memory pins must be kept
within a few microns of their pin, or given a place of their own outside
the halo before legalization.

Tally
=====

.. code-block:: text

   make signoff: end 2026-12-23 05:15:05 UTC
   signoff: 28 passed, 6 failed, 1 listed misses

The six failures are the two sign-off runs (``bdm_part`` on slew and
parasitics, ``bdm_top`` on ``sdc`` and ``levels``), the stricter antenna
check (the memory input above), the coupling check and its test, which
stop on the spare tie net's partial parasitics before they judge slack,
and the hand-off check's test. The listed miss is the clock report, which
puts the top's mean 0.221 ns above its reference and, with it, the
descriptor table's advance at 1.081 ns against 0.90 +-0.06 ns. The
hand-off test's case of a budget without its reference latency left the
burst inputs 1.86 ns less pessimistic, where their paths have more than
3 ns of slack, so the hand-off's worst slacks still equalled sign-off's
and the case did not fail as it must. It needs a budget whose paths set
a worst slack.

These passed: the GDS and views of both levels, the closure ECO with
the regions at 0.040 ns of routed spread, both full DRC decks, scan flush
of both levels, BIST on the final netlists, reset, loop latency, proofs,
flat timing in both modes, the hand-off and its check, and both view
comparisons. The partition's slew-table views lie within 0.05 ns of the
gates at every pin and corner on this release build too (typical +0.030
ns, fast +0.023 ns on ``rst_n``; scan pins within 0.030 ns).

Pictures
========

The routed layouts of this run, as the flow's final report draws them,
are ``41_bdm_part_route.png`` and ``41_bdm_top_route.png`` in this folder.
