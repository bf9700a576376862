.. ==========================================================================
.. grade_signoff.rst  Sign-off of the 1.2 GHz grade in the working build
.. ==========================================================================

=====================================================
Sign-off of the 1.2 GHz grade in the working build
=====================================================

1 Runs
======

The three grade configurations were run on the grade-6 layout of the
working build, each with ``signoff run -j 7 --record``, the partitions side
by side and then the top: runs so-bank-fast-2, so-merge-fast-3 and
so-top-fast-1. The record rows of ``runs/signoff.csv`` come from these runs.
Earlier runs on the grade-5 layout (so-bank-fast-1, so-merge-fast-2) found
the moved pins, the scan-enable slew and the period of the design files that
runs/grade_closure.rst describes.

2 Verdicts
==========

Every check passed at every level except the ones that run the bench's
hold-off case, which ``signoff/pending`` lists, and the top's levels check,
which reads the partitions' reports. The table gives the main figures of
each run.

=========================== ================ ================ ================
Figure                      ptf_bank_fast    ptf_merge_fast   ptf_top_fast
=========================== ================ ================ ================
Checks passed               25               25               25
Checks failed               bench, gatesim,  bench, gatesim,  levels; bench,
                            coverage,        coverage,        gatesim,
                            mutants          mutants          coverage and
                                                              mutants open
Setup slack, func, SS       28.1 ps          23.3 ps          53.1 ps
Hold slack, FF              12.4 ps          4.2 ps           12.6 ps
Static IR drop              0.68%            0.35%            1.13%
Pins, pin order, outline    equal to eco2    equal to eco2    equal to eco2
against eco2 (frozen)
DRC, router violations      0, 0             0, 0             0, 0
Utilization                 46.60%           49.51%           --
Placed cells                29,274           23,271           3,933
=========================== ================ ================ ================

The bench, gatesim, coverage and mutants checks failed on one run alone,
``test=holdoff``, whose last check is the bench's own test that its stimulus
reached the case it was written for::

   BENCH ERROR holdoff cycle 14374 count 14122 (spec bench): no SPARE clear
   landed where it let an event open inside a hold-off

The run writes SPARE clear from the 50 MHz ring clock six times, at waits
of 150 to 185 core cycles after traffic starts, so that one write lands
inside the 32-batch hold-off that follows an open and lets the next event
open early. The ring write reaches the core after a number of ring cycles,
which is 24 core cycles each at 833.3 ps against 22.5 at 888.9 ps. At the
release period one of the six writes lands in a hold-off, and at 833.3 ps
none does. The simulator run of the case at 833.3 ps with seeds 1 to 6 gave
0 cuts every time, and at 888.9 ps with seed 1 it gave 1 cut and BENCH PASS.
No run showed a mismatch against the reference model. The bench is locked
for the grade, so the case cannot be moved, and the four items stand in
``signoff/pending`` with that reason. The grade's RTL is the eco2 RTL
unchanged, which passed the case at 888.9 ps in run release-1, and the
equiv and rtl checks of every grade configuration passed against it. The
bank's rtl check leaves 30 of its 20,233 compare points to 20,000 random
cycles, as its note says.
Coverage and mutants are not measured on the grade, because both need
every run to pass first.

The partition runs ended before ``signoff/pending`` listed the four items,
so their reports say SIGNOFF FAIL. The top's run read the pending list and
gave those items as open, and its levels check failed because the
partition reports say FAIL. Every failing item of the partitions is one
that the list now holds, but the partitions were not run again with it,
so no run has shown their open verdict.

3 Release run
=============

Run release-2 (runs/release_2.rst) built the grade again in a clean clone
of f17b1d8, with routed DEF files equal to those of grade-6, and ran the
three configurations with the release bars. Each gave the figures of the
table above, and each failed on the four hold-off items and, at the top,
the levels check, since the release bars accept no open item. Every own
check passed at the grade's top in that run.

4 Later
=======

The four items closed in release 1.2: the bench's hold-off run gained SPARE
writes placed against the opens (runs/holdoff_reach.rst), and run release-3
signed off the three grade configurations on the same layouts
(runs/release_3.rst).
