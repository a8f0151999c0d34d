===========================================
Clock-pin slew at the SRAMs and clock gates
===========================================

The own clock check fails on run 31 at TT (limit 60 ps) on the SRAM clock
pins (182.2 ps at estimate SRAM bank 1) and on the clock gates (71.4 ps at
``_269640_/CLK``). These trials rerouted the nets concerned on a copy of
run 31's ``5_4_eco_route.odb`` and measured the result. None of them is in
the chain; the scripts are kept with this record:

* ``flow/scripts/eco_clock_slew_trial.tcl`` (procedures in
  ``eco_clock_slew.tcl``) destroys the wires of the chosen nets, takes
  layers out of the router's capacity over them
  (``set_global_routing_region_adjustment`` at 1.0) and routes them with
  ``global_route``, which routes only nets without wires;
* ``flow/scripts/eco_clock_slew_drt.tcl`` runs the routed ECO's
  ``eco_route_drt.tcl`` on the result, with a bound on the router's passes;
* ``flow/scripts/clock_slew_measure.tcl`` reads the slews, latencies and
  SRAM pin slacks for one corner. It has no false paths of the repair view,
  so only differences between two of its readings are compared. On run
  31's route it gives the check's 182.2 and 71.4 ps.

"Estimated" below is ``estimate_parasitics -global_routing`` on the new
guides; "extracted" is the trial's detailed route extracted for the whole
design as the routed ECO does it.

Causes
======

The global router gives the clock layers (``-clock M4-M7``) only to clock
nets that drive no register clock pin (``isNonLeafClock`` in the OpenROAD
source). The fakeram's ``clk`` pin launches its outputs, so each SRAM clock
net is a leaf and gets the signal layers, M2 to M7. The router also prices
the ``sram_clock`` rule at three tracks on M5 and at one on M3, which the
rule does not name, so M3 was the cheap layer. With M2 and M3 taken out over
each channel, all eight nets got their 80 um runs on M5 or M7.

The gate item is 18 gates, not one. At TT on run 31, 14 clock-gate pins
read over 60 ps and 4 more 58 to 60 ps; the check names only the worst.
Each is a one-load net of 60 to 90 um of minimum-width M4 and M5 from a
balance buffer (BUFx6f, most of them SLVT after the ECO's swap) or a slew
buffer (BUFx12f). The ECO's swap rule (68 ps at SS) misses them, because
these nets go from SS to TT by a factor of about 0.90, not the 0.88 that
the rule assumes (``_269640_`` reads 79.3 ps at SS and 71.4 ps at TT).

Wide wire extracts at minimum-width resistance
==============================================

The rerouted SRAM nets came out as intended, for example the weight store's
82.2 um of M5 at 0.12 um. OpenRCX with the platform's rules extracted it at
1.80 kOhm, the figure of minimum-width M5: the rules file holds one width
per layer, and the technology LEF has no sheet resistance to fall back on.
The global-route estimate does scale by the rule's width (0.54 kOhm on
estimate bank 1), so it flatters any non-default rule. Bank 1 read 62.3 ps
on the estimate and 119.1 ps extracted. Under this extraction only the
layer, the length and the driver count.

SRAM clock pins
===============

Slew at TT in ps. "Wide" keeps the ``sram_clock`` rule with M2 and M3 out
over the channels. "M7" takes M2, M3 and M5 out and drops the rule, so the
runs are minimum-width M7.

============ ======== ============ ============= ============== ==========================
SRAM         run 31   wide,        wide,         M7,            latency at TT,
                      estimated    extracted     extracted      run 31 to M7
