===================================================
Run 49: ``make signoff`` of the descriptor bypass
===================================================

A fresh clone of commit 2f1a0f9, with an empty ``build/``, ran
``make signoff`` from 15:33 UTC on 24 December 2026. Against run 48 it
carries one RTL change of the top and its test:

- the descriptor table returns the latest waiting write to the address of
  a read, so a burst that starts on the edge after a burst of one or two
  words uses every write accepted up to *S* - 1 (*Bowral-BDM interface*,
  section 5);
- the bench run ``unsupported`` starts a supported burst on the edge after
  a one-word and after a two-word burst, with writes accepted at the
  stated edges, and checks the edges, the frames and the credits.

On the RTL before the change the ``unsupported`` run fails at its first
case, the other eleven runs pass:

.. code-block:: text

   BENCH FAIL desc_ready high two edges after the ch_start of burst 36 on tag c2, sf code 0, 768 chips (clk edge 16254)

Partition
=========

The partition's RTL did not change, and its build repeated run 48's line
for line (fill-step log compared). Its sign-off with ``--release`` passed:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_sustained_mchip_s=384 synth_cells=32596 ... power_mw=40.522 period_ns=8.333 setup_slack_ns=0.62469 hold_slack_ns=0.064779
   SIGNOFF PASS bdm_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its current density, scan flush and the full DRC deck passed as well.

Top
===

The top's global route step stopped, and the run was stopped with it:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:clknet_0_clk_spine_north_regs net:delaynet_33_clk net:delaynet_37_clk
       comment: capacity:8 usage:9 overflow:1
       bbox = (1778.4000, 2030.4000) - (1785.6000, 2037.6000) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The step's own route had no overflow. The region balance that follows it
on global routes adds delay buffers in front of the region drivers and
routes each change incrementally, and the incremental router moves only
the nets that changed, so it could not clear the one gcell that the new
buffers filled. After synthesis the bypass holds 53 registers (50 data
bits, the 14 upper bits having no load, two hit flags and a valid flag)
and a 50-bit multiplexer beside the table. The top's synthesized netlist
grew from 9,848 to 10,107 cells (2.6%, beyond the record check's 2%), and
its placement moved with it: the clock legs carry 900, 415, 438, 349 and 249 sinks
(spine north, spine south, strip west, strip east, strip centre) against
1,007, 279, 382, 361 and 219 in run 48.

Fix (0beaadf): the balance's incremental routes allow congestion, ask the
router whether the result is congested, and if it is, route every net
again with the step's own arguments, which stops the step if overflow
remains, and run the step's antenna repair again. On this tree, from its
tree-step database (10 threads), the overflow returned at the end of the
region balance, one full route cleared it (total overflow 0), and the step
ended with setup +0.11 ns and hold +0.05 ns on global routes.

The same trial shows the cost of the new placement on the clock. The
strip-centre region arrives 0.134 ns later than in run 48 before the
balance (3.401 ns against 3.267 ns), and the balance holds the register
mean near the designed 3.10 ns, so it cannot raise the other regions to
it:

.. code-block:: text

   Clock on global routes, after the balance: register latency 3.140 ns (slow)
     region  spine_north                          mean 3.333 ns
     region  strip_west                           mean 3.272 ns
     region  strip_centre                         mean 3.393 ns
     region  strip_east                           mean 3.275 ns
     region  spine_south                          mean 3.225 ns

A spread of 0.168 ns against the routed aim of 60 ps is expected to fail
the clock report of the next clean build unless the closure ECO's balance
on extracted parasitics recovers it. Run 50 is that build.

Not run: the top's layout, sign-off and every check that needs it.
