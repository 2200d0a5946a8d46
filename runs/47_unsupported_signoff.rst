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
setup at twice the coupling and +0.067 ns of hold without it; the trial
was not carried to the end of the fill step.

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

Not run or not judged
=====================

The top's results are given in the section below as far as the run
reached before the figures were written up.
