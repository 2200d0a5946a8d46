=====================================================
Run 06: top placed with fenced interface registers
=====================================================

The top was placed again on commit 8f843a7 with the routed partition's timing
views (one corner per session, from an SDC without a driving cell) and with
the interface registers fenced beside their pins. The fences are built from
the timing graph: the registers that an input port fans out to, or that
fan in to an output port, so the check does not depend on register names.
Run time was 5 min 30 s on 4 threads from synthesis.

The first fenced run brought every port path into budget but moved the
soft-output collection 300 um down the spine, and the cone from its queue
counts through the arbitration, the word select and the header assembly
into the buffer's data register failed by 0.67 ns (a ``nor4`` driving
94 fF with a 2.0 ns edge). The buffer write now leaves so_collect from two
register stages, and the slot-complete flag follows the word.

The figures at the slow corner with ideal top clocks are given in the
following table.

==============================  =================  =================
Figure                          Unfenced (run 05)  Fenced, split write
==============================  =================  =================
Channelizer pin to register     2,162 um mean      80 um mean
Decoder pin to register         1,123 um mean      133 um mean
Descriptor pin to register      527 um mean        67 um mean
Channelizer slack in / out      +0.69 / +1.00 ns   +2.06 / +1.61 ns
Decoder slack in / out          +0.96 / +2.51 ns   +1.70 / +3.68 ns
Internal WNS / TNS              \-                 -0.133 / -0.13 ns
Partition paths WNS             \-                 +2.90 ns
==============================  =================  =================

The one internal endpoint left is 0.133 ns short, within the 0.42 ns (5% of
the period) allowed at placement, ahead of the tree and timing repair. The
partition clock pins may lag the top's registers by up to 1.02 ns or lead
them by up to 1.62 ns at the slow corner before hold fails, and by 0.38 and
0.67 ns at the fast corner, so the top's tree must balance the partition
pins like ordinary sinks. Standard cells take 269,660 um2, 15.5% of the
core outside the macros. The floorplan check passed all ten items, with
channels of 19.96 um.
