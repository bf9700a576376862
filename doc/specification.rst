.. ==========================================================================
.. specification.rst  Llanrwst-PTF specification and implementation plan
.. ==========================================================================

==============================
Llanrwst-PTF specification
==============================

1 Design
========

Llanrwst-PTF is the dark-count filter and first-photon trigger of a stacked
digital-SiPM sensor for time-of-flight PET. The sensor has four quadrants of
16 x 16 microcells. Each quadrant sends up to four hits a cycle to one bank
partition (``ptf_bank``, instances ``u_bank_nw``, ``u_bank_ne``, ``u_bank_sw``
and ``u_bank_se``). A bank counts each cell's hits over a 64-cycle window, sums
the counts of each cell's 3 x 3 neighborhood and passes a hit only where that
sum meets the bank threshold. The merge partition (``ptf_merge``, instance
``u_merge``) sorts the survivors by time, opens an event when N photons fall
within a window of the first, and sends each event's first 64 photons over a
64-bit valid/ready link. The top (``ptf_top``) holds the register ring on its
own clock, the configuration and status crossing, the time base, the reset
synchronizers and the wiring between partitions.

The design is closed in ASAP7 at 1.125 GHz (888.9 ps). Ports, registers and the
link format are given in the interface document (doc/interface.rst).

2 Main parameters
=================

The parameters below are fixed for this revision.

=========================== ============ ==========================================
Parameter                   Value        Note
=========================== ============ ==========================================
``COUNT_W``                 2            Window count width, ``ptf_pkg``
Count window                64 cycles    Rows of the occupancy ring
Count maximum               3            ``2**COUNT_W - 1``
3 x 3 sum width             5 bits       Maximum 27
Threshold width             6 bits       Saturates at 63
Decision offset ``D``       56 cycles    Count cycle that decides a hit
Readout group               4 x 4 cells  16 groups a bank
Average block               128 cycles   Group activity block
Threshold lag               8 cycles     From block end to first use
Survivors a bank            2 a cycle    Earliest two by timestamp
Merge lanes                 8            Two a bank
Photons kept an event       64           Header word plus 32 photon words
Timestamp unit              1/64 cycle   13.9 ps, wraps every 1,024 cycles
Bank latency                70 cycles    Hit port to survivor port
Decision cycle              c + 79       For hits accepted in cycle c
=========================== ============ ==========================================

3 Bank
======

3.1 Count window
----------------

A hit is accepted in cycle ``c`` when its lane's ``hit_valid`` and
``hit_ready`` are both high at the rising edge that ends cycle ``c``. Count
cycle ``c`` is that same cycle. The entering row ``E(c)`` has bit ``x`` set when
any lane accepted a hit for cell ``x`` in cycle ``c``. Two lanes that name one
cell in one cycle set one bit, and both hits go on to the filter.

For each cell, the count ``K(c)`` and the stored row ``S(c)`` follow the rule
below, with ``Kmax = 2**COUNT_W - 1`` and ``S`` and ``K`` zero before count
cycle 0.

1. ``K' = K(c-1) - S(c-64)``, the row that entered 64 cycles earlier leaves.
2. ``S(c) = E(c)`` where ``K' < Kmax``, else 0. Only counted hits are stored.
3. ``K(c) = K' + S(c)``.

The window of count cycle ``c`` therefore holds the counted hits of cycles
``c - 63`` to ``c``, and a leaving row never subtracts a hit that was not added.

3.2 Neighborhood sum and pass flag
----------------------------------

``SUM(c, x)`` is the sum of ``K(c)`` over the nine cells centered on ``x``. A
neighbor in another bank contributes its own ``K(c)`` of the same count cycle.
A neighbor beyond the sensor's outer edge (row or column -1 in the logical
frame) contributes 0. The pass flag is

``P(c, x) = (SUM(c, x) >= THR(c)) and not MASK(c, g(x))``

where ``g(x)`` is the group of cell ``x``. A threshold of 0 passes every cell
whose group is not masked.

3.3 Decision
------------

A hit accepted in cycle ``c`` for cell ``x`` survives when ``P(c + 56, x)`` is
set. Its decision window is count cycles ``c - 7`` to ``c + 56``, so it covers
mostly the photons that follow the hit. Of the surviving hits of one bank and
one cycle, the two earliest leave on ``surv_*`` in cycle ``c + 70``, lane 0
the earlier. Earlier means an earlier timestamp by the wrap-safe order of
section 4.1, and between equal timestamps the lower lane. Further survivors of
that cycle are discarded.

3.4 Threshold
-------------

A readout group is a tile of 4 x 4 cells. Group ``g`` holds rows ``4*(g/4)``
to ``4*(g/4)+3`` and columns ``4*(g%4)`` to ``4*(g%4)+3``. Its activity
``A(c, g)`` is the number of set bits of ``E(c)`` in the group.

Count cycles are grouped in blocks of 128, block ``k`` holding count cycles
``128k`` to ``128k + 127``. At the end of each block, every group's average
takes half of the old average plus half of the block's sum, rounded down:

``AVG(k, g) = (AVG(k-1, g) + min(1023, sum of A over block k)) >> 1``

with ``AVG(-1, g) = 0``. The bank threshold then follows the noisiest group,
after the practice of taking the thresholds from the pixel with the highest
average (Performance results of the trigger logic implemented in EUSO-SPB,
section The First Level Trigger Logic):

``THR = min(63, OFFSET + ((GAIN * max over g of AVG(k, g)) >> 8))``

The threshold computed from block ``k`` applies from count cycle
``128(k + 1) + 8`` on. Before count cycle 136 the threshold is ``OFFSET``.
A new ``OFFSET`` or ``GAIN`` from the ring applies within the bound of
section 5.2, with the averages held.

In this revision a masked group still takes part in the maximum.

3.5 Group mask
--------------

Group ``g`` is above threshold in count cycle ``c`` when any of its cells has
``SUM(c, x) >= THR(c)``. ``RUN(c, g)`` counts the consecutive count cycles,
ending with ``c``, in which the group is above threshold, saturating at 255.
The group is masked in count cycle ``c`` when ``LIMIT`` is not 0 and
``RUN(c - 1, g) > LIMIT``. ``RUN`` saturates at 255, so a ``LIMIT`` of 255
never masks, as 0 does not. A masked group therefore stays masked until one
count cycle finds it below threshold, after the persistence check of the same
section of the EUSO-SPB paper.

3.6 Enable, reset and memories
------------------------------

