.. ==========================================================================
.. routing.rst  Clock tree, routing and GDS of ptf_bank and ptf_merge
.. ==========================================================================

==============================================
Clock tree, routing and GDS of the partitions
==============================================

1 Run
=====

Both partitions were taken from their placed databases to GDS with
``make ptf_bank-final ptf_bank-gds`` and the same for ``ptf_merge``, four
threads each, side by side. The bank RTL is at aac38d8. The merge RTL was
at 36107ca for the first run and at 9521a01, in which the event-open loop
moved to the ungated clock, for the later ones. Timing in
the flow loads the SS and FF corners in one session. The final figures come
from the extracted wires of the routed database.

The tree is built with the SRAM clock pins taken off, with a skew bound of
25 ps and clock wires priced on M5. Setup is repaired at SS and hold at both
corners with 10 ps of hold margin, once after the tree and once on global
routes. Global routing must end without overflow and detailed routing
without a marker, or the stage stops. Three runs were made, each with the
fixes that the sign-off trials of the one before called for (section 4).

2 Results
=========

The table gives the flow's figures at each stage of the third run, which
carries the fixes of section 4. WNS is at SS and hold is the worse of SS
and FF. Cell area excludes taps, fill and macros. ``runs.csv`` holds the
first two runs as well.

=========== ================== ======== ========= ========= ======== =========== ============
Level       Stage              WNS (ps) Hold (ps) Overflow  Markers  Area (um2)  Utilization
=========== ================== ======== ========= ========= ======== =========== ============
ptf_bank    tree, unrepaired   26.5     -60.9                        4,308.1     47.85%
ptf_bank    tree, repaired     33.0     10.0                         4,507.7     49.50%
ptf_bank    global route       21.2     11.0      0                  4,552.2     49.87%
ptf_bank    final, extracted   31.5     9.7       0         0        4,552.2     49.87%
ptf_merge   tree, unrepaired   -2.0     -35.4                        3,925.5     51.82%
ptf_merge   tree, repaired     19.6     10.0                         4,008.1     52.61%
ptf_merge   global route       19.8     11.3      0                  4,050.4     53.02%
ptf_merge   final, extracted   21.2     9.1       0         0        4,050.4     53.02%
=========== ================== ======== ========= ========= ======== =========== ============

The bank tree has 380 buffers, 170 to 187 ps of latency and 18 ps of skew,
and the merge tree 457 buffers, 175 to 194 ps and 19 ps. Hold repair added
3,033 buffers to the bank and 1,675 to the merge. Most of the buffer chains
end on a scan input, where the previous flop's output meets it with no
logic between: 442 of 1,118 chains in the bank and 965 of 1,353 in the
merge. The SRAM inputs took 68 chains in the bank and 71 in the merge,
since the SRAMs are clocked with their registers. SLVT stays at 1.5%
(bank) and 4.5% (merge) of the cells.

The tightest global route spot is the east delay SRAM's pin edge in the
bank (108% of what detailed routing can fill) and the logic west of the
upper SRAM in the merge (106%). Detailed routing cleared the 1,856 (bank)
and 2,000 (merge) markers of its first round within nine rounds. The tree
builder's and the router's lines are kept in ``tools/logs/routing.txt``.

3 Global route capacity
=======================

With a quarter of every layer kept back, as the platform does, one M6
overflow was left at the west pin edge of the east delay SRAM in the bank.
The table below lists the trials on the first tree.

======================================================= ========= ===================
Capacity kept back                                      Overflow  Tightest spot
======================================================= ========= ===================
0.25 on M2 to M6                                        1 (M6)    98%
0.25, and 0.5 on M3 and M5 in 2.2 um pin-edge strips    4         98%
0.25 on M2 to M5, 0.15 on M6                            0         108%
======================================================= ========= ===================

The nets in the overflowing gcell are the SRAM's own pin nets, so a strip
that turns other nets away from the pin edge made the count worse. M6 keeps
back 0.15 instead, because its supply straps already count as blocked. The
merge had no overflow in any trial.

In the third run the bank's first global route again left one M6 edge over
capacity at the same pin edge, and the route after repair left none. The
router reports such an edge without stopping, so the scripts count its
congestion markers and stop on any that remain after repair and before
detailed routing.

