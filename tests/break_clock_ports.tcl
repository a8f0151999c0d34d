# Copy of the clock-tree database with four delay cells in front of the clock pin of the tone_valid register, for check_clock_ports to reject
set asap7 $::env(FLOW_HOME)/platforms/asap7
read_db $::env(ODB)
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $asap7/lib/NLDM/$macro.lib
}

# The register that tone_valid reaches first
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set target ""
foreach pin [get_fanout -from [get_ports tone_valid] -endpoints_only -flat] {
  if {[dict exists $data_pins [get_full_name $pin]] && [string match u_tone_input.port_valid* [get_full_name [$pin instance]]]} {
    set target [$pin instance]
  }
}
if {$target eq ""} {
  error "no port_valid register behind tone_valid"
}
set clock_pin [get_pins -of_objects $target -filter "lib_pin_name == CLK"]

# Four hold buffers, since one alone may not stand out from a poor tree
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -load_pins $clock_pin -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name clock_delay_$index -net_name clock_delay_$index
}

set out [open $::env(BROKEN_NAME) w]
puts $out [get_full_name $target]
close $out
write_db $::env(BROKEN_ODB)
puts "delayed the clock of [get_full_name $target] by four HB4xp67 cells"
