=============================
Layout of the frozen RTL
=============================

Run 15 is the first layout of the frozen RTL (commit 161217f) and the
first to go through the ECO stage. It was built from an empty build folder
on a fresh machine: synthesis and placement at commit 00babe0, the clock
tree at commit 6d7ba69 and global route onwards at commit 132c64b, each
stage at 10 to 14 threads. Run 14, the same RTL at commit 1b1d8ad, reached
global route and showed the three faults that the clock tree stage now
repairs, but its build folder was lost with its machine, so its figures
here come from the stage logs read during that run.

Synthesis and placement
=======================

Synthesis gives 141,085 cells and placement ends at -10.0 ps worst setup
(TNS -0.2 ns) and 53% utilization, as in run 14.

A first placement of run 15 took a synthesis that maps register arrays
word by word without read registers, keeps state encodings and starts
every flop at 0, which leaves 21 of 22,145 registers undecided in the
RTL-to-netlist proof instead of 74. It placed at -166.2 ps with TNS
-5.9 ns, on a 40-gate carry chain from ``derotate_q`` to ``out_layer0``
in a tone lane that ABC had mapped differently. That synthesis is not
taken, and the proof stays open.

Clock tree
==========

Run 14's tree had three faults, each repaired in the clock tree stage of
run 15:

* The hold repair at the APB clock's 300 ps uncertainty builds delay
  chains of about 330 ps at FF, which is about 760 ps at SS. Where such a
  chain also fed a synchronizer's first stage in the core clock, the
  crossing path failed its 941 ps bound (run 14: -103.0, -80.6 and
  -74.1 ps on ``u_apb_alive``, ``u_status_request`` and
  ``u_commit_request``). ``flow/scripts/crossing_unchain.tcl`` copies the
  gates between the last hold cell and the endpoint and feeds them from
  the head of the chain. On run 15's tree that turned the three paths into
  +110.9 ps and better. The clock tree stage judged the paths straight
  after its hold repair and changed only ``u_apb_alive``. The global route
  stage now judges them after a full timing update, and its setup repair
  had already met all three.
* The slew repair read slews that had not been updated, so each round
  split the same nets again: 191 buffers and 40 register clock pins above
  62 ps at SS in run 14. With a full timing update before each round, run
  15 adds 140 buffers and leaves 9 pins above 62 ps at SS.
* The port registers got one BUFx2 each per round, about 18 ps, and 950
  buffers left 297 of them still early. Run 15 puts one buffer chain per
  leaf net ahead of that net's early port registers, sized to the smallest
  lag among them: 329 early registers on 30 nets took 92 buffers, and none
  is early after one round.

A late register cannot be moved earlier without leaving its gate. Taking
its clock from ahead of its leaf buffer was tried on run 15's tree and put
some 70 ps more on the latest registers, because the new wire was long, so
late registers are only reported.

The clock check on the tree before any repair (``check_clock_ports.tcl``,
placement estimates, functional mode):

============================= ========== ========== ==========
figure                        SS         TT         FF
============================= ========== ========== ==========
clock mean, ps                437.2      321.2      257.1
port registers beyond 47 ps   8 of 481   5 of 481   5 of 481
worst port register, ps       119.3      91.9       78.1
clock-pin slew at registers   \-         61.6 ps    \-
============================= ========== ========== ==========

The five registers beyond the limit at every corner are
``u_tone_input.port_wait[0:4]``, whose gate's branch of the tree arrives
about 120 ps after the mean at SS.

================================ ========== ========== ==========
figure                           tree       repaired   global route
================================ ========== ========== ==========
worst setup, ps                  -324.0     -86.2      -122.8
setup TNS, ns                    -5.78      -3.10      -1.10
worst hold, ps                   -330.4     +8.3       +10.0
standard-cell area, um2          \-         39,900     39,941
================================ ========== ========== ==========

Global route has no overflow on any layer, with 1,390,834 um of wire. Its
worst setup path ends at the enable of clock gate ``_254062_``, launched
from ``u_tone_input.check_wait[2]``. The gate balancing moved that gate's
clock up the tree to 206.7 ps, while the tone input's registers arrive at
612.9 ps, so the enable path has 406 ps less than a period. The balancing
does not yet weigh a gate's enable path.

Detailed route and final stage
==============================

The detailed route ran at 14 threads for 1 h 56 min, peaked at 47.8 GB with
up to 8 GB in swap, and ended with no violation after five iterations
(43,773 after the first). The ECO stage was then left out to keep the
sign-off within the time available, so ``make signoff FINAL_DB=5_2_route.odb
SIGNOFF_ARGS=--record`` took the route to fill, the final views and GDS.
The final stage reads -97.3 ps of setup, +0.2 ps of hold and 20 slew misses
from its own extraction, the same figures that the ECO stage printed as its
starting point when it was started on this route later.

.. image:: evm_analyzer_route.png

Sign-off
========

The sign-off command took 60 minutes at ``-j 12`` and ended with
``SIGNOFF FAIL``, because the pending list still held rows for DRC, IR drop
and the record, which now pass. Those rows are gone, and every other failing
item has its row, so the same layout now reads as open. Besides them,
placement, macros, grid, routing, LVS, power, corners, parasitics, SDC,
constraints, exceptions, crossings, structure, equivalence from synthesis to
layout, size, gatesim, bench, coverage and mutants pass.

============ ========================================================================
check        run 15
============ ========================================================================
slack        setup -97.3 ps at SS in func on 44 of 46,161 endpoints (0.82 ns in
             all), at the enable of clock gate ``_254062_``; hold met everywhere
