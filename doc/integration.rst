==================
Integration notes
==================

``evm_analyzer`` is one flat ASAP7 block of 384.48 x 192.24 um with eight
SRAMs along its north edge. It takes a valid-only tone stream and a weight
load on the west edge, sends equalized tones and per-RB reports on the east
edge, and has its APB port, clocks, resets and scan on the south edge. The
baseband chip places 20 instances. This document gives the chip team what
it needs to place, connect, time and power them.

Every figure here comes from run 33, the release run of 1.0 (release
commit 8f97751), unless another run is named. Run 33 built the block in
one call of ``make signoff`` from a fresh clone (run record "Release 1.0,
one call from a fresh clone"), and the sign-off command passes it with 28
checks under its release bars. Setup is met with 3.6 ps to spare at SS,
and hold with 0.3 ps at SS and 3.1 ps at FF. The own clock check misses
clock-pin slew at clock gates and at the SRAMs (Estimates and open items).
Run 33's route took run 29's course, so its layout and every sign-off
figure equal run 31's. The tables and the run-dependent figures of the
text come from ``make integration-figures RUN=<release build>`` on run 33,
which compares the release's hand-off views again and prints them from its
build folder (Regenerating the figures). Run 32, the layout built from a
fresh clone before the release (run record "Layout from a fresh clone"),
has the same synthesized netlist and floorplan but a route of its own, and
its figures are given where they help to judge a margin. Figures named for
run 17, run 31 or run 32 were not made again on run 33.

Hand-off views
==============

``make handoff-views`` (also run by ``make signoff``) writes the views into
``build/handoff`` from the final database, ``6_final.odb``. ``make
compare-views`` compares them with the layout and with the sign-off of the
same layout. The last column gives run 33's result.

============================ ====================================== ================================== ==================================
view                         how it is made                         compared with                      run 33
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
threshold-voltage layers), from the origin to 384.48 x 191.723 um. It leaves
a strip of 0.517 um along the north edge open (0.397 um in run 32, whose
obstruction ended at 191.843 um). ``compare-lef`` found no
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

The slack that the block leaves on each interface in run 33, from the
sign-off's endpoint lists in functional mode (``scripts/interface_slack.py``):

================ ========= ======== ======== ========
interface        setup SS  hold SS  setup FF hold FF
================ ========= ======== ======== ========
tone stream      94.7      53.7     249.7    22.9
weight port      92.1      55.3     299.6    22.0
equalized tones  181.6     78.9     315.5    28.0
report stream    13.6      78.5     232.0    27.3
APB              3,299.2   320.0    4,478.1  18.9
scan (func)      164.5     43.3     318.1    14.2
================ ========= ======== ======== ========

The figures are in ps, the worst over every endpoint whose worst path
starts or ends at a port of the interface. The APB row holds the APB chain's
``scan_in[8]`` and ``scan_out[8]``. The report stream has the least setup to
spare at SS, 13.6 ps from ``report_ready`` (35.1 ps in run 32), and the
least hold is 14.2 ps at FF from ``scan_in[7]`` into the scan input of
``u_output_stage.transport_layer0[2]`` (15.0 ps in run 32, from
``scan_in[8]``). Run 17's tone stream had missed hold at FF by 6.2 ps from
``tone_valid``.

Timing model
============

The Liberty models are written by OpenSTA's ``write_timing_model`` from the
final netlist, the extraction and the functional constraints, one session
per corner. The timer counts a port's driving cell into the arrivals it
starts, and that includes the clock port, whose driver would then sit in
every arc. ``flow/scripts/handoff.tcl`` therefore reads a copy of the
functional SDC with every ``set_driving_cell`` taken out. In run 33 that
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
SS the sign-off's setup path reports show that driver as 44.7 ps late at the
launch and 38.6 ps early at the capture at ``clk`` (25.8 and 22.2 ps at FF).
It adds to the output arrivals and subtracts from the input setup, so
``rest`` is about +45 ps on outputs and -39 ps on inputs at SS when the
model is right.

The kit's ICG cells condition their clock arc (``CLK`` to ``GCLK``) on
``ENA`` and ``SE``. With that condition the timer found no path into the
registers behind a gate enabled from an input: the tone input's port
registers are clocked through a gate enabled from ``tone_valid``, and
run 31's models, written so, had no arc for 214 inputs (``tone_data``,
``tone_slot``, ``tone_symbol``, ``tone_index``, ``scan_in[0]``,
``scan_in[2]`` and ``rst_n``), on which ``compare-liberty`` failed. The
model sessions therefore read a run-time copy of the kit's sequential
Liberty without the condition (``build/handoff_liberty``), as the sign-off
command's timing does, and the models have arcs for every input but
``scan_en`` and ``scan_mode``. The same holds for a chip-level run that
times the block's netlist and SPEF flat. With the kit's ICG Liberty as it
is, such a run finds no path into those port registers, so it must read the
ICG cells without the condition, as the sign-off does.

