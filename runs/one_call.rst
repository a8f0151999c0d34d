=======================
Layout in one make call
=======================

Run 17 builds the frozen RTL (commit 161217f) from a fresh clone of the
repository at commit b2cad97 into an empty build folder, with one call of
``make signoff THREADS=12 SIGNOFF_ARGS=--record`` under an empty
environment but for ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``. The call began at 12:56 and ran synthesis, the floorplan,
placement, the clock tree, global and detailed route, the ECO stage, the
final stage, GDS, the sign-off command, the project's own checks and the
hand-off views, and ended at 17:35 (4 h 39 min), with exit status 2, since the verdict
was not a pass. It is the first run of this block that
goes from a clean checkout to the sign-off verdict in one call.

Against run 16 (``clean_checkout.rst``) three commits changed the flow:

* Commit 3a3b35c: the clock gate balancing steps up the tree buffers that
  feed its balance buffers (BUFx8 to BUFx12f, BUFx16f and BUFx24) while
  their loads see over 70 ps at SS. In run 16 one BUFx8 took 66 balance
  buffers (161 fF, 269.5 ps of slew, 152 ps of delay), and the ungated
  registers went from 307 to 451 ps of latency during the balancing. That
  delay sat ahead of the registers that drive the enables of the gates that
  the balancing had taken up the tree, such as ``_254062_``.
* Commit 46b44a7: global route repairs with a fanout limit of 32, so that a
  net such as run 16's 49-load reset net, whose far inputs saw 334.4 ps of
  slew once routed, is split before any wire is drawn; and hold is
  repaired once more after the second electrical repair, with 8 ps of
  margin.
* Commit b2cad97: ``make signoff`` writes the hand-off views beside the own
  checks.

Stages
======

============================ ======== ==============================================
stage                        ended    figures
============================ ======== ==============================================
synthesis to scan swap       13:00    35,113 um2 in synthesis, as run 16
placement                    13:30    -10.0 ps worst setup, 53% utilization, as run 16
clock tree, built            13:41    -246.0 / -330.4 ps (run 16: -324.0 / -330.4)
clock tree, after repair     13:47    -86.2 / +1.2 ps (setup / hold); clk group -11.6 ps
global route                 14:14    no overflow, 1,380,974 um; -52.5 / +9.7 ps
detailed route               16:24    0 violations after 8 passes, 2 h 10 min
ECO                          16:39    -31.0 / -2.2 ps, no slew miss, 30 swaps
final stage and GDS          16:46    231,114 fillers, GDS streamed
sign-off, checks and views   17:35    see below
============================ ======== ==============================================

Synthesis, the floorplan and placement gave run 16's figures, since their
inputs had not changed. In the clock tree stage, the balancing moved 151
gates (run 16: 144) and stepped up the two level-1 buffers of the core
clock to BUFx24 and a third to BUFx12f. The ungated registers then sit at
384 ps at SS, against 451 ps in run 16, and the worst skew that the stage
reports fell from 486.9 to 404.1 ps. After the stage's repairs the core
clock's worst setup path reads -11.6 ps (run 16: -81.5 ps); the worst of
all, -86.2 ps, is a crossing path that the global route stage judges
again, as in run 16. Hold repair needed 3,507 buffers, against 4,890 in
run 16. The port-register balancing ended with the 481 port registers
between 397.7 and 491.3 ps against a mean of 413.7 ps (run 16: 418.3 to
556.5 ps against 437.2 ps).

Global route took 27 minutes. The fanout limit put 629 buffers into 431
nets in the first electrical repair (run 16: 84 into 50), the last hold
repair found no endpoint left under its margin, and the stage ended with
no overflow, -52.5 ps of setup (run 16: -122.8 ps) at the enable of
``_254062_``, 555 ps of TNS (run 16: 1,104) and +9.7 ps of hold, with no
slew miss in the estimate.

The detailed route command took 2 h 5 min at 12 threads and the stage
2 h 10 min (run 16: 1 h 41 min); it peaked at 47.8 GB. Its passes left 43,436, 6,261, 4,063, 164, 4, 1, 1 and
0 violations. The route's own extraction read -33.5 ps of setup, -3.7 ps
of hold and 4 slew misses.

The ECO stage swapped 19 cells on setup paths to SLVT, 2 slew-miss drivers
to SLVT and 9 cells on hold paths to LVT, with no wire changed. Its own
view and the extraction after it both read -31.0 ps of setup, -2.2 ps of
hold and no slew miss. Hold lost 13.4 ps from the global route's estimate
to the routed extraction, more than the 8 ps of margin that the last hold
repair kept.

