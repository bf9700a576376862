.. ==========================================================================
.. ptf_top_ir.rst  Top supply straps for static drop, run ir-1
.. ==========================================================================

=====================================
Top static drop and M7 straps, ir-1
=====================================

1 Cause
=======

The whole top run of final-1 read a static drop of 2.22% on VDD and 2.23%
on VSS against the specification's 2%, worst at ``u_bank_nw`` and
``u_bank_sw``. The standard cells of the top dropped under 0.3%. The
analysis feeds the grid over all M7 supply pins and draws each partition's
power (53.1 mW a bank) at one point near its centre, so the drop at a bank
follows the distance from its centre to the nearest M7 strap of the same
net. The table gives the voltage at each bank in that run.

============== ============ =================================
Bank           Voltage      Centre to the nearest VDD strap
============== ============ =================================
``u_bank_nw``  0.684452 V   5.4 um
``u_bank_sw``  0.684452 V   5.4 um
``u_bank_ne``  0.695256 V   0.4 um
``u_bank_se``  0.695256 V   0.4 um
============== ============ =================================

2 Trial
=======

The top grid was rebuilt from the floorplan of final-1 with four sets of
M7 straps, and the drop was read by OpenROAD's ``analyze_power_grid`` with
the same layer resistances, supply pins and partition powers as the
sign-off analysis, without the top's standard cells. The first row repeats
the whole run's figure, so the trial stands for it.

============ ========== ================ ================
Width        Pitch      Worst drop       M7 share
============ ========== ================ ================
0.544 um     10.8 um    2.22%            10.1%
0.544 um     8.1 um     1.33%            13.4%
0.544 um     5.4 um     1.14%            20.1%
0.288 um     5.4 um     1.14%            10.7%
============ ========== ================ ================

The strap width does not matter at this pitch, because the drop lies in
the partition's M6 supply pin between the feed point and the strap above.

3 Change
========

Commit 45ba705 sets the top's M7 straps to 0.288 um every 5.4 um, which
halves the drop at the banks and leaves about as many M7 tracks over the
partitions as before. The whole run of the rebuilt top in final-2
(final_build_2.rst) read 1.146% on VDD and 1.147% on VSS, at ``u_bank_nw``
and ``u_bank_ne``.
