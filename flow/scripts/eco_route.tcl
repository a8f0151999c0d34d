# ECO on the routed database after the swaps: cells added where no swap can help.
#
# - Slew: a far load of a net that still misses after its driver took the SLVT twin gets a BUFx4f
#   at the driver (run 30: 326.8 ps at the far end of a scan flop's QN net, limit 320).
# - Clock-pin slew: register clock pins over the SS bound get a clock buffer at their centre
#   (run 30: two registers 68 um from the buffer of their leaf net, 76.5 ps at SS).
# - Hold: endpoints under the target at the fast corner get BUFx2 cells in front of them
#   (run 30: two endpoints at -0.8 ps after the swaps, where the capture-clock swaps had stopped).
#
# The new cells are legalized with every other cell locked, the wires of the nets whose pins changed
# are destroyed, and the global router gives them guides. The detailed route follows in
# eco_route_drt.tcl and the timing report in eco_route_report.tcl.
set ::eco_db $::env(RUN_DIR)/5_3_eco.odb
set ::eco_spef $::env(RUN_DIR)/5_3_eco.spef
set ::eco_report $::env(RUN_DIR)/5_4_eco_route.txt
source flow/scripts/eco_view.tcl

# The same layers and capacity as the global route stage, for the guides of the rerouted nets
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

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

# Centre of a timing pin's database terminal, in um
proc eco_pin_xy {pin_name} {
  set pin [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# The global router's incremental state must exist before any change to the netlist: its change
# hooks crash without it (run 16), and the new and touched nets get their guides from it.
global_route -start_incremental

# ---------------------------------------------------------------------------------------------
# Slew. The loads of a missing net more than 20 um from its driver go behind one BUFx4f placed at
# the driver, so that the long wire has a strong driver and the near loads keep theirs. The view
# reads the route as sign-off does, so a net under the limit here stays under it.
set slew_buffers 0
set slew_nets {}
foreach miss [eco_slew_misses] {
  lassign $miss pin_name slew
  note "slew: $pin_name at [format %.1f $slew] ps"
  dict set slew_nets [get_nets -of_objects [sta::find_pin $pin_name]] 1
}
foreach net [dict keys $slew_nets] {
  set net_name [get_full_name $net]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "eco: the slew net $net_name has [llength $drivers] drivers"
  }
  set driver [get_full_name [lindex $drivers 0]]
  lassign [eco_pin_xy $driver] dx dy
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [eco_pin_xy [get_full_name $load]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > 20.0} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    error "eco: the slew net $net_name has no load more than 20 um from its driver $driver"
  }
  incr slew_buffers
  insert_buffer -load_pins $far -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $dx $dy] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  note "slew: $net_name, [llength $far] far loads behind a BUFx4f at its driver $driver"
}

# ---------------------------------------------------------------------------------------------
# Clock-pin slew. Register clock pins over the SS bound are grouped by net, and each group gets a
# BUFx4f SLVT clock buffer at its centre, fed from the net that drove it. The group's registers
# then see the buffer's delay in their latency; the stage reports their setup and hold after the
# route, and the sign-off reads them.
set clock_buffers 0
set clock_groups {}
foreach pin [all_registers -clock_pins] {
  set inst [eco_inst_of [get_full_name $pin]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $::eco_clock_slew_slow} {
    dict lappend clock_groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
dict for {net_name loads} $clock_groups {
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [eco_pin_xy [get_full_name $load]] lx ly
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  incr clock_buffers
  insert_buffer -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
  # The router names the new net with a number appended, so it is found from a load.
  [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  note "clock slew: [llength $loads] register clock pins on $net_name behind a BUFx4f at [format {%.2f %.2f} $x $y], [format %.1f $worst] ps at SS before routing"
}

# ---------------------------------------------------------------------------------------------
# Hold. Each endpoint under the target at the fast corner gets BUFx2 cells in front of it, one at
# a time, placed at the endpoint, until it meets the target or has three. A buffer goes in only
# where the endpoint keeps 25 ps of setup at the slow corner, about the delay of one BUFx2 there
# with its margin. The net that lost the endpoint keeps no parasitics until it is extracted again,
# so its driver reads faster than it is: the count errs towards one buffer too many.
set hold_setup_guard 25.0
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
  lassign [eco_pin_xy $pin_name] x y
  set count 0
  set now $slack
  while {$count < 3 && $now < $::eco_hold_target} {
    set setup [get_property [sta::find_pin $pin_name] slack_max]
    if {$setup < $hold_setup_guard} {
      note "hold: $pin_name keeps [format %.1f $setup] ps of setup, under the guard of $hold_setup_guard ps"
      break
    }
    incr count
    incr hold_buffers
    insert_buffer -load_pins [sta::find_pin $pin_name] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    set now [get_property [sta::find_pin $pin_name] slack_min]
  }
  note "hold: $pin_name at [format %.1f $slack] ps, $count buffers, [format %.1f $now] ps before routing"
}
note "added: $slew_buffers slew buffers, $clock_buffers clock buffers, $hold_buffers hold buffers on [llength $hold_endpoints] endpoints under $::eco_hold_target ps"
note "before routing: [misses_text]"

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

# Every cell that existed keeps its place and master.
set added 0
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
    error "eco: $name changed master"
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
    if {[$net isSpecial]} {
      error "eco: the supply net $name changed its pins"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
}
note "round 1: $added cells added, [dict size $rerouted] nets to route again"
global_route -end_incremental

# Clock-gate nets above M5, off unless ECO_GATE_SLEW is 1
if {[info exists ::env(ECO_GATE_SLEW)] && $::env(ECO_GATE_SLEW)} {
  source flow/scripts/eco_gate_slew.tcl
}

# The detailed route runs in a session of its own (eco_route_drt.tcl), with no timing view and no
# incremental global route: in this session the router crashed on run 30's database while writing
# its access points back (signal 11 in dbITerm::setAccessPoint), after its passes had ended clean.
set lists [open $run/5_4_eco_place.tcl w]
puts $lists "# Written by eco_route.tcl: the cells that the ECO added and the nets that it left unrouted"
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
puts $lists [list set eco_new_cells $new_cells]
puts $lists [list set eco_rerouted [dict keys $rerouted]]
close $lists
write_db $run/5_4_eco_place.odb
close $report
