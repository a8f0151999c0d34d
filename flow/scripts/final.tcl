# Fill, the final database, netlist and DEF, and parasitics for the hand-off
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/$::env(FINAL_DB)
source flow/scripts/corners.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl

# Decaps first, then fillers in the gaps they leave. Each gap takes fill of its neighbours' flavour,
# so both LVT and SLVT fill are offered.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $run/6_final.odb
write_def $run/6_final.def
write_verilog $run/6_final.v
write_verilog -include_pwr_gnd $run/6_final_pg.v

set ::scan_controls_free 0
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/scripts/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $run/6_final.spef
# The extraction annotates one corner only, so the summary reads the SPEF back into both.
foreach corner {slow fast} {
  read_spef -corner $corner $run/6_final.spef
}

with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $summary
set out [open $run/6_final_summary.txt w]
puts $out $summary
close $out
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $run/6_final.png
