# Legalization that first lowers every cell left over a macro or a hard-blocked channel to just below
# it. Global placement and the repair buffers on wires over the macro row leave up to some 1,800 cells
# there, and the legalizer's search for a site from there, up to 87 um, took 6 to 9 minutes a call.
proc legalize {} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax] [expr {[$box yMin] - $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box yMin]]
    }
  }

  set lowered 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach keepout $keepouts {
      lassign $keepout left bottom right top floor
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $inst setLocation $x [expr {$floor - [[$inst getMaster] getHeight]}]
        incr lowered
        break
      }
    }
  }
  puts "legalize: $lowered cells lowered below the macro row"
  detailed_placement -max_displacement {2000 400}
}
