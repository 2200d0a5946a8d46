============================================================
Run 52: ``make signoff`` of 15f052b, stopped at global route
============================================================

A fresh clone of commit 15f052b, with an empty ``build/``, ran
``make signoff`` from 21:54 UTC on 24 December 2026, beside run 51's
trial. The partition repeated run 50 (its routed database is byte for
byte that of run 50) and passed its sign-off with ``--release``, record
included, and the full DRC deck. The top's
synthesis, floorplan and placement were also those of run 50, but its tree
step was not: the tree step balances the regions on placement estimates
with the same procedure as the route step, so the change of 15f052b
took out three of the tree builder's delay buffers already there
(``delaybuf_67`` and ``delaybuf_66`` above spine north and strip centre,
``delaybuf_69`` above spine south). Run 51 had started from run 50's tree
step and so did not see this.

Global route then read -0.256 ns of setup, under the project's floor of
-0.10 ns for starting detailed routing, and the top stopped there. The
steps that need the routed top failed for want of it, and the build was
stopped at 23:50 UTC, before its remaining checks:

.. code-block:: text

   Clock on global routes, after the timing repair: register latency 3.089 ns (slow)
   worst slack max -0.26
   Global route setup WNS -0.256 ns, floor -0.10 ns

The worst paths run from ``scan_en`` into the scan-enable pins of
``u_ring.u_status_receive`` (104 endpoints, -12.76 ns in all). The flow's
own constraints count the port budgets from one register picked nearest
the register mean when the tree is built; that register
(``u_sample_pipe.bd_sf[4]``, on the gated burst clock of spine south) came
out at 3.32 ns, 0.23 ns after the mean of 3.089 ns, once the route step
had balanced the regions again, so every input budget of the flow's
session started 0.23 ns late. The sign-off constraints count from the
fixed reference latency and do not move with it.

Commit dca9871 takes the tree builder's buffers out only on global routes
and after routing, so the tree step is again that of 0beaadf and run 51.
Run 53 is the clean build of dca9871.
