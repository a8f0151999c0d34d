========================================
Release 1.0, one call from a fresh clone
========================================

Run 33 is the release run of 1.0. It built commit 8f97751 from a fresh
clone of the repository into an empty build folder with one call of
``make signoff THREADS=12 SIGNOFF_ARGS=--release``, from 00:16 to 06:49.
The call ran every stage from synthesis to the hand-off views, the
sign-off command under its release bars and the own checks. No stage was
run again or resumed.

Stages
======

============================ ======== ==============================================
stage                        ended    figures
============================ ======== ==============================================
synthesis                    00:21    netlist equal to run 32's
floorplan to scan swap       00:21    ``2_5_scan.odb`` equal to run 32's
placement                    00:55    ``3_place.odb`` equal to run 32's, +8.5 ps setup
clock tree                   01:22    +11.8 / +10.5 ps (setup / hold), as run 32;
                                      the database differs from run 32's in 8 bytes
global route                 02:13    +6.3 / +15.0 ps, 11,296 hold buffers, as run 29
                                      (run 32: +1.9 ps and 11,408)
detailed route               04:43    0 violations after 6 passes (44,938 after the
                                      first), 2 h 25 min 21 s, peak 47,792 MB
swap ECO                     05:07    -47.0 / -9.5 ps and 8 slew misses before,
                                      +3.6 / -0.8 ps and 1 after 346 swaps
routed ECO                   05:28    4 cells added (2 hold, 1 clock, 1 slew buffer),
                                      8 nets routed clean; +3.6 / +0.3 ps
final stage and GDS          05:36    237,498 fillers, GDS streamed
sign-off, checks and views   06:49    see below
============================ ======== ==============================================

The placement came out equal to run 32's byte for byte, and the clock
tree stage's database differed from run 32's in 8 bytes, with the same
figures. Global route then took run 29's course, not run 32's. Its
database equals neither run's, but the detailed route's extraction equals
run 29's apart from the date line, the swap ECO gave run 30's figures, and
the routed ECO's extraction equals run 31's. Run 33's layout is
therefore run 31's layout (``eco_rounds.rst``), built in one call. Which
of the two courses a run takes was not seen before its global route.

The detailed route took 35 minutes longer than run 32's at the same
thread count. Its first two passes ran at 53 and 35 minutes against 41
and 25, while up to 7 GB of the router's memory sat in swap; nothing else
ran beside it.

Sign-off
========

The sign-off command's verdict under ``--release`` is ``SIGNOFF PASS``:
28 checks pass, among them the record check, whose 27 figures are within
its bounds of run 32's in ``runs/signoff.csv``. Lock, frozen, antenna,
rebuilt, levels and faults have nothing to judge here. Every figure of
the report equals run 31's. The sign-off took 53 minutes, against 43 in
run 31, since the own checks ran beside it at the same time.

=============== ===============================================
check           run 33
=============== ===============================================
setup (func)    +3.6 ps at SS, +154.8 at TT, +232.0 at FF
setup (shift)   +3.30 ns at SS
hold            +0.3 ps at SS, +4.0 at TT, +3.1 at FF
max slew        316.0 ps at SS (``_269640_/ENA``, limit 320)
capacitance     18.47 fF at FF (limit 23.04)
clock-pin slew  53.5 ps at TT at the 21,978 register pins (limit 60)
port registers  27.4 ps from the mean at SS (limit 47.05)
IR drop         0.56% VDD, 0.72% VSS (limit 3%)
cell area       23,177.3 um2, 57.0% of the core
wire length     1,221,553 um
=============== ===============================================

DRC (258 rules), LVS, the RTL-to-netlist proof (22,072 registers),
equivalence from synthesis to layout (21,990 registers), gate-level
simulation of all twelve runs on both netlists, coverage (98.8% of lines,
98.3% of branches), mutants (29 of 30 and 19 of 20 control), crossings,
power and the rest pass.

Own checks
==========

=================== ==========================================================
check               run 33
=================== ==========================================================
check-reset-x       passed, and its bad input failed as it should
check-scan          passed: all nine chains flush; its broken copy fails
check-power-ratios  passed: idle 12.4% and quarter load 34.2% of 12.970 mW of
                    full-load standard-cell power at TT (limits 15% and 40%)
check-cells-final   passed: 99.6% of flops gated, 8.4% SLVT cells
check-floorplan     passed
check-clock-ports   failed on clock-pin slew at TT: 71.4 ps at ``_269640_/CLK``
                    and 182.2 ps at estimate SRAM bank 1 (limit 60), in func
                    and shift; the register pins read 53.5 ps and the port
                    registers at most 27.4 ps from the mean at SS
handoff-views       passed: every view written
=================== ==========================================================

``make integration-figures RUN=<run 33's build folder>`` ran after the call,
from commit 263893d at 2 threads (20 min on a busy machine). It compared the
hand-off views again and gave the tables of the integration notes, among
them 14 of 488 clock-gate pins over 60 ps at TT, all 8 SRAM clock pins over
(101.8 to 182.2 ps) and no register pin over (5.6 to 53.5 ps).

Time and memory
===============

The call ran 6 h 32 min at ``THREADS=12``: 1 h 57 min to the end of
global route, 2 h 30 min of detailed route, 53 min of swap ECO, routed ECO,
final stage and GDS, and 1 h 13 min of sign-off, own checks and hand-off
views. The detailed route peaked at 47,792 MB by its own report.
The call's exit status is 2, since the own clock check failed; every other
part passed.