clocks       port registers 117.3 ps from the mean at SS on 7 of 479, 90.8 ps at
             TT and 77.7 ps at FF on 5 (limit 47.05); clock-pin slew met
electrical   20 pins over 320 ps at SS and 14 at FF, worst 342.6 ps at a hold
             buffer
ir           1.56% on VDD, 1.70% on VSS (limit 3%), met
drc          clean on 258 rules
rtl          99 of 22,136 registers' next states differ from the RTL
record       25 figures written to ``runs/signoff.csv``
============ ========================================================================

Worst slack by mode and corner, in ps:

====== ======= ======= ======= ======= ======= =======
mode   setup   setup   setup   hold    hold    hold
       SS      TT      FF      SS      TT      FF
====== ======= ======= ======= ======= ======= =======
func   -97.3   +144.2  +206.1  +7.9    +10.3   +0.2
shift  +2684   +3640   +4167   +7.9    +10.3   +0.2
====== ======= ======= ======= ======= ======= =======

The rst_n path to report_valid that failed run 13 now meets its two-period
bound. The bench checks that weight_ready and report_valid are low in the
first cycle of a core reset and throughout it, which covers that exception.

Outline and size
================

============================== ===================================
figure                          run 15
============================== ===================================
die                             384.48 x 192.24 um, 73,912 um2
core                            375.84 x 187.92 um, 70,628 um2
cells in the final netlist      158,380
logic cells, buffers aside      134,530 (synthesis 141,077)
standard-cell area              22,836 um2
utilization                     52.40% at the start, 57% routed
signal wire                     1,144,520 um
full-load power at TT           55.35 mW
============================== ===================================

Own checks
==========

============================== ========== ==============================================
check                          result     figure
============================== ========== ==============================================
check-reset-x and -bad         pass       no control output unknown after reset
check-scan and -bad            pass       all nine chains flush on the final netlist
check-cells-final and -bad     pass       98.9% of flops gated, 8.9% SLVT cells
check-floorplan and -bad       pass       52.40% at the start
check-power-ratios             fail       idle 39.1%, quarter 54.1% of full load
check-power-ratios-bad         pass
check-clock-ports              fail       7 of 481 port registers beyond 47 ps at SS
check-clock-ports-bad          pass
============================== ========== ==============================================

The scan flush failed first on run 15 because it could not run: the
netlist holds ICGx2 and ICGx5 cells from the slew repair and the SRAM
gates, and no simulation model existed for them. ``tb/cells/`` now has
models for ICGx2 to ICGx5, and ``check-scan`` and ``check-scan-bad`` were
run again on the same netlist and pass.

Standard-cell power at TT is 14.71 mW at full load, 7.96 mW at quarter load
and 5.76 mW idle. The clock network accounts for 6.78, 5.38 and 4.90 mW of
these, so most of the idle power is in the tree above the clock gates.

ECO try
=======

After the sign-off, ``make eco`` (14 threads) was started on the same
route. Its repairs, judged on the route's SPEF, buffered the 13 nets with
slew misses, resized 77 cells and added 7 hold buffers, which left one
setup miss in the resizer's view, -72.6 ps at the enable of ``_254062_``.
The incremental route then began with a full pass over the die that took
25 minutes and left 12,016 violations, against 43,773 after the first
route's first pass, at 47 GB. It was stopped there, because its remaining
passes would not have finished in the time available, so the ECO has no
routed result yet.

A second ECO try on the same route (commit 8d81ffb, 6 threads, a scratch
build folder) took only the nets of the 96 changed cells and of the 107
cells that abut them in their rows, 432 nets in all, off the routing. The
router's first pass still covered the whole die: it took 59 minutes at
45 GB and left 4,705 violations, against 12,016 with every cell within
3 um. Its second pass was a full-die pass as well (4,171 violations at
30% after 17 minutes) and was stopped there to free the memory for the
next run's detailed route. In this router an ECO's route therefore costs
about as much as the first route's passes, whatever the number of nets.

Tries on run 15's tree
======================

Each ran in a scratch build folder from run 15's files, at 2 to 6 threads.

Enable slack in the gate balancing. The clock tree stage from run 15's
placement, with each gate's move limited to its enable slack less 40 ps
(commit 8d81ffb), left seven gates in place (``_254062_`` among them, at
-9.2 ps of enable slack before any move) and moved three large ones only
part of the way: the two lane gates and ``_253766_``, the lane
scheduler's. Those registers then came up to 420 ps after the rest at SS
(``u_lane_scheduler.symbol_phase_gain[15]`` at 816 ps, against about 400).
The stage ended at -78.6 ps of setup and -187.9 ps of hold after 5,799
hold buffers, against -86.2 and +8.3 ps with 4,890 in run 15, so the limit
was taken out again (commit 7487141). The enable slack that the balancing
sees comes before setup repair, which in run 15 recovered every other
enable that the moves had made negative, so it does not tell which gate
will fail.

Undoing one gate's move. On run 15's tree, ``_254062_``'s clock pin was put
back on its own leaf net. Its enable then met at +13.7 ps, but the
registers behind it came 134 ps later, and the enable of ``_253742_`` fell
to -169.8 ps, ``u_tone_input.accept_age[5]`` to -140.5 ps and hold into
``u_tone_input.held_data[20]`` to -124.4 ps, all at placement estimates.
The tone input's gates take their enables from registers behind one
another, so they have to stay at one latency; what is too long is the
enable logic of ``_254062_``, about 600 ps from ``check_wait`` at SS.

What was not run
================

The ECO stage was not part of the signed-off run, and the hand-off views
were not written from this layout. The whole flow was not run as one
``make signoff`` from a clean checkout: it ran in three make calls, with the
clock tree and global route scripts changed between them as the commits
above record.
