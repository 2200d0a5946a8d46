=====================================================
Run 25: surviving mutants and unreached branches
=====================================================

Release 1.0 left thirteen mutants alive (five in the partition, eight in
the top) and eighteen coverage points unreached, most of them with a reason
that was read from the RTL and never shown. This run answers each one by a
test, by a proof that ends decided, or by a reason that stands, without a
change to the RTL or to the sign-off command's draw.

Tests
=====

The testbench keeps its twelve runs and their 40-second budget (1.9 s in
all). Three runs gained stimulus and checks:

- ``sf`` has one burst above full scale (amplitude 150, carrier phase 0) in
  each partition, whose prompt sums pass +-127, so the demapper's clip is
  reached with the decoder stream and the LLR signs checked.
- ``bist`` times when the ports close after a BIST request, then starts a
  second BIST with a ``ch_start`` three edges before that point. The burst
  must be dropped or discarded, with no frame and its credit returned (the
  interface now leaves the choice between the two free).
- ``bist_abort`` writes the BIST request at Q+1 of a ring reset, and
  ``core_reset`` raises ``test_mode`` while both resets are low (allowed by
  the interface), which reaches the test-mode arms of the reset
  synchronizers.

Each new check was seen to fail on a bad stimulus: ``test_mode`` held past
release (``ch_credit, desc_ready or dec_valid high in core reset``), a
request one ring cycle late (``BIST request not taken at Q + 1``) and the
timed burst held back (``burst before the BIST request started at 8924,
not 10812``).

None of these tests kills a surviving mutant. Each required mutant was
rebuilt from its mutated netlist with the new testbench, and every run
passed on each.

Proofs
======

``make proofs`` runs eight decided proofs (``tests/formal``), 0.4 s to 2 min
each. Each prints ``PROOF PASS`` only when the induction step is proven,
and each was seen to fail with a wrong bound or property.

=====================  ========  ======================================  ==========
Proof                  Mutant    Shown                                   Time
=====================  ========  ======================================  ==========
``derot_range``        \-        derotated samples within -180 to 180    2 min 6 s
``corr_range``         top 2     even-lag dumps normalize within -180    1 min 28 s
                                 to 180, so bit 8 never decides
``wr_valid_reset``     top 12    ``valid_q`` needs no reset              0.4 s
``rd_tag_valid``       top 31    no reload at the first pair, for        11 s
                                 lengths of 768 to 2,048 chips
``rd_issue_switch``    top 106   ``issue_switch`` may load in a clear    9 s
``rd_switch_ahead``    top 108   ``switch_ahead`` may load every cycle   23 s
``rd_read_hi``         part 28   extra reads of bank 1's upper macro     52 s
                                 reach no valid chip
``freq_seed_capture``  top 94,   ``sf`` and ``nominal`` read only when   31 s
                       110       both capture rules agree
=====================  ========  ======================================  ==========

The proofs of 106 and 108 cut the partition at the read scheduler and the
loops, with the other inputs free, and the proof of 106 replaces the NCO by
the conditions under which it is used. The proof of 28 takes the write
controller, the BIST controller, the read scheduler and a read model of the
four macros whose data is a free input shared by both copies where they
read the same address, and compares the chip samples only while they are
valid, which is when the derotator and correlator use them. The proof of
94 and 110 takes the write controller, read scheduler, correlator control
and frequency seed, with the correlator's datapath results as inputs shared
by both copies, and tracks the last acquisition pair through the pipeline
to show that every reader of ``sf`` and ``nominal`` (the seed job's finish,
the cycle before it and the switch to demodulation) comes while both
capture rules hold the live values. It assumes the interface's burst
lengths and spreading factors. Every proof starts both copies from the
all-zero state. The range proofs cover the even lags
only, which is all that mutant 2 needs. A version that also asserted the
odd lags was still undecided after 30 minutes.

The partition's mbist mutants need a faulty memory cell. The BIST check on
RTL (``make bist-rtl``, run 24) catches 9 and 92 with a stuck cell, and
shows why 106 cannot be caught in the kit's macro model.

Open
====

Two mutants keep a reason that is not proved. Each reason was checked
again against the RTL and the runs' monitors:

- top 16: the mutant changes the pick only when ``last_part`` is odd, the
  next partition has no free bank and the one after it has. It would then
  pick a partition without a credit, which would show. That state needs
  the free partitions to break the round-robin run from ``last_part`` + 1,
  and they cannot while credits return in arrival order: ``dec_tx`` drains
  slots in arrival order and a partition frees its bank before its slot is
  drained. A proof needs that ordering across the top and was not written.
- part 93: the top closes the sample port before a partition's BIST starts,
  so no write reaches a bank during BIST. A ``ch_start`` three edges before
  the close does not expose it.

The caught figures therefore stay where they were. The specification's
verification section lists the answer to every survivor.

Coverage
========

The sign-off configurations now exclude, with their reasons, the level-3
lag compare that ``N_LAGS`` = 6 leaves empty (lines 640 and 641 of
``corr_array``) and the default arms of three state machines whose codes
are all assigned. The branches that stay unreached, with their reasons in
the specification, are the BIST compare mismatches (a faulty cell, reached
by the stuck-cell run on gates), the pass limit below the pair in
``rd_sched`` (a burst of zero length) and a phase-job start while
``freq_seed`` waits for the pilot products, which the pipeline latencies
never produce. That last one is not excluded, because the exclusion matches
by line text and would also drop two reached lines.

The figures before are those of run 21. The figures after come from
``signoff run --only bench,coverage`` on the tree of commit 1a0757c.

=========  ====================  ======================  ==============
Level      Lines, before/after   Branches, before/after  Mutants caught
=========  ====================  ======================  ==============
bdm_part   98.85% / 99.62%       97.83% / 99.27%         93.3%, 85%
bdm_top    98.97% / 99.54%       97.64% / 99.26%         86.7%, 80%
=========  ====================  ======================  ==============

The mutant figures (all drawn, control) are unchanged from run 21. Their
value on the final tree is that of the release run.