``hit_ready`` is high when the bank is out of reset and ``cfg_enable`` is set.
A disabled bank takes no hits, and its counts still age and feed its
neighbors' sums.

The ring and delay memories are SRAMs, which keep their contents through a
core reset and power up random. A record of one bit an address, cleared by
the core reset, keeps which addresses have held a nonzero word since the
reset. A row read from an address without its bit is taken as zero, so the
rows read back from the ring, and the valid bits read back from the delay
memory, are zero until each address has been written once. The same record
gates the read-back registers, which then load only for a word that can be
nonzero. The window
therefore starts empty at count cycle 0, the first cycle after the bank leaves
reset (the first with ``hit_ready`` high when the bank is enabled), and no hit
accepted before a reset leaves the bank after it.

3.7 Clock gating
----------------

Count registers are gated per group and load when the group's entering or
leaving row has a set bit. Sum and flag registers are gated per group and load
when any count that they read has changed, when the threshold changes, or when
the group's mask changes. Lane pipelines are gated by their lane's valid bit.

4 Merge
=======

4.1 Batches and order
---------------------

Batch ``c`` holds the survivors of the hits accepted in cycle ``c``, from all
four banks, at most eight photons. Batches are processed in order, one a cycle,
including empty ones. Within a batch, photons are taken in ascending wrap-safe
timestamp order. Timestamp ``a`` is earlier than ``b`` when
``(a - b) mod 2**16 >= 2**15``. Between equal timestamps the lower merge lane
comes first. The order is defined only when a batch's timestamps lie within
``2**15`` units of each other.

4.2 Event-open rule
-------------------

The trigger holds a state of ``IDLE``, ``HELD`` or ``OPEN``, with a first time
``F``, the batch ``b`` in which ``F`` was set, a count ``n`` and the list of
photons since ``F``. ``W`` is the window register (below ``2**15``) and ``N``
the trigger count. A photon ``p`` of batch ``c`` is beyond the held window
when ``(p - F) mod 2**16`` lies in ``[W, 2**15)``. A photon earlier than
``F`` is inside it. From batch ``b + 256`` on, ``p`` is beyond when
``(p - F - W) mod 2**16`` is below ``2**15``, so there a photon more than
``2**15 - W`` units earlier than ``F`` is beyond too. Hit timestamps advance
64 units a cycle. Unless a hit is held back 256 cycles or more, for example
by a disabled bank, a photon of those batches is therefore never earlier
than ``F``, and one that comes ``2**15`` units or more after ``F`` (from
batch ``b + 512``, with ``W`` of 32,640 or more) is beyond. A hit held back
that long follows the rule as written.

At the start of batch ``c``:

1. In ``HELD``, when ``c > b + AGE`` with ``AGE = (W >> 6) + 2``, the state
   becomes ``IDLE`` and its photons are forgotten. A photon inside the
   window still finds the first held when its hit is held back at most one
   cycle more than the first's, or two when ``W mod 64`` is 0 or 1. For
   hits held back equally, a photon of the batches up to ``b + AGE`` comes
   less than ``W + 192`` units after ``F``, within the reach of the rule
   above.
2. In ``OPEN``, when ``c > o + CLOSE`` for an event opened in batch ``o``, the
   event closes and the state becomes ``IDLE``.

Then each photon ``p`` of the batch, in order:

1. In ``IDLE``, ``p`` becomes the first. ``F = p``, ``b = c``, ``n = 1``, and
   the list holds ``p``.
2. In ``HELD``, a photon beyond the window restarts the state as in ``IDLE``.
   Any other photon adds one to ``n`` and joins the list.
3. When ``n`` reaches ``N`` the event opens with the list as its first photons,
   and the state becomes ``OPEN`` with ``o = c``. With ``N = 1`` the first
   photon opens it at once.
4. In ``OPEN``, ``p`` joins the event. When the event holds 64 photons it
   closes, the rest of the batch is discarded and the state becomes ``IDLE``
   at the next batch.

Example with ``N = 4`` and ``W = 100``. ``F = 1000`` is held with ``n = 1``,
and the next batch is 1095, 1101, 1102, 1103, 1104. 1095 makes ``n = 2``.
1101 is beyond the window and becomes the first. 1102, 1103 and 1104 bring
``n`` to 4, and an event opens with 1101, 1102, 1103 and 1104.

4.3 Event storage and drop rule
-------------------------------

An event keeps its first 64 photons, starting with the photon that set ``F``.
When a photon becomes the first, the merge reserves room for a whole event:
64 places in the staging buffer and one event slot in the SRAMs. Where that
room is missing, it is checked again in every batch while the first is held,
because the held photons stay in the staging buffer and older photons drain
meanwhile. When there is still no room at the open, the state runs on as
above, and the event is dropped whole. It is counted in ``EVENTS_DROPPED`` and
in the ``DROPPED`` field of the next stored event's header, which counts the
events dropped since the previous stored event in open order. An event is
never stored without its first photon or with fewer photons than it
collected. ``EVENTS_SENT`` counts the events that open with room.

The staging buffer holds 64 photons in flip-flops. It takes up to eight
photons a cycle and drains two a cycle as one word into the two
``fakeram_256x64`` SRAMs. Each SRAM holds eight event slots of 32 words, so
16 events can wait in the SRAMs, and up to two more short ones in the link's
word queue. Events alternate between the two SRAMs, so one can be written
while the other is read. Where the writer and the link reader meet on one
SRAM in one cycle, the writer goes first. An event that opens at least 40
cycles after the previous event closed, with no event but the previous one
waiting for the link or on it and ``evt_ready`` high since then, always has
room.

4.4 Event link
--------------

A change of ``W``, ``N`` or ``CLOSE`` applies within the bound of
section 5.2, so the batches around a change may follow either value. A first
that is held across a change keeps the ``N``, ``W`` and ``AGE`` that were set
with it for as long as it is held, and an open event keeps the ``CLOSE`` that
it opened with. Firsts set and events opened after the change use the new
values.

Events leave in the order in which they opened, each as a header and its photon
words (interface document, section 5). With ``evt_ready`` high and no earlier
event waiting, an event's header is on the link within 40 cycles of its
close. ``evt_ready`` drives the link register enable and the queue read
directly, because a registered ready would send a word twice. The header's
``TIME`` is the time base count in the cycle in which the event opened, which
is cycle ``c + 79`` for batch ``c``.

4.5 Clock gating
----------------

