====================================================
Layout from a fresh clone, resumed at the routed ECO
====================================================

Run 32 was meant as the release run. It built commit 0991ae5 from a fresh
clone of the repository into an empty build folder with one call of
``make signoff THREADS=12 SIGNOFF_ARGS=--release``, starting at 18:25. The
call stopped at 22:17 in the routed ECO. The swap ECO had left nothing for
it to add, and the detailed route of an empty set of nets found no guides
and stopped with DRT-0626. Commit 95d51f1 passes the swapped route on
unchanged in that case. The checkout was moved to 95d51f1 and ``make
signoff THREADS=12 SIGNOFF_ARGS=--record`` resumed at 22:29. Every stage
before the routed ECO kept its content stamp, so only the routed ECO, the
final stage, GDS, the sign-off command, the own checks and the hand-off
views ran again. Run 32 is therefore not a release run, since that takes
one call from a fresh clone.

Stages
======

============================ ======== ==============================================
stage                        ended    figures
============================ ======== ==============================================
synthesis                    18:29    netlist equal to run 31's
floorplan to scan swap       18:29    ``2_5_scan.odb`` equal to run 31's
placement                    18:58    +8.5 ps setup, as run 29
clock tree                   19:17    +11.8 / +10.5 ps (setup / hold), as run 29
global route                 20:04    +1.9 / +15.0 ps, 11,408 hold buffers (run 29:
                                      +6.3 ps and 11,296)
detailed route               21:59    0 violations after 7 passes (45,595 after the first), 1 h 50 min 46 s,
                                      peak 47,771 MB
swap ECO                     22:17    -36.9 / -2.1 ps and 26 slew misses before,
                                      +8.9 / +3.0 ps and none after 326 swaps
routed ECO                   22:32    nothing to add; route and extraction passed on
final stage and GDS          22:39    237,505 fillers, GDS streamed
sign-off, checks and views   23:44    see below
============================ ======== ==============================================

The placement is not exactly run 29's. One cell, ``_206750_``, is placed
R180 where run 29 has it MX, the same cell that CI's placement at 8 threads
flipped. Placement at 10 threads from the same ``2_5_scan.odb`` had given
run 29's database byte for byte once, so the pinned thread counts do not
make it exactly repeatable. The clock tree stage gave the same figures, and
global route differed: 4.4 ps less setup and 112 more hold buffers. The
route then differed everywhere, and run 32 is a layout of its own, with
better margins after the swaps than run 31 had.

Sign-off
========

The sign-off command's verdict is ``SIGNOFF PASS``: 27 checks pass, and
lock, frozen, antenna, rebuilt, levels, faults and record have nothing to
judge in this call. ``--record`` wrote its figures to ``runs/signoff.csv``.

=============== =============================================== ==============================
check           run 32                                          run 31
=============== =============================================== ==============================
setup (func)    +8.9 ps at SS, +160.8 at TT, +236.2 at FF        +3.6 / +154.8 / +232.0 ps
hold (func)     +5.9 ps at SS, +7.5 at TT, +3.0 at FF            +0.3 / +4.0 / +3.1 ps
max slew        314.2 ps at SS (``_269485_/ENA``, limit 320)     316.0 ps
capacitance     18.62 fF at FF (limit 23.04)                     18.47 fF
clock-pin slew  54.8 ps at TT at the registers (limit 60)        53.5 ps
port registers  33.0 ps from the mean at SS (limit 47.05)        27.4 ps
IR drop         0.58% VDD, 0.73% VSS (limit 3%)                  0.56% / 0.72%
cell area       23,184.5 um2, 57.0% of the core                  23,177.3 um2
wire length     1,226,665 um                                     1,221,553 um
=============== =============================================== ==============================

DRC (258 rules), LVS, the RTL-to-netlist proof (22,072 registers),
equivalence from synthesis to layout (21,990 registers), gate-level
simulation of all twelve runs on both netlists, coverage (98.8% of lines,
98.3% of branches), mutants (29 of 30 and 19 of 20 control), power and the
rest pass. The worst setup path runs inside tone lane 0 and the worst hold
path at FF as well; run 31's ran into the estimate SRAMs.

Own checks
==========

=================== ==========================================================
check               run 32
=================== ==========================================================
check-reset-x       passed, and its bad input failed as it should
check-scan          passed: all nine chains flush; its broken copy fails
check-power-ratios  passed: idle 12.5% and quarter load 34.2% of 12.960 mW of
                    full-load standard-cell power at TT (limits 15% and 40%)
check-cells-final   passed: 99.6% of flops gated, 8.4% SLVT cells
check-floorplan     passed
check-clock-ports   failed on clock-pin slew at TT: 80.2 ps at the gate of grid
                    SRAM bank 2 and 198.6 ps at grid SRAM bank 1 (limit 60); the
                    register pins read 54.8 ps and the port registers pass
handoff-views       passed: every view written
=================== ==========================================================

The clock check names only the worst pin of each kind. Read with
``flow/scripts/clock_slew_measure.tcl`` on run 32's final layout at TT, 18
clock-gate pins are over 60 ps (14 in run 31) and the SRAM clock pins read
102.3 to 198.6 ps. The causes and the trials are in ``clock_pin_slew.rst``.

The routed ECO had no clock pin to buffer: after the swaps every register
clock pin read under 68 ps at SS (62.0 ps at worst), the bound by which it
buffers. It leaves gate clock pins alone, since a buffer ahead of a gate
delays its whole branch.

Time and memory
===============

The first call ran 3 h 52 min up to the routed ECO, and the second call 1 h
15 min from there to the end, 5 h 7 min in all. The second call's exit
status is 2, since the own clock check failed. The detailed route peaked at 47,771 MB by its
own report, 48.7 GB of resident memory by a sample every 30 seconds, at
12 threads; nothing else of size ran beside it.
