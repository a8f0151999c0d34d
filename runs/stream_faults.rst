==========================================================
Faults under the tone stream contract and the reset bound
==========================================================

Inputs within the tone stream contract, and some of the breaches that the
plan says the block tolerates, gave wrong or lost outputs on the RTL of
commit 07b05a3, the RTL of release 1.0 with the turned macro row's flow.
Four faults came from buffers that a new symbol, slot or queue entry took
while an older symbol still needed them, one from the tone input's port
register, one from the output registers at a core reset and one from
control registers without a reset. A fifth constraint item, the bound from
``rst_n`` to ``weight_ready`` and ``report_valid``, had been eased to two
core periods. Each fault has a bench part that fails on 07b05a3 and passes
after its mend. This record gives the causes, the tests and the runs.

Faults and their tests
======================

The bench keeps its twelve runs, since the sign-off's design check allows
no more. Each new part sits at the end of a run, after that run's status
reads and a core reset, with its own generator and weights, so the first
mismatch of a run on 07b05a3 belongs to its part. The failing lines are
from the bench built as the sign-off builds it, with ``LANES = 2``.

=== ============= ======================================= ==========================================
#   run           input                                   first failing line on 07b05a3
=== ============= ======================================= ==========================================
1a  ``slots``     a full slot at the peak rate, then a    slot 4 symbol 12 tone 756 got
                  slot of RB 63 alone at the spacing      ``fbbef388 f3040779``, expected
                                                          ``12adf4a9 f51800a5``
1b  ``workload``  a full slot, a slot of symbol 0 of RB   the report covers RB 0 alone, and symbol
                  0 alone, and a slot of RB 0 2,248       13 stops after tone 119
                  cycles after it
2   ``report``,   DMRS symbol 5 without its highest       slot 1 symbol 4 tone 0 got ``0d0afe51``,
    ``malformed`` point, symbol 6 without tones, at 64    expected ``0d5fef90`` (64 RBs), and tone
                  and at 40 RBs                           144 at 40 RBs
3   ``limits``    symbol 13's sixth tone just before its  tone 221 leaves with zero samples and
                  time-out, a new slot at symbol 3 just   the right SINR, in both slots
                  after it
4   ``weights``   slots that open in symbols 7, 4 and 10  symbols 6 and 7 lost after the opening
                  while the previous symbol 13 is open    in 7, ``SYMBOLS_DISCARDED`` 3 where 4
5   ``apb``       copies of tones under another tag, or   slot 1 symbol 9 tone 54 SINR ``0000``,
                  the slot's own, 1 to 15 cycles from     expected ``14cf``
                  tones of slots opened at 10 and 11
6   ``resets``    a core reset in the cycle before an     eq outputs change while ``eq_valid`` is
                  ``eq_valid``, at 64 and at four RBs     0, at slot 1 symbol 0 tone 356
7   four-state    a slot opened at DMRS symbol 11 after   ``XSIM FAIL eq_valid never rose``, 0 of
    check         both resets, from an unknown start      36 tones
=== ============= ======================================= ==========================================

Causes and mends
================

1. At the peak rate the lanes drain at every symbol boundary and symbols 9
   and 10 wait for DMRS symbol 11, so a full slot's symbol 12 is still read
   after the next slot's first symbol arrives. Two fixed grid slots let a
   symbol of another allocation write where the old one had not yet read.
   The grid is now a ring of 768 words that each symbol with tones fills by
   rank among its allocated tones, so a small symbol lands in words that a
   full one has read first. Estimate points lie by rank too, and a DMRS
   symbol clears only the points it passes. The lane walk and the report
   keep the symbol's own allocation, so a slot two openings later can take
   its configuration copy, and the copy cut is gone.
2. A symbol closed with no tone took a grid slot and an estimate slot. Such
   a symbol now takes no room, and its reads return zero.
3. A discard cleared every valid bit of its grid slot, while the previous
   slot's symbol 13 still read from it. A discard now sweeps only its own
   words, 16 a cycle.