Run 33, one rising transition per port, in ps (``build/integration/handoff_compare/liberty.txt`` holds every port, transition and corner):

=============== ====== ================ ======= ======== ========== ====== ======
port            corner arc              model   sign-off difference ocv    rest
=============== ====== ================ ======= ======== ========== ====== ======
tone_valid      SS     setup            -116.8  -113.5   3.3        38.3   -35.1
tone_valid      FF     setup            -88.4   -82.1    6.3        21.6   -15.3
tone_data[0]    SS     setup            -264.5  -268.7   -4.3       30.8   -35.1
tone_data[0]    FF     setup            -177.3  -171.7   5.6        18.1   -12.4
weight_valid    SS     setup            -117.6  -122.8   -5.2       29.5   -34.7
weight_valid    FF     setup            -90.3   -85.8    4.5        16.8   -12.3
report_ready    SS     setup            -34.7   -29.5    5.1        40.7   -35.6
apb_sel         SS     setup (pclk)     1351.1  1401.5   50.5       80.9   -30.5
scan_in[0]      SS     setup            -215.1  -217.4   -2.2       33.3   -35.5
eq_valid        SS     clk to output    676.3   755.5    79.2       36.0   43.2
eq_valid        FF     clk to output    392.7   429.5    36.8       20.5   16.3
eq_layer0[0]    SS     clk to output    616.7   692.7    76.0       33.0   43.0
report_data[0]  SS     clk to output    657.7   735.8    78.1       35.0   43.0
apb_rdata[0]    SS     pclk to output   1154.9  1254.8   99.9       59.8   40.2
scan_out[0]     SS     clk to output    662.5   740.5    77.9       35.3   42.7
=============== ====== ================ ======= ======== ========== ====== ======

``compare-liberty`` compared 186 arcs at SS, TT and FF and found no
failure. At SS, ``rest`` is -37.0 to -33.9 ps on the ``clk`` inputs and
+42.6 to +43.6 ps on the ``clk`` outputs, within about 5 ps of the clock
driver, and -32.1 to -30.3 and +39.2 to +40.2 ps on the ``pclk`` ports. At
FF it is -15.3 to -12.0 ps on inputs and +16.0 to +16.7 ps on outputs. The
models therefore follow the sign-off timing of the layout once the driver is
set aside. What they leave out is the OCV. At SS the sign-off arrival at an
output is up to 79.3 ps later than the model's on the ``clk`` ports and
99.9 ps on the ``pclk`` ports, the OCV and the driver together. The chip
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

Insertion delay in run 33, in ps. The mean is over all registers (21,644 on
``clk`` and 334 on ``pclk``), as the budgets use it. The port registers are
the 481 registers on ``clk`` port paths and the 183 on ``pclk``, from the
project's clock check. The model columns are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of that corner's Liberty model.

===== ====== ====== ================= ============== ============
clock corner mean   all registers     port registers model arcs
===== ====== ====== ================= ============== ============
clk   SS     485.7  374.2 to 614.3    458.3 to 512.4 297.0, 589.6
clk   TT     356.4  276.3 to 455.2    331.8 to 380.1 231.4, 438.6
clk   FF     284.1  221.3 to 368.6    261.2 to 305.9 194.3, 359.3
pclk  SS     191.9  97.3 to 218.0     97.3 to 198.1  58.0, 188.3
pclk  TT     141.6  72.2 to 160.6     72.2 to 145.4  47.2, 142.6
pclk  FF     113.4  58.4 to 128.2     58.4 to 115.7  41.5, 116.8
===== ====== ====== ================= ============== ============

The register figures include the 5% OCV derates and the ``BUFx2`` driver of
the sign-off, the model arcs neither. The sign-off finds every ``clk`` port
register within 27.4 ps of the mean at SS (24.5 ps at TT, 22.9 ps at FF)
against its limit of 47.05 ps, and the ``pclk`` port registers within
94.6 ps against 500 ps.

The budgets count from the mean over all registers, so the chip's tree must
deliver the edge at the block's clock pin earlier than at its own
neighbouring registers by that mean insertion delay, at every corner. The
model's ``max_clock_tree_path`` is the latest register, not the mean. A
clock tree builder that balances the pin to it puts the block 104 ps late
at SS (589.6 against 485.7 ps), which the input budgets cannot absorb. The
chip should set the block's insertion delay to the mean in the table
instead.

``clk`` and ``pclk`` are asynchronous. Every path between them is a held
crossing bounded by ``set_max_delay -ignore_clock_latency`` of one core
period (941 ps) in both directions, so the chip's trees need no relation
between them.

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
21,978 are outside the chains. In run 33 the project's flush simulation
shifted two random start states through all nine chains of the final
netlist, and every chain matched. The sign-off found shift setup met by
3,299 ps at SS (from ``apb_addr[5]``) and shift hold by 0.3 ps at SS and
3.1 ps at FF, on the same endpoints as in ``func``.

