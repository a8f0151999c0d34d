# Clock nets whose loads see more slew than the target at the slow corner get a stronger clock gate
# or more buffers. The tree builder left leaf nets of 10 sinks across 90 um (109.5 ps at typical
# against the 60 ps limit in run 13), and the gate balancing's buffers drive long wires to the gates
# that they move. Sourced in the clock tree stage after the balancing, with the SDC read on the tree.
# Target in ps at the slow corner; typical slews are some 25% lower.
set slew_target 62.0
set slew_rounds 4
set slew_gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set slew_block [ord::get_db_block]
set slew_report [open $::env(RUN_DIR)/4_1_clock_slew.txt w]
set slew_added 0

# The timing view's pin for a database pin
proc slew_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Worst slow-corner slew over a net's loads, in ps
proc slew_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [slew_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Loads split in two along the axis of their larger spread
proc slew_split {loads} {
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list slew_compare $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc slew_compare {axis a b} {
  return [expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}]
}

# Centre of a pin, in um
proc slew_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# A buffer that drives the given loads: at their centre for a group, halfway along a long wire for
# one to three loads
proc slew_buffer_loads {driver_pin loads cell} {
  global slew_added
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [slew_pin_xy $iterm] lx ly
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {[llength $loads] < 4} {
    lassign [slew_pin_xy $driver_pin] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
  }
  set pins [lmap iterm $loads {slew_pin $iterm}]
  insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
    -buffer_name clock_slew_$slew_added -net_name clock_slew_net_$slew_added
  incr slew_added
}

# Farthest load from the driver, in um, along x plus y
proc slew_reach {driver_pin loads} {
  lassign [slew_pin_xy $driver_pin] dx dy
  set reach 0.0
  foreach iterm $loads {
    lassign [slew_pin_xy $iterm] lx ly
    set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
  }
  return $reach
}

# A buffer's net to one to three clock gates or registers, with no buffer among them, that reaches
# further than slew_reach um. It gets a buffer halfway whatever its estimate: the placement estimate
# does not tell these nets apart, since the routed slew of the one-load gate nets was 0.75 to 1.68
# times the estimate (run 33), and such nets of 60 to 90 um of minimum-width M4 and M5 read 58 to
# 88.8 ps at TT routed (runs 31 and 40).
set slew_reach 45.0
proc slew_gate_end {driver_pin loads} {
  if {![string match BUF* [[[$driver_pin getInst] getMaster] getName]] || [llength $loads] > 3} {
    return 0
  }
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]]} {
      return 0
    }
  }
  return 1
}
proc slew_long_end {driver_pin loads} {
  global slew_reach
  return [expr {[slew_gate_end $driver_pin $loads] && [slew_reach $driver_pin $loads] > $slew_reach}]
}

for {set round 1} {$round <= $slew_rounds} {incr round} {
  # Slews are read after a full timing update. Read straight after the estimate, the new nets kept
  # the slews of the nets that they came from, and each round split them again (run 15).
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  foreach inst [$slew_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      dict set nets [$net getName] $net
      set net [[$inst findITerm GCLK] getNet]
      dict set nets [$net getName] $net
    }
  }
  # All nets are judged first, then gates are resized, and buffers go in on fresh parasitics.
  set swaps {}
  set splits {}
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_pin $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set master [[$driver getMaster] getName]
    set worst [slew_worst $net]
    if {[slew_long_end $driver_pin $loads]} {
      lappend splits [list $name $worst $driver_pin $loads]
      continue
    }
    if {$worst <= $slew_target} {
      continue
    }
    set step [lsearch -exact $slew_gate_ladder $master]
    # An SRAM clock net is its gate's alone, so only a stronger gate helps. When the clock pin sat 82 um
    # up the channel, a buffer at the mouth drove the same wire and added a stage each round (run 15).
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock] && ($step < 0 || $step == [llength $slew_gate_ladder] - 1)} {
      continue
    }
    if {$step >= 0 && $step < [llength $slew_gate_ladder] - 1} {
      lappend swaps [list $name $worst $driver $master [lindex $slew_gate_ladder [expr {$step + 1}]]]
    } else {
      lappend splits [list $name $worst $driver_pin $loads]
    }
  }
  foreach swap $swaps {
    lassign $swap name worst driver master bigger
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    puts $slew_report "round $round: $name [format %.1f $worst] ps, [$driver getName] $master to $bigger"
  }
  if {[llength $swaps] > 0} {
    estimate_parasitics -placement
  }
  foreach split $splits {
    lassign $split name worst driver_pin loads
    if {[llength $loads] >= 4} {
      foreach group [slew_split $loads] {
        slew_buffer_loads $driver_pin $group BUFx8_ASAP7_75t_L
      }
      puts $slew_report "round $round: $name [format %.1f $worst] ps, [llength $loads] loads split under two buffers"
    } else {
      set reach [slew_reach $driver_pin $loads]
      slew_buffer_loads $driver_pin $loads BUFx12f_ASAP7_75t_L
      puts $slew_report "round $round: $name [format %.1f $worst] ps over [format %.1f $reach] um, a buffer halfway to its [llength $loads] loads"
    }
  }
  set changed [expr {[llength $swaps] + [llength $splits]}]
  puts $slew_report "round $round: $changed nets changed"
  if {$changed == 0} {
    break
  }
  detailed_placement -max_displacement {2000 400}
}
foreach inst [$slew_block getInsts] {
  if {[string match clock_slew_* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set slew_left 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $slew_target} {
    incr slew_left
  }
}
# The longest buffer net to one to three gates or registers that is left
set slew_longest 0.0
foreach inst [$slew_block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {[slew_gate_end [$inst findITerm Y] $loads]} {
    set slew_longest [expr {max($slew_longest, [slew_reach [$inst findITerm Y] $loads])}]
  }
}
puts $slew_report "after: $slew_added buffers added, $slew_left register clock pins above [format %.0f $slew_target] ps at the slow corner, longest buffer net to one to three gates or registers [format %.1f $slew_longest] um"
close $slew_report