The sort and batch stages (E0 to E6 data) are gated by a valid lane in the
batch that enters them, with their valid bits on the free clock. The trigger
state and its age counter run on the free clock. The staging buffer, the SRAM
control and the link are gated only by their own load conditions, never by
lane valid, because the age must run and the staging must drain while no
hits arrive. The free clock's leaves beside the trigger state stay ungated.

5 Top
=====

5.1 Register ring
-----------------

The ring registers live in the ``ring_clk`` domain. Frames, registers and
defaults are given in the interface document. While the ring logic is in
reset (section 5.4) ``ring_out_valid`` is low and ``ring_in_*`` is ignored.

5.2 Configuration and status crossing
-------------------------------------

Configuration crosses from ``ring_clk`` to ``clk`` by a four-phase handshake
with a qualified capture. The ring side loads all configuration bits into a
shadow register and raises a request level. The core side synchronizes the
request in two flip-flops, captures the whole shadow in one cycle, and raises
an acknowledge level, which the ring side synchronizes before it drops the
request. A write that arrives during a transfer starts another transfer when
the current one ends. A write is captured within 12 ``ring_clk`` cycles of its
frame 2, or of the end of the transfer under way. Each field then applies
within 8 cycles of the capture, in count cycles in the banks and in decided
batches in the merge, in an order that is free. Status crosses back the
same way: the ring side requests a snapshot continuously, and the core side
copies all status into a shadow and acknowledges.

Each domain that leaves reset starts a transfer, so both sides agree whatever
happened before. The ring side raises its request after a ring reset and
pushes its defaults. The core side raises a refresh level after a core reset,
held until it has captured a transfer, and the ring side starts a transfer
while it sees that level. The handshake uses levels, so a reset shorter than a
``ring_clk`` cycle cannot hide a request.

Until the refresh arrives, a core that left reset runs on the reset values of
the interface document. The refresh arrives within 12 ``ring_clk`` cycles.
After a ring reset alone, the core keeps its old configuration until the
defaults arrive.

``ring_clk`` may stop while ``ring_rst_n`` is high. The core keeps its
configuration, and a status read in the first 1 us after ``ring_clk``
restarts can return the snapshot taken before it stopped.

5.3 Time base
-------------

The time base is a 32-bit cycle counter in the ``clk`` domain. It is 0 in
count cycle 0, the first cycle with ``hit_ready`` high after a core reset, and
adds one each cycle. ``time_load`` and
``time_value`` pass through one input register, so a load sampled at the end
of cycle ``t`` makes the counter read ``time_value`` in cycle ``t + 2``. A
load sampled before count cycle 0 is ignored.

5.4 Resets
----------

Each reset input is synchronized in its own domain by two flip-flops with
asynchronous assertion. In test mode the synchronizers are bypassed by the
reset pin. The core reset reaches each partition through one register stage in
the top, and each partition retimes it once more before its own buffer tree.
The ring reset passes two ``ring_clk`` register stages behind its
synchronizer in the same way, so that no ring register takes its reset from
the synchronizer's test bypass. The ring logic ignores ``ring_in_*`` from the
third rising ``ring_clk`` edge after ``ring_rst_n`` falls to the fourth after
it rises, and the first ring frame that counts is the one sampled at the
fifth edge after the rise or later. A ring reset pulse of any width
therefore resets the ring logic for at least two ``ring_clk`` cycles, and
``ring_clk`` must run while ``ring_rst_n`` is low. Core logic uses
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous
reset.

A core reset alone empties the pipelines and the SRAM windows (section 3.6)
and drops the event being built and the queued events. Hits are still taken
at the first two rising ``clk`` edges after ``rst_n`` falls and are lost with
the reset. ``hit_*_ready`` and ``evt_valid`` are low from the third edge, an
event that is partly sent is cut off, and the next word on the link is a
header. After ``rst_n`` rises the first hit is taken at the fifth edge, or
the third in test mode. The event counters restart (interface document,
section 3). The ``DROPPED`` count of the next header restarts too, and events
lost with the reset are counted nowhere. The ring keeps its registers. A
ring reset alone returns the ring registers to their defaults, which reach
the core through the handshake, and ignores ``ring_in_*`` while it lasts.

6 Latency
=========

A hit must reach its event-open decision within 88 cycles. The table gives the
planned latency from the cycle in which a hit is accepted.

=========================================== ======== ==========
Segment                                     Cycles   Cumulative
=========================================== ======== ==========
Bank, hit port to survivor port             70       70
Top register, bank to merge                 1        71
Merge input register and sort (E0 to E4)    5        76
Batch precompute (E5, two stages)           2        78
Event-open decision (E6)                    1        79
=========================================== ======== ==========

7 Clocks, resets and modes
==========================

Both clocks are asynchronous to each other in every mode. The modes are set by
``scan_en`` and ``test_mode``.

========== ========= =========== ========= ==========
Mode       scan_en   test_mode   clk       ring_clk
========== ========= =========== ========= ==========
func       0         0           888.9 ps  20 ns
shift      1         1           10 ns     10 ns
capture    0         1           10 ns     10 ns
========== ========= =========== ========= ==========

Clock gates are integrated clock gate cells behind a wrapper, with their test
enable on ``scan_en``. Each partition has two scan chains, and the top has one
``clk`` chain and one ``ring_clk`` chain.

8 Floorplan
===========

The die is a 1.6 to 1 rectangle. The four banks stand 2 x 2 on the west side
and the merge on the east, with channels of at most 12 um. The bank is one
hardened block placed R0 (NW), MY (NE), MX (SW) and R180 (SE), so that each
bank's logical north edge lies on the die edge and its logical east and south
edges face its neighbors.

The first outline below comes from the cell estimates at about 0.12 um2 a
cell. The partitions are resized from the first synthesis, snapped to the row
and track pitches, and the die follows from them (section 8.1).

============ ======== ====================== =========== ============= ==================
Level        Cells    Macros (um2)           Utilization Core (um2)    First outline (um)
============ ======== ====================== =========== ============= ==================
ptf_bank     21,000   6 x 234 = 1,405        46%         about 9,800   114 x 86
ptf_merge    20,000   2 x 702 = 1,404        50%         about 9,200   50 x 184
ptf_top      11,000   5 partitions                                     326 x 204
============ ======== ====================== =========== ============= ==================

Utilization is the area of standard cells, taps and macros over the core area.
The die height is two banks, one middle channel and two edge strips of 10 um.
The width follows from the 1.6 to 1 ratio, and the merge column takes what is
left after the west strip, two banks, two channels and the east strip.

