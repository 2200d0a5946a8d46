==============================================================
Run 18: top with a designed clock trunk, keep-out and 8 chains
==============================================================

The top was built again from synthesis on 8 threads with four changes to
its flow, each from a finding on the layout of runs 14 and 16:

- the core clock runs on a designed trunk (``flow/bdm_top/clock_trunk.tcl``,
  specification section 6), with the partition pairs on legs of their own;
- the TopMetal2 keep-out stands in the main global route, not only in the
  closure ECO;
- the top's ``clk`` flops are on eight scan chains instead of four;
- the ECO repairs hold to 0.08 ns instead of 0.05 ns.

The partition was not rebuilt. Its views were written again with the clock
slew of run 16's tree at the partition pins (run 20). The flow's final
report now times each mode on its own SDC (run 19).

Clock tree
==========

On run 16's layout the decoder-link registers at the east end of the strip
were clocked up to 0.48 ns after the mean, the branch points over the
partitions were legalized into the spine, and the seven clock gates of the
sample pipeline, of size 1, drove root wires of up to a millimetre. A first
trial of the trunk on that placement (tree step only, placement parasitics)
showed what each part gained. The clock gates moved 160 to 850 um to the
centre of their registers, and the regions came out within 20 ps of each
other at the slow corner with one or two delay buffers each.

========================================  ============  ============
Tree step, placement parasitics, slow     Run 16        Run 18
========================================  ============  ============
Register clock latency (mean)             3.22 ns       2.67 ns
Port skew, own measure (late arrival)     1.22 ns       0.13 ns
Worst clock-net slew                      1.15 ns       0.27 ns
Partition leads (target 1.10 +- 0.10 ns)  1.01 to 1.16  1.08 to 1.10
Memory advance (target 0.90 +- 0.06 ns)   0.89, 0.90    0.90, 0.96
Hold buffers after the tree               533           202
========================================  ============  ============

A review of the first version found that the south pair's leg had been
tuned by moving its input up the trunk while its only buffer stayed at the
pins, a 2 mm wire at 1.18 ns of slew with a fast-corner lead of 0.19 ns, and
that taps added after the balance moved two regions by 0.1 ns (design
review R21 to R26). The pair legs are now rebuilt with repeaters each time
their tap moves, with a leaf buffer beside each pin, and the regions are
balanced after every tap is in place. At the fast corner the regions spread
0.16 ns (1.27 to 1.43 ns), because the balance is made at the slow corner,
and the south pair's lead comes to 0.46 ns against the 0.48 ns that its
inputs need without delay cells, so the flow's hold repair covers it.

Keeping the tree builder off the trunk (``-clk_nets`` on the region nets)
was tried on the same placement: the centre strip's subtree then came out
0.8 ns shorter than the spine's and took more than seven delay buffers, so
the tree builder still buffers the long legs.

Route and ECO
=============

Global route kept the keep-out beside the 94 wide TopMetal2 supply shapes,
which leaves the layer no capacity: no signal wire is on TopMetal2 (run 16:
1,310 um before its ECO). Detailed routing took 24 minutes on 8 threads.

======================================  ===============  ===============
Figure                                  Run 16           Run 18
======================================  ===============  ===============
Global route setup / hold (ns)          +0.055 / -0.001  +0.128 / +0.050
Signal wire on TopMetal2 after routing  1,310 um         0
Total wire length                       2.02 m           1.87 m
Hold buffers: tree, global route, ECO   533, 1, 85       202, 83, 34
ECO: nets moved off TopMetal2           7                0
ECO: clock buffers                      2                0
ECO: slew and capacitance buffers       16               10
ECO: partition input checks raised      155              89
ECO: nets routed again                  212              93
======================================  ===============  ===============

The ECO repairs no DRC class now. Sign-off's first run on this layout
failed on fanout: the tree builder had left two subtree roots
(``clknet_0_ring_clk`` and the root of one gated word clock) with 16 loads
against the kit's 8. The ECO now gives such a buffer a twin on the same
input that takes half its loads (``BDM_ECO_CLOCK_FANOUT``), and the layout
signed off below is that ECO's. The cause lies in the tree step, where the
split belongs in a later run.

The flow's final report after the ECO agrees with sign-off (run 19):

====  ======  ==========  ========  =========  ========
Mode  Corner  Flow setup  Sign-off  Flow hold  Sign-off
====  ======  ==========  ========  =========  ========
func  slow    +0.635      +0.6346   +0.235     +0.2352
func  fast    +1.950      +1.9498   +0.078     +0.0779
====  ======  ==========  ========  =========  ========

Sign-off
========

