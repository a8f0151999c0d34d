===============================================================================
ECO on run 29's route: cut resistances, swaps and a routed ECO with held wiring
===============================================================================

Run 30 is run 29's detailed route (``runs/hold_margins.rst``) taken through
a new ECO stage, the final stage and ``make signoff``; run 31 adds the
routed ECO with held wiring to the chain. The stages before the
ECO are run 29's and were not run again. The ECO sessions ran in a scratch
clone of the flow on a hard link of run 29's ``5_2_route.odb``.

The ECO view read sign-off's figures only after a fix
=====================================================

Run 29's ECO view read setup -42.2 ps and hold -7.7 ps on the route where
the sign-off command read -47.0 and -9.5 ps. The technology LEF gives the
cut layers no resistance, so OpenRCX counted every via at 0 ohm in the
ECO's, the final stage's and the hand-off views' extraction, where
sign-off's extraction sets them. ``flow/scripts/cut_rc.tcl`` now sets the
platform's own cut resistances (its ``setRC.tcl``, 17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) before each extraction.
With them the ECO view of the same route read -47.0 ps and -9.5 ps, and
the same 8 slew misses, as sign-off did.

The same view found why run 29's ECO had left slew and hold alone: it
looked each cell up in the database by its timing name, and the database
spells brackets with a backslash, so every cell with a bracket in its name
was skipped. The procedures now take the instance from the timer.

A routed ECO, first form
========================

Swaps cannot mend the rest of run 29's misses: the worst hold paths run
from a flop's QN straight into the next flop's SI pin, or through one gate,
and LVT is the slowest flavour in the library set; the worst slew pin
(``_144067_/A``, 368.9 ps) is at the far end of a scan flop's QN net, and
its driver's SLVT twin brings it only to 326.8 ps. The first form of
``eco_route.tcl`` added cells for them on run 29's route, before the swaps,
and routed them:

* a BUFx4f at the driver of each net whose slew still missed by more than
  5 ps once its driver had taken its SLVT twin (1 net);
* BUFx2 cells in front of each hold endpoint under 3 ps at FF, one at a
  time until the endpoint read 3 ps or had three (27 endpoints, 29
  buffers, 3.3 to 15.7 ps before routing);
* legalization of the 30 new cells with every other cell locked (largest
  move 1.1 um), the wires of the 58 touched nets destroyed, and the global
  and detailed routers run incrementally, in one session.

A first attempt at 8 threads, with both ECO rounds in one session, was
stopped at a fifth of the router's first pass (47.4 GB by then) to split
the stages. At 12 threads the detailed router's passes covered the whole
die, not the touched nets' regions:

=========== =============== ============= ===========================
pass        violations      time          memory (router's count)
=========== =============== ============= ===========================
first       2,737           32 min 30 s   47.8 GB peak
second      2,603           about 34 min  46.9 GB
third       stopped         3 min in      DRT-1231
=========== =============== ============= ===========================

The violations are metal spacing on M1 (859) and M2 (1,739), with a few
shorts and end-of-line faults on M2 to M4; run 29's full route had ended
with none. The third pass stopped with DRT-1231 (``Pin
gen_lane[0].u_tone_lane.round_det[3]$_DFFE_PP_/D does not have access
point``), a pin of a net that the ECO had not touched, after 1 h 17 min 54 s
in all and 49.0 GB of resident memory with up to 10 GB in swap. The passes
did not converge the way run 29's full route did (44,938, 6,237, 4,010,
137, 8, 0).

The router reads a routed database back as wiring of its own, and its
first three passes then run in its incremental mode over every region of
the die. A check of the untouched route in a fresh session
(``drt::check_drc`` over a box of 40 x 40 um at (60, 60) um, 32 s, 9.8 GB)
found 21 markers there (spacing, end-of-line keep-out, corner spacing and
one minimum width, each naming one net), which the full route had not
reported; whether they are faults of the layout or of reading it back was
not settled (the sign-off DRC passes on the same layout). The whole-die
check was stopped at 45 GB.

The routed ECO with held wiring
===============================

