.. ==========================================================================
.. outline_2.rst  Die-derived bank outline and spare cells, run final-3
.. ==========================================================================

================================================
Die-derived bank outline and spare cells, final-3
================================================

1 Cause
=======

In run final-2 the bank core kept the first outline's 114 to 86 (131.760 x
99.360 um). The die takes its height from the banks and its width from the
1.6 to 1 ratio, and the merge takes its width from its own utilization, so
the rest of the width fell to the east strip. That strip was 21.7 um wide
against 10 um on the other edges, about 2,750 um2 that held only a few port
buffers, and the die of 88,488 um2 lay over the top's outline goal of
86,500 um2.

2 Fix
=====

flow/lib/outline.tcl now derives the outline for all three levels
(specification 8.1). The bank die height steps by eight rows, and the
lowest step whose bank core reaches the core area sized from synthesis is
taken. The banks then take the width that the die leaves after the strips,
the channels and the merge.

The first trial (47913ca) kept the bank's four-row margin and gave a bank
core of 133.488 x 97.200 um. The routed bank reached 47.65% against its 46%
target, over the 1.5 points that the targets check allows. Commit bce28bd
put the bank core two rows and one track step inside its die, which gives
134.352 x 98.280 um in the same 135.216 x 99.360 um die, and the routed
bank came to 46.71%.

With the narrower east strip, the top's own cells crowded the middle channel
beside ``u_bank_se``. The top's global route left one gcell edge over
capacity (x 229.7 um, y 110.0 um, 27 tracks on 26) before and after repair.
A lower global-route layer adjustment on M2 to M5 (0.20 for 0.25) moved the
overflow by one gcell and did not remove it, and was taken back. A
placement density of 0.40 for 0.50 spread the cells along the channel, and
the global route then had no overflow.

Commit 47913ca also placed twenty spare cells beside ``u_threshold`` in the
bank and beside the trigger state in the merge (specification 8.3). Their
supply pins stayed unconnected until the final stage, which CI's flow check
at global placement found. Commit 78303a6 adds a ``global_connect`` after
them. Both partitions rebuilt at 78303a6 give final DEF files identical
byte for byte to those of final-3, and the flow check at global placement
passes.

3 Results
=========

The table compares run final-2 with run final-3 (a clean clone at a789b50,
``make signoff``). The before figures of wire length come from a rebuild of
final-2's commit 5d77223, whose flow is deterministic. Setup and hold are
the sign-off command's worst slack over all modes and corners.

====================== ====================== ======================
Figure                 final-2                final-3
====================== ====================== ======================
Die (um)               376.272 x 235.170      369.360 x 230.850
Die area (um2)         88,488                 85,267
East strip (um)        21.7                   10.16
Widest channel (um)    11.976                 11.976
Bank die (um)          133.488 x 101.520      135.216 x 99.360
Merge die (um)         53.568 x 215.040       54.864 x 210.672
Utilization, bank      46.97%                 46.71%
Utilization, merge     49.41%                 49.32%
Setup, bank            36.5 ps                32.5 ps
Setup, merge           36.7 ps                30.6 ps
Setup, top             71.9 ps                68.7 ps
Setup, flat (func)     25.6 ps                27.8 ps
TNS, every level       0                      0
Hold, bank             12.9 ps                7.6 ps
Hold, merge            9.7 ps                 9.9 ps
Hold, top              13.5 ps                11.5 ps
Hold, flat             9.8 ps                 10.0 ps
Wire length, bank      170,822 um             170,779 um
Wire length, merge     158,565 um             156,528 um
Wire length, top       110,207 um             111,540 um
IR drop, bank          0.66%                  0.78%
IR drop, merge         0.25%                  0.43%
IR drop, top           1.15%                  1.07%
====================== ====================== ======================

The bank's hold slack fell from 12.9 to 7.6 ps in its own run, and flat
timing across the hierarchy reads 10.0 ps. The merge's drop rose from 0.25%
to 0.43% with its narrower, taller core, and every drop stays within its
share of the 3% limit (1% a partition, 2% the top).

4 Spare cells
=============

Each partition holds one set of twenty spare cells and twenty ties, counted
in the routed netlists of final-3.

==================== ===================== =====================
Cell                 ``ptf_bank``          ``ptf_merge``
==================== ===================== =====================
NAND2x1              4                     4
NOR2x1               4                     4
INVx2                4                     4
BUFx2                2                     2
AO22x1, AOI22x1      2 + 2                 2 + 2
SDFHx1               2                     2
TIELOx1              20                    20
==================== ===================== =====================

The bank's set stands near (70.0, 70.7) um, the centre of the threshold
registers, and the merge's near (36.9, 47.6) um, the centre of the trigger
state.

5 Not checked
=============

The sign-off command's lock item compares the limits files with the locked
copy kept beside the project. The clean clone of final-3 stood where no such
copy was, so the item was not applicable there. ``signoff lock`` in the
working checkout at the same limits reported "LOCK PASS" (0 of 3 locked files missing or changed).
