=============================================
Hold margins, route memory and CI time
=============================================

Runs 27 to 29 start from run 26's placement (commit 0ed90ca, built from a
clone into an empty build folder, ``runs/unit_clock_tree.rst``) and change
only the clock tree stage and global route. The probes below read run 26's
and run 17's databases in sessions of their own, with the flow's timing
view (``corners.tcl``, ``layer_rc.tcl`` and ``repair_view.tcl``); their
scripts are not kept.

Run 27: run 26's tree, global route at 20 ps
============================================

Run 27 is ``make grt THREADS=8`` on run 26's clock tree database with the
global route of commit 6b60ddd, which gives the eight SRAM clock nets a
non-default rule (the plan, "Clock tree"). Global route itself ended
without overflow (1,457,436 um). Before any repair its view read +3.0 ps
of setup and -61.6 ps of hold, where the tree stage had reported +11.3 and
+10.5 ps, and its first hold repair found 12,433 endpoints under its
margin of 20 ps.

Two probes on run 26's clock tree database, with the SDC read afresh,
split that figure:

================================ ==================== ====================
hold at FF, fresh view           placement estimate   global route estimate
================================ ==================== ====================
worst                            -47.3 ps             -58.1 ps
endpoints under 0 ps             337                  341
endpoints from 0 to 15 ps        \-                   688
endpoints from 15 to 20 ps       \-                   10,981
================================ ==================== ====================

Of the endpoints under 20 ps on the global route estimate, 9,970 are scan
inputs driven by a register, 1,631 register data pins, 319 data pins
behind an input port, and 81 scan-enable pins. The misses below 0 ps are
almost all input ports: 190 from ``tone_data``, 64 from ``weight_data``,
54 from ``scan_en``, 20 from the other tone inputs, and 13 others.

Two causes follow:

* The tree stage read its timing view before its balancing, slew and port
  steps. The SDC picks the register nearest the clock's mean as the
  reference of every port budget when it is read, and those steps move
  every register, so the stage repaired the ports against a reference
  that a fresh reading no longer picks. Commit dc6d25d reads the view
  again on the finished tree.
* The tree stage repairs to 15 ps on placement estimates, and global
  route's estimate reads most of those endpoints a few ps lower, so that
  11,000 of them fall between 15 and 20 ps. Global route's repair, which
  works on its own estimate, ran for about two and a half hours on them
  without finishing a pass, and run 27 was stopped there, 3 hours into
  global route.

Run 28: tree stage at 30 ps
===========================

Run 28 ran the tree stage of commit dc6d25d (the view read again, hold
repaired to 30 ps on placement estimates) on run 26's placement, with
``make grt THREADS=10``. The hold repair found 27,378 endpoints under
30 ps, stopped short of its margin (RSZ-0064) at -268.8 ps on the APB scan
chain, whose 300 ps of hold uncertainty asks for 330 ps of delay on each
link, and left -58.9 ps at a register of the always-on branch. Setup
ended at -3.0 ps. Global route was stopped in its pin access, since the
database could not meet hold.

Run 29: 15 ps in both stages
============================

Run 29 is ``make grt THREADS=10`` of commit c970049 on run 26's placement:
the tree stage reads its view on the finished tree and repairs to 15 ps,
and global route repairs to 15 ps in both hold passes. On run 17 the
route's hold loss against the fitted estimate averaged -0.2 ps with a
standard deviation of 2.7 ps over the 22,341 FF endpoints under 30 ps, and
its worst internal loss was 17.2 ps (``layer_rc_fit.rst``), so 15 ps is
5.6 deviations of the loss and no longer covers the worst endpoint of that
run.

=================================== ================== ==================
figure (SS unless named)            run 26             run 29
=================================== ================== ==================
tree stage: hold endpoints repaired 6,863              6,930
tree stage setup, after repair      +11.3 ps           +11.8 ps
tree stage hold, after repair       +10.5 ps           +10.5 ps
port registers                      477.2 to 512.7 ps  477.2 to 512.7 ps
global route, before repair         \-                 +3.1 ps, hold -4.9 ps
global route hold repair            \-                 853 endpoints, 634
                                                       buffers; then 7 and 7
global route, after repair          \-                 +6.3 ps, hold +15.0 ps
global route overflow               \-                 0 (1,458,176 um)
design area                         40,003 um2 (57%)   40,282 um2 (57%)
hold buffers (SRAM inputs)          10,121 (0)         11,296 (0)
=================================== ================== ==================

