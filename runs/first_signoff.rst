=====================
First sign-off run
=====================

Run 13 is the first whole sign-off of a layout. The ECO of run 12 did not
finish, so ``make final gds FINAL_DB=5_2_route.odb`` took run 11's detailed
route to fill, the final views and GDS, and ``make signoff
FINAL_DB=5_2_route.odb`` then ran the sign-off command in both modes at SS,
TT and FF with the project's own checks beside it. The flow files are those
of commit ca534f2, whose RTL is that of commit 8538478. The sign-off command
took 70 minutes at ``-j 8``.

.. image:: evm_analyzer_route.png

The picture (``make layout-picture``) shows the routed block with its
supplies hidden.

Verdict
=======

Every check ran. The sign-off command ended with ``SIGNOFF FAIL``, because
the pending list still held rows for checks that now pass (design, bench,
coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
macros, grid, routing, antenna, power, lvs, corners, parasitics, sdc,
constrained and exceptions pass apart from those rows). The list has been
brought up to date after the run, which was not repeated.

============ ========================================================================
check        run 13
============ ========================================================================
slack        setup -15.8 ps at SS on 3 endpoints, rst_n to report_valid -228.9 ps,
             hold -8.6 ps at FF on 11 scan inputs
clocks       clock-pin slew 109.5 ps at TT (limit 60), port registers 62.4 ps from
             the mean at SS (limit 47.05)
electrical   104 pins over the slew limit at SS, worst 537.7 ps at an SRAM clock gate
ir           5.53% on VDD, 7.38% on VSS (limit 3%)
drc          220 markers of M6.W.2 on the M6 pads of the grid's M5-to-M8 stacks,
             other rules clean on 156 of 780 windows
rtl          1,642 registers and 39 SRAM inputs not proved equal to the RTL
record       no runs/signoff.csv
============ ========================================================================

Worst slack by mode and corner, in ps:

====== ======= ======= ======= ======= ======= =======
mode   setup   setup   setup   hold    hold    hold
       SS      TT      FF      SS      TT      FF
====== ======= ======= ======= ======= ======= =======
func   -228.9  -29.5   +82.3   +7.5    +2.5    -8.6
shift  +2389   +3407   +3971   +7.5    +2.5    -8.6
====== ======= ======= ======= ======= ======= =======

The func setup figures at SS and TT are the path from rst_n through the
gate that forces report_valid low during reset, which the one-period bound
on rst_n and the 400 ps output budget leave 105 ps for at SS. Among registers the
worst setup at SS is -15.8 ps (u_combiner.beam_data[34] to
u_dmrs_estimator.next_i[35]).

Outline and size
================

============================== ===================================
figure                          run 13
============================== ===================================
die                             384.48 x 192.24 um, 73,912 um2
core                            375.84 x 187.92 um, 70,628 um2
placed cells, fill aside        159,139
logic cells, buffers aside      135,384 (synthesis 142,100)
standard-cell area              22,831 um2, macros 16,942 um2
utilization                     56.5%
signal wire                     1,189,392 um
full-load power at TT           56.07 mW, 40.63 mW of it in the SRAM models
============================== ===================================

Own checks
==========

============================== ========== ==============================================
check                          result     figure
============================== ========== ==============================================
check-reset-x and -bad         pass       no control output unknown after reset
check-scan and -bad            pass       all nine chains flush on the final netlist
check-cells-final and -bad     pass       90.9% of flops gated, 4.4% SLVT cells
check-floorplan and -bad       pass
check-power-ratios             fail       idle 41.8%, quarter 56.0% of full load
check-power-ratios-bad         pass
check-clock-ports              fail       24 of 491 port registers beyond 47 ps at SS
check-clock-ports-bad          pass
============================== ========== ==============================================

With the clock tree in place, standard-cell power is 15.43 mW at full load,
8.64 mW at quarter load and 6.45 mW idle, of which 3.71 mW is clock. The
register enables that follow this layout's RTL are in
``power_ratios.rst``.

What was not run
================

The ECO stage's fix for the SRAM clock gates and the hold and setup misses
has not reached a finished database. The sign-off run was not repeated with
``--record``, and the hand-off views were not written from this layout.
