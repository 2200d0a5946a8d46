====================================================
Run 23: hand-off constraints read by a plain timer
====================================================

The hand-off of release 1.0 held the project's own constraints of both
levels. Their port budgets take the clock reference from
``at_mean_arrival``, a procedure of the sign-off command's installation
that the file sources by an absolute path, so an integrator's timer stops at
the first ``source`` line. The hand-off now holds constraints in which that
reference is resolved, and a check reads them as an integrator would.

Fix
===

``make handoff-sdc`` (``scripts/handoff_sdc.py``) writes the flow, func and
shift constraints of each level from the committed ones. It first checks,
by SHA-256, that the level's sign-off run timed the same final database and
the same constraint files. It then replaces the helper's lines by a table
of the register clock pin that the sign-off run used as the reference of
each clock at each corner, read from that run's constraints as applied, and
the clock-tree condition by a plain ``set_propagated_clock``. The reference
register differs by corner at both levels, so the reader must set
``bdm_corner`` to ``slow``, ``typ`` or ``fast`` first, and reading stops with
an error otherwise. Every comment and the written reason of every exception
are kept.

The flow's ``6_final.v`` leaves out the antenna diodes that the SPEF still
names (153 in the partition, 1,381 in the top), and a timer then drops
those wire segments. The hand-off netlist is now written from the final
database with the diodes (``scripts/handoff_netlist.tcl``), as the sign-off
command writes its own.

Check
=====

``make handoff-check`` (``scripts/handoff_check.py`` and
``scripts/handoff_check.tcl``) times each level, mode and corner in a fresh
``sta`` session that reads only the kit's and the macros' Liberty, the
partition's hand-off Liberty views at the top, and the hand-off netlist,
SPEF and constraints. A ``source`` or ``open`` outside the level's hand-off
folder stops the session. It fails on any error, a constraint that matches
nothing, an unconstrained endpoint or an untimed input, a SPEF name that
the netlist lacks, a log line that it cannot classify, a time-out, a
negative slack, or a slack more than 25 ps (half the hold uncertainty) from
the sign-off run's. A budget that has lost its reference moves by the
whole clock latency, 1.1 to 2.6 ns.

On the release 1.0 layouts (run 21's build) every figure equals sign-off's,
in 46 s on two CPUs. The worst slack in ns follows, hand-off and sign-off
alike:

=========  =====  ======  ========  =======
Level      Mode   Corner  Setup     Hold
=========  =====  ======  ========  =======
bdm_part   func   slow    0.6594    0.2154
bdm_part   func   fast    2.7184    0.0374
bdm_part   shift  slow    16.3447   0.2154
bdm_part   shift  fast    18.3854   0.0374
bdm_top    func   slow    0.6346    0.2352
bdm_top    func   fast    1.9498    0.0779
bdm_top    shift  slow    6.5249    0.2352
bdm_top    shift  fast    7.4525    0.0779
=========  =====  ======  ========  =======

With the flow's netlist in place of the hand-off's, the top read 12.8 ps
optimistic at func slow (0.6474 ns) and printed 7,537 SPEF warnings on the
missing diodes. The check now fails on the first of them.

Bad inputs
==========

``make handoff-check-test`` (``tests/handoff_check/run.py``) runs the check
on the hand-off and on five bad copies of it, each of which must fail. It
ended in ``HANDOFF_CHECK_TEST PASS``, with these reasons among the lines
printed:

.. code-block:: text

   helper         bdm_part func slow: the session did not finish
   renamed_port   Warning 366: bdm_top.flow.sdc line 99, port 'dec_bus*' not found.
   unconstrained  check_setup: Warning: There are 34 unconstrained endpoints.
   untimed_input  input dec_ready has neither an input delay nor a timed path
   lost_reference hold slack -1.5508 ns is -1.7663 ns from sign-off 0.2154 ns, beyond 0.025 ns

The copy with the helper line put back stops at that line (``the
constraints read /opt/signoff/sdc.tcl, which is not in the hand-off``).

Not covered
===========

Recovery, removal and clock-gating checks are timer settings, not
constraints, so an integrator must switch them on to read the sign-off
figures. The check reports the drivers that the SPEF leaves unannotated
(235 in the partition and 104 in the top, mostly clock load cells) but does
not fail on them. The constraints also serve the typical corner, which one run of the
check with ``--corners typ`` read within 1.5 ps of sign-off's, but the
check's default sessions are slow and fast only.