With the view read on the finished tree, global route began at -4.9 ps
of hold instead of -61.6 ps, and its repair took 634 buffers for 853
endpoints and finished in minutes; the whole stage took about 42 minutes.

The SRAM clock pins read 118.2 ps (the accumulator store, whose pin is
46.6 um up its macro) to 192.4 ps of slew at SS on global route's
estimate. That estimate prices each layer at the one resistance per um of
``layer_rc.tcl``, and these figures match 82 um of minimum-width wire, so
it most likely does not price the rule's width; the routed extraction will
show the rule's effect.

Run 29: route and sign-off
==========================

Run 29's detailed route (``make route THREADS=12``) took 1 h 52 min 39 s
and ended clean after six passes (44,938, 6,237, 4,010, 137, 8 and 0
violations). Its peak was 47.8 GB by the router's count and 48.9 GB
(``VmHWM``) by the process's, with up to 6 GB in swap. For time, the
route went to the final stage without the ECO stage
(``make gds FINAL_DB=5_2_route.odb``), and ``make signoff THREADS=12
FINAL_DB=5_2_route.odb SIGNOFF_ARGS=--record`` ran on it after the
checkout was moved to commit 25b3f90, whose flow inputs equal c970049's.

The sign-off command's verdict is ``SIGNOFF FAIL``. It passes the
RTL-to-netlist proof (``rtl``), power, IR drop, DRC, LVS, the port
registers of ``clocks`` at every corner, crossings, gate-level simulation,
equivalence from synthesis to layout, and the rest, and misses three
groups:

=============== ==================================================================
check           run 29
=============== ==================================================================
slack, setup    -47.0 ps at SS in func on 74 endpoints (0.876 ns in all), worst
                ``u_estimate_buffer.write_layer`` to ``wd_in[66]`` of estimate
                SRAM bank 2
slack, hold     -9.5 ps at FF in func and shift on 15 endpoints inside
                ``gen_lane[1].u_tone_lane``; -0.6 ps at SS on one
electrical      max slew at SS on 8 pins, worst ``_144067_/A`` at 368.9 ps
                (limit 320)
clocks          clock-pin slew at TT 71.2 ps on 2 of 21,978 register pins,
                ``u_estimate_buffer.lost[0]`` (limit 60)
=============== ==================================================================

The setup misses come from the SRAM clock's lead. In the worst path the
launching register is clocked at 538 ps at SS and the SRAM pin at
1,281 - 941 = 340 ps, 198 ps ahead of it: the SRAM gate takes its clock
above three of the branch's delay buffers and its branch tree, where the
plan budgets a lead of 40 to 75 ps at FF. With 737 ps of data path, most
of it the fanout of ``write_layer`` to the three banks, and 50 ps of
library setup, the path misses by 47.0 ps.

The ECO stage (``make eco THREADS=4``) was run on the same route beside
the sign-off. In its own view on the route's extraction it took setup
from -42.2 to +0.5 ps with 163 SLVT swaps, left hold at -7.7 ps (no LVT
swap kept setup's 40 ps guard) and the three slew misses it saw (no
stronger twin). It was not taken to the final stage or signed off.

The own checks on the final layout: the four-state reset, the scan flush,
the power ratios, the gated-flop share and the floorplan pass with their
bad inputs. The power ratios at TT from the bench windows:

=============== =========== ========= =========== ================
window          std cells   clock     macros      share of full
=============== =========== ========= =========== ================
full            12.939 mW   4.888 mW  1.609 mW    100%
quarter         4.418 mW    1.985 mW  1.176 mW    34.1% (limit 40)
idle            1.599 mW    0.967 mW  1.031 mW    12.4% (limit 15)
=============== =========== ========= =========== ================

The own clock check (``check-clock-ports``) failed: clock-pin slew at TT
of 70.6 ps at a register, 73.1 ps at a clock gate and 181.8 ps at an SRAM
(shift mode; limit 60 ps). Its port-register figures are wrong in this
version of the check: read with the scan controls free, it counts all
21,644 registers of ``clk`` as port registers, since ``scan_en`` reaches
every scan flop, and so reports 2,693 of them more than 47 ps from the
mean at SS, where the sign-off command counts 481 port registers, all
within 28.0 ps. The hand-off views, which ``make signoff`` writes after
the own checks, had not finished when the work stopped, so ``make
signoff`` gave no summary line; its sign-off verdict and own checks above
are read from ``build/own``.

