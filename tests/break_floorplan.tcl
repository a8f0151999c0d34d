# Copy of the placed database with one macro turned R180 and one west pin moved to the east edge, for check_floorplan to reject
set run $::env(RUN_DIR)
read_db $run/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *weight_store* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm tone_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top

write_db $run/3_place_broken.odb
