======================================
Second placement, after the RTL fixes
======================================

Run 3 took commit 04b5c77 through the same stages at 8 threads in 55
minutes, most of it in timing-driven global placement with its virtual
repair. Synthesis gave 136,915 cells (21,348 flip-flops, 18,544 um2 before
the scan swap and 20,100 um2 after it), and the floorplan sized the core at
375.84 x 187.92 um for 52.45% at the start::

    flops swapped 21348
    cell area before 18543.6 um2
    cell area after 20099.9 um2
    Core 375.84 x 187.92 um, utilization 52.45%

    tns max -49072.1
    wns max -218.4
    Design area 37762 um^2 53% utilization.

The hold figure at this stage (-259 ps) is on ``pclk`` paths with the 300 ps
hold uncertainty and ideal clocks, and is repaired after the clock tree.
``scripts/check_cells.tcl`` on the scan-swapped netlist reads 90.6% of the
flip-flops behind clock gates and 10.6% SLVT cells.

Worst endpoints (``scripts/placed_endpoints.tcl``, 1,088 failing, against
1,663 in run 2):

======== ========= ===================================================
slack    endpoints register
======== ========= ===================================================
-218.4   14        ``tone_lane.gen_sum[1].pair`` (product pair add)
-162.7   1         ``phase_tracker.quotient`` (divider step)
-158.8   15        ``tone_lane.det``
-151.7   13        ``phase_tracker.partial``
-133.9   27        ``tone_lane.derotate_q``, ``derotate_i``
-126.8   79        ``tone_lane.product`` (multiplier, second stage)
-125.8   89        ``tone_lane.sum``
-104.1   113       ``tone_lane.block_biased``
-92.5    16        ``measurement`` partial products
-82.4    17        ``combiner`` accumulators
-62.4    208       ``accumulator_store.write_data``
======== ========= ===================================================

The worst path now starts at a product register, crosses the lane on a long
net (an inverter with 247 ps of slew), and ends in a 36-bit add whose top
nine bits ripple through MAJx2 cells of 36 ps each::

     2   19.6  247.5  103.0  219.0 ^ _166842_/Y (INVx1_ASAP7_75t_L)
     ...
     2    1.7   20.2   36.1  734.4 v _169648_/Y (MAJx2_ASAP7_75t_L)
     ... eight more MAJx2 ...
                41.0    3.0 1093.0 ^ gen_lane[0].u_tone_lane.gen_sum[1].pair[34]$_DFFE_PP_/D
                            -218.4   slack (VIOLATED)

So stages that begin on a long net must end early, and wide adds are split
with a registered carry. The second round of RTL fixes follows that rule.
