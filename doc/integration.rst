=============================
Bowral-BDM integration notes
=============================

1. Design
=========

Bowral-BDM is delivered as one hard block, ``bdm_top``, of
3,518.40 x 2,817.00 um (9.911 mm2) in IHP SG13G2. It holds four copies of
the partition ``bdm_part`` around a spine, under a north strip that holds
the block's interfaces, and 18 SRAM macros in all. The block is routed on
every layer from Metal1 to TopMetal2 and takes its supply only at ten taps
on TopMetal2. Its function, ports and registers are specified in
*Bowral-BDM specification* and *Bowral-BDM interface*.

The signal pins are grouped by interface on the edges given in the
following table (*Bowral-BDM specification*, section 5.2).

=========  ==========================================================
Edge       Pins
=========  ==========================================================
West       Channelizer port (``ch_*``), along the north strip
East       Decoder link (``dec_*``), along the north strip
North      ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, descriptor
           port (``desc_*``) and register ring (``ring_*``), above the
           spine
South      ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, at
           the foot of the spine
=========  ==========================================================

2. Clocks
=========

The block has two clock ports and builds its own trees below them. The
chip must supply the clocks in the following table.

==============  =========  ==========  ==================================================
Clock           Mode       Frequency   Source and relation
==============  =========  ==========  ==================================================
``clk``         ``func``   120 MHz     The chip's core clock
``ring_clk``    ``func``   20 MHz      The register ring's clock, asynchronous to
                                       ``clk``
``clk``         ``shift``  25 MHz      Tester shift clock of chains 0 to 39
``ring_clk``    ``shift``  25 MHz      Tester shift clock of chain 40
==============  =========  ==========  ==================================================

The block is timed with a setup uncertainty of 0.25 ns and a hold
uncertainty of 0.05 ns on each clock in each mode, so the jitter that the
chip delivers at the clock pins must stay within them. The two clocks have
no phase relation, and the block needs none. They meet only in the
handshakes of the settings and status buses, which are synchronized inside
the block. In mode ``shift`` the two clocks may be pulsed apart, because no
scan chain crosses from one tree to the other.

The clock reaches the block's registers some time after its pin. The
block's tree holds the mean register arrival of ``clk`` to a designed
latency of 3.10 ns after the pin at the slow corner, 1.98 ns at the typical
and 1.37 ns at the fast corner, within 0.10 ns, and that of ``ring_clk`` to
0.39, 0.25 and 0.17 ns (*Bowral-BDM specification*, section 6.1). In the
layout of the release 1.4 candidate (run 43) the mean arrival of ``clk`` is
3.100 ns at the slow corner and 1.368 ns at the fast corner. The
port budgets of section 4 count from these latencies, and the top's
Liberty views include the arrivals in their arcs. Release 1.3's ``clk``
latency was 2.73 ns at the slow corner.

3. Resets
=========

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers on their own clocks (*Bowral-BDM specification*,
section 2). A release therefore takes effect only while the clock of its
domain runs, at the second rising edge at which the pin is seen high. The
resets are listed in the following table.

==============  ============  =====================================================
Reset           Domain        Effect
==============  ============  =====================================================
``rst_n``       ``clk``       Drops every burst in flight and the soft output not
                              yet sent, and clears the credit count. Keeps the ring
                              registers and the descriptor table.
``ring_rst_n``  ``ring_clk``  Returns the ring registers to their defaults. Bursts
                              in flight keep running.
==============  ============  =====================================================

A reset of one domain leaves the other running, and the two may be asserted
and released in any order. The release of either reset restarts the
transfer of all settings to the core and of the BIST status to the ring
(*Bowral-BDM interface*, section 8.3), so no order is needed for the
settings to arrive. Inside the block, ``rst_n`` reaches its synchronizer
within 4.0 ns and ``ring_rst_n`` within 25.0 ns, half the period of each
domain's clock. Release has no timing relation to either clock at the pins.

