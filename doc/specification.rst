=============================
Bowral-BDM specification
=============================

1. Design
=========

Bowral-BDM is the burst synchronizer and coherent demodulator of a satellite
return-link gateway. It takes sample bursts from the channelizer, demodulates
each burst in one of four identical partitions, and returns 6-bit soft
decisions to the decoder in the order in which the bursts arrived. It is
built in IHP SG13G2 with the kit's standard cells and single-port SRAM
macros.

The design has two levels. The partition ``bdm_part`` is hardened once and
placed four times as ``u_part0`` to ``u_part3``. The top ``bdm_top`` holds the
shared logic, the burst descriptor table and the soft-output buffer. The main
figures are given in the following table.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Core clock ``clk``             120 MHz (8.333 ns)
Register-ring clock            20 MHz, asynchronous to the core
Scan shift                     25 MHz on both clock ports
Spreading factors              16, 32, 64, 128, 256
Burst length                   768 to 2,048 chips, in steps of 256
Sustained throughput           384 Mchip/s (four partitions)
Carrier-loop latency           9 cycles
SRAM macros                    18 (16 of 512x64, one 256x64, one 512x32)
=============================  ===============================================

The ports, registers and the cycle-level behaviour at every port are
specified in *Bowral-BDM interface*. The partition's datapath, its pass
schedule and the throughput derivation are specified in *Bowral-BDM partition
datapath*.

2. Clocks, resets and modes
===========================

The clocks and modes are listed in the following table. Every clock has a
setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns in every mode.

==============  ==========  =========  ===============================================
Clock           Mode        Period     Domain
==============  ==========  =========  ===============================================
``clk``         ``func``    8.333 ns   partitions, top data path, BIST
``ring_clk``    ``func``    50 ns      ring node registers, top only
``clk``         ``shift``   40 ns      scan chains of the ``clk`` domain
``ring_clk``    ``shift``   40 ns      scan chain of the ``ring_clk`` domain
==============  ==========  =========  ===============================================

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1. ``test_mode``
bypasses every reset synchronizer, so that the reset pins control the
registers directly during scan.

The core reset ``rst_n`` and the ring reset ``ring_rst_n`` are asserted
asynchronously and released through two-stage synchronizers in their own
domains. The partitions receive the top's synchronized core reset. A reset of
one domain leaves the other running. The only signals that cross between the
domains are the settings bus from the ring registers to the core and the
status bus back, each in a four-phase request and acknowledge handshake whose
request and acknowledge pass through two-stage synchronizers. The bus itself
is held in registers without reset on the sending side and is taken on the
receiving side only on a synchronized request, so its capture is timed as a
data path of one destination period.

3. Partition
============

3.1 Organization
----------------

Each partition holds two banks. A bank is two 512x64 macros side by side, the
low and high halves of a 128-bit sample word, and holds one burst of up to
2,048 chips. One bank is filled while the other is demodulated. The units are
listed in data-flow order in the following table.

==============  ===============================================================
Unit            Function
==============  ===============================================================
``wr_ctrl``     Pin registers of the write port, bank choice, write addresses,
                bank state, ``bank_free``
``rd_sched``    Pass scheduler, read addresses, read registers, chip unpacking
``code_gen``    Gold code of period 2,047
``nco``         Phase accumulator, sine and cosine lookup
``derot``       Two complex multipliers
``corr_array``  ``N_LAGS`` half-chip correlator lags, acquisition decision
``freq_seed``   Frequency and phase seeds
``dll``         Early-late code tracking
``costas``      Carrier phase tracking
``demap``       Soft demapping to 6-bit LLRs
``so_pack``     Five LLRs a word, six-word output queue
``mbist``       March C- through the four macros' BIST ports
==============  ===============================================================

3.2 Operation
-------------

The top sends a burst to a partition only while one of its banks is free. The
partition writes the burst into its next bank, one 128-bit word a cycle, and
marks the bank full after ``bd_len``/4 words, or after the first word when
``bd_len`` is below 8. The descriptor fields and the loop settings that
arrive with the first word are stored with the bank, so a later ring write
never changes a burst already started.

A burst whose descriptor the interface does not support is written in full.
A burst longer than a bank wraps onto its own first words. It is demodulated
as SF 256 for ``sf`` codes 5 to 7, and with the nearest supported length:
768 chips below the range, 2,048 chips above it, and otherwise the length
rounded down to a multiple of 256. Its passes and soft output then take as
long as those of a supported burst, and the bursts after it are not
disturbed.

A full bank is read twice. The acquisition pass reads its 512-chip preamble
and the demodulation pass reads the whole burst, with no idle cycle between
passes or between bursts. The bank is released after its last read, and
``bank_free`` pulses once. The partition then sends the burst's status word
and LLR words on ``so_*``. The status word holds the chosen lag and the
pilot amplitude (*Bowral-BDM partition datapath*, section 3), with the lag
replaced by the acquisition marker of section 3.3 for a burst that was not
found.

3.3 Acquisition marker
----------------------

A burst whose pilot amplitude *A* (status bits 11:4) is below the
acquisition threshold of 64 reports lag code 0xF in its status (bits 3:0).
The marker means a pilot amplitude below 64 and nothing more. Noise alone
reaches 48 (see the table below), and a burst that was found can be marked
too, for example one at a signal amplitude of 48 LSB whose timing falls
between two lags, so no threshold separates the two cases. The lag field otherwise runs from 0 to ``N_LAGS`` - 1, so the code
is free. The amplitude field and the LLRs are sent as for any other burst,
and the demodulation pass still runs at the chosen lag. The marker is
applied in ``so_pack`` where the status word is pushed, so the alignment
and the loops still use the chosen lag.

The threshold lies above the amplitude of noise alone at every spreading
factor and below that of the weakest burst that the acquisition runs of the
testbench accept. Both are measured on the bit-exact model
(``model/acq_threshold.py``, ``make threshold``), with 100 noise-only
bursts at each point and the 490 signal bursts of the runs ``workload``,
``sf``, ``backpressure``, ``lags``, ``phase``, ``core_reset`` and ``ring``.
The largest noise-only amplitude by noise rms, in LSB of the 8-bit
samples, is given in the following table. At an rms of 1000 nearly every
sample sits on a rail, which gives the largest amplitude that noise can
reach.

=======  =====  =====  =====  =====  =====  =====  =====
SF       3      8      16     32     64     128    1000
=======  =====  =====  =====  =====  =====  =====  =====
16       1      3      6      11     22     32     48
32       1      2      4      8      16     24     33
64       1      2      3      7      13     21     28
128      2      2      3      7      11     18     24
256      2      2      4      5      12     15     20
=======  =====  =====  =====  =====  =====  =====  =====

Of the signal bursts, 452 are sent at a signal amplitude of 48 LSB, and the
smallest amplitude among them, all of which sit on a lag, is 68 (SF 16, 32
and 64; 89 at SF 128 and 79 at SF 256). The other 38 are 30 bursts of the
marker test and of the search that places them near the threshold (34 to
49 LSB) and eight at 120 and 150 LSB, so the script's overall minimum (49)
does not bound the threshold. The threshold must therefore lie in 49 to 68. It is set to 64, a power of two,
so that the compare reads only amplitude bits 7 and 6. The choice costs
margin on the signal side: 64 lies 16 above the largest noise amplitude but
only 4 (6%) below the weakest test burst, and a burst some 6% weaker than
the testbench's signal level is marked as lost although it would decode.

