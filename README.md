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

The picture is the routed block of run 17 (`runs/README.rst`), drawn by
`scripts/layout_picture.tcl` as `make layout-picture` does: the eight SRAMs in one row along the north edge as
facing pairs, the logic band below, stream ports west, results east, APB,
clocks and scan south.

The block is **not signed off**. Run 17 built the frozen RTL from a fresh
clone into an empty build folder with one call of `make signoff`:
synthesis, the floorplan, placement, the clock tree, global and detailed
route, the ECO stage on the routed database, the final stage, GDS, the
whole sign-off in both modes at SS, TT and FF, the project's own checks
and the hand-off views (`runs/one_call.rst`). DRC, LVS, IR drop, max slew
and capacitance and the crossings pass. Setup at SS misses by 31.0 ps on
the enable of one clock gate, hold at FF by 6.2 ps on 11 endpoints,
clock-pin slew at TT by 2.3 ps on 10 register pins, and five port
registers sit too far from the clock's mean; idle and quarter-load power
and the RTL-to-netlist proof are open too. The sign-off verdict of that run
is `SIGNOFF FAIL` only because the electrical row of `signoff/pending` named
misses that the run no longer had; the row is removed.

Since run 17 the clock has been rebuilt in three levels: a short tree from
`clk` to one gate per unit and to an always-on gate, and below each of
those a branch with the unit's register-enable and SRAM gates. Run 22
took that RTL (commit cbf8579) to the clock tree stage, where idle and
quarter-load power read 12.4% and 34.3% of full load on placement
estimates, inside both limits, but its tree sits far above its latency
budget and took 10,806 hold buffers (`runs/unit_clock_tree.rst`). Run 26,
from a clone of commit 0ed90ca, placed at +8.5 ps and met setup (+11.3 ps)
and hold (+10.5 ps) at the clock tree stage with its port registers within
20 ps of the mean at SS. Run 29 took run 26's placement through the clock
tree stage and global route of commit c970049, which read the timing view
again on the finished tree and repair hold to 15 ps in both stages: global
route ended without overflow at +6.3 ps of setup and +15.0 ps of hold with
11,296 hold buffers, none on SRAM inputs, and its detailed route was
running at this commit (`runs/hold_margins.rst`).
Synthesis now keeps the RTL's state encodings and maps to a fixed required
time, and the RTL-to-netlist check proves every register on run 23's
floorplan (`runs/rtl_proof.rst`, `runs/abc_required_time.rst`). No layout
with these changes has been routed or signed off, so the layout figures
below stay run 17's, on the frozen RTL of commit b2cad97.

## Targets and results

Figures come from the runs named in the last column. `signoff-17` is run 17
(`runs/one_call.rst`): `make signoff THREADS=12 SIGNOFF_ARGS=--record` in a
fresh clone at commit b2cad97, one call from synthesis to the sign-off
command (44 minutes at `-j 12`), the project's own checks and the hand-off
views. `bench-freeze` is `signoff run
signoff/evm_analyzer.toml --only lock,design,bench,coverage,mutants` on the
frozen RTL with the cases of commit 00babe0. `place-enables` is `make place`
and `make check-power-ratios` on the frozen RTL (`runs/power_ratios.rst`).