After power-up the chip should assert both resets while both clocks run,
because the descriptor table's requests are stopped by a copy of the core
reset that is asserted on ``clk`` edges (*Bowral-BDM specification*,
section 4.3). Once the resets are released, every descriptor that the
channelizer will use must be written, because the table has no reset. The
ports then start as in the following table, where edge *R* is the second
rising edge of ``clk`` at which ``rst_n`` is high and *Q* the same for
``ring_clk`` and ``ring_rst_n`` (*Bowral-BDM interface*, section 7).

==================  ======================================================
Edge                Event
==================  ======================================================
*R* + 2             ``desc_ready`` high, first descriptor write accepted
*R* + 2 to *R* + 9  Eight credits on ``ch_credit``
*R* + 3             First ``ch_start`` accepted
*Q* + 1             First request byte on the ring accepted
==================  ======================================================

Note that ``test_mode`` bypasses both synchronizers, and must be held low
in functional operation.

4. Ports and timing budgets
===========================

Every output of the block is driven from a register, and the inputs of
the channelizer and descriptor ports are captured by registers at their
pins. ``dec_ready`` enters the decoder link's handshake logic ahead of its
registers. The port registers are placed at their pins by fences in the
top's placement, and their clock arrivals are held within 0.5 ns of their
mean, which the sign-off run checks (run 43). The time that the chip may use outside the block for each interface
is given in the following table. Each budget applies to inputs and outputs
alike and is counted from the clock edge at the block's port registers,
taken as the reference latency of section 2. Each budget also gives up the
0.10 ns within which the registers' mean meets that latency. For hold, the
block assumes that an input changes no earlier than that edge (a minimum
input delay of 0 ns).

===================  =========  ========================================  ==============  ===================
Interface            Edge       Ports                                     Clock           Budget outside
===================  =========  ========================================  ==============  ===================
Channelizer          West       ``ch_data``, ``ch_valid``, ``ch_start``,  ``clk``         5.4 ns (65% of the
                                ``ch_tag``, ``ch_credit``                                 period)
Decoder link         East       ``dec_data``, ``dec_valid``,              ``clk``         3.7 ns
                                ``dec_last``, ``dec_ready``
Descriptor port      North      ``desc_valid``, ``desc_addr``,            ``clk``         3.3 ns
                                ``desc_data``, ``desc_ready``
Register ring        North      ``ring_rx_data``, ``ring_rx_valid``,      ``ring_clk``    25.0 ns (50% of
                                ``ring_tx_data``, ``ring_tx_valid``                       the period)
Scan (``clk``)       South      ``scan_in``/``scan_out`` 0 to 39,         ``clk``         2.0 ns
                                ``scan_en``, ``test_mode``
Scan (``ring_clk``)  South      ``scan_in``/``scan_out`` 40               ``ring_clk``    12.5 ns
===================  =========  ========================================  ==============  ===================

The scan budgets above hold in functional mode, where those pins are
static. In mode ``shift`` every pin has 20 ns outside the block, half the
40 ns shift period, counted from the shift clock of its domain.

5. Supply
=========

Supply enters only at five VDD and five VSS taps on TopMetal2, which are
the block's only supply pins. Each tap is a pin shape of 30 x 20 um on the
outermost TopMetal2 strap of its rail, three on the north edge and two on
the south edge, where the chip's pad-ring buses meet the block. Their
positions are given in the following table, read from the grid description
of the signed-off layout of release 1.3 (run 38), in um from the block's
lower left corner.

=====  =====  ================================  ======================
Net    Edge   Tap centres, x                    Tap extent, y
=====  =====  ================================  ======================
VDD    North  819.60, 1,759.20, 2,698.80        2,794.79 to 2,814.79
VSS    North  819.60, 1,759.20, 2,698.80        2,764.76 to 2,784.76
VSS    South  1,589.20, 1,929.20                2.00 to 22.00
VDD    South  1,589.20, 1,929.20                32.03 to 52.03
=====  =====  ================================  ======================

