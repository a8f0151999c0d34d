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

What follows
============

The SRAM clock pins cannot meet 60 ps by routing alone under the flow's
extraction. The wire from the channel mouth must get shorter: a site for a
clock buffer near each macro's clock pin, or macro orientations that put
the pin at the mouth. Either is a floorplan change with a new route, and
the SRAM gates then need a later tap to keep setup into the estimate banks.

For the gates, a step in the routed ECO before its incremental global
route: judge clock-gate and register pins at TT, and for each one-load
clock net over about 55 ps destroy its wire, take M2 to M5 out over its
pins grown by at least one gcell each way, give an SLVT driver back its LVT
cell, and route it with the stage's other nets. The branch shifts of up to
10 ps must then be checked against hold.
