.. ==========================================================================
.. final_build_2.rst  Clean rebuild and whole sign-off, run final-2
.. ==========================================================================

==============================================
Clean rebuild and whole sign-off, run final-2
==============================================

1 Changes since final-1
=======================

Run final-1 (final_build.rst) left five items open. The table gives each
with its cause and the commit that closed it.

============================ ===================================================== ===========
Item                         Cause and fix                                         Commit
============================ ===================================================== ===========
Top crossings                The ring reset reached 186 ring registers from the    61f14f3
                             synchronizer's test bypass. Two ``ring_clk`` register
                             stages now follow the synchronizer, as on the core
                             side (specification 5.4 and 8.2).
Top static IR drop           Each bank's current enters near its centre, up to     45ba705
                             5.4 um from the nearest M7 strap. M7 straps of
                             0.288 um every 5.4 um (ptf_top_ir.rst).
Top LVS                      The merge script drew the partition pins in the       d57f59c,
                             partition cells, and the GDS rule merged partition    f40d31c
                             GDS older than their layouts.
Flat hold, shift and capture The reset pins' removal paths have hold only in the   45ba705,
                             test modes, which the flow does not repair. Three     087877c
                             kept buffers behind each reset pin.
Partition mutant draws       New bench cases for the restart chains, late mask     2065854 to
                             changes, the corner count, a reset after a busy        596ce08
                             group and long drop runs (tb/README.rst).
============================ ===================================================== ===========

2 Run
=====

Commit b44c46f was cloned into an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 CHECK_THREADS=4`` rebuilt every level
to GDS and ran one whole ``signoff run`` on each level in turn. All three
gave SIGNOFF PASS. Its own checks then found one miss, in the four-state
reset check of the top netlist:

.. code-block:: text

   unknown scan_out[10] first at 232.656 ns
   unknown scan_out[10] in 133 samples, last at 349.872 ns
   xcheck ptf_top netlist  1 of 18 control outputs unknown after both resets  FAIL

The top's clk chain had been stitched again around the two new ring reset
flops, and now ended on ``g_survivor[0].ts[12]``, a survivor time stamp
without reset, whose QN drives ``scan_out[10]`` in func mode until the first
hit reaches it. Commit cbe1e10 ends each top chain on the flop nearest its
end that has a synchronous reset (``u_config_crossing.core_config[30]`` for
chain 10), and the four-state check passed on the rebuilt top. The top's
whole run at cbe1e10 then failed one check:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst _4205_/B1 0.3282 ns (at most 0.32),
              load_slew3087/A 0.3281 ns (at most 0.32)

Both pins lie on the ``test_mode`` net behind its port buffer, which runs
to all five partitions. The flow's func constraints hold ``test_mode`` and
``scan_en`` constant by case analysis, and design repair skips constant
nets, while sign-off limits their slew in every mode. The first placement
had left this net just inside the limit. Commit 0e33350 lifts the case
analysis on both pins while ``repair_design`` runs after the tree and at
global route. ``--only electrical`` then passed on the rebuilt top.

The clone was brought to 0e33350, ``make signoff-build`` rebuilt the top,
and the top's whole run (``make signoff-ptf_top`` with ``--record``), ``make
own-checks`` and ``make signoff-summary`` ran again. The partition layouts
are identical to those of final-1 (same DEF), because neither their RTL nor
their flow changed, and the later commits change none of their inputs.
``make handoff handoff-check`` then wrote and checked the integrator's views from
the same build and passed.

3 Layout figures
================

The flow's figures of the final stage are given below. WNS is at SS and hold
is the worse of SS and FF, with the SPEF of the routed database.

=========== ======== ======== ========= ========= ======== =========== ============
Level       WNS (ps) TNS (ps) Hold (ps) Overflow  Markers  Area (um2)  Utilization
=========== ======== ======== ========= ========= ======== =========== ============
ptf_bank    25.6     0.0      12.9      0         0        4,679.6     46.97%
ptf_merge   30.8     0.0      9.8       0         0        3,980.3     49.41%
ptf_top     76.1     0.0      12.4      0         0        518.2       76.14%
=========== ======== ======== ========= ========= ======== =========== ============

The top holds 3,844 cells of its own, 86 more than in final-1: two reset
register stages, six reset delay buffers and repair.

4 Sign-off results
==================

The table gives each level's verdict and main figures from its report.

=========================== ================ ================ ================
Figure                      ptf_bank         ptf_merge        ptf_top
=========================== ================ ================ ================
Verdict                     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
Checks passed               27               27               29
Setup slack, all modes      36.5 ps          36.7 ps          71.9 ps
Hold slack, all modes       12.9 ps          9.7 ps           13.5 ps
Static IR drop              0.66%            0.25%            1.15%
Power (bench workload)      53.1 mW          17.3 mW          231.2 mW
Mutants, all and control    28/30, 16/20     28/30, 19/20     28/30, 15/20
Branch coverage             97.9%            97.6%            97.8%
=========================== ================ ================ ================

Power and IR drop rest on the typical-only SRAM views and the stated SRAM
power, so they are estimates. The top's static drop of 1.15% is close to
the 1.14% that the strap trial gave (ptf_top_ir.rst). A whole run of an
earlier top in the working build folder read 0.25%, but its drop script drew
no power for the banks (0 W), so that figure is not used.

5 Own checks
============

``make own-checks`` gave the lines below at 0e33350.

.. code-block:: text

   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   scan_shift ptf_merge  2 chains, 5749 flops, every bit shifted through  PASS
   scan_shift ptf_top  12 chains, 32041 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 25.6 ps (SS), hold 9.8 ps (FF)  PASS
   flat_timing shift  setup 321.3 ps (SS), hold 9.8 ps (FF)  PASS
   flat_timing capture  setup 321.3 ps (SS), hold 9.8 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +17.7 ps (u_bank_nw), FF +6.9 ps (u_bank_nw)  PASS
   targets ptf_bank  SLVT 1.3% of 29095 cells, utilization 46.97% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.7% of 23186 cells, utilization 49.41% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.8% of 3844 cells, 563 ports, 0 off their sides, outline 376.272 x 235.170 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle_power_ratio  14.1% of full load (9.921 of 70.489 mW)  PASS

6 Not run
=========

A single ``make signoff`` call at 0e33350 was not run, since the partitions'
inputs are those of b44c46f. The top's DRC deck ran on 183 of the die's 912
windows, as the command draws them. CI passed in a clean clone of 029627b
in 44 minutes beside a sign-off run, and the later commits touch no step
that CI runs. The two functional revisions were not started.
