.. ==========================================================================
.. eco3_round.rst  ECO 3, metal only on the routed eco2 bank, runs eco3-1 and eco3-2
.. ==========================================================================

=====================================================================
ECO 3, metal only on the routed eco2 bank, runs eco3-1 and eco3-2
=====================================================================

1 Run
=====

ECO 3 limits the bank's threshold to 27, the largest neighborhood sum
(specification, section 10.4). It is a metal-only change of the routed eco2
bank: only spare gates of section 8.3 and the metal and via layers change.
``make eco3-layout eco3-layout-equiv`` runs ``flow/eco/ptf_bank_eco3.tcl``
on ``build/eco2/ptf_bank/final.odb`` with four threads, copies the eco2 top
and merge unchanged, and merges the top GDS with the eco3 bank. The RTL
change is ``eco/eco3/rtl_bank.patch``. The stage takes about a minute.

Run eco3-1 was the first layout (commit 9e471ee). Run eco3-2 is the layout
of commit d71f334, rebuilt from an empty build folder in this session with
every base, eco1 and eco2 level; those levels' routed DEFs equal the ones
that commit 6099e0a (release 1.2) builds, byte for byte. Figures below are
from eco3-2 unless they say otherwise.

2 Change
========

The eco2 logic keeps driving the wanted threshold ``W`` (six bits) to the
change compare. Spare gates drive the register inputs with ``min(27, W)``:

.. code-block:: text

   D5 = 0
   D4 = W4 | W5                 D3 = W3 | W5
   D2 = W2 & ~W5 & ~(W4 & W3)
   D1 = W1 | C                  D0 = W0 | C
   C  = W5 | (W4 & W3 & W2)     (W > 27)

The stage finds the spares by name (``spare_threshold_*``) and master, and
takes the free one of a master nearest the cell it serves: the gate that
drives a register input nearest that register, the others nearest the eco2
logic. ``D5`` goes to the tie net of the freed tie nearest the bit 5
register. The stage stops if any cell is added, removed, moved or resized,
if a global-route edge overflows or if a route or antenna violation is
left.

============================ ====================== ======================
Spare                        Master                 eco3
============================ ====================== ======================
``spare_threshold_0`` to 3   NAND2x1                taken (4)
``spare_threshold_4`` to 6   NOR2x1                 free (3)
``spare_threshold_7``        NOR2x1                 taken
``spare_threshold_8``, 9, 11 INVx2                  taken (3)
``spare_threshold_10``       INVx2                  free
``spare_threshold_12``, 13   BUFx2                  taken (2)
``spare_threshold_14``, 15   AO22x1                 taken (2)
``spare_threshold_16``       AOI22x1                free
``spare_threshold_17``       AOI22x1                taken
``spare_threshold_18``, 19   SDFHx1                 taken by ECO 2
============================ ====================== ======================

The change took 13 of the 18 spare gates of the bank. Five stay free:
three NOR2x1, one INVx2 and one AOI22x1 (``build/eco3/ptf_bank/reports/
spares.txt``). The bank's set has 18 gates, not 16: section 8.3 lists four
NAND2x1, four NOR2x1, four INVx2, two BUFx2 and two each of AO22x1 and
AOI22x1.

3 Metal only
============

``make eco3-metal-check`` compares the eco2 and eco3 bank DEFs (components,
special nets, nets and clock wires) and GDS files (placements of every
standard cell and each layer below the first metal, listed from the kit's
layer map) with ``scripts/metal_only.py``. ``make eco3-top-check`` does the
same at the top. Both gave METAL-ONLY PASS in eco3-2:

=========== ======== ======= ======= ======= ======= ========= ========= =========== ==========
Level       Cells    Added   Removed Moved   Resized Renamed   Nets      Nets        Clock nets
                                                               added     rerouted    rerouted
=========== ======== ======= ======= ======= ======= ========= ========= =========== ==========
ptf_bank    264,157  0       0       0       0       0         13        19          0
ptf_top     534,496  0       0       0       0       0         0         0           0
=========== ======== ======= ======= ======= ======= ========= ========= =========== ==========

The cell counts include fill, tap and tie cells. The 19 rerouted bank nets
are the six threshold register inputs of eco2 and the 13 spare tie nets
whose spare input was reconnected; every one of them was reconnected, and
no other net lost a wire. Both special nets are equal, so the power grid is
unchanged, and every layer below M1 (well, fin, Gate, Dummy, GCut, Active,
Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT, SRAMDRC, SRAMVT and the
well and substrate pins) has the same shapes in both GDS files. The GDS
differs from eco2 on M2 to M6 and V1 to V5; M1 is equal. The bank's
abstract (LEF) of eco3 equals eco2's byte for byte; its timing models differ
slightly.

