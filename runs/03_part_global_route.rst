===================================================
Run 03: partition global route with a stock tree
===================================================

To judge routability before writing the back-end scripts, the placed
partition of run 02 was taken through a stock clock tree (cluster size 8,
buffer distance 100 um, no macro clock advance) and global route, 8
threads, in a scratch build.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          343512        100454           29.24%             0 /  0 /  0
   Metal3          403854        120248           29.78%             0 /  0 /  0
   Metal4          348351         11497            3.30%             0 /  0 /  0
   Metal5          397232         14147            3.56%             0 /  0 /  0
   Total          1492949        246346           16.50%             0 /  0 /  0

Global route has no overflow, so the floorplan and the 53% outline are
routable on Metal2 to Metal5. Timing at the slow corner with the tree built
and global-route parasitics read as follows.

==================  ==========  ==========
Figure              Placement   Global route
==================  ==========  ==========
Setup WNS           +0.43 ns    -0.56 ns
Setup TNS           0           -11.9 ns
Failing endpoints   0           62
Hold WNS            n/a         -0.13 ns
==================  ==========  ==========

The failing endpoints were grouped by unit: the correlator array's energy
registers (24, worst -0.56 ns), the read scheduler's word tags and read
enables (23, -0.29 ns), the frequency seed's CORDIC (5), the DLL
discriminator (3) and the Costas frequency integral (3). The energy path
carries the spreading-factor code through a barrel shift, saturation,
magnitude and a two-term add in one cycle, so it is cut by a register in the
RTL. The others are shortened in the RTL as well, without adding a stage to
the carrier loop. Detailed routing was not started.
