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

4 Not covered
=============

The checks run on the bank only, on the functional constraints, after global
placement. The shift and capture constraints, the merge and the later stages
are not checked in CI. The equivalence holds with ``scan_en`` at 0, so the
scan paths themselves are covered only by the scan shift simulation.
