=============================================================
Run 55: ``make signoff`` of 7c3f7d4, stopped in the top's ECO
=============================================================

A fresh clone of commit 7c3f7d4, with an empty ``build/``, ran
``make signoff`` from 06:25 UTC on 25 December 2026, the partition on 14
threads and the top on 10. The record check compared the partition with the
figures of run 54's build, recorded in a run of their own and committed in
7c3f7d4.

The partition gave SIGNOFF PASS with ``--release``, record check included,
and its routed netlist, DEF and parasitics are those of run 54, byte for
byte. Its current density (Metal1 26.8%), scan flush (eight chains of 372
and 373 flip-flops, 2,983 in all) and full DRC deck passed (layout in
``55_bdm_part_route.png``):

.. code-block:: text

   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=32743 cell_area_um2=4.9494e+05 wire_length_um=1.5797e+06 power_mw=41.38 setup_slack_ns=0.6708 hold_slack_ns=0.056942

The top, built on the new partition and its six-slew views, reached its
closure ECO with less slack than in run 53 (global route -0.01 ns against
+0.11 ns; ECO start +0.014 ns against +0.272 ns at the slow corner), and
the ECO's own coupling repair read -0.265 ns at twice the coupling before
routing. Its first routed round then read -0.197 ns on the extraction and
stopped in the new coupled sizing:

.. code-block:: text

   ECO_LIMITS: round 1: slow setup with the coupling times 2 -0.197 ns, margin 0.050 ns
   Signal 11 received
    2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
   Error: density_fill.tcl, 18 child killed: segmentation violation

The sizing read the worst setup and hold over both corners between taking
a path end and asking it for its pins; the hold query searched the fast
corner, which can move the path storage that the path end points into.
The pins are now taken right after ``find_timing_paths`` (5e10da8). Every
later step of the run failed for want of the ECO's layout, so the run was
stopped, and the top's views, sign-off and own checks did not run.

The closure ECO again, with the fix
===================================

The top's closure ECO was run again on run 55's tree with 5e10da8's
``eco_limits.tcl``, on 10 threads as in the run. It repeated the run up to
the first round and then sized and routed three rounds without a fault,
but left the top short at twice the coupling:

.. code-block:: text

   ECO_LIMITS: round 1: slow setup with the coupling times 2 -0.197 ns, margin 0.050 ns
   ECO_LIMITS: round 1: coupled setup u_part0/rst_n at -0.189 ns, no drive step raises it
   ECO_LIMITS: round 1: coupled setup -0.189 ns after sizing 41 cells
   ECO_LIMITS: round 2: slow setup with the coupling times 2 -0.323 ns, margin 0.050 ns
   ECO_LIMITS: round 2: coupled setup u_ch_rx.word_data[112]$_DFF_P_/D -0.323 to -0.284 ns, input2960 sized from sg13g2_buf_4 to sg13g2_buf_8
   ECO_LIMITS: round 3: slow setup with the coupling times 2 -0.202 ns, margin 0.050 ns
   [WARNING FLW-0951] ECO left 0 cells driving pins within the limits' reserve, 0 nets with partial parasitics and coupled setup at -0.202 ns after 2 rounds

The short paths are the top's reset to the partitions' ``rst_n`` pins,
where no drive step helps, and channelizer inputs into ``u_ch_rx``'s word
register, whose input buffers the rounds sized and whose reroutes moved
the coupling again. Run 53's top, with the four-word partition and
four-slew views, started its ECO at +0.272 ns at the slow corner; run 55's
started at +0.014 ns, and its global route at -0.01 ns against +0.11 ns,
so the top lost about 0.12 ns by its global route and 0.26 ns by the
start of its ECO. That loss is not traced:
the top's RTL and flow are those of the trial on run 53's tree, and its
inputs differ in the partition's layout and views.

Three more own steps were run on that layout and failed:

