# Clock gates whose registers sit later than the ungated registers move their clock pin up the tree.
# The tree builder gives each gated net a tree of its own below the gate's leaf, so registers behind
# two gates (a lane's gate, then a register-enable gate inside it) came some 250 ps after the rest.
# Taking a gate's clock from an earlier net of the same tree removes that without adding cells.
# Sourced in the clock tree stage, after clock_tree_synthesis and with the SDC read on the built tree.

# Clock and slow-corner latency in ps at a pin
proc balance_slow_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    return [list $clock [expr {[dict get $corners slow] * 1e12}]]
  }
  return ""
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Gates above a register's clock pin, nearest first
proc balance_gates_above {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[balance_is_gate $inst]} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $gates
}

# Mean slow-corner latency of the registers behind each gate, and of the ungated ones by clock
proc balance_measure {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set ungated [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set found [balance_slow_latency $pin]
    if {$found eq ""} {
      continue
    }
    lassign $found clock latency
    set gates [balance_gates_above $iterm]
    if {[llength $gates] == 0} {
      dict lappend ungated $clock $latency
    }
    foreach gate $gates {
      dict lappend sums [$gate getName] $latency
    }
  }
  set means [dict create]
  dict for {gate values} $sums {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set targets [dict create]
  dict for {clock values} $ungated {
    dict set targets $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $targets $means]
}

# Gates by depth: the number of gates above each one's clock pin
proc balance_depth {inst} {
  return [llength [balance_gates_above [$inst findITerm CLK]]]
}

set balance_block [ord::get_db_block]
set balance_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# Delay of that buffer at the slow corner, about
set balance_buffer_delay 35
set balance_gates {}
foreach inst [$balance_block getInsts] {
  if {[balance_is_gate $inst]} {
    lappend balance_gates [list $inst [balance_depth $inst]]
  }
}
set balance_max_depth [tcl::mathfunc::max {*}[lmap entry $balance_gates {lindex $entry 1}]]

# Tree buffers that feed balance buffers step up this ladder while their loads see more slew than
# the target at the slow corner. In run 16 one BUFx8 took 66 balance buffers (161 fF, 269.5 ps of
# slew, 152 ps of delay), and the ungated registers went from 307 to 451 ps of latency during the
# balancing, which the gates high in the tree then missed on their enables.
set balance_ladder {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balance_slew_target 70.0
proc balance_upsize {report} {
  global balance_block balance_ladder balance_slew_target
  for {set step 0} {$step < [llength $balance_ladder]} {incr step} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set nets [dict create]
    foreach inst [$balance_block getInsts] {
      if {[string match clock_balance_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        dict set nets [$net getName] $net
      }
    }
    set swaps {}
    dict for {name net} $nets {
      set driver [balance_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set at [lsearch -exact $balance_ladder [[$inst getMaster] getName]]
      if {$at < 0 || $at == [llength $balance_ladder] - 1} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst > $balance_slew_target} {
        lappend swaps [list $inst [lindex $balance_ladder [expr {$at + 1}]] $name $worst]
      }
    }
    if {[llength $swaps] == 0} {
      return
    }
    foreach swap $swaps {
      lassign $swap inst bigger name worst
      puts $report "  [$inst getName] on $name at [format %.1f $worst] ps: [[$inst getMaster] getName] to $bigger"
      $inst swapMaster [[ord::get_db] findMaster $bigger]
    }
  }
}

set balance_report [open $::env(RUN_DIR)/4_1_clock_balance.txt w]
set balance_moved 0
for {set depth 0} {$depth <= $balance_max_depth} {incr depth} {
  estimate_parasitics -placement
  lassign [balance_measure] targets means
  puts $balance_report "depth $depth: ungated registers at $targets ps"
  foreach entry $balance_gates {
    lassign $entry gate gate_depth
    if {$gate_depth != $depth || ![dict exists $means [$gate getName]]} {
      continue
    }
    lassign [balance_slow_latency [sta::find_pin [$gate getName]/CLK]] clock here
    set excess [expr {[dict get $means [$gate getName]] - [dict get $targets $clock]}]
    if {$excess < 90} {
      continue
    }

    # Earlier nets of the same tree, up to the gate above or the root buffer, with their arrival
    set clock_pin [$gate findITerm CLK]
    set best ""
    set best_error $excess
    set net [$clock_pin getNet]
    while {1} {
      set driver [balance_driver $net]
      if {$driver eq "" || [balance_is_gate [$driver getInst]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set earlier [lindex [balance_slow_latency [sta::find_pin [[$driver getInst] getName]/A]] 1]
      set gain [expr {$here - $earlier - $balance_buffer_delay}]
      set error [expr {abs($excess - $gain)}]
      if {$error < $best_error && $gain < $excess + 15} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      puts $balance_report "  [$gate getName]: registers [format %.1f $excess] ps late, clock from [$best getName] instead of [[$clock_pin getNet] getName]"
      # A buffer beside the earlier net's driver takes the long wire, so that net's load barely changes.
      set driver_inst [[balance_driver $best] getInst]
      lassign [$driver_inst getLocation] x y
      set buffer [odb::dbInst_create $balance_block $balance_buffer_master "clock_balance_$balance_moved"]
      set buffer_net [odb::dbNet_create $balance_block "clock_balance_net_$balance_moved"]
      $buffer_net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $buffer_net
      $clock_pin disconnect
      $clock_pin connect $buffer_net
      incr balance_moved
    }
  }
  balance_upsize $balance_report
}
estimate_parasitics -placement
lassign [balance_measure] targets means
puts $balance_report "after: ungated registers at $targets ps, $balance_moved gates moved"
close $balance_report
