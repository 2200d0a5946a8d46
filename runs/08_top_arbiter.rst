=====================================================
Run 08: top placed around the routed partition
=====================================================

After the partition was rerouted on the current RTL (run 07), its outline
grew to 1,599.20 x 1,248.50 um, and the top, placed again around its new
views, failed by 1.63 ns inside so_collect: the placer put each of the four
soft-output queues beside its partition along the spine, and the path from a
queue's count through the arbiter and back to the word select crossed
2.5 mm twice in one cycle (a ``nand3b_1`` drove 140 fF with a 1.9 ns edge).
The arbiter now works from registered occupancy flags and grants in every
other cycle, and the granted word is held beside its queue and taken one
edge later (commit 41a6c0e). The top was then placed again on that commit,
4 threads, with the routed partition's views.

The figures at the slow corner with ideal top clocks are given in the
following table.

==============================  ================  ================
Figure                          Before the fix    After the fix
==============================  ================  ================
Internal WNS / TNS              -1.633 / -12.43   +0.934 / 0
Port WNS                        +1.580            +1.770
Partition paths WNS             +2.740            +2.682
Channelizer pin to register     \-                83 um mean
Decoder pin to register         \-                131 um mean
==============================  ================  ================

The die is 3,518.40 x 2,817.00 um (aspect 1.25), with channels of
19.66 um, and the floorplan check passed all ten items. The top holds 8,796
logic cells (570 ABC buffers and 2 ties apart) and 3,043 flops at
synthesis. The partition clock pins may lag the top's registers by up to
1.07 ns or lead them by up to 1.75 ns at the slow corner before a partition
path fails hold.
