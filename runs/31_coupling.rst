==========================================================
Run 31: coupling capacitance on the release 1.1 layouts
==========================================================

No step of the flow or of sign-off times crosstalk. Every SPEF of release
1.1 carries the extracted coupling capacitors, and the timer grounds each of
them at its nominal value, which assumes a quiet neighbour. A new check
times both levels again with the coupling counted twice for setup (a
neighbour switching the other way) and not at all for hold (a neighbour
switching the same way). It was run on the release 1.1 build of run 26,
which it only read. Setup fails at both levels in functional mode with the
coupling counted twice, by 0.410 ns in the partition and by 1.962 ns at
the top.

Parasitics
==========

The sign-off runs extract their own parasitics with OpenRCX and the kit's
pattern rules, with coupling below 0.1 fF grounded. Their files equal the
flow's ``6_final_slow.spef`` and ``6_final_fast.spef`` of the same
database line for line after the header, and the slow and fast files
differ from the typical one only in ``*C_UNIT`` (1.12 and 0.88 pF). All of
them hold two-node ``*CAP`` entries, so no extraction of its own is needed.
The check reads the sign-off run's files:

========  ===========  ===============  ========================
Level     Nets         Coupling pairs   Grounded / coupling (pF)
========  ===========  ===============  ========================
bdm_part  32,226       88,176           148.2 / 42.5
bdm_top   15,747       52,348           176.1 / 69.1
========  ===========  ===============  ========================

The figures are from the typical file. Each pair is listed under both of
its nets, and about 60% of the listed entries are zero.

Method
======

``make coupling-check`` (``scripts/coupling_check.tcl``) runs one
``openroad`` session for each level, mode, corner and coupling factor. A
session reads the kit's cell and memory Liberty of its corner, at the top
the partition's own view (``bdm_part_slow.lib`` or ``bdm_part_fast.lib``),
and the routed database (the partition's ``6_final.odb``, the top's closure
ECO database ``bdm_top_eco``). It reads the nominal SPEF, sources the
committed constraints with ``clock_tree_built`` set, so that every port
budget refers to the register that sign-off picks, and then reads the SPEF
to be timed, with recovery, removal and clock gating checks on as in
sign-off. Each level and mode runs four sessions: factor 1 at the slow and
the fast corner (setup and hold, compared with the sign-off figures),
factor 2 at the slow corner (setup) and factor 0 at the fast corner (hold).

The installed OpenSTA applies ``read_spef -coupling_reduction_factor``
only as zero or one. Factors 0.5, 2 and 3 all gave the nominal load of the
test net ``net2741`` (28.137 fF, of which 3.294 fF coupling), and factor 0
gave 24.843 fF. The check therefore writes a copy of the SPEF with every
coupling value multiplied by the factor, and reads that. It then compares
the wire capacitance that the timer gives the net with the most coupling
against its grounded capacitance plus the factor times its coupling, and
fails on a difference above 0.5%. In the partition that net (``net10620``)
read 438.170 fF at factor 2, which is 46.590 fF plus twice 195.790 fF.