3.4 Memory BIST
---------------

``bist_start`` clears every burst in flight and the output queue, holds the
macros' functional ports disabled, and runs March C- on the four macros in
parallel (5,120 accesses). The elements are w0, then r0 and w1 upwards, r1
and w0 upwards, r0 and w1 downwards, r1 and w0 downwards, and a final r0,
where the first and the last element may run in either direction. Every
access is either a read or a write, and w1 writes the complement of the w0
word. Sample words that arrive during the run are ignored. ``A_BIST_EN``
rises one cycle after the functional ports are disabled and falls one cycle
after the last BIST access, so it never changes in a cycle in which a port
of the macro is enabled. Read data is registered at the macro's pins and
compared one cycle later.

3.5 Size
--------

The requirements estimate the partition at about 18,000 cells. The
synthesized partition holds 25,293 logic cells at ``N_LAGS`` = 6, counted
as sign-off counts them with buffers and ties left out (figure
``logic_cells`` of the partition's sign-off runs 10 and 16). This
specification takes that figure in place of the estimate. The lag count is
the partition's only sizing parameter, and it does not bring the partition
to the estimate: the smallest accepted count (6) is already 41% above it,
and each further pair of lags adds about 1,800 cells (run 01). The estimate
is therefore corrected here, and the partition is not cut below six lags or
stripped of function to meet it.

The split by unit is given in the following table. It comes from a
hierarchical synthesis of the same RTL with the flow's settings (Yosys with
``read_slang``, ``synth`` without flattening, ``dfflibmap`` and ``abc``
with the flow's area script against the kit's typical library) and is an
estimate of the split. The units add up to 26,639 logic cells, 5.3% more
than the flat synthesis of the flow, because the flat netlist is optimized
across the unit boundaries (it has 2,952 flip-flops against 2,988 here).
The measured size of the partition is the flat figure of 25,293.

=============================  ============  =======
Unit                           Logic cells   Share
=============================  ============  =======
``wr_ctrl``                    817           3.1%
``rd_sched``                   2,588         9.7%
``code_gen``                   173           0.6%
``nco``                        1,885         7.1%
``derot``                      4,074         15.3%
``corr_array``                 9,325         35.0%
``freq_seed``                  3,850         14.5%
``dll``                        829           3.1%
``costas``                     1,010         3.8%
``demap``                      529           2.0%
``so_pack``                    966           3.6%
``mbist``                      487           1.8%
Macro port selection           106           0.4%
Total                          26,639        100%
=============================  ============  =======

The correlator array, the derotator and the frequency seed hold about two
thirds of the logic. The macro port selection is
the multiplexing of the four macros' ports in ``bdm_part`` itself, and the
macro wrappers hold only their tie cells.

4. Top
======

4.1 Units
---------

The top's units are listed in the following table.

===============  ===============================================================
Unit             Function
===============  ===============================================================
``ch_rx``        West-edge input registers, framing, dispatch, credits
``sample_pipe``  Pipeline of the 128-bit bus to the partitions
``desc_table``   256x64 descriptor table (macro 16) and its holding register
``so_collect``   LLR words from the four partitions into the buffer's slots
``so_buffer``    512x32 soft-output buffer (macro 17), eight slots of 64 words
``dec_tx``       Arrival-order queue of slots and the decoder link
``ring_node``    Ring endpoint, ring registers, settings and status crossing
``mbist_top``    BIST of the two top macros, collection of all 18 results
===============  ===============================================================

The ring node holds the registers of *Bowral-BDM interface*, section 8.2.
Besides the loop settings and the BIST results it returns two read-only
constants, ID and REVISION, which identify the design and its revision
over the ring.

4.2 Burst path
--------------

A sample word is captured at the west-edge registers and crosses the strip
and the spine in the sample pipeline, whose last stage has one copy for each
pair of partitions. A burst's first word reaches the partition five edges
after the pins, together with the descriptor read from the table and the
settings held at its start. ``ch_rx`` writes each burst into the next
partition, in round-robin order, that has a bank whose credit has been
returned. A burst ends after ``bd_len``/4 words (at least one). The length
arrives from the table three edges after the start, so a start that comes
before then is taken as the next burst. It mirrors each partition's bank order, so bank *b* of partition *p*
always writes its soft output into slot 2\ *p* + *b*.

``so_collect`` takes every word that a partition sends into a four-word queue
for that partition and writes one word a cycle into the buffer, the header
into word 0 of the slot and the LLR words after it. ``dec_tx`` sends the slot
at the head of its arrival-order queue once the slot is complete. A slot of
a 2,048-chip burst at SF 16 holds 53 words (a header and 52 LLR words).

4.3 Single-port macros
----------------------

In the descriptor table the read at a burst's start wins over a write, and a
write that meets it waits in one of two holding registers. Two are needed
when one-word bursts bring reads on consecutive edges. A read returns the
latest waiting write to its address, matched against the registers as they
stand at the read's edge, so the write accepted with the start itself is not
used. The table's enable, write
and address pins are driven only from registers without asynchronous reset,
and new read requests are stopped by a copy of the core reset that is both
asserted and released on ``clk`` edges. An asynchronous core reset therefore
never changes those pins inside the macro's hold window (over 1 ns at the
slow corner), and a write already accepted always completes. In the
soft-output buffer the writes of ``so_collect`` win over the reads of
``dec_tx``, which keeps a two-word skid buffer in front of the link.

4.4 Credits and BIST
--------------------

The block counts the credits that the channelizer holds. A credit is returned
when a bank has been released by its partition and its slot has been sent.
After a BIST run the block returns the difference between eight and the
credits that the channelizer still holds, so the channelizer again holds
exactly eight.

A BIST request closes the ports, lets ``dec_tx`` finish the frame in
progress, and then starts all four partitions and the two top macros
together. The run ends when every macro has finished, and the results are
sent to the ring registers.

4.5 Size
--------