============ ======== ============ ============= ============== ==========================
accumulators 101.8    49.6         69.6          59.7           259.5 to 244.1
estimates 0  175.6    59.3         90.4          89.7           284.2 to 252.0
estimates 1  182.2    62.3         119.1         87.0           288.9 to 252.5
estimates 2  151.9    60.7         106.1         86.6           277.3 to 252.6
grid 0       182.1    73.2         138.0         110.0          276.8 to 248.5
grid 1       180.2    60.1         113.2         100.9          282.2 to 251.9
grid 2       155.0    60.3         89.9          94.1           286.3 to 263.3
weights      156.7    61.0         112.8         86.7           293.9 to 266.8
============ ======== ============ ============= ============== ==========================

The gate's SLVT twin takes another 3 to 4 ps off. With about 1.2 kOhm of
the best layer into the pin's 25 fF, no route from the channel mouth meets
60 ps under this extraction. The plan's 0.33 kOhm assumed that the width
would count.

The faster wire also makes the SRAM clocks 13 to 38 ps earlier, depending
on the corner. Hold into the SRAM inputs at FF gains 18 to 40 ps, but setup
into the estimate banks at SS goes negative (bank 1 from +21.4 to -10.2 ps,
bank 2 from +3.6 to -16.1 ps), and hold from the outputs of grid banks 0
and 2 at SS falls to -9.7 and -16.3 ps. A faster SRAM clock wire therefore
also needs the SRAM gates on a later tap of their branch.

Clock gates
===========

Three fixes were tried on ``_269640_`` or on all 18 gate nets:

* Moving ``clock_balance_237`` to the gate gave the gate 9.7 ps. The 80 um
  of wire then sits on the buffer's input net, whose other loads (the root
  of the grid buffer's tree and five balance buffers) came 9 ps later, and
  hold at FF fell to -7.4 ps. Half way gave 22.1 ps at the gate and moved
  the siblings by 5 ps.
* A wide rule on the 18 nets (0.12 um on M4 and M5, 0.16 um on M6 and M7)
  left 711 violations after the router's first pass, about 600 of them on
  the wide M4 and M6 among held wiring, and buys nothing under this
  extraction.
* M2 to M5 taken out of the router's capacity over each net's two pins,
  minimum width, and the driver's LVT cell back. Extracted, 17 of the 18
  gates read 26.2 to 52.3 ps at TT (``_269640_`` 46.7 ps), and the mean
  latency of their registers moves by -9.5 to +1.4 ps at TT, -8.5 to +3.7
  ps at SS and -10.3 to -0.1 ps at FF. Worst hold at FF is 2.9 ps against
  run 31's 3.1 ps. The 18th, ``_269731_``, has both pins in one row; a
  region one gcell high keeps its full capacity, so the net stayed on M4
  and read 107.3 ps.

The router's first pass on the last trial (26 nets, 167,427 nets held, 3
threads, 17.4 GB, 8 min 50 s with extraction) left 10 violations: 8 shorts
on ``_269731_``'s net and one short each on two gate nets, none on the SRAM
nets. The own check on that route still fails, with 110.0 ps at grid bank 0
and 105.2 ps at ``_269731_``; the register pins stay at 53.5 ps and the
port registers pass.

Not run
=======

* No detailed route was run to the end, so no trial is DRC-clean. The wide
  trial stood at 474 violations halfway through its second pass (13 minutes
  a pass) when it was stopped.
* No later tap for the SRAM gates and no delay to restore the gate branches'
  latency was tried.
* The shift mode of the check and the sign-off command were not run on the
  trials.
* The trials start from the final route, not from ``5_3_eco.odb`` as the
  routed ECO does.

Gate step in the routed ECO on run 32
=====================================

