============================================
Run 28: placement density of the partition
============================================

At ``PLACE_DENSITY`` 0.60 the partition's logic fills the west two thirds
of the band, toward its pins, and leaves the east third almost empty but
for the registers at the macro pins and the spare clusters. The value had
no recorded reason. This run derives it and compares the same netlist
placed at 0.45, which spreads the logic over the band.

The band between the halos of the two macro rows is 1,578.7 x 825.8 um, or
1.304 mm2. The placed cells of run 27, spares and ties included, take
445,477 um2 of it, 34% on average. The placer adds about a third to each
cell for routability and packs them to the target density, so at 0.60 they
cover about 0.34 x 1.33 / 0.60 = 76% of the band, and at 0.45 all of it.
Both placements ran from the same floorplan of run 27 on the same settings
to global route, with the global-route clock balance left out, on 6 and 3
threads.

==========================  ===============  ===============
Figure (global route)       0.60             0.45
==========================  ===============  ===============
Wire length                 2,091,492 um     2,241,036 um
Routing resource used       23.96%           25.91%
Overflow                    0                0
Setup, worst slack          +0.147 ns        +0.123 ns
Hold, worst slack           +0.047 ns        +0.017 ns
Standard cell area          480,899 um2      483,525 um2
Fanout violations           2                0
==========================  ===============  ===============

The pictures ``28_density_060.png`` and ``28_density_045.png`` show both
placements (registers coloured by unit, the correlator array in red).
Spread out, the correlator array, the densest unit, stretches east across
the band, its nets grow and its hold and setup margins shrink. At 0.60 the
global route has no overflow on any layer and uses a quarter of the
resource, and release 1.1 routed it without a violation, so the congestion
map does not ask for the logic to be spread, and the paths ask for it to
stay packed. The density stays at 0.60, with the reason in the
specification's section 5.1.

The two fanout violations at 0.60 are the placement buffers ``place10710``
and ``place10607``, which release 1.1 had at global route too and which
repair after routing clears (release 1.1 signed off with no fanout
violation). Detailed routing was not run on the 0.45 placement.
