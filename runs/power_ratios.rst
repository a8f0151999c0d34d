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
