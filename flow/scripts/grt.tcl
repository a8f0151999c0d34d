# Global route, electrical and timing repair on routed estimates, antenna repair
set asap7 $::env(FLOW_HOME)/platforms/asap7
set run $::env(RUN_DIR)
read_db $run/4_cts.odb
source flow/scripts/corners.tcl
source $asap7/setRC.tcl
source flow/scripts/layer_rc.tcl
source flow/scripts/legalize.tcl

source flow/scripts/repair_view.tcl
source flow/scripts/hold_buffers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Signals on M2 to M7 and clocks from M4, with a quarter of each layer kept for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SRAM clock nets: with the macros turned so that the clock pin sits at the channel's mouth
# (macros.tcl), each runs a few um from the SRAM gate to the pin and needs no rule of its own. The
# wide rule that the 82 um run up the channel had bought nothing under the extraction, which gives
# wide wire minimum-width resistance (runs/clock_pin_slew.rst).
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_clock_nets [[$inst findITerm clk] getNet]
  }
}
if {[llength $sram_clock_nets] != 8} {
  error "[llength $sram_clock_nets] SRAM clock nets found, not 8"
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $run/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

proc slack_summary {file} {
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_design_area
    puts [hold_buffer_counts]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $summary
  set out [open $file w]
  puts $out $summary
  close $out
}
slack_summary $run/5_1_grt_before_repair.txt

# Repairs move and add cells, so each is followed by legalization and an incremental route.
# A fanout limit for the repair only: in run 16 one buffer drove 49 reset gates spread over 20 um,
# whose far inputs saw 334.4 ps of slew at SS once routed (limit 320) where global route's estimate
# was under the limit with a tenth kept. The limit splits such nets before any wire is drawn.
set_max_fanout 32 [current_design]
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $run/5_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold margins on this estimate. On run 17 the route's loss against the fitted estimate averaged
# -0.2 ps with a standard deviation of 2.7 ps over the 22,341 FF hold endpoints under 30 ps, and its
# worst internal loss was 17.2 ps (runs/layer_rc_fit.rst). Margins of 20 and 18 ps then cover the
# worst case, but on run 26's tree, where the clock tree stage repairs to 15 ps on placement
# estimates, 10,981 endpoints sit between 15 and 20 ps on this estimate, and the repair at 20 ps
# ran for over 90 minutes on them without finishing (run 27). 15 ps is 5.6 deviations of the loss
# and leaves about 1,000 endpoints to repair here.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)
# Hold buffers come after the first electrical repair, and in run 15 one of them drove 13 loads at
# 342.6 ps of slew (limit 320) at sign-off. A second repair after hold, with a tenth of the limit
# kept for extraction, takes those nets as well.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $run/5_1_congestion_timing.rpt
estimate_parasitics -global_routing

# The second electrical repair took hold at FF from +10.0 to -3.0 ps in run 16 (-1.5 ps after
# detailed route, on a scan input). Hold is repaired once more on the final estimate, at the same
# margin. The paths from tone_valid lost up to 26.7 ps in run 17, 10.3 ps of it because the repair
# view took the input delay from another register than sign-off did; the clock tree stage now
# reads its view on the finished tree and balances the port registers to the mean, and the routed
# hold of those paths is read again with each run.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $run/5_1_congestion_hold.rpt
estimate_parasitics -global_routing

# Crossing paths are judged on the routed estimate after a full timing update. Judged straight
# after the hold repair, the clock tree stage saw one of the three that failed (run 15).
# The router's incremental state is opened before the unchaining, which makes gates and nets in the
# database: a net made outside it crashed the legalization after it (signal 11 in addDirtyNet, run 39).
source flow/scripts/crossing_unchain.tcl
file delete $run/5_1_crossing.txt
sta::worst_slack_cmd max
global_route -start_incremental
if {[crossing_unchain $run/5_1_crossing.txt] > 0} {
  legalize
}
global_route -end_incremental -congestion_report_file $run/5_1_congestion_crossing.rpt
estimate_parasitics -global_routing

# The kit's technology LEF has no antenna rules, so this finds nothing unless that changes.
repair_antennas -iterations 3
check_antennas

global_connect
check_placement -verbose
slack_summary $run/5_1_grt_summary.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $run/5_1_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $run/5_1_grt_hold.txt

# Slew at each SRAM clock pin on the routed estimate, slow corner
set out [open $run/5_1_sram_clock.txt w]
foreach net $sram_clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      puts $out [format "%s %.1f ps at SS" [$iterm getName /] [expr {[get_property $pin slew_max] * 1.0}]]
    }
  }
}
close $out

write_db $run/5_1_grt.odb
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $run/5_1_grt.png
