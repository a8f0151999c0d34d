# ECO on the routed database: cells added where no swap can help, and routed.
#
# Buffers go in front of hold endpoints that miss at the fast corner (run 29: a flop's QN straight
# into the next flop's SI, 8.7 ps short), and beside the driver of a net whose slew still misses
# after its driver took the SLVT twin (run 29: 368.9 ps at the far end of a scan flop's QN net,
# limit 320). The new cells are legalized with every other cell locked, the wires of the touched nets
# are destroyed, and the global and detailed routers run incrementally.
#
# The stage is outside the chain of stages (make eco-route). On run 29's route the router's passes
# covered the whole die at the memory of a full route (49.0 GB at 12 threads), found 2,737
# violations after the first and 2,603 after the second, and stopped 78 minutes in with DRT-1231 on
# a pin that the ECO had not touched (runs/eco_rounds.rst).
set ::eco_db $::env(RUN_DIR)/5_2_route.odb
set ::eco_spef $::env(RUN_DIR)/5_2_route.spef
set ::eco_report $::env(RUN_DIR)/5_3_eco_route.txt
source flow/scripts/eco_view.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# The global router's incremental state must exist before any change to the netlist: its change
# hooks crash without it (run 16), and the new and touched nets get their guides from it.
global_route -start_incremental

# ---------------------------------------------------------------------------------------------
# Round 1: cells added and routed

# Slew: a driver of a missing net first takes its SLVT twin. Where the pin still misses by more
# than 5 ps, a BUFx4f placed at the driver takes over the whole net, so that the driver sees only
# the buffer's input and the long wire has a strong driver.
set slew_buffers 0
set slew_swaps 0
foreach miss [eco_slew_misses] {
  lassign $miss pin_name slew
  set pin [sta::find_pin $pin_name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [eco_inst_of [get_full_name $driver]]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [eco_twin [$inst getMaster] SL]
    if {$twin ne ""} {
      $inst swapMaster $twin
      incr slew_swaps
    }
  }
}
eco_reload_parasitics
set buffered {}
foreach miss [eco_slew_misses] {
  lassign $miss pin_name slew
  if {$slew <= $::eco_slew_limit + 5.0} {
    continue
  }
  set net [get_nets -of_objects [sta::find_pin $pin_name]]
  set net_name [get_full_name $net]
  if {[dict exists $buffered $net_name]} {
    continue
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco: the slew miss at $pin_name is on $net_name, which has [llength $drivers] drivers"
  }
  set location [[eco_inst_of [get_full_name [lindex $drivers 0]]] getLocation]
  incr slew_buffers
  insert_buffer -net $net -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  dict set buffered $net_name 1
  note "slew: $pin_name at [format %.1f $slew] ps, a BUFx4f at the driver of $net_name"
}
note "slew: $slew_swaps drivers took their SLVT twin, $slew_buffers nets took a buffer"

# Hold: each endpoint under the target at the fast corner gets BUFx2 cells in front of it, one at
# a time, placed at the endpoint, until it meets the target or has three. The net that lost the
# endpoint keeps no parasitics until it is extracted again, so its driver reads faster than it is:
# the count errs towards one buffer too many, never too few.
proc eco_hold_endpoints {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_hold_target] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}
set hold_buffers 0
set hold_endpoints [eco_hold_endpoints]
foreach end $hold_endpoints {
  lassign $end pin_name slack
  set inst [eco_inst_of $pin_name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    error "eco: hold endpoint $pin_name is no standard cell pin"
  }
  set location [$inst getLocation]
  for {set count 1} {$count <= 3} {incr count} {
    incr hold_buffers
    insert_buffer -load_pins [sta::find_pin $pin_name] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    set now [get_property [sta::find_pin $pin_name] slack_min]
    if {$now >= $::eco_hold_target} {
      break
    }
  }
  note "hold: $pin_name at [format %.1f $slack] ps, $count buffers, [format %.1f $now] ps before routing"
}
note "hold: [llength $hold_endpoints] endpoints under $::eco_hold_target ps took $hold_buffers buffers"

# Legalization moves the new cells only: every other cell is locked, and unlocked again after.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every cell that existed keeps its place; only the swapped ones changed master, to the same outline.
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "eco: $name moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    if {[[$db findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
      error "eco: the outline of $name changed"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before] + $added} {
  error "eco: cells were removed"
}

# The wires of every net whose pins changed, and of every new net, are destroyed and routed again.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
note "round 1: $added cells added, [llength $rerouted] nets to route again"
global_route -end_incremental

if {[llength $rerouted]} {
  detailed_route -output_drc $run/5_3_eco_drc.rpt -or_seed 1 -verbose 1
  if {![design_is_routed]} {
    error "eco: unrouted nets remain after the incremental route"
  }
  set drc [open $run/5_3_eco_drc.rpt]
  set violations [regexp -all -line {violation type} [read $drc]]
  close $drc
  if {$violations} {
    error "eco: the incremental route left $violations DRC violations, see 5_3_eco_drc.rpt"
  }
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $run/5_3_eco_route.odb

# Parasitics for round 2, extracted once the database is written, since extraction drops the
# router's patches. The SPEF is read back into both corners for the summary.
source flow/scripts/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
set ::eco_spef $run/5_3_eco_route.spef
write_spef $::eco_spef
eco_reload_parasitics
note "after: [misses_text]"
close $report

