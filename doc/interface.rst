.. ==========================================================================
.. interface.rst  Llanrwst-PTF ports, registers and link format
.. ==========================================================================

===========================
Llanrwst-PTF interface
===========================

1 Top-level ports
=================

All core ports are timed against the rising edge of ``clk``. The ring ports
are timed against ``ring_clk``. A hit lane transfers a hit in every cycle in
which its ``valid`` and ``ready`` are both high at the rising edge. The table
lists every port of ``ptf_top``.

================== ===== ====== ================================================
Port               Dir   Width  Function
================== ===== ====== ================================================
clk                in    1      Core clock, 1.125 GHz (888.9 ps)
rst_n              in    1      Core reset, asynchronous, active low
ring_clk           in    1      Register ring clock, 50 MHz
ring_rst_n         in    1      Ring reset, asynchronous, active low
hit_nw_valid       in    4      Lane valid, quadrant NW, one bit a lane
hit_nw_data        in    96     Lane hit words, lane i in bits 24i+23:24i
hit_nw_ready       out   4      Lane ready, quadrant NW
hit_ne_valid       in    4      As NW, quadrant NE
hit_ne_data        in    96     As NW, quadrant NE
hit_ne_ready       out   4      As NW, quadrant NE
hit_sw_valid       in    4      As NW, quadrant SW
hit_sw_data        in    96     As NW, quadrant SW
hit_sw_ready       out   4      As NW, quadrant SW
hit_se_valid       in    4      As NW, quadrant SE
hit_se_data        in    96     As NW, quadrant SE
hit_se_ready       out   4      As NW, quadrant SE
time_load          in    1      Load the time base counter
time_value         in    32     Value loaded into the time base counter
evt_valid          out   1      Event link word valid
evt_ready          in    1      Event link word accepted
evt_data           out   64     Event link word
ring_in_valid      in    1      Ring frame valid (``ring_clk``)
ring_in_data       in    8      Ring frame (``ring_clk``)
ring_out_valid     out   1      Ring frame valid (``ring_clk``)
ring_out_data      out   8      Ring frame (``ring_clk``)
test_mode          in    1      Test mode, bypasses the reset synchronizers
scan_en            in    1      Scan shift enable
scan_in            in    12     Scan chain inputs
scan_out           out   12     Scan chain outputs
================== ===== ====== ================================================

A hit word holds the cell address in bits 23:16 (row in bits 23:20, column in
bits 19:16) and the fine timestamp in bits 15:0. The address is given in the
quadrant's logical frame, in which row 0 and column 0 lie on the sensor's outer
edges. The fine timestamp counts 1/64 of a ``clk`` cycle (13.9 ps, or 13.0 ps
in the 1.2 GHz grade) and wraps every 1,024 cycles.

Scan chains are numbered as follows: 0 and 1 ``u_bank_nw``, 2 and 3
``u_bank_ne``, 4 and 5 ``u_bank_sw``, 6 and 7 ``u_bank_se``, 8 and 9
``u_merge``, 10 the top's ``clk`` registers and 11 the top's ``ring_clk``
registers.

2 Partition ports
=================

2.1 ptf_bank
------------

The bank works in its logical frame. Its east and south neighbors are the
banks that face its column 15 and its row 15. ``W`` stands for ``COUNT_W``.

