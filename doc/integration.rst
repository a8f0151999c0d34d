==================
Integration notes
==================

``evm_analyzer`` is one flat ASAP7 block of 384.48 x 192.24 um with eight
SRAMs along its north edge. It takes a valid-only tone stream and a weight
load on the west edge, sends equalized tones and per-RB reports on the east
edge, and has its APB port, clocks, resets and scan on the south edge. The
baseband chip places 20 instances. This document gives the chip team what
it needs to place, connect, time and power them.

Every figure here comes from run 32, the layout with the three-level clock
structure built from a fresh clone (run record "Layout from a fresh
clone"), unless another run is named. The sign-off command passes run 32
with 27 checks. Setup is met with 8.9 ps to spare at SS and hold with
3.0 ps at FF. Run 32 is not the release, since it took two calls of ``make
signoff``, and the own clock check misses clock-pin slew at clock gates and
at the SRAMs (Estimates and open items). Release 1.0 is run 33, one call
from a fresh clone, whose route took run 29's course, so that its layout
and every sign-off figure equal run 31's (setup +3.6 ps at SS, hold
+0.3 ps at SS and +3.1 ps at FF). The tables below have not been made
again from run 33's build folder. ``make integration-figures``
compares run 32's hand-off views again and prints every run-dependent
figure and table of this document from its build folder (Regenerating the
figures). Run 31, from run 29's route, has the same synthesized netlist
and floorplan, and its figures are given where they help to judge a
margin.

Hand-off views
==============

``make handoff-views`` (also run by ``make signoff``) writes the views into
``build/handoff`` from the final database, ``6_final.odb``. ``make
compare-views`` compares them with the layout and with the sign-off of the
same layout. The last column gives run 32's result.

============================ ====================================== ================================== ==================================
view                         how it is made                         compared with                      run 32
============================ ====================================== ================================== ==================================
``evm_analyzer.gds``         the platform's stream-out of the       the flow's ``6_final.gds``,        equal
                             final DEF                              byte by byte (``compare-copies``)
``evm_analyzer.lef``         ``write_abstract_lef                   the final database's block         no pin differs, every used layer
                             -bloat_occupied_layers``               terminals and the layers its       is covered (see Outline and pins)
                                                                    shapes use (``compare-lef``)
``evm_analyzer.v``           ``write_verilog`` without taps,        the netlist that the sign-off      equal
                             fillers and decaps                     exported and timed
                                                                    (``compare-copies``)
``evm_analyzer_physical.v``  ``write_verilog -include_pwr_gnd``     not compared (the sign-off's LVS   \-
                                                                    reads its own export)
``evm_analyzer_func.sdc``,   ``write_sdc`` after reading the mode's not compared                       \-
``evm_analyzer_shift.sdc``   constraints on the SS extraction
``evm_analyzer_*.spef``      the final stage's extraction, copied   the extraction that the sign-off   equal at SS, TT and FF apart from
                             once per corner                        timed at that corner               the date line
                                                                    (``compare-copies``)
``evm_analyzer_*.lib``       ``write_timing_model`` in functional   the sign-off timing of the same    186 arcs, no failure (see
                             mode, one session per corner           ports (``compare-liberty``)        Timing model)
============================ ====================================== ================================== ==================================

ASAP7 has one extraction rule set, so the three SPEF files are the same
extraction, and the corner lies in the Liberty only. The SDC files are
written in ps and fF. Their ``-reference_pin`` registers were picked at SS
(see Port timing), while the sign-off picks them afresh at each corner.

Outline and pins
================

The LEF abstract is the die outline, 384.48 x 192.24 um, with its origin at
the lower left. Every pin is a 0.5 um stub on the outline. ``compare-lef``
found all 570 pins of the database in the abstract with the same name,
direction, use, layer and rectangle (568 signal and 125 supply
rectangles), and no pin that the database lacks.

