.. ==========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ==========================================================================

=========================
Llanrwst-PTF plan review
=========================

1 Findings
==========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second set of cases was raised later
against the plan and the requirements. Each finding was fixed in the plan or
in the specification before the RTL, and each has a test or run that covers
it. The last column names the testbench run (``+test=NAME``) or the layout run
that covers the case.

The first review gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - A single-port 256x64 SRAM takes two photons a cycle, but a scintillation brings eight, so 48 of the first 64 photons are lost
     - serious
     - Staging buffer of 64 photons in flip-flops, written eight a cycle and drained two a word into the SRAMs
     - ``burst``
   * - DR-02
     - The open decision compares batch k with the bound left by batch k - 2, so a restart at 1000 and a photon at 1010 in the next cycle open no event (N = 2)
     - serious
     - Each lane is compared in E5 with every first time that E6 can hold, and E6 selects one set by its own outcome
     - ``trigger``
   * - DR-03
     - A held first time read across a timestamp wrap lets two dark counts 40,000 units apart open an event
     - serious
     - Held state ages out after (W >> 6) + 2 batches, and the window stays below 2^15 units
     - ``trigger``, ``idle``
   * - DR-04
     - SRAMs keep their contents through a core reset, so about 63 old lanes leave as survivors after a mid-traffic reset
     - serious
     - Fill counter zeroes read-back rows and delay valid bits until all 64 addresses are written once
     - ``core_reset``, gate-level runs from random starts
   * - DR-05
     - Flag clock gates ignore threshold and mask changes, so a stale flag passes a hit
     - serious
     - Sum and flag gates also load on a threshold change and on the group's mask change
     - ``filter``
   * - DR-06
     - A toggle handshake after a reset of one domain leaves the core and the ring on different values after an even number of writes
     - serious
     - Four-phase level handshake, and the domain that was reset starts one transfer after its reset
     - ``core_reset``, ``ring_reset``
   * - DR-07
     - With no free buffer, an event is kept without its first photon
     - serious
     - Room for a whole event is reserved when the first time is set, else the event is dropped whole and counted
     - ``link``
   * - DR-08
     - A saturating count subtracts hits that were never added, so a later hit is lost from nine sums
     - serious
     - Only counted hits are stored in the ring
     - ``filter``
   * - DR-09
     - With the read address one ahead, row c leaves when row c + 63 enters
     - minor
     - One alignment register, so row c leaves when row c + 64 enters
     - ``filter``
   * - DR-10
     - A registered ``evt_ready`` sends a word twice
     - minor
     - ``evt_ready`` drives the link register enable and the queue read directly
     - ``link``, slow-corner report
   * - DR-11
     - Two compare-exchange layers take about 810 ps in LVT at the slow corner
     - minor
     - At most two layers a stage, so the sort takes four stages
     - Placed timing of ``ptf_merge``
   * - DR-12
     - Edge-count width given as 66 x COUNT_W a bank
     - minor
     - 33 x COUNT_W a bank, 264 bits at COUNT_W = 2
     - Port table of the interface document against the RTL
   * - DR-13
     - Outline sums wrong (203 um, merge column) and no room for scan and hold buffers
     - minor
     - Figures corrected, partitions sized from the first synthesis and the die from them
     - First synthesis counts and the floorplan derivation

The second set of cases gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-01
     - Gating the merge clock by lane valid stops the age counter and the staging drain, so a held bound survives a wrap and opens a false event
     - serious
     - Only the sort stages are gated by lane valid. Trigger state, age, staging, SRAM control and link run on clocks that lane valid does not stop, with an always-running leaf beside E6
     - ``trigger``
   * - R2-02
     - A batch that crosses the end of the held window is miscounted (N = 4, held 1000, batch 1095, 1101 to 1104)
     - serious
     - Sequential rule over the sorted batch in which the first photon beyond the window restarts, with restart results precomputed in E5
     - ``trigger``
   * - R2-03
     - Nothing defines when an event with fewer than 64 photons ends
     - serious
     - An event collects for CLOSE batches after its open or until it holds 64 photons
     - ``trigger``, ``burst``
   * - R2-04
     - One reserved staging slot does not protect the rest of a second event's photons
     - serious
     - Room for 64 photons and an SRAM slot is reserved when the first time is set, else the event is dropped whole and counted
     - ``link``, ``burst``
   * - R2-05
     - A core reset shorter than a ``ring_clk`` cycle hides the refresh toggle, so the core runs on reset values
     - serious
     - Level handshakes, with the core's refresh request held until a transfer is captured
     - ``core_reset``

