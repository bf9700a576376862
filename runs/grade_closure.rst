.. ==========================================================================
.. grade_closure.rst  Closure rounds of the 1.2 GHz grade, runs grade-1 to grade-6
.. ==========================================================================

============================================================
Closure rounds of the 1.2 GHz grade, runs grade-1 to grade-6
============================================================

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
grade-5   bank,     sign-off of the partitions  the pin placer follows the  pins from lists of
          merge,    (runs so-bank-fast-1,       netlist, so 99 bank and 4   the eco2 layouts;
          top       so-merge-fast-2): the       merge pins left their eco2  each repair also
                    drop-in check found moved   places; case analysis hides repairs the scan
                    pins, and 25 merge SE pins  the scan_en tree's slew     enable tree
                    were over the 0.32 ns slew  from the repair
                    limit (0.40 ns)
grade-6   --        GDS of every level          --                          --
========= ========= =========================== =========================== ===================

The density change of grade-4 only moved the top's overflow, so grade-5 went
back to the release density and gave M2 one more track in each gcell
instead. M2 carries 8% of its capacity over the top, and every edge over
capacity had free tracks, so the smaller reserve costs detailed routing
little. The route of grade-5 ended with no violation at every level.

The first sign-off runs of the partitions, on the grade-5 layout, failed
where the flow does not look. The configurations check the ports, pin
shapes, pin order and outline of each level against the eco2 layout, and
the bank's south-edge pins and the merge's west-edge pins, which the pin
placer spreads by connectivity, had moved (99 and 4 pins). The top's die
pins follow the partition pins they serve, so ``scan_en`` and two
``scan_out`` pins of the top moved too. Each level of the grade now places
every signal pin from a list of its eco2 layout (``flow/fast/LEVEL.pins``),
written by ``scripts/pin_list.py`` through ``make grade-pin-lists`` and
committed. In the merge, 25 scan-enable pins of the trigger registers were
at up to 0.40 ns of slew at SS against 0.32 ns. The flow's timing holds
``scan_en`` at 0 by case analysis, so neither its repair nor its reports saw
that tree. With ``repair_scan_enable`` set, every ``repair_design`` of the
grade releases the case analysis for its own run (``flow/lib/repair.tcl``).
Those runs also found that the grade's design files still gave ``clk`` at
0.8889 ns, so the bench and the power runs of sign-off ran at the release
period. The grade's design files now carry 0.8333 ns and the grade's
constraints. Run grade-6 has the pins of the lists at every level and no
slew violation on the scan-enable trees with the case analysis released.

The floorplan stage stops on a pin list that does not fit the netlist. A
copy of the merge's list without ``evt_ready`` stopped it with ``pin list:
1 ports not in ...ptf_merge.pins, first evt_ready``, and a copy that put
``evt_ready`` on a layer M99 stopped it with ``line not understood or no
such port or layer``.

2 Figures before and after
==========================

Slack is that of the flow's own timing on extracted parasitics at the final
stage. SLVT is the share of the level's cells. The idle ratio is measured on
the whole top only (section 3).

===== ============== ======== ======== ========= ============= ======== =========
Level Run, stage     WNS (ps) TNS (ps) Hold (ps) Overflow      SLVT (%) Util. (%)
===== ============== ======== ======== ========= ============= ======== =========
bank  grade-1, GR    19.6     0.0      10.6      20            2.96     --
bank  grade-5, GR    19.5     0.0      10.8      0             2.98     46.79
bank  grade-5, final 26.5     0.0      9.0       --            2.98     46.79
bank  grade-6, final 26.1     0.0      11.3      --            1.33     46.60
merge grade-2, GR    12.1     0.0      10.0      0, 1 in route 20.14    50.39
merge grade-5, GR    20.6     0.0      10.1      0             6.72     49.62
merge grade-5, final 27.5     0.0      10.1      --            6.72     49.62
merge grade-6, final 19.0     0.0      8.4       --            10.33    49.51
top   grade-3, GR    60.2     0.0      12.3      2             0.13     78.53
top   grade-4, GR    58.3     0.0      10.1      1             0.20     78.54
top   grade-5, GR    60.5     0.0      12.6      0             0.13     78.53
top   grade-5, final 58.1     0.0      12.7      --            0.13     78.53
top   grade-6, final 58.1     0.0      13.3      --            0.41     78.53
===== ============== ======== ======== ========= ============= ======== =========

With the lower density the merge's repair chose far fewer SLVT cells (6.7%
of its cells against 20.1%), and 10.3% after the scan-enable repair of
grade-6. Over the whole top grade-6 has 3,977 SLVT cells of 144,300 (2.8%),
against 32%.

3 Whole-top checks
==================

The own checks of the grade's top (``make fast-checks``) passed on the
grade-5 layout (run fast-checks-1) and again on the grade-6 layout (run
fast-checks-2). The table gives both. The bench runs of the power check
used ``+period_ns=0.8333`` in both activity windows. The bench keeps the
dark-count rate per cycle of 1.125 GHz, about 7% above 100 kcps at
1.2 GHz, so the idle ratio is conservative.

========================== ========================= =========================
Check                      fast-checks-1 (grade-5)   fast-checks-2 (grade-6)
========================== ========================= =========================
Scan shift, 12 chains      32,117 flops, every bit   32,117 flops, every bit
Four-state reset check     RTL and netlist, 18       RTL and netlist, 18
                           outputs known             outputs known
Flat timing, func          27.6 ps setup, 9.0 ps     34.1 ps setup, 9.4 ps
                           hold                      hold
Flat timing, shift and     298.7 ps, 9.0 ps          338.1 ps, 9.4 ps
capture
Clock balance (limit       +7.2 ps SS, -5.5 ps FF    +10.0 ps SS, +4.6 ps FF
30 ps)
Targets                    SLVT 3.0%, 6.7%, 0.1%;    SLVT 1.3%, 10.3%, 0.4%;
                           utilization 46.79%,       utilization 46.60%,
                           49.62%                    49.51%
Idle power ratio           14.3%                     14.2%
                           (10.652 of 74.451 mW)     (10.594 of 74.558 mW)
========================== ========================= =========================

4 Not needed
============

No round needed an RTL change, a threshold-voltage swap beyond what the
repair chose, or useful skew. The routed grade-5 levels had no setup, hold,
slew, capacitance or fanout violation in the flow's timing, so no fix on the
routed database was made before sign-off.