The step proposed under "What follows" is now ``flow/scripts/eco_gate_slew.tcl``.
``eco_route.tcl`` sources it after its own global route when ``ECO_GATE_SLEW``
is 1, and it is off by default, so the chain is unchanged. The stage's stamp
hashes neither the switch nor the new script, so a run with the switch must
remove ``eco_route.stamp`` first. The ECO's view has
SS and FF only, so the step judges at SS. On run 32 the one-load gate nets go
from SS to TT by a factor of 0.86 to 0.95, so it takes every gate clock pin
over 63 ps at SS: each pin over 60 ps at TT reads at least 63.2 ps there, and
each one-load pin over 55 ps at TT at least 64.5 ps. Each net loses its wire,
M2 to M5 leave the global router's capacity over the box of its two pins grown
by two gcells (0.57 um) each way, and an SLVT driver gets its LVT twin. Since
the router keeps the outer ring of a region at full capacity, a growth of two
gcells takes the layers out over the pins' own gcells and one gcell around
them, so a net whose pins share a row also goes up.

We ran it on run 32's final route, ``5_4_eco_route.odb`` with its extraction,
copied into a build folder of its own as the stage's input ``5_3_eco.odb``.
Run 32's routed ECO added nothing, so this is the input it had with the route
it kept. ``eco_route.tcl`` ran with ``ECO_GATE_SLEW=1`` and
``eco_clock_slew_drt.tcl`` with a bound of 20 passes, both at 3 threads. The
stage's own checks found nothing to add, as in run 32.

Selection and global route
--------------------------

The step took 29 nets: the 27 one-load nets over 55 ps at TT and two more
under the SS bound (``_269532_`` at 55.0 ps and ``_269503_`` at 52.9 ps at TT).
21 drivers took their LVT twin, and 8 were LVT already. The worst gate pin,
``u_grid_buffer.gen_bank[2].u_sram.u_clock_gate.u_icg/CLK`` at 80.2 ps, was
left alone. Its net ``clock_slew_net_20114339`` feeds the gates of grid SRAM
banks 1 and 2, so it has two loads, and moving it moves both SRAM clocks.

The global router routed only the 29 nets without wires (2,523 um, 11 s). In
every one the guides left M2 to M5 in the pin gcells only and ran on M6 and
M7. The session took 3 min 20 s and 6.1 GB.

Detailed route
--------------

The router held 167,519 nets (3,074,404 shapes) and freed none, since the step
adds no cell. It was clean after its second pass.

====== =========================== ============ ============
pass   violations after it         time         peak memory
====== =========================== ============ ============
0      16 (15 shorts on M6, 1      9 min 7 s    17.4 GB
       recheck)
1      0                           10 min 18 s  18.5 GB
====== =========================== ============ ============

The whole session, with holding and extraction, took 22 min 1 s and peaked at
18.9 GB of resident memory. The DRC report is empty and every net is routed.

Result
------

Figures at TT unless named otherwise. The view's setup and hold are
``eco_route_report.tcl`` on each database. "Measure" differences are
``clock_slew_measure.tcl`` against the same script on run 32's route, with
``GATES`` set to the 29 gates and the SRAM gate above. "Kept SLVT" is the
routed result with ``clock_balance_237`` back on its SLVT cell, a swap made
after the route and outside the step (see below).

=================================== =========== ============= =============
item                                run 32      gate step     kept SLVT at
                                                              ``_269640_``
=================================== =========== ============= =============
gate clock pins over 60 ps          18          3             3
worst gate clock pin                80.2        80.2          80.2
the 29 gate pins                    52.9-77.8   30.6-68.9     30.6-67.1
``_269640_/CLK``                    55.9        68.9          66.5
``_269731_/CLK``                    77.8        67.1          67.1
register clock pins, worst          54.8        54.8          54.8
branch shift at TT                  0           -8.3 to +7.1  -8.3 to +3.1
branch shift at SS                  0           -8.2 to +10.2 -8.2 to +4.6
branch shift at FF                  0           -9.7 to +5.3  -9.7 to +3.1
view: worst setup at SS             +8.9        +10.2         +10.2
view: worst hold at FF              +3.0        -1.9          +0.5
measure: worst hold at SS           +5.9        +4.9          +4.9
=================================== =========== ============= =============

