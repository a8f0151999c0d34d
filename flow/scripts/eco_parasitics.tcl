# Parasitics of the routed database for the ECO's timing view
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/5_2_route.odb

source flow/scripts/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
write_spef $run/5_2_route.spef