=========== ================ ====== =========== ===================== ==========
edge        interface        pins   layers      position (um)          pitch (um)
=========== ================ ====== =========== ===================== ==========
west        tone stream      212    M4, M6      y 6.156 to 78.672      0.640
west        weight port      68     M4, M6      y 79.068 to 102.096    0.640
east        equalized tones  116    M4, M6      y 6.156 to 66.768      1.008
east        report stream    67     M4, M6      y 67.308 to 102.060    1.008
south       APB              81     M5, M7      x 106.236 to 187.212   1.984
south       resets           2      M5, M7      x 188.240, 189.228     \-
south       clocks           2      M5, M7      x 191.244, 193.232     \-
south       scan             20     M5, M7      x 195.228 to 215.248   2.048
north       none             0      \-          \-                     \-
=========== ================ ====== =========== ===================== ==========

``presetn`` is at x 188.240 um on M7, ``rst_n`` at 189.228 um on M5,
``clk`` at 191.244 um on M5 and ``pclk`` at 193.232 um on M7. The pitch is
the closest spacing of pins on one layer. Each interface
alternates between its two layers, so neighbouring pins sit on different
layers. The supply pins are the M9 straps of the power grid, 1.8 um wide
from y 2.151 to 190.089 um: 62 for ``VDD`` and 63 for ``VSS``, on a 6 um
pitch per net with the nets alternating every 3 um.

The obstruction is one rectangle on every layer from M1 to M9 (and on the
threshold-voltage layers), from the origin to 384.48 x 191.843 um. It leaves
a strip of 0.397 um along the north edge open (0.517 um in run 31, whose
obstruction ended at 191.723 um). ``compare-lef`` found no
shape of the block outside the obstruction and pins on any of the nine
layers it uses (M1 to M9, with M8 and M9 holding the power grid only), so a
chip wire in that strip cannot touch the block.

Placing instances
-----------------

Only the north edge has no pins. Two instances can therefore abut north
edge to north edge, one mirrored about the x axis, and no instance can abut
a west, east or south edge. There the chip needs a routing channel. The
west edge alone brings 280 pins in on horizontal M4 and M6 within 96 um,
one every 0.64 to 0.672 um per layer against track pitches of 0.048 um
(M4) and 0.064 um (M6), so the chip can reach them straight on those
layers or turn onto M5 and M7 inside the channel. If a second instance
faces it with its east edge (183 pins in the same rows), both sets must
turn in one channel. The channel width is the chip's to size from its own
track plan. The block needs no
halo of its own beyond its outline, since its rows stop 4.32 um inside the
west and east edges and 2.16 um inside the south and north edges.

Port timing
===========

Every port budget counts from the mean arrival of the port's clock at the
block's registers, not from the clock pin. The SDC asks the sign-off
command's SDC procedures for the register nearest the mean and uses it as the ``-reference_pin`` of
every ``set_input_delay`` and ``set_output_delay``. A budget of 420 ps on
``tone_data`` therefore means that the chip may bring the data up to 420 ps
after the edge as the block's registers see it on average, which is 420 ps
plus the mean insertion delay after the edge at ``clk``.

================ ============================================ ====== ======== ==========
interface        ports                                        clock  input    output
================ ============================================ ====== ======== ==========
tone stream      ``tone_*``                                   clk    420 ps   \-
weight port      ``weight_*``                                 clk    380 ps   380 ps
equalized tones  ``eq_*``                                     clk    \-       470 ps
report stream    ``report_*``                                 clk    400 ps   400 ps
APB              ``apb_*``, ``scan_in[8]``, ``scan_out[8]``   pclk   4 ns     4 ns
core scan        ``scan_in[7:0]``, ``scan_out[7:0]``          clk    400 ps   400 ps
================ ============================================ ====== ======== ==========

Every minimum delay is 0. Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and
every output carries 4 fF. ``clk`` has 30 ps of setup and 8 ps of hold
uncertainty, ``pclk`` 0.3 ns. In ``shift`` every budget is 4 ns on a 10 ns
period.

The slack that the block leaves on each interface in run 32, from the
sign-off's endpoint lists in functional mode (``scripts/interface_slack.py``):

