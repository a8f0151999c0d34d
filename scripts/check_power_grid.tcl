# Supply connectivity of a placed or final database; one line per item, non-zero exit on any miss
read_db $::env(ODB)
set block [ord::get_db_block]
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

# Every supply pin on a net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge "supply pins connected" [expr {[llength $open_pins] == 0}] "[llength $open_pins] open[expr {[llength $open_pins] ? ", first [lindex $open_pins 0]" : ""}]"

# Grid from the M9 pins down to every cell
foreach net {VDD VSS} {
  set report $::env(RUN_DIR)/check_power_grid_$net.rpt
  file delete $report
  if {[catch {check_power_grid -net $net -error_file $report} message]} {
    judge "grid $net" 0 $message
  } else {
    judge "grid $net" 1 "every node and instance reached from the pins"
  }
}

if {$failures} {
  puts "check_power_grid: $failures items missed"
  exit 1
}
puts "check_power_grid: every item met"
