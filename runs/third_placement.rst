=========================================================
Third placement: second RTL round and the ABC script
=========================================================

Runs 4 and 5 placed the same RTL (commit 8538478, after the second round of
pipelining in the lane, phase tracker, measurement, combiner and
accumulator store) side by side at 4 threads each. They differ in one
synthesis setting, ``ABC_AREA``, which picks the platform's ABC script. The
lane pipelining alone (run 4) took the worst slack from -218 to -156 ps. The
other script (run 5) maps against the 941 ps period and took it to -43 ps:

======================= ============= =============
figure                  run 4         run 5
======================= ============= =============
``ABC_AREA``            0             1
cells after synthesis   136,359       142,108
flip-flops              21,993        21,993
placed WNS (ps)         -156.3        -43.1
placed TNS (ns)         -38.1         -1.2
failing endpoints       \-            99
standard-cell area      21,351 um2    20,982 um2
SLVT share              \-            7.8%
flops behind gates      \-            90.9%
run time                50 min        40 min
======================= ============= =============

Run 5 meets the trial's bound of -47 ps (5% of the period) at the slow
corner with scan flops, clock gates, 5% OCV and 30 ps uncertainty. The
remaining failures are short (``scripts/placed_endpoints.tcl``)::

    -43.1 gen_lane[0].u_tone_lane.product[3][0] -> gen_sum[7].pair[34]
    -36.9 gen_lane[1].u_tone_lane.gen_multiplier[4].left[14] -> high_low[16]
    -32.7 u_measurement.u_report_readout.alloc_left[62] -> read_rb[0]
    -27.7 u_phase_tracker.gen_layer[0].partial[0] -> quotient[0]
    -25.2 u_estimate_buffer.write_layer -> gen_bank[2].u_sram.u_macro/wd_in[119]

The product pair add of the lane, the multiplier's first partial product and
the readout's lowest-set-bit search are the paths to shorten next. The
estimate buffer's write data reaches the macro pins late because the macro
row is far from the estimator; a register at the channel mouth would cure
it. The hold figure is before the clock tree and is repaired after it.

The flow now synthesizes with ``ABC_AREA = 1`` (``flow/config.mk``). The
cell count rose by 4% and the standard-cell area fell slightly, because the
period-driven mapping sizes fewer buffers later.
