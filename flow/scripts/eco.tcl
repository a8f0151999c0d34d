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

  # The SRAMs' clock gates drive their macros over wires of up to 80 um, with up to 560 ps of slew at
  # global route. Each gate gets four times the drive and a buffer beside its macro's clock pin.
  set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set sram_count 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set gated_net [$clock_pin getNet]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] swapMaster $sram_gate_master
      }
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_count"]
    set buffer_net [odb::dbNet_create $block "sram_clock_buffer_${sram_count}_net"]
    $buffer_net setSigType CLOCK
    # The buffer goes outside the macro, on the side of the edge that holds the clock pin: the left edge
    # for R0 and the right edge for MY.
    set pin_box [$clock_pin getBBox]
    set macro_box [$inst getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set buffer_x [expr {[$macro_box xMin] - [$sram_buffer_master getWidth] - 540}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + 540}]
    }
    $buffer setLocation $buffer_x [expr {[$pin_box yMin] - 1080}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    $clock_pin disconnect
    $clock_pin connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    incr sram_count
  }
  global_connect

  # Repairs see the extracted parasitics, and new nets the resizer's own estimate.
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 3
  set_dont_use $::env(DONT_USE_CELLS)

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

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  global_route -end_incremental -congestion_report_file $run/5_3_congestion.rpt

  # Every signal net is routed again from its guides. Routing only the changed nets over the kept
  # wires stopped after 85 minutes on a kept scan pin that had lost its access point (DRT-1231).
  set rerouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] > 0} {
      incr rerouted
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets with pins have no guides: [lrange $unguided 0 9]"
  }
  puts "ECO: $rerouted nets to route"
  detailed_route -output_drc $run/5_3_eco_drc.rpt -or_seed 1 -verbose 1
  # Rerouted nets can break the antenna rule again: repair and route once more in the same session.
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $run/5_3_eco_drc.rpt -or_seed 1 -verbose 1
  }
  global_connect
  puts $report "changed: $touched net wires removed, $rerouted nets routed again, [llength [$block getInsts]] instances"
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
