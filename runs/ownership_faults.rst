==========================================
Faults of the buffer ownership review
==========================================

The review of the grid ring, the estimate clears, the symbol queue, the
configuration copies and the waiting report (design review rows 24 to 27)
left four faults open on the RTL of commit c1b9d44, and a fifth came with
the earlier mend that lets symbols without tones take no room. Each now has
a bench part that fails on c1b9d44 and passes after its mend. This record
gives the causes, the tests, the measurements behind the late DMRS bound
and the layout run of the mended RTL.

Faults and their tests
======================

The failed-check counts are from the bench built as in the sign-off, with
``LANES = 2``, on the RTL of c1b9d44.

=== ============= ========================================= =========================================
#   run           input                                     on c1b9d44
=== ============= ========================================= =========================================
1   ``resets``    after a reset, a first slot that opens at  nothing leaves (4 failed checks: the
                  symbol 12 (RBs 40 and 41), and one at      equalized-tone and report-beat counts
                  symbol 13 (RB 63)                          of both slots)
2   ``malformed`` 64 RBs at the peak rate, DMRS symbols 2    symbol 0 leaves where symbol 3 is due
                  and 11 with tones 0 to 14 and tone 767     (11,137 failed checks in slot 16; the
                  at 12,272 cycles, DMRS 8 the same at       last two parts 2,305 more)
                  12,032; tones 0 to 15 and nothing more;
                  tone 15 at 12,160 and nothing more; all
                  tones with the 16th late
3   ``spread``    a full slot, then a slot of RB 63 with     slot 15's symbol 0 leaves tones 360 to
                  symbols 0 to 2, then two one-RB slots,     371 where 756 to 767 are due (163
                  with a new set committed after each        failed checks)
                  opening
4   ``slots``,    a full slot, then a slot of RB 63, with    the full slot's report ends after 37
    ``malformed`` ``report_ready`` at 1                      of 128 entries (5 and 4 failed checks)
5   ``report``    three one-RB slots while                   slot 8 never reports (17 failed
                  ``report_ready`` is low, on three RBs      checks)
                  and on one RB
=== ============= ========================================= =========================================

Parts 1 to 3 of the ``malformed`` segment that keep their symbols (DMRS 8
at 12,032 cycles, and tones 0 to 15 followed by nothing) pass on c1b9d44
too. They guard the bounds of the mend rather than show the fault.

Causes and mends
================

1. A DMRS symbol without tones has no START, so the lane scheduler linked
   symbols 12 and 13 to the bank and sequence of the last DMRS START, which
   after a reset were their reset values and matched an unconfirmed owner.
   The DMRS banks take turns from bank 0, so bank 0 holds odd sequence
   numbers and bank 1 even ones. A symbol queued after a lost DMRS symbol
   now gets a link of the wrong parity, which no owner matches, so it is
   never held by an older START.
2. The points of a DMRS symbol with missing tones are final only when a
   later tone or the close shows them missing. Two lanes read no faster
   than the tones arrive and the ring has no spare room, so when that comes
   late the two buffered data symbols cannot be read before the symbol two
   data symbols later writes the newer one's words. The breach is bounded
   (plan, Closing a symbol). A symbol whose 16th accepted tone has a rank
   above 15 and comes more than ``T = 2 S - 16 n - 256`` cycles after its
   first is lost, decided as that tone is accepted. One whose 16th tone has
   rank 15 and comes after ``T`` starts the lanes as usual, since legal
   input may bring the rest late, and if it then closes with missing tones
   the newer of its two data symbols is shed, discarded and counted, and
   swept from its own first word.
3. A slot two openings later took the copy of a slot whose symbols were
   still queued behind a full slot's symbol 13. A slot now shares the copy
   of the slot before it when no set was taken since, and the core takes a
   committed set only while the copy that the next slot would fill is free
   of queued symbols and slot-end markers, so the COMMIT write waits.
4. The readout takes a slot when its last symbol has left the lanes, and
   the next slot's first update of RB 63 came a few hundred cycles later,
   before a 64-RB report had been read (896 cycles at one beat a cycle).
   The lanes now start a slot's first symbol 704 cycles after a slot with
   a report has left them, which keeps every update behind the readout
   while ``report_ready`` is 1.
5. The readout kept one waiting report and loaded it again at every slot
   end. A slot that ends while a report waits now cuts the waiting report
   to its trailer, which joins a queue of up to 16, and waits in its place.

The first form of mend 2 bounded each run of missing tones by its start
rank and kept the lanes from starting before a tone of rank 38. Measured
with a monitor on the grid words, it let runs from ranks 32 to 38 ending
inside their bound overwrite all 384 words of the newer data symbol, 3 to
99 cycles early, since the lanes then read every tone of both symbols after
the run. The bound on the 16th tone replaced it, and the shed closed the
one case that the measurement of that bound still found.

