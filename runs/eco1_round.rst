.. ==========================================================================
.. eco1_round.rst  ECO 1 on the routed merge and top, run eco1-1
.. ==========================================================================

=====================================================
ECO 1 on the routed merge and top, run eco1-1
=====================================================

1 Run
=====

ECO 1 adds the hold-off after an open (specification, section 10.1) to the
routed merge and carries its flag into TRIG_STATUS at the top. Run eco1-1
took both levels from the base databases to GDS with ``make THREADS=4
eco1-layout eco1-layout-equiv``. The base databases were built at 78303a6,
the netlist freeze, with four threads in the same build folder, and the RTL
patches are those of 45d1c3b (``eco/eco1/rtl_merge.patch`` and
``eco/eco1/rtl_top.patch``). The merge took about 3 minutes and the top
about 4, most of it in the GDS merge and the equivalence run.

Each level goes through three steps. ``scripts/eco_patch.py`` compares the
base's routed netlist with the synthesis of the patched RTL by the functions
of their register inputs and outputs, and writes the edits as a Tcl patch.
``flow/eco_place.tcl`` applies it to the routed database with the fillers
out, places the new cells with every base cell locked, repairs the new
logic alone and routes the touched nets globally. ``flow/eco_route.tcl``
routes them in detail, fills and extracts.

2 Patch
=======

The comparison found the endpoints below changed. A rewired net keeps its
driver's function in the base and hands its loads to a new gate.

=========== ========= ======== ============ ============ ==========
Level       Endpoints Rewired  Cells added  Of them      Cells
            changed   nets     by the patch registers    removed
=========== ========= ======== ============ ============ ==========
ptf_merge   87        1        22           6            2
ptf_top     3         0        13           2            6
=========== ========= ======== ============ ============ ==========

In the merge, the restart out of ``IDLE`` reaches 22 loads through one
OA22 gate of the base. Its loads move to a new OA33 gate that adds the
hold-off input, so the loop gains one gate input as the RTL intends, and
the old gate goes. This one rewiring fixes 80 of the endpoints (the state,
time, bound and count registers of the trigger). The flag and its 5-bit
counter, with their 16 gates, are copied from the synthesis, and
``sts_spare`` leaves its tie for the existing port buffer. At the top, the
new bit 120 of the status crossing (``shadow[120]`` on ``clk``,
``ring_status[120]`` on ``ring_clk``) and the read data of TRIG_STATUS take
eleven new gates in place of six in the read multiplexer.

3 Layout
========

The table gives the layout's own counts. Two of the merge's six new
registers are the spare flops ``spare_trigger_18`` and ``spare_trigger_19``,
which became ``u_trigger.holdoff`` and ``holdoff_count[0]`` and count as
kept cells, while their six tie cells count as removed.

=========== ======= ======= ======= ======= ========= ============== ========
Level       Added   Removed Moved   Resized Renamed   Nets rerouted  Markers
=========== ======= ======= ======= ======= ========= ============== ========
ptf_merge   21      8       0       1       3         36             0
ptf_top     17      6       0       0       0         51             0
=========== ======= ======= ======= ======= ========= ============== ========

All six merge flops sit on ``clknet_leaf_32_clk``, the ungated leaf of the
spare flops beside the trigger state, which grows from 9 to 13 sinks. They
follow ``u_trigger.lane_source[2]`` in merge chain 0, now 2,880 flops long.
The top's flops take the nearest leaves of their clocks
(``clknet_leaf_17_clk`` and ``clknet_leaf_6_ring_clk``) and join chain 10
after ``u_time_base.load`` and chain 11 after ``u_ring.cfg_thr_offset[1]``.
The resized cell is a spare flop turned from the R to the L flavour that
synthesis chose for the flag. Repair of the new cells added one buffer in
the merge and four at the top, and no antenna violation was left.

4 Timing
========

The table compares the base and eco1 on extracted wires. Hold is at FF,
and the loop is the worst path among ``u_trigger.state*``,
``held_count*``, ``first_time*`` and ``holdoff``.

=========== ============================ ========= ========
Level       Figure                       Base      eco1
=========== ============================ ========= ========
ptf_merge   setup WNS, SS (ps)           28.6      28.6
ptf_merge   hold WNS, SS / FF (ps)       26.5/10.0 26.5/10.0
ptf_merge   E6 loop setup, SS (ps)       152.9     132.7
ptf_merge   E6 loop hold, FF (ps)        24.1      24.1
ptf_merge   hold-off counter setup, SS   none      274.2
ptf_top     setup WNS, SS (ps)           72.5      66.9
ptf_top     hold WNS, SS / FF (ps)       34.7/11.8 34.7/11.8
=========== ============================ ========= ========

The loop's worst path keeps its ends (``u_trigger.state[1]`` to
``first_time[10]``). The new gate carries the 22 loads with a 117 ps slew,
which costs 20 ps:

::

    22   17.76  116.57   77.38  482.39 ^ eco1_gate_10/Y (OA33x2_ASAP7_75t_L)
                                132.71   slack (MET)

The global-route estimate of the top read -6.5 ps before detailed
routing, against 66.9 ps on the extracted layout. The extracted figure
stands, and the estimate was not acted on.

5 Proof
=======

Both routed netlists were proved equal to the patched RTL by the
equivalence run of ``make eco1-layout-equiv`` (EQUIVALENT, 14 s for the
merge). The scan shift check passed on both levels with ``BUILD=build/eco1``:
two merge chains of 5,755 flops, and twelve top chains of 32,049 flops,
every bit shifted through.

A part of the merge's sign-off configuration was run on this layout, with
``--only frozen,slack,electrical,routing,antenna,placement``. It gave
SIGNOFF PARTIAL with every check run passed: placement, frozen (with the 14
clock-tree changes of its except list), electrical, slack (54 items, setup
31.3 ps and hold 9.3 ps) and routing. Antenna is not applicable on this
kit.

The first merge run kept the base names of three registers whose synthesis
suffix had changed (``trig_count[0..2]``). The equivalence run then ended
INCONCLUSIVE after its 300 s budget, with "registers without partner" in
its diagnosis. The patch now renames such registers to the synthesis names
and updates the chain list, and the proof takes 14 s.

The comparison script was run on bad inputs. A new netlist without
``u_link.word_valid``, one without the port ``sts_spare`` and a base with
an unknown cell master each stop it with an error.

6 Not checked here
==================

The whole sign-off runs of the eco1 configurations, with their equiv, rtl,
DRC and LVS checks, and the gate-level bench were not part of this run.