The routed ECO now follows the swap ECO (``eco.tcl`` writes
``5_3_eco.odb``; ``eco_route.tcl``, ``eco_route_drt.tcl`` and
``eco_route_report.tcl`` write ``5_4_eco_route.odb``, which the final
stage reads), so that it meets only what the swaps leave:

* slew: the loads of a missing net more than 20 um from its driver go
  behind a BUFx4f placed at the driver;
* clock-pin slew: register clock pins over 68 ps at SS are grouped by net,
  and each group gets a BUFx4f SLVT clock buffer at its centre;
* hold: BUFx2 cells in front of each endpoint under 3 ps at FF, where the
  endpoint keeps 25 ps of setup at SS.

The detailed route runs in a session of its own and routes only the
touched nets. Every routed net with no shape within 2 um of a new cell is
held: its wiring is copied into special wiring (each segment's drawn box
with a shape type other than NONE, so that the router adds no end
extension, and each via at its origin), its own wire is detached, its
global-route guides are dropped and its pins' preferred access points
cleared. The router reads special wiring as fixed shapes and rips none of
it up. After the route the special wiring is removed and each held net
gets its own wire back, unchanged.

The way there, on run 30's database (``5_3_eco.odb`` of run 30):

=============================================== ===================================
attempt                                         result
=============================================== ===================================
every net held, route in the ECO's session      2 shorts on M2 stayed through
                                                every pass from the second on;
                                                stopped by hand
nets within 2 um of a new cell free             0 violations after 4 passes, then
                                                signal 11 while the router wrote
                                                its access points back
                                                (``dbITerm::setAccessPoint``)
the same, route in a session of its own         the same crash
held pins' access points cleared                0 violations, database written
=============================================== ===================================

The router had read access points from the database for the pins of the
held nets, skipped those pins in its own pin access, and destroyed the
database objects behind them when it rewrote their cells' access
patterns; writing them back then crashed. Without them the pins of held
nets keep no preferred access point, which no later stage reads. The
held nets' guides are dropped because the router also reads the guides of
special nets and stopped on them (DRT-0218, a guide not connected to the
design).

On run 30's database the routed ECO added four cells, and its view of the
extracted result (the ECO view, which reads a route as the sign-off
command does):

================================================ ==============================
step                                             result
================================================ ==============================
slew                                             ``_144067_/A`` (326.8 ps) behind
                                                 a BUFx4f at the driver of its
                                                 net
clock-pin slew                                   ``u_estimate_buffer.lost[0]``
                                                 and ``lost[1]`` behind a BUFx4f
                                                 at (100.26, 90.99) um: 10.7 ps
                                                 at SS after the route, from
                                                 76.5
hold                                             one BUFx2 each in front of the
                                                 two endpoints at -0.8 ps (7.7
                                                 and 9.7 ps before routing)
rerouted nets                                    8, and 673 nets free near the
                                                 new cells
held                                             166,772 nets, 3,032,526 shapes
detailed route                                   75, 23, 23, 0 violations in 4
                                                 passes, 8 min at 12 threads,
                                                 23.0 GB peak
after                                            setup +3.6 ps at SS, hold +0.3
                                                 ps at SS and +3.1 ps at FF, no
                                                 slew or capacitance miss
================================================ ==============================

The placement session took 2 min 19 s (6.1 GB), the route session 12 min
(23.6 GB), the report session about 4 min.

The swap ECO
============

``flow/scripts/eco.tcl`` now works on the route's extraction (with the cut
resistances) and changes no wire. In order:

