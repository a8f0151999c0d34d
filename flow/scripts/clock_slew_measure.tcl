# Figures for the clock-pin slew fix (runs/clock_pin_slew.rst): on one database, parasitics file and
# corner, the slew at the SRAM clock pins and at the clock gates, the latency of the gates' and
# SRAMs' clock pins and of the registers below the gate that the fix touched, and the slacks at the
# SRAM pins. ODB, SPEF (empty for a global-route estimate read from GRT_SPEF), CORNER, MODE, OUT.
set asap7 $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(ODB)
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $asap7/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
# Optional twins before the parasitics are read: SWAP holds instance master pairs
if {[info exists ::env(SWAP)]} {
  # Read as words, not as a Tcl list, so that the database's backslashes in names stay
  foreach {inst_name master} [regexp -all -inline {\S+} $::env(SWAP)] {
    set inst [[ord::get_db_block] findInst $inst_name]
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $master]
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      error "measure: $master has another outline than [$old getName]"
    }
    $inst swapMaster $new
  }
}
foreach spef $::env(SPEF) {
  read_spef $spef
}
set out [open $::env(OUT) w]
proc say {text} {
  puts $::out $text
  flush $::out
  puts "measure: $text"
}
say "measure: $::env(ODB) parasitics $::env(SPEF) corner $corner mode $mode"
proc mid {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  return [expr {($early + $late) / 2.0}]
}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach name [lsort $macros] {
  set pin [get_pins $name/clk]
  set net [get_nets -of_objects $pin]
  set gate [get_pins -of_objects $net -filter "direction == output"]
  set gate_in [get_pins [get_full_name [$gate instance]]/CLK]
  # Input and output slacks of the macro: hold and setup at its data pins, and from its clock
  set hold_in 1e9
  set setup_in 1e9
  foreach data [get_pins $name/* -filter "direction == input"] {
    if {[get_full_name $data] eq [get_full_name $pin]} { continue }
    set h [get_property $data slack_min]
    set s [get_property $data slack_max]
    if {[string is double -strict $h] && $h < $hold_in} { set hold_in $h }
    if {[string is double -strict $s] && $s < $setup_in} { set setup_in $s }
  }
  set hold_out 1e9
  set setup_out 1e9
  foreach path [find_timing_paths -from $pin -path_delay min -group_path_count 1] {
    set hold_out [get_property $path slack]
  }
  foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
    set setup_out [get_property $path slack]
  }
  say [format "sram %s clk slew %.1f ps, latency %.1f ps, gate %s (%s) out slew %.1f clk slew %.1f; slack inputs hold %.1f setup %.1f, outputs hold %.1f setup %.1f" \
    $name [get_property $pin slew_max] [mid $pin rise] [get_full_name [$gate instance]] [get_property [$gate instance] ref_name] [get_property $gate slew_max] [get_property $gate_in slew_max] \
    $hold_in $setup_in $hold_out $setup_out]
}

# Worst clock-gate clock pin and the gate of the fix with the registers below it
set worst 0
set worst_pin ""
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set slew [get_property $pin slew_max]
    if {$slew > 50.0} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      say [format "gate over 50 ps: %s %.1f ps, net %s with %d loads, driver %s (%s) output slew %.1f" [get_full_name $pin] $slew \
        [get_full_name $net] [llength [get_pins -of_objects $net -filter "direction == input"]] [get_full_name $driver] \
        [get_property [$driver instance] ref_name] [get_property $driver slew_max]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
say [format "worst clock gate clock pin: %.1f ps at %s" $worst $worst_pin]
set reg_clk {}
foreach pin [all_registers -clock_pins] {
  dict set reg_clk [get_full_name $pin] 1
}
foreach gate_name [regexp -all -inline {\S+} [expr {[info exists ::env(GATES)] ? $::env(GATES) : "_269640_"}]] {
  set cp [get_pins $gate_name/CLK]
  set driver [get_pins -of_objects [get_nets -of_objects $cp] -filter "direction == output"]
  set dinst [get_full_name [$driver instance]]
  say [format "gate %s clk slew %.1f ps latency %.1f ps; driver %s (%s) input slew %.1f output slew %.1f latency in %.1f" \
    $gate_name [get_property $cp slew_max] [mid $cp rise] $dinst [get_property [$driver instance] ref_name] \
    [get_property [get_pins $dinst/A] slew_max] [get_property $driver slew_max] [mid [get_pins $dinst/A] rise]]
  # Registers below the gate, through clock buffers and further gates
  set frontier [list [get_pins $gate_name/GCLK]]
  set regs {}
  while {[llength $frontier]} {
    set next {}
    foreach out_pin $frontier {
      foreach load [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"] {
        set lname [get_full_name $load]
        if {[dict exists $reg_clk $lname]} {
          lappend regs $load
        } else {
          foreach o [get_pins -of_objects [$load instance] -filter "direction == output"] {
            lappend next $o
          }
        }
      }
    }
    set frontier $next
  }
  set values {}
  foreach r $regs {
    lappend values [mid $r rise]
  }
  if {[llength $values]} {
    say [format "gate %s registers: %d, latency min %.2f mean %.2f max %.2f ps" $gate_name [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
# The other loads of the net that drives the gate's buffer, whose latency a move of the buffer shifts
if {[info exists ::env(SIBLINGS)]} {
  foreach pin_name $::env(SIBLINGS) {
    set p [get_pins $pin_name]
    say [format "sibling %s slew %.1f latency %.2f ps" $pin_name [get_property $p slew_max] [mid $p rise]]
  }
}
say [format "worst setup %.1f ps, worst hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $out
