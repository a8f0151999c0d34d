# Floorplan: the frozen outline, 2:1, long axis west to east
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)

read_lef $asap7/lef/asap7_tech_1x_201209.lef
read_lef $asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_lef $asap7/lef/$macro.lef
}
read_verilog $run/1_synth.v
link_design evm_analyzer

# ABC's buffers go, as placement buffers for slew, load and fanout on the placed wires
source flow/scripts/views.tcl
remove_buffers

# Area after the scan swap
# Every DFFHQN flop is counted as its SDFH twin of the same drive, which the scan stage puts in its place.
set db [ord::get_db]
set cell_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)} $name {SDFH\1} twin_name]} {
    set master [$db findMaster $twin_name]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "Cell area after the scan swap %.1f um2 with %d flops" $cell_area $flop_count]

# Core outline
# The outline is frozen at the size that 53% gave before the register enables (run 13). The height is a
# whole number of 2.16 um steps, which keeps the rows (0.27 um) and the M4 tracks (0.048 um) in phase.
set step 2.16
set core_height [expr {87 * $step}]
set core_width [expr {2.0 * $core_height}]
puts [format "Core %.2f x %.2f um, utilization %.2f%%" $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# The margin is twice as wide on the west and east edges, so that the die keeps the 2:1 aspect too.
set margin_y $step
set margin_x [expr {2.0 * $step}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $asap7/openRoad/make_tracks.tcl

write_db $run/2_1_floorplan.odb
