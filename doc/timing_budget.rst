.. ==========================================================================
.. timing_budget.rst  Port budgets of the partitions and the top
.. ==========================================================================

==============================
Llanrwst-PTF timing budget
==============================

1 Timing frame
==============

Llanrwst-PTF is timed in three modes at every level (specification, section
7). The top is timed with ``ptf_bank`` and ``ptf_merge`` as hardened blocks, so
each partition must meet port budgets of its own that add up to the top's. The
constraints live in ``constraints/LEVEL/``, with one file for each mode and one
body for the level, and are written in ps and fF.

Every port budget counts from the mean clock arrival at the registers of the
level being timed, not from the clock source. The SDC takes the reference from
``at_mean_arrival`` of the sign-off helper, which gives the clock alone before
the tree is built and a register near the mean arrival after it. Synthesis
must therefore count port delays from the register clock edge, with no clock
tree latency added at the ports.

The figures below apply at every level and in every mode.

=============================== ======================= =====================
Item                            Value                   Applies to
=============================== ======================= =====================
Core period, func               888.9 ps                ``clk``
Ring period, func               20 ns                   ``ring_clk``
Both periods, shift and capture 10 ns                   ``clk``, ``ring_clk``
Clock uncertainty               27 ps setup, 8 ps hold  every clock
Derate                          0.95 early, 1.05 late   cells and nets
SRAM derate                     0.90 early, 1.10 late   ``fakeregfile_64x64``,
                                                        ``fakeram_256x64``
Port driver                     ``BUFx4_ASAP7_75t_R``   every input
Port load                       4 fF                    every output
=============================== ======================= =====================

2 Top port budgets
==================

The top budgets are fixed by the locked limits in
``signoff/ptf_top.limits.toml``. The table gives them as the SDC applies them.

======================================= ====== ========== ========== ==========
Ports                                   Clock  Max (ps)   Min (ps)   Direction
======================================= ====== ========== ========== ==========
``hit_*_valid``, ``hit_*_data``         clk    310        0          in
``hit_*_ready``                         clk    310        0          out
``time_load``, ``time_value``           clk    360        0          in
``evt_valid``, ``evt_data``             clk    450        0          out
``evt_ready``                           clk    450        0          in
``ring_in_valid``, ``ring_in_data``     ring   8000       0          in
``ring_out_valid``, ``ring_out_data``   ring   8000       0          out
======================================= ====== ========== ========== ==========

3 Terms of the derivation
=========================

A partition budget is the top budget, or the top register that faces the port,
plus what the top adds between its pin and the partition pin. Four terms are
used. The port buffer figures come from the ASAP7 RVT Liberty with a
``BUFx4_ASAP7_75t_R`` driver and 3.2 fF of load (the partition pin and about
15 um of wire), with the 5% derate applied.

======== ========================================================= =========
Term     Meaning                                                   Value
======== ========================================================= =========
B        Clock balance between the top's mean arrival and a        30 ps
         partition's mean arrival, either sign
P max    Port buffer and stub wire at SS (37 to 44 ps, derated)    50 ps
P min    Port buffer and stub wire at FF (17 to 20 ps, derated)    15 ps
R        Top share of a path between a partition pin and a top     450 ps
         register, for up to 300 um of buffered wire, clock to
         output and setup
W        Channel wire between two bank pins, with one repeater     30 ps
======== ========================================================= =========

A top register changes no earlier than its clock-to-output time at FF, 43 ps
for ``SDFHx1_ASAP7_75t_R`` after derate. This exceeds B, so an input fed by a
top register can take a minimum delay of 0 ps. The hold time of a top register
at FF is below 0 ps, so an output that feeds one needs only B as its hold
margin.

Bank to bank edge counts have a partition at each end. The two budgets must
satisfy ``out max + in max >= 888.9 + W + 2B`` for setup and
``out min + in min <= -2B`` for hold, because each bank may sit B away from the
top mean in opposite directions. The hold margin is split evenly, so the
receiving bank repairs 30 ps at its inputs and the sending bank keeps its
output 30 ps past its clock edge.

4 Partition port budgets
========================

The partition budgets follow from sections 2 and 3 as listed below. The last
column gives the time left inside the partition after its own 27 ps of
uncertainty (888.9 - 27 - max).

================================== ===== ================ ======== ======== ========
Ports                              Dir   Max rule         Max (ps) Min (ps) Inside
================================== ===== ================ ======== ======== ========
bank ``hit_valid``, ``hit_data``   in    310 + P + B      390      -15      471.9
bank ``hit_ready``                 out   310 + P + B      390      -15      471.9
bank ``edge_*_out``                out   section 3        490      -30      371.9
bank ``edge_*_in``                 in    section 3        490      -30      371.9
bank ``surv_*``                    out   R + B            480      -30      381.9
bank ``cfg_*``, ``rst_n``          in    R + B            480      0        381.9
bank ``sts_*``                     out   R + B            480      -30      381.9
merge ``surv_*``, ``time_count``   in    R + B            480      0        381.9
merge ``cfg_*``, ``rst_n``         in    R + B            480      0        381.9
merge ``sts_*``                    out   R + B            480      -30      381.9
merge ``evt_valid``, ``evt_data``  out   450 + P + B      530      -15      331.9
merge ``evt_ready``                in    450 + P + B      530      -15      331.9
================================== ===== ================ ======== ======== ========