``make eco3-metal-check-bad-input`` runs the script on three planted
faults, a moved DEF cell, an added Gate shape and a moved GDS cell, and
each is caught.

The sign-off command's frozen check of ``ptf_bank_eco3`` against the eco2
bank DEF, in run so-eco3-2, kept all seven items (ports, pins, pin order,
outline, clock tree, placement and base layers, 0 changes each) and gave 0
cells added, removed, moved and resized and 32 nets rerouted, the 13 new
nets and the 19 reconnected ones. Its goals hold the four cell counts at 0.
At the top, whose DEF equals eco2's byte for byte, the command's frozen
check starts from the eco2 top's routed netlist, since it does not take a
start equal to the final layout; it kept ports, netlist and clock tree with
0 cells added, removed and resized, and the own comparison above covers
the layout.

4 Timing
========

=========== ============================ ========= =========
Level       Figure (flow, extracted)     eco2      eco3
=========== ============================ ========= =========
ptf_bank    setup WNS, SS (ps)           27.8      27.1
ptf_bank    hold WNS, FF (ps)            6.6       6.6
ptf_bank    threshold register setup, SS 131.1     27.1
ptf_bank    threshold register hold, FF  56.9      106.9
ptf_bank    threshold compare setup, SS  48.2      47.2
=========== ============================ ========= =========

The new worst path of the bank runs from ``u_threshold.offset_aligned[0]``
through the eco2 adder and the limit gates to ``u_threshold.threshold[1]``.
Its two long wires go to the spares and back, about 60 um each way.

Run so-eco3-2 is the whole sign-off run of ``ptf_bank_eco3`` (``signoff
run -j 7``) on this layout, without the release bars. Every check passed
but the record check, which found no row of the configuration in
runs/signoff.csv. The rows of ``ptf_bank_eco3`` and ``ptf_top_eco3`` were
then written by runs with ``--record`` (so-eco3-rec) on the checks that give
the recorded figures (bench, size, design, structure, placement, routing,
parasitics, slack, corners, power, exceptions, constrained, clocks, sdc,
electrical, frozen and goals). The top counts a partition's power from that
partition's own report only when the report read the partition's GDS, so
``ptf_merge_eco1`` was run with bench, power and LVS first; without it the
top's power came out at 213.4 mW, without the merge's 17.3 mW, and that
row was not kept. The top's recorded power is 230.7 mW, as in eco2. The
figures of so-eco3-2:

================================ ===================================================
Check                            Result
================================ ===================================================
bench                            12 runs pass, ``threshold_limit`` included
faults                           the bank without the limit fails
                                 ``threshold_limit`` (223 errors)
mutants                          28 of 30 caught, 16 of 20 control
coverage                         lines 207 of 207, branches 51 of 51
gatesim                          every run passes from three random states and
                                 all ones
equiv                            6,409 registers and 142 outputs equal to synthesis
slack                            setup 32.4 ps (SS, the base path
                                 ``partial_low[4]`` to ``scaled_q[9]``), hold
                                 7.4 ps (FF)
ir                               0.78% VDD, 0.74% VSS
drc, lvs                         0 violations, 0 shorts, 0 opens
frozen, goals                    as in section 3
================================ ===================================================

The limit path is not the bank's worst in the sign-off timing, so its
27.1 ps of the flow report is a lower bound there. ``make eco3-layout-equiv``
proved the routed bank equal to the eco3 RTL (EQUIVALENT), and the routed
eco3 bank against the eco2 RTL gave NOT-EQUIVALENT, as it must.

The own checks at the eco3 top (``make eco3-checks``) all passed:

.. code-block:: text

   scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 27.1 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -8.8 ps (u_bank_se)  PASS
   targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, ... widest 11.976 um  PASS
   idle_power_ratio  14.3% of full load (9.912 of 69.490 mW)  PASS

5 What was tried
================

- The first plan took the change flag's compare from the limited value, as
  the RTL of a fresh design would. The spares stand about 60 um from the
  threshold logic, and the compare path (48.2 ps at SS in eco2) has no
  slack for a second round trip, so the flag compares the wanted value.
  The flag then stays set while the limit acts (specification, 10.4.4).
- Run eco3-1 cut each taken spare's tie from its net and left the tie
  without a net. The sign-off command counted those 12 ties as removed
  cells. From eco3-2 the freed ties keep their nets, each now with no load,
  and the command counts no cell removed.
- A rule that took the maximum as 0 after a block in which no group was
  above threshold would also end the single-cell case of 10.4.3, but needs
  a flip-flop, and both spare flip-flops went to ECO 2.

The rule fitted the free spare gates and the timing at the first metal-only
attempt, so no placed functional ECO was laid out.
