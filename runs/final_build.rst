.. ==========================================================================
.. final_build.rst  Clean rebuild and whole sign-off of every level
.. ==========================================================================

==============================================
Clean rebuild and whole sign-off, run final-1
==============================================

1 Run
=====

Every level was rebuilt from a fresh clone of commit bd107cc (RTL 5165980,
flow with the core sizing, chain end and chain order fixes of
flow_fixes.rst) into an empty build folder. The partitions ran side by side
(``make ptf_bank-gds`` on six threads, ``make ptf_merge-gds`` on five), then
``make views ptf_top-gds`` on four. Each level then had one whole
``signoff run ... --record`` (the two partitions side by side on four cores
each, then the top on four), and ``make own-checks`` ran on the same build.
The bench in that clone is the one of bd107cc. The later bench commits
(b725e21, 73f5f4b) change only the testbench.

2 Layout figures
================

The flow's figures of the final stage are given below. WNS is at SS and hold
is the worse of SS and FF, with the SPEF of the routed database.

=========== ======== ======== ========= ========= ======== =========== ============
Level       WNS (ps) TNS (ps) Hold (ps) Overflow  Markers  Area (um2)  Utilization
=========== ======== ======== ========= ========= ======== =========== ============
ptf_bank    25.6     0.0      12.9      0         0        4,679.6     46.97%
ptf_merge   30.8     0.0      9.8       0         0        3,980.3     49.41%
ptf_top     62.1     0.0      11.6      0         0        510.0       76.13%
=========== ======== ======== ========= ========= ======== =========== ============

The top die is 376.272 x 235.170 um (1.600 to 1), with channels of at most
11.976 um. The partitions hold 29,095 (bank) and 23,186 (merge) placed cells,
and the top 3,758 of its own, so the die holds 143,324 cells besides taps and
fill.

3 Sign-off results
==================

The table gives each level's verdict and main figures from its report.

=========================== ================ ================ ================
Figure                      ptf_bank         ptf_merge        ptf_top
=========================== ================ ================ ================
Verdict                     FAIL (mutants)   FAIL (mutants)   FAIL, section 4
Checks passed               26               26               22 (3 failed)   
Setup slack, all modes      36.5 ps          36.7 ps          243.3 ps (own)
Hold slack, all modes       12.9 ps          9.7 ps           0.8 ps (shift FF)
Clock skew                  23.8 ps          24.3 ps
Static IR drop              0.66%            0.25%            2.22%
Power (bench workload)      53.1 mW          17.3 mW
DRC markers (judged)        0                0
=========================== ================ ================ ================

Power and IR drop rest on the typical-only SRAM views and the stated SRAM
power, so they are estimates. Both partitions pass every check but the
mutant draw:

.. code-block:: text

   ptf_bank   fail control: 60 % (at least 70), 12 of 20 caught (3 others proved equivalent)
   ptf_merge  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The bank's control survivors widen a clock-gate enable (``count_enable``,
``entry_enable``, ``sum_enable``, ``flag_enable``, ``run_enable``) or its
reset term, which loads a register more often and shows at no port, and the
command's proof did not settle them. The merge's survivors lie in the
restart-chain precompute and the E6 restart selection, which only a batch
with several restarts at varied N reaches.

4 Top
=====

The top's whole run failed on three checks of its own:

.. code-block:: text

   FAIL  crossings  reset/ring_rst_n: ring_rst_n to u_config_crossing.pending: stage 1 of 2 ... feeds
                    u_config_crossing.pending, u_config_crossing.request, u_config_crossing.shadow[0] and 53 more
   FAIL  ir         drop/VDD: 2.2211 % (at most 2), 15.5 mV at u_bank_nw (76.728, 173.616)
   FAIL  lvs        gds/cells: 2 cells differ between the GDS and the database: ptf_merge ..., ptf_bank ...

Its DRC check and its mutant draw had not ended when this record was
written, after 55 minutes. The other 22 checks passed.

The LVS failure comes from the GDS merge script of bd107cc, which drew the
partitions' pin shapes into the partition cells. Commit d57f59c draws them in
the top cell instead. The routed top of this run was streamed again with that
script, and ``--only lvs,drc`` was run on the new GDS. LVS passed every item
of its own there (its one failing item was a stale open-item row of the
scratch copy). Its DRC had not ended when this record was written.

The ring reset leaves ``ptf_reset_sync`` through its test bypass mux and
reaches the ring registers with no register between, while the core reset
passes one top register first. One register stage on the ring side, as for
the core, is the fix. It is an RTL change after the freeze, which this report
line asks for.

The IR drop of 2.22% counts each bank at its own run's 53 mW. The top grid
joins the banks' M6 straps with M7 straps every 10.8 um, and the worst point
lies inside ``u_bank_nw``, far from the die's M7 pins. Denser M7 straps over
the banks are the next change. The earlier top run (ptf_top_signoff.rst)
showed 0.17%, because its partition views then stated no power.

5 Own checks
============

``make own-checks`` gave the lines below on the same build.

.. code-block:: text

   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   scan_shift ptf_merge  2 chains, 5749 flops, every bit shifted through  PASS
   scan_shift ptf_top  12 chains, 32039 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets  PASS
   flat_timing func  setup 25.6 ps (SS), hold 9.8 ps (FF)  PASS
   flat_timing shift  setup 309.4 ps (SS), hold -4.2 ps (FF)  FAIL
   flat_timing capture  setup 309.4 ps (SS), hold -4.2 ps (FF)  FAIL
   clock_balance  partitions against the top registers: SS +14.8 ps (u_bank_ne)  PASS
   targets ptf_bank  SLVT 1.3% of 29095 cells, utilization 46.97% (target 46%)  PASS
   targets ptf_merge  SLVT 4.7% of 23186 cells, utilization 49.41% (target 50%)  PASS
   targets ptf_top  SLVT 0.4%, outline 376.272 x 235.170 um, 1.600:1, widest channel 11.976 um  PASS
   idle_power_ratio  14.1% of full load (9.944 of 70.501 mW)  PASS

The flat hold miss is the removal check of ``ring_rst_n`` at the ring reset
synchronizer in the test modes. The top's own run gives it 0.8 ps, because it
counts the port delay from the mean of the top's registers only, while the
flat run counts it from the mean of every register of the die, which lies
7 ps earlier. The top flow repairs hold in func mode only, where the reset is
a bounded crossing. Repair in the test modes, or one delay cell on the pin,
is the fix.

6 Not run
=========

The top's DRC and mutant draw in the whole run, and the DRC of the
re-streamed top GDS, had not ended when this record was written. The
partitions' mutant draws were not repeated with the bench of b725e21,
which raised the top's draw from 25 to 27 of 30. The hand-off views were not
rebuilt from this build. The two functional revisions were not started.
