# Scan swap: every DFFHQN flop becomes its SDFH twin with SE on scan_en; SI is stitched after placement
# ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizers keep their DFFASRHQN cells.
set run $::env(RUN_DIR)
read_db $run/2_4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Standard cell area without taps, in um2
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}
set area_before [cell_area $block]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN(x[0-9]+)} [[$inst getMaster] getName] {SDFH\1} twin_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set area_after [cell_area $block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  }
}

# The starting utilization counts this area, standard cells and macros, which later checks read back.
odb::dbDoubleProperty_create $block start_cell_area [expr {$area_after + $macro_area}]
set report [open $run/2_5_scan_swap.txt w]
puts $report [format "flops swapped %d" $swapped]
puts $report [format "cell area before %.1f um2" $area_before]
puts $report [format "cell area after %.1f um2" $area_after]
puts $report [format "growth %.1f%%" [expr {100.0 * ($area_after - $area_before) / $area_before}]]
puts $report [format "macro area %.1f um2" $macro_area]
close $report
puts [format "Swapped %d flops, cell area %.1f -> %.1f um2" $swapped $area_before $area_after]

write_db $run/2_5_scan.odb
