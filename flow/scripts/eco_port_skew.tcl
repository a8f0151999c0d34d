# Late port registers, sourced by eco.tcl after the clock-slew swaps. Sign-off wants every register
# on a port path within 47.05 ps (5% of the period) of the mean clock arrival at every corner, and
# the tree stage can only delay early ones. The clock cells between a late port register and its
# unit gate take their SLVT twin, nearest the register first and one for each register a round, under
# the guards of the hold swaps by the capture clock, and only where no port register below the cell
# would come too early. The bound keeps 6 ps for the fill and the final extraction.
# A swap moves a clock by 2 to 5 ps at FF (run 30), so a port register below must be at least 8 ps
# inside the early bound.
set ::eco_port_bound 41.0
set ::eco_port_early_guard 8.0

# Names of the registers on port paths of the functional mode, where both scan controls are 0
proc eco_port_registers {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set names [dict create]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[dict exists $data_pins [get_full_name $pin]]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set names [get_full_name $inst] 1
    }
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return $names
}

# For each corner, the mean core-clock latency over the cell registers and each port register's
# latency, in ps: {corner {mean value registers {name latency}}}
proc eco_port_latencies {ports} {
  set found [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    dict for {corner seconds} $corners {
      dict lappend found $corner,all [expr {$seconds * 1e12}]
      if {[dict exists $ports $name]} {
        dict set found $corner,ports $name [expr {$seconds * 1e12}]
      }
    }
  }
  set result [dict create]
  foreach corner {slow fast} {
    set values [dict get $found $corner,all]
    dict set result $corner mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set result $corner registers [dict get $found $corner,ports]
  }
  return $result
}

# Port registers below a clock cell, by name
proc eco_ports_below {cell ports} {
  set names {}
  set front [list $cell]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [[$out getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set sink [$load getInst]
          set master [[$sink getMaster] getName]
          if {[string match BUF* $master] || [string match ICG* $master]} {
            lappend next $sink
          } elseif {[eco_is_register $master]} {
            set name [eco_db_to_sta_name [$sink getName]]
            if {[dict exists $ports $name]} {
              lappend names $name
            }
          }
        }
      }
    }
    set front $next
  }
  return $names
}

proc eco_port_text {latencies} {
  set parts {}
  foreach corner {slow fast} {
    set mean [dict get $latencies $corner mean]
    set values [dict values [dict get $latencies $corner registers]]
    lappend parts [format "%s mean %.1f ps, port registers %.1f to %.1f ps" $corner $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $parts "; "]
}

set ports [eco_port_registers]
set port_swaps 0
for {set round 1} {$round <= 8} {incr round} {
  set latencies [eco_port_latencies $ports]
  if {$round == 1} {
    note "port registers: [dict size $ports], [eco_port_text $latencies]"
  }

  # Late registers and how far each is over the bound at its worst corner
  set late [dict create]
  foreach corner {slow fast} {
    set mean [dict get $latencies $corner mean]
    dict for {name latency} [dict get $latencies $corner registers] {
      set over [expr {$latency - $mean - $::eco_port_bound}]
      if {$over > 0 && (![dict exists $late $name] || [dict get $late $name] < $over)} {
        dict set late $name $over
      }
    }
  }
  if {[dict size $late] == 0} {
    break
  }

  set cells [dict create]
  set stuck 0
  dict for {name over} $late {
    set found 0
    foreach cell [eco_clock_cells_above [eco_inst_of $name/CLK]] {
      if {[dict exists $cells [$cell getName]]} {
        set found 1
        break
      }
      if {[eco_twin [$cell getMaster] SL] eq ""} {
        continue
      }
      lassign [eco_below_margins $cell] setup hold registers
      if {$setup < $::eco_clock_hold_setup_guard || $hold < $::eco_clock_hold_hold_guard} {
        continue
      }
      set early 0
      foreach below [eco_ports_below $cell $ports] {
        foreach corner {slow fast} {
          set room [expr {[dict get $latencies $corner registers $below] - [dict get $latencies $corner mean] + $::eco_port_bound}]
          if {$room < $::eco_port_early_guard} {
            set early 1
          }
        }
      }
      if {$early} {
        continue
      }
      dict set cells [$cell getName] $cell
      set found 1
      break
    }
    if {!$found} {
      incr stuck
    }
  }
  dict for {cell_name cell} $cells {
    $cell swapMaster [eco_twin [$cell getMaster] SL]
  }
  incr port_swaps [dict size $cells]
  eco_reload_parasitics
  note "port round $round: [dict size $late] port registers over [format %.1f $::eco_port_bound] ps from the mean, $stuck with no cell left to swap, [dict size $cells] clock cells took their SLVT twin, [misses_text]"
  if {[dict size $cells] == 0} {
    break
  }
}
note "port registers after the swaps: [eco_port_text [eco_port_latencies $ports]]"
