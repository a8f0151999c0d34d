# Global placement, scan stitching by location, electrical repair, legalization and the placed report
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/2_5_scan.odb
source flow/scripts/views.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl
source flow/scripts/legalize.tcl

# Scan controls stay free here, so that shift paths are timed and get hold repair with the functional ones.
set ::scan_controls_free 1
read_sdc flow/constraints/func.sdc

set_dont_use $::env(DONT_USE_CELLS)

# Capture registers at the channel mouths
# Turned over, each SRAM has its read data pins at the head of its channel, up to 84 um above the nearest
# row, and global placement pulls the capture registers towards the rows at that height at the ends of the
# die, far from their clock. So they are set out first in a block under the macro beside its channel's
# mouth, held there while the rest is placed, and freed for legalization.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set block_width [expr {round(30.0 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set capture_insts {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set members {}
  set pin_x ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend members [$load getInst]
      }
    }
  }
  if {[llength $members] == 0} {
    error "no capture register on the outputs of [$macro getName]"
  }

  # The block lies under the macro from its pin edge, at most 30 um wide and about 60% full
  set box [$macro getBBox]
  set pitch [expr {$site_width * int(ceil(1.6 * [[[lindex $members 0] getMaster] getWidth] / double($site_width)))}]
  set per_row [expr {min($block_width, [$box getDX]) / $pitch}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set left [expr {$pin_x - $per_row * $pitch}]
  } else {
    set left $pin_x
  }
  set left [expr {[$core xMin] + $site_width * (($left - [$core xMin]) / $site_width)}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $per_row * $pitch))}]
  set top_row [expr {[$core yMin] + $row_height * (([$box yMin] - $halo - [$core yMin]) / $row_height - 1)}]
  set index 0
  foreach inst $members {
    $inst setLocation [expr {$left + ($index % $per_row) * $pitch}] [expr {$top_row - ($index / $per_row) * $row_height}]
    $inst setPlacementStatus FIRM
    lappend capture_insts $inst
    incr index
  }
  puts [format "capture registers of %s: %d below x %.2f to %.2f um, y down from %.2f um" [$macro getName] [llength $members] \
    [expr {$left / $dbu}] [expr {($left + $per_row * $pitch) / $dbu}] [expr {$top_row / $dbu}]]
}

# CI places without the timing-driven mode, which takes about 22 of the 23 minutes at 8 threads; the
# checks that CI makes on the placed design do not depend on it.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
} else {
  global_placement -routability_driven -density 0.6 -pad_left 1 -pad_right 1
}
foreach inst $capture_insts {
  $inst setPlacementStatus PLACED
}
write_db $run/3_1_global_place.odb

# Scan chains
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} {
        set upstream $candidate
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

# Domain of every register, and the scan flops by domain
set scan_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {![$master isSequential] || $clock_pin eq "NULL"} {
    continue
  }
  set root [clock_root $clock_pin]
  set domain($inst) $root
  if {[string match SDFH* [$master getName]]} {
    if {![dict exists $scan_flops $root]} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend scan_flops $root $inst
  }
}

# A first synchronizer stage is stage1 of a sync_cell, or takes its D straight from a register of the other domain.
proc first_stage {inst} {
  global domain
  if {[regexp {(^|[./])stage1($|\$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
      return 1
    }
  }
  return 0
}

# Flops of one strip in a U: north along its west half, then south along its east half
proc u_order {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set ordered {}
  foreach point [lsort -integer -increasing -index 2 [lrange $points 0 [expr {$half - 1}]]] {
    lappend ordered [lindex $point 0]
  }
  foreach point [lsort -integer -decreasing -index 2 [lrange $points $half end]] {
    lappend ordered [lindex $point 0]
  }
  return $ordered
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drivers that feed nothing any more, such as the tie buffers on the unstitched scan outputs
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Strips of equal flop count from west to east, one chain each
set chains {}
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $scan_flops clk]]
set core_chains 8
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * [llength $core_flops] / $core_chains}]
  set last [expr {($i + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains $i [u_order [lrange $core_flops $first $last]]
}
lappend chains 8 [u_order [dict get $scan_flops pclk]]

set chain_report [open $run/3_place_scan_chains.txt w]
foreach {index flops} $chains {
  if {[llength $flops] == 0} {
    error "scan chain $index has no flops"
  }

  # No chain ends on a first synchronizer stage, so the last flop trades places with the nearest one that is not.
  if {[first_stage [lindex $flops end]]} {
    for {set k [expr {[llength $flops] - 2}]} {$k >= 0 && [first_stage [lindex $flops $k]]} {incr k -1} {}
    if {$k < 0} {
      error "scan chain $index holds only first synchronizer stages"
    }
    set swap [lindex $flops $k]
    lset flops $k [lindex $flops end]
    lset flops end $swap
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $old
  $scan_out connect $previous
  puts $chain_report "chain $index domain [expr {$index < 8 ? {clk} : {pclk}}] length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $chain_report

# Electrical repair
estimate_parasitics -placement
buffer_ports
# A single tie net spans the die, so every load gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}
repair_design

legalize
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# Every endpoint constrained
with_output_to_variable setup_problems {
  check_setup -verbose
}
if {$setup_problems ne ""} {
  puts $setup_problems
  error "check_setup found unconstrained or unclocked paths"
}

# Placed report at the slow corner, with the SDC's derates and uncertainty
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $run/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $run/3_place_hold.txt
with_output_to_variable summary {
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $summary
set summary_file [open $run/3_place_summary.txt w]
puts $summary_file $summary
close $summary_file

write_db $run/3_place.odb
write_verilog $run/3_place.v
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $run/3_place.png