| target | specification | result | status | run |
|---|---|---|---|---|
| every output bit-exact to the model | all twelve runs | 12 of 12 pass, and on the final netlist | met | signoff-17 |
| lane latency, every tone | one value, at most 64 cycles | 63 for every tone | met | signoff-17 |
| clear time of two buffered symbols | at most 37,907 cycles | 25,010 at the peak rate, 37,506 spread | met | signoff-17 |
| RTL line and branch coverage | at least 90% | 98.8% lines, 98.3% branches | met | signoff-17 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 | met | signoff-17 |
| logic cells | at most 150,000 | 134,530 (synthesis 141,077); 142,104 in run 23's synthesis of the current RTL | met | signoff-17, run 23 |
| outline | 53% at the start, 2:1 | die 384.48 x 192.24 um, core 375.84 x 187.92 um, 52.40% at the start, 56.4% routed | met | signoff-17 |
| setup at SS, 5% OCV | slack >= 0 | -31.0 ps on 2 endpoints, worst at the enable of clock gate `_254062_` | missed | signoff-17 |
| hold at FF | slack >= 0 | -6.2 ps on 11 endpoints, worst from the input `tone_valid`, and met at SS and TT | missed | signoff-17 |
| max slew and capacitance | Liberty and SDC limits | no pin over; worst slew 306.5 ps at SS (limit 320), capacitance 17.95 fF (limit 23.04) | met | signoff-17 |
| clock-pin slew at typical | at most 60 ps | 62.3 ps on 10 of 22,015 register pins (sign-off; own check 73.0 ps at a clock gate) | missed | signoff-17 |
| port registers near the clock's mean | within 47.05 ps | 97.3 ps at SS, 84.2 ps at TT, on 5 of 479 | missed | signoff-17 |
| SLVT share of cells | at most 32% | 9.0% | met | signoff-17 |
| flops behind clock gates | at least 90% | 98.9% | met | signoff-17 |
| idle and quarter-load power | at most 15% and 40% of full load | 38.3% and 53.4% on run 17's final layout; 12.4% and 34.3% on run 22's clock tree database, placement estimates | missed on a routed layout | signoff-17, run 22 |
| static IR drop per rail | at most 3% | 1.58% VDD, 1.73% VSS | met | signoff-17 |
| DRC | clean | clean, 258 rules | met | signoff-17 |
| LVS, antennas, routing | clean | clean (the kit has no antenna rules) | met | signoff-17 |
| equivalence, synthesis to layout | proved | proved | met | signoff-17 |
| RTL to final netlist | proved | 99 of 22,136 registers differ on run 17; all 22,068 proved on run 23's floorplan | missed on a final layout | signoff-17, run 23 |

## Status

**RTL freeze** is declared at commit 161217f, the merge of the register
enables. From here an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed with it in
`flow/scripts/floorplan.tcl`: die 384.48 x 192.24 um (73,912 um2), core
375.84 x 187.92 um (70,628 um2). Every layout figure here is of run 17, the
frozen RTL built from a fresh clone at commit b2cad97 by one make call.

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
  tool's bench, coverage and mutant checks, and on run 17's final netlist
  (gatesim). The register enables were each proved equal to the unit they
  replaced with Yosys's equivalence commands, in scripts that are not kept.
* Constraints by mode (`flow/constraints/`), ORFS synthesis with clock gates
  from register enables, and the project's own stages: floorplan, macro row,
  pins, power grid, scan swap, global placement with scan stitching (8 core
  chains, 1 APB chain), the clock tree with gate balancing and scan chains
  stitched again by clock leaf, global route with repair, detailed route,
  the ECO on the routed database (`flow/scripts/eco.tcl`), fill and final
  views (`final.tcl`), GDS (`make gds`) and the hand-off views
  (`make handoff-views`, also run by `make signoff`).
* One `make signoff` from a clean checkout runs to the end: run 17 built
  the frozen RTL from a fresh clone into an empty build folder in one call
  (4 h 39 min at 12 threads, 2 h 5 min of it in detailed route at a peak of
  47.8 GB), with the ECO stage on the routed database, the whole sign-off
  in both modes at SS, TT and FF, every own check and the hand-off views
  (`runs/one_call.rst`). Placement, macros, grid, routing, antennas, DRC,
  LVS, IR drop, max slew and capacitance, power, corners, parasitics, SDC,
  constraints, exceptions, crossings, structure, equivalence from synthesis
  to layout, size, gatesim, bench, coverage and mutants pass.
  `runs/signoff.csv` holds run 17's figures for the record check.
* The clock gate balancing steps up the tree buffers that feed its balance
  buffers (commit 3a3b35c); in run 17 the ungated registers sit at 384 ps
  at SS instead of 451, and setup at SS went from -88.3 to -31.0 ps. Global
  route repairs with a fanout limit of 32 (commit 46b44a7): run 17's route
  had 4 slew misses, which the ECO mended, against 22 on run 16's route.
