# ECO on the routed database: timing and electrical repair from extracted parasitics by swapping
# cells for their twins of the other threshold voltage, which have the same outline and pins, so
# that every wire stays as routed and no routing runs. Setup paths take SLVT cells, slew misses a
# stronger SLVT driver, hold paths LVT cells, each only where the other check keeps a margin.
#
# A rerouting ECO was given up for now. In this router the first passes of any incremental route
# cover the whole die: on run 16's route, 401 nets taken off the wiring cost 29 minutes and 4,149
# violations in the first pass and 31 minutes in the second, and the third stopped with DRT-1231
# (scan pins of unchanged flops without an access point), an hour into the route.
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/5_2_route.odb
source flow/scripts/corners.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl

source flow/scripts/repair_view.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics come from a session of their own (eco_parasitics.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $run/5_2_route.spef
}

# A swap drops the parasitics of the nets on the swapped cell, and the timer then falls back to
# wire-load models: run 16's view read -958.8 ps after the first round of swaps. The wiring does not
# change, so the route's SPEF is read again after each round.
proc eco_reload_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RUN_DIR)/5_2_route.spef
  }
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew $cap]
}
proc misses_text {} {
  lassign [misses] setup hold slew cap
  return "worst setup [format %.1f [expr {$setup * 1e12}]] ps, worst hold [format %.1f [expr {$hold * 1e12}]] ps, slew misses $slew, capacitance misses $cap"
}
set report [open $run/5_3_eco.txt w]
puts $report "before: [misses_text]"
flush $report

set block [ord::get_db_block]
set db [ord::get_db]

# The twin of a master at the other threshold voltage, or "" where the kit has none
proc eco_twin {master to} {
  set name [$master getName]
  if {$to eq "SL" && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
  } elseif {$to eq "L" && [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
  } else {
    return ""
  }
  set found [[ord::get_db] findMaster $twin]
  if {$found eq "NULL" || [$found getWidth] != [$master getWidth] || [$found getHeight] != [$master getHeight]} {
    return ""
  }
  return $found
}

proc eco_inst_of {pin_name} {
  set cut [string last / $pin_name]
  return [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$cut - 1}]]]
}

# A master swap calls the global router's change hooks, which crash unless its incremental state
# exists (run 16), so that state is set up; the changed nets keep their guides and wires, and the
# incremental route is never ended, since nothing is to be routed again.
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup: cells on failing paths at the slow corner take their SLVT twin where hold keeps 20 ps.
# The resizer's own VT-swap move was tried in run 16 and left the view at -580.6 ps with unrouted
# nets, so the swaps are made here one by one. Each round reads its paths to the end before any
# swap, since a swap invalidates them.
proc eco_swap_on_paths {delay corner to guard guard_limit} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 300 -slack_max 0] {
    # The clock tree ahead of the startpoint is left alone.
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {!$data} {
        set data [expr {$name eq $start}]
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        dict set candidates $name 1
      }
    }
  }
  set swapped 0
  foreach pin_name [dict keys $candidates] {
    set inst [eco_inst_of $pin_name]
    if {$inst eq "NULL"} {
      continue
    }
    set twin [eco_twin [$inst getMaster] $to]
    if {$twin eq "" || [get_property [sta::find_pin $pin_name] $guard] < $guard_limit} {
      continue
    }
    $inst swapMaster $twin
    incr swapped
  }
  return $swapped
}
set setup_swaps 0
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set swapped [eco_swap_on_paths max slow SL slack_min 20]
  eco_reload_parasitics
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts $report "setup: $setup_swaps cells took their SLVT twin"
flush $report

# Slew: a driver whose output misses the limit takes its SLVT twin, whose drive is stronger.
set slew_swaps 0
with_output_to_variable slew_text {
  report_check_types -max_slew -violators
}
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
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
puts $report "slew: $slew_swaps drivers took their SLVT twin"
flush $report

# Hold: cells on failing hold paths at the fast corner take their LVT twin where setup keeps 40 ps.
set hold_swaps 0
for {set round 1} {$round <= 4 && [sta::worst_slack_cmd min] < 0} {incr round} {
  set swapped [eco_swap_on_paths min fast L slack_max 40]
  eco_reload_parasitics
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts $report "hold: $hold_swaps cells took their LVT twin"
flush $report

# The swaps must have left every cell where it was, with the same outline and no new or lost cell.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added [$inst getName], which would need routing"
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    error "the ECO moved $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    set old [$db findMaster $master]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      error "the ECO changed the outline of $name"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "the ECO removed cells"
}
puts $report "changed: $changed cells swapped to their other threshold voltage, [dict size $before] instances, no wire changed"
puts $report "own view: [misses_text]"
flush $report

if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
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
puts $report "after: [misses_text]"
close $report
