# Timing of the routed ECO: the ECO's view on the database and parasitics of eco_route_drt.tcl,
# with the clock-pin slews of the registers that the ECO put behind a new clock buffer
set ::eco_db $::env(RUN_DIR)/5_4_eco_route.odb
set ::eco_spef $::env(RUN_DIR)/5_4_eco_route.spef
set ::eco_report $::env(RUN_DIR)/5_4_eco_route_timing.txt
source flow/scripts/eco_view.tcl
source $run/5_4_eco_place.tcl
foreach name $eco_new_cells {
  if {![string match eco_clock_* $name]} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    note "clock slew: [get_full_name $load] [format %.1f [get_property $load slew_max]] ps at SS"
  }
}
close $report
