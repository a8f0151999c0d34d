# Core clock latency by level of the clock structure, and each SRAM clock's lead, for one corner in func
set asap7 $::env(FLOW_HOME)/platforms/asap7

proc give_up {reason} {
  puts "FAIL cannot measure: $reason"
  exit 1
}

foreach name {ODB SPEF CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  give_up "corner '$corner' is none of slow, typical, fast"
}
set process [dict get {slow SS typical TT fast FF} $corner]
foreach file [list $::env(ODB) $::env(SPEF) flow/constraints/func.sdc] {
  if {![file readable $file]} {
    give_up "$file does not exist"
  }
}

# Design, one corner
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
set ::clock_tree_built 1
set ::scan_controls_free 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "no arrival at $pin_name"
  }
  return $value
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers and macros below a gate, found by walking the clock nets through buffers and gates
proc sinks_below {gate} {
  set registers {}
  set macros {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if {[$master isBlock]} {
        lappend macros $name
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $name
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $registers $macros]
}

set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
line "corner $corner ($process), func, parasitics from $::env(SPEF)"

# First level: the unit gates and the always-on gate
set block [ord::get_db_block]
set first_level [lsort [lmap inst [$block getInsts] {
  expr {[string match u_clock_units.u_gate_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $first_level] == 0} {
  give_up "no first-level gate u_clock_units.u_gate_*"
}
set sram_owner {}
foreach name $first_level {
  set gate [$block findInst $name]
  lassign [sinks_below $gate] registers macros
  if {[llength $registers] == 0} {
    give_up "no register below $name"
  }
  set values [lmap register $registers {arrival $register/CLK}]
  line [format "%-40s gate %6.1f ps, %5d registers %6.1f / %6.1f / %6.1f ps (min / mean / max), %d SRAMs" \
    $name [arrival $name/CLK] [llength $registers] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $macros]]
  foreach macro $macros {
    dict set sram_owner $macro $name
  }
}

# SRAM clocks against the registers that launch into each macro's inputs
foreach macro [lsort [dict keys $sram_owner]] {
  set launch {}
  set inputs [get_pins $macro/* -filter "direction == input && name != clk"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_name $pin] eq "CLK"} {
      lappend launch [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $launch] == 0} {
    give_up "no launching register found for $macro"
  }
  set clock [arrival $macro/clk]
  line [format "%-48s clock %6.1f ps, slew %5.1f ps, launching registers %6.1f ps (mean of %d), lead %6.1f ps" \
    $macro $clock [get_property [get_pins $macro/clk] slew_max] [mean $launch] [llength $launch] [expr {[mean $launch] - $clock}]]
}
close $report