* The ECO stage (`flow/scripts/eco.tcl`) swaps cells for their twins of the
  other threshold voltage on the failing setup, slew and hold paths, on
  the routed wiring, and fails if any cell was added, moved or changed
  outline. On run 16 it took setup from 44 failing endpoints at -90.7 ps to
  2 at -88.3 ps; on run 17 it swapped 30 cells, took setup from -33.5 to
  -31.0 ps and hold from -3.7 to -2.2 ps in its own view, and mended the 4
  slew misses of the route.
* The project's own checks, each seen to fail on a bad input by its `-bad`
  target: floorplan and starting utilization (`check-floorplan`), gated
  flops and SLVT share (`check-cells`), the four-state reset run in Icarus
  (`check-reset-x`), the scan flush through all nine chains (`check-scan`),
  the idle and quarter-load power ratios (`check-power-ratios`) and the
  clock check at the port registers (`check-clock-ports`). `make signoff`
  runs the sign-off command and all of these on the final layout. On run
  17 the reset, scan, cell and floorplan checks pass and the power and clock
  checks fail. The scan flush could not run at first on run 15, because the
  clock tree stage now uses ICGx2 to ICGx5, which had no simulation model;
  `tb/cells/` has them now and the flush and its bad input were run again
  on the same netlist.
* CI runs coverage in the function sign-off (`lock,design,bench,coverage,mutants`)
  and the four-state reset check.
* The reset and commit crossing changed after run 17 (design review rows 22
  and 23): the tone input waits 61 cycles after a core reset, and the core
  takes a committed set only while it sees the APB side out of reset. The
  RTL bench, coverage, mutants and the four-state reset check on RTL have
  run on it; synthesis, the crossing check and gatesim need a new layout
  and have not.

* The three-level clock structure (`rtl/clock_units.sv`; the plan,
  "Clocks, resets and modes" and "Clock tree"): one gate per unit whose
  enable is a register on the always-on branch, set a cycle before the
  unit's first load, and an always-on gate whose enable is the inverse of
  its test enable, because OpenSTA passes no edge through an ICG whose
  enable is a constant. The enable of run 17's failing gate `_254062_` is
  registered a cycle early. Every output other than `weight_ready` stays
  cycle-identical, and the twelve bench runs, coverage (98.8% lines, 98.3%
  branches) and mutants (29 of 30, 19 of 20 control) pass. The `weights`
  and `resets` runs now also open slots in the first cycle after a COMMIT
  that follows long idle spells and each kind of reset, and load new
  weights while nothing is allocated; throwaway RTL copies that drop the
  first tone after idle or hold `weight_ready` low fail them.
* The clock structure review (design review rows 17 to 23). It found that
  a late SRAM clock would raise the macros' hold requirement, so the SRAM
  clocks are an early branch, and two faults in the reset and commit
  crossing, now fixed in the RTL, the model and the specification with
  bench cases that failed before the fix.
* The clock tree stage balances only inside the unit branches, and the
  SRAM clocks are taken early from them, so that the SRAM inputs need no
  hold buffers (run 22).
* Wire parasitics fitted to run 17's extraction (`runs/layer_rc_fit.rst`)
  and global route's hold margins derived from them.
* Idle clock power split by part of the tree (`make power-tree`,
  `runs/idle_clock_power.rst`).
* Integration notes (`doc/integration.rst`) and comparisons of the
  hand-off views with the layout and with sign-off timing (`make
  compare-views`), on run 17's views.

Open, each with its figure in `signoff/pending`:

* Setup at SS: -31.0 ps on 2 endpoints (0.044 ns in all), worst from
  `u_tone_input.check_wait[1]` to the enable of clock gate `_254062_`
  (run 17). The gate balancing takes that gate's clock up the tree, early,
  while the registers that drive its enable logic sit behind other gates,
  and the enable has about 600 ps of logic. Limiting each move to the
  gate's enable slack, and undoing this one move, were both tried on run
  15's tree and made timing worse elsewhere (`runs/frozen_rtl_layout.rst`,
  tries on run 15's tree).
