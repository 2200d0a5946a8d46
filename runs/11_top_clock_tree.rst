=====================================================
Run 11: top clock tree and the partition clock lead
=====================================================

The top was taken through its clock tree and global route on commit
02a0872, with the views of the routed partition of run 10, on 4 threads.
The tree is built over the top's own registers (2,168 on the ungated
``clk`` net, the gated sample-pipeline nets below seven clock gates, and
103 on ``ring_clk``). The two top macros and the four partition clock pins
are taken off it before the tree and driven from branches of their own.

The first run balanced the partition clock pins with the top's registers,
0.15 ns ahead. The hold repair after the tree then found 1,190 endpoints
failing hold, nearly all partition inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 1190 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.972 | -287.148 | u_part2/scan_in[4]
   [INFO RSZ-0032] Inserted 1151 hold buffers.

A path to ``u_part2/wr_data[74]`` showed the cause. The partition's slow
view asks for 1.14 ns of hold at that pin (``library hold time``), because
its registers are clocked about 2.04 ns after its clock pin, and the top's
register launches 0.16 ns before that pin's clock edge. Three
``dlygate4sd3_1`` cells had been placed on the path. The views give the
window in which both directions meet hold without delay cells:

=========================  ================  ================
Figure, from the views     Slow corner       Fast corner
=========================  ================  ================
Input hold, worst pin      1.21 ns           0.57 ns
Clock to output, least     2.03 ns           0.91 ns
Lead needed by inputs      0.93 ns or more   0.48 ns or more
Lead allowed by outputs    1.98 ns or less   0.86 ns or less
=========================  ================  ================

The lead was set to 1.10 ns at the slow corner, which the branch's delay
scales to about 0.55 ns at the fast corner. The branches came within their
tolerance (partitions 1.03 to 1.17 ns, memories 0.93 and 0.95 ns against
0.90 ns), at a register latency of 3.15 ns.

======================================  ===============  ===============
Figure                                  Lead 0.15 ns     Lead 1.10 ns
======================================  ===============  ===============
Hold endpoints failing after the tree   1,190            495
Hold TNS / worst before repair (ns)     -287.1 / -0.972  -48.5 / -0.332
Hold buffers inserted                   1,151            479
Setup WNS after repair (ns)             +0.05            +0.10
======================================  ===============  ===============

The hold endpoints left are scan-chain neighbours (``SCD`` pins) and the
channelizer and descriptor input registers, whose ports have a minimum
input delay of zero.

Global route had no overflow after four extra iterations, with Metal2 at
29% and Metal3 at 26% of their derated capacity. Setup was +0.031 ns and
hold -0.002 ns after repair, and 1,040 antenna diodes stand at the
partition edges, beside each partition input and each top gate that a
partition output drives.