Sign-off on commit 490cf64, every check, on 16 CPUs, with ``--record``,
which writes the run's figures to ``runs/signoff.csv`` instead of comparing
them: SIGNOFF PASS, 30 checks passed, none pending. A second run of every
check on the same layout and commit, without ``--record``, compared the
figures with that record: SIGNOFF PASS, 31 checks passed, record 16 of 16
within 2%. The first sign-off run,
on the ECO without the fanout split, had failed only on fanout and on the
record of run 14's figures.

.. code-block:: text

   setup/func/slow_1p08V_125C   0.634573 ns
   hold/func/fast_1p32V_m40C    0.077859 ns
   port_skew/func/slow/clk      0.10636 ns (at most 0.5), mean 2.586
   port_skew/func/typ/clk       0.060983 ns (at most 0.5), mean 1.641
   port_skew/func/fast/clk      0.040117 ns (at most 0.5), mean 1.131
   slew/func/typ_1p20V_25C      112.49 ps (at most 150), 0 of 3043 pins over
   drop/VDD                     0.51633 % (at most 1.2), 6.2 mV
   drc deck                     862 KLayout rules, 0 markers
   lvs top/bdm_top              94388 instances, 15853 nets and 356 ports compared, matched

==============================================  =====================  =====================
Sign-off figure                                 Run 14 / 16            Run 18
==============================================  =====================  =====================
Setup, slow (ns)                                +0.544                 +0.6346
Hold, fast (ns)                                 +0.023                 +0.0779
Port skew on ``clk``, slow / typ / fast (ns)    0.476 / 0.379 / 0.309  0.106 / 0.061 / 0.040
Clock-pin slew, typical (ps, limit 150)         106.5                  112.5
Register clock latency, slow / typ / fast (ns)  2.94 / 1.88 / 1.31     2.59 / 1.64 / 1.13
Power, workload, typical (mW)                   202.3                  198.8
IR drop, workload (mV)                          6.54                   6.20
Top current density, Metal1 rail, of the 70%    73.5%                  52.3%
DRC markers / LVS                               0 / matched            0 / matched
==============================================  =====================  =====================

Port skew is now at most 21% of its 0.5 ns limit, inside the aim of
80%. The leads of the branch pins on the routed layout follow, from an sta
session on the ECO's database and extracted parasitics, with late arrivals
against the mean late arrival of the registers (2.715 ns slow, 1.188 ns
fast), so they read a little apart from sign-off's midway figures.

==========================  ===========  ===========  ===========  ===========
Pins                        Lead, slow   Lead, fast   Slew, slow   Slew, fast
==========================  ===========  ===========  ===========  ===========
``u_part0``, ``u_part1``    1.193 ns     0.540 ns     0.150 ns     0.060 ns
``u_part2``, ``u_part3``    1.427 ns     0.606 ns     0.150 ns     0.061 ns
Descriptor table memory     1.062 ns     0.473 ns     0.042 ns     0.018 ns
Soft-output buffer memory   1.022 ns     0.457 ns     0.042 ns     0.018 ns
==========================  ===========  ===========  ===========  ===========

The partition leads stay inside the windows of the specification's section
6 (0.93 to 1.98 ns slow, 0.48 to 0.86 ns fast). They were set to 1.10 ns
on placement parasitics, and the south pair's long leg came out 0.33 ns
earlier once routed. The memories' advance likewise reads 0.12 to 0.16 ns
above its 0.90 ns target after routing. Sign-off's hold at the macro pins
and at the partition inputs passes at both corners. At the slow corner the
regions spread 0.21 ns after routing (2.59 to 2.80 ns) against 20 ps at the
tree step, because the balance is made on placement parasitics. The three
strip regions, which hold the port registers, lie within 0.09 ns of the
mean, so port skew stays at 0.106 ns.

The decoder-link path of run 17 (``u_dec_tx.head[0]`` to
``u_dec_tx.read_end[2]``), which lost 0.25 ns of setup when the keep-out
first moved into the main route, has +2.55 ns at the slow corner on this
layout. In run 17 the loss came from coupling: three size-1 gates on the
path drove long nets whose neighbours changed when global route re-solved
the design without TopMetal2, and global route, which sees no coupling,
had no reason to size them. The path was placed differently in this run.

The project's own checks on this layout all pass: flat timing in both modes
(functional hold +0.500 ns slow and +0.120 ns fast, setup +2.400 ns slow),
scan flush of all 41 chains, the BIST runs on the final netlists, the reset
and loop-latency tests, the descriptor table's pin drivers, the SPEF join
test and the partition's current density and scan flush.

Not run: ``make signoff`` end to end on this commit. Each stage was run on
its own on the working build, in the order of ``scripts/signoff.sh``, the
top from synthesis on, the partition's layout being that of run 10.
