================================================
Run 01: first synthesis and the lag count
================================================

The partition was synthesized with the flow's settings (ABC area script,
flat, slow corner) at three lag counts on commit 15515c4, before scan
replacement. ABC's buffers are counted apart, as the flow removes and
re-inserts them during placement.

=========  ============  ============  ==========  =======
N_LAGS     All cells     ABC buffers   Logic       Flops
=========  ============  ============  ==========  =======
6          32,960        7,552         25,404      2,794
8          34,983        7,968         27,009      2,993
10         37,729        8,570         29,155      n/a
=========  ============  ============  ==========  =======

Each pair of lags costs about 1,800 logic cells. The rest of the partition
is about 20,000 cells, of which the correlator array's per-symbol sums and
pilot products, the eight multipliers of the derotator and the CORDIC of
the frequency seed are the largest parts. No lag count within 6 to 12
reaches the plan's estimate of 18,000 cells, and 6 comes nearest, so
``N_LAGS`` is set to 6. The code-phase window searched in one preamble pass
is then three chips.

The locked size limit of the partition is 36,000 cells with a bar of 1.5
times that, so the partition passes the size check with room. The estimate
of 18,000 cells in the requirements is missed by 41% and stays recorded as
such.
