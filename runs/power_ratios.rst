===========================
Idle and quarter-load power
===========================

The specification asks for idle standard-cell power (clocks running, nothing
allocated) of at most 15% of full load, and quarter load (16 of 64 RBs) of
at most 40%. ``make check-power-ratios`` (``scripts/power_ratios.py``) runs
the bench's ``test=power`` case on a gate netlist in Verilator, dumps SAIF
activity over each of the bench's three two-symbol windows, and reports
power at the typical corner in OpenROAD. Standard-cell power is the total
less the macros' row, and includes the clock gates, the clock tree and
leakage. Every pin of the netlist was annotated in each window.

Placed netlist
==============

On run 5's placed netlist (``3_place.v``) with placement parasitics, before
any clock tree:

======== ============ ========= =========
window   std cells    macros    total
======== ============ ========= =========
full     10.510 mW    1.609 mW  12.118 mW
quarter  4.811 mW     1.176 mW  5.987 mW
idle     2.973 mW     1.031 mW  4.004 mW
======== ============ ========= =========

Idle is 28.3% and quarter load 45.8% of full load, so both targets are
missed. With the macros counted, the ratios are 33.0% and 49.4%. A netlist
written from the first clock tree (run 6) raised them to 42.6% and 56.6%,
because the tree adds about 3.7 mW in every window.

Cause
=====

In the idle window 1,723 flip-flops run on the free-running clock and draw
about 2.35 of the 2.97 mW. Most are control state that loads every cycle:

==================== ============================
unit                 free-running flip-flops
==================== ============================
grid buffer          798 (valid bits of the words)
APB registers, core  261
measurement          241
phase tracker        117
lane scheduler       111
tone input           96
==================== ============================

The 530 clock gates whose own clock is never gated add 0.22 mW. Quarter
load comes out at about idle plus a quarter of the difference to full load,
so it can meet 40% only once idle falls to about 20%. The cure is in the RTL:
enables on the grid buffer's valid bits and the other free-running state,
and a gate above the register-enable gates of each unit, so that the idle
tree below it stops. It needs a new synthesis and layout.

Limits of the figures
=====================

The simulation has no delays and counts no glitches, which makes full-load
power somewhat low and the ratios slightly pessimistic. The fakeram models
drive their read data to unknown values while not enabled, which Verilator
turns into fixed values, so the read data toggles more than a macro's
would. In the idle window tones still arrive but are not allocated, so the
tone input is active.

Register enables
================

Most of the free-running flip-flops took a synchronous reset or clear
ahead of their enable. Yosys maps that to a flop whose reset acts without
the enable, and its ``clockgate`` pass gates only flops whose enable covers
every change, so these stayed on the free-running clock. We moved each
reset and constant load inside its register's enable, let the measurement
pipeline hold while empty and the counters and timers hold once
saturated, and wrote the valid bits of the grid buffer and the estimate
buffer as logic loaded in groups of 16 words or points. A per-bit enable
gives every bit a clock gate of its own, and the estimate buffer had 392
such gates on the free-running clock, about 0.4 uW each when idle. No
port changed and every output stays cycle-identical. A Yosys equivalence
check of each changed unit against the RTL before it proved every
register equal.

The function sign-off (``signoff run signoff/evm_analyzer.toml --only
lock,design,bench,coverage,mutants``) passes on commit f0811d5 below with
12 of 12 runs, a lane latency of 63 cycles for every tone, 98.8% of lines
and 98.3% of branches covered, and 29 of 30 mutants and 18 of 20 control
mutants caught, one control mutant fewer than before. The new survivor
holds the symbol timer's enable at 1. It shows only if a symbol stays open
7,768 cycles past its limit without one quiet cycle in the check stage,
which takes a tone there nearly every cycle, far outside the input
contract. ``make check-reset-x`` and ``make check-reset-x-bad`` pass, the
first on the RTL and on the placed netlist below.

Floorplan netlists
------------------

