# Holds a placed database to the floorplan, macro, pin, scan and layer targets; one line per item, non-zero exit on any miss
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc judge {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {$core_width * $core_height}]
judge "aspect core" [expr {abs($core_width / $core_height - 2.0) < 0.01}] [format "%.2f x %.2f um" $core_width $core_height]
judge "aspect die" [expr {abs($die_width / $die_height - 2.0) < 0.01}] [format "%.2f x %.2f um" $die_width $die_height]

# Starting utilization, from the area that the scan stage recorded
set start_property [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_property eq "NULL"} {
  judge "utilization at start" 0 "no start_cell_area on the block"
} else {
  set start [expr {100.0 * [$start_property getValue] / $core_area}]
  judge "utilization at start" [expr {abs($start - 53.0) <= 1.0}] [format "%.2f%% (53%% +- 1)" $start]
}

# Macros, in row order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap item [lsort -integer -index 1 $macros] {lindex $item 0}]
judge "macro count" [expr {[llength $macros] == 8}] "[llength $macros] of 8"

set expected {
  fakeram7_256x256 {^u_weight_store[./]u_sram[./]u_macro$} MX
  fakeram7_256x256 {^u_grid_buffer[./]gen_bank\\?\[0\\?\][./]u_sram[./]u_macro$} R180
  fakeram7_256x256 {^u_grid_buffer[./]gen_bank\\?\[1\\?\][./]u_sram[./]u_macro$} MX
  fakeram7_256x256 {^u_grid_buffer[./]gen_bank\\?\[2\\?\][./]u_sram[./]u_macro$} R180
  fakeram_256x128 {^u_estimate_buffer[./]gen_bank\\?\[0\\?\][./]u_sram[./]u_macro$} MX
  fakeram_256x128 {^u_estimate_buffer[./]gen_bank\\?\[1\\?\][./]u_sram[./]u_macro$} R180
  fakeram_256x128 {^u_estimate_buffer[./]gen_bank\\?\[2\\?\][./]u_sram[./]u_macro$} MX
  fakeram7_64x256 {^u_accumulator_store[./]u_sram[./]u_macro$} R180
}
set order_ok 1
set orientation_ok 1
set order_detail {}
foreach inst $macros {master pattern orientation} $expected {
  if {$inst eq ""} {
    set order_ok 0
    break
  }
  lappend order_detail "[$inst getName] [$inst getOrient]"
  if {[[$inst getMaster] getName] ne $master || ![regexp $pattern [$inst getName]]} {
    set order_ok 0
  }
  if {[$inst getOrient] ne $orientation} {
    set orientation_ok 0
  }
}
judge "macro order" $order_ok [join [lmap item $order_detail {lindex $item 0}] ", "]
judge "macro orientation" $orientation_ok [join [lmap item $order_detail {lindex $item 1}] " "]

set grid [[ord::get_db_tech] getManufacturingGrid]
# Flush means within half an M4 track of the top edge, where a turned macro's pins stay on the tracks.
set flush_ok 1
set flush_tops {}
set legal_ok 1
set legal_detail "inside the core, on the manufacturing grid, fixed, no overlap"
foreach inst $macros {
  set box [$inst getBBox]
  set gap [expr {[$core yMax] - [$box yMax]}]
  if {$gap < 0 || $gap > round(0.024 * $dbu)} {
    set flush_ok 0
  }
  if {[um [$box yMax]] ni $flush_tops} {
    lappend flush_tops [um [$box yMax]]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal_ok 0
    set legal_detail "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal_ok 0
    set legal_detail "[$inst getName] is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    set legal_ok 0
    set legal_detail "[$inst getName] is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    set ab [$a getBBox]
    set bb [$b getBBox]
    if {$a ne $b && min([$ab xMax], [$bb xMax]) > max([$ab xMin], [$bb xMin]) && min([$ab yMax], [$bb yMax]) > max([$ab yMin], [$bb yMin])} {
      set legal_ok 0
      set legal_detail "[$a getName] overlaps [$b getName]"
    }
  }
}
judge "macro row flush north" $flush_ok "top edges at [join [lsort -real $flush_tops] {, }] um, core top at [um [$core yMax]] um"
judge "macro legality" $legal_ok $legal_detail

# Pin channels: 10 to 15 um between facing pairs, and at least 10 um at the row ends
set channel_ok 1
set channel_detail {}
if {[llength $macros] == 8} {
  foreach {west east} {1 2 3 4 5 6} {
    set gap [um [expr {[[[lindex $macros $east] getBBox] xMin] - [[[lindex $macros $west] getBBox] xMax]}]]
    lappend channel_detail [format "%.2f" $gap]
    if {$gap < 10.0 || $gap > 15.0} {
      set channel_ok 0
    }
  }
  foreach {west east} {0 1 2 3 4 5 6 7} {
    if {[[[lindex $macros $east] getBBox] xMin] != [[[lindex $macros $west] getBBox] xMax]} {
      set channel_ok 0
    }
  }
  set west_end [um [expr {[[[lindex $macros 0] getBBox] xMin] - [$core xMin]}]]
  set east_end [um [expr {[$core xMax] - [[[lindex $macros 7] getBBox] xMax]}]]
  lappend channel_detail [format "ends %.2f %.2f" $west_end $east_end]
  if {$west_end < 10.0 || $east_end < 10.0} {
    set channel_ok 0
  }
}
judge "pin channels" $channel_ok "[join $channel_detail {, }] um, backs abutting"

