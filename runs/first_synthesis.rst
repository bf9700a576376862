.. ==========================================================================
.. first_synthesis.rst  First synthesis and core sizing of the partitions
.. ==========================================================================

=====================================
First synthesis and partition sizing
=====================================

1 Run
=====

Both partitions were synthesized at the SS corner from their RTL as
committed at aac38d8 (``ptf_bank``) and 36107ca (``ptf_merge``), with
``make ptf_bank-synth ptf_merge-synth``. The
libraries were LVT and RVT, registers were kept by name and polarity, and the
functional SDC of each level set the clock. The bank was also synthesized at
``COUNT_W`` of 1 and 3 from a copy of the package in the build folder, with
the RTL unchanged.

2 Cell counts
=============

The table gives the synthesis figures. Cells include the SRAM macros and the
clock gates (152 in the bank, 85 in the merge), and the area includes the
macros (1,404.5 um2 in each level).

=========== ========= ======== ========== ============ ==========================
Level       COUNT_W   Cells    Registers  Area (um2)   Latest path
=========== ========= ======== ========== ============ ==========================
ptf_bank    1         16,294   4,728      3,979.4      ``threshold`` to ``sts_threshold``
ptf_bank    2         23,427   6,329      4,997.6      ``threshold`` to ``sts_threshold``
ptf_bank    3         28,527   7,658      5,807.4      ``threshold`` to ``sts_threshold``
ptf_merge   any       20,154   5,748      4,650.5      ``core_rst_n`` to ``evt_valid``
=========== ========= ======== ========== ============ ==========================

The merge does not depend on ``COUNT_W``. At ``COUNT_W`` = 2 the bank is 12%
above the planned 21,000 cells and holds 6,329 registers against the planned
4,800, and the merge is close to its planned 20,000. Synthesis estimated a
miss of 2 ps (bank) and 9 ps (merge) at 888.9 ps. Both latest paths end at an
output port under its partition budget (480 ps for ``sts_threshold``, 450 ps
for ``evt_valid``), not on an inner register.

3 Core sizing
=============

``make LEVEL-size`` sizes each core from its synthesized netlist. Every
DFFHQN is counted as the SDFH that replaces it, taps are counted at two end
taps a row and one every 50 um, and the core is taken to the level's
utilization (standard cells, taps and macros over the core area). The bank
keeps the first outline's shape of 114 by 86 um, with the height snapped to
eight rows (2.16 um) and the width to 0.432 um. The merge is as tall as two
bank dies and the 12 um channel between them, so only its width follows from
its area. Both dies add a margin of 0.864 um at the sides and 1.080 um at top
and bottom.

=========== ============ ============ ========== ================== ==================
Level       Cells (um2)  Macros (um2) Target     Core (um)          Die (um)
=========== ============ ============ ========== ================== ==================
ptf_bank    4,083.1      1,404.5      46%        127.008 x 95.040   128.736 x 97.200
ptf_merge   3,693.6      1,404.5      50%        50.976 x 204.240   52.704 x 206.400
=========== ============ ============ ========== ================== ==================

The floorplan stage measured 45.99% (bank) and 49.59% (merge) after taps and
the scan swap. The bank core is 24% larger than the first outline, at the
upper end of the growth that the plan allowed, because it has a third more
registers than planned. The merge column is 206.4 um tall against the plan's
184 um, so the top outline must follow from these dies.
