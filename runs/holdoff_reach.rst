.. ==========================================================================
.. holdoff_reach.rst  Reach of the bench's hold-off run, and its placed rounds
.. ==========================================================================

======================================================
Reach of the bench's hold-off run, and its placed rounds
======================================================

1 The weakness
==============

The hold-off run (``test=holdoff``) writes SPARE during traffic in six
rounds that start at core-cycle offsets fixed in the bench (150 + 7 x
round), with N = 1, CLOSE 16 and one photon a batch. Rounds 0, 2 and 4
clear SPARE and rounds 1, 3 and 5 set it again. The bench then requires
that one clear let an event open inside a hold-off (a cut open) and one set
land within 32 batches of an open (a late set).

A write reaches the trigger after a number of ``ring_clk`` cycles, which is
a number of core cycles that follows the core period, so the phase at
which each write lands among the opens follows the period too. With CLOSE
16, a clear that lands 1 to 17 batches after an open gives the same events
as one in the open's own batch, since the event collects until batch 17
either way, and the model keeps the first batch that explains the events.
Only a clear 18 to 32 batches after an open shows as a cut: 15 of the 33
phases. Three clears reach the case by chance or not at all.

The fixed rounds, as released, gave these counts (runs reach-1, reach-2 and
probe-1, section 3; the counts are the same with seeds 1 to 6, since the
run draws nothing at random while ``evt_ready`` is held high):

=========== ============= ==========
Core period Cut opens     Late sets
=========== ============= ==========
0.80 ns     1 of 6 rounds 3
833.3 ps    0 of 6 rounds 3
888.9 ps    1 of 6 rounds 3
1.00 ns     1 of 6 rounds 3
=========== ============= ==========

At 833.3 ps the case was never reached, which kept the 1.2 GHz grade from
sign-off in run release-2, and at the release period of 888.9 ps it rested
on one round. The six rounds stay in the run, in place and in order, and
print these counts.

2 The change
============

Rounds placed by construction follow the six (tb/README.rst, section 7.5).
A placed round starts the photon stream ``lead`` cycles after a ring cycle
ends and posts the CTRL write 40 cycles after that ring cycle, so that the
write crosses at the same point of the ring while the opens move with the
lead. With N = 1 and CLOSE 1 the opens come every 33 batches while SPARE is
set, and a clear 2 to 32 batches after an open shows exactly where it
landed. The first placed clear measures the landing against the stream's
first open, and each target takes its lead from that measure: clears 16,
32, 1 and 33 batches after an open, then sets at the same distances with
CLOSE 31 (opens every 32 batches while SPARE is clear).

The landing of a write moved by one cycle between rounds at 833.3 and
888.9 ps: a diagnostic print of the first version, in a scratch copy, showed
the landing batch 80 or 81 cycles after the ring mark at 833.3 ps, with the
write frame 96 cycles after it in every round, and 74 cycles in every round
at 1.00 ns. The first try of each
exact clear target at those two periods lands one batch early and the
second lands on it. A target that the events give exactly is met by one
round on it; one that they give only among several batches (a clear 1 or 33
after an open, and every set) by two rounds in a row with the same lead
whose batches hold it. Each target has six tries. The placed clears must
give at least two cut opens and the placed sets at least three late sets.
The two reach checks of the whole run stay as they were, after the placed
rounds.

The change is confined to ``run_holdoff`` and the tasks it calls, in
eco/eco1/tb_model_bench.patch. The eco2 patch changed only in the line
numbers of three hunk headers. The model, the other runs and their cases are
unchanged.

3 Runs
======

All runs are at commit 6099e0a, on the RTL of each revision's patched
copy, in the project's simulator (``make holdoff-reach``, scripts/holdoff.mk).

============ ========================================================================
Run          What
============ ========================================================================
reach-1      ``make holdoff-reach``: the grade's RTL (eco2) at 833.3 and 888.9 ps,
             seeds 1 to 6
reach-2      ``make holdoff-reach HOLDOFF_REVISION=eco1 HOLDOFF_PERIODS=0.8889``
probe-1      ``make holdoff-probe``: the grade's RTL at 0.80 and 1.00 ns, seeds 1 to 6
fault-1      The fault of section 4 planted in a copy of the grade's sources, at
             833.3 and 888.9 ps, seed 1
============ ========================================================================

Counts of the placed rounds (each the same for seeds 1 to 6):

=========== ========== ============== ========== ======================================
Core period Cut opens  Late sets      Verdict    Run
=========== ========== ============== ========== ======================================
0.80 ns     2          8              FAIL       probe-1 (see below)
833.3 ps    5          8              PASS       reach-1
888.9 ps    4          8              PASS       reach-1 (eco2 RTL), reach-2 (eco1 RTL)
1.00 ns     2          8              PASS       probe-1
=========== ========== ============== ========== ======================================

The cut opens count every placed clear that cut a hold-off, misses by one
batch included, so they exceed two where the crossing alternates. Every
target was met at every period: the clears at 16 and 32 exactly, the
clears at 1 and 33 among the batches +0 to +2 and +33 to +35 in two rounds
in a row, the sets at 16, 32 and 33 among +2 to +33 and the set at 1 among
-30 to +1. The placed lines of seed 1 at 833.3 ps (reach-1) read:

