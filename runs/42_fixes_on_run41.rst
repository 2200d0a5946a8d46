=============================================
Run 42: run 41's faults mended on its layouts
=============================================

Run 42 tried the fixes of run 41's faults on run 41's own databases
before the next ``make signoff``: the partition's fill step three times on
its routed partition, the partition again from global route, and the top
from its tree step through the closure ECO. The partition ran on 4 and
then 7 threads, the top on 8, on 23 December 2026. Every figure here is a
trial's and is not a sign-off figure.

Partition fill step
===================

The fill step now sizes up every cell that drives a pin within 10% of its
slew or capacitance limit on the extracted wires, and leaves rebuffering
out of the doubled-coupling repair, since rebuffering builds each net's
tree from global routes and stopped on RSZ-0074 in run 41:

.. code-block:: text

   COUPLING_ECO: slew u_bank0_lo.u_macro/A_BIST_DIN[23]: 0.800 against 0.595, driven by fanout12074 (sg13g2_buf_1)
   COUPLING_ECO: limit repair fanout12074: sg13g2_buf_1 to sg13g2_buf_2
   COUPLING_ECO: pins within the reserve of a limit after the repair: 0
   COUPLING_ECO: x2 before        slow  setup  -0.538 ns
   COUPLING_ECO: x2 after         slow  setup   0.084 ns

Sizing and pin swaps alone won back the 0.622 ns. The coupling check then
timed each trial's routed partition on the flow's parasitics:

===========================================  =========  =========  =============
Trial                                        x2 setup   x0 hold    Worst x0 pin
===========================================  =========  =========  =============
Repair of hold at 0 ns                       +0.063 ns  -0.007 ns  ``so_data[20]``
Repair of hold to 0.03 ns                    -0.147 ns  -0.003 ns  ``so_data[5]``
Repair of hold to 0.06 ns, slow at x2        +0.045 ns  +0.041 ns  ``scan_out[3]``
===========================================  =========  =========  =============

Two faults showed. The repair's session counts the port budgets from one
register, which at the fast corner is clocked 0.06 ns ahead of the mean
that the check takes as its reference, so an output that the repair saw
at +0.031 ns read -0.003 ns in the check. And the hold repair, timed with
the nominal slow parasitics, put a delay cell on a path that doubled
coupling then failed by 0.147 ns. Hold is now repaired to 0.06 ns with the
slow corner at doubled coupling. In the third trial 21 delay cells went in,
the partition's nominal hold rose from +0.044 to +0.089 ns, and every
session of the check passed, with the spare tie net extracted whole.

Partition from global route
===========================

The memory diodes are now put on the nearest free site beside their pin
and fixed there before legalization. On run 41's partition after the tree
step, all 612 sit within 11 um of their place outside the halo, against up
to 52 um legalized in run 41. Global route had no overflow and +0.11 ns of
setup (+0.05 ns hold), and detailed routing ended without violations. The
fill step sized the BIST data buffer again and took -0.581 ns at doubled
coupling to +0.108 ns before the hold repair and +0.036 ns after it. The
stricter antenna deck found no gate above 200 on the final GDS:

.. code-block:: text

   ANTENNA_STRICT PASS bdm_part largest 0.00: 0 gates above 220 on 0 nets, 0 from 200 to 220 on 0 nets, 0 without ratio (0 markers, 0 gate shapes)

The coupling check passed every session but one. Rerouting the 146 nets
that the repair touched gave back 0.14 ns, and doubled coupling read
-0.105 ns in functional mode, on the path of run 41 from a size-1 register
that drives 0.25 pF at 1.57 ns of slew. On this layout 65 drivers were
above 1.0 ns of slew at the slow corner and 26 above 1.2 ns, all within the
kit's own limit of about 2.5 ns. The partition's flow constraints now hold
every net to 1.0 ns, so that the flow's repair buffers such wires from
placement on, instead of the fill step sizing their drivers after routing.

The first build of the top with fixed diodes failed the final report's
grid check on 151 of them (PSM-0069, unconnected supply pins), because a
fixed cell keeps the orientation it is given and the diodes had been left
in R0 in flipped rows. They now take the row's orientation. The grid check
of the placed top passes with it and fails without it.

Top from the tree step
======================

The tree step, the balance at global route and the closure ECO now move
all regions together to a designed register latency of 3.10 ns, the new
port-budget reference, and give each memory branch delay buffers of its
own. From run 41's placed top:

.. code-block:: text

   Clock register mean 2.878 ns, designed 3.10 ns (slow, placement)
   Clock register mean 3.100 ns, designed 3.10 ns (slow, placement)
   Clock on global routes, after the balance: register latency 3.102 ns (slow)
   ECO: clock regions pass 1: target 3.257 ns, register mean 3.094 ns, designed 3.10 ns (slow)
   ECO: coupling x2 after         slow  setup   0.051 ns

The clock report on the trial's routed top after the ECO:

=============================  ==================  =========  =========
Figure                         Target              Run 41     Run 42
=============================  ==================  =========  =========
Register mean less reference   0 +-0.10 ns         +0.221 ns  +0.002 ns
Region spread                  at most 0.060 ns    0.040 ns   0.021 ns
Partition clock-pin leads      1.10 +-0.10 ns      1.090 to   1.091 to
                                                   1.107 ns   1.181 ns
Descriptor table advance       0.90 +-0.06 ns      1.081 ns   0.952 ns
Soft-output buffer advance     0.90 +-0.06 ns      0.907 ns   0.913 ns
=============================  ==================  =========  =========

The register mean is 0.15 ns above run 41's and every top register is
clocked that much later, which the port budgets follow. The lower pair's
leads and the descriptor table's advance lie in the upper part of their
tolerances.

Hand-off check test
===================

The lost-reference case now drops the reference from both the maximum and
the minimum budget of the burst inputs. On run 41's hand-off it fails as
it must, by the inputs' hold:

.. code-block:: text

   FAIL bdm_part func slow: hold slack -1.2473 ns is -1.5389 ns from sign-off 0.2915 ns, beyond 0.025 ns
