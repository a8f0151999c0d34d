# Macro row along the north edge, pin channels, keep-outs and tap cells
set run $::env(RUN_DIR)
read_db $run/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The one instance of a master whose hierarchical name matches, with '.' or '/' as separator and brackets escaped or not
proc find_macro {master_name path} {
  set pattern "^[string map {. {[./]} [ {\\?\[} ] {\\?\]}} $path]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$path ($master_name): [llength $found] instances found"
  }
  return [lindex $found 0]
}

# Row from west to east
# Pins sit on the west edge of each macro, with the clock pin at its top, so MX faces west and R180
# faces east, both with the clock pin at the bottom, at the channel's mouth. Upright (R0 and MY), the
# clock pin sat 82 um up the channel from the nearest row, and no wire from there met the clock-pin
# slew limit (182.2 ps at TT in run 31, runs/clock_pin_slew.rst).
# A channel follows a macro whose pins face east, and two backs abut.
set row [list \
  [find_macro fakeram7_256x256 u_weight_store.u_sram.u_macro] MX \
  [find_macro fakeram7_256x256 u_grid_buffer.gen_bank[0].u_sram.u_macro] R180 \
  [find_macro fakeram7_256x256 u_grid_buffer.gen_bank[1].u_sram.u_macro] MX \
  [find_macro fakeram7_256x256 u_grid_buffer.gen_bank[2].u_sram.u_macro] R180 \
  [find_macro fakeram_256x128 u_estimate_buffer.gen_bank[0].u_sram.u_macro] MX \
  [find_macro fakeram_256x128 u_estimate_buffer.gen_bank[1].u_sram.u_macro] R180 \
  [find_macro fakeram_256x128 u_estimate_buffer.gen_bank[2].u_sram.u_macro] MX \
  [find_macro fakeram7_64x256 u_accumulator_store.u_sram.u_macro] R180]

# The row's start and the channel width are whole steps of 0.432 um, common to the site (0.054 um) and the M3 and M5 pitches.
set grid 0.432
set channel [expr {28 * $grid}]
set row_width 0.0
set channel_count 0
foreach {inst orientation} $row {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
  if {$orientation eq "R180"} {
    incr channel_count
  }
}
set row_width [expr {$row_width + ($channel_count - 1) * $channel}]

# The row is centred, and the space at each end must hold a channel of 10 um at least.
set edge_gap [expr {$grid * floor(($core_right - $core_left - $row_width) / 2.0 / $grid)}]
if {$edge_gap < 10.0} {
  error [format "macro row of %.1f um does not fit the core of %.1f um with end channels" $row_width [expr {$core_right - $core_left}]]
}

set x [expr {$core_left + $edge_gap}]
set channels [list [list [expr {max($core_left, $x - $channel)}] $x [lindex $row 0]]]
foreach {inst orientation} $row {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  # Turned over, a macro flush with the core's top edge has its M4 pins half a track off the grid, and
  # place_macro then lifts it 0.024 um out of the core. It sits that much below the edge instead.
  set top [expr {$orientation in {MX R180} ? $core_top - 0.024 : $core_top}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$orientation eq "R180"} {
    lappend channels [list $x [expr {$x + $channel}] $inst]
    set x [expr {$x + $channel}]
  }
}
# The last channel stops at the east core edge.
lset channels end 1 [expr {min($core_right, [lindex $channels end 1])}]

# Rows that cross a rectangle lose the sites inside it
proc cut_rows_inside {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {round($left * $dbu)}]
  set y1 [expr {round($bottom * $dbu)}]
  set x2 [expr {round($right * $dbu)}]
  set y2 [expr {round($top * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_left + (($x2 - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_width
    }
  }
}

# Channel keep-outs
# Cells stay out of each pin channel above a band at its mouth, where the channel has neither rows nor placement.
# The band is softly blocked so that global placement leaves it free for repair buffers.
# The band ends on a row boundary, so that no row runs into the blocked part.
set band 8.64
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach item $channels {
  lassign $item left right inst
  set bottom [expr {$core_top - [[$inst getMaster] getHeight] / double($dbu)}]
  set band_top [expr {$core_bottom + $row_height * ceil(($bottom + $band - $core_bottom) / $row_height - 1e-6)}]
  create_blockage -region [list $left $band_top $right $core_top]
  create_blockage -region [list $left $bottom $right $band_top] -soft
  cut_rows_inside $left $band_top $right $core_top
}

# Rows stop 2 um short of every macro, and tap cells follow the kit's 25 um checkerboard.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

write_db $run/2_2_macros.odb