================ ========= ======== ======== ========
interface        setup SS  hold SS  setup FF hold FF
================ ========= ======== ======== ========
tone stream      97.1      59.3     252.2    26.0
weight port      83.6      69.1     292.9    33.3
equalized tones  182.4     71.5     318.8    25.1
report stream    35.1      69.5     236.2    26.3
APB              3,294.2   309.0    4,475.5  15.0
scan (func)      182.9     44.8     325.9    20.9
================ ========= ======== ======== ========

The figures are in ps, the worst over every endpoint whose worst path
starts or ends at a port of the interface. The APB row holds the APB chain's
``scan_in[8]`` and ``scan_out[8]``. The report stream has the least setup to
spare at SS, 35.1 ps from ``report_ready`` (13.6 ps in run 31), and the
least hold is 15.0 ps at FF from ``scan_in[8]`` into the first register of
the APB chain. Run 17's tone stream had missed hold at FF by 6.2 ps from
``tone_valid``.

Timing model
============

The Liberty models are written by OpenSTA's ``write_timing_model`` from the
final netlist, the extraction and the functional constraints, one session
per corner. The timer counts a port's driving cell into the arrivals it
starts, and that includes the clock port, whose driver would then sit in
every arc. ``flow/scripts/handoff.tcl`` therefore reads a copy of the
functional SDC with every ``set_driving_cell`` taken out. In run 32 that
copy (``build/clockcheck/func_model.sdc``) has no ``set_driving_cell``, so
the models are free of the clock driver, as they should be. The SDC files
of the hand-off keep the drivers (342 lines in ``evm_analyzer_func.sdc``),
for a block-level run.

``compare-liberty`` times the final layout in one session at SS, TT and FF
with the sign-off's libraries, extraction and functional SDC, and puts each
model arc beside the same path:

* for an input, the model's setup value against the setup that the
  sign-off path implies at the port, the capture edge less the uncertainty,
  the arrival at the port and the slack;
* for an output, the model's clock-to-output delay at the SDC's 4 fF
  against the sign-off arrival at the port.

A positive difference means that the model is optimistic. Two parts of it
are known. The model is written without the 5% OCV derates, since
``write_timing_model`` sets all derates aside while it measures (``ocv``,
estimated as 5% of the data path and of the capture clock path). The
sign-off also clocks the block through the ``BUFx2`` driver of the clock
port, which in the chip is the chip's own tree, so it stays in ``rest``. At
SS the sign-off's setup path reports show that driver as 45.1 ps late at the
launch and 38.9 ps early at the capture at ``clk`` (26.1 and 22.5 ps at FF).
It adds to the output arrivals and subtracts from the input setup, so
``rest`` is about +45 ps on outputs and -39 ps on inputs at SS when the
model is right.

The kit's ICG cells condition their clock arc (``CLK`` to ``GCLK``) on
``ENA`` and ``SE``. With that condition the timer found no path into the
registers behind a gate enabled from an input: the tone input's port
registers are clocked through a gate enabled from ``tone_valid``, and
models written so had no arc for 214 inputs (``tone_data``,
``tone_slot``, ``tone_symbol``, ``tone_index``, ``scan_in[0]``,
``scan_in[2]`` and ``rst_n``), on which ``compare-liberty`` failed. The
model sessions therefore read a run-time copy of the kit's sequential
Liberty without the condition (``build/handoff_liberty``), as the sign-off
command's timing does, and the models have arcs for every input but
``scan_en`` and ``scan_mode``. The same holds for a chip-level run that
times the block's netlist and SPEF flat. With the kit's ICG Liberty as it
is, such a run finds no path into those port registers, so it must read the
ICG cells without the condition, as the sign-off does.

Run 32, one rising transition per port, in ps (``build/integration/handoff_compare/liberty.txt`` holds every port, transition and corner):