Bank pins are placed by side. Hit lanes are on the logical north edge, above
the columns that they address. Edge counts are on the logical east and south
edges beside their rows and columns, with the corner pair at the logical
south-east corner. Survivors, configuration, status, clock, reset and scan are
on the logical south edge, so that all four banks reach the middle horizontal
channel, which carries the 200 survivor bits east to the merge. The six SRAMs
stand in a row along the logical north edge, flush with the core edge, in
mirrored pairs whose pin edges face a shared channel.

The merge takes its survivor pins on its west edge at mid-height, and the event
link and ring signals on its east edge. Its SRAMs stand on the east side with
their pins facing west. Die pins are placed over the partition pins that they
serve: hit lanes north (NW, NE) and south (SW, SE), the event link and ring
east, and the time base, ``clk``, ``rst_n`` and scan west.

8.1 Outline
-----------

Each partition core is sized from its synthesized cell, scan, macro and tap
area for its utilization target, less the growth that the clock tree, port
buffers and hold repair add after the floorplan (3.6 points in the bank and
3.2 in the merge, from the routed runs). This gives core areas of
``A_B = 13,092 um2`` for the bank and ``A_M = 11,036 um2`` for the merge.
The die then has to close around them at 1.6 to 1, with a 10 um strip on
every edge and channels of at most 12 um (11.952 um, one track step less,
since the top shifts each partition onto its own tracks).

With ``h`` the bank die height, the column of two banks and the middle
channel is ``2h + 11.952`` um tall, and the merge core takes that height
less its margins. The die height is the column plus both strips, rounded up
to whole rows, and the die width is 1.6 times the die height. The merge width
is ``A_M`` over its core height, and the two banks share the width left after
the west strip, two channels, the merge and the east strip:

``w_bank = (W_die - 2 x 10 - 2 x 11.952 - w_merge) / 2``

``h`` steps by eight rows (2.16 um, a whole number of M4 tracks, so that the
mirrored banks keep their pins on tracks), and the bank takes the lowest
step whose core reaches ``A_B``. The bank core stands two rows and one
track step inside its die (margins of 0.54 and 0.432 um), the merge and top
cores four rows and two steps. flow/lib/outline.tcl computes the outline,
and the three levels read it. The table gives the result.

============ ====================== ====================== =========== ============
Level        Die (um)               Core (um)              Die (um2)   Goal (um2)
============ ====================== ====================== =========== ============
ptf_bank     135.216 x 99.360       134.352 x 98.280       13,435      13,650
ptf_merge    54.864 x 210.672       53.136 x 208.512       11,558      11,600
ptf_top      369.360 x 230.850      367.632 x 228.690      85,267      86,500
============ ====================== ====================== =========== ============

The strips are 10.0 um west, 10.16 um east and 10.09 um north and south.
The step above (a bank die 101.52 um tall) would give a die of 88,488 um2,
over the top's goal. The run record runs/outline_2.rst compares the outline
with the earlier one, whose bank kept the first outline's 114 to 86 and left
21.7 um to the east strip.

8.2 RTL and netlist freeze
--------------------------

The RTL is frozen at commit 5165980. A later RTL change needs a reason from
a report, a review or a failing test. The table lists the changes made since.

========== =============================================================================
Commit     Change and reason
========== =============================================================================
61f14f3    Two ``ring_clk`` register stages behind the ring reset synchronizer
           (section 5.4). The top's whole sign-off run of final-1 failed its crossing
           check: "ring_rst_n to u_config_crossing.pending: stage 1 of 2 must feed one
           flip-flop of its own clock and nothing else", with 186 ring registers reset
           straight from the synchronizer's test bypass.
========== =============================================================================

The netlists and routed databases are frozen at commit 78303a6, the base
from which the late changes of section 10 start. Run final-3, a clean clone
of a789b50 built and signed off with ``make signoff``, gave SIGNOFF PASS at
every level (runs/final_build_3.rst). Commit 78303a6 joins the spare cells
to the supply nets at global placement, and the partitions it builds have
final DEF files identical to those of final-3, so final-3 stands for the
frozen databases. ``make`` rebuilds them from the frozen scripts, and each
late change is a script on them.

8.3 Spare cells
---------------

Each partition keeps one set of spare cells for a metal-only change after
the release. The set is placed after global placement around the centre of
the registers that the late changes touch (section 10): ``u_threshold`` in
the bank, and the trigger state (``u_trigger.state``, ``held_count``,
``first_time`` and ``timer``) in the merge. The table lists one set.

==================== ======= ============================================
Cell                 Count   Use
==================== ======= ============================================
NAND2x1              4       Gate, inverter with one input tied high
NOR2x1               4       Gate
INVx2                4       Inverter
BUFx2                2       Buffer, delay
AO22x1, AOI22x1      2 + 2   Two-input multiplexer with an inverter
SDFHx1               2       Scan flip-flop on ``clk``
==================== ======= ============================================

Every spare input is tied low by a TIELOx1 of its own, so a change that takes
one spare cuts no other spare's input. Gates and their ties are protected
from repair. The spare flip-flops stay unprotected, because the clock tree
builder refuses a protected sink, and they are in no scan chain. The
instances are named ``spare_threshold_*`` and ``spare_trigger_*``.

The late changes have used these spares: ECO 1 took the two flip-flops of
the merge, ECO 2 the two of the bank, and ECO 3 13 of the bank's 18 gates
(all four NAND2x1, one NOR2x1, three INVx2, both BUFx2, both AO22x1 and one
AOI22x1). Fix 1 took none. Three NOR2x1, one INVx2 and one AOI22x1 stay
free in the bank, with the 18 gates of the merge.

8.4 Planned size
----------------

The first estimate gave 21,000 cells to a bank, 20,000 to the merge and
11,000 to the top, 115,000 placed in all. The design synthesizes to 4 x
23,800 + 19,900 + 2,200, about 117,500 cells, and places about 145,000 with
scan, taps, the clock trees and repair. The partitions are close to the
estimate. The top's own logic is the register ring, the configuration and
status crossings, the time base, the reset synchronizers and one register
stage on the 200 survivor bits, which synthesize to about 2,200 cells.

The top's estimate assumed logic in the top on the paths between the
partitions. In this design the 264 edge-count bits are registered out of one
bank and into its neighbor (stages B4 and B5) and cross the top as wires, and
the event link's buffering is the merge's staging buffer and event store.
The planned size of the top is therefore 2,200 synthesized cells and about
4,000 placed. Nothing was added to the top to reach the estimate.

