# Trial of eco_clock_slew.tcl on a routed database (runs/clock_pin_slew.rst): the SRAM clock nets and
# the chosen fix of the gate net lose their wires and get guides from the global router, every other
# net keeps its wiring. Writes RUN_DIR/5_4_eco_place.odb and .tcl for eco_route_drt.tcl, and the
# global-route estimate of the touched nets (RUN_DIR/eco_clock_slew_grt.spef).
# IN_ODB: the routed database. GATE_FIX: none, move:FRACTION (GATE_PIN), ndr or layers (GATE_PINS,
# GATE_LAYERS). SRAM_LAYERS and SRAM_NDR as below.
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
file mkdir $run
read_db $::env(IN_ODB)
source flow/scripts/corners.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl
set block [ord::get_db_block]
set report [open $run/eco_clock_slew.txt w]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "eco_clock_slew: $text"
}

# The layers and capacity of the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source flow/scripts/eco_clock_slew.tcl

set touched [eco_sram_clock_nets]
# SRAM_LAYERS: the layers taken out over each channel (M2 M3 by default). SRAM_NDR=0 drops the
# nets' non-default rule, so that the global-route estimate reads the wires at minimum width as the
# kit's extraction rules do (one width per layer).
if {[info exists ::env(SRAM_LAYERS)]} {
  set ::eco_sram_region_layers $::env(SRAM_LAYERS)
}
if {[info exists ::env(SRAM_NDR)] && !$::env(SRAM_NDR)} {
  foreach net $touched {
    $net setNonDefaultRule NULL
  }
  note "SRAM clock nets without their non-default rule"
}
foreach item [eco_sram_channel_regions $touched] {
  note "channel of [lindex $item 0]: M2 and M3 out of {[lindex $item 1]}"
}

set moved {}
set gate_fix [expr {[info exists ::env(GATE_FIX)] ? $::env(GATE_FIX) : "none"}]
set gate_pin [expr {[info exists ::env(GATE_PIN)] ? $::env(GATE_PIN) : "_269640_/CLK"}]
if {[string match move:* $gate_fix]} {
  set fraction [string range $gate_fix 5 end]
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  lassign [eco_move_driver_towards_load $gate_pin $fraction] inst nets
  # Legalization moves the moved cell only
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [dict get $locations [$other getName]] ne [$other getLocation]} {
      error "eco_clock_slew: [$other getName] moved"
    }
  }
  lassign [dict get $locations [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  note "gate: [$inst getName] from [eco_um $x0] [eco_um $y0] to [eco_um $x1] [eco_um $y1] um, [format %.1f [expr {[eco_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]] um"
  lappend moved [$inst getName]
  lappend touched {*}$nets
} elseif {$gate_fix eq "layers"} {
  # GATE_PINS as for ndr; GATE_LAYERS taken out over the box of each net's two pins, so that the
  # router takes the run to the layers above, at minimum width
  set pins [regexp -all -inline {\S+} $::env(GATE_PINS)]
  foreach pin_name $pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set region [list [format %.3f [eco_um $x0]] [format %.3f [eco_um $y0]] [format %.3f [eco_um $x1]] [format %.3f [eco_um $y1]]]
    foreach layer $::env(GATE_LAYERS) {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    lappend touched $net
    note "gate: [$net getName] of $pin_name, $::env(GATE_LAYERS) out of {$region}"
  }
} elseif {$gate_fix eq "ndr"} {
  # GATE_PINS: every gate clock pin to take, space-separated
  set pins [expr {[info exists ::env(GATE_PINS)] ? [regexp -all -inline {\S+} $::env(GATE_PINS)] : [list $gate_pin]}]
  create_ndr -name clock_wide -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4 0.072 M5 0.072 M6 0.072 M7 0.072}
  foreach pin_name $pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
    assign_ndr -ndr clock_wide -net [$net getName]
    lappend touched $net
    note "gate: [$net getName] of $pin_name under clock_wide (M4 and M5 0.12 um, M6 and M7 0.16 um)"
  }
}

eco_destroy_wires $touched
global_route -verbose -congestion_report_file $run/eco_clock_slew_congestion.rpt

# Guides by layer of each touched net
set names {}
foreach net $touched {
  set guides [$net getGuides]
  if {![llength $guides]} {
    error "eco_clock_slew: [$net getName] has no guides"
  }
  set lengths {}
  foreach guide $guides {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text "$layer [format %.1f [eco_um $length]]"
  }
  note "guides of [$net getName]: [join $text {, }] um"
  lappend names [$net getName]
}

estimate_parasitics -global_routing -spef_file $run/eco_clock_slew_grt.spef

set lists [open $run/5_4_eco_place.tcl w]
puts $lists "# Written by eco_clock_slew_trial.tcl: the cells that it moved and the nets that it left unrouted"
puts $lists [list set eco_new_cells $moved]
puts $lists [list set eco_rerouted $names]
close $lists
write_db $run/5_4_eco_place.odb
close $report
