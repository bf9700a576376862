.. ==========================================================================
.. eco2_round.rst  ECO 2 on the routed bank and the top, run eco2-1
.. ==========================================================================

=====================================================
ECO 2 on the routed bank and the top, run eco2-1
=====================================================

1 Run
=====

ECO 2 takes the groups masked during a block out of the threshold maximum
(specification, section 10.2). Run eco2-1 took the bank and the top from
the eco1 databases to GDS with ``make THREADS=4 eco2-layout
eco2-layout-equiv``, with the RTL patch of 3a87efe (``eco/eco2/rtl_bank.patch``,
block record). The bank of eco1 is the base bank at 78303a6, copied into the
eco1 folder. The steps are those of ECO 1 (``runs/eco1_round.rst``, section
1). The bank took about 6 minutes, 4 of them in the netlist comparison.

2 Patch
=======

The comparison found 58 endpoints changed: the 40 bits of the four quarter
maxima, the 17 new registers (``masked_in_block_q[0..15]`` and
``all_masked_q``) and the enable of ``u_maximum_gate``, which now loads in
phase 4. The table gives the patch.

=========== ========= ======== ============ ============ ==========
Level       Endpoints Rewired  Cells added  Of them      Cells
            changed   nets     by the patch registers    removed
=========== ========= ======== ============ ============ ==========
ptf_bank    58        115      604          17           235
ptf_top     0         0        0            0            0
=========== ========= ======== ============ ============ ==========

The patch is the one that the scripts of 0c6139a compute, which run rev-1
signed off. Most rewired nets are the average bits of the groups and their
inverted copies. Each takes an OR or AND with the left-out term of its group
(``masked_in_block_q & ~all_masked_q``), so the mask term sits at the start
of the compare tree and the tree of the base is kept. Synthesis of the
patched RTL folds the term into the first compare gates of some groups,
where no single net of the base can take it, and there the comparison
copies that part of the tree. The patch is therefore four times the 140
gates of the estimate. A patch of copies alone was also computed and came
out larger (see section 5).

The top of eco2 has the RTL of eco1, and its comparison with the routed top
of eco1 found no change. Its database is that of eco1, timed again with the
bank views of eco2.

3 Layout
========

The table gives the layout's counts. Two of the 17 new registers are the
spare flops ``spare_threshold_18`` and ``spare_threshold_19``, whose six tie
cells count as removed. The counts are those of the sign-off command's
frozen check in run rev-1.

=========== ======= ======= ======= ======= ========= ============== ========
Level       Added   Removed Moved   Resized Renamed   Nets rerouted  Markers
=========== ======= ======= ======= ======= ========= ============== ========
ptf_bank    611     243     0       0       0         1,240          0
ptf_top     0       0       0       0       0         0              0
=========== ======= ======= ======= ======= ========= ============== ========

The 17 flops sit on five ungated leaves beside the threshold logic
(``clknet_leaf_47``, ``48``, ``51``, ``53`` and ``54_clk``) and join bank
chain 1, now 3,213 flops long. No base cell moved. The incremental route
left no overflow, and the detailed route no marker or antenna violation.

4 Timing
========

The table compares eco1 and eco2 on extracted wires. The threshold path is
the worst from ``u_threshold.g_group*.average_q*`` to
``u_threshold.g_quarter*.quarter_q*``.

=========== ============================ ========= ========
Level       Figure                       eco1      eco2
=========== ============================ ========= ========
ptf_bank    setup WNS, SS (ps)           27.9      27.8
ptf_bank    hold WNS, SS / FF (ps)       32.3/6.6  31.4/6.6
ptf_bank    threshold path setup, SS     42.2      71.2
ptf_bank    threshold path hold, FF      36.4      32.5
ptf_top     setup WNS, SS (ps)           66.9      66.9
ptf_top     hold WNS, SS / FF (ps)       34.7/11.8 34.7/11.8
=========== ============================ ========= ========

Repair sized the new gates on the threshold path, so the path gained
slack. It still runs from ``average_q[5]`` of group 0 to
``quarter_q[8]`` of quarter 0. The bank's worst path is again the one of
the base, from ``u_threshold.partial_low[4]`` to ``scaled_q[9]``:

::

    Startpoint: u_threshold.partial_low[4]$_DFF_P_
    Endpoint: u_threshold.scaled_q[9]$_DFF_P_
                                     27.83   slack (MET)

5 What failed on the way
========================

The first rounds of the comparison on the bank did not reach a small patch.
Fitting each rewiring on random values alone chose terms that agreed on
most values but not on all, such as a single group's mask without the
all-masked term. The values at the new registers are now drawn so that the
new registers are all at rest, one or two set, all set, or all but one or
two set, and a rewiring is fitted on those segments and kept only where no
passing endpoint fails. The order of set iteration also made the result
differ from call to call, so the script fixes its hash seed. A patch of
copies alone gave 552 cells added and 357 removed, and the script keeps
whichever of the two is smaller. A later trial (c1f560e) let the bits of a
bus follow the form of a sibling bit, which took the patch to 574 cells
added and 186 removed, but repair then moved three base cells. The revisions
had been signed off on the patch of 0c6139a, so that trial was reverted
(99e1f18) and waits for the next round.

The first layout run stopped in the removal of a cell with two pins on one
net, whose net was taken out twice. Each net is now handled once.

6 Proof and checks
==================

The routed bank and top were proved equal to the patched RTL by ``make
eco2-layout-equiv`` (EQUIVALENT). The scan shift check passed on the eco2
bank (``make check-scan-ptf_bank BUILD=build/eco2``): two chains, 6,409
flops, every bit shifted through.

The whole sign-off run of ``ptf_bank_eco2`` in run rev-1 gave SIGNOFF PASS
with 29 checks passed, among them frozen (19 clock-tree changes excepted,
0 moved cells against the goal of 200), equiv, rtl, DRC and LVS, with
setup 32.5 ps and hold 8.4 ps over all modes and corners
(runs/ptf_bank_eco2_signoff.txt).
