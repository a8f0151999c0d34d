============================
Layout from a clean checkout
============================

Run 16 builds the frozen RTL (commit 161217f) from a fresh clone of the
repository into an empty build folder, with ``make signoff THREADS=12
SIGNOFF_ARGS=--record``. The clone was taken at commit 7487141. The first
make call went from synthesis through the detailed route and stopped in the
ECO stage. The ECO stage was then rewritten, and four more make calls were
run in the same clone and build folder (commits 36f26fa, a636138, 7b5f0f1
and fb36562). Each one redid only the ECO stage, since the stamps showed
that nothing before it had changed. The last call (commit fb36562) ran the
ECO, the final stage, GDS, the sign-off command and the project's own
checks. The goal of one ``make signoff`` from a clean checkout is not met:
it took five calls.

Stages of the first call
========================

========================== ========== ============================================
stage                      ended      figures
========================== ========== ============================================
synthesis to scan swap     05:40      141,085 cells in synthesis
placement                  06:07      -10.0 ps worst setup, 53% utilization
clock tree                 06:22      tree -324.0 / -330.4 ps, after repair
                                      -86.2 / +8.3 ps (setup / hold)
global route               06:41      no overflow, 1,390,834 um; -122.8 / -3.0 ps
detailed route             08:26      0 violations after five passes, 1 h 41 min
ECO, rerouting             09:39      stopped with DRT-1231 in the third pass
========================== ========== ============================================

The call began at 05:36. Synthesis, placement and the clock tree gave the
same figures as run 15 (``frozen_rtl_layout.rst``), as their inputs had not
changed. Global route differs from run 15 in one step only: a second
electrical repair after hold repair, with a tenth of each limit kept
(commit 8d81ffb). It buffered 13 nets with 20 cells, and then hold came
out at -3.0 ps where run 15 had +10.0 ps. One slew miss remained at
global route, at the input of one of those buffers (346.5 ps).

The detailed route took 1 h 41 min at 12 threads and peaked at 47.8 GB,
with 43,972 violations after its first pass and none after the fifth.
The route then reads -90.7 ps of setup, -1.5 ps of hold and 22 slew misses
from its own extraction.

ECO stage
=========