# Keep-outs: no standard cell within 2 um of a macro, nor in a pin channel (10 um at the row ends) more than 10 um above its mouth
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round(2 * $dbu)}]
  lappend keepouts [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[llength $macros] == 8} {
  set band [expr {round(10 * $dbu)}]
  set end_channel [expr {round(10 * $dbu)}]
  set west_pins [[[lindex $macros 0] getBBox] xMin]
  set east_pins [[[lindex $macros 7] getBBox] xMax]
  set edges [list [expr {$west_pins - $end_channel}] $west_pins [lindex $macros 0]]
  foreach {west east} {1 2 3 4 5 6} {
    lappend edges [[[lindex $macros $west] getBBox] xMax] [[[lindex $macros $east] getBBox] xMin] [lindex $macros $west]
  }
  lappend edges $east_pins [expr {$east_pins + $end_channel}] [lindex $macros 7]
  foreach {left right inst} $edges {
    lappend keepouts [list "channel by [$inst getName]" $left [expr {[[$inst getBBox] yMin] + $band}] $right [$core yMax]]
  }
}
set intruders 0
set intruder_detail "none"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr intruders
      set intruder_detail "[$inst getName] in the $name"
    }
  }
}
judge "keep-outs" [expr {$intruders == 0}] "$intruders cells, $intruder_detail"

# Pins by side and layer
proc pin_side {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        return [list west $layer]
      }
      if {[$box xMax] == [$die xMax]} {
        return [list east $layer]
      }
      if {[$box yMin] == [$die yMin]} {
        return [list south $layer]
      }
      if {[$box yMax] == [$die yMax]} {
        return [list north $layer]
      }
      return [list inside $layer]
    }
  }
  return [list unplaced none]
}
foreach {group pattern side layers} {
  west {^(tone|weight)_} west {M4 M6}
  east {^(eq|report)_} east {M4 M6}
  south {^(apb_|scan_|clk$|pclk$|rst_n$|presetn$)} south {M5 M7}
} {
  set count 0
  set misses {}
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]]} {
      continue
    }
    incr count
    lassign [pin_side $bterm] found layer
    if {$found ne $side || $layer ni $layers} {
      lappend misses "[$bterm getName] $found $layer"
    }
  }
  judge "pins $group" [expr {$count > 0 && [llength $misses] == 0}] "$count pins on the $side edge on [join $layers /], [llength $misses] misses [lrange $misses 0 3]"
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_detail {}
set clock_ok 1
foreach name {clk pclk} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]]
  lappend clock_detail [format "%s %.1f um" $name $offset]
  if {$offset > 10.0} {
    set clock_ok 0
  }
}
judge "clock pins at the south centre" $clock_ok [join $clock_detail ", "]

# Scan chains
# Registers and their clock ports, traced back through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set upstream ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        foreach input [[$candidate getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set upstream $input
          }
        }
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

# Scan inputs and scan outputs behind a net, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set chained 0
set chain_count 0
for {set index 0} {$index < 9} {incr index} {
  set expected_domain [expr {$index < 8 ? "clk" : "pclk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
  set length 0
  set domains {}
  set last ""
  set ended ""
  while {[llength $loads] == 1} {
    set node [lindex $loads 0]
    if {[string match *BTerm* $node]} {
      set ended [$node getName]
      break
    }
    incr length
    set last $node
    set domain [clock_root [$node findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set loads [scan_loads [[$node findITerm QN] getNet]]
    if {$length > $scan_total} {
      break
    }
  }
  incr chained $length
  set first_stage 0
  if {$last ne "" && [regexp {(^|[./])stage1($|\$)} [$last getName]]} {
    set first_stage 1
  }
  if {$last ne ""} {
    set d_net [[$last findITerm D] getNet]
    if {$d_net ne "NULL"} {
      foreach iterm [$d_net getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
          if {[clock_root [$source findITerm CLK]] ne $domains} {
            set first_stage 1
          }
        }
      }
    }
  }
  set ok [expr {$length > 0 && $ended eq "scan_out\[$index\]" && $domains eq $expected_domain && !$first_stage}]
  if {$ok} {
    incr chain_count
  }
  judge "scan chain $index" $ok "$length flops, domain [join $domains /], ends at '$ended'[expr {$first_stage ? ", last flop is a first synchronizer stage" : ""}]"
}
judge "scan chain count" [expr {$chain_count == 9}] "$chain_count of 9 (8 core, 1 APB)"
judge "scan coverage" [expr {$chained == $scan_total}] "$chained of $scan_total scan flops in chains"

# Routing layers and flavours
set max_layer [$block getMaxRoutingLayer]
set tech [ord::get_db_tech]
set top_name [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : "unset"}]
judge "signal routing layers" [expr {$max_layer > 0 && $max_layer <= 7 && [$block getMinRoutingLayer] >= 1}] "M[$block getMinRoutingLayer] to $top_name"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge "signal pins up to M7" [expr {[llength $high_pins] == 0}] "[llength $high_pins] above M7"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
judge "SLVT share" [expr {$share <= 32.0}] [format "%.1f%% of %d cells (32%% at most)" $share $cells]

if {$failures} {
  puts "check_floorplan: $failures items missed"
  exit 1
}
puts "check_floorplan: every item met"
