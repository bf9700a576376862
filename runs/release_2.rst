.. ==========================================================================
.. release_2.rst  Release 1.1 build and sign-off, run release-2
.. ==========================================================================

==============================================
Release 1.1 build and sign-off, run release-2
==============================================

1 Run
=====

Run release-2 is one ``make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7 CHECK_THREADS=4 THREADS=5`` in a clean clone of commit
f17b1d8 with an empty build folder. It built the base, eco1, eco2 and the
1.2 GHz grade to GDS in 8 minutes, then ran the sign-off command with the
release bars on nine of the ten configurations, two at a time and each top
after its partitions, and the project's own checks at the top of each of
the four builds. The whole run took 3 hours and 4 minutes and ended with
``signoff: 3 steps failed``, the three grade configurations.

A failed partition run leaves its top unrun in ``make signoff``, so the
release bars, which fail the grade's partitions on their open items, kept
``ptf_top_fast`` from running there, and the summary lists it as a step
with no result. It was run in the same clone with the same bars
(``signoff run -j 6 --release signoff/ptf_top_fast.toml``), started while
``make signoff`` ran the last revision top and the own checks, and its
verdict is given in section 4.

2 Routed layouts
================

The routed DEF of every level of the base, eco1 and eco2 equals the one of
run release-1 (commit b81e565) byte for byte, so the flow changes that the
grade brought leave the release builds unchanged and their sign-off
stands. The routed DEF of every level of the grade equals the one of run
grade-6 in the working build, which the ``--record`` runs of
runs/grade_signoff.rst judged.

3 Summary
=========

``make signoff-summary`` gave the lines below.

