# Pins by group: streams in on the west, results out on the east, control on the south
set run $::env(RUN_DIR)
read_db $run/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Side pins stay below the macro row, and the clocks sit within 5 um of the south centre.
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
set side_top [expr {($row_bottom - 2 * $dbu) / double($dbu)}]
set side_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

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

set west [ports_matching {^(tone|weight)_}]
set east [ports_matching {^(eq|report)_}]
set clocks [list clk pclk]
set south [ports_matching {^(apb_|scan_|rst_n$|presetn$)}]

set_io_pin_constraint -pin_names $west -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names $east -region right:$side_bottom-$side_top
set_io_pin_constraint -pin_names $clocks -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]
set_io_pin_constraint -pin_names $south -region bottom:*

# Each bus stays together and in bit order.
foreach bus {tone_data weight_data eq_layer0 eq_layer1 eq_sinr0 eq_sinr1 report_data apb_addr apb_wdata apb_rdata scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports_matching "^$bus\\\\?\\\["]
}

# M4 and M6 run horizontally and enter the west and east edges, M5 and M7 enter the south edge.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

write_db $run/2_3_pins.odb
