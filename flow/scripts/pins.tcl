# Pins by group: streams in on the west, results out on the east, control on the south with the clocks at its centre
set run $::env(RUN_DIR)
read_db $run/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Port names matching a pattern, bus bits in order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins from first to last along one edge, alternating between two layers, each on its own track
# The tracks start at the die origin, as make_tracks laid them, and every pin reaches 0.5 um into the die.
proc place_side {names edge layers first last} {
  global tech dbu die
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0.0}]
  set depth 0.5
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set pitch [expr {[[$tech findLayer $layer] getPitch] / $dbu}]
    set width [expr {[[$tech findLayer $layer] getWidth] / $dbu}]
    set offset [expr {$width / 2.0}]
    set along [expr {$offset + $pitch * round(($first + $index * $step - $offset) / $pitch)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMin] / $dbu + $depth / 2}] $along] -pin_size [list $depth $width]
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMax] / $dbu - $depth / 2}] $along] -pin_size [list $depth $width]
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along [expr {[$die yMin] / $dbu + $depth / 2}]] -pin_size [list $width $depth]
      }
    }
    incr index
  }
}

# West and east pins span the logic band below the macro row.
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_bottom [expr {[$core yMin] / $dbu + 4.0}]
set band_top [expr {$row_bottom / $dbu - 4.0}]
place_side [concat [ports_matching {^tone_}] [ports_matching {^weight_}]] west {M4 M6} $band_bottom $band_top
place_side [concat [ports_matching {^eq_}] [ports_matching {^report_}]] east {M4 M6} $band_bottom $band_top

# South pins 1 um apart, APB and resets west of the clocks, scan east of them
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set apb_side [concat [ports_matching {^apb_}] presetn rst_n]
set scan_side [ports_matching {^scan_}]
place_side $apb_side south {M5 M7} [expr {$centre - 3.0 - [llength $apb_side]}] [expr {$centre - 3.0}]
place_side {clk pclk} south {M5 M7} [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_side $scan_side south {M5 M7} [expr {$centre + 3.0}] [expr {$centre + 3.0 + [llength $scan_side]}]

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

write_db $run/2_3_pins.odb