.. code-block:: text

   build  every level to GDS  PASS
   make --no-print-directory build/checks/cells/asap7_cells.v
   { cat /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/dff.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/empty.v; \
     for flavour in L SL; do \
         cat /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/dff.v /opt/orfs/flow/platforms/asap7/verilog/stdcell/empty.v | sed -E "/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"; \
     done; } > build/checks/cells/asap7_cells.v.part && mv build/checks/cells/asap7_cells.v.part build/checks/cells/asap7_cells.v
   make --no-print-directory -j2 -k SIGNOFF_ORDERED=1 signoff-ptf_bank signoff-ptf_merge signoff-ptf_merge_eco1 signoff-ptf_bank_eco2 signoff-ptf_bank_fast signoff-ptf_merge_fast signoff-ptf_top signoff-ptf_top_eco1 signoff-ptf_top_eco2 signoff-ptf_top_fast signoff-own-checks eco1-checks eco2-checks fast-checks
   make[1]: warning: -j2 forced in submake: resetting jobserver mode.
   signoff ptf_merge  SIGNOFF PASS ptf_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  PASS
   signoff ptf_bank  SIGNOFF PASS ptf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  PASS
   signoff ptf_merge_eco1  SIGNOFF PASS ptf_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults  PASS
   signoff ptf_bank_eco2  SIGNOFF PASS ptf_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults  PASS
   signoff ptf_bank_fast  SIGNOFF FAIL ptf_bank_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults (exit 1)  FAIL
   make[1]: *** [scripts/signoff.mk:241: signoff-ptf_bank_fast] Error 1
   signoff ptf_merge_fast  SIGNOFF FAIL ptf_merge_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults (exit 1)  FAIL
   make[1]: *** [scripts/signoff.mk:241: signoff-ptf_merge_fast] Error 1
   signoff ptf_top  SIGNOFF PASS ptf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults  PASS
   make[1]: Target 'signoff-ptf_top_fast' not remade because of errors.
   signoff ptf_top_eco1  SIGNOFF PASS ptf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults  PASS
   make --no-print-directory -j1 -k own-checks
   make[2]: warning: -j1 forced in submake: resetting jobserver mode.
   chain 0  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 1  length 3196  expected 3196  true  0 of 3212 bits wrong
   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   chain 0  length 2874  expected 2874  true  0 of 2892 bits wrong
   chain 1  length 2875  expected 2875  inverted  0 of 2891 bits wrong
   scan_shift ptf_merge  2 chains, 5749 flops, every bit shifted through  PASS
   chain 0  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 1  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 2  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 3  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 4  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 5  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 6  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 7  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 8  length 2874  expected 2874  true  0 of 3534 bits wrong
   chain 9  length 2875  expected 2875  inverted  0 of 3533 bits wrong
   chain 10  length 449  expected 449  inverted  0 of 5959 bits wrong
   chain 11  length 275  expected 275  inverted  0 of 6133 bits wrong
   scan_shift ptf_top  12 chains, 32041 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing shift  setup 257.7 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing capture  setup 257.7 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   targets ptf_bank  SLVT 1.2% of 29526 cells, utilization 46.71% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.9% of 23219 cells, utilization 49.32% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.2% of 4028 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle window 985 to 6319 ns
   workload window 1754 to 3888 ns
   idle_power_ratio  14.0% of full load (9.724 of 69.232 mW)  PASS
   make --no-print-directory -j1 -k own-checks CHECK_RUN=eco1 CHECK_ROOT=build/checks/eco1/root \
       CHECK_SOURCES=build/eco1/src CHECK_SDC_DIR= CHECK_BENCH_ARGS=""
   make[2]: warning: -j1 forced in submake: resetting jobserver mode.
   chain 0  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 1  length 3196  expected 3196  true  0 of 3212 bits wrong
   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   chain 0  length 2880  expected 2880  true  0 of 2896 bits wrong
   chain 1  length 2875  expected 2875  inverted  0 of 2901 bits wrong
   scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   chain 0  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 1  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 2  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 3  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 4  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 5  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 6  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 7  length 3196  expected 3196  true  0 of 3212 bits wrong
   chain 8  length 2880  expected 2880  true  0 of 3528 bits wrong
   chain 9  length 2875  expected 2875  inverted  0 of 3533 bits wrong
   chain 10  length 450  expected 450  true  0 of 5958 bits wrong
   chain 11  length 276  expected 276  true  0 of 6132 bits wrong
   scan_shift ptf_top  12 chains, 32049 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing capture  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.1 ps (u_bank_se)  PASS
   targets ptf_bank  SLVT 1.2% of 29526 cells, utilization 46.71% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.9% of 23232 cells, utilization 49.35% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle window 985 to 6319 ns
   workload window 1754 to 3888 ns
   idle_power_ratio  14.1% of full load (9.735 of 69.281 mW)  PASS
   make --no-print-directory -j1 -k own-checks CHECK_RUN=eco2 CHECK_ROOT=build/checks/eco2/root \
       CHECK_SOURCES=build/eco2/src CHECK_SDC_DIR= CHECK_BENCH_ARGS=""
   make[2]: warning: -j1 forced in submake: resetting jobserver mode.
   chain 0  length 3196  expected 3196  true  0 of 3246 bits wrong
   chain 1  length 3213  expected 3213  inverted  0 of 3229 bits wrong
   scan_shift ptf_bank  2 chains, 6409 flops, every bit shifted through  PASS
   chain 0  length 2880  expected 2880  true  0 of 2896 bits wrong
   chain 1  length 2875  expected 2875  inverted  0 of 2901 bits wrong
   scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   chain 0  length 3196  expected 3196  true  0 of 3246 bits wrong
   chain 1  length 3213  expected 3213  inverted  0 of 3229 bits wrong
   chain 2  length 3196  expected 3196  true  0 of 3246 bits wrong
   chain 3  length 3213  expected 3213  inverted  0 of 3229 bits wrong
   chain 4  length 3196  expected 3196  true  0 of 3246 bits wrong
   chain 5  length 3213  expected 3213  inverted  0 of 3229 bits wrong
   chain 6  length 3196  expected 3196  true  0 of 3246 bits wrong
   chain 7  length 3213  expected 3213  inverted  0 of 3229 bits wrong
   chain 8  length 2880  expected 2880  true  0 of 3562 bits wrong
   chain 9  length 2875  expected 2875  inverted  0 of 3567 bits wrong
   chain 10  length 450  expected 450  true  0 of 5992 bits wrong
   chain 11  length 276  expected 276  true  0 of 6166 bits wrong
   scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing capture  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   targets ptf_bank  SLVT 1.6% of 29894 cells, utilization 47.02% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.9% of 23232 cells, utilization 49.35% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle window 985 to 6319 ns
   workload window 1754 to 3888 ns
   idle_power_ratio  14.3% of full load (9.910 of 69.480 mW)  PASS
   make --no-print-directory -j1 -k own-checks CHECK_RUN=fast CHECK_ROOT=build/checks/fast/root \
       CHECK_SOURCES=build/fast/src CHECK_SDC_DIR=constraints/fast/ptf_top CHECK_BENCH_ARGS="+period_ns=0.8333"
   make[2]: warning: -j1 forced in submake: resetting jobserver mode.
   chain 0  length 3204  expected 3204  true  0 of 3222 bits wrong
   chain 1  length 3205  expected 3205  inverted  0 of 3221 bits wrong
   scan_shift ptf_bank  2 chains, 6409 flops, every bit shifted through  PASS
   chain 0  length 2877  expected 2877  inverted  0 of 2895 bits wrong
   chain 1  length 2878  expected 2878  true  0 of 2894 bits wrong
   scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   chain 0  length 3204  expected 3204  true  0 of 3222 bits wrong
   chain 1  length 3205  expected 3205  inverted  0 of 3221 bits wrong
   chain 2  length 3204  expected 3204  true  0 of 3222 bits wrong
   chain 3  length 3205  expected 3205  inverted  0 of 3221 bits wrong
   chain 4  length 3204  expected 3204  true  0 of 3222 bits wrong
   chain 5  length 3205  expected 3205  inverted  0 of 3221 bits wrong
   chain 6  length 3204  expected 3204  true  0 of 3222 bits wrong
   chain 7  length 3205  expected 3205  inverted  0 of 3221 bits wrong
   chain 8  length 2877  expected 2877  inverted  0 of 3549 bits wrong
   chain 9  length 2878  expected 2878  true  0 of 3548 bits wrong
   chain 10  length 450  expected 450  true  0 of 5976 bits wrong
   chain 11  length 276  expected 276  true  0 of 6150 bits wrong
   scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 34.1 ps (SS), hold 9.4 ps (FF)  PASS
   flat_timing shift  setup 338.1 ps (SS), hold 9.4 ps (FF)  PASS
   flat_timing capture  setup 338.1 ps (SS), hold 9.4 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +10.0 ps (u_bank_nw), FF +4.6 ps (u_bank_nw)  PASS
   targets ptf_bank  SLVT 1.3% of 29274 cells, utilization 46.60% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 10.3% of 23271 cells, utilization 49.51% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.4% of 3933 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle window 973 to 5971 ns
   signoff ptf_top_eco2  SIGNOFF PASS ptf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults  PASS
   workload window 1737 to 3736 ns
   idle_power_ratio  14.2% of full load (10.594 of 74.558 mW)  PASS
   make: [scripts/signoff.mk:204: signoff] Error 2 (ignored)
   ==========================================================================
   Sign-off summary
   ==========================================================================
   build  every level to GDS  PASS
   signoff ptf_bank  SIGNOFF PASS ptf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  PASS
   signoff ptf_merge  SIGNOFF PASS ptf_merge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  PASS
   signoff ptf_top  SIGNOFF PASS ptf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults  PASS
   signoff ptf_merge_eco1  SIGNOFF PASS ptf_merge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults  PASS
   signoff ptf_top_eco1  SIGNOFF PASS ptf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults  PASS
   signoff ptf_bank_eco2  SIGNOFF PASS ptf_bank_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults  PASS
   signoff ptf_top_eco2  SIGNOFF PASS ptf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults  PASS
   signoff ptf_bank_fast  SIGNOFF FAIL ptf_bank_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults (exit 1)  FAIL
   signoff ptf_merge_fast  SIGNOFF FAIL ptf_merge_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults (exit 1)  FAIL
   signoff_ptf_top_fast  no result  FAIL
   scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   scan_shift ptf_merge  2 chains, 5749 flops, every bit shifted through  PASS
   scan_shift ptf_top  12 chains, 32041 flops, every bit shifted through  PASS
   xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing shift  setup 257.7 ps (SS), hold 10.0 ps (FF)  PASS
   flat_timing capture  setup 257.7 ps (SS), hold 10.0 ps (FF)  PASS
   clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   targets ptf_bank  SLVT 1.2% of 29526 cells, utilization 46.71% (target 46%), 339 ports, 0 off their sides  PASS
   targets ptf_merge  SLVT 4.9% of 23219 cells, utilization 49.32% (target 50%), 367 ports, 0 off their sides  PASS
   targets ptf_top  SLVT 0.2% of 4028 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   idle_power_ratio  14.0% of full load (9.724 of 69.232 mW)  PASS
   eco1 scan_shift ptf_bank  2 chains, 6392 flops, every bit shifted through  PASS
   eco1 scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   eco1 scan_shift ptf_top  12 chains, 32049 flops, every bit shifted through  PASS
   eco1 xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco1 xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco1 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 flat_timing capture  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco1 clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.1 ps (u_bank_se)  PASS
   eco1 targets ptf_bank  SLVT 1.2% of 29526 cells, utilization 46.71% (target 46%), 339 ports, 0 off their sides  PASS
   eco1 targets ptf_merge  SLVT 4.9% of 23232 cells, utilization 49.35% (target 50%), 367 ports, 0 off their sides  PASS
   eco1 targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   eco1 idle_power_ratio  14.1% of full load (9.735 of 69.281 mW)  PASS
   eco2 scan_shift ptf_bank  2 chains, 6409 flops, every bit shifted through  PASS
   eco2 scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   eco2 scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   eco2 xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco2 xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   eco2 flat_timing func  setup 27.8 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 flat_timing shift  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 flat_timing capture  setup 257.9 ps (SS), hold 10.0 ps (FF)  PASS
   eco2 clock_balance  partitions against the top registers: SS +11.1 ps (u_merge), FF -9.0 ps (u_bank_se)  PASS
   eco2 targets ptf_bank  SLVT 1.6% of 29894 cells, utilization 47.02% (target 46%), 339 ports, 0 off their sides  PASS
   eco2 targets ptf_merge  SLVT 4.9% of 23232 cells, utilization 49.35% (target 50%), 367 ports, 0 off their sides  PASS
   eco2 targets ptf_top  SLVT 0.2% of 4039 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   eco2 idle_power_ratio  14.3% of full load (9.910 of 69.480 mW)  PASS
   fast scan_shift ptf_bank  2 chains, 6409 flops, every bit shifted through  PASS
   fast scan_shift ptf_merge  2 chains, 5755 flops, every bit shifted through  PASS
   fast scan_shift ptf_top  12 chains, 32117 flops, every bit shifted through  PASS
   fast xcheck ptf_top rtl  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   fast xcheck ptf_top netlist  18 control outputs known in 3000 cycles after both resets, ready in 3000  PASS
   fast flat_timing func  setup 34.1 ps (SS), hold 9.4 ps (FF)  PASS
   fast flat_timing shift  setup 338.1 ps (SS), hold 9.4 ps (FF)  PASS
   fast flat_timing capture  setup 338.1 ps (SS), hold 9.4 ps (FF)  PASS
   fast clock_balance  partitions against the top registers: SS +10.0 ps (u_bank_nw), FF +4.6 ps (u_bank_nw)  PASS
   fast targets ptf_bank  SLVT 1.3% of 29274 cells, utilization 46.60% (target 46%), 339 ports, 0 off their sides  PASS
   fast targets ptf_merge  SLVT 10.3% of 23271 cells, utilization 49.51% (target 50%), 367 ports, 0 off their sides  PASS
   fast targets ptf_top  SLVT 0.4% of 3933 cells, 563 ports, 0 off their sides, outline 369.360 x 230.850 um, 1.600:1, partitions R0 MY MX R180 R0 checked, 6 channels, widest 11.976 um  PASS
   fast idle_power_ratio  14.2% of full load (10.594 of 74.558 mW)  PASS
   --------------------------------------------------------------------------
   signoff: 3 steps failed

