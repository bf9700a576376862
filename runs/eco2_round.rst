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
ptf_bank    58        215      574          17           186
ptf_top     0         0        0            0            0
=========== ========= ======== ============ ============ ==========

Most rewired nets are the average bits of the groups and their inverted
copies. Each takes an OR or AND with the left-out term of its group
(``masked_in_block_q & ~all_masked_q``), so the mask term sits at the start
of the compare tree and the tree of the base is kept. 131 of the 215 bits
took the form that another bit of their bus had taken, because their own
effect shows in too few random values to fit a form on. Synthesis of the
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
cells count as removed. Repair of the new cells added 34 cells.

=========== ======= ======= ======= ======= ========= ============== ========
Level       Added   Removed Moved   Resized Renamed   Nets rerouted  Markers
=========== ======= ======= ======= ======= ========= ============== ========
ptf_bank    595     192     3       0       0         986            0
ptf_top     0       0       0       0       0         0              0
=========== ======= ======= ======= ======= ========= ============== ========

The 17 flops sit on five ungated leaves beside the threshold logic
(``clknet_leaf_47``, ``48``, ``51``, ``53`` and ``54_clk``) and join bank
chain 1, now 3,213 flops long. Repair moved three base cells (``_28654_``,
``_30025_`` and ``remap1971``) although every base cell was held, and
their nets were routed again. The incremental route left no overflow, and
the detailed route no marker or antenna violation.

4 Timing
========

The table compares eco1 and eco2 on extracted wires. The threshold path is
the worst from ``u_threshold.g_group*.average_q*`` to
``u_threshold.g_quarter*.quarter_q*``.

=========== ============================ ========= ========
Level       Figure                       eco1      eco2
=========== ============================ ========= ========
ptf_bank    setup WNS, SS (ps)           27.9      27.8
ptf_bank    hold WNS, SS / FF (ps)       32.3/6.6  26.3/6.6
ptf_bank    threshold path setup, SS     42.2      42.2
ptf_bank    threshold path hold, FF      36.4      33.0
ptf_top     setup WNS, SS (ps)           66.9      66.9
ptf_top     hold WNS, SS / FF (ps)       34.7/11.8 34.7/11.8
=========== ============================ ========= ========

Repair sized the new gates on the threshold path, so the mask term costs
the path no slack. It still runs from ``average_q[5]`` of group 0 to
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
whichever of the two is smaller. Letting the bits of a bus follow the form
of a sibling bit took the patch from 604 cells added and 235 removed to 574
and 186.

The first layout run stopped in the removal of a cell with two pins on one
net, whose net was taken out twice. Each net is now handled once.

6 Proof and checks
==================

The routed bank and top were proved equal to the patched RTL by ``make
eco2-layout-equiv`` (EQUIVALENT). The scan shift check passed on the eco2
bank (``make check-scan-ptf_bank BUILD=build/eco2``): two chains, 6,409
flops, every bit shifted through.

A part of the bank's sign-off configuration was run on this layout, with
``--only frozen,slack,electrical,routing,placement``. Every check run passed:
placement, frozen (with the clock-tree except list of the 17 new flops and
the two spare flops), electrical, slack (54 items, setup 32.5 ps, hold
7.5 ps) and routing. On the layout of the round before (604 cells added)
the same run had failed frozen on these 19 clock-tree changes, while the
except list was still empty. The whole sign-off runs of the eco2
configurations, with their equiv, rtl, DRC and LVS checks, were not part
of this run.
