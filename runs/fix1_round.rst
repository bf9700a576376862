.. ==========================================================================
.. fix1_round.rst  Fix 1, late photons of a long-held first, runs fix1-1 and fix1-grade
.. ==========================================================================

=========================================================================
Fix 1, late photons of a long-held first, runs fix1-1 and fix1-grade
=========================================================================

1 Fault
=======

With ``W`` of 32,640 or more, ``AGE`` is 512 or 513 batches, so a first can
still be held in batch ``b + 512`` and ``b + 513``. Hit timestamps advance
64 units a cycle, so a photon of those batches can come ``2**15`` units or
more after the first. The trigger's held flag tested the sign of photon
minus first (``is_beyond`` in ``ptf_merge_trigger``), read such a photon as
earlier than the first and so inside the window, and the event opened. With
N = 2 and W = 32,767, a first at ``T`` in batch ``t0`` and a second photon at
``T + 32,800`` in batch ``t0 + 512`` (33 units beyond the window) sent a
header with COUNT 2. Every build carried the same loop.

2 Change
========

From batch ``b + 256`` the held flag tests the sign of photon minus
``F + W`` alone (specification 4.2 and 10.5). No real photon of those
batches is earlier than the first, and a photon inside ``[F, F + W)`` reads
inside under both tests, so no photon inside the window changes its reading.
The trigger gains an 8-bit count of the batches since the first and a late
flag, set when the count reaches 253, two batches ahead of ``b + 256``,
because the held flags of a batch are formed from the state after the
decision two batches before. The flags against the previous batch and within
a batch are unchanged. ``eco/fix1/rtl_merge.patch`` holds the change and
``eco/fix1/tb_model_bench.patch`` the model's rule and five cases of the
trigger run (tb/README.rst, section 8).

Two other ways were weighed. Ending the held state earlier, for example
with ``AGE`` at most 511, loses photons inside the window: with W = 32,767
and the first late in its cycle, a photon at ``F + 32,705`` arrives in
batch ``b + 512``. Limiting W to 32,639 narrows the window that the
register promises. Reading every photon against ``F + W`` alone, at every
age, needs no count but makes a photon 2 units before the first beyond at
W = 32,767, so a photon one batch late would restart the state.

fix1 is a patched copy of the base tree (``scripts/eco.mk``) and an ECO
stage on the routed base merge with ``flow/eco/ptf_merge_fix1.tcl``, in the
same flow as ECO 1. eco1 now starts from fix1, so eco2, eco3 and the
1.2 GHz grade carry the change too. The base's configurations
``ptf_merge`` and ``ptf_top`` read the fix1 build, the merge's with a
``[frozen]`` table against the base merge and a fault.

3 Bench
=======

The simulator ran the trigger run of the patched bench on the base RTL and
on the fix1 RTL, in scratch copies of the two trees.

.. code-block:: text

   base RTL:
   BENCH ERROR trigger ... (spec 4.2): event time 18011 count 2: 0/21/7f00 1/22/ff20 not expected, next model event none
   BENCH ERROR trigger ... (spec 4.2): event time 21058 count 2: 0/21/b8c0 1/22/b8be not expected, next model event none
   BENCH ERROR trigger ... (spec 4.2): event time 23163 count 2: 0/21/8700 1/22/0702 not expected, next model event none
   BENCH ERROR trigger ... (spec 4.3): trigger cases: EVENTS_SENT 832, delivered 829
   BENCH FAIL trigger: 4 errors
   fix1 RTL:
   BENCH PASS

The three events are the cases at ``b + 512`` with W = 32,767, at
``b + 256`` with a photon 2 units before the first, and at ``b + 512``
with W = 32,640. The case at ``b + 511`` opens its event on both RTLs. On
the eco3 copy, with every patch applied, the trigger, holdoff,
threshold_limit and masked_max runs passed. With the six lane cases added
after run release-5 (runs/release_5.rst), the base RTL fails the run with
10 errors, a fix1 copy with lane 1's late reading stuck at inside fails it
with 2, and the fix1 RTL passes. In the sign-off command's
checks of ``ptf_merge`` (lock, design, bench and faults), the bench passed
its 12 items and the fault, a late flag that is never set, failed the
trigger run as it must.