The rerouting ECO of commit 7487141 resized 81 cells, cloned 2, swapped
pins on 29, added 7 slew buffers and 5 hold buffers, and took the wiring
of the 91 changed cells and of their row neighbours off the route, 401
nets in all. In the resizer's view only one endpoint still failed, at
-66.1 ps on the enable of ``_254062_``. The incremental route's first pass
still covered the whole die: it took 29 minutes and left 4,149
violations. The second pass took 31 minutes and left 2,722. Three minutes
into the third pass, the router stopped with DRT-1231 on the scan pins of
three flops that had not changed (``u_grid_buffer.owner[11]``/SI, a tone
lane's ``product[0][11]``/SI and ``est_b1[102]``/SE). The stage caught the
error, but its retry looked for the pin's name in the error text, and the
text held only the code, so it stopped.

The ECO stage now swaps cells for their twins of the other threshold
voltage. Those twins have the same outline and pins, so every wire stays
as routed and no routing runs. Three tries on this route failed, and
each failure is handled in the stage now:

* A master swap calls the global router's change hooks, which crashed
  with signal 11 in ``addDirtyNet`` because the router had no state. The
  stage now starts an incremental global route first and never ends it.
* The resizer's own VT-swap move (``repair_timing -sequence vt_swap``)
  made 64 swaps, and then the view read -580.6 ps and the route had
  unrouted nets. The stage now makes its own swaps on the failing paths.
* Swapping while the failing hold paths were still being read crashed
  the path expansion (signal 6). Each round now reads its paths to the
  end before it swaps.

The last try swapped 62 cells on setup paths to SLVT (where hold keeps
20 ps) and 2 slew-miss drivers to SLVT. It swapped no cell on hold paths,
because those cells are LVT already. Re-extracted after the ECO, the
layout reads -88.3 ps of setup, -1.5 ps of hold and 20 slew misses, against
-90.7 ps, -1.5 ps and 22 before it. Within the stage, the timing view read
-958.8 ps after the first round of swaps, because a swap drops the
parasitics of the nets on the swapped cell, so the later rounds were
judged on a wrong view. After the sign-off the stage was changed to read
the route's SPEF again after each round, and run on the same route in a
scratch build folder: it made the same 64 swaps, and its own view then read
-88.3 ps, -1.5 ps and 20 slew misses, as the extraction does. That
version of the stage was not part of the signed-off run. The remaining slew misses are on 20 B inputs of one
net, at up to 345.7 ps, and only a buffer, and so a reroute, can mend them.

.. image:: evm_analyzer_route.png

Sign-off
========

The sign-off command ran on the final layout at ``-j 12`` (10:22 to
11:09) and ended with ``SIGNOFF OPEN``: 23 checks passed, and rtl, slack,
clocks and electrical are open, each with its row in ``signoff/pending``.
The lock check did not apply in the clone's folder, where the command found
no lock to compare with; CI compares it. The record check wrote 25 figures
to ``runs/signoff.csv`` (``--record``).

============ ========================================================================
check        run 16
============ ========================================================================
slack        setup -88.3 ps at SS in func on 2 of 46,161 endpoints (0.097 ns in
             all), at the enable of clock gate ``_254062_``; hold -1.5 ps at FF
             in func and shift on 1 endpoint, ``u_grid_buffer.read_half`` to the
             scan input of ``u_grid_buffer.gen_bank[0].u_sram.rdata[85]``
clocks       port registers 114.2 ps from the mean at SS on 7 of 479, 87.1 ps at
             TT and 73.6 ps at FF on 5 (limit 47.05); clock-pin slew 56.4 ps at
             TT, met
electrical   slew over 320 ps on 18 pins at SS, 17 at TT and 20 at FF, worst
             345.6 ps at FF and 334.4 ps at SS, all on the B inputs of one net
ir           1.56% on VDD, 1.70% on VSS (limit 3%), met
drc          clean on 258 rules
rtl          99 of 22,136 registers' next states differ from the RTL
============ ========================================================================

Worst slack by mode and corner, in ps:

====== ======= ======= ======= ======= ======= =======
mode   setup   setup   setup   hold    hold    hold
       SS      TT      FF      SS      TT      FF
====== ======= ======= ======= ======= ======= =======
func   -88.3   +139.2  +206.9  +9.1    +10.9   -1.5
shift  +2695   +3645   +4171   +9.1    +10.9   -1.5
====== ======= ======= ======= ======= ======= =======

============================== ===================================
figure                          run 16
============================== ===================================
die                             384.48 x 192.24 um, 73,912 um2
core                            375.84 x 187.92 um, 70,628 um2
cells in the final netlist      158,400
logic cells, buffers aside      134,530 (synthesis 141,077)
standard-cell area              22,841 um2
utilization                     52.40% at the start, 57% routed
signal wire                     1,144,520 um
full-load power at TT           55.35 mW
============================== ===================================

Own checks, run by the same make call beside the sign-off command:

============================== ========== ==============================================
check                          result     figure
============================== ========== ==============================================
check-reset-x and -bad         pass       no control output unknown after reset
check-scan and -bad            pass       all nine chains flush on the final netlist
check-cells-final and -bad     pass       98.9% of flops gated, 9.0% SLVT cells
check-floorplan and -bad       pass       52.40% at the start
check-power-ratios             fail       idle 39.1%, quarter 54.1% of full load
check-power-ratios-bad         pass
check-clock-ports              fail       7 of 481 port registers beyond 47 ps at SS
check-clock-ports-bad          pass
============================== ========== ==============================================

Against run 15, the ECO took setup from 44 failing endpoints to 2 and
from -97.3 to -88.3 ps. The second electrical repair at global route
cost the hold margin: hold at FF is now -1.5 ps on one scan input, where
run 15 had +0.2 ps. The slew misses moved from a hold buffer's output to
the loads of the net that it drives: the driver was swapped to SLVT, and
the wire alone still takes the slew over the limit. Idle power is unchanged
(the clock network draws 4.90 of the 5.75 mW idle), and so is the
port-register spread.

Tries on run 15's files during this run
=======================================

These are in ``frozen_rtl_layout.rst`` (ECO try, tries on run 15's tree):
the enable-slack limit on the gate balancing, taken out again in commit
7487141; undoing the move of ``_254062_``; and the row-neighbour ECO route
on run 15's route, whose first pass took 59 minutes at 6 threads.

What was not run
================

The hand-off views were not written by the run. After it, ``make handoff``
with the final SPEF given for all three corners wrote all twelve files of
the manifest from this layout in 10 minutes at 4 threads, with each timing
model from a session that loaded its own corner alone (clock to output of
the first output arc 1,172 ps at SS, 809 ps at TT and 611 ps at FF); those
files are not kept. A rerouting ECO has no routed result on this block,
and the ECO stage cannot add buffers.
