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

The picture is the routed block of run 40 (`runs/ownership_faults.rst`),
drawn by `scripts/layout_picture.tcl` as `make layout-picture` does: the
eight SRAMs in one row along the north edge as facing pairs, the logic band
below, stream ports west, results east, APB, clocks and scan south.

Run 40 is the layout of the RTL at this commit. It was built from
synthesis at commit 30e5aa9, whose RTL differs from this commit's only in
where one declaration stands, through a clean detailed route, and taken
through the ECO stages, fill, GDS and the sign-off at commit 1d83f84 with
`make signoff THREADS=12 SIGNOFF_ARGS=--record`. The sign-off command
gives `SIGNOFF PASS` on it: 28 checks pass, among them the RTL check,
which proves the RTL at this commit against the final netlist. Setup is
met with 2.3 ps to spare at SS and hold with 3.2 ps at FF.
`runs/signoff.csv` holds its figures. The flow at this commit is not the
one that built run 40: its tree stage puts each balance buffer halfway to
its gate and splits long buffer nets to gates (commit da787ae), and its ECO
swaps the drivers of clock-net slew misses before its setup rounds (commit
03c8e92). Run 41, the first run of this flow, was stopped in its detailed route and is not
signed off (Status, Open).

Every own check passes on run 40 but the clock check, which finds 5 of
521 clock gates over the clock-pin slew limit of 60 ps at TT (worst 88.8
ps at `_281952_`). The register pins (56.4 ps) and, for the first time in
a signed-off layout, the eight SRAM clock pins (36.6 to 39.0 ps) meet it.
The gate item stays open in `signoff/pending`, and its cause is under
Status, Open.

Release 1.0 is commit 8f97751 (run 33, `runs/release.rst`), one `make
signoff THREADS=12 SIGNOFF_ARGS=--release` from a fresh clone into an
empty build folder, with its own clock check then missing at the clock
gates and the SRAM clock pins. Since the release, faults that inputs
within the tone stream contract, and some breaches that the block
tolerates, brought out on its RTL are mended, each with a bench part that
failed before its mend (`runs/stream_faults.rst`): buffers that a new
symbol, slot or queue entry took while an older symbol still needed them,
a discard's sweep that started at another symbol's words, an estimate
store of two fixed slots that a small slot behind a full one overran, a
tone pushed out of the tone input's port register, output registers that
loaded at the first edge of a core reset, control registers without a
reset, and a report walked against the next slot's RBs. The review of the
buffer ownership found five more, also mended with bench parts that fail
before their mends (`runs/ownership_faults.rst`): a first slot after a
reset that opens at symbol 12 or 13 and never gave output, a DMRS symbol
whose missing tones became known too late for the lanes to read the
symbols before it (now bounded: such a symbol is lost, or the newer data
symbol before it is shed), a configuration copy that a later slot took
while a slot's symbols were queued (COMMIT now waits), a full slot's
report cut while `report_ready` was 1 (the lanes now hold a slot's first
symbol for 704 cycles), and a third ended report that took the waiting
report's place (a queue of 16 trailers). The bound from `rst_n` to
`weight_ready` and `report_valid` is one core period again, and the flow
repairs it. In the flow the macro row is turned over, so that each SRAM
clock pin sits at its channel's mouth, the SRAM capture registers are set
out below their channel mouths before global placement
(`runs/clock_pin_slew.rst`), the swap ECO brings late port registers
toward the clock's mean, and the ECO's view picks the port budgets'
reference register on the routed parasitics, as the sign-off does.

## Targets and results

Figures come from the runs named in the last column. `run-40` is run 40's
`make signoff` at commit 1d83f84 (`runs/ownership_faults.rst`), whose
sign-off command ran the twelve bench runs, coverage and mutants on the
RTL at this commit, gatesim on its synthesised and final netlists, and
every layout check, and passed. The RTL at this commit equals that of
1d83f84; the flow differs in the tree stage and the ECO (commits da787ae
and 03c8e92), and no signed-off run has used it yet. `ci-93cfa3a` is `bash .ci/run` from a fresh
clone of commit 93cfa3a, whose function sign-off passed on the same RTL
but for one moved declaration; that CI run failed only the four-state
check's elaboration, which commit 78e19f5 mends. `release-33` is run 33
(`runs/release.rst`), release 1.0.