The sequences run's slot 5 brings only the odd tones of DMRS symbol 2, its
16th (rank 31) at 12,272 cycles, which the bound now makes lost. The part
exists to fill the queue with four data symbols, so that tone now comes
240 cycles earlier, at ``T``, and the run's expected outputs are unchanged.

The late DMRS bound
===================

The margins below are the smallest time from a grid word's last read to
its next write, from a monitor bound into ``grid_buffer`` in probe runs of
the mended RTL (64 RBs at the peak rate, DMRS symbol 2, 5, 8 or 11, the
same for each). The probes and the monitor were kept outside the
repository.

================================================ ================ ============ ============
DMRS symbol's input                              outcome          two lanes    three lanes
================================================ ================ ============ ============
16th tone of rank above 15 at ``T`` (12,032)     kept             93 to 125    \-
tones 0 to 15, then none before the next symbol  kept             101          229
16th tone of rank 15 at ``T``, then none         kept             101          234
16th tone of rank 15 at T + 16, T + 64, T + 128  newer shed       221, 189,    231, 194,
                                                                  125          135
16th tone of rank 15 at S - 16, next symbol at S newer shed       13           23
the same, closed by a new slot tag at S          newer shed       5            15
the same, closed by its 25,000-cycle time-out    newer shed       293          298
tones 0 to 3, then 4 to 767 ending at 24,992     nothing shed     over 600     over 600
================================================ ================ ============ ============

On c1b9d44 the rank-15 cases after ``T + 112`` overwrite the newer symbol's
384 words. The thinnest margins are the next symbol's writes over the older
data symbol, which the shed does not change. They follow the phase of the
lanes' 32-cycle frame and were not searched over every phase.

Run 40: the mended RTL
======================