The north taps stand above the middle of each north partition and above
the spine, and the south taps either side of the spine's foot. Each strap
runs the whole width of the block. Note that at each edge the outermost
strap belongs to one rail, VDD on the north edge and VSS on the south edge,
and the taps of the other rail lie on the next strap inward, whose edge is
10.03 um inside that of the outer strap.

The currents that the chip must deliver are given in the following table
for the 1.2 V supply (*Bowral-BDM specification*, section 7.1). They are
estimates, since they rest on the power measured at the typical corner
alone, on the peak workload, in the release run of release 1.3 (run 38).

=======================  ====================  ====================
Rail                     At the workload       At 1.25 times
=======================  ====================  ====================
VDD, all five taps       166.3 mA              207.9 mA
VSS, all five taps       166.3 mA              207.9 mA
=======================  ====================  ====================

The block's own static drop is counted from the taps, which its analysis
takes as ideal sources, and rests on the same typical power. At 1.25 times
the workload the drops of the top and a partition together come to at most
8.33 mV (VSS) in run 38 against the limit of 24 mV, with current density in
every strap, rail and via under 70% of the technology LEF's limit. The drop
of the chip's buses up to the taps is not part of these figures.

6. Routing over and beside the block
====================================

The block's TopMetal2 carries 47 VDD and 47 VSS straps, 20 um wide at a
60.06 um pitch, across the whole outline. They fill 67% of the layer, at
its density limit. No chip wire may cross the block on TopMetal2, nor on
any lower layer, which the block's own routing and grid use.

The kit's rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider
than 2.5 um over a parallel run of 50 um. The technology LEF lacks the
rule, so a router keeps only the plain spacing unless told. The block keeps
5 um between its own signal wires and its straps. A chip wire on TopMetal2
that runs along the north or the south edge must keep the same 5 um from
the outermost strap, whose edge lies 2.21 um inside the north edge and
2.00 um inside the south edge. Such a wire must therefore stay 2.79 um
clear of the north edge and 3.00 um clear of the south edge. The block's
abstract has its obstructions clipped to the outline, so it does not show
this keep-out, and the chip must add it as a routing blockage of its own.

7. Scan
=======

Every functional flip-flop of the block is on a scan chain, and each chain
stays in one clock domain. The spare flip-flops are off the chains, with
every input tied (section 12). Each partition has eight chains, which the top brings out
to its own scan pins. The chains are listed in the following table
(*Bowral-BDM specification*, section 8). Chain *8p + c* (0 to 31) is chain
*c* of partition ``u_part``\ *p*.

================  =============  ===========  ===================
Chains            Clock          Flip-flops   Flip-flops a chain
================  =============  ===========  ===================
0 to 31           ``clk``        11,692       361 to 366
32 to 39          ``clk``        3,116        386 to 390
40                ``ring_clk``   103          103
================  =============  ===========  ===================

The scan pins are ``scan_in`` and ``scan_out`` (41 bits each),
``scan_en`` and ``test_mode``. Mode ``shift`` holds ``scan_en`` and
``test_mode`` at 1 and runs both clocks at 25 MHz, so a pattern shifts in
390 cycles of the longest chain. Because ``test_mode`` passes the reset pins
straight to the registers, ``rst_n`` and ``ring_rst_n`` must be held high
while the chains shift. Clock gates take ``scan_en`` on their test enable,
so every gated register is clocked during shift. In functional operation
``scan_en`` and ``test_mode`` must be held low.

8. Memory BIST
==============

Memory BIST runs March C- on all 18 macros through their BIST ports at the
core clock. It is started and read over the register ring (*Bowral-BDM
interface*, sections 8 and 9). The registers involved are listed in the
following table.

=======  ===========  ======  ==================================================
Addr     Name         Access  Fields
=======  ===========  ======  ==================================================
0x01     CONTROL      W       bit 0: write 1 to start a run
0x02     BIST_STATUS  RO      bit 0 done, bit 1 busy, bit 2 aborted, bit 3 any
                              macro failed