A session fails on a missing file, a library or database that is not read,
an instance with a signal pin and no timing view, a SPEF without coupling
capacitors, a driver with a load that is left unannotated, a path report
whose worst slack differs from the timer's, a nominal figure more than
0.5 ps from the sign-off report, or a negative slack. The drivers without
a load that the SPEF leaves out (235 in the partition and 104 in the top,
clock tree dummy loads and the partition's unread ``test_mode``) are
listed by the timer and passed.

Results
=======

All 16 figures at factor 1 equal those of the sign-off reports of run 26
to 0.1 ps. The worst slack in ns of every session follows:

========  =====  ==========  =========  ==========  =========  ===========  ==========
Level     Mode   Setup slow  Hold slow  Setup fast  Hold fast  Setup slow   Hold fast
                 x1          x1         x1          x1         x2           x0
========  =====  ==========  =========  ==========  =========  ===========  ==========
bdm_part  func   0.6594      0.2154     2.7184      0.0374     **-0.4100**  0.0350
bdm_part  shift  16.3447     0.2154     18.3854     0.0374     15.9347      0.0350
bdm_top   func   0.6346      0.2352     1.9498      0.0779     **-1.9615**  0.0287
bdm_top   shift  6.5249      0.2352     7.4525      0.0779     6.2198       0.0287
========  =====  ==========  =========  ==========  =========  ===========  ==========

Hold moves little without coupling: the worst hold slack at the fast
corner drops by 2.4 ps in the partition (now to
``u_wr_ctrl.bank_wdata[24]``) and by 49 ps at the top (now to the scan
input of ``u_so_collect.g_queue[3].entry[0][30]``). A
further session on the same files found 11 failing setup endpoints in the
partition (total -1.94 ns), all but four in the correlator's
``late_i``, ``late_q`` and ``prompt_i`` accumulators, and 14 at the top
(total -5.54 ns): the memory BIST results ``sobuf_fail`` and ``desc_fail``
and the output collector's ``occupied``, ``taken_entry`` and ``popped``
registers.

The nets of at least 10 fF with the largest coupling share are listed
below, with the setup slack at the slow corner at factor 1 and factor 2.
None of them is on a failing path.

========  ============================  =====  =============  ==========  ========  ========
Level     Net                           Share  Coupling (fF)  Total (fF)  x1 (ns)   x2 (ns)
========  ============================  =====  =============  ==========  ========  ========
bdm_part  ``net11871``                  83.1%  160.8          193.5       1.342     0.268
bdm_part  ``net9550``                   82.8%  76.3           92.2        2.722     0.873
bdm_part  ``net10636``                  82.8%  180.3          217.8       5.572     5.010
bdm_part  ``_24273_``                   81.1%  10.4           12.8        3.878     2.562
bdm_part  ``net2875``                   81.1%  27.5           33.9        2.614     2.431
bdm_part  ``net10620``                  80.8%  195.8          242.4       6.060     5.758
bdm_part  ``net9795``                   80.7%  83.5           103.5       1.865     0.717
bdm_part  ``net2806``                   80.6%  103.6          128.5       2.663     2.090
bdm_part  ``net10625``                  80.5%  194.2          241.3       5.935     5.636
bdm_part  ``_14067_``                   80.4%  71.2           88.6        3.201     1.859
bdm_top   ``u_ch_rx.word_data[71]``     85.5%  162.8          190.4       6.108     5.235
bdm_top   ``net8519``                   85.4%  277.3          324.9       5.987     5.133
bdm_top   ``net8382``                   85.3%  115.0          134.8       5.294     4.348
bdm_top   ``u_ch_rx.word_data[112]``    85.0%  203.1          239.0       5.651     4.518
bdm_top   ``u_ch_rx.word_data[51]``     84.6%  150.3          177.7       6.242     5.444
bdm_top   ``net8512``                   84.1%  45.6           54.2        6.141     5.759
bdm_top   ``net8535``                   83.8%  224.0          267.2       5.818     5.143
bdm_top   ``u_ch_rx.word_data[100]``    83.7%  153.6          183.5       6.201     5.385
bdm_top   ``u_ch_rx.word_data[85]``     83.6%  214.7          257.0       5.764     4.637
bdm_top   ``net8590``                   83.4%  156.7          187.9       2.684     1.231
========  ============================  =====  =============  ==========  ========  ========

Cause
=====

Both failures are long wires driven by size-1 cells, where the doubled
coupling adds directly to a large load on a weak driver. Shares alone do
not find them: the top's worst net has 79% coupling but is not among the
top ten.

At the top the worst path runs from the memory BIST's
``u_mbist.check_expect`` register to ``u_mbist.sobuf_fail``. The
register's output and its complement (net ``_05622_``, from inverter
``_11797_``) are routed side by side and couple 99.4 fF to each other, so
they always switch in opposite directions and the doubled coupling is real
on this pair. The path timed with factor 1 and 2, stage by stage:

================================  =================  ============  ============  ======
Driver                            Cell               Load x1 (fF)  Load x2 (fF)  Delta
================================  =================  ============  ============  ======
``u_mbist.check_expect$_DFF_P_``  sg13g2_sdfrbpq_1   236.3         414.8         +0.751
``_11797_``                       sg13g2_inv_1       241.1         348.4         +1.097
``place8012``                     sg13g2_buf_2       132.7         211.3         +0.237
``_11822_``                       sg13g2_a221oi_1    36.4          53.8          +0.267
``_11823_``                       sg13g2_nand2b_1    87.6          113.7         +0.119
================================  =================  ============  ============  ======

Delays are in ns at the slow corner. The register's other large aggressor
is ``u_mbist.run_state[5]`` (70.9 fF), and ``place8012`` couples 77.3 fF
to ``net8240``. The second endpoint, ``u_so_collect.occupied[2]``
(-1.466 ns), starts at ``u_mbist.bist_hold`` and has three more size-1
cells on long wires at factor 2: ``_06209_`` (inv_1, 175 fF),
``_06634_`` (nand2_1, 208 fF, 1.59 ns) and ``_08208_`` (nand2_1,
269 fF, 1.92 ns).