Slews and shifts are in ps, a branch's shift being that of the mean latency
of the registers below its gate. The measure's own worst setup at SS moved by
+6.8 ps (+21.5 ps with the SLVT cell kept), but it runs through paths that the
view cuts (-401.7 ps on run 32), so only the view's figure is a slack. 27 of
the 29 gate pins read 30.6 to 52.8 ps.
The register pins keep their worst of 54.8 ps, and the own check
(``make check-clock-ports``, with ``CLOCK_ODB`` and the three
``CLOCK_SPEF_`` variables on the step's files) still fails at TT, on the gate
pins with 80.2 ps at the SRAM gate of grid bank 2 and on the SRAM pins with
198.6 ps at grid bank 1. The port registers pass in both modes at every
corner. The farthest is 32.4 ps from the mean in func at SS (limit 47.0 ps),
against 33.0 ps when the check runs on run 32's route the same way, which
fails on the same two pins.

Two nets came out slower
------------------------

``clock_balance_net_237`` (``_269640_``) and ``clock_balance_net_318``
(``_269731_``) start side by side at x = 114 um and both run east at y = 86 to
101 um. Both were on M6 already in run 32. After the step they have 51 and 43 vias
against 11 to 23 in the other 27 nets, and 1.79 and 1.86 kOhm against 1.02 to
1.33 kOhm. Net 318 also runs beside itself, with 8.6 fF of coupling between
two of its own runs. With every other wire held, the first pass's 15 shorts on
M6 could be cleared only by moving the new nets, and we read these two
detours as the router's way of doing so. The DRC report of the first pass was
not kept, so the shorts' places are not known.

The hold miss at FF comes from the first of them. The worst path is the scan
path from ``gen_lane[0].u_tone_lane.beams[41]`` into
``u_grid_buffer.grid_data[115]``, whose clock comes through ``_269640_``. Its
slack at FF fell from +4.0 ps on run 32 to -1.9 ps, and the routed ECO's hold
repair had already run when the step shifted the branch.

The LVT twin
------------

We measured the route with all 21 swapped drivers on SLVT as well. Then 20
of their branches come 4.5 to 12.1 ps earlier at TT, against -8.3 to +0.7 ps
with the LVT twin, and at SS and FF the twin is nearer to run 32 too (at SS
``_269761_`` reads +4.6 ps either way). The exception is
``clock_balance_237``, whose slower wire had already made its branch late.
With SLVT its branch is +3.1 ps at TT instead of +7.1, and hold at FF comes
back to +0.5 ps. The step itself swaps every SLVT driver, since which choice
keeps a branch in step is known only after the route.

Failed and not run
------------------

* A second route was tried with the held wiring on M6 and M7 inside the gate
  nets' guides left free (224 nets), so that the router could move it instead
  of the two nets. It reached 29.5 GB within 7 minutes of its first pass and
  was stopped, and that change was not kept.
* The gate item still fails on the two-load net of the grid SRAM gates and on
  ``_269640_`` and ``_269731_``. No route was tried in which the held
  neighbours of these two nets lose their wires and are routed with them.
* Hold is not repaired after the step. Run in the chain, the step would leave
  run 32 with -1.9 ps of hold at FF.
* The sign-off command was not run on the result. The "kept SLVT" database is
  a trial only.

Macro row turned over (run 34)
==============================

The fifth attempt at the SRAM pins shortens the wire. The fakeram's clock
pin sits at the top of its pin edge, 83.7 um above the macro's lower edge,
and the macros stand on the north edge, so upright (R0 and MY) every clock
pin was at the head of its channel. Turned over (MX facing west, R180
facing east) the pin edge stays vertical and the clock pin comes to the
mouth, 0.26 um above the macro's lower edge, where the SRAM gate already
sits. The read data pins go to the channel heads instead, and the write
data, address and enables come nearer the mouth.

Run 34 took run 33's synthesis and floorplan database and ran the macro,
pin, power grid, scan swap, placement, tree and global route stages of the
turned row at the pinned thread counts. In that run ``place_macro`` lifted
each turned macro 0.024 um above the core's top edge, where its M4 pins
land on the tracks; ``check_floorplan.tcl`` failed it for leaving the
core, and commit 5c7857b now places the turned macros 0.024 um below the
edge instead. The 0.024 um does not change the figures below.

================================ ============== ==============
figure                           run 33         run 34
================================ ============== ==============
setup after placement            +8.5 ps        -183.1 ps
setup after the tree stage       +11.8 ps       -40.0 ps
hold after the tree stage        +10.5 ps       +11.7 ps
global route overflow            0              0
global route wire                1,458,175 um   1,508,650 um
setup after global route         +6.3 ps        +5.8 ps
hold after global route          +15.0 ps       +15.0 ps
hold buffers (SRAM inputs)       11,296 (0)     10,902 (142)
cell area after global route     23,341 um2     23,190 um2
SRAM clock pins, estimate at SS  118.2 to       55.1 to
                                 192.4 ps       55.7 ps
================================ ============== ==============

The SRAM figures are the route estimate at SS that ``grt.tcl`` writes
(``5_1_sram_clock.txt``); the gate drives about 5 um of wire into the
pin's 25 fF. The TT figure is known only after detailed route and
extraction. So short a net is bound by the gate's own edge, which the plan
scales by about 0.66 from SS to TT, so we expect some 37 ps there.

Placement paid for the data pins at the channel heads. The grid capture
registers, which sat at the channel mouths (y 90.5 to 104.0 um in run 33),
spread over y 2.2 to 188.7 um and far to the west and east, since their
SRAM pins are now 47 to 84 um up the channels and global placement pulls
them towards the nearest rows at that height. The worst path after
placement ran from ``u_grid_buffer.transport_bank[1]`` through the read
multiplexers to ``grid_data[8]``. The tree stage's setup repair took it
back, and its worst path (-40.0 ps) is a crossing from
``status_request`` into its synchronizer, which global route's repair
met. After global route the block has run 33's setup and hold with 394
fewer hold buffers, 142 of them now on SRAM input paths, because the SRAM
clocks arrive earlier and the tap search gives leads of 16.6 to 57.6 ps at
FF against its 60 ps aim.

The detailed route of run 34 (``drt.tcl`` at 12 threads on the global
route above) followed run 33's course pass by pass:

============ ============ ============
violations   run 33       run 34
============ ============ ============
after pass 0 44,938       44,187
after pass 1 6,237        6,395
after pass 2 4,010        3,984
after pass 3 137          153
after pass 4 8            8
after pass 5 0            0
============ ============ ============

It was clean after six passes in 2 h 40 min 42 s (run 33: 2 h 25 min 21 s)
at a peak of 47.8 GB, with up to 7.0 GB in swap. We extracted it with
``eco_parasitics.tcl`` and ran the own clock check's func sessions on it
(``make clock-ports-func-<corner>`` with ``CLOCK_ODB`` and the SPEF on
``5_2_route``), before any ECO stage:

============================== ================= =================
func, after detailed route     run 34 at TT      run 34 at SS
============================== ================= =================
SRAM clock pins                36.8 to 38.0 ps   54.2 to 55.5 ps
gate clock pins over 60 ps     4 of 486          11 of 486
worst gate clock pin           95.1 ps           99.9 ps
register pins over 60 ps       19 of 21,978      45 of 21,978
worst register clock pin       64.1 ps           71.0 ps
port register from the mean    67.8 ps           90.8 ps
============================== ================= =================

The SRAM clock pins meet the limit with 22 ps to spare at TT, where the
release read 101.8 to 182.2 ps. The turned row brings two new misses,
both at the scattered capture registers: the port register farthest from
the mean is ``u_grid_buffer.gen_bank[0].u_sram.capture[33]`` (67.8 ps at
TT against 47.0 ps), and the worst register clock pin is a capture
register of estimate bank 2 (64.1 ps). The worst gate pin is
``clone_1__269555_/CLK``. The release's figures are after the ECO stages,
which give slow clock drivers their SLVT twins, so these are not yet
comparable with them. The capture registers must stay at the channel
mouths, for instance in a placement region there, before the turned row
can go into a release.

Not run: the ECO stages and the sign-off command. The early sign-off passes
on run 34's placement, and so does the floorplan check except for the
0.024 um lift that commit 5c7857b removes.

Gate nets halved in the tree stage (run 35)
===========================================

The fifth attempt at the gates works where the long nets are made. The
balancing step in ``clock_balance.tcl`` gives a register-enable gate that
takes an earlier tap a BUFx6f beside the tap's driver, and that buffer then
drives the whole wire to the gate. A probe with the flow's timing view read
every gate clock pin of run 33 at SS on the tree stage's placement estimate
and after the route (``6_final.spef``). All 14 pins over 60 ps at TT are
one-load nets of 68 to 96 um, 13 of them from such a balance buffer; the
estimate gave them 43.5 to 61.7 ps at SS, under the slew step's 62 ps
target, and the route 63.4 to 79.3 ps. Over all 433 one-load gate nets the
routed slew was 0.75 to 1.68 times the estimate, so no target on the
estimate separates them.

Commit 01302f9 (branch ``gate-wire``) puts the balance buffer halfway between the tap's
driver and the gate, and ``clock_slew.tcl`` splits every buffer-driven net
with one to three loads that reaches over 70 um, whatever its estimate.
Run 35 ran the tree stage and global route of that commit on run 33's
placement, with the legalization of ``flow/scripts/legalize.tcl`` in
global route.

================================== ============ ============
tree stage, placement estimate     run 33       run 35
================================== ============ ============
one-load gate nets over 70 um      91           0
longest one-load gate net          96.0 um      68.7 um
gate clock pins over 50 ps at SS   65           14
worst gate clock pin at SS         61.7 ps      55.9 ps
slew buffers added                 216          95
latest unit branch at SS           470.8 ps     487.8 ps
setup after the tree stage         +11.8 ps     +11.3 ps
hold after the tree stage          +10.5 ps     -204.4 ps
================================== ============ ============

The hold miss is new. The stage's hold repair stopped (RSZ-0064) at
-203.4 ps after 674 buffers, on the APB scan chain
(``status_select[1]`` into ``committed_sigma2[11]/SI``), whose 300 ps hold
uncertainty asks for about 330 ps of delay a link; in run 33 the same
repair met its 15 ps margin. We have not found why the changed clk branches
stop the repair on a pclk chain. The same repair on run 35's tree
database, run again with ``-verbose``, ran some 9,900 iterations with the
worst endpoint stuck at -203.4 ps, and with ``-max_iterations 40000`` it
ended the same way. Global route of run 35 repaired setup to +5.5 ps and
was stopped during its hold repair, after 45 minutes, to leave memory for
run 34's detailed route.

Not run: detailed route, the ECO stages and the own clock check, so the
routed slew of the gate pins is not known. The change was kept on a branch
of its own (``gate-wire``), which this repository did not keep, and is not
in the flow at this commit.

Capture registers at the channel mouths (run 36)
================================================

Run 34 left the capture registers where global placement pulled them, to
the rows at the height of their read data pins, which lie at the channel
heads of the turned row. ``global_place.tcl`` now sets out each macro's
capture registers (the registers on its read data outputs, found by
connectivity) before global placement, in a block under the macro beside
its pin edge, at most 30 um wide and about 60% full, and holds them there
(FIRM) while the rest is placed. They are freed for legalization.

Run 36 took the RTL of 07b05a3 from synthesis through global route with
this placement and with the reset bound of ``runs/stream_faults.rst``. The
tree stage and global route ran from their scripts at the pinned thread
counts, outside make, because the SDC had changed after placement and make
would have started again from synthesis. The changed SDC touches only the
input delay of ``rst_n``, and placement reads no other part of it in a way
that this changes.

================================ ============== ============== ==============
figure                           run 33         run 34         run 36
================================ ============== ============== ==============
capture registers, y range       90.5 to        2.2 to         98.3 to
                                 104.0 um       188.7 um       103.7 um
                                                               (136 to 141 um
                                                               under the
                                                               accumulators)
setup after placement            +8.5 ps        -183.1 ps      +32.1 ps
setup after the tree stage       +11.8 ps       -40.0 ps       -56.6 ps
hold after the tree stage        +10.5 ps       +11.7 ps       +9.1 ps
global route overflow            0              0              0
global route wire                1,458,175 um   1,508,650 um   1,484,741 um
setup after global route         +6.3 ps        +5.8 ps        +1.1 ps
hold after global route          +15.0 ps       +15.0 ps       +15.0 ps
hold buffers                     11,296         10,902         10,576
SRAM clock pins, estimate at SS  118.2 to       55.1 to        54.5 to
                                 192.4 ps       55.7 ps        55.8 ps
================================ ============== ============== ==============

The tree stage's setup miss after the SDC is read again on the finished
tree (-56.6 ps) is a path into the enable of a clone of the output stage's
unit gate, which global route's repair met.

The own clock check's func sessions on run 36's global route, with the
placement estimate for parasitics (``make clock-ports-func-<corner>`` with
``CLOCK_ODB`` on ``5_1_grt.odb``), read:

============================== ================= =================
func, global route estimate    TT                SS
============================== ================= =================
SRAM clock pins                37.1 to 38.7 ps   54.6 to 56.3 ps
register pins over 60 ps       0 of 21,978       4 of 21,978
gate pins over 60 ps           0 of 486          9 of 486
port register from the mean    51.9 ps           55.2 ps
============================== ================= =================

The capture registers are no longer the farthest port registers. The late
ones now are 52 report field registers and 2 beat registers of the report
readout, up to 51.9 ps after the mean at TT (limit 47.05). Their gate takes
its clock through the output stage's branch root, which the tree builder
placed 120 um west of its unit gate at the centre of the branch's nine
gates, then through a balance buffer beside that root and a slew buffer
that bring the clock 145 um back east: about 265 um of wire before the
gate. The port balancing step speeds up early port registers only, and
this is the wire that run 35 found at the gates. The estimate is not the
routed figure: after its detailed route run 34 read gate pins up to 95.1
ps at TT, where this estimate puts none over 60 ps.

Not run: detailed route, the ECO stages and the sign-off command on run
36; it served to judge the placement, and the next full run takes the
mended RTL.

Gate nets halved in the tree stage again (run 41)
=================================================

Commit da787ae writes run 35's change again, since its branch was not
kept. ``clock_balance.tcl`` puts each balance buffer halfway between the
driver of the net that its gate takes and the gate, and ``clock_slew.tcl``
gives every buffer net of one to three clock gates or registers, with no
buffer or macro among its loads, that reaches further than 45 um from its
driver (along x plus y, pin to pin) a BUFx12f halfway, whatever its
estimated slew. The bound is lower than run 35's 70 um, since one-load
gate nets of 60 to 90 um read 58 to 88.8 ps at TT routed in runs 31 and
40. The slew report (``4_1_clock_slew.txt``) gives each split with its
reach, and the longest such net left.

Run 41 built the RTL at commit 03c8e92 from synthesis in an empty build
folder at the pinned thread counts, in one call of ``make signoff
THREADS=12 SIGNOFF_ARGS=--record``. Run 40's build folder was not kept, so
the mend could not be an ECO on run 40's database. An earlier build of the
same flow (``make place``, ``make cts`` and ``make signoff`` at
``THREADS=12``) was stopped in the detailed route's second pass and its
folder was not kept; run 41 repeated its figures below exactly up to
global route. Synthesis gave 155,598 cells with buffers and ties (155,590 in
run 40, whose RTL differed by the place of one declaration), and setup
after placement read -38.8 ps, as in run 40.

================================== ============== ==============
figure                             run 40         run 41
================================== ============== ==============
register-enable gates moved        \-             464
longest buffer net to one to       \-             116.5 um before
three gates or registers,                         the slew step,
placement                                         59.1 um after
longest such net to a gate         \-             45.0 um
slew buffers added                 \-             271, 227 of them
                                                  by reach
setup after the tree stage         -36.2 ps       -44.3 ps
hold after the tree stage          -175.7 ps      -52.7 ps
hold buffers after the tree        9,473          12,563
setup after global route           +0.3 ps        -9.8 ps
hold after global route            +15.0 ps       +14.8 ps
hold buffers after global route    11,430         14,198
global route overflow              0              0
cell area after global route       24,493 um2     24,779 um2
================================== ============== ==============

The two nets of 59 um after the slew step are register nets of two and
three loads from BUFx12f buffers that the fourth and last round of the
step made; no gate net is longer than 45.0 um. Run 40's figures for the
rows with a dash were not kept. The tree stage's hold repair again stopped
with RSZ-0064 on the APB scan chain, here at -55.9 ps after one call
(-324.8 ps before it, as in run 40), and global route's repair took hold to
+14.8 ps.

Global route reads one new kind of miss. With the balance buffers halfway
to their gates, the last branch delay buffer of one unit
(``clock_branch_delay_23``, a BUFx4f) drives 42 of them and the unit's
tree root over 34 by 77 um, and its loads read up to 330.9 ps of slew at
SS on the global route estimate, against the limit of 320 ps; 25 pins miss.
The same net at the unit gate's output held the buffers beside one another
before. A probe on ``5_1_grt.odb`` (the stage's own view, outside the
flow) read 294.7 ps with the buffer's SLVT twin. The ECO swapped the
drivers of slew misses only after its setup rounds, which would move this
unit's clock after setup had been judged, so commit 03c8e92 gives the
drivers of clock-net slew misses their SLVT twin together with the
clock-pin slew drivers, before the setup and hold swaps. The tree stage
does not yet size the last branch delay buffer for its load.

The detailed route ran at 12 threads. Its first pass took 1 h 10 min and
left 47,263 violations (45,955 in run 40), its second 1 h 51 min and left
7,067 (7,026 in run 40), with 45 to 47 GB in use and up to 8 GB of swap;
run 40's whole detailed route, seven passes, took 2 h 37 min. The call was
stopped 13 minutes into the third pass, 3 h 31 min into the detailed
route, since the ECO stages and the sign-off (about 2 h 10 min in run 40)
could no longer follow in the time left to the run.

A probe outside the flow (each buffer net of one to three loads with no
buffer or macro among them, x plus y from driver pin to the farthest load
pin) read run 41's databases: before the slew step (``4_0_tree.odb``) the
longest such net with a gate reached 116.5 um (``clock_balance_206``) and
206 gate nets reached over 45 um; after it (``4_1_tree.odb``), and again
after the tree stage's hold repair and after global route, the longest
with a gate reached 45.0 um (``clock_balance_363``) and none over 45 um,
and the longest to registers alone 59.1 um (59.3 um in ``4_cts.odb``).

Not run on run 41: the rest of the detailed route, the ECO stages, fill,
GDS, the sign-off command and the own checks. No routed figure of the gate
nets exists for this flow. The same call resumes from global route's
database where the build folder is kept, and from synthesis where it is not.

What follows
============

The SRAM clock pins meet the bound since the macro row was turned over
(run 40: 36.6 to 39.0 ps at TT). For the gates, run 41 is to be routed,
taken through the ECO stages and signed off, and the own clock check read
on its final layout; a pass with no gate over 60 ps at TT closes the item.
The routed ECO's gate step (``eco_gate_slew.tcl``) stays outside the chain.
