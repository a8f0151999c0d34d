===========================================
First placement of the full block
===========================================

The first run through global placement (commit 9f38110) took the 140,559-cell
netlist into a core of 371.52 x 185.76 um, 53.1% at the start with the scan
flops counted, and placed it at 56%. Timing at the slow corner, with ideal
clocks and placement parasitics::

    tns max -133216.6
    wns max -271.6
    Design area 38345 um^2 56% utilization.

The worst endpoints, grouped by register (``scripts/placed_endpoints.tcl`` on
``3_place.odb``, 1,663 failing endpoints in all):

======== ========= =========================================================
slack    endpoints register
======== ========= =========================================================
-271.6   150       ``tone_lane.sum`` (three-term Gram and matched-filter sums)
-224.9   31        ``tone_lane.sigma_biased``
-216.5   161       ``tone_lane.block_biased`` (block-scaling shift and round)
-211.8   119       ``dmrs_estimator`` sum and difference
-181.7   42        ``tone_lane.times5``
-164.5   18        ``measurement`` partial products
-164.4   20        ``slicer.error``
-134.0   26        ``phase_tracker`` CORDIC x and y
-132.7   237       ``accumulator_store.write_data``
-105.3   31        ``combiner`` products
======== ========= =========================================================

The worst path starts at the lane scheduler's ``symbol_sigma2``, which drives
both lanes through three buffers (190 ps), and then runs through about 25
levels of adder in one stage. The slew report also showed a 3.5 ns ramp on
the one tie net that fed every constant input of the netlist.

Fixes that followed
===================

* Placement stage: a tie cell beside each constant load (9f38110).
* Lane: per-tone copies of the symbol's settings at each start, products
  added in pairs before the accumulation, carry-save rows for the adjugate
  and determinant, sign-chosen rounding bias (ae3e2cd, 7a80607).
* Estimator: despreading split over three stages (7328b58).
* Combiner: Booth-coded samples and split accumulators (1154565).
* Measurement, accumulator store and phase tracker: partial products and
  20-bit split sums, two-cycle CORDIC steps (f920a99, 2a12cb0, fa253d2).

Each of these was checked by a quick synthesis and unplaced timing of its own
unit and by the ten bench runs. The effect on the placed block is in the
next run.
