# Clock tree from the south-centre clock ports, the SDC sourced again on the built tree, then setup
# repair at the slow corner and hold repair at the fast one
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/3_place.odb
source flow/scripts/corners.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl

set ::scan_controls_free 1
read_sdc flow/constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Each SRAM's clock pin hangs on its own clock gate, whose clock pin is a sink of the register tree,
# so no separate macro tree may appear: the gate must drive the macro and nothing else.
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || ![string match ICG* [[lindex $drivers 0] getName]] || $loads != 1} {
    error "the clock of [$inst getName] is not driven by a clock gate of its own"
  }
}

# Each SRAM's clock gate moves to the mouth of the channel that holds the macro's clock pin, at three
# drive strengths. Placed by its enable logic, a gate drove up to 90 um of wire with ICGx1 (537.7 ps
# of slew at the SRAM in run 13, limit 320). The macros are turned so that the clock pin sits at the
# mouth too (macros.tcl), some 5 um of wire from the gate.
set sram_gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  $gate swapMaster $sram_gate_master
  set width [[$gate getMaster] getWidth]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - 3000 - $width}]
  } else {
    set x [expr {[$macro_box xMax] + 3000}]
  }
  set y [expr {[$macro_box yMin] + 2000}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "[$gate getName] moved to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) beside [$inst getName]"
}

# Buffers that the placement's repair put on clock nets go before the tree is built. The list is
# never empty when passed, since remove_buffers without names strips every buffer in the design.
set clock_buffers {}
set clock_nets [list [[$block findBTerm clk] getNet]]
while {[llength $clock_nets] > 0} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend clock_buffers [$inst getName]
      lappend clock_nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "[llength $clock_buffers] repair buffers removed from clock nets"
if {[llength $clock_buffers] > 0} {
  remove_buffers {*}$clock_buffers
}

# Each unit gate moves to the centre of the loads of its branch, so that the top tree ends where the
# branch begins. Placed by its enable register, a lane's gate drove 40 um of wire to its branch, which
# the placement's repair had buffered three times.
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  if {$loads > 0} {
    $gate setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    $gate setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {2000 400}

repair_clock_inverters
# LVT buffers of 12 drive strengths in the tree, a 16 at the root; clusters of at most 20 sinks
# within 40 um keep the leaf slew under the clock-pin limit. The kit's clock inverters, which the
# builder would take as dummy loads, have no layout view in the database.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40

# Port budgets follow the built tree, so the SDC is read again.
source flow/scripts/repair_view.tcl
source flow/scripts/hold_buffers.tcl
source flow/scripts/clock_balance.tcl
detailed_placement -max_displacement {2000 400}
global_connect
source flow/scripts/scan_reorder.tcl
# The built and balanced tree, before the slew and port repairs, for work on those two alone
write_db $run/4_0_tree.odb
source flow/scripts/clock_slew.tcl
source flow/scripts/port_balance.tcl

write_db $run/4_1_tree.odb

# The port budgets count from the register nearest the clock's mean, which the SDC picks when it is
# read. The balancing, slew and port steps above move every register, so the view is read again on
# the finished tree. Read only before them, run 26's repairs worked to a reference register that a
# fresh reading no longer picks: on its clock tree database, read afresh, 337 endpoints from the
# tone, weight, scan and report ports missed hold by up to 47.3 ps, where the stage had reported
# +10.5 ps.
source flow/scripts/repair_view.tcl

proc slack_summary {file} {
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_clock_skew -digits 1
    report_design_area
    puts [hold_buffer_counts]
  }
  puts $summary
  set out [open $file w]
  puts $out $summary
  close $out
}
slack_summary $run/4_1_tree_summary.txt

# Setup first, at the slow corner with a small margin for the routed wires
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold at every corner, with the kit's hold buffers freed; the APB clock's 300 ps hold uncertainty
# needs long delay chains, which these cells give in fewer instances than buffers.
# At 30 ps here (run 28) the repair stopped short (RSZ-0064) at -268.8 ps on the APB scan chain,
# whose 300 ps hold uncertainty asks for 330 ps of delay on each link; at 15 ps it met its margin
# in run 26.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)
source flow/scripts/crossing_unchain.tcl
file delete $run/4_crossing.txt
crossing_unchain $run/4_crossing.txt
detailed_placement -max_displacement {2000 400}
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

slack_summary $run/4_cts_summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $run/4_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $run/4_cts_hold.txt

write_db $run/4_cts.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $run/4_cts.png