The closure of the base design raised the findings below against the
floorplan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C-01
     - The bank kept the first outline's 114 to 86, so the 1.6 to 1 die left a 21.7 um east strip, about 2,750 um2 with only port buffers, and the die of 88,488 um2 exceeded the outline of the specification's targets
     - minor
     - The bank's shape is derived from the die ratio, the channels, the strips and the merge's area (specification 8.1), which gives a 10.16 um east strip and a die of 85,267 um2
     - runs/outline_2.rst, targets check of ``ptf_top``
   * - C-02
     - The specification claimed spare gates near E6 and the threshold logic, but no flow script placed any
     - minor
     - Twenty spare cells with their own ties in each partition, placed by query beside ``u_threshold`` and the trigger state (specification 8.3)
     - runs/outline_2.rst (counts in the placed netlists)
   * - C-03
     - The top was planned at 11,000 cells but synthesizes to about 2,200
     - minor
     - Planned size corrected, with what the estimate assumed that the design does not need (specification 8.4)
     - Synthesis reports of run final-3

The rules of the two late changes (specification section 10) had a review
of their own, against the requirements and the specification alone, before
the bench and RTL patches were final. It gave the findings below. The test
column names the revision's run (``+test=NAME``) and its case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E-01
     - ECO 2 with the mask of the block's last count cycle: a hot group (average 511) that pauses from count cycle 128k + 60 to 128k + 129 is unmasked at the block end, enters the maximum with 375, lifts the threshold to 48 above its largest sum of 27 and is never masked again, so the bank passes nothing. With GAIN 128 a group that starts at count cycle 60 locks the bank the same way
     - serious
     - The maximum leaves out every group masked in any count cycle of the block (a 16-bit record), and the one case the rule still leaves is written in 10.2.1
     - ``masked_max`` (paused hot group, late hot group, and from 24c8647 the remaining limit case, a hot group paused into the next block)
   * - E-02
     - The headline bound "no open within 32 batches of the previous open while SPARE is set" fails when SPARE reads clear after an open and set later (open at 100, SPARE set from 105, open at 110 allowed)
     - minor
     - The bound is stated as the detailed rule gives it, in the specification and the interface document
     - ``holdoff`` (SPARE set after a clear batch)
   * - E-03
     - The batch that first reads a new SPARE cannot be seen at the ports, and one batch decides 32 batches of behaviour
     - minor
     - The batches around a capture may follow either value, as for W, N and CLOSE, and the bench accepts either
     - ``holdoff`` (SPARE written in traffic), ``ring_reset``
   * - E-04
     - A GAIN change inside a block could be applied to a maximum recomputed from the current masks
     - minor
     - M(k) is fixed at the block end and held for the next block
     - ``masked_max`` (GAIN inside a block)
   * - E-05
     - The inputs of the hold-off flag omitted the flag itself, so SPARE set again after a clear batch could restart a hold-off
     - minor
     - The flag's inputs include itself, and it is clear whenever SPARE reads clear
     - ``holdoff`` (SPARE set after a clear batch)
   * - E-06
     - With CLOSE of 32 or more an event that fills before CLOSE does not run its full CLOSE batches
     - minor
     - Stated, with the batches left in the hold-off discarded
     - ``holdoff`` (64 photons before CLOSE 40)
   * - E-07
     - The estimate of six flip-flops missed the status bit's registers in the top
     - minor
     - Two status registers in the top listed, eight flip-flops in all
     - ``holdoff`` (TRIG_STATUS), top scan shift of eco1
   * - E-08
     - Worked numbers of 10.2.1 off (mask clearing cycle, dark average, corner sums, averages from block 4)
     - minor
     - Corrected
     - Specification 10.2.1
   * - E-09
     - LIMIT 255 never masks, since RUN saturates at 255, and nothing said so
     - minor
     - Stated in section 3.5 for every revision
     - eco1 ``filter`` (LIMIT 255 and 254)
   * - E-10
     - The bench's SPARE rounds in traffic start at core-cycle offsets fixed in the bench, so where a clear lands among the opens follows the core period: 1 of 6 rounds cut a hold-off at 888.9 ps and 0 of 6 at 833.3 ps (seeds 1 to 6), so the case was reached by chance at the release period and not at all at the grade's
     - serious (the grade could not be signed off, and the base period's reach rested on one round)
     - Rounds placed by construction after the six: each write lands at a set distance from an open (1, 16, 32 and 33 batches), from a landing measured in the run, with floors on the cut opens and late sets of the placed rounds (tb/README.rst, section 7.5)
     - ``holdoff`` (SPARE clears and sets placed against the opens), with the fault of a hold-off that ignores a clear in ``ptf_merge_eco1`` and ``ptf_merge_fast``

The rule of ECO 3 (specification section 10.4) had a review of the same
kind before its RTL and bench patches: one reviewer with no part in the
change, given the requirements and the plan of the change alone, worked the
lock-out case, OFFSET and GAIN at their limits, LIMIT 0 and 255, a core
reset and a configuration write in a block with the threshold limited, and
every group masked through it. It gave the findings below. The test column
names the case of the eco3 bench run ``+test=threshold_limit``
(tb/README.rst, section 7.3) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F-01
     - The plan bounded the groups that the limited threshold can keep masked at nine. Three hits a cycle on the 64 cells around the four inner group corners give every group a cell at 27 in every count cycle, so all 16 stay masked at a threshold of 4
     - serious
     - Bound dropped; the pattern is a limit of the rule in 10.4.3, and 10.4.2 says eco2 does the same at the default settings
     - Corner squares
   * - F-02
     - With OFFSET 0 every group is above a threshold of 0 in every count cycle, so all 16 are masked and the bank passes nothing, in every revision; the plan claimed no threshold that no neighborhood can meet ends every all-masked state
     - serious (present since the base rule)
     - Stated as a limit in 10.4.3, with the cycle in which the masks rise
     - OFFSET 0 at LIMIT 72
   * - F-03
     - The plan's lock-out table had group 5 masked in 128(k + 2) + 69 and dark groups passing from + 70. RUN is 73 in 128(k + 2) + 14, so the mask rises in + 15
     - serious
     - Table of 10.4.1 corrected from the model
     - Paused hot group at the limit (mask in D + 15, dark squares stopped in D + 135 and passing from D + 136), failing on eco2
   * - F-04
     - The single hot cell: the plan gave a final threshold of 18 and any start in the block. The model gives 17 and only starts from 128k + 63 (from 128k + 62 the cell is masked at 2)
     - serious
     - 10.4.3 corrected with the threshold steps by start. The alternative rule (M taken as 0 after a block with no group above threshold) would end the case but needs a flip-flop, and none is free
     - Single cell at the limit (starts + 63 and + 65), single cell one cycle earlier
   * - F-05
     - GAIN 255: the plan said an average of 25 or more limits the threshold; (255 x 25) >> 8 is 24, so 2 + 24 = 26, and 26 is needed
     - serious
     - Corrected to 26 or more
     - GAIN 255 and writes while limited
   * - F-06
     - LIMIT 0 or 255 with the hot group of 10.2.1: no group is masked, the threshold stays at 27 and the four inner cells pass in every cycle; OFFSET 28 to 63 no longer silences a bank. The plan said neither
     - minor
     - Both stated in 10.4.3 and in the interface document
     - GAIN 255 and writes while limited (LIMIT 0 and 255), OFFSET 63 from a core reset
   * - F-07
     - The threshold-change flag compares the wanted value and stays set while the limit acts; the plan did not say when, nor what it costs
     - minor
     - 10.4.4 states the conditions, that only clock gates read the flag, and that the idle power at OFFSET 28 or more is not measured
     - Idle power check at the eco3 top (default OFFSET); idle power at OFFSET 28 or more open
   * - F-08
     - The plan gave no slack for the path through the limit to the threshold register
     - minor
     - 10.4.4 gives the routed slack
     - Routed eco3 bank timing (runs/eco3_round.rst) and the timing checks of ``ptf_bank_eco3``
   * - F-09
     - Section 10 named two late changes
     - note
     - Section 10 lists three
     - Specification section 10
   * - F-10
     - The plan's "the inner cells pass" in the lock-out case reads as every inner hit leaving the bank; at most two survivors leave a bank a cycle (section 2)
     - note
     - The bench checks the link against the survivors that the bank can send
     - Paused hot group at the limit, single cell at the limit (third survivor of a cycle not sent)
   * - F-11
     - The plan did not say what a core reset in a block with the threshold limited does
     - note
     - Section 5.4 applies unchanged: the threshold returns to min(27, OFFSET) and the masks and record clear
     - Core reset while limited

Fix 1 (specification 4.2 and 10.5) was reviewed in the same way after its
RTL and bench patches were written and while its release run was under
way: one reviewer with no part in it, given the requirements and the plan
alone, worked windows from 0 to 32,767 units, photons on both sides of the
window in the batches around ``b + 256`` and ``b + 512``, photons earlier
than the first, timestamp wraps, restarts within a batch, N of 1 and 8, a
WINDOW write while a first is held, hits held back behind ``hit_*_ready``,
and the 1.2 GHz grade. It found no photon that the rule misreads for hits
taken on time, and the findings below, all in the plan's text. None needed
a change of the RTL or the bench.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G-01
     - W 32,767, N 2, a first at 64002 in batch 1000 and a photon at 64000 held back by a disabled bank and taken in batch 1300: the late reading makes it beyond and a new first, where the base opened an event. The plan said such a photon cannot be earlier than the first, without the condition
     - minor
     - 4.2 states that a photon more than ``2**15 - W`` units earlier than F is beyond from ``b + 256``, and that the claims hold unless a hit is held back 256 cycles or more
     - ``trigger`` (2 units before the first in batches ``b + 255`` and ``b + 256``)
   * - G-02
     - A first held back 300 cycles and a photon on time 35,200 units after it in batch ``b + 250`` open an event, as in the base. The plan's claim that such a photon is beyond had no condition
     - note
     - Same condition in 4.2
     - Specification 4.2
   * - G-03
     - W 640, a first taken one cycle late and a photon on time in batch ``b + AGE`` at 895 units after it: the plan's bound of ``W + 192`` units holds only for hits held back equally
     - note
     - 4.2 gives the bound for hits held back equally
     - Specification 4.2
   * - G-04
     - W 640 (AGE 12), a first at 64063 in batch 1000 and a photon at 64702 (inside) held back 3 cycles to batch 1013: the state has aged out and the photon becomes a new first. AGE leaves a margin of one batch, or two when ``W mod 64`` is 0 or 1, as in every release
     - minor (present since the base rule)
     - 4.2 states the hold-back that AGE allows; the rule is kept
     - No directed case; the model and the RTL share the rule, and every trigger case passes
   * - G-05
     - Section 10.5 gave 53 added cells and 10.3 gave 55
     - note
     - 10.5 gives the 55 of the frozen check, 53 from the patch and two repair buffers
     - runs/fix1_round.rst

2 Status
========

Every bench run named above passes on the RTL of commit 5165980, in the
sign-off command's bench check at all three levels and in the four-state
simulator (tb/README.rst). DR-04 is also covered by the gate-level runs of
the sign-off command, which start from random and all-ones states with
random SRAM contents and pass at both partitions. The layout findings are
covered by the runs below.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - No.
     - Result
     - Run
   * - DR-10
     - The ``evt_ready`` path meets setup at SS in the merge's whole sign-off
       run, and the link run passes
     - runs/ptf_merge_signoff.txt
   * - DR-11
     - The sort stages meet setup at SS after placement and routing, with
       the merge's worst setup slack 30.6 ps in its whole sign-off run of
       final-3
     - runs/placement.rst, runs/ptf_merge_signoff.txt
   * - DR-12
     - The edge-count ports are 33 x COUNT_W a bank in the RTL and the
       interface document, and the design check passes at every level
     - runs/ptf_bank_signoff.txt
   * - DR-13
     - The partitions were sized from their first synthesis and the die
       from the partitions, with the derivation in the run records
     - runs/first_synthesis.rst, runs/flow_fixes.rst,
       runs/ptf_top_floorplan.rst
   * - C-01
     - The die is 369.360 x 230.850 um (85,267 um2), the east strip 10.16 um,
       and every level signed off at that outline
     - runs/outline_2.rst, runs/final_build_3.rst
   * - C-02
     - Twenty spare cells stand in each partition's routed netlist, and ECO 1
       and ECO 2 took two spare flip-flops each
     - runs/outline_2.rst, runs/eco1_round.rst, runs/eco2_round.rst
   * - E-01 to E-09
     - The revision runs ``holdoff``, ``masked_max`` and ``filter`` pass in the
       sign-off command's bench check of ``ptf_merge_eco1`` and
       ``ptf_bank_eco2`` in runs rev-1 and release-1, and in their gate-level
       runs. The limit case of 10.2.1 passed in run limit-1
     - runs/ptf_merge_eco1_signoff.txt, runs/ptf_bank_eco2_signoff.txt,
       runs/release_1.rst
   * - E-10
     - The placed SPARE rounds reach every target at 833.3 and 888.9 ps with
       seeds 1 to 6 (5 and 4 cut opens, 8 late sets), and at 0.80 and
       1.00 ns, where the six fixed rounds reach 0 of 6 at 833.3 ps. A merge
       whose hold-off ignores a SPARE clear fails the run through them at
       both periods, in the simulator and in the faults check of
       ``ptf_merge_eco1`` and ``ptf_merge_fast``. The bench, gate-level,
       coverage and mutant checks of the grade pass in run release-3
     - runs/holdoff_reach.rst, runs/release_3.rst
   * - F-01 to F-11
     - The eco3 bench run ``threshold_limit`` passes on the eco3 RTL with
       every case above, and fails on the eco2 RTL in the paused hot group
       case and the cases that depend on the limit (221 errors); the
       single-cell, corner and OFFSET 0 cases pass on both, as the
       specification says
     - tb/README.rst, section 7; runs/eco3_round.rst
   * - G-01 to G-05
     - The trigger run passes with the wide-window and lane cases on every
       build and fails on the release 1.3 RTL with 10 errors; its case of a
       photon 2 units before the first in batch ``b + 256`` is the restart
       of G-01. The text of G-02 to G-05 is in specification 4.2 and 10.5.
       No directed case holds a photon back behind the age (G-04)
     - runs/fix1_round.rst, runs/release_5.rst
