.. ==========================================================================
.. grade_reading.rst  First reading of the 1.2 GHz grade, runs grade-1 to grade-3
.. ==========================================================================

===========================================================
First reading of the 1.2 GHz grade, runs grade-1 to grade-3
===========================================================

1 Run
=====

The eco2 RTL (base, ECO 1 and ECO 2) was laid out with the release flow and
its settings, with the grade's constraints alone changed (``clk`` at 833.3 ps,
edge counts at 462 ps a side, crossing bound 833.3 ps). Run grade-1 took the
bank and the merge through the clock tree with ``make -j2 grade-cts
THREADS=7``, and then on with ``make grade``, where the bank's global route
stopped on overflow (section 4). The top was first placed in run grade-3,
with the partitions' routed views. The bank's stages up to the clock tree
are the same in every later run, because the settings that followed change
only its global route. The groups were sorted by ``scripts/path_groups.tcl``,
which times a stage's database at SS and puts each setup endpoint below a
margin (40 ps here) into a group by its start and end registers.

The stage after global placement is timing-driven placement with no repair
yet, so its slacks show what synthesis left. The placement stage repairs
setup with a 10 ps margin, and the clock tree stage repairs setup and hold.

2 Endpoints by group
====================

Failing endpoints are those below 0 ps. The counts in brackets are the
endpoints below 40 ps. A dash means no endpoint below 40 ps.

======================== ===================== ================= =================
Group                    Global placement      Placement         Clock tree
======================== ===================== ================= =================
bank threshold           --                    32.4 ps (1)       33.7 ps (1)
bank neighborhood sums   -2.5 ps, 1 failing    34.7 ps (1)       25.8 ps (3)
bank memory write flags  -226.9 ps, 65 failing --                18.8 ps (7)
bank ports (edge gate)   --                    --                22.7 ps (2)
merge sort               23.2 ps (13)          22.0 ps (12)      not sorted
merge event link         14.5 ps (7)           --                not sorted
merge ports              29.4 ps (1)           30.4 ps (1)       not sorted
E6 loop                  --                    --                --
top ports (scan_out)     -72.0 ps, 2 failing   --                --
top config crossing      -23.7 ps, 2 failing   --                --
top edge-count crossing  --                    --                --
======================== ===================== ================= =================

The merge's clock tree stage of grade-1 ended at 12.4 ps setup and 6.0 ps
hold, with 20.5% SLVT cells. Its groups were sorted only after the density
change of run grade-3 (runs/grade_closure.rst).

Every failing endpoint before repair has a plain cause that the placement
repair removes:

* The 65 bank endpoints are the row-written flags of the delay memory, which
  ``lane_valid[0]`` reaches through a fanout of 64 with no buffer yet.
* The neighborhood endpoint is one group-active flag behind a nine-input sum.
* The top's two port endpoints are the merge's scan outputs in func mode,
  held to the 100 ps scan budget on top wire that had no buffer yet.
* The two top endpoints of the configuration crossing are paths of a core
  configuration register back to its own input through the load enable,
  before buffering and sizing.

After placement no endpoint of any level fails, and none of the groups that
the closure plan names (threshold arithmetic, neighborhood sums and edge
counts, merge sort, E6 loop, event link, the top's edge-count crossing and
the ports) is below 18 ps. The E6 loop keeps 137.0 ps in the routed merge of
run grade-5 and 148.2 ps in that of grade-6, and the bank threshold path
(group averages to quarter maxima) keeps 68.1 and 71.4 ps.

3 Figures
=========

================ ========= ========= ========= ========= ========= ==========
Level, stage     WNS (ps)  TNS (ps)  Hold (ps) SLVT (%)  Util. (%) Run
================ ========= ========= ========= ========= ========= ==========
bank, place      32.4      0.0       -35.7     1.30      43.63     grade-1
bank, clock tree 18.8      0.0       10.1      2.54      46.57     grade-1
merge, place     22.0      0.0       -10.6     --        --        grade-1
merge, clock     12.4      0.0       6.0       20.50     50.10     grade-1
tree
top, place       129.9     0.0       35.6      0.23      78.51     grade-3
top, clock tree  45.5      0.0       11.2      0.10      78.53     grade-3
================ ========= ========= ========= ========= ========= ==========

For comparison, the release bank at 888.9 ps had 57.5 ps after placement
and 29.8 ps after the clock tree.

4 Conclusion
============

The grade needs no RTL change. The specification's pipelining already leaves
the arithmetic groups at least 18 ps at 833.3 ps once placed and repaired,
so the grade keeps the eco2 microarchitecture and RTL, with no patch of its
own. What stopped the flow was routing: the bank's global route left 23 M6
gcell edges one track over capacity, and later runs met the same in the
merge and the top. Those are the closure rounds of runs/grade_closure.rst.
