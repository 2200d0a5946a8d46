=========================
Bowral-BDM design review
=========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added four cases (R16 to R19), and R20 records a change made during the
design. The top's designed clock trunk and its eight ``clk`` scan chains were
reviewed in the same way after RTL freeze (R21 to R26), and the written
change of release 1.2 (spare cells, views with slews and derate, the clock
balance on global routes and the coupling check) before its runs (R27 to
R42). R43 and R44 come from the coupling check on the release 1.2 layouts, and
R45 from the build of both levels with the partition views' new slews.
The written change of release 1.3 (the acquisition marker and the revision
register, made with spare cells in metal) was reviewed before its runs, and
its tests were written from the specification (R46 to R57). The written
change of release 1.4 (the fold-in of release 1.3, the partition's boundary
cells and slew tables in its views, the antenna diodes, the fixed port
budget reference and the clock balance on extracted parasitics) was
reviewed against the requirements and the specification before its runs
(R58 to R71).
Each finding below gives the failing case, its severity, the fix
taken into the design or the reason for none, and the test or run that
covers it.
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
R2     With ``dec_ready`` low for about 3,100 cycles, or   Serious   A credit is returned only when the bank is released and   ``backpressure``, ``lags``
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
R27    Coupling counted twice by read_spef                 Serious   The coupling check writes a SPEF copy with the coupling   Run 31, make coupling-check-
       -coupling_reduction_factor 2 left the partition's             values scaled and confirms on the most coupled net that   test
       slow setup at +0.659 ns, as at factor 1: this                 the timer's load equals grounded plus factor times
       timer applies the factor only as 0 or 1, so the               coupling (438.17 fF = 46.59 + 2 x 195.79 fF).
       check would have passed without testing anything.