Each column is one RTL, taken through ``make synth`` and ``make
floorplan`` in a build of its own. A netlist written by OpenROAD's
``write_verilog`` from the scan-swapped database ``2_5_scan.odb`` went into
``make check-power-ratios`` with ``POWER_NETLIST`` set to it and
``POWER_ODB`` to that database. The standard cells are not placed at this
stage, so the estimated wires add almost nothing and full load comes out
lower than on the placed netlist (9.075 against 10.510 mW before the
change). The flop and gate counts are from ``1_synth.v``, the cells from
``1_synth_stat.txt`` and the gated share from ``make check-cells`` on
``2_5_scan.odb``.

=========================== ============ ============ ============
figure                      ab891ba      fbb05f0      f0811d5
=========================== ============ ============ ============
full, standard cells        9.075 mW     7.216 mW     7.075 mW
quarter, standard cells     4.470 mW     2.529 mW     2.383 mW
idle, standard cells        2.995 mW     1.008 mW     0.860 mW
idle / full                 33.0%        14.0%        12.2%
quarter / full              49.3%        35.0%        33.7%
flops on the free clock     1,712        206          206
clock gates                 738          830          470
flops behind clock gates    90.9%        99.0%        99.0%
cells                       142,108      140,925      140,787
SLVT cells                  7.8%         8.9%         8.5%
=========================== ============ ============ ============

Commit ab891ba is the RTL before the change, fbb05f0 has the enables in the
grid buffer, measurement, APB registers, phase tracker, lane scheduler,
tone input, estimator and output stage, and f0811d5 adds the grouped valid
bits of the estimate buffer. The gated share counts 21,775 of 21,997 flops
after and 19,989 before. On pclk, 16 flops stay free-running, down from
296. The last run reports::

    idle power: 0.860 mW standard cells, 1.031 mW macros, 1.891 mW total (report 47 s)
    idle standard cells by group: 0.412 mW sequential, 0.335 mW combinational, 0.113 mW clock
    idle / full: 12.2% standard cells (limit 15%), 21.8% with macros
    quarter / full: 33.7% standard cells (limit 40%), 41.0% with macros
    PASS power ratios

Full-load power falls too, by 2.0 mW, because the flops that loaded every
cycle did so in every window. The new synthesis maps a few more cells to
SLVT, and SLVT cells leak about as much in total as all LVT cells
together.

What is left
------------

A per-instance report of the last run's idle window (``report_power
-instances`` on the same database and activity) splits the 0.860 mW into
0.371 mW leakage, 0.284 mW in the 222 flops still on the free-running
clock, 0.111 mW in the clock gates on that clock and 0.068 mW in gated
flops, nearly all of them in the tone input, which still takes the
unallocated tones. The lane scheduler holds 71 of the free-running flops
(0.101 mW), among them the frame counter, which must run.

Placed netlist
--------------

We also ran ``make place`` on commit f0811d5 and ``make check-power-ratios``
on its ``3_place.v`` with placement parasitics, the same kind of run as
run 5 above, which stands for the old RTL here.

=========================== ============ ============
figure                      run 5        f0811d5
=========================== ============ ============
full, standard cells        10.510 mW    8.428 mW
quarter, standard cells     4.811 mW     2.696 mW
idle, standard cells        2.973 mW     0.825 mW
idle / full                 28.3%        9.8%
quarter / full              45.8%        32.0%
=========================== ============ ============

Placement timing came out worse than in run 5, with a worst setup slack
of -93.9 ps against -43.1 ps and 121 failing endpoints against 99
(``scripts/placed_endpoints.tcl``). The
worst paths are in lane 0's derotation and the estimate buffer's write
data, whose RTL did not change, so we take it for a different mapping and
placement of the same logic. It has not been repaired.

Not run
-------

The clock tree and the later stages were not run on the new RTL. The
clock tree added about 3.7 mW in every window on the old netlist, so the
ratios must be measured again once it is built. The old RTL was not
placed again for this comparison.
