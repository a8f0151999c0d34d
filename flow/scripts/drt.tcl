# Detailed route from the global route's guides
set run $::env(RUN_DIR)
read_db $run/5_1_grt.odb

detailed_route -output_drc $run/5_2_route_drc.rpt -output_maze $run/5_2_maze.log \
  -or_seed 1 -drc_report_iter_step 10 -verbose 1
check_antennas

if {![design_is_routed]} {
  error "unrouted nets remain after detailed route"
}
write_db $run/5_2_route.odb