=============== ====== ================ ======= ======== ========== ====== ======
port            corner arc              model   sign-off difference ocv    rest
=============== ====== ================ ======= ======== ========== ====== ======
tone_valid      SS     setup            -120.6  -117.2   3.5        38.5   -35.1
tone_valid      FF     setup            -89.9   -85.1    4.9        21.8   -16.9
tone_data[0]    SS     setup            -262.4  -266.8   -4.4       30.8   -35.1
tone_data[0]    FF     setup            -175.8  -170.2   5.6        18.0   -12.4
weight_valid    SS     setup            -111.0  -115.5   -4.5       30.3   -34.7
weight_valid    FF     setup            -84.5   -79.4    5.1        17.4   -12.3
report_ready    SS     setup            -54.0   -50.8    3.2        39.1   -35.8
apb_sel         SS     setup (pclk)     1356.7  1407.7   51.0       81.4   -30.4
scan_in[0]      SS     setup            -224.7  -226.3   -1.6       33.9   -35.5
eq_valid        SS     clk to output    669.2   748.0    78.9       35.6   43.2
eq_valid        FF     clk to output    387.6   424.1    36.5       20.2   16.3
eq_layer0[0]    SS     clk to output    614.4   690.3    75.9       32.9   43.0
report_data[0]  SS     clk to output    652.0   729.8    77.8       34.8   43.0
apb_rdata[0]    SS     pclk to output   1161.2  1261.2   100.0      60.1   40.0
scan_out[0]     SS     clk to output    670.0   748.4    78.3       35.6   42.7
=============== ====== ================ ======= ======== ========== ====== ======

``compare-liberty`` compared 186 arcs at SS, TT and FF and found no
failure. At SS, ``rest`` is -37.0 to -34.0 ps on the ``clk`` inputs and
+42.6 to +43.6 ps on the ``clk`` outputs, within about 5 ps of the clock
driver, and -32.1 to -30.2 and +39.1 to +40.0 ps on the ``pclk`` ports. At
FF it is -16.9 to -11.9 ps on inputs and +16.0 to +16.7 ps on outputs. The
models therefore follow the sign-off timing of the layout once the driver is
set aside. What they leave out is the OCV. At SS the sign-off arrival at an
output is up to 78.9 ps later than the model's on the ``clk`` ports and
100.0 ps on the ``pclk`` ports, the OCV and the driver together. The chip
must therefore derate the model's arcs by 5% late and early
(``set_timing_derate -cell_delay`` and ``-cell_check`` on the instances)
or time against the block budgets, which the sign-off met with OCV.

``weight_ready``, ``report_valid`` and ``apb_ready`` are also reached from
the reset ports through the gate that forces them low, so for outputs the
comparison takes the worst path launched by a register.

What was not compared:

* hold arcs, and the minimum clock-to-output delay, which the model does not
  have (its output tables hold the maximum only, so a chip hold check at a
  receiver uses the maximum delay);
* the clock tree arcs, other than printing them beside the measured
  insertion delay;
* the ``rst_n`` and ``presetn`` arcs (recovery and the reset-to-ready paths);
* the shift mode, for which no model is written;
* every port but the ones in the table, and input slews other than the
  ideal one at which the model was written.

Clocks
======

Insertion delay in run 32, in ps. The mean is over all registers (21,644 on
``clk`` and 334 on ``pclk``), as the budgets use it. The port registers are
the 481 registers on ``clk`` port paths and the 183 on ``pclk``, from the
project's clock check. The model columns are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of that corner's Liberty model.

===== ====== ====== ================= ============== ============
clock corner mean   all registers     port registers model arcs
===== ====== ====== ================= ============== ============
clk   SS     486.7  379.3 to 617.5    453.8 to 516.0 294.3, 593.0
clk   TT     357.3  280.6 to 455.5    329.7 to 383.0 229.6, 439.1
clk   FF     285.0  225.2 to 368.3    259.4 to 308.6 193.0, 359.1
pclk  SS     192.6  97.7 to 218.5     97.7 to 197.6  58.5, 189.0
pclk  TT     142.4  72.8 to 161.2     72.8 to 145.0  47.8, 143.3
pclk  FF     114.3  59.1 to 128.8     59.1 to 115.4  42.2, 117.5
===== ====== ====== ================= ============== ============

