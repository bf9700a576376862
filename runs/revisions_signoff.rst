.. ==========================================================================
.. revisions_signoff.rst  Sign-off of the revisions eco1 and eco2, run rev-1
.. ==========================================================================

==============================================
Sign-off of the revisions eco1 and eco2, rev-1
==============================================

1 Run
=====

Run rev-1 signed off the four revision configurations in the working build,
whose base databases are those of the netlist freeze (78303a6, identical to
final-3). The ECO stages of 0c6139a built the revision levels (``make
eco1-layout eco2-layout`` and their equivalence targets), and each
configuration ran whole with ``--record`` (``make signoff-NAME``). The own
checks ran at both revision tops with ``make eco1-checks eco2-checks``.

2 Verdicts
==========

The table gives each configuration's verdict and main figures. Setup and hold
are the worst over all modes and corners.

================ ============ ======== ======== ====== ====== ============== ========
Configuration    Verdict      Setup    Hold     Added  Moved  IR drop        Checks
================ ============ ======== ======== ====== ====== ============== ========
ptf_merge_eco1   SIGNOFF PASS 31.3 ps  9.3 ps   26     0      0.43%          29
ptf_bank_eco2    SIGNOFF PASS 32.5 ps  8.4 ps   611    0      0.78%          29
ptf_top_eco1     SIGNOFF PASS 69.3 ps  11.5 ps  17     0      1.07%          30
ptf_top_eco2     SIGNOFF PASS 69.3 ps  11.5 ps  17     0      1.07%          30
================ ============ ======== ======== ====== ====== ============== ========

The own checks at the revision tops gave the lines below (results of
``make eco1-checks`` and ``make eco2-checks``).

.. code-block:: text

   eco1 scan_shift ptf_top  12 chains, 32049 flops, every bit shifted through  PASS
   eco1 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 idle_power_ratio  14.1% of full load (9.735 of 69.281 mW)  PASS
   eco2 scan_shift ptf_bank  2 chains, 6409 flops, every bit shifted through  PASS
   eco2 scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   eco2 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 targets ptf_bank  SLVT 1.6% of 29894 cells, utilization 47.02% (target 46%), 339 ports, 0 off their sides  PASS
   eco2 idle_power_ratio  14.3% of full load (9.910 of 69.480 mW)  PASS

Every other own check of both revisions (four-state reset on RTL and
netlist, capture mode, clock balance, the other targets) passed as well.

3 What failed
=============

The first whole run of ``ptf_top_eco2`` failed one check::

   FAIL  levels       0 of 2 items passed, 0 s
         fail ptf_bank: no run of its own has judged this GDS; see 'signoff help levels'

The check looks for each partition's own run under the partition's name,
where the runs of the revision partitions are not. Each revision top now
names the run that judged the partition GDS it reads (``report`` in its
``[[macro]]``): ``ptf_bank_eco2`` and ``ptf_merge_eco1``, and for eco1's base
bank the base run. The base bank's run in this build folder was its
release run (``--release``, SIGNOFF PASS), which judged the same GDS (equal
SHA-256). Both tops were then run again whole.

The first configurations of the revision tops froze the eco2 top against
the eco1 top, whose database it equals, and the command refused a start
equal to the final layout. Both tops are now compared with the base top, with
the two HOLDOFF status registers excepted from the frozen clock tree.

Two whole runs of ``ptf_top_eco1`` were killed when the machine ran out of
memory with five sign-off runs side by side. The release runs of the top and
the revision partitions were stopped for the same reason and not repeated.
The release runs of ``ptf_bank`` and ``ptf_merge`` passed (29 checks each,
with the lock and the record compared). Release runs of all seven configurations later passed in
run release-1 (runs/release_1.rst), two at a time.
