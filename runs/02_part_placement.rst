=============================================
Run 02: partition placed on its floorplan
=============================================

The partition was taken through scan replacement, floorplan, macro and pin
placement, grid, eight scan chains and global and detailed placement on
commit 6d6b02a (``make part-place``, 4 threads, 4 min 50 s).

The floorplan script derived the outline from the synthesized area at 53%:
cells 402,802 um2 and macros 600,410 um2 give a core of
1,579.2 x 1,217.16 um (die 1,599.2 x 1,237.16 um, aspect 1.29) with a logic
band of 814.5 um between the macro rows. The placed, scan-inserted design
reads 53.73% (cells 428,928 um2 with macros 600,410 um2 over a core of
1,915,587 um2).

The floorplan check (``make part-check``) printed:

.. code-block:: text

   PASS utilization          53.73% against 53% +-1.5
   PASS aspect               1.293 against 1.5 (die 1599.20 x 1237.16 um)
   PASS halos                0 cells inside a macro halo of 10 um
   PASS scan_chains          8 of 8 chains from scan_in to scan_out in one clock domain
   PASS routing_layer        MAX_ROUTING_LAYER Metal5, 0 signal pin shapes above it
   PASS macro_orientation    4 macros
   PASS pin_sides            259 signal pins on the west edge
   PASS supply_pins          on TopMetal1

Timing at the slow corner with ideal clocks, 5% derates and 0.25 ns setup
uncertainty was met: worst setup slack +0.43 ns, no failing endpoint. The
worst path runs from ``u_rd_sched.acq_sf`` through the symbol
normalization into ``u_corr_array.energy``. Hold (-0.38 ns) is not judged
before the clock tree.

The picture ``bdm_part_place.png`` shows the macro rows north and south and
the registers of each unit in colour. The correlator array (red) fills the
middle of the band, the read scheduler (yellow-green) and the write control
(teal) sit at the west pin edge and along the macro rows, and the output
packing (pink) lies at the south-west corner near its pins.