0x03     BIST_FAIL0   RO      fail flags of macros 7 to 0
0x04     BIST_FAIL1   RO      fail flags of macros 15 to 8
0x05     BIST_FAIL2   RO      bits 1:0, fail flags of macros 17 and 16
=======  ===========  ======  ==================================================

Macro 4\ *p* + *k* is macro *k* of partition *p* (0 and 1 the low and high
halves of bank 0, 2 and 3 those of bank 1). Macro 16 is the descriptor
table and macro 17 the soft-output buffer.

A run is made with the ring frames in the following table. A write frame
has bit 7 of its command byte set, and the response's second byte holds the
register's value after the request.

======  ==========================  =========================================
Step    Request (command, data)     Outcome
======  ==========================  =========================================
1       0x81, 0x01                  Run requested, ``desc_ready`` low, no
                                    burst accepted
2       0x02, any                   BIST_STATUS, repeated until bit 0 (done)
                                    is set
3       0x03, 0x04 and 0x05, any    One pass/fail flag for each macro
======  ==========================  =========================================

The block first completes the decoder frame already begun, drops the bursts
in flight, and then runs all macros together. A partition's run takes 5,126
core cycles. A core reset aborts a run, and BIST_STATUS then reads aborted
with done low. After a run the block returns credits so that the
channelizer again holds eight, and the descriptor table holds the March
background, so every descriptor must be written again before it is used.

9. Accuracy of the partition views
==================================

The top's timing uses the partition's abstract and its Liberty views, one a
corner (slow, typical, fast). Each view is written from the partition's
final database with that corner's extracted parasitics, in a session with
only that corner loaded, because with both corners loaded the fast view had
taken the slow clock-to-output. The views are written from the final SDC
without its driving cell, which would otherwise be counted into every arc.

Every switching pin of the partition meets one buffer at the pin
(*Bowral-BDM specification*, section 5.3), so a pin's capacitance is that
of its buffer, its diode and a short wire, and no inner wire or hold-delay
cell hangs on it. Each input check of a view is a table over the input
slew at 0.03, 0.15, 0.25, 0.40, 0.60 and 1.00 ns, written as six views
and joined,
and each input carries a ``max_transition`` of 1.00 ns, so the top's
repair keeps the partition inputs within the table. Each output carries
the output buffer's ``max_capacitance`` of 0.3 pF, and its clock-to-output
is a table over the load. The clock pin is timed at the slew that the
top's leaf buffer beside it delivers: 0.150 ns at the slow corner, 0.094
ns typical and 0.059 ns fast. No figure of a view rests on a measured top.

The clock pin has no buffer at the pin. Its net runs about 1 mm inside the
partition to the first buffer of the partition's tree, and the view gives
that wire as 0.172 pF on the pin. At the slow corner the top's leaf buffer
drives the pin 0.036 ns later through the view than through the joined
parasitics (run 53), and every check of the view carries that difference,
which is most of the figures in the table below.

The timing-model writer sets every derate aside while it times the block,
so each view is timed again after it is written, in the same session
conditions, with the derates and without them, and the difference is
added to each setup and hold figure of each input edge. The clock-to-output
figures are left as written, because the top derates them as cell delays
of the view, early and late.

``make view-accuracy`` times the top once with the partitions as their
views and once flat, both netlists on one joined parasitics file a corner,
and compares the worst slack through every partition pin, the scan pins
included. Both sessions take the port budgets from the same fixed reference
latency (section 2). The largest difference, view minus flat, on the
layouts of run 43 is given in the following table for each corner, in ns,
over 6,096 pin checks (a positive figure means that the view is
optimistic).

