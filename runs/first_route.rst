===========
First route
===========

Run 11 is ``make route THREADS=12`` on run 9's global route, the first
detailed route of the block. It ended with no violations of the router's
rules after eight passes and 1 hour 41 minutes, with a peak of 47 GB:

======= =========== ===========
pass    violations  time
======= =========== ===========
0       44,656      28 min
1       7,041       37 min
2       4,852       21 min
3       285         11 min
4       55          2 min
5 to 7  2, 2, 0     2 min
======= =========== ===========

Signal wiring is 1,189,392 um with 1,658,602 vias:

====== ===========
layer  wire (um)
====== ===========
M2     302,210
M3     424,691
M4     274,954
M5     76,837
M6     96,392
M7     14,305
====== ===========

Antenna checking found no net or pin violations; the kit's technology LEF
has no antenna rules, so that figure says little.

Peak memory was 47 GB at 12 threads and 44 GB at 8 (in the ECO runs below),
so the router's memory does not follow its thread count. It grows through
each pass over the whole die, whatever the number of nets to route. A swap
file was added by hand, outside the flow, as a guard.

ECO on the routed database
==========================

Run 12 is ``make eco`` on run 11's database, in three tries. None of them
finished, so the sign-off run below (run 13) is of the detailed route
without the ECO.

======== ========================================= ==================================================
try      what the stage did                          outcome
======== ========================================= ==================================================
12a      extraction in the session, 12 threads      router pass 0 ended with 5,473,288 violations and
                                                     a broken net (tone_data[34]) after 40 minutes
12b      as 12a, guides cleared on kept nets         2,124,651 violations at 30% of pass 0, stopped
12c      SPEF from a session of its own, 8 threads   passes 0 and 1 left 7,959 and 2,399 violations,
                                                     pass 2 stopped on DRT-1231 after 85 minutes
======== ========================================= ==================================================

In 12a and 12b the router saw millions of violations on wiring that had not
changed. Extraction drops the router's patches from the session's database
(the sign-off tool's notes on routing say so too), which fits what the
router saw. Since 12c the
stage reads a SPEF written by a session of its own
(``flow/scripts/eco_parasitics.tcl``), and writes its database before it
extracts again.

The timing view also changed with that. With the extraction in the session,
only one of the two corners was annotated, and the stage saw +64.6 ps setup
and 975 hold misses down to -78.6 ps. With the SPEF read into both corners it
saw -15.8 ps setup, -8.6 ps hold, 135 slew misses and one capacitance miss,
which is what the sign-off command then found on run 13. Try 12c repaired
them with 85 resized cells, 24 slew buffers and 815 hold buffers, and routed
the 1,308 changed nets again over the kept wiring.

Its third pass stopped on a scan input whose wiring had been kept and whose
access was blocked by a new neighbour::

    [ERROR DRT-1231] Pin u_combiner.total_i\[20\]$_DFFE_PP_/SI does not have access point

The stage now destroys every signal wire after the incremental global route
and routes the whole block again from its guides. That costs about as much
as run 11, since the router's first two passes cover the whole die in any
case (40 minutes each in 12c).