4 Layout
========

Run fix1-1 built the base from an empty folder and ran the ECO stages of
fix1 and of eco1 on it. The netlist comparison found 17 changed endpoints
(the eight held flags, the late flag and the eight age bits) and patched
them with 53 new cells, 9 rewired nets and no removed cell. The nine
flip-flops joined leaf ``clknet_leaf_27_clk`` of the free clock and scan
chain 0 beside the trigger state. The spare pattern of the stage names no
spare, so the two spare flip-flops stayed for ECO 1, which takes them as
before. The merge's abstract is equal to the base merge's byte for byte, so
the top's layout is the base top's.

The table gives the routed flow reports and the sign-off command's frozen
check, run alone on the fix1 merge and on the eco1 merge.

======================== ============== ============== ==============
Figure                   Base merge     fix1 merge     eco1 merge
======================== ============== ============== ==============
Setup at SS, worst       28.6 ps        26.3 ps        26.4 ps
Hold at SS / FF          26.5 / 10.0 ps 26.5 / 10.0 ps 26.5 / 10.0 ps
E6 loop setup at SS      152.9 ps       153.3 ps       134.2 ps
Age count to held flags  (none)         114.2 ps       (as fix1)
Cell area                3995.5 um2     4002.9 um2     4005.5 um2
Cells added, removed     (none)         55, 0          26, 13
Cells moved, resized     (none)         0, 0           0, 0
Nets rerouted            (none)         80             54
Route and antenna errors 0              0              0
======================== ============== ============== ==============

The eco1 counts on fix1 are those that ECO 1 had on the base. The frozen
check of ``ptf_merge`` passed with 0 clock-tree changes and the nine new
flip-flops listed, and that of ``ptf_merge_eco1`` with its renamed
``trig_count[0]`` to ``[2]`` listed by name.

5 Grade
=======

The grade is laid out again from RTL, so its merge and top were routed
anew. The merge closed in the first run (flow report: setup 27.7 ps,
hold 10.6 ps at 833.3 ps). Run fix1-grade-1 stopped at the top's global
route:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (224.6, 108.3) (226.9, 110.6) um: 102% of what detailed routing can fill
   Error: top_global_route.tcl, 73 route: 2 gcell edges over capacity after repair

The congestion report gave two horizontal edges in the channel between the
east banks, at x = 224.6 um (capacity 23, usage 24) and x = 267.9 um, one
on M2 and one on M4, the place where run grade-3 had left two M2 edges. M4
carries 12% of its capacity over the top, so the grade keeps a fifth of it
back as it does for M2 (``m4_route_adjustment`` in ``flow/fast/ptf_top.tcl``;
the base value of 0.25 stays, and the base top's route came out byte for
byte the same). Run fix1-grade-2 routed with no overflow and no route
error.

=================== ================== ==================
Grade top           fix1-grade-1       fix1-grade-2
=================== ================== ==================
Overflow after GR   2 edges            0
Setup / hold, flow  stopped            59.4 / 11.7 ps
Setup / hold, slack (none)             50.3 / 10.2 ps
check alone
=================== ================== ==================

The slack check of the sign-off command, run alone, gave the grade merge
24.1 ps setup and 10.3 ps hold, where release 1.3 had 23.3 and 4.2 ps.

6 Not checked here
==================

The whole sign-off of every configuration, the own checks and the hand-off
are left to the release run (runs/release_5.rst). The late reading was not
tried on hits that stall behind ``hit_*_ready`` for 256 cycles or more, the
one way a photon earlier than the first could reach those batches.
