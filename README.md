# Uplink beam-domain EVM and SINR analyzer

`evm_analyzer` is one flat ASAP7 block that takes the frequency-domain grid of
one two-layer uplink user group on a 64-RB slice of a 100 MHz, 30 kHz-spaced
carrier. It combines eight receive streams into four beams with per-RB
weights, estimates the channel from the type-1 DMRS, equalizes both layers
with a per-tone 2x2 MMSE, removes a common phase per layer, and measures
error power, signal power and the error cross term per RB and layer. It runs
at 1.0625 GHz (941 ps) with eight SRAMs and two tone lanes, and the baseband
chip carries 20 of them.

![routed block](runs/evm_analyzer_route.png)

The picture is the routed block of run 16 (`runs/README.rst`), drawn by
`scripts/layout_picture.tcl` as `make layout-picture` does: the eight SRAMs in one row along the north edge as
facing pairs, the logic band below, stream ports west, results east, APB,
clocks and scan south.

The block is **not signed off**. Run 16 built the frozen RTL from a fresh
clone into an empty build folder with `make signoff`: synthesis through
detailed route in one call, then the ECO stage, which stopped in its
incremental route and was rewritten as threshold-voltage swaps on the
routed wiring, the final stage, GDS and the whole sign-off in both modes at
SS, TT and FF with the project's own checks beside it. It took five make
calls in the same build folder (`runs/clean_checkout.rst`). The verdict is
`SIGNOFF OPEN`: DRC, LVS, IR drop, clock-pin slew and the crossings pass,
and setup at SS misses by 88.3 ps on the enable of one clock gate, hold at
FF by 1.5 ps on one scan input, max slew on 20 pins by up to 25.6 ps, and
the spread of seven port registers; idle and quarter-load power and the
RTL-to-netlist proof are open too.

## Targets and results

