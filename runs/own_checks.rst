.. ==========================================================================
.. own_checks.rst  First run of the project's own sign-off checks
.. ==========================================================================

===================================
Own sign-off checks, first trial
===================================

1 Run
=====

The checks of ``scripts/signoff.mk`` were run on the routed partitions
(``final`` stage of ``ptf_bank`` and ``ptf_merge``, from the clock tree,
routing and fill stages of 6c86556) and on the placed top
(``STAGE_ptf_top=4_place``), because the top has no routed database yet. Each
check ran on three threads. The top netlist has no clock tree and no SPEF,
so the flat timing, clock balance and power checks fail on the missing
parasitics alone, and their figures are trial figures.

2 Results
=========

The table gives the verdict line of each check, shortened.

=================== ===================================================================== =======
Check               Figure                                                                Verdict
=================== ===================================================================== =======
scan ptf_bank       2 chains, 6,329 flops, every bit shifted through                      PASS
scan ptf_merge      2 chains, 5,748 flops, every bit shifted through                      PASS
scan ptf_top        12 chains, 31,786 flops, every bit shifted through                    PASS
xcheck RTL          18 control outputs known in 3,000 cycles after both resets            PASS
xcheck netlist      ``scan_out[8]`` and ``scan_out[9]`` unknown after both resets         FAIL
flat_timing func    setup 25.3 ps, hold -267.8 ps (SS), no top SPEF                       FAIL
flat_timing shift   setup 532.4 ps, hold -267.8 ps (SS), no top SPEF                      FAIL
flat_timing capture setup 532.4 ps, hold -267.8 ps (SS), no top SPEF                      FAIL
clock_balance       ``u_merge`` +128.2 ps (SS), +69.9 ps (FF) from the top registers       FAIL
targets ptf_bank    SLVT 2.4%, utilization 49.79% against 46%, 339 pins on their sides    FAIL
targets ptf_merge   SLVT 4.3%, utilization 52.98% against 50%, 367 pins on their sides    FAIL
targets ptf_top     1.600:1, 6 channels, widest 11.976 um, orientations R0 MY MX R180 R0   PASS
idle_power_ratio    30.9% of full load (17.205 of 55.678 mW), no top SPEF                 FAIL
=================== ===================================================================== =======

3 Findings
==========

The merge chains end on data registers that have no reset. In the netlist
run, ``scan_out[8]`` stayed unknown for 606 cycles and ``scan_out[9]`` for
260 cycles after the core reset had acted, while the RTL ties both low::

   unknown scan_out[8] in 606 samples, last at 1076.256 ns
   unknown scan_out[9] in 260 samples, last at 462.648 ns

The bank chains are known before the check window opens, 32 cycles after
the reset release. The stitch should end each chain on a register that the core reset sets, as it
already keeps the synchronizer stages off the chain ends.

Utilization grew by 3.8 points in the bank and 3.4 in the merge between the
floorplan (45.99% and 49.59%) and the routed database, from the clock tree
and the hold buffers. The check allows 1.5 points above the target, as the
flow check does at the floorplan.

With parasitics on the partitions, idle standard-cell power is 30.9% of full
load. In the idle window the sequential cells take 7.9 mW and the
combinational group, which holds the clock buffers once no SDC clock is
read, 9.4 mW. The ungated part of the clock trees therefore sets the idle
figure. Note that the bench reported BENCH ERROR lines in both runs
(unexpected events at 4.2), so the activity is that of the RTL as it
stands.

The flat hold miss of 267.8 ps and the clock balance offset come from the
placed top, whose clock net has no tree. Both are repeated on the routed
top.

4 Bad inputs
============

Each check was run once on a bad input by ``make check-bad-inputs``. The
flat timing and power cases ran while the bank was still placed, so they
also miss parasitics, and each is compared with a run on the same inputs.
The table lists the bad inputs and the lines printed.

=============== ======================================================= ==================================================
Check           Bad input                                               Line
=============== ======================================================= ==================================================
scan            merge chain list without its last flop                  ``chain 1 length 2874 expected 2873``, FAIL
xcheck          RTL copy without the reset of the link queue count      ``evt_valid`` unknown in 3,000 samples, FAIL
flat_timing     functional SDC with a core period of 300 ps             setup -5,422.6 ps against -4,833.7 ps, FAIL
clock_balance   bank netlist without its clock tree                     ``u_merge`` +631.4 ps from the top, FAIL
targets         merge database judged as the bank                       367 ports off their sides, FAIL
power           full-load activity in place of the idle activity        100.0% of full load, FAIL
=============== ======================================================= ==================================================

A crash was also seen once: a call without ``CHECK_DIR`` stopped the layout
tool, and the wrapper printed ``no verdict (exit 1)`` and FAIL.

5 Not run
=========

``make signoff`` itself was not run, because the routed top does not exist
and a whole sign-off run of each level takes up to 36 GB. Its summary and
the verdict of a sign-off run were tried on a configuration that does not
exist, which the driver reported as FAIL. The ECO hooks (``ECO_TARGETS``,
``ECO_SIGNOFF``) are empty until the revisions land.