Power
=====

Power at TT (0.7 V) from the testbench's activity windows of two symbols
each (71.3 us), on run 33's final netlist and extraction, as the project's
power-ratio check of that run reported it, in mW:

============ ========== ============= ====== ============== ====== ======
window       sequential combinational clock  standard cells macros total
============ ========== ============= ====== ============== ====== ======
full load    2.750      5.309         4.911  12.970         1.609  14.579
quarter load 0.856      1.585         1.996  4.437          1.176  5.612
idle         0.221      0.420         0.973  1.613          1.031  2.644
============ ========== ============= ====== ============== ====== ======

Idle standard-cell power is 12.4% and quarter load 34.2% of full load,
against limits of 15% and 40%. In run 17, with one clock tree down to
every gate, they were 38.3% and 53.4%.

The macro figures above come from the fakeram views, which are typical only
and estimates. For the IR analysis the specification takes 6 mW for each
256x256 SRAM, 4 mW for each 256x128 and 3 mW for the 64x256, 39 mW in all
for the four, three and one of them. The sign-off's IR analysis of run 33
used 53.61 mW for the block (the power run's full-load window at TT),
40.63 mW of it in the macros, and found a static drop of 0.56% (3.9 mV)
on ``VDD`` and 0.72% (5.01 mV) on ``VSS`` against the 3% limit. Both worst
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
33's grid gave the same points, and its IR analysis used all of them. The
chip must feed the block at those places or denser, or the block's drop
figures no longer hold.

For 20 instances at TT the testbench windows of run 33 give 291.6 mW at
full load, 112.2 mW at quarter load and 52.9 mW idle. At the IR analysis's
load they draw 1,072 mW.

Lane latency and the lane schedule
==================================

Every tone takes exactly 63 cycles from the cycle in which its grid word is
presented to the SRAM to its cycle on ``eq_valid``. On run 33's final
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

Open in run 33, as the project overview lists them under Status:

* Clock-pin slew at TT misses the 60 ps limit at 14 of the 488 clock-gate
  clock pins, worst 71.4 ps at clock gate ``_269640_``, and at all eight
  SRAM clock pins, 101.8 to 182.2 ps with the worst at estimate SRAM
  bank 1. The project's own clock check judges these pins. The register
  pins pass, none of the 21,978 over the limit, at 5.6 to 53.5 ps. Run 32
  had 18 gates over, at worst 80.2 ps at the gate of grid SRAM bank 2,
  102.3 to 198.6 ps at the SRAMs and 54.8 ps at the registers.
* Hold has 0.3 ps to spare at SS (from the DMRS estimator into
  ``u_estimate_buffer.write_data[59]``) and 3.1 ps at FF. Max slew has
  4.0 ps to spare (316.0 ps at the enable of clock gate ``_269640_``).
  Both are on paths inside the block. Run 32, whose route differs, had
  5.9 ps of hold at SS, 3.0 ps at FF and 5.8 ps of slew, so a small change
  in the layout moves these margins by a few ps.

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
$RUN/signoff/evm_analyzer/timing/func``, which gives run 17's, run 31's,
run 32's and run 33's tables from their sign-off folders. The power, IR,
scan and clock-spread figures come from the run's own reports (``own``,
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
``build/integration/times.txt``. On run 33's build folder, on a machine
that was running other jobs at the same time, they were:

========================== ======== ==================================================
part                       time (s) what it does
========================== ======== ==================================================
``compare-lef``            115      abstract against the final database
``compare-lef-bad``        119      a broken abstract, which must fail
``compare-liberty``        614      models at SS, TT and FF against the sign-off paths
``compare-liberty-bad``    199      a broken slow model, which must fail
``compare-copies``         11       GDS, netlist and SPEF against their sources
``compare-copies-bad``     1        a changed netlist, which must fail
``integration-clock-slew`` 102      the own clock check's TT session on the final layout
figures                    1        ``scripts/integration_figures.py``
========================== ======== ==================================================

``integration-clock-slew`` runs the own clock check's session at TT on the
final layout again. The check now also gives the number of pins over the
limit and the range of each kind, which a build folder made before that
change lacks. Run 32's and run 33's lack them, since the release commit
predates the change, so the counts in Estimates and open items come from
this session. The session's slew verdict fails as the own check does, and
only a failed measurement stops the target. The whole target
took 20 min 2 s on run 33 at 2 threads, and the figures it printed are the
ones in this document. On run 32 it took 15 min 24 s, and an earlier
``make compare-views`` on that folder gave the same reports.

``make integration-figures-bad RUN=$RUN``, after a run of
``integration-figures``, must see it fail twice: on a copy of the build
folder without the sign-off's ``report.json``, before any comparison
starts, and on one whose clock check report lacks the ``pclk`` port
registers.