* Hold at FF: -6.2 ps on 11 endpoints in both modes (run 17), worst from
  the input `tone_valid` to `u_tone_input.port_wait[2]` and `[3]` and clock
  gate `_254053_`, then internal paths at -2.2 ps. Global route's last hold
  repair kept 8 ps, and the route took 13.4 ps off its estimate. The
  estimate is now fitted to run 17's extraction and the last hold repair
  keeps 18 ps, which on run 17's netlist leaves only the three
  `tone_valid` paths short if each endpoint keeps its loss (*Wire
  parasitics fitted to the routed extraction*); no run has been made with
  them yet. The ECO
  cannot add a buffer; a rerouting ECO needs a router mode that leaves the
  rest of the wiring alone, such as routing the changed nets with the
  others held as fixed wiring, since every incremental detailed route on
  this block covered the whole die (`runs/clean_checkout.rst`).
* Port-register spread: `u_tone_input.port_wait[0]` and four more sit up
  to 97.3 ps from the mean at SS, 84.2 ps at TT and 79.1 ps at FF (limit
  47.05), behind a gate branch that arrives late (run 17). Early registers
  are delayed by buffer chains; a late one cannot be moved earlier without
  leaving its gate.
* Clock-pin slew at TT: 62.3 ps on 10 of 22,015 register pins (limit 60),
  worst `gen_lane[1].u_tone_lane.tone_cos1[2]` (run 17; run 16 met it at
  56.4 ps). The tree stage's slew repair aims at 62 ps at SS.
* Idle and quarter-load power: 38.3% and 53.4% of full load on run 17,
  where the tree above the gates drew 4.47 of the 5.58 mW idle. The unit
  clock structure reads 12.4% and 34.3% at the clock tree stage of run 22;
  a routed layout with it has not been measured.
* The unit clock tree of run 22 puts the registers at 547 ps at SS against
  a budget of about 250 ps, the unit gates at 218 ps against 100 ps, and
  port registers up to 76 ps from the mean; it took 10,806 hold buffers,
  3,385 of them on scan inputs. The balancing delays every branch to the
  latest one, and the scan chains still cross unit branches.
* SRAM clock-pin slew: 184.4 ps at TT on run 17, where each SRAM gate at
  its channel mouth drives 82 um of wire to a 25 fF pin. Rows at the
  channel heads for a buffer beside the pin were tried twice: softly
  blocked they took 199 repair buffers in placement, and hard-blocked their
  taps failed the placement check, so they are out again (commit 0ed90ca).
* Placement of the current RTL (run 23) misses setup by 10.0 ps on the
  estimate buffer's SRAM write data, which the early SRAM clocks make
  harder.
* The proof from the RTL to the final netlist left 99 of 22,136 registers
  differing on run 17, because synthesis recoded `symbol_mode` one-hot and
  dropped constant flops. Synthesis now keeps the encodings, the RTL
  declares no constant register and ABC maps to a fixed required time; on
  run 23's floorplan the check proves all 22,068 registers. It has not run
  on a final layout.
* Area. The plan budgeted about 52,000 cells; the block has 134,530 logic
  cells, within the limit of 150,000 but 2.6 times the plan
  (`runs/first_synthesis.rst`, run 17).
* In shift mode the clock check's own sessions saw only 244 of 22,023
  registers clocked (runs 16 and 17): with `scan_en` held at 1, OpenSTA disables the clock
  gates' clock arc. The check now reads each mode with both scan controls
  free, as the flow's stages do; it has not run on a layout since.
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
  detailed router needs about 48 GB on this block whatever its thread
  count or allocator, since it keeps a whole batch of up to 1,024 worker
  regions until the batch ends (`runs/hold_margins.rst`); nothing else of
  size can run beside it on this 48 GB machine.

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
the placed database, and the four-state reset check with its bad input.
The function sign-off, the small checks and the flow run side by side,
each with its log and time in `build/ci/`. A whole CI run from a fresh
clone took 34 minutes at commit 383c88b (`runs/hold_margins.rst`, CI
time), most of it in the timing-driven global placement of 142,000 cells.

The layout and its sign-off are built by `make signoff`: the flow through
GDS with the ECO stage, then the sign-off command with the project's own
checks and the hand-off views (`make handoff-views`, into `build/handoff/`)
beside it. It takes about five hours and about 48 GB of memory and is not
part of CI: in run 17, one call from a fresh clone, the detailed route
took 2 h 5 min and the sign-off 44 minutes at 12 threads.
`make layout-picture` redraws `runs/evm_analyzer_route.png` from the final
database.
