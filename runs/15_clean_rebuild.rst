=====================================================
Run 15: both levels rebuilt from a clean checkout
=====================================================

A fresh clone of commit b13f91a, with an empty ``build/``, was built with
the flow targets that ``make signoff`` runs first, at the same thread
counts:

.. code-block:: text

   make FLOW_CPUS=0-7 FLOW_THREADS=8 part-gds
   make FLOW_CPUS=0-7 FLOW_THREADS=8 part-abstract
   make FLOW_CPUS=0-3 FLOW_THREADS=4 top-gds

It ran from 15:53 to 18:19 on this machine, beside other work, and ended
without an error. Its results were compared with the working build from
which the partition's sign-off (run 10) and the top's layout (run 12) were
made:

=====================  ==========================  ==========================
File                   ``bdm_part``                ``bdm_top``
=====================  ==========================  ==========================
3_place.odb            identical (SHA-1)           identical (SHA-1)
5_route.odb            identical                   identical
6_final.odb            identical                   identical
6_final.def            identical                   identical
6_final.v              identical                   identical
6_final.spef           identical but the date      identical but the date
6_final.gds            same geometry (KLayout      same geometry (KLayout
                       LayoutDiff); the files      LayoutDiff); the files
                       differ in their time        differ in their time
                       stamps                      stamps
1_2_yosys.v            identical but the source    identical but the source
                       paths in the attributes     paths in the attributes
=====================  ==========================  ==========================

So the committed files rebuild both routed layouts exactly. What this run
did not cover: the closure ECO of the top (added after b13f91a, run 14),
the sign-off runs and the project's own checks, that is the rest of
``make signoff``, which has not yet been run end to end from a clean
checkout. Run 16 later ran all of it.
