====
Runs
====

One row per run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, in ps.
Area is standard-cell area in um2 (macros add 16,941 um2). A dash is a figure
that the stage does not give.

=== ========== ============== ======= ========= ====== ======== ===== ======== ==========================
#   commit     stage reached  WNS     TNS (ns)  hold   overflow DRC   area     record
=== ========== ============== ======= ========= ====== ======== ===== ======== ==========================
1   e736192    synthesis      \-      \-        \-     \-       \-    18,672   ``first_synthesis.rst``
2   9f38110    global place   -271.6  -133.2    -264.0 \-       \-    21,404   ``first_placement.rst``
3   04b5c77    global place   -218.4  -49.1     -259.0 \-       \-    20,821   ``second_placement.rst``
4   8538478    global place   -156.3  -38.1     -259.2 \-       \-    21,351   ``third_placement.rst``
5   8538478    global place   -43.1   -1.2      -254.5 \-       \-    20,982   ``third_placement.rst``
6   \-         clock tree     -638.8  -796.1    \-     \-       \-    \-       ``clock_tree.rst``
7   \-         clock tree     -503.2  -574.2    -356.2 \-       \-    \-       ``clock_tree.rst``
8   b4ec53f    clock tree     -7.3    -0.0      -176.0 \-       \-    22,885   ``clock_tree.rst``
9   b4ec53f    global route   -3.0    -0.0      3.1    0        \-    22,995   ``clock_tree.rst``
10  \-         clock tree     -80.5   -1.4      \-     \-       \-    \-       ``clock_tree.rst``
11  b4ec53f    detailed route \-      \-        \-     0        0     \-       ``first_route.rst``
12  \-         ECO            -15.8   \-        -8.6   \-       \-    \-       ``first_route.rst``
13  ca534f2    sign-off       -228.9  -0.5      -8.6   0        220   22,831   ``first_signoff.rst``
14  1b1d8ad    global route   -136.7  -10.7     -51.8  0        \-    \-       ``frozen_rtl_layout.rst``
15  132c64b    sign-off       -97.3   -0.8      +0.2   0        0     22,836   ``frozen_rtl_layout.rst``
16  fb36562    sign-off       -88.3   -0.1      -1.5   0        0     22,841   ``clean_checkout.rst``
17  b2cad97    sign-off       -31.0   -0.0      -6.2   0        0     22,732   ``one_call.rst``
18  d541f7d    global place   -31.4   -0.0      -253.9 \-       \-    20,624   ``rtl_proof.rst``
19  d143e50    global place   -62.3   -2.3      -260.0 \-       \-    20,332   ``rtl_proof.rst``
20  a846f57    global place   +10.0   0.0       -255.5 \-       \-    21,699   ``rtl_proof.rst``
21  \-         global place   -33.0   -0.6      -254.3 \-       \-    21,398   ``rtl_proof.rst``
22  cbf8579    clock tree     -16.1   -0.0      +12.7  \-       \-    24,707   ``unit_clock_tree.rst``
23  7d48734    global place   -10.0   -0.0      -254.2 \-       \-    21,322   ``abc_required_time.rst``
24  \-         global place   -142.6  -4.2      -257.0 \-       \-    20,605   ``abc_required_time.rst``
25  cbf8579    global place   -99.6   -3.3      -265.0 \-       \-    22,584   ``abc_required_time.rst``
26  0ed90ca    clock tree     +11.3   0.0       +10.5  \-       \-    23,062   ``unit_clock_tree.rst``
27  6b60ddd    global route   +3.0    0.0       -61.6  0        \-    23,062   ``hold_margins.rst``
28  dc6d25d    clock tree     -3.0    -0.0      -268.8 \-       \-    24,492   ``hold_margins.rst``
29  c970049    sign-off       -47.0   -0.9      -9.5   0        0     23,177   ``hold_margins.rst``
30  652f970    sign-off       +3.6    0.0       -0.8   0        0     23,177   ``eco_rounds.rst``
31  a4656f6    sign-off       +3.6    0.0       +0.3   0        0     23,177   ``eco_rounds.rst``
32  95d51f1    sign-off       +8.9    0.0       +3.0   0        0     23,184   ``fresh_clone.rst``
33  8f97751    sign-off       +3.6    0.0       +0.3   0        0     23,177   ``release.rst``
34  5c7857b    detail route   +5.8    0.0       +15.0  0        0     23,190   ``clock_pin_slew.rst``
35  01302f9    clock tree     +11.3   0.0       -204.4 \-       \-    23,083   ``clock_pin_slew.rst``
36  51cbb51    global route   +1.1    0.0       +15.0  0        \-    23,355   ``clock_pin_slew.rst``
37  954c314    global route   +5.5    0.0       +15.0  0        \-    23,972   ``stream_faults.rst``
38  9b95b6d    global route   +5.8    0.0       +15.0  0        \-    23,962   ``stream_faults.rst``
39  f1c83cf    global route   +1.9    0.0       +15.0  0        \-    24,223   ``stream_faults.rst``
40  1d83f84    sign-off       +2.3    0.0       +13.2  0        0     24,329   ``ownership_faults.rst``
41  03c8e92    global route   -9.8    -0.0      +14.8  0        \-    24,779   ``clock_pin_slew.rst``
=== ========== ============== ======= ========= ====== ======== ===== ======== ==========================

Other records: ``idle_clock_power.rst`` splits run 17's idle clock power
by part of the clock tree, from its final layout, without a run of the
flow.
``clock_pin_slew.rst`` reroutes the SRAM and clock-gate nets that miss the
clock-pin slew limit on a copy of run 31's route, as trials outside the
chain, and records runs 34 (the turned macro row) and 35 (the gate nets
halved in the tree stage), both from run 33's earlier stages, run 36
(the capture registers set out at the channel mouths) and run 41, the gate
nets halved in the tree stage again, from synthesis.
``stream_faults.rst`` records the faults under the tone stream contract,
their bench parts and the reset bound, run 37, the first run of the
mended RTL, run 38, its placement without ABC's buffers taken to global
route and a detailed route that was stopped, and run 39, the RTL with the
sweep and estimate store mends.
``ownership_faults.rst`` records the faults of the buffer ownership review
and run 40, the mended RTL from synthesis (commit 30e5aa9) to a detailed
route, taken through the ECO stages and signed off at commit 1d83f84.
``ci_time.rst`` finds where CI spent its time after release 1.0 and
records the fixes, without a run of the flow past placement.

The wire parasitics that placement, the clock tree stage and global route
estimate were fitted to run 17's extraction without a new run, and global
route's hold margin was set from what the fit leaves (*Wire parasitics
fitted to the routed extraction*). Run 22 is the first to use them.
