# ECO on the routed database: swaps, with no wire changed.
#
# Cells take their twins of the other threshold voltage, which have the same outline and pins:
# SLVT on the clock drivers of pins over the clock-pin slew bound, on failing setup paths and on
# the drivers of slew misses, LVT on failing hold paths, each only where the other check keeps a
# margin. The stage fails if any cell was added, moved or changed outline.
#
# Misses that no swap can mend get cells added and routed in the next stage (eco_route.tcl).
set ::eco_db $::env(RUN_DIR)/5_2_route.odb
set ::eco_spef $::env(RUN_DIR)/5_2_route.spef
set ::eco_report $::env(RUN_DIR)/5_3_eco.txt
source flow/scripts/eco_view.tcl

# A master swap calls the global router's change hooks, which crash unless its incremental state
# exists (run 16), so that state is set up; the swapped cells keep their wires, and the incremental
# route is never ended, since nothing is to be routed again.
global_route -start_incremental

# Clock-pin slew: the limit is 60 ps at TT, and this view has SS and FF only, so the target is its
# SS bound (eco_view.tcl). The driver of each register or clock-gate clock pin over it takes its
# SLVT twin, before the setup and hold swaps, which then see the new clock arrivals, and so does the
# driver of each clock net pin over the slew limit.
set clock_pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]]
# The SRAM clock pins are left out: a stronger gate would bring the macro clock earlier still,
# against the write data's setup.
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
# Slew misses on clock nets are taken here too, since the swap moves the clock of every register
# below: the last branch delay buffer of a unit drives the balance buffers of its register-enable
# gates, which stand halfway to their gates, and read 330.9 ps at SS (limit 320) on run 41's global
# route estimate, 294.7 ps with its SLVT twin.
foreach miss [eco_slew_misses] {
  lassign $miss pin_name slew
  set inst [eco_inst_of $pin_name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin_name]] -filter "direction == output"] {
    dict set clock_drivers [get_full_name $driver] $pin_name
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
eco_read_constraints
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
set slew_drivers {}
foreach miss [eco_slew_misses] {
  lassign $miss pin_name slew
  foreach driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin_name]] -filter "direction == output"] {
    set inst [eco_inst_of [get_full_name $driver]]
    if {$inst eq "NULL"} {
      continue
    }
    if {[dict exists $slew_drivers [$inst getName]]} {
      continue
    }
    dict set slew_drivers [$inst getName] 1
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

# Hold by the capture clock: the route's hold misses sit where the capture register's clock comes
# late through a long wire below a balance buffer (run 29: 49 ps at FF in clock_balance_223 against
# 22 ps in its launching register's). LVT is the slowest flavour in the library set, so no data
# cell can be slowed; instead the clock cells between the capture register and its unit gate take
# their SLVT twin, which brings that register's clock earlier. A clock cell is swapped only where
# every register below it keeps 8 ps of setup at its data pin and 8 ps of hold at its outputs, since
# the earlier clock takes setup from the paths into those registers and hold from the paths out; one
# swap moves a clock by 2 to 5 ps at FF (run 30). With 20 and 15 ps, run 30 stopped at -4.0 ps.
set ::eco_clock_hold_setup_guard 8.0
set ::eco_clock_hold_hold_guard 8.0
set ends {}
proc eco_db_to_sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}
proc eco_is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}
# Clock cells from a register's clock pin up to, not including, its unit gate
proc eco_clock_cells_above {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set driver ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || [string match u_clock_units.* [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      lappend cells $driver
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      lappend cells $driver
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $cells
}
# The worst setup slack at the data pins and hold slack at the outputs of the registers below a cell
proc eco_below_margins {cell} {
  set setup 1e9
  set hold 1e9
  set front [list $cell]
  set count 0
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [[$out getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set sink [$load getInst]
          set master [[$sink getMaster] getName]
          if {[string match BUF* $master] || [string match ICG* $master]} {
            lappend next $sink
          } elseif {[eco_is_register $master]} {
            incr count
            set name [eco_db_to_sta_name [$sink getName]]
            foreach term [$sink getITerms] {
              set pin [sta::find_pin $name/[[$term getMTerm] getName]]
              if {$pin eq "NULL" || $pin eq ""} {
                continue
              }
              set pin_name [[$term getMTerm] getName]
              if {$pin_name eq "D"} {
                set setup [expr {min($setup, [get_property $pin slack_max])}]
              } elseif {$pin_name in {Q QN}} {
                set hold [expr {min($hold, [get_property $pin slack_min])}]
              }
            }
          }
        }
      }
    }
    set front $next
  }
  return [list $setup $hold $count]
}
# Late port registers, with the procedures above
source flow/scripts/eco_port_skew.tcl

set clock_hold_swaps 0
for {set round 1} {$round <= 6 && [sta::worst_slack_cmd min] * 1e12 < $::eco_hold_target} {incr round} {
  # Each miss swaps one cell a round, the one nearest its capture register that passes the guard,
  # so that the guard is read again before a second swap on the same clock path. Only the part of
  # the capture clock that the launching register does not share moves the skew.
  set cells {}
  set seen 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max $::eco_hold_target] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
  foreach end $ends {
    lassign $end end_name start_name
    incr seen
    set capture [eco_inst_of $end_name]
    set launch [eco_inst_of $start_name]
    if {$capture eq "NULL" || ![eco_is_register [[$capture getMaster] getName]]} {
      continue
    }
    set shared {}
    if {$launch ne "NULL" && [eco_is_register [[$launch getMaster] getName]]} {
      foreach cell [eco_clock_cells_above $launch] {
        dict set shared [$cell getName] 1
      }
    }
    foreach cell [eco_clock_cells_above $capture] {
      if {[dict exists $shared [$cell getName]] || [eco_twin [$cell getMaster] SL] eq ""} {
        continue
      }
      lassign [eco_below_margins $cell] setup hold registers
      if {$setup >= $::eco_clock_hold_setup_guard && $hold >= $::eco_clock_hold_hold_guard} {
        dict set cells [$cell getName] $cell
        break
      }
    }
  }
  set ends {}
  dict for {name cell} $cells {
    $cell swapMaster [eco_twin [$cell getMaster] SL]
  }
  set count [dict size $cells]
  eco_reload_parasitics
  incr clock_hold_swaps $count
  note "hold round $round by the capture clock: $seen endpoints under $::eco_hold_target ps, $count clock cells took their SLVT twin, [misses_text]"
  if {$count == 0} {
    break
  }
}

# Port paths: the clock swaps above moved the arrivals, so the reference register is picked again,
# and paths from the inputs and to the outputs take SLVT to the port target, where hold keeps 20 ps.
eco_read_constraints
set port_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach paths [list [list -from [all_inputs]] [list -to [all_outputs]]] {
    incr count [eco_swap_on_paths max slow $::eco_port_setup_target SL slack_min 20 $paths]
  }
  eco_reload_parasitics
  incr port_swaps $count
  note "port round $round: $count cells took their SLVT twin on port paths under $::eco_port_setup_target ps, [misses_text]"
  if {$count == 0} {
    break
  }
}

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