The register figures include the 5% OCV derates and the ``BUFx2`` driver of
the sign-off, the model arcs neither. The sign-off finds every ``clk`` port
register within 33.0 ps of the mean at SS (27.6 ps at TT, 25.6 ps at FF)
against its limit of 47.05 ps, and the ``pclk`` port registers within
94.9 ps against 500 ps.

The budgets count from the mean over all registers, so the chip's tree must
deliver the edge at the block's clock pin earlier than at its own
neighbouring registers by that mean insertion delay, at every corner. The
model's ``max_clock_tree_path`` is the latest register, not the mean. A
clock tree builder that balances the pin to it puts the block 106 ps late
at SS (593.0 against 486.7 ps), which the input budgets cannot absorb. The
chip should set the block's insertion delay to the mean in the table
instead.

``clk`` and ``pclk`` are asynchronous. Every path between them is a held
crossing bounded by ``set_max_delay -ignore_clock_latency`` of one
destination period, so the chip's trees need no relation between them.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain. Each must be held low for at least four ``pclk`` cycles (40 ns),
with both clocks running. That length covers both synchronizers and the
handshakes that cross between the domains. ``weight_ready``,
``report_valid`` and ``apb_ready`` are forced low from the first cycle of
their domain's reset, so no transfer is taken or offered during it.

A core reset alone loses the core's slots, buffers, counters and weights.
The APB registers keep their values, and the APB side sends the last
committed configuration again without a write. A COMMIT that the core had
not taken when the reset began completes after the reset. An APB reset alone
returns the registers to their reset values and leaves the core and its
status untouched, so the core keeps the set it last took. A tone that
arrives while the core is in reset, or up to 62 cycles after the cycle in
which ``rst_n`` rises, is ignored and not counted, and tones are checked as
usual from 64 cycles after that cycle ("Ports and registers", Tone
stream). The wait covers the configuration that the APB side sends again,
so the first slot after a core reset uses the committed set.

Bring-up:

1. Start ``clk`` and ``pclk`` with ``scan_en`` and ``scan_mode`` at 0, and
   hold both resets low for at least 40 ns.
2. Release the resets, in either order.
3. Write the configuration registers and then COMMIT. The COMMIT completes
   once the core has taken the set.
4. Load the weights. ``weight_ready`` is open from reset until the first
   tone of a slot, and the weights are undefined after every core reset
   until a load has written them.
5. Start the tone stream, at the earliest 64 cycles after ``rst_n`` rose.

In ``shift`` the reset synchronizers are bypassed by ``scan_mode`` and the
reset pins drive the resets directly.

Scan
====

Scan is full scan with clock gating, every clock gate having its test enable
on ``scan_en``. In ``shift`` both ``scan_en`` and ``scan_mode`` are 1 and
both clocks run at 100 MHz. Chains stay within one clock domain.

===== ======= ======= ================================
chain clock   length  ports
===== ======= ======= ================================
0-2   clk     2,705   ``scan_in[i]``, ``scan_out[i]``
3     clk     2,706   ``scan_in[3]``, ``scan_out[3]``
4-6   clk     2,705   ``scan_in[i]``, ``scan_out[i]``
7     clk     2,706   ``scan_in[7]``, ``scan_out[7]``
8     pclk    332     ``scan_in[8]``, ``scan_out[8]``
===== ======= ======= ================================

Chain 8 holds the APB registers.

A full load takes 2,706 shift cycles, 27.1 us at 100 MHz. Four flip-flops of
21,978 are outside the chains. In run 32 the project's flush simulation
shifted two random start states through all nine chains of the final
netlist, and every chain matched. The sign-off found shift setup met by
3,294 ps at SS (from ``apb_addr[5]``) and shift hold by 5.9 ps at SS and
3.0 ps at FF, on the same endpoints as in ``func``.