Sign-off
========

The sign-off command ran on the final layout at ``-j 12`` (16:46 to
17:30), beside the own checks and the hand-off views. Its verdict is
``SIGNOFF FAIL``: 23 checks pass, rtl, slack and clocks are open, and
electrical fails only because its pending row names misses that are gone
(no pin over the slew or capacitance limit at any corner); the row is
removed after this run. With the row removed, ``signoff run --only
electrical`` on the same layout passed all 13 items (466 s). The lock check did not apply in the clone's
folder, where the command found no lock to compare with; CI compares it.
The record check wrote the run's figures to ``runs/signoff.csv``
(``--record``).

============ ========================================================================
check        run 17
============ ========================================================================
slack        setup -31.0 ps at SS in func on 2 of 46,161 endpoints (0.044 ns in
             all), ``u_tone_input.check_wait[1]`` to the enable of clock gate
             ``_254062_``; hold -6.2 ps at FF in func and shift on 11 endpoints
             (0.023 ns in all), worst from the input ``tone_valid`` to
             ``u_tone_input.port_wait[2]``, then internal paths at -2.2 ps
clocks       port registers 97.3 ps from the mean at SS, 84.2 ps at TT and 79.1 ps
             at FF on 5 of 479 (limit 47.05); clock-pin slew 62.3 ps at TT on 10
             of 22,015 register pins (limit 60), worst
             ``gen_lane[1].u_tone_lane.tone_cos1[2]``
electrical   no pin over the limits: worst slew 306.5 ps at SS (limit 320), worst
             capacitance 17.95 fF (limit 23.04); fails on its stale pending row
ir           1.58% on VDD, 1.73% on VSS (limit 3%), met
drc          clean on 258 rules
rtl          99 of 22,136 registers' next states differ from the RTL, as in run 16
============ ========================================================================

Worst slack by mode and corner, in ps:

====== ======= ======= ======= ======= ======= =======
mode   setup   setup   setup   hold    hold    hold
       SS      TT      FF      SS      TT      FF
====== ======= ======= ======= ======= ======= =======
func   -31.0   +189.2  +249.0  +9.8    +8.5    -6.2
shift  +2662   +3624   +4156   +9.8    +8.5    -6.2
====== ======= ======= ======= ======= ======= =======

============================== ===================================
figure                          run 17
============================== ===================================
die                             384.48 x 192.24 um, 73,912 um2
core                            375.84 x 187.92 um, 70,628 um2
cells in the final netlist      157,553
logic cells, buffers aside      134,530 (synthesis 141,077)
standard-cell area              22,732 um2
utilization                     52.40% at the start, 56.4% routed
signal wire                     1,142,568 um
full-load power at TT           55.21 mW
============================== ===================================

Own checks, run by the same make call beside the sign-off command:

============================== ========== ==============================================
check                          result     figure
============================== ========== ==============================================
check-reset-x and -bad         pass       no control output unknown after reset
check-scan and -bad            pass       all nine chains flush on the final netlist
check-cells-final and -bad     pass       98.9% of flops gated, 9.0% SLVT cells
check-floorplan and -bad       pass       52.40% at the start
check-power-ratios             fail       idle 38.3%, quarter 53.4% of full load
check-power-ratios-bad         pass
check-clock-ports              fail       5 of 481 port registers beyond 47 ps at SS
check-clock-ports-bad          pass
handoff-views                  pass       all twelve files of the manifest written
============================== ========== ==============================================

Against run 16, setup at SS went from -88.3 to -31.0 ps, still on the
enable of ``_254062_`` and on 2 endpoints. The slew misses are gone. Hold at FF went
from -1.5 to -6.2 ps and from 1 to 11 endpoints: the global route's last
hold repair kept 8 ps, and the route took 13.4 ps off the estimate; three
of the misses are input paths from ``tone_valid`` to the late port
registers of the tone input. The port-register spread fell from 114.2 to
97.3 ps at SS. Clock-pin slew at TT, met in run 16 at 56.4 ps, now misses
by 2.3 ps on 10 register pins. Idle power is 38.3% of full load (run 16:
39.1%), and the clock network still draws 4.72 of the 5.58 mW idle.

What was not run
================

No step was repeated by hand. A rerouting ECO has no routed result on this
block, and the ECO stage cannot add buffers, so the hold misses, which
need delay on short paths, stay.