| target | specification | result | status | run |
|---|---|---|---|---|
| every output bit-exact to the model | all twelve runs | 12 of 12 pass on the RTL at this commit, with the parts of `runs/stream_faults.rst` and `runs/ownership_faults.rst` that fail on the RTL before their mends, and on its synthesised and final netlists | met | run-40 |
| lane latency, every tone | one value, at most 64 cycles | 63 for every tone | met | run-40 |
| clear time of two buffered symbols | at most 37,907 cycles | 25,010 at the peak rate, 37,506 spread | met | run-40 |
| RTL line and branch coverage | at least 90% | 99.1% lines, 98.6% branches | met | run-40 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30 and 20 of 20 | met | run-40 |
| logic cells | at most 150,000 | 148,725 (155,590 from synthesis with buffers and ties), by the sign-off's size check; 142,418 in the release | met | run-40 |
| outline | 53% at the start, 2:1 | die 384.48 x 192.24 um, core 375.84 x 187.92 um, 53.90% at the start, 58.7% routed | met | run-40 |
| setup at SS, 5% OCV | slack >= 0 | +2.3 ps in func (TT +177.5, FF +252.6); shift +2.63 ns | met | run-40 |
| hold at every corner | slack >= 0 | +13.2 ps at SS, +8.9 ps at TT, +3.2 ps at FF | met | run-40 |
| max slew and capacitance | Liberty and SDC limits | slew 318.7 ps at SS (limit 320); capacitance 18.49 fF (limit 23.04) | met | run-40 |
| clock-pin slew at typical | at most 60 ps | 56.4 ps at the 22,937 register pins; 36.6 to 39.0 ps at the eight SRAM clock pins; up to 88.8 ps at the clock gates, 5 of 521 over 60 ps (own check) | met at registers and SRAMs, missed at 5 gates | run-40 |
| port registers near the clock's mean | within 47.05 ps | 30.4 ps at SS, 24.3 ps at TT, 21.4 ps at FF, none of 479 over | met | run-40 |
| SLVT share of cells | at most 32% | 4.1% | met | run-40 |
| flops behind clock gates | at least 90% | 99.5% | met | run-40 |
| idle and quarter-load power | at most 15% and 40% of full load | 13.4% and 35.1% of 13.520 mW (standard cells) | met | run-40 |
| static IR drop per rail | at most 3% | 0.45% VDD, 0.47% VSS | met | run-40 |
| DRC | clean | clean, 258 rules | met | run-40 |
| LVS, antennas, routing | clean | clean (the kit has no antenna rules) | met | run-40 |
| equivalence, synthesis to layout | proved | proved, 22,949 registers | met | run-40 |
| RTL to final netlist | proved | 23,023 of 23,026 registers proved and 3 compared in 64 random runs of 20,000 cycles with no difference; 217 outputs and 1,750 macro inputs proved | met | run-40 |

## Status

**RTL freeze** is declared at commit 161217f, the merge of the register
enables. From here an RTL change needs a reason from a report, a
review or a failing test. The outline is fixed with it in
`flow/scripts/floorplan.tcl`: die 384.48 x 192.24 um (73,912 um2), core
375.84 x 187.92 um (70,628 um2). The layout figures in the table are of
run 40; the RTL changed after freeze for the three-level clock structure,
with the power-ratio check of run 17 as its reason, and after the release
for the faults of `runs/stream_faults.rst` and
`runs/ownership_faults.rst`, each with a bench part that failed as its
reason.

Closed at this commit:

* The specification (`doc/plan.rst`), ports and registers
  (`doc/interface.rst`), unit boundaries (`doc/units.rst`), the lane's
  reservation table (`doc/lane_schedule.rst`, generated by
  `scripts/lane_schedule.py`) and the design review with both rounds of
  findings (`doc/design_review.rst`).