Power
=====

Power at TT (0.7 V) from the testbench's activity windows of two symbols
each (71.3 us), on run 32's final netlist and extraction, as the project's
power-ratio check of that run reported it, in mW:

============ ========== ============= ====== ============== ====== ======
window       sequential combinational clock  standard cells macros total
============ ========== ============= ====== ============== ====== ======
full load    2.751      5.308         4.902  12.960         1.609  14.569
quarter load 0.856      1.584         1.998  4.437          1.176  5.613
idle         0.221      0.418         0.979  1.618          1.031  2.649
============ ========== ============= ====== ============== ====== ======

Idle standard-cell power is 12.5% and quarter load 34.2% of full load,
against limits of 15% and 40%. In run 17, with one clock tree down to
every gate, they were 38.3% and 53.4%.

The macro figures above come from the fakeram views, which are typical only
and estimates. For the IR analysis the specification takes 6 mW for each
256x256 SRAM, 4 mW for each 256x128 and 3 mW for the 64x256, 39 mW in all
for the four, three and one of them. The sign-off's IR analysis of run 32
used 53.61 mW for the block (the power run's full-load window at TT),
40.63 mW of it in the macros, and found a static drop of 0.58% (4.07 mV)
on ``VDD`` and 0.73% (5.11 mV) on ``VSS`` against the 3% limit. Both worst
points lie beside clock buffers at about (131, 54) um. The drops
of the block and of the chip grid add, so the chip's grid must keep its own
drop at the feed points within what the chip's limit leaves after these
figures.

The chip's grid feeds the block at bumps on its M9 straps. The sign-off
models them as points on the straps under 16 um pads on a 50 um grid: 32
``VDD`` pads (x = 8.3 + 50k um for k = 0 to 7, y = 25, 75, 125 and 175 um)
and 21 ``VSS`` pads half a pitch away (x = 29.3 + 50k um for k = 0 to 6,
y = 50, 100 and 150 um), with 460 ``VDD`` and 285 ``VSS`` points in all
(``signoff/power_sources.toml``, generated by ``make power-sources``). Run
32's grid gave the same points, and its IR analysis used all of them. The
chip must feed the block at those places or denser, or the block's drop
figures no longer hold.

For 20 instances at TT the testbench windows of run 32 give 291.4 mW at
full load, 112.3 mW at quarter load and 53.0 mW idle. At the IR analysis's
load they draw 1,072 mW.

Lane latency and the lane schedule
==================================

Every tone takes exactly 63 cycles from the cycle in which its grid word is
presented to the SRAM to its cycle on ``eq_valid``. On run 32's final
netlist the workload and spread runs, from all four start states, measured
63 as the smallest and the largest latency, as the RTL runs did, and the
other ten runs pass on that netlist without reporting it. The
``LANE_LATENCY`` register (0x060) reports the smallest and largest value
seen. Tones leave in increasing ``eq_tone`` order, at least 16 cycles apart
with two lanes, and the ``eq_*`` outputs hold their last value while
``eq_valid`` is 0. The demapper may count on this.

Each lane takes one tone per 32 cycles, lane 1 starting 16 cycles after
lane 0 in the frame. Which multiplier serves which product in which cycle
is fixed by the reservation table in "Tone lane schedule" (generated by
``scripts/lane_schedule.py`` and checked by ``make check-lane-schedule``):
six multipliers, 107 products per tone, the lane's output registers loaded
in cycles 58 to 60 and ``out_valid`` in cycle 61, and two more cycles
through the output stage. That document is part of the hand-off.

Estimates and open items
========================

Resting on estimates:

* The fakeram views are typical only (clock to output 218 ps, setup and
  hold 50 ps). The sign-off derates their arcs by 10%, and every SS and FF
  figure that passes through an SRAM, including the models' arcs, rests on
  that estimate. The 64x256 has no simulation model in the kit and uses the
  project's own.
* The SRAM power for IR analysis is the specification's figure, not a
  characterisation.
* Every power figure rests on activity from simulations without cell
  delays, so glitch power is left out. The IR drop is static, with ideal
  supplies at the feed points.

Open in run 32, as the project overview lists them under Status:

* Clock-pin slew at TT misses the 60 ps limit at 18 of the 488 clock-gate
  clock pins, worst 80.2 ps at the gate of grid SRAM bank 2, and at all
  eight SRAM clock pins, 102.3 to 198.6 ps with the worst at grid SRAM
  bank 1. The project's own clock check judges these pins, and the
  register pins pass at 54.8 ps. Run 31 had 14 gates over, at worst
  71.4 ps, and 182.2 ps at the SRAMs.
* Hold has 3.0 ps to spare at FF, inside tone lane 0, and max slew 5.8 ps
  (314.2 ps at the enable of clock gate ``_269485_``), both on paths inside
  the block. Run 31 had 0.3 ps of hold at SS, so a small change in the
  layout moves these margins by a few ps.
* The block has not been built in one ``make signoff`` call from a clean
  checkout in this form. Run 32 took two calls.

Regenerating the figures
========================

After ``make signoff`` the views, the sign-off reports and the final
database are in place, and ``make compare-views`` runs every comparison and
its bad input, one OpenROAD session at a time with 4 threads. The reports go
to ``build/handoff_compare``. For another build folder, name it::

    make compare-views HANDOFF_VIEWS=$RUN/handoff HANDOFF_SIGNOFF=$RUN/signoff/evm_analyzer \
      FINAL_ODB=$RUN/flow/evm_analyzer/6_final.odb FINAL_GDS=$RUN/flow/evm_analyzer/6_final.gds

where ``$RUN`` is that run's ``build`` folder. The slack of each interface
comes from ``python3 scripts/interface_slack.py
$RUN/signoff/evm_analyzer/timing/func``, which gives run 17's, run 31's and
run 32's tables from their sign-off folders. The power, IR, scan and
clock-spread figures come from the run's own reports (``own``,
``clockcheck``, ``power``, ``flow/evm_analyzer/4_cts_scan_chains.txt`` and
the sign-off's ``report.json``).

``make integration-figures RUN=$RUN`` does all of this for one build folder.
It first looks for every report it needs and stops with a ``FAIL`` line
naming the missing ones. It then runs the comparisons of ``compare-views``
at 2 threads (``INTEGRATION_THREADS``) into
``build/integration/handoff_compare``, and ``scripts/integration_figures.py``
prints every run-dependent table of this document in its final form and
every figure of the text, each with its source, into
``build/integration/figures.txt``. A report without a figure that it looks
for stops it the same way. The times of each part go to
``build/integration/times.txt``. On run 32's build folder they were:

========================== ======== ==================================================
part                       time (s) what it does
========================== ======== ==================================================
``compare-lef``            97       abstract against the final database
``compare-lef-bad``        97       a broken abstract, which must fail
``compare-liberty``        452      models at SS, TT and FF against the sign-off paths
``compare-liberty-bad``    161      a broken slow model, which must fail
``compare-copies``         11       GDS, netlist and SPEF against their sources
``compare-copies-bad``     1        a changed netlist, which must fail
``integration-clock-slew`` 104      the own clock check's TT session on the final layout
figures                    1        ``scripts/integration_figures.py``
========================== ======== ==================================================

``integration-clock-slew`` runs the own clock check's session at TT on the
final layout again. The check now also gives the number of pins over the
limit and the range of each kind, which a build folder made before that
change lacks, run 32's among them. Its slew verdict fails as the own check
does, and only a failed measurement stops the target. The whole target
took 15 min 24 s on run 32, and the figures it printed are the ones in this
document. An earlier ``make compare-views`` on the same folder gave the
same reports.

``make integration-figures-bad RUN=$RUN``, after a run of
``integration-figures``, must see it fail twice: on a copy of the build
folder without the sign-off's ``report.json``, before any comparison
starts, and on one whose clock check report lacks the ``pclk`` port
registers.
