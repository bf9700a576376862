.. ==========================================================================
.. ci_flow.rst  Flow checks and equivalence of the bank in CI
.. ==========================================================================

=====================================
Flow checks and equivalence in CI
=====================================

1 Run
=====

``make ci-flow`` takes ``ptf_bank`` through global placement with its scan
chains stitched, runs ``scripts/check_flow.tcl`` on that database, and proves
the placed netlist (``4_1_global.v``) equal to the RTL. From a clean build
folder it takes about a minute on eight threads. The equivalence run holds
``scan_en`` at 0, takes ``scan_out`` off both designs, because the RTL ties
it low, and compares the SRAMs at their pins.

2 Check results
===============

On the bank as placed every item passed:

.. code-block:: text

   PASS  every constraint query matches
   PASS  no unconstrained endpoint
   PASS  6 macros checked for place, grid, orientation, overlap and halo
   PASS  every supply pin is on VDD or VSS, and both have a grid
   PASS  floorplan utilization 45.99% against 46.0%
   PASS  339 ports on their sides
   PASS  no supply shape above M6
   PASS  6329 scan flops in 2 chains
   check_flow: all passed

Each kind of fault was then put into a copy in the build folder, and the
check failed on each. The table lists the bad inputs and the lines printed.

======================================================== =====================================================================
Bad input                                                Check output
======================================================== =====================================================================
SDC line ``set_false_path -to [get_ports no_such_port]`` ``FAIL 1 constraint queries match nothing``
SDC without the ``scan_out`` output delays               ``FAIL unconstrained endpoints: ... 2 unconstrained endpoints``
Ring SRAM 0 unfixed and moved 4 um up                    ``FAIL macro ... is PLACED, not fixed`` and ``lies outside the core``
One flop's VDD pin disconnected                          ``FAIL supply pin core_rst_n$_DFF_P_/VDD is not on a supply net``
======================================================== =====================================================================

3 Equivalence
=============

The first jobs named no reset, and the checker found no relation between the
registers within its budget. Naming ``rst_n`` as the reset left only the
clock-gate enables of the group run counters in doubt, because registers that
no reset sets could power up apart. Letting those registers take their value
after the reset settled it. The table gives the outcome of each job.

=============================== ============================= ============== ========
Netlist                         Job                           Verdict        Time
=============================== ============================= ============== ========
``4_1_global.v``                no reset                      inconclusive   502 s
``synth.v``                     reset ``rst_n`` = 0, 3 cycles inconclusive   577 s
``synth.v``                     and unset registers chosen    equivalent     11 s
``4_1_global.v``                the same                      equivalent     12 s
``4_1_global.v``, one gate      the same                      not equivalent 104 s
=============================== ============================= ============== ========

The last row changes one AND2x2 of the placed netlist into an OR2x2, and the
job fails as it should. The checker's lines are kept in
``tools/logs/equiv.txt``.

4 CI time
=========

``.ci/run`` ran its steps one after another, each on 8 cores, and took 21.9
minutes in a clean clone of 93fc604. The top's function check took 12.2
minutes of that, nearly all of it in the mutant draw, and the early checks
of the bank and the merge took 5.6 minutes together. The draw's runs and
proofs already spread over every core that ``-j`` gives, and the command has
no other setting that shortens them without a smaller draw. The gain
therefore comes from running the other steps beside the draw.

``scripts/ci.mk`` now runs three sequences with ``make -j 3``. The top's
function check runs on 8 cores. Beside it, the bank and the merge each run
their function check, their flow through global placement and their early
check in turn, on 2 cores each. When both are done, the partition views, the
top's synthesis and the top's early check follow on 4 cores. No more than 12
cores are asked for at any time. Each step writes ``build/ci/NAME.log`` and
prints its time. A failing step prints the tail of its log and fails CI once
the steps already running have ended. This was tried with check lists that
the command refuses, which stopped all three function checks with their
tails printed and ``make`` ending with status 2.

The new order was timed twice in clean clones of 93fc604 with only
``scripts/ci.mk`` changed, so that both orders judge the same design. Other
long runs shared the 15-core machine throughout (builds and a whole
sign-off of the bank, and equivalence runs of the late changes), and far
more of them during the new order's runs. The table gives each step's time in seconds
from the CI log and the log files' times, and the one-minute load average
sampled every minute over each run.

=================================== ========= ========= =========
Step                                Before    After 1   After 2
=================================== ========= ========= =========
Function check, ``ptf_bank``        65        181       152
Function check, ``ptf_merge``       60        173       151
Function check, ``ptf_top``         732       1251      1028
Bank flow, checks and equivalence   38        103       86
Merge flow                          25        60        57
Partition views, top synthesis      20        18        23
Early check, ``ptf_bank``           160       763       601
Early check, ``ptf_merge``          177       901       735
Early check, ``ptf_top``            38        59        58
Whole ``.ci/run``                   1314      1252      1028
CPU time, user and system           6048      6187      6044
Load average, mean                  8.4       23.4      19.9
Load average, highest               12.7      28.6      23.3
=================================== ========= ========= =========