.. code-block:: text

   VIEW_DERATE FAIL: rst_n rise setup clk: view -1.66123 ns, -1.66569 ns timed without derates
   CLOCK_REPORT FAIL bdm_top: 1 of 14 figures outside their targets at the slow corner (partition u_part2/clk -0.106 ns)
   COUPLING_CHECK FAIL bdm_part.func.slow.x1: unannotated driver bd_len[0] not found

- The top's slow view (``make top-abstract``) stopped in its derate step:
  the view's ``rst_n`` setup differs from the figure timed without
  derates by 4.5 ps against the step's tolerance of 2 ps.
- The pair leg of ``u_part2`` and ``u_part3`` leads by 0.994 and 1.000 ns
  against 1.10 +-0.10 ns (the other pair 1.112 and 1.113 ns); the region
  spread is 0.046 ns and the memory advances 0.909 and 0.906 ns.
- The coupling check stopped on the partition at its own list of inputs
  without parasitics: ``bd_len[0]``, a port bus bit with no net left in
  the partition's netlist, was looked up by an escaped pattern that finds
  pins only (fixed in c5d1bb9, whose own test still passes).

Run again with c5d1bb9 on the same layout, the coupling check passed at
both levels, the top at +0.126 ns with the coupling doubled where the
ECO's last round read -0.202 ns:

.. code-block:: text

   COUPLING_RESULT bdm_top  func  slow x2   setup    0.1255  u_ch_rx.word_data[112]$_DFF_P_/D
   COUPLING_RESULT bdm_top  func  fast x0   hold     0.0406  desc_ready
   COUPLING_RESULT bdm_part func  slow x2   setup    0.1134  u_corr_array.prompt_i[17]$_DFF_P_/D
   COUPLING_CHECK PASS

The ECO's rounds source the flow's constraints before they read their
extraction, while the check reads the extraction first, as sign-off does,
and the port budgets count from the register that the constraints pick
from the parasitics then read. The rounds' figure on port paths is
therefore not the check's; the rounds should read their extraction before
the constraints. The top's sign-off with ``--release`` on the same layout passed every
check but the record:

.. code-block:: text

   fail excepted_endpoints: 184, recorded as 186 (within 0.02)
   figures: synth_cells=10101 cell_area_um2=3.8895e+05 wire_length_um=2.006e+06 power_mw=204.39 setup_slack_ns=0.21982 hold_slack_ns=0.054353
   SIGNOFF FAIL bdm_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Setup is +0.220 ns, hold +0.054 ns, the worst register clock-pin slew
115.2 ps and IR drop 6.37 mV. Two fewer endpoints fall under the top's
timing exceptions than in run 50's record, which is taken as exact; the
cause is not traced, and the unread ``bd_len[1:0]`` of the partitions is
the first suspect. None of these steps is a clean build.

Traces on run 53's layouts
==========================

Both misses of run 53 were traced on its tree before the clean build.

The coupling miss is a chain of 28 buffers (``fanoutNNNN`` and
``placeNNNN``, mostly ``sg13g2_buf_1`` and ``sg13g2_buf_2``) from the
memory BIST's data register ``u_mbist.desc_bist_din[0]`` to the data pins
of the descriptor table and the soft-output buffer. At nominal coupling the
path has +0.952 ns, and doubling the coupling adds about 0.04 ns a stage,
1.15 ns in all. The closure ECO repairs this figure before it routes, on
the main build's parasitics: it read -0.600 ns there, sized two of the
chain's buffers and read +0.061 ns, but the extracted layout read
-0.115 ns. Sizing with ``replace_cell`` on the extracted, scaled parasitics
keeps every net's wire and gave the expected figures in a probe, so each
routed round of the ECO (``eco_limits.tcl``) now scales its own
extraction, times the slow corner and sizes cells up, one drive step at a
time, on every path under 0.05 ns (ed65887). On run 53's routed top:

