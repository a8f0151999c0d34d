# Cut resistances for extraction. The technology LEF gives the cut layers none, so OpenRCX counted
# every via as 0 ohm, and the ECO's view of run 29 read setup 4.8 ps better than sign-off's. The
# values are the platform's own, from its setRC.tcl (in kilohm there, in ohm on the layer).
set cut_rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set cut_rc_in [open $cut_rc_file]
set cut_rc_count 0
foreach line [split [read $cut_rc_in] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kohm]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "cut_rc: $cut_rc_file names $cut, which the technology does not have"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cut_rc_count
  }
}
close $cut_rc_in
if {$cut_rc_count < 8} {
  error "cut_rc: only $cut_rc_count cut resistances read from $cut_rc_file, V1 to V8 expected"
}