9 Clock, power and test
=======================

The top clock tree drives the five partition clock pins and the top's own
registers. Its latencies to the partitions are balanced against the insertion
delays in the partitions' timing views, and flat timing across the hierarchy
confirms them. Edge-count paths between banks are registered at both ends, so
hold is repaired in the receiving partition.

The partitions route to M6 and carry their supply pins on M6 straps. The top
routes to M7, and its M7 straps (0.288 um every 5.4 um for each net) join the
partitions' M6 straps. SRAM supply pins are on M4, crossed by M5 straps. The
static IR-drop limit of 3% is shared as 1% in each partition and 2% in the
top, because the drops of the levels add. The SRAMs are taken at 1.5 mW (64x64) and 2.5 mW (256x64).

Idle standard-cell power with dark counts only (100 kcps a microcell, about
0.09 hits a cycle over the sensor) must stay under 15% of the power at full
load, which is why clock gating is part of the RTL (sections 3.7 and 4.5). SLVT
cells must stay under 32% of the cells.

Each partition has two scan chains and the top two, one for each clock, so the
top has 12 ``scan_in`` and 12 ``scan_out`` ports. Scan ports are declared in
every level's RTL, with outputs tied low until the flow stitches the chains.
No chain ends on a synchronizer's first stage, and each of the top's chains
ends on a register with a synchronous reset, so that ``scan_out`` is known
after reset in functional mode.

10 Late changes
===============

Three functional changes and one fix follow netlist freeze, and every
revision ships. Each is a script on the routed database of its levels, with
the clock tree and power grid frozen, at most 200 moved cells a level, and
new flip-flops on existing clock leaves and scan chains. The third change is
a metal-only change for the next stepping of the eco2 silicon. The fix
corrects the event-open rule, the base ships with it, and every revision
below starts from it. The table lists the revisions.

========== ========== ======================== ===============================================
Revision   Built on   Levels                   Change
========== ========== ======================== ===============================================
fix1       base       ``ptf_merge``            Late photons of a long-held first read against
                                               ``F + W`` (sections 4.2 and 10.5)
eco1       fix1       ``ptf_merge``,           Hold-off after an open while CTRL.SPARE is set
                      ``ptf_top``              (section 10.1), read back in TRIG_STATUS
eco2       eco1       ``ptf_bank`` (all four   Masked groups leave the threshold maximum
                      instances), ``ptf_top``  (section 10.2)
eco3       eco2       ``ptf_bank`` (all four   Threshold limited to the largest sum, in the
                      instances), metal only   bank's spare gates (section 10.4)
========== ========== ======================== ===============================================

The base design provides for both. CTRL.SPARE is wired to
``u_merge.cfg_spare``, and ``u_merge.sts_spare`` is tied low. An
always-running clock leaf stands beside E6, and the floorplan keeps 3% of
spare area and spare gates near E6 and near the bank's threshold logic.
Sections 3 to 5 describe the base revision with fix1. Where a rule below
differs, it applies to every revision that contains the change.

10.1 ECO 1, hold-off after an open
----------------------------------

No event opens within 32 batches of an open after which SPARE has read set
in every batch. Batches are decided one a cycle, so this is also 32 cycles.

The trigger reads SPARE once a batch. ``SPARE(c)`` is the value of
``u_merge.cfg_spare`` in count cycle ``c + 78``, the cycle before the
decision of batch ``c``. Batch ``c`` is in a hold-off when an event opened in
a batch ``t`` with ``c - 32 <= t < c``, and ``SPARE(b)`` is set in every batch
``b`` from ``t + 1`` to ``c``. An event counts as opened whether it is stored
or dropped whole (section 4.3).

A batch in a hold-off is processed as in section 4.2 with one change.

1. The start-of-batch steps run as usual, so an open event still closes when
   ``c > o + CLOSE``.
2. While the state is ``OPEN``, each photon joins the event as usual, up to
   64 photons.
3. A photon that finds the state ``IDLE`` is discarded. It sets no first time
   and is not counted in EVENTS_DROPPED or in a header's ``DROPPED`` field.

The state is never ``HELD`` in a hold-off, because a hold-off starts right
after an open and no first time can be set during it. No event can therefore
open in a hold-off. With SPARE set throughout, an event that opens in batch
``t`` is followed by the next open in batch ``t + 33`` at the earliest, and an
open in batch ``t + 32`` is not allowed.

The table follows one event with ``N = 2``, the default ``CLOSE`` of 16 and
SPARE set throughout. The event opens in batch 100.

============== ======================= =========================================
Batches        State at batch start    Photons
============== ======================= =========================================
101 to 116     ``OPEN``                Join the event, up to 64 photons
117 to 132     ``IDLE``                Discarded, since the event closed at 117
133 on         ``IDLE``                Handled as in section 4.2
============== ======================= =========================================

An event that reaches 64 photons closes as in section 4.2, and the batches
left in its hold-off are discarded. With ``CLOSE`` of 32 or more, the hold-off
ends while the event is still open, and the event runs its full ``CLOSE``
batches unless it reaches 64 photons first. SPARE then changes nothing for
an event that does not fill.

SPARE reaches the merge when the core captures a configuration transfer
(section 5.2). As for ``W``, ``N`` and ``CLOSE`` (section 4.4), the batches
decided around the capture may read either value, so an open within 8
batches of the capture may or may not start a hold-off, and a hold-off
running then may or may not end. The testbench accepts either outcome for
those batches. A batch that reads SPARE clear is in no hold-off and ends the
one that was running, so an event can open in that batch and in the batches
after it. A hold-off starts only in the batch after an open, so SPARE that is
set later, or set again after it read clear, holds off nothing until the next
open. The SPARE of the open's own batch does not count. With SPARE clear there
and set from the next batch on, the 32 batches after the open are held off. A
core reset ends a hold-off, and the core then runs with SPARE clear until its
refresh arrives.

``u_merge.sts_spare`` is high in count cycle ``c + 79``, the decision cycle of
batch ``c``, exactly when batch ``c`` is in a hold-off. It is low while the
merge is in reset. The top carries it through the status crossing to
TRIG_STATUS.HOLDOFF (interface document, section 3), which reads the last
snapshot. A hold-off lasts at most 32 cycles while a snapshot can be 1 us old,
so a single read says little. The share of reads that find it set gives the
share of time spent in hold-offs.