Figures come from the runs named in the last column. `signoff-16` is run 16
(`runs/clean_checkout.rst`): `make signoff THREADS=12 SIGNOFF_ARGS=--record`
in a fresh clone at commit 7487141 through detailed route, then the same
command at commit fb36562 for the ECO, the final stage, GDS, the sign-off
command (47 minutes at `-j 12`) and the project's own checks. `bench-freeze` is `signoff run
signoff/evm_analyzer.toml --only lock,design,bench,coverage,mutants` on the
frozen RTL with the cases of commit 00babe0. `place-enables` is `make place`
and `make check-power-ratios` on the frozen RTL (`runs/power_ratios.rst`).

| target | specification | result | status | run |
|---|---|---|---|---|
| every output bit-exact to the model | all twelve runs | 12 of 12 pass, and on the final netlist | met | signoff-16 |
| lane latency, every tone | one value, at most 64 cycles | 63 for every tone | met | signoff-16 |
| clear time of two buffered symbols | at most 37,907 cycles | 25,010 at the peak rate, 37,506 spread | met | signoff-16 |
| RTL line and branch coverage | at least 90% | 98.8% lines, 98.3% branches | met | signoff-16 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 | met | signoff-16 |
| logic cells | at most 150,000 | 134,530 (synthesis 141,077) | met | signoff-16 |
| outline | 53% at the start, 2:1 | die 384.48 x 192.24 um, core 375.84 x 187.92 um, 52.40% at the start, 57% routed | met | signoff-16 |
| setup at SS, 5% OCV | slack >= 0 | -88.3 ps on 2 endpoints, worst at the enable of clock gate `_254062_` | missed | signoff-16 |
| hold at FF | slack >= 0 | -1.5 ps on one scan input, and met at SS and TT | missed | signoff-16 |
| max slew and capacitance | Liberty and SDC limits | 18 pins over at SS and 20 at FF, worst 345.6 ps (limit 320); capacitance met | missed | signoff-16 |
| clock-pin slew at typical | at most 60 ps | met at every register pin (sign-off; own check 56.4 ps at flops, 70.6 ps at a clock gate) | met | signoff-16 |
| port registers near the clock's mean | within 47.05 ps | 114.2 ps at SS on 7 of 479, 87.1 ps at TT | missed | signoff-16 |
| SLVT share of cells | at most 32% | 9.0% | met | signoff-16 |
| flops behind clock gates | at least 90% | 98.9% | met | signoff-16 |
| idle and quarter-load power | at most 15% and 40% of full load | 39.1% and 54.1%; 9.8% and 32.0% before a tree | missed | signoff-16, place-enables |
| static IR drop per rail | at most 3% | 1.56% VDD, 1.70% VSS | met | signoff-16 |
| DRC | clean | clean, 258 rules | met | signoff-16 |
| LVS, antennas, routing | clean | clean (the kit has no antenna rules) | met | signoff-16 |
| equivalence, synthesis to layout | proved | proved | met | signoff-16 |
| RTL to final netlist | proved | 99 of 22,136 registers differ | missed | signoff-16 |

## Status

**RTL freeze** is declared at commit 161217f, the merge of the register
enables. From here an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed with it in
`flow/scripts/floorplan.tcl`: die 384.48 x 192.24 um (73,912 um2), core
375.84 x 187.92 um (70,628 um2). Every layout figure here is of run 16, the
frozen RTL built from a fresh clone with the flow files of commit 7487141
and the ECO stage of commit fb36562.

Closed at this commit:

* The specification (`doc/plan.rst`), ports and registers
  (`doc/interface.rst`), unit boundaries (`doc/units.rst`), the lane's
  reservation table (`doc/lane_schedule.rst`, generated by
  `scripts/lane_schedule.py`) and the design review with both rounds of
  findings (`doc/design_review.rst`).
* The bit-exact reference model and stimulus generator (`model/`), with
  self-checks (`make check-model`).
* The full RTL with `LANES = 2`, unit benches in `tests/unit/`, and the
  self-checking testbench with twelve runs, all passing in the sign-off
  tool's bench, coverage and mutant checks, and on run 16's final netlist
  (gatesim). The register enables were each proved equal to the unit they
  replaced with Yosys's equivalence commands, in scripts that are not kept.
* Constraints by mode (`flow/constraints/`), ORFS synthesis with clock gates
  from register enables, and the project's own stages: floorplan, macro row,
  pins, power grid, scan swap, global placement with scan stitching (8 core
  chains, 1 APB chain), the clock tree with gate balancing and scan chains
  stitched again by clock leaf, global route with repair, detailed route,
  the ECO on the routed database (`flow/scripts/eco.tcl`), fill and final
  views (`final.tcl`), GDS (`make gds`) and the hand-off views
  (`make handoff-views`, run on the first tree only).
* A routed and streamed layout of the frozen RTL built from a fresh clone
  by `make signoff` (run 16), with the ECO stage on the routed database and
  the whole sign-off run in both modes at SS, TT and FF and every own check
  beside it (`runs/clean_checkout.rst`). Placement, macros, grid, routing,
  antennas, DRC, LVS, IR drop, power, corners, parasitics, SDC,
  constraints, exceptions, crossings, structure, equivalence from synthesis
  to layout, size, gatesim, bench, coverage and mutants pass, and so does
  clock-pin slew. `runs/signoff.csv` holds run 16's figures for the record
  check.
* The ECO stage (`flow/scripts/eco.tcl`) swaps cells for their twins of the
  other threshold voltage on the failing setup, slew and hold paths, on
  the routed wiring, and fails if any cell was added, moved or changed
  outline. On run 16 it took setup from 44 failing endpoints at -90.7 ps to
  2 at -88.3 ps.
* The project's own checks, each seen to fail on a bad input by its `-bad`
  target: floorplan and starting utilization (`check-floorplan`), gated
  flops and SLVT share (`check-cells`), the four-state reset run in Icarus
  (`check-reset-x`), the scan flush through all nine chains (`check-scan`),
  the idle and quarter-load power ratios (`check-power-ratios`) and the
  clock check at the port registers (`check-clock-ports`). `make signoff`
  runs the sign-off command and all of these on the final layout. On run
  16 the reset, scan, cell and floorplan checks pass and the power and clock
  checks fail. The scan flush could not run at first on run 15, because the
  clock tree stage now uses ICGx2 to ICGx5, which had no simulation model;
  `tb/cells/` has them now and the flush and its bad input were run again
  on the same netlist.
* CI runs coverage in the function sign-off (`lock,design,bench,coverage,mutants`)
  and the four-state reset check.

Open, each with its figure in `signoff/pending`:

* One `make signoff` from a clean checkout has not run to the end. Run 16's
  first call, in a fresh clone, went from synthesis through detailed route
  (1 h 41 min at 12 threads, 47.8 GB) and stopped in the ECO stage's
  incremental route: each of its passes covered the whole die (29 and 31
  minutes), and the third stopped with DRT-1231 on scan pins of unchanged
  flops. The ECO stage was rewritten to swap threshold voltages on the
  routed wiring, and four more calls in the same build folder took the run
  to the end (`runs/clean_checkout.rst`). The ECO cannot add a buffer, so
  slew and hold misses that need one stay; a rerouting ECO needs a router
  mode that leaves the rest of the wiring alone, such as routing the
  changed nets with the others held as fixed wiring.
* Setup at SS: -88.3 ps on 2 endpoints (0.097 ns in all), worst from
  `u_tone_input.check_wait[2]` to the enable of clock gate `_254062_`. The
  gate balancing took that gate's clock up the tree to 173 ps at SS while
  the register that drives its enable logic is clocked at 560 ps, so the
  enable path has about 390 ps less than a period. Limiting each move to the gate's enable
  slack, and undoing this one move, were both tried on run 15's tree and
  made timing worse elsewhere (`runs/frozen_rtl_layout.rst`, tries on run
  15's tree): the tone input's gates take their enables from registers
  behind one another, and this enable has about 600 ps of logic.
* Hold at FF: -1.5 ps on one endpoint in both modes, from
  `u_grid_buffer.read_half` to the scan input of
  `u_grid_buffer.gen_bank[0].u_sram.rdata[85]`. Run 15 had +0.2 ps there;
  the second electrical repair after hold repair at global route (commit
  8d81ffb) took the margin. The ECO's hold swaps found no SLVT cell on the
  path to slow down.
* Port-register spread: `u_tone_input.port_wait[0:4]` sit 114.2 ps after
  the mean at SS and 87.1 ps at TT (limit 47.05), behind a gate branch
  that arrives late, and two more registers miss at SS. Early registers
  are delayed by buffer chains; a late one cannot be moved earlier without
  leaving its gate.
* Max slew: 18 pins at SS, 17 at TT and 20 at FF over 320 ps, worst
  345.6 ps at FF, all on the B inputs of one net whose driver the ECO made
  SLVT; the wire itself needs a buffer.
* Idle and quarter-load power: 39.1% and 54.1% of full load on run 16. The
  clock network draws 4.90 of the 5.75 mW idle, in the tree above the gates,
  so gating the registers alone is not enough.
* The proof from the RTL to the final netlist leaves 99 of 22,136 registers
  differing, from the tone lanes' `once_b` and `twice_b` on, because
  synthesis recodes `symbol_mode` one-hot and drops constant flops (runs 15 and 16). A
  synthesis that keeps the encoding and the constant flops leaves 21
  registers undecided, but it placed at -166.2 ps on a tone lane's carry
  chain, so it is not taken (`runs/frozen_rtl_layout.rst`). Synthesis to
  layout is proved, and the bench passes on the final netlist.
* Area. The plan budgeted about 52,000 cells; the block has 134,530 logic
  cells, within the limit of 150,000 but 2.6 times the plan
  (`runs/first_synthesis.rst`, run 16).
* In shift mode the clock check's own sessions see only 244 of 22,023
  registers clocked (run 16): with `scan_en` held at 1, OpenSTA disables the clock
  gates' clock arc. The sign-off command times those registers itself.
* Mutant survivors. One inverts bit 13 of the constant in the
  interpolation's saturation compare (``x < -32768``), which only an
  interpolated estimate below -24,576 could show. No input reaches one: a
  beam has ``|I| + |Q|`` of at most 32,768, so an estimate stays within
  16,384 (plan, DMRS estimator). `lane_scheduler.queue_count[2]` stuck at 0
  survives: the counter wraps from 4 to 0 and back to 3 on the next pop, so
  it shows only if a fifth push or a slot end comes while four symbols are
  queued, which no case within the symbol spacing reaches. The symbol
  timer's enable in the tone input stuck at 1, a third survivor on the
  frozen RTL, is now caught by `test=malformed`: out-of-range tones in
  every cycle keep a symbol open until its 15-bit timer would wrap, and the
  late last tone that follows must be dropped (19 of 20 control mutants).
* Known weaknesses: after a lost DMRS symbol, the data symbols after it
  interpolate with a zero estimate instead of using the next DMRS symbol
  alone; the sender must keep the symbol spacing of `doc/interface.rst`
  (Tone stream), or the two-slot grid overruns with small allocations; the
  synthesis front end mis-read one RTL construct (`runs/first_synthesis.rst`),
  so every such construct stays out of the RTL; a DMRS symbol whose 16th
  tone comes late in its 25,000 cycles holds the buffered symbols' reads
  back further than the spacing rule allows for, which no case tests; the
  lane scheduler drops a fifth queued symbol, which the specification does
  not cover; `report_last` has no reset and is checked only while
  `report_valid` is 1, as the interface defines it; Icarus cannot read the
  RTL itself, so the four-state run uses Yosys's elaborated copy; the
  detailed router needs about 45 GB on this block whatever its thread
  count: runs 15 and 16 peaked at 47.8 GB, at 14 and 12 threads.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification, ports and registers, unit links, the lane schedule, the design review |
| `model/` | the bit-exact Python reference model and the stimulus generator |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, the SRAM and clock-gate simulation models |
| `tests/` | generated bench cases with their generator, unit benches |
| `flow/` | constraints by mode, ORFS settings and the project's own Tcl stages |
| `make/` | make targets of the project's own checks and the hand-off views |
| `scripts/` | the lane schedule generator, the bump feed points and the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, together with OpenROAD-flow-scripts, OpenROAD, Yosys
with `read_slang`, Verilator, KLayout and Python 3 with NumPy.

## Test command

    bash .ci/run

runs `make ci`: the model's self-checks, the check that the generated cases
match their generator, the lane schedule check, `signoff run
signoff/evm_analyzer.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks and `signoff run --early` on
the placed database, and the four-state reset check with its bad input. A
whole CI run took 40 minutes at commit ab891ba, most of it in the
timing-driven global placement of 142,000 cells.

The layout and its sign-off are built by `make signoff` (flow through GDS,
with the ECO stage, then the sign-off command with the project's own checks
beside it) and the hand-off views by `make handoff-views`. These take about
five hours and about 48 GB of memory, and are not part of CI: run 16's
detailed route took 1 h 41 min and its sign-off 47 minutes at 12 threads.
`make layout-picture` redraws `runs/evm_analyzer_route.png` from the final
database.
