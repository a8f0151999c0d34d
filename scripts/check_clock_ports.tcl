# Clock latency and skew at the port registers and clock-pin slew, for one mode and one corner
set asap7 $::env(FLOW_HOME)/platforms/asap7
set failures 0
set figures {}

proc judge {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# A figure goes to the screen and to the report file
proc figure {line} {
  global figures
  puts $line
  lappend figures $line
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc give_up {reason} {
  puts "FAIL cannot measure: $reason"
  exit 1
}

# Inputs
foreach name {ODB MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc flow/constraints/$mode.sdc
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  give_up "corner '$corner' is none of slow, typical, fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]
foreach file [list $::env(ODB) $sdc {*}$spef] {
  if {![file readable $file]} {
    give_up "$file does not exist"
  }
}

read_db $::env(ODB)
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*]
    if {[llength $files] != 1} {
      give_up "[llength $files] Liberty files for $group $vt $process"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $asap7/lib/NLDM/$macro.lib
}

# Constraints on the built tree
# OpenSTA passes no edge through a gate whose enable or test enable is a constant 1. The mode's case
# analysis would make one of them 1 at every gate in shift and at the always-on gate in func, so the
# mode's SDC is read with both scan controls free, as in the flow's own stages.
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics, read after the SDC so that its output loads are counted
if {$spef ne ""} {
  read_spef $spef
} else {
  source $asap7/setRC.tcl
  source flow/scripts/layer_rc.tcl
  estimate_parasitics -placement
}
puts "check_clock_ports: $mode at $corner ($process), parasitics from [expr {$spef ne "" ? $spef : "placement estimate"}]"

# Active clock edge of each sequential cell
proc active_edge {lib_cell} {
  global active_edges
  set name [get_name $lib_cell]
  if {![info exists active_edges($name)]} {
    set active_edges($name) ""
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set active_edges($name) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $active_edges($name)
}

# Macros and clock gates by instance name
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_names {}
set gate_names {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master in $macro_masters} {
    dict set macro_names [get_full_name $inst] 1
  } elseif {[string match ICG* $master]} {
    dict set gate_names [get_full_name $inst] [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  }
}
if {[dict size $macro_names] != 8} {
  give_up "[dict size $macro_names] SRAM macros found, not 8"
}

# Latency of every register clock pin, midway between its early and late arrival
set latency {}
set owner {}
set unclocked {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  dict set clock_pins $inst_name $pin
  set edge [active_edge [$inst liberty_cell]]
  set clocks [get_property $pin clocks]
  if {$edge eq "" || [llength $clocks] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set clock [lindex $clocks 0]
  set edge_time [sta::time_sta_ui [$clock time $edge]]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![finite $early] || ![finite $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency $inst_name [expr {($early + $late) / 2.0 - $edge_time}]
  dict set owner $inst_name [get_name $clock]
}
judge "$mode $corner clock at every register" [expr {[llength $unclocked] == 0}] "[dict size $latency] registers reached by one clock, [llength $unclocked] by none or by several [lrange $unclocked 0 2]"

# Port registers: fed from an input port, or feeding an output port, through logic only
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
# The scan controls and the reset pins are no data ports: with both scan controls free, scan_en
# reaches the scan enable of every scan flop, and the reset pins reach every register through the
# scan_mode bypass, so that run 29's reading counted all 21,644 registers as port registers.
set control_ports {scan_en scan_mode rst_n presetn}
set data_inputs {}
set controls_found 0
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $control_ports} {
    incr controls_found
  } else {
    lappend data_inputs $port
  }
}
if {$controls_found != [llength $control_ports]} {
  give_up "$controls_found of the control ports $control_ports found among the inputs"
}
set from_inputs {}
set gates_from_inputs {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set inst_name [get_full_name [$pin instance]]
  if {[dict exists $data_pins [get_full_name $pin]]} {
    dict set from_inputs $inst_name 1
  } elseif {[dict exists $gate_names $inst_name]} {
    dict set gates_from_inputs $inst_name 1
  }
}
set to_outputs {}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set inst_name [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $inst_name]} {
    dict set to_outputs $inst_name 1
  }
}
set ports [lsort -unique [concat [dict keys $from_inputs] [dict keys $to_outputs]]]

# Per clock: insertion delay over its registers, and the port registers against the mean of them all
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set period [get_property $clock period]
  # A port register passes within 5% of the period or within 30 ps of the mean, so the larger bound applies.
  set limit [expr {max(0.05 * $period, 30.0)}]
  set values {}
  dict for {inst_name value} $latency {
    if {[dict get $owner $inst_name] eq $name && ![dict exists $macro_names $inst_name]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    judge "$name registers" 0 "no register takes $name"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  figure [format "%s %s %s insertion delay: min %.1f, mean %.1f, max %.1f ps over %d registers" $name $mode $corner \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]

  set port_values {}
  set worst 0.0
  set worst_name ""
  set inputs 0
  set outputs 0
  set beyond 0
  foreach inst_name $ports {
    if {![dict exists $owner $inst_name] || [dict get $owner $inst_name] ne $name} {
      continue
    }
    set value [dict get $latency $inst_name]
    lappend port_values $value
    incr inputs [dict exists $from_inputs $inst_name]
    incr outputs [dict exists $to_outputs $inst_name]
    incr beyond [expr {abs($value - $mean) > $limit}]
    if {abs($value - $mean) >= $worst} {
      set worst [expr {abs($value - $mean)}]
      set worst_name $inst_name
      set worst_value $value
    }
  }
  if {![llength $port_values]} {
    judge "$name port registers" 0 "no port register takes $name"
    continue
  }
  set port_min [tcl::mathfunc::min {*}$port_values]
  set port_max [tcl::mathfunc::max {*}$port_values]
  figure [format "%s %s %s port registers: %d (%d from inputs, %d to outputs), latency %.1f to %.1f ps, skew %.1f ps" $name $mode $corner \
    [llength $port_values] $inputs $outputs $port_min $port_max [expr {$port_max - $port_min}]]
  figure [format "%s %s %s port register farthest from the mean: %.1f ps (%s at %.1f ps, limit %.1f ps)" $name $mode $corner \
    $worst $worst_name $worst_value $limit]
  judge "$name $mode $corner port registers near the mean" [expr {$worst <= $limit}] \
    [format "%s is %.1f ps from the mean of %.1f ps, limit %.1f ps, %d of %d beyond it" $worst_name $worst $mean $limit $beyond [llength $port_values]]

  # A gate's clock pin sits a stage above its flops, so the gates on port paths are listed but not judged.
  set gate_values {}
  dict for {inst_name unused} $gates_from_inputs {
    set pin [dict get $gate_names $inst_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $name] >= 0 && [finite $early] && [finite $late]} {
      lappend gate_values [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $gate_values]} {
    figure [format "%s %s %s clock gates fed from inputs: %d, latency %.1f to %.1f ps" $name $mode $corner \
      [llength $gate_values] [tcl::mathfunc::min {*}$gate_values] [tcl::mathfunc::max {*}$gate_values]]
  }
}

# Clock-pin slew at registers, clock gates and SRAM macros
set slew_pins(registers) {}
set slew_pins(gates) {}
set slew_pins(macros) {}
dict for {inst_name pin} $clock_pins {
  lappend slew_pins([expr {[dict exists $macro_names $inst_name] ? "macros" : "registers"}]) $pin
}
dict for {inst_name pin} $gate_names {
  lappend slew_pins(gates) $pin
}
foreach {group label} {registers registers gates "clock gates" macros "SRAM macros"} {
  set worst -1.0
  set worst_pin ""
  set slews {}
  foreach pin $slew_pins($group) {
    set slew [get_property $pin slew_max]
    if {![finite $slew]} {
      give_up "no slew at [get_full_name $pin]"
    }
    lappend slews $slew
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst < 0} {
    judge "clock-pin slew $label" 0 "no clock pins found"
    continue
  }
  figure [format "%s %s clock-pin slew at %s: %.1f ps at %s over %d pins" $mode $corner $label $worst $worst_pin [llength $slew_pins($group)]]
  set over [llength [lmap slew $slews {if {$slew > 60.0} { set slew } else continue}]]
  figure [format "%s %s clock-pin slew at %s above 60 ps: %d of %d pins, all pins %.1f to %.1f ps" $mode $corner $label \
    $over [llength $slews] [tcl::mathfunc::min {*}$slews] $worst]
  # The slew limit binds at the typical corner only.
  if {$corner eq "typical"} {
    judge "$mode $corner clock-pin slew at $label" [expr {$worst <= 60.0}] [format "%.1f ps at %s, limit 60 ps" $worst $worst_pin]
  }
}

set out [open $::env(REPORT) w]
puts $out [join $figures \n]
close $out

if {$failures} {
  puts "check_clock_ports: $mode $corner, $failures items missed"
  exit 1
}
puts "check_clock_ports: $mode $corner, every item met"
