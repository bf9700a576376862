.. ==========================================================================
.. release_1.rst  Release 1.0 build and sign-off, run release-1
.. ==========================================================================

==============================================
Release 1.0 build and sign-off, run release-1
==============================================

1 Run
=====

Run release-1 is one ``make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7 CHECK_THREADS=4 THREADS=5`` in a clean clone of commit
b81e565 with an empty build folder. It built the base levels and both
revisions to GDS (8 minutes), then ran the sign-off command with the release
bars on all seven configurations, two at a time and each top after its
partitions, and the project's own checks at the base top and at each
revision's top. Every step passed, and the whole run took 2 hours and 24
minutes. The release bars leave nothing open, and
the record check compared every run's figures with ``runs/signoff.csv``.

The routed DEF of every level of the base, eco1 and eco2 equals the one of
the working build that runs final-3 and rev-1 signed off, byte for byte.

Before this run, ``make signoff`` left the revisions out: their
configurations were never added to its list, and a clean build stopped at
the base partitions' netlists and scan chain lists, which the ECO stages
read but no rule declared. Commit b81e565 adds both, and the build step now
makes every file that a configuration names.

2 Summary
=========

``make signoff-summary`` gave the lines below.

.. code-block:: text

   build  every level to GDS  PASS
   signoff ptf_bank  SIGNOFF PASS ptf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  PASS
   signoff ptf_merge  SIGNOFF PASS ptf_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  PASS
   signoff ptf_top  SIGNOFF PASS ptf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults  PASS
   signoff ptf_merge_eco1  SIGNOFF PASS ptf_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults  PASS
   signoff ptf_top_eco1  SIGNOFF PASS ptf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults  PASS
   signoff ptf_bank_eco2  SIGNOFF PASS ptf_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults  PASS
   signoff ptf_top_eco2  SIGNOFF PASS ptf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults  PASS
   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   scan_shift ptf_merge  2 chains, 5749 flops, every bit shifted through  PASS
   scan_shift ptf_top  12 chains, 32041 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing shift  setup 257.7 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing capture  setup 257.7 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   targets ptf_bank  SLVT 1.2% of 29526 cells, utilization 46.71% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.9% of 23219 cells, utilization 49.32% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.2% of 4028 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle_power_ratio  14.0% of full load (9.724 of 69.232 mW)  PASS
   eco1 scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   eco1 scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   eco1 scan_shift ptf_top  12 chains, 32049 flops, every bit shifted through  PASS
   eco1 xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco1 xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco1 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 flat_timing capture  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.1 ps (u_bank_se)  PASS
   eco1 targets ptf_bank  SLVT 1.2% of 29526 cells, utilization 46.71% (target 46%), 339 ports, 0 off their sides  PASS
   eco1 targets ptf_merge  SLVT 4.9% of 23232 cells, utilization 49.35% (target 50%), 367 ports, 0 off their sides  PASS
   eco1 targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   eco1 idle_power_ratio  14.1% of full load (9.735 of 69.281 mW)  PASS
   eco2 scan_shift ptf_bank  2 chains, 6409 flops, every bit shifted through  PASS
   eco2 scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   eco2 scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   eco2 xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco2 xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco2 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 flat_timing capture  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   eco2 targets ptf_bank  SLVT 1.6% of 29894 cells, utilization 47.02% (target 46%), 339 ports, 0 off their sides  PASS
   eco2 targets ptf_merge  SLVT 4.9% of 23232 cells, utilization 49.35% (target 50%), 367 ports, 0 off their sides  PASS
   eco2 targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   eco2 idle_power_ratio  14.3% of full load (9.910 of 69.480 mW)  PASS
   signoff: every step passed

3 Verdicts and figures
======================

The table gives each configuration's verdict and main figures from its
report. Setup and hold are the worst over all modes and corners.

================ ============ ======== ======== ====== ======= ====== ======== ========= ========
Configuration    Verdict      Setup    Hold     Added  Removed Moved  IR drop  Run time  Checks
================ ============ ======== ======== ====== ======= ====== ======== ========= ========
ptf_bank         SIGNOFF PASS 32.5 ps  7.6 ps   .      .       .      0.78%    24 min    29
ptf_merge        SIGNOFF PASS 30.6 ps  9.9 ps   .      .       .      0.43%    22 min    29
ptf_top          SIGNOFF PASS 68.7 ps  11.5 ps  .      .       .      1.07%    44 min    30
ptf_merge_eco1   SIGNOFF PASS 31.3 ps  9.3 ps   26     13      0      0.43%    24 min    30
ptf_top_eco1     SIGNOFF PASS 69.3 ps  11.5 ps  17     6       0      1.07%    45 min    31
ptf_bank_eco2    SIGNOFF PASS 32.5 ps  8.4 ps   611    243     0      0.78%    29 min    30
ptf_top_eco2     SIGNOFF PASS 69.3 ps  11.5 ps  17     6       0      1.07%    44 min    31
================ ============ ======== ======== ====== ======= ====== ======== ========= ========

The checks that had nothing to judge were antenna (the kit has no antenna
rules), rebuilt (no committed view is compared), faults (no fault of the
project's own is planted), frozen at the base levels and levels at the
partitions.

The late changes touch two paths that the ECO stages report at SS. The
E6 loop of the merge has 152.9 ps of slack in the base and 132.7 ps after
ECO 1, and eco2 leaves it at that. The bank's threshold path has 42.2 ps in
the base and eco1, and 71.2 ps after ECO 2.

4 What was not run
==================

The hand-off views and CI are not part of ``make signoff``. In the same
clone after the run, ``make handoff`` wrote the views of the base, eco1 and
eco2, and every file check passed (60 lines), as did
``make handoff-bad-input``, which found every planted fault in each
revision. CI passed alone in a clean clone of bc44528 in 12.0 minutes
(runs/ci_flow.rst).
The bench case of the threshold rule's limit (specification 10.2.1), added
after the release commit, is not in it. That case passed in run limit-1
below.

5 Run limit-1
=============

Run limit-1 ran the bench, coverage and mutant checks of ``ptf_bank_eco2``
(``signoff run --only bench,coverage,mutants``) in the working build at
24c8647, with the masked_max case of a hot group paused into the next
block. All 11 bench tests passed, line coverage was 100% and branch
coverage 97.96%, and the draws caught 28 of 30 mutants and 16 of 20 control
mutants, as in the release run.
