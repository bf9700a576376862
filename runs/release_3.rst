.. ==========================================================================
.. release_3.rst  Release 1.2 build and sign-off, run release-3
.. ==========================================================================

==============================================
Release 1.2 build and sign-off, run release-3
==============================================

1 Run
=====

Run release-3 is one ``make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7 CHECK_THREADS=4 THREADS=5`` in a clean clone of commit
6099e0a under /work with an empty build folder, followed in the same clone
by ``make handoff`` and ``make handoff-bad-input``. It built the base, eco1,
eco2 and the 1.2 GHz grade to GDS, then ran the sign-off command with the
release bars on all ten configurations, two at a time and each top after
its partitions, and the project's own checks at the top of each of the four
builds. The build took 14 minutes and the ten sign-off runs ended at
3 hours 15 minutes.

The machine's disk filled 3 hours 29 minutes in, while the own checks of
eco2 and of the grade ran, after every sign-off run had ended and every
base and eco1 own check had passed. The eco2 power check and the grade's
checks from flat timing on stopped with no verdict ("No space left on
device"), and so did ``make handoff`` and its bad-input check, which the
run started next. Old build folders of earlier runs outside the clone were
deleted, and in the same clone ``make eco2-checks`` and ``make
fast-checks`` ran the own checks of those two builds again, whole, followed
by ``make signoff-summary``, ``make handoff`` and ``make
handoff-bad-input``. No sign-off run was repeated, since each had written
its report before the disk filled.

The only change since release 1.1 (f17b1d8) that a sign-off check reads is
the revisions' bench: the hold-off run's placed SPARE writes
(runs/holdoff_reach.rst), the two faults of ``tests/faults/`` in the
configurations of the eco1 and grade merges, and the empty
``signoff/pending``.

2 Bench files
=============

The base configurations read no revision patch. Each configuration's design
file names the bench and model that its bench, gatesim, coverage and mutant
checks compile:

=================================== ============================================
Configurations                      Bench and model
=================================== ============================================
ptf_bank, ptf_merge, ptf_top        ``tb/ptf_tb.sv``, ``tb/ptf_model.sv`` (the
                                    locked files, which the lock check
                                    compares), 9 runs
ptf_merge_eco1, ptf_top_eco1        ``build/eco1/src/tb/``, 10 runs
ptf_bank_eco2, ptf_top_eco2         ``build/eco2/src/tb/``, 11 runs
ptf_bank_fast, ptf_merge_fast,      ``build/fast/src/tb/`` (a copy of eco2's),
ptf_top_fast                        11 runs
=================================== ============================================

The revision copies carry the changed hold-off run. The base bench and
model are the files of release 1.1.

3 Routed layouts and views
==========================

The routed DEF of every level of all four builds equals the one of run
release-2 (commit f17b1d8) byte for byte, and with it the one of run
release-1 for the base, eco1 and eco2. No layout changed.

The hand-off views of the four builds (``build/handoff/BUILD/``: GDS,
abstract, netlist, parasitics, three timing models and the SDC files, 12
files a build, 48 in all) equal those of run release-2 byte for byte.
``make handoff`` (80 file checks) and ``make handoff-bad-input`` passed, the
latter with every planted fault found in every build.

4 Verdicts
==========

Every configuration gave SIGNOFF PASS with the release bars, and every own
check passed at the four tops.

================ ============ ============================================= ================== ==================
Configuration    Verdict      Checks                                        Mutants, all and   Lines, branches
                                                                            control
================ ============ ============================================= ================== ==================
ptf_bank         SIGNOFF PASS 29 passed                                     28 of 30, 16 of 20 100%, 97.9%
ptf_merge        SIGNOFF PASS 29 passed                                     28 of 30, 19 of 20 100%, 97.6%
ptf_top          SIGNOFF PASS 30 passed, levels included                    28 of 30, 15 of 20 100%, 97.8%
ptf_merge_eco1   SIGNOFF PASS 31 passed, frozen, goals and faults included  28 of 30, 19 of 20 100%, 97.7%
ptf_top_eco1     SIGNOFF PASS 31 passed, frozen, levels and goals included  28 of 30, 15 of 20 100%, 97.9%
ptf_bank_eco2    SIGNOFF PASS 30 passed, frozen and goals included          28 of 30, 16 of 20 100%, 98.0%
ptf_top_eco2     SIGNOFF PASS 31 passed, frozen, levels and goals included  28 of 30, 15 of 20 100%, 97.9%
ptf_bank_fast    SIGNOFF PASS 30 passed, frozen included                    28 of 30, 16 of 20 100%, 98.0%
ptf_merge_fast   SIGNOFF PASS 31 passed, frozen and faults included         28 of 30, 19 of 20 100%, 97.7%
ptf_top_fast     SIGNOFF PASS 31 passed, frozen and levels included         28 of 30, 15 of 20 100%, 97.9%
================ ============ ============================================= ================== ==================

The setup and hold slack, areas and utilization of every level equal those
of run release-2 (runs.csv), and the record check passed against
``runs/signoff.csv`` at every configuration. That file was not renewed: no
recorded figure moved, since its bench figures come from the workload and
idle runs, which the change leaves as they were. The mutant and coverage figures
of the base and the revisions equal those of release 1.0; the grade's are
new, since release 1.1 could not measure them. The faults check caught the
merge whose hold-off ignores a SPARE clear in ``ptf_merge_eco1`` and
``ptf_merge_fast``. Short excerpts of each report are in
runs/ (``*_signoff.txt``).

5 Own checks and hand-off
=========================

``make signoff-summary`` in the clone, after the own checks of eco2 and the
grade were run again, gave ``signoff: every step passed`` with these lines
of the own checks at each build's top (scan lines left out):

.. code-block:: text

   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   idle_power_ratio  14.0% of full load (9.724 of 69.232 mW)  PASS
   eco1 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 idle_power_ratio  14.1% of full load (9.735 of 69.281 mW)  PASS
   eco2 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 idle_power_ratio  14.3% of full load (9.910 of 69.480 mW)  PASS
   fast flat_timing func  setup 34.1 ps (SS), hold 9.4 ps (FF)  PASS
   fast flat_timing shift  setup 338.1 ps (SS), hold 9.4 ps (FF)  PASS
   fast clock_balance  partitions against the top registers: SS +10.0 ps (u_bank_nw), FF +4.6 ps (u_bank_nw)  PASS
   fast targets ptf_bank  SLVT 1.3% of 29274 cells, utilization 46.60% (target 46%), 339 ports, 0 off their sides  PASS
   fast targets ptf_merge  SLVT 10.3% of 23271 cells, utilization 49.51% (target 50%), 367 ports, 0 off their sides  PASS
   fast idle_power_ratio  14.2% of full load (10.594 of 74.558 mW)  PASS
   signoff: every step passed

Every figure of the own checks equals that of run release-2. The scan shift
of every chain passed in all four builds, and the reset check on RTL and
netlist at each top.
