# Detailed route of eco_clock_slew_trial.tcl's nets (runs/clock_pin_slew.rst): eco_route_drt.tcl as
# it stands, with RUN_DIR pointing at the trial's folder, except that the router stops after
# DRT_END_ITER passes and the database and its extraction are written even when violations or
# unrouted nets remain, so that the route can be measured and its violations read. The stage's own
# script is read and changed in memory, so that it stays the one the chain runs.
set in [open flow/scripts/eco_route_drt.tcl]
set text [read $in]
close $in
set changes [list \
  {detailed_route -output_drc $run/5_4_eco_route_drc.rpt -or_seed 1 -verbose 1} \
  {detailed_route -output_drc $run/5_4_eco_route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter $::env(DRT_END_ITER)} \
  {error "eco: the incremental route left $violations DRC violations, see 5_4_eco_route_drc.rpt"} \
  {note "trial: $violations DRC violations left, see 5_4_eco_route_drc.rpt; written anyway"} \
  {error "eco: unrouted nets remain"} \
  {note "trial: unrouted nets remain; written anyway"}]
foreach {from to} $changes {
  if {[string first $from $text] < 0} {
    error "eco_clock_slew_drt: eco_route_drt.tcl no longer has: $from"
  }
  set text [string map [list $from $to] $text]
}
eval $text