=======  ===========================  ===========================
Corner   Functional pins, worst       Scan pins, worst
=======  ===========================  ===========================
slow     -0.049 (input hold)          -0.046 (input hold)
typ      -0.032 (input hold)          -0.032 (input hold)
fast     +0.023 (input setup)         -0.021 (input hold)
=======  ===========================  ===========================

Every pin lies within 0.05 ns of the gates either way at every corner, and
the check passes. The margin table of release 1.3, which asked the
integrator for up to 0.30 ns on functional input hold and 0.39 ns on scan
input setup, is withdrawn: a chip that times the top with these views
needs no margin on the partition pins beyond the 0.05 ns of this table.

Flat timing (``make flat-timing``) remains the reference for paths across
the partition pins, and the top's closure ECO raises each partition input's
hold check to the figure that flat timing reads through the gates of both
levels. In run 43 flat timing passes in both modes and at both corners.

10. Accuracy of the top views
=============================

The block's own Liberty views (``bdm_top_CORNER.lib``) are written in the
same way from the closure ECO's database, in functional mode, with each
partition standing as its view. A view holds for each input a setup and a
hold requirement against its clock at the block's clock pin, and for each
output one clock-to-output table against load. The writer keeps the maximum
clock-to-output only, which therefore stands for the minimum as well.
``scan_en`` and ``test_mode`` carry no arcs, since they are held by case
analysis, and the resets carry only the setup arc of their maximum delay
(section 3).

As for the partition (section 9), each setup and hold figure is timed again
with the block's derates and without them after the view is written, and
the difference is added to it (0.023 to 0.275 ns at the slow corner in
run 38). The clock-to-output tables carry no derate. The chip must derate
them as cell delays with the block's own factors (0.95 early, 1.05 late),
which reproduces the block's derated clock-to-output on both sides, and
must apply no derate to the check arcs.

``make top-view-accuracy`` compares every figure of the views with the
gates at each corner. The gate-level session takes the block's sign-off
netlist with the partitions as gates, on one joined parasitics file a
corner, and keeps the sign-off derates. The view session places the view in
a wrapper without wires and derates its cell delays as above. Both sessions
time each port from the conditions with which the views were written (an
ideal input edge, no source latency, zero port delays and no clock
uncertainty) into the 0.010 pF output load of the constraints. The
partitions are taken as gates because the top views carry whatever the
partition views get wrong on paths through the partition pins.

The difference on the layouts of release 1.3, with views written as above
(run 38), is given in the following table, in ns, with the scan ports apart
from the functional ones. A positive figure means that the view is
optimistic: it asks less of the chip at an input, or gives a shorter
maximum or a longer minimum clock-to-output, than the gates.

=======  ================  ==================  ==================
Corner   Check             Functional ports    Scan ports
=======  ================  ==================  ==================
slow     input setup       0.000 to 0.000      -0.100 to +0.031
slow     input hold        0.000 to 0.000      -0.127 to +0.030
slow     output maximum    0.000 to +0.001     -0.034 to +0.003
slow     output minimum    -0.001 to 0.000     -0.002 to +0.031
typ      input setup       -0.001 to 0.000     -0.067 to +0.029
typ      input hold        0.000 to 0.000      -0.095 to +0.009
typ      output maximum    0.000 to +0.001     -0.025 to +0.002
typ      output minimum    -0.001 to 0.000     -0.002 to +0.023
fast     input setup       -0.001 to 0.000     -0.050 to +0.018
fast     input hold        0.000 to 0.000      -0.062 to +0.004
fast     output maximum    0.000 to +0.001     -0.016 to +0.003
fast     output minimum    -0.001 to 0.000     -0.003 to +0.015
=======  ================  ==================  ==================

The functional ports agree within 1 ps at every corner. The scan ports are
at most 0.031 ns optimistic, on input setup and output minimum at the slow
corner, and 0.030 ns on input hold at the slow corner.