4. The symbol queue held four entries and dropped a START when full, and a
   discarded entry left only from the head. The queue holds eight, and
   discarded symbols, always the newest, leave at once.
5. After a late slot opening the held tone trails its arrival by 25 to 31
   cycles, so a tone that failed check 1 waited in the check stage and the
   next tone met a full port register. Tones that fail check 1 or 2 are now
   dropped in the check stage at once.
6. The reset asserts asynchronously, so ``transport_valid`` was still 1 at
   the first edge of a reset and the east-edge registers loaded. The load
   now also needs the synchronized reset.
7. ``dmrs_sequence``, ``dmrs_bank`` and ``estimate_owner`` took no reset, and
   the first DMRS START wrote an unknown owner. Every control register of
   the RTL now takes the synchronized reset (owners, valid bits, walk and
   readout pointers, counts, the tone input's slot state and
   ``report_last``).

The four-state check now commits a set, loads weights and sends a slot
after both resets, and compares every output with the model. Its first
slot, a whole one-RB slot of 28,000 cycles, took the placed netlist of run
36 10 min 37 s in Icarus and ran into the 600 s limit of ``vvp``; symbols 0
to 2 with a closing tone still took 10 min 21 s. The slot now opens at DMRS
symbol 11 and brings symbol 12, which leaves 36 tones within about 3,600
cycles.

