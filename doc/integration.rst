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
``build/``.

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
cycles. The ring logic enters reset at the second rising ``ring_clk`` edge
after ``ring_rst_n`` falls and leaves it at the fourth after it rises, so
``ring_clk`` must run during a ring reset, and the first ring frame that
counts is the one sampled at that fourth edge or later.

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

Two functional revisions follow the base design as scripts on its routed
databases (specification, section 10). The spare configuration bit
CTRL.SPARE and the merge status output ``sts_spare`` are their hooks, and the
clock tree and power grid stay as delivered.

7 Hand-off files
================

``make handoff`` writes the views of the routed top to ``build/handoff/``.
Each timing model is written in a session with only its own corner loaded,
from the functional SDC without its ``set_driving_cell`` lines, and the
partitions inside it are timed by their own views. The files are listed
below.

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
``ptf_merge``, whose netlists, abstracts and models lie in their own view
folders. ``ptf_top.sdc`` sources the helper by its installed path
(``/opt/signoff/sdc.tcl``), so that line must point at the copy where the
sign-off command is not installed. The abstract blocks every layer up to M7
over the whole die, and the integrator connects to the straps from M8.

The target fails unless every file is present and not empty, the pins of the
abstract and of each model equal the 563 port bits of ``rtl/top/ptf_top.sv``,
the abstract carries both supply pins on M7, and every file that an SDC
sources lies beside it. ``make handoff-as-built`` takes the routed databases
as they stand and redoes no stage, even one whose inputs have changed since
it ran. ``make handoff-bad-input`` runs the check on a copy without the FF
model and the helper, and with ``evt_ready`` taken out of the abstract, and
passes only when each fault is reported.