The chip must keep the margins of the following table, in ns, on the
block's ports when it times the block through its views. Each margin is the
largest optimism of its row on the layouts of release 1.2 (run 33), rounded
up with at least 5 ps to spare, and ``make top-view-accuracy`` fails when
any port exceeds it. In run 38 every port stays within the margin of its
row by at least 5 ps, and the least spare is that of the scan ports'
minimum clock-to-output at the fast corner (0.015 ns against 0.02 ns).

=======  ================  ==========  ====
Corner   Check             Functional  Scan
=======  ================  ==========  ====
slow     input setup       0.01        0.04
slow     input hold        0.01        0.04
slow     output maximum    0.01        0.01
slow     output minimum    0.01        0.04
typ      input setup       0.01        0.04
typ      input hold        0.01        0.02
typ      output maximum    0.01        0.01
typ      output minimum    0.01        0.03
fast     input setup       0.01        0.03
fast     input hold        0.01        0.01
fast     output maximum    0.01        0.01
fast     output minimum    0.01        0.02
=======  ================  ==========  ====

11. Hand-off files
==================

``make handoff`` copies the files of both levels into ``build/handoff``,
one folder a level, and stops on any missing file. It then checks each
abstract against its outline, pins, supply pins and Liberty corners, and
lists every file with its SHA-256 sum in ``SHA256SUMS``. The files of a
level are given in the following table, with ``LEVEL`` standing for
``bdm_top`` or ``bdm_part``.

=============================  ==========================================================
File                           Content
=============================  ==========================================================
``LEVEL.gds``                  Final layout
``LEVEL.lef``                  Abstract with outline, pins, obstructions and supply pins
                               (the ten TopMetal2 taps for ``bdm_top``)
``LEVEL_CORNER.lib``           Liberty view of each corner (``bdm_top`` in functional
                               mode)
``LEVEL.v``                    Final netlist, antenna diodes included
``LEVEL_CORNER.spef``          Extracted parasitics of each corner
``LEVEL.MODE.CORNER.sdc``      Constraints of mode ``func`` or ``shift`` at one corner,
                               each read as it is
``LEVEL_pins.csv``             Signal pins in edge order, with layer and centre
``LEVEL_grid.txt``             Supply straps, via arrays, supply pins and the feeds of
                               the partitions
``LEVEL_spares.csv``           Spare cells with type, location in um, orientation,
                               state (free or used) and the net a used one drives
``ir/NET.log``                 Static drop of the rail in the sign-off run
``ir/NET.voltage.csv``         Node voltages of the rail
``ir/NET.current.csv``         Node currents of the rail
``ir/current_density.rpt``     Feed points, drop and current density at 1.25 times the
                               workload
=============================  ==========================================================

``CORNER`` is ``slow`` (slow_1p08V_125C), ``typ`` (typ_1p20V_25C) or
``fast`` (fast_1p32V_m40C), and ``NET`` is ``VDD`` or ``VSS``.

The top's views and grid come from the closure ECO's layout
(``build/bdm_top_eco``), which is the one that was signed off.

The constraints read with the kit's and the macros' Liberty and the
hand-off files alone. There is one file for each mode and corner, generated
by ``scripts/handoff_sdc.py`` from the project's constraints, with every
file that a mode's constraints source inlined. Each port budget is written
as a number: the budget plus or less the reference latency of its clock at
the file's corner (section 2), widened by the 0.10 ns window. A file must
be read in a session that loads its corner's Liberty and parasitics. The sign-off figures also need recovery,
removal and clock-gating checks switched on in the timer. ``make
handoff-check`` reads each level, mode and corner so, and fails on any
error, unmatched constraint, unconstrained endpoint, sourced file or slack
more than 25 ps from the sign-off run's.

12. Spare cells
===============

Both levels carry clusters of spare cells for metal-only fixes
(*Bowral-BDM specification*, section 5.6). ``LEVEL_spares.csv`` lists each
spare with its type, location and state, and the tie cells are named
``spare_tie_*``. Every input of a free spare sits on a tie net, ``RESET_B``
on a high tie and every other input on a low tie, and every output of a
free spare is open. A fix lifts the inputs it needs from their tie nets and
routes the outputs. The netlist and parasitics of the hand-off already hold
the tie nets, so the block times as delivered.