* The bit-exact reference model and stimulus generator (`model/`), with
  self-checks (`make check-model`).
* The full RTL with `LANES = 2`, unit benches in `tests/unit/`
  (`run_front.sh`, `run_unit.sh` and `run_top.sh`, which no check of CI
  or the sign-off runs; all pass on the RTL at this commit, and
  `tone_lane_tb` is now in `run_unit.sh`), and the self-checking testbench
  with twelve runs, which pass in the sign-off tool's bench, coverage and
  mutant checks (ci-cd3b4c9). The register enables were each proved equal
  to the unit they replaced with Yosys's equivalence commands, in scripts
  that are not kept.
* Constraints by mode (`flow/constraints/`), ORFS synthesis with clock gates
  from register enables, and the project's own stages: floorplan, macro row,
  pins, power grid, scan swap, global placement with scan stitching (8 core
  chains, 1 APB chain), the clock tree with gate balancing and scan chains
  stitched again by clock leaf, global route with repair, detailed route,
  the ECO on the routed database (`flow/scripts/eco.tcl`), fill and final
  views (`final.tcl`), GDS (`make gds`) and the hand-off views
  (`make handoff-views`, also run by `make signoff`).
* Release 1.0: one `make signoff THREADS=12 SIGNOFF_ARGS=--release` from
  a fresh clone of commit 8f97751 into an empty build folder ran to the
  end in 6 h 32 min (run 33, `runs/release.rst`), with the swap ECO and
  the routed ECO on the routed database, the whole sign-off in both modes
  at SS, TT and FF under the release bars, every own check and the
  hand-off views. The detailed route took 2 h 25 min at a peak of 47.8 GB.
  The release's record check compared its figures with run 32's;
  `runs/signoff.csv` now holds run 40's, recorded by its sign-off.
* The clock gate balancing steps up the tree buffers that feed its balance
  buffers (commit 3a3b35c); in run 17 the ungated registers sit at 384 ps
  at SS instead of 451, and setup at SS went from -88.3 to -31.0 ps. Global
  route repairs with a fanout limit of 32 (commit 46b44a7): run 17's route
  had 4 slew misses, which the ECO mended, against 22 on run 16's route.
* The ECO stage (`flow/scripts/eco.tcl`) swaps cells for their twins of the
  other threshold voltage on the routed wiring and fails if any cell was
  added, moved or changed outline: SLVT on the clock drivers of pins over
  the clock-pin slew bound, on failing setup paths and on drivers of slew
  misses, SLVT on the clock cells that only the capture register of a hold
  miss uses, where the registers below keep 8 ps of setup and hold, and
  LVT on failing hold paths. On run 29's route (runs 30 and 31) it swapped
  346 cells and took setup from -47.0 to +3.6 ps, hold from -9.5 to -0.8 ps
  and slew misses from 8 to 1 (`runs/eco_rounds.rst`).
* The routed ECO (`flow/scripts/eco_route.tcl`, `eco_route_drt.tcl` and
  `eco_route_report.tcl`) follows the swaps in the chain and adds what no
  swap can give: a clock buffer at the centre of register clock pins over
  68 ps at SS, BUFx2 cells in front of hold endpoints under 3 ps at FF, and
  a BUFx4f at the driver of a net whose far loads miss the slew limit. Its
  detailed route runs in a session of its own and holds every net more than
  2 um from a new cell as fixed special wiring, then gives each its own wire
  back. On run 31 it added four cells, routed 8 nets clean in four passes
  (8 min, 23 GB) and took hold to +0.3 ps, the slew pin under the limit and
  the two clock pins of `u_estimate_buffer.lost` from 76.5 to 10.7 ps at SS.
  The first form, an incremental route of the whole die, stopped with
  DRT-1231 after 78 minutes at 49 GB (`runs/eco_rounds.rst`). On run 32
  the swaps left it nothing to add, and since commit 95d51f1 it then
  passes the route on unchanged, where the router had stopped for lack of
  guides.