The rule needs a 5-bit down counter and a hold-off flag register in the
merge. The flag for batch ``c + 1`` is registered in the decision cycle of
batch ``c`` from ``SPARE(c + 1)``, that batch's open, the flag itself and
the counter, and it is clear whenever SPARE reads clear. The E6 loop gains
one input, on the restart from ``IDLE``. The top adds one status bit with
one register in each clock domain of the status crossing, so the change
adds eight flip-flops, against six in the first estimate.

10.2 ECO 2, masked groups out of the maximum
--------------------------------------------

One hot group raises the threshold of its whole bank in the base revision,
even when it is masked. From eco2 on, the maximum of section 3.4 leaves out
the groups that were masked during the block.

``THR = min(63, OFFSET + ((GAIN * M(k)) >> 8))``

``M(k)`` is the maximum of ``AVG(k, g)`` over the groups ``g`` that were not
masked in any count cycle of block ``k`` (count cycles ``128k`` to
``128k + 127``). When every group was masked in some count cycle of the
block, ``M(k)`` is the maximum over all 16 groups, as in the base revision.
The averages of masked groups keep running, so a group that stays unmasked
for a whole block returns to the maximum with its full average at that
block's end. The timing of section 3.4 is kept, and the threshold from block
``k`` applies from count cycle ``128(k + 1) + 8``. ``M(k)`` is fixed at the
block end, so a new ``OFFSET`` or ``GAIN`` that arrives during the next block
is applied to the same ``M(k)``, whatever the masks do meanwhile.

10.2.1 One hot group
~~~~~~~~~~~~~~~~~~~~

The case below has the default ``OFFSET`` of 2, ``GAIN`` of 32 and
``LIMIT`` of 72, so ``THR = 2 + (M >> 3)``. NW group 5 (rows 4 to 7,
columns 4 to 7) is hot from count cycle 0. Each of its cells is hit once in
every 8 cycles, two hits a cycle, so each hot cell holds a count of 3 from its
third hit on and the group's block sum is 256. All other cells see dark counts
of 100 kcps, which is 8.9e-5 hits a cycle a cell, or 0.18 hits a block in a
group. A dark group's average is therefore 0, and 2 at most in a rare block.

With every hot cell at 3, a hot cell inside the group sums 27, a hot cell on
the group's edge 18 (12 at its corners), and a cell of a neighboring group
beside that edge 9 (6 beside a corner).
The diagonal neighbors' corner cells sum 3. The hot group and its eight
neighbors (groups 0, 1, 2, 4, 6, 8, 9 and 10) are therefore above the
starting threshold of 2 within the first 16 cycles, and all nine are masked
by count cycle 90.

The table compares the two revisions. ``AVG`` is the hot group's average at
the end of the block, and the thresholds are those in use during it.

======= ====== ============ ============================ ============ ============================
Block   AVG    Base THR     Base masks                   eco2 THR     eco2 masks
======= ====== ============ ============================ ============ ============================
0       128    2            Group 5 and its neighbors    2            Group 5 and its neighbors
1       192    18           Group 5                      2            Group 5 and its neighbors
2       224    26           Group 5                      2            Group 5 and its neighbors
3       240    30           None                         2            Group 5 and its neighbors
4 on    248    32, then 33  None                         2            Group 5 and its neighbors
======= ====== ============ ============================ ============ ============================

From block 4 the average goes on to 252, 254 and 255. Each threshold
applies from count cycle ``128k + 8`` of its block. In the
base revision the threshold of 18 clears the neighbors' masks, but their sums
of about 9 lie far below it. From block 3 on the threshold lies above the
largest possible sum of 27, so the hot group leaves its mask too, and no cell
of the bank can pass. In eco2 the
nine groups are masked during block 0, ``M`` is taken over the seven
dark groups (3, 7, 11, 12, 13, 14 and 15), and the threshold stays at 2. These
seven groups pass dark pairs as in an idle bank. A dark group stays above a
sum of 2 only while two counts overlap in one neighborhood, which is less
than 64 cycles for a pair, so they are practically never masked, and the
fall stops there.

When the hot group goes quiet in count cycle ``s``, its last counts leave
the window by count cycle ``s + 63``, and the nine masks clear by ``s + 64``.
The hot group returns to the maximum at the end of the first whole block in
which it is never masked, with its average halved twice by then, for example
63, 31, 15 and 7 after a quiet block boundary. The threshold then steps
through 9, 5, 3 and 2, where the base revision's steps through 17, 9, 5, 3
and 2.

A hot group that starts late in a block, less than about 75 cycles before
its end, is not masked in that block. It raises the threshold for one block
(to 5 if it starts 28 cycles before the end), is masked during the next
block while its sums of 27 stay above the raised threshold, and leaves the
maximum at that block's end.

A hot group that pauses stays out of the maximum as long as it is masked
in some cycle of every block. The group of the case above, at four hits a
cycle (average 511), pauses from count cycle ``128k + 60`` to
``128k + 129``. Its last hit leaves the window in ``128k + 123`` and its mask
clears by ``128k + 124``, so it was masked during block ``k`` and the
threshold stays at 2. A rule that took only the mask of the block's last count cycle would
have put its average of 375 into the maximum, a threshold of 48 above its
largest sum of 27 would have followed, and the bank would have passed
nothing from then on.

The rule has one limit. A group that is never masked during a whole block,
but is hot late in it while its average is still high from before, enters
the maximum with that average. The same group pausing from ``128k + 60`` to
``128(k + 1) + 69`` and then running at four hits a cycle has an average of
303 at the end of block ``k + 1``, in which it was never masked. The
threshold of 39 from ``128(k + 2) + 8`` lies above its sums, its run of 66
cycles has not reached the limit by then, and it is never masked again. The
bank then passes nothing until the group goes quiet and its average decays,
as in the base revision after any hot group.

10.2.2 Cascade and recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaving masked groups out can only lower the threshold. A lower threshold
can keep more groups above it for the 73 cycles that mask them, which lowers
the next maximum again, so the fall can cascade over several blocks. It stops
when every unmasked group falls below the threshold in some cycle of every 73,
as in the case above.

A cascade that masks every group would leave ``M`` over no group and the
threshold at ``OFFSET``, where a bank under steady activity could keep every
group masked and pass nothing. The fallback to all 16 groups prevents this.
When every group was masked during a block, the next threshold is the base
revision's, and every group whose sums fall below it in one count cycle
leaves its mask. A state with every group masked therefore holds the lowered
threshold for one block at most, and the threshold is then the base
revision's. Under mixed activity the bank can alternate
between the two maxima from block to block, and it passes hits in the blocks
with the lower threshold until their groups are masked again.