4 Verdicts and figures
======================

The table gives each configuration's verdict and main figures from its
report. Setup and hold are the worst over all modes and corners, and the
run time is when the last check ended.

================ ============ ======== ======== ======== ========= ============================
Configuration    Verdict      Setup    Hold     IR drop  Run time  Checks
================ ============ ======== ======== ======== ========= ============================
ptf_bank         SIGNOFF PASS 32.5 ps  7.6 ps   0.78%    26 min    29 passed
ptf_merge        SIGNOFF PASS 30.6 ps  9.9 ps   0.43%    24 min    29 passed
ptf_top          SIGNOFF PASS 68.7 ps  11.5 ps  1.07%    47 min    30 passed
ptf_merge_eco1   SIGNOFF PASS 31.3 ps  9.3 ps   0.43%    24 min    30 passed
ptf_top_eco1     SIGNOFF PASS 69.3 ps  11.5 ps  1.07%    48 min    31 passed
ptf_bank_eco2    SIGNOFF PASS 32.5 ps  8.4 ps   0.78%    29 min    30 passed
ptf_top_eco2     SIGNOFF PASS 69.3 ps  11.5 ps  1.07%    47 min    31 passed
ptf_bank_fast    SIGNOFF FAIL 28.1 ps  12.4 ps  0.68%    21 min    26 passed; bench, gatesim,
                                                                   coverage, mutants fail
ptf_merge_fast   SIGNOFF FAIL 23.3 ps  4.2 ps   0.35%    21 min    26 passed; bench, gatesim,
                                                                   coverage, mutants fail
ptf_top_fast     SIGNOFF FAIL 53.1 ps  12.6 ps  1.13%    45 min    26 passed; bench, gatesim,
                                                                   coverage, mutants, levels
                                                                   fail
================ ============ ======== ======== ======== ========= ============================

The grade's configurations fail under the release bars because the
hold-off case of the testbench cannot be reached at 833.3 ps
(runs/grade_signoff.rst). The bench, gatesim, coverage and mutants checks
fail on that run alone, ``signoff/pending`` lists them, and the release bars
leave no item open. The grade's top also fails its levels check, because
the partitions' reports say FAIL.

5 What was not run
==================

The hand-off views and CI are not part of ``make signoff``. In the same
clone after the run, ``make handoff`` wrote the views of the base, eco1,
eco2 and the grade, and every file check passed (80 lines), as did
``make handoff-bad-input``, which found every planted fault in each of the
four builds. CI with the grade's bank early check passed in a clean clone
of b667485 in 15.2 minutes beside a whole sign-off run (runs/ci_flow.rst).
The early checks of the grade's merge and top are not in CI.
