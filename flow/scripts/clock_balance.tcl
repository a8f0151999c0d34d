# Clock branches balanced below the unit gates, never on the top tree. The tree builder gives each
# gated net a tree of its own, so registers behind a register-enable gate come later than those on
# the unit's own branch, and small branches come earlier than large ones. Register-enable gates take
# their clock from an earlier net of their unit's branch, each unit branch is then delayed at its
# gate's output to the latest branch, and the SRAM clocks come from the unit gates, early, for the
# macros' hold.
# Sourced in the clock tree stage, after clock_tree_synthesis and with the SDC read on the tree.

# Clock and latency in ps at a pin, at the slow corner or the one named
proc balance_latency {pin {corner slow}} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    return [list $clock [expr {[dict get $corners $corner] * 1e12}]]
  }
  return ""
}

proc balance_slow_latency {pin} {
  return [balance_latency $pin slow]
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

# Gates above a pin, nearest first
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

# Register latencies at one corner, by the nearest gate above and by the unit gate above
proc balance_measure {{corner slow}} {
  sta::worst_slack_cmd max
  set direct [dict create]
  set below [dict create]
  set top 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set found [balance_latency $pin $corner]
    if {$found eq "" || [lindex $found 0] ne "clk"} {
      continue
    }
    set latency [lindex $found 1]
    set gates [balance_gates_above $iterm]
    if {[llength $gates] == 0} {
      incr top
      continue
    }
    dict lappend direct [[lindex $gates 0] getName] $latency
    foreach gate $gates {
      dict lappend below [$gate getName] $latency
    }
  }
  return [list [balance_means $direct] [balance_means $below] $top]
}