The rule needs a 16-bit record of the groups masked during the block,
cleared at each block start, a mask term in each average compare, and a
16-input test for all masked with its own register, about 140 gates and 17
flip-flops in each bank.

10.3 Implementation
-------------------

Each change is an ECO stage on the routed databases of the netlist freeze
(section 8.2). A netlist comparison finds the register inputs whose
function the revision's synthesis changed, rewires a base net through one
new gate where that suffices, copies the rest from the synthesis, and
removes the gates left without load. The new cells are placed with every
base cell locked, and the touched nets are routed again. The table gives
the changes as the sign-off command's frozen check counts them, in run
rev-1 for eco1 and eco2, in run so-eco3-2 for eco3 and in run fix1-1 for
fix1 and for eco1 on fix1, with the slack of the path that each change
touches in the routed flow reports. ECO 3 is a metal-only stage on the
routed eco2 bank (section 10.4.4).

============ ======= ======= ======= ====================== ======================
Level        Added   Removed Moved   Path                   Setup at SS, base to
                                                            revision
============ ======= ======= ======= ====================== ======================
ptf_merge    55      0       0       ``held_age`` to        114.2 ps (new path),
(fix1)                               ``e6_held_beyond``     E6 loop 152.9 to
                                                            153.3 ps
ptf_merge    26      13      0       E6 loop (state to      153.3 to 134.2 ps
(eco1)                               ``first_time``)        (fix1 to eco1)
ptf_top      17      6       0       (status bit only)      68.7 to 69.3 ps, worst
(eco1)                                                      path of the top
ptf_bank     611     243     0       ``average_q`` to       42.2 to 71.2 ps
(eco2)                               ``quarter_q``
ptf_bank     0       0       0       ``scaled_q`` through   131.1 to 27.1 ps (eco2
(eco3)                               the limit to           to eco3)
                                     ``threshold``
============ ======= ======= ======= ====================== ======================

In the merge the restart out of ``IDLE`` moves from one base gate to a new
gate with the hold-off input, so the loop gains one gate input, and the
flag and its counter take two of the spare flip-flops of section 8.3. In
the bank, synthesis folds the mask term into the first compare gates, so
the comparison copies parts of the compare tree and the change is about
four times the estimate of 140 gates. Two spare flip-flops serve the record
there. runs/eco1_round.rst, runs/eco2_round.rst and runs/fix1_round.rst
give the rounds.

10.4 ECO 3, threshold limited to the largest sum
------------------------------------------------

Section 10.2.1 ends with the one limit of the eco2 rule. A group that is
hot late in a block in which it was never masked enters the maximum with
the average it still holds from before. The threshold that follows can lie
above 27, the largest sum that ``COUNT_W`` = 2 allows, and then no cell of
the bank is above threshold, no group is masked, and the bank passes
nothing until the hot group goes quiet. From eco3 on the threshold is
limited to the largest sum:

``THR = min(SUM_MAX, min(63, OFFSET + ((GAIN * M(k)) >> 8)))``

with ``SUM_MAX = 9 * (2**COUNT_W - 1) = 27`` and ``M(k)`` as in section
10.2, the fallback to all 16 groups included. The limit applies to every
threshold of section 3.4. Before count cycle 136 the threshold is
``min(27, OFFSET)``, the threshold from block ``k`` applies from count cycle
``128(k + 1) + 8``, and a new ``OFFSET`` or ``GAIN`` applies within the
bound of section 5.2, with the same ``M(k)``. Wherever the eco2
threshold is 27 or less, eco3 behaves exactly as eco2. The threshold status
of each bank reads the limited value.

10.4.1 The lock-out case
~~~~~~~~~~~~~~~~~~~~~~~~

The case of section 10.2.1 has the default ``OFFSET`` of 2, ``GAIN`` of 32
and ``LIMIT`` of 72. Group 5 runs at four hits a cycle, so each of its cells
is hit every four cycles and holds a count of 3, and its average is 511. It
is masked early in block ``k`` and pauses from count cycle ``128k + 60``
to ``128(k + 1) + 69``. Its last hit leaves the window in ``128k + 123``,
and it is never masked in block ``k + 1``. It resumes in
``128(k + 1) + 70`` and is above the threshold of 2 from that cycle. The
table follows the two revisions from there.

=============================== ============================== ==============================
Count cycle                     eco2                           eco3
=============================== ============================== ==============================
``128(k + 1) + 127``            ``AVG`` 303, group 5 never     Same
                                masked in block ``k + 1``
``128(k + 2) + 8``              ``THR`` 39, no cell above it,  ``THR`` 27, the four inner
                                ``RUN`` of group 5 ends at 66  cells of group 5 sum 27 and
                                                               stay above it
``128(k + 2) + 15``             No group masked                Group 5 masked, since
                                                               ``RUN(128(k + 2) + 14)`` is 73
``128(k + 3) + 8``              ``THR`` 39 or more while the   ``THR`` 2, from the seven dark
                                group runs, nothing passes     groups and the eight neighbors
``128(k + 3) + 81``             As above                       Neighbors masked, as in the
                                                               steady state of 10.2.1
=============================== ============================== ==============================

In eco3 the bank passes only the inner cells of group 5 from
``128(k + 2) + 8`` until the mask rises in ``128(k + 2) + 15``, and nothing
from then to ``128(k + 3) + 8``, so the lock-out lasts one block, where in
eco2 it lasts until the group goes quiet. From ``128(k + 3) + 8`` the dark
groups pass dark pairs as in an idle bank.

10.4.2 Cases of 10.2.1 and 10.2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every threshold of the table of section 10.2.1 is 2, and the late start
raises it to 5, so the case runs in eco3 exactly as in eco2. The pause from
``128k + 60`` to ``128k + 129`` keeps the group masked in block ``k``, and
the threshold stays at 2. The decay after the hot group goes quiet steps
the threshold through 9, 5, 3 and 2, all below 27.

In the cascade of section 10.2.2 the limit can only lower a threshold, so
it can keep more groups above threshold, as the eco2 rule does. A state
with every group masked falls back to the base maximum, now limited to 27.
A group with a cell whose whole neighborhood holds 3 stays above 27, so the
fallback does not clear its mask. One such neighborhood can hold up to four
groups where their corners meet, and activity of three hits a cycle can
hold all 16 groups so (section 10.4.3). The bank then passes nothing while
the activity lasts. At the default settings eco2 does the same for that
pattern, with the same threshold of 4 and every mask kept.

