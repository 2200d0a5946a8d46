=================================================
Run 05: top placed around the four partitions
=================================================

The top was synthesized with ``bdm_part`` as a black box and placed around
an abstract of the placed partition on commit 5e9ba6e (4 threads, about
4 minutes). The floorplan derives the die from the partition abstract: four
partitions (MY west of the spine, R0 east), a 280 um spine, a north strip
and 20 um margins.

=============================  =========================================
Item                           Value
=============================  =========================================
Die                            3,518.40 x 2,794.32 um (aspect 1.26)
Channels                       19.96 um, both sides of the spine
Top logic cells                8,296 (567 ABC buffers apart), 2,810 flops
Standard-cell area             287,499 um2, 19% of strip and spine
Scan chains                    32 to 35 on clk (676 to 677 flops), 36 on
                               ring_clk (103 flops)
Floorplan check                10 of 10 pass
=============================  =========================================

The first grid-only IR estimate at the floorplan read 18.3 mV on VDD, and
the drop map showed why: it was flat from west to east and grew from north
to south, because the partitions are fed only where TopMetal2 crosses their
pins, so all their current runs north-south in the spine's TopMetal1. The
spine held 78 um of VDD against 91 um of VSS, the margins had almost no
full-height straps, and the estimate had been taken at 1.25 times the
workload current instead of the workload current at which the 1.2% share
applies. The spine now holds three 30 um straps a rail and each margin one
7 um strap a rail.

=========  ==============  ==============  ==============  ==============
Rail       Old, 150 mA     New, 150 mA     Old, 190 mA     New, 190 mA
=========  ==============  ==============  ==============  ==============
VDD        14.23 mV        11.94 mV        18.03 mV        15.12 mV
VSS        13.70 mV        12.35 mV        17.35 mV        15.64 mV
=========  ==============  ==============  ==============  ==============

The limit is 14.4 mV at the workload (150 mA a rail), met with 14% margin on
the worse rail. Current density at 190 mA reads at most 12% of the 70% limit
on TopMetal1, 22% on TopMetal2 and 4% on TopVia2. The estimate rests on the
planned 180 mW and leaves out the partitions' own straps, so it is an
estimate.

Setup at placement read -6.7 ns, all at the partition inputs, because the
abstract of the placed partition carries no clock tree (7.66 ns of macro
clock delay on its inputs). The channelizer's input registers were placed
about 1.5 mm from the west pins, against a budget of 2.9 ns inside the
block. Both are taken up in the next top run with the routed partition's
views and placement regions for the edge registers.
