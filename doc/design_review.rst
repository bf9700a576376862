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
