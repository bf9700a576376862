.. ==========================================================================
.. final_build_3.rst  Clean build and whole sign-off at netlist freeze
.. ==========================================================================

==============================================================
Clean build and whole sign-off at netlist freeze, run final-3
==============================================================

1 Run
=====

Run final-3 is one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
CHECK_THREADS=4 THREADS=8`` in a clean clone of commit a789b50, with an
empty build folder. It built every level to GDS (7 minutes), ran the
sign-off command on ``ptf_bank``, ``ptf_merge`` and ``ptf_top`` one after the
other (31, 22 and 40 minutes), then the project's own checks (10 minutes). Every step
passed, and ``runs/signoff.csv`` holds the figures of the three runs.

The commits since final-2 that change the base are the die-derived outline
and the spare cells (47913ca, bce28bd, runs/outline_2.rst), the locked die
area goals (93fc604) and the top's placement density. Commit 78303a6, after
the run, joins the spare cells to the supply nets at global placement. The
partitions built at 78303a6 have final DEF files identical to those of
final-3, so the netlist freeze is declared at 78303a6 with the results of
final-3 (specification 8.2).

2 Summary
=========

``make signoff-summary`` gave the lines below.

.. code-block:: text

   build  every level to GDS  PASS
   signoff ptf_bank  SIGNOFF PASS ptf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record  PASS
   signoff ptf_merge  SIGNOFF PASS ptf_merge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record  PASS
   signoff ptf_top  SIGNOFF PASS ptf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record  PASS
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
   signoff: every step passed

3 Figures
=========

The table gives each level's main figures from its sign-off report. Setup
and hold are the worst over all modes and corners.

=========================== ================ ================ ================
Figure                      ptf_bank         ptf_merge        ptf_top
=========================== ================ ================ ================
Verdict                     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Die (um)                    135.216 x 99.360 54.864 x 210.672 369.360 x 230.850
Die area (um2), goal        13,435, 13,650   11,558, 11,600   85,267, 86,500
Utilization                 46.71%           49.32%           (top rows 78.54%)
Cells placed, synthesized   29,526, 23,833   23,219, 19,910   4,028, 2,196
Setup slack                 32.5 ps          30.6 ps          68.7 ps
Hold slack                  7.6 ps           9.9 ps           11.5 ps
Static IR drop              0.78%            0.43%            1.07%
Power (bench workload)      52.9 mW          17.3 mW          230.5 mW
Wire length                 170,779 um       156,528 um       111,540 um
Mutants, all and control    28/30, 16/20     28/30, 19/20     28/30, 15/20
Lines, branches             100%, 97.9%      100%, 97.6%      100%, 97.8%
=========================== ================ ================ ================

Power and IR drop rest on the typical-only SRAM views and the stated SRAM
power, so they are estimates. The excerpts runs/ptf_bank_signoff.txt,
ptf_merge_signoff.txt and ptf_top_signoff.txt hold the reports' check lines.

4 Not checked
=============

The lock item was not applicable, because the clean clone stood where the
locked copy of the limits could not be found. ``signoff lock`` in the
working checkout at the same limits passed (0 of 3 locked files missing or
changed). The top's DRC deck ran on the windows that the command draws, not
on the whole die, and its LVS traced metal to the cells' pins, since the kit
has no LVS deck. Both are notes of the command's report.
