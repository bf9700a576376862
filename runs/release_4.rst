.. ==========================================================================
.. release_4.rst  Release 1.3 build and sign-off, run release-4
.. ==========================================================================

==============================================
Release 1.3 build and sign-off, run release-4
==============================================

1 Run
=====

Run release-4 is one ``make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7 CHECK_THREADS=4 THREADS=5`` in a clean clone of commit
6aef606 under /work with an empty build folder, followed in the same clone
by ``make handoff`` and ``make handoff-bad-input``. It built the base, eco1,
eco2, eco3 and the 1.2 GHz grade to GDS, then ran the sign-off command with
the release bars on all twelve configurations, two at a time and each top
after its partitions, and the project's own checks at the top of each of
the five builds. The run started at 13:51; the build took 20 minutes, the twelve sign-off
runs ended 4 hours 5 minutes in, and the own checks 4 hours 31 minutes in.
The disk kept more than 100 GB free throughout.

Release 1.3 adds revision eco3 (runs/eco3_round.rst). Nothing that the
base, eco1, eco2 or the grade reads changed since release 1.2 (6099e0a),
except ``runs/signoff.csv``, which gained the rows of the two eco3
configurations.

2 Bench files
=============

=================================== ============================================
Configurations                      Bench and model
=================================== ============================================
ptf_bank, ptf_merge, ptf_top        ``tb/ptf_tb.sv``, ``tb/ptf_model.sv`` (the
                                    locked files), 9 runs
ptf_merge_eco1, ptf_top_eco1        ``build/eco1/src/tb/``, 10 runs
ptf_bank_eco2, ptf_top_eco2         ``build/eco2/src/tb/``, 11 runs
ptf_bank_eco3, ptf_top_eco3         ``build/eco3/src/tb/`` (eco2's with
                                    ``eco/eco3/tb_model_bench.patch``), 12 runs
ptf_bank_fast, ptf_merge_fast,      ``build/fast/src/tb/`` (a copy of eco2's),
ptf_top_fast                        11 runs
=================================== ============================================

3 Routed layouts and views
==========================

The build folders of run release-3 were deleted to free the disk after that
run, so the comparison is with a rebuild of its commit: a clean clone of
6099e0a built every level with ``make signoff-build`` in this session (the
flow had given the same DEFs in releases 1.0, 1.1 and 1.2). The routed DEF
of every level of the base, eco1, eco2 and the grade in run release-4
equals that rebuild byte for byte (ten files). The eco3 bank and top DEFs
equal those of run eco3-2, and the eco3 top DEF equals the eco2 top DEF.

``make handoff`` and ``make handoff-bad-input`` ran in the clone once the
build had ended, beside the first sign-off runs, with one thread: the
hand-off check passed for all five builds (100 file checks), and the
bad-input check found every planted fault in every build. The 48 hand-off
views of the base, eco1, eco2 and the grade equal those of the 6099e0a
rebuild byte for byte. Of the eco3 views, the abstract, netlist,
parasitics and SDC files equal eco2's; the GDS and the three timing models
differ. At the bank, the eco3 abstract equals eco2's and its three timing
models differ slightly (for example the last index of the slew tables,
306.576 against 306.764 ps).

4 Verdicts
==========

Every configuration gave SIGNOFF PASS with the release bars.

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
ptf_bank_eco3    SIGNOFF PASS 31 passed, frozen, goals and faults included  28 of 30, 16 of 20 100%, 100%
ptf_top_eco3     SIGNOFF PASS 31 passed, frozen, levels and goals included  28 of 30, 16 of 20 100%, 98.3%
ptf_bank_fast    SIGNOFF PASS 30 passed, frozen included                    28 of 30, 16 of 20 100%, 98.0%
ptf_merge_fast   SIGNOFF PASS 31 passed, frozen and faults included         28 of 30, 19 of 20 100%, 97.7%
ptf_top_fast     SIGNOFF PASS 31 passed, frozen and levels included         28 of 30, 15 of 20 100%, 97.9%
================ ============ ============================================= ================== ==================

The setup and hold slack, areas and utilization of every level of the base,
eco1, eco2 and the grade, and their mutant and coverage figures, equal those
of run release-3 (runs.csv), and the record check passed at every
configuration against ``runs/signoff.csv``, the two eco3 configurations
against the rows of the ``--record`` runs so-eco3-rec (runs/eco3_round.rst).

For eco3 the bank's frozen check kept all seven items (ports, pins, pin
order, outline, clock tree, placement and base layers) with 0 cells added,
removed, moved and resized and 32 nets rerouted, and its faults check
caught the bank without the limit in the bench's ``threshold_limit`` run.
The top's frozen check, from the eco2 routed netlist, kept ports, netlist
and clock tree with 0 cells added, removed and resized, and its levels check
read the reports of ``ptf_bank_eco3`` and ``ptf_merge_eco1`` of this run.
The eco3 bank has setup 32.4 ps and hold 7.4 ps over all modes and corners,
IR drop 0.78%, and the top setup 69.3 ps, hold 11.5 ps and IR drop 1.07%.
Short excerpts of each report are in runs/ (``*_signoff.txt``), all twelve
renewed from this run.

5 Own checks and hand-off
=========================

``make signoff`` ended with ``signoff: every step passed``. The lines of the
own checks at each build's top, scan lines and the targets of the
partitions left out:

.. code-block:: text

   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   idle_power_ratio  14.0% of full load (9.724 of 69.232 mW)  PASS
   eco1 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 idle_power_ratio  14.1% of full load (9.735 of 69.281 mW)  PASS
   eco2 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 idle_power_ratio  14.3% of full load (9.910 of 69.480 mW)  PASS
   eco3 scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   eco3 xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco3 flat_timing func  setup 27.1 ps (SS), hold 10.0 ps (FF)  PASS
   eco3 clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -8.8 ps (u_bank_se)  PASS
   eco3 targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, ... 6 channels, widest 11.976 um  PASS
   eco3 idle_power_ratio  14.3% of full load (9.912 of 69.490 mW)  PASS
   fast flat_timing func  setup 34.1 ps (SS), hold 9.4 ps (FF)  PASS
   fast idle_power_ratio  14.2% of full load (10.594 of 74.558 mW)  PASS

The eco3 flat timing's worst path is the bank's limit path (27.1 ps, as in
the bank's flow report). The ``METAL-ONLY PASS`` lines of ``make
eco3-metal-check`` and ``make eco3-top-check`` are in the build step of the
run, with the counts of runs/eco3_round.rst.