The release 1.4 candidate is built from RTL that holds release 1.3's
function, so every spare of its layouts is free: 494 in each partition and
286 at the top in run 43. A spare that a later fix uses is marked
used in ``LEVEL_spares.csv``, with the net that it drives.

The spare flip-flops are the only registers without a clock. A timer lists
their clock pins as unclocked, and ``make handoff-check`` accepts exactly the
flip-flops of the spare table there, all of which are unclocked. A fix that clocks a spare flip-flop splits
the nearest clock leaf with the cluster's ``sg13g2_buf_8``, because every
leaf already drives the kit's fanout limit of eight sinks. The spare
flip-flops are scan flip-flops off the chains, with ``SCD`` and ``SCE``
tied low, so a fix that needs the flip-flop under scan joins it to a chain
by metal.

13. Changes in release 1.3
==========================

Release 1.3 is a metal-only change of release 1.2 (*Bowral-BDM
specification*, section 10). Its changes of function are given in the
following table.

=========  ==================================================================
Level      Change
=========  ==================================================================
Partition  A burst whose pilot amplitude is below 64 reports lag code 0xF in
           its status (*Bowral-BDM interface*, section 6). The amplitude
           field and the LLRs are unchanged.
Top        Ring address 0x06 reads the register REVISION, 0x01 (*Bowral-BDM
           interface*, section 8.2). It read zero in release 1.2.
=========  ==================================================================

The change uses spare cells alone: no cell is added, removed, moved or
resized, the fill cells stay, and the masks of every base layer and of the
TopVia and TopMetal layers are those of release 1.2. The masks that must
be made again are Metal1 to Metal5 and Via1 to Via4. The pins, outline and
pin order of both levels, and the partition's LEF pins, are those of
release 1.2. The spares used in each partition are given in the following
table, with their distance in run 38 from the pins that each gate joins.

==================  ==================  ==============================  ===========
Gate                Cell                Instance                        Distance
==================  ==================  ==============================  ===========
Amplitude low       ``sg13g2_nor2_1``   ``spare_8_sg13g2_nor2_1_0``     103 um
Push idle           ``sg13g2_nor2_1``   ``spare_8_sg13g2_nor2_1_1``     107 um
Lost (inverted)     ``sg13g2_nand2_1``  ``spare_8_sg13g2_nand2_1_0``    74 um
Lost                ``sg13g2_inv_2``    ``spare_8_sg13g2_inv_2_0``      92 um
Lag bit 0           ``sg13g2_a21oi_1``  ``spare_8_sg13g2_a21oi_1_0``    54 um
                    ``sg13g2_inv_2``    ``spare_8_sg13g2_inv_2_1``      118 um
Lag bit 1           ``sg13g2_a21oi_1``  ``spare_36_sg13g2_a21oi_1_0``   46 um
                    ``sg13g2_inv_2``    ``spare_36_sg13g2_inv_2_1``     104 um
Lag bit 2           ``sg13g2_a21oi_1``  ``spare_0_sg13g2_a21oi_1_0``    99 um
                    ``sg13g2_inv_2``    ``spare_0_sg13g2_inv_2_1``      110 um
Lag bit 3           ``sg13g2_a21oi_1``  ``spare_37_sg13g2_a21oi_1_0``   137 um
                    ``sg13g2_inv_2``    ``spare_0_sg13g2_inv_2_0``      91 um
==================  ==================  ==============================  ===========

The spares used at the top, with their distances from the same run, are
given in the following table.