.. code-block:: text

   ECO_LIMITS: round 1: slow setup with the coupling times 2 -0.114 ns, margin 0.050 ns
   ECO_LIMITS: round 1: coupled setup u_desc_table.u_desc.u_macro/A_BIST_DIN[7] -0.114 to 0.037 ns, fanout12483 sized from sg13g2_buf_1 to sg13g2_buf_2
   ECO_LIMITS: round 1: coupled setup 0.104 ns after sizing 7 cells
   ECO_LIMITS: round 2: slow setup with the coupling times 2 0.111 ns, margin 0.050 ns
   COUPLING_RESULT bdm_top  func  slow x2   setup    0.2041  u_desc_table.u_desc.u_macro/A_BIST_DIN[7]

The view miss is on ``scan_in[22]``, which reaches ``u_part2/scan_in[6]``
through a ``sg13g2_buf_1`` at 0.56 ns of slew. Two effects add up, read
from the top timed with the partition views and flat:

- The partition's clock pin carries 0.172 pF of inner wire, about 1 mm to
  the first buffer of its tree, lumped on the pin of the view. The top's
  leaf buffer (``sg13g2_buf_8``) drives it 0.194 ns through the view and
  0.158 ns flat, so every view figure at the slow corner is about 0.035 ns
  optimistic for setup.
- The view tabled each input check at 0.03, 0.15, 0.40 and 1.00 ns only.
  Sizing the pin's driver in the probe moved the difference from 0.042 ns
  (0.56 ns of slew) to 0.039 ns (0.29 ns) and 0.034 ns (0.16 ns).

The views now table six data slews, 0.03, 0.15, 0.25, 0.40, 0.60 and 1.00
ns (3ca25d7). Written again on run 53's layouts, the top views passed
(worst scan setup 0.036 ns at slow, against 0.040 ns) and the partition
views too (worst +0.039 ns, was +0.044 ns). The clock pin's share stays; a
buffer at the partition's clock pin would remove it, which is a change of
the partition's tree and is not made here.

The six-word queue and run 54
=============================

The partition's soft-output queue grew from four words to six (4466094),
with the directed test ``so-stall`` (b6586ae), which fails on the
four-entry queue at SF 256 and passes at all five SFs with six:

.. code-block:: text

   [34956000 ps] %Error: so_pack.sv:192: Assertion failed in tb_so_stall.dut.u_so_pack: so_pack: FIFO overflow, word dropped
   SF 256: so_ready low for 1760 edges from F+1, 11 words expected, 4 failures
   SO_STALL FAIL

Run 54, the first clean build of the queue, stopped twice. From 4466094 the
partition's floorplan stopped within a second, since the 62 new
flip-flops ask for one row more than the frozen outline at 53%:

.. code-block:: text

   [ERROR FLW-0903] The utilization target needs a core height of 1232.28 um, above the frozen 1228.50 um

The target became 53.5%, the placed utilization of the frozen outline
(695021f), which needs 1,220.94 um. From 695021f the partition was built and
signed off, and the run was stopped after the partition's sign-off failed
two items:

.. code-block:: text

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": bd_len[0], bd_len[1]
   fail power_mw: 41.38, recorded as 40.522 (within 0.81)

Synthesis now drops the register of ``bd_len[1:0]``, whose bits change no
output (the word count uses bits 11:2 and the clamped demodulation length
bits 11:8); they are listed under ``[[allow]]`` with that reason. The
queue's flip-flops raised the partition's power by 2.1%. The partition's
figures were recorded from run 54's build in a run of their own and
committed (7c3f7d4), and run 55 was started from that commit.

The zero-delay bench of ``so-stall`` showed one simulation race while it was
written: with ``rst_n`` released on a rising edge, the lag accumulators'
clock gate, held open in reset, let the previous group's last pair into
the next burst. The test moves ``rst_n`` on falling edges; the top-level
bench releases its resets away from the rising edge and through the
synchronizers, and its runs match the model.
