.. ==========================================================================
.. release_5.rst  Release 1.4 build and sign-off, runs release-5 and release-6
.. ==========================================================================

==============================================================
Release 1.4 build and sign-off, runs release-5 and release-6
==============================================================

1 Runs
======

Release 1.4 brings fix 1 (runs/fix1_round.rst) to every build. Each run is
one ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7
CHECK_THREADS=4 THREADS=5`` in a clean clone under /work with an empty
build folder. Run release-5 (commit 19170f1) was stopped after nine of the
twelve sign-off runs, and run release-6 (commit 8df7ad6) is the release.

2 Run release-5
===============

The build passed, and the routed DEF of every level equalled that of run
fix1-1 byte for byte (14 files). Eight configurations gave SIGNOFF PASS,
and ``ptf_merge_fast`` failed its record check alone:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 1.6871e+05, recorded as 1.6505e+05 (within 3.3e+03)
   SIGNOFF FAIL ptf_merge_fast (not signed off): 30 passed; failed: record

The grade's merge is laid out again from RTL, so its wires are new, and
2.2% more of them than recorded. A ``--record`` run of the routing check
alone wrote the new figure to ``runs/signoff.csv``. The other figures stay
within 2% of the record; the grade's top was measured at 114,000 um of
wire against 112,227 recorded.

The mutant draws of ``ptf_merge`` and ``ptf_merge_eco1`` kept a new
survivor, mutant 16, the late reading of lane 1 stuck at inside. The five
wide-window cases put every photon on lane 0. The trigger run gained six
cases with the beyond photon on lanes 1 to 6 (commit a438e46,
tb/README.rst section 8), which fail on a fix1 copy with that mutant. The
run was then stopped, with ``ptf_top_eco2`` and ``ptf_top_eco3`` under
way and ``ptf_top_fast`` and the own checks not started, and run release-6
began from the new commit.

3 Run release-6
===============

Run release-6 started at 02:58 and ended with ``signoff: every step
passed`` 1 hour 49 minutes later: the build took 8 minutes, the last
sign-off run ended 1 hour 43 minutes in, and the own checks of the five
builds filled the slots that the tops left free. The routed DEF of every level equals
that of run release-5 byte for byte (14 files). Every configuration gave
SIGNOFF PASS with the release bars.

================ ============ ============================================= ================== ==================
Configuration    Verdict      Checks                                        Mutants, all and   Lines, branches
                                                                            control
================ ============ ============================================= ================== ==================
ptf_bank         SIGNOFF PASS 29 passed                                     29 of 30, 16 of 20 100%, 97.9%
ptf_merge        SIGNOFF PASS 31 passed, frozen, goals and faults included  28 of 30, 19 of 20 100%, 97.6%
ptf_top          SIGNOFF PASS 30 passed, levels included                    28 of 30, 15 of 20 100%, 97.8%
ptf_merge_eco1   SIGNOFF PASS 31 passed, frozen, goals and faults included  28 of 30, 19 of 20 100%, 97.7%
ptf_top_eco1     SIGNOFF PASS 31 passed, frozen, levels and goals included  28 of 30, 16 of 20 100%, 97.9%
ptf_bank_eco2    SIGNOFF PASS 30 passed, frozen and goals included          29 of 30, 16 of 20 100%, 98.0%
ptf_top_eco2     SIGNOFF PASS 31 passed, frozen, levels and goals included  28 of 30, 16 of 20 100%, 97.9%
ptf_bank_eco3    SIGNOFF PASS 31 passed, frozen, goals and faults included  29 of 30, 16 of 20 100%, 100%
ptf_top_eco3     SIGNOFF PASS 31 passed, frozen, levels and goals included  28 of 30, 15 of 20 100%, 98.3%
ptf_bank_fast    SIGNOFF PASS 30 passed, frozen included                    29 of 30, 16 of 20 100%, 98.0%
ptf_merge_fast   SIGNOFF PASS 31 passed, frozen and faults included         28 of 30, 19 of 20 100%, 97.7%
ptf_top_fast     SIGNOFF PASS 31 passed, frozen and levels included         28 of 30, 16 of 20 100%, 97.9%
================ ============ ============================================= ================== ==================

The frozen check of ``ptf_merge`` counted 55 cells added and none removed,
resized or moved against the base merge, with 80 nets rerouted, and that of
``ptf_merge_eco1`` 26 added and 13 removed against the fix1 merge, with
``trig_count[0]`` to ``[2]`` excepted by name. Its faults check caught the
merge whose late flag is never set in the trigger run. Mutant 16 of
``ptf_merge`` and ``ptf_merge_eco1`` is now caught; the survivors of the
merge draws are mutants 0, 30 and 106 (107 in eco1 and the grade), the
known ones of tb/README.rst section 6. The bank draws left mutant 113, the
reset term of the threshold's product enable inverted, with 10, 101, 110
and 112; tb/README.rst gives each its reason. The record check passed at
every configuration, the grade's merge against the wire length recorded
after run release-5.

The changed figures against release 1.3 (run release-4) are these.

=================== ==================== ====================
Figure              release-4            release-6
=================== ==================== ====================
ptf_merge setup,    30.6, 9.9 ps         30.5, 9.7 ps
hold
ptf_merge_eco1      31.3, 9.3 ps         29.1, 9.9 ps
setup, hold
ptf_merge_fast      23.3, 4.2 ps         24.1, 10.3 ps
setup, hold
ptf_top_fast setup, 53.1, 12.6 ps        50.3, 10.2 ps
hold
Base flat timing,   27.8 ps              26.3 ps
func setup
Grade merge SLVT    10.3%                12.1%
share
=================== ==================== ====================

The own checks at the five tops passed. Their lines, less the scan and
target lines of the partitions:

.. code-block:: text

   fix1 flat_timing func  setup 26.3 ps (SS), hold 10.0 ps (FF)  PASS
   fix1 clock_balance  partitions against the top registers: SS +11.2 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   fix1 idle_power_ratio  14.1% of full load (9.740 of 69.246 mW)  PASS
   eco1 flat_timing func  setup 26.4 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 idle_power_ratio  14.1% of full load (9.750 of 69.294 mW)  PASS
   eco2 flat_timing func  setup 26.4 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 idle_power_ratio  14.3% of full load (9.926 of 69.494 mW)  PASS
   eco3 flat_timing func  setup 26.4 ps (SS), hold 10.0 ps (FF)  PASS
   eco3 idle_power_ratio  14.3% of full load (9.927 of 69.504 mW)  PASS
   fast flat_timing func  setup 34.1 ps (SS), hold 10.8 ps (FF)  PASS
   fast clock_balance  partitions against the top registers: SS +11.1 ps (u_bank_se), FF +4.0 ps (u_bank_ne)  PASS
   fast targets ptf_merge  SLVT 12.1% of 23233 cells, utilization 49.69% (target 50%), 367 ports, 0 off their sides  PASS
   fast idle_power_ratio  14.3% of full load (10.744 of 74.878 mW)  PASS

``make handoff`` and ``make handoff-bad-input`` ran in the same clone
beside the last sign-off runs, with one thread: the hand-off check passed
for all five builds (100 file checks), and the bad-input check found every
planted fault in every build. The hand-off views were not compared with
those of release 1.3, whose build folders are gone.

4 Not checked
=============

The base merge's abstract was compared with the release 1.3 build made in
this round (equal); the other views and layouts of release 1.3 were not
rebuilt for a comparison. Short excerpts of the twelve reports are in
runs/ (``*_signoff.txt``), all renewed from run release-6.
