.. ==========================================================================
.. ptf_top_place.rst  Top placement, runs top-1 and top-2
.. ==========================================================================

===========================================
ptf_top placement, runs top-1 and top-2
===========================================

1 Result
========

Run top-2 placed the top's own cells in the channels and edge strips of the
outline in ``ptf_top_floorplan.rst``, with the partitions timed by the slow
views of their placed databases. Timing is at SS with the functional SDC
(5% OCV, 27 ps setup and 8 ps hold uncertainty) and ideal clocks. The table
gives the stage figures.

============ ========== ========== ========== ======= ============ ==========
Stage        WNS (ps)   TNS (ps)   Hold (ps)  Cells   Area (um2)   GR overflow
============ ========== ========== ========== ======= ============ ==========
Synthesis    31 (est.)                        2,201
4_1_global   28.6       0.0        -1.6       3,924   538.8
4_place      97.7       0.0        -1.6       3,785   527.8        0
============ ========== ========== ========== ======= ============ ==========

The worst slack of each path class after placement is listed below.

=============================================== ============
Paths                                           Slack (ps)
=============================================== ============
Edge counts, bank to bank (``edge_south_out``)  97.7
Hit ports to bank inputs                        410.5
Bank ``hit_ready`` to ports                     250.5
Top registers (``u_time_base.count_high``)      178.4
Survivor register to ``u_merge/surv_*``         469.1
Time base to ``u_merge/time_count``             271.8
``u_merge`` to ``evt_*`` ports                  209.0
Clock crossings (888.9 ps bound)                318.6
Hold, ``hit_*_data`` to bank inputs             -1.6
=============================================== ============

The picture ``ptf_top_place.png`` is this placement, drawn by
``make ptf_top-picture`` with the layers hidden so that the cells show.

The clk chain (``scan_in[10]``) holds 449 flops and the ring_clk chain
(``scan_in[11]``) 273. The four reset synchronizer flops stay off both.

2 First trial, top-1
====================

The first trial ran in a scratch build on partitions of an earlier sizing
(bank 127.872 x 97.200 um, merge 50.976 x 206.400 um). Global placement
missed the clock by 1.4 ns in the upper half of the time base counter::

    Startpoint: u_time_base.low_full$_DFF_P_
    Endpoint: u_time_base.count_high[15]$_DFF_P_
       47.74   47.74 v u_time_base.low_full$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       32.69   80.42 v rebuffer1940/Y (BUFx6f_ASAP7_75t_SL)
      ...
      115.07 2204.89 ^ _4116_/Y (AO331x1_ASAP7_75t_SL)
                              -1406.85   slack (VIOLATED)

The 16 OR stages of the increment each sat behind one or two repeaters.
The counter flops were spread from the middle channel (y = 116 um) to the
north strip (y = 221 um), several of them over ``u_bank_ne``, which has no
rows. Global placement had stopped at its default overflow target
(``GPL-1019 Final overflow: 0.0994``), with 359 of 4,210 cells still over
partitions. A rerun with ``-overflow 0.03`` closed it on the same database.

On the resized partitions (top-2) both settings were run again from the
same power grid database, with the results below.

=================== ================ ============== ========== =======
Overflow target     4_1_global WNS   4_place WNS    4_place    Cells
                    (ps)             (ps)           hold (ps)
=================== ================ ============== ========== =======
0.10 (top-1)        -1406.8
0.03 (top-1)        9.9              19.3           -1.5       3,838
0.10 (top-2)        28.6             97.7           -1.6       3,785
0.03 (top-2)        63.0             97.7           -1.6       4,155
=================== ================ ============== ========== =======

In top-2 the counter stays in the middle channel (x = 198 to 206 um,
y = 114 to 118 um) with either target, and the final slack is the same, so
the default target is kept for its 370 fewer cells. The 0.03 target is the
tested remedy if the counter spreads over a partition again.

3 Open items
============

The following were not run or did not pass, and none of the figures above
rests on routed partitions, so every slack is an estimate.

- Hold is not repaired at placement. The 16 misses (at most 1.6 ps) are
  ``hit_*_data`` bits 34, 39, 56 and 57 at each bank, with 0 ps minimum
  input delay and ideal clocks. They will change with the partitions' clock
  trees in their views.
- Min pulse width fails at 920 clock pins. The views of the unbuffered
  partitions give each ``clk`` pin about 875 fF, so the clock net without
  its tree reads 5.7 to 6.2 ns of delay. It is not judged before the clock
  tree.
- Max slew fails by up to 30 ps at 13 bank ``edge_*_in`` pins. These nets
  run straight from one bank output to the neighbour's input, and the input
  pins present up to 40.5 fF (``u_bank_ne/edge_east_in[1]``), so the fix is
  an input buffer in the bank.
- ``signoff run signoff/ptf_top.toml --early build/ptf_top/4_place.def``
  stopped with ``there is no file design.json`` in placement, sdc,
  constrained and exceptions.
- The grid was checked for connectivity only. IR drop, routing, DRC and
  the flat timing across the hierarchy were not run.