The CI steps themselves kept 4.6 to 5.9 of the 15 cores busy on average,
so the other work added a load of about 4 during the first run and about 14
to 19 during the other two. Under that load the new order took
20.9 and 17.1 minutes. In the second run the partitions' sequences and the
top's early check ended within a few seconds of the top's function check.

On a machine of its own CI would take about 12.5 minutes. The top's function
check keeps its 8 cores and took 732 s beside a load of about 4. A trial of
the new order at a789b50, with the top's check cut to design and bench and
a load of 8 to 10, ran the merge's sequence in 550 s (function check 85 s,
flow 26 s, early check 439 s). With the views and the top's early check,
about 80 s, the partitions finish before the top's check. The top's mutant
draw is therefore what binds. In the first run it spent about 3 minutes
preparing and building the mutated design, and then about 9 minutes on 8
cores running its 50 mutants, the redraws of those set aside and the proofs
of the survivors, each of which is given up after about a minute. The early
checks of the partitions come next, at 7 to 15 minutes on 2 cores each,
depending on the load.

The same trial failed at a789b50 in the bank's flow check, on a spare flop
that global placement adds after the supply pins have been connected::

   FAIL  supply pin spare_threshold_0/VDD is not on a supply net
   check_flow: 1 failed

CI does not pass at that commit until the spare cells get their supply
connection. Commit 78303a6 connects them.

A clean clone of 99e1f18, with the spare cells connected, passed ``.ci/run``
with an empty HOME in 1,281 s (21.4 minutes), beside two whole sign-off runs
of the revision tops and the revisions' own checks (load 21.4 at the start,
12.9 at the end). The steps took the times below.

=========================================== ==========
Step                                        Time (s)
=========================================== ==========
Top function check (bench, coverage,        1,272
mutants)
Bank function check, flow, early check      235, 147, 739
Merge function check, flow, early check     229, 76, 886
Views and the top's early check             23, 67
=========================================== ==========

The top's function check binds, as in the runs above, and the aim of 20
minutes is missed by 1.4 minutes under this load.

A clean clone of bc44528 then passed ``.ci/run`` with an empty HOME in 721 s
(12.0 minutes) with nothing else running (load 1.3 at the start). The steps
took the times below.

=========================================== ==========
Step                                        Time (s)
=========================================== ==========
Top function check (bench, coverage,        721
mutants)
Bank function check, flow, early check      83, 46, 361
Merge function check, flow, early check     79, 27, 460
Views and the top's early check             16, 45
=========================================== ==========

The top's function check runs beside the partition steps from the start, so
it alone sets the time.

The 1.2 GHz grade added a fourth sequence on 2 cores: the grade's bank
through global placement (``make grade-stage GRADE_GOALS=ptf_bank-global``,
which first makes the grade's copy of the sources) and its early check
(``signoff/ptf_bank_fast.toml --early``). The grade's merge and top have no
early check in CI, because a second 2-core sequence of about 10 minutes
would take the CI's cores to 16 of 15. A clean clone of b667485 passed
``.ci/run`` with an empty HOME in 911 s (15.2 minutes) beside a whole
sign-off run of the grade's top on 7 cores. The one-minute load average
was 14.9 on average and 19.8 at most. The steps took the times below.

=========================================== ==========
Step                                        Time (s)
=========================================== ==========
Top function check (bench, coverage,        911
mutants)
Bank function check, flow, early check      133, 78, 494
Merge function check, flow, early check     126, 54, 563
Views and the top's early check             13, 48
Grade bank flow and early check             37, 520
=========================================== ==========

The grade's sequence ended at about 560 s, well before the top's function
check, which still sets the time.

5 Not covered
=============

The checks run on the bank only, on the functional constraints, after global
placement. The shift and capture constraints, the merge and the later stages
are not checked in CI. The equivalence holds with ``scan_en`` at 0, so the
scan paths themselves are covered only by the scan shift simulation.

A clean clone of 55b8858 (release 1.2 with its records) passed ``.ci/run``
with an empty HOME in 758 s (12.6 minutes), alone on the machine.

A clean clone of 7d19071 (release 1.3 with its records) passed ``.ci/run``
with an empty HOME in 731 s (12.2 minutes), alone on the machine.

From commit d14bc33, CI also builds the patched sources of every revision
first and runs the lock, design and bench checks of the tops of eco1,
eco2, eco3 and the grade, and every function step needs a PASS line for
each check that it asks for. A trial of 8df7ad6 had shown those four
checks passing in 0 to 1 s, because the commas of their ``--only`` list
split the make call and only the lock check ran; the check that replaced
it fails a step asked for a check that is not applicable. A clean clone of
d14bc33 passed ``.ci/run`` with HOME unset in 445 s (7.4 minutes), alone on
the machine. The steps took the times below.

=========================================== ==========
Step                                        Time (s)
=========================================== ==========
Patched sources                             1
Top function check (bench, coverage,        444
mutants)
Bank function check, flow, early check      35, 17, 133
Merge function check, flow, early check     35, 11, 161
Views and the top's early check             3, 27
Grade bank flow and early check             10, 134
Revision tops' function checks, eco1,       41, 41, 46, 45
eco2, eco3 and the grade
=========================================== ==========

