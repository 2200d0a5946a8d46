=================================================
Run 47: ``make signoff`` of the descriptor guards
=================================================

A fresh clone of commit e916d5d, with an empty ``build/``, started
``make signoff`` at 03:04 UTC on 24 December 2026: both levels from RTL,
the partition on 14 threads and the top on 10, with the guards for
unsupported descriptors in the RTL and the two flow fixes of run 46 (a
buffer after a largest-drive cell over its slew limit in the fill step,
and the partition's core height frozen with its outline). Its checkout
was moved at 03:12, before any sign-off run had read it, to e2b7af7, which
adds only run 46's recorded top figures to ``runs/signoff.csv``. The run is
not signed off: the partition's fill step stopped, and the flow went on
without it.

A first start of the same command at 02:42 (commit 964b284) was stopped
for the outline fault of run 46. One of its sign-off processes left a file
in ``build/signoff/bdm_part`` after the new clone was made, so the new
run's partition sign-off refused that folder (``SIGNOFF ERROR: ...
holds files that signoff did not write``). The folder was cleared and the
partition's sign-off run again by hand, with the script's own command, at
04:40.

Partition
=========

.. code-block:: text

   Outline: cells 409359 um2, macros 600410 um2, core 1579.20 x 1228.50 um (1224.72 um needed), die 1599.20 x 1248.50 um
   COUPLING_ECO: limit repair hold12287: sg13g2_dlygate4sd3_1 buffered by limit_buffer_1_112357
   COUPLING_ECO: limit repair hold12296: sg13g2_dlygate4sd3_1 buffered by limit_buffer_1_212358
   COUPLING_ECO: x2 after hold    slow  setup   0.109 ns
   COUPLING_ECO: new or resized cells: 34
   COUPLING_ECO: nets routed again: 89
   Error: density_fill.tcl, 18 COUPLING_ECO: the design has unrouted nets
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_wr_ctrl.bank_wdata[111]$_DFF_P_/D 1.193 ns (at most 1)
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_bank0_lo.u_macro/A_BIST_DIN[30] 0.6253 ns (at most 0.5952)
   FAIL  record       14 of 15 items passed
           fail power_mw: 40.54, recorded as 41.797 (within 0.836)
   SIGNOFF FAIL bdm_part (not signed off): 28 passed; failed: electrical, record

The outline is the frozen one again. The fill step's first round buffered
the two hold delay cells that drove long wires, added hold cells and
routed 89 nets again, and then found nets without routes and stopped. ORFS
copies the routed database to ``6_1_fill.odb`` before it runs the fill
step, so the next make of the partition's views took that copy as up to
date and went on from it. The partition was therefore signed off without
any of the fill step's repair: the slew faults are the ones that the fill
step repairs, and the power, 3% below run 46's, lacks its cells. Every
other check passed, and the other recorded figures lie within 2% of
run 46's.

The fill step now removes the copy when a round fails and names the
unrouted nets in its error. Run again on run 47's routed partition at 14
threads, the fill step stopped the same way and named
``limit_net_1_112348``, the net between a hold delay cell and the buffer
that the round had put after it. The buffer was inserted before the round
started its incremental routing, so that routing never took the new net.
The round now starts incremental routing before it changes any cell. With
that order the same trial routed its first round completely, and its
second round found no pin over its limit (worst 0.956 ns), +0.125 ns of
setup at twice the coupling and +0.067 ns of hold without it. That second
round then balanced two memory branches and stopped on a segmentation
fault in detailed routing, and left round 1's layout as ``6_1_fill.odb``;
this was read only after the run (run 48).

Figures
=======

The figures of the partition are given in the following table against run
46, whose recorded figures the record check compared.

==========================  =================  =================
Figure                      Run 46             Run 47
==========================  =================  =================
Setup / hold                +0.666 / +0.064    +0.624 / +0.039
Cell area                   491,730 um2        488,262 um2
Power                       41.80 mW           40.54 mW
Die area                    1.9906 mm2         1.9966 mm2
==========================  =================  =================

Top
===

The top was built around that partition. Its closure ECO and its sign-off
run with ``--release`` went as follows, the sign-off as far as it had come
at 05:45, when this record was written.

.. code-block:: text

   ECO: nets with partial parasitics: 1 spare_14_lo_71
   ECO: coupling x2 after         slow  setup   0.090 ns
   ECO: coupling x0 after         fast  hold    0.100 ns
   ECO: coupling x2 after hold    slow  setup  -0.243 ns
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 17975 loaded nets have no or partial parasitics (unrouted or open?): spare_14_lo_71
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_sample_pipe.wr_data[22]$_DFF_P_/D 1.02 ns (at most 0.8)
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_so_buffer.u_sobuf.u_macro/A_BIST_ADDR[3] 0.8042 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed

Three faults of the top came out, none of them traced yet.

- A spare cell's tie net, ``spare_14_lo_71``, is only partly routed. The
  closure ECO saw it and did not mend it.
- Eight pins are over the top's slew limit of 0.8 ns in the functional
  mode, on sample-pipeline and ``ch_rx`` scan inputs, and two memory BIST
  address pins over 0.595 ns in shift mode. The pattern is that of the
  partition's hold delay cells, which the top's closure ECO does not
  buffer either.
- The ECO's own estimate at twice the coupling fell to -0.243 ns after its
  hold repair, as in run 45 (-0.143 ns).

The routed layouts of the run are in ``47_bdm_part_route.png`` and
``47_bdm_top_route.png`` beside this record.

Not run or not judged
=====================

Of the own checks, these had passed by 05:45: the scan flush of both
levels, the BIST check on the final netlists and on RTL, the BIST write
hold test, the partition's current density (run by hand after its
sign-off), the kit's full DRC deck on the partition, and the stricter
antenna deck (none above 200 in the partition; at the top the largest is
203.85, with six gates from 200 to 220 and none above 220). The top's DRC,
LVS, IR, mutant and record checks, the proofs, and the own checks that
follow the sign-off runs (flat timing, clock report, view comparisons,
coupling check, hand-off and its check) had not finished, and the run was
stopped before the session ended. Their results are not known.
