.. ==========================================================================
.. ptf_top_floorplan.rst  Top outline from the placed partitions
.. ==========================================================================

==========================
ptf_top outline, run top-2
==========================

1 Partition sizes
=================

The top outline is derived from the abstracts of the placed partitions
(``build/ptf_bank/views/ptf_bank.lef`` and ``build/ptf_merge/views/ptf_merge.lef``,
written from ``4_place.odb``). Both were sized by the partition flow from
their first synthesis, the merge as tall as two bank dies and one 12 um
channel. The table gives the measured outlines.

============ ============ ============= ===================
Partition    Width (um)   Height (um)   First outline (um)
============ ============ ============= ===================
ptf_bank     128.736      97.200        114 x 86
ptf_merge    52.704       206.400       50 x 184
============ ============ ============= ===================

2 Derivation
============

The partitions are set 11.952 um apart, one M5 track step under the 12 um
channel limit, because each is then moved by at most half a step so that its
pins fall on the top's tracks.

1. Column height: the larger of two banks with the middle channel
   (2 x 97.200 + 11.952 = 206.352 um) and the merge (206.400 um), so
   206.400 um.
2. Die height: 206.400 + 2 x 10 = 226.400 um. With core margins of 1.080 um
   the core is snapped up to 831 rows of 0.270 um (224.370 um), which gives
   a die height of 226.530 um.
3. Die width: 1.6 x 226.530 = 362.448 um. The core (360.720 um) is a whole
   number of 0.432 um steps, and the ratio is 1.600 to 1.
4. Merge column: 362.448 - 2 x 10 - 2 x 128.736 - 2 x 11.952 = 61.072 um.
   The merge takes 52.704 um of it, and the remaining 8.368 um widens the
   east strip, which holds the ring and the event link ports.

The plan's outline of 326 x 204 um grew to 362.4 x 226.5 um, because the
bank core grew from 114 x 86 um to 126.1 x 95.0 um at 46% utilization.

3 Placed outline
================

The table lists the strips and channels as measured on ``2_floorplan.def``
after the track shift.

=========================== =========== ==========================================
Space                       Size (um)   Between
=========================== =========== ==========================================
West strip                  9.984       die edge and ``u_bank_nw``, ``u_bank_sw``
South strip                 10.056      die edge and ``u_bank_sw``, ``u_bank_se``
North strip                 10.098      ``u_bank_nw``, ``u_bank_ne`` and die edge
East strip                  18.368      ``u_merge`` and die edge
Vertical bank channel       11.976      west and east bank columns
Middle channel              11.976      north and south bank rows
Merge channel               11.944      east banks and ``u_merge``
=========================== =========== ==========================================

The banks are placed R0 (``u_bank_nw``), MY (``u_bank_ne``), MX
(``u_bank_sw``) and R180 (``u_bank_se``), and the merge R0. The die pins are
placed over the partition pins that they serve, as the table shows.

======= ====== ===============================================================
Edge    Pins   Ports
======= ====== ===============================================================
North   208    ``hit_nw_*``, ``hit_ne_*``
South   208    ``hit_sw_*``, ``hit_se_*``
East    86     ``evt_*``, ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)
West    61     ``time_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
======= ====== ===============================================================

4 Figures for the specification
===============================

The figures below can replace the first outline in section 8.1 of the
specification.

=================================== ======================
Figure                              Value
=================================== ======================
Die                                 362.448 x 226.530 um
Core                                360.720 x 224.370 um
Partition area                      60,930.7 um2
Top cells after placement           3,785 (527.8 um2)
Taps in channels and strips         6,797
Utilization                         76.18%
=================================== ======================

Utilization is the area of cells, taps and partitions over the core area.

The top's own logic is far below the plan's estimate of 11,000 cells: 2,201
cells at synthesis, of which 726 are registers.
