.. ==========================================================================
.. integration.rst  Notes for the logic-tier integrator
.. ==========================================================================

================================
Llanrwst-PTF integration notes
================================

1 Block
=======

``ptf_top`` is delivered as one hardened block for the logic tier of the
sensor stack. It contains four ``ptf_bank`` partitions and one ``ptf_merge``
partition, each hardened once and placed as a macro in the top. The ports,
ring registers and event link format are given in the interface document
(doc/interface.rst), and the behaviour in the specification
(doc/specification.rst).

2 Views
=======

The views below are built by ``make`` from a clean checkout. Paths are under
``build/`` and are those of the base build. Each revision takes its levels
from the folders given in section 6.

=================== =============================================== ===============================
View                File                                            Note
=================== =============================================== ===============================
Layout              ``ptf_top/final.gds``                           Partitions and cells as
                                                                    instances, SRAMs as empty cells
Database            ``ptf_top/final.odb``, ``ptf_top/final.def``    Routed to M7
Parasitics          ``ptf_top/final.spef``                          One RC set (ASAP7)
Constraints         ``constraints/ptf_top/*.sdc``                   One file a mode
Partition views     ``ptf_bank/views/``, ``ptf_merge/views/``       LEF, Liberty SS, TT and FF,
                                                                    netlist
=================== =============================================== ===============================

The SRAMs have only a typical timing view, which every level derates by 10%.
Timing figures that pass through an SRAM are therefore estimates.

3 Clocks and resets
===================

``clk`` (888.9 ps) and ``ring_clk`` (20 ns) are asynchronous to each other.
Port budgets count from the mean clock arrival at the block's registers, as
the locked limits state: hit lanes 310 ps, time base 360 ps, event link
450 ps, ring ports 8 ns. ``evt_ready`` reaches the link register enable and
the queue read without a register, so the serializer must meet the 450 ps
input budget exactly.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized
inside the block. Both must be asserted at power-up, because the handshake
responders of the configuration and status crossing are cleared by the ring
reset only. After ``rst_n`` rises, ``hit_*_ready`` goes high once the
synchronized reset has passed the top's register stage and the partition's
own retiming register. The core then runs on the reset values of the ring
registers until the refresh from the ring arrives, within 12 ``ring_clk``
cycles. The ring logic ignores ``ring_in_*`` from the third rising
``ring_clk`` edge after ``ring_rst_n`` falls to the fourth after it rises, so
``ring_clk`` must run during a ring reset, and the first ring frame that
counts is the one sampled at the fifth edge after the rise or later.

4 Power
=======

The block's supply pins are on its M7 straps. The static IR-drop limit of 3%
of the supply is shared as 2% in the top and 1% in each partition, so the
integrator's grid above M7 must hold its own drop out of that 3%. The SRAMs
are counted at 1.5 mW (64x64) and 2.5 mW (256x64).

5 Test
======

The block has 12 scan chains: two for each partition, one for the top's
``clk`` registers and one for its ``ring_clk`` registers. ``test_mode`` bypasses
the reset synchronizers, and ``scan_en`` selects shift. The chains are shifted
at 100 MHz. ASAP7 scan flip-flops have only an inverted output, so each
stage of a chain inverts the bit that it passes on. Every chain ends on a
register that the core reset sets, so each ``scan_out`` is known after reset.

6 Revisions
===========

The block ships in five builds: the base design with fix 1, the functional
revisions eco1, eco2 and eco3 (specification, section 10), and the 1.2 GHz
grade of eco2. Each revision is a script on the routed databases of the build before
it, so the clock tree, power grid, outline, pins and pin order are those of
the base. The grade keeps the outline, pins and grid, so one floorplan and
grid above the block serve all five. The table gives the folder under ``build/``
from which each build takes each level.

========== ==================== ==================== ====================
Build      ``ptf_bank``         ``ptf_merge``        ``ptf_top``
========== ==================== ==================== ====================
base       ``ptf_bank/``        ``fix1/ptf_merge/``  ``fix1/ptf_top/``
eco1       ``ptf_bank/``        ``eco1/ptf_merge/``  ``eco1/ptf_top/``
eco2       ``eco2/ptf_bank/``   ``eco1/ptf_merge/``  ``eco2/ptf_top/``
eco3       ``eco3/ptf_bank/``   ``eco1/ptf_merge/``  ``eco3/ptf_top/``
fast       ``fast/ptf_bank/``   ``fast/ptf_merge/``  ``fast/ptf_top/``
========== ==================== ==================== ====================

Fix 1 corrects the event-open rule for a first held 256 batches or more,
which only a window of 16,256 units or more allows (specification 4.2 and
10.5), and every build carries it. The base build's merge is the routed
base merge with the fix, and its top is the routed base top, unchanged,
with that merge. The merge's abstract equals the base merge's byte for
byte, and its timing models differ slightly. The folders ``ptf_merge/`` and
``ptf_top/`` hold the base layouts without the fix, from which fix1 starts.

The eco2 top contains the logic of the eco1 top, read with the eco2 bank
views, and all four bank instances are the eco2 bank. The eco3 top is the
routed eco2 top, unchanged, read with the eco3 bank views and merged with
the eco3 bank GDS. The patched RTL of a revision lies in
``build/REVISION/src/``.

Revision eco3 is a metal-only change of the eco2 bank: it connects 13
spare gates that stand placed in every bank of eco2 and changes only the
metal and via layers M2 to M6 and V1 to V5 against eco2. Every layer below
M1, and M1 itself, is equal, and no cell is added, removed, moved or
resized (runs/eco3_round.rst). The abstract of the bank and of the top is
that of eco2 byte for byte; the bank's timing models differ slightly, and
so do the top's.

No revision adds, removes or moves a port. The differences at the
registers are listed below, with the section of the specification that
gives each rule. The registers themselves are given in the interface
document, section 3.

=========================== ========================== ========================== ==========================
Item                        base                       eco1                       eco2
=========================== ========================== ========================== ==========================
TRIG_STATUS (0x18)          Unused address, reads 0    HOLDOFF in bit 0, set      As eco1
                                                       while a batch is in a
                                                       hold-off (section 10.1)
CTRL.SPARE (bit 8)          Stored and read back,      Enables the hold-off of    As eco1
                            no effect                  32 batches after an open
                                                       (section 10.1)
Threshold maximum           Over all 16 groups         As base                    Over the groups masked in
(THR_NORTH, THR_SOUTH)      (section 3.4)                                         no count cycle of the
                                                                                  block, or over all 16
                                                                                  when every group was
                                                                                  masked (section 10.2)
=========================== ========================== ========================== ==========================

Revision eco3 has the registers and maximum of eco2, and limits the
threshold to 27, the largest neighborhood sum (section 10.4): THR_NORTH and
THR_SOUTH read at most 27 in each field, and an OFFSET above 27 reads back
as written but acts as 27 (interface document, section 3). Wherever the
eco2 threshold is 27 or less, eco3 behaves as eco2 at every port.

The 1.2 GHz grade (build ``fast``) has the function of eco2 and runs ``clk``
at 833.3 ps (specification, section 12). It is laid out again from the eco2
RTL, so its cells, clock tree and wires differ from eco2, but its ports, pin
shapes and order, outline, SRAM places and grid are those of eco2, and each
of its sign-off configurations checks the pins and the outline against the
eco2 layout. It replaces eco2 in place. What differs for the integrator is
the period of the timing views and of the functional SDC (833.3 ps, with the
crossing bound of one core cycle), and every figure in time that follows
from the period, such as the 13.0 ps timestamp unit.

With CTRL.SPARE clear, eco1 behaves as the base at every port, since a batch
that reads SPARE clear is in no hold-off. The eco2 threshold rule has no
enable. TRIG_STATUS reads a snapshot that can be 1 us old while a hold-off
lasts at most 32 cycles, so the share of reads that find HOLDOFF set gives
the share of time spent in hold-offs, and a single read says little.

7 Hand-off files
================

The integrator receives ``ptf_top`` of each build as one hard block whose GDS
contains the partitions. ``make handoff`` writes the views of the five
routed tops to ``build/handoff/base/``, ``build/handoff/eco1/``,
``build/handoff/eco2/``, ``build/handoff/eco3/`` and ``build/handoff/fast/``,
with the same file names in each. The grade's SDC files are its own, from ``constraints/fast/ptf_top/``. Each timing model
is written in a session with only its own corner loaded, from the functional
SDC without its ``set_driving_cell`` lines, and the partitions inside it are
timed by the views of its own build. The files of a folder are listed below.

======================================= =============================================
File                                    Content
======================================= =============================================
``ptf_top.gds``                         Layout with the partitions merged
``ptf_top.lef``                         Abstract, signal pins as placed, ``VDD`` and
                                        ``VSS`` on the M7 straps
``ptf_top_SS.lib``, ``_TT``, ``_FF``    Timing models, functional mode
``ptf_top.v``                           Routed netlist without taps and fillers
``ptf_top.spef``                        Parasitics of the top's own nets
``sdc/func.sdc``, ``shift.sdc``,        Mode constraints, each of which sources
``capture.sdc``                         ``ptf_top.sdc``
``sdc/ptf_top.sdc``                     Timing common to every mode
``sdc/sdc.tcl``                         Sign-off helper that sets port delays from
                                        the mean clock arrival
======================================= =============================================

In the netlist the partitions are instances of ``ptf_bank`` and
``ptf_merge``, whose netlists, abstracts and models lie in the view folders
of the build's levels (section 6). ``ptf_top.sdc`` sources the helper by its
installed path (``/opt/signoff/sdc.tcl``), so that line must point at the
copy where the sign-off command is not installed. The abstract blocks every
layer up to M7 over the whole die, and the integrator connects to the straps
from M8. The revisions keep the pins, the outline and the grid, so the
abstract is the same in every build.

Each folder is held by the hand-off check, and each level by its sign-off
configuration and the project's own checks at the build's top. The table
lists the checks of each build.

======= ================ ===================================== ================================ ===============
Build   Hand-off check   Ports compared with                   Sign-off configurations          Own checks
======= ================ ===================================== ================================ ===============
base    ``handoff-base`` ``rtl/top/ptf_top.sv``                ``signoff/ptf_bank.toml``,       ``own-checks``
                                                               ``ptf_merge.toml``,
                                                               ``ptf_top.toml``
eco1    ``handoff-eco1`` ``build/eco1/src/rtl/top/ptf_top.sv`` ``signoff/ptf_bank.toml``,       ``eco1-checks``
                                                               ``ptf_merge_eco1.toml``,
                                                               ``ptf_top_eco1.toml``
eco2    ``handoff-eco2`` ``build/eco2/src/rtl/top/ptf_top.sv`` ``signoff/ptf_bank_eco2.toml``,  ``eco2-checks``
                                                               ``ptf_merge_eco1.toml``,
                                                               ``ptf_top_eco2.toml``
eco3    ``handoff-eco3`` ``build/eco3/src/rtl/top/ptf_top.sv`` ``signoff/ptf_bank_eco3.toml``,  ``eco3-checks``
                                                               ``ptf_merge_eco1.toml``,
                                                               ``ptf_top_eco3.toml``
fast    ``handoff-fast`` ``build/fast/src/rtl/top/ptf_top.sv`` ``signoff/ptf_bank_fast.toml``,  ``fast-checks``
                                                               ``ptf_merge_fast.toml``,
                                                               ``ptf_top_fast.toml``
======= ================ ===================================== ================================ ===============

A hand-off check fails unless every file is present and not empty, the pins
of the abstract and of each model equal the port bits of the build's own RTL
top (563 in each build), the abstract carries both supply pins on M7, and
every file that an SDC sources lies beside it. ``make handoff`` passes only
when the checks of all five builds pass, and ``make -k handoff`` gives the
verdict of each build in one call. ``make handoff-as-built`` takes the
routed databases as they stand and redoes no stage, even one whose inputs
have changed since it ran. ``make handoff-bad-input`` runs the check of each
build on a copy of its folder without the FF model and the helper, and with
``evt_ready`` taken out of the abstract, and passes only when each fault is
reported for every build.

The sign-off verdicts of every configuration are given in the README, from
run release-4 at commit 6aef606.

8 Release notes
===============

Release 1.4 is commit 8df7ad6. It brings fix 1 (specification 4.2 and
10.5) to every build, and all twelve configurations are signed off with
the release bars in run release-6 (runs/release_5.rst). The rule changes
only for a first held 256 batches or more, which needs a window of 16,256
units or more. The table lists what the release brings.

========== ========================================================================
Build      Content
========== ========================================================================
base       The merge with fix 1, an ECO stage on the routed base merge: 55 cells
           added, none removed or moved. Its abstract equals that of release
           1.3 byte for byte; its GDS, netlist, parasitics and timing models
           differ. The top's layout is that of the base, and its GDS holds the
           new merge. The bank is unchanged
eco1, eco2 The eco1 merge laid out again by ECO 1 on the fix1 merge, with the
           same counts as before (26 cells added, 13 removed, none moved)
eco3       As eco2, with the eco3 bank, whose sign-off figures equal those of
           release 1.3
fast       Laid out again from RTL with fix 1. The top keeps a fifth of M4 back
           at its global route. Ports, pins, outline and grid are those of eco2
========== ========================================================================

Release 1.3 is commit 6aef606. It adds revision eco3 (build ``eco3``) and
keeps the other four builds as they were: the routed DEF of every level of
the base, eco1, eco2 and the grade equals the one that commit 6099e0a
(release 1.2) builds, byte for byte (run release-4, runs/release_4.rst).
The table lists what the release brings.

========== ========================================================================
Build      Content
========== ========================================================================
base       As in release 1.2
eco1, eco2 As in release 1.2
fast       As in release 1.2, with the eco2 rule
eco3       eco2 with the bank's threshold limited to 27, the largest
           neighborhood sum (specification 10.4), which ends the lock-out that
           the eco2 rule still allows. A metal-only change of the eco2 bank:
           13 spare gates connected, masks M2 to M6 and V1 to V5 changed, every
           layer below M1 and M1 itself equal to eco2, the bank's and the top's
           abstracts equal to eco2's. The merge is eco1's and the top is eco2's.
           Signed off with the release bars in run release-4
========== ========================================================================

The 1.2 GHz grade keeps the eco2 rule and its lock-out case (specification
10.2.1); it is listed open in the README.

Release 1.2 is commit 6099e0a. It signs off the 1.2 GHz grade (build
``fast``) and changes no design, constraint or layout: the routed DEF of
every level of all four builds equals that of release 1.1 (run release-2),
and so do the 48 hand-off views of the four builds, byte for byte (run
release-3, runs/release_3.rst). The table lists what the release brings.

========== ========================================================================
Build      Content
========== ========================================================================
base       As in release 1.1. Its bench reads no revision patch and is unchanged
eco1, eco2 As in release 1.1, with the revisions' bench changed in its hold-off
           run: SPARE writes placed against the opens follow the six writes at
           fixed offsets, so that the case is reached at any core period
           (tb/README.rst, section 7.5; design review E-10)
fast       The same layout as in release 1.1, now signed off: its bench, gate
           simulation, coverage and mutant checks pass with the changed
           hold-off run, and ``signoff/pending`` is empty
========== ========================================================================

Release 1.1 is commit f17b1d8. It adds the 1.2 GHz grade of eco2 (build
``fast``) and keeps the base, eco1 and eco2 builds of release 1.0 unchanged:
their routed DEF files are identical at every level, so their sign-off
stands. The table lists what the release brings.

========== ========================================================================
Build      Content
========== ========================================================================
base,      As in release 1.0, built again from the same RTL and scripts
eco1, eco2
fast       The eco2 function at 833.3 ps, laid out again from the eco2 RTL at the
           eco2 outline, pins and grid (specification, section 12). Not signed
           off: the testbench's hold-off case cannot be reached at 833.3 ps, so
           its bench, gate simulation, coverage and mutant checks stand open in
           ``signoff/pending``. Every other check of the sign-off command and
           every own check pass
========== ========================================================================

The grade's timing views, SDC files and parasitics differ from those of
eco2, and its GDS, abstract and netlist are its own. Its abstract has the
pins, outline and supply pins of eco2, so it can replace eco2 in the same
floorplan. Its timing models must be read at 833.3 ps and its SDC files
used as they are.

Release 1.0 is commit b81e565. It contains the base build and the
revisions eco1 and eco2, each built from a clean clone and signed off at
every level with the release bars in run release-1. The table lists what
each build brings.

========== ========================================================================
Build      Content
========== ========================================================================
base       Dark-count filter and first-photon trigger as specified in sections 1
           to 9 of the specification, closed at 1.125 GHz at the outline of
           section 8.1, with spare cells beside the threshold logic and the
           trigger state
eco1       Hold-off of 32 batches after an open while CTRL.SPARE is set, read back
           in TRIG_STATUS.HOLDOFF (specification 10.1). Merge and top changed by
           ECO stages on the routed databases
eco2       eco1 and masked groups out of the threshold maximum (specification
           10.2). Bank changed by an ECO stage, top re-signed with the new bank
           views
========== ========================================================================

No port changes in either revision, and the abstract is the same in every
build. With CTRL.SPARE clear, eco1 behaves as the base at every port. The
revision eco2 changes the bank's threshold in every case where a group was
masked during a block, and has no enable. Power and IR drop of every build
rest on the typical-only SRAM views and are estimates.

Two later commits change no design file. Commit 24c8647 adds a bench case
for the one limit of the eco2 threshold rule (a group unmasked for a whole
block but hot late in it, specification 10.2.1), and 10d7100 corrects that
case's pause in the specification by one cycle.
