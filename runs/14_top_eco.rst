=======================================================
Run 14: closure ECO on the routed top, and its sign-off
=======================================================

The top of run 12 missed sign-off on port hold (-0.238 ns), one clock
leaf's slew (283.5 ps), one net's slew and one register's load. These are
layout items, so they were mended by a scripted stage on the routed
database (``flow/bdm_top/eco.tcl``, ``make top-eco``), not by a new build.
The stage is a variant of its own under ``build/bdm_top_eco``: it starts from
the main build's ``6_final.odb`` and its extracted parasitics, and ends in
the stock final report and GDS steps. All trials below started from the
same database, on 4 threads, each in 35 to 40 minutes, of which 10 went to
flat timing and 15 to the ECO itself.

Six trials
==========

=====  =================================================  ======================================
Trial  What the stage did                                 What it showed
=====  =================================================  ======================================
1      clock buffer on nets whose sinks (anything but     flow hold +0.056 ns; the two register
       buffers) read over 0.175 ns at the slow corner;    loads still over 300 fF: repair_design
       repair_design; hold repair at 0.05 ns; 78 hold     has no parasitics here (EST-0027) and
       buffers, 179 nets routed again, 0 router markers   saw none of them
2      as 1, and a buffer on each net within 5% of its    sign-off, every check: the four
       slew or 10% of its capacitance limit on the        top misses of run 12 pass; DRC finds
       extracted parasitics (13 nets); 204 nets routed    6 TM2.bR markers; flat timing of the
       again                                              layout misses hold at the fast corner
                                                          by 0.05 ns (estimate, flow parasitics)
3      as 2, and each partition input's hold check        flat timing passes (estimate): hold
       raised to what flat timing reads through it        +0.06 ns fast, +0.29 ns slow; one clock
       (155 checks, SDF); 84 hold buffers                 leaf rose from 0.167 to 0.184 ns slow
                                                          after rerouting, about 156 ps typical
4      as 3, clock sinks now register clock pins at       stopped once: the rule took in the
       0.150 ns slow                                      partitions' clock pins; with memories
                                                          and partitions left out, 3 clock
                                                          buffers; completed as a check only
5      as 4, and a 5 um routing keep-out beside the       0 signal wires on TopMetal2; a memory
       20 um TopMetal2 straps, the 7 nets on that layer   address pin at 0.67 ns against its
       routed again                                       0.60 ns limit, driven by a 1x repeater
                                                          that repair_design had put 257 um away
6      as 5, without repair_design                        the sign-off layout (below)
=====  =================================================  ======================================

The causes, as read in the reports:

- Port hold: global route had estimated the short scan-input nets above
  their extracted delay, so the flow's hold repair left them. On extracted
  parasitics the repair mends them.
- Clock slew: a repeater in the spine drove six mbist registers 1.4 mm
  away; a buffer at the centre of the registers fixes it. The stage's own
  rerouting moves other clock wires, and one leaf went from 0.167 to
  0.184 ns, hence the margin of 15% at the threshold.
- Partition views: each input's hold is one number in the view, found with
  an ideal clock edge at the partition's clock pin and the inner wire
  lumped on the pin (wr_data[84]: 0.1625 pF). Against flat timing through
  the gates of both levels, the view read wr_data[84] 0.23 ns better at the
  fast corner and 0.55 ns better at the slow corner. The stage raises each
  input's check by that difference, at that corner, before its hold repair.
- TM2.bR: the kit asks for 5 um beside a line wider than 2.5 um over a run
  of 50 um; the technology LEF lacks the rule, so the router kept only
  2 um. The markers were six signal wires between the TopMetal2 straps in
  the north-west corner.

Sign-off of the second trial
============================

Every check was run on the second trial's layout (commit 44e5b22). It
failed DRC on the six TM2.bR markers, and slack, clocks and electrical
only on their pending rows, which nothing failed under any more. LVS
matched, IR and levels passed. The figures: setup +0.535 ns, hold
+0.030 ns (fast), clock slew 144.07 ps at the worst register (limit 150),
port skew 0.4905 ns on clk (limit 0.5), power 202.29 mW. DRC took 65
minutes of the 70.