The minimum of a port that passes a top port buffer is ``P min - B``. For the
edge counts the sum of the two budgets is 980 ps against the 978.9 ps that
section 3 requires.

``evt_ready`` drives the link register enable and the queue read without a
register of its own (specification, section 4.4). Of the 410 ps that remain
after its 450 ps budget, P and B take 80 ps, so the merge has about 330 ps for
that logic.

The budgets hold in all three modes. The test modes run at 10 ns, so they add
slack to every functional port and change no figure.

5 Scan and test pins
====================

``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` carry test data only,
and take a budget of their own in each mode. The partition budget is the top
budget plus 350 ps, which covers P, B and up to 300 um of top wire between a
partition's south edge and the die pin.

The scan budgets are listed below. The top's resets take the top figures in
the test modes (section 6).

============================== ========== ========== ==========
Ports                          func (ps)  test (ps)  Min (ps)
============================== ========== ========== ==========
top scan and mode pins         100        3000       0
partition scan and mode pins   450        3350       -15
============================== ========== ========== ==========

Chain 11 holds the top's ring registers, so ``scan_in[11]`` and
``scan_out[11]`` are timed against ``ring_clk``. ``scan_en`` and ``test_mode``
are held by case analysis in every mode, at the values of the specification,
section 7.

6 Crossings and reset pins
==========================

``clk`` and ``ring_clk`` are asynchronous in every mode. Every path between
them is held to 888.9 ps by ``set_max_delay -ignore_clock_latency`` and has no
hold check. The handshakes of the specification, section 5.2, capture a shadow
word only after the request has passed a two-stage synchronizer, so a word that
settles within one core cycle is always stable when it is captured. The bound
stays at 888.9 ps in the test modes, because the layout does not change with
the mode.

In func mode ``rst_n`` and ``ring_rst_n`` reach only their synchronizers. They
have no input delay, and the same 888.9 ps bound from the pin with no hold
check. In the test modes the synchronizers are bypassed and the tester drives
both resets in step with the clocks, so they are timed as ordinary inputs with
the scan budget. The sign-off configuration lists the reset crossings for func
mode and a separate entry for the test modes.

The partitions have no crossing. Their ``rst_n`` comes from a top register and
is timed as a synchronous input.

7 Conditions on the implementation
==================================

The budgets rest on the conditions below, which flat timing of the routed
hierarchy confirms.

* The top clock tree balances each partition's mean register arrival to within
  B of the top's own mean, at both corners.
* Every top input passes at most a port buffer and a stub wire before the
  partition pin, and every partition output the same before the top port.
* Hold on the edge counts is repaired in the receiving bank, which sees its
  ``edge_*_in`` up to 30 ps before its own clock edge.
* Both partitions retime ``rst_n`` in a register next to the pin.
* The SDC is read again after clock tree synthesis, with ``clock_tree_built``
  set, so that port budgets take their reference register.

8 The 1.2 GHz grade
===================

The 1.2 GHz grade runs ``clk`` at 833.3 ps in func mode. Its constraints are
``constraints/fast/LEVEL/``, which keep every figure of sections 1 to 7 except
the ones listed here. The top port budgets of section 2 are the same, because
the devices around the die do not change with the grade, so the terms of
section 3 and every partition budget derived from them stay as they are.

Two figures follow from the period itself:

* The edge counts must satisfy ``out max + in max >= 833.3 + W + 2B``, which
  is 923.3 ps. Each end takes 462 ps, so 344.3 ps remain inside the bank.
* The bound on the crossings between ``clk`` and ``ring_clk``, and on the
  reset pins, is one core cycle, 833.3 ps, in every mode.

The time left inside a partition after its own uncertainty is 55.6 ps shorter
than in section 4 on every other port, as listed below.

================================== ===== ======== ======== ========
Ports                              Dir   Max (ps) Min (ps) Inside
================================== ===== ======== ======== ========
bank ``hit_valid``, ``hit_data``   in    390      -15      416.3
bank ``hit_ready``                 out   390      -15      416.3
bank ``edge_*_out``                out   462      -30      344.3
bank ``edge_*_in``                 in    462      -30      344.3
bank ``surv_*``, ``sts_*``         out   480      -30      326.3
bank ``cfg_*``, ``rst_n``          in    480      0        326.3
merge ``surv_*``, ``time_count``   in    480      0        326.3
merge ``cfg_*``, ``rst_n``         in    480      0        326.3
merge ``sts_*``                    out   480      -30      326.3
merge ``evt_valid``, ``evt_data``  out   530      -15      276.3
merge ``evt_ready``                in    530      -15      276.3
================================== ===== ======== ======== ========

The scan and test budgets of section 5 apply unchanged, since shift and
capture run at 10 ns in both speeds.