R28    One factor on every net also slows the capture      Serious   Not adopted for the clock: the specification asks for     Runs 31 and 32, make
       clock at x2 and speeds it at x0, which credits                every coupling capacitance counted twice, and the credit  coupling-check in run 33
       setup (0.094 ns on the top's worst path) and hold,            is a tenth of the top's margin after its fix. The
       and the partition had no ECO stage in which to fix            partition gains a setup repair at doubled coupling in
       what the check finds.                                         its fill step, and the top's closure ECO the same
                                                                     repair, both sizing up the weak drivers.
R29    With spare flip-flops clocked by a tie,             Serious   The hand-off check accepts exactly the spare table's      Run 27, make handoff-check-
       check_setup lists their clock pins as unclocked,              flip-flops whose clock is on a low tie, and fails on any  test (spare_table)
       and the hand-off check, which fails on every                  other unclocked pin or on a count that differs from the
       check_setup line, would fail on 76 partition and              table.
       44 top flops while sign-off passes.
R30    The scan documents said every flip-flop is on a     Minor     Both documents count the spare flops apart, the scan      Run 27 (scan flush and
       chain, the scan flush failed on a spare flop's                flush accepts a spare flop only with every input tied,    floorplan check),
       tied clock, and a fix that clocks a spare flop                and a fix splits the nearest leaf with the cluster's      specification section 5.6
       would overload a leaf already at the fanout limit             buf_8.
       of 8.
R31    A dont_touch spare flop stops the tree builder      Minor     Flops are never kept by dont_touch; ties and              Run 27 (tree step with 76
       (ODB-0370), so keeping flops could cost a tree                combinational spares are.                                 spare flops)
       run.
R32    The written change gave the partition's spares      Minor     The specification states the measured areas, tie counts   Run 27, specification
       about 4,000 um2, while the cells' Liberty areas               and utilization with and without spares, and the shares   section 5.6
       give 7,784 um2 for 30 clusters, and its shares of             against the logic cells of the release 1.1 layouts.
       1.2% and 1.4% rested on a different cell count
       from the specification's.
R33    A distance bound still to be measured could never   Minor     Bounds of 260 um (partition) and 350 um (top), seen to    Run 27 (floorplan check,
       fail, and the channel receiver's register centroid            fail with a cluster removed; the units' registers are     305.5 um against 260 um with
       lies among its fenced west-edge input registers,              picked by name.                                           a cluster removed)
       far from the partition pick.
R34    A partition pair tuned at the slow corner alone to  Serious   Not adopted in the balance, which works at the slow       Run 30, sign-off hold in run
       1.00 ns, inside its window, comes to 0.42 to 0.46             corner: hold at the partition inputs is repaired by the   33
       ns at the fast corner, below the 0.48 ns fast                 flow and signed off at both corners, and the fast lead
       floor, since the fast-to-slow ratio of the lead is            is reported with the routed figures (0.448 ns on the
       0.42 to 0.46 and not 0.5.                                     south pair in the trial).
R35    The register mean comes from mean_clock_arrival,    Minor     Leads and advances are taken from the registers' mean     Run 30 (clock report)
       which is not derated, while the pins'                         clock arrival of the flow's constraints at every stage,
       arrival_max_rise is late-derated, so each lead and            and the records state that basis; the 0.13 ns between it
       advance was understated by 0.075 to 0.08 ns.                  and the late-only mean of run 18 is given.
R36    The global-route hook runs after the step's setup,  Serious   The balance repairs setup and hold again after its        Run 30, run 33
       hold and antenna repair, so a leg moved there                 changes, routes the changed nets incrementally and
       leaves hold unrepaired until the top ECO and its              writes the guides again; the routed figures are read on
       new nets without antenna repair at global route;              the routed layouts.
       the closure ECO's leaf and twin buffers then move
       sinks again.
R37    Shifting the views' delay tables by the derate      Serious   Only the views' setup and hold checks take the derate;    Run 29
       counts it twice, since the top's constraints                  clock-to-output stays as written, and the top view check
       derate every cell delay, the views' clock-to-                 applies the top's derates in its session.
       output included.
R38    Giving the largest slew of the four partitions as   Minor     Minimum from the smallest slew, maximum from the          Run 29, make view-accuracy
       the minimum too would make hold optimistic for the            largest. The remaining input hold error (up to 0.107 ns   in run 33
       faster partitions, and a 0.05 ns aim cannot be met            on wr_data bits 77 to 100) is stated with its cause in
       on input hold, whose error comes from the lumped              the integration notes.
       pin wire.
R39    The committed slews come from the release 1.1 top,  Minor     The view comparison of the release run is made on the     make view-accuracy in runs
       while the 1.2 top differs (spares, trunk, repair),            1.2 layouts, so any effect of stale slews shows in its    33 and 35
       so the views may rest on stale slews.                         figures. The slews were measured again on the 1.2 top
                                                                     and committed after the release (run 35).
R40    signoff run --only drc without its own --out        Minor     Each extra DRC run has its own --out and runs beside the  Run 33
       empties the release report's folder, and the kit's            sign-off runs in make signoff.
       extra rules on the 9.9 mm2 top take about an hour.
R41    The hand-off stops on a missing spare table unless  Minor     The spare table of each level is in the hand-off's file   Run 33 (make handoff)
       the table is in its file list and sums.                       list, SHA256SUMS and the integration notes' file table.
R42    A probe of the logic checks alone cannot show that  Minor     The probe covered structure, equivalence, crossings,      Runs 27 and 33
       the spares pass placement, routing, antennas, DRC             RTL, constraints and clocks; the layout checks come from
       and LVS.                                                      the full build.
R43    With the coupling doubled, a 1x NAND3 in the soft-  Serious   The closure ECO gives each driver on a path still under   Run 34 (coupling check)
       output collector drives a 650 um wire to a single             the coupling margin whose output slew exceeds 1.0 ns a
       buffer: 2.6 ns at a slew of 3.4 ns, and the top               buffer beside it, which drives the whole wire (two
       reads -0.295 ns (func, slow). repair_timing leaves            buffers on this path).
       a one-load net whose driver has no larger size as
       it is.
R44    In shift mode the tester drives rst_n from the      Serious   The closure ECO adds that check for its repair only,      Run 34 (coupling check,
       shift clock, but the flow SDC gives the reset pins            puts a delay cell ahead of each load under 0.08 ns, and   sign-off shift mode)
       no hold relation, so no step repaired the reset               restores the flow SDC's reset budgets.
       synchronizers' removal in shift mode: -0.020 ns
       without coupling (fast).
R45    Built against views with the 1.2 top's slews, the   Minor     Open. The top view comparison fails on this build and     Run 36
       top's own view reads five scan inputs 0.042 to                the commit is not released; the shift-mode setup slack    (make top-view-accuracy)
       0.053 ns optimistic for setup (slow), beyond the              is +6.68 ns, so sign-off is not at risk. scan_in[11]
       check's 0.040 ns margin.                                      feeds u_part1/scan_in[3] through two cells, so the
                                                                     error is the partition view's own on that pin; its
                                                                     cause within the view is not yet traced.
R46    The [frozen] table named Metal1 to Metal5, the      Serious   The list holds the layers that must not change:           Run 37 (frozen check of
       layers that the change routes, but the check                  TopVia1 and TopMetal1 in the partition, and both TopVia   both ECO configurations)
       holds every listed layer unchanged, so every                  and TopMetal layers at the top. ``ports`` is kept as
       rerouted net would fail it, while the TopMetal                well. The routing layers that may change are named in
       layers went unchecked.                                        the comment and the reason.
R47    The model patch reported the marker below 32 while  Serious   The model patch uses 64. With it the generator finds      ``sf`` on the patched RTL
       the RTL tested below 64: at SF 16 the bursts of               bursts at 63, 64 and 65, and the interface document
       amplitude 32 and 33 reported their lag in the                 states 64.
       model and 0xF in the RTL.
R48    ``eco/base.sha256`` was missing, so                 Serious   The checksums of both levels' final DEF and netlist are   Run 37 (``eco-base-check``
       ``eco-base-check`` and the change could not run.              recorded from the build of commit cfe68a4, whose flow     in ``make signoff``)
                                                                     inputs equal those of e746be7.
R49    Gates picked one at a time split a bit's two gates  Minor     Each bit's inverter is the spare nearest its four FIFO    Run 37 (changed paths'
       across clusters: about 0.7 mm of wire on bit 3,               loads, and its AND-OR gate the nearest one to that        slack at both corners)
       against the 0.2 mm that the specification                     inverter. The shared term is placed between the status
       assumed.                                                      registers and the FIFO.
R50    Every touched net is routed again whole, the        Minor     Taken as it is: the wires are metal, and sign-off times   Run 37 (sign-off in both
       existing loads of ``bist_busy``, ``status_valid``             both modes at both corners. A net routed on a TopMetal    modes, frozen layers,
       and ``flush_q`` included, so shift-mode hold on               layer at the top would change a frozen layer, which the   ``make eco-layers``)
       their scan inputs may move and a top net routed on            frozen check and the GDS comparison report.
       a TopMetal layer would lose that wire.
R51    Both lost bursts sat at odd lags, so lag bit 0 of   Minor     The bursts below the threshold sit at lag 0, so all four  ``sf`` on the patched RTL
       the marker never changed at gate level, and at                bits turn. Which FIFO entry takes each marked status      and netlists; equivalence
       most two of the four FIFO entries took a marked               word is not steered, and the entries' logic rests on the  check of run 37
       status word.                                                  equivalence proof.
R52    CI never ran the change scripts.                    Minor     CI runs the partition's change on its placed database     CI (``eco_dry_part``)
                                                                     (``make eco-dry-part``), which must find every register,
                                                                     pushed bit and spare.
R53    Release 1.2's synthesized partition has one         Minor     None needed if the proof closes: the register feeds one   Run 37 (equiv)
       register (``u_corr_array.prompt_q[4]``) that the              gate inside a combinational cut.
       patched synthesis removed.
R54    The noise figure is a sample maximum: 4,000         Minor     None. The threshold of 64 still clears it; the margin of  ``make threshold``
       noise-only bursts at SF 16 gave 50 at an rms of               4 on the signal side rests on the bench's signal level,
       4,000, against 48 in the specification.                       as section 3.3 of the specification states.
R55    ``eco-top`` did not require the changed             Minor     ``eco-top`` stops unless the partition's LEF, Liberty     ``make eco-top``
       partition's views, and an antenna violation on a              views and GDS are newer than its changed database. An
       changed net has no repair without a diode.                    antenna violation stops the change; a spare ``buf_2``
                                                                     splitting the net would mend it in metal.
R56    With the marker in the model, the model's own       Minor     The patched tests expect 0xF below the threshold and      CI (``model_test``)
       tests failed 14 lag checks on weak bursts.                    check the marker on a noise-only burst and a test-level
                                                                     burst (``make model-test``).
R57    The push-idle gate hung 107 um of wire on the       Serious   The change reads BIST busy from the strongest buffer on   Run 38 (coupling check,
       BIST busy flop's own net, which lies on three                 that net (``net10701``, a ``sg13g2_buf_4`` with room for  +0.070 ns at x2)
       paths short of margin with the coupling doubled:              one more load), so the flop's net is loaded as released.
       -0.289 ns at the slow corner (run 37).
R58    The partition clock-pin lead is tuned at the slow   Serious   None in the tree. The fast-corner leads are reported      Release 1.4 run (clock
       corner only. At the slow-to-fast ratio of the                 beside the slow ones, and flat timing times hold through  report, flat timing)
       trees it comes to 0.485 ns fast against the 0.48              every partition pin at the fast corner with both levels'
       ns that input hold needs, and 0.44 ns at the foot             parasitics.
       of its tolerance.
R59    The flow's multi-corner session counts the budgets  Serious   The flow's form is kept, as one session holds one delay   Release 1.4 run (hand-off
       from the register nearest the mean, while sign-off            a port, and it is at least as tight as the fixed form     check against sign-off)
       and the hand-off take the fixed reference, so the             while the mean lies within the window. Sign-off, the
       three could differ.                                           views, flat timing and the hand-off constraints all take
                                                                     the fixed form.
R60    The references are release 1.3's means. The region  Moderate  The clock report fails when a level's mean leaves the     Clock report, run 41, the
       balance raises the top's mean, and nothing says               window at any corner. The top's mean left it in run 41    next release run
       what happens when a mean leaves its window.                   (2.951 ns against 2.73 ns), so its reference became a
                                                                     designed latency of 3.10 ns that the tree step, the
                                                                     balance at global route and the closure ECO reach by
                                                                     delay buffers in front of every region driver
                                                                     (specification, sections 6 and 6.1). Shift mode uses the
                                                                     same references.
R61    A view error of 0.05 ns is allowed either way, so   Serious   None in the target. The comparison reports the worst      View accuracy, flat timing
       an optimistic view could pass a top that flat                 optimistic and pessimistic error apart, and flat timing,
       timing fails.                                                 which is judged on its own, is the final word at the
                                                                     boundary.
R62    Outputs depend on the top's load, the views had no  Moderate  The views keep clock-to-output tables over load. Each     View accuracy
       output capacitance limit, and the clock pin is                output's ``max_capacitance`` in the view is the output
       timed at a fixed slew that no rule holds the top              driver's own limit. A clock-pin slew that differs from
       to.                                                           the view's shows in the view comparison.
R63    Listing a gate between 200 and 220 under the        Moderate  None. The kit's own deck and the sign-off antenna check   Stricter antenna check
       stricter antenna deck acts as a waiver, and the               allow no gate above the rule. The stricter deck is an
       ratio's definition is not stated.                             own check, which fails above 220 and lists every gate
                                                                     between 200 and 220 by net.
R64    Spare clusters hold no diode, so a metal fix with   Moderate  None in release 1.4. The metal change checks antennas on  Open
       a long wire can break the antenna rule with no                its changed nets and stops on a violation.
       metal-only remedy.
R65    Diodes on a net already at the fanout limit of 8    Minor     None needed. The kit's fanout limit does not count        Release 1.4 run (sign-off
       could take it over the limit.                                 antenna diodes, and sign-off's fanout check leaves them   electrical)
                                                                     out as well.
R66    The routed aim of 60 ps is no limit, the new        Moderate  The clock report judges the spread against 60 ps and      Clock report
       buffers are timed with estimates until routed, and            every lead and advance against its tolerance on the
       the partition's memory advances are not rebalanced            final parasitics, and fails on a miss that is not
       after routing.                                                listed.
R67    The fold-in changes the RTL text, which redraws     Moderate  Mutants and coverage run on the new draw. Every survivor  CI (mutants, coverage,
       the mutants and moves the coverage exclusions and             gets a test or a decided proof, and the release 1.3       proofs)
       the survivors' proofs.                                        patches and configurations are retired.
R68    REVISION reads 0x01 in release 1.3 and 1.4, so      Minor     None. REVISION identifies the function, which the two     ``ring``
       software cannot tell them apart.                              releases share. The respin is told apart by its mask
                                                                     set.
R69    The threshold of 64 was chosen to save spare        Minor     None. The respin keeps release 1.3's function, so the     ``sf`` (threshold cases)
       gates, and a burst 6% weaker than the testbench's             acquisition marker and its test vectors carry over
       weakest is marked lost.                                       unchanged.
R70    The view comparison covers functional setup and     Minor     None in release 1.4. Shift-mode hold across the boundary  Flat timing
       hold only, not recovery and removal at the reset              is judged by flat timing in both modes.
       pin or shift mode.
R71    The boundary-cell rule has no distance, and the     Minor     The floorplan check finds exactly one boundary cell on    Floorplan check (CI)
       cells and diodes were not in the outline's cell               every switching pin's net, within 60 um of the pin.
       count.                                                        Utilization is measured on the placed layout, boundary
                                                                     cells included.
=====  ==================================================  ========  ========================================================  ============================

2. Checked and found sound
==========================

The gate equations of the change were compared with the patched RTL over
every combination of their inputs (flush, status valid, BIST busy, amplitude
bits 7 to 5 and the old pushed bit; all 256 command bytes with every value of
the two response flags and the old data bit), with no mismatch. The
partition's change script found every register, pushed bit and spare on the
placed database, no tie lost its last load, and no spare flip-flop is used,
so the scan chains are unchanged.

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
