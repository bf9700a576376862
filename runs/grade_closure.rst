.. ==========================================================================
.. grade_closure.rst  Closure rounds of the 1.2 GHz grade, runs grade-2 to grade-5
.. ==========================================================================

=====================================================
Closure rounds of the 1.2 GHz grade, runs grade-2 to -5
=====================================================

1 Rounds
========

The first reading (runs/grade_reading.rst) left no failing endpoint after
placement, so every round of the grade was a routing fix. Each round changed
one setting of the grade alone, in ``flow/fast/LEVEL.tcl``, which the grade's
stages read after the level's own settings. Each run rebuilt the grade with
``make -j2 grade THREADS=7`` from its floorplan, in about three minutes.

========= ========= =========================== =========================== ===================
Run       Level     What stopped it             Cause                       Fix for the next run
========= ========= =========================== =========================== ===================
grade-1   bank      global route, 20 gcell      one row of M6 edges at      M6 keeps 0.10 back
                    edges over after repair     y = 76.4 um over the west   instead of 0.15
                                                end of the east delay SRAM,
                                                each one track over, with
                                                free tracks
grade-2   merge     the route stage's own       a column of trigger store   placement density
                    global route, 1 edge over   logic at x = 19 to 23 um,   0.55 instead of
                                                y = 113 to 115 um, at 107%  0.60
                                                of what detailed routing
                                                can fill
grade-3   top       global route, 2 M2 edges    cells of the middle channel placement density
                    over after repair           between the east banks      0.36 instead of
                                                (x = 230 and 262 um)        0.40
grade-4   top       global route, 1 M2 edge     the same channel, at        density back to
                    over after repair           x = 235 um                  0.40; M2 keeps 0.20
                                                                            back instead of 0.25
grade-5   --        GDS of every level          --                          --
========= ========= =========================== =========================== ===================

The density change of grade-4 only moved the top's overflow, so grade-5 went
back to the release density and gave M2 one more track in each gcell
instead. M2 carries 8% of its capacity over the top, and every edge over
capacity had free tracks, so the smaller reserve costs detailed routing
little. The route of grade-5 ended with no violation at every level.

2 Figures before and after
==========================

Slack is that of the flow's own timing on extracted parasitics at the final
stage. SLVT is the share of the level's cells. The idle ratio is measured on
the whole top only (section 3).

========= ============= ========= ========= ========= ========= ========= =========
Level     Run, stage    WNS (ps)  TNS (ps)  Hold (ps) Overflow  SLVT (%)  Util. (%)
========= ============= ========= ========= ========= ========= ========= =========
bank      grade-1, GR   19.6      0.0       10.6      20        2.96      --
bank      grade-5, GR   19.5      0.0       10.8      0         2.98      46.79
bank      grade-5, final 26.5     0.0       9.0       --        2.98      46.79
merge     grade-2, GR   12.1      0.0       10.0      0 (1 in   20.14     50.39
                                                      route)
merge     grade-5, GR   20.6      0.0       10.1      0         6.72      49.62
merge     grade-5, final 27.5     0.0       10.1      --        6.72      49.62
top       grade-3, GR   60.2      0.0       12.3      2         0.13      78.53
top       grade-4, GR   58.3      0.0       10.1      1         0.20      78.54
top       grade-5, GR   60.5      0.0       12.6      0         0.13      78.53
top       grade-5, final 58.1     0.0       12.7      --        0.13      78.53
========= ============= ========= ========= ========= ========= ========= =========

With the lower density the merge's repair chose far fewer SLVT cells (6.7%
of its cells against 20.1%). Over the whole top the grade has 5,119 SLVT cells of 145,896
(3.5%), against 32%.

3 Whole-top checks
==================

The own checks of the grade's top (``make fast-checks``, run fast-checks-1)
passed on the grade-5 layout: scan shift through all 12 chains (32,117
flops), the four-state reset check on RTL and netlist, and flat timing in
func (27.6 ps setup at SS, 9.0 ps hold at FF), shift and capture (298.7 ps,
9.0 ps). The clock balance, target and idle power results are in
runs/grade_signoff.rst.

4 Not needed
============

No round needed an RTL change, a threshold-voltage swap beyond what the
repair chose, or useful skew. The routed grade-5 levels had no setup, hold,
slew, capacitance or fanout violation in the flow's timing, so no fix on the
routed database was made before sign-off.
