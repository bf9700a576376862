.. ==========================================================================
.. ptf_top_route.rst  Top clock tree, routing and GDS, runs top-3 to top-7
.. ==========================================================================

===================================================
ptf_top clock tree, routing and GDS, top-3 to top-7
===================================================

1 Result
========

Run top-7 took the top from placement to a merged GDS with ``make
ptf_top-gds`` on six threads, on the partition views written from the routed
partitions of routing.rst (third route). Each top stage takes under a
minute, and the GDS merge about two. The table gives the stage figures. WNS
is at SS and hold is the worse of SS and FF, with the partitions timed by
their views.

================= ========== ========== ========== ========= ======== ============ ============
Stage             WNS (ps)   TNS (ps)   Hold (ps)  Overflow  Markers  Area (um2)   Utilization
================= ========== ========== ========== ========= ======== ============ ============
4_place           126.5      0.0        28.1                          494.7        76.14%
5_cts             38.7       0.0        10.2                          511.2        76.16%
6_1_global_route  63.2       0.0        11.1       0                  512.0        76.16%
final, extracted  67.2       0.0        10.7       0         0        512.0        76.16%
================= ========== ========== ========== ========= ======== ============ ============

The own checks that need the routed top were run on it with the routed
partitions. Their verdict lines are below.

=================== ============================================================= =======
Check               Figure                                                        Verdict
=================== ============================================================= =======
flat_timing func    setup 35.2 ps (SS), hold 9.1 ps (FF)                          PASS
flat_timing shift   setup 287.7 ps (SS), hold 9.1 ps (FF)                         PASS
flat_timing capture setup 287.7 ps (SS), hold 9.1 ps (FF)                         PASS
clock_balance       SS -6.8 ps (``u_merge``), FF -8.3 ps (``u_bank_sw``)          PASS
targets ptf_top     SLVT 0.3% of 3,783 cells, 0 ports off their sides, 1.600:1    PASS
scan ptf_top        12 chains, 31,786 flops, every bit shifted through            PASS
xcheck netlist      ``scan_out[8]`` and ``scan_out[9]`` unknown after both resets FAIL
=================== ============================================================= =======

The worst flat setup and hold paths lie inside the partitions
(``u_neighborhood`` row sums in the banks, 35.2 ps, and ``u_store`` in the
merge, 9.1 ps), as in the partitions' own runs. The edge counts between the
banks keep 110 ps of hold at FF and 254 ps of setup at SS in the flat run, so
the top adds no hold buffer for them, and none of its 73 hold buffers lies on
an edge-count net. The xcheck miss is the merge chains' open item in
``signoff/pending``, and the top does not change it.

The tree drives the five partition clock pins and the 451 ``clk``
registers of the top. At the extracted layout the top registers see 339.9 ps
at SS (326.0 to 355.5) and 178.5 ps at FF. The ``ring_clk`` tree has 275
sinks on 18 buffers. The picture ``ptf_top_route.png`` shows the routed top
without its supply nets.

2 Partition views
=================

The views of routing.rst were timed with ideal clocks, so their clock tree
path arcs were zero and the tree builder took every partition clock pin for
a register. The views are now written from ``final.odb`` with propagated
clocks and the partition's SPEF, one corner a session. The table lists the
insertion delays that they carry, with the mean register arrival that each
view writes beside it.

=========== ========================= ===================== =====================
Partition   Latest register, SS (ps)  Mean, SS late (ps)    Mean, FF early (ps)
=========== ========================= ===================== =====================
ptf_bank    199.6                     159.6                 81.5
ptf_merge   182.6                     167.9                 87.6
=========== ========================= ===================== =====================

The tree builder balances the latest register of a partition (the model's
clock tree path), while the flat check compares mean arrivals. In the bank
the latest register is 40 ps after the mean, in the merge 15 ps.

3 Clock balance
===============

The first tree (top-3) put the partition clock pins at 172 to 191 ps and
delayed the top registers to a mean of 376.8 ps at SS, which balances the
latest partition registers. Against the means, the banks came 38 to 45 ps
early and the merge 17 ps early at the tree stage.