==================  ==================  ==============================  ===========
Gate                Cell                Instance                        Distance
==================  ==================  ==============================  ===========
Address 6:5 low     ``sg13g2_nor2_1``   ``spare_20_sg13g2_nor2_1_1``    140 um
Address 4:3 low     ``sg13g2_nor2_1``   ``spare_20_sg13g2_nor2_1_0``    147 um
Address 6:3 any     ``sg13g2_nand2_1``  ``spare_20_sg13g2_nand2_1_0``   8 um
Address 2:1 both    ``sg13g2_nand2_1``  ``spare_20_sg13g2_nand2_1_1``   120 um
Address 2:0 is 6    ``sg13g2_nor2_1``   ``spare_21_sg13g2_nor2_1_1``    107 um
Upper, no echo      ``sg13g2_nor2_1``   ``spare_4_sg13g2_nor2_1_1``     146 um
Value (inverted)    ``sg13g2_nand2_1``  ``spare_21_sg13g2_nand2_1_1``   111 um
Value               ``sg13g2_inv_2``    ``spare_21_sg13g2_inv_2_1``     2 um
Data bit 0          ``sg13g2_a21oi_1``  ``spare_21_sg13g2_a21oi_1_0``   47 um
(inverted)
Data bit 0          ``sg13g2_inv_2``    ``spare_20_sg13g2_inv_2_1``     99 um
==================  ==================  ==============================  ===========

The nets that gain or lose a pin are the partition's pushed status bits
3:0 (their four FIFO loads each move to the new inverters), amplitude bits 7
and 6, ``status_valid``, a buffered copy of ``bist_busy`` (``net10701``, the
output of the ``sg13g2_buf_4`` on the BIST busy flip-flop's net) and
``flush_q`` of ``so_pack``, and the top's ``response_command[6:0]``,
``response_first``, ``response_second`` and the data input of
``ring_tx_data[0]``, with the new nets of the gates and the tie nets that
the spares' inputs left. The hand-off lists them by level
(``LEVEL_eco_nets.txt``), with the gates (``LEVEL_eco_gates.tsv``) and the
used spares marked in ``LEVEL_spares.csv``.


14. Changes in release 1.4
==========================

The figures of these notes are those of run 43's layouts (commit 497cfce),
except the scan chains of section 7, which are those of the present RTL
(run 46). Run 45 (commit 52cffa8) rebuilt both levels with a slew limit in
the top's flow, the partition's bank advances balanced after routing and
the memories tapped again in the top's closure ECO. Run 47 rebuilt them
again with the guards for unsupported descriptors in the RTL. Their figures
are in their run records, and these notes are not yet brought up to them.
None of these runs' layouts are released.

The release 1.4 candidate rebuilds both levels from RTL that holds release 1.3's
function (section 13), so the acquisition marker and the REVISION register
no longer rest on spare cells. The outline, pin order, pin sides, supply
taps and grid of both levels are those of release 1.3. Every mask of both
levels is made again. The changes that the chip sees are given in the
following table.

==========================  ==================================  ==================================
Item                        Release 1.3 (run 38)                Release 1.4 (run 43)
==========================  ==================================  ==================================
Masks                       Metal1 to Metal5 and Via1 to Via4   Every layer
                            on release 1.2's base
Partition pins              Inner wire and hold-delay cells     One ``sg13g2_buf_2`` with a diode
                            on the pin                          at each input, one ``sg13g2_buf_4``
                                                                at each output
Partition input             7.4 fF median                       13.3 fF median
capacitance (slow)
Partition views             One figure a check, margins of up   Tables over input slew, within
                            to 0.39 ns (section 9)              0.05 ns of the gates, no margin
``clk`` latency (slow)      2.73 ns, the registers' mean        3.10 ns designed, 3.100 ns
                                                                measured
Port budgets                From the register nearest the       From the fixed reference latency
                            mean                                (section 2)
Stricter antenna deck       260.3 on a memory input, 227.5 on   None above 200 in the partition,
                            a partition pin                     200.75 on one top register input
Spare cells                 12 of 494 a partition and 10 of     All free
                            286 at the top used
==========================  ==================================  ==================================
