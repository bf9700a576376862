.. ==========================================================================
.. ptf_top_signoff.rst  First whole sign-off run of the top
.. ==========================================================================

==================================
ptf_top, first whole sign-off run
==================================

1 Run
=====

``signoff run signoff/ptf_top.toml -j 4`` was run once on the routed top of
run top-7 (``ptf_top_route.rst``), with the partition views and GDS of the
third partition route. It took 75 minutes, 62 of them in the DRC deck on 171
of the die's 851 windows. No other whole run was active. The verdict was:

.. code-block:: text

   SIGNOFF FAIL ptf_top (not signed off): 5 passed; failed: mutants, gatesim,
   equiv, rtl, structure, placement, macros, grid, routing, antenna, power, ir,
   corners, parasitics, slack, clocks, electrical, sdc, constrained,
   exceptions, goals; open: crossings, drc, lvs, levels, record

Only the mutants check failed on its own figure. Every other failed check
passed all of its own items and failed one item alone, because a row of
``signoff/pending`` (``ptf_*:routing`` and the like) no longer covers a miss
at this level:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 454 s
           fail pending/*: nothing fails under the pending row ptf_*:routing: remove the row

2 Figures
=========

The table gives the main figures of the run. Timing is by the partitions'
views, so paths inside the partitions are left out (the flat figures are in
``ptf_top_route.rst``).

=============================== ============== =================================
Figure                          Value          Limit or note
=============================== ============== =================================
Setup slack, func SS            54.2 ps        every mode and corner met
Hold slack, func FF             9.7 ps
Setup slack, shift and capture  289.6 ps       SS
Clock latency, SS               328.8 ps       top registers
Clock skew                      29.6 ps
Port register skew              11.2 ps        at most 44.4 ps
Clock pin slew, TT              25.4 ps        at most 60 ps
Router markers                  0
DRC markers beyond stock rules  0              67,288 markers in stock rules
Signal wire                     106.6 mm       4.7 mm on M7
Static IR drop                  0.17%          top cells alone, at most 2%
Power                           1.33 mW        top cells alone
Utilization                     76.16%
Cells (no fill or taps)         3,783          2,195 at synthesis
=============================== ============== =================================

The power and IR figures leave the partitions out, because their views
state no power, so both are estimates of the top's own share.

3 Open and failed items
=======================

The items below failed or stayed open. The first is the flow's and was
mended after the run.

- ``lvs`` and ``drc``: ``gds/cells: 2 cells differ between the GDS and the
  database: ptf_merge is not drawn as in its library, ptf_bank is not drawn
  as in its library``. The stream had copied the partitions' pin shapes to
  the drawn datatype inside the partition cells, so they no longer matched
  their own ``final.gds``, and LVS traced no connection. The stream now draws
  those shapes in the top cell at each partition instance, where extra
  shapes are allowed, and leaves the partition cells as their GDS has them.
  Section 4 gives the LVS run on the mended GDS.
- ``crossings``: ``reset/ring_rst_n`` fails on 186 ``ring_clk`` registers,
  for example ``ring_rst_n to u_config_crossing.pending: stage 1 of 2
  (u_config_crossing.pending) must feed one flip-flop of its own clock``. The
  ring reset leaves ``u_ring_reset_sync`` through its test bypass and reaches
  the ring registers' synchronous resets directly, while the core reset is
  retimed by one register first. The routed netlist keeps the synthesized
  structure of the synchronizer, so the cause lies in the RTL or the crossing
  entries, not in the layout.
- ``mutants``: 23 of 30 caught (76.7%, at least 85%). This is the bench's.
- ``levels``: neither partition has a passing whole run on its present GDS
  and RTL.
- ``record``: the run was made without ``--record``, so ``runs/signoff.csv``
  has no row for the top.
- The pending rows ``ptf_*:routing``, ``placement``, ``grid`` and the other
  checks listed in section 1 now fail the top, because nothing fails under
  them there. They must be narrowed to the partitions that still need them.

4 LVS on the mended GDS
=======================

After the stream was mended, the top was built again from placement, which
gave a ``final.def`` and ``final.v`` identical to those of the run above, and
``signoff run signoff/ptf_top.toml --only lvs`` was run on the new GDS.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 799 s
           fail pending/*: nothing fails under the pending row ptf_*:lvs: remove the row
           note: traced to their pins, and not checked inside: ptf_bank, ptf_merge

Every item of the check passed, and the one that failed is the pending row
again. The GDS's metal and vias now reach every pin of the top, the
partitions included.

5 Own checks
============

The own checks of ``scripts/signoff.mk`` that need the routed top were run on
this layout, into a check folder of their own. Flat timing, clock balance,
targets and scan passed, as ``ptf_top_route.rst`` lists. The two that
failed are open items of ``signoff/pending``:

.. code-block:: text

   xcheck ptf_top netlist  2 of 18 control outputs unknown after both resets  FAIL
   idle_power_ratio  25.5% of full load (17.735 of 69.529 mW), above the limit of 15%  FAIL

The idle ratio fell from 30.9% with the placed top to 25.5% with the routed
top, whose clock tree is now in the figures.

The checks that the top flow adds were each seen to fail once on a bad input,
as the table shows.

=============================== ============================================ ==============================================================
Check                           Bad input                                    Line
=============================== ============================================ ==============================================================
Route stage, guides             database from before the global route        ``route: 683 nets have no guides, first net2404``
Route stage, overflow           second global route of top-4 and top-6       ``route: 1 gcell edges over capacity``
Clock balance in the flow       bank mean insertion raised by 100 ps         ``balance: u_bank_nw/clk is 90.0 ps late at SS``
GDS merge                       RVT cell layouts alone                       ``stream: no layout for 1 cells, first ['ICGx5_ASAP7_75t_SL']``
=============================== ============================================ ==============================================================

6 Not covered
=============

The DRC deck ran on a fifth of the windows, and the partitions' SRAMs have
typical views only. The whole run was not repeated after the stream was
mended, so drc on the new GDS was not run. It adds shapes only on the pins
of the partitions and the top, where the earlier GDS had them on the pin
datatype.