================== ===== ======== ==============================================
Port               Dir   Width    Function
================== ===== ======== ==============================================
clk                in    1        Core clock
rst_n              in    1        Core reset, synchronous, active low
hit_valid          in    4        Lane valid
hit_data           in    96       Lane hit words
hit_ready          out   4        Lane ready
edge_east_out      out   16*W     Counts of column 15, row r in bits W*r+W-1:W*r
edge_south_out     out   16*W     Counts of row 15, column k in bits W*k+W-1:W*k
edge_corner_out    out   W        Count of cell (15, 15)
edge_east_in       in    16*W     East neighbor's ``edge_east_out``
edge_south_in      in    16*W     South neighbor's ``edge_south_out``
edge_corner_in     in    W        Diagonal neighbor's ``edge_corner_out``
surv_valid         out   2        Survivor valid, lane 0 is the earlier
surv_addr          out   16       Survivor address, lane j in bits 8j+7:8j
surv_ts            out   32       Survivor timestamp, lane j in bits 16j+15:16j
cfg_enable         in    1        Bank enable
cfg_thr_offset     in    6        Threshold offset
cfg_thr_gain       in    8        Threshold gain
cfg_mask_limit     in    8        Persistence limit, 0 turns masking off
sts_threshold      out   6        Threshold now in use
sts_mask           out   16       Group mask now in use, group g in bit g
test_mode          in    1        Test mode
scan_en            in    1        Scan shift enable
scan_in            in    2        Scan chain inputs
scan_out           out   2        Scan chain outputs
================== ===== ======== ==============================================

The top joins the banks as in the next table, so that cell (r, 15) of a bank
faces cell (r, 15) of its east neighbor and cell (15, c) faces cell (15, c) of
its south neighbor.

========== ============= ============== ================
Bank       East neighbor South neighbor Corner neighbor
========== ============= ============== ================
u_bank_nw  u_bank_ne     u_bank_sw      u_bank_se
u_bank_ne  u_bank_nw     u_bank_se      u_bank_sw
u_bank_sw  u_bank_se     u_bank_nw      u_bank_ne
u_bank_se  u_bank_sw     u_bank_ne      u_bank_nw
========== ============= ============== ================

2.2 ptf_merge
-------------

Merge lane ``2b + j`` carries survivor lane ``j`` of bank ``b``, with the banks
numbered 0 (NW), 1 (NE), 2 (SW) and 3 (SE).

================== ===== ====== ================================================
Port               Dir   Width  Function
================== ===== ====== ================================================
clk                in    1      Core clock
rst_n              in    1      Core reset, synchronous, active low
surv_valid         in    8      Survivor valid
surv_addr          in    64     Survivor address, lane i in bits 8i+7:8i
surv_ts            in    128    Survivor timestamp, lane i in bits 16i+15:16i
time_count         in    32     Time base count
cfg_trig_n         in    4      Photons that open an event
cfg_window         in    15     Trigger window, in timestamp units
cfg_close          in    8      Batches an open event collects after its open
cfg_spare          in    1      CTRL.SPARE, hold-off enable from eco1
sts_sent           out   16     Events stored, wrapping count
sts_dropped        out   16     Events dropped, wrapping count
sts_spare          out   1      Batch in hold-off from eco1, tied low before
evt_valid          out   1      Event link word valid
evt_ready          in    1      Event link word accepted
evt_data           out   64     Event link word
test_mode          in    1      Test mode
scan_en            in    1      Scan shift enable
scan_in            in    2      Scan chain inputs
scan_out           out   2      Scan chain outputs
================== ===== ====== ================================================

3 Ring registers
================

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Writes to
status registers and to unused addresses are ignored, and reads of unused
addresses return 0.

======= ============== ======= ======= ============================================
Address Name           Bits    Reset   Function
======= ============== ======= ======= ============================================
0x00    CTRL           3:0     0xF     Bank enable, bit 0 NW, 1 NE, 2 SW, 3 SE
0x00    CTRL           8       0       SPARE, hold-off after an open, eco1 on
0x01    THRESHOLD      5:0     2       OFFSET
0x01    THRESHOLD      15:8    32      GAIN
0x02    MASK           7:0     72      LIMIT in cycles, 0 turns masking off
0x03    TRIGGER        3:0     2       N, photons that open an event
0x03    TRIGGER        15:8    16      CLOSE, batches collected after the open
0x04    WINDOW         14:0    640     Trigger window in timestamp units
0x10    EVENTS_SENT    15:0    0       Events stored for the link, wrapping
0x11    EVENTS_DROPPED 15:0    0       Events dropped whole, wrapping
0x12    THR_NORTH      5:0     0       Threshold in use, NW
0x12    THR_NORTH      13:8    0       Threshold in use, NE
0x13    THR_SOUTH      5:0     0       Threshold in use, SW
0x13    THR_SOUTH      13:8    0       Threshold in use, SE
0x14    MASK_NW        15:0    0       Group mask in use, NW
0x15    MASK_NE        15:0    0       Group mask in use, NE
0x16    MASK_SW        15:0    0       Group mask in use, SW
0x17    MASK_SE        15:0    0       Group mask in use, SE
0x18    TRIG_STATUS    0       0       HOLDOFF, batch in a hold-off, eco1 on
======= ============== ======= ======= ============================================

