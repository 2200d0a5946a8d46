=====================================================
RTL freeze
=====================================================

The RTL is frozen at commit 41a6c0e. The RTL, the testbench and the design
descriptions have not changed since then, and both levels were built and
run on it in this session: the partition to SIGNOFF PASS (run 10), and the
top to GDS with every sign-off check but DRC (run 12). None of their
misses asks for an RTL change. They are the top's port hold paths, one clock
leaf's slew, one long net's slew and one register's load, all of them
layout items for an ECO stage on the routed database.

One lint message was read and left as it is. Verilator reports MULTIDRIVEN
on ``data_s4``, ``desc_s4`` and ``cfg_s4`` of ``sample_pipe`` when the whole
RTL is built with the gate-level partition. Each of the two generate
iterations writes its own element of these arrays from its own gated clock
(``data_s4[pair]``), so no element has two drivers, and synthesis,
equivalence and the bench agree.

The outlines that the 53% utilization gives on this RTL are stated in the
specification (section 5.3): 1,996,601 um2 for ``bdm_part`` and
9,911,333 um2 for ``bdm_top``. From now on an RTL change needs a reason from
a report, a review or a failing test, and a change asked for as an ECO goes
through a script on the frozen database.
