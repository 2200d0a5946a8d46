=====================================
Run 09: scan flush of the placed top
=====================================

The scan flush (``make scan-flush-top``) was run on the placed top of run 08
with the routed partition of run 07 inside each of its four instances, as
gates, on commit 0dbc3be. It wrote both netlists from their databases and
shifted a walking one, the chain number and a 0011 sequence through all 37
chains with the kit's cell models, one clock at a time, from three start-up
states. It took 4 min 23 s.

.. code-block:: text

   chains clock      flops shifted  result
   0-31   clk        11808  11808  PASS
   32-35  clk         2940   2940  PASS
   36     ring_clk     103    103  PASS
   SCAN_FLUSH PASS

Each partition chain holds 369 flops, each top ``clk`` chain 735 and the
``ring_clk`` chain 103, and every scan flop of each clock lies on a chain of
that clock. The script was seen to fail on a tied scan input, on swapped
scan inputs and on a scan enable tied low, each on a copy of the partition's
netlist.
