=========================
Bowral-BDM design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added four cases (R16 to R19), and R20 records a change made during the
design. The top's designed clock trunk and its eight ``clk`` scan chains were
reviewed in the same way after RTL freeze (R21 to R26). Each finding below gives the failing case, its severity, the fix taken
into the design or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

1. Findings
===========

The findings are listed in the following table.

=====  ==================================================  ========  ========================================================  ============================
ID     Failing case                                        Severity  Fix                                                       Covered by
=====  ==================================================  ========  ========================================================  ============================
R1     At SF 16 the word holding a symbol's last chip was  Serious   The word holding each symbol's last sample is read a      Carrier-loop latency test,
       captured up to four cycles before that chip was               second time and captured the cycle before that chip is    at every position of the
       unpacked, so the carrier loop took 10 to 13 cycles            unpacked. The correction enters the lookup address, and   last sample in its word, SF
       against 9.                                                    the count ends at the derotator output register.          16 and SF 256
R2     With ``dec_ready`` low for about 3,100 cycles, or   Serious   A credit is returned only when the bank is released and   ``backpressure``, ``mixed``
       a short burst finishing behind a long one, a freed            its slot has left on the decoder link.
       bank's next burst overwrote LLRs still waiting in
       the slot.
R3     A 2,048-chip burst at the latest code phase read    Serious   The channelizer cuts each burst at or after its first     ``lags``
       past the end of its bank and despread the last                chip, so the first stored sample lies 0 to ``N_LAGS``/2
       symbol partly from the preamble.                              chips after it and only the first pilot can be partial.
R4     A BIST run started over the ring in mid-traffic     Serious   A BIST request closes the ports, completes the decoder    ``bist``, ``bist_traffic``,
       lost bursts and left the descriptor table holding             frame in progress, drops the bursts in flight, switches   ``bist_abort``
       the March background.                                         ``A_BIST_EN`` only with both macro ports idle, and a
                                                                     core reset aborts the run.
R5     A channelizer holding three credits ends with       Serious   ``rst_n`` is shared with the channelizer's and decoder's  ``core_reset``
       eleven when only this block is reset, and a                   interface logic, eight credits return at stated edges,
       half-sent frame leaves the decoder without                    and words after no accepted ``ch_start`` are discarded.
       ``dec_last``.
R6     A descriptor write accepted just before a core      Serious   The write path into the table has no reset, so an         ``core_reset`` (writes 0, 1
       reset was dropped, and later bursts used a stale              accepted write completes.                                 and 2 cycles before reset)
       descriptor.
R7     A ring reset changed the static settings bus to     Serious   One settings bus crosses with a handshake, and each       ``ring``, crossing check of
       the core in mid-burst, so a 4-bit gain could be               partition takes its settings at a burst's first word.     sign-off
       seen as any value for a cycle.
R8     The demodulation pass started before its lag and    Minor     The first pilot symbol of the demodulation pass drives    ``sf``, ``lags``
       frequency seed existed.                                       no loop, and the alignment and seeds apply from its
                                                                     second.
R9     With the best lag at the window's edge, the DLL     Minor     The alignment is shifted so that the chosen lag becomes   ``lags``
       had no early or late arm.                                     the centre of the array.
R10    A combinational ``desc_ready`` response to          Minor     The burst-start read wins, a colliding write waits one    ``desc_race``
       ``ch_start`` would need 8.7 ns in an 8.333 ns                 cycle, and the interface states which descriptor a burst
       cycle.                                                        sees for a write in each cycle around ``ch_start``.
R11    The first accepted ring cycle after a ring reset    Minor     Stated in the interface and tested.                       ``ring``
       was not stated.
R12    ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``   Minor     These four are the only unregistered partition ports.     Floorplan check, sign-off
       cannot be registered at the partition's pins.                                                                           structure check
R13    The SRAM input hold is up to 1.38 ns on the         Minor     The macros' clock pins are clocked ahead of the           Sign-off timing, hold at
       address at the slow corner.                                   registers by an advance taken from the kit's hold         both corners
                                                                     tables.
R14    Utilization counted at placement reads higher       Minor     53% binds the placed, scan-inserted design and both       Floorplan check, run records
       after the clock tree and repair.                              figures are reported.
R15    Sizing by ``N_LAGS`` was read as logic added for    None      Not adopted: the lag count is the stated sizing           Cell counts in the run
       size.                                                         parameter and every lag widens the searched window.       records