#. the driver of each register or clock-gate clock pin over 68 ps at SS
   takes its SLVT twin (60 ps at TT over the factor 0.88 of wire-bound
   slews, the plan's "Clock tree");
#. cells on setup paths under 2 ps at SS take their SLVT twin where hold
   keeps 20 ps, up to six rounds;
#. the driver of each slew miss takes its SLVT twin;
#. hold by the capture clock: on each hold path under 3 ps at FF, the clock
   cell nearest the capture register that its launching register does not
   share takes its SLVT twin, where every register below that cell keeps
   8 ps of setup at its data pin and 8 ps of hold at its outputs; one cell
   per path a round, up to six rounds;
#. cells on hold paths take their LVT twin where setup keeps 40 ps.

The stage's report (``5_3_eco.txt``), in its own view at SS and FF:

=============================== ============ =========== ============
step                            setup (SS)   hold (FF)   slew misses
=============================== ============ =========== ============
route (run 29)                  -47.0 ps     -9.5 ps     8
20 clock drivers                -47.0 ps     -9.5 ps     8
292 cells on setup paths        +3.6 ps      -9.6 ps     8
2 slew drivers                  +3.6 ps      -9.6 ps     1
32 capture-clock cells, five    +3.6 ps      -0.8 ps     1
rounds (13, 7, 6, 4, 2)
LVT on hold paths (none kept    +3.6 ps      -0.8 ps     1
setup's 40 ps)
=============================== ============ =========== ============

346 cells changed their threshold voltage and no wire changed; the stage
took 21 min at 4 threads and 22.5 GB. A first version of the capture-clock
step, which swapped every unshared clock cell that kept 20 ps of setup and
15 ps of hold below it in one round, stopped at -4.0 ps after 28 swaps;
the guard of 8 ps and one cell a path per round reached -0.8 ps.

Run 30: final stage and sign-off
================================

The checkout of run 29 was moved to commit 652f970, the ECO stage's
outputs were placed in its build folder (the same script on the same
database), and ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran the
final stage, the GDS, the sign-off command and the own checks. The
stages before the ECO were not run again: their content stamps matched.

The sign-off command's verdict is ``SIGNOFF OPEN``: 24 checks pass and
three are open on their ``signoff/pending`` rows.

=============== ==================================================================
check           run 30
=============== ==================================================================
slack, setup    met: +3.6 ps at SS, +153.8 ps at TT, +231.9 ps at FF in func;
                +3.30 ns at SS in shift
slack, hold     -0.8 ps at FF in func and shift on 2 of 46,098 endpoints,
                ``adjugate_carries[17]`` to ``adjugate_low[18]`` and
                ``normalise_biased[46]`` into the scan input of
                ``product[2][8]`` of ``gen_lane[1].u_tone_lane``; +0.3 ps at SS,
                +4.0 ps at TT
electrical      max slew at SS 326.8 ps on ``_144067_/A`` (limit 320); at TT and
                FF at most 279.5 ps; capacitance at most 18.47 fF (limit 23.04)
clocks          clock-pin slew at TT 69.4 ps on 2 of 21,978 register pins,
                ``u_estimate_buffer.lost[0]`` (limit 60); port registers within
                27.4 ps of the mean at SS, 24.6 at TT, 22.9 at FF
=============== ==================================================================

Power, IR drop (0.56% VDD, 0.72% VSS), DRC (258 rules), LVS, the
RTL-to-netlist proof (22,072 registers), equivalence from synthesis to
layout, gate-level simulation of all twelve runs on both netlists, and
the rest pass.

The own checks, run by ``make signoff`` on the final layout:

=================== ==========================================================
check               run 30
=================== ==========================================================
check-reset-x       passed, and its bad input failed as it should
check-scan          could not run: the netlist has ``ICGx1_ASAP7_75t_SL`` clock
                    gates, for which ``tb/cells`` had no model; with the models
                    of commit f32f361 it was run again on the same netlist:
                    all nine chains flush (21,974 scan flops), and its broken
                    copy fails as it should
check-power-ratios  passed: idle 12.4% and quarter load 34.2% of 12.970 mW of
                    full-load standard-cell power at TT (limits 15% and 40%)
check-cells-final   passed: 99.6% of flops gated, 8.4% SLVT cells
check-floorplan     passed
check-clock-ports   failed on clock-pin slew at TT: 69.4 ps at a register, 71.4
                    ps at a clock gate, 182.2 ps at estimate SRAM bank 1 (limit
                    60); its port-register part, now without the scan and reset
                    controls as sources, finds 481 port registers within 27.4
                    ps of the mean at SS
handoff-views       passed
=================== ==========================================================

What is left needs cells added and routed: buffers in front of the two
hold endpoints and at the slew net's driver, and a driver nearer the
clock pins of ``u_estimate_buffer.lost[0]``. The routed ECO above is the
way in once its detailed route converges; what makes the router find
spacing faults on untouched wiring is the first thing to find. The other
way is to close them before the route: a larger hold margin in global
route on the endpoints of the tone lanes, a fanout or length limit on
scan-flop output nets, and a slew target on that clock net in the tree
stage; each costs a new route of about two hours.

Run 31: the routed ECO in the chain, and sign-off
=================================================

Run 31 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of commit
a4656f6 in a fresh clone whose build folder held run 29's stages through
the detailed route (hard links; their content stamps matched, so none ran
again). The call ran the swap ECO, the routed ECO, the final stage, the
GDS, the sign-off command, the own checks and the hand-off views, from
14:37 to 16:12. The swap ECO's ``5_3_eco.odb`` came out byte for byte as
run 30's, and the routed ECO's ``5_4_eco_route.odb`` as the one of the
trial on run 30's database.

The sign-off command's verdict is ``SIGNOFF PASS``: 27 checks pass, and
lock, frozen, antenna, rebuilt, levels, faults and record have nothing to
judge in this call.

=============== =============================================== ===============================
check           run 31                                          run 30
=============== =============================================== ===============================
setup (func)    +3.6 ps at SS, +154.8 at TT, +232.0 at FF        +3.6 / +153.8 / +231.9 ps
hold (func)     +0.3 ps at SS, +4.0 at TT, +3.1 at FF            +0.3 / +4.0 / -0.8 ps
max slew        316.0 ps at SS (``_269640_/ENA``, limit 320)     326.8 ps
clock-pin slew  53.5 ps at TT, no register pin over 60           69.4 ps on 2 pins
port registers  27.4 ps from the mean at SS (limit 47.05)        27.4 ps
IR drop         0.56% VDD, 0.72% VSS                             the same
=============== =============================================== ===============================

The own checks pass but the clock check: reset-x, scan (nine chains), the
power ratios, cells and floorplan each pass and fail on their bad inputs,
and the hand-off views were written. ``check-clock-ports`` fails on
clock-pin slew at TT at a clock gate (71.4 ps at ``_269640_/CLK``) and at
the SRAMs (182.2 ps at estimate SRAM bank 1), as in run 30; its register
pins read 53.5 ps and its port registers 27.4 ps from the mean at SS.

Hold has 0.3 ps to spare at SS, at ``u_estimate_buffer.write_data[59]``,
and max slew 4 ps at the enable of the clock gate ``_269640_``. Both are
exact in the ECO's view, which reads the route as the sign-off command
does, and the flow repeats them: every stage after synthesis runs at a
pinned thread count. Placement run again at 10 threads on run 29's
``2_5_scan.odb`` gave run 29's ``3_place.odb`` byte for byte, where CI's
at 8 threads had flipped one cell (``_206750_``, FS for S).

``make compare-views`` on run 31's hand-off views: the GDS, the netlist
and the SPEF of each corner equal their sources, and the LEF abstract has
all 570 pins of the database with the same layers and rectangles and
covers every layer that the block uses. ``compare-liberty`` first failed
with 30 failures: the Liberty models had no arc at all for 214 inputs
(``tone_data``, ``tone_slot``, ``tone_symbol``, ``tone_index``,
``scan_in[0]``, ``scan_in[2]`` and ``rst_n``), where run 17's lacked only
``scan_en`` and ``scan_mode``. In the model's timing session,
``report_checks -from tone_data[0]`` found no path, and neither did
``report_checks -through`` the enable of the clock gate ``_269798_``,
which clocks the tone input's port registers and is enabled from
``tone_valid``. The kit's ICG cells condition their clock arc on ``ENA``
and ``SE`` (``when : "(ENA) + (!ENA * SE)"``); with a session that read a
copy of the sequential Liberty without that condition, the same query
found the paths (``_269798_/ENA`` at +128.5 ps at SS). ``handoff.tcl`` now
writes such a copy at run time for the model and SDC sessions. With it,
the models of run 31's layout have arcs for every input but ``scan_en``
and ``scan_mode``, and ``compare-liberty`` compares 186 arcs with no
failure; its bad input still fails as it should.

The flow's own timing view still reads the kit's ICG Liberty as it is,
so it has not timed or repaired those paths since the three-level clock
structure went in; the sign-off command, which times them with its own
copy, passes them in run 31.
