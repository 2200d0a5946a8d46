=====================================================
Run 51: the top's clock regions and clock sinks again
=====================================================

Run 50 left two faults in the top, both in the clock:

- The clock report read a region spread of 0.242 ns against 60 ps, with
  strip centre the latest region. Its leg carried 19 of the tree
  builder's delay buffers (``delaybuf_*``, from its latency balance) and
  none of the flow's own, five of them shared with spine north, so
  neither the route step's balance nor the closure ECO had a delay
  buffer to take out, and both held the register mean at the designed
  3.10 ns with strip centre 0.20 ns above it.
- Sign-off read 272 ps and 166 ps of clock slew at the typical corner on
  ``u_sample_pipe.data_s2[33]`` and ``data_s1[106]``. Both are registers
  that placement put 0.2 to 1.1 mm from the other loads of their leaf
  net; the ECO's one buffer at the centre of all loads of such a net left
  them at the far end of a long wire (``data_s2[33]``: 0.124 ns of wire
  delay behind a ``sg13g2_buf_8`` with 0.306 pF of load).

Commit 15f052b changes both steps. A region leg that its own delay
buffers leave late loses the tree builder's delay buffers above its
driver, nearest first, and is then brought back by its own
(``::bdm_leg_to_target``, in the route step's balance and the ECO). The
ECO takes a clock net's loads in groups, each load within 100 um of
another of its group, and gives each group with a register pin over its
threshold a buffer of its own at the group's centre.

Run
===

Run 51 rebuilt the top from global route on run 50's tree, with the
flow of 15f052b on 10 threads, the thread count of ``make signoff``: ``make top-gds``, then
``make top-eco``, ``make clock-report`` and the top's sign-off with
``--release``, from 21:41 to 23:03 UTC on 24 December 2026, beside the
start of run 52. An earlier start of the same trial, which took the tree
builder's buffers only where they drive one leg alone, was stopped in
the route step: spine north, whose nearest such buffer is shared with
strip centre, stayed 0.12 ns late (3.342 ns against 3.22 ns).

Route step
----------

The balance took out ``delaybuf_67``, ``delaybuf_66`` (both shared by
spine north and strip centre) and ``delaybuf_69`` (above spine south),
and ended with the five region means within 20 ps on global routes:

.. code-block:: text

   Clock register mean 3.126 ns, designed 3.10 ns (slow, global_route)
   Clock region spine_north  mean arrival 3.280 ns (slow, global_route)
   Clock region strip_west   mean arrival 3.280 ns (slow, global_route)
   Clock region strip_centre mean arrival 3.287 ns (slow, global_route)
   Clock region strip_east   mean arrival 3.299 ns (slow, global_route)
   Clock region spine_south  mean arrival 3.279 ns (slow, global_route)

Run 50's step ended at 3.225 to 3.393 ns. Global route ended with no
overflow and setup +0.110 ns; detailed routing with no violation and
1.972 m of wire.

Closure ECO
-----------

.. code-block:: text

   ECO: clock net clknet_3_0_1_clk_strip_west_regs: 3 of 7 loads, sink slew 0.189 ns, buffer eco_clkbuf_0 at (948.5, 2631.4)
   ECO: clock net clknet_5_21_0_u_sample_pipe.clk_s1: 1 of 4 loads, sink slew 0.159 ns, buffer eco_clkbuf_1 at (1055.0, 2579.6)
   ECO: clock net clknet_5_21_0_u_sample_pipe.clk_s1: 3 of 4 loads, sink slew 0.280 ns, buffer eco_clkbuf_2 at (1667.2, 2242.3)
   ECO: clock net clknet_5_5_0_u_sample_pipe.clk_s2: 1 of 5 loads, sink slew 0.319 ns, buffer eco_clkbuf_3 at (1694.8, 2209.2)
   ECO: clock net clknet_5_21_0_u_sample_pipe.clk_s2: 3 of 5 loads, sink slew 0.348 ns, buffer eco_clkbuf_4 at (1676.4, 2218.1)
   ECO: clock net clknet_5_21_0_u_sample_pipe.clk_s2: 1 of 5 loads, sink slew 0.157 ns, buffer eco_clkbuf_5 at (1033.9, 2564.5)
   ECO: clock regions pass 1: target 3.260 ns, register mean 3.096 ns, designed 3.10 ns (slow)
   ECO: coupling x2 again         slow  setup   0.061 ns
   ECO: coupling x0 again         fast  hold    0.059 ns

The clock report on the ECO's layout:

.. code-block:: text

   region     strip_west                            0.000  0.060   -0.006   -0.018  PASS
   region     strip_centre                          0.000  0.060   -0.011   -0.007  PASS
   region     strip_east                            0.000  0.060    0.000    0.000  PASS
   region     spine_north                           0.000  0.060   -0.029   -0.026  PASS
   region     spine_south                           0.000  0.060   -0.020   -0.009  PASS
   partition  u_part0/clk                           1.100  0.100    1.108    0.514  PASS
   partition  u_part1/clk                           1.100  0.100    1.104    0.510  PASS
   partition  u_part2/clk                           1.100  0.100    1.107    0.481  PASS
   partition  u_part3/clk                           1.100  0.100    1.113    0.486  PASS
   memory     u_desc_table.u_desc.u_macro/A_CLK     0.900  0.060    0.901    0.399  PASS
   memory     u_so_buffer.u_sobuf.u_macro/A_CLK     0.900  0.060    0.913    0.405  PASS
   Region spread at slow 0.029 ns, at most 0.060 ns  PASS
   CLOCK_REPORT PASS bdm_top: 14 figures within their targets at the slow corner

Sign-off
--------

The top's sign-off with ``--release`` on this layout, which reads run
50's partition report, passed every check, the record check against run
50's figures included:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 713 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=10101 cell_area_um2=3.8957e+05 wire_length_um=2.0083e+06 power_mw=201.22 setup_slack_ns=0.30354 hold_slack_ns=0.080265 timed_endpoints=16135
   SIGNOFF PASS bdm_top: 31 passed; not applicable: frozen, rebuilt, faults

The worst register clock-pin slew at the typical corner is 102.6 ps
(``u_sample_pipe.wr_data[244]``), and the port skew 0.217 ns at the slow
corner. The worst setup path is again a channel input into its port
register (+0.304 ns, against +0.246 ns in run 50).

The tree step of 15f052b was not run: it balances the regions with the
same procedure on placement estimates, and in run 52, the clean build of
15f052b, it took out three of the tree builder's buffers as well, which
stopped that build at global route. Commit dca9871 keeps the tree step of
0beaadf, so that this run's tree step, global route, routing and ECO are
those of the flow of dca9871.

Not run on this tree: the own checks after sign-off (flat timing,
coupling, views, stricter antenna deck, full DRC, current density, hand-off);
run 53 runs them on the clean build of dca9871.