* Every stage after synthesis runs at a pinned thread count (the
  Makefile's `*_THREADS`), the counts at which run 29 built its floorplan,
  placement, tree, global and detailed route and run 30 its ECO, so that
  `make signoff` at any `THREADS` runs them alike. They do not make the
  placement exactly repeatable: placement at 10 threads from run 29's
  scan-swapped database once gave run 29's `3_place.odb` byte for byte,
  but run 32's flipped one cell (`_206750_`), as CI's at 8 threads had,
  and its route then differed from run 29's everywhere
  (`runs/fresh_clone.rst`). Run 33 placed as run 32 did and still
  routed as run 29 did (Repeatability, under Open).
* Extraction in the ECO, final and hand-off stages uses the platform's cut
  resistances (`flow/scripts/cut_rc.tcl`), which the technology LEF lacks;
  with them the ECO's view of run 29's route read setup -47.0 ps and hold
  -9.5 ps, as the sign-off command did, where it had read -42.2 and -7.7.
* The own clock check's port-register part leaves the scan and reset
  controls out of its sources and finds the sign-off command's 481 port
  registers (at most 27.4 ps from the mean at SS in the release).
* The project's own checks, each seen to fail on a bad input by its `-bad`
  target: floorplan and starting utilization (`check-floorplan`), gated
  flops and SLVT share (`check-cells`), the four-state reset run in Icarus
  (`check-reset-x`), the scan flush through all nine chains (`check-scan`),
  the idle and quarter-load power ratios (`check-power-ratios`), the
  clock check at the port registers (`check-clock-ports`) and the supply
  connectivity of the placed design (`check-power-grid`, which the
  placement stage ran itself up to release 1.0). `make signoff`
  runs the sign-off command and all of these on the final layout. In the
  release run the reset, scan, power, cell and floorplan checks pass and the clock
  check fails on clock-pin slew at clock gates and the SRAMs; in run 40
  every own check passes but the clock check, at 5 clock gates. The scan flush could not run at first on
  run 15, because the clock tree stage then used ICGx2 to ICGx5, and again
  on run 30, whose ECO gives clock gates their SLVT twin, for lack of
  simulation models; `tb/cells/` has them now, and each time the flush and
  its bad input were run again on the same netlist.
* CI runs coverage in the function sign-off (`lock,design,bench,coverage,mutants`),
  the flow through placement with its checks, the early sign-off and the
  four-state reset check, in 15 min 35 s from a fresh clone at commit
  58530d3 (`runs/ci_time.rst`), and in 13 min 44 s from a fresh clone of
  commit 007aa8d with an empty HOME, where all three parts passed (function
  sign-off 600 s, flow part 822 s). The release's landing took 1,601 s in CI;
  legalization from over the macro row, the supply check inside the
  placement stage and a gated-flop check that walked each clock net once
  per flop took most of that, and each is now fixed.
* The reset and commit crossing changed after run 17 (design review rows 22
  and 23): the tone input waits 61 cycles after a core reset, and the core
  takes a committed set only while it sees the APB side out of reset. The
  RTL bench, coverage, mutants and the four-state reset check on RTL ran
  on it, and so did synthesis, the crossing check and gatesim in the
  release's sign-off (run 33).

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
  compare-views`), on run 33's views (the release), made with `make
  integration-figures`. The GDS, netlist and SPEF copies
  equal their sources, the LEF abstract matches the layout's pins and
  layers, and the timing models' 186 compared arcs follow the sign-off
  timing within the clock driver and the OCV. `make integration-figures
  RUN=<build folder>` runs the comparisons at 2 threads and prints every
  run-dependent figure and table of the notes from that folder, and fails
  on a missing report or figure (`make integration-figures-bad`). The
  model sessions read a run-time copy of the kit's sequential Liberty
  without the ICG clock arc's condition on the enables: with it, the
  models had no arc for 214 inputs, the tone stream's among them. The slack of each port interface comes
  from `scripts/interface_slack.py`, which gives run 17's published table
  again from its sign-off folder.
* Faults under the tone stream contract, mended after the release, each
  with a bench part that fails on the release's RTL (commit 07b05a3) and
  passes now (`runs/stream_faults.rst`): the grid is a ring of 768 words
  filled by rank, so a symbol of a smaller allocation writes only words
  that the lanes have read; estimate points lie by rank and a DMRS symbol
  clears only those it passes; symbols without tones take no room; a
  discard sweeps only its own words; the symbol queue holds eight entries
  and discarded symbols leave it at once; the lane walk and the report
  keep a symbol's own allocation, so a copy can be taken again while its
  last symbol is in the lanes; tones that fail check 1 or 2 are dropped in
  the check stage; the east-edge registers load only outside reset; and
  every control register takes the synchronized reset. The four-state
  check now sends a slot after both resets and compares its 36 tones with
  the model.
* The bound from `rst_n` to `weight_ready` and `report_valid` is one core
  period again. Its input delay counts from the clock's edge, since the
  bound ignores clock latency and a reference pin put the mean arrival
  (597.8 ps) at the start of the path alone. The flow's timing view false-
  paths the reset ports only into register data pins and clock gate
  enables, which they reach only through the scan bypass, so the tree
  stage and global route repair the forcing gates' paths (+123.3 ps and
  +158.7 ps at SS after run 36's global route).
* A slot that ends while the previous report is still on the port waits
  in registers of its own (`pending_alloc`, `pending_mask`,
  `pending_slot`) and moves into the walk when that report's trailer has
  gone, so the report on the port is walked and cut against its own RBs.
  Every update is tested against both reports. The measurement unit bench,
  which failed on this, now passes with every other unit bench, and the
  twelve bench runs, coverage (98.9% lines, 98.3% branches) and mutants
  (28 of 30, 19 of 20 control) pass.
* Every discard sweeps from the first word of the oldest discarded symbol,
  which the lane scheduler takes into `discard_base` as the first waiting
  symbol is queued. A lost DMRS symbol or one without tones
  used to sweep from the base of the queue's tail entry, an older
  symbol's, and so cleared words of kept symbols. A beam that reaches the
  grid in the cycle of its symbol's discard is now dropped like the later
  ones (design review row 28). The lane scheduler and grid buffer unit
  benches check both and failed before the mends. The sign-off's bench,
  coverage (98.9% lines, 98.3% branches) and mutant checks (29 of 30, 20
  of 20 control) pass on this RTL.
* The estimate store is a ring of 384 points, filled by rank like the
  grid's ring of words. Each DMRS symbol with tones takes the next 3
  points per allocated RB from `estimate_base`, and every queued symbol
  keeps the first ring point of both DMRS symbols it uses. With two fixed
  estimate slots, a slot of 6 to 13 RBs at its minimum spacing behind a
  64-RB slot at the peak rate had its DMRS symbol 8 overwrite DMRS symbol
  2 while symbols 3 and 4 still had to read it (design review row 33). The
  three handover parts of `test=slots` (RBs 54 to 63, RBs 0 to 12 and six
  RBs spread over the band, each behind a 64-RB slot from symbol 9) failed
  999, 1,005 and 352 checks before the ring and pass with it, and the
  other runs give the same outputs in the same cycles as before. The estimate buffer and lane
  scheduler unit benches model the ring. In the grid handover of
  `test=slots`, DMRS symbol 11 of the second full slot misses one point in
  mid-symbol and its last point, both on ring points that DMRS symbol 5
  formed, so symbols 9, 10, 12 and 13 must read zero estimates there. This
  part catches the control mutant that stops a group of valid bits from
  loading for a clear that does not wrap. With it,
  `signoff run signoff/evm_analyzer.toml --only bench,coverage,mutants`
  on the RTL at this commit passes those three checks with 98.9% lines,
  98.3% branches and 29 of 30 mutants caught, 20 of 20 control.

* The faults of the buffer ownership review (design review rows 24 to
  27, and a hang after reset that the earlier mends brought), each with a
  part that fails on commit c1b9d44 and passes now
  (`runs/ownership_faults.rst`). A symbol queued after a lost DMRS symbol
  is never held by the link to an older DMRS START (`resets`, 4 failed
  checks before). A DMRS symbol whose 16th accepted tone comes after a
  missing tone and more than `T = 2 S - 16 n - 256` cycles after its
  first is lost, and one whose 16th tone has rank 15 and comes that late
  sheds the newer data symbol before it if it then closes with missing
  tones (`malformed`, 11,137 and 2,305 failed checks before). A slot shares
  its copy when no set was taken since, and the core takes a set only while
  the other copy is free, so COMMIT waits (`spread`, 163). The lanes start
  a slot's first symbol 704 cycles after a slot with a report left them,
  so no report is cut while `report_ready` is 1 (`slots` and `malformed`,
  5 and 4). A slot that ends while a report waits cuts that report to its
  trailer in a queue of up to 16 (`report`, 17). The function sign-off at
  commit 93cfa3a passes with 99.1% lines, 98.6% branches and 29 of 30
  mutants caught, 20 of 20 control, and the unit benches pass.

* Run 40, the layout of the RTL at this commit, signed off by the
  sign-off command (`runs/ownership_faults.rst`): global route with no
  overflow, a clean detailed route (2 h 37 min, 47.8 GB at its peak), the
  swap ECO (106 cells) and a routed ECO that found nothing to add. Its
  first pass through the ECO stages failed sign-off by 5.0 ps of setup at
  SS on the `report_ready` path, since the ECO's view picked the port
  budgets' reference register before it read the routed parasitics, 15.7
  ps earlier than the sign-off's pick. Commit 1d83f84 reads the
  constraints after the parasitics and after the clock swaps and keeps
  10 ps on port paths, and the second pass signed off.
* ECO scripts that run 40's layout does not use stay in the tree, outside
  the chain and CI: the clock-pin slew trials
  (`flow/scripts/eco_clock_slew.tcl`, `eco_clock_slew_trial.tcl`,
  `eco_clock_slew_drt.tcl` and `clock_slew_measure.tcl`), which ran at
  commit 9cf23e8 on a copy of run 31's route, and the routed ECO's gate
  step (`flow/scripts/eco_gate_slew.tcl`, `ECO_GATE_SLEW=1`), which ran at
  commit dc77c76 on run 32's route (`runs/clock_pin_slew.rst`).
* SRAM clock-pin slew: 36.6 to 39.0 ps at TT in run 40 (102 to 182 ps in
  the release). The macro row is turned over, so that each clock pin sits
  at its channel's mouth, about 5 um from its gate, and the capture
  registers are set out below the channel mouths before global placement
  (`runs/clock_pin_slew.rst`), so that the port registers stay within
  30.4 ps of the mean at SS. Four earlier attempts missed: two with rows
  at the channel heads (up to commit 0ed90ca), a wide-wire rule and a
  reroute on M7.

Open (the own clock check has its row in `signoff/pending`):

* The tree stage's hold repair stops short (RSZ-0064) on the APB scan
  chain (`u_apb_registers.committed_*/SI`): in run 40 at -175.7 ps after
  one call, as in runs 37 and 39, and global route's repair then takes
  hold to its margin (+15.0 ps). The same command called again on run 40's
  tree database met the margin (+15.0 ps, 1,256 more buffers), so the
  stop is the first call's own end; the stage does not yet repeat the
  call (`runs/ownership_faults.rst`). In run 41 it stopped at -55.9 ps
  after one call, and global route took hold to +14.8 ps.
* Clock-pin slew at TT at clock gates, which the own clock check misses
  on run 40, the signed-off layout; the sign-off command judges the
  register pins, which pass. In run 40, 5 of 521 gates read over 60 ps
  (worst 88.8 ps at `_281952_`, fed over 81.5 um by `clock_balance_333`),
  past the 71.4 ps given for this miss. Each hangs alone on a net of 73 to
  91 um from a balance buffer that stood beside its tap's driver. The tree
  stage at this commit mends that cause (the plan, "Clock tree"): the
  balance buffer goes halfway to its gate, and every buffer net of one to
  three gates or registers that reaches over 45 um gets a buffer halfway.
  On run 41's tree no such net to a gate is longer than 45.0 um (116.5 um
  before the slew step). Run 41 was stopped in its detailed route's third pass
  (7,067 violations after the second, 3 h 31 min of detailed route); the
  ECO stages, the sign-off command and the own checks did not run on it,
  so no routed gate figure of this flow exists yet (`runs/clock_pin_slew.rst`). What
  remains is to route run 41, take it through the ECO stages and the
  sign-off (`make signoff THREADS=12 SIGNOFF_ARGS=--record`, which resumes
  from the last stage that the build folder keeps) and read the own clock
  check on it.
* With the balance buffers halfway, one unit's last branch delay buffer
  (`clock_branch_delay_23`, a BUFx4f) drives 42 of them and the unit's
  tree root over 34 by 77 um: 330.9 ps of slew at SS on run 41's global
  route estimate, against the limit of 320 ps. The ECO gives the drivers
  of clock-net slew misses their SLVT twin before its setup rounds (294.7
  ps on that estimate, in a probe outside the flow); the tree stage does
  not yet size that buffer for its load, and the ECO's swap has not run on
  a routed database.
* The flow's own timing view reads the kit's ICG Liberty as it is, so it
  finds no path into registers behind a clock gate enabled from an input
  (the tone input's port registers), which the sign-off command times
  with the condition taken out. The flow repairs none of those paths; in
  run 32 the tone stream's inputs pass sign-off with 97.1 ps of setup at
  SS and 26.0 ps of hold at FF.
* The SRAM clocks lead by more at SS than the plan's 40 to 75 ps at FF: on
  run 29's route estimate SRAM bank 2 was clocked 198 ps ahead of its
  launching register at SS, since about 63 ps of its path is wire, which
  does not slow down with the corner. Setup at those inputs is met after
  the ECO's swaps, with little to spare in the release (+3.6 ps, as in
  run 31); in run 32 the worst setup path (+8.9 ps) lies inside tone lane
  0.
* The clock tree is over its latency budget: the mean clock arrival is
  455.7 ps at SS in run 40 against about 250 (485.7 ps in the release),
  and global route left 11,430 hold buffers (11,296 in the release). The plan's clock tree section gives the tree as
  built against each budget (`make clock-levels`).
* Thin margins in run 40: setup has 2.3 ps to spare at SS (from
  `u_grid_buffer.write_word[8]` to `word_valid[485]`), hold 3.2 ps at FF
  (tone lane 0's `out_layer1[26]` to the output stage), and max slew 1.3
  ps (318.7 ps at `_255021_/B`). The release had 0.3 ps of hold at SS and
  4.0 ps of slew, and run 32, whose route differed, 5.9 ps of hold at SS
  and 5.8 ps of slew, so a change in global route moves these margins by
  a few ps. The ECO's view and the sign-off pick the port budgets'
  reference register each from its own corners; they lay 3.0 ps apart on
  run 40, inside the ECO's 10 ps on port paths. A
  chip-level run that times the block flat with other parasitics for its
  port nets can read the block's internal hold somewhat differently, and
  must check it.
* Repeatability. At the pinned thread counts run 33's `3_place.odb`
  equals run 32's byte for byte, and its clock tree database differs from
  run 32's in 8 bytes with the same figures. From global route on, run 33
  followed run 29's course (the same extraction after detailed route and
  after the routed ECO as runs 29 and 31), and run 32 a course of its own
  (`runs/release.rst`). Which course a run takes is not known before its
  global route.
* Area. The plan budgeted about 52,000 cells; the block has 148,725 logic
  cells in run 40 (142,418 in the release), within the limit of 150,000
  but 2.9 times the plan (`runs/first_synthesis.rst`).
* Mutant survivors. One inverts bit 13 of the constant in the
  interpolation's saturation compare (``x < -32768``), which only an
  interpolated estimate below -24,576 could show. No input reaches one: a
  beam has ``|I| + |Q|`` of at most 32,768, so an estimate stays within
  16,384 (plan, DMRS estimator). On the mended RTL two more survived at
  first and are now caught: bit 1 of the grid sweep's start inverted fails
  `test=limits`, where a cut slot's two symbols are swept from word 0 and a
  later symbol on word 0 lacks its first four tones, and the copy tag of
  queue entry 5 loaded off its push fails `test=spread`, where a slot that
  opens at symbol 6 puts its symbol 13 in entry 5 and the next slot opens
  before that symbol starts. The function sign-off of `bash .ci/run` at
  commit 9b95b6d catches 29 of 30 mutants and 20 of 20 control mutants,
  and only the interpolation constant survives.
* Known weaknesses: after a lost DMRS symbol, the data symbols after it
  interpolate with a zero estimate instead of using the next DMRS symbol
  alone; the grid ring's 768 words and the symbol queue's eight entries
  are argued for the peak-rate cases of `runs/stream_faults.rst`, and not
  proved for every input within the contract; a discard that comes while
  the sweep of an earlier one runs restarts the sweep and leaves the rest
  of the earlier range valid, and only the spacing rule keeps two discards
  of symbols with tones some 2,000 cycles apart, against a sweep of at most
  49 cycles; runs `sequences` and
  `weights`, written before the spacing rule counted the symbols that a
  new slot skips, bring such a slot's first symbol up to 16 cycles early by
  that rule (the bench applies it to the new parts only); the twelve runs
  took 42 s together in the function sign-off at commit 93cfa3a (70.7 s
  in ci-cd3b4c9 beside a layout run), over the sign-off's advice of 40 s,
  which slows gatesim and the mutant check; the synthesis front end mis-read one RTL construct (`runs/first_synthesis.rst`),
  so every such construct stays out of the RTL; while `report_ready` is
  low the readout queues the trailers of at most 16 cut reports, and the
  trailer of a further cut report is lost with only `report_dropped` set
  (the specification sets no bound on how long `report_ready` may stay
  low); a DMRS symbol with missing tones and a late 16th tone is lost, or
  sheds the newer data symbol before it, at a bound that the probes of
  `runs/ownership_faults.rst` measured at 64 RBs (and for the 16th-tone
  bound at 10 and 11 RBs) but no proof covers, and the next symbol's
  writes then come as little as 5 cycles after the older data symbol's
  reads (a close by a new slot tag, measured at one phase of the lanes'
  frame); a COMMIT write can wait about 13,000 cycles behind a full slot
  at the peak rate while a queued slot holds the other copy; the link of a
  symbol queued after a lost DMRS symbol relies on the DMRS banks taking
  turns from bank 0 after reset, which the tone input's reset gives;
  Icarus cannot read the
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
each with its log and time in `build/ci/`, and inside the flow the cell
checks run beside placement and the placed checks (floorplan, supply
connectivity, early sign-off, four-state reset) beside one another. CI
places without the timing-driven mode (`PLACE_TIMING_DRIVEN=0`), which
took about 22 of the 23 minutes of global placement; `make signoff` keeps
it. A whole CI run from a fresh clone took 23 min 30 s at commit 9b95b6d
while two layout runs shared the machine (load about 19), with the flow
part at 1,409 s and the function sign-off at 990 s; at commit 58530d3 it
took 15 min 35 s (`runs/ci_time.rst`). The four-state check now sends a
slot after both resets, which takes the placed netlist about 1.5 minutes
in Icarus.

The layout and its sign-off are built by `make signoff`: the flow through
GDS with the ECO stage, then the sign-off command with the project's own
checks and the hand-off views (`make handoff-views`, into `build/handoff/`)
beside it. It takes about five hours and about 48 GB of memory and is not
part of CI: in run 17, one call from a fresh clone, the detailed route
took 2 h 5 min and the sign-off 44 minutes at 12 threads.
`make layout-picture` redraws `runs/evm_analyzer_route.png` from the final
database.
