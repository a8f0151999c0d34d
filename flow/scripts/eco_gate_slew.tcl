# Clock-gate nets of the routed ECO routed again above M5, sourced by eco_route.tcl after its own
# global route when ECO_GATE_SLEW is 1.
#
# A balance or slew buffer that drives one clock gate over 60 to 90 um of minimum-width M4 and M5
# gives the gate's clock pin over 60 ps at TT, and the flow's extraction reads every wire at its
# layer's minimum-width resistance, so only a higher layer shortens that edge (the record
# "Clock-pin slew at the SRAMs and clock gates"). Each such net loses its wire, M2 to M5 leave the
# global router's capacity over its pins, and an SLVT driver takes its LVT twin back, so that the
# faster wire does not pull the gate's registers much earlier than the rest of their clock.
#
# The step comes after the stage's hold repair, so nothing here repairs the hold that a shifted
# branch loses. On run 32 two of the nets came out slower after the router took them round held
# wiring, and hold at FF fell from 3.0 to -1.9 ps into the registers of one of them.

# The view reads SS only. These nets go from SS to TT by a factor of 0.86 to 0.95 on run 32, so
# every pin over 60 ps at TT reads over 63.2 ps at SS, and every one over 55 ps at TT over 64.5 ps.
set gate_slew_slow 63.0
set gate_slew_layers {M2 M3 M4 M5}

# The router keeps the outer ring of gcells of a region at full capacity, so the box of the two pins
# grows by two gcells each way: the pins' own gcells and one around them lose the layers.
set gate_slew_grow 2

# Gates over the bound behind a one-load net
set gate_nets {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  set slew [get_property $pin slew_max]
  if {$slew <= $gate_slew_slow} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 1 || [llength [$net getBTerms]]} {
    note "gate slew: [get_full_name $pin] at [format %.1f $slew] ps at SS, net [$net getName] with [llength $drivers] drivers and $loads loads, left alone"
    continue
  }
  lappend gate_nets [list $net [lindex $drivers 0] [sta::sta_to_db_pin $pin] $slew]
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "eco: the database has no gcell grid for the gate nets' regions"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set die [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set gate_swaps 0
foreach item $gate_nets {
  lassign $item net driver gate slew

  # LVT driver
  set inst [$driver getInst]
  set master [$inst getMaster]
  set twin [eco_twin $master L]
  set swap [$master getName]
  if {$twin ne ""} {
    append swap " to [$twin getName]"
    $inst swapMaster $twin
    incr gate_swaps
  }

  # Region over the pins
  set driver_box [$driver getBBox]
  set gate_box [$gate getBBox]
  set x0 [expr {max([$die xMin], min([$driver_box xMin], [$gate_box xMin]) - $gate_slew_grow * $step_x)}]
  set y0 [expr {max([$die yMin], min([$driver_box yMin], [$gate_box yMin]) - $gate_slew_grow * $step_y)}]
  set x1 [expr {min([$die xMax], max([$driver_box xMax], [$gate_box xMax]) + $gate_slew_grow * $step_x)}]
  set y1 [expr {min([$die yMax], max([$driver_box yMax], [$gate_box yMax]) + $gate_slew_grow * $step_y)}]
  set region [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / $micron}]}]
  foreach layer $gate_slew_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted [$net getName] 1
  note "gate slew: [[$gate getInst] getName]/CLK at [format %.1f $slew] ps at SS, net [$net getName] from [$inst getName] ($swap), $gate_slew_layers out of {$region}"
}

# Global route of every net without a wire, the gate nets and the ECO's own
if {[llength $gate_nets]} {
  global_route -verbose
  foreach item $gate_nets {
    set net [lindex $item 0]
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    if {![dict size $lengths]} {
      error "eco: the gate net [$net getName] got no guides"
    }
    set text [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {$length / $micron}]}]
    note "gate slew: guides of [$net getName]: [join $text {, }] um"
  }
}
note "gate slew: [llength $gate_nets] gate nets to route again, $gate_swaps drivers took their LVT twin"