4 Sign-off trials and fixes
===========================

Before the design files landed, the routed layouts were checked with
``signoff run`` from configurations in the build folder that differ from
``signoff/ptf_bank.toml`` and ``signoff/ptf_merge.toml`` only in a stand-in
design file without a bench. These trials do not count as sign-off. On the first route the bank failed two checks:

.. code-block:: text

   fail slew/func/TT: 97.914 ps (at most 60), u_memory.leaving_row[177]$_DFF_P_/CLK; 38 of 6329 pins over
   fail port_buffers: 72 ports meet logic with no buffer or pad between: cfg_enable, edge_corner_in[0], ...

The slew came from the SRAM clock pins. Both east ring SRAMs had been hung
on the same register leaf, which then drove four 25 fF clock pins and ten
registers. Each SRAM now gets a buffer of its own beside the leaf buffer
nearest it, driven from the same net, so it keeps the latency of that leaf
and no register shares its load. The port check failed because inputs
reached logic directly, and the clock tree stage now buffers every input
before the tree. On the second route the merge failed the same port check
on one output:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: evt_valid

Its net fed logic inside the merge as well as the port, so outputs are now
buffered with the inputs. The table compares the bank's sign-off figures of
the first and third routes.

==================================== ============= =============
Sign-off figure (bank)               First route   Third route
==================================== ============= =============
Clock pin slew at TT (ps)            97.9          28.6
Clock skew (ps)                      47.7          24.1
Port register offset from mean (ps)  25.9          11.7
Ports without a buffer               72            0
Setup slack, func SS (ps)            39.9          33.2
Hold slack, func FF (ps)             8.7           10.0
==================================== ============= =============

5 Sign-off runs
===============

``signoff run signoff/ptf_bank.toml -j 8 --record`` and then the same for
``ptf_merge`` were run whole on the third route, once the design files had
landed. A first call of each, made before that, stopped at once on the
missing design file. The table gives the main figures of the whole runs.

==================================== ============= =============
Sign-off figure                      ptf_bank      ptf_merge
==================================== ============= =============
Setup slack, worst mode (ps)         33.2          23.5
Hold slack, worst mode (ps)          10.0          8.7
Clock latency, SS (ps)               161.5         169.6
Clock skew (ps)                      24.1          23.8
Clock pin slew at TT (ps)            28.6          25.1
Router and DRC markers               0             0
Cell area (um2)                      4,552.2       4,050.4
Run time (min)                       14            15
==================================== ============= =============

Setup and hold were met in all three modes at SS, TT and FF. Placement,
macros, grid, routing, antenna, DRC (apart from the stock classes), LVS,
equivalence with the synthesized netlist, the RTL match, crossings,
parasitics, corners, clocks, electrical, sdc, constrained and exceptions
passed every item of their own in both levels, and so did structure in the
bank. Each still fails on its row in ``signoff/pending``, under which
nothing fails any more. The verdict of both runs is SIGNOFF FAIL.

The bench did not build in either run, so bench, coverage, mutants,
gate-level simulation, power and IR have no result:

.. code-block:: text

   ptf_bank   error run: the bench does not build: %Error-MODMISSING: rtl/common/ptf_ram_256x64.sv:14:3: Cannot find file containing module: 'fakeram_256x64'
   ptf_merge  error run: the bench does not build: %Error-MODMISSING: rtl/common/ptf_regfile_64x64.sv:17:3: Cannot find file containing module: 'fakeregfile_64x64'

The top bench builds both partitions, but each configuration names only its
own SRAM under ``[[macro]]``. The merge's structure check also reports
three ``[[allow]]`` entries for constant outputs (``evt_data[59]``, ``[60]``
and ``[62]``) that match no finding. These bits come from link registers in
the synthesized netlist too, so the check does not see them as tied. The
check lines are kept in ``ptf_bank_signoff.txt`` and
``ptf_merge_signoff.txt``, and the figures that the runs recorded in
``signoff.csv``.

6 Not covered
=============

Nothing that needs the bench was judged, and neither level is signed off.
The DRC deck ran on 36 sampled windows of each die. The SRAMs have typical
views only, so paths through them are estimates.
