.. ==========================================================================
.. flow_fixes.rst  Core sizing, scan chain ends and shift-path hold
.. ==========================================================================

==============================================
Core sizing, scan chain ends and shift holds
==============================================

1 Run
=====

Three changes to the partition flow were made for the project's own
checks: the core size for the routed utilization target, the register at
the end of each scan chain, and the order of the chains. Both partitions
were run from synthesis to the final database with
``make ptf_bank-final ptf_merge-final THREADS=3``, side by side, in a
scratch clone. The RTL was the committed one at 2a6b77c for the first runs
and at 5165980 (clock gating of the free-running registers) for the last
run. The flow check, the target check, the scan shift check and the
four-state netlist check were then run on the routed partitions. No
sign-off run was made.

2 Utilization allowance
=======================

The floorplan is sized from the first synthesis, while the target holds for
the routed database, which carries the clock tree, the port buffers and the
hold buffers on top. The growth is taken from the third route of the
partitions as added area, which is assumed to stay the same on a larger
core. With *U* the floorplan utilization, *G* the routed growth in points
and *T* the target, the floorplan must be aimed at *T* / (1 + *G* / *U*).
The table gives the derivation.

=========== ========= ========= =========== ========= ============ ==========
Level       Floorplan Routed    Growth      Target    Floorplan    Allowance
            measured  measured  (points)              aim
=========== ========= ========= =========== ========= ============ ==========
ptf_bank    45.99%    49.87%    3.88        46%       42.4%        3.6
ptf_merge   49.59%    53.02%    3.43        50%       46.8%        3.2
=========== ========= ========= =========== ========= ============ ==========

Each level keeps the allowance as ``utilization_growth`` beside
``core_utilization`` in its setup. ``make ptf_bank-size`` sizes the core for
the target less the allowance, and the floorplan check holds the floorplan
to that figure within 1.5 points. The bank keeps its 114 to 86 shape and
becomes 131.760 by 99.360 um. The merge is still two bank dies and the
12 um channel tall (212.880 um) and becomes 51.840 um wide, so the top
floorplan takes both outlines as before.

3 Scan chain ends
=================

The merge chains ended on data registers without reset, so ``scan_out[8]``
and ``scan_out[9]`` of the top stayed unknown after both resets. The stitch
now runs a cycle simulation of the partition netlist from an unknown state:
16 cycles with ``rst_n`` low, then cycles with it high and every other input
known (``scan_en`` and ``test_mode`` low) until the set of known registers
has held for four cycles. Clock gates pass the clock by their enables, and
SRAM outputs stay unknown. Each chain ends on the register of that set
nearest to its natural end, and the end registers are taken out of the
order before it is cut, so chain lengths differ by one flop at most.

.. code-block:: text

   Scan: 5749 flops on 105 clock nets
   Scan: 49 registers known after reset, settled 10 cycles after release
   Scan: chain 0 has 2874 flops, ends on u_sort.e1_valid\[4\]$_DFF_P_
   Scan: chain 1 has 2875 flops, ends on core_rst_n$_DFF_P_

A first version that counted only registers on the ungated clock found a
single such register in the merge at 5165980, and the stitch stopped on it
(``no register that the core reset sets is left to end chain 1``).
Registers behind clock gates are now included.

4 Hold buffers on shift paths
=============================

In the third route no hold buffer chain between one flop's output and the
next scan input joined two flops on the same clock leaf. Gated clock nets
get leaves of their own, and their flops lie among each other, so a
location order alone kept only about half of the links on one leaf. The
table compares the orders tried on the RTL at 2a6b77c. Shared links are
counted on the clock tree database and scan-input chains on the final
database, with a short script outside the repository. The first row is
measured on the shared build of the third route, and hold buffers are
counted on the final database there and from the repair's lines in the
others.

======================================= =============== =============== ===============
Chain order                             Shared links    Scan-input      Hold buffers
                                        (bank, merge)   chains          (bank, merge)
======================================= =============== =============== ===============
Serpentine of 5.4 um bands (before)     50.3%, 40.1%    442, 964        3,034, 1,679
Halves down to groups of 24             53.6%, 36.0%    325, 854        2,778, 1,550
Hilbert curve on a 0.54 um grid         62.1%, 34.5%    218, 944        2,845, 1,931
Clock net, then Hilbert curve           85.1%, 71.9%    29, 49          2,682, 994
======================================= =============== =============== ===============

The stitch now uses the last order. The remaining bank hold buffers are
almost all on functional paths. The first repair after the tree in the
merge now reads::

   [INFO RSZ-0046] Found 396 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 762 hold buffers.

against 801 endpoints and 1,095 buffers in the shared build of the third
route.

5 Results
=========

The table gives the routed figures before and after the changes. WNS is at
SS, hold is the worse of SS and FF, and the utilization is that of the
target check on the final database.

============================= ============= ============= ============= ============= ============= =============
Figure                        Bank before   Bank after    Bank after    Merge before  Merge after   Merge after
                              (route 3)     (2a6b77c)     (5165980)     (route 3)     (2a6b77c)     (5165980)
============================= ============= ============= ============= ============= ============= =============
Floorplan utilization         45.99%        42.42%        42.93%        49.59%        46.67%        46.40%
Final utilization             49.87%        45.86%        46.97%        53.02%        49.79%        49.41%
WNS (ps)                      31.5          29.0          25.6          21.2          28.8          30.8
Hold (ps)                     9.7           11.7          12.9          9.1           11.9          9.8
Hold buffers                  3,033         2,682         3,170         1,675         994           1,175
Scan-input hold chains        442           29            19            965           49            21
Overflow, router markers      0, 0          0, 0          0, 0          0, 0          0, 0          0, 0
============================= ============= ============= ============= ============= ============= =============

The own checks give these lines on the routed partitions at 5165980. The
netlist run takes the top netlist from the routed top of the shared build,
because the top flow was not run in the clone::

   targets ptf_bank  SLVT 1.3% of 29095 cells, utilization 46.97% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.7% of 23186 cells, utilization 49.41% (target 50%), 367 ports, 0 off their sides  PASS
   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   scan_shift ptf_merge  2 chains, 5749 flops, every bit shifted through  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS

The same netlist run on the partitions of the third route still fails with
``unknown scan_out[8] in 606 samples`` and ``unknown scan_out[9] in 260
samples``. The flow check passes every item on both levels.

6 Bad inputs
============

The floorplan check was run on the placed bank with the floorplan figures
of the third route (45.99%) and failed on that item alone::

   FAIL  floorplan utilization 45.99% is not within 1.5 points of 42.4% (46% less 3.6 for growth)

The stitch stopped on the merge at 5165980 as described in section 3.

7 Not checked
=============

The growth allowance was derived before the hold buffers on shift paths
fell, so the routed merge lands below its target. The bank at 5165980 has
more flops and more functional hold buffers and lands 0.97 points above
its target. Neither core was resized for that RTL. The top was not rebuilt
on the new outlines, so its floorplan, the flat timing and the clock
balance are unchecked with them. No GDS was written and no sign-off run
was made. The state of the chain end change before the new order was run
only through the stitch.
