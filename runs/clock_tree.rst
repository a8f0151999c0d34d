=====================================
Clock tree and global route of run 5
=====================================

Runs 6 to 10 built the clock tree on run 5's placed database and took the
chosen tree through global route. All slack here is from placement or global
route estimates, with the flow's timing view (both scan controls free), at
the slow corner for setup and the fast corner for hold.

Gated branches
==============

The tree builder gives every clock-gate output a tree of its own below the
gate's leaf. The lanes' registers sit behind two gates, the lane gate and
then a register-enable gate, and came out 250 ps after the ungated
registers. Run 6 used the builder's settings alone and runs 7a to 7c tried
its options on the same database:

====== ================================================= ================ ===============
run    builder options                                   register latency setup skew
====== ================================================= ================ ===============
6      clusters of 20 within 40 um                        311 to 858 ps    547 ps
7a     as 6, ``-balance_levels``                          \-               504 ps
7b     as 7a, ``-no_insertion_delay``                     \-               428 ps
7c     as 6, ``-no_insertion_delay``                      \-               428 ps
====== ================================================= ================ ===============

None of the options balances the gated branches, so the stage now moves a
late gate's clock pin up the tree (``flow/scripts/clock_balance.tcl``). A
gate whose registers arrive more than 90 ps after the ungated ones takes its
clock from an earlier net of the same tree through a BUFx12f placed beside
that net's driver. Taking the clock straight from the earlier net, without
the buffer, loaded the trunk so much that the ungated registers moved 134 ps
later. With the buffer, 35 gates moved and most registers lie between 350
and 500 ps (counted over all registers in 50 ps bins):

=========== ====== ====== ====== ====== ====== ====== ======
latency ps  250    300    350    400    450    500    else
registers   22     220    4,488  10,014 6,863  66     0
=========== ====== ====== ====== ====== ====== ====== ======

Scan order
==========

Chains stitched by location at placement put neighbours on different
gated branches, and 5,533 scan inputs missed hold by up to 110 ps at the
fast corner. ``flow/scripts/scan_reorder.tcl`` stitches each chain again
after the tree, one leaf cluster at a time in a U over the chain's strip,
with the same flops and ports. That left 994 scan inputs short, 330 of them
on the APB chain, whose 300 ps hold uncertainty every flop there must meet.

Run 8, the chosen tree
======================

Run 8 is ``make cts`` at commit b4ec53f (8 threads). It was rebuilt at
commit c6b8aee, whose scripts differ only in the form of the chain report,
and the database came out byte for byte the same.

============================== ===================================
figure                         run 8
============================== ===================================
clock gates moved up           35
setup after repair             -7.3 ps against a 10 ps margin
hold after repair              -176 ps on 183 endpoints
hold cells added               10,926 (HB4xp67)
instances                      163,847, of which 5,613 taps
cells and macros               39,826 um2 (56%)
============================== ===================================

The hold that remains is on APB scan inputs and on output ports whose
registers clock early. The project's clock check
(``scripts/check_clock_ports.tcl``) on this database, with placement
estimates, found the core clock's port registers between 357 and 484 ps
against a mean of 429 ps at the slow corner, 25 of 491 of them more than
47 ps from the mean (``u_reset_core.stage2`` at 71.8 ps). Clock-pin slew at
the typical corner reached 95 ps at flops, 240 ps at an SRAM's clock gate
and 325 ps at an SRAM's clock pin, against a limit of 60 ps.

Run 9, global route
===================

Run 9 is ``make grt`` on run 8 (8 threads, 30 minutes). Global route has
no overflow on any layer:

====== ========== ======
layer  usage      overflow
====== ========== ======
M2     39.98%     0
M3     35.88%     0
M4     26.87%     0
M5     8.55%      0
M6     13.31%     0
M7     1.50%      0
total  22.15%     0
====== ========== ======

On global-route parasitics the worst setup slack was -154.0 ps and hold
-162.6 ps before repair. After electrical, setup and hold repair it is
-3.0 ps for setup and +3.1 ps for hold, with 39,936 um2 of cells and macros (57%). Max slew
still fails on the SRAMs' clock gates (ICGx1 driving up to 80 um of wire
to the macro, 561 ps against 320 ps) and on a few nets of 455 ps. The ECO
stage gives those gates four times the drive and a buffer beside the
macro's clock pin.

Run 10, rejected
================

Run 10 moved each SRAM's clock gate beside its macro at ICGx4 before the
tree and limited the balancing buffers to 60 um of wire each, adding a
buffer for each further 60 um. SRAM clock-pin slew fell from 325 to 169 ps
at the typical corner, but the balancing moved 67 gates, port registers
spread from 260 to 467 ps, setup stopped at -80.5 ps after repair and 9,460
endpoints needed hold. Its scripts were not kept. Routing went ahead on
run 8, and the clock-pin slew and port-register spread remain open.