After the mends the function sign-off (``make signoff-function`` at commit
af35db5, 3 jobs) passed: 12 runs, lane latency 63 for every tone, clear
times 25,010 and 37,506 cycles, 98.9% of lines and 98.3% of branches, and
28 of 30 and 19 of 20 control mutants caught, in 1,478 s for the mutants.
Two survivors were new: bit 1 of ``grid_sweep_start`` and ``push_here`` of
queue entry 5. Two more parts answer them. In ``limits`` a cut slot's two
symbols of 16 RBs are swept from word 0 and a later symbol lands on word 0
without its first four tones, which must read as zero; in ``spread`` a slot
of 11 RBs that opens at symbol 6 puts its symbol 13 in entry 5, and the
next slot opens before that symbol starts. A copy of the RTL with each
mutant fails its part (``limits``: slot 3 symbol 9 tone 288 reads slot 2's
old tones; ``spread``: symbol 13 starts with the next slot's copy) and
passes the other. The twelve runs take about 45 s together, over the
sign-off's advice of 40 s.

The repaired unit benches (``tests/unit/``, which no check of CI or the
sign-off runs) found one more fault, in the report readout. Since a report
is cut only by an update of an unsent RB, a report held on the port can
outlive the next slot's end, and the readout then loaded the new slot's
RBs into the walk and the mask of the report in progress. An ended slot's
report now waits in registers of its own (``pending_alloc``,
``pending_mask``) and moves into the walk when the trailer before it has
gone, and every update is tested against both reports. The measurement
unit bench failed on it (tag 0's report of RBs 2 and 3 ended after one
entry with the dropped flag when slot 22 updated RB 40) and passes now.

The sweep's start after a mid-slot discard
==========================================

Mend 3 was right only at a slot end. The sweep started at the base of the
queue entry at ``push_slot``, which is the oldest discarded entry only when
a slot end discards the waiting entries. When a lost DMRS symbol or a DMRS
symbol without tones discards in mid-slot, ``push_slot`` is the tail, an
entry that holds the base of a symbol eight pushes older. The sweep then
cleared words of kept symbols and left words of discarded ones valid. The
twelve runs passed, since the words they cleared had been read already
(``test=malformed`` swept words 72 to 168 for symbols at 144 and 156).
Behind a 64-RB slot at the peak rate the kept symbols are still unread, and
they left as zeros. Three new parts fail on the RTL of 9b95b6d:

=============== ========================================== =============================================
run             input                                      first failing line on 9b95b6d
=============== ========================================== =============================================
``slots``       a full slot at the peak rate, then a slot  slot 12 symbol 0 tone 756 layers
                of RB 63 whose DMRS symbol 5 brings five   ``00000000 00000000``, expected ``052dfb6c
                tones (60 failed checks)                   f0970529``
``malformed``   a 64-RB slot from symbol 9, then a slot    slot 13 symbol 0 tone 756 layers zero,
                of RB 63 whose DMRS symbol 5 has no tones  expected ``0ed70f18 04f10f0a``
                (69 failed checks)
``malformed``   the same, then RBs 56 to 63 with DMRS      slot 15 symbol 4 tone 697 layers zero,
                symbol 8 without tones (210 failed checks) expected ``0f8a0518 fb400f46``
=============== ========================================== =============================================

A register ``discard_base`` now takes ``grid_base`` when the first waiting
entry is queued after a DMRS START, and the sweep starts there for every
kind of discard. Nothing is queued between a DMRS symbol's START and its
CLOSE, so at a lost symbol's CLOSE it still holds the first word of the
entries linked to it. The same review of the grid found that a beam that
reaches the grid in the cycle of its owner's discard was written in the
cycle of the sweep's first group, where the set won over the clear; the
write now also needs the discard to be 0 (design review row 28, with a
part in the grid buffer's unit bench).

With both mends the twelve runs pass, with the lane scheduler and grid
buffer unit benches and the four-state check on the RTL. While building the
DMRS 8 part the bench found a fault that these mends do not touch: after a
64-RB slot at the peak rate, a slot of 6 to 13 RBs at its minimum spacing
keeps the lanes so far behind that its DMRS symbol 8 takes the estimate slot
of DMRS symbol 2 while symbols 3 and 4 still read it, since the store holds
two DMRS symbols. The case ``tests/cases/handover`` (10 RBs) fails with 891
checks and is run by name, outside the twelve runs. It is open.

The reset bound
===============

The SDC gave the path from ``rst_n`` through the forcing gates to
``weight_ready`` and ``report_valid`` two core periods, since one period
had missed by 105 ps in run 13, and the flow's own timing view set a false
path on every setup path from the reset ports, so no stage repaired it.
With one period, run 36's tree read -474.6 ps at ``report_valid`` at SS,
where the path itself takes 417.7 ps:

::

     0.0  597.8 v input external delay
     2.4  600.2 v rst_n (in)
    48.2  648.5 v input10962/Y (BUFx2_ASAP7_75t_L)
    ...
    55.8 1014.7 v output11458/Y (BUFx2_ASAP7_75t_L)
          941.0   max_delay
         -400.0   output external delay
         -474.6   slack (VIOLATED)

``rst_n`` had its input delay on the mean-arrival reference pin, and
``set_max_delay -ignore_clock_latency`` drops clock latency but keeps the
reference pin's arrival as part of the input delay, so the mean arrival
(597.8 ps) counted at the start of the path and nowhere at its end. The
input delay of ``rst_n`` now counts from the clock's edge, and the single
bound of one core period from ``rst_n`` covers the synchronizer and both
outputs. On the same tree the paths then read +123.3 ps
(``report_valid``) and +158.5 ps (``weight_ready``) at SS. The flow's false
path from the reset ports now ends at register data pins and clock gate
enables, which they reach only through the scan bypass in shift, and
leaves the forcing gates timed. The early sign-off passes with it
(``constrained``, 19 of 19).

Starting utilization
====================

The mends grew the cell area by about 570 um2 (a generic ASAP7 mapping of
each changed module: lane scheduler +198, grid buffer +117, report readout
+113, estimate buffer +69, tone input +67 um2). CI's floorplan check then
read 54.10% at the start against 53% +- 1 (``bash .ci/run`` at commit
4ee862d). That figure counted the 6,729 buffers that ABC leaves in the
synthesised netlist, about 390 um2, which ORFS's own floorplan removes and
which the project's floorplan had kept. ``floorplan.tcl`` now removes them
before the scan swap, and placement's electrical repair buffers the placed
wires. Run 37's synthesis then starts at 53.36%, and CI at commit 9b95b6d
(with the readout mend) at 53.38%. Run 38 placed commit 9b95b6d with the
timing-driven mode: setup +27.6 ps after placement (run 37, with the
buffers kept, +20.8 ps), and a placed cell area of 21,793 um2 against
21,770 um2, since the repair put 5,243 buffers back where the placed wires
need them. Its tree stage met hold (+10.7 ps, 9,708 hold buffers) without
the stop of run 37, and read setup -86.5 ps (TNS -0.1 ns) once the SDC was
read again on the finished tree, which global route's repair is left to
meet (see Run 38 below).

Run 37: the mended RTL through the tree stage
=============================================

Run 37 took the RTL of commit 954c314 (every mend but the readout's, with
the flow of run 36 and ABC's buffers still in) from synthesis in make at
the pinned thread counts. Synthesis gave 152,843 cells with buffers and
ties, against 148,953 for the RTL of 07b05a3 (run 36).

================================ ============== ==============
figure                           run 36         run 37
================================ ============== ==============
setup after placement            +32.1 ps       +20.8 ps
setup after the tree stage       -56.6 ps       -5.3 ps
hold after the tree stage        +9.1 ps        -175.9 ps
hold buffers after the tree      9,933          9,831
global route overflow            0              0
global route wire                1,484,741 um   1,522,564 um
setup after global route         +1.1 ps        +5.5 ps
hold after global route          +15.0 ps       +15.0 ps
hold buffers after global route  10,576         11,375
cell area after global route     23,355 um2     23,972 um2
SRAM clock pins, estimate at SS  54.5 to        54.7 to
                                 55.8 ps        56.3 ps
================================ ============== ==============

The tree stage's hold repair stopped with RSZ-0064 at -178.2 ps, on the
APB scan chain, as run 35's did on run 33's placement:

::

    u_apb_registers.committed_alloc[15]/QN -> hold20140 -> hold12426
      -> hold20141 -> u_apb_registers.committed_alloc[22]/SI
    clock uncertainty 300.0, slack -169.5 (VIOLATED)

Each link of that chain needs about ten HB4 cells at FF for the 300 ps hold
uncertainty of ``pclk``, and the repair stops after three on this link with
no reason given. Run 36, on the RTL of 07b05a3, met the same repair, and
the setup slack at the chain's driver is +816.1 ps, so setup does not hold
the repair back. Global route's hold repair then met it: hold is +15.0 ps
after global route, with 1,544 more hold buffers than after the tree. Why
the tree stage's repair stops is not known.

The own clock check's func session at TT on run 37's global route, with
the placement estimate, reads 37.1 to 38.8 ps at the SRAM clock pins, no
register pin (worst 57.8 ps) and no gate pin (worst 54.4 ps) over 60 ps,
and four port registers beyond the bound, all of ``eq_tone`` in the output
stage, up to 58.0 ps after the mean (limit 47.05). In run 36 the late ones
were the report readout's, so which group runs late follows the
placement.

Run 38: the mended RTL to global route
======================================

Run 38 went on from its tree stage with the global route stage of commit
9b95b6d at its pinned 10 threads. The repair met setup, and the own clock
check's sessions on the global route database, with the placement
estimate, found every clock-pin and port-register figure within its bound:

=============================== ============ ============ ============
figure                          SS           TT           FF
=============================== ============ ============ ============
port register farthest from     41.7 ps      30.3 ps      25.3 ps
the mean (limit 47.05)
clock-pin slew, registers       61.6 ps      54.4 ps      51.7 ps
clock-pin slew, clock gates     61.8 ps      54.0 ps      51.0 ps
clock-pin slew, SRAMs           54.5 to      37.0 to      28.0 to
                                56.3 ps      38.7 ps      29.6 ps
=============================== ============ ============ ============

The limit on clock-pin slew is 60 ps at TT only. Global route gave no
overflow, 1,497,128 um of wire, setup +5.8 ps, hold +15.0 ps, 10,716 hold
buffers and 23,962 um2 of cells. The worst port register at SS,
``gen_lane[0].u_tone_lane.sigma_low[6]``, sits 5.3 ps inside the bound, so
the swap ECO gained a step for late port registers
(``flow/scripts/eco_port_skew.tcl``, commit b4f795c). The clock cells
between a late port register and its unit gate take their SLVT twin under
the guards of the hold swaps by the capture clock, to a bound of 41 ps. On
run 37's global route database, in a trial view with placement parasitics
in place of the stage's SPEF, 222 port registers read over 41 ps at SS
(546.8 ps against a mean of 479.3 ps); seven rounds swapped 28 clock cells,
left 39.5 ps at SS and 42.0 ps at FF, and took setup from -18.1 to -7.8 ps.
The step has not run on a routed database.

The detailed route of run 38 started at 12 threads. Its first pass took
1 h 13 min and left 45,012 violations at a peak of 47.0 GB. Beside bench
jobs the machine then swapped (7 GB), and the second pass ran at a third of
its usual rate. It was stopped at 20% of that pass, since the mid-slot
sweep and estimate store faults had been found and mended meanwhile, so a
route of commit 9b95b6d could no longer sign off the RTL at main.

Run 39: the RTL with the sweep and estimate store mends
=======================================================

Run 39 built commit f1c83cf (the RTL at this commit) from synthesis in make
at the pinned thread counts. The sign-off's size check on its synthesis
(``signoff run --only size``) counts 147,445 cells, buffers and ties aside,
against 150,000 (154,381 with them), and the floorplan starts at 53.70%.

================================ ============== ==============
figure                           run 38         run 39
================================ ============== ==============
setup after placement            +27.6 ps       +2.5 ps
setup after the tree stage       -86.5 ps       -77.2 ps
hold after the tree stage        +10.7 ps       -181.6 ps
hold buffers after the tree      9,708          9,090
port registers after the tree,   429.6 to       442.4 to
placement estimate at SS         488.8 ps       506.0 ps
(mean)                           (447.1)        (463.8)
================================ ============== ==============

The tree stage's hold repair stopped (RSZ-0064) after 477 buffers at
-181.4 ps, at ``u_apb_registers.committed_alloc[45]/SI`` on the APB scan
chain, as run 37's did and run 38's did not; the cause is still not known.
Global route's repair met setup (+5.8 ps) and started on that hold. The
stage then stopped with signal 11 in the router's dirty-net callback, in
the legalization after ``crossing_unchain`` had copied the first-stage
gates of the status and commit request synchronizers onto new nets (-18.2
and -7.1 ps). Those nets were made while the router had no incremental
state, and the path had not been taken since the stage was last changed,
because runs 36 to 38 changed no crossing path there. The state now opens
before the unchaining (commit d6d85ce), and global route ran again from the
tree stage's database. It met both, with no overflow, setup +1.9 ps, hold
+15.0 ps (the APB chain's miss repaired with 842 hold buffers), 10,572
hold buffers and 24,223 um2 of cells, and the unchaining changed the same
two crossing paths without a crash. The own clock
check's sessions on that database, with the placement estimate, read the
worst port register 31.0 ps from the mean at TT and 42.2 ps at SS
(``sinr_bias_high[5]`` of lane 0, limit 47.05), and clock-pin slew at TT
at most 53.0 ps at the registers, 54.7 ps at the gates and 37.0 to 38.8 ps
at the SRAMs. Detailed route, the ECO stages and the sign-off have not run
on run 39; its databases are kept in the build folder, outside the
repository.

Not run
=======

No layout of the mended RTL has been detailed-routed or signed off.
Gatesim, equivalence and every layout check of the sign-off ran last on
release 1.0's RTL.