10.4.3 Limits of the rule
~~~~~~~~~~~~~~~~~~~~~~~~~

No threshold lies above the largest sum that a neighborhood can reach. A
threshold can still lie above every sum that the present activity gives,
where the group that raised it has a high average and low sums, and a bank
can still have every group masked. The table gives the cases with the
default ``OFFSET``, ``GAIN`` and ``LIMIT`` unless it says otherwise. The
figures come from a model of sections 3 and 10 and from the bench runs of
tb/README.rst.

======================================= ==================== ==========================================
Case                                    Threshold            Effect
======================================= ==================== ==========================================
One cell hit every cycle, starting in   4 to 6, then 11 or   Its neighborhood sums 3 and is never
count cycle ``128k + 63`` to            12, 14 or 15, 16,    above threshold again, so its group is
``128k + 96``, the rest of its group    then 17 while it     never masked and every neighborhood of
dark                                    runs: 6, 12, 15, 16, the bank misses 17. Started in
                                        17 from ``+ 63``;    ``128k + 62`` or earlier, the cell is
                                        5, 11, 14, 16, 17    masked at the threshold of 2 and leaves
                                        from ``+ 65`` to     the maximum. Starts after ``+ 96`` were
                                        ``+ 80``; 4, 11, 14, not worked through
                                        16, 17 from ``+ 81``
                                        to ``+ 96``
Hits on two to five cells of one 3 x 3  17 while they run    The sums stay at 15 or less. The case
neighborhood, one a cycle, once the                          needs the threshold raised by other
threshold was raised above their sums                        activity first, since at 2 the cells are
                                                             masked
Three hits a cycle on the 64 cells      4                    Every group has a cell at 27 in every
around the four inner group corners                          count cycle, so all 16 groups stay
(rows and columns 2 to 5 and 10 to 13)                       masked and the bank passes nothing while
                                                             the activity lasts, in eco2 as in eco3
``OFFSET`` 0 with ``LIMIT`` 1 to 254    0                    Every group is above a threshold of 0 in
                                                             every count cycle, so all 16 are masked
                                                             ``LIMIT + 1`` cycles after ``OFFSET`` 0
                                                             applies (73 at the default ``LIMIT``;
                                                             after a core reset the reset ``OFFSET`` of
                                                             2 applies until the refresh) and the
                                                             bank passes nothing, in every revision
``GAIN`` 255 and a group with an        27                   Cells pass only where all nine counts are
average of 26 or more whose sums stay                        3
below 27
``LIMIT`` 0 or 255 and the hot group    18, 26, then 27      No group is masked, so the limited
of 10.2.1                               while it runs        threshold stays until the group goes
                                                             quiet. The four inner cells of the hot
                                                             group pass in every cycle, where eco2
                                                             passes nothing
``OFFSET`` 28 to 63                     27 from reset        A bank is no longer silenced by a high
                                                             ``OFFSET``. Cells whose nine counts are 3
                                                             pass, and the change flag of section
                                                             10.4.4 stays set
======================================= ==================== ==========================================

A rule that took ``M`` as 0 after a block in which no group was above
threshold would end the first two cases, but it needs a flip-flop, and both
spare flip-flops of the bank went to ECO 2.

10.4.4 Implementation
~~~~~~~~~~~~~~~~~~~~~

The limit acts at the input of the threshold register, so the timing of
section 3.4 is kept. It is built in the spare gates of section 8.3 and the
metal and via layers alone, on the routed eco2 bank, with no cell added,
removed, moved or resized and every layer below the first metal unchanged.
The flag that marks a threshold change compares the wanted value, before
the limit, because the spare gates lie about 60 um from the threshold
logic and the compare path has no slack for two such wires. The path
through the limit to the register's input has 27.1 ps of setup slack at SS
in the routed bank's flow report (runs/eco3_round.rst), and the
sign-off timing of the bank, 32.4 ps at its worst, has it above that.
Every change of the limited threshold is also a change of the wanted
value, so the flag never misses one. While the limit acts, the flag stays
set. It only enables the clock gates of the neighborhood's
pass flags and mask copies, which then reload every cycle with the values
that they already hold, so this costs power only. RUN, the masks and the
mask record do not read it. With ``OFFSET`` of 28 or more the flag stays set in an idle
bank too, and the idle power of section 9 is then not met by measurement.

10.5 Fix 1, late photons of a long-held first
---------------------------------------------

Fix 1 gives the trigger the late reading of section 4.2. An 8-bit count of
the batches since the first and a late flag load with the loop's restart
and continue terms. The flag is set two batches ahead of batch ``b + 256``,
because the held flags of a batch are formed from the state two decisions
before its own, and from then on the held flags test the sign of
``p - (F + W)`` alone. The flags against the previous batch's photons and
within a batch compare photons at most one batch apart and keep the
reading of the first paragraph of section 4.2.

The change is an ECO stage on the routed base merge. It adds 55 cells (53
from the netlist patch and two buffers of the repair), the nine flip-flops
among them on an existing leaf of the free clock beside the trigger state
and in its scan chain, and moves or removes none. It
takes no spare cell, so the two spare flip-flops of the merge remain for
ECO 1, which starts from fix1. The top is the base top with the new merge.

11 Test plan
============

The top testbench is self-checking against a reference model of sections 3
and 4. It is written from this specification by an author other than the RTL's.
Its runs are listed in tb/README.rst with the cases that each covers.

12 The 1.2 GHz grade
====================

The 1.2 GHz grade is the block of revision eco2 with ``clk`` at 833.3 ps. It
is laid out again from RTL through the whole flow at the same die, partition
outlines, pins, SRAM places and power grid, and keeps the spare cells of
section 8.3. Its RTL is the eco2 RTL, fix 1 included, with no change of its
own, because the first layout at 833.3 ps left every register group of
sections 3 to 5 at least 18 ps of setup slack after the clock tree, the E6
loop included (runs/grade_reading.rst).
Every rule and cycle count of this specification therefore applies to the
grade as written.

Figures in time follow the period. A timestamp unit is 13.0 ps, so the fine
timestamp wraps every 853.3 ns, and the bank latency of 70 cycles is 58.3 ns.
The ring clock, the scan shift rate and the port budgets of the top are those
of the base.

The grade has constraints of its own (``constraints/fast/``), with the edge
counts at 462 ps a side and the crossing bound at one core cycle, and flow
settings of its own (``flow/fast/``), which the grade's stages read after the
level's settings. The timing budget document, section 8, gives the budgets.
