# ECO on the routed database: timing and electrical repair from extracted parasitics, then an
# incremental route of the nets that changed
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/5_2_route.odb
source flow/scripts/corners.tcl
source $asap7/setRC.tcl

source flow/scripts/repair_view.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics come from a session of their own (eco_parasitics.tcl). Extracting in this one left the
# router with two million violations on wiring that had not changed.
foreach corner {slow fast} {
  read_spef -corner $corner $run/5_2_route.spef
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew $cap]
}
lassign [misses] setup hold slew cap
set report [open $run/5_3_eco.txt w]
puts $report "before: worst setup [format %.1f [expr {$setup * 1e12}]] ps, worst hold [format %.1f [expr {$hold * 1e12}]] ps, slew misses $slew, capacitance misses $cap"
flush $report

# Only a routed database with misses is changed; otherwise it passes through as it is.
if {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # Repairs see the extracted parasitics, and new nets the resizer's own estimate.
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 3
  set_dont_use $::env(DONT_USE_CELLS)
  source flow/scripts/crossing_unchain.tcl
  file delete $run/5_3_crossing.txt
  sta::worst_slack_cmd max
  crossing_unchain $run/5_3_crossing.txt

  # Unchanged cells stay where they are; only new and resized ones are legalized.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose pins changed or moved lose their wires, and so do the nets of the cells that abut a
  # changed cell in its row. A kept scan pin beside a new cell lost its access point in run 12
  # (DRT-1231). Run 15's try took every cell within 3 um as well, some 10,000 nets, and its first
  # routing pass left 12,016 violations on the full die; a pin that still loses its access point
  # is handled by the retry below.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] || $name in $::crossing_moved} {
      lappend changed $inst
    }
  }
  set near_x 100
  set bucket 10000
  set buckets [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
  }
  set victims [dict create]
  foreach inst $changed {
    dict set victims [$inst getName] $inst
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $near_x}]
    set bottom [expr {[$box yMin] + 1}]
    set right [expr {[$box xMax] + $near_x}]
    set top [expr {[$box yMax] - 1}]
    for {set bx [expr {$left / $bucket - 1}]} {$bx <= $right / $bucket} {incr bx} {
      for {set by [expr {$bottom / $bucket - 1}]} {$by <= $top / $bucket} {incr by} {
        if {![dict exists $buckets "$bx,$by"]} {
          continue
        }
        foreach other [dict get $buckets "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $left && [$other_box xMin] <= $right && [$other_box yMax] >= $bottom && [$other_box yMin] <= $top} {
            dict set victims [$other getName] $other
          }
        }
      }
    }
  }
  set touched 0
  dict for {name inst} $victims {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts $report "to route: [llength $changed] cells new, moved or resized, [dict size $victims] cells with their neighbours, $touched net wires removed"
  flush $report
  global_route -end_incremental -congestion_report_file $run/5_3_congestion.rpt

  # A pin that still has no access point takes its net's wires with it, and the route runs again.
  set rerouted $touched
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $run/5_3_eco_drc.rpt -or_seed 1 -verbose 1} message]} {
      break
    }
    if {$attempt > 8 || ![regexp {Pin (\S+)/(\S+) does not have access point} $message -> pin_inst pin_name]} {
      error "ECO route failed: $message"
    }
    set net [[[$block findInst $pin_inst] findITerm $pin_name] getNet]
    puts $report "route $attempt stopped at $pin_inst/$pin_name, net [$net getName] routed again"
    flush $report
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  # Rerouted nets can break the antenna rule again: repair and route once more in the same session.
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $run/5_3_eco_drc.rpt -or_seed 1 -verbose 1
  }
  global_connect
  puts $report "changed: [llength $changed] cells new, moved or resized, $rerouted net wires removed and routed again, [llength [$block getInsts]] instances"
  flush $report
}

if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}
write_db $run/5_3_eco.odb

# Timing after the ECO, from extraction once the database is written. The SPEF is read back into
# both corners, since the extraction itself annotates only one of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $run/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $run/5_3_eco.spef
}
lassign [misses] setup hold slew cap
puts $report "after: worst setup [format %.1f [expr {$setup * 1e12}]] ps, worst hold [format %.1f [expr {$hold * 1e12}]] ps, slew misses $slew, capacitance misses $cap"
close $report
