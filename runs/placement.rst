.. ==========================================================================
.. placement.rst  First placement of ptf_bank and ptf_merge
.. ==========================================================================

==================================
First placement of the partitions
==================================

1 Run
=====

Both partitions were taken from synthesis through placement with
``make ptf_bank-place ptf_merge-place`` (four threads each, side by side),
from the RTL and sizes of the first synthesis record and the committed
constraints of each level. Timing is at the SS corner with ideal clocks, the
5% derate, 10% on the SRAMs and 27 ps of setup uncertainty.

2 Results
=========

The table gives the figures after timing-driven global placement and after
repair and detailed placement. Cell area excludes taps and macros, and
utilization counts cells, taps and macros over the core.

=========== ============ ======== ======== ========= =========== ============ =======
Level       Stage        WNS (ps) TNS (ps) Hold (ps) Area (um2)  Utilization  SLVT
=========== ============ ======== ======== ========= =========== ============ =======
ptf_bank    global       -37.3    -37.3    -35.2     4,156.5     46.59%       1.1%
ptf_bank    placed       52.7     0.0      -35.4     4,183.0     46.81%       1.5%
ptf_merge   global       34.0     0.0      -8.3      3,785.5     50.47%       4.6%
ptf_merge   placed       35.7     0.0      -7.2      3,789.1     50.51%       4.7%
=========== ============ ======== ======== ========= =========== ============ =======

Both levels meet the placement target of -44 ps with margin. The worst
setup paths after repair are real register paths:

.. code-block:: text

   ptf_bank   u_neighborhood...row_sum_q[0] -> u_neighborhood.g_group[14].group_active_q   52.74 slack (MET)
   ptf_merge  evt_ready (input) -> u_link.queue_count[2]                                   35.73 slack (MET)
   ptf_merge  u_sort.sorted_lane[108] -> u_precompute.e5a_beyond[18]                       41.67 slack (MET)

The merge path from ``evt_ready`` is the stated exception in which the ready
input drives the queue read directly, so it stays the merge's closest path
after the tree.

A global route after placement (reported, not kept) shows no overflow in
either level, with 13.8% (bank) and 15.0% (merge) of the M2 to M6 tracks in
use. The tightest spot of each level is an SRAM pin edge. In the bank it is
the east delay SRAM's pin edge at the top of its channel, at 122% of the
capacity that detailed routing can fill, with 1.0% of the die above 100%. In
the merge it is the upper SRAM's pin edge, at 117%, with 0.5% of the die
above 100%. The router's own lines are kept in ``tools/logs/placement.txt``.

3 Flow decisions
================

The first placement on stand-in RTL stopped in legalization, because the
detailed placer refuses fixed end taps under the partial blockages that keep
half of each SRAM channel free for hold buffers. The
blockages now hold through global placement and are removed before
legalization. The channels kept their room: the pictures below show them at
about half density.

The tap step kept every short row beside the SRAMs in this floorplan, because
its end taps are tap cells, so the tap mending step added no taps in either
level. It still runs and reports the count.

Scan swap replaced 6,329 (bank) and 5,748 (merge) flops, and two chains of
3,164 and 3,165 (bank) and 2,874 each (merge) were stitched after the first
global placement.

4 Pictures
==========

The placed layouts are ``ptf_bank_place.png`` and ``ptf_merge_place.png``,
drawn by ``make LEVEL-picture`` (``flow/picture.tcl``) at 0.25 um a pixel
without the supply nets.

5 Open items
============

Hold fails by 35 ps on the bank's edge count inputs (``edge_south_in``
first), whose budget allows -30 ps of early arrival. The plan repairs
bank-to-bank hold in the receiving partition's input, so this waits for the
repair after the clock tree, as does the merge's 7 ps on its configuration
inputs (``cfg_window`` first). Only the slow corner
was loaded, the clocks were ideal, and no clock tree, routing or fast-corner
hold was run. The placed bank leaves its south-west and north-east corners
nearly empty at a target density of 0.6, which was not changed because
timing and congestion needed nothing.