N of 0 acts as 1, and N above 8 acts as 8. CLOSE of 0 acts as 1.
EVENTS_SENT and EVENTS_DROPPED count an event within two cycles of its open.
They restart from 0 at a core reset. The status registers 0x10 to 0x18 read
the last snapshot taken from the core, so a read can be up to 1 us old.

CTRL.SPARE drives ``u_merge.cfg_spare``. In the base revision it has no
effect, and 0x18 is an unused address. From eco1 on, no event opens within 32
batches of an open after which SPARE has read set in every batch
(specification, section 10.1), and the trigger reads SPARE in count cycle
``c + 78`` for batch ``c``. TRIG_STATUS is then a status register. HOLDOFF
is ``u_merge.sts_spare`` as the last snapshot found it, and bits 15:1 read 0.
``u_merge.sts_spare`` is high in count cycle ``c + 79`` exactly when batch
``c`` is in a hold-off, and low while the merge is in reset.

From eco3 on, each bank limits its threshold to 27, the largest neighborhood
sum (specification, section 10.4). THR_NORTH and THR_SOUTH then read at most
27 in each field, and bit 5 of each field reads 0, as does bit 5 of each
bank's ``sts_threshold``. An OFFSET above 27 reads back as written in
THRESHOLD, and the threshold in use is 27, so a high OFFSET no longer
silences a bank: a cell whose nine window counts are all 3 passes. With
LIMIT 0 or 255 no group is masked, and a hot group that holds the
threshold at 27 passes its cells that reach 27 in every cycle. OFFSET 0
still masks every group (specification, section 10.4.3). No port, register
address or reset value changes.

4 Ring frames
=============

A ring transaction is three frames on three consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. The frame after frame 2 is frame 0 of the next
transaction. A cycle with ``ring_in_valid`` low returns the frame counter to
the first frame.

===== ========================================================================
Frame Content
===== ========================================================================
0     Bit 7 is 1 for a write and 0 for a read. Bits 6:0 are the address
1     Data bits 15:8
2     Data bits 7:0
===== ========================================================================

Every frame leaves on ``ring_out_valid`` and ``ring_out_data`` one
``ring_clk`` cycle after it arrived. A write leaves unchanged and takes effect
in the ring register when frame 2 arrives. A read leaves with frames 1 and 2
replaced by the register's value at the time frame 0 arrived.

5 Event link
============

An event leaves as one header word followed by ``ceil(COUNT / 2)`` photon words,
with no word of another event between them. ``evt_valid`` may fall between the
words of an event. A word is held with ``evt_valid`` high and ``evt_data``
stable until ``evt_ready`` is high at a rising edge.

The header word has the fields below.

======= ========= ===========================================================
Bits    Field     Content
======= ========= ===========================================================
63:56   MARKER    0xA5
55:48   DROPPED   Events dropped since the previous stored event, saturating
                  at 255
47      Reserved  0
46:40   COUNT     Photons in the event, 1 to 64
39:32   Reserved  0
31:0    TIME      Time base count of the cycle in which the event opened
======= ========= ===========================================================

A photon word holds photon ``2k`` in bits 31:0 and photon ``2k + 1`` in bits
63:32. The upper half of the last word of an event with an odd count is 0. A
photon field has the layout below.

======= ========= ===========================================================
Bits    Field     Content
======= ========= ===========================================================
31:26   Reserved  0
25:24   BANK      0 NW, 1 NE, 2 SW, 3 SE
23:16   ADDRESS   Cell address in the bank's logical frame
15:0    TIME      Fine timestamp
======= ========= ===========================================================
