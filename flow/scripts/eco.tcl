# ECO round 2: swaps on round 1's routed result, with no wire changed.
#
# Cells take their twins of the other threshold voltage, which have the same outline and pins:
# SLVT on failing setup paths, on the drivers of slew misses and on the clock drivers of pins over
# the clock-pin slew target, LVT on failing hold paths, each only where the other check keeps a
# margin. The stage fails if any cell was added, moved or changed outline.
set ::eco_db $::env(RUN_DIR)/5_3_eco_route.odb
set ::eco_spef $::env(RUN_DIR)/5_3_eco_route.spef
set ::eco_report $::env(RUN_DIR)/5_3_eco.txt
source flow/scripts/eco_view.tcl

# A master swap calls the global router's change hooks, which crash unless its incremental state
# exists (run 16), so that state is set up; the swapped cells keep their wires, and the incremental
# route is never ended, since nothing is to be routed again.
global_route -start_incremental

# Clock-pin slew: the limit is 60 ps at TT, and this view has SS and FF only, so the target is its
# SS bound (eco_view.tcl). The driver of each register or clock-gate clock pin over it takes its
# SLVT twin, before the setup and hold swaps, which then see the new clock arrivals.
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
# The SRAM clock pins are left out: their slew comes from the wire up the pin channel, and a
# stronger gate would bring the macro clock earlier still, against the write data's setup.
set cell_clock_pins {}
foreach pin $clock_pins {
  if {![[[eco_inst_of [get_full_name $pin]] getMaster] isBlock]} {
    lappend cell_clock_pins $pin
  }
}
set clock_pins $cell_clock_pins
set clock_drivers {}
foreach pin $clock_pins {
  if {[get_property $pin slew_max] > $::eco_clock_slew_slow} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set clock_drivers [get_full_name $driver] [get_full_name $pin]
    }
  }
}
set clock_swaps 0
dict for {driver pin_name} $clock_drivers {
  set inst [eco_inst_of $driver]
  set twin [expr {$inst eq "NULL" ? "" : [eco_twin [$inst getMaster] SL]}]
  if {$twin eq ""} {
    note "clock slew: $pin_name over [format %.1f $::eco_clock_slew_slow] ps at SS, its driver $driver has no SLVT twin"
    continue
  }
  $inst swapMaster $twin
  incr clock_swaps
}
eco_reload_parasitics
set worst_clock 0.0
foreach pin $clock_pins {
  set worst_clock [expr {max($worst_clock, [get_property $pin slew_max])}]
}
note "clock slew: [dict size $clock_drivers] clock drivers over [format %.1f $::eco_clock_slew_slow] ps at SS, $clock_swaps took their SLVT twin; worst clock-pin slew now [format %.1f $worst_clock] ps at SS"

# Setup: SLVT where hold keeps 20 ps
set setup_swaps 0
for {set round 1} {$round <= 6 && [sta::worst_slack_cmd max] * 1e12 < $::eco_setup_target} {incr round} {
  set count [eco_swap_on_paths max slow $::eco_setup_target SL slack_min 20]
  eco_reload_parasitics
  incr setup_swaps $count
  note "setup round $round: $count cells took their SLVT twin, [misses_text]"
  if {$count == 0} {
    break
  }
}

# Slew: the driver of each pin still over the limit takes its SLVT twin.
set late_slew_swaps 0
foreach miss [eco_slew_misses] {
  lassign $miss pin_name slew
  foreach driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin_name]] -filter "direction == output"] {
    set inst [eco_inst_of [get_full_name $driver]]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [eco_twin [$inst getMaster] SL]
    if {$twin ne ""} {
      $inst swapMaster $twin
      incr late_slew_swaps
    } else {
      note "slew: $pin_name at $slew ps, its driver [$inst getName] ([[$inst getMaster] getName]) has no SLVT twin"
    }
  }
}
eco_reload_parasitics
note "slew: $late_slew_swaps drivers took their SLVT twin after the route"

# Hold: LVT where setup keeps 40 ps
set hold_swaps 0
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd min] * 1e12 < $::eco_hold_target} {incr round} {
  set count [eco_swap_on_paths min fast $::eco_hold_target L slack_max 40]
  eco_reload_parasitics
  incr hold_swaps $count
  note "hold round $round: $count cells took their LVT twin, [misses_text]"
  if {$count == 0} {
    break
  }
}

# Every cell stays where it was, with the same outline, and none is added or removed.
set changed 0
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: cells were added or removed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "eco: $name moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    if {[[$db findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: the outline of $name changed"
    }
    incr changed
  }
}
note "changed: $changed cells swapped to their other threshold voltage"
note "own view: [misses_text]"

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $run/5_3_eco.odb

# Timing after the ECO, from extraction once the database is written. The SPEF is read back into
# both corners, since the extraction itself annotates only one of them.
source flow/scripts/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $run/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $run/5_3_eco.spef
}
note "after: [misses_text]"
close $report