The SRAM clock pins did not gain from the non-default rule. The router ran
the 82 um vertical run of estimate SRAM bank 2's clock on M3 at minimum
width, between M2 jogs at the gate and an M4 stub at the pin, and the
rule widens only M5 to M7; the pin sees 164.4 ps of slew at SS in
sign-off's path. Widening M3 as well (0.09 um is the next entry of its
width table), or keeping the net off M3, is the next step.

Detailed-route memory
=====================

Run 17's detailed route peaked at 47.8 GB at 12 threads, and the ECO
routes of ``first_route.rst`` at 44 GB at 8. Its log shows the memory climbing
through the first pass: 18.9 GB after a tenth of the die, 31.9 GB after a
fifth, 45.0 GB at its end. The same global route database (run 17's
``5_1_grt.odb``) was routed again in a probe with
``detailed_route -droute_end_iter 1`` and stopped in the first pass:

=============================== ============ ============= ==================
run                             threads      after 10%     after 20%
=============================== ============ ============= ==================
run 17, glibc allocator         14           18.9 GB       31.9 GB
probe, two glibc arenas         4            17.2 GB       \-
probe, jemalloc                 4            16.3 GB       28.9 GB
=============================== ============ ============= ==================

Neither the thread count nor the allocator holds the memory. With jemalloc
the process's resident size was 3.9 GB (``VmRSS``) at 20% while its
high-water mark was 32.0 GB (``VmHWM``), so the memory is taken and released in bursts. The router
works the die in batches of up to 1,024 worker regions (7 by 7 global
route cells of 0.57 um, about 4,700 regions on this die) and, in its
public source, keeps every region of a batch until the batch ends; the batch size is not an option of
``detailed_route`` in this build. Its peak is therefore about a batch's
worth of regions, whatever the thread count, and cannot be held under
40 GB by pinning threads. The detailed route runs at 8 threads, so that
runs repeat, and nothing else of size runs beside it. Smaller global route
cells would make the regions, and so a full batch, smaller; that was not
tried.

CI time
=======

The last landing's CI ran ``make ci`` in series in 3,520 s. CI now runs
three parts side by side (``build/ci/times.txt`` gives each one's time):
the model, case and lane-schedule checks; the function sign-off at 6
cores; and the flow through placement with its checks, followed by the
four-state reset check on the placed netlist. Inside the flow part, the
cell checks run beside placement and the placed checks beside one another
(``make -j 4``). Both runs below were ``bash .ci/run`` on a fresh clone
with an empty HOME, on this machine while other runs shared it.

================================ ================ ================
part                             parts side by    and the flow
                                 side (commit     part at -j 4
                                 6b60ddd)         (commit 383c88b)
================================ ================ ================
model, cases, lane schedule      19 s             15 s
function sign-off                449 s            396 s
flow, placed checks, reset       2,940 s          2,063 s
whole run                        49 min 1 s       34 min 24 s
================================ ================ ================

Global placement of the 142,000 cells is most of the rest, at 8 threads.

CI placement without the timing-driven mode
===========================================

Global placement alone (the ``global_placement`` command on
``2_5_scan.odb`` at 8 threads, in a session of its own) took 63 s without
``-timing_driven``, against about 22 min 40 s with it in CI's run at
commit 383c88b. CI now places with ``PLACE_TIMING_DRIVEN=0``, and
``make signoff`` keeps the timing-driven placement. The mode is a file in
the placement's stamp, so a build folder placed one way is placed again
for the other. What CI checks on the placed design (unconstrained
endpoints and unmatched constraints, macros, supplies, the floorplan and
scan targets, the early sign-off, the four-state reset on the placed
netlist) does not depend on the mode. CI's placement is slower to close
(worst setup -226.4 ps at SS in its summary, against -10.0 ps with the
timing-driven mode), which CI does not judge.

================================ ================ ================
part                             commit 383c88b   commit 0c37beb
================================ ================ ================
model, cases, lane schedule      15 s             17 s
function sign-off                396 s            408 s
flow, placed checks, reset       2,063 s          1,053 s
================================ ================ ================

The run at the new commit was ``bash .ci/run`` on a fresh clone with an
empty environment but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``, while run 31's routed ECO shared the machine; the flow
part's placement after the global placement took 9 min there.
