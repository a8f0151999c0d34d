========================================
First synthesis of the full RTL
========================================

The first ORFS synthesis of the whole block (slow corner, LVT first with
SLVT allowed, clock gates from register enables) gave 140,559 cells, of which
19,014 are flip-flops and 1,453 are clock gates, and 18,672 um2 of standard
cells. The plan expected about 52,000 cells and 11,000 flip-flops.

A flat Yosys and ABC synthesis of each unit, run alongside, puts the cells
roughly as follows:

================== ======== ============
unit               cells    plan
================== ======== ============
``tone_lane`` x 2  72,800   28,000
``combiner``       14,200   6,000
``grid_buffer``    13,800   3,000 (with the other buffers)
``measurement``    10,300   5,000
``dmrs_estimator`` 9,800    4,000
``phase_tracker``  8,000    2,000
others             19,000   4,000
================== ======== ============

Sizing rule
===========

``LANES`` is 2 or 3, whichever comes nearer 50,000 cells. With two lanes the
block has about 140,600 cells, and a third lane adds about 36,400, giving
about 177,000. Two lanes are nearer, so ``LANES`` is 2. Both counts are far
above the plan's, so the rule picks the smaller block and the area overrun is
an open item in the README.

The lane dominates. Its six shared 18x18 multipliers are about 1,800 cells
each, and its pipeline holds about 3,900 flip-flops of wide intermediate
values (Gram sums, adjugate terms, three reciprocals in flight for two
tones).

Front-end fault found later
===========================

The bench on the design as Yosys reads it (the sign-off tool's mutant run)
failed on every equalized tone. The combiner wrote each beam's result with a
variable part-select on the left of a non-blocking assignment, and the
synthesis front end turned that into a write of beam 0 alone, so the netlist
of this run computed wrong beams. The combiner now writes each beam under a
constant index (commit 25dbfaf), and the whole design as Yosys reads it passes
all ten bench runs. The cell count of this run is not affected in any way
that matters for the sizing rule.