The global route stage therefore delays each partition clock by buffers
(``BUFx4_ASAP7_75t_L``, about 26 ps each at SS) placed beside its pin, one a
round, until its mean register arrival lies within half a step (15 ps) of
the top's. In top-4 this was judged on the global route estimates, which put
the top registers at 419 ps, and 11 buffers were added. The extracted layout
then read the top registers at 340 ps, so the partitions came late:

.. code-block:: text

   clock_balance  partitions against the top registers: SS +46.3 ps (u_bank_nw),
   FF +18.2 ps (u_bank_nw), SS mean insertion of u_bank_nw is +46.3 ps from
   the top's, limit 30  FAIL

With the platform's extraction rules loaded before the estimate (top-5), the
global route figures came within 2 ps of the extracted ones (SS +41.4 ps
estimated against +39.8 ps extracted for ``u_bank_nw`` on the top-4
layout). A tolerance of 10 ps added one buffer too many to the west banks
(-10.1 ps became +15.9 ps), so the tolerance is half a buffer step. The table
compares the offsets of the mean register arrival from the top's.

================ ============== ============== ============== ==============
Clock pin        top-4 SS (ps)  top-4 FF (ps)  top-7 SS (ps)  top-7 FF (ps)
================ ============== ============== ============== ==============
``u_bank_nw``    +46.3          +18.2          -4.8           -8.3
``u_bank_ne``    +27.2          +10.6          +2.0           -2.3
``u_bank_sw``    +46.2          +18.1          -4.8           -8.3
``u_bank_se``    +27.1          +10.5          +1.9           -2.4
``u_merge``      +28.2          +15.2          -6.8           -1.9
================ ============== ============== ============== ==============

Figures are from ``scripts/clock_balance.tcl`` on the flat layout, whose
limit is 30 ps. Top-7 has four balance buffers, one before each bank.

4 Routing
=========

In top-3 the repair on global routes added 1,701 buffers to nets that run
into or over the partitions, as a crosstalk cure of the router's own that no
sign-off limit asks for, and left one gcell edge over capacity. Only one
net broke a slew limit. With the cure turned off by the layout tool hook,
the same repair added two buffers and the route had no overflow.

The partition flow routes globally a second time at the start of the
detailed route stage. At the top that second route left one gcell edge over
by one track in top-4 and again in top-6, at the corner where the survivor
bus turns from the middle channel into the merge channel (x = 278.7 um,
y = 108.3 to 109.4 um), while the route of the global route stage itself
ended clean. The cells there are repeaters of the survivor bits in the
lowest row of the middle channel, whose wires turn south to the survivor
registers in the merge channel. Keeping back 0.20 of M4 instead of 0.25
cleared it, and top-4 (after that change) and top-5 were routed so. Top-7
keeps the partitions' capacity settings and routes on the guides that the
global route stage stores, after checking that this stage left no overflow
and that every signal net has guides. The detailed route then closed from
413 markers to none.

The top's signal wire is 106.6 mm, of which 4.7 mm is on M7 over the
partitions. No signal or clock net lies above M7.

5 GDS
=====

``flow/top_stream.py`` streams the top's DEF with the platform cells and
reads each partition's ``final.gds``, keeping the platform's copy of each
standard cell. Pin shapes come on datatype 251 only, and the top's wires end
on the partitions' pins, so the 2,574 pin shapes of the top and of the five
partition instances are drawn in the top cell on the drawn datatype of
their layer. The partition cells stay as their own GDS has them, which the
sign-off LVS requires (``ptf_top_signoff.rst``). The merged file has one top
cell, and the SRAMs inside the partitions stay empty cells.

6 Not covered
=============

The figures rest on the partitions' views and SPEF, and the SRAMs have a
typical view only, so paths through them are estimates. The idle power ratio
and the whole sign-off run are recorded in ``ptf_top_signoff.rst``.
