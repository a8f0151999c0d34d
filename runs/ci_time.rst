=========================
CI time after release 1.0
=========================

The landing of the release commit took 1,601 s in CI, against the 20
minutes aimed at. CI runs three parts side by side, and the flow part
(synthesis, floorplan, placement with its checks, ``signoff run --early``
and the four-state reset check) is the longest. A local ``bash .ci/run``
from a fresh clone of commit 263893d, with an empty HOME, took 26 min 35 s
while other jobs shared the machine (load about 16):

============ ========== =====================================================
part         time       longest steps
============ ========== =====================================================
ci-checks    22 s
ci-function  562 s      the function sign-off at 6 cores
ci-flow      1,595 s    synthesis 318 s, placement 1,004 s, early sign-off
                        165 s, four-state reset 71 s after them
============ ========== =====================================================

Where the placement stage spent its time
========================================

A probe ran the placement script from the saved global placement of that
CI run, with a timestamp after each step, at 4 threads:

=================================== ==========
step                                 time
=================================== ==========
port buffers and electrical repair   68 s
legalization                         521 s
mirroring and placement check        5 s
``check_power_grid``, VDD and VSS    174 s
reports and writes                   13 s
=================================== ==========

The legalizer reported a maximum displacement of 86.8 um. Global placement
and the repair buffers on wires over the macro row leave about 1,800 cells
over a macro or a hard-blocked channel, and the legalizer's diamond search
from there runs until it reaches a row below the macro row. A smaller
window, ``-max_displacement {30 90}``, still took 385 s, since those cells
need up to 87 um anyway. Moving each such cell straight below the macro
(or the channel's blocked part) before legalization took the step to
6.6 s, with a legalized HPWL of 1,125,173 um against 1,125,165 um and a
maximum displacement of 8.7 um. ``flow/scripts/legalize.tcl`` does this
after placement and after each repair in global route, where run 33's log
shows legalization moves of up to 86.4 and 51.4 um.

The supply connectivity check took 3 minutes of the stage. It now runs
as ``make check-power-grid`` beside the other placed checks, with a bad
input (``check-power-grid-bad``: one cell half a row off its rails and one
with VDD open), which fails on both items. ``make signoff`` runs both with
the own checks. The four-state reset now starts when placement ends, beside
the placed checks.

With placement shortened, the gated-flop check (``check-cells``) became
the longest step at 11 minutes. It walked each flip-flop's clock net
anew, and before the tree one net feeds thousands of flops. Walking each
net once gives the same lines on the good and the bad database in 18 s.

Result
======

``bash .ci/run`` from a fresh clone of commit 3f3e804 (legalization and
grid check changes, before the cell check fix), with other runs on the
machine (load about 21): 17 min 29 s, with the flow part at 1,048 s, of
which ``check-cells`` took 11 min beside placement. Placement itself took
4 min 6 s, against 16 min 44 s before.

``bash .ci/run`` from a fresh clone of commit 58530d3 (all three changes
and the turned macro row), with one single-threaded job beside it (load
about 1.5): 15 min 35 s. The flow part took 935 s and the function
sign-off 499 s:

=========================== ============ ============
step of the flow part       263893d      58530d3
=========================== ============ ============
synthesis                   318 s        298 s
floorplan to scan swap      30 s         29 s
global placement            216 s        295 s
rest of placement           788 s        105 s
gated-flop check (beside)   14 min       18 s
placed checks after it      243 s        205 s
=========================== ============ ============

The first column is the loaded run of commit 263893d above. Global
placement of the turned macro row took longer in this run; the placed
checks are now bound by the supply check (91 s for VDD, 105 s for VSS),
which runs beside the early sign-off and the four-state reset.
