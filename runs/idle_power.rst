.. ==========================================================================
.. idle_power.rst  Clock gating of the bank and merge for idle power
.. ==========================================================================

==========================================
Idle power and clock gating, run gate-1
==========================================

1 Cause
=======

The idle power check (``make check-power``) measured idle standard-cell power
at 30.9% of full load on the routed partitions and the placed top, against
the specification's 15%. Repeated on the routed top with the present bench,
the same check gives 25.6%. In the idle window the sequential cells took
7.88 mW and the combinational group, which holds the clock buffers,
9.92 mW. Both follow the free flops, whose clock pin is not behind a clock
gate. The table gives their count on the synthesized netlists of the RTL
before the change (aac38d8 for the bank, 9521a01 for the merge).

============== ================ ==================================================
Level          Free flops       Largest groups
============== ================ ==================================================
ptf_bank       579 of 6,327     ``u_memory`` 377, ``u_threshold`` 85, ``u_window`` 50
ptf_merge      2,285 of 5,747   ``u_trigger`` 911, ``u_precompute`` 636, ``u_link`` 457
============== ================ ==================================================

Most of them load every cycle a value that nothing reads unless a lane is
valid, or reload a value that has not changed.

2 Change
========

Commit 5165980 puts each such register group behind one ``ptf_clock_gate``
whose enable is the group's own load condition, so the gated design loads
the same values at every edge where a value can change or be read. Valid
bits, the event-open loop, the address counters and the registers that
sample configuration ports stay on the free clock.

In the bank, a written-row record of 64 bits (one an address) holds whether
the word last written to the ring and delay memories had a set ring bit or a
valid lane. The core reset clears it. The ring and delay read-back registers
load only behind a set bit, and the bit read with them qualifies the row and
the lane valid bits in place of the fill counter, which is removed. An
address never written since the reset therefore still reads as zero. The
threshold pipeline loads a stage only when one of its inputs took a new
value at the edge before, and the loaded flags of the count and sum gates
and the survivor valid bits load only while one of them is set.

In the merge, the E5 and E6 batch words and flags load only when the batch
entering them has a valid lane, as the sort stages already did. The store's
pointers, open counters, slot flags and drain word, and the link's issue
state, header, SRAM words, queue entries and link word each load on their
own enable. The link word is gated by a flag that is set when the queue head
moves, so that ``evt_ready`` stays off the gate enable.

3 Results
=========

Every bench run printed BENCH PASS through ``signoff run signoff/ptf_top.toml
--only design,bench``, and Verilator's lint with ``-Wall`` reports nothing in
``rtl/bank`` or ``rtl/merge``. Trial synthesis gave the counts below.

============== ============== ============ ================= =====================
Level          Free flops     Clock gates  Cells             Area (um2)
============== ============== ============ ================= =====================
ptf_bank       579 to 57      152 to 165   23,427 to 23,839  4,997.6 to 5,060.4
ptf_merge      2,285 to 209   85 to 104    19,876 to 19,912  4,635.8 to 4,605.8
============== ============== ============ ================= =====================

Both partitions were then taken to the routed and extracted database with
``make ptf_bank-final ptf_merge-final`` on three threads. The table compares
the final stage with route-3 of routing.rst.

============== ========== ========== ========== ========== ============== ============
Level          Run        WNS (ps)   Hold (ps)  DRC        Area (um2)     Utilization
============== ========== ========== ========== ========== ============== ============
ptf_bank       route-3    31.5       9.7        0          4,552.2        49.87%
ptf_bank       gate-1     38.2       9.5        0          4,654.2        50.72%
ptf_merge      route-3    21.2       9.1        0          4,050.4        53.02%
ptf_merge      gate-1     30.5       9.0        0          4,067.2        53.18%
============== ========== ========== ========== ========== ============== ============

Global routing left no overflow in either partition. The power check ran on
the new partitions with the routed top of the working tree, and on the old
partitions with the same top and bench for the figure before::

   idle_power_ratio  25.6% of full load (17.796 of 69.509 mW), above the limit of 15%  FAIL
   idle_power_ratio  14.7% of full load (10.126 of 69.103 mW)  PASS

The table splits the idle power by group.

========== ============ ============== ============ ========
Run        Sequential   Combinational  Idle (mW)    Ratio
========== ============ ============== ============ ========
Before     7.88 mW      9.92 mW        17.796       25.6%
gate-1     2.59 mW      7.54 mW        10.126       14.7%
========== ============ ============== ============ ========

On the new partitions the scan shift check passed both levels (6,392 and
5,749 flops shifted through), and the four-state check passed on the RTL.
On the netlists it still finds ``scan_out[8]`` and ``scan_out[9]`` unknown
after reset, the open item of own_checks.rst, and no other output.

4 Open items
============

The margin to the limit is 0.3 points. The remaining idle power is mostly
the clock buffers and the 726 free flops of the top (451 ``clk``, 275
``ring_clk``), which this change does not touch.

The top was not rebuilt on the new partition views. ``make ptf_top-final``
stopped at global routing, with the top's routing script under change in the
working tree::

   Route: 8 gcell edges over capacity before repair
   Error: top_global_route.tcl, 65 route: 8 gcell edges over capacity after repair

The ratio above therefore rests on a top built against the old views. Its
netlist is the same apart from the clock balance buffers.

Utilization rose by 0.85 points in the bank and 0.16 in the merge, which
widens the misses of ``targets_ptf_bank`` and ``targets_ptf_merge``.
Gate-level simulation, equivalence, coverage and mutants were not run on the
new RTL. The specification (section 3.6) still
describes a fill counter, whose behaviour the written-row record keeps.