The requirements estimate the top at about 12,000 cells. The synthesized
top, with the partitions as black boxes, holds 8,796 logic cells and 3,043
flip-flops (run 08 on the frozen RTL, and figure ``logic_cells`` of the
top's sign-off runs 14 and 16), 27% below the estimate. This specification
takes the measured figure in place of the estimate. The top has no sizing
parameter and is not padded toward the estimate. The sizes of the block are
given in the following table.

=============================  ==============  ==============================
Item                           Estimate        Measured (logic cells)
=============================  ==============  ==============================
Partition                      about 18,000    25,293 at ``N_LAGS`` = 6
Top                            about 12,000    8,796
Unique design                  about 30,000    34,089
Placed, partitions and top     about 84,000    109,968
=============================  ==============  ==============================

5. Floorplan
============

5.1 Partition
-------------

The partition's core width is set by its two bank macros side by side
(2 x 784.48 um with a 10 um gap, rounded to the 0.48 um site), and its height
follows from the utilization of 53%. The cell area is counted on the
scan-replaced netlist without ABC's buffers, each tie cell once for each of
its loads, and 4% is added for the buffers that placement inserts. With the
design at ``N_LAGS`` = 6 this gives the outline in the following table, with
a core margin of 10 um on every side.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Cell area, counted             410,597 um2
Macro area                     600,410 um2 (four 784.48 x 191.34 um macros)
Core                           1,579.20 x 1,228.50 um
Die                            1,599.20 x 1,248.50 um (1.997 mm2)
Aspect                         1.28
Logic band between the rows    825.8 um, after 10 um halos
Utilization                    53.5% placed, 55.3% routed
=============================  ==============================================

The outline is frozen from RTL freeze on (section 5.5). The six-word output
queue of ``so_pack`` added 62 flip-flops after freeze, and at 53% the
counted area then asks for 326 rows against the frozen 325. The flow's
utilization target is therefore 53.5%, the placed figure of the table, and
the outline is unchanged.

The north macro row is placed R0, with its pins facing south, and the south
row MX, with its pins facing north, so both rows face the logic band. The
low half of each bank sits next to the pin edge. The signal pins are placed
on the west edge of the band in the R0 orientation, grouped by interface
from south to north: memory BIST, scan, soft output, clock and reset, loop
settings, burst start and descriptor fields, and the sample words. Each group
takes a share of the band's edge in proportion to its pin count. A
partition placed MY west of the spine therefore has its pins on its east
edge, against the spine. Signals route on Metal2 to Metal5 only.

The placement density is 0.60. The band is 1,578.7 x 825.8 um (1.304 mm2)
and the placed cells, spares included, take 445,477 um2 of it, 34% on
average. At 0.60 the placer packs them, with its routability inflation,
into about three quarters of the band toward the pins, and the east part
holds only the registers at the macro pins and spare clusters. Spread over
the whole band at 0.45, the same netlist routed globally with 7% more wire,
setup 24 ps and hold 30 ps worse, and no overflow at either density, the
correlator array included (run 28). Neither the congestion map nor the
paths therefore ask for a lower density.

5.2 Top
-------

The top's die is derived from the partition abstract, so it follows the
partition's outline. It holds four partitions, two on each side of a
280 um spine, a north strip of 280 um across the die that holds every
interface of the block, and 20 um die margins. The partitions west of the
spine are placed MY and those east of it R0, so every partition has its pin
edge against the spine. The channels between the two west and between the
two east partitions are 20 um wide and hold no logic. The sizes are given
in the following table.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Die                            3,518.40 x 2,817.00 um (9.911 mm2), aspect 1.25
Partitions                     4 x 1,599.20 x 1,248.50 um
North strip                    3,518.40 x 280 um
Spine                          280 um wide, from the strip to the south edge
Channels                       19.66 um
=============================  ==============================================

The channelizer pins are on the west edge of the strip and the decoder
link on its east edge. The descriptor table and the soft-output buffer are
placed against the north edge, with the descriptor-port, ring, clock and
reset pins between them, in the gaps between the spine's TopMetal1 straps,
a routing track apart. The scan pins are on the south edge, in the same
gaps. The sample pipeline runs from the west-edge registers along the strip
and down the spine, with its last stage beside each pair of partitions.

5.3 Partition boundary
----------------------

Every switching pin of the partition meets exactly one cell, placed against
the core edge at the pin's height after global placement. An input pin
drives an input buffer (``sg13g2_buf_2``) with an antenna diode
(``sg13g2_antennanp``) beside it, and an output pin is driven by an output
buffer (``sg13g2_buf_4``). The nets between these cells and the pins are
kept out of repair, so hold-delay cells and repair buffers stand behind the
cells, which repair may size. The top therefore sees at an input the
capacitance of one buffer and one diode, and at an output the drive of one
buffer, with no inner wire. The clock pin drives the root of the
partition's tree, and the two tied bits of ``so_data`` have no cell.

5.4 Antenna protection
----------------------

The router's antenna check reads the gate areas of the LEF views. The kit's
rule deck, made stricter as the sign-off command's closing notes for IHP
SG13G2 describe, counts a gate's wire on each layer up to the layer that
joins its driver, so a long wire into a memory or a partition input can
break the rule while the router's check passes. Diodes are therefore placed
before global routing at both levels as follows.

=================================  ============================================
Gate                               Diode
=================================  ============================================
Switching memory input             Beside the pin, outside the halo
Partition input buffer             Beside the buffer (section 5.3)
Partition input, at the top        Beside the pin, outside the partition
Top gate driven by a partition     Beside the gate
=================================  ============================================

Inputs tied to a constant get no diode. On the final GDS of both levels no
gate may exceed an antenna ratio of 200 under the stricter deck. A gate
between 200 and 220 is listed by net with its cause, and 220 fails.

5.5 Outlines at RTL freeze
--------------------------

The outlines that the utilization of 53% gives on the frozen RTL are the
following. They are fixed from RTL freeze on.

=============================  ==============================================
Level                          Die area
=============================  ==============================================
``bdm_part``                   1,996,601 um2 (1,599.20 x 1,248.50 um)
``bdm_top``                    9,911,333 um2 (3,518.40 x 2,817.00 um)
=============================  ==============================================

5.6 Spare cells
---------------

Both levels carry spare cells, so that a functional fix after tape-out can
be made in the metal layers alone. They are placed after global placement in
clusters of 13 cells, from which the usual fixes can be built. The mix of a
cluster is given in the following table.

====================  =====  ================================================
Cell                  Count  Typical use
====================  =====  ================================================
``sg13g2_inv_2``      2      Polarity
``sg13g2_nand2_1``    2      Gating and decoding
``sg13g2_nor2_1``     2      Gating and decoding
``sg13g2_a21oi_1``    1      AND-OR term
``sg13g2_o21ai_1``    1      OR-AND term
``sg13g2_mux2_1``     1      Select or hold
``sg13g2_buf_2``      1      Small buffer or delay
``sg13g2_buf_8``      1      Strong buffer, or a split of a clock leaf
``sg13g2_sdfrbp_1``   1      Flip-flop with reset, Q and Q_N
``sg13g2_sdfrbpq_1``  1      Flip-flop used without reset, Q only
====================  =====  ================================================

Every flip-flop of the kit has a reset pin, so a spare used without reset
keeps its ``RESET_B`` tied high. The spares are scan flip-flops, so that a
fix can put one on a chain by metal. Every spare input is tied: ``RESET_B``
to a ``sg13g2_tiehi`` and every other input, the clock included, to a
``sg13g2_tielo`` of the cluster, with at most eight inputs on a tie, the
kit's fanout limit. A fix lifts an input from its tie net. The outputs are
left open. The spares and their ties are kept through sizing, repair and
the closure ECO, and they never join the clock tree. The spare flip-flops
are left off the scan chains. With their clock and data tied, a chain
through them would test nothing that a fix relies on, and a fix that takes
one into use would have to cut the chain. They are the only unclocked
registers of the design.

The number of clusters follows from the logic of each level and the reach
asked of them, at 1.5% to 2% of its logic cells (counted on the layouts of
release 1.1, without fill, tap and antenna cells). Clusters are spread
evenly over the logic, with more beside the units where a late fix is
likeliest. In the partition, 32 clusters stand on an 8 x 4 grid over the
logic band and three each beside the read scheduler and the demapper. At
the top, 16 stand at equal steps along the middle of the north strip and
down the spine, moved below a macro where they would fall on it, and two
each beside the partition pick's registers, the decoder link's output
registers and the ring node. The top's logic lies along a strip and a spine
that are 280 um wide, so it needs more clusters for a given reach than the
partition's band. The floorplan check fails when any logic cell lies
farther than the bound of the following table from the nearest spare of a
type. The figures of each level are given in that table, from the placed
layouts of run 33, the release run of version 1.2. Utilization without
spares leaves out their tie cells too.

================================  ================  ================
Item                              ``bdm_part``      ``bdm_top``
================================  ================  ================
Clusters                          38                22
Spare cells                       494               286
Share of the logic cells          1.5% of 31,995    1.9% of 15,291
Spare cell area                   9,308 um2         5,389 um2
Tie cells                         190               110
Utilization with spares           54.09%            85.25%
Utilization without spares        53.54%            85.19%
Farthest logic cell from a spare  219 um            322 um
of each type (Manhattan)
Bound of the floorplan check      260 um            350 um
================================  ================  ================

The top's utilization counts the four partitions and two memories as
macro area in its core.

A spare flip-flop that a fix clocks needs a clock leaf. The tree's leaves
drive eight sinks each, the kit's fanout limit, so the fix splits the
nearest leaf with the cluster's ``sg13g2_buf_8`` and accepts the latency of
that buffer.

6. Clocking
===========

The core clock enters the top at the north edge and runs down the spine to
the four partitions, whose clock pins lie on their pin edges against the
spine. Each partition builds its own tree below its clock pin, with at most
eight loads a buffer as the kit's fanout limit requires.

The 512x64 macros have a clock-to-output of 6.4 to 6.6 ns at the slow
corner, so their read data is registered at their pins with no logic in
between. Their input hold is large: at the tree's clock slew of about
0.06 ns, the macro Liberty gives 0.85 to 0.88 ns on ``A_ADDR`` and 1.02 to
1.05 ns on ``A_DIN`` at the slow corner. The macros' clock pins are
therefore taken off the register tree and driven from a branch of their own,
tapped from the tree and clocked ahead of the registers by a designed
advance. The advance is the address hold plus the 0.05 ns hold uncertainty,
0.90 ns, held within 0.06 ns. The launching registers' clock-to-output of at
least 0.27 ns covers the further 0.15 ns that ``A_DIN`` needs, so no delay
cells are placed in front of the macros. The advance also lengthens the
time that the read data has to reach its registers.

At the top, the core clock is distributed by a designed trunk. A buffer
at the ``clk`` port drives five legs, one to each register region: the
west, centre and east parts of the north strip, and the north and south
halves of the spine, split at the channel between the partition rows. Each
leg is laid with the same number of buffers, at most 900 um apart, and ends
in a region driver at the centre of its registers, below which the tree
builder builds the region's subtree. The tree builder also buffers the
longer legs again, so the legs end with different buffer counts. The seven clock gates of the sample pipeline
are moved to the centre of their registers before the tree is built, so
that their size-1 output drives a short root wire and the long wire is
their enable. Once the subtrees are built, each region whose mean arrival
is more than 30 ps ahead of the latest region gets buffers in front of its
driver, sized one at a time, so that the regions, and with them the port
registers at the west, north and east edges, meet the mean. All regions
then move together, by buffers added in front of every region driver or
taken out again, until the registers' mean arrival reaches the designed
latency of 3.10 ns at the slow corner, the port-budget reference of
section 6.1. The tree came out between 2.74 and 2.95 ns when its regions
were only evened out to the latest (runs 40 and 41), so every region
carries delay buffers that a later balance can take out. The tree
builder balances latency with delay buffers of its own as it builds the
tree; on global routes and after routing, a region that its own delay
buffers leave late loses those of the tree builder above its driver,
nearest first, one at a time, and is then brought to its target by its
own delay buffers again, as is a region that shares such a buffer. The regions
are found from the partitions' outlines, so the scripts need no
coordinates.

The two partitions of a row face each other across the spine with their
clock pins at one height. Each pair is fed by a leg of its own down the
spine, with a repeater at most every 900 um, a buffer midway between the two
pins and a leaf buffer beside each pin. The leg starts at its spine region's
driver and is laid again from one buffer further up the trunk for as long as
its pins come out later than the lead asks. Buffers in front of its spine
buffer then bring the pins to the lead. The pairs and the memory branches
are tapped before the regions are balanced and are brought to the new mean
after it. The built distribution of run 18 is given in the following
table, from the sign-off run on the routed layout (port skew is the largest
distance of a port register's clock from the mean of all registers).

=================================  ==========  ==========  ==========  ==========
Figure                             Slow        Typical     Fast        Limit
=================================  ==========  ==========  ==========  ==========
Mean register clock latency        2.59 ns     1.64 ns     1.13 ns     \-
Port skew on ``clk``               0.106 ns    0.061 ns    0.040 ns    0.5 ns
Register clock-pin slew (worst)    \-          112.5 ps    \-          150 ps
=================================  ==========  ==========  ==========  ==========

The tree step tunes the regions, the partition pairs and the memory
branches on placement estimates. Once the design is globally routed, every
one of these figures is measured again on the global routes and brought
back to its target by the same means: delay buffers in front of a region
driver or a pair's spine buffer, sized one at a time and the last two
together, are added or taken out, and a memory branch outside its tolerance
first has the delay buffers in front of its trunk buffer added or taken
out, and where those cannot bring it back is moved to another tap no later
than its target, with delay buffers of its own. A tap already driving
eight loads is never taken, and neither is the net of a delay buffer, which
stays with its chain so that a later balance can take it out.
Each change is routed before it is measured, the new cells are then
legalized, the changed nets are routed again, and setup and hold are
repaired on the balanced clock. The balance estimates each routing layer
with the resistance of the kit's nominal extraction rules and the
capacitance of the corner, scaled as the corner parasitics are. The
platform's own layer table gives Metal2 and Metal3 three to six times that
resistance, and with it a long clock wire of release 1.1 read 0.18 ns slower
at global route than after routing. The targets and tolerances are those of
the tree step, given in the following table at the slow corner, where the
balance is made. Every figure is a late arrival, and leads and advances are
taken from the registers' mean clock arrival.

============================  ==========  ==========
Figure                        Target      Tolerance
============================  ==========  ==========
Spread of the region means    0           30 ps
Partition clock-pin lead      1.10 ns     0.10 ns
Top memory advance            0.90 ns     0.06 ns
Bank macro advance            0.90 ns     0.06 ns
============================  ==========  ==========

The tree builder can leave a subtree root with more than eight loads. The
tree step gives such a buffer twins of its own size at its place and on its
input, and deals out the loads between them, so that no clock driver
exceeds the kit's fanout limit.

A register clock pin whose slew on the routed top exceeds 0.150 ns at the
slow corner, which keeps the 150 ps limit at the typical corner with 15%
in hand, gets a buffer of the leaf size in the closure ECO. The loads of
its net are taken in groups, each load within 100 um of another of its
group, and each group with such a pin is driven by a buffer of its own at
its centre, while the rest of the net stays on its driver: the pins over
the threshold are registers that placement put 0.2 to 1.1 mm from the
other loads of their leaf net.

Routing moves every figure again. Before its own repair, the closure ECO of
the top therefore measures the region means, the pair leads and the memory
advances on the extracted parasitics of the routed top and brings them back
to the targets of the table above by the same means: the regions first
to the latest of them and then together to the designed latency, the
pairs by their spine buffers' delay buffers, and each memory by delay
buffers in front of its branch's trunk buffer; a late memory without
delay buffers to take out is tapped again, no later than its target, and
given delay buffers of its own. The partition's fill step does the same
for each bank that is more than 0.02 ns off its advance on the extracted
wires, by the delay buffers and the leaf and trunk sizes of its branch,
and routes the changed nets with its coupling repair. Where a delay
buffer is too coarse a step, both levels size a branch's leaf buffer and
its trunk buffer. The new buffers are
timed with their pins alone until the ECO routes them. The routed aim for
the spread of the region means is 60 ps at the slow corner, after the ECO.
The pairs and memories of both levels must stay within their tolerances.

The two top macros are taken off the tree as
in the partition and driven from branches tapped within 400 um of their
pins. They have the same address hold tables as the bank macros and take
the same advance of 0.90 ns. A partition's registers are clocked about 2.04 ns after its clock
pin at the slow corner, so its views ask for up to 1.21 ns of input hold
(0.57 ns fast) and give at least 2.03 ns from the pin's clock edge to an
output (0.91 ns fast). The partition clock pins therefore lead the top's
registers, so that both directions of the boundary meet hold without
delay cells. The limits are given in the following table, for a top
register clock-to-output of 0.33 ns (0.14 ns fast) and the 0.05 ns hold
uncertainty.

==========================  ==================  ==================
Boundary direction          Slow corner         Fast corner
==========================  ==================  ==================
Top to partition inputs     lead of 0.93 ns     lead of 0.48 ns
                            or more             or more
Partition outputs to top    lead of 1.98 ns     lead of 0.86 ns
                            or less             or less
==========================  ==================  ==================

The lead is set to 1.10 ns at the slow corner, held within 0.10 ns, which
comes to about 0.55 ns at the fast corner because the branch's delay scales
with the corner.

The register-ring clock drives only the ring node's registers. It is
asynchronous to the core clock, and the two domains meet only in the
settings and status handshakes of section 2.

6.1 Port budget reference
-------------------------

Every port budget of both levels counts from a fixed reference latency of
its clock, which stands for the mean clock arrival at the level's registers
on the routed layout. The references are given in the following table, in
ns. The partition's and ``ring_clk``'s come from the routed layouts of
release 1.3 (run 38), whose means were 1.861, 1.189 and 0.820 ns in the
partition and 0.393, 0.253 and 0.173 ns on ``ring_clk``. The top's ``clk``
reference is a designed latency, which the tree step, the balance at
global route and the closure ECO reach at the slow corner (section 6): 3.10
ns, with the typical and fast figures at the ratios of release 1.3's routed
means (1.739 and 1.203 ns against 2.726 ns). Its first reference, release
1.3's mean of 2.73 ns, was not held by a tree evened out only to its
latest region, which came out at 2.951 ns in run 41.

==========  ============  ======  ========  ======  ======
Level       Clock         Slow    Typical   Fast    Window
==========  ============  ======  ========  ======  ======
bdm_part    ``clk``       1.86    1.19      0.82    0.10
bdm_top     ``clk``       3.10    1.98      1.37    0.10
bdm_top     ``ring_clk``  0.39    0.25      0.17    0.10
==========  ============  ======  ========  ======  ======

The routed mean must lie within the window of the reference at every
corner. Each budget gives up the window on its own side: a maximum input
delay is the budget plus the reference plus the window, a minimum one the
budget plus the reference less the window, and an output delay the budget
less the reference, widened by the window alike. A budget therefore holds
against the mean wherever the mean lies in the window. Equal trees give
equal budgets, and a session that times the partitions as views takes the
same budgets as one that times them as gates. The flow times both corners
in one session, which holds one delay a port, so it counts from the
register nearest the mean at every corner, with the window and 0.03 ns
more, which covers the difference between its parasitics and the
extraction's.

6.2 Partition timing views
--------------------------

The partition's views are written from its final layout, one corner a
session. A view gives each input check as one figure, timed at one input
slew, so each corner's view is written six times, with every data input
at 0.03, 0.15, 0.25, 0.40, 0.60 and 1.00 ns, and the checks are joined into
tables over the input slew. The points lie closest where the top's
partition inputs are, 817 of 844 of them above 0.15 ns and none above
0.67 ns at the slow corner in run 53. The last slew is each input's
``max_transition``, so the top's repair keeps every partition input within
the table. The clock
pin is timed at the slew that the top's leaf buffer beside it delivers,
0.150 ns at the slow corner, 0.094 ns typical and 0.059 ns fast. With the
boundary cells of section 5.3 no inner wire hangs on a pin, so no view
depends on a measured top.

Against flat timing with both levels' netlists and parasitics, every
functional pin must lie within 0.05 ns, view less flat, for input setup
and hold and output setup and hold at all three corners.

7. Power grid
=============

7.1 Budget
----------

The power at the peak workload was measured by the sign-off runs at the
typical corner, on the final netlist with its parasitics and the activity of
the testbench's ``workload`` run, the repeated reads included (figure
``power_mw`` of the release run, run 21). It replaces the planned estimate
of 180 mW. The top's run counts each partition at the figure of the
partition's own run, so the top's own logic and macros take the difference.
The currents are given in the following table for the 1.2 V supply, at the
workload and at 1.25 times it.

=============================  ==========  ==============  ==============
Consumer                       Power       Current a rail  At 1.25 times
=============================  ==========  ==============  ==============
One partition                  40.64 mW    33.9 mA         42.3 mA
Four partitions                162.54 mW   135.5 mA        169.3 mA
Top logic and top macros       36.30 mW    30.3 mA         37.8 mA
Block                          198.84 mW   165.7 mA        207.1 mA
=============================  ==========  ==============  ==============

The static drop at 1.25 times the workload must stay within 24 mV (2%) on
each rail. Because the drops of the levels add, the limit is shared out at
the workload power as 1.2% (14.4 mV) for the top and 0.4% (4.8 mV) for the
partition, which sum to 2.0% at 1.25 times. Current density is held under
70% of the DCCURRENTDENSITY of the kit's technology LEF in every strap,
rail and via at 1.25 times the workload. The measured drop and current
density are given in the following table. The drop at 1.25 times and the
current density come from the current-density check on each sign-off run's
currents (``make part-current-density`` and ``make top-current-density``).

==========  ==================  ============  ==================  ====================
Level       Drop, workload      Share         Drop, 1.25 times    Current density,
                                                                  1.25 times
==========  ==================  ============  ==================  ====================
Top         6.06 mV (VSS),      14.4 mV       7.58 mV (VSS),      at most 52.3% of the
            6.20 mV (VDD)                     7.74 mV (VDD)       70% limit, Metal1
                                                                  rail (run 21)
Partition   0.30 mV (VSS),      4.8 mV        0.38 mV (VSS),      at most 22.3% of the
            0.31 mV (VDD)                     0.39 mV (VDD)       70% limit, Metal1
                                                                  rail (run 21)
Sum         6.51 mV (VDD)       19.2 mV       8.13 mV (VDD)       \-
==========  ==================  ============  ==================  ====================

The drops of both levels together use 34% of the 24 mV at 1.25 times the
workload. The grids of sections 7.2 and 7.3 were sized on the planned
180 mW and are not changed for the measured figure, which the sign-off
limits and both current-density checks meet.

7.2 Partition grid
------------------

The partition grid is listed in the following table.

==============  ======================  =====================================
Layer           Straps                  Purpose
==============  ======================  =====================================
Metal1          0.44 um rails           Standard-cell rows
Metal5          4 um at a 20 um pitch   Over the macro rows only, crossing the
                                        macros' Metal4 supply pins
TopMetal1       10 um at a 60 um pitch  Vertical over the whole partition,
                                        the partition's supply pins
==============  ======================  =====================================

The logic band has no Metal5 straps, so Metal5 stays free for signals there.
The partition's own analysis is fed at the points where the top's TopMetal2
straps cross its TopMetal1 pins.

7.3 Top grid
------------

The top's TopMetal2 straps run east-west over the whole die, 20 um wide at a
60 um pitch (67% of the layer), and cross the partitions' TopMetal1 pins.
TopMetal1 straps run north-south in the strip, the spine and the die
margins. A partition is fed only where TopMetal2 crosses its pins, so the
current of all four partitions runs north-south in TopMetal1 outside them,
mostly in the spine. The straps were sized for 139 mA a rail, the
partitions' share of the planned 150 mA. The four partitions draw 135.5 mA
a rail at the measured workload (section 7.1).

The spine's 2,514 um from the south edge to the strip carry a load spread
along them and are fed from both ends, so the drop at mid-height is
139 mA x 0.021 ohm/sq x 2,514 um / (8 W) = 917/W mV for W um of TopMetal1 a
rail. Three straps of 30 um a rail (W = 90 um) give 10.2 mV, about 12.2 mV
with the drop at the ends, and fill 64% of the spine, below the layer's
density limit. The 18 um gaps between them are left for signals. Each 20 um
die margin holds one 7 um strap of each rail. The grid-only estimate
(``scripts/ir_estimate.py``, at the floorplan) reads 11.9 mV on VDD and
12.4 mV on VSS at 150 mA a rail, and at most 22% of the density limit at
190 mA. These figures rest on the estimated power and leave out the
partitions' own straps, so they are estimates.

Supply enters only at five VDD and five VSS taps on TopMetal2, 30 um wide,
which are the top's only supply pins. The taps are placed as in the
following table, on the outermost TopMetal2 strap of their rail.

=========  ===========  ====================================================
Edge       Taps a rail  Positions
=========  ===========  ====================================================
North      3            Above the spine and above the middle of each north
                        partition
South      2            Either side of the spine's foot
=========  ===========  ====================================================

8. Test
=======

Every functional flip-flop is on a scan chain, and every chain stays within
one clock domain. The spare flip-flops of section 5.6 are off the chains. Each partition has eight chains, which the top brings out to its own
scan ports (chains 0 to 31). The top adds eight chains for its ``clk`` domain
(chains 32 to 39) and one for its ``ring_clk`` domain (chain 40). A pattern's
shift time is set by the longest chain, so the top's ``clk`` chains are kept
within 10% of a partition chain. The chain lengths are given in the following
table, from the scan flush of the final netlists of run 55 (partition) and
run 53 (top).

==================  ======  ===========  ======================
Chains              Clock   Flip-flops   Flip-flops a chain
==================  ======  ===========  ======================
0 to 31             clk     11,932       372 to 373
32 to 39            clk     3,116        386 to 390
40                  ring    103          103
==================  ======  ===========  ======================

Scan flip-flops are inserted and stitched by the flow, and no chain ends on a
synchronizer's first stage. Clock gates are the kit's ``sg13g2_slgcp_1``,
behind the ``cg_cell`` wrapper, with ``scan_en`` on the gate's test enable.

Memory BIST covers all 18 macros through their BIST ports. It is started by a
ring write, runs at the core clock, and reports done, busy, aborted and one
pass/fail flag for each macro in the ring registers.

9. Verification
===============

The bit-exact model of the partition datapath (``model/bdm_model.py``) and the
model of the decoder stream (``model/top_model.py``) produce the expected
output of every test burst. ``model/gen_cases.py`` writes the testbench's
vectors into ``tests/cases``.

The self-checking top-level testbench (``tb/bdm_tb.sv``) compares every word
on the decoder link with the expected stream, and checks credits, descriptor
races, resets and BIST at the ports. Its runs are listed in the following
table. The partition is tested where it stands, inside the top.

===================  ==========================================================
Run                  Content
===================  ==========================================================
``workload``         Peak workload, four partitions at SF 16, full-length
                     bursts, input at one word a cycle; prints the figure
                     ``sustained_mchip_s``
``sf``               Every spreading factor, several lengths, and pilot
                     amplitudes of 63, 64 and 65 at SF 16 and SF 256
``backpressure``     Decoder stalls of over 3,000 cycles and random toggling
``lags``             Long and short bursts in turn from reset, so that a short
                     burst finishes before an earlier long one, then code
                     phases at every lag, window edges included
``phase``            Carrier phases of 0, 90, 180 and 270 degrees and random
                     phases, with residual frequency offsets, then phase seeds
                     one or two units from a lookup address step, at every lag
                     past the prompt in every partition
``core_reset``       Core reset in mid-burst on both links, access in the first
                     cycle after release, descriptor writes just before reset
``ring``             Ring registers, ring writes and a ring reset in mid-burst,
                     each reset alone after two writes, REVISION in every
                     phase of the run
``desc_race``        Descriptor writes in each cycle around a ``ch_start``
``bist``             BIST from idle, all 18 results read over the ring
``bist_abort``       BIST aborted by a core reset, REVISION after the abort
``bist_traffic``     BIST started in mid-traffic with a frame in progress
``unsupported``      Spreading-factor codes 5 to 7 and lengths off the
                     supported range, from one word up to 4,092 chips, sent
                     back to back, each followed by supported bursts on the
                     same partition, then starts on the edge after a burst of
                     one and of two words, on a tag written at that burst's
                     edges, and one-word bursts on consecutive edges while
                     the descriptor port writes a queue
===================  ==========================================================

In the ``unsupported`` run, a burst whose descriptor is outside the supported
range may send a frame of up to one slot (64 words) or none, and the bench
skips a frame that carries its tag. Every later burst must arrive exact and in
order, and the channelizer must hold all eight credits again at the end.

The run then starts an unsupported one-word burst on tag c0 at edge *P*, with
all banks free and a write to tag c1 accepted at *P*, and the burst on c1 at
*S* = *P* + 1. That burst must use the written descriptor of 768 chips at
SF 32, not the 2,048 chips at SF 16 that c1 held before. An unsupported
two-word burst on c8 follows in the same way, with writes to c9 and ca
accepted at *P* and *P* + 1 and the burst on ca at *S* = *P* + 2, which must
use 2,048 chips in place of 1,280. The bench checks that each start and each
write falls on the stated edge. The four supported bursts after each start
reach every partition once, and the third after the burst on ca uses the
write to c9.

Last, the run starts eight one-word bursts on consecutive edges *S* to *S* +
7, two on each partition, while ``desc_valid`` stays high over a queue of
five writes from *S* - 1. The bench checks that the writes are accepted at
*S* - 1, *S*, *S* + 1, *S* + 10 and *S* + 11, so the writes at *S* and *S* +
1 meet the table reads of two consecutive starts. Five supported bursts then
use the written tags and are checked bit-exact. Each of these tags held
another descriptor of the same shape before the queue, so a lost write shows
as a wrong frame. With a single holding register in the descriptor table,
the write accepted at *S* + 1 is lost, and the run fails at the header of the
later burst on that tag, which carries the status of the tag's previous
descriptor.

The acquisition marker is tested by six bursts of the ``sf`` run whose pilot
amplitude is exactly 63, 64 and 65, at SF 16 and at SF 256, found by
bisection on the signal amplitude. The two below the threshold sit at lag 0,
so every bit of the lag field turns. REVISION is read in the ``ring`` run
after both resets are released, after a write of 0xFE to it, in a read frame
started in the first ring cycle after an idle ring reset ends (edge *Q* +
1), in mid-traffic, after a ring reset in mid-traffic and after a core
reset, and in the ``bist_abort`` run after the abort. On RTL without the
marker and the register, the ``sf``, ``ring``, ``desc_race`` and
``bist_abort`` runs fail, each at its first changed word or read.

The project's own checks cover what the sign-off command does not measure.
They are listed in the following table.

=========================  ===================================================
Check                      Content
=========================  ===================================================
Carrier-loop latency       Cycles from the read register's capture of a
                           symbol's last sample to the first sample derotated
                           with its correction, at all 8 word positions, SF 16
                           and SF 256 (``tests/loop_latency``)
Soft-output stall          The partition alone, bursts of 2,048, 768 and 768
                           chips at each SF, ``so_ready`` low for 110 x SF/16
                           cycles from the edge after the first
                           ``bank_free``, every word and ``so_last`` against
                           the model (``tests/so_stall``)
Four-state reset           No control output unknown from the first edge in
                           reset, for each reset alone and both (Icarus,
                           ``tests/reset_x``)
Scan flush                 A walking one, the chain number and a 0011 sequence
                           through every chain of a level's netlist, chain
                           lengths adding up to the scan flops of each clock
                           (``scripts/scan_flush.py``)
Memory BIST on gates       The three BIST runs of the testbench on the final
                           netlists of both levels, all 18 macros passing, and
                           two runs that start BIST and read every macro's
                           result over the ring ports alone, one without a
                           fault and one with stuck cells in macros 0, 5, 10,
                           15, 16 and 17, of which exactly those six must read
                           fail (Verilator, ``tests/bist_gate/run.py``)
BIST mutants on RTL        Stuck-cell BIST over the ring with the March C-
                           order checked at every macro's BIST port, on the
                           RTL and on copies with partition mutants 9, 92 and
                           106 applied, each of which must be caught
                           (``tests/bist_rtl/run.py``)
BIST write hold            Twenty bursts sent to a partition during its BIST
                           run give no soft output and no ``bank_free``, and
                           a burst after the run is demodulated, on the RTL
                           and, as a failing case, on a copy without
                           ``bist_busy`` in the write hold
                           (``tests/bist_hold``)
Proofs                     Decided k-induction proofs of the bounds and of the
                           mutants that no legal input exposes, each ending in
                           ``PROOF PASS`` (``tests/formal``)
Hand-off constraints       Each level, mode and corner of the hand-off timed
                           from its own files and the kit's Liberty, against
                           the sign-off figures (``scripts/handoff_check.py``)
Timing views               The partition views against flat timing, pin by
                           pin, every pin within 0.05 ns either way at every
                           corner, and the top views against
                           gate-level timing within the margins of the
                           integration notes, section 10
                           (``scripts/view_accuracy.tcl``,
                           ``scripts/top_view_accuracy.tcl``)
Routed clock figures       Region spread against the routed aim, partition
                           clock-pin leads and memory advances against their
                           tolerances (section 6), at the slow corner on both
                           levels' routed layouts, and each level's mean
                           arrival within the window of its port-budget
                           reference at both corners
                           (``flow/common/clock_report.tcl``)
Stricter antenna deck      The kit's antenna deck made stricter at run time,
                           on both levels' final GDS, each gate above 200
                           listed by net and none above 220 (section 5.4,
                           ``scripts/antenna_strict.py``)
Boundary cells             One buffer within 60 um of each switching
                           partition pin, on a net kept from repair, with its
                           diode at an input (``scripts/check_floorplan.tcl``)
Flat timing                Setup and hold through the partition pins with both
                           levels' netlists and parasitics
                           (``scripts/flat_timing.tcl``)
Descriptor table pins      Enable, write and address pins of the table reached
                           only from registers without asynchronous reset
                           (``scripts/check_macro_drivers.py``)
Floorplan rules            Utilization, aspect, halos, pin sides, macro
                           orientations, channel widths, routing layers, scan
                           chains and supply pins (``scripts/check_floorplan.tcl``)
Grid estimate              Grid-only static drop and current density of the
                           top at the floorplan (``scripts/ir_estimate.py``)
=========================  ===================================================

Each was seen to fail once on a deliberately broken input.

9.1 Coverage exclusions and unreachable branches
------------------------------------------------

The datapath widths rest on two bounds. Every derotated sample of a valid
pair lies within -180 to 180, because the samples lie within -128 to 127 and
every cosine and sine pair of the NCO table has \|cos\| + \|sin\| <= 180. A
symbol sum at spreading factor SF holds 2 SF samples, so a normalized sum
(the symbol sum shifted right by log2 SF + 1) also lies within -180 to 180.
This is more than the saturation at +-127, so the clips of the normalizer
and of the demapper are reachable and are not excluded.

Both bounds are proved by k-induction (SymbiYosys with Yices) on the RTL from
the pass scheduler onwards, with the samples, the NCO controls and the bank
contents left free and only the burst lengths held to the range of the
interface. A surviving mutant that no legal input exposes is proved so by
k-induction (Yosys's SAT solver) on a miter of the RTL and a copy with the
mutant applied, both from the same state, with every input free that the
cut-out does not constrain. Each proof prints ``PROOF PASS`` and its topic
only on a decided pass, and fails on a wrong bound or a wrong property
(``--wrong``). ``make proofs`` runs them all. They are listed in the
following table.

==================================  ==========================================
Proof                               Content
==================================  ==========================================
``tests/formal/derot_range``        Scheduler, NCO and derotator: every
                                    derotated sample of a valid pair within
                                    -180 to 180
``tests/formal/corr_range``         Scheduler and correlator, derotated
                                    samples within -180 to 180: even-lag
                                    accumulators within 360 times the pairs
                                    already summed in their symbol, and every
                                    acquisition dump of the even lags, I and
                                    Q, normalized within -180 to 180
``tests/formal/wr_valid_reset``     Top mutant 13: the write controller's
                                    ``valid_q`` needs no reset
``tests/formal/rd_tag_valid``       Top mutant 32: ``tag_lo_valid`` needs no
                                    reload at the first pair, for burst
                                    lengths of 768 to 2,048 chips
``tests/formal/rd_issue_switch``    Top mutant 106: ``issue_switch`` may load
                                    during a clear
``tests/formal/rd_switch_ahead``    Top mutant 108: ``switch_ahead`` may load
                                    in every cycle
``tests/formal/rd_read_hi``         Partition mutant 30: the read enable of
                                    bank 1's upper macro may stay on outside
                                    a clear, with the macro read data free
``tests/formal/freq_seed_capture``  Top mutants 94 and 110: ``sf`` and
                                    ``nominal`` are read only in cycles where
                                    the inverted capture enable holds the same
                                    values, for the interface's burst lengths
``tests/formal/rd_room``            Scheduler, burst lengths of the
                                    interface: the sample room of a pass is 2
                                    or more while the pass runs and never
                                    below -64, so the pass limit below the
                                    pair is unreachable
``tests/formal/ch_rx_pick``         Top mutant 17: the second candidate of
                                    the partition pick changes no output of
                                    ``ch_rx``, under the assumptions on its
                                    bank, drain and BIST inputs given with
                                    the mutant below
==================================  ==========================================

Branches that no run reaches are given in the following table with their
reasons. Where the reason is a parameter or a constant, the branch is left
out of the coverage figure of both levels by an exclusion in the sign-off
configuration. The others stay in the figure.

=====================  ==================  ===================================================
Place                  Item                Reason
=====================  ==================  ===================================================
``corr_array``,        True arm of the     With N_LAGS = 6 the upper half of the 16-entry
lines 640 and 641      level-3 lag         compare tree holds lags 8 to 15, whose energies are
                       compare             constant zero, so ``level3_value[1]`` never exceeds
                                           ``level3_value[0]``. Excluded.
``freq_seed``,         Default arm of the  Seven of the eight state codes are used, and the
line 256               state machine       register is loaded only with those. Excluded.
``mbist``, line 166    Default arm of the  Six of the eight state codes are used. Excluded.
                       state machine
``mbist_top``,         Default arm of the  Eleven of the sixteen state codes are used.
line 167               run state machine   Excluded.
``freq_seed``,         A phase job start   The pilot products are ready within ``N_LAGS`` + 3
line 228               while waiting for   edges of the last pilot sums, and the phase job
                       the products        ends 21 edges after them, so the frequency job
                                           never waits for them for ``N_LAGS`` up to 16. Not
                                           excluded, because an exclusion by this line's text
                                           would also drop the reached lines 136 and 223.
``rd_sched``,          Pass limit below    ``room`` is the pass limit less twice the pair and
line 322               the pair            stays at 2 or more for every burst length of the
                                           interface. It falls below -64 only for a length
                                           of zero. Proved by ``rd_room``.
``mbist``, line 206;   Compare mismatch    Only a faulty memory cell makes the BIST compare
``mbist_top``, lines                       fail, and the testbench's memories hold none. The
346 and 349                                stuck-cell run of the BIST check on gates reaches
                                           all three, in macros 0, 5, 10 and 15 and in the
                                           descriptor table and soft-output buffer.
=====================  ==================  ===================================================

Surviving mutants are answered by a test, a proof or a reason, as given in
the following table. The sign-off command draws the same mutants as long as
the RTL text is unchanged. The guards for unsupported descriptors of release
1.4 changed the text, and the table gives the numbers of the present draw.

========  ===========================  ===================================================
Mutant    Change                       Answer
========  ===========================  ===================================================
top 2     ``corr_array`` line 77, bit  Differs only for a normalized sum of 256 to 383,
          8 of the shifted sum stuck   and the even-lag pilot sums that feed
          at 0 in the saturation       ``hat_even_q`` stay within -180 to 180 (proved by
          compare                      ``corr_range`` on the bound of ``derot_range``).
top 13    ``wr_ctrl`` line 62,         Proved to change no output (``wr_valid_reset``).
          ``valid_q`` never reset
top 32    ``rd_sched`` line 360,       Proved to change no output for the interface's
          first-pair reload of         burst lengths (``rd_tag_valid``), which
          ``tag_lo_valid``             ``wr_ctrl`` gives the scheduler for every
                                       descriptor (section 3.2).
top 106   ``rd_sched`` line 398,       Proved to change no output (``rd_issue_switch``).
          clear left out of the
          issue switch
top 108   ``rd_sched`` line 183,       Proved to change no output (``rd_switch_ahead``).
          switch point reloaded in
          every cycle
top 17    ``ch_rx`` line 114, bit 0    The mutation sits in the second candidate only.
          of the second candidate in   Proved to change no output of ``ch_rx``
          the partition pick           (``ch_rx_pick``). Credits come back one at a time
                                       in the order the bursts started, and those owed
                                       after a reset or a BIST run come back in slot
                                       order while the first burst still holds the
                                       port, so the next partition has a free bank
                                       whenever any has one. The proof assumes the BIST
                                       sequence of ``mbist_top``, banks freed in fill
                                       order by ``wr_ctrl`` and drained in arrival order
                                       by ``dec_tx``, as their RTL gives them, and that a
                                       partition frees a bank before the last soft
                                       output of its burst leaves, which is not proved.
                                       It also assumes the supported lengths and the
                                       channelizer's start rule, so bursts of
                                       unsupported length are not covered. The same
                                       proof passes with the mutation in the third or
                                       fourth candidate.
top 94,   ``freq_seed`` line 85,       Proved to change no output
110       capture enable inverted      (``freq_seed_capture``): every reader of ``sf``
                                       and ``nominal`` sees the same values in both
                                       copies.
part 30   ``rd_sched`` line 398, read  Proved to change no output (``rd_read_hi``): the
          enable of the upper macro    extra reads of bank 1's upper macro reach the chip
          held outside a clear         registers only in cycles without a valid chip.
part 93   ``wr_ctrl`` line 98,         The top closes the sample port before a partition's
          ``bist_busy`` left out of    BIST starts, so the bench cannot send a word
          the write hold               during BIST. The partition alone must ignore such
                                       words, and the BIST write hold test fails with
                                       the mutant (``make bist-hold``).
part 9,   ``mbist`` line 139, the      Seen only at the macros' BIST ports. The BIST
92        march's last access          check on RTL catches both with a stuck cell and by
                                       the March C- order (``make bist-rtl``).
part      ``mbist`` line 139, read     A read enable on a write returns the word being
106       enable on write accesses     written in the kit's macro model, which compares
                                       equal, so no cell fault shows it. The March C-
                                       order check of the BIST check on RTL catches it
                                       (``make bist-rtl``).
========  ===========================  ===================================================

10. Release history
===================

Release 1.3 added the acquisition marker of section 3.3 and the REVISION
register to release 1.2 as a metal-only change. Its gates were built from
the spare cells of section 5.6 on release 1.2's routed layouts, with no cell
added, removed, moved or resized, so every base layer kept release 1.2's
masks. In release 1.2 every burst reports its chosen lag, and ring address
0x06 is unused and reads zero. The gates, spares and nets of the change are
given in the run record of release 1.3. Release 1.4 is built from RTL that
holds both functions.