Sign-off layout
===============

The sixth trial (``make top-eco`` on commit 1487b0d) is the top's sign-off
layout, copied to ``build/bdm_top_eco``: 3 clock buffers (a sample-pipeline
leaf, the mbist leaf of run 12 and a second mbist leaf near the limit), 16
slew and capacitance buffers, 155 partition input checks raised to flat
timing, 85 hold buffers; 104 new or resized cells, 212 nets routed again,
0 router markers and 0 antenna violations after one repair round. The
flow's final report on it:

========  ============  ============  ===========  ===========
Corner    Setup (ns)    TNS (ns)      Hold (ns)    Hold TNS
========  ============  ============  ===========  ===========
slow      -0.033        -0.258        +0.060       0
fast      +1.945        0             +0.023       0
========  ============  ============  ===========  ===========

The flow's setup figure is on another path than sign-off's: the flow SDC
sets no mode, so its final report timed the test-mode reset bypass against
the functional reset bound (run 19). An earlier reading of this record put
it down to derates, which both sides in fact carry.

Sign-off (every check, commit a73609b, 62 minutes on 12 CPUs):
SIGNOFF PASS, 30 checks passed, none pending.

.. code-block:: text

   setup/func/slow_1p08V_125C   0.54422 ns  u_dec_tx.head[0] to u_dec_tx.read_end[2]
   hold/func/fast_1p32V_m40C    0.023049 ns u_ch_rx.fill_bank[0] to u_sample_pipe.data_s3[17]/SCD
   hold/func/slow_1p08V_125C    0.059883 ns
   slew/func/typ_1p20V_25C      106.5 ps (at most 150), 0 of 3043 pins over
   port_skew/func/slow/clk      0.47589 ns (at most 0.5), u_dec_tx.dec_data[18] at 3.416, mean 2.94
   drop/VSS                     0.54483 % (at most 1.2), 6.54 mV
   drop/VDD                     0.53567 %, 6.43 mV
   drc deck                     862 KLayout rules, 0 markers (63 minutes)
   lvs top/bdm_top              94216 instances, 16643 nets and 348 ports compared, matched
   power                        202.3 mW, workload, typical
   mutants                      86.7 % of all, 80 % of control
   coverage                     98.97 % of lines, 97.64 % of branches

The project's own checks on this layout:

- ``make flat-timing`` (both levels' netlists and joined parasitics of the
  two sign-off runs): PASS in both modes; func setup +2.090 ns slow and
  +4.820 ns fast, hold +0.290 ns slow and +0.060 ns fast; shift setup
  +13.96 ns slow and +17.40 ns fast, hold as in func.
- ``make top-current-density``: PASS, at most 73.5% of the 70% limit
  (Metal1 rail, VDD at 1831.33, 2717.82 um); drop at 1.25 times the
  workload 8.03 mV (VDD) and 8.17 mV (VSS).
- ``make scan-flush-top``: all 37 chains PASS (11,808, 2,940 and 103
  flops).
- ``make bist-gate``: all 18 macros PASS in the bist, bist_traffic and
  bist_abort runs on both final netlists.

A first ``make scan-flush-top`` of this layout ended with exit status 2 and
no message, while a second copy of the script ran by hand in the same work
folder; run alone, through make, it passed.

Flat timing before the SPEF join
================================

Flat timing read one SPEF a level (``read_spef -path`` for each partition).
A net that crosses a partition pin then kept only the parasitics of the
file read last: the top's 0.32 pF ``bist_start`` net read 0.01 pF. On the
layout of run 12, whose flat check had missed by -0.290 ns on a scan input
into u_part0, the joined file gave +0.19 ns for the worst scan-input path
into u_part0 at the slow corner (one report, not the whole check). The
script now
reads one file a corner, joined at the partition pins by
``scripts/flat_spef.py`` (tested by ``make flat-spef-test`` on a small case,
with two bad inputs that fail). Earlier flat figures in run 12 were made the
old way.
