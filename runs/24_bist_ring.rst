=======================================================
Run 24: memory BIST over the ring on the final netlists
=======================================================

The requirement is that memory BIST is started and read over the register
ring and reports pass and fail for each macro, and that a BIST run on the
final netlist reports every macro. Until this run the gate-level check
(``make bist-gate``) drove BIST from the testbench, stopped at the BIST
status, and read the failing macros of its stuck-cell run at the partition
pins. Its stuck cells sat only in the partitions' 512x64 macros.

Check
=====

``tests/bist_gate`` now has a ring host, which drives the block's clocks,
resets and ring ports alone, with the frames of the interface's register
ring section: it reads the ID register, clears the status, writes the BIST
request, polls BIST_STATUS until busy and then done, and reads the three
fail registers. It also checks that every response arrives in the cycle
that the interface states. Two runs on the flat final netlists use it:

==============  ==============================================  ===================
Run             Faults                                          Expected over ring
==============  ==============================================  ===================
``bist_ring``   none                                            01 00 00 00
``bist_fault``  stuck cells in macros 0, 5, 10, 15 (one in      09 21 84 03
                each partition), 16 (descriptor table) and 17
                (soft-output buffer)
==============  ==============================================  ===================

The figures are BIST_STATUS and the fail registers 0x03 to 0x05 in hex. The
cell in macro 0 is at address 511, the march's last access. The run tables
are built macro by macro from the registers read over the ring, and each
run's summary row now follows its own table, where before a row could read
PASS beside a mismatch in its table. The three earlier runs (``bist``,
``bist_traffic``, ``bist_abort``) stay as they were.

Results
=======

On the release 1.0 netlists (run 21's build) every run passed, in 928 s on
four CPUs, of which the build took 787 s:

.. code-block:: text

   run           STATUS FAIL0  FAIL1  FAIL2  result
   bist          01     00     00     00     PASS
   bist_traffic  01     00     00     00     PASS
   bist_abort    04     --     --     --     PASS
   bist_ring     01     00     00     00     PASS
   bist_fault    09     21     84     03     PASS
   BIST_GATE PASS

Exactly the six macros with stuck cells read FAIL over the ring, and the
partition-pin flags agree. With macro 14 expected in place of 15 the check
marked both rows as mismatches and ended in ``BIST_GATE FAIL``, and with
the faults left off it printed ``BIST_STATUS reads 01; 6 macros mismatch``
and ``BIST_GATE FAIL``.

The fault run reaches the compare branches that need a faulty cell: the
partition's fail flag (``mbist`` line 206) and the descriptor table's and
soft-output buffer's compares (``mbist_top`` lines 346 and 349). Only those
branches can set the flags that read FAIL.

Mutants that need a faulty cell
===============================

Three partition mutants in the march's last access survive the sign-off
testbench, whose memories never hold a faulty cell. ``make bist-rtl``
(``tests/bist_rtl``) applies each to a copy of the RTL and runs BIST over
the ring without a fault and with a cell of macro 0 at address 511, bit 63,
stuck at 0 and at 1. It fails unless the unmutated RTL reads 01 00 00 00
without a fault and 09 01 00 00 with one (BIST_RTL PASS, 127 s).

======  =========================================  ==========  =====================================
Mutant  Change                                     Result      Reason
======  =========================================  ==========  =====================================
9       read enable match of the run state         caught      the march does no reads, so no fault
        compares against the entry state                       is seen
92      data match of the run state stuck at 0     caught      every write and expectation is 0, so
                                                   (stuck at   a cell stuck at 0 is missed
                                                   0 only)
106     read enable set on write accesses          not caught  a read enable on a write returns the
                                                               word being written, which compares
                                                               equal
======  =========================================  ==========  =====================================

The reason for 106 rests on the kit's behavioural macro model, in which a
read during a write returns the written word. A macro that returned the
old cell contents there could tell the two apart. These results are the
project's own and do not change the sign-off command's mutant figures,
which draw on the sign-off testbench alone.

Not covered
===========

The ring runs keep the testbench in reset by giving it a 1 ms clock
period, so that the ring host alone drives the block. Stuck cells were
placed one to a macro, and no coupling or address fault was modelled.