R16    Nothing resolved the carrier phase, so a burst      Serious   Acquisition also derives the chosen lag's pilot phase,    ``phase``
       locked at 90, 180 or 270 degrees demodulated with             the NCO phase is loaded with the frequency so that the
       wrong LLR signs.                                              second pilot lands on 1+j, and the Costas loop uses the
                                                                     known pilot until the preamble ends.
R17    A BIST run returned eight credits to a channelizer  Serious   After BIST the block returns only the credits spent or    ``bist_traffic``
       that still held eight, and cut off a decoder frame            held at the request and those of bursts started during
       in progress.                                                  the run, and completes the frame in progress first.
R18    A toggle-qualified settings bus missed the update   Serious   A request and acknowledge handshake restarts on both      ``ring`` (ring reset and
       after a reset of one domain following an even                 sides after either reset and sends all settings and       core reset alone after two
       number of writes.                                             status again.                                             writes)
R19    An asynchronous core reset cleared the descriptor   Serious   The table's enable, write and address pins are driven     ``core_reset``, and the
       table's read request inside the macro's hold                  only from flip-flops without asynchronous reset, and new  netlist check of the table's
       window, so the waiting write could overwrite                  reads stop on a reset synchronized to ``clk`` on          pin drivers
       another entry.                                                assertion.
R20    At SF 16 the frequency and phase seeds are ready    Minor     The switch of alignment and seeds moves to symbol max(1,  ``sf``, ``lags``, ``phase``,
       44 cycles into the demodulation pass, after the               64/SF), the fifth symbol at SF 16 and the second at SF    carrier-loop latency test
       second symbol has started, because a CORDIC of two            64 and above. The pilot symbols before it drive no loop
       steps a cycle misses 120 MHz at the slow corner.              and carry zero LLRs. Throughput is unchanged.
R21    Top clock trunk, first version: the south pair's    Serious   A pair leg is rebuilt with a repeater at most every 900   Run 18 (tree log, sign-off
       leg was tuned by moving its input up the trunk                um each time its tap moves, and a leaf buffer stands      clock checks, flat timing)
       while its one buffer stayed at the pins, a 2 mm               beside each pin.
       wire at 1.18 ns of slew. Its lead fell to 0.19 ns
       at the fast corner and 34 partition inputs failed
       hold before repair (``u_part2/scan_in[4]`` at
       -0.400 ns).
R22    The regions were balanced before the pair legs and  Minor     Pairs and memory branches are tapped first, the regions   Run 18 (tree log)
       memory branches loaded the trunk. One tap moved               are balanced with every tap in place, and the pairs and
       two regions by 0.10 ns against the 30 ps                      memories are brought to the new mean after.
       tolerance.
R23    The tree builder buffers the trunk's legs again,    Minor     Not adopted: with the tree builder kept off the trunk     Run 18 (port skew at every
       so legs hold 8 to 20 buffers, and the regions,                (``-clk_nets``), the centre strip's subtree came out 0.8  corner in sign-off)
       balanced at the slow corner, spread 0.16 ns at the            ns shorter than the spine's and needed more than seven
       fast corner.                                                  delay buffers. The fast spread is within the port skew
                                                                     limit and is reported at every corner.
R24    One pair buffer drove both partition pins 140 um    Minor     A leaf buffer beside each partition pin, as before the    Run 18 (tree log)
       away, at 0.175 ns of slew at the typical corner               trunk: 0.15 ns at the slow corner.
       against the 150 ps limit.
R25    The lead and the advance compare the registers'     Minor     Not adopted: the pins' early-to-late spread is about      Flat timing and sign-off
       mean of early and late arrival with the pins' late            0.075 ns, inside both tolerances, and the hold the leads  hold at both corners
       arrival.                                                      serve is checked directly.
R26    The top's ``clk`` chains were given as 367 or 368   Minor     The specification gives 364 to 368 flops, as stitched.    Floorplan check and scan
       flops, but the stitcher cuts bands of 368, so the                                                                       flush of run 18
       last chain has 364.
=====  ==================================================  ========  ========================================================  ============================

2. Checked and found sound
==========================

Throughput at 2,560 cycles for a 2,048-chip burst, the slot size (at most 53
of 64 words), the descriptor fields (50 of 64 bits), the macro count and
orientations, the port budgets, the pin counts against their edges and the IR
split between the levels were recomputed and found sound.

For the top's clock trunk and scan chains, the south-edge pin count (84 pins
against about 150 places in the strap gaps), the new ring chain index in every
file that uses it, the chain balance (within 1.4% of a partition chain), the
scan port budgets, the memory advance at the fast corner, the clock gates'
enable timing after their move (setup +1.58 ns, hold +1.25 ns) and the
on-chip variation between regions were recomputed on placement parasitics
and found sound.
