=============================================
Run 44: run 43's faults mended on its layouts
=============================================

Run 44 tried the fixes of run 43's three misses on run 43's own databases
before the next ``make signoff``: the partition from its tree step
(global route, routing, fill step, final report) on 7 threads, and the top
from its synthesis netlist through the closure ECO on 8, against run 43's
partition, on 23 December 2026. Every figure here is a trial's, timed on
the flow's own corner parasitics (nominal extraction scaled by 1.12 and
0.88), and is not a sign-off figure.

Top: doubled coupling
=====================

Run 43's top failed the doubled-coupling setup check by -1.904 ns on
``u_dec_tx.read_end[1]``. Its path crosses the top through three weak
drivers of long wires: an ``a21oi_2`` on 235 fF at 1.11 ns of slew, a
``buf_1`` on 119 fF and an ``a22oi_1`` on 104 fF at 1.37 ns, at nominal
coupling. Doubled coupling took those slews to 1.7 to 2.3 ns. On run 43's
top 328 drivers were above 1.0 ns of slew at nominal coupling and 613
above 0.8 ns. The top's flow constraints had no slew limit of their own,
only the kit's 2.5 ns, so the flow's repair left all of them.

The top's flow constraints now set ``set_max_transition 0.8``. The trial
from synthesis gave:

.. code-block:: text

   placement repair (3_4)     714 slew violations, 2425 buffers in 785 nets   (run 43: 201, 1831 in 477)
   global route setup         +0.153 ns                                       (run 43: +0.092 ns)
   ECO: before                slow setup +0.195 ns, fast hold +0.027 ns       (run 43: -0.433 ns, -0.016 ns)
   ECO: coupling x2 before    -0.454 ns                                       (run 43: -2.278 ns)
   ECO: coupling x2 after     +0.086 ns                                       (run 43: -1.117 ns)

The first ECO trial's final layout, checked by the project's coupling
check on the flow's parasitics:

.. code-block:: text

   COUPLING_RESULT bdm_top  func  slow x1   setup    0.5030  u_ch_rx.word_data[120]$_DFF_P_/D
   COUPLING_RESULT bdm_top  func  slow x2   setup    0.4240  u_dec_tx.skid[1][22]$_DFFE_PP_/D
   COUPLING_RESULT bdm_top  func  fast x0   hold    -0.0451  dec_data[14]

Setup at twice the coupling went from -1.904 to +0.424 ns, and nominal
setup from +0.272 to +0.503 ns. Output hold without coupling stayed short:
the ECO repaired it only where it read below zero (run 43), then to a
margin of 0.04 ns, which read -0.045 ns after rerouting with no hold cell
on the failing output's path; the loss is in the clock of the launching
register at the fast corner after the ECO's region balance, which the
ECO's estimate does not see. The margin is now 0.10 ns
(``BDM_ECO_COUPLING_HOLD_MARGIN``), with the doubled coupling loaded at
the slow corner during that repair so that the delay cells do not take the
setup just won; the repair reached +0.071 ns in the ECO's estimate.

Top: memory branch after routing
================================

In the first ECO trial the descriptor table's clock came out of routing
0.11 ns later than global route had put it (advance 0.789 ns against
0.90 +-0.06 ns) with no delay buffer in front of its trunk to take out, and
the ECO did not tap branches again. The ECO now brings memories to their
target as global route does (``bdm_branch_retarget``): where the delay
buffers cannot reach the target, the branch is tapped again no later than
its target and given delay buffers of its own. The second trial stopped in
legalization (DPL-0033): the retapped trunk buffer had moved onto its new
tap's buffer but was held in place with the unchanged cells. A cell that a
balance moves is now legalized with the new ones, in the ECO and in the
partition's fill step.

Partition: bank advances
========================

Run 43's banks came out of routing at 0.831 and 0.976 ns of advance
against 0.90 +-0.06 ns. Global route had left them 0.04 and 0.06 ns off
by taps alone, and routing moved them by 0.014 to 0.028 ns more.

1. Delay buffers on global routes. The partition's branches now get delay
   buffers in front of their trunks as the top's do (the procs moved from
   the top's trunk script to the common branch script), to within
   0.02 ns. Global route gave 0.851, 0.886, 0.914 and 0.918 ns: a delay
   buffer is a step of about 0.1 ns, so the first bank stayed 0.05 ns off
   on whichever side.
2. A search over taps and delay buffers together on global routes was
   tried once and dropped: the many incremental routes left the register
   mean at 1.839 ns on global-route estimates where a fresh global route
   of the same database read 2.01 ns, so the banks were aimed at a wrong
   mean.
3. Balance on the extracted wires in the fill step. Each bank more than
   0.02 ns off on the extracted wires is brought back by its branch's
   delay buffers and, for finer steps, by the sizes of its leaf and trunk
   buffers (a trunk of lower drive gives its long wire more delay), with
   and without the delay buffer next to the trunk. Changes are measured
   on placement estimates and added to the extracted figure.

.. code-block:: text

   COUPLING_ECO: clock u_bank0_hi.u_macro/A_CLK         advance 0.862 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank1_lo.u_macro/A_CLK         advance 0.949 ns on the extracted wires (target 0.90)
   Clock clk_macro_u_bank0_hi_u_macro leaf sg13g2_buf_16, trunk sg13g2_buf_8, 1.212 ns, target 1.211 ns
   Clock clk_macro_u_bank1_lo_u_macro leaf sg13g2_buf_4, trunk sg13g2_buf_8, 1.005 ns, target 1.012 ns
   COUPLING_ECO: round 2
   COUPLING_ECO: clock u_bank0_hi.u_macro/A_CLK         advance 0.880 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank0_lo.u_macro/A_CLK         advance 0.888 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank1_hi.u_macro/A_CLK         advance 0.902 ns on the extracted wires (target 0.90)
   COUPLING_ECO: clock u_bank1_lo.u_macro/A_CLK         advance 0.890 ns on the extracted wires (target 0.90)
   COUPLING_ECO: x2 before        slow  setup   0.069 ns
   COUPLING_ECO: x0 before        fast  hold    0.067 ns
   COUPLING_ECO: met with coupling x2 and x0 in round 2, layout left as it is

The partition's final report then read setup +0.638 ns and hold
+0.059 ns (run 43's sign-off: +0.623 and +0.067 ns).

Not tried
=========

The third ECO trial, with both changes, routed clean, and its final
report read setup +0.339 ns and hold +0.087 ns at the fast corner. The
coupling check on the flow's parasitics:

.. code-block:: text

   ECO: clock memory u_desc_table.u_desc.u_macro/A_CLK    advance 0.908 ns after the balance (slow)
   ECO: clock memory u_so_buffer.u_sobuf.u_macro/A_CLK    advance 0.878 ns after the balance (slow)
   COUPLING_RESULT bdm_top  func  slow x1   setup    0.3395  u_ch_rx.word_data[23]$_DFF_P_/D
   COUPLING_RESULT bdm_top  func  slow x2   setup    0.2753  u_ch_rx.word_data[23]$_DFF_P_/D
   COUPLING_RESULT bdm_top  func  fast x0   hold     0.0439  scan_out[32]

Nominal setup fell from the first trial's +0.503 ns to +0.339 ns with the
new tap and the added hold cells; the path was not traced further. The
top's clock report was not run on the trials.

Not tried
=========

The top's three scan ports that read 0.042 ns optimistic on input setup
against the 0.040 ns margin were not worked on; they stay listed.