proc balance_means {lists} {
  set means [dict create]
  dict for {name values} $lists {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# The next gate above a gate, or "" for a unit gate
proc balance_parent {gate} {
  return [lindex [balance_gates_above [$gate findITerm CLK]] 0]
}

# A buffer between a driver's output and all of its loads, at the driver
proc balance_insert {driver_iterm cell name} {
  global balance_block
  set net [$driver_iterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[$driver_iterm getInst] getLocation] x y
  set buffer [odb::dbInst_create $balance_block [[ord::get_db] findMaster $cell] $name]
  set buffer_net [odb::dbNet_create $balance_block "${name}_net"]
  $buffer_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  return $buffer
}

set balance_block [ord::get_db_block]
set balance_report [open $::env(RUN_DIR)/4_1_clock_balance.txt w]

# Gates by level
set balance_units {}
set balance_inner {}
foreach inst [$balance_block getInsts] {
  if {![balance_is_gate $inst]} {
    continue
  }
  set depth [llength [balance_gates_above [$inst findITerm CLK]]]
  if {$depth == 0} {
    lappend balance_units $inst
  } else {
    lappend balance_inner [list $inst $depth]
  }
}
set balance_inner [lsort -integer -index 1 $balance_inner]
set balance_max_depth [expr {[llength $balance_inner] > 0 ? [lindex $balance_inner end 1] : 0}]
puts $balance_report "[llength $balance_units] gates on the top tree, [llength $balance_inner] below them, $balance_max_depth levels below"
foreach gate $balance_units {
  puts $balance_report "  top tree: [$gate getName]"
}

# Tree buffers that feed balance buffers step up this ladder while their loads see more slew than
# the target at the slow corner. In run 16 one BUFx8 took 66 balance buffers (161 fF, 269.5 ps of
# slew, 152 ps of delay), and the ungated registers went from 307 to 451 ps of latency during the
# balancing, which the gates high in the tree then missed on their enables.
# A gate's own output net can take the balance buffers too, so gates step up a ladder of their own:
# in the first tree of the unit structure one ICGx1 drove 29 of them at 442.6 ps of slew.
set balance_buffer_ladder {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set balance_gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set balance_slew_target 70.0
proc balance_upsize {report} {
  global balance_block balance_buffer_ladder balance_gate_ladder balance_slew_target
  for {set step 0} {$step < [llength $balance_gate_ladder]} {incr step} {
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
      set ladder [expr {[balance_is_gate $inst] ? $balance_gate_ladder : $balance_buffer_ladder}]
      set at [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$at < 0 || $at == [llength $ladder] - 1} {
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
        lappend swaps [list $inst [lindex $ladder [expr {$at + 1}]] $name $worst]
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

# Gates first drive their own nets within the target slew, since every latency below is measured
# on them. An ICGx1 unit gate drove 20 fF of wire to its branch's root buffer at 257.9 ps of slew and
# 127 ps of delay, and the other branches were then delayed by some 300 ps to match it.
for {set step 0} {$step < [llength $balance_gate_ladder]} {incr step} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set swaps {}
  foreach inst [$balance_block getInsts] {
    set master [[$inst getMaster] getName]
    set at [lsearch -exact $balance_gate_ladder $master]
    if {$at < 0 || $at == [llength $balance_gate_ladder] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set worst [expr {max($worst, [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
      }
    }
    if {$worst > $balance_slew_target} {
      lappend swaps [list $inst [lindex $balance_gate_ladder [expr {$at + 1}]] $worst]
    }
  }
  if {[llength $swaps] == 0} {
    break
  }
  foreach swap $swaps {
    lassign $swap inst bigger worst
    puts $balance_report "  [$inst getName] at [format %.1f $worst] ps: [[$inst getMaster] getName] to $bigger"
    $inst swapMaster [[ord::get_db] findMaster $bigger]
  }
}

# Register-enable gates, parents first, take their clock from an earlier net of the branch above
# them when their registers come more than 25 ps after the registers on that branch. The walk up
# stops at the parent gate, so no gate leaves its unit.
set balance_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set balance_buffer_delay 30
set balance_moved 0
for {set depth 1} {$depth <= $balance_max_depth} {incr depth} {
  estimate_parasitics -placement
  lassign [balance_measure] direct below top
  foreach entry $balance_inner {
    lassign $entry gate gate_depth
    if {$gate_depth != $depth || ![dict exists $below [$gate getName]]} {
      continue
    }
    set parent [balance_parent $gate]
    if {[dict exists $direct [$parent getName]]} {
      set target [dict get $direct [$parent getName]]
    } else {
      continue
    }
    set excess [expr {[dict get $below [$gate getName]] - $target}]
    if {$excess < 25} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set here [lindex [balance_slow_latency [sta::find_pin [$gate getName]/CLK]] 1]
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
      set earlier [lindex [balance_slow_latency [sta::find_pin [[$driver getInst] getName]/A]] 1]
      set gain [expr {$here - $earlier - $balance_buffer_delay}]
      set error [expr {abs($excess - $gain)}]
      if {$error < $best_error && $gain < $excess + 15} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      continue
    }
    puts $balance_report "  [$gate getName]: registers [format %.1f $excess] ps after those of [$parent getName], clock from [$best getName]"
    # The buffer goes halfway between the earlier net's driver and the gate, so that each of the two
    # nets takes half the wire. Beside the driver, the buffer drove the whole wire to the gate alone:
    # one-load nets of 73 to 91 um of minimum-width M4 and M5, at up to 88.8 ps of clock-pin slew at TT
    # on the routed layout (run 40).
    set driver_inst [[balance_driver $best] getInst]
    lassign [$driver_inst getLocation] dx dy
    lassign [$gate getLocation] gx gy
    set x [expr {($dx + $gx) / 2}]
    set y [expr {($dy + $gy) / 2}]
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
  balance_upsize $balance_report
}
puts $balance_report "inside the branches: $balance_moved gates moved"

# Unit branches to the latest one, by delay buffers at the unit gate's output
set balance_delay_cell BUFx4f_ASAP7_75t_L
set balance_stage_delay 22.0
set balance_delays 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  lassign [balance_measure] direct below top
  set means {}
  foreach gate $balance_units {
    if {[dict exists $below [$gate getName]]} {
      lappend means [dict get $below [$gate getName]]
    }
  }
  set target [tcl::mathfunc::max {*}$means]
  puts $balance_report "round $round: unit branches from [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f $target] ps, $top registers on the top tree"
  set added 0
  foreach gate $balance_units {
    if {![dict exists $below [$gate getName]]} {
      continue
    }
    set short [expr {$target - [dict get $below [$gate getName]]}]
    set stages [expr {int(($short + 6.0) / $balance_stage_delay)}]
    if {$stages < 1} {
      continue
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      balance_insert [$gate findITerm GCLK] $balance_delay_cell "clock_branch_delay_$balance_delays"
      incr balance_delays
    }
    incr added $stages
    puts $balance_report "  [$gate getName]: [format %.1f $short] ps short, $stages buffers at its output"
  }
  if {$added == 0} {
    break
  }
  detailed_placement -max_displacement {2000 400}
}

# SRAM clocks: each SRAM gate takes its clock from the net of its unit's branch that puts the
# macro clock some 60 ps ahead of the unit's registers at FF. The macros hold their inputs 50 ps,
# 55 with the derate, against paths of some 30 ps at FF, so the early clock meets hold without
# padding on the 1,742 address, data and enable pins. Setup on those pins and on the gate's enable
# keeps some 780 ps at SS, and the read path gains what the clock is early. Taken straight from the
# unit gate, the clock was 400 ps early and the gate enables missed setup by 347 ps.
set balance_sram_lead 60.0
set balance_srams {}
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend balance_srams $inst
  }
}
foreach sram $balance_srams {
  set gate [[balance_driver [[$sram findITerm clk] getNet]] getInst]
  if {[llength [balance_gates_above [$gate findITerm CLK]]] == 0} {
    error "[$sram getName]: its clock gate [$gate getName] sits on the top tree"
  }
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  lassign [balance_measure fast] direct below top
  set moved 0
  foreach sram $balance_srams {
    set gate [[balance_driver [[$sram findITerm clk] getNet]] getInst]
    set unit [lindex [balance_gates_above [$gate findITerm CLK]] end]
    set registers [dict get $below [$unit getName]]
    set macro_clock [lindex [balance_latency [sta::find_pin [$sram getName]/clk] fast] 1]
    set gate_clock [lindex [balance_latency [sta::find_pin [$gate getName]/CLK] fast] 1]
    set lead [expr {$registers - $macro_clock}]
    puts $balance_report "round $round: [$sram getName] clock [format %.1f $lead] ps ahead of the registers of [$unit getName] at the fast corner"
    if {$lead >= $balance_sram_lead - 15} {
      continue
    }

    # Nets up the branch to the unit gate, with the macro clock each would give
    set best ""
    set best_error [expr {$balance_sram_lead - $lead}]
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      set driver [balance_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set pin [expr {[balance_is_gate $inst] ? "GCLK" : "Y"}]
      set here [lindex [balance_latency [sta::find_pin [$inst getName]/$pin] fast] 1]
      set error [expr {abs($balance_sram_lead - ($registers - ($macro_clock - $gate_clock + $here)))}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
      if {[balance_is_gate $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$best ne ""} {
      set clock [$gate findITerm CLK]
      $clock disconnect
      $clock connect $best
      incr moved
      puts $balance_report "  [$gate getName]: clock from [$best getName]"
    }
  }
  if {$moved == 0} {
    break
  }
}

estimate_parasitics -placement
lassign [balance_measure] direct below top
set means [lmap gate $balance_units {expr {[dict exists $below [$gate getName]] ? [dict get $below [$gate getName]] : 0}}]
puts $balance_report "after: unit branches from [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps at the slow corner, $balance_moved gates moved, $balance_delays branch delay buffers"
close $balance_report
