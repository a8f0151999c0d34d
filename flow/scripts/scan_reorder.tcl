# Scan chains again in clock-tree order, once the tree is built. Each chain keeps its flops and its
# ports, and walks them one leaf cluster at a time, so that consecutive flops mostly share a clock
# buffer and shift hold needs few delay cells. Stitched by placement alone, 5,500 scan inputs
# missed hold by up to 110 ps at the fast corner, because neighbours sat on different gated branches.

set block [ord::get_db_block]

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan flop or port behind a scan input, through buffers
proc reorder_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port behind a clock pin, through buffers and gates
proc reorder_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm A]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm CLK]
    }
    set net [$upstream getNet]
  }
  return ""
}

# A first synchronizer stage is stage1 of a sync_cell or reset_sync, or takes its D straight from a register of the other clock.
proc reorder_first_stage {inst} {
  if {[regexp {(^|[./])stage1($|\$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [reorder_driver $net]
  if {$driver eq "" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[reorder_clock_port [[$driver getInst] findITerm CLK]] ne [reorder_clock_port [$inst findITerm CLK]]}]
}

# Drivers that feed nothing any more
proc reorder_remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [reorder_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Successor of every flop, and the first flop of every chain
set first [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [reorder_source [$inst findITerm SI]]
  if {$source eq ""} {
    error "the scan input of [$inst getName] comes from neither a scan flop nor a port"
  }
  lassign $source kind object
  if {$kind eq "port"} {
    dict set first [[lindex [$object getBTerms] 0] getName] $inst
  } else {
    set next($object) $inst
  }
}

set report [open $::env(RUN_DIR)/4_cts_scan_chains.txt w]
for {set index 0} {$index < 9} {incr index} {
  set port "scan_in\[$index\]"
  if {![dict exists $first $port]} {
    error "no flop follows $port"
  }
  set flops [list [dict get $first $port]]
  while {[info exists next([lindex $flops end])]} {
    lappend flops $next([lindex $flops end])
  }

  # The chain's net into its first flop and the buffer ahead of its scan output
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_driver [reorder_driver $out_net]
  if {$out_driver eq "" || [[$out_driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$index\] has no output buffer"
  }
  set out_input [[$out_driver getInst] findITerm A]

  # Leaf clusters by the net on the clock pin, in a U over the chain's strip
  set clusters [dict create]
  foreach inst $flops {
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set points {}
  set x_all {}
  dict for {leaf members} $clusters {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $members]}]
    lappend points [list $leaf $cx [expr {$sy / [llength $members]}]]
    lappend x_all $cx
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach point [lsort -integer -increasing -index 2 [lrange $points 0 [expr {$half - 1}]]] {
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $clusters [lindex $point 0]]] {
      lappend order $inst
    }
  }
  foreach point [lsort -integer -decreasing -index 2 [lrange $points $half end]] {
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} [dict get $clusters [lindex $point 0]]] {
      lappend order $inst
    }
  }

  # No chain ends on a first synchronizer stage.
  if {[reorder_first_stage [lindex $order end]]} {
    for {set k [expr {[llength $order] - 2}]} {$k >= 0 && [reorder_first_stage [lindex $order $k]]} {incr k -1} {}
    set swap [lindex $order $k]
    lset order $k [lindex $order end]
    lset order end $swap
  }

  # Stitch again
  set old_nets {}
  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lappend old_nets [[$out_input getNet] getName]
  $out_input disconnect
  $out_input connect $previous
  foreach name [lsort -unique $old_nets] {
    reorder_remove_dead [$block findNet $name]
  }

  set boundaries 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    if {[[[lindex $order $k] findITerm CLK] getNet] ne [[[lindex $order [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr boundaries
    }
  }
  puts $report "chain $index domain [expr {$index < 8 ? {clk} : {pclk}}] length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName] clusters [dict size $clusters] leaf_changes $boundaries"
}
close $report