Run 40 built commit 30e5aa9 from synthesis with ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` at the pinned thread counts, in an
empty build folder. Its RTL equals this commit's but for the place of one
declaration in ``tone_input.sv`` (``copy_tones``, moved ahead of its first
use, commit 78e19f5, after Yosys's reader in the four-state check refused
the forward reference); the logic is the same. The sign-off's size check
on its synthesis counts 148,725 cells, buffers and ties aside, against
150,000 (155,590 with them), 1,280 more than run 39, and the floorplan
starts at 53.90%.

================================ ============== ==============
figure                           run 39         run 40
================================ ============== ==============
setup after placement            +2.5 ps        -38.8 ps
setup after the tree stage       -77.2 ps       -36.2 ps
hold after the tree stage        -181.6 ps      -175.7 ps
hold buffers after the tree      9,090          9,473
setup after global route         +1.9 ps        +0.3 ps
hold after global route          +15.0 ps       +15.0 ps
hold buffers after global route  10,572         11,430
global route overflow            0              0
cell area after global route     24,223 um2     24,493 um2
================================ ============== ==============

The paths that miss setup after placement lie inside tone lane 0
(``derotate_i`` to ``out_layer*``), logic that the mends did not touch.
The tree stage's hold repair stopped (RSZ-0064) on the APB scan chain
(``u_apb_registers.committed_*/SI``) as in runs 37 and 39, and global
route's repair took it to +15.0 ps. Global route used 1,542,618 um of
wire and changed one crossing path (``u_status_request.stage1``, -1.4 ps,
one gate copied).

The detailed route took 2 h 37 min at 12 threads, peaking at 47.8 GB
with 7 GB of swap in use, and ended with 0 violations after its seventh
pass (45,955 after the first, 7,026 after the second). The run was stopped
in the swap ECO before a landing and resumed from its routed database.

Before the resumption the checkout moved to commit afa6090, whose
``tone_input.sv`` differs from 30e5aa9's only by the moved declaration.
The synthesis stamp holds the hash of the RTL's content, so it was
rewritten for the new content (``make build/flow/evm_analyzer/synth.stamp``)
and the netlist's date set after it, so that make kept run 40's netlist
rather than synthesise again. Every later stamp hashes the netlist, which
did not change. The sign-off's RTL check then compared the RTL of
afa6090 with the final netlist (below).

The sign-off's slack check failed on the first pass through the ECO
stages: setup -5.0 ps at SS, ``report_ready`` to
``u_measurement.u_report_readout.state[0]``, the only miss of 48,051
endpoints, where the ECO's view read +2.3 ps as its worst. Every other
check of the sign-off passed. The port budgets count from the register
nearest the clock's mean, which the SDC picks when it is read, and the
ECO's view read the SDC before the routed SPEF, so it picked with no wire
parasitics: ``gen_lane[0].u_tone_lane.gen_multiplier[0].high_low[1]``,
whose clock comes 15.7 ps before that of sign-off's pick
(``gen_lane[0].u_tone_lane.gen_multiplier[4].right[10]``, 494.5 ps at
SS). In that view the path read +13.7 ps. Read again after the SPEF, the
view picked ``u_lane_scheduler.entry_age[13]`` and read -2.0 ps, 3.0 ps
from sign-off's figure: the ECO view has the SS and FF corners and the
route's extraction, sign-off SS, TT and FF with the final extraction, so
each picks its own register near the mean. Commit 1d83f84 reads the
constraints after the SPEF and again after the clock swaps, and gives
paths from inputs and to outputs a setup target of 10 ps. One port path
lay under 20 ps in the view of the first pass, so the target costs
little. With it the ECO swapped 106 cells (96 before): 12 clock drivers
for clock-pin slew, 91 cells on setup paths, 2 slew drivers and 1 clock
cell for hold, and its port round found no port path under 10 ps, since
the setup round had taken the ``report_ready`` path to +63.6 ps. The
routed ECO found nothing to add, and the route is the detailed route's.

Run 40 from the ECO at commit 1d83f84 (``make signoff THREADS=12
SIGNOFF_ARGS=--record`` in the run's build folder; the stages before the
ECO were kept by their stamps): ``SIGNOFF PASS evm_analyzer: 28
passed``. The figures below are from its report and the own checks in
the same call.

=================================== =========================================
figure                              run 40
=================================== =========================================
setup, func                         +2.3 ps SS, +177.5 ps TT, +252.6 ps FF
hold, func                          +13.2 ps SS, +8.9 ps TT, +3.2 ps FF
setup, shift at SS                  +2.63 ns
max slew and capacitance            318.7 ps (limit 320), 18.49 fF (23.04)
clock-pin slew at TT, registers     56.4 ps, 0 of 22,937 over 60 ps
port registers from the mean        30.4 ps SS, 24.3 ps TT, 21.4 ps FF
                                    (limit 47.05), 0 of 479 over
cells                               148,725 logic cells; 24,329 um2 of
                                    standard cells, 58.7% utilisation
wire                                1,298,578 um, 1,791,870 vias
IR drop                             0.45% VDD, 0.47% VSS
DRC, LVS, routing                   clean (258 rules), no short, no open
equivalence, synthesis to layout    22,949 registers, 217 outputs, 1,750
                                    macro inputs proved
RTL of afa6090 to final netlist     23,023 of 23,026 registers, 217
                                    outputs, 1,750 macro inputs proved;
                                    3 compare points rest on 64 random
                                    runs of 20,000 cycles (no difference)
gatesim                             12 runs on the synthesised and final
                                    netlists, from three seeds and from
                                    all ones
power ratios (own check)            idle 13.4%, quarter 35.1% of 13.520 mW
                                    of standard cells at full load
flops behind gates, SLVT (own)      99.5%, 4.1% of 171,572 cells
=================================== =========================================

The own checks in the same call: the four-state reset check, the scan
flush, the power ratios, gated flops and SLVT share, the floorplan and the
supply connectivity pass, each with its bad input failing, and the hand-off
views were written. The own clock check fails on clock-pin slew at TT at
clock gates: 5 of 521 over 60 ps, worst 88.8 ps at ``_281952_``, fed by
``clock_balance_333`` over 81.5 um. Each gate over the bound hangs alone on
a net of 73 to 91 um from a balance buffer, the kind that the earlier
attempts met (``clock_pin_slew.rst``). The eight SRAM clock pins read 36.6
to 39.0 ps at TT (102 to 182 ps in release 1.0), and the register pins
56.4 ps, so the turned macro row and the capture registers set out at the
channel mouths meet the bound there.

The tree stage's hold repair
============================

The tree stage called ``repair_timing -hold -hold_margin 15
-max_buffer_percent 30`` once; it went from -324.8 to -175.7 ps with 317
buffers and stopped with RSZ-0064, on the APB scan chain. The same command
called again on the stage's database (``4_cts.odb`` of run 40, at 3
threads, in a session outside the flow) met its margin: 444 endpoints
under it, +15.0 ps after 1,256 more buffers in about 600 iterations. The
stop is therefore the first call's own end and not a lack of cells or a
setup guard (setup into scan inputs is false-pathed in the flow's view).
The stage does not yet repeat the call, and global route's repair still
takes hold to its margin.

Not run
=======

The probes ran at 64 RBs and, for the 16th-tone bound, at 10 and 11 RBs.
Three lanes ran only in the probes and the unit benches. The late DMRS
parts of the bench cover the close by the next symbol; the closes by a
slot tag and by the time-out are covered by model self-checks and the
probes only.