In the partition the worst path runs from ``u_derot.dr_i0[1]`` to
``u_corr_array.late_i[16]`` and loses 1.19 ns, of which 0.63 ns on three
size-1 cells:

==============  ===============  ============  ============  ======  ================================
Driver          Cell             Load x1 (fF)  Load x2 (fF)  Delta   Largest aggressors (fF)
==============  ===============  ============  ============  ======  ================================
``_35133_``     sg13g2_xnor2_1   66.7          100.9         +0.338  ``net9995`` 20.5, ``_08014_`` 12.4
``_37764_``     sg13g2_a21oi_1   32.7          47.3          +0.144  ``net11865`` 9.1, ``net11880`` 4.1
``place8974``   sg13g2_buf_1     54.3          85.2          +0.146  ``net8966`` 30.5
==============  ===============  ============  ============  ======  ================================

``place8974`` drives the ``late_i[16]`` input and runs beside
``net8966`` for most of its length.

Proposed fix
============

The fix belongs in an ECO stage on the routed layouts, timed on the
doubled-coupling copy of the slow SPEF that the check writes. At the top
it can follow the hold repair of the closure ECO, before its incremental
route, which then routes the nets of every resized cell again:

.. code-block:: tcl

   read_spef -corner slow $coupling_dir/bdm_top.func.slow.x2.spef
   replace_cell {u_mbist.check_expect$_DFF_P_} sg13g2_sdfrbpq_2
   replace_cell {u_mbist.bist_hold$_DFFE_PN0P_} sg13g2_sdfrbpq_2
   replace_cell _11797_   sg13g2_inv_4
   replace_cell _06209_   sg13g2_inv_4
   replace_cell place8012 sg13g2_buf_4
   replace_cell _06634_   sg13g2_nand2_2
   replace_cell _08208_   sg13g2_nand2_2
   replace_cell _11823_   sg13g2_nand2b_2
   create_ndr -name spaced -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
   assign_ndr -ndr spaced -net u_mbist.check_expect
   assign_ndr -ndr spaced -net _05622_
   repair_timing -setup -setup_margin 0.1

The partition has no ECO stage yet. The same commands in a post-route
stage of its own would be:

.. code-block:: tcl

   read_spef $coupling_dir/bdm_part.func.slow.x2.spef
   replace_cell place8974 sg13g2_buf_4
   replace_cell _37764_   sg13g2_a21oi_2
   insert_buffer -buffer_cell sg13g2_buf_4 -net _05860_
   create_ndr -name spaced -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
   assign_ndr -ndr spaced -net net8965
   repair_timing -setup -setup_margin 0.1

The kit has no xnor2 above size 1, so ``_35133_`` gets a buffer on its
net instead. The double spacing (0.42 um against the 0.21 um minimum of
Metal2 to Metal5) roughly halves the coupling of a pair. None of these
commands has been run, and the check must be run again on the result.

Bad inputs
==========

``make coupling-check-test`` (``tests/coupling_check/run.py``) runs the
check on one good case and five bad ones, each of which must fail with
its own reason. Each bad input is written in the test's work folder from
the build:

=============  ==============================================  ======================================================
Case           Input                                           Result
=============  ==============================================  ======================================================
good           partition, shift, slow, factor 2                PASS, 15.9347 ns
no_coupling    slow SPEF with every two-node ``*CAP`` removed  FAIL, no coupling capacitors (two-node \*CAP entries)
tight_clock    shift constraints with a 2 ns tester clock      FAIL, negative slack (-22.0653 ns)
unannotated    slow SPEF without the loaded net ``net2741``    FAIL, 1 loaded net unannotated, ``input2742/X``
missing_spef   a SPEF that does not exist                      FAIL, missing
broken_view    top with the partition's fast view cut in half  FAIL, libraries or database not read (STA-0164)
=============  ==============================================  ======================================================

The run ended in ``COUPLING_CHECK_TEST PASS``. An unparsed path report
and a nominal figure away from sign-off's have no case of their own.

Not covered
===========

One factor is applied to every coupling capacitor of a session, the clock
network's included, so at factor 2 the capture clock slows as much as the
launch clock, which credits setup. The worst setup path at the top gains
0.094 ns of required time this way. A pair that switches together is
counted twice as well. Neither a timing window nor the aggressor's slew is
considered, so factor 2 bounds the delay of a full opposite swing on every
neighbour at once and is pessimistic for most nets. Noise (glitch) is not
analysed. Only the slow and fast corners are timed. The 16 sessions ran
one after another on one CPU in about 10 min, and each scaled copy of a
SPEF (up to 29 MB) stays in the work folder.