.. code-block:: text

   placed SPARE 0, measuring: landed 65 batches after the stream's first open with lead 16
   placed SPARE clear, aimed +16 with lead 32: batches +15 to +15 after the open of batch 16052 explain the events, cut the hold-off
   placed SPARE clear, aimed +16 with lead 32: batches +16 to +16 after the open of batch 17084 explain the events, cut the hold-off
   placed SPARE clear, aimed +32 with lead 16: batches +31 to +31 after the open of batch 18101 explain the events, cut the hold-off
   placed SPARE clear, aimed +32 with lead 16: batches +32 to +32 after the open of batch 19133 explain the events, cut the hold-off
   placed SPARE clear, aimed +1 with lead 14: batches +0 to +2 after the open of batch 20196 explain the events, no cut
   placed SPARE clear, aimed +1 with lead 14: batches +0 to +2 after the open of batch 21229 explain the events, no cut
   placed SPARE clear, aimed +33 with lead 15: batches +33 to +35 after the open of batch 22229 explain the events, no cut
   placed SPARE clear, aimed +33 with lead 15: batches +32 to +32 after the open of batch 23262 explain the events, cut the hold-off
   placed SPARE clear, aimed +33 with lead 15: batches +33 to +35 after the open of batch 24294 explain the events, no cut
   placed SPARE clear, aimed +33 with lead 15: batches +33 to +35 after the open of batch 25326 explain the events, no cut
   placed SPARE set, aimed +16 with lead 1: batches +2 to +33 after the open of batch 27288 explain the events, holds off nothing until the next open
   placed SPARE set, aimed +16 with lead 1: batches +2 to +33 after the open of batch 28345 explain the events, holds off nothing until the next open
   placed SPARE set, aimed +32 with lead 17: batches +2 to +33 after the open of batch 29385 explain the events, holds off nothing until the next open
   placed SPARE set, aimed +32 with lead 17: batches +2 to +33 after the open of batch 30442 explain the events, holds off nothing until the next open
   placed SPARE set, aimed +1 with lead 16: batches -30 to +1 after the open of batch 31529 explain the events, holds off after that open
   placed SPARE set, aimed +1 with lead 16: batches -30 to +1 after the open of batch 32585 explain the events, holds off after that open
   placed SPARE set, aimed +33 with lead 16: batches +2 to +33 after the open of batch 33610 explain the events, holds off nothing until the next open
   placed SPARE set, aimed +33 with lead 16: batches +2 to +33 after the open of batch 34666 explain the events, holds off nothing until the next open
   placed rounds: 5 opens after a cut, SPARE set 8 times after an open

At 0.80 ns the hold-off run fails in its last case, ``SPARE set after a
clear batch``, which is not part of this change: "no SPARE capture fell
from 2 to 32 batches after an open" (0 exact rounds of 4, with a write to
capture of 126 cycles). The released bench fails there in the same way at
0.80 ns. That case places its writes from a delay that it measures too, but
its four rounds step by 3 cycles from a fixed start, and at 0.80 ns none
lands so that every candidate batch lies in the window. It is a weakness of
that case at a period that no build uses, listed in section 5. At 1.00 ns,
833.3 ps and 888.9 ps it reaches 2, 1 and 3 exact rounds.

The run takes 44 us of simulated time at 833.3 ps, against 25 us before
the change, and about 10 s in the simulator.

4 Fault
=======

A merge whose hold-off ignores a SPARE clear, and runs its 32 batches once
started (``holdoff <= (spare & opening) | holdoff_running``), is kept as
tests/faults/holdoff_ignores_clear_fast.patch and ..._eco1.patch, each a
patch of the revision's built copy, and listed as a ``[[fault]]`` of
``signoff/ptf_merge_fast.toml`` and ``signoff/ptf_merge_eco1.toml``, which
must fail ``bench:run/test=holdoff``.

In run fault-1 the hold-off run failed at 833.3 and 888.9 ps through the
placed rounds: the first placed clear found no batch that the events give
exactly (every clear looked like one landing after the hold-off), every
target failed, and the placed rounds counted 0 cut opens. The fixed rounds
counted 0 cut opens at both periods, so the whole-run check failed too.
The set targets failed with the clears, since they take their lead from
the clears' measure. The faults check of the sign-off command gave the
results of section 5.

5 Sign-off runs and open points
===============================

Run so-holdoff-1 ran the function checks that read the bench, with
``signoff run -j 4 --only bench,gatesim,coverage,mutants,faults`` and an
``--out`` folder of its own, on three configurations at commit 6099e0a, all
three side by side. Every check passed. An earlier run at 6d6d76e, before
the two-round rule, passed the same checks on the two merges; its top run
was stopped once the rule changed.

================ ========= ========= ====================== =================== ======
Configuration    Bench     Gatesim   Lines, branches        Mutants, all and    Fault
                                                            control
================ ========= ========= ====================== =================== ======
ptf_merge_eco1   13 of 13  20 of 20  100%, 97.7% (125/128)  28 of 30, 19 of 20  caught
ptf_merge_fast   14 of 14  22 of 22  100%, 97.7% (125/128)  28 of 30, 19 of 20  caught
ptf_top_fast     15 of 15  22 of 22  100%, 97.9%            28 of 30, 15 of 20  --
================ ========= ========= ====================== =================== ======

The fault was caught by ``bench:run/test=holdoff`` in both merges, with 19
errors, the first "no placed SPARE 0 write landed where the events give its
batch". The merges' survivors are mutants 0, 29 and 106, as in release 1.0
(tb/README.rst, section 7.4), and none lies in the hold-off logic. The
branches left are two ``else`` arms of the store and one of the trigger's
state (line 255), the same count as in release 1.0; every line of the
hold-off logic is covered.

Weaknesses, found by reasoning or in these runs:

- The placed rounds rely on the crossing landing at one of two values a
  cycle apart, as it did at every period run here. A third value would let
  two rounds in a row hold an inexact target without one of them landing
  on it.
- The events give a clear in the first batch of a hold-off, or in the
  batch after it, and every set only among several batches, so those
  targets are met by construction and bounded by the events, not observed
  exactly.
- ``SPARE set after a clear batch`` fails at 0.80 ns (section 3).
