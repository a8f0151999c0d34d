# Copy of the placed database with one cell half a row off its rails and another with VDD open, for check_power_grid to reject
set run $::env(RUN_DIR)
read_db $run/3_place.odb
set block [ord::get_db_block]

set shifted ""
set opened ""
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {$shifted eq ""} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight] / 2}]
    set shifted [$inst getName]
  } elseif {$opened eq ""} {
    [$inst findITerm VDD] disconnect
    set opened [$inst getName]
    break
  }
}
puts "shifted $shifted, VDD open on $opened"
write_db $run/3_place_unpowered.odb
